Run 19: a fresh build of run 18's flow, and the clock on Metal4 and Metal5
=========================================================================

Run 19 is ``make eco`` at 9d65b6f (the flow of 33428d6, so run 18's) in an
empty build folder on a new machine. It stopped at the global-route gate,
where run 18 had passed with setup +0.051 ns.

.. code-block:: text

   setup worst slack -0.038 ns
   hold worst slack 0.080 ns
   grt gate: FAIL

So a build of the same inputs at the same thread counts did not repeat run
18 on this machine. The miss is u_core/u_fail_log/log_lost[5], a 6.6 ns path
of logic whose launch register reads its clock at 4.067 ns and whose capture
register at 2.844 ns. One more pass of the stage's repair on the saved
database (incremental route, repair, detailed placement) took it only to
-0.029 ns. The 1.2 ns of skew against the path is the global-route estimate
of the core_clk tree, so we traced the tree before trying anything else.

The tree on the global-route estimate
-------------------------------------

The same tree (run 19's 4_cts.odb) was read at the slow corner, derates off,
with the placement estimate, with its global route, and with two global
routes that keep the clock off the lower metals.

.. list-table:: core_clk insertion at slow (ns), all 10,274 register and SRAM clock pins
   :header-rows: 1

   * - parasitics
     - min
     - 1st percentile
     - median
     - 99th percentile
     - max
   * - placement estimate (flow/parasitics.tcl)
     - 2.928
     -
     -
     -
     - 3.688
   * - global route, clock on Metal2 to Metal5
     - 2.976
     - 3.024
     - 3.282
     - 4.040
     - 4.393
   * - global route, clock on Metal3 to Metal5
     - 2.944
     - 2.963
     - 3.199
     - 3.819
     - 4.142
   * - global route, clock on Metal4 and Metal5
     - 2.886
     - 2.912
     - 3.149
     - 3.680
     - 4.024

The tree step itself (flow/cts_post.tcl) had balanced the tree to 2.748 to
3.306 ns on its own clock wire values. On the global route the latest pins,
the u_rx_lane1 synchronisers at 4.393 ns, sit behind two long nets,
clknet_2_0_2_pad_core_clk_regs (579 um half perimeter, 0.48 ns) and
clknet_6_8_0_pad_core_clk_regs (756 um, 0.54 ns). The router had laid the
clock almost wholly on Metal2 and Metal3, whose resistance is 2.5 and 1.5
ohm/um against 0.8 and 0.7 on Metal4 and Metal5; the guides of the 4,112
clock nets summed to 1,398 mm of half perimeter on Metal2 and Metal3 and 107
mm on Metal4 and Metal5.

The first try of the clock layers changed flow/fastroute.tcl alone and gave
the same figures to the last digit. The floorplan stage reads that file and
stores the layers in the database, and the global-route stage never reads it
again, though the file is among its inputs. flow/grt_pre.tcl now sources it,
so the stage sets the layers from its own copy.

With the clock on Metal4 and Metal5 the global route has no overflow
(Metal2 36.9%, Metal3 32.5%, Metal4 13.9%, Metal5 8.9%), the gate passed
with setup 0.000 ns (six threads; Metal3 to Metal5 gave +0.044), and the
latest pin moved 0.37 ns earlier. The tail that remains is the gated trees
behind long leaf nets: the leaf clknet_leaf_79_pad_core_clk drives the
clock gates of u_checker1's second-beat registers 374 um to the north and of
u_rx_lane1's read counter 250 um to the south (665 um half perimeter), and
the second-beat registers then spread over 509 um behind one leaf, so
u_checker1/second_timeout reads 4.024 ns. The tree builder's clusters of 100
um hold for the registers but not for the sparse clock gates.

Change
------

The flow now routes clock nets on Metal4 and Metal5 (flow/fastroute.tcl,
sourced again by flow/grt_pre.tcl), and the global-route stage repeats its
second repair up to three times while setup or hold is missed
(flow/grt_post.tcl). The tree itself is unchanged, so run 20 continues run
19's build from the global route with ``make signoff`` at c3bbdbe (the flow of 0d5f4aa).

Not done: the routed and extracted tree of run 19 was not made, so the
global-route estimate on Metal4 and Metal5 has not been compared with
extraction here. The clustering of the gate tree is left as it is.

Liberty forwarded clocks
------------------------

The hand-off Liberty views were tried on run 19's global-route database
(parasitics from the saved global route, one corner a session). The model
writer gives each forwarded clock a rising_edge and a falling_edge arc from
vclk, and the board's setup check took tx0_clk's falling edge from a table
with no path behind it, 0.862 ns after the vclk edge instead of 5.911 ns.
flow/views_timing.tcl now replaces the two arcs with one combinational arc
whose sense it reads from the netlist (one inverting cell on each lane), and
scripts/views/liberty.tcl fails a view whose generated output clocks are
reached any other way; on the unpatched views it fails at slow, typical and
fast.

.. list-table:: Board setup slack of the 18 transmit outputs against the netlist's (ns)
   :header-rows: 1

   * - corner
     - before
     - after, below the netlist by
   * - slow
     - -5.066 to -5.201
     - 0.096 to 0.149
   * - fast
     - -4.729 to -4.891
     - 0.036 to 0.066

The gap that remains is the credit for the vclk path that launch and
capture share (0.125 to 0.178 ns at slow), which the netlist gives and one
delay table in the model cannot carry. Hold did not change and stays 0.108 to
0.161 ns below the netlist at slow. ``make views`` has not been run with the
change on a routed database.
