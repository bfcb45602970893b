Read-tag protocol
=================

Each port files the DUT's read replies by tag and retires the reads in issue
order. A read takes a free tag, its tag is appended to the issue-order queue,
its beat count and expected-store base go into the tag table, and its request
goes into the transmit FIFO. The lane counts requests as they leave, and the
core starts each read's timer when that count passes it. The DUT may answer in
any order, late, twice, with too many beats, or not at all, so every beat is
checked against the tag table before it is filed. This section gives the
rules that the reorder buffer's RTL follows, and the two Murphi models that
check them.

Tag states
----------

A tag is free, outstanding or quarantined. An outstanding tag's timer is
either stopped (its request has not been counted as sent) or running.

.. list-table:: Tag transitions
   :header-rows: 1
   :widths: 22 34 22 22

   * - from
     - event
     - to
     - also
   * - free
     - the sequencer takes the tag for a read
     - outstanding, timer stopped
     - ready and received bits cleared, queue append, expected words
       written, request into the transmit FIFO
   * - outstanding, timer stopped
     - the sent count passes the read, in issue order
     - outstanding, timer running
     -
   * - outstanding, timer stopped
     - transmit lane reset
     - outstanding, timer running
     - request dropped from the FIFO
   * - outstanding
     - at the head with all beats received
     - quarantined
     - beats compared, expected words released
   * - outstanding, timer running
     - at the head with beats missing, timer past TIMEOUT
     - quarantined
     - timeout fail, expected words released
   * - outstanding
     - port reset
     - quarantined on release
     - queue and expected store cleared
   * - quarantined
     - QUARANTINE cycles pass and the retired read's beats have been read
       out of the reorder store
     - free
     -

A beat for an outstanding tag is filed when its index is below the read's
beat count and it has not been received yet. Every other beat is dropped and
logged: unexpected for a free tag, late for a quarantined tag, overrun for an
index at or above the count, and duplicate for a beat already received. A
beat is filed whether or not the core has seen its request's sent count yet.

Decisions
---------

Each rule below is part of the specification. The first replaces the earlier
rule that only a timeout quarantines a tag, and the others settle cases that
the specification left open.

Every retire quarantines its tag, not only a timeout. When a normal retire
frees its tag in the next cycle, the message model files a stale beat under
the tag's next read (CE-1 below). Without a read generation
on the wire the chip cannot tell such a beat from a reply, and if its data
happen to match, the real beat of the new read is dropped as a duplicate and
the read passes. The cost is that each tag stays out of use for QUARANTINE
cycles after every retire. The 32 tags keep up with the DUT while latency plus
quarantine stays below 32 read intervals, which for eight-beat reads at one
beat per 40 ns is about 10 us.

The DUT is assumed to deliver every beat of a read, copies and beats past the
count included, within QUARANTINE cycles of that read's retire. For a timed
out read that is TIMEOUT plus QUARANTINE cycles after its request left the
lane. A later beat is filed under the tag's next read if one is outstanding,
and the models do not allow it (a quarantine end discards whatever is still in
flight for that tag).

A beat for a tag that the DUT was never asked about is caught only while the
tag is free or quarantined. For an outstanding tag it looks like the reply,
and only the compare can catch it.

The core maps sent-count steps to reads with a start pointer into the
issue-order queue and a skip count. A step starts the timer of the entry at
the start pointer and advances it, unless skip is nonzero, in which case it
decrements skip. Because beats can overtake the count, a read can receive all
its beats and retire before its step arrives. The start pointer then moves on
with the head and skip is incremented, so the late step is absorbed instead of
starting the timer of a younger read that may not have been sent. When the
step and that retire fall in the same cycle, the step belongs to the retiring
read: the pointer advances once and skip is unchanged.

A transmit lane reset also resets the core side of the sent count (its
synchronizer and registers), so no step from before the reset reaches the core
after it. The start pointer is set to the tail, skip to zero, and the timer of
every outstanding read is started. A poll waiting on a read of the dropped
command stops waiting without taking a branch, because the sequencer goes on
with the next command. The poll's tag times out in order like the others.

A head read that has all its beats retires normally, even if its timer passed
TIMEOUT in the same cycle. A beat that arrives in the cycle its read times out
is written into the reorder store but never read, and it is not logged as
late.

The ready and received bits of a tag are cleared when the tag is issued, not
when it retires. A beat can be written in the very cycle its read retires, and
clearing at issue avoids giving the clear priority over that write.

The next-head register holds the tag of the read at the head of the queue.
On a retire it is loaded from the queue entry after the head, or from the
issuing tag when exactly one read is outstanding (the bypass). When the queue
is empty an issue loads it directly. No other bypass is needed, since with two
or more reads outstanding the entry after the head was written at least one
cycle before.

A poll's beat 0 is matched at the receive FIFO read port and filed as usual.
The poll read writes no expected words and retires in order without a compare.
A read with data clear is handled the same way, without the wait. A poll
learns of its timeout only when its tag reaches the head, so the timeout
branch waits until every older read has retired.

The free list may hand out any free tag, and the models take any of them.
Issue never waits for the expected store: 32 reads of eight beats hold 256 of
its 512 words.

Models
------

