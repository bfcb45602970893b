-- Retire pipeline of one reorder buffer, one rule firing per core_clk cycle

const
  TAGS: 3;
  BEATS: 2;
  RING: TAGS * BEATS;
  WRAP: 2 * TAGS;

  -- off for the counterexample run
  NEXT_HEAD_BYPASS: true;

type
  tag_t: scalarset(TAGS);
  beat_t: 0..BEATS-1;
  count_t: 1..BEATS;
  slot_t: 0..TAGS-1;
  pointer_t: 0..WRAP-1;
  depth_t: 0..TAGS;
  word_t: 0..RING-1;
  fill_t: 0..RING;

  tag_state_t: enum { FREE, OUTSTANDING, QUARANTINED };

var
  -- tag table
  state: array [tag_t] of tag_state_t;
  count: array [tag_t] of count_t;
  base: array [tag_t] of word_t;
  received: array [tag_t] of array [beat_t] of boolean;
  ready: array [tag_t] of boolean;
  started: array [tag_t] of boolean;

  -- issue-order queue
  queue: array [slot_t] of tag_t;
  head: pointer_t;
  tail: pointer_t;
  next_head: tag_t;

  -- timer start from the sent-request count
  start: pointer_t;
  skip: depth_t;
  unseen: depth_t;

  -- expected store
  expected: array [word_t] of tag_t;
  write_pointer: word_t;
  release_pointer: word_t;
  expected_fill: fill_t;

  -- ghost state for the checks
  fresh: array [tag_t] of array [beat_t] of boolean;
  order: array [slot_t] of tag_t;
  requests: array [slot_t] of tag_t;
  requests_retired: array [slot_t] of boolean;

  -- inputs of the cycle being evaluated, undefined between cycles
  issue_tag: tag_t;
  issue_count: count_t;
  beat_tag: tag_t;
  beat_index: beat_t;
  count_step: boolean;
  timeout: boolean;
  lane_reset: boolean;

-- helpers

function occupancy(): depth_t;
begin
  return (tail + WRAP - head) % WRAP;
end;

function unstarted(): depth_t;
begin
  return (tail + WRAP - start) % WRAP;
end;

function slot(p: pointer_t): slot_t;
begin
  return p % TAGS;
end;

function free_tag(t: tag_t): boolean;
begin
  return state[t] = FREE;
end;

procedure idle_tag(t: tag_t; s: tag_state_t);
begin
  state[t] := s;
  undefine count[t];
  undefine base[t];
  undefine received[t];
  undefine ready[t];
  undefine started[t];
  undefine fresh[t];
end;

procedure clear_inputs();
begin
  undefine issue_tag;
  undefine issue_count;
  undefine beat_tag;
  undefine beat_index;
  count_step := false;
  timeout := false;
  lane_reset := false;
end;

procedure pop_order();
begin
  for i: slot_t do
    if i + 1 < TAGS & !isundefined(order[(i + 1) % TAGS]) then
      order[i] := order[(i + 1) % TAGS];
    else
      undefine order[i];
    end;
  end;
end;

procedure pop_request();
begin
  for i: slot_t do
    if i + 1 < TAGS & !isundefined(requests[(i + 1) % TAGS]) then
      requests[i] := requests[(i + 1) % TAGS];
      requests_retired[i] := requests_retired[(i + 1) % TAGS];
    else
      undefine requests[i];
      undefine requests_retired[i];
    end;
  end;
end;

-- one core_clk cycle: retire decision, beat filing, count step and issue all
-- read the registers as they were at the clock edge, and the tables are
-- written at the end
procedure cycle();
var
  used: depth_t;
  retiring: boolean;
  failed: boolean;
  retire_tag: tag_t;
  follower: tag_t;
  filing: boolean;
  completes: boolean;
  issuing: boolean;
  starting: boolean;
  start_tag: tag_t;
  consume_skip: boolean;
  head_unstarted: boolean;
  marked: boolean;
