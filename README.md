# Baddeck-PG

Baddeck-PG is the pattern generator of a memory tester's channel card, in IHP
SG13G2. A card carries four of them. Each chip takes test transactions over a
byte-wide host link, expands them in two microcoded sequencers into vector
words for two DUT ports, tags every read, files the DUT's out-of-order replies
by tag, retires the reads in issue order and compares them with expected data
under a mask. Fails go to a log that the host reads back. The chip runs a
120 MHz core clock and four more clocks, has about 40,000 cells and nine
SRAMs, and sits inside a ring of 84 pads.

![Run 6 after the clock tree: pad ring, nine SRAMs and the placed cells](runs/run6_tree.png)

The specification is in [doc/](doc/index.rst): the plan with its floorplan and
clocking (`specification.rst`), the pins, packets and registers
(`interface.rst`), the signals between units (`units.rst`), the read-tag
protocol and its models (`tag_protocol.rst`), the design review
(`design_review.rst`) and notes for chip integration (`integration.rst`).

## Targets and results

Figures come from run 6 (RTL ea99705, frozen; flow at the commit named in
runs/README.rst) unless the row names another run; runs/ holds the records.
Timing is at the slow corner with 5% OCV and the specified uncertainty, and
hold also at the fast corner, one corner loaded at a time, with clocks
propagated through the built tree and parasitics estimated from the
placement. There is no routed layout yet, so no figure here is extracted from
routed wires (see Status).

| target | specification | measured | run |
|---|---|---|---|
| size | about 33,000 cells (sign-off ceiling 66,000) | 39,835 cells in the synthesised netlist, `size` passes; 11,368 registers | run 6, `signoff --only size` |
| setup, every clock | 8.333, 10, 20 ns | met: worst +0.000 ns (tx1_data[0] window), start strobe +2.03, host inputs +7.04, host outputs +3.62 | run 6 after the tree |
| hold | 50 ps uncertainty | fast corner met (+0.056 ns worst); slow corner met except the transmit windows | run 6 after the tree |
| core_clk insertion and skew | 2.5 to 3.5 ns, 0.6 ns | 2.884 to 3.439 ns, mean 3.140, skew 0.555 at slow; skew 0.409 at fast | run 6 after the tree, `scripts/measure/clock_insertion.tcl` |
| vclk, hclk skew | 0.5 ns | vclk 0.382, hclk 0.148 at slow (0.229, 0.110 at fast) | same |
| receive capture skew | 0.5 ns per lane | 0.061 and 0.050 ns at slow | same |
| receive window | 2.5 ns either side | setup +0.179 ns, hold +1.828 ns worst at slow; +0.324, +2.160 at fast | run 6 after the tree, `scripts/measure/lane_tables.tcl` |
| transmit window | ±0.7 ns of the forwarded clock's falling edge | fast corner met (-0.41 to +0.64 ns); slow corner misses hold by 0.006 to 0.188 ns on 16 of 18 pins (offsets -0.950 to +0.776 ns) | same |
| start strobe | valid 4.0 ns after core_clk, hold 2 ns | setup +2.03 ns, hold +0.97 ns at slow; +2.34, +1.36 at fast | run 6 after the tree |
| host link | inputs 9 ns / 2 ns, outputs 12 ns | inputs hold +0.75 ns, outputs setup +3.62 ns at slow | run 6 after the tree |
| floorplan | square core at 53% | 2,056.80 x 2,056.32 um core (width over height 1.0002), 2,818 um die, 53.7% after the tree; `check_floorplan.sh` passes with the chains | run 6, `scripts/measure/core_shape.tcl`, `scripts/check_floorplan.sh` |
| pads | about 84, sides as planned | 84 (22 west, 22 south, 19 east, 21 north) | run 6 |
| scan | full scan, chains by domain | 11,368 flops in 8 chains (4 x 2,565 to 2,566 on core_clk, 152 vclk, 417 and 417 rx, 119 hclk); shift simulation passes on the netlist after the tree | run 6, `scripts/scan_shift_sim.sh` |
| routing | Metal1 to Metal5 for signals | global route: no overflow, Metal2 21.95%, Metal3 20.92%; detailed route: no violation after 16 iterations, then the antenna repair stopped the run (no room for its diodes), so no routed database was saved | run 6, runs/routing.rst |
| static IR drop | 3% per rail | not run: no routed layout yet | |
| GDS, DRC, LVS | clean | not run: no routed layout yet | |
| equivalence, RTL match, structure, crossings | pass | pass on the netlist after the tree | run 6, `signoff --only equiv,rtl,structure,crossings` |
| gate-level bench | pass on both netlists | pass, synthesised netlist and the netlist after the tree | run 6, `signoff --only gatesim` |
| coverage | 90% lines and branches | 99.7% lines, 98.7% branches | `signoff --only coverage`, in CI |
| mutants | 85% of 30, 70% of 20 in control | 100%, 90% | `signoff --only mutants`, in CI |
| tx_word_pct, rx_beat_pct | 100 | 100, 100 | bench, workload run |

