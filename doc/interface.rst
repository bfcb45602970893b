Baddeck-PG interface
====================

This document gives everything that is visible at the chip's pins and through
its registers: the pins, the host packets, the register map, the command and
microcode formats, the vector and reply formats, the fail log, and what every
reset does. A testbench or a driver can be written from it alone. All
multi-byte fields on the host link are little-endian, and every time in clock
cycles counts core_clk cycles unless another clock is named.

Pins
----

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - clock
     - function
   * - core_clk
     - in
     -
     - core clock, 120 MHz
   * - vclk
     - in
     -
     - vector clock for both transmit lanes, 100 MHz
   * - hclk
     - in
     -
     - host link clock, 50 MHz
   * - rx_clk0, rx_clk1
     - in
     -
     - forwarded receive clocks, 100 MHz, phase unknown
   * - rst_n
     - in
     - async
     - chip reset, active low
   * - test_mode
     - in
     - static
     - scan test mode
   * - scan_en
     - in
     - static
     - scan shift enable, only used with test_mode high
   * - start
     - in
     - core_clk
     - start strobe shared by the chips of a card
   * - host_in_data[7:0], host_in_valid
     - in
     - hclk
     - host to chip bytes
   * - host_in_ready
     - out
     - hclk
     - chip accepts a byte
   * - host_out_data[7:0], host_out_valid
     - out
     - hclk
     - chip to host bytes
   * - host_out_ready
     - in
     - hclk
     - host accepts a byte
   * - txN_data[7:0], txN_strobe
     - out
     - vclk
     - vector word of transmit lane N
   * - txN_clk
     - out
     - vclk
     - forwarded clock of lane N
   * - rxN_data[7:0], rxN_strobe
     - in
     - rx_clkN
     - reply bytes of receive lane N

A byte moves on the host link at a rising edge of hclk where valid and ready
are both high. Valid never depends on ready. Once high, host_out_valid stays
high with the same byte until the byte moves. host_in_ready is low while either
side of the host input FIFO is in reset, so no byte is taken by logic that is
in reset.

In test_mode, host_in_data[k] is scan input k and host_out_data[k] is scan
output k (k = 0 to 7). The scan chains follow the clock domains: chains 0 to 3
are core_clk, 4 is vclk, 5 is rx_clk0, 6 is rx_clk1 and 7 is hclk.

Host packets
------------

The host sends packets as byte streams. The first byte holds the opcode in
bits 7:4 and a port number or zero in bits 3:0. The chip answers every packet
with exactly one response, in packet order. The first byte of a response is
the packet's first byte with bit 7 set.

.. list-table::
   :header-rows: 1

   * - packet
     - bytes from the host
     - response
   * - register write
     - 0x10, address, data (4 bytes)
     - 0x90, address, status
   * - register read
     - 0x20, address
     - 0xA0, address, status, data (4 bytes)
   * - command for port p
     - 0x30+p, n, n words of 8 bytes (n = 1 to 9)
     - 0xB0+p, status
   * - commit for port p
     - 0x40+p
     - 0xC0+p, status
   * - fail log read
     - 0x50, count (1 to 255)
     - 0xD0, m, m records of 8 bytes
   * - any other first byte
     - that byte alone
     - 0xF0, the byte

The chip takes no further packet bytes while it sends a response, so a host
must read responses to keep its packets flowing. No port's state ever holds
the link. A fail log read returns m records, where m is the smaller of count and the
number of records in the log, and removes them from the log. An unknown first
byte is dropped on its own, so the parser looks for a packet at the next byte.

Every response other than 0x00 and every unknown byte increments ERROR_COUNT.
A fail log read with count 0 gets the response 0xD0, 0. A command packet with
n = 0 gets status 0x05 as soon as its n byte is in, and no words follow it. A
command packet whose n is above 9, or not the header's length, is checked once
its header word is in, and all its n words are then read and dropped before
the 0x05 response.
Where several status codes apply, the first of 0x02, 0x04, 0x01, 0x05 and
0x03 is given.

