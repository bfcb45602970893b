Baddeck-PG specification
========================

Baddeck-PG is the pattern generator of a memory tester's channel card. A card
carries four of them beside its timing-generator and capture chips. Each chip
takes test transactions from the card's host and turns them into vector words
for two DUT ports. It tags every read, files the DUT's out-of-order replies by
tag, retires the reads in issue order and compares them with the expected data
under a mask. Fails are logged and read back over the host link. The chip is
built flat in IHP SG13G2 as one level, ``baddeck_pg``, inside a ring of 84
pads.

What the host and the DUT see (pins, packets, registers, command and microcode
formats, reply frames, fail records and resets) is defined in the document
*Baddeck-PG interface*, and the signals between units in *Unit interfaces*.
This document does not repeat them.

Data flow
---------

The host link is a byte-wide valid/ready interface in each direction, clocked
by hclk. Host bytes cross into core_clk through an 8-entry asynchronous FIFO
and are parsed by host_ctrl. Configuration packets read and write the 32-bit
registers. Command packets write 64-bit words into the command buffer, which
is two 512x64 banks (A and B) with a 256-word half for each port in each bank.
A port runs one of its halves while the host fills the other, so the next
batch can be loaded without stopping the vector stream.

Each port has a sequencer. It reads a command (a header word and up to eight
beat words), picks one of four protocol programs from its 256x32 microcode
store and emits one vector word per instruction into the transmit FIFO. The
transmit lane sends one word per vclk cycle on 8 data pins and a strobe, with
a forwarded clock. A read first takes a free tag, which goes out in the vector
stream. Its expected words (32 data and 32 mask bits per beat) are written in
issue order into the port's 512x64 expected store, and the tag table keeps the
read's base address in that store and its beat count.

The DUT answers reads out of order and at variable latency. The receive lane
captures one byte per rx_clk cycle, finds frames by the strobe, reads the tag
from the frame header and assembles 32-bit beats, one per four rx_clk cycles.
Beats cross into core_clk through the lane's FIFO and are filed by
{tag, beat} in the two-port 256x32 reorder buffer, which holds up to 32 tags of
eight beats. Retirement follows issue order. When the oldest read has all its
beats, they are read out, each is paired with the expected word at the read's
base address plus the beat index, and the pair is compared under the mask.

A read's timer starts when its request word leaves the transmit lane, not when
the tag is taken, so a request held in the chip by a vclk stopped low is never
timed out (a vclk stopped high: interface, Transmit lane). The lane reports
this with a Gray-coded count of sent requests. A
read whose timer passes TIMEOUT at the head retires as a timeout fail. Every
retired tag, timed out or not, stays in quarantine for QUARANTINE cycles so
that a late or repeated reply is dropped and logged rather than filed under
the tag's next read (the tag protocol models found this case, see *Read-tag
protocol*). Every retire, timeout included, releases the read's expected
words, so a lost reply never shifts the comparison of later reads. Fail
records of both ports go through one arbiter into the shared 512x64 fail log,
which the host empties with fail log read packets.

A poll is a microcode branch on a DUT status read. The sequencer keeps the
poll read's tag and waits for beat 0 of that tag (not quarantined) at its
receive FIFO's read port. It then branches one way when the beat matches
POLL_VALUE under POLL_MASK and the other way when it does not, so the program
can read the status again. A poll whose tag times out takes its timeout
branch. Poll reads are never compared.

Halves and the start strobe
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each half is free, filling, committed or running, and a port fills and runs
its halves in the order A, B, A, B. A commit packet hands the filling half to
the port. A port sits idle until a start strobe (the start pin, or a write to
START) finds a committed half at its run bank, and that half then runs. When a
half ends and the next one is already committed, the port goes on with it at
once and without another strobe, so the vector stream does not pause at a
change of half. A strobe that finds the port running, or with nothing
committed, is ignored by that port. One strobe on the card's start line
therefore starts all four chips in the same cycle.

A command or commit that finds no free or filling half is rejected with an
error response and counted, and host_in_ready is never used to hold it off,
because that would block the other port and the fail log reads on the shared
link. A command that would run past the end of its half is rejected as well.
After any rejected command or commit, the port discards its filling half and
rejects its further packets up to and including the next commit. This keeps a
batch from running with one command missing, for example a write that was
rejected ahead of a read of the same address.

The change from one command to the next costs no cycle, because the next
command's header and first microinstruction are prefetched while the current
command runs.

Clocks, resets and crossings
----------------------------

All five source clocks are mutually asynchronous. The two forwarded transmit
clocks are generated from vclk on the output ports and have no registers.

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - source
     - period
     - contents
   * - core_clk
     - pad, north edge centre
     - 8.333 ns
     - everything between the lanes and the host link, all nine SRAMs
   * - vclk
     - pad, north-east corner
     - 10 ns
     - both transmit lanes and their forwarded clocks
   * - rx_clk0, rx_clk1
     - pads in the receive groups
     - 10 ns
     - capture, deframing and FIFO write side of each receive lane
   * - hclk
     - pad, west end of the north edge
     - 20 ns
     - host link pins and the outer sides of the host FIFOs
   * - tx0_clk, tx1_clk
     - generated from vclk on the output ports
     - 10 ns
     - forwarded clocks only

