Run 9: estimates fitted to extraction, repair at global route, gated trees
=========================================================================

Run 9 takes the frozen RTL (ea99705) through the flow again from global
placement, with the changes below aimed at the causes of run 8's misses. It
was built by ``make`` in build/flow with eight threads up to the global
route and twelve for detailed routing.

Estimated against extracted capacitance
---------------------------------------

Run 8 judged timing after the tree on placement estimates and went to
detailed routing without another repair, so long nets on weak drivers were
first seen after extraction. We compared the wire capacitance of every
signal net on run 8's routed database three ways at slow corner: estimated
from placement, estimated from run 7's global route (both with the
platform's wire RC) and extracted (the sign-off run's SPEF), using
scripts/rc/net_caps.tcl. scripts/rc/fit_layers.py then fitted a capacitance
per um for each layer to the extracted nets, by least squares over the
routed length of each net on each layer (15,031 nets of 20 um or more).

.. list-table:: Wire capacitance, run 8, slow corner
   :header-rows: 1

   * - nets
     - placement estimate
     - global-route estimate
     - extracted
     - extracted over placement
     - extracted over global route
   * - signal
     - 602,380 fF
     - 697,577 fF
     - 728,854 fF
     - 1.210
     - 1.045
   * - clock
     - 124,327 fF
     - 145,567 fF
     - 158,530 fF
     - 1.275
     - 1.089

.. list-table:: Capacitance per layer (fF/um)
   :header-rows: 1

   * - layer
     - routed length (um)
     - share
     - platform value
     - fitted to extraction
   * - Metal2
     - 889,467
     - 38.8%
     - 0.169
     - 0.181
   * - Metal3
     - 1,024,121
     - 44.7%
     - 0.183
     - 0.208
   * - Metal4
     - 251,362
     - 11.0%
     - 0.166
     - 0.173
   * - Metal5
     - 128,039
     - 5.6%
     - 0.086
     - 0.175

The placement estimate read 21% low on signal nets, and 30 to 300% low on
the long nets that failed (u_core/u_cmd_buffer/u_bank_b/macro_dout[27]:
42 fF estimated, 174 fF extracted). The platform also gives Metal5 half its
extracted capacitance. flow/parasitics.tcl now sets the fitted values per
layer, and for the placement estimate the signal and clock wire values times
the detour that routing adds (1.21 and 1.28). Resistance stays at the
platform's values, which lie above the fitted ones on Metal2 and Metal3
(2.54 and 1.54 ohm/um against 2.11 and 1.14); on Metal4 the fitted
0.81 ohm/um replaces 0.63.

Clock trees
-----------

Run 8's gated branches lagged after routing because each clock gate (the
kit's only one with a test enable is sg13g2_slgcp_1, a size 1 cell) drove a
long net to the root buffer of its own tree: 285 um for
u_core/u_checker1/u_record_gate. Run 9 changes the tree step in four ways
(doc/specification.rst lists the steps):

- Before the tree, each of the 346 movable clock gates goes to the register
  nearest the median of its registers (flow/clock_gates.tcl, 83 mm of moves
  in all).
