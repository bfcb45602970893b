Run 8: routed layout, GDS and the first whole sign-off
======================================================

Run 8 is the first routed database and GDS of the full chip. It took run 7's
global route (RTL ea99705, frozen) through detailed routing, antenna repair
and filler placement with the flow of bacb1b9, then through finishing and
the GDS with the ECO stage left out (``ECO=0``, flow of 80c8e34). The ECO
stage ran three times and never finished, as described below. The sign-off
command then ran every check on this layout, in both modes at the slow,
typical and fast corners, with ``--record``.

Detailed routing
----------------

The router followed run 7's course exactly and reached no violation after 14
iterations. Three antenna rounds followed, each with its reroute.

.. list-table::
   :header-rows: 1

   * - pass
     - violations found
     - diodes placed
     - reroute iterations to no violation
   * - detailed route
     - 54,003 after the first iteration
     -
     - 14
   * - antenna round 1
     - 128
     - 229
     - 5
   * - antenna round 2
     - 14
     - 21
     - 4
   * - antenna round 3
     - 2
     - 2
     - 4

The whole step took 2 h 35 min on 12 threads (5_2_route, 9,294 s). The wire
is 4,596,948 um with 454,051 vias, and Metal2 and Metal3 still carry 86% of
it (Metal2 1.77 mm, Metal3 2.17 mm, Metal4 0.42 mm, Metal5 0.23 mm).
One net still breaks the antenna rule after the last round::

  Net: u_core/u_checker0/pin_data\[17\]
    Pin: u_core/u_checker0/u_expected/hold12663/A (sg13g2_dlygate4sd3_1)
    Layer: Metal2  Cumulative area ratio: 454.65  Required ratio: 200.00 (Cumulative area) (VIOLATED)

ECO stage
---------

Extraction of the routed database showed setup at -0.965 ns and hold at
-0.159 ns with both corners loaded. The worst setup path ends on a clock
gate's enable, driven by a single o21ai_1 across 480 um (sign-off later
read 183 fF and a 2.73 ns slew on that net)::

  u_core/u_reorder_buffer0/_11196_/Y (sg13g2_o21ai_1)  cap 183.1 fF  slew 2.726 ns  delay 2.200 ns
  .../u_timestamps/g_entry[8].u_clock_gate/u_cell/GATE  library setup time -0.643 ns
  slack -1.590 ns (func, slow_1p08V_125C)

Placement estimates after the tree gave such nets far less capacitance, and
no repair ran between the tree and extraction, so these misses first
appeared here. The ECO was meant to catch them, and it failed three ways:

1. repair_timing on global-route estimates stopped with RSZ-0074 (a net
   whose global route no longer reached its four pins). Repair now reads
   placement estimates for changed nets and the extracted SPEF for the rest,
   and runs repair_design first. In that form it found 27 slew, 23
   capacitance and 23 fanout misses, and ended with estimated setup at
   +0.029 ns and hold at +0.031 ns after 40 + 14 buffers, 61 resized cells
   and 24 hold buffers.
2. The incremental detailed route then stopped on DRT-1010 (unsupported
   non-orthogonal wire) on 56 nets. Every one ends on an SRAM or pad pin off
   the routing grid. The router wrote those wires itself but cannot read
   them back. The ECO now strips the wires of every net on an SRAM or pad
   pin, 3,591 nets with the touched ones.
3. The third try then reported 224,629 violations at 30% of the reroute's
   first iteration, where the first full route had 10,288. It was stopped
   after 15 minutes. A second try with the filler cells placed after the
   reroute gave exactly the same count at 30%, so the fillers are not the
   cause. A probe that only stripped the 2,850 SRAM and pad nets of the
   routed database, with no repair, no placement change and no global
   route call, ended the first iteration with 8,829 violations (7,989 at
   100% of the pass). The same probe with an incremental global route
   added before the router gave the same count at 30%, so that is not the
   cause either. The ECO itself, stopped after its first iteration, ended
   it with 844,858 violations, mostly shorts (499,346 on Metal3, 59,491 on
   Metal2) and Metal2 minimum area (160,498), and Metal2 had lost 0.56 mm
   of its 1.77 mm of wire. The probes had not extracted, and the ECO had:
   extract_parasitics drops the router's patches from the wires it reads,
   and the ECO routed the database it had extracted. The extraction now
   runs in a session of its own (flow/extract.tcl), and the ECO writes its
   database before it extracts again. With that, the same reroute ended its
   first iteration at 14,837 violations.
4. It then stopped in its second iteration on DRT-1231, a pin without an
   access point on a cell that the ECO had not changed::

     [ERROR DRT-1231] Pin u_core/u_sequencer1/_2910_/A1 does not have access point

   A try that also stripped the nets of every cell within 2 um of a changed
   one (5,793 nets) stopped on the same pin, so it was not kept. The next
   step is to find what took the pin's access (a diode or buffer placed
   beside it is the likely case) and to strip or move that.

Run 8 was therefore finished without the ECO, so the sign-off below judges
the routed database as the router left it.

Metal fill
----------

With 1 um between fill and the Metal1 to Metal3 wires, Metal2 reached only
28.5% over the chip and 18.3% in the worst 800 um window. The fill now keeps
the kit's own 0.42 um (rounded up to 0.45 um) on those three metals, with a
0.6 um grid. Narrow strips between wires were tried as well and added
0.06 points, so they were left out.

