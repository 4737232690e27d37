// SRAM snapshot controller and trigger
module snapshot
  import scanner_pkg::*;
  import command_pkg::*;
  import snapshot_pkg::*;
(
  // ADC samples
  input  logic        clk_dp,
  input  logic        rst_dp,
  input  logic        sample_valid,
  input  adc_sample_t sample,
  input  logic        sample_gap,

  // SRAM
  input  logic        clk_sram,
  input  logic        rst_sram,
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

  // control in clk_ref
  input  logic        clk_ref,
  input  logic        rst_ref,
  input  logic        datapath_hold,
  input  logic        clock_lost,
  input  logic        retune,

  // register slave port for 0x0060 to 0x0067
  input  logic        reg_request_valid,
  input  bus_kind_t   reg_request_kind,
  input  logic [15:0] reg_request_address,
  input  logic [31:0] reg_request_data,
  output logic        reg_answer_valid,
  output op_status_t  reg_answer_status,
  output logic [31:0] reg_answer_data,

  // readback payloads in clk_eth
  input  logic        clk_eth,
  input  logic        rst_eth,
  output logic        snap_valid,
  output logic [7:0]  snap_data,
  output logic        snap_last,
  output logic [15:0] snap_length,
  input  logic        snap_ready
);

  // Both SRAM FIFOs are 32 words deep. The ring takes every word as it
  // comes, and the readback is paced by the packet slots in clk_eth, so
  // depth buys nothing. A 512-word cdc_fifo misses clk_eth and clk_dp timing
  // in its pointer arithmetic.
  localparam int FIFO_ADDR_BITS = 5;
  localparam int FIFO_DEPTH     = 1 << FIFO_ADDR_BITS;

  // carry retune into clk_dp, also while clk_dp is held in reset
  logic retune_dp;

  pulse_sync retune_sync (
    .src_clk   (clk_ref),
    .src_rst   (rst_ref),
    .src_pulse (retune),
    .dst_clk   (clk_dp),
    .dst_rst   (1'b0),
    .dst_pulse (retune_dp)
  );

  // format one word per sample
  logic                 capture_valid, capture_full, capture_written, capture_gap;
  logic [WORD_BITS-1:0] capture_word;
  logic                 lost, retune_pending;

  initial begin
    lost           = 1'b1;
    retune_pending = 1'b0;
  end

  always_ff @(posedge clk_dp) begin
    capture_valid <= sample_valid && !rst_dp;
    capture_gap   <= sample_gap;
    capture_word  <= {sample.i, sample.q, 8'd0};
    capture_word[FLAG_PPS] <= sample.pps;
  end

  assign capture_written = capture_valid && !capture_full;

  // Mark the first word after any gap, whether from a reset of either side,
  // a full FIFO or samples that the capture withheld (deskew training), as
  // a dropout.
  always_ff @(posedge clk_dp) begin
    if (rst_dp)             lost <= 1'b1;
    else if (capture_valid) lost <= capture_full;

    if (retune_dp)            retune_pending <= 1'b1;
    else if (capture_written) retune_pending <= 1'b0;
  end

  logic [WORD_BITS-1:0] fifo_word;

  always_comb begin
    fifo_word               = capture_word;
    fifo_word[FLAG_DROPOUT] = lost || capture_gap;
    fifo_word[FLAG_RETUNE]  = retune_pending;
  end

  // words into clk_sram
  logic                 word_valid, word_ready;
  logic [WORD_BITS-1:0] word_data;

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(
    .DATA_BITS (WORD_BITS),
    .ADDR_BITS (FIFO_ADDR_BITS)
  ) word_fifo (
    .wr_clk         (clk_dp),
    .wr_rst         (rst_dp),
    .wr_en          (capture_valid),
    .wr_data        (fifo_word),
    .wr_full        (capture_full),
    .wr_almost_full (),
    .wr_count       (),
    .rd_clk         (clk_sram),
    .rd_rst         (rst_sram),
    .rd_en          (word_ready),
    .rd_data        (word_data),
    .rd_valid       (word_valid),
    .rd_count       ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // registers in clk_ref
  logic        command_toggle, reply_toggle, loss_pending, loss_recorded;
  command_t    command;
  op_status_t  reply_status;
  logic [31:0] reply_data;

  snapshot_registers registers (
    .clk_ref             (clk_ref),
    .rst_ref             (rst_ref),
    .datapath_hold       (datapath_hold),
    .clock_lost          (clock_lost),
    .reg_request_valid   (reg_request_valid),
    .reg_request_kind    (reg_request_kind),
    .reg_request_address (reg_request_address),
    .reg_request_data    (reg_request_data),
    .reg_answer_valid    (reg_answer_valid),
    .reg_answer_status   (reg_answer_status),
    .reg_answer_data     (reg_answer_data),
    .command_toggle      (command_toggle),
    .command             (command),
    .reply_toggle        (reply_toggle),
    .reply_status        (reply_status),
    .reply_data          (reply_data),
    .loss_pending        (loss_pending),
    .loss_recorded       (loss_recorded)
  );

  // ring controller and SRAM pins
  logic                    readback_write, readback_almost_full, packets_busy;
  logic [ENTRY_BITS-1:0]   readback_entry;
  logic [FIFO_ADDR_BITS:0] readback_waiting;
  logic                    bus_valid, bus_write, bus_reading;
  logic [ADDRESS_BITS-1:0] bus_address;
  logic [WORD_BITS-1:0]    bus_data;
  logic                    read_valid, write_done;
  logic [WORD_BITS-1:0]    read_data;

  snapshot_ring #(
    .WAITING_BITS (FIFO_ADDR_BITS + 1)
  ) ring (
    .clk_sram             (clk_sram),
    .rst_sram             (rst_sram),
    .command_toggle       (command_toggle),
    .command              (command),
    .reply_toggle         (reply_toggle),
    .reply_status         (reply_status),
    .reply_data           (reply_data),
    .loss_pending         (loss_pending),
    .loss_recorded        (loss_recorded),
    .word_valid           (word_valid),
    .word_data            (word_data),
    .word_ready           (word_ready),
    .readback_write       (readback_write),
    .readback_entry       (readback_entry),
    .readback_almost_full (readback_almost_full),
    .readback_waiting     (readback_waiting),
    .packets_busy         (packets_busy),
    .bus_valid            (bus_valid),
    .bus_write            (bus_write),
    .bus_address          (bus_address),
    .bus_data             (bus_data),
    .bus_reading          (bus_reading),
    .read_valid           (read_valid),
    .read_data            (read_data),
    .write_done           (write_done)
  );

  sram_port port (
    .clk_sram    (clk_sram),
    .bus_valid   (bus_valid),
    .bus_write   (bus_write),
    .bus_address (bus_address),
    .bus_data    (bus_data),
    .bus_reading (bus_reading),
    .read_valid  (read_valid),
    .read_data   (read_data),
    .write_done  (write_done),
    .sram_a      (sram_a),
    .sram_dq     (sram_dq),
    .sram_clk    (sram_clk),
    .sram_ce_n   (sram_ce_n),
    .sram_we_n   (sram_we_n),
    .sram_oe_n   (sram_oe_n),
    .sram_adv_ld (sram_adv_ld),
    .sram_bw_n   (sram_bw_n),
    .sram_cke_n  (sram_cke_n),
    .sram_zz     (sram_zz)
  );

  // Stop reading at 8 free entries, more than the reads still in flight.
  logic                  eth_entry_valid, eth_entry_ready;
  logic [ENTRY_BITS-1:0] eth_entry;

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(
    .DATA_BITS   (ENTRY_BITS),
    .ADDR_BITS   (FIFO_ADDR_BITS),
    .ALMOST_FULL (FIFO_DEPTH - 8)
  ) readback_fifo (
    .wr_clk         (clk_sram),
    .wr_rst         (rst_sram),
    .wr_en          (readback_write),
    .wr_data        (readback_entry),
    .wr_full        (),
    .wr_almost_full (readback_almost_full),
    .wr_count       (readback_waiting),
    .rd_clk         (clk_eth),
    .rd_rst         (rst_eth),
    .rd_en          (eth_entry_ready),
    .rd_data        (eth_entry),
    .rd_valid       (eth_entry_valid),
    .rd_count       ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // whole payloads in clk_eth
  readback_packets packets (
    .clk_eth      (clk_eth),
    .rst_eth      (rst_eth),
    .rst_sram     (rst_sram),
    .entry_valid  (eth_entry_valid),
    .entry        (eth_entry),
    .entry_ready  (eth_entry_ready),
    .snap_valid   (snap_valid),
    .snap_data    (snap_data),
    .snap_last    (snap_last),
    .snap_length  (snap_length),
    .snap_ready   (snap_ready),
    .busy         (packets_busy)
  );

endmodule
