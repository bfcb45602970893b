Run 14: SRAM input margin, SRAM clock diodes and clock layers in the ECO
========================================================================

Run 14 is run 12's routed database (RTL ea99705, flow of 558e492 up to
detailed routing) taken through the ECO stage of this commit by ``make
gds``, as run 13 was. Three changes in flow/eco.tcl answer run 13's misses:

- SRAM inputs. Every SRAM input whose slew before the reroute is over
  0.40 ns, two thirds of the macro's 0.595 ns limit, gets a buf_4 at its
  driver, as the nets still over their limit after repair_design do.
  Run 13's reroute took u_checker1's expected-data A_DIN[8] from 0.590 ns
  (run 12, extracted) to 0.625 ns. It is a buf_2 of repair_design that
  drives 300 um to the macro.
- SRAM clock pins. The strict antenna gate of run 13 lies inside
  u_core/u_sequencer1/u_microcode/u_macro, 26 um above its A_CLK pin and
  between A_CLK and the tied A_BIST_MEN. Its ratio is all Metal2 (223.97
  of 224.9), and the deck finds no diode. Only A_CLK of the nearby pins
  has no diffusion on its net. The pin is on clknet_leaf_32_pad_core_clk,
  and flow/macro_antenna.tcl gives diodes to SRAM signal pins only, so
  clock pins have none. The ECO now puts a diode beside each of the 11
  SRAM clock pins.
- Clock layers. Clock nets that the ECO changes are routed on Metal4 and
  Metal5 (see below). This did not remove the detours that set the skew,
  but it cut their capacitance.

Sign-off ran on routing, antenna, parasitics, corners, slack, clocks and
electrical in both modes at three corners (``signoff run -D stage=r14
--only ...``, build/signoff/r14, not recorded), and ``make measure`` ran on
its SPEF.

ECO
---

::

   eco: clock slew, 18 nets still over 190.0 ps at slow, 18 far leaf buffers added
   eco: core_clk round 5, 2.570 to 3.081 ns at slow, window 2.566 to 3.086 ns
   eco: core_clk window, 31 delay cells, 18 subtrees hung higher
   eco: 28 SRAM input nets over 0.40 ns before the reroute
   eco: 32 nets still over their slew limit after repair get a buffer at the driver
   eco: repaired, setup 0.021 ns, hold 0.030 ns (changed nets estimated)
   eco: 11 diodes at SRAM clock pins
   eco: 4921 nets to route again, 25 of them with changed pins only
   eco: antenna round 0, 2 nets
   eco: antenna round 1, 0 nets

The reroute reached no violation after 7 iterations (13,074 at the first),
and one antenna round after 5 more, as in run 13.

Results
-------

.. list-table:: Runs 13 and 14, slow corner unless named
   :header-rows: 1

   * - figure
     - run 13
     - run 14
   * - setup, internal paths
     - met
     - met
   * - hold, all corners and modes
     - met (+0.001 ns)
     - met (+0.005 ns)
   * - transmit outputs (setup)
     - -0.066 ns on 10 of 28; typical -0.004 on 5
     - the same
   * - slew, signal pins
     - 2 SRAM inputs over (0.6245 and 0.5955 ns against 0.5952)
     - met; worst SRAM input 0.486 ns (u_cmd_buffer bank_b A_DIN[37])
   * - clock slew at typical
     - met
     - met (128 ps worst)
   * - strict antenna deck
     - one gate at 224.9 against 220
     - no marker (21 min)
   * - core_clk insertion (own script)
     - 2.575 to 3.288 ns, skew 0.713, 60 pins above min + 0.6
     - 2.568 to 3.246 ns, mean 2.826, skew 0.679, 18 pins above
   * - core_clk skew at fast
     - 0.408 ns
     - 0.382 ns
   * - transmit windows (own script)
     - 10 of 18 pins fail at slow
     - the same figures

Sign-off passed routing, antenna, parasitics, corners and clocks. Slack is
open only on the transmit outputs. Electrical failed only because its
pending row for SRAM input slew has nothing under it now, so the row is
removed, as is the strict antenna row. Scan shift, the four-state reset,
pad order, core shape and signal layers pass.

The core_clk skew
-----------------

The ECO balances the tree on placement estimates of the nets it changes.
A comparison on run 13, with each clock net of over 100 um span read from
the sign-off SPEF and then estimated with the ECO's clock wire values, shows
where the estimate fails:

.. list-table:: Extracted over estimated wire capacitance of core_clk nets, median
   :header-rows: 1

   * - span
     - nets of the main route, run 13
     - nets the ECO changed, run 13
     - nets the ECO changed, run 14
   * - 100 to 200 um
     - 0.98 (1,200 nets)
     - 1.02 (17)
     - 0.95 (19)
   * - 200 to 300 um
     - 1.01 (697)
     - 1.06 (4)
     - 0.75 (5)
   * - 300 to 500 um
     - 1.02 (378)
     - 3.34 (33)
     - 2.86 (33)
   * - over 500 um
     - 1.05 (142)
     - 1.79 (7)
     - 1.57 (8)

The 33 nets are the inputs of the far-leaf and split buffers. Their
drivers were placed by the tree builder on one side of a 512 x 64 SRAM
(784 um wide, 191 um high) and their registers on the other side. Metal2
and Metal4, the vertical signal layers, are obstructed over the macro, so
a 330 um vertical hop is routed around it. clknet_4_6__leaf_u_core/
u_checker1/third_clock, from (971.5, 793.8) to (971.0, 1122.7), is 1,061 um
long in run 13 and 1,070 um in run 14. The same holds for the main route's
worst net, clknet_3_1_0_u_core/u_checker1/pin_data_clock (949 um for 317 um
of span). The estimate knows nothing of the macro, so it reads these nets
at a third of their capacitance, and the registers behind them arrive up to
0.2 ns later than the balancing judged. u_core/u_reorder_buffer1/
filing_select[0] was estimated at 3.121 ns and extracted at 3.288 ns in run
13. Its far-leaf buffer's input net carried 0.281 pF against 0.091 pF
estimated.

Routing these nets on Metal4 and Metal5 moved them off Metal2 and Metal3
but did not shorten them, because the detour comes from the macro and not
from congestion. Their capacitance over the estimate fell from 3.3 to 2.9
times, and the skew from 0.713 to 0.679 ns. 18 registers lie above the
earliest pin plus 0.6 ns: u_checker1's first_tag, first_beat, first_timeout
and record_read_number (10) and u_reorder_buffer1's filing_select and
filing_tag (8), with u_checker1/first_beat[2] latest at 3.246 ns. The remedy belongs before the ECO. The tree step could keep a leaf's
driver on its registers' side of an SRAM, or balance on global-route
parasitics, which see the macro. Both change the tree step and need the
flow rebuilt from there.

What was not run
----------------

drc, lvs, ir, gatesim and the logic checks did not run on run 14. Run 14 is
not recorded in runs/signoff.csv. The release run, a make signoff from a
clean checkout with this ECO, is the one recorded.
