// Chain of kit delay cells
module delay_line #(
  parameter int STAGES = 6
) (
  input  logic in,
  output logic out
);

  logic [STAGES:0] tap;

  assign tap[0] = in;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    (* keep *) sg13g2_dlygate4sd3_1 u_cell (
      .A (tap[i]),
      .X (tap[i+1])
    );
  end

  assign out = tap[STAGES];

endmodule
