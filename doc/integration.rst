Integration notes
=================

Baddeck-PG is handed over as a complete padded die, ``baddeck_pg``, for the
channel card's package and board. Its die is 2,818 um square (7,941,124
um2) with a 2,056.80 x 2,056.32 um core inside a ring of 84 pads. The pin
functions, packets and registers are defined in *Baddeck-PG interface*, and
the budgets behind the figures here in *Baddeck-PG specification*.

The layout for hand-off is run 26 (runs/run26.rst), a layout of the RTL
with its five mends (a read that loops to its first word, EMIT source 3 in
reads, the burst start of a read with beat words, a short request in an open
burst, and the 24-bit limits; see *Baddeck-PG interface*). Its recorded
sign-off run passes all 28 of its checks and its drc run passes, but no
release run was made, so it is not signed off. core_clk misses its insertion
ceiling and skew once they are judged with OCV (3.554 ns and 0.753 ns at
slow); signoff/pending lists it, and the README's targets table gives the
rest. Run 24 (runs/run24.rst) was the last signed-off layout, of the RTL
before the mends, and release 1.0 is run 15.

Every figure below names the run it was measured on. Figures from runs 16
to 24 are of the RTL before the mends and have not been measured again on run
26. The ECO runs rounds on extracted parasitics and rebuilds both transmit
lanes around one lane buffer with two buf_16 group buffers. The
forwarded-clock gate sits behind the first group's buffer and is followed by
a dlygate4sd2 delay cell and a pad inverter, which the ECO's last round
chooses for each lane on its extracted wires (flow/lane_trim.tcl); in run 26
both lanes have sg13g2_inv_8 there.

Hand-off views
--------------

``make views`` writes the views of the final routed database
(6_final.odb) and the filled GDS into build/views/, running the flow first
where it is not up to date. The views are build products and are not
committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - baddeck_pg.gds
     - the whole die with its pad ring, bond pads and metal fill
   * - baddeck_pg.lef
     - abstract with the die outline, every bond pad as a pin shape on
       TopMetal2, and Metal1 to TopMetal2 obstructed over the die inside
       the 70 um edge band, bond pads included
   * - baddeck_pg_slow.lib, baddeck_pg_typ.lib, baddeck_pg_fast.lib
     - pin timing in functional mode at slow (1.08 V, 125 C), typical
       (1.20 V, 25 C) and fast (1.32 V, -40 C)
   * - baddeck_pg.v
     - the final netlist with pads, bond pads and antenna diodes, without
       physical-only cells
   * - baddeck_pg_slow.spef, baddeck_pg_typ.spef, baddeck_pg_fast.spef
     - parasitics extracted from the final database, with capacitance 12%
       over the extracted figure at slow and 12% under at fast
   * - baddeck_pg_func.sdc, baddeck_pg_shift.sdc
     - the constraints of the two modes, as in constraints/

Each Liberty view is written in an OpenROAD session of its own, because with
several corners loaded the fast view takes the slow corner's delays. The
typical libraries are named only on the command line of that session, since
the flow itself times slow and fast alone. The Liberty views are modelled
with baddeck_pg_func.sdc, so shift timing must be taken from the netlist and
SPEF with baddeck_pg_shift.sdc. The netlist is written the way sign-off
writes the final netlist it simulates, so the two can be compared byte for
byte.

The views of an earlier run can be written from a copy of its results. We
copy 6_final.odb, 6_final.sdc and 6_final.v into
results/ihp-sg13g2/baddeck_pg/base/ of a side folder, put the run's GDS at the
top of that folder as final.gds, and run ``make views VIEWS_FLOW=
VIEWS_SIGNOFF=<that run's sign-off folder>`` with FLOW_WORK pointing at the
side folder. ``VIEWS_FLOW=`` keeps make from bringing the flow there up to
date.

Checks
~~~~~~

The last step of ``make views`` is scripts/views/check.sh, which reads the
views as a chip integrator would and fails the target on any finding.

* Every view is present, and each SPEF carries its corner's C_UNIT (1.12,
  1 and 0.88 PF).
* The LEF's size equals the GDS top cell's extent, every LEF pin shape is
  exactly a bond pad of the GDS and holds a text label of its name, and every
  bond pad and label belongs to a LEF pin.
