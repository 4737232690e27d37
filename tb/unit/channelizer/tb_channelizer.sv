// Channelizer unit testbench
`timescale 1ns/1ps
module tb_channelizer;
  import scanner_pkg::*;

  parameter int NUM_RASTERS = 20;
  localparam int TAG_BITS = 32;
  localparam int SKIP     = 32;

  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic                in_valid = 1'b0;
  logic signed [15:0]  in_i = '0, in_q = '0;
  logic [TAG_BITS-1:0] in_tag = '0;
  logic                out_valid;
  subband_t            out;
  logic [TAG_BITS-1:0] out_tag;
  logic                timer_valid, timer_last;

  always #5 clk = !clk;

  channelizer #(.NUM_RASTERS(NUM_RASTERS), .TAG_BITS(TAG_BITS)) dut (.*);

  // vectors
  logic [31:0] stim0[$], stim1[$], expect0[$], expect1[$];
  string       dir;

  logic [31:0] words[$];

  task automatic load(input string path);
    int fd, code;
    logic [31:0] word;
    words = {};
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "tb_channelizer: cannot open %s", path);
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%h\n", word);
      if (code == 1) words.push_back(word);
      else if (code != -1) $fatal(1, "tb_channelizer: unparsed line in %s", path);
    end
    $fclose(fd);
    if (words.size() == 0) $fatal(1, "tb_channelizer: %s is empty", path);
  endtask

  // checker
  int run = 0, received = 0, compared = 0, errors = 0, frames_seen [2];
  int frame, raster;
  logic [31:0] want, got;
  logic rst_seen;

  // the timer's copies follow out_valid and out.last in every clock
  always @(posedge clk) begin
    if (timer_valid !== out_valid || (out_valid && timer_last !== out.last)) begin
      errors <= errors + 1;
      $display("tb_channelizer: ERROR timer copy %b/%b differs from the output %b/%b",
               timer_valid, timer_last, out_valid, out.last);
    end
  end

  always @(posedge clk) begin
    rst_seen <= rst;
    if (rst_seen && out_valid) begin
      errors <= errors + 1;
      $display("tb_channelizer: ERROR output during reset");
    end else if (!rst && out_valid) begin
      frame  = received / NUM_RASTERS;
      raster = received % NUM_RASTERS;
      want   = run == 0 ? expect0[received] : expect1[received];
      got    = {out.i, out.q};
      if (int'(out.raster) != raster || out.last != (raster == NUM_RASTERS - 1) ||
          out_tag != {16'(run), 16'(frame)}) begin
        errors <= errors + 1;
        $display("tb_channelizer: ERROR run %0d frame %0d raster %0d: got raster %0d last %0b tag %h",
                 run, frame, raster, out.raster, out.last, out_tag);
      end
      if (frame >= SKIP) begin
        compared <= compared + 1;
        if (got !== want) begin
          errors <= errors + 1;
          if (errors < 10)
            $display("tb_channelizer: ERROR run %0d frame %0d raster %0d: got %h want %h",
                     run, frame, raster, got, want);
        end
      end
      if (raster == NUM_RASTERS - 1) begin
        frames_seen[run] <= frame + 1;
        if ((frame + 1) % 50 == 0)
          $display("tb_channelizer: run %0d, %0d frames out", run, frame + 1);
      end
      received <= received + 1;
    end
  end

  // deepest input FIFO seen
  int fifo_peak = 0;

  always @(posedge clk)
    if (!rst && int'(7'(dut.bank.fifo_wr - dut.bank.fifo_rd)) > fifo_peak)
      fifo_peak = int'(7'(dut.bank.fifo_wr - dut.bank.fifo_rd));

  // source: one sample per three clocks on average, drained in irregular bursts
  int credit = 0, hold = 0, cycle = 0, longest_burst = 0, burst = 0;
  bit push_first = 0, release_reset = 0;

  // Send each sample's tag one clock after the sample, as the registered
  // stamp comes, and noise in every other clock.
  logic [TAG_BITS-1:0] sample_tag;
  bit                  tag_due = 0;

  task automatic follow_tag();
    in_tag  = tag_due ? sample_tag : $urandom;
    tag_due = 0;
  endtask

  task automatic send_run(input int id, input int count);
    int n = 0;
    logic [31:0] word;
    while (n < count) begin
      @(negedge clk);
      if (release_reset) rst = 1'b0;
      release_reset = 0;
      follow_tag();
      cycle++;
      if (cycle % 3 == 0) credit++;
      if (hold > 0) hold--;
      else if ($urandom_range(0, 399) == 0) hold = $urandom_range(10, 45);
      in_valid = push_first || (credit > 0 && hold == 0 && $urandom_range(0, 99) < 70);
      push_first = 0;
      if (in_valid) begin
        credit--;
        burst++;
        if (burst > longest_burst) longest_burst = burst;
        word       = id == 0 ? stim0[n] : stim1[n];
        in_i       = word[31:16];
        in_q       = word[15:0];
        sample_tag = n % 16 == 0 ? {16'(id), 16'(n / 16)} : $urandom;
        tag_due    = 1;
        n++;
      end else begin
        burst = 0;
        in_i  = 16'($urandom);
        in_q  = 16'($urandom);
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    follow_tag();
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", dir)) $fatal(1, "tb_channelizer: +vectors=DIR missing");
    load({dir, "/chan_in0.hex"});
    stim0 = words;
    load({dir, "/chan_in1.hex"});
    stim1 = words;
    load({dir, "/chan_out0_", $sformatf("%0d", NUM_RASTERS), ".hex"});
    expect0 = words;
    load({dir, "/chan_out1_", $sformatf("%0d", NUM_RASTERS), ".hex"});
    expect1 = words;
    $display("tb_channelizer: NUM_RASTERS %0d, runs of %0d and %0d frames",
             NUM_RASTERS, stim0.size() / 16, stim1.size() / 16);

    repeat (4) @(negedge clk);
    rst = 1'b0;

    // run 0, cut by a reset in the middle of a frame with frames in flight
    send_run(0, stim0.size() - 16 - 9);
    rst = 1'b1;
    @(negedge clk);
    if (frames_seen[0] < stim0.size() / 16 - 8)
      $fatal(1, "tb_channelizer: only %0d frames of run 0 before the reset", frames_seen[0]);
    $display("tb_channelizer: reset after %0d frames of run 0", frames_seen[0]);
    repeat (3) @(negedge clk);
    run = 1;
    received = 0;
    credit = 1;

    // run 1 starts on the first clock after the reset
    hold = 0;
    push_first = 1;
    release_reset = 1;
    send_run(1, stim1.size());
    repeat (2000) @(negedge clk);

    $display("tb_channelizer: %0d outputs compared, %0d frames of run 1, longest burst %0d, FIFO peak %0d, %0d errors",
             compared, frames_seen[1], longest_burst, fifo_peak, errors);
    if (frames_seen[1] != stim1.size() / 16)
      $fatal(1, "tb_channelizer: FAIL, %0d of %0d frames came out", frames_seen[1], stim1.size() / 16);
    if (compared < 200 * NUM_RASTERS)
      $fatal(1, "tb_channelizer: FAIL, only %0d outputs compared", compared);
    if (errors != 0)
      $fatal(1, "tb_channelizer: FAIL, %0d errors", errors);
    $display("tb_channelizer: PASS");
    $finish;
  end

endmodule
