Run 21: bounded ECO legalisation and Metal4 fill
================================================

Run 20 failed sign-off on two fronts that had nothing to do with the clock
tree. Its ECO sized the SRAM output buffers of u_core/u_cmd_buffer/u_bank_b
up and legalisation then moved them 250 to 480 um away, and the release run
failed the Metal4 density rule M4Fil.h in the middle of the core. Run 21
fixes both and otherwise repeats run 20. It is ``make signoff
MEASURE_RUN="run 21"`` at 17313ff in main's cached build folder, so the
flow starts again at the ECO from run 20's routed database.

ECO legalisation
----------------

The ECO holds every unchanged cell while it legalises the new and resized
ones. Next to an SRAM's pins the rows are full, so a buffer sized from buf_4
to buf_16 found room only hundreds of microns away. Nothing checked the
distance.

A resized cell that legalisation takes more than 50 um from its place now
goes back there at its new size, and the unchanged logic cells within 20 um
of it are freed for the next pass, so that they move aside. Registers, clock
gates, cells on a clock net and cells on an SRAM pin's net stay held. A cell
still too far in a later pass goes back one drive size smaller each time,
down to its old size. Padding now goes only on the cells that move alone.
With the global padding of before, the freed cells all stood too close to
their held neighbours and moved too.

We tried the variants on one ECO round each, stopped before routing, in a
scratch folder with four threads. The setup figure is the repair's, on
estimates for the changed nets.

.. list-table:: Legalisation variants on one ECO round
   :header-rows: 1

   * - round input
     - variant
     - resized cells over 50 um
     - unchanged cells moved
     - setup after legalising (ns)
   * - run 20's routed database (round 1)
     - none (run 20)
     - 6, up to 135 um
     - 0
     - -0.070
   * - same
     - put back at the old size, repair again with them held (25 um)
     - 28 put back
     - 0
     - -0.155
   * - run 21's first build, round 2 input
     - one size smaller per pass (8cb32b3)
     - 30 put back, 1 smaller
     - 0
     - -0.102
   * - same
     - room made, global padding
     - 29 kept in place
     - 638, up to 326 um
     - -0.007
   * - same
     - room made, padding on moving cells only
     - 29 kept in place
     - 304, up to 120 um
     - -0.007
   * - same
     - as above, SRAM nets held (17313ff)
     - 29 kept in place
     - 265, up to 128 um
     - -0.007

The first build of run 21 at 8cb32b3 (shrinking only) was stopped in its
third ECO round once the second round read -0.102 ns. A second build at
fd43243 freed no cells at all, because every cell shares VDD and VSS with
the SRAMs and so counted as sitting on an SRAM net. It was stopped in its
first round. Supply nets are now left out of that test.

Metal4 fill
-----------

flow/fill.py now fills Metal4 with the clearance and grid of the crowded
layers (0.45 um from drawn metal, 0.6 um between fill shapes), as it did
Metal1 to Metal3 already. Refilling run 20's GDS this way raised the lowest
800 um Metal4 window from 19.25% to 29.19%, and a drc-only sign-off run on
that GDS passed (3 of 3 items, 4,465 s at four threads, with the main rules
and the density deck).

.. code-block:: text

   after fill  Metal4  51.56  29.19  62.96   (global, lowest and highest window, %)

Results
-------

The four ECO rounds took 1 h 29 min. Legalisation found resized cells over
50 um from their place in rounds 1, 3 and 4, kept every one at its new size
in place, and moved unchanged logic cells aside:

.. code-block:: text

   round 1: 6 resized cells put back in place, 70 cells moved aside, by up to 94.3 um
   round 2: none
   round 3: 1 put back, 10 moved aside, by up to 75.1 um
   round 4: 1 put back, 8 moved aside, by up to 83.0 um

