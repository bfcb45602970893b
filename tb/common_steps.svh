// Steps shared by the tests

    task automatic set_port_timing(int port, int timeout, int quarantine);
      int seq;
      post_write(port_register(port, PORT_TIMEOUT), 32'(timeout), STATUS_DONE, seq);
      post_write(port_register(port, PORT_QUARANTINE), 32'(quarantine), STATUS_DONE, seq);
      wait_all_responses();
      timeout_cycles[port] = timeout;
      quarantine_cycles[port] = quarantine;
    endtask

    // Releases rst_n at an arbitrary point of every clock. The release puts every tag into
    // quarantine for the reset value of QUARANTINE.
    task automatic release_chip_reset();
      wait_ns(real'(random_range(60, 160)) + real'(random_range(0, 999)) / 1000.0);
      rst_n = 1'b1;
      link_open = 1'b1;
      for (int port = 0; port < 2; port++) begin
        port_release_time[port] = $realtime;
        quarantine_cycles[port] = 12000;
      end
      check_clock_start($realtime);
    endtask

    // Both transmit lanes run on vclk behind reset synchronizers of the same depth, so a
    // release that reaches both lanes in one core_clk cycle must start their forwarded
    // clocks on the same vclk edge. A lane that starts a cycle early has lost a stage.
    task automatic check_clock_start(realtime released);
      realtime deadline;
      deadline = released + 2000.0;
      `UNTIL((clock_start[0] > released && clock_start[1] > released) || $realtime > deadline);
      if (clock_start[0] <= released || clock_start[1] <= released) begin
        error($sformatf("the forwarded clocks did not both start within 2 us of the release at %0.1f ns", released));
      end else begin
        check(clock_start[0] - clock_start[1] < 1.0 && clock_start[1] - clock_start[0] < 1.0,
              $sformatf("after one release of both lanes, tx0_clk started at %0.3f ns and tx1_clk at %0.3f ns",
                        clock_start[0], clock_start[1]));
      end
    endtask

    task automatic configure_ports(int timeout, int quarantine);
      for (int port = 0; port < 2; port++) begin
        set_port_timing(port, timeout, quarantine);
      end
      set_control(6'b000011);
      load_microcode(0);
      load_microcode(1);
      release_port_resets(6'b000000);
    endtask

    task automatic release_port_resets(bit [5:0] value);
      int       seq;
      bit [5:0] previous;
      previous = control_value;
      control_value = value;
      post_write(REG_CONTROL, {26'h0, value}, STATUS_DONE, seq);
      wait_response(seq);
      for (int port = 0; port < 2; port++) begin
        if (!value[port] && previous[port]) begin
          port_release_time[port] = packet_sent_time[seq];
        end
      end
    endtask

    // Chip reset released, timing registers set and microcode loaded in both ports
    task automatic bring_up(int timeout = 4000, int quarantine = 100);
      release_chip_reset();
      register_check(REG_ID, CHIP_ID);
      configure_ports(timeout, quarantine);
      ready_watch = 1'b1;
    endtask

    // Start strobes
    task automatic pulse_start();
      @(posedge core_clk);
      wait_ns(core_period * 0.48);
      start = 1'b1;
      @(posedge core_clk);
      wait_ns(core_period * 0.48);
      start = 1'b0;
    endtask

    task automatic start_register();
      register_write(REG_START, 32'h1);
    endtask

    // Waits until every planned read of a port was sent and answered, and the port
    // shows no tag outstanding and no half running
    task automatic settle(int port, real limit = 200000.0);
      realtime deadline;
      bit [31:0] status;
      bit done;
      deadline = $realtime + limit;
      forever begin
        done = 1'b1;
        foreach (plans[index]) begin
          if (plans[index].port == port && !plans[index].cancelled && !plans[index].unsent && !plans[index].reported
              && !plans[index].requested && !plans[index].timeout_optional) begin
            done = 1'b0;
          end
        end
        if (replies_waiting(port) > 0) begin
          done = 1'b0;
        end
        if (done) begin
          break;
        end
        if ($realtime > deadline) begin
          error($sformatf("port %0d: planned reads were not all sent and answered within %0.0f ns", port, limit));
          show_waiting_reads(port);
          return;
        end
        wait_ns(200.0);
      end
      forever begin
        register_read(port_register(port, PORT_STATUS), status);
        if (status[5:0] == 6'd0 && !status[12]) begin
          break;
        end
        if ($realtime > deadline) begin
          error($sformatf("port %0d: PORT_STATUS still 0x%08x", port, status));
          return;
        end
        wait_ns(300.0);
      end
    endtask

    function automatic void show_waiting_reads(int port);
      int shown;
      shown = 0;
      foreach (plans[index]) begin
        if (plans[index].port == port && !plans[index].cancelled && !plans[index].requested && !plans[index].reported && shown < 4) begin
          $display("  read %0d of port %0d at 0x%08x (%0d beats) was never sent", plans[index].read_number, port,
                   plans[index].address, plans[index].beats);
          shown++;
        end
      end
      $display("  %0d replies waiting at the device", replies_waiting(port));
    endfunction

    task automatic settle_both(real limit = 200000.0);
      settle(0, limit);
      settle(1, limit);
    endtask

    task automatic wait_requests(int port, int count, real limit = 100000.0);
      realtime deadline;
      deadline = $realtime + limit;
      while (requests_seen[port] < count) begin
        if ($realtime > deadline) begin
          abort($sformatf("lane %0d: only %0d of %0d requests seen", port, requests_seen[port], count));
        end
        @(posedge core_clk);
      end
    endtask

    task automatic wait_frames(int port, int count, real limit = 100000.0);
      realtime deadline;
      deadline = $realtime + limit;
      while (frames_seen[port] < count) begin
        if ($realtime > deadline) begin
          abort($sformatf("lane %0d: only %0d of %0d frames seen", port, frames_seen[port], count));
        end
        @(posedge core_clk);
      end
    endtask

    // Waits until the device has taken the given word of a frame that starts with opcode
    task automatic wait_frame_word(int port, bit [7:0] opcode, int word, real limit = 100000.0);
      realtime deadline;
      deadline = $realtime + limit;
      while (!(frame_count[port] >= word && frame[port][0] == opcode)) begin
        if ($realtime > deadline) begin
          abort($sformatf("lane %0d: word %0d of a frame 0x%02x never seen", port, word, opcode));
        end
        @(negedge vclk);
        #1.0;
      end
    endtask

    // Posts a CONTROL write whose last byte is held back, so that a test can time it
    task automatic post_held_control(bit [5:0] value, output int seq);
      host_send_limit = host_posted + 5;
      control_value = value;
      post_write(REG_CONTROL, {26'h0, value}, STATUS_DONE, seq);
    endtask

    task automatic release_held_bytes();
      host_send_limit = -1;
    endtask

    task automatic check_counter(int port, bit [7:0] offset, int expected);
      register_check(port_register(port, offset), 32'(expected), 32'h0000_FFFF);
    endtask

    // The timing registers return to their reset values after rst_n
    task automatic check_reset_values();
      int seq;
      post_read_check(REG_ID, CHIP_ID, 32'hFFFF_FFFF, STATUS_DONE, seq);
      post_read_check(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, STATUS_DONE, seq);
      post_read_check(REG_HALF_STATUS, 32'h0, 32'hFFFF_FFFF, STATUS_DONE, seq);
      post_read_check(REG_ERROR_COUNT, 32'h0, 32'hFFFF_FFFF, STATUS_DONE, seq);
      post_read_check(REG_LOG_STATUS, 32'h0, 32'hFFFF_FFFF, STATUS_DONE, seq);
      post_read_check(REG_MICROCODE_ADDRESS, 32'h0, 32'hFFFF_FFFF, STATUS_DONE, seq);
      for (int port = 0; port < 2; port++) begin
        post_read_check(port_register(port, PORT_TIMEOUT), 32'd12000, 32'hFFFF_FFFF, STATUS_DONE, seq);
        post_read_check(port_register(port, PORT_QUARANTINE), 32'd12000, 32'hFFFF_FFFF, STATUS_DONE, seq);
        post_read_check(port_register(port, PORT_POLL_VALUE), 32'h0, 32'hFFFF_FFFF, STATUS_DONE, seq);
        post_read_check(port_register(port, PORT_POLL_MASK), 32'h0, 32'hFFFF_FFFF, STATUS_DONE, seq);
        post_read_check(port_register(port, PORT_STATUS), 32'(TAGS) << 6, 32'hFFFF_FFFF, STATUS_DONE, seq);
        post_read_check(port_register(port, PORT_UNDERRUN_COUNT), 32'h0, 32'hFFFF_FFFF, STATUS_DONE, seq);
        post_read_check(port_register(port, PORT_DROPPED_COUNT), 32'h0, 32'hFFFF_FFFF, STATUS_DONE, seq);
        post_read_check(port_register(port, PORT_RETIRED_COUNT), 32'h0, 32'hFFFF_FFFF, STATUS_DONE, seq);
      end
      wait_all_responses();
      timeout_cycles = '{12000, 12000};
      quarantine_cycles = '{12000, 12000};
      poll_value_setting = '{32'h0, 32'h0};
      poll_mask_setting = '{32'h0, 32'h0};
    endtask
