// Read plans, batches and the expected fail log

    localparam int KIND_FILED      = 0;
    localparam int KIND_MISMATCH   = 1;
    localparam int KIND_TIMEOUT    = 2;
    localparam int KIND_UNEXPECTED = 3;
    localparam int KIND_LATE       = 4;
    localparam int KIND_OVERRUN    = 5;
    localparam int KIND_DUPLICATE  = 6;

    localparam bit [63:0] CARE_ALL = 64'hFFFF_FFFF_FFFF_FFFF;
    localparam bit [63:0] CARE_TAG = 64'h001F_0000_0000_0000;
    localparam bit [63:0] CARE_KIND = 64'h0700_0000_0000_0000;

    // One planned read, from the command that issues it to the device's reply
    typedef struct {
      int        port;
      int        read_number;
      bit [31:0] address;
      int        beats;
      bit        compare;
      bit        poll;
      bit [31:0] expected [8];
      bit [31:0] mask [8];
      real       latency;
      bit        hold;
      bit        drop;
      int        corrupt_beat;
      bit [31:0] corrupt_xor;
      int        copies;
      int        copy_kind;
      int        overrun_beats;
      int        cut_after;
      bit        timeout;
      bit        timeout_optional;
      bit        unsent;
      bit        cancelled;
      bit        requested;
      int        tag;
      realtime   request_time;
      bit        answered;
      realtime   answer_end;
      realtime   complete_time;
      bit        poll_match;
      realtime   branch_time;
      bit [7:0]  branch_opcode;
      bit        branch_checked;
      bit [31:0] sent [8];
      bit        reported;
    } read_plan_t;

    typedef struct {
      bit [63:0] value;
      bit [63:0] care;
      bit        optional;
    } expected_record_t;

    read_plan_t       plans [$];
    expected_record_t expected_drops [$];
    bit [63:0]        checked_records [$];
    int               next_read_number [2] = '{0, 0};
    int               expected_retired [2] = '{0, 0};
    bit [31:0]        shadow [bit [32:0]];
    real              reply_latency_min [2] = '{20.0, 20.0};
    real              reply_latency_max [2] = '{200.0, 200.0};

    // Commands of the batch being built for each port
    bit [63:0]        batch_words [2][$];
    int               batch_lengths [2][$];
    bit [7:0]         batch_opcodes [2][$];

    function automatic bit [31:0] default_word(int port, bit [31:0] address);
      bit [31:0] value;
      value = address * 32'h9E37_79B1 + 32'(port) * 32'h85EB_CA77 + 32'h1234_5678;
      value ^= value >> 15;
      value *= 32'h2C1B_3C6D;
      value ^= value >> 12;
      return value;
    endfunction

    function automatic bit [31:0] model_word(int port, bit [31:0] address);
      bit [32:0] key;
      key = {1'(port), address};
      if (shadow.exists(key)) begin
        return shadow[key];
      end
      return default_word(port, address);
    endfunction

    function automatic void add_command(int port, bit [63:0] words [$], bit [7:0] opcode);
      foreach (words[index]) begin
        batch_words[port].push_back(words[index]);
      end
      batch_lengths[port].push_back(words.size());
      batch_opcodes[port].push_back(opcode);
    endfunction

    function automatic void clear_batch(int port);
      batch_words[port].delete();
      batch_lengths[port].delete();
      batch_opcodes[port].delete();
    endfunction

    // Writes, with the model memory updated unless the write is expected to be cut
    function automatic void add_write_data(int port, bit [31:0] address, bit [31:0] data [$], bit update_model = 1'b1);
      bit [63:0] words [$];
      words.push_back(command_header(PROGRAM_WRITE, 1'b0, 1'b0, data.size(), 1'b1, write_opcode(data.size()), address));
      foreach (data[beat]) begin
        words.push_back({32'h0, data[beat]});
        if (update_model) begin
          shadow[{1'(port), address + 32'(beat)}] = data[beat];
        end
      end
      add_command(port, words, write_opcode(data.size()));
    endfunction

    function automatic void add_write(int port, bit [31:0] address, int beats, bit update_model = 1'b1);
      bit [31:0] data [$];
      for (int beat = 0; beat < beats; beat++) begin
        data.push_back(random_word());
      end
      add_write_data(port, address, data, update_model);
    endfunction

    // A write with data clear runs the write program without beat words, so its beat
    // data bytes go out as 0x00
    function automatic void add_empty_write(int port, bit [31:0] address, int beats);
      bit [63:0] words [$];
      words.push_back(command_header(PROGRAM_WRITE, 1'b0, 1'b0, beats, 1'b0, write_opcode(beats), address));
      for (int beat = 0; beat < beats; beat++) begin
        shadow[{1'(port), address + 32'(beat)}] = 32'h0;
      end
      add_command(port, words, write_opcode(beats));
    endfunction

    // Command words alone, for packets that are expected to be rejected
    typedef bit [63:0] word_queue_t [$];

    function automatic word_queue_t write_command(bit [31:0] address, int beats);
      word_queue_t words;
      words.push_back(command_header(PROGRAM_WRITE, 1'b0, 1'b0, beats, 1'b1, write_opcode(beats), address));
      for (int beat = 0; beat < beats; beat++) begin
        words.push_back({32'h0, random_word()});
      end
      return words;
    endfunction

    function automatic bit [7:0] mark_code(int id, int beats_field = 1);
      return {4'(id), 4'(beats_field - 1)};
    endfunction

    function automatic void add_short(int port, int words);
      bit [63:0] command [$];
      command.push_back(command_header(PROGRAM_MARK, 1'b0, 1'b0, 1, 1'b0, OPCODE_SHORT | 8'(words), 32'h0));
      add_command(port, command, OPCODE_SHORT | 8'(words));
    endfunction

    function automatic word_queue_t mark_command(int id);
      word_queue_t words;
      words.push_back(command_header(PROGRAM_MARK, 1'b0, 1'b0, 1, 1'b0, OPCODE_MARK | 8'(id), 32'h0));
      return words;
    endfunction

    function automatic void add_mark(int port, int id, int beats_field = 1);
      bit [63:0] words [$];
      words.push_back(command_header(PROGRAM_MARK, 1'b0, 1'b0, beats_field, 1'b0, OPCODE_MARK | 8'(id), 32'h0));
      add_command(port, words, OPCODE_MARK | 8'(id));
    endfunction

    function automatic read_plan_t blank_plan(int port);
      read_plan_t plan;
      plan.port = port;
      plan.read_number = next_read_number[port];
      plan.address = 32'h0;
      plan.beats = 1;
      plan.compare = 1'b0;
      plan.poll = 1'b0;
      for (int beat = 0; beat < 8; beat++) begin
        plan.expected[beat] = 32'h0;
        plan.mask[beat] = 32'h0;
        plan.sent[beat] = 32'h0;
      end
      plan.latency = real'(random_range(int'(reply_latency_min[port]), int'(reply_latency_max[port])));
      plan.hold = 1'b0;
      plan.drop = 1'b0;
      plan.corrupt_beat = -1;
      plan.corrupt_xor = 32'h0;
      plan.copies = 1;
      plan.copy_kind = KIND_DUPLICATE;
      plan.overrun_beats = 0;
      plan.cut_after = 0;
      plan.timeout = 1'b0;
      plan.timeout_optional = 1'b0;
      plan.unsent = 1'b0;
      plan.cancelled = 1'b0;
      plan.requested = 1'b0;
      plan.tag = -1;
      plan.request_time = 0.0;
      plan.answered = 1'b0;
      plan.answer_end = 0.0;
      plan.complete_time = 0.0;
      plan.poll_match = 1'b0;
      plan.branch_time = 0.0;
      plan.branch_opcode = 8'h00;
      plan.branch_checked = 1'b0;
      plan.reported = 1'b0;
      return plan;
    endfunction

    // Adds a read to the batch and returns its plan. Bits outside the mask get
    // random expected data, which must not matter.
    function automatic int add_read(int port, bit [31:0] address, int beats, bit compare = 1'b1,
                                    bit [31:0] mask = 32'hFFFF_FFFF);
      read_plan_t plan;
      bit [63:0]  words [$];
      plan = blank_plan(port);
      plan.address = address;
      plan.beats = beats;
      plan.compare = compare;
      words.push_back(command_header(PROGRAM_READ, 1'b1, 1'b0, beats, compare, read_opcode(beats), address));
      for (int beat = 0; beat < beats; beat++) begin
        plan.mask[beat] = compare ? mask : 32'h0;
        plan.expected[beat] = (model_word(port, address + 32'(beat)) & mask) | (random_word() & ~mask);
        if (compare) begin
          words.push_back({plan.mask[beat], plan.expected[beat]});
        end
      end
      add_command(port, words, read_opcode(beats));
      next_read_number[port]++;
      expected_retired[port]++;
      plans.push_back(plan);
      return plans.size() - 1;
    endfunction

    // Reads of a program loaded as a tag request, without data. A program that loops
    // back to its first word issues several reads from one command.
    localparam bit [31:0] TAG_REQUEST_ADDRESS = 32'hFFFF_0100;

    function automatic int add_tag_read(int port, int program_number = PROGRAM_MARK, int reads = 1);
      read_plan_t plan;
      bit [63:0]  words [$];
      words.push_back(command_header(program_number, 1'b1, 1'b0, 1, 1'b0, 8'h00, TAG_REQUEST_ADDRESS));
      add_command(port, words, 8'h00);
      for (int read = 0; read < reads; read++) begin
        plan = blank_plan(port);
        plan.address = TAG_REQUEST_ADDRESS;
        next_read_number[port]++;
        expected_retired[port]++;
        plans.push_back(plan);
      end
      return plans.size() - 1;
    endfunction

    function automatic int add_poll(int port, int status_latency = 100);
      read_plan_t plan;
      bit [63:0]  words [$];
      plan = blank_plan(port);
      plan.address = STATUS_ADDRESS;
      plan.poll = 1'b1;
      plan.latency = real'(status_latency);
      words.push_back(command_header(PROGRAM_POLL, 1'b1, 1'b1, 1, 1'b0, OPCODE_STATUS, STATUS_ADDRESS));
      add_command(port, words, OPCODE_STATUS);
      next_read_number[port]++;
      expected_retired[port]++;
      plans.push_back(plan);
      return plans.size() - 1;
    endfunction

    // Poll condition, kept here so that the bench knows which status beats make the
    // program read again
    bit [31:0] poll_value_setting [2] = '{32'h0, 32'h0};
    bit [31:0] poll_mask_setting [2] = '{32'h0, 32'h0};
    int        retry_plan [2] = '{-1, -1};

    task automatic set_poll_condition(int port, bit [31:0] mask, bit [31:0] value);
      int seq;
      post_write(port_register(port, PORT_POLL_MASK), mask, STATUS_DONE, seq);
      post_write(port_register(port, PORT_POLL_VALUE), value, STATUS_DONE, seq);
      wait_all_responses();
      poll_mask_setting[port] = mask;
      poll_value_setting[port] = value;
    endtask

    // A status beat that does not match sends the program back to its first word, which
    // issues a new read. Later reads of the port move up one read number.
    function automatic void add_retry(int index);
      read_plan_t plan;
      int         port;
      port = plans[index].port;
      plan = blank_plan(port);
      plan.address = STATUS_ADDRESS;
      plan.poll = 1'b1;
      plan.latency = plans[index].latency;
      plan.read_number = plans[index].read_number + 1;
      foreach (plans[position]) begin
        if (plans[position].port == port && !plans[position].reported && !plans[position].cancelled
            && plans[position].read_number > plans[index].read_number) begin
          plans[position].read_number++;
        end
      end
      next_read_number[port]++;
      expected_retired[port]++;
      plans.push_back(plan);
      retry_plan[port] = plans.size() - 1;
    endfunction

    // Sends the batch as command packets and a commit, and waits for every response
    task automatic send_batch(int port, bit commit_it = 1'b1);
      int seq;
      int position;
      bit [63:0] words [$];
      position = 0;
      foreach (batch_lengths[port][index]) begin
        words.delete();
        for (int word = 0; word < batch_lengths[port][index]; word++) begin
          words.push_back(batch_words[port][position + word]);
        end
        position += batch_lengths[port][index];
        post_command(port, words, STATUS_DONE, seq);
      end
      if (commit_it) begin
        post_commit(port, STATUS_DONE, seq);
      end
      clear_batch(port);
      wait_all_responses();
    endtask

    // A read that is expected to end in a timeout
    function automatic bit times_out(read_plan_t plan);
      return plan.timeout || plan.drop || plan.unsent || plan.cut_after > 0;
    endfunction

    // Fail records
    function automatic bit [63:0] make_record(bit [31:0] data, int read_number, int tag, int beat, int kind, int port);
      return {4'h0, 1'(port), 3'(kind), 3'(beat), 5'(tag), 16'(read_number), data};
    endfunction

    function automatic string kind_name(int kind);
      case (kind)
        KIND_MISMATCH:   return "mismatch";
        KIND_TIMEOUT:    return "timeout";
        KIND_UNEXPECTED: return "unexpected";
        KIND_LATE:       return "late";
        KIND_OVERRUN:    return "overrun";
        KIND_DUPLICATE:  return "duplicate";
        default:         return $sformatf("kind %0d", kind);
      endcase
    endfunction

    function automatic string describe_record(bit [63:0] record);
      return $sformatf("{port %0d %s read %0d tag %0d beat %0d data 0x%08x%s}", record[59], kind_name(record[58:56]),
                       record[47:32], record[52:48], record[55:53], record[31:0], record[63:60] != 4'h0 ? " top bits set" : "");
    endfunction

    function automatic void expect_drop(int port, bit [31:0] data, int read_number, int tag, int beat, int kind,
                                        bit optional = 1'b0);
      expected_record_t record;
      record.value = make_record(data, read_number, tag, beat, kind, port);
      record.care = CARE_ALL;
      record.optional = optional;
      expected_drops.push_back(record);
    endfunction

    // Records that the retired reads must have left, in issue order
    function automatic void expected_checks(int port, ref expected_record_t records [$]);
      expected_record_t record;
      int               order [$];
      foreach (plans[position]) begin
        if (plans[position].port == port && !plans[position].reported && !plans[position].cancelled) begin
          order.push_back(position);
        end
      end
      order.sort(item) with (plans[item].read_number);
      foreach (order[position]) begin
        int index;
        index = order[position];
        if (times_out(plans[index]) || plans[index].timeout_optional) begin
          record.value = make_record(32'h0, plans[index].read_number, plans[index].requested ? plans[index].tag : 0,
                                     0, KIND_TIMEOUT, port);
          record.care = plans[index].requested ? CARE_ALL : CARE_ALL & ~CARE_TAG;
          record.optional = !times_out(plans[index]);
          records.push_back(record);
        end else if (plans[index].compare && !plans[index].poll) begin
          for (int beat = 0; beat < plans[index].beats; beat++) begin
            bit [31:0] difference;
            difference = (plans[index].sent[beat] ^ plans[index].expected[beat]) & plans[index].mask[beat];
            if (difference != 32'h0) begin
              if (beat != plans[index].corrupt_beat) begin
                error($sformatf("port %0d address 0x%08x beat %0d: the device holds 0x%08x where the bench wrote 0x%08x, so a write was lost",
                                port, plans[index].address, beat, plans[index].sent[beat], plans[index].expected[beat]));
              end
              record.value = make_record(plans[index].sent[beat], plans[index].read_number, plans[index].tag, beat,
                                         KIND_MISMATCH, port);
              record.care = CARE_ALL;
              record.optional = 1'b0;
              records.push_back(record);
            end
          end
        end
      end
    endfunction

    function automatic bit record_matches(bit [63:0] actual, expected_record_t expected);
      return ((actual ^ expected.value) & expected.care) == 64'h0;
    endfunction

    function automatic void compare_records(string what, bit [63:0] actual [$], expected_record_t expected [$]);
      int position;
      position = 0;
      foreach (expected[index]) begin
        if (position < actual.size() && record_matches(actual[position], expected[index])) begin
          position++;
        end else if (!expected[index].optional) begin
          error($sformatf("%s: expected %s, found %s", what, describe_record(expected[index].value),
                          position < actual.size() ? describe_record(actual[position]) : "no more records"));
          return;
        end
      end
      if (position < actual.size()) begin
        error($sformatf("%s: %0d records more than expected, the first %s", what, actual.size() - position,
                        describe_record(actual[position])));
      end
    endfunction

    // Empties the fail log and compares it, with any records read since the last check,
    // with what the plans and the device predict
    task automatic check_log(int expected_lost = 0);
      bit [31:0]        status;
      int               count;
      int               records;
      bit [63:0]        actual [2][2][$];
      expected_record_t expected [$];
      expected_record_t drops [$];

      register_read(REG_LOG_STATUS, status);
      count = status[9:0] + log_records.size();
      check(status[31:16] == 16'(expected_lost), $sformatf("LOG_STATUS counts %0d lost records, expected %0d", status[31:16], expected_lost));
      while (log_records.size() < count) begin
        read_log(count - log_records.size() > 255 ? 255 : count - log_records.size(), records);
        if (records == 0) begin
          error($sformatf("the fail log returned no records with %0d counted", count - log_records.size()));
          break;
        end
      end
      register_check(REG_LOG_STATUS, 32'h0, 32'h0000_03FF);

      foreach (log_records[index]) begin
        bit [63:0] record;
        record = log_records[index];
        if (record[63:60] != 4'h0) begin
          error($sformatf("fail record with bits 63:60 set: %s", describe_record(record)));
        end
        actual[record[59]][record[58:56] <= KIND_TIMEOUT ? 0 : 1].push_back(record);
      end

      for (int port = 0; port < 2; port++) begin
        expected.delete();
        drops.delete();
        expected_checks(port, expected);
        foreach (expected_drops[index]) begin
          if (expected_drops[index].value[59] == 1'(port)) begin
            drops.push_back(expected_drops[index]);
          end
        end
        compare_records($sformatf("port %0d mismatch and timeout records", port), actual[port][0], expected);
        compare_records($sformatf("port %0d dropped-beat records", port), actual[port][1], drops);
      end

      foreach (plans[index]) begin
        plans[index].reported = 1'b1;
      end
      expected_drops.delete();
      $display("fail log: %0d records", log_records.size());
      checked_records = log_records;
      log_records.delete();
    endtask

    // Reads RETIRED_COUNT against the reads issued since its last known value
    task automatic check_retired(int port);
      register_check(port_register(port, PORT_RETIRED_COUNT), 32'(expected_retired[port]));
    endtask

    // Forgets the reads of a port, for a port or chip reset
    function automatic void cancel_plans(int port);
      foreach (plans[index]) begin
        if (plans[index].port == port && !plans[index].reported) begin
          plans[index].cancelled = 1'b1;
        end
      end
      next_read_number[port] = 0;
      retry_plan[port] = -1;
    endfunction
