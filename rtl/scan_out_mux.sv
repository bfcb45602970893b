// Scan outputs take over the host output pins in test mode.
// The multiplexers are kit cells, so that synthesis keeps them while scan_out is still tied low and
// the chain stitching after placement can connect each chain's last register to A1.
module scan_out_mux (
  input  logic       test_mode,
  input  logic [7:0] scan_out,
  input  logic [7:0] function_data,
  output logic [7:0] pin_data
);

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    (* keep *) sg13g2_mux2_1 u_cell (
      .A0 (function_data[bit_index]),
      .A1 (scan_out[bit_index]),
      .S  (test_mode),
      .X  (pin_data[bit_index])
    );
  end

endmodule
