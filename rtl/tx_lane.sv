// Transmit lane: vector words cross from core_clk to vclk through a 16-entry FIFO and leave one per
// vclk cycle from launch registers beside the pads. A burst starts when four words are visible, when
// the burst's last word (continues clear) is in, or when a request word has waited 32 vclk cycles.
// A vclk cycle inside a burst with no word is an underrun. After a lane reset words are discarded
// until one carries the frame-start mark.
module tx_lane (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        vclk,
  input  logic        lane_rst_n,
  input  logic        test_mode,
  input  logic        tx_word_valid,
  input  logic [11:0] tx_word,
  output logic        tx_word_ready,
  output logic        lane_reset_core,
  output logic [5:0]  sent_count,
  output logic [15:0] underrun_count,
  output logic [7:0]  tx_data,
  output logic        tx_strobe,
  output logic        tx_clk
);

  localparam int REQUEST = 11;
  localparam int FRAME_START = 10;
  localparam int CONTINUES = 9;
  localparam int STROBE = 8;
  localparam int HELD_CYCLES = 32;

  logic        lane_open;
  logic        head_valid;
  logic [35:0] window;
  logic [11:0] head;
  logic [4:0]  level;
  logic        last_word_in;
  logic        may_start;
  logic        sending;
  logic        discarding;
  logic        underrun;
  logic        in_burst;
  logic        request_in;
  logic [4:0]  held_count;
  logic        held_start;
  logic        popped;
  logic        aligned;
  logic        forward_enable;
  logic        forward_clk;

  // Transmit FIFO
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(
    .WIDTH            (12),
    .ADDRESS_BITS     (4),
    .PEEK             (3),
    .REGISTERED_READY (1)
  ) u_fifo (
    .test_mode   (test_mode),
    .write_clk   (core_clk),
    .write_rst_n (core_rst_n),
    .write_valid (tx_word_valid),
    .write_data  (tx_word),
    .write_ready (tx_word_ready),
    .write_open  (lane_open),
    .write_level (),
    .read_clk    (vclk),
    .read_rst_n  (lane_rst_n),
    .read_valid  (head_valid),
    .read_data   (window),
    .read_ready  (sending || discarding),
    .read_level  (level)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Registered like tx_word_ready, which changes on the same edge
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_reset_core <= 1'b1;
    end else begin
      lane_reset_core <= !lane_open;
    end
  end

  // Burst start rule
  assign head = window[11:0];
  assign last_word_in = (level >= 5'd1 && !window[CONTINUES])
                     || (level >= 5'd2 && !window[12 + CONTINUES])
                     || (level >= 5'd3 && !window[24 + CONTINUES]);
  assign may_start = level >= 5'd4 || last_word_in;

  // Held request
  // A request word in a burst that has not started may have nothing behind it, as when a POLL
  // waits for its reply. Once a request word has waited HELD_CYCLES, the burst is opened through
  // in_burst. The count clears a cycle after a word leaves, from a register, to keep its load
  // off the start path.
  assign request_in = (level >= 5'd1 && window[REQUEST])
                   || (level >= 5'd2 && window[12 + REQUEST])
                   || (level >= 5'd3 && window[24 + REQUEST]);

  always_ff @(posedge vclk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      held_count <= '0;
      held_start <= 1'b0;
      popped <= 1'b0;
    end else begin
      popped <= sending || discarding;
      if (in_burst || popped || !request_in) begin
        held_count <= '0;
        held_start <= 1'b0;
      end else if (held_count == 5'(HELD_CYCLES - 1)) begin
        held_start <= 1'b1;
      end else begin
        held_count <= held_count + 1'b1;
      end
    end
  end

  // Word selection
  assign sending = in_burst ? head_valid : (aligned || head[FRAME_START]) && may_start;
  assign discarding = !aligned && head_valid && !head[FRAME_START];
  assign underrun = in_burst && !head_valid;

  // A held start follows HELD_CYCLES without a pop. A word that then leaves in the same
  // cycle can only start a burst that continues, and otherwise the head is still a word
  // that the lane may send.
  always_ff @(posedge vclk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      in_burst <= 1'b0;
      aligned <= 1'b0;
      forward_enable <= 1'b0;
    end else begin
      forward_enable <= 1'b1;
      if (sending) begin
        in_burst <= head[CONTINUES];
        aligned <= 1'b1;
      end else if (held_start) begin
        in_burst <= 1'b1;
      end
    end
  end

  // Launch registers
  always_ff @(posedge vclk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      tx_strobe <= 1'b0;
      tx_data <= '0;
    end else begin
      tx_strobe <= sending && head[STROBE];
      if (sending) begin
        tx_data <= head[7:0];
      end
    end
  end

  // Forwarded clock
  // vclk is gated first and inverted after, so the falling edge of tx_clk comes from the same vclk
  // edge that launches the data. The enable flop then changes only while the gate's latch is shut.
  clock_gate u_forward_gate (
    .clk         (vclk),
    .enable      (forward_enable),
    .test_enable (test_mode),
    .gated_clk   (forward_clk)
  );

  assign tx_clk = ~forward_clk;

  // Sent requests and underruns
  /* verilator lint_off PINCONNECTEMPTY */
  gray_count_sync #(
    .WIDTH             (6),
    .REGISTERED_OUTPUT (1)
  ) u_sent_count (
    .test_mode         (test_mode),
    .source_clk        (vclk),
    .source_rst_n      (lane_rst_n),
    .increment         (sending && head[REQUEST]),
    .source_count      (),
    .destination_clk   (core_clk),
    .destination_rst_n (core_rst_n),
    .destination_count (sent_count)
  );

  gray_count_sync #(
    .WIDTH             (16),
    .REGISTERED_OUTPUT (1)
  ) u_underrun_count (
    .test_mode         (test_mode),
    .source_clk        (vclk),
    .source_rst_n      (lane_rst_n),
    .increment         (underrun),
    .source_count      (),
    .destination_clk   (core_clk),
    .destination_rst_n (core_rst_n),
    .destination_count (underrun_count)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
