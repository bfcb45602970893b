// Shared fail log. Records from the two checkers and the two reorder buffers
// wait in one small FIFO per source, and a round-robin arbiter writes one a
// cycle into the 512x64 log, a circular buffer that the host empties with
// pops. A pop takes the log's single port first, and a record that finds
// its FIFO or the log full is lost and counted.
module fail_log #(
  parameter int CHECK_DEPTH = 6,
  parameter int DROP_DEPTH = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [3:0]  record_valid,
  input  logic [63:0] record0,
  input  logic [63:0] record1,
  input  logic [63:0] record2,
  input  logic [63:0] record3,
  output logic [9:0]  log_count,
  output logic [15:0] log_lost,
  input  logic        log_lost_clear,
  input  logic        log_pop,
  output logic [63:0] log_pop_data
);

  // Source FIFOs. A checker can fail a whole read at one record a cycle.
  // Two 8-beat reads failing together on both ports leave nine records
  // waiting, at most five in one FIFO, and a sixth entry covers a pop during
  // the burst. Drop records come at most once per beat from the lane, and
  // two entries hold them. Bits 63:60 of a record are zero and are not stored.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] records [4];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  source_pop;
  logic [3:0]  source_valid;
  logic [3:0]  overflow;
  logic [59:0] heads [4];

  assign records[0] = record0;
  assign records[1] = record1;
  assign records[2] = record2;
  assign records[3] = record3;

  for (genvar s = 0; s < 4; s++) begin : g_source
    fail_log_fifo #(
      .DEPTH ((s % 2 == 0) ? CHECK_DEPTH : DROP_DEPTH),
      .WIDTH (60)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .push      (record_valid[s]),
      .push_data (records[s][59:0]),
      .pop       (source_pop[s]),
      .valid     (source_valid[s]),
      .head      (heads[s]),
      .overflow  (overflow[s])
    );
  end

  // Round-robin arbiter, starting after the last source served
  logic [1:0] last_source;
  logic [1:0] grant;
  logic       drain;

  always_comb begin
    grant = last_source;
    for (int step = 4; step >= 1; step--) begin
      if (source_valid[2'(last_source + 2'(step))]) begin
        grant = 2'(last_source + 2'(step));
      end
    end
  end

  assign drain = |source_valid && !log_pop;

  for (genvar s = 0; s < 4; s++) begin : g_pop
    assign source_pop[s] = drain && grant == 2'(s);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_source <= '0;
    end else if (drain) begin
      last_source <= grant;
    end
  end

  // Log pointers
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic       log_full;
  logic       log_write;

  assign log_full = log_count == 10'd512;
  assign log_write = drain && !log_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      log_count <= '0;
    end else begin
      if (log_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (log_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      log_count <= log_count + 10'(log_write) - 10'(log_pop);
    end
  end

  sram_512x64 u_log (
    .clk        (clk),
    .enable     (log_pop || log_write),
    .write      (!log_pop),
    .address    (log_pop ? read_pointer : write_pointer),
    .write_data ({4'd0, heads[grant]}),
    .read_data  (log_pop_data)
  );

  // Lost records, held at the maximum rather than wrapped
  logic [2:0]  lost_now;
  logic [16:0] lost_sum;
  logic        lost_clock;

  assign lost_now = 3'(overflow[0]) + 3'(overflow[1]) + 3'(overflow[2]) + 3'(overflow[3]) + 3'(drain && log_full);
  assign lost_sum = 17'(log_lost) + 17'(lost_now);

  clock_gate u_lost_gate (
    .clk         (clk),
    .enable      (log_lost_clear || lost_now != '0),
    .test_enable (test_mode),
    .gated_clk   (lost_clock)
  );

  always_ff @(posedge lost_clock or negedge rst_n) begin
    if (!rst_n) begin
      log_lost <= '0;
    end else if (log_lost_clear) begin
      log_lost <= 16'(lost_now);
    end else if (lost_sum[16]) begin
      log_lost <= 16'hFFFF;
    end else begin
      log_lost <= lost_sum[15:0];
    end
  end

endmodule
