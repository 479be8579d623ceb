// Four-state run: board reset, then idle words on every link, with no unknown output after reset.
`timescale 1ns / 1ps

module tb_idle;

  localparam real RESET_NS = 1000.0;
  localparam real RESET_SETTLE_NS = 4000.0;
  localparam real IDLE_NS = 500.0;

  // PINS
  logic        clk_machine = 1'b0;
  wire  [3:0]  hit_clk;
  wire  [11:0] hit_data;
  wire         seed_clk;
  wire         seed_data;
  wire  [3:0]  lane_clk;
  wire  [15:0] lane_data;
  logic        eth_clk = 1'b0;
  logic        rgmii_rxc = 1'b0;
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd = 4'h0;
  wire         rgmii_txc;
  wire         rgmii_tx_ctl;
  wire  [3:0]  rgmii_txd;
  wire         phy_mdc;
  wire         phy_mdio;
  wire         phy_reset_n;
  wire         sram_clk;
  wire  [18:0] sram_a;
  wire  [35:0] sram_dq;
  wire  [3:0]  sram_bw_n;
  wire         sram_ce_n;
  wire         sram_we_n;
  wire         sram_adv_ld_n;
  wire         sram_oe_n;
  wire         sram_cke_n;
  wire         sram_zz;
  logic        board_reset_n = 1'b0;
  wire  [3:0]  led;

  pullup (phy_mdio);

  jroi_top dut (
    .clk_machine(clk_machine), .hit_clk(hit_clk), .hit_data(hit_data), .seed_clk(seed_clk),
    .seed_data(seed_data), .lane_clk(lane_clk), .lane_data(lane_data),
    .eth_clk(eth_clk), .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl),
    .rgmii_rxd(rgmii_rxd), .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_txd(rgmii_txd), .phy_mdc(phy_mdc), .phy_mdio(phy_mdio), .phy_reset_n(phy_reset_n),
    .sram_clk(sram_clk), .sram_a(sram_a), .sram_dq(sram_dq), .sram_bw_n(sram_bw_n),
    .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_adv_ld_n(sram_adv_ld_n),
    .sram_oe_n(sram_oe_n), .sram_cke_n(sram_cke_n), .sram_zz(sram_zz),
    .board_reset_n(board_reset_n), .led(led)
  );

  // CLOCKS
  always #12.5 clk_machine = ~clk_machine;
  always #4.0 eth_clk = ~eth_clk;
  always #4.0 rgmii_rxc = ~rgmii_rxc;

  // IDLE LINKS
  tb_link_tx #(.PPM(250.0), .WANDER_PPM(80.0), .WANDER_NS(37000.0), .START_NS(0.37))
    link0_tx (.clk(hit_clk[0]), .data(hit_data[2:0]));
  tb_link_tx #(.PPM(-180.0), .WANDER_PPM(60.0), .WANDER_NS(53000.0), .START_NS(1.11),
               .LEAD_BITS(3))
    link1_tx (.clk(hit_clk[1]), .data(hit_data[5:3]));
  tb_link_tx #(.PPM(320.0), .WANDER_PPM(100.0), .WANDER_NS(71000.0), .START_NS(2.03),
               .LEAD_BITS(5))
    link2_tx (.clk(hit_clk[2]), .data(hit_data[8:6]));
  tb_link_tx #(.PPM(-290.0), .WANDER_PPM(70.0), .WANDER_NS(29000.0), .START_NS(0.61),
               .LEAD_BITS(6))
    link3_tx (.clk(hit_clk[3]), .data(hit_data[11:9]));
  tb_link_tx #(.PAIRS(1), .SYMBOL_BITS(16), .IDLE_VALUE(64'h0F53), .IDLE_SYMBOLS(1),
               .PPM(140.0), .WANDER_PPM(50.0), .WANDER_NS(43000.0), .START_NS(0.83),
               .LEAD_BITS(7))
    seed_tx (.clk(seed_clk), .data(seed_data));

  // UNKNOWN OUTPUTS
  integer errors = 0;
  integer changes = 0;
  reg armed = 1'b0;

  task check_outputs;
    begin
      if ($isunknown({lane_clk, lane_data, led, phy_reset_n})) begin
        errors = errors + 1;
        if (errors <= 20)
          $display("ERROR %0.1f ns: lane_clk %b lane_data %b led %b phy_reset_n %b", $realtime,
                   lane_clk, lane_data, led, phy_reset_n);
      end
    end
  endtask

  always @(lane_clk or lane_data or led or phy_reset_n)
    if (armed) begin
      changes = changes + 1;
      check_outputs;
    end

  initial begin
    #(RESET_NS);
    board_reset_n = 1'b1;
    #(RESET_SETTLE_NS);
    armed = 1'b1;
    check_outputs;
    #(IDLE_NS);
    $display("NOTE  %0d output changes checked, led %b", changes, led);
    if (errors == 0)
      $display("IDLE PASS");
    else
      $display("IDLE FAIL %0d errors", errors);
    $finish;
  end

endmodule
