Run 23: make signoff from an empty build folder
===============================================

Run 23 is ``make signoff MEASURE_RUN="run 23"`` at e1018f2, started on a
clean clone of main with an empty build folder, with the flow's own thread
counts (8, and 12 for routing and the ECO). It is the first build from an
empty folder since run 18, and the first of the flow that run 22 used (the
tree balanced on a global route).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to placement repair
     - 9 min
     - 39,835 cells synthesised
   * - tree
     - 4 min
     - tree step window after legalising 3.158 to 3.793 ns on its global route (run 22's tree: 2.948 to 3.534)
   * - global route
     - 11 min
     - gate PASS: setup +0.040 ns, hold +0.077 ns, no slew, capacitance or fanout miss
   * - detailed route
     - 23 min
     - 0 violations
   * - ECO, four rounds
     - 1 h 19 min
     - round setups after repair (estimated): +0.051, +0.084, +0.083, +0.085 ns
   * - finishing, fill, GDS
     - about 10 min
     - fill.py's own measure read Metal3's window at 1200,1200 at 24.68% after fill, and the stage went on
   * - recorded sign-off run, then release run beside ``make measure``
     - about 1 h 35 min
     - see below

The ECO's core_clk window, at slow with the derates off (extracted at the
round's start, after the round's slew splits and far leaf buffers on
estimates for round 1):

.. code-block:: text

   round 1: 2.850 to 3.482 ns -> 2.907 to 3.403 estimated, 5 delay cells, 5 subtrees hung higher
   round 2: 2.887 to 3.506 ns extracted -> 2.921 to 3.508 estimated, 8 delay cells, 34 hung higher
   round 3: 2.918 to 3.473 ns extracted -> 2.918 to 3.554 estimated, 0 delay cells, 8 hung higher
   round 4: clock left alone
   sign-off: 2.918 to 3.552 ns

Results
-------

Recorded run (every check but drc): SIGNOFF PARTIAL, 28 passed, drc not run.
Release run: SIGNOFF FAIL at baddeck_pg, 29 passed, failed: drc.

- drc (3,600 s): 3 of 4 items pass. M3Fil.h fails in one 800 um window, the
  one the deck reports at its centre (1600, 1600), whose lower left corner
  is fill.py's 1200,1200 window at 24.68% against 25%. Run 22 read that
  window at 25.29%.
- setup +0.011 ns at slow (tx0_data[3], a transmit output); internal paths
  +0.086 ns (u_cmd_buffer bank b A_DOUT[48]); +0.042 typical, +0.112 fast.
- hold +0.034 ns at slow (tx1_data[5]); internal +0.050 at fast
  (u_cmd_buffer bank a A_ADDR[7]).
- electrical: no slew, capacitance or fanout miss at any corner. Clock slew
  134 ps at typical, at u_reorder_buffer0 g_entry[17] (limit 150).
- lvs 27 of 27; ir 0.53% on VSS and VDD; power 69.84 mW; routing, antenna,
  mutants, gatesim, coverage, equivalence and the rest pass.

``make measure`` fails on core_clk only:

- core_clk at slow: insertion 2.918 to 3.552 ns, skew 0.635 ns (limits
  2.5 to 3.5 and 0.6). The latest pin is u_reorder_buffer0
  g_entry[17].value[4]. Fast: skew 0.330.
- vclk 0.267, hclk 0.084, receive capture 0.063 and 0.054 ns.
- transmit windows: 18 of 18 pass at slow and fast; worst setup slack
  +0.011 (tx0_data[3]) and hold +0.034 (tx1_data[5]) at slow.
- receive lanes: setup +0.150 and +0.205 ns worst at slow.
- core 56.7%, square within 1%; pad order; no wire above Metal5; scan
  shift on 8 chains; reset X simulation; strict antenna deck: pass.

``make signoff`` exited 2.

The build does not repeat run 22
--------------------------------

