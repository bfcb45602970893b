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
