// Four-state reset testbench of baddeck_pg for scripts/measure/reset_x_sim.sh
`timescale 1ns/1ps

module reset_x_tb;

  reg        core_clk = 1'b0;
  reg        vclk = 1'b0;
  reg        hclk = 1'b0;
  reg        rx_clk0 = 1'b0;
  reg        rx_clk1 = 1'b0;
  reg        rst_n = 1'b1;
  reg        test_mode = 1'b0;
  reg        scan_en = 1'b0;
  reg        start = 1'b0;
  reg  [7:0] host_in_data = 8'h00;
  reg        host_in_valid = 1'b0;
  reg        host_out_ready = 1'b0;
  reg  [7:0] rx0_data = 8'h00;
  reg        rx0_strobe = 1'b0;
  reg  [7:0] rx1_data = 8'h00;
  reg        rx1_strobe = 1'b0;

  wire       host_in_ready;
  wire [7:0] host_out_data;
  wire       host_out_valid;
  wire [7:0] tx0_data;
  wire       tx0_strobe;
  wire       tx0_clk;
  wire [7:0] tx1_data;
  wire       tx1_strobe;
  wire       tx1_clk;

  baddeck_pg dut (
    .host_in_data   (host_in_data),
    .host_in_valid  (host_in_valid),
    .host_in_ready  (host_in_ready),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_out_ready (host_out_ready),
    .tx0_data       (tx0_data),
    .tx0_strobe     (tx0_strobe),
    .tx0_clk        (tx0_clk),
    .tx1_data       (tx1_data),
    .tx1_strobe     (tx1_strobe),
    .tx1_clk        (tx1_clk),
    .rx0_data       (rx0_data),
    .rx0_strobe     (rx0_strobe),
    .rx_clk0        (rx_clk0),
    .rx1_data       (rx1_data),
    .rx1_strobe     (rx1_strobe),
    .rx_clk1        (rx_clk1),
    .core_clk       (core_clk),
    .vclk           (vclk),
    .hclk           (hclk),
    .start          (start),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en)
  );

  // Clocks at their SDC periods, with odd phases so no two edges meet
  always #4.1665 core_clk = ~core_clk;
  initial begin
    #1.3;
    forever #5 vclk = ~vclk;
  end
  initial begin
    #2.9;
    forever #10 hclk = ~hclk;
  end
  initial begin
    #0.7;
    forever #5 rx_clk0 = ~rx_clk0;
  end
  initial begin
    #3.6;
    forever #5 rx_clk1 = ~rx_clk1;
  end

  // Every output port, in declaration order
  wire [30:0] outputs = {host_in_ready, host_out_data, host_out_valid,
                         tx0_data, tx0_strobe, tx0_clk,
                         tx1_data, tx1_strobe, tx1_clk};

  task report_unknown;
    begin
      if (^host_in_ready === 1'bx) $display("unknown host_in_ready = %b", host_in_ready);
      if (^host_out_data === 1'bx) $display("unknown host_out_data = %b", host_out_data);
      if (^host_out_valid === 1'bx) $display("unknown host_out_valid = %b", host_out_valid);
      if (^tx0_data === 1'bx) $display("unknown tx0_data = %b", tx0_data);
      if (^tx0_strobe === 1'bx) $display("unknown tx0_strobe = %b", tx0_strobe);
      if (^tx0_clk === 1'bx) $display("unknown tx0_clk = %b", tx0_clk);
      if (^tx1_data === 1'bx) $display("unknown tx1_data = %b", tx1_data);
      if (^tx1_strobe === 1'bx) $display("unknown tx1_strobe = %b", tx1_strobe);
      if (^tx1_clk === 1'bx) $display("unknown tx1_clk = %b", tx1_clk);
    end
  endtask

  // Checks start a few core cycles after reset is released, and every
  // output is sampled on both edges of every clock from then on.
  integer checking = 0;
  integer samples = 0;
  integer failures = 0;

  task sample;
    begin
      samples = samples + 1;
      if (^outputs === 1'bx) begin
        failures = failures + 1;
        if (failures <= 3) begin
          $display("%0.1f ns: output unknown", $realtime);
          report_unknown;
        end
      end
    end
  endtask

  always @(core_clk or vclk or hclk or rx_clk0 or rx_clk1) begin
    if (checking) begin
      #0.5 sample;
    end
  end

  // The forwarded clocks must run after reset, which shows that the
  // registers behind them are clocked at all.
  integer tx0_edges = 0;
  integer tx1_edges = 0;
  always @(posedge tx0_clk) if (checking) tx0_edges = tx0_edges + 1;
  always @(posedge tx1_clk) if (checking) tx1_edges = tx1_edges + 1;

  // Reset sequence
  integer cycles = 300;
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 300;
    end
    #4 $display("outputs before reset: %b", outputs);
    #1 rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    #1 rst_n = 1'b1;

    // The reset synchronizers take two or three cycles of each clock, and
    // 12 core cycles cover three of hclk.
    repeat (12) @(posedge core_clk);
    $display("outputs after release: %b", outputs);
    checking = 1;
    repeat (cycles) @(posedge core_clk);
    checking = 0;

    $display("reset X check: %0d samples over %0d core_clk cycles, %0d with an unknown output",
             samples, cycles, failures);
    $display("forwarded clock edges: tx0_clk %0d, tx1_clk %0d", tx0_edges, tx1_edges);
    if (samples == 0 || failures != 0 || tx0_edges < cycles / 2 || tx1_edges < cycles / 2) begin
      $display("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