Every crossing is an asynchronous FIFO with Gray-coded pointers and two-flop
synchronizers, a Gray-coded count through two-flop synchronizers, or a reset
synchronizer. The start pin is not a crossing, because the card launches it on
core_clk (see the start strobe budget below).

.. list-table:: Crossings
   :header-rows: 1

   * - crossing
     - direction
     - width and depth
   * - host input FIFO
     - hclk to core_clk
     - 8 bits, 8 entries
   * - host output FIFO
     - core_clk to hclk
     - 8 bits, 8 entries
   * - transmit FIFO, per lane
     - core_clk to vclk
     - 12 bits (strobe, 8 data, burst-continues, frame-start and request
       marks), 16 entries
   * - receive FIFO, per lane
     - rx_clkN to core_clk
     - tag, beat index, 32-bit data and frame flags, 8 entries
   * - sent-request count, per lane
     - vclk to core_clk
     - Gray-coded, modulo 64
   * - underrun count, per lane
     - vclk to core_clk
     - Gray-coded, 16 bits
   * - dropped-beat count, per lane
     - rx_clkN to core_clk
     - Gray-coded, 16 bits
   * - resets
     - core_clk or rst_n to every domain
     - reset synchronizer per domain and lane

One reset pad, rst_n, is asserted asynchronously and released through a
synchronizer in each of the five domains, so for a few cycles after release
some domains run while others are still in reset. CONTROL adds a reset for
each port and for each lane. No interface accepts a transfer while the logic
behind it is in reset: host_in_ready stays low while either side of the host
input FIFO is in reset, the sequencer does not push into a transmit FIFO whose
read side is in reset, and a receive lane drops and counts beats while its
port's core side is in reset.

The soft resets do the following. The interface document, section Resets,
gives the complete rules.

.. list-table:: Soft resets
   :header-rows: 1

   * - reset
     - effect
   * - port N
     - Resets the port's sequencer, reorder buffer and checker, and both of
       its lanes with both sides of their FIFOs. Both of the port's halves
       become free and the port restarts at bank A. Its command and commit
       packets get an error while the reset is held. On release every tag is
       quarantined, so replies to reads sent before the reset are dropped as
       late.
   * - tx lane N
     - Resets the lane's vclk side and both FIFO pointers together. The
       sequencer drops the rest of its current command and starts again at
       the next one. The sent count returns to zero on both sides, and the
       timer of every outstanding read whose request was not sent starts at
       once, so those reads retire in order as timeouts and cannot hang
       retirement. The lane sends nothing until it sees a frame-start word.
   * - rx lane N
     - Resets the lane's rx_clkN side and both FIFO pointers together. The
       frame in progress is lost and its reads time out.

Units
-----

The cell counts below are estimates until the first synthesis. The shared
units come to about 7,400 cells and each port to about 13,000, about 33,400 in
all. If the first synthesis comes out far from this, the estimate is corrected
rather than the design padded.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - domain
     - memories
     - job
     - cells (est.)
   * - host_link
     - hclk, core_clk
     -
     - pin registers, host FIFOs
     - 1,200
   * - host_ctrl
     - core_clk
     -
     - packet parser, registers, responses, log read-out
     - 3,800
   * - cmd_buffer
     - core_clk
     - 2 x 512x64
     - banks, half states, host writes, fetch arbiter for both ports
     - 1,400
   * - sequencer (x2)
     - core_clk
     - 256x32 each
     - command fetch, microcode engine, poll wait, tag issue, expected writes
     - 4,000 each
   * - tx_lane (x2)
     - core_clk, vclk
     -
     - transmit FIFO, burst start, launch registers, forwarded clock, sent
       and underrun counts
     - 1,000 each
   * - rx_lane (x2)
     - rx_clkN, core_clk
     -
     - capture registers, deframer, beat assembly, receive FIFO, dropped
       count
     - 1,800 each
   * - reorder_buffer (x2)
     - core_clk
     - two-port 256x32 each
     - tag table, ready bits, issue-order queue, retire, timers, quarantine
     - 4,800 each
   * - checker (x2)
     - core_clk
     - 512x64 each
     - expected store, masked compare, fail records
     - 1,400 each
   * - fail_log
     - core_clk
     - 512x64
     - source FIFOs, arbiter, log pointers, lost count
     - 700
   * - clock_reset
     - all
     -
     - reset synchronizers, start capture and delay
     - 300
   * - scan_out_mux
     - hclk pins
     -
     - scan outputs onto host_out_data in test_mode
     - 10

The macros are five RM_IHPSG13_1P_512x64_c2_bm_bist, two
RM_IHPSG13_1P_256x32_c2_bm_bist and two RM_IHPSG13_2P_256x32_c2_bm_bist. Each
sits behind its own wrapper (sram_512x64, sram_256x32 and sram_2p_256x32), as
do the clock gates (clock_gate) and the synchronizers (sync_2ff and
reset_sync).

The number of outstanding tags per port, TAGS, is the parameter that moves the
size most. It sizes the tag table, the issue timestamps, the ready bits and
the issue-order queue. The reorder buffer macro holds 32 tags of eight beats,
so any value from 24 to 32 fits it. A larger value would need a tenth macro,
which the chip's set of nine does not allow, so the accepted range is 24 to
32.

