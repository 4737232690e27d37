`timescale 1ns/1ps
// Dwell control testbench
module tb_dwell_control
  import scanner_pkg::*;
#(
  parameter int NUM_RASTERS = 20
);

  localparam int FRAME_CYCLES   = 48;
  localparam int BURSTS         = 2;
  localparam int REPORT_LATENCY = 60;
  localparam int LOCK_CYCLES    = 3200;
  localparam int FIRST_SAMPLE   = 768;
  localparam int ENTRY          = 5;
  localparam int PLAN           = 32'ha5a5_0001;

  // clocks
  logic clk_ref = 1'b0, clk_eth = 1'b0, clk_adc = 1'b0, clk_dp = 1'b0;
  logic adc_on  = 1'b0;

  always #20      clk_ref = ~clk_ref;
  always #4       clk_eth = ~clk_eth;
  always #15.625  clk_adc = adc_on ? ~clk_adc : 1'b0;
  always #5.208   clk_dp  = adc_on ? ~clk_dp  : 1'b0;

  // PLL A locks LOCK_CYCLES ADC cycles after its reference returns
  int   lock_count;
  logic pll_locked;

  always @(posedge clk_adc or negedge adc_on)
    if (!adc_on)                        lock_count <= 0;
    else if (lock_count != LOCK_CYCLES) lock_count <= lock_count + 1;

  assign pll_locked = adc_on && lock_count == LOCK_CYCLES;

  // resets
  logic power_up = 1'b1, eth_request = 1'b0, reset_request = 1'b0;
  logic rst_ref, rst_dp, rst_eth;
  logic clock_lost, pll_stable, datapath_hold, restart_busy;

  initial begin
    repeat (8) @(posedge clk_ref);
    power_up = 1'b0;
  end

  // register-requested datapath resets, asked for from any process
  bit request_now, reset_on_commit, reset_on_start;

  always @(posedge clk_ref) begin
    reset_request <= request_now;
    request_now   = 1'b0;
  end

  // reset the datapath as rst_dp_dwells
  logic rst_dp_sync;

  reset_sync reset_ref (.clk(clk_ref), .rst_in(power_up),                .rst_out(rst_ref));
  reset_sync reset_dp  (.clk(clk_dp),  .rst_in(datapath_hold),           .rst_out(rst_dp_sync));
  reset_sync reset_eth (.clk(clk_eth), .rst_in(power_up || eth_request), .rst_out(rst_eth));
  reset_pipe pipe_dp   (.clk(clk_dp),  .rst_in(rst_dp_sync), .stop(dp_stopped), .rst_out(rst_dp));

  // flag the stopped clock as the top does
  logic datapath_stopped = 1'b1, dp_stopped;

  always @(posedge clk_ref) datapath_stopped <= clock_lost;

  reset_sync reset_stopped (.clk(clk_dp), .rst_in(datapath_stopped), .rst_out(dp_stopped));

  clock_supervisor supervisor (
    .clk_adc       (clk_adc),
    .clk_ref       (clk_ref),
    .rst_ref       (rst_ref),
    .pll_locked    (pll_locked),
    .restart_busy  (restart_busy),
    .reset_request (reset_request),
    .clock_lost    (clock_lost),
    .pll_stable    (pll_stable),
    .datapath_hold (datapath_hold)
  );

  // subband frames from the first cycle after release plus frame_delay
  int     frame_delay = 40;
  int     since, epoch;
  int     frame_now, frame_slot;
  logic   subband_valid, word_last;
  stamp_t frame_tag;

  always @(posedge clk_dp) since <= rst_dp ? 0 : since + 1;

  initial epoch = 0;
  always @(negedge rst_dp) epoch = epoch + 1;

  function automatic stamp_t frame_stamp(input int at_epoch, input int frame);
    stamp_t value;
    value.seconds  = 32'(100 + at_epoch);
    value.valid    = 1'b1;
    value.holdover = 1'b0;
    value.offset   = 25'(16 * frame);
    return value;
  endfunction

  function automatic logic [31:0] epoch_c0(input int at_epoch);
    return 32'(5000 + 37 * at_epoch);
  endfunction

  always_comb begin
    frame_now     = since >= frame_delay ? (since - frame_delay) / FRAME_CYCLES : -1;
    frame_slot    = since >= frame_delay ? (since - frame_delay) % FRAME_CYCLES : -1;
    subband_valid = !rst_dp && frame_slot >= 0 && frame_slot < NUM_RASTERS;
    word_last     = frame_slot == NUM_RASTERS - 1;
    frame_tag     = frame_stamp(epoch, frame_now < 0 ? 0 : frame_now);
  end

  // Stand in for the timebase with a stamp that moves every clock, so an
  // event stamp taken one clock early or late shows in its packet.
  stamp_t timebase_now, sample_stamp;

  always_comb begin
    timebase_now         = '0;
    timebase_now.seconds = 32'(100 + epoch);
    timebase_now.valid   = 1'b1;
    timebase_now.offset  = 25'(since);
  end

  // register the stamp as timebase_dp does
  always @(posedge clk_dp) sample_stamp <= timebase_now;

  stamp_t last_sample_stamp;

  always @(posedge clk_dp) last_sample_stamp <= sample_stamp;

  // corrected samples every third clock, for the switch of a later load
  logic sample_valid;

  assign sample_valid = !rst_dp && since % 3 == 0;

  // settings of the next new dwell
  logic [15:0] intervals = 16'd0;
  logic [31:0] seconds   = 32'd1000;

  // unit under test
  logic            dwell_load;
  dwell_settings_t dwell_settings;
  logic            interval_valid;
  interval_desc_t  interval_desc;
  logic            record_valid = 1'b0, record_last = 1'b0, record_ready = 1'b0;
  logic [31:0]     record_data = '0;
  logic            watch_valid = 1'b0, watch_last = 1'b0;
  logic [31:0]     watch_data = '0;
  logic            status_valid, status_last, status_ready = 1'b0;
  logic [7:0]      status_data;
  logic [15:0]     status_length;
  logic [31:0]     current_dwell, status_dropped;
  logic            dwell_open;

  // answer every restart at once with the settings of the next new dwell
  logic            load_accept, restart_wanted, restart_cut, restart_keep;
  logic            load_request, load_wanted = 1'b0;
  logic            running_started, running_ended, dwell_started;
  logic [6:0]      restart_entry;
  dwell_settings_t next_settings;
  logic            dwell_ended, first_issue, end_issue;
  logic [31:0]     end_dwell, end_sample;
  logic [15:0]     end_complete;

  assign load_request = restart_wanted || load_wanted;

  always @(posedge clk_ref)
    if (load_accept) load_wanted <= 1'b0;

  always_comb begin
    next_settings               = '0;
    next_settings.requant_shift = 4'(scanner_consts_pkg::RESET_REQUANT_SHIFT);
    next_settings.energy_shift  = 5'(scanner_consts_pkg::RESET_ENERGY_SHIFT);
    next_settings.bursts        = 5'(BURSTS);
    next_settings.intervals     = intervals;
    next_settings.threshold     = 8'(scanner_consts_pkg::RESET_THRESHOLD);
    next_settings.corr_a        = 16'sd16384;
    next_settings.corr_d        = 16'sd16384;
    next_settings.dc_enable     = 1'b1;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  dwell_control dut (
    .clk_ref         (clk_ref),
    .rst_ref         (rst_ref),
    .load_request    (load_request),
    .load_entry      (7'(ENTRY)),
    .load_plan       (PLAN),
    .load_settings   (next_settings),
    .load_accept     (load_accept),
    .restart_wanted  (restart_wanted),
    .restart_cut     (restart_cut),
    .restart_entry   (restart_entry),
    .restart_keep    (restart_keep),
    .running_started (running_started),
    .running_ended   (running_ended),
    .dwell_started   (dwell_started),
    .datapath_hold   (datapath_hold),
    .sequencer_busy  (1'b0),
    .restart_busy    (restart_busy),
    .ref_seconds     (seconds),
    .ref_locked      (1'b1),
    .ref_holdover    (1'b0),
    .current_dwell   (current_dwell),
    .dwell_open      (dwell_open),
    .status_dropped  (status_dropped),
    .clk_dp          (clk_dp),
    .rst_dp          (rst_dp),
    .sample_valid    (sample_valid),
    .corr_a          (),
    .corr_b          (),
    .corr_c          (),
    .corr_d          (),
    .dc_enable       (),
    .subband_valid   (subband_valid),
    .subband_last    (word_last),
    .dwell_load      (dwell_load),
    .dwell_settings  (dwell_settings),
    .first_issue     (first_issue),
    .interval_desc   (interval_desc),
    .end_issue       (end_issue),
    .end_dwell       (end_dwell),
    .end_complete    (end_complete),
    .c0              (epoch_c0(epoch)),
    .stamp           (sample_stamp),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .record_last     (record_last),
    .record_ready    (record_ready && !rst_dp),
    .clk_eth         (clk_eth),
    .rst_eth         (rst_eth),
    .rst_eth_send    (rst_eth),
    .status_valid    (status_valid),
    .status_data     (status_data),
    .status_last     (status_last),
    .status_ready    (status_ready),
    .status_length   (status_length)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // the search engine's dwell timer
  /* verilator lint_off PINCONNECTEMPTY */
  dwell_timer timer (
    .clk            (clk_dp),
    .rst            (rst_dp),
    .word_valid     (subband_valid),
    .word_last      (word_last),
    .word_tag       (frame_tag),
    .dwell_load     (dwell_load),
    .dwell_settings (dwell_settings),
    .requant_shift  (),
    .write_address  (),
    .block_end      (),
    .block_desc     (),
    .interval_valid (interval_valid),
    .interval_desc  (interval_desc),
    .dwell_started  (),
    .start_dwell    (),
    .start_sample   (),
    .dwell_ended    (dwell_ended),
    .end_dwell      (end_dwell),
    .end_sample     (end_sample),
    .end_complete   (end_complete),
    .first_issue    (first_issue),
    .end_issue      (end_issue)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // checks
  int passed = 0, failed = 0, max_errors = 1000;
  bit bad_input;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("tb_dwell_control: FAIL at %0t ns: %s", $time, what);
      if (failed >= max_errors) begin
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
      end
    end
  endfunction

  // Every load after a reset falls in frame 0, and every load carries the
  // expected settings. A load between resets gives its own n_dwell.
  int          expect_number = 0;
  logic [15:0] intervals_of_load = 16'd0;
  int       loads_in_epoch, load_epoch = -1;
  realtime  returned_at, started_at;
  bit       load_running, load_seen;
  int       start_sample = FIRST_SAMPLE;

  always @(posedge clk_dp)
    if (!rst_dp && dwell_load) begin
      if (load_epoch != epoch) loads_in_epoch = 0;
      load_epoch = epoch;
      loads_in_epoch++;
      if (load_running) begin
        load_running = 1'b0;
        load_seen    = 1'b1;
        start_sample = (frame_now / 384 + 2) * 384;
        $display("tb_dwell_control: dwell %0d loaded in frame %0d, n_dwell %0d expected", dwell_settings.dwell,
                 frame_now, start_sample);
      end else begin
        check(loads_in_epoch == 1, $sformatf("second load in epoch %0d", epoch));
        check(frame_now == 0 && frame_slot >= 1 && frame_slot <= NUM_RASTERS,
              $sformatf("load at frame %0d slot %0d, not during frame 0", frame_now, frame_slot));
      end
      check(expect_number < 0 || dwell_settings.dwell == 32'(expect_number),
            $sformatf("load of dwell %0d, expected %0d", dwell_settings.dwell, expect_number));
      check(dwell_settings.bursts == 5'(BURSTS) && dwell_settings.intervals == intervals_of_load &&
            dwell_settings.requant_shift == 4'(scanner_consts_pkg::RESET_REQUANT_SHIFT) &&
            dwell_settings.energy_shift == 5'(scanner_consts_pkg::RESET_ENERGY_SHIFT) &&
            dwell_settings.threshold == 8'(scanner_consts_pkg::RESET_THRESHOLD),
            $sformatf("settings of dwell %0d: K = %0d", dwell_settings.dwell, dwell_settings.intervals));
    end

  // the dwell starts at sample 768 of its epoch
  int started_dwell = -1, started_epoch = -1;

  always @(posedge rst_dp) start_sample = FIRST_SAMPLE;

  always @(posedge clk_dp)
    if (!rst_dp && interval_valid && interval_desc.interval == '0) begin
      started_at    = $realtime;
      started_epoch = epoch;
      started_dwell = int'(interval_desc.dwell);
      if (reset_on_start) begin
        request_now    = 1'b1;
        reset_on_start = 1'b0;
        $display("tb_dwell_control: datapath reset requested as dwell %0d starts", interval_desc.dwell);
      end
      check(interval_desc.first_sample == 32'(start_sample),
            $sformatf("dwell %0d starts at %0d", interval_desc.dwell, interval_desc.first_sample));
    end

  // reports: each interval's record leaves REPORT_LATENCY frames after its end
  typedef struct {
    int dwell;
    int interval;
    int due;
  } report_t;

  report_t  reports[$];
  report_t  sending;
  int       word_index = -1;
  int       last_word = 7;
  int       committed[int];
  bit       ready_pick;

  // Hold every last word while aim_hold is set, and offer it for the edge
  // at aim_edge only. Times are in ps.
  localparam longint DP_PERIOD_PS = 10_416;

  bit     aim_hold;
  longint aim_edge = -1, accept_edge = -1, reset_edge = -1, last_dp_edge = -1;

  // Read $realtime into a real first: inside a cast, this Verilator takes it
  // as whole ns
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Event 2 carries the stamp of the later of the dwell's end and the
  // commit of its last report.
  stamp_t   closing_stamp[int];
  int       ended_dwell = -1;

  // A strobe seen in the first clock of a reset was issued before it, so it
  // counts here whatever rst_dp reads. The edges are those that raised it.
  longint   ended_edge = -1, issued_edge = -1;
  int       issued_dwell = -1, issued_epoch = -1;

  always @(posedge clk_dp) begin
    if (dwell_ended) begin
      closing_stamp[int'(end_dwell)] = last_sample_stamp;
      ended_dwell                    = int'(end_dwell);
      ended_edge                     = now_ps() - DP_PERIOD_PS;
    end
    if (interval_valid && interval_desc.interval == '0) begin
      issued_dwell = int'(interval_desc.dwell);
      issued_epoch = epoch;
      issued_edge  = now_ps() - DP_PERIOD_PS;
    end
  end

  always @(posedge clk_dp) begin
    if (rst_dp) begin
      reports.delete();
      word_index   = -1;
      record_valid <= 1'b0;
      record_last  <= 1'b0;
    end else begin
      if (interval_valid)
        reports.push_back('{int'(interval_desc.dwell), int'(interval_desc.interval),
                            int'(interval_desc.first_sample) + TIMINGS * int'(interval_desc.bursts) + REPORT_LATENCY});

      // drop the report of an interval that a new dwell cuts short
      if (dwell_ended)
        for (int k = reports.size() - 1; k >= 0; k--)
          if (reports[k].dwell == int'(end_dwell) && reports[k].due - REPORT_LATENCY > int'(end_sample))
            reports.delete(k);

      if (record_valid && record_ready) begin
        if (record_last) begin
          committed[sending.dwell] = sending.interval + 1;
          accept_edge              = now_ps();
          word_index = -1;
          if (reset_on_commit) begin
            request_now     = 1'b1;
            reset_on_commit = 1'b0;
            returned_at     = $realtime;
            $display("tb_dwell_control: datapath reset requested as report %0d of dwell %0d commits",
                     sending.interval, sending.dwell);
          end
        end else begin
          word_index++;
        end
      end

      if (word_index < 0 && reports.size() != 0 && frame_now >= reports[0].due) begin
        sending    = reports.pop_front();
        word_index = 0;
      end

      record_valid <= word_index >= 0;
      record_last  <= word_index == last_word;
      case (word_index)
        0:       record_data <= 32'h5353_0101;
        1:       record_data <= 32'd0;
        2:       record_data <= 32'(sending.dwell);
        3:       record_data <= 32'(sending.interval);
        default: record_data <= 32'(word_index * 1111);
      endcase
    end
    ready_pick = $urandom_range(3) != 0;
    if (aim_hold && word_index == last_word) ready_pick = now_ps() + DP_PERIOD_PS == aim_edge;
    record_ready <= ready_pick;
  end

  // Follow each taken word a clock later. Event 2 takes the stamp of the
  // edge that took the last word.
  int watch_dwell;

  always @(posedge clk_dp) begin
    if (watch_valid && watch_last) closing_stamp[watch_dwell] = last_sample_stamp;
    watch_valid <= !rst_dp && record_valid && record_ready;
    watch_data  <= record_data;
    watch_last  <= record_last;
    watch_dwell = sending.dwell;
  end

  // time each clk_dp edge and the first that samples the reset
  bit rst_sampled;

  always @(posedge clk_dp) begin
    last_dp_edge = now_ps();
    if (rst_dp && !rst_sampled) reset_edge = now_ps();
    rst_sampled = rst_dp;
  end

  // time each clk_ref edge
  localparam longint REF_PERIOD_PS = 40_000;

  longint last_ref_edge = -1;

  always @(posedge clk_ref) last_ref_edge = now_ps();

  // expected status packets, in order
  typedef struct {
    bit     cut;
    int     code;
    int     dwell;
    int     first;
    int     c0;
    int     completed;
    int     replacement;
    stamp_t stamp;
    bit     coarse;
    int     slack;
  } status_t;

  status_t expected[$];

  // packets as they arrive, and those cut by a MAC reset
  typedef struct {
    bit           cut;
    logic [383:0] data;
  } packet_t;

  packet_t received[$];
  int      cut_at_byte = -1, eth_pulse = 0;
  bit      again_after_release, was_in_reset;
  byte     bytes[$];

  always @(posedge clk_eth) begin
    if (rst_eth) begin
      check(!status_valid, "status_valid during the MAC reset");
      if (bytes.size() != 0) begin
        $display("tb_dwell_control: packet cut after %0d bytes by the MAC reset", bytes.size());
        received.push_back('{1'b1, '0});
        cut_at_byte = -1;
        bytes.delete();
      end
    end else if (status_valid && status_ready) begin
      check(status_length == 16'd48, $sformatf("length %0d", status_length));
      bytes.push_back(status_data);
      if (bytes.size() == cut_at_byte) eth_pulse = 3;
      if (status_last) begin
        packet_t packet;
        check(bytes.size() == 48, $sformatf("packet of %0d bytes", bytes.size()));
        packet.cut  = 1'b0;
        packet.data = '0;
        for (int k = 0; k < 48 && k < bytes.size(); k++) packet.data[383 - 8 * k -: 8] = bytes[k];
        received.push_back(packet);
        bytes.delete();
      end
    end

    // pulse the MAC reset, and again in the first cycle after it ends
    if (eth_pulse > 0) begin
      eth_request <= 1'b1;
      eth_pulse--;
    end else begin
      eth_request <= 1'b0;
    end
    if (was_in_reset && !rst_eth && again_after_release) begin
      again_after_release = 1'b0;
      eth_pulse           = 2;
      $display("tb_dwell_control: MAC reset again in the first cycle after the last one ended");
    end
    was_in_reset = rst_eth;

    status_ready <= $urandom_range(3) != 0;
  end

  function automatic logic [31:0] word_at(input logic [383:0] data, input int offset);
    return data[383 - 8 * offset -: 32];
  endfunction

  function automatic void compare(input status_t want, input packet_t got);
    logic [31:0]  stamp_word;
    logic [383:0] data;
    int           stamp_gap;
    if (want.cut || got.cut) begin
      check(want.cut && got.cut, $sformatf("dwell %0d event %0d: %s", want.dwell, want.code,
                                           got.cut ? "cut, expected whole" : "whole, expected cut"));
      return;
    end
    data       = got.data;
    stamp_word = {want.stamp.valid, want.stamp.holdover, want.coarse, 4'd0, want.stamp.offset};
    $display("tb_dwell_control: packet dwell %0d event %0d n_dwell %0d c0 %0d intervals %0d replacement %0d stamp %0d:%0d",
             word_at(data, 8), data[383 - 96 -: 8], word_at(data, 20), word_at(data, 24),
             word_at(data, 28), word_at(data, 32), word_at(data, 36), word_at(data, 40) & 32'h01ff_ffff);
    check(word_at(data, 0) == 32'h5353_0102, $sformatf("header %h", word_at(data, 0)));
    check(word_at(data, 4) == 32'd0, "sequence word is not zero");
    check(word_at(data, 8) == 32'(want.dwell),
          $sformatf("dwell %0d, expected %0d", word_at(data, 8), want.dwell));
    check(word_at(data, 12) == {8'(want.code), 8'(ENTRY), 16'd0},
          $sformatf("dwell %0d event word %h, expected event %0d", want.dwell, word_at(data, 12), want.code));
    check(word_at(data, 16) == PLAN, "raster plan");
    check(word_at(data, 20) == 32'(want.first),
          $sformatf("dwell %0d n_dwell %0d, expected %0d", want.dwell, word_at(data, 20), want.first));
    check(word_at(data, 24) == 32'(want.c0),
          $sformatf("dwell %0d c0 %0d, expected %0d", want.dwell, word_at(data, 24), want.c0));
    check(word_at(data, 28) == 32'(want.completed),
          $sformatf("dwell %0d intervals %0d, expected %0d", want.dwell, word_at(data, 28), want.completed));
    check(word_at(data, 32) == 32'(want.replacement),
          $sformatf("dwell %0d replacement %0d, expected %0d", want.dwell, word_at(data, 32), want.replacement));
    stamp_gap = int'(word_at(data, 40) & 32'h01ff_ffff) - int'(want.stamp.offset);
    check(word_at(data, 36) == want.stamp.seconds && word_at(data, 40) - 32'(stamp_gap) == stamp_word &&
          stamp_gap >= -want.slack && stamp_gap <= want.slack,
          $sformatf("dwell %0d stamp %h %h, expected %h %h", want.dwell, word_at(data, 36),
                    word_at(data, 40), want.stamp.seconds, stamp_word));
    check(word_at(data, 44) == 32'd0, "last word is not zero");
  endfunction

  // Note each strobe on the falling clk_dp edge after the edge that raised
  // it. That falling edge also comes when the clock stops just after.
  longint start_raised = -1, end_raised = -1;
  int     start_raised_dwell = -1, start_raised_epoch = -1, end_raised_dwell = -1, end_raised_epoch = -1;

  always @(negedge clk_dp) begin
    if (interval_valid && interval_desc.interval == '0) begin
      start_raised       = last_dp_edge;
      start_raised_dwell = int'(interval_desc.dwell);
      start_raised_epoch = epoch;
    end
    if (dwell_ended) begin
      end_raised       = last_dp_edge;
      end_raised_dwell = int'(end_dwell);
      end_raised_epoch = epoch;
    end
  end

  // Stop the ADC clock, and clk_dp with it, just after the clk_dp edge on
  // which since becomes count.
  longint stop_edge = -1;

  task automatic stop_after(input int count);
    while (!rst_dp && since < count - 100) #500;
    while (!rst_dp && since < count) begin
      @(posedge clk_dp);
      #1;
    end
    check(!rst_dp && since == count, $sformatf("clock stop planned after since %0d, came at %0d", count, since));
    stop_edge = last_dp_edge;
    clock_off();
  endtask

  // Hold the last word of a dwell's first report, offer it for the second
  // edge from here, and stop the clock `offset` edges after that edge.
  task automatic stop_after_commit(input int dwell, input int offset);
    realtime deadline;
    bit      held;
    aim_hold = 1'b1;
    aim_edge = -1;
    deadline = $realtime + 4_000_000.0;
    held     = 1'b0;
    while (!held && $realtime < deadline) begin
      @(posedge clk_dp);
      #1;
      held = record_valid && record_last && sending.dwell == dwell && sending.interval == 0;
    end
    check(held, $sformatf("dwell %0d: last word of its first report never offered", dwell));
    accept_edge = -1;
    aim_edge    = last_dp_edge + 2 * DP_PERIOD_PS;
    repeat (offset + 2) begin
      @(posedge clk_dp);
      #1;
    end
    stop_edge = last_dp_edge;
    clock_off();
  endtask

  // Bring the clock back, and wait for the first edge that samples the
  // reset.
  task automatic return_and_reset(input real off_us);
    #(off_us * 1000.0);
    clock_on();
    if (!rst_dp) @(posedge rst_dp);
    @(posedge clk_dp);
    #1;
  endtask

  // where a strobe fell against the clock stop
  function automatic string strobe_place(input bit raised, input longint edge_ps);
    if (!raised)             return "not raised before the reset";
    if (edge_ps > stop_edge) return "raised on the returned clock before the reset";
    return $sformatf("raised %0d clk_dp edges before the stop", (stop_edge - edge_ps) / DP_PERIOD_PS);
  endfunction

  // scenario helpers
  string scenario;
  int    scenario_failed;

  task automatic begin_scenario(input string name);
    scenario        = name;
    scenario_failed = failed;
    $display("tb_dwell_control: scenario %s", name);
  endtask

  task automatic end_scenario();
    $display("tb_dwell_control: scenario %s %s", scenario, failed == scenario_failed ? "ok" : "FAILED");
  endtask

  task automatic expect_started(input int dwell);
    status_t want;
    want.cut = 1'b0;
    want.code        = 1;
    want.dwell       = dwell;
    want.first       = bad_input && dwell == 0 ? FIRST_SAMPLE + 1 : FIRST_SAMPLE;
    want.c0          = int'(epoch_c0(epoch + 1));
    want.completed   = 0;
    want.replacement = 0;
    want.stamp       = frame_stamp(epoch + 1, FIRST_SAMPLE);
    want.coarse      = 1'b0;
    expected.push_back(want);
  endtask

  // a dwell that starts in this epoch, after a load between resets
  task automatic expect_started_now(input int dwell, input int first);
    status_t want;
    want.cut = 1'b0;
    want.code        = 1;
    want.dwell       = dwell;
    want.first       = first;
    want.c0          = int'(epoch_c0(epoch));
    want.completed   = 0;
    want.replacement = 0;
    want.stamp       = frame_stamp(epoch, first);
    want.coarse      = 1'b0;
    expected.push_back(want);
  endtask

  task automatic expect_invalid(input int dwell, input int completed);
    status_t want;
    want.cut = 1'b0;
    want.code           = 3;
    want.dwell          = dwell;
    want.first          = FIRST_SAMPLE;
    want.c0             = int'(epoch_c0(epoch));
    want.completed      = completed;
    want.replacement    = dwell + 1;
    want.stamp.seconds  = seconds;
    want.stamp.valid    = 1'b1;
    want.stamp.holdover = 1'b0;
    want.stamp.offset   = '0;
    want.coarse         = 1'b1;
    expected.push_back(want);
  endtask

  task automatic expect_ended(input int dwell, input int completed);
    status_t want;
    want.cut = 1'b0;
    want.code        = 2;
    want.dwell       = dwell;
    want.first       = FIRST_SAMPLE;
    want.c0          = int'(epoch_c0(epoch));
    want.completed   = completed;
    want.replacement = 0;
    want.stamp       = closing_stamp.exists(dwell) ? closing_stamp[dwell] : '0;
    want.coarse      = 1'b0;
    expected.push_back(want);
  endtask

  task automatic wait_until(input string what, input real limit_us, ref bit done);
    realtime deadline = $realtime + limit_us * 1000.0;
    while (!done && $realtime < deadline) #200;
    check(done, $sformatf("%s: gave up after %0.0f us", what, limit_us));
  endtask

  // wait for the expected packets, compare them in order, and allow no others
  task automatic drain(input real limit_us);
    realtime deadline = $realtime + limit_us * 1000.0;
    while (received.size() < expected.size() && $realtime < deadline) #200;
    #5_000;
    check(received.size() == expected.size(),
          $sformatf("%0d status packets, expected %0d", received.size(), expected.size()));
    while (expected.size() != 0 && received.size() != 0) compare(expected.pop_front(), received.pop_front());
    expected.delete();
    received.delete();
  endtask

  task automatic wait_clear(ref bit flag, input real limit_us);
    realtime deadline = $realtime + limit_us * 1000.0;
    while (flag && $realtime < deadline) #50;
    check(!flag, $sformatf("reset trigger not reached in %0.0f us", limit_us));
  endtask

  task automatic wait_frame(input int frame, input real limit_us);
    bit done;
    realtime deadline = $realtime + limit_us * 1000.0;
    done = 1'b0;
    while (!done && $realtime < deadline) begin
      #100;
      done = !rst_dp && frame_now >= frame;
    end
    check(done, $sformatf("frame %0d not reached", frame));
  endtask

  task automatic wait_reports(input int dwell, input int count, input real limit_us);
    bit done;
    realtime deadline = $realtime + limit_us * 1000.0;
    done = 1'b0;
    while (!done && $realtime < deadline) begin
      #1000;
      done = committed.exists(dwell) && committed[dwell] >= count;
    end
    check(done, $sformatf("dwell %0d: %0d reports not committed", dwell, count));
  endtask

  // drop the ADC clock, and bring it back
  task automatic clock_off();
    adc_on = 1'b0;
    seconds = seconds + 1;
  endtask

  task automatic clock_on();
    adc_on      = 1'b1;
    returned_at = $realtime;
  endtask

  task automatic dropout(input real off_us);
    clock_off();
    #(off_us * 1000.0);
    clock_on();
  endtask

  // check the restart against the 2 ms limit, counted to the dwell's start
  task automatic check_restart(input int dwell);
    bit done;
    realtime deadline = $realtime + 2_500_000.0;
    done = 1'b0;
    while (!done && $realtime < deadline) begin
      #1000;
      done = started_dwell == dwell && started_at > returned_at;
    end
    check(done, $sformatf("dwell %0d never started", dwell));
    if (done) begin
      $display("tb_dwell_control: dwell %0d started %0.1f us after the clock returned",
               dwell, (started_at - returned_at) / 1000.0);
      check(started_at - returned_at < 2_000_000.0, "restart slower than 2 ms");
    end
  endtask

  // Release a held last word so that rst_dp is first sampled `offset`
  // clk_dp edges after the edge that takes it. A request reaches
  // datapath_hold on the third clk_ref edge, and rst_dp follows two clk_dp
  // edges after the first one behind the hold. With late set, the hold
  // rises within 2 ns after a clk_dp edge, which delays the event most.
  task automatic reset_after_commit(input int dwell, input int interval, input int offset, input bit late);
    longint  hold_at, edge_after, first_edge;
    realtime deadline;
    bit      held;

    deadline = $realtime + 5_000_000.0;
    held     = 1'b0;
    while (!held && $realtime < deadline) begin
      @(posedge clk_dp);
      #1;
      held = record_valid && record_last && sending.dwell == dwell && sending.interval == interval;
    end
    check(held, $sformatf("dwell %0d: last word of report %0d never offered", dwell, interval));

    // pick a clk_ref edge with the wanted phase
    do begin
      @(posedge clk_ref);
      #1;
      hold_at    = now_ps() - 1_000 + 3 * 40_000;
      edge_after = last_dp_edge;
      while (edge_after <= hold_at) edge_after += DP_PERIOD_PS;
    end while (edge_after - hold_at < 200 || hold_at - (edge_after - DP_PERIOD_PS) < 200 ||
               (late ? edge_after - hold_at < DP_PERIOD_PS - 2_000 : edge_after - hold_at > 2_000));
    first_edge  = edge_after + 2 * DP_PERIOD_PS;
    aim_edge    = first_edge - offset * DP_PERIOD_PS;
    accept_edge = -1;
    request_now = 1'b1;
    $display("tb_dwell_control: reset sampled %0d clk_dp edges after the last word of dwell %0d report %0d (hold %0.3f ns before a clk_dp edge)",
             offset, dwell, interval, real'(edge_after - hold_at) / 1000.0);

    @(posedge rst_dp);
    @(posedge clk_dp);
    #1;
    aim_hold = 1'b0;
    check(reset_edge == first_edge, $sformatf("offset %0d: reset first sampled at %0d ps, aimed at %0d ps",
                                              offset, reset_edge, first_edge));
    if (offset == 0)
      check(accept_edge < 0, $sformatf("offset 0: last word taken at %0d ps, in the reset", accept_edge));
    else
      check(accept_edge == aim_edge, $sformatf("offset %0d: last word taken at %0d ps, aimed at %0d ps",
                                               offset, accept_edge, aim_edge));
  endtask

  // Plan a register reset for the epoch that has just begun, so that rst_dp
  // is first sampled `offset` clk_dp edges after the edge on which since
  // reads frame_delay + at. The clk_ref phase fixes the hold within a clk_dp
  // cycle, and frame_delay, which has not been used yet, moves the event by
  // whole cycles. With late set, the hold rises within 2 ns after a clk_dp
  // edge, which delays the event most.
  longint planned_request = -1, planned_reset = -1, planned_event = -1;

  task automatic plan_reset(input int at, input int offset, input bit late);
    longint base, request, hold_at, edge_after, first_edge;
    int     delay;
    bit     found;

    // the edge on which since reads v is base + v periods
    base    = last_dp_edge - longint'(since - 1) * DP_PERIOD_PS;
    request = last_ref_edge;
    found   = 1'b0;
    delay   = 0;
    while (!found) begin
      request    += REF_PERIOD_PS;
      hold_at    = request + 3 * REF_PERIOD_PS;
      edge_after = base + ((hold_at - base) / DP_PERIOD_PS + 1) * DP_PERIOD_PS;
      first_edge = edge_after + 2 * DP_PERIOD_PS;
      delay      = int'((first_edge - base) / DP_PERIOD_PS) - at - offset;
      found      = delay >= 40 && delay < 80 && edge_after - hold_at >= 200 &&
                   hold_at - (edge_after - DP_PERIOD_PS) >= 200 &&
                   (late ? edge_after - hold_at >= DP_PERIOD_PS - 2_000 : edge_after - hold_at <= 2_000);
    end
    check(since < delay, $sformatf("frames began before the plan (since %0d)", since));
    frame_delay     = delay;
    planned_request = request;
    planned_reset   = first_edge;
    planned_event   = base + longint'(delay + at) * DP_PERIOD_PS;
    $display("tb_dwell_control: reset planned %0d clk_dp edges after the event (frame delay %0d, hold %0.3f ns before a clk_dp edge)",
             offset, delay, real'(edge_after - hold_at) / 1000.0);
  endtask

  // request the planned reset on its clk_ref edge and wait for rst_dp
  task automatic planned_reset_now();
    real lead_ns;
    lead_ns = real'(planned_request - now_ps()) / 1000.0 - 100.0;
    if (lead_ns > 0.0) #(lead_ns);
    while (last_ref_edge < planned_request) begin
      @(posedge clk_ref);
      #1;
    end
    check(last_ref_edge == planned_request, $sformatf("clk_ref edge %0d ps missed, now at %0d ps",
                                                      planned_request, last_ref_edge));
    request_now = 1'b1;
    @(posedge rst_dp);
    @(posedge clk_dp);
    #1;
    check(reset_edge == planned_reset, $sformatf("reset first sampled at %0d ps, planned at %0d ps",
                                                 reset_edge, planned_reset));
  endtask

  initial begin
    bad_input = $test$plusargs("bad_input");
    if ($value$plusargs("max_errors=%d", max_errors)) ;
    if (bad_input) $display("tb_dwell_control: bad input, n_dwell of dwell 0 expected at %0d", FIRST_SAMPLE + 1);

    // End every record on its interval word, one word short of what
    // dwell_datapath needs, to raise its record-length assertion.
    if ($test$plusargs("short_records")) begin
      last_word = 3;
      $display("tb_dwell_control: bad input, records of %0d words", last_word + 1);
    end

    $display("tb_dwell_control: %0d rasters per frame", NUM_RASTERS);

    // power up with an endless dwell
    begin_scenario("power-up");
    #20_000;
    expect_started(0);
    clock_on();
    check_restart(0);
    drain(50);
    end_scenario();

    begin_scenario("dropout mid-dwell");
    wait_reports(0, 2, 5_000);
    #300_000;
    clock_off();
    expect_invalid(0, 2);
    expect_number = 1;
    #100_000;
    check(current_dwell == 32'd1 && !dwell_open, "dwell 1 announced and none open during the dropout");
    expect_started(1);
    clock_on();
    check_restart(1);
    drain(50);
    end_scenario();

    begin_scenario("dropout just after the dwell ended");
    intervals         = 16'd1;
    intervals_of_load = 16'd1;
    clock_off();
    expect_invalid(1, 0);
    expect_number = 2;
    #50_000;
    expect_started(2);
    clock_on();
    check_restart(2);
    drain(50);
    wait_frame(FIRST_SAMPLE + TIMINGS * BURSTS + REPORT_LATENCY / 2, 3_000);
    check(!committed.exists(2), "dwell 2 report committed before the dropout");
    clock_off();
    expect_invalid(2, 0);
    expect_number = 3;
    expect_started(3);
    #50_000;
    clock_on();
    check_restart(3);
    drain(50);
    end_scenario();

    begin_scenario("dwell ends, dropout after its last report");
    wait_reports(3, 1, 3_000);
    expect_ended(3, 1);
    drain(50);
    check(!dwell_open, "dwell 3 still open after its last report");
    intervals         = 16'd0;
    intervals_of_load = 16'd0;
    expect_number     = 4;
    clock_off();
    expect_started(4);
    #50_000;
    clock_on();
    check_restart(4);
    drain(50);
    end_scenario();

    begin_scenario("two dropouts in a row");
    clock_off();
    expect_invalid(4, 0);
    expect_number = 5;
    expect_started(5);
    #100_000;
    clock_on();
    check_restart(5);
    drain(50);
    clock_off();
    expect_invalid(5, 0);
    expect_number = 6;
    expect_started(6);
    #5_000;
    clock_on();
    check_restart(6);
    drain(50);
    end_scenario();

    // once while PLL A locks, once after the load but before the dwell starts
    begin_scenario("dropout during the restart");
    clock_off();
    expect_invalid(6, 0);
    expect_number = 7;
    expect_started(7);
    #30_000;
    clock_on();
    #60_000;
    check(datapath_hold, "datapath released before PLL A was stable");
    dropout(30);
    check_restart(7);
    drain(50);
    clock_off();
    expect_invalid(7, 0);
    expect_number = 8;
    #40_000;
    clock_on();
    wait_frame(300, 1_000);
    check(started_dwell == 7 && dwell_settings.dwell == 32'd8, "dwell 8 loaded and not started");
    clock_off();
    expect_started(8);
    #40_000;
    clock_on();
    check_restart(8);
    drain(50);
    end_scenario();

    begin_scenario("reset in the first cycle after each reset ends");
    clock_off();
    expect_invalid(8, 0);
    expect_number = 9;
    frame_delay = 0;
    expect_started(9);
    #20_000;
    clock_on();
    check_restart(9);
    drain(50);
    expect_invalid(9, 0);
    expect_number = 10;
    returned_at   = $realtime;
    request_now = 1'b1;
    @(negedge rst_dp);
    request_now = 1'b1;
    $display("tb_dwell_control: datapath reset requested again in the first clk_ref cycle after release");
    repeat (2) @(posedge clk_ref);
    check(dwell_settings.dwell == 32'd10 && started_dwell == 9, "dwell 10 loaded in the short epoch");
    expect_started(10);
    check_restart(10);
    drain(50);
    frame_delay = 40;
    end_scenario();

    begin_scenario("MAC reset cuts a status packet");
    cut_at_byte         = 20;
    again_after_release = 1'b1;
    clock_off();
    expect_invalid(10, 0);
    expected[expected.size() - 1].cut = 1'b1;
    expect_number       = 11;
    expect_started(11);
    #30_000;
    clock_on();
    check_restart(11);
    drain(50);
    check(status_dropped == 32'd0, $sformatf("%0d packets dropped", status_dropped));
    end_scenario();

    // the reset begins while the event is still crossing into clk_ref
    begin_scenario("datapath reset as an event crosses");
    expect_invalid(11, 1);
    expect_number = 12;
    expect_started(12);
    reset_on_commit = 1'b1;
    wait_clear(reset_on_commit, 3_000);
    @(negedge rst_dp);
    #1;
    expect_invalid(12, 0);
    reset_on_start = 1'b1;
    wait_clear(reset_on_start, 1_000);
    expect_number = 13;
    returned_at   = $realtime;
    expect_started(13);
    check_restart(13);
    drain(50);
    end_scenario();

    // Place reset B so that rst_dp is first sampled 1 clk_dp edge before to
    // 4 edges after the edge that issues the first interval descriptor of
    // dwell n + 1, which reset A has just restarted. From offset 1 on the
    // descriptor was issued, so the dwell has started, gets events 1 and 3,
    // and is restarted as n + 2. Before that it is loaded again as n + 1.
    begin_scenario("datapath reset swept across the dwell start");
    begin
      int current;
      current = 13;
      for (int round = 0; round < 12; round++) begin
        int offset;
        bit late, issued;
        offset = round % 6 - 1;
        late   = round < 6;
        check(started_dwell == current && started_epoch == epoch,
              $sformatf("dwell %0d not running before offset %0d", current, offset));

        // reset A ends the running dwell
        request_now = 1'b1;
        @(posedge rst_dp);
        #1;
        expect_invalid(current, 0);
        expect_number = current + 1;
        @(negedge rst_dp);
        #1;

        // reset B meets the start of the next
        plan_reset(FIRST_SAMPLE * FRAME_CYCLES, offset, late);
        planned_reset_now();
        repeat (4) @(posedge clk_dp);
        #1;
        issued = issued_epoch == epoch && issued_dwell == current + 1;
        check(issued == (offset >= 1), $sformatf("offset %0d: descriptor of dwell %0d %s", offset, current + 1,
                                                  issued ? "was issued" : "not issued"));
        if (issued)
          check(issued_edge == planned_event, $sformatf("offset %0d: descriptor issued at %0d ps, planned at %0d ps",
                                                        offset, issued_edge, planned_event));
        if (offset >= 1) begin
          expect_started_now(current + 1, FIRST_SAMPLE);
          expect_invalid(current + 1, 0);
          current += 2;
        end else begin
          current += 1;
        end
        expect_number = current;
        expect_started(current);
        if (offset >= 1)
          $display("tb_dwell_control: offset %0d: dwell %0d started, so marked invalid", offset, current - 1);
        else
          $display("tb_dwell_control: offset %0d: dwell %0d not started, so loaded again", offset, current);
        @(negedge rst_dp);
        #1;
        frame_delay = 40;
        returned_at = $realtime;
        check_restart(current);
        drain(50);

        // follow the running dwell after a miss
        if (started_dwell != current) current = started_dwell;
      end
    end
    end_scenario();

    // Offsets 0 to 5 put the reset's first clock on the accept itself (the
    // word is not taken) and on each of the five clk_dp edges after it. An
    // endless dwell is cut after its first report, then a one-interval
    // dwell after its only report.
    begin_scenario("datapath reset in each clock after a report's commit");
    begin
      int dwell;
      for (int last = 0; last <= 1; last++)
        for (int round = 0; round < 12; round++) begin
          int offset;
          bit late;
          offset = round % 6;
          late   = round < 6;
          dwell  = int'(current_dwell);
          check(started_dwell == dwell && started_epoch == epoch,
                $sformatf("dwell %0d not running before offset %0d", dwell, offset));

          // change the kind of dwell after the last round
          if (round == 11) intervals = last == 0 ? 16'd1 : 16'd0;

          aim_hold = 1'b1;
          reset_after_commit(dwell, 0, offset, late);
          check(rst_dp, "reset released before its packets were expected");
          if (offset == 0)
            expect_invalid(dwell, 0);
          else if (last == 0)
            expect_invalid(dwell, 1);
          else
            expect_ended(dwell, 1);
          expect_number     = dwell + 1;
          intervals_of_load = intervals;
          returned_at       = $realtime;
          expect_started(dwell + 1);
          check_restart(dwell + 1);
          drain(50);
        end
    end
    end_scenario();

    // Offsets 0 to 6 put the reset's first clock on the edge that would
    // raise dwell_ended (the dwell then does not end) and on each of the six
    // clk_dp edges after it. An endless dwell that a load ends after its
    // first report must close with event 2, and a one-interval dwell that
    // ends before its report is committed must get event 3 with no interval
    // completed.
    begin_scenario("datapath reset in each clock after a dwell's end");
    begin
      localparam int LOAD_FRAME = 5000;
      localparam int LOAD_END   = (LOAD_FRAME / BLOCK + 2) * BLOCK;
      localparam int OWN_END    = FIRST_SAMPLE + TIMINGS * BURSTS;
      int dwell;

      // start from a reset, so that the first epoch can be planned
      dwell       = started_dwell;
      request_now = 1'b1;
      @(posedge rst_dp);
      #1;
      expect_invalid(dwell, 0);
      dwell++;
      expect_number = dwell;
      expect_started(dwell);
      @(negedge rst_dp);
      #1;
      plan_reset((LOAD_END - 1) * FRAME_CYCLES + NUM_RASTERS - 1, 0, 1'b1);
      returned_at = $realtime;
      check_restart(dwell);
      drain(50);

      // Rounds 0 to 13 end an endless dwell by a load, and 14 to 27 let a
      // one-interval dwell end by itself. The first seven of each raise the
      // hold just after a clk_dp edge.
      for (int round = 0; round < 28; round++) begin
        int    kind, offset, end_at;
        bit    ended;
        string outcome;
        kind   = round / 14;
        offset = round % 7;
        end_at = kind == 0 ? LOAD_END : OWN_END;

        // end the endless dwell by a load after its first report
        if (kind == 0) begin
          wait_reports(dwell, 1, 3_000);
          wait_frame(LOAD_FRAME, 1_000);
          if (round == 13) intervals = 16'd1;
          intervals_of_load = intervals;
          expect_number     = dwell + 1;
          load_running      = 1'b1;
          load_wanted       = 1'b1;
          wait_until("load while the dwell runs", 1_000, load_seen);
          load_seen = 1'b0;
          check(start_sample == end_at, $sformatf("dwell %0d ends at %0d, planned at %0d", dwell, start_sample, end_at));
        end else if (round == 27) begin
          intervals = 16'd0;
        end

        planned_reset_now();
        repeat (4) @(posedge clk_dp);
        #1;
        check(rst_dp, "reset released before its packets were expected");
        ended = ended_dwell == dwell;
        check(ended == (offset >= 1), $sformatf("offset %0d: dwell %0d %s", offset, dwell,
                                                 ended ? "has ended" : "not ended"));
        if (ended)
          check(ended_edge == planned_event, $sformatf("offset %0d: dwell_ended at %0d ps, planned at %0d ps",
                                                       offset, ended_edge, planned_event));
        check(!committed.exists(dwell) || committed[dwell] == 1 - kind,
              $sformatf("dwell %0d: %0d reports committed", dwell, committed.exists(dwell) ? committed[dwell] : 0));
        if (kind == 0 && offset >= 1)
          expect_ended(dwell, 1);
        else
          expect_invalid(dwell, 1 - kind);
        if (offset == 0)
          outcome = "did not end, event 3 expected";
        else if (kind == 0)
          outcome = "ended after its last report, event 2 expected";
        else
          outcome = "ended before its report, event 3 expected";
        $display("tb_dwell_control: offset %0d: dwell %0d %s", offset, dwell, outcome);

        // restart under the next number, and plan the next round
        dwell++;
        expect_number     = dwell;
        intervals_of_load = intervals;
        expect_started(dwell);
        @(negedge rst_dp);
        #1;
        if (round < 27)
          plan_reset(((round + 1) / 14 == 0 ? LOAD_END - 1 : OWN_END - 1) * FRAME_CYCLES + NUM_RASTERS - 1,
                     (round + 1) % 7, (round + 1) % 14 < 7);
        else
          frame_delay = 40;
        returned_at = $realtime;
        check_restart(dwell);
        drain(50);
      end
    end
    end_scenario();

    // A load cuts the running endless dwell at the new dwell's n_dwell,
    // after the report of its first interval, so event 2 takes the stamp
    // of the dwell's end.
    begin_scenario("load while an endless dwell runs");
    begin
      int running;
      running = int'(current_dwell);
      wait_reports(running, 1, 3_000);
      expect_number = running + 1;
      load_running  = 1'b1;
      load_wanted   = 1'b1;
      $display("tb_dwell_control: dwell %0d loaded while dwell %0d runs", running + 1, running);
      wait_until("load while the dwell runs", 1_000, load_seen);
      wait_frame(start_sample + 1, 1_000);
      check(ended_dwell == running, $sformatf("dwell %0d did not end at n_dwell of dwell %0d", running, running + 1));
      expect_ended(running, 1);
      expect_started_now(running + 1, start_sample);
      drain(50);
    end
    end_scenario();

    // Stop the ADC clock for 5 to 29 us just after each clk_dp edge from
    // three before to three after the one that issues the first interval
    // descriptor of a restarted dwell. A register reset before each round
    // gives the dwell a new epoch. The descriptor, if the timer issues it
    // before the reset reaches it, must bring event 1 and then event 3,
    // and the restart under the next number. Otherwise no packet is sent
    // and the dwell is loaded again under its number. The reset reaches
    // every unit while the clock is stopped, so no strobe may be raised on
    // the returned clock.
    begin_scenario("clock stop in each clk_dp clock after a dwell's first descriptor");
    begin
      for (int round = 0; round < 7; round++) begin
        int    offset, dwell, next, first;
        bit    issued;
        string place;
        offset = round - 3;
        dwell  = started_dwell;
        first  = start_sample;
        check(started_epoch == epoch, $sformatf("dwell %0d not running before offset %0d", dwell, offset));

        // end the running dwell with a register reset
        frame_delay = 40;
        request_now = 1'b1;
        @(posedge rst_dp);
        #1;
        expect_invalid(dwell, committed.exists(dwell) ? committed[dwell] : 0);
        expected[expected.size() - 1].first = first;
        dwell++;
        expect_number = dwell;
        @(negedge rst_dp);
        #1;
        drain(50);

        // stop the clock near the restarted dwell's start
        stop_after(frame_delay + FIRST_SAMPLE * FRAME_CYCLES + 1 + offset);
        return_and_reset(5.0 + 4.0 * round);
        issued = start_raised_epoch == epoch && start_raised_dwell == dwell;
        place  = strobe_place(issued, start_raised);
        $display("tb_dwell_control: stop %0d edges after the descriptor: dwell %0d descriptor %s", offset, dwell, place);
        if (offset >= 0)
          check(issued && start_raised == stop_edge - offset * DP_PERIOD_PS,
                $sformatf("offset %0d: descriptor of dwell %0d %s", offset, dwell, place));
        else
          check(!issued, $sformatf("offset %0d: descriptor of dwell %0d %s", offset, dwell, place));

        if (issued) begin
          expect_started_now(dwell, FIRST_SAMPLE);
          expect_invalid(dwell, 0);
          next = dwell + 1;
        end else begin
          next = dwell;
        end
        expect_number = next;
        expect_started(next);
        @(negedge rst_dp);
        #1;
        check_restart(next);
        drain(50);
      end
    end
    end_scenario();

    // Stop the clock just after each clk_dp edge from two before to three
    // after the one on which eth_tx takes the last word of an endless
    // dwell's first report, and from one before to two after for the only
    // report of a one-interval dwell. Event 3 must count every report taken
    // before the reset, and the one-interval dwell closes with event 2
    // instead once its report is taken.
    begin_scenario("clock stop in each clk_dp clock after a report's commit");
    begin
      for (int round = 0; round < 10; round++) begin
        int    offset, dwell, count;
        bit    last;
        string place;
        last   = round >= 6;
        offset = last ? round - 7 : round - 2;
        dwell  = started_dwell;
        check(started_epoch == epoch, $sformatf("dwell %0d not running before offset %0d", dwell, offset));

        // change the kind of dwell with the restart after the last round
        if (round == 5) intervals = 16'd1;
        if (round == 9) intervals = 16'd0;

        stop_after_commit(dwell, offset);
        return_and_reset(5.0 + 2.5 * round);
        aim_hold = 1'b0;
        count    = committed.exists(dwell) ? committed[dwell] : 0;
        place    = strobe_place(accept_edge >= 0, accept_edge);
        $display("tb_dwell_control: stop %0d edges after the commit: dwell %0d report 0 %s, %0d committed", offset,
                 dwell, place, count);
        if (offset >= 0)
          check(accept_edge == stop_edge - offset * DP_PERIOD_PS && count == 1,
                $sformatf("offset %0d: last word of dwell %0d %s", offset, dwell, place));
        else
          check(accept_edge < 0 && count == 0, $sformatf("offset %0d: last word of dwell %0d %s", offset, dwell, place));

        // The stamp of event 2 may come from an edge or two either side of
        // the commit, depending on where the event leaves clk_dp.
        if (last && count == 1) begin
          expect_ended(dwell, 1);
          expected[expected.size() - 1].slack = 2;
        end else begin
          expect_invalid(dwell, count);
        end
        expect_number     = dwell + 1;
        intervals_of_load = intervals;
        expect_started(dwell + 1);
        @(negedge rst_dp);
        #1;
        check_restart(dwell + 1);
        drain(50);
      end
    end
    end_scenario();

    // A load ends an endless dwell after its first report. Stop the clock
    // just after each clk_dp edge from three before to five after the one
    // that raises dwell_ended. Once the strobe comes before the reset, the
    // dwell must close with event 2 and the loaded dwell, not yet started,
    // is loaded again under its number. Before that, event 3.
    begin_scenario("clock stop in each clk_dp clock after a dwell's end");
    begin
      localparam int LOAD_FRAME = 5000;
      localparam int LOAD_END   = (LOAD_FRAME / BLOCK + 2) * BLOCK;
      for (int round = 0; round < 9; round++) begin
        int    offset, dwell;
        bit    ended;
        string place;
        offset = round - 3;
        dwell  = started_dwell;
        check(started_epoch == epoch, $sformatf("dwell %0d not running before offset %0d", dwell, offset));

        // load the next dwell after the first report
        wait_reports(dwell, 1, 4_000);
        wait_frame(LOAD_FRAME, 1_000);
        intervals_of_load = intervals;
        expect_number     = dwell + 1;
        load_seen         = 1'b0;
        load_running      = 1'b1;
        load_wanted       = 1'b1;
        wait_until("load while the dwell runs", 1_000, load_seen);
        load_seen = 1'b0;
        check(start_sample == LOAD_END, $sformatf("dwell %0d ends at %0d, planned at %0d", dwell, start_sample, LOAD_END));

        stop_after(frame_delay + (LOAD_END - 1) * FRAME_CYCLES + NUM_RASTERS + offset);
        return_and_reset(5.0 + 3.0 * round);
        ended = end_raised_epoch == epoch && end_raised_dwell == dwell;
        place = strobe_place(ended, end_raised);
        $display("tb_dwell_control: stop %0d edges after the end: dwell %0d dwell_ended %s", offset, dwell, place);
        if (offset >= 0)
          check(ended && end_raised == stop_edge - offset * DP_PERIOD_PS,
                $sformatf("offset %0d: end of dwell %0d %s", offset, dwell, place));
        else
          check(!ended, $sformatf("offset %0d: end of dwell %0d %s", offset, dwell, place));
        check(committed.exists(dwell) && committed[dwell] == 1, $sformatf("dwell %0d: first report not committed", dwell));

        // the stamp of event 2 as after a commit
        if (ended) begin
          expect_ended(dwell, 1);
          expected[expected.size() - 1].slack = 2;
        end else begin
          expect_invalid(dwell, 1);
        end
        expect_number = dwell + 1;
        expect_started(dwell + 1);
        @(negedge rst_dp);
        #1;
        check_restart(dwell + 1);
        drain(50);
      end
    end
    end_scenario();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
