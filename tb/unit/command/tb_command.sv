// Command engine testbench
`timescale 1ns / 1ps

module tb_command;
  import command_pkg::*;

  // clk_eth 125 MHz, clk_ref 25 MHz, ADC clock 32 MHz
  logic clk_eth = 1'b0;
  logic clk_ref = 1'b0;
  logic clk_adc = 1'b0;
  logic adc_running = 1'b1;

  always #4 clk_eth = !clk_eth;
  always #20 clk_ref = !clk_ref;
  always #15.625 if (adc_running) clk_adc = !clk_adc;

  // power-up resets
  logic power_up = 1'b1;
  logic rst_eth, rst_ref;

  initial #500 power_up = 1'b0;

  reset_sync reset_eth (.clk(clk_eth), .rst_in(power_up), .rst_out(rst_eth));
  reset_sync reset_ref (.clk(clk_ref), .rst_in(power_up), .rst_out(rst_ref));

  // Stretch the requested reset to 8 us, so a request sent right after it
  // still meets the datapath in reset.
  logic clock_lost, pll_stable, datapath_hold, datapath_reset;

  clock_supervisor #(
    .MISSING_CYCLES (50),
    .PRESENT_CYCLES (20),
    .LOCKED_CYCLES  (20),
    .REQUEST_CYCLES (200)
  ) supervisor (
    .clk_adc       (clk_adc),
    .clk_ref       (clk_ref),
    .rst_ref       (rst_ref),
    .pll_locked    (adc_running),
    .restart_busy  (1'b0),
    .reset_request (datapath_reset),
    .clock_lost    (clock_lost),
    .pll_stable    (pll_stable),
    .datapath_hold (datapath_hold)
  );

  // engine under test
  logic        eth_in_reset = 1'b0;
  logic        command_valid = 1'b0, command_last = 1'b0, command_ready;
  logic [7:0]  command_data = '0;
  logic [15:0] command_length = '0;
  logic [47:0] command_source_mac = '0;
  logic [31:0] command_source_ip = '0;
  logic [15:0] command_source_port = '0;

  logic        answer_valid, answer_last, answer_sent = 1'b0;
  logic        answer_ready = 1'b0;
  logic [7:0]  answer_data;
  logic [15:0] answer_length, answer_port;
  logic [47:0] answer_mac;
  logic [31:0] answer_ip;

  logic [47:0] device_mac, host_mac;
  logic [31:0] device_ip, host_ip;
  logic [15:0] device_port, host_port;
  logic        tx_pipeline_reset, rx_pipeline_reset;

  logic [31:0] seconds = 32'd1234;
  logic        seconds_locked = 1'b1, seconds_holdover = 1'b0, seconds_write;
  logic [31:0] seconds_value;

  logic signed [15:0]     corr_a, corr_b, corr_c, corr_d;
  logic [LANES-1:0][6:0]  deskew_codes;
  logic                   entry_read = 1'b0, entry_valid;
  logic [6:0]             entry_index = '0;
  logic [3:0][35:0]       entry_words;

  command_engine engine (
    .clk_eth             (clk_eth),
    .rst_eth             (rst_eth),
    .eth_in_reset        (eth_in_reset),
    .command_valid       (command_valid),
    .command_data        (command_data),
    .command_last        (command_last),
    .command_ready       (command_ready),
    .command_length      (command_length),
    .command_source_mac  (command_source_mac),
    .command_source_ip   (command_source_ip),
    .command_source_port (command_source_port),
    .answer_valid        (answer_valid),
    .answer_data         (answer_data),
    .answer_last         (answer_last),
    .answer_ready        (answer_ready),
    .answer_length       (answer_length),
    .answer_mac          (answer_mac),
    .answer_ip           (answer_ip),
    .answer_port         (answer_port),
    .answer_sent         (answer_sent),
    .device_mac          (device_mac),
    .device_ip           (device_ip),
    .device_port         (device_port),
    .host_mac            (host_mac),
    .host_ip             (host_ip),
    .host_port           (host_port),
    .tx_pipeline_reset   (tx_pipeline_reset),
    .rx_pipeline_reset   (rx_pipeline_reset),
    .reports_sent        (32'd77),
    .tx_frames           (32'd88),
    .rx_overflows        (32'd3),
    .clk_ref             (clk_ref),
    .rst_ref             (rst_ref),
    .datapath_in_reset   (datapath_hold),
    .datapath_reset      (datapath_reset),
    .seconds             (seconds),
    .seconds_locked      (seconds_locked),
    .seconds_holdover    (seconds_holdover),
    .seconds_write       (seconds_write),
    .seconds_value       (seconds_value),
    .clock_lost          (clock_lost),
    .current_dwell       (32'd42),
    .status_dropped      (32'd6),
    .datapath_status     (32'h00a5_0001),
    .corr_a              (corr_a),
    .corr_b              (corr_b),
    .corr_c              (corr_c),
    .corr_d              (corr_d),
    .dc_enable           (),
    .deskew_codes        (deskew_codes),
    .deskew_write        (1'b0),
    .deskew_trained      ('0),
    .entry_read          (entry_read),
    .entry_index         (entry_index),
    .entry_valid         (entry_valid),
    .entry_words         (entry_words),
    .slave_request_valid   (slave_request_valid),
    .slave_request_kind    (slave_request_kind),
    .slave_request_address (slave_request_address),
    .slave_request_data    (slave_request_data),
    .slave_answer_valid    (slave_answer_valid),
    .slave_answer_status   (slave_answer_status),
    .slave_answer_data     (slave_answer_data)
  );

  // Stand in for the units beside the register file. Each answers
  // NO_REGISTER three cycles after its strobe, and the bench records which
  // slave took each request.
  logic [register_map_pkg::SLAVES-1:1]                slave_request_valid;
  bus_kind_t                                          slave_request_kind;
  logic [15:0]                                        slave_request_address;
  logic [31:0]                                        slave_request_data;
  logic [register_map_pkg::SLAVES-1:1]                slave_answer_valid;
  op_status_t [register_map_pkg::SLAVES-1:1]          slave_answer_status;
  logic [register_map_pkg::SLAVES-1:1][31:0]          slave_answer_data;
  logic [2:0][register_map_pkg::SLAVES-1:1]           slave_delay;
  int                                                 slave_taken [$];

  always_ff @(posedge clk_ref) begin
    slave_delay <= {slave_delay[1:0], slave_request_valid};
    for (int k = 1; k < register_map_pkg::SLAVES; k++)
      if (slave_request_valid[k]) slave_taken.push_back(k);
  end

  assign slave_answer_valid = slave_delay[2];
  assign slave_answer_status = {(register_map_pkg::SLAVES - 1){OP_NO_REGISTER}};
  assign slave_answer_data   = '0;

  localparam int SESSIONS_TB = 4;

  // results
  int passed = 0;
  int failed = 0;
  bit selftest = 1'b0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("command: FAIL %s", what);
    end
  endfunction

  // count the pulses that must happen once
  int datapath_resets = 0;
  int tx_resets = 0;
  int rx_resets = 0;
  int seconds_writes = 0;

  always @(posedge clk_ref) if (!rst_ref && datapath_reset) datapath_resets++;
  always @(posedge clk_eth) if (!rst_eth && tx_pipeline_reset) tx_resets++;
  always @(posedge clk_eth) if (!rst_eth && rx_pipeline_reset) rx_resets++;
  always @(posedge clk_ref) if (!rst_ref && seconds_write) seconds_writes++;

  // Take answers with a ready that drops at random, and report each sent
  // some time after its last byte.
  class answer_c;
    byte unsigned bytes[$];
    int           length;
    logic [31:0]  ip;
    logic [15:0]  port;

    function automatic int unsigned u8(int offset);
      return offset < bytes.size() ? int'(bytes[offset]) : 0;
    endfunction
    function automatic int unsigned u16(int offset);
      return (u8(offset) << 8) | u8(offset + 1);
    endfunction
    function automatic int unsigned u32(int offset);
      return (u16(offset) << 16) | u16(offset + 2);
    endfunction
  endclass

  answer_c answers[$];
  answer_c receiving;
  bit      answer_open = 1'b0;
  int      answer_started = 0;
  int      answer_finished = 0;
  int      sent_count = 0;

  initial forever begin
    @(negedge clk_eth);
    answer_ready = !eth_in_reset && $urandom_range(0, 9) < 7;
  end

  always @(posedge clk_eth) begin
    if (answer_valid && answer_ready) begin
      if (receiving == null) begin
        receiving        = new();
        receiving.length = int'(answer_length);
        receiving.ip     = answer_ip;
        receiving.port   = answer_port;
        answer_open      = 1'b1;
        answer_started++;
      end
      receiving.bytes.push_back(answer_data);
      if (answer_last) begin
        answers.push_back(receiving);
        receiving = null;
        answer_finished++;
      end
    end
  end

  initial forever begin
    @(posedge clk_eth);
    if (answer_finished > sent_count) begin
      repeat ($urandom_range(20, 120)) @(posedge clk_eth);
      answer_sent <= 1'b1;
      @(posedge clk_eth);
      answer_sent <= 1'b0;
      answer_open = 1'b0;
      sent_count++;
    end
  end

  // Resets wait for the answer, and no request is taken meanwhile.
  always @(posedge clk_ref)
    if (!rst_ref && datapath_reset && answer_open)
      check(1'b0, "datapath reset issued before its answer had left");
  always @(posedge clk_eth)
    if (!rst_eth && (tx_pipeline_reset || rx_pipeline_reset) && answer_open)
      check(1'b0, "frame-pipeline reset issued before its answer had left");
  always @(posedge clk_eth)
    if (!rst_eth && command_ready && answer_open)
      check(1'b0, $sformatf("command taken while an answer was on its way at %0t", $time));

  // datagrams
  typedef byte unsigned bytes_t[$];

  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
  } operation_t;

  function automatic void put16(ref bytes_t d, input logic [15:0] value);
    d.push_back(value[15:8]);
    d.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref bytes_t d, input logic [31:0] value);
    put16(d, value[31:16]);
    put16(d, value[15:0]);
  endfunction

  function automatic bytes_t open_datagram(logic [31:0] nonce);
    bytes_t d;
    put16(d, MAGIC);
    d.push_back(VERSION);
    d.push_back(TYPE_OPEN);
    put32(d, nonce);
    put32(d, 32'd0);
    d.push_back(8'd0);
    return d;
  endfunction

  // The nonce of each session opened so far. A request carries the nonce
  // of its session unless another is given.
  logic [31:0] nonce_of [int unsigned];

  function automatic bytes_t request_datagram(logic [31:0] session, logic [15:0] number,
                                              operation_t operations[$], input logic [32:0] nonce = '1);
    bytes_t d;
    put16(d, MAGIC);
    d.push_back(VERSION);
    d.push_back(TYPE_REQUEST);
    put32(d, session);
    put16(d, number);
    put16(d, 16'(operations.size()));
    if (nonce[32]) put32(d, nonce_of.exists(session) ? nonce_of[session] : 32'd0);
    else           put32(d, nonce[31:0]);
    foreach (operations[k]) begin
      d.push_back({7'd0, operations[k].write});
      d.push_back(8'd0);
      put16(d, operations[k].address);
      put32(d, operations[k].write ? operations[k].data : 32'd0);
    end
    return d;
  endfunction

  function automatic operation_t read_op(logic [15:0] address);
    return '{write: 1'b0, address: address, data: 32'd0};
  endfunction

  function automatic operation_t write_op(logic [15:0] address, logic [31:0] data);
    return '{write: 1'b1, address: address, data: data};
  endfunction

  // Send a datagram byte by byte with random gaps. The length is that of
  // the datagram unless given. Drive and sample on the falling edge, where
  // ready already holds its value for the next rising edge.
  task automatic send(bytes_t d, input int length = -1, input logic [31:0] source_ip = 32'hc0a83201);
    @(negedge clk_eth);
    command_length      = 16'(length < 0 ? d.size() : length);
    command_source_mac  = 48'h0200_0000_0001;
    command_source_ip   = source_ip;
    command_source_port = 16'd40000;
    foreach (d[k]) begin
      if ($urandom_range(0, 3) == 0) repeat ($urandom_range(1, 3)) @(negedge clk_eth);
      command_valid = 1'b1;
      command_data  = d[k];
      command_last  = k == d.size() - 1;
      while (!command_ready) @(negedge clk_eth);
      @(negedge clk_eth);
      command_valid = 1'b0;
    end
  endtask

  task automatic receive(output answer_c answer);
    int waited = 0;
    while (answers.size() == 0 && waited < 200000) begin
      @(posedge clk_eth);
      waited++;
    end
    if (answers.size() == 0) begin
      check(1'b0, "no answer within 1.6 ms");
      $display("command: %0d passed, %0d failed", passed, failed);
      $finish;
    end
    answer = answers.pop_front();
  endtask

  // open and register requests
  task automatic open_session(input logic [31:0] nonce, output int unsigned session, output int refused);
    answer_c answer;
    send(open_datagram(nonce));
    receive(answer);
    check(answer.bytes.size() == 13 && answer.length == 13, "open answer is 13 bytes");
    check(answer.u16(0) == 32'h5353 && answer.u8(2) == 1 && answer.u8(3) == 32'h11, "open answer header");
    check(answer.u32(4) == nonce, "open answer carries the nonce");
    session = answer.u32(8);
    refused = int'(answer.u8(12));
    if (refused == 0) nonce_of[session] = nonce;
  endtask

  task automatic transact(input logic [31:0] session, input logic [15:0] number, input operation_t operations[$],
                          output answer_c answer, input logic [32:0] nonce = '1);
    send(request_datagram(session, number, operations, nonce));
    receive(answer);
    check(answer.bytes.size() == answer.length, "answer length matches its bytes");
    check(answer.u16(0) == 32'h5353 && answer.u8(2) == 1 && answer.u8(3) == 32'h13, "answer header");
    check(answer.u32(4) == session && answer.u16(8) == number, "answer echoes session and number");
  endtask

  function automatic int unsigned request_status(answer_c answer);
    return answer.u8(12);
  endfunction

  function automatic int unsigned op_status(answer_c answer, int k);
    return answer.u8(16 + 8 * k + 1);
  endfunction

  function automatic int unsigned op_data(answer_c answer, int k);
    return answer.u32(16 + 8 * k + 4);
  endfunction

  // check an executed answer with every operation as expected
  function automatic void expect_executed(answer_c answer, int count, string what);
    check(request_status(answer) == REQUEST_EXECUTED, {what, ": executed"});
    check(answer.u16(10) == count && answer.bytes.size() == 16 + 8 * count, {what, ": operation count"});
  endfunction

  task automatic wait_eth(int cycles);
    repeat (cycles) @(posedge clk_eth);
  endtask

  // scenarios
  int unsigned session_a, session_b, session_c, session_old;
  int          refused;
  answer_c     answer, replay;
  operation_t  ops[$];
  int          count_before;

  initial begin
    if ($test$plusargs("selftest")) selftest = 1'b1;
    wait (!rst_eth && !rst_ref);
    wait (!datapath_hold);
    wait_eth(20);

    $display("command: request before any open");
    ops = '{read_op(ADDRESS_DEVICE_ID)};
    transact(32'd1, 16'd1, ops, answer);
    check(request_status(answer) == REQUEST_CLOSED, "request before any open is closed");
    check(answer.u8(13) == 2, "closed answer flags the final number unknown");
    check(answer.u16(10) == 0 && answer.bytes.size() == 16, "closed answer has no operations");

    $display("command: open, and a repeated open of the current session");
    open_session(32'h1111_0001, session_a, refused);
    check(session_a == 1 && refused == 0, "first open gives session 1");
    open_session(32'h1111_0001, session_b, refused);
    check(session_b == session_a && refused == 0, "repeated open keeps the session");

    $display("command: reads and writes in one request");
    ops = '{read_op(ADDRESS_DEVICE_ID), write_op(ADDRESS_CORR_A + 16'd1, 32'h0000_1234),
            read_op(ADDRESS_CORR_A + 16'd1), read_op(ADDRESS_CORR_A), read_op(ADDRESS_CORR_A + 16'd3),
            write_op(ADDRESS_DESKEW_CODE + 16'd13, 32'h0000_00ff), read_op(ADDRESS_DESKEW_CODE + 16'd13),
            read_op(ADDRESS_SECONDS), read_op(ADDRESS_TIMEBASE_STATUS), read_op(ADDRESS_DATAPATH_STATUS),
            read_op(ADDRESS_REPORTS_SENT), read_op(ADDRESS_TX_FRAMES), read_op(ADDRESS_RX_OVERFLOWS),
            read_op(ADDRESS_RESET_CONTROL), read_op(ADDRESS_CURRENT_DWELL)};
    transact(session_a, 16'd1, ops, answer);
    expect_executed(answer, 15, "first request");
    check(op_data(answer, 0) == (selftest ? 32'h5353_0002 : 32'h5353_0001) && op_status(answer, 0) == OP_OK,
          "device id");
    check(op_status(answer, 1) == OP_OK && op_data(answer, 1) == 0, "write answers zero data");
    check(op_data(answer, 2) == 32'h1234, "correction b reads back");
    check(op_data(answer, 3) == 16384 && op_data(answer, 4) == 16384, "correction a and d reset to 16384");
    check(corr_b == 16'sh1234 && corr_a == 16'sd16384, "correction outputs follow");
    check(op_data(answer, 6) == 32'h7f && deskew_codes[13] == 7'h7f, "deskew code keeps seven bits");
    check(op_data(answer, 7) == 1234, "seconds read");
    check(op_data(answer, 8) == 1, "timebase status shows lock");
    check(op_data(answer, 9) == 32'h00a5_0001, "datapath status read");
    check(op_data(answer, 10) == 77 && op_data(answer, 11) == 88 && op_data(answer, 12) == 3,
          "counters of clk_eth");
    check(op_status(answer, 13) == OP_OK && op_data(answer, 13) == 0, "reset control reads zero");
    check(op_status(answer, 14) == OP_OK && op_data(answer, 14) == 42, "current dwell read");
    check(answer.u8(16) == 0 && answer.u8(24) == 1 && answer.u16(26) == 16'h0051, "kind and address echoed");
    check(answer.ip == 32'hc0a83201 && answer.port == 16'd40000, "answer goes to the source of the request");

    // The last eight addresses carry the index of an engine register with
    // one page bit set each, so they must go over the bus.
    $display("command: registers outside the engine, and addresses with no register");
    slave_taken.delete();
    ops = '{read_op(16'h0002), read_op(16'h0060), read_op(16'h0070), write_op(ADDRESS_DEVICE_ID, 32'd5),
            read_op(16'h004e), read_op(16'h1200), read_op(16'h0023), read_op(16'h0021), read_op(16'h007a),
            read_op(16'h0123), read_op(16'h00f6), read_op(16'h0172), read_op(16'h0201), read_op(16'h0410),
            read_op(16'h0811), read_op(16'h2013), read_op(16'h4017), read_op(16'h8073)};
    transact(session_a, 16'd2, ops, answer);
    expect_executed(answer, 18, "registers outside the engine");
    for (int k = 0; k < 18; k++) check(op_status(answer, k) == OP_NO_REGISTER, $sformatf("no register, op %0d", k));
    check(slave_taken.size() == 7 && slave_taken[0] == int'(register_map_pkg::SLAVE_SEQUENCER)
          && slave_taken[1] == int'(register_map_pkg::SLAVE_SNAPSHOT)
          && slave_taken[2] == int'(register_map_pkg::SLAVE_RECEIVE)
          && slave_taken[3] == int'(register_map_pkg::SLAVE_DESKEW)
          && slave_taken[4] == int'(register_map_pkg::SLAVE_STREAMS)
          && slave_taken[5] == int'(register_map_pkg::SLAVE_RESTART)
          && slave_taken[6] == int'(register_map_pkg::SLAVE_SPI),
          $sformatf("each address reaches its own slave (%p)", slave_taken));

    $display("command: dwell table, entry rewrite and range checks");
    ops = '{write_op(ADDRESS_DWELL_TABLE + 16'd20, 32'hcafe_0005), write_op(ADDRESS_DWELL_TABLE + 16'd21, 32'h1234_5678),
            write_op(ADDRESS_DWELL_TABLE + 16'd22, 32'd8 | (32'd7 << 4) | (32'd2 << 9) | (32'd3 << 14)),
            write_op(ADDRESS_DWELL_TABLE + 16'd23, 32'h0003_e8ff),
            write_op(ADDRESS_DWELL_TABLE + 16'd26, 32'd9 | (32'd16 << 9)),
            write_op(ADDRESS_DWELL_TABLE + 16'd26, 32'd1 | (32'd1 << 9)),
            write_op(ADDRESS_DWELL_TABLE + 16'd26, 32'd1 | (32'd17 << 9)),
            write_op(ADDRESS_DWELL_TABLE + 16'd26, 32'd0 | (32'd16 << 9)),
            read_op(ADDRESS_DWELL_TABLE + 16'd20), read_op(ADDRESS_DWELL_TABLE + 16'd22),
            read_op(ADDRESS_DWELL_TABLE + 16'd26), read_op(ADDRESS_DWELL_TABLE + 16'd30),
            read_op(ADDRESS_DWELL_TABLE + 16'd31), read_op(ADDRESS_DWELL_TABLE + 16'd511)};
    // the sequencer asks for entry 5 while the rewrite runs
    fork
      transact(session_a, 16'd3, ops, answer);
      begin
        @(posedge clk_ref iff engine.registers.request_open);
        entry_index <= 7'd5;
        entry_read  <= 1'b1;
        @(posedge clk_ref);
        entry_read  <= 1'b0;
        @(posedge clk_ref iff entry_valid);
        check(engine.registers.request_open == 1'b0, "entry read only between requests");
      end
    join
    expect_executed(answer, 14, "dwell table");
    check(op_status(answer, 4) == OP_VALUE_REFUSED, "q of 9 refused");
    check(op_status(answer, 5) == OP_VALUE_REFUSED, "B of 1 refused");
    check(op_status(answer, 6) == OP_VALUE_REFUSED, "B of 17 refused");
    check(op_status(answer, 7) == OP_OK, "q of 0 and B of 16 taken");
    check(op_data(answer, 8) == 32'hcafe_0005, "table word 0 reads back");
    check(op_data(answer, 9) == (32'd8 | (32'd7 << 4) | (32'd2 << 9) | (32'd3 << 14)), "table word 2 reads back");
    check(op_data(answer, 10) == (32'd16 << 9), "refused writes changed nothing");
    check(op_data(answer, 11) == (32'd5 | (32'd13 << 4) | (32'd16 << 9)), "reset dwell word 2");
    check(op_data(answer, 12) == (32'd40 | (32'd1000 << 8)), "reset dwell word 3");
    check(op_data(answer, 13) == (32'd40 | (32'd1000 << 8)), "last table word");
    check(entry_words[0] == 36'hcafe_0005 && entry_words[1] == 36'h1234_5678 && entry_words[3] == 36'h0003_e8ff,
          "sequencer sees the whole new entry");
    check(request_status(answer) == REQUEST_EXECUTED && answer.u8(13) == 0, "failed operations still execute");

    $display("command: a repeat of last is answered from the cache");
    ops = '{write_op(ADDRESS_SECONDS, 32'd500), read_op(ADDRESS_SECONDS)};
    transact(session_a, 16'd4, ops, answer);
    expect_executed(answer, 2, "seconds write");
    wait_eth(50);
    check(seconds_writes == 1 && seconds_value == 500, "seconds written once");
    transact(session_a, 16'd4, ops, replay);
    expect_executed(replay, 2, "replayed seconds write");
    check(replay.bytes == answer.bytes, "replay is the stored answer");
    wait_eth(50);
    check(seconds_writes == 1, "replay does not write again");

    $display("command: a write followed by another write, then the first retried");
    ops = '{write_op(ADDRESS_CORR_A + 16'd2, 32'd100)};
    transact(session_a, 16'd5, ops, answer);
    ops = '{write_op(ADDRESS_CORR_A + 16'd2, 32'd200)};
    transact(session_a, 16'd6, ops, answer);
    ops = '{write_op(ADDRESS_CORR_A + 16'd2, 32'd100)};
    transact(session_a, 16'd5, ops, answer);
    check(request_status(answer) == REQUEST_RESYNC && answer.u16(14) == 6, "stale number gets resynchronize");
    check(answer.u16(10) == 0 && answer.bytes.size() == 16, "resynchronize has no operations");
    check(corr_c == 16'sd200, "stale write not applied");

    $display("command: a future number is refused");
    ops = '{write_op(ADDRESS_CORR_A + 16'd2, 32'd300)};
    transact(session_a, 16'd8, ops, answer);
    check(request_status(answer) == REQUEST_RESYNC && answer.u16(14) == 6, "future number gets resynchronize");
    transact(session_a, 16'd0, ops, answer);
    check(request_status(answer) == REQUEST_RESYNC, "number 0 gets resynchronize");
    check(corr_c == 16'sd200, "refused writes not applied");
    ops = '{read_op(ADDRESS_REQUESTS_REFUSED)};
    transact(session_a, 16'd7, ops, answer);
    expect_executed(answer, 1, "refusal count");
    check(op_data(answer, 0) == 4, "closed and resynchronize answers counted");

    $display("command: malformed requests use no number");
    ops = '{read_op(ADDRESS_DEVICE_ID)};
    send(request_datagram(session_a, 16'd8, ops), 25);
    receive(answer);
    check(request_status(answer) == REQUEST_MALFORMED && answer.u16(10) == 0, "length mismatch is malformed");
    begin
      bytes_t d;
      ops = '{read_op(ADDRESS_DEVICE_ID), read_op(ADDRESS_DEVICE_ID)};
      d = request_datagram(session_a, 16'd8, ops);
      d[24] = 8'd2;
      send(d);
      receive(answer);
      check(request_status(answer) == REQUEST_MALFORMED, "kind 2 is malformed");
      ops.delete();
      d = request_datagram(session_a, 16'd8, ops);
      send(d);
      receive(answer);
      check(request_status(answer) == REQUEST_MALFORMED, "no operations is malformed");
      ops = '{read_op(ADDRESS_DEVICE_ID)};
      d = request_datagram(session_a, 16'd8, ops);
      d[0] = 8'h54;
      send(d);
      d = request_datagram(session_a, 16'd8, ops);
      d[3] = 8'h20;
      send(d);
      wait_eth(400);
      check(answers.size() == 0 && answer_open == 1'b0, "bad magic and unknown type get no answer");
    end
    begin
      operation_t many[$];
      for (int k = 0; k < 65; k++) many.push_back(read_op(ADDRESS_DEVICE_ID));
      transact(session_a, 16'd8, many, answer);
      check(request_status(answer) == REQUEST_MALFORMED, "65 operations is malformed");
      many.pop_back();
      transact(session_a, 16'd8, many, answer);
      expect_executed(answer, 64, "64 operations");
      check(op_data(answer, 63) == 32'h5353_0001 && answer.bytes.size() == 528, "last of 64 operations");
    end

    $display("command: addresses apply after the answer has left");
    ops = '{write_op(ADDRESS_HOST_IP, 32'h0a00_0007), write_op(ADDRESS_DEVICE_PORT, 32'd6000),
            write_op(ADDRESS_HOST_MAC_HIGH, 32'h0000_0012), write_op(ADDRESS_HOST_MAC_LOW, 32'h3456_789a),
            read_op(ADDRESS_HOST_IP), read_op(ADDRESS_DEVICE_IP), read_op(ADDRESS_HOST_PORT)};
    count_before = answer_started;
    fork
      transact(session_a, 16'd9, ops, answer);
      begin
        @(posedge clk_eth iff answer_started > count_before);
        check(host_ip == 32'hc0a8_3201 && device_port == 16'd5000, "addresses unchanged while the answer leaves");
      end
    join
    wait (!answer_open);
    wait_eth(5);
    check(host_ip == 32'h0a00_0007 && device_port == 16'd6000 && host_mac == 48'h0012_3456_789a,
          "addresses changed after the answer");
    check(op_data(answer, 4) == 32'h0a00_0007 && op_data(answer, 5) == 32'hc0a8_3202 && op_data(answer, 6) == 5001,
          "addresses read back");

    $display("command: reset request and its retry");
    ops = '{write_op(ADDRESS_RESET_CONTROL, 32'd7)};
    transact(session_a, 16'd10, ops, answer);
    expect_executed(answer, 1, "reset request");
    transact(session_a, 16'd10, ops, replay);
    expect_executed(replay, 1, "reset retry");
    ops = '{read_op(ADDRESS_DATAPATH_STATUS), read_op(ADDRESS_DROPOUTS), read_op(ADDRESS_DEVICE_ID)};
    transact(session_a, 16'd11, ops, answer);
    check(datapath_resets == 1 && tx_resets == 1 && rx_resets == 1,
          "exactly one datapath, one transmit and one receive reset");
    check(op_status(answer, 0) == OP_DOMAIN_IN_RESET && op_data(answer, 0) == 0,
          "datapath register during the requested reset");
    check(op_status(answer, 1) == OP_OK && op_status(answer, 2) == OP_OK, "clk_ref registers stay accessible");
    check(request_status(answer) == REQUEST_EXECUTED && answer.u8(13) == 0, "failed access still executes");
    transact(session_a, 16'd11, ops, replay);
    check(op_status(replay, 0) == OP_DOMAIN_IN_RESET, "retry gets the same failure");
    wait (!datapath_hold);
    @(posedge clk_ref);
    ops = '{read_op(ADDRESS_DATAPATH_STATUS)};
    transact(session_a, 16'd12, ops, answer);
    check(op_status(answer, 0) == OP_OK && op_data(answer, 0) == 32'h00a5_0001, "datapath register after the reset");
    ops = '{read_op(ADDRESS_DATAPATH_STATUS), read_op(ADDRESS_DROPOUTS), read_op(ADDRESS_DEVICE_ID)};
    transact(session_a, 16'd11, ops, replay);
    check(request_status(replay) == REQUEST_RESYNC, "old failure not replayed after the next number");

    $display("command: M1, a failed read whose answer is lost and whose session is replaced");
    adc_running = 1'b0;
    wait (clock_lost);
    ops = '{read_op(ADDRESS_DATAPATH_STATUS)};
    transact(session_a, 16'd13, ops, answer);
    check(op_status(answer, 0) == OP_DOMAIN_IN_RESET, "datapath register during a dropout");
    open_session(32'h2222_0001, session_b, refused);
    check(session_b == session_a + 1 && refused == 0, "second host opens a new session");
    transact(session_a, 16'd13, ops, answer);
    check(request_status(answer) == REQUEST_CLOSED && answer.u16(14) == 13, "retry closed with its final number");
    check(answer.u8(13) == 0, "closed answer reports the final request failed");
    adc_running = 1'b1;
    wait (!datapath_hold);
    ops = '{read_op(ADDRESS_DROPOUTS)};
    transact(session_b, 16'd1, ops, answer);
    expect_executed(answer, 1, "second host");
    check(op_data(answer, 0) == 1, "one dropout counted");

    $display("command: two hosts");
    ops = '{write_op(ADDRESS_SECONDS, 32'd900)};
    count_before = seconds_writes;
    transact(session_b, 16'd2, ops, answer);
    transact(session_a, 16'd14, ops, answer);
    check(request_status(answer) == REQUEST_CLOSED && answer.u16(14) == 13, "first host closed");
    open_session(32'h1111_0002, session_c, refused);
    check(session_c == session_b + 1 && refused == 0, "first host reopens and wins");
    transact(session_b, 16'd2, ops, answer);
    check(request_status(answer) == REQUEST_CLOSED && answer.u16(14) == 2 && answer.u8(13) == 1,
          "second host learns its last request succeeded");
    wait_eth(50);
    check(seconds_writes == count_before + 1, "closed requests run nothing");
    open_session(32'h2222_0001, session_old, refused);
    check(refused == 1 && session_old == 0, "delayed open of a replaced session is refused");
    open_session(32'h1111_0002, session_old, refused);
    check(refused == 0 && session_old == session_c, "open of the current session still answered");

    $display("command: M2, an early retry after the next request has run");
    ops = '{write_op(ADDRESS_SECONDS, 32'd77)};
    count_before = seconds_writes;
    send(request_datagram(session_c, 16'd1, ops));
    send(request_datagram(session_c, 16'd1, ops));
    receive(answer);
    receive(replay);
    expect_executed(answer, 1, "write");
    expect_executed(replay, 1, "early retry");
    transact(session_c, 16'd2, '{read_op(ADDRESS_SECONDS)}, answer);
    expect_executed(answer, 1, "read after the write");
    transact(session_c, 16'd1, ops, answer);
    check(request_status(answer) == REQUEST_RESYNC && answer.u16(14) == 2, "delayed retry refused");
    wait_eth(50);
    check(seconds_writes == count_before + 1, "write applied once");

    $display("command: M3, a restarted host and the old answer of number 1");
    open_session(32'h1111_0003, session_a, refused);
    check(session_a == session_c + 1, "restarted host gets a new session");
    count_before = seconds_writes;
    transact(session_a, 16'd1, ops, answer);
    expect_executed(answer, 1, "first request of the restarted host");
    check(answer.u32(4) == session_a, "its answer names the new session");
    wait_eth(50);
    check(seconds_writes == count_before + 1, "first request of the restarted host runs");
    transact(session_c, 16'd1, ops, answer);
    check(request_status(answer) == REQUEST_CLOSED && answer.u16(14) == 2, "old incarnation closed");
    count_before = answer_started;

    $display("command: an answer held through a clk_eth reset, then its retry");
    ops = '{read_op(ADDRESS_REPORTS_SENT), read_op(ADDRESS_DEVICE_ID)};
    wait (!answer_open);
    eth_in_reset = 1'b1;
    send(request_datagram(session_a, 16'd2, ops));
    wait_eth(600);
    check(answers.size() == 0 && answer_started == count_before, "no answer leaves during the clk_eth reset");
    eth_in_reset = 1'b0;
    receive(answer);
    expect_executed(answer, 2, "answer after the clk_eth reset");
    check(op_status(answer, 0) == OP_DOMAIN_IN_RESET && op_status(answer, 1) == OP_OK,
          "clk_eth counter refused during the clk_eth reset");
    transact(session_a, 16'd2, ops, answer);
    expect_executed(answer, 2, "retry after the clk_eth reset");
    check(op_status(answer, 0) == OP_DOMAIN_IN_RESET && op_status(answer, 1) == OP_OK,
          "retry answered from the cache");

    $display("command: sessions older than the table");
    for (int k = 0; k < 4; k++) open_session(32'h3333_0000 + k, session_old, refused);
    transact(session_b, 16'd3, '{read_op(ADDRESS_DEVICE_ID)}, answer);
    check(request_status(answer) == REQUEST_CLOSED && answer.u8(13) == 2 && answer.u16(14) == 0,
          "session older than the table has an unknown final number");
    transact(session_old - 3, 16'd1, '{read_op(ADDRESS_DEVICE_ID)}, answer);
    check(request_status(answer) == REQUEST_CLOSED && answer.u8(13) == 0 && answer.u16(14) == 0,
          "oldest kept session closed with no request");
    transact(session_old + 1, 16'd1, '{read_op(ADDRESS_DEVICE_ID)}, answer);
    check(request_status(answer) == REQUEST_CLOSED && answer.u8(13) == 2, "session not yet opened is closed");

    $display("command: F4, the current session number with another nonce");
    open_session(32'h4444_0001, session_a, refused);
    ops = '{write_op(ADDRESS_SECONDS, 32'd4444)};
    count_before = seconds_writes;
    transact(session_a, 16'd1, ops, answer, {1'b0, 32'h4444_0002});
    check(request_status(answer) == REQUEST_CLOSED && answer.u8(13) == 2 && answer.u16(14) == 0,
          "another nonce is closed with the final number unknown");
    transact(session_a, 16'd1, ops, answer, {1'b0, 32'h0000_0000});
    check(request_status(answer) == REQUEST_CLOSED && answer.u8(13) == 2, "a zero nonce is closed");
    wait_eth(50);
    check(seconds_writes == count_before, "a request with another nonce runs nothing");
    transact(session_a, 16'd1, ops, answer);
    expect_executed(answer, 1, "the same number with the session's nonce");
    transact(session_a, 16'd1, ops, replay, {1'b0, 32'h4444_0003});
    check(request_status(replay) == REQUEST_CLOSED && replay.u8(13) == 2, "a replay needs the nonce too");
    wait_eth(50);
    check(seconds_writes == count_before + 1, "the write ran once");
    session_old = session_a;
    open_session(32'h4444_0004, session_b, refused);
    transact(session_old, 16'd1, ops, answer, {1'b0, 32'h5555_0001});
    check(request_status(answer) == REQUEST_CLOSED && answer.u8(13) == 2 && answer.u16(14) == 0,
          "a replaced session with another nonce learns no final number");
    transact(session_old, 16'd1, ops, answer);
    check(request_status(answer) == REQUEST_CLOSED && answer.u8(13) == 1 && answer.u16(14) == 1,
          "its own nonce still gets the final number");

    $display("command: sequence number wrap, 65535 then 1");
    begin
      logic [SESSIONS_TB-1:0][15:0] last_numbers;
      last_numbers = engine.table_last;
      last_numbers[0] = 16'd65534;
      force engine.table_last = last_numbers;
      @(posedge clk_eth);
      release engine.table_last;
    end
    ops = '{read_op(ADDRESS_DEVICE_ID)};
    transact(session_b, 16'd65535, ops, answer);
    expect_executed(answer, 1, "number 65535");
    transact(session_b, 16'd65535, ops, replay);
    check(replay.bytes == answer.bytes, "65535 replayed from the cache");
    transact(session_b, 16'd0, ops, answer);
    check(request_status(answer) == REQUEST_RESYNC && answer.u16(14) == 65535, "0 is never the next number");
    transact(session_b, 16'd1, ops, answer);
    expect_executed(answer, 1, "number 1 after 65535");
    transact(session_b, 16'd65535, ops, answer);
    check(request_status(answer) == REQUEST_RESYNC && answer.u16(14) == 1, "65535 is stale after the wrap");
    transact(session_b, 16'd2, ops, answer);
    expect_executed(answer, 1, "number 2 after the wrap");

    $display("command: session counter wrap, and a host from before a restart");
    force engine.sessions = 32'hffff_fffe;
    @(posedge clk_eth);
    release engine.sessions;
    wait_eth(4);
    open_session(32'h6666_0001, session_a, refused);
    check(session_a == 32'hffff_ffff && refused == 0, "session 2^32 - 1");
    open_session(32'h6666_0002, session_b, refused);
    check(session_b == 1 && refused == 0, "the counter wraps to 1, never 0");
    ops = '{write_op(ADDRESS_SECONDS, 32'd6666)};
    count_before = seconds_writes;
    transact(32'd1, 16'd1, ops, answer, {1'b0, 32'h1111_0001});
    check(request_status(answer) == REQUEST_CLOSED && answer.u8(13) == 2,
          "session 1 of the power-up host is closed in the new session 1");
    wait_eth(50);
    check(seconds_writes == count_before, "the old host's request runs nothing");
    transact(session_b, 16'd1, ops, answer);
    expect_executed(answer, 1, "the new session 1 runs its first request");
    transact(session_a, 16'd1, '{read_op(ADDRESS_DEVICE_ID)}, answer);
    check(request_status(answer) == REQUEST_CLOSED && answer.u8(13) == 0 && answer.u16(14) == 0,
          "session 2^32 - 1 is closed with no request");

    $display("command: transmit and receive frame-pipeline resets alone");
    transact(session_b, 16'd2, '{write_op(ADDRESS_RESET_CONTROL, 32'd2)}, answer);
    expect_executed(answer, 1, "transmit reset");
    wait (!answer_open);
    wait_eth(10);
    check(tx_resets == 2 && rx_resets == 1 && datapath_resets == 1, "bit 1 resets only the transmit pipeline");
    transact(session_b, 16'd3, '{write_op(ADDRESS_RESET_CONTROL, 32'd4)}, answer);
    expect_executed(answer, 1, "receive reset");
    wait (!answer_open);
    wait_eth(10);
    check(tx_resets == 2 && rx_resets == 2 && datapath_resets == 1, "bit 2 resets only the receive pipeline");
    transact(session_b, 16'd3, '{write_op(ADDRESS_RESET_CONTROL, 32'd4)}, replay);
    wait (!answer_open);
    wait_eth(10);
    check(replay.bytes == answer.bytes && rx_resets == 2, "the retry resets nothing");

    $display("command: %0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) $display("command: PASS");
    $finish;
  end

  // give up on a hang
  initial begin
    #50ms;
    check(1'b0, "time-out after 50 ms");
    $display("command: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
