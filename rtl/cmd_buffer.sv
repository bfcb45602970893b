// Command buffer: two ping-pong banks shared by the host and both sequencers.
//
// Words 0 to 255 of each bank belong to port 0 and words 256 to 511 to port 1.
// Every cycle each bank serves one access: a host word write first, since host
// words come without flow control, then the read of a port streaming from that
// bank, alternating between the ports when both want it. Read data comes back
// two cycles after the grant and is steered to the port that asked for it.
module cmd_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [1:0]  port_rst_n,
  input  logic        start_pulse,
  input  logic        cmd_request_valid,
  input  logic        cmd_request_port,
  input  logic [3:0]  cmd_request_words,
  input  logic        cmd_request_bad_length,
  output logic [2:0]  cmd_request_status,
  input  logic        cmd_word_valid,
  input  logic        cmd_word_port,
  input  logic [63:0] cmd_word_data,
  input  logic        commit_valid,
  input  logic        commit_port,
  output logic [2:0]  commit_status,
  output logic [15:0] half_status,
  output logic        fetch_valid0,
  output logic [63:0] fetch_data0,
  input  logic        fetch_ready0,
  output logic        fetch_valid1,
  output logic [63:0] fetch_data1,
  input  logic        fetch_ready1
);

  localparam logic [2:0] STATUS_IN_RESET = 3'd2;

  logic [2:0]  request_status [2];
  logic [2:0]  port_commit_status [2];
  logic        fill_bank [2];
  logic [7:0]  write_pointer [2];
  logic        read_request [2];
  logic        run_bank [2];
  logic [7:0]  read_pointer [2];
  logic        read_grant [2];
  logic        arrival_valid [2];
  logic [63:0] arrival_data [2];
  logic        fetch_valid [2];
  logic [63:0] fetch_data [2];
  logic        fetch_ready [2];
  logic [1:0]  half_state_a [2];
  logic [1:0]  half_state_b [2];
  logic        discarding [2];

  assign fetch_ready[0] = fetch_ready0;
  assign fetch_ready[1] = fetch_ready1;
  assign fetch_valid0 = fetch_valid[0];
  assign fetch_valid1 = fetch_valid[1];
  assign fetch_data0 = fetch_data[0];
  assign fetch_data1 = fetch_data[1];

  for (genvar port = 0; port < 2; port++) begin : g_port
    cmd_port u_port (
      .clk                (clk),
      .rst_n              (port_rst_n[port]),
      .test_mode          (test_mode),
      .start_pulse        (start_pulse),
      .request_valid      (cmd_request_valid & (cmd_request_port == 1'(port))),
      .request_words      (cmd_request_words),
      .request_bad_length (cmd_request_bad_length),
      .request_status     (request_status[port]),
      .word_valid         (cmd_word_valid & (cmd_word_port == 1'(port))),
      .fill_bank          (fill_bank[port]),
      .write_pointer      (write_pointer[port]),
      .commit_valid       (commit_valid & (commit_port == 1'(port))),
      .commit_status      (port_commit_status[port]),
      .read_request       (read_request[port]),
      .run_bank           (run_bank[port]),
      .read_pointer       (read_pointer[port]),
      .read_grant         (read_grant[port]),
      .arrival_valid      (arrival_valid[port]),
      .arrival_data       (arrival_data[port]),
      .fetch_valid        (fetch_valid[port]),
      .fetch_data         (fetch_data[port]),
      .fetch_ready        (fetch_ready[port]),
      .half_state_a       (half_state_a[port]),
      .half_state_b       (half_state_b[port]),
      .discarding         (discarding[port])
    );
  end

  // Host answers
  assign cmd_request_status = port_rst_n[cmd_request_port] ? request_status[cmd_request_port] : STATUS_IN_RESET;
  assign commit_status = port_rst_n[commit_port] ? port_commit_status[commit_port] : STATUS_IN_RESET;

  assign half_status = {2'b00,
                        discarding[1], discarding[0],
                        run_bank[1], fill_bank[1], run_bank[0], fill_bank[0],
                        half_state_b[1], half_state_a[1], half_state_b[0], half_state_a[0]};

  // Banks
  logic [63:0] bank_data [2];
  logic        grant [2][2];
  logic        bank_port_valid [2][2];
  logic        bank_port [2][2];
  logic        bank_enable [2];
  logic        bank_write [2];
  logic [8:0]  bank_address [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       host_write;
    logic       want [2];
    logic       turn;
    logic       grant0;
    logic       grant1;
    logic [8:0] address;

    assign host_write = cmd_word_valid & (fill_bank[cmd_word_port] == 1'(bank));
    assign want[0] = read_request[0] & (run_bank[0] == 1'(bank));
    assign want[1] = read_request[1] & (run_bank[1] == 1'(bank));

    // turn names the port that wins when both want this bank.
    assign grant1 = ~host_write & want[1] & (~want[0] | turn);
    assign grant0 = ~host_write & want[0] & ~grant1;
    assign grant[bank][0] = grant0;
    assign grant[bank][1] = grant1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        turn <= 1'b0;
      end else if (want[0] & want[1] & ~host_write) begin
        turn <= ~turn;
      end
    end

    always_comb begin
      if (host_write) begin
        address = {cmd_word_port, write_pointer[cmd_word_port]};
      end else if (grant1) begin
        address = {1'b1, read_pointer[1]};
      end else begin
        address = {1'b0, read_pointer[0]};
      end
    end

    assign bank_enable[bank] = host_write | grant0 | grant1;
    assign bank_write[bank] = host_write;
    assign bank_address[bank] = address;

    // Reads in flight, two stages to match the store's latency
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_port_valid[bank][0] <= 1'b0;
        bank_port[bank][0] <= 1'b0;
        bank_port_valid[bank][1] <= 1'b0;
        bank_port[bank][1] <= 1'b0;
      end else begin
        bank_port_valid[bank][0] <= grant0 | grant1;
        bank_port[bank][0] <= grant1;
        bank_port_valid[bank][1] <= bank_port_valid[bank][0];
        bank_port[bank][1] <= bank_port[bank][0];
      end
    end
  end

  sram_512x64 u_bank_a (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (cmd_word_data),
    .read_data  (bank_data[0])
  );

  sram_512x64 u_bank_b (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (cmd_word_data),
    .read_data  (bank_data[1])
  );

  // Grants and returning words, per port
  for (genvar port = 0; port < 2; port++) begin : g_return
    logic from_a;
    logic from_b;

    assign read_grant[port] = grant[0][port] | grant[1][port];
    assign from_a = bank_port_valid[0][1] & (bank_port[0][1] == 1'(port));
    assign from_b = bank_port_valid[1][1] & (bank_port[1][1] == 1'(port));
    assign arrival_valid[port] = from_a | from_b;
    assign arrival_data[port] = from_b ? bank_data[1] : bank_data[0];
  end

endmodule