Size at first synthesis
~~~~~~~~~~~~~~~~~~~~~~~

We synthesized the whole chip with the project's flow settings at three values
of TAGS and counted cells with scripts/unit_cells.py, which leaves out buffers
and tie cells as the sign-off size check does. Each reorder buffer costs about
200 cells a tag, and nothing else depends on TAGS.

.. list-table::
   :header-rows: 1

   * - TAGS
     - cells
     - registers
   * - 24
     - 31,895
     - 9,374
   * - 28
     - 33,503
     - 9,942
   * - 32
     - 35,529
     - 10,518

TAGS is therefore 28, the value nearest the planned 33,000 cells. The
silicon has 28 tags a port, and the rest of the documents use that figure.

Two later changes grew the chip. The sequencer's throughput change (eight-word
command queues and a four-word output queue) and the registered unit outputs
added 3,727 cells and 1,426 registers, so the RTL at commit f22b7de has 37,230
cells and 11,368 registers, 13% over the plan. We kept TAGS at 28, because
at 24 the chip would still be about 2,600 cells over and each port would lose
four tags of read rate. The counts by unit are:

.. list-table::
   :header-rows: 1

   * - unit
     - first synthesis
     - at f22b7de
     - registers at f22b7de
     - estimate
   * - host_link
     - 701
     - 717
     - 224
     - 1,200
   * - host_ctrl
     - 1,860
     - 1,906
     - 399
     - 3,800
   * - cmd_buffer
     - 2,380
     - 3,578
     - 1,268
     - 1,400
   * - sequencer (each)
     - 1,404 and 1,346
     - 1,877 and 1,913
     - 459
     - 4,000
   * - tx_lane (each)
     - 1,293
     - 1,390
     - 355
     - 1,000
   * - rx_lane (each)
     - 1,270
     - 1,328
     - 520
     - 1,800
   * - reorder_buffer (each)
     - 8,383
     - 8,526 and 8,484
     - 2,378
     - 4,800
   * - beat_checker (each)
     - 460
     - 895
     - 469
     - 1,400
   * - fail_log
     - 2,820
     - 2,822
     - 1,096
     - 700
   * - clock_reset and scan_out_mux
     - 94
     - 94
     - 19
     - 300
   * - chip
     - 33,503
     - 37,230
     - 11,368
     - 33,000

The reorder buffer is the largest unit because its tag table (beat count,
flags, expected base, read number, received bits and a 24-bit start time a
tag) is about 2,400 registers at 28 tags. The fail log's source FIFOs take
most of its cells. The first synthesis had 9,942 registers, about 40% more than the 7,000
first estimated, so the core area was fixed again from this synthesis (see
Floorplan).

Pipeline budgets
----------------

SRAM read path
~~~~~~~~~~~~~~

The SRAM clock-to-output time is the largest single delay in the chip. At the
slow corner with 5% OCV and 0.25 ns of setup uncertainty, the time left in an
8.333 ns cycle for the wire to the capture register and its setup is:

.. list-table::
   :header-rows: 1

   * - macro
     - clock to output, slow
     - with 5% OCV
     - left of 8.333 - 0.25 ns
   * - 512x64
     - 6.42 to 6.56 ns
     - 6.89 ns
     - 1.19 ns
   * - two-port 256x32
     - 5.25 to 5.39 ns
     - 5.66 ns
     - 2.42 ns
   * - 256x32
     - 5.13 to 5.26 ns
     - 5.52 ns
     - 2.56 ns

The 512x64 leaves about 1.2 ns, so every macro output goes straight into a
register placed at the macro's pins, with no logic in between. Each macro's
clock pin is kept level with or slightly ahead of its capture registers,
within the 0.6 ns core_clk skew budget.

Retire loop
~~~~~~~~~~~

The in-order retire check (head pointer, ready lookup, advance) must close in
one cycle, since the next retire depends on it. We keep the next head's tag
in a register, so the loop holds only the ready lookup (one bit of 32) and the
head pointer increment, well inside the 8.08 ns left after uncertainty. The
register is bypassed when a read is issued into the slot after the head in
the same cycle as a retire, because otherwise it would hold a stale tag.

Sequencer rate and burst start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A transmit lane takes one word per vclk cycle, which is 100 of every 120 core
cycles. A microinstruction carries a repeat count, so the beats of a read or
write stream out of one instruction at one word per core cycle. A taken JUMP,
or a POLL that jumps, costs at most two cycles without a word. The surplus is
only 20 core cycles per 100 vclk cycles, which refills the FIFO by 0.2 words
per vclk cycle.

This is too thin at the start of a burst. Take core edges at 3 + 8.333k ns.
The sequencer writes w0 to w2, takes a branch with two bubbles and writes w3
at 44.7 ns. A lane that started at once pops w0 to w2 at 20, 30 and 40 ns,
but w3 is visible on the vclk side only at 60 ns, so the lane underruns at
50 ns. The lane therefore starts a burst once four words are visible on its
side, or once the burst's last word (burst-continues clear) is in. Four words
are 40 ns of lane time. That covers one two-bubble branch (16.7 ns) and the
two vclk cycles that a new write pointer takes to cross (20 ns).

