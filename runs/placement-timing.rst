Placement timing, runs 1 to 3
=============================

These runs took the full chip (TAGS = 28, outline fixed from the first
synthesis) through global placement, design repair, detailed placement and,
in run 2, the flow's setup and hold repair. Timing was read with
``make timing``, which loads the database, reads the functional SDC,
estimates parasitics from the placement and reports the slow corner with
ideal clocks.

Run 1
-----

Run 1 stopped after design repair and detailed placement. The worst core_clk
path ran from the command buffer's queue pointer through the port 1 queue
multiplexer into sequencer 1, 13.3 ns long::

  u_core/u_cmd_buffer/g_port[1].u_port/queue_read[1]$_DFFE_PN0P_/Q   0.518
  u_core/u_cmd_buffer/g_port[1].u_port/fanout7183/X (sg13g2_buf_1)   2.898
  u_core/u_cmd_buffer/g_port[1].u_port/_1609_/Y (sg13g2_nor2_1)      6.149
  u_core/u_sequencer1/tx_word[4]$_DFFE_PN0P_/D                      13.310
  slack                                                             -5.587

Design repair only fixes slew, capacitance and fanout, and it had built chains
of sg13g2_buf_1 cells of 0.6 to 1.2 ns each on the queue pointer's fanout.
Other long paths crossed the floorplan in the same way: sequencer 1 to the
expected store of port 1 (A_DIN at 13.0 ns), the receive FIFO read port to
the poll match of reorder buffer 1, and the host input FIFO through the
packet parser (the hclk to core_clk bound, -0.85 ns).

The fix was to let the flow repair setup after placement as well, which is
what the later stages do anyway, and to register the unit outputs that cross
the floorplan, so that the margin is kept after routing.

Run 2
-----

Run 2 added the flow's repair_timing after detailed placement. It removed 19
buffers, resized 190 cells and inserted 86 buffers and 96 hold buffers, for
0.1% more area.

.. list-table::
   :header-rows: 1

   * - path group
     - run 1 worst slack (ns)
     - run 2 worst slack (ns)
   * - core_clk, register to register
     - -5.59
     - -0.03
   * - hclk to core_clk bound (path delay)
     - -0.85
     - +1.31
   * - vclk
     - +0.97
     - +0.97
   * - hclk
     - +3.94
     - +3.95
   * - asynchronous (recovery)
     - +1.07
     - +1.06

core_clk is now within 0.03 ns of its 8.333 ns period, well inside 5%. The
last few endpoints are in reorder buffer 1's poll result and retire outputs
and sequencer 1's fetch address.

Three groups cannot be judged before the clock tree, and their misses here
are expected:

* The start strobe (core_clk, -2.70 ns at start_pulse). The strobe passes
  the input pad and the six-cell delay line, and is meant to meet the capture
  register after the 2.5 to 3.5 ns clock insertion that ideal clocks leave
  out.
* Receive capture (rx_clk0 and rx_clk1, -0.61 ns). The data pads' delay with
  2.5 ns input edges (2.38 ns) is counted, but the same delay on the rx_clk
  pad is not, because the clock is ideal at its port.
* Transmit windows (tx0_clk and tx1_clk, -4.2 ns). The forwarded clock is
  ideal at the output pin, so the 4 ns output pad delay shows on the data
  only. The window is closed by matching the two paths after the tree.

Hold after repair is +0.005 ns at the slow corner. The SRAM inputs need 0.74
ns of hold, which the repair met with buffers; hold at the fast corner and
on the built tree is for the clock tree stage.

Not run: clock tree, routing, extraction, the fast corner, DRC. The RTL of
both runs was the working tree at ea96ab0 while the sequencer's throughput
change was being made, so they show the floorplan and the timing structure,
not a landed netlist.

Run 3
-----

Run 3 is the landed RTL (commit f22b7de) on the outline that was fixed again
from its synthesis (commit e319042: core 2,056.80 x 2,056.32 um, die 2,818
um), built by ``make timing`` from a clean build folder. The unit outputs
that crossed the floorplan now come from registers, and the sequencer keeps
one word per vclk. Before repair the worst path was sequencer 1's fetch
address (-7.77 ns, through cmd_buffer's combinational fetch outputs). The
flow's repair removed 15 buffers, resized 234 cells and added 52 buffers.

.. list-table::
   :header-rows: 1

   * - path group
     - run 3 worst slack (ns)
   * - core_clk, register to register
     - -0.04 (cmd_word_valid in host_ctrl), three endpoints below zero
   * - hclk to core_clk and other bounds (path delay)
     - +2.82
   * - vclk
     - +2.42
   * - hclk
     - +3.83
   * - asynchronous (recovery)
     - +1.56
   * - hold, slow corner
     - +0.003

core_clk misses its 8.333 ns period by 0.04 ns, within 1%. The start strobe
(-2.83 ns), the receive capture (-0.61 ns) and the transmit windows (-4.22
ns) are the groups that only the built clock tree can judge, as in run 2.
Their totals make up the run's TNS except for 0.08 ns.

Placement spread the cells over 50% of the core before the tree (the floorplan
check projects 53.3% with the 17% the tree and repair add). The north-east
corner, where the transmit lanes sit, holds only their pin cells.