.. list-table:: Status codes
   :header-rows: 1

   * - code
     - meaning
   * - 0x00
     - done
   * - 0x01
     - no free or filling half for the port (command or commit)
   * - 0x02
     - the port is in reset (command, commit)
   * - 0x03
     - the command does not fit in the filling half
   * - 0x04
     - discarded, because an earlier command or commit of this batch was rejected
   * - 0x05
     - bad length (n is 0, above 9, or not the length that the header gives)
   * - 0x06
     - no such register, or a write to a read-only register
   * - 0x07
     - microcode access while the port is out of reset

Registers
---------

Registers are 32 bits wide at byte addresses that are multiples of four. A read
of an unused address returns zero with status 0x06. Fields not listed read as
zero and ignore writes.

.. list-table:: Chip registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0xBADD0100
     - device and revision
   * - 0x04
     - CONTROL
     - RW
     - 0
     - [0] port 0 reset, [1] port 1 reset, [2] tx lane 0 reset, [3] tx lane 1
       reset, [4] rx lane 0 reset, [5] rx lane 1 reset
   * - 0x08
     - START
     - WO
     -
     - writing [0] = 1 acts as one start strobe; reads as zero, status 0x00
   * - 0x0C
     - HALF_STATUS
     - RO
     - 0
     - [1:0] half A0, [3:2] B0, [5:4] A1, [7:6] B1 (0 free, 1 filling, 2
       committed, 3 running); [8] port 0 fill bank, [9] port 0 run bank, [10]
       port 1 fill bank, [11] port 1 run bank (0 = A, 1 = B); [12] port 0
       discarding, [13] port 1 discarding
   * - 0x10
     - ERROR_COUNT
     - RW
     - 0
     - error responses and unknown bytes; any write clears it
   * - 0x14
     - LOG_STATUS
     - RW
     - 0
     - [9:0] records in the fail log, [31:16] records lost, held at 0xFFFF; any write clears the lost count
   * - 0x18
     - MICROCODE_ADDRESS
     - RW
     - 0
     - [7:0] word address, [8] port
   * - 0x1C
     - MICROCODE_DATA
     - RW
     -
     - reads or writes the microcode word at MICROCODE_ADDRESS, then
       increments the word address

.. list-table:: Port registers, at 0x40 for port 0 and 0x60 for port 1
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - TIMEOUT
     - RW
     - 12000
     - [23:0] cycles from a request leaving the lane to its timeout, at
       least 64
   * - 0x04
     - QUARANTINE
     - RW
     - 12000
     - [23:0] cycles that a retired tag stays out of use
   * - 0x08
     - POLL_VALUE
     - RW
     - 0
     - value that a poll's status beat is matched against
   * - 0x0C
     - POLL_MASK
     - RW
     - 0
     - bits of the status beat that take part in the match
   * - 0x10
     - PORT_STATUS
     - RO
     - 0x700
     - [5:0] tags outstanding, [11:6] tags in quarantine, [12] running, set
       while a half of the port is running (state 3 in HALF_STATUS)
   * - 0x14
     - UNDERRUN_COUNT
     - RO
     - 0
     - [15:0] vclk cycles in which the lane had a burst open and no word
   * - 0x18
     - DROPPED_COUNT
     - RO
     - 0
     - [15:0] beats the receive lane dropped (FIFO full or port in reset)
   * - 0x1C
     - RETIRED_COUNT
     - RO
     - 0
     - [31:0] reads retired, timeouts included; returns to zero at a port
       reset

