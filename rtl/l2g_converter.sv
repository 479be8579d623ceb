// Local-to-global converter: module and segment tables, eight linear segments per module.
module l2g_converter
  import jroi_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  link_word_t   in_word,
  input  logic         in_valid,
  output logic         in_ready,

  output global_word_t out_word,
  output logic         out_valid,
  input  logic         out_ready,

  // table port, shared by all four converters
  input  logic         tbl_we,
  input  logic         tbl_segment,   // 0 module table (addr[7:0]), 1 segment table (addr[10:0])
  input  logic [10:0]  tbl_addr,
  input  logic [53:0]  tbl_wdata,
  output logic [53:0]  tbl_rdata,     // registered read of tbl_addr, two cycles after the address

  output logic         range_error    // one-cycle pulse: hit dropped, module not in use
);
endmodule
