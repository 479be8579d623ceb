// Crossing FIFO testbench: drifting clocks, resets of each side alone and of both.
`timescale 1ns / 1ps
module tb_cdc_fifo;
  parameter int DEPTH_LOG2 = 4;
  parameter bit REGISTERED_READ = 1'b1;
  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int WIDTH = 32;

  logic wr_clk = 0, rd_clk = 0;
  logic wr_rst = 1, rd_rst = 1;
  logic [WIDTH-1:0] wr_data = '0, rd_data;
  logic wr_valid = 0, wr_ready, rd_valid, rd_ready = 0;
  logic [DEPTH_LOG2:0] wr_level, rd_level;
  logic wr_in_reset, rd_in_reset;

  cdc_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .REGISTERED_READ(REGISTERED_READ)) dut (.*);

  // DRIFTING CLOCKS
  real wr_period = 10.0, rd_period = 12.5;
  real wr_step = 0.013, rd_step = -0.021;

  always begin
    #(wr_period / 2) wr_clk = ~wr_clk;
    if (wr_clk) begin
      wr_period += wr_step;
      if (wr_period > 14.0 || wr_period < 6.0) wr_step = -wr_step;
    end
  end

  always begin
    #(rd_period / 2) rd_clk = ~rd_clk;
    if (rd_clk) begin
      rd_period += rd_step;
      if (rd_period > 16.0 || rd_period < 5.0) rd_step = -rd_step;
    end
  end

  // SCOREBOARD
  logic [WIDTH-1:0] expected [$];
  int errors = 0, reads = 0, writes = 0, flushes = 0;
  int first_cycle_writes = 0, first_cycle_reads = 0;
  logic both_in_reset_q = 0;
  logic wr_in_reset_q = 1, rd_in_reset_q = 1;
  int wr_reset_pulses = 0, rd_reset_pulses = 0, rd_saw_wr_reset = 0, wr_saw_rd_reset = 0;
  logic hold_reads = 0, full_rate = 0;
  int run_length = 0, longest_run = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 20) $display("%0t ERROR %s", $time, message);
  endtask

  // A word can only be lost across a unit reset, and then every word in flight is lost.
  always @(posedge wr_clk or posedge rd_clk) begin
    if (wr_in_reset && rd_in_reset && !both_in_reset_q) begin
      expected.delete();
      flushes++;
    end
    both_in_reset_q <= wr_in_reset && rd_in_reset;
  end

  // WRITER
  always @(posedge wr_clk) begin
    if (wr_in_reset && wr_ready) fail("wr_ready high during reset");
    if (wr_level > DEPTH) fail($sformatf("wr_level %0d above depth", wr_level));
    if (wr_valid && wr_ready) begin
      expected.push_back(wr_data);
      writes++;
      if (wr_in_reset_q) first_cycle_writes++;
      wr_data <= wr_data + 1;
    end
    if (expected.size() > DEPTH) fail($sformatf("%0d words in flight, depth %0d", expected.size(), DEPTH));
    wr_in_reset_q <= wr_in_reset;
    wr_valid <= wr_in_reset || ($urandom_range(0, 99) < 80);
  end

  // READER
  always @(posedge rd_clk) begin
    if (rd_in_reset && rd_valid) fail("rd_valid high during reset");
    if (rd_level > DEPTH) fail($sformatf("rd_level %0d above depth", rd_level));
    if (rd_in_reset_q && !rd_in_reset && rd_ready) first_cycle_reads++;
    if (rd_valid && rd_ready) begin
      reads++;
      if (expected.size() == 0) fail($sformatf("word %0h read but none expected", rd_data));
      else begin
        if (rd_data != expected[0]) fail($sformatf("read %0h, expected %0h", rd_data, expected[0]));
        void'(expected.pop_front());
      end
    end
    if (full_rate) begin
      run_length = (rd_valid && rd_ready) ? run_length + 1 : 0;
      if (run_length > longest_run) longest_run = run_length;
    end
    rd_in_reset_q <= rd_in_reset;
    rd_ready <= rd_in_reset || full_rate || (!hold_reads && $urandom_range(0, 99) < 60);
  end

  // RESET PROPAGATION
  always @(posedge wr_rst) begin
    wr_reset_pulses++;
    fork begin
      fork
        begin wait (rd_in_reset); rd_saw_wr_reset++; end
        #2000;
      join_any
      disable fork;
    end join_none
  end

  always @(posedge rd_rst) begin
    rd_reset_pulses++;
    fork begin
      fork
        begin wait (wr_in_reset); wr_saw_rd_reset++; end
        #2000;
      join_any
      disable fork;
    end join_none
  end

  // STIMULUS
  task automatic pulse_wr(int cycles);
    @(posedge wr_clk) wr_rst <= 1;
    repeat (cycles) @(posedge wr_clk);
    wr_rst <= 0;
  endtask

  task automatic pulse_rd(int cycles);
    @(posedge rd_clk) rd_rst <= 1;
    repeat (cycles) @(posedge rd_clk);
    rd_rst <= 0;
  endtask

  initial begin
    repeat (5) @(posedge wr_clk);
    wr_rst <= 0;
    repeat (3) @(posedge rd_clk);
    rd_rst <= 0;

    for (int round = 0; round < 40; round++) begin
      repeat ($urandom_range(50, 400)) @(posedge wr_clk);
      case (round % 4)
        0: pulse_wr($urandom_range(1, 6));
        1: pulse_rd($urandom_range(1, 6));
        2: fork pulse_wr($urandom_range(1, 30)); pulse_rd($urandom_range(1, 30)); join
        default: begin
          pulse_rd(1);
          repeat ($urandom_range(0, 3)) @(posedge wr_clk);
          pulse_wr(1);
        end
      endcase
    end

    repeat (500) @(posedge wr_clk);
    wait (!wr_in_reset && !rd_in_reset);

    // FULL RATE
    // The reader waits for a full FIFO and then takes a word in every cycle.
    @(posedge rd_clk) hold_reads <= 1;
    wait (rd_level == DEPTH);
    @(posedge rd_clk) full_rate <= 1;
    repeat (2 * DEPTH + 8) @(posedge rd_clk);
    if (longest_run < DEPTH) fail($sformatf("longest run of back-to-back reads %0d, depth %0d", longest_run, DEPTH));
    @(posedge wr_clk) wr_valid <= 0;
    force wr_valid = 0;
    repeat (DEPTH + 200) @(posedge rd_clk);

    if (expected.size() != 0) fail($sformatf("%0d words never read", expected.size()));
    if (reads < 2000) fail($sformatf("only %0d reads", reads));
    if (rd_saw_wr_reset != wr_reset_pulses) fail("a write-side reset did not reach the read side");
    if (wr_saw_rd_reset != rd_reset_pulses) fail("a read-side reset did not reach the write side");
    if (first_cycle_writes == 0) fail("no write in the first cycle after a reset");
    if (first_cycle_reads == 0) fail("no read attempt in the first cycle after a reset");
    $display("tb_cdc_fifo DEPTH %0d REGISTERED_READ %0d: %0d writes, %0d reads, %0d unit resets, %0d first-cycle writes, %0d first-cycle read attempts, %0d back-to-back reads",
             DEPTH, REGISTERED_READ, writes, reads, flushes, first_cycle_writes, first_cycle_reads, longest_run);
    if (errors == 0) $display("TEST tb_cdc_fifo PASS");
    else             $display("TEST tb_cdc_fifo FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("TEST tb_cdc_fifo FAIL (time-out)");
    $finish;
  end
endmodule