A request word in a burst that has not started must go out even when nothing
follows it, because a POLL may be waiting for the reply to that very request.
The lane therefore also starts a burst once a request word has been in its
FIFO for 32 vclk cycles (320 ns). That is about ten times the crossing, and
more than twice the longest gap that the sequencer leaves while words flow,
so a burst whose words keep coming still starts on four words. This gap comes
from a read that holds its request word until its eight expected words are
written while the checker reads a retire stream, about 16 core cycles
(133 ns).

The four-word start assumes that the sequencer keeps writing. A read that
opens a burst breaks that when its beat words come slowly, because its request
word waits until they are all written as expected words. When both ports
start on one strobe they share bank A, each gets every second fetch, and an
8-beat read's beat words take 16 core cycles (133 ns), while the six words
ahead of its request last the lane about 60 ns. While a read's beat words
are still coming, the sequencer therefore holds the fourth word of a new
burst. The lane cannot start before the beat words are in, and from then on
the words come at one per core cycle. Inside a burst that is already open only
the request word waits, and the words ahead of it keep the lane busy.

Branches between commands cost nothing, because the next command's header and
first instruction are prefetched. Without that, a stream of six-word requests
with a jump after each would take 8 core cycles (66.7 ns) per request against
60 ns of lane time. With it they take 6 cycles (50 ns). When both ports run
from the same bank, each keeps one word per vclk cycle only while its commands
average at least two vector words per command word.

Branches inside a burst are left to the programs, and the burst-start rule
does not help there. With N words between two-bubble branches the sequencer
needs (N + 2) x 8.333 ns for N x 10 ns of lane time, so a sustained burst
needs N of at least 10. A program that branches after every second word will
underrun.

Poll bound
~~~~~~~~~~

From the cycle that beat 0 of the poll's tag is at the receive FIFO's read
port to the cycle that the POLL instruction takes its branch is at most 8 core
cycles. The read port, the tag and value match and the branch condition
therefore sit in one pipeline of fixed depth, and neither end can be
pipelined away. The pipeline raises poll_result_valid in cycle 3 (the
receive lane's output register, the filing register and the match), and the
sequencer branches within 4 cycles of it, so the branch comes by cycle 7.
The unit testbenches check these counts, and the chip testbench bounds the
branch at the pins.

Start strobe
~~~~~~~~~~~~

The card launches start on core_clk. At our pin it is valid from 4.0 ns after
a core_clk edge until 2.0 ns after the next one, and it is captured on that
next edge. Our insertion is 2.5 to 3.5 ns and the input pad's rising delay is
only 0.13 ns at slow corner. Without help, hold at the 3.5 ns insertion
ceiling fails by about 1.4 ns (2.0 + 0.13 - 3.5 - 0.05).

A delay line is therefore placed between the start pad and its capture
register. Six sg13g2_dlygate4sd3_1 cells were planned from this estimate. With
the built tree (2.7 to 3.2 ns of insertion) the timing report gave setup
-0.80 ns at slow corner with six cells and hold slack of 3.5 ns, so the line
was cut to three cells (rtl/clock_reset.sv). Each cell takes about 1.1 ns at
slow corner and 0.3 to 0.6 ns at fast. In run 26 the capture register meets
setup by 2.034 ns and hold by 0.966 ns at the slow corner, and by 2.185 and
1.540 ns at the fast corner (scripts/measure/port_timing.tcl on the sign-off
parasitics). Hold at the slow corner is the smaller margin, because the late
core_clk insertion of 3.554 ns with OCV eats into the 2.0 ns that the card
holds the strobe. The strobe is still taken on the same edge as in the timing
generators, since no register is added.

Timing windows at the pins
--------------------------

Transmit lanes
~~~~~~~~~~~~~~

Each data bit and the strobe must change within ±0.7 ns of their lane's
forwarded-clock falling edge at the pins, into 10 pF. The forwarded clock is
vclk inverted and gated at the lane, so its falling edge comes from the same
vclk edge that launches the data. The 30 mA pad into 10 pF takes about 4.0 ns
at slow corner (4.11 ns rising, 3.91 ns falling) and 1.45 to 1.8 ns at fast.
With the launch register and 5% OCV on the paths that data and clock do not
share, the data reaches the pin 4.04 to 4.71 ns after the shared vclk point.

The forwarded-clock path (gate, trim delay and pad) of length c must then meet
two bounds: its early arrival 0.95c no sooner than 4.71 - 0.7 + u, and its
late arrival 1.05c no later than 4.04 + 0.7 - 0.05, where u is the clock's
setup uncertainty.

.. list-table:: Forwarded-clock path at slow corner
   :header-rows: 1

   * - uncertainty u
     - c at least
     - c at most
     - trim range
   * - 0.30 ns (3% of 10 ns)
     - 4.54 ns
     - 4.47 ns
     - none, 69 ps short with zero skew
   * - 0.05 ns
     - 4.27 ns
     - 4.47 ns
     - about 195 ps

The constraints compare each output with the falling edge that the same vclk
edge produces, by a multicycle of 0 for setup and -1 for hold from vclk to the
transmit outputs. The chip testbench asserts the same relation in every run:
a transmit data or strobe pin may change only at a falling edge of its lane's
forwarded clock, and a change at any other time (except while the lane is
held in reset) fails the run (tx_edge in tb/memory_device.svh).

The check compares the data with the forwarded clock that the same vclk edge
produced, so jitter and duty cycle are common to both and no clock period is
in the check. The forwarded clocks therefore carry 50 ps of uncertainty each
way, the same as the hold uncertainty, while 3% of the period applies to every
check that spans a clock period. Even so the margin is a few hundred
picoseconds, because the pads' rise and fall differ by 0.17 ns (0.35 ns at
fast) and OCV on the two pads alone takes about 0.4 ns of each side. The launch registers and the
forwarded-clock gate sit beside their pads, and after the tree the gate is
moved onto a leaf net of its launch registers. Three sg13g2_buf_2 between the
gate and its inverter trim the clock path into its range.

