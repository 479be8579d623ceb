// Gray-pointer crossing FIFO, reset as a unit from either side.
module cdc_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic             wr_clk,
  input  logic             wr_rst,      // write-domain reset, synchronous to wr_clk
  input  logic [WIDTH-1:0] wr_data,
  input  logic             wr_valid,
  output logic             wr_ready,    // low while the FIFO is full or in reset
  output logic [DEPTH_LOG2:0] wr_level, // occupancy seen from the write side

  input  logic             rd_clk,
  input  logic             rd_rst,      // read-domain reset, synchronous to rd_clk
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid,    // low while the FIFO is empty or in reset
  input  logic             rd_ready,
  output logic [DEPTH_LOG2:0] rd_level,

  output logic             wr_in_reset, // the unit reset is in progress, seen from each side
  output logic             rd_in_reset
);
endmodule