.. list-table:: Density after fill (percent; global, worst and best 800 um window)
   :header-rows: 1

   * - layer
     - 1 um clearance
     - 0.45 um clearance
     - rule (global, window)
   * - Metal1
     - 37.6, 27.1, 43.1
     - 43.0, 31.2, 50.0
     - 35 to 60, 25 to 75
   * - Metal2
     - 28.5, 18.3, 38.1
     - 34.8, 21.0, 45.2
     - 35 to 60, 25 to 75
   * - Metal3
     - 42.6, 21.5, 51.7
     - 48.3, 26.4, 60.0
     - 35 to 60, 25 to 75

Metal2 is still short, over the chip (34.8% against 35%) and in the window
at (1200, 1200) um (21.0% against 25%). The other layers pass.

Sign-off
--------

``signoff run signoff/baddeck_pg.toml -D stage=r8 --record -j 8`` on
build/flow/r8.odb and r8.gds ended in 3 h 30 min with::

  SIGNOFF FAIL baddeck_pg (not signed off): 23 passed; failed: routing, antenna, drc, slack, clocks, electrical

The pending rows were written while it ran, so none of its misses counted
as listed. It wrote 18 figures to runs/signoff.csv, among them
setup_slack_ns -1.590, hold_slack_ns -0.245, power_mw 69.4 and
wire_length_um 4.597e6.

.. list-table:: Checks of the sign-off run on run 8
   :header-rows: 1

   * - checks
     - result
   * - lock, design, bench, coverage, mutants, size, structure, crossings,
       equiv, rtl, gatesim
     - pass
   * - placement, macros, grid, power, ir, lvs
     - pass (lvs 27 of 27 items, 45 min)
   * - parasitics, corners, constrained, exceptions, sdc
     - pass
   * - slack
     - fails 9 of 36 items: setup at slow, hold at every corner in both
       modes, transmit output setup and hold at slow
   * - electrical
     - fails 18 of 19 items: slew, capacitance and fanout at every corner
       in both modes
   * - clocks
     - fails 2 of 19 items: clock slew at typical corner in both modes
   * - antenna
     - fails: one net (ratio 454.65 against 200)
   * - routing
     - fails top_layer only: the 67 signal ports on their bond pads'
       TopMetal2; no router marker, no open, no short
   * - drc
     - fails on Metal2 density: M2.j (1 marker, global) and M2Fil.h (5
       windows). Front-end, wells and back-end decks find only 1,023 Pad.fR
       markers where the bond pads meet the IO cells (noted, not counted).
       The six extra decks are clean. drc took 12,345 s, the density deck
       alone 6,597 s.

Every failed item is listed in signoff/pending with its figure and cause.

.. list-table:: Worst slack by mode and corner, from the sign-off run (ns)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, slow
     - -1.590 (371 of 23,610 endpoints); transmit outputs -0.020
     - -0.245 (10 endpoints); transmit outputs -0.152 (17 of 28)
   * - func, typical
     - +0.012
     - -0.101 (12 endpoints)
   * - func, fast
     - +0.083
     - -0.036 (17 endpoints)
   * - shift, slow
     - +10.324
     - -0.245
   * - shift, typical
     - +14.064
     - -0.101
   * - shift, fast
     - +15.872
     - -0.036

The worst hold path at slow is in a gated core_clk branch. Its launching
register sits behind u_third_gate (GCLK at 2.26 ns) and its capturing
register behind u_record_gate, whose output took 0.61 ns to reach the next
buffer, so the capture clock arrives about 1 ns later. The same gate gives
the latest core_clk register below.

Own checks
----------

On r8.odb with the sign-off run's extracted parasitics, one corner loaded at
a time (build/measure/r8).

.. list-table::
   :header-rows: 1

   * - check
     - slow
     - fast
   * - core_clk insertion and skew
     - 2.650 to 3.800 ns, mean 3.002, skew 1.150 (fails: latest register
       u_core/u_checker1/record_beat[0], behind u_record_gate)
     - skew 0.429
   * - vclk, hclk skew
     - 0.333, 0.086 ns
     - 0.119, 0.043 ns
   * - receive capture skew
     - 0.082, 0.048 ns
     - 0.029, 0.017 ns
   * - receive setup, hold
     - +0.093, +1.924 ns
     - +0.261, +2.247 ns
   * - transmit offsets against ±0.7 ns
     - -0.887 to +0.755 ns, every pin fails (17 on hold, tx1_data[0]
       on setup)
     - -0.353 to +0.606 ns, passes
   * - core shape, utilization
     - 1.0002, 53.7%
     -
   * - scan shift, 8 chains
     - passes (3,066 shifts)
     -
   * - four-state reset
     - passes on 6_final.v
     -
   * - strict antenna deck
     - fails on one net: both gate shapes of u_core/u_checker0/u_expected/
       hold12663 at a ratio of 458.5 (the net the sign-off antenna check
       reports); no SRAM net over 220, and 52 markers between 200 and 220
       (39 min)
     -

What was not run
----------------

``make views`` (the hand-off views) was not run on this layout. build/flow/
final.odb and final.gds were not rebuilt by make in this session: r8.odb and
r8.gds are the products of the flow's finish and GDS steps run on the routed
database in a side folder, with the same scripts as ``make gds ECO=0``.
