Run 18: a third round of clock edits, with the window placed where the pins are
==============================================================================

Run 16 ended with a core_clk skew of 0.650 ns at slow against 0.6, after
two ECO rounds that edit the clock and one that only repairs. Its second
round aimed at a window fixed ahead of the tree, 2.54 to 3.06 ns, while the
routed tree sat 0.1 to 0.3 ns later, so it moved 229 subtrees (140 delay
cells, 89 subtrees hung higher), each judged on the placement estimate of
the nets it changed, and extraction then read each end of the window about
0.065 ns outside its aim. A third round with clock edits had stopped with
EST-0104 (inconsistent parasitics state).

Trial on run 16's database
--------------------------

The trial ran the ECO stage's script as one more round on run 16's final
database (its third round's output), with the flow's own extraction of it,
in a scratch flow folder, with four threads. Each step below is one
OpenROAD session of flow/eco.tcl with ``ECO_STOP_BEFORE_ROUTE=1`` unless it
says otherwise.

.. list-table:: EST-0104 probes and the trial round
   :header-rows: 1

   * - script
     - outcome
   * - the stage as in run 16 (a3481dd), clock edits on
     - EST-0104 at the first delay cell of the balancing's sixth pass:
       insert_buffer on clknet_2_2_0_pad_core_clk_regs, a net that a
       rehang of the third pass had changed and estimated with
       est::estimate_parasitic_net in the same session
   * - delay cells put in through the database (flow/eco_clock.tcl,
       insert_delay), window placed where it holds the most pins
     - the balancing ran through; repair_design then stopped with EST-0104
   * - the same, and after the clock edits every net estimated and the
       extracted parasitics read again without the nets that the edits
       changed (flow/eco.tcl, reload_parasitics)
     - repair ran through: setup +0.070 ns, hold +0.030 (changed nets
       estimated), 3,487 nets to route again
   * - the same, routed (no stop)
     - detailed routing to 0 violations, no antenna net

The window of 0.50 ns placed where it held the most clock pins was 2.791 to
3.291 ns, with 62 pins outside. The late subtrees could be moved only in
part (four subtrees hung higher), so the window rose to 2.876 to 3.376 ns,
and 37 delay cells lifted the early subtrees. On estimates the round ended
at 2.866 to 3.373 ns.

.. list-table:: core_clk at slow, clock_insertion.tcl on the flow's extraction (C at 1.12)
   :header-rows: 1

   * - database
     - insertion, ns
     - mean
     - skew
   * - run 16 (sign-off extraction)
     - 2.733 to 3.383
     - 3.042
     - 0.650
   * - trial round
     - 2.861 to 3.402
     - 3.123
     - 0.542

The late end came out 0.029 ns later than its estimate and the early end
0.005 ns earlier. vclk (0.348 ns), hclk (0.084) and the receive capture
skews did not move.

So the stage now places its window where the pins are, puts delay cells in
through the database, sets up the parasitics again after the clock edits,
and runs four rounds, three of them with clock edits (flow/flow.mk).
Whether a fresh build from the routed database lands the same way is what
the clean ``make signoff`` below decides.

Clean ``make signoff`` at 33428d6
---------------------------------

A fresh clone at 33428d6, with an empty build folder, ran
``make signoff MEASURE_RUN="run 18"`` from synthesis to the release run
(started 07:52, GDS at 11:51, release run done at 13:24). The flow
stages took 4 h to the GDS: global route 16 min (its gate passed with setup
+0.051 ns and hold +0.080), detailed routing 1 h 12 min and the four ECO
rounds 2 h 6 min. The ECO's own extraction read the core_clk window after
each round as follows.

.. list-table:: ECO rounds (make_signoff log)
   :header-rows: 1

   * - round
     - before, setup / hold (ns)
     - window and pins outside
     - edits
     - nets routed again
   * - 1
     - -0.122 / -0.088
     - 2.773 to 3.273, 542
     - 29 delay cells, 91 subtrees hung higher
     - 4,877
   * - 2
     - -0.044 / +0.024
     - 2.893 to 3.393, 105
     - 1 delay cell, 10 subtrees
     - 2,973
   * - 3
     - +0.041 / +0.046
     - 2.935 to 3.435, 45
     - 3 delay cells, 5 subtrees
     - 2,981
   * - 4 (repair only)
     - +0.031 / +0.050
     - not judged
     - none
     - 2,927

The recorded run passed its 28 checks. The release run ended
``SIGNOFF PASS baddeck_pg: 30 passed`` (drc with the main rules and the
density deck, 4,678 s; lvs 27 of 27). ``make measure`` failed on core_clk
only.

.. list-table:: Sign-off and own measures, run 16 against run 18
   :header-rows: 1

   * - figure
     - run 16
     - run 18
   * - setup, worst (slow)
     - +0.011
     - +0.012 (tx0_data[3], a transmit output)
   * - hold, worst
     - +0.031
     - +0.031
   * - core_clk insertion at slow (ns)
     - 2.733 to 3.383
     - 2.934 to 3.678 (max at u_checker1 first_beat[2])
   * - core_clk skew at slow / fast (ns)
     - 0.650 / 0.333
     - 0.744 / 0.428
   * - vclk, hclk skew at slow (ns)
     - 0.348, 0.083
     - 0.347, 0.084
   * - tx windows at slow
     - 18 of 18 pass
     - 18 of 18 pass (offsets -0.731 to +0.755 ns)
   * - power (mW)
     - 70.96
     - 70.47

So the fresh build signs off, but the core_clk skew is worse than run 16's
and the latest register now lies 0.178 ns over the 3.5 ns bound. The third
round's window, read by the flow's extraction, held all but 45 pins within
2.935 to 3.435 ns, while the sign-off extraction reads the latest pin at
3.678 ns. Why that pin lies 0.24 ns beyond the window's end has not been
traced; the trial round on run 16's database had landed within 0.03 ns of
its estimate. The layout picture of run 18 was not made.