Both models are in model/ and are run by ``make -C model model``, which
generates each verifier with rumur, compiles it with ``cc -O2 -mcx16`` and
runs it under a 300 s limit. Passing runs use 4 threads and counterexample
runs use one, so that the trace found is a shortest one. Idle fields are
undefined, and tags and read identities are scalarsets for symmetry
reduction.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - model
     - covers
     - leaves out
   * - tag_protocol.m, the message model
     - Issue with a free tag, the transmit FIFO, send, the sent count on its
       way back, replies in any order, lost, late, duplicated and past the
       count, timeout, quarantine, in-order retire, polls, transmit lane reset
       and port reset. A receive lane reset is covered as lost beats. Two
       tags, one or two beats per read, queue and FIFO depth two, up to two
       copies of a beat and two count steps in flight.
     - Three tags (that run passed 12 million states in five minutes
       without an error, and without finishing). Data values, masks, fail
       records and counters. Timer values (a timeout or a quarantine end can
       happen at any time). Frames on the lanes, and the other port.
   * - retire_pipeline.m, the cycle model
     - One rule firing per core_clk cycle, with at most one issue, one beat at
       the receive FIFO read port, one count step and the head's timeout.
       Transmit lane reset, port reset and quarantine end cycles. The
       issue-order queue, head, tail and start pointers with wrap bits, the
       next-head register, ready and received bits, beat-count and base
       tables, started bits, skip and the expected store pointers. Three
       tags, one or two beats per read.
     - Polls. The DUT, since any beat can arrive for any tag in any cycle
       (a beat for an outstanding tag stands for its read's reply, any other
       for a stale one). The transmit FIFO, reduced to at most three requests
       not yet counted. The read-out of a retiring read's beats, which is
       taken as one step. Four tags did not finish in five minutes.

Every read in the message model carries an identity. The beat carries it,
the tag table records the tag's current read, and the reorder store and the
expected store record which read wrote each entry. The cycle model keeps the
same facts as ghost bits per tag and beat, cleared at issue and set by
filing. Both models check:

- ownership: a beat is filed only under the read that requested it, and a
  poll matches only its own read's beat 0;
- data: at a normal retire every beat came from the retiring read and is
  paired with that read's expected word;
- order: the retiring read is the oldest outstanding one, from a record of
  issue order kept apart from the queue;
- expected words: every retire starts at the release pointer, so no word is
  skipped or released twice, and the store never overflows;
- timers: a count step starts the timer of the read that was sent, never one
  still in the FIFO, and a read never times out while its request is held;
- deadlock: some rule that changes the state is always enabled, and from
  every state the queue can drain (liveness "queue drains", and "poll ends"
  in the message model).

The variant tag_protocol_answers turns off loss, timeouts and both resets, so
its "queue drains" shows that the queue empties on the DUT's answers alone.

Results
-------

Figures are from ``make -C model model``, the last line of each log in
build/model/. Run times vary by a second or two from run to run.

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - rules fired
     - time
     - result
   * - tag_protocol
     - 2 tags
     - 200,780
     - 2,072,232
     - 10 s
     - no error
   * - tag_protocol_answers
     - 2 tags
     - 96,396
     - 596,020
     - 3 s
     - no error
   * - retire_pipeline
     - 3 tags
     - 55,800
     - 1,760,220
     - 13 s
     - no error
   * - tag_protocol_free_on_retire
     - 2 tags
     - 3,502
     - 11,619
     - below 1 s
     - CE-1 in 7 steps
   * - retire_pipeline_no_bypass
     - 3 tags
     - 601
     - 6,035
     - below 1 s
     - CE-2 in 4 cycles

Counterexamples
---------------

CE-1 comes from tag_protocol with QUARANTINE_ON_RETIRE off, which frees a tag
at once after a normal retire. Read A takes tag T with one beat and is sent.
The DUT answers with beat 0 and also a beat 1, past A's count. Beat 0 arrives
and A retires, so T is free. The sequencer takes T for read B with two beats,
and then A's beat 1 arrives. It is below B's count and not yet received, so
it is filed as B's beat 1 ("beat filed under a read that did not request
it"). A duplicate of beat 0 gives the same result by the same steps.

CE-2 comes from retire_pipeline with NEXT_HEAD_BYPASS off. In cycle 1 read A
(one beat) is issued into the empty queue and the next-head register loads
A. In cycle 2 A's count step starts its timer. In cycle 3 A times out as the
only outstanding read while read B is issued into the slot after the head.
Without the bypass the register loads that slot as it was at the clock edge,
which is empty. In cycle 4 the retire check reads a register that names no
outstanding read ("retire order differs from issue order"), and in silicon it
would name the tag that last used the slot. A completed retire in cycle 3
instead of a timeout fails the same way.

Testbench cases
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - from
     - case
     - expected
   * - CE-1
     - A one-beat read whose reply also carries a beat 1 that arrives after
       the read has retired, within QUARANTINE, while two-beat reads wait for
       a tag. Then the same with a second copy of beat 0.
     - the stale beat is logged as late, the tag is taken again only
       QUARANTINE cycles after the retire, and its next read compares clean
   * - CE-2
     - Exactly one read outstanding, and a new read issued in the cycle that
       read retires, once by completion and once by timeout.
     - both retire in issue order with their own data
   * - skip count
     - All beats of a read arrive before its sent count reaches the core,
       with the next read held by a stopped vclk for longer than TIMEOUT.
       Then the same with the count step in the retire cycle.
     - the held read does not time out
   * - timeout cycle
     - The last beat of the head read arrives in the cycle its timer passes
       TIMEOUT, and its tag is reused after the quarantine.
     - one timeout record and no late record, the next read on the tag
       compares clean
   * - empty queue
     - A read issued into an empty queue after an idle period, with its
       reply arriving at once.
     - retires in the earliest cycle