begin
  used := occupancy();
  issuing := !isundefined(issue_tag);

  -- retire decision on the next-head register
  retiring := false;
  failed := false;
  if used > 0 then
    if isundefined(next_head) then
      error "retire order differs from issue order: next-head register holds no issued tag";
    end;
    assert next_head = order[0] "retire order differs from issue order";
    retire_tag := next_head;
    if ready[retire_tag] then
      retiring := true;
    elsif timeout & started[retire_tag] then
      retiring := true;
      failed := true;
    end;
  end;
  head_unstarted := retiring & !started[retire_tag];
  if !isundefined(queue[slot((head + 1) % WRAP)]) then
    follower := queue[slot((head + 1) % WRAP)];
  end;

  -- beat filing decision
  filing := false;
  completes := false;
  if !isundefined(beat_tag) then
    if state[beat_tag] = OUTSTANDING then
      if beat_index < count[beat_tag] & !received[beat_tag][beat_index] then
        filing := true;
        completes := true;
        for b: beat_t do
          if b < count[beat_tag] & b != beat_index & !received[beat_tag][b] then
            completes := false;
          end;
        end;
      end;
    end;
  end;

  -- count step decision
  starting := false;
  consume_skip := false;
  if count_step then
    if skip > 0 then
      consume_skip := true;
      assert requests_retired[0] "count step skipped a read still outstanding";
    else
      assert unstarted() > 0 "sent count passed no unsent request";
      starting := true;
      start_tag := queue[slot(start)];
      assert !requests_retired[0] & requests[0] = start_tag "timer started for a read other than the one sent";
    end;
  end;

  -- compare and expected-word release
  if retiring then
    if !failed then
      for b: beat_t do
        if b < count[retire_tag] then
          assert fresh[retire_tag][b] "retired data not from this read";
          assert expected[(base[retire_tag] + b) % RING] = retire_tag "compared with another read's expected word";
        end;
      end;
    end;
    assert base[retire_tag] = release_pointer "expected words skipped or released twice";
    for b: beat_t do
      if b < count[retire_tag] then
        undefine expected[(base[retire_tag] + b) % RING];
      end;
    end;
    release_pointer := (release_pointer + count[retire_tag]) % RING;
    expected_fill := expected_fill - count[retire_tag];
  end;

  -- ghost: a read retired before its count step leaves that step to be skipped
  if head_unstarted then
    marked := false;
    for i: slot_t do
      if i < unseen & !marked then
        if !requests_retired[i] & requests[i] = retire_tag then
          requests_retired[i] := true;
          marked := true;
        end;
      end;
    end;
    assert marked "retired read has no request in flight";
  end;

  -- filing; a beat for the tag retiring in this cycle reaches the store but is
  -- never read, so its bits are left idle here
  if filing & !(retiring & beat_tag = retire_tag) then
    received[beat_tag][beat_index] := true;
    fresh[beat_tag][beat_index] := true;
    if completes then
      ready[beat_tag] := true;
    end;
  end;

  -- timer start pointer
  if head_unstarted then
    start := (start + 1) % WRAP;
    if !count_step then
      skip := skip + 1;
    end;
  elsif starting then
    started[start_tag] := true;
    start := (start + 1) % WRAP;
  elsif consume_skip then
    skip := skip - 1;
  end;
  if count_step then
    pop_request();
    unseen := unseen - 1;
  end;

  -- retire
  if retiring then
    pop_order();
    undefine queue[slot(head)];
    idle_tag(retire_tag, QUARANTINED);
  end;

  -- issue
  if issuing then
    assert used < TAGS | retiring "issue-order queue full with a tag free";
    assert expected_fill + issue_count <= RING "expected store full";
    state[issue_tag] := OUTSTANDING;
    count[issue_tag] := issue_count;
    for b: beat_t do
      received[issue_tag][b] := false;
      fresh[issue_tag][b] := false;
    end;
    ready[issue_tag] := false;
    started[issue_tag] := false;
    base[issue_tag] := write_pointer;
    for b: beat_t do
      if b < issue_count then
        expected[(write_pointer + b) % RING] := issue_tag;
      end;
    end;
    write_pointer := (write_pointer + issue_count) % RING;
    expected_fill := expected_fill + issue_count;

    queue[slot(tail)] := issue_tag;
    tail := (tail + 1) % WRAP;

    order[used - (retiring ? 1 : 0)] := issue_tag;
    requests[unseen] := issue_tag;
    requests_retired[unseen] := false;
    unseen := unseen + 1;
  end;

  -- next-head register; the slot after the head is read as it was at the clock edge
  if retiring then
    if used = 1 & issuing & NEXT_HEAD_BYPASS then
      next_head := issue_tag;
    elsif isundefined(follower) then
      undefine next_head;
    else
      next_head := follower;
    end;
    head := (head + 1) % WRAP;
  elsif used = 0 & issuing then
    next_head := issue_tag;
  end;

  -- transmit lane reset starts the timer of every read not yet counted
  if lane_reset then
    for t: tag_t do
      if state[t] = OUTSTANDING then
        started[t] := true;
      end;
    end;
    start := tail;
    skip := 0;
    unseen := 0;
    undefine requests;
    undefine requests_retired;
  end;

  clear_inputs();
