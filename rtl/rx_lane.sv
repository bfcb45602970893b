// Receive lane: bytes are captured at the pads on rx_clk and deframed into 32-bit beats, which cross
// to core_clk through an 8-entry FIFO as {tag, beat index, data}. A frame is a header byte
// {beats-1, tag} and four bytes per beat, byte 0 first, and the strobe falling inside it cuts it.
// Beats that find the FIFO full or its core side in reset, and cut frames, count as dropped.
module rx_lane (
  input  logic        rx_clk,
  input  logic        lane_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic [7:0]  rx_data,
  input  logic        rx_strobe,
  output logic        beat_valid,
  output logic [4:0]  beat_tag,
  output logic [2:0]  beat_index,
  output logic [31:0] beat_data,
  input  logic        beat_ready,
  output logic [15:0] dropped_count
);

  logic [7:0]  pin_data;
  logic        pin_strobe;
  logic        in_frame;
  logic [1:0]  byte_count;
  logic [2:0]  beat;
  logic [2:0]  last_beat;
  logic [4:0]  tag;
  logic [23:0] assembly;
  logic        header;
  logic        data_byte;
  logic        beat_done;
  logic        frame_cut;
  logic        fifo_ready;
  logic        assembly_clk;

  // Capture registers
  always_ff @(posedge rx_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      pin_data <= '0;
      pin_strobe <= 1'b0;
    end else begin
      pin_data <= rx_data;
      pin_strobe <= rx_strobe;
    end
  end

  // Deframer
  assign header = pin_strobe && !in_frame;
  assign data_byte = pin_strobe && in_frame;
  assign beat_done = data_byte && byte_count == 2'd3;
  assign frame_cut = !pin_strobe && in_frame;

  always_ff @(posedge rx_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      in_frame <= 1'b0;
      byte_count <= '0;
      beat <= '0;
      last_beat <= '0;
      tag <= '0;
    end else begin
      if (header) begin
        in_frame <= 1'b1;
        byte_count <= '0;
        beat <= '0;
        last_beat <= pin_data[7:5];
        tag <= pin_data[4:0];
      end

      if (data_byte) begin
        byte_count <= byte_count + 1'b1;
      end

      if (beat_done) begin
        beat <= beat + 1'b1;
        in_frame <= beat != last_beat;
      end

      if (frame_cut) begin
        in_frame <= 1'b0;
      end
    end
  end

  // Beat assembly
  clock_gate u_assembly_gate (
    .clk         (rx_clk),
    .enable      (data_byte),
    .test_enable (test_mode),
    .gated_clk   (assembly_clk)
  );

  always_ff @(posedge assembly_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      assembly <= '0;
    end else begin
      assembly <= {pin_data, assembly[23:8]};
    end
  end

  // Receive FIFO
  // The beat leaves through the FIFO's output register, so that the reorder
  // buffer sees flops only.
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(
    .WIDTH             (40),
    .ADDRESS_BITS      (3),
    .REGISTERED_OUTPUT (1)
  ) u_fifo (
    .test_mode   (test_mode),
    .write_clk   (rx_clk),
    .write_rst_n (lane_rst_n),
    .write_valid (beat_done),
    .write_data  ({tag, beat, pin_data, assembly}),
    .write_ready (fifo_ready),
    .write_open  (),
    .write_level (),
    .read_clk    (core_clk),
    .read_rst_n  (core_rst_n),
    .read_valid  (beat_valid),
    .read_data   ({beat_tag, beat_index, beat_data}),
    .read_ready  (beat_ready),
    .read_level  ()
  );

  // Dropped beats
  gray_count_sync #(
    .WIDTH             (16),
    .REGISTERED_OUTPUT (1)
  ) u_dropped_count (
    .test_mode         (test_mode),
    .source_clk        (rx_clk),
    .source_rst_n      (lane_rst_n),
    .increment         ((beat_done && !fifo_ready) || frame_cut),
    .source_count      (),
    .destination_clk   (core_clk),
    .destination_rst_n (core_rst_n),
    .destination_count (dropped_count)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
