// Event count crossing testbench: an event left in the source register as the source clock stops during the destination reset.
`timescale 1ns / 1ps
module tb_event_count;
  logic src_clk = 0, dst_clk = 0;
  logic src_rst = 1, dst_rst = 1;
  logic src_event = 0;
  logic [31:0] total;
  logic src_running = 1;

  // The source reset input is driven where the module has one. Without it the event
  // register below is still held in reset for the first source edges after the restart,
  // as the seed receiver holds its own, but the count itself cannot see that.
`ifdef EVENT_COUNT_SOURCE_RESET
  cdc_event_count dut (.src_clk, .src_rst, .src_event, .dst_clk, .dst_rst, .total);
`else
  cdc_event_count dut (.src_clk, .src_event, .dst_clk, .dst_rst, .total);
`endif

  // CLOCKS
  // 100 MHz source as the seed domain, 80 MHz destination as the core.
  always begin
    #5.0;
    if (src_running) src_clk = ~src_clk;
    else             src_clk = 1'b0;
  end

  always #6.25 dst_clk = ~dst_clk;

  // SOURCE EVENT REGISTER
  // A one-cycle pulse, cleared while the source domain is in reset, like ev_seed.
  logic want_event = 0;

  always_ff @(posedge src_clk) src_event <= want_event && !src_rst;

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 20) $display("%0t ERROR %s", $time, message);
  endtask

  task automatic pulse_events(int count);
    repeat (count) begin
      @(negedge src_clk) want_event = 1;
      @(negedge src_clk) want_event = 0;
      repeat ($urandom_range(3)) @(negedge src_clk);
    end
  endtask

  task automatic expect_total(int value, string when);
    if (total !== 32'(value)) fail($sformatf("total %0d %s, expected %0d", total, when, value));
  endtask

  // Reset released on src_clk after a fixed number of edges, as cdc_sync_reset does
  task automatic release_source(int edges);
    repeat (edges) @(posedge src_clk);
    src_rst <= 1'b0;
  endtask

  int worst_total = 0;

  always @(posedge dst_clk)
    if (!dst_rst && total > worst_total) worst_total = total;

  initial begin
    // BRING-UP
    repeat (4) @(posedge dst_clk);
    dst_rst <= 1'b0;
    release_source(3);
    repeat (20) @(posedge dst_clk);

    // NORMAL COUNT
    pulse_events(7);
    repeat (12) @(posedge dst_clk);
    expect_total(7, "after seven events");

    // EVENT ON THE LAST SOURCE EDGE
    // The destination reset rises first, and the source register is set on the last
    // source edge before the source clock stops. The source reset then rises while its
    // clock is stopped, as the seed domain's reset follows the core reset.
    @(posedge dst_clk) dst_rst <= 1'b1;
    @(negedge src_clk) want_event = 1;
    @(posedge src_clk);
    #1 src_running = 0;
    want_event = 0;
    if (src_event !== 1'b1) fail("the source event register was not set on the last edge");
    #20 src_rst = 1'b1;

    // DESTINATION RESET AND SETTLE
    repeat (100) @(posedge dst_clk);
    dst_rst <= 1'b0;
    repeat (40) @(posedge dst_clk);
    expect_total(0, "after the destination reset with the source clock stopped");
    worst_total = 0;

    // SOURCE RESTART IN RESET
    src_running = 1;
    release_source(3);
    repeat (40) @(posedge dst_clk);
    expect_total(0, "after the source clock restarted in reset");
    if (worst_total != 0) fail($sformatf("total reached %0d after the reset, expected 0", worst_total));

    // COUNT AFTER THE RESTART
    pulse_events(5);
    repeat (12) @(posedge dst_clk);
    expect_total(5, "after five events past the restart");

    $display("tb_event_count: source reset port %s",
`ifdef EVENT_COUNT_SOURCE_RESET
             "driven");
`else
             "absent");
`endif
    if (errors == 0) $display("TEST tb_event_count PASS");
    else             $display("TEST tb_event_count FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #1ms;
    $display("TEST tb_event_count FAIL (time-out)");
    $finish;
  end
endmodule