PORT_STATUS reads 28 tags in quarantine after rst_n (0x700), because the
release of any port reset quarantines every tag, and 0x700 while a port reset
is held. UNDERRUN_COUNT and
DROPPED_COUNT count in the lane's own clock and are read
through a Gray-coded synchronizer, so a read while they count returns a value
that the counter held within the last few cycles, never a torn one. Both wrap
at 16 bits, and both return to zero while their lane is held in reset by
rst_n, the port reset or the lane's own bit in CONTROL.

Every other register is read in one core_clk cycle. A read of RETIRED_COUNT,
PORT_STATUS, HALF_STATUS or LOG_STATUS while the hardware changes it returns
the value of the cycle in which the read is served, with all of its fields
from that cycle. No register is cleared by a read. A write to a read-only
register gets status 0x06 and changes nothing, so a count goes on as if the
write had not been sent.

The microcode of a port can be read and written only while that port is held
in its port reset, otherwise the access gets status 0x07 and changes nothing,
and a refused read returns zero.
Register TIMEOUT, QUARANTINE, POLL_VALUE and POLL_MASK can be changed at any
time and act from the next cycle.

Command buffer
--------------

Commands are held in two 512x64 banks, A and B. Words 0 to 255 of each bank
are port 0's half and words 256 to 511 are port 1's, which gives four halves
(A0, B0, A1, B1). Each half is free, filling, committed or running. A port
fills its halves in the order A, B, A, B, and runs them in the same order.

A command packet for port p goes to the port's fill half. If that half is
free it becomes filling. The words are written from the start of the half in
arrival order. A commit packet turns the filling half into committed and
moves the fill bank to the other half. A commit with no filling half gets
status 0x01 and, as an exception to the rule below, starts no discarding,
because there is no batch to protect and the host's next batch is unrelated.

A command packet is rejected when the fill half is committed or running
(status 0x01), when its length is wrong (0x05), or when it would run past the
half's 256 words (0x03). After any rejected command or commit, the port
discards its filling half, which becomes free again, and rejects every
further command packet of that port with 0x04 up to and including the next
commit packet, which gets 0x04 as well. Then the port accepts commands again.
A rejection with 0x02 does not start this discarding, because the port
reset frees the halves anyway. HALF_STATUS shows the discarding state. This
keeps a batch from running with
a command missing (for example a write that was rejected before a read of the
same address).

A port is idle until a start strobe, from the start pin or register START,
finds a committed half at its run bank. That half then runs. When it ends, the
port continues with the next half at once if it is committed, without another
strobe. If it is not, the port is idle again and waits for the next strobe. A
strobe that finds a port running, or with nothing committed, is ignored by
that port. Every core_clk cycle in which the start pin is sampled high is one
strobe, so a pulse longer than a cycle acts as several. This way the four chips of a card start together on one strobe,
and the vector stream does not pause at a change of half.

A half is running from the strobe until its last word has been read from the
bank, which is at most nine command words ahead of the command that the
sequencer runs, and is free after that.

Command format
--------------

A command is one header word and up to eight beat words.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - program
     - microcode program, which starts at word 64 x program
   * - 2
     - read
     - the command is a read and takes a tag
   * - 3
     - poll
     - the read is a poll: its status beat is matched, never compared
   * - 6:4
     - beats
     - number of beats minus one (1 to 8 beats)
   * - 7
     - data
     - beat words follow the header (n = beats + 1), else n = 1
   * - 15:8
     - opcode
     - DUT opcode byte, sent by the EMIT source OPCODE
   * - 31:16
     -
     - zero
   * - 63:32
     - address
     - DUT address, sent by the EMIT source ADDRESS

For a write, beat word k holds the write data of beat k in bits 31:0. For a
read, beat word k holds the expected data of beat k in bits 31:0 and its mask
in bits 63:32. A read with data clear retires without a compare. A poll is a
read with poll set and data clear. Beat k of a read fails when
(data xor expected) and mask is not zero.

Microcode
---------

