// Unit testbench for the command buffer
module cmd_buffer_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [2:0] DONE       = 3'd0;
  localparam logic [2:0] NO_HALF    = 3'd1;
  localparam logic [2:0] IN_RESET   = 3'd2;
  localparam logic [2:0] NO_ROOM    = 3'd3;
  localparam logic [2:0] DISCARDED  = 3'd4;
  localparam logic [2:0] BAD_LENGTH = 3'd5;

  localparam int FREE      = 0;
  localparam int FILLING   = 1;
  localparam int COMMITTED = 2;
  localparam int RUNNING   = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [1:0]  port_rst_n = 2'b00;
  logic        start_pulse = 1'b0;
  logic        cmd_request_valid = 1'b0;
  logic        cmd_request_port = 1'b0;
  logic [3:0]  cmd_request_words = 4'd0;
  logic        cmd_request_bad_length = 1'b0;
  logic [2:0]  cmd_request_status;
  logic        cmd_word_valid = 1'b0;
  logic        cmd_word_port = 1'b0;
  logic [63:0] cmd_word_data = 64'd0;
  logic        commit_valid = 1'b0;
  logic        commit_port = 1'b0;
  logic [2:0]  commit_status;
  logic [15:0] half_status;
  logic        fetch_valid [2];
  logic [63:0] fetch_data [2];
  logic        fetch_ready [2];

  always #4.1665 clk = ~clk;

  cmd_buffer dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_mode              (1'b0),
    .port_rst_n             (port_rst_n),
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
    .fetch_valid0           (fetch_valid[0]),
    .fetch_data0            (fetch_data[0]),
    .fetch_ready0           (fetch_ready[0]),
    .fetch_valid1           (fetch_valid[1]),
    .fetch_data1            (fetch_data[1]),
    .fetch_ready1           (fetch_ready[1])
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
    #3ms;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Sequencer side: each port checks its words against what was committed
  logic [63:0] expected [2][$];
  logic [63:0] filling [2][$];
  int          ready_percent [2] = '{100, 100};
  int          taken [2] = '{0, 0};
  int          last_taken_cycle [2] = '{0, 0};
  int          longest_gap [2] = '{0, 0};
  int          word_serial = 0;

  for (genvar port = 0; port < 2; port++) begin : g_sink
    always @(negedge clk) begin
      fetch_ready[port] <= $urandom_range(99) < ready_percent[port];
    end

    always @(posedge clk) begin
      if (fetch_valid[port] && fetch_ready[port] && port_rst_n[port]) begin
        if (expected[port].size() == 0) begin
          fail($sformatf("port %0d: unexpected word %016h", port, fetch_data[port]));
        end else if (fetch_data[port] !== expected[port].pop_front()) begin
          fail($sformatf("port %0d: word %0d is %016h", port, taken[port], fetch_data[port]));
        end
        if (taken[port] > 0 && cycle - last_taken_cycle[port] > longest_gap[port]) begin
          longest_gap[port] = cycle - last_taken_cycle[port];
        end
        taken[port]++;
        last_taken_cycle[port] = cycle;
      end
    end
  end

  // Host side
  int word_gap = 8;

  function automatic logic [63:0] new_word(input int port);
    word_serial++;
    return {8'(port), 24'(word_serial), $urandom()};
  endfunction

  task automatic command(input int port, input int words, input bit bad_length, input logic [2:0] want);
    logic [63:0] data [$];
    @(negedge clk);
    cmd_request_valid = 1'b1;
    cmd_request_port = 1'(port);
    cmd_request_words = 4'(words);
    cmd_request_bad_length = bad_length;
    #1;
    if (cmd_request_status !== want) begin
      fail($sformatf("port %0d: command of %0d words got status %0d, expected %0d", port, words,
                     cmd_request_status, want));
    end
    @(negedge clk);
    cmd_request_valid = 1'b0;
    if (want == DONE) begin
      for (int k = 0; k < words; k++) begin
        data.push_back(new_word(port));
      end
      foreach (data[k]) begin
        repeat (word_gap - 1) @(negedge clk);
        cmd_word_valid = 1'b1;
        cmd_word_port = 1'(port);
        cmd_word_data = data[k];
        filling[port].push_back(data[k]);
        @(negedge clk);
        cmd_word_valid = 1'b0;
      end
    end else if (want != IN_RESET) begin
      filling[port].delete();
    end
  endtask

  task automatic commit(input int port, input logic [2:0] want);
    @(negedge clk);
    commit_valid = 1'b1;
    commit_port = 1'(port);
    #1;
    if (commit_status !== want) begin
      fail($sformatf("port %0d: commit got status %0d, expected %0d", port, commit_status, want));
    end
    @(negedge clk);
    commit_valid = 1'b0;
    if (want == DONE) begin
      foreach (filling[port][k]) begin
        expected[port].push_back(filling[port][k]);
      end
    end
    if (want != IN_RESET) begin
      filling[port].delete();
    end
  endtask

  task automatic batch(input int port, input int words);
    int left;
    left = words;
    while (left > 0) begin
      int n;
      n = (left > 9) ? $urandom_range(1, 9) : left;
      command(port, n, 0, DONE);
      left -= n;
    end
    commit(port, DONE);
  endtask

  task automatic strobe();
    @(negedge clk);
    start_pulse = 1'b1;
    @(negedge clk);
    start_pulse = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_drained(input int limit);
    int start_cycle;
    start_cycle = cycle;
    while ((expected[0].size() > 0 || expected[1].size() > 0) && cycle - start_cycle < limit) begin
      @(negedge clk);
    end
    if (expected[0].size() > 0 || expected[1].size() > 0) begin
      fail($sformatf("stream stuck with %0d and %0d words left", expected[0].size(), expected[1].size()));
    end
  endtask

  function automatic int half(input int port, input int bank);
    return int'(half_status[4 * port + 2 * bank +: 2]);
  endfunction

  task automatic check_half(input int port, input int state_a, input int state_b, input int fill_bank,
                            input int run_bank, input bit discarding, input string where);
    if (half(port, 0) != state_a || half(port, 1) != state_b || half_status[8 + 2 * port] != 1'(fill_bank) ||
        half_status[9 + 2 * port] != 1'(run_bank) || half_status[12 + port] != discarding ||
        half_status[15:14] != 2'b00) begin
      fail($sformatf("%s: port %0d half status %04h", where, port, half_status));
    end
  endtask

  // Commits port 0's filling half in the current cycle, with a start strobe
  // beside it if asked, and leaves at the next falling edge
  task automatic commit_in_this_cycle(input bit with_strobe, input string where);
    commit_valid = 1'b1;
    commit_port = 1'b0;
    start_pulse = with_strobe;
    #1;
    if (commit_status !== DONE) begin
      fail($sformatf("%s: commit got status %0d", where, commit_status));
    end
    @(negedge clk);
    commit_valid = 1'b0;
    start_pulse = 1'b0;
    foreach (filling[0][k]) begin
      expected[0].push_back(filling[0][k]);
    end
    filling[0].delete();
  endtask

  task automatic port_reset(input int port);
    @(negedge clk);
    port_rst_n[port] = 1'b0;
    expected[port].delete();
    filling[port].delete();
    command(port, 3, 0, IN_RESET);
    commit(port, IN_RESET);
    wait_cycles(2);
    if (fetch_valid[port]) begin
      fail($sformatf("port %0d: words offered in reset", port));
    end
    check_half(port, FREE, FREE, 0, 0, 0, "in port reset");
    port_rst_n[port] = 1'b1;
  endtask

  int window_start [2];
  int window_words [2];
  int bank;

  initial begin
    wait_cycles(3);
    rst_n = 1'b1;
    port_rst_n = 2'b11;
    check_half(0, FREE, FREE, 0, 0, 0, "after reset");
    check_half(1, FREE, FREE, 0, 0, 0, "after reset");

    // A batch through its states, and the start rule
    command(0, 4, 0, DONE);
    check_half(0, FILLING, FREE, 0, 0, 0, "filling");
    command(0, 9, 0, DONE);
    commit(0, DONE);
    check_half(0, COMMITTED, FREE, 1, 0, 0, "committed");
    wait_cycles(10);
    if (fetch_valid[0] || taken[0] != 0) begin
      fail("words before the start strobe");
    end
    @(negedge clk);
    start_pulse = 1'b1;
    @(negedge clk);
    start_pulse = 1'b0;
    check_half(0, RUNNING, FREE, 1, 0, 0, "running");
    wait_drained(200);
    check_half(0, FREE, FREE, 1, 1, 0, "finished");
    if (taken[0] != 13) begin
      fail("first batch lost words");
    end

    // A strobe with nothing committed, and a commit with nothing filling
    strobe();
    check_half(0, FREE, FREE, 1, 1, 0, "idle strobe");
    commit(0, NO_HALF);
    check_half(0, FREE, FREE, 1, 1, 0, "commit without a half starts no discard");

    // Bad length discards the filling half, and the batch up to its commit
    command(0, 5, 0, DONE);
    check_half(0, FREE, FILLING, 1, 1, 0, "filling B");
    command(0, 3, 1, BAD_LENGTH);
    check_half(0, FREE, FREE, 1, 1, 1, "discarding");
    command(0, 3, 0, DISCARDED);
    command(0, 9, 1, DISCARDED);
    commit(0, DISCARDED);
    check_half(0, FREE, FREE, 1, 1, 0, "discard cleared");

    // A half takes exactly 256 words
    word_gap = 1;
    for (int k = 0; k < 28; k++) begin
      command(0, 9, 0, DONE);
    end
    command(0, 5, 0, NO_ROOM);
    check_half(0, FREE, FREE, 1, 1, 1, "overflow discards");
    commit(0, DISCARDED);
    for (int k = 0; k < 28; k++) begin
      command(0, 9, 0, DONE);
    end
    command(0, 4, 0, DONE);
    commit(0, DONE);
    check_half(0, FREE, COMMITTED, 0, 1, 0, "full half committed");

    // Both halves committed: the next command has no half, and the two run back to back
    batch(0, 40);
    check_half(0, COMMITTED, COMMITTED, 1, 1, 0, "two committed");
    command(0, 12, 1, NO_HALF);
    check_half(0, COMMITTED, COMMITTED, 1, 1, 1, "no half");
    commit(0, DISCARDED);
    ready_percent[0] = 100;
    window_start[0] = taken[0];
    strobe();
    wait (taken[0] > window_start[0]);
    longest_gap[0] = 0;
    wait_drained(2000);
    if (taken[0] - window_start[0] != 296) begin
      fail($sformatf("chained halves gave %0d words", taken[0] - window_start[0]));
    end
    if (longest_gap[0] > 1) begin
      fail($sformatf("stream paused %0d cycles", longest_gap[0]));
    end
    check_half(0, FREE, FREE, 1, 1, 0, "chain done");

    // A half committed after the running one ended waits for a strobe
    batch(0, 6);
    strobe();
    batch(0, 7);
    wait_cycles(120);
    if (expected[0].size() != 7) begin
      fail("a late commit ran without a strobe");
    end
    strobe();
    wait_drained(200);

    // A strobe while running is ignored
    batch(0, 200);
    batch(0, 10);
    ready_percent[0] = 20;
    strobe();
    wait_cycles(20);
    strobe();
    ready_percent[0] = 100;
    wait_drained(3000);

    // Port 1 fills its halves independently of port 0
    batch(1, 12);
    check_half(1, COMMITTED, FREE, 1, 0, 0, "port 1 committed");
    check_half(0, FREE, FREE, 1, 1, 0, "port 0 untouched");
    strobe();
    wait_drained(200);

    // Both ports stream from bank B at full rate while the host writes
    word_gap = 8;
    batch(0, 250);
    batch(1, 250);
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    strobe();
    wait_cycles(20);
    window_start[0] = taken[0];
    window_start[1] = taken[1];
    fork
      batch(0, 30);
      begin
        wait_cycles(200);
        window_words[0] = taken[0] - window_start[0];
        window_words[1] = taken[1] - window_start[1];
      end
    join
    if (window_words[0] < 95 || window_words[1] < 95 || window_words[0] + window_words[1] > 200) begin
      fail($sformatf("shared bank gave %0d and %0d words in 200 cycles", window_words[0], window_words[1]));
    end
    $display("shared bank: %0d and %0d words in 200 cycles", window_words[0], window_words[1]);
    wait_drained(3000);

    // One port alone sustains a word a cycle
    batch(1, 250);
    strobe();
    wait_cycles(20);
    window_start[1] = taken[1];
    wait_cycles(200);
    if (taken[1] - window_start[1] < 199) begin
      fail($sformatf("a lone port got %0d words in 200 cycles", taken[1] - window_start[1]));
    end
    $display("lone port: %0d words in 200 cycles", taken[1] - window_start[1]);
    wait_drained(3000);

    // Port reset in mid-stream, then a batch from the first cycle after it
    batch(0, 100);
    batch(0, 20);
    batch(1, 60);
    ready_percent[0] = 30;
    ready_percent[1] = 30;
    strobe();
    wait_cycles(40);
    port_reset(0);
    if (half(1, int'(half_status[11])) != RUNNING) begin
      fail("port 1 was disturbed by the port 0 reset");
    end
    ready_percent[0] = 100;
    batch(0, 9);
    check_half(0, COMMITTED, FREE, 1, 0, 0, "after port reset");
    strobe();
    wait_drained(3000);

    // A strobe in the cycle of the commit finds the half still filling and
    // is ignored, so the half waits for the next strobe
    ready_percent[0] = 100;
    if (half_status[8] != half_status[9]) begin
      fail("port 0 fill and run banks differ while idle");
    end
    bank = int'(half_status[8]);
    command(0, 3, 0, DONE);
    @(negedge clk);
    commit_in_this_cycle(1'b1, "commit beside a strobe");
    wait_cycles(30);
    if (half(0, bank) != COMMITTED || expected[0].size() != 3) begin
      fail($sformatf("a strobe in the cycle of the commit started the half (state %0d, %0d words left)",
                     half(0, bank), expected[0].size()));
    end
    strobe();
    wait_drained(200);

    // A strobe that starts the run half in the cycle that the other half is
    // committed: both run, the second without a strobe of its own
    bank = int'(half_status[9]);
    batch(0, 5);
    command(0, 4, 0, DONE);
    @(negedge clk);
    commit_in_this_cycle(1'b1, "commit of the other half beside a strobe");
    if (half(0, bank) != RUNNING || half(0, 1 - bank) != COMMITTED) begin
      fail($sformatf("strobe beside a commit of the other half: half status %04h", half_status));
    end
    wait_drained(300);

    // A commit in the cycle that the running half fetches its last word comes
    // too late for the change of half, so the port stops and the committed
    // half waits for a strobe
    bank = int'(half_status[9]);
    batch(0, 30);
    command(0, 4, 0, DONE);
    strobe();
    for (int waited = 0; !dut.g_port[0].u_port.half_done; waited++) begin
      if (waited > 200) begin
        fail("the running half never fetched its last word");
        break;
      end
      @(negedge clk);
      #1;
    end
    commit_in_this_cycle(1'b0, "commit at the end of a half");
    wait_cycles(60);
    if (half(0, 1 - bank) != COMMITTED || expected[0].size() != 4) begin
      fail($sformatf("a commit in the last fetch cycle of the running half: state %0d, %0d words left",
                     half(0, 1 - bank), expected[0].size()));
    end
    strobe();
    wait_drained(200);

    // Random traffic: host writes meet both streams on either bank
    for (int round = 0; round < 60; round++) begin
      int port;
      port = $urandom_range(1);
      ready_percent[0] = $urandom_range(10, 100);
      ready_percent[1] = $urandom_range(10, 100);
      word_gap = $urandom_range(1, 19);
      if (half(port, int'(half_status[8 + 2 * port])) == FREE) begin
        batch(port, $urandom_range(1, 120));
      end
      if ($urandom_range(2) == 0) begin
        strobe();
      end
    end
    for (int round = 0; round < 40 && (expected[0].size() > 0 || expected[1].size() > 0); round++) begin
      strobe();
      wait_cycles(200);
    end
    wait_drained(10);

    $display("%0d and %0d words checked", taken[0], taken[1]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
