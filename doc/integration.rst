Integration notes
=================

Baddeck-PG is handed over as a complete padded die, ``baddeck_pg``, about
2,818 um square, for the channel card's package and board. These notes give
what the card and the chip integration team need. The pin functions and the
register map are in the interface document, and the budgets behind the
figures here are in the specification.

Hand-off views
--------------

``make views`` builds every view from the routed database into build/views/.
The LEF and each corner's Liberty are abstracts that the flow writes in one
session per corner.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the full die with its pad ring
   * - LEF
     - the die outline with the bond pads as pins
   * - Liberty
     - pin timing at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners
   * - netlist
     - the final Verilog netlist, pads included
   * - SPEF
     - parasitics extracted from the final layout by the flow's rules
   * - SDC
     - one file per mode, func and shift

Pad ring
--------

The ring holds 84 pads, 67 for signals and 17 for supplies. The west and east
sides are listed from south to north, the north and south sides from west to
east. The pads of a side sit at one pitch, centred on the side's middle pad,
which on the north side is core_clk. In the order, [0] to [3] means bits 0, 1,
2 and 3 in turn.

.. list-table:: Pad order
   :header-rows: 1
   :widths: 8 12 80

   * - side
     - from
     - order
   * - west
     - south
     - host_out_ready, host_out_valid, host_out_data[0] to [7], IOVSS, IOVDD,
       host_in_data[0] to [7], host_in_valid, host_in_ready
   * - south
     - west
     - rx1_data[0] to [3], rx_clk1, rx1_strobe, rx1_data[4] to [7], VDD, VSS,
       rx0_data[0] to [3], rx_clk0, rx0_strobe, rx0_data[4] to [7]
   * - east
     - south
     - scan_en, test_mode, rst_n, VSS, VDD, IOVSS, IOVDD, IOVSS,
       tx0_data[0] to [3], tx0_clk, tx0_strobe, tx0_data[4] to [7], IOVDD
   * - north
     - west
     - hclk, IOVSS, IOVDD, VDD, VSS, IOVSS, VDD, VSS, start, core_clk,
       tx1_data[0] to [3], tx1_clk, tx1_strobe, tx1_data[4] to [7], vclk

The transmit pads and forwarded clocks are sg13g2_IOPadOut30mA, the host
outputs sg13g2_IOPadOut16mA and every input sg13g2_IOPadIn. Every output is
timed into 10 pF.

Supplies
--------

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

Static drop inside the die is held to 3% per rail.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source on the card
     - frequency
     - pad
   * - core_clk
     - card core clock, shared with the timing generators
     - 120 MHz
     - north, centre
   * - vclk
     - the card's timing reference
     - 100 MHz
     - north-east corner
   * - hclk
     - the card's host
     - 50 MHz
     - north, west end
   * - rx_clk0, rx_clk1
     - forwarded by the capture chip with the reply data, phase unknown
     - 100 MHz
     - south, in the middle of each receive lane
   * - tx0_clk, tx1_clk
     - generated on the chip from vclk, forwarded to the DUT
     - 100 MHz
     - in the middle of each transmit lane

The five input clocks may be mutually asynchronous. Each forwarded transmit
clock is vclk inverted, so the DUT samples its lane on the rising edge. The
windows at every pin are given in the specification, section Timing windows
at the pins.

Start strobe
------------

start is shared by the four pattern generators of a card and launched by the
card on core_clk. At our pin it must be valid from 4.0 ns after a core_clk
edge until 2.0 ns after the next edge, and it is taken on that next edge. The
card's timing generators take it on the same edge and present a core_clk
insertion of 3.0 ns. Ours is held between 2.5 and 3.5 ns at every register
and aimed at 3.0 ns, so a strobe lands in the same core_clk cycle in every
chip of the card. This assumes the card delivers core_clk to our pad and to
the timing generators' pins in phase.

A strobe starts each idle port that has a committed half, and is ignored by a
port that is running or has nothing committed. Each cycle in which start is
seen high counts as one strobe, so the card should drive it for one cycle.

Scan
----

Scan uses the host link pins. With test_mode high, scan input k is
host_in_data[k] and scan output k is host_out_data[k], for eight chains. Chains
0 to 3 are clocked by core_clk, chain 4 by vclk, 5 by rx_clk0, 6 by rx_clk1
and 7 by hclk, each from its own pad at 25 MHz during shift, with scan_en
high. test_mode also bypasses the reset synchronizers with rst_n and enables
every clock gate. The chain lengths are known after scan insertion and will be
given with the views. In functional use test_mode and scan_en must be tied
low.

Reset and bring-up
------------------

1. Run every clock and hold rst_n low. rst_n is asserted asynchronously and
   released through a synchronizer in each clock domain, so every clock must
   run for a few of its own cycles after the release. The link is ready when
   host_in_ready rises.
2. Set both port resets (CONTROL bits 0 and 1). Microcode can be written only
   while its port is in reset.
3. Load each port's microcode through MICROCODE_ADDRESS and MICROCODE_DATA.
   The address increments after each access.
4. Program TIMEOUT, QUARANTINE, POLL_VALUE and POLL_MASK for each port.
   TIMEOUT must be at least 64 cycles.
5. Release the port resets. Every tag is quarantined for QUARANTINE cycles on
   release, so the first reads wait that long for a tag (100 us at the
   reset value).
6. Send command packets for each port, then a commit packet per port.
7. Pulse start, or write START.
8. While a port runs, fill and commit its other half. It follows on without
   another strobe. Read HALF_STATUS to see which half is free, and empty the
   fail log with fail log read packets.

A port reset alone frees both of the port's halves and returns it to bank A,
so the batch must be sent again after it.

Not signed off
--------------

No synthesis, layout or sign-off run has been made yet, so none of the
targets is signed off and every figure in these notes is a target. The
figures with the least margin in the plan, which need checking first once
runs exist, are these:

* the transmit windows, where the forwarded-clock trim range is about 195 ps
  at slow corner
* the core_clk insertion window of 2.5 to 3.5 ns, which is a floor as well as
  a ceiling at every flop and SRAM clock pin
* the start strobe's input delay, which is sized from the timing report
* host input hold, which needs hclk insertion under about 2.2 ns at slow
  corner
* the sustained figures tx_word_pct and rx_beat_pct from the workload run