- After the tree, 66 gated root buffers more than 20 um from their gate are
  moved beside it, and the one clock net over the fanout limit (16 loads on
  u_core/u_checker0/g_queue[1].word_clock's root) is split behind two
  buffers (flow/clock_fanout.tcl).
- The balancing pass uses the delays that its cells show with the fitted
  wire RC (0.23 ns for sg13g2_dlygate4sd1_1, 0.14 ns for sg13g2_buf_2, where
  it had assumed 0.28 and 0.08), so it no longer pushes the latest arrival
  up round by round, and it can use sg13g2_buf_1.
- Repair after the tree buffers every net over 200 um (6,979 buffers on
  3,466 nets, 4% of cell area) with the test pins' case analysis lifted.

.. list-table:: core_clk at slow corner, placement estimates, no derate
   :header-rows: 1

   * - stage
     - insertion
     - skew
     - latest register
   * - run 8, after the tree (platform wire RC)
     - 2.884 to 3.439 ns
     - 0.555 ns
     -
   * - run 8, routed and extracted
     - 2.650 to 3.800 ns
     - 1.150 ns
     - u_core/u_checker1/record_beat[0], behind u_record_gate
   * - run 9, global route database (fitted wire RC)
     - 2.858 to 3.395 ns
     - 0.537 ns
     - u_core/u_host_ctrl/cmd_word_data[3]

vclk skew is 0.352 ns, hclk 0.211 ns and the receive capture skews 0.072
and 0.057 ns at slow corner on the same database.

Global route
------------

Repair runs again after global routing, on its parasitics, at both corners
(flow/grt_pre.tcl, flow/grt_post.tcl). SRAM outputs with a load more than
60 um from the pin get a buffer at the pin (368 buffers), and the SRAM
diodes go in as before (1,014). Repair at global route with a wire-length
bound took hours, since every buffer costs an incremental route, so the
bound moved to the tree step. The global router's own antenna repair is off:
in the first global route of run 9 it put up to nine diodes on single clock
nets, which broke the fanout limit there, so antennas are left to the
detailed router, which now has five rounds.

The first two tries stopped at the gate. In the first, the antenna diodes
and incremental routes after the repair took setup from +0.051 to -0.091 ns
and hold from +0.080 to -0.098 ns, and the test_mode tree, which repair had
passed over under case analysis, showed 3.3 ns slews on the clock gates'
test enables. A second repair now follows the first, and repair_design runs
with the test pins free. In the third try:

.. list-table:: Global route of run 9, both corners loaded, 5% OCV
   :header-rows: 1

   * - step
     - setup WNS
     - hold WNS
   * - after the tree (cts_post repair)
     - +0.057 ns
     - +0.080 ns
   * - global route, before repair
     - 167 endpoints failing
     - 724 endpoints failing
   * - after the first repair
     - +0.051 ns
     - +0.080 ns
   * - after the second repair (the gate's figures)
     - -0.002 ns (one endpoint, a clock gate enable in u_reorder_buffer0)
     - +0.080 ns

The gate (flow/grt_gate.tcl) then failed on that 2 ps and on one slew: the
clock pin of the command bank A SRAM reads 0.45 ns against the macro's
0.38 ns limit, a clock net that repair does not touch. The output pads'
own pins, which drive the board's 10 pF, are left out as in the sign-off
configuration. There is no overflow, and Metal2 to Metal5 are used at
23.2%, 21.5%, 2.0% and 2.1%. Detailed routing was started on this database
with the gate's failure accepted, by touching build/flow/grt.done, which is
what ``make route GRT_GATE=0`` would do after running the same global route
again.

The layer figures answer why Metal4 and Metal5 carry so little wire: the
global router finds no congestion anywhere, so it keeps nets on the lowest
layers, which need the fewest vias. The layer adjustments only lower
capacity and do not move nets up. A resistance-aware layer assignment
(global_route -resistance_aware) is the next thing to try for the long
nets, which would then see Metal4 and Metal5 at 0.63 to 0.81 ohm/um instead
of Metal2 at 2.5.

Transmit windows
----------------

Before a third attempt we wrote one pin's budget from its clock-expanded
reports on run 8's layout at slow corner, with the sign-off SPEF and only
the slow libraries loaded (scripts/tx_budget/reports.tcl and budget.py).
For tx1_data[3] the window's 1.4 ns goes as follows.

.. list-table:: Spread of tx1_data[3] by cause, run 8, slow corner (ns)
   :header-rows: 1

   * - cause
     - spread
   * - 5% OCV on the data pad (0.403) and the clock pad (0.392)
     - 0.795
   * - data pad rising 4.154 against falling 3.906, before derating
     - 0.247
   * - 5% OCV on the unshared tree branches, register, gate, trims and inverter
     - 0.173
   * - register clock to Q, rising against falling
     - 0.057
   * - inverter into the clock pad's input capacitance range
     - 0.021
   * - clock pad input slew, wires
     - 0.005
   * - clock uncertainty, 50 ps each way
     - 0.100
   * - common path (0.170) less the reconvergence credit (0.170)
     - 0.000
   * - total, 1.4 - (setup slack 0.153 + hold slack -0.152)
     - 1.398

The timing engine credits the shared vclk path in full, up to the buffer
where launch and capture part (clkbuf_1_1_0_pad_vclk_regs, 0.824 ns late
against 0.739 ns early), so there is no tool finding. The largest term, the
pads' OCV, is fixed by the pad cell and the 10 pF load. What the layout
decides is the branch below the parting point: the gate had been moved onto
the leaf with the fewest launch registers, while the lane's nine registers
hung from five leaves, so the bits reached the pins up to 0.173 ns apart and
one trim could not centre them all. A register pair on both vclk edges in
place of the gate would gain nothing on its own: the toggling register
brings its own rise and fall difference into the clock path (0.106 ns of
spread) and takes away only the gate, trims and inverter (0.089 ns).

The third attempt therefore gives each lane a branch of its own
(flow/cts_post.tcl). Its nine launch registers and the gate are split by
position into two groups of five behind two leaf buffers, which hang from a
lane root buffer at the middle of the lane, which in turn hangs from the net
above a launch register's old leaf, so that the lane keeps the depth of the
other vclk registers. The gate shares its leaf with four registers, and a
single sg13g2_dlygate4sd1_1 (0.23 ns) replaces the three trim buffers.

.. list-table:: Transmit pins at slow corner after global routing of run 9 (placement estimates, one corner loaded)
   :header-rows: 1

   * - pins
     - setup slack
     - hold slack
     - sum
   * - tx0_data[0] to [3], on the gate's leaf
     - -0.004 to +0.009
     - +0.033 to +0.046
     - +0.042
   * - tx0_data[4] to [7], tx0_strobe, on the other leaf
     - +0.052 to +0.064
     - -0.102 to -0.090
     - -0.039
   * - tx1_data[0] to [3], on the gate's leaf
     - -0.007 to +0.003
     - +0.043 to +0.052
     - +0.045
   * - tx1_data[4] to [7], tx1_strobe, on the other leaf
     - +0.020 to +0.030
     - -0.076 to -0.067
     - -0.046

The pins that share the gate's leaf now have 0.04 ns in hand and sit within
10 ps of the middle. The other five pins of each lane have a spread 0.08 ns
larger, from the 5% OCV on the two leaf buffers and their wires, which are
not shared, and their bits arrive about 0.07 ns early. The kit's fanout
limit of 8 keeps the nine registers and the gate off one leaf. The fast
corner passes on every pin (offsets -0.43 to +0.64 ns).

Metal2 fill
-----------

Run 8 missed Metal2 density (34.8% against 35%, and 21.0% in the worst
800 um window against 25%). In that window routed Metal2 covers 17.9%, and
after the 0.45 um clearance 28.8% of the window is free, 21.2% wide enough
for a 1 um box, yet the fill covered only 3.1%. KLayout's fill_region hands
back as remaining area only the polygons that took a box, so every free
area too small for the 3 um box was dropped before the smaller boxes ran.
Metal2 also runs on 0.48 um tracks, so the gaps between routed wires are
1.30 to 2.74 um wide after the clearance, and a fixed 1 um grid rarely lines
up with them. flow/fill.py now cuts each batch of boxes out of the free area
itself, and fills Metal2's channels with strips as wide as the gaps at every
track phase before the 1 um boxes go on four offset grids. The clearance
stays at 0.45 um (the kit's filler rule is 0.42 um, and 0.42 opens no further
gap on this track grid).

.. list-table:: Metal2 on run 8's layout, refilled (fill step's own measure)
   :header-rows: 1

   * - figure
     - run 8 fill
     - new fill
   * - whole chip (35 to 60%)
     - 34.78%
     - 38.32%
   * - worst 800 um window (at least 25%)
     - 21.02% at (1200, 1200) um
     - 28.69%
   * - next four windows
     - 21.50, 23.61, 24.24, 24.93%
     - 29.60, 30.61, 30.90, 31.43%
   * - highest window (at most 75%)
     - 45.17%
     - 47.41%

No other layer lost density (Metal1 went from 42.97 to 44.70%, Metal3 from
48.33 to 48.54%). The fill step's window stepping was checked against the
kit's density deck on a test layout with a different density in each window,
with the same 49 figures. The kit's density deck, run alone on run 8's
layout refilled this way, found no marker (1 h 45 min on four threads). The
fill step took 770 s against 553 s. Sign-off's drc has not yet judged a
layout filled this way, so M2.j and M2Fil.h stay in signoff/pending.

ECO stage
---------

Following the ECO steps that `signoff help closing` gives, the ECO now
holds every unchanged cell LOCKED through detailed_placement, so only new
and resized cells move, keeps one site free beside each of them, routes the
touched nets and then runs the antenna rounds and filler placement. On run
8's routed database it still stopped on DRT-1231 at
u_core/u_sequencer1/_2910_/A1, a cell that neither moved nor changed, in the
second iteration of the reroute. Two probes from the database that the ECO
writes before routing (the repair done, 3,314 nets stripped) decided it:

.. list-table:: Reroute probes on run 8's ECO database
   :header-rows: 1

   * - probe
     - result
   * - wires of every net within 3 um of _2910_ stripped as well
     - passed _2910_, then stopped on DRT-1231 at
       u_core/u_reorder_buffer1/_10830_/Y in the third iteration
   * - detailed_route -min_access_points 8
     - no violation after six iterations (14,409, 8,997, 8,903, 112, 29, 0),
       1 h 27 min on four threads

So the router ran out of access points on pins whose neighbours' wires, kept
from the first route, covered the few that it computes by default. The ECO
now asks for eight (flow/eco.tcl). The full ECO stage, with the antenna
rounds and extraction after, has not yet run to its end.

Detailed routing
----------------

The router reached no violation after 17 iterations (59,067 after the
first, against 54,003 in run 8), in 2 h 22 min on 12 threads. Two antenna
rounds followed, with 130 and 4 violations and 213 and 6 diodes, and the
third check found none, so the five rounds ended at two reroutes. The whole
step took 2 h 59 min (part of it beside a four-thread ECO probe). The wire
is 4,721,605 um with 500,351 vias: Metal2 1.85 mm, Metal3 2.23 mm, Metal4
0.39 mm and Metal5 0.26 mm, so Metal2 and Metal3 still carry 86%.

The ECO stage's extraction of the routed database (flow/extract.tcl, both
corners loaded, 5% OCV) then read setup at +0.020 ns and hold at +0.021 ns
with no antenna net, so flow/eco.tcl found nothing to repair (run in a side
folder on a copy of the routed database). Against the global-route gate's
figures that is 22 ps better on setup and 59 ps worse on hold.

