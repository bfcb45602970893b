Run 20: the clock on Metal4 and Metal5, through the ECO to sign-off
===================================================================

Run 20 is ``make signoff MEASURE_RUN="run 20"`` at c3bbdbe in main's cached
build folder. Synthesis to the tree were run 19's (the inputs of those stages
had not changed), and the flow ran again from the global route with the
clock on Metal4 and Metal5 (runs/run19.rst). The global route took 11 min,
detailed routing 27 min (run 18: 72 min; 19,385 violations after the first
iteration, none after the tenth) and the four ECO rounds 1 h 33 min. The
recorded sign-off run ended SIGNOFF FAIL on slack and electrical.

.. list-table:: Flow and sign-off, run 18 against run 20
   :header-rows: 1

   * - figure
     - run 18 (33428d6)
     - run 20 (c3bbdbe)
   * - global-route gate, setup / hold (ns)
     - +0.051 / +0.080
     - 0.000 / +0.080
   * - core_clk at slow, extracted, before the ECO (ns)
     - not recorded
     - 2.429 to 3.495
   * - sign-off setup, worst (slow)
     - +0.012
     - -0.456, 6 endpoints behind two SRAM outputs
   * - sign-off capacitance
     - met
     - 2 SRAM outputs over 64 fF (139.1 and 74.1 fF at slow)
   * - hold, worst
     - +0.031
     - met
   * - core_clk insertion at slow (ns)
     - 2.934 to 3.678
     - 2.944 to 3.758 (max at u_checker1 second_tag[1])
   * - core_clk skew at slow / fast (ns)
     - 0.744 / 0.428
     - 0.814 / 0.410
   * - vclk, hclk skew at slow (ns)
     - 0.347, 0.084
     - 0.279, 0.091
   * - tx windows at slow
     - 18 of 18
     - 18 of 18 (offsets -0.736 to +0.752 ns)
   * - utilization
     - 56.9%
     - 57.5%

Every other check of the recorded run passed (26, lvs 27 of 27). The release
run was started with it; see the end of this record.

SRAM outputs
------------

The setup miss and both capacitance misses sit on u_core/u_cmd_buffer/
u_bank_b/u_macro's A_DOUT[48] and A_DOUT[42]. The ECO's repair sized their
output buffers up (sram_out_buffer_203 from buf_4 to buf_16), and its
legalisation, with every unchanged cell held, found room for the larger
cells only far away. Between the routed database and the final one:

.. code-block:: text

   478.5 um  u_bank_b/wire8595               buf_4 -> buf_16
   310.0 um  u_bank_b/sram_out_buffer_203    buf_4 -> buf_16
   299.2 um  u_bank_b/wire8597               buf_4 -> buf_8
   250.8 um  u_bank_b/sram_out_buffer_197    buf_4 -> buf_8

The third round's legalisation reported a largest move of 343.4 um. So the
SRAM pin drove 310 um of new wire to its own buffer. Nothing in the stage
bounds how far a resized cell may move; that is the next fix.

core_clk
--------

The ECO's first round read the routed tree at 2.429 to 3.495 ns, placed its
window at 2.540 to 3.040 ns (1,231 pins outside), and moved the early side
with 282 delay cells and 171 subtrees. Each later round read the late end
further out (3.725, then 3.759 ns), always at the same pins: the second-beat
registers of u_core/u_checker1, behind its clock gate.

.. code-block:: text

   eco:   latest 3.725 ns ... clkbuf_4_0_0_pad_core_clk > core_clk_balance_1511389
     > core_clk_balance_711381 > clkbuf_leaf_79_pad_core_clk
     > u_core/u_checker1/u_second_gate/u_cell > ... > second_beat[0]

Two dlygate4sd1 cells that the tree step put in for balance lie ahead of a
leaf buffer that also drives earlier gates 250 um away. No subtree may hang
from a net driven by a delay cell, and the net above them
(clknet_4_0_0_pad_core_clk) spans 883 um, beyond the 500 um that a rehang
may change. So the stage has no edit for these pins.

Why the tree step left them late was measured on run 20's routed database
before the ECO. The tree step balances on placement estimates, so we compared
the estimate with the flow's extraction at every core_clk pin, for five clock
wire values.

