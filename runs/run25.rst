Run 25: the first layout of the mended RTL
==========================================

Run 25 is the first layout of the RTL with its five mends (commits 351a2b8,
daca7a1, 6fefc4f and 21af478 on the RTL frozen at ea99705). ``make gds``
ran on a clean clone of main at 63c0098 with an empty build folder, with the
flow's own thread counts (8, and 12 for routing and the ECO), from 05:57 to
09:05. The clone was then moved on to d7fc304, whose later commits change
tests, checks and documents only, and there the recorded sign-off run of
every check but drc, a drc run of its own beside it and ``make measure
MEASURE_RUN="run 25"`` were run. The release run was not made. The flow and
its settings are those of run 24.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to placement repair
     - 13 min
     - 43,905 cells synthesised (run 24: 39,835); the floorplan check
       predicts 56.2% utilization against 53% +-3 (run 24's RTL: 53.3%)
   * - tree
     - 8 min
     - tree step window after legalising 3.454 to 4.151 ns on its global
       route (run 24: 2.829 to 3.390)
   * - global route
     - 24 min
     - gate PASS: setup +0.049 ns, hold +0.062 ns, no slew, capacitance or
       fanout miss
   * - detailed route
     - 30 min
     - 0 violations
   * - ECO, four rounds
     - 1 h 41 min
     - round setups after repair (estimated): +0.098, -0.092, +0.112,
       +0.112 ns
   * - finishing, fill, GDS
     - 12 min
     - fill.py's measure after fill: lowest 800 um windows Metal1 37.13%,
       Metal2 30.72%, Metal3 34.87%, Metal4 29.59%, Metal5 26.71% (minimum 25)

A CI trial ran beside the flow for about ten minutes, so the stage times are
not comparable with run 24's to the minute.

The latest pin at the tree step, u_cmd_buffer port 1's g_queue[5].stored[29],
sits five buffers below its clock gate, where a tree step of the RTL before
the mends on this machine put it four below (3.389 ns there, 4.035 ns here on
estimates). The tree step can only add delay, so it balanced everything up
to that level. The ECO's core_clk window at slow without OCV:

.. code-block:: text

   round 1: 3.094 to 3.828 ns extracted -> 2.924 to 3.519 estimated, 176 subtrees hung higher
   round 2: 2.888 to 3.637 ns extracted -> 2.912 to 3.514 estimated, 2 delay cells, 25 hung higher
   round 3: 2.906 to 3.526 ns extracted, no edit
   round 4: clock left alone

Results
-------

Recorded run (every check but drc): SIGNOFF FAIL, 25 passed, slack and clocks
failed, lock not compared (no lock folder beside the clone); runs/signoff.csv
is its record.

.. code-block:: text

   FAIL  slack   output_setup/func/slow_1p08V_125C: -0.005361 ns (at least 0),
                 u_core/u_tx_lane0/tx_data[4]$_DFFE_PN0P_/Q to tx0_data[4]; 5 of 28 endpoints miss, by 0.01478 ns in all
   FAIL  clocks  port_skew/func/slow_1p08V_125C/rx_clk1: 0.62864 ns (at most 0.5),
                 u_core/u_rx_lane1/pin_strobe$_DFF_PN0_/CLK at 0.7765, mean 1.405; 9 of 9 port registers over

- setup: register and input paths +0.112 ns at slow (rx0_strobe); output
  setup +0.032 at typical, +0.105 at fast.
- hold +0.027 ns at slow (tx1_data[5]); internal +0.036 at fast
  (u_reorder_buffer0 now[8] to a timestamp register).
- electrical: no slew, capacitance or fanout miss. Clock slew 125 ps at
  typical (limit 150).
- lvs 27 of 27; ir 0.51%; power 70.53 mW (pads 35.09, clock 15.66); size
  40,898 cells with buffers and ties aside; gatesim 24 of 24; coverage
  99.75% lines, 98.81% branches; mutants 30 of 30 and 18 of 20 (survivors:
  the lost resets of sequencer0.slot_write and reorder_buffer0.pick_scan).

drc (``signoff run --only drc``, without --release): PASS, 3 of 3 items in 4,191 s; the 1,023 Pad.fR markers where a bond pad meets its IO cell are noted and not counted. Whether this run includes the density rules, as a release run does, was not checked.

``make measure`` (the core_clk figures are the first judged with OCV):

- core_clk at slow: early insertion min 2.755 ns, late max 3.711 ns at
  u_reorder_buffer1 write_tag[0], skew 0.912 ns, parting at the core_clk
  pad's output (credit 0.028 ns). Fast: 1.137 to 1.596 ns, skew 0.441.
- vclk 0.269, hclk 0.149, receive capture 0.061 and 0.045 ns at slow.
- transmit: tx0_data[4] to [7] and tx0_strobe miss setup by 0.001 to 0.005
  ns at slow; tx1 passes (setup and hold +0.027 at worst); fast passes.
- receive lanes: worst setup +0.112 (rx0_strobe), hold +1.944 ns at slow.
- start strobe: setup +2.198, hold +0.799 ns at slow; +2.246, +1.476 at
  fast. Host link inputs setup +5.287, hold +1.125; outputs setup +3.809,
  hold +5.302 ns at slow.
- core shape: square within 0.02%, but utilization 60.2% on the final
  layout fails core_shape.tcl's 45 to 60% (planned 53).
- pad order (84 pads), no wire above Metal5 on 82,929 signal nets, scan shift
  on 8 chains (longest 2,830), reset X simulation (2,032 samples, none
  unknown): pass.
- strict antenna deck: no marker (klayout 1,367 s).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 24 (RTL before the mends)
     - run 25
   * - synthesised cells
     - 39,835
     - 43,905
   * - setup at slow
     - +0.011 ns
     - -0.005 ns (tx0_data[4])
   * - hold at slow
     - +0.025 ns
     - +0.027 ns
   * - core_clk without OCV (flow extraction)
     - 2.917 to 3.499 ns, 0.582 ns
     - 2.906 to 3.526 ns at the ECO's last extraction
   * - core_clk with OCV
     - not measured
     - 2.755 to 3.711 ns, skew 0.912 ns
   * - rx_clk1 port skew (sign-off)
     - passed
     - 0.629 ns
   * - power
     - 69.73 mW
     - 70.53 mW

Not done
--------

- The release run, and so SIGNOFF PASS, was not attempted: the misses above
  fail it.
- No ECO on the routed database for the transmit setup or rx_clk1's port
  skew, and the cause of rx_clk1's later deep tree was not traced.
- ``make views`` was not run on run 25.
