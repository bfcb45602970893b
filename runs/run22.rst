Run 22: the tree balanced on a global route
===========================================

Run 22 puts the tree-step trial of run 21 into the flow. flow/cts_post.tcl
now balances core_clk and sets the root delay on a global route of the whole
design, rerouted incrementally after each round of delay cells, instead of on
placement estimates. The global-route stage's repair passes (flow/grt_post.tcl)
now end with repair_design and repeat while a slew, capacitance or fanout miss
remains, since the trial's gate had failed on two SRAM A_DIN slews that the
hold buffers of the pass left behind. The miss count is shared with the gate
(flow/electrical_misses.tcl).

It is ``make signoff MEASURE_RUN="run 22"`` at 7a985b6 in main's cached
build folder. Synthesis, floorplan, placement and repair were up to date. The
tree stage's inputs at 7a985b6 hash the same as the trial's, so the tree
stage's database and stamp were copied from the trial's folder, and make
started at the global route. The trial ran that stage with four threads,
where the flow pins eight, so a build from an empty folder repeats run 22
only if the tree step gives the same result at eight threads, which has not
been checked.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - global route
     - 12 min
     - gate PASS: setup +0.029 ns, hold +0.001 ns, no electrical miss after one pass
   * - detailed route
     - 25 min
     - 0 violations
   * - ECO, four rounds
     - 1 h 22 min
     - round setups after repair (estimated): +0.066, +0.033, +0.031, +0.031 ns; no resized cell moved over 50 um
   * - finishing, fill, GDS
     - 9 min
     - lowest 800 um window: Metal2 30.73%, Metal3 25.29%, Metal4 29.55%

The ECO's core_clk window, at slow with the derates off, round by round
(extracted at the round's start, then its own estimate after the clock
edits):

.. code-block:: text

   round 1: 2.682 to 3.329 ns extracted -> 2.891 to 3.392 estimated, 59 delay cells, 39 subtrees hung higher
   round 2: 2.892 to 3.643 ns extracted -> 2.904 to 3.535 estimated, 4 delay cells, 27 hung higher
   round 3: 2.895 to 3.623 ns extracted -> 2 delay cells, 2 hung higher
   round 4: clock left alone

Run 21's ECO started from 2.429 to 3.495 ns and needed 282 delay cells in its
first round; run 22's started from 2.682 to 3.329 ns and needed 59.

Results
-------

.. list-table:: Sign-off and own checks, run 21 against run 22
   :header-rows: 1

   * - figure
     - run 21 (17313ff)
     - run 22 (7a985b6)
   * - sign-off setup, worst (slow)
     - +0.007 (u_checker1/u_expected A_DOUT[63])
     - +0.011 (tx0_data[4], an output); internal +0.032 (u_fail_log/u_log A_DOUT[26])
   * - sign-off hold, worst
     - +0.026 (tx1_data[5], an output)
     - +0.027 (tx1_data[5], an output); internal +0.036 at fast
   * - electrical
     - met
     - met
   * - clock slew at typical
     - met
     - 129 ps (at most 150)
   * - core_clk insertion at slow (ns)
     - 2.903 to 3.694
     - 2.906 to 3.622 (max at u_checker1 second_tag[1])
   * - core_clk skew at slow (ns)
     - 0.791
     - 0.716
   * - vclk, hclk skew at slow (ns)
     - 0.280, 0.080
     - 0.272, 0.082
   * - tx windows at slow, worst setup / hold slack (ns)
     - 18 of 18, +0.013 / +0.026
     - 18 of 18, +0.011 / +0.027
   * - power at typical
     - 70.78 mW
     - 70.13 mW
   * - IR drop, worst
     - 0.53%
     - 0.53%
   * - lvs
     - 27 of 27
     - 27 of 27

The recorded sign-off run ended SIGNOFF PARTIAL with 28 checks passed and
drc left to the release run.

The release run that followed passed drc on the final GDS with the kit's
main rules and the density deck (3 of 3 items, 4,321 s; the 1,023 Pad.fR
markers where the bond pads meet their I/O cells are noted and not counted)
and ended:

.. code-block:: text

   SIGNOFF PASS baddeck_pg: 30 passed; not applicable: frozen, rebuilt, levels, faults

`make measure` passed everything but core_clk: the 18 transmit pins (tx0
setup +0.011 ns at worst, tx1 hold +0.027), both receive lanes (setup +0.066
ns at worst), the pad order, core shape (56.7%), signal layers, scan shift (8
chains), the reset X simulation and the strict antenna deck. Skew at fast is
0.395 ns. `make signoff` exited 2 for core_clk. `make views` on run 22 passes
every view check; on the board the worst transmit setup is -0.090 ns at
tx0_data[0] and hold -0.073 ns at tx1_data[1] at slow, against +0.014 and
+0.028 in the lane tables.

Where the late pins come from
-----------------------------

Every late pin after round 1 lies behind a far leaf buffer that the ECO put
in below u_checker1's SRAM (u_core/u_checker1/u_expected, 530 to 1314 um
across, 843 to 1034 um high). Round 2 read u_checker1 record_data[14] at
3.535 ns. Its path, timed on round 1's database once with the extracted
parasitics and once with the whole design estimated on placement with the
ECO's clock wire values:

.. code-block:: text

   pin                                          extracted  estimated  step extracted / estimated
   clkbuf_4_0__f_.../record_clock/X                 3.145      3.130      0.246 / 0.156
   u_core/u_checker1/eco_clock_split_82.../A        3.300      3.146      0.154 / 0.016
   u_core/u_checker1/eco_clock_split_82.../X        3.534      3.277      0.234 / 0.131
   u_core/u_checker1/record_data[14]/CLK            3.535      3.277

