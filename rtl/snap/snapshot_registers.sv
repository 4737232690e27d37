// Snapshot register slave
module snapshot_registers
  import command_pkg::*;
  import snapshot_pkg::*;
(
  input  logic        clk_ref,
  input  logic        rst_ref,
  input  logic        datapath_hold,
  input  logic        clock_lost,

  // register slave port
  input  logic        reg_request_valid,
  input  bus_kind_t   reg_request_kind,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_request_address,
  input  logic [31:0] reg_request_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_answer_valid,
  output op_status_t  reg_answer_status,
  output logic [31:0] reg_answer_data,

  // request toggle and held command into clk_sram
  output logic        command_toggle,
  output command_t    command,

  // reply toggle and held answer from clk_sram
  input  logic        reply_toggle,
  input  op_status_t  reply_status,
  input  logic [31:0] reply_data,

  // clock-loss level, held until clk_sram has recorded it
  output logic        loss_pending,
  input  logic        loss_recorded
);

  // register numbers within 0x0060 to 0x0067
  localparam logic [2:0] REGISTER_CONTROL    = 3'd0;
  localparam logic [2:0] REGISTER_SOURCE     = 3'd1;
  localparam logic [2:0] REGISTER_POST_COUNT = 3'd2;
  localparam logic [2:0] REGISTER_STATUS     = 3'd3;
  localparam logic [2:0] REGISTER_STOP       = 3'd4;
  localparam logic [2:0] REGISTER_READ_START = 3'd5;
  localparam logic [2:0] REGISTER_READ_GO    = 3'd7;

  localparam logic [COUNT_BITS-1:0] MAX_READ_COUNT = COUNT_BITS'(1) << ADDRESS_BITS;

  logic [2:0]              trigger_source;
  logic [ADDRESS_BITS-1:0] post_count;
  logic [ADDRESS_BITS-1:0] read_start;
  logic [COUNT_BITS-1:0]   read_count;

  // synchronize the replies
  logic reply_at_ref, recorded_at_ref;

  sync_bits #(.WIDTH(2)) sync_reply (
    .clk (clk_ref),
    .rst (1'b0),
    .d   ({reply_toggle, loss_recorded}),
    .q   ({reply_at_ref, recorded_at_ref})
  );

  // The toggles and the clock-loss handshake reset only at power-up, through
  // their initial values, like every other handshake between domains.
  initial begin
    command_toggle = 1'b0;
    loss_pending   = 1'b0;
  end

  // hold each clock loss until clk_sram has recorded it
  always_ff @(posedge clk_ref) begin
    if (clock_lost)           loss_pending <= 1'b1;
    else if (recorded_at_ref) loss_pending <= 1'b0;
  end

  // decode the request
  logic [2:0] offset;
  logic       is_read, is_write, is_sram_register, read_count_refused;

  assign offset             = reg_request_address[2:0];
  assign is_read            = reg_request_kind == BUS_READ;
  assign is_write           = reg_request_kind == BUS_WRITE;
  assign is_sram_register   = offset == REGISTER_CONTROL || offset == REGISTER_STATUS
                              || offset == REGISTER_STOP || offset == REGISTER_READ_GO;
  assign read_count_refused = reg_request_data[COUNT_BITS-1:0] > MAX_READ_COUNT;

  command_kind_t launch_kind;

  always_comb begin
    case (offset)
      REGISTER_CONTROL: launch_kind = COMMAND_CONTROL;
      REGISTER_READ_GO: launch_kind = COMMAND_READ_GO;
      REGISTER_STATUS:  launch_kind = COMMAND_STATUS;
      default:          launch_kind = COMMAND_STOP;
    endcase
  end

  // serve requests
  typedef enum logic [1:0] {
    SLAVE_IDLE,
    SLAVE_LAUNCH,
    SLAVE_SEND,
    SLAVE_WAIT
  } slave_state_t;

  slave_state_t state;
  logic         exchange_open;

  assign exchange_open = reply_at_ref != command_toggle;

  always_ff @(posedge clk_ref) begin
    reg_answer_valid <= 1'b0;

    if (rst_ref) begin
      state             <= SLAVE_IDLE;
      reg_answer_status <= OP_OK;
      reg_answer_data   <= '0;
      trigger_source    <= 3'b101;
      post_count        <= ADDRESS_BITS'(1048576);
      read_start        <= '0;
      read_count        <= '0;
    end else begin
      case (state)
        SLAVE_IDLE: if (reg_request_valid) begin
          reg_answer_status <= OP_OK;
          reg_answer_data   <= '0;

          // answer every register of its own domain at once
          if (!is_read && !is_write) begin
            reg_answer_status <= OP_NO_REGISTER;
            reg_answer_valid  <= 1'b1;
          end else if (is_sram_register && datapath_hold) begin
            reg_answer_status <= OP_DOMAIN_IN_RESET;
            reg_answer_valid  <= 1'b1;
          end else if (is_sram_register) begin
            if (is_write && (offset == REGISTER_STATUS || offset == REGISTER_STOP)) begin
              reg_answer_status <= OP_NO_REGISTER;
              reg_answer_valid  <= 1'b1;
            end else if (is_read && (offset == REGISTER_CONTROL || offset == REGISTER_READ_GO)) begin
              reg_answer_valid  <= 1'b1;
            end else begin
              state <= SLAVE_LAUNCH;
            end
          end else if (is_read) begin
            case (offset)
              REGISTER_SOURCE:     reg_answer_data <= 32'(trigger_source);
              REGISTER_POST_COUNT: reg_answer_data <= 32'(post_count);
              REGISTER_READ_START: reg_answer_data <= 32'(read_start);
              default:             reg_answer_data <= 32'(read_count);
            endcase
            reg_answer_valid <= 1'b1;
          end else begin
            case (offset)
              REGISTER_SOURCE:     trigger_source <= reg_request_data[2:0];
              REGISTER_POST_COUNT: post_count     <= reg_request_data[ADDRESS_BITS-1:0];
              REGISTER_READ_START: read_start     <= reg_request_data[ADDRESS_BITS-1:0];
              default: begin
                // SNAP_READ_COUNT
                if (read_count_refused) reg_answer_status <= OP_VALUE_REFUSED;
                else                    read_count        <= reg_request_data[COUNT_BITS-1:0];
              end
            endcase
            reg_answer_valid <= 1'b1;
          end
        end

        // Load the command only once the previous exchange has come back,
        // so it never changes while clk_sram may still sample it, and flip
        // the toggle one cycle after it.
        SLAVE_LAUNCH: begin
          if (datapath_hold) begin
            reg_answer_status <= OP_DOMAIN_IN_RESET;
            reg_answer_valid  <= 1'b1;
            state             <= SLAVE_IDLE;
          end else if (!exchange_open) begin
            command.kind           <= launch_kind;
            command.arm            <= reg_request_data[0];
            command.trigger        <= reg_request_data[1];
            command.stop           <= reg_request_data[2];
            command.read_go        <= reg_request_data[0];
            command.trigger_source <= trigger_source;
            command.post_count     <= post_count;
            command.read_start     <= read_start;
            command.read_count     <= read_count;
            state                  <= SLAVE_SEND;
          end
        end

        SLAVE_SEND: begin
          command_toggle <= !command_toggle;
          state          <= SLAVE_WAIT;
        end

        // A hold that starts while the request is out ends the wait. The
        // operation may still have run in clk_sram just before its reset.
        default: begin
          if (!exchange_open) begin
            reg_answer_status <= reply_status;
            reg_answer_data   <= reply_data;
            reg_answer_valid  <= 1'b1;
            state             <= SLAVE_IDLE;
          end else if (datapath_hold) begin
            reg_answer_status <= OP_DOMAIN_IN_RESET;
            reg_answer_valid  <= 1'b1;
            state             <= SLAVE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
