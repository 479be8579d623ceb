// Clock-present monitor: a divided toggle of the watched clock, sampled in core.
/* verilator lint_off PROCASSINIT */
module clock_monitor #(
  parameter int LOSS_CYCLES = 64,     // core cycles without a toggle edge before the clock is lost
  parameter int PRESENT_EDGES = 8     // edges needed, each within LOSS_CYCLES, to declare it present
) (
  input  logic clk_watched,
  input  logic clk_core,
  input  logic rst_core,
  input  logic restart,               // core domain: forget the clock and wait for fresh edges
  output logic present,
  output logic lost                   // core-domain pulse when a present clock goes away
);
  // WATCHED DOMAIN
  // Bit 2 of a free-running count gives an 80 ns square wave at 100 MHz, slow enough for
  // the 80 MHz core to see every edge.
  logic [2:0] divider = '0;

  always_ff @(posedge clk_watched) divider <= divider + 1'b1;

  // CORE DOMAIN
  logic toggle_sync, toggle_q = 1'b0;
  localparam int IDLE_BITS = $clog2(LOSS_CYCLES + 1);
  localparam int EDGE_BITS = $clog2(PRESENT_EDGES + 1);
  logic [IDLE_BITS-1:0] idle_count = '0;
  logic [EDGE_BITS-1:0] edge_count = '0;

  cdc_sync_bit #(.STAGES(3)) u_sync (.clk(clk_core), .rst(1'b0), .d(divider[2]), .q(toggle_sync));

  always_ff @(posedge clk_core) begin
    lost <= 1'b0;
    toggle_q <= toggle_sync;
    if (rst_core || restart) begin
      idle_count <= '0;
      edge_count <= '0;
      present <= 1'b0;
    end else if (toggle_sync != toggle_q) begin
      idle_count <= '0;
      if (edge_count < EDGE_BITS'(PRESENT_EDGES)) edge_count <= edge_count + 1'b1;
      else present <= 1'b1;
    end else if (idle_count < IDLE_BITS'(LOSS_CYCLES)) begin
      idle_count <= idle_count + 1'b1;
    end else begin
      edge_count <= '0;
      present <= 1'b0;
      lost <= present;
    end
  end
endmodule
/* verilator lint_on PROCASSINIT */