* Each Liberty view has VDD, VSS, IOVDD and IOVSS as pg_pins with a voltage
  (scripts/views/supplies.sh). It is read in OpenSTA, and a board netlist
  around it is timed against baddeck_pg_func.sdc with propagated clocks.
  Every port that the SDC does not hold constant must have an arc to or from
  another pin. The worst setup and hold slack of each port is listed but not
  judged.
* The netlist is identical to the one that sign-off simulated. Sign-off's
  [files] names the synthesized netlist and the database, and sign-off
  writes the final netlist from that database itself. The check takes the
  netlist from the gate simulation's command line in the sign-off run
  (VIEWS_SIGNOFF, build/signoff/full by default) and also compares the
  database's sha256 with the one that the run recorded under that name.

tests/cases/views/run.sh makes a bad input for each check (a LEF with
core_clk 10 um off its bond pad and the die 1 um wider, a Liberty view whose
host_in_valid has lost its arcs, a Liberty view cut off halfway, a Liberty
view whose VDD is a plain input, and the flow's stock 6_final.v as the
netlist) and reports any check that passes. Each of the five was seen to
fail.

.. list-table:: View checks on run 16
   :header-rows: 1

   * - check
     - result
   * - SPEF scaling
     - pass
   * - LEF against GDS
     - pass, 2,818 um square, 84 pin shapes on the 84 bond pads, 71 pins
   * - Liberty, slow
     - pass, worst port setup 0.344 ns (rx0_data[1]), hold 1.171 ns
       (host_in_valid), outside the transmit lanes
   * - Liberty, typical
     - pass, setup 0.342 ns (rx0_data[1]), hold 1.463 ns (host_in_valid)
   * - Liberty, fast
     - pass, setup 0.414 ns (rx0_data[2]), hold 1.625 ns (host_in_valid)
   * - netlist
     - pass, identical to the final netlist of run 16's recorded sign-off
       run, which passed all 10 gate simulation runs
   * - database
     - pass, the views' 6_final.odb has the sha256 (3cfcbbf48109) that the
       recorded sign-off run gave for build/flow/final.odb

For run 16, ``make views`` ran in main's build folder after ``make signoff``
and took about 2 minutes. Each Liberty view reads without a warning, and the
SDC applies to it without one. Every port has an arc except test_mode and
scan_en, which the functional SDC holds at 0, and the four supplies are
pg_pins at the corner's voltages. On run 13's views, written from a side
copy, the database line failed only because that sign-off ran with
``-D stage=r13`` and recorded the database under another name.

flow/views_timing.tcl deletes the two generated clocks, and the lanes'
output delays that name them, before it writes the model. Each forwarded
clock is then an output that vclk launches, as the lanes' data are, and the
board's SDC defines the clocks on the ports again. The same script rewrites
the four supplies as pg_pins with the corner's voltage_map. Both changes
were checked on the views of runs 13, 15 and 16, all routed, as described
above. Run 9's views, written before them, had plain supply inputs and
forwarded clocks whose arcs OpenSTA dropped (Warning 1212).

