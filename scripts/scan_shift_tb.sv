// Scan shift testbench on the gate netlist, every chain at 25 MHz from its own clock pin
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_CYCLES = 500;

  // Clocks in the order core_clk, vclk, rx_clk0, rx_clk1, hclk
  localparam int CLOCKS = 5;
  localparam int CHAIN_CLOCK[CHAINS] = '{0, 0, 0, 0, 1, 2, 3, 4};
  localparam string CLOCK_NAME[CLOCKS] = '{"core_clk", "vclk", "rx_clk0", "rx_clk1", "hclk"};

  logic [CLOCKS-1:0] clocks = '0;
  logic [7:0] host_in_data = '0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst_n = 1'b0;

  wire [7:0] host_out_data;
  wire host_in_ready, host_out_valid;
  wire [7:0] tx0_data, tx1_data;
  wire tx0_strobe, tx1_strobe, tx0_clk, tx1_clk;

  baddeck_pg dut (
    .host_in_data   (host_in_data),
    .host_in_valid  (1'b0),
    .host_in_ready  (host_in_ready),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_out_ready (1'b0),
    .tx0_data       (tx0_data),
    .tx0_strobe     (tx0_strobe),
    .tx0_clk        (tx0_clk),
    .tx1_data       (tx1_data),
    .tx1_strobe     (tx1_strobe),
    .tx1_clk        (tx1_clk),
    .rx0_data       (8'd0),
    .rx0_strobe     (1'b0),
    .rx_clk0        (clocks[2]),
    .rx1_data       (8'd0),
    .rx1_strobe     (1'b0),
    .rx_clk1        (clocks[3]),
    .core_clk       (clocks[0]),
    .vclk           (clocks[1]),
    .hclk           (clocks[4]),
    .start          (1'b0),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en)
  );

  // Chain lengths
  int length[CHAINS];
  int cycles;

  initial begin
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] <= 0) begin
        $fatal(1, "scan shift: no length for chain %0d", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = longest + EXTRA_CYCLES;
  end

  // Shift mode
  // The pins settle before the first clock edge. Each domain gets its own
  // phase, since the tester gives the clocks no fixed relation.
  initial begin
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
  end

  for (genvar clock = 0; clock < CLOCKS; clock++) begin : g_clock
    initial begin
      #(50 + 7 * clock);
      forever #20 clocks[clock] = ~clocks[clock];
    end
  end

  // Shift and compare
  // Data changes on the falling edge, half a period from the capture edge.
  // The bit applied before rising edge n must leave the chain before rising
  // edge n + length.
  int mismatches[CHAINS];
  int first_mismatch[CHAINS];
  int finished = 0;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    initial begin
      bit sent[$];
      logic [31:0] lfsr = 32'h1 + 32'h9e3779b9 * chain;

      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      #1;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        @(negedge clocks[CHAIN_CLOCK[chain]]);
        if (cycle >= length[chain]) begin
          if (host_out_data[chain] !== sent[cycle - length[chain]]) begin
            if (mismatches[chain] == 0) first_mismatch[chain] = cycle;
            mismatches[chain]++;
          end
        end
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        sent.push_back(lfsr[0]);
        host_in_data[chain] = lfsr[0];
      end
      finished++;
    end
  end

  // Result
  initial begin
    int failed = 0;
    #2;
    wait (finished == CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d  %-8s  length %5d  PASS  %0d bits compared", chain, CLOCK_NAME[CHAIN_CLOCK[chain]],
                 length[chain], cycles - length[chain]);
      end else begin
        $display("chain %0d  %-8s  length %5d  FAIL  %0d of %0d bits wrong, first at shift %0d", chain,
                 CLOCK_NAME[CHAIN_CLOCK[chain]], length[chain], mismatches[chain], cycles - length[chain],
                 first_mismatch[chain]);
        failed++;
      end
    end
    if (failed) begin
      $display("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("scan shift: PASS, %0d chains, %0d shifts each", CHAINS, cycles);
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $fatal(1, "scan shift: FAIL, timeout");
  end

endmodule
