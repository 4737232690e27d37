// SRAM pins and I/O registers
module sram_port
  import snapshot_pkg::*;
(
  input  logic                    clk_sram,

  // one bus cycle per clock, from fabric registers
  input  logic                    bus_valid,
  input  logic                    bus_write,
  input  logic [ADDRESS_BITS-1:0] bus_address,
  input  logic [WORD_BITS-1:0]    bus_data,
  input  logic                    bus_reading,

  // read data four cycles after its bus cycle, and write completions
  output logic                    read_valid,
  output logic [WORD_BITS-1:0]    read_data,
  output logic                    write_done,

  // SRAM pins
  output logic [20:0]             sram_a,
  inout  wire  [35:0]             sram_dq,
  output logic                    sram_clk,
  output logic                    sram_ce_n,
  output logic                    sram_we_n,
  output logic                    sram_oe_n,
  output logic                    sram_adv_ld,
  output logic [3:0]              sram_bw_n,
  output logic                    sram_cke_n,
  output logic                    sram_zz
);

  // Every register marked syn_useioff is packed by nextpnr into the IOLOGIC
  // of its pin. Each one is fed from a fabric register with no clock enable
  // and no reset, because the packer keeps neither.
  (* syn_useioff *) logic [20:0]          address_out;
  (* syn_useioff *) logic                 enable_out_n;
  (* syn_useioff *) logic                 write_out_n;
  (* syn_useioff *) logic                 output_enable_n;
  (* syn_useioff *) logic [WORD_BITS-1:0] data_out;
  (* syn_useioff *) logic [WORD_BITS-1:0] data_in;

  logic [WORD_BITS-1:0] pad_in;

  // Power up with the SRAM deselected and the data pins released.
  initial begin
    enable_out_n    = 1'b1;
    write_out_n     = 1'b1;
    output_enable_n = 1'b1;
  end

  // launch address and control
  always_ff @(posedge clk_sram) begin
    address_out     <= bus_address;
    enable_out_n    <= !bus_valid;
    write_out_n     <= !(bus_valid && bus_write);
    output_enable_n <= !bus_reading;
  end

  assign sram_a      = address_out;
  assign sram_ce_n   = enable_out_n;
  assign sram_we_n   = write_out_n;
  assign sram_oe_n   = output_enable_n;
  assign sram_adv_ld = 1'b0;
  assign sram_bw_n   = 4'b0000;
  assign sram_cke_n  = 1'b0;
  assign sram_zz     = 1'b0;

  // Delay the write data by two cycles, so it is on the pins for the SRAM
  // edge two edges after its address. The pipeline has no reset, so a
  // write already addressed still gets its data when clk_sram is reset.
  logic [WORD_BITS-1:0] data_delay [2];
  logic [1:0]           drive_delay;
  logic [2:0]           read_delay;

  initial begin
    drive_delay = '0;
    read_delay  = '0;
    write_done  = 1'b0;
  end

  always_ff @(posedge clk_sram) begin
    data_delay[0]  <= bus_data;
    data_delay[1]  <= data_delay[0];
    drive_delay    <= {drive_delay[0], bus_valid && bus_write};
    read_delay     <= {read_delay[1:0], bus_valid && !bus_write};
    data_out       <= data_delay[1];
    write_done     <= drive_delay[1];
  end

  // Capture read data on the falling edge, half a period after the SRAM
  // edge that follows the one driving it (the budget is in the I/O timing).
  always_ff @(negedge clk_sram)
    data_in <= pad_in;

  always_ff @(posedge clk_sram) begin
    read_data  <= data_in;
    read_valid <= read_delay[2];
  end

  // Give every pad its own tristate register, and keep synthesis from
  // merging the 36 equal registers into one that no I/O cell can hold.
  for (genvar b = 0; b < WORD_BITS; b++) begin : g_data
    (* syn_useioff *) logic data_off;

    initial data_off = 1'b1;

    (* keep *)
    always_ff @(posedge clk_sram)
      data_off <= !drive_delay[1];

`ifdef SYNTHESIS
    BB pad (
      .I (data_out[b]),
      .T (data_off),
      .O (pad_in[b]),
      .B (sram_dq[b])
    );
`else
    assign sram_dq[b] = data_off ? 1'bz : data_out[b];
    assign pad_in[b]  = sram_dq[b];
`endif
  end

  // Forward the inverted clock, so the SRAM edge falls in the middle of
  // each address and data cycle.
  ODDRX1F clock_cell (
    .D0   (1'b0),
    .D1   (1'b1),
    .SCLK (clk_sram),
    .RST  (1'b0),
    .Q    (sram_clk)
  );

endmodule
