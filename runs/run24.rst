Run 24: make signoff from an empty build folder at a183c81
==========================================================

Run 24 is ``make signoff MEASURE_RUN="run 24"`` at a183c81, started on a
clean clone of main with an empty build folder, with the flow's own thread
counts (8, and 12 for routing and the ECO). It is the first build of the
pad-cell order fix (d9b17e8) and of the Metal3 fill strips (bc4971d). The
RTL is ea99705 (frozen), as in every run since run 8.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to placement repair
     - 8 min
     - 39,835 cells synthesised, as in runs 22 and 23
   * - tree
     - 5 min
     - tree step window after legalising 2.829 to 3.390 ns on its global
       route (run 23: 3.158 to 3.793)
   * - global route
     - 13 min
     - gate PASS: setup +0.050 ns, hold +0.078 ns, no slew, capacitance or
       fanout miss
   * - detailed route
     - 27 min
     - 0 violations
   * - ECO, four rounds
     - 1 h 24 min
     - round setups after repair (estimated): +0.037, +0.051, +0.033,
       +0.030 ns
   * - finishing, fill, GDS
     - 11 min
     - fill.py's measure after fill: lowest 800 um windows Metal1 36.48%,
       Metal2 30.63%, Metal3 34.12%, Metal4 28.55%, Metal5 26.62% (minimum 25)
   * - recorded sign-off run, then release run beside ``make measure``
     - see below
     -

The flow took 2 h 27 min from 15:00 to the filled GDS.

The ECO's core_clk window at slow with the derates off (each round's
balancing starts on the flow's extraction of the round before and ends on
placement estimates of the nets it changed; the log prints the window
before each pass of edits, so a round whose last pass made edits has no
printed end):

.. code-block:: text

   round 1: 2.565 to 3.196 ns -> 2.780 to 3.272 estimated, 31 delay cells, 34 subtrees hung higher
   round 2: 2.783 to 3.589 ns extracted -> 2.905 to 3.490 estimated before its last 2 edits, 35 delay cells, 59 hung higher
   round 3: 2.919 to 3.497 ns extracted -> 2.919 to 3.497 estimated, 1 delay cell, 9 hung higher
   round 4: clock left alone
   sign-off: 2.917 to 3.499 ns

Round 1's estimate read the latest pins 0.32 ns early: round 2 found
u_checker1's third_clock registers at 3.589 ns behind a slew-split buffer
that round 1 had added (eco_clock_split_7621006). That is the error the
pending row of earlier runs describes (tree nets that cross u_checker1's
SRAM). Round 2's routing left setup at -0.506 ns on extraction, which round
3 repaired (+0.033 estimated, +0.030 extracted at round 4's start).

Results
-------

Recorded run (every check but drc): SIGNOFF PARTIAL, 28 passed, drc not
run; runs/signoff.csv is its record.

Release run: SIGNOFF PASS at baddeck_pg, 30 passed. drc passes 3 of 3
items in 4,896 s: the GDS holds every database shape and cell, and the
deck ran 590 KLayout rules with the density rules, no marker counted. The
command notes that the kit's extra rules were not run (a release of over
10,000 cells) and that the 1,023 Pad.fR markers inside black boxes, where a
bond pad meets its IO cell, are not counted. ``make signoff`` ended without
an error.

- setup +0.011 ns at slow (tx0_data[4], a transmit output); internal paths
  +0.031 ns (u_checker0 u_expected A_DOUT[62]); +0.043 typical, +0.112 fast.
- hold +0.025 ns at slow (tx1_data[5]); internal +0.045 at fast
  (u_rx_lane0 FIFO read_data[24] to u_reorder_buffer1 filing_data[14]).
- electrical: no slew, capacitance or fanout miss at any corner. Clock slew
  129 ps at typical, at u_reorder_buffer1 g_entry[7].value[18] (limit 150).
- lvs 27 of 27; ir 0.56% (VDD), 0.53% (VSS); power 69.73 mW; utilization
  56.95%; wire 4.73 m; routing, antenna, mutants, gatesim, coverage,
  equivalence and the rest pass.

