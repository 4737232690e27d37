// Snapshot smoke testbench
`timescale 1ns / 1ps

module tb_snapshot_smoke;
  import scanner_pkg::*;
  import command_pkg::*;

  localparam string NAME = "snapshot_smoke";

  localparam logic [15:0] SNAP_CONTROL        = 16'h0060;
  localparam logic [15:0] SNAP_TRIGGER_SOURCE = 16'h0061;
  localparam logic [15:0] SNAP_POST_COUNT     = 16'h0062;
  localparam logic [15:0] SNAP_STATUS         = 16'h0063;
  localparam logic [15:0] SNAP_STOP_ADDRESS   = 16'h0064;
  localparam logic [15:0] SNAP_READ_START     = 16'h0065;
  localparam logic [15:0] SNAP_READ_COUNT     = 16'h0066;
  localparam logic [15:0] SNAP_READ_GO        = 16'h0067;

  localparam int POST_WORDS = 100;
  localparam int READ_WORDS = 300;

  // clocks
  // clk_dp and clk_sram stop while the ADC clock is lost, as PLL A does
  logic clk_dp = 1'b0, clk_sram = 1'b0, clk_ref = 1'b0, clk_eth = 1'b0;
  logic pll_running = 1'b1;

  always #5.208 clk_dp   = pll_running ? !clk_dp : clk_dp;
  always #7.8125 clk_sram = pll_running ? !clk_sram : clk_sram;
  always #20.0 clk_ref  = !clk_ref;
  always #4.0 clk_eth  = !clk_eth;

  logic rst_dp = 1'b1, rst_sram = 1'b1, rst_ref = 1'b1, rst_eth = 1'b1;
  logic datapath_hold = 1'b1, clock_lost = 1'b0, retune = 1'b0;

  // design under test
  logic        sample_valid = 1'b0, sample_gap = 1'b0;
  adc_sample_t sample;

  wire  [35:0] sram_dq;
  logic [20:0] sram_a;
  logic        sram_clk, sram_ce_n, sram_we_n, sram_oe_n, sram_adv_ld, sram_cke_n, sram_zz;
  logic [3:0]  sram_bw_n;

  logic        reg_request_valid = 1'b0;
  bus_kind_t   reg_request_kind = BUS_READ;
  logic [15:0] reg_request_address = '0;
  logic [31:0] reg_request_data = '0;
  logic        reg_answer_valid;
  op_status_t  reg_answer_status;
  logic [31:0] reg_answer_data;

  logic        snap_valid, snap_last, snap_ready = 1'b1;
  logic [7:0]  snap_data;
  logic [15:0] snap_length;

  snapshot dut (.*);

  int sram_errors, sram_writes, sram_reads;

  sram_standin sram (
    .sram_clk    (sram_clk),
    .sram_a      (sram_a),
    .sram_dq     (sram_dq),
    .sram_ce_n   (sram_ce_n),
    .sram_we_n   (sram_we_n),
    .sram_oe_n   (sram_oe_n),
    .sram_adv_ld (sram_adv_ld),
    .sram_bw_n   (sram_bw_n),
    .sram_cke_n  (sram_cke_n),
    .sram_zz     (sram_zz),
    .errors      (sram_errors),
    .writes      (sram_writes),
    .reads       (sram_reads)
  );

  // count checks
  int checks = 0, failures = 0, max_errors = 20;
  bit plant = 1'b0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      $display("%s: FAIL at %0t: %s", NAME, $time, what);
      if (failures >= max_errors) finish();
    end
  endtask

  task automatic finish();
    failures += sram_errors;
    $display("%s: %0d checks passed, %0d failed", NAME, checks - failures + sram_errors, failures);
    if (failures == 0 && checks > 0) begin
      $display("%s: PASS", NAME);
      $finish;
    end else begin
      $display("%s: FAIL", NAME);
      $fatal(1, "%s: failed", NAME);
    end
  endtask

  // Send one ADC sample every third clk_dp cycle. I counts up and Q is its
  // complement, so every word tells where it belongs.
  logic [13:0] next_i = '0;
  logic        pps_request = 1'b0;
  int          phase = 0;

  always @(posedge clk_dp) begin
    sample_valid <= 1'b0;
    phase = (phase + 1) % 3;
    if (!rst_dp && phase == 0) begin
      sample_valid <= 1'b1;
      sample.i     <= next_i;
      sample.q     <= ~next_i;
      sample.pps   <= pps_request;
      pps_request  <= 1'b0;
      next_i       <= next_i + 1'b1;
    end
  end

  // one register request and its answer
  task automatic access(input bus_kind_t kind, input logic [15:0] address, input logic [31:0] data,
                        output op_status_t status, output logic [31:0] value);
    int waited = 0;
    @(posedge clk_ref);
    #1ns;
    reg_request_valid   = 1'b1;
    reg_request_kind    = kind;
    reg_request_address = address;
    reg_request_data    = data;
    @(posedge clk_ref);
    #1ns;
    reg_request_valid = 1'b0;
    while (!reg_answer_valid) begin
      @(posedge clk_ref);
      if (++waited > 1000) begin
        check(1'b0, $sformatf("no answer to a request for %h", address));
        finish();
      end
    end
    status = reg_answer_status;
    value  = reg_answer_data;
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input op_status_t want);
    op_status_t  status;
    logic [31:0] value;
    access(BUS_WRITE, address, data, status, value);
    check(status == want, $sformatf("write %h to %h answered %s, expected %s", data, address, status.name(), want.name()));
  endtask

  task automatic read_expect(input logic [15:0] address, input op_status_t want, output logic [31:0] value);
    op_status_t status;
    access(BUS_READ, address, 32'd0, status, value);
    check(status == want, $sformatf("read of %h answered %s, expected %s", address, status.name(), want.name()));
  endtask

  // collect readback payloads
  byte unsigned payload [$];
  byte unsigned packets [$][$];
  int           lengths [$];

  always @(posedge clk_eth) begin
    if (snap_valid && snap_ready) begin
      if (payload.size() == 0) lengths.push_back(int'(snap_length));
      payload.push_back(snap_data);
      if (snap_last) begin
        packets.push_back(payload);
        payload = {};
      end
    end
  end

  // Check one readback: headers, word count and every word against the
  // stand-in SRAM and against the sample sequence. The I sequence may
  // restart once, at the word that carries the dropout flag.
  task automatic check_readback(input int start, input int count, input int trigger_index,
                                input int pps_index, input int gap_index);
    int expected_packets = (count + 255) / 256;
    int word = 0, base = 0;
    logic [13:0] first_i;
    check(packets.size() == expected_packets,
          $sformatf("%0d readback packets, expected %0d", packets.size(), expected_packets));
    for (int p = 0; p < packets.size(); p++) begin
      int words = count - 256 * p < 256 ? count - 256 * p : 256;
      int address = (start + 256 * p) % (1 << 21);
      check(packets[p].size() == 16 + 5 * words && lengths[p] == 16 + 5 * words,
            $sformatf("packet %0d has %0d bytes and length %0d, expected %0d", p, packets[p].size(), lengths[p], 16 + 5 * words));
      check(packets[p][0] == 8'h53 && packets[p][1] == 8'h53 && packets[p][2] == 8'h01 && packets[p][3] == 8'h05,
            $sformatf("packet %0d starts %h %h %h %h", p, packets[p][0], packets[p][1], packets[p][2], packets[p][3]));
      check({packets[p][4], packets[p][5], packets[p][6], packets[p][7]} == 32'd0, "sequence field not zero");
      check({packets[p][8], packets[p][9], packets[p][10], packets[p][11]} == 32'(address),
            $sformatf("packet %0d address field %h, expected %h", p,
                      {packets[p][8], packets[p][9], packets[p][10], packets[p][11]}, address));
      check({packets[p][12], packets[p][13]} == 16'(words), $sformatf("packet %0d word count field", p));
      check({packets[p][14], packets[p][15]} == 16'(p == expected_packets - 1),
            $sformatf("packet %0d last flag %h", p, {packets[p][14], packets[p][15]}));
      for (int w = 0; w < words && 16 + 5 * w + 4 < packets[p].size(); w++) begin
        logic [39:0] bytes40;
        logic [35:0] value, stored;
        logic [13:0] want_i;
        for (int b = 0; b < 5; b++) bytes40 = {bytes40[31:0], packets[p][16 + 5 * w + b]};
        value  = bytes40[35:0];
        stored = sram.peek(21'((address + w) % (1 << 21)));
        if (word == 0 || word == gap_index) begin
          first_i = value[35:22];
          base    = word;
        end
        want_i = first_i + 14'(word - base) + 14'(plant && word == 7);
        check(bytes40[39:36] == 4'd0 && value == stored,
              $sformatf("word %0d at %h read back %h, the SRAM holds %h", word, address + w, value, stored));
        check(value[35:22] == want_i && value[21:8] == ~want_i,
              $sformatf("word %0d holds I %h Q %h, expected I %h", word, value[35:22], value[21:8], want_i));
        check(value[7] == (word == gap_index) && value[6] == (word == trigger_index)
              && value[5] == (word == pps_index) && value[4:0] == 5'd0,
              $sformatf("word %0d flags %b, expected dropout %0d, trigger %0d, 1PPS %0d", word, value[7:0],
                        gap_index, trigger_index, pps_index));
        word++;
      end
    end
    check(word == count, $sformatf("%0d words read back, expected %0d", word, count));
    packets = {};
    lengths = {};
  endtask

  // read back the last words before the stop address
  task automatic read_back(input int count, input int trigger_index, input int pps_index, input int gap_index);
    logic [31:0] stop;
    read_expect(SNAP_STOP_ADDRESS, OP_OK, stop);
    write_expect(SNAP_READ_START, (int'(stop) - count) & 32'h1f_ffff, OP_OK);
    write_expect(SNAP_READ_COUNT, count, OP_OK);
    write_expect(SNAP_READ_GO, 32'd1, OP_OK);
    wait_state(0, "stopped after the readback");
    #40us;
    check_readback((int'(stop) - count) & 32'h1f_ffff, count, trigger_index, pps_index, gap_index);
  endtask

  // hold the datapath reset for a while, optionally as a clock loss
  task automatic datapath_reset(input bit loss, input time length);
    @(posedge clk_ref);
    datapath_hold = 1'b1;
    clock_lost    = loss;
    rst_dp        = 1'b1;
    rst_sram      = 1'b1;
    if (loss) begin
      #100ns;
      pll_running = 1'b0;
    end
    #length;
    pll_running = 1'b1;
    @(posedge clk_ref);
    clock_lost = 1'b0;
    #5us;
    @(posedge clk_ref);
    datapath_hold = 1'b0;
    repeat (2) @(posedge clk_sram);
    rst_sram = 1'b0;
    repeat (2) @(posedge clk_dp);
    rst_dp = 1'b0;
  endtask

  // wait for the ring to reach a state
  task automatic wait_state(input int want, input string what);
    logic [31:0] status;
    for (int tries = 0; tries < 200; tries++) begin
      read_expect(SNAP_STATUS, OP_OK, status);
      if (status[2:0] == 3'(want)) return;
      #1us;
    end
    check(1'b0, $sformatf("the ring never reached %s", what));
  endtask

  logic [31:0] value;
  int          stop_address, start;

  initial begin
    void'($value$plusargs("max_errors=%d", max_errors));
    plant = $test$plusargs("plant");
    if (plant) $display("%s: planting a wrong expected sample in word 7", NAME);

    // leave reset
    $display("%s: reset", NAME);
    #200ns;
    rst_ref = 1'b0;
    rst_eth = 1'b0;
    #1us;
    read_expect(SNAP_STATUS, OP_DOMAIN_IN_RESET, value);
    read_expect(SNAP_POST_COUNT, OP_OK, value);
    check(value == 32'd1048576, $sformatf("SNAP_POST_COUNT resets to %0d", value));
    read_expect(SNAP_TRIGGER_SOURCE, OP_OK, value);
    check(value == 32'b101, $sformatf("SNAP_TRIGGER_SOURCE resets to %b", value));
    datapath_hold = 1'b0;
    @(posedge clk_sram);
    rst_sram = 1'b0;
    @(posedge clk_dp);
    rst_dp = 1'b0;
    read_expect(SNAP_STATUS, OP_OK, value);
    check(value == 32'd0, $sformatf("SNAP_STATUS after reset %h", value));

    // settings in clk_ref
    $display("%s: settings", NAME);
    write_expect(SNAP_POST_COUNT, POST_WORDS, OP_OK);
    write_expect(SNAP_TRIGGER_SOURCE, 32'b001, OP_OK);
    write_expect(SNAP_READ_COUNT, 32'h0020_0001, OP_VALUE_REFUSED);
    write_expect(SNAP_STATUS, 32'd0, OP_NO_REGISTER);

    // run the ring, refuse a readback, then trigger it
    $display("%s: arm and run the ring", NAME);
    write_expect(SNAP_CONTROL, 32'd1, OP_OK);
    read_expect(SNAP_STATUS, OP_OK, value);
    check(value[2:0] == 3'd1, $sformatf("state %0d after arm, expected running", value[2:0]));
    #60us;
    write_expect(SNAP_READ_GO, 32'd1, OP_BUSY);
    write_expect(SNAP_CONTROL, 32'd1, OP_BUSY);
    $display("%s: register trigger", NAME);
    write_expect(SNAP_CONTROL, 32'd2, OP_OK);
    wait_state(0, "stopped");
    read_expect(SNAP_STATUS, OP_OK, value);
    check(value[5:3] == 3'b001, $sformatf("trigger cause %b, expected register", value[5:3]));
    read_expect(SNAP_STOP_ADDRESS, OP_OK, value);
    stop_address = int'(value);
    $display("%s: stop address %0d after %0d SRAM writes", NAME, stop_address, sram_writes);
    check(stop_address == sram_writes, $sformatf("stop address %0d, %0d words written", stop_address, sram_writes));
    check(stop_address > READ_WORDS, "too few words written");

    // read back the end of the record
    $display("%s: read back %0d words", NAME, READ_WORDS);
    start = stop_address - READ_WORDS;
    write_expect(SNAP_READ_START, start, OP_OK);
    write_expect(SNAP_READ_COUNT, READ_WORDS, OP_OK);
    write_expect(SNAP_READ_GO, 32'd1, OP_OK);
    write_expect(SNAP_CONTROL, 32'd1, OP_BUSY);
    wait_state(0, "stopped after the readback");
    #20us;
    check_readback(start, READ_WORDS, READ_WORDS - POST_WORDS, -1, -1);

    // a datapath hold refuses the clk_sram registers only
    $display("%s: datapath hold", NAME);
    datapath_hold = 1'b1;
    read_expect(SNAP_STOP_ADDRESS, OP_DOMAIN_IN_RESET, value);
    write_expect(SNAP_CONTROL, 32'd1, OP_DOMAIN_IN_RESET);
    read_expect(SNAP_READ_START, OP_OK, value);
    check(value == 32'(start), "SNAP_READ_START lost its value");
    datapath_hold = 1'b0;
    read_expect(SNAP_STATUS, OP_OK, value);
    check(value[2:0] == 3'd0, "the ring left the stopped state during the hold");

    // 1PPS trigger, 50 words after the edge
    $display("%s: 1PPS trigger", NAME);
    write_expect(SNAP_TRIGGER_SOURCE, 32'b010, OP_OK);
    write_expect(SNAP_POST_COUNT, 50, OP_OK);
    write_expect(SNAP_CONTROL, 32'd1, OP_OK);
    #20us;
    write_expect(SNAP_CONTROL, 32'd2, OP_OK);
    read_expect(SNAP_STATUS, OP_OK, value);
    check(value[2:0] == 3'd1, "a register trigger stopped the ring with its source disabled");
    pps_request = 1'b1;
    wait_state(0, "stopped after the 1PPS edge");
    read_expect(SNAP_STATUS, OP_OK, value);
    check(value[5:3] == 3'b010, $sformatf("trigger cause %b, expected 1PPS", value[5:3]));
    read_back(200, 150, 150, -1);

    // a register-requested reset pauses the ring, and it goes on with a dropout
    $display("%s: datapath reset while the ring runs", NAME);
    write_expect(SNAP_TRIGGER_SOURCE, 32'b101, OP_OK);
    write_expect(SNAP_POST_COUNT, 300, OP_OK);
    write_expect(SNAP_CONTROL, 32'd1, OP_OK);
    #20us;
    datapath_reset(1'b0, 10us);
    read_expect(SNAP_STATUS, OP_OK, value);
    check(value[2:0] == 3'd1, $sformatf("state %0d after the reset, expected running", value[2:0]));
    #2us;
    write_expect(SNAP_CONTROL, 32'd2, OP_OK);
    wait_state(0, "stopped after the trigger");
    read_expect(SNAP_STATUS, OP_OK, value);
    check(value[5:3] == 3'b001, $sformatf("trigger cause %b, expected register", value[5:3]));
    begin
      int gap = -1;
      logic [31:0] stop;
      read_expect(SNAP_STOP_ADDRESS, OP_OK, stop);
      // find the dropout word among the last 600
      for (int k = 0; k < 600; k++)
        if (sram.peek(21'(int'(stop) - 600 + k)) & 36'h80) gap = k;
      check(gap > 0, "no word carries the dropout flag after the reset");
      read_back(600, 300, -1, gap);
    end

    // a clock loss with its trigger enabled stops the ring with no more words
    $display("%s: clock loss", NAME);
    write_expect(SNAP_CONTROL, 32'd1, OP_OK);
    #20us;
    datapath_reset(1'b1, 20us);
    read_expect(SNAP_STATUS, OP_OK, value);
    check(value[2:0] == 3'd0 && value[5:3] == 3'b100,
          $sformatf("status %h after the clock loss, expected stopped by clock loss", value));
    read_expect(SNAP_STOP_ADDRESS, OP_OK, value);
    check(int'(value) == sram_writes % (1 << 21),
          $sformatf("stop address %0d after %0d writes", value, sram_writes));
    read_back(100, -1, -1, -1);

    $display("%s: %0d SRAM writes, %0d SRAM reads", NAME, sram_writes, sram_reads);
    finish();
  end

  // give up on a hung run
  initial begin
    #20ms;
    check(1'b0, "timeout");
    finish();
  end

endmodule
