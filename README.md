# Baddeck-PG

Baddeck-PG is the pattern generator of a memory tester's channel card, in IHP
SG13G2. A card carries four of them. Each chip takes test transactions over a
byte-wide host link, expands them in two microcoded sequencers into vector
words for two DUT ports, tags every read, files the DUT's out-of-order replies
by tag, retires the reads in issue order and compares them with expected data
under a mask. Fails go to a log that the host reads back. The chip runs a
120 MHz core clock and four more clocks, has about 40,000 cells and nine
SRAMs, and sits inside a ring of 84 pads.

![Run 24: pad ring, nine SRAMs and the routed, filled core](runs/run24_layout.png)

The specification is in [doc/](doc/index.rst): the plan with its floorplan and
clocking (`specification.rst`), the pins, packets and registers
(`interface.rst`), the signals between units (`units.rst`), the read-tag
protocol and its models (`tag_protocol.rst`), the design review
(`design_review.rst`) and notes for chip integration (`integration.rst`).

## Targets and results

Figures come from run 24 (runs/run24.rst), `make signoff MEASURE_RUN="run 24"`
at a183c81 (RTL ea99705, frozen) on a clean clone with an empty build
folder, where its record gives them; the two rows that name run 8
(runs/run8.rst, flow of bacb1b9 to 80c8e34, the same frozen RTL) were not
measured again since. Release 1.0 is run 15 (runs/run15.rst); the repository holds no tag for it (a v1.0 tag named in earlier records is not in it).
Figures were measured on the routed and filled layout with parasitics
extracted by the sign-off command, at the slow corner with 5% OCV and the
specified uncertainty, and hold also at the fast corner, one corner loaded
at a time. runs/run8.rst to runs/run24.rst hold the records, and
runs/signoff.csv the figures that run 24's recorded sign-off run wrote.

