// Asynchronous FIFO between two unrelated clocks. Both sides must enter reset together, and they may
// leave it in either order. Each side counts its own pointer in binary with a Gray copy and sees the
// other side's through a two-flop synchronizer, so full and empty are pessimistic. Entries have their
// own write-side clock gates, and the write side waits for a flag saying the read side is out of reset.
module async_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDRESS_BITS = 3,
  parameter int PEEK = 1,
  parameter bit REGISTERED_READY = 0,
  parameter bit REGISTERED_OUTPUT = 0
) (
  input  logic                  test_mode,
  input  logic                  write_clk,
  input  logic                  write_rst_n,
  input  logic                  write_valid,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  write_ready,
  output logic                  write_open,
  output logic [ADDRESS_BITS:0] write_level,
  input  logic                  read_clk,
  input  logic                  read_rst_n,
  output logic                  read_valid,
  output logic [PEEK*WIDTH-1:0] read_data,
  input  logic                  read_ready,
  output logic [ADDRESS_BITS:0] read_level
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic [ADDRESS_BITS:0] write_count;
  logic [ADDRESS_BITS:0] write_count_seen;
  logic [ADDRESS_BITS:0] read_count;
  logic [ADDRESS_BITS:0] read_count_seen;
  logic                  push;
  logic                  pop;
  logic                  read_up;
  logic [WIDTH-1:0]      storage [DEPTH];

  // Write side
  assign write_level = write_count - read_count_seen;
  assign push = write_valid && write_ready;

  // A registered ready is decided from the read pointer seen a cycle early,
  // which can only be behind. It may rise a cycle late but never overfills.
  if (REGISTERED_READY) begin : g_ready_register
    logic [ADDRESS_BITS:0] level_next;

    assign level_next = write_level + (ADDRESS_BITS + 1)'(push);

    always_ff @(posedge write_clk or negedge write_rst_n) begin
      if (!write_rst_n) begin
        write_ready <= 1'b0;
      end else begin
        write_ready <= write_open && !level_next[ADDRESS_BITS];
      end
    end
  end else begin : g_ready
    assign write_ready = write_open && !write_level[ADDRESS_BITS];
  end

  gray_count_sync #(
    .WIDTH (ADDRESS_BITS + 1)
  ) u_write_pointer (
    .test_mode         (test_mode),
    .source_clk        (write_clk),
    .source_rst_n      (write_rst_n),
    .increment         (push),
    .source_count      (write_count),
    .destination_clk   (read_clk),
    .destination_rst_n (read_rst_n),
    .destination_count (write_count_seen)
  );

  // Read side out of reset
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_up <= 1'b0;
    end else begin
      read_up <= 1'b1;
    end
  end

  sync_2ff u_open_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_up),
    .q     (write_open)
  );

  // Storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (write_clk),
      .enable      (push && write_count[ADDRESS_BITS-1:0] == ADDRESS_BITS'(i)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clk or negedge write_rst_n) begin
      if (!write_rst_n) begin
        entry <= '0;
      end else begin
        entry <= write_data;
      end
    end

    assign storage[i] = entry;
  end

  // Read side, with the head and the PEEK-1 entries after it
  logic                  head_valid;
  logic [PEEK*WIDTH-1:0] head_data;

  assign read_level = write_count_seen - read_count;
  assign head_valid = write_count_seen != read_count;

  for (genvar k = 0; k < PEEK; k++) begin : g_peek
    logic [ADDRESS_BITS-1:0] peek_address;

    assign peek_address = read_count[ADDRESS_BITS-1:0] + ADDRESS_BITS'(k);
    assign head_data[k*WIDTH +: WIDTH] = storage[peek_address];
  end

  // With REGISTERED_OUTPUT the head moves into an output register, which
  // read_level does not count, and the reader sees flops only.
  if (REGISTERED_OUTPUT) begin : g_output_register
    logic data_clk;

    assign pop = head_valid && (!read_valid || read_ready);

    always_ff @(posedge read_clk or negedge read_rst_n) begin
      if (!read_rst_n) begin
        read_valid <= 1'b0;
      end else if (!read_valid || read_ready) begin
        read_valid <= head_valid;
      end
    end

    clock_gate u_data_gate (
      .clk         (read_clk),
      .enable      (pop),
      .test_enable (test_mode),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk or negedge read_rst_n) begin
      if (!read_rst_n) begin
        read_data <= '0;
      end else begin
        read_data <= head_data;
      end
    end
  end else begin : g_output
    assign pop = head_valid && read_ready;
    assign read_valid = head_valid;
    assign read_data = head_data;
  end

  gray_count_sync #(
    .WIDTH (ADDRESS_BITS + 1)
  ) u_read_pointer (
    .test_mode         (test_mode),
    .source_clk        (read_clk),
    .source_rst_n      (read_rst_n),
    .increment         (pop),
    .source_count      (read_count),
    .destination_clk   (write_clk),
    .destination_rst_n (write_rst_n),
    .destination_count (read_count_seen)
  );

endmodule
