// Record FIFO of one fail log source, one clock gate per entry
module fail_log_fifo #(
  parameter int DEPTH = 2,
  parameter int WIDTH = 60
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] head,
  output logic             overflow
);

  localparam int INDEX_WIDTH = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  typedef logic [INDEX_WIDTH-1:0] index_t;

  function automatic index_t next_index(index_t value);
    return (value == index_t'(DEPTH - 1)) ? '0 : value + 1'b1;
  endfunction

  logic [COUNT_WIDTH-1:0] count;
  index_t                 write_index;
  index_t                 read_index;
  logic                   full;
  logic                   accept;
  logic [WIDTH-1:0]       entries [DEPTH];

  // A full FIFO still takes a record in a cycle that pops one
  assign full = count == COUNT_WIDTH'(DEPTH);
  assign accept = push && (!full || pop);
  assign overflow = push && !accept;
  assign valid = count != '0;
  assign head = entries[read_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      write_index <= '0;
      read_index <= '0;
    end else begin
      count <= count + COUNT_WIDTH'(accept) - COUNT_WIDTH'(pop);
      if (accept) begin
        write_index <= next_index(write_index);
      end
      if (pop) begin
        read_index <= next_index(read_index);
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] value;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (accept && write_index == index_t'(i)),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= push_data;
      end
    end

    assign entries[i] = value;
  end

endmodule
