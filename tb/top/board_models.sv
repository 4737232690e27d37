// Board devices around the image

// The SRAM, the ADC and tuner SPI ports and the configuration flash are the
// models of tb/models, and a protocol error in any of them ends the run with
// $fatal. Both top-level wrappers, RTL and netlist, share this module.
module board_models (
  // SRAM
  input  logic        sram_clk,
  input  logic [20:0] sram_a,
  inout  wire  [35:0] sram_dq,
  input  logic        sram_ce_n,
  input  logic        sram_we_n,
  input  logic        sram_oe_n,
  input  logic        sram_adv_ld,
  input  logic [3:0]  sram_bw_n,
  input  logic        sram_cke_n,
  input  logic        sram_zz,

  // ADC and tuner SPI
  input  logic        adc_spi_sclk,
  input  logic        adc_spi_mosi,
  input  logic        adc_spi_cs_n,
  output logic        adc_spi_miso,
  input  logic        tuner_spi_sclk,
  input  logic        tuner_spi_mosi,
  input  logic        tuner_spi_cs_n,
  output logic        tuner_spi_miso,
  output logic        tuner_lock,

  // configuration flash, clocked from inside the image
  input  logic        flash_clock,
  input  logic        flash_cs_n,
  inout  wire         flash_d0,
  inout  wire         flash_d1,
  inout  wire         flash_d2,
  inout  wire         flash_d3,

  // what the harness reads
  output logic        adc_test_pattern,
  output logic [63:0] sram_writes,
  output logic        plant_sample_skip
);

  // Planted faults for the self-test, chosen by +plant=NAME and started at
  // +plant_us (default 500 us).
  string plant;
  real   plant_us;
  logic  plant_sram_cke, plant_tuner_frame;

  initial begin
    plant             = "none";
    plant_us          = 500.0;
    plant_sram_cke    = 1'b0;
    plant_tuner_frame = 1'b0;
    plant_sample_skip = 1'b0;
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("plant_us=%f", plant_us));
    if (plant != "none") begin
      /* verilator lint_off ZERODLY */
      #(plant_us * 1000.0);
      /* verilator lint_on ZERODLY */
      $display("[tb] %0.1f us  planted fault %s", $realtime / 1000.0, plant);
      plant_sram_cke    = plant == "sram_cke";
      plant_tuner_frame = plant == "tuner_frame";
      plant_sample_skip = plant == "sample_skip";
    end
  end

  // A build that starts the flops at random (RANDOM_INIT) drives random
  // SPI pins until the resets are in, so there the models only print their
  // violations, for the script of that run to judge by time.
`ifdef RANDOM_INIT
  localparam bit MODELS_FATAL = 1'b0;
`else
  localparam bit MODELS_FATAL = 1'b1;
`endif

  // SRAM on its pins. The planted fault raises CKE#, which the model refuses.
  logic sram_cke_seen;

  assign sram_cke_seen = sram_cke_n | plant_sram_cke;

  zbt_sram sram (
    .clk    (sram_clk),
    .a      (sram_a),
    .dq     (sram_dq),
    .ce_n   (sram_ce_n),
    .we_n   (sram_we_n),
    .adv_ld (sram_adv_ld),
    .bw_n   (sram_bw_n),
    .cke_n  (sram_cke_seen),
    .oe_n   (sram_oe_n),
    .zz     (sram_zz)
  );

  assign sram_writes = 64'(sram.write_count);

`ifdef __ICARUS__
  // Icarus cannot elaborate the SPI models, so the four-state run keeps a
  // locked tuner and the ADC out of its test pattern.
  assign adc_spi_miso     = 1'b0;
  assign tuner_spi_miso   = 1'b0;
  assign tuner_lock       = 1'b1;
  assign adc_test_pattern = 1'b0;
`else
  /* verilator lint_off UNUSEDSIGNAL */
  int adc_violations, tuner_violations, flash_violations;
  /* verilator lint_on UNUSEDSIGNAL */

  // The planted fault cuts a tuner frame short by raising chip select.
  logic tuner_cs_seen;

  assign tuner_cs_seen = tuner_spi_cs_n | (plant_tuner_frame && tuner_spi_sclk);

  adc_spi_model #(.FATAL(MODELS_FATAL)) adc_spi (
    .sclk         (adc_spi_sclk),
    .mosi         (adc_spi_mosi),
    .cs_n         (adc_spi_cs_n),
    .miso         (adc_spi_miso),
    .test_pattern (adc_test_pattern),
    .violations   (adc_violations)
  );

  tuner_model #(.FATAL(MODELS_FATAL)) tuner (
    .sclk       (tuner_spi_sclk),
    .mosi       (tuner_spi_mosi),
    .cs_n       (tuner_cs_seen),
    .miso       (tuner_spi_miso),
    .tuner_lock (tuner_lock),
    .violations (tuner_violations)
  );

  spi_flash_model #(.FATAL(MODELS_FATAL)) flash (
    .sclk       (flash_clock),
    .cs_n       (flash_cs_n),
    .d0         (flash_d0),
    .d1         (flash_d1),
    .d2         (flash_d2),
    .d3         (flash_d3),
    .violations (flash_violations)
  );

  // Log every SPI frame of the ADC (device 0) and the tuner (device 1) as it
  // ends, with its length in bits. The counts are blocking, as in the
  // models, so the frame is whole when chip select rises.
  /* verilator lint_off BLKSEQ */
  import "DPI-C" function void tb_spi_frame(input int device, input int bits, input longint word);

  logic [63:0] adc_shift, tuner_shift;
  int          adc_bits, tuner_bits;

  initial begin
    adc_bits   = 0;
    tuner_bits = 0;
  end

  always @(negedge adc_spi_cs_n) adc_bits = 0;
  always @(negedge tuner_spi_cs_n) tuner_bits = 0;

  always @(posedge adc_spi_sclk)
    if (!adc_spi_cs_n) begin
      adc_shift = {adc_shift[62:0], adc_spi_mosi};
      adc_bits++;
    end

  always @(posedge tuner_spi_sclk)
    if (!tuner_spi_cs_n) begin
      tuner_shift = {tuner_shift[62:0], tuner_spi_mosi};
      tuner_bits++;
    end

  always @(posedge adc_spi_cs_n) if (adc_bits > 0) tb_spi_frame(0, adc_bits, adc_shift);
  always @(posedge tuner_spi_cs_n) if (tuner_bits > 0) tb_spi_frame(1, tuner_bits, tuner_shift);
  /* verilator lint_on BLKSEQ */
`endif

endmodule
