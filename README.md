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

Figures come from run 8 (RTL ea99705, frozen; flow of 80c8e34 with
`ECO=0`) or run 9 (the same RTL; flow of 4a17296, finished with `ECO=0`
after the ECO found nothing to repair), as each row names. They were
measured on the routed and filled layout with parasitics extracted by the
sign-off command, at the slow corner with 5% OCV and the specified
uncertainty, and hold also at the fast corner, one corner loaded at a time.
runs/run8.rst and runs/run9.rst hold the records, and runs/signoff.csv the
figures that `signoff run --record` wrote. The design is not signed off
(see Status).

| target | specification | measured | run |
|---|---|---|---|
| size | about 33,000 cells (sign-off ceiling 66,000) | 39,835 cells in the synthesised netlist, `size` passes; 11,368 registers | run 8, `signoff` |
| setup, every clock | 8.333, 10, 20 ns | fails: -0.039 ns on one of 23,610 endpoints (an SRAM read into u_core/u_cmd_buffer/u_bank_b/read_data[27]) at slow; run 8 had -1.590 ns on 371 | run 9, `signoff` slack |
| hold | 50 ps uncertainty | met at slow, typical and fast in both modes (run 8: -0.245, -0.101, -0.036 ns) | run 9, `signoff` slack |
| core_clk insertion and skew | 2.5 to 3.5 ns, 0.6 ns | fails at slow: 2.453 to 3.467 ns, mean 2.732, skew 1.013 (98% of registers within 2.519 to 3.114); skew 0.478 at fast | run 9, `scripts/measure/clock_insertion.tcl` |
| vclk, hclk skew | 0.5 ns | vclk 0.316, hclk 0.100 at slow (0.140, 0.041 at fast) | same |
| receive capture skew | 0.5 ns per lane | 0.073 and 0.052 ns at slow | same |
| receive window | 2.5 ns either side | setup +0.084 ns, hold +1.930 ns worst at slow; +0.257, +2.250 at fast | run 9, `scripts/measure/lane_tables.tcl` |
| transmit window | ±0.7 ns of the forwarded clock's falling edge | fast corner met (-0.298 to +0.592 ns); slow corner fails on 14 of 18 pins, all on setup by at most 0.028 ns (offsets -0.714 to +0.769 ns); setup plus hold slack positive on every pin | same |
| start strobe | valid 4.0 ns after core_clk, hold 2 ns | setup +1.94 ns, hold +1.08 ns at slow; +2.13, +1.60 at fast | run 8, `scripts/measure/load_timing.tcl` on the sign-off run's SPEF |
| host link | inputs 9 ns / 2 ns, outputs 12 ns | inputs setup +7.60 ns, hold +1.11 ns; outputs setup +3.93 ns, at slow | same |
| slew, capacitance, fanout | Liberty limits | fails: one pin over slew (an SRAM data input, 0.622 against 0.595 ns) and one over capacitance (314.5 against 300 fF) at slow; fanout met | run 9, `signoff` electrical |
| floorplan | square core at 53%; die at most 7,942,000 um2 | 2,056.80 x 2,056.32 um core (width over height 1.0002), 2,818 um die (7,941,124 um2), 56.3% with the repair buffers | run 9, `scripts/measure/core_shape.tcl` |
| pads | about 84, sides as planned | 84 (22 west, 22 south, 19 east, 21 north) | run 6 |
| scan | full scan, chains by domain | 11,368 flops in 8 chains; shift simulation passes on the routed netlist | run 9, `scripts/scan_shift_sim.sh` |
| routing | Metal1 to Metal5 for signals | no router violation; no signal or clock wire or via above Metal5 on 73,157 signal nets (the bond pads' own ports aside); no antenna net (run 8 had one at 454.65), and the strict antenna deck finds no marker on the GDS | run 9, `signoff` routing, antenna; `scripts/measure/signal_layers.tcl`, `scripts/measure/strict_antenna.sh` |
| static IR drop | 3% per rail | `ir` passes | run 8, `signoff` ir |
| GDS, DRC, LVS | clean | LVS passes (27 of 27 items) on runs 8 and 9; drc has not run on run 9. On run 8, DRC fails on Metal2 density: M2.j (34.8% over the chip against 35%) and M2Fil.h (five 800 um windows under 25%). The front-end, well and back-end decks find nothing else but 1,023 Pad.fR markers where the bond pads meet the IO cells, which the command notes and does not count; the extra decks are clean (drc took 3 h 26 min) | run 8, `signoff` drc, lvs |
| equivalence, RTL match, structure, crossings | pass | pass on the routed netlist | run 8, `signoff` |
| gate-level bench | pass on both netlists | pass | run 8, `signoff` gatesim |
| coverage | 90% lines and branches | 99.7% lines, 98.7% branches | `signoff` coverage, in CI |
| mutants | 85% of 30, 70% of 20 in control | 100%, 90% | `signoff` mutants, in CI |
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
| `make resize cts grt route eco finish gds` | the later stages: repair after placement, clock trees and their post-processing, global routing with repair and its gate (`GRT_GATE=0` lets a failed gate through), detailed routing, the timing and antenna ECO on the routed database (`ECO=0` passes the routed database on unchanged), finishing and the filled GDS |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty for each corner, netlist, SPEF, SDC for each mode |
| `make signoff` | the whole flow from a clean checkout, `signoff run` with `--record`, then `make measure` (takes hours; outside CI) |
| `make measure` | the project's own checks on the final layout: clock insertion and skews and the lane tables at both corners, the core's shape, signal and clock wiring on Metal5 and below (`scripts/measure/signal_layers.tcl`, bond-pad ports aside), the scan shift simulation, the four-state reset simulation and the strict antenna deck (`MEASURE_DB`, `MEASURE_GDS` and `SIGNOFF_OUT` choose another stage) |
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

The design is not signed off. Run 9 (runs/run9.rst) is the second routed
layout of the frozen RTL, built by make with the causes of run 8's misses
addressed before routing. The sign-off command judged it in both modes at
the three corners with every check but drc and the RTL-only ones. Against
run 8, hold, fanout, antenna and the transmit outputs' hold now pass, setup
misses by 0.039 ns on one endpoint (was 1.590 ns on 371), and slew and
capacitance on one pin each (were 150 and 35). The clock slew at typical
corner (161 pins) and the core_clk skew after extraction (1.013 ns) still
fail. Every miss is listed in signoff/pending with its figure and cause.
The figures above come from main at the commits that added runs/run8.rst
and runs/run9.rst and later commits that record their results.

Closed: the specification and interface documents, the review table, the
reference model and its tests, the Murphi models of the tag protocol, the
whole RTL at full size with its nine SRAMs and the 84-pad ring, frozen at
ea99705 (see the specification), the unit testbenches, the chip testbench
(ten runs, both workload figures at 100, line and branch coverage 99.7% and
98.7%, mutants 100% and 90%, all in CI), the constraints for both modes, the
flow from synthesis to the filled GDS with its own floorplan, pad ring,
macro placement, power grid, scan stitching, clock tree and fill scripts,
and the project's own checks. On run 9's layout the sign-off command's
logic checks pass (design, size, structure, crossings, equiv, rtl,
gatesim), as do placement, macros, grid, power, ir, routing, lvs,
parasitics, corners, constrained, exceptions and sdc; bench, coverage and
mutants pass on the frozen RTL in CI.

Open, in the order they come:

- core_clk skew at slow corner is 1.013 ns after extraction (2.453 to
  3.467 ns): the tree was balanced on estimates that read it 0.38 ns slower
  than extracted at the median and 0.59 ns slower on the host link's
  branch. The clock wire values still carry the platform's clock
  resistance. The clock slew at typical corner fails on 161 pins (313 ps
  against 150), on leaf nets not yet traced.
- Setup misses by 0.039 ns on one SRAM read path, slew and capacitance by
  4 to 5% on one pin each. The ECO (flow/eco.tcl) would repair them but
  judged the layout with both corners loaded (+0.020 ns) and found nothing
  to do. It now holds unchanged cells in place and asks the router for
  eight access points a pin, which took run 8's ECO reroute to no violation
  where DRT-1231 had stopped it. A whole ECO with repair, antenna rounds and
  extraction has not yet run to its end.
- The transmit windows fail at the slow corner on 14 of 18 pins, all on
  setup by at most 0.028 ns (signoff/pending, tx_window_slow). The pads'
  OCV takes 0.795 ns and their rise and fall difference 0.247 ns of the
  1.4 ns window. With a branch of its own for each lane (the third
  attempt), setup plus hold slack is positive on every pin, so a later
  clock edge by a few tens of ps would centre most of them.
- Metal2 density: the fill step now reaches 38.04% over the chip and
  28.12% in the worst window on run 9's layout (34.8% and 21.0% on run 8),
  but sign-off's drc has not yet judged such a layout (M2.j, M2Fil.h in
  signoff/pending). The drc check takes 3 h 26 min on this die.
- Detailed routing took 2 h 22 min on 12 threads in run 9, with 86% of
  the wire on Metal2 and Metal3. Global routing finds no congestion, so it keeps nets on
  the lowest layers; a resistance-aware layer assignment is the next step.
- The chip has 39,835 cells in the synthesised netlist against the planned
  33,000 (sign-off ceiling 66,000), and about 62,000 placed cells with the
  repair buffers, diodes and taps.
- Two mutants survive, the lost resets of sequencer0.slot_write and
  reorder_buffer0.pick_scan: the register is loaded in the first cycle after
  its reset ends, before anything reads it, so no test at the pins sees the
  difference. The bars pass.
- `make views` has not run on a routed layout, and build/flow/final.* was
  not rebuilt by make from a clean checkout: run 8's r8.odb and r8.gds are
  the products of the flow's finish and GDS steps, run with the committed
  scripts on the routed database in a side folder (`make gds ECO=0` does the
  same).