end;

procedure port_reset();
begin
  for t: tag_t do
    idle_tag(t, QUARANTINED);
  end;
  undefine queue;
  head := 0;
  tail := 0;
  undefine next_head;
  start := 0;
  skip := 0;
  unseen := 0;
  undefine expected;
  write_pointer := 0;
  release_pointer := 0;
  expected_fill := 0;
  undefine order;
  undefine requests;
  undefine requests_retired;
  clear_inputs();
end;

startstate "reset"
begin
  port_reset();
  for t: tag_t do
    idle_tag(t, FREE);
  end;
end;

-- cycles, by which inputs are present

function timeout_allowed(): boolean;
begin
  if occupancy() = 0 | isundefined(next_head) then
    return false;
  end;
  return started[next_head] & !ready[next_head];
end;

ruleset t: tag_t; c: count_t; bt: tag_t; b: beat_t; step: boolean; expire: boolean do
  rule "cycle with issue and beat"
    free_tag(t) & unseen < TAGS & (!step | unseen > 0) & (!expire | timeout_allowed())
  ==>
  begin
    issue_tag := t;
    issue_count := c;
    beat_tag := bt;
    beat_index := b;
    count_step := step;
    timeout := expire;
    cycle();
  end;
end;

ruleset t: tag_t; c: count_t; step: boolean; expire: boolean do
  rule "cycle with issue"
    free_tag(t) & unseen < TAGS & (!step | unseen > 0) & (!expire | timeout_allowed())
  ==>
  begin
    issue_tag := t;
    issue_count := c;
    count_step := step;
    timeout := expire;
    cycle();
  end;
end;

ruleset bt: tag_t; b: beat_t; step: boolean; expire: boolean do
  rule "cycle with beat"
    (!step | unseen > 0) & (!expire | timeout_allowed())
  ==>
  begin
    beat_tag := bt;
    beat_index := b;
    count_step := step;
    timeout := expire;
    cycle();
  end;
end;

ruleset step: boolean; expire: boolean do
  rule "cycle"
    (!step | unseen > 0) & (!expire | timeout_allowed())
  ==>
  begin
    count_step := step;
    timeout := expire;
    cycle();
  end;
end;

ruleset bt: tag_t; b: beat_t; expire: boolean do
  rule "cycle with transmit lane reset and beat"
    !expire | timeout_allowed()
  ==>
  begin
    beat_tag := bt;
    beat_index := b;
    timeout := expire;
    lane_reset := true;
    cycle();
  end;
end;

ruleset expire: boolean do
  rule "cycle with transmit lane reset"
    !expire | timeout_allowed()
  ==>
  begin
    timeout := expire;
    lane_reset := true;
    cycle();
  end;
end;

ruleset t: tag_t do
  rule "cycle with quarantine end"
    state[t] = QUARANTINED
  ==>
  begin
    state[t] := FREE;
    cycle();
  end;
end;

rule "port reset"
  true
==>
begin
  port_reset();
end;

-- properties

invariant "started timers are the queue entries ahead of the start pointer"
  forall k: slot_t do
    k < occupancy() -> (started[queue[slot((head + k) % WRAP)]] = (k < (start + WRAP - head) % WRAP))
  end;

invariant "skip never exceeds the counts in flight"
  skip <= unseen;

liveness "queue drains"
  occupancy() = 0;