clkbuf_4_0__f of the record clock stands at (983, 1085) um, above the SRAM,
and its four registers sit at about (930, 740), below it. The ECO found that
net over the 190 ps slew bound and put a buf_8 (eco_clock_split_82) at the
registers. Metal2 and Metal4, the vertical layers, are obstructed over the
macro, so the wire to that buffer detours round the macro's end: 0.154 ns
against 0.016 estimated. The buffer's own delay grows with the slew it gets
(0.234 against 0.131). Round 3's latest pins, u_checker1 second_tag[0..2] at
3.623 ns, lie behind eco_clock_split_17 on the same kind of crossing. A late
pin behind a split buffer cannot be hung higher, so later rounds had no edit
for them. Elsewhere the estimate reads 0.18 to 0.34 ns late, on the trunk from
the pad above all, so the error's sign differs between the nets that cross a
macro and the rest.

Trials
------

The four trials ran in scratch folders beside the sign-off run, with four
or six threads. Their core_clk figures are the arrivals at every register
and SRAM clock pin at slow with the derates off, as the ECO reads them, taken
by a scratch script that is not in the repository.

Far leaf buffers in the tree step, on the global route. The tree step got the
ECO's slew split and far leaf buffers, judged on the global route ahead of
the balancing, so that the balancing would see their routed delay (patch:
runs/run22_far_leaf_trial.diff). It added 89 split and 32 far leaf buffers. At
the global-route stage, on global-route parasitics, core_clk read 3.300 to
3.997 ns (0.697) against run 22's 3.144 to 3.735 (0.591): the added buffers
made the late branches later, and delay cells can only move the early ones.
Judged at the global route, it was not kept.

Far leaf drivers moved instead of buffered, in the ECO. Each of the 24 nets
that round 1's far leaf step found got its own driver moved to the centre of
its registers instead of a new buffer there, so that the long wire lies on
the net above and no stage is added (patch: runs/run22_eco_driver_trial.diff).
One ECO round on run 22's routed database, then extracted, at slow with the
derates off:

.. code-block:: text

   ECO round 1, as run 22:       2.892 to 3.643 ns, p99 3.401, skew 0.751
   ECO round 1, drivers moved:   2.883 to 3.641 ns, p99 3.390, skew 0.758

The latest pins did not move. They are u_checker1 second_beat[0] and its
neighbours, behind two crossings of the same SRAM that the far leaf step
does not make: clkbuf_leaf_79 at (899, 703) um, below the SRAM, drives
u_second_gate at (906, 1077), above it (0.152 ns of wire extracted against
0.016 estimated), and the gated tree comes back down through a split buffer
that the slew split put at the registers (0.150 against 0.029). Not kept.

Clock gates split at an SRAM, before the tree. In run 22's placement the
gated registers of u_checker1 lie on both sides of its SRAM (u_record_gate:
21 above, 40 below; u_third_gate 23 and 41; u_second_gate 20 and 8), so every
such gated tree crosses the macro. flow/clock_gates.tcl was given a step that
copies any gate whose registers lie both above and below a macro, within its
width, onto the smaller side with the same inputs, and hangs that side's
registers on the copy (patch: runs/run22_gate_split_trial.diff). It split 56
gates, in u_checker0 and u_checker1, port 1 of u_cmd_buffer and the fail log's
FIFOs. The tree step then found 22 slow nets instead of 42. At the global-route
stage, on global-route parasitics:

.. code-block:: text

   run 22:              3.144 to 3.735 ns (p1 3.170, median 3.355, p99 3.651), max minus min 0.591
   gates split:         3.380 to 4.002 ns (p1 3.467, median 3.658, p99 3.960), max minus min 0.622

The gated registers spread less (0.558 against 0.581), but the whole tree sits
0.30 ns later and the latest pins, u_reorder_buffer1 g_entry[5], reach 4.0 ns.
Its global-route gate passed (setup +0.019 ns, hold +0.080). Routed with
six threads and extracted, before any ECO, it read 2.965 to 3.666 ns (median
3.222, p99 3.622), max minus min 0.700, against run 22's 2.682 to 3.329
(0.647). The latest pins are behind a split gate of port 1 of u_cmd_buffer
(g_queue[0] stored[34] at 3.666 ns). Not kept.

Changed clock nets estimated on the incremental global route, in the ECO.
The ECO's estimate_nets routed the changed nets on the incremental global
route (global_route -end_incremental, then -start_incremental) before
estimating them, and the parasitics were set up from a global-route estimate
with the kept SPEF files read over it (patch: runs/run22_eco_grt_trial.diff).
A first build, with the whole design estimated on the global route at the
start of the stage, crashed in its first insert_buffer (SIGFPE in
dpl::Opendp::pointOffMacro, called from rsz::Resizer::insertBufferPostProcess),
before the placer had been set up in that session. A second build set the
placer up first, with every unchanged cell locked, and switched to the global
route only before the clock edits. Its clock rounds read exactly what run
22's had read (2.682 to 3.329 ns at round 0, 2.891 to 3.392 after round 7,
59 delay cells and 39 subtrees hung higher), so the per-net estimates had not
changed, and repair_design then stopped with RSZ-0074 ("Failed to build tree
from global routes for pin u_core/u_sequencer1/rebuffer11008/X ... found
route to 1 pins, expected 2"). The incremental global route of a database
loaded after detailed routing does not, as used here, give the resizer a
global route of every net. Not kept.

Next
----

The ECO's clock edits are judged on placement estimates of the nets they
change, and those estimates miss the detour of every net that crosses an
SRAM. Timing the changed clock nets on a global route needs a full global
route of the design inside the ECO, as the tree step makes one, since the
incremental route of the loaded database did not serve (above); keeping each
gated group on one side of its SRAM at placement is another attempt.
