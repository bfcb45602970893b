# Baddeck-PG

Baddeck-PG is the pattern generator of a memory tester's channel card, in IHP
SG13G2. A card carries four of them. Each chip takes test transactions over a
byte-wide host link, expands them in two microcoded sequencers into vector
words for two DUT ports, tags every read, files the DUT's out-of-order replies
by tag, retires the reads in issue order and compares them with expected data
under a mask. Fails go to a log that the host reads back. The chip runs a
120 MHz core clock and four more clocks, has about 44,000 cells and nine
SRAMs, and sits inside a ring of 84 pads.

![Run 25: pad ring, nine SRAMs and the routed, filled core](runs/run25_layout.png)

The specification is in [doc/](doc/index.rst): the plan with its floorplan and
clocking (`specification.rst`), the pins, packets and registers
(`interface.rst`), the signals between units (`units.rst`), the read-tag
protocol and its models (`tag_protocol.rst`), the design review
(`design_review.rst`) and notes for chip integration (`integration.rst`).

## Targets and results

Figures come from run 25 (runs/run25.rst), the first layout of the mended
RTL: `make gds` on a clean clone at 63c0098 with an empty build folder, then
the recorded sign-off run, a drc run and `make measure` at d7fc304 in the
same folder. They were measured on the routed and filled layout with
parasitics extracted by the sign-off command, at the slow corner with 5% OCV
and the specified uncertainty, and hold also at the fast corner, one corner
loaded at a time. runs/signoff.csv holds the figures that run 25's recorded
sign-off run wrote. The design is not signed off: the rows marked missed
stand in signoff/pending.

