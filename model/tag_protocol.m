-- Read-tag protocol of one port, message level

const
  TAGS: 2;
  BEATS: 2;
  COPIES: 2;

  -- A quarantined tag has at most one read with beats in flight and an
  -- outstanding tag none but its own, so one spare identity is enough
  -- (checked below). Without quarantine on retire the pool can run dry.
  READS: TAGS + 1;
  RING: TAGS * BEATS;

  -- variants run by the Makefile
  QUARANTINE_ON_RETIRE: true;
  DUT_FAULTS: true;

type
  tag_t: scalarset(TAGS);
  read_t: scalarset(READS);
  beat_t: 0..BEATS-1;
  count_t: 1..BEATS;
  position_t: 0..TAGS-1;
  depth_t: 0..TAGS;
  pending_t: 0..TAGS;
  word_t: 0..RING-1;
  fill_t: 0..RING;
  copies_t: 0..COPIES;

  tag_state_t: enum { FREE, OUTSTANDING, QUARANTINED };
  request_t: enum { QUEUED, SENT, DROPPED };

  tag_entry_t: record
    state: tag_state_t;
    read: read_t;
    count: count_t;
    poll: boolean;
    base: word_t;
    started: boolean;
    received: array [beat_t] of boolean;
    store: array [beat_t] of read_t;
  end;

  -- DUT side of a read
  read_entry_t: record
    tag: tag_t;
    count: count_t;
    request: request_t;
    flight: array [beat_t] of copies_t;
  end;

var
  tags: array [tag_t] of tag_entry_t;
  reads: array [read_t] of read_entry_t;

  -- issue-order queue, oldest first
  queue: array [position_t] of tag_t;
  queued: depth_t;

  -- transmit FIFO and the sent-request count on its way back
  transmit: array [position_t] of read_t;
  transmit_fill: depth_t;
  crossing: pending_t;
  skip: pending_t;

  -- expected store
  expected: array [word_t] of read_t;
  write_pointer: word_t;
  release_pointer: word_t;
  expected_fill: fill_t;

  -- issue order kept apart from the queue, for the order check
  issued: array [position_t] of read_t;

  -- sequencer poll wait
  polling: boolean;
  poll_tag: tag_t;
  poll_read: read_t;

-- helpers

function complete(t: tag_t): boolean;
begin
  for b: beat_t do
    if b < tags[t].count & !tags[t].received[b] then
      return false;
    end;
  end;
  return true;
end;

function referenced(r: read_t): boolean;
begin
  if isundefined(reads[r].request) then
    return false;
  end;
  if reads[r].request = QUEUED then
    return true;
  end;
  for b: beat_t do
    if reads[r].flight[b] > 0 then
      return true;
    end;
  end;
  for t: tag_t do
    if tags[t].state = OUTSTANDING then
      if tags[t].read = r then
        return true;
      end;
    end;
  end;
  return false;
end;

-- the DUT can still add beats for a read that is outstanding or whose tag is quarantined
function answering(r: read_t): boolean;
begin
  if isundefined(reads[r].request) then
    return false;
  end;
  if reads[r].request != SENT then
    return false;
  end;
  if tags[reads[r].tag].state = QUARANTINED then
    return true;
  end;
  return tags[reads[r].tag].state = OUTSTANDING & tags[reads[r].tag].read = r;
end;

procedure tidy();
begin
  for r: read_t do
    if !isundefined(reads[r].request) & !referenced(r) then
      undefine reads[r];
    end;
  end;
end;

procedure clear_tag(t: tag_t; state: tag_state_t);
begin
  undefine tags[t];
  tags[t].state := state;
end;

-- position of the first queue entry whose timer has not started
function first_unstarted(): depth_t;
begin
  for i: position_t do
    if i < queued then
      if !tags[queue[i]].started then
        return i;
      end;
    end;
  end;
  return queued;
end;

procedure pop_queue();
begin
  for i: position_t do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

