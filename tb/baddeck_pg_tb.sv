// Top-level testbench of Baddeck-PG, one test per run (+test=NAME +seed=N)
`timescale 1ns/1ps

module baddeck_pg_tb;

  // Chip pins
  logic       core_clk = 1'b0;
  logic       vclk = 1'b0;
  logic       hclk = 1'b0;
  logic       rx_clk0 = 1'b0;
  logic       rx_clk1 = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic       start = 1'b0;
  logic [7:0] host_in_data = 8'h00;
  logic       host_in_valid = 1'b0;
  wire        host_in_ready;
  wire  [7:0] host_out_data;
  wire        host_out_valid;
  logic       host_out_ready = 1'b0;
  wire  [7:0] tx0_data;
  wire        tx0_strobe;
  wire        tx0_clk;
  wire  [7:0] tx1_data;
  wire        tx1_strobe;
  wire        tx1_clk;
  logic [7:0] rx_data [2] = '{8'h00, 8'h00};
  logic       rx_strobe [2] = '{1'b0, 1'b0};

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
    .rx0_data       (rx_data[0]),
    .rx0_strobe     (rx_strobe[0]),
    .rx_clk0        (rx_clk0),
    .rx1_data       (rx_data[1]),
    .rx1_strobe     (rx_strobe[1]),
    .rx_clk1        (rx_clk1),
    .core_clk       (core_clk),
    .vclk           (vclk),
    .hclk           (hclk),
    .start          (start),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en)
  );

  // Run settings
  string     test_name = "";
  int        seed = 1;
  real       core_period = 8.333;
  localparam real VCLK_PERIOD = 10.0;
  localparam int TAGS = 28;
  localparam real RX_PERIOD = 10.0;
  localparam real HCLK_PERIOD = 20.0;

  // Clocks, mutually asynchronous with offsets drawn for each run
  bit        vclk_enable = 1'b1;
  bit        rx_clock_enable [2] = '{1'b1, 1'b1};
  real       core_offset = 0.0;
  real       vclk_offset = 0.0;
  real       hclk_offset = 0.0;
  real       rx_offset [2] = '{0.0, 0.0};

  // Polls a condition on the bench's own state once per core_clk cycle
  `define UNTIL(condition) while (!(condition)) @(posedge core_clk)

  // The bench's state and steps. Verilator compiles class methods out of line, which
  // keeps the build short where module tasks would all be inlined into one process.
  class Bench;

    // Random numbers of the bench's own, so that a run repeats whatever the simulator seeds
    bit [31:0] random_state = 32'h2545_F491;

    function automatic bit [31:0] random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function automatic int random_range(int low, int high);
      return low + int'(random_word() % 32'(high - low + 1));
    endfunction

    function automatic real random_offset(real period);
      return period * real'(random_range(0, 999)) / 1000.0;
    endfunction

    function automatic int random_percent();
      return int'(random_word() % 32'd100);
    endfunction

    // Checks and verdict
    int        error_count = 0;
    string     first_error = "";
    string     step_name = "start";
    realtime   watchdog_limit = 1000000.0;

    function automatic void error(string text);
      error_count++;
      if (error_count == 1) begin
        first_error = text;
      end
      if (error_count <= 25) begin
        $display("ERROR at %0.1f ns in '%s': %s", $realtime, step_name, text);
      end
      if (error_count == 25) begin
        $display("further errors are not printed");
      end
    endfunction

    task automatic abort(string reason);
      $display("ERROR at %0.1f ns in '%s': %s", $realtime, step_name, reason);
      $display("%0d errors before this one", error_count);
      $display("BENCH FAIL");
      $finish;
    endtask

    task automatic finish_bench();
      if (error_count == 0) begin
        $display("all checks passed at %0.1f ns", $realtime);
        $display("BENCH PASS");
      end else begin
        $display("%0d errors, the first: %s", error_count, first_error);
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    task automatic step(string name);
      step_name = name;
      $display("%0.1f ns: %s", $realtime, name);
      if (error_count >= 25) begin
        abort("too many errors, stopping");
      end
    endtask

    function automatic void check(bit condition, string text);
      if (!condition) begin
        error(text);
      end
    endfunction

    task automatic core_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    task automatic wait_ns(real time_ns);
      #(time_ns);
    endtask

    `include "host_link.svh"
    `include "microcode.svh"
    `include "scoreboard.svh"
    `include "memory_device.svh"
    `include "common_steps.svh"
    `include "tests.svh"
    `include "programs.svh"

  endclass

  Bench bench = new();

  task automatic start_clocks();
    core_offset = bench.random_offset(core_period);
    vclk_offset = bench.random_offset(VCLK_PERIOD);
    hclk_offset = bench.random_offset(HCLK_PERIOD);
    rx_offset[0] = bench.random_offset(RX_PERIOD);
    rx_offset[1] = bench.random_offset(RX_PERIOD);
    $display("clock offsets: core_clk %0.3f, vclk %0.3f, hclk %0.3f, rx_clk0 %0.3f, rx_clk1 %0.3f ns",
             core_offset, vclk_offset, hclk_offset, rx_offset[0], rx_offset[1]);
    fork
      begin
        #(core_offset);
        forever begin
          core_clk = ~core_clk;
          #(core_period / 2.0);
        end
      end
      begin
        #(vclk_offset);
        forever begin
          if (vclk_enable || vclk) begin
            vclk = ~vclk;
          end
          #(VCLK_PERIOD / 2.0);
        end
      end
      begin
        #(hclk_offset);
        forever begin
          hclk = ~hclk;
          #(HCLK_PERIOD / 2.0);
        end
      end
      begin
        #(rx_offset[0]);
        forever begin
          if (rx_clock_enable[0] || rx_clk0) begin
            rx_clk0 = ~rx_clk0;
          end
          #(RX_PERIOD / 2.0);
        end
      end
      begin
        #(rx_offset[1]);
        forever begin
          if (rx_clock_enable[1] || rx_clk1) begin
            rx_clk1 = ~rx_clk1;
          end
          #(RX_PERIOD / 2.0);
        end
      end
    join_none
  endtask

  // Host link pins
  always @(posedge hclk) begin
    bench.host_edge(host_in_valid, host_in_ready);
    host_in_valid <= bench.host_valid_next;
    host_in_data <= bench.host_data_next;
  end

  always @(posedge hclk) begin
    if (bench.link_open) begin
      bench.link_check(rst_n, host_in_ready, host_out_valid);
    end
    if (host_out_valid && host_out_ready) begin
      bench.collect_byte(host_out_data);
    end
    host_out_ready <= bench.link_open && bench.random_percent() >= bench.host_out_stall_percent && !bench.host_out_hold;
  end

  // Device pins: replies launched at the falling edge of rx_clkN, vector words taken at the rising edge of txN_clk
  always @(negedge rx_clk0) begin
    bench.device_rx_byte(0);
    rx_data[0] = bench.reply_byte[0];
    rx_strobe[0] = bench.reply_strobe[0];
  end

  always @(negedge rx_clk1) begin
    bench.device_rx_byte(1);
    rx_data[1] = bench.reply_byte[1];
    rx_strobe[1] = bench.reply_strobe[1];
  end

  always @(posedge tx0_clk) begin
    bench.tx_edge(0, 1'b1);
    bench.device_tx_word(0, tx0_strobe, tx0_data);
  end

  always @(posedge tx1_clk) begin
    bench.tx_edge(1, 1'b1);
    bench.device_tx_word(1, tx1_strobe, tx1_data);
  end

  always @(negedge tx0_clk) bench.tx_edge(0, 1'b0);
  always @(negedge tx1_clk) bench.tx_edge(1, 1'b0);
  always @(tx0_data or tx0_strobe) bench.tx_change[0] = $realtime;
  always @(tx1_data or tx1_strobe) bench.tx_change[1] = $realtime;

  // Watchdog, on simulated time since the clocks never stop all at once
  initial begin
    forever begin
      #1000.0;
      if ($realtime > bench.watchdog_limit) begin
        bench.abort($sformatf("watchdog: the run did not finish by %0.0f ns", bench.watchdog_limit));
      end
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    bench.random_state = bench.random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (bench.random_state == 32'h0) begin
      bench.random_state = 32'h2545_F491;
    end
    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);

    // Power-on: rst_n is pulsed twice before the reset that the test releases. A simulator
    // resets a flop only on an edge of its reset or clock, and from a random start a reset
    // net can begin low (a reset synchronizer, or a lane held by a CONTROL bit) and never
    // fall. After two pulses every reset net has been released once, so the third reset
    // reaches flops on gated clocks too. The host link is ignored until the test releases it.
    #0.001;
    rst_n = 1'b0;
    start_clocks();
    repeat (2) begin
      #60.0;
      rst_n = 1'b1;
      #120.0;
      rst_n = 1'b0;
    end

    bench.run(test_name);
  end

endmodule