``make measure`` passes, every check:

- core_clk at slow: insertion 2.917 to 3.499 ns, skew 0.582 ns (limits 2.5
  to 3.5 and under 0.6). The latest pin is u_reorder_buffer0
  g_entry[25].value[6], 0.001 ns inside the limit. Fast: skew 0.362.
- vclk 0.275, hclk 0.065, receive capture 0.070 and 0.049 ns.
- transmit windows: 18 of 18 pass at slow and fast; worst setup slack
  +0.011 (tx0_data[4]) and hold +0.025 (tx1_data[5]) at slow.
- receive lanes: worst setup +0.068 (rx0_data[2]) and +0.131 ns at slow.
- core 56.8%, square within 1%; pad order; no wire above Metal5; scan
  shift on 8 chains; reset X simulation; strict antenna deck: pass.

doc/timing_tables.rst, doc/pad_order.rst and runs/signoff.csv were written
by this run. The layout picture is runs/run24_layout.png.

The core_clk figures are thin: the max sits 0.001 ns under 3.5 ns, and the
trial below, from the same routed database, ended 0.033 ns over it.

Views
-----

``make views`` ran in run 24's clone after ``make signoff`` (about 2
minutes) and passes every view check: SPEF scaling, LEF against GDS (84 pin
shapes on the 84 bond pads, 71 pins), the three Liberty views with the
functional SDC, the netlist (identical to the one the recorded sign-off run
simulated, 10 of 10 runs passed) and the database (sha256 17367ca8c74d, as
the sign-off run recorded). The board reads the transmit lanes with the
known pessimism of one delay table for the shared vclk path: worst setup
-0.084 ns (tx0_data[3]) and hold -0.062 ns (tx1_data[1]) at slow, -0.015
and +0.230 at typical, +0.075 and +0.375 at fast; the lane tables give
+0.020 and +0.034 ns at slow for those pins.

Trace of run 23's latest pin
----------------------------

runs/run23.rst gives it: run 23's third ECO round hung five registers of
g_entry[17] from the net of a buf_8 higher in their gated tree, and the
added load moved the other registers below that buffer from about 3.47 to
3.53 ns on the round's own estimates. Nothing in the balancing compared
the spread after an edit with the one before.

Trial, not kept: each rehang timed as it is made
------------------------------------------------

runs/run24_rehang_guard_trial.diff (flow/eco_clock.tcl at a183c81). Each
rehang estimates the two nets it changes, times core_clk's spread before
and after, and is undone when the latest pin ends later than both the
window's top and the latest pin before, or the earliest earlier than both
the window's bottom and the earliest before (2 ps of slack each way); an
undone rehang is not chosen again. Delay cells are put in first, as
before. A check of the trial on run 23's routed database stopped after the
first round's clock edits read the same estimated window as run 23's first
round (2.907 to 3.403 ns, nothing undone).

Run on run 24's routed database, all four rounds, 4 threads, beside run
24's own ECO (in a separate folder):

.. code-block:: text

   round 1: 2.565 to 3.196 ns -> 2.739 to 3.232 estimated, 3 rehangs undone
   round 2: 2.745 to 3.649 ns extracted -> 2.841 to 3.360 estimated before its last 8 edits, none undone
   round 3: 2.908 to 3.527 ns extracted -> 2.912 to 3.495 estimated, 1 undone
   round 4: clock left alone; setup +0.059, hold +0.054 ns at its start
   result: 2.917 to 3.533 ns, skew 0.616 (the flow's extraction, which reads
           run 24's own ECO result at 2.917 to 3.499 and 0.582, as sign-off did)

The guard did what it was built for (seven rehangs undone over three
rounds), but the outcome is decided by the estimate error that each round
hands to the next: its first round ended 0.040 ns lower than run 24's on
estimates and the second round began 0.060 ns later on extraction. It
was not kept, since the flow as built passes and the trial ends over the
limit.

Not done
--------

- The trial was measured with the flow's extraction and the clock script
  only, not with a sign-off run.
