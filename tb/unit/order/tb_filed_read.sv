// Monitor of the delay from a layer's filed pulse to the first port B read of its column.
`timescale 1ns / 1ps
module tb_filed_read #(
  parameter int LEAST = 7               // least delay that the specification states
) (
  input logic        clk,
  input logic        rst,
  input logic        filed,
  input logic [11:0] filed_event,
  input logic        b_valid,
  input logic [1:0]  b_column
);
  longint cycle = 0;
  longint filed_cycle [4] = '{-1, -1, -1, -1};
  longint least_gap = -1;
  int     first_reads = 0;
  int     short_reads = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst !== 1'b0) begin
      filed_cycle = '{-1, -1, -1, -1};
    end else begin
      if (b_valid === 1'b1 && filed_cycle[b_column] >= 0) begin
        if (least_gap < 0 || cycle - filed_cycle[b_column] < least_gap)
          least_gap = cycle - filed_cycle[b_column];
        if (cycle - filed_cycle[b_column] < LEAST) begin
          short_reads++;
          if (short_reads <= 5)
            $display("FILED_READ ERROR %m: column %0d read %0d cycles after its filed pulse, below %0d",
                     b_column, cycle - filed_cycle[b_column], LEAST);
        end
        filed_cycle[b_column] = -1;
        first_reads++;
      end
      if (filed === 1'b1)
        filed_cycle[filed_event[1:0]] = cycle;
    end
  end

  final
    $display("FILED_READ %m: %0d first reads, least %0d cycles from filed, %0d below %0d",
             first_reads, least_gap, short_reads, LEAST);
endmodule

bind layer_store tb_filed_read filed_read (
  .clk, .rst, .filed, .filed_event, .b_valid, .b_column({b_half, b_addr[ADDR_BITS-1]})
);