.. list-table:: Flow and sign-off, run 20 against run 21
   :header-rows: 1

   * - figure
     - run 20 (c3bbdbe)
     - run 21 (17313ff)
   * - ECO rounds, setup before / after repair, estimated (ns)
     - round 2 -0.096 / +0.035, round 4 -0.236 / -0.053
     - round 2 -0.087 / +0.039, round 4 +0.008 / +0.008
   * - sign-off setup, worst (slow)
     - -0.456, 6 endpoints behind two SRAM outputs
     - +0.007 (u_checker1/u_expected A_DOUT[63] to read_data[63])
   * - sign-off hold, worst
     - met
     - +0.026 (tx1_data[5], an output)
   * - sign-off capacitance
     - 2 SRAM outputs over 64 fF
     - met
   * - core_clk insertion at slow (ns)
     - 2.944 to 3.758
     - 2.903 to 3.694 (max at u_checker1 second_tag[1])
   * - core_clk skew at slow / fast (ns)
     - 0.814 / 0.410
     - 0.791 / 0.385
   * - vclk, hclk skew at slow (ns)
     - 0.279, 0.091
     - 0.280, 0.080
   * - tx windows at slow, worst setup / hold slack (ns)
     - 18 of 18
     - 18 of 18, +0.013 / +0.026
   * - Metal4 fill, lowest 800 um window
     - 19.25%
     - 29.13%
   * - power at typical
     - 70.84 mW
     - 70.78 mW
   * - utilization
     - 57.5%
     - 57.4%

The recorded sign-off run ended SIGNOFF PARTIAL with 28 checks passed and
drc left to the release run, lvs 27 of 27 among them. `make measure` passed
everything but core_clk (insertion max 3.694 ns against 3.5, skew 0.791
against 0.6). The scan shift (8 chains), the reset X simulation, pad order,
core shape and signal layers passed.

The release run that followed passed drc on the final GDS (3 of 3 items,
3,912 s) and ended:

.. code-block:: text

   SIGNOFF PASS baddeck_pg: 30 passed; not applicable: frozen, rebuilt, levels, faults

`make signoff` exited 2, since its `make measure` failed on core_clk.

Trial: balancing the tree on a global route
-------------------------------------------

Beside run 21, the tree step was tried in a scratch folder with four threads,
from the repaired placement that runs 19 to 21 share, through the global route. Both variants are
judged against the same step unchanged, rebuilt there the same way. The
arrivals are core_clk's at slow on global-route parasitics, with derates off,
and the last row is the routed and extracted tree before any ECO.

.. list-table:: core_clk insertion at slow (ns), 10,274 pins
   :header-rows: 1

   * - tree step
     - min
     - median
     - 99th percentile
     - max
     - max minus min
   * - unchanged, global route
     - 2.886
     - 3.149
     - 3.680
     - 4.024
     - 1.138
   * - long nets split by load span, global route
     - 3.123
     - 3.438
     - 3.985
     - 4.387
     - 1.264
   * - balanced on a global route, global route
     - 3.144
     - 3.355
     - 3.651
     - 3.735
     - 0.591
   * - balanced on a global route, routed and extracted
     - 2.639
     - 2.904
     - 3.220
     - 3.316
     - 0.677
   * - run 20, routed and extracted before the ECO
     - 2.429
     -
     -
     - 3.495
     - 1.066

Splitting every tree net whose loads spread over 250 um added 967 buffers and
missed the late path, whose long hops each run from one driver to one far
load (clkbuf_4_0_0_pad_core_clk to a balancing cell 886 um away, then
clkbuf_leaf_79 to u_checker1/u_second_gate 658 um away, turning back each
time). Balancing on a global route of the whole design instead of placement
estimates, rerouted incrementally after each round of delay cells, put every
pin within 2.5 to 3.5 ns once routed. The skew of 0.677 ns still misses 0.6
before any ECO, and the latest pins now sit behind the longest leaf nets
(clknet_leaf_68_pad_core_clk, 1,107 um). The trial's global-route gate failed
on two SRAM data inputs over their 0.6 ns slew limit (u_checker1 A_DIN[61] at
0.68 ns), and hold there was +0.001 ns. The change is in
runs/run21_tree_trial.diff. It has not been through the ECO or sign-off, so
it is not in the flow yet.
