// Unit testbench for clock_reset
module clock_reset_tb;

  logic       core_clk = 1'b0;
  logic       vclk = 1'b0;
  logic       hclk = 1'b0;
  logic       rx_clk0 = 1'b0;
  logic       rx_clk1 = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b0;
  logic [5:0] soft_reset = '0;
  logic       start = 1'b0;
  logic       core_rst_n;
  logic       hclk_rst_n;
  logic [1:0] port_rst_n;
  logic [1:0] tx_core_rst_n;
  logic [1:0] rx_core_rst_n;
  logic       tx0_lane_rst_n;
  logic       tx1_lane_rst_n;
  logic       rx0_lane_rst_n;
  logic       rx1_lane_rst_n;
  logic       start_pulse;

  int errors = 0;

  always #4.167 core_clk = ~core_clk;
  always #5 vclk = ~vclk;
  always #10 hclk = ~hclk;

  initial begin
    #1.7;
    forever #5 rx_clk0 = ~rx_clk0;
  end

  initial begin
    #3.1;
    forever #5.05 rx_clk1 = ~rx_clk1;
  end

  clock_reset dut (
    .core_clk       (core_clk),
    .vclk           (vclk),
    .hclk           (hclk),
    .rx_clk0        (rx_clk0),
    .rx_clk1        (rx_clk1),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .soft_reset     (soft_reset),
    .start          (start),
    .core_rst_n     (core_rst_n),
    .hclk_rst_n     (hclk_rst_n),
    .port_rst_n     (port_rst_n),
    .tx_core_rst_n  (tx_core_rst_n),
    .rx_core_rst_n  (rx_core_rst_n),
    .tx0_lane_rst_n (tx0_lane_rst_n),
    .tx1_lane_rst_n (tx1_lane_rst_n),
    .rx0_lane_rst_n (rx0_lane_rst_n),
    .rx1_lane_rst_n (rx1_lane_rst_n),
    .start_pulse    (start_pulse)
  );

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // Edge counts of every clock, read when a reset changes
  int core_edges = 0;
  int vclk_edges = 0;
  int hclk_edges = 0;
  int rx0_edges = 0;
  int rx1_edges = 0;

  always @(posedge core_clk) core_edges++;
  always @(posedge vclk) vclk_edges++;
  always @(posedge hclk) hclk_edges++;
  always @(posedge rx_clk0) rx0_edges++;
  always @(posedge rx_clk1) rx1_edges++;

  logic [11:0] resets;

  assign resets = {core_rst_n, hclk_rst_n, port_rst_n, tx_core_rst_n, rx_core_rst_n,
                   tx0_lane_rst_n, tx1_lane_rst_n, rx0_lane_rst_n, rx1_lane_rst_n};

  task automatic expect_resets(input logic [11:0] want, input string what);
    if (resets !== want) fail($sformatf("%s: resets %b, expected %b", what, resets, want));
  endtask

  // Edges of a clock from one reset rising to another
  int rise_core [string];
  int rise_other [string];

  always @(posedge core_rst_n) rise_core["core"] = core_edges;
  always @(posedge hclk_rst_n) rise_other["hclk"] = hclk_edges;
  always @(posedge port_rst_n[0]) rise_core["port0"] = core_edges;
  always @(posedge port_rst_n[1]) rise_core["port1"] = core_edges;
  always @(posedge tx_core_rst_n[0]) begin
    rise_core["tx0"] = core_edges;
    rise_other["tx0_start"] = vclk_edges;
  end
  always @(posedge tx_core_rst_n[1]) rise_other["tx1_start"] = vclk_edges;
  always @(posedge rx_core_rst_n[0]) rise_other["rx0_start"] = rx0_edges;
  always @(posedge rx_core_rst_n[1]) rise_other["rx1_start"] = rx1_edges;
  always @(posedge tx0_lane_rst_n) rise_other["tx0_lane"] = vclk_edges;
  always @(posedge tx1_lane_rst_n) rise_other["tx1_lane"] = vclk_edges;
  always @(posedge rx0_lane_rst_n) rise_other["rx0_lane"] = rx0_edges;
  always @(posedge rx1_lane_rst_n) rise_other["rx1_lane"] = rx1_edges;

  task automatic expect_span(input int from, input int to, input int span, input string what);
    if (to - from != span) fail($sformatf("%s released after %0d edges, expected %0d", what, to - from, span));
  endtask

  task automatic write_control(input logic [5:0] value);
    @(posedge core_clk);
    soft_reset <= value;
    @(posedge core_clk);
    #0.1;
  endtask

  int pulse_cycles = 0;

  always @(posedge core_clk) begin
    if (start_pulse) pulse_cycles++;
  end

  int rst_edges_core;
  int rst_edges_hclk;

  initial begin
    // Chip reset asserts everything at once
    #0.5 rst_n = 1'b0;
    #0.1 expect_resets('0, "rst_n low");
    repeat (5) @(posedge hclk);
    #2.3;
    rst_n = 1'b1;
    rst_edges_core = core_edges;
    rst_edges_hclk = hclk_edges;
    repeat (10) @(posedge hclk);
    expect_resets('1, "after rst_n release");
    expect_span(rst_edges_core, rise_core["core"], 2, "core_rst_n");
    expect_span(rst_edges_hclk, rise_other["hclk"], 2, "hclk_rst_n");
    expect_span(rise_core["core"], rise_core["port0"], 1, "port_rst_n[0]");
    expect_span(rise_core["core"], rise_core["port1"], 1, "port_rst_n[1]");
    expect_span(rise_core["core"], rise_core["tx0"], 1, "tx_core_rst_n[0]");
    expect_span(rise_other["tx0_start"], rise_other["tx0_lane"], 2, "tx0_lane_rst_n");
    expect_span(rise_other["tx1_start"], rise_other["tx1_lane"], 2, "tx1_lane_rst_n");
    expect_span(rise_other["rx0_start"], rise_other["rx0_lane"], 2, "rx0_lane_rst_n");
    expect_span(rise_other["rx1_start"], rise_other["rx1_lane"], 2, "rx1_lane_rst_n");

    // Each soft reset bit alone, one core cycle after the write
    write_control(6'b000001);
    expect_resets(12'b11_10_10_10_0101, "port 0 reset");
    write_control(6'b000010);
    repeat (6) @(posedge vclk);
    #0.1 expect_resets(12'b11_01_01_01_1010, "port 1 reset");
    write_control(6'b000100);
    repeat (6) @(posedge vclk);
    #0.1 expect_resets(12'b11_11_10_11_0111, "tx lane 0 reset");
    write_control(6'b001000);
    repeat (6) @(posedge vclk);
    #0.1 expect_resets(12'b11_11_01_11_1011, "tx lane 1 reset");
    write_control(6'b010000);
    repeat (6) @(posedge vclk);
    #0.1 expect_resets(12'b11_11_11_10_1101, "rx lane 0 reset");
    write_control(6'b100000);
    repeat (6) @(posedge vclk);
    #0.1 expect_resets(12'b11_11_11_01_1110, "rx lane 1 reset");
    write_control(6'b000000);
    repeat (6) @(posedge vclk);
    #0.1 expect_resets('1, "soft resets cleared");

    // A lane's own-clock reset asserts in the same instant as its core_clk reset
    @(posedge core_clk);
    soft_reset <= 6'b000100;
    @(negedge tx_core_rst_n[0]);
    #0.01;
    if (tx0_lane_rst_n) fail("tx0_lane_rst_n did not assert with tx_core_rst_n[0]");
    write_control(6'b000000);
    repeat (6) @(posedge vclk);
    expect_span(rise_other["tx0_start"], rise_other["tx0_lane"], 2, "tx0_lane_rst_n after a lane reset");

    // Test mode: every reset is the pin, whatever CONTROL holds
    write_control(6'b111111);
    test_mode = 1'b1;
    #0.1 expect_resets('1, "test mode with CONTROL set");
    rst_n = 1'b0;
    #0.1 expect_resets('0, "test mode with rst_n low");
    rst_n = 1'b1;
    #0.1 expect_resets('1, "test mode with rst_n high");
    test_mode = 1'b0;
    write_control(6'b000000);
    repeat (6) @(posedge vclk);

    // Start strobe, launched 4 ns after an edge and held to 2 ns after the next
    pulse_cycles = 0;
    @(posedge core_clk);
    #4 start = 1'b1;
    @(posedge core_clk);
    #2 start = 1'b0;
    repeat (4) @(posedge core_clk);
    if (pulse_cycles != 1) fail($sformatf("one-cycle start gave %0d pulse cycles", pulse_cycles));
    pulse_cycles = 0;
    @(posedge core_clk);
    #4 start = 1'b1;
    repeat (3) @(posedge core_clk);
    #2 start = 1'b0;
    repeat (4) @(posedge core_clk);
    if (pulse_cycles != 3) fail($sformatf("three-cycle start gave %0d pulse cycles", pulse_cycles));

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #100us;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