Each port has a 256x32 microcode store with four programs at words 0, 64, 128
and 192. The sequencer runs one instruction per cycle and each EMIT puts one
vector word per cycle into the transmit FIFO, stalling while the FIFO is
full. A read takes its tag before its first instruction runs, stalling while
no tag is free. Its request word and its source 3 words wait until all of its
beat words have come from the command buffer and are written as expected
words. While those beat words are still coming, the read also holds the
fourth word of a burst (counted from the word after one with burst continues
clear, or from a reset), so the lane never starts a burst that the request
word would then leave short.

.. list-table:: Instructions
   :header-rows: 1

   * - opcode [31:28]
     - name
     - operation
   * - 0
     - END
     - the command is done and the next command starts in the next cycle
   * - 1
     - EMIT
     - emit vector words (fields below)
   * - 2
     - JUMP
     - continue at word [7:0] of the store
   * - 3
     - POLL
     - wait for the poll result: on a match continue with the next
       instruction, on a mismatch jump to [7:0], on a timeout jump to [15:8]
   * - 4
     - WAIT
     - emit nothing for [15:0] + 1 cycles

.. list-table:: EMIT fields
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 27:24
     - source
     - 0 immediate [7:0], 1 tag, 2 address bytes (byte 0 first), 3 beat data
       bytes from bits 31:0 of the beat words, which a read sends as its
       expected data (beat 0 byte 0 first, 0x00 once the command has no beat
       word left); word k of the instruction sends byte k mod 4, and source 3
       takes a new beat word at each byte 0; 4 opcode, 5 beats minus one
   * - 23
     - strobe
     - value of the strobe pin for these words
   * - 22
     - continues
     - burst-continues mark on every word but the last of this instruction
   * - 21
     - continues_last
     - burst-continues mark on the last word of this instruction
   * - 20
     - frame_start
     - frame-start mark on the first word of this instruction
   * - 19
     - request
     - request mark on the last word of this instruction
   * - 18
     - repeat_beats
     - repeat 4 x beats times (for beat data), else use [15:8]
   * - 15:8
     - repeat
     - number of words minus one
   * - 7:0
     - immediate
     - byte for source 0

A taken JUMP or a POLL that jumps costs at most two cycles without a word. The
change from one command to the next costs none, because the next command's
header and first instruction are fetched while the current one runs. When
both ports run from the same bank, each keeps one word per vclk cycle only
while its commands average at least two vector words per command word. A read's
program must put the request mark on exactly one word, the last word of the
request, and a write's or a non-read's program puts it on none.

A JUMP or POLL branch to a read program's first word starts a new read of the
same command, because the old tag has retired or is about to. The new read
takes a new tag, writes the command's expected words again and issues again,
and its source 3 words start again at beat 0. This is how a poll reads the
status again after a mismatch. Which free tag a read takes is not specified. A
branch to the first word before all of the read's expected words are written
starts no new read. That cannot happen behind the read's request word, which
waits for them.

Each port also keeps the poll condition in a fixed pipeline. From the cycle
that beat 0 of the poll's tag is at the receive FIFO's read port to the cycle
that the POLL instruction takes its branch is at most 8 cycles. Only beat 0 of
the poll's own tag counts, and only when the tag is not quarantined, so the
replies of other reads never satisfy a poll. A poll whose tag times out takes
the timeout branch. A poll result that comes before the POLL instruction is
reached is held for it, so the POLL then takes the match or mismatch branch at
once.

Transmit lane
-------------

A vector word is 8 data bits, the strobe and three marks (burst continues,
frame start, request). The lane sends one word per vclk cycle. It starts a
burst when four words are in its FIFO or the burst's last word (burst
continues clear) is in, so a burst does not start with too few words to keep
going. Inside a burst, a vclk cycle with no word in the FIFO is an underrun:
the strobe is low for that cycle and UNDERRUN_COUNT increments. Between bursts
the lane drives the strobe low and holds the data pins.

