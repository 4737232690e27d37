// Dwell loads and events in clk_dp
module dwell_datapath
  import scanner_pkg::*;
  import dwell_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // settings held in clk_ref, and the strobe of a load between resets
  input  dwell_settings_t    held_settings,
  input  logic               load_arrived,

  // correction of the samples entering dc_iq_correct
  input  logic               sample_valid,
  output logic signed [15:0] corr_a,
  output logic signed [15:0] corr_b,
  output logic signed [15:0] corr_c,
  output logic signed [15:0] corr_d,
  output logic               dc_enable,

  // loads into the search engine
  input  logic               subband_valid,
  input  logic               subband_last,
  output logic               dwell_load,
  output dwell_settings_t    dwell_settings,

  // dwell start and end, from the dwell timer
  input  logic               first_issue,
  input  interval_desc_t     interval_desc,
  input  logic [31:0]        c0,
  input  logic               end_issue,
  input  logic [31:0]        end_dwell,
  input  logic [15:0]        end_complete,

  // report records into eth_tx
  input  logic               record_valid,
  input  logic [31:0]        record_data,
  input  logic               record_last,
  input  logic               record_ready,

  // timebase stamp, one clock after its sample
  input  stamp_t             stamp,

  // Events, each a strobe in the clock before the edge that moves its
  // toggle and writes the last of its held bus
  output logic               start_send,
  output start_event_t       start_held,
  output logic               report_send,
  output report_event_t      report_held,
  output logic               end_send,
  output end_event_t         end_held
);

  // count frames on both sides of the channelizer
  logic [3:0]  in_position, position_next;
  logic [15:0] in_frame, out_frame;
  logic        frame_edge, at_last;

  // at_last holds in_position == 15, registered from the next position, so
  // that sample_valid passes one gate to the frame edge
  assign position_next = sample_valid ? in_position + 4'd1 : in_position;
  assign frame_edge    = sample_valid && at_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_position <= '0;
      at_last     <= 1'b0;
      in_frame    <= '0;
      out_frame   <= '0;
    end else begin
      in_position <= position_next;
      at_last     <= position_next == 4'd15;
      if (frame_edge) in_frame <= in_frame + 16'd1;
      if (subband_valid && subband_last) out_frame <= out_frame + 16'd1;
    end
  end

  // Take a load between resets from the held bus. clk_ref keeps the bus
  // still from before the strobe until the next load.
  dwell_settings_t pending;
  logic            switch_waiting, load_waiting, load_due, later_load;
  logic [15:0]     switch_frame;

  always_ff @(posedge clk)
    if (load_arrived) pending <= held_settings;

  // Switch the correction at the next input frame, frame m_load, and load
  // the search engine when that frame comes out of the channelizer.
  // switch_armed and corr_armed both hold switch_waiting && in_position ==
  // 15, registered from the next values. The correction registers lie
  // beside dc_iq_correct, away from the rest of this unit, and switch on
  // their own copy (flow/broadcast_copies.ys keeps the two apart).
  logic switching, waiting_next, armed_next;
  logic switch_armed, corr_armed, corr_switching;

  assign switching      = sample_valid && switch_armed;
  assign corr_switching = sample_valid && corr_armed;
  assign waiting_next   = !switching && (switch_waiting || load_arrived);
  assign armed_next     = waiting_next && position_next == 4'd15;

  always_ff @(posedge clk) begin
    if (rst) begin
      switch_armed <= 1'b0;
      corr_armed   <= 1'b0;
    end else begin
      switch_armed <= armed_next;
      corr_armed   <= armed_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      switch_waiting <= 1'b0;
      load_waiting   <= 1'b0;
      load_due       <= 1'b0;
    end else begin
      switch_waiting <= waiting_next;
      if (switching) begin
        load_waiting   <= 1'b1;
        switch_frame   <= in_frame + 16'd1;
      end
      load_due <= load_waiting && out_frame == switch_frame;
      if (later_load) begin
        load_waiting <= 1'b0;
        load_due     <= 1'b0;
      end
    end
  end

  // The held settings stay still while the reset is asserted, and clk_ref
  // changes them at least one clk_ref cycle before its release.
  always_ff @(posedge clk) begin
    if (rst) begin
      corr_a    <= held_settings.corr_a;
      corr_b    <= held_settings.corr_b;
      corr_c    <= held_settings.corr_c;
      corr_d    <= held_settings.corr_d;
      dc_enable <= held_settings.dc_enable;
    end else if (corr_switching) begin
      corr_a    <= pending.corr_a;
      corr_b    <= pending.corr_b;
      corr_c    <= pending.corr_c;
      corr_d    <= pending.corr_d;
      dc_enable <= pending.dc_enable;
    end
  end

  // load at frame 0, and later loads at their frame m_load
  logic            loaded, first_load;
  dwell_settings_t loaded_settings;

  assign first_load = subband_valid && !loaded;
  assign later_load = subband_valid && load_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded     <= 1'b0;
      dwell_load <= 1'b0;
    end else begin
      dwell_load <= first_load || later_load;
      if (subband_valid) loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && first_load)      loaded_settings <= held_settings;
    else if (!rst && later_load) loaded_settings <= pending;
  end

  assign dwell_settings = loaded_settings;

  // The start event reads the dwell timer's descriptor, which stays still
  // for a whole interval after the first descriptor. Only c0 is taken here,
  // on the edge that issues the descriptor.
  logic [31:0] start_held_c0;

  always_ff @(posedge clk)
    if (first_issue) start_held_c0 <= c0;

  assign start_send              = first_issue;
  assign start_held.dwell        = interval_desc.dwell;
  assign start_held.first_sample = interval_desc.first_sample;
  assign start_held.c0           = start_held_c0;
  assign start_held.stamp        = interval_desc.stamp;

  // the other descriptor fields belong to the grid and the report
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;

  assign unused = ^{interval_desc.interval, interval_desc.bursts, interval_desc.threshold};
  /* verilator lint_on UNUSEDSIGNAL */

  // The end event reads the dwell timer's end registers, which stay still
  // until the next dwell ends, and takes its stamp on the edge that raises
  // dwell_ended.
  stamp_t end_held_stamp;

  always_ff @(posedge clk)
    if (end_issue) end_held_stamp <= stamp;

  assign end_send          = end_issue;
  assign end_held.dwell    = end_dwell;
  assign end_held.complete = 32'(end_complete);
  assign end_held.stamp    = end_held_stamp;

  // follow the record words to the dwell and interval fields
  logic        take;
  logic [2:0]  word;
  logic [31:0] record_dwell, record_interval;

  assign take = record_valid && record_ready;

  always_ff @(posedge clk) begin
    if (rst)                       word <= '0;
    else if (take && record_last)  word <= '0;
    else if (take && word != 3'd4) word <= word + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (take && word == 3'd2) record_dwell    <= record_data;
    if (take && word == 3'd3) record_interval <= record_data;
  end

  // Report each record on the edge that eth_tx takes its last word. The
  // commit stays out of the reset, because eth_tx takes no word in reset.
  // The event also takes word[2], which every record has set by its last
  // word. Without it synthesis gives the held registers and the record
  // buffer's close logic one enable LUT, placed between loads 30 columns
  // apart, and the path there and back misses clk_dp on some seeds.
  logic committed;

  assign committed   = take && record_last;
  assign report_send = committed && word[2];

  always_ff @(posedge clk)
    if (report_send) begin
      report_held.dwell    <= record_dwell;
      report_held.interval <= record_interval;
      report_held.stamp    <= stamp;
    end

`ifndef SYNTHESIS
  // every record is longer than its dwell and interval words
  always @(posedge clk)
    if (!rst && committed && !word[2])
      $error("dwell_datapath: a record ended before its interval word was taken");
`endif

`ifndef SYNTHESIS
  // the registered flags match the state they stand for in every clock
  always @(posedge clk)
    if (!rst && (at_last !== (in_position == 4'd15)
                 || switch_armed !== (switch_waiting && in_position == 4'd15)
                 || corr_armed !== switch_armed))
      $error("dwell_datapath: frame edge flags differ from the frame position");
`endif

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && first_load && load_waiting)
      $error("dwell_datapath: a load between resets met the load at frame 0");
    if (!rst && load_arrived && (switch_waiting || load_waiting))
      $error("dwell_datapath: a load arrived before the previous one reached the search engine");
  end
`endif

endmodule
