Unit interfaces
===============

The units talk over the signals that rtl/baddeck_core.sv declares. This page
gives the meaning and timing of each group, so that every unit can be built
and tested on its own. Everything here is in core_clk unless another clock is
named, and every valid/ready pair moves one item at a rising edge where both
are high. A unit's rst_n is asynchronous in assertion and synchronous in
release, and test_mode goes to the test enable of every clock gate.

Most of these signals cross the floorplan, and a wire across the die costs
well over a nanosecond at the slow corner. Every unit output must therefore
come straight from a register, so that a path holds one long wire and the
logic of one unit only. The exceptions are cmd_request_status and
commit_status, which cmd_buffer answers in the same cycle, and so far the
sequencer's handshakes (issue_valid, expected_write_valid, fetch_ready,
poll_result_ack, tx_word_valid) and cmd_buffer's fetch_valid and
fetch_data, which still come through logic. Placement timing meets with
them, and they are the first to register if routing takes the margin.

Resets (clock_reset)
--------------------

clock_reset takes rst_n, the six soft reset bits of register CONTROL
(soft_reset[0] port 0, [1] port 1, [2] tx lane 0, [3] tx lane 1, [4] rx lane
0, [5] rx lane 1) and produces one reset for each domain and port.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - asserted while
   * - core_rst_n
     - core_clk
     - rst_n low
   * - hclk_rst_n
     - hclk
     - rst_n low
   * - port_rst_n[p]
     - core_clk
     - rst_n low or port p reset
   * - tx_core_rst_n[p]
     - core_clk
     - rst_n low, port p reset or tx lane p reset
   * - rx_core_rst_n[p]
     - core_clk
     - rst_n low, port p reset or rx lane p reset
   * - txP_lane_rst_n
     - vclk
     - rst_n low, port p reset or tx lane p reset
   * - rxP_lane_rst_n
     - rx_clkP
     - rst_n low, port p reset or rx lane p reset

The core_clk resets are registered from the soft reset bits, so they follow a
register write by one cycle. Each foreign-domain reset is the same condition,
asserted asynchronously and released through a reset_sync in that domain. In
test_mode every reset follows rst_n directly.

start_pulse is one core_clk cycle long for each cycle that the start pin is
sampled high. The pin goes through a delay line to a register clocked by
core_clk, with no synchronizer, because the card launches it on core_clk.

Host link (host_link)
---------------------

host_link holds the pin registers and two asynchronous FIFOs of 8 entries and
8 bits (hclk to core_clk for host_in, core_clk to hclk for host_out).
in_byte/in_byte_valid/in_byte_ready is the core side of the input FIFO and
out_byte/out_byte_valid/out_byte_ready the core side of the output FIFO.
host_in_ready is low while either side of the input FIFO is in reset, and
host_out_valid is low while either side of the output FIFO is in reset.

The input FIFO ends in an output register that holds in_byte, so the
crossing ends at a register and the link holds nine bytes in all.
out_byte_ready is a register too. It is decided a cycle ahead from the read
pointer seen then, so it can rise a cycle later than the FIFO has room.

Packet parser and registers (host_ctrl)
---------------------------------------

host_ctrl parses packets, keeps the registers and sends the responses.

A command packet is checked once its header word is in: cmd_request_valid is
a one-cycle pulse with cmd_request_port, cmd_request_words (n) and
cmd_request_bad_length (n is not the length that the header gives, or n is 0
or above 9). cmd_buffer answers on cmd_request_status in the same cycle
(combinational, a status code of the interface). If the status is 0x00,
host_ctrl then sends the n words, header first, as cmd_word_valid pulses with
cmd_word_port and cmd_word_data, at most one per cycle, and never two packets'
words interleaved. If it is not, the rest of the packet is dropped as the
interface's Host packets section gives.
commit_valid is a one-cycle pulse with commit_port, answered on commit_status
in the same cycle.

host_ctrl keeps the microcode address. ucode_write[p] is a one-cycle pulse
with ucode_address and ucode_write_data. ucode_read[p] is a one-cycle pulse
with ucode_address, and ucode_read_data of that port is valid two cycles
later. host_ctrl sends neither pulse unless port p is in its port reset.

The configuration fields (timeout, quarantine, poll value and mask) are plain
register outputs. Status inputs are read as they are.

log_pop is a one-cycle pulse that removes the oldest fail record, and
log_pop_data holds that record two cycles later. host_ctrl pops only while
log_count is not zero. log_lost_clear is a one-cycle pulse on a write to
LOG_STATUS.

soft_reset is register CONTROL[5:0]. start_pulse is one cycle long on a write
of START with bit 0 set.

Every strobe and handshake above is registered from the parser's next state,
so it is high in the same cycle as the state it belongs to.