As built, the margin is not there at slow corner. After the tree of run 6,
measured one corner at a time (scripts/measure/lane_tables.tcl, placement
parasitics), every bit meets setup (+0.000 to +0.164 ns) but misses hold by
0.006 to 0.188 ns, and setup and hold slack of each bit add up to -0.02 to
-0.06 ns, so no trim centres it. The pads' 5% OCV on about 4.1 ns each
(0.41 ns per pad) and the 30 mA pad's rise and fall at 10 pF (about 4.17 ns
rising against 3.91 ns falling at slow corner before derating, 0.26 ns apart
against the 0.17 ns estimated above) take more of the 1.3 ns window than
planned. The fast corner passes
(offsets -0.41 to +0.64 ns).

Receive lanes
~~~~~~~~~~~~~

Data and strobe are valid from 2.5 ns before to 2.5 ns after the forwarded
rising edge at the pins. The capture registers sit at the pads. Hold at a
capture register is the 2.5 ns less the rx_clk branch from pad to register,
plus the data pad's own delay, less 5% OCV, the 50 ps hold uncertainty and the
register's hold time. That stays positive while the branch is under about
2.2 ns at slow corner. Setup then has the 2.5 ns plus the branch, less 0.30 ns
of uncertainty, and is not at risk. Capture clock skew within a lane is at
most 0.5 ns.

Host link
~~~~~~~~~

Host inputs are valid 9 ns after hclk and held 2 ns, and outputs must be valid
within 12 ns into 10 pF. Input hold needs hclk insertion under about 2.2 ns at
slow corner, and a delay goes on the inputs if the tree comes out longer. In
run 26 the inputs meet setup by 5.340 ns and hold by 1.147 ns at the slow
corner (1.602 ns of hold at fast), and the outputs meet setup by 4.126 ns at
the slow corner, so they use about 7.9 ns of their 12 ns.

Floorplan
---------

The core is square. Its size comes from the macros and the expected cell
area.

.. list-table:: Core and die
   :header-rows: 1

   * - item
     - value
   * - macros (five 512x64 at 0.150, two 256x32 at 0.049, two two-port
       256x32 at 0.096 mm2)
     - 1.042 mm2
   * - standard cells at synthesis (TAGS = 28, commit f22b7de), ABC's
       buffers removed and every register counted as its scan flop
     - 1.026 mm2
   * - standard cells after clock trees and repair (17% more)
     - 1.200 mm2
   * - core at 53% utilization, (1.042 + 1.200) / 0.53
     - 4.23 mm2, 2,056.80 x 2,056.32 um on the site and row grid
   * - each side: core ring 60 um, IO cell 180 um, bond pad and seal-ring
       offset 140 um
     - 380 um
   * - die, 2,057 + 2 x 380, rounded up to an even micron
     - 2,818 um square
   * - pad slots a side, 80 um pads between 180 um corner cells,
       (2,818 - 2 x 140 - 2 x 180) / 80
     - 27, against at most 22 used

The plan's first estimate was a 1,905 um core and a 2,665 um die, from about
7,000 scan flops. The first synthesis had 9,942 registers and set a 1,991 um
core. The sequencer's queues and the registered unit outputs then took the
cells to 0.55 mm2 more than that core allowed at 53%, so flow/outline.tcl was
fixed again from the synthesis at commit f22b7de (11,368 registers).

Utilization is standard cells and macros over the core area, measured on the
final layout without fill. The outline is fixed again from the first
synthesis's cell area.

.. list-table:: Regions
   :header-rows: 1

   * - region
     - contents
   * - north-east corner
     - vclk pad, both transmit lanes and their FIFO read sides
   * - north-west
     - command buffer banks A and B, pins facing the centre
   * - north centre
     - sequencer 1 and its microcode store, core_clk pad and clock root
   * - east centre
     - sequencer 0 and its microcode store
   * - west strip
     - host link registers and FIFOs, fail log beside them
   * - south strip
     - both receive lanes, capture registers at the pads
   * - south band
     - reorder buffers (pins up) above the receive strip, expected stores
       (pins down) above them, retire and compare logic between the two rows
   * - centre
     - host_ctrl, tag logic, fail log arbiter

