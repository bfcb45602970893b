// Scan outputs take over the host output pins in test mode
module scan_out_mux (
  input  logic       test_mode,
  input  logic [7:0] scan_out,
  input  logic [7:0] function_data,
  output logic [7:0] pin_data
);

  assign pin_data = test_mode ? scan_out : function_data;

endmodule
