// Packet parser, register file and response sender of the host link.
// Packets are taken one at a time: the parser collects a packet's bytes, acts on it, and sends its
// one response before it takes the next first byte, so responses leave in packet order. A single
// 64-bit shift register assembles incoming words at its top and sends response bytes from its
// bottom, and a fail log read refills it with one record at a time.
module host_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [7:0]  in_byte,
  input  logic        in_byte_valid,
  output logic        in_byte_ready,
  output logic [7:0]  out_byte,
  output logic        out_byte_valid,
  input  logic        out_byte_ready,
  output logic [5:0]  soft_reset,
  output logic        start_pulse,
  output logic        cmd_request_valid,
  output logic        cmd_request_port,
  output logic [3:0]  cmd_request_words,
  output logic        cmd_request_bad_length,
  input  logic [2:0]  cmd_request_status,
  output logic        cmd_word_valid,
  output logic        cmd_word_port,
  output logic [63:0] cmd_word_data,
  output logic        commit_valid,
  output logic        commit_port,
  input  logic [2:0]  commit_status,
  input  logic [15:0] half_status,
  output logic [1:0]  ucode_write,
  output logic [1:0]  ucode_read,
  output logic [7:0]  ucode_address,
  output logic [31:0] ucode_write_data,
  input  logic [31:0] ucode_read_data0,
  input  logic [31:0] ucode_read_data1,
  output logic [23:0] timeout_cycles0,
  output logic [23:0] timeout_cycles1,
  output logic [23:0] quarantine_cycles0,
  output logic [23:0] quarantine_cycles1,
  output logic [31:0] poll_value0,
  output logic [31:0] poll_value1,
  output logic [31:0] poll_mask0,
  output logic [31:0] poll_mask1,
  input  logic [12:0] port_status0,
  input  logic [12:0] port_status1,
  input  logic [31:0] retired_count0,
  input  logic [31:0] retired_count1,
  input  logic [15:0] underrun_count0,
  input  logic [15:0] underrun_count1,
  input  logic [15:0] dropped_count0,
  input  logic [15:0] dropped_count1,
  input  logic [9:0]  log_count,
  input  logic [15:0] log_lost,
  output logic        log_lost_clear,
  output logic        log_pop,
  input  logic [63:0] log_pop_data
);

  typedef enum logic [3:0] {
    IDLE,
    REG_ADDRESS,
    REG_DATA,
    REG_WRITE,
    REG_READ,
    CMD_LENGTH,
    CMD_HEADER,
    CMD_REQUEST,
    CMD_DATA,
    CMD_DONE,
    COMMIT,
    LOG_COUNT,
    LOG_POP,
    WAIT,
    LOAD,
    RESPOND
  } state_t;

  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_START = 8'h08;
  localparam logic [7:0] ADDRESS_ERROR_COUNT = 8'h10;
  localparam logic [7:0] ADDRESS_LOG_STATUS = 8'h14;
  localparam logic [7:0] ADDRESS_MICROCODE_ADDRESS = 8'h18;
  localparam logic [7:0] ADDRESS_MICROCODE_DATA = 8'h1C;

  localparam logic [2:0] STATUS_DONE = 3'h0;
  localparam logic [2:0] STATUS_NO_REGISTER = 3'h6;
  localparam logic [2:0] STATUS_MICROCODE = 3'h7;

  state_t      state;
  state_t      next_state;
  logic [6:0]  first_byte;
  logic [7:0]  field;
  logic [7:0]  remaining;
  logic [3:0]  byte_count;
  logic [2:0]  command_status;
  logic        accepted;
  logic [63:0] shifter;

  logic        take;
  logic        emit;
  logic        last_byte;
  logic        word_complete;
  logic [7:0]  head_byte;
  logic        packet_port;
  logic        known_opcode;

  logic        chip_register;
  logic        port_register;
  logic        register_port;
  logic [2:0]  register_offset;
  logic        microcode_data;
  logic        microcode_allowed;
  logic        microcode_access;
  logic [2:0]  access_status;
  logic        write_allowed;
  logic [31:0] read_value;
  logic [31:0] microcode_read_data;
  logic [7:0]  records;

  logic        shift;
  logic        load;
  logic [63:0] load_value;
  logic [3:0]  load_length;
  logic [7:0]  field_next;
  logic        shifter_clk;

  logic        register_write;
  logic        register_write_next;
  logic        error_event;
  logic        error_clear;
  logic [31:0] error_count;
  logic        error_clk;

  logic [8:0]  microcode_address;
  logic        microcode_port;
  logic        microcode_address_write;
  logic        microcode_address_clk;
  logic        control_clk;

  logic [23:0] timeout_cycles [2];
  logic [23:0] quarantine_cycles [2];
  logic [31:0] poll_value [2];
  logic [31:0] poll_mask [2];
  logic [12:0] port_status [2];
  logic [31:0] retired_count [2];
  logic [15:0] underrun_count [2];
  logic [15:0] dropped_count [2];
  logic [1:0]  running;

  // Byte handshakes
  assign take = in_byte_valid && in_byte_ready;
  assign out_byte = shifter[7:0];
  assign emit = out_byte_valid && out_byte_ready;

  assign last_byte = byte_count == 4'd1;
  assign word_complete = take && last_byte;

  // Packet fields
  assign head_byte = {1'b1, first_byte[6:0]};
  assign packet_port = first_byte[0];

  always_comb begin
    case (in_byte)
      8'h10, 8'h20, 8'h30, 8'h31, 8'h40, 8'h41, 8'h50: known_opcode = 1'b1;
      default: known_opcode = 1'b0;
    endcase
  end

  // Command request
  // The header word sits in the shifter's 64 bits while the buffer answers.
  function automatic logic [7:0] header_words(input logic [3:0] header_top);
    return header_top[3] ? 8'(header_top[2:0]) + 8'd2 : 8'd1;
  endfunction

  assign cmd_request_port = packet_port;
  assign cmd_word_port = packet_port;
  assign cmd_word_data = shifter;
  assign commit_port = packet_port;

  // Register decode
  assign chip_register = field[7:5] == 3'b000 && field[1:0] == 2'b00;
  assign port_register = field[7:6] == 2'b01 && field[1:0] == 2'b00;
  assign register_port = field[5];
  assign register_offset = field[4:2];

  assign microcode_port = microcode_address[8];
  assign microcode_data = field == ADDRESS_MICROCODE_DATA;
  assign microcode_allowed = microcode_port ? soft_reset[1] : soft_reset[0];
  assign microcode_access = microcode_data && microcode_allowed;

  always_comb begin
    access_status = STATUS_DONE;
    if (microcode_data) begin
      if (!microcode_allowed) begin
        access_status = STATUS_MICROCODE;
      end
    end else if (chip_register) begin
      if (state == REG_WRITE && (register_offset == 3'd0 || register_offset == 3'd3)) begin
        access_status = STATUS_NO_REGISTER;
      end
    end else if (port_register) begin
      if (state == REG_WRITE && register_offset[2]) begin
        access_status = STATUS_NO_REGISTER;
      end
    end else begin
      access_status = STATUS_NO_REGISTER;
    end
  end

  // The same decode for a write, a cycle ahead of REG_WRITE
  always_comb begin
    if (microcode_data) begin
      write_allowed = microcode_allowed;
    end else if (chip_register) begin
      write_allowed = register_offset != 3'd0 && register_offset != 3'd3;
    end else if (port_register) begin
      write_allowed = !register_offset[2];
    end else begin
      write_allowed = 1'b0;
    end
  end

  // Register read
  assign port_status[0] = port_status0;
  assign port_status[1] = port_status1;
  assign retired_count[0] = retired_count0;
  assign retired_count[1] = retired_count1;
  assign underrun_count[0] = underrun_count0;
  assign underrun_count[1] = underrun_count1;
  assign dropped_count[0] = dropped_count0;
  assign dropped_count[1] = dropped_count1;

  // A port runs while either of its halves is in state 3.
  assign running[0] = &half_status[1:0] || &half_status[3:2];
  assign running[1] = &half_status[5:4] || &half_status[7:6];

  always_comb begin
    read_value = '0;
    if (chip_register) begin
      case (register_offset)
        3'd0: read_value = 32'hBADD0100;
        3'd1: read_value = 32'(soft_reset);
        3'd2: read_value = '0;
        3'd3: read_value = 32'(half_status);
        3'd4: read_value = error_count;
        3'd5: read_value = {log_lost, 6'd0, log_count};
        3'd6: read_value = 32'(microcode_address);
        3'd7: read_value = '0;
      endcase
    end else if (port_register) begin
      case (register_offset)
        3'd0: read_value = 32'(timeout_cycles[register_port]);
        3'd1: read_value = 32'(quarantine_cycles[register_port]);
        3'd2: read_value = poll_value[register_port];
        3'd3: read_value = poll_mask[register_port];
        3'd4: read_value = 32'({running[register_port], port_status[register_port][11:0]});
        3'd5: read_value = 32'(underrun_count[register_port]);
        3'd6: read_value = 32'(dropped_count[register_port]);
        3'd7: read_value = retired_count[register_port];
      endcase
    end
  end

  assign microcode_read_data = microcode_port ? ucode_read_data1 : ucode_read_data0;

  // Fail log read length
  assign records = log_count < 10'(in_byte) ? log_count[7:0] : in_byte;

  // Parser
  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (take) begin
          case (in_byte)
            8'h10, 8'h20: next_state = REG_ADDRESS;
            8'h30, 8'h31: next_state = CMD_LENGTH;
            8'h40, 8'h41: next_state = COMMIT;
            8'h50: next_state = LOG_COUNT;
            default: next_state = RESPOND;
          endcase
        end
      end
      REG_ADDRESS: begin
        if (take && first_byte[4]) begin
          next_state = REG_DATA;
        end else if (take) begin
          next_state = REG_READ;
        end
      end
      REG_DATA: begin
        if (word_complete) begin
          next_state = REG_WRITE;
        end
      end
      REG_WRITE: next_state = RESPOND;
      REG_READ: begin
        if (microcode_access) begin
          next_state = WAIT;
        end else begin
          next_state = RESPOND;
        end
      end
      CMD_LENGTH: begin
        if (take && in_byte == 8'd0) begin
          next_state = CMD_REQUEST;
        end else if (take) begin
          next_state = CMD_HEADER;
        end
      end
      CMD_HEADER: begin
        if (word_complete) begin
          next_state = CMD_REQUEST;
        end
      end
      CMD_REQUEST: begin
        if (remaining == 8'd0) begin
          next_state = CMD_DONE;
        end else begin
          next_state = CMD_DATA;
        end
      end
      CMD_DATA: begin
        if (word_complete && remaining == 8'd1) begin
          next_state = CMD_DONE;
        end
      end
      CMD_DONE: next_state = RESPOND;
      COMMIT: next_state = RESPOND;
      LOG_COUNT: begin
        if (take) begin
          next_state = RESPOND;
        end
      end
      LOG_POP: next_state = WAIT;
      WAIT: next_state = LOAD;
      LOAD: next_state = RESPOND;
      RESPOND: begin
        if (emit && last_byte && remaining == 8'd0) begin
          next_state = IDLE;
        end else if (emit && last_byte) begin
          next_state = LOG_POP;
        end
      end
    endcase
  end

  // Response loads
  always_comb begin
    load = 1'b0;
    load_value = '0;
    load_length = 4'd2;
    case (state)
      IDLE: begin
        load = take && !known_opcode;
        load_value = {48'd0, in_byte, 8'hF0};
      end
      REG_WRITE: begin
        load = 1'b1;
        load_value = {40'd0, 5'd0, access_status, field, head_byte};
        load_length = 4'd3;
      end
      REG_READ: begin
        load = !microcode_access;
        load_value = {8'd0, read_value, 5'd0, access_status, field, head_byte};
        load_length = 4'd7;
      end
      CMD_DONE: begin
        load = 1'b1;
        load_value = {48'd0, 5'd0, command_status, head_byte};
      end
      COMMIT: begin
        load = 1'b1;
        load_value = {48'd0, 5'd0, commit_status, head_byte};
      end
      LOG_COUNT: begin
        load = take;
        load_value = {48'd0, records, head_byte};
      end
      LOAD: begin
        load = 1'b1;
        if (first_byte[6]) begin
          load_value = log_pop_data;
          load_length = 4'd8;
        end else begin
          load_value = {8'd0, microcode_read_data, 8'd0, field, head_byte};
          load_length = 4'd7;
        end
      end
      default: begin
      end
    endcase
  end

  // Shift register
  assign shift = emit || (take && (state == REG_DATA || state == CMD_HEADER || state == CMD_DATA));

  clock_gate u_shifter_gate (
    .clk         (clk),
    .enable      (shift || load),
    .test_enable (test_mode),
    .gated_clk   (shifter_clk)
  );

  always_ff @(posedge shifter_clk or negedge rst_n) begin
    if (!rst_n) begin
      shifter <= '0;
    end else if (load) begin
      shifter <= load_value;
    end else begin
      shifter <= {in_byte, shifter[63:8]};
    end
  end

  // Parser state and counts
  assign field_next = ((state == REG_ADDRESS || state == CMD_LENGTH) && take) ? in_byte : field;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      first_byte <= '0;
      field <= '0;
      remaining <= '0;
      byte_count <= '0;
      command_status <= '0;
      accepted <= 1'b0;
      cmd_word_valid <= 1'b0;
    end else begin
      state <= next_state;
      cmd_word_valid <= 1'b0;

      if (state == IDLE && take) begin
        first_byte <= in_byte[6:0];
      end

      field <= field_next;

      if (load) begin
        byte_count <= load_length;
      end else if (state == REG_ADDRESS) begin
        byte_count <= 4'd4;
      end else if (state == CMD_LENGTH || state == CMD_REQUEST || (state == CMD_DATA && word_complete)) begin
        byte_count <= 4'd8;
      end else if (shift) begin
        byte_count <= byte_count - 1'b1;
      end

      if (state == CMD_LENGTH && take) begin
        remaining <= in_byte - 8'(in_byte != 8'd0);
      end else if (state == LOG_COUNT && take) begin
        remaining <= records;
      end else if ((state == CMD_DATA && word_complete) || state == LOG_POP) begin
        remaining <= remaining - 1'b1;
      end

      if (state == CMD_REQUEST) begin
        command_status <= cmd_request_status;
        accepted <= cmd_request_status == STATUS_DONE;
        cmd_word_valid <= cmd_request_status == STATUS_DONE;
      end

      if (state == CMD_DATA && word_complete) begin
        cmd_word_valid <= accepted;
      end
    end
  end

  // Strobes and handshakes to other units
  // Each is registered from the next state, in the same cycle as its state.
  // Field, the microcode address and CONTROL hold across the edge into
  // REG_WRITE, and all but field across the edge into REG_READ. On the edge
  // into CMD_REQUEST or REG_WRITE the last byte of the word shifts in, so the
  // header byte and the START bit are still one byte up the shifter. A
  // request without a header is bad whatever the shifter holds.
  function automatic logic takes_bytes(input state_t value);
    return value inside {IDLE, REG_ADDRESS, REG_DATA, CMD_LENGTH, CMD_HEADER, CMD_DATA, LOG_COUNT};
  endfunction

  assign register_write = state == REG_WRITE && access_status == STATUS_DONE;
  assign register_write_next = next_state == REG_WRITE && write_allowed;
  assign ucode_write_data = shifter[63:32];
  assign ucode_address = microcode_address[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_byte_ready <= 1'b1;
      out_byte_valid <= 1'b0;
      cmd_request_valid <= 1'b0;
      cmd_request_words <= '0;
      cmd_request_bad_length <= 1'b0;
      commit_valid <= 1'b0;
      start_pulse <= 1'b0;
      log_lost_clear <= 1'b0;
      log_pop <= 1'b0;
      ucode_write <= '0;
      ucode_read <= '0;
    end else begin
      in_byte_ready <= takes_bytes(next_state);
      out_byte_valid <= next_state == RESPOND;
      cmd_request_valid <= next_state == CMD_REQUEST;
      cmd_request_words <= field_next[7:4] == 4'd0 ? field_next[3:0] : 4'hF;
      cmd_request_bad_length <= field_next != header_words(shifter[15:12]);
      commit_valid <= next_state == COMMIT;
      start_pulse <= register_write_next && field == ADDRESS_START && shifter[40];
      log_lost_clear <= register_write_next && field == ADDRESS_LOG_STATUS;
      log_pop <= next_state == LOG_POP;
      for (int p = 0; p < 2; p++) begin
        ucode_write[p] <= register_write_next && microcode_data && microcode_port == 1'(p);
        ucode_read[p] <= next_state == REG_READ && field_next == ADDRESS_MICROCODE_DATA
                      && microcode_allowed && microcode_port == 1'(p);
      end
    end
  end

  // Error count
  assign error_event = (state == IDLE && take && !known_opcode)
                    || ((state == REG_WRITE || state == REG_READ) && access_status != STATUS_DONE)
                    || (state == CMD_REQUEST && cmd_request_status != STATUS_DONE)
                    || (state == COMMIT && commit_status != STATUS_DONE);
  assign error_clear = register_write && field == ADDRESS_ERROR_COUNT;

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_event || error_clear),
    .test_enable (test_mode),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= '0;
    end else if (error_clear) begin
      error_count <= '0;
    end else begin
      error_count <= error_count + 1'b1;
    end
  end

  // CONTROL
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (register_write && field == ADDRESS_CONTROL),
    .test_enable (test_mode),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset <= '0;
    end else begin
      soft_reset <= shifter[37:32];
    end
  end

  // Microcode address
  // Every accepted access steps the word address, which wraps within its port.
  assign microcode_address_write = register_write && field == ADDRESS_MICROCODE_ADDRESS;

  clock_gate u_microcode_address_gate (
    .clk         (clk),
    .enable      (microcode_address_write || ucode_write != 2'b00 || ucode_read != 2'b00),
    .test_enable (test_mode),
    .gated_clk   (microcode_address_clk)
  );

  always_ff @(posedge microcode_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      microcode_address <= '0;
    end else if (microcode_address_write) begin
      microcode_address <= shifter[40:32];
    end else begin
      microcode_address[7:0] <= microcode_address[7:0] + 1'b1;
    end
  end

  // Port registers
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic       write_port;
    logic [3:0] write_enable;
    logic [3:0] write_clk;

    assign write_port = register_write && port_register && register_port == 1'(p);

    for (genvar r = 0; r < 4; r++) begin : g_register
      assign write_enable[r] = write_port && register_offset == 3'(r);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable[r]),
        .test_enable (test_mode),
        .gated_clk   (write_clk[r])
      );
    end

    logic [23:0] timeout;
    logic [23:0] quarantine;
    logic [31:0] value;
    logic [31:0] mask;

    always_ff @(posedge write_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        timeout <= 24'd12000;
      end else begin
        timeout <= shifter[55:32];
      end
    end

    always_ff @(posedge write_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        quarantine <= 24'd12000;
      end else begin
        quarantine <= shifter[55:32];
      end
    end

    always_ff @(posedge write_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= shifter[63:32];
      end
    end

    always_ff @(posedge write_clk[3] or negedge rst_n) begin
      if (!rst_n) begin
        mask <= '0;
      end else begin
        mask <= shifter[63:32];
      end
    end

    assign timeout_cycles[p] = timeout;
    assign quarantine_cycles[p] = quarantine;
    assign poll_value[p] = value;
    assign poll_mask[p] = mask;
  end

  assign timeout_cycles0 = timeout_cycles[0];
  assign timeout_cycles1 = timeout_cycles[1];
  assign quarantine_cycles0 = quarantine_cycles[0];
  assign quarantine_cycles1 = quarantine_cycles[1];
  assign poll_value0 = poll_value[0];
  assign poll_value1 = poll_value[1];
  assign poll_mask0 = poll_mask[0];
  assign poll_mask1 = poll_mask[1];

endmodule