| target | specification | measured | run |
|---|---|---|---|
| size | about 33,000 cells (sign-off ceiling 66,000) | 43,879 cells in the synthesised netlist; `size` counts 40,898 buffers and ties aside and passes | run 25, `signoff` |
| setup, every clock | 8.333, 10, 20 ns | **missed** on output setup at slow: -0.005 ns at tx0_data[4], five of 28 outputs, 0.015 ns in all; register and input paths +0.112 ns at slow (rx0_strobe); output setup +0.032 at typical and +0.105 at fast; shift mode met | run 25, `signoff` slack |
| hold | 50 ps uncertainty | met at slow, typical and fast in both modes; worst +0.027 ns at slow (tx1_data[5], a transmit output), internal paths +0.036 ns at fast | run 25, `signoff` slack |
| core_clk insertion and skew | 2.5 to 3.5 ns, 0.6 ns, slow corner with OCV | **missed**: insertion 2.755 ns (early) to 3.711 ns (late), skew 0.912 ns at slow; skew 0.441 at fast | run 25, `scripts/measure/clock_insertion.tcl` |
| vclk, hclk skew | 0.5 ns | vclk 0.269, hclk 0.149 ns at slow with OCV | run 25, same |
| receive capture skew | 0.5 ns per lane | 0.061 and 0.045 ns at slow with OCV; the sign-off port skew of rx_clk1 (capture registers against the domain's mean) is **missed** at 0.629 ns against 0.5, rx_clk0 0.450 | run 25, same and `signoff` clocks |
| receive window | 2.5 ns either side | setup +0.112 ns, hold +1.944 ns worst at slow | run 25, `scripts/measure/lane_tables.tcl` |
| transmit window | ±0.7 ns of the forwarded clock's falling edge | **missed** on five tx0 pins at slow (setup slack -0.001 to -0.005 ns; tx0_data[4] to [7], tx0_strobe); tx1 met (setup +0.027, hold +0.027 at worst); fast met | run 25, `scripts/measure/lane_tables.tcl` |
| start strobe | valid 4.0 ns after core_clk, hold 2 ns | setup +2.198 ns, hold +0.799 ns at slow; +2.246, +1.476 at fast | run 25, `scripts/measure/port_timing.tcl` |
| host link | inputs 9 ns / 2 ns, outputs 12 ns | inputs setup +5.287 ns, hold +1.125 ns at slow (hold +1.607 at fast); outputs setup +3.809 ns, hold +5.302 ns at slow | run 25, same |
| slew, capacitance, fanout | Liberty limits | met at every corner in both modes | run 25, `signoff` electrical |
| clock slew | 150 ps at typical | met on all 12,436 register clock pins, worst 125 ps | run 25, `signoff` clocks |
| floorplan | square core at 53%; die at most 7,942,000 um2 | 2,056.80 x 2,056.32 um core, 2,818 um die (7,941,124 um2); **missed**: 60.2% utilization on the final layout with the repair buffers (cells 1.5028 mm2 and the macros over the core; `core_shape.tcl` allows 45 to 60, planned 53), square within 0.02%; the floorplan check on the placed design predicts 56.2% (listed in scripts/check_floorplan.misses) | run 25, `scripts/measure/core_shape.tcl`, `scripts/check_floorplan.sh` |
| pads | about 84, sides as planned | 84 (22 west, 22 south, 19 east, 21 north), table in doc/pad_order.rst | run 25, `scripts/measure/pad_order.tcl` |
| scan | full scan, chains by domain | 12,436 flops in 8 chains; shift simulation passes on the routed netlist (longest chain 2,830) | run 25, `scripts/scan_shift_sim.sh` |
| routing | Metal1 to Metal5 for signals | no router violation on 82,929 signal nets; no antenna net in `signoff`; no signal or clock wire or via above Metal5 on 82,929 signal nets; the strict antenna deck finds no marker | run 25, `signoff` routing, antenna, `scripts/measure/signal_layers.tcl`, `scripts/measure/strict_antenna.sh` |
| static IR drop | 3% per rail | 0.51% (6.1 mV), `ir` passes | run 25, `signoff` ir |
| GDS, DRC, LVS | clean | LVS passes (27 of 27 items). drc passes, run on its own without --release (3 of 3 items, 4,191 s), apart from the 1,023 Pad.fR markers where the bond pads meet the IO cells, which the command notes and does not count; whether that run includes the density rules was not checked | run 25, `signoff` drc, lvs |
| equivalence, RTL match, structure, crossings | pass | pass on the routed netlist | run 25, `signoff` |
| gate-level bench | pass on both netlists | pass, 24 of 24 items | run 25, `signoff` gatesim |
| coverage | 90% lines and branches | 99.75% lines, 98.81% branches | run 25, `signoff` coverage |
| mutants | 85% of 30, 70% of 20 in control | 100%, 90% | run 25, `signoff` mutants |
| tx_word_pct, rx_beat_pct | 100 | 100, 100 | run 25, `signoff` bench |
| power | workload at typical | 70.53 mW, of which the pads take 35.09 mW and the clock network 15.66 mW | run 25, `signoff` power |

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
| `make measure` | the project's own checks on the final layout: clock insertion and skews with OCV, the lane tables and the start strobe and host link slacks at both corners, the core's shape, signal and clock wiring on Metal5 and below (`scripts/measure/signal_layers.tcl`, bond-pad ports aside), the pad order and timing tables in doc/, the scan shift simulation, the four-state reset simulation and the strict antenna deck (`MEASURE_DB`, `MEASURE_GDS`, `SIGNOFF_OUT` and `MEASURE_RUN` choose another stage) |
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

The RTL was frozen at ea99705 and has been opened once since, to mend five
defects, each with a test that fails on the RTL before it (commits 351a2b8,
daca7a1, 6fefc4f and 21af478; the tests are the chip runs `read_programs`
and `burst_start` in tb/programs.svh and the unit benches
tests/unit/reorder_buffer_tb.sv and tests/unit/sequencer_tb.sv):

- A JUMP or POLL branch to a read's first word now starts a new read with a
  new tag, and a read with beat words writes its expected words again from a
  copy that the sequencer keeps.
- EMIT source 3 in a read sends the expected data of its beat words.
- A read that opens a burst holds the burst's fourth word until its beat
  words are in, so two ports started by one strobe no longer underrun.
- The transmit lane starts a burst whose request word has waited 32 vclk
  cycles, so a request of two or three words in an open burst (the read of a
  POLL, for example) goes out and its timer starts.
- TIMEOUT and QUARANTINE are met at every register value, 0xFFFFFF included.

Run 25 (runs/run25.rst) is the first layout of the mended RTL: `make gds` on
a clean clone at 63c0098 with an empty build folder (3 h 8 min), then in the
same folder at d7fc304, whose later commits change tests, checks and
documents only, the recorded sign-off run of every check but drc, a drc run
of its own beside it, and `make measure MEASURE_RUN="run 25"`. The release
run was not made. The recorded run ends SIGNOFF FAIL: 25 checks pass, lvs 27
of 27 among them, and slack and clocks fail on transmit output setup (-0.005
ns at tx0_data[4]) and on rx_clk1's port skew (0.629 ns against 0.5).
The drc run, made without --release, passes (3 of 3 items, 4,191 s); whether it includes the density rules, as a release run does, was not checked. `make measure` fails
on core_clk with OCV (2.755 to 3.711 ns, skew 0.912 ns), on the five tx0
pins and on the final utilization (60.2% against 45 to 60), and passes the
rest, the strict antenna deck among them. The design is therefore not
signed off: signoff/pending lists each miss, of the sign-off command's checks
and of the project's own, with its figure and cause. No ECO was run on run
25's routed database to mend them.

Clock insertion and every clock skew are judged with the 5% OCV of the
functional constraints since da10988 (`scripts/measure/clock_insertion.tcl`):
the late arrival against the 3.5 ns ceiling, the early one against the 2.5
ns floor, and each skew as the late arrival at one register less the early
arrival at another, less the common-path credit at the pin where their clock
paths part. Runs 8 to 24 were judged without OCV and their records keep those
figures; run 24's latest pin (3.499 ns) would read about 3.67 ns under the
late derate of 1.05, which was not measured. `scripts/measure/port_timing.tcl` gives the start strobe and host link
slacks at both corners.

The project's floorplan check lists one known miss in
scripts/check_floorplan.misses: with the mended RTL the predicted final
utilization of the placed design is 56.2% against 53% +-3, inside the outline
that was fixed at RTL freeze and the die limit of 7,942,000 um2.

The last signed-off layout is run 24 (runs/run24.rst, SIGNOFF PASS at
a183c81), of the RTL before the mends; release 1.0 is run 15. Earlier runs
and their causes and fixes are in runs/ (runs/README.rst has the table).
Trial patches kept there are outside the flow and CI:
runs/run21_tree_trial.diff applies at 17313ff, the four
runs/run22_*_trial.diff at 7a985b6, runs/run23_eco_kept_trial.diff at
e1018f2 and runs/run24_rehang_guard_trial.diff at a183c81; all but the first
also apply at the head.

Closed: the specification and interface documents, the review table, the
Murphi models of the tag protocol, the
RTL with its nine SRAMs and the 84-pad ring, the unit testbenches, the chip
testbench (twelve runs, a case in mid-traffic and one in the first cycle
after release for every reset, both workload figures at 100), the
constraints for both modes, the flow from synthesis to the filled GDS with
its own floorplan, pad ring, macro placement, power grid, scan stitching,
clock tree, ECO and fill scripts, the hand-off views and their checks, and
the project's own checks, which also write doc/pad_order.rst and
doc/timing_tables.rst.

Open, in the order they come:

- core_clk misses its targets once they are judged with OCV (run 25:
  2.755 to 3.711 ns, skew 0.912 ns at slow). The tree step builds deeper gated trees than before in this
  placement (u_cmd_buffer port 1's queue entry trees have five buffer levels
  below their clock gate, four in the RTL before), so the tree step's window
  was 3.454 to 4.151 ns on estimates, and the ECO, which balances on placement
  estimates of the nets it changes, brought it to 2.906 to 3.526 ns without OCV. With
  OCV the common-path credit is small, because the latest and earliest pins
  part at the core_clk pad's output (a balancing delay cell and the root
  buffer both hang there), so a skew under 0.6 ns would need an underated
  spread of about 0.3 ns. Listed in signoff/pending.
