Integration notes
=================

Baddeck-PG is handed over as a complete padded die, ``baddeck_pg``, for the
channel card's package and board. In run 9, the latest routed layout of the
frozen RTL, the die is 2,818 um square (7,941,124 um2) with a 2,056.80 x
2,056.32 um core inside a ring of 84 pads. Run 9 has not passed sign-off, and
the targets it misses are listed at the end. The pin functions, packets and
registers are defined in *Baddeck-PG interface*, and the budgets behind the
figures here in *Baddeck-PG specification*.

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

The views of an earlier run can be written from a copy of its results. For
run 9 we copied 6_final.odb, 6_final.sdc and 6_final.v into
results/ihp-sg13g2/baddeck_pg/base/ of a side folder, with r9.gds as
final.gds beside it, and ran::

   make views FLOW_WORK=/var/cache/baddeck_pg/views9 VIEWS=/var/cache/baddeck_pg/views9/views \
     VIEWS_FLOW= VIEWS_SIGNOFF=build/signoff/r9 FLOW_CORES=2

``VIEWS_FLOW=`` keeps make from bringing the flow in that folder up to date.
The whole target took 4 minutes.

Checks
~~~~~~

The last step of ``make views`` is scripts/views/check.sh, which reads the
views as a chip integrator would and fails the target on any finding.

* Every view is present, and each SPEF carries its corner's C_UNIT (1.12,
  1 and 0.88 PF).
* The LEF's size equals the GDS top cell's extent, every LEF pin shape is
  exactly a bond pad of the GDS and holds a text label of its name, and every
  bond pad and label belongs to a LEF pin.
* Each Liberty view reads in OpenSTA, and a board netlist around it is timed
  against baddeck_pg_func.sdc with propagated clocks. Every port that the
  SDC does not hold constant must have an arc to or from another pin, and
  the worst setup and hold slack of each port is listed.
* The netlist is identical to the one that sign-off simulated. Sign-off's
  [files] names the synthesized netlist and the database, and sign-off
  writes the final netlist from that database itself. The check takes the
  netlist from the gate simulation's command line in the sign-off run
  (VIEWS_SIGNOFF, build/signoff/full by default) and also compares the
  database's sha256 with the one that the run recorded.

tests/cases/views/run.sh makes a bad input for each check (a LEF with
core_clk 10 um off its bond pad and the die 1 um wider, a Liberty view whose
host_in_valid has lost its arcs, a Liberty view cut off halfway, and the
flow's stock 6_final.v as the netlist) and reports any check that passes.
Each of the four was seen to fail.

.. list-table:: View checks on run 9
   :header-rows: 1

   * - check
     - result
   * - SPEF scaling
     - pass
   * - LEF against GDS
     - pass, 2,818 um square, 84 pin shapes on the 84 bond pads, 71 pins
   * - Liberty, slow
     - fail, worst port setup 0.233 ns (rx0_data[2]), hold 1.160 ns
       (host_in_valid), outside the transmit lanes
   * - Liberty, typical
     - fail, setup 0.275 ns (rx0_data[2]), hold 1.453 ns (host_in_valid)
   * - Liberty, fast
     - fail, setup 0.369 ns (rx0_data[3]), hold 1.615 ns (host_in_valid)
   * - netlist
     - pass, identical to build/signoff/r9/layout/final.v, which passed all
       10 gate simulation runs

Every Liberty view of run 9 fails for the same six ports, so it is not ready
for hand-off. The supply pins IOVDD, IOVSS, VDD and VSS are written as plain
signal inputs without arcs rather than as supply pins. The forwarded clocks
tx0_clk and tx1_clk carry only arcs from themselves, which OpenSTA drops with
a warning (Warning 1212, timing group from output port). Their generated
clocks then find no path from vclk, so the transmit data and strobes show a
setup slack near -5.3 ns at the slow corner that the chip does not have. The
transmit windows must be taken from :doc:`timing_tables` until the model
carries an arc from vclk to each forwarded clock. test_mode and scan_en have
no arcs, as expected, because the functional SDC holds them at 0.

flow/views_timing.tcl now deletes the two generated clocks, and the lanes'
output delays that name them, before it writes the model, so that each
forwarded clock is an output that vclk launches, as the lanes' data are;
the board's SDC then defines the clocks on the ports again. It also
rewrites the four supplies as pg_pins with the corner's voltage_map, and
scripts/views/supplies.sh checks them. This has been tried only on a model
written from the placed database, before the clock tree: there no port
lacks an arc, but the forwarded clocks' edge arcs carry values that say
nothing of a routed tree (a cell_fall of -1.5 ns on the falling edge), so
whether the model times the transmit windows correctly is open until the
views of a routed run are built with it.

Pad ring
--------

In run 9 the ring holds 67 signal pads and 17 supply pads, 22 on the west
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
corner, so that the chips and the timing generators clock their registers at
about the same time. In run 9 the insertion from the core_clk pin is 2.453 to
3.467 ns (mean 2.732 ns) at the slow corner and 0.997 to 1.475 ns (mean 1.113
ns) at the fast corner. At the slow corner the early end falls below the
window and the skew is 1.013 ns against 0.6 ns (see Targets not met).

start is shared by the four pattern generators of a card and launched by the
card on core_clk. At our pin it must be valid from 4.0 ns after a core_clk
edge until 2.0 ns after the next edge, and it is taken on that next edge.
Inside the chip the strobe passes three delay cells on its way to its capture
register (u_core/u_clock_reset/start_pulse), because without them hold would
fail at the top of the insertion window. In run 9 the register meets setup by
1.634 ns and hold by 1.389 ns at the slow corner, and by 2.001 and 1.735 ns at
the fast corner (report_checks from start, with
scripts/measure/load_timing.tcl and the sign-off parasitics of each corner).
Every chip therefore takes the strobe on the edge after launch, the same edge
as the timing generators, as long as the card delivers core_clk to all pads in
phase.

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

The lane figures of run 9 for every pin at both corners, and the clock
insertion and skews, are in :doc:`timing_tables`.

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

The sign-off run of run 9 found a static drop of 6.23 mV (0.519%) on VDD and
6.09 mV (0.507%) on VSS against the 3% limit, with ideal supplies at the four
VDD and four VSS bond pads at 1.20 V. The pads' own current is left out, and
IOVDD and IOVSS are not analysed because they feed no logic cell or macro.

Power in the same run is 69.65 mW on the testbench's workload (test=workload,
seed 3) in functional mode at the typical corner (1.20 V, 25 C). The pads take
34.93 mW of it and the clock network 14.84 mW, and leakage is 0.02 mW. The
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

