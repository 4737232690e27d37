// Configuration flash commands
module spi_flash
  import spi_pkg::*;
(
  input  logic           clk,
  input  logic           rst,

  // a command that the register slave has checked
  input  logic           command_valid,
  input  flash_command_t command,
  input  logic [23:0]    command_address,
  output logic           busy,
  output logic [23:0]    flash_id,
  output logic [7:0]     status_register,
  output logic           flash_refused,
  output logic [15:0]    commands_completed,

  // page buffer port of the register slave, reads served first
  input  logic           buffer_write,
  input  logic           buffer_read,
  input  logic [5:0]     buffer_word,
  input  logic [31:0]    buffer_write_data,
  output logic [31:0]    buffer_read_data,

  // pins
  output logic           flash_sclk,
  output logic           flash_mosi,
  output logic           flash_cs_n,
  input  logic           flash_miso
);

  // transfers
  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_SEND,
    ENGINE_WAIT,
    ENGINE_FETCH,
    ENGINE_LOAD,
    ENGINE_FINISH
  } engine_state_t;

  typedef enum logic [2:0] {
    STEP_ENABLE,
    STEP_CHECK,
    STEP_OPEN,
    STEP_DATA,
    STEP_POLL,
    STEP_DISABLE
  } engine_step_t;

  engine_state_t  state;
  engine_step_t   step;
  flash_command_t running;
  logic [23:0]    address;
  logic           start_ready, transfer_done, transfer_hold;
  logic [5:0]     transfer_bits;
  logic [31:0]    transfer_data, received;
  logic [5:0]     word;
  logic           last_word, store_word;

  assign last_word  = word == 6'(BUFFER_WORDS - 1);
  assign store_word = state == ENGINE_WAIT && transfer_done
                      && step == STEP_DATA && running == FLASH_READ;

  // page buffer
  logic [31:0] buffer_memory [BUFFER_WORDS];
  logic [5:0]  read_word, write_word;
  logic [31:0] write_data;
  logic        write_enable;

  initial begin
    for (int w = 0; w < BUFFER_WORDS; w++) buffer_memory[w] = '0;
  end

  // Store each word of a read as its transfer ends. The last one is stored
  // two cycles before busy falls, so a buffer write from the bus never meets
  // a store.
  assign write_enable = store_word || buffer_write;
  assign write_word   = store_word ? word : buffer_word;
  assign write_data   = store_word ? received : buffer_write_data;
  assign read_word    = buffer_read ? buffer_word : word;

  always_ff @(posedge clk) begin
    if (write_enable) buffer_memory[write_word] <= write_data;
    buffer_read_data <= buffer_memory[read_word];
  end

  // Write enable, the opening frame, the page data and the status polls go
  // out one transfer at a time. Read and program keep the flash selected
  // from the opcode to the last data word. A finished write clears the
  // write-enable latch, so a latch still set once the write is over means
  // that the flash ignored the command, as a protected block does. The
  // command then ends refused, after write disable.
  always_ff @(posedge clk) begin
    if (rst) begin
      state              <= ENGINE_IDLE;
      step               <= STEP_ENABLE;
      running            <= FLASH_NONE;
      address            <= '0;
      word               <= '0;
      busy               <= 1'b0;
      flash_id           <= '0;
      status_register    <= '0;
      flash_refused      <= 1'b0;
      commands_completed <= '0;
      transfer_bits      <= '0;
      transfer_data      <= '0;
      transfer_hold      <= 1'b0;
    end else begin
      case (state)
        ENGINE_IDLE: begin
          if (command_valid) begin
            busy          <= 1'b1;
            flash_refused <= 1'b0;
            running       <= command;
            address       <= command_address;
            word          <= '0;
            state         <= ENGINE_SEND;
            if (command == FLASH_ERASE || command == FLASH_PROGRAM) begin
              step          <= STEP_ENABLE;
              transfer_bits <= 6'd8;
              transfer_data <= {OPCODE_WRITE_ENABLE, 24'd0};
              transfer_hold <= 1'b0;
            end else begin
              step <= STEP_OPEN;
              case (command)
                FLASH_READ_ID: begin
                  transfer_bits <= 6'd32;
                  transfer_data <= {OPCODE_READ_ID, 24'd0};
                  transfer_hold <= 1'b0;
                end
                FLASH_READ: begin
                  transfer_bits <= 6'd32;
                  transfer_data <= {OPCODE_READ, command_address};
                  transfer_hold <= 1'b1;
                end
                default: begin
                  transfer_bits <= 6'd16;
                  transfer_data <= {OPCODE_READ_STATUS, 24'd0};
                  transfer_hold <= 1'b0;
                end
              endcase
            end
          end
        end

        ENGINE_SEND: begin
          if (start_ready) state <= ENGINE_WAIT;
        end

        // fetch the next page word while the bus has no buffer read
        ENGINE_FETCH: begin
          if (!buffer_read) state <= ENGINE_LOAD;
        end

        ENGINE_LOAD: begin
          transfer_bits <= 6'd32;
          transfer_data <= buffer_read_data;
          transfer_hold <= !last_word;
          state         <= ENGINE_SEND;
        end

        ENGINE_WAIT: begin
          if (transfer_done) begin
            state <= ENGINE_SEND;

            case (step)
              STEP_ENABLE: begin
                step          <= STEP_CHECK;
                transfer_bits <= 6'd16;
                transfer_data <= {OPCODE_READ_STATUS, 24'd0};
                transfer_hold <= 1'b0;
              end

              // A flash that did not set its write-enable latch will ignore
              // the write, so the command ends here as refused.
              STEP_CHECK: begin
                status_register <= received[7:0];
                if (received[STATUS_WRITE_ENABLED]) begin
                  step          <= STEP_OPEN;
                  transfer_bits <= 6'd32;
                  transfer_hold <= running == FLASH_PROGRAM;
                  transfer_data <= running == FLASH_PROGRAM ? {OPCODE_PROGRAM, address[23:8], 8'd0}
                                                            : {OPCODE_ERASE, address};
                end else begin
                  flash_refused <= 1'b1;
                  state         <= ENGINE_FINISH;
                end
              end

              STEP_OPEN: begin
                case (running)
                  FLASH_READ_ID: begin
                    flash_id <= received[23:0];
                    state    <= ENGINE_FINISH;
                  end
                  FLASH_READ_STATUS: begin
                    status_register <= received[7:0];
                    state           <= ENGINE_FINISH;
                  end
                  FLASH_READ: begin
                    step          <= STEP_DATA;
                    transfer_bits <= 6'd32;
                    transfer_data <= '0;
                    transfer_hold <= 1'b1;
                  end
                  FLASH_PROGRAM: begin
                    step  <= STEP_DATA;
                    state <= ENGINE_FETCH;
                  end
                  default: begin
                    step          <= STEP_POLL;
                    transfer_bits <= 6'd16;
                    transfer_data <= {OPCODE_READ_STATUS, 24'd0};
                    transfer_hold <= 1'b0;
                  end
                endcase
              end

              STEP_DATA: begin
                word <= word + 1'b1;
                if (running == FLASH_READ) begin
                  transfer_hold <= word != 6'(BUFFER_WORDS - 2);
                  if (last_word) state <= ENGINE_FINISH;
                end else if (last_word) begin
                  step          <= STEP_POLL;
                  transfer_bits <= 6'd16;
                  transfer_data <= {OPCODE_READ_STATUS, 24'd0};
                  transfer_hold <= 1'b0;
                end else begin
                  state <= ENGINE_FETCH;
                end
              end

              STEP_POLL: begin
                status_register <= received[7:0];
                if (!received[STATUS_WRITE_IN_PROGRESS] && received[STATUS_WRITE_ENABLED]) begin
                  flash_refused <= 1'b1;
                  step          <= STEP_DISABLE;
                  transfer_bits <= 6'd8;
                  transfer_data <= {OPCODE_WRITE_DISABLE, 24'd0};
                  transfer_hold <= 1'b0;
                end else if (!received[STATUS_WRITE_IN_PROGRESS]) begin
                  state <= ENGINE_FINISH;
                end
              end

              default: state <= ENGINE_FINISH;
            endcase
          end
        end

        ENGINE_FINISH: begin
          busy  <= 1'b0;
          state <= ENGINE_IDLE;
          if (!flash_refused) commands_completed <= commands_completed + 1'b1;
        end

        default: state <= ENGINE_IDLE;
      endcase
    end
  end

  spi_master master (
    .clk         (clk),
    .rst         (rst),
    .start_valid (state == ENGINE_SEND),
    .start_ready (start_ready),
    .start_bits  (transfer_bits),
    .start_data  (transfer_data),
    .start_hold  (transfer_hold),
    .done        (transfer_done),
    .received    (received),
    .sclk        (flash_sclk),
    .mosi        (flash_mosi),
    .cs_n        (flash_cs_n),
    .miso        (flash_miso)
  );

endmodule
