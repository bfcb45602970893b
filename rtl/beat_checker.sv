// Checker of one port. Expected words are written into the 512x64 store by
// the sequencer and read back for the retire stream, reads first. Two cycles
// later each beat is compared under its mask, and a failing beat or a timeout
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
  logic       store_full;
  logic       store_read;
  logic       store_write;

  assign store_full = write_pointer == {~release_pointer[9], release_pointer[8:0]};
  assign store_read = check_valid && check_compare && !check_timeout;
  assign expected_write_ready = !store_full && !store_read;
  assign store_write = expected_write_valid && expected_write_ready;
  assign expected_write_address = write_pointer[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      release_pointer <= '0;
    end else begin
      if (store_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (check_valid) begin
        release_pointer <= release_pointer + 10'(check_release);
      end
    end
  end

  logic [63:0] expected;

  sram_512x64 u_expected (
    .clk        (clk),
    .enable     (store_read || store_write),
    .write      (!store_read),
    .address    (store_read ? check_address : write_pointer[8:0]),
    .write_data (expected_write_data),
    .read_data  (expected)
  );

  // Check details wait two cycles for the store and check_data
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
  logic        first_clock;
  logic        second_clock;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= store_read || (check_valid && check_timeout);
      second_valid <= first_valid;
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

  // Masked compare and fail record
  logic        mismatch;
  logic        failed;
  logic        record_timeout;
  logic [2:0]  record_beat;
  logic [4:0]  record_tag;
  logic [15:0] record_read_number;
  logic [31:0] record_data;
  logic        record_clock;

  assign mismatch = |((check_data ^ expected[31:0]) & expected[63:32]);
  assign failed = second_valid && (second_timeout || mismatch);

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
      record_timeout <= second_timeout;
      record_beat <= second_beat;
      record_tag <= second_tag;
      record_read_number <= second_read_number;
      record_data <= second_timeout ? 32'd0 : check_data;
    end
  end

  // Kind 1 is a mismatch and kind 2 a timeout
  assign fail_record = {4'd0, port, 1'b0, record_timeout, !record_timeout, record_beat, record_tag, record_read_number, record_data};

endmodule
