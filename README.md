# Baddeck-PG

Baddeck-PG is the pattern generator of a memory tester's channel card, in IHP
SG13G2. A card carries four of them. Each chip takes test transactions over a
byte-wide host link, expands them in two microcoded sequencers into vector
words for two DUT ports, tags every read, files the DUT's out-of-order replies
by tag, retires the reads in issue order and compares them with expected data
under a mask. Fails go to a log that the host reads back. The chip runs a
120 MHz core clock and four more clocks, has about 33,500 cells and nine
SRAMs, and sits inside a ring of 84 pads.

![Placed design, run 2](runs/placed_small.png)

The specification is in [doc/](doc/index.rst): the plan with its floorplan and
clocking (`specification.rst`), the pins, packets and registers
(`interface.rst`), the signals between units (`units.rst`), the read-tag
protocol and its models (`tag_protocol.rst`), the design review
(`design_review.rst`) and notes for chip integration (`integration.rst`).

## Targets and results

Figures come from commit f22b7de (RTL) with the outline of e319042, in
the runs named; runs/ holds their records. Timing is at the slow corner with
5% OCV and the specified uncertainty, on parasitics estimated from the
placement with ideal clocks, since no clock tree is built yet.

| target | specification | measured | run |
|---|---|---|---|
| size | about 33,000 cells (sign-off ceiling 66,000) | 37,230 cells, 11,368 registers, buffers and ties aside; TAGS = 28 | synthesis, `scripts/unit_cells.py` |
| core_clk setup | 8.333 ns | -0.04 ns worst slack after repair at placement (3 endpoints) | run 3 |
| vclk, hclk setup | 10 ns, 20 ns | +2.42 ns, +3.83 ns | run 3 |
| crossings | bounded by set_max_delay | +2.82 ns worst | run 3 |
| hold | 50 ps uncertainty | +0.003 ns at slow corner; fast corner not judged | run 3 |
| transmit window | ±0.7 ns of the forwarded clock's falling edge | not judged: needs the built tree (-4.22 ns with ideal clocks) | run 3 |
| receive window | 2.5 ns either side, capture skew 0.5 ns | not judged: needs the built tree (-0.61 ns with ideal clocks) | run 3 |
| start strobe | valid 4.0 ns after core_clk, hold 2 ns | not judged: needs the 2.5 to 3.5 ns insertion (-2.83 ns with ideal clocks) | run 3 |
| host link | inputs 9 ns / 2 ns, outputs 12 ns | hclk group +3.83 ns with ideal clocks | run 3 |
| core_clk insertion and skew | 2.5 to 3.5 ns, 0.6 ns | no clock tree yet | |
| vclk, hclk skew | 0.5 ns | no clock tree yet | |
| floorplan | square core at 53% | 2,056.80 x 2,056.32 um core, 2,818 um die, 53.3% projected past the tree (50% placed) | run 3, `scripts/check_floorplan.sh` |
| pads | about 84, sides as planned | 84 (22 west, 22 south, 19 east, 21 north), order checked | run 3 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 for signals, TopMetal1 and TopMetal2 for the grid | flow settings |
| static IR drop | 3% per rail | not run | |
| DRC, LVS | clean | not run | |
| tx_word_pct | 100 | 100 | bench, workload run |
| rx_beat_pct | 100 | 100 | bench, workload run |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 90% | CI run of e319042 |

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

Closed: the specification and interface documents, the review table, the
reference model and its tests, the Murphi models of the tag protocol, the
whole RTL at full size with its nine SRAMs and the 84-pad ring, the unit
testbenches, the chip testbench (ten runs, both workload figures at 100,
mutants above the bars), the constraints for both modes, and the flow through
placement with its own floorplan, pad ring, macro placement and power grid
scripts. `signoff run --only lock,design,bench,mutants` passes, and
`signoff run --early` passes on the placed database.

Open, in the order they come:

- Scan chains are not stitched. Every register is a scan flop, but the
  chains, the shift-mode simulation and the scan outputs are still to do.
- No clock tree, routing, GDS or full sign-off run yet, so the transmit and
  receive windows, the start strobe, clock insertion and skew, hold at the
  fast corner, IR drop, DRC and LVS are not measured. The design is not
  signed off.
- The chip has 37,230 cells against the planned 33,000. The sequencer's
  queues and the registered unit outputs added 3,727 after TAGS was set at
  28 from the first synthesis (33,503).
- The sequencer's handshakes and cmd_buffer's fetch outputs still come
  through logic (doc/units.rst). Placement timing meets with them; they are
  the first to register if routing takes the margin.
- Coverage is not measured yet, and three mutants survive (a reset
  synchronizer's first stage, and two registers without reset whose value
  only matters in the first cycles after reset).
- The forwarded transmit clocks' window and the multicycle paths that check
  it (setup 0, hold -1) need a proof or a testbench assertion besides the
  reasoning in the specification.
