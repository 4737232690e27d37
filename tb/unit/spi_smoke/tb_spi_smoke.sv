`timescale 1ns/1ps
// SPI control smoke test

// Frame recorder with the mode 0 timing of the interface
module spi_frame_recorder #(
  parameter string NAME = "spi"
) (
  input logic sclk,
  input logic cs_n,
  input logic mosi
);

  localparam realtime HALF_PERIOD = 80.0;
  localparam realtime DESELECT    = 160.0;

  int          frames = 0;
  int          bits_now = 0;
  logic [63:0] shift = '0;
  int          frame_bits [64];
  logic [63:0] frame_value [64];
  int          violations = 0;
  bit          selected = 1'b0;
  realtime     last_rise = -1.0e9, last_fall = -1.0e9, last_change = -1.0e9, last_deselect = -1.0e9;

  task automatic violation(input string text);
    violations++;
    $display("%s: VIOLATION %s at %0t", NAME, text, $realtime);
  endtask

  always @(negedge cs_n) begin
    if (sclk !== 1'b0) violation("clock high when chip select falls");
    if ($realtime - last_deselect < DESELECT) violation("chip select high for less than 160 ns");
    bits_now = 0;
    shift    = '0;
    selected = 1'b1;
  end

  always @(posedge cs_n) begin
    if (sclk !== 1'b0) violation("clock high when chip select rises");
    last_deselect = $realtime;
    if (!selected) begin
      // the first drive after time zero is not a frame
    end else if (frames < 64) begin
      frame_bits[frames]  = bits_now;
      frame_value[frames] = shift;
    end
    if (selected) frames++;
    selected = 1'b0;
  end

  always @(posedge sclk) begin
    if (cs_n === 1'b0) begin
      if ($realtime - last_fall < HALF_PERIOD - 0.5) violation("clock low for less than half a period");
      if ($realtime - last_change < HALF_PERIOD - 0.5) violation("data changed within half a period of the rising edge");
      shift = {shift[62:0], mosi};
      bits_now++;
    end else begin
      violation("clock rises while deselected");
    end
    last_rise = $realtime;
  end

  always @(negedge sclk) begin
    if ($realtime - last_rise < HALF_PERIOD - 0.5) violation("clock high for less than half a period");
    last_fall = $realtime;
  end

  always @(mosi) begin
    if (sclk === 1'b1 && cs_n === 1'b0) violation("data changed while the clock is high");
    last_change = $realtime;
  end

endmodule

module tb_spi_smoke;
  import command_pkg::*;

  localparam logic [23:0] FLASH_ID_VALUE = 24'h5a_40_18;

  // clock and reset
  logic clk_ref = 1'b0;
  logic rst_ref = 1'b1;

  always #20 clk_ref = ~clk_ref;

  // unit under test
  logic        reg_request_valid = 1'b0;
  bus_kind_t   reg_request_kind = BUS_READ;
  logic [15:0] reg_request_address = '0;
  logic [31:0] reg_request_data = '0;
  logic        reg_answer_valid;
  op_status_t  reg_answer_status;
  logic [31:0] reg_answer_data;

  logic adc_spi_sclk, adc_spi_mosi, adc_spi_cs_n;
  logic tuner_spi_sclk, tuner_spi_mosi, tuner_spi_cs_n;
  logic tuner_lock = 1'b0;
  logic flash_cs_n;
  wire  flash_d0, flash_d1, flash_d2, flash_d3;

  logic        adc_program_request = 1'b0, adc_word_request = 1'b0, tuner_request = 1'b0;
  logic [23:0] adc_word = '0;
  logic [31:0] tuner_word = '0;
  logic        adc_program_done, adc_word_done, adc_ready, tuner_done, retune;

  spi_control dut (
    .clk_ref             (clk_ref),
    .rst_ref             (rst_ref),
    .reg_request_valid   (reg_request_valid),
    .reg_request_kind    (reg_request_kind),
    .reg_request_address (reg_request_address),
    .reg_request_data    (reg_request_data),
    .reg_answer_valid    (reg_answer_valid),
    .reg_answer_status   (reg_answer_status),
    .reg_answer_data     (reg_answer_data),
    .adc_spi_sclk        (adc_spi_sclk),
    .adc_spi_mosi        (adc_spi_mosi),
    .adc_spi_cs_n        (adc_spi_cs_n),
    .adc_spi_miso        (1'b0),
    .tuner_spi_sclk      (tuner_spi_sclk),
    .tuner_spi_mosi      (tuner_spi_mosi),
    .tuner_spi_cs_n      (tuner_spi_cs_n),
    .tuner_spi_miso      (1'b0),
    .tuner_lock          (tuner_lock),
    .flash_cs_n          (flash_cs_n),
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
    .tuner_request       (tuner_request),
    .tuner_word          (tuner_word),
    .tuner_done          (tuner_done),
    .retune              (retune)
  );

  // the flash clock as it leaves USRMCLK
  wire flash_clock = dut.config_clock.flash_clock;

  spi_frame_recorder #(.NAME("adc"))   adc_bus   (.sclk(adc_spi_sclk),   .cs_n(adc_spi_cs_n),   .mosi(adc_spi_mosi));
  spi_frame_recorder #(.NAME("tuner")) tuner_bus (.sclk(tuner_spi_sclk), .cs_n(tuner_spi_cs_n), .mosi(tuner_spi_mosi));
  spi_frame_recorder #(.NAME("flash")) flash_bus (.sclk(flash_clock),    .cs_n(flash_cs_n),     .mosi(flash_d0));

  // Answer on d1 from the falling edge after the opcode or the address, as
  // a serial NOR flash does. Byte a of the array reads a[7:0] ^ 0x5a. Write
  // enable sets the latch, and erase and program keep the write-in-progress
  // bit set for two status reads and clear the latch with it.
  int          flash_bits;
  logic [31:0] flash_incoming;
  logic [7:0]  flash_opcode;
  logic [23:0] flash_address;
  logic        flash_out = 1'b0, flash_drive = 1'b0;
  logic [7:0]  flash_page [256];
  logic [7:0]  flash_value;
  int          flash_page_bytes = 0, flash_busy_reads = 0;
  logic        flash_latch = 1'b0;

  assign flash_d1 = flash_drive ? flash_out : 1'bz;

  function automatic logic [7:0] flash_byte(input logic [23:0] address);
    return address[7:0] ^ 8'h5a;
  endfunction

  always @(negedge flash_cs_n) begin
    flash_bits  = 0;
    flash_drive = 1'b0;
  end

  always @(posedge flash_cs_n) begin
    flash_drive = 1'b0;
    if (flash_opcode == 8'h06 && flash_bits == 8) flash_latch = 1'b1;
    if (flash_opcode == 8'h05 && flash_bits >= 16 && flash_busy_reads > 0) begin
      flash_busy_reads--;
      if (flash_busy_reads == 0) flash_latch = 1'b0;
    end
    if ((flash_opcode == 8'h02 || flash_opcode == 8'h20) && flash_bits >= 32) flash_busy_reads = 2;
  end

  always @(posedge flash_clock) begin
    if (!flash_cs_n) begin
      flash_incoming = {flash_incoming[30:0], flash_d0};
      flash_bits++;
      if (flash_bits == 8)  flash_opcode  = flash_incoming[7:0];
      if (flash_bits == 32) flash_address = flash_incoming[23:0];
      if (flash_bits == 32 && flash_opcode == 8'h02) flash_page_bytes = 0;
      if (flash_opcode == 8'h02 && flash_bits > 32 && flash_bits % 8 == 0 && flash_page_bytes < 256) begin
        flash_page[flash_page_bytes] = flash_incoming[7:0];
        flash_page_bytes++;
      end
    end
  end

  always @(negedge flash_clock) begin
    if (!flash_cs_n) begin
      if (flash_opcode == 8'h9f && flash_bits >= 8 && flash_bits < 32) begin
        flash_drive = 1'b1;
        flash_out   = FLASH_ID_VALUE[31 - flash_bits];
      end else if (flash_opcode == 8'h05 && flash_bits >= 8) begin
        flash_drive = 1'b1;
        flash_out   = (flash_bits % 8 == 7 && flash_busy_reads > 0) || (flash_bits % 8 == 6 && flash_latch);
      end else if (flash_opcode == 8'h03 && flash_bits >= 32) begin
        flash_value = flash_byte(flash_address + 24'((flash_bits - 32) / 8));
        flash_drive = 1'b1;
        flash_out   = flash_value[7 - (flash_bits - 32) % 8];
      end
    end
  end

  // pulse counters
  int program_dones = 0, word_dones = 0, tuner_dones = 0, retunes = 0, answers = 0;
  int selected_at_done = 0;
  op_status_t  last_status;
  logic [31:0] last_data;

  always @(posedge clk_ref) begin
    if (adc_program_done) program_dones++;
    if (adc_word_done)    word_dones++;
    if (tuner_done)       tuner_dones++;
    if (retune)           retunes++;
    if (tuner_done && !tuner_spi_cs_n) selected_at_done++;
    if (reg_answer_valid) begin
      answers++;
      last_status = reg_answer_status;
      last_data   = reg_answer_data;
    end
  end

  // Drive every input on the falling edge, so the design samples it
  // without a race against the testbench.
  int passed = 0, failed = 0;
  bit bad_input;

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("spi_smoke: FAIL at %0t: %s is 0x%0h, expected 0x%0h", $realtime, what, got, want);
    end
  endtask

  task automatic access(input bus_kind_t kind, input logic [15:0] address, input logic [31:0] value,
                        output op_status_t status, output logic [31:0] data);
    int waited = 0;
    int answers_at_start = answers;
    @(negedge clk_ref);
    reg_request_valid   <= 1'b1;
    reg_request_kind    <= kind;
    reg_request_address <= address;
    reg_request_data    <= value;
    @(negedge clk_ref);
    reg_request_valid <= 1'b0;
    while (!reg_answer_valid && waited < 100) begin
      @(negedge clk_ref);
      waited++;
    end
    status = reg_answer_status;
    data   = reg_answer_data;
    if (!reg_answer_valid) begin
      failed++;
      $display("spi_smoke: FAIL at %0t: no answer at 0x%04h", $realtime, address);
    end
    repeat (3) @(negedge clk_ref);
    check($sformatf("answers to the access at 0x%04h", address), answers - answers_at_start, 1);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] want);
    op_status_t  status;
    logic [31:0] data;
    access(BUS_READ, address, '0, status, data);
    check($sformatf("status of the read at 0x%04h", address), status, OP_OK);
    check($sformatf("read at 0x%04h", address), data, want);
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] value, input op_status_t want);
    op_status_t  status;
    logic [31:0] data;
    access(BUS_WRITE, address, value, status, data);
    check($sformatf("status of the write of 0x%0h at 0x%04h", value, address), status, want);
  endtask

  typedef enum {PROGRAM, WORD, TUNER} strobe_t;

  task automatic pulse(input strobe_t strobe);
    @(negedge clk_ref);
    case (strobe)
      PROGRAM: adc_program_request <= 1'b1;
      WORD:    adc_word_request    <= 1'b1;
      default: tuner_request       <= 1'b1;
    endcase
    @(negedge clk_ref);
    adc_program_request <= 1'b0;
    adc_word_request    <= 1'b0;
    tuner_request       <= 1'b0;
  endtask

  task automatic wait_for(input strobe_t strobe, input int value, input string what);
    int cycles = 0;
    int seen;
    do begin
      @(negedge clk_ref);
      cycles++;
      case (strobe)
        PROGRAM: seen = program_dones;
        WORD:    seen = word_dones;
        default: seen = tuner_dones;
      endcase
    end while (seen < value && cycles < 20000);
    check(what, seen, value);
  endtask

  task automatic wait_flash_idle();
    op_status_t  status;
    logic [31:0] data;
    int          polls = 0;
    do begin
      repeat (50) @(negedge clk_ref);
      access(BUS_READ, 16'h0082, '0, status, data);
      polls++;
    end while (data[0] && polls < 400);
    check("flash busy after the command", data[0], 1'b0);
  endtask

  task automatic check_frame(input string bus, input int index, input int bits, input logic [63:0] value,
                             input int got_bits, input logic [63:0] got_value);
    check($sformatf("%s frame %0d length", bus, index), got_bits, bits);
    check($sformatf("%s frame %0d bits", bus, index), got_value, value);
  endtask

  initial begin
    op_status_t  status;
    logic [31:0] data;
    int          tuner_violations, answers_before;

    bad_input = $test$plusargs("bad_input");

    // reset, with a request in its last cycle
    repeat (6) @(negedge clk_ref);
    $display("spi_smoke: reset");
    check("adc chip select in reset", adc_spi_cs_n, 1'b1);
    check("flash chip select in reset", flash_cs_n, 1'b1);
    reg_request_valid   <= 1'b1;
    reg_request_kind    <= BUS_READ;
    reg_request_address <= 16'h0088;
    @(negedge clk_ref);
    reg_request_valid <= 1'b0;
    rst_ref           <= 1'b0;
    check("answer to a request in reset", reg_answer_valid, 1'b1);
    check("status of a request in reset", reg_answer_status, OP_DOMAIN_IN_RESET);
    @(negedge clk_ref);
    check("answers to the request in reset", answers, 1);

    // Check for unknown outputs once reset has ended. Reduce by XOR rather
    // than with $isunknown, which Icarus gets wrong on a concatenation of
    // inout nets.
    check("unknown outputs after reset",
          (^{reg_answer_valid, adc_spi_sclk, adc_spi_mosi, adc_spi_cs_n, tuner_spi_sclk,
             tuner_spi_mosi, tuner_spi_cs_n, flash_cs_n, flash_d0, flash_d2, flash_d3, flash_clock,
             adc_program_done, adc_word_done, adc_ready, tuner_done, retune}) === 1'bx, 1'b0);

    // registers after reset
    $display("spi_smoke: reset values");
    expect_read(16'h0088, 32'd2);
    expect_read(16'h0090, 32'h00003c);
    expect_read(16'h0091, 32'h001401);
    expect_read(16'h0092, 32'h0);
    expect_read(16'h0089, 32'h0);
    expect_read(16'h0082, 32'h0);
    check("adc ready after reset", adc_ready, 1'b0);

    // ADC programming, two setup frames
    $display("spi_smoke: ADC programming");
    pulse(PROGRAM);
    wait_for(PROGRAM, 1, "ADC programming runs");
    check("adc ready after programming", adc_ready, 1'b1);
    check("adc frames", adc_bus.frames, 2);
    check_frame("adc", 0, 24, 64'h00003c, adc_bus.frame_bits[0], adc_bus.frame_value[0]);
    check_frame("adc", 1, 24, 64'h001401, adc_bus.frame_bits[1], adc_bus.frame_value[1]);
    expect_read(16'h0089, 32'h0100);

    // one deskew word, then a word and a run in arrival order
    $display("spi_smoke: ADC words in arrival order");
    adc_word = 24'h000d04;
    pulse(WORD);
    repeat (20) @(negedge clk_ref);
    adc_word = 24'h000d00;
    pulse(WORD);
    pulse(PROGRAM);
    check("adc ready while a run waits", adc_ready, 1'b0);
    wait_for(PROGRAM, 2, "ADC programming runs");
    check("deskew words sent", word_dones, 2);
    check("adc frames", adc_bus.frames, 6);
    check_frame("adc", 2, 24, 64'h000d04, adc_bus.frame_bits[2], adc_bus.frame_value[2]);
    check_frame("adc", 3, 24, 64'h000d00, adc_bus.frame_bits[3], adc_bus.frame_value[3]);
    check_frame("adc", 4, 24, 64'h00003c, adc_bus.frame_bits[4], adc_bus.frame_value[4]);
    check_frame("adc", 5, 24, 64'h001401, adc_bus.frame_bits[5], adc_bus.frame_value[5]);

    // tuner word
    $display("spi_smoke: tuner word");
    tuner_word = 32'h1234_5678;
    pulse(TUNER);
    wait_for(TUNER, 1, "tuner frames ended");
    check("retune pulses", retunes, 1);
    check("tuner deselected at its done pulse", selected_at_done, 0);
    check("tuner frames", tuner_bus.frames, 1);
    check_frame("tuner", 0, 32, bad_input ? 64'h1234_5679 : 64'h1234_5678,
                tuner_bus.frame_bits[0], tuner_bus.frame_value[0]);
    tuner_lock = 1'b1;
    repeat (4) @(negedge clk_ref);
    expect_read(16'h0089, 32'h0204);

    // flash ID
    $display("spi_smoke: flash ID");
    expect_write(16'h0081, 32'd1, OP_OK);
    expect_write(16'h0081, 32'd5, OP_BUSY);
    expect_write(16'h0100, 32'h1, OP_BUSY);
    repeat (300) @(negedge clk_ref);
    check("flash frames", flash_bus.frames, 1);
    check_frame("flash", 0, 32, 64'h9f00_0000, flash_bus.frame_bits[0], flash_bus.frame_value[0]);
    expect_read(16'h0083, 32'(FLASH_ID_VALUE));
    expect_read(16'h0082, 32'h0001_0000);
    check("d2 and d3 held high", {flash_d2, flash_d3}, 2'b11);

    // refused commands send nothing
    $display("spi_smoke: refused commands");
    expect_write(16'h0080, 32'h00_1000, OP_OK);
    expect_write(16'h0081, 32'd3, OP_VALUE_REFUSED);
    expect_read(16'h0082, 32'h0001_0002);
    expect_write(16'h0084, 32'h554e_4c4b, OP_OK);
    expect_read(16'h0084, 32'd1);
    expect_write(16'h0080, 32'h40_0010, OP_OK);
    expect_write(16'h0081, 32'd4, OP_VALUE_REFUSED);
    expect_write(16'h0081, 32'd6, OP_VALUE_REFUSED);
    expect_write(16'h0084, 32'h0, OP_OK);
    expect_read(16'h0084, 32'd0);
    repeat (100) @(negedge clk_ref);
    check("flash frames after refusals", flash_bus.frames, 1);
    expect_write(16'h0088, 32'd17, OP_VALUE_REFUSED);
    expect_read(16'h0088, 32'd2);
    expect_write(16'h0082, 32'd0, OP_NO_REGISTER);
    expect_write(16'h0085, 32'd0, OP_NO_REGISTER);
    expect_write(16'h0101, 32'hdead_beef, OP_OK);
    expect_read(16'h0101, 32'hdead_beef);

    // read a page into the buffer
    $display("spi_smoke: flash read");
    expect_write(16'h0080, 32'h40_0100, OP_OK);
    expect_write(16'h0081, 32'd2, OP_OK);
    wait_flash_idle();
    check("flash frames after the read", flash_bus.frames, 2);
    check("flash read frame length", flash_bus.frame_bits[1], 32 + 2048);
    expect_read(16'h0100, {flash_byte(24'h400100), flash_byte(24'h400101), flash_byte(24'h400102), flash_byte(24'h400103)});
    expect_read(16'h013f, {flash_byte(24'h4001fc), flash_byte(24'h4001fd), flash_byte(24'h4001fe), flash_byte(24'h4001ff)});

    // program the buffer back, polling until the write ends
    $display("spi_smoke: flash program");
    for (int w = 0; w < 64; w++) expect_write(16'h0100 + 16'(w), 32'h0102_0304 * w + 32'h1111_0000, OP_OK);
    expect_write(16'h0080, 32'h40_0200, OP_OK);
    expect_write(16'h0081, 32'd4, OP_OK);
    wait_flash_idle();
    check("flash frames after the program", flash_bus.frames, 8);
    check_frame("flash", 2, 8, 64'h06, flash_bus.frame_bits[2], flash_bus.frame_value[2]);
    check_frame("flash", 3, 16, 64'h0500, flash_bus.frame_bits[3], flash_bus.frame_value[3]);
    check("flash program frame length", flash_bus.frame_bits[4], 32 + 2048);
    check_frame("flash", 5, 16, 64'h0500, flash_bus.frame_bits[5], flash_bus.frame_value[5]);
    check_frame("flash", 7, 16, 64'h0500, flash_bus.frame_bits[7], flash_bus.frame_value[7]);
    check("flash program address", flash_address, 24'h40_0200);
    check("flash program bytes", flash_page_bytes, 256);
    for (int b = 0; b < 256; b++) begin
      logic [31:0] word;
      word = 32'h0102_0304 * (b / 4) + 32'h1111_0000;
      check($sformatf("flash program byte %0d", b), flash_page[b], word[31 - 8 * (b % 4) -: 8]);
    end

    // erase the fallback image's first sector once unlocked
    $display("spi_smoke: flash erase");
    expect_write(16'h0084, 32'h554e_4c4b, OP_OK);
    expect_write(16'h0080, 32'h00_1000, OP_OK);
    expect_write(16'h0081, 32'd3, OP_OK);
    wait_flash_idle();
    expect_write(16'h0084, 32'h0, OP_OK);
    check("flash frames after the erase", flash_bus.frames, 14);
    check_frame("flash", 8, 8, 64'h06, flash_bus.frame_bits[8], flash_bus.frame_value[8]);
    check_frame("flash", 9, 16, 64'h0500, flash_bus.frame_bits[9], flash_bus.frame_value[9]);
    check_frame("flash", 10, 32, 64'h2000_1000, flash_bus.frame_bits[10], flash_bus.frame_value[10]);
    expect_read(16'h0082, 32'h0004_0000);

    // reset in the middle of a tuner frame, then an access in its first cycle
    $display("spi_smoke: reset during a frame");
    tuner_word = 32'h0f0f_0f0f;
    pulse(TUNER);
    repeat (40) @(negedge clk_ref);
    check("tuner selected before the reset", tuner_spi_cs_n, 1'b0);
    tuner_violations = tuner_bus.violations;
    answers_before   = answers;
    rst_ref <= 1'b1;
    repeat (2) @(negedge clk_ref);
    check("tuner deselected in reset", tuner_spi_cs_n, 1'b1);
    check("tuner clock low in reset", tuner_spi_sclk, 1'b0);
    rst_ref             <= 1'b0;
    reg_request_valid   <= 1'b1;
    reg_request_kind    <= BUS_READ;
    reg_request_address <= 16'h0088;
    @(negedge clk_ref);
    reg_request_valid <= 1'b0;
    repeat (6) @(negedge clk_ref);
    check("answers to the first access after reset", answers - answers_before, 1);
    check("status of the first access after reset", last_status, OP_OK);
    check("ADC_SETUP_COUNT after reset", last_data, 32'd2);
    expect_read(16'h0101, 32'h1213_0304);
    repeat (200) @(negedge clk_ref);
    check("tuner frames after the reset", tuner_bus.frames, 2);
    check("tuner done pulses after the reset", tuner_dones, 1);

    // timing on every bus
    check("adc timing violations", adc_bus.violations, 0);
    check("tuner timing violations before the reset", tuner_violations, 0);
    check("flash timing violations", flash_bus.violations, 0);

    $display("spi_smoke: %0d checks passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("spi_smoke: PASS");
      $finish;
    end else begin
      $display("spi_smoke: FAIL");
      $fatal(1, "spi_smoke: %0d checks failed", failed);
    end
  end

  // stop a run that hangs
  initial begin
    #5ms;
    $display("spi_smoke: FAIL at %0t: timeout", $realtime);
    $fatal(1, "spi_smoke: timeout");
  end

endmodule
