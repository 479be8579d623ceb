// Region-of-interest hit extractor, top level with every pin.
module jroi_top (
  input  logic        clk_machine,
  input  logic [3:0]  hit_clk,
  input  logic [11:0] hit_data,
  input  logic        seed_clk,
  input  logic        seed_data,
  output logic [3:0]  lane_clk,
  output logic [15:0] lane_data,

  input  logic        eth_clk,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,

  output logic        sram_clk,
  output logic [18:0] sram_a,
  inout  wire  [35:0] sram_dq,
  output logic [3:0]  sram_bw_n,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld_n,
  output logic        sram_oe_n,
  output logic        sram_cke_n,
  output logic        sram_zz,

  input  logic        board_reset_n,
  output logic [3:0]  led
`ifdef JROI_SIM_BUS
  ,
  input  logic        sim_bus_req,
  input  logic        sim_bus_we,
  input  logic [15:0] sim_bus_addr,
  input  logic [31:0] sim_bus_wdata,
  output logic        sim_bus_ack,
  output logic        sim_bus_err,
  output logic [31:0] sim_bus_rdata
`endif
);
endmodule
