// Pipelined 512Kx36 synchronous SRAM with no bus turnaround, functional model for the spy tests.
`timescale 1ns / 1ps

module tb_sram #(
  parameter real CLOCK_TO_OUT_NS = 2.6
) (
  input  logic        clk,
  input  logic [18:0] address,
  inout  wire  [35:0] dq,
  input  logic [3:0]  bw_n,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        adv_ld_n,
  input  logic        oe_n,
  input  logic        cke_n,
  input  logic        zz
);

  // Words never written read as unknown, so the spy check sees a read of an empty location.
  logic [35:0] memory [int];

  // PIPELINE
  // Write data and read data both follow their address by two clocks. A burst continues
  // from the last address with adv_ld_n high.
  typedef struct packed {
    logic        active;
    logic        write;
    logic [18:0] address;
    logic [3:0]  bw_n;
  } operation_t;

  operation_t  stage [2];
  logic [18:0] burst_address;
  logic        burst_write;
  logic [35:0] read_data;
  logic        drive;

  initial begin
    stage[0] = '0;
    stage[1] = '0;
    drive = 1'b0;
  end

  function automatic logic [35:0] merge(input logic [35:0] old, input logic [35:0] data,
                                        input logic [3:0] bw_n);
    logic [35:0] word;
    word = old;
    for (int b = 0; b < 4; b++)
      if (!bw_n[b])
        word[9 * b +: 9] = data[9 * b +: 9];
    return word;
  endfunction

  always @(posedge clk) begin
    operation_t next;
    if (!cke_n && !zz) begin
      if (stage[1].active && stage[1].write)
        memory[int'(stage[1].address)] = merge(memory.exists(int'(stage[1].address)) ?
                                               memory[int'(stage[1].address)] : 'x,
                                               dq, stage[1].bw_n);

      next = '0;
      if (!adv_ld_n && !ce_n) begin
        next.active = 1'b1;
        next.write = !we_n;
        next.address = address;
        burst_address = address;
        burst_write = !we_n;
      end else if (adv_ld_n && stage[0].active) begin
        burst_address = burst_address + 1'b1;
        next.active = 1'b1;
        next.write = burst_write;
        next.address = burst_address;
      end
      next.bw_n = bw_n;

      drive <= #(CLOCK_TO_OUT_NS) stage[0].active && !stage[0].write;
      if (stage[0].active && !stage[0].write)
        read_data <= #(CLOCK_TO_OUT_NS) memory.exists(int'(stage[0].address)) ?
                     memory[int'(stage[0].address)] : 'x;

      stage[1] = stage[0];
      stage[0] = next;
    end
  end

  assign dq = (drive && !oe_n) ? read_data : 'z;

endmodule