A burst that holds a word with the request mark waits for its fourth or last
word only so long. Once a request word has been in the FIFO for 32 vclk
cycles, the burst starts with the words that are there. A request of one to
three words that leaves its burst open therefore goes out even when nothing
follows it soon, as with the read of a POLL that waits for that read's reply,
the last read of the last committed half, or a read followed by one that waits
for a tag. The rest of the burst follows as its words come, and every vclk
cycle in between is an underrun. A short burst with no request word still
waits for its fourth or its last word.

txN_data and txN_strobe change at the falling edge of txN_clk, so the DUT
samples them at its rising edge. The forwarded clock is vclk inverted, and
runs whenever the lane is out of reset.

Each word with the request mark increments the lane's sent count when it goes
out. A request counts as sent at the vclk edge that launches it, so vclk may
be stopped only while low. Stopped high, the word is on the pins but not taken
by the device, and its read can time out during the stop. The core starts the timer of each read when the sent count passes it,
in issue order.

Receive lane and tags
---------------------

The receive lane samples rxN_data and rxN_strobe at each rising edge of
rx_clkN. rx_clkN may stop between frames once it has given one rising edge
after the edge that samples the frame's last byte. A reply frame is a run of bytes with the strobe high: a header byte
{beats minus one [7:5], tag [4:0]}, then four data bytes for each beat, byte
0 first. A frame may follow the previous one with no gap. The strobe falling
inside a frame ends it, and its incomplete beat is dropped and counted in
DROPPED_COUNT. A cut frame counts one dropped beat, however many of its beats
are missing, also when it is cut at a beat boundary or right after its header.
Beats are numbered from 0 in each frame.

Each port has 28 tags (0 to 27). A tag is free, outstanding, or in
quarantine. A beat that names tag 28 to 31 is treated as one for a free tag. Reads
retire in issue order. The head read retires when all of its beats have
arrived, and then its beats are compared in order, or when its timer passes
TIMEOUT, and then it fails with a timeout. Every retired tag, timed out or
not, stays in quarantine for QUARANTINE cycles before it is free again, so a
stray copy of a reply that comes after its read retired is dropped as late
and never filed under the tag's next read. QUARANTINE should therefore cover
the device's longest spread of one reply's copies. It also bounds the read
rate: 28 tags allow at most 28 reads in each period of reply latency plus
QUARANTINE. Every retire, timeout included, releases the read's expected
words, so a lost reply never shifts the comparison of later reads. Both
limits are met at every value that the registers take, 0xFFFFFF included, and
neither ends early.

.. list-table:: Beats that are not filed
   :header-rows: 1

   * - case
     - action
   * - tag free
     - dropped, record kind unexpected
   * - tag in quarantine
     - dropped, record kind late
   * - beat index not below the read's beat count
     - dropped, record kind overrun
   * - beat already received for this read
     - dropped, record kind duplicate

A beat that arrives before the core has seen its request's sent count is
filed as usual, because the request has left the chip.

Fail log
--------

Fail records of both ports go through one arbiter into a 512-entry log, which
the host empties with fail log read packets. Mismatch and timeout records of
one port are in issue order of their reads. The reorder buffer's records
(kinds 3 to 6) follow the arrival of their beats and may come between them.
The order between the two ports is free. Each source
(each port's checker and reorder buffer) has a small FIFO in front of the
arbiter. A record that finds its source FIFO or the log full is lost and
counted in LOG_STATUS, so records can be lost in a long burst of fails even
before the log is full.

.. list-table:: Fail record
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - received data (zero for a timeout)
   * - 47:32
     - read number, the low 16 bits of the port's count of issued reads (0
       for the first read after rst_n or a port reset)
   * - 52:48
     - tag
   * - 55:53
     - beat
   * - 58:56
     - kind: 1 mismatch, 2 timeout, 3 unexpected, 4 late, 5 overrun, 6
       duplicate
   * - 59
     - port
   * - 63:60
     - zero

