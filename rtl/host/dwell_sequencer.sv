// Dwell sequencer
module dwell_sequencer
  import scanner_pkg::*;
  import command_pkg::*;
#(
  parameter int CYCLES_PER_US  = 25,
  parameter int CONFIRM_CYCLES = 64
) (
  input  logic               clk,
  input  logic               rst,

  // register slave for SEQ_CONTROL to SEQ_STATUS
  input  logic               reg_request_valid,
  input  bus_kind_t          reg_request_kind,
  input  logic [15:0]        reg_request_address,
  input  logic [31:0]        reg_request_data,
  output logic               reg_answer_valid,
  output op_status_t         reg_answer_status,
  output logic [31:0]        reg_answer_data,

  // correction registers, sent with every new dwell
  input  logic signed [15:0] corr_a,
  input  logic signed [15:0] corr_b,
  input  logic signed [15:0] corr_c,
  input  logic signed [15:0] corr_d,
  input  logic               dc_enable,

  // dwell table in the register file
  output logic               entry_read,
  output logic [6:0]         entry_index,
  input  logic               entry_valid,
  input  logic [3:0][35:0]   entry_words,

  // SPI unit
  output logic               tuner_request,
  output logic [31:0]        tuner_word,
  input  logic               tuner_done,
  output logic               adc_program_request,
  input  logic               adc_program_done,

  // clock supervisor
  input  logic               clock_lost,

  // dwell_control
  output logic               load_request,
  output logic [6:0]         load_entry,
  output logic [31:0]        load_plan,
  output dwell_settings_t    load_settings,
  input  logic               load_accept,
  input  logic               restart_wanted,
  input  logic               restart_cut,
  input  logic [6:0]         restart_entry,
  input  logic               restart_keep,
  input  logic               running_started,
  input  logic               running_ended,
  output logic               sequencer_busy
);

  localparam logic [15:0] ADDRESS_SEQ_CONTROL = 16'h0002;
  localparam logic [15:0] ADDRESS_SEQ_FIRST   = 16'h0003;
  localparam logic [15:0] ADDRESS_SEQ_LAST    = 16'h0004;
  localparam logic [15:0] ADDRESS_SEQ_STATUS  = 16'h0005;

  // the table's spare bits and the high bits of a write are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;

  assign unused = ^{reg_request_data[31:7], entry_words[0][35:32], entry_words[1][35:32],
                    entry_words[2][35:30], entry_words[3][35:24]};
  /* verilator lint_on UNUSEDSIGNAL */

  typedef enum logic [3:0] {
    WAIT_CLOCK,
    PROGRAM_ADC,
    PICK,
    READ_ENTRY,
    TUNE,
    SEND_TUNER,
    SETTLE,
    LOAD,
    WALK
  } state_t;

  state_t     state;
  logic       run, loop, first_pending, walk_done, restarting, load_pending;
  logic       take_first, starting, start_again;
  logic [6:0] first, last, entry;

  // the walk takes SEQ_FIRST as it starts to prepare it
  assign take_first = state == WALK && !clock_lost && !restart_wanted && run && first_pending && running_started;

  // registers
  logic [15:0] status_word;

  assign status_word = {5'd0, state == WAIT_CLOCK || state == PROGRAM_ADC, state == SETTLE,
                        run && !walk_done, 1'b0, entry};

  always_ff @(posedge clk) begin
    if (rst) begin
      run               <= 1'b0;
      loop              <= 1'b0;
      first             <= '0;
      last              <= '0;
      first_pending     <= 1'b0;
      reg_answer_valid  <= 1'b0;
      reg_answer_status <= OP_OK;
      reg_answer_data   <= '0;
    end else begin
      reg_answer_valid <= reg_request_valid;

      if (reg_request_valid) begin
        reg_answer_status <= OP_OK;
        reg_answer_data   <= '0;
        if (reg_request_kind == BUS_READ) begin
          case (reg_request_address)
            ADDRESS_SEQ_CONTROL: reg_answer_data <= {30'd0, loop, run};
            ADDRESS_SEQ_FIRST:   reg_answer_data <= 32'(first);
            ADDRESS_SEQ_LAST:    reg_answer_data <= 32'(last);
            ADDRESS_SEQ_STATUS:  reg_answer_data <= 32'(status_word);
            default:             reg_answer_status <= OP_NO_REGISTER;
          endcase
        end else begin
          case (reg_request_address)
            ADDRESS_SEQ_CONTROL: begin
              run  <= reg_request_data[0];
              loop <= reg_request_data[1];
              if (reg_request_data[0] && !run) first_pending <= 1'b1;
            end
            ADDRESS_SEQ_FIRST: first <= reg_request_data[6:0];
            ADDRESS_SEQ_LAST:  last  <= reg_request_data[6:0];
            default:           reg_answer_status <= OP_NO_REGISTER;
          endcase
        end
      end

      if (take_first)       first_pending <= 1'b0;
      else if (start_again) first_pending <= 1'b1;
    end
  end

  // fields of the entry being prepared
  logic [31:0]     entry_plan;
  dwell_settings_t entry_settings;

  always_ff @(posedge clk)
    if (entry_valid) begin
      entry_plan                   <= entry_words[0][31:0];
      entry_settings               <= '0;
      entry_settings.requant_shift <= entry_words[2][3:0];
      entry_settings.energy_shift  <= entry_words[2][8:4];
      entry_settings.bursts        <= entry_words[2][13:9];
      entry_settings.intervals     <= entry_words[2][29:14];
      entry_settings.threshold     <= entry_words[3][7:0];
    end

  // tuner frame and settle time of the entry being prepared
  logic [15:0] settle_time;

  // the last load, sent again when a restart keeps it
  logic [31:0]     kept_plan, kept_tuner;
  logic [15:0]     kept_settle;
  logic [6:0]      kept_entry;
  dwell_settings_t kept_settings;

  always_ff @(posedge clk)
    if (load_accept) begin
      kept_plan     <= load_plan;
      kept_tuner    <= tuner_word;
      kept_settle   <= settle_time;
      kept_entry    <= load_entry;
      kept_settings <= load_settings;
    end

  // settle time in microseconds from the end of the tuner frame
  localparam int PRESCALE_BITS = $clog2(CYCLES_PER_US);

  logic [15:0]              settle_left;
  logic [PRESCALE_BITS-1:0] prescale;
  logic                     microsecond;

  assign microsecond = prescale == PRESCALE_BITS'(CYCLES_PER_US - 1);

  always_ff @(posedge clk) begin
    if (state != SETTLE || microsecond) prescale <= '0;
    else                                prescale <= prescale + 1'b1;
  end

  // step of the walk after a finite dwell has passed its end
  logic [6:0] next_entry;
  logic       walk_ends;

  assign walk_ends  = entry == last && !loop;
  assign next_entry = entry == last ? first : entry + 7'd1;

  // A restart waits in PICK for longer than the supervisor takes to find
  // the ADC clock missing. PLL A drops lock soon after its reference stops,
  // and the restart that the unlock starts must not program the tuner
  // before the clock loss is seen.
  localparam int CONFIRM_BITS = $clog2(CONFIRM_CYCLES);

  logic [CONFIRM_BITS-1:0] confirm;
  logic                    confirmed;

  assign confirmed = confirm == CONFIRM_BITS'(CONFIRM_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (rst || state != PICK) confirm <= '0;
    else if (!confirmed)      confirm <= confirm + 1'b1;
  end

  // The walk is starting from take_first until it steps on from SEQ_FIRST.
  // A restart in that time that resumes a cut dwell of another entry drops
  // SEQ_FIRST, whether it was being prepared, loaded or running beside the
  // older cut dwell. Arm the start again, because the walk never steps on
  // from an endless restarted dwell.
  assign start_again = state == PICK && confirmed && !clock_lost && restart_wanted && !restart_keep &&
                       restart_cut && starting && restart_entry != entry;

  // the walk, and the restart after every datapath reset
  logic        keep, tuned;
  logic [31:0] tuned_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      state               <= WAIT_CLOCK;
      restarting          <= 1'b1;
      keep                <= 1'b0;
      tuned               <= 1'b0;
      walk_done           <= 1'b0;
      starting            <= 1'b0;
      entry               <= '0;
      entry_read          <= 1'b0;
      tuner_request       <= 1'b0;
      adc_program_request <= 1'b0;
      load_pending        <= 1'b0;
    end else begin
      entry_read          <= 1'b0;
      tuner_request       <= 1'b0;
      adc_program_request <= 1'b0;

      // A clock loss drops whatever was being prepared. The ADC and the
      // tuner are programmed again once the clock is back.
      if (clock_lost) tuned <= 1'b0;

      if (clock_lost && state != WAIT_CLOCK) begin
        state        <= WAIT_CLOCK;
        restarting   <= 1'b1;
        load_pending <= 1'b0;
      end else begin
        case (state)
          WAIT_CLOCK:
            if (!clock_lost) begin
              adc_program_request <= 1'b1;
              state               <= PROGRAM_ADC;
            end

          PROGRAM_ADC:
            if (adc_program_done) state <= PICK;

          // Reload a dwell that never started as it was, resume from the
          // entry of a cut dwell, or else load the walk's entry. With no
          // load wanted, only the tuner and the settle time are done again.
          PICK:
            if (!confirmed) begin
              state <= PICK;
            end else if (restart_wanted && restart_keep) begin
              keep          <= 1'b1;
              entry         <= kept_entry;
              tuner_word    <= kept_tuner;
              settle_time   <= kept_settle;
              state         <= TUNE;
            end else if (restart_wanted) begin
              keep        <= 1'b0;
              entry       <= restart_cut ? restart_entry : entry;
              entry_index <= restart_cut ? restart_entry : entry;
              entry_read  <= 1'b1;
              state       <= READ_ENTRY;
            end else begin
              keep          <= 1'b1;
              tuner_word    <= kept_tuner;
              settle_time   <= kept_settle;
              state         <= TUNE;
            end

          READ_ENTRY:
            if (entry_valid) begin
              tuner_word    <= entry_words[1][31:0];
              settle_time   <= entry_words[3][23:8];
              state         <= TUNE;
            end

          // A restart without a dropout keeps a tuner that has settled on
          // the same word. The walk always sends the word.
          TUNE:
            if (restarting && tuned && tuner_word == tuned_word) begin
              settle_left <= '0;
              state       <= SETTLE;
            end else begin
              tuned         <= 1'b0;
              tuner_request <= 1'b1;
              state         <= SEND_TUNER;
            end

          SEND_TUNER:
            if (tuner_done) begin
              settle_left <= settle_time;
              state       <= SETTLE;
            end

          // A reset met during the walk, or a changed judgement, sends the
          // restart back to the choice of entry.
          SETTLE:
            if (settle_left != '0) begin
              if (microsecond) settle_left <= settle_left - 16'd1;
            end else begin
              tuned      <= 1'b1;
              tuned_word <= tuner_word;
              if (restart_wanted && (!restarting || keep != restart_keep)) begin
                restarting <= 1'b1;
                state      <= PICK;
              end else if (restarting && !restart_wanted) begin
                restarting <= 1'b0;
                state      <= WALK;
              end else if (restarting || run) begin
                load_pending <= 1'b1;
                state        <= LOAD;
              end else begin
                state <= WALK;
              end
            end

          LOAD:
            if (load_accept) begin
              load_pending <= 1'b0;
              restarting   <= 1'b0;
              state        <= WALK;
            end else if (!restarting && restart_wanted) begin
              load_pending <= 1'b0;
              restarting   <= 1'b1;
              state        <= PICK;
            end

          // Start again from SEQ_FIRST when run is set, or step on once a
          // finite dwell has passed its end. Loads wait for the newest dwell
          // to start.
          default:
            if (restart_wanted) begin
              restarting <= 1'b1;
              state      <= PICK;
            end else if (take_first) begin
              walk_done   <= 1'b0;
              starting    <= 1'b1;
              keep        <= 1'b0;
              entry       <= first;
              entry_index <= first;
              entry_read  <= 1'b1;
              state       <= READ_ENTRY;
            end else if (run && !walk_done && running_started && running_ended) begin
              starting <= 1'b0;
              if (walk_ends) begin
                walk_done <= 1'b1;
              end else begin
                keep        <= 1'b0;
                entry       <= next_entry;
                entry_index <= next_entry;
                entry_read  <= 1'b1;
                state       <= READ_ENTRY;
              end
            end
        endcase
      end
    end
  end

  assign sequencer_busy = restarting;

  // A load between resets is offered only while no restart is wanted, and
  // a restart load only while one is.
  assign load_request = load_pending && !clock_lost && (restarting ? restart_wanted : !restart_wanted);

  // the load of the prepared entry, or of the kept one
  always_comb begin
    if (keep) begin
      load_entry    = kept_entry;
      load_plan     = kept_plan;
      load_settings = kept_settings;
    end else begin
      load_entry              = entry;
      load_plan               = entry_plan;
      load_settings           = entry_settings;
      load_settings.corr_a    = corr_a;
      load_settings.corr_b    = corr_b;
      load_settings.corr_c    = corr_c;
      load_settings.corr_d    = corr_d;
      load_settings.dc_enable = dc_enable;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && entry_valid && state != READ_ENTRY)
      $error("dwell_sequencer: an entry arrived that was not asked for");
`endif

endmodule
