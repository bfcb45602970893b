// Checker of one port. Expected words from the sequencer wait in a two-word
// queue and reach the 512x64 store through registers at the macro's pins,
// where reads of the retire stream go first. Each beat is compared under
// its mask once its expected word is out, and a failing beat or a timeout
// becomes a fail record. The release pointer holds off writes over words
// that are not yet released.

module beat_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        port,
  input  logic        expected_write_valid,
  input  logic [63:0] expected_write_data,
  output logic        expected_write_ready,
  output logic [8:0]  expected_write_address,
  input  logic        check_valid,
  input  logic        check_timeout,
  input  logic        check_compare,
  input  logic [4:0]  check_tag,
  input  logic [2:0]  check_beat,
  input  logic [8:0]  check_address,
  input  logic [15:0] check_read_number,
  input  logic [3:0]  check_release,
  input  logic [31:0] check_data,
  output logic        fail_record_valid,
  output logic [63:0] fail_record
);

  // Store pointers, with a wrap bit to tell full from empty
  logic [9:0] write_pointer;
  logic [9:0] release_pointer;
  logic [9:0] write_pointer_next;
  logic [9:0] release_pointer_next;
  logic       store_read;
  logic       word_taken;
  logic       word_stored;
  logic [1:0] queued;
  logic [1:0] queued_bound;
  logic [9:0] held_bound;

  assign store_read = check_valid && check_compare && !check_timeout;
  assign word_taken = expected_write_valid && expected_write_ready;
  assign word_stored = queued != 2'd0 && !store_read;
  assign write_pointer_next = write_pointer + 10'(word_taken);
  assign release_pointer_next = check_valid ? release_pointer + 10'(check_release) : release_pointer;
  assign expected_write_address = write_pointer[8:0];

  // Ready is a register, and it counts a word as taken whenever it was high,
  // so that it does not wait for the sequencer's valid from across the die.
  // That costs a place only in a cycle with no word. The queue's second place
  // lets words come one a cycle, and be taken while a read holds the pins.
  assign queued_bound = queued + 2'(expected_write_ready) - 2'(word_stored);
  assign held_bound = write_pointer + 10'(expected_write_ready) - release_pointer_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      release_pointer <= '0;
      queued <= '0;
      expected_write_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      release_pointer <= release_pointer_next;
      queued <= queued + 2'(word_taken) - 2'(word_stored);
      expected_write_ready <= queued_bound < 2'd2 && held_bound < 10'd512;
    end
  end

  // Write queue
  logic        queue_tail;
  logic        queue_head;
  logic [63:0] queue_words [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_tail <= 1'b0;
      queue_head <= 1'b0;
    end else begin
      if (word_taken) begin
        queue_tail <= !queue_tail;
      end
      if (word_stored) begin
        queue_head <= !queue_head;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_queue
    logic        word_clock;
    logic [63:0] word;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_taken && queue_tail == 1'(i)),
      .test_enable (test_mode),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= expected_write_data;
      end
    end

    assign queue_words[i] = word;
  end

  // Macro pins, a read or the oldest queued word
  logic        pin_enable;
  logic        pin_write;
  logic [8:0]  pin_address;
  logic [63:0] pin_data;
  logic [8:0]  store_pointer;
  logic        pin_data_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_enable <= 1'b0;
      pin_write <= 1'b0;
      pin_address <= '0;
      store_pointer <= '0;
    end else begin
      pin_enable <= store_read || word_stored;
      pin_write <= !store_read;
      pin_address <= store_read ? check_address : store_pointer;
      if (word_stored) begin
        store_pointer <= store_pointer + 1'b1;
      end
    end
  end

  clock_gate u_pin_data_gate (
    .clk         (clk),
    .enable      (word_stored),
    .test_enable (test_mode),
    .gated_clk   (pin_data_clock)
  );

  always_ff @(posedge pin_data_clock or negedge rst_n) begin
    if (!rst_n) begin
      pin_data <= '0;
    end else begin
      pin_data <= queue_words[queue_head];
    end
  end

  logic [63:0] expected;

  sram_512x64 u_expected (
    .clk        (clk),
    .enable     (pin_enable),
    .write      (pin_write),
    .address    (pin_address),
    .write_data (pin_data),
    .read_data  (expected)
  );

  // Check details wait three cycles for the expected word, and check_data,
  // which comes two cycles after check_valid, is registered once to meet it
  logic        first_valid;
  logic        first_timeout;
  logic [4:0]  first_tag;
  logic [2:0]  first_beat;
  logic [15:0] first_read_number;
  logic        second_valid;
  logic        second_timeout;
  logic [4:0]  second_tag;
  logic [2:0]  second_beat;
  logic [15:0] second_read_number;
  logic        third_valid;
  logic        third_timeout;
  logic [4:0]  third_tag;
  logic [2:0]  third_beat;
  logic [15:0] third_read_number;
  logic [31:0] third_data;
  logic        first_clock;
  logic        second_clock;
  logic        third_clock;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (check_valid),
    .test_enable (test_mode),
    .gated_clk   (first_clock)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_valid),
    .test_enable (test_mode),
    .gated_clk   (second_clock)
  );

  clock_gate u_third_gate (
    .clk         (clk),
    .enable      (second_valid),
    .test_enable (test_mode),
    .gated_clk   (third_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      third_valid <= 1'b0;
    end else begin
      first_valid <= store_read || (check_valid && check_timeout);
      second_valid <= first_valid;
      third_valid <= second_valid;
    end
  end

  always_ff @(posedge first_clock or negedge rst_n) begin
    if (!rst_n) begin
      first_timeout <= 1'b0;
      first_tag <= '0;
      first_beat <= '0;
      first_read_number <= '0;
    end else begin
      first_timeout <= check_timeout;
      first_tag <= check_tag;
      first_beat <= check_beat;
      first_read_number <= check_read_number;
    end
  end

  always_ff @(posedge second_clock or negedge rst_n) begin
    if (!rst_n) begin
      second_timeout <= 1'b0;
      second_tag <= '0;
      second_beat <= '0;
      second_read_number <= '0;
    end else begin
      second_timeout <= first_timeout;
      second_tag <= first_tag;
      second_beat <= first_beat;
      second_read_number <= first_read_number;
    end
  end

  always_ff @(posedge third_clock or negedge rst_n) begin
    if (!rst_n) begin
      third_timeout <= 1'b0;
      third_tag <= '0;
      third_beat <= '0;
      third_read_number <= '0;
      third_data <= '0;
    end else begin
      third_timeout <= second_timeout;
      third_tag <= second_tag;
      third_beat <= second_beat;
      third_read_number <= second_read_number;
      third_data <= check_data;
    end
  end

  // Masked compare and fail record
  logic        mismatch;
  logic        failed;
  logic        record_timeout;
  logic [2:0]  record_beat;
  logic [4:0]  record_tag;
  logic [15:0] record_read_number;
  logic [31:0] record_data;
  logic        record_clock;

  assign mismatch = |((third_data ^ expected[31:0]) & expected[63:32]);
  assign failed = third_valid && (third_timeout || mismatch);

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (failed),
    .test_enable (test_mode),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_record_valid <= 1'b0;
    end else begin
      fail_record_valid <= failed;
    end
  end

  always_ff @(posedge record_clock or negedge rst_n) begin
    if (!rst_n) begin
      record_timeout <= 1'b0;
      record_beat <= '0;
      record_tag <= '0;
      record_read_number <= '0;
      record_data <= '0;
    end else begin
      record_timeout <= third_timeout;
      record_beat <= third_beat;
      record_tag <= third_tag;
      record_read_number <= third_read_number;
      record_data <= third_timeout ? 32'd0 : third_data;
    end
  end

  // Kind 1 is a mismatch and kind 2 a timeout
  assign fail_record = {4'd0, port, 1'b0, record_timeout, !record_timeout, record_beat, record_tag, record_read_number, record_data};

endmodule
