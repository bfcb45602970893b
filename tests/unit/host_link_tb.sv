// Unit testbench for host_link
module host_link_tb;

  logic       hclk = 1'b0;
  logic       core_clk = 1'b0;
  logic       hclk_rst_n = 1'b1;
  logic       core_rst_n = 1'b1;
  logic       test_mode = 1'b0;
  logic [7:0] host_in_data = '0;
  logic       host_in_valid = 1'b0;
  logic       host_in_ready;
  logic [7:0] host_out_data;
  logic       host_out_valid;
  logic       host_out_ready = 1'b0;
  logic [7:0] in_byte;
  logic       in_byte_valid;
  logic       in_byte_ready = 1'b0;
  logic [7:0] out_byte = '0;
  logic       out_byte_valid = 1'b0;
  logic       out_byte_ready;

  int errors = 0;

  always #10 hclk = ~hclk;

  initial begin
    #3.7;
    forever #4.167 core_clk = ~core_clk;
  end

  host_link dut (
    .hclk           (hclk),
    .hclk_rst_n     (hclk_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .host_in_data   (host_in_data),
    .host_in_valid  (host_in_valid),
    .host_in_ready  (host_in_ready),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_out_ready (host_out_ready),
    .in_byte        (in_byte),
    .in_byte_valid  (in_byte_valid),
    .in_byte_ready  (in_byte_ready),
    .out_byte       (out_byte),
    .out_byte_valid (out_byte_valid),
    .out_byte_ready (out_byte_ready)
  );

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // Host side: bytes change 3 ns after hclk, within the pins' 9 ns input window
  int         host_send_percent = 100;
  int         host_take_percent = 100;
  int         host_to_send = 0;
  logic [7:0] host_next = 8'd0;
  logic [7:0] inbound [$];
  logic [7:0] outbound [$];
  int         ready_low_cycles = 0;
  int         out_idle_cycles = 0;
  bit         out_held = 1'b0;
  logic [7:0] out_held_data;

  always @(posedge hclk) begin
    bit in_moved;
    in_moved = host_in_valid && host_in_ready;
    if (in_moved) begin
      inbound.push_back(host_in_data);
      host_to_send--;
    end
    if (host_in_valid && !host_in_ready) begin
      ready_low_cycles++;
    end

    if (out_held && !(host_out_valid && host_out_data == out_held_data)) begin
      fail("host_out_valid or data changed before the host took the byte");
    end
    if (host_out_valid && host_out_ready) begin
      if (outbound.size() == 0) begin
        fail($sformatf("unexpected output byte %02h", host_out_data));
      end else begin
        logic [7:0] want;
        want = outbound.pop_front();
        if (host_out_data !== want) fail($sformatf("output byte %02h, expected %02h", host_out_data, want));
      end
    end
    out_held = host_out_valid && !host_out_ready;
    out_held_data = host_out_data;
    if (!host_out_valid && outbound.size() > 0) begin
      out_idle_cycles++;
    end

    #3;
    if (in_moved) begin
      host_in_valid = 1'b0;
    end
    if (!host_in_valid && host_to_send > 0 && $urandom_range(99) < host_send_percent) begin
      host_in_valid = 1'b1;
      host_in_data = host_next;
      host_next = host_next * 8'd5 + 8'd3;
    end
    host_out_ready = $urandom_range(99) < host_take_percent;
  end

  // Core side
  int         core_take_percent = 100;
  int         core_send_percent = 100;
  int         core_to_send = 0;
  logic [7:0] core_next = 8'h5A;

  always @(posedge core_clk) begin
    if (in_byte_valid && in_byte_ready) begin
      if (inbound.size() == 0) begin
        fail($sformatf("unexpected input byte %02h", in_byte));
      end else begin
        logic [7:0] want;
        want = inbound.pop_front();
        if (in_byte !== want) fail($sformatf("input byte %02h, expected %02h", in_byte, want));
      end
    end
    in_byte_ready <= $urandom_range(99) < core_take_percent;

    if (out_byte_valid && out_byte_ready) begin
      outbound.push_back(out_byte);
    end
    if (!out_byte_valid || out_byte_ready) begin
      if (core_to_send > 0 && $urandom_range(99) < core_send_percent) begin
        out_byte_valid <= 1'b1;
        out_byte <= core_next;
        core_next <= core_next * 8'd3 + 8'd7;
        core_to_send--;
      end else begin
        out_byte_valid <= 1'b0;
      end
    end
  end

  task automatic drain();
    while (host_to_send > 0 || core_to_send > 0 || out_byte_valid || inbound.size() > 0 || outbound.size() > 0) begin
      @(posedge hclk);
    end
    repeat (4) @(posedge hclk);
  endtask

  task automatic release_resets(input bit core_first);
    if (core_first) begin
      @(posedge core_clk) core_rst_n <= 1'b1;
      repeat (3) @(posedge hclk);
      if (host_in_ready) fail("host_in_ready high with the hclk side in reset");
      @(posedge hclk) hclk_rst_n <= 1'b1;
    end else begin
      @(posedge hclk) hclk_rst_n <= 1'b1;
      repeat (6) @(posedge hclk);
      if (host_in_ready) fail("host_in_ready high with the core side in reset");
      if (host_out_valid) fail("host_out_valid high with the core side in reset");
      @(posedge core_clk) core_rst_n <= 1'b1;
    end
  endtask

  initial begin
    void'($urandom(11));
    #0.5;
    hclk_rst_n = 1'b0;
    core_rst_n = 1'b0;

    // Release, hclk side first
    repeat (3) @(posedge hclk);
    if (host_in_ready) fail("host_in_ready high in reset");
    release_resets(1'b0);
    repeat (4) @(posedge hclk);
    if (!host_in_ready) fail("host_in_ready low after both sides left reset");

    // Full rate both ways
    host_to_send = 200;
    core_to_send = 200;
    ready_low_cycles = 0;
    out_idle_cycles = 0;
    drain();
    if (ready_low_cycles != 0) fail($sformatf("host_in_ready low for %0d cycles at full rate", ready_low_cycles));
    if (out_idle_cycles > 3) fail($sformatf("host_out_valid idle for %0d cycles at full rate", out_idle_cycles));

    // Random stalls on every side
    host_send_percent = 70;
    host_take_percent = 40;
    core_take_percent = 20;
    core_send_percent = 50;
    host_to_send = 400;
    core_to_send = 400;
    drain();

    // Output valid rises without the host's ready
    host_take_percent = 0;
    core_to_send = 3;
    repeat (12) @(posedge hclk);
    if (!host_out_valid) fail("host_out_valid waits for host_out_ready");
    host_take_percent = 100;
    drain();

    // Core side stopped: the input FIFO fills and holds the host off, with no byte lost. The
    // eight entries and the output register hold nine bytes.
    core_take_percent = 0;
    host_send_percent = 100;
    host_to_send = 20;
    repeat (40) @(posedge hclk);
    if (host_in_ready) fail("host_in_ready high with the input FIFO full");
    if (inbound.size() != 9) fail($sformatf("%0d bytes taken into the 8-entry FIFO and its output register", inbound.size()));
    core_take_percent = 100;
    drain();

    // Reset in mid-traffic, then the core side released first
    host_take_percent = 100;
    host_to_send = 100;
    core_to_send = 100;
    repeat (20) @(posedge hclk);
    hclk_rst_n <= 1'b0;
    core_rst_n <= 1'b0;
    #1;
    host_to_send = 0;
    core_to_send = 0;
    host_in_valid = 1'b0;
    out_byte_valid <= 1'b0;
    inbound.delete();
    outbound.delete();
    repeat (2) @(posedge hclk);
    if (host_in_ready) fail("host_in_ready high in reset");
    if (host_out_valid) fail("host_out_valid high in reset");
    release_resets(1'b1);

    // A byte offered in the first cycle that host_in_ready is high
    wait (host_in_ready);
    host_to_send = 1;
    host_in_valid = 1'b1;
    host_in_data = host_next;
    host_next = host_next * 8'd5 + 8'd3;
    core_to_send = 1;
    drain();
    host_to_send = 50;
    core_to_send = 50;
    drain();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #400us;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
