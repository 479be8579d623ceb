// Seed link receiver: seed PLL, 1:2 gearing and 2:4 gearbox, symbol alignment, records into core.
module seed_rx
  import jroi_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core,

  input  logic        pad_clk,       // 200 MHz forwarded clock on the GPLL input pin
  input  logic        pad_data,

  input  logic [TIME_BITS-1:0] lane_time_gray, // lane timebase, gray coded, lane domain
  input  logic        link_reset_req, // core-domain pulse

  // one ordered stream of seeds and slot markers, core domain
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_is_marker,  // 1: slot marker, out_slot_event is valid
  output logic [EVENT_BITS-1:0] out_slot_event,
  output seed_t       out_seed,       // event number already extended from the slot

  output logic        link_up,
  output logic        clock_present,
  output logic        pll_lock,
  output logic [31:0] cnt_seeds,
  output logic [31:0] cnt_parity_errors,
  output logic [31:0] cnt_marker_errors,
  output logic [31:0] cnt_framing_losses,
  output logic [31:0] cnt_clock_losses
);
endmodule
