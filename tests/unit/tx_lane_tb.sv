// Unit testbench for tx_lane
module tx_lane_tb;

  localparam logic [11:0] REQUEST = 12'h800;
  localparam logic [11:0] FRAME_START = 12'h400;
  localparam logic [11:0] CONTINUES = 12'h200;
  localparam logic [11:0] STROBE = 12'h100;

  logic        core_clk = 1'b0;
  logic        vclk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        lane_rst_n;
  logic        test_mode = 1'b0;
  logic        tx_word_valid = 1'b0;
  logic [11:0] tx_word = '0;
  logic        tx_word_ready;
  logic        lane_reset_core;
  logic [5:0]  sent_count;
  logic [15:0] underrun_count;
  logic [7:0]  tx_data;
  logic        tx_strobe;
  logic        tx_clk;

  int errors = 0;

  always #4.167 core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #5 vclk = ~vclk;
  end

  reset_sync u_lane_reset (
    .clk       (vclk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (lane_rst_n)
  );

  tx_lane dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .vclk            (vclk),
    .lane_rst_n      (lane_rst_n),
    .test_mode       (test_mode),
    .tx_word_valid   (tx_word_valid),
    .tx_word         (tx_word),
    .tx_word_ready   (tx_word_ready),
    .lane_reset_core (lane_reset_core),
    .sent_count      (sent_count),
    .underrun_count  (underrun_count),
    .tx_data         (tx_data),
    .tx_strobe       (tx_strobe),
    .tx_clk          (tx_clk)
  );

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // Producer
  logic [11:0] send_queue [$];
  int          gap_queue [$];
  int          gap_left = 0;

  always @(posedge core_clk) begin
    if (tx_word_valid && tx_word_ready) begin
      tx_word_valid <= 1'b0;
    end else if (tx_word_valid) begin
      tx_word_valid <= 1'b1;
    end
    if (!(tx_word_valid && !tx_word_ready)) begin
      if (gap_left > 0) begin
        gap_left <= gap_left - 1;
        tx_word_valid <= 1'b0;
      end else if (send_queue.size() > 0) begin
        tx_word <= send_queue.pop_front();
        gap_left <= gap_queue.pop_front();
        tx_word_valid <= 1'b1;
      end else begin
        tx_word_valid <= 1'b0;
      end
    end
  end

  task automatic push(input logic [11:0] word, input int gap_after = 0);
    send_queue.push_back(word);
    gap_queue.push_back(gap_after);
  endtask

  task automatic wait_drained();
    while (send_queue.size() > 0 || tx_word_valid) begin
      @(posedge core_clk);
    end
  endtask

  // Pin monitor, sampled where the DUT samples: the rising edge of tx_clk
  logic [7:0] seen [$];
  int         seen_cycle [$];
  int         cycle = 0;
  int         runs = 0;
  bit         was_strobed = 1'b0;

  always @(posedge tx_clk) begin
    if (!test_mode && lane_rst_n) begin
      cycle++;
      if (tx_strobe) begin
        seen.push_back(tx_data);
        seen_cycle.push_back(cycle);
        if (!was_strobed) begin
          runs++;
        end
        was_strobed = 1'b1;
      end else begin
        was_strobed = 1'b0;
      end
    end
  end

  // Launch timing
  realtime last_vclk_rise = 0;

  always @(posedge vclk) begin
    last_vclk_rise = $realtime;
  end

  always @(tx_data or tx_strobe) begin
    if (lane_rst_n && $realtime != last_vclk_rise) begin
      fail("tx_data or tx_strobe changed away from a vclk rising edge");
    end
  end

  always @(negedge tx_clk) begin
    if (!test_mode && $realtime != last_vclk_rise) begin
      fail("tx_clk fell away from a vclk rising edge");
    end
  end

  function automatic logic [7:0] pattern(input int i);
    return 8'(i * 37 + 5);
  endfunction

  task automatic expect_seen(input logic [7:0] expected [$], input string what);
    if (seen.size() != expected.size()) begin
      fail($sformatf("%s: %0d words on the pins, expected %0d", what, seen.size(), expected.size()));
    end else begin
      foreach (expected[i]) begin
        if (seen[i] !== expected[i]) begin
          fail($sformatf("%s: word %0d is %02h, expected %02h", what, i, seen[i], expected[i]));
        end
      end
    end
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic lane_reset();
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    settle(5);
    if (tx_word_ready) fail("tx_word_ready high in reset");
    if (!lane_reset_core) fail("lane_reset_core low in reset");
    if (!tx_clk) fail("forwarded clock not held in reset");
    if (tx_strobe) fail("strobe high in reset");
    core_rst_n <= 1'b1;
  endtask

  logic [7:0] expected [$];
  int         underruns_before;
  int         requests;

  initial begin
    // Reset
    #0.5 core_rst_n = 1'b0;
    settle(4);
    core_rst_n <= 1'b1;
    @(posedge core_clk);
    if (!lane_reset_core) fail("lane_reset_core fell with the vclk side still in reset");
    fork
      begin
        bit toggled = 0;
        wait (lane_rst_n);
        repeat (4) @(posedge vclk);
        if (!lane_reset_core) toggled = 1;
        if (!toggled) fail("lane_reset_core still high after the lane left reset");
      end
    join
    settle(4);
    if (!tx_word_ready) fail("tx_word_ready low after reset");

    // Three words with no last word must not start a burst
    seen.delete();
    seen_cycle.delete();
    push(FRAME_START | CONTINUES | STROBE | 8'h11);
    push(CONTINUES | STROBE | 8'h12);
    push(CONTINUES | STROBE | 8'h13);
    wait_drained();
    settle(40);
    if (seen.size() != 0) fail("burst started with three words and no last word");
    if (underrun_count != 0) fail("underrun while waiting for a burst");
    push(CONTINUES | STROBE | 8'h14);
    push(STROBE | REQUEST | 8'h15);
    wait_drained();
    settle(20);
    expected = '{8'h11, 8'h12, 8'h13, 8'h14, 8'h15};
    expect_seen(expected, "four-word start");
    if (runs != 1) fail("four-word burst was not one run of strobes");
    if (underrun_count != 0) fail("underrun in four-word start");
    if (sent_count != 1) fail($sformatf("sent_count %0d, expected 1", sent_count));

    // Short burst starts as soon as its last word is in
    seen.delete();
    seen_cycle.delete();
    runs = 0;
    push(CONTINUES | STROBE | 8'h21, 30);
    push(STROBE | 8'h22);
    settle(20);
    if (seen.size() != 0) fail("one-word start of a two-word burst");
    wait_drained();
    settle(20);
    expected = '{8'h21, 8'h22};
    expect_seen(expected, "short burst");
    if (underrun_count != 0) fail("underrun in short burst");

    // Single-word burst, strobe low words inside a burst
    seen.delete();
    seen_cycle.delete();
    push(STROBE | 8'h31);
    push(CONTINUES | STROBE | 8'h32);
    push(CONTINUES | 8'h33);
    push(STROBE | 8'h34);
    wait_drained();
    settle(20);
    expected = '{8'h31, 8'h32, 8'h34};
    expect_seen(expected, "strobe low word");
    if (underrun_count != 0) fail("underrun with strobe-low word");

    // Underrun inside a burst: four words, a long gap, the last word
    seen.delete();
    seen_cycle.delete();
    runs = 0;
    underruns_before = underrun_count;
    push(CONTINUES | STROBE | 8'h41);
    push(CONTINUES | STROBE | 8'h42);
    push(CONTINUES | STROBE | 8'h43);
    push(CONTINUES | STROBE | 8'h44, 24);
    push(STROBE | 8'h45);
    wait_drained();
    settle(20);
    expected = '{8'h41, 8'h42, 8'h43, 8'h44, 8'h45};
    expect_seen(expected, "underrun burst");
    if (runs != 2) fail($sformatf("underrun burst gave %0d strobe runs, expected 2", runs));
    if (seen.size() == 5) begin
      int quiet_cycles;
      quiet_cycles = seen_cycle[4] - seen_cycle[3] - 1;
      if (quiet_cycles < 10) fail("underrun gap too short to test");
      if (int'(underrun_count) - underruns_before != quiet_cycles) begin
        fail($sformatf("underrun count moved by %0d, %0d quiet cycles at the pins", int'(underrun_count) - underruns_before, quiet_cycles));
      end
    end

    // Stream of bursts at full producer rate: no gaps and no underruns
    seen.delete();
    seen_cycle.delete();
    runs = 0;
    underruns_before = underrun_count;
    expected.delete();
    requests = 0;
    for (int i = 0; i < 300; i++) begin
      logic [11:0] word;
      word = STROBE | 12'(pattern(i));
      if (i % 9 != 8 && i != 299) word |= CONTINUES;
      if (i % 9 == 0) word |= FRAME_START;
      if (i % 9 == 1 || i % 9 == 5) begin
        word |= REQUEST;
        requests++;
      end
      push(word);
      expected.push_back(pattern(i));
    end
    wait_drained();
    settle(30);
    expect_seen(expected, "stream");
    if (runs != 1) fail($sformatf("stream broke into %0d strobe runs", runs));
    if (underrun_count != underruns_before) fail("underrun in stream");
    if (sent_count != 6'(1 + requests)) fail($sformatf("sent_count %0d, expected %0d", sent_count, 6'(1 + requests)));

    // Lane reset in mid-burst, then words before a frame start are dropped
    seen.delete();
    seen_cycle.delete();
    for (int i = 0; i < 40; i++) begin
      push(CONTINUES | STROBE | REQUEST | 12'(pattern(i)));
    end
    settle(12);
    lane_reset();
    send_queue.delete();
    gap_queue.delete();
    settle(1);
    if (!lane_reset_core) fail("lane_reset_core fell in the cycle after release");
    wait (!lane_reset_core);
    settle(4);
    if (sent_count != 0) fail("sent_count did not return to zero after lane reset");
    if (underrun_count != 0) fail("underrun_count did not return to zero after lane reset");
    seen.delete();
    seen_cycle.delete();
    push(CONTINUES | STROBE | 8'h51);
    push(STROBE | 8'h52);
    wait_drained();
    settle(20);
    if (seen.size() != 0) fail("words sent after lane reset before a frame start");
    push(FRAME_START | CONTINUES | STROBE | 8'h61);
    push(STROBE | REQUEST | 8'h62);
    wait_drained();
    settle(20);
    expected = '{8'h61, 8'h62};
    expect_seen(expected, "after lane reset");
    if (sent_count != 1) fail("sent_count after lane reset");

    // Words are taken in the first cycle after the lane is open again
    lane_reset();
    wait (!lane_reset_core);
    if (!tx_word_ready) fail("tx_word_ready low when lane_reset_core fell");
    seen.delete();
    seen_cycle.delete();
    push(FRAME_START | STROBE | 8'h71);
    wait_drained();
    settle(20);
    expected = '{8'h71};
    expect_seen(expected, "first cycle after reset");

    // Test mode passes the forwarded clock even in reset
    core_rst_n <= 1'b0;
    test_mode <= 1'b1;
    settle(2);
    begin
      int edges = 0;
      fork
        begin
          repeat (5) begin
            @(posedge tx_clk);
            edges++;
          end
        end
        settle(10);
      join_any
      disable fork;
      if (edges != 5) fail("forwarded clock stopped in test mode");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200us;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
