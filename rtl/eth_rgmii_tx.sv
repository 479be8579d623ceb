// RGMII transmit: DDR output of data and control, and the forwarded clock.
module eth_rgmii_tx (
  input  logic       clk,               // eth_clk
  input  logic       tx_en,
  input  logic [7:0] tx_data,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  // OUTPUT REGISTERS
  logic [3:0] low_nibble, high_nibble;
  logic       enable;

  always_ff @(posedge clk) begin
    low_nibble  <= tx_data[3:0];
    high_nibble <= tx_data[7:4];
    enable      <= tx_en;
  end

  // DDR OUTPUT
  // The clock leaves edge-aligned with the data, because the PHY adds the transmit clock
  // delay. TX_ER is never asserted, so the control pin carries TX_EN on both edges.
`ifdef ETH_FABRIC_DDR
  // Out-of-context timing runs have no I/O cells. The stand-in is the usual fabric DDR
  // output, a rising-edge and a falling-edge flip-flop whose exclusive or is the pin.
  logic [5:0] first_half, second_half, rise_q, fall_q;
  assign first_half  = {1'b1, enable, low_nibble};
  assign second_half = {1'b0, enable, high_nibble};
  always_ff @(posedge clk) rise_q <= first_half ^ fall_q;
  always_ff @(negedge clk) fall_q <= second_half ^ rise_q;
  assign {rgmii_txc, rgmii_tx_ctl, rgmii_txd} = rise_q ^ fall_q;
`else
  for (genvar i = 0; i < 4; i++) begin : g_data
    ODDRX1F u_oddr (.SCLK(clk), .RST(1'b0), .D0(low_nibble[i]), .D1(high_nibble[i]), .Q(rgmii_txd[i]));
  end
  ODDRX1F u_oddr_ctl (.SCLK(clk), .RST(1'b0), .D0(enable), .D1(enable), .Q(rgmii_tx_ctl));
  ODDRX1F u_oddr_clk (.SCLK(clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));
`endif

endmodule