## Building and testing

The test command is

    make ci

which CI runs through `.ci/run` on a clean clone. It runs the sign-off
command's lock, design, bench, coverage and mutant checks on the RTL, the
reference model's tests, the flow through global placement with the scan
chains stitched (each stage gated on unmatched constraints, unconstrained
endpoints, illegal macros and unconnected supplies), `signoff run --early` on
the placed database, and the project's floorplan and scan chain check
(`scripts/check_floorplan.sh`).

Other targets:

| target | what it does |
|---|---|
| `make bench` | sign-off lock, design and bench checks on the RTL |
| `make unit` | the unit testbenches in `tests/unit/` |
| `make model-test` | the reference model's tests (`model/baddeck_model.py`) |
| `make model` | the Murphi models of the tag protocol (needs the Debian package rumur; outside CI) |
| `make synth floorplan place` | the flow through global placement, in `build/flow/` |
| `make resize cts grt route eco finish gds` | the later stages: repair after placement, clock trees and their post-processing, global and detailed routing, the timing ECO on the routed database, finishing and the filled GDS |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty for each corner, netlist, SPEF, SDC for each mode |
| `make signoff` | the whole flow from a clean checkout, `signoff run` with `--record`, then `make measure` (takes hours; outside CI) |
| `make measure` | the project's own checks on the final layout: clock insertion and skews and the lane tables at both corners, the core's shape, the scan shift simulation and the four-state reset simulation |
| `make timing` | a slow-corner timing report of the placement after repair |
| `make place-pictures` | layout and density pictures of the placed design |

Stages depend on the content of their inputs, so a change restarts the flow
at the stage it enters. `build/` may be a link to a cache folder.

## Tools

The project needs these tools on the path, as installed on the `chip`
machine: the `signoff` command (the project's sign-off; only its SIGNOFF PASS
signs the design off), OpenROAD-flow-scripts with its ihp-sg13g2 platform
(`FLOW_HOME`), the IHP SG13G2 kit (`PDK_ROOT`), Yosys with read_slang,
OpenROAD, Verilator, KLayout and Python 3 with pytest. `make model` also needs
rumur.

## Status

The design is not signed off: no routed database, GDS or full sign-off run
exists yet.

Closed: the specification and interface documents, the review table, the
reference model and its tests, the Murphi models of the tag protocol, the
whole RTL at full size with its nine SRAMs and the 84-pad ring, frozen at
ea99705 (see the specification), the unit testbenches, the chip testbench
(ten runs, both workload figures at 100, line and branch coverage 99.7% and
98.7%, mutants 100% and 90%, all in CI), the constraints for both modes, the
flow through placement with its own floorplan, pad ring, macro placement,
power grid and scan stitching scripts, the clock trees with their own
balancing, root delay and lane branch scripts, global routing, and the
project's own checks (scan shift, four-state reset, clock insertion and
skew, lane tables, core shape, floorplan). After the tree of run 6 the logic
checks of the sign-off command (size, structure, crossings, equiv, rtl,
gatesim) pass, and every clock target holds at both corners.

Open, in the order they come:

- Detailed routing of run 6 converged to no violation in 16 iterations
  (2 h 5 min on 12 threads), but the antenna repair after it found no room
  for its diodes because the filler cells were already placed, and the run
  stopped before it saved the database. The fillers now go in after the
  router, and global routing is redone (run 7). The next step is detailed
  routing, then the ECO stage, finishing, the filled GDS, `signoff run` in
  both modes at both corners with `--record`, and `make measure` on the
  final layout. The ECO stage, the fill step and `make views` have not run
  on a routed design yet.
- The transmit windows miss hold at the slow corner by up to 0.188 ns on 16
  of 18 pins (signoff/pending). Setup and hold of each pin cannot both be
  met with 5% OCV on the two 4 ns pads and their rise and fall difference.
  The fast corner passes.
- core_clk's latest register is at 3.44 ns against the 3.5 ns ceiling after
  the tree (placement parasitics), so the routed figure must be checked.
- The chip has 39,835 cells against the planned 33,000 (sign-off ceiling
  66,000).
- Two mutants survive, the lost resets of sequencer0.slot_write and
  reorder_buffer0.pick_scan: the register is loaded in the first cycle after
  its reset ends, before anything reads it, so no test at the pins sees the
  difference. The bars pass.
- The density fill stacks GatPoly filler over Activ filler as the kit's
  rule GFil.j allows; the kit's density deck has not been run on a filled
  full-chip GDS.
