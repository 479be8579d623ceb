// Lane transmitter testbench for DROPPED with closed regions whose counts arrive out of order.
`timescale 1ns / 1ps
module tb_lane_tx_credit
  import jroi_pkg::*;
#(
  parameter int SEED = 1,
  parameter int ROUNDS = 40
);

  logic clk_machine = 0, board_reset_n = 0, eth_clk = 0;
  logic reset_lane_req = 0, reset_core_req = 0;
  logic clk_core, clk_lane, clk_fast, clk_fast90, pll_lock;
  logic rst_core, rst_lane, rst_fast, rst_eth;

  jroi_clocks u_clocks (
    .clk_machine, .board_reset_n, .eth_osc(eth_clk), .clk_eth(),
    .reset_core_req, .reset_lane_req, .reset_fast_req(1'b0), .reset_eth_req(1'b0),
    .clk_core, .clk_lane, .clk_fast, .clk_fast90, .pll_lock,
    .rst_core, .rst_lane, .rst_fast, .rst_eth
  );

  always #12.5 clk_machine = ~clk_machine;
  always #4 eth_clk = ~eth_clk;

  logic [TIME_BITS-1:0] lane_time = '0;
  always @(posedge clk_lane) lane_time <= rst_lane ? '0 : lane_time + 1'b1;

  lane_entry_t in_entry;
  logic in_valid = 0, in_ready;
  logic [31:0] cnt_regions, cnt_records, cnt_long_records, cnt_truncated, cnt_dropped;

  lane_tx #(.LANE(0)) dut (
    .clk_core, .rst_core, .in_entry, .in_valid, .in_ready, .in_reset(),
    .clk_lane, .clk_fast, .clk_fast90, .rst_lane, .lane_time,
    .pad_clk(), .pad_data(),
    .cnt_regions, .cnt_records, .cnt_long_records, .cnt_truncated, .cnt_dropped
  );

  int errors = 0;
  task automatic fail(string message);
    errors++;
    if (errors <= 30) $display("%0t ERROR %s", $time, message);
  endtask

  // DROPPED never steps back
  // Checked every lane cycle, except in the cycles around a lane or core reset that clears it.
  logic [31:0] dropped_last = '0;
  int quiet_cycles = 0;
  int steps = 0;
  always @(posedge clk_lane) begin
    if (rst_lane || rst_core || reset_lane_req || reset_core_req) quiet_cycles = 0;
    else if (quiet_cycles < 20) quiet_cycles++;
    if (quiet_cycles == 20 && cnt_dropped < dropped_last)
      fail($sformatf("DROPPED stepped back from %0d to %0d", dropped_last, cnt_dropped));
    if (quiet_cycles == 20 && cnt_dropped > dropped_last) steps++;
    dropped_last = cnt_dropped;
  end

  // QUEUE WRITES
  // One entry a core cycle while the queue is ready. The ready is registered on the rising
  // edge, so it is looked at on the falling edge before the write.
  task automatic push(lane_entry_kind_t kind, logic [47:0] data);
    @(negedge clk_core);
    in_entry = '{kind: kind, data: data};
    in_valid = 1;
    while (!in_ready) @(negedge clk_core);
    @(posedge clk_core);
    #1 in_valid = 0;
  endtask

  // MODEL
  // Follows the lane transmitter entry by entry, in queue order. A closed region adds the
  // records that it took from the queue to the credit, and a count adds its value less the
  // part of the credit that it uses up.
  int credit = 0;
  longint expect_dropped = 0, expect_regions = 0, expect_records = 0, expect_truncated = 0;
  int pending [$];                     // counts of closed regions still to be sent
  int region_id = 0;
  int lane_cut = 0;                    // records taken by late regions, some dropped in the lane

  // A late region has its deadline 60 lane cycles on and at least 30 records, so it is
  // always cut in the lane.
  task automatic region(int taken, int count, bit closed, bit late = 0);
    logic [TIME_BITS-1:0] deadline = late ? lane_time + 16'd60 : lane_time + 16'd5000;
    push(LQ_HEADER_LO, 48'(region_id));
    push(LQ_HEADER_HI, {deadline, 3'b000, 29'(region_id)});
    for (int i = 0; i < taken; i++) push(LQ_SHORT, {16'h0, 16'(region_id), 16'(i)});
    if (closed) push(LQ_END, {45'h0, 3'b100});
    else        push(LQ_END, {32'h0, 8'(count), 8'h0});
    region_id++;

    expect_regions++;
    if (late) lane_cut += taken;
    else      expect_records += taken;
    if (closed || late || count != taken) expect_truncated++;
    if (closed) begin
      credit += taken;
      pending.push_back(count);
    end else begin
      expect_dropped += count - taken;
    end
  endtask

  // Sends the pending count at the given place in the list
  task automatic count_entry(int index);
    int count = pending[index];
    int used = credit < count ? credit : count;
    pending.delete(index);
    push(LQ_COUNT, {32'h0, 8'(count), 8'h0});
    expect_dropped += count - used;
    credit -= used;
  endtask

  // Waits for the lane to send everything, then compares every counter with the model.
  // Records of late regions that did not leave are counted in DROPPED, so the model takes
  // them from RECORDS.
  task automatic settle(string name);
    #4000;
    if (lane_cut != 0) begin
      expect_dropped += lane_cut - (cnt_records - expect_records);
      expect_records = cnt_records;
      lane_cut = 0;
    end
    if (cnt_regions != expect_regions || cnt_records != expect_records ||
        cnt_truncated != expect_truncated || cnt_dropped != expect_dropped)
      fail($sformatf("%s: REGIONS %0d RECORDS %0d TRUNCATED %0d DROPPED %0d, expected %0d %0d %0d %0d (credit %0d)",
                     name, cnt_regions, cnt_records, cnt_truncated, cnt_dropped, expect_regions,
                     expect_records, expect_truncated, expect_dropped, credit));
    else
      $display("%s: REGIONS %0d RECORDS %0d TRUNCATED %0d DROPPED %0d, credit %0d, %0d counts due",
               name, cnt_regions, cnt_records, cnt_truncated, cnt_dropped, credit, pending.size());
  endtask

  task automatic clear_counters();
    expect_regions = 0;
    expect_records = 0;
    expect_truncated = 0;
    expect_dropped = 0;
  endtask

  // The lane reset keeps the credit and the counts to come, because the multicast keeps them
  task automatic lane_reset();
    reset_lane_req = 1;
    #100;
    reset_lane_req = 0;
    wait (!rst_lane);
    #2000;
    clear_counters();
  endtask

  // The core reset loses the counts still in the multicast, and the credit with them
  task automatic core_reset();
    reset_core_req = 1;
    #100;
    reset_core_req = 0;
    wait (!rst_core);
    #2000;
    clear_counters();
    credit = 0;
    pending.delete();
  endtask

  // CASES
  initial begin
    void'($urandom(SEED));
    #100 board_reset_n = 1;
    wait (pll_lock && !rst_lane && !rst_core);
    #3000;

    // A small count first, while the credit holds a bigger region's records
    region(30, 40, 1);
    region(2, 5, 1);
    count_entry(1);
    settle("credit larger than the count");
    count_entry(0);
    settle("then the count of the bigger region");

    // A count right behind the closed end entry that it belongs to
    region(10, 11, 1);
    count_entry(0);
    region(6, 6, 0);
    region(0, 9, 1);
    count_entry(0);
    settle("counts right behind their end entries");

    // Counts back to back, in an order other than their regions
    region(3, 3, 1);
    region(4, 200, 1);
    region(0, 7, 1);
    region(12, 15, 1);
    count_entry(2);
    count_entry(0);
    count_entry(1);
    count_entry(0);
    settle("four counts back to back");

    // Engine regions that lost records before the queue, between a closed region and its count
    region(8, 20, 1);
    region(5, 9, 0);
    region(0, 4, 0);
    region(40, 40, 0);
    count_entry(0);
    settle("count behind engine regions");

    // A late region truncated in the lane, closed and with the engine's end entry
    region(60, 70, 1, 1);
    region(60, 60, 0, 1);
    region(3, 8, 1);
    count_entry(1);
    count_entry(0);
    settle("late regions");

    // Lane reset with counts still to come: they arrive after it and use the kept credit
    region(20, 45, 1);
    region(1, 2, 1);
    settle("before the lane reset");
    lane_reset();
    count_entry(1);
    count_entry(0);
    settle("counts after the lane reset");

    // Core reset with a credit and counts still to come, which it loses
    region(25, 30, 1);
    region(7, 100, 1);
    count_entry(0);
    settle("before the core reset");
    core_reset();
    region(0, 12, 1);
    count_entry(0);
    settle("closed region after the core reset");

    // RANDOM ROUNDS
    // Up to four counts wait at once, one for each half that feeds the lane.
    for (int round = 0; round < ROUNDS; round++) begin
      automatic int regions = $urandom_range(1, 8);
      for (int k = 0; k < regions; k++) begin
        automatic int taken = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 60);
        automatic int count = taken + ($urandom_range(0, 2) == 0 ? 0 : $urandom_range(1, 255 - taken));
        automatic bit closed = pending.size() < 4 && $urandom_range(0, 1);
        automatic bit late = $urandom_range(0, 9) == 0;
        if (late && taken < 30) taken = 30;
        if (count < taken) count = taken;
        if (closed && count == taken) count++;
        region(taken, count, closed, late);
        while (pending.size() > 0 && $urandom_range(0, 2) == 0)
          count_entry($urandom_range(0, pending.size() - 1));
      end
      settle($sformatf("round %0d", round));
      case ($urandom_range(0, 9))
        0: lane_reset();
        1: core_reset();
        default: ;
      endcase
    end
    while (pending.size() > 0) count_entry($urandom_range(0, pending.size() - 1));
    settle("all counts in");

    if (steps < 20) fail($sformatf("DROPPED rose only %0d times", steps));
    if (errors == 0) $display("TEST tb_lane_tx_credit PASS");
    else             $display("TEST tb_lane_tx_credit FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("TEST tb_lane_tx_credit FAIL (time-out)");
    $finish;
  end
endmodule
