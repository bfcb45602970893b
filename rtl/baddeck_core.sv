// Baddeck-PG core: every unit between the pads
module baddeck_core (
  input  logic       core_clk,
  input  logic       vclk,
  input  logic       hclk,
  input  logic       rx_clk0,
  input  logic       rx_clk1,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       start,
  input  logic [7:0] host_in_data,
  input  logic       host_in_valid,
  output logic       host_in_ready,
  output logic [7:0] host_out_data,
  output logic       host_out_valid,
  input  logic       host_out_ready,
  output logic [7:0] tx0_data,
  output logic       tx0_strobe,
  output logic       tx0_clk,
  output logic [7:0] tx1_data,
  output logic       tx1_strobe,
  output logic       tx1_clk,
  input  logic [7:0] rx0_data,
  input  logic       rx0_strobe,
  input  logic [7:0] rx1_data,
  input  logic       rx1_strobe
);

  // Resets and start strobe
  logic       core_rst_n;
  logic       hclk_rst_n;
  logic [1:0] port_rst_n;
  logic [1:0] tx_core_rst_n;
  logic [1:0] rx_core_rst_n;
  logic       tx0_lane_rst_n;
  logic       tx1_lane_rst_n;
  logic       rx0_lane_rst_n;
  logic       rx1_lane_rst_n;
  logic [5:0] soft_reset;
  logic       start_pin_pulse;
  logic       start_register_pulse;
  logic       start_pulse;

  clock_reset u_clock_reset (
    .core_clk         (core_clk),
    .vclk             (vclk),
    .hclk             (hclk),
    .rx_clk0          (rx_clk0),
    .rx_clk1          (rx_clk1),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .soft_reset       (soft_reset),
    .start            (start),
    .core_rst_n       (core_rst_n),
    .hclk_rst_n       (hclk_rst_n),
    .port_rst_n       (port_rst_n),
    .tx_core_rst_n    (tx_core_rst_n),
    .rx_core_rst_n    (rx_core_rst_n),
    .tx0_lane_rst_n   (tx0_lane_rst_n),
    .tx1_lane_rst_n   (tx1_lane_rst_n),
    .rx0_lane_rst_n   (rx0_lane_rst_n),
    .rx1_lane_rst_n   (rx1_lane_rst_n),
    .start_pulse      (start_pin_pulse)
  );

  assign start_pulse = start_pin_pulse | start_register_pulse;

  // Host link
  logic [7:0] in_byte;
  logic       in_byte_valid;
  logic       in_byte_ready;
  logic [7:0] out_byte;
  logic       out_byte_valid;
  logic       out_byte_ready;
  logic [7:0] link_out_data;
  logic [7:0] scan_out;

  host_link u_host_link (
    .hclk            (hclk),
    .hclk_rst_n      (hclk_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .host_in_data    (host_in_data),
    .host_in_valid   (host_in_valid),
    .host_in_ready   (host_in_ready),
    .host_out_data   (link_out_data),
    .host_out_valid  (host_out_valid),
    .host_out_ready  (host_out_ready),
    .in_byte         (in_byte),
    .in_byte_valid   (in_byte_valid),
    .in_byte_ready   (in_byte_ready),
    .out_byte        (out_byte),
    .out_byte_valid  (out_byte_valid),
    .out_byte_ready  (out_byte_ready)
  );

  // Scan outputs share the host output pins in test mode.
  scan_out_mux u_scan_out_mux (
    .test_mode      (test_mode),
    .scan_out       (scan_out),
    .function_data  (link_out_data),
    .pin_data       (host_out_data)
  );

  assign scan_out = 8'd0;

  // Register file and packet parser
  logic        cmd_request_valid;
  logic        cmd_request_port;
  logic [3:0]  cmd_request_words;
  logic        cmd_request_bad_length;
  logic [2:0]  cmd_request_status;
  logic        cmd_word_valid;
  logic        cmd_word_port;
  logic [63:0] cmd_word_data;
  logic        commit_valid;
  logic        commit_port;
  logic [2:0]  commit_status;
  logic [15:0] half_status;

  logic [1:0]  ucode_write;
  logic [1:0]  ucode_read;
  logic [7:0]  ucode_address;
  logic [31:0] ucode_write_data;
  logic [31:0] ucode_read_data [2];

  logic [23:0] timeout_cycles [2];
  logic [23:0] quarantine_cycles [2];
  logic [31:0] poll_value [2];
  logic [31:0] poll_mask [2];
  logic [12:0] port_status [2];
  logic [31:0] retired_count [2];
  logic [15:0] underrun_count [2];
  logic [15:0] dropped_count [2];

  logic [9:0]  log_count;
  logic [15:0] log_lost;
  logic        log_lost_clear;
  logic        log_pop;
  logic [63:0] log_pop_data;

  host_ctrl u_host_ctrl (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .in_byte              (in_byte),
    .in_byte_valid        (in_byte_valid),
    .in_byte_ready        (in_byte_ready),
    .out_byte             (out_byte),
    .out_byte_valid       (out_byte_valid),
    .out_byte_ready       (out_byte_ready),
    .soft_reset           (soft_reset),
    .start_pulse          (start_register_pulse),
    .cmd_request_valid    (cmd_request_valid),
    .cmd_request_port     (cmd_request_port),
    .cmd_request_words    (cmd_request_words),
    .cmd_request_bad_length (cmd_request_bad_length),
    .cmd_request_status   (cmd_request_status),
    .cmd_word_valid       (cmd_word_valid),
    .cmd_word_port        (cmd_word_port),
    .cmd_word_data        (cmd_word_data),
    .commit_valid         (commit_valid),
    .commit_port          (commit_port),
    .commit_status        (commit_status),
    .half_status          (half_status),
    .ucode_write          (ucode_write),
    .ucode_read           (ucode_read),
    .ucode_address        (ucode_address),
    .ucode_write_data     (ucode_write_data),
    .ucode_read_data0     (ucode_read_data[0]),
    .ucode_read_data1     (ucode_read_data[1]),
    .timeout_cycles0      (timeout_cycles[0]),
    .timeout_cycles1      (timeout_cycles[1]),
    .quarantine_cycles0   (quarantine_cycles[0]),
    .quarantine_cycles1   (quarantine_cycles[1]),
    .poll_value0          (poll_value[0]),
    .poll_value1          (poll_value[1]),
    .poll_mask0           (poll_mask[0]),
    .poll_mask1           (poll_mask[1]),
    .port_status0         (port_status[0]),
    .port_status1         (port_status[1]),
    .retired_count0       (retired_count[0]),
    .retired_count1       (retired_count[1]),
    .underrun_count0      (underrun_count[0]),
    .underrun_count1      (underrun_count[1]),
    .dropped_count0       (dropped_count[0]),
    .dropped_count1       (dropped_count[1]),
    .log_count            (log_count),
    .log_lost             (log_lost),
    .log_lost_clear       (log_lost_clear),
    .log_pop              (log_pop),
    .log_pop_data         (log_pop_data)
  );

  // Command buffer
  logic        fetch_valid [2];
  logic [63:0] fetch_data [2];
  logic        fetch_ready [2];

  cmd_buffer u_cmd_buffer (
    .clk                    (core_clk),
    .rst_n                  (core_rst_n),
    .test_mode              (test_mode),
    .port_rst_n             (port_rst_n),
    .start_pulse            (start_pulse),
    .cmd_request_valid      (cmd_request_valid),
    .cmd_request_port       (cmd_request_port),
    .cmd_request_words      (cmd_request_words),
    .cmd_request_bad_length (cmd_request_bad_length),
    .cmd_request_status     (cmd_request_status),
    .cmd_word_valid         (cmd_word_valid),
    .cmd_word_port          (cmd_word_port),
    .cmd_word_data          (cmd_word_data),
    .commit_valid           (commit_valid),
    .commit_port            (commit_port),
    .commit_status          (commit_status),
    .half_status            (half_status),
    .fetch_valid0           (fetch_valid[0]),
    .fetch_data0            (fetch_data[0]),
    .fetch_ready0           (fetch_ready[0]),
    .fetch_valid1           (fetch_valid[1]),
    .fetch_data1            (fetch_data[1]),
    .fetch_ready1           (fetch_ready[1])
  );

  // Per-port signals between sequencer, lanes, reorder buffer and checker
  logic        tx_word_valid [2];
  logic [11:0] tx_word [2];
  logic        tx_word_ready [2];
  logic [5:0]  sent_count [2];
  logic        tx_lane_reset_core [2];

  logic        tag_available [2];
  logic [4:0]  free_tag [2];
  logic        issue_valid [2];
  logic [2:0]  issue_beats [2];
  logic        issue_poll [2];
  logic        issue_compare [2];
  logic [8:0]  issue_expected_base [2];
  logic [15:0] issue_read_number [2];

  logic        expected_write_valid [2];
  logic [63:0] expected_write_data [2];
  logic        expected_write_ready [2];
  logic [8:0]  expected_write_address [2];

  logic        poll_result_valid [2];
  logic        poll_result_match [2];
  logic        poll_result_timeout [2];
  logic        poll_result_ack [2];

  logic        beat_valid [2];
  logic [4:0]  beat_tag [2];
  logic [2:0]  beat_index [2];
  logic [31:0] beat_data [2];
  logic        beat_ready [2];

  logic        check_valid [2];
  logic        check_timeout [2];
  logic        check_compare [2];
  logic [4:0]  check_tag [2];
  logic [2:0]  check_beat [2];
  logic [8:0]  check_address [2];
  logic [15:0] check_read_number [2];
  logic [3:0]  check_release [2];
  logic [31:0] check_data [2];

  logic        drop_record_valid [2];
  logic [63:0] drop_record [2];
  logic        fail_record_valid [2];
  logic [63:0] fail_record [2];

  // Port 0
  sequencer u_sequencer0 (
    .clk                   (core_clk),
    .rst_n                 (port_rst_n[0]),
    .test_mode             (test_mode),
    .fetch_valid           (fetch_valid[0]),
    .fetch_data            (fetch_data[0]),
    .fetch_ready           (fetch_ready[0]),
    .ucode_write           (ucode_write[0]),
    .ucode_read            (ucode_read[0]),
    .ucode_address         (ucode_address),
    .ucode_write_data      (ucode_write_data),
    .ucode_read_data       (ucode_read_data[0]),
    .tx_word_valid         (tx_word_valid[0]),
    .tx_word               (tx_word[0]),
    .tx_word_ready         (tx_word_ready[0]),
    .tx_lane_reset         (tx_lane_reset_core[0]),
    .tag_available         (tag_available[0]),
    .free_tag              (free_tag[0]),
    .issue_valid           (issue_valid[0]),
    .issue_beats           (issue_beats[0]),
    .issue_poll            (issue_poll[0]),
    .issue_compare         (issue_compare[0]),
    .issue_expected_base   (issue_expected_base[0]),
    .issue_read_number     (issue_read_number[0]),
    .expected_write_valid  (expected_write_valid[0]),
    .expected_write_data   (expected_write_data[0]),
    .expected_write_ready  (expected_write_ready[0]),
    .expected_write_address (expected_write_address[0]),
    .poll_result_valid     (poll_result_valid[0]),
    .poll_result_match     (poll_result_match[0]),
    .poll_result_timeout   (poll_result_timeout[0]),
    .poll_result_ack       (poll_result_ack[0])
  );

  tx_lane u_tx_lane0 (
    .core_clk         (core_clk),
    .core_rst_n       (tx_core_rst_n[0]),
    .vclk             (vclk),
    .lane_rst_n       (tx0_lane_rst_n),
    .test_mode        (test_mode),
    .tx_word_valid    (tx_word_valid[0]),
    .tx_word          (tx_word[0]),
    .tx_word_ready    (tx_word_ready[0]),
    .lane_reset_core  (tx_lane_reset_core[0]),
    .sent_count       (sent_count[0]),
    .underrun_count   (underrun_count[0]),
    .tx_data          (tx0_data),
    .tx_strobe        (tx0_strobe),
    .tx_clk           (tx0_clk)
  );

  rx_lane u_rx_lane0 (
    .rx_clk           (rx_clk0),
    .lane_rst_n       (rx0_lane_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (rx_core_rst_n[0]),
    .test_mode        (test_mode),
    .rx_data          (rx0_data),
    .rx_strobe        (rx0_strobe),
    .beat_valid       (beat_valid[0]),
    .beat_tag         (beat_tag[0]),
    .beat_index       (beat_index[0]),
    .beat_data        (beat_data[0]),
    .beat_ready       (beat_ready[0]),
    .dropped_count    (dropped_count[0])
  );

  reorder_buffer u_reorder_buffer0 (
    .clk                  (core_clk),
    .rst_n                (port_rst_n[0]),
    .test_mode            (test_mode),
    .port                 (1'b0),
    .timeout_cycles       (timeout_cycles[0]),
    .quarantine_cycles    (quarantine_cycles[0]),
    .poll_value           (poll_value[0]),
    .poll_mask            (poll_mask[0]),
    .tag_available        (tag_available[0]),
    .free_tag             (free_tag[0]),
    .issue_valid          (issue_valid[0]),
    .issue_beats          (issue_beats[0]),
    .issue_poll           (issue_poll[0]),
    .issue_compare        (issue_compare[0]),
    .issue_expected_base  (issue_expected_base[0]),
    .issue_read_number    (issue_read_number[0]),
    .sent_count           (sent_count[0]),
    .tx_lane_reset        (tx_lane_reset_core[0]),
    .poll_result_valid    (poll_result_valid[0]),
    .poll_result_match    (poll_result_match[0]),
    .poll_result_timeout  (poll_result_timeout[0]),
    .poll_result_ack      (poll_result_ack[0]),
    .beat_valid           (beat_valid[0]),
    .beat_tag             (beat_tag[0]),
    .beat_index           (beat_index[0]),
    .beat_data            (beat_data[0]),
    .beat_ready           (beat_ready[0]),
    .check_valid          (check_valid[0]),
    .check_timeout        (check_timeout[0]),
    .check_compare        (check_compare[0]),
    .check_tag            (check_tag[0]),
    .check_beat           (check_beat[0]),
    .check_address        (check_address[0]),
    .check_read_number    (check_read_number[0]),
    .check_release        (check_release[0]),
    .check_data           (check_data[0]),
    .drop_record_valid    (drop_record_valid[0]),
    .drop_record          (drop_record[0]),
    .port_status          (port_status[0]),
    .retired_count        (retired_count[0])
  );

  beat_checker u_checker0 (
    .clk                    (core_clk),
    .rst_n                  (port_rst_n[0]),
    .test_mode              (test_mode),
    .port                   (1'b0),
    .expected_write_valid   (expected_write_valid[0]),
    .expected_write_data    (expected_write_data[0]),
    .expected_write_ready   (expected_write_ready[0]),
    .expected_write_address (expected_write_address[0]),
    .check_valid            (check_valid[0]),
    .check_timeout          (check_timeout[0]),
    .check_compare          (check_compare[0]),
    .check_tag              (check_tag[0]),
    .check_beat             (check_beat[0]),
    .check_address          (check_address[0]),
    .check_read_number      (check_read_number[0]),
    .check_release          (check_release[0]),
    .check_data             (check_data[0]),
    .fail_record_valid      (fail_record_valid[0]),
    .fail_record            (fail_record[0])
  );

  // Port 1
  sequencer u_sequencer1 (
    .clk                   (core_clk),
    .rst_n                 (port_rst_n[1]),
    .test_mode             (test_mode),
    .fetch_valid           (fetch_valid[1]),
    .fetch_data            (fetch_data[1]),
    .fetch_ready           (fetch_ready[1]),
    .ucode_write           (ucode_write[1]),
    .ucode_read            (ucode_read[1]),
    .ucode_address         (ucode_address),
    .ucode_write_data      (ucode_write_data),
    .ucode_read_data       (ucode_read_data[1]),
    .tx_word_valid         (tx_word_valid[1]),
    .tx_word               (tx_word[1]),
    .tx_word_ready         (tx_word_ready[1]),
    .tx_lane_reset         (tx_lane_reset_core[1]),
    .tag_available         (tag_available[1]),
    .free_tag              (free_tag[1]),
    .issue_valid           (issue_valid[1]),
    .issue_beats           (issue_beats[1]),
    .issue_poll            (issue_poll[1]),
    .issue_compare         (issue_compare[1]),
    .issue_expected_base   (issue_expected_base[1]),
    .issue_read_number     (issue_read_number[1]),
    .expected_write_valid  (expected_write_valid[1]),
    .expected_write_data   (expected_write_data[1]),
    .expected_write_ready  (expected_write_ready[1]),
    .expected_write_address (expected_write_address[1]),
    .poll_result_valid     (poll_result_valid[1]),
    .poll_result_match     (poll_result_match[1]),
    .poll_result_timeout   (poll_result_timeout[1]),
    .poll_result_ack       (poll_result_ack[1])
  );

  tx_lane u_tx_lane1 (
    .core_clk         (core_clk),
    .core_rst_n       (tx_core_rst_n[1]),
    .vclk             (vclk),
    .lane_rst_n       (tx1_lane_rst_n),
    .test_mode        (test_mode),
    .tx_word_valid    (tx_word_valid[1]),
    .tx_word          (tx_word[1]),
    .tx_word_ready    (tx_word_ready[1]),
    .lane_reset_core  (tx_lane_reset_core[1]),
    .sent_count       (sent_count[1]),
    .underrun_count   (underrun_count[1]),
    .tx_data          (tx1_data),
    .tx_strobe        (tx1_strobe),
    .tx_clk           (tx1_clk)
  );

  rx_lane u_rx_lane1 (
    .rx_clk           (rx_clk1),
    .lane_rst_n       (rx1_lane_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (rx_core_rst_n[1]),
    .test_mode        (test_mode),
    .rx_data          (rx1_data),
    .rx_strobe        (rx1_strobe),
    .beat_valid       (beat_valid[1]),
    .beat_tag         (beat_tag[1]),
    .beat_index       (beat_index[1]),
    .beat_data        (beat_data[1]),
    .beat_ready       (beat_ready[1]),
    .dropped_count    (dropped_count[1])
  );

  reorder_buffer u_reorder_buffer1 (
    .clk                  (core_clk),
    .rst_n                (port_rst_n[1]),
    .test_mode            (test_mode),
    .port                 (1'b1),
    .timeout_cycles       (timeout_cycles[1]),
    .quarantine_cycles    (quarantine_cycles[1]),
    .poll_value           (poll_value[1]),
    .poll_mask            (poll_mask[1]),
    .tag_available        (tag_available[1]),
    .free_tag             (free_tag[1]),
    .issue_valid          (issue_valid[1]),
    .issue_beats          (issue_beats[1]),
    .issue_poll           (issue_poll[1]),
    .issue_compare        (issue_compare[1]),
    .issue_expected_base  (issue_expected_base[1]),
    .issue_read_number    (issue_read_number[1]),
    .sent_count           (sent_count[1]),
    .tx_lane_reset        (tx_lane_reset_core[1]),
    .poll_result_valid    (poll_result_valid[1]),
    .poll_result_match    (poll_result_match[1]),
    .poll_result_timeout  (poll_result_timeout[1]),
    .poll_result_ack      (poll_result_ack[1]),
    .beat_valid           (beat_valid[1]),
    .beat_tag             (beat_tag[1]),
    .beat_index           (beat_index[1]),
    .beat_data            (beat_data[1]),
    .beat_ready           (beat_ready[1]),
    .check_valid          (check_valid[1]),
    .check_timeout        (check_timeout[1]),
    .check_compare        (check_compare[1]),
    .check_tag            (check_tag[1]),
    .check_beat           (check_beat[1]),
    .check_address        (check_address[1]),
    .check_read_number    (check_read_number[1]),
    .check_release        (check_release[1]),
    .check_data           (check_data[1]),
    .drop_record_valid    (drop_record_valid[1]),
    .drop_record          (drop_record[1]),
    .port_status          (port_status[1]),
    .retired_count        (retired_count[1])
  );

  beat_checker u_checker1 (
    .clk                    (core_clk),
    .rst_n                  (port_rst_n[1]),
    .test_mode              (test_mode),
    .port                   (1'b1),
    .expected_write_valid   (expected_write_valid[1]),
    .expected_write_data    (expected_write_data[1]),
    .expected_write_ready   (expected_write_ready[1]),
    .expected_write_address (expected_write_address[1]),
    .check_valid            (check_valid[1]),
    .check_timeout          (check_timeout[1]),
    .check_compare          (check_compare[1]),
    .check_tag              (check_tag[1]),
    .check_beat             (check_beat[1]),
    .check_address          (check_address[1]),
    .check_read_number      (check_read_number[1]),
    .check_release          (check_release[1]),
    .check_data             (check_data[1]),
    .fail_record_valid      (fail_record_valid[1]),
    .fail_record            (fail_record[1])
  );

  // Fail log, shared by both ports
  fail_log u_fail_log (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .record_valid        ({drop_record_valid[1], fail_record_valid[1], drop_record_valid[0], fail_record_valid[0]}),
    .record0             (fail_record[0]),
    .record1             (drop_record[0]),
    .record2             (fail_record[1]),
    .record3             (drop_record[1]),
    .log_count           (log_count),
    .log_lost            (log_lost),
    .log_lost_clear      (log_lost_clear),
    .log_pop             (log_pop),
    .log_pop_data        (log_pop_data)
  );

endmodule