The model writer gives each forwarded clock two arcs from vclk, one for
each vclk edge, as if the clock were a register output, and each arc has
tables for both output edges. Only one output edge follows each vclk edge
(one inverter lies on each lane's path), so two of the four tables have no
path behind them, and the board's setup check took the capture edge from
one of them, half a vclk period early. On run 16's views the transmit data
and strobes read a setup slack of -4.965 to -5.239 ns at slow for that
reason. flow/views_timing.tcl now counts the inverting cells from the vclk
port to each forwarded clock's port in the netlist and replaces the two
arcs with one combinational arc of that sense. Each output edge takes its
tables from the arc of the vclk edge that makes it. scripts/views/liberty.tcl
fails a view in which a clock that the board generates on an output is
reached by anything else.

Run 19's global-route database was used to try the change (runs/run19.rst).
There, the board's setup slack of the 18 transmit outputs moved from -5.066
to -5.201 ns at slow to within 0.096 to 0.149 ns of the netlist's. At fast it
moved from -4.729 to -4.891 ns to within 0.036 to 0.066 ns. Hold did not
change, and at slow it stays 0.108 to 0.161 ns below the netlist. What remains
is the credit for the vclk path that launch and capture share, which
sign-off gives and one delay table cannot carry. The board therefore reads
the transmit lanes about 0.1 to 0.16 ns pessimistic, and the windows should
still be taken from :doc:`timing_tables`. On run 22's routed views, which
pass every view check, the board reads a worst setup slack of -0.090 ns
(tx0_data[0]) and hold slack of -0.073 ns (tx1_data[1]) at slow, where the
lane tables give +0.014 and +0.028 ns for those pins, and +0.073 and +0.371 ns
at fast. On run 24's views the board reads -0.084 ns of setup (tx0_data[3])
and -0.062 ns of hold (tx1_data[1]) at slow, where the lane tables give
+0.020 and +0.034 ns for those pins; -0.015 and +0.230 ns at typical and
+0.075 and +0.375 ns at fast. On run 26's views, the hand-off layout's, the
board reads -0.059 ns of setup (tx0_data[2]) and -0.028 ns of hold
(tx1_data[5]) at slow, where the lane tables give +0.049 and +0.047 ns for
those pins; +0.009 and +0.255 ns at typical and +0.085 and +0.387 ns at fast.
Every view check passes on run 26, and its views' database has the sha256
(2f4ff5fe3896) that its recorded sign-off run judged.

Pad ring
--------

In run 16 the ring holds 67 signal pads and 17 supply pads, 22 on the west
side, 22 on the south, 19 on the east and 21 on the north. The host link takes
the west side, the receive lanes the south, transmit lane 0 and the test pins
the east, and the clocks, start and transmit lane 1 the north. Every pad has a
70 um bond pad outside it, 105 um in from the die edge at its centre.

The transmit data, strobes and forwarded clocks use sg13g2_IOPadOut30mA, the
host outputs sg13g2_IOPadOut16mA and every input sg13g2_IOPadIn. The order of
every side, with each bond pad's centre, is in :doc:`pad_order`, which
scripts/measure/pad_table.py generates from the final database.

Clocks
------

All five input clocks may be mutually asynchronous. Each forwarded transmit
clock is vclk inverted and gated in its lane, so the DUT samples the lane on
its rising edge. Pad positions are given as side and index from the side's
start (see :doc:`pad_order`).

.. list-table::
   :header-rows: 1

   * - clock
     - source on the card
     - frequency
     - pad
   * - core_clk
     - card core clock, shared with the timing generators
     - 120 MHz
     - north 9, the centre of the side
   * - vclk
     - the card's timing reference
     - 100 MHz
     - north 20, the east end
   * - hclk
     - the card's host
     - 50 MHz
     - north 0, the west end
   * - rx_clk0, rx_clk1
     - forwarded by the capture chip with the reply data, phase unknown
     - 100 MHz
     - south 16 and south 4, each in the middle of its lane
   * - tx0_clk, tx1_clk
     - made on the chip from vclk and forwarded to the DUT
     - 100 MHz
     - east 12 and north 14, each in the middle of its lane

core_clk insertion and the start strobe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The card's timing generators present a core_clk insertion of 3.0 ns, and ours
is specified as 2.5 to 3.5 ns at every flop and SRAM clock pin at the slow
corner with OCV, so that the chips and the timing generators clock their
registers at about the same time. We judge it with the 5% derates of the
functional constraints, the latest late arrival against 3.5 ns and the
earliest early arrival against 2.5 ns. In run 26 that is 2.742 to 3.554 ns at
the slow corner, with a skew of 0.753 ns against 0.6 (late arrival at one pin
less the early arrival at another, less the common-path credit), and 1.116 to
1.534 ns with a skew of 0.398 ns at the fast corner. The ceiling and the skew
are missed (see Targets not met).

start is shared by the four pattern generators of a card and launched by the
card on core_clk. At our pin it must be valid from 4.0 ns after a core_clk
edge until 2.0 ns after the next edge, and it is taken on that next edge.
Inside the chip the strobe passes three delay cells on its way to its capture
register (u_core/u_clock_reset/start_pulse), because without them hold would
fail at the top of the insertion window. In run 26 the register meets setup
by 2.034 ns and hold by 0.966 ns at the slow corner, and by 2.185 and 1.540
ns at the fast corner (scripts/measure/port_timing.tcl with the sign-off
parasitics of each corner). With these margins every chip takes the strobe on
the edge after launch, the same edge as the timing generators, as long as the
card delivers core_clk to all pads in phase.

The host link has wide margins in run 26. Its inputs meet setup by 5.340 ns
and hold by 1.147 ns at the slow corner (1.602 ns of hold at fast), and its
outputs meet setup by 4.126 ns and hold by 5.327 ns at the slow corner.

A strobe starts each idle port that has a committed half, and is ignored by a
port that is running or has nothing committed. Each cycle in which start is
seen high counts as one strobe, so the card should drive it for one cycle.

Board loads and pin timing
--------------------------

Every output is timed into 10 pF. Every input is timed with the edges that
the kit's 30 mA pad gives into 10 pF, 1.2 ns at the fast corner and 2.5 ns at
the slow corner. The constraints in constraints/baddeck_pg_func.sdc set these
budgets at the pins, each counted from its clock as it arrives at its pad.

.. list-table:: Pin budgets in functional mode
   :header-rows: 1

   * - pins
     - reference
     - budget
   * - host_in_data, host_in_valid, host_out_ready
     - hclk rising
     - valid at most 9.0 ns after the edge, held at least 2.0 ns
   * - host_out_data, host_out_valid, host_in_ready
     - hclk rising
     - valid at most 12 ns after the edge, not changed before it
   * - start
     - core_clk rising
     - valid from 4.0 ns after an edge to 2.0 ns after the next
   * - txN_data, txN_strobe
     - txN_clk falling
     - each change within 0.7 ns of the edge
   * - rxN_data, rxN_strobe
     - rx_clkN rising
     - valid from 2.5 ns before to 2.5 ns after the edge
   * - rst_n
     - none
     - asynchronous, released through a synchronizer in each domain

The lane figures of run 26 for every pin at both corners, the clock
insertion and skews, and the start strobe and host link slacks are in
:doc:`timing_tables`.

Resets and bring-up
-------------------

rst_n resets the whole chip. It is asserted asynchronously and released
through a synchronizer in each of the five clock domains, so every clock must
run for a few of its own cycles after the release. The link is ready when
host_in_ready rises. CONTROL adds three soft resets for each port, which last
while their bits are set.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - rst_n
     - the whole chip, with every tag quarantined on release
   * - port N (CONTROL)
     - the port's sequencer, reorder buffer, checker and both lanes. Both of
       the port's halves become free and it returns to bank A. Replies to
       reads sent before the reset are dropped as late.
   * - tx lane N (CONTROL)
     - the lane's vclk side and FIFO. The launch registers clear at once, so
       txN_data and txN_strobe go low mid-cycle. Reads not yet sent time out.
   * - rx lane N (CONTROL)
     - the lane's rx_clkN side and FIFO. The frame in progress is lost and its
       reads time out.

A four-state simulation of run 16's final netlist
(scripts/measure/reset_x_sim.sh) saw no unknown output in 2,032 samples over
300 core_clk cycles after rst_n was released. Before the first reset most
outputs are unknown.

The complete rules are in *Baddeck-PG interface*, section Resets. A chip is
brought up as follows.

1. Run every clock and hold rst_n low, then release it and wait for
   host_in_ready.
2. Set both port resets (CONTROL bits 0 and 1). Microcode can be written only
   while its port is in reset.
3. Load each port's microcode through MICROCODE_ADDRESS and MICROCODE_DATA.
   The address increments after each access.
4. Program TIMEOUT, QUARANTINE, POLL_VALUE and POLL_MASK for each port.
   TIMEOUT must be at least 64 cycles.
5. Release the port resets. Every tag is quarantined for QUARANTINE cycles on
   release, so the first reads wait that long for a tag (100 us at the reset
   value).
6. Send command packets for each port, then a commit packet per port.
7. Pulse start, or write START.
8. While a port runs, fill and commit its other half. It follows on without
   another strobe. Read HALF_STATUS to see which half is free, and empty the
   fail log with fail log read packets.

A port reset alone frees both of the port's halves and returns it to bank A,
so the batch must be sent again after it.

Supplies, IR drop and power
---------------------------

.. list-table::
   :header-rows: 1

   * - supply
     - pads
     - cell
   * - core VDD and VSS
     - four pairs (two north, one east, one south)
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
   * - IOVDD
     - four (one west, two east, one north)
     - sg13g2_IOPadIOVdd
   * - IOVSS
     - five (one west, two east, two north)
     - sg13g2_IOPadIOVss

The sign-off of run 16 found a static drop of 6.43 mV (0.54%) on VDD and
6.64 mV (0.55%) on VSS against the 3% limit, with ideal supplies at the four
VDD and four VSS bond pads at 1.20 V. The pads' own current is left out, and
IOVDD and IOVSS are not analysed because they feed no logic cell or macro.

Power in run 16 is 70.96 mW on the testbench's workload (test=workload,
seed 3) in functional mode at the typical corner (1.20 V, 25 C). The pads take
35.08 mW of it and the clock network 15.97 mW, and leakage is 0.02 mW. The
activity comes from a simulation without cell delays, so glitch power is left
out.

