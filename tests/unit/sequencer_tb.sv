// Unit testbench for the sequencer
module sequencer_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_COMMANDS = 512;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fetch_valid = 1'b0;
  logic [63:0] fetch_data = 64'd0;
  logic        fetch_ready;
  logic        ucode_write = 1'b0;
  logic        ucode_read = 1'b0;
  logic [7:0]  ucode_address = 8'd0;
  logic [31:0] ucode_write_data = 32'd0;
  logic [31:0] ucode_read_data;
  logic        tx_word_valid;
  logic [11:0] tx_word;
  logic        tx_word_ready = 1'b0;
  logic        tx_lane_reset = 1'b0;
  logic        tag_available = 1'b0;
  logic [4:0]  free_tag = 5'd0;
  logic        issue_valid;
  logic [2:0]  issue_beats;
  logic        issue_poll;
  logic        issue_compare;
  logic [8:0]  issue_expected_base;
  logic [15:0] issue_read_number;
  logic        expected_write_valid;
  logic [63:0] expected_write_data;
  logic        expected_write_ready = 1'b0;
  logic [8:0]  expected_write_address = 9'd0;
  logic        poll_result_valid = 1'b0;
  logic        poll_result_match = 1'b0;
  logic        poll_result_timeout = 1'b0;
  logic        poll_result_ack;

  always #4.1665 clk = ~clk;

  sequencer dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_mode              (1'b0),
    .fetch_valid            (fetch_valid),
    .fetch_data             (fetch_data),
    .fetch_ready            (fetch_ready),
    .ucode_write            (ucode_write),
    .ucode_read             (ucode_read),
    .ucode_address          (ucode_address),
    .ucode_write_data       (ucode_write_data),
    .ucode_read_data        (ucode_read_data),
    .tx_word_valid          (tx_word_valid),
    .tx_word                (tx_word),
    .tx_word_ready          (tx_word_ready),
    .tx_lane_reset          (tx_lane_reset),
    .tag_available          (tag_available),
    .free_tag               (free_tag),
    .issue_valid            (issue_valid),
    .issue_beats            (issue_beats),
    .issue_poll             (issue_poll),
    .issue_compare          (issue_compare),
    .issue_expected_base    (issue_expected_base),
    .issue_read_number      (issue_read_number),
    .expected_write_valid   (expected_write_valid),
    .expected_write_data    (expected_write_data),
    .expected_write_ready   (expected_write_ready),
    .expected_write_address (expected_write_address),
    .poll_result_valid      (poll_result_valid),
    .poll_result_match      (poll_result_match),
    .poll_result_timeout    (poll_result_timeout),
    .poll_result_ack        (poll_result_ack)
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #2ms;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Instruction and header encoders
  localparam int SOURCE_IMMEDIATE = 0;
  localparam int SOURCE_TAG       = 1;
  localparam int SOURCE_ADDRESS   = 2;
  localparam int SOURCE_BEAT_DATA = 3;
  localparam int SOURCE_OPCODE    = 4;
  localparam int SOURCE_BEATS     = 5;

  function automatic logic [31:0] emit(input int source, input bit strobe, input bit continues,
                                       input bit continues_last, input bit frame_start,
                                       input bit request, input bit repeat_beats,
                                       input int repeat_count, input int immediate);
    return {4'd1, 4'(source), strobe, continues, continues_last, frame_start, request,
            repeat_beats, 2'b00, 8'(repeat_count), 8'(immediate)};
  endfunction

  function automatic logic [31:0] op_end();
    return 32'h0000_0000;
  endfunction

  function automatic logic [31:0] op_jump(input int target);
    return {4'd2, 20'd0, 8'(target)};
  endfunction

  function automatic logic [31:0] op_poll(input int mismatch, input int timeout);
    return {4'd3, 12'd0, 8'(timeout), 8'(mismatch)};
  endfunction

  function automatic logic [31:0] op_wait(input int count);
    return {4'd4, 12'd0, 16'(count)};
  endfunction

  function automatic logic [63:0] make_header(input int program_number, input bit read, input bit poll,
                                              input int beats, input bit data, input int opcode,
                                              input int address);
    return {32'(address), 16'd0, 8'(opcode), data, 3'(beats - 1), poll, read, 2'(program_number)};
  endfunction

  // Microcode image
  logic [31:0] ucode [256];

  task automatic build_microcode();
    for (int i = 0; i < 256; i++) begin
      ucode[i] = emit(SOURCE_IMMEDIATE, 1, 0, 0, 1, 0, 0, 0, 8'hEE);
    end
    // Program 0: write
    ucode[0] = emit(SOURCE_OPCODE, 1, 1, 1, 1, 0, 0, 0, 0);
    ucode[1] = emit(SOURCE_ADDRESS, 1, 1, 1, 0, 0, 0, 3, 0);
    ucode[2] = emit(SOURCE_BEAT_DATA, 1, 1, 0, 0, 0, 1, 0, 0);
    ucode[3] = op_end();
    // Program 1: read
    ucode[64] = emit(SOURCE_OPCODE, 1, 1, 1, 1, 0, 0, 0, 0);
    ucode[65] = emit(SOURCE_TAG, 1, 1, 1, 0, 0, 0, 0, 0);
    ucode[66] = emit(SOURCE_ADDRESS, 1, 1, 0, 0, 1, 0, 3, 0);
    ucode[67] = op_end();
    // Program 2: poll until the status matches
    ucode[128] = emit(SOURCE_TAG, 1, 1, 1, 1, 0, 0, 0, 0);
    ucode[129] = emit(SOURCE_OPCODE, 1, 1, 1, 0, 0, 0, 0, 0);
    ucode[130] = emit(SOURCE_ADDRESS, 1, 1, 0, 0, 1, 0, 3, 0);
    ucode[131] = op_poll(134, 137);
    ucode[132] = emit(SOURCE_IMMEDIATE, 1, 0, 0, 1, 0, 0, 0, 8'hA5);
    ucode[133] = op_end();
    ucode[134] = op_wait(2);
    ucode[135] = op_jump(128);
    ucode[137] = emit(SOURCE_IMMEDIATE, 0, 0, 0, 1, 0, 0, 1, 8'h7E);
    ucode[138] = op_end();
    // Program 3: branches, waits and the other sources; leaves beat words unused
    ucode[192] = emit(SOURCE_IMMEDIATE, 1, 1, 1, 1, 0, 0, 1, 8'h3C);
    ucode[193] = op_jump(200);
    ucode[200] = emit(SOURCE_BEATS, 1, 1, 1, 0, 0, 0, 0, 0);
    ucode[201] = op_wait(3);
    ucode[202] = 32'h9000_0000;
    ucode[203] = emit(7, 1, 1, 1, 0, 0, 0, 0, 8'h55);
    ucode[204] = emit(SOURCE_IMMEDIATE, 1, 1, 0, 1, 0, 0, 2, 8'h42);
    ucode[205] = op_end();
  endtask

  // Commands and the reference model
  logic [63:0] command_header [MAX_COMMANDS];
  logic [63:0] command_beat [MAX_COMMANDS][8];
  int          command_outcome [MAX_COMMANDS][8];
  int          checker_stall [MAX_COMMANDS];
  int          command_count = 0;

  logic [11:0] expect_word [$];
  int          expect_issue [$];
  bit          expect_tag [$];
  int          expect_gap [$];
  int          expect_command [$];

  int          model_issue_command [$];
  int          model_issue_words [$];
  logic [63:0] model_expected_data [$];
  int          model_issue_total = 0;
  int          model_time = 0;
  int          model_last_emit = 0;
  int          model_end_time = 0;
  int          model_words_zero = 0;
  int          model_stream_zero = 0;
  bit          model_folded = 0;
  bit          model_gap_known = 0;
  int          model_burst_words = 0;
  int          model_fourth_holds = 0;
  int          model_checker_stall [int];

  function automatic int header_beats(input logic [63:0] header);
    return int'(header[6:4]) + 1;
  endfunction

  // Appends a command to the stream and its expected words, issues and expected
  // writes to the model. Cycle times assume that every input is always ready.
  // A command starts in the cycle that the previous one ends, once that one's
  // words are all taken (the header is then used straight from the stream).
  // An END after an EMIT or WAIT that runs from the hold register is taken in
  // that instruction's last cycle, and a read that starts there with its header
  // already registered is issued in its start cycle. A JUMP in a program's
  // second word is read through at the start and costs nothing.
  // A read's beat words leave the stream one a cycle from its issue, whatever
  // the checker does, and the read holds the fourth word of a burst until the
  // cycle after the last of them. The burst count starts again after a word
  // with continues clear and after a port reset, and stops at four, so a burst
  // that is already open sees no such hold. A checker stall of n cycles after a
  // read's first expected word delays only its request word and the next start.
  task automatic add_command(input logic [63:0] header);
    int index;
    int program_number;
    bit read;
    bit data;
    int beats;
    int pc;
    int next_pc;
    int issue_ordinal;
    int issue_time;
    int start_time;
    int beat_taken;
    int outcome_index;
    int steps;
    int executed;
    int words_zero_time;
    int stream_done_time;
    logic [31:0] instruction;
    logic [31:0] beat_value;

    index = command_count;
    command_count++;
    command_header[index] = header;
    for (int k = 0; k < 8; k++) begin
      command_beat[index][k] = {$urandom(), $urandom()};
    end
    program_number = int'(header[1:0]);
    read = header[2];
    data = header[7];
    beats = header_beats(header);

    stream.push_back(header);
    if (data) begin
      for (int k = 0; k < beats; k++) begin
        stream.push_back(command_beat[index][k]);
      end
    end

    start_time = model_end_time > model_words_zero ? model_end_time : model_words_zero;
    model_time = start_time + 1;
    issue_ordinal = -1;
    issue_time = 0;
    beat_taken = 0;
    words_zero_time = start_time + 1;
    stream_done_time = 0;
    if (!read && data) begin
      words_zero_time = 1 << 30;
    end
    if (read) begin
      issue_ordinal = model_issue_total;
      model_issue_total++;
      model_issue_command.push_back(index);
      model_issue_words.push_back(data ? beats : 0);
      issue_time = start_time + 1;
      if (model_folded && start_time == model_end_time && start_time > model_stream_zero) begin
        issue_time = start_time;
      end
      if (data) begin
        stream_done_time = issue_time + beats;
        words_zero_time = stream_done_time;
        if (checker_stall[index] > 0 && beats > 1) begin
          model_checker_stall[issue_ordinal] = checker_stall[index];
          words_zero_time += checker_stall[index];
        end
        for (int k = 0; k < beats; k++) begin
          model_expected_data.push_back(command_beat[index][k]);
        end
      end
    end
    pc = 64 * program_number;
    outcome_index = 0;
    beat_value = 32'd0;
    steps = 0;
    executed = 0;
    model_folded = 0;
    while (steps < 200) begin
      int began;
      steps++;
      instruction = ucode[pc];
      began = model_time;
      case (instruction[31:28])
        4'd0: begin
          if (read) begin
            if (words_zero_time > model_time) begin
              model_time = words_zero_time;
            end
          end else if (data && beat_taken < beats) begin
            model_time += beats - beat_taken;
            words_zero_time = model_time;
          end else if (data) begin
            if (words_zero_time > model_time) begin
              model_time = words_zero_time;
            end
          end
          model_end_time = model_time;
          break;
        end
        4'd1: begin
          int count;
          count = instruction[18] ? 4 * beats : int'(instruction[15:8]) + 1;
          for (int i = 0; i < count; i++) begin
            bit last;
            bit request;
            bit continues;
            logic [7:0] value;
            last = i == count - 1;
            request = instruction[19] & last;
            continues = last ? instruction[21] : instruction[22];
            if (model_burst_words == 3 && stream_done_time > model_time) begin
              model_time = stream_done_time;
              model_fourth_holds += check_gaps;
            end
            if (request && read && words_zero_time > model_time) begin
              model_time = words_zero_time;
            end
            case (int'(instruction[27:24]))
              SOURCE_IMMEDIATE: value = instruction[7:0];
              SOURCE_TAG:       value = 8'd0;
              SOURCE_ADDRESS:   value = header[32 + 8 * (i % 4) +: 8];
              SOURCE_BEAT_DATA: begin
                if (i % 4 == 0) begin
                  if (!read && data && beat_taken < beats) begin
                    beat_value = command_beat[index][beat_taken][31:0];
                    beat_taken++;
                    if (beat_taken == beats) begin
                      words_zero_time = model_time + 1;
                    end
                  end else begin
                    beat_value = 32'd0;
                  end
                end
                value = beat_value[8 * (i % 4) +: 8];
              end
              SOURCE_OPCODE:    value = header[15:8];
              SOURCE_BEATS:     value = {5'd0, header[6:4]};
              default:          value = 8'd0;
            endcase
            expect_word.push_back({request, instruction[20] & (i == 0), continues, instruction[23], value});
            expect_issue.push_back(issue_ordinal);
            expect_tag.push_back(int'(instruction[27:24]) == SOURCE_TAG);
            expect_gap.push_back(model_gap_known ? model_time - model_last_emit : -1);
            expect_command.push_back(index);
            model_gap_known = 1;
            model_last_emit = model_time;
            model_time++;
            if (!continues) begin
              model_burst_words = 0;
            end else if (model_burst_words < 4) begin
              model_burst_words++;
            end
          end
          pc++;
        end
        4'd2: begin
          bit read_through;
          read_through = executed == 1 && pc == 64 * program_number + 1 &&
                         int'(instruction[7:0]) != 64 * program_number;
          if (!read_through) begin
            model_time += 2;
          end
          pc = int'(instruction[7:0]);
        end
        4'd3: begin
          int outcome;
          outcome = command_outcome[index][outcome_index];
          outcome_index++;
          model_gap_known = 0;
          model_time++;
          if (outcome == 0) begin
            pc++;
          end else begin
            model_time++;
            pc = (outcome == 1) ? int'(instruction[7:0]) : int'(instruction[15:8]);
          end
        end
        4'd4: begin
          model_time += int'(instruction[15:0]) + 1;
          pc++;
        end
        default: begin
          model_time++;
          pc++;
        end
      endcase
      // The END after an EMIT or WAIT folds when that instruction ran from hold
      // in its last cycle: it took two cycles or more, or it is the first one
      // and the program's second word is the END.
      next_pc = pc;
      if (executed == 0 && ucode[pc][31:28] == 4'd2 && int'(ucode[pc][7:0]) != 64 * program_number) begin
        next_pc = int'(ucode[pc][7:0]);
      end
      if ((instruction[31:28] == 4'd1 || instruction[31:28] == 4'd4) && ucode[next_pc][31:28] == 4'd0 &&
          (model_time - began >= 2 || (executed == 0 && ucode[64 * program_number + 1][31:28] == 4'd0)) &&
          words_zero_time <= model_time - 1) begin
        model_end_time = model_time - 1;
        model_folded = 1;
        break;
      end
      executed++;
      // A read without data that branches back to its first word takes a new tag.
      if (read && !data && instruction[31:28] inside {4'd2, 4'd3} && pc == 64 * program_number) begin
        issue_ordinal = model_issue_total;
        model_issue_total++;
        model_issue_command.push_back(index);
        model_issue_words.push_back(0);
        issue_time = model_time;
        // The program runs again from the store, without the copies of its
        // first two words.
        executed = 2;
      end
    end
    if (steps >= 200) begin
      fail($sformatf("model of command %0d does not end", index));
    end
    model_words_zero = words_zero_time;
    model_stream_zero = (read && data) ? stream_done_time : words_zero_time;
  endtask

  // Command stream
  logic [63:0] stream [$];
  int          fetch_percent = 100;
  logic        fetch_ready_seen = 1'b0;

  always @(posedge clk) begin
    if (fetch_valid && fetch_ready) begin
      void'(stream.pop_front());
    end
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else if (fetch_valid && !fetch_ready_seen) begin
      fetch_valid <= 1'b1;
    end else begin
      fetch_valid <= (stream.size() > 0) && ($urandom_range(99) < fetch_percent);
    end
    fetch_data <= (stream.size() > 0) ? stream[0] : 64'hDEAD_BEEF_DEAD_BEEF;
  end

  always @(posedge clk) begin
    fetch_ready_seen <= fetch_valid && fetch_ready;
  end

  // Transmit lane
  int          ready_percent = 100;
  int          got_words = 0;
  int          last_word_cycle = 0;
  int          current_command = -1;
  int          words_of_command = 0;
  bit          check_gaps = 0;
  bit          request_done [int];
  int          issue_tag [int];
  int          written_for_issue [int];
  int          words_for_issue [int];

  always @(negedge clk) begin
    tx_word_ready <= !tx_lane_reset && ($urandom_range(99) < ready_percent);
  end

  function automatic void drop_expected(input int command);
    for (int i = expect_command.size() - 1; i >= 0; i--) begin
      if (expect_command[i] == command) begin
        expect_word.delete(i);
        expect_issue.delete(i);
        expect_tag.delete(i);
        expect_gap.delete(i);
        expect_command.delete(i);
      end
    end
  endfunction

  always @(posedge clk) begin
    if (tx_lane_reset && tx_word_valid && tx_word_ready) begin
      fail("word taken while the lane is in reset");
    end
    if (tx_word_valid && tx_word_ready && rst_n) begin
      if (expect_word.size() == 0) begin
        fail($sformatf("unexpected word %03h", tx_word));
      end else begin
        logic [11:0] want;
        int issue;
        bit tag_word;
        int gap;
        want = expect_word.pop_front();
        issue = expect_issue.pop_front();
        tag_word = expect_tag.pop_front();
        gap = expect_gap.pop_front();
        if (expect_command[0] != current_command) begin
          words_of_command = 0;
        end
        current_command = expect_command.pop_front();
        words_of_command++;
        if (tag_word) begin
          if (!issue_tag.exists(issue)) begin
            fail($sformatf("tag word before issue %0d", issue));
          end else begin
            want[7:0] = 8'(issue_tag[issue]);
          end
        end
        if (tx_word !== want) begin
          fail($sformatf("word %0d of command %0d is %03h, expected %03h", words_of_command,
                         current_command, tx_word, want));
        end
        if (check_gaps && gap >= 0 && cycle - last_word_cycle != gap) begin
          fail($sformatf("word %0d of command %0d came %0d cycles after the previous, expected %0d",
                         words_of_command, current_command, cycle - last_word_cycle, gap));
        end
        if (tx_word[11] && issue >= 0) begin
          // Every expected word of this read must be written by now.
          if (!words_for_issue.exists(issue)) begin
            fail("request word before its issue");
          end else if (written_for_issue[issue] != words_for_issue[issue]) begin
            fail($sformatf("request of issue %0d pushed with %0d of %0d expected words written",
                           issue, written_for_issue[issue], words_for_issue[issue]));
          end
          request_done[issue] = 1;
        end
      end
      got_words++;
      last_word_cycle = cycle;
    end
  end

  // Tags, issues and expected writes
  int tag_percent = 100;
  int expected_percent = 100;
  int free_tags [$];
  int returning_tag [$];
  int returning_cycle [$];
  int issues = 0;
  int expected_writes = 0;
  int write_issue = 0;
  bit poll_pending = 0;
  int poll_issue = 0;
  int poll_outcome_index [int];
  int checker_stall_left = 0;

  initial begin
    for (int t = 0; t < 32; t++) begin
      free_tags.push_back(t);
    end
  end

  always @(negedge clk) begin
    tag_available <= (free_tags.size() > 0) && ($urandom_range(99) < tag_percent);
    free_tag <= (free_tags.size() > 0) ? 5'(free_tags[0]) : 5'd0;
    expected_write_ready <= ($urandom_range(99) < expected_percent) && checker_stall_left == 0;
  end

  always @(posedge clk) begin
    if (checker_stall_left > 0) begin
      checker_stall_left--;
    end
    if (returning_cycle.size() > 0 && returning_cycle[0] <= cycle) begin
      free_tags.push_back(returning_tag.pop_front());
      void'(returning_cycle.pop_front());
    end
    if (issue_valid && rst_n) begin
      int command;
      if (!tag_available) begin
        fail("issue without a free tag");
      end
      if (tx_lane_reset) begin
        fail("issue during a lane reset");
      end
      if (issues >= model_issue_command.size()) begin
        fail("more issues than the model has");
      end else begin
        command = model_issue_command[issues];
        if (issue_beats !== command_header[command][6:4] || issue_poll !== command_header[command][3] ||
            issue_compare !== command_header[command][7]) begin
          fail($sformatf("issue %0d has beats %0d poll %0b compare %0b", issues, issue_beats,
                         issue_poll, issue_compare));
        end
        words_for_issue[issues] = model_issue_words[issues];
      end
      if (issue_read_number !== 16'(issues)) begin
        fail($sformatf("read number %0d, expected %0d", issue_read_number, issues));
      end
      if (issue_expected_base !== expected_write_address) begin
        fail("expected base is not the write address");
      end
      issue_tag[issues] = int'(free_tag);
      written_for_issue[issues] = 0;
      returning_tag.push_back(int'(free_tag));
      returning_cycle.push_back(cycle + 20 + $urandom_range(20));
      void'(free_tags.pop_front());
      if (issue_poll) begin
        poll_pending = 1;
        poll_issue = issues;
      end
      issues++;
    end
    if (expected_write_valid && expected_write_ready && rst_n) begin
      while (write_issue < issues && written_for_issue[write_issue] == words_for_issue[write_issue]) begin
        write_issue++;
      end
      if (model_expected_data.size() == 0) begin
        fail("unexpected expected-store write");
      end else if (expected_write_data !== model_expected_data.pop_front()) begin
        fail($sformatf("expected word %0d has the wrong data", expected_writes));
      end
      if (write_issue >= issues) begin
        fail("expected-store write with no read issued");
      end else begin
        written_for_issue[write_issue]++;
        if (written_for_issue[write_issue] == 1 && model_checker_stall.exists(write_issue)) begin
          checker_stall_left = model_checker_stall[write_issue];
        end
      end
      expected_writes++;
      expected_write_address <= expected_write_address + 9'd1;
    end
  end

  // Poll results arrive a few cycles after the poll's request word.
  int poll_delay = 3;
  int poll_valid_cycle = 0;
  int poll_wait_until = 0;
  int poll_outcomes_done [int];
  int worst_poll_ack = 0;

  always @(posedge clk) begin
    if (poll_result_ack && !poll_result_valid) begin
      fail("poll ack without a result");
    end
    if (poll_result_valid && poll_result_ack) begin
      if (cycle - poll_valid_cycle > worst_poll_ack) begin
        worst_poll_ack = cycle - poll_valid_cycle;
      end
      poll_result_valid <= 1'b0;
    end else if (poll_pending && !poll_result_valid && request_done.exists(poll_issue)) begin
      if (poll_wait_until == 0) begin
        poll_wait_until = cycle + poll_delay;
      end else if (cycle >= poll_wait_until) begin
        int command;
        int outcome;
        command = model_issue_command[poll_issue];
        if (!poll_outcomes_done.exists(command)) begin
          poll_outcomes_done[command] = 0;
        end
        outcome = command_outcome[command][poll_outcomes_done[command]];
        poll_outcomes_done[command]++;
        poll_result_valid <= 1'b1;
        poll_result_match <= outcome == 0;
        poll_result_timeout <= outcome == 2;
        poll_valid_cycle = cycle + 1;
        poll_pending = 0;
        poll_wait_until = 0;
      end
    end
  end

  // Test steps
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic wait_drained(input int limit);
    int start_cycle;
    start_cycle = cycle;
    while ((expect_word.size() > 0 || stream.size() > 0 || model_expected_data.size() > 0) &&
           cycle - start_cycle < limit) begin
      @(posedge clk);
    end
    #1;
    if (expect_word.size() > 0 || stream.size() > 0 || model_expected_data.size() > 0) begin
      fail($sformatf("stuck with %0d words, %0d command words and %0d expected words left",
                     expect_word.size(), stream.size(), model_expected_data.size()));
    end
  endtask

  task automatic port_reset_and_load(input bit load);
    rst_n = 1'b0;
    stream.delete();
    expect_word.delete();
    expect_issue.delete();
    expect_tag.delete();
    expect_gap.delete();
    expect_command.delete();
    model_issue_command.delete();
    model_issue_words.delete();
    model_expected_data.delete();
    issue_tag.delete();
    written_for_issue.delete();
    words_for_issue.delete();
    model_issue_total = 0;
    model_checker_stall.delete();
    checker_stall_left = 0;
    request_done.delete();
    issues = 0;
    write_issue = 0;
    poll_pending = 0;
    poll_result_valid <= 1'b0;
    wait_cycles(3);
    if (tx_word_valid || issue_valid || expected_write_valid || poll_result_ack) begin
      fail("outputs active during the port reset");
    end
    if (load) begin
      @(negedge clk);
      for (int a = 0; a < 256; a++) begin
        ucode_write = 1'b1;
        ucode_address = 8'(a);
        ucode_write_data = ucode[a];
        @(negedge clk);
      end
      ucode_write = 1'b0;
      // Read every word back, one request a cycle.
      for (int a = 0; a < 258; a++) begin
        ucode_read = a < 256;
        ucode_address = 8'(a);
        if (a >= 2 && ucode_read_data !== ucode[a - 2]) begin
          fail($sformatf("microcode word %0d reads %08h", a - 2, ucode_read_data));
        end
        @(negedge clk);
      end
      ucode_read = 1'b0;
    end
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    model_time = 0;
    model_end_time = 0;
    model_words_zero = 0;
    model_stream_zero = 0;
    model_folded = 0;
    model_gap_known = 0;
    model_burst_words = 0;
  endtask

  task automatic set_rates(input int fetch, input int ready, input int tag, input int expected);
    fetch_percent = fetch;
    ready_percent = ready;
    tag_percent = tag;
    expected_percent = expected;
  endtask

  task automatic add_mix(input int count);
    for (int n = 0; n < count; n++) begin
      int kind;
      int beats;
      kind = $urandom_range(5);
      beats = $urandom_range(1, 8);
      case (kind)
        0: add_command(make_header(0, 0, 0, beats, 1, $urandom_range(255), $urandom()));
        1: add_command(make_header(1, 1, 0, beats, 1, $urandom_range(255), $urandom()));
        2: add_command(make_header(1, 1, 0, beats, 0, $urandom_range(255), $urandom()));
        3: add_command(make_header(3, 0, 0, beats, $urandom_range(1), $urandom_range(255), $urandom()));
        4: add_command(make_header(3, 1, 0, beats, $urandom_range(1), $urandom_range(255), $urandom()));
        default: add_command(make_header(0, 0, 0, beats, 0, $urandom_range(255), $urandom()));
      endcase
    end
  endtask

  int lane_reset_checks = 0;

  // Raises the lane reset once `count` words of `command` have been taken.
  task automatic lane_reset_at(input int command, input int count, input int length);
    bit settled;
    while (!(current_command == command && words_of_command >= count)) begin
      @(posedge clk);
    end
    #1;
    tx_lane_reset = 1'b1;
    drop_expected(command);
    settled = 0;
    repeat (length) begin
      @(posedge clk);
      if (settled && (tx_word_valid || issue_valid || poll_result_ack)) begin
        lane_reset_checks++;
      end
      settled = 1;
    end
    #1;
    tx_lane_reset = 1'b0;
  endtask

  initial begin
    build_microcode();

    // Microcode load and read-back while the port is in reset
    port_reset_and_load(1);

    // Everything ready: exact words, marks and gaps
    set_rates(100, 100, 100, 100);
    check_gaps = 1;
    add_command(make_header(0, 0, 0, 2, 1, 8'h21, 32'h0403_0201));
    add_command(make_header(1, 1, 0, 1, 0, 8'h31, 32'h1413_1211));
    add_command(make_header(1, 1, 0, 4, 1, 8'h32, 32'h2423_2221));
    add_command(make_header(1, 1, 0, 8, 1, 8'h33, 32'h3433_3231));
    add_command(make_header(3, 0, 0, 3, 0, 8'h41, 32'h4443_4241));
    add_command(make_header(3, 0, 0, 3, 1, 8'h42, 32'h5453_5251));
    add_command(make_header(3, 1, 0, 5, 1, 8'h43, 32'h6463_6261));
    add_command(make_header(0, 0, 0, 8, 1, 8'h22, 32'h7473_7271));
    add_command(make_header(3, 0, 0, 1, 0, 8'h44, 32'h8483_8281));
    add_command(make_header(3, 0, 0, 1, 0, 8'h45, 32'h9493_9291));
    add_mix(40);
    // The checker stalls after each read's first expected word, so its stream
    // ends before its expected words do.
    checker_stall[command_count] = 6;
    add_command(make_header(1, 1, 0, 8, 1, 8'h34, 32'hA4A3_A2A1));
    checker_stall[command_count] = 3;
    add_command(make_header(1, 1, 0, 4, 1, 8'h35, 32'hB4B3_B2B1));
    add_command(make_header(3, 0, 0, 2, 0, 8'h46, 32'hC4C3_C2C1));
    checker_stall[command_count] = 10;
    add_command(make_header(1, 1, 0, 2, 1, 8'h36, 32'hD4D3_D2D1));
    checker_stall[command_count] = 4;
    add_command(make_header(3, 1, 0, 8, 1, 8'h47, 32'hE4E3_E2E1));
    wait_drained(3000);
    check_gaps = 0;
    $display("ideal run done: %0d words, %0d issues, %0d expected words", got_words, issues, expected_writes);

    // Random stalls on every input
    set_rates(60, 50, 70, 50);
    add_mix(80);
    wait_drained(20000);
    $display("stall run done: %0d words, %0d issues", got_words, issues);

    // Polls: match, busy twice then ready, timeout, with other reads around them
    set_rates(90, 90, 90, 90);
    command_outcome[command_count + 1][0] = 0;
    command_outcome[command_count + 3][0] = 1;
    command_outcome[command_count + 3][1] = 1;
    command_outcome[command_count + 3][2] = 0;
    command_outcome[command_count + 5][0] = 2;
    command_outcome[command_count + 6][0] = 1;
    command_outcome[command_count + 6][1] = 2;
    add_command(make_header(1, 1, 0, 4, 1, 8'h51, 32'hA3A2_A1A0));
    add_command(make_header(2, 1, 1, 1, 0, 8'h52, 32'hB3B2_B1B0));
    add_command(make_header(1, 1, 0, 2, 1, 8'h53, 32'hC3C2_C1C0));
    add_command(make_header(2, 1, 1, 1, 0, 8'h54, 32'hD3D2_D1D0));
    add_command(make_header(0, 0, 0, 3, 1, 8'h55, 32'hE3E2_E1E0));
    add_command(make_header(2, 1, 1, 1, 0, 8'h56, 32'hF3F2_F1F0));
    add_command(make_header(2, 1, 1, 1, 0, 8'h57, 32'h0302_0100));
    add_command(make_header(1, 1, 0, 1, 0, 8'h58, 32'h1312_1110));
    wait_drained(5000);
    if (worst_poll_ack > 4) begin
      fail($sformatf("poll took its branch %0d cycles after the result", worst_poll_ack));
    end
    $display("poll run done: %0d issues, slowest branch %0d cycles after the result", issues, worst_poll_ack);

    // Lane reset in a long write: its beat words are dropped, the next command runs
    set_rates(100, 100, 100, 100);
    begin
      int target;
      target = command_count;
      add_command(make_header(0, 0, 0, 8, 1, 8'h61, 32'h1111_1111));
      add_command(make_header(1, 1, 0, 2, 1, 8'h62, 32'h2222_2222));
      add_command(make_header(0, 0, 0, 1, 1, 8'h63, 32'h3333_3333));
      lane_reset_at(target, 9, 12);
      wait_drained(3000);
    end

    // Lane reset after a read is issued: its expected words are still written
    set_rates(100, 100, 100, 10);
    begin
      int target;
      target = command_count;
      add_command(make_header(1, 1, 0, 8, 1, 8'h71, 32'h4444_4444));
      add_command(make_header(1, 1, 0, 3, 1, 8'h72, 32'h5555_5555));
      add_command(make_header(3, 0, 0, 2, 0, 8'h73, 32'h6666_6666));
      lane_reset_at(target, 3, 6);
      expected_percent = 100;
      wait_drained(3000);
    end

    // Lane reset while a read waits for a tag: no issue, its words are dropped
    begin
      int target;
      int issues_before;
      target = command_count;
      add_command(make_header(0, 0, 0, 1, 1, 8'h81, 32'h7777_7777));
      wait_drained(500);
      tag_percent = 0;
      wait_cycles(4);
      issues_before = issues;
      add_command(make_header(1, 1, 0, 6, 1, 8'h82, 32'h8888_8888));
      // The model expects that read to issue, so take it out again.
      void'(model_issue_command.pop_back());
      void'(model_issue_words.pop_back());
      repeat (6) void'(model_expected_data.pop_back());
      model_issue_total--;
      add_command(make_header(0, 0, 0, 2, 1, 8'h83, 32'h9999_9999));
      // A tag comes free in the first cycle of the lane reset.
      wait_cycles(10);
      tx_lane_reset = 1'b1;
      tag_percent = 100;
      drop_expected(target + 1);
      wait_cycles(10);
      tx_lane_reset = 1'b0;
      wait_drained(3000);
      if (issues != issues_before) begin
        fail("a read dropped before its tag was issued anyway");
      end
    end

    // Lane reset during a poll, then more traffic with stalls
    set_rates(80, 80, 80, 80);
    begin
      int target;
      target = command_count;
      command_outcome[target][0] = 0;
      poll_delay = 40;
      add_command(make_header(2, 1, 1, 1, 0, 8'h91, 32'hAAAA_AAAA));
      add_command(make_header(1, 1, 0, 2, 1, 8'h92, 32'hBBBB_BBBB));
      lane_reset_at(target, 6, 8);
      // The dropped poll's result would only concern it, so withdraw it.
      wait_cycles(2);
      poll_pending = 0;
      poll_wait_until = 0;
      poll_delay = 3;
      wait_drained(3000);
      add_mix(30);
      wait_drained(10000);
    end
    if (lane_reset_checks != 0) begin
      fail("word offered during a lane reset");
    end
    $display("lane reset runs done: %0d words", got_words);

    // Port reset in mid-traffic, then commands from the first cycle after it
    set_rates(100, 100, 100, 100);
    add_mix(20);
    wait_cycles(60);
    port_reset_and_load(0);
    add_mix(20);
    wait_drained(5000);
    $display("port reset run done: %0d issues since the reset", issues);

    // Short programs: a one-word tag request, and a WAIT behind a JUMP in the
    // second word, both with exact gaps
    ucode[128] = emit(SOURCE_TAG, 1, 0, 0, 1, 1, 0, 0, 0);
    ucode[129] = op_end();
    ucode[192] = emit(SOURCE_IMMEDIATE, 1, 1, 1, 1, 0, 0, 0, 8'h5A);
    ucode[193] = op_jump(196);
    ucode[196] = op_wait(1);
    ucode[197] = emit(SOURCE_IMMEDIATE, 1, 1, 0, 0, 0, 0, 1, 8'hA5);
    ucode[198] = op_end();
    port_reset_and_load(1);
    check_gaps = 1;
    for (int n = 0; n < 60; n++) begin
      int beats;
      beats = $urandom_range(1, 8);
      case ($urandom_range(4))
        0: add_command(make_header(2, 1, 0, 1, 0, $urandom_range(255), $urandom()));
        1: add_command(make_header(3, 0, 0, beats, $urandom_range(1), $urandom_range(255), $urandom()));
        2: add_command(make_header(1, 1, 0, beats, 1, $urandom_range(255), $urandom()));
        3: add_command(make_header(0, 0, 0, beats, 1, $urandom_range(255), $urandom()));
        default: add_command(make_header(2, 1, 0, 1, 0, $urandom_range(255), $urandom()));
      endcase
    end
    wait_drained(5000);
    check_gaps = 0;
    $display("short program run done: %0d words, %0d issues", got_words, issues);

    // Bursts left open across commands, so the fourth word of a burst can be a
    // read's second word, and a read deep in an open burst goes unheld
    ucode[128] = emit(SOURCE_IMMEDIATE, 1, 1, 1, 1, 0, 1, 0, 8'hB4);
    ucode[129] = emit(SOURCE_IMMEDIATE, 1, 1, 1, 0, 0, 0, 2, 8'hB7);
    ucode[130] = op_end();
    ucode[192] = emit(SOURCE_IMMEDIATE, 1, 1, 1, 1, 0, 0, 1, 8'hC3);
    ucode[193] = op_end();
    port_reset_and_load(1);
    check_gaps = 1;
    for (int n = 0; n < 80; n++) begin
      int beats;
      beats = $urandom_range(1, 8);
      case ($urandom_range(5))
        0: add_command(make_header(2, 0, 0, beats, $urandom_range(1), $urandom_range(255), $urandom()));
        1: add_command(make_header(3, 0, 0, beats, $urandom_range(1), $urandom_range(255), $urandom()));
        2: add_command(make_header(1, 1, 0, beats, 0, $urandom_range(255), $urandom()));
        3: add_command(make_header(0, 0, 0, beats, 1, $urandom_range(255), $urandom()));
        default: begin
          checker_stall[command_count] = $urandom_range(3) == 0 ? $urandom_range(1, 8) : 0;
          add_command(make_header(1, 1, 0, beats, 1, $urandom_range(255), $urandom()));
        end
      endcase
    end
    wait_drained(5000);
    check_gaps = 0;
    $display("open burst run done: %0d words, %0d issues", got_words, issues);

    if (got_words < 1000) begin
      fail($sformatf("only %0d words checked", got_words));
    end
    if (model_fourth_holds == 0) begin
      fail("no word waited as the fourth of a burst");
    end
    $display("%0d words, %0d issues, %0d expected words checked, %0d fourth words held", got_words, issues,
             expected_writes, model_fourth_holds);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
