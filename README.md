# Baddeck-PG

Baddeck-PG is the pattern generator of a memory tester's channel card, in IHP
SG13G2. A card carries four of them. Each chip takes test transactions over a
byte-wide host link, expands them in two microcoded sequencers into vector
words for two DUT ports, tags every read, files the DUT's out-of-order replies
by tag, retires the reads in issue order and compares them with expected data
under a mask. Fails go to a log that the host reads back. The chip runs a
120 MHz core clock and four more clocks, has about 40,000 cells and nine
SRAMs, and sits inside a ring of 84 pads.

![Run 12, the filled GDS: pad ring, nine SRAMs and the routed core](runs/run12_layout.png)

The specification is in [doc/](doc/index.rst): the plan with its floorplan and
clocking (`specification.rst`), the pins, packets and registers
(`interface.rst`), the signals between units (`units.rst`), the read-tag
protocol and its models (`tag_protocol.rst`), the design review
(`design_review.rst`) and notes for chip integration (`integration.rst`).

## Targets and results

Figures come from run 13 unless a row names another run. Run 12 is the
frozen RTL (ea99705) built by make from an empty build folder with the
flow of 558e492, ECO included; run 13 is run 12's routed database taken
through the ECO of f5578e0 by `make gds`. The figures were measured on the routed and
filled layout with parasitics extracted by the sign-off command, at the
slow corner with 5% OCV and the specified uncertainty, and hold also at the
fast corner, one corner loaded at a time. runs/run8.rst to runs/run12.rst
hold the records, and runs/signoff.csv the figures that `signoff run
--record` wrote for run 13. The design is not signed off (see Status).

