// Hand-written programs, each run from rst_n with every lane word checked against a script

    // A script holds the words that a lane must send, in order. ANY_TAG stands for a tag
    // word, and the word that ends a request can carry the device's reply to it.
    localparam int ANY_TAG = -1;
    localparam int NO_REPLY = -1;

    typedef struct {
      int        beats;
      bit [31:0] data [8];
      real       latency;
    } scripted_reply_t;

    int              script_value [2][$];
    int              script_reply [2][$];
    scripted_reply_t script_replies [2][$];
    int              script_position [2] = '{0, 0};
    int              script_misses [2] = '{0, 0};
    int              script_tags [2][$];
    realtime         script_times [2][$];
    realtime         script_reply_end [2][$];
    realtime         tag_free_time [2][32];
    int              tag_reuses [2] = '{0, 0};

    function automatic void clear_script(int port);
      lane_scripted[port] = 1'b0;
      script_value[port].delete();
      script_reply[port].delete();
      script_replies[port].delete();
      script_position[port] = 0;
      script_misses[port] = 0;
      script_tags[port].delete();
      script_times[port].delete();
      script_reply_end[port].delete();
      tag_reuses[port] = 0;
      for (int tag = 0; tag < 32; tag++) begin
        tag_free_time[port][tag] = 0.0;
      end
    endfunction

    function automatic void expect_words(int port, int value, int count = 1);
      repeat (count) begin
        script_value[port].push_back(value);
        script_reply[port].push_back(NO_REPLY);
      end
    endfunction

    function automatic void expect_bytes(int port, bit [31:0] value);
      for (int position = 0; position < 4; position++) begin
        expect_words(port, int'(value[8 * position +: 8]));
      end
    endfunction

    // The device answers the request that ends with the last word of the script so far
    function automatic void answer_last(int port, scripted_reply_t reply);
      script_reply[port][script_reply[port].size() - 1] = script_replies[port].size();
      script_replies[port].push_back(reply);
    endfunction

    function automatic scripted_reply_t make_reply(int beats, bit [31:0] data [8], real latency);
      scripted_reply_t reply;
      reply.beats = beats;
      reply.data = data;
      reply.latency = latency;
      return reply;
    endfunction

    // Only the first miss of a lane is printed, finish_script counts the rest
    function automatic void script_miss(int port, string text);
      script_misses[port]++;
      if (script_misses[port] == 1) begin
        error(text);
      end
    endfunction

    function automatic void scripted_word(int port, bit strobe, bit [7:0] data);
      int    position;
      string state;
      if (!strobe) begin
        return;
      end
      position = script_position[port];
      script_position[port]++;
      script_times[port].push_back($realtime);
      if (position >= script_value[port].size()) begin
        script_miss(port, $sformatf("lane %0d: word %0d (0x%02x) comes after the last expected word", port, position, data));
        return;
      end

      if (script_value[port][position] == ANY_TAG) begin
        script_tags[port].push_back(int'(data));
        if (data >= 8'(TAGS)) begin
          script_miss(port, $sformatf("lane %0d: word %0d is tag %0d, and the port has %0d tags", port, position, data, TAGS));
        end else begin
          if ($realtime < tag_free_time[port][data]) begin
            tag_reuses[port]++;
            if (tag_reuses[port] == 1) begin
              state = tag_free_time[port][data] > 1.0e17 ? "is outstanding" : "is in quarantine";
              error($sformatf("lane %0d: tag %0d sent again at word %0d while the read on it %s", port, data, position, state));
            end
          end
          tag_free_time[port][data] = 1.0e18;
        end
      end else if (data != 8'(script_value[port][position])) begin
        script_miss(port, $sformatf("lane %0d: word %0d is 0x%02x, expected 0x%02x", port, position, data,
                                    script_value[port][position]));
      end

      if (script_reply[port][position] != NO_REPLY) begin
        send_scripted_reply(port, script_replies[port][script_reply[port][position]]);
      end
    endfunction

    function automatic void send_scripted_reply(int port, scripted_reply_t planned);
      reply_t reply;
      reply.plan = -1;
      reply.tag = script_tags[port].size() > 0 ? script_tags[port][script_tags[port].size() - 1] % 32 : 0;
      reply.beats = planned.beats;
      reply.header_beats = planned.beats;
      for (int beat = 0; beat < 8; beat++) begin
        reply.data[beat] = planned.data[beat];
        reply.kind[beat] = KIND_FILED;
        reply.optional_record[beat] = 1'b0;
      end
      reply.ready_time = $realtime + planned.latency;
      reply.hold = 1'b0;
      reply.cut_after = 0;
      reply.record_read_number = 0;
      replies[port].push_back(reply);
    endfunction

    // A tag leaves quarantine no sooner than QUARANTINE cycles after the last beat of its reply
    function automatic void scripted_reply_done(int port, int tag);
      tag_free_time[port][tag] = $realtime + real'(quarantine_cycles[port]) * core_period;
      script_reply_end[port].push_back($realtime);
    endfunction

    function automatic void finish_script(int port, int words);
      check(script_position[port] == words, $sformatf("lane %0d: %0d words sent, expected %0d", port, script_position[port], words));
      if (script_misses[port] > 1) begin
        error($sformatf("lane %0d: %0d words in all differ from the expected ones", port, script_misses[port]));
      end
      if (tag_reuses[port] > 1) begin
        error($sformatf("lane %0d: %0d tag words in all name a tag that was still in use", port, tag_reuses[port]));
      end
    endfunction

    function automatic bit script_done(int port, int words);
      return script_position[port] >= words && replies_waiting(port) == 0;
    endfunction

    function automatic int script_tag(int port, int request);
      return request < script_tags[port].size() ? script_tags[port][request] : 0;
    endfunction

    // Bring-up from rst_n: the ports are held in their port resets while the program is
    // loaded into both and the port registers are set, then released
    task automatic program_bring_up(bit [31:0] code [int], int timeout, int quarantine,
                                    bit [31:0] poll_value = 32'h0, bit [31:0] poll_mask = 32'h0);
      int seq;
      int previous;
      if (link_open) begin
        assert_chip_reset();
        wait_ns(200.0);
      end
      for (int port = 0; port < 2; port++) begin
        clear_script(port);
      end
      log_records.delete();
      release_chip_reset();
      register_check(REG_ID, CHIP_ID);
      set_control(6'b000011);
      for (int port = 0; port < 2; port++) begin
        previous = -2;
        foreach (code[address]) begin
          if (address != previous + 1) begin
            post_write(REG_MICROCODE_ADDRESS, {23'h0, 1'(port), 8'(address)}, STATUS_DONE, seq);
          end
          post_write(REG_MICROCODE_DATA, code[address], STATUS_DONE, seq);
          previous = address;
        end
      end
      wait_all_responses();
      for (int port = 0; port < 2; port++) begin
        set_port_timing(port, timeout, quarantine);
        set_poll_condition(port, poll_mask, poll_value);
      end
      release_port_resets(6'b000000);
      ready_watch = 1'b1;
      for (int port = 0; port < 2; port++) begin
        lane_scripted[port] = 1'b1;
      end
    endtask

    // Empties the fail log and compares the records of each port, in order
    task automatic check_scripted_log(expected_record_t expected [2][$]);
      bit [31:0] status;
      bit [63:0] actual [2][$];
      log_records.delete();
      read_whole_log(status);
      check(status[31:16] == 16'h0, $sformatf("LOG_STATUS counts %0d lost records", status[31:16]));
      foreach (log_records[index]) begin
        actual[log_records[index][59]].push_back(log_records[index]);
      end
      for (int port = 0; port < 2; port++) begin
        compare_records($sformatf("port %0d fail records", port), actual[port], expected[port]);
      end
      log_records.delete();
    endtask

    task automatic check_port_idle(int port, int retired);
      register_check(port_register(port, PORT_STATUS), 32'h0, 32'h0000_103F);
      register_check(port_register(port, PORT_RETIRED_COUNT), 32'(retired));
    endtask

    // Program 3 is a read of opcode, tag and eight 0x00 words that jumps back to its first
    // word, so every pass is a new read of the same command with its own expected words.
    // The device answers the first LOOP_ANSWERED passes 1.5 us after each request and then
    // no more, so the loop must stop with one unanswered read on every tag.
    localparam int LOOP_ANSWERED = 40;
    localparam int LOOP_WORDS = 10;

    task automatic read_loop_with_beat_words();
      bit [31:0]        code [int];
      bit [31:0]        expected [2][8];
      bit [31:0]        data [8];
      bit [63:0]        words [$];
      expected_record_t records [2][$];
      expected_record_t record;
      int               corrupt_beat;
      int               passes;
      realtime          deadline;

      step("a read with beat words that jumps back to its first word");
      code[192] = 32'h14F0_0000;
      code[193] = 32'h11E8_0000;
      code[194] = 32'h10C0_0700;
      code[195] = 32'h2000_00C0;
      program_bring_up(code, 4000, 20);

      // Each port gets one wrong beat in a pass on a fresh tag and one in a pass on a tag used before
      passes = LOOP_ANSWERED + TAGS;
      for (int port = 0; port < 2; port++) begin
        words.delete();
        words.push_back(64'h0000_0007_0000_52B7);
        for (int beat = 0; beat < 8; beat++) begin
          expected[port][beat] = beat < 4 ? random_word() : 32'h0;
        end
        for (int beat = 0; beat < 4; beat++) begin
          words.push_back({32'hFFFF_FFFF, expected[port][beat]});
        end
        send_command(port, words);

        for (int pass = 0; pass < passes + 8; pass++) begin
          expect_words(port, 8'h52);
          expect_words(port, ANY_TAG);
          if (pass < LOOP_ANSWERED) begin
            data = expected[port];
            if (pass == 5 || pass == TAGS + 5) begin
              corrupt_beat = (pass + port) % 4;
              data[corrupt_beat] ^= 32'h0010_0000 << port;
              record.value = make_record(data[corrupt_beat], pass, 0, corrupt_beat, KIND_MISMATCH, port);
              record.care = CARE_ALL & ~CARE_TAG;
              record.optional = 1'b0;
              records[port].push_back(record);
            end
            answer_last(port, make_reply(4, data, 1500.0));
          end
          expect_words(port, 8'h00, 8);
        end
      end
      send_commit(0);
      send_commit(1);
      pulse_start();

      deadline = $realtime + 30000.0;
      `UNTIL((script_done(0, passes * LOOP_WORDS) && script_done(1, passes * LOOP_WORDS)) || $realtime > deadline);
      wait_ns(2000.0);
      for (int port = 0; port < 2; port++) begin
        $display("lane %0d: %0d passes of the loop, %0d replies", port, script_position[port] / LOOP_WORDS,
                 script_reply_end[port].size());
        finish_script(port, passes * LOOP_WORDS);
        register_check(port_register(port, PORT_STATUS), 32'(TAGS), 32'h0000_003F);
        register_check(port_register(port, PORT_RETIRED_COUNT), 32'(LOOP_ANSWERED));
        foreach (records[port][index]) begin
          records[port][index].value[52:48] = 5'(script_tag(port, int'(records[port][index].value[47:32])));
          records[port][index].care = CARE_ALL;
        end
      end
      check_scripted_log(records);
    endtask

    // Program 1 sends the expected data of a read as its beat data bytes, ahead of the
    // beat count that ends the request. A read without beat words sends 0x00 there.
    localparam int DATA_READS = 9;

    task automatic beat_data_in_read_requests();
      bit [31:0]        code [int];
      bit [31:0]        expected [8];
      bit [63:0]        words [$];
      expected_record_t records [2][$];
      bit [31:0]        address;
      bit [7:0]         opcode;
      int               beats;
      bit               with_data;
      int               total;
      realtime          deadline;

      step("beat data bytes in read requests");
      code[64] = 32'h14F0_0000;
      code[65] = 32'h11E0_0000;
      code[66] = 32'h12E0_0300;
      code[67] = 32'h13E4_0000;
      code[68] = 32'h15C8_0000;
      code[69] = 32'h0000_0000;
      program_bring_up(code, 4000, 20);

      for (int port = 0; port < 2; port++) begin
        total = 0;
        for (int read = 0; read < DATA_READS; read++) begin
          with_data = read < 8;
          beats = with_data ? read + 1 : 3;
          opcode = (with_data ? 8'h60 : 8'h70) | 8'(beats - 1);
          address = 32'h00A0_0000 | (32'(port) << 12) | (32'(read) << 4);
          words.delete();
          words.push_back(command_header(1, 1'b1, 1'b0, beats, with_data, opcode, address));
          for (int beat = 0; beat < 8; beat++) begin
            expected[beat] = beat < beats ? random_word() : 32'h0;
          end
          if (with_data) begin
            for (int beat = 0; beat < beats; beat++) begin
              words.push_back({32'hFFFF_FFFF, expected[beat]});
            end
          end
          send_command(port, words);

          expect_words(port, int'(opcode));
          expect_words(port, ANY_TAG);
          expect_bytes(port, address);
          for (int beat = 0; beat < beats; beat++) begin
            expect_bytes(port, with_data ? expected[beat] : 32'h0);
          end
          expect_words(port, beats - 1);
          answer_last(port, make_reply(beats, expected, 300.0));
          total += 7 + 4 * beats;
        end
      end
      send_commit(0);
      send_commit(1);
      pulse_start();

      deadline = $realtime + 20000.0;
      `UNTIL((script_done(0, total) && script_done(1, total)) || $realtime > deadline);
      wait_ns(1000.0);
      for (int port = 0; port < 2; port++) begin
        finish_script(port, total);
        check_port_idle(port, DATA_READS);
      end
      check_scripted_log(records);
    endtask

    // Runs
    task automatic test_read_programs();
      watchdog_limit = 200000.0;
      read_loop_with_beat_words();
      beat_data_in_read_requests();
    endtask