An SRAM has all its pins on one long edge, which faces the logic that uses
them. Macros keep a 40 um halo and channels of at least 60 um between them.
The widest row, the two 784 um expected stores with their halos, takes about
1,730 um of the 2,057 um core. The floorplan script finds macros, pads and
pins by query from this table, and the placement density map and layout
picture refine it.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - clock
     - target
     - structure
   * - core_clk
     - insertion 2.5 to 3.5 ns from the pad at every flop and SRAM clock pin
       at slow corner, with skew under 0.6 ns
     - placed trunk from the north pad to regional taps, sized delay at the
       root, mean aimed at 3.0 ns, leaves by clock tree synthesis
   * - vclk
     - skew 0.5 ns
     - short local tree in the north-east corner
   * - hclk
     - skew 0.5 ns
     - short local tree in the west strip
   * - rx_clk0, rx_clk1
     - capture skew 0.5 ns per lane, branch under about 2.2 ns
     - local tree in the receive strip

core_clk feeds about 10,300 registers and eleven SRAM clock pins (nine
SRAMs, two of them with two ports) spread over the die, and its insertion
window is a floor as well as a ceiling. The tree is built in these steps
(flow/clock_gates.tcl, flow/cts.mk, flow/cts_post.tcl and
flow/clock_fanout.tcl):

1. Before the tree, every clock gate is moved to the register nearest the
   median of the registers it gates. The placer had put the gates near their
   enable logic, up to 285 um from their registers.
