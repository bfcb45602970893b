Run 26: the mended RTL with Q-only scan flops, receive clock balancing and a lane trim
======================================================================================

Run 26 lays out the mended RTL of run 25 again, with four flow changes
aimed at run 25's three misses:

- e85664b: registers map to sg13g2_dfrbpq_1, which scan_replace turns into
  sg13g2_sdfrbpq_1 (63.50 um2 against 68.95 for sg13g2_sdfrbp_1, the same
  clock-to-output at slow). No register needs Q_N; the 207 registers that
  used it in run 25 get an inverter instead. The tree step's core_clk
  balancing became a procedure, and it balances rx_clk0 and rx_clk1 too,
  with a 0.3 ns window.
- a0a297d: the ECO's last round trims each transmit lane (flow/lane_trim.tcl,
  lane_trim_apply in flow/eco_lanes.tcl).
- c4836a2, 3bb26fd, 62ebc3f and 1677627: mends for three stops of this run,
  below.

``make gds`` started at e85664b on a clean clone of main with an empty build
folder and the flow's thread counts (8, and 12 for routing and the ECO). It
stopped three times. Each time the cause was mended in main, the clone was
moved on, and the build went on from the stage that had stopped. The
signoff/pending rows that no longer fail were taken out at b99f148. The
recorded sign-off run, a drc run of its own beside it, ``make measure
MEASURE_RUN="run 26"`` and ``make views`` then ran at b99f148 in the same
folder. The release run was not made.

Stops and restarts
------------------

1. Tree step, 15:39: ``[ERROR RSZ-3006] Failed to insert buffer before loads
   for net pad_start``. The wire-length repair (``-max_wire_length 200``)
   tried to buffer the start pad's net, whose only load, the first cell of
   the start strobe's delay line, is held by flow/keep.tcl. In this placement
   that cell lies 207 um from the pad (145 um in run 25). Mend (c4836a2): every
   net whose loads are all held cells is held too before that repair (three
   nets here). The build restarted at the tree step.
2. Detailed route, 16:25: ``[ERROR ODB-0373] Attempt to connect iterm to
   dont_touch net pad_start`` in the antenna repair after routing. Mend
   (3bb26fd, 62ebc3f): flow/route_pre.tcl releases the held nets before
   detailed routing, passed on the route step's command line so that the
   global route's inputs stay the same. The build restarted at detailed
   routing from the same global route.
3. ECO round 4, 18:36: ``[ERROR EST-0104] inconsistent parasitics state`` at
   the round's first repair. The lane trim had changed tx0's inverter and
   estimated its two nets on their own, and only the rounds that edit the
   clock set the parasitics up again after such edits. Mend (1677627): a
   round that leaves the clock alone now does so too when an edit has
   changed a net. Round 4 was run again with the recipe's own command and
   the two trim files that the flow had written before the stop; the stage's
   content stamp was then written for the mended inputs and the build went on
   to finishing and the GDS. Rounds 1 to 3 change no net through that path
   (the mend acts only in a round that leaves the clock alone), so a build
   from an empty folder at the head runs them the same way, which was not
   checked by a second build.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis to placement repair
     - 43,749 instances in the synthesised netlist; 12,436 sg13g2_sdfrbpq_1;
       the floorplan check passes every target and predicts 54.3%
       utilization (1,071,331 um2 of cells, 50.0% as placed; run 25:
       56.2%)
   * - tree
     - core_clk window after legalising 2.997 to 3.564 ns on its global
       route (run 25: 3.454 to 4.151); rx_clk0 and rx_clk1 got two delay
       cells each at the top of their free branches (below)
   * - global route
     - gate PASS: setup +0.003 ns, hold +0.080 ns, no slew, capacitance or
       fanout miss
   * - detailed route
     - 0 violations, five antenna rounds in the route step
   * - ECO, four rounds (16:52 to 19:10 with the stop)
     - extracted core_clk window at slow without OCV before each round's
       edits: 2.558 to 3.196, 2.772 to 3.376, 2.897 to 3.463 ns; round
       setups after repair (estimated): +0.049, +0.041, +0.047, +0.039 ns
   * - finishing, fill, GDS
     - fill.py's lowest 800 um windows after fill: Metal1 36.51%, Metal2
       30.57%, Metal3 34.54%, Metal4 29.79%, Metal5 26.94% (minimum 25)

Receive clocks
--------------

