// Pipelined 512Kx36 synchronous SRAM with no bus turnaround, functional model for the spy tests.
`timescale 1ns / 1ps

module tb_sram #(
  // The read figures are taken at the FPGA pins: tKHQV plus the trace back plus the input
  // register's setup, and tKHQX plus the trace less the input register's hold
  // (doc/io_timing.rst), so the data are unknown wherever the FPGA must not sample them.
  parameter real CLOCK_TO_OUT_NS = 6.0,   // read data valid after the clock
  parameter real OUTPUT_HOLD_NS = 0.5,    // read data of the last cycle held after the clock
  parameter real WRITE_DELAY_NS = 0.0,    // write data from the FPGA pins, as the clock has had
  parameter real SETUP_NS = 1.4,          // address, control and write data before the clock
  parameter real HOLD_NS = 0.4,           // and after it
  parameter int  ZZ_RECOVERY = 2          // cycles after ZZ falls before the next access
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
  input  logic        zz,
  input  logic        host_drive          // the controller's dq output enable, for the contention check
);

  int errors = 0;
  int writes = 0;
  int reads = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("%0t ERROR tb_sram: %s", $time, message);
  endtask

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
  int          awake_cycles;

  initial begin
    stage[0] = '0;
    stage[1] = '0;
    drive = 1'b0;
    burst_address = '0;
    burst_write = 1'b0;
    awake_cycles = ZZ_RECOVERY;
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

  // SETUP AND HOLD
  // Each input group remembers when it last changed. A change closer to a rising edge than
  // the setup or hold time is an error, and so is an unknown control level at an edge.
  realtime last_edge = -100.0, last_control = -100.0, last_data = -100.0;
  logic    data_due;                // write data are sampled at the coming edge
  logic    data_taken;              // write data were sampled at the last edge

  always @(address, bw_n, ce_n, we_n, adv_ld_n, cke_n) begin
    if ($realtime - last_edge < HOLD_NS && $realtime > HOLD_NS && !zz)
      fail($sformatf("control changed %.2f ns after the clock", $realtime - last_edge));
    last_control = $realtime;
  end

  // The write data take the same delay from the FPGA pins as the clock and control, which
  // the testbench has added before the ports.
  logic [35:0] write_dq = '0;

  always @(dq) write_dq <= #(WRITE_DELAY_NS) dq;

  always @(write_dq) begin
    if (data_taken && $realtime - last_edge < HOLD_NS)
      fail($sformatf("write data changed %.2f ns after the clock", $realtime - last_edge));
    last_data = $realtime;
  end

  always @(posedge clk) begin
    if (!zz && $realtime > SETUP_NS) begin
      if ($realtime - last_control < SETUP_NS)
        fail($sformatf("control changed %.2f ns before the clock", $realtime - last_control));
      if ($isunknown({ce_n, cke_n, adv_ld_n}) || (!ce_n && $isunknown({we_n, address, bw_n})))
        fail("unknown control level at the clock");
      if (data_due && $realtime - last_data < SETUP_NS)
        fail($sformatf("write data changed %.2f ns before the clock", $realtime - last_data));
    end
  end

  // CONTENTION
  // The bus is shared when the controller and this model drive dq at the same time.
  wire own_drive = drive && !oe_n;

  always @(own_drive, host_drive)
    if (own_drive && host_drive === 1'b1)
      fail("bus contention on dq");

  // ACCESS
  always @(posedge clk) begin
    operation_t next;
    last_edge = $realtime;
    data_taken = 1'b0;

    if (zz) begin
      awake_cycles = 0;
    end else if (!cke_n) begin
      if (awake_cycles < ZZ_RECOVERY) awake_cycles++;

      if (stage[1].active && stage[1].write) begin
        data_taken = 1'b1;
        if (own_drive) fail("write data sampled while the SRAM drives dq");
        if ($isunknown(write_dq)) fail("write data unknown");
        memory[int'(stage[1].address)] = merge(memory.exists(int'(stage[1].address)) ?
                                               memory[int'(stage[1].address)] : 'x,
                                               write_dq, stage[1].bw_n);
        writes++;
      end

      next = '0;
      if (!adv_ld_n && !ce_n) begin
        if (awake_cycles < ZZ_RECOVERY) fail("access before the sleep recovery time");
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

      // The outputs turn on and turn to unknown after the output hold, and turn off or
      // carry the new word after the clock-to-output time.
      if (stage[0].active && !stage[0].write) begin
        reads++;
        drive <= #(OUTPUT_HOLD_NS) 1'b1;
        read_data <= #(OUTPUT_HOLD_NS) 'x;
        read_data <= #(CLOCK_TO_OUT_NS) memory.exists(int'(stage[0].address)) ?
                     memory[int'(stage[0].address)] : 'x;
      end else begin
        if (drive) read_data <= #(OUTPUT_HOLD_NS) 'x;
        drive <= #(CLOCK_TO_OUT_NS) 1'b0;
      end

      stage[1] = stage[0];
      stage[0] = next;
    end
    data_due = stage[1].active && stage[1].write;
  end

  always @(posedge zz) if (stage[0].active || stage[1].active) fail("sleep with an access in flight");

  assign dq = own_drive ? read_data : 'z;

endmodule
