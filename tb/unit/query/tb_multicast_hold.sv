// Multicast testbench for lanes held not ready while both engines fill the lane buffers.
`timescale 1ns / 1ps

module tb_multicast_hold
  import jroi_pkg::*;
#(
  parameter int MAX_REGIONS = 4000
);

  // CLOCKS
  logic clk = 1'b0;
  logic clk_lane = 1'b0;
  logic rst = 1'b1;
  longint cycle = 0;
  int lane_time = 0;

  always #6.25 clk = !clk;
  always #5.0 clk_lane = !clk_lane;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge clk_lane) lane_time <= lane_time + 1;

  // DUT
  lane_entry_t in_entry  [NUM_ENGINES];
  logic        in_valid  [NUM_ENGINES];
  logic        in_bank   [NUM_ENGINES];
  logic [NUM_LANES-1:0] in_mask [NUM_ENGINES];
  logic        in_accept [NUM_ENGINES];
  logic        order_push = 1'b0, order_engine = 1'b0, order_bank = 1'b0;
  logic [NUM_LANES-1:0] order_mask = '0;
  int          order_region = 0;
  logic        order_room;
  lane_entry_t lane_entry [NUM_LANES];
  logic        lane_valid [NUM_LANES];
  logic        lane_ready [NUM_LANES];
  logic        lane_reset [NUM_LANES];
  logic [TIME_BITS-1:0] lane_time_gray;

  always @(posedge clk_lane)
    lane_time_gray <= TIME_BITS'(lane_time + 1) ^ (TIME_BITS'(lane_time + 1) >> 1);

  multicast dut (
    .clk, .rst,
    .in_entry, .in_valid, .in_bank, .in_mask, .in_accept,
    .order_push, .order_engine, .order_bank, .order_mask, .order_room,
    .lane_entry, .lane_valid, .lane_ready,
    .lane_reset, .lane_time_gray
  );

  // REGIONS
  // Planned by the stimulus and dispatched in plan order. Deadlines lie 30,000 lane ticks
  // after dispatch, so no region is late and the only records that may be lost are those
  // past the record limit of a half.
  localparam int RECORD_LIMIT = 152;
  localparam int HALF_ENTRIES = 256;
  localparam int ORDER_LIMIT  = 60;
  localparam int ORDER_MEMORY = 64;
  localparam int ORDER_AHEAD  = 2;     // output register and the region fetched ahead
  localparam int END_TABLE    = 32;    // end entries that a half can hold
  localparam int KEPT_SLACK   = 10;    // output stage, read pipeline and the registered limit

  int planned = 0;
  int region_engine [MAX_REGIONS];
  int region_bank   [MAX_REGIONS];
  int region_mask   [MAX_REGIONS];
  int region_count  [MAX_REGIONS];
  int region_flags  [MAX_REGIONS];
  int region_deadline [MAX_REGIONS];
  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  task automatic plan(int engine, int mask, int count);
    region_engine[planned] = engine;
    region_mask[planned] = mask;
    region_count[planned] = count;
    region_flags[planned] = $urandom_range(0, 3);
    planned++;
  endtask

  // ENGINES
  // Every cycle that a bank holds a region, its engine offers an entry, so a room that
  // falls is met by a push in the very next cycle. The dispatch registers the order room
  // and its push as the engines' dispatch does, so pushes go on for two cycles after the
  // room falls.
  logic room_seen = 1'b0;
  int dispatched = 0;
  int bank_region [NUM_ENGINES][2];
  int bank_step   [NUM_ENGINES][2];   // 0 low header, 1 high header, 2.. records, then end
  int next_bank   [NUM_ENGINES];
  int record_gap  = 0;

  function automatic lane_entry_t entry_of(int region, int step);
    lane_entry_t entry;
    if (step == 0)
      entry = '{kind: LQ_HEADER_LO, data: 48'(region)};
    else if (step == 1)
      entry = '{kind: LQ_HEADER_HI, data: {16'(region_deadline[region]), 1'b0,
                                           2'(region_flags[region]), 29'(region)}};
    else if (step < region_count[region] + 2)
      entry = '{kind: LQ_SHORT, data: {16'h0, 16'(region), 16'(step - 2)}};
    else
      entry = '{kind: LQ_END, data: {32'h0, 8'(region_count[region]), 6'h0,
                                     2'(region_flags[region])}};
    return entry;
  endfunction

  // WRITE AND TAKE LOG
  // Kept per half, to find afterwards how many stored entries each write found ahead.
  typedef struct {
    longint cycle;
    int     region;
    int     index;                    // record index, -1 for a header, -2 for an end entry
  } write_t;
  write_t half_writes [NUM_ENGINES][NUM_LANES][2][$];
  longint half_takes  [NUM_ENGINES][NUM_LANES][2][$];
  bit     half_take_end [NUM_ENGINES][NUM_LANES][2][$];
  int held_entries = 0;

  always @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        in_valid[e] <= 1'b0;
        bank_region[e] = '{-1, -1};
        next_bank[e] = 0;
      end
    end else begin
      // Dispatch in plan order, when the region's bank is free
      room_seen <= order_room;
      order_push <= 1'b0;
      if (dispatched < planned && room_seen) begin
        automatic int e = region_engine[dispatched];
        if (bank_region[e][next_bank[e]] < 0) begin
          region_bank[dispatched] = next_bank[e];
          bank_region[e][next_bank[e]] = dispatched;
          bank_step[e][next_bank[e]] = 0;
          region_deadline[dispatched] = (lane_time + 30000) & 16'hFFFF;
          order_push <= 1'b1;
          order_engine <= 1'(e);
          order_bank <= 1'(next_bank[e]);
          order_mask <= 4'(region_mask[dispatched]);
          order_region <= dispatched;
          next_bank[e] = 1 - next_bank[e];
          dispatched++;
        end
      end

      // Send stage, held until accepted
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (in_valid[e] && !in_accept[e] && in_entry[e].kind != LQ_SHORT)
          held_entries++;
        if (in_valid[e] && !in_accept[e] && in_entry[e].kind == LQ_SHORT)
          fail($sformatf("engine %0d: record not accepted", e));
        if (in_valid[e] && in_accept[e]) begin
          automatic int b = in_bank[e];
          automatic int r = bank_region[e][b];
          automatic int index = in_entry[e].kind == LQ_SHORT ? bank_step[e][b] - 2 :
                                in_entry[e].kind == LQ_END ? -2 : -1;
          for (int l = 0; l < NUM_LANES; l++)
            if (in_mask[e][l]) half_writes[e][l][b].push_back('{cycle, r, index});
          if (bank_step[e][b] == region_count[r] + 2)
            bank_region[e][b] = -1;
          else
            bank_step[e][b]++;
        end
        if (!(in_valid[e] && !in_accept[e])) begin
          automatic int pick = -1;
          automatic int first = $urandom_range(0, 1);
          for (int k = 0; k < 2; k++)
            if (pick < 0 && bank_region[e][first ^ k] >= 0)
              pick = first ^ k;
          if (pick >= 0 && $urandom_range(0, 99) >= record_gap) begin
            in_valid[e] <= 1'b1;
            in_bank[e] <= 1'(pick);
            in_mask[e] <= 4'(region_mask[bank_region[e][pick]]);
            in_entry[e] <= entry_of(bank_region[e][pick], bank_step[e][pick]);
          end else begin
            in_valid[e] <= 1'b0;
          end
        end
      end
    end
  end

  // LANES
  // Each lane checks its stream against the regions of its mask in dispatch order. Every
  // header and end entry must arrive, and the records of a region must be a prefix of
  // those sent, ended by the engine's own end entry with the full count.
  int lane_order [NUM_LANES][$];
  int lane_phase [NUM_LANES];          // 0 low header, 1 high header, 2 records
  int lane_records [NUM_LANES];
  int lane_done [NUM_LANES];
  int lane_started [NUM_LANES];
  int received [NUM_LANES][MAX_REGIONS];
  int ready_percent = 100;
  bit hold = 1'b1;
  int ends = 0, records_seen = 0, records_lost = 0, cut_regions = 0;
  int waiting_max = 0, room_low_at_limit = 0, room_low_idle = 0;

  always @(posedge clk) if (order_push)
    for (int l = 0; l < NUM_LANES; l++)
      if (order_mask[l]) lane_order[l].push_back(order_region);

  always @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < NUM_LANES; l++) begin
        lane_ready[l] <= 1'b0;
        lane_reset[l] <= 1'b0;
        lane_phase[l] = 0;
      end
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        if (lane_valid[l] && lane_ready[l]) begin
          automatic lane_entry_t entry = lane_entry[l];
          automatic int region = lane_done[l] < lane_order[l].size() ? lane_order[l][lane_done[l]] : -1;

          if (entry.kind == LQ_COUNT)
            fail($sformatf("lane %0d: count entry %0d, but no region is late", l, entry.data[15:8]));
          else if (region < 0)
            fail($sformatf("lane %0d: entry kind %0d with no region due", l, entry.kind));
          else begin
            half_takes[region_engine[region]][l][region_bank[region]].push_back(cycle);
            half_take_end[region_engine[region]][l][region_bank[region]].push_back(entry.kind == LQ_END);
            if (entry.kind == LQ_HEADER_LO) begin
              if (lane_phase[l] != 0 || entry.data != 48'(region))
                fail($sformatf("lane %0d: low header %0d, region %0d due in phase %0d", l, entry.data, region, lane_phase[l]));
              lane_phase[l] = 1;
              lane_records[l] = 0;
              lane_started[l]++;
            end else if (entry.kind == LQ_HEADER_HI) begin
              if (lane_phase[l] != 1 || entry.data[28:0] != 29'(region) ||
                  entry.data[47:32] != 16'(region_deadline[region]) || entry.data[30:29] != 2'(region_flags[region]))
                fail($sformatf("lane %0d: high header %h, region %0d due in phase %0d", l, entry.data, region, lane_phase[l]));
              lane_phase[l] = 2;
            end else if (entry.kind == LQ_SHORT) begin
              records_seen++;
              if (lane_phase[l] != 2 || entry.data[31:16] != 16'(region) || entry.data[15:0] != 16'(lane_records[l]))
                fail($sformatf("lane %0d: record %0d.%0d, region %0d record %0d due in phase %0d", l,
                               entry.data[31:16], entry.data[15:0], region, lane_records[l], lane_phase[l]));
              lane_records[l]++;
            end else if (entry.kind == LQ_END) begin
              if (lane_phase[l] != 2)
                fail($sformatf("lane %0d: end entry of region %0d in phase %0d", l, region, lane_phase[l]));
              if (entry.data[2])
                fail($sformatf("lane %0d: region %0d closed, %0d lane ticks before its deadline", l, region,
                               (region_deadline[region] - lane_time) & 16'hFFFF));
              if (entry.data[1:0] != 2'(region_flags[region]) || entry.data[15:8] != 8'(region_count[region]))
                fail($sformatf("lane %0d: region %0d end count %0d flags %0d, expected %0d %0d", l, region,
                               entry.data[15:8], entry.data[1:0], region_count[region], region_flags[region]));
              received[l][region] = lane_records[l];
              records_lost += region_count[region] - lane_records[l];
              if (lane_records[l] != region_count[region]) cut_regions++;
              ends++;
              lane_phase[l] = 0;
              lane_done[l]++;
            end else begin
              fail($sformatf("lane %0d: entry kind %0d", l, entry.kind));
            end
          end
        end

        lane_ready[l] <= !hold && $urandom_range(0, 99) < ready_percent;
      end
    end
  end

  // ORDER LIMIT
  // The pushes that follow the fall of the room must fit the order memory, beside the two
  // regions started inside the multicast that the lane has not yet taken. The room must
  // fall only for a lane at its limit, within the registers of the flag.
  int room_low_run = 0;
  always @(posedge clk) if (!rst) begin
    automatic int most = 0;
    for (int l = 0; l < NUM_LANES; l++) begin
      automatic int waiting = lane_order[l].size() - lane_started[l];
      if (waiting > most) most = waiting;
    end
    if (most > waiting_max) waiting_max = most;
    if (most > ORDER_MEMORY + ORDER_AHEAD)
      fail($sformatf("a lane has %0d regions dispatched and not started", most));
    room_low_run = order_room ? 0 : room_low_run + 1;
    if (!order_room && most >= ORDER_LIMIT) room_low_at_limit++;
    if (room_low_run > 4 && most < ORDER_LIMIT - ORDER_AHEAD) begin
      room_low_idle++;
      fail($sformatf("dispatch held for %0d cycles with at most %0d regions waiting on a lane", room_low_run, most));
    end
  end

  // HALF OCCUPANCY
  // Replays each half's writes against its takes. A dropped record must have found the
  // record limit ahead of it, and a header or end entry must have found room.
  int ahead_kept_max = 0, ahead_dropped_min = 1 << 30, ahead_header_max = 0, ends_ahead_max = 0;

  task automatic check_halves();
    for (int e = 0; e < NUM_ENGINES; e++)
      for (int l = 0; l < NUM_LANES; l++)
        for (int b = 0; b < 2; b++) begin
          automatic int stored = 0;
          automatic int taken = 0;
          automatic int dropping = -1;
          automatic int ends_stored = 0;
          automatic int ends_taken = 0;
          automatic longint end_takes [$];
          foreach (half_takes[e][l][b][i])
            if (half_take_end[e][l][b][i]) end_takes.push_back(half_takes[e][l][b][i]);
          foreach (half_writes[e][l][b][i]) begin
            automatic write_t w = half_writes[e][l][b][i];
            automatic bit kept = w.index < 0 || w.index < received[l][w.region];
            automatic int ahead;
            while (taken < half_takes[e][l][b].size() && half_takes[e][l][b][taken] < w.cycle) taken++;
            ahead = stored - taken;
            while (ends_taken < end_takes.size() && end_takes[ends_taken] < w.cycle) ends_taken++;
            if (w.index < 0 && ends_stored - ends_taken > ends_ahead_max) ends_ahead_max = ends_stored - ends_taken;
            if (w.index < 0 && ends_stored - ends_taken > END_TABLE)
              fail($sformatf("engine %0d lane %0d half %0d: region %0d header or end entry found %0d end entries ahead",
                             e, l, b, w.region, ends_stored - ends_taken));
            if (w.index == -2) ends_stored++;
            if (w.index < 0) begin
              if (ahead > ahead_header_max) ahead_header_max = ahead;
              if (ahead >= HALF_ENTRIES)
                fail($sformatf("engine %0d lane %0d half %0d: region %0d header or end entry found %0d entries ahead",
                               e, l, b, w.region, ahead));
            end else if (kept) begin
              if (ahead > ahead_kept_max) ahead_kept_max = ahead;
              if (ahead > RECORD_LIMIT + KEPT_SLACK)
                fail($sformatf("engine %0d lane %0d half %0d: region %0d record %0d kept with %0d entries ahead",
                               e, l, b, w.region, w.index, ahead));
              if (dropping == w.region)
                fail($sformatf("engine %0d lane %0d half %0d: region %0d record %0d kept after a dropped one",
                               e, l, b, w.region, w.index));
            end else if (dropping != w.region) begin
              dropping = w.region;
              if (ahead < ahead_dropped_min) ahead_dropped_min = ahead;
              if (ahead < RECORD_LIMIT)
                fail($sformatf("engine %0d lane %0d half %0d: region %0d record %0d dropped with %0d entries ahead",
                               e, l, b, w.region, w.index, ahead));
            end
            if (kept) stored++;
          end
          if (stored != half_takes[e][l][b].size())
            fail($sformatf("engine %0d lane %0d half %0d: %0d entries stored, %0d taken", e, l, b, stored,
                           half_takes[e][l][b].size()));
        end
  endtask

  // PHASES
  task automatic wait_idle(int limit);
    for (int k = 0; k < limit; k++) begin
      automatic bit all_done = dispatched == planned;
      @(posedge clk);
      for (int e = 0; e < NUM_ENGINES; e++)
        if (bank_region[e][0] >= 0 || bank_region[e][1] >= 0) all_done = 1'b0;
      for (int l = 0; l < NUM_LANES; l++)
        if (lane_done[l] != lane_order[l].size()) all_done = 1'b0;
      if (all_done) return;
    end
    for (int l = 0; l < NUM_LANES; l++)
      fail($sformatf("lane %0d: time-out with %0d of %0d regions, phase %0d", l, lane_done[l],
                     lane_order[l].size(), lane_phase[l]));
  endtask

  // Holds every lane until the dispatch has stopped for the given number of cycles, then
  // releases them.
  task automatic hold_until_stopped(int cycles, int limit);
    int stopped = 0;
    hold = 1'b1;
    for (int k = 0; k < limit && stopped < cycles; k++) begin
      @(posedge clk);
      stopped = order_room || dispatched == planned ? 0 : stopped + 1;
    end
    repeat (cycles) @(posedge clk);
    hold = 1'b0;
  endtask

  int room_low_seen = 0;
  always @(posedge clk) if (!rst && !order_room) room_low_seen++;

  initial begin
    automatic int seed = 1;
    automatic string test = "hold_fill";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($urandom(seed));
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (20) @(posedge clk);

    case (test)
      "hold_ends": begin
        // Regions of headers and end entries only, all from one engine to every lane, so
        // each half of that engine gets every other region and meets its end table.
        for (int r = 0; r < 80; r++) plan(0, 15, 0);
        hold_until_stopped(2000, 20000);
        wait_idle(40000);

        // The same through both engines, one lane each, then to lane 2 alone
        for (int r = 0; r < 150; r++) plan(r % 2, 1 << (r % 4), 0);
        for (int r = 0; r < 80; r++) plan(r / 40, 4, 0);
        hold_until_stopped(2000, 20000);
        wait_idle(40000);

        // The banks of an engine alternate, so regions that alternate between two lanes put
        // every region of a lane into one half, which meets its end table well before the
        // lane order is full
        for (int r = 0; r < 100; r++) plan(0, r % 2 == 0 ? 1 : 2, r % 3);
        hold_until_stopped(2000, 20000);
        wait_idle(40000);
        for (int r = 0; r < 100; r++) plan(1, r % 2 == 0 ? 8 : 12, 0);
        hold_until_stopped(2000, 20000);
        wait_idle(40000);
      end
      "hold_fill": begin
        // A big region per half past the record limit, then empty and small regions, so
        // the halves hold the most entries that the limits allow
        for (int r = 0; r < 4; r++) plan(r / 2, 15, 220);
        for (int r = 0; r < 120; r++) plan($urandom_range(0, 1), 15, r % 5 == 0 ? 3 : 0);
        hold_until_stopped(3000, 30000);
        wait_idle(80000);

        // Records while the half sits at the limit with a header and end table nearly full
        for (int r = 0; r < 2; r++) plan(0, 3, 200);
        for (int r = 0; r < 60; r++) plan(0, 3, 0);
        for (int r = 0; r < 2; r++) plan(0, 3, 200);
        hold_until_stopped(3000, 30000);
        wait_idle(80000);
      end
      "hold_random": begin
        // Rounds of mixed traffic, each with a long hold and a slow release
        for (int round = 0; round < 8; round++) begin
          for (int r = 0; r < 200; r++)
            case ($urandom_range(0, 9))
              0, 1, 2: plan($urandom_range(0, 1), $urandom_range(1, 15), 0);
              3:       plan($urandom_range(0, 1), $urandom_range(1, 15), $urandom_range(150, 250));
              default: plan($urandom_range(0, 1), $urandom_range(1, 15), $urandom_range(1, 30));
            endcase
          record_gap = $urandom_range(0, 30);
          hold_until_stopped($urandom_range(1, 3000), 30000);
          ready_percent = $urandom_range(30, 100);
          wait_idle(150000);
          ready_percent = 100;
        end
      end
      default: fail({"unknown test ", test});
    endcase

    check_halves();
    $display("NOTE %s seed %0d: %0d regions, %0d end entries, %0d records, %0d lost in %0d regions",
             test, seed, planned, ends, records_seen, records_lost, cut_regions);
    $display("NOTE most regions waiting on a lane %0d, room low at the limit %0d cycles, entries held %0d cycles",
             waiting_max, room_low_at_limit, held_entries);
    $display("NOTE most entries ahead: header or end %0d, kept record %0d, end entries %0d",
             ahead_header_max, ahead_kept_max, ends_ahead_max);
    if (records_lost != 0)
      $display("NOTE fewest entries ahead of a first dropped record %0d", ahead_dropped_min);

    // The stimulus must reach the limits
    if (room_low_at_limit == 0) fail("the order room never fell at the limit");
    if (test != "hold_random" && held_entries == 0) fail("no header or end entry waited for room");
    if (test != "hold_ends" && records_lost == 0) fail("no record reached the record limit");
    $display("%s %s", errors == 0 ? "PASS" : "FAIL", test);
    $finish;
  end

endmodule
