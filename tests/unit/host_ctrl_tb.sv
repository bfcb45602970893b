// Unit testbench for host_ctrl, with the command buffer, microcode stores and fail log modelled here
module host_ctrl_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic [7:0]  in_byte = '0;
  logic        in_byte_valid = 1'b0;
  logic        in_byte_ready;
  logic [7:0]  out_byte;
  logic        out_byte_valid;
  logic        out_byte_ready = 1'b0;
  logic [5:0]  soft_reset;
  logic        start_pulse;
  logic        cmd_request_valid;
  logic        cmd_request_port;
  logic [3:0]  cmd_request_words;
  logic        cmd_request_bad_length;
  logic [2:0]  cmd_request_status;
  logic        cmd_word_valid;
  logic        cmd_word_port;
  logic [63:0] cmd_word_data;
  logic        commit_valid;
  logic        commit_port;
  logic [2:0]  commit_status;
  logic [15:0] half_status = '0;
  logic [1:0]  ucode_write;
  logic [1:0]  ucode_read;
  logic [7:0]  ucode_address;
  logic [31:0] ucode_write_data;
  logic [31:0] ucode_read_data [2];
  logic [23:0] timeout_cycles [2];
  logic [23:0] quarantine_cycles [2];
  logic [31:0] poll_value [2];
  logic [31:0] poll_mask [2];
  logic [12:0] port_status [2] = '{13'h0, 13'h0};
  logic [31:0] retired_count [2] = '{32'h0, 32'h0};
  logic [15:0] underrun_count [2] = '{16'h0, 16'h0};
  logic [15:0] dropped_count [2] = '{16'h0, 16'h0};
  logic [9:0]  log_count;
  logic [15:0] log_lost = '0;
  logic        log_lost_clear;
  logic        log_pop;
  logic [63:0] log_pop_data;

  int errors = 0;

  always #4.167 clk = ~clk;

  host_ctrl dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_mode              (test_mode),
    .in_byte                (in_byte),
    .in_byte_valid          (in_byte_valid),
    .in_byte_ready          (in_byte_ready),
    .out_byte               (out_byte),
    .out_byte_valid         (out_byte_valid),
    .out_byte_ready         (out_byte_ready),
    .soft_reset             (soft_reset),
    .start_pulse            (start_pulse),
    .cmd_request_valid      (cmd_request_valid),
    .cmd_request_port       (cmd_request_port),
    .cmd_request_words      (cmd_request_words),
    .cmd_request_bad_length (cmd_request_bad_length),
    .cmd_request_status     (cmd_request_status),
    .cmd_word_valid         (cmd_word_valid),
    .cmd_word_port          (cmd_word_port),
    .cmd_word_data          (cmd_word_data),
    .commit_valid           (commit_valid),
    .commit_port            (commit_port),
    .commit_status          (commit_status),
    .half_status            (half_status),
    .ucode_write            (ucode_write),
    .ucode_read             (ucode_read),
    .ucode_address          (ucode_address),
    .ucode_write_data       (ucode_write_data),
    .ucode_read_data0       (ucode_read_data[0]),
    .ucode_read_data1       (ucode_read_data[1]),
    .timeout_cycles0        (timeout_cycles[0]),
    .timeout_cycles1        (timeout_cycles[1]),
    .quarantine_cycles0     (quarantine_cycles[0]),
    .quarantine_cycles1     (quarantine_cycles[1]),
    .poll_value0            (poll_value[0]),
    .poll_value1            (poll_value[1]),
    .poll_mask0             (poll_mask[0]),
    .poll_mask1             (poll_mask[1]),
    .port_status0           (port_status[0]),
    .port_status1           (port_status[1]),
    .retired_count0         (retired_count[0]),
    .retired_count1         (retired_count[1]),
    .underrun_count0        (underrun_count[0]),
    .underrun_count1        (underrun_count[1]),
    .dropped_count0         (dropped_count[0]),
    .dropped_count1         (dropped_count[1]),
    .log_count              (log_count),
    .log_lost               (log_lost),
    .log_lost_clear         (log_lost_clear),
    .log_pop                (log_pop),
    .log_pop_data           (log_pop_data)
  );

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // Command buffer model: a bad length gets 0x05, anything else the status set here
  logic [2:0] request_status = 3'h0;
  logic [2:0] commit_answer = 3'h0;
  logic [7:0] expect_request [$];
  logic [64:0] expect_word [$];
  logic [1:0] expect_commit [$];

  assign cmd_request_status = cmd_request_bad_length ? 3'h5 : request_status;
  assign commit_status = commit_answer;

  always @(posedge clk) begin
    if (cmd_request_valid) begin
      if (expect_request.size() == 0) begin
        fail("unexpected command request");
      end else begin
        logic [7:0] want;
        want = expect_request.pop_front();
        if ({2'b00, cmd_request_port, cmd_request_bad_length, cmd_request_words} !== want) begin
          fail($sformatf("request port %0d bad %0d words %0d, expected %h", cmd_request_port, cmd_request_bad_length, cmd_request_words, want));
        end
      end
    end
    if (cmd_word_valid) begin
      if (expect_word.size() == 0) begin
        fail("unexpected command word");
      end else begin
        logic [64:0] want;
        want = expect_word.pop_front();
        if ({cmd_word_port, cmd_word_data} !== want) begin
          fail($sformatf("command word %h, expected %h", {cmd_word_port, cmd_word_data}, want));
        end
      end
    end
    if (commit_valid) begin
      if (expect_commit.size() == 0) begin
        fail("unexpected commit");
      end else if ({1'b1, commit_port} !== expect_commit.pop_front()) begin
        fail("commit for the wrong port");
      end
    end
  end

  // Microcode stores, read data two cycles after the request and unknown otherwise
  logic [31:0] microcode [2][256];
  logic [31:0] microcode_stage [2];
  logic [1:0]  microcode_stage_valid = '0;

  for (genvar p = 0; p < 2; p++) begin : g_store
    always @(posedge clk) begin
      if (ucode_write[p]) begin
        microcode[p][ucode_address] <= ucode_write_data;
      end
      microcode_stage_valid[p] <= ucode_read[p];
      microcode_stage[p] <= microcode[p][ucode_address];
      ucode_read_data[p] <= microcode_stage_valid[p] ? microcode_stage[p] : $urandom;
    end
  end

  // Fail log, popped record two cycles after log_pop and unknown otherwise
  logic [63:0] log_records [$];
  logic [63:0] log_stage;
  logic        log_stage_valid = 1'b0;

  assign log_count = 10'(log_records.size());

  always @(posedge clk) begin
    if (log_pop) begin
      if (log_records.size() == 0) begin
        fail("log_pop with an empty log");
      end else begin
        log_stage <= log_records.pop_front();
      end
    end
    log_stage_valid <= log_pop;
    log_pop_data <= log_stage_valid ? log_stage : {$urandom, $urandom};
  end

  // Pulse counts
  int start_pulses = 0;
  int lost_clears = 0;

  always @(posedge clk) begin
    if (start_pulse) start_pulses++;
    if (log_lost_clear) lost_clears++;
  end

  // Host bytes in and responses out
  logic [7:0] send_queue [$];
  logic [7:0] expect_out [$];
  int         send_percent = 100;
  int         take_percent = 100;

  always @(posedge clk) begin
    if (in_byte_valid && in_byte_ready) begin
      in_byte_valid <= 1'b0;
    end
    if (!in_byte_valid || in_byte_ready) begin
      if (send_queue.size() > 0 && $urandom_range(99) < send_percent) begin
        in_byte <= send_queue.pop_front();
        in_byte_valid <= 1'b1;
      end else begin
        in_byte_valid <= 1'b0;
      end
    end

    if (out_byte_valid && out_byte_ready) begin
      if (expect_out.size() == 0) begin
        fail($sformatf("unexpected response byte %02h", out_byte));
      end else begin
        logic [7:0] want;
        want = expect_out.pop_front();
        if (out_byte !== want) fail($sformatf("response byte %02h, expected %02h", out_byte, want));
      end
    end
    out_byte_ready <= $urandom_range(99) < take_percent;
  end

  task automatic finish_packets();
    int guard;
    guard = 0;
    while ((send_queue.size() > 0 || in_byte_valid || expect_out.size() > 0) && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    if (guard == 20000) fail($sformatf("responses stalled with %0d bytes expected", expect_out.size()));
    repeat (4) @(posedge clk);
    if (expect_request.size() != 0) fail("command request missing");
    if (expect_word.size() != 0) fail($sformatf("%0d command words missing", expect_word.size()));
    if (expect_commit.size() != 0) fail("commit missing");
  endtask

  // Packets
  int expected_errors = 0;

  task automatic send_u32(input logic [31:0] value);
    for (int k = 0; k < 4; k++) send_queue.push_back(value[8*k +: 8]);
  endtask

  task automatic expect_u32(input logic [31:0] value);
    for (int k = 0; k < 4; k++) expect_out.push_back(value[8*k +: 8]);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] value, input logic [7:0] status = 8'h00);
    send_queue.push_back(8'h10);
    send_queue.push_back(address);
    send_u32(value);
    expect_out.push_back(8'h90);
    expect_out.push_back(address);
    expect_out.push_back(status);
    if (status != 0) expected_errors++;
  endtask

  task automatic register_read(input logic [7:0] address, input logic [31:0] value, input logic [7:0] status = 8'h00);
    send_queue.push_back(8'h20);
    send_queue.push_back(address);
    expect_out.push_back(8'hA0);
    expect_out.push_back(address);
    expect_out.push_back(status);
    expect_u32(value);
    if (status != 0) expected_errors++;
  endtask

  task automatic command(input bit port, input logic [63:0] words [$], input int length, input logic [7:0] status);
    int words_field;
    send_queue.push_back(8'h30 | 8'(port));
    send_queue.push_back(8'(length));
    for (int w = 0; w < length; w++) begin
      logic [63:0] word;
      word = w < words.size() ? words[w] : {$urandom, $urandom};
      for (int k = 0; k < 8; k++) send_queue.push_back(word[8*k +: 8]);
      if (status == 0) expect_word.push_back({port, word});
    end
    words_field = length > 15 ? 15 : length;
    expect_request.push_back({2'b00, port, status == 8'h05, 4'(words_field)});
    expect_out.push_back(8'hB0 | 8'(port));
    expect_out.push_back(status);
    if (status != 0) expected_errors++;
  endtask

  task automatic commit(input bit port, input logic [7:0] status);
    send_queue.push_back(8'h40 | 8'(port));
    expect_commit.push_back({1'b1, port});
    expect_out.push_back(8'hC0 | 8'(port));
    expect_out.push_back(status);
    if (status != 0) expected_errors++;
  endtask

  task automatic unknown(input logic [7:0] value);
    send_queue.push_back(value);
    expect_out.push_back(8'hF0);
    expect_out.push_back(value);
    expected_errors++;
  endtask

  function automatic logic [63:0] header(input int beats, input bit read, input bit data, input int program_number);
    return {32'hA5A50000 + 32'(beats), 16'h0, 8'h5C, data, 3'(beats - 1), 1'b0, read, 2'(program_number)};
  endfunction

  function automatic logic [63:0] record(input int i);
    return {4'h0, 60'h0123456789ABCDE + 60'(i) * 60'h10F};
  endfunction

  logic [63:0] words [$];

  initial begin
    void'($urandom(5));
    #0.5 rst_n = 1'b0;
    for (int p = 0; p < 2; p++) begin
      for (int a = 0; a < 256; a++) microcode[p][a] = '0;
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // Reset values, with the first packet offered in the first cycle out of reset
    register_read(8'h00, 32'hBADD0100);
    register_read(8'h04, 32'h0);
    register_read(8'h40, 32'd12000);
    register_read(8'h44, 32'd12000);
    register_read(8'h60, 32'd12000);
    register_read(8'h64, 32'd12000);
    register_read(8'h18, 32'h0);
    finish_packets();
    if (timeout_cycles[0] != 24'd12000 || quarantine_cycles[1] != 24'd12000) fail("port register reset values");

    // Chip registers
    register_write(8'h04, 32'hFFFF_FFE5);
    register_read(8'h04, 32'h25);
    finish_packets();
    if (soft_reset != 6'h25) fail("soft_reset does not follow CONTROL");
    register_write(8'h04, 32'h0);
    register_write(8'h08, 32'h1);
    register_write(8'h08, 32'h2);
    register_read(8'h08, 32'h0);
    half_status = 16'hB6C9;
    register_read(8'h0C, 32'hB6C9);
    register_write(8'h0C, 32'h1, 8'h06);
    register_write(8'h00, 32'h1, 8'h06);
    register_read(8'h20, 32'h0, 8'h06);
    register_read(8'h80, 32'h0, 8'h06);
    register_read(8'h05, 32'h0, 8'h06);
    register_write(8'hFC, 32'h0, 8'h06);
    finish_packets();
    if (start_pulses != 1) fail($sformatf("%0d start pulses, expected 1", start_pulses));
    if (soft_reset != 6'h0) fail("CONTROL write of zero");
    register_read(8'h10, 32'(expected_errors));
    register_write(8'h10, 32'h1234);
    register_read(8'h10, 32'h0);
    finish_packets();
    expected_errors = 0;

    log_lost = 16'hBEEF;
    for (int i = 0; i < 5; i++) log_records.push_back(record(i));
    register_read(8'h14, 32'hBEEF_0005);
    register_write(8'h14, 32'h0);
    finish_packets();
    if (lost_clears != 1) fail("LOG_STATUS write did not pulse log_lost_clear once");

    // Port registers
    for (int p = 0; p < 2; p++) begin
      logic [7:0] base;
      base = p ? 8'h60 : 8'h40;
      register_write(base + 8'h00, 32'hFF00_0100 + 32'(p));
      register_write(base + 8'h04, 32'h00AB_CDE0 + 32'(p));
      register_write(base + 8'h08, 32'h8765_4321 + 32'(p));
      register_write(base + 8'h0C, 32'hF0F0_0F0F + 32'(p));
      register_write(base + 8'h10, 32'h1, 8'h06);
      register_write(base + 8'h14, 32'h1, 8'h06);
      register_write(base + 8'h18, 32'h1, 8'h06);
      register_write(base + 8'h1C, 32'h1, 8'h06);
      register_read(base + 8'h00, 32'h0000_0100 + 32'(p));
      register_read(base + 8'h04, 32'h00AB_CDE0 + 32'(p));
      register_read(base + 8'h08, 32'h8765_4321 + 32'(p));
      register_read(base + 8'h0C, 32'hF0F0_0F0F + 32'(p));
    end
    finish_packets();
    for (int p = 0; p < 2; p++) begin
      if (timeout_cycles[p] != 24'h000100 + 24'(p)) fail("timeout_cycles output");
      if (quarantine_cycles[p] != 24'hABCDE0 + 24'(p)) fail("quarantine_cycles output");
      if (poll_value[p] != 32'h87654321 + 32'(p)) fail("poll_value output");
      if (poll_mask[p] != 32'hF0F00F0F + 32'(p)) fail("poll_mask output");
    end

    port_status[0] = 13'h1ABC;
    port_status[1] = 13'h0123;
    retired_count[0] = 32'hDEAD_BEEF;
    retired_count[1] = 32'h0102_0304;
    underrun_count[0] = 16'h1111;
    underrun_count[1] = 16'hFFFF;
    dropped_count[0] = 16'h8001;
    dropped_count[1] = 16'h0002;
    half_status = 16'h00C0;
    register_read(8'h50, 32'h0ABC);
    register_read(8'h70, 32'h1123);
    register_read(8'h54, 32'h1111);
    register_read(8'h74, 32'hFFFF);
    register_read(8'h58, 32'h8001);
    register_read(8'h78, 32'h0002);
    register_read(8'h5C, 32'hDEAD_BEEF);
    register_read(8'h7C, 32'h0102_0304);
    finish_packets();
    half_status = 16'h000C;
    register_read(8'h50, 32'h1ABC);
    register_read(8'h70, 32'h0123);
    finish_packets();
    half_status = 16'h0036;
    register_read(8'h50, 32'h0ABC);
    register_read(8'h70, 32'h1123);
    finish_packets();

    // Microcode out of reset is refused and changes nothing
    register_write(8'h18, 32'h0000_01FE);
    register_write(8'h1C, 32'h1234_5678, 8'h07);
    register_read(8'h1C, 32'h0, 8'h07);
    register_read(8'h18, 32'h0000_01FE);
    finish_packets();
    if (microcode[1][8'hFE] != 0) fail("microcode written out of reset");

    // Microcode in port reset, with the address wrapping and the port bit kept
    register_write(8'h04, 32'h1);
    register_write(8'h18, 32'h0000_00FE);
    register_write(8'h1C, 32'h1111_0001);
    register_write(8'h1C, 32'h2222_0002);
    register_write(8'h1C, 32'h3333_0003);
    register_read(8'h18, 32'h0000_0001);
    register_write(8'h18, 32'h0000_0105);
    register_write(8'h1C, 32'h4444_0004, 8'h07);
    register_write(8'h04, 32'h2);
    register_write(8'h1C, 32'h5555_0005);
    register_write(8'h18, 32'h0000_0105);
    register_read(8'h1C, 32'h5555_0005);
    register_write(8'h04, 32'h1);
    register_write(8'h18, 32'h0000_00FE);
    register_read(8'h1C, 32'h1111_0001);
    register_read(8'h1C, 32'h2222_0002);
    register_read(8'h1C, 32'h3333_0003);
    register_read(8'h18, 32'h0000_0001);
    register_write(8'h04, 32'h0);
    finish_packets();
    if (microcode[0][8'hFF] != 32'h2222_0002) fail("microcode word not in the store");
    if (microcode[1][8'h05] != 32'h5555_0005) fail("microcode port 1 word not in the store");

    // Commands
    words = '{header(1, 0, 0, 2)};
    command(0, words, 1, 8'h00);
    words = '{header(8, 1, 1, 1)};
    for (int i = 0; i < 8; i++) words.push_back({$urandom, $urandom});
    command(1, words, 9, 8'h00);
    words = '{header(3, 0, 1, 0)};
    for (int i = 0; i < 3; i++) words.push_back({$urandom, $urandom});
    command(0, words, 4, 8'h00);
    words = '{header(2, 0, 1, 0)};
    command(0, words, 2, 8'h05);
    command(1, words, 0, 8'h05);
    command(0, words, 12, 8'h05);
    command(1, words, 17, 8'h05);
    words = '{header(1, 1, 0, 3)};
    command(1, words, 1, 8'h00);
    finish_packets();

    request_status = 3'h1;
    words = '{header(2, 0, 1, 0), 64'h1, 64'h2};
    command(0, words, 3, 8'h01);
    finish_packets();
    request_status = 3'h4;
    command(1, words, 3, 8'h04);
    finish_packets();
    request_status = 3'h0;

    // Commits
    commit(0, 8'h00);
    commit(1, 8'h00);
    finish_packets();
    commit_answer = 3'h2;
    commit(1, 8'h02);
    finish_packets();
    commit_answer = 3'h0;

    // Fail log reads
    send_queue.push_back(8'h50);
    send_queue.push_back(8'd3);
    expect_out.push_back(8'hD0);
    expect_out.push_back(8'd3);
    for (int i = 0; i < 3; i++) for (int k = 0; k < 8; k++) expect_out.push_back(record(i) >> (8 * k));
    send_queue.push_back(8'h50);
    send_queue.push_back(8'd200);
    expect_out.push_back(8'hD0);
    expect_out.push_back(8'd2);
    for (int i = 3; i < 5; i++) for (int k = 0; k < 8; k++) expect_out.push_back(record(i) >> (8 * k));
    send_queue.push_back(8'h50);
    send_queue.push_back(8'd1);
    expect_out.push_back(8'hD0);
    expect_out.push_back(8'd0);
    finish_packets();
    if (log_records.size() != 0) fail("records left in the log");

    // Unknown first bytes
    unknown(8'h00);
    unknown(8'h11);
    unknown(8'h32);
    unknown(8'hFF);
    unknown(8'h51);
    finish_packets();
    register_read(8'h10, 32'(expected_errors));
    finish_packets();

    // Everything again, back to back under random stalls on both sides
    send_percent = 60;
    take_percent = 30;
    for (int i = 0; i < 300; i++) log_records.push_back(record(i));
    expected_errors = 0;
    register_write(8'h10, 32'h0);
    for (int round = 0; round < 6; round++) begin
      words = '{header(4, 0, 1, round % 4)};
      for (int i = 0; i < 4; i++) words.push_back({$urandom, $urandom});
      command(round % 2, words, 5, 8'h00);
      commit(round % 2, 8'h00);
      unknown(8'h60 + 8'(round));
      register_write(8'h48, 32'(round * 77));
      register_read(8'h48, 32'(round * 77));
      send_queue.push_back(8'h50);
      send_queue.push_back(8'd50);
      expect_out.push_back(8'hD0);
      expect_out.push_back(8'd50);
      for (int i = 0; i < 50; i++) for (int k = 0; k < 8; k++) expect_out.push_back(record(round * 50 + i) >> (8 * k));
      command(1, words, 3, 8'h05);
    end
    register_read(8'h10, 32'(expected_errors));
    finish_packets();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
