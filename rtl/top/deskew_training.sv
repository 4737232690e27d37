// Deskew training
module deskew_training
  import command_pkg::*;
#(
  parameter int CHECK_CYCLES  = 128,
  parameter int SETTLE_CYCLES = 8
) (
  // register slave, sequencing and SPI requests in clk_ref
  input  logic                  clk_ref,
  input  logic                  rst_ref,
  input  logic                  datapath_hold,

  input  logic                  reg_request_valid,
  input  bus_kind_t             reg_request_kind,
  input  logic [15:0]           reg_request_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           reg_request_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  reg_answer_valid,
  output op_status_t            reg_answer_status,
  output logic [31:0]           reg_answer_data,

  input  logic                  adc_ready,
  output logic                  adc_word_request,
  output logic [23:0]           adc_word,
  input  logic                  adc_word_done,

  input  logic [LANES-1:0][6:0] deskew_codes,
  output logic                  deskew_write,
  output logic [LANES-1:0][6:0] deskew_trained,

  // delay steps and pattern check in clk_adc
  input  logic                  clk_adc,
  input  logic                  rst_adc,
  input  logic [LANES-1:0]      rise_bits,
  input  logic [LANES-1:0]      fall_bits,
  output logic [LANES-1:0]      delay_loadn,
  output logic [LANES-1:0]      delay_move,
  output logic                  capture_enable
);

  localparam logic [15:0] ADDRESS_CONTROL = 16'h004e;
  localparam logic [15:0] ADDRESS_STATUS  = 16'h004f;
  localparam logic [23:0] PATTERN_ON      = 24'h000d04;
  localparam logic [23:0] PATTERN_OFF     = 24'h000d00;
  localparam int          LAST_CODE       = 127;
  localparam int          CHECK_BITS      = $clog2(CHECK_CYCLES + 1);
  localparam int          SETTLE_BITS     = $clog2(SETTLE_CYCLES + 1);

  logic                  pending, trained, cut;
  logic [LANES-1:0]      failed_lanes;
  logic                  start_write;

  // answer the register slave
  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      reg_answer_valid <= 1'b0;
      start_write      <= 1'b0;
    end else begin
      reg_answer_valid <= reg_request_valid;
      start_write      <= 1'b0;

      if (reg_request_valid) begin
        reg_answer_status <= OP_OK;
        reg_answer_data   <= '0;

        if (datapath_hold) begin
          reg_answer_status <= OP_DOMAIN_IN_RESET;
        end else if (reg_request_kind == BUS_WRITE) begin
          if (reg_request_address == ADDRESS_CONTROL) start_write <= reg_request_data[0];
          else                                        reg_answer_status <= OP_NO_REGISTER;
        end else if (reg_request_kind == BUS_READ) begin
          if (reg_request_address == ADDRESS_STATUS)
            reg_answer_data <= {16'd0, pending, cut, failed_lanes};
          else if (reg_request_address != ADDRESS_CONTROL)
            reg_answer_status <= OP_NO_REGISTER;
        end
      end
    end
  end

  // Space the commands into clk_adc by four clk_ref cycles, and send none
  // until four cycles after the hold ends. clk_adc has then left reset, and
  // every toggle of pulse_sync is taken before the next one.
  logic [2:0] command_gap;
  logic       command_free;
  logic       halt_pulse, sweep_pulse, load_pulse;

  assign command_free = command_gap == 3'd4;

  always_ff @(posedge clk_ref) begin
    if (rst_ref || datapath_hold || halt_pulse || sweep_pulse || load_pulse) command_gap <= '0;
    else if (!command_free)                                                  command_gap <= command_gap + 1'b1;
  end

  // results of the sweep, held in clk_adc
  logic                  sweep_done;
  logic [LANES-1:0][6:0] centre_codes;
  logic [LANES-1:0]      centre_failed;

  // Hold the codes for clk_adc until the next load, with a flag that says
  // they equal the codes of the last load.
  logic [LANES-1:0][6:0] load_codes;
  logic                  load_same;

  typedef enum logic [3:0] {
    REF_HELD,
    REF_RELEASE,
    REF_IDLE,
    REF_PATTERN_ON,
    REF_SWEEP,
    REF_PATTERN_OFF,
    REF_WRITE_BACK,
    REF_WRITE_WAIT,
    REF_LOAD,
    REF_CUT
  } ref_state_t;

  ref_state_t ref_state;
  logic       sweep_pulse_sent;

  // Take the sweep results. A lane without an eye keeps the code that the
  // register file holds.
  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      failed_lanes <= '0;
    end else if (ref_state == REF_SWEEP && sweep_done) begin
      failed_lanes <= centre_failed;
      for (int lane = 0; lane < LANES; lane++)
        deskew_trained[lane] <= centre_failed[lane] ? deskew_codes[lane] : centre_codes[lane];
    end
  end

  // send the sweep once per visit of REF_SWEEP
  always_ff @(posedge clk_ref) begin
    if (rst_ref || ref_state != REF_SWEEP) sweep_pulse_sent <= 1'b0;
    else if (sweep_pulse)                  sweep_pulse_sent <= 1'b1;
  end

  // sequence a training
  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      ref_state        <= REF_HELD;
      pending          <= 1'b1;
      trained          <= 1'b0;
      cut              <= 1'b0;
      halt_pulse       <= 1'b0;
      sweep_pulse      <= 1'b0;
      load_pulse       <= 1'b0;
      adc_word_request <= 1'b0;
      adc_word         <= PATTERN_OFF;
      deskew_write     <= 1'b0;
      load_codes       <= '0;
      load_same        <= 1'b1;
    end else begin
      halt_pulse       <= 1'b0;
      sweep_pulse      <= 1'b0;
      load_pulse       <= 1'b0;
      adc_word_request <= 1'b0;
      deskew_write     <= 1'b0;

      if (start_write) begin
        pending <= 1'b1;
        cut     <= 1'b0;
      end

      case (ref_state)
        // A training that a reset meets is dropped once the codes have been
        // trained, because training again after the release would withhold
        // samples for 0.63 ms and miss the 2 ms restart. The cells take the
        // register file's codes, and the host asks again. Only the start-up
        // training runs again.
        REF_HELD: begin
          if (pending && trained) begin
            pending <= 1'b0;
            cut     <= 1'b1;
          end
          if (!datapath_hold) ref_state <= REF_RELEASE;
        end

        // clk_adc waits with its samples held off until the first command
        REF_RELEASE:
          if (datapath_hold) begin
            ref_state <= REF_HELD;
          end else if (command_free) begin
            if (pending && adc_ready) begin
              adc_word_request <= 1'b1;
              adc_word         <= PATTERN_ON;
              ref_state        <= REF_PATTERN_ON;
            end else begin
              load_codes <= deskew_codes;
              load_same  <= deskew_codes == load_codes;
              load_pulse <= 1'b1;
              ref_state  <= REF_IDLE;
            end
          end

        // Halt the samples before the pattern is asked for. The halt reaches
        // clk_adc within 200 ns and the SPI frame takes 3.84 us, so no
        // pattern word is ever written to the sample FIFO.
        REF_IDLE:
          if (datapath_hold) begin
            ref_state <= REF_HELD;
          end else if (pending && adc_ready && command_free) begin
            halt_pulse       <= 1'b1;
            adc_word_request <= 1'b1;
            adc_word         <= PATTERN_ON;
            ref_state        <= REF_PATTERN_ON;
          end

        REF_PATTERN_ON:
          if (adc_word_done) begin
            if (datapath_hold) begin
              adc_word_request <= 1'b1;
              adc_word         <= PATTERN_OFF;
              ref_state        <= REF_CUT;
            end else begin
              ref_state <= REF_SWEEP;
            end
          end

        REF_SWEEP:
          if (datapath_hold) begin
            adc_word_request <= 1'b1;
            adc_word         <= PATTERN_OFF;
            ref_state        <= REF_CUT;
          end else if (sweep_done) begin
            adc_word_request <= 1'b1;
            adc_word         <= PATTERN_OFF;
            ref_state        <= REF_PATTERN_OFF;
          end else if (command_free && !sweep_pulse_sent) begin
            sweep_pulse <= 1'b1;
          end

        REF_PATTERN_OFF:
          if (adc_word_done) ref_state <= REF_WRITE_BACK;

        REF_WRITE_BACK: begin
          deskew_write <= 1'b1;
          pending      <= 1'b0;
          trained      <= 1'b1;
          ref_state    <= REF_WRITE_WAIT;
        end

        // The register file shows the trained codes on deskew_codes from
        // the cycle after deskew_write, and the load takes them from there.
        REF_WRITE_WAIT: ref_state <= REF_LOAD;

        REF_LOAD:
          if (datapath_hold) begin
            ref_state <= REF_HELD;
          end else if (command_free) begin
            load_codes <= deskew_codes;
            load_same  <= 1'b0;
            load_pulse <= 1'b1;
            ref_state  <= REF_IDLE;
          end

        // switch the pattern off before serving the hold
        REF_CUT:
          if (adc_word_done) ref_state <= REF_HELD;

        default: ref_state <= REF_HELD;
      endcase

      // a write during the write-back cycle starts the next training
      if (ref_state == REF_WRITE_BACK && start_write) pending <= 1'b1;
    end
  end

  // commands into clk_adc and the sweep results out of it
  logic halt_command, sweep_command, load_command;
  logic done_pulse;

  pulse_sync sync_halt (
    .src_clk   (clk_ref),
    .src_rst   (rst_ref),
    .src_pulse (halt_pulse),
    .dst_clk   (clk_adc),
    .dst_rst   (rst_adc),
    .dst_pulse (halt_command)
  );

  pulse_sync sync_sweep (
    .src_clk   (clk_ref),
    .src_rst   (rst_ref),
    .src_pulse (sweep_pulse),
    .dst_clk   (clk_adc),
    .dst_rst   (rst_adc),
    .dst_pulse (sweep_command)
  );

  pulse_sync sync_load (
    .src_clk   (clk_ref),
    .src_rst   (rst_ref),
    .src_pulse (load_pulse),
    .dst_clk   (clk_adc),
    .dst_rst   (rst_adc),
    .dst_pulse (load_command)
  );

  pulse_sync sync_done (
    .src_clk   (clk_adc),
    .src_rst   (rst_adc),
    .src_pulse (done_pulse),
    .dst_clk   (clk_ref),
    .dst_rst   (rst_ref),
    .dst_pulse (sweep_done)
  );

  // Cells only ever step up, with DIRECTION low. A load returns every cell
  // to code 0 with LOADN and ramps each lane up to its code. cells_known
  // says that the cells hold the codes of the last load. It is never reset,
  // because the cells keep their codes through a datapath reset, and a load
  // of the same codes then costs no ramp.
  logic [LANES-1:0][6:0] lane_code;
  logic [LANES-1:0]      lane_moving;
  logic                  cells_known;
  logic [6:0]            ramp_step;
  logic                  ramp_high;

  initial begin
    cells_known = 1'b1;
    delay_loadn = '1;
    delay_move  = '0;
  end

  // check the pattern on every lane
  logic [LANES-1:0] check_rise, check_fall, last_rise, pattern_error;

  always_ff @(posedge clk_adc) begin
    check_rise    <= rise_bits;
    check_fall    <= fall_bits;
    last_rise     <= check_rise;
    pattern_error <= ~(check_rise ^ last_rise) | ~(check_rise ^ check_fall);
  end

  typedef enum logic [3:0] {
    ADC_WAIT,
    ADC_LOADN,
    ADC_RAMP,
    ADC_SETTLE_LOAD,
    ADC_RUN,
    ADC_STEP,
    ADC_SETTLE,
    ADC_CHECK,
    ADC_UPDATE,
    ADC_CENTRE,
    ADC_END
  } adc_state_t;

  adc_state_t             adc_state;
  logic [6:0]             sweep_code;
  logic [SETTLE_BITS-1:0] settle_count;
  logic [CHECK_BITS-1:0]  check_count;
  logic [3:0]             turn;
  logic                   turn_last;

  assign turn_last = turn == 4'(LANES - 1);

  // Keep one eye record per lane in a ring. Between two codes the ring turns
  // once through a single update stage, so the lanes share its adders.
  logic [LANES-1:0]      record_bad;
  logic [LANES-1:0][6:0] record_run_start, record_best_start;
  logic [LANES-1:0][7:0] record_run_length, record_best_length;

  logic       head_pass;
  logic [7:0] head_length;
  logic [6:0] head_start;
  logic       head_better;

  assign head_pass   = !record_bad[LANES-1];
  assign head_length = record_run_length[LANES-1] + 1'b1;
  assign head_start  = record_run_length[LANES-1] == 8'd0 ? sweep_code : record_run_start[LANES-1];
  assign head_better = head_length > record_best_length[LANES-1];

  // put the centre of the eye in the record
  logic       head_failed;
  logic [6:0] head_half;

  assign head_failed = record_best_length[LANES-1] == 8'd0;
  assign head_half   = 7'((record_best_length[LANES-1] - 1'b1) >> 1);

  // sweep, judge and load
  always_ff @(posedge clk_adc) begin
    if (rst_adc) begin
      adc_state      <= ADC_WAIT;
      capture_enable <= 1'b0;
      done_pulse     <= 1'b0;
      delay_move     <= '0;
      delay_loadn    <= '1;
    end else begin
      done_pulse     <= 1'b0;
      capture_enable <= 1'b0;
      delay_move     <= '0;
      delay_loadn    <= '1;

      case (adc_state)
        ADC_WAIT: ;

        // Pulse LOADN and start the ramp on its high phase at step -1, so
        // MOVE first rises a whole cycle after LOADN.
        ADC_LOADN: begin
          delay_loadn <= '0;
          lane_moving <= '1;
          ramp_step   <= '1;
          ramp_high   <= 1'b1;
          adc_state   <= ADC_RAMP;
        end

        // Step every moving lane once in two cycles. A lane stops when the
        // step count reaches its code, and the ramp ends when none moves.
        ADC_RAMP: begin
          ramp_high <= !ramp_high;
          if (!ramp_high) begin
            for (int lane = 0; lane < LANES; lane++) begin
              delay_move[lane] <= lane_moving[lane] && ramp_step != lane_code[lane];
              if (ramp_step == lane_code[lane]) lane_moving[lane] <= 1'b0;
            end
          end else if (lane_moving == '0) begin
            cells_known  <= 1'b1;
            settle_count <= '0;
            adc_state    <= ADC_SETTLE_LOAD;
          end else begin
            ramp_step <= ramp_step + 1'b1;
          end
        end

        ADC_SETTLE_LOAD:
          if (settle_count == SETTLE_BITS'(SETTLE_CYCLES)) begin
            capture_enable <= 1'b1;
            adc_state      <= ADC_RUN;
          end else begin
            settle_count <= settle_count + 1'b1;
          end

        ADC_RUN: capture_enable <= 1'b1;

        ADC_STEP: begin
          delay_move   <= '1;
          sweep_code   <= sweep_code + 1'b1;
          settle_count <= '0;
          adc_state    <= ADC_SETTLE;
        end

        ADC_SETTLE:
          if (settle_count == SETTLE_BITS'(SETTLE_CYCLES)) begin
            check_count <= '0;
            adc_state   <= ADC_CHECK;
          end else begin
            settle_count <= settle_count + 1'b1;
          end

        ADC_CHECK: begin
          check_count <= check_count + 1'b1;
          if (check_count == CHECK_BITS'(CHECK_CYCLES - 1)) begin
            turn      <= '0;
            adc_state <= ADC_UPDATE;
          end
        end

        ADC_UPDATE: begin
          turn <= turn + 1'b1;
          if (turn_last) begin
            turn <= '0;
            if (sweep_code == 7'(LAST_CODE)) adc_state <= ADC_CENTRE;
            else                             adc_state <= ADC_STEP;
          end
        end

        ADC_CENTRE: begin
          turn <= turn + 1'b1;
          if (turn_last) adc_state <= ADC_END;
        end

        ADC_END: begin
          done_pulse <= 1'b1;
          adc_state  <= ADC_WAIT;
        end

        default: adc_state <= ADC_WAIT;
      endcase

      // take a command in any state
      if (halt_command) begin
        capture_enable <= 1'b0;
        adc_state      <= ADC_WAIT;
      end

      if (sweep_command) begin
        capture_enable <= 1'b0;
        delay_loadn    <= '0;
        cells_known    <= 1'b0;
        sweep_code     <= '0;
        settle_count   <= '0;
        adc_state      <= ADC_SETTLE;
      end

      if (load_command) begin
        capture_enable <= 1'b0;
        settle_count   <= '0;
        lane_code      <= load_codes;
        if (cells_known && load_same) begin
          adc_state <= ADC_SETTLE_LOAD;
        end else begin
          cells_known <= 1'b0;
          adc_state   <= ADC_LOADN;
        end
      end
    end
  end

  // Turn the ring. A record starts empty, collects pattern errors during
  // the check, is judged when it passes the head and is turned into the
  // lane's centre after the last code.
  always_ff @(posedge clk_adc) begin
    if (sweep_command) begin
      record_bad         <= '0;
      record_run_length  <= '0;
      record_best_length <= '0;
    end else if (adc_state == ADC_SETTLE) begin
      record_bad <= '0;
    end else if (adc_state == ADC_CHECK) begin
      record_bad <= record_bad | pattern_error;
    end else if (adc_state == ADC_UPDATE || adc_state == ADC_CENTRE) begin
      for (int lane = 1; lane < LANES; lane++) begin
        record_bad[lane]         <= record_bad[lane - 1];
        record_run_start[lane]   <= record_run_start[lane - 1];
        record_run_length[lane]  <= record_run_length[lane - 1];
        record_best_start[lane]  <= record_best_start[lane - 1];
        record_best_length[lane] <= record_best_length[lane - 1];
      end

      record_bad[0]         <= record_bad[LANES-1];
      record_run_start[0]   <= record_run_start[LANES-1];
      record_run_length[0]  <= record_run_length[LANES-1];
      record_best_start[0]  <= record_best_start[LANES-1];
      record_best_length[0] <= record_best_length[LANES-1];

      // The longest run of passing codes is the eye, and its ends are the
      // edges. An end of the sweep counts as an edge.
      if (adc_state == ADC_UPDATE) begin
        if (head_pass) begin
          record_run_start[0]  <= head_start;
          record_run_length[0] <= head_length;
          if (head_better) begin
            record_best_start[0]  <= head_start;
            record_best_length[0] <= head_length;
          end
        end else begin
          record_run_length[0] <= '0;
        end
      end else begin
        record_bad[0]        <= head_failed;
        record_best_start[0] <= record_best_start[LANES-1] + head_half;
      end
    end
  end

  assign centre_codes  = record_best_start;
  assign centre_failed = record_bad;

endmodule
