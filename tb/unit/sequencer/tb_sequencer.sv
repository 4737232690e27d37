`timescale 1ns/1ps
// Dwell sequencer smoke testbench
module tb_sequencer
  import scanner_pkg::*;
  import command_pkg::*;
#(
  parameter int NUM_RASTERS = 20
);

  localparam int FRAME_CYCLES   = 48;
  localparam int LOCK_CYCLES    = 3200;
  localparam int TUNER_CYCLES   = 140;
  localparam int ADC_CYCLES     = 220;

  // The last raster's first update follows event 1 by the fill of the first
  // block and a round of visits, so RESTART_UPDATE must stay this far below
  // the 2 ms limit.
  localparam int LAST_UPDATE_US = NUM_RASTERS == 22 ? 339 : 326;
  localparam int UPDATE_LIMIT_US = 2000 - LAST_UPDATE_US;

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
  logic power_up = 1'b1;
  logic rst_ref, rst_dp, rst_eth;
  logic clock_lost, pll_stable, datapath_hold, restart_busy;
  logic reset_request = 1'b0;

  initial begin
    repeat (8) @(posedge clk_ref);
    power_up = 1'b0;
  end

  reset_sync reset_ref (.clk(clk_ref), .rst_in(power_up),      .rst_out(rst_ref));
  reset_sync reset_dp  (.clk(clk_dp),  .rst_in(datapath_hold), .rst_out(rst_dp));
  reset_sync reset_eth (.clk(clk_eth), .rst_in(power_up),      .rst_out(rst_eth));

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

  // samples every third clk_dp cycle, and subband frames from cycle 40
  int     since, sample_count;
  int     frame_now, frame_slot;
  logic   sample_valid, subband_valid, word_last;
  stamp_t frame_tag;

  always @(posedge clk_dp) since <= rst_dp ? 0 : since + 1;

  always_comb begin
    frame_now        = since >= 40 ? (since - 40) / FRAME_CYCLES : -1;
    frame_slot       = since >= 40 ? (since - 40) % FRAME_CYCLES : -1;
    sample_valid     = !rst_dp && since % 3 == 0;
    subband_valid    = !rst_dp && frame_slot >= 0 && frame_slot < NUM_RASTERS;
    word_last        = frame_slot == NUM_RASTERS - 1;
    frame_tag        = '0;
    frame_tag.offset = 25'(frame_now < 0 ? 0 : frame_now);
  end

  // Stand in for the timebase with a stamp that moves every clock, and
  // register it as timebase_dp does.
  int     epoch = 0;
  stamp_t timebase_now, sample_stamp;

  always @(negedge rst_dp) epoch++;

  always_comb begin
    timebase_now         = '0;
    timebase_now.seconds = 32'(epoch);
    timebase_now.valid   = 1'b1;
    timebase_now.offset  = 25'(since);
  end

  always @(posedge clk_dp) sample_stamp <= timebase_now;

  // keep the stamp that dwell control sees one clock back
  stamp_t last_sample_stamp;

  always @(posedge clk_dp) last_sample_stamp <= sample_stamp;

  // register bus, decoded as the register slaves are
  logic        request_valid = 1'b0;
  bus_kind_t   request_kind = BUS_READ;
  logic [15:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic        file_answer, sequencer_answer;
  op_status_t  file_status, sequencer_status;
  logic [31:0] file_data, sequencer_data;
  logic        to_sequencer = 1'b0;

  logic        timer_answer;
  op_status_t  timer_status;
  logic [31:0] timer_data;
  logic        to_timer = 1'b0;

  // dwell table and correction registers
  logic signed [15:0]     corr_a, corr_b, corr_c, corr_d;
  logic                   dc_enable;
  logic                   entry_read, entry_valid;
  logic [6:0]             entry_index;
  logic [3:0][35:0]       entry_words;
  logic [31:0]            current_dwell;

  /* verilator lint_off PINCONNECTEMPTY */
  register_file registers (
    .clk               (clk_ref),
    .rst               (rst_ref),
    .request_valid     (request_valid && (!(to_sequencer || to_timer) || request_kind == BUS_FINISH)),
    .request_kind      (request_kind),
    .request_address   (request_address),
    .request_data      (request_data),
    .answer_valid      (file_answer),
    .answer_status     (file_status),
    .answer_data       (file_data),
    .datapath_in_reset (datapath_hold),
    .datapath_reset    (),
    .seconds           (32'd0),
    .seconds_locked    (1'b0),
    .seconds_holdover  (1'b0),
    .seconds_write     (),
    .seconds_value     (),
    .clock_lost        (clock_lost),
    .current_dwell     (current_dwell),
    .datapath_status   (32'd0),
    .corr_a            (corr_a),
    .corr_b            (corr_b),
    .corr_c            (corr_c),
    .corr_d            (corr_d),
    .dc_enable         (dc_enable),
    .deskew_codes      (),
    .deskew_write      (1'b0),
    .deskew_trained    ('0),
    .entry_read        (entry_read),
    .entry_index       (entry_index),
    .entry_valid       (entry_valid),
    .entry_words       (entry_words)
  );

  // SPI unit stand-in
  logic        tuner_request, tuner_done = 1'b0, adc_program_request, adc_program_done = 1'b0;
  logic [31:0] tuner_word;
  int          tuner_wait = -1, adc_wait = -1, adc_runs = 0;
  logic [31:0] tuner_sent[$], tuner_since_adc[$];
  int          tuner_frame = -1;
  bit          tuner_during_dwell;

  always @(posedge clk_ref) begin
    tuner_done       <= tuner_wait == 0;
    adc_program_done <= adc_wait == 0;
    if (tuner_wait >= 0) tuner_wait <= tuner_wait - 1;
    if (adc_wait >= 0)   adc_wait   <= adc_wait - 1;
    if (tuner_request) begin
      tuner_frame        = frame_now;
      tuner_during_dwell = running_started && !running_ended;
      tuner_wait <= TUNER_CYCLES;
      tuner_sent.push_back(tuner_word);
      tuner_since_adc.push_back(tuner_word);
      $display("tb_sequencer: %0.1f us tuner word %h", $realtime / 1000.0, tuner_word);
    end
    if (adc_program_request) begin
      adc_wait <= ADC_CYCLES;
      tuner_since_adc.delete();
      adc_runs++;
      $display("tb_sequencer: %0.1f us ADC programming", $realtime / 1000.0);
    end
  end

  // sequencer and dwell control
  logic            load_request, load_accept, restart_wanted, restart_cut, restart_keep;
  logic            running_started, running_ended, dwell_started, sequencer_busy;
  logic [6:0]      load_entry, restart_entry;
  logic [31:0]     load_plan;
  dwell_settings_t load_settings;

  dwell_sequencer sequencer (
    .clk                 (clk_ref),
    .rst                 (rst_ref),
    .reg_request_valid   (request_valid && to_sequencer && request_kind != BUS_FINISH),
    .reg_request_kind    (request_kind),
    .reg_request_address (request_address),
    .reg_request_data    (request_data),
    .reg_answer_valid    (sequencer_answer),
    .reg_answer_status   (sequencer_status),
    .reg_answer_data     (sequencer_data),
    .corr_a              (corr_a),
    .corr_b              (corr_b),
    .corr_c              (corr_c),
    .corr_d              (corr_d),
    .dc_enable           (dc_enable),
    .entry_read          (entry_read),
    .entry_index         (entry_index),
    .entry_valid         (entry_valid),
    .entry_words         (entry_words),
    .tuner_request       (tuner_request),
    .tuner_word          (tuner_word),
    .tuner_done          (tuner_done),
    .adc_program_request (adc_program_request),
    .adc_program_done    (adc_program_done),
    .clock_lost          (clock_lost),
    .load_request        (load_request),
    .load_entry          (load_entry),
    .load_plan           (load_plan),
    .load_settings       (load_settings),
    .load_accept         (load_accept),
    .restart_wanted      (restart_wanted),
    .restart_cut         (restart_cut),
    .restart_entry       (restart_entry),
    .restart_keep        (restart_keep),
    .running_started     (running_started),
    .running_ended       (running_ended),
    .sequencer_busy      (sequencer_busy)
  );

  logic            dwell_load, interval_valid, dwell_ended, first_issue, end_issue;
  dwell_settings_t dwell_settings;
  interval_desc_t  interval_desc;
  logic [31:0]     end_dwell, end_sample;
  logic [15:0]     end_complete;
  logic            record_valid = 1'b0, record_last = 1'b0, record_ready = 1'b1;
  logic [31:0]     record_data = '0;
  logic            dwell_open;
  logic signed [15:0] dp_a, dp_b, dp_c, dp_d;
  logic               dp_dc;

  dwell_control dwells (
    .clk_ref         (clk_ref),
    .rst_ref         (rst_ref),
    .load_request    (load_request),
    .load_entry      (load_entry),
    .load_plan       (load_plan),
    .load_settings   (load_settings),
    .load_accept     (load_accept),
    .restart_wanted  (restart_wanted),
    .restart_cut     (restart_cut),
    .restart_entry   (restart_entry),
    .restart_keep    (restart_keep),
    .running_started (running_started),
    .running_ended   (running_ended),
    .dwell_started   (dwell_started),
    .datapath_hold   (datapath_hold),
    .sequencer_busy  (sequencer_busy),
    .restart_busy    (restart_busy),
    .ref_seconds     (32'd0),
    .ref_locked      (1'b1),
    .ref_holdover    (1'b0),
    .current_dwell   (current_dwell),
    .dwell_open      (dwell_open),
    .status_dropped  (),
    .clk_dp          (clk_dp),
    .rst_dp          (rst_dp),
    .sample_valid    (sample_valid),
    .corr_a          (dp_a),
    .corr_b          (dp_b),
    .corr_c          (dp_c),
    .corr_d          (dp_d),
    .dc_enable       (dp_dc),
    .subband_valid   (subband_valid),
    .subband_last    (word_last),
    .dwell_load      (dwell_load),
    .dwell_settings  (dwell_settings),
    .first_issue     (first_issue),
    .interval_desc   (interval_desc),
    .end_issue       (end_issue),
    .end_dwell       (end_dwell),
    .end_complete    (end_complete),
    .c0              (32'd0),
    .stamp           (sample_stamp),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .record_last     (record_last),
    .record_ready    (record_ready && !rst_dp),  // eth_tx takes nothing in reset
    .clk_eth         (clk_eth),
    .rst_eth         (rst_eth),
    .rst_eth_send    (rst_eth),
    .status_valid    (status_valid),
    .status_data     (status_data),
    .status_last     (status_last),
    .status_ready    (1'b1),
    .status_length   ()
  );

  // restart times, from the supervisor's gap detector and PLL A
  restart_timer timer_of_restarts (
    .clk                 (clk_ref),
    .rst                 (rst_ref),
    .reg_request_valid   (request_valid && to_timer && request_kind != BUS_FINISH),
    .reg_request_kind    (request_kind),
    .reg_request_address (request_address),
    .reg_request_data    (request_data),
    .reg_answer_valid    (timer_answer),
    .reg_answer_status   (timer_status),
    .reg_answer_data     (timer_data),
    .clock_lost          (clock_lost),
    .clock_missing       (supervisor.missing),
    .pll_locked          (pll_locked),
    .dwell_started       (dwell_started)
  );

  // show the dwell status packets
  logic       status_valid, status_last;
  logic [7:0] status_data;
  byte        packet[$];

  typedef struct {
    int dwell;
    int code;
    int entry;
    int completed;
    int replacement;
    real at;
  } status_t;

  status_t sent_status[$];
  int      started_entry = -1;

  // Event 1 carries the tag of the dwell's first frame, and event 2 the
  // stamp of the later of the dwell's end and its last report's commit.
  stamp_t opening_stamp[int], closing_stamp[int];

  function automatic logic [63:0] stamp_words(input stamp_t stamp);
    return {stamp.seconds, stamp.valid, stamp.holdover, 5'd0, stamp.offset};
  endfunction

  always @(posedge clk_eth)
    if (!rst_eth && status_valid) begin
      packet.push_back(status_data);
      if (status_last) begin
        int          dwell, code;
        logic [63:0] stamp, want;
        dwell = int'({packet[8], packet[9], packet[10], packet[11]});
        code  = int'(packet[12]);
        stamp = {packet[36], packet[37], packet[38], packet[39], packet[40], packet[41], packet[42], packet[43]};
        $display("tb_sequencer: %0.1f us status: dwell %0d event %0d entry %0d intervals %0d stamp %0d:%0d",
                 $realtime / 1000.0, dwell, code, packet[13], {packet[28], packet[29], packet[30], packet[31]},
                 stamp[63:32], stamp[24:0]);
        if (code == 1 || code == 2) begin
          want = code == 1 ? (opening_stamp.exists(dwell) ? stamp_words(opening_stamp[dwell]) : '1)
                           : (closing_stamp.exists(dwell) ? stamp_words(closing_stamp[dwell]) : '1);
          check(stamp == want, $sformatf("dwell %0d event %0d stamp %h, expected %h", dwell, code, stamp, want));
        end
        if (code == 1) started_entry = int'(packet[13]);
        sent_status.push_back('{dwell, code, int'(packet[13]), int'({packet[28], packet[29], packet[30], packet[31]}),
                                int'({packet[32], packet[33], packet[34], packet[35]}), $realtime});
        packet.delete();
      end
    end

  // the search engine's dwell timer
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

  // reports: each interval's record leaves report_latency frames after its end
  int report_latency = 60;

  typedef struct {
    int dwell;
    int interval;
    int due;
  } report_t;

  report_t reports[$];
  report_t sending;
  int      word_index = -1;

  always @(posedge clk_dp) begin
    if (rst_dp) begin
      reports.delete();
      word_index   = -1;
      record_valid <= 1'b0;
      record_last  <= 1'b0;
    end else begin
      if (interval_valid)
        reports.push_back('{int'(interval_desc.dwell), int'(interval_desc.interval),
                            int'(interval_desc.first_sample) + TIMINGS * int'(interval_desc.bursts) + report_latency});

      // note the tag of the first frame and the stamps of the end moments
      if (interval_valid && interval_desc.interval == '0) begin
        opening_stamp[int'(interval_desc.dwell)]        = '0;
        opening_stamp[int'(interval_desc.dwell)].offset = 25'(interval_desc.first_sample);
      end
      // Event 2 takes the stamp that dwell control sees on the edge that
      // raises dwell_ended, or on the edge that takes the last word.
      if (dwell_ended) closing_stamp[int'(end_dwell)] = last_sample_stamp;
      if (record_valid && record_ready && record_last) closing_stamp[sending.dwell] = sample_stamp;

      // an interval that a new dwell cuts short gives no report
      if (dwell_ended)
        for (int k = reports.size() - 1; k >= 0; k--)
          if (reports[k].dwell == int'(end_dwell) && reports[k].due - report_latency > int'(end_sample))
            reports.delete(k);
      if (record_valid && record_ready)
        word_index = record_last ? -1 : word_index + 1;
      if (word_index < 0 && reports.size() != 0 && frame_now >= reports[0].due) begin
        sending    = reports.pop_front();
        word_index = 0;
      end
      record_valid <= word_index >= 0;
      record_last  <= word_index == 7;
      case (word_index)
        2:       record_data <= 32'(sending.dwell);
        3:       record_data <= 32'(sending.interval);
        default: record_data <= '0;
      endcase
    end
  end

  // checks
  int passed = 0, failed = 0, max_errors = 1000;
  bit bad_input, slow_restart, bad_retune;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("tb_sequencer: FAIL at %0t ns: %s", $time, what);
      if (failed >= max_errors) begin
        $display("tb_sequencer: %0d passed, %0d failed", passed, failed);
        $display("tb_sequencer: FAIL");
        $finish;
      end
    end
  endfunction

  // Every load is recorded by its threshold, which names its entry here.
  // The correction must switch at the first sample of frame m_load.
  int          loaded[$];
  int          corr_since = 0, samples_in = 0;
  logic [15:0] corr_seen = 16'h4000, corr_loaded = 16'h4000;

  always @(posedge clk_dp) begin
    if (rst_dp) begin
      samples_in = 0;
      corr_since = 0;
      corr_seen  = dp_a;
    end else begin
      if (sample_valid) begin
        if (dp_a != corr_seen) corr_since = samples_in;
        corr_seen = dp_a;
        samples_in++;
      end
      if (dwell_load) begin
        loaded.push_back(int'(dwell_settings.threshold));
        $display("tb_sequencer: %0.1f us dwell %0d loaded in frame %0d, entry %0d, K %0d, corr_a %0d",
                 $realtime / 1000.0, dwell_settings.dwell, frame_now, dwell_settings.threshold,
                 dwell_settings.intervals, dwell_settings.corr_a);
        check(dwell_settings.corr_a == dp_a,
              $sformatf("load carries corr_a %0d, the samples get %0d", dwell_settings.corr_a, dp_a));
        if (frame_now > 0 && dwell_settings.corr_a != corr_loaded) begin
          check(corr_since == 16 * frame_now,
                $sformatf("corr_a switched at sample %0d, frame m_load %0d begins at %0d",
                          corr_since, frame_now, 16 * frame_now));
          $display("tb_sequencer: corr_a %0d from sample %0d", dwell_settings.corr_a, corr_since);
        end
        corr_loaded = dwell_settings.corr_a;
      end
    end
  end

  // register access
  task automatic bus(input bus_kind_t kind, input logic [15:0] address, input logic [31:0] data,
                     output op_status_t status, output logic [31:0] value);
    @(posedge clk_ref);
    request_valid   <= 1'b1;
    request_kind    <= kind;
    request_address <= address;
    request_data    <= data;

    // Decode the slave here with the address. In this simulator a
    // continuous assignment from request_address lagged the task's write
    // by a cycle, which sent a sequencer write to the register file.
    to_sequencer <= address >= 16'h0002 && address <= 16'h0005;
    to_timer     <= address == 16'h0079 || address == 16'h007a;
    @(posedge clk_ref);
    request_valid <= 1'b0;
    while (!(file_answer || sequencer_answer || timer_answer)) @(posedge clk_ref);
    status = file_answer ? file_status : sequencer_answer ? sequencer_status : timer_status;
    value  = file_answer ? file_data : sequencer_answer ? sequencer_data : timer_data;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    op_status_t  status;
    logic [31:0] value;
    bus(BUS_WRITE, address, data, status, value);
    check(status == OP_OK, $sformatf("write of %h to %h: status %0d", data, address, status));
  endtask

  task automatic finish_request();
    op_status_t  status;
    logic [31:0] value;
    bus(BUS_FINISH, 16'h0000, 32'd0, status, value);
  endtask

  // one register per request, as a host would send it
  task automatic write_one(input logic [15:0] address, input logic [31:0] data);
    write(address, data);
    finish_request();
  endtask

  task automatic read_one(input logic [15:0] address, output logic [31:0] value);
    op_status_t status;
    bus(BUS_READ, address, 32'd0, status, value);
    check(status == OP_OK, $sformatf("read of %h: status %0d", address, status));
    finish_request();
  endtask

  // one table entry: K = 1, B = 2, the entry number as threshold
  function automatic logic [31:0] word_2(input int intervals);
    return 32'(scanner_consts_pkg::RESET_REQUANT_SHIFT) | (32'(scanner_consts_pkg::RESET_ENERGY_SHIFT) << 4)
           | (32'd2 << 9) | (32'(intervals) << 14);
  endfunction

  task automatic write_entry(input int entry, input logic [31:0] plan, input logic [31:0] tuner,
                             input int threshold, input int settle_us);
    write(16'h1000 + 16'(4 * entry), plan);
    write(16'h1000 + 16'(4 * entry) + 16'd1, tuner);
    write(16'h1000 + 16'(4 * entry) + 16'd2, word_2(1));
    write(16'h1000 + 16'(4 * entry) + 16'd3, 32'(threshold) | (32'(settle_us) << 8));
    finish_request();
  endtask

  // wait for a number of loads
  task automatic wait_loads(input int count, input real limit_us);
    realtime deadline = $realtime + limit_us * 1000.0;
    while (loaded.size() < count && $realtime < deadline) #1000;
    check(loaded.size() >= count, $sformatf("%0d loads, expected %0d", loaded.size(), count));
  endtask

  function automatic string list(input int values[$]);
    string text = "";
    foreach (values[k]) text = {text, $sformatf(" %0d", values[k])};
    return text;
  endfunction

  task automatic expect_loads(input string what, input int want[$]);
    bit same = loaded.size() == want.size();
    for (int k = 0; same && k < want.size(); k++) same = loaded[k] == want[k];
    check(same, $sformatf("%s: entries loaded%s, expected%s", what, list(loaded), list(want)));
    $display("tb_sequencer: %s: entries loaded%s", what, list(loaded));
    loaded.delete();
  endtask

  // an endless entry with B = 2
  task automatic write_endless_entry(input int entry, input int settle_us);
    write_entry(entry, 32'h0000_0100 + 32'(entry), 32'h7000_0000 + 32'(entry), entry, settle_us);
    write(16'h1000 + 16'(4 * entry) + 16'd2, word_2(0));
    finish_request();
  endtask

  // the first status packet of a dwell with an event, or -1
  function automatic int find_status(input int dwell, input int code);
    foreach (sent_status[k])
      if (sent_status[k].dwell == dwell && sent_status[k].code == code) return k;
    return -1;
  endfunction

  task automatic wait_status(input int dwell, input int code, input real limit_us, output int index);
    realtime deadline = $realtime + limit_us * 1000.0;
    index = find_status(dwell, code);
    while (index < 0 && $realtime < deadline) begin
      #1000;
      index = find_status(dwell, code);
    end
  endtask

  function automatic bit same_words(input logic [31:0] got[$], input logic [31:0] want[$]);
    if (got.size() != want.size()) return 1'b0;
    foreach (want[k])
      if (got[k] != want[k]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string word_list(input logic [31:0] words[$]);
    string text = "";
    foreach (words[k]) text = {text, $sformatf(" %h", words[k])};
    return text;
  endfunction

  // Set run while an endless dwell runs, so that the walk prepares its
  // first entry, and reset the datapath in that entry's settle time or
  // after its load, before the loaded dwell starts. The cut dwell must
  // restart from its own entry under the next number, and the walk must
  // then load its first entry as it would have without the reset.
  task automatic reset_at_walk_start(input int walk, input int settle_us, input bit after_load, input bit dropout,
                                     input int off_us);
    int          number, cut, runs_before, index;
    real         limit_us;
    logic [31:0] status, control, tuner_words[$];
    realtime     deadline;

    check(running_started && !running_ended, "no endless dwell runs before the walk start");
    number = int'(current_dwell);
    cut    = started_entry;
    $display("tb_sequencer: dwell %0d runs entry %0d, walk from entry %0d (settle time %0d us)", number, cut, walk,
             settle_us);
    write_one(16'h0003, 32'(walk));
    write_one(16'h0004, 32'(walk));
    tuner_sent.delete();
    loaded.delete();
    write_one(16'h0002, 32'd1);
    deadline = $realtime + 100_000.0;
    while (tuner_sent.size() == 0 && $realtime < deadline) #1000;
    check(tuner_sent.size() == 1 && tuner_sent[0] == 32'h7000_0000 + 32'(walk),
          $sformatf("tuner word of entry %0d not sent as run was set", walk));

    // meet the settle time, or the loaded dwell before its n_dwell
    if (after_load) begin
      wait_loads(1, 1_000);
      #20_000;
      check(loaded.size() == 1 && loaded[0] == walk && !running_started && current_dwell == 32'(number + 1),
            $sformatf("entry %0d not loaded as dwell %0d ahead of its start", walk, number + 1));
    end else begin
      #200_000;
      read_one(16'h0005, status);
      check(status[9] && loaded.size() == 0, $sformatf("SEQ_STATUS %h, entry %0d not in its settle time", status, walk));
    end

    tuner_sent.delete();
    loaded.delete();
    sent_status.delete();
    runs_before = adc_runs;
    if (dropout) begin
      $display("tb_sequencer: %0.1f us ADC clock stopped for %0d us", $realtime / 1000.0, off_us);
      adc_on = 1'b0;
      #(off_us * 1000.0);
      adc_on = 1'b1;
    end else begin
      $display("tb_sequencer: %0.1f us register reset", $realtime / 1000.0);
      @(posedge clk_ref) reset_request <= 1'b1;
      @(posedge clk_ref) reset_request <= 1'b0;
    end

    // the cut dwell restarts from its entry under the next number
    wait_status(number + 1, 1, 3_000, index);
    check(index >= 0 && sent_status[index].entry == cut,
          $sformatf("dwell %0d did not restart entry %0d", number + 1, cut));
    check(sent_status.size() != 0 && sent_status[0].code == 3 && sent_status[0].dwell == number &&
          sent_status[0].entry == cut && sent_status[0].replacement == number + 1,
          $sformatf("no event 3 of dwell %0d naming dwell %0d first after the reset", number, number + 1));

    // The walk's load follows the restart's start by the tuner frame, the
    // settle time and at most two blocks to its n_dwell. The limit allows
    // 500 us for all but the settle time, so it fixes no mend's timing.
    limit_us = real'(settle_us) + 500.0;
    if (index >= 0) begin
      realtime restarted_at;
      restarted_at = sent_status[index].at;
      wait_status(number + 2, 1, limit_us, index);
      check(index >= 0 && sent_status[index].entry == walk,
            $sformatf("walk start lost: no dwell %0d of entry %0d within %0.0f us of the start of dwell %0d",
                      number + 2, walk, limit_us, number + 1));
      if (index >= 0)
        $display("tb_sequencer: dwell %0d of entry %0d started %0.1f us after dwell %0d", number + 2,
                 sent_status[index].entry, (sent_status[index].at - restarted_at) / 1000.0, number + 1);
    end
    #20_000;

    // every started dwell gets exactly one of events 2 and 3
    foreach (sent_status[k])
      $display("tb_sequencer: after the reset: dwell %0d event %0d entry %0d replacement %0d", sent_status[k].dwell,
               sent_status[k].code, sent_status[k].entry, sent_status[k].replacement);
    check(find_status(number, 2) < 0 && find_status(number, 1) < 0,
          $sformatf("dwell %0d has events besides event 3", number));
    check(find_status(number + 1, 2) >= 0 && find_status(number + 1, 3) < 0,
          $sformatf("dwell %0d not ended by event 2 at the walk's load", number + 1));

    expect_loads("walk start after the reset", '{cut, walk});
    tuner_words = dropout ? tuner_since_adc : tuner_sent;
    check(same_words(tuner_words, '{32'h7000_0000 + 32'(cut), 32'h7000_0000 + 32'(walk)}),
          $sformatf("tuner words after the reset:%s, expected those of entries %0d and %0d", word_list(tuner_words),
                    cut, walk));
    if (dropout)
      check(adc_runs == runs_before + 1, $sformatf("%0d ADC programming runs after the dropout", adc_runs - runs_before));
    read_one(16'h0005, status);
    read_one(16'h0002, control);
    check(status == 32'h0100 + 32'(walk), $sformatf("SEQ_STATUS %h, expected %h", status, 32'h0100 + 32'(walk)));
    check(control == 32'd1, $sformatf("SEQ_CONTROL %h", control));

    // leave the walk's endless dwell running with run clear
    write_one(16'h0002, 32'd0);
  endtask

  // scenario helpers
  string scenario;
  int    scenario_failed;

  task automatic begin_scenario(input string name);
    scenario        = name;
    scenario_failed = failed;
    $display("tb_sequencer: scenario %s", name);
  endtask

  task automatic end_scenario();
    $display("tb_sequencer: scenario %s %s", scenario, failed == scenario_failed ? "ok" : "FAILED");
  endtask

  initial begin
    int          expected_walk[$];
    logic [31:0] status;

    bad_input    = $test$plusargs("bad_input");
    slow_restart = $test$plusargs("slow_restart");
    bad_retune   = $test$plusargs("bad_retune");
    if (slow_restart) $display("tb_sequencer: bad input, entry 3 settles for 1,300 us");
    if (bad_retune) $display("tb_sequencer: bad input, the endless dwell expected to end before the retune");
    if ($value$plusargs("max_errors=%d", max_errors)) ;
    if (bad_input) $display("tb_sequencer: bad input, entry 4 expected after entry 3");

    // The reset dwell of entry 0 (endless, tuner word 0, 1,000 us) loads
    // after the ADC has been programmed.
    begin_scenario("power-up");
    #2_000;
    for (int entry = 1; entry <= 4; entry++)
      write_entry(entry, 32'h0000_0100 + 32'(entry), 32'h7000_0000 + 32'(entry), entry, 50);
    adc_on = 1'b1;
    wait_loads(1, 3_000);
    check(adc_runs == 1, $sformatf("%0d ADC programming runs at start-up", adc_runs));
    check(tuner_sent.size() == 1 && tuner_sent[0] == 32'd0, "tuner word of entry 0 not sent first");
    expect_loads("power-up", '{scanner_consts_pkg::RESET_THRESHOLD});
    tuner_sent.delete();
    end_scenario();

    // run without loop: entries 1 to 3, and then nothing
    begin_scenario("walk and stop");
    wait (running_started);
    write_one(16'h0003, 32'd1);
    write_one(16'h0004, 32'd3);
    write_one(16'h0050, 32'd16000);
    write_one(16'h0002, 32'd1);
    wait_loads(3, 12_000);
    #4_000_000;
    expected_walk = bad_input ? '{1, 2, 3, 4} : '{1, 2, 3};
    expect_loads("walk", expected_walk);
    check(tuner_sent.size() == 3 && tuner_sent[0] == 32'h7000_0001 && tuner_sent[2] == 32'h7000_0003,
          "tuner words of entries 1 to 3");
    read_one(16'h0005, status);
    check(status[6:0] == 7'd3 && !status[8], $sformatf("SEQ_STATUS %h after the walk", status));
    tuner_sent.delete();
    end_scenario();

    // run with loop over entries 2 and 3, then clear run
    begin_scenario("loop and stop");
    write_one(16'h0050, 32'd15000);
    write_one(16'h0003, 32'd2);
    write_one(16'h0002, 32'd0);
    write_one(16'h0002, 32'd3);
    wait_loads(3, 12_000);
    write_one(16'h0002, 32'd2);
    #6_000_000;
    expect_loads("loop", '{2, 3, 2});
    read_one(16'h0005, status);
    check(!status[8], $sformatf("SEQ_STATUS %h after run was cleared", status));
    end_scenario();

    // Rewrite entry 2 in one request while the sequencer wants to read it.
    // The read waits for the end of the request, so the dwell gets every
    // new word and none of the old ones.
    begin_scenario("table write during the entry read");
    write_one(16'h0003, 32'd2);
    write_one(16'h0004, 32'd3);
    write_one(16'h0002, 32'd0);
    tuner_sent.delete();
    write(16'h1008, 32'h0000_0222);
    fork
      write(16'h0002, 32'd1);
      wait (entry_read);
    join
    $display("tb_sequencer: %0.1f us entry 2 asked for inside the request", $realtime / 1000.0);
    repeat (20) @(posedge clk_ref);
    check(sequencer.state.name() == "READ_ENTRY", $sformatf("sequencer in %s", sequencer.state.name()));
    write(16'h1009, 32'h7000_0022);
    write(16'h100a, word_2(1));
    write(16'h100b, 32'd22 | (32'd50 << 8));
    check(sequencer.state.name() == "READ_ENTRY", "entry read before the request ended");
    finish_request();
    wait_loads(1, 3_000);
    expect_loads("rewrite", '{22});
    check(tuner_sent.size() >= 1 && tuner_sent[0] == 32'h7000_0022,
          $sformatf("tuner word %h, expected the rewritten 70000022", tuner_sent[0]));
    check(dwells.newest.plan == 32'h0000_0222, $sformatf("raster plan %h of the loaded dwell", dwells.newest.plan));
    write_one(16'h0002, 32'd0);
    end_scenario();

    // Drop the clock during a dwell of entry 3. The ADC and the tuner are
    // programmed again, and the cut dwell's entry restarts under the next
    // number.
    begin_scenario("dropout and restart");
    if (slow_restart) write_entry(3, 32'h0000_0103, 32'h7000_0003, 3, 1300);
    write_one(16'h0003, 32'd3);
    write_one(16'h0004, 32'd3);
    write_one(16'h0002, 32'd0);
    write_one(16'h0002, 32'd1);
    wait_loads(1, 3_000);
    loaded.delete();
    wait (running_started);
    #500_000;
    begin
      int          runs_before, number;
      realtime     returned_at, started_at;
      logic [31:0] lock_us, update_us;
      runs_before = adc_runs;
      number      = int'(current_dwell);
      tuner_sent.delete();
      adc_on = 1'b0;
      #100_000;
      adc_on      = 1'b1;
      returned_at = $realtime;
      wait_loads(1, 3_000);
      wait (dwell_started);
      started_at = $realtime;
      expect_loads("restart", '{3});
      check(adc_runs == runs_before + 1, $sformatf("%0d ADC programming runs after the dropout", adc_runs - runs_before));
      check(tuner_since_adc.size() == 1 && tuner_since_adc[0] == 32'h7000_0003,
            "tuner word of entry 3 after the ADC programming");
      check(current_dwell == 32'(number + 1), $sformatf("dwell %0d after the dropout, expected %0d", current_dwell, number + 1));
      #10_000;
      read_one(16'h0079, lock_us);
      read_one(16'h007a, update_us);
      $display("tb_sequencer: RESTART_LOCK %0d us, RESTART_UPDATE %0d us, dwell start seen %0.1f us after the return",
               lock_us, update_us, (started_at - returned_at) / 1000.0);
      check(lock_us >= 32'd95 && lock_us <= 32'd110, $sformatf("RESTART_LOCK %0d us", lock_us));
      check(int'(update_us) >= int'((started_at - returned_at) / 1000.0) - 3 &&
            int'(update_us) <= int'((started_at - returned_at) / 1000.0) + 1,
            $sformatf("RESTART_UPDATE %0d us", update_us));
      check(int'(update_us) <= UPDATE_LIMIT_US,
            $sformatf("RESTART_UPDATE %0d us is over the %0d us that leave %0d us for the last raster's first update",
                      update_us, UPDATE_LIMIT_US, LAST_UPDATE_US));
    end
    end_scenario();

    // A register reset cuts the restarted dwell. The tuner has settled on
    // entry 3's word, so nothing goes over SPI.
    begin_scenario("register reset");
    #300_000;
    begin
      int number, runs_before;
      number      = int'(current_dwell);
      runs_before = adc_runs;
      tuner_sent.delete();
      @(posedge clk_ref) reset_request <= 1'b1;
      @(posedge clk_ref) reset_request <= 1'b0;
      wait_loads(1, 3_000);
      wait (dwell_started);
      expect_loads("register reset", '{3});
      check(tuner_sent.size() == 0 && adc_runs == runs_before,
            $sformatf("%0d tuner frames and %0d ADC runs after a register reset", tuner_sent.size(),
                      adc_runs - runs_before));
      check(current_dwell == 32'(number + 1), $sformatf("dwell %0d after the reset, expected %0d", current_dwell,
                                                        number + 1));
    end
    write_one(16'h0002, 32'd0);
    end_scenario();

    // Reports take 600 us, so the previous dwell is still open when the
    // next one starts, and closes later. A reset then marks both invalid,
    // older first, and the walk resumes from the older dwell's entry.
    begin_scenario("reset with two dwells open");
    report_latency = 1200;
    write_one(16'h0003, 32'd2);
    write_one(16'h0004, 32'd3);
    write_one(16'h0002, 32'd3);
    wait_loads(2, 8_000);
    wait (dwell_started);
    sent_status.delete();
    #20_000;
    begin
      int      number;
      bit      closed;
      realtime deadline;
      number = int'(current_dwell);
      check(dwells.older_open && dwells.newest_open, "two dwells open after the start");
      deadline = $realtime + 1_000_000.0;
      closed   = 1'b0;
      while (!closed && $realtime < deadline) begin
        #1000;
        foreach (sent_status[k])
          closed |= sent_status[k].dwell == number - 1 && sent_status[k].code == 2 && sent_status[k].completed == 1;
      end
      check(closed, $sformatf("dwell %0d not ended with one interval after dwell %0d started", number - 1, number));
      wait_loads(3, 3_000);
      wait (dwell_started);
      #20_000;
      number = int'(current_dwell);
      check(dwells.older_open && dwells.newest_open, "two dwells open");
      sent_status.delete();
      loaded.delete();
      @(posedge clk_ref) reset_request <= 1'b1;
      @(posedge clk_ref) reset_request <= 1'b0;
      wait_loads(1, 3_000);
      #20_000;
      check(sent_status.size() >= 2, $sformatf("%0d status packets after the reset", sent_status.size()));
      if (sent_status.size() >= 2) begin
        $display("tb_sequencer: invalid packets for dwells %0d and %0d, replacement %0d and %0d",
                 sent_status[0].dwell, sent_status[1].dwell, sent_status[0].replacement, sent_status[1].replacement);
        check(sent_status[0].code == 3 && sent_status[0].dwell == number - 1 && sent_status[0].entry == 3 &&
              sent_status[1].code == 3 && sent_status[1].dwell == number && sent_status[1].entry == 2,
              "invalid packets of the older dwell (entry 3) and then the newer one (entry 2)");
        check(sent_status[0].replacement == number + 1 && sent_status[1].replacement == number + 1,
              "both invalid packets name the next dwell");
      end
      expect_loads("two open", '{3});
      check(current_dwell == 32'(number + 1), $sformatf("dwell %0d after the reset, expected %0d", current_dwell,
                                                        number + 1));
    end
    write_one(16'h0002, 32'd0);
    report_latency = 60;
    end_scenario();

    // Setting run again during an endless dwell retunes at once. The dwell
    // runs on until the new dwell's n_dwell and takes retuned samples.
    begin_scenario("run set again during an endless dwell");
    write_entry(5, 32'h0000_0105, 32'h7000_0005, 5, 50);
    write(16'h1000 + 16'd22, word_2(0));
    finish_request();
    write_entry(6, 32'h0000_0106, 32'h7000_0006, 6, 200);
    write_one(16'h0003, 32'd5);
    write_one(16'h0004, 32'd5);
    write_one(16'h0002, 32'd1);
    wait_loads(1, 3_000);
    wait (running_started);
    write_one(16'h0002, 32'd0);
    #3_000_000;
    begin
      int number, ended_at;
      expect_loads("endless", '{5});
      check(running_started && !running_ended, "the endless dwell ended with run clear");
      number = int'(current_dwell);
      tuner_sent.delete();
      write_one(16'h0003, 32'd6);
      write_one(16'h0004, 32'd6);
      write_one(16'h0002, 32'd1);
      wait_loads(1, 3_000);
      ended_at = -1;
      for (int waited = 0; waited < 200_000 && ended_at < 0; waited++) begin
        @(posedge clk_dp);
        if (dwell_ended && int'(end_dwell) == number) ended_at = int'(end_sample);
      end
      expect_loads("set again", '{6});
      check(tuner_sent.size() == 1 && tuner_sent[0] == 32'h7000_0006, "tuner word of entry 6");
      $display("tb_sequencer: tuner word sent in frame %0d, dwell %0d ended at sample %0d", tuner_frame, number,
               ended_at);
      check(ended_at >= 0, $sformatf("dwell %0d did not end at the new dwell's start", number));
      if (bad_retune)
        check(!tuner_during_dwell && ended_at <= tuner_frame,
              $sformatf("dwell %0d still ran when the tuner word was sent", number));
      else
        check(tuner_during_dwell && ended_at > tuner_frame,
              $sformatf("tuner word in frame %0d, dwell %0d ended at %0d", tuner_frame, number, ended_at));
    end
    write_one(16'h0002, 32'd0);
    end_scenario();

    // Start from an endless dwell of entry 5 with run clear. A reset then
    // meets the walk start at an endless entry, in its settle time or after
    // its load (settle time 0), with a dropout and with a register reset.
    begin_scenario("walk start met by a dropout in the settle time");
    write_endless_entry(7, 500);
    write_endless_entry(8, 0);
    write_endless_entry(9, 800);
    write_endless_entry(10, 0);
    write_one(16'h0003, 32'd5);
    write_one(16'h0004, 32'd5);
    write_one(16'h0002, 32'd1);
    wait_loads(1, 3_000);
    begin
      realtime deadline;
      deadline = $realtime + 1_000_000.0;
      while (!(started_entry == 5 && running_started) && $realtime < deadline) #1000;
    end
    write_one(16'h0002, 32'd0);
    expect_loads("endless entry 5", '{5});
    reset_at_walk_start(7, 500, 1'b0, 1'b1, 60);
    end_scenario();

    begin_scenario("walk start met by a register reset in the settle time");
    reset_at_walk_start(9, 800, 1'b0, 1'b0, 0);
    end_scenario();

    begin_scenario("walk start met by a dropout before the loaded dwell starts");
    reset_at_walk_start(8, 0, 1'b1, 1'b1, 30);
    end_scenario();

    begin_scenario("walk start met by a register reset before the loaded dwell starts");
    reset_at_walk_start(10, 0, 1'b1, 1'b0, 0);
    end_scenario();

    $display("tb_sequencer: %0d checks passed, %0d failed", passed, failed);
    $display("tb_sequencer: %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

  // give up on a hung run
  initial begin
    #100_000_000;
    $display("tb_sequencer: FAIL at %0t ns: time limit", $time);
    $display("tb_sequencer: FAIL");
    $finish;
  end

endmodule
