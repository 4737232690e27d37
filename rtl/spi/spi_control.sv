// ADC, tuner and flash SPI masters
module spi_control
  import command_pkg::*;
  import spi_pkg::*;
(
  input  logic        clk_ref,
  input  logic        rst_ref,

  // register slave
  input  logic        reg_request_valid,
  input  bus_kind_t   reg_request_kind,
  input  logic [15:0] reg_request_address,
  input  logic [31:0] reg_request_data,
  output logic        reg_answer_valid,
  output op_status_t  reg_answer_status,
  output logic [31:0] reg_answer_data,

  // ADC bus
  output logic        adc_spi_sclk,
  output logic        adc_spi_mosi,
  output logic        adc_spi_cs_n,
  input  logic        adc_spi_miso,

  // tuner bus
  output logic        tuner_spi_sclk,
  output logic        tuner_spi_mosi,
  output logic        tuner_spi_cs_n,
  input  logic        tuner_spi_miso,
  input  logic        tuner_lock,

  // configuration flash, clock through USRMCLK
  output logic        flash_cs_n,
  inout  wire         flash_d0,
  inout  wire         flash_d1,
  inout  wire         flash_d2,
  inout  wire         flash_d3,

  // ADC programming and deskew words
  input  logic        adc_program_request,
  output logic        adc_program_done,
  input  logic        adc_word_request,
  input  logic [23:0] adc_word,
  output logic        adc_word_done,
  output logic        adc_ready,

  // tuner programming
  input  logic        tuner_request,
  input  logic [31:0] tuner_word,
  output logic        tuner_done,
  output logic        retune
);

  // take the request
  logic        stage1, stage2, stage3;
  logic        write;
  logic [15:0] address;
  logic [31:0] data;

  always_ff @(posedge clk_ref) begin
    if (reg_request_valid) begin
      write   <= reg_request_kind == BUS_WRITE;
      address <= reg_request_address;
      data    <= reg_request_data;
    end
  end

  // decode the address
  typedef enum logic [3:0] {
    TARGET_NONE,
    TARGET_FLASH_ADDRESS,
    TARGET_FLASH_COMMAND,
    TARGET_FLASH_STATUS,
    TARGET_FLASH_ID,
    TARGET_FLASH_UNLOCK,
    TARGET_SETUP_COUNT,
    TARGET_SPI_STATUS,
    TARGET_SETUP,
    TARGET_BUFFER
  } target_t;

  target_t        target, decoded;
  logic [3:0]     setup_index;
  logic [5:0]     buffer_index;
  logic           count_in_range, command_known, key_match;
  flash_command_t command;

  always_comb begin
    if (address[15:4] == ADDRESS_ADC_SETUP[15:4])
      decoded = TARGET_SETUP;
    else if (address[15:6] == ADDRESS_FLASH_BUFFER[15:6])
      decoded = TARGET_BUFFER;
    else begin
      case (address)
        ADDRESS_FLASH_ADDRESS:   decoded = TARGET_FLASH_ADDRESS;
        ADDRESS_FLASH_COMMAND:   decoded = TARGET_FLASH_COMMAND;
        ADDRESS_FLASH_STATUS:    decoded = TARGET_FLASH_STATUS;
        ADDRESS_FLASH_ID:        decoded = TARGET_FLASH_ID;
        ADDRESS_FLASH_UNLOCK:    decoded = TARGET_FLASH_UNLOCK;
        ADDRESS_ADC_SETUP_COUNT: decoded = TARGET_SETUP_COUNT;
        ADDRESS_SPI_STATUS:      decoded = TARGET_SPI_STATUS;
        default:                 decoded = TARGET_NONE;
      endcase
    end
  end

  always_ff @(posedge clk_ref) begin
    if (stage1) begin
      target         <= decoded;
      setup_index    <= address[3:0];
      buffer_index   <= address[5:0];
      count_in_range <= data[31:5] == '0 && data[4:0] <= 5'(SETUP_WORDS);
      command_known  <= data[31:3] == '0 && data[2:0] >= 3'(FLASH_READ_ID)
                        && data[2:0] <= 3'(FLASH_READ_STATUS);
      command        <= flash_command_t'(data[2:0]);
      key_match      <= data == UNLOCK_KEY;
    end
  end

  // settings
  logic [23:0]      flash_address;
  logic             unlocked, last_refused;
  logic [4:0]       setup_count;
  logic [23:0]      setup_words [SETUP_WORDS];
  logic             flash_busy, flash_start;
  logic [23:0]      flash_id;
  logic [7:0]       flash_status_register;
  logic             flash_refused;
  logic [15:0]      flash_commands;
  logic             buffer_write, buffer_read;
  logic [31:0]      buffer_read_data;
  logic             adc_program_busy, tuner_busy, tuner_locked;
  logic [7:0]       adc_runs;

  // check and execute
  op_status_t  status;
  logic [31:0] value;
  logic        protected_page, misaligned, refused;

  assign protected_page = (command == FLASH_ERASE || command == FLASH_PROGRAM)
                          && flash_address[23:22] == 2'b00 && !unlocked;
  assign misaligned     = command == FLASH_PROGRAM && flash_address[7:0] != 8'd0;
  assign refused        = !command_known || protected_page || misaligned;

  always_comb begin
    status       = OP_OK;
    value        = '0;
    flash_start  = 1'b0;
    buffer_write = 1'b0;

    case (target)
      TARGET_FLASH_ADDRESS: value = {8'd0, flash_address};

      TARGET_FLASH_COMMAND: begin
        if (write) begin
          if (flash_busy)   status = OP_BUSY;
          else if (refused) status = OP_VALUE_REFUSED;
          else              flash_start = stage2;
        end
      end

      TARGET_FLASH_STATUS: begin
        value = {flash_commands, flash_status_register, 5'd0, flash_refused, last_refused || flash_refused,
                 flash_busy};
        if (write) status = OP_NO_REGISTER;
      end

      TARGET_FLASH_ID: begin
        value = {8'd0, flash_id};
        if (write) status = OP_NO_REGISTER;
      end

      TARGET_FLASH_UNLOCK: value = {31'd0, unlocked};

      TARGET_SETUP_COUNT: begin
        value = {27'd0, setup_count};
        if (write && !count_in_range) status = OP_VALUE_REFUSED;
      end

      TARGET_SPI_STATUS: begin
        value = {16'd0, adc_runs, 5'd0, tuner_locked, tuner_busy, adc_program_busy};
        if (write) status = OP_NO_REGISTER;
      end

      TARGET_SETUP: value = {8'd0, setup_words[setup_index]};

      TARGET_BUFFER: begin
        if (write) begin
          if (flash_busy) status = OP_BUSY;
          else            buffer_write = stage2;
        end
      end

      default: status = OP_NO_REGISTER;
    endcase
  end

  assign buffer_read = stage2 && target == TARGET_BUFFER && !write;

  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      flash_address <= '0;
      unlocked      <= 1'b0;
      last_refused  <= 1'b0;
      setup_count   <= 5'd2;
    end else if (stage2 && write && status == OP_OK) begin
      case (target)
        TARGET_FLASH_ADDRESS: flash_address <= data[23:0];
        TARGET_FLASH_COMMAND: last_refused  <= 1'b0;
        TARGET_FLASH_UNLOCK:  unlocked      <= key_match;
        TARGET_SETUP_COUNT:   setup_count   <= data[4:0];
        default: ;
      endcase
    end else if (stage2 && write && target == TARGET_FLASH_COMMAND && status == OP_VALUE_REFUSED) begin
      last_refused <= 1'b1;
    end
  end

  // Keep the setup words in LUT RAM. They take their reset values at
  // configuration only, which is the one reset that clk_ref has.
  logic [3:0]  setup_read_index;
  logic [23:0] setup_read_word;

  initial begin
    for (int k = 0; k < SETUP_WORDS; k++) setup_words[k] = '0;
    setup_words[0] = 24'h00003c;
    setup_words[1] = 24'h001401;
  end

  always_ff @(posedge clk_ref) begin
    if (!rst_ref && stage2 && write && target == TARGET_SETUP)
      setup_words[setup_index] <= data[23:0];
  end

  assign setup_read_word = setup_words[setup_read_index];

  // answer
  op_status_t  answer_status;
  logic [31:0] answer_value;
  logic        answer_from_buffer;

  always_ff @(posedge clk_ref) begin
    if (stage2) begin
      answer_status      <= status;
      answer_value       <= write ? 32'd0 : value;
      answer_from_buffer <= buffer_read;
    end
  end

  // Answer a request that arrives during reset at once with DOMAIN_IN_RESET,
  // so the bus never waits on a slave that cannot take it.
  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      stage1            <= 1'b0;
      stage2            <= 1'b0;
      stage3            <= 1'b0;
      reg_answer_valid  <= reg_request_valid;
      reg_answer_status <= OP_DOMAIN_IN_RESET;
      reg_answer_data   <= '0;
    end else begin
      stage1            <= reg_request_valid;
      stage2            <= stage1;
      stage3            <= stage2;
      reg_answer_valid  <= stage3;
      reg_answer_status <= answer_status;
      reg_answer_data   <= answer_from_buffer ? buffer_read_data : answer_value;
    end
  end

  // ADC requests, served in arrival order
  typedef enum logic [1:0] {
    ADC_IDLE,
    ADC_SEND,
    ADC_WAIT
  } adc_state_t;

  adc_state_t  adc_state;
  logic        program_waiting, word_waiting, word_first, sending_word;
  logic [23:0] word_held;
  logic [4:0]  program_count;
  logic [3:0]  program_index;
  logic [23:0] adc_frame;
  logic        adc_ready_to_start, adc_frame_done;

  // latch the requests
  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      program_waiting <= 1'b0;
      word_waiting    <= 1'b0;
      word_first      <= 1'b0;
      word_held       <= '0;
    end else begin
      if (adc_program_request) begin
        program_waiting <= 1'b1;
        if (!word_waiting) word_first <= 1'b0;
      end else if (adc_state == ADC_IDLE && program_waiting && !(word_waiting && word_first)) begin
        program_waiting <= 1'b0;
      end

      if (adc_word_request) begin
        word_waiting <= 1'b1;
        word_held    <= adc_word;
        if (!program_waiting && !adc_program_request) word_first <= 1'b1;
      end else if (adc_state == ADC_IDLE && word_waiting && (word_first || !program_waiting)) begin
        word_waiting <= 1'b0;
      end
    end
  end

  assign setup_read_index = adc_state == ADC_IDLE ? 4'd0 : program_index + 1'b1;

  // send the setup words or the one deskew word
  always_ff @(posedge clk_ref) begin
    adc_program_done <= 1'b0;
    adc_word_done    <= 1'b0;

    if (rst_ref) begin
      adc_state        <= ADC_IDLE;
      sending_word     <= 1'b0;
      program_count    <= '0;
      program_index    <= '0;
      adc_frame        <= '0;
      adc_program_busy <= 1'b0;
      adc_ready        <= 1'b0;
      adc_runs         <= '0;
    end else begin
      case (adc_state)
        ADC_IDLE: begin
          if (word_waiting && (word_first || !program_waiting)) begin
            sending_word <= 1'b1;
            adc_frame    <= word_held;
            adc_state    <= ADC_SEND;
          end else if (program_waiting) begin
            sending_word  <= 1'b0;
            program_count <= setup_count;
            program_index <= '0;
            adc_frame     <= setup_read_word;
            if (setup_count == 5'd0) adc_state <= ADC_WAIT;
            else                     adc_state <= ADC_SEND;
          end
        end

        ADC_SEND: begin
          if (adc_ready_to_start) adc_state <= ADC_WAIT;
        end

        ADC_WAIT: begin
          if (sending_word) begin
            if (adc_frame_done) begin
              adc_word_done <= 1'b1;
              adc_state     <= ADC_IDLE;
            end
          end else if (program_count == 5'd0
                       || (adc_frame_done && 5'(program_index) == program_count - 1'b1)) begin
            adc_program_done <= 1'b1;
            adc_runs         <= adc_runs + 1'b1;
            adc_state        <= ADC_IDLE;
          end else if (adc_frame_done) begin
            program_index <= program_index + 1'b1;
            adc_frame     <= setup_read_word;
            adc_state     <= ADC_SEND;
          end
        end

        default: adc_state <= ADC_IDLE;
      endcase

      // busy from the request to the end of its run
      if (adc_program_request) adc_program_busy <= 1'b1;
      else if (adc_program_done && !program_waiting) adc_program_busy <= 1'b0;

      // ready once a run has ended with no request behind it
      if (adc_program_request) adc_ready <= 1'b0;
      else if (adc_program_done && !program_waiting) adc_ready <= 1'b1;
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  spi_master adc_master (
    .clk         (clk_ref),
    .rst         (rst_ref),
    .start_valid (adc_state == ADC_SEND),
    .start_ready (adc_ready_to_start),
    .start_bits  (6'd24),
    .start_data  ({adc_frame, 8'd0}),
    .start_hold  (1'b0),
    .done        (adc_frame_done),
    .received    (),
    .sclk        (adc_spi_sclk),
    .mosi        (adc_spi_mosi),
    .cs_n        (adc_spi_cs_n),
    .miso        (adc_spi_miso)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // tuner requests, the newest word waiting
  logic        tuner_waiting, tuner_sending, tuner_ready_to_start, tuner_frame_done;
  logic [31:0] tuner_held;

  always_ff @(posedge clk_ref) begin
    tuner_done <= 1'b0;
    retune     <= 1'b0;

    if (rst_ref) begin
      tuner_waiting <= 1'b0;
      tuner_sending <= 1'b0;
      tuner_held    <= '0;
    end else begin
      if (tuner_request) begin
        tuner_waiting <= 1'b1;
        tuner_held    <= tuner_word;
      end else if (tuner_waiting && !tuner_sending && tuner_ready_to_start) begin
        tuner_waiting <= 1'b0;
        tuner_sending <= 1'b1;
      end

      if (tuner_frame_done) begin
        tuner_sending <= 1'b0;
        tuner_done    <= 1'b1;
        retune        <= 1'b1;
      end
    end
  end

  assign tuner_busy = tuner_waiting || tuner_sending;

  /* verilator lint_off PINCONNECTEMPTY */
  spi_master tuner_master (
    .clk         (clk_ref),
    .rst         (rst_ref),
    .start_valid (tuner_waiting && !tuner_sending && !tuner_request),
    .start_ready (tuner_ready_to_start),
    .start_bits  (6'd32),
    .start_data  (tuner_held),
    .start_hold  (1'b0),
    .done        (tuner_frame_done),
    .received    (),
    .sclk        (tuner_spi_sclk),
    .mosi        (tuner_spi_mosi),
    .cs_n        (tuner_spi_cs_n),
    .miso        (tuner_spi_miso)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // tuner lock pin
  sync_bits #(.WIDTH(1)) sync_lock (
    .clk (clk_ref),
    .rst (rst_ref),
    .d   (tuner_lock),
    .q   (tuner_locked)
  );

  // flash commands and page buffer
  logic flash_sclk, flash_mosi;

  spi_flash flash (
    .clk                (clk_ref),
    .rst                (rst_ref),
    .command_valid      (flash_start),
    .command            (command),
    .command_address    (flash_address),
    .busy               (flash_busy),
    .flash_id           (flash_id),
    .status_register    (flash_status_register),
    .flash_refused      (flash_refused),
    .commands_completed (flash_commands),
    .buffer_write       (buffer_write),
    .buffer_read        (buffer_read),
    .buffer_word        (buffer_index),
    .buffer_write_data  (data),
    .buffer_read_data   (buffer_read_data),
    .flash_sclk         (flash_sclk),
    .flash_mosi         (flash_mosi),
    .flash_cs_n         (flash_cs_n),
    .flash_miso         (flash_d1)
  );

  // Use single-bit mode, with d2 (write protect) and d3 (hold) held high.
  // Leave d1 undriven rather than assigning z, because synthesis would make
  // a port driven only by z an output and lose the data in.
  assign flash_d0 = flash_mosi;
  assign flash_d2 = 1'b1;
  assign flash_d3 = 1'b1;

  // The configuration clock pin is reached only through USRMCLK.
  USRMCLK config_clock (
    .USRMCLKI  (flash_sclk),
    .USRMCLKTS (1'b0)
  );

endmodule
