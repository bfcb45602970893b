Routing, runs 5 and 6
=====================

Run 5 took run 4's tree, with the lane branches and the balancing pass, to
global routing. Run 6 is the first whole run from a clean synthesis of the
frozen RTL (ea99705) with the committed flow, through detailed routing, the
ECO stage, finishing and the GDS.

Run 5: scan_en unbuffered
-------------------------

Global routing passed with no overflow, but pin access took 327 s and the
router 567 s, most of it on one net::

  [WARNING GRT-0281] Net pad_scan_en has a large fanout of 11369 terminals.

scan_en and test_mode are held at 0 by the functional constraints, and
repair_design passes over a net with a constant, so both stayed unbuffered.
That also breaks the kit's fanout limit of 8. The fix lifts their case
analysis around design repair (flow/test_pins_free.tcl and
flow/test_pins_held.tcl), so they get buffer trees like any other net.

Two more findings came from run 5. Editing clock nets inside the tree
builder's session stopped the parasitics estimator (EST-0104), so the tree's
post-processing now runs as a step of its own on the saved tree. Repair at
global route spent over ten minutes on repair_design alone while timing was
already met after the tree, so it is skipped, and what remains after
extraction goes to the ECO stage.

Run 6
-----

.. list-table:: Run 6 by stage
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - core_clk 2.883 to 3.440 ns after legalising (placement parasitics, no
       derate), setup +0.001 ns after repair at a 0.05 ns margin, 1,825 hold
       buffers, most of them on scan paths
   * - global route
     - 48 s for the router, no overflow; usage Metal2 21.95%, Metal3 20.92%,
       Metal4 2.74%, Metal5 2.11%; 1,014 diodes beside SRAM pins and one
       from antenna repair
   * - detailed route, first pass
     - 53,991 violations after 23 minutes on 12 threads, mostly Metal2
       shorts (21,967) and spacing (10,108), and Metal3 shorts (8,067);
       4.62 m of wire, 89% of it on Metal2 and Metal3
   * - detailed route, iterations 1 to 16
     - 22,315 violations after iteration 2, 892 after 3, 94 after 6, 23
       after 8, 4 after 14 and none after 16, in 2 h 5 min of routing
       (18 h of processor time on 12 threads)
   * - antenna repair after the router
     - stopped the run: 123 antenna violations on the routed wires, and the
       234 diodes for them could not be placed, because the filler cells
       were already in every free site::

         [INFO GRT-0012] Found 123 antenna violations.
         [INFO DPL-0034] Detailed placement failed on the following 234 instances:
         [ERROR DPL-0036] Detailed placement failed.

The router writes its database only after the antenna repair, so run 6 left
no routed database, and no GDS or sign-off run of the layout followed.

Fix and what comes next
-----------------------

Filler cells now go in after detailed routing and its antenna repair (the
flow's own fill step), so the repair has room for its diodes, with up to
three rounds. Global routing was run again with this setting (run 7), so the
next run starts at detailed routing.

Detailed routing is the longest step by far. The first pass leaves most of
its violations on Metal2 (shorts and spacing), where 1.9 m of the 4.6 m of
wire runs, while Metal4 and Metal5 carry under 0.5 m between them. Moving
more of the long nets to Metal4 and Metal5 (a larger global-route adjustment
on Metal2 and Metal3) is the first thing to try for a shorter run.

What was measured on run 6 before routing, one corner at a time with
placement parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - worst setup slack, all paths
     - +0.000 ns (tx1_data[0] window)
     - +0.066 ns
   * - worst hold slack, all paths
     - -0.188 ns (tx1_data[3] window), all else met
     - +0.056 ns
   * - core_clk insertion
     - 2.884 to 3.439 ns, mean 3.140, skew 0.555
     - skew 0.409
   * - start strobe setup, hold
     - +2.029, +0.970 ns
     - +2.344, +1.356 ns
   * - transmit offsets against ±0.7 ns
     - -0.950 to +0.776 ns (16 pins miss hold)
     - -0.405 to +0.643 ns
   * - receive setup, hold
     - +0.179, +1.828 ns
     - +0.324, +2.160 ns

The scan shift simulation (8 chains, 3,066 shifts each) and the four-state
reset simulation (2,032 samples, none unknown) pass on the netlist after the
tree, as do equiv, rtl, structure, crossings and gatesim of the sign-off
command.

.. list-table:: Worst slack by mode and corner after the tree of run 6 (ns)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, slow
     - +0.000 (tx1_data[0] window)
     - -0.188 (tx1_data[3] window), +0.056 or more elsewhere
   * - func, fast
     - +0.066
     - +0.056
   * - shift, slow
     - +9.958 (host_out_data[2], the 20 ns bound)
     - +0.105
   * - shift, fast
     - +15.367
     - +0.056

These come from scripts/measure/load_timing.tcl with one corner loaded and
the mode's SDC, on run 6's database after the tree.

Run 7
-----

Run 7 routed run 6's tree again after global routing with the fillers moved
behind the router. Detailed routing followed run 6's course (54,003
violations after the first pass) and reached none at iteration 13, in about
1 h 50 min on 12 threads. The antenna repair then placed 229 diodes for 128
violations, and after the reroute that followed, 21 more for 14 violations.
The second reroute was still running when the session ended, so run 7 saved
no routed database either. Both rounds placed their diodes, so the fix of
run 6 holds.
