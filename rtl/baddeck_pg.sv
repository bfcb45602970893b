// Baddeck-PG chip top: the pad ring and the core
module baddeck_pg (
  input  wire [7:0]  host_in_data,
  input  wire        host_in_valid,
  output wire        host_in_ready,
  output wire [7:0]  host_out_data,
  output wire        host_out_valid,
  input  wire        host_out_ready,
  output wire [7:0]  tx0_data,
  output wire        tx0_strobe,
  output wire        tx0_clk,
  output wire [7:0]  tx1_data,
  output wire        tx1_strobe,
  output wire        tx1_clk,
  input  wire [7:0]  rx0_data,
  input  wire        rx0_strobe,
  input  wire        rx_clk0,
  input  wire [7:0]  rx1_data,
  input  wire        rx1_strobe,
  input  wire        rx_clk1,
  input  wire        core_clk,
  input  wire        vclk,
  input  wire        hclk,
  input  wire        start,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en
);

  // Core side of the pads
  wire [7:0]  pad_host_in_data;
  wire        pad_host_in_valid;
  wire        pad_host_in_ready;
  wire [7:0]  pad_host_out_data;
  wire        pad_host_out_valid;
  wire        pad_host_out_ready;
  wire [7:0]  pad_tx0_data;
  wire        pad_tx0_strobe;
  wire        pad_tx0_clk;
  wire [7:0]  pad_tx1_data;
  wire        pad_tx1_strobe;
  wire        pad_tx1_clk;
  wire [7:0]  pad_rx0_data;
  wire        pad_rx0_strobe;
  wire        pad_rx_clk0;
  wire [7:0]  pad_rx1_data;
  wire        pad_rx1_strobe;
  wire        pad_rx_clk1;
  wire        pad_core_clk;
  wire        pad_vclk;
  wire        pad_hclk;
  wire        pad_start;
  wire        pad_rst_n;
  wire        pad_test_mode;
  wire        pad_scan_en;

  baddeck_core u_core (
    .host_in_data   (pad_host_in_data),
    .host_in_valid  (pad_host_in_valid),
    .host_in_ready  (pad_host_in_ready),
    .host_out_data  (pad_host_out_data),
    .host_out_valid (pad_host_out_valid),
    .host_out_ready (pad_host_out_ready),
    .tx0_data       (pad_tx0_data),
    .tx0_strobe     (pad_tx0_strobe),
    .tx0_clk        (pad_tx0_clk),
    .tx1_data       (pad_tx1_data),
    .tx1_strobe     (pad_tx1_strobe),
    .tx1_clk        (pad_tx1_clk),
    .rx0_data       (pad_rx0_data),
    .rx0_strobe     (pad_rx0_strobe),
    .rx_clk0        (pad_rx_clk0),
    .rx1_data       (pad_rx1_data),
    .rx1_strobe     (pad_rx1_strobe),
    .rx_clk1        (pad_rx_clk1),
    .core_clk       (pad_core_clk),
    .vclk           (pad_vclk),
    .hclk           (pad_hclk),
    .start          (pad_start),
    .rst_n          (pad_rst_n),
    .test_mode      (pad_test_mode),
    .scan_en        (pad_scan_en)
  );

  // Every pad is kept, since scan_en has no load until the scan chains are stitched.
  // The kit's pad models make pad an inout and have supply pins that only the
  // layout connects, which Verilator would reject.
  /* verilator lint_off ASSIGNIN */
  /* verilator lint_off PINMISSING */

  // Host link
  (* keep *) sg13g2_IOPadIn       u_pad_host_in_data_0   (.pad(host_in_data[0]), .p2c(pad_host_in_data[0]));
  (* keep *) sg13g2_IOPadIn       u_pad_host_in_data_1   (.pad(host_in_data[1]), .p2c(pad_host_in_data[1]));
  (* keep *) sg13g2_IOPadIn       u_pad_host_in_data_2   (.pad(host_in_data[2]), .p2c(pad_host_in_data[2]));
  (* keep *) sg13g2_IOPadIn       u_pad_host_in_data_3   (.pad(host_in_data[3]), .p2c(pad_host_in_data[3]));
  (* keep *) sg13g2_IOPadIn       u_pad_host_in_data_4   (.pad(host_in_data[4]), .p2c(pad_host_in_data[4]));
  (* keep *) sg13g2_IOPadIn       u_pad_host_in_data_5   (.pad(host_in_data[5]), .p2c(pad_host_in_data[5]));
  (* keep *) sg13g2_IOPadIn       u_pad_host_in_data_6   (.pad(host_in_data[6]), .p2c(pad_host_in_data[6]));
  (* keep *) sg13g2_IOPadIn       u_pad_host_in_data_7   (.pad(host_in_data[7]), .p2c(pad_host_in_data[7]));
  (* keep *) sg13g2_IOPadIn       u_pad_host_in_valid    (.pad(host_in_valid), .p2c(pad_host_in_valid));
  (* keep *) sg13g2_IOPadOut16mA  u_pad_host_in_ready    (.pad(host_in_ready), .c2p(pad_host_in_ready));
  (* keep *) sg13g2_IOPadOut16mA  u_pad_host_out_data_0  (.pad(host_out_data[0]), .c2p(pad_host_out_data[0]));
  (* keep *) sg13g2_IOPadOut16mA  u_pad_host_out_data_1  (.pad(host_out_data[1]), .c2p(pad_host_out_data[1]));
  (* keep *) sg13g2_IOPadOut16mA  u_pad_host_out_data_2  (.pad(host_out_data[2]), .c2p(pad_host_out_data[2]));
  (* keep *) sg13g2_IOPadOut16mA  u_pad_host_out_data_3  (.pad(host_out_data[3]), .c2p(pad_host_out_data[3]));
  (* keep *) sg13g2_IOPadOut16mA  u_pad_host_out_data_4  (.pad(host_out_data[4]), .c2p(pad_host_out_data[4]));
  (* keep *) sg13g2_IOPadOut16mA  u_pad_host_out_data_5  (.pad(host_out_data[5]), .c2p(pad_host_out_data[5]));
  (* keep *) sg13g2_IOPadOut16mA  u_pad_host_out_data_6  (.pad(host_out_data[6]), .c2p(pad_host_out_data[6]));
  (* keep *) sg13g2_IOPadOut16mA  u_pad_host_out_data_7  (.pad(host_out_data[7]), .c2p(pad_host_out_data[7]));
  (* keep *) sg13g2_IOPadOut16mA  u_pad_host_out_valid   (.pad(host_out_valid), .c2p(pad_host_out_valid));
  (* keep *) sg13g2_IOPadIn       u_pad_host_out_ready   (.pad(host_out_ready), .p2c(pad_host_out_ready));

  // Transmit lane 0
  (* keep *) sg13g2_IOPadOut30mA  u_pad_tx0_data_0       (.pad(tx0_data[0]), .c2p(pad_tx0_data[0]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_tx0_data_1       (.pad(tx0_data[1]), .c2p(pad_tx0_data[1]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_tx0_data_2       (.pad(tx0_data[2]), .c2p(pad_tx0_data[2]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_tx0_data_3       (.pad(tx0_data[3]), .c2p(pad_tx0_data[3]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_tx0_data_4       (.pad(tx0_data[4]), .c2p(pad_tx0_data[4]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_tx0_data_5       (.pad(tx0_data[5]), .c2p(pad_tx0_data[5]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_tx0_data_6       (.pad(tx0_data[6]), .c2p(pad_tx0_data[6]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_tx0_data_7       (.pad(tx0_data[7]), .c2p(pad_tx0_data[7]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_tx0_strobe       (.pad(tx0_strobe), .c2p(pad_tx0_strobe));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_tx0_clk          (.pad(tx0_clk), .c2p(pad_tx0_clk));

  // Transmit lane 1
  (* keep *) sg13g2_IOPadOut30mA  u_pad_tx1_data_0       (.pad(tx1_data[0]), .c2p(pad_tx1_data[0]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_tx1_data_1       (.pad(tx1_data[1]), .c2p(pad_tx1_data[1]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_tx1_data_2       (.pad(tx1_data[2]), .c2p(pad_tx1_data[2]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_tx1_data_3       (.pad(tx1_data[3]), .c2p(pad_tx1_data[3]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_tx1_data_4       (.pad(tx1_data[4]), .c2p(pad_tx1_data[4]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_tx1_data_5       (.pad(tx1_data[5]), .c2p(pad_tx1_data[5]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_tx1_data_6       (.pad(tx1_data[6]), .c2p(pad_tx1_data[6]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_tx1_data_7       (.pad(tx1_data[7]), .c2p(pad_tx1_data[7]));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_tx1_strobe       (.pad(tx1_strobe), .c2p(pad_tx1_strobe));
  (* keep *) sg13g2_IOPadOut30mA  u_pad_tx1_clk          (.pad(tx1_clk), .c2p(pad_tx1_clk));

  // Receive lane 0
  (* keep *) sg13g2_IOPadIn       u_pad_rx0_data_0       (.pad(rx0_data[0]), .p2c(pad_rx0_data[0]));
  (* keep *) sg13g2_IOPadIn       u_pad_rx0_data_1       (.pad(rx0_data[1]), .p2c(pad_rx0_data[1]));
  (* keep *) sg13g2_IOPadIn       u_pad_rx0_data_2       (.pad(rx0_data[2]), .p2c(pad_rx0_data[2]));
  (* keep *) sg13g2_IOPadIn       u_pad_rx0_data_3       (.pad(rx0_data[3]), .p2c(pad_rx0_data[3]));
  (* keep *) sg13g2_IOPadIn       u_pad_rx0_data_4       (.pad(rx0_data[4]), .p2c(pad_rx0_data[4]));
  (* keep *) sg13g2_IOPadIn       u_pad_rx0_data_5       (.pad(rx0_data[5]), .p2c(pad_rx0_data[5]));
  (* keep *) sg13g2_IOPadIn       u_pad_rx0_data_6       (.pad(rx0_data[6]), .p2c(pad_rx0_data[6]));
  (* keep *) sg13g2_IOPadIn       u_pad_rx0_data_7       (.pad(rx0_data[7]), .p2c(pad_rx0_data[7]));
  (* keep *) sg13g2_IOPadIn       u_pad_rx0_strobe       (.pad(rx0_strobe), .p2c(pad_rx0_strobe));
  (* keep *) sg13g2_IOPadIn       u_pad_rx_clk0          (.pad(rx_clk0), .p2c(pad_rx_clk0));

  // Receive lane 1
  (* keep *) sg13g2_IOPadIn       u_pad_rx1_data_0       (.pad(rx1_data[0]), .p2c(pad_rx1_data[0]));
  (* keep *) sg13g2_IOPadIn       u_pad_rx1_data_1       (.pad(rx1_data[1]), .p2c(pad_rx1_data[1]));
  (* keep *) sg13g2_IOPadIn       u_pad_rx1_data_2       (.pad(rx1_data[2]), .p2c(pad_rx1_data[2]));
  (* keep *) sg13g2_IOPadIn       u_pad_rx1_data_3       (.pad(rx1_data[3]), .p2c(pad_rx1_data[3]));
  (* keep *) sg13g2_IOPadIn       u_pad_rx1_data_4       (.pad(rx1_data[4]), .p2c(pad_rx1_data[4]));
  (* keep *) sg13g2_IOPadIn       u_pad_rx1_data_5       (.pad(rx1_data[5]), .p2c(pad_rx1_data[5]));
  (* keep *) sg13g2_IOPadIn       u_pad_rx1_data_6       (.pad(rx1_data[6]), .p2c(pad_rx1_data[6]));
  (* keep *) sg13g2_IOPadIn       u_pad_rx1_data_7       (.pad(rx1_data[7]), .p2c(pad_rx1_data[7]));
  (* keep *) sg13g2_IOPadIn       u_pad_rx1_strobe       (.pad(rx1_strobe), .p2c(pad_rx1_strobe));
  (* keep *) sg13g2_IOPadIn       u_pad_rx_clk1          (.pad(rx_clk1), .p2c(pad_rx_clk1));

  // Clocks, start, reset and test
  (* keep *) sg13g2_IOPadIn       u_pad_core_clk         (.pad(core_clk), .p2c(pad_core_clk));
  (* keep *) sg13g2_IOPadIn       u_pad_vclk             (.pad(vclk), .p2c(pad_vclk));
  (* keep *) sg13g2_IOPadIn       u_pad_hclk             (.pad(hclk), .p2c(pad_hclk));
  (* keep *) sg13g2_IOPadIn       u_pad_start            (.pad(start), .p2c(pad_start));
  (* keep *) sg13g2_IOPadIn       u_pad_rst_n            (.pad(rst_n), .p2c(pad_rst_n));
  (* keep *) sg13g2_IOPadIn       u_pad_test_mode        (.pad(test_mode), .p2c(pad_test_mode));
  (* keep *) sg13g2_IOPadIn       u_pad_scan_en          (.pad(scan_en), .p2c(pad_scan_en));

  // Core supply
  (* keep *) sg13g2_IOPadVdd      u_pad_vdd_south1 ();
  (* keep *) sg13g2_IOPadVdd      u_pad_vdd_east1 ();
  (* keep *) sg13g2_IOPadVdd      u_pad_vdd_north1 ();
  (* keep *) sg13g2_IOPadVdd      u_pad_vdd_north2 ();
  (* keep *) sg13g2_IOPadVss      u_pad_vss_south1 ();
  (* keep *) sg13g2_IOPadVss      u_pad_vss_east1 ();
  (* keep *) sg13g2_IOPadVss      u_pad_vss_north1 ();
  (* keep *) sg13g2_IOPadVss      u_pad_vss_north2 ();

  // IO supply
  (* keep *) sg13g2_IOPadIOVdd    u_pad_iovdd_west1 ();
  (* keep *) sg13g2_IOPadIOVdd    u_pad_iovdd_east1 ();
  (* keep *) sg13g2_IOPadIOVdd    u_pad_iovdd_east2 ();
  (* keep *) sg13g2_IOPadIOVdd    u_pad_iovdd_north1 ();
  (* keep *) sg13g2_IOPadIOVss    u_pad_iovss_west1 ();
  (* keep *) sg13g2_IOPadIOVss    u_pad_iovss_east1 ();
  (* keep *) sg13g2_IOPadIOVss    u_pad_iovss_east2 ();
  (* keep *) sg13g2_IOPadIOVss    u_pad_iovss_north1 ();
  (* keep *) sg13g2_IOPadIOVss    u_pad_iovss_north2 ();
  /* verilator lint_on PINMISSING */
  /* verilator lint_on ASSIGNIN */

endmodule
