// Main PLL and the reset synchronizer of every domain.
/* verilator lint_off PROCASSINIT */
module jroi_clocks (
  input  logic clk_machine,       // 40 MHz from the LLC_GPLL0T input
  input  logic board_reset_n,     // asynchronous, active low
  input  logic eth_osc,           // 125 MHz local oscillator

  input  logic reset_core_req,    // host requests, any domain, held while the reset is wanted
  input  logic reset_lane_req,
  input  logic reset_fast_req,
  input  logic reset_eth_req,

  output logic clk_eth,           // eth_osc on a global
  output logic clk_core,          // 80 MHz, CLKOP and feedback
  output logic clk_lane,          // 100 MHz, CLKOS
  output logic clk_fast,          // 200 MHz, CLKOS2, rising edges on those of clk_lane
  output logic clk_fast90,        // 200 MHz, CLKOS3, 1.25 ns after clk_fast
  output logic pll_lock,          // asynchronous

  output logic rst_core,          // synchronous release in each domain
  output logic rst_lane,
  output logic rst_fast,
  output logic rst_eth
);
  // MAIN PLL
  logic pll_core, pll_lane, pll_fast, pll_fast90;

  // VCO 800 MHz from a 40 MHz reference: CLKOP /10, CLKOS /8, CLKOS2 /4, CLKOS3 /4.
  // CPHASE is DIV-1 for zero phase. CLKOS3 adds one VCO cycle, 90 degrees at 200 MHz.
  (* BEL = "X2/Y94/EHXPLL_LL" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(10), .CLKOP_CPHASE(9), .CLKOP_FPHASE(0), .CLKOP_ENABLE("ENABLED"),
    .CLKOS_DIV(8), .CLKOS_CPHASE(7), .CLKOS_FPHASE(0), .CLKOS_ENABLE("ENABLED"),
    .CLKOS2_DIV(4), .CLKOS2_CPHASE(3), .CLKOS2_FPHASE(0), .CLKOS2_ENABLE("ENABLED"),
    .CLKOS3_DIV(4), .CLKOS3_CPHASE(4), .CLKOS3_FPHASE(0), .CLKOS3_ENABLE("ENABLED")
  ) u_pll (
    .CLKI(clk_machine), .CLKFB(pll_core), .RST(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_core), .CLKOS(pll_lane), .CLKOS2(pll_fast), .CLKOS3(pll_fast90),
    .LOCK(pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // GLOBAL BUFFERS
  // Every clock gets its own DCCA, because nextpnr's own promotion routes the clocks that
  // also feed block RAM or multipliers only on globals 0 to 7 and silently leaves them
  // unrouted once other clocks have taken those. The three block RAM clocks (core, lane and
  // eth) have their buffers here, because nextpnr hands out globals to this group of DCCAs
  // before those of the link receivers and the top level.
  DCCA u_dcc_eth    (.CLKI(eth_osc),    .CE(1'b1), .CLKO(clk_eth));
  DCCA u_dcc_core   (.CLKI(pll_core),   .CE(1'b1), .CLKO(clk_core));
  DCCA u_dcc_lane   (.CLKI(pll_lane),   .CE(1'b1), .CLKO(clk_lane));
  DCCA u_dcc_fast   (.CLKI(pll_fast),   .CE(1'b1), .CLKO(clk_fast));
  DCCA u_dcc_fast90 (.CLKI(pll_fast90), .CE(1'b1), .CLKO(clk_fast90));

  // DOMAIN RESETS
  // The eth domain runs from its own oscillator and ignores the PLL lock, so the host port
  // keeps answering while the PLL is out.
  logic board_reset;
  assign board_reset = ~board_reset_n;

  cdc_sync_reset u_rst_core (.clk(clk_core), .rst_in(board_reset | ~pll_lock | reset_core_req), .rst_out(rst_core));
  cdc_sync_reset u_rst_lane (.clk(clk_lane), .rst_in(board_reset | ~pll_lock | reset_lane_req), .rst_out(rst_lane));
  cdc_sync_reset u_rst_fast (.clk(clk_fast), .rst_in(board_reset | ~pll_lock | reset_fast_req), .rst_out(rst_fast));
  cdc_sync_reset u_rst_eth  (.clk(clk_eth),  .rst_in(board_reset | reset_eth_req),               .rst_out(rst_eth));
endmodule
/* verilator lint_on PROCASSINIT */
