// Unit testbench of the checker
`timescale 1ns/1ps

module beat_checker_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.1665 clk = ~clk;

  logic        expected_write_valid;
  logic [63:0] expected_write_data;
  logic        expected_write_ready;
  logic [8:0]  expected_write_address;
  logic        check_valid;
  logic        check_timeout;
  logic        check_compare;
  logic [4:0]  check_tag;
  logic [2:0]  check_beat;
  logic [8:0]  check_address;
  logic [15:0] check_read_number;
  logic [3:0]  check_release;
  logic [31:0] check_data;
  logic        fail_record_valid;
  logic [63:0] fail_record;

  beat_checker dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_mode              (1'b0),
    .port                   (1'b1),
    .expected_write_valid   (expected_write_valid),
    .expected_write_data    (expected_write_data),
    .expected_write_ready   (expected_write_ready),
    .expected_write_address (expected_write_address),
    .check_valid            (check_valid),
    .check_timeout          (check_timeout),
    .check_compare          (check_compare),
    .check_tag              (check_tag),
    .check_beat             (check_beat),
    .check_address          (check_address),
    .check_read_number      (check_read_number),
    .check_release          (check_release),
    .check_data             (check_data),
    .fail_record_valid      (fail_record_valid),
    .fail_record            (fail_record)
  );

  longint cycle = 0;
  int     errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Reads in issue order, each with its expected words
  localparam int MAX_READS = 4096;

  int          read_beats [MAX_READS];
  bit          read_compare [MAX_READS];
  bit          read_lost [MAX_READS];
  int          read_base [MAX_READS];
  longint      read_written [MAX_READS];
  logic [63:0] read_expected [MAX_READS][8];
  logic [31:0] read_received [MAX_READS][8];
  int          reads_issued = 0;
  int          reads_written = 0;
  int          words_written = 0;
  int          reads_checked = 0;

  // Store as the bench sees it
  logic [63:0] store [512];
  int          write_pointer = 0;
  int          release_pointer = 0;
  int          release_pending = 0;

  // Writer state
  int  writing_beat = 0;
  int  write_percent = 100;
  int  refused = 0;
  int  full_seen = 0;
  bit  wrote = 0;

  // The checker's write queue and its registered ready, as the bench expects them
  int  queued = 0;
  bit  ready_expected = 0;
  bit  reading = 0;

  // Retire stream state. A read's replies come back long after its last
  // expected word was taken, and the word may still be queued for the store
  // for up to STORE_DELAY cycles.
  localparam int STORE_DELAY = 12;

  int  check_percent = 100;
  int  stream_read = -1;
  int  stream_beat = 0;
  int  pace = 0;

  typedef struct packed {
    longint      due;
    logic [31:0] data;
  } data_t;

  data_t       data_queue [$];
  logic [63:0] expected_records [$];
  int          records_seen = 0;
  int          mismatches = 0;
  int          timeouts = 0;

  function automatic logic [63:0] record(input int kind, input int beat, input int tag, input int number, input logic [31:0] data);
    return {4'd0, 1'b1, 3'(kind), 3'(beat), 5'(tag), 16'(number), data};
  endfunction

  // A new read: random expected words and replies, some failing
  task automatic new_read(input int beats, input bit compare, input bit lost, input int fail_percent);
    int r;
    logic [31:0] flip;
    r = reads_issued;
    reads_issued++;
    read_beats[r] = beats;
    read_compare[r] = compare;
    read_lost[r] = lost;
    for (int b = 0; b < beats; b++) begin
      read_expected[r][b] = {$urandom, $urandom};
      flip = ($urandom_range(0, 99) < fail_percent) ? 32'(1) << $urandom_range(0, 31) : 32'd0;
      read_received[r][b] = (read_expected[r][b][31:0] & read_expected[r][b][63:32]) | ($urandom & ~read_expected[r][b][63:32]);
      read_received[r][b] = read_received[r][b] ^ flip;
    end
  endtask

  // Expected writes, one word a cycle when the checker is ready
  task automatic observe_write();
    bit taken;
    taken = wrote && expected_write_ready;
    if (taken) begin
      store[write_pointer % 512] = expected_write_data;
      write_pointer++;
      words_written++;
      writing_beat++;
      if (writing_beat == read_beats[reads_written]) begin
        writing_beat = 0;
        read_written[reads_written] = cycle;
        reads_written++;
      end
    end else if (wrote) begin
      refused++;
    end
    wrote = 0;
    step_queue(taken);
  endtask

  task automatic drive_write();
    int r;
    expected_write_valid <= 1'b0;
    while (reads_written < reads_issued && !read_compare[reads_written]) begin
      read_base[reads_written] = write_pointer % 512;
      read_written[reads_written] = cycle;
      reads_written++;
    end
    if (reads_written >= reads_issued || $urandom_range(1, 100) > write_percent) begin
      return;
    end
    r = reads_written;
    if (writing_beat == 0) begin
      read_base[r] = write_pointer % 512;
    end
    expected_write_valid <= 1'b1;
    expected_write_data <= read_expected[r][writing_beat];
    wrote = 1;
  endtask

  // Ready and address against the pointers
  task automatic observe_status();
    bit store_full;
    store_full = write_pointer - release_pointer == 512;
    if (store_full) begin
      full_seen++;
    end
    reading = check_valid && check_compare && !check_timeout;
    if (expected_write_ready != ready_expected) begin
      fail($sformatf("write ready %0b with %0d words held and %0d queued", expected_write_ready,
                     write_pointer - release_pointer, queued));
    end
    if (store_full && expected_write_ready) begin
      fail("write ready with the store full");
    end
    if (expected_write_address != 9'(write_pointer % 512)) begin
      fail($sformatf("write address %0d, expected %0d", expected_write_address, write_pointer % 512));
    end
  endtask

  // A queued word goes to the store in every cycle without a read. Ready
  // for the next cycle needs a free place in the queue and in the store,
  // counting a word as taken whenever ready was high.
  task automatic step_queue(input bit taken);
    int stored;
    int queued_bound;
    int held_bound;
    stored = (queued > 0 && !reading) ? 1 : 0;
    queued_bound = queued + (ready_expected ? 1 : 0) - stored;
    held_bound = write_pointer - (taken ? 1 : 0) + (ready_expected ? 1 : 0) - (release_pointer + release_pending);
    queued = queued + (taken ? 1 : 0) - stored;
    ready_expected = queued_bound < 2 && held_bound < 512;
  endtask

  // Retire stream as the reorder buffer sends it, with its pacing
  task automatic drive_check();
    int r;
    logic [63:0] word;
    check_valid <= 1'b0;
    check_release <= '0;
    if (stream_read < 0) begin
      if (pace > 0) begin
        pace--;
        return;
      end
      if (reads_checked >= reads_written || cycle < read_written[reads_checked] + STORE_DELAY
          || $urandom_range(1, 100) > check_percent) begin
        return;
      end
      stream_read = reads_checked;
      stream_beat = 0;
    end
    r = stream_read;
    check_valid <= 1'b1;
    check_timeout <= read_lost[r];
    check_compare <= read_compare[r];
    check_tag <= 5'(r % 32);
    check_beat <= 3'(stream_beat);
    check_address <= 9'(read_base[r] + stream_beat);
    check_read_number <= 16'(r);
    if (read_lost[r]) begin
      check_release <= read_compare[r] ? 4'(read_beats[r]) : 4'd0;
      timeouts++;
      expected_records.push_back(record(2, 0, r % 32, r, 32'd0));
      data_queue.push_back({cycle + 2, $urandom});
      release_pending += read_compare[r] ? read_beats[r] : 0;
      pace = 2;
      stream_read = -1;
      reads_checked++;
      return;
    end
    data_queue.push_back({cycle + 2, read_received[r][stream_beat]});
    if (read_compare[r]) begin
      word = store[(read_base[r] + stream_beat) % 512];
      if (word != read_expected[r][stream_beat]) begin
        fail($sformatf("bench store out of step at read %0d", r));
      end
      if (((read_received[r][stream_beat] ^ word[31:0]) & word[63:32]) != 0) begin
        mismatches++;
        expected_records.push_back(record(1, stream_beat, r % 32, r, read_received[r][stream_beat]));
      end
    end
    if (stream_beat == read_beats[r] - 1) begin
      check_release <= read_compare[r] ? 4'(read_beats[r]) : 4'd0;
      release_pending += read_compare[r] ? read_beats[r] : 0;
      pace = 2 * read_beats[r];
      stream_read = -1;
      reads_checked++;
    end else begin
      stream_beat++;
    end
  endtask

  task automatic drive_data();
    check_data <= $urandom;
    if (data_queue.size() > 0 && data_queue[0].due == cycle) begin
      check_data <= data_queue[0].data;
      void'(data_queue.pop_front());
    end
  endtask

  task automatic observe_records();
    if (!fail_record_valid) begin
      return;
    end
    records_seen++;
    if (expected_records.size() == 0) begin
      fail($sformatf("record %016h not expected", fail_record));
      return;
    end
    if (fail_record != expected_records[0]) begin
      fail($sformatf("record %016h, expected %016h", fail_record, expected_records[0]));
    end
    void'(expected_records.pop_front());
  endtask

  // The bench drives in the middle of each cycle and looks at the write
  // handshake 1 ns later, once this cycle's inputs have settled.
  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;
      release_pointer += release_pending;
      release_pending = 0;
      observe_records();
      drive_write();
      drive_check();
      drive_data();
      #1;
      observe_status();
      observe_write();
    end
  end

  task automatic wait_done(input int limit);
    int waited;
    waited = 0;
    while ((reads_checked < reads_issued || stream_read >= 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    repeat (8) @(negedge clk);
    if (waited >= limit) begin
      fail($sformatf("%0d reads not checked", reads_issued - reads_checked));
    end
    if (expected_records.size() != 0) begin
      fail($sformatf("%0d records missing", expected_records.size()));
      expected_records.delete();
    end
  endtask

  initial begin
    expected_write_valid = 1'b0;
    expected_write_data = '0;
    check_valid = 1'b0;
    check_timeout = 1'b0;
    check_compare = 1'b0;
    check_tag = '0;
    check_beat = '0;
    check_address = '0;
    check_read_number = '0;
    check_release = '0;
    check_data = '0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Clean reads of every length, then failing beats and timeouts
    for (int beats = 1; beats <= 8; beats++) begin
      new_read(beats, 1, 0, 0);
    end
    wait_done(500);
    if (records_seen != 0) begin
      fail("records from clean reads");
    end
    for (int i = 0; i < 200; i++) begin
      new_read($urandom_range(1, 8), $urandom_range(0, 9) < 8, $urandom_range(0, 9) == 0, 30);
    end
    wait_done(20000);
    $display("mixed reads: %0d records, %0d mismatches, %0d timeouts", records_seen, mismatches, timeouts);

    // Fill the store: writes stop at 512 held words and resume on release
    check_percent = 0;
    for (int i = 0; i < 80; i++) begin
      new_read(8, 1, 0, 5);
    end
    repeat (700) @(negedge clk);
    if (write_pointer - release_pointer != 512 || full_seen == 0) begin
      fail($sformatf("%0d words held, expected 512", write_pointer - release_pointer));
    end
    check_percent = 100;
    wait_done(5000);

    // Writes and reads meeting in one cycle, at random rates
    write_percent = 60;
    check_percent = 70;
    for (int i = 0; i < 400; i++) begin
      new_read($urandom_range(1, 8), 1, $urandom_range(0, 19) == 0, 10);
    end
    wait_done(40000);
    if (refused == 0) begin
      fail("a write never met a read or a full store");
    end
    $display("store: %0d words written, %0d refused, full for %0d cycles", words_written, refused, full_seen);

    if (errors == 0 && records_seen > 100) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
