// Memory device on each DUT port: decodes the transmit lane, keeps a memory and replies on the receive lane

    typedef struct {
      int        plan;
      int        tag;
      int        header_beats;
      int        beats;
      bit [31:0] data [8];
      int        kind [8];
      bit        optional_record [8];
      realtime   ready_time;
      bit        hold;
      int        cut_after;
      int        record_read_number;
    } reply_t;

    bit [31:0] device_memory [bit [32:0]];
    reply_t    replies [2][$];
    reply_t    current_reply [2];
    bit        replying [2] = '{1'b0, 1'b0};
    int        reply_position [2] = '{0, 0};
    int        forced_idle [2] = '{0, 0};
    bit        reply_shuffle [2] = '{1'b1, 1'b1};
    bit [7:0]  reply_byte [2] = '{8'h00, 8'h00};
    bit        reply_strobe [2] = '{1'b0, 1'b0};
    bit [31:0] status_script [2][$];
    localparam bit [31:0] STATUS_READY = 32'h0000_0001;

    // Transmit lane decoding
    bit [7:0]  frame [2][40];
    int        frame_count [2] = '{0, 0};
    int        frame_expected [2] = '{0, 0};
    int        frames_seen [2] = '{0, 0};
    int        requests_seen [2] = '{0, 0};
    int        gaps_seen [2] = '{0, 0};
    int        frame_gaps [2] = '{0, 0};
    realtime   gap_times [2][$];
    int        expect_first_opcode [2] = '{-1, -1};
    bit [7:0]  last_cut_opcode [2] = '{8'h00, 8'h00};
    int        last_cut_words [2] = '{0, 0};
    bit [7:0]  mark_seen [2][$];
    bit [7:0]  marker_seen [2][$];
    int        short_seen [2] = '{0, 0};
    bit        tag_frames [2] = '{1'b0, 1'b0};
    realtime   marker_time [2][$];
    int        branch_pending [2] = '{-1, -1};
    bit        lane_scripted [2] = '{1'b0, 1'b0};

    // Receive lane
    int        beats_delivered [2] = '{0, 0};
    realtime   dropped_times [2][$];

    // Tags as the device sees them, and the register values that bound their reuse
    int        tag_plan [2][32];
    realtime   port_release_time [2] = '{-1.0e9, -1.0e9};
    int        timeout_cycles [2] = '{12000, 12000};
    int        quarantine_cycles [2] = '{12000, 12000};

    // Workload measurement, with the idle cycles between frames counted by the opcode
    // class of the frame before them
    bit        measuring = 1'b0;
    int        idle_after [2][16];
    bit [7:0]  last_opcode [2] = '{8'h00, 8'h00};
    realtime   sample_time [2][$];
    bit        sample_strobe [2][$];

    function new();
      for (int port = 0; port < 2; port++) begin
        for (int tag = 0; tag < 32; tag++) begin
          tag_plan[port][tag] = -1;
        end
      end
    endfunction

    function automatic bit [31:0] device_read(int port, bit [31:0] address);
      bit [32:0] key;
      key = {1'(port), address};
      if (device_memory.exists(key)) begin
        return device_memory[key];
      end
      return default_word(port, address);
    endfunction

    function automatic bit [31:0] frame_word(int port, int position);
      return {frame[port][position + 3], frame[port][position + 2], frame[port][position + 1], frame[port][position]};
    endfunction

    function automatic void device_tx_word(int port, bit strobe, bit [7:0] data);
      if (!link_open) begin
        return;
      end
      if (measuring) begin
        sample_time[port].push_back($realtime);
        sample_strobe[port].push_back(strobe);
      end
      if (lane_scripted[port]) begin
        scripted_word(port, strobe, data);
        return;
      end
      if (!strobe) begin
        if (frame_count[port] > 0) begin
          gaps_seen[port]++;
          frame_gaps[port]++;
          gap_times[port].push_back($realtime);
        end else if (measuring) begin
          idle_after[port][last_opcode[port][7:4]]++;
        end
        return;
      end

      if (frame_count[port] == 0) begin
        if (branch_pending[port] >= 0) begin
          plans[branch_pending[port]].branch_time = $realtime;
          plans[branch_pending[port]].branch_opcode = data;
          branch_pending[port] = -1;
        end
        if (expect_first_opcode[port] >= 0) begin
          check(data == 8'(expect_first_opcode[port]),
                $sformatf("lane %0d: the first word after the reset is 0x%02x, expected the frame start 0x%02x",
                          port, data, expect_first_opcode[port]));
          expect_first_opcode[port] = -1;
        end
        frame_expected[port] = tag_frames[port] && data[7:5] == 3'b000 ? 1 : frame_length(data);
        frame_gaps[port] = 0;
        if (frame_expected[port] == 0) begin
          error($sformatf("lane %0d: word 0x%02x does not start a frame of the protocol", port, data));
          return;
        end
      end
      frame[port][frame_count[port]] = data;
      frame_count[port]++;
      last_opcode[port] = frame[port][0];
      if (frame_count[port] == frame_expected[port]) begin
        frame_count[port] = 0;
        frames_seen[port]++;
        device_frame(port);
      end
    endfunction

    function automatic void device_frame(int port);
      bit [7:0]  opcode;
      bit [31:0] address;
      opcode = frame[port][0];
      if (tag_frames[port] && opcode[7:5] == 3'b000) begin
        device_request(port, opcode, TAG_REQUEST_ADDRESS, 1, 1'b0);
        return;
      end
      case (opcode[7:4])
        4'h1: begin
          device_request(port, frame[port][1], frame_word(port, 2), int'(opcode[2:0]) + 1, 1'b0);
        end
        4'h3: begin
          device_request(port, frame[port][1], frame_word(port, 2), 1, 1'b1);
        end
        4'h2: begin
          address = frame_word(port, 1);
          for (int beat = 0; beat <= int'(opcode[2:0]); beat++) begin
            device_memory[{1'(port), address + 32'(beat)}] = frame_word(port, 5 + 4 * beat);
          end
          end
        4'h4: begin
          check(frame[port][2] == 8'hA5 && frame[port][3] == 8'hA5 && frame[port][4] == 8'h5A,
                $sformatf("lane %0d: mark frame with bytes %02x %02x %02x", port, frame[port][2], frame[port][3], frame[port][4]));
          if (mark_wait >= 20) begin
            check_mark_pause(port);
          end
          mark_seen[port].push_back({opcode[3:0], frame[port][1][3:0]});
        end
        4'h5: begin
          marker_seen[port].push_back(opcode);
          marker_time[port].push_back($realtime);
        end
        default: begin
          short_seen[port]++;
        end
      endcase
    endfunction

    // The WAIT of a mark emits nothing for mark_wait cycles, so its burst pauses for that
    // time less the four words that the lane sent meanwhile. Up to six words of an earlier
    // frame may still be ahead of the mark in the FIFO, which shortens the pause.
    function automatic void check_mark_pause(int port);
      int expected;
      expected = int'(real'(mark_wait) * core_period / VCLK_PERIOD) - 4;
      check(frame_gaps[port] >= expected - 8 && frame_gaps[port] <= expected + 4,
            $sformatf("lane %0d: a mark with a WAIT of %0d cycles paused for %0d vclk cycles, expected about %0d",
                      port, mark_wait, frame_gaps[port], expected));
    endfunction

    // A read or status request: match it with its plan, check the tag, queue the reply
    function automatic void device_request(int port, bit [7:0] tag, bit [31:0] address, int beats, bit poll);
      int     index;
      int     previous;
      reply_t reply;

      requests_seen[port]++;
      if (tag > 8'd31) begin
        error($sformatf("lane %0d: request with tag %0d", port, tag));
        return;
      end
      index = -1;
      if (poll && retry_plan[port] >= 0) begin
        index = retry_plan[port];
        retry_plan[port] = -1;
        if (plans[index].address != address) begin
          index = -1;
        end
      end
      foreach (plans[position]) begin
        if (index >= 0) begin
          break;
        end
        if (plans[position].port == port && !plans[position].requested && !plans[position].cancelled
            && plans[position].poll == poll && plans[position].address == address && plans[position].beats == beats) begin
          index = position;
          break;
        end
      end
      if (index < 0) begin
        error($sformatf("lane %0d: %s request for address 0x%08x with %0d beats and tag %0d matches no planned read",
                        port, poll ? "status" : "read", address, beats, tag));
        return;
      end

      if ($realtime < port_release_time[port] + real'(quarantine_cycles[port]) * core_period) begin
        error($sformatf("lane %0d: tag %0d sent %0.0f ns after a reset, inside the quarantine that the reset starts", port, tag,
                        $realtime - port_release_time[port]));
      end
      // A tag is free again only QUARANTINE cycles after its read retired, and a read
      // retires no earlier than its last beat or its timeout
      previous = tag_plan[port][tag];
      if (previous >= 0 && !plans[previous].cancelled) begin
        realtime retired;
        retired = plans[previous].complete_time > 0.0 ? plans[previous].complete_time
                  : plans[previous].request_time - 10.0 + real'(timeout_cycles[port]) * core_period;
        if ($realtime < retired) begin
          error($sformatf("lane %0d: tag %0d sent again while read %0d on it is outstanding", port, tag,
                          plans[previous].read_number));
        end else if ($realtime < retired + real'(quarantine_cycles[port]) * core_period) begin
          error($sformatf("lane %0d: tag %0d reused %0.0f ns after read %0d on it %s, inside its quarantine",
                          port, tag, $realtime - retired, plans[previous].read_number,
                          plans[previous].complete_time > 0.0 ? "took its last beat" : "could time out"));
        end
      end
      tag_plan[port][tag] = index;

      plans[index].requested = 1'b1;
      plans[index].tag = tag;
      plans[index].request_time = $realtime;
      if (plans[index].drop) begin
        return;
      end

      reply.plan = index;
      reply.tag = tag;
      reply.beats = beats + plans[index].overrun_beats;
      reply.header_beats = reply.beats;
      for (int beat = 0; beat < 8; beat++) begin
        reply.data[beat] = 32'h0;
        reply.kind[beat] = KIND_FILED;
        reply.optional_record[beat] = 1'b0;
      end
      for (int beat = 0; beat < reply.beats; beat++) begin
        if (beat >= beats) begin
          reply.data[beat] = random_word();
          reply.kind[beat] = KIND_OVERRUN;
        end else if (poll) begin
          reply.data[beat] = status_script[port].size() > 0 ? status_script[port].pop_front() : STATUS_READY;
        end else begin
          reply.data[beat] = device_read(port, address + 32'(beat));
        end
        if (beat == plans[index].corrupt_beat) begin
          reply.data[beat] ^= plans[index].corrupt_xor;
        end
        if (beat < beats) begin
          plans[index].sent[beat] = reply.data[beat];
        end
      end
      reply.ready_time = $realtime + plans[index].latency;
      reply.hold = plans[index].hold;
      reply.cut_after = plans[index].cut_after;
      reply.record_read_number = plans[index].read_number;
      replies[port].push_back(reply);

      for (int copy = 1; copy < plans[index].copies; copy++) begin
        for (int beat = 0; beat < reply.beats; beat++) begin
          reply.kind[beat] = plans[index].copy_kind;
        end
        replies[port].push_back(reply);
      end
    endfunction

    // Replies, one byte per rx_clk cycle, launched at the falling edge
    function automatic int choose_reply(int port);
      int ready [$];
      foreach (replies[port][index]) begin
        if (!replies[port][index].hold && replies[port][index].ready_time <= $realtime) begin
          ready.push_back(index);
        end
      end
      if (ready.size() == 0) begin
        return -1;
      end
      return reply_shuffle[port] ? ready[random_range(0, ready.size() - 1)] : ready[0];
    endfunction

    function automatic void beat_sent(int port, int beat);
      reply_t reply;
      reply = current_reply[port];
      if (reply.kind[beat] == KIND_FILED) begin
        beats_delivered[port]++;
        if (reply.plan >= 0 && beat == plans[reply.plan].beats - 1 && plans[reply.plan].complete_time == 0.0) begin
          plans[reply.plan].complete_time = $realtime;
          if (plans[reply.plan].poll) begin
            plans[reply.plan].poll_match = ((reply.data[0] ^ poll_value_setting[port]) & poll_mask_setting[port]) == 32'h0;
            branch_pending[port] = reply.plan;
            if (!plans[reply.plan].poll_match) begin
              add_retry(reply.plan);
            end
          end
        end
        return;
      end
      expect_drop(port, reply.data[beat], reply.record_read_number, reply.tag, beat, reply.kind[beat],
                  reply.optional_record[beat]);
    endfunction

    function automatic void device_rx_byte(int port);
      int total;
      int beat;
      if (forced_idle[port] > 0) begin
        forced_idle[port]--;
        reply_strobe[port] = 1'b0;
        return;
      end
      if (!replying[port]) begin
        int pick;
        pick = choose_reply(port);
        if (pick < 0) begin
          reply_strobe[port] = 1'b0;
          return;
        end
        current_reply[port] = replies[port][pick];
        replies[port].delete(pick);
        replying[port] = 1'b1;
        reply_position[port] = 0;
      end

      if (reply_position[port] == 0) begin
        reply_byte[port] = {3'(current_reply[port].header_beats - 1), 5'(current_reply[port].tag)};
      end else begin
        beat = (reply_position[port] - 1) / 4;
        reply_byte[port] = current_reply[port].data[beat][8 * ((reply_position[port] - 1) % 4) +: 8];
      end
      reply_strobe[port] = 1'b1;
      reply_position[port]++;
      if (reply_position[port] > 1 && (reply_position[port] - 1) % 4 == 0) begin
        beat_sent(port, (reply_position[port] - 2) / 4);
      end

      total = 1 + 4 * current_reply[port].beats;
      if (current_reply[port].cut_after > 0 && reply_position[port] == current_reply[port].cut_after) begin
        if ((reply_position[port] - 1) % 4 != 0) begin
          dropped_times[port].push_back($realtime + RX_PERIOD);
        end
        replying[port] = 1'b0;
        forced_idle[port] = 1;
        reply_finished(port, 1'b0);
      end else if (reply_position[port] == total) begin
        replying[port] = 1'b0;
        reply_finished(port, 1'b1);
      end
    endfunction

    function automatic void reply_finished(int port, bit whole);
      int plan;
      plan = current_reply[port].plan;
      if (plan < 0 && lane_scripted[port]) begin
        scripted_reply_done(port, current_reply[port].tag);
      end
      if (plan >= 0 && whole && current_reply[port].kind[0] == KIND_FILED) begin
        plans[plan].answered = 1'b1;
        plans[plan].answer_end = $realtime;
      end
    endfunction

    // Transmit pins may change only at a falling edge of their forwarded clock
    realtime tx_change [2] = '{0.0, 0.0};
    realtime tx_fall [2] = '{0.0, 0.0};
    realtime tx_rise [2] = '{0.0, 0.0};
    realtime clock_start [2] = '{0.0, 0.0};

    function automatic void tx_edge(int port, bit rising);
      realtime now;
      realtime previous;
      now = $realtime;
      previous = rising ? tx_rise[port] : tx_fall[port];
      if (rst_n && link_open && now - previous < 1.5 * VCLK_PERIOD && !lane_reset_at(port, tx_change[port])) begin
        if (rising && tx_change[port] > tx_fall[port]) begin
          error($sformatf("lane %0d: data or strobe changed at %0.3f ns, after the falling edge of tx%0d_clk", port, tx_change[port], port));
        end
        if (!rising && tx_change[port] > tx_rise[port] && tx_change[port] < now) begin
          error($sformatf("lane %0d: data or strobe changed at %0.3f ns, after the rising edge of tx%0d_clk", port, tx_change[port], port));
        end
      end
      if (rising) begin
        tx_rise[port] = now;
      end else begin
        if (now - tx_fall[port] > 1.5 * VCLK_PERIOD) begin
          clock_start[port] = now;
        end
        tx_fall[port] = now;
      end
    endfunction


    // Test controls
    function automatic void release_replies(int port);
      foreach (replies[port][index]) begin
        replies[port][index].hold = 1'b0;
      end
    endfunction

    function automatic void release_reply(int plan);
      int port;
      port = plans[plan].port;
      foreach (replies[port][index]) begin
        if (replies[port][index].plan == plan) begin
          replies[port][index].hold = 1'b0;
          replies[port][index].ready_time = $realtime;
        end
      end
    endfunction

    function automatic int replies_waiting(int port);
      return replies[port].size() + (replying[port] ? 1 : 0);
    endfunction

    // The chip reset or the port reset cut the frame that the device was taking in
    function automatic void device_port_reset(int port, bit keep_replies);
      if (frame_count[port] > 0) begin
        last_cut_opcode[port] = frame[port][0];
        last_cut_words[port] = frame_count[port];
      end else begin
        last_cut_opcode[port] = 8'h00;
        last_cut_words[port] = 0;
      end
      frame_count[port] = 0;
      branch_pending[port] = -1;
      if (!keep_replies) begin
        replies[port].delete();
      end
      for (int tag = 0; tag < 32; tag++) begin
        tag_plan[port][tag] = -1;
      end
    endfunction

    // Replies held across a port reset arrive on quarantined tags, which the reset left
    // with no read, so their records carry read number 0
    function automatic void make_replies_late(int port);
      foreach (replies[port][index]) begin
        for (int beat = 0; beat < 8; beat++) begin
          replies[port][index].kind[beat] = KIND_LATE;
        end
        replies[port][index].record_read_number = 0;
      end
    endfunction

    // A frame that no read asked for. Its records carry the read number of the read that
    // last held the tag while the tag is in quarantine, and 0 once it is free.
    function automatic void inject_frame(int port, int tag, int beats, int kind, real delay, int cut_after = 0,
                                         int read_number = 0);
      reply_t reply;
      reply.plan = -1;
      reply.tag = tag;
      reply.beats = beats;
      reply.header_beats = beats;
      for (int beat = 0; beat < 8; beat++) begin
        reply.data[beat] = random_word();
        reply.kind[beat] = kind;
        reply.optional_record[beat] = 1'b0;
      end
      reply.ready_time = $realtime + delay;
      reply.hold = 1'b0;
      reply.cut_after = cut_after;
      reply.record_read_number = read_number;
      replies[port].push_back(reply);
    endfunction

    function automatic int count_before(realtime times [$], realtime limit);
      int count;
      count = 0;
      foreach (times[index]) begin
        if (times[index] <= limit) begin
          count++;
        end
      end
      return count;
    endfunction