.. list-table:: Extracted minus estimated insertion at slow, 10,274 pins (ns)
   :header-rows: 1

   * - clock wire R (ohm/um), C (fF/um)
     - median
     - 1st to 99th percentile
   * - 1.2, 0.145 (the tree step's)
     - -0.268
     - -0.420 to +0.153
   * - 0.96, 0.224
     - -0.519
     - -0.684 to -0.146
   * - 0.96, 0.175
     - -0.361
     - -0.510 to +0.049
   * - 0.75, 0.175
     - -0.349
     - -0.502 to +0.066
   * - 0.6, 0.2
     - -0.425
     - -0.584 to -0.015

The spread of the error is 0.54 to 0.57 ns whatever the wire values, so no
choice of them brings the tree step's balance within the 0.6 ns limit. The
error goes by region. The pins of u_checker1 and u_reorder_buffer1 read up to
0.23 ns later than estimated, and those of u_sequencer0 and the transmit
lanes up to 0.45 ns earlier. The late pins sit behind long tree nets that
turn back on themselves: u_checker1/pin_enable's path goes from (799,1227)
down to (799,799), up to (891,1166), and down again to a split buffer at
(780,758), over nets of 427, 579 and 756 um.

Trial of two more ECO edits
---------------------------

Two more edits for late subtrees were tried after the rehang, in a scratch
copy of flow/eco_clock.tcl:

* a delay cell of the tree step or of the stage on a late path is swapped
  for a faster one of the table when the saving fits the window;
* a late subtree hangs from a net driven by a delay cell through a new
  buf_8 put beside that cell, which skips the cells between.

Where an edit moves an SRAM clock pin to a new net, the diode that an earlier
round put on the old net stays there, and the trial stopped on the diode name
that it tried to reuse. flow/eco.tcl now names each SRAM clock diode afresh;
that change is kept.

The trial ran the changed stage as the second round on run 20's first-round
database and that round's extraction, with four threads, in a scratch folder.

.. list-table:: Second ECO round on run 20's first-round database
   :header-rows: 1

   * - stage
     - window
     - end of balancing, estimated
     - edits
     - repair (estimated)
   * - run 20 (c3bbdbe)
     - 2.958 to 3.458 ns
     - 2.917 to 3.766 ns
     - 10 delay cells, 135 rehangs
     - setup +0.035, hold +0.030
   * - trial
     - 2.958 to 3.458 ns
     - 2.962 to 3.450 ns
     - 20 delay cells, 2 rehangs, 5 faster cells, 24 branch buffers
     - setup +0.006, hold +0.030

The trial round was then routed (no violation left) and extracted by
flow/extract.tcl, and scripts/measure/clock_insertion.tcl read it at slow.

.. code-block:: text

   FAIL  core_clk insertion max 3.907 ns at u_core/u_checker1/second_beat[0]$_DFF_PN0_/CLK (2.5 to 3.5)
   FAIL  core_clk skew 0.950 ns (under 0.6)

The second-beat registers, estimated at 3.45 ns behind their new branch
buffer, came out 0.46 ns later once routed. That is the regional error of
the table above again, now on the new 374 um net. Both edits were
therefore left out of the flow. A late subtree can only be judged on routed
wires, so the next step is to keep the tree step from making these paths
(no balancing cell ahead of a leaf that serves gates far apart, and no tree
net that turns back), rather than to mend them after routing.

Release run
-----------

The release run started beside the recorded one repeated its slack and
electrical misses and also failed drc, on the Metal4 density rule (3,666 s;
the main rules and the other density rules pass):

.. code-block:: text

   SIGNOFF FAIL baddeck_pg (not signed off): 27 passed; failed: drc, slack, electrical
   fail rule/M4Fil.h: 5 of 'Min. Metal4 and Metal4:filler coverage ratio for any
     800.0 x 800.0 um2 chip area [%]: 25.00' at (1200.00, 1200.00), (1200.00, 1600.00),
     (1600.00, 1200.00) and 2 more

Run 18's GDS passed the same rule. The fill step's own measure agrees with
the deck (fill log, layer, global, worst window, best window):

.. code-block:: text

   before fill  Metal4  31.34   6.55  39.12  window at 1600,1600 below minimum
   after fill   Metal4  43.62  19.25  53.30  window at 1200,1200 below minimum

So the middle of the core carries little routed Metal4 and the fill cannot
raise it to 25%. With the clock held to Metal4 and Metal5, every one of the
10,274 register clock pins now has a via stack up to Metal4, and the leaf
nets run there among the registers. Their landing pads and wires, with the
fill's clearance around them, may leave too few gaps for the fill shapes.
That is a guess that has not been measured; routing only the upper tree
levels on Metal4 and Metal5 would test it.
