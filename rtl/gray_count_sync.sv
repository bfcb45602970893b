// Counter in one clock domain, read as a binary count in another through a Gray code
module gray_count_sync #(
  parameter int WIDTH = 4,
  parameter bit REGISTERED_OUTPUT = 0
) (
  input  logic             test_mode,
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             increment,
  output logic [WIDTH-1:0] source_count,
  input  logic             destination_clk,
  input  logic             destination_rst_n,
  output logic [WIDTH-1:0] destination_count
);

  logic             count_clk;
  logic [WIDTH-1:0] next_count;
  logic [WIDTH-1:0] source_gray;
  logic [WIDTH-1:0] synced_gray;

  // Count and Gray copy
  clock_gate u_count_gate (
    .clk         (source_clk),
    .enable      (increment),
    .test_enable (test_mode),
    .gated_clk   (count_clk)
  );

  assign next_count = source_count + 1'b1;

  always_ff @(posedge count_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      source_count <= '0;
      source_gray <= '0;
    end else begin
      source_count <= next_count;
      source_gray <= next_count ^ (next_count >> 1);
    end
  end

  // Crossing
  sync_2ff #(
    .WIDTH (WIDTH)
  ) u_sync (
    .clk   (destination_clk),
    .rst_n (destination_rst_n),
    .d     (source_gray),
    .q     (synced_gray)
  );

  // Gray to binary, registered once more for a count that leaves the unit
  logic [WIDTH-1:0] synced_count;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      synced_count[i] = ^(synced_gray >> i);
    end
  end

  if (REGISTERED_OUTPUT) begin : g_output_register
    always_ff @(posedge destination_clk or negedge destination_rst_n) begin
      if (!destination_rst_n) begin
        destination_count <= '0;
      end else begin
        destination_count <= synced_count;
      end
    end
  end else begin : g_output
    assign destination_count = synced_count;
  end

endmodule
