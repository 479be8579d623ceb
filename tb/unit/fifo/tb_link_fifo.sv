// Self-checking unit testbench of the link FIFO on two unrelated, drifting clocks.
`timescale 1ns / 1ps

module tb_link_fifo #(
  parameter int RANDOM_WORDS = 60000
);
  localparam int WIDTH = 26;
  localparam int DEPTH_LOG2 = 9;
  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int CROSS_DEPTH = 16;
  localparam int PORT_EDGES = 3;       // core edges from the write edge to the word at the port
  localparam int RESET_REACH = 10;     // cycles of the other side for a reset to arrive

  // CLOCKS
  // Each period wanders by up to half a percent around its base, so the phase between the
  // sides keeps sliding.
  logic wr_clk = 1'b0, rd_clk = 1'b0;
  real  wr_base = 10.0, rd_base = 12.5;
  real  wr_period, rd_period;
  real  wr_step, rd_step;

  initial begin
    void'($value$plusargs("wr_period=%f", wr_base));
    void'($value$plusargs("rd_period=%f", rd_base));
    wr_period = wr_base;
    rd_period = rd_base;
    wr_step = wr_base * 2.0e-5;
    rd_step = -rd_base * 3.0e-5;
  end

  always begin
    #(wr_period / 2) wr_clk = !wr_clk;
    if (wr_clk) begin
      wr_period += wr_step;
      if (wr_period > wr_base * 1.005 || wr_period < wr_base * 0.995) wr_step = -wr_step;
    end
  end

  always begin
    #(rd_period / 2) rd_clk = !rd_clk;
    if (rd_clk) begin
      rd_period += rd_step;
      if (rd_period > rd_base * 1.005 || rd_period < rd_base * 0.995) rd_step = -rd_step;
    end
  end

  // DUT
  logic                wr_rst = 1'b1, rd_rst = 1'b1;
  logic [WIDTH-1:0]    wr_data = '0;
  logic                wr_valid = 1'b0;
  logic [DEPTH_LOG2:0] wr_level;
  logic                wr_in_reset;
  logic [WIDTH-1:0]    rd_data;
  logic                rd_valid;
  logic                rd_ready = 1'b0;
  logic                rd_in_reset;

  link_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (.*);

  // ERRORS AND RESULTS
  string prefix = "link";
  int    errors = 0;

  // A check made once per test always prints, however many per-cycle errors came before.
  task automatic error(string text, bit once = 1'b0);
    errors++;
    if (errors <= 40 || once)
      $display("  error at %.1f ns: %s", $realtime, text);
  endtask

  `include "unit_report.svh"

  // REFERENCE QUEUE
  // Every word written while the write side is out of reset is read once, in order, unless
  // a unit reset empties the FIFO first, which takes every word in flight.
  logic [WIDTH-1:0] expected [$];
  logic both_in_reset_q = 1'b0;
  int   flushes = 0, flushes_with_ram = 0;
  int   words_written = 0, words_read = 0, words_flushed = 0;

  always @(posedge wr_clk or posedge rd_clk) begin
    if (wr_in_reset && rd_in_reset && !both_in_reset_q) begin
      flushes++;
      words_flushed += expected.size();
      if (expected.size() > CROSS_DEPTH + 2) flushes_with_ram++;
      expected.delete();
    end
    both_in_reset_q <= wr_in_reset && rd_in_reset;
  end

  // WRITER
  // Like the link receiver, the writer sends at most every other link cycle (a 24-bit word
  // on three pairs) and keeps a few words free by the level it sees. It offers words during
  // a reset as well, so that one falls in the first cycle after it.
  int   write_percent = 50;
  bit   write_hold = 1'b0;
  bit   write_single = 1'b0;       // offer one word in the next cycle, whatever the hold
  int   sequence_number = 0;
  logic wr_in_reset_q = 1'b1;
  int   first_cycle_writes = 0;
  realtime last_write_time;

  // Port latency probe, shared with the reader
  int      rd_edges = 0;
  realtime last_rd_edge_time = 0.0;
  bit      probe_armed = 1'b0;
  bit      probe_ambiguous;
  int      probe_edges_at_write;
  int      probe_result = -1;

  // The level may lag the words held, but by no more than the crossing FIFO covers, or a
  // receiver that stops at DEPTH - 2 could overrun it.
  int level_lag_most = 0;

  always @(posedge wr_clk) begin
    bit taken;
    if (!wr_in_reset && expected.size() - int'(wr_level) > level_lag_most)
      level_lag_most = expected.size() - int'(wr_level);
    if (!wr_in_reset && expected.size() - int'(wr_level) > CROSS_DEPTH)
      error($sformatf("wr_level %0d with %0d words in flight", wr_level, expected.size()));
    taken = wr_valid && !wr_in_reset;
    if (taken) begin
      expected.push_back(wr_data);
      words_written++;
      if (wr_in_reset_q) first_cycle_writes++;
      last_write_time = $realtime;
      sequence_number++;
      if (probe_armed) begin
        probe_edges_at_write = rd_edges;
        probe_ambiguous = $realtime - last_rd_edge_time < 0.010;
      end
    end
    if (wr_level > DEPTH + CROSS_DEPTH)
      error($sformatf("wr_level %0d", wr_level));
    wr_in_reset_q <= wr_in_reset;

    wr_valid <= write_single || (!write_hold && !wr_valid && int'(wr_level) + int'(taken) < DEPTH - 2
                                 && $urandom_range(0, 99) < write_percent);
    write_single = 1'b0;
    wr_data <= {10'($urandom), 16'(sequence_number)};
  end

  // READER
  // A word that the crossing FIFO offers while the port is not ready goes into the block
  // RAM, so the port may withdraw it. Such words are counted, to be sure the test has them.
  int   read_percent = 50;
  logic rd_in_reset_q = 1'b1;
  int   first_cycle_reads = 0;
  bit   refused_q = 1'b0;
  int   withdrawn = 0;

  always @(posedge rd_clk) begin
    rd_edges++;
    if (probe_armed && probe_result < 0 && rd_valid) begin
      if (rd_edges == probe_edges_at_write + 1 && $realtime - last_write_time < 0.010)
        probe_ambiguous = 1'b1;
      // rd_valid is seen at the edge after the one that raised it
      probe_result = rd_edges - probe_edges_at_write - 1;
    end
    last_rd_edge_time = $realtime;

    if (rd_in_reset && rd_valid)
      error("rd_valid high in reset");
    if (refused_q && !rd_valid && !rd_in_reset)
      withdrawn++;
    refused_q <= rd_valid && !rd_ready;
    if (rd_in_reset_q && !rd_in_reset && rd_ready)
      first_cycle_reads++;
    if (rd_valid && rd_ready) begin
      words_read++;
      if (expected.size() == 0)
        error($sformatf("word %0h read, none expected", rd_data));
      else begin
        if (rd_data !== expected[0])
          error($sformatf("read %0h, expected %0h", rd_data, expected[0]));
        void'(expected.pop_front());
      end
    end
    rd_in_reset_q <= rd_in_reset;
    rd_ready <= rd_in_reset || $urandom_range(0, 99) < read_percent;
  end

  // RESET REACH
  // A reset of one side alone must put the other side in reset too.
  int wr_resets = 0, rd_resets = 0;

  task automatic pulse_wr(int cycles);
    @(posedge wr_clk) wr_rst <= 1'b1;
    repeat (cycles) @(posedge wr_clk);
    wr_rst <= 1'b0;
  endtask

  task automatic pulse_rd(int cycles);
    @(posedge rd_clk) rd_rst <= 1'b1;
    repeat (cycles) @(posedge rd_clk);
    rd_rst <= 1'b0;
  endtask

  always @(posedge wr_rst) begin
    wr_resets++;
    fork begin
      fork
        begin wait (rd_in_reset); end
        begin
          repeat (RESET_REACH + 1) @(posedge rd_clk);
          if (!rd_in_reset) error("write-side reset did not reach the read side");
        end
      join_any
      disable fork;
    end join_none
  end

  always @(posedge rd_rst) begin
    rd_resets++;
    fork begin
      fork
        begin wait (wr_in_reset); end
        begin
          repeat (RESET_REACH + 1) @(posedge wr_clk);
          if (!wr_in_reset) error("read-side reset did not reach the write side");
        end
      join_any
      disable fork;
    end join_none
  end

  // HELPERS
  task automatic wait_empty();
    int guard = 0;
    while ((expected.size() != 0 || wr_valid) && guard < 4 * DEPTH) begin
      @(posedge rd_clk);
      guard++;
    end
    if (expected.size() != 0) error($sformatf("%0d words never read", expected.size()), 1'b1);
  endtask

  task automatic wait_out_of_reset();
    wait (!wr_in_reset && !rd_in_reset);
    repeat (4) @(posedge rd_clk);
  endtask

  // TESTS
  // Push to port while both stages are empty and the port is ready: the core edges that
  // follow the write edge until the port shows the word. A core edge within 10 ps of the
  // write edge leaves the sample out, because either count is then right.
  task automatic test_latency(string name);
    int samples = 0, least = 1000, most = 0, written;
    write_hold = 1'b1;
    read_percent = 100;
    repeat (8) @(posedge rd_clk);
    wait_empty();
    for (int k = 0; k < 200; k++) begin
      repeat ($urandom_range(8, 14)) @(posedge wr_clk);
      written = words_written;
      probe_result = -1;
      probe_armed = 1'b1;
      write_single = 1'b1;
      wait (words_written == written + 1);
      wait (probe_result >= 0);
      probe_armed = 1'b0;
      repeat (2) @(posedge rd_clk);
      if (probe_ambiguous) continue;
      samples++;
      if (probe_result < least) least = probe_result;
      if (probe_result > most) most = probe_result;
      if (probe_result != PORT_EDGES)
        error($sformatf("word at the port %0d core edges after its write edge", probe_result));
    end
    wait_empty();
    $display("  %s: push to port with both stages empty, %0d to %0d core edges (%0d samples)",
             prefix, least, most, samples);
    if (samples < 150) error($sformatf("only %0d latency samples", samples), 1'b1);
    write_hold = 1'b0;
    read_percent = 50;
    report(name);
  endtask

  // Fill both stages with the port stalled, check the level once quiet, then drain, at full
  // rate first and with writes going on last.
  task automatic test_full();
    int held;
    for (int round = 0; round < 3; round++) begin
      read_percent = 0;
      write_percent = 100;
      repeat (2 * DEPTH + 200) @(posedge wr_clk);
      write_hold = 1'b1;
      repeat (40) @(posedge wr_clk);
      repeat (40) @(posedge rd_clk);
      held = expected.size();
      if (held < DEPTH - 3)
        error($sformatf("%0d words held at full, depth %0d", held, DEPTH), 1'b1);
      if (int'(wr_level) != held)
        error($sformatf("wr_level %0d with %0d words held", wr_level, held), 1'b1);
      read_percent = round == 0 ? 100 : 70;
      write_hold = round == 2 ? 1'b0 : 1'b1;
      write_percent = 50;
      repeat (3 * DEPTH) @(posedge rd_clk);
      write_hold = 1'b1;
      wait_empty();
      write_hold = 1'b0;
      $display("  %s: %0d words held at full", prefix, held);
    end
    read_percent = 50;
    report("full");
  endtask

  task automatic test_random();
    while (words_read < RANDOM_WORDS) begin
      write_percent = $urandom_range(1, 4) * 25;
      read_percent = $urandom_range(0, 4) * 25;
      if ($urandom_range(0, 3) == 0) read_percent = $urandom_range(1, 99);
      repeat ($urandom_range(50, 2000)) @(posedge rd_clk);
    end
    write_hold = 1'b1;
    read_percent = 60;
    wait_empty();
    write_hold = 1'b0;
    $display("  %s: %0d words withdrawn from the port into the block RAM, level lag at most %0d words",
             prefix, withdrawn, level_lag_most);
    if (withdrawn < 100) error($sformatf("only %0d words withdrawn from the port", withdrawn), 1'b1);
    report("random");
  endtask

  // Resets from each side alone and from both, with words in both stages, in mid-traffic.
  task automatic test_resets();
    int ram_flushes_before = flushes_with_ram;
    for (int round = 0; round < 48; round++) begin
      write_percent = $urandom_range(30, 100);
      read_percent = (round % 3 == 0) ? 0 : $urandom_range(10, 100);
      repeat ($urandom_range(20, round % 3 == 0 ? 1200 : 300)) @(posedge wr_clk);
      case (round % 4)
        0: pulse_wr($urandom_range(1, 6));
        1: pulse_rd($urandom_range(1, 6));
        2: fork pulse_wr($urandom_range(1, 20)); pulse_rd($urandom_range(1, 20)); join
        default: begin
          pulse_rd(1);
          repeat ($urandom_range(0, 3)) @(posedge wr_clk);
          pulse_wr(1);
        end
      endcase
    end
    wait_out_of_reset();
    write_hold = 1'b1;
    read_percent = 60;
    wait_empty();
    write_hold = 1'b0;
    if (flushes_with_ram - ram_flushes_before < 10)
      error($sformatf("only %0d resets with words in the block RAM stage", flushes_with_ram - ram_flushes_before), 1'b1);
    if (first_cycle_writes == 0) error("no write in the first cycle after a reset", 1'b1);
    if (first_cycle_reads == 0) error("no read attempt in the first cycle after a reset", 1'b1);
    $display("  %s: %0d write-side and %0d read-side resets, %0d unit resets, %0d of them with words in the block RAM, %0d words flushed",
             prefix, wr_resets, rd_resets, flushes, flushes_with_ram, words_flushed);
    $display("  %s: %0d writes and %0d read attempts in the first cycle after a reset",
             prefix, first_cycle_writes, first_cycle_reads);
    report("reset");
  endtask

  initial begin
    void'($value$plusargs("name=%s", prefix));
    repeat (6) @(posedge wr_clk);
    wr_rst <= 1'b0;
    repeat (4) @(posedge rd_clk);
    rd_rst <= 1'b0;
    wait_out_of_reset();

    test_latency("latency");
    test_full();
    test_random();
    test_resets();
    test_latency("latency_after_reset");

    $display("  %s: write %.3f ns, read %.3f ns, %0d words written, %0d read", prefix,
             wr_base, rd_base, words_written, words_read);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100ms;
    $display("time-out");
    $finish;
  end
endmodule