Command buffer (cmd_buffer)
---------------------------

cmd_buffer keeps the two banks, the four half states, the fill and run banks,
the word count of each half and the discarding state of each port, and gives
each sequencer its command words in order.

For port p, fetch_valid/fetch_data/fetch_ready is a stream of 64-bit command
words, valid/ready with the sequencer as the consumer. The stream runs through
the running half's words, then continues with the next half when that one is
committed, without waiting, and otherwise stops until a start pulse. The
sequencer does not see half boundaries. The buffer prefetches at least four
words ahead, so a sequencer that takes one word a cycle for a nine-word
command is not slowed once the stream has started.

half_status is HALF_STATUS[15:0]. port_rst_n[p] low acts on port p's halves,
banks and discarding state as the interface's port reset gives, and empties
its stream. While port p is in reset, its requests and commits get 0x02.

Sequencer (sequencer)
---------------------

The sequencer takes command words from fetch, runs the microcode and pushes
vector words into tx_word. tx_word is {request, frame_start, continues,
strobe, data[7:0]} (bits 11 down to 0) and is taken when tx_word_ready is
high.

For a read, the sequencer waits for tag_available and then pulses issue_valid
for one cycle with issue_beats (beats minus one), issue_poll, issue_compare
(the header's data bit), issue_expected_base (the expected store address where
this read's first expected word goes, from expected_write_address) and
issue_read_number (the fail record's read number, as the interface gives
it). The tag is free_tag in that cycle, and the reorder buffer takes
it at that edge. The sequencer then writes the read's expected words, one per
beat word, through expected_write_valid/expected_write_data/expected_write_ready
(valid/ready); expected_write_address is the checker's current write address.
The sequencer writes all of a read's expected words before it pushes the
read's request word, so no reply can arrive before them. Once a read is
issued its expected words are always written, even when a lane reset drops
the rest of the command. A read without the data bit writes none.

The sequencer keeps a copy of the current read's beat words in eight 64-bit
registers. It takes the beat words from fetch into the copy as they come, even
before the read is issued, and passes each one to the checker straight from
fetch while the checker keeps up, else from the copy. Source 3 in a read sends
its bytes from the copy once every expected word is written. A branch back to
the program's first word pulses issue_valid again with a new tag once the
read's expected words are all written, and the sequencer then writes them
again from the copy, from the new issue_expected_base on.

While a read's beat words are still coming from fetch, the sequencer also
holds the fourth word of a burst, counted from the word after the last one
with continues clear or from a lane reset. The lane starts a burst on four
words, so it never starts one whose request word then waits on a slow stream,
as when both ports start together on one bank and each gets every second
fetch. A burst that is already open keeps only the request word hold, and its
earlier words keep the lane busy meanwhile.

The poll result is poll_result_valid with poll_result_match and
poll_result_timeout, held until the sequencer pulses poll_result_ack. It
concerns the most recent poll read that the sequencer issued, and the reorder
buffer clears a pending result when a new poll read is issued.

tx_lane_reset is high while the lane's core side is in reset. The sequencer
then drops the rest of its current command (it keeps fetching and discarding
that command's words) and pushes nothing. When it falls, the sequencer starts
with the next command.

Transmit lane (tx_lane)
-----------------------

tx_lane holds the 16-entry asynchronous FIFO (core_clk to vclk), the burst
start rule, the launch registers and the forwarded clock gate. tx_word_ready
is low while either side of the FIFO is in reset. sent_count is the count of
words with the request mark that have left the lane, modulo 64, Gray-coded in
vclk and synchronized and converted to binary in core_clk. It returns to zero
on a lane reset. underrun_count is the lane's underrun count, synchronized the
same way. lane_reset_core is high while the lane is in reset as seen from the
core (core_rst_n low, or the vclk side not yet out of reset).

The counts are registered once more after the conversion, so they are a
cycle older than the synchronizer. tx_word_ready and lane_reset_core are
registers that change on the same edge. tx_word_ready is decided a cycle
ahead from the read pointer seen then, so it can rise a cycle later than the
FIFO has room.

A held request is found by a 5-bit counter on the read side, which counts
while one of the first three words in the FIFO carries the request mark. It
clears while the burst is open and, from a register, in the cycle after a
word leaves. When it has run for 32 cycles the lane opens the burst through
its burst register, so nothing is added between the FIFO's read side and the
launch registers. The first word is then launched 33 vclk cycles after the
request word reached the read side.

Receive lane (rx_lane)
----------------------

rx_lane holds the capture registers, the deframer and the 8-entry
asynchronous FIFO (rx_clk to core_clk). Its core side is
beat_valid/beat_tag/beat_index/beat_data/beat_ready, which come from an
output register behind the FIFO's read port, so the lane holds nine beats
in all. A beat is dropped and counted in dropped_count (synchronized and
registered like the transmit counts) when the FIFO is full, when the core
side is in reset, and when a frame is cut.

Reorder buffer (reorder_buffer)
-------------------------------

The reorder buffer keeps the tag table (beat count, compare and poll flags,
expected base, read number, received beats), the issue-order queue, the
timers, quarantine, and the two-port 256x32 store addressed by {tag, beat}.
It pops beats from the receive lane (beat_ready), files them or drops them
with a record on drop_record_valid/drop_record (a fail record of the
interface, kind 3 to 6), and retires reads in issue order.

It counts sent_count against its own count of issued reads, and starts each
tag's timer when sent_count passes it. While tx_lane_reset is high it starts
the timer of every outstanding read that has not been sent, and treats the
sent count as zero when the lane comes out of reset.

Timers and quarantine share a free-running 25-bit cycle count. Each tag keeps
its upper 24 bits as its timestamp, and the head timer and the quarantine
scan compare the elapsed count with TIMEOUT or QUARANTINE by greater-than,
which makes up for the dropped low bit. An elapsed count wraps only after
2^25 cycles, so a limit of 24 bits is met whatever the phase at which the
head (every second cycle) or the scan (every 56 cycles) samples it, and a
release that is put off still finds it met a round later. A read alone in
the queue times out 4 to 6 cycles after TIMEOUT has passed since the cycle in
which sent_count stepped for it.

For each beat it retires, it pulses check_valid with check_tag, check_beat,
check_address (expected base plus beat, modulo 512), check_read_number,
check_compare, check_timeout and check_release (the number of expected words
that the read holds, on its last check, zero otherwise), and check_data
follows two cycles later. A read holds one expected word a beat when its
compare flag is set and none otherwise. A timeout is one check_valid with
check_timeout set, check_beat 0 and check_release set as for the last beat.
TIMEOUT must be at least 64 cycles, so that a read timed out by a lane reset
still has its expected words written before it retires.

When beat 0 of the current poll read is filed, or the poll read times out, it
raises poll_result_valid with poll_result_match ((data xor poll_value) and
poll_mask is zero) or poll_result_timeout, until poll_result_ack.

The poll bound of the interface allows 8 cycles from the cycle that beat 0
is at the receive FIFO's read port to the cycle that POLL takes its branch.
The pipeline uses them as follows, counting from that cycle (0).

.. list-table::
   :header-rows: 1

   * - cycle
     - where the beat is
   * - 0
     - receive FIFO's read port in rx_lane
   * - 1
     - rx_lane's output register (beat_valid)
   * - 2
     - the reorder buffer's filing register, where tag, beat and match are
       decided
   * - 3
     - poll_result_valid
   * - 3 to 7
     - the sequencer takes the branch, at most 4 cycles after
       poll_result_valid

The poll beat does not wait for the filing decision. While the poll is
pending its tag is outstanding and has no beat 0 yet, so that beat is always
filed.

port_status is {running, quarantined[5:0], outstanding[5:0]}; the running bit
is zero here and set by host_ctrl from half_status as the interface's
PORT_STATUS gives. retired_count counts
retired reads.

Checker (beat_checker)
----------------------

The checker owns the 512x64 expected store. It writes expected words at its
write address, which advances by one for each word, and reads the word at
check_address for each check_valid. It compares under the mask when
check_compare is set and pulses fail_record_valid with a mismatch record for
each failing beat, or a timeout record for each check_timeout. check_release
advances its release pointer, which bounds the write address so that unreleased
words are never overwritten (expected_write_ready low). Reads of the store have
priority over writes.

A word taken on expected_write waits in a two-word queue, and each cycle
without a read moves the oldest one to the registers at the macro's pins.
The retire stream keeps the reorder buffer's spacing, so a word is in the
store at most 12 cycles after it was taken, long before any reply to its
read can come back. expected_write_ready is a register. It counts a word as
taken whenever it was high, so it does not depend on expected_write_valid,
and it stays high while words come one a cycle with no read. A check reads
the store through the same pin registers, so its expected word is out three
cycles after check_valid. check_data is registered once to meet it, and any
fail record follows 4 cycles after check_valid.

Fail log (fail_log)
-------------------

The fail log takes records from four sources (0 port 0 checker, 1 port 0
reorder buffer, 2 port 1 checker, 3 port 1 reorder buffer), each a one-cycle
pulse that is never held off. A small FIFO per source absorbs bursts, and a
round-robin arbiter writes one record a cycle into the 512x64 log. A record
that finds its FIFO or the log full is lost and counted in log_lost.
log_count is the number of records in the log.
