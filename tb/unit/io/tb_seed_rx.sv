// Seed receiver testbench: records on the pin, event extension, deadlines, clock loss and relock.
`timescale 1ns / 1ps
module tb_seed_rx #(
  parameter int SPLIT_TAP = -1       // tap that the start-up search sees fail, none if negative
);
  import jroi_pkg::*;

  logic clk_core = 0, rst_core = 1, clk_lane = 0;
  logic pad_clk = 0, pad_data = 0;
  logic [TIME_BITS-1:0] lane_time = '0, lane_time_gray = '0;
  logic link_reset_req = 0;
  logic out_valid, out_ready = 1, out_is_marker;
  logic [EVENT_BITS-1:0] out_slot_event;
  seed_t out_seed;
  logic link_up, clock_present, pll_lock;
  logic [31:0] cnt_seeds, cnt_parity_errors, cnt_marker_errors, cnt_framing_losses, cnt_clock_losses;
  logic [31:0] cnt_drops;
  logic [31:0] eye;

  seed_rx dut (.*);

  always #6.25 clk_core = ~clk_core;
  always #5.003 clk_lane = ~clk_lane;   // the lane runs from another oscillator
  always @(posedge clk_lane) begin
    lane_time <= lane_time + 1'b1;
    lane_time_gray <= lane_time ^ (lane_time >> 1);
  end

  // TRANSMITTER
  real period = 5.0, period_step = 0.0002;
  logic [15:0] tx_queue [$];
  bit tx_last [$];                   // last symbol of a seed that must come out
  bit clock_stopped = 0;
  real data_skew = 0.0;              // data against the clock, later if positive
  logic tx_bit = 0;

  always @(tx_bit) pad_data <= #(data_skew) tx_bit;
  logic [TIME_BITS-1:0] last_bit_time [$];

  initial begin
    forever begin
      logic [15:0] symbol;
      bit last;
      symbol = SEED_IDLE_SYMBOL;
      last = 0;
      if (tx_queue.size() != 0) begin
        symbol = tx_queue.pop_front();
        last = tx_last.pop_front();
      end
      for (int i = 15; i >= 0; i--) begin
        tx_bit = symbol[i];
        #(period / 4);
        if (!clock_stopped) pad_clk = ~pad_clk;
        #(period / 4);
        period += period_step;
        if (period > 5.01 || period < 4.99) period_step = -period_step;
      end
      if (last) last_bit_time.push_back(lane_time);
    end
  end

  // RECORDS
  typedef struct {
    bit is_marker;
    logic [EVENT_BITS-1:0] event_number;
    logic [63:0] record;
  } expected_t;

  expected_t expected [$];
  logic [7:0] slot_crc = '0;
  int slot_seeds = 0;
  logic [EVENT_BITS-1:0] slot = '0;

  function automatic logic [7:0] crc8(logic [7:0] crc, logic [63:0] data, int bits);
    for (int i = bits - 1; i >= 0; i--) begin
      logic feedback = crc[7] ^ data[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? CRC8_POLY : 8'h00);
    end
    return crc;
  endfunction

  task automatic send_marker(logic [EVENT_BITS-1:0] number, bit corrupt = 0, bit expect_it = 1);
    logic [31:0] marker;
    marker = {2'b01, number, 3'(slot_seeds), 7'h0, 8'h00};
    marker[7:0] = crc8(slot_crc, {40'h0, marker[31:8]}, 24) ^ (corrupt ? 8'h01 : 8'h00);
    tx_queue.push_back(marker[31:16]); tx_last.push_back(0);
    tx_queue.push_back(marker[15:0]);  tx_last.push_back(0);
    if (expect_it) expected.push_back('{is_marker: 1, event_number: number, record: '0});
    slot = number;
    slot_crc = '0;
    slot_seeds = 0;
  endtask

  task automatic send_seed(logic [EVENT_BITS-1:0] number, logic [1:0] seed_number, bit bad_parity = 0, bit expect_it = 1);
    logic [63:0] seed;
    seed = {1'b1, number[7:0], seed_number, 18'($urandom), 10'($urandom), 12'($urandom), 12'($urandom), 1'b0};
    seed[0] = ^seed[63:1] ^ bad_parity;
    for (int s = 3; s >= 0; s--) begin
      tx_queue.push_back(seed[16*s +: 16]);
      tx_last.push_back(s == 0 && expect_it && !bad_parity);
    end
    if (expect_it && !bad_parity) expected.push_back('{is_marker: 0, event_number: number, record: seed});
    slot_crc = crc8(slot_crc, seed, 64);
    slot_seeds++;
  endtask

  // CORE SIDE
  int errors = 0;
  int seeds_checked = 0;
  int deadline_slack_min = 1000, deadline_slack_max = -1000;
  logic [TIME_BITS-1:0] stamps [$];

  task automatic fail(string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endtask

  always @(posedge clk_core) begin
    if (out_valid && out_ready) begin
      expected_t want;
      if (expected.size() == 0) fail("unexpected output");
      else begin
        want = expected.pop_front();
        if (out_is_marker != want.is_marker) fail("marker and seed out of order");
        else if (out_is_marker && out_slot_event != want.event_number)
          fail($sformatf("marker %03h, expected %03h", out_slot_event, want.event_number));
        else if (!out_is_marker) begin
          seeds_checked++;
          if (out_seed.event_number != want.event_number)
            fail($sformatf("seed event %03h, expected %03h", out_seed.event_number, want.event_number));
          if (out_seed.seed_number != want.record[54:53] || out_seed.phi0 != want.record[52:35] ||
              out_seed.z0 != want.record[34:25] || out_seed.kappa != want.record[24:13] || out_seed.cot != want.record[12:1])
            fail("seed fields differ");
          stamps.push_back(out_seed.deadline);
        end
      end
    end
    out_ready <= $urandom_range(0, 99) < 80;
  end

  // Every seed's deadline must be no later than 200 ticks after its last bit, and close to it.
  always @(posedge clk_core) begin
    if (stamps.size() > 0 && last_bit_time.size() > 0) begin
      int slack;
      slack = int'($signed(TIME_BITS'(last_bit_time.pop_front() + 16'd200 - stamps.pop_front())));
      if (slack < deadline_slack_min) deadline_slack_min = slack;
      if (slack > deadline_slack_max) deadline_slack_max = slack;
      if (slack < 0) fail($sformatf("deadline %0d ticks after 2 us", -slack));
      if (slack > 7) fail($sformatf("deadline %0d ticks early, more than the margin", slack));
    end
  end

  task automatic wait_quiet();
    wait (tx_queue.size() == 0);
    #1500;
  endtask

  task automatic wait_up(string what);
    fork
      begin wait (link_up); end
      begin #250000; fail({"link not up after ", what}); end
    join_any
    disable fork;
    #500;
  endtask

  // EYE
  // The clock edge is in the centre of the bit at the pin, so the data reach the IDDRX1F
  // (1.25 - data_skew - delay) modulo 2.5 ns before the edge that takes them. The chosen tap
  // must leave at least 0.4 ns to either transition, and lie at the centre of its eye unless
  // the eye is cut by an end of the line.
  localparam real TAP_NS = 0.025;
  int eyes_checked = 0;

  task automatic check_eye(string what);
    int tap, first, last;
    real lead;
    tap = int'(eye[6:0]);
    first = int'(eye[14:8]);
    last = int'(eye[22:16]);
    if (!eye[31]) fail({"no eye after ", what});
    if (first > last || (first > 0 && last < 127 && tap != (first + last) / 2))
      fail($sformatf("eye %08h after %s: tap %0d is not the centre of %0d to %0d", eye, what, tap, first, last));
    if (tap < first || tap > last)
      fail($sformatf("eye %08h after %s: tap %0d lies outside %0d to %0d", eye, what, tap, first, last));
    lead = 1.25 - data_skew - tap * TAP_NS;
    while (lead < 0.0) lead += 2.5;
    while (lead >= 2.5) lead -= 2.5;
    if (lead < 0.4 || lead > 2.1)
      fail($sformatf("tap %0d after %s samples %0.3f ns after the transition", tap, what, lead));
    $display("tb_seed_rx: eye after %s with the data %0.2f ns late: taps %0d to %0d, tap %0d, %0.3f ns from the transition",
             what, data_skew, first, last, tap, lead < 1.25 ? lead : 2.5 - lead);
    eyes_checked++;
  endtask

  // SPURIOUS FAILING TAP
  // Seed records replace the lock symbols for 20 symbols from the moment the start-up
  // search steps the delay line to SPLIT_TAP, which covers that tap's 7 + 64 receive cycles,
  // so the tap fails inside the eye. The receiver is not locked yet and drops them.
  bit split_sent = 0;

  always @(dut.u_delay.tap)
    if (SPLIT_TAP >= 0 && !split_sent && !eye[31] && dut.u_delay.tap == SPLIT_TAP) begin
      split_sent = 1;
      for (int r = 0; r < 5; r++) begin
        logic [63:0] record;
        record = {1'b1, 8'($urandom), 2'(r), 52'({$urandom, $urandom}), 1'b0};
        record[0] = ^record[63:1];
        for (int s = 3; s >= 0; s--) begin
          tx_queue.push_back(record[16*s +: 16]);
          tx_last.push_back(0);
        end
      end
    end

  // With the data 0 ns late the transition reaches the IDDRX1F at tap 50, and taps 44 to 56
  // fail. SPLIT_TAP adds a second failing region, so the passing runs are 0 to 43, 57 to
  // SPLIT_TAP - 1 and SPLIT_TAP + 1 to 127, each end allowed a tap of drift. The longest run
  // is the eye. A run inside the line is placed at its centre. A run at an end of the line
  // is placed half a bit from the failing region beside it, and the bit is now the distance
  // from tap 50 to SPLIT_TAP.
  localparam int TRANSITION_TAP = 50, FAIL_FIRST = 44, FAIL_LAST = 56;

  task automatic check_split();
    int tap, first, last, runs [3], chosen, want_first, want_last, low_tap, high_tap, bit_taps;
    tap = int'(eye[6:0]);
    first = int'(eye[14:8]);
    last = int'(eye[22:16]);
    runs = '{FAIL_FIRST, SPLIT_TAP - FAIL_LAST - 1, 127 - SPLIT_TAP};
    chosen = 0;
    for (int r = 1; r < 3; r++) if (runs[r] > runs[chosen]) chosen = r;
    if (!split_sent) fail("testbench: the search never stepped to the failing tap");
    foreach (runs[r])
      if (r != chosen && runs[chosen] - runs[r] <= 2)
        fail("testbench: two runs are too close in length to predict the eye");

    bit_taps = SPLIT_TAP - TRANSITION_TAP;
    case (chosen)
      0: begin
        want_first = 0;
        want_last = FAIL_FIRST - 1;
        low_tap = (FAIL_FIRST + FAIL_LAST - 1 - bit_taps) / 2;
        high_tap = (FAIL_FIRST + FAIL_LAST + 1 - bit_taps) / 2;
      end
      1: begin
        want_first = FAIL_LAST + 1;
        want_last = SPLIT_TAP - 1;
        low_tap = (first + last) / 2;
        high_tap = low_tap;
      end
      default: begin
        want_first = SPLIT_TAP + 1;
        want_last = 127;
        low_tap = (2 * SPLIT_TAP + bit_taps - 1) / 2;
        high_tap = (2 * SPLIT_TAP + bit_taps + 1) / 2;
      end
    endcase
    low_tap = low_tap < want_first ? want_first : low_tap;
    high_tap = high_tap > want_last ? want_last : high_tap;

    // The ends beside SPLIT_TAP and the ends of the line are exact.
    if ((chosen == 2 ? first != want_first : first < want_first - 1 || first > want_first + 1) ||
        (chosen == 1 ? last != want_last : last < want_last - 1 || last > want_last + 1) ||
        (chosen == 0 && first != 0) || (chosen == 2 && last != 127) ||
        tap < low_tap || tap > high_tap)
      fail($sformatf("eye %0d to %0d, tap %0d: taps %0d to %0d and tap %0d to %0d expected",
                     first, last, tap, want_first, want_last, low_tap, high_tap));
    $display("tb_seed_rx: tap %0d failed in the eye, eye %0d to %0d, tap %0d", SPLIT_TAP,
             first, last, tap);
  endtask

  // SCRIPT
  initial begin
    #100 rst_core = 0;
    wait_up("start-up");
    check_eye("start-up");
    if (SPLIT_TAP >= 0) check_split();

    // Seeds before the first marker cannot be extended and are dropped.
    send_seed(12'h063, 0, 0, 0);
    send_marker(12'h064);
    send_seed(12'h062, 0);
    send_seed(12'h063, 1);
    send_seed(12'h064, 2);
    send_seed(12'h061, 3);
    send_marker(12'h065);
    send_seed(12'h065, 0, 1);
    send_seed(12'h065, 1);
    send_marker(12'h066, 1);
    send_marker(12'h201);
    send_seed(12'h1FF, 0);
    send_seed(12'h200, 1);
    send_seed(12'h201, 2);
    send_marker(12'h202);
    wait_quiet();
    if (cnt_seeds != 8) fail($sformatf("SEEDS %0d", cnt_seeds));
    if (cnt_parity_errors != 1) fail($sformatf("PARITY_ERRORS %0d", cnt_parity_errors));
    if (cnt_marker_errors != 1) fail($sformatf("MARKER_ERRORS %0d", cnt_marker_errors));

    // Clock loss and relock
    clock_stopped = 1;
    wait (!clock_present);
    if (link_up) fail("link up without a clock");
    #100;
    if (eye[31]) fail("eye flag set without a clock");
    data_skew = 1.0;
    #3000;
    clock_stopped = 0;
    wait_up("a clock stop");
    check_eye("a clock stop");
    if (cnt_clock_losses != 1) fail($sformatf("CLOCK_LOSSES %0d", cnt_clock_losses));
    if (cnt_drops != 0) fail($sformatf("DROPS %0d", cnt_drops));
    send_marker(12'h300);
    send_seed(12'h2FE, 0);
    send_marker(12'h301);
    wait_quiet();

    // Framing error on an illegal idle, then relock
    tx_queue.push_back(16'h0F54); tx_last.push_back(0);
    wait (!link_up);
    data_skew = 1.9;
    wait_up("a framing error");
    check_eye("a framing error");
    if (cnt_framing_losses != 1) fail($sformatf("FRAMING_LOSSES %0d", cnt_framing_losses));
    send_marker(12'h400);
    send_seed(12'h400, 3);
    wait_quiet();

    if (expected.size() != 0) fail($sformatf("%0d records not received", expected.size()));
    if (seeds_checked != 10) fail($sformatf("%0d seeds checked", seeds_checked));
    if (eyes_checked != 3) fail($sformatf("%0d eyes checked", eyes_checked));
    $display("tb_seed_rx: seeds %0d parity %0d marker %0d framing %0d clock %0d, deadline slack %0d to %0d ticks",
             cnt_seeds, cnt_parity_errors, cnt_marker_errors, cnt_framing_losses, cnt_clock_losses,
             deadline_slack_min, deadline_slack_max);
    if (errors == 0) $display("TEST tb_seed_rx PASS");
    else             $display("TEST tb_seed_rx FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("TEST tb_seed_rx FAIL (time-out)");
    $finish;
  end
endmodule