-- filing of one beat at the receive FIFO read port
procedure file_beat(t: tag_t; b: beat_t; r: read_t);
begin
  if tags[t].state = OUTSTANDING then

    if polling & poll_tag = t & b = 0 then
      assert r = poll_read "poll matched a beat of another read";
      polling := false;
      undefine poll_tag;
      undefine poll_read;
    end;

    if b < tags[t].count & !tags[t].received[b] then
      assert r = tags[t].read "beat filed under a read that did not request it";
      tags[t].received[b] := true;
      tags[t].store[b] := r;
    end;

  end;
end;

-- retire of the head, complete or timed out
procedure retire(failed: boolean);
var
  t: tag_t;
  r: read_t;
begin
  t := queue[0];
  r := tags[t].read;

  assert issued[0] = r "retire order differs from issue order";
  for i: position_t do
    if i + 1 < queued then
      issued[i] := issued[i + 1];
    end;
  end;

  if !failed then
    for b: beat_t do
      if b < tags[t].count then
        assert tags[t].store[b] = r "retired data not from this read";
        if !tags[t].poll then
          assert expected[(tags[t].base + b) % RING] = r "compared with another read's expected word";
        end;
      end;
    end;
  end;

  if !tags[t].poll then
    assert tags[t].base = release_pointer "expected words skipped or released twice";
    for b: beat_t do
      if b < tags[t].count then
        undefine expected[(tags[t].base + b) % RING];
      end;
    end;
    release_pointer := (release_pointer + tags[t].count) % RING;
    expected_fill := expected_fill - tags[t].count;
  end;

  if polling & poll_tag = t then
    assert failed "poll read retired before its beat 0 was seen";
    polling := false;
    undefine poll_tag;
    undefine poll_read;
  end;

  -- a retire before the sent count reached this tag leaves one count step to skip
  if !tags[t].started then
    skip := skip + 1;
  end;

  pop_queue();
  undefine issued[queued];
  if failed | QUARANTINE_ON_RETIRE then
    clear_tag(t, QUARANTINED);
  else
    clear_tag(t, FREE);
  end;
end;

startstate "reset"
begin
  undefine tags;
  for t: tag_t do
    tags[t].state := FREE;
  end;
  undefine reads;
  undefine queue;
  undefine issued;
  queued := 0;
  undefine transmit;
  transmit_fill := 0;
  crossing := 0;
  skip := 0;
  undefine expected;
  write_pointer := 0;
  release_pointer := 0;
  expected_fill := 0;
  polling := false;
  undefine poll_tag;
  undefine poll_read;
end;

-- sequencer

ruleset t: tag_t; r: read_t; c: count_t; poll: boolean do
  rule "issue"
    !polling & tags[t].state = FREE & isundefined(reads[r].request)
  ==>
  begin
    assert queued < TAGS "issue-order queue full with a tag free";
    assert transmit_fill < TAGS "transmit FIFO full with a tag free";

    tags[t].state := OUTSTANDING;
    tags[t].read := r;
    tags[t].count := c;
    tags[t].poll := poll;
    tags[t].started := false;
    for b: beat_t do
      tags[t].received[b] := false;
    end;

    if !poll then
      assert expected_fill + c <= RING "expected store full";
      tags[t].base := write_pointer;
      for b: beat_t do
        if b < c then
          expected[(write_pointer + b) % RING] := r;
        end;
      end;
      write_pointer := (write_pointer + c) % RING;
      expected_fill := expected_fill + c;
    end;

    issued[queued] := r;
    queue[queued] := t;
    queued := queued + 1;

    reads[r].tag := t;
    reads[r].count := c;
    reads[r].request := QUEUED;
    for b: beat_t do
      reads[r].flight[b] := 0;
    end;
    transmit[transmit_fill] := r;
    transmit_fill := transmit_fill + 1;

    if poll then
      polling := true;
      poll_tag := t;
      poll_read := r;
    end;
  end;
end;

-- transmit lane (vclk), and the DUT taking the request

-- the core sees the count a few cycles after the send, so at most TAGS steps are in flight
rule "send"
  transmit_fill > 0 & crossing < TAGS
==>
var
  r: read_t;
begin
  r := transmit[0];
  for i: position_t do
    if i + 1 < transmit_fill then
      transmit[i] := transmit[i + 1];
    end;
  end;
  transmit_fill := transmit_fill - 1;
  undefine transmit[transmit_fill];

  reads[r].request := SENT;
  for b: beat_t do
    if b < reads[r].count then
      reads[r].flight[b] := 1;
    end;
  end;

  crossing := crossing + 1;
