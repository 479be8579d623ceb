// Checks that port B never reads a column while the cascade still carries a write to it.
`timescale 1ns / 1ps

module tb_read_order #(
  parameter int STAGES = 9,
  parameter int FILED_TO_READ = 7      // least cycles from filed to a read of its column
) (
  input logic              clk,
  input logic              rst,
  input logic              b_valid,
  input logic [1:0]        b_column,
  input logic              filed,
  input logic [1:0]        filed_column,
  input logic [STAGES-1:0] stage_write,
  input logic [1:0]        stage_column [STAGES]
);
  import tb_pkg::*;

  // Cycles from the last cascade write token of a column to the next port B read of it
  longint cycle = 0;
  longint last_write [4] = '{-1, -1, -1, -1};
  longint least_gap = -1;
  longint filed_at [4] = '{-1, -1, -1, -1};
  longint least_filed = -1;
  longint reads_seen = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst !== 1'b0) begin
      last_write = '{-1, -1, -1, -1};
      filed_at = '{-1, -1, -1, -1};
    end else begin
      if (b_valid === 1'b1 && filed_at[b_column] >= 0) begin
        if (cycle - filed_at[b_column] < FILED_TO_READ)
          tb_error($sformatf("%m: port B reads column %0d %0d cycles after its filed pulse, %0d at least",
                             b_column, cycle - filed_at[b_column], FILED_TO_READ));
        if (least_filed < 0 || cycle - filed_at[b_column] < least_filed)
          least_filed = cycle - filed_at[b_column];
        filed_at[b_column] = -1;
      end
      if (filed === 1'b1)
        filed_at[filed_column] = cycle;
      if (b_valid === 1'b1) begin
        for (int stage = 0; stage < STAGES; stage++)
          if (stage_write[stage] === 1'b1 && stage_column[stage] == b_column)
            tb_error($sformatf("%m: port B reads column %0d while cascade stage %0d holds a write of it",
                               b_column, stage));
        if (last_write[b_column] >= 0) begin
          if (least_gap < 0 || cycle - last_write[b_column] < least_gap)
            least_gap = cycle - last_write[b_column];
          last_write[b_column] = -1;
        end
        reads_seen++;
      end
      for (int stage = 0; stage < STAGES; stage++)
        if (stage_write[stage] === 1'b1)
          last_write[stage_column[stage]] = cycle;
    end
  end

  final
    if (least_gap >= 0)
      $display("REPORT read order %m: %0d reads, least %0d cycles from a column's last write token and %0d from its filed pulse to its next read",
               reads_seen, least_gap, least_filed);

endmodule

bind layer_store tb_read_order #(.STAGES(TOKEN_STAGES)) read_order (
  .clk, .rst, .b_valid, .b_column({b_half, b_addr[ADDR_BITS-1]}),
  .filed, .filed_column(filed_event[1:0]),
  .stage_write({token[8].write, token[7].write, token[6].write, token[5].write, token[4].write,
                token[3].write, token[2].write, token[1].write, token[0].write}),
  .stage_column('{{token[0].half, token[0].addr[ADDR_BITS-1]}, {token[1].half, token[1].addr[ADDR_BITS-1]},
                  {token[2].half, token[2].addr[ADDR_BITS-1]}, {token[3].half, token[3].addr[ADDR_BITS-1]},
                  {token[4].half, token[4].addr[ADDR_BITS-1]}, {token[5].half, token[5].addr[ADDR_BITS-1]},
                  {token[6].half, token[6].addr[ADDR_BITS-1]}, {token[7].half, token[7].addr[ADDR_BITS-1]},
                  {token[8].half, token[8].addr[ADDR_BITS-1]}})
);
