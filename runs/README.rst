Runs
====

Every flow run that decided something has a record here. Figures are at the
slow corner (1.08 V, 125 C) with 5% OCV and the specified uncertainty. Runs 1
to 3 used parasitics estimated on the placement and ideal clocks, so WNS and
TNS there leave out the path groups that only a built clock tree can judge
(the transmit windows, the receive capture and the start strobe). From run 4
on, clocks are propagated through the built tree.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2, utilization)
     - record
   * - 1
     - ea96ab0 (TAGS = 28) with sequencer edits in progress
     - design repair and detailed placement
     - -5.59 (core_clk)
     - -1,190.9
     - -0.39
     - not run
     - not run
     - 2,052,101 (52%)
     - placement-timing.rst
   * - 2
     - as run 1
     - setup and hold repair after placement
     - -0.03 (core_clk)
     - -0.03
     - 0.005
     - not run
     - not run
     - 2,055,330 (52%)
     - placement-timing.rst
   * - 3
     - f22b7de (registered unit outputs, sequencer at full rate), outline
       of e319042
     - setup and hold repair after placement
     - -0.04 (core_clk)
     - -0.08
     - 0.003
     - not run
     - not run
     - 2,134,413 (50%)
     - placement-timing.rst

   * - 4
     - 3009924, scan chains stitched
     - clock trees, several settings, from one repaired placement
     - met after repair, except the transmit windows and the start strobe
       (-0.80)
     - not judged
     - met after repair
     - not run
     - not run
     - 53.8% after the tree
     - clock-trees.rst
   * - 5
     - ea99705 (frozen)
     - global route (scan_en unbuffered)
     - +0.057 after the tree
     - 0.0
     - met after repair
     - 0
     - not run
     - not measured
     - routing.rst
   * - 6
     - ea99705 (frozen), flow of 672b534 to 9286278
     - detailed route, then ECO, finishing and GDS
     - +0.000 (transmit window), all else met, after the tree
     - 0.0
     - -0.188 at slow (transmit windows only), +0.056 at fast
     - 0
     - 53,991 after the first pass, 4 after 15 iterations
     - 53.7% after the tree
     - routing.rst
   * - 7
     - ea99705 (frozen), flow of 2ee2ef3
     - detailed route and two rounds of antenna repair with their
       reroutes; stopped in the second reroute
     - as run 6
     - as run 6
     - as run 6
     - 0
     - none at iteration 13, before the antenna reroutes
     - as run 6
     - routing.rst
   * - 8
     - ea99705 (frozen), flow of bacb1b9 to 80c8e34
     - detailed route, antenna repair, finishing without the ECO (it did
       not converge), GDS with fill, whole sign-off
     - -1.590 (core_clk, extracted); transmit outputs -0.020
     - -176.7 (371 endpoints)
     - -0.245 at slow, -0.036 at fast; transmit outputs -0.152
     - 0
     - none from the router; drc: Metal2 density only (M2.j, M2Fil.h), besides 1,023 Pad.fR markers at the bond pads that are not counted
     - 2,278,260 um2 of cells and macros over the core, 53.7%
     - run8.rst
   * - 9
     - ea99705 (frozen), flow of 4a17296
     - fitted wire RC, clock gates and gated roots placed, lane branches,
       repair and a gate at global route, detailed route, finishing with
       the ECO finding nothing to repair, GDS with the new fill, sign-off
       without drc
     - -0.039 (one SRAM read, extracted); transmit outputs -0.028
     - -0.039 (1 endpoint)
     - met at slow, typical and fast
     - 0
     - none from the router; drc not run
     - 56.3% with the repair buffers
     - run9.rst
   * - 10
     - ea99705 (frozen), run 9's routed database, ECO stage of bb66d61
     - ECO with per-corner parasitics, clock slew splits, insertion
       balancing and repair, rerouted; finishing, GDS, sign-off without drc
     - met on internal paths; transmit outputs -0.028
     - -0.159 (14 transmit outputs)
     - -0.038 at slow, -0.017 at fast, on one scan path
     - 0
     - none from the router; drc not run (clean on run 9's GDS)
     - 56.4% with the repair buffers
     - run10.rst
   * - 12
     - ea99705 (frozen), flow of 558e492 from an empty build folder
     - the whole flow by make, ECO included; finishing, GDS, sign-off
       without drc
     - met on internal paths; transmit outputs -0.066
     - -0.353 (10 transmit outputs)
     - met (+0.005)
     - 0
     - none from the router; drc not run
     - 56.7% with the repair buffers
     - run12.rst
   * - 13
     - ea99705 (frozen), run 12's routed database, ECO of f5578e0
     - ECO with far-leaf and slew-driver buffers, rerouted; finishing, GDS,
       sign-off without drc
     - met on internal paths; transmit outputs -0.066
     - -0.353 (10 transmit outputs)
     - met
     - 0
     - none from the router; drc not run
     - 56.7% with the repair buffers
     - run13.rst
   * - 14
     - ea99705 (frozen), run 12's routed database, ECO of ad72c89
     - ECO with SRAM input buffers, SRAM clock diodes and clock nets on
       Metal4 and Metal5; finishing, GDS, timing and electrical sign-off
     - met on internal paths; transmit outputs -0.066
     - -0.353 (10 transmit outputs)
     - met (+0.005)
     - 0
     - none from the router; drc not run (clean on run 13's GDS)
     - 56.7% with the repair buffers
     - run14.rst
   * - 15
     - ea99705 (frozen), flow of d783e75, clean clone
     - release 1.0: the whole flow by make signoff, recorded sign-off and
       release run
     - -0.050 (one clock-gate enable); transmit outputs -0.034
     - -0.239 (1 internal path and 10 transmit outputs)
     - met (+0.003)
     - 0
     - clean (release run, main rules and density)
     - 56.9% with the repair buffers
     - run15.rst
   * - 16
     - ea99705 (frozen), run 15's routed database, ECO of a3481dd
     - three ECO rounds (the third by the stage's command line), make
       signoff's recorded and release runs
     - +0.011 (all met; internal paths +0.021)
     - 0
     - met (+0.031)
     - 0
     - clean (release run, main rules and density)
     - 57.1% with the repair buffers
     - run16.rst
   * - 18
     - ea99705 (frozen), flow of 33428d6, clean clone
     - the whole flow by make signoff (four ECO rounds, three with clock
       edits), recorded and release runs
     - +0.012 (tx0_data[3]); internal paths met
     - 0
     - met (+0.031)
     - 0
     - clean (release run, main rules and density)
     - 56.9% with the repair buffers
     - run18.rst
   * - 19
     - ea99705 (frozen), flow of 33428d6, new machine
     - global route; stopped at its gate
     - -0.038 at the gate (global-route estimate)
     - not run
     - +0.080 at the gate
     - 0
     - not run
     - not run
     - run19.rst
   * - 20
     - ea99705 (frozen), flow of c3bbdbe (clock on Metal4 and Metal5), run
       19's tree
     - make signoff: four ECO rounds, recorded sign-off run, release run
     - -0.456 (6 endpoints behind two SRAM outputs)
     - -0.863
     - met
     - 0
     - fails M4Fil.h in five 800 um windows (release run)
     - 57.5% with the repair buffers
     - run20.rst
   * - 21
     - ea99705 (frozen), flow of 17313ff (bounded ECO legalisation, Metal4
       fill), run 20's routing
     - make signoff: four ECO rounds, recorded sign-off run, release run
     - +0.007
     - 0
     - +0.026
     - 0
     - clean (release run, SIGNOFF PASS)
     - 57.4% with the repair buffers
     - run21.rst
   * - 22
     - ea99705 (frozen), flow of 7a985b6 (tree balanced on a global route,
       repair_design in the global-route passes)
     - make signoff from the global route: four ECO rounds, recorded sign-off
       run, release run
     - +0.011
     - 0
     - +0.027
     - 0
     - clean (release run, SIGNOFF PASS)
     - 56.7% with the repair buffers
     - run22.rst
   * - 23
     - ea99705 (frozen), flow of e1018f2 (as run 22)
     - make signoff on a clean clone with an empty build folder: whole flow,
       four ECO rounds, recorded sign-off run, release run
     - +0.011
     - 0
     - +0.034
     - 0
     - M3Fil.h, one window (release run, SIGNOFF FAIL)
     - 56.7% with the repair buffers
     - run23.rst
   * - 24
     - ea99705 (frozen), flow of a183c81 (pad cells in name order, Metal3
       fill strips)
     - make signoff on a clean clone with an empty build folder: whole flow,
       four ECO rounds, recorded sign-off run, release run; every own check
       passes
     - +0.011
     - 0
     - +0.025
     - 0
     - clean (release run, SIGNOFF PASS)
     - 57.0% with the repair buffers
     - run24.rst
   * - 25
     - ea99705 with five mends (351a2b8, daca7a1, 6fefc4f, 21af478), flow
       of 63c0098 (as run 24)
     - make gds on a clean clone with an empty build folder, then the
       recorded sign-off run, a drc run and make measure at d7fc304; no
       release run
     - -0.005 (tx0_data[4] output setup)
     - -0.015
     - +0.027
     - 0
     - clean (drc run without --release); recorded run SIGNOFF FAIL on slack and clocks
     - 60.3% with the repair buffers
     - run25.rst
   * - 26
     - as run 25, flow of e85664b to 1677627 (Q-only scan flops, receive
       clock balancing, lane trim)
     - make gds on a clean clone with an empty build folder, three stops
       mended and continued (ECO round 4 run again by its recipe's
       command), then the recorded sign-off run, a drc run and make measure
       at b99f148; no release run
     - +0.037 (tx0_strobe output setup)
     - 0
     - +0.047
     - 0
     - clean (drc run without --release, density deck included); recorded run passes 28 of 28 checks (SIGNOFF PARTIAL, drc not in it)
     - 58.1% with the repair buffers
     - run26.rst

Run 17, a clean clone at 792e7c6 taken through the flow, was lost with its
machine before it reached sign-off and has no record.

The layout picture of run 3's placed design is placed.png, with the cell
density map in placed_density.png and a small copy in placed_small.png. The
floorplan check gives 53.3% utilization for run 3 once the 17% that clock
trees and repair add is counted.

run6_tree.png is run 6 after the clock tree, drawn from its database by
flow/picture.tcl, with the cell density map in run6_tree_density.png.
run8_layout.png, run9_layout.png, run10_layout.png, run12_layout.png,
run15_layout.png, run16_layout.png, run20_layout.png, run21_layout.png, run22_layout.png, run23_layout.png, run24_layout.png, run25_layout.png and run26_layout.png are the filled GDS of runs 8, 9, 10, 12, 15, 16, 20, 21, 22, 23, 24, 25 and 26 (run 13 differs from run 12 by
a few ECO buffers and looks the same), drawn by flow/gds_picture.py with the platform's layer
colours.
