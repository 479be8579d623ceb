// Lane transmitter testbench for the end-entry record count, closed regions and count entries.
`timescale 1ns / 1ps
module tb_lane_tx_count
  import jroi_pkg::*;
#(
  parameter string CASE = "counts"
);

  logic clk_machine = 0, board_reset_n = 0, eth_clk = 0;
  logic reset_lane_req = 0;
  logic clk_core, clk_lane, clk_fast, clk_fast90, pll_lock;
  logic rst_core, rst_lane, rst_fast, rst_eth;

  jroi_clocks u_clocks (
    .clk_machine, .board_reset_n, .eth_osc(eth_clk), .clk_eth(),
    .reset_core_req(1'b0), .reset_lane_req, .reset_fast_req(1'b0), .reset_eth_req(1'b0),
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
    $display("%0t ERROR %s", $time, message);
  endtask

  // DROPPED never steps back
  logic [31:0] dropped_last = '0;
  always @(posedge clk_lane) begin
    if (!rst_lane && cnt_dropped < dropped_last)
      fail($sformatf("DROPPED stepped back from %0d to %0d", dropped_last, cnt_dropped));
    dropped_last <= rst_lane ? '0 : cnt_dropped;
  end

  // QUEUE WRITES
  // The ready is registered on the rising edge, so it is looked at on the falling edge
  // before the write.
  task automatic push(lane_entry_kind_t kind, logic [47:0] data);
    @(negedge clk_core);
    in_entry = '{kind: kind, data: data};
    in_valid = 1;
    while (!in_ready) @(negedge clk_core);
    @(posedge clk_core);
    #1 in_valid = 0;
  endtask

  task automatic header(int region);
    push(LQ_HEADER_LO, 48'(region));
    push(LQ_HEADER_HI, {lane_time + 16'd2000, 3'b000, 29'(region)});
  endtask

  task automatic records(int count);
    for (int i = 0; i < count; i++) push(LQ_SHORT, {16'h0, 32'(i)});
  endtask

  task automatic engine_end(int count);
    push(LQ_END, {32'h0, 8'(count), 8'h0});
  endtask

  task automatic closed_end();
    push(LQ_END, {45'h0, 3'b100});
  endtask

  task automatic count_entry(int count);
    push(LQ_COUNT, {32'h0, 8'(count), 8'h0});
  endtask

  task automatic expect_counters(string name, int regions, int sent, int truncated, int dropped);
    #2000;
    if (cnt_regions != regions || cnt_records != sent || cnt_truncated != truncated ||
        cnt_dropped != dropped)
      fail($sformatf("%s: REGIONS %0d RECORDS %0d TRUNCATED %0d DROPPED %0d, expected %0d %0d %0d %0d",
                     name, cnt_regions, cnt_records, cnt_truncated, cnt_dropped, regions, sent,
                     truncated, dropped));
    else
      $display("%s: REGIONS %0d RECORDS %0d TRUNCATED %0d DROPPED %0d", name, cnt_regions,
               cnt_records, cnt_truncated, cnt_dropped);
  endtask

  task automatic lane_reset();
    reset_lane_req = 1;
    #100;
    reset_lane_req = 0;
    wait (!rst_lane);
    #2000;
  endtask

  // CASES
  initial begin
    string name = CASE;
    void'($value$plusargs("case=%s", name));
    #100 board_reset_n = 1;
    wait (pll_lock && !rst_lane && !rst_core);
    #3000;

    case (name)
      "counts": begin
        // Whole region, then one that lost three records before the queue
        header(1); records(5); engine_end(5);
        expect_counters("whole region", 1, 5, 0, 0);
        header(2); records(5); engine_end(8);
        expect_counters("three lost in the buffer", 2, 10, 1, 3);

        // Closed region, its count later
        header(3); records(4); closed_end();
        expect_counters("closed region", 3, 14, 2, 3);
        count_entry(10);
        expect_counters("count of the closed region", 3, 14, 2, 9);

        // Two closed regions whose counts arrive in the other order
        header(4); records(3); closed_end();
        header(5); records(5); closed_end();
        count_entry(5);
        count_entry(7);
        expect_counters("counts out of order", 5, 22, 4, 13);

        // Region with no record
        header(6); engine_end(0);
        expect_counters("empty region", 6, 22, 4, 13);
      end
      "reset_count": begin
        // A closed region's count reaches the lane after a lane reset. Its 20 records left
        // before the reset, and the 20 that never reached the queue are counted when the
        // count arrives, after the reset.
        header(1); records(20); closed_end();
        #3000;
        lane_reset();
        count_entry(40);
        expect_counters("count after a lane reset", 0, 0, 0, 20);
      end
      default: fail({"unknown case ", name});
    endcase

    if (errors == 0) $display("TEST tb_lane_tx_count PASS");
    else             $display("TEST tb_lane_tx_count FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #1ms;
    $display("TEST tb_lane_tx_count FAIL (time-out)");
    $finish;
  end
endmodule
