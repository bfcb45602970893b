Run 10: the ECO stage on run 9's routed database
================================================

Run 10 is run 9's routed database (RTL ea99705, flow of 4a17296 up to
detailed routing) taken through the new ECO stage of bb66d61 by
``make gds FLOW_CORES=12`` in build/flow. Only the ECO, finishing and GDS
steps ran again. The sign-off command judged the result in both modes at the
three corners with every check but drc, coverage and mutants
(``signoff run -D stage=r10 --record -j 8``, build/signoff/r10), and the own
clock, lane, shape, layer and pad scripts ran on its SPEF.

Why the ECO saw nothing in run 9
--------------------------------

Run 9's ECO read its own extraction at both corners and found setup +0.020
ns, where sign-off found -0.039 ns on an SRAM read. The sign-off command's
slow corner takes the extracted capacitance times 1.12 and its fast corner
times 0.88 (the C_UNIT lines of its SPEF files and the note of its corners
check). flow/extract.tcl now writes one file for each corner the same way.
Read so, run 9's routed database gives the sign-off figures exactly:

::

   eco: before, setup -0.039 ns, hold 0.027 ns, 0 antenna nets

What the stage did
------------------

flow/eco_clock.tcl works at the slow corner with the derates off. First it
splits every core_clk net that has a register over 190 ps of slew into
groups of at most 250 um, each behind a buf_8. Then it balances the
insertion round by round. An early subtree gets a delay cell at its input,
and a late one is hung from a net higher up its own path, skipping only
buffers and delay cells. The window is 2.54 to 3.06 ns and rises with a late
subtree that no edit can move. flow/eco.tcl then repairs slew, capacitance,
setup and hold and reroutes every net whose pins changed.

::

   eco: clock slew, 69 nets over 190.0 ps at slow, 152 buffers added
   eco: core_clk round 0, 2.463 to 3.474 ns at slow, window 2.540 to 3.060 ns
   eco: core_clk round 4, 2.542 to 3.187 ns at slow, window 2.672 to 3.192 ns
   eco: core_clk round 6, 2.676 to 3.176 ns at slow, window 2.672 to 3.192 ns
   eco: core_clk window, 45 delay cells, 40 subtrees hung higher
   eco: repaired, setup 0.043 ns, hold 0.031 ns (changed nets estimated)
   eco: 3265 nets to route again, 23 of them with changed pins only
   eco: antenna round 0, 3 nets
   eco: antenna round 1, 0 nets

Repair fixed 5 slew and 1 capacitance misses (one buffer), 7 setup endpoints
(3 buffers, 6 cells sized up) and placed 20 hold buffers. The reroute reached
no violation after 7 iterations (41 minutes on 12 threads, 10,725 violations
after the first), and one antenna round (3 nets) took another 28 minutes.
The whole stage took 1 h 25 min.

Early tries of the balancing, on the same database without routing, showed
two hazards. Hanging registers one at a time on a clock gate's output put
dozens of loads on an sg13g2_slgcp_1 and read 4.24 ns, so new drivers must be
buffers with room under the fanout limit. A delay cell high in the tree
made the whole trunk net above it estimated again, and the estimate moved
unrelated registers 0.34 ns later. With the platform's clock wire values
the registers read 0.38 ns later on placement estimates than extracted at the
median, half of it on the 950 um trunk from the pad. Edits are kept to nets
of at most 500 um, and the stage estimates clock wires with 1.2 ohm and
0.145 fF per um, which halves that median offset.

Results
-------

.. list-table:: Run 9 and run 10, extracted, slow corner unless named
   :header-rows: 1

   * - figure
     - run 9
     - run 10
   * - setup, worst internal path
     - -0.039 ns (1 endpoint)
     - met (the worst setup figure, -0.028 ns, is a transmit output)
   * - hold at slow, typical, fast
     - met
     - -0.038, -0.016, -0.017 ns on one scan path in both modes
   * - transmit outputs (setup)
     - -0.028 ns on 14 of 28
     - unchanged
   * - slew, capacitance
     - 1 pin each
     - met
   * - clock slew at typical
     - 313 ps on 161 pins
     - 326 ps on 84 pins
   * - core_clk insertion
     - 2.453 to 3.467 ns, skew 1.013
     - 2.694 to 3.356 ns, mean 2.942, skew 0.661
   * - core_clk skew at fast
     - 0.478 ns
     - 0.355 ns
   * - vclk, hclk skew
     - 0.316, 0.100 ns
     - 0.324, 0.095 ns
   * - receive windows
     - setup +0.084, hold +1.930 ns
     - setup +0.090, hold +1.924 ns
   * - utilization
     - 56.3%
     - 56.4%
   * - wire
     - 4.72 m
     - 4.73 m
   * - lvs, routing, antenna, ir, gatesim, equiv
     - pass
     - pass

Sign-off gave 23 checks passed, slack failed (the hold path and the
transmit outputs), clocks open (the clock slew) and electrical failed only on
the pending rows of slew and capacitance, which nothing breaks any more. The
registers' insertion now lies between the 2.5 and 3.5 ns bounds. 98% of them
are within 2.750 to 3.221 ns, and only 25 are more than 0.6 ns after the
earliest. The estimate had them within 2.676 to 3.176 ns. The worst are
registers of u_checker1 and its expected-data SRAM.

Causes of what is left
----------------------

- Hold. u_fail_log/g_source[2].u_fifo/g_entry[5].value[46] to
  g_entry[4].value[46]/SCD, a scan path between two fail log entries with
  gated clocks of their own. The balancing moved the capture entry's clock,
  and repair saw +0.031 ns of hold on the estimated clock nets. Extracted,
  the capture clock is later and the path misses by 38 ps.
- Clock slew. The balancing hung some registers back on the nets above the
  buffers that the slew pass had just added, which undid the split (for
  example clknet_4_15__leaf_u_core/u_reorder_buffer1/beat_clock, still 682 um
  across). 27b7f76 keeps split buffers out of what a subtree may skip and
  ran the slew pass again after the balancing. A make build of that version
  (run 11, not signed off) was read with the flow's own extraction after
  its first reroute: 2.773 to 3.501 ns at slow, skew 0.728 ns, 0.379 at
  fast. Its latest registers (u_fail_log/g_source[3] entry 1) sit behind
  buffers of the second pass, which came after the window was set, so
  46aca83 takes that pass out again. A partial sign-off of run 11's filled
  layout (parasitics, corners, slack, clocks and electrical only,
  build/signoff/r11) found clock slew at typical on 69 pins (271 ps), hold
  misses on 3 to 7 fail log scan paths (-0.037 ns at slow, -0.029 at fast),
  internal setup, slew and capacitance met, and the transmit outputs as
  before. Run 10 stays the recorded run.
- core_clk skew. 25 registers behind u_checker1's gates stayed late, where
  the estimate of their changed nets read up to 0.18 ns early.

A second round on run 10's routed database, with 27b7f76's scripts in a
side folder, stopped at its first clock edit with EST-0104 (inconsistent
parasitics state) from OpenROAD's estimator. Estimating the whole design
instead of single nets stopped the same way. The cause is not known, so
the stage keeps one round (ECO_ROUNDS = 1).

What was not run
----------------

drc was not run on run 10's GDS. On run 9's GDS, filled by the same step,
the whole drc check took 3 h 1 min and found no marker but the 1,023
Pad.fR markers at the bond pads that the command does not count (Metal2
38.04% over the chip). Its only failures were the two pending rows of
Metal2 density, which nothing breaks any more. The strict antenna deck ran
on run 10's GDS separately (see the README). Coverage and mutants were
left to CI. The transmit lanes were not touched.
