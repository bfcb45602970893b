Run 12: the whole flow from an empty build folder
=================================================

Run 12 is the frozen RTL (ea99705) taken from an empty build folder to the
filled GDS by make, with the flow of 558e492: eight threads for every stage
and twelve for detailed routing and the ECO (the counts that flow/flow.mk
now pins). ``make resize``, ``make grt``, ``make route`` and ``make gds``
were called one after the other; the stages' content hashes make that the
same as one ``make gds``. It took 3 h 26 min: synthesis to the repaired
placement 14 min, the clock tree 13 min, global routing with its repairs 23
min, detailed routing 1 h 53 min, the ECO 22 min and finishing with fill 6
min.

Sign-off ran in both modes at the three corners on every check but drc,
coverage and mutants (``signoff run -D stage=r12 --record -j 8``,
build/signoff/r12, 17 min), and ``make measure`` ran on its SPEF. The same
routed database was also finished without the ECO in a side folder (r12pre)
and judged by parasitics, corners, slack, clocks and electrical, to show
what the ECO did.

What changed from run 10
------------------------

- The tree's post-processing (flow/cts_post.tcl) estimates clock wires with
  the values that the ECO fitted to run 9's extraction (1.2 ohm and
  0.145 fF per um), and splits every core_clk net with a register over
  190 ps of slew at slow into groups of at most 250 um behind a buf_8
  before the balancing, as the ECO did after routing (flow/clock_common.tcl,
  shared by both stages).
- The ECO hangs a subtree only from a net driven by a buf_4 or stronger, and
  registers behind a clock net that it changed are repaired for hold with
  0.08 ns more uncertainty than the others. A pin's own uncertainty
  replaces its clock's for setup as well as hold (a register given only
  -hold read setup with no uncertainty in a trial), so both are set.

Front end
---------

::

   clock slew after the tree, 36 nets over 190.0 ps at slow, 103 buffers added
   core_clk window after legalising 2.643 to 3.177 ns
   grt gate: setup worst slack 0.051 ns, hold worst slack 0.080 ns,
             slew, capacitance and fanout misses 0: PASS

At global routing repair_design added 39 buffers on 41 nets and the two
timing repairs 485 and then 11 hold buffers; the gate passed without
GRT_GATE=0.

Detailed routing
----------------

The router reached no violation after 12 iterations (60,193 after the
first; run 9 needed 17), then four antenna rounds (100, 7, 3 and 2 nets;
156, 7 and 3 diodes, then 2) left no antenna net, all in 1 h 53 min on 12
threads. The wire is 4,704,499 um with 498,716 vias: Metal2 1.85 mm, Metal3
2.21 mm, Metal4 0.39 mm and Metal5 0.25 mm.

ECO
---

The ECO read the flow's own extraction, scaled for each corner as sign-off
scales it, and found what the side folder's sign-off found without it:

::

   eco: before, setup -0.095 ns, hold -0.031 ns, 0 antenna nets
   clock slew before balancing, 36 nets over 190.0 ps at slow, 52 buffers added
   eco: core_clk round 0, 2.418 to 3.212 ns at slow, window 2.540 to 3.060 ns
   eco: core_clk round 5, 2.570 to 3.081 ns at slow, window 2.566 to 3.086 ns
   eco: core_clk window, 31 delay cells, 17 subtrees hung higher
   eco: 10274 clock pins behind changed nets get 0.08 ns more hold margin
   eco: repaired, setup 0.021 ns, hold 0.030 ns (changed nets estimated)
   eco: 4836 nets to route again, 25 of them with changed pins only
   eco: antenna round 0, 0 nets

Repair found 12 slew and 1 fanout misses (5 buffers), 3 setup endpoints
(one buffer, one cell sized up) and 915 hold endpoints (66 buffers). The
reroute reached no violation after 7 iterations. Its delay cells went high
in the tree (clkbuf_1_1_0_pad_core_clk_regs and the like), so all 10,274
core_clk clock pins (10,263 flops and 11 SRAM pins) lie behind a changed
net and took the larger hold margin; 66 hold buffers were enough for it. The stage's log was later
overwritten by run 13's ECO, which repeats the same steps up to repair;
the lines above were copied from the console before that.

