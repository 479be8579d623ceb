// SRAM controller alone, with reads and writes alternating at one idle cycle, at one pad corner.
`timescale 1ns / 1ps
module tb_sram_turn #(
  parameter real BOARD_DELAY = 3.0,     // clock, control and write data, FPGA clock to pad and trace
  parameter real DRIVE_ON_NS = 3.0,     // data output enable at the SRAM pins, fastest
  parameter real DRIVE_OFF_NS = 5.0,    // data output disable at the SRAM pins, slowest
  parameter int  PAIRS = 40
);

  // CLOCKS
  // Rising clk_fast edges on those of clk_lane, as from the main PLL.
  logic clk_lane = 0, clk_fast = 0, rst = 1;

  initial begin
    #1.7;
    forever #5.0 clk_lane = ~clk_lane;
  end

  initial begin
    #4.2;
    forever #2.5 clk_fast = ~clk_fast;
  end

  // DUT
  logic        cmd_valid = 0, cmd_write = 0;
  logic [18:0] cmd_address = '0;
  logic [35:0] cmd_data = '0;
  logic        write_ready, read_ready, read_valid;
  logic [35:0] read_data;
  logic        sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n, sram_cke_n, sram_zz;
  logic [18:0] sram_a;
  logic [3:0]  sram_bw_n;
  wire  [35:0] sram_dq;

  sram_ctrl dut (
    .clk(clk_lane), .clk_fast, .rst, .cmd_valid, .cmd_write, .cmd_address, .cmd_data,
    .write_ready, .read_ready, .read_valid, .read_data, .sram_clk, .sram_a, .sram_dq,
    .sram_bw_n, .sram_ce_n, .sram_we_n, .sram_adv_ld_n, .sram_oe_n, .sram_cke_n, .sram_zz
  );

  // BOARD
  // A transport delay, because the pins change every 5 ns.
  wire  [29:0] pins = {sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n, sram_cke_n,
                       sram_zz, sram_a, sram_bw_n};
  logic [29:0] board = '0;
  logic        board_clk, board_ce_n, board_we_n, board_adv_ld_n, board_oe_n, board_cke_n, board_zz;
  logic [18:0] board_a;
  logic [3:0]  board_bw_n;

  always @(pins) board <= #(BOARD_DELAY) pins;
  assign {board_clk, board_ce_n, board_we_n, board_adv_ld_n, board_oe_n, board_cke_n, board_zz,
          board_a, board_bw_n} = board;

  // The FPGA's drive reaches the SRAM at the fastest enable and the slowest disable.
  wire  fpga_release = dut.dq_release[0];
  logic fpga_drive = 1'b0;

  always @(fpga_release)
    if (fpga_release) fpga_drive <= #(DRIVE_OFF_NS) 1'b0;
    else              fpga_drive <= #(DRIVE_ON_NS) 1'b1;

  tb_sram #(.WRITE_DELAY_NS(BOARD_DELAY)) sram (
    .clk(board_clk), .address(board_a), .dq(sram_dq), .bw_n(board_bw_n), .ce_n(board_ce_n),
    .we_n(board_we_n), .adv_ld_n(board_adv_ld_n), .oe_n(board_oe_n), .cke_n(board_cke_n),
    .zz(board_zz), .host_drive(fpga_drive)
  );

  // TURNAROUND GAPS
  // Idle time on dq from the last drive of one side to the first drive of the other
  realtime host_off_at = -1.0e9, sram_off_at = -1.0e9;
  realtime write_read_gap = 1.0e9, read_write_gap = 1.0e9;
  int      write_read_turns = 0, read_write_turns = 0;

  always @(negedge fpga_drive) host_off_at = $realtime;
  always @(negedge sram.own_drive) sram_off_at = $realtime;

  always @(posedge sram.own_drive)
    if (host_off_at > 0.0) begin
      write_read_turns++;
      if ($realtime - host_off_at < write_read_gap) write_read_gap = $realtime - host_off_at;
      host_off_at = -1.0e9;
    end

  always @(posedge fpga_drive)
    if (sram_off_at > 0.0) begin
      read_write_turns++;
      if ($realtime - sram_off_at < read_write_gap) read_write_gap = $realtime - sram_off_at;
      sram_off_at = -1.0e9;
    end

  // CHECK
  int errors = 0;
  int words_read = 0;
  logic [35:0] expected [$];

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("%0t ERROR %s", $time, message);
  endtask

  always @(negedge clk_lane)
    if (read_valid) begin
      words_read++;
      if (expected.size() == 0) fail("read data with no read outstanding");
      else if (read_data !== expected[0]) fail($sformatf("read %h, expected %h", read_data, expected[0]));
      if (expected.size() != 0) void'(expected.pop_front());
    end

  // STIMULUS
  // Commands change on the falling lane edge. A change of direction is refused for one
  // cycle, so every command below follows the last one after exactly one idle cycle.
  task automatic issue(input bit write, input logic [18:0] address, input logic [35:0] data);
    cmd_valid = 1'b1;
    cmd_write = write;
    cmd_address = address;
    cmd_data = data;
    forever begin
      #0.1;
      if (dut.accept) break;
      @(negedge clk_lane);
    end
    if (!write) expected.push_back(data);
    @(negedge clk_lane);
    cmd_valid = 1'b0;
  endtask

  initial begin
    logic [35:0] word;

    repeat (10) @(posedge clk_lane);
    @(negedge clk_lane);
    rst = 1'b0;
    repeat (12) @(negedge clk_lane);

    for (int pair = 0; pair < PAIRS; pair++) begin
      word = {$urandom, 4'(pair)};
      issue(1'b1, 19'(pair), word);
      issue(1'b0, 19'(pair), word);
    end

    repeat (20) @(negedge clk_lane);
    if (expected.size() != 0) fail($sformatf("%0d reads not answered", expected.size()));
    if (sram.errors != 0) fail($sformatf("%0d SRAM model errors", sram.errors));
    if (write_read_turns == 0 || read_write_turns == 0) fail("no turnaround of each kind on dq");
    $display("tb_sram_turn BOARD_DELAY %.1f: %0d writes, %0d reads, turnarounds write to read %0d, shortest %.2f ns, read to write %0d, shortest %.2f ns",
             BOARD_DELAY, sram.writes, words_read, write_read_turns, write_read_gap,
             read_write_turns, read_write_gap);
    if (errors == 0) $display("TEST tb_sram_turn PASS");
    else             $display("TEST tb_sram_turn FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #1ms;
    $display("TEST tb_sram_turn FAIL (time-out)");
    $finish;
  end

endmodule
