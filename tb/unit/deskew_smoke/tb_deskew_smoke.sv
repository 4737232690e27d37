`timescale 1ns/1ps
// Deskew smoke testbench
module tb_deskew_smoke
  import scanner_pkg::*;
  import command_pkg::*;
#(
  parameter int CHECK_CYCLES = 128
);

  // Lane 3 changes from I to Q 1.012 ns before the falling edge, so it
  // passes codes 0 to 40. Lane 9 changes 2.012 ns before the rising edge
  // and passes codes 81 to 127. Lane 13 is stuck low and has no eye.
  localparam int EARLY_LANE    = 3;
  localparam int LATE_LANE     = 9;
  localparam int DEAD_LANE     = 13;
  localparam int FIRST_EDGE    = 40_000;
  localparam int HALF_PS       = 15_625;
  localparam int REGISTER_CODE = 5;

  function automatic int lane_shift(int lane);
    if (lane == EARLY_LANE) return 7_812 - 1_012;
    if (lane == LATE_LANE)  return -7_813 - 2_012;
    return 0;
  endfunction

  function automatic logic [6:0] centre(int lane);
    if (lane == EARLY_LANE) return 7'd20;
    if (lane == LATE_LANE)  return 7'd104;
    return 7'd63;
  endfunction

  // clocks, the ADC clock exact in picoseconds
  logic clk_ref = 1'b0, clk_adc = 1'b0, clk_dp = 1'b0;

  always #20 clk_ref = ~clk_ref;
  always #5.208 clk_dp = ~clk_dp;

  initial begin
    #(FIRST_EDGE * 1ps);
    forever begin
      clk_adc = 1'b1;
      #(HALF_PS * 1ps);
      clk_adc = 1'b0;
      #(HALF_PS * 1ps);
    end
  end

  // count the checks
  int  passed = 0, failed = 0;
  bit  plant_code, plant_leak;
  string phase = "power-up";

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("deskew_smoke: FAIL at %0d ns in %s: %s", $time, phase, what);
    end
  endtask

  // ADC: normal data or the test pattern, one slot per clock edge
  logic pattern_on = 1'b0;
  logic [13:0] lane_data;

  function automatic logic [13:0] normal_i(int cycle);
    return 14'((cycle * 37) & 16'h1fff);
  endfunction

  function automatic logic [13:0] normal_q(logic [13:0] i);
    return 14'((i * 5 + 14'h1111) & 16'h1fff);
  endfunction

  function automatic logic slot_bit(int lane, int slot, logic pattern);
    int          cycle = slot / 2;
    logic [13:0] i, q;
    if (lane == DEAD_LANE) return 1'b0;
    if (pattern) begin
      i = cycle % 2 == 0 ? 14'h2aaa : 14'h1555;
      q = ~i;
    end else begin
      i = normal_i(cycle);
      q = normal_q(i);
    end
    return slot % 2 == 0 ? i[lane] : q[lane];
  endfunction

  // drive each lane with its own skew
  for (genvar lane = 0; lane < 14; lane++) begin : g_adc
    initial begin
      int slot = 0;
      lane_data[lane] = 1'b0;
      #((FIRST_EDGE - 7_812 + lane_shift(lane)) * 1ps);
      forever begin
        lane_data[lane] = slot_bit(lane, slot, pattern_on);
        slot++;
        #(HALF_PS * 1ps);
      end
    end
  end

  // resets as the top level makes them
  logic power_up = 1'b1, datapath_hold = 1'b1, dp_alone = 1'b0;
  logic rst_ref, rst_adc, rst_dp;

  reset_sync reset_ref (.clk(clk_ref), .rst_in(power_up),                 .rst_out(rst_ref));
  reset_sync reset_adc (.clk(clk_adc), .rst_in(datapath_hold),            .rst_out(rst_adc));
  reset_sync reset_dp  (.clk(clk_dp),  .rst_in(datapath_hold || dp_alone), .rst_out(rst_dp));

  // register file copy of the codes
  logic [LANES-1:0][6:0] deskew_codes;
  logic [LANES-1:0][6:0] deskew_trained;
  logic                  deskew_write;
  int                    write_backs = 0;

  initial deskew_codes = {LANES{7'(REGISTER_CODE)}};

  always @(posedge clk_ref)
    if (deskew_write) begin
      deskew_codes <= deskew_trained;
      write_backs++;
    end

  // device under test
  logic        reg_request_valid = 1'b0;
  bus_kind_t   reg_request_kind = BUS_READ;
  logic [15:0] reg_request_address = '0;
  logic [31:0] reg_request_data = '0;
  logic        reg_answer_valid;
  op_status_t  reg_answer_status;
  logic [31:0] reg_answer_data;
  logic        adc_ready = 1'b0, adc_word_request, adc_word_done = 1'b0;
  logic [23:0] adc_word;
  logic        sample_valid, sample_gap;
  adc_sample_t sample;
  logic [31:0] c0;

  adc_capture #(
    .CHECK_CYCLES (CHECK_CYCLES)
  ) dut (
    .clk_adc             (clk_adc),
    .rst_adc             (rst_adc),
    .adc_d               (lane_data),
    .gps_pps             (1'b0),
    .clock_lost          (1'b0),
    .clk_dp              (clk_dp),
    .rst_dp              (rst_dp),
    .sample_valid        (sample_valid),
    .dwell_sample_valid  (),
    .sample              (sample),
    .sample_gap          (sample_gap),
    .c0                  (c0),
    .clk_ref             (clk_ref),
    .rst_ref             (rst_ref),
    .datapath_hold       (datapath_hold),
    .reg_request_valid   (reg_request_valid),
    .reg_request_kind    (reg_request_kind),
    .reg_request_address (reg_request_address),
    .reg_request_data    (reg_request_data),
    .reg_answer_valid    (reg_answer_valid),
    .reg_answer_status   (reg_answer_status),
    .reg_answer_data     (reg_answer_data),
    .adc_ready           (adc_ready),
    .adc_word_request    (adc_word_request),
    .adc_word            (adc_word),
    .adc_word_done       (adc_word_done),
    .deskew_codes        (deskew_codes),
    .deskew_write        (deskew_write),
    .deskew_trained      (deskew_trained)
  );

  // SPI unit: one 24-bit frame in 3.84 us, applied when it ends
  logic [23:0] spi_words [$];

  initial begin
    logic [23:0] word;
    forever begin
      @(negedge clk_ref);
      if (adc_word_request) begin
        word = adc_word;
        spi_words.push_back(word);
        $display("deskew_smoke: %0d ns ADC word %06h", $time, word);
        repeat (96) begin
          @(negedge clk_ref);
          check(!adc_word_request, "ADC word requested before the last one was done");
        end
        if (word[20:8] == 13'h00d) pattern_on = word[7:0] == 8'h04;
        adc_word_done = 1'b1;
        @(negedge clk_ref);
        adc_word_done = 1'b0;
      end
    end
  end

  // Check every sample in clk_dp. Q follows from I in normal data, so a
  // pattern word or a lane sampled in the wrong slot breaks the relation.
  // Consecutive samples step I by 37 unless a gap lies between them.
  int          dp_samples = 0;
  int          quiet = 1000;
  logic [13:0] last_i;
  time         last_sample_at, gap_start, longest_gap;

  // measure the longest pause in the sample stream, and count the samples
  // that the capture marks as following withheld samples
  int  gap_flags = 0;
  time gap_flag_at;

  always @(posedge clk_dp)
    if (sample_valid) begin
      if (sample_gap) begin
        gap_flags++;
        gap_flag_at = $time;
      end
      if ($time - last_sample_at > longest_gap) begin
        longest_gap = $time - last_sample_at;
        gap_start   = last_sample_at;
      end
      last_sample_at = $time;
    end

  always @(posedge clk_dp) begin
    quiet <= rst_dp ? 1000 : quiet + 1;
    if (sample_valid) begin
      dp_samples <= dp_samples + 1;
      quiet      <= 0;
      if (sample.q != normal_q(sample.i) || sample.i[DEAD_LANE])
        check(1'b0, $sformatf("sample I %04h Q %04h does not follow the ADC's normal data", sample.i, sample.q));
      else if (quiet < 8 && 13'(sample.i - last_i) != 13'd37)
        check(1'b0, $sformatf("sample I %04h follows I %04h without a gap", sample.i, last_i));
      last_i <= sample.i;
    end
  end

  // count LOADN pulses and time the first sample after each reset
  int  loadn_pulses = 0;
  time released_at, first_sample_at;
  bit  sample_seen;

  always @(negedge dut.delay_loadn[0]) loadn_pulses++;

  always @(negedge datapath_hold) begin
    released_at = $time;
    sample_seen = 1'b0;
  end

  always @(posedge clk_dp)
    if (sample_valid && !sample_seen) begin
      sample_seen     = 1'b1;
      first_sample_at = $time;
    end

  // register slave access, driven and sampled on the falling edge
  int requests = 0, answers = 0;

  always @(posedge clk_ref) if (reg_answer_valid) answers++;

  task automatic access(input bus_kind_t kind, input logic [15:0] address, input logic [31:0] data,
                        output op_status_t status, output logic [31:0] value);
    reg_request_valid   = 1'b1;
    reg_request_kind    = kind;
    reg_request_address = address;
    reg_request_data    = data;
    requests++;
    @(negedge clk_ref);
    reg_request_valid = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 16 && !reg_answer_valid; wait_cycles++) @(negedge clk_ref);
    status = reg_answer_status;
    value  = reg_answer_data;
    check(reg_answer_valid, $sformatf("no answer to the request for %04h", address));
    @(negedge clk_ref);
  endtask

  task automatic expect_access(input bus_kind_t kind, input logic [15:0] address, input logic [31:0] data,
                               input op_status_t want_status, input logic [31:0] want_value);
    op_status_t  status;
    logic [31:0] value;
    access(kind, address, data, status, value);
    check(status == want_status && value == want_value,
          $sformatf("%s %04h answered %s %08h, expected %s %08h", kind.name(), address,
                    status.name(), value, want_status.name(), want_value));
  endtask

  // wait for a training's write-back and check its codes
  logic [LANES-1:0][6:0] expected_codes;

  // The dead lane keeps the code that the register file holds.
  task automatic expect_training(input int since_writes, input string what);
    logic [LANES-1:0][6:0] register_codes = deskew_codes;
    for (int cycles = 0; cycles < 50_000 && write_backs == since_writes; cycles++) @(negedge clk_ref);
    check(write_backs == since_writes + 1, {what, ": no write-back of trained codes"});
    for (int lane = 0; lane < LANES; lane++) begin
      expected_codes[lane] = lane == DEAD_LANE ? register_codes[lane] : centre(lane);
      if (plant_code && lane == EARLY_LANE) expected_codes[lane] = centre(lane) + 1'b1;
      check(deskew_trained[lane] == expected_codes[lane],
            $sformatf("%s: lane %0d trained to %0d, expected %0d", what, lane, deskew_trained[lane],
                      expected_codes[lane]));
    end
  endtask

  // every DELAYF must hold the code the register file holds
  task automatic expect_cells(input string what);
    int cell_code [LANES];
    cell_code[0]  = dut.g_lane[0].delay.code;
    cell_code[1]  = dut.g_lane[1].delay.code;
    cell_code[2]  = dut.g_lane[2].delay.code;
    cell_code[3]  = dut.g_lane[3].delay.code;
    cell_code[4]  = dut.g_lane[4].delay.code;
    cell_code[5]  = dut.g_lane[5].delay.code;
    cell_code[6]  = dut.g_lane[6].delay.code;
    cell_code[7]  = dut.g_lane[7].delay.code;
    cell_code[8]  = dut.g_lane[8].delay.code;
    cell_code[9]  = dut.g_lane[9].delay.code;
    cell_code[10] = dut.g_lane[10].delay.code;
    cell_code[11] = dut.g_lane[11].delay.code;
    cell_code[12] = dut.g_lane[12].delay.code;
    cell_code[13] = dut.g_lane[13].delay.code;
    for (int lane = 0; lane < LANES; lane++)
      check(cell_code[lane] == int'(deskew_codes[lane]),
            $sformatf("%s: DELAYF of lane %0d holds %0d, the register %0d", what, lane, cell_code[lane],
                      deskew_codes[lane]));
  endtask

  task automatic expect_words(input int first, input logic [23:0] want [], input string what);
    check(spi_words.size() == first + want.size(),
          $sformatf("%s: %0d ADC words sent, expected %0d", what, spi_words.size() - first, want.size()));
    for (int k = 0; k < want.size() && first + k < spi_words.size(); k++)
      check(spi_words[first + k] == want[k],
            $sformatf("%s: ADC word %0d is %06h, expected %06h", what, k, spi_words[first + k], want[k]));
  endtask

  task automatic step_phase(input string name);
    phase = name;
    $display("deskew_smoke: %0d ns %s", $time, name);
  endtask

  // take the hold away on a falling edge, so the next rising edge is the
  // first cycle after the reset
  task automatic hold_for(input int cycles);
    datapath_hold = 1'b1;
    repeat (cycles) @(negedge clk_ref);
    datapath_hold = 1'b0;
  endtask

  initial begin
    int          writes, words, samples, loadn, flags;
    logic [31:0] status_value;
    op_status_t  status;

    plant_code = $test$plusargs("plant_code");
    plant_leak = $test$plusargs("plant_leak");
    if (plant_code) $display("deskew_smoke: planted a wrong centre for lane %0d", EARLY_LANE);
    if (plant_leak) $display("deskew_smoke: planted a capture enable forced on during training");

    // start-up training before the first sample
    step_phase("start-up training");
    repeat (8) @(negedge clk_ref);
    power_up = 1'b0;
    repeat (50) @(negedge clk_ref);
    adc_ready = 1'b1;
    repeat (50) @(negedge clk_ref);
    datapath_hold = 1'b0;
    expect_training(0, "start-up");
    check(dp_samples == 0, $sformatf("%0d samples reached clk_dp before the trained codes", dp_samples));
    expect_words(0, '{24'h000d04, 24'h000d00}, "start-up");
    repeat (1000) @(negedge clk_ref);
    check(dp_samples > 500, $sformatf("only %0d samples after start-up training", dp_samples));
    expect_cells("start-up");
    expect_access(BUS_READ, 16'h004f, 0, OP_OK, 32'h0000_2000);

    // register decode
    step_phase("register decode");
    expect_access(BUS_READ,  16'h004e, 0, OP_OK, 0);
    expect_access(BUS_WRITE, 16'h004f, 0, OP_NO_REGISTER, 0);
    expect_access(BUS_WRITE, 16'h004e, 0, OP_OK, 0);
    expect_access(BUS_READ,  16'h004f, 0, OP_OK, 32'h0000_2000);

    // datapath reset in mid-traffic loads a changed register code
    step_phase("datapath reset loads the register codes");
    words = spi_words.size();
    deskew_codes[0]         = 7'd10;
    deskew_codes[DEAD_LANE] = 7'd7;
    datapath_hold   = 1'b1;
    repeat (20) @(negedge clk_ref);
    expect_access(BUS_READ,  16'h004f, 0, OP_DOMAIN_IN_RESET, 0);
    expect_access(BUS_WRITE, 16'h004e, 1, OP_DOMAIN_IN_RESET, 0);
    hold_for(20);
    samples = dp_samples;
    repeat (1000) @(negedge clk_ref);
    expect_cells("after the reset");
    check(dp_samples - samples > 500, "samples did not resume after the reset");
    expect_words(words, '{}, "reset without training");
    expect_access(BUS_READ, 16'h004f, 0, OP_OK, 32'h0000_2000);

    // a reset with unchanged codes steps no cell
    step_phase("datapath reset with unchanged codes");
    loadn = loadn_pulses;
    hold_for(20);
    repeat (1000) @(negedge clk_ref);
    check(loadn_pulses == loadn, "LOADN was pulsed for unchanged codes");
    $display("deskew_smoke: first sample %0d ns after the release", first_sample_at - released_at);
    check(sample_seen && first_sample_at - released_at < 2000,
          $sformatf("first sample %0d ns after the release", first_sample_at - released_at));
    expect_cells("unchanged codes");

    // a clk_dp reset alone empties the FIFO and touches no code
    step_phase("clk_dp reset alone");
    loadn = loadn_pulses;
    words = spi_words.size();
    dp_alone = 1'b1;
    repeat (5) @(negedge clk_ref);
    dp_alone = 1'b0;
    samples = dp_samples;
    repeat (1000) @(negedge clk_ref);
    check(dp_samples - samples > 500, "samples did not resume after the clk_dp reset");
    check(loadn_pulses == loadn, "LOADN was pulsed for a clk_dp reset");
    expect_words(words, '{}, "clk_dp reset");
    expect_cells("clk_dp reset");

    // a reset in the middle of a ramp leaves the codes to be loaded again
    step_phase("datapath reset during a code load");
    loadn           = loadn_pulses;
    deskew_codes[5] = 7'd120;
    hold_for(20);
    repeat (50) @(negedge clk_ref);
    check(loadn_pulses == loadn + 1, "the changed code started no ramp");
    hold_for(20);
    repeat (1000) @(negedge clk_ref);
    check(loadn_pulses == loadn + 2, "the cut ramp was not started again");
    expect_cells("load cut by a reset");

    // a write in the first cycle after the reset starts a training
    step_phase("training from the first cycle after a reset");
    writes = write_backs;
    words  = spi_words.size();
    hold_for(20);
    expect_access(BUS_WRITE, 16'h004e, 1, OP_OK, 0);
    expect_access(BUS_READ,  16'h004f, 0, OP_OK, 32'h0000_a000);
    expect_training(writes, "after a reset");
    expect_words(words, '{24'h000d04, 24'h000d00}, "after a reset");
    repeat (1000) @(negedge clk_ref);
    expect_cells("after a reset");
    expect_access(BUS_READ, 16'h004f, 0, OP_OK, 32'h0000_2000);

    // training while samples flow halts them and resumes them
    step_phase("training while samples flow");
    writes  = write_backs;
    words   = spi_words.size();
    samples = dp_samples;
    flags   = gap_flags;
    longest_gap = 0;
    if (plant_leak) force dut.capture_enable = 1'b1;
    expect_access(BUS_WRITE, 16'h004e, 1, OP_OK, 0);
    expect_training(writes, "while running");
    release dut.capture_enable;
    check(dp_samples - samples < 200, $sformatf("%0d samples reached clk_dp during training",
                                                 dp_samples - samples));
    expect_words(words, '{24'h000d04, 24'h000d00}, "while running");
    samples = dp_samples;
    repeat (1000) @(negedge clk_ref);
    check(dp_samples - samples > 500, "samples did not resume after training");
    $display("deskew_smoke: samples stopped for %0d ns from %0d ns", longest_gap, gap_start);
    check(gap_flags - flags == 1 && gap_flag_at == gap_start + longest_gap,
          $sformatf("%0d samples marked after a gap during the training, expected the one at %0d ns",
                    gap_flags - flags, gap_start + longest_gap));
    expect_cells("while running");

    // A reset in the middle of the sweep switches the pattern off, and the
    // cells take the kept codes at once. No training runs until the next
    // request, which trains from the start.
    step_phase("training cut by a datapath reset");
    writes = write_backs;
    words  = spi_words.size();
    expect_access(BUS_WRITE, 16'h004e, 1, OP_OK, 0);
    repeat (5000) @(negedge clk_ref);
    check(write_backs == writes, "training ended before the reset");
    hold_for(40);
    repeat (1000) @(negedge clk_ref);
    check(sample_seen && first_sample_at - released_at < 20_000,
          sample_seen ? $sformatf("first sample %0d ns after the release that cut the training, expected within 20 us",
                                  first_sample_at - released_at)
                      : "no sample within 40 us of the release that cut the training");
    check(write_backs == writes, "the cut training ran again after the reset");
    expect_words(words, '{24'h000d04, 24'h000d00}, "cut");
    expect_access(BUS_READ, 16'h004f, 0, OP_OK, 32'h0000_6000);
    expect_cells("cut");
    check(!pattern_on, "the ADC was left in test-pattern mode");

    step_phase("training requested again after the cut");
    words = spi_words.size();
    expect_access(BUS_WRITE, 16'h004e, 1, OP_OK, 0);
    expect_access(BUS_READ,  16'h004f, 0, OP_OK, 32'h0000_a000);
    expect_training(writes, "after the cut");
    expect_words(words, '{24'h000d04, 24'h000d00}, "after the cut");
    repeat (1000) @(negedge clk_ref);
    expect_cells("after the cut");
    expect_access(BUS_READ, 16'h004f, 0, OP_OK, 32'h0000_2000);

    // one answer for every request
    repeat (20) @(negedge clk_ref);
    check(answers == requests, $sformatf("%0d answers to %0d requests", answers, requests));

    $display("deskew_smoke: %0d checks passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("deskew_smoke: PASS");
      $finish;
    end else begin
      $display("deskew_smoke: FAIL");
      $fatal(1, "deskew_smoke: %0d checks failed", failed);
    end
  end

  // give up on a hang
  initial begin
    #20ms;
    $display("deskew_smoke: FAIL at %0d ns: timeout", $time);
    $fatal(1, "deskew_smoke: timeout");
  end

endmodule