Run 23's placement and tree differ from run 22's although synthesis wrote
the same netlist. The floorplan's tapcell stage wrote another database from
the same input (sha1 9aa7013a against run 22's b259d571, with the macro
stage's database the same): flow/pin_cells.tcl sorted the cells beside each
pad with ``lsort`` on the database objects, whose names are their
addresses, which differ from run to run. d9b17e8 sorts them by name. Two
builds with the fix wrote the same tapcell and grid databases (d7fff37b and
2c115a9d) and, at two threads, the same placed database. No later stage
was compared between builds.

Metal3 fill
-----------

bc4971d adds Metal3 strips as wide as the gaps of 4 to 7 empty 0.42 um
tracks (1.00 to 2.26 um, M3Fil.a1 asks 1.00), as Metal2 has. On run 23's
GDS before fill, fill.py's measure then reads Metal3 at 34.21% in the
lowest window (24.68% before the change), 51.41% over the chip and 61.75%
in the highest window (limits 25, 35 to 60 and 75). fill.py now exits
non-zero when its own measure after fill finds a density the deck would
fail. Under ``klayout -b -r``, ``sys.exit`` had ended the script with
status 0 (a one-line script showed it), so its earlier input checks could
not fail either; every failure now leaves the process with status 1. The
same script with the Metal3 strips left out, run on the same GDS as the bad
input, printed "fill.py: FAIL, after fill: Metal3 window at 1200,1200 below
minimum" and exited 1; the script as committed exited 0 and wrote the same
fill (the same measure, a GDS of the same size). That refilled GDS was given
to ``signoff run --only drc`` in run 23's folder: drc passes (3 of 3 items, 3,763 s, no rule failing; run without --release, and whether that run includes the density deck as the release run does was not checked). Run 23's
own drc result stands as recorded above.

core_clk trial: the ECO keeps the recorded timing of the nets it changes
-----------------------------------------------------------------------

runs/run23_eco_kept_trial.diff (not in the flow). Each clock edit of the
ECO estimates the nets it changes from placement, which reads a wire that
detours round an SRAM as a straight one. The trial records, before each
step of edits, the slow-corner timing of every clock net: the driver's cell
delay and each load's wire delay and slew. After the step, each changed net
keeps its driver's cell delay and its loads' wire delays and slews (a new
delay cell or buffer on the net takes those of the old loads it now drives)
by set_assigned_delay and set_assigned_transition at slow; the annotations
are removed after the clock edits.

- On run 22's routed database, one round (4 threads): round 1 began at
  2.682 to 3.481 ns (run 22's round 1 read the same pins at 3.329 on
  estimates); its estimate ended at 2.916 to 3.407 and extraction read
  2.892 to 3.494, skew 0.602. Run 22's round 1 had ended at 2.891 to 3.392
  estimated and 2.892 to 3.643 extracted (0.751).
- On run 23's routed database, all four rounds (4 threads): extracted
  round starts 2.888 to 3.492 and 2.914 to 3.493 ns, then 2.906 to
  3.565 ns, skew 0.659, after the fourth round (the flow's extraction,
  which reads run 23's own ECO result at 2.918 to 3.552 and 0.635, as
  sign-off did). Not kept.

The record first read the latest pin's move (3.473 to 3.552 ns in run 23,
3.493 to 3.565 in the trial, at u_reorder_buffer0 g_entry[17]) as made by
the last round, which leaves the clock alone. The trace below shows that
reading was wrong.

Trace of the latest pin
-----------------------

Read after the run from run 23's build (flow/eco.tcl's log of each round,
and scripts of the trial folder that walk a clock pin's path back to the
pad):

- The fourth round changed nothing on the path. Run 23's ECO result
  (eco.odb) timed with the fourth round's input extraction and with the
  flow's extraction of its own output gives the same path, cell by cell and
  wire by wire, to 3.552 ns at g_entry[17].value[4], the figure sign-off
  read.
- The third round made it. Its balancing began at 2.918 to 3.473 ns with
  the latest pins in u_checker1's first_clock tree. Five registers of
  g_entry[17] (value[0] and value[10] to value[13]) stood 0.003 to 0.006 ns
  over the window's top (3.418 ns) and were hung from the net of
  clkbuf_1_0_0 of their gated tree. The added wire and load on that
  buf_8's net moved its other loads later: the eight registers below
  clkbuf_3_2_0 went to 3.527 ns on the round's own estimates, which the
  next balancing pass printed as its latest pins. A delay cell hung higher
  in the same tree then took them to 3.554 ns estimated; extraction read
  3.552.
- Nothing in the balancing compared the spread after an edit with the one
  before it: a rehang was judged by the room at its new net only.

Not done
--------

- The layout picture runs/run23_layout.png is of run 23's own GDS (before
  the Metal3 change).
- ``make views`` was not run on run 23.
- The flow at the head (d9b17e8, bc4971d) has not been built from an empty
  folder.
