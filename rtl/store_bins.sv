// Bin slots of one layer: four slots, each two blocks wide and two columns deep.
module store_bins
  import jroi_pkg::*;
(
  input  logic        clk,

  // port A, one per slot and deep half
  input  logic        a_ce   [NUM_SLOTS][2],
  input  logic        a_we   [NUM_SLOTS][2],
  input  logic [9:0]  a_addr [NUM_SLOTS][2],
  input  logic [35:0] a_data [NUM_SLOTS][2],
  output logic [35:0] a_q    [NUM_SLOTS][2],

  // port B, one bin of every slot at once
  input  logic        b_ce   [2],
  input  logic [9:0]  b_addr,
  output logic [35:0] b_q    [NUM_SLOTS][2]
);

  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_slot
    for (genvar half = 0; half < 2; half++) begin : g_half
      for (genvar part = 0; part < 2; part++) begin : g_part
        store_block #(
          .WRITEMODE_A("READBEFOREWRITE")
        ) u_block (
          .clk,
          .a_ce   (a_ce[slot][half]),
          .a_we   (a_we[slot][half]),
          .a_addr (a_addr[slot][half]),
          .a_data (a_data[slot][half][18*part +: 18]),
          .a_q    (a_q[slot][half][18*part +: 18]),
          .b_ce   (b_ce[half]),
          .b_addr (b_addr),
          .b_q    (b_q[slot][half][18*part +: 18])
        );
      end
    end
  end

endmodule
