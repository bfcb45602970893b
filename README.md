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
`ECO=0`), the first routed layout, unless the row names another run. They
were measured on the routed and filled layout with parasitics extracted by
the sign-off command, at the slow corner with 5% OCV and the specified
uncertainty, and hold also at the fast corner, one corner loaded at a time.
runs/run8.rst holds the record, and runs/signoff.csv the figures that
`signoff run --record` wrote. The design is not signed off (see Status).

| target | specification | measured | run |
|---|---|---|---|
| size | about 33,000 cells (sign-off ceiling 66,000) | 39,835 cells in the synthesised netlist, `size` passes; 11,368 registers | run 8, `signoff` |
| setup, every clock | 8.333, 10, 20 ns | fails: -1.590 ns on core_clk, 371 of 23,610 endpoints; met at typical (+0.012) and fast (+0.083) | run 8, `signoff` slack |
| hold | 50 ps uncertainty | fails: -0.245 ns at slow (10 endpoints), -0.101 at typical, -0.036 at fast (17 endpoints) | run 8, `signoff` slack |
| core_clk insertion and skew | 2.5 to 3.5 ns, 0.6 ns | fails at slow: 2.650 to 3.800 ns, mean 3.002, skew 1.150 (one gated branch); skew 0.429 at fast | run 8, `scripts/measure/clock_insertion.tcl` |
| vclk, hclk skew | 0.5 ns | vclk 0.333, hclk 0.086 at slow (0.119, 0.043 at fast) | same |
| receive capture skew | 0.5 ns per lane | 0.082 and 0.048 ns at slow | same |
| receive window | 2.5 ns either side | setup +0.093 ns, hold +1.924 ns worst at slow; +0.261, +2.247 at fast | run 8, `scripts/measure/lane_tables.tcl` |
| transmit window | ±0.7 ns of the forwarded clock's falling edge | fast corner met (-0.353 to +0.606 ns); slow corner fails on all 18 pins (-0.887 to +0.755 ns) | same |
| start strobe | valid 4.0 ns after core_clk, hold 2 ns | setup +1.94 ns, hold +1.08 ns at slow; +2.13, +1.60 at fast | run 8, `scripts/measure/load_timing.tcl` on the sign-off run's SPEF |
| host link | inputs 9 ns / 2 ns, outputs 12 ns | inputs setup +7.60 ns, hold +1.11 ns; outputs setup +3.93 ns, at slow | same |
| slew, capacitance, fanout | Liberty limits | fails: 150 pins over slew and 35 over capacitance at slow, one clock buffer at fanout 16 | run 8, `signoff` electrical |
| floorplan | square core at 53%; die at most 7,942,000 um2 | 2,056.80 x 2,056.32 um core (width over height 1.0002), 2,818 um die (7,941,124 um2), 53.7% | run 8, `scripts/measure/core_shape.tcl` |
| pads | about 84, sides as planned | 84 (22 west, 22 south, 19 east, 21 north) | run 6 |
| scan | full scan, chains by domain | 11,368 flops in 8 chains; shift simulation passes on the routed netlist | run 8, `scripts/scan_shift_sim.sh` |
| routing | Metal1 to Metal5 for signals | no router violation; no signal wire or via above Metal5 on 64,987 signal nets (the bond pads' own ports aside); `routing` failed on run 8 only on the port count that the locked limits have since dropped; one antenna net left (ratio 454.65 against 200), which the strict antenna deck also finds (458.5); no SRAM net over 220 | run 8, `signoff` routing, antenna; `scripts/measure/signal_layers.tcl`, `scripts/measure/strict_antenna.sh` |
| static IR drop | 3% per rail | `ir` passes | run 8, `signoff` ir |
| GDS, DRC, LVS | clean | LVS passes (27 of 27 items). DRC fails on Metal2 density: M2.j (34.8% over the chip against 35%) and M2Fil.h (five 800 um windows under 25%). The front-end, well and back-end decks find nothing else but 1,023 Pad.fR markers where the bond pads meet the IO cells, which the command notes and does not count; the extra decks are clean (drc took 3 h 26 min) | run 8, `signoff` drc, lvs |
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

The design is not signed off. Run 8 is the first routed layout and GDS of
the full chip, and `signoff run` has judged it in both modes at the slow,
typical and fast corners. The run ended SIGNOFF FAIL with 23 checks passed
and slack, electrical, clocks, antenna, routing and drc (Metal2 density)
failed. The pending rows were written while it ran, so it judged none of
its misses as listed. Every miss
is listed in
signoff/pending with its figure and cause. The figures above and in runs/
come from main at the commit that added runs/run8.rst and later commits that
record its results.

Closed: the specification and interface documents, the review table, the
reference model and its tests, the Murphi models of the tag protocol, the
whole RTL at full size with its nine SRAMs and the 84-pad ring, frozen at
ea99705 (see the specification), the unit testbenches, the chip testbench
(ten runs, both workload figures at 100, line and branch coverage 99.7% and
98.7%, mutants 100% and 90%, all in CI), the constraints for both modes, the
flow from synthesis to the filled GDS with its own floorplan, pad ring,
macro placement, power grid, scan stitching, clock tree and fill scripts,
and the project's own checks. On run 8's layout the sign-off command's
function and logic checks pass (design, bench, coverage, mutants, size,
structure, crossings, equiv, rtl, gatesim), as do placement, macros, grid,
power, ir, lvs, parasitics, corners, constrained, exceptions and sdc.

Run 9 (runs/run9.rst) takes the same RTL through the flow again with the
causes of run 8's misses addressed before routing: wire RC fitted to run 8's
extraction, clock gates placed at their registers and their root buffers
beside them, clock nets split at the fanout limit, a branch of its own for
each transmit lane, buffering of long nets after the tree, SRAM output
buffers, two repairs after global routing and a timing gate before detailed
routing, and five antenna rounds. Its global route met hold (+0.080 ns) and
missed setup by 2 ps on one endpoint and the clock slew of one SRAM clock
pin (0.45 against 0.38 ns). The figures above are still run 8's until run
9's routed layout is judged.

Open, in the order they come:

- The ECO stage (flow/eco.tcl) now holds unchanged cells in place and asks
  the router for eight access points a pin. Its reroute then took run 8's
  ECO to no violation, where DRT-1231 on untouched pins had stopped it. The
  whole stage, with its antenna rounds and extraction after, has not yet
  run to its end on a routed database from make.
- Setup, hold, slew, capacitance, the clock slew at typical corner and the
  core_clk insertion and skew failed on run 8's layout (runs/run8.rst). Run
  9 aims at each of them before routing; its routed figures are not in yet.
- The transmit windows fail at the slow corner (signoff/pending,
  tx_window_slow). The pads' OCV takes 0.795 ns and their rise and fall
  difference 0.247 ns of the 1.4 ns window, which leaves 0.255 ns for
  everything on the chip. The third attempt (a branch of its own for each
  lane) gives the five pins that share the forwarded-clock gate's leaf
  0.04 ns in hand at global route, but the other five of each lane still
  miss by about 0.04 ns, since the fanout limit of 8 keeps all nine
  registers and the gate off one leaf.
- Metal2 density: the fill step now reaches 38.32% over the chip and 28.69%
  in the worst window on run 8's layout, and the kit's density deck finds no
  marker there, but sign-off's drc has not yet judged a layout filled this
  way (M2.j, M2Fil.h in signoff/pending). The drc check takes 3 h 26 min on
  this die.
- Detailed routing takes over 2.5 h on 12 threads, with 86% of the wire on
  Metal2 and Metal3. Global routing finds no congestion, so it keeps nets on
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
