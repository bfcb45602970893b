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

    // Program 2 sends a two-word request and leaves the burst open while the POLL waits.
    // Port 0's device answers ready, so 0xA5 must follow. Port 1's device never answers,
    // so the POLL must branch to the three 0x5E words at word 140 once TIMEOUT has passed.
    localparam int SHORT_POLL_TIMEOUT = 400;

    // Past TIMEOUT, the timeout branch waits for the sent count to cross into core_clk, the
    // timeout itself, the poll pipeline and the lane. The bound allows two 56-cycle scans of
    // the tag table for the timeout and 500 ns for the rest.
    localparam real TIMEOUT_BRANCH_NS = 2.0 * 56.0 * 8.333 + 500.0;

    task automatic short_poll_request();
      bit [31:0]        code [int];
      bit [31:0]        status [8];
      bit [63:0]        words [$];
      expected_record_t records [2][$];
      expected_record_t record;
      realtime          started;
      realtime          deadline;
      real              elapsed;
      real              limit;

      step("a poll request of two words in an open burst, answered on port 0 and lost on port 1");
      code[128] = 32'h14F0_0000;
      code[129] = 32'h11E8_0000;
      code[130] = 32'h3000_8C80;
      code[131] = 32'h10C0_00A5;
      code[132] = 32'h0000_0000;
      code[140] = 32'h10C0_025E;
      code[141] = 32'h0000_0000;
      program_bring_up(code, SHORT_POLL_TIMEOUT, 20, 32'h0000_600D, 32'h0000_FFFF);

      words.push_back(64'h0000_0005_0000_500E);
      for (int beat = 0; beat < 8; beat++) begin
        status[beat] = beat == 0 ? 32'h0000_600D : 32'h0;
      end
      for (int port = 0; port < 2; port++) begin
        send_command(port, words);
        expect_words(port, 8'h50);
        expect_words(port, ANY_TAG);
      end
      answer_last(0, make_reply(1, status, 200.0));
      expect_words(0, 8'hA5);
      expect_words(1, 8'h5E, 3);
      send_commit(0);
      send_commit(1);
      started = $realtime;
      pulse_start();

      // The read's timer starts only when its request has left, so the two words must go out
      // without waiting for more. 2 us is far more than the path from the strobe to the pins.
      deadline = started + 2000.0;
      `UNTIL((script_position[0] >= 2 && script_position[1] >= 2) || $realtime > deadline);
      for (int port = 0; port < 2; port++) begin
        check(script_position[port] >= 2, $sformatf("lane %0d: %0d of the poll's two request words left within 2 us of the start strobe",
                                                    port, script_position[port]));
      end
      limit = real'(SHORT_POLL_TIMEOUT) * core_period;
      deadline = $realtime + limit + TIMEOUT_BRANCH_NS + 1000.0;
      `UNTIL((script_position[0] >= 3 && script_position[1] >= 5) || $realtime > deadline);
      wait_ns(1000.0);

      if (script_position[0] >= 3 && script_reply_end[0].size() > 0) begin
        elapsed = script_times[0][2] - script_reply_end[0][0];
        $display("lane 0: the word after the match branch %0.1f ns after the status beat", elapsed);
        check(elapsed <= POLL_BRANCH_NS, $sformatf("lane 0: the word after the match branch left %0.1f ns after the status beat, more than %0.0f ns",
                                                   elapsed, POLL_BRANCH_NS));
      end
      if (script_position[1] >= 3) begin
        elapsed = script_times[1][2] - script_times[1][1];
        $display("lane 1: timeout branch %0.1f ns after the request, TIMEOUT is %0.1f ns", elapsed, limit);
        check(elapsed >= limit, $sformatf("lane 1: the timeout branch left %0.1f ns after the request, before TIMEOUT", elapsed));
        check(elapsed <= limit + TIMEOUT_BRANCH_NS, $sformatf("lane 1: the timeout branch left %0.1f ns after the request, more than %0.0f ns after TIMEOUT",
                                                              elapsed, TIMEOUT_BRANCH_NS));
      end
      finish_script(0, 3);
      finish_script(1, 5);
      for (int port = 0; port < 2; port++) begin
        check_port_idle(port, 1);
      end
      record.value = make_record(32'h0, 0, script_tag(1, 0), 0, KIND_TIMEOUT, 1);
      record.care = CARE_ALL;
      record.optional = 1'b0;
      records[1].push_back(record);
      check_scripted_log(records);
    endtask

    // Both ports run the same batch from one strobe: a read whose request carries 396 filler
    // words, a write with 366, and a closing word, all in one burst. Each lane must send
    // every word without a vclk cycle of low strobe.
    localparam int READ_BURST_WORDS = 403;
    localparam int WRITE_BURST_WORDS = 404;

    task automatic one_strobe_for_both_ports();
      bit [31:0]        code [int];
      bit [31:0]        data [8];
      bit [63:0]        words [$];
      expected_record_t records [2][$];
      int               total;
      realtime          deadline;

      step("both ports started by one strobe, an 8-beat read with beat words first");
      code[0] = 32'h14F0_0000;
      code[1] = 32'h12E0_0300;
      code[2] = 32'h15E0_0000;
      code[3] = 32'h13E4_0000;
      code[4] = 32'h10E0_FF00;
      code[5] = 32'h10E0_6D00;
      code[6] = 32'h0000_0000;
      code[64] = 32'h14F0_0000;
      code[65] = 32'h11E0_0000;
      code[66] = 32'h12E0_0300;
      code[67] = 32'h15E8_0000;
      code[68] = 32'h10E0_FF00;
      code[69] = 32'h10E0_8B00;
      code[70] = 32'h0000_0000;
      code[192] = 32'h14D0_0000;
      code[193] = 32'h0000_0000;
      program_bring_up(code, 20000, 30);

      total = READ_BURST_WORDS + WRITE_BURST_WORDS + 1;
      for (int port = 0; port < 2; port++) begin
        // Read, mask 0
        words.delete();
        words.push_back(64'h0000_0000_0000_52F5);
        for (int beat = 0; beat < 8; beat++) begin
          words.push_back({32'h0, random_word()});
          data[beat] = random_word();
        end
        send_command(port, words);
        expect_words(port, 8'h52);
        expect_words(port, ANY_TAG);
        expect_bytes(port, 32'h0);
        expect_words(port, 8'h07);
        answer_last(port, make_reply(8, data, 1000.0));
        expect_words(port, 8'h00, 256 + 140);

        // Write
        words.delete();
        words.push_back(64'h0000_0008_0000_57F0);
        for (int beat = 0; beat < 8; beat++) begin
          data[beat] = random_word();
          words.push_back({32'h0, data[beat]});
        end
        send_command(port, words);
        expect_words(port, 8'h57);
        expect_bytes(port, 32'h8);
        expect_words(port, 8'h07);
        for (int beat = 0; beat < 8; beat++) begin
          expect_bytes(port, data[beat]);
        end
        expect_words(port, 8'h00, 256 + 110);

        // Closing word
        words.delete();
        words.push_back(64'h0000_0000_0000_5A03);
        send_command(port, words);
        expect_words(port, 8'h5A);
      end
      send_commit(0);
      send_commit(1);
      clear_samples();
      measuring = 1'b1;
      pulse_start();

      deadline = $realtime + 20000.0;
      `UNTIL((script_position[0] >= total && script_position[1] >= total) || $realtime > deadline);
      wait_ns(100.0);
      measuring = 1'b0;
      for (int port = 0; port < 2; port++) begin
        $display("lane %0d: %0d words, strobe low for %0d vclk cycles between the first and the last", port,
                 script_position[port], idle_inside(port));
        check(idle_inside(port) == 0, $sformatf("lane %0d: the strobe was low for %0d vclk cycles inside the burst", port,
                                                idle_inside(port)));
        finish_script(port, total);
        check_counter(port, PORT_UNDERRUN_COUNT, 0);
      end
      clear_samples();

      deadline = $realtime + 5000.0;
      `UNTIL((replies_waiting(0) == 0 && replies_waiting(1) == 0) || $realtime > deadline);
      wait_ns(500.0);
      for (int port = 0; port < 2; port++) begin
        check_port_idle(port, 1);
      end
      check_scripted_log(records);
    endtask

    // Both ports run two 8-beat reads of eleven words each in one burst from one strobe, then
    // a closing word. The second read's first word is the burst's twelfth, and only the fourth
    // word of a burst waits for a read's beat words, so it must follow the first read at once.
    localparam int OPEN_BURST_READ_WORDS = 11;

    task automatic read_deep_in_open_burst();
      bit [31:0]        code [int];
      bit [31:0]        data [8];
      bit [31:0]        address;
      bit [7:0]         opcode;
      bit [63:0]        words [$];
      expected_record_t records [2][$];
      int               total;
      realtime          deadline;

      step("both ports started by one strobe, a second 8-beat read from the twelfth word of the burst");
      code[64] = 32'h14F0_0000;
      code[65] = 32'h11E0_0000;
      code[66] = 32'h12E0_0300;
      code[67] = 32'h10E0_0300;
      code[68] = 32'h15E8_0000;
      code[69] = 32'h0000_0000;
      code[192] = 32'h14D0_0000;
      code[193] = 32'h0000_0000;
      program_bring_up(code, 20000, 30);

      total = 2 * OPEN_BURST_READ_WORDS + 1;
      for (int port = 0; port < 2; port++) begin
        for (int read = 0; read < 2; read++) begin
          opcode = 8'h52 + 8'(read);
          address = 32'h00C0_0000 | (32'(port) << 12) | (32'(read) << 4);
          words.delete();
          words.push_back(command_header(1, 1'b1, 1'b0, 8, 1'b1, opcode, address));
          for (int beat = 0; beat < 8; beat++) begin
            words.push_back({32'h0, random_word()});
            data[beat] = random_word();
          end
          send_command(port, words);
          expect_words(port, int'(opcode));
          expect_words(port, ANY_TAG);
          expect_bytes(port, address);
          expect_words(port, 8'h00, 4);
          expect_words(port, 8'h07);
          answer_last(port, make_reply(8, data, 1000.0));
        end

        words.delete();
        words.push_back(64'h0000_0000_0000_5A03);
        send_command(port, words);
        expect_words(port, 8'h5A);
      end
      send_commit(0);
      send_commit(1);
      clear_samples();
      measuring = 1'b1;
      pulse_start();

      deadline = $realtime + 5000.0;
      `UNTIL((script_position[0] >= total && script_position[1] >= total) || $realtime > deadline);
      wait_ns(100.0);
      measuring = 1'b0;
      for (int port = 0; port < 2; port++) begin
        $display("lane %0d: %0d words, strobe low for %0d vclk cycles between the first and the last", port,
                 script_position[port], idle_inside(port));
        check(idle_inside(port) == 0, $sformatf("lane %0d: the strobe was low for %0d vclk cycles inside the burst", port,
                                                idle_inside(port)));
        finish_script(port, total);
        check_counter(port, PORT_UNDERRUN_COUNT, 0);
      end
      clear_samples();

      deadline = $realtime + 5000.0;
      `UNTIL((replies_waiting(0) == 0 && replies_waiting(1) == 0) || $realtime > deadline);
      wait_ns(500.0);
      for (int port = 0; port < 2; port++) begin
        check_port_idle(port, 2);
      end
      check_scripted_log(records);
    endtask

    // Runs
    task automatic test_read_programs();
      watchdog_limit = 200000.0;
      read_loop_with_beat_words();
      beat_data_in_read_requests();
    endtask

    task automatic test_burst_start();
      watchdog_limit = 200000.0;
      short_poll_request();
      one_strobe_for_both_ports();
      read_deep_in_open_burst();
    endtask
