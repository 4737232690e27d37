// Dwell timer event strobes
`timescale 1ns / 1ps

module tb_dwell_timer #(
  parameter int NUM_RASTERS = 20
);
  import scanner_pkg::*;
  import search_pkg::*;

  localparam int SWEEP_REACH    = NUM_RASTERS + 2;
  localparam int RANDOM_BLOCKS  = 1000;
  localparam int FAILURES_SHOWN = 20;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // unit under test
  logic            rst = 1'b1;
  logic            word_valid = 1'b0;
  logic            word_last = 1'b0;
  stamp_t          word_tag = '0;
  logic            dwell_load = 1'b0;
  dwell_settings_t dwell_settings = '0;

  logic [3:0]      requant_shift;
  logic [9:0]      write_address;
  logic            block_end;
  block_desc_t     block_desc;
  logic            interval_valid;
  interval_desc_t  interval_desc;
  logic            interval_cancel;
  logic            dwell_started;
  logic [31:0]     start_dwell;
  logic [31:0]     start_sample;
  logic            dwell_ended;
  logic [31:0]     end_dwell;
  logic [31:0]     end_sample;
  logic [15:0]     end_complete;
  logic            first_issue;
  logic            end_issue;

  dwell_timer dut (
    .clk             (clk),
    .rst             (rst),
    .word_valid      (word_valid),
    .word_last       (word_last),
    .word_tag        (word_tag),
    .dwell_load      (dwell_load),
    .dwell_settings  (dwell_settings),
    .requant_shift   (requant_shift),
    .write_address   (write_address),
    .block_end       (block_end),
    .block_desc      (block_desc),
    .interval_valid  (interval_valid),
    .interval_desc   (interval_desc),
    .interval_cancel (interval_cancel),
    .dwell_started   (dwell_started),
    .start_dwell     (start_dwell),
    .start_sample    (start_sample),
    .dwell_ended     (dwell_ended),
    .end_dwell       (end_dwell),
    .end_sample      (end_sample),
    .end_complete    (end_complete),
    .first_issue     (first_issue),
    .end_issue       (end_issue)
  );

  // Expected events. A load belongs to the frame whose words are arriving,
  // or to the next frame between two frames, and a load in the clock of a
  // frame's last word still belongs to that frame. The dwell starts at the
  // frame one block after the first block boundary strictly after that
  // frame, unless another load comes before that start.
  longint model_frame = 0;
  int     model_words = 0;
  int     pending = 0;
  longint pending_start;
  int     running = 0;
  longint running_end;
  int     first_due = 0;
  int     replaced = 0;
  int     cut = 0;
  int     finished = 0;
  int     armed_replaced = 0;

  // counts
  int passed = 0;
  int failed = 0;
  longint clock_count = 0;

  // Count one check. A false return asks the caller to print the failure.
  function automatic bit check(input bit ok);
    if (ok) passed++;
    else failed++;
    return ok || failed > FAILURES_SHOWN;
  endfunction

  function automatic void report(input string what);
    $display("dwell_timer: FAIL at clock %0d, frame %0d: %s", clock_count, model_frame, what);
  endfunction

  // dwells and their settings
  int next_dwell = 1;
  dwell_settings_t settings_of [int];
  bit started [int];

  function automatic int new_dwell(input int bursts, input int intervals);
    dwell_settings_t settings;
    settings                = 135'({$urandom, $urandom, $urandom, $urandom, $urandom});
    settings.dwell          = 32'(next_dwell);
    settings.bursts         = 5'(bursts);
    settings.intervals      = 16'(intervals);
    settings_of[next_dwell] = settings;
    next_dwell++;
    return next_dwell - 1;
  endfunction

  // stimulus, one entry per clock
  typedef struct {
    bit rst;
    bit valid;
    bit last;
    int load;
  } clock_entry_t;

  clock_entry_t stimulus [$];
  int built_frames = 0;
  int load_next = 0;

  function automatic void add_clock(input bit reset, input bit valid, input bit last);
    clock_entry_t entry;
    entry.rst   = reset;
    entry.valid = valid;
    entry.last  = last;
    entry.load  = load_next;
    load_next   = 0;
    stimulus.push_back(entry);
  endfunction

  function automatic void add_reset(input int clocks);
    repeat (clocks) add_clock(1'b1, 1'b0, 1'b0);
    built_frames = 0;
  endfunction

  function automatic void add_words(input int words);
    repeat (words) add_clock(1'b0, 1'b1, 1'b0);
  endfunction

  // Return the index of the frame's last word, where the frame step falls.
  function automatic int add_frame(input int gap);
    repeat (gap) add_clock(1'b0, 1'b0, 1'b0);
    add_words(NUM_RASTERS - 1);
    add_clock(1'b0, 1'b1, 1'b1);
    built_frames++;
    return stimulus.size() - 1;
  endfunction

  // place a load in a built clock, or in the next clock to be built
  function automatic void place_load(input int index, input int dwell);
    if (index == stimulus.size()) load_next = dwell;
    else stimulus[index].load = dwell;
  endfunction

  function automatic int random_gap();
    int choice = $urandom_range(9);
    if (choice < 5) return 0;
    if (choice < 8) return $urandom_range(8, 1);
    return $urandom_range(40, 20);
  endfunction

  function automatic longint start_frame(input longint load_frame);
    return (load_frame / BLOCK + 1) * BLOCK + BLOCK;
  endfunction

  // play the stimulus and check every edge
  task automatic play();
    foreach (stimulus[index]) begin
      clock_entry_t entry = stimulus[index];
      int     expect_first = 0;
      int     expect_end = 0;
      longint first_frame = 0;
      stamp_t tag;
      bit     first_before, end_before, first_seen;

      @(negedge clk);
      tag            = {$urandom, $urandom};
      rst            = entry.rst;
      word_valid     = entry.valid;
      word_last      = entry.valid ? entry.last : 1'($urandom);
      word_tag       = tag;
      dwell_load     = entry.load != 0;
      dwell_settings = entry.load != 0 ? settings_of[entry.load]
                                       : 135'({$urandom, $urandom, $urandom, $urandom, $urandom});

      // advance the model across the coming edge
      if (entry.rst) begin
        model_frame = 0;
        model_words = 0;
        pending     = 0;
        running     = 0;
        first_due   = 0;
      end else begin
        if (entry.load != 0) begin
          if (pending != 0) replaced++;
          if (pending != 0 && running != 0 && pending_start - BLOCK <= model_frame) armed_replaced++;
          pending       = entry.load;
          pending_start = start_frame(model_frame);
        end
        if (entry.valid && model_words == 0 && first_due != 0) begin
          expect_first = first_due;
          first_frame  = model_frame;
          first_due    = 0;
        end
        if (entry.valid) model_words = entry.last ? 0 : model_words + 1;
        if (entry.valid && entry.last) begin
          model_frame++;
          if (running != 0 && (running_end == model_frame || pending != 0 && pending_start == model_frame)) begin
            expect_end = running;
            if (running_end == model_frame) finished++;
            else cut++;
            running    = 0;
          end
          if (pending != 0 && pending_start == model_frame) begin
            running     = pending;
            running_end = settings_of[pending].intervals == 0 ? -1
                        : model_frame + longint'(TIMINGS) * settings_of[pending].bursts * settings_of[pending].intervals;
            first_due   = pending;
            pending     = 0;
          end
        end
      end

      #1;
      first_before = first_issue;
      end_before   = end_issue;

      @(posedge clk);
      #1;
      clock_count++;
      first_seen = interval_valid && interval_desc.interval == '0;
      if (first_seen) started[int'(interval_desc.dwell)] = 1'b1;

      // strobes against the events of the edge
      if (!check(first_before === first_seen))
        report($sformatf("first_issue %0b before the edge, first descriptor %0b", first_before, first_seen));
      if (!check(end_before === dwell_ended))
        report($sformatf("end_issue %0b before the edge, dwell_ended %0b", end_before, dwell_ended));

      // events against the model
      if (expect_first != 0) begin
        if (!check(first_seen && interval_desc.dwell == 32'(expect_first)
                   && interval_desc.first_sample == 32'(first_frame) && interval_desc.stamp == tag))
          report($sformatf("first descriptor of dwell %0d at frame %0d missing or wrong (valid %0b, dwell %0d, sample %0d)",
                           expect_first, first_frame, first_seen, interval_desc.dwell, interval_desc.first_sample));
      end else if (!check(!first_seen)) begin
        report($sformatf("first descriptor of dwell %0d not expected", interval_desc.dwell));
      end
      if (expect_end != 0) begin
        if (!check(dwell_ended && end_dwell == 32'(expect_end)))
          report($sformatf("end of dwell %0d missing or wrong (dwell_ended %0b, end_dwell %0d)",
                           expect_end, dwell_ended, end_dwell));
      end else if (!check(!dwell_ended)) begin
        report($sformatf("end of dwell %0d not expected", end_dwell));
      end
    end
    stimulus.delete();
  endtask

  // Load a dwell, arm a second one to start at a block boundary, and load a
  // third at an offset from the frame step into that boundary. The second
  // dwell must start only when the third load comes after the step.
  int sweep_cancelled;

  task automatic sweep_case(input bit with_running, input int gap, input int offset);
    int second, third, step;
    int boundary = with_running ? 1536 : 768;

    // first load in the first clock after the reset
    add_reset(3);
    second = new_dwell($urandom_range(2, 1), $urandom_range(2, 1));
    if (with_running) begin
      int load_frame = 768 + $urandom_range(382);
      place_load(stimulus.size(), new_dwell($urandom_range(2, 1), 0));
      while (built_frames < load_frame)
        void'(add_frame(built_frames % 7 == 0 ? random_gap() : 0));
      step = add_frame(random_gap());
      place_load(step - $urandom_range(NUM_RASTERS - 1), second);
    end else begin
      place_load(stimulus.size(), second);
    end

    // frames around the boundary with the chosen gap
    while (built_frames < boundary - 3)
      void'(add_frame(0));
    while (built_frames < boundary + 3) begin
      int index = add_frame(gap);
      if (built_frames == boundary) step = index;
    end
    while (built_frames < boundary + 2 * BLOCK + 2)
      void'(add_frame(0));

    third = new_dwell(1, 1);
    place_load(step + offset, third);
    play();

    if (!check(started.exists(second) == (offset > 0)))
      report($sformatf("load at offset %0d: dwell armed at the boundary started %0b", offset, started.exists(second)));
    if (!check(started.exists(third)))
      report($sformatf("load at offset %0d: last dwell never started", offset));
    if (!started.exists(second)) sweep_cancelled++;
  endtask

  task automatic sweep(input bit with_running, input int gap);
    int    failed_before = failed;
    string situation = "with no dwell running";
    if (with_running) situation = "with a dwell running";
    sweep_cancelled = 0;
    for (int offset = -SWEEP_REACH; offset <= SWEEP_REACH; offset++)
      sweep_case(with_running, gap, offset);
    $display("dwell_timer: sweep %s, gap %0d: loads at offsets %0d to %0d, start cancelled by %0d, %0d failed",
             situation, gap, -SWEEP_REACH, SWEEP_REACH,
             sweep_cancelled, failed - failed_before);
  endtask

  // Random loads, half of them placed near a block boundary step, and
  // resets in mid-traffic with a load during the reset or just after it.
  task automatic random_run();
    int boundary_steps [$];
    int blocks_done = 0;
    int loads = 0;
    int resets = 0;
    int next_load = 0;

    while (blocks_done < RANDOM_BLOCKS) begin
      boundary_steps.delete();
      for (int block = 0; block < 20; block++) begin
        for (int frame = 0; frame < BLOCK; frame++) begin
          int index = add_frame(random_gap());
          if (built_frames % BLOCK == 0) boundary_steps.push_back(index);
          if (next_load-- <= 0) begin
            int last = boundary_steps.size() - 1;
            int target = stimulus.size() - 1 - $urandom_range(NUM_RASTERS + 8);

            // arm a dwell for the last boundary, then load near its step
            if ($urandom_range(1) == 0 && last >= 2) begin
              int armed_at = $urandom_range(boundary_steps[last - 1], boundary_steps[last - 2] + 1);
              if (stimulus[armed_at].load == 0) begin
                place_load(armed_at, new_dwell($urandom_range(2, 1), $urandom_range(2, 1)));
                loads++;
              end
              target = boundary_steps[last] + $urandom_range(6) - 3;
            end

            if (target >= 0 && target < stimulus.size() && stimulus[target].load == 0) begin
              place_load(target, new_dwell($urandom_range(3) == 0 ? 2 : 1, $urandom_range(7) == 0 ? 0 : $urandom_range(2, 1)));
              loads++;
            end
            next_load = $urandom_range(1) == 0 ? $urandom_range(600, 1) : $urandom_range(5000, 3000);
          end
        end

        // reset in mid-frame now and then
        if ($urandom_range(9) == 0) begin
          int length = $urandom_range(4, 1);
          add_words($urandom_range(NUM_RASTERS - 1));
          add_reset(length);
          boundary_steps.delete();
          if ($urandom_range(1) == 1) place_load(stimulus.size() - 1 - $urandom_range(length - 1), new_dwell(1, 1));
          if ($urandom_range(1) == 1) begin
            place_load(stimulus.size(), new_dwell($urandom_range(2, 1), $urandom_range(2)));
            loads++;
          end
          resets++;
        end
      end
      play();
      blocks_done += 20;
      if (blocks_done % 100 == 0)
        $display("dwell_timer: random %0d blocks, %0d loads, %0d resets, %0d failed", blocks_done, loads, resets, failed);
    end
  endtask

  initial begin
    void'($urandom(1));
    $display("dwell_timer: %0d rasters, block %0d, sweep of loads from %0d clocks before to %0d after the step",
             NUM_RASTERS, BLOCK, SWEEP_REACH, SWEEP_REACH);

    sweep(1'b1, 0);
    sweep(1'b1, 1);
    sweep(1'b1, 28);
    sweep(1'b0, 0);
    sweep(1'b0, 28);

    random_run();

    $display("dwell_timer: %0d clocks, %0d dwells loaded, %0d replaced before their start (%0d armed with another running), %0d cut, %0d ended",
             clock_count, next_dwell - 1, replaced, armed_replaced, cut, finished);
    $display("dwell_timer: %0d checks passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("dwell_timer: PASS");
      $finish;
    end else begin
      $display("dwell_timer: FAIL");
      $fatal(1, "dwell_timer: %0d checks failed", failed);
    end
  end

endmodule