Results
-------

.. list-table:: Run 10 and run 12, sign-off, slow corner unless named
   :header-rows: 1

   * - figure
     - run 10
     - run 12 without the ECO (r12pre)
     - run 12
   * - setup, internal paths
     - met
     - -0.095 ns on 2 endpoints (a reorder buffer clock gate enable)
     - met
   * - hold at slow, typical, fast, both modes
     - -0.038, -0.016, -0.017 ns (one scan path)
     - met at slow; -0.008 typical, -0.031 fast (one scan path)
     - met everywhere (worst +0.005 ns)
   * - transmit outputs (setup)
     - -0.028 ns on 14 of 28
     - -0.066 ns on 10 of 28; typical -0.004 on 5
     - the same
   * - slew, signal pins
     - met
     - 5 pins
     - 3 pins on one net (u_core/fetch_data[32], 2.674 ns against 2.507)
   * - clock slew at typical
     - 326 ps on 84 pins
     - 243 ps on 91 pins
     - 251 ps on 56 pins
   * - core_clk insertion (own script)
     - 2.694 to 3.356 ns, skew 0.661
     - not measured
     - 2.534 to 3.176 ns, mean 2.786, skew 0.642
   * - core_clk skew at fast
     - 0.355 ns
     - not measured
     - 0.385 ns
   * - vclk, hclk skew
     - 0.324, 0.095 ns
     - not measured
     - 0.365, 0.069 ns
   * - receive windows
     - setup +0.090, hold +1.924 ns
     - not measured
     - setup +0.089, hold +1.889 ns
   * - utilization
     - 56.4%
     - not measured
     - 56.7%
   * - wire
     - 4.73 m
     - 4.70 m
     - 4.72 m
   * - lvs, routing, antenna, ir, gatesim, equiv, bench
     - pass
     - not run
     - pass (lvs 27 of 27 in 17 min)

Sign-off of run 12 gave 23 checks passed; slack failed on the transmit
outputs only and on the pending hold row, under which nothing fails any
more; electrical failed on the one slew net; clocks stayed open on the
clock slew. The own checks: core_clk skew fails (0.642 ns against 0.6),
the transmit windows fail at slow on 10 of 18 pins, and everything else
passes (vclk, hclk and receive skews, receive windows, both lanes at fast,
pad order, core shape, signal layers, scan shift through 8 chains, the
four-state reset simulation and the strict antenna deck).

Causes of what is left
----------------------

- Clock slew. The 56 pins sit on 17 leaf nets whose registers lie within
  60 um of each other, while the leaf buffer that drives them stands up to
  600 um away (for example clkbuf_4_15__f_u_core/u_reorder_buffer1/
  beat_clock drives four filing_select registers from 681 um away). The
  split in the tree step and in the ECO groups loads only, found one group
  and left these nets. The ECO now puts a buf_8 at the centre of the loads
  of every such net (flow/eco_clock.tcl, buffer_far_leaves), which is run
  13.
- Signal slew. u_core/fetch_data[32] runs from an a22oi_1 (the family has
  no larger size) to a buf_4 290 um away, but its route carries 0.204 pF
  at slow, so it is a detour; repair_design judges buffering on the net's
  estimate and left it. The ECO now puts a buf_4 at the driver of every net
  still over its limit after repair (run 13).
- core_clk skew. The ECO balanced to 2.570 to 3.081 ns on its estimates;
  extracted, the earliest register reads 2.534 and the latest 3.176.
- Transmit windows. In each lane the registers behind the two leaves
  launch 0.03 to 0.05 ns apart (tx1: data[4] to [7] and the strobe late;
  tx0: data[0] to [3] late), so one forwarded-clock delay cannot centre
  both groups. tx1's late group has setup plus hold of +0.007 ns a pin, so
  it passes only if its leaf is brought level with the other and the clock
  is then centred to within 3 ps.

What was not run
----------------

drc was not run on run 12's GDS (3 h on run 9's). Coverage and mutants are
left to CI, which runs them on the same frozen RTL. make views was not run.
