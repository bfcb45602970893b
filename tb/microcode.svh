// Microcode of the bench's DUT protocol and the command words that use it

    localparam int SOURCE_IMMEDIATE = 0;
    localparam int SOURCE_TAG       = 1;
    localparam int SOURCE_ADDRESS   = 2;
    localparam int SOURCE_DATA      = 3;
    localparam int SOURCE_OPCODE    = 4;
    localparam int SOURCE_BEATS     = 5;

    localparam int PROGRAM_READ  = 0;
    localparam int PROGRAM_WRITE = 1;
    localparam int PROGRAM_POLL  = 2;
    localparam int PROGRAM_MARK  = 3;

    // Every command is one frame on the transmit lane, sent as one burst:
    //   read    opcode 0x10 + beats - 1, tag, address bytes 0 to 3
    //   write   opcode 0x20 + beats - 1, address bytes 0 to 3, beat data (beat 0 byte 0 first)
    //   status  opcode 0x30, tag, address bytes 0 to 3, a poll answered with one beat
    //   mark    opcode 0x40 + id, beats - 1, 0xA5, 0xA5, a pause of mark_wait cycles, 0x5A
    //   short   opcode 0x60 + n repeated n times (n = 1 to 3), in place of mark where loaded
    //   tag     the tag alone, a one-beat read with no address, in place of mark where loaded;
    //           also as a read that loops back to its first word, in place of write
    // A poll that matches ends with 0x50 twice, one that times out with 0x51 three times.
    localparam bit [7:0] OPCODE_READ    = 8'h10;
    localparam bit [7:0] OPCODE_WRITE   = 8'h20;
    localparam bit [7:0] OPCODE_STATUS  = 8'h30;
    localparam bit [7:0] OPCODE_MARK    = 8'h40;
    localparam bit [7:0] OPCODE_SHORT   = 8'h60;
    localparam bit [7:0] MARKER_READY   = 8'h50;
    localparam bit [7:0] MARKER_TIMEOUT = 8'h51;

    localparam bit [31:0] STATUS_ADDRESS = 32'hFFFF_0000;

    // Instruction words
    function automatic bit [31:0] emit(int source, int words, bit frame_start, bit continues, bit continues_last,
                                       bit request, bit [7:0] immediate);
      return {4'd1, 4'(source), 1'b1, continues, continues_last, frame_start, request, 1'b0, 2'b00, 8'(words - 1), immediate};
    endfunction

    function automatic bit [31:0] emit_beat_data(bit continues, bit continues_last);
      return {4'd1, 4'(SOURCE_DATA), 1'b1, continues, continues_last, 1'b0, 1'b0, 1'b1, 2'b00, 8'h00, 8'h00};
    endfunction

    function automatic bit [31:0] jump(int target);
      return {4'd2, 20'h0, 8'(target)};
    endfunction

    function automatic bit [31:0] poll_branch(int mismatch_target, int timeout_target);
      return {4'd3, 12'h0, 8'(timeout_target), 8'(mismatch_target)};
    endfunction

    function automatic bit [31:0] wait_cycles(int cycles);
      return {4'd4, 12'h0, 16'(cycles - 1)};
    endfunction

    localparam bit [31:0] END = 32'h0000_0000;

    bit [31:0] microcode [256];
    bit        microcode_used [256];
    int        mark_wait = 1;
    int        short_words = 0;
    bit        tag_request = 1'b0;
    bit        tag_loop = 1'b0;

    function automatic void place(int address, bit [31:0] word);
      microcode[address] = word;
      microcode_used[address] = 1'b1;
    endfunction

    function automatic void build_microcode();
      for (int address = 0; address < 256; address++) begin
        microcode[address] = END;
        microcode_used[address] = 1'b0;
      end

      // Read
      place(0, emit(SOURCE_OPCODE, 1, 1'b1, 1'b1, 1'b1, 1'b0, 8'h00));
      place(1, emit(SOURCE_TAG, 1, 1'b0, 1'b1, 1'b1, 1'b0, 8'h00));
      place(2, emit(SOURCE_ADDRESS, 4, 1'b0, 1'b1, 1'b0, 1'b1, 8'h00));
      place(3, END);

      // Write, with a taken jump right after the first word of the burst. A tag request
      // that jumps back to itself takes its place where a test loads one.
      if (tag_loop) begin
        place(64, emit(SOURCE_TAG, 1, 1'b1, 1'b0, 1'b0, 1'b1, 8'h00));
        place(65, jump(64));
      end else begin
        place(64, emit(SOURCE_OPCODE, 1, 1'b1, 1'b1, 1'b1, 1'b0, 8'h00));
        place(65, jump(68));
        place(66, END);
        place(67, END);
        place(68, emit(SOURCE_ADDRESS, 4, 1'b0, 1'b1, 1'b1, 1'b0, 8'h00));
        place(69, emit_beat_data(1'b1, 1'b0));
        place(70, END);
      end

      // Poll. A mismatch branches back to the first word, which issues the status
      // read again under a new tag and read number.
      place(128, emit(SOURCE_OPCODE, 1, 1'b1, 1'b1, 1'b1, 1'b0, 8'h00));
      place(129, emit(SOURCE_TAG, 1, 1'b0, 1'b1, 1'b1, 1'b0, 8'h00));
      place(130, emit(SOURCE_ADDRESS, 4, 1'b0, 1'b1, 1'b0, 1'b1, 8'h00));
      place(131, poll_branch(128, 134));
      place(132, emit(SOURCE_IMMEDIATE, 2, 1'b1, 1'b1, 1'b0, 1'b0, MARKER_READY));
      place(133, END);
      place(134, emit(SOURCE_IMMEDIATE, 3, 1'b1, 1'b1, 1'b0, 1'b0, MARKER_TIMEOUT));
      place(135, END);

      // Mark. A long WAIT leaves the burst open with no word, so the lane underruns.
      // A short frame or a tag request takes its place where a test loads one.
      if (tag_request) begin
        place(192, emit(SOURCE_TAG, 1, 1'b1, 1'b0, 1'b0, 1'b1, 8'h00));
        place(193, END);
      end else if (short_words > 0) begin
        place(192, emit(SOURCE_OPCODE, short_words, 1'b1, 1'b1, 1'b0, 1'b0, 8'h00));
        place(193, END);
      end else begin
        place(192, emit(SOURCE_OPCODE, 1, 1'b1, 1'b1, 1'b1, 1'b0, 8'h00));
        place(193, emit(SOURCE_BEATS, 1, 1'b0, 1'b1, 1'b1, 1'b0, 8'h00));
        place(194, emit(SOURCE_IMMEDIATE, 2, 1'b0, 1'b1, 1'b1, 1'b0, 8'hA5));
        place(195, wait_cycles(mark_wait));
        place(196, emit(SOURCE_IMMEDIATE, 1, 1'b0, 1'b0, 1'b0, 1'b0, 8'h5A));
        place(197, END);
      end
    endfunction

    // Loads the programs into a port, which must be held in its port reset
    task automatic load_microcode(int port);
      int seq;
      int address;
      build_microcode();
      address = 0;
      while (address < 256) begin
        if (!microcode_used[address]) begin
          address++;
        end else begin
          post_write(REG_MICROCODE_ADDRESS, {23'h0, 1'(port), 8'(address)}, STATUS_DONE, seq);
          while (address < 256 && microcode_used[address]) begin
            post_write(REG_MICROCODE_DATA, microcode[address], STATUS_DONE, seq);
            address++;
          end
        end
      end
      wait_all_responses();
    endtask

    task automatic verify_microcode(int port);
      int seq;
      int address;
      address = 0;
      while (address < 256) begin
        if (!microcode_used[address]) begin
          address++;
        end else begin
          post_write(REG_MICROCODE_ADDRESS, {23'h0, 1'(port), 8'(address)}, STATUS_DONE, seq);
          while (address < 256 && microcode_used[address]) begin
            post_read_check(REG_MICROCODE_DATA, microcode[address], 32'hFFFF_FFFF, STATUS_DONE, seq);
            address++;
          end
        end
      end
      wait_all_responses();
    endtask

    // Command words
    function automatic bit [63:0] command_header(int program_number, bit read, bit poll, int beats, bit data,
                                                 bit [7:0] opcode, bit [31:0] address);
      return {address, 16'h0, opcode, data, 3'(beats - 1), poll, read, 2'(program_number)};
    endfunction

    function automatic bit [7:0] read_opcode(int beats);
      return OPCODE_READ | 8'(beats - 1);
    endfunction

    function automatic bit [7:0] write_opcode(int beats);
      return OPCODE_WRITE | 8'(beats - 1);
    endfunction

    function automatic int frame_length(bit [7:0] opcode);
      case (opcode[7:4])
        4'h1:    return opcode[3] ? 0 : 6;
        4'h2:    return opcode[3] ? 0 : 5 + 4 * (int'(opcode[2:0]) + 1);
        4'h3:    return opcode[3:0] == 4'h0 ? 6 : 0;
        4'h4:    return 5;
        4'h5:    return opcode[3:0] == 4'h0 ? 2 : (opcode[3:0] == 4'h1 ? 3 : 0);
        4'h6:    return opcode[3:0] >= 4'h1 && opcode[3:0] <= 4'h3 ? int'(opcode[3:0]) : 0;
        default: return 0;
      endcase
    endfunction
