// Register file in clk_ref
module register_file
  import command_pkg::*;
#(
  parameter int RESET_REQUANT_SHIFT = scanner_consts_pkg::RESET_REQUANT_SHIFT,
  parameter int RESET_ENERGY_SHIFT  = scanner_consts_pkg::RESET_ENERGY_SHIFT,
  parameter int RESET_BURSTS        = scanner_consts_pkg::RESET_BURSTS,
  parameter int RESET_INTERVALS     = scanner_consts_pkg::RESET_INTERVALS,
  parameter int RESET_THRESHOLD     = scanner_consts_pkg::RESET_THRESHOLD,
  parameter int RESET_SETTLE_US     = 1000
) (
  input  logic                     clk,
  input  logic                     rst,

  // register bus
  input  logic                     request_valid,
  input  bus_kind_t                request_kind,
  input  logic [15:0]              request_address,
  input  logic [31:0]              request_data,
  output logic                     answer_valid,
  output op_status_t               answer_status,
  output logic [31:0]              answer_data,

  // datapath reset
  input  logic                     datapath_in_reset,
  output logic                     datapath_reset,

  // timebase
  input  logic [31:0]              seconds,
  input  logic                     seconds_locked,
  input  logic                     seconds_holdover,
  output logic                     seconds_write,
  output logic [31:0]              seconds_value,

  // status sources
  input  logic                     clock_lost,
  input  logic [31:0]              current_dwell,
  input  logic [31:0]              status_dropped,
  input  logic [31:0]              datapath_status,

  // held settings
  output logic signed [15:0]       corr_a,
  output logic signed [15:0]       corr_b,
  output logic signed [15:0]       corr_c,
  output logic signed [15:0]       corr_d,
  output logic                     dc_enable,
  output logic [LANES-1:0][6:0]    deskew_codes,

  // codes written back by deskew training
  input  logic                     deskew_write,
  input  logic [LANES-1:0][6:0]    deskew_trained,

  // dwell table entries for the sequencer
  input  logic                     entry_read,
  input  logic [6:0]               entry_index,
  output logic                     entry_valid,
  output logic [3:0][35:0]         entry_words
);

  // Fill the dwell table with the reset dwell. Word 2 packs q, e, B and K,
  // word 3 the threshold and the settle time.
  localparam logic [35:0] RESET_WORD_2 = 36'(RESET_REQUANT_SHIFT)
                                       | (36'(RESET_ENERGY_SHIFT) << 4)
                                       | (36'(RESET_BURSTS) << 9)
                                       | (36'(RESET_INTERVALS) << 14);
  localparam logic [35:0] RESET_WORD_3 = 36'(RESET_THRESHOLD) | (36'(RESET_SETTLE_US) << 8);

  localparam logic [15:0] ADDRESS_DC_CONTROL = 16'h0054;

  logic [35:0] table_memory [512];

  // Fill the table with if and else, not with a case: yosys's read_slang
  // lets a case's default item win in an initial block, which left every
  // word of the synthesized table at zero.
  initial begin
    for (int word = 0; word < 512; word++) begin
      if (word % 4 == 2)
        table_memory[word] = RESET_WORD_2;
      else if (word % 4 == 3)
        table_memory[word] = RESET_WORD_3;
      else
        table_memory[word] = '0;
    end
  end

  logic        table_write;
  logic [8:0]  table_write_address, table_read_address;
  logic [35:0] table_write_data, table_read_data;

  always_ff @(posedge clk) begin
    if (table_write) table_memory[table_write_address] <= table_write_data;
  end

  always_ff @(posedge clk)
    table_read_data <= table_memory[table_read_address];

  // decode the request
  logic is_table, is_deskew, is_corr;

  assign is_table  = request_address[15:9] == ADDRESS_DWELL_TABLE[15:9];
  assign is_deskew = request_address[15:4] == ADDRESS_DESKEW_CODE[15:4]
                     && request_address[3:0] < 4'(LANES);
  assign is_corr   = request_address[15:2] == ADDRESS_CORR_A[15:2];

  // Check the fields of word 2 before a table write: q up to 8 and B from 2 to 16.
  logic [3:0] field_q;
  logic [4:0] field_b;
  logic       value_refused;

  assign field_q       = request_data[3:0];
  assign field_b       = request_data[13:9];
  assign value_refused = request_address[1:0] == 2'd2
                         && (field_q > 4'd8 || field_b < 5'd2 || field_b > 5'd16);

  // count ADC clock losses
  logic        clock_lost_seen;
  logic [31:0] dropouts;

  always_ff @(posedge clk) begin
    if (rst) begin
      clock_lost_seen <= 1'b1;
      dropouts        <= '0;
    end else begin
      clock_lost_seen <= clock_lost;
      if (clock_lost && !clock_lost_seen) dropouts <= dropouts + 1'b1;
    end
  end

  // Decode the access. A refused or failed access writes nothing.
  logic        read_word, is_register, writable;
  logic [31:0] read_value;
  op_status_t  access_status;

  assign read_word = request_kind == BUS_READ;

  always_comb begin
    read_value  = '0;
    is_register = 1'b1;
    writable    = 1'b0;
    if (is_table) begin
      writable = !value_refused;
    end else if (is_deskew) begin
      read_value = 32'(deskew_codes[request_address[3:0]]);
      writable   = 1'b1;
    end else if (is_corr) begin
      case (request_address[1:0])
        2'd0:    read_value = 32'(unsigned'(corr_a));
        2'd1:    read_value = 32'(unsigned'(corr_b));
        2'd2:    read_value = 32'(unsigned'(corr_c));
        default: read_value = 32'(unsigned'(corr_d));
      endcase
      writable = 1'b1;
    end else begin
      case (request_address)
        ADDRESS_DEVICE_ID:       read_value = DEVICE_ID;
        ADDRESS_CURRENT_DWELL:   read_value = current_dwell;
        ADDRESS_STATUS_DROPPED:  read_value = status_dropped;
        ADDRESS_SECONDS: begin
          read_value = seconds;
          writable   = 1'b1;
        end
        ADDRESS_TIMEBASE_STATUS: read_value = {30'd0, seconds_holdover, seconds_locked};
        ADDRESS_DROPOUTS:        read_value = dropouts;
        ADDRESS_DATAPATH_STATUS: read_value = datapath_status;
        ADDRESS_DC_CONTROL: begin
          read_value = 32'(dc_enable);
          writable   = 1'b1;
        end
        default:                 is_register = 1'b0;
      endcase
    end

    if (request_address == ADDRESS_DATAPATH_STATUS && datapath_in_reset)
      access_status = OP_DOMAIN_IN_RESET;
    else if (!is_register || (!read_word && !writable && !is_table))
      access_status = OP_NO_REGISTER;
    else if (!read_word && is_table && value_refused)
      access_status = OP_VALUE_REFUSED;
    else
      access_status = OP_OK;
  end

  // serve requests and sequencer reads
  typedef enum logic [1:0] {
    FILE_IDLE,
    FILE_WAIT,
    FILE_TABLE,
    FILE_ENTRY
  } file_state_t;

  file_state_t state;
  logic        request_pending, request_open, entry_pending, write_now;
  logic [6:0]  entry_latched;
  logic [2:0]  entry_word;

  assign write_now = state == FILE_IDLE && request_pending && request_kind == BUS_WRITE && access_status == OP_OK;

  // write the settings
  always_ff @(posedge clk) begin
    if (rst) begin
      corr_a       <= 16'sd16384;
      corr_b       <= 16'sd0;
      corr_c       <= 16'sd0;
      corr_d       <= 16'sd16384;
      dc_enable    <= 1'b1;
      deskew_codes <= '0;
    end else begin
      if (write_now) begin
        if (is_deskew) deskew_codes[request_address[3:0]] <= request_data[6:0];
        if (request_address == ADDRESS_DC_CONTROL) dc_enable <= request_data[0];
        if (is_corr) begin
          case (request_address[1:0])
            2'd0:    corr_a <= request_data[15:0];
            2'd1:    corr_b <= request_data[15:0];
            2'd2:    corr_c <= request_data[15:0];
            default: corr_d <= request_data[15:0];
          endcase
        end
      end

      // training ends with every lane's code, and takes the last word
      if (deskew_write) deskew_codes <= deskew_trained;
    end
  end

  always_ff @(posedge clk) begin
    table_write_address <= request_address[8:0];
    table_write_data    <= {4'd0, request_data};
    if (write_now && request_address == ADDRESS_SECONDS) seconds_value <= request_data;
  end

  // Start both strobes at 0 at configuration, so the first edge writes
  // nothing over the reset dwell in the table.
  initial begin
    table_write   = 1'b0;
    seconds_write = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_write   <= 1'b0;
      seconds_write <= 1'b0;
    end else begin
      table_write   <= write_now && is_table;
      seconds_write <= write_now && request_address == ADDRESS_SECONDS;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= FILE_IDLE;
      request_pending <= 1'b0;
      request_open    <= 1'b0;
      entry_pending   <= 1'b0;
      entry_word      <= '0;
      answer_valid    <= 1'b0;
      entry_valid     <= 1'b0;
      datapath_reset  <= 1'b0;
    end else begin
      answer_valid   <= 1'b0;
      entry_valid    <= 1'b0;
      datapath_reset <= 1'b0;

      if (request_valid) request_pending <= 1'b1;

      if (entry_read) begin
        entry_pending <= 1'b1;
        entry_latched <= entry_index;
      end

      case (state)
        FILE_IDLE: begin
          if (request_pending) begin
            request_pending    <= 1'b0;
            answer_status      <= OP_OK;
            answer_data        <= '0;
            answer_valid       <= 1'b1;
            table_read_address <= request_address[8:0];

            case (request_kind)
              BUS_FINISH: request_open <= 1'b0;
              BUS_RESET:  datapath_reset <= 1'b1;
              default: begin
                request_open  <= 1'b1;
                answer_status <= access_status;
                if (read_word && access_status == OP_OK) begin
                  answer_data <= read_value;
                  if (is_table) begin
                    answer_valid <= 1'b0;
                    state        <= FILE_WAIT;
                  end
                end
              end
            endcase
          end else if (entry_pending && !request_open) begin
            // Read the four words of an entry only between two requests, so
            // the sequencer never sees half a rewrite.
            entry_pending      <= 1'b0;
            entry_word         <= '0;
            table_read_address <= {entry_latched, 2'd0};
            state              <= FILE_ENTRY;
          end
        end

        FILE_WAIT: state <= FILE_TABLE;

        FILE_TABLE: begin
          answer_data  <= table_read_data[31:0];
          answer_valid <= 1'b1;
          state        <= FILE_IDLE;
        end

        // Step the address every cycle. Word k arrives one cycle after
        // its address, so the count runs one ahead of the words.
        FILE_ENTRY: begin
          table_read_address <= table_read_address + 1'b1;
          entry_word         <= entry_word + 1'b1;
          if (entry_word != 3'd0) entry_words[2'(entry_word - 3'd1)] <= table_read_data;
          if (entry_word == 3'd4) begin
            entry_valid <= 1'b1;
            state       <= FILE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