end;

-- sent-request count seen by the core

rule "count step"
  crossing > 0
==>
var
  i: depth_t;
begin
  crossing := crossing - 1;
  if skip > 0 then
    skip := skip - 1;
  else
    i := first_unstarted();
    assert i < queued "sent count passed no unsent request";
    assert reads[tags[queue[i]].read].request = SENT "timer started before the request was sent";
    tags[queue[i]].started := true;
  end;
end;

-- DUT replies

ruleset r: read_t; b: beat_t do

  rule "beat arrives"
    !isundefined(reads[r].request) & reads[r].flight[b] > 0
  ==>
  begin
    reads[r].flight[b] := reads[r].flight[b] - 1;
    file_beat(reads[r].tag, b, r);
    tidy();
  end;

  rule "beat lost"
    DUT_FAULTS & !isundefined(reads[r].request) & reads[r].flight[b] > 0
  ==>
  begin
    reads[r].flight[b] := reads[r].flight[b] - 1;
    tidy();
  end;

  rule "beat duplicated"
    answering(r) & reads[r].flight[b] > 0 & reads[r].flight[b] < COPIES
  ==>
  begin
    reads[r].flight[b] := reads[r].flight[b] + 1;
  end;

  rule "beat past the count"
    answering(r) & b >= reads[r].count & reads[r].flight[b] = 0
  ==>
  begin
    reads[r].flight[b] := 1;
  end;

end;

-- retire, in issue order

rule "retire"
  queued > 0 & complete(queue[0])
==>
begin
  retire(false);
  tidy();
end;

rule "timeout"
  DUT_FAULTS & queued > 0 & tags[queue[0]].started & !complete(queue[0])
==>
begin
  assert reads[tags[queue[0]].read].request != QUEUED "timed out while the request was held";
  retire(true);
  tidy();
end;

-- quarantine end; the DUT latency bound says nothing for the tag is still in flight

ruleset t: tag_t do
  rule "quarantine ends"
    tags[t].state = QUARANTINED
  ==>
  begin
    tags[t].state := FREE;
    for r: read_t do
      if !isundefined(reads[r].request) then
        if reads[r].tag = t then
          for b: beat_t do
            reads[r].flight[b] := 0;
          end;
        end;
      end;
    end;
    tidy();
  end;
end;

-- resets

rule "transmit lane reset"
  DUT_FAULTS
==>
begin
  for i: position_t do
    if i < transmit_fill then
      reads[transmit[i]].request := DROPPED;
    end;
  end;
  undefine transmit;
  transmit_fill := 0;
  crossing := 0;
  skip := 0;

  for i: position_t do
    if i < queued then
      tags[queue[i]].started := true;
    end;
  end;

  if polling then
    polling := false;
    undefine poll_tag;
    undefine poll_read;
  end;

  tidy();
end;

rule "port reset"
  DUT_FAULTS
==>
begin
  for i: position_t do
    if i < transmit_fill then
      reads[transmit[i]].request := DROPPED;
    end;
  end;
  for t: tag_t do
    clear_tag(t, QUARANTINED);
  end;
  undefine queue;
  undefine issued;
  queued := 0;
  undefine transmit;
  transmit_fill := 0;
  crossing := 0;
  skip := 0;
  undefine expected;
  write_pointer := 0;
  release_pointer := 0;
  expected_fill := 0;
  polling := false;
  undefine poll_tag;
  undefine poll_read;
  tidy();
end;

-- properties

invariant "started timers form a prefix of the queue"
  forall i: position_t do
    forall j: position_t do
      (i < j & j < queued & tags[queue[j]].started) -> tags[queue[i]].started
    end
  end;

invariant "skip never exceeds the counts in flight"
  skip <= crossing;

invariant "a read identity is always free"
  QUARANTINE_ON_RETIRE -> exists r: read_t do isundefined(reads[r].request) end;

liveness "queue drains"
  queued = 0;

liveness "poll ends"
  !polling;
