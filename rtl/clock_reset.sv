// Resets of every clock domain and port, and the start pin capture.
// The core_clk resets come from flops loaded from CONTROL one cycle after a write, and each foreign
// domain releases the same condition through its own reset synchronizer. In test mode every reset
// is the rst_n pin, so scan controls them all.
module clock_reset (
  input  logic       core_clk,
  input  logic       vclk,
  input  logic       hclk,
  input  logic       rx_clk0,
  input  logic       rx_clk1,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic [5:0] soft_reset,
  input  logic       start,
  output logic       core_rst_n,
  output logic       hclk_rst_n,
  output logic [1:0] port_rst_n,
  output logic [1:0] tx_core_rst_n,
  output logic [1:0] rx_core_rst_n,
  output logic       tx0_lane_rst_n,
  output logic       tx1_lane_rst_n,
  output logic       rx0_lane_rst_n,
  output logic       rx1_lane_rst_n,
  output logic       start_pulse
);

  logic [1:0] port_run;
  logic [1:0] tx_run;
  logic [1:0] rx_run;
  logic       start_delayed;

  // Chip reset
  reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_hclk_sync (
    .clk       (hclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (hclk_rst_n)
  );

  // Port and lane resets in core_clk
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_run <= 2'b00;
      tx_run <= 2'b00;
      rx_run <= 2'b00;
    end else begin
      port_run <= ~soft_reset[1:0];
      tx_run <= ~(soft_reset[1:0] | soft_reset[3:2]);
      rx_run <= ~(soft_reset[1:0] | soft_reset[5:4]);
    end
  end

  assign port_rst_n = test_mode ? {2{rst_n}} : port_run;
  assign tx_core_rst_n = test_mode ? {2{rst_n}} : tx_run;
  assign rx_core_rst_n = test_mode ? {2{rst_n}} : rx_run;

  // Lane resets in their own clocks
  reset_sync u_tx0_sync (
    .clk       (vclk),
    .rst_n_in  (tx_core_rst_n[0]),
    .test_mode (test_mode),
    .rst_n_out (tx0_lane_rst_n)
  );

  reset_sync u_tx1_sync (
    .clk       (vclk),
    .rst_n_in  (tx_core_rst_n[1]),
    .test_mode (test_mode),
    .rst_n_out (tx1_lane_rst_n)
  );

  reset_sync u_rx0_sync (
    .clk       (rx_clk0),
    .rst_n_in  (rx_core_rst_n[0]),
    .test_mode (test_mode),
    .rst_n_out (rx0_lane_rst_n)
  );

  reset_sync u_rx1_sync (
    .clk       (rx_clk1),
    .rst_n_in  (rx_core_rst_n[1]),
    .test_mode (test_mode),
    .rst_n_out (rx1_lane_rst_n)
  );

  // Start strobe
  // The card launches start on core_clk, so it is captured without a synchronizer. The delay line
  // moves its window onto our late capture edge, which hold would otherwise miss. Three stages
  // leave at least 1.5 ns of setup and hold slack at either corner with 2.7 to 3.2 ns of insertion.
  delay_line #(
    .STAGES (3)
  ) u_start_delay (
    .in  (start),
    .out (start_delayed)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_pulse <= 1'b0;
    end else begin
      start_pulse <= start_delayed;
    end
  end

endmodule