Test mode and scan
------------------

test_mode high bypasses the reset synchronizers with rst_n, enables every
clock gate and puts the scan outputs on host_out_data. scan_en high selects
shift. In functional use both must be tied low.

Every register is a scan flop, and the eight chains follow the clock domains,
so none crosses a clock. Scan input k is host_in_data[k] and scan output k is
host_out_data[k]. Each chain is shifted from its own clock pad at 25 MHz, with
test_mode and scan_en high and rst_n held high. The core_clk flops are split
into four chains of equal count, west and east halves each split into south
and north.

.. list-table:: Scan chains in run 16
   :header-rows: 1

   * - chain
     - clock
     - region
     - flops
   * - 0
     - core_clk
     - south-west
     - 2,565
   * - 1
     - core_clk
     - north-west
     - 2,566
   * - 2
     - core_clk
     - south-east
     - 2,566
   * - 3
     - core_clk
     - north-east
     - 2,566
   * - 4
     - vclk
     - whole domain
     - 152
   * - 5
     - rx_clk0
     - whole domain
     - 417
   * - 6
     - rx_clk1
     - whole domain
     - 417
   * - 7
     - hclk
     - whole domain
     - 119

The 11,368 flops take 2,566 shifts to load, 102.64 us at 25 MHz. The chains
were stitched by flow/scan_stitch.tcl in run 15, whose routed database run 16
starts from. scripts/scan_shift_sim.sh read the same lengths from run 16's
final database and shifted all eight chains without an error. The regions
are those of run 15's stitch, since the simulation checks only the length and
the clock of each chain.

