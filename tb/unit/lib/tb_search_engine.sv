// Search engine unit testbench
`timescale 1ns / 1ps

module tb_search_engine
  import scanner_pkg::*;
#(
  parameter int          NUM_RASTERS = 20,
  parameter logic [31:0] FRAME_START = '0
);

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic            subband_valid;
  subband_t        subband;
  stamp_t          subband_tag;
  logic            dwell_load;
  dwell_settings_t dwell_settings;
  bcast_t          bcast;
  logic            interval_valid;
  interval_desc_t  interval_desc;
  logic            dwell_started, dwell_ended;
  logic [31:0]     start_dwell, start_sample, end_dwell, end_sample;

  search_engine #(
    .NUM_RASTERS (NUM_RASTERS),
    .FRAME_START (FRAME_START)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .rst_timer      (rst),
    .subband_valid  (subband_valid),
    .subband        (subband),
    .subband_tag    (subband_tag),
    .timer_valid    (subband_valid),
    .timer_last     (subband.last),
    .dwell_load     (dwell_load),
    .dwell_settings (dwell_settings),
    .bcast          (bcast),
    .interval_valid (interval_valid),
    .interval_desc  (interval_desc),
    .dwell_started  (dwell_started),
    .start_dwell    (start_dwell),
    .start_sample   (start_sample),
    .dwell_ended    (dwell_ended),
    .end_dwell      (end_dwell),
    .end_sample     (end_sample)
  );

  // results
  string name;
  string dir;
  int    max_errors = 20;
  int    passed = 0;
  int    failed = 0;

  function automatic void finish_run();
    $display("%s: %0d checks passed, %0d failed", name, passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "%s: FAIL", name);
    $display("%s: PASS", name);
    $finish;
  endfunction

  function automatic void check(bit ok, string message);
    if (ok) begin
      passed++;
      return;
    end
    failed++;
    if (failed <= 20) $display("%s: FAIL at %0t: %s", name, $time, message);
    if (failed >= max_errors) finish_run();
  endfunction

  function automatic int open_file(string file);
    int handle = $fopen({dir, "/", file}, "r");
    if (handle == 0) begin
      $display("%s: cannot open %s/%s", name, dir, file);
      failed++;
      finish_run();
    end
    return handle;
  endfunction

  // expected streams
  int bcast_file, visit_file, interval_file, started_file, ended_file;
  int updates_seen = 0, visits_seen = 0, intervals_seen = 0;

  initial begin
    if (!$value$plusargs("name=%s", name)) name = "search_engine";
    if (!$value$plusargs("dir=%s", dir)) dir = ".";
    void'($value$plusargs("max_errors=%d", max_errors));
    bcast_file    = open_file("expect_bcast.txt");
    visit_file    = open_file("expect_visits.txt");
    interval_file = open_file("expect_intervals.txt");
    started_file  = open_file("expect_started.txt");
    ended_file    = open_file("expect_ended.txt");
  end

  // check the broadcast word by word
  int visit_updates = 0;
  int visit_raster  = -1;

  always @(posedge clk) begin
    if (!rst && bcast.kind == BCAST_UPDATE) begin
      int r, t, u, f, l, j, e0, e1, e2, got;
      got = $fscanf(bcast_file, "%d %d %d %d %d %d %d %d %d\n", r, t, u, f, l, j, e0, e1, e2);
      updates_seen++;
      if (got != 9) begin
        check(0, $sformatf("update %0d is not expected (raster %0d timing %0d)",
                           updates_seen, bcast.raster, bcast.timing));
      end else begin
        check(int'(bcast.raster) == r && int'(bcast.timing) == t && int'(bcast.update) == u &&
              int'(bcast.first) == f && int'(bcast.final_pass) == l && int'(bcast.interval) == j &&
              int'(bcast.energy[0]) == e0 && int'(bcast.energy[1]) == e1 && int'(bcast.energy[2]) == e2,
              $sformatf("update %0d: raster %0d timing %0d update %0d first %0d final %0d interval %0d energy %0d %0d %0d, model %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                        updates_seen, bcast.raster, bcast.timing, bcast.update, bcast.first,
                        bcast.final_pass, bcast.interval, bcast.energy[0], bcast.energy[1],
                        bcast.energy[2], r, t, u, f, l, j, e0, e1, e2));
      end
      if (visit_raster < 0) visit_raster = int'(bcast.raster);
      check(int'(bcast.raster) == visit_raster,
            $sformatf("update for raster %0d inside a visit of raster %0d", bcast.raster, visit_raster));
      visit_updates++;
    end

    if (!rst && bcast.kind == BCAST_VISIT_END) begin
      int r, n, got;
      got = $fscanf(visit_file, "%d %d\n", r, n);
      visits_seen++;
      if (got != 2)
        check(0, $sformatf("visit %0d of raster %0d is not expected", visits_seen, bcast.raster));
      else
        check(int'(bcast.raster) == r && visit_updates == n && (visit_raster < 0 || visit_raster == r),
              $sformatf("visit %0d: raster %0d with %0d updates, model raster %0d with %0d",
                        visits_seen, bcast.raster, visit_updates, r, n));
      visit_updates = 0;
      visit_raster  = -1;
    end

    if (!rst && bcast.kind != BCAST_IDLE && bcast.kind != BCAST_UPDATE && bcast.kind != BCAST_VISIT_END)
      check(0, $sformatf("broadcast kind %0d", bcast.kind));
  end

  // check interval descriptors and dwell events
  always @(posedge clk) begin
    if (!rst && interval_valid) begin
      longint dwell, j, first, bursts, threshold;
      logic [63:0] stamp;
      int got;
      got = $fscanf(interval_file, "%d %d %d %d %d %h\n", dwell, j, first, bursts, threshold, stamp);
      intervals_seen++;
      if (got != 6)
        check(0, $sformatf("interval descriptor %0d is not expected", intervals_seen));
      else
        check(longint'(interval_desc.dwell) == dwell && longint'(interval_desc.interval) == j &&
              longint'(interval_desc.first_sample) == first && longint'(interval_desc.bursts) == bursts &&
              longint'(interval_desc.threshold) == threshold && 64'(interval_desc.stamp) == stamp,
              $sformatf("interval %0d: dwell %0d interval %0d first sample %0d bursts %0d threshold %0d stamp %h, model %0d %0d %0d %0d %0d %h",
                        intervals_seen, interval_desc.dwell, interval_desc.interval,
                        interval_desc.first_sample, interval_desc.bursts, interval_desc.threshold,
                        64'(interval_desc.stamp), dwell, j, first, bursts, threshold, stamp));
    end
    if (!rst && dwell_started) begin
      longint dwell, sample;
      int got;
      got = $fscanf(started_file, "%d %d\n", dwell, sample);
      check(got == 2 && longint'(start_dwell) == dwell && longint'(start_sample) == sample,
            $sformatf("dwell %0d started at sample %0d, model %0d at %0d (%0d fields)",
                      start_dwell, start_sample, dwell, sample, got));
    end
    if (!rst && dwell_ended) begin
      longint dwell, sample;
      int got;
      got = $fscanf(ended_file, "%d %d\n", dwell, sample);
      check(got == 2 && longint'(end_dwell) == dwell && longint'(end_sample) == sample,
            $sformatf("dwell %0d ended at sample %0d, model %0d at %0d (%0d fields)",
                      end_dwell, end_sample, dwell, sample, got));
    end
  end

  // a file is used up when no further line parses
  function automatic bit used_up(int handle);
    string line;
    while (!$feof(handle)) begin
      void'($fgets(line, handle));
      if (line.len() > 1) return 0;
    end
    return 1;
  endfunction

  // open the expected files of the run after a reset, and count afresh
  task automatic restart_checks();
    bcast_file     = open_file("expect_bcast_reset.txt");
    visit_file     = open_file("expect_visits_reset.txt");
    interval_file  = open_file("expect_intervals_reset.txt");
    started_file   = open_file("expect_started_reset.txt");
    ended_file     = open_file("expect_ended_reset.txt");
    updates_seen   = 0;
    visits_seen    = 0;
    intervals_seen = 0;
    visit_updates  = 0;
    visit_raster   = -1;
  endtask

  // read one line of dwell settings
  task automatic read_settings(input string file, output dwell_settings_t settings,
                               output int reset_at, output int lost_words, output int updates_before);
    int handle, got;
    int value [9];
    handle = open_file(file);
    got = $fscanf(handle, "%d %d %d %d %d %d %d %d %d", value[0], value[1], value[2], value[3], value[4],
                  value[5], value[6], value[7], value[8]);
    if (got != 9) begin
      $display("%s: %s holds %0d of 9 values", name, file, got);
      failed++;
      finish_run();
    end
    settings               = '0;
    settings.dwell         = 32'(value[0]);
    settings.requant_shift = 4'(value[1]);
    settings.energy_shift  = 5'(value[2]);
    settings.bursts        = 5'(value[3]);
    settings.intervals     = 16'(value[4]);
    settings.threshold     = 8'(value[5]);
    reset_at               = value[6];
    lost_words             = value[7];
    updates_before         = value[8];
  endtask

  // drive the stream
  initial begin : drive
    int stim_file, words, total, gap, reset_at, lost_words, updates_before, unused [3];
    dwell_settings_t settings, settings_after;
    logic [15:0] value_i, value_q;
    logic [63:0] tag;

    subband_valid  = 1'b0;
    subband        = '0;
    subband_tag    = '0;
    dwell_load     = 1'b0;
    dwell_settings = '0;
    #1;
    read_settings("config.txt", settings, reset_at, lost_words, updates_before);
    if (reset_at >= 0) read_settings("config_reset.txt", settings_after, unused[0], unused[1], unused[2]);
    stim_file = open_file("stim.txt");

    // reset, then load the dwell before the first word
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    dwell_load     <= 1'b1;
    dwell_settings <= settings;
    @(posedge clk);
    dwell_load <= 1'b0;

    words = 0;
    total = 0;
    while ($fscanf(stim_file, "%d %h %h %h\n", gap, value_i, value_q, tag) == 4) begin
      for (int k = 1; k < gap; k++) begin
        @(posedge clk);
        subband_valid <= 1'b0;
        dwell_load    <= 1'b0;
      end
      @(posedge clk);
      dwell_load <= 1'b0;

      // Reset while words keep coming. The words offered during the reset
      // are lost, and the next word comes with the new dwell load in the
      // first clock after the reset ends.
      if (total == reset_at) begin
        rst <= 1'b1;
        $display("%s: reset at word %0d after %0d updates and %0d visits", name, total, updates_seen, visits_seen);
        check(updates_seen >= updates_before,
              $sformatf("%0d updates before the reset, at least %0d expected", updates_seen, updates_before));
      end
      if (total == reset_at + lost_words && reset_at >= 0) begin
        rst            <= 1'b0;
        dwell_load     <= 1'b1;
        dwell_settings <= settings_after;
        restart_checks();
        words = 0;
      end

      subband_valid <= 1'b1;
      subband.raster <= 5'(words % NUM_RASTERS);
      subband.last   <= (words % NUM_RASTERS) == NUM_RASTERS - 1;
      subband.i      <= value_i;
      subband.q      <= value_q;
      subband_tag    <= stamp_t'(tag[58:0]);
      words++;
      total++;
      if (words % (NUM_RASTERS * 384 * 4) == 0)
        $display("%s: %0d frames sent, %0d updates and %0d visits checked, %0d failed",
                 name, words / NUM_RASTERS, updates_seen, visits_seen, failed);
    end
    @(posedge clk);
    subband_valid <= 1'b0;
    if (!$feof(stim_file)) check(0, $sformatf("stim.txt: unparsed line after word %0d", total));
    check(words > 0 && words % (NUM_RASTERS * 384) == 0,
          $sformatf("stimulus of %0d words is not whole blocks", words));

    // let the last round leave the pipeline
    repeat (20000) @(posedge clk);
    check(used_up(bcast_file), $sformatf("updates missing after %0d", updates_seen));
    check(used_up(visit_file), $sformatf("visits missing after %0d", visits_seen));
    check(used_up(interval_file), $sformatf("interval descriptors missing after %0d", intervals_seen));
    check(used_up(started_file), "dwell start missing");
    check(used_up(ended_file), "dwell end missing");
    $display("%s: %0d frames, %0d updates, %0d visits, %0d interval descriptors%s",
             name, words / NUM_RASTERS, updates_seen, visits_seen, intervals_seen,
             reset_at >= 0 ? " after the reset" : "");
    finish_run();
  end

endmodule
