// One port's part of the command buffer: half states, fill and run banks, and
// the word stream to its sequencer.
//
// Host words go to the fill half at write_pointer. The running half is read a
// word at a time through the bank arbiter, and a credit count of queued and
// in-flight words keeps the stream up to eight words ahead of the sequencer. A
// half is free once its last word has been read from the bank, and a committed
// half in the other bank follows without a strobe.
module cmd_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start_pulse,
  input  logic        request_valid,
  input  logic [3:0]  request_words,
  input  logic        request_bad_length,
  output logic [2:0]  request_status,
  input  logic        word_valid,
  output logic        fill_bank,
  output logic [7:0]  write_pointer,
  input  logic        commit_valid,
  output logic [2:0]  commit_status,
  output logic        read_request,
  output logic        run_bank,
  output logic [7:0]  read_pointer,
  input  logic        read_grant,
  input  logic        arrival_valid,
  input  logic [63:0] arrival_data,
  output logic        fetch_valid,
  output logic [63:0] fetch_data,
  input  logic        fetch_ready,
  output logic [1:0]  half_state_a,
  output logic [1:0]  half_state_b,
  output logic        discarding
);

  localparam logic [1:0] FREE      = 2'd0;
  localparam logic [1:0] FILLING   = 2'd1;
  localparam logic [1:0] COMMITTED = 2'd2;
  localparam logic [1:0] RUNNING   = 2'd3;

  localparam logic [2:0] STATUS_DONE       = 3'd0;
  localparam logic [2:0] STATUS_NO_HALF    = 3'd1;
  localparam logic [2:0] STATUS_NO_ROOM    = 3'd3;
  localparam logic [2:0] STATUS_DISCARDED  = 3'd4;
  localparam logic [2:0] STATUS_BAD_LENGTH = 3'd5;

  localparam int QUEUE_DEPTH = 8;

  logic [1:0] half_state [2];
  logic [8:0] half_words [2];

  // Fill side
  logic [1:0] fill_state;
  logic [8:0] fill_words;
  logic [9:0] words_after_request;
  logic       request_accepted;
  logic       request_rejected;
  logic       commit_accepted;

  assign fill_state = half_state[fill_bank];
  assign fill_words = (fill_state == FILLING) ? half_words[fill_bank] : 9'd0;
  assign words_after_request = {1'b0, fill_words} + {6'd0, request_words};

  always_comb begin
    if (discarding) begin
      request_status = STATUS_DISCARDED;
    end else if (fill_state[1]) begin
      request_status = STATUS_NO_HALF;
    end else if (request_bad_length) begin
      request_status = STATUS_BAD_LENGTH;
    end else if (words_after_request > 10'd256) begin
      request_status = STATUS_NO_ROOM;
    end else begin
      request_status = STATUS_DONE;
    end
  end

  always_comb begin
    if (discarding) begin
      commit_status = STATUS_DISCARDED;
    end else if (fill_state == FILLING) begin
      commit_status = STATUS_DONE;
    end else begin
      commit_status = STATUS_NO_HALF;
    end
  end

  assign request_accepted = request_valid & (request_status == STATUS_DONE);
  assign request_rejected = request_valid & (request_status != STATUS_DONE);
  assign commit_accepted = commit_valid & (commit_status == STATUS_DONE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarding <= 1'b0;
    end else if (request_rejected) begin
      discarding <= 1'b1;
    end else if (commit_valid) begin
      discarding <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
    end else if (commit_accepted) begin
      fill_bank <= ~fill_bank;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
    end else if (request_accepted & (fill_state == FREE)) begin
      write_pointer <= 8'd0;
    end else if (word_valid) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  // Run side
  logic       running;
  logic [1:0] next_state;
  logic       last_word;
  logic       half_done;
  logic       chain;
  logic       start;
  logic [3:0] credits;

  assign running = half_state[run_bank] == RUNNING;
  assign next_state = half_state[~run_bank];
  assign read_request = running & (credits != 4'(QUEUE_DEPTH));
  assign last_word = ({1'b0, read_pointer} + 9'd1) == half_words[run_bank];
  assign half_done = read_grant & last_word;
  assign chain = half_done & (next_state == COMMITTED);
  assign start = start_pulse & (half_state[run_bank] == COMMITTED);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_bank <= 1'b0;
    end else if (half_done) begin
      run_bank <= ~run_bank;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 8'd0;
    end else if (half_done) begin
      read_pointer <= 8'd0;
    end else if (read_grant) begin
      read_pointer <= read_pointer + 8'd1;
    end
  end

  // Half states
  // Fill events only meet free or filling halves and run events only committed
  // or running ones, so at most one event touches a half in any cycle.
  for (genvar bank = 0; bank < 2; bank++) begin : g_half
    logic filled;
    logic ran;

    assign filled = fill_bank == 1'(bank);
    assign ran = run_bank == 1'(bank);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half_state[bank] <= FREE;
      end else if (filled & request_accepted) begin
        half_state[bank] <= FILLING;
      end else if (filled & request_rejected & (fill_state == FILLING)) begin
        half_state[bank] <= FREE;
      end else if (filled & commit_accepted) begin
        half_state[bank] <= COMMITTED;
      end else if ((ran & start) | (~ran & chain)) begin
        half_state[bank] <= RUNNING;
      end else if (ran & half_done) begin
        half_state[bank] <= FREE;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half_words[bank] <= 9'd0;
      end else if (filled & request_accepted) begin
        half_words[bank] <= words_after_request[8:0];
      end
    end
  end

  assign half_state_a = half_state[0];
  assign half_state_b = half_state[1];

  // Word queue
  // Eight words cover a read's expected words while the other port shares the
  // bank, because each port then gets the bank only every other cycle.
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic        pop;
  logic [63:0] queue_word [QUEUE_DEPTH];

  assign fetch_valid = queue_write != queue_read;
  assign fetch_data = queue_word[queue_read[2:0]];
  assign pop = fetch_valid & fetch_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 4'd0;
    end else if (read_grant & ~pop) begin
      credits <= credits + 4'd1;
    end else if (pop & ~read_grant) begin
      credits <= credits - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 4'd0;
    end else if (arrival_valid) begin
      queue_write <= queue_write + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read <= 4'd0;
    end else if (pop) begin
      queue_read <= queue_read + 4'd1;
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic        entry_clk;
    logic [63:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (arrival_valid & (queue_write[2:0] == 3'(entry))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= 64'd0;
      end else begin
        stored <= arrival_data;
      end
    end

    assign queue_word[entry] = stored;
  end

endmodule