A mismatch gives one record for each failing beat. A timeout gives one record
for the read, with beat 0. Late, overrun and duplicate records carry the
number of the read that holds or last held the tag since the port's last
reset, or zero if none did. Unexpected records carry zero.

Where requests meet
-------------------

The chip parses one host packet at a time, so two host requests never meet.
The table gives the outcome wherever a host request and the hardware, or two
parts of the hardware, act on the same half, register, tag or lane. The same
cycle means the same core_clk cycle inside the chip. A host cannot aim a
packet at a given cycle, so it must allow for each outcome in the table.

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - host packets of one port
     - command, commit, register write (CONTROL included)
     - take effect in packet order
   * - start strobe
     - the start pin and a START write in the same cycle
     - act as one strobe, which is all that two strobes would do
   * - half at the run bank
     - a commit of that half and a strobe in the same cycle
     - the strobe finds the half still filling and is ignored, so the half
       waits for the next strobe
   * - both halves of a port
     - a strobe that starts the run half and a commit of the other half in
       the same cycle
     - both take effect, and the committed half follows the running one
       without a strobe
   * - both halves of a port
     - a commit in the cycle that the running half has its last word fetched
     - the commit comes too late for the change of half. The port stops and
       the committed half waits for the next strobe, as if it had been
       committed after the end
   * - half at the fill bank
     - a command packet and the end of that half's run
     - the packet is decided when its header word is in: 0x01, with
       discarding, while the half is still running, and accepted once it is
       free
   * - command bank
     - a host word and a fetch by the other port's running half
     - the host word is written first and the fetch waits a cycle, which the
       port's word queue hides, so its vector stream does not pause. A port
       never fills and runs the same half
   * - ERROR_COUNT, MICROCODE_ADDRESS
     - a host write and a hardware change
     - never meet, because both come from the packet being parsed
   * - lost count in LOG_STATUS
     - a host write and a lost record in the same cycle
     - the write clears the count and the record lost in that cycle is
       counted after it
   * - counters and status registers
     - a host read or write while the hardware changes them
     - as given under Registers (the value of one cycle, and a write to a
       read-only register changes nothing)
   * - fail log
     - both ports in one cycle
     - both are written, in either order
   * - fail log
     - a record and a fail log read in the same cycle
     - the read goes first and the record waits in its source FIFO for a
       cycle. It is lost only if that FIFO is full
   * - full fail log
     - a record and a fail log read in the same cycle
     - the record waits and is written into the entry that the read frees.
       Every record is therefore either read by the host or counted lost,
       never both and never neither, until the lost count holds at 0xFFFF
   * - expected store
     - issue writes and retire reads
     - a read's words are written before its tag can retire, and released
       only by its retire
   * - reorder store
     - beat filing and retire reads
     - a tag is free again only after its retire has read every beat, so a
       new read on that tag never overwrites beats still being read
   * - tag
     - retire and a new issue in the same cycle
     - a retired tag is in quarantine, so it is never taken in the cycle
       of its retire
   * - tag
     - a beat for the head read and its timeout in the same cycle
     - a beat that reaches the reorder buffer from the cycle before the
       timeout to the cycle after it is filed but not compared. The read
       gives its timeout record alone, and the beat gives none. A later beat
       is dropped as late
   * - tag of a poll
     - the status beat and the poll read's timeout in the same cycle
     - the same window applies. The beat decides the POLL branch, and the
       read still gives a timeout record
   * - tag
     - a stray beat and the normal retire of its read in the same cycle
     - the tag stays outstanding to the end of the next cycle, so a beat that
       reaches the reorder buffer by then is dropped as a duplicate (or an
       overrun) with the read's number. A later beat is dropped as late
   * - tag
     - a beat and the release of the tag from quarantine in the same cycle
     - the beat is dropped, as late or as unexpected
   * - tag
     - its release and a read waiting for a tag
     - the release comes at most two scans of the tag table (56 cycles each)
       after QUARANTINE has passed, and the waiting read can take the tag in
       the next cycle. Until a read takes it, a beat that names it is
       dropped as unexpected
   * - transmit lane
     - its reset and a word in the same cycle
     - every word that has not left the launch registers is dropped, including
       a word written into the FIFO in the cycle of the reset, and the word on
       the pins is cut as described under Resets
   * - receive lane
     - its reset and a beat in the same cycle
     - every beat that the core has not taken from the lane's FIFO is lost,
       including beats of frames that had ended, and their reads time out. A
       beat taken before the reset is filed as usual. Lost beats are not
       counted in DROPPED_COUNT, which returns to zero

