// Hit link receiver: edge clock, 1:4 gearing, word alignment, framing and crossing into core.
module hit_link_rx
  import jroi_pkg::*;
#(
  parameter int LINK = 0,
  parameter int ECLK_INDEX = 0       // ECLKSYNC and CLKDIVF index on this side of the die
) (
  input  logic       clk_core,
  input  logic       rst_core,

  input  logic       pad_clk,        // 200 MHz forwarded clock, straight from the input buffer
  input  logic [2:0] pad_data,

  input  logic       link_reset_req, // core-domain pulse: reset this link alone (host)
  input  logic       accept,         // core accepts events; while low whole events are skipped

  output link_word_t out_word,
  output logic       out_valid,
  input  logic       out_ready,

  output logic       link_up,        // core domain: clock present, locked, FIFO out of reset
  output logic       clock_present,  // core domain
  output logic [2:0] bit_offset,     // core domain, for the status register

  output logic [31:0] cnt_hits,      // core-domain counters
  output logic [31:0] cnt_crc_errors,
  output logic [31:0] cnt_framing_losses,
  output logic [31:0] cnt_clock_losses,
  output logic [31:0] cnt_events_skipped
);
endmodule
