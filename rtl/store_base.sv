// Bin-base table of one layer, 512 entries of 45 bits in three blocks.
module store_base
  import jroi_pkg::*;
(
  input  logic        clk,

  input  logic        a_ce,
  input  logic        a_we,
  input  logic [8:0]  a_addr,
  input  bin_base_t   a_data,
  output bin_base_t   a_q,

  input  logic        b_ce,
  input  logic [8:0]  b_addr,
  output bin_base_t   b_q
);

  logic [53:0] a_wide;
  logic [53:0] a_q_wide;
  logic [53:0] b_q_wide;

  assign a_wide = {9'b0, a_data};
  assign a_q = a_q_wide[44:0];
  assign b_q = b_q_wide[44:0];

  for (genvar part = 0; part < 3; part++) begin : g_part
    store_block #(
      .WRITEMODE_A("NORMAL")
    ) u_block (
      .clk,
      .a_ce   (a_ce),
      .a_we   (a_we),
      .a_addr ({1'b0, a_addr}),
      .a_data (a_wide[18*part +: 18]),
      .a_q    (a_q_wide[18*part +: 18]),
      .b_ce   (b_ce),
      .b_addr ({1'b0, b_addr}),
      .b_q    (b_q_wide[18*part +: 18])
    );
  end

endmodule
