// Deskew training testbench
`timescale 1ns / 1ps

module tb_deskew;
  import command_pkg::*;
  import scanner_pkg::*;

  localparam logic [15:0] ADDRESS_CONTROL = 16'h004e;
  localparam logic [15:0] ADDRESS_STATUS  = 16'h004f;

  // clk_ref 25 MHz, clk_dp 96 MHz, and the ADC clock from the lane model
  logic clk_ref = 1'b0;
  logic clk_dp = 1'b0;

  always #20 clk_ref = !clk_ref;
  always #5.208 clk_dp = !clk_dp;

  // resets: power-up for clk_ref, the datapath hold for clk_adc and clk_dp
  logic power_up = 1'b1;
  logic datapath_hold = 1'b1;
  logic rst_ref, rst_adc, rst_dp;
  logic adc_clk;

  reset_sync reset_ref (.clk(clk_ref), .rst_in(power_up), .rst_out(rst_ref));
  reset_sync reset_adc (.clk(adc_clk), .rst_in(power_up || datapath_hold), .rst_out(rst_adc));
  reset_sync reset_dp (.clk(clk_dp), .rst_in(power_up || datapath_hold), .rst_out(rst_dp));

  // ADC lanes and the configuration port behind spi_control
  logic        clock_enable = 1'b1;
  logic        clock_lost = 1'b0;
  logic        adc_pattern;
  logic [13:0] adc_d;
  int          adc_violations;

  adc_lane_model lanes (
    .clock_enable (clock_enable),
    .test_pattern (adc_pattern),
    .adc_clk      (adc_clk),
    .adc_d        (adc_d)
  );

  logic adc_spi_sclk, adc_spi_mosi, adc_spi_cs_n, adc_spi_miso;

  adc_spi_model adc (
    .sclk (adc_spi_sclk), .mosi (adc_spi_mosi), .cs_n (adc_spi_cs_n), .miso (adc_spi_miso),
    .test_pattern (adc_pattern), .violations (adc_violations)
  );

  logic        adc_program_request = 1'b0, adc_program_done, adc_ready;
  logic        adc_word_request, adc_word_done;
  logic [23:0] adc_word;
  logic        spi_answer_valid;
  op_status_t  spi_answer_status;
  logic [31:0] spi_answer_data;
  wire         flash_d0, flash_d1, flash_d2, flash_d3;

  /* verilator lint_off PINCONNECTEMPTY */
  spi_control spi (
    .clk_ref             (clk_ref),
    .rst_ref             (rst_ref),
    .reg_request_valid   (1'b0),
    .reg_request_kind    (BUS_READ),
    .reg_request_address (16'h0),
    .reg_request_data    (32'h0),
    .reg_answer_valid    (spi_answer_valid),
    .reg_answer_status   (spi_answer_status),
    .reg_answer_data     (spi_answer_data),
    .adc_spi_sclk        (adc_spi_sclk),
    .adc_spi_mosi        (adc_spi_mosi),
    .adc_spi_cs_n        (adc_spi_cs_n),
    .adc_spi_miso        (adc_spi_miso),
    .tuner_spi_sclk      (),
    .tuner_spi_mosi      (),
    .tuner_spi_cs_n      (),
    .tuner_spi_miso      (1'b0),
    .tuner_lock          (1'b0),
    .flash_cs_n          (),
    .flash_d0            (flash_d0),
    .flash_d1            (flash_d1),
    .flash_d2            (flash_d2),
    .flash_d3            (flash_d3),
    .adc_program_request (adc_program_request),
    .adc_program_done    (adc_program_done),
    .adc_word_request    (adc_word_request),
    .adc_word            (adc_word),
    .adc_word_done       (adc_word_done),
    .adc_ready           (adc_ready),
    .tuner_request       (1'b0),
    .tuner_word          (32'h0),
    .tuner_done          (),
    .retune              ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // capture with training
  logic                  reg_request_valid = 1'b0;
  bus_kind_t             reg_request_kind = BUS_READ;
  logic [15:0]           reg_request_address = '0;
  logic [31:0]           reg_request_data = '0;
  logic                  reg_answer_valid;
  op_status_t            reg_answer_status;
  logic [31:0]           reg_answer_data;
  logic [LANES-1:0][6:0] deskew_codes = '0;
  logic [LANES-1:0][6:0] deskew_trained;
  logic                  deskew_write;
  logic                  sample_valid, dwell_sample_valid;
  adc_sample_t           sample;
  logic [31:0]           c0;

  adc_capture dut (
    .clk_adc             (adc_clk),
    .rst_adc             (rst_adc),
    .adc_d               (adc_d),
    .gps_pps             (1'b0),
    .clock_lost          (clock_lost),
    .clk_dp              (clk_dp),
    .rst_dp              (rst_dp),
    .sample_valid        (sample_valid),
    .dwell_sample_valid  (dwell_sample_valid),
    .sample              (sample),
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

  // register file copy of the codes
  int writes_back = 0;

  always @(posedge clk_ref)
    if (deskew_write) begin
      deskew_codes <= deskew_trained;
      writes_back++;
    end

  // codes inside the DELAYF cells
  int cell_code [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_cell
    assign cell_code[lane] = dut.g_lane[lane].delay.code;
  end

  // checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("deskew: FAIL %s", what);
    end
  endtask

  // the dwell datapath's copy of the sample strobe follows it in every clock
  int copy_mismatches = 0;

  always @(posedge clk_dp)
    if (dwell_sample_valid !== sample_valid) copy_mismatches++;

  // Compare every sample in clk_dp with what the lanes sent. The first
  // sample after a restart finds its cycle in the history, and each later
  // one must be the next cycle. The test pattern alternates on I.
  typedef enum int {
    WATCH_OFF,
    WATCH_DATA,
    WATCH_PATTERN
  } watch_t;

  watch_t watch = WATCH_OFF;
  bit     bad_data = 1'b0;
  bit     aligned = 1'b0;
  int     next_cycle;
  int     samples_checked = 0;
  int     sample_errors = 0;
  int     samples_seen = 0;

  always @(posedge clk_dp) begin
    if (sample_valid && !rst_dp) begin
      samples_seen++;
      case (watch)
        WATCH_DATA: begin
          if (!aligned) begin
            for (int back = 0; back < 64 && !aligned; back++) begin
              int n;
              n = lanes.cycle - back;
              if (n >= 0 && lanes.sent_i[n % 4096] == sample.i && lanes.sent_q[n % 4096] == sample.q) begin
                aligned    = 1'b1;
                next_cycle = n + 1;
              end
            end
            if (!aligned) sample_errors++;
          end else begin
            if ((lanes.sent_i[next_cycle % 4096] ^ 14'(bad_data)) != sample.i
                || lanes.sent_q[next_cycle % 4096] != sample.q) begin
              if (sample_errors < 5)
                $display("deskew: sample of cycle %0d is %04h %04h, sent %04h %04h", next_cycle, sample.i, sample.q,
                         lanes.sent_i[next_cycle % 4096], lanes.sent_q[next_cycle % 4096]);
              sample_errors++;
            end
            next_cycle++;
          end
          samples_checked++;
        end

        WATCH_PATTERN: begin
          logic [13:0] expected;
          expected = aligned ? (next_cycle % 2 == 0 ? 14'h2aaa : 14'h1555) : sample.i;
          if ((sample.i != 14'h2aaa && sample.i != 14'h1555) || sample.q != ~sample.i || sample.i != expected)
            sample_errors++;
          aligned    = 1'b1;
          next_cycle = sample.i == 14'h2aaa ? 1 : 0;
          samples_checked++;
        end

        default: ;
      endcase
    end
  end

  // Watch a number of samples and expect no error in them.
  task automatic watch_samples(input watch_t mode, input int count, input string what);
    int limit = 0;
    @(negedge clk_ref);
    aligned         = 1'b0;
    samples_checked = 0;
    sample_errors   = 0;
    watch           = mode;
    while (samples_checked < count && limit < count * 2) begin
      @(negedge clk_ref);
      limit++;
    end
    watch = WATCH_OFF;
    check(samples_checked >= count && sample_errors == 0,
          $sformatf("%s: %0d errors in %0d samples", what, sample_errors, samples_checked));
    $display("deskew: %s, %0d samples, %0d errors", what, samples_checked, sample_errors);
  endtask

  // One register access. The bench drives and samples on falling edges of
  // clk_ref, so no input changes at the edge that takes it.
  task automatic access(input bus_kind_t kind, input logic [15:0] address, input logic [31:0] data,
                        output op_status_t status, output logic [31:0] value);
    int cycles = 0;
    reg_request_valid   <= 1'b1;
    reg_request_kind    <= kind;
    reg_request_address <= address;
    reg_request_data    <= data;
    @(negedge clk_ref);
    reg_request_valid <= 1'b0;
    while (!reg_answer_valid && cycles < 64) begin
      @(negedge clk_ref);
      cycles++;
    end
    check(reg_answer_valid, $sformatf("answer to 0x%04h", address));
    status = reg_answer_status;
    value  = reg_answer_data;
    @(negedge clk_ref);
  endtask

  // wait for training to end, polling DESKEW_STATUS
  task automatic wait_training(input int limit_us, output logic [31:0] value);
    op_status_t status;
    int         polls = 0;
    do begin
      #1us;
      @(negedge clk_ref);
      access(BUS_READ, ADDRESS_STATUS, '0, status, value);
      polls++;
    end while ((status != OP_OK || value[15]) && polls < limit_us);
    check(status == OP_OK && !value[15], $sformatf("training ends within %0d us", limit_us));
  endtask

  // Every lane that passed must hold a code inside its eye, in the register
  // file and, within 30 us, in its cell.
  task automatic check_codes(input logic [LANES-1:0] failed_lanes, input string what);
    int shift = $test$plusargs("bad_eye") ? 30 : 0;
    int waited = 0;
    bit loaded;
    string codes = "";
    do begin
      loaded = 1'b1;
      for (int lane = 0; lane < LANES; lane++) loaded &= cell_code[lane] == int'(deskew_codes[lane]);
      if (!loaded) #1us;
      waited++;
    end while (!loaded && waited < 30);
    for (int lane = 0; lane < LANES; lane++) begin
      int low  = lanes.eye_low(lane) + (lane == 3 ? shift : 0);
      int high = lanes.eye_high(lane) + (lane == 3 ? shift : 0);
      if (!failed_lanes[lane])
        check(deskew_codes[lane] >= low && deskew_codes[lane] <= high,
              $sformatf("%s: lane %0d code %0d outside its eye %0d to %0d", what, lane, deskew_codes[lane], low, high));
      check(cell_code[lane] == int'(deskew_codes[lane]),
            $sformatf("%s: lane %0d cell code %0d, register %0d", what, lane, cell_code[lane], deskew_codes[lane]));
      codes = {codes, $sformatf(" %0d", deskew_codes[lane])};
    end
    $display("deskew: %s, codes%s", what, codes);
  endtask

  task automatic pattern_words(input int first, input string what);
    check(adc.frames.size() == first + 2 && adc.frames[first] == 24'h000d04 && adc.frames[first + 1] == 24'h000d00,
          $sformatf("%s: 0x000d04 before the sweep and 0x000d00 after it", what));
    check(!adc_pattern, $sformatf("%s: test pattern off at the end", what));
  endtask

  initial begin
    op_status_t  status;
    logic [31:0] value;
    int          frames;
    logic [6:0]  moved, expected_code;

    // start-up: program the ADC while the datapath is held
    $display("deskew: start-up");
    bad_data = $test$plusargs("bad_data");
    repeat (4) @(negedge clk_ref);
    power_up = 1'b0;
    wait (rst_ref === 1'b0);
    @(negedge clk_ref);
    adc_program_request = 1'b1;
    @(negedge clk_ref);
    adc_program_request = 1'b0;
    wait (adc_ready === 1'b1);
    @(negedge clk_ref);
    access(BUS_READ, ADDRESS_STATUS, '0, status, value);
    check(status == OP_DOMAIN_IN_RESET, $sformatf("DESKEW_STATUS during the hold answered %s", status.name()));
    frames = adc.frames.size();
    @(negedge clk_ref);
    datapath_hold = 1'b0;
    access(BUS_READ, ADDRESS_STATUS, '0, status, value);
    check(status == OP_OK, $sformatf("DESKEW_STATUS in the first cycle after the hold answered %s",
                                      status.name()));
    check(value[15], "training busy after start-up");

    // training at start-up
    $display("deskew: training at start-up");
    wait_training(3_000, value);
    check(value[13:0] == '0, $sformatf("DESKEW_STATUS 0x%04h shows failed lanes", value[15:0]));
    check(writes_back == 1, "codes written back once");
    pattern_words(frames, "start-up");
    #2us;
    check_codes('0, "start-up");

    // capture error-free on ordinary data and on the test pattern
    watch_samples(WATCH_DATA, 4000, "ordinary data after training");
    adc.write_register(13'h00d, 8'h04);
    #1us;
    watch_samples(WATCH_PATTERN, 2000, "test pattern after training");
    adc.write_register(13'h00d, 8'h00);
    #1us;

    // A register-requested datapath reset with the clock running. A code
    // written meanwhile must be loaded into the cell after the reset.
    $display("deskew: datapath reset");
    @(negedge clk_ref);
    datapath_hold = 1'b1;
    #3us;
    @(negedge clk_ref);
    access(BUS_READ, ADDRESS_STATUS, '0, status, value);
    check(status == OP_DOMAIN_IN_RESET, "DESKEW_STATUS during a datapath reset");
    moved = deskew_codes[0] + 7'd3;
    deskew_codes[0] = moved;
    @(negedge clk_ref);
    datapath_hold = 1'b0;
    access(BUS_READ, ADDRESS_STATUS, '0, status, value);
    check(status == OP_OK && !value[15] && value[13:0] == '0,
          $sformatf("DESKEW_STATUS after the reset: %s 0x%04h", status.name(), value[15:0]));
    #3us;
    expected_code = $test$plusargs("bad_reload") ? moved - 7'd3 : moved;
    check(cell_code[0] == int'(expected_code), $sformatf("lane 0 cell code %0d after the reset, expected %0d",
                                                         cell_code[0], expected_code));
    check_codes('0, "after a datapath reset");
    watch_samples(WATCH_DATA, 2000, "ordinary data after a datapath reset");

    // a dropout: the clock stops, and the codes come back with it (R1)
    $display("deskew: clock dropout");
    @(negedge clk_ref);
    datapath_hold = 1'b1;
    clock_lost    = 1'b1;
    clock_enable  = 1'b0;
    #20us;
    clock_enable = 1'b1;
    #20us;
    clock_lost = 1'b0;
    #5us;
    @(negedge clk_ref);
    datapath_hold = 1'b0;
    #3us;
    check_codes('0, "after a dropout");
    watch_samples(WATCH_DATA, 2000, "ordinary data after a dropout");

    // A datapath reset in the middle of a sweep switches the pattern off and
    // drops the training. The cells take the kept codes, and the next
    // request trains from the start.
    $display("deskew: datapath reset during training");
    frames = adc.frames.size();
    @(negedge clk_ref);
    access(BUS_WRITE, ADDRESS_CONTROL, 32'h1, status, value);
    #150us;
    check(adc_pattern, "test pattern on in the middle of the sweep");
    @(negedge clk_ref);
    datapath_hold = 1'b1;
    #10us;
    check(!adc_pattern, "test pattern off after the reset cut the sweep");
    @(negedge clk_ref);
    datapath_hold = 1'b0;
    #20us;
    @(negedge clk_ref);
    access(BUS_READ, ADDRESS_STATUS, '0, status, value);
    check(status == OP_OK && value[15:0] == 16'h4000,
          $sformatf("DESKEW_STATUS 0x%04h 20 us after a cut training, expected 0x4000", value[15:0]));
    check(writes_back == 1, "no codes written back after the cut");
    check(adc.frames.size() == frames + 2 && adc.frames[frames + 1] == 24'h000d00,
          "pattern switched off at the cut and not switched on again");
    check_codes('0, "kept after a cut");
    watch_samples(WATCH_DATA, 2000, "ordinary data after a cut training");

    $display("deskew: training requested again after the cut");
    frames = adc.frames.size();
    @(negedge clk_ref);
    access(BUS_WRITE, ADDRESS_CONTROL, 32'h1, status, value);
    wait_training(3_000, value);
    check(value[15:0] == 16'h0000, $sformatf("DESKEW_STATUS 0x%04h after the training that followed a cut",
                                             value[15:0]));
    check(writes_back == 2, "codes written back once by the requested training");
    pattern_words(frames, "training after a cut");
    check_codes('0, "training after a cut");
    watch_samples(WATCH_DATA, 2000, "ordinary data after the new training");

    // a lane with no eye fails and the others train again
    $display("deskew: lane 9 without an eye");
    lanes.eye_half_width[9] = -1;
    frames = adc.frames.size();
    @(negedge clk_ref);
    access(BUS_WRITE, ADDRESS_CONTROL, 32'h1, status, value);
    check(status == OP_OK, "DESKEW_CONTROL write");
    wait_training(3_000, value);
    check(value[13:0] == ($test$plusargs("bad_failed") ? 14'h0 : 14'h0200),
          $sformatf("DESKEW_STATUS 0x%04h with lane 9 dead", value[15:0]));
    check(writes_back == 3, "codes written back after the training with a dead lane");
    pattern_words(frames, "lane 9 without an eye");
    #2us;
    check_codes(14'h0200, "lane 9 without an eye");

    // the lane comes back
    $display("deskew: lane 9 restored");
    lanes.eye_half_width[9] = 12;
    frames = adc.frames.size();
    @(negedge clk_ref);
    access(BUS_WRITE, ADDRESS_CONTROL, 32'h1, status, value);
    wait_training(3_000, value);
    check(value[13:0] == '0, $sformatf("DESKEW_STATUS 0x%04h after lane 9 is restored", value[15:0]));
    pattern_words(frames, "lane 9 restored");
    #2us;
    check_codes('0, "lane 9 restored");
    watch_samples(WATCH_DATA, 2000, "ordinary data after retraining");

    check(adc_violations == 0, "no ADC protocol violation");
    check(copy_mismatches == 0, $sformatf("dwell_sample_valid differs from sample_valid in %0d clocks",
                                          copy_mismatches));
    $display("deskew: %0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) $display("deskew: PASS");
    else                           $display("deskew: FAIL");
    $finish;
  end

  // end a run that hangs
  initial begin
    #20ms;
    $display("deskew: FAIL time-out");
    $display("deskew: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "deskew: time-out");
  end

endmodule
