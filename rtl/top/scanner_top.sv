// Scanner top level
module scanner_top
  import scanner_pkg::*;
  import command_pkg::*;
  import register_map_pkg::*;
#(
  parameter int NUM_RASTERS         = 20,
  parameter int RESET_REQUANT_SHIFT = scanner_consts_pkg::RESET_REQUANT_SHIFT,
  parameter int RESET_ENERGY_SHIFT  = scanner_consts_pkg::RESET_ENERGY_SHIFT,
  parameter int RESET_BURSTS        = scanner_consts_pkg::RESET_BURSTS,
  parameter int RESET_INTERVALS     = scanner_consts_pkg::RESET_INTERVALS,
  parameter int RESET_THRESHOLD     = scanner_consts_pkg::RESET_THRESHOLD,

  // 1PPS second and window in ADC samples, shortened only in simulation
  parameter int PPS_SECOND_SAMPLES    = 32_000_000,
  parameter int PPS_TOLERANCE_SAMPLES = 3_200
) (
  // ADC, bank 6
  input  logic        adc_clk,
  input  logic [13:0] adc_d,
  output logic        adc_spi_sclk,
  output logic        adc_spi_mosi,
  output logic        adc_spi_cs_n,
  input  logic        adc_spi_miso,
  output logic        adc_reset,

  // SRAM, banks 0 and 1
  output logic [20:0] sram_a,
  inout  wire  [35:0] sram_dq,
  output logic        sram_clk,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_oe_n,
  output logic        sram_adv_ld,
  output logic [3:0]  sram_bw_n,
  output logic        sram_cke_n,
  output logic        sram_zz,

  // tuner and front end, bank 2
  output logic        tuner_spi_sclk,
  output logic        tuner_spi_mosi,
  output logic        tuner_spi_cs_n,
  input  logic        tuner_spi_miso,
  input  logic        tuner_lock,
  output logic        tuner_reset_n,
  output logic        fe_power_en,
  input  logic        fe_power_good,
  input  logic        gps_pps,
  output logic [3:0]  led,

  // RGMII and PHY, bank 3
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n,
  input  logic        phy_int_n,
  input  logic        clk_ref25,

  // QSPI flash, bank 8
  output logic        flash_cs_n,
  inout  wire         flash_d0,
  inout  wire         flash_d1,
  inout  wire         flash_d2,
  inout  wire         flash_d3,

  // test points, bank 7
  output logic [3:0]  test_point
);

  // name the clocks
  logic clk_ref, clk_adc, clk_dp, clk_sram, clk_eth, clk_eth90, clk_rx;
  logic rst_ref, rst_adc, rst_dp, rst_sram, rst_eth, rst_rx;
  logic pll_a_locked, pll_b_locked;
  logic pll_a_locked_ref, pll_b_locked_ref;

  assign clk_ref = clk_ref25;
  assign clk_adc = adc_clk;
  assign clk_rx  = rgmii_rxc;

  /* verilator lint_off PINCONNECTEMPTY */

  // PLL A: 32 MHz in, VCO 768 MHz, clk_dp 96 MHz, clk_sram 64 MHz
  // Place it at the lower-left corner, because nextpnr picks the upper one
  // on its own and the floorplan keeps the ADC side at the bottom left.
  // It is held in reset while the supervisor finds the ADC clock missing.
  logic pll_a_feedback;
  logic clock_lost;

  (* BEL = "X2/Y94/EHXPLL_LL" *)
  (* FREQUENCY_PIN_CLKI = "32", FREQUENCY_PIN_CLKOP = "96", FREQUENCY_PIN_CLKOS = "64" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (3),
    .CLKOP_DIV     (8),
    .CLKOS_DIV     (12),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS2_ENABLE ("DISABLED"),
    .CLKOS3_ENABLE ("DISABLED"),
    .CLKOP_CPHASE  (7),
    .CLKOP_FPHASE  (0),
    .CLKOS_CPHASE  (11),
    .CLKOS_FPHASE  (0),
    .FEEDBK_PATH   ("INT_OP"),
    .PLLRST_ENA    ("ENABLED")
  ) pll_a (
    .CLKI         (clk_adc),
    .CLKFB        (pll_a_feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (clock_lost),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_dp),
    .CLKOS        (clk_sram),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_a_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     (pll_a_feedback)
  );

  // PLL B: 25 MHz in, VCO 625 MHz, clk_eth 125 MHz and a copy 90 degrees late
  logic pll_b_feedback;

  (* BEL = "X124/Y94/EHXPLL_LR" *)
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "125" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (5),
    .CLKOP_DIV     (5),
    .CLKOS_DIV     (5),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS2_ENABLE ("DISABLED"),
    .CLKOS3_ENABLE ("DISABLED"),
    .CLKOP_CPHASE  (4),
    .CLKOP_FPHASE  (0),
    .CLKOS_CPHASE  (5),
    .CLKOS_FPHASE  (2),
    .FEEDBK_PATH   ("INT_OP")
  ) pll_b (
    .CLKI         (clk_ref),
    .CLKFB        (pll_b_feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_eth),
    .CLKOS        (clk_eth90),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_b_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     (pll_b_feedback)
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // power-up reset from the GSR state
  logic [7:0] power_up_count;

  // The reset synchronizers take power_up as their asynchronous assert, and
  // the receive counters' hold reads it in clk_ref.
  /* verilator lint_off SYNCASYNCNET */
  logic power_up;
  /* verilator lint_on SYNCASYNCNET */

  initial begin
    power_up_count = '0;
    power_up       = 1'b1;
  end

  always_ff @(posedge clk_ref) begin
    if (power_up_count != 8'hff) power_up_count <= power_up_count + 1'b1;
    power_up <= power_up_count != 8'hff;
  end

  // supervise the ADC clock
  logic clock_missing, pll_a_stable, restart_busy;

  // dwell_control reads datapath_hold in clk_ref, and the datapath reset
  // synchronizers take it as their asynchronous assert.
  /* verilator lint_off SYNCASYNCNET */
  logic datapath_hold;
  /* verilator lint_on SYNCASYNCNET */

  // datapath reset requested by register, a pulse from the command engine
  logic datapath_reset;

  clock_supervisor supervisor (
    .clk_adc       (clk_adc),
    .clk_ref       (clk_ref),
    .rst_ref       (rst_ref),
    .pll_locked    (pll_a_locked),
    .restart_busy  (restart_busy),
    .reset_request (datapath_reset),
    .clock_lost    (clock_lost),
    .clock_missing (clock_missing),
    .pll_stable    (pll_a_stable),
    .datapath_hold (datapath_hold)
  );

  // reset each domain
  reset_sync reset_ref  (.clk(clk_ref),  .rst_in(power_up),                  .rst_out(rst_ref));
  reset_sync reset_adc  (.clk(clk_adc),  .rst_in(datapath_hold),             .rst_out(rst_adc));
  reset_sync reset_dp   (.clk(clk_dp),   .rst_in(datapath_hold),             .rst_out(rst_dp));
  reset_sync reset_sram (.clk(clk_sram), .rst_in(datapath_hold),             .rst_out(rst_sram));
  reset_sync reset_eth  (.clk(clk_eth),  .rst_in(power_up || !pll_b_locked), .rst_out(rst_eth));
  reset_sync reset_rx   (.clk(clk_rx),   .rst_in(power_up || !phy_reset_n),  .rst_out(rst_rx));

  // Flag a stopped clk_dp for its units' reset copies. clock_lost holds
  // PLL A in reset, and the flag follows one clk_ref cycle later, so clk_dp
  // has stopped before the copies are set without an edge. They are still
  // set when the clock returns, so the units never run an edge unreset
  // after a dropout.
  logic datapath_stopped, dp_stopped;

  initial datapath_stopped = 1'b1;

  always_ff @(posedge clk_ref)
    datapath_stopped <= clock_lost;

  reset_sync reset_stopped (.clk(clk_dp), .rst_in(datapath_stopped), .rst_out(dp_stopped));

`ifndef SYNTHESIS
  // the copies are set without an edge only while clk_dp is stopped
  realtime dp_edge_at;

  initial dp_edge_at = 0;

  always @(posedge clk_dp) dp_edge_at <= $realtime;

  always @(posedge datapath_stopped)
    if ($realtime > 0 && $realtime - dp_edge_at < 20.0)
      $error("scanner_top: clk_dp ran %0.3f ns before its reset copies were set without an edge",
             $realtime - dp_edge_at);
`endif

  // Hold the command engine, the status output and the answer slices in
  // reset until PLL B has first held its lock for 50 us. The hold then
  // stays clear until the next power-up, so a later loss of lock keeps the
  // sessions, the waiting status packets and the answer. The lock comes
  // through the LED synchronizer, because clk_ref runs from power-up and
  // clk_eth is not valid before the lock.
  logic        first_lock_hold, rst_engine;
  logic [10:0] pll_b_locked_for;

  initial first_lock_hold = 1'b1;

  // count 50 us of steady lock, as the supervisor does for PLL A
  always_ff @(posedge clk_ref)
    if (rst_ref || !pll_b_locked_ref) pll_b_locked_for <= '0;
    else if (first_lock_hold)         pll_b_locked_for <= pll_b_locked_for + 1'b1;

  always_ff @(posedge clk_ref)
    if (rst_ref)                           first_lock_hold <= 1'b1;
    else if (pll_b_locked_for == 11'd1249) first_lock_hold <= 1'b0;

  reset_sync reset_engine (.clk(clk_eth), .rst_in(first_lock_hold), .rst_out(rst_engine));

  // Give each unit its own copy of its domain's reset, two registers behind
  // the synchronizer, so one reset net never spans the die. Every copy has
  // the same depth, so the units of a domain still leave reset together.
  logic rst_dp_capture, rst_dp_correct, rst_dp_timebase, rst_dp_channels;
  logic rst_dp_search, rst_dp_timer, rst_dp_grid, rst_dp_ethernet, rst_dp_dwells;
  logic rst_dp_snapshot, rst_dp_streams;
  logic rst_eth_ethernet, rst_eth_receive, rst_eth_snapshot, rst_eth_streams, rst_eth_commands;
  logic rst_eth_ready;
  logic rst_status_read, rst_status_send, rst_answer_near, rst_answer_far;

  reset_pipe pipe_dp_capture   (.clk(clk_dp),  .rst_in(rst_dp),  .stop(dp_stopped), .rst_out(rst_dp_capture));
  reset_pipe pipe_dp_correct   (.clk(clk_dp),  .rst_in(rst_dp),  .stop(dp_stopped), .rst_out(rst_dp_correct));
  reset_pipe pipe_dp_timebase  (.clk(clk_dp),  .rst_in(rst_dp),  .stop(dp_stopped), .rst_out(rst_dp_timebase));
  reset_pipe pipe_dp_channels  (.clk(clk_dp),  .rst_in(rst_dp),  .stop(dp_stopped), .rst_out(rst_dp_channels));
  reset_pipe pipe_dp_search    (.clk(clk_dp),  .rst_in(rst_dp),  .stop(dp_stopped), .rst_out(rst_dp_search));
  reset_pipe pipe_dp_timer     (.clk(clk_dp),  .rst_in(rst_dp),  .stop(dp_stopped), .rst_out(rst_dp_timer));
  reset_pipe pipe_dp_grid      (.clk(clk_dp),  .rst_in(rst_dp),  .stop(dp_stopped), .rst_out(rst_dp_grid));
  reset_pipe pipe_dp_ethernet  (.clk(clk_dp),  .rst_in(rst_dp),  .stop(dp_stopped), .rst_out(rst_dp_ethernet));
  reset_pipe pipe_dp_dwells    (.clk(clk_dp),  .rst_in(rst_dp),  .stop(dp_stopped), .rst_out(rst_dp_dwells));
  reset_pipe pipe_dp_snapshot  (.clk(clk_dp),  .rst_in(rst_dp),  .stop(dp_stopped), .rst_out(rst_dp_snapshot));
  reset_pipe pipe_dp_streams   (.clk(clk_dp),  .rst_in(rst_dp),  .stop(dp_stopped), .rst_out(rst_dp_streams));
  reset_pipe pipe_eth_ethernet (.clk(clk_eth), .rst_in(rst_eth), .stop(1'b0), .rst_out(rst_eth_ethernet));
  reset_pipe pipe_eth_ready    (.clk(clk_eth), .rst_in(rst_eth), .stop(1'b0), .rst_out(rst_eth_ready));
  reset_pipe pipe_eth_snapshot (.clk(clk_eth), .rst_in(rst_eth), .stop(1'b0), .rst_out(rst_eth_snapshot));
  reset_pipe pipe_eth_streams  (.clk(clk_eth), .rst_in(rst_eth), .stop(1'b0), .rst_out(rst_eth_streams));
  reset_pipe pipe_eth_receive  (.clk(clk_eth), .rst_in(rst_eth), .stop(1'b0), .rst_out(rst_eth_receive));
  reset_pipe pipe_eth_commands (.clk(clk_eth), .rst_in(rst_eth), .stop(1'b0), .rst_out(rst_eth_commands));

  // copies of the engine's reset for the status and answer slices
  reset_pipe pipe_status_read  (.clk(clk_eth), .rst_in(rst_engine), .stop(1'b0), .rst_out(rst_status_read));
  reset_pipe pipe_status_send  (.clk(clk_eth), .rst_in(rst_engine), .stop(1'b0), .rst_out(rst_status_send));
  reset_pipe pipe_answer_near  (.clk(clk_eth), .rst_in(rst_engine), .stop(1'b0), .rst_out(rst_answer_near));
  reset_pipe pipe_answer_far   (.clk(clk_eth), .rst_in(rst_engine), .stop(1'b0), .rst_out(rst_answer_far));

  // Register slaves beside the register file, served in clk_ref. Slave 0 is
  // the register file inside the command engine.
  logic [SLAVES-1:1]              slave_request_valid;
  bus_kind_t                      slave_request_kind;
  logic [15:0]                    slave_request_address;
  logic [31:0]                    slave_request_data;
  logic [SLAVES-1:1]              slave_answer_valid;
  op_status_t [SLAVES-1:1]        slave_answer_status;
  logic [SLAVES-1:1][31:0]        slave_answer_data;

  // settings held in the register file
  logic signed [15:0]             corr_a, corr_b, corr_c, corr_d;
  logic                           dc_enable;
  logic [LANES-1:0][6:0]          deskew_codes, deskew_trained;
  logic                           deskew_write;

  // frame-pipeline resets from the command engine
  logic        tx_pipeline_reset, rx_pipeline_reset;

  // snapshot readback payloads
  logic        snap_valid, snap_last, snap_ready;
  logic [7:0]  snap_data;
  logic [15:0] snap_length;

  // requests to the SPI masters
  logic        adc_ready, adc_word_request, adc_word_done;
  logic [23:0] adc_word;
  logic        adc_program_request, adc_program_done;
  logic        tuner_request, tuner_done, retune;
  logic [31:0] tuner_word;

  // capture the ADC
  logic        sample_valid, sample_gap, dwell_sample_valid;
  adc_sample_t sample;
  logic [31:0] c0 /*verilator public_flat_rd*/;

  adc_capture capture (
    .clk_adc             (clk_adc),
    .rst_adc             (rst_adc),
    .adc_d               (adc_d),
    .gps_pps             (gps_pps),
    .clock_lost          (clock_lost),
    .clk_dp              (clk_dp),
    .rst_dp              (rst_dp_capture),
    .sample_valid        (sample_valid),
    .dwell_sample_valid  (dwell_sample_valid),
    .sample              (sample),
    .sample_gap          (sample_gap),
    .c0                  (c0),
    .clk_ref             (clk_ref),
    .rst_ref             (rst_ref),
    .datapath_hold       (datapath_hold),
    .reg_request_valid   (slave_request_valid[SLAVE_DESKEW]),
    .reg_request_kind    (slave_request_kind),
    .reg_request_address (slave_request_address),
    .reg_request_data    (slave_request_data),
    .reg_answer_valid    (slave_answer_valid[SLAVE_DESKEW]),
    .reg_answer_status   (slave_answer_status[SLAVE_DESKEW]),
    .reg_answer_data     (slave_answer_data[SLAVE_DESKEW]),
    .adc_ready           (adc_ready),
    .adc_word_request    (adc_word_request),
    .adc_word            (adc_word),
    .adc_word_done       (adc_word_done),
    .deskew_codes        (deskew_codes),
    .deskew_write        (deskew_write),
    .deskew_trained      (deskew_trained)
  );

  // correct DC and I/Q with the matrix of the running dwell
  logic               corrected_valid;
  logic signed [15:0] corrected_i, corrected_q;
  logic               corrected_pps;
  logic signed [15:0] dwell_a, dwell_b, dwell_c, dwell_d;
  logic               dwell_dc_enable;

  dc_iq_correct correct (
    .clk          (clk_dp),
    .rst          (rst_dp_correct),
    .sample_valid (sample_valid),
    .sample       (sample),
    .a            (dwell_a),
    .b            (dwell_b),
    .c            (dwell_c),
    .d            (dwell_d),
    .dc_enable    (dwell_dc_enable),
    .out_valid    (corrected_valid),
    .out_i        (corrected_i),
    .out_q        (corrected_q),
    .out_pps      (corrected_pps)
  );

  // Stamp every corrected sample. The stamp is registered and comes one
  // clock after its sample. The register file writes the seconds.
  stamp_t      frame_tag;
  logic        seconds_write;
  logic [31:0] seconds_value;
  logic [31:0] ref_seconds;
  logic        ref_locked, ref_holdover;

  /* verilator lint_off PINCONNECTEMPTY */
  timebase #(
    .SECOND_SAMPLES    (PPS_SECOND_SAMPLES),
    .TOLERANCE_SAMPLES (PPS_TOLERANCE_SAMPLES)
  ) pps_timebase (
    .clk_ref       (clk_ref),
    .rst_ref       (rst_ref),
    .gps_pps       (gps_pps),
    .seconds_write (seconds_write),
    .seconds_value (seconds_value),
    .ref_seconds   (ref_seconds),
    .ref_locked    (ref_locked),
    .ref_holdover  (ref_holdover),
    .clk_dp        (clk_dp),
    .rst_dp        (rst_dp_timebase),
    .sample_valid  (corrected_valid),
    .sample_pps    (corrected_pps),
    .stamp         (frame_tag)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // split into subbands, tagged with the stamp of each frame's first sample
  logic     subband_valid, timer_valid, timer_last;
  subband_t subband;
  stamp_t   subband_tag;

  channelizer #(
    .NUM_RASTERS (NUM_RASTERS),
    .TAG_BITS    ($bits(stamp_t))
  ) channels (
    .clk       (clk_dp),
    .rst       (rst_dp_channels),
    .in_valid  (corrected_valid),
    .in_i      (corrected_i),
    .in_q      (corrected_q),
    .in_tag    (frame_tag),
    .out_valid (subband_valid),
    .out       (subband),
    .out_tag   (subband_tag),
    .timer_valid (timer_valid),
    .timer_last  (timer_last)
  );

  // dwell loads, driven by dwell_control below
  logic            dwell_load;
  dwell_settings_t dwell_settings;

  // search the subbands
  /* verilator lint_off PINCONNECTEMPTY */
  bcast_t         bcast;
  logic           interval_valid, interval_cancel;
  interval_desc_t interval_desc;
  logic           first_issue, end_issue;
  logic [31:0]    end_dwell;
  logic [15:0]    end_complete;

  search_engine #(
    .NUM_RASTERS (NUM_RASTERS)
  ) search (
    .clk            (clk_dp),
    .rst            (rst_dp_search),
    .rst_timer      (rst_dp_timer),
    .subband_valid  (subband_valid),
    .subband        (subband),
    .subband_tag    (subband_tag),
    .timer_valid    (timer_valid),
    .timer_last     (timer_last),
    .dwell_load     (dwell_load),
    .dwell_settings (dwell_settings),
    .bcast          (bcast),
    .interval_valid (interval_valid),
    .interval_desc  (interval_desc),
    .interval_cancel (interval_cancel),
    .dwell_started  (),
    .start_dwell    (),
    .start_sample   (),
    .dwell_ended    (),
    .end_dwell      (end_dwell),
    .end_sample     (),
    .end_complete   (end_complete),
    .first_issue    (first_issue),
    .end_issue      (end_issue)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // accumulate, rank and build reports
  logic                      report_valid, report_last, report_ready;
  logic [31:0]               report_data;
  logic                      record_valid, record_last, record_ready;
  logic [31:0]               record_data;
  logic [NUM_RASTERS*48-1:0] grid_tap /*verilator public_flat_rd*/;
  logic [4:0]                stream_raster;
  logic [52:0]               stream_tap;

  grid_array #(
    .NUM_RASTERS (NUM_RASTERS)
  ) grid (
    .clk            (clk_dp),
    .rst            (rst_dp_grid),
    .bcast          (bcast),
    .interval_valid (interval_valid),
    .interval_desc  (interval_desc),
    .interval_cancel (interval_cancel),
    .c0             (c0),
    .record_valid   (report_valid),
    .record_data    (report_data),
    .record_last    (report_last),
    .record_ready   (report_ready),
    .stream_raster  (stream_raster),
    .stream_tap     (stream_tap),
    .grid_tap       (grid_tap)
  );

  // Register the record stream both ways between the grid array and the
  // record buffer, which the placer can put far apart. Dwell control sees
  // the handshake itself, so it reports a record on the edge of its commit.

  stream_register #(.WIDTH(32)) record_register (
    .clk       (clk_dp),
    .rst       (rst_dp_ethernet),
    .in_valid  (report_valid),
    .in_data   (report_data),
    .in_last   (report_last),
    .in_ready  (report_ready),
    .out_valid (record_valid),
    .out_data  (record_data),
    .out_last  (record_last),
    .out_ready (record_ready)
  );

  // stream one subband and the grid of one raster
  logic        live_on, grid_on;
  logic [4:0]  live_raster, grid_raster;
  logic        live_valid, live_last, live_ready, grid_valid, grid_last, grid_ready;
  logic [7:0]  live_data, grid_data;
  logic [15:0] live_length, grid_length;

  stream_settings streams (
    .clk_ref             (clk_ref),
    .rst_ref             (rst_ref),
    .reg_request_valid   (slave_request_valid[SLAVE_STREAMS]),
    .reg_request_kind    (slave_request_kind),
    .reg_request_address (slave_request_address),
    .reg_request_data    (slave_request_data),
    .reg_answer_valid    (slave_answer_valid[SLAVE_STREAMS]),
    .reg_answer_status   (slave_answer_status[SLAVE_STREAMS]),
    .reg_answer_data     (slave_answer_data[SLAVE_STREAMS]),
    .clk_dp              (clk_dp),
    .live_on             (live_on),
    .live_raster         (live_raster),
    .grid_on             (grid_on),
    .grid_raster         (grid_raster)
  );

  live_stream live (
    .clk_dp        (clk_dp),
    .rst_dp        (rst_dp_streams),
    .live_on       (live_on),
    .live_raster   (live_raster),
    .subband_valid (subband_valid),
    .subband       (subband),
    .clk_eth       (clk_eth),
    .rst_eth       (rst_eth_streams),
    .live_valid    (live_valid),
    .live_data     (live_data),
    .live_last     (live_last),
    .live_length   (live_length),
    .live_ready    (live_ready)
  );

  grid_stream grids (
    .clk_dp         (clk_dp),
    .rst_dp         (rst_dp_streams),
    .grid_on        (grid_on),
    .grid_raster    (grid_raster),
    .interval_valid (interval_valid),
    .interval_desc  (interval_desc),
    .stream_tap     (stream_tap),
    .clk_eth        (clk_eth),
    .rst_eth        (rst_eth_streams),
    .stream_raster  (stream_raster),
    .grid_valid     (grid_valid),
    .grid_data      (grid_data),
    .grid_last      (grid_last),
    .grid_length    (grid_length),
    .grid_ready     (grid_ready)
  );

  // send reports and answers from the addresses held by the command engine
  logic [47:0] device_mac, host_mac;
  logic [31:0] device_ip, host_ip;
  logic [15:0] device_port, host_port;
  logic        answer_valid, answer_last;
  logic [7:0]  answer_data;
  logic [15:0] answer_length, answer_port;
  logic [47:0] answer_mac;
  logic [31:0] answer_ip;

  logic [31:0] reports_sent, records_dropped, status_sent, tx_frames;
  logic        answer_ready, answer_sent;
  logic        engine_answer_valid, engine_answer_last, engine_answer_ready;
  logic [7:0]  engine_answer_data;
  logic        arp_valid, arp_done, echo_valid, echo_last, echo_ready, echo_done;
  logic [47:0] arp_mac, echo_mac;
  logic [31:0] arp_ip, echo_ip;
  logic [7:0]  echo_data;
  logic [15:0] echo_length;
  logic        status_valid, status_last, status_ready;
  logic [7:0]  status_data;
  logic [15:0] status_length;

  eth_tx #(
    .NUM_RASTERS (NUM_RASTERS)
  ) ethernet (
    .clk_dp          (clk_dp),
    .rst_dp          (rst_dp_ethernet),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .record_last     (record_last),
    .record_ready    (record_ready),
    .clk_eth         (clk_eth),
    .rst_eth         (rst_eth_ethernet),
    .rst_ready       (rst_eth_ready),
    .clk_eth90       (clk_eth90),
    .tx_pipeline_reset (tx_pipeline_reset),
    .rgmii_txc       (rgmii_txc),
    .rgmii_txd       (rgmii_txd),
    .rgmii_tx_ctl    (rgmii_tx_ctl),
    .device_mac      (device_mac),
    .device_ip       (device_ip),
    .source_port     (device_port),
    .host_mac        (host_mac),
    .host_ip         (host_ip),
    .report_port     (host_port),
    .status_valid    (status_valid),
    .status_data     (status_data),
    .status_last     (status_last),
    .status_length   (status_length),
    .status_ready    (status_ready),
    .answer_valid    (answer_valid),
    .answer_data     (answer_data),
    .answer_last     (answer_last),
    .answer_length   (answer_length),
    .answer_mac      (answer_mac),
    .answer_ip       (answer_ip),
    .answer_port     (answer_port),
    .answer_ready    (answer_ready),
    .answer_sent     (answer_sent),
    .arp_valid       (arp_valid),
    .arp_mac         (arp_mac),
    .arp_ip          (arp_ip),
    .arp_done        (arp_done),
    .echo_valid      (echo_valid),
    .echo_data       (echo_data),
    .echo_last       (echo_last),
    .echo_length     (echo_length),
    .echo_mac        (echo_mac),
    .echo_ip         (echo_ip),
    .echo_ready      (echo_ready),
    .echo_done       (echo_done),
    .live_valid      (live_valid),
    .live_data       (live_data),
    .live_last       (live_last),
    .live_length     (live_length),
    .live_ready      (live_ready),
    .grid_valid      (grid_valid),
    .grid_data       (grid_data),
    .grid_last       (grid_last),
    .grid_length     (grid_length),
    .grid_ready      (grid_ready),
    .snap_valid      (snap_valid),
    .snap_data       (snap_data),
    .snap_last       (snap_last),
    .snap_length     (snap_length),
    .snap_ready      (snap_ready),
    .reports_sent    (reports_sent),
    .records_dropped (records_dropped),
    .status_sent     (status_sent),
    .tx_frames       (tx_frames)
  );

  // receive, answer ARP and ICMP echo, and pass command datagrams on
  logic        command_valid, command_last, command_ready;
  logic [7:0]  command_data;
  logic [15:0] command_length, command_source_port;
  logic [47:0] command_source_mac;
  logic [31:0] command_source_ip;
  logic        received_valid, received_last, received_ready;
  logic [7:0]  received_data;
  logic [15:0] received_length, received_source_port;
  logic [47:0] received_source_mac;
  logic [31:0] received_source_ip;
  logic [31:0] rx_frames, rx_errors, rx_overflows, rx_dropped, replies_dropped;
  logic [2:0]  receive_answer_status;
  logic        rx_hold;

  // hold the receive counters' register port while the PHY is held in reset
  always_ff @(posedge clk_ref) rx_hold <= power_up || !phy_reset_n;

  assign slave_answer_status[SLAVE_RECEIVE] = op_status_t'(receive_answer_status);

  eth_rx receive (
    .clk_rx              (clk_rx),
    .rst_rx              (rst_rx),
    .rgmii_rxd           (rgmii_rxd),
    .rgmii_rx_ctl        (rgmii_rx_ctl),
    .clk_eth             (clk_eth),
    .rst_eth             (rst_eth_receive),
    .rx_pipeline_reset   (rx_pipeline_reset),
    .clk_ref             (clk_ref),
    .rst_ref             (rst_ref),
    .rx_hold             (rx_hold),
    .reg_request_valid   (slave_request_valid[SLAVE_RECEIVE]),
    .reg_request_kind    (slave_request_kind),
    .reg_request_address (slave_request_address),
    .reg_request_data    (slave_request_data),
    .reg_answer_valid    (slave_answer_valid[SLAVE_RECEIVE]),
    .reg_answer_status   (receive_answer_status),
    .reg_answer_data     (slave_answer_data[SLAVE_RECEIVE]),
    .device_mac          (device_mac),
    .device_ip           (device_ip),
    .device_port         (device_port),
    .command_valid       (received_valid),
    .command_data        (received_data),
    .command_last        (received_last),
    .command_ready       (received_ready),
    .command_length      (received_length),
    .command_source_mac  (received_source_mac),
    .command_source_ip   (received_source_ip),
    .command_source_port (received_source_port),
    .arp_valid           (arp_valid),
    .arp_mac             (arp_mac),
    .arp_ip              (arp_ip),
    .arp_done            (arp_done),
    .echo_valid          (echo_valid),
    .echo_data           (echo_data),
    .echo_last           (echo_last),
    .echo_ready          (echo_ready),
    .echo_length         (echo_length),
    .echo_mac            (echo_mac),
    .echo_ip             (echo_ip),
    .echo_done           (echo_done),
    .rx_frames           (rx_frames),
    .rx_errors           (rx_errors),
    .rx_overflows        (rx_overflows),
    .rx_dropped          (rx_dropped),
    .replies_dropped     (replies_dropped)
  );

  // Register the command datagrams, so the receive FIFO's reader and the
  // command engine's byte steering are timed apart.
  stream_register #(.WIDTH(120)) command_register (
    .clk       (clk_eth),
    .rst       (rst_eth_receive),
    .in_valid  (received_valid),
    .in_data   ({received_data, received_length, received_source_mac, received_source_ip,
                 received_source_port}),
    .in_last   (received_last),
    .in_ready  (received_ready),
    .out_valid (command_valid),
    .out_data  ({command_data, command_length, command_source_mac, command_source_ip,
                 command_source_port}),
    .out_last  (command_last),
    .out_ready (command_ready)
  );

  // walk the dwell table and program the tuner for each entry
  logic                  entry_read, entry_valid;
  logic [6:0]            entry_index;
  logic [3:0][35:0]      entry_words;
  logic                  load_request, load_accept;
  logic [6:0]            load_entry, restart_entry;
  logic [31:0]           load_plan;
  dwell_settings_t       load_settings;
  logic                  restart_wanted, restart_cut, restart_keep;
  logic                  running_started, running_ended, dwell_started, sequencer_busy;

  dwell_sequencer sequencer (
    .clk                 (clk_ref),
    .rst                 (rst_ref),
    .reg_request_valid   (slave_request_valid[SLAVE_SEQUENCER]),
    .reg_request_kind    (slave_request_kind),
    .reg_request_address (slave_request_address),
    .reg_request_data    (slave_request_data),
    .reg_answer_valid    (slave_answer_valid[SLAVE_SEQUENCER]),
    .reg_answer_status   (slave_answer_status[SLAVE_SEQUENCER]),
    .reg_answer_data     (slave_answer_data[SLAVE_SEQUENCER]),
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

  // number the dwells, load them into clk_dp, send their status
  logic [31:0] current_dwell, status_dropped;
  logic        dwell_open;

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
    .ref_seconds     (ref_seconds),
    .ref_locked      (ref_locked),
    .ref_holdover    (ref_holdover),
    .current_dwell   (current_dwell),
    .dwell_open      (dwell_open),
    .status_dropped  (status_dropped),
    .clk_dp          (clk_dp),
    .rst_dp          (rst_dp_dwells),
    .sample_valid    (dwell_sample_valid),
    .corr_a          (dwell_a),
    .corr_b          (dwell_b),
    .corr_c          (dwell_c),
    .corr_d          (dwell_d),
    .dc_enable       (dwell_dc_enable),
    .subband_valid   (subband_valid),
    .subband_last    (subband.last),
    .dwell_load      (dwell_load),
    .dwell_settings  (dwell_settings),
    .first_issue     (first_issue),
    .interval_desc   (interval_desc),
    .end_issue       (end_issue),
    .end_dwell       (end_dwell),
    .end_complete    (end_complete),
    .c0              (c0),
    .stamp           (frame_tag),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .record_last     (record_last),
    .record_ready    (record_ready),
    .clk_eth         (clk_eth),
    .rst_eth         (rst_status_read),
    .rst_eth_send    (rst_status_send),
    .status_valid    (status_valid),
    .status_data     (status_data),
    .status_last     (status_last),
    .status_ready    (status_ready),
    .status_length   (status_length)
  );

  // measure the last restart
  restart_timer restart (
    .clk                 (clk_ref),
    .rst                 (rst_ref),
    .reg_request_valid   (slave_request_valid[SLAVE_RESTART]),
    .reg_request_kind    (slave_request_kind),
    .reg_request_address (slave_request_address),
    .reg_request_data    (slave_request_data),
    .reg_answer_valid    (slave_answer_valid[SLAVE_RESTART]),
    .reg_answer_status   (slave_answer_status[SLAVE_RESTART]),
    .reg_answer_data     (slave_answer_data[SLAVE_RESTART]),
    .clock_lost          (clock_lost),
    .clock_missing       (clock_missing),
    .pll_locked          (pll_a_locked),
    .dwell_started       (dwell_started)
  );

  // program the ADC, the tuner and the configuration flash
  spi_control spi (
    .clk_ref             (clk_ref),
    .rst_ref             (rst_ref),
    .reg_request_valid   (slave_request_valid[SLAVE_SPI]),
    .reg_request_kind    (slave_request_kind),
    .reg_request_address (slave_request_address),
    .reg_request_data    (slave_request_data),
    .reg_answer_valid    (slave_answer_valid[SLAVE_SPI]),
    .reg_answer_status   (slave_answer_status[SLAVE_SPI]),
    .reg_answer_data     (slave_answer_data[SLAVE_SPI]),
    .adc_spi_sclk        (adc_spi_sclk),
    .adc_spi_mosi        (adc_spi_mosi),
    .adc_spi_cs_n        (adc_spi_cs_n),
    .adc_spi_miso        (adc_spi_miso),
    .tuner_spi_sclk      (tuner_spi_sclk),
    .tuner_spi_mosi      (tuner_spi_mosi),
    .tuner_spi_cs_n      (tuner_spi_cs_n),
    .tuner_spi_miso      (tuner_spi_miso),
    .tuner_lock          (tuner_lock),
    .flash_cs_n          (flash_cs_n),
    .flash_d0            (flash_d0),
    .flash_d1            (flash_d1),
    .flash_d2            (flash_d2),
    .flash_d3            (flash_d3),
    .adc_program_request (adc_program_request),
    .adc_program_done    (adc_program_done),
    .adc_word_request    (adc_word_request),
    .adc_word            (adc_word),
    .adc_word_done       (adc_word_done),
    .adc_ready           (adc_ready),
    .tuner_request       (tuner_request),
    .tuner_word          (tuner_word),
    .tuner_done          (tuner_done),
    .retune              (retune)
  );

  // keep the snapshot ring in the SRAM and read it back
  snapshot snap (
    .clk_dp              (clk_dp),
    .rst_dp              (rst_dp_snapshot),
    .sample_valid        (sample_valid),
    .sample              (sample),
    .sample_gap          (sample_gap),
    .clk_sram            (clk_sram),
    .rst_sram            (rst_sram),
    .sram_a              (sram_a),
    .sram_dq             (sram_dq),
    .sram_clk            (sram_clk),
    .sram_ce_n           (sram_ce_n),
    .sram_we_n           (sram_we_n),
    .sram_oe_n           (sram_oe_n),
    .sram_adv_ld         (sram_adv_ld),
    .sram_bw_n           (sram_bw_n),
    .sram_cke_n          (sram_cke_n),
    .sram_zz             (sram_zz),
    .clk_ref             (clk_ref),
    .rst_ref             (rst_ref),
    .datapath_hold       (datapath_hold),
    .clock_lost          (clock_lost),
    .retune              (retune),
    .reg_request_valid   (slave_request_valid[SLAVE_SNAPSHOT]),
    .reg_request_kind    (slave_request_kind),
    .reg_request_address (slave_request_address),
    .reg_request_data    (slave_request_data),
    .reg_answer_valid    (slave_answer_valid[SLAVE_SNAPSHOT]),
    .reg_answer_status   (slave_answer_status[SLAVE_SNAPSHOT]),
    .reg_answer_data     (slave_answer_data[SLAVE_SNAPSHOT]),
    .clk_eth             (clk_eth),
    .rst_eth             (rst_eth_snapshot),
    .snap_valid          (snap_valid),
    .snap_data           (snap_data),
    .snap_last           (snap_last),
    .snap_length         (snap_length),
    .snap_ready          (snap_ready)
  );

  // Serve the host protocol. The engine keeps its sessions through every
  // clk_eth reset after PLL B's first lock, so it takes rst_engine. The MAC
  // reset pulse stays open until eth_tx and eth_rx take one.
  /* verilator lint_off PINCONNECTEMPTY */
  command_engine #(
    .RESET_REQUANT_SHIFT (RESET_REQUANT_SHIFT),
    .RESET_ENERGY_SHIFT  (RESET_ENERGY_SHIFT),
    .RESET_BURSTS        (RESET_BURSTS),
    .RESET_INTERVALS     (RESET_INTERVALS),
    .RESET_THRESHOLD     (RESET_THRESHOLD)
  ) commands (
    .clk_eth             (clk_eth),
    .rst_eth             (rst_engine),
    .eth_in_reset        (rst_eth_commands),
    .command_valid       (command_valid),
    .command_data        (command_data),
    .command_last        (command_last),
    .command_ready       (command_ready),
    .command_length      (command_length),
    .command_source_mac  (command_source_mac),
    .command_source_ip   (command_source_ip),
    .command_source_port (command_source_port),
    .answer_valid        (engine_answer_valid),
    .answer_data         (engine_answer_data),
    .answer_last         (engine_answer_last),
    .answer_ready        (engine_answer_ready),
    .answer_length       (answer_length),
    .answer_mac          (answer_mac),
    .answer_ip           (answer_ip),
    .answer_port         (answer_port),
    .answer_sent         (answer_sent),
    .device_mac          (device_mac),
    .device_ip           (device_ip),
    .device_port         (device_port),
    .host_mac            (host_mac),
    .host_ip             (host_ip),
    .host_port           (host_port),
    .tx_pipeline_reset   (tx_pipeline_reset),
    .rx_pipeline_reset   (rx_pipeline_reset),
    .reports_sent        (reports_sent),
    .tx_frames           (tx_frames),
    .rx_overflows        (rx_overflows),
    .clk_ref             (clk_ref),
    .rst_ref             (rst_ref),
    .datapath_in_reset   (datapath_hold),
    .datapath_reset      (datapath_reset),
    .seconds             (ref_seconds),
    .seconds_locked      (ref_locked),
    .seconds_holdover    (ref_holdover),
    .seconds_write       (seconds_write),
    .seconds_value       (seconds_value),
    .clock_lost          (clock_lost),
    .current_dwell       (current_dwell),
    .status_dropped      (status_dropped),
    .datapath_status     (32'd0),
    .corr_a                (corr_a),
    .corr_b                (corr_b),
    .corr_c                (corr_c),
    .corr_d                (corr_d),
    .dc_enable             (dc_enable),
    .deskew_codes          (deskew_codes),
    .deskew_write          (deskew_write),
    .deskew_trained        (deskew_trained),
    .entry_read            (entry_read),
    .entry_index           (entry_index),
    .entry_valid           (entry_valid),
    .entry_words           (entry_words),
    .slave_request_valid   (slave_request_valid),
    .slave_request_kind    (slave_request_kind),
    .slave_request_address (slave_request_address),
    .slave_request_data    (slave_request_data),
    .slave_answer_valid    (slave_answer_valid),
    .slave_answer_status   (slave_answer_status),
    .slave_answer_data     (slave_answer_data)
  );

  // Register the answer bytes twice, so the answer buffer's ready, which
  // follows the transmit resets, does not reach the engine's shift register.
  // The first register can sit beside the engine and the second beside the
  // answer buffer, and only a registered ready crosses between them. They
  // take the engine's reset, so a clk_eth reset keeps their bytes. The
  // engine holds the answer's addresses and length until it is sent.
  stream_register_pair #(.WIDTH(8)) answer_slices (
    .clk       (clk_eth),
    .rst_near  (rst_answer_near),
    .rst_far   (rst_answer_far),
    .in_valid  (engine_answer_valid),
    .in_data   (engine_answer_data),
    .in_last   (engine_answer_last),
    .in_ready  (engine_answer_ready),
    .out_valid (answer_valid),
    .out_data  (answer_data),
    .out_last  (answer_last),
    .out_ready (answer_ready),
    .held      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // synchronize status pins
  logic fe_power_ok, phy_interrupt;

  sync_bits #(.WIDTH(2)) sync_status (
    .clk (clk_ref),
    .rst (rst_ref),
    .d   ({fe_power_good, !phy_int_n}),
    .q   ({fe_power_ok, phy_interrupt})
  );

  // hold unbuilt interfaces inactive
  assign adc_reset      = 1'b0;


  assign tuner_reset_n  = 1'b1;
  assign fe_power_en    = 1'b1;

  assign mdc            = 1'b0;
  assign mdio           = 1'bz;


  assign test_point     = '0;

  // release the PHY after power-up
  always_ff @(posedge clk_ref) begin
    if (rst_ref) phy_reset_n <= 1'b0;
    else         phy_reset_n <= 1'b1;
  end

  // show clocks and resets on the LEDs
  logic        datapath_reset_ref;
  logic [23:0] heartbeat;

  sync_bits #(.WIDTH(3)) sync_leds (
    .clk (clk_ref),
    .rst (rst_ref),
    .d   ({pll_a_locked, pll_b_locked, rst_dp}),
    .q   ({pll_a_locked_ref, pll_b_locked_ref, datapath_reset_ref})
  );

  always_ff @(posedge clk_ref) begin
    if (rst_ref) heartbeat <= '0;
    else         heartbeat <= heartbeat + 1'b1;
  end

  always_ff @(posedge clk_ref) begin
    if (rst_ref) led <= '0;
    else         led <= {heartbeat[23], !datapath_reset_ref, pll_b_locked_ref, pll_a_locked_ref};
  end

  // Keep the pins and results that no built unit reads yet visible to lint.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;

  assign unused = ^{fe_power_ok, phy_interrupt, pll_a_stable, dwell_open,
                    reports_sent, records_dropped, status_sent, tx_frames, answer_ready, answer_sent,
                    command_valid, command_data, command_last, command_length, command_source_mac,
                    command_source_ip, command_source_port,
                    rx_frames, rx_errors, rx_overflows, rx_dropped, replies_dropped};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
