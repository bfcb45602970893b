// Sequencer: runs one port's commands through their microcode programs, one
// vector word per cycle.
//
// The store takes two cycles from address to instruction, so the first two
// words of each program are copied into registers after reset and the next
// header is taken while the current command runs. The next command can then
// start in the cycle of the current one's last word, and a JUMP in a program's
// second word costs nothing. A read takes a tag no later than its first
// instruction and writes its expected words to the checker while its first
// words go out, keeping a copy for source 3 and for a branch back to its first
// word, which reads again under a new tag. Until the last expected word is
// written, the read holds its request word and its source 3 words, and until
// its last beat word is in from the stream, the fourth word of a new burst.
module sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        fetch_valid,
  input  logic [63:0] fetch_data,
  output logic        fetch_ready,
  input  logic        ucode_write,
  input  logic        ucode_read,
  input  logic [7:0]  ucode_address,
  input  logic [31:0] ucode_write_data,
  output logic [31:0] ucode_read_data,
  output logic        tx_word_valid,
  output logic [11:0] tx_word,
  input  logic        tx_word_ready,
  input  logic        tx_lane_reset,
  input  logic        tag_available,
  input  logic [4:0]  free_tag,
  output logic        issue_valid,
  output logic [2:0]  issue_beats,
  output logic        issue_poll,
  output logic        issue_compare,
  output logic [8:0]  issue_expected_base,
  output logic [15:0] issue_read_number,
  output logic        expected_write_valid,
  output logic [63:0] expected_write_data,
  input  logic        expected_write_ready,
  input  logic [8:0]  expected_write_address,
  input  logic        poll_result_valid,
  input  logic        poll_result_match,
  input  logic        poll_result_timeout,
  output logic        poll_result_ack
);

  localparam logic [3:0] OP_END  = 4'd0;
  localparam logic [3:0] OP_EMIT = 4'd1;
  localparam logic [3:0] OP_JUMP = 4'd2;
  localparam logic [3:0] OP_POLL = 4'd3;
  localparam logic [3:0] OP_WAIT = 4'd4;

  localparam logic [3:0] SOURCE_IMMEDIATE = 4'd0;
  localparam logic [3:0] SOURCE_TAG       = 4'd1;
  localparam logic [3:0] SOURCE_ADDRESS   = 4'd2;
  localparam logic [3:0] SOURCE_BEAT_DATA = 4'd3;
  localparam logic [3:0] SOURCE_OPCODE    = 4'd4;
  localparam logic [3:0] SOURCE_BEATS     = 4'd5;

  // Microcode store
  // The host path has no registers of its own, because it is used while the
  // port reset holds every register of the engine.
  logic        engine_read;
  logic [7:0]  engine_address;
  logic        host_access;
  logic [31:0] store_data;

  assign host_access = ucode_write | ucode_read;

  sram_256x32 u_microcode (
    .clk        (clk),
    .enable     (host_access | engine_read),
    .write      (ucode_write),
    .address    (host_access ? ucode_address : engine_address),
    .write_data (ucode_write_data),
    .read_data  (store_data)
  );

  assign ucode_read_data = store_data;

  // First two words of each program, read once after reset
  // Instructions are kept without bits 17:16, which no instruction uses. Of the
  // second word we keep only whether it is an END, and the target if it is a
  // JUMP, so that a start reads the target in place of the JUMP. A JUMP back to
  // the program's first word is left to run, because it issues a read again.
  logic [3:0]  init_step;
  logic        init_done;
  logic [29:0] first_instruction [4];
  logic        second_end [4];
  logic        second_jump [4];
  logic [7:0]  second_target [4];

  assign init_done = init_step == 4'd10;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_step <= 4'd0;
    end else if (!init_done) begin
      init_step <= init_step + 4'd1;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_first
    logic        first_clk;
    logic [29:0] stored;
    logic        second_clk;
    logic        stored_end;
    logic        stored_jump;
    logic [7:0]  stored_target;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (init_step == 4'(index + 2)),
      .test_enable (test_mode),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= 30'd0;
      end else begin
        stored <= {store_data[31:18], store_data[15:0]};
      end
    end

    assign first_instruction[index] = stored;

    clock_gate u_second_gate (
      .clk         (clk),
      .enable      (init_step == 4'(index + 6)),
      .test_enable (test_mode),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge second_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_end <= 1'b0;
        stored_jump <= 1'b0;
        stored_target <= 8'd0;
      end else begin
        stored_end <= store_data[31:28] == OP_END;
        stored_jump <= (store_data[31:28] == OP_JUMP) & (store_data[7:0] != 8'(64 * index));
        stored_target <= store_data[7:0];
      end
    end

    assign second_end[index] = stored_end;
    assign second_jump[index] = stored_jump;
    assign second_target[index] = stored_target;
  end

  // Next command header
  logic        next_valid;
  logic [1:0]  next_program;
  logic        next_read;
  logic        next_poll;
  logic [2:0]  next_beats;
  logic        next_data;
  logic [7:0]  next_opcode;
  logic [31:0] next_address;
  logic        header_pop;
  logic        next_clk;

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (header_pop),
    .test_enable (test_mode),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_program <= 2'd0;
      next_read <= 1'b0;
      next_poll <= 1'b0;
      next_beats <= 3'd0;
      next_data <= 1'b0;
      next_opcode <= 8'd0;
      next_address <= 32'd0;
    end else begin
      next_program <= fetch_data[1:0];
      next_read <= fetch_data[2];
      next_poll <= fetch_data[3];
      next_beats <= fetch_data[6:4];
      next_data <= fetch_data[7];
      next_opcode <= fetch_data[15:8];
      next_address <= fetch_data[63:32];
    end
  end

  // Header of the command that starts next
  // A header still at the stream head is used from there. After a read this is
  // the usual case, because the read takes its last expected word only a cycle
  // before its request word goes out.
  logic        header_valid;
  logic [1:0]  header_program;
  logic        header_read;
  logic        header_poll;
  logic [2:0]  header_beats;
  logic        header_data;
  logic [7:0]  header_opcode;
  logic [31:0] header_address;

  assign header_valid = next_valid | fetch_valid;
  assign header_program = next_valid ? next_program : fetch_data[1:0];
  assign header_read = next_valid ? next_read : fetch_data[2];
  assign header_poll = next_valid ? next_poll : fetch_data[3];
  assign header_beats = next_valid ? next_beats : fetch_data[6:4];
  assign header_data = next_valid ? next_data : fetch_data[7];
  assign header_opcode = next_valid ? next_opcode : fetch_data[15:8];
  assign header_address = next_valid ? next_address : fetch_data[63:32];

  // Current command header
  logic        start;
  logic [1:0]  current_program;
  logic        current_read;
  logic        current_poll;
  logic [2:0]  current_beats;
  logic        current_data;
  logic [7:0]  current_opcode;
  logic [31:0] current_address;
  logic        current_clk;

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_program <= 2'd0;
      current_read <= 1'b0;
      current_poll <= 1'b0;
      current_beats <= 3'd0;
      current_data <= 1'b0;
      current_opcode <= 8'd0;
      current_address <= 32'd0;
    end else begin
      current_program <= header_program;
      current_read <= header_read;
      current_poll <= header_poll;
      current_beats <= header_beats;
      current_data <= header_data;
      current_opcode <= header_opcode;
      current_address <= header_address;
    end
  end

  // Execute stage
  // The stage reads the store's output register, or hold while it stalls,
  // because the store has already moved on to the following word by then.
  logic        command_active;
  logic        execute_valid;
  logic        hold_valid;
  logic        lookahead;
  logic        first_step;
  logic        end_next;
  logic        fold_end;
  logic [29:0] hold;
  logic [29:0] instruction;
  logic [3:0]  opcode;
  logic [3:0]  source;
  logic        is_end;
  logic        is_emit;
  logic        is_jump;
  logic        is_poll;
  logic        is_wait;

  assign instruction = hold_valid ? hold : {store_data[31:18], store_data[15:0]};
  assign opcode = instruction[29:26];
  assign source = instruction[25:22];
  assign is_end = opcode == OP_END;
  assign is_emit = opcode == OP_EMIT;
  assign is_jump = opcode == OP_JUMP;
  assign is_poll = opcode == OP_POLL;
  assign is_wait = opcode == OP_WAIT;

  // Tag
  logic        issued;
  logic        rearm;
  logic        tag_wait;
  logic        issue_now;
  logic        issue_at_start;
  logic        execute;
  logic [4:0]  tag;
  logic [15:0] read_number;

  // A read that starts in the last step of the command before it takes a free
  // tag in that cycle, so its first expected word goes to the checker before
  // its first instruction runs. Only a folded END (below) with the header in
  // next_* counts, to keep this path into the reorder buffer short. The issue
  // at start waits while the ending read has yet to issue, so that there is
  // never more than one issue a cycle.
  assign tag_wait = command_active & current_read & ~issued;
  assign issue_now = tag_wait & tag_available & ~tx_lane_reset;
  assign issue_at_start = fold_end & next_valid & next_read & tag_available & ~tag_wait;
  assign issue_valid = issue_now | issue_at_start;
  assign execute = command_active & execute_valid & ~tx_lane_reset & (~tag_wait | tag_available);

  assign issue_beats = issue_at_start ? next_beats : current_beats;
  assign issue_poll = issue_at_start ? next_poll : current_poll;
  assign issue_compare = issue_at_start ? next_data : current_data;
  assign issue_expected_base = expected_write_address;
  assign issue_read_number = read_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
    end else if (start) begin
      issued <= issue_at_start;
    end else if (rearm) begin
      issued <= 1'b0;
    end else if (issue_now) begin
      issued <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= 5'd0;
      read_number <= 16'd0;
    end else if (issue_valid) begin
      tag <= free_tag;
      read_number <= read_number + 16'd1;
    end
  end

  // Repeat count
  logic        in_repeat;
  logic [15:0] repeat_left;
  logic        repeat_last;
  logic [15:0] repeat_field;
  logic [15:0] remaining;
  logic        first_last;
  logic        last_word;

  always_comb begin
    if (is_wait) begin
      repeat_field = instruction[15:0];
    end else if (instruction[16]) begin
      repeat_field = {11'd0, current_beats, 2'b11};
    end else begin
      repeat_field = {8'd0, instruction[15:8]};
    end
  end

  // The last-word flag of a repeat is kept in a register, and that of the first
  // word is decoded straight from the instruction, to keep the zero test off the
  // path from the store through the stall logic.
  assign first_last = is_wait ? (instruction[15:0] == 16'd0)
                              : (~instruction[16] & (instruction[15:8] == 8'd0));
  assign remaining = in_repeat ? repeat_left : repeat_field;
  assign last_word = in_repeat ? repeat_last : first_last;

  // Address and beat data bytes follow the word's place in its instruction.
  logic [1:0] byte_index;

  assign byte_index = repeat_field[1:0] - remaining[1:0];

  // Command words
  // A read's beat words go into its copy as fast as the stream gives them, and
  // to the checker straight from the stream while the checker keeps up, else
  // from the copy. copy_ahead counts the words in the copy that the checker
  // has yet to take, and a rearm sets it to the beat count.
  logic [3:0]  words_left;
  logic [3:0]  copy_ahead;
  logic        words_clear;
  logic        stream_left;
  logic        expected_left;
  logic        beat_word_here;
  logic        beat_pop;
  logic        drain;
  logic        fill;
  logic        start_write;
  logic        start_take;
  logic        pass_valid;
  logic        pass_take;
  logic        expected_last;
  logic [3:0]  words_after_start;
  logic [2:0]  copy_index;
  logic [63:0] copy_word;
  logic [3:0]  beat_number;
  logic [3:0]  beat_index;
  logic        first_taken;
  logic        rearm_copy;

  assign words_clear = (words_left == 4'd0) & (copy_ahead == 4'd0);
  assign stream_left = current_read & (words_left != 4'd0);
  assign expected_left = current_read & ~words_clear;
  assign beat_word_here = ~current_read & (words_left != 4'd0);
  assign start_write = issue_at_start & next_data;
  assign start_take = start_write & fetch_valid & expected_write_ready;
  assign fill = stream_left & fetch_valid & (command_active | issued);
  assign pass_valid = current_read & (issued | issue_now) &
                      ((copy_ahead != 4'd0) | ((words_left != 4'd0) & fetch_valid));
  assign pass_take = pass_valid & expected_write_ready;
  assign expected_write_valid = pass_valid | (start_write & fetch_valid);
  assign expected_last = (words_left == 4'd0) ? (copy_ahead == 4'd1) : ((words_left == 4'd1) & (copy_ahead == 4'd0));
  assign expected_write_data = (copy_ahead != 4'd0) ? copy_word : fetch_data;

  // Words the program left unused are dropped at END, and so is the rest of a
  // command cut by a lane reset, except a read's expected words once it is issued.
  assign drain = (words_left != 4'd0) &
                 ((~command_active & ~(current_read & issued)) | (execute & is_end & ~current_read));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_ahead <= 4'd0;
    end else if (rearm_copy) begin
      copy_ahead <= {1'b0, current_beats} + 4'd1;
    end else if (~command_active & ~issued) begin
      copy_ahead <= 4'd0;
    end else if (copy_ahead == 4'd0) begin
      copy_ahead <= {3'd0, fill & ~pass_take};
    end else begin
      copy_ahead <= copy_ahead + {3'd0, fill} - {3'd0, pass_take};
    end
  end

  // Copy of the read's beat words
  // The first expected word of a read issued at its start goes to slot 0 in
  // the start cycle, while words_left is still zero.
  assign copy_index = current_beats + 3'd1 - words_left[2:0];

  logic [63:0] copy [8];

  for (genvar index = 0; index < 8; index++) begin : g_copy
    logic        copy_clk;
    logic [63:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((fill & (copy_index == 3'(index))) | ((index == 0) & start_take)),
      .test_enable (test_mode),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      stored <= fetch_data;
    end

    assign copy[index] = stored;
  end

  assign copy_word = copy[beat_index[2:0]];

  // Vector words
  logic [23:0] beat_bytes;
  logic        beat_byte_zero;
  logic        output_free;
  logic [11:0] emit_word;
  logic        emit_step;
  logic [7:0]  word_data;
  logic [7:0]  beat_byte;
  logic        burst_fourth;
  logic        beat_present;
  logic [31:0] beat_source;

  // A read with expected words still to write holds its request word and any
  // source 3 word. While its beat words are still coming from the stream it
  // also holds the fourth word of a new burst. The lane starts a burst on four
  // words, so it never starts one that a slow stream would leave short.
  assign beat_byte_zero = (source == SOURCE_BEAT_DATA) & (byte_index == 2'd0);
  assign emit_step = execute & is_emit & output_free &
                     ~(instruction[17] & last_word & expected_left) &
                     ~(beat_byte_zero & expected_left) &
                     ~(burst_fourth & stream_left) &
                     ~(beat_byte_zero & beat_word_here & ~fetch_valid);
  assign beat_pop = emit_step & beat_byte_zero & beat_word_here;

  // Beat words of a write come from the stream, those of a read from the copy.
  assign beat_present = current_read ? current_data & (beat_index <= {1'b0, current_beats}) : beat_word_here;
  assign beat_source = current_read ? copy_word[31:0] : fetch_data[31:0];

  always_comb begin
    case (byte_index)
      2'd0: beat_byte = beat_present ? beat_source[7:0] : 8'd0;
      2'd1: beat_byte = beat_bytes[7:0];
      2'd2: beat_byte = beat_bytes[15:8];
      default: beat_byte = beat_bytes[23:16];
    endcase
  end

  always_comb begin
    case (source)
      SOURCE_IMMEDIATE: word_data = instruction[7:0];
      SOURCE_TAG:       word_data = {3'd0, issue_now ? free_tag : tag};
      SOURCE_ADDRESS:   word_data = current_address[8 * byte_index +: 8];
      SOURCE_BEAT_DATA: word_data = beat_byte;
      SOURCE_OPCODE:    word_data = current_opcode;
      SOURCE_BEATS:     word_data = {5'd0, current_beats};
      default:          word_data = 8'd0;
    endcase
  end

  // Word marks: request, frame start, continues, strobe
  assign emit_word = {instruction[17] & last_word,
                      instruction[18] & ~in_repeat,
                      last_word ? instruction[19] : instruction[20],
                      instruction[21],
                      word_data};

  // Output queue
  // Words wait here for the lane's FIFO, so no step depends on tx_word_ready,
  // which comes late from the FIFO's pointers. The three words beyond the
  // head also let the sequencer run further ahead of the lane, which then
  // rides out a run of reads whose expected words wait behind the checker's
  // retire reads.
  localparam int SLOTS = 4;

  logic [11:0] slot [SLOTS];
  logic [1:0]  slot_read;
  logic [1:0]  slot_write;
  logic [2:0]  slots_used;
  logic        pop;

  assign pop = tx_word_valid & tx_word_ready;
  assign output_free = slots_used != 3'(SLOTS);
  assign tx_word_valid = slots_used != 3'd0;
  assign tx_word = slot[slot_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots_used <= 3'd0;
      slot_read <= 2'd0;
      slot_write <= 2'd0;
    end else if (tx_lane_reset) begin
      slots_used <= 3'd0;
      slot_read <= 2'd0;
      slot_write <= 2'd0;
    end else begin
      slots_used <= slots_used + 3'(emit_step) - 3'(pop);
      slot_read <= slot_read + 2'(pop);
      slot_write <= slot_write + 2'(emit_step);
    end
  end

  for (genvar index = 0; index < SLOTS; index++) begin : g_slot
    logic [11:0] stored;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= 12'd0;
      end else if (emit_step & (slot_write == 2'(index))) begin
        stored <= emit_word;
      end
    end

    assign slot[index] = stored;
  end

  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (emit_step & beat_byte_zero),
    .test_enable (test_mode),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_bytes <= 24'd0;
    end else begin
      beat_bytes <= beat_present ? beat_source[31:8] : 24'd0;
    end
  end

  // Beat number in the copy
  // It counts the checker's words of a pass back to 0, then the beat words
  // that source 3 takes, which waits for the checker. In the first cycle of a
  // command it is taken from first_taken, to keep start off the register and
  // the copy select.
  assign beat_index = first_step ? {3'd0, first_taken} : beat_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_number <= 4'd0;
      first_taken <= 1'b0;
    end else begin
      first_taken <= start_take & (header_beats != 3'd0);
      if (rearm_copy) begin
        beat_number <= 4'd0;
      end else if (pass_take) begin
        beat_number <= expected_last ? 4'd0 : beat_index + 4'd1;
      end else if (emit_step & beat_byte_zero & (beat_index <= {1'b0, current_beats})) begin
        beat_number <= beat_index + 4'd1;
      end else if (first_step) begin
        beat_number <= beat_index;
      end
    end
  end

  // Words of the open burst, up to four
  // After a reset or a lane reset the next word starts a burst.
  logic [2:0] burst_words;

  assign burst_fourth = burst_words == 3'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_words <= 3'd0;
    end else if (tx_lane_reset) begin
      burst_words <= 3'd0;
    end else if (emit_step) begin
      if (!emit_word[9]) begin
        burst_words <= 3'd0;
      end else if (burst_words != 3'd4) begin
        burst_words <= burst_words + 3'd1;
      end
    end
  end

  // Branches and program flow
  logic        wait_step;
  logic        poll_step;
  logic        poll_jump;
  logic        redirect;
  logic [7:0]  redirect_address;
  logic        end_step;
  logic        other_step;
  logic        squash;
  logic        advance;
  logic [7:0]  fetch_address;

  assign wait_step = execute & is_wait;
  assign poll_step = execute & is_poll & poll_result_valid;
  assign poll_jump = poll_step & (poll_result_timeout | ~poll_result_match);
  assign redirect = (execute & is_jump) | poll_jump;
  assign redirect_address = (is_poll & poll_result_timeout) ? instruction[15:8] : instruction[7:0];
  // A read that branches back to its first word reads again under a new tag,
  // which is how a poll repeats its status read. Only a read whose expected
  // words are all written rearms, so that the new ones follow the old.
  assign rearm = redirect & current_read & words_clear & (redirect_address == {current_program, 6'd0});

  // A read with beat words writes them again from a cycle after the branch,
  // which is still inside the branch's bubbles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rearm_copy <= 1'b0;
    end else begin
      rearm_copy <= rearm & current_data;
    end
  end

  assign other_step = execute & ~(is_end | is_emit | is_jump | is_poll | is_wait);
  assign squash = command_active & ~execute_valid & ~tx_lane_reset;
  assign advance = ((emit_step | wait_step) & last_word) | (poll_step & ~poll_jump) | other_step | squash;

  // Folded END
  // An END waiting behind the EMIT or WAIT in hold is taken with that
  // instruction's last step, and the next command starts in the same cycle. A
  // command with words left to drain or write ends at the END itself instead,
  // which keeps the stream and checker handshakes off this path. The fold only
  // sees the hold register, so it is decoded from there, off the instruction mux.
  logic hold_emit;
  logic hold_wait;
  logic hold_last;

  assign hold_emit = hold[29:26] == OP_EMIT;
  assign hold_wait = hold[29:26] == OP_WAIT;
  assign hold_last = in_repeat ? repeat_last
                               : (hold_wait ? (hold[15:0] == 16'd0) : (~hold[16] & (hold[15:8] == 8'd0)));
  assign end_next = lookahead ? (store_data[31:28] == OP_END) : (first_step & second_end[current_program]);
  assign fold_end = end_next & words_clear & execute & hold_last &
                    ((hold_emit & output_free) | hold_wait);
  assign end_step = (execute & is_end & words_clear) | fold_end;
  assign poll_result_ack = poll_step;

  assign start = header_valid & init_done & ~tx_lane_reset & words_clear &
                 (~command_active | end_step);

  always_comb begin
    if (!init_done) begin
      engine_read = ~init_step[3];
      engine_address = {init_step[1:0], 5'd0, init_step[2]};
    end else if (start) begin
      engine_read = 1'b1;
      engine_address = second_jump[header_program] ? second_target[header_program] : {header_program, 6'd1};
    end else if (redirect) begin
      engine_read = 1'b1;
      engine_address = redirect_address;
    end else begin
      engine_read = advance;
      engine_address = fetch_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_address <= 8'd0;
    end else if (init_done & engine_read) begin
      fetch_address <= engine_address + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_active <= 1'b0;
    end else if (tx_lane_reset) begin
      command_active <= 1'b0;
    end else if (start) begin
      command_active <= 1'b1;
    end else if (end_step) begin
      command_active <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      execute_valid <= 1'b0;
    end else if (tx_lane_reset) begin
      execute_valid <= 1'b0;
    end else if (start) begin
      execute_valid <= 1'b1;
    end else if (end_step | redirect) begin
      execute_valid <= 1'b0;
    end else if (advance) begin
      execute_valid <= 1'b1;
    end
  end

  // Hold register
  logic stall;
  logic hold_load;
  logic hold_clk;

  assign stall = execute_valid & ~hold_valid & ~tx_lane_reset & ~(advance | redirect | end_step);
  assign hold_load = start | stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (hold_load) begin
      hold_valid <= 1'b1;
    end else if (tx_lane_reset | advance | redirect | end_step) begin
      hold_valid <= 1'b0;
    end
  end

  // First cycle of a command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_step <= 1'b0;
    end else begin
      first_step <= start;
    end
  end

  // While an instruction runs from hold, the store already holds the word that
  // follows it, except in the first cycle of a command, when the program's
  // second word is still being read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookahead <= 1'b0;
    end else if (tx_lane_reset | start | advance | redirect | end_step) begin
      lookahead <= 1'b0;
    end else if (hold_valid | stall) begin
      lookahead <= 1'b1;
    end
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 30'd0;
    end else if (start) begin
      hold <= first_instruction[header_program];
    end else begin
      hold <= {store_data[31:18], store_data[15:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_repeat <= 1'b0;
    end else if (tx_lane_reset | start | advance | redirect | end_step) begin
      in_repeat <= 1'b0;
    end else if (emit_step | wait_step) begin
      in_repeat <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repeat_left <= 16'd0;
      repeat_last <= 1'b0;
    end else if (emit_step | wait_step) begin
      repeat_left <= remaining - 16'd1;
      repeat_last <= remaining == 16'd1;
    end
  end

  // Command stream
  assign words_after_start = header_data ? {1'b0, header_beats} + 4'd1 : 4'd0;
  assign header_pop = fetch_valid & ~next_valid & (words_left == 4'd0);

  assign fetch_ready = header_pop | beat_pop | drain | fill | start_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (start) begin
      next_valid <= 1'b0;
    end else if (header_pop) begin
      next_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= 4'd0;
    end else if (start) begin
      words_left <= words_after_start - {3'd0, start_take};
    end else if (beat_pop | fill | (drain & fetch_valid)) begin
      words_left <= words_left - 4'd1;
    end
  end

endmodule
