// Register file with one clock gate per entry and a shared write value
module rob_register_file #(
  parameter int ENTRIES = 32,
  parameter int WIDTH = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic [ENTRIES-1:0] write_enable,
  input  logic [WIDTH-1:0]   write_data,
  output logic [WIDTH-1:0]   entries [ENTRIES]
);

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] value;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_enable[i]),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= write_data;
      end
    end

    assign entries[i] = value;
  end

endmodule