2. Clock tree synthesis builds every tree with leaf clusters of 8 sinks (the
   kit's fanout limit), 100 um cluster diameter and trunk buffers every
   200 um. At 100 um the tree was 16 levels deep and reached 3.69 ns.
3. Each transmit lane's nine launch registers and its forwarded-clock gate
   get a branch of their own (see Transmit lanes).
4. Any clock net left with more than 8 loads is split by position behind
   buffers of its own, and every gated tree's root buffer more than 20 um
   from its gate is moved beside the gate, since the gate (sg13g2_slgcp_1)
   is a size 1 cell.
5. The tree builder balances each gated subtree on its own, and the SRAMs
   on a tree of their own, so after it core_clk spreads over about 1 ns. A
   balancing pass then walks the tree from the root and puts a delay cell
   (sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd1_1, sg13g2_buf_2 or
   sg13g2_buf_1) ahead of the highest clock gate, buffer or SRAM clock pin
   whose whole subtree is early, until every pin is within 0.45 ns of the
   latest one. The cells' delays in that pass are their measured ones at
   slow corner (0.23 ns for sg13g2_dlygate4sd1_1, 0.14 ns for
   sg13g2_buf_2).
6. Delay cells go between the core_clk pad and the tree's root until the
   middle of the window is within 0.15 ns of 3.0 ns. After balancing the
   window already sits there, so the count can be zero.

Only then are the constraints read again and timing repaired, so that port
budgets count from the built tree. Repair first buffers every net longer
than 200 um, so that no weak cell drives a long wire, with the test pins'
case analysis lifted so that the scan enable and test mode trees are
buffered too. The estimates use wire capacitance fitted to extraction
(flow/parasitics.tcl, runs/run9.rst). After global routing, SRAM outputs
with a load beyond 60 um get a buffer at the pin, timing is repaired twice
on global-route parasitics, and detailed routing starts only when that
estimate meets setup and hold at both corners with no slew, capacitance or
fanout miss (flow/grt_gate.tcl).

.. list-table:: Clock trees after clock tree synthesis (placement parasitics, no derate)
   :header-rows: 1

   * - clock
     - slow corner
     - fast corner
   * - core_clk insertion
     - 2.658 to 3.180 ns, mean 2.908 ns, skew 0.522 ns
     - skew 0.369 ns
   * - vclk
     - 1.388 to 1.658 ns, skew 0.270 ns
     - skew 0.156 ns
   * - hclk
     - 1.339 to 1.489 ns, skew 0.150 ns
     - skew 0.123 ns
   * - rx_clk0, rx_clk1 capture registers
     - skew 0.040 and 0.034 ns
     - skew 0.024 and 0.027 ns

These figures come from scripts/measure/clock_insertion.tcl on the database
after the tree of run 4, before routing. The routed figures are in runs/.

Modes and test
--------------

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - clocks
     - test_mode, scan_en
   * - func
     - core_clk 120 MHz, vclk, rx_clk0 and rx_clk1 100 MHz, hclk 50 MHz
     - low
   * - shift
     - every domain at 25 MHz from its own pad
     - high

Every register is a scan flop (sg13g2_sdfrbpq), and the chains follow the
clock domains so that none crosses a clock. test_mode bypasses the reset
synchronizers with rst_n and enables every clock gate. Clock gates are
sg13g2_slgcp_1 behind the clock_gate wrapper, on register groups with a
common enable (tag tables, FIFO storage, configuration and counters).

.. list-table:: Scan chains
   :header-rows: 1

   * - chain
     - clock
     - scan in, scan out
   * - 0 to 3
     - core_clk
     - host_in_data[0] to [3], host_out_data[0] to [3]
   * - 4
     - vclk
     - host_in_data[4], host_out_data[4]
   * - 5
     - rx_clk0
     - host_in_data[5], host_out_data[5]
   * - 6
     - rx_clk1
     - host_in_data[6], host_out_data[6]
   * - 7
     - hclk
     - host_in_data[7], host_out_data[7]

Power
-----

The core ring and grid are on TopMetal1 and TopMetal2, and signals stay on
Metal1 to Metal5. The SRAM supply pins (VDD!, VDDARRAY! and VSS!) are vertical
Metal4 columns, parallel to TopMetal1, so TopMetal1 straps would cross none of
them. Each macro therefore gets a grid of horizontal Metal5 straps across its
columns, tied up to the main grid. Those straps take the Metal5 tracks over
the macros, the only layer where a signal could cross one, so signals are
routed round the macros through the channels. Static drop is at most 3% per
rail, fed from the supply pads. The chip is one level, so the whole 3% belongs
to it.

Sign-off names
--------------

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - level
     - baddeck_pg
   * - modes
     - func, shift
   * - clocks
     - core_clk, vclk, rx_clk0, rx_clk1, hclk, tx0_clk, tx1_clk
   * - figures
     - tx_word_pct and rx_beat_pct, printed by the testbench's workload run
       as FIGURE lines and read by sign-off as bench_tx_word_pct and
       bench_rx_beat_pct, both 100

The interface document defines both figures, in section Counters and figures.

Verification plan
-----------------

The self-checking chip-level testbench is written from this specification and
the interface document, independently of the RTL. It checks
every response, vector word and fail record against its own model of the
interface. The 8-cycle poll bound cannot be seen at the pins, so the
testbench bounds the branch there (250 ns from the status beat to the marker
that follows the branch) and the unit testbenches check the cycle counts.
The sign-off command takes at most twelve runs, so each run below groups
several cases.

.. list-table:: Testbench runs
   :header-rows: 1

   * - run
     - covers
   * - test=registers
     - register reset values and access, unknown bytes, ERROR_COUNT,
       microcode access in and out of port reset, every status code and
       their priority, a rejected command and its discarded batch, the
       256-word half, start strobe rules, a change of half with no pause, a
       commit ahead of a slow port, host_out_valid held while the host is
       not ready
   * - test=bursts (two seeds)
     - bursts of 1 to 8 beats on both ports, masked compares and injected
       mismatches read from the fail log, writes started after idle at six
       core_clk phases with no underrun, six-word read requests back to back
       with no idle vclk cycle, a sweep of reply latencies across the retire
       cycle, one port's commands written into the bank that the other port
       streams 80 read requests from, with no idle vclk cycle
   * - test=workload
     - 8-beat writes and compare reads on both ports with replies out of
       order, prints FIGURE tx_word_pct and FIGURE rx_beat_pct and gives the
       activity for power. RETIRED_COUNT is read while it counts and must
       lie between the reads that had surely retired and those that could
       have, and writes to the read-only counters meanwhile must get 0x06
       and change nothing
   * - test=tags
     - every tag outstanding, duplicate, overrun, cut, late and unexpected
       beats, quarantine, 40 reads with one reply lost, copies of a reply
       after its read retired, the last beat in the timeout cycle, reads
       into an empty queue, the fail log full and its lost count, a copy of
       a beat swept across the retire of its read (one record each, a
       duplicate before and late after), the fail log read in pieces while
       both lanes keep it full (every beat read or counted lost, in order)
   * - test=poll
     - a poll with other reads outstanding whose data meet the mask, a device
       that answers busy, busy, ready, rx_clk0 stopped during a poll, rx_clk1
       stopped inside a frame
   * - test=chip_reset
     - rst_n inside a command packet and during a log read, release with a
       packet waiting, rst_n asserted and released while the device sends
   * - test=port_reset
     - each port reset with every tag out and a device latency longer than
       the reset, at word 11 of a 33-word write, the halves freed, and a new
       batch in the first cycles after release, followed by PORT_STATUS
       (every tag in quarantine) and both lane counters (zero)
   * - test=lane_reset
     - each transmit lane reset at word 11 of a write burst after an
       underrun, each receive lane reset inside a frame after a cut frame,
       each lane counter read as zero right after its release, the first
       frame taken after release, and each receive lane released inside a
       frame
   * - test=clocks
     - vclk stopped for longer than TIMEOUT plus QUARANTINE, a transmit lane
       reset while reads wait behind the stopped vclk, UNDERRUN_COUNT and
       DROPPED_COUNT read while they count
   * - test=read_programs
     - a read with beat words whose program jumps back to its first word
       (a new tag and expected words on every pass, stalls while no tag is
       free, mismatches filed under the right read), EMIT source 3 in reads
       of 1 to 8 beats and in a read without beat words
   * - test=burst_start
     - a poll whose two-word request leaves its burst open, answered on one
       port and lost on the other (match and timeout branches), both ports
       started by one strobe with an 8-beat read with beat words first, and
       two 8-beat reads in one open burst, the second from the burst's
       twelfth word, each with no underrun

Every reset is tested in the middle of traffic and with an access in the
first cycle after it ends. The core_clk and hclk domains can be reset only by
rst_n, so their cases are cases of rst_n. The vclk domain is reset
one transmit lane at a time by its CONTROL bit, and each rx_clk domain by its
receive lane's bit. In the table, a case is named by its step in the run's
log.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - run
     - in mid-traffic
     - access in the first cycle after
   * - rst_n
     - chip_reset
     - traffic, and rst_n in the middle of a command packet (both ports
       running)
     - rst_n released while a register read waits
   * - core_clk domain
     - chip_reset
     - traffic, and rst_n in the middle of a command packet (sequencers,
       reorder buffers and the packet parser busy)
     - rst_n released while a register read waits (its bytes reach the
       parser as the input FIFO's core side leaves reset)
   * - hclk domain
     - chip_reset
     - rst_n while a fail log read streams out (bytes on host_out_data)
     - rst_n released while a register read waits (host_in_valid is high
       when host_in_ready first rises)
   * - vclk domain
     - chip_reset
     - traffic, and rst_n in the middle of a command packet (both transmit
       lanes sending)
     - bring-up, in this and every other run: both forwarded clocks must
       start on the same vclk edge after rst_n
   * - rx_clk0 and rx_clk1 domains
     - chip_reset
     - rst_n asserted and released while the device still sends
     - the same step: every beat taken after the release must be dropped as
       late
   * - port 0, port 1
     - port_reset
     - port N reset with 28 tags out, in a write burst
     - port N released, with a batch in the first cycle after
   * - tx lane 0, tx lane 1
     - lane_reset
     - tx lane N reset inside a 33-word write
     - the same step: the next read waits in the sequencer and must be the
       first word after release, and UNDERRUN_COUNT is read right behind the
       release
   * - rx lane 0, rx lane 1
     - lane_reset
     - rx lane N reset inside a frame
     - rx lane N: frames sent as its reset ends (the earliest frame taken,
       and one 20 ns later that must be taken), and rx lane N released inside a
       frame

The last of these checks what the interface document says of a release
inside a frame: the lane reads the tail as frames of its own. That is a known
weakness of the receive lane, kept as it is, and the check fails if the
lane changes.

The outcomes that cannot be seen at the pins are checked by the unit
testbenches: a commit and a start strobe in one cycle, and a commit in the
last fetch cycle of the running half (cmd_buffer), a poll's status beat in
the cycle of its timeout (reorder_buffer), and a clear of the lost count or
a fail log read in the cycle of an arriving record (fail_log, whose cycle
model must meet each of these at least once).

The tag protocol is model-checked in Murphi before its RTL is written, and
``make model`` runs the models outside CI. The tag protocol document gives
the models, what they found and what they leave out, and each counterexample
becomes a testbench case.

Each unit also has its own testbench, run by tests/unit/run.sh. The sign-off
command runs the chip-level testbench on the RTL and on both netlists, and
scores it against mutants from the first landing whose testbench passes and
for coverage from RTL freeze on.

The project's own scripts cover what the sign-off command does not measure.
``make measure`` runs all but the last on the final layout.

.. list-table:: Own checks
   :header-rows: 1

   * - check
     - script
   * - scan shift through all eight chains of a database's netlist
     - scripts/scan_shift_sim.sh
   * - no control output unknown after reset, four-state in Icarus, on the
       RTL or a netlist
     - scripts/measure/reset_x_sim.sh
   * - core_clk insertion spread at every flop and SRAM clock pin, vclk and
       hclk skew, receive capture skew, at either corner
     - scripts/measure/clock_insertion.tcl
   * - each transmit pin's offset from its forwarded clock and each receive
       pin's setup and hold margin at its capture register, per lane and
       corner
     - scripts/measure/lane_tables.tcl
   * - core squareness and utilization
     - scripts/measure/core_shape.tcl
   * - antenna ratios of the final GDS under a strict copy of the kit's
       antenna deck, in which a diffusion protects a gate only from the metal
       where it joins the net upwards (limit 200, ratios up to 220 allowed)
     - scripts/measure/strict_antenna.sh
   * - floorplan, pin sides, macro orientation, scan chains and routing
       layers of the placed design (in CI)
     - scripts/check_floorplan.sh

Each was seen to fail on a bad input kept under tests/cases/.

The strict antenna check is needed because the SRAM abstracts carry no
antenna figures, so the sign-off command's antenna check cannot see the nets
into and out of the SRAMs, and the kit's own deck counts a gate as protected
once any diffusion joins its net on any layer. One long net gives a marker at
every metal level above the first that fails, because the ratios are
cumulative. ``tests/cases/antenna/make_bad_gds.py`` draws its test layouts.
``bad.gds`` and ``late_diode.gds`` must fail, and ``good.gds`` and
``marginal.gds`` must pass.

RTL freeze
----------

The RTL was frozen at commit ea99705, after the start delay line was cut to
three stages from the timing report of the first clock tree, and coverage runs
in CI from there on. A later change to rtl/ needs a reason from a timing or
layout report, a review or a failing test, and is recorded with that reason in
runs/ or the review table. Five defects, each with a test that fails before
its mend, opened it once since (commits 351a2b8, daca7a1, 6fefc4f and
21af478). Line and branch coverage are now 99.75% and 98.81% (run 26).