.. list-table:: Global route against extraction, run 9, both corners loaded
   :header-rows: 1

   * - figure
     - global route (after the second repair)
     - extracted, routed
     - run 8 extracted
   * - setup WNS
     - -0.002 ns
     - +0.020 ns
     - -0.965 ns
   * - hold WNS
     - +0.080 ns
     - +0.021 ns
     - -0.159 ns
   * - antenna nets
     - not checked
     - 0
     - 1

Sign-off and own checks
-----------------------

The routed database went through finishing and the GDS with ``make gds
ECO=0`` (the ECO had found nothing to repair), and the fill step gave Metal2
38.04% over the chip and 28.12% in its worst window. ``signoff run`` then
ran every check but drc and the RTL-only ones (bench, coverage, mutants,
which CI runs and which the frozen RTL does not change), with ``--record``,
into build/signoff/r9. drc takes 3.4 h on this die and was left for a later
run.

.. list-table:: Sign-off, run 8 against run 9
   :header-rows: 1

   * - item
     - run 8
     - run 9
   * - setup, slow corner
     - -1.590 ns, 371 endpoints
     - -0.039 ns, one endpoint (bank B SRAM read into read_data[27])
   * - hold, slow, typical and fast corners, both modes
     - -0.245, -0.101, -0.036 ns
     - met
   * - transmit outputs, setup and hold at slow corner
     - -0.020 and -0.152 ns
     - -0.028 ns setup on 14 of 28 outputs, hold met
   * - slew at slow corner
     - 150 pins
     - one pin (an SRAM data input, 0.622 against 0.595 ns)
   * - capacitance at slow corner
     - 35 pins (SRAM outputs at 178 fF against 64)
     - one pin (a fanout buffer, 314.5 against 300 fF)
   * - fanout
     - one clock buffer at 16
     - met
   * - clock slew at typical corner
     - 170 pins at 322 ps
     - 161 pins at 313 ps
   * - antenna
     - one net at 454.65
     - met
   * - stale pending rows
     -
     - hold, output hold, fanout and antenna rows failed as having nothing
       under them, and were removed
   * - routing
     - failed on top_layer, since dropped from the limits
     - passes
   * - lvs, ir, power, grid, macros, placement, equiv, rtl, gatesim,
       crossings, structure, sdc, constrained, exceptions, corners
     - pass
     - pass (lvs 27 of 27)

