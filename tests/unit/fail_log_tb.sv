// Unit testbench of the fail log
`timescale 1ns/1ps

module fail_log_tb;

  localparam int CHECK_DEPTH = 6;
  localparam int DROP_DEPTH = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.1665 clk = ~clk;

  logic [3:0]  record_valid;
  logic [63:0] records [4];
  logic [9:0]  log_count;
  logic [15:0] log_lost;
  logic        log_lost_clear;
  logic        log_pop;
  logic [63:0] log_pop_data;

  fail_log dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .record_valid   (record_valid),
    .record0        (records[0]),
    .record1        (records[1]),
    .record2        (records[2]),
    .record3        (records[3]),
    .log_count      (log_count),
    .log_lost       (log_lost),
    .log_lost_clear (log_lost_clear),
    .log_pop        (log_pop),
    .log_pop_data   (log_pop_data)
  );

  longint cycle = 0;
  int     errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Model of the FIFOs, the arbiter and the log
  logic [63:0] model_fifo [4][$];
  logic [63:0] model_log [$];
  int          model_last = 0;
  int          model_lost = 0;
  int          lost_before = 0;
  int          model_overflows = 0;
  int          max_fill [4];
  int          clears_with_loss = 0;
  int          pops_with_waiting = 0;
  int          pops_of_full_log = 0;

  typedef struct packed {
    longint      due;
    logic [63:0] data;
  } pop_t;

  pop_t pops [$];

  // Stimulus controls
  int checker_mode = 0;
  int read_one_in = 4;
  int fail_percent = 100;
  int drop_one_in = 0;
  bit flood = 0;
  int pop_one_in = 0;
  bit pop_greedy = 0;
  int clear_one_in = 0;
  int sequence_number [4];
  int read_left [4];
  int read_idle [4];
  longint last_drop [4];
  int written = 0;

  function automatic int depth(input int source);
    return (source % 2 == 0) ? CHECK_DEPTH : DROP_DEPTH;
  endfunction

  function automatic logic [63:0] make_record(input int source);
    logic [63:0] value;
    value = {$urandom, $urandom};
    value[63:60] = 4'd0;
    value[59] = 1'(source / 2);
    value[31:0] = {2'(source), 30'(sequence_number[source])};
    sequence_number[source]++;
    return value;
  endfunction

  // One cycle of the model, with the inputs the bench drives in it
  task automatic model_cycle(input logic [3:0] push, input logic [63:0] data [4], input bit pop, input bit clear);
    int grant;
    bit drain;
    int lost_now;
    lost_now = 0;
    grant = -1;
    for (int step = 1; step <= 4; step++) begin
      if (grant < 0 && model_fifo[(model_last + step) % 4].size() > 0) begin
        grant = (model_last + step) % 4;
      end
    end
    drain = grant >= 0 && !pop;
    if (pop && grant >= 0) begin
      pops_with_waiting++;
      if (model_log.size() == 512) begin
        pops_of_full_log++;
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (push[s] && model_fifo[s].size() == depth(s) && !(drain && grant == s)) begin
        lost_now++;
        model_overflows++;
      end
    end
    if (drain) begin
      if (model_log.size() == 512) begin
        lost_now++;
      end else begin
        model_log.push_back(model_fifo[grant][0]);
        written++;
      end
      void'(model_fifo[grant].pop_front());
      model_last = grant;
    end
    for (int s = 0; s < 4; s++) begin
      if (push[s] && model_fifo[s].size() < depth(s)) begin
        model_fifo[s].push_back(data[s]);
      end
      if (model_fifo[s].size() > max_fill[s]) begin
        max_fill[s] = model_fifo[s].size();
      end
    end
    if (pop) begin
      pops.push_back({cycle + 2, model_log[0]});
      void'(model_log.pop_front());
    end
    if (clear) begin
      clears_with_loss += lost_now > 0 ? 1 : 0;
      model_lost = lost_now;
    end else begin
      model_lost = model_lost + lost_now > 65535 ? 65535 : model_lost + lost_now;
    end
  endtask

  // Checker sources retire reads as the reorder buffer does: n checks in
  // consecutive cycles and the next read 2n + 2 cycles after the first
  // check. Mode 1 is 8-beat reads on both ports in step, mode 2 reads of
  // random length at random times. Drop sources follow the lane, at most one
  // record every four cycles.
  function automatic logic [3:0] source_push();
    logic [3:0] push;
    int n;
    push = 4'b0000;
    for (int s = 0; s < 4; s += 2) begin
      if (read_left[s] > 0) begin
        push[s] = $urandom_range(1, 100) <= fail_percent;
        read_left[s]--;
      end else if (read_idle[s] > 0) begin
        read_idle[s]--;
      end else if (checker_mode == 1 || (checker_mode == 2 && $urandom_range(1, read_one_in) == 1)) begin
        n = checker_mode == 1 ? 8 : $urandom_range(1, 8);
        push[s] = $urandom_range(1, 100) <= fail_percent;
        read_left[s] = n - 1;
        read_idle[s] = n + 2;
      end
    end
    for (int s = 1; s < 4; s += 2) begin
      if (drop_one_in > 0 && cycle - last_drop[s] >= 4 && $urandom_range(1, drop_one_in) == 1) begin
        push[s] = 1'b1;
        last_drop[s] = cycle;
      end
    end
    if (flood) begin
      push = 4'b1111;
    end
    return push;
  endfunction

  logic [3:0]  push;
  logic [63:0] data [4];
  bit          pop;
  bit          clear;

  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;

      // Outputs of this cycle
      if (32'(log_count) != model_log.size()) begin
        fail($sformatf("log count %0d, expected %0d", log_count, model_log.size()));
      end
      if (32'(log_lost) != model_lost) begin
        fail($sformatf("lost count %0d, expected %0d", log_lost, model_lost));
      end
      if (pops.size() > 0 && pops[0].due == cycle) begin
        if (log_pop_data != pops[0].data) begin
          fail($sformatf("popped %016h, expected %016h", log_pop_data, pops[0].data));
        end
        void'(pops.pop_front());
      end

      // Inputs for this cycle
      push = source_push();
      for (int s = 0; s < 4; s++) begin
        data[s] = push[s] ? make_record(s) : {$urandom, $urandom};
      end
      pop = model_log.size() > 0 && (pop_greedy || (pop_one_in > 0 && $urandom_range(1, pop_one_in) == 1));
      clear = clear_one_in > 0 && $urandom_range(1, clear_one_in) == 1;
      model_cycle(push, data, pop, clear);
      record_valid <= push;
      for (int s = 0; s < 4; s++) begin
        records[s] <= data[s];
      end
      log_pop <= pop;
      log_lost_clear <= clear;
    end
  end

  task automatic drain_log();
    int saved_mode;
    int saved_drops;
    saved_mode = checker_mode;
    saved_drops = drop_one_in;
    checker_mode = 0;
    drop_one_in = 0;
    flood = 0;
    pop_greedy = 1;
    while (model_log.size() > 0 || model_fifo[0].size() + model_fifo[1].size() + model_fifo[2].size() + model_fifo[3].size() > 0 || read_left[0] + read_left[2] > 0) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    pop_greedy = 0;
    checker_mode = saved_mode;
    drop_one_in = saved_drops;
    for (int s = 0; s < 4; s++) begin
      read_idle[s] = 0;
    end
  endtask

  task automatic run_windows(input int windows, input int length);
    for (int w = 0; w < windows; w++) begin
      repeat (length) @(negedge clk);
      drain_log();
    end
  endtask

  initial begin
    record_valid = '0;
    log_pop = 1'b0;
    log_lost_clear = 1'b0;
    for (int s = 0; s < 4; s++) begin
      records[s] = '0;
      sequence_number[s] = 0;
      max_fill[s] = 0;
      read_left[s] = 0;
      read_idle[s] = s;
      last_drop[s] = -10;
    end
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Mismatches and drops from both ports, read by the host as they come
    checker_mode = 2;
    read_one_in = 20;
    fail_percent = 30;
    drop_one_in = 40;
    pop_one_in = 19;
    run_windows(5, 2000);
    if (model_lost != 0) begin
      fail($sformatf("%0d records lost in ordinary traffic", model_lost));
    end
    $display("ordinary traffic: %0d records written, FIFO fill at most %0d %0d %0d %0d", written, max_fill[0], max_fill[1], max_fill[2], max_fill[3]);

    // Both checkers failing every beat of 8-beat reads in step, until the
    // log is nearly full: nothing may be lost
    checker_mode = 1;
    drop_one_in = 0;
    fail_percent = 100;
    pop_one_in = 0;
    run_windows(4, 530);
    if (model_lost != 0) begin
      fail($sformatf("%0d records lost in 8-beat bursts", model_lost));
    end
    $display("8-beat bursts on both ports: FIFO fill at most %0d %0d", max_fill[0], max_fill[2]);

    // Reads of random length failing every beat, with host pops; this may
    // lose a record now and then when pops meet bursts of both ports
    checker_mode = 2;
    read_one_in = 2;
    pop_one_in = 24;
    run_windows(10, 500);
    $display("random bursts with pops: %0d records lost", model_lost);

    // Full log: new records are lost and counted, a clear restarts the count
    checker_mode = 0;
    lost_before = model_lost;
    flood = 1;
    pop_one_in = 0;
    repeat (400) @(negedge clk);
    flood = 0;
    checker_mode = 2;
    drop_one_in = 5;
    repeat (600) @(negedge clk);
    if (model_log.size() != 512 || model_lost == lost_before) begin
      fail("log did not fill");
    end
    clear_one_in = 50;
    repeat (500) @(negedge clk);
    clear_one_in = 0;
    $display("full log: %0d lost since the last clear", model_lost);
    checker_mode = 0;
    drop_one_in = 0;
    drain_log();

    // Pops every cycle starve the arbiter, so the FIFOs overflow
    flood = 1;
    pop_greedy = 1;
    repeat (400) @(negedge clk);
    pop_greedy = 0;
    if (model_overflows == 0) begin
      fail("no FIFO overflow while popping");
    end
    drain_log();

    // The lost count holds at its maximum
    flood = 1;
    repeat (17000) @(negedge clk);
    if (log_lost != 16'hFFFF) begin
      fail("lost count not held at its maximum");
    end
    clear_one_in = 1;
    repeat (3) @(negedge clk);
    clear_one_in = 0;
    drain_log();
    $display("saturation: lost count held at 0xFFFF, then cleared");

    // The cycle model above decides these meets, so each must have happened
    $display("same-cycle meets: %0d clears with a loss, %0d pops with a record waiting, %0d of them from a full log",
             clears_with_loss, pops_with_waiting, pops_of_full_log);
    if (clears_with_loss == 0 || pops_with_waiting == 0 || pops_of_full_log == 0) begin
      fail("a clear or a pop never met a record in the same cycle");
    end

    if (errors == 0 && written > 2000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
