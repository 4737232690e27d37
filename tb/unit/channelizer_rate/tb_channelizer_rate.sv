// Front end at the ADC rate
`timescale 1ns / 1ps

module tb_channelizer_rate
  import scanner_pkg::*;
#(
  parameter int NUM_RASTERS = 20
);

  // the history is not cleared by reset, so the first frames are not compared
  localparam int SETTLE_FRAMES = 32;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic               sample_valid;
  adc_sample_t        sample;
  logic signed [15:0] coef_a, coef_b, coef_c, coef_d;
  logic               corrected_valid, corrected_pps;
  logic signed [15:0] corrected_i, corrected_q;
  logic [63:0]        corrected_tag;
  logic               out_valid;
  subband_t           out;
  logic [63:0]        out_tag;

  dc_iq_correct correct (
    .clk          (clk),
    .rst          (rst),
    .sample_valid (sample_valid),
    .sample       (sample),
    .a            (coef_a),
    .b            (coef_b),
    .c            (coef_c),
    .d            (coef_d),
    .dc_enable    (1'b1),
    .out_valid    (corrected_valid),
    .out_i        (corrected_i),
    .out_q        (corrected_q),
    .out_pps      (corrected_pps)
  );

  channelizer #(
    .NUM_RASTERS (NUM_RASTERS),
    .TAG_BITS    (64)
  ) dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (corrected_valid),
    .in_i      (corrected_i),
    .in_q      (corrected_q),
    .in_tag    (corrected_tag),
    .out_valid (out_valid),
    .out       (out),
    .out_tag   (out_tag),
    .timer_valid (),
    .timer_last  ()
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

  // Expected outputs before a reset in the middle of the run are a prefix,
  // because the reset may cut the outputs still in flight.
  int corrected_file, subband_file;
  int reset_at = -1;
  int lost_samples = 0;

  initial begin
    if (!$value$plusargs("name=%s", name)) name = "channelizer_rate";
    if (!$value$plusargs("dir=%s", dir)) dir = ".";
    void'($value$plusargs("max_errors=%d", max_errors));
    corrected_file = open_file("expect_corrected.txt");
    subband_file   = open_file("expect_subband.txt");
  end

  // Tag each corrected sample with its number, so a frame's outputs carry
  // the number of its first sample. The tag follows its sample by one
  // clock, as the registered stamp does.
  int          corrected_seen = 0;
  logic [63:0] tag_count = '0;

  always @(posedge clk) begin
    if (rst) tag_count <= '0;
    else if (corrected_valid) tag_count <= tag_count + 64'd1;
    corrected_tag <= tag_count;
  end

  always @(posedge clk) begin
    if (!rst && corrected_valid) begin
      int want_i, want_q, want_pps, got;
      got = $fscanf(corrected_file, "%d %d %d\n", want_i, want_q, want_pps);
      if (got != 3)
        check(0, $sformatf("corrected sample %0d is not expected", corrected_seen));
      else
        check(int'(corrected_i) == want_i && int'(corrected_q) == want_q && int'(corrected_pps) == want_pps,
              $sformatf("corrected sample %0d: %0d %0d pps %0d, model %0d %0d pps %0d", corrected_seen,
                        corrected_i, corrected_q, corrected_pps, want_i, want_q, want_pps));
      corrected_seen++;
    end
  end

  // every output in raster order, values from the settled frames on
  int outputs_seen = 0;

  always @(posedge clk) begin
    if (!rst && out_valid) begin
      int frame, raster, want_i, want_q, got;
      frame  = outputs_seen / NUM_RASTERS;
      raster = outputs_seen % NUM_RASTERS;
      got = $fscanf(subband_file, "%d %d\n", want_i, want_q);
      if (got != 2) begin
        check(0, $sformatf("output %0d (frame %0d raster %0d) is not expected", outputs_seen, frame, raster));
      end else begin
        check(int'(out.raster) == raster && out.last == (raster == NUM_RASTERS - 1) &&
              out_tag == 64'(16 * frame),
              $sformatf("output %0d: raster %0d last %0d tag %0d, expected raster %0d of frame %0d",
                        outputs_seen, out.raster, out.last, out_tag, raster, frame));
        if (frame >= SETTLE_FRAMES)
          check(int'(out.i) == want_i && int'(out.q) == want_q,
                $sformatf("frame %0d raster %0d: %0d %0d, model %0d %0d", frame, raster,
                          out.i, out.q, want_i, want_q));
      end
      outputs_seen++;
      if (outputs_seen % (100 * NUM_RASTERS) == 0)
        $display("%s: %0d frames out, %0d failed", name, outputs_seen / NUM_RASTERS, failed);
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

  // drive samples with their gaps
  initial begin : drive
    int config_file, stim_file, got, gap, count, frames, samples_before, frames_before;
    int coefficients [4];
    int value_i, value_q, pps;

    sample_valid = 1'b0;
    sample       = '0;
    #1;
    config_file = open_file("config.txt");
    got = $fscanf(config_file, "%d %d %d %d %d %d %d", coefficients[0], coefficients[1], coefficients[2],
                  coefficients[3], frames, reset_at, lost_samples);
    if (got != 7) begin
      $display("%s: config.txt holds %0d of 7 values", name, got);
      failed++;
      finish_run();
    end
    coef_a = 16'(coefficients[0]);
    coef_b = 16'(coefficients[1]);
    coef_c = 16'(coefficients[2]);
    coef_d = 16'(coefficients[3]);
    stim_file = open_file("stim.txt");

    repeat (8) @(posedge clk);
    rst <= 1'b0;

    count = 0;
    samples_before = 0;
    frames_before = 0;
    while ($fscanf(stim_file, "%d %d %d %d\n", gap, value_i, value_q, pps) == 4) begin
      for (int k = 1; k < gap; k++) begin
        @(posedge clk);
        sample_valid <= 1'b0;
      end
      @(posedge clk);

      // Reset in the middle of the traffic. The samples offered during the
      // reset are lost, and the sample after them comes in the first clock
      // after the reset ends.
      if (count == reset_at) begin
        rst <= 1'b1;
        samples_before = corrected_seen;
        frames_before  = outputs_seen / NUM_RASTERS;
        $display("%s: reset at sample %0d after %0d corrected samples and %0d frames out", name, count,
                 samples_before, frames_before);
      end
      if (count == reset_at + lost_samples && reset_at >= 0) begin
        rst <= 1'b0;
        corrected_seen = 0;
        outputs_seen   = 0;
        corrected_file = open_file("expect_corrected_reset.txt");
        subband_file   = open_file("expect_subband_reset.txt");
      end

      sample_valid <= 1'b1;
      sample.i     <= 14'(value_i);
      sample.q     <= 14'(value_q);
      sample.pps   <= pps[0];
      count++;
    end
    @(posedge clk);
    sample_valid <= 1'b0;
    if (!$feof(stim_file)) check(0, $sformatf("stim.txt: unparsed line after sample %0d", count));
    if (reset_at >= 0)
      check(samples_before > reset_at - 64 && frames_before > reset_at / 16 - 8,
            $sformatf("only %0d corrected samples and %0d frames before the reset", samples_before, frames_before));

    // let the last frame out, then count
    repeat (2000) @(posedge clk);
    if (reset_at >= 0) count -= reset_at + lost_samples;
    check(corrected_seen == count, $sformatf("%0d samples in, %0d corrected samples out", count, corrected_seen));
    check(outputs_seen == frames * NUM_RASTERS,
          $sformatf("%0d outputs for %0d frames, expected %0d", outputs_seen, frames, frames * NUM_RASTERS));
    check(used_up(corrected_file), "corrected samples missing");
    check(used_up(subband_file), "subband outputs missing");
    $display("%s: %0d samples in, %0d frames of %0d rasters out", name, count, outputs_seen / NUM_RASTERS,
             NUM_RASTERS);
    finish_run();
  end

endmodule