The run ended SIGNOFF FAIL with 20 checks passed. antenna failed only on
its stale pending row, electrical on the one slew and one capacitance pin
and the stale fanout row, slack on setup and the transmit outputs' setup,
and clocks stayed open on the clock slew at typical corner. goals reported
an error for the two workload figures, which only the bench check
measures and which this run left out; the die area goal passed
(7,941,124 um2). runs/signoff.csv holds the 14 figures the run recorded.

.. list-table:: Own checks on run 9, sign-off SPEF, one corner at a time
   :header-rows: 1

   * - check
     - slow corner
     - fast corner
   * - core_clk insertion and skew
     - fails: 2.453 to 3.467 ns, skew 1.013 ns
     - skew 0.478 ns
   * - vclk, hclk skew
     - 0.316, 0.100 ns
     - 0.140, 0.041 ns
   * - receive capture skew and windows
     - 0.073 and 0.052 ns; setup +0.084 ns, hold +1.972 ns worst
     - pass
   * - transmit windows
     - fails on 14 of 18 pins, setup -0.001 to -0.028 ns; hold +0.022 to
       +0.077 ns; setup plus hold +0.001 to +0.072 ns on every pin
     - pass (offsets -0.298 to +0.592 ns)
   * - core shape, signal layers, scan shift, four-state reset
     - pass (1.0002, 56.3%; 73,157 signal nets on Metal5 and below; 8
       chains, 3,066 shifts; no unknown output)
     -
   * - strict antenna deck on the GDS
     - pass, no marker on any rule (run 8: one net at 458.5), 41 min
     -

The third transmit attempt helped more after routing than the estimates
showed: setup plus hold slack is positive on every pin, so the lane is no
longer out of reach, and the remaining misses lean to setup by a few ps on
the gate's leaf and by up to 28 ps on the other.

core_clk is where the estimates misled. The extracted tree is 0.38 ns
faster than the global-route estimate at the median register (2.72 against
3.10 ns) and up to 0.59 ns faster on the host link's branch, so the
balancing, which worked on estimates, left that branch under the 2.5 ns
floor, and a few registers behind u_core/u_checker1 late. 98% of the
registers sit between 2.519 and 3.114 ns. The clock wire values of
flow/parasitics.tcl carry the platform's clock resistance, which the trunks
on Metal3 to Metal5 do not have; fitting them to run 9's clock nets and
balancing on the extracted tree are the next steps.
