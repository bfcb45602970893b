Run 15: the release run, make signoff from a clean checkout
===========================================================

Run 15 is the frozen RTL (ea99705) built by make in a fresh clone of main
whose build folder started empty, with the thread counts that flow/flow.mk
pins (8, and 12 for detailed routing and the ECO). ``make route`` ran at
bdae8ae. The clone was then fast-forwarded to 2f80b06, whose changes touch
only the ECO stage and documents, and ``make signoff`` built the ECO,
finishing and the GDS. That first ``make signoff`` stopped at the sign-off
command, which refuses ``--record`` together with ``--release``. d783e75
splits the target into a recorded run of every check but drc and a release
run, with ``make measure`` running beside it. A second ``make signoff`` in
the same clone found every stage up to date and ran the three.

.. list-table:: Stage times, run 15
   :header-rows: 1

   * - stage
     - time
   * - synthesis to repaired placement
     - 12 min
   * - clock trees
     - 6 min
   * - global route and its gate (setup +0.051 ns, hold +0.080 ns)
     - 30 min
   * - detailed route, 0 violations, antenna rounds included
     - 1 h 19 min
   * - ECO
     - 34 min
   * - finishing, fill and GDS
     - 9 min

The global-route gate read the same figures as run 12's. The detailed route
did not repeat run 12's: 4,721,943 um of wire against 4,704,499, in 22 router
iterations against 31.

ECO
---

::

   eco: 29 SRAM input nets over 0.40 ns before the reroute
   eco: 30 nets still over their slew limit after repair get a buffer at the driver
   eco: repaired, setup 0.040 ns, hold 0.030 ns (changed nets estimated)
   eco: 11 diodes at SRAM clock pins
   eco: 4841 nets to route again, 80 of them with changed pins only
   eco: antenna round 0, 5 nets
   eco: antenna round 1, 1 nets
   eco: antenna round 2, 0 nets

Sign-off
--------

The recorded run (``signoff run --record -j 8 --only`` every check but drc,
build/signoff/full) wrote 18 figures into runs/signoff.csv and ended SIGNOFF
FAIL, with 27 checks passed and slack failed:

::

   FAIL  slack        34 of 36 items passed
         setup/func/slow_1p08V_125C -0.050041 ns, u_core/u_reorder_buffer0/retired$_DFF_PN0_/Q
           to u_core/u_reorder_buffer0/u_timestamps/g_entry[25].u_clock_gate/u_cell/GATE;
           1 of 23610 endpoints miss
         output_setup/func/slow_1p08V_125C -0.034436 ns, u_core/u_tx_lane1/tx_strobe$_DFF_PN0_/Q
           to tx1_strobe; 10 of 28 endpoints miss
   PASS  lvs          27 of 27 items passed, 819 s
   PASS  ir           drop/VSS 0.54525 %, drop/VDD 0.52975 %

The internal setup miss is new in this run and was not pending when the run
started, so slack failed rather than stayed open. Its path ends at a clock
gate's enable, behind a nand3b_1 (u_core/u_reorder_buffer0/_11140_) that
drives 130 fF extracted with a slew of 1.76 ns and a delay of 1.45 ns. The
ECO's repair, which judges changed nets on placement estimates, read setup
at +0.040 ns. A repair on extracted figures after the reroute would size
that driver. It is now in signoff/pending.

The release run (``signoff run --release -j 8``, build/signoff/release)
judged every check again, drc with the kit's main rules included, and ended
SIGNOFF FAIL with 29 checks passed and slack failed on the same two items.
At a release nothing may be open, so the pending rows do not hold there.

::

   PASS  drc          3 of 3 items passed, 3535 s
         ran 590 KLayout rules, density
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: not counted: 1023 markers inside black boxes, where a bond pad meets its I/O cell
   SIGNOFF FAIL baddeck_pg (not signed off): 29 passed; failed: slack

``make measure`` ran beside it on the recorded run's parasitics, and ``make
views`` after it. Every view check passed, the database's sha256 included
(doc/integration.rst).

Results
-------

.. list-table:: Runs 14 and 15, slow corner unless named
   :header-rows: 1

   * - figure
     - run 14
     - run 15
   * - setup, internal paths
     - met
     - -0.050 ns on 1 of 23,610 (a clock-gate enable)
   * - hold, all corners and modes
     - met (+0.005 ns)
     - met (+0.003 ns)
   * - transmit outputs (sign-off setup)
     - -0.066 ns on 10 of 28; typical -0.004 on 5
     - -0.034 ns on 10 of 28; typical +0.021
   * - slew, capacitance, fanout
     - met
     - met
   * - clock slew at typical
     - 128 ps worst
     - 135 ps worst
   * - antenna, routing
     - pass
     - pass
   * - strict antenna deck
     - no marker
     - no marker (21 min)
   * - core_clk insertion (own script)
     - 2.568 to 3.246 ns, skew 0.679
     - 2.640 to 3.402 ns, mean 2.916, skew 0.762
   * - core_clk skew at fast
     - 0.382 ns
     - 0.368 ns
   * - transmit windows (own script)
     - 10 of 18 pins fail, worst -0.066 ns
     - 10 of 18 pins fail, worst -0.034 ns; tx1's second leaf has -0.001 ns
       of setup plus hold
   * - static IR drop
     - not run (run 13: 0.57%)
     - 0.55% on VSS, 0.53% on VDD
   * - power, workload at typical
     - not run (run 13: 70.27 mW)
     - 70.33 mW

Its picture is runs/run15_layout.png.

What was not run
----------------

The drc extra rules ran only on run 13's GDS (clean, 1 h 43 min). The
release run leaves them out at this size, as the sign-off command does at
every release of over 10,000 cells.
