// Host link pin registers and the two host FIFOs.
// Input bytes are registered at the pins and written into the input FIFO one hclk cycle later, so
// host_in_ready is decided a cycle ahead and keeps room for the byte in flight. Output bytes leave
// from a pin register that reloads from the output FIFO whenever it is empty or the host takes it.
module host_link (
  input  logic       hclk,
  input  logic       hclk_rst_n,
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       test_mode,
  input  logic [7:0] host_in_data,
  input  logic       host_in_valid,
  output logic       host_in_ready,
  output logic [7:0] host_out_data,
  output logic       host_out_valid,
  input  logic       host_out_ready,
  output logic [7:0] in_byte,
  output logic       in_byte_valid,
  input  logic       in_byte_ready,
  input  logic [7:0] out_byte,
  input  logic       out_byte_valid,
  output logic       out_byte_ready
);

  logic [7:0] pin_in_data;
  logic       pin_in_valid;
  logic       ready_sampled;
  logic       input_push;
  logic       input_open;
  logic [3:0] input_level;
  logic [4:0] input_committed;
  logic       output_valid;
  logic [7:0] output_data;
  logic       output_advance;

  // Input pins
  assign input_push = pin_in_valid && ready_sampled;
  assign input_committed = 5'(input_level) + 5'(input_push) + 5'(host_in_ready);

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      pin_in_data <= '0;
      pin_in_valid <= 1'b0;
      ready_sampled <= 1'b0;
      host_in_ready <= 1'b0;
    end else begin
      pin_in_data <= host_in_data;
      pin_in_valid <= host_in_valid;
      ready_sampled <= host_in_ready;
      host_in_ready <= input_open && input_committed <= 5'd7;
    end
  end

  // Input FIFO
  // The byte reaches host_ctrl from the FIFO's output register, which also
  // ends the hclk to core_clk path through the entries.
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(
    .WIDTH             (8),
    .ADDRESS_BITS      (3),
    .REGISTERED_OUTPUT (1)
  ) u_input_fifo (
    .test_mode   (test_mode),
    .write_clk   (hclk),
    .write_rst_n (hclk_rst_n),
    .write_valid (input_push),
    .write_data  (pin_in_data),
    .write_ready (),
    .write_open  (input_open),
    .write_level (input_level),
    .read_clk    (core_clk),
    .read_rst_n  (core_rst_n),
    .read_valid  (in_byte_valid),
    .read_data   (in_byte),
    .read_ready  (in_byte_ready),
    .read_level  ()
  );

  // Output FIFO
  async_fifo #(
    .WIDTH            (8),
    .ADDRESS_BITS     (3),
    .REGISTERED_READY (1)
  ) u_output_fifo (
    .test_mode   (test_mode),
    .write_clk   (core_clk),
    .write_rst_n (core_rst_n),
    .write_valid (out_byte_valid),
    .write_data  (out_byte),
    .write_ready (out_byte_ready),
    .write_open  (),
    .write_level (),
    .read_clk    (hclk),
    .read_rst_n  (hclk_rst_n),
    .read_valid  (output_valid),
    .read_data   (output_data),
    .read_ready  (output_advance),
    .read_level  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Output pins
  assign output_advance = !host_out_valid || host_out_ready;

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      host_out_valid <= 1'b0;
      host_out_data <= '0;
    end else if (output_advance) begin
      host_out_valid <= output_valid;
      if (output_valid) begin
        host_out_data <= output_data;
      end
    end
  end

endmodule
