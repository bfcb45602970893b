# Baddeck-PG

Baddeck-PG is the pattern generator of a memory tester's channel card, in IHP
SG13G2. A card carries four of them. Each chip takes test transactions over a
byte-wide host link, expands them in two microcoded sequencers into vector
words for two DUT ports, tags every read, files the DUT's out-of-order replies
by tag, retires the reads in issue order and compares them with expected data
under a mask. Fails go to a log that the host reads back. The chip runs a
120 MHz core clock and four more clocks, has about 44,000 cells and nine
SRAMs, and sits inside a ring of 84 pads.

![Run 26: pad ring, nine SRAMs and the routed, filled core](runs/run26_layout.png)

The specification is in [doc/](doc/index.rst): the plan with its floorplan and
clocking (`specification.rst`), the pins, packets and registers
(`interface.rst`), the signals between units (`units.rst`), the read-tag
protocol and its models (`tag_protocol.rst`), the design review
(`design_review.rst`) and notes for chip integration (`integration.rst`).

## Targets and results

Figures come from run 26 (runs/run26.rst), the layout of the mended RTL
with Q-only scan flops, balanced receive clocks and a transmit lane trim:
`make gds` on a clean clone of main with an empty build folder, started at
e85664b and continued after three stops whose mends are in main (the last
at 1677627), then the recorded sign-off run, a drc run and `make measure`
at b99f148 in the same folder. They were measured on the routed and filled
layout with parasitics extracted by the sign-off command, at the slow corner
with 5% OCV and the specified uncertainty, and hold also at the fast corner,
one corner loaded at a time. runs/signoff.csv holds the figures that run
26's recorded sign-off run wrote. Every check of that run passes (28 of 28),
but no release run was made, so the design is not
signed off; drc, run on its own without --release, passes, and core_clk
with OCV is missed and stands in signoff/pending.

