// Lane transmitter: region framing, deadline truncation, 2:1 gearbox and DDR output.
module lane_tx
  import jroi_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk_core,
  input  logic        rst_core,
  input  lane_entry_t in_entry,       // core side of the lane queue
  input  logic        in_valid,
  output logic        in_ready,

  input  logic        clk_lane,       // 100 MHz
  input  logic        clk_fast,       // 200 MHz, same phase as clk_lane
  input  logic        rst_lane,
  input  logic [TIME_BITS-1:0] lane_time, // lane domain timebase

  output logic        pad_clk,
  output logic [3:0]  pad_data,

  output logic [31:0] cnt_regions,     // lane-domain counters
  output logic [31:0] cnt_records,
  output logic [31:0] cnt_long_records,
  output logic [31:0] cnt_truncated,
  output logic [31:0] cnt_dropped
);
endmodule