.. list-table:: Scan chains in run 9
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

The 11,368 flops take 2,566 shifts to load, 102.64 us at 25 MHz. The lengths
are those that flow/scan_stitch.tcl stitched, and scripts/scan_shift_sim.sh
shifted all eight chains through run 9's netlist without an error.

Targets not met
---------------

Run 9 ended SIGNOFF FAIL. Its sign-off run left out drc, and the misses below
are those that the sign-off run and the project's own checks found on run 9,
except the Metal2 density rules, which drc found on run 8.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
   * - setup at the slow corner
     - 0 ns
     - -0.039 ns on one of 23,610 endpoints, an SRAM read into
       u_core/u_cmd_buffer/u_bank_b/read_data[27] (run 9)
   * - transmit window at the slow corner
     - 0.7 ns either side
     - 14 of 18 pins miss setup by up to 0.028 ns (tx1_strobe worst), hold
       is met on every pin (run 9)
   * - core_clk insertion and skew at the slow corner
     - 2.5 to 3.5 ns, skew 0.6 ns
     - 2.453 to 3.467 ns, skew 1.013 ns, earliest at
       u_core/u_host_link/u_input_fifo/read_valid (run 9)
   * - data slew at the slow corner
     - 0.595 ns
     - 0.622 ns on one pin, u_core/u_checker1/u_expected/u_macro/A_DIN[53]
       (run 9)
   * - capacitance at the slow corner
     - 300 fF
     - 314.5 fF on one pin, u_core/u_cmd_buffer/g_port[1].u_port/fanout4054/X
       (run 9)
   * - clock slew at the typical corner
     - 150 ps
     - 313 ps on 161 of 11,368 clock pins (run 9)
   * - Metal2 density (M2.j, M2Fil.h)
     - 35% over the chip, 25% in every 800 um window
     - 34.8% over the chip, five windows under 25% (worst 21.0%) (run 8,
       drc not run on run 9)

In run 9 the core_clk tree was balanced on wire estimates that read it 0.38 ns
slower than extraction at the median register and up to 0.59 ns slower on the
host link's branch, so that branch came out early. 98% of the registers lie
within 2.519 to 3.114 ns. On the transmit lanes the pads' 5% OCV (0.795 ns)
and their rise and fall difference (0.247 ns) leave 0.255 ns of the 1.4 ns
window for the chip. Setup plus hold slack is positive on every pin, so a
later clock edge by a few tens of picoseconds would centre most of them. The
fill step now gives 38.04% Metal2 over run 9's layout and 28.12% in its worst
window, but drc has not judged a layout filled this way.