Resets
------

rst_n resets the whole chip. It is asserted asynchronously and released
through a synchronizer in each of the five clock domains, so for a few cycles
after release some domains run while others are still in reset. During that
time host_in_ready stays low, the sequencers push nothing into a transmit FIFO
whose read side is in reset, and a receive lane drops beats while its port's
core side is in reset. An access in the first cycle after every domain is out
of reset is served normally.

.. list-table:: Soft resets in CONTROL
   :header-rows: 1

   * - reset
     - what it does
   * - port N
     - resets the port's sequencer, reorder buffer and checker, and through
       reset synchronizers both lanes of the port and both sides of their
       FIFOs. Both of the port's halves become free and its fill and run banks
       return to A. Its command and commit packets get status 0x02 while the
       bit is set. On release every tag goes into quarantine for QUARANTINE
       cycles, so replies to reads sent before the reset are dropped as late.
       The release of rst_n does the same with the reset value of QUARANTINE,
       because the memory device is not reset with the chip. The port reset
       also clears the port's discarding state. Fail records that the
       port's checker and reorder buffer have not yet passed to the fail log
       (those of the last few cycles) are lost and not counted.
   * - tx lane N
     - resets the lane's vclk side and both pointers of its FIFO together. The
       sequencer drops the rest of its current command and continues with the
       next one. The sent count returns to zero on both sides and every
       outstanding read whose request was not sent starts its timer at once,
       so each one retires in order as a timeout and its tag is quarantined.
       The lane sends nothing until it sees a word with the frame-start mark.
       The same holds after rst_n and after a port reset, so every program
       must put the frame-start mark on the first word that it emits for a
       command. A read command that the reset cuts before it has taken a tag
       takes no tag and no read number.
   * - rx lane N
     - resets the lane's rx_clkN side and both pointers of its FIFO together.
       The frame in progress is lost, and its reads time out.

Each soft reset lasts while its bit is set. The lanes come out of reset a few
cycles of their own clock after the bit is cleared.

After any reset a receive lane takes the first byte that it samples with the
strobe high as a frame header, even when that byte is in the middle of a
frame. A release while the device sends therefore reads the rest of the frame
as frames of its own. After rst_n or a port reset every tag is in quarantine,
so their beats are dropped as late (or as unexpected for tags 28 to 31). After
a receive lane reset alone, a byte that happens to name an outstanding tag
files a wrong beat under that read. To avoid this, the host must release a
receive lane reset only while no reply can be on the lane, for example once
the reads that were outstanding at the reset have timed out.

A transmit lane's launch registers are cleared as soon as its reset is
asserted, whether by rst_n, a port reset or its own bit. txN_data and
txN_strobe therefore go low at once, in the middle of a vclk cycle, and
txN_clk gives at most one more rising edge before it stops. A device must
ignore the word taken at that edge, which is marked by txN_strobe low. The
two lanes of one chip leave a common reset on the same vclk edge.

Counters and figures
--------------------

The testbench's workload figure tx_word_pct is the number of vector words sent
with the strobe high, as a percentage of vclk cycles while both ports have
commands. rx_beat_pct is the number of beats compared, as a percentage of the
beats that the receive lanes delivered.
