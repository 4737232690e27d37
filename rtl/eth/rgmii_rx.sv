// RGMII receive cells

module rgmii_rx (
  input  logic       clk_rx,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,

  // GMII side in clk_rx
  output logic [7:0] rxd,
  output logic       rx_dv,
  output logic       rx_er
);

  // The PHY centres RXC in the data at the pins, but RXC reaches the cells
  // through the primary clock network and would sample late enough to lose
  // hold. Delay the data to match. Code 67 (1.675 ns at the assumed step)
  // is the middle of what the receive budget allows, so change it only
  // together with that budget.
  localparam int DATA_DELAY_CODE = 67;

  logic [3:0] data_delayed, data_rise, data_fall;
  logic       ctl_delayed, ctl_rise, ctl_fall;

  // delay and capture the data nibble
  for (genvar i = 0; i < 4; i++) begin : g_data
    DELAYG #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (DATA_DELAY_CODE)
    ) data_delay (
      .A (rgmii_rxd[i]),
      .Z (data_delayed[i])
    );

    IDDRX1F data_cell (
      .D    (data_delayed[i]),
      .SCLK (clk_rx),
      .RST  (1'b0),
      .Q0   (data_rise[i]),
      .Q1   (data_fall[i])
    );
  end

  // delay and capture RX_CTL
  DELAYG #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (DATA_DELAY_CODE)
  ) ctl_delay (
    .A (rgmii_rx_ctl),
    .Z (ctl_delayed)
  );

  IDDRX1F ctl_cell (
    .D    (ctl_delayed),
    .SCLK (clk_rx),
    .RST  (1'b0),
    .Q0   (ctl_rise),
    .Q1   (ctl_fall)
  );

  // low nibble and RX_DV on the rising edge, RX_DV xor RX_ER on the falling
  always_ff @(posedge clk_rx) begin
    rxd   <= {data_fall, data_rise};
    rx_dv <= ctl_rise;
    rx_er <= ctl_rise ^ ctl_fall;
  end

endmodule