- Transmit output setup misses by up to 0.005 ns on five tx0 pins at slow
  (tx1 passes with +0.027 ns of setup and hold). The ECO sets the lanes'
  clocks on estimates of their rebuilt nets, which were 0.01 to 0.02 ns off
  after routing in earlier runs. rx_clk1's port skew in the sign-off clocks
  check is 0.629 ns against 0.5: its nine capture registers arrive at about
  0.78 ns and the domain's other 408 registers up to 1.70 ns (mean 1.405 ns).
  Neither was traced further or mended by an ECO in this run.
- The ECO moves unchanged logic cells aside to keep resized ones in place.
  Their nets are routed again, but the repair judges them on the parasitics
  of their old place until the next round extracts them, so the last round's
  moves are first timed at sign-off.
- The tree step (flow/cts_post.tcl) looks up the transmit lanes' leaf
  buffers without the number that insert_buffer appends, so its lane root is
  never built; the ECO rebuilds both lanes (flow/eco_lanes.tcl). Fixing the
  tree step rebuilds the flow from the tree. The lookup of a lane's launch
  registers appears in both files, a known duplicate for the same reason.
- `make views` has not been run on run 25. On run 24's views the board read
  the transmit outputs about 0.1 ns worse than sign-off, since one delay table
  cannot carry the credit for the vclk path that launch and capture share.
- The chip has 43,905 cells in the synthesised netlist against the planned
  33,000 (sign-off ceiling 66,000), and the floorplan check's predicted
  utilization is 56.2% against 53% +-3 (listed in
  scripts/check_floorplan.misses). The sequencers' beat-word copies cost
  about 69,000 um2. Keeping only the 32 data bits there and replaying the masks
  in the checker would about halve that, next to the checker's SRAM read,
  which is the chip's worst internal path.
- The reference model (model/baddeck_model.py) has not been brought up to the
  mended RTL: it keeps the four-word burst start without the held request, it
  has no fourth-word hold, and its source 3 restarts at beat 0 for each
  instruction where the RTL continues across instructions. Its tests pass
  because none of them reaches those cases.
- The 24-bit limits near the top of their range are tested at the unit only
  (tests/unit/reorder_buffer_tb.sv, 16.8 million cycles, about 3.5 minutes);
  a chip run would take 140 ms of chip time. The 32-cycle held start of the
  transmit lane is argued against the sequencer's gaps, and the chip bench
  reaches it only with a POLL's two-word request.
- Two mutants survive, the lost resets of sequencer0.slot_write and
  reorder_buffer0.pick_scan: the register is loaded in the first cycle after
  its reset ends, before anything reads it, so no test at the pins sees the
  difference. The bars pass.
- A receive lane released by its own reset inside a frame takes the next
  byte sampled with the strobe high as a header, so a tail byte that names an
  outstanding tag can file a wrong beat (doc/interface.rst). The reference
  model does the same. Three more outcomes that a user may not expect are
  stated there: a commit in the running half's last-fetch cycle does not
  chain, a beat within a cycle of its read's timeout is filed silently, and
  lane and port resets clear the lane counters.
