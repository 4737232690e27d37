// Ethernet resets in mid-traffic, and report latency under load
`timescale 1ns / 1ps

module tb_eth_resets #(
  parameter int NUM_RASTERS = 20
);

  // The bookkeeping of the testbench updates its counts with blocking
  // assignments in clocked blocks and gives its variables initial values.
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off PROCASSINIT */

  localparam int RECORD_WORDS = (36 + 44 * NUM_RASTERS) / 4;

  // Report limit of the specification, and the latency budget from the last
  // word to the last byte on TXD: build, crossing and framing, a dwell
  // status frame queued ahead, and the largest frame on the wire followed
  // by the report (specification, section Report latency).
  localparam real REPORT_LIMIT_NS  = 1.0e6;
  localparam real REPORT_BUDGET_NS = 37000.0;

  localparam logic [47:0] HOST_MAC    = 48'h001122334455;
  localparam logic [31:0] HOST_IP     = 32'hc0a83201;
  localparam logic [47:0] DEVICE_MAC  = 48'h025ca0000001;
  localparam logic [31:0] DEVICE_IP   = 32'hc0a83202;
  localparam logic [15:0] DEVICE_PORT = 16'd5000;
  localparam logic [15:0] REPORT_PORT = 16'd5001;
  localparam logic [15:0] ANSWER_PORT = 16'd40000;

  // frame kinds on the wire
  localparam int REPORT = 0;
  localparam int STATUS = 1;
  localparam int ANSWER = 2;
  localparam int LIVE   = 3;
  localparam int GRID   = 4;
  localparam int SNAP   = 5;
  localparam int ECHO   = 6;
  localparam int ARP    = 7;
  localparam int KINDS  = 8;
  localparam int COMMAND = 8;
  localparam string KIND_NAMES [KINDS] = '{"report", "status", "answer", "live subband", "grid stream",
                                           "snapshot readback", "echo reply", "ARP reply"};

  // stream payloads of the live subband, grid stream and snapshot readback
  localparam int STREAMS = 3;
  localparam int STREAM_LENGTHS [STREAMS] = '{1040, 1176, 1296};
  localparam int STREAM_TYPES [STREAMS] = '{3, 4, 5};

  localparam int STATUS_LENGTH = 48;
  localparam int ECHO_DATA     = 1000;

  // register operations
  localparam logic [1:0]  READ            = 2'd0;
  localparam logic [2:0]  OK              = 3'd0;
  localparam logic [2:0]  DOMAIN_IN_RESET = 3'd1;
  localparam logic [15:0] RX_FRAMES       = 16'h0070;
  localparam logic [15:0] RX_ERRORS       = 16'h0071;

  // clocks: clk_dp at 96 MHz, clk_eth at 125 MHz with its copy 2 ns later,
  // clk_rx from the PHY 250 ppm slow, clk_ref at 25 MHz
  logic clk_dp = 1'b0;
  logic clk_eth = 1'b0;
  logic clk_eth90 = 1'b0;
  logic clk_rx = 1'b0;
  logic clk_ref = 1'b0;

  always #5.208 clk_dp = ~clk_dp;
  always #4 clk_eth = ~clk_eth;
  always #20 clk_ref = ~clk_ref;
  initial begin
    #2;
    forever #4 clk_eth90 = ~clk_eth90;
  end
  initial begin
    #1.3;
    forever #4.001 clk_rx = ~clk_rx;
  end

  // clk_rx leaves the PHY reset two of its edges after the hold in clk_ref
  // ends, as reset_sync does in the top level
  logic       rst_dp = 1'b1;
  logic       rst_eth = 1'b1;
  logic       rst_ref = 1'b1;
  logic       rx_hold = 1'b1;
  logic [1:0] rx_chain = '1;
  logic       rst_rx;

  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk_rx or posedge rx_hold)
    if (rx_hold) rx_chain <= '1;
    else         rx_chain <= {rx_chain[0], 1'b0};

  /* verilator lint_on SYNCASYNCNET */

  assign rst_rx = rx_chain[1];

  logic        tx_pipeline_reset = 1'b0;
  logic        rx_pipeline_reset = 1'b0;

  logic        record_valid = 1'b0, record_last = 1'b0, record_ready;
  logic [31:0] record_data = '0;

  logic        status_valid = 1'b0, status_last = 1'b0, status_ready;
  logic [7:0]  status_data = '0;

  logic        answer_valid = 1'b0, answer_last = 1'b0, answer_ready, answer_sent;
  logic [7:0]  answer_data = '0;
  logic [15:0] answer_length = '0;

  logic [STREAMS-1:0]       type_valid = '0, type_last = '0, type_ready;
  logic [STREAMS-1:0][7:0]  type_data = '0;
  logic [STREAMS-1:0][15:0] type_length = '0;

  logic        rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;
  logic [3:0]  rgmii_rxd = '0;
  logic        rgmii_rx_ctl = 1'b0;

  logic        reg_request_valid = 1'b0;
  logic [1:0]  reg_request_kind = READ;
  logic [15:0] reg_request_address = '0;
  logic        reg_answer_valid;
  logic [2:0]  reg_answer_status;
  logic [31:0] reg_answer_data;

  logic        command_valid, command_last;
  logic [7:0]  command_data;
  logic [15:0] command_length;

  logic        arp_valid, arp_done, echo_valid, echo_last, echo_ready, echo_done;
  logic [47:0] arp_mac, echo_mac;
  logic [31:0] arp_ip, echo_ip;
  logic [7:0]  echo_data;
  logic [15:0] echo_length;

  logic [31:0] reports_sent, records_dropped, status_sent, tx_frames;

  /* verilator lint_off PINCONNECTEMPTY */
  eth_rx receive (
    .clk_rx              (clk_rx),
    .rst_rx              (rst_rx),
    .rgmii_rxd           (rgmii_rxd),
    .rgmii_rx_ctl        (rgmii_rx_ctl),
    .clk_eth             (clk_eth),
    .rst_eth             (rst_eth),
    .rx_pipeline_reset   (rx_pipeline_reset),
    .clk_ref             (clk_ref),
    .rst_ref             (rst_ref),
    .rx_hold             (rx_hold),
    .reg_request_valid   (reg_request_valid),
    .reg_request_kind    (reg_request_kind),
    .reg_request_address (reg_request_address),
    .reg_request_data    (32'h0),
    .reg_answer_valid    (reg_answer_valid),
    .reg_answer_status   (reg_answer_status),
    .reg_answer_data     (reg_answer_data),
    .device_mac          (DEVICE_MAC),
    .device_ip           (DEVICE_IP),
    .device_port         (DEVICE_PORT),
    .command_valid       (command_valid),
    .command_data        (command_data),
    .command_last        (command_last),
    .command_ready       (1'b1),
    .command_length      (command_length),
    .command_source_mac  (),
    .command_source_ip   (),
    .command_source_port (),
    .arp_valid           (arp_valid),
    .arp_mac             (arp_mac),
    .arp_ip              (arp_ip),
    .arp_done            (arp_done),
    .echo_valid          (echo_valid),
    .echo_data           (echo_data),
    .echo_last           (echo_last),
    .echo_ready          (echo_ready),
    .echo_length         (echo_length),
    .echo_mac            (echo_mac),
    .echo_ip             (echo_ip),
    .echo_done           (echo_done),
    .rx_frames           (),
    .rx_errors           (),
    .rx_overflows        (),
    .rx_dropped          (),
    .replies_dropped     ()
  );

  eth_tx #(
    .NUM_RASTERS (NUM_RASTERS)
  ) transmit (
    .clk_dp            (clk_dp),
    .rst_dp            (rst_dp),
    .record_valid      (record_valid),
    .record_data       (record_data),
    .record_last       (record_last),
    .record_ready      (record_ready),
    .clk_eth           (clk_eth),
    .rst_eth           (rst_eth),
    .rst_ready         (rst_eth),
    .clk_eth90         (clk_eth90),
    .tx_pipeline_reset (tx_pipeline_reset),
    .rgmii_txc         (rgmii_txc),
    .rgmii_txd         (rgmii_txd),
    .rgmii_tx_ctl      (rgmii_tx_ctl),
    .device_mac        (DEVICE_MAC),
    .device_ip         (DEVICE_IP),
    .source_port       (DEVICE_PORT),
    .host_mac          (HOST_MAC),
    .host_ip           (HOST_IP),
    .report_port       (REPORT_PORT),
    .status_valid      (status_valid),
    .status_data       (status_data),
    .status_last       (status_last),
    .status_length     (16'(STATUS_LENGTH)),
    .status_ready      (status_ready),
    .answer_valid      (answer_valid),
    .answer_data       (answer_data),
    .answer_last       (answer_last),
    .answer_length     (answer_length),
    .answer_mac        (HOST_MAC),
    .answer_ip         (HOST_IP),
    .answer_port       (ANSWER_PORT),
    .answer_ready      (answer_ready),
    .answer_sent       (answer_sent),
    .arp_valid         (arp_valid),
    .arp_mac           (arp_mac),
    .arp_ip            (arp_ip),
    .arp_done          (arp_done),
    .echo_valid        (echo_valid),
    .echo_data         (echo_data),
    .echo_last         (echo_last),
    .echo_length       (echo_length),
    .echo_mac          (echo_mac),
    .echo_ip           (echo_ip),
    .echo_ready        (echo_ready),
    .echo_done         (echo_done),
    .live_valid        (type_valid[0]),
    .live_data         (type_data[0]),
    .live_last         (type_last[0]),
    .live_length       (type_length[0]),
    .live_ready        (type_ready[0]),
    .grid_valid        (type_valid[1]),
    .grid_data         (type_data[1]),
    .grid_last         (type_last[1]),
    .grid_length       (type_length[1]),
    .grid_ready        (type_ready[1]),
    .snap_valid        (type_valid[2]),
    .snap_data         (type_data[2]),
    .snap_last         (type_last[2]),
    .snap_length       (type_length[2]),
    .snap_ready        (type_ready[2]),
    .reports_sent      (reports_sent),
    .records_dropped   (records_dropped),
    .status_sent       (status_sent),
    .tx_frames         (tx_frames)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Results. Every check has a tag, and a planted wrong expectation names
  // the tag that must fail.
  string name;
  string scenario;
  string plant = "";
  int    passed = 0;
  int    failed = 0;

  int tag_passed [string];
  int tag_failed [string];

  function automatic void finish_run();
    foreach (tag_passed[tag])
      $display("%s: check %s: %0d passed, %0d failed", name, tag, tag_passed[tag],
               tag_failed.exists(tag) ? tag_failed[tag] : 0);
    $display("%s: %0d checks passed, %0d failed", name, passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "%s: FAIL", name);
    $display("%s: PASS", name);
    $finish;
  endfunction

  function automatic void check(bit ok, string tag, string message);
    if (!tag_passed.exists(tag)) begin
      tag_passed[tag] = 0;
      tag_failed[tag] = 0;
    end
    if (ok) begin
      passed++;
      tag_passed[tag]++;
      return;
    end
    failed++;
    tag_failed[tag]++;
    if (failed <= 40) $display("%s: FAIL at %0t: [%s] %s", name, $time, tag, message);
  endfunction

  function automatic bit planted(string tag);
    return plant == tag;
  endfunction

  initial begin
    if (!$value$plusargs("name=%s", name)) name = "eth_resets";
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "resets";
    void'($value$plusargs("plant=%s", plant));
    if (plant != "") $display("%s: planted a wrong expectation for check %s", name, plant);
  end

  // payload byte k of payload n of a kind, after the header bytes
  function automatic logic [7:0] pattern(int kind, int n, int k);
    return 8'(k * 7 + kind * 29 + n * 13 + (k >> 8));
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] record_word(int id, int k);
    if (k == 0) return 32'h53530101;
    if (k == 1) return 32'h0;
    return {id[15:0], k[15:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // sources

  // report records from clk_dp, whole, with the time of their last word
  typedef struct {
    int  id;
    real accepted;
  } record_t;

  record_t records_out [$];
  int      records_asked = 0;
  int      records_written = 0;

  initial begin
    forever begin
      @(negedge clk_dp);
      if (records_asked > records_written && !rst_dp) begin
        for (int k = 0; k < RECORD_WORDS; k++) begin
          record_valid = 1'b1;
          record_data  = record_word(records_written, k);
          record_last  = k == RECORD_WORDS - 1;
          #0.1;
          while (!record_ready) begin
            @(negedge clk_dp);
            #0.1;
          end
          @(posedge clk_dp);
          if (k == RECORD_WORDS - 1) records_out.push_back('{id: records_written, accepted: $realtime});
          @(negedge clk_dp);
        end
        record_valid = 1'b0;
        record_last  = 1'b0;
        records_written++;
      end
    end
  end

  // Status and answer sources, from units that reset only at power-up, so
  // they hold a payload through every clk_eth reset. They count a payload
  // as handed over when its last byte is taken.
  int status_asked = 0, status_handed = 0, status_position = 0;
  int answer_asked = 0, answer_handed = 0, answer_position = 0;

  function automatic int answer_size(int n);
    return 24 + 8 * (n % 5);
  endfunction

  function automatic logic [7:0] status_byte(int n, int k);
    case (k)
      0, 1:       return 8'h53;
      2:          return 8'h01;
      3:          return 8'h02;
      4, 5, 6, 7: return 8'h00;
      default:    return pattern(STATUS, n, k);
    endcase
  endfunction

  function automatic logic [7:0] answer_byte(int n, int k);
    case (k)
      0, 1:    return 8'h53;
      2:       return 8'h01;
      3:       return 8'h13;
      4:       return 8'(n >> 8);
      5:       return 8'(n);
      default: return pattern(ANSWER, n, k);
    endcase
  endfunction

  always @(posedge clk_eth) begin
    if (status_valid && status_ready) begin
      if (status_last) begin
        status_handed++;
        status_position = 0;
      end else begin
        status_position++;
      end
    end
    status_valid <= status_asked > status_handed;
    status_data  <= status_byte(status_handed, status_position);
    status_last  <= status_position == STATUS_LENGTH - 1;

    if (answer_valid && answer_ready) begin
      if (answer_last) begin
        answer_handed++;
        answer_position = 0;
      end else begin
        answer_position++;
      end
    end
    answer_valid  <= answer_asked > answer_handed;
    answer_data   <= answer_byte(answer_handed, answer_position);
    answer_last   <= answer_position == answer_size(answer_handed) - 1;
    answer_length <= 16'(answer_size(answer_handed));
  end

  // Stream sources offer whole payloads back to back while on. Their read
  // sides reset with clk_eth and then offer the packet again from its start.
  bit streams_on = 1'b0;
  bit stream_again [STREAMS] = '{0, 0, 0};
  int stream_handed [STREAMS] = '{0, 0, 0};
  int stream_position [STREAMS] = '{0, 0, 0};

  function automatic logic [7:0] stream_byte(int t, int n, int k);
    case (k)
      0, 1:       return 8'h53;
      2:          return 8'h01;
      3:          return 8'(STREAM_TYPES[t]);
      4, 5, 6, 7: return 8'h00;
      default:    return pattern(LIVE + t, n, k);
    endcase
  endfunction

  always @(posedge clk_eth) begin
    for (int t = 0; t < STREAMS; t++) begin
      if (rst_eth) begin
        if (stream_position[t] != 0) stream_again[t] = 1'b1;
        stream_position[t] = 0;
        type_valid[t] <= 1'b0;
      end else begin
        if (type_valid[t] && type_ready[t]) begin
          if (type_last[t]) begin
            stream_handed[t]++;
            stream_position[t] = 0;
            stream_again[t] = 1'b0;
          end else begin
            stream_position[t]++;
          end
        end
        type_valid[t] <= streams_on || stream_position[t] != 0 || stream_again[t];
      end
      type_data[t]   <= stream_byte(t, stream_handed[t], stream_position[t]);
      type_last[t]   <= stream_position[t] == STREAM_LENGTHS[t] - 1;
      type_length[t] <= 16'(STREAM_LENGTHS[t]);
    end
  end

  // receive side

  function automatic logic [31:0] crc32(byte unsigned data [$], int first, int last);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int k = first; k < last; k++) begin
      crc ^= 32'(data[k]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] ones_sum(byte unsigned data [$], int first, int last);
    int sum = 0;
    for (int k = first; k < last; k += 2)
      sum += int'({data[k], (k + 1 < last) ? data[k + 1] : 8'h00});
    while (sum > 32'hFFFF) sum = (sum & 32'hFFFF) + (sum >> 16);
    return 16'(sum);
  endfunction

  // RGMII symbols to send, -1 for an idle symbol
  int rx_queue [$];
  bit rx_in_frame = 1'b0;
  int rx_good_sent = 0;
  int rx_bad_sent = 0;

  task automatic queue_frame(byte unsigned frame [$], bit good);
    logic [31:0] fcs;
    fcs = crc32(frame, 0, frame.size());
    if (!good) fcs ^= 32'h1;
    for (int k = 0; k < 4; k++) frame.push_back(fcs[8 * k +: 8]);
    for (int k = 0; k < 7; k++) rx_queue.push_back(32'h55);
    rx_queue.push_back(32'hd5);
    foreach (frame[k]) rx_queue.push_back(int'(frame[k]));
    repeat (12) rx_queue.push_back(-1);
  endtask

  // ARP request for the device address from a sender address that names it
  task automatic queue_arp(logic [31:0] sender_ip, bit good = 1'b1);
    byte unsigned frame [$];
    logic [335:0] fields;
    fields = {48'hffffffffffff, HOST_MAC, 16'h0806, 16'h0001, 16'h0800, 8'd6, 8'd4, 16'h0001,
              HOST_MAC, sender_ip, 48'h0, DEVICE_IP};
    for (int k = 41; k >= 0; k--) frame.push_back(fields[8 * k +: 8]);
    while (frame.size() < 60) frame.push_back(8'h00);
    queue_frame(frame, good);
  endtask

  // command datagram number n, with a zero UDP checksum
  localparam int COMMAND_BYTES = 16;

  task automatic queue_command(int n, bit good = 1'b1);
    byte unsigned frame [$];
    logic [15:0]  sum;
    logic [335:0] header;
    header = {DEVICE_MAC, HOST_MAC, 16'h0800, 8'h45, 8'h00, 16'(28 + COMMAND_BYTES), 16'(n), 16'h4000, 8'd64,
              8'd17, 16'h0000, HOST_IP, DEVICE_IP, ANSWER_PORT, DEVICE_PORT, 16'(8 + COMMAND_BYTES), 16'h0000};
    for (int k = 41; k >= 0; k--) frame.push_back(header[8 * k +: 8]);
    sum = ~ones_sum(frame, 14, 34);
    frame[24] = sum[15:8];
    frame[25] = sum[7:0];
    frame.push_back(8'(n >> 8));
    frame.push_back(8'(n));
    for (int k = 2; k < COMMAND_BYTES; k++) frame.push_back(pattern(COMMAND, n, k));
    while (frame.size() < 60) frame.push_back(8'h00);
    queue_frame(frame, good);
  endtask

  // ICMP echo request number n
  function automatic logic [7:0] echo_pattern(int n, int k);
    return 8'(k * 3 + n * 5 + 1);
  endfunction

  task automatic queue_echo(int n, int size = ECHO_DATA);
    byte unsigned frame [$];
    logic [15:0]  sum;
    logic [271:0] header;
    header = {DEVICE_MAC, HOST_MAC, 16'h0800, 8'h45, 8'h00, 16'(28 + size), 16'(n), 16'h4000, 8'd64, 8'd1,
              16'h0000, HOST_IP, DEVICE_IP};
    for (int k = 33; k >= 0; k--) frame.push_back(header[8 * k +: 8]);
    sum = ~ones_sum(frame, 14, 34);
    frame[24] = sum[15:8];
    frame[25] = sum[7:0];
    frame.push_back(8'd8);
    frame.push_back(8'd0);
    frame.push_back(8'd0);
    frame.push_back(8'd0);
    frame.push_back(8'h12);
    frame.push_back(8'h34);
    frame.push_back(8'(n >> 8));
    frame.push_back(8'(n));
    for (int k = 0; k < size; k++) frame.push_back(echo_pattern(n, k));
    sum = ~ones_sum(frame, 34, frame.size());
    frame[36] = sum[15:8];
    frame[37] = sum[7:0];
    queue_frame(frame, 1'b1);
  endtask

  // RGMII driver: one symbol per clk_rx cycle, the low nibble before the
  // rising edge and the high nibble before the falling edge
  initial begin
    int         next;
    logic [7:0] symbol;
    bit         valid;
    forever begin
      @(negedge clk_rx);
      #2;
      next   = rx_queue.size() != 0 ? rx_queue.pop_front() : -1;
      valid  = next >= 0;
      symbol = valid ? 8'(next) : 8'h00;
      rx_in_frame = valid;
      rgmii_rxd    = symbol[3:0];
      rgmii_rx_ctl = valid;
      @(posedge clk_rx);
      #2;
      rgmii_rxd    = symbol[7:4];
      rgmii_rx_ctl = valid;
    end
  end

  // register access from clk_ref, with the cycles until its answer
  logic [2:0]  answer_status;
  logic [31:0] answer_value;
  int          answer_cycles;

  task automatic access(logic [15:0] address, bit end_hold = 1'b0);
    @(negedge clk_ref);
    if (end_hold) rx_hold = 1'b0;
    reg_request_valid   = 1'b1;
    reg_request_kind    = READ;
    reg_request_address = address;
    @(negedge clk_ref);
    reg_request_valid = 1'b0;
    answer_cycles = 0;
    while (!reg_answer_valid && answer_cycles < 1000) begin
      @(posedge clk_ref);
      #1;
      answer_cycles++;
    end
    answer_status = reg_answer_status;
    answer_value  = reg_answer_data;
    @(negedge clk_ref);
  endtask

  task automatic expect_read(logic [15:0] address, logic [2:0] status, int value, string when,
                             bit end_hold = 1'b0);
    string register_name;
    register_name = address == RX_FRAMES ? "RX_FRAMES" : "RX_ERRORS";
    if (planted("counters") && address == RX_FRAMES && status == OK) value++;
    access(address, end_hold);
    check(answer_cycles < 1000 && answer_status == status && answer_value == 32'(value), "counters",
          $sformatf("%s: %s read status %0d, value %0d, expected %0d, %0d", when, register_name,
                    answer_status, answer_value, status, value));
    $display("%s: %s: %s status %0d, value %0d", name, when, register_name, answer_status, answer_value);
  endtask

  // command datagrams that reach clk_eth, each checked whole
  int           commands [$];
  byte unsigned command_bytes [$];

  always @(posedge clk_eth)
    if (command_valid) begin
      command_bytes.push_back(command_data);
      if (command_last) begin
        int n, differ;
        n = int'({command_bytes[0], command_bytes[1]});
        differ = 0;
        for (int k = 2; k < command_bytes.size(); k++) if (command_bytes[k] != pattern(COMMAND, n, k)) differ++;
        check(command_bytes.size() == COMMAND_BYTES + int'(planted("whole")) && command_length == 16'(COMMAND_BYTES) && differ == 0,
              "whole", $sformatf("command %0d: %0d bytes, %0d differ", n, command_bytes.size(), differ));
        commands.push_back(n);
        command_bytes.delete();
      end
    end

  // the wire

  int  received [KINDS] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int  frames_seen = 0;
  int  cut_frames = 0;
  int  cut_total = 0;
  int  cut_kind = -1;
  bit  cut_allowed = 1'b0;
  int  answers_sent_pulses = 0;
  int  echo_numbers [$];
  real latency_max = 0.0;
  real kind_end [KINDS];
  bit  check_budget = 1'b0;

  always @(posedge clk_eth)
    if (answer_sent) answers_sent_pulses++;

  function automatic int field16(byte unsigned data [$], int at);
    return int'({data[at], data[at + 1]});
  endfunction

  function automatic logic [31:0] field32(byte unsigned data [$], int at);
    return {data[at], data[at + 1], data[at + 2], data[at + 3]};
  endfunction

  // kind of a frame from its first 54 bytes, -1 if unknown
  function automatic int kind_of(byte unsigned data [$]);
    if (data.size() < 54) return -1;
    if (field16(data, 20) == 32'h0806) return ARP;
    if (field16(data, 20) != 32'h0800) return -1;
    if (data[31] == 8'd1) return ECHO;
    if (data[31] != 8'd17) return -1;
    if (field16(data, 44) == int'(ANSWER_PORT)) return ANSWER;
    case (data[53])
      8'h01:   return REPORT;
      8'h02:   return STATUS;
      8'h03:   return LIVE;
      8'h04:   return GRID;
      8'h05:   return SNAP;
      default: return -1;
    endcase
  endfunction

  function automatic void check_frame(byte unsigned data [$], real done);
    int length, kind, size, differ, n, id;
    logic [31:0] fcs, want;

    length = data.size();
    kind = kind_of(data);
    fcs = (length >= 12) ? {data[length - 1], data[length - 2], data[length - 3], data[length - 4]} : '0;

    // a clk_eth reset may cut the frame in flight, once
    if (length < 72 || fcs != crc32(data, 8, length - 4)) begin
      if (cut_allowed && cut_frames == 0) begin
        cut_frames++;
        cut_total++;
        cut_kind = kind;
        $display("%s: frame of %0d bytes cut on the wire (%s)", name, length,
                 kind >= 0 ? KIND_NAMES[kind] : "unknown");
      end else begin
        check(0, "whole", $sformatf("frame %0d of %0d bytes is cut or has a bad FCS", frames_seen, length));
      end
      return;
    end
    if (kind < 0) begin
      check(0, "whole", $sformatf("frame %0d is of no known kind", frames_seen));
      return;
    end
    if (kind != ARP) begin
      check(ones_sum(data, 22, 42) == 16'hFFFF, "whole", $sformatf("frame %0d: IPv4 header checksum", frames_seen));
      size = field16(data, 24) - 20;
    end

    n = received[kind];
    case (kind)
      ARP: begin
        check(field16(data, 28) == 2 && field32(data, 36) == DEVICE_IP && {data[40], data[41], data[42],
              data[43], data[44], data[45]} == HOST_MAC, "whole", "ARP reply fields");
      end

      ECHO: begin
        id = field16(data, 48);
        differ = 0;
        for (int k = 0; k < size - 8; k++) if (data[50 + k] != echo_pattern(id, k)) differ++;
        check(data[42] == 8'd0 && ones_sum(data, 42, 42 + size) == 16'hFFFF && differ == 0 &&
              size == ECHO_DATA + 8, "whole",
              $sformatf("echo reply %0d: type %0d, %0d of %0d data bytes differ", id, data[42], differ, size - 8));
        echo_numbers.push_back(id);
      end

      ANSWER: begin
        size -= 8;
        if (planted("order") && n == 2) n++;
        check(field16(data, 54) == n, "order", $sformatf("answer %0d arrived as answer %0d", field16(data, 54), n));
        differ = 0;
        for (int k = 6; k < size; k++) if (data[50 + k] != answer_byte(n, k)) differ++;
        check(size == answer_size(n) && differ == 0, "content",
              $sformatf("answer %0d: %0d bytes, %0d differ", n, size, differ));
      end

      REPORT: begin
        size -= 8;
        want = 32'(n);
        if (planted("sequence") && n == 1) want++;
        check(field32(data, 54) == want, "sequence",
              $sformatf("report %0d carries sequence number %0d", n, field32(data, 54)));
        id = int'(field16(data, 58));
        differ = 0;
        for (int k = 0; k < RECORD_WORDS; k++)
          if (k != 1 && field32(data, 50 + 4 * k) != record_word(id, k)) differ++;
        check(size == 4 * RECORD_WORDS && differ == 0, "content",
              $sformatf("report %0d: %0d bytes, %0d words differ from record %0d", n, size, differ, id));
        if (records_out.size() == 0 || records_out[0].id != id) begin
          check(0, "order", $sformatf("record %0d sent, %0d expected", id, records_out.size() != 0 ? records_out[0].id : -1));
        end else begin
          real wait_ns;
          wait_ns = done - records_out[0].accepted;
          check(wait_ns <= (planted("latency") ? 1000.0 : REPORT_LIMIT_NS), "latency",
                $sformatf("report %0d left %.0f ns after its last word", n, wait_ns));
          if (check_budget)
            check(wait_ns <= (planted("budget") ? 2000.0 : REPORT_BUDGET_NS), "budget",
                  $sformatf("report %0d left %.0f ns after its last word, budget %.0f ns", n, wait_ns,
                            REPORT_BUDGET_NS));
          if (wait_ns > latency_max) latency_max = wait_ns;
          void'(records_out.pop_front());
        end
      end

      STATUS: begin
        size -= 8;
        check(field32(data, 54) == 32'(n), "sequence",
              $sformatf("status packet %0d carries sequence number %0d", n, field32(data, 54)));
        differ = 0;
        for (int k = 8; k < size; k++) if (data[50 + k] != status_byte(n, k)) differ++;
        if (planted("content") && n == 1) differ++;
        check(size == STATUS_LENGTH && differ == 0, "content", $sformatf("status packet %0d: %0d bytes, %0d differ",
                                                                       n, size, differ));
      end

      default: begin
        int t;
        t = kind - LIVE;
        size -= 8;
        check(field32(data, 54) == 32'(n), "sequence",
              $sformatf("%s packet %0d carries sequence number %0d", KIND_NAMES[kind], n, field32(data, 54)));
        differ = 0;
        for (int k = 8; k < size; k++) if (data[50 + k] != stream_byte(t, n, k)) differ++;
        check(size == STREAM_LENGTHS[t] && differ == 0, "content",
              $sformatf("%s packet %0d: %0d bytes, %0d differ", KIND_NAMES[kind], n, size, differ));
      end
    endcase
    received[kind]++;
    kind_end[kind] = done;
  endfunction

  // PHY receive: low nibble and TX_EN on the rising TXC edge, high nibble
  // and TX_EN xor TX_ER on the falling edge
  logic [3:0]   low_nibble;
  logic         control_rise;
  byte unsigned frame [$];
  int           wire_kind = -1;
  bit           wire_busy = 1'b0;
  real          last_byte;
  int           frame_starts = 0;

  always @(posedge rgmii_txc) begin
    low_nibble   = rgmii_txd;
    control_rise = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    if (control_rise) begin
      if (frame.size() == 0) frame_starts++;
      check(control_rise == rgmii_tx_ctl || cut_allowed, "whole", $sformatf("TX_ER in frame %0d", frames_seen));
      frame.push_back({rgmii_txd, low_nibble});
      if (frame.size() == 54) wire_kind = kind_of(frame);
      last_byte = $realtime;
      wire_busy = 1'b1;
    end else begin
      if (frame.size() != 0) begin
        check_frame(frame, last_byte);
        frames_seen++;
        frame.delete();
      end
      wire_kind = -1;
      wire_busy = 1'b0;
    end
  end

  // reset rules at the ports

  // The transmit frame pipeline is in reset while rst_eth or the pipeline
  // reset of the documents (four clk_eth cycles) is asserted. Echo and
  // stream ports must not be ready then. Status and answer ports write
  // buffers that the reset keeps, and in the first cycle after the reset a
  // byte that they offer into a buffer with room must be taken.
  logic tx_reset, tx_reset_before = 1'b0;
  int   first_cycle_checks = 0;
  int   echo_first_cycle_checks = 0;
  int   tx_reset_length = 0;
  int   tx_resets_seen = 0;

  assign tx_reset = rst_eth || transmit.pipeline_reset;

  function automatic bit buffer_empty(int kind, int handed);
    return handed == received[kind] && !(wire_busy && wire_kind == kind) && $realtime - kind_end[kind] > 500.0;
  endfunction

  always @(posedge clk_eth) begin
    if (tx_reset) begin
      check(planted("reset_ready") ? echo_ready : !echo_ready, "reset_ready",
            "echo_ready is high while the frame pipeline is in reset");
      check(type_ready == '0, "reset_ready", $sformatf("stream ready %b while the frame pipeline is in reset", type_ready));
    end
    if (tx_reset_before && !tx_reset) begin
      if (status_valid && buffer_empty(STATUS, status_handed)) begin
        check(planted("first_cycle") ? !status_ready : status_ready, "first_cycle",
              $sformatf("status byte %0d refused in the first cycle after the reset", status_position));
        first_cycle_checks++;
      end
      if (answer_valid && buffer_empty(ANSWER, answer_handed)) begin
        check(answer_ready, "first_cycle",
              $sformatf("answer byte %0d refused in the first cycle after the reset", answer_position));
        first_cycle_checks++;
      end
      if (echo_valid && !transmit.echo_slice.spare_valid) begin
        check(echo_ready, "first_cycle", "echo reply byte refused in the first cycle after the reset");
        first_cycle_checks++;
        echo_first_cycle_checks++;
      end
    end
    tx_reset_before <= tx_reset;
  end

  // the pipeline reset lasts four cycles and starts with no frame on the wire
  always @(posedge clk_eth) begin
    if (transmit.pipeline_reset) begin
      if (tx_reset_length == 0) begin
        tx_resets_seen++;
        check(!wire_busy, "wait_frame", "the transmit pipeline reset started while a frame was on the wire");
      end
      tx_reset_length++;
    end else if (tx_reset_length != 0) begin
      check(tx_reset_length == (planted("wait_frame") ? 5 : 4), "wait_frame",
            $sformatf("the transmit pipeline reset lasted %0d cycles", tx_reset_length));
      tx_reset_length = 0;
    end
  end

  // the receive pipeline reset lasts four clk_rx cycles and starts between
  // frames
  int rx_reset_length = 0;
  int rx_resets_seen = 0;
  int rx_reset_ends = 0;

  always @(posedge clk_rx) begin
    if (receive.pipeline_reset) begin
      if (rx_reset_length == 0) begin
        rx_resets_seen++;
        check(!rx_in_frame, "wait_frame", "the receive pipeline reset started inside a frame");
      end
      rx_reset_length++;
    end else if (rx_reset_length != 0) begin
      check(rx_reset_length == 4, "wait_frame", $sformatf("the receive pipeline reset lasted %0d cycles", rx_reset_length));
      rx_reset_length = 0;
      rx_reset_ends++;
    end
  end

  // helpers

  task automatic eth_cycles(int cycles);
    repeat (cycles) @(negedge clk_eth);
  endtask

  task automatic pulse_tx_reset();
    @(negedge clk_eth);
    tx_pipeline_reset = 1'b1;
    @(negedge clk_eth);
    tx_pipeline_reset = 1'b0;
  endtask

  task automatic pulse_rx_reset();
    @(negedge clk_eth);
    rx_pipeline_reset = 1'b1;
    @(negedge clk_eth);
    rx_pipeline_reset = 1'b0;
  endtask

  // offer one payload of a kind, so that a frame of it follows
  task automatic ask(int kind);
    case (kind)
      REPORT: records_asked++;
      STATUS: status_asked++;
      ANSWER: answer_asked++;
      ECHO:   queue_echo(100 + rx_good_sent);
      ARP:    queue_arp(HOST_IP + 100 + rx_good_sent);
      default: ;
    endcase
    if (kind == ECHO || kind == ARP) rx_good_sent++;
  endtask

  // payload bytes of a kind that are still to come after byte 54
  function automatic int frame_room(int kind);
    case (kind)
      REPORT:  return 4 * RECORD_WORDS - 8;
      STATUS:  return STATUS_LENGTH - 8;
      ANSWER:  return 20;
      ECHO:    return ECHO_DATA;
      ARP:     return 16;
      default: return STREAM_LENGTHS[kind - LIVE] - 8;
    endcase
  endfunction

  // wait until a frame of the kind has sent some bytes past its header
  task automatic wait_on_wire(int kind, int into, output bit found);
    int waited = 0;
    found = 1'b0;
    while (waited < 400000) begin
      @(negedge clk_eth);
      waited++;
      if (wire_kind == kind && frame.size() >= 54 + into) begin
        found = 1'b1;
        return;
      end
    end
  endtask

  // wait until every source is drained and the wire is idle
  task automatic settle(int quiet = 2000);
    int waited = 0, idle = 0;
    while (idle < quiet && waited < 2000000) begin
      @(negedge clk_eth);
      waited++;
      if (wire_busy || rx_queue.size() != 0 || records_asked > records_written || records_out.size() != 0
          || status_asked > received[STATUS] || answer_asked > received[ANSWER]) idle = 0;
      else idle++;
    end
  endtask

  // every handed-over payload left exactly once
  task automatic check_totals(string when);
    check(records_out.size() == 0 && received[REPORT] == records_written, "order",
          $sformatf("%s: %0d records written, %0d reports received", when, records_written, received[REPORT]));
    check(received[STATUS] == status_handed, "order",
          $sformatf("%s: %0d status packets handed over, %0d received", when, status_handed, received[STATUS]));
    check(received[ANSWER] == answer_handed && answers_sent_pulses == answer_handed, "order",
          $sformatf("%s: %0d answers handed over, %0d received, %0d answer_sent pulses", when, answer_handed,
                    received[ANSWER], answers_sent_pulses));
    for (int t = 0; t < STREAMS; t++)
      check(received[LIVE + t] == stream_handed[t], "order",
            $sformatf("%s: %0d %s packets handed over, %0d received", when, stream_handed[t],
                      KIND_NAMES[LIVE + t], received[LIVE + t]));
    check(int'(reports_sent) == received[REPORT] && int'(status_sent) == received[STATUS], "sequence",
          $sformatf("%s: reports_sent %0d, status_sent %0d", when, reports_sent, status_sent));
    check(int'(tx_frames) == frames_seen - cut_total, "sequence",
          $sformatf("%s: tx_frames %0d, %0d whole frames seen", when, tx_frames, frames_seen - cut_total));
  endtask

  // scenarios

  // A transmit frame-pipeline reset while each kind of frame is on the
  // wire, with the streams running behind it.
  task automatic transmit_resets();
    int targets [8] = '{REPORT, STATUS, ANSWER, LIVE, GRID, SNAP, ECHO, ARP};
    bit found;
    int starts;

    $display("%s: phase transmit frame-pipeline reset, streams running", name);
    streams_on = 1'b1;
    for (int round = 0; round < 2; round++) begin
      foreach (targets[i]) begin
        int kind = targets[i];
        ask(kind);
        wait_on_wire(kind, 8 + $urandom % (frame_room(kind) - 8), found);
        check(found, "order", $sformatf("no %s frame went on the wire", KIND_NAMES[kind]));
        if (!found) continue;

        // offer a status packet and an answer as the reset begins
        pulse_tx_reset();
        starts = frame_starts;
        while (!transmit.pipeline_reset) @(negedge clk_eth);
        if (buffer_empty(STATUS, status_handed)) status_asked++;
        if (buffer_empty(ANSWER, answer_handed)) answer_asked++;
        while (transmit.pipeline_reset) @(negedge clk_eth);
        check(frame_starts == starts + 0, "wait_frame",
              $sformatf("%0d frames started between the request and the end of the reset", frame_starts - starts));
        $display("%s: transmit reset with the %s frame on the wire, %0d frames so far", name, KIND_NAMES[kind], frames_seen);
        eth_cycles(200 + $urandom % 2000);
      end
    end
    streams_on = 1'b0;
    settle();
    check(received[ECHO] >= 2 && received[ARP] >= 2, "order",
          $sformatf("%0d echo replies, %0d ARP replies", received[ECHO], received[ARP]));
    check_totals("after the transmit resets");
  endtask

  // parser state of the reply checksum
  localparam logic [2:0] ECHO_SUM_STATE = 3'd4;

  // A transmit frame-pipeline reset in each clock around the first offer
  // of an echo reply. eth_rx offers the reply from a register slice of its
  // own, which must hold its bytes while echo_ready is low and hand them
  // over in the first cycle after the reset.
  task automatic echo_offer_resets();
    int    offsets [$];
    int    replies, parse_wait, reset_start, first_offer;
    string offset_list = "";
    bit during = 1'b0, after = 1'b0;

    $display("%s: phase transmit reset around the first offer of an echo reply", name);
    settle();
    replies = received[ECHO];
    for (int delay = 0; delay < 12; delay++) begin
      queue_echo(300 + delay);
      rx_good_sent++;

      // wait for the parser's checksum step, two clocks ahead of the commit
      parse_wait = 0;
      while (receive.parser.state != ECHO_SUM_STATE && parse_wait < 100000) begin
        @(negedge clk_eth);
        parse_wait++;
      end
      check(receive.parser.state == ECHO_SUM_STATE, "order", $sformatf("echo request %0d was not answered", 300 + delay));

      // request the reset some clocks later and find where the offer falls
      reset_start = -1;
      first_offer = -1;
      for (int c = 0; c < 80; c++) begin
        if (c == delay)     tx_pipeline_reset = 1'b1;
        if (c == delay + 1) tx_pipeline_reset = 1'b0;
        @(negedge clk_eth);
        if (transmit.pipeline_reset && reset_start < 0) reset_start = c;
        if (echo_valid && first_offer < 0)              first_offer = c;
      end
      settle();
      if (reset_start >= 0 && first_offer >= 0) begin
        offsets.push_back(first_offer - reset_start);
        during |= first_offer >= reset_start && first_offer < reset_start + 4;
        after  |= first_offer == reset_start + 4;
      end
    end

    foreach (offsets[k]) offset_list = {offset_list, $sformatf(" %0d", offsets[k])};
    $display("%s: echo reply offered%s clocks after the start of the transmit reset", name, offset_list);
    check(during && after, "first_cycle",
          "no echo reply was offered both inside a transmit reset and in the first cycle after it");
    check(echo_first_cycle_checks > 0, "first_cycle", "no echo reply byte was judged in the first cycle after a reset");
    check(received[ECHO] == replies + 12, "order",
          $sformatf("%0d echo replies to 12 requests around transmit resets", received[ECHO] - replies));
    check_totals("after the resets around echo replies");
  endtask

  // Receive frame-pipeline resets inside a frame and between frames.
  task automatic receive_resets();
    int seen;

    $display("%s: phase receive frame-pipeline reset", name);
    queue_command(1, 1'b0);
    rx_bad_sent++;
    queue_command(2);
    rx_good_sent++;
    settle();
    expect_read(RX_FRAMES, OK, rx_good_sent, "before the receive resets");
    expect_read(RX_ERRORS, OK, rx_bad_sent, "before the receive resets");

    for (int round = 0; round < 4; round++) begin
      int ends;
      seen = commands.size();
      ends = rx_reset_ends;
      if (round % 2 == 0) begin
        // inside a frame, which must be received whole
        queue_command(10 + round);
        rx_good_sent++;
        while (!rx_in_frame) @(negedge clk_rx);
        repeat (10 + $urandom % 30) @(negedge clk_rx);
        pulse_rx_reset();
        check(rx_in_frame, "wait_frame", "the frame ended before the receive reset was requested");
      end else begin
        pulse_rx_reset();
      end

      // the first frame offered in the first cycle after the reset
      wait (rx_reset_ends != ends);
      queue_command(20 + round);
      rx_good_sent++;
      settle();
      check(commands.size() == seen + (round % 2 == 0 ? 2 : 1) && commands[$] == 20 + round, "whole",
            $sformatf("receive reset %0s: %0d commands passed, %0d expected", round % 2 == 0 ? "inside a frame" :
                      "between frames", commands.size() - seen, round % 2 == 0 ? 2 : 1));
      expect_read(RX_FRAMES, OK, rx_good_sent, round % 2 == 0 ? "after a receive reset inside a frame" :
                  "after a receive reset between frames");
      expect_read(RX_ERRORS, OK, rx_bad_sent, "after a receive reset");
    end
    check(rx_resets_seen == 4, "wait_frame", $sformatf("%0d receive pipeline resets seen, 4 requested", rx_resets_seen));
  endtask

  // The PHY reset inside a frame drops it and clears both counters.
  task automatic phy_reset();
    int seen;

    $display("%s: phase PHY reset inside a frame", name);
    seen = commands.size();
    queue_command(40);
    while (!rx_in_frame) @(negedge clk_rx);
    repeat (30) @(negedge clk_rx);
    @(negedge clk_ref);
    rx_hold = 1'b1;
    expect_read(RX_FRAMES, DOMAIN_IN_RESET, 0, "during the PHY reset");
    settle();
    check(commands.size() == seen, "whole", "a frame cut by the PHY reset reached clk_eth");
    expect_read(RX_ERRORS, DOMAIN_IN_RESET, 0, "during the PHY reset");

    // the hold ends with a read in its first cycle, and a frame follows in
    // the first clk_rx cycle after the reset
    fork
      expect_read(RX_FRAMES, OK, 0, "first cycle after the PHY reset", 1'b1);
      begin
        @(negedge rst_rx);
        queue_command(41);
      end
    join
    rx_good_sent = 1;
    rx_bad_sent = 0;
    settle();
    check(commands.size() == seen + 1 && commands[$] == 41, "whole",
          "the frame in the first cycle after the PHY reset did not reach clk_eth");
    expect_read(RX_FRAMES, OK, 1, "after the PHY reset");
    expect_read(RX_ERRORS, OK, 0, "after the PHY reset");
  endtask

  // A clk_eth reset in the middle of a frame cuts it, and the payload is
  // sent again whole with the same sequence number.
  task automatic eth_reset();
    int targets [7] = '{REPORT, STATUS, ANSWER, LIVE, GRID, SNAP, ECHO};
    bit found;
    int count_before, written;

    $display("%s: phase clk_eth reset in mid-frame", name);
    foreach (targets[i]) begin
      int kind = targets[i];
      if (kind >= LIVE) streams_on = 1'b1;
      ask(kind);
      wait_on_wire(kind, 8 + $urandom % (frame_room(kind) - 8), found);
      check(found, "order", $sformatf("no %s frame went on the wire", KIND_NAMES[kind]));
      if (!found) continue;
      count_before = received[kind];
      cut_frames  = 0;
      cut_kind    = -1;
      cut_allowed = 1'b1;
      if (buffer_empty(STATUS, status_handed)) status_asked++;
      if (buffer_empty(ANSWER, answer_handed)) answer_asked++;
      @(negedge clk_eth);
      rst_eth = 1'b1;
      eth_cycles(3 + $urandom % 8);
      rst_eth = 1'b0;
      eth_cycles(400);
      cut_allowed = 1'b0;
      streams_on = 1'b0;
      settle();
      check(cut_frames == 1 && cut_kind == kind, "whole",
            $sformatf("clk_eth reset in the %s frame: %0d frames cut", KIND_NAMES[kind], cut_frames));

      // the echo reply sits in eth_rx, which the same reset clears
      if (kind != ECHO) begin
        check(received[kind] > count_before, "order", $sformatf("the cut %s frame was not sent again", KIND_NAMES[kind]));
        $display("%s: clk_eth reset in the %s frame, sent again as number %0d", name, KIND_NAMES[kind], count_before);
      end else begin
        $display("%s: clk_eth reset during an echo reply frame, %0d replies in all", name, received[ECHO]);
      end
    end

    // a long reset fills the record buffer, and the third record waits
    $display("%s: phase long clk_eth reset with records waiting", name);
    written = records_written;
    @(negedge clk_eth);
    rst_eth = 1'b1;
    records_asked += 3;
    #40000;
    check(records_written == written + 2 && !record_ready && record_valid, "order",
          $sformatf("%0d records taken during a clk_eth reset, record_ready %0d", records_written - written,
                    record_ready));
    @(negedge clk_eth);
    rst_eth = 1'b0;
    settle();
    check(records_written == written + 3, "order", "the waiting record was not taken after the clk_eth reset");
    check_totals("after the clk_eth resets");
    expect_read(RX_FRAMES, OK, rx_good_sent, "after the clk_eth resets");
  endtask

  // Every stream source offers payloads back to back, echo requests arrive
  // back to back, and reports and status packets come at random.
  task automatic load();
    int  reports = 40;
    int  echoes = 0;
    real gap;

    $display("%s: phase report latency under load", name);
    check_budget = 1'b1;
    streams_on = 1'b1;
    fork
      begin
        for (int r = 0; r < reports; r++) begin
          gap = 20000.0 + real'($urandom % 60000);
          /* verilator lint_off ZERODLY */
          #(gap);
          /* verilator lint_on ZERODLY */
          records_asked++;
          if (r % 3 == 0) status_asked++;
        end
      end
      begin
        while (records_written < reports || records_asked > records_written) begin
          if (rx_queue.size() < 2000) begin
            queue_echo(echoes);
            echoes++;
          end
          @(negedge clk_rx);
        end
      end
    join
    streams_on = 1'b0;
    settle();
    check(received[REPORT] == reports, "order", $sformatf("%0d reports of %0d", received[REPORT], reports));
    check(received[ECHO] > 10 && received[ECHO] < echoes, "order",
          $sformatf("%0d echo replies to %0d requests", received[ECHO], echoes));
    for (int t = 0; t < STREAMS; t++)
      check(received[LIVE + t] > 20, "order", $sformatf("only %0d %s packets", received[LIVE + t], KIND_NAMES[LIVE + t]));
    check_totals("under load");
    $display("%s: %0d reports, longest %.0f ns from the last word to the last byte, %0d echo requests, %0d replies",
             name, received[REPORT], latency_max, echoes, received[ECHO]);
    $display("%s: streams sent %0d, %0d and %0d packets, %0d frames in all", name, received[LIVE], received[GRID],
             received[SNAP], frames_seen);
  endtask

  initial begin : drive
    foreach (kind_end[k]) kind_end[k] = -1.0e9;
    repeat (4) @(negedge clk_ref);
    rst_ref = 1'b0;
    rst_eth = 1'b0;
    rst_dp = 1'b0;
    @(negedge clk_ref);
    rx_hold = 1'b0;
    repeat (10) @(negedge clk_ref);

    if (scenario == "load") begin
      load();
    end else begin
      transmit_resets();
      echo_offer_resets();
      receive_resets();
      eth_reset();
      phy_reset();
      check(first_cycle_checks >= 10, "first_cycle", $sformatf("only %0d first-cycle offers judged", first_cycle_checks));
      $display("%s: %0d transmit resets, %0d receive resets, %0d first-cycle offers judged, %0d frames", name,
               tx_resets_seen, rx_resets_seen, first_cycle_checks, frames_seen);
    end
    check(records_dropped == 0, "order", $sformatf("records_dropped is %0d", records_dropped));
    finish_run();
  end

endmodule