The balancing put a dlygate4sd1 and a buf_2 (rx_clk0) and two dlygate4sd1
(rx_clk1) between the pad and the free branch, which holds the capture
registers. On placement estimates of the tree step's database
(a script outside the repository), the capture registers came to 1.271
to 1.347 ns against the domain's mean of 1.520 ns (rx_clk0) and 1.416 to
1.492 against 1.618 (rx_clk1), a port skew of 0.249 and 0.202 ns, where run
25 had 0.450 and 0.629 at sign-off.

Lane trim
---------

flow/lane_trim.tcl timed the 40 choices of each lane on round 4's extracted
wires, one corner a session. tx0 with its cells as the ECO builds them read
-0.005 ns of setup and +0.097 of hold at slow, the same setup miss as run
25's; the trim changed its inverter from sg13g2_inv_4 to sg13g2_inv_8, for
+0.035 and +0.056 before rerouting. tx1 was kept (+0.039 and +0.047).

Sign-off
--------

The recorded sign-off run (``--record``, every check but drc, -j 8) took 20
minutes and passes all 28 checks: SIGNOFF PARTIAL, not signed off, with drc
not run and frozen, rebuilt, levels, faults and record not applicable. A
first start of it at 1677627 was stopped after 7 minutes,
since slack and clocks failed only on the rows for output setup and rx_clk1's
port skew, under which nothing failed any more; the rows were taken out
(b99f148) and the run started again.

.. code-block:: text

   slack   output setup +0.037 ns slow (tx0_strobe), +0.067 typical, +0.123 fast
           setup +0.050 ns slow (u_fail_log SRAM read), hold +0.047 slow (tx1_data[5]),
           +0.058 fast (reorder buffer scan path)
   clocks  port skew rx_clk0 0.161, rx_clk1 0.085, vclk 0.128, hclk 0.029,
           core_clk 0.009 ns at slow; clock slew 129 ps on 12,436 pins
   size    40,808 cells (43,732 synthesised); power 70.49 mW (pads 35.08,
           clock 15.81); IR 0.53%; lvs 27 of 27; coverage 99.75% / 98.81%;
           mutants 100% / 90%; gatesim 24 of 24; bench 100 / 100

The drc run (``--only drc``, without --release) started at 19:26 beside the
recorded run and passes: 3 of 3 items, 5,222 s. It ran the kit's density
deck too (density.drc, its log in the run's drc folder). The command notes
and does not count the 1,023 Pad.fR markers inside black boxes, where a bond
pad meets its IO cell.

Own checks
----------

``make measure MEASURE_RUN="run 26"``:

.. code-block:: text

   core_clk slow with OCV  2.742 to 3.554 ns, skew 0.753 (credit 0.028 at the pad)  FAIL
   core_clk fast           1.116 to 1.534 ns, skew 0.398                             PASS
   vclk, hclk              0.237, 0.157 ns at slow                                   PASS
   rx capture              0.103 (rx0), 0.087 (rx1) ns at slow                       PASS
   tx windows              tx0 +0.037 / +0.053, tx1 +0.039 / +0.047 ns at slow;
                           +0.123 / +0.416 at fast                                   PASS
   rx windows              setup +0.402, hold +1.523 ns at slow                      PASS
   start                   +2.034 / +0.966 slow, +2.185 / +1.540 fast                PASS
   host                    in +5.340 / +1.147, out +4.126 / +5.327 at slow           PASS
   core shape              58.1%, square within 0.02%                                PASS
   signal layers           nothing above Metal5 on 69,108 signal nets                PASS
   pads                    84 (west 22, south 22, east 19, north 21)                 PASS
   scan shift              8 chains, 12,436 flops, longest 2,830                     PASS
   reset X                 2,032 samples over 300 cycles, no unknown output          PASS
   strict antenna deck     no marker (klayout 1,663 s)                               PASS

The core_clk row of signoff/pending carries run 26's figures.

Views
-----

``make views VIEWS_FLOW=`` ran in run 26's clone after the recorded sign-off
run (about 2 minutes) and passes every view check: SPEF scaling, LEF against
GDS (84 pin shapes on the 84 bond pads, 71 pins), the three Liberty views
with the functional SDC, the netlist (identical to the one the recorded
sign-off run simulated, 12 of 12 runs passed) and the database (sha256
2f4ff5fe3896, as the sign-off run judged). The board reads the transmit lanes
with the known pessimism of one delay table for the shared vclk path: worst
setup -0.059 ns (tx0_data[2]) and hold -0.028 ns (tx1_data[5]) at slow,
+0.009 and +0.255 at typical, +0.085 and +0.387 at fast; the lane tables give
+0.049 and +0.047 ns at slow for those pins.

