// SPI control testbench
`timescale 1ns / 1ps

module tb_spi;
  import command_pkg::*;
  import spi_pkg::*;

  localparam logic [23:0] JEDEC_ID = 24'h5e4018;

  // clk_ref 25 MHz and its power-up reset
  logic clk_ref = 1'b0;
  logic power_up = 1'b1;
  logic rst_ref;

  always #20 clk_ref = !clk_ref;

  reset_sync reset_ref (.clk(clk_ref), .rst_in(power_up), .rst_out(rst_ref));

  // unit under test
  logic        reg_request_valid = 1'b0;
  bus_kind_t   reg_request_kind = BUS_READ;
  logic [15:0] reg_request_address = '0;
  logic [31:0] reg_request_data = '0;
  logic        reg_answer_valid;
  op_status_t  reg_answer_status;
  logic [31:0] reg_answer_data;

  logic adc_spi_sclk, adc_spi_mosi, adc_spi_cs_n, adc_spi_miso;
  logic tuner_spi_sclk, tuner_spi_mosi, tuner_spi_cs_n, tuner_spi_miso, tuner_lock;
  logic flash_cs_n;
  wire  flash_d0, flash_d1, flash_d2, flash_d3;

  logic        adc_program_request = 1'b0, adc_program_done;
  logic        adc_word_request = 1'b0, adc_word_done, adc_ready;
  logic [23:0] adc_word = '0;
  logic        tuner_request = 1'b0, tuner_done, retune;
  logic [31:0] tuner_word = '0;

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
    .adc_spi_miso        (adc_spi_miso),
    .tuner_spi_sclk      (tuner_spi_sclk),
    .tuner_spi_mosi      (tuner_spi_mosi),
    .tuner_spi_cs_n      (tuner_spi_cs_n),
    .tuner_spi_miso      (tuner_spi_miso),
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

  // devices, each ending the run on a protocol violation
  logic adc_pattern;
  int   adc_violations, tuner_violations, flash_violations;

  adc_spi_model adc (
    .sclk (adc_spi_sclk), .mosi (adc_spi_mosi), .cs_n (adc_spi_cs_n), .miso (adc_spi_miso),
    .test_pattern (adc_pattern), .violations (adc_violations)
  );

  tuner_model #(.LOCK_TIME(20_000.0)) tuner (
    .sclk (tuner_spi_sclk), .mosi (tuner_spi_mosi), .cs_n (tuner_spi_cs_n), .miso (tuner_spi_miso),
    .tuner_lock (tuner_lock), .violations (tuner_violations)
  );

  // The flash clock leaves through USRMCLK, whose model shows it as a wire.
  spi_flash_model #(.JEDEC_ID(JEDEC_ID)) flash (
    .sclk (dut.config_clock.flash_clock), .cs_n (flash_cs_n),
    .d0 (flash_d0), .d1 (flash_d1), .d2 (flash_d2), .d3 (flash_d3),
    .violations (flash_violations)
  );

  // checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("spi: FAIL %s", what);
    end
  endtask

  // Count answers, so a lost or doubled answer fails.
  int requests = 0;
  int answers = 0;

  always @(negedge clk_ref) if (reg_answer_valid) answers++;

  // One register access, answered within 64 cycles. The bench drives and
  // samples on falling edges only, because Verilator may let a process
  // that wakes on a rising edge change an input before the flops take it.
  task automatic access(input bus_kind_t kind, input logic [15:0] address, input logic [31:0] data,
                        output op_status_t status, output logic [31:0] value);
    int cycles = 0;
    reg_request_valid   <= 1'b1;
    reg_request_kind    <= kind;
    reg_request_address <= address;
    reg_request_data    <= data;
    requests++;
    @(negedge clk_ref);
    reg_request_valid <= 1'b0;
    while (!reg_answer_valid && cycles < 64) begin
      @(negedge clk_ref);
      cycles++;
    end
    status = reg_answer_status;
    value  = reg_answer_data;
    if (!reg_answer_valid) begin
      check(1'b0, $sformatf("no answer to 0x%04h", address));
      status = OP_NO_REGISTER;
    end
    @(negedge clk_ref);
    check(answers == requests, $sformatf("%0d answers to %0d requests", answers, requests));
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input op_status_t expected,
                              input string what);
    op_status_t  status;
    logic [31:0] value;
    access(BUS_WRITE, address, data, status, value);
    check(status == expected, $sformatf("%s: write 0x%04h status %s, expected %s", what, address,
                                        status.name(), expected.name()));
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    write_expect(address, data, OP_OK, "write");
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] value);
    op_status_t status;
    access(BUS_READ, address, '0, status, value);
    check(status == OP_OK, $sformatf("read 0x%04h status %s", address, status.name()));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read(address, value);
    check(value == expected, $sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, address, value,
                                       expected));
  endtask

  // wait for a strobe, at most the given number of cycles
  task automatic wait_strobe(input int which, input int limit, input string what);
    int cycles = 0;
    do begin
      @(negedge clk_ref);
      cycles++;
    end while (!(which == 0 ? adc_program_done : which == 1 ? adc_word_done : tuner_done) && cycles < limit);
    check(cycles < limit, $sformatf("%s within %0d cycles", what, limit));
  endtask

  // run a flash command and poll FLASH_STATUS until it ends
  task automatic flash_run(input int command, input int limit, input string what);
    logic [31:0] value;
    int          polls = 0;
    write_ok(ADDRESS_FLASH_COMMAND, command);
    do begin
      repeat (50) @(negedge clk_ref);
      read(ADDRESS_FLASH_STATUS, value);
      polls++;
    end while (value[0] && polls < limit);
    check(!value[0], $sformatf("%s ends", what));
  endtask

  task automatic expect_refused(input int command, input string what);
    int logged = flash.commands.size();
    write_expect(ADDRESS_FLASH_COMMAND, command, OP_VALUE_REFUSED, what);
    repeat (200) @(negedge clk_ref);
    check(flash.commands.size() == logged, $sformatf("%s: nothing sent to the flash", what));
  endtask

  // The tail of the flash log must be write enable, the status read that
  // shows its latch, the opcode given, then status polls up to the last one,
  // which shows the write finished. An ignored write ends with write disable.
  task automatic check_write_sequence(input int start, input logic [7:0] opcode, input string what,
                                      input bit ignored = 1'b0);
    int  polls_end = flash.commands.size() - int'(ignored);
    bit  ok = polls_end >= start + 4 && flash.commands[start] == 8'h06
              && flash.commands[start + 1] == 8'h05 && flash.commands[start + 2] == opcode;
    for (int k = start + 3; ok && k < polls_end; k++) ok &= flash.commands[k] == 8'h05;
    if (ignored) ok &= flash.commands[polls_end] == 8'h04;
    check(ok, $sformatf("%s: write enable, status, opcode 0x%02h and status polls%s", what, opcode,
                        ignored ? ", then write disable" : ""));
    check(!flash.write_in_progress, $sformatf("%s: flash idle at the end", what));
  endtask

  logic [31:0] value;
  logic [31:0] page [64];
  int          completed = 0;
  int          start;
  int          retunes = 0;

  always @(negedge clk_ref) if (retune) retunes++;

  initial begin
    op_status_t status;

    // reset: an access during it and one in the first cycle after it
    $display("spi: reset");
    repeat (3) @(negedge clk_ref);
    access(BUS_READ, ADDRESS_ADC_SETUP_COUNT, '0, status, value);
    check(status == ($test$plusargs("bad_reset") ? OP_OK : OP_DOMAIN_IN_RESET),
          $sformatf("access during reset answered %s", status.name()));
    repeat (4) @(negedge clk_ref);
    power_up = 1'b0;
    wait (rst_ref === 1'b0);
    @(negedge clk_ref);
    access(BUS_READ, ADDRESS_ADC_SETUP_COUNT, '0, status, value);
    check(status == OP_OK && value == 32'd2, "access in the first cycle after reset");

    $display("spi: register defaults");
    read_expect(ADDRESS_ADC_SETUP, 32'h00003c, "ADC_SETUP[0]");
    read_expect(ADDRESS_ADC_SETUP + 1, 32'h001401, "ADC_SETUP[1]");
    for (int k = 2; k < 16; k++) read_expect(ADDRESS_ADC_SETUP + 16'(k), '0, "ADC_SETUP reset");
    read_expect(ADDRESS_FLASH_ADDRESS, '0, "FLASH_ADDRESS reset");
    read_expect(ADDRESS_FLASH_STATUS, '0, "FLASH_STATUS reset");
    read_expect(ADDRESS_FLASH_UNLOCK, '0, "FLASH_UNLOCK reset");
    read_expect(ADDRESS_SPI_STATUS, '0, "SPI_STATUS reset");
    access(BUS_READ, 16'h0085, '0, status, value);
    check(status == OP_NO_REGISTER, "0x0085 has no register");

    // ADC programming with the reset words
    $display("spi: ADC programming, two words");
    adc_program_request <= 1'b1;
    @(negedge clk_ref);
    adc_program_request <= 1'b0;
    repeat (20) @(negedge clk_ref);
    read(ADDRESS_SPI_STATUS, value);
    check(value[0] && !adc_ready, "ADC programming busy");
    wait_strobe(0, 20_000, "ADC programming done");
    check(adc.frames.size() == 2 && adc.frames[0] == 24'h00003c && adc.frames[1] == 24'h001401,
          "ADC frames 0x00003c, 0x001401");
    repeat (2) @(negedge clk_ref);
    check(adc_ready, "adc_ready after programming");
    read(ADDRESS_SPI_STATUS, value);
    check(!value[0] && value[15:8] == 8'd1, $sformatf("SPI_STATUS 0x%04h after one run", value[15:0]));

    // five words in order
    $display("spi: ADC programming, five words");
    write_ok(ADDRESS_ADC_SETUP_COUNT, 5);
    write_ok(ADDRESS_ADC_SETUP + 2, 32'h0012ab);
    write_ok(ADDRESS_ADC_SETUP + 3, 32'h000d04);
    write_ok(ADDRESS_ADC_SETUP + 4, 32'h000d00);
    write_ok(ADDRESS_ADC_SETUP + 15, 32'hffffffff);
    read_expect(ADDRESS_ADC_SETUP + 15, 32'h00ffffff, "ADC_SETUP keeps 24 bits");
    write_ok(ADDRESS_ADC_SETUP + 15, 32'h0);
    write_expect(ADDRESS_ADC_SETUP_COUNT, 17, OP_VALUE_REFUSED, "ADC_SETUP_COUNT 17");
    read_expect(ADDRESS_ADC_SETUP_COUNT, 5, "ADC_SETUP_COUNT unchanged");
    adc.frames.delete();
    adc_program_request <= 1'b1;
    @(negedge clk_ref);
    adc_program_request <= 1'b0;
    wait_strobe(0, 40_000, "ADC programming done");
    begin
      logic [23:0] expected [5];
      bit          same;
      expected = '{24'h00003c, 24'h001401, 24'h0012ab, 24'h000d04, 24'h000d00};
      same     = adc.frames.size() == 5;
      if ($test$plusargs("bad_order")) expected = '{24'h000d00, 24'h000d04, 24'h0012ab, 24'h001401, 24'h00003c};
      for (int k = 0; same && k < 5; k++) same &= adc.frames[k] == expected[k];
      check(same, "ADC_SETUP[0..4] sent in order");
    end

    // no words at all
    write_ok(ADDRESS_ADC_SETUP_COUNT, 0);
    adc.frames.delete();
    adc_program_request <= 1'b1;
    @(negedge clk_ref);
    adc_program_request <= 1'b0;
    wait_strobe(0, 1_000, "ADC programming of no words done");
    repeat (200) @(negedge clk_ref);
    check(adc.frames.size() == 0, "no frame with ADC_SETUP_COUNT 0");
    write_ok(ADDRESS_ADC_SETUP_COUNT, 2);
    read(ADDRESS_SPI_STATUS, value);
    check(value[15:8] == 8'd3, "three ADC programming runs counted");

    // deskew words
    $display("spi: ADC words");
    adc_word_request <= 1'b1;
    adc_word         <= 24'h000d04;
    @(negedge clk_ref);
    adc_word_request <= 1'b0;
    adc_word         <= 24'h0;
    wait_strobe(1, 2_000, "ADC word done");
    check(adc_pattern, "test pattern on after 0x000d04");
    adc_word_request <= 1'b1;
    adc_word         <= 24'h000d00;
    @(negedge clk_ref);
    adc_word_request <= 1'b0;
    wait_strobe(1, 2_000, "ADC word done");
    check(!adc_pattern, "test pattern off after 0x000d00");

    // a programming run and a word that meet
    adc.frames.delete();
    adc_program_request <= 1'b1;
    @(negedge clk_ref);
    adc_program_request <= 1'b0;
    adc_word_request    <= 1'b1;
    adc_word            <= 24'h000d04;
    @(negedge clk_ref);
    adc_word_request <= 1'b0;
    fork
      wait_strobe(0, 20_000, "programming done beside a word");
      wait_strobe(1, 20_000, "word done beside programming");
    join
    check(adc.frames.size() == 3 && adc.frames[0] == 24'h00003c && adc.frames[1] == 24'h001401
          && adc.frames[2] == 24'h000d04, "programming and word sent in arrival order");
    adc.write_register(13'h00d, 8'h00);

    // tuner
    $display("spi: tuner frames");
    tuner_request <= 1'b1;
    tuner_word    <= 32'h1234_5678;
    @(negedge clk_ref);
    tuner_request <= 1'b0;
    repeat (20) @(negedge clk_ref);
    read(ADDRESS_SPI_STATUS, value);
    check(value[1], "tuner programming busy");
    wait_strobe(2, 2_000, "tuner done");
    check(tuner.words.size() == 1 && tuner.words[0] == ($test$plusargs("bad_tuner") ? 32'h1234_5679 : 32'h1234_5678),
          "tuner word 0x12345678");
    read(ADDRESS_SPI_STATUS, value);
    check(!value[1] && !value[2], "tuner idle and not locked just after the frame");
    repeat (600) @(negedge clk_ref);
    read(ADDRESS_SPI_STATUS, value);
    check(value[2], "tuner lock shown in SPI_STATUS");
    tuner_request <= 1'b1;
    tuner_word    <= 32'hfedc_ba98;
    @(negedge clk_ref);
    tuner_request <= 1'b0;
    wait_strobe(2, 2_000, "tuner done");
    @(negedge clk_ref);
    check(tuner.words.size() == 2 && tuner.words[1] == 32'hfedc_ba98, "tuner word 0xfedcba98");
    check(retunes == 2, $sformatf("%0d retune strobes for two frames", retunes));

    // flash identification, and BUSY while it runs
    $display("spi: flash ID");
    write_ok(ADDRESS_FLASH_COMMAND, FLASH_READ_ID);
    read(ADDRESS_FLASH_STATUS, value);
    check(value[0], "FLASH_STATUS busy while a command runs");
    write_expect(ADDRESS_FLASH_COMMAND, FLASH_READ_STATUS, $test$plusargs("bad_busy") ? OP_OK : OP_BUSY,
                 "command while busy");
    write_expect(ADDRESS_FLASH_BUFFER, 32'hdead_beef, OP_BUSY, "buffer write while busy");
    do begin
      repeat (20) @(negedge clk_ref);
      read(ADDRESS_FLASH_STATUS, value);
    end while (value[0]);
    completed++;
    read_expect(ADDRESS_FLASH_ID, $test$plusargs("bad_id") ? JEDEC_ID ^ 24'h1 : JEDEC_ID, "flash ID");
    check(flash.commands.size() == 1 && flash.commands[0] == 8'h9f, "one 0x9f frame");
    read_expect(ADDRESS_FLASH_BUFFER, '0, "buffer untouched by the refused write");

    // read a page
    $display("spi: flash read");
    for (int k = 0; k < 4096; k++) flash.write_byte(32'h400000 + k, 8'(k * 13 + 5));
    write_ok(ADDRESS_FLASH_ADDRESS, 32'h400100);
    flash_run(FLASH_READ, 400, "read");
    completed++;
    begin
      bit same;
      same = 1'b1;
      for (int w = 0; w < 64; w++) begin
        read(ADDRESS_FLASH_BUFFER + 16'(w), value);
        for (int b = 0; b < 4; b++) same &= value[31 - 8 * b -: 8] == flash.read_byte(32'h400100 + 4 * w + b);
      end
      check(same, "buffer holds the page at 0x400100, byte 4w in bits 31:24");
    end

    // erase a sector of the primary image
    $display("spi: flash erase");
    start = flash.commands.size();
    write_ok(ADDRESS_FLASH_ADDRESS, 32'h400000);
    flash_run(FLASH_ERASE, 400, "erase");
    completed++;
    check(flash.erases == 1 && flash.read_byte(32'h400000) == 8'hff && flash.read_byte(32'h400fff) == 8'hff,
          "sector 0x400000 erased");
    check_write_sequence(start, 8'h20, "erase");
    read(ADDRESS_FLASH_STATUS, value);
    check(value[15:8] == 8'h00 && value[1] == 1'b0, $sformatf("FLASH_STATUS 0x%08h after the erase", value));

    // program a page
    $display("spi: flash program");
    for (int w = 0; w < 64; w++) begin
      page[w] = {8'(4 * w), 8'(4 * w + 1) ^ 8'h5a, 8'(~w), 8'(w * 3)};
      write_ok(ADDRESS_FLASH_BUFFER + 16'(w), page[w]);
    end
    read_expect(ADDRESS_FLASH_BUFFER + 7, page[7], "buffer word 7");
    start = flash.commands.size();
    write_ok(ADDRESS_FLASH_ADDRESS, 32'h400200);
    flash_run(FLASH_PROGRAM, 400, "program");
    completed++;
    begin
      bit same;
      same = 1'b1;
      for (int w = 0; w < 64; w++)
        for (int b = 0; b < 4; b++)
          same &= flash.read_byte(32'h400200 + 4 * w + b)
                  == (page[w][31 - 8 * b -: 8] ^ 8'($test$plusargs("bad_program") && w == 5 && b == 0));
      check(same, "page 0x400200 programmed from the buffer");
    end
    check(flash.programs == 1, "one program");
    check_write_sequence(start, 8'h02, "program");

    // A protected block ignores the erase and keeps the latch set, so the
    // command ends refused and is not counted.
    $display("spi: erase ignored by a protected flash block");
    flash.protect_start = 32'h500000;
    flash.protect_end   = 32'h510000;
    flash.write_byte(32'h500010, 8'h3c);
    start = flash.commands.size();
    write_ok(ADDRESS_FLASH_ADDRESS, 32'h500000);
    flash_run(FLASH_ERASE, 400, "erase of a protected block");
    check(flash.ignored == 1 && flash.read_byte(32'h500010) == 8'h3c, "protected byte kept");
    check_write_sequence(start, 8'h20, "erase of a protected block", 1'b1);
    check(!flash.write_enabled, "latch clear after the ignored erase");
    read(ADDRESS_FLASH_STATUS, value);
    check(value[2:1] == ($test$plusargs("bad_refusal") ? 2'b00 : 2'b11) && value[31:16] == 16'(completed),
          $sformatf("FLASH_STATUS 0x%08h after the ignored erase, expected bits 2:1 set and %0d commands",
                    value, completed));

    // without the latch the program opcode is never sent
    $display("spi: program with the write-enable latch held clear");
    flash.ignore_write_enable = 1'b1;
    start = flash.commands.size();
    write_ok(ADDRESS_FLASH_ADDRESS, 32'h500100);
    flash_run(FLASH_PROGRAM, 400, "program without the latch");
    check(flash.commands.size() == start + 2 && flash.commands[start] == 8'h06 && flash.commands[start + 1] == 8'h05,
          $sformatf("program without the latch: %0d frames, expected write enable and one status read",
                    flash.commands.size() - start));
    read(ADDRESS_FLASH_STATUS, value);
    check(value[2:1] == 2'b11 && value[15:8] == 8'h00 && value[31:16] == 16'(completed),
          $sformatf("FLASH_STATUS 0x%08h after the program without the latch", value));
    flash.ignore_write_enable = 1'b0;
    flash.protect_end         = 0;

    // refused commands
    $display("spi: refused commands");
    write_ok(ADDRESS_FLASH_ADDRESS, 32'h400201);
    expect_refused(FLASH_PROGRAM, "program at 0x400201");
    write_ok(ADDRESS_FLASH_ADDRESS, 32'h400000);
    expect_refused(0, "command 0");
    expect_refused(6, "command 6");
    expect_refused(7, "command 7");

    // the fallback image, locked, then unlocked, then locked again
    $display("spi: fallback image lock");
    flash.write_byte(32'h001234, 8'h12);
    write_ok(ADDRESS_FLASH_ADDRESS, 32'h001000);
    if (!$test$plusargs("bad_lock")) expect_refused(FLASH_ERASE, "erase of 0x001000 while locked");
    else begin
      write_ok(ADDRESS_FLASH_COMMAND, FLASH_ERASE);
      repeat (200) @(negedge clk_ref);
    end
    read(ADDRESS_FLASH_STATUS, value);
    check(value[1], "FLASH_STATUS bit 1 after a refused command");
    check(flash.read_byte(32'h001234) == 8'h12, "fallback byte kept");
    write_ok(ADDRESS_FLASH_ADDRESS, 32'h3fff00);
    expect_refused(FLASH_PROGRAM, "program of 0x3fff00 while locked");
    write_ok(ADDRESS_FLASH_UNLOCK, 32'h1234_5678);
    read_expect(ADDRESS_FLASH_UNLOCK, 0, "FLASH_UNLOCK stays closed on a wrong key");
    expect_refused(FLASH_PROGRAM, "program of 0x3fff00 after a wrong key");

    write_ok(ADDRESS_FLASH_UNLOCK, UNLOCK_KEY);
    read_expect(ADDRESS_FLASH_UNLOCK, 1, "FLASH_UNLOCK open");
    write_ok(ADDRESS_FLASH_ADDRESS, 32'h001000);
    start = flash.commands.size();
    flash_run(FLASH_ERASE, 400, "erase of the fallback sector");
    completed++;
    check(flash.read_byte(32'h001234) == 8'hff, "fallback sector erased after FLASH_UNLOCK");
    read(ADDRESS_FLASH_STATUS, value);
    check(value[2:1] == 2'b00, "FLASH_STATUS bits 2:1 cleared by the next command");
    write_ok(ADDRESS_FLASH_ADDRESS, 32'h3fff00);
    flash_run(FLASH_PROGRAM, 400, "program of the fallback page");
    completed++;
    check(flash.read_byte(32'h3fff00) == page[0][31:24] && flash.read_byte(32'h3fffff) == page[63][7:0],
          "fallback page programmed after FLASH_UNLOCK");
    write_ok(ADDRESS_FLASH_UNLOCK, 0);
    read_expect(ADDRESS_FLASH_UNLOCK, 0, "FLASH_UNLOCK closed again");
    write_ok(ADDRESS_FLASH_ADDRESS, 32'h001000);
    expect_refused(FLASH_ERASE, "erase of 0x001000 after closing");

    // status read and the command count
    $display("spi: flash status");
    flash_run(FLASH_READ_STATUS, 50, "status read");
    completed++;
    read(ADDRESS_FLASH_STATUS, value);
    check(value[15:8] == 8'h00 && value[31:16] == 16'(completed),
          $sformatf("FLASH_STATUS 0x%08h, expected %0d commands", value, completed));

    check(adc_violations == 0 && tuner_violations == 0 && flash_violations == 0, "no protocol violation");
    $display("spi: %0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) $display("spi: PASS");
    else                           $display("spi: FAIL");
    $finish;
  end

  // end a run that hangs
  initial begin
    #100ms;
    $display("spi: FAIL time-out");
    $display("spi: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "spi: time-out");
  end

endmodule
