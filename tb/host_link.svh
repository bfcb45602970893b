// Host link driver, response collector and register access

    // Register map
    localparam bit [7:0] REG_ID                = 8'h00;
    localparam bit [7:0] REG_CONTROL           = 8'h04;
    localparam bit [7:0] REG_START             = 8'h08;
    localparam bit [7:0] REG_HALF_STATUS       = 8'h0C;
    localparam bit [7:0] REG_ERROR_COUNT       = 8'h10;
    localparam bit [7:0] REG_LOG_STATUS        = 8'h14;
    localparam bit [7:0] REG_MICROCODE_ADDRESS = 8'h18;
    localparam bit [7:0] REG_MICROCODE_DATA    = 8'h1C;

    localparam bit [7:0] PORT_TIMEOUT        = 8'h00;
    localparam bit [7:0] PORT_QUARANTINE     = 8'h04;
    localparam bit [7:0] PORT_POLL_VALUE     = 8'h08;
    localparam bit [7:0] PORT_POLL_MASK      = 8'h0C;
    localparam bit [7:0] PORT_STATUS         = 8'h10;
    localparam bit [7:0] PORT_UNDERRUN_COUNT = 8'h14;
    localparam bit [7:0] PORT_DROPPED_COUNT  = 8'h18;
    localparam bit [7:0] PORT_RETIRED_COUNT  = 8'h1C;

    localparam bit [31:0] CHIP_ID = 32'hBADD_0100;

    localparam int STATUS_DONE        = 8'h00;
    localparam int STATUS_NO_HALF     = 8'h01;
    localparam int STATUS_PORT_RESET  = 8'h02;
    localparam int STATUS_NO_FIT      = 8'h03;
    localparam int STATUS_DISCARDED   = 8'h04;
    localparam int STATUS_BAD_LENGTH  = 8'h05;
    localparam int STATUS_NO_REGISTER = 8'h06;
    localparam int STATUS_PORT_ACTIVE = 8'h07;
    localparam int STATUS_ANY         = -1;

    localparam int PACKET_WRITE   = 0;
    localparam int PACKET_READ    = 1;
    localparam int PACKET_COMMAND = 2;
    localparam int PACKET_COMMIT  = 3;
    localparam int PACKET_LOG     = 4;
    localparam int PACKET_UNKNOWN = 5;

    function automatic bit [7:0] port_register(int port, bit [7:0] offset);
      return 8'h40 + 8'(32 * port) + offset;
    endfunction

    typedef struct {
      int        seq;
      int        kind;
      bit [7:0]  first;
      bit [7:0]  second;
      int        status;
      bit        check_data;
      bit [31:0] data;
      bit [31:0] data_mask;
      int        log_count;
    } packet_t;

    byte unsigned host_queue [$];
    packet_t      packets_waiting [$];
    int           send_seq [$];
    int           send_end [$];
    int           host_posted = 0;
    int           host_accepted = 0;
    int           host_send_limit = -1;
    int           host_gap_percent = 0;
    int           host_out_stall_percent = 0;
    bit           host_out_hold = 1'b0;
    int           next_seq = 0;
    int           responses_done = 0;
    realtime      packet_sent_time [int];
    realtime      response_time [int];
    bit [31:0]    response_data [int];
    int           response_records [int];
    bit [63:0]    log_records [$];
    int           predicted_errors = 0;
    byte unsigned response_bytes [$];

    // Link checks: ready and valid stay low in reset, and the link is never held
    bit           link_open = 1'b0;
    int           reset_edges = 0;
    bit           ready_watch = 1'b0;
    int           ready_low_run = 0;
    int           ready_low_longest = 0;

    // Driver: the next byte to present, decided at each hclk edge
    bit           host_valid_next = 1'b0;
    bit [7:0]     host_data_next = 8'h00;

    function automatic void host_edge(bit valid, bit ready);
      bit accepted;
      accepted = valid && ready;
      if (accepted) begin
        if (host_queue.size() == 0) begin
          error("host link: a byte was taken that the host did not present");
        end else begin
          void'(host_queue.pop_front());
        end
        host_accepted++;
        while (send_end.size() > 0 && send_end[0] <= host_accepted) begin
          packet_sent_time[send_seq[0]] = $realtime;
          void'(send_end.pop_front());
          void'(send_seq.pop_front());
        end
      end

      if (valid && !accepted && host_queue.size() > 0) begin
        host_valid_next = 1'b1;
        host_data_next = host_queue[0];
      end else if (host_queue.size() > 0 && (host_send_limit < 0 || host_accepted < host_send_limit)
                   && random_percent() >= host_gap_percent) begin
        host_valid_next = 1'b1;
        host_data_next = host_queue[0];
      end else begin
        host_valid_next = 1'b0;
      end
    endfunction

    function automatic void link_check(bit reset_n, bit in_ready, bit out_valid);
      if (!reset_n) begin
        reset_edges++;
      end else begin
        reset_edges = 0;
      end
      if (reset_edges >= 2 && in_ready) begin
        error("host_in_ready is high while rst_n is low");
      end
      if (reset_edges >= 2 && out_valid) begin
        error("host_out_valid is high while rst_n is low");
      end

      if (reset_n && ready_watch && !in_ready && !out_valid) begin
        ready_low_run++;
        if (ready_low_run > ready_low_longest) begin
          ready_low_longest = ready_low_run;
        end
        if (ready_low_run == 17) begin
          error("host_in_ready held low for more than 16 hclk cycles with no response pending");
        end
      end else begin
        ready_low_run = 0;
      end
    endfunction

    // Collector
    function automatic void collect_byte(bit [7:0] data);
      response_bytes.push_back(data);
      collect_response();
    endfunction

    function automatic int response_length();
      case (response_bytes[0])
        8'h90:                             return 3;
        8'hA0:                             return 7;
        8'hB0, 8'hB1, 8'hC0, 8'hC1, 8'hF0: return 2;
        8'hD0:                             return response_bytes.size() >= 2 ? 2 + 8 * int'(response_bytes[1]) : 0;
        default:                           return -1;
      endcase
    endfunction

    function automatic void collect_response();
      int length;
      length = response_length();
      if (length < 0) begin
        error($sformatf("host link: response starts with 0x%02x, which no packet gives", response_bytes[0]));
        response_bytes.delete();
        return;
      end
      if (length == 0 || response_bytes.size() < length) begin
        return;
      end
      finish_response();
      response_bytes.delete();
    endfunction

    function automatic string packet_name(packet_t packet);
      case (packet.kind)
        PACKET_WRITE:   return $sformatf("register write 0x%02x", packet.second);
        PACKET_READ:    return $sformatf("register read 0x%02x", packet.second);
        PACKET_COMMAND: return $sformatf("command for port %0d", packet.first[3:0]);
        PACKET_COMMIT:  return $sformatf("commit for port %0d", packet.first[3:0]);
        PACKET_LOG:     return $sformatf("fail log read of %0d", packet.log_count);
        default:        return $sformatf("unknown byte 0x%02x", packet.second);
      endcase
    endfunction

    function automatic void finish_response();
      packet_t   packet;
      bit [7:0]  expected_first;
      int        status;
      bit [31:0] data;
      int        records;

      if (packets_waiting.size() == 0) begin
        error($sformatf("host link: response 0x%02x with no packet waiting", response_bytes[0]));
        return;
      end
      packet = packets_waiting.pop_front();
      expected_first = packet.kind == PACKET_UNKNOWN ? 8'hF0 : packet.first | 8'h80;
      status = STATUS_DONE;
      data = 32'h0;
      records = 0;

      if (response_bytes[0] != expected_first) begin
        error($sformatf("%s: response starts with 0x%02x, expected 0x%02x", packet_name(packet), response_bytes[0], expected_first));
      end else begin
        case (packet.kind)
          PACKET_WRITE: begin
            check(response_bytes[1] == packet.second, $sformatf("%s: response names address 0x%02x", packet_name(packet), response_bytes[1]));
            status = response_bytes[2];
          end
          PACKET_READ: begin
            check(response_bytes[1] == packet.second, $sformatf("%s: response names address 0x%02x", packet_name(packet), response_bytes[1]));
            status = response_bytes[2];
            data = {response_bytes[6], response_bytes[5], response_bytes[4], response_bytes[3]};
          end
          PACKET_COMMAND, PACKET_COMMIT: begin
            status = response_bytes[1];
          end
          PACKET_LOG: begin
            records = response_bytes[1];
            check(records <= packet.log_count, $sformatf("%s: %0d records returned", packet_name(packet), records));
            for (int index = 0; index < records; index++) begin
              bit [63:0] record;
              for (int b = 0; b < 8; b++) begin
                record[8 * b +: 8] = response_bytes[2 + 8 * index + b];
              end
              log_records.push_back(record);
            end
          end
          default: begin
            check(response_bytes[1] == packet.second, $sformatf("%s: response echoes 0x%02x", packet_name(packet), response_bytes[1]));
          end
        endcase
      end

      if (packet.status != STATUS_ANY && status != packet.status) begin
        error($sformatf("%s: status 0x%02x, expected 0x%02x", packet_name(packet), status, packet.status));
      end

      if (packet.kind == PACKET_READ && packet.second == REG_ERROR_COUNT && status == STATUS_DONE) begin
        check(data == 32'(predicted_errors), $sformatf("ERROR_COUNT reads %0d, expected %0d", data, predicted_errors));
      end
      if (packet.kind == PACKET_WRITE && packet.second == REG_ERROR_COUNT && status == STATUS_DONE) begin
        predicted_errors = 0;
      end
      if (packet.kind == PACKET_UNKNOWN || ((packet.kind <= PACKET_COMMIT) && status != STATUS_DONE)) begin
        predicted_errors++;
      end

      if (packet.kind == PACKET_READ && packet.check_data && ((data ^ packet.data) & packet.data_mask) != 32'h0) begin
        error($sformatf("%s reads 0x%08x, expected 0x%08x under mask 0x%08x", packet_name(packet), data, packet.data, packet.data_mask));
      end

      response_data[packet.seq] = data;
      response_records[packet.seq] = records;
      response_time[packet.seq] = $realtime;
      responses_done = packet.seq + 1;
    endfunction

    // Drops everything in flight, for a chip reset
    function automatic void host_link_flush();
      host_queue.delete();
      packets_waiting.delete();
      send_seq.delete();
      send_end.delete();
      response_bytes.delete();
      host_posted = host_accepted;
      host_send_limit = -1;
      lane_reset_seq = '{-1, -1};
      responses_done = next_seq;
      predicted_errors = 0;
    endfunction

    // Packets
    task automatic post_packet(input byte unsigned bytes [$], input packet_t packet, output int seq);
      seq = next_seq;
      next_seq++;
      packet.seq = seq;
      foreach (bytes[index]) begin
        host_queue.push_back(bytes[index]);
      end
      host_posted += bytes.size();
      send_seq.push_back(seq);
      send_end.push_back(host_posted);
      packets_waiting.push_back(packet);
    endtask

    function automatic packet_t blank_packet(int kind, bit [7:0] first, bit [7:0] second, int status);
      packet_t packet;
      packet.seq = 0;
      packet.kind = kind;
      packet.first = first;
      packet.second = second;
      packet.status = status;
      packet.check_data = 1'b0;
      packet.data = 32'h0;
      packet.data_mask = 32'h0;
      packet.log_count = 0;
      return packet;
    endfunction

    task automatic wait_response(int seq);
      `UNTIL(responses_done > seq);
    endtask

    task automatic wait_all_responses();
      `UNTIL(responses_done >= next_seq);
    endtask

    task automatic post_write(input bit [7:0] address, input bit [31:0] data, input int status, output int seq);
      byte unsigned bytes [$];
      bytes = '{8'h10, address, data[7:0], data[15:8], data[23:16], data[31:24]};
      post_packet(bytes, blank_packet(PACKET_WRITE, 8'h10, address, status), seq);
      if (address == REG_CONTROL) begin
        note_lane_resets(data[5:0], seq);
      end
    endtask

    // A lane reset is asserted at once, in the middle of a vclk cycle, so the transmit
    // pins may change then. The pin timing check skips changes from the moment that the
    // CONTROL write holding the lane in reset has been taken.
    int lane_reset_seq [2] = '{-1, -1};

    function automatic void note_lane_resets(bit [5:0] value, int seq);
      for (int port = 0; port < 2; port++) begin
        if (value[port] || value[2 + port]) begin
          if (lane_reset_seq[port] < 0) begin
            lane_reset_seq[port] = seq;
          end
        end else begin
          lane_reset_seq[port] = -1;
        end
      end
    endfunction

    function automatic bit lane_reset_at(int port, realtime moment);
      return lane_reset_seq[port] >= 0 && packet_sent_time.exists(lane_reset_seq[port])
             && moment >= packet_sent_time[lane_reset_seq[port]];
    endfunction

    task automatic post_read(input bit [7:0] address, input int status, output int seq);
      byte unsigned bytes [$];
      bytes = '{8'h20, address};
      post_packet(bytes, blank_packet(PACKET_READ, 8'h20, address, status), seq);
    endtask

    task automatic post_read_check(input bit [7:0] address, input bit [31:0] expected, input bit [31:0] mask,
                                   input int status, output int seq);
      byte unsigned bytes [$];
      packet_t      packet;
      bytes = '{8'h20, address};
      packet = blank_packet(PACKET_READ, 8'h20, address, status);
      packet.check_data = 1'b1;
      packet.data = expected;
      packet.data_mask = mask;
      post_packet(bytes, packet, seq);
    endtask

    task automatic post_unknown(input bit [7:0] value, output int seq);
      byte unsigned bytes [$];
      bytes = '{value};
      post_packet(bytes, blank_packet(PACKET_UNKNOWN, value, value, STATUS_ANY), seq);
    endtask

    task automatic post_raw_command(input int port, input int count, input bit [63:0] words [$], input int status, output int seq);
      byte unsigned bytes [$];
      bytes.push_back(8'h30 + 8'(port));
      bytes.push_back(8'(count));
      foreach (words[index]) begin
        for (int b = 0; b < 8; b++) begin
          bytes.push_back(words[index][8 * b +: 8]);
        end
      end
      post_packet(bytes, blank_packet(PACKET_COMMAND, 8'h30 + 8'(port), 8'(count), status), seq);
    endtask

    task automatic post_command(input int port, input bit [63:0] words [$], input int status, output int seq);
      post_raw_command(port, words.size(), words, status, seq);
    endtask

    task automatic post_commit(input int port, input int status, output int seq);
      byte unsigned bytes [$];
      bytes = '{8'h40 + 8'(port)};
      post_packet(bytes, blank_packet(PACKET_COMMIT, 8'h40 + 8'(port), 8'h00, status), seq);
    endtask

    task automatic post_log_read(input int count, output int seq);
      byte unsigned bytes [$];
      packet_t      packet;
      bytes = '{8'h50, 8'(count)};
      packet = blank_packet(PACKET_LOG, 8'h50, 8'(count), STATUS_ANY);
      packet.log_count = count;
      post_packet(bytes, packet, seq);
    endtask

    // Blocking forms
    task automatic register_write(input bit [7:0] address, input bit [31:0] data, input int status = STATUS_DONE);
      int seq;
      post_write(address, data, status, seq);
      wait_response(seq);
    endtask

    task automatic register_read(input bit [7:0] address, output bit [31:0] data, input int status = STATUS_DONE);
      int seq;
      post_read(address, status, seq);
      wait_response(seq);
      data = response_data[seq];
    endtask

    task automatic register_check(input bit [7:0] address, input bit [31:0] expected, input bit [31:0] mask = 32'hFFFF_FFFF,
                                  input int status = STATUS_DONE);
      int seq;
      post_read_check(address, expected, mask, status, seq);
      wait_response(seq);
    endtask

    task automatic send_command(input int port, input bit [63:0] words [$], input int status = STATUS_DONE);
      int seq;
      post_command(port, words, status, seq);
      wait_response(seq);
    endtask

    task automatic send_commit(input int port, input int status = STATUS_DONE);
      int seq;
      post_commit(port, status, seq);
      wait_response(seq);
    endtask

    task automatic read_log(input int count, output int records);
      int seq;
      post_log_read(count, seq);
      wait_response(seq);
      records = response_records[seq];
    endtask

    // Register CONTROL is kept in step with its shadow here
    bit [5:0] control_value = 6'h00;

    task automatic set_control(bit [5:0] value);
      control_value = value;
      register_write(REG_CONTROL, {26'h0, value});
    endtask
