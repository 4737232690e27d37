// Dwell control
module dwell_control
  import scanner_pkg::*;
  import dwell_pkg::*;
(
  input  logic               clk_ref,
  input  logic               rst_ref,

  // loads from the sequencer, held until accepted
  input  logic               load_request,
  input  logic [6:0]         load_entry,
  input  logic [31:0]        load_plan,
  input  dwell_settings_t    load_settings,
  output logic               load_accept,

  // what the sequencer loads after a datapath reset
  output logic               restart_wanted,
  output logic               restart_cut,
  output logic [6:0]         restart_entry,
  output logic               restart_keep,

  // the newest dwell
  output logic               running_started,
  output logic               running_ended,
  output logic               dwell_started,

  // supervisor and clk_ref timebase
  input  logic               datapath_hold,
  input  logic               sequencer_busy,
  output logic               restart_busy,
  input  logic [31:0]        ref_seconds,
  input  logic               ref_locked,
  input  logic               ref_holdover,

  // state for the register file
  output logic [31:0]        current_dwell,
  output logic               dwell_open,
  output logic [31:0]        status_dropped,

  // datapath
  input  logic               clk_dp,
  input  logic               rst_dp,
  input  logic               sample_valid,
  output logic signed [15:0] corr_a,
  output logic signed [15:0] corr_b,
  output logic signed [15:0] corr_c,
  output logic signed [15:0] corr_d,
  output logic               dc_enable,
  input  logic               subband_valid,
  input  logic               subband_last,
  output logic               dwell_load,
  output dwell_settings_t    dwell_settings,
  input  logic               first_issue,
  input  interval_desc_t     interval_desc,
  input  logic               end_issue,
  input  logic [31:0]        end_dwell,
  input  logic [15:0]        end_complete,
  input  logic [31:0]        c0,
  input  stamp_t             stamp,
  input  logic               record_valid,
  input  logic [31:0]        record_data,
  input  logic               record_last,
  input  logic               record_ready,

  // status payloads
  input  logic               clk_eth,
  // the command engine's reset for the status output, which a reset of
  // eth_tx only stalls
  input  logic               rst_eth,
  // a copy of rst_eth, equal to it in every cycle, for the status output's
  // slice beside eth_tx
  input  logic               rst_eth_send,
  output logic               status_valid,
  output logic [7:0]         status_data,
  output logic               status_last,
  input  logic               status_ready,
  output logic [15:0]        status_length
);

  // Wait this long after a datapath reset begins before judging the dwell,
  // so that every event launched in clk_dp before the reset reached the
  // dwell timer has arrived. Two cycles would do, and the other two cover a
  // toggle that routing or a late synchronizer holds back.
  localparam int DRAIN_CYCLES = 4;

  // settings of the newest load, held for clk_dp
  dwell_settings_t held_settings;
  logic            load_send;

  // datapath side
  logic          start_send, report_send, end_send, load_arrived;
  start_event_t  start_held;
  report_event_t report_held;
  end_event_t    end_held;

  pulse_sync load_sync (
    .src_clk   (clk_ref),
    .src_rst   (rst_ref),
    .src_pulse (load_send),
    .dst_clk   (clk_dp),
    .dst_rst   (rst_dp),
    .dst_pulse (load_arrived)
  );

  dwell_datapath datapath (
    .clk            (clk_dp),
    .rst            (rst_dp),
    .held_settings  (held_settings),
    .load_arrived   (load_arrived),
    .sample_valid   (sample_valid),
    .corr_a         (corr_a),
    .corr_b         (corr_b),
    .corr_c         (corr_c),
    .corr_d         (corr_d),
    .dc_enable      (dc_enable),
    .subband_valid  (subband_valid),
    .subband_last   (subband_last),
    .dwell_load     (dwell_load),
    .dwell_settings (dwell_settings),
    .first_issue    (first_issue),
    .interval_desc  (interval_desc),
    .c0             (c0),
    .end_issue      (end_issue),
    .end_dwell      (end_dwell),
    .end_complete   (end_complete),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .record_last    (record_last),
    .record_ready   (record_ready),
    .stamp          (stamp),
    .start_send     (start_send),
    .start_held     (start_held),
    .report_send    (report_send),
    .report_held    (report_held),
    .end_send       (end_send),
    .end_held       (end_held)
  );

  // Bring the events into clk_ref. The toggles move in a datapath reset
  // too, so an event raised just before it still arrives.
  logic start_arrived, report_arrived, end_arrived;

  pulse_sync start_sync (
    .src_clk   (clk_dp),
    .src_rst   (1'b0),
    .src_pulse (start_send),
    .dst_clk   (clk_ref),
    .dst_rst   (rst_ref),
    .dst_pulse (start_arrived)
  );

  pulse_sync report_sync (
    .src_clk   (clk_dp),
    .src_rst   (1'b0),
    .src_pulse (report_send),
    .dst_clk   (clk_ref),
    .dst_rst   (rst_ref),
    .dst_pulse (report_arrived)
  );

  pulse_sync end_sync (
    .src_clk   (clk_dp),
    .src_rst   (1'b0),
    .src_pulse (end_send),
    .dst_clk   (clk_ref),
    .dst_rst   (rst_ref),
    .dst_pulse (end_arrived)
  );

  // take each held bus on its strobe
  start_event_t  arrived_start;
  report_event_t arrived_report;
  end_event_t    arrived_end;
  logic          start_pending, report_pending, end_pending;

  always_ff @(posedge clk_ref) begin
    if (start_arrived)  arrived_start  <= start_held;
    if (report_arrived) arrived_report <= report_held;
    if (end_arrived)    arrived_end    <= end_held;
  end

  // follow the datapath reset
  typedef enum logic [2:0] {
    RUNNING,
    DRAINING,
    CUTTING,
    WAITING,
    HELD
  } phase_t;

  phase_t     phase;
  logic [2:0] drain_count;
  logic [1:0] cut_index;

  // Keep the datapath in reset until the dwells have been judged and the
  // next load is in place, so the held settings never change near the
  // release.
  assign restart_busy = (phase == RUNNING && datapath_hold) || phase == DRAINING || phase == CUTTING ||
                        phase == WAITING || sequencer_busy;

  assign restart_wanted = phase == WAITING;

  // stamp of a clock loss, in whole clk_ref seconds
  stamp_t cut_stamp;

  always_ff @(posedge clk_ref)
    if (phase == RUNNING && datapath_hold) begin
      cut_stamp.seconds  <= ref_seconds;
      cut_stamp.valid    <= ref_locked;
      cut_stamp.holdover <= ref_holdover;
      cut_stamp.offset   <= '0;
    end

  // the newest dwell, and an older one that waits for its last report
  dwell_record_t newest, older;
  logic          have_settings;
  logic          newest_open, older_open;
  logic [31:0]   next_number;

  assign newest_open = newest.started && !newest.closed;
  assign older_open  = older.started && !older.closed;
  assign next_number = newest.dwell + 32'(newest.started);

  // judge one event at a time while the writer is idle
  logic writing, room, emit;
  logic end_step, start_step, report_step, cut_step, load_step;
  logic end_older, report_older;
  logic end_fits, start_fits, report_fits, report_final;

  assign end_step    = !writing && end_pending;
  assign start_step  = !writing && !end_pending && start_pending;
  assign report_step = !writing && !end_pending && !start_pending && report_pending;
  assign cut_step    = !writing && !end_pending && !start_pending && !report_pending && phase == CUTTING;
  assign load_step   = !writing && !end_pending && !start_pending && !report_pending && load_request &&
                       ((phase == RUNNING && !datapath_hold && newest.started) || phase == WAITING);

  assign end_older    = arrived_end.dwell == older.dwell && older_open;
  assign end_fits     = end_older || (arrived_end.dwell == newest.dwell && newest_open);
  assign start_fits   = arrived_start.dwell == newest.dwell && !newest.started;
  assign report_older = arrived_report.dwell == older.dwell && older_open;
  assign report_fits  = report_older || (arrived_report.dwell == newest.dwell && newest_open);
  assign report_final = report_older ? older.ended && arrived_report.interval + 32'd1 == older.complete
                                     : newest.ended && arrived_report.interval + 32'd1 == newest.complete;

  // an end whose last report was committed before closes the dwell at once
  logic end_closes;

  assign end_closes = end_older ? older.completed == arrived_end.complete
                                : newest.completed == arrived_end.complete;

  assign emit = (end_step && end_fits && end_closes) || (start_step && start_fits) ||
                (report_step && report_fits && report_final) ||
                (cut_step && cut_index == 2'd0 && older_open) ||
                (cut_step && cut_index == 2'd1 && newest_open);

  assign load_accept = load_step;

  // step the phase
  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      phase       <= WAITING;
      drain_count <= '0;
      cut_index   <= '0;
    end else begin
      case (phase)
        RUNNING:
          if (datapath_hold) begin
            phase       <= DRAINING;
            drain_count <= 3'(DRAIN_CYCLES - 1);
          end
        DRAINING:
          if (drain_count == '0) begin
            phase     <= CUTTING;
            cut_index <= '0;
          end else begin
            drain_count <= drain_count - 3'd1;
          end
        CUTTING:
          if (cut_step) begin
            cut_index <= cut_index + 2'd1;
            if (cut_index == 2'd2) phase <= WAITING;
          end
        WAITING:
          if (load_step) phase <= HELD;
        default:
          if (!datapath_hold) phase <= RUNNING;
      endcase
    end
  end

  // what the sequencer loads next, judged at the end of the cut
  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      restart_cut   <= 1'b0;
      restart_entry <= '0;
      restart_keep  <= 1'b0;
    end else if (cut_step && cut_index == 2'd2) begin
      restart_cut   <= older_open || newest_open;
      restart_entry <= older_open ? older.entry : newest.entry;
      restart_keep  <= have_settings && !newest.started && !older_open;
    end
  end

  // packet fields, copied as the event is judged
  dwell_event_t code;
  logic [31:0]  packet_dwell, packet_plan, packet_first, packet_c0, packet_completed, packet_replacement;
  logic [6:0]   packet_entry;
  stamp_t       packet_stamp;

  always_ff @(posedge clk_ref)
    if (emit) begin
      if (end_step) begin
        code             <= DWELL_ENDED;
        packet_stamp     <= arrived_end.stamp;
        packet_completed <= arrived_end.complete;
      end else if (start_step) begin
        code             <= DWELL_STARTED;
        packet_stamp     <= arrived_start.stamp;
        packet_completed <= '0;
      end else if (report_step) begin
        code             <= DWELL_ENDED;
        packet_stamp     <= arrived_report.stamp;
        packet_completed <= arrived_report.interval + 32'd1;
      end else begin
        code             <= DWELL_INVALID;
        packet_stamp     <= cut_stamp;
        packet_completed <= cut_index == 2'd0 ? older.completed : newest.completed;
      end

      if ((end_step && end_older) || (report_step && report_older) || (cut_step && cut_index == 2'd0)) begin
        packet_dwell <= older.dwell;
        packet_entry <= older.entry;
        packet_plan  <= older.plan;
        packet_first <= older.first_sample;
        packet_c0    <= older.c0;
      end else begin
        packet_dwell <= newest.dwell;
        packet_entry <= newest.entry;
        packet_plan  <= newest.plan;
        packet_first <= start_step ? arrived_start.first_sample : newest.first_sample;
        packet_c0    <= start_step ? arrived_start.c0 : newest.c0;
      end

      packet_replacement <= cut_step ? next_number : '0;
    end

  // Track the dwells. A cut takes three steps: the older dwell, the newest
  // one, and then the number and entry of the next load.
  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      newest         <= '0;
      older          <= '0;
      have_settings  <= 1'b0;
      start_pending  <= 1'b0;
      report_pending <= 1'b0;
      end_pending    <= 1'b0;
      load_send      <= 1'b0;
    end else begin
      load_send <= 1'b0;

      if (start_arrived)  start_pending  <= 1'b1;
      if (report_arrived) report_pending <= 1'b1;
      if (end_arrived)    end_pending    <= 1'b1;

      if (end_step) begin
        end_pending <= 1'b0;
        if (end_fits && end_older) begin
          older.ended    <= 1'b1;
          older.complete <= arrived_end.complete;
          if (end_closes) older.closed <= 1'b1;
        end else if (end_fits) begin
          newest.ended    <= 1'b1;
          newest.complete <= arrived_end.complete;
          if (end_closes) newest.closed <= 1'b1;
        end
      end

      if (start_step) begin
        start_pending <= 1'b0;
        if (start_fits) begin
          newest.started      <= 1'b1;
          newest.first_sample <= arrived_start.first_sample;
          newest.c0           <= arrived_start.c0;
        end
      end

      if (report_step) begin
        report_pending <= 1'b0;
        if (report_fits && report_older) begin
          older.completed <= arrived_report.interval + 32'd1;
          if (report_final) older.closed <= 1'b1;
        end else if (report_fits) begin
          newest.completed <= arrived_report.interval + 32'd1;
          if (report_final) newest.closed <= 1'b1;
        end
      end

      // A dwell that never started keeps its number, so the number announced
      // as a replacement is the one that starts.
      if (cut_step && cut_index == 2'd2) begin
        older <= '0;
        if (newest.started) begin
          newest.dwell     <= next_number;
          newest.started   <= 1'b0;
          newest.ended     <= 1'b0;
          newest.closed    <= 1'b0;
          newest.completed <= '0;
        end
      end

      // A load after a reset keeps the settings of a dwell that never
      // started. A load between resets moves the newest dwell aside.
      if (load_step && phase == WAITING) begin
        have_settings <= 1'b1;
        if (!restart_keep) begin
          newest.entry  <= load_entry;
          newest.plan   <= load_plan;
          held_settings <= load_settings;
          held_settings.dwell <= newest.dwell;
        end
      end else if (load_step) begin
        older               <= newest_open ? newest : '0;
        newest              <= '0;
        newest.dwell        <= newest.dwell + 32'd1;
        newest.entry        <= load_entry;
        newest.plan         <= load_plan;
        held_settings       <= load_settings;
        held_settings.dwell <= newest.dwell + 32'd1;
        load_send           <= 1'b1;
      end
    end
  end

  assign current_dwell   = newest.dwell;
  assign dwell_open      = newest_open || older_open;
  assign running_started = newest.started;
  assign running_ended   = newest.ended;

  always_ff @(posedge clk_ref)
    if (rst_ref) dwell_started <= 1'b0;
    else         dwell_started <= start_step && start_fits;

  // write each packet whole, or count it as dropped
  logic [3:0]  words_left, word_index;
  logic [31:0] word;

  assign writing    = words_left != '0;
  assign word_index = 4'(PACKET_WORDS) - words_left;

  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      words_left     <= '0;
      status_dropped <= '0;
    end else if (emit && !room) begin
      status_dropped <= status_dropped + 32'd1;
    end else if (emit) begin
      words_left <= 4'(PACKET_WORDS);
    end else if (writing) begin
      words_left <= words_left - 4'd1;
    end
  end

  always_comb begin
    case (word_index)
      4'd0:    word = {16'h5353, 8'd1, 8'h02};
      4'd2:    word = packet_dwell;
      4'd3:    word = {code, 1'b0, packet_entry, 16'd0};
      4'd4:    word = packet_plan;
      4'd5:    word = packet_first;
      4'd6:    word = packet_c0;
      4'd7:    word = packet_completed;
      4'd8:    word = packet_replacement;
      4'd9:    word = packet_stamp.seconds;
      4'd10:   word = {packet_stamp.valid, packet_stamp.holdover, code == DWELL_INVALID, 4'd0,
                       packet_stamp.offset};
      default: word = '0;
    endcase
  end

  status_output output_side (
    .clk_ref       (clk_ref),
    .rst_ref       (rst_ref),
    .write         (writing),
    .write_word    (word),
    .room          (room),
    .clk_eth       (clk_eth),
    .rst_eth       (rst_eth),
    .rst_send      (rst_eth_send),
    .status_valid  (status_valid),
    .status_data   (status_data),
    .status_last   (status_last),
    .status_ready  (status_ready),
    .status_length (status_length)
  );

`ifndef SYNTHESIS
  // events of one kind come at least a report interval apart
  always @(posedge clk_ref) begin
    if (!rst_ref && start_arrived && start_pending)
      $error("dwell_control: a dwell start arrived before the previous one was judged");
    if (!rst_ref && report_arrived && report_pending)
      $error("dwell_control: a report arrived before the previous one was judged");
    if (!rst_ref && end_arrived && end_pending)
      $error("dwell_control: a dwell end arrived before the previous one was judged");
    if (!rst_ref && start_step && !start_fits)
      $error("dwell_control: dwell %0d started while dwell %0d was expected",
             arrived_start.dwell, newest.dwell);
    if (!rst_ref && load_step && phase == RUNNING && newest_open && older_open)
      $error("dwell_control: a load while two dwells are open");
    // catch an event that outran the drain
    if (!rst_ref && phase == CUTTING && (start_arrived || report_arrived || end_arrived))
      $error("dwell_control: an event from clk_dp arrived while a datapath reset's cut was judged");
  end
`endif

endmodule
