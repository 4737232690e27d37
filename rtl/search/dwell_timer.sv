// Dwell timer and settings banks
module dwell_timer
  import scanner_pkg::*;
  import search_pkg::*;
#(
  parameter logic [31:0] FRAME_START = '0
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                word_valid,
  input  logic                word_last,
  input  stamp_t              word_tag,

  input  logic                dwell_load,
  input  dwell_settings_t     dwell_settings,

  output logic [3:0]          requant_shift,
  output logic [9:0]          write_address,
  output logic                block_end,
  output block_desc_t         block_desc,

  output logic                interval_valid,
  output interval_desc_t      interval_desc,
  output logic                interval_cancel,

  output logic                dwell_started,
  output logic [31:0]         start_dwell,
  output logic [31:0]         start_sample,
  output logic                dwell_ended,
  output logic [31:0]         end_dwell,
  output logic [31:0]         end_sample,
  output logic [15:0]         end_complete,

  // high in the clock before the edge that issues a dwell's first
  // descriptor or raises dwell_ended
  output logic                first_issue,
  output logic                end_issue
);

  // state of the frame whose words are arriving
  logic [31:0]        frame;
  logic [8:0]         position;
  logic               first_word;
  logic               in_dwell;
  logic [10:0]        timing;
  logic [3:0]         update;
  logic [15:0]        interval;
  // the running copy's requantizer shift is never read, because that shift changes a block early
  /* verilator lint_off UNUSEDSIGNAL */
  dwell_settings_t    running;
  /* verilator lint_on UNUSEDSIGNAL */
  dwell_settings_t    next;
  logic               load_pending;
  logic               armed;
  block_desc_t        building;

  // a load in the same cycle counts as arrived before the frame step
  logic               step;
  logic               pending_now, armed_now;
  dwell_settings_t    next_now;

  assign step        = word_valid && word_last;
  assign pending_now = load_pending || dwell_load;
  assign armed_now   = armed && !dwell_load;
  assign next_now    = dwell_load ? dwell_settings : next;

  // next frame's state
  logic [8:0]         position_next;
  logic               boundary;
  logic               start;
  logic               timing_wrap, update_wrap, finish;
  logic [10:0]        timing_step;
  logic [3:0]         update_step;
  logic [15:0]        interval_step;

  // Compare one clock ahead of the step. The state changes only at a step,
  // and two steps are at least NUM_RASTERS clocks apart.
  logic position_last, timing_last, update_last, interval_last;

  assign position_next = position_last ? 9'd0 : position + 9'd1;
  assign boundary      = position_last;
  assign start         = boundary && armed_now;

  always_ff @(posedge clk) begin
    position_last <= position == 9'(BLOCK - 1);
    timing_last   <= timing == 11'(TIMINGS - 1);
    update_last   <= 5'(update) == running.bursts - 5'd1;
    interval_last <= running.intervals != 16'd0 && interval + 16'd1 == running.intervals;
  end

  // Announce the first descriptor and the end a clock early, for the event
  // toggles in dwell_control, which move on the edge that raises the
  // strobe. Flags kept ahead of the word (opening: the next first word
  // issues a new dwell's first descriptor, ending: the next step reaches
  // n_end) keep that logic shallow.
  logic opening, ending;

  always_ff @(posedge clk)
    ending <= in_dwell && timing_last && update_last && interval_last;

  assign first_issue = !rst && word_valid && first_word && opening;

  // Take the end by a new dwell from a flag of its own. Shared with the
  // end registers' enable here, the event's enable LUT was placed between
  // them and the event's registers in dwell_control, and the path there
  // and back missed clk_dp. The flag holds in_dwell && start in every
  // step, because a step never follows a step and only a load moves armed
  // between steps.
  logic cut_due;

  always_ff @(posedge clk)
    cut_due <= !rst && in_dwell && position_last && armed && !dwell_load;

  assign end_issue = !rst && step && (ending || (cut_due && !dwell_load));

  assign timing_wrap   = timing_last;
  assign update_wrap   = timing_last && update_last;
  assign timing_step   = timing_wrap ? 11'd0 : timing + 11'd1;
  assign update_step   = update_wrap ? 4'd0 : (timing_wrap ? update + 4'd1 : update);
  assign interval_step = update_wrap ? interval + 16'd1 : interval;
  assign finish        = in_dwell && update_wrap && interval_last;

  // outputs for the word being accepted
  assign write_address = frame[9:0];
  assign block_end     = step && position_last;

  // start both strobes at their reset values
  initial begin
    interval_valid = 1'b0;
    dwell_ended    = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame          <= FRAME_START;
      position       <= '0;
      first_word     <= 1'b1;
      in_dwell       <= 1'b0;
      load_pending   <= 1'b0;
      armed          <= 1'b0;
      requant_shift  <= 4'(scanner_consts_pkg::RESET_REQUANT_SHIFT);
      building       <= '0;
      block_desc     <= '0;
      opening        <= 1'b0;
      dwell_started  <= 1'b0;
      dwell_ended    <= 1'b0;
      interval_valid <= 1'b0;
      interval_cancel <= 1'b0;
    end else begin
      dwell_started  <= 1'b0;
      dwell_ended    <= 1'b0;
      interval_valid <= 1'b0;
      interval_cancel <= 1'b0;

      // latch a load, replacing any dwell that has not started
      if (dwell_load) begin
        next         <= dwell_settings;
        load_pending <= 1'b1;
        armed        <= 1'b0;
      end

      // issue the descriptor as an interval's first sample passes
      if (word_valid && first_word && in_dwell && timing == '0 && update == '0) begin
        interval_valid              <= 1'b1;
        interval_desc.dwell         <= running.dwell;
        interval_desc.interval      <= interval;
        interval_desc.first_sample  <= frame;
        interval_desc.bursts        <= running.bursts;
        interval_desc.threshold     <= running.threshold;
        interval_desc.stamp         <= word_tag;
      end

      if (word_valid) first_word <= word_last;

      // step to the next frame
      if (step) begin
        frame    <= frame + 32'd1;
        position <= position_next;
        opening  <= start;

        if (start) begin
          // new dwell, cutting short a running one
          running       <= next_now;
          in_dwell      <= 1'b1;
          timing        <= '0;
          update        <= '0;
          interval      <= '0;
          armed         <= 1'b0;
          dwell_started <= 1'b1;
          start_dwell   <= next_now.dwell;
          start_sample  <= frame + 32'd1;
          if (in_dwell) begin
            dwell_ended  <= 1'b1;
            end_dwell    <= running.dwell;
            end_sample   <= frame + 32'd1;
            end_complete <= interval_step;
          end
          // withdraw the descriptor of an interval that the new dwell cuts
          if (in_dwell && !update_wrap) interval_cancel <= 1'b1;
        end else begin
          timing   <= timing_step;
          update   <= update_step;
          interval <= interval_step;
          if (finish) begin
            in_dwell     <= 1'b0;
            dwell_ended  <= 1'b1;
            end_dwell    <= running.dwell;
            end_sample   <= frame + 32'd1;
            end_complete <= interval_step;
          end
          // the requantizer takes the new shift one block before the dwell
          if (boundary && pending_now) begin
            requant_shift <= next_now.requant_shift;
            load_pending  <= 1'b0;
            armed         <= 1'b1;
          end
        end

        // hand the finished block to the visits and open the next
        if (boundary) begin
          block_desc            <= building;
          building.active       <= start || (in_dwell && !finish);
          building.end_position <= 9'(BLOCK);
          building.timing       <= start ? '0 : timing_step;
          building.update       <= start ? '0 : update_step;
          building.interval     <= start ? '0 : interval_step;
          building.bursts       <= start ? next_now.bursts : running.bursts;
          building.energy_shift <= start ? next_now.energy_shift : running.energy_shift;
        end else if (finish) begin
          building.end_position <= position_next;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // the compares ahead of the step need a clock between two steps
  logic stepped;

  initial stepped = 1'b0;

  always @(posedge clk) begin
    if (!rst && step && stepped)
      $error("dwell_timer: frame steps in two consecutive clocks");
    stepped <= step && !rst;
  end

  // the early strobes match the strobes they announce
  logic first_issued, end_issued;
  logic [31:0] opened_dwell;

  initial begin
    first_issued = 1'b0;
    end_issued   = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst && end_issue !== (step && (ending || (in_dwell && start))))
      $error("dwell_timer: the end flag differs from the dwell state");
    if (!rst && end_issued !== dwell_ended)
      $error("dwell_timer: end_issue differs from dwell_ended");
    if (!rst && first_issued && !(interval_valid && interval_desc.interval == '0))
      $error("dwell_timer: first_issue without a first descriptor");
    if (!rst && interval_valid && interval_desc.interval == '0 && !first_issued && interval_desc.dwell != opened_dwell)
      $error("dwell_timer: a dwell's first descriptor without first_issue");
    if (first_issued) opened_dwell <= interval_desc.dwell;
    first_issued <= first_issue;
    end_issued   <= end_issue;
  end
`endif

endmodule
