// Stream settings registers

module stream_settings
  import command_pkg::bus_kind_t, command_pkg::BUS_WRITE, command_pkg::op_status_t;
  import command_pkg::OP_OK, command_pkg::OP_NO_REGISTER;
  import command_pkg::ADDRESS_STREAM_CONTROL, command_pkg::ADDRESS_LIVE_RASTER, command_pkg::ADDRESS_GRID_RASTER;
  import scanner_pkg::RASTER_BITS;
(
  // register slave in clk_ref
  input  logic                   clk_ref,
  input  logic                   rst_ref,
  input  logic                   reg_request_valid,
  input  bus_kind_t              reg_request_kind,
  input  logic [15:0]            reg_request_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            reg_request_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   reg_answer_valid,
  output op_status_t             reg_answer_status,
  output logic [31:0]            reg_answer_data,

  // settings in clk_dp
  input  logic                   clk_dp,
  output logic                   live_on,
  output logic [RASTER_BITS-1:0] live_raster,
  output logic                   grid_on,
  output logic [RASTER_BITS-1:0] grid_raster
);

  logic [1:0]             control;
  logic [RASTER_BITS-1:0] live_select, grid_select;

  // Start the settings at 0 at configuration. The clk_dp copy is set only
  // at power-up and may run before the first clk_ref edge clears them.
  initial begin
    control     = '0;
    live_select = '0;
    grid_select = '0;
  end

  // answer every request in the next cycle
  always_ff @(posedge clk_ref) begin
    reg_answer_valid  <= 1'b0;
    reg_answer_status <= OP_OK;
    reg_answer_data   <= '0;
    if (rst_ref) begin
      control     <= '0;
      live_select <= '0;
      grid_select <= '0;
    end else if (reg_request_valid) begin
      reg_answer_valid <= 1'b1;
      case (reg_request_address)
        ADDRESS_STREAM_CONTROL:
          if (reg_request_kind == BUS_WRITE) control <= reg_request_data[1:0];
          else                               reg_answer_data <= 32'(control);
        ADDRESS_LIVE_RASTER:
          if (reg_request_kind == BUS_WRITE) live_select <= reg_request_data[RASTER_BITS-1:0];
          else                               reg_answer_data <= 32'(live_select);
        ADDRESS_GRID_RASTER:
          if (reg_request_kind == BUS_WRITE) grid_select <= reg_request_data[RASTER_BITS-1:0];
          else                               reg_answer_data <= 32'(grid_select);
        default:
          reg_answer_status <= OP_NO_REGISTER;
      endcase
    end
  end

  // Hand the settings to clk_dp as one bus. The streams apply them at the
  // next frame or interval.
  logic [2*RASTER_BITS+1:0] settings_dp;

  settings_sync #(.WIDTH(2 * RASTER_BITS + 2)) sync_settings (
    .clk (clk_dp),
    .d   ({grid_select, live_select, control}),
    .q   (settings_dp)
  );

  assign {grid_raster, live_raster, grid_on, live_on} = settings_dp;

endmodule
