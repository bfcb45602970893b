// Unit testbench of the reorder buffer
`timescale 1ns/1ps

module reorder_buffer_tb;

  parameter int TAGS = 32;

  localparam int MAX_READS = 16384;

  // A quarantined tag is freed by the scan within two scan rounds
  localparam int RELEASE_SLACK = 2 * TAGS + 8;

  localparam int FREE = 0;
  localparam int OUTSTANDING = 1;
  localparam int QUARANTINED = 2;

  localparam int KIND_UNEXPECTED = 3;
  localparam int KIND_LATE = 4;
  localparam int KIND_OVERRUN = 5;
  localparam int KIND_DUPLICATE = 6;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // The main sequence's clock stops when it is done, while the long counts run on
  bit main_done = 1'b0;

  always #4.1665 clk = main_done ? 1'b0 : ~clk;

  // TIMEOUT and QUARANTINE at the top of their 24-bit range, each on a reorder buffer of
  // its own so that one lap of the count covers them all. TIMEOUT 0xFFFFFF is stepped at
  // four consecutive cycles.
  localparam int LIMITS = 6;
  localparam int LIMIT_TIMEOUT [LIMITS] = '{24'hFFFFFF, 24'hFFFFFF, 24'hFFFFFF, 24'hFFFFFF, 4000, 4000};
  localparam int LIMIT_QUARANTINE [LIMITS] = '{16, 16, 16, 16, 24'hFFFFFF, 24'hFFFFF0};
  localparam int LIMIT_STEP [LIMITS] = '{400, 401, 402, 403, 0, 0};

  logic [LIMITS-1:0] limit_done;
  int                limit_errors [LIMITS];
  logic              limit_clk = 1'b0;

  always #4.1665 limit_clk = &limit_done ? 1'b0 : ~limit_clk;

  for (genvar index = 0; index < LIMITS; index++) begin : g_limit
    reorder_buffer_limit #(
      .TIMEOUT    (LIMIT_TIMEOUT[index]),
      .QUARANTINE (LIMIT_QUARANTINE[index]),
      .STEP_CYCLE (LIMIT_STEP[index])
    ) u_limit (
      .clk    (limit_clk),
      .done   (limit_done[index]),
      .errors (limit_errors[index])
    );
  end

  // Device under test
  logic [23:0] timeout_cycles;
  logic [23:0] quarantine_cycles;
  logic [31:0] poll_value;
  logic [31:0] poll_mask;
  logic        tag_available;
  logic [4:0]  free_tag;
  logic        issue_valid;
  logic [2:0]  issue_beats;
  logic        issue_poll;
  logic        issue_compare;
  logic [8:0]  issue_expected_base;
  logic [15:0] issue_read_number;
  logic [5:0]  sent_count;
  logic        tx_lane_reset;
  logic        poll_result_valid;
  logic        poll_result_match;
  logic        poll_result_timeout;
  logic        poll_result_ack;
  logic        beat_valid;
  logic [4:0]  beat_tag;
  logic [2:0]  beat_index;
  logic [31:0] beat_data;
  logic        beat_ready;
  logic        check_valid;
  logic        check_timeout;
  logic        check_compare;
  logic [4:0]  check_tag;
  logic [2:0]  check_beat;
  logic [8:0]  check_address;
  logic [15:0] check_read_number;
  logic [3:0]  check_release;
  logic [31:0] check_data;
  logic        drop_record_valid;
  logic [63:0] drop_record;
  logic [12:0] port_status;
  logic [31:0] retired_count;

  reorder_buffer #(
    .TAGS (TAGS)
  ) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (1'b0),
    .port                (1'b1),
    .timeout_cycles      (timeout_cycles),
    .quarantine_cycles   (quarantine_cycles),
    .poll_value          (poll_value),
    .poll_mask           (poll_mask),
    .tag_available       (tag_available),
    .free_tag            (free_tag),
    .issue_valid         (issue_valid),
    .issue_beats         (issue_beats),
    .issue_poll          (issue_poll),
    .issue_compare       (issue_compare),
    .issue_expected_base (issue_expected_base),
    .issue_read_number   (issue_read_number),
    .sent_count          (sent_count),
    .tx_lane_reset       (tx_lane_reset),
    .poll_result_valid   (poll_result_valid),
    .poll_result_match   (poll_result_match),
    .poll_result_timeout (poll_result_timeout),
    .poll_result_ack     (poll_result_ack),
    .beat_valid          (beat_valid),
    .beat_tag            (beat_tag),
    .beat_index          (beat_index),
    .beat_data           (beat_data),
    .beat_ready          (beat_ready),
    .check_valid         (check_valid),
    .check_timeout       (check_timeout),
    .check_compare       (check_compare),
    .check_tag           (check_tag),
    .check_beat          (check_beat),
    .check_address       (check_address),
    .check_read_number   (check_read_number),
    .check_release       (check_release),
    .check_data          (check_data),
    .drop_record_valid   (drop_record_valid),
    .drop_record         (drop_record),
    .port_status         (port_status),
    .retired_count       (retired_count)
  );

  // Error reporting
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Reads, by serial number in issue order
  longint cycle = 0;
  longint reset_cycle = 0;

  int        read_number [MAX_READS];
  int        read_tag [MAX_READS];
  int        read_last [MAX_READS];
  bit        read_compare [MAX_READS];
  bit        read_poll [MAX_READS];
  int        read_base [MAX_READS];
  longint    read_issued [MAX_READS];
  longint    read_send_at [MAX_READS];
  longint    read_start [MAX_READS];
  int        read_latency [MAX_READS];
  bit        read_reply_early [MAX_READS];
  bit [7:0]  read_lost [MAX_READS];
  bit [7:0]  read_taken [MAX_READS];
  bit [31:0] read_data [MAX_READS][8];
  longint    read_complete_at [MAX_READS];
  bit        read_timed_out [MAX_READS];

  int issue_serial = 0;
  int retire_decisions = 0;
  int send_serial = 0;
  int retire_serial = 0;

  // Tags as the DUT should see them
  int     tag_state [32];
  int     tag_serial [32];
  longint tag_since [32];
  int     tag_last_number [32];

  // Issue requests for directed tests
  typedef struct packed {
    logic [2:0]  last;
    logic        compare;
    logic        poll;
    logic [7:0]  lost;
    logic [15:0] latency;
    logic [15:0] send_delay;
    logic        reply_early;
  } request_t;

  request_t requests [$];

  // Random traffic
  int timeout_value = 400;
  int quarantine_value = 300;
  bit auto_issue = 0;
  int auto_issue_one_in = 4;
  int auto_lose_percent = 0;
  int auto_fault_percent = 0;
  int auto_latency_min = 20;
  int auto_latency_max = 200;
  int beat_gap = 1;

  // Beats on their way from the device
  typedef struct packed {
    longint      due;
    logic [4:0]  tag;
    logic [2:0]  index;
    logic [31:0] data;
    logic [31:0] serial;
  } beat_t;

  beat_t  beats [$];
  int     delivered_beats = 0;
  longint last_beat_cycle = -100;
  bit     taken_valid = 0;
  beat_t  taken;

  // Expected outputs
  typedef struct packed {
    logic [63:0] first;
    logic [63:0] other;
  } drop_t;

  typedef struct packed {
    longint      due;
    logic [31:0] data;
  } data_check_t;

  drop_t       expected_drops [$];
  data_check_t expected_data [$];

  int stream_serial = -1;
  longint last_retire_cycle = -100;
  int last_retire_checks = 0;
  int stream_beat = 0;
  int retired_reads = 0;
  int checked_beats = 0;
  int normal_retires = 0;
  int timeout_retires = 0;
  int drops_seen = 0;

  // Poll tracking
  int     poll_serial = -1;
  bit     poll_expect = 0;
  longint poll_expect_at = 0;
  bit     poll_expect_match = 0;
  bit     poll_expect_timeout = 0;
  bit     poll_seen = 0;
  int     poll_results = 0;
  int     ack_delay = 0;
  bit     ack_pending = 0;
  bit     ack_held = 0;
  longint poll_cleared_at = -1;

  // Other state
  bit [15:0] next_number = 0;
  bit [8:0]  next_base = 0;
  bit        end_lane_reset_after_issue = 0;
  bit        lane_reset_end_pending = 0;
  int        bypass_hits = 0;
  int        second_bypass_hits = 0;
  int        timeout_bypass_hits = 0;
  int        poll_beat_timeouts = 0;
  longint    last_timeout_elapsed = 0;

  function automatic logic [63:0] record(input int kind, input int index, input int tag, input int number, input logic [31:0] data);
    return {4'd0, 1'b1, 3'(kind), 3'(index), 5'(tag), 16'(number), data};
  endfunction

  // Beats of one read go out after its latency, in random order, with the
  // lost ones left out.
  task automatic schedule_reply(input int serial, input longint from);
    longint due;
    for (int b = 0; b <= read_last[serial]; b++) begin
      if (!read_lost[serial][b]) begin
        due = from + read_latency[serial] + longint'($urandom_range(0, 4 * read_last[serial]));
        beats.push_back({due, 5'(read_tag[serial]), 3'(b), $urandom, 32'(serial)});
      end
    end
  endtask

  task automatic add_beat(input longint due, input int tag, input int index, input logic [31:0] data);
    beats.push_back({due, 5'(tag), 3'(index), data, 32'hFFFFFFFF});
  endtask

  function automatic bit tag_certainly_free(input int tag);
    if (tag_state[tag] == FREE) begin
      return tag_since[tag] < cycle;
    end
    return tag_state[tag] == QUARANTINED && cycle - tag_since[tag] > quarantine_value + RELEASE_SLACK;
  endfunction

  // Retire stream
  task automatic observe_checks();
    int serial;
    int expected_release;
    if (!check_valid) begin
      if (stream_serial >= 0) begin
        fail($sformatf("stream of read %0d stopped at beat %0d", read_number[stream_serial], stream_beat));
        stream_serial = -1;
      end
      return;
    end

    if (check_beat == 3'd0 && stream_serial < 0) begin
      serial = retire_serial;
      if (serial >= issue_serial) begin
        fail("retire with no read outstanding");
        return;
      end
      retire_serial++;
      retired_reads++;
      if (cycle - last_retire_cycle < 2 * last_retire_checks + 2) begin
        fail($sformatf("retire %0d cycles after one of %0d checks", cycle - last_retire_cycle, last_retire_checks));
      end
      last_retire_cycle = cycle;
      last_retire_checks = check_timeout ? 1 : read_last[serial] + 1;
      if (check_tag != 5'(read_tag[serial]) || check_read_number != 16'(read_number[serial])) begin
        fail($sformatf("retire of tag %0d read %0d, expected tag %0d read %0d", check_tag, check_read_number, read_tag[serial], read_number[serial]));
      end
      if (check_compare != read_compare[serial] || check_address != 9'(read_base[serial])) begin
        fail($sformatf("read %0d compare %0b address %0d, expected %0b %0d", read_number[serial], check_compare, check_address, read_compare[serial], read_base[serial]));
      end
      if (check_timeout) begin
        timeout_retires++;
        if (read_complete_at[serial] >= 0 && read_complete_at[serial] <= cycle - 5) begin
          fail($sformatf("read %0d timed out with all beats in since cycle %0d", read_number[serial], read_complete_at[serial]));
        end
        if (read_start[serial] < 0 || cycle - 1 - read_start[serial] < timeout_value) begin
          fail($sformatf("read %0d timed out early (timer start %0d)", read_number[serial], read_start[serial]));
        end
        last_timeout_elapsed = cycle - 1 - read_start[serial];
        expected_release = read_compare[serial] ? read_last[serial] + 1 : 0;
        if (check_release != 4'(expected_release)) begin
          fail($sformatf("timeout of read %0d releases %0d, expected %0d", read_number[serial], check_release, expected_release));
        end
        read_timed_out[serial] = 1;
        if (read_poll[serial] && read_taken[serial][0]) begin
          poll_beat_timeouts++;
        end
        tag_state[read_tag[serial]] = QUARANTINED;
        tag_since[read_tag[serial]] = cycle - 1;
        if (serial == poll_serial) begin
          poll_expect = 1;
          poll_expect_at = cycle;
          poll_expect_timeout = 1;
          poll_expect_match = 0;
          poll_serial = -1;
        end
        return;
      end
      normal_retires++;
      if (read_complete_at[serial] < 0 || read_complete_at[serial] > cycle - 5) begin
        fail($sformatf("read %0d retired before all its beats were in", read_number[serial]));
      end
      tag_state[read_tag[serial]] = QUARANTINED;
      tag_since[read_tag[serial]] = cycle - 1;
      stream_serial = serial;
      stream_beat = 0;
    end else if (stream_serial < 0 || 32'(check_beat) != 32'(stream_beat) || check_timeout) begin
      fail($sformatf("unexpected check of tag %0d beat %0d", check_tag, check_beat));
      return;
    end

    serial = stream_serial;
    if (check_tag != 5'(read_tag[serial]) || check_read_number != 16'(read_number[serial]) || check_address != 9'(read_base[serial] + stream_beat)) begin
      fail($sformatf("beat %0d of read %0d has tag %0d read %0d address %0d", stream_beat, read_number[serial], check_tag, check_read_number, check_address));
    end
    expected_release = (read_compare[serial] && stream_beat == read_last[serial]) ? read_last[serial] + 1 : 0;
    if (check_release != 4'(expected_release)) begin
      fail($sformatf("beat %0d of read %0d releases %0d, expected %0d", stream_beat, read_number[serial], check_release, expected_release));
    end
    expected_data.push_back({cycle + 2, read_data[serial][stream_beat]});
    checked_beats++;
    if (stream_beat == read_last[serial]) begin
      stream_serial = -1;
    end else begin
      stream_beat++;
    end
  endtask

  task automatic observe_data();
    while (expected_data.size() > 0 && expected_data[0].due <= cycle) begin
      if (expected_data[0].due == cycle && check_data != expected_data[0].data) begin
        fail($sformatf("check data %08h, expected %08h", check_data, expected_data[0].data));
      end
      void'(expected_data.pop_front());
    end
  endtask

  // Beat taken in the previous cycle, as stage 1 sees it in this one
  task automatic classify_taken();
    int tag;
    int index;
    int serial;
    int state;
    longint age;
    if (!taken_valid) begin
      return;
    end
    taken_valid = 0;
    tag = int'(taken.tag);
    index = int'(taken.index);
    state = tag < TAGS ? tag_state[tag] : FREE;
    if (state == FREE) begin
      expected_drops.push_back({record(KIND_UNEXPECTED, index, tag, 0, taken.data), record(KIND_UNEXPECTED, index, tag, 0, taken.data)});
      return;
    end
    if (state == QUARANTINED) begin
      age = cycle - tag_since[tag];
      if (age < quarantine_value) begin
        expected_drops.push_back({record(KIND_LATE, index, tag, tag_last_number[tag], taken.data), record(KIND_LATE, index, tag, tag_last_number[tag], taken.data)});
      end else begin
        expected_drops.push_back({record(KIND_LATE, index, tag, tag_last_number[tag], taken.data), record(KIND_UNEXPECTED, index, tag, 0, taken.data)});
      end
      return;
    end
    serial = tag_serial[tag];
    if (index > read_last[serial]) begin
      expected_drops.push_back({record(KIND_OVERRUN, index, tag, read_number[serial], taken.data), record(KIND_OVERRUN, index, tag, read_number[serial], taken.data)});
      return;
    end
    if (read_taken[serial][index]) begin
      expected_drops.push_back({record(KIND_DUPLICATE, index, tag, read_number[serial], taken.data), record(KIND_DUPLICATE, index, tag, read_number[serial], taken.data)});
      return;
    end
    read_taken[serial][index] = 1;
    read_data[serial][index] = taken.data;
    if (read_taken[serial] == 8'hFF >> (7 - read_last[serial])) begin
      read_complete_at[serial] = cycle - 1;
    end
    if (index == 0 && serial == poll_serial) begin
      poll_expect = 1;
      poll_expect_at = cycle + 1;
      poll_expect_match = ((taken.data ^ poll_value) & poll_mask) == 0;
      poll_expect_timeout = 0;
      poll_serial = -1;
    end
  endtask

  task automatic observe_drops();
    if (!drop_record_valid) begin
      return;
    end
    drops_seen++;
    if (expected_drops.size() == 0) begin
      fail($sformatf("drop record %016h not expected", drop_record));
      return;
    end
    if (drop_record != expected_drops[0].first && drop_record != expected_drops[0].other) begin
      fail($sformatf("drop record %016h, expected %016h", drop_record, expected_drops[0].first));
    end
    void'(expected_drops.pop_front());
  endtask

  task automatic observe_poll();
    if (cycle == poll_cleared_at) begin
      if (poll_result_valid) begin
        fail("old poll result not cleared by a new poll");
      end
      poll_seen = 0;
      ack_pending = 0;
    end
    if (poll_expect && cycle > poll_expect_at) begin
      fail("poll result missing");
      poll_expect = 0;
    end
    if (poll_result_valid && !poll_seen) begin
      if (!poll_expect || cycle != poll_expect_at) begin
        fail("poll result not expected");
      end else if (poll_result_match != poll_expect_match || poll_result_timeout != poll_expect_timeout) begin
        fail($sformatf("poll result match %0b timeout %0b", poll_result_match, poll_result_timeout));
      end
      poll_expect = 0;
      poll_seen = 1;
      poll_results++;
      ack_pending = 1;
      ack_delay = $urandom_range(0, 4);
    end
    if (!poll_result_valid && poll_seen && !ack_pending) begin
      poll_seen = 0;
    end
  endtask

  // Status outputs against the model
  task automatic observe_status();
    int quarantined_low;
    int quarantined_high;
    int lowest;
    if (32'(port_status[5:0]) != issue_serial - retire_decisions) begin
      fail($sformatf("outstanding %0d, expected %0d", port_status[5:0], issue_serial - retire_decisions));
    end
    if (retired_count != 32'(retired_reads)) begin
      fail($sformatf("retired count %0d, expected %0d", retired_count, retired_reads));
    end
    quarantined_low = 0;
    quarantined_high = 0;
    lowest = -1;
    for (int t = 0; t < TAGS; t++) begin
      if (tag_state[t] == QUARANTINED) begin
        if (cycle - tag_since[t] <= quarantine_value) begin
          quarantined_low++;
        end
        if (cycle - tag_since[t] <= quarantine_value + RELEASE_SLACK) begin
          quarantined_high++;
        end
      end
      if (lowest < 0 && tag_certainly_free(t)) begin
        lowest = t;
      end
    end
    if (32'(port_status[11:6]) < quarantined_low || 32'(port_status[11:6]) > quarantined_high) begin
      fail($sformatf("quarantined %0d, expected %0d to %0d", port_status[11:6], quarantined_low, quarantined_high));
    end
    if (port_status[12]) begin
      fail("running bit set");
    end
    if (tag_available) begin
      if (32'(free_tag) >= TAGS || tag_state[free_tag] == OUTSTANDING) begin
        fail($sformatf("tag %0d offered while outstanding", free_tag));
      end else if (tag_state[free_tag] == QUARANTINED && cycle - tag_since[free_tag] <= quarantine_value) begin
        fail($sformatf("tag %0d offered during its quarantine", free_tag));
      end else if (stream_serial >= 0 && read_tag[stream_serial] == int'(free_tag)) begin
        fail($sformatf("tag %0d offered while its beats are read out", free_tag));
      end
      if (lowest >= 0 && lowest < 32'(free_tag)) begin
        fail($sformatf("tag %0d offered with tag %0d free", free_tag, lowest));
      end
    end else if (lowest >= 0) begin
      fail($sformatf("no tag offered with tag %0d free", lowest));
    end
    if (stream_serial >= 0 && !dut.quarantined[read_tag[stream_serial]]) begin
      fail($sformatf("tag %0d freed while its beats are read out", read_tag[stream_serial]));
    end
    if (!beat_ready && cycle > reset_cycle + 1) begin
      fail("beat_ready low out of reset");
    end
  endtask

  // Issue
  task automatic drive_issue();
    request_t request;
    int serial;
    bit want;
    issue_valid <= 1'b0;
    want = requests.size() > 0 || (auto_issue && $urandom_range(1, auto_issue_one_in) == 1);
    if (!want || !tag_available || issue_serial >= MAX_READS) begin
      return;
    end
    if (requests.size() > 0) begin
      request = requests.pop_front();
    end else begin
      request.last = 3'($urandom_range(0, 7));
      request.compare = $urandom_range(0, 9) < 7;
      request.poll = 1'b0;
      request.lost = ($urandom_range(0, 99) < auto_lose_percent) ? 8'(1 << $urandom_range(0, 32'(request.last))) : 8'h00;
      request.latency = 16'($urandom_range(auto_latency_min, auto_latency_max));
      request.send_delay = 16'($urandom_range(2, 12));
      request.reply_early = 1'b0;
    end
    if (dut.advance && dut.queued == 6'd1 && dut.queue_entries[(int'(dut.head_position) + 1) % TAGS] != free_tag) begin
      bypass_hits++;
      if (dut.retire_timeout) begin
        timeout_bypass_hits++;
      end
    end
    if (dut.advance && dut.queued == 6'd2) begin
      second_bypass_hits++;
    end
    serial = issue_serial;
    issue_serial++;
    read_number[serial] = int'(next_number);
    read_tag[serial] = int'(free_tag);
    read_last[serial] = int'(request.last);
    read_compare[serial] = request.compare;
    read_poll[serial] = request.poll;
    read_base[serial] = int'(next_base);
    read_issued[serial] = cycle;
    read_send_at[serial] = cycle + longint'(request.send_delay);
    read_start[serial] = tx_lane_reset ? cycle : -1;
    read_latency[serial] = int'(request.latency);
    read_reply_early[serial] = request.reply_early;
    read_lost[serial] = tx_lane_reset ? 8'hFF : request.lost;
    read_taken[serial] = 0;
    read_complete_at[serial] = -1;
    read_timed_out[serial] = 0;

    tag_state[free_tag] = OUTSTANDING;
    tag_serial[free_tag] = serial;
    tag_since[free_tag] = cycle;
    tag_last_number[free_tag] = int'(next_number);

    if (end_lane_reset_after_issue && tx_lane_reset) begin
      end_lane_reset_after_issue = 0;
      lane_reset_end_pending = 1;
    end

    issue_valid <= 1'b1;
    issue_beats <= request.last;
    issue_poll <= request.poll;
    issue_compare <= request.compare;
    issue_expected_base <= next_base;
    issue_read_number <= next_number;

    next_number++;
    if (request.compare) begin
      next_base = next_base + 9'(request.last) + 9'd1;
    end
    if (request.poll) begin
      poll_serial = serial;
      poll_expect = 0;
      if (poll_seen) begin
        poll_cleared_at = cycle + 1;
      end
    end
    if (tx_lane_reset) begin
      send_serial = issue_serial;
    end else if (request.reply_early) begin
      schedule_reply(serial, cycle);
    end
  endtask

  // The lane: requests leave in issue order
  task automatic drive_sent();
    if (tx_lane_reset || send_serial >= issue_serial || cycle < read_send_at[send_serial]) begin
      return;
    end
    sent_count <= sent_count + 1'b1;
    if (send_serial >= retire_serial || stream_serial == send_serial) begin
      read_start[send_serial] = cycle;
    end
    if (!read_reply_early[send_serial]) begin
      schedule_reply(send_serial, cycle);
    end
    send_serial++;
  endtask

  // Random faults on reads that are sure to stay outstanding for a while
  task automatic inject_faults();
    int serial;
    int missing;
    if (auto_fault_percent == 0 || $urandom_range(0, 99) >= auto_fault_percent || issue_serial == retire_serial) begin
      return;
    end
    serial = $urandom_range(retire_serial, issue_serial - 1);
    if (read_timed_out[serial] || read_start[serial] < 0 || cycle - read_start[serial] > timeout_value / 2 || read_lost[serial] != 0) begin
      return;
    end
    missing = -1;
    for (int b = 0; b <= read_last[serial]; b++) begin
      if (!read_taken[serial][b]) begin
        missing = b;
      end
    end
    if (missing < 0) begin
      return;
    end
    // Keep one beat back until the fault has been filed
    for (int i = 0; i < beats.size(); i++) begin
      if (beats[i].serial == 32'(serial) && int'(beats[i].index) == missing && beats[i].due < cycle + 40) begin
        beats[i].due = cycle + 40;
      end
    end
    if (read_last[serial] < 7 && $urandom_range(0, 1) == 0) begin
      add_beat(cycle, read_tag[serial], $urandom_range(read_last[serial] + 1, 7), $urandom);
    end else if (missing > 0 && read_taken[serial][0]) begin
      add_beat(cycle, read_tag[serial], 0, $urandom);
    end
  endtask

  // One beat a cycle at most, at least beat_gap cycles apart
  task automatic drive_beat();
    int pick;
    beat_valid <= 1'b0;
    if (cycle - last_beat_cycle < beat_gap || !beat_ready) begin
      return;
    end
    pick = -1;
    for (int i = 0; i < beats.size(); i++) begin
      if (beats[i].due <= cycle && (pick < 0 || beats[i].due < beats[pick].due)) begin
        pick = i;
      end
    end
    if (pick < 0) begin
      return;
    end
    taken = beats[pick];
    beats.delete(pick);
    taken_valid = 1;
    delivered_beats++;
    last_beat_cycle = cycle;
    beat_valid <= 1'b1;
    beat_tag <= taken.tag;
    beat_index <= taken.index;
    beat_data <= taken.data;
  endtask

  task automatic drive_ack();
    poll_result_ack <= 1'b0;
    if (ack_pending && !ack_held) begin
      if (ack_delay == 0) begin
        poll_result_ack <= 1'b1;
        ack_pending = 0;
      end else begin
        ack_delay--;
      end
    end
  endtask

  // The bench acts in the middle of each cycle: it reads what the DUT shows
  // in this cycle and drives what the DUT takes at the next edge.
  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;
      observe_checks();
      observe_data();
      classify_taken();
      observe_drops();
      observe_poll();
      observe_status();
      if (dut.advance) begin
        retire_decisions++;
      end
      if (lane_reset_end_pending) begin
        tx_lane_reset = 1'b0;
        lane_reset_end_pending = 0;
      end
      drive_issue();
      drive_sent();
      inject_faults();
      drive_beat();
      drive_ack();
    end
  end

  // Control changes from the test sequence are made just after a rising
  // edge, so the mid-cycle bench process sees them in the same cycle as the DUT.
  task automatic after_edge();
    @(posedge clk);
    #1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((retire_serial < issue_serial || beats.size() > 0 || requests.size() > 0 || stream_serial >= 0 || expected_drops.size() > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(8);
    if (waited >= limit) begin
      fail($sformatf("not idle after %0d cycles: %0d reads outstanding, %0d beats due", limit, issue_serial - retire_serial, beats.size()));
    end
    if (expected_drops.size() != 0) begin
      fail($sformatf("%0d drop records missing", expected_drops.size()));
      expected_drops.delete();
    end
  endtask

  task automatic request_read(input int last, input bit compare, input bit poll, input logic [7:0] lost, input int latency, input int send_delay, input bit reply_early);
    request_t request;
    request.last = 3'(last);
    request.compare = compare;
    request.poll = poll;
    request.lost = lost;
    request.latency = 16'(latency);
    request.send_delay = 16'(send_delay);
    request.reply_early = reply_early;
    requests.push_back(request);
  endtask

  // The model's release window assumes one QUARANTINE value, so every
  // quarantine runs out before the value changes, and the scan gets a round
  // to act on the new one.
  task automatic change_quarantine(input int value);
    wait_cycles(quarantine_value + 2 * TAGS + 20);
    for (int t = 0; t < 32; t++) begin
      if (tag_state[t] == QUARANTINED) begin
        tag_state[t] = FREE;
        tag_since[t] = cycle - 1;
      end
    end
    quarantine_value = value;
    quarantine_cycles = 24'(value);
    wait_cycles(2 * TAGS + 20);
  endtask

  task automatic wait_issued(input int count);
    int target;
    target = issue_serial + count;
    while (issue_serial < target) begin
      @(negedge clk);
    end
  endtask

  // The head read's beat 0 is sent offset cycles from the end of its timer. An
  // ordinary read has a second read behind it, and a poll's beat alternates
  // between a match and a mismatch.
  task automatic beat_at_timeout(input int offset, input bit poll);
    int head;
    if (poll) begin
      request_read(0, 0, 1, 8'h01, 30, 1, 0);
    end else begin
      request_read(0, 1, 0, 8'h01, 30, 1, 0);
      request_read(0, 1, 0, 8'h01, 30, 60, 0);
    end
    wait_issued(poll ? 1 : 2);
    head = issue_serial - (poll ? 1 : 2);
    while (read_start[head] < 0) begin
      @(negedge clk);
    end
    while (cycle < read_start[head] + timeout_value + offset) begin
      @(negedge clk);
    end
    if (poll) begin
      add_beat(cycle, read_tag[head], 0, offset % 2 == 0 ? 32'h0000_00A5 : 32'h0000_0000);
    end else begin
      add_beat(cycle, read_tag[head], 0, $urandom);
    end
    wait_idle(2 * timeout_value);
  endtask

  // Port reset: everything in flight is forgotten and every tag quarantined
  task automatic port_reset(input int length);
    longint release_cycle;
    after_edge();
    rst_n = 1'b0;
    issue_valid <= 1'b0;
    beat_valid <= 1'b0;
    sent_count <= '0;
    wait_cycles(length);
    after_edge();
    release_cycle = cycle + 1;
    reset_cycle = cycle;
    for (int t = 0; t < 32; t++) begin
      tag_state[t] = QUARANTINED;
      tag_since[t] = release_cycle;
      tag_last_number[t] = 0;
    end
    retire_serial = issue_serial;
    retire_decisions = issue_serial;
    send_serial = issue_serial;
    stream_serial = -1;
    taken_valid = 0;
    expected_drops.delete();
    expected_data.delete();
    requests.delete();
    poll_serial = -1;
    poll_expect = 0;
    poll_seen = 0;
    ack_pending = 0;
    next_number = 0;
    next_base = 0;
    retired_reads = 0;
    last_beat_cycle = -100;
    last_retire_cycle = -100;
    rst_n = 1'b1;
  endtask

  int start_timeouts;
  int start_beats;
  int start_delivered;
  real lane_use;
  int start_retired;
  longint stop_cycle;
  int bypass_before;
  int first;

  initial begin
    timeout_cycles = 24'(timeout_value);
    quarantine_cycles = 24'(quarantine_value);
    poll_value = 32'h0000_0001;
    poll_mask = 32'h0000_0001;
    issue_valid = 1'b0;
    issue_beats = '0;
    issue_poll = 1'b0;
    issue_compare = 1'b0;
    issue_expected_base = '0;
    issue_read_number = '0;
    sent_count = '0;
    tx_lane_reset = 1'b0;
    poll_result_ack = 1'b0;
    beat_valid = 1'b0;
    beat_tag = '0;
    beat_index = '0;
    beat_data = '0;
    for (int t = 0; t < 32; t++) begin
      tag_state[t] = QUARANTINED;
      tag_since[t] = 1;
      tag_last_number[t] = 0;
    end

    // Reset: every tag quarantined until quarantine_value has passed
    repeat (5) @(posedge clk);
    after_edge();
    rst_n = 1'b1;
    wait_cycles(2);
    if (port_status[11:6] != 6'(TAGS) || tag_available) begin
      fail("tags not quarantined after reset");
    end
    while (!tag_available && cycle < quarantine_value + RELEASE_SLACK + 10) begin
      @(negedge clk);
    end
    if (cycle < quarantine_value || !tag_available) begin
      fail($sformatf("first tag free at cycle %0d", cycle));
    end
    wait_cycles(RELEASE_SLACK + 4);
    if (port_status[11:6] != 6'd0) begin
      fail("quarantine not over");
    end
    $display("reset quarantine: tags free from cycle %0d", cycle);

    // One read of each length, in order and reversed
    for (int last = 0; last < 8; last++) begin
      request_read(last, 1, 0, 8'h00, 30, 3, 0);
    end
    wait_idle(2000);
    for (int last = 7; last >= 0; last--) begin
      request_read(last, last % 2 == 0, 0, 8'h00, 20 + 30 * last, 1, 0);
    end
    wait_idle(2000);
    $display("in-order retire: %0d reads, %0d beats checked", retired_reads, checked_beats);

    // Lost reply: timeout, release, late beat, then a free tag after quarantine
    start_timeouts = timeout_retires;
    request_read(2, 1, 0, 8'b0000_0010, 30, 2, 0);
    request_read(1, 1, 0, 8'h00, 30, 2, 0);
    wait_issued(2);
    first = issue_serial - 2;
    wait_cycles(timeout_value + 40);
    if (timeout_retires != start_timeouts + 1) begin
      fail("lost reply did not time out");
    end
    if (last_timeout_elapsed > timeout_value + 8) begin
      fail($sformatf("timeout took %0d cycles", last_timeout_elapsed));
    end
    add_beat(cycle, read_tag[first], 1, 32'h1234_5678);
    wait_cycles(quarantine_value + RELEASE_SLACK + 10);
    add_beat(cycle, read_tag[first], 1, 32'h8765_4321);
    add_beat(cycle + 5, TAGS == 32 ? 31 : 30, 0, 32'hDEAD_BEEF);
    wait_idle(200);
    $display("timeout: %0d cycles from the sent count, late and unexpected beats recorded", last_timeout_elapsed);

    // Timer starts at the sent count, not at issue
    start_timeouts = timeout_retires;
    request_read(0, 1, 0, 8'b1, 30, 3 * timeout_value, 0);
    wait_issued(1);
    wait_cycles(3 * timeout_value - 10);
    if (timeout_retires != start_timeouts) begin
      fail("timer started before the request was sent");
    end
    wait_idle(timeout_value + 100);
    if (timeout_retires != start_timeouts + 1 || last_timeout_elapsed > timeout_value + 8) begin
      fail("held request did not time out after it was sent");
    end

    // A read that completes before its sent count, then a lost one
    start_timeouts = timeout_retires;
    request_read(0, 1, 0, 8'h00, 5, 60, 1);
    request_read(0, 1, 0, 8'b1, 30, 100, 0);
    wait_idle(timeout_value + 200);
    if (timeout_retires != start_timeouts + 1 || last_timeout_elapsed > timeout_value + 8) begin
      fail("sent count step not skipped after an early retire");
    end

    // Overrun, duplicate and an unexpected tag
    request_read(1, 1, 0, 8'b10, 30, 2, 0);
    wait_issued(1);
    first = issue_serial - 1;
    wait_cycles(60);
    add_beat(cycle, read_tag[first], 0, 32'h0D0D_0D0D);
    add_beat(cycle + 1, read_tag[first], 5, 32'h0E0E_0E0E);
    add_beat(cycle + 2, read_tag[first], 1, 32'h0101_0101);
    add_beat(cycle + 3, read_tag[first], 1, 32'h0202_0202);
    wait_idle(400);

    // Polls: a match with other reads outstanding, a mismatch, a timeout
    poll_value = 32'h0000_00A5;
    poll_mask = 32'h0000_00FF;
    request_read(0, 1, 0, 8'h00, 60, 2, 0);
    request_read(0, 0, 1, 8'h01, 30, 2, 0);
    wait_issued(2);
    first = issue_serial - 2;
    wait_cycles(20);
    add_beat(cycle, read_tag[first + 1], 0, 32'h1234_56A5);
    wait_idle(400);
    request_read(0, 0, 1, 8'h01, 30, 2, 0);
    wait_issued(1);
    wait_cycles(20);
    add_beat(cycle, read_tag[issue_serial - 1], 0, 32'h0000_00A4);
    add_beat(cycle + 3, read_tag[issue_serial - 1], 0, 32'h0000_00A5);
    wait_idle(400);
    request_read(1, 0, 1, 8'h03, 30, 2, 0);
    wait_issued(1);
    wait_cycles(20);
    add_beat(cycle, read_tag[issue_serial - 1], 1, 32'h0000_00A5);
    add_beat(cycle + 6, read_tag[issue_serial - 1], 0, 32'h0000_0000);
    wait_idle(400);
    request_read(0, 0, 1, 8'h01, 30, 2, 0);
    wait_idle(timeout_value + 100);

    // A result nobody takes is held, and the next poll read clears it
    ack_held = 1;
    request_read(0, 0, 1, 8'h01, 30, 2, 0);
    wait_issued(1);
    wait_cycles(20);
    add_beat(cycle, read_tag[issue_serial - 1], 0, 32'h0000_00A5);
    wait_idle(400);
    wait_cycles(30);
    if (!poll_result_valid) begin
      fail("poll result not held without an acknowledge");
    end
    ack_held = 0;
    request_read(0, 0, 1, 8'h01, 30, 2, 0);
    wait_issued(1);
    wait_cycles(20);
    add_beat(cycle, read_tag[issue_serial - 1], 0, 32'h0000_0000);
    wait_idle(400);
    if (poll_results != 6) begin
      fail($sformatf("%0d poll results, expected 6", poll_results));
    end
    $display("polls: match, mismatch and timeout results seen");

    // Issue into the slot after the head in the cycle of a retire. A few
    // reads retire first so that the next-head register holds another tag.
    bypass_before = bypass_hits;
    for (int fillers = 0; fillers < 4; fillers++) begin
      for (int offset = 0; offset < 8; offset++) begin
        for (int i = 0; i < fillers; i++) begin
          request_read(0, 1, 0, 8'h00, 5, 1, 0);
        end
        request_read(0, 1, 0, 8'h01, 30, 1, 0);
        wait_issued(fillers + 1);
        first = issue_serial - 1;
        wait_cycles(40);
        add_beat(cycle, read_tag[first], 0, $urandom);
        wait_cycles(offset);
        request_read(0, 1, 0, 8'h00, 30, 2, 0);
        wait_idle(400);
      end
    end
    if (bypass_hits == bypass_before) begin
      fail("issue in the cycle of a retire was never hit");
    end
    $display("issue at retire: hit %0d times", bypass_hits - bypass_before);

    // The same with two reads out, so the new read lands two after the head
    bypass_before = second_bypass_hits;
    for (int offset = 0; offset < 8; offset++) begin
      request_read(0, 1, 0, 8'h01, 30, 1, 0);
      request_read(0, 1, 0, 8'h00, 10, 1, 0);
      wait_issued(2);
      first = issue_serial - 2;
      wait_cycles(30);
      add_beat(cycle, read_tag[first], 0, $urandom);
      wait_cycles(offset);
      request_read(0, 1, 0, 8'h00, 30, 2, 0);
      wait_idle(400);
    end
    if (second_bypass_hits == bypass_before) begin
      fail("issue two after the head in the cycle of a retire was never hit");
    end
    $display("issue two after the head at retire: hit %0d times", second_bypass_hits - bypass_before);

    // The same when the only read out retires by timeout. A varying number
    // of reads before it keeps queue slots and tags out of step.
    bypass_before = timeout_bypass_hits;
    for (int offset = 0; offset < 12; offset++) begin
      for (int i = 0; i < offset % 3; i++) begin
        request_read(0, 1, 0, 8'h00, 5, 1, 0);
      end
      request_read(0, 1, 0, 8'h01, 30, 1, 0);
      wait_issued(offset % 3 + 1);
      first = issue_serial - 1;
      while (read_start[first] < 0) begin
        @(negedge clk);
      end
      while (cycle < read_start[first] + timeout_value + offset / 2) begin
        @(negedge clk);
      end
      request_read(0, 1, 0, 8'h00, 30, 2, 0);
      wait_idle(2 * timeout_value);
    end
    if (timeout_bypass_hits == bypass_before) begin
      fail("issue in the cycle of a timeout was never hit");
    end
    $display("issue at timeout: hit %0d times", timeout_bypass_hits - bypass_before);

    // A stray beat past the count and a second copy of beat 0 arrive after
    // their read retired: both are late, and the tag stays in quarantine
    request_read(0, 1, 0, 8'h01, 30, 1, 0);
    wait_issued(1);
    first = issue_serial - 1;
    wait_cycles(20);
    add_beat(cycle, read_tag[first], 0, 32'h0A0A_0A0A);
    wait_cycles(20);
    add_beat(cycle, read_tag[first], 1, 32'h0B0B_0B0B);
    add_beat(cycle + 30, read_tag[first], 0, 32'h0C0C_0C0C);
    for (int i = 0; i < 40; i++) begin
      request_read(1, 1, 0, 8'h00, 20, 1, 0);
    end
    wait_idle(4000);
    $display("stray beats after a retire: dropped as late");

    // QUARANTINE shorter than the read-out of an 8-beat read
    change_quarantine(1);
    for (int i = 0; i < 200; i++) begin
      request_read(7, 1, 0, 8'h00, 5 + (i % 7), 1, 0);
    end
    wait_idle(20000);
    for (int offset = 0; offset < 4 * TAGS; offset++) begin
      request_read(7, 1, 0, 8'h00, 10 + offset, 1, 0);
      wait_idle(400);
    end
    change_quarantine(300);

    // The head's last beat lands as its timer runs out. Whichever way it
    // retires, the read behind it must keep its own timer.
    for (int offset = -6; offset <= 3; offset++) begin
      beat_at_timeout(offset, 1'b0);
    end

    // A poll's status beat lands as its timer runs out. A beat taken before
    // the timeout retire still decides the poll, and the read is logged as a
    // timeout all the same.
    for (int offset = -6; offset <= 3; offset++) begin
      beat_at_timeout(offset, 1'b1);
    end
    if (poll_beat_timeouts == 0) begin
      fail("a poll's status beat never met its timeout");
    end
    $display("poll beat at its timeout: hit %0d times", poll_beat_timeouts);

    // Transmit lane reset: unsent reads start their timers at once
    start_timeouts = timeout_retires;
    for (int i = 0; i < 6; i++) begin
      request_read(1, 1, 0, 8'h00, 30, i < 2 ? 2 : 4000, 0);
    end
    wait_issued(6);
    wait_cycles(100);
    after_edge();
    tx_lane_reset = 1'b1;
    sent_count = '0;
    for (int s = send_serial; s < issue_serial; s++) begin
      read_start[s] = cycle + 1;
      read_lost[s] = 8'hFF;
    end
    send_serial = issue_serial;
    request_read(0, 1, 0, 8'h00, 30, 2, 0);
    wait_issued(1);
    wait_cycles(10);
    end_lane_reset_after_issue = 1;
    request_read(0, 1, 0, 8'h00, 30, 2, 0);
    wait_issued(1);
    wait_cycles(2);
    if (tx_lane_reset) begin
      fail("lane reset still on");
    end
    request_read(0, 1, 0, 8'h00, 30, 2, 0);
    request_read(0, 1, 0, 8'b1, 30, 2, 0);
    wait_idle(timeout_value + 300);
    if (timeout_retires != start_timeouts + 7) begin
      fail($sformatf("%0d timeouts after a lane reset, expected 7", timeout_retires - start_timeouts));
    end
    $display("transmit lane reset: unsent reads timed out in order");

    // Random traffic near lane rate, with lost replies and faults
    start_retired = normal_retires + timeout_retires;
    start_timeouts = timeout_retires;
    auto_issue = 1;
    auto_issue_one_in = 24;
    auto_lose_percent = 5;
    auto_fault_percent = 2;
    beat_gap = 4;
    wait_cycles(30000);
    auto_issue = 0;
    wait_idle(4000);
    $display("random traffic: %0d reads retired, %0d timeouts, %0d drop records", normal_retires + timeout_retires - start_retired, timeout_retires - start_timeouts, drops_seen);

    // Throughput: the lane delivers a beat every four cycles, faster than a
    // real lane, and tags are reissued as soon as they are free. Nothing may
    // time out and the lane must stay busy.
    timeout_value = 20000;
    timeout_cycles = 24'(timeout_value);
    change_quarantine(20);
    start_timeouts = timeout_retires;
    start_beats = checked_beats;
    auto_issue = 1;
    auto_issue_one_in = 1;
    auto_lose_percent = 0;
    auto_fault_percent = 0;
    auto_latency_min = 20;
    auto_latency_max = 300;
    wait_cycles(2000);
    start_delivered = delivered_beats;
    wait_cycles(20000);
    lane_use = real'(delivered_beats - start_delivered) / 5000.0;
    auto_issue = 0;
    wait_idle(4000);
    if (timeout_retires != start_timeouts) begin
      fail("timeouts at full lane rate");
    end
    if (lane_use < 0.97) begin
      fail($sformatf("lane busy only %0.3f of its capacity", lane_use));
    end
    $display("throughput: lane busy %0.3f of capacity, %0d beats checked", lane_use, checked_beats - start_beats);

    // Back-to-back beats with deep reordering
    auto_issue = 1;
    auto_issue_one_in = 2;
    auto_latency_min = 10;
    auto_latency_max = 400;
    beat_gap = 1;
    wait_cycles(8000);
    auto_issue = 0;
    wait_idle(4000);
    timeout_value = 400;
    timeout_cycles = 24'(timeout_value);
    change_quarantine(300);

    // Port reset with every tag out and replies still coming
    auto_issue = 1;
    auto_issue_one_in = 8;
    auto_latency_min = 150;
    auto_latency_max = 250;
    beat_gap = 2;
    wait_cycles(600);
    auto_issue = 0;
    stop_cycle = cycle;
    port_reset(4);
    wait_cycles(2);
    if (tag_available || port_status[11:6] != 6'(TAGS)) begin
      fail("tags not quarantined after a port reset");
    end
    wait_idle(quarantine_value + 200);
    wait_cycles(RELEASE_SLACK);
    auto_latency_min = 20;
    auto_latency_max = 100;
    request_read(3, 1, 0, 8'h00, 30, 2, 0);
    wait_idle(400);
    $display("port reset: %0d late beats dropped after release", drops_seen);

    main_done = 1'b1;
    wait (&limit_done);
    for (int index = 0; index < LIMITS; index++) begin
      errors += limit_errors[index];
    end

    if (errors == 0 && issue_serial > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200ms;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

// A reorder buffer of its own, out of rst_n with fixed TIMEOUT and QUARANTINE. With a
// step cycle it issues one read, steps the sent count once at that cycle and sends no
// reply, so the read must time out. Without one it checks that the quarantine of every
// tag after rst_n ends on time.
module reorder_buffer_limit #(
  parameter int TIMEOUT = 4000,
  parameter int QUARANTINE = 16,
  parameter int STEP_CYCLE = 0
) (
  input  logic clk,
  output logic done,
  output int   errors
);

  localparam int TAGS = 28;
  localparam int ISSUE_CYCLE = 200;
  localparam logic [15:0] READ_NUMBER = 16'h1234;

  // The tag table is scanned once every 56 cycles, and a tag leaves quarantine within
  // two scans of its limit. The same bound is used for the timeout, with 16 cycles of margin.
  localparam int LATE_BOUND = 2 * 56 + 16;

  logic rst_n = 1'b0;

  logic        tag_available;
  logic [4:0]  free_tag;
  logic        issue_valid = 1'b0;
  logic [5:0]  sent_count = '0;
  logic        poll_result_valid;
  logic        poll_result_match;
  logic        poll_result_timeout;
  logic        beat_ready;
  logic        check_valid;
  logic        check_timeout;
  logic        check_compare;
  logic [4:0]  check_tag;
  logic [2:0]  check_beat;
  logic [8:0]  check_address;
  logic [15:0] check_read_number;
  logic [3:0]  check_release;
  logic [31:0] check_data;
  logic        drop_record_valid;
  logic [63:0] drop_record;
  logic [12:0] port_status;
  logic [31:0] retired_count;

  reorder_buffer dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (1'b0),
    .port                (1'b0),
    .timeout_cycles      (24'(TIMEOUT)),
    .quarantine_cycles   (24'(QUARANTINE)),
    .poll_value          (32'h0),
    .poll_mask           (32'h0),
    .tag_available       (tag_available),
    .free_tag            (free_tag),
    .issue_valid         (issue_valid),
    .issue_beats         (3'd0),
    .issue_poll          (1'b0),
    .issue_compare       (1'b0),
    .issue_expected_base (9'd0),
    .issue_read_number   (READ_NUMBER),
    .sent_count          (sent_count),
    .tx_lane_reset       (1'b0),
    .poll_result_valid   (poll_result_valid),
    .poll_result_match   (poll_result_match),
    .poll_result_timeout (poll_result_timeout),
    .poll_result_ack     (1'b0),
    .beat_valid          (1'b0),
    .beat_tag            (5'd0),
    .beat_index          (3'd0),
    .beat_data           (32'h0),
    .beat_ready          (beat_ready),
    .check_valid         (check_valid),
    .check_timeout       (check_timeout),
    .check_compare       (check_compare),
    .check_tag           (check_tag),
    .check_beat          (check_beat),
    .check_address       (check_address),
    .check_read_number   (check_read_number),
    .check_release       (check_release),
    .check_data          (check_data),
    .drop_record_valid   (drop_record_valid),
    .drop_record         (drop_record),
    .port_status         (port_status),
    .retired_count       (retired_count)
  );

  string  name;
  longint cycle = 0;
  int     tag = -1;
  bit     early_seen = 1'b0;

  initial begin
    done = 1'b0;
    errors = 0;
    name = STEP_CYCLE > 0 ? $sformatf("TIMEOUT 0x%06x, sent count stepped at cycle %0d", TIMEOUT, STEP_CYCLE)
                          : $sformatf("QUARANTINE 0x%06x after rst_n", QUARANTINE);
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
  end

  function automatic void limit_fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s: %s", cycle, name, message);
  endfunction

  function automatic void finish(string message);
    $display("%s: %s", name, message);
    done = 1'b1;
  endfunction

  // Quarantine after rst_n
  task automatic watch_quarantine();
    if (cycle < QUARANTINE) begin
      if (cycle >= 3 && (port_status[11:6] != 6'(TAGS) || tag_available) && !early_seen) begin
        limit_fail($sformatf("%0d tags in quarantine and tag_available %0b before the limit", port_status[11:6], tag_available));
        early_seen = 1'b1;
      end
    end else if (port_status[11:6] == 6'd0 && tag_available) begin
      finish($sformatf("every tag free %0d cycles after the limit", cycle - QUARANTINE));
    end else if (cycle >= QUARANTINE + LATE_BOUND) begin
      limit_fail($sformatf("%0d of %0d tags still in quarantine %0d cycles after the limit", port_status[11:6], TAGS, LATE_BOUND));
      done = 1'b1;
    end
  endtask

  // One read, one step of the sent count, no reply
  task automatic watch_timeout();
    longint elapsed;
    issue_valid <= 1'b0;
    if (cycle == ISSUE_CYCLE) begin
      if (!tag_available) begin
        limit_fail($sformatf("no tag free %0d cycles after rst_n with QUARANTINE %0d", cycle, QUARANTINE));
        done = 1'b1;
        return;
      end
      tag = int'(free_tag);
      issue_valid <= 1'b1;
    end
    if (cycle == STEP_CYCLE) begin
      sent_count <= 6'd1;
    end
    elapsed = cycle - 1 - STEP_CYCLE;
    if (check_valid) begin
      if (cycle <= STEP_CYCLE || elapsed < TIMEOUT) begin
        limit_fail($sformatf("the read retired %0d cycles after the step", elapsed));
      end else if (!check_timeout || check_beat != 3'd0 || int'(check_tag) != tag || check_read_number != READ_NUMBER) begin
        limit_fail($sformatf("retire of tag %0d read 0x%04x timeout %0b, expected a timeout of tag %0d read 0x%04x",
                             check_tag, check_read_number, check_timeout, tag, READ_NUMBER));
      end else if (elapsed > TIMEOUT + LATE_BOUND) begin
        limit_fail($sformatf("timed out %0d cycles after the step, more than %0d past the limit", elapsed, LATE_BOUND));
      end else begin
        finish($sformatf("timed out %0d cycles after the step", elapsed));
      end
      done = 1'b1;
    end else if (cycle > STEP_CYCLE && elapsed > TIMEOUT + LATE_BOUND) begin
      limit_fail($sformatf("no timeout %0d cycles after the step, PORT_STATUS 0x%04x", elapsed, port_status));
      done = 1'b1;
    end
  endtask

  always @(negedge clk) begin
    if (rst_n && !done) begin
      cycle++;
      if (STEP_CYCLE > 0) begin
        watch_timeout();
      end else begin
        watch_quarantine();
      end
    end
  end

endmodule