| target | specification | measured | run |
|---|---|---|---|
| size | about 33,000 cells (sign-off ceiling 66,000) | 43,732 cells in the synthesised netlist; `size` counts 40,808 buffers and ties aside and passes | run 26, `signoff` |
| setup, every clock | 8.333, 10, 20 ns | met: output setup +0.037 ns at slow (tx0_strobe), +0.067 at typical, +0.123 at fast; register paths +0.050 ns at slow (u_fail_log's SRAM read); shift mode met | run 26, `signoff` slack |
| hold | 50 ps uncertainty | met at slow, typical and fast in both modes; worst +0.047 ns at slow (tx1_data[5], a transmit output), internal paths +0.058 ns at fast | run 26, `signoff` slack |
| core_clk insertion and skew | 2.5 to 3.5 ns, 0.6 ns, slow corner with OCV | **missed**: insertion 2.742 ns (early) to 3.554 ns (late), skew 0.753 ns at slow; skew 0.398 at fast | run 26, `scripts/measure/clock_insertion.tcl` |
| vclk, hclk skew | 0.5 ns | vclk 0.237, hclk 0.157 ns at slow with OCV | run 26, same |
| receive capture skew | 0.5 ns per lane | 0.103 and 0.087 ns at slow with OCV; the sign-off port skew (capture registers against their clock's mean) 0.161 ns on rx_clk0 and 0.085 on rx_clk1 | run 26, same and `signoff` clocks |
| receive window | 2.5 ns either side | setup +0.402 ns, hold +1.523 ns worst at slow | run 26, `scripts/measure/lane_tables.tcl` |
| transmit window | ±0.7 ns of the forwarded clock's falling edge | met on all 18 pins at both corners: setup +0.037 and hold +0.053 ns worst on tx0, +0.039 and +0.047 on tx1 at slow; +0.123 and +0.416 at fast | run 26, `scripts/measure/lane_tables.tcl` |
| start strobe | valid 4.0 ns after core_clk, hold 2 ns | setup +2.034 ns, hold +0.966 ns at slow; +2.185, +1.540 at fast | run 26, `scripts/measure/port_timing.tcl` |
| host link | inputs 9 ns / 2 ns, outputs 12 ns | inputs setup +5.340 ns, hold +1.147 ns at slow (hold +1.602 at fast); outputs setup +4.126 ns, hold +5.327 ns at slow | run 26, same |
| slew, capacitance, fanout | Liberty limits | met at every corner in both modes | run 26, `signoff` electrical |
| clock slew | 150 ps at typical | met on all 12,436 register clock pins, worst 129 ps | run 26, `signoff` clocks |
| floorplan | square core at 53%; die at most 7,942,000 um2 | 2,056.80 x 2,056.32 um core, 2,818 um die (7,941,124 um2); 58.1% utilization on the final layout with the repair buffers (cells 1.4152 mm2 and the macros over the core; `core_shape.tcl` allows 45 to 60, planned 53), square within 0.02%; the floorplan check predicts 54.3% on the placed design (53% +-3) and passes every target | run 26, `scripts/measure/core_shape.tcl`, `scripts/check_floorplan.sh` |
| pads | about 84, sides as planned | 84 (22 west, 22 south, 19 east, 21 north), table in doc/pad_order.rst | run 26, `scripts/measure/pad_order.tcl` |
| scan | full scan, chains by domain | 12,436 flops (sg13g2_sdfrbpq_1) in 8 chains; shift simulation passes on the routed netlist (longest chain 2,830); the four-state reset simulation of the final netlist finds no unknown output | run 26, `scripts/scan_shift_sim.sh` |
| routing | Metal1 to Metal5 for signals | no router violation and no open on 69,108 signal nets; no antenna net in `signoff`; no signal or clock wire or via above Metal5; the strict antenna deck finds no marker | run 26, `signoff` routing, antenna, `scripts/measure/signal_layers.tcl`, `scripts/measure/strict_antenna.sh` |
| static IR drop | 3% per rail | 0.53% (6.3 mV), `ir` passes | run 26, `signoff` ir |
| GDS, DRC, LVS | clean | LVS passes (27 of 27 items). drc passes, run on its own without --release (3 of 3 items, 5,222 s, the density deck included), apart from the 1,023 Pad.fR markers where the bond pads meet the IO cells, which the command notes and does not count | run 26, `signoff` drc, lvs |
| equivalence, RTL match, structure, crossings | pass | pass on the routed netlist | run 26, `signoff` |
| gate-level bench | pass on both netlists | pass, 24 of 24 items | run 26, `signoff` gatesim |
| coverage | 90% lines and branches | 99.75% lines, 98.81% branches | run 26, `signoff` coverage |
| mutants | 85% of 30, 70% of 20 in control | 100%, 90% | run 26, `signoff` mutants |
| tx_word_pct, rx_beat_pct | 100 | 100, 100 | run 26, `signoff` bench |
| power | workload at typical | 70.49 mW, of which the pads take 35.08 mW and the clock network 15.81 mW | run 26, `signoff` power |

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
| `make resize cts grt route eco finish gds` | the later stages: repair after placement, clock trees and their post-processing, global routing with repair and its gate (`GRT_GATE=0` lets a failed gate through), detailed routing, the clock, timing and antenna ECO on the routed database (`ECO=0` passes the routed database on unchanged, `ECO_ROUNDS` sets the rounds, four by default, each on the last one's extracted wires, and `ECO_CLOCK_ROUNDS`, three, those that edit the clock; the last round trims the transmit lanes unless `ECO_TRIM=0`), finishing and the filled GDS |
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

Run 25 (runs/run25.rst) was the first layout of the mended RTL. It missed
transmit output setup on five tx0 pins (-0.005 ns), rx_clk1's port skew
(0.629 ns against 0.5) and the final utilization (60.2% against 45 to 60),
all three met by run 24 on the RTL before the mends.

Run 26 (runs/run26.rst) meets all three with four flow changes, and no
change to the RTL:

- Registers map to the scan flop without Q_N (sg13g2_sdfrbpq_1, 5.44 um2
  smaller than sg13g2_sdfrbp_1 with the same clock-to-output delay), which
  takes about 67,700 um2 off the 12,436 registers (e85664b).
- The tree step balances rx_clk0 and rx_clk1 as it balances core_clk, so the
  capture registers no longer arrive 0.5 to 0.6 ns before their clock's mean
  (e85664b).
- The ECO's last round times 40 choices of each transmit lane's group
  buffers, forwarded-clock delay cell and pad inverter on its extracted
  wires, one corner a session (flow/lane_trim.tcl), and takes the best for
  each lane (a0a297d, 1677627). In run 26 tx0 read -0.005 ns of setup before
  the trim, as in run 25, and its inverter went from sg13g2_inv_4 to
  sg13g2_inv_8.
- Nets whose loads are all held delay cells are held from the tree step's
  wire-length repair and released before detailed routing (c4836a2,
  3bb26fd, 62ebc3f).

The build stopped three times on the way (runs/run26.rst): twice on the held
start strobe net, and once in the fourth ECO round, which was run again by
its recipe's command after the mend, so `make gds` from an empty folder at
the head has not been run end to end. Run 26's recorded sign-off run passes
all 28 of its checks, lvs 27 of 27 among them, and ends SIGNOFF PARTIAL
because drc is left to a run of its own; that drc run, made without
--release, passes (3 of 3 items, the density deck included). The release run was not made, so the design is not
signed off. `make measure` passes everything but core_clk with OCV (2.742 to
3.554 ns, skew 0.753 ns at slow), which signoff/pending lists with its cause.
`make views` on run 26 passes every view check.

Clock insertion and every clock skew are judged with the 5% OCV of the
functional constraints since da10988 (`scripts/measure/clock_insertion.tcl`):
the late arrival against the 3.5 ns ceiling, the early one against the 2.5
ns floor, and each skew as the late arrival at one register less the early
arrival at another, less the common-path credit at the pin where their clock
paths part. Runs 8 to 24 were judged without OCV and their records keep those
figures; run 24's latest pin (3.499 ns) would read about 3.67 ns under the
late derate of 1.05, which was not measured. `scripts/measure/port_timing.tcl` gives the start strobe and host link
slacks at both corners.

The project's floorplan check lists no known miss
(scripts/check_floorplan.misses holds only its header).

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

- core_clk misses its targets once they are judged with OCV (run 26:
  2.742 to 3.554 ns, skew 0.753 ns at slow; run 25: 3.711 and 0.912). The
  ECO balances the tree without OCV, on placement estimates of the nets it
  changes, and brought the extracted window to 2.897 to 3.463 ns before its
  third round. With OCV the common-path credit is small, because the latest
  and earliest pins part at the core_clk pad's output, so a skew under 0.6 ns
  would need an underated spread of about 0.3 ns. Listed in signoff/pending.
- No release run was made on run 26; its checks passed in two runs, the
  recorded run and a drc run without --release.
- The transmit windows are met by 0.037 to 0.053 ns at slow, after the lane
  trim. The trim times its choices on the extracted wires but reroutes the
  changed cells' nets after the choice, so its figure is not the final one
  (+0.035 ns chosen, +0.037 at sign-off on tx0).
- The ECO moves unchanged logic cells aside to keep resized ones in place.
  Their nets are routed again, but the repair judges them on the parasitics
  of their old place until the next round extracts them, so the last round's
  moves are first timed at sign-off.
- The tree step (flow/cts_post.tcl) looks up the transmit lanes' leaf
  buffers without the number that insert_buffer appends, so its lane root is
  never built; the ECO rebuilds both lanes (flow/eco_lanes.tcl). Fixing the
  tree step rebuilds the flow from the tree. The lookup of a lane's launch
  registers appears in both files, a known duplicate for the same reason.
- On the views the board reads the transmit outputs worse than sign-off,
  since one delay table cannot carry the credit for the vclk path that launch
  and capture share (run 26: -0.059 ns of setup and -0.028 of hold at slow on the views, +0.049 and +0.047 in the lane tables for the same pins).
- The chip has 43,732 cells in the synthesised netlist against the planned
  33,000 (sign-off ceiling 66,000). The sequencers' beat-word copies cost
  about 69,000 um2 of the 1.4152 mm2 of cells.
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