Targets not met
---------------

Run 26's recorded sign-off run judged every check but drc and passes all
of them, and drc, run on its own beside it without --release, passes.
The project's own checks add the core_clk misses judged with OCV, which are
listed in signoff/pending.

.. list-table:: Open targets, run 26, slow corner
   :header-rows: 1

   * - target
     - limit
     - measured
   * - core_clk insertion with OCV
     - 2.5 to 3.5 ns
     - 2.742 to 3.554 ns (latest u_core/u_reorder_buffer1/filing_select[8])
   * - core_clk skew with OCV
     - 0.6 ns
     - 0.753 ns; the two ends part at the core_clk pad's output, so the
       common-path credit is 0.028 ns; 0.398 ns at the fast corner

The core_clk figures of runs before 25 were judged without OCV. Run 24 read
2.917 to 3.499 ns and 0.582 ns that way, and its latest pin would be about
3.67 ns under the late derate of 1.05 (not measured again). The ECO balances
the tree on placement estimates of the nets it changes, and nets that cross
an SRAM, whose Metal2 and Metal4 are obstructed, extract well above their
estimate (runs/run22.rst). In run 26 the tree step's window was 2.997 to
3.564 ns on its global route, and the ECO's extraction before its third round
read 2.897 to 3.463 ns without OCV.

On the transmit lanes the pads' 5% OCV (0.795 ns) and their rise and fall
difference (0.247 ns) leave 0.255 ns of the 1.4 ns window for the chip. The
fanout limit of 8 keeps a lane's nine launch registers and its clock gate off
a single buffer, so the lane buffer drives two group buffers, one at the
centre of each group of registers, and every pin's clock parts from the
forwarded clock's at the lane buffer or below. The dlygate4sd2 and the pad
inverter then place the whole lane in its window.
