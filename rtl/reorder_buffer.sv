// Reorder buffer of one port.
// Each read takes a free tag at issue and joins the issue-order queue. Reply
// beats are filed into the two-port store at {tag, beat}, and the head read
// retires when all of its beats are in (its beats then stream out for the
// checker, one per cycle) or when its timer, started once the returned sent
// count passes it, reaches TIMEOUT. Every retired tag, and every tag after a
// reset, stays in quarantine for QUARANTINE cycles before it is free again.
module reorder_buffer #(
  parameter int TAGS = 28
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        port,
  input  logic [23:0] timeout_cycles,
  input  logic [23:0] quarantine_cycles,
  input  logic [31:0] poll_value,
  input  logic [31:0] poll_mask,
  output logic        tag_available,
  output logic [4:0]  free_tag,
  input  logic        issue_valid,
  input  logic [2:0]  issue_beats,
  input  logic        issue_poll,
  input  logic        issue_compare,
  input  logic [8:0]  issue_expected_base,
  input  logic [15:0] issue_read_number,
  input  logic [5:0]  sent_count,
  input  logic        tx_lane_reset,
  output logic        poll_result_valid,
  output logic        poll_result_match,
  output logic        poll_result_timeout,
  input  logic        poll_result_ack,
  input  logic        beat_valid,
  input  logic [4:0]  beat_tag,
  input  logic [2:0]  beat_index,
  input  logic [31:0] beat_data,
  output logic        beat_ready,
  output logic        check_valid,
  output logic        check_timeout,
  output logic        check_compare,
  output logic [4:0]  check_tag,
  output logic [2:0]  check_beat,
  output logic [8:0]  check_address,
  output logic [15:0] check_read_number,
  output logic [3:0]  check_release,
  output logic [31:0] check_data,
  output logic        drop_record_valid,
  output logic [63:0] drop_record,
  output logic [12:0] port_status,
  output logic [31:0] retired_count
);

  localparam int POSITION_WIDTH = $clog2(TAGS);
  localparam int COUNT_WIDTH = $clog2(TAGS + 1);

  typedef logic [POSITION_WIDTH-1:0] position_t;
  typedef logic [COUNT_WIDTH-1:0] count_t;

  typedef struct packed {
    logic [2:0]  last_beat;
    logic        compare;
    logic [8:0]  base;
    logic [15:0] read_number;
  } read_info_t;

  localparam int INFO_WIDTH = $bits(read_info_t);

  localparam logic [2:0] KIND_UNEXPECTED = 3'd3;
  localparam logic [2:0] KIND_LATE = 3'd4;
  localparam logic [2:0] KIND_OVERRUN = 3'd5;
  localparam logic [2:0] KIND_DUPLICATE = 3'd6;

  function automatic position_t next_position(position_t value);
    return (value == position_t'(TAGS - 1)) ? '0 : value + 1'b1;
  endfunction

  // Free-running cycle count for timers and quarantine
  // Timestamps keep its upper 24 bits, so an elapsed count runs to 2^25 cycles
  // before it wraps, and no 24-bit limit can be stepped over between samples.
  logic [24:0] now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // Per-tag state
  logic [TAGS-1:0] outstanding;
  logic [TAGS-1:0] quarantined;
  logic [TAGS-1:0] started;
  logic [TAGS-1:0] ready;
  logic [7:0]      received [TAGS];

  logic [INFO_WIDTH-1:0] info_entries [TAGS];
  logic [23:0]           timestamps [TAGS];
  logic [4:0]            queue_entries [TAGS];

  // Events of this cycle, one bit per tag
  logic [TAGS-1:0] issue_hit;
  logic [TAGS-1:0] step_hit;
  logic [TAGS-1:0] retire_hit;
  logic [TAGS-1:0] release_hit;
  logic [TAGS-1:0] file_hit;
  logic [TAGS-1:0] complete_hit;
  logic [TAGS-1:0] lane_start;
  logic [TAGS-1:0] timestamp_write;
  logic [TAGS-1:0] queue_write;

  logic        start_step;
  logic [4:0]  step_tag;
  logic        retire_normal;
  logic        retire_timeout;
  logic        retired;
  logic        retired_timeout;
  logic [4:0]  retired_tag;
  logic [4:0]  head_tag;
  logic        release_valid;
  logic [4:0]  release_tag;
  logic        release_now;
  logic        file_beat;
  logic        filing_valid;
  logic [4:0]  filing_tag;
  logic [TAGS-1:0] filing_select;
  logic [2:0]  filing_index;
  logic        write_complete;
  logic [4:0]  write_tag;
  position_t   tail_position;

  for (genvar t = 0; t < TAGS; t++) begin : g_hit
    assign issue_hit[t] = issue_valid && free_tag == 5'(t);
    assign step_hit[t] = start_step && step_tag == 5'(t);
    assign retire_hit[t] = retired && retired_tag == 5'(t);
    assign release_hit[t] = release_now && release_tag == 5'(t);
    assign file_hit[t] = filing_valid && filing_select[t];
    assign complete_hit[t] = write_complete && write_tag == 5'(t);
    assign queue_write[t] = issue_valid && tail_position == position_t'(t);
  end

  // A lane reset starts the timer of every read not yet sent, and of a read
  // issued while it lasts, since those requests will never leave the lane.
  assign lane_start = {TAGS{tx_lane_reset}} & outstanding & ~started;
  assign timestamp_write = step_hit | lane_start | retire_hit | (issue_hit & {TAGS{tx_lane_reset}});

  // Tag table, timestamps and issue-order queue
  rob_register_file #(
    .ENTRIES (TAGS),
    .WIDTH   (INFO_WIDTH)
  ) u_info (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .write_enable (issue_hit),
    .write_data   ({issue_beats, issue_compare, issue_expected_base, issue_read_number}),
    .entries      (info_entries)
  );

  rob_register_file #(
    .ENTRIES (TAGS),
    .WIDTH   (24)
  ) u_timestamps (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .write_enable (timestamp_write),
    .write_data   (now[24:1]),
    .entries      (timestamps)
  );

  rob_register_file #(
    .ENTRIES (TAGS),
    .WIDTH   (5)
  ) u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .write_enable (queue_write),
    .write_data   (free_tag),
    .entries      (queue_entries)
  );

  // Tag states
  logic [TAGS-1:0] outstanding_next;
  logic [TAGS-1:0] quarantined_next;

  assign outstanding_next = (outstanding | issue_hit) & ~retire_hit;
  assign quarantined_next = (quarantined | retire_hit) & ~release_hit;

  // Every tag starts in quarantine, so replies to reads sent before a reset
  // are dropped as late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
      quarantined <= '1;
      started <= '0;
      ready <= '0;
    end else begin
      outstanding <= outstanding_next;
      quarantined <= quarantined_next;
      started <= (started | step_hit | {TAGS{tx_lane_reset}}) & ~(issue_hit & {TAGS{!tx_lane_reset}});
      ready <= (ready | complete_hit) & ~issue_hit;
    end
  end

  // Every beat sets its received bit, whatever the outcome, to keep the
  // filing decision off this path. A dropped beat's bit is already set
  // (duplicate), beyond the read's count (overrun) or on a tag that is not
  // outstanding, and the next issue of the tag clears it.
  logic [7:0] filing_bit;

  for (genvar t = 0; t < TAGS; t++) begin : g_received
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        received[t] <= '0;
      end else if (issue_hit[t]) begin
        received[t] <= '0;
      end else if (file_hit[t]) begin
        received[t] <= received[t] | filing_bit;
      end
    end
  end

  // Free list, lowest free tag first. issue_valid comes late from the
  // sequencer, so the next free tag is found both with and without this
  // cycle's issue, and issue_valid only picks one.
  function automatic logic [4:0] lowest_tag(input logic [TAGS-1:0] free);
    lowest_tag = '0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (free[t]) begin
        lowest_tag = 5'(t);
      end
    end
  endfunction

  logic [TAGS-1:0] free_kept;
  logic [TAGS-1:0] free_issued;

  assign free_kept = ~(outstanding | quarantined) | release_hit;
  assign free_issued = free_kept & ~(TAGS'(1) << free_tag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_available <= 1'b0;
      free_tag <= '0;
    end else if (issue_valid) begin
      tag_available <= |free_issued;
      free_tag <= lowest_tag(free_issued);
    end else begin
      tag_available <= |free_kept;
      free_tag <= lowest_tag(free_kept);
    end
  end

  // Issue-order queue. head_tag is the next-head register: on a retire it
  // takes the entry after the head, which was written at least a cycle
  // earlier, except with one read outstanding, when the read issued in the
  // same cycle is not in the queue yet and is taken directly (bypass).
  position_t head_position;
  count_t    queued;
  logic      head_valid;
  logic      advance;

  assign head_valid = queued != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_position <= '0;
      tail_position <= '0;
      queued <= '0;
      head_tag <= '0;
    end else begin
      if (advance) begin
        head_position <= next_position(head_position);
      end
      if (issue_valid) begin
        tail_position <= next_position(tail_position);
      end
      queued <= queued + count_t'(issue_valid) - count_t'(advance);
      if (advance) begin
        head_tag <= (queued == count_t'(1)) ? free_tag : queue_entries[next_position(head_position)];
      end else if (issue_valid && queued == '0) begin
        head_tag <= free_tag;
      end
    end
  end

  // Sent count against issue order
  logic [5:0] seen_count;
  position_t  send_position;
  count_t     unsent;
  count_t     skipped;
  logic       step;
  logic       unsent_retire;

  assign step = !tx_lane_reset && sent_count != seen_count;
  assign step_tag = queue_entries[send_position];

  // A read can retire before the core sees its sent count. Its count step
  // still arrives later and must then be skipped.
  assign unsent_retire = retire_normal && !started[head_tag];
  assign start_step = step && skipped == '0 && !unsent_retire && unsent != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_count <= '0;
      send_position <= '0;
      unsent <= '0;
      skipped <= '0;
    end else if (tx_lane_reset) begin
      seen_count <= '0;
      send_position <= issue_valid ? next_position(tail_position) : tail_position;
      unsent <= '0;
      skipped <= '0;
    end else begin
      if (step) begin
        seen_count <= seen_count + 1'b1;
      end
      if (start_step || unsent_retire) begin
        send_position <= next_position(send_position);
      end
      unsent <= unsent + count_t'(issue_valid) - count_t'(start_step || unsent_retire);
      if (unsent_retire && !step) begin
        skipped <= skipped + 1'b1;
      end else if (step && !unsent_retire && skipped != '0) begin
        skipped <= skipped - 1'b1;
      end
    end
  end

  // Timestamp checks in four stages (pick, read, subtract, compare), for the
  // head timer on even cycles and the quarantine scan on odd ones. A head
  // picked in a retire cycle is dropped, and the retire wait keeps later
  // stages of an old head from reaching the next one. Only the scan clears a
  // quarantine, so the state it read is still current when it acts. A stamp
  // without now[0] can be a cycle early, and the limits are compared with >
  // to make up for it. A limit is then never reached early, and at most a
  // cycle late.
  logic        scan_turn;
  position_t   scan_position;
  logic [4:0]  pick_tag;
  logic        pick_scan;
  logic        pick_head_valid;
  logic [4:0]  age_tag;
  logic        age_scan;
  logic        age_valid;
  logic [23:0] age_start;
  logic        elapsed_scan;
  logic        elapsed_valid;
  logic [24:0] elapsed;
  logic [4:0]  elapsed_tag;
  logic        timer_expired;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_turn <= 1'b0;
      scan_position <= '0;
      pick_tag <= '0;
      pick_scan <= 1'b0;
      pick_head_valid <= 1'b0;
      age_tag <= '0;
      age_scan <= 1'b0;
      age_valid <= 1'b0;
      age_start <= '0;
      elapsed_scan <= 1'b0;
      elapsed_valid <= 1'b0;
      elapsed <= '0;
      elapsed_tag <= '0;
      timer_expired <= 1'b0;
      release_valid <= 1'b0;
      release_tag <= '0;
    end else begin
      scan_turn <= !scan_turn;
      if (scan_turn) begin
        scan_position <= next_position(scan_position);
      end
      pick_tag <= scan_turn ? 5'(scan_position) : head_tag;
      pick_scan <= scan_turn;
      pick_head_valid <= head_valid && !advance;
      age_tag <= pick_tag;
      age_scan <= pick_scan;
      age_valid <= pick_scan ? quarantined[pick_tag] : pick_head_valid && started[pick_tag];
      age_start <= timestamps[pick_tag];
      elapsed_scan <= age_scan;
      elapsed_valid <= age_valid;
      elapsed <= {now[24:1] - age_start, now[0]};
      elapsed_tag <= age_tag;
      timer_expired <= elapsed_valid && !elapsed_scan && elapsed > 25'(timeout_cycles);
      release_valid <= elapsed_valid && elapsed_scan && elapsed > 25'(quarantine_cycles);
      release_tag <= elapsed_tag;
    end
  end

  // Retire check. Only the decision and the queue state sit in the one-cycle
  // loop. The check outputs and a timeout's effects follow one cycle later,
  // from registers, to keep their load off the loop.
  logic       head_ready;
  logic [4:0] retire_wait;
  logic       can_retire;

  assign head_ready = ready[head_tag];
  assign can_retire = retire_wait == '0 && !retired;
  assign retire_normal = can_retire && head_valid && head_ready;
  assign retire_timeout = can_retire && timer_expired && !head_ready;
  assign advance = retire_normal || retire_timeout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retired <= 1'b0;
      retired_timeout <= 1'b0;
      retired_tag <= '0;
    end else begin
      retired <= advance;
      retired_timeout <= retire_timeout;
      retired_tag <= head_tag;
    end
  end

  read_info_t retired_info;

  assign retired_info = read_info_t'(info_entries[retired_tag]);

  // A retire of n checks (one for a timeout) is followed by the next one
  // 2n + 2 cycles later at the earliest. Both ports then send fewer checks
  // than the fail log can write, even with every beat failing, and 1-beat
  // reads still retire faster than a lane can deliver them. The head timer
  // also relies on this gap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_wait <= '0;
    end else if (retired) begin
      retire_wait <= retired_timeout ? 5'd2 : {4'(retired_info.last_beat) + 4'd1, 1'b0};
    end else if (retire_wait != '0) begin
      retire_wait <= retire_wait - 1'b1;
    end
  end

  // Retire stream
  logic [2:0] stream_last;
  logic       stream_more;
  logic       read_clock;

  assign stream_more = check_valid && check_beat != stream_last;

  // With a very short QUARANTINE the scan could free a tag whose beats are
  // still being read out, so that release waits for the next scan round.
  assign release_now = release_valid && !(check_valid && check_tag == release_tag);

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (retired),
    .test_enable (test_mode),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      check_timeout <= 1'b0;
      check_compare <= 1'b0;
      check_tag <= '0;
      check_read_number <= '0;
      stream_last <= '0;
    end else begin
      check_timeout <= retired_timeout;
      check_compare <= retired_info.compare;
      check_tag <= retired_tag;
      check_read_number <= retired_info.read_number;
      stream_last <= retired_timeout ? 3'd0 : retired_info.last_beat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_beat <= '0;
      check_address <= '0;
      check_release <= '0;
    end else if (retired) begin
      check_valid <= 1'b1;
      check_beat <= '0;
      check_address <= retired_info.base;
      if (retired_info.compare && (retired_timeout || retired_info.last_beat == 3'd0)) begin
        check_release <= 4'(retired_info.last_beat) + 4'd1;
      end else begin
        check_release <= '0;
      end
    end else if (stream_more) begin
      check_beat <= check_beat + 1'b1;
      check_address <= check_address + 1'b1;
      if (check_compare && check_beat + 3'd1 == stream_last) begin
        check_release <= 4'(stream_last) + 4'd1;
      end else begin
        check_release <= '0;
      end
    end else begin
      check_valid <= 1'b0;
    end
  end

  // Retired reads
  logic count_clock;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (retired),
    .test_enable (test_mode),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      retired_count <= '0;
    end else begin
      retired_count <= retired_count + 1'b1;
    end
  end

  // Beat filing, stage 1: classify the beat taken from the lane
  logic [31:0] filing_data;
  logic        take_beat;
  logic        beat_clock;

  assign take_beat = beat_valid && beat_ready;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (take_beat),
    .test_enable (test_mode),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_ready <= 1'b0;
      filing_valid <= 1'b0;
    end else begin
      beat_ready <= 1'b1;
      filing_valid <= take_beat;
    end
  end

  // The tag is also kept one-hot, so that each select line drives the
  // fields of one tag only. A tag outside the table selects none.
  always_ff @(posedge beat_clock or negedge rst_n) begin
    if (!rst_n) begin
      filing_tag <= '0;
      filing_select <= '0;
      filing_index <= '0;
      filing_data <= '0;
    end else begin
      filing_tag <= beat_tag;
      filing_select <= TAGS'(1) << beat_tag;
      filing_index <= beat_index;
      filing_data <= beat_data;
    end
  end

  logic        filing_outstanding;
  logic        filing_quarantined;
  logic [2:0]  filing_last_beat;
  logic [15:0] filing_read_number;
  logic [7:0]  filing_received;
  logic [7:0]  filing_needed;
  logic        filing_overrun;
  logic        filing_duplicate;
  logic        filing_complete;
  logic [2:0]  filing_kind;

  assign filing_outstanding = |(outstanding & filing_select);
  assign filing_quarantined = |(quarantined & filing_select);

  always_comb begin
    filing_last_beat = '0;
    filing_read_number = '0;
    filing_received = '0;
    for (int t = 0; t < TAGS; t++) begin
      filing_last_beat = filing_last_beat | (info_entries[t][INFO_WIDTH-1 -: 3] & {3{filing_select[t]}});
      filing_read_number = filing_read_number | (info_entries[t][15:0] & {16{filing_select[t]}});
      filing_received = filing_received | (received[t] & {8{filing_select[t]}});
    end
  end
  assign filing_bit = 8'b1 << filing_index;
  assign filing_needed = 8'hFF >> (3'd7 - filing_last_beat);
  assign filing_overrun = filing_index > filing_last_beat;
  assign filing_duplicate = |(filing_received & filing_bit);
  assign filing_complete = ((filing_received | filing_bit) & filing_needed) == filing_needed;
  assign file_beat = filing_valid && filing_outstanding && !filing_overrun && !filing_duplicate;

  always_comb begin
    if (filing_quarantined) begin
      filing_kind = KIND_LATE;
    end else if (!filing_outstanding) begin
      filing_kind = KIND_UNEXPECTED;
    end else if (filing_overrun) begin
      filing_kind = KIND_OVERRUN;
    end else begin
      filing_kind = KIND_DUPLICATE;
    end
  end

  // Beat filing, stage 2: store write and drop record
  logic        write_valid;
  logic [2:0]  write_index;
  logic [31:0] write_data;
  logic [2:0]  drop_kind;
  logic [15:0] drop_read_number;
  logic        filed_clock;

  clock_gate u_filed_gate (
    .clk         (clk),
    .enable      (filing_valid),
    .test_enable (test_mode),
    .gated_clk   (filed_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_complete <= 1'b0;
      drop_record_valid <= 1'b0;
    end else begin
      write_valid <= file_beat;
      write_complete <= file_beat && filing_complete;
      drop_record_valid <= filing_valid && !file_beat;
    end
  end

  always_ff @(posedge filed_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_tag <= '0;
      write_index <= '0;
      write_data <= '0;
      drop_kind <= '0;
      drop_read_number <= '0;
    end else begin
      write_tag <= filing_tag;
      write_index <= filing_index;
      write_data <= filing_data;
      drop_kind <= filing_kind;
      drop_read_number <= (filing_outstanding || filing_quarantined) ? filing_read_number : '0;
    end
  end

  assign drop_record = {4'd0, port, drop_kind, write_index, write_tag, drop_read_number, write_data};

  // The ready bit is set with the last beat's store write, so a retire read
  // never meets a write to the same word.
  sram_2p_256x32 u_store (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address ({write_tag, write_index}),
    .write_data    (write_data),
    .read_enable   (check_valid && !check_timeout),
    .read_address  ({check_tag, check_beat}),
    .read_data     (check_data)
  );

  // Poll result
  logic       poll_pending;
  logic [4:0] poll_tag;
  logic       poll_beat;
  logic       poll_timeout;

  // A poll beat needs no filing decision. While the poll is pending its tag
  // is outstanding and has no beat 0 yet, so that beat is always filed.
  assign poll_beat = filing_valid && poll_pending && filing_tag == poll_tag && filing_index == 3'd0;
  assign poll_timeout = retired_timeout && poll_pending && retired_tag == poll_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      poll_pending <= 1'b0;
      poll_tag <= '0;
      poll_result_valid <= 1'b0;
      poll_result_match <= 1'b0;
      poll_result_timeout <= 1'b0;
    end else if (issue_valid && issue_poll) begin
      poll_pending <= 1'b1;
      poll_tag <= free_tag;
      poll_result_valid <= 1'b0;
    end else if (poll_beat || poll_timeout) begin
      poll_pending <= 1'b0;
      poll_result_valid <= 1'b1;
      poll_result_match <= poll_beat && ((filing_data ^ poll_value) & poll_mask) == '0;
      poll_result_timeout <= !poll_beat;
    end else if (poll_result_ack) begin
      poll_result_valid <= 1'b0;
    end
  end

  // Status
  count_t quarantine_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarantine_count <= count_t'(TAGS);
    end else begin
      quarantine_count <= quarantine_count + count_t'(retired) - count_t'(release_now);
    end
  end

  assign port_status = {1'b0, 6'(quarantine_count), 6'(queued)};

endmodule