| target | specification | measured | run |
|---|---|---|---|
| size | about 33,000 cells (sign-off ceiling 66,000) | 39,835 cells in the synthesised netlist, `size` passes; 11,368 registers | run 8, `signoff` |
| setup, every clock | 8.333, 10, 20 ns | met on every internal path at slow (runs 10 and 12 met; run 9: -0.039 ns on one SRAM read; run 8: -1.590 ns on 371); the transmit outputs are the transmit window row | run 13, `signoff` slack |
| hold | 50 ps uncertainty | met at slow, typical and fast in both modes, worst +0.001 ns (run 12 too; run 10: -0.038 ns on one scan path; run 8: -0.245 ns) | run 13, `signoff` slack |
| core_clk insertion and skew | 2.5 to 3.5 ns, 0.6 ns | insertion met at slow, 2.575 to 3.288 ns, mean 2.842; skew fails, 0.713 ns; skew 0.408 at fast (run 12: skew 0.642; run 10: 0.661; run 9: 1.013) | run 13, `scripts/measure/clock_insertion.tcl` |
| vclk, hclk skew | 0.5 ns | vclk 0.365, hclk 0.069 at slow (0.155, 0.032 at fast) | same |
| receive capture skew | 0.5 ns per lane | 0.065 and 0.062 ns at slow | same |
| receive window | 2.5 ns either side | setup +0.097 ns, hold +1.889 ns worst at slow | run 13, `scripts/measure/lane_tables.tcl` |
| transmit window | ±0.7 ns of the forwarded clock's falling edge | fast corner met (-0.308 to +0.605 ns); slow corner fails on 10 of 18 pins, all on setup: tx1's second leaf (data[4] to [7], strobe) by up to 0.066 ns, tx0_data[0] to [3] and tx1_data[3] by up to 0.008 (run 10: 14 pins by up to 0.028); setup plus hold slack +0.007 to +0.071 ns a pin; `signoff` output_setup fails 10 of 28 endpoints at slow (-0.066 ns) and 5 at typical (-0.004 ns) | runs 12 and 13 (the same figures), `scripts/measure/lane_tables.tcl` and `signoff` slack |
| start strobe | valid 4.0 ns after core_clk, hold 2 ns | setup +1.94 ns, hold +1.08 ns at slow; +2.13, +1.60 at fast | run 8, `scripts/measure/load_timing.tcl` on the sign-off run's SPEF |
| host link | inputs 9 ns / 2 ns, outputs 12 ns | inputs setup +7.60 ns, hold +1.11 ns; outputs setup +3.93 ns, at slow | same |
| slew, capacitance, fanout | Liberty limits | slew fails at slow on two SRAM inputs, u_checker1's expected-data A_DIN[8] (0.6245 ns against 0.5952) and u_checker0's A_DIN[52] (0.5955); capacitance and fanout met (run 12: one signal net over; run 10 met; run 8: 150 and 35 pins) | run 13, `signoff` electrical |
| clock slew | 150 ps at typical | met on all 11,368 register clock pins (run 12: 56 pins, 251 ps; run 10: 84, 326; run 9: 161, 313) | run 13, `signoff` clocks |
| floorplan | square core at 53%; die at most 7,942,000 um2 | 2,056.80 x 2,056.32 um core (width over height 1.0002), 2,818 um die (7,941,124 um2), 56.7% with the repair buffers | run 13, `scripts/measure/core_shape.tcl` |
| pads | about 84, sides as planned | 84 (22 west, 22 south, 19 east, 21 north), table in doc/pad_order.rst | run 13, `scripts/measure/pad_order.tcl` |
| scan | full scan, chains by domain | 11,368 flops in 8 chains; shift simulation passes on the routed netlist | run 13, `scripts/scan_shift_sim.sh` |
| routing | Metal1 to Metal5 for signals | no router violation; no signal or clock wire or via above Metal5 on 74,088 signal nets (the bond pads' own ports aside); no antenna net (run 8 had one at 454.65), the strict antenna deck finds no marker on run 12's GDS and one gate at a ratio of 224.9 (allowance 220) on run 13's, new in its ECO reroute and not traced | run 13, `signoff` routing, antenna, `scripts/measure/signal_layers.tcl`, `scripts/measure/strict_antenna.sh` |
| static IR drop | 3% per rail | 0.57% (6.9 mV) on VDD, 0.53% on VSS, `ir` passes | run 13, `signoff` ir |
| GDS, DRC, LVS | clean | LVS passes (27 of 27 items) on runs 8, 9, 10, 12 and 13. DRC is clean on run 9's GDS (3 h 1 min; Metal2 38.04% over the chip), apart from the 1,023 Pad.fR markers where the bond pads meet the IO cells, which the command notes and does not count; it has not run on the GDS of runs 10, 12 and 13, which the same fill step made (run 8 failed M2.j and M2Fil.h) | runs 9 and 13, `signoff` drc, lvs |
| equivalence, RTL match, structure, crossings | pass | pass on the routed netlist | run 13, `signoff` |
| gate-level bench | pass on both netlists | pass | run 13, `signoff` gatesim |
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
| `make resize cts grt route eco finish gds` | the later stages: repair after placement, clock trees and their post-processing, global routing with repair and its gate (`GRT_GATE=0` lets a failed gate through), detailed routing, the clock, timing and antenna ECO on the routed database (`ECO=0` passes the routed database on unchanged, `ECO_ROUNDS` sets the rounds, one by default), finishing and the filled GDS |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode, then `scripts/views/check.sh` |
| `make signoff` | the whole flow from a clean checkout, `signoff run` with `--record`, then `make measure` (takes hours; outside CI) |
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

The design is not signed off. Run 12 (runs/run12.rst) is the first build of
the whole flow by make from an empty build folder, ECO included, at the
thread counts that flow/flow.mk pins (3 h 26 min). Run 13 (runs/run13.rst)
takes its routed database through the ECO of f5578e0, which buffers far
clock leaves at their registers and nets still over their slew limit at
their drivers. The sign-off command judged both in both modes at the three
corners with every check but drc, coverage and mutants. On run 13 setup on
every internal path, hold at every corner and the clock slew pass; what
fails is the transmit outputs at slow (and by 4 ps at typical), two SRAM
input pins over their slew limit by 29 ps and 0.3 ps, and, among the own
checks, the core_clk skew (0.713 ns against 0.6), the transmit windows
and the strict antenna deck (one gate at a ratio of 224.9 against 220).
Every miss is listed in signoff/pending with its figure and cause. The
figures above come from main at the commits that added runs/run12.rst and
runs/run13.rst, and from earlier records where a row names another run.

Closed: the specification and interface documents (with the outcome of
every meeting of two requests), the review table, the reference model and
its tests, the Murphi models of the tag protocol, the whole RTL at full size
with its nine SRAMs and the 84-pad ring, frozen at ea99705 (see the
specification), the unit testbenches, the chip testbench (ten runs, a case in
mid-traffic and one in the first cycle after release for every reset, both
workload figures at 100, line and branch coverage 99.7% and 98.7%, mutants
in CI), the constraints for both modes, the flow from synthesis to the
filled GDS with its own floorplan, pad ring, macro placement, power grid,
scan stitching, clock tree, ECO and fill scripts, and the project's own
checks, which now also write doc/pad_order.rst and doc/timing_tables.rst.
On run 13's layout the sign-off command's logic checks pass (design, size,
structure, crossings, equiv, rtl, gatesim, bench), as do placement, macros,
grid, power, ir, routing, antenna, lvs, parasitics, corners, constrained,
exceptions, sdc and goals; drc passed on run 9's GDS.

Open, in the order they come:

- Two SRAM inputs miss their slew limit at slow, u_checker1's expected-data
  A_DIN[8] (0.6245 ns against 0.5952) and u_checker0's A_DIN[52] (0.5955).
  The ECO reroutes every net on an SRAM pin, since the router cannot read
  back its own wires to those off-grid pins, and repairs them on estimates.
- The strict antenna deck finds one gate on run 13's GDS at a cumulative
  ratio of 224.9 against the allowance of 220, at (1656.6, 2189 to 2191),
  on every layer from Metal2 up; run 12's GDS had none and check_antennas
  passed the ECO's reroute. The net is not traced.
- core_clk skew at slow is 0.713 ns against 0.6 (2.575 to 3.288 ns; run
  12: 0.642). The ECO balances on estimates of the nets it changes, and the
  latest register sits behind one of its split buffers; why run 13 came out
  0.112 ns later there than run 12 is not traced. A second ECO round, which
  could judge the tree on extracted figures again, stopped on run 10's
  database at its first clock edit with EST-0104 (inconsistent parasitics
  state) from OpenROAD's estimator, so the stage runs one round
  (`ECO_ROUNDS`).
- The transmit windows fail at the slow corner on 10 of 18 pins, all on
  setup (signoff/pending, tx_window_slow). The pads' OCV takes 0.795 ns and
  their rise and fall difference 0.247 ns of the 1.4 ns window. In each
  lane the registers behind the two leaves launch 0.03 to 0.05 ns apart, so
  one forwarded-clock delay cannot centre both; tx1's late group has only
  +0.007 ns of setup plus hold a pin. Three attempts are recorded (runs 6,
  8 and 9).
- The Liberty views of `make views` on run 9 left six ports without an arc:
  the supplies, and the forwarded clocks, whose generated clocks lost their
  path from vclk in the model. The views session now models the forwarded
  clocks as outputs launched by vclk and writes the supplies as pg_pins;
  this was tried only on a model of the placed database, and no view of a
  routed run has been built with it. The LEF and netlist views pass their
  checks (run 9's layout). doc/integration.rst lists what the views hold.
- Detailed routing took 1 h 53 min on 12 threads in run 12, antenna rounds
  included, with 86% of the wire on Metal2 and Metal3. Global routing
  finds no congestion, so it keeps nets on the lowest layers.
- The chip has 39,835 cells in the synthesised netlist against the planned
  33,000 (sign-off ceiling 66,000), and 63,286 placed cells with the repair
  buffers, diodes and taps.
- Two mutants survive, the lost resets of sequencer0.slot_write and
  reorder_buffer0.pick_scan: the register is loaded in the first cycle after
  its reset ends, before anything reads it, so no test at the pins sees the
  difference. The bars pass.
- A receive lane released by its own reset inside a frame takes the next
  byte sampled with the strobe high as a header, so a tail byte that names an
  outstanding tag can file a wrong beat (doc/interface.rst). The reference
  model (model/baddeck_model.py) still waits for the strobe to fall, as the
  interface once said. Three more outcomes that a user may not expect are
  stated there: a commit in the running half's last-fetch cycle does not
  chain, a beat within a cycle of its read's timeout is filed silently, and
  lane and port resets clear the lane counters.
- `make signoff` has not run whole from a clean checkout: run 12 built the
  flow from an empty build folder through make's stage targets, its
  global-route gate passing (setup +0.051 ns, hold +0.080 ns), and run 13
  changed only the ECO; the sign-off command then ran without drc. drc has
  not run on the GDS of runs 12 and 13, `make views` has not run on them,
  and release 1.0 is not marked.
