// Tests, one per run

    // From a poll's status beat at the receive pins to the first word of the branch at the
    // transmit pins: the 8-cycle poll pipeline, the capture, both FIFO crossings and the
    // launch. A retry also takes a new tag and needs four words in the lane to start.
    localparam real POLL_BRANCH_NS = 250.0;
    localparam real POLL_RETRY_NS = 350.0;

    task automatic wait_until(realtime moment);
      if (moment > $realtime) begin
        #(moment - $realtime);
      end
    endtask

    // Waits until the device has launched the given byte of a reply, early in that rx_clk cycle
    task automatic wait_reply_byte(int port, int plan, int position);
      forever begin
        if (port == 0) begin
          @(negedge rx_clk0);
        end else begin
          @(negedge rx_clk1);
        end
        #1.0;
        if (replying[port] && current_reply[port].plan == plan && reply_position[port] == position) begin
          break;
        end
      end
    endtask

    function automatic void release_port(int port);
      foreach (plans[index]) begin
        if (plans[index].port == port) begin
          plans[index].hold = 1'b0;
        end
      end
      release_replies(port);
    endfunction

    function automatic bit [31:0] half_field(bit [31:0] status, int half);
      return (status >> (2 * half)) & 32'h3;
    endfunction

    task automatic wait_half_free(int port, int half, real limit = 100000.0);
      bit [31:0] status;
      realtime deadline;
      deadline = $realtime + limit;
      forever begin
        register_read(REG_HALF_STATUS, status);
        if (half_field(status, 2 * port + half) == 32'h0) begin
          break;
        end
        if ($realtime > deadline) begin
          abort($sformatf("half %0d of port %0d is not free: HALF_STATUS 0x%08x", half, port, status));
        end
        wait_ns(200.0);
      end
    endtask

    task automatic check_marks(int port, bit [7:0] expected [$]);
      if (mark_seen[port].size() != expected.size()) begin
        error($sformatf("lane %0d: %0d mark frames seen, expected %0d", port, mark_seen[port].size(), expected.size()));
        return;
      end
      foreach (expected[index]) begin
        check(mark_seen[port][index] == expected[index],
              $sformatf("lane %0d: mark %0d is 0x%02x, expected 0x%02x", port, index, mark_seen[port][index], expected[index]));
      end
    endtask

    // Strobe-low vclk cycles between the first and the last word sampled on a lane
    function automatic int idle_inside(int port);
      int first;
      int last;
      int idle;
      first = -1;
      last = -1;
      idle = 0;
      foreach (sample_strobe[port][index]) begin
        if (sample_strobe[port][index]) begin
          if (first < 0) begin
            first = index;
          end
          last = index;
        end
      end
      for (int index = first; index >= 0 && index <= last; index++) begin
        idle += sample_strobe[port][index] ? 0 : 1;
      end
      return idle;
    endfunction

    function automatic void clear_samples();
      for (int port = 0; port < 2; port++) begin
        sample_time[port].delete();
        sample_strobe[port].delete();
      end
    endfunction

    // Registers, errors, command halves and start strobes
    task automatic test_registers();
      bit [31:0]   value;
      int          seq;
      bit [7:0]    unknown [$];
      bit [7:0]    unused [$];
      bit [7:0]    read_only [$];
      bit [63:0]   words [$];
      bit [7:0]    marks [2][$];
      int          frames;
      watchdog_limit = 600000.0;

      step("reset values");
      release_chip_reset();
      check_reset_values();
      ready_watch = 1'b1;

      step("register reads and writes");
      host_gap_percent = 20;
      host_out_stall_percent = 20;
      register_write(REG_CONTROL, 32'hFFFF_FFFF);
      register_check(REG_CONTROL, 32'h0000_003F);
      post_write(REG_CONTROL, 32'h0000_0000, STATUS_DONE, seq);
      `UNTIL(packet_sent_time.exists(seq));
      check_clock_start(packet_sent_time[seq]);
      wait_response(seq);
      for (int port = 0; port < 2; port++) begin
        register_write(port_register(port, PORT_TIMEOUT), 32'hFFFF_FFFF);
        register_check(port_register(port, PORT_TIMEOUT), 32'h00FF_FFFF);
        register_write(port_register(port, PORT_QUARANTINE), 32'hFFFF_FFFF);
        register_check(port_register(port, PORT_QUARANTINE), 32'h00FF_FFFF);
        register_write(port_register(port, PORT_POLL_VALUE), 32'hDEAD_BEEF ^ 32'(port));
        register_check(port_register(port, PORT_POLL_VALUE), 32'hDEAD_BEEF ^ 32'(port));
        register_write(port_register(port, PORT_POLL_MASK), 32'h0F0F_0F0F << port);
        register_check(port_register(port, PORT_POLL_MASK), 32'h0F0F_0F0F << port);
      end
      register_write(REG_MICROCODE_ADDRESS, 32'hFFFF_FFFF);
      register_check(REG_MICROCODE_ADDRESS, 32'h0000_01FF);
      register_write(REG_LOG_STATUS, 32'hFFFF_FFFF);
      register_check(REG_LOG_STATUS, 32'h0000_0000);
      register_write(REG_START, 32'h0000_0000);
      set_port_timing(0, 20000, 100);
      set_port_timing(1, 4000, 100);

      step("read-only and unused registers");
      read_only = '{REG_ID, REG_HALF_STATUS, port_register(0, PORT_STATUS), port_register(0, PORT_UNDERRUN_COUNT),
                    port_register(1, PORT_DROPPED_COUNT), port_register(1, PORT_RETIRED_COUNT)};
      foreach (read_only[index]) begin
        post_write(read_only[index], 32'h5A5A_5A5A, STATUS_NO_REGISTER, seq);
      end
      post_read_check(REG_ID, CHIP_ID, 32'hFFFF_FFFF, STATUS_DONE, seq);
      post_read_check(port_register(1, PORT_RETIRED_COUNT), 32'h0, 32'hFFFF_FFFF, STATUS_DONE, seq);
      unused = '{8'h20, 8'h24, 8'h3C, 8'h80, 8'hA4, 8'hFC, 8'h01, 8'h42, 8'h1E};
      foreach (unused[index]) begin
        post_read_check(unused[index], 32'h0, 32'hFFFF_FFFF, STATUS_NO_REGISTER, seq);
        post_write(unused[index], 32'h1234_5678, STATUS_NO_REGISTER, seq);
      end
      post_read(REG_ERROR_COUNT, STATUS_DONE, seq);
      wait_all_responses();

      step("unknown bytes");
      unknown = '{8'h00, 8'h0F, 8'h11, 8'h21, 8'h32, 8'h42, 8'h51, 8'h60, 8'h7F, 8'h90, 8'hF0, 8'hFF};
      foreach (unknown[index]) begin
        post_unknown(unknown[index], seq);
        post_read_check(REG_ID, CHIP_ID, 32'hFFFF_FFFF, STATUS_DONE, seq);
      end
      post_read(REG_ERROR_COUNT, STATUS_DONE, seq);
      post_write(REG_ERROR_COUNT, 32'h0000_0000, STATUS_DONE, seq);
      post_read_check(REG_ERROR_COUNT, 32'h0, 32'hFFFF_FFFF, STATUS_DONE, seq);
      wait_all_responses();
      host_gap_percent = 0;
      host_out_stall_percent = 0;

      // host_out_valid must rise with host_out_ready low, and the byte must then wait
      step("a response while host_out_ready is low");
      host_out_hold = 1'b1;
      post_read_check(REG_ID, CHIP_ID, 32'hFFFF_FFFF, STATUS_DONE, seq);
      `UNTIL(packet_sent_time.exists(seq));
      for (int cycle = 0; cycle < 100 && !host_out_valid; cycle++) begin
        @(negedge hclk);
      end
      check(host_out_valid && host_out_data == 8'hA0,
            $sformatf("with host_out_ready low, host_out_valid is %0d and host_out_data 0x%02x 100 hclk cycles after a register read",
                      host_out_valid, host_out_data));
      for (int cycle = 0; cycle < 20; cycle++) begin
        @(negedge hclk);
        check(host_out_valid && host_out_data == 8'hA0 && !host_out_ready,
              $sformatf("with host_out_ready low, the response byte did not hold (valid %0d, data 0x%02x)", host_out_valid, host_out_data));
      end
      check(response_bytes.size() == 0, "a response byte moved while host_out_ready was low");
      host_out_hold = 1'b0;
      wait_all_responses();

      step("microcode access");
      register_write(REG_MICROCODE_ADDRESS, 32'h0000_0005);
      register_write(REG_MICROCODE_DATA, 32'h1234_5678, STATUS_PORT_ACTIVE);
      register_read(REG_MICROCODE_DATA, value, STATUS_PORT_ACTIVE);
      register_check(REG_MICROCODE_ADDRESS, 32'h0000_0005);
      set_control(6'b000001);
      register_write(REG_MICROCODE_ADDRESS, 32'h0000_0105);
      register_write(REG_MICROCODE_DATA, 32'h1234_5678, STATUS_PORT_ACTIVE);
      register_check(REG_MICROCODE_ADDRESS, 32'h0000_0105);
      mark_wait = 1;
      load_microcode(0);
      register_check(REG_MICROCODE_ADDRESS, 32'h0000_00C6);
      set_control(6'b000011);
      mark_wait = 6;
      load_microcode(1);
      verify_microcode(1);
      mark_wait = 1;
      build_microcode();
      verify_microcode(0);

      step("commands while the port is in reset");
      release_port_resets(6'b000010);
      words = mark_command(1);
      send_command(1, words, STATUS_PORT_RESET);
      send_commit(1, STATUS_PORT_RESET);
      words.delete();
      post_raw_command(1, 0, words, STATUS_PORT_RESET, seq);
      wait_all_responses();
      words = mark_command(1);
      register_check(REG_HALF_STATUS, 32'h0);
      release_port_resets(6'b000000);
      send_command(1, words, STATUS_DONE);
      marks[1].push_back(mark_code(1));
      register_check(REG_HALF_STATUS, 32'h0000_0010);
      send_commit(1, STATUS_DONE);
      register_check(REG_HALF_STATUS, 32'h0000_0420);

      step("bad lengths and the discarded batch");
      words.delete();
      post_raw_command(0, 0, words, STATUS_BAD_LENGTH, seq);
      post_read_check(REG_HALF_STATUS, 32'h0000_1000, 32'h0000_100F, STATUS_DONE, seq);
      post_command(0, mark_command(2), STATUS_DISCARDED, seq);
      post_commit(0, STATUS_DISCARDED, seq);
      post_read_check(REG_HALF_STATUS, 32'h0000_0000, 32'h0000_100F, STATUS_DONE, seq);
      wait_all_responses();

      for (int word = 0; word < 10; word++) begin
        words.push_back(command_header(PROGRAM_MARK, 1'b0, 1'b0, 1, 1'b0, OPCODE_MARK, 32'h0));
      end
      post_raw_command(0, 10, words, STATUS_BAD_LENGTH, seq);
      post_commit(0, STATUS_DISCARDED, seq);
      words.delete();
      words.push_back(command_header(PROGRAM_READ, 1'b1, 1'b0, 2, 1'b1, read_opcode(2), 32'h10));
      words.push_back(64'hFFFF_FFFF_0000_0000);
      post_command(0, words, STATUS_BAD_LENGTH, seq);
      post_commit(0, STATUS_DISCARDED, seq);
      words = write_command(32'h20, 1);
      words.push_back(64'h0);
      post_command(0, words, STATUS_BAD_LENGTH, seq);
      post_commit(0, STATUS_DISCARDED, seq);
      post_command(0, mark_command(3), STATUS_DONE, seq);
      post_command(0, mark_command(4), STATUS_DONE, seq);
      words.delete();
      post_raw_command(0, 0, words, STATUS_BAD_LENGTH, seq);
      post_read_check(REG_HALF_STATUS, 32'h0000_1000, 32'h0000_100F, STATUS_DONE, seq);
      post_command(0, mark_command(5), STATUS_DISCARDED, seq);
      post_commit(0, STATUS_DISCARDED, seq);
      post_commit(0, STATUS_NO_HALF, seq);
      post_read_check(REG_HALF_STATUS, 32'h0000_0000, 32'h0000_100F, STATUS_DONE, seq);
      post_command(0, mark_command(6), STATUS_DONE, seq);
      words.delete();
      post_raw_command(0, 0, words, STATUS_BAD_LENGTH, seq);
      post_raw_command(0, 0, words, STATUS_DISCARDED, seq);
      post_commit(0, STATUS_DISCARDED, seq);
      post_read_check(REG_HALF_STATUS, 32'h0000_0000, 32'h0000_100F, STATUS_DONE, seq);
      wait_all_responses();

      step("a command that does not fit in the half");
      for (int command = 0; command < 28; command++) begin
        post_command(0, write_command(32'h100 + 32'(8 * command), 8), STATUS_DONE, seq);
      end
      for (int command = 0; command < 4; command++) begin
        post_command(0, mark_command(7), STATUS_DONE, seq);
      end
      post_read_check(REG_HALF_STATUS, 32'h0000_0001, 32'h0000_100F, STATUS_DONE, seq);
      post_command(0, mark_command(8), STATUS_NO_FIT, seq);
      post_read_check(REG_HALF_STATUS, 32'h0000_1000, 32'h0000_100F, STATUS_DONE, seq);
      post_command(0, mark_command(9), STATUS_DISCARDED, seq);
      post_commit(0, STATUS_DISCARDED, seq);
      post_read_check(REG_HALF_STATUS, 32'h0000_0000, 32'h0000_100F, STATUS_DONE, seq);
      wait_all_responses();

      step("both halves committed");
      send_command(0, mark_command(2), STATUS_DONE);
      send_commit(0);
      send_command(0, mark_command(3), STATUS_DONE);
      send_commit(0);
      marks[0] = '{mark_code(2), mark_code(3)};
      register_check(REG_HALF_STATUS, 32'h0000_042A);
      words.delete();
      post_raw_command(0, 0, words, STATUS_NO_HALF, seq);
      post_command(0, mark_command(5), STATUS_DISCARDED, seq);
      post_commit(0, STATUS_DISCARDED, seq);
      post_read_check(REG_HALF_STATUS, 32'h0000_042A, 32'hFFFF_FFFF, STATUS_DONE, seq);
      wait_all_responses();

      step("start strobe rules");
      register_write(REG_START, 32'h0000_0002);
      wait_ns(2000.0);
      check(frames_seen[0] == 0 && frames_seen[1] == 0, "a START write with bit 0 clear started a port");
      pulse_start();
      wait_frames(0, 2);
      wait_frames(1, 1);
      wait_ns(500.0);
      check_marks(0, marks[0]);
      check_marks(1, marks[1]);
      register_check(REG_HALF_STATUS, 32'h0000_0C00);

      pulse_start();
      wait_ns(300.0);
      send_command(1, mark_command(4), STATUS_DONE);
      send_commit(1);
      marks[1].push_back(mark_code(4));
      register_check(REG_HALF_STATUS, 32'h0000_0880);
      wait_ns(2000.0);
      check(frames_seen[1] == 1, "a port ran a half committed after the strobe, with no strobe of its own");
      start_register();
      wait_frames(1, 2);
      wait_ns(300.0);
      check_marks(1, marks[1]);

      for (int command = 0; command < 6; command++) begin
        add_write(0, 32'h200 + 32'(8 * command), 8);
      end
      send_batch(0);
      frames = frames_seen[0];
      pulse_start();
      wait_frames(0, frames + 1);
      pulse_start();
      register_check(port_register(0, PORT_STATUS), 32'h0000_1000, 32'h0000_1000);
      wait_frames(0, frames + 6);
      wait_ns(500.0);
      add_mark(0, 5);
      send_batch(0);
      marks[0].push_back(mark_code(5));
      wait_ns(2000.0);
      check(frames_seen[0] == frames + 6, "a strobe that found the port running started its next half");
      pulse_start();
      wait_frames(0, frames + 7);
      wait_ns(300.0);
      check_marks(0, marks[0]);

      step("change of half without a pause");
      for (int half = 0; half < 2; half++) begin
        for (int command = 0; command < 3; command++) begin
          add_write(1, 32'h300 + 32'(64 * half + 8 * command), 8);
        end
        send_batch(1);
      end
      frames = frames_seen[1];
      clear_samples();
      measuring = 1'b1;
      pulse_start();
      wait_frames(1, frames + 6);
      measuring = 1'b0;
      check(idle_inside(1) == 0, $sformatf("lane 1 paused for %0d vclk cycles across two committed halves", idle_inside(1)));
      clear_samples();

      // Enough commands stay behind the read that waits for a tag that the half is still being fetched
      step("commit ahead of a slow port");
      for (int read = 0; read < 48; read++) begin
        int plan;
        plan = add_read(0, 32'h400 + 32'(read), 1);
        plans[plan].hold = 1'b1;
      end
      send_batch(0);
      pulse_start();
      wait_requests(0, TAGS);
      wait_ns(1000.0);
      check(requests_seen[0] == TAGS, $sformatf("port 0 sent %0d reads with %0d tags", requests_seen[0], TAGS));
      register_check(port_register(0, PORT_STATUS), 32'h0000_1000 | 32'(TAGS), 32'h0000_103F);
      register_check(REG_HALF_STATUS, 32'h0000_0003, 32'h0000_000F);
      add_write(0, 32'h500, 1);
      add_write(0, 32'h501, 1);
      add_mark(0, 6);
      send_batch(0);
      marks[0].push_back(mark_code(6));
      register_check(REG_HALF_STATUS, 32'h0000_000B, 32'h0000_000F);

      post_command(0, mark_command(7), STATUS_NO_HALF, seq);
      post_read_check(REG_HALF_STATUS, 32'h0000_100B, 32'h0000_100F, STATUS_DONE, seq);
      post_command(0, mark_command(8), STATUS_DISCARDED, seq);
      post_commit(0, STATUS_DISCARDED, seq);
      post_read_check(REG_HALF_STATUS, 32'h0000_000B, 32'h0000_100F, STATUS_DONE, seq);
      for (int command = 0; command < 4; command++) begin
        add_write(1, 32'h600 + 32'(4 * command), 4);
        void'(add_read(1, 32'h600 + 32'(4 * command), 4));
      end
      send_batch(1);
      start_register();
      post_log_read(16, seq);
      wait_all_responses();
      check(response_records[seq] == 0, "the fail log is not empty");
      settle(1);

      release_port(0);
      wait_half_free(0, 0);
      add_mark(0, 7);
      add_mark(0, 8);
      send_batch(0);
      marks[0].push_back(mark_code(7));
      marks[0].push_back(mark_code(8));
      pulse_start();
      settle_both();
      wait_ns(500.0);
      check_marks(0, marks[0]);
      check_log();
      check_retired(0);
      check_retired(1);

      step("empty fail log and error count");
      read_log(10, frames);
      check(frames == 0, $sformatf("an empty fail log returned %0d records", frames));
      read_log(0, frames);
      check(frames == 0, $sformatf("a fail log read of 0 records returned %0d", frames));
      register_read(REG_ERROR_COUNT, value);
      $display("error count %0d as predicted, host_in_ready low for at most %0d hclk cycles", value, ready_low_longest);
    endtask

    // Bursts, branch after idle, issue at retire, back-to-back requests
    localparam int BACK_TO_BACK_READS = 60;

    task automatic test_bursts();
      int        plan;
      int        frames [2];
      int        gaps [2];
      int        first_reads [2][$];
      int        second_reads [2][$];
      watchdog_limit = 400000.0;

      mark_wait = 40;
      step("bring-up");
      bring_up(4000, 100);

      step("write and read bursts");
      for (int port = 0; port < 2; port++) begin
        for (int beats = 1; beats <= 8; beats++) begin
          add_write(port, 32'h0000_1000 + 32'(16 * beats), beats);
        end
        for (int beats = 8; beats >= 1; beats--) begin
          void'(add_read(port, 32'h0000_1000 + 32'(16 * beats), beats));
        end
        void'(add_read(port, 32'h0002_0000, 4));
        void'(add_read(port, 32'h0000_1080, 8, 1'b1, 32'h00FF_FF00));
        plan = add_read(port, 32'h0000_1050, 5);
        plans[plan].corrupt_beat = 3;
        plans[plan].corrupt_xor = 32'h0001_0000;
        plan = add_read(port, 32'h0000_1060, 6, 1'b1, 32'hFFFF_0000);
        plans[plan].corrupt_beat = 2;
        plans[plan].corrupt_xor = 32'h0000_0100;
        void'(add_read(port, 32'h0000_1030, 3, 1'b0));
        add_empty_write(port, 32'h0000_10A0, 1 + port * 4);
        void'(add_read(port, 32'h0000_10A0, 1 + port * 4));
        send_batch(port);
      end
      pulse_start();
      settle_both();
      check_log();
      check_retired(0);
      check_retired(1);

      for (int port = 0; port < 2; port++) begin
        check_counter(port, PORT_UNDERRUN_COUNT, gaps_seen[port]);
      end

      step("branch after idle at each core_clk phase");
      gaps = gaps_seen;
      for (int trial = 0; trial < 12; trial++) begin
        for (int port = 0; port < 2; port++) begin
          add_write(port, 32'h3000 + 32'(16 * trial), trial < 6 ? 1 : 8);
          send_batch(port);
        end
        frames = frames_seen;
        @(posedge vclk);
        core_cycles(trial % 6);
        pulse_start();
        wait_frames(0, frames[0] + 1);
        wait_frames(1, frames[1] + 1);
      end
      for (int port = 0; port < 2; port++) begin
        check(gaps_seen[port] == gaps[port], $sformatf("lane %0d: %0d vclk cycles without a word inside write bursts", port,
                                                       gaps_seen[port] - gaps[port]));
        check_counter(port, PORT_UNDERRUN_COUNT, gaps[port]);
        for (int trial = 0; trial < 12; trial++) begin
          void'(add_read(port, 32'h3000 + 32'(16 * trial), trial < 6 ? 1 : 8));
        end
        send_batch(port);
      end
      pulse_start();
      settle_both();
      check_log();

      step("a read issued as the only outstanding read retires");
      for (int port = 0; port < 2; port++) begin
        for (int trial = 0; trial < 20; trial++) begin
          plan = add_read(port, 32'h5000 + 32'(8 * trial), 1);
          plans[plan].latency = 100.0 + 10.0 * real'(trial) + 5.0 * real'(port);
          first_reads[port].push_back(plan);
          add_mark(port, trial % 16);
          plan = add_read(port, 32'h5004 + 32'(8 * trial), 1);
          plans[plan].latency = 20.0;
          second_reads[port].push_back(plan);
          add_mark(port, 15);
        end
        send_batch(port);
      end
      pulse_start();
      settle_both();
      check_log();
      check_retired(0);
      check_retired(1);
      for (int port = 0; port < 2; port++) begin
        string line;
        line = $sformatf("port %0d, second request minus first reply end (ns):", port);
        foreach (first_reads[port][trial]) begin
          line = {line, $sformatf(" %0.0f", plans[second_reads[port][trial]].request_time - plans[first_reads[port][trial]].answer_end)};
        end
        $display("%s", line);
      end

      // The read program has no branch, so the next command and its first instruction are
      // prefetched and the six-word frames must follow one another without a gap
      step("six-word read requests back to back");
      reply_latency_min = '{20.0, 20.0};
      reply_latency_max = '{60.0, 60.0};
      for (int port = 0; port < 2; port++) begin
        for (int read = 0; read < BACK_TO_BACK_READS; read++) begin
          void'(add_read(port, 32'h0000_7000 + 32'(read), 1));
        end
        send_batch(port);
      end
      frames = frames_seen;
      gaps = gaps_seen;
      clear_samples();
      measuring = 1'b1;
      pulse_start();
      wait_frames(0, frames[0] + BACK_TO_BACK_READS);
      wait_frames(1, frames[1] + BACK_TO_BACK_READS);
      measuring = 1'b0;
      for (int port = 0; port < 2; port++) begin
        $display("lane %0d: %0d read requests in %0d vclk cycles, %0d of them idle", port, BACK_TO_BACK_READS,
                 BACK_TO_BACK_READS * 6 + idle_inside(port), idle_inside(port));
        check(idle_inside(port) == 0, $sformatf("lane %0d: %0d idle vclk cycles between back-to-back read requests", port,
                                                idle_inside(port)));
        check(gaps_seen[port] == gaps[port], $sformatf("lane %0d: %0d underruns inside read requests", port,
                                                       gaps_seen[port] - gaps[port]));
      end
      clear_samples();
      settle_both();
      check_log();
      check_retired(0);
      check_retired(1);
      for (int port = 0; port < 2; port++) begin
        check_counter(port, PORT_UNDERRUN_COUNT, gaps_seen[port]);
      end

      fill_beside_stream();
    endtask

    // Port 1's fill half is moved into the bank that port 0 runs from next, and port 1's
    // commands are sent while port 0 streams read requests from that bank. The host words
    // take the bank first, so port 0 loses fetch cycles, but its queue must hide them.
    localparam int STREAM_READS = 80;

    task automatic fill_beside_stream();
      bit [31:0] status;
      int        frames;
      int        accepted;
      int        taken;
      int        seq;
      int        position;
      bit [63:0] words [$];

      step("port 1 commands written into the bank that port 0 streams from");
      register_read(REG_HALF_STATUS, status);
      if (status[10] != status[8]) begin
        add_mark(1, 1);
        send_batch(1);
        frames = frames_seen[1];
        pulse_start();
        wait_frames(1, frames + 1);
        settle(1);
        register_read(REG_HALF_STATUS, status);
      end
      check(status[10] == status[8] && status[9] == status[8],
            $sformatf("HALF_STATUS 0x%08x: port 1 does not fill the bank that port 0 runs next", status));

      for (int read = 0; read < STREAM_READS; read++) begin
        void'(add_read(0, 32'h0000_7800 + 32'(read), 1));
      end
      send_batch(0);
      for (int command = 0; command < 6; command++) begin
        add_write(1, 32'h0000_7A00 + 32'(8 * command), 8);
      end
      frames = frames_seen[0];
      clear_samples();
      measuring = 1'b1;
      pulse_start();
      accepted = host_accepted;
      position = 0;
      foreach (batch_lengths[1][index]) begin
        words.delete();
        for (int word = 0; word < batch_lengths[1][index]; word++) begin
          words.push_back(batch_words[1][position + word]);
        end
        position += batch_lengths[1][index];
        post_command(1, words, STATUS_DONE, seq);
      end
      post_commit(1, STATUS_DONE, seq);
      clear_batch(1);
      wait_frames(0, frames + STREAM_READS);
      taken = host_accepted - accepted;
      measuring = 1'b0;
      wait_all_responses();
      $display("lane 0: %0d read requests with %0d idle vclk cycles, while the host sent %0d bytes for port 1",
               STREAM_READS, idle_inside(0), taken);
      check(taken >= 8 * 9 * 2, $sformatf("only %0d bytes of port 1's commands arrived while port 0 streamed", taken));
      check(idle_inside(0) == 0, $sformatf("lane 0: %0d idle vclk cycles while the host wrote into its bank", idle_inside(0)));
      clear_samples();

      pulse_start();
      settle_both();
      for (int command = 0; command < 6; command++) begin
        void'(add_read(1, 32'h0000_7A00 + 32'(8 * command), 8));
      end
      send_batch(1);
      pulse_start();
      settle_both();
      check_log();
      check_retired(0);
      check_retired(1);
    endtask

    // RETIRED_COUNT read while reads retire. A read retires in issue order, no sooner than
    // its last beat is at the receive pins and no later than RETIRE_NS after that or after the
    // read before it retired, so the value served must lie between the reads surely retired
    // when the packet was taken and those that could have retired by its response.
    localparam real RETIRE_NS = 400.0;

    function automatic void check_retired_while_counting(int port, int seq, int base, ref int previous);
      int      order [$];
      int      low;
      int      high;
      int      count;
      bit      low_done;
      bit      high_done;
      realtime latest;
      foreach (plans[index]) begin
        if (plans[index].port == port && !plans[index].cancelled && !plans[index].reported) begin
          order.push_back(index);
        end
      end
      order.sort(item) with (plans[item].read_number);
      low = 0;
      high = 0;
      low_done = 1'b0;
      high_done = 1'b0;
      latest = 0.0;
      foreach (order[position]) begin
        realtime complete;
        complete = plans[order[position]].complete_time;
        high_done = high_done || complete == 0.0 || complete > response_time[seq];
        high += high_done ? 0 : 1;
        if (complete > latest) begin
          latest = complete;
        end
        latest += RETIRE_NS;
        low_done = low_done || complete == 0.0 || latest > packet_sent_time[seq];
        low += low_done ? 0 : 1;
      end
      count = int'(response_data[seq]) - base;
      check(count >= low && count <= high && count >= previous,
            $sformatf("port %0d: RETIRED_COUNT read %0d reads retired, while %0d to %0d could have, and %0d before", port, count,
                      low, high, previous));
      previous = count;
    endfunction

    // Sustained workload
    localparam int WORKLOAD_PAIRS = 14;

    task automatic test_workload();
      int        plan;
      int        frames [2];
      int        gaps [2];
      int        delivered [2];
      int        workload_plans [$];
      int        seq;
      realtime   first_word [2];
      realtime   last_word [2];
      realtime   window_start;
      realtime   window_end;
      longint    cycles;
      longint    words;
      longint    compared;
      longint    delivered_total;
      bit [31:0] target;
      bit [31:0] mask;
      bit [31:0] value;
      int        retired_reads [2];
      int        retired_base [2];
      int        retired_previous [2];
      watchdog_limit = 600000.0;

      step("bring-up");
      bring_up(4000, 100);
      reply_latency_min = '{100.0, 100.0};
      reply_latency_max = '{500.0, 500.0};

      step("four halves of writes and reads");
      for (int half = 0; half < 2; half++) begin
        for (int port = 0; port < 2; port++) begin
          for (int pair = 0; pair < WORKLOAD_PAIRS; pair++) begin
            add_write(port, 32'h8000 + 32'(64 * (pair + WORKLOAD_PAIRS * half)), 8);
            if (pair % 4 == 3) begin
              target = 32'h0010_0000 + 32'(64 * (pair + WORKLOAD_PAIRS * half));
            end else begin
              target = 32'h8000 + 32'(64 * (pair + WORKLOAD_PAIRS * half - (pair == 0 ? 0 : 1)));
            end
            mask = pair % 5 == 2 ? 32'hFFFF_00FF : 32'hFFFF_FFFF;
            plan = add_read(port, target, 8, 1'b1, mask);
            if (half == 1 && pair == 3) begin
              plans[plan].corrupt_beat = 5;
              plans[plan].corrupt_xor = 32'h0000_8000;
            end
            if (half == 0 && pair == 7) begin
              plans[plan].corrupt_beat = 1;
              plans[plan].corrupt_xor = 32'h0000_4400;
            end
            workload_plans.push_back(plan);
          end
          send_batch(port);
        end
      end

      step("workload");
      frames = frames_seen;
      gaps = gaps_seen;
      for (int port = 0; port < 2; port++) begin
        for (int kind = 0; kind < 16; kind++) begin
          idle_after[port][kind] = 0;
        end
      end
      delivered = beats_delivered;
      for (int port = 0; port < 2; port++) begin
        register_read(port_register(port, PORT_RETIRED_COUNT), value);
        retired_base[port] = int'(value);
        retired_previous[port] = 0;
      end
      clear_samples();
      measuring = 1'b1;
      pulse_start();
      while (frames_seen[0] < frames[0] + 4 * WORKLOAD_PAIRS || frames_seen[1] < frames[1] + 4 * WORKLOAD_PAIRS) begin
        post_read(REG_HALF_STATUS, STATUS_DONE, seq);
        post_read(port_register(0, PORT_STATUS), STATUS_DONE, seq);
        post_read(port_register(1, PORT_STATUS), STATUS_DONE, seq);
        post_log_read(4, seq);
        for (int port = 0; port < 2; port++) begin
          post_write(port_register(port, PORT_RETIRED_COUNT), 32'h0, STATUS_NO_REGISTER, seq);
          post_read(port_register(port, PORT_RETIRED_COUNT), STATUS_DONE, retired_reads[port]);
          post_write(port_register(port, port == 0 ? PORT_UNDERRUN_COUNT : PORT_DROPPED_COUNT), 32'h0, STATUS_NO_REGISTER, seq);
        end
        wait_all_responses();
        for (int port = 0; port < 2; port++) begin
          check_retired_while_counting(port, retired_reads[port], retired_base[port], retired_previous[port]);
        end
      end
      measuring = 1'b0;
      settle_both();
      check_log();
      check_retired(0);
      check_retired(1);
      for (int port = 0; port < 2; port++) begin
        check_counter(port, PORT_UNDERRUN_COUNT, gaps_seen[port]);
        check_counter(port, PORT_DROPPED_COUNT, 0);
      end

      for (int port = 0; port < 2; port++) begin
        first_word[port] = -1.0;
        last_word[port] = -1.0;
        foreach (sample_strobe[port][index]) begin
          if (sample_strobe[port][index]) begin
            if (first_word[port] < 0.0) begin
              first_word[port] = sample_time[port][index];
            end
            last_word[port] = sample_time[port][index];
          end
        end
      end
      window_start = first_word[0] > first_word[1] ? first_word[0] : first_word[1];
      window_end = last_word[0] < last_word[1] ? last_word[0] : last_word[1];
      cycles = 0;
      words = 0;
      for (int port = 0; port < 2; port++) begin
        int port_cycles;
        int port_words;
        port_cycles = 0;
        port_words = 0;
        foreach (sample_time[port][index]) begin
          if (sample_time[port][index] >= window_start && sample_time[port][index] <= window_end) begin
            port_cycles++;
            port_words += sample_strobe[port][index] ? 1 : 0;
          end
        end
        $display("lane %0d: %0d words in %0d vclk cycles between %0.1f and %0.1f ns", port, port_words, port_cycles,
                 window_start, window_end);
        cycles += port_cycles;
        words += port_words;
      end

      compared = 0;
      foreach (workload_plans[index]) begin
        bit timed_out;
        timed_out = 1'b0;
        foreach (checked_records[position]) begin
          if (checked_records[position][58:56] == 3'(KIND_TIMEOUT) && checked_records[position][59] == 1'(plans[workload_plans[index]].port)
              && checked_records[position][47:32] == 16'(plans[workload_plans[index]].read_number)) begin
            timed_out = 1'b1;
          end
        end
        if (!timed_out) begin
          compared += plans[workload_plans[index]].beats;
        end
      end
      for (int port = 0; port < 2; port++) begin
        $display("lane %0d: %0d cycles without a word inside bursts, %0d after reads and %0d after writes between bursts",
                 port, gaps_seen[port] - gaps[port], idle_after[port][OPCODE_READ[7:4]], idle_after[port][OPCODE_WRITE[7:4]]);
      end
      delivered_total = (beats_delivered[0] - delivered[0]) + (beats_delivered[1] - delivered[1]);
      $display("%0d beats delivered on the receive lanes, %0d compared; the receive lanes carried replies for %0d%% of the window",
               delivered_total, compared, int'(real'(delivered_total * 4 + 2 * WORKLOAD_PAIRS * 2) * 1000.0 / (window_end - window_start)) / 2);
      $display("FIGURE tx_word_pct %0d", cycles > 0 ? (100 * words) / cycles : 0);
      $display("FIGURE rx_beat_pct %0d", delivered_total > 0 ? (100 * compared) / delivered_total : 0);
      $display("FIGURE workload_start_ns %0.0f", window_start);
      $display("FIGURE workload_end_ns %0.0f", window_end);
      clear_samples();
    endtask

    // Tags, timeouts, quarantine and dropped beats
    task automatic test_tags();
      int        plan;
      int        hold_plan;
      int        duplicate_plan;
      int        overrun_plan;
      int        cut_plan;
      int        late_plan;
      int        unexpected_plan;
      int        late_plan_1;
      int        hold_plan_1;
      int        dropped;
      bit [31:0] value;
      bit [31:0] lost;
      int        records;
      int        kept [2];
      int        position [2];
      expected_record_t drops [2][$];
      watchdog_limit = 600000.0;

      step("bring-up");
      bring_up(6000, 300);
      reply_latency_min = '{50.0, 50.0};
      reply_latency_max = '{400.0, 400.0};

      // Every read has one failing beat, so that each tag's entry shows in a record
      step("every tag outstanding, replies out of order");
      for (int read = 0; read < 40; read++) begin
        plan = add_read(0, 32'h100 + 32'(16 * read), 1 + read % 8);
        plans[plan].hold = 1'b1;
        plans[plan].corrupt_beat = read % 8;
        plans[plan].corrupt_xor = 32'h1 << read;
      end
      for (int read = 0; read < 34; read++) begin
        plan = add_read(1, 32'h200 + 32'(4 * read), 1 + read % 2);
        plans[plan].hold = 1'b1;
        plans[plan].corrupt_beat = read % 2;
        plans[plan].corrupt_xor = 32'h8000_0000 >> read;
      end
      send_batch(0);
      send_batch(1);
      pulse_start();
      wait_requests(0, TAGS);
      wait_requests(1, TAGS);
      wait_ns(1000.0);
      for (int port = 0; port < 2; port++) begin
        check(requests_seen[port] == TAGS, $sformatf("lane %0d: %0d reads sent with %0d tags", port, requests_seen[port], TAGS));
        register_check(port_register(port, PORT_STATUS), 32'(TAGS), 32'h0000_0FFF);
        release_port(port);
      end
      settle_both();
      check_log();
      check_retired(0);
      check_retired(1);

      // Reads that retire normally leave quarantine near 700 cycles after the requests, the
      // ones that time out near 1200, and the counts are read at 950
      step("duplicate, overrun, cut, late and unexpected beats");
      set_port_timing(0, 600, 600);
      set_port_timing(1, 600, 600);
      register_read(port_register(0, PORT_DROPPED_COUNT), value);
      dropped = value[15:0];
      reply_shuffle[0] = 1'b0;
      reply_shuffle[1] = 1'b0;
      hold_plan = add_read(0, 32'h400, 2);
      plans[hold_plan].hold = 1'b1;
      duplicate_plan = add_read(0, 32'h410, 3);
      plans[duplicate_plan].copies = 2;
      plans[duplicate_plan].copy_kind = KIND_DUPLICATE;
      plans[duplicate_plan].latency = 50.0;
      overrun_plan = add_read(0, 32'h420, 2);
      plans[overrun_plan].overrun_beats = 2;
      plans[overrun_plan].latency = 100.0;
      cut_plan = add_read(0, 32'h430, 4);
      plans[cut_plan].cut_after = 7;
      plans[cut_plan].latency = 150.0;
      late_plan = add_read(0, 32'h440, 2);
      plans[late_plan].drop = 1'b1;
      unexpected_plan = add_read(0, 32'h450, 1);
      plans[unexpected_plan].drop = 1'b1;
      plan = add_read(1, 32'h45C, 1);
      plans[plan].hold = 1'b1;
      hold_plan_1 = plan;
      plan = add_read(1, 32'h460, 3);
      plans[plan].overrun_beats = 1;
      late_plan_1 = add_read(1, 32'h470, 1);
      plans[late_plan_1].drop = 1'b1;
      send_batch(0);
      send_batch(1);
      pulse_start();
      `UNTIL(plans[unexpected_plan].requested && plans[late_plan_1].requested);
      `UNTIL(plans[cut_plan].requested && replies[0].size() == 1 && !replying[0]);
      `UNTIL(replies[1].size() == 1 && !replying[1]);
      release_reply(hold_plan);
      release_reply(hold_plan_1);

      wait_until(plans[late_plan].request_time + 800.0 * core_period);
      inject_frame(0, plans[late_plan].tag, 2, KIND_LATE, 0.0, 0, plans[late_plan].read_number);
      inject_frame(1, plans[late_plan_1].tag, 1, KIND_LATE, 0.0, 0, plans[late_plan_1].read_number);
      wait_until(plans[hold_plan].request_time + 950.0 * core_period);
      register_check(port_register(0, PORT_STATUS), 32'h0000_00C0, 32'h0000_1FFF);
      register_check(port_register(1, PORT_STATUS), 32'h0000_0040, 32'h0000_1FFF);
      inject_frame(0, plans[duplicate_plan].tag, 2, KIND_UNEXPECTED, 0.0);
      wait_until(plans[unexpected_plan].request_time + 1450.0 * core_period);
      inject_frame(0, plans[unexpected_plan].tag, 1, KIND_UNEXPECTED, 0.0);
      wait_ns(500.0);
      register_check(port_register(0, PORT_STATUS), 32'h0000_0000, 32'h0000_1FFF);
      settle_both();
      check_log();
      check_counter(0, PORT_DROPPED_COUNT, dropped + 1);
      check_retired(0);
      check_retired(1);
      reply_shuffle[0] = 1'b1;
      reply_shuffle[1] = 1'b1;

      // Two reads behind the lost one send an extra beat, which is an overrun because
      // they cannot retire before the lost read times out
      step("40 reads with one reply lost");
      set_port_timing(0, 1000, 300);
      set_port_timing(1, 1000, 300);
      for (int port = 0; port < 2; port++) begin
        for (int read = 0; read < 40; read++) begin
          plan = add_read(port, 32'h600 + 32'(4 * read), 1 + read % 2);
          if (read == (port == 0 ? 7 : 20)) begin
            plans[plan].drop = 1'b1;
          end
          if (read == (port == 0 ? 18 : 25) || read == (port == 0 ? 23 : 29)) begin
            plans[plan].overrun_beats = 1;
          end
        end
        send_batch(port);
      end
      pulse_start();
      settle_both();
      check_log();
      check_retired(0);
      check_retired(1);

      step("fail log full");
      wait_ns(400.0 * core_period);
      for (int frame = 0; frame < 30; frame++) begin
        inject_frame(0, frame, 8, KIND_UNEXPECTED, 0.0);
      end
      for (int frame = 0; frame < 40; frame++) begin
        inject_frame(1, frame % 32, 8, KIND_UNEXPECTED, 0.0);
      end
      `UNTIL(replies_waiting(0) == 0 && replies_waiting(1) == 0);
      wait_ns(1000.0);
      log_records.delete();
      register_read(REG_LOG_STATUS, value);
      check(value[9:0] == 10'd512, $sformatf("LOG_STATUS counts %0d records in a full log", value[9:0]));
      check(value[31:16] == 16'd48, $sformatf("LOG_STATUS counts %0d lost records, expected 48", value[31:16]));
      while (log_records.size() < 512) begin
        read_log(512 - log_records.size() > 255 ? 255 : 512 - log_records.size(), records);
        if (records == 0) begin
          error("the full fail log returned no records");
          break;
        end
      end
      foreach (expected_drops[index]) begin
        drops[expected_drops[index].value[59]].push_back(expected_drops[index]);
      end
      kept = '{0, 0};
      position = '{0, 0};
      foreach (log_records[index]) begin
        int port;
        port = log_records[index][59];
        kept[port]++;
        if (position[port] >= drops[port].size() || !record_matches(log_records[index], drops[port][position[port]])) begin
          error($sformatf("full log: record %0d is %s, expected the next of port %0d in order", index,
                          describe_record(log_records[index]), port));
          break;
        end
        position[port]++;
      end
      $display("full log kept %0d records of port 0 and %0d of port 1", kept[0], kept[1]);
      expected_drops.delete();
      register_write(REG_LOG_STATUS, 32'h0);
      register_check(REG_LOG_STATUS, 32'h0);
      read_log(5, records);
      check(records == 0, $sformatf("an empty fail log returned %0d records", records));
      log_records.delete();

      late_copy_after_retire();
      beat_in_timeout_cycle();
      read_into_empty_queue();
      reads_in_consecutive_cycles();
      copy_at_retire();
      log_read_while_full();
    endtask

    // Every other tag is held by an outstanding read, so the two-beat read behind the
    // one-beat read can only take its tag, and only once the quarantine has ended
    localparam int CE1_QUARANTINE = 400;

    task automatic late_copy_after_retire();
      int  first;
      int  second;
      int  plan;
      real waited;

      step("copies of a one-beat reply after its read retired");
      set_port_timing(0, 6000, CE1_QUARANTINE);
      reply_shuffle[0] = 1'b0;
      for (int round = 0; round < 2; round++) begin
        first = add_read(0, 32'hE00 + 32'(64 * round), 1);
        plans[first].latency = 50.0;
        for (int read = 1; read < TAGS; read++) begin
          plan = add_read(0, 32'hE00 + 32'(64 * round + read), 1);
          plans[plan].hold = 1'b1;
        end
        second = add_read(0, 32'hE20 + 32'(64 * round), 2);
        plans[second].latency = 50.0;
        void'(add_read(0, 32'hE30 + 32'(64 * round), 2));
        send_batch(0);
        pulse_start();
        `UNTIL(plans[first].complete_time > 0.0);

        // Beat 0 again with beat 1 behind it in the first round, beat 0 alone in the second
        wait_until(plans[first].complete_time + 100.0 * core_period);
        inject_frame(0, plans[first].tag, 2 - round, KIND_LATE, 0.0, 0, plans[first].read_number);
        replies[0][replies[0].size() - 1].data[0] = plans[first].sent[0];
        `UNTIL(plans[second].requested);
        waited = (plans[second].request_time - plans[first].complete_time) / core_period;
        $display("tag %0d: retired read's last beat to the next request on the tag %0.0f cycles, QUARANTINE %0d",
                 plans[first].tag, waited, CE1_QUARANTINE);
        check(plans[second].tag == plans[first].tag,
              $sformatf("the read waiting for a tag took tag %0d, while only tag %0d was not held", plans[second].tag,
                        plans[first].tag));
        check(waited >= real'(CE1_QUARANTINE) && waited <= real'(CE1_QUARANTINE + 150),
              $sformatf("tag %0d was taken again %0.0f cycles after its read's last beat, expected QUARANTINE (%0d) and at most 150 more",
                        plans[first].tag, waited, CE1_QUARANTINE));
        release_port(0);
        settle(0);
      end
      check_log();
      check_retired(0);
      reply_shuffle[0] = 1'b1;
    endtask

    // Outcome of a lone read from the fail log: 0 compared clean, 1 timeout alone,
    // 2 timeout and a late beat
    function automatic int trial_outcome(int plan, ref string text);
      int timeouts;
      int lates;
      int others;
      timeouts = 0;
      lates = 0;
      others = 0;
      foreach (log_records[index]) begin
        if (log_records[index][59] == 1'b0 && log_records[index][47:32] == 16'(plans[plan].read_number)) begin
          case (int'(log_records[index][58:56]))
            KIND_TIMEOUT: timeouts++;
            KIND_LATE:    lates++;
            default:      others++;
          endcase
        end
      end
      text = $sformatf("%0d timeout, %0d late and %0d other records", timeouts, lates, others);
      if (others == 0 && timeouts == 0 && lates == 0) begin
        return 0;
      end
      if (others == 0 && timeouts == 1 && lates == 0) begin
        return 1;
      end
      if (others == 0 && timeouts == 1 && lates == 1) begin
        return 2;
      end
      return -1;
    endfunction

    // Each trial sends a lone read and launches its reply a chosen time after the request,
    // with the start strobe moved by up to five core_clk cycles from a vclk edge. The time
    // walks toward the point where the beat meets the timeout, narrowing at each turn. A
    // beat in the cycle of the timeout leaves one timeout record and no late one, and the
    // walk then creeps through that window for a few more. The next lone read usually
    // reuses the tag, and the held reads at the end must.
    localparam int TIMEOUT_TRIALS = 40;
    localparam int TIMEOUT_HITS = 4;

    task automatic beat_in_timeout_cycle();
      int        plan;
      int        outcome;
      int        previous;
      int        hit;
      int        hits;
      int        count;
      int        records;
      int        reads [$];
      bit [31:0] status;
      real       offset;
      real       stride;
      string     text;
      string     line;

      step("last beat in the cycle of the head read's timeout");
      set_port_timing(0, 64, 100);
      reply_shuffle[0] = 1'b0;
      offset = 480.0;
      stride = 40.0;
      previous = -1;
      hit = -1;
      hits = 0;
      line = "reply offsets (ns) and outcomes:";
      for (int trial = 0; trial < TIMEOUT_TRIALS && hits < TIMEOUT_HITS; trial++) begin
        plan = add_read(0, 32'hF00 + 32'(trial), 1);
        plans[plan].latency = offset;
        send_batch(0);
        @(posedge vclk);
        core_cycles(trial % 6);
        pulse_start();
        `UNTIL(plans[plan].complete_time > 0.0);
        wait_until(plans[plan].complete_time + 150.0 * core_period);
        register_read(REG_LOG_STATUS, status);
        count = status[9:0];
        while (count > 0) begin
          read_log(count, records);
          if (records == 0) begin
            break;
          end
          count -= records;
        end
        outcome = trial_outcome(plan, text);
        line = {line, $sformatf(" %0.1f:%0d", offset, outcome)};
        if (outcome < 0) begin
          error($sformatf("a lone read answered %0.1f ns after its request left %s in the fail log", offset, text));
          break;
        end
        plans[plan].timeout = outcome > 0;
        if (outcome == 2) begin
          expect_drop(0, plans[plan].sent[0], plans[plan].read_number, plans[plan].tag, 0, KIND_LATE);
        end
        if (outcome == 1) begin
          hit = plan;
          hits++;
          offset += 2.5;
        end else begin
          if (previous >= 0 && outcome != previous && stride > 2.5) begin
            stride = stride / 2.0;
          end
          offset += outcome == 0 ? stride : -stride;
          previous = outcome;
        end
      end
      $display("%s", line);
      check(hits > 0, $sformatf("no reply in %0d trials reached the chip in the cycle of its read's timeout", TIMEOUT_TRIALS));
      settle(0);
      check_log();
      check_retired(0);

      // Every tag is taken by a held read, so one of them reuses the tag of the timeout
      step("the tag of that read taken again");
      set_port_timing(0, 6000, 100);
      for (int read = 0; read < TAGS; read++) begin
        plan = add_read(0, 32'hF80 + 32'(read), 1);
        plans[plan].hold = 1'b1;
        reads.push_back(plan);
      end
      send_batch(0);
      pulse_start();
      foreach (reads[index]) begin
        `UNTIL(plans[reads[index]].requested);
      end
      if (hit >= 0) begin
        count = 0;
        foreach (reads[index]) begin
          count += plans[reads[index]].tag == plans[hit].tag ? 1 : 0;
        end
        check(count == 1, $sformatf("%0d of %0d held reads took tag %0d", count, TAGS, plans[hit].tag));
      end
      release_port(0);
      settle(0);
      check_log();
      check_retired(0);
      reply_shuffle[0] = 1'b1;
    endtask

    // TIMEOUT at its minimum, so a read that retires on anything but its own beat times out
    task automatic read_into_empty_queue();
      int plan;
      step("reads into an empty queue, answered at once");
      set_port_timing(0, 64, 100);
      for (int trial = 0; trial < 6; trial++) begin
        wait_ns(1000.0 + 10.0 * real'(trial));
        plan = add_read(0, 32'hFC0 + 32'(trial), 1 + trial % 2);
        plans[plan].latency = 0.0;
        if (trial == 5) begin
          plans[plan].corrupt_beat = 1;
          plans[plan].corrupt_xor = 32'h0000_0200;
        end
        send_batch(0);
        pulse_start();
        settle(0);
      end
      check_log();
      check_retired(0);
    endtask

    // Program 3 becomes a read whose whole request is its tag, one word. A change of command
    // costs no cycle, so these go out at one word per core_clk cycle, faster than the lane
    // takes them, and a tag is taken in the cycle after the one before. The first TAGS of
    // them find every tag free and must leave no idle vclk cycle.
    task automatic reads_in_consecutive_cycles();
      int        plan;
      int        base;
      bit [31:0] value;
      step("one-word read requests back to back");
      set_control(control_value | 6'b000001);
      tag_request = 1'b1;
      load_microcode(0);
      tag_request = 1'b0;
      set_port_timing(0, 6000, 100);
      device_port_reset(0, 1'b0);
      cancel_plans(0);
      release_port_resets(control_value & ~6'b000001);
      tag_frames[0] = 1'b1;
      register_read(port_register(0, PORT_RETIRED_COUNT), value);
      expected_retired[0] = int'(value);
      wait_ns(300.0 * core_period);
      for (int read = 0; read < 2 * TAGS; read++) begin
        plan = add_tag_read(0);
      end
      send_batch(0);
      base = requests_seen[0];
      clear_samples();
      measuring = 1'b1;
      pulse_start();
      wait_requests(0, base + TAGS);
      measuring = 1'b0;
      $display("lane 0: %0d one-word requests with %0d idle vclk cycles between them", TAGS, idle_inside(0));
      check(idle_inside(0) == 0, $sformatf("lane 0: %0d idle vclk cycles between one-word read requests with tags free",
                                           idle_inside(0)));
      clear_samples();
      settle(0);
      check_log();
      check_retired(0);
      tag_frames[0] = 1'b0;
    endtask

    // Adds the records that LOG_STATUS counts to log_records, and returns LOG_STATUS
    task automatic read_whole_log(output bit [31:0] status);
      int records;
      int left;
      register_read(REG_LOG_STATUS, status);
      left = int'(status[9:0]);
      while (left > 0) begin
        read_log(left > 255 ? 255 : left, records);
        if (records == 0) begin
          break;
        end
        left -= records;
      end
    endtask

    // A read waits behind a held head read with its own beat already in, and a copy of that
    // beat is sent a chosen time after the head's reply, so that the copy arrives around the
    // cycle in which the read retires. A copy taken while the read is still outstanding is a
    // duplicate, and one taken after is late. Either way it must leave exactly one record.
    task automatic copy_at_retire();
      int               head;
      int               waiting;
      int               duplicates;
      int               lates;
      int               kind;
      bit [31:0]        status;
      realtime          moment;
      string            line;
      expected_record_t copy;

      step("a copy of a beat around the retire of its read");
      set_port_timing(0, 6000, 100);
      reply_shuffle[0] = 1'b0;
      duplicates = 0;
      lates = 0;
      line = "copy offsets (ns) and kinds:";
      for (int offset = -20; offset <= 120; offset += 10) begin
        head = add_read(0, 32'hA00 + 32'(offset + 20), 1);
        plans[head].hold = 1'b1;
        waiting = add_read(0, 32'hA80 + 32'(offset + 20), 1);
        plans[waiting].latency = 20.0;
        send_batch(0);
        pulse_start();
        `UNTIL(plans[waiting].complete_time > 0.0 && plans[head].requested && !replying[0]);
        wait_ns(200.0);
        @(negedge rx_clk0);
        #1.0;
        moment = $realtime;
        foreach (replies[0][index]) begin
          if (replies[0][index].plan == head) begin
            replies[0][index].hold = 1'b0;
            replies[0][index].ready_time = moment + (offset < 0 ? real'(-offset) : 0.0);
          end
        end
        inject_frame(0, plans[waiting].tag, 1, KIND_FILED, offset < 0 ? 0.0 : real'(offset));
        replies[0][replies[0].size() - 1].data[0] = plans[waiting].sent[0];
        settle(0);
        wait_ns(300.0);

        read_whole_log(status);
        copy.value = make_record(plans[waiting].sent[0], plans[waiting].read_number, plans[waiting].tag, 0, 0, 0);
        copy.care = CARE_ALL & ~CARE_KIND;
        copy.optional = 1'b0;
        kind = log_records.size() == 1 && record_matches(log_records[0], copy) ? int'(log_records[0][58:56]) : -1;
        line = {line, $sformatf(" %0d:%s", offset, kind < 0 ? "?" : kind_name(kind))};
        if (kind == KIND_DUPLICATE) begin
          duplicates++;
          check(offset < 100, $sformatf("a copy sent %0d ns after the head's reply was a duplicate", offset));
        end else if (kind == KIND_LATE) begin
          lates++;
          check(offset >= 0, $sformatf("a copy sent %0d ns ahead of the head's reply was late", -offset));
        end else begin
          error($sformatf("a copy sent %0d ns after the head's reply left %0d records, the first %s", offset, log_records.size(),
                          log_records.size() > 0 ? describe_record(log_records[0]) : "none"));
        end
        foreach (plans[index]) begin
          plans[index].reported = 1'b1;
        end
        log_records.delete();
      end
      $display("%s", line);
      check(duplicates > 0 && lates > 0, $sformatf("the copies gave %0d duplicates and %0d late beats, so none met the retire",
                                                   duplicates, lates));
      check_retired(0);
      reply_shuffle[0] = 1'b1;
    endtask

    // The host reads the log in small pieces while both lanes keep it full, so that pops meet
    // records arriving at a full log. Every beat must then be either read from the log or
    // counted lost, and the records of each port must keep their order.
    task automatic log_read_while_full();
      bit [31:0]        value;
      int               records;
      int               position [2];
      expected_record_t drops [2][$];

      step("fail log read in pieces while it is full");
      wait_ns(200.0 * core_period);
      expected_drops.delete();
      log_records.delete();
      for (int frame = 0; frame < 56; frame++) begin
        inject_frame(0, frame % 32, 8, KIND_UNEXPECTED, 0.0);
        inject_frame(1, (frame + 5) % 32, 8, KIND_UNEXPECTED, 0.0);
      end
      while (replies_waiting(0) > 0 || replies_waiting(1) > 0) begin
        read_log(8, records);
      end
      wait_ns(1000.0);
      read_whole_log(value);
      $display("%0d beats, %0d records read and %0d counted lost", expected_drops.size(), log_records.size(), value[31:16]);
      check(value[31:16] > 0, "the log never filled");
      check(log_records.size() + int'(value[31:16]) == expected_drops.size(),
            $sformatf("%0d records read and %0d lost for %0d beats dropped", log_records.size(), value[31:16], expected_drops.size()));

      foreach (expected_drops[index]) begin
        drops[expected_drops[index].value[59]].push_back(expected_drops[index]);
      end
      position = '{0, 0};
      foreach (log_records[index]) begin
        int port;
        port = log_records[index][59];
        while (position[port] < drops[port].size() && !record_matches(log_records[index], drops[port][position[port]])) begin
          position[port]++;
        end
        if (position[port] >= drops[port].size()) begin
          error($sformatf("record %0d read from the log, %s, is not the next of port %0d in order", index,
                          describe_record(log_records[index]), port));
          break;
        end
        position[port]++;
      end
      expected_drops.delete();
      log_records.delete();
      register_write(REG_LOG_STATUS, 32'h0);
      register_check(REG_LOG_STATUS, 32'h0);
    endtask

    // Polls and stopped receive clocks

    // Every status beat that reached the chip branches within the bound: back to a new
    // status read on a mismatch, to the ready marker on a match
    function automatic void check_poll_branches(int port, int expected_reads);
      int  answered;
      real bound;
      answered = 0;
      foreach (plans[index]) begin
        if (plans[index].port == port && plans[index].poll && !plans[index].branch_checked && !plans[index].cancelled
            && plans[index].complete_time > 0.0) begin
          answered++;
          plans[index].branch_checked = 1'b1;
          if (plans[index].branch_time == 0.0) begin
            error($sformatf("lane %0d: poll read %0d never branched", port, plans[index].read_number));
          end else begin
            check(plans[index].branch_opcode == (plans[index].poll_match ? MARKER_READY : OPCODE_STATUS),
                  $sformatf("lane %0d: poll read %0d %s, and the next frame starts with 0x%02x", port, plans[index].read_number,
                            plans[index].poll_match ? "matched" : "did not match", plans[index].branch_opcode));
            bound = plans[index].poll_match ? POLL_BRANCH_NS : POLL_RETRY_NS;
            check(plans[index].branch_time - plans[index].answer_end <= bound,
                  $sformatf("lane %0d: poll read %0d branched %0.1f ns after its status beat, more than %0.0f ns", port,
                            plans[index].read_number, plans[index].branch_time - plans[index].answer_end, bound));
          end
        end
      end
      check(answered == expected_reads, $sformatf("lane %0d: %0d status reads answered, expected %0d", port, answered, expected_reads));
    endfunction

    task automatic test_poll();
      int        plan;
      int        first_read;
      int        second_read;
      int        poll_plan;
      int        markers;
      int        stopped_plan;
      int        long_plan;
      realtime   stopped;
      bit [31:0] ones [$];
      watchdog_limit = 400000.0;

      // Program 3 is a one-word frame on port 0 and a three-word frame on port 1
      step("bring-up");
      release_chip_reset();
      register_check(REG_ID, CHIP_ID);
      for (int port = 0; port < 2; port++) begin
        set_port_timing(port, 2000, 200);
      end
      set_control(6'b000011);
      short_words = 1;
      load_microcode(0);
      short_words = 3;
      load_microcode(1);
      short_words = 0;
      release_port_resets(6'b000000);
      ready_watch = 1'b1;
      set_poll_condition(0, 32'h0000_0001, 32'h0000_0001);
      set_poll_condition(1, 32'h0000_0101, 32'h0000_0001);

      step("poll with other reads outstanding whose data meet the mask");
      ones = '{32'hFFFF_FFFF, 32'hFFFF_FFFF};
      add_write_data(0, 32'h700, ones);
      first_read = add_read(0, 32'h700, 2);
      plans[first_read].hold = 1'b1;
      second_read = add_read(0, 32'h700, 2);
      plans[second_read].hold = 1'b1;
      poll_plan = add_poll(0, 600);
      void'(add_read(0, 32'h700, 1));
      status_script[0] = '{32'h0000_0000, 32'hFFFF_FFFE, 32'h0000_0003};
      send_batch(0);
      markers = marker_seen[0].size();
      pulse_start();
      `UNTIL(plans[poll_plan].requested);
      release_reply(first_read);
      release_reply(second_read);
      settle(0);
      check_poll_branches(0, 3);
      check(marker_seen[0].size() == markers + 1, "the poll did not end with one ready marker");
      check_log();
      check_retired(0);

      step("device answers busy, busy, ready");
      void'(add_poll(1, 200));
      void'(add_poll(1, 200));
      status_script[1] = '{32'hFFFF_FF00, 32'h0000_0100, 32'hFFFF_FE01};
      send_batch(1);
      markers = marker_seen[1].size();
      pulse_start();
      settle(1);
      check_poll_branches(1, 4);
      check(marker_seen[1].size() == markers + 2, "two polls did not end with two ready markers");
      check_log();
      check_retired(1);

      // A batch that ends in a burst of one to three words leaves that burst alone in the
      // transmit FIFO, where only its last word can start it. A poll adds eight words and
      // a short frame one or three, so the bursts end up in many FIFO slots.
      step("short bursts alone in the transmit FIFO");
      for (int slot = 0; slot < 16; slot++) begin
        if (slot % 2 == 0) begin
          poll_plan = add_poll(0, 50);
          plan = add_poll(1, 50);
        end else begin
          add_short(0, 1);
          add_short(1, 3);
        end
        markers = short_seen[0] + short_seen[1];
        send_batch(0);
        send_batch(1);
        pulse_start();
        if (slot % 2 == 0) begin
          `UNTIL(plans[poll_plan].complete_time > 0.0 && plans[plan].complete_time > 0.0);
          wait_ns(600.0);
        end else begin
          wait_ns(1000.0);
          check(short_seen[0] + short_seen[1] == markers + 2,
                "a burst of one or three words was left in the transmit FIFO with nothing behind it");
        end
      end
      settle_both();
      check_poll_branches(0, 8);
      check_poll_branches(1, 8);
      check_log();
      check_retired(0);
      check_retired(1);

      step("rx_clk0 stopped during a poll");
      set_port_timing(0, 300, 200);
      first_read = add_read(0, 32'h710, 2);
      plans[first_read].latency = 40.0;
      plan = add_poll(0, 500);
      plans[plan].timeout = 1'b1;
      void'(add_read(0, 32'h720, 1));
      send_batch(0);
      for (int command = 0; command < 6; command++) begin
        add_write(1, 32'h800 + 32'(4 * command), 4);
        void'(add_read(1, 32'h800 + 32'(4 * command), 4));
      end
      send_batch(1);
      markers = marker_seen[0].size();
      pulse_start();
      `UNTIL(plans[plan].requested && plans[first_read].answered);
      wait_ns(100.0);
      rx_clock_enable[0] = 1'b0;
      settle(1);
      check_retired(1);
      stopped = $realtime;
      `UNTIL(marker_seen[0].size() > markers || $realtime > stopped + 1000.0 * core_period);
      check(marker_seen[0].size() == markers + 1 && marker_seen[0][markers] == MARKER_TIMEOUT,
            "the poll did not take its timeout branch while rx_clk0 was stopped");
      if (marker_seen[0].size() > markers) begin
        check(marker_time[0][markers] - plans[plan].request_time >= 300.0 * core_period,
              "the poll took its timeout branch before TIMEOUT had passed");
      end
      foreach (replies[0][index]) begin
        if (replies[0][index].plan == plan) begin
          replies[0].delete(index);
          break;
        end
      end
      rx_clock_enable[0] = 1'b1;
      settle(0);
      check_log();
      check_retired(0);

      step("rx_clk1 stopped inside a frame");
      set_port_timing(1, 300, 400);
      reply_shuffle[1] = 1'b0;
      long_plan = add_read(1, 32'h730, 8);
      plans[long_plan].latency = 50.0;
      stopped_plan = add_read(1, 32'h740, 8);
      plans[stopped_plan].latency = 50.0;
      send_batch(1);
      pulse_start();
      wait_reply_byte(1, long_plan, 13);
      rx_clock_enable[1] = 1'b0;
      wait_ns(100.0 * core_period);
      rx_clock_enable[1] = 1'b1;
      wait_reply_byte(1, stopped_plan, 15);
      rx_clock_enable[1] = 1'b0;
      plans[stopped_plan].timeout = 1'b1;
      expect_drop(1, current_reply[1].data[2], plans[stopped_plan].read_number, current_reply[1].tag, 2, KIND_LATE, 1'b1);
      for (int beat = 3; beat < 8; beat++) begin
        current_reply[1].kind[beat] = KIND_LATE;
      end
      wait_until(plans[stopped_plan].request_time + 500.0 * core_period);
      rx_clock_enable[1] = 1'b1;
      settle(1);
      check_log();
      check_retired(1);
      reply_shuffle[1] = 1'b1;
    endtask

    // Chip reset
    task automatic assert_chip_reset();
      wait_ns(real'(random_range(0, 999)) / 1000.0);
      ready_watch = 1'b0;
      rst_n = 1'b0;
      host_link_flush();
      for (int port = 0; port < 2; port++) begin
        device_port_reset(port, 1'b0);
        replying[port] = 1'b0;
        forced_idle[port] = 0;
        cancel_plans(port);
        expected_retired[port] = 0;
        port_release_time[port] = -1.0e9;
      end
      expected_drops.delete();
    endtask

    task automatic mixed_traffic(int port, bit [31:0] base, int commands);
      for (int command = 0; command < commands; command++) begin
        if (command % 2 == 0) begin
          add_write(port, base + 32'(8 * command), 1 + command % 4);
        end else begin
          void'(add_read(port, base + 32'(8 * (command - 1)), 1 + (command - 1) % 4));
        end
      end
    endtask

    task automatic test_chip_reset();
      int        seq;
      int        plan;
      int        start_byte;
      int        records;
      watchdog_limit = 500000.0;

      step("bring-up");
      bring_up(4000, 100);

      step("traffic, and rst_n in the middle of a command packet");
      mixed_traffic(0, 32'h1000, 24);
      mixed_traffic(1, 32'h1000, 24);
      send_batch(0);
      send_batch(1);
      pulse_start();
      start_byte = host_posted;
      post_command(1, write_command(32'h2000, 8), STATUS_ANY, seq);
      `UNTIL(host_accepted >= start_byte + 30 && requests_seen[0] >= 4);
      assert_chip_reset();

      step("rst_n released while a register read waits");
      wait_ns(150.0);
      post_read_check(REG_ID, CHIP_ID, 32'hFFFF_FFFF, STATUS_DONE, seq);
      post_read_check(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, STATUS_DONE, seq);
      wait_ns(100.0);
      release_chip_reset();
      wait_all_responses();
      check_reset_values();

      step("traffic after the reset");
      configure_ports(4000, 100);
      ready_watch = 1'b1;
      for (int port = 0; port < 2; port++) begin
        plan = add_read(port, 32'h2F00, 2);
        plans[plan].corrupt_beat = 1;
        plans[plan].corrupt_xor = 32'h8000_0000;
      end
      mixed_traffic(0, 32'h3000, 16);
      mixed_traffic(1, 32'h3000, 16);
      send_batch(0);
      send_batch(1);
      pulse_start();
      settle_both();
      check_log();
      check_retired(0);
      check_retired(1);

      step("rst_n while a fail log read streams out");
      for (int frame = 0; frame < 6; frame++) begin
        inject_frame(0, frame, 8, KIND_UNEXPECTED, 0.0);
      end
      `UNTIL(replies_waiting(0) == 0);
      wait_ns(500.0);
      host_out_stall_percent = 30;
      post_log_read(48, seq);
      `UNTIL(response_bytes.size() >= 100);
      assert_chip_reset();
      host_out_stall_percent = 0;
      wait_ns(120.0);
      post_read_check(REG_ID, CHIP_ID, 32'hFFFF_FFFF, STATUS_DONE, seq);
      release_chip_reset();
      wait_all_responses();
      check_reset_values();
      read_log(10, records);
      check(records == 0, $sformatf("the fail log kept %0d records through rst_n", records));

      step("traffic after the second reset");
      configure_ports(4000, 100);
      ready_watch = 1'b1;
      mixed_traffic(0, 32'h5000, 12);
      mixed_traffic(1, 32'h5000, 12);
      send_batch(0);
      send_batch(1);
      start_register();
      settle_both();
      check_log();
      check_retired(0);
      check_retired(1);

      still_sending_at_release();
    endtask

    // The device is not reset with the chip and goes on sending frames of tag 5, whose bytes
    // are all 0x05 and so read as one-beat frames of tag 5 from wherever the lane starts.
    // Every beat taken after the release finds the tag in quarantine and is dropped as late.
    localparam bit [31:0] STALE_WORD = 32'h0505_0505;

    function automatic void stale_frames(int count);
      for (int port = 0; port < 2; port++) begin
        for (int frame = 0; frame < count; frame++) begin
          inject_frame(port, 5, 1, KIND_FILED, 0.0);
          replies[port][replies[port].size() - 1].data[0] = STALE_WORD;
        end
      end
    endfunction

    task automatic still_sending_at_release();
      int               stale [2];
      bit [31:0]        status;
      expected_record_t record;

      step("rst_n asserted and released while the device still sends");
      stale_frames(10);
      `UNTIL(replying[0] && replying[1]);
      wait_ns(real'(random_range(0, 40)));
      assert_chip_reset();
      stale_frames(40);
      wait_ns(1000.0);
      release_chip_reset();
      `UNTIL(replies_waiting(0) == 0 && replies_waiting(1) == 0);
      wait_ns(1000.0);

      read_whole_log(status);
      check(status[31:16] == 16'h0, $sformatf("LOG_STATUS counts %0d lost records", status[31:16]));
      stale = '{0, 0};
      foreach (log_records[index]) begin
        record.value = make_record(STALE_WORD, 0, 5, 0, KIND_LATE, int'(log_records[index][59]));
        record.care = CARE_ALL;
        record.optional = 1'b0;
        if (record_matches(log_records[index], record)) begin
          stale[log_records[index][59]]++;
        end else begin
          error($sformatf("a beat sent across the release of rst_n left %s", describe_record(log_records[index])));
        end
      end
      log_records.delete();
      $display("beats taken after the release: %0d on lane 0, %0d on lane 1", stale[0], stale[1]);
      for (int port = 0; port < 2; port++) begin
        check(stale[port] > 0, $sformatf("rx lane %0d took no beat in the microsecond after the release", port));
        register_check(port_register(port, PORT_STATUS), 32'(TAGS) << 6, 32'h0000_1FFF);
        register_check(port_register(port, PORT_RETIRED_COUNT), 32'h0);
      end
    endtask

    // Port resets
    task automatic test_port_reset();
      int        seq;
      int        release_seq;
      int        plan;
      int        position;
      int        base;
      int        frames;
      int        marks;
      bit [31:0] value;
      bit [63:0] words [$];
      watchdog_limit = 500000.0;

      step("bring-up");
      bring_up(6000, 100);

      for (int port = 0; port < 2; port++) begin
        step($sformatf("port %0d reset with %0d tags out, in a write burst", port, TAGS));
        set_port_timing(port, 6000, 1500);
        for (int read = 0; read < TAGS; read++) begin
          plan = add_read(port, 32'h900 + 32'(read), 1);
          plans[plan].hold = 1'b1;
        end
        add_write(port, 32'hA00, 7, 1'b0);
        for (int read = 0; read < 4; read++) begin
          void'(add_read(port, 32'h980 + 32'(read), 1));
        end
        send_batch(port);
        base = requests_seen[port];
        post_held_control(control_value | 6'(1 << port), seq);
        pulse_start();
        wait_requests(port, base + TAGS);
        wait_frame_word(port, write_opcode(7), 3);
        release_held_bytes();
        wait_response(seq);
        wait_ns(50.0);
        device_port_reset(port, 1'b1);
        make_replies_late(port);
        cancel_plans(port);
        check(last_cut_opcode[port] == write_opcode(7) && last_cut_words[port] >= 4 && last_cut_words[port] <= 30,
              $sformatf("the port reset did not cut the write burst (cut at word %0d of a frame 0x%02x)",
                        last_cut_words[port], last_cut_opcode[port]));
        $display("port %0d reset landed at word %0d of the 33-word write", port, last_cut_words[port]);

        post_command(port, mark_command(1), STATUS_PORT_RESET, seq);
        post_commit(port, STATUS_PORT_RESET, seq);
        post_read_check(REG_HALF_STATUS, 32'h0, port == 0 ? 32'h0000_130F : 32'h0000_2CF0, STATUS_DONE, seq);
        post_write(REG_MICROCODE_ADDRESS, {23'h0, 1'(port), 8'h02}, STATUS_DONE, seq);
        post_read_check(REG_MICROCODE_DATA, microcode[2], 32'hFFFF_FFFF, STATUS_DONE, seq);
        wait_all_responses();
        wait_ns(300.0);

        step($sformatf("port %0d released, with a batch in the first cycle after", port));
        add_write(port, 32'h900, 8);
        for (int read = 0; read < 8; read++) begin
          plan = add_read(port, 32'h900 + 32'(read), 1);
        end
        plans[plan].corrupt_beat = 0;
        plans[plan].corrupt_xor = 32'h0000_0001;
        for (int read = 0; read < 4; read++) begin
          void'(add_read(port, 32'h980 + 32'(read), 1));
        end
        expect_first_opcode[port] = write_opcode(8);
        control_value = control_value & ~6'(1 << port);
        post_write(REG_CONTROL, {26'h0, control_value}, STATUS_DONE, release_seq);
        position = 0;
        foreach (batch_lengths[port][index]) begin
          words.delete();
          for (int word = 0; word < batch_lengths[port][index]; word++) begin
            words.push_back(batch_words[port][position + word]);
          end
          position += batch_lengths[port][index];
          post_command(port, words, STATUS_DONE, seq);
        end
        clear_batch(port);
        post_commit(port, STATUS_DONE, seq);
        post_write(REG_START, 32'h1, STATUS_DONE, seq);
        post_read_check(port_register(port, PORT_STATUS), 32'h0000_1000 | (32'(TAGS) << 6), 32'h0000_1FFF, STATUS_DONE, seq);
        post_read_check(port_register(port, PORT_UNDERRUN_COUNT), 32'h0, 32'h0000_FFFF, STATUS_DONE, seq);
        post_read_check(port_register(port, PORT_DROPPED_COUNT), 32'h0, 32'h0000_FFFF, STATUS_DONE, seq);
        post_read(port_register(port, PORT_RETIRED_COUNT), STATUS_DONE, seq);
        wait_response(release_seq);
        port_release_time[port] = packet_sent_time[release_seq];
        wait_ns(300.0);
        release_replies(port);
        wait_all_responses();
        expected_retired[port] = int'(response_data[seq]) + 12;
        settle(port);
        check(expect_first_opcode[port] < 0, $sformatf("lane %0d sent nothing after the port reset", port));
        check_log();
        check_retired(port);
      end

      // Half A holds more reads than there are tags, so it is still being fetched when
      // half B is committed behind it
      step("port 0 reset with half A running and half B committed");
      add_mark(0, 8);
      send_batch(0);
      frames = frames_seen[0];
      pulse_start();
      wait_frames(0, frames + 1);
      wait_ns(300.0);
      register_check(REG_HALF_STATUS, 32'h0, 32'h0000_130F);
      for (int read = 0; read < TAGS + 12; read++) begin
        plan = add_read(0, 32'hD00 + 32'(read), 1);
        plans[plan].hold = 1'b1;
      end
      send_batch(0);
      base = requests_seen[0];
      pulse_start();
      wait_requests(0, base + TAGS);
      add_mark(0, 9);
      add_mark(0, 10);
      send_batch(0);
      register_check(REG_HALF_STATUS, 32'h0000_000B, 32'h0000_130F);
      set_control(control_value | 6'b000001);
      device_port_reset(0, 1'b0);
      cancel_plans(0);
      post_read_check(REG_HALF_STATUS, 32'h0, 32'h0000_130F, STATUS_DONE, seq);
      post_command(0, mark_command(11), STATUS_PORT_RESET, seq);
      post_commit(0, STATUS_PORT_RESET, seq);
      words.delete();
      post_raw_command(0, 0, words, STATUS_PORT_RESET, seq);
      post_command(0, mark_command(11), STATUS_PORT_RESET, seq);
      post_read_check(REG_HALF_STATUS, 32'h0, 32'h0000_130F, STATUS_DONE, seq);
      wait_all_responses();

      step("port 0 released, a new batch in half A waits for a strobe");
      marks = mark_seen[0].size();
      frames = frames_seen[0];
      expect_first_opcode[0] = OPCODE_MARK | 8'd12;
      release_port_resets(control_value & ~6'b000001);
      post_command(0, mark_command(12), STATUS_DONE, seq);
      post_read_check(REG_HALF_STATUS, 32'h0000_0001, 32'h0000_130F, STATUS_DONE, seq);
      post_command(0, mark_command(13), STATUS_DONE, seq);
      post_commit(0, STATUS_DONE, seq);
      post_read_check(REG_HALF_STATUS, 32'h0000_0102, 32'h0000_130F, STATUS_DONE, seq);
      post_read(port_register(0, PORT_RETIRED_COUNT), STATUS_DONE, seq);
      wait_all_responses();
      expected_retired[0] = int'(response_data[seq]);
      wait_ns(2000.0);
      check(frames_seen[0] == frames, "port 0 ran a half after its reset without a start strobe");
      pulse_start();
      wait_frames(0, frames + 2);
      wait_ns(500.0);
      check(frames_seen[0] == frames + 2, $sformatf("port 0 sent %0d frames after its reset, expected the 2 marks of half A",
                                                    frames_seen[0] - frames));
      check(mark_seen[0].size() == marks + 2 && mark_seen[0][marks] == mark_code(12) && mark_seen[0][marks + 1] == mark_code(13),
            "port 0 did not run exactly the batch committed after its reset");
      check(expect_first_opcode[0] < 0, "lane 0 sent nothing after the port reset");
      register_check(REG_HALF_STATUS, 32'h0000_0300, 32'h0000_130F);
      settle(0);
      check_log();
      check_retired(0);

      // Program 1 becomes a one-word read whose second word jumps back to the first. Each
      // pass is a new read under a new tag, so the command stalls once every tag is out,
      // with its replies held, and only the port reset ends it.
      for (int port = 0; port < 2; port++) begin
        step($sformatf("port %0d read program that jumps back to its first word", port));
        set_control(control_value | 6'(1 << port));
        tag_loop = 1'b1;
        load_microcode(port);
        tag_loop = 1'b0;
        set_port_timing(port, 6000, 100);
        device_port_reset(port, 1'b0);
        cancel_plans(port);
        release_port_resets(control_value & ~6'(1 << port));
        tag_frames[port] = 1'b1;
        wait_ns(200.0 * core_period);
        plan = add_tag_read(port, PROGRAM_WRITE, TAGS);
        for (int read = 0; read < TAGS; read++) begin
          plans[plan - read].hold = 1'b1;
        end
        send_batch(port);
        base = requests_seen[port];
        pulse_start();
        wait_requests(port, base + TAGS);
        wait_ns(1000.0);
        check(requests_seen[port] == base + TAGS, $sformatf("lane %0d: %0d passes of the loop with %0d tags", port,
                                                            requests_seen[port] - base, TAGS));
        register_check(port_register(port, PORT_STATUS), 32'(TAGS), 32'h0000_003F);
        for (int read = 1; read < TAGS; read++) begin
          for (int other = 0; other < read; other++) begin
            check(plans[plan - read].tag != plans[plan - other].tag,
                  $sformatf("lane %0d: two passes of the loop sent tag %0d", port, plans[plan - read].tag));
          end
        end

        set_control(control_value | 6'(1 << port));
        device_port_reset(port, 1'b0);
        cancel_plans(port);
        tag_frames[port] = 1'b0;
        load_microcode(port);
        release_port_resets(control_value & ~6'(1 << port));
        check_log();
      end
    endtask

    // Lane resets
    function automatic void device_lane_cut(int port);
      if (frame_count[port] > 0) begin
        last_cut_opcode[port] = frame[port][0];
        last_cut_words[port] = frame_count[port];
      end else begin
        last_cut_opcode[port] = 8'h00;
        last_cut_words[port] = 0;
      end
      frame_count[port] = 0;
    endfunction

    task automatic test_lane_reset();
      int        seq;
      int        plan;
      int        long_plan;
      bit [31:0] retired;
      bit [31:0] value;
      realtime   released;
      real       offset;
      real       lost;
      real       taken;
      string     line;
      watchdog_limit = 600000.0;

      mark_wait = 40;
      step("bring-up");
      bring_up(1500, 100);

      // The mark's WAIT leaves the lane underrunning before the write, and the reset must
      // bring UNDERRUN_COUNT back to zero
      for (int port = 0; port < 2; port++) begin
        step($sformatf("tx lane %0d reset inside a 33-word write", port));
        void'(add_read(port, 32'hB00, 1));
        add_mark(port, 1);
        add_write(port, 32'hB10, 7, 1'b0);
        void'(add_read(port, 32'hB00, 1));
        add_write(port, 32'hB20, 2);
        void'(add_read(port, 32'hB20, 2));
        send_batch(port);
        post_held_control(control_value | 6'(4 << port), seq);
        pulse_start();
        wait_frame_word(port, write_opcode(7), 3);
        release_held_bytes();
        wait_response(seq);
        wait_ns(50.0);
        device_lane_cut(port);
        check(last_cut_opcode[port] == write_opcode(7) && last_cut_words[port] >= 4 && last_cut_words[port] <= 30,
              $sformatf("the lane reset did not cut the write burst (cut at word %0d of a frame 0x%02x)",
                        last_cut_words[port], last_cut_opcode[port]));
        $display("tx lane %0d reset landed at word %0d of the 33-word write", port, last_cut_words[port]);
        expect_first_opcode[port] = read_opcode(1);
        wait_ns(300.0);
        check(gaps_seen[port] > 0, $sformatf("lane %0d did not underrun before its reset", port));
        control_value = control_value & ~6'(4 << port);
        post_write(REG_CONTROL, {26'h0, control_value}, STATUS_DONE, seq);
        post_read_check(port_register(port, PORT_UNDERRUN_COUNT), 32'h0, 32'h0000_FFFF, STATUS_DONE, seq);
        wait_all_responses();
        settle(port);
        check(expect_first_opcode[port] < 0, $sformatf("lane %0d sent nothing after its reset", port));
        check_log();
        check_retired(port);
      end

      for (int port = 0; port < 2; port++) begin
        step($sformatf("rx lane %0d reset inside a frame", port));
        reply_shuffle[port] = 1'b0;
        inject_frame(port, 30, 2, KIND_UNEXPECTED, 0.0, 3);
        `UNTIL(replies_waiting(port) == 0);
        wait_ns(200.0);
        register_read(port_register(port, PORT_DROPPED_COUNT), value);
        check(value[15:0] != 16'h0, $sformatf("rx lane %0d: DROPPED_COUNT did not count the cut frame", port));
        long_plan = add_read(port, 32'hC00, 8);
        plans[long_plan].latency = 100.0;
        plans[long_plan].timeout = 1'b1;
        plan = add_read(port, 32'hC10, 1);
        plans[plan].latency = 100.0;
        plans[plan].timeout_optional = 1'b1;
        send_batch(port);
        post_held_control(control_value | 6'(16 << port), seq);
        pulse_start();
        `UNTIL(replying[port] && current_reply[port].plan == long_plan && reply_position[port] >= 4);
        release_held_bytes();
        wait_response(seq);
        wait_ns(200.0);
        control_value = control_value & ~6'(16 << port);
        post_write(REG_CONTROL, {26'h0, control_value}, STATUS_DONE, seq);
        post_read_check(port_register(port, PORT_DROPPED_COUNT), 32'h0, 32'h0000_FFFF, STATUS_DONE, seq);
        wait_all_responses();
        settle(port);
        check_log();
        check_retired(port);

        // Each trial reads once, resets the lane and sends the reply a chosen time after the
        // byte that releases the reset. A read that retires at once was taken. The search
        // narrows the earliest time that a frame is taken to a few nanoseconds, and a last
        // frame 20 ns later, a core_clk and an rx_clk cycle of jitter beyond it, must be taken.
        step($sformatf("rx lane %0d: frames sent as its reset ends", port));
        set_port_timing(port, 600, 100);
        lost = 0.0;
        taken = 400.0;
        line = $sformatf("rx lane %0d, frames sent after the release byte:", port);
        for (int trial = 0; trial < 8; trial++) begin
          offset = trial < 7 ? (lost + taken) / 2.0 : taken + 20.0;
          plan = add_read(port, 32'hC20 + 32'(trial), 1);
          plans[plan].hold = 1'b1;
          send_batch(port);
          pulse_start();
          `UNTIL(plans[plan].requested);
          register_read(port_register(port, PORT_RETIRED_COUNT), retired);
          set_control(control_value | 6'(16 << port));
          post_held_control(control_value & ~6'(16 << port), seq);
          @(negedge hclk);
          release_held_bytes();
          `UNTIL(packet_sent_time.exists(seq));
          released = packet_sent_time[seq];
          foreach (replies[port][index]) begin
            if (replies[port][index].plan == plan) begin
              replies[port][index].hold = 1'b0;
              replies[port][index].ready_time = released + offset;
            end
          end
          wait_response(seq);
          wait_until(released + offset + 300.0);
          register_read(port_register(port, PORT_RETIRED_COUNT), value);
          if (value == retired + 1) begin
            taken = trial < 7 ? offset : taken;
            line = {line, $sformatf(" %0.0f ns taken", offset)};
          end else begin
            check(trial < 7, $sformatf("rx lane %0d lost a frame sent %0.0f ns after its reset was released", port, offset));
            plans[plan].timeout = 1'b1;
            lost = offset;
            line = {line, $sformatf(" %0.0f ns lost", offset)};
          end
          settle(port);
        end
        $display("%s", line);
        check(taken - lost <= 10.0, $sformatf("rx lane %0d: no frame was sent within 10 ns of the end of its reset", port));
        check_log();
        check_retired(port);
        set_port_timing(port, 1500, 100);
        reply_shuffle[port] = 1'b1;
      end

      for (int port = 0; port < 2; port++) begin
        rx_release_inside_frame(port);
      end
    endtask

    // The lane is released while the device sends an 8-beat frame whose bytes after the
    // header are all 0x1D, a one-beat header for tag 29. The lane takes the first byte that
    // it samples with the strobe high as a header, so the tail of the frame comes in as
    // one-beat frames of tag 29, which no read can hold, and each is dropped as unexpected.
    localparam int TAIL_TAG = 29;
    localparam bit [31:0] TAIL_WORD = 32'h1D1D_1D1D;

    task automatic rx_release_inside_frame(int port);
      int               seq;
      int               tails;
      bit [31:0]        status;
      expected_record_t tail;

      step($sformatf("rx lane %0d released inside a frame", port));
      set_control(control_value | 6'(16 << port));
      inject_frame(port, TAIL_TAG, 8, KIND_FILED, 0.0);
      for (int beat = 0; beat < 8; beat++) begin
        replies[port][replies[port].size() - 1].data[beat] = TAIL_WORD;
      end
      post_held_control(control_value & ~6'(16 << port), seq);
      `UNTIL(replying[port] && current_reply[port].tag == TAIL_TAG && reply_position[port] >= 2);
      release_held_bytes();
      wait_response(seq);
      `UNTIL(replies_waiting(port) == 0);
      wait_ns(500.0);

      log_records.delete();
      read_whole_log(status);
      tail.value = make_record(TAIL_WORD, 0, TAIL_TAG, 0, KIND_UNEXPECTED, port);
      tail.care = CARE_ALL;
      tail.optional = 1'b0;
      tails = 0;
      foreach (log_records[index]) begin
        if (record_matches(log_records[index], tail)) begin
          tails++;
        end else begin
          error($sformatf("rx lane %0d released inside a frame: record %s", port, describe_record(log_records[index])));
        end
      end
      $display("rx lane %0d released inside a frame: %0d beats taken from its tail", port, tails);
      check(tails > 0, $sformatf("rx lane %0d took no beat from the tail of the frame that it was released in", port));
      log_records.delete();

      void'(add_read(port, 32'hC40, 4));
      send_batch(port);
      pulse_start();
      settle(port);
      check_log();
      check_retired(port);
    endtask

    // Stopped vclk and counters read while they count
    typedef struct {
      int  seq;
      int  port;
      bit  underrun;
    } counter_read_t;

    task automatic test_clocks();
      int            seq;
      int            plan;
      int            reads [$];
      int            waiting;
      int            first_sent;
      bit [31:0]     value;
      realtime       stopped;
      int            log_count;
      int            underrun_base;
      int            dropped_base;
      int            gap_base;
      int            cut_base;
      int            previous [2];
      int            frames;
      int            checked;
      counter_read_t pending [$];
      watchdog_limit = 500000.0;

      mark_wait = 40;
      step("bring-up");
      bring_up(300, 300);

      step("vclk stopped for longer than TIMEOUT plus QUARANTINE");
      reply_latency_min = '{30.0, 30.0};
      reply_latency_max = '{150.0, 150.0};
      for (int port = 0; port < 2; port++) begin
        for (int read = 0; read < 24; read++) begin
          void'(add_read(port, 32'hD000 + 32'(4 * read), 1 + read % 4));
        end
        send_batch(port);
      end
      pulse_start();
      wait_requests(0, requests_seen[0] + 5);
      vclk_enable = 1'b0;
      stopped = $realtime;
      wait_ns(200.0);
      register_read(port_register(0, PORT_STATUS), value);
      $display("with vclk stopped, port 0 has %0d tags outstanding", value[5:0]);
      wait_until(stopped + 900.0 * core_period);
      register_check(REG_LOG_STATUS, 32'h0, 32'h0000_03FF);
      vclk_enable = 1'b1;
      settle_both();
      check_log();
      check_retired(0);
      check_retired(1);
      check_counter(0, PORT_UNDERRUN_COUNT, gaps_seen[0]);
      check_counter(1, PORT_UNDERRUN_COUNT, gaps_seen[1]);

      step("tx lane reset while reads wait behind a stopped vclk");
      for (int read = 0; read < 8; read++) begin
        reads.push_back(add_read(0, 32'hE00 + 32'(read), 1));
      end
      send_batch(0);
      pulse_start();
      `UNTIL(plans[reads[0]].requested);
      vclk_enable = 1'b0;
      wait_ns(400.0);
      set_control(control_value | 6'b000100);
      stopped = $realtime;
      wait_until(stopped + 400.0 * core_period);
      register_read(REG_LOG_STATUS, value);
      log_count = value[9:0];
      vclk_enable = 1'b1;
      wait_ns(100.0);
      expect_first_opcode[0] = read_opcode(1);
      device_lane_cut(0);
      set_control(control_value & ~6'b000100);
      `UNTIL(plans[reads[7]].requested);
      first_sent = 8;
      for (int read = 1; read < 8; read++) begin
        if (plans[reads[read]].requested && first_sent == 8) begin
          first_sent = read;
        end
      end
      waiting = 0;
      for (int read = 1; read < 8; read++) begin
        if (!plans[reads[read]].requested) begin
          check(read < first_sent, $sformatf("read %0d was never sent, though a later read was", read));
          plans[reads[read]].unsent = 1'b1;
          waiting++;
        end
      end
      check(waiting > 0, "no read was waiting in the transmit lane when it was reset");
      check(log_count == waiting, $sformatf("%0d timeouts logged while vclk was stopped, expected %0d reads that were never sent",
                                            log_count, waiting));
      $display("%0d reads were issued but not sent when the lane was reset", waiting);
      settle(0);
      check_log();
      check_retired(0);

      step("UNDERRUN_COUNT and DROPPED_COUNT read while they count");
      register_read(port_register(0, PORT_UNDERRUN_COUNT), value);
      underrun_base = value[15:0];
      register_read(port_register(1, PORT_DROPPED_COUNT), value);
      dropped_base = value[15:0];
      gap_base = gaps_seen[0];
      cut_base = dropped_times[1].size();
      for (int mark = 0; mark < 40; mark++) begin
        add_mark(0, mark % 16);
      end
      send_batch(0);
      for (int frame = 0; frame < 400; frame++) begin
        inject_frame(1, frame % 32, 1, KIND_UNEXPECTED, 0.0, 3);
      end
      frames = frames_seen[0];
      previous = '{0, 0};
      checked = 0;
      pulse_start();
      while (frames_seen[0] < frames + 40 || replies_waiting(1) > 0 || pending.size() > 0) begin
        counter_read_t entry;
        if (pending.size() < 4 && (frames_seen[0] < frames + 40 || replies_waiting(1) > 0)) begin
          entry.port = checked % 2;
          entry.underrun = entry.port == 0;
          post_read(port_register(entry.port, entry.underrun ? PORT_UNDERRUN_COUNT : PORT_DROPPED_COUNT), STATUS_DONE, seq);
          entry.seq = seq;
          pending.push_back(entry);
          checked++;
        end else begin
          int      count;
          int      low;
          int      high;
          realtime sent;
          realtime answered;
          entry = pending.pop_front();
          wait_response(entry.seq);
          count = int'(response_data[entry.seq][15:0]) - (entry.underrun ? underrun_base : dropped_base);
          sent = packet_sent_time[entry.seq];
          answered = response_time[entry.seq];
          if (entry.underrun) begin
            low = count_before(gap_times[0], sent - 150.0) - gap_base;
            high = count_before(gap_times[0], answered + 10.0) - gap_base;
          end else begin
            low = count_before(dropped_times[1], sent - 150.0) - cut_base;
            high = count_before(dropped_times[1], answered + 10.0) - cut_base;
          end
          check(count >= previous[entry.port], $sformatf("%s went back from %0d to %0d",
                                                         entry.underrun ? "UNDERRUN_COUNT" : "DROPPED_COUNT", previous[entry.port], count));
          check(count >= low && count <= high, $sformatf("%s read %0d while the lane had counted between %0d and %0d",
                                                         entry.underrun ? "UNDERRUN_COUNT" : "DROPPED_COUNT", count, low, high));
          previous[entry.port] = count;
        end
      end
      wait_ns(500.0);
      check_counter(0, PORT_UNDERRUN_COUNT, underrun_base + gaps_seen[0] - gap_base);
      check_counter(1, PORT_DROPPED_COUNT, dropped_base + dropped_times[1].size() - cut_base);
      $display("%0d counter reads; the lanes counted %0d underruns and %0d dropped beats", checked,
               gaps_seen[0] - gap_base, dropped_times[1].size() - cut_base);
      check(gaps_seen[0] - gap_base > 256 && dropped_times[1].size() - cut_base > 256,
            "the counters did not pass 0x100 while they were read");
      check_log();

      reply_before_request();
    endtask

    // A beat for an outstanding read is filed even before the core has seen its request's
    // sent count. Here the request never leaves before the beat arrives: vclk is stopped
    // with the read issued, and every other tag is in quarantine, so the device knows the
    // tag that the read took. When vclk runs again the request goes out, and the device's
    // answer to it finds the tag in quarantine.
    localparam int EARLY_QUARANTINE = 3000;

    task automatic reply_before_request();
      int        plan;
      int        early;
      int        free_tag;
      bit        used [32];
      bit [31:0] value;
      realtime   deadline;

      step("a reply that arrives before its request leaves the lane");
      set_port_timing(0, 6000, 300);
      wait_ns(400.0 * core_period);
      register_check(port_register(0, PORT_STATUS), 32'h0, 32'h0000_1FFF);
      for (int tag = 0; tag < 32; tag++) begin
        tag_plan[0][tag] = -1;
        used[tag] = 1'b0;
      end
      set_port_timing(0, 6000, EARLY_QUARANTINE);

      for (int read = 0; read < TAGS - 1; read++) begin
        plan = add_read(0, 32'hE100 + 32'(read), 1);
        plans[plan].latency = 20.0;
      end
      send_batch(0);
      pulse_start();
      settle(0);
      register_check(port_register(0, PORT_STATUS), 32'(TAGS - 1) << 6, 32'h0000_1FFF);
      foreach (plans[index]) begin
        if (plans[index].port == 0 && !plans[index].reported && !plans[index].cancelled && plans[index].tag >= 0) begin
          used[plans[index].tag] = 1'b1;
        end
      end
      free_tag = -1;
      for (int tag = 0; tag < TAGS; tag++) begin
        if (!used[tag]) begin
          free_tag = tag;
        end
      end
      check(free_tag >= 0, "no tag is left out of quarantine");

      vclk_enable = 1'b0;
      wait_ns(3.0 * VCLK_PERIOD);
      early = add_read(0, 32'hE180, 1);
      plans[early].hold = 1'b1;
      send_batch(0);
      pulse_start();
      deadline = $realtime + 5000.0;
      forever begin
        register_read(port_register(0, PORT_STATUS), value);
        if (value[5:0] == 6'd1 || $realtime > deadline) begin
          break;
        end
      end
      check(value[5:0] == 6'd1 && value[11:6] == 6'(TAGS - 1),
            $sformatf("with vclk stopped, PORT_STATUS is 0x%08x after a read was started", value));

      inject_frame(0, free_tag, 1, KIND_FILED, 0.0);
      replies[0][replies[0].size() - 1].data[0] = device_read(0, 32'hE180);
      `UNTIL(replies_waiting(0) == 0);
      plans[early].complete_time = $realtime;
      wait_ns(500.0);
      register_check(port_register(0, PORT_STATUS), 32'(TAGS) << 6, 32'h0000_1FFF);
      check_retired(0);
      check(!plans[early].requested, "the read's request left the lane while vclk was stopped");

      vclk_enable = 1'b1;
      `UNTIL(plans[early].requested);
      check(plans[early].tag == free_tag, $sformatf("the read went out with tag %0d, while only tag %0d was free",
                                                    plans[early].tag, free_tag));
      foreach (replies[0][index]) begin
        if (replies[0][index].plan == early) begin
          replies[0][index].kind[0] = KIND_LATE;
        end
      end
      release_reply(early);
      settle(0);
      check_log();
      check_retired(0);
    endtask

    task automatic run(string name);
      case (name)
        "registers":     test_registers();
        "bursts":        test_bursts();
        "workload":      test_workload();
        "tags":          test_tags();
        "poll":          test_poll();
        "chip_reset":    test_chip_reset();
        "port_reset":    test_port_reset();
        "lane_reset":    test_lane_reset();
        "clocks":        test_clocks();
        "read_programs": test_read_programs();
        "burst_start":   test_burst_start();
        default:         abort($sformatf("unknown test '%s'", name));
      endcase
      finish_bench();
    endtask
