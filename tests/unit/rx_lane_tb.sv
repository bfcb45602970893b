// Unit testbench for rx_lane
module rx_lane_tb;

  logic        rx_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        lane_rst_n;
  logic        test_mode = 1'b0;
  logic [7:0]  rx_data = '0;
  logic        rx_strobe = 1'b0;
  logic        beat_valid;
  logic [4:0]  beat_tag;
  logic [2:0]  beat_index;
  logic [31:0] beat_data;
  logic        beat_ready = 1'b0;
  logic [15:0] dropped_count;

  int errors = 0;

  always #4.167 core_clk = ~core_clk;

  initial begin
    #2.9;
    forever #5 rx_clk = ~rx_clk;
  end

  reset_sync u_lane_reset (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (lane_rst_n)
  );

  rx_lane dut (
    .rx_clk        (rx_clk),
    .lane_rst_n    (lane_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .rx_data       (rx_data),
    .rx_strobe     (rx_strobe),
    .beat_valid    (beat_valid),
    .beat_tag      (beat_tag),
    .beat_index    (beat_index),
    .beat_data     (beat_data),
    .beat_ready    (beat_ready),
    .dropped_count (dropped_count)
  );

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // Line driver, changing bytes mid-way between rising edges of rx_clk
  logic [8:0] line_queue [$];

  always @(negedge rx_clk) begin
    if (line_queue.size() > 0) begin
      {rx_strobe, rx_data} <= line_queue.pop_front();
    end else begin
      rx_strobe <= 1'b0;
    end
  end

  task automatic idle_line(input int cycles);
    repeat (cycles) line_queue.push_back({1'b0, 8'hA5});
  endtask

  // Expected beats, {tag, beat, data}
  logic [39:0] expected [$];

  function automatic logic [31:0] beat_value(input int tag, input int beat, input int salt);
    return 32'(tag * 32'h01010101 + beat * 32'h10203040 + salt * 32'h9E3779B9);
  endfunction

  task automatic frame(input int tag, input int beats, input int salt, input int keep_bytes = -1, input bit deliver = 1);
    int sent;
    sent = 0;
    line_queue.push_back({1'b1, 3'(beats - 1), 5'(tag)});
    for (int b = 0; b < beats; b++) begin
      logic [31:0] value;
      value = beat_value(tag, b, salt);
      for (int k = 0; k < 4; k++) begin
        if (keep_bytes >= 0 && sent >= keep_bytes) begin
          return;
        end
        line_queue.push_back({1'b1, value[8*k +: 8]});
        sent++;
      end
      if (deliver) begin
        expected.push_back({5'(tag), 3'(b), value});
      end
    end
  endtask

  // Core side
  int  ready_percent = 100;
  int  popped = 0;

  always @(posedge core_clk) begin
    if (beat_valid && beat_ready) begin
      popped++;
      if (expected.size() == 0) begin
        fail($sformatf("unexpected beat tag %0d beat %0d", beat_tag, beat_index));
      end else begin
        logic [39:0] want;
        want = expected.pop_front();
        if ({beat_tag, beat_index, beat_data} !== want) begin
          fail($sformatf("beat %h, expected %h", {beat_tag, beat_index, beat_data}, want));
        end
      end
    end
    beat_ready <= $urandom_range(99) < ready_percent;
  end

  task automatic settle_line();
    while (line_queue.size() > 0) @(posedge rx_clk);
    repeat (12) @(posedge core_clk);
  endtask

  task automatic expect_dropped(input int count, input string what);
    if (dropped_count != 16'(count)) begin
      fail($sformatf("%s: dropped_count %0d, expected %0d", what, dropped_count, count));
    end
  endtask

  initial begin
    void'($urandom(7));
    #0.5 core_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    core_rst_n <= 1'b1;
    wait (lane_rst_n);

    // A frame in the first rx_clk cycle after the lane reset ends
    frame(3, 2, 0);
    settle_line();
    if (expected.size() != 0) fail("first frame after reset not delivered");
    expect_dropped(0, "first frame");

    // Back-to-back frames of every length with a slow core side
    ready_percent = 60;
    for (int i = 0; i < 40; i++) begin
      frame(i % 32, i % 8 + 1, i);
      if (i % 5 == 4) idle_line(i % 3);
    end
    settle_line();
    if (expected.size() != 0) fail($sformatf("%0d beats missing after back-to-back frames", expected.size()));
    expect_dropped(0, "back-to-back frames");

    // Strobe falling inside a frame cuts it, mid-beat and at a beat boundary
    ready_percent = 100;
    frame(9, 4, 100, 6);
    idle_line(2);
    frame(10, 2, 101);
    frame(11, 3, 102, 0);
    idle_line(1);
    frame(12, 1, 103);
    settle_line();
    if (expected.size() != 0) fail("beats missing around cut frames");
    expect_dropped(2, "cut frames");

    // A full FIFO drops and counts the beats that find it full. The eight
    // entries and the output register hold nine beats.
    ready_percent = 0;
    repeat (4) @(posedge core_clk);
    frame(13, 8, 104);
    frame(14, 1, 105);
    frame(14, 4, 105, -1, 0);
    settle_line();
    ready_percent = 100;
    settle_line();
    if (expected.size() != 0) fail("beats missing after a full FIFO");
    expect_dropped(6, "full FIFO");

    // Beats that arrive while the core side is in reset are dropped and counted. Both sides
    // enter reset together, and the lane side is let out first.
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (3) @(posedge core_clk);
    force lane_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    frame(15, 3, 106, -1, 0);
    settle_line();
    if (beat_valid) fail("beat_valid high with the core side in reset");
    core_rst_n <= 1'b1;
    repeat (4) @(posedge rx_clk);
    release lane_rst_n;
    repeat (12) @(posedge core_clk);
    expect_dropped(3, "core side in reset");
    frame(16, 2, 107);
    settle_line();
    if (expected.size() != 0) fail("beats missing after core side reset");

    // Lane reset in mid-frame loses the frame, then the next one arrives
    frame(17, 8, 108, -1, 0);
    repeat (3) @(posedge rx_clk);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    settle_line();
    core_rst_n <= 1'b1;
    wait (lane_rst_n);
    repeat (4) @(posedge core_clk);
    expect_dropped(0, "after lane reset");
    frame(18, 5, 109);
    settle_line();
    if (expected.size() != 0) fail("beats missing after lane reset");

    // Dropped count read while it counts: every value seen is one that it held
    begin
      int last;
      last = 0;
      ready_percent = 0;
      for (int i = 0; i < 60; i++) begin
        frame(i % 32, 1, 200 + i, -1, i < 9);
      end
      while (line_queue.size() > 0) begin
        @(posedge core_clk);
        if (int'(dropped_count) < last || int'(dropped_count) > last + 1) begin
          fail($sformatf("dropped_count stepped from %0d to %0d", last, dropped_count));
        end
        last = int'(dropped_count);
      end
      ready_percent = 100;
      settle_line();
      expect_dropped(51, "counting while read");
    end

    if (expected.size() != 0) fail("beats left over");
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