| target | specification | measured | run |
|---|---|---|---|
| size | about 33,000 cells (sign-off ceiling 66,000) | 39,835 cells in the synthesised netlist; `size` counts 37,114 buffers and ties aside and passes; 11,368 registers | run 24, `signoff` |
| setup, every clock | 8.333, 10, 20 ns | met at slow, typical and fast in both modes; worst +0.011 ns at slow (tx0_data[4], a transmit output), internal paths +0.031 ns (u_checker0 expected-data SRAM read) | run 24, `signoff` slack |
| hold | 50 ps uncertainty | met at slow, typical and fast in both modes; worst +0.025 ns at slow (tx1_data[5], a transmit output), internal paths +0.045 ns at fast | run 24, `signoff` slack |
| core_clk insertion and skew | 2.5 to 3.5 ns, 0.6 ns | met at slow: insertion 2.917 to 3.499 ns, skew 0.582 ns (the max 0.001 ns inside the limit; run 23: 2.918 to 3.552 and 0.635, run 22: 2.906 to 3.622 and 0.716); skew 0.362 at fast | run 24, `scripts/measure/clock_insertion.tcl` |
| vclk, hclk skew | 0.5 ns | vclk 0.275, hclk 0.065 at slow | run 24, same |
| receive capture skew | 0.5 ns per lane | 0.070 and 0.049 ns at slow | run 24, same |
| receive window | 2.5 ns either side | setup +0.068 ns, hold +1.954 ns worst at slow | run 24, `scripts/measure/lane_tables.tcl` |
| transmit window | ±0.7 ns of the forwarded clock's falling edge | met on all 18 pins at slow (offsets -0.730 to +0.748 ns; worst setup slack +0.011, hold +0.025) and at fast; `signoff` output setup and hold met at every corner | run 24, `scripts/measure/lane_tables.tcl` and `signoff` slack |
| start strobe | valid 4.0 ns after core_clk, hold 2 ns | setup +1.94 ns, hold +1.08 ns at slow; +2.13, +1.60 at fast | run 8, `scripts/measure/load_timing.tcl` on the sign-off run's SPEF |
| host link | inputs 9 ns / 2 ns, outputs 12 ns | inputs setup +7.60 ns, hold +1.11 ns; outputs setup +3.93 ns, at slow | same |
| slew, capacitance, fanout | Liberty limits | met at every corner in both modes | run 24, `signoff` electrical |
| clock slew | 150 ps at typical | met on all 11,368 register clock pins, worst 129 ps | run 24, `signoff` clocks |
| floorplan | square core at 53%; die at most 7,942,000 um2 | 2,056.80 x 2,056.32 um core (width over height 1.0002), 2,818 um die (7,941,124 um2), 56.8% with the repair buffers (`signoff` placement: 56.95%) | run 24, `scripts/measure/core_shape.tcl` |
| pads | about 84, sides as planned | 84 (22 west, 22 south, 19 east, 21 north), table in doc/pad_order.rst | run 24, `scripts/measure/pad_order.tcl` |
| scan | full scan, chains by domain | 11,368 flops in 8 chains; shift simulation passes on the routed netlist (longest chain 2,566) | run 24, `scripts/scan_shift_sim.sh` |
| routing | Metal1 to Metal5 for signals | no router violation; no signal or clock wire or via above Metal5 on 74,391 signal nets (the bond pads' own ports aside); no antenna net; the strict antenna deck finds no marker | run 24, `signoff` routing, antenna, `scripts/measure/signal_layers.tcl`, `scripts/measure/strict_antenna.sh` |
| static IR drop | 3% per rail | 0.53% (6.4 mV) on VSS, 0.56% (6.7 mV) on VDD, `ir` passes | run 24, `signoff` ir |
| GDS, DRC, LVS | clean | LVS passes (27 of 27 items). drc passes in run 24's release run with the kit's main rules and the density rules (590 rules, 4,896 s), apart from the 1,023 Pad.fR markers where the bond pads meet the IO cells, which the command notes and does not count; the extra rules, left out at a release of this size, pass on run 13's GDS (1 h 43 min) | run 24, `signoff` drc, lvs |
| equivalence, RTL match, structure, crossings | pass | pass on the routed netlist | run 24, `signoff` |
| gate-level bench | pass on both netlists | pass, 20 of 20 runs | run 24, `signoff` gatesim |
| coverage | 90% lines and branches | 99.7% lines, 98.7% branches | run 24, `signoff` coverage |
| mutants | 85% of 30, 70% of 20 in control | 100%, 90% | run 24, `signoff` mutants |
| tx_word_pct, rx_beat_pct | 100 | 100, 100 | run 24, `signoff` bench |
| power | workload at typical | 69.73 mW, of which the pads take 35.08 mW and the clock network 14.91 mW | run 24, `signoff` power |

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
| `make resize cts grt route eco finish gds` | the later stages: repair after placement, clock trees and their post-processing, global routing with repair and its gate (`GRT_GATE=0` lets a failed gate through), detailed routing, the clock, timing and antenna ECO on the routed database (`ECO=0` passes the routed database on unchanged, `ECO_ROUNDS` sets the rounds, four by default, each on the last one's extracted wires, and `ECO_CLOCK_ROUNDS`, three, those that edit the clock), finishing and the filled GDS |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode, then `scripts/views/check.sh` |
| `make signoff` | the whole flow, a recorded `signoff run` of every check but drc (into runs/signoff.csv), then the release run of every check beside `make measure` (about 5 hours from an empty build folder; outside CI) |
| `make measure` | the project's own checks on the final layout: clock insertion and skews and the lane tables at both corners, the core's shape, signal and clock wiring on Metal5 and below (`scripts/measure/signal_layers.tcl`, bond-pad ports aside), the pad order and timing tables in doc/, the scan shift simulation, the four-state reset simulation and the strict antenna deck (`MEASURE_DB`, `MEASURE_GDS`, `SIGNOFF_OUT` and `MEASURE_RUN` choose another stage) |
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

Run 24 (runs/run24.rst) is `make signoff MEASURE_RUN="run 24"` at a183c81 on a clean clone with an empty build folder, the flow of the head's commits d9b17e8 (pad cells in name order) and bc4971d (Metal3 fill strips). Its release run ends SIGNOFF PASS at baddeck_pg (30 checks, drc clean with the main rules and the density rules in 4,896 s), and every own check of `make measure` passes at both corners: core_clk 2.917 to 3.499 ns with skew 0.582 at slow, the 18 transmit pins within their windows (setup +0.011 ns, hold +0.025), the receive lanes, scan shift, the reset X simulation, the strict antenna deck, pad order, core shape and the Metal5 ceiling. Setup +0.011 ns, hold +0.025, no electrical miss, lvs 27 of 27, power 69.73 mW, IR 0.56%. The flow took 2 h 27 min and sign-off 1 h 37 min. The figures of the targets table, doc/timing_tables.rst, doc/pad_order.rst and runs/signoff.csv are run 24's; the commits after a183c81 change records only. The core_clk max sits 0.001 ns inside its limit, so another route of the same flow may miss it (see Open). `make views` on run 24 passes every view check (runs/run24.rst).

Run 23 (runs/run23.rst) is `make signoff MEASURE_RUN="run 23"` at e1018f2 on a clean clone with an empty build folder, the same flow as run 22. Its release run ends SIGNOFF FAIL at baddeck_pg: 29 checks pass and drc fails on M3Fil.h in one 800 um window, which fill.py's own measure read at 24.68% against 25% without stopping the flow. Setup +0.011 ns, hold +0.034, no electrical miss, lvs 27 of 27, power 69.84 mW, all 18 transmit pins within their windows. `make measure` fails on core_clk only: insertion 2.918 to 3.552 ns and skew 0.635 at slow. The build did not repeat run 22's placement: flow/pin_cells.tcl sorted the cells beside each pad by database address, fixed in d9b17e8 (two builds with the fix wrote the same floorplan and, at two threads, the same placement). bc4971d adds Metal3 fill strips (the same GDS then reads 34.21% in that window in fill.py's measure) and makes fill.py exit non-zero on a density miss after fill; under klayout, its sys.exit calls had ended with status 0. The refilled run 23 GDS was checked with `signoff run --only drc`: drc passes (3 of 3 items, 3,763 s, no rule failing; run without --release, and whether that run includes the density deck as the release run does was not checked). Run 24 built the flow with those two fixes.

Run 22 (runs/run22.rst) is the flow that runs 23 and 24 built again: `make signoff MEASURE_RUN="run 22"` at 7a985b6 in the cached build folder, which started at the global route since the stages before it were up to date. The tree stage's database came from a trial with the same inputs but four threads where the flow pins eight, so a build from an empty folder may not repeat it. The tree step now balances core_clk on a global route instead of placement estimates, and the global-route repair passes end with repair_design. Its recorded sign-off run passes all 28 checks it runs (setup +0.011 ns, hold +0.027, no electrical miss, lvs 27 of 27, power 70.13 mW); drc is left to the release run. Its release run ends SIGNOFF PASS at baddeck_pg (30 checks, drc clean with the main rules and the density deck in 4,321 s). `make signoff` exits non-zero because its `make measure` fails on core_clk: insertion 2.906 to 3.622 ns and skew 0.716 at slow (run 21: 2.903 to 3.694 and 0.791). Every other own check passes, the 18 transmit pins, scan shift, the reset X simulation and the strict antenna deck among them. `make views` on run 22 passes every view check; the board reads the transmit lanes about 0.1 ns worse than sign-off (doc/integration.rst).

Run 21 (runs/run21.rst), `make signoff` at 17313ff continuing run 20's routed database from the ECO, also ended SIGNOFF PASS (30 checks), with core_clk at 2.903 to 3.694 ns and skew 0.791. Run 20 (runs/run20.rst) failed sign-off on slack, electrical and drc (M4Fil.h), which run 21 fixed. A fresh build of run 18's flow on this machine (run 19, runs/run19.rst) stopped at the global-route gate with setup -0.038 ns, so run 18's result did not repeat here.

Run 18 (runs/run18.rst) is a `make signoff` from a clean clone at 33428d6 with an empty build folder: its release run ends SIGNOFF PASS at baddeck_pg (30 checks, drc clean with the main rules and density deck), setup +0.012 ns, hold +0.031, power 70.47 mW, and all 18 transmit pins pass their windows. `make measure` fails on core_clk: insertion 2.934 to 3.678 ns (max over 3.5) and skew 0.744 ns at slow, worse than run 16 (cause not traced). It was the last `make signoff` from a clean clone with an empty build folder before run 23.

Run 16's release run of the sign-off command (`signoff run --release`, every check with drc on the kit's main rules and the density deck) ends SIGNOFF PASS at the level baddeck_pg, with 30 checks passed and nothing pending. Of the project's own checks, only the core_clk skew at slow fails (0.650 ns against 0.6), and it stands in signoff/pending.

Run 16 is not a build from a clean checkout. It continued run 15's routed
database in the cached build folder: `make gds` ran the ECO's first two
rounds and stopped in the third, which then still edited the clock, with
EST-0104; the stage was changed so that its last round only repairs
(a3481dd), that round ran by the stage's own command line, and the stage's
stamp was written by hand (runs/run16.rst). Run 18 was the first `make signoff` from a clean
checkout after a3481dd (about 5.5 hours). Release 1.0 stays run 15, whose release run ended
SIGNOFF FAIL on slack. Rows of the targets table that name run 16 come from it, built at a3481dd.

Closed: the specification and interface documents (with the outcome of
every meeting of two requests), the review table, the reference model and
its tests, the Murphi models of the tag protocol, the whole RTL at full size
with its nine SRAMs and the 84-pad ring, frozen at ea99705 (see the
specification), the unit testbenches, the chip testbench (ten runs, a case in
mid-traffic and one in the first cycle after release for every reset, both
workload figures at 100, line and branch coverage 99.7% and 98.7%, mutants
in CI), the constraints for both modes, the flow from synthesis to the
filled GDS with its own floorplan, pad ring, macro placement, power grid,
scan stitching, clock tree, ECO and fill scripts, the hand-off views and
their checks, and the project's own checks, which also write
doc/pad_order.rst and doc/timing_tables.rst. On run 16's layout the sign-off
command passes design, size, structure, crossings, equiv, rtl, gatesim,
bench, coverage, mutants, placement, macros, grid, power, ir, routing,
antenna, lvs, parasitics, corners, clocks, electrical, slack, constrained,
exceptions, sdc, goals and drc (main rules and density; the extra rules, which the command leaves out at a release of this size, pass on run 13's GDS). `make views` passes every view check on run 16.

Open, in the order they come:

- core_clk passes in run 24 by 0.001 ns at the insertion max (3.499 ns
  against 3.5; skew 0.582 against 0.6), after failing in every earlier run
  (run 23 2.918 to 3.552 ns and skew 0.635, run 22 2.906 to 3.622 and
  0.716). The margin is the ECO's estimate error: each clock round balances
  on placement estimates of the nets it changes, and run 24's first round
  read the latest pins 0.32 ns early (3.272 estimated, 3.589 extracted),
  behind a slew-split buffer that it had added in u_checker1's third_clock
  tree. runs/run22.rst traced the same error in u_checker1's trees to nets
  that detour round its SRAM, whose vertical layers are obstructed. Run 23's latest pin was made by the third
  round itself: a rehang onto a buf_8's net moved that buffer's other
  registers about 0.06 ns later on the round's own estimates (runs/run23.rst).
  A trial that times each rehang and undoes the ones that widen the spread
  (runs/run24_rehang_guard_trial.diff) ended at 2.917 to 3.533 ns, skew
  0.616, on run 24's routed database, and was not kept. Trials beside runs 22
  and 23 (runs/run22.rst, runs/run23.rst) did not help either.
- The ECO moves unchanged logic cells aside to keep resized ones in place,
  by up to 94 um in run 21 (none in runs 22 and 24). Their nets are routed again, but the repair
  judges them on the parasitics of their old place until the next round
  extracts them, so the last round's moves are first timed at sign-off.
- The tree step (flow/cts_post.tcl) still looks up the transmit lanes' leaf
  buffers without the number that insert_buffer appends, so its lane root is
  never built; the ECO rebuilds both lanes (flow/eco_lanes.tcl). Fixing the
  tree step rebuilds the flow from the tree. The lookup of a lane's launch
  registers appears in both files, a known duplicate for the same reason.
- The transmit windows at slow pass with +0.011 ns of setup and +0.025 ns
  of hold at worst (run 24), chosen on estimates of the rebuilt lane nets that were
  0.01 to 0.02 ns off after routing (runs/run16.rst); a new route can move
  them by that much.
- The Liberty views read the transmit outputs about 0.1 ns worse than
  sign-off (run 24: setup -0.084 ns at tx0_data[3] and hold -0.062 ns at
  tx1_data[1] at slow, where the lane tables give +0.020 and +0.034), since one
  delay table cannot carry the credit for the vclk path that launch and
  capture share. Every view check passes (doc/integration.rst).
- Detailed routing keeps most signal wire on Metal2 and Metal3. Global
  routing finds no congestion, so it keeps nets on the lowest layers; clock
  nets are held to Metal4 and Metal5 since run 20.
- The chip has 39,835 cells in the synthesised netlist against the planned
  33,000 (sign-off ceiling 66,000), and 64,405 placed cells with the repair
  buffers, diodes and taps.
- Two mutants survive, the lost resets of sequencer0.slot_write and
  reorder_buffer0.pick_scan: the register is loaded in the first cycle after
  its reset ends, before anything reads it, so no test at the pins sees the
  difference. The bars pass.
- A receive lane released by its own reset inside a frame takes the next
  byte sampled with the strobe high as a header, so a tail byte that names an
  outstanding tag can file a wrong beat (doc/interface.rst). The reference
  model does the same, and a model test files such a beat. Three more outcomes that a user may not expect are
  stated there: a commit in the running half's last-fetch cycle does not
  chain, a beat within a cycle of its read's timeout is filed silently, and
  lane and port resets clear the lane counters.
- Run 15's clone ran `make route` at bdae8ae and was fast-forwarded to
  2f80b06 and then d783e75, which changed the ECO stage, the `make signoff`
  target and documents only. The first `make signoff` stopped because the
  sign-off command refuses `--record` at a release, and the second found
  every stage up to date (runs/run15.rst).
