// Lane transmitter testbench: the four lanes as jroi_top builds them, across a time wrap, a full queue and resets.
`timescale 1ns / 1ps
module tb_lane_tx_lanes #(
  parameter logic [15:0] TIME_START = 16'hF800, // timebase value as the board reset ends
  parameter bit SPLIT_HEADER = 0,               // lane 2 loses a low header entry to each reset
  parameter realtime RESET_LENGTH = 200.0       // ns that each reset request is held
);
  import jroi_pkg::*;

  logic clk_machine = 0, board_reset_n = 0, eth_clk = 0;
  logic reset_lane_req = 0, reset_core_req = 0;
  logic clk_core, clk_lane, clk_fast, clk_fast90, pll_lock;
  logic rst_core_root, rst_lane_root, rst_fast, rst_eth;

  jroi_clocks u_clocks (
    .clk_machine, .board_reset_n, .eth_osc(eth_clk), .clk_eth(),
    .reset_core_req, .reset_lane_req, .reset_fast_req(1'b0), .reset_eth_req(1'b0),
    .clk_core, .clk_lane, .clk_fast, .clk_fast90, .pll_lock,
    .rst_core(rst_core_root), .rst_lane(rst_lane_root), .rst_fast, .rst_eth
  );

  always #12.5 clk_machine = ~clk_machine;
  always #4 eth_clk = ~eth_clk;

  // RESET COPIES
  // The fanouts of jroi_top: lane l takes core copy 6 + l and lane copy l.
  localparam int CORE_COPIES = 24;
  logic [CORE_COPIES-1:0] rst_core;
  logic [5:0] rst_lane;

  reset_fanout #(.COPIES(CORE_COPIES), .GROUPS(4)) u_core_resets (.clk(clk_core), .rst_in(rst_core_root), .rst_out(rst_core));
  reset_fanout #(.COPIES(6)) u_lane_resets (.clk(clk_lane), .rst_in(rst_lane_root), .rst_out(rst_lane));

  // LANE TIMEBASE
  // The timebase and its copies load TIME_START where jroi_top loads 0, so that the lane
  // time wraps early in the run instead of after 655 us.
  logic [TIME_BITS-1:0] lane_time;
  logic rst_timebase;
  logic [NUM_LANES-1:0] timebase_reset;

  cdc_sync_reset u_rst_timebase (.clk(clk_lane), .rst_in(~board_reset_n | ~pll_lock), .rst_out(rst_timebase));

  always_ff @(posedge clk_lane)
    lane_time <= rst_timebase ? TIME_START : lane_time + 1'b1;

  reset_fanout #(.COPIES(NUM_LANES)) u_timebase_resets (.clk(clk_lane), .rst_in(rst_timebase), .rst_out(timebase_reset));

  // LANES
  int phase = 0;
  logic [NUM_LANES-1:0] lane_done, lane_mid_region;
  int lane_errors [NUM_LANES];
  int top_errors = 0;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic [TIME_BITS-1:0] time_copy;
    lane_entry_t in_entry;
    logic in_valid, in_ready, pad_clk;
    logic [3:0] pad_data;
    logic [31:0] cnt_regions, cnt_records, cnt_long_records, cnt_truncated, cnt_dropped;

    always_ff @(posedge clk_lane)
      time_copy <= timebase_reset[lane] ? TIME_START + 1'b1 : time_copy + 1'b1;

    lane_tx #(.LANE(lane)) u_tx (
      .clk_core, .rst_core(rst_core[6 + lane]), .in_entry, .in_valid, .in_ready, .in_reset(),
      .clk_lane, .clk_fast, .clk_fast90, .rst_lane(rst_lane[lane]), .lane_time(time_copy),
      .pad_clk, .pad_data,
      .cnt_regions, .cnt_records, .cnt_long_records, .cnt_truncated, .cnt_dropped
    );

    lane_bench #(.LANE(lane), .SPLIT_HEADER(SPLIT_HEADER)) u_bench (
      .clk_core, .clk_lane, .pll_lock, .rst_core_root, .rst_lane_root,
      .rst_core(rst_core[6 + lane]), .rst_lane(rst_lane[lane]), .lane_time(time_copy),
      .in_entry, .in_valid, .in_ready, .pad_clk, .pad_data,
      .cnt_regions, .cnt_records, .cnt_long_records, .cnt_truncated, .cnt_dropped,
      .queue_take(u_tx.queue_valid && u_tx.queue_ready), .queue_in_reset(u_tx.queue_in_reset),
      .queue_write_in_reset(u_tx.u_queue.wr_in_reset),
      .phase, .done(lane_done[lane]), .mid_region(lane_mid_region[lane]), .errors(lane_errors[lane])
    );

    // Every copy must equal the timebase in each cycle after the board reset.
    always @(posedge clk_lane)
      if (pll_lock && !rst_timebase && !timebase_reset[lane] && time_copy != lane_time) begin
        top_errors++;
        $display("%0t ERROR lane %0d: timebase copy %04h, timebase %04h", $time, lane, time_copy, lane_time);
      end
  end

  // Forwarded clock phase, checked on lane 0 as tb_lane_tx does
  realtime fast_edge = 0;
  int clock_checks = 0;

  always @(posedge clk_fast) fast_edge = $realtime;
  always @(posedge g_lane[0].pad_clk) begin
    if (pll_lock && fast_edge > 0) begin
      clock_checks++;
      if ($realtime - fast_edge < 1.24 || $realtime - fast_edge > 1.26) begin
        top_errors++;
        $display("%0t ERROR lane 0: forwarded clock %0.3f ns after tx_fast", $time, $realtime - fast_edge);
      end
    end
  end

  // SEQUENCE
  task automatic run_phase(int number, string name);
    phase = number;
    wait (lane_done == '1);
    $display("%0t phase %0d (%s) done", $time, number, name);
    phase = 0;
    wait (lane_done == '0);
  endtask

  // Both resets hit every lane inside the long region that each lane sends first.
  task automatic reset_phase(int number, string name, bit core);
    phase = number;
    fork
      begin wait (lane_mid_region == '1); end
      begin #20us; end
    join_any
    disable fork;
    if (lane_mid_region != '1) begin
      top_errors++;
      $display("%0t ERROR %s: lanes %04b inside their region", $time, name, lane_mid_region);
    end
    if (core) reset_core_req = 1;
    else      reset_lane_req = 1;
    #(RESET_LENGTH);
    reset_core_req = 0;
    reset_lane_req = 0;
    wait (lane_done == '1);
    $display("%0t phase %0d (%s) done", $time, number, name);
    phase = 0;
    wait (lane_done == '0);
  endtask

  initial begin
    int errors;
    #100 board_reset_n = 1;
    wait (pll_lock && rst_lane == '0 && rst_core[9:6] == '0);
    #3000;
    run_phase(1, "traffic across the time wrap");
    run_phase(2, "full queue");
    reset_phase(3, "lane reset in mid-region", 0);
    reset_phase(4, "core reset in mid-region", 1);
    phase = 5;
    wait (lane_done == '1);

    if (clock_checks < 100) begin
      top_errors++;
      $display("ERROR forwarded clock phase not checked");
    end
    errors = top_errors;
    foreach (lane_errors[lane]) errors += lane_errors[lane];
    if (errors == 0) $display("TEST tb_lane_tx_lanes PASS");
    else             $display("TEST tb_lane_tx_lanes FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("TEST tb_lane_tx_lanes FAIL (time-out in phase %0d)", phase);
    $finish;
  end
endmodule


// Writer, pin receiver and scoreboard of one lane.
module lane_bench
  import jroi_pkg::*;
#(
  parameter int LANE = 0,
  parameter bit SPLIT_HEADER = 0
) (
  input  logic        clk_core,
  input  logic        clk_lane,
  input  logic        pll_lock,
  input  logic        rst_core_root,
  input  logic        rst_lane_root,
  input  logic        rst_core,         // this lane's copies
  input  logic        rst_lane,
  input  logic [TIME_BITS-1:0] lane_time,
  output lane_entry_t in_entry,
  output logic        in_valid,
  input  logic        in_ready,
  input  logic        pad_clk,
  input  logic [3:0]  pad_data,
  input  logic [31:0] cnt_regions, cnt_records, cnt_long_records, cnt_truncated, cnt_dropped,
  input  logic        queue_take,       // lane queue read port
  input  logic        queue_in_reset,
  input  logic        queue_write_in_reset,
  input  int          phase,
  output logic        done,
  output logic        mid_region,
  output int          errors
);
  localparam realtime LANE_PERIOD = 10.0;
  localparam realtime CAPTURE_DELAY = 8.75;
  localparam realtime HEADER_LEAST = 67.5 + CAPTURE_DELAY;
  localparam realtime HEADER_MOST = 75.0 + CAPTURE_DELAY;
  localparam int QUEUE_LIMIT = 12;      // entries the lane queue lets in
  localparam int FLUSH_CYCLES = 8;      // core cycles from a reset edge to the write side's reset
  localparam int QUEUE_SLACK = 8;       // entries the lane can take before the writer sees it
  localparam realtime RESET_GRACE = 60.0;

  initial begin
    errors = 0;
    done = 0;
    in_valid = 0;
    in_entry = '0;
  end

  task automatic fail(string message);
    errors++;
    $display("%0t ERROR lane %0d: %s", $time, LANE, message);
  endtask

  // PIN RECEIVER
  // The symbol phase is found once from idle symbols and must hold through every lane and
  // core reset, because the gearbox phase follows the board reset alone.
  logic [15:0] pair_bits [4];
  int bit_count = 0;
  int symbol_phase = -1;
  logic [15:0] symbols [$];
  logic [TIME_BITS-1:0] symbol_end [$];
  realtime symbol_seen [$];

  function automatic logic [15:0] symbol_at(int shift);
    return {pair_bits[0][shift +: 4], pair_bits[1][shift +: 4], pair_bits[2][shift +: 4], pair_bits[3][shift +: 4]};
  endfunction

  always @(posedge pad_clk or negedge pad_clk) begin
    if (pll_lock && (symbol_phase >= 0 || !rst_lane)) begin
      for (int p = 0; p < 4; p++) pair_bits[p] = {pair_bits[p][14:0], pad_data[p]};
      bit_count++;
      if (symbol_phase < 0 && bit_count > 64) begin
        if (symbol_at(0) == LANE_IDLE_SYMBOL && symbol_at(4) == LANE_IDLE_SYMBOL && symbol_at(8) == LANE_IDLE_SYMBOL)
          symbol_phase = bit_count % 4;
      end else if (symbol_phase >= 0 && bit_count % 4 == symbol_phase) begin
        symbols.push_back(symbol_at(0));
        symbol_seen.push_back($realtime);
        fork
          begin
            #1.25;
            symbol_end.push_back(lane_time);
          end
        join_none
      end
    end
  end

  // Reset marks
  // No header can start once the queue's read side is in reset, and an older header
  // reaches the pins within five lane cycles, so a header seen more than RESET_GRACE after
  // that moment was written after the reset.
  realtime queue_resets [$], queue_reset_ends [$];
  bit lane_reset_window = 0;
  bit started = 0;

  always @(posedge queue_in_reset) if (started) queue_resets.push_back($realtime);
  always @(negedge queue_in_reset)
    if (queue_reset_ends.size() < queue_resets.size()) queue_reset_ends.push_back($realtime);

  always @(posedge rst_lane) if (started) lane_reset_window = 1;
  always @(negedge rst_lane) lane_reset_window = 0;

  // A low header entry whose first crossing stage is still held by the queue's unit reset
  // crosses in the same lane cycle as the high entry behind it.
  function automatic bit held_by_reset(realtime written);
    foreach (queue_resets[i])
      if (queue_resets[i] < written + LANE_PERIOD && (i >= queue_reset_ends.size() || queue_reset_ends[i] >= written))
        return 1;
    return 0;
  endfunction

  function automatic int resets_before(realtime moment);
    int count = 0;
    foreach (queue_resets[i]) if (queue_resets[i] + RESET_GRACE < moment) count++;
    return count;
  endfunction

  function automatic int resets_until(realtime moment);
    int count = 0;
    foreach (queue_resets[i]) if (queue_resets[i] < moment) count++;
    return count;
  endfunction

  // REGION ASSEMBLY
  typedef struct {
    logic [79:0] header;
    logic [47:0] records [$];
    int lengths [$];
    logic [TIME_BITS-1:0] ends [$];
    logic [15:0] trailer;
    bit cut;                         // ended by a lane reset, without a trailer
    logic [TIME_BITS-1:0] header_end;
    realtime header_seen;
    realtime trailer_seen;
    int idle_before;
  } region_t;

  region_t regions [$];
  int open_event = -1, open_records = 0;
  int window_symbols = 0;

  initial begin
    region_t region;
    int state = 0, left = 0, idle_run = 0;
    bit framed = 0;
    logic [79:0] value;
    realtime record_seen;
    forever begin
      logic [15:0] symbol;
      logic [TIME_BITS-1:0] ends;
      realtime seen;
      wait (symbols.size() > 0 && symbol_end.size() > 0);
      symbol = symbols.pop_front();
      ends = symbol_end.pop_front();
      seen = symbol_seen.pop_front();

      // Lane reset
      // The region on the wire ends without its trailer, and a record cut in two is
      // dropped. Past the symbols already in the gearbox the lane must send idle symbols.
      if (lane_reset_window) begin
        if (framed) begin
          region.cut = 1;
          region.trailer = '0;
          region.trailer_seen = seen;
          regions.push_back(region);
          framed = 0;
        end
        left = 0;
        idle_run = 0;
        open_event = -1;
        window_symbols++;
        if (window_symbols > 4 && symbol != LANE_IDLE_SYMBOL)
          fail($sformatf("symbol %04h during the lane reset", symbol));
        continue;
      end
      window_symbols = 0;

      if (left == 0) begin
        value = '0;
        record_seen = seen;
        if (symbol == LANE_IDLE_SYMBOL) begin
          idle_run++;
          continue;
        end
        casez (symbol[15:13])
          3'b110: begin state = 1; left = 5; end
          3'b111: begin state = 2; left = 1; end
          3'b01?: begin state = 3; left = 2; end
          3'b10?: begin state = 4; left = 3; end
          default: begin fail($sformatf("bad symbol %04h", symbol)); continue; end
        endcase
      end
      value = {value[63:0], symbol};
      left--;
      if (left == 0) begin
        if (state == 1 && framed) fail("header inside a region");
        if (state != 1 && !framed) fail("record or trailer outside a region");
        framed = state != 2;
        case (state)
          1: begin
            region.header = value;
            region.records.delete();
            region.lengths.delete();
            region.ends.delete();
            region.trailer = '0;
            region.cut = 0;
            region.header_end = ends;
            region.header_seen = record_seen;
            region.idle_before = idle_run;
            open_event = int'(value[76:65]);
            open_records = 0;
          end
          2: begin
            region.trailer = value[15:0];
            region.trailer_seen = seen;
            regions.push_back(region);
            idle_run = 0;
            open_event = -1;
          end
          3: begin
            region.records.push_back({16'h0, value[31:0]});
            region.lengths.push_back(2);
            region.ends.push_back(ends);
            open_records++;
          end
          default: begin
            region.records.push_back(value[47:0]);
            region.lengths.push_back(3);
            region.ends.push_back(ends);
            open_records++;
          end
        endcase
      end
    end
  end

  // SCOREBOARD
  // Regions are rebuilt from the entries that the queue accepts. A reset of either side
  // loses every entry accepted before the queue first refuses one, and each reset starts a
  // new epoch. Entries of a region whose low header entry was lost are orphans, which the
  // lane must drop without a symbol or a count.
  typedef struct {
    logic [79:0] header;
    logic [TIME_BITS-1:0] deadline;
    realtime low_written;
    bit behind_orphans;              // orphan entries written just ahead of the low entry
    realtime high_written;
    logic [TIME_BITS-1:0] high_time;
    logic [47:0] records [$];
    int lengths [$];
    logic [TIME_BITS-1:0] written [$];
    logic [1:0] flags;
    int epoch;
    bit partial;                     // end entry lost to a reset
    bit first_after_reset;
    bit behind_count;                // count entry between the end entry ahead and the header
  } queued_t;

  queued_t queued [$];
  queued_t filling;
  int fill_state = 0;                // 0 outside a region, 1 low entry taken, 2 both header entries
  int epoch = 0;
  bit flush_pending = 0, epoch_has_region = 0;
  logic rst_core_before = 1, rst_lane_before = 1;
  int cut_kind [int];                // by event number: 1 cut inside the region, 2 every record dropped
  logic [31:0] orphan_highs [$];
  int accepted = 0, taken = 0, lost_entries = 0, lost_regions = 0;
  int orphan_records = 0, orphan_ends = 0;
  realtime orphan_written = -1.0e9;
  int accept_count = 0;
  int flush_wait = 0, flush_most = 0;

  // Count entries of this epoch. The bench closes no region, so every count is added whole.
  int ahead_total = 0, count_entries = 0, first_counts = 0;
  bit count_between = 0;

  // Queue occupancy
  int occupancy_most = 0, refusals = 0, hold_cycles = 0, hold_short = 0;
  int lagged_most = 0;
  int taken_before [2] = '{0, 0};    // reads at the last two core edges
  bit holding = 0;
  bit recovering = 0;                // from a reset until the queue takes entries again

  always @(posedge clk_lane) if (queue_take) taken++;
  always @(posedge clk_core) if (in_valid && in_ready) accept_count++;

  always @(posedge clk_core) if (started) begin
    int level, lagged_level;
    level = accepted - taken;
    lagged_level = accepted - taken_before[1];

    // Reset edges
    if ((rst_core && !rst_core_before) || (rst_lane && !rst_lane_before)) begin
      if (!flush_pending) flush_wait = 0;
      flush_pending = 1;
      recovering = 1;
    end
    if (flush_pending) begin
      flush_wait++;
      if (flush_wait > flush_most) flush_most = flush_wait;
      if (flush_wait == FLUSH_CYCLES + 1)
        fail($sformatf("the queue's write side showed no reset %0d core cycles after the reset began", FLUSH_CYCLES));
    end
    if (recovering && in_ready && !rst_core && !rst_lane && !flush_pending) recovering = 0;
    rst_core_before = rst_core;
    rst_lane_before = rst_lane;

    // The queue may still take entries until its write side shows the reset, which takes a
    // few core cycles for a lane reset, and none from then until the reset is over. A full
    // queue refuses before that for want of room, so the refusal does not mark the flush.
    if (in_valid && in_ready && (rst_lane || rst_core || queue_write_in_reset) && !flush_pending)
      fail("the queue accepted an entry while its lane or core side was in reset");

    if (flush_pending && queue_write_in_reset) begin
      if (fill_state == 2) begin
        filling.partial = 1;
        queued.push_back(filling);
      end
      fill_state = 0;
      flush_pending = 0;
      epoch++;
      epoch_has_region = 0;
      ahead_total = 0;
      count_between = 0;
      accepted = 0;
      taken = 0;
      taken_before = '{0, 0};
    end else if (in_valid && in_ready) begin
      accepted++;
      if (flush_pending) begin
        lost_entries++;
      end else begin
        case (in_entry.kind)
          LQ_HEADER_LO: begin
            filling.records.delete();
            filling.lengths.delete();
            filling.written.delete();
            filling.header[47:0] = in_entry.data;
            filling.low_written = $realtime;
            filling.behind_orphans = $realtime - orphan_written < 10 * LANE_PERIOD;
            filling.partial = 0;
            filling.epoch = epoch;
            filling.first_after_reset = epoch > 0 && !epoch_has_region;
            filling.behind_count = count_between;
            count_between = 0;
            fill_state = 1;
          end
          LQ_HEADER_HI: begin
            if (fill_state == 1) begin
              filling.header[79:48] = {3'b110, in_entry.data[28:0]};
              filling.deadline = in_entry.data[47:32];
              filling.high_written = $realtime;
              filling.high_time = lane_time;
              fill_state = 2;
            end else begin
              orphan_highs.push_back({3'b110, in_entry.data[28:0]});
              orphan_written = $realtime;
            end
          end
          LQ_SHORT, LQ_LONG: begin
            if (fill_state == 2) begin
              filling.records.push_back(in_entry.kind == LQ_LONG ? in_entry.data : {16'h0, in_entry.data[31:0]});
              filling.lengths.push_back(in_entry.kind == LQ_LONG ? 3 : 2);
              filling.written.push_back(lane_time);
            end else begin
              orphan_records++;
              orphan_written = $realtime;
            end
          end
          LQ_COUNT: begin
            ahead_total += int'(in_entry.data[15:8]);
            count_entries++;
            first_counts += epoch > 0 && accepted == 1;
            count_between = fill_state == 0;
          end
          default: begin
            if (fill_state == 2) begin
              filling.flags = in_entry.data[1:0];
              queued.push_back(filling);
              epoch_has_region = 1;
            end else begin
              orphan_ends++;
              orphan_written = $realtime;
            end
            fill_state = 0;
          end
        endcase
      end
    end

    // Full queue
    // The write side sees a read two core cycles late at the soonest, so the entries
    // accepted less those taken two cycles ago never exceed the limit either.
    if (!recovering && in_valid) begin
      if (level > occupancy_most) occupancy_most = level;
      if (lagged_level > lagged_most) lagged_most = lagged_level;
      if (level > QUEUE_LIMIT) fail($sformatf("%0d entries in a queue that lets in %0d", level, QUEUE_LIMIT));
      if (lagged_level > QUEUE_LIMIT)
        fail($sformatf("%0d entries accepted beyond the reads of two core cycles ago, in a queue that lets in %0d",
                       lagged_level, QUEUE_LIMIT));
      if (!in_ready) begin
        refusals++;
        if (level < QUEUE_LIMIT - QUEUE_SLACK)
          fail($sformatf("the queue refused an entry with %0d entries in it", level));
      end
      if (holding) begin
        hold_cycles++;
        if (level < QUEUE_LIMIT - QUEUE_SLACK) hold_short++;
      end
    end
    taken_before[1] = taken_before[0];
    taken_before[0] = taken;
  end

  // CHECKER
  int checked = 0, sent_total = 0, long_total = 0, truncated_total = 0, dropped_total = 0;
  int tally_epoch = 0;
  int empty_regions = 0, inside_cuts = 0, whole_drops = 0;
  int wrap_cuts = 0, wrap_drops = 0, wrap_regions = 0, wrap_records = 0;
  int lane_cuts = 0, core_closes = 0, close_counted = 0, first_regions = 0;
  int queued_headers = 0, waiting_headers = 0;
  realtime close_least = 1.0e9, close_most = 0.0;
  realtime restart_least = 1.0e9, restart_most = 0.0;  // first header after a reset
  int late_lows = 0, orphan_followers = 0;

  function automatic bit wrapped(logic [TIME_BITS-1:0] later, logic [TIME_BITS-1:0] earlier);
    return later < earlier && $signed(TIME_BITS'(later - earlier)) > 0;
  endfunction

  function automatic bit matches_orphan(logic [79:0] header);
    foreach (orphan_highs[i]) if (orphan_highs[i] == header[79:48]) return 1;
    return 0;
  endfunction

  initial begin
    realtime previous_trailer = -1.0;
    int previous_epoch = 0;
    forever begin
      region_t got;
      queued_t want;
      string name;
      int sent, count, kind, region_epoch;
      bit cut, closed, restart, late_low;
      logic [15:0] trailer;
      realtime earliest, latest;

      wait (regions.size() > 0);
      got = regions.pop_front();
      name = $sformatf("region %0d", got.header[76:65]);

      // The queue reset that ends a region may be marked after its last symbol.
      if ($realtime < got.trailer_seen + 2 * RESET_GRACE) #(got.trailer_seen + 2 * RESET_GRACE - $realtime);
      region_epoch = resets_before(got.header_seen);
      restart = region_epoch != previous_epoch;
      if (restart) previous_trailer = -1.0;
      previous_epoch = region_epoch;

      // Regions lost to a reset
      while (queued.size() > 0 && queued[0].epoch < region_epoch) begin
        if (queued[0].first_after_reset)
          fail($sformatf("region %0d, the first after a reset, never reached the pins", queued[0].header[76:65]));
        void'(queued.pop_front());
        lost_regions++;
      end
      if (region_epoch > tally_epoch) begin
        {checked, sent_total, long_total, truncated_total, dropped_total} = '0;
        tally_epoch = region_epoch;
      end

      // A region that matches no queued header is counted as the lane counts it, so that
      // it gives one error and not one for every check behind it.
      if (queued.size() == 0 || got.header != queued[0].header) begin
        if (matches_orphan(got.header))
          fail($sformatf("%s sent from a high header entry whose low entry was lost to the reset, header %020h, low entry %012h",
                         name, got.header, got.header[47:0]));
        else if (queued.size() == 0)
          fail($sformatf("%s on the pins but never queued", name));
        else
          fail($sformatf("%s: header %020h, expected %020h", name, got.header, queued[0].header));
        if (!got.cut) begin
          checked++;
          sent_total += got.records.size();
          foreach (got.lengths[i]) if (got.lengths[i] == 3) long_total++;
          truncated_total += got.trailer[12];
          previous_trailer = got.trailer_seen;
        end
        continue;
      end
      want = queued.pop_front();

      sent = got.records.size();
      count = want.records.size();
      for (int i = 0; i < sent && i < count; i++) begin
        if (got.records[i] != want.records[i] || got.lengths[i] != want.lengths[i])
          fail($sformatf("%s: record %0d is %012h in %0d symbols, expected %012h in %0d", name, i,
                         got.records[i], got.lengths[i], want.records[i], want.lengths[i]));
        if ($signed(TIME_BITS'(want.deadline - got.ends[i])) < 0)
          fail($sformatf("%s: record %0d ended at %04h, deadline %04h", name, i, got.ends[i], want.deadline));
        if (wrapped(got.ends[i], want.written[i])) wrap_records++;
      end
      if (sent > count) fail($sformatf("%s: %0d records sent, %0d queued", name, sent, count));

      // Cut by a lane reset
      if (got.cut) begin
        if (resets_until(got.trailer_seen + RESET_GRACE) <= region_epoch)
          fail($sformatf("%s ended without a trailer and without a reset", name));
        lane_cuts++;
        previous_trailer = -1.0;
        continue;
      end

      // Closed by a core reset
      // A trailer seen more than RESET_GRACE after the queue reset was loaded after it, so
      // the lane was still in the region and its end entry, if written, was lost. The
      // trailer then carries the truncated and incomplete flags and the records sent.
      closed = region_epoch < queue_resets.size() && got.trailer_seen > queue_resets[region_epoch] + RESET_GRACE;
      if (closed) begin
        if (got.trailer != {3'b111, 3'b110, 2'b00, 8'(sent)})
          fail($sformatf("%s: trailer %04h after the core reset, %0d records sent", name, got.trailer, sent));
        if (region_epoch < queue_resets.size()) begin
          realtime close_delay;
          close_delay = got.trailer_seen - queue_resets[region_epoch];
          if (close_delay < close_least) close_least = close_delay;
          if (close_delay > close_most) close_most = close_delay;
        end
        core_closes++;
        previous_trailer = -1.0;
        continue;
      end
      if (want.partial) fail($sformatf("%s lost its end entry to a reset but ends with trailer %04h", name, got.trailer));

      // Trailer and deadline cut
      cut = sent < count;
      trailer = {3'b111, cut, want.flags[0], want.flags[1], 2'b00, 8'(sent)};
      if (got.trailer != trailer)
        fail($sformatf("%s: trailer %04h, expected %04h", name, got.trailer, trailer));
      if (cut) begin
        logic [TIME_BITS-1:0] previous_end;
        previous_end = sent > 0 ? got.ends[sent-1] : got.header_end;
        if ($signed(TIME_BITS'(previous_end - want.written[sent])) < 20)
          fail($sformatf("%s: record %0d was queued too late to judge the cut", name, sent));
        else if ($signed(TIME_BITS'(want.deadline - previous_end - want.lengths[sent])) >= 0)
          fail($sformatf("%s: record %0d dropped although it ends at %04h, deadline %04h", name, sent,
                         TIME_BITS'(previous_end + want.lengths[sent]), want.deadline));
      end
      kind = cut_kind.exists(int'(want.header[76:65])) ? cut_kind[int'(want.header[76:65])] : 0;
      if (kind == 0 && cut) fail($sformatf("%s: %0d of %0d records under a loose deadline", name, sent, count));
      if (kind == 1 && (sent == 0 || !cut)) fail($sformatf("%s: %0d of %0d records is not a cut inside", name, sent, count));
      if (kind == 2 && (sent != 0 || count == 0)) fail($sformatf("%s: %0d of %0d records after the deadline", name, sent, count));

      // Header timing
      // The header follows the trailer ahead in the next lane cycle, or leaves its high
      // entry's latency after the write when that is later. After a reset the low entry
      // can cross late and hold the queue head for the high entry's cycle, and orphans just
      // ahead pass the entry stage first, so either case adds one lane cycle. A count entry
      // between two regions passes the entry stage as well and adds one more.
      late_low = held_by_reset(want.low_written);
      earliest = want.high_written + HEADER_LEAST;
      latest = want.high_written + HEADER_MOST + (late_low || want.behind_orphans ? LANE_PERIOD : 0.0);
      late_lows += late_low;
      orphan_followers += want.behind_orphans;
      if (restart) begin
        if (got.header_seen - want.high_written < restart_least) restart_least = got.header_seen - want.high_written;
        if (got.header_seen - want.high_written > restart_most) restart_most = got.header_seen - want.high_written;
      end
      if (previous_trailer >= 0) begin
        if (previous_trailer + LANE_PERIOD > earliest) earliest = previous_trailer + LANE_PERIOD;
        if (previous_trailer + LANE_PERIOD > latest) latest = previous_trailer + LANE_PERIOD;
        if (previous_trailer + LANE_PERIOD >= want.high_written + HEADER_MOST) queued_headers++;
        else waiting_headers++;
      end
      if (want.behind_count) latest += LANE_PERIOD;
      if (got.header_seen < earliest - 0.1 || got.header_seen > latest + 0.1)
        fail($sformatf("%s: header %0.2f ns after its high entry, expected %0.2f to %0.2f (%0d idle)", name,
                       got.header_seen - want.high_written, earliest - want.high_written,
                       latest - want.high_written, got.idle_before));
      previous_trailer = got.trailer_seen;

      // Tallies
      checked++;
      sent_total += sent;
      foreach (got.lengths[i]) if (got.lengths[i] == 3) long_total++;
      truncated_total += cut;
      dropped_total += count - sent;
      empty_regions += count == 0;
      inside_cuts += cut && sent > 0;
      whole_drops += cut && sent == 0;
      first_regions += want.first_after_reset;
      if (wrapped(want.deadline, want.high_time)) begin
        wrap_regions++;
        wrap_cuts += kind == 1;
      end
      if (kind == 2 && wrapped(want.high_time, want.deadline)) wrap_drops++;
    end
  end

  // WRITER
  // The writer learns of each take from the scoreboard, which samples the port as the
  // queue does. A writer that reads in_ready itself after a clock edge can see the next
  // cycle's value and lose an entry where the ready rises.
  task automatic push(lane_entry_kind_t kind, logic [47:0] data);
    int target = accept_count + 1;
    in_entry <= '{kind: kind, data: data};
    in_valid <= 1;
    wait (accept_count >= target);
  endtask

  logic [47:0] plan_records [$];
  int plan_lengths [$];

  // Records of the next region (mix 0 both kinds, 1 short only, 2 long only), and the lane
  // cycles that the whole region takes.
  function automatic int plan_region(int count, int mix);
    int cycles = 6;
    plan_records.delete();
    plan_lengths.delete();
    for (int i = 0; i < count; i++) begin
      if (mix == 2 || (mix == 0 && $urandom_range(0, 2) == 0)) begin
        plan_records.push_back({2'b10, 14'($urandom), 32'($urandom)});
        plan_lengths.push_back(3);
      end else begin
        plan_records.push_back({16'h0, 2'b01, 30'($urandom)});
        plan_lengths.push_back(2);
      end
      cycles += plan_lengths[i];
    end
    return cycles;
  endfunction

  function automatic logic [79:0] new_header(int event_number);
    return {3'b110, 12'(event_number), 2'($urandom), 18'($urandom), 10'($urandom),
            12'($urandom), 12'($urandom), 4'(1 << LANE), 1'b0, 6'h0};
  endfunction

  // The top bits of the high header entry carry the multicast's flags and are never sent,
  // so they are random here.
  function automatic logic [47:0] high_entry(logic [TIME_BITS-1:0] deadline, logic [79:0] header);
    return {deadline, 3'($urandom), header[76:48]};
  endfunction

  function automatic logic [47:0] end_entry(int records, logic [1:0] flags);
    return {32'h0, 8'(records), 6'h0, flags};
  endfunction

  function automatic logic [47:0] count_entry(int records);
    return {32'h0, 8'(records), 8'h0};
  endfunction

  task automatic write_planned(int event_number, logic [TIME_BITS-1:0] deadline, logic [1:0] flags, int end_pause);
    logic [79:0] header = new_header(event_number);
    push(LQ_HEADER_LO, header[47:0]);
    push(LQ_HEADER_HI, high_entry(deadline, header));
    foreach (plan_records[i]) push(plan_lengths[i] == 3 ? LQ_LONG : LQ_SHORT, plan_records[i]);
    if (end_pause > 0) begin
      in_valid <= 0;
      repeat (end_pause) @(posedge clk_core);
    end
    push(LQ_END, end_entry(plan_records.size(), flags));
  endtask

  task automatic pause(int cycles);
    in_valid <= 0;
    repeat (cycles) @(posedge clk_core);
  endtask

  // Regions of up to ten records with random pauses, which the lane keeps up with. Every
  // fourth region follows a count entry.
  task automatic busy_region(int event_number);
    pause($urandom_range(0, 3) == 0 ? $urandom_range(0, 60) : $urandom_range(0, 12));
    if (event_number % 4 == 0) push(LQ_COUNT, count_entry($urandom_range(1, 20)));
    void'(plan_region($urandom_range(0, 5) == 0 ? 0 : $urandom_range(1, 10), $urandom_range(0, 2)));
    write_planned(event_number, lane_time + 16'd3000, 2'($urandom), $urandom_range(0, 3) == 0 ? $urandom_range(1, 20) : 0);
  endtask

  task automatic wait_idle(string name);
    in_valid <= 0;
    @(posedge clk_core);
    fork
      begin wait (queued.size() == 0 && fill_state == 0 && regions.size() == 0); end
      begin #200us; fail($sformatf("%s: %0d regions still queued", name, queued.size())); end
    join_any
    disable fork;
    #500;
    @(posedge clk_core);
  endtask

  // Lane counters against the pins, from the last reset on. A region that a core reset
  // closes may be counted or cleared, depending on where its trailer falls against the
  // counters' clear.
  task automatic check_counters(string name, bit after_close);
    bit exact, with_close;
    exact = cnt_regions == checked && cnt_records == sent_total && cnt_long_records == long_total &&
            cnt_truncated == truncated_total && cnt_dropped == dropped_total + ahead_total;
    with_close = after_close && cnt_regions == checked + 1 && cnt_records == sent_total &&
                 cnt_long_records == long_total && cnt_truncated == truncated_total + 1 &&
                 cnt_dropped == dropped_total + ahead_total;
    close_counted += with_close;
    if (!exact && !with_close)
      fail($sformatf("%s: counters %0d %0d %0d %0d %0d, pins %0d %0d %0d %0d and %0d + %0d dropped", name, cnt_regions,
                     cnt_records, cnt_long_records, cnt_truncated, cnt_dropped, checked, sent_total,
                     long_total, truncated_total, dropped_total, ahead_total));
  endtask

  task automatic finish_phase(string name, bit after_close);
    wait_idle(name);
    while (queued.size() > 0 && queued[0].epoch < epoch) begin
      void'(queued.pop_front());
      lost_regions++;
    end
    check_counters(name, after_close);
    done = 1;
    wait (phase == 0);
    done = 0;
  endtask

  // Reset traffic
  // Region A is on the wire when the reset comes and region B is being written, one record
  // every few core cycles. Lanes 0 and 3 keep writing B, whose rest are orphans, with a count
  // entry behind its third record. Lane 1 holds the low header entry of the next region
  // through the reset, and through the lane reset a count entry ahead of it. Lane 2 holds
  // the end entry of B through it, or with SPLIT_HEADER writes the low header entry of a new
  // region before the queue refuses and the high entry after the reset. Every lane then
  // writes two regions with a count entry between them.
  // B starts once A's end entry is in the queue, so at most QUEUE_LIMIT of A's entries are
  // left. A has long records only, which leave one in three lane cycles, so that every lane
  // is still in A when the reset reaches its queue.
  bit reset_seen = 0, writing_second = 0;
  int first_event = -1;

  // The reset waits until the writer sees room for one more entry, so that lane 2 can
  // write its low header entry before the queue refuses.
  assign mid_region = writing_second && open_event == first_event && open_records >= 8 &&
                      accepted - taken_before[1] <= QUEUE_LIMIT - 2;

  always @(posedge rst_core_root or posedge rst_lane_root) if (started) reset_seen = 1;

  task automatic reset_traffic(int base);
    logic [79:0] header;
    int pace = LANE == 3 ? 5 : 6;
    int epoch_before = epoch;
    bit stops = LANE == 1 || LANE == 2;
    bit stopped = 0;
    int records_written = 0;

    reset_seen = 0;
    first_event = base;
    void'(plan_region(80, 2));
    write_planned(base, lane_time + 16'd3000, 2'b00, 0);

    header = new_header(base + 1);
    push(LQ_HEADER_LO, header[47:0]);
    push(LQ_HEADER_HI, high_entry(lane_time + 16'd8000, header));
    writing_second = 1;
    void'(plan_region(150, 0));
    foreach (plan_records[i]) begin
      push(plan_lengths[i] == 3 ? LQ_LONG : LQ_SHORT, plan_records[i]);
      records_written++;
      if (!stops && i == 2) push(LQ_COUNT, count_entry(2 + LANE));
      in_valid <= 0;
      for (int k = 0; k < pace && !(stops && reset_seen); k++) @(posedge clk_core);
      if (stops && reset_seen) begin
        stopped = 1;
        break;
      end
    end
    writing_second = 0;

    if (!stopped) begin
      push(LQ_END, end_entry(records_written, 2'b00));
    end else if (LANE == 2 && SPLIT_HEADER) begin
      header = new_header(base + 2);
      push(LQ_HEADER_LO, header[47:0]);
      in_valid <= 0;
      wait (epoch > epoch_before);
      @(posedge clk_core);
      push(LQ_HEADER_HI, high_entry(lane_time + 16'd3000, header));
      void'(plan_region(4, 0));
      foreach (plan_records[i]) push(plan_lengths[i] == 3 ? LQ_LONG : LQ_SHORT, plan_records[i]);
      push(LQ_END, end_entry(4, 2'b00));
    end else begin
      wait (epoch > epoch_before);
      if (LANE == 1 && phase == 3) push(LQ_COUNT, count_entry(9));
      @(posedge clk_core);
      if (LANE == 2) push(LQ_END, end_entry(records_written, 2'b00));
    end

    void'(plan_region(6, 0));
    write_planned(base + 3, lane_time + 16'd3000, 2'b01, 0);
    push(LQ_COUNT, count_entry(4 + LANE));
    void'(plan_region(3, 1));
    write_planned(base + 4, lane_time + 16'd3000, 2'b00, 0);
  endtask

  // SEQUENCE
  initial begin
    logic [TIME_BITS-1:0] start, loose;
    int cycles, before_wrap = 0;

    wait (pll_lock && !rst_lane && !rst_core);
    started = 1;

    // Traffic across the wrap
    // Busy traffic until the lane time is 800 ticks short of the wrap, then a region cut
    // by a deadline past the wrap, loose regions behind it, and after the wrap a region
    // whose deadline lies before it.
    wait (phase == 1);
    @(posedge clk_core);
    while (TIME_BITS'(16'd0 - lane_time) > 16'd800 && TIME_BITS'(16'd0 - lane_time) < 16'd30000) begin
      busy_region(1 + before_wrap);
      before_wrap++;
    end
    wait_idle("before the wrap");
    wait (lane_time == 16'hFF90 + 16'(4 * LANE));
    @(posedge clk_core);
    start = lane_time + 16'd8;
    loose = lane_time + 16'd3000;
    cut_kind[500] = 1;
    write_planned(500, start + 16'(5 + plan_region(120, 0) / 2), 2'b00, 0);
    void'(plan_region(12, 0)); write_planned(501, loose, 2'b01, 0);
    void'(plan_region(0, 0));  write_planned(502, loose, 2'b10, 0);
    void'(plan_region(10, 2)); write_planned(503, loose, 2'b11, 0);
    in_valid <= 0;
    while (lane_time < 16'd4 || lane_time > 16'h4000) @(posedge clk_core);
    cut_kind[504] = 2;
    void'(plan_region(5, 0));  write_planned(504, 16'hFFF0, 2'b01, 0);
    for (int k = 0; k < 30; k++) busy_region(510 + k);
    finish_phase("across the wrap", 0);

    // Full queue
    // Long records leave at one entry in three lane cycles and the writer offers one every
    // core cycle, so the queue fills within a few microseconds and is held at its limit.
    wait (phase == 2);
    @(posedge clk_core);
    begin
      realtime hold_end = 0;
      for (int k = 0; k < 400 && (hold_end == 0 || $realtime < hold_end); k++) begin
        void'(plan_region(40, k % 4 == 3 ? 0 : 2));
        write_planned(1000 + k, lane_time + 16'd4000, 2'($urandom), 0);
        if (hold_end == 0 && refusals > 0) begin
          hold_end = $realtime + 24us;
          holding = 1;
        end
      end
      holding = 0;
    end
    finish_phase("full queue", 0);

    // Lane reset in mid-region
    wait (phase == 3);
    @(posedge clk_core);
    reset_traffic(2000);
    finish_phase("lane reset", 0);

    // Core reset in mid-region
    wait (phase == 4);
    @(posedge clk_core);
    reset_traffic(3000);
    finish_phase("core reset", 1);

    // Coverage
    // Each count is one that the sequence must reach, whatever the timing of the lane.
    wait (phase == 5);
    @(posedge clk_core);
    if (before_wrap < 10) fail($sformatf("%0d regions before the wrap", before_wrap));
    if (wrap_cuts != 1 || wrap_drops != 1 || wrap_regions < 3 || wrap_records < 5)
      fail($sformatf("wrap: %0d cuts and %0d whole drops across it, %0d regions and %0d records",
                     wrap_cuts, wrap_drops, wrap_regions, wrap_records));
    if (occupancy_most < QUEUE_LIMIT - QUEUE_SLACK || lagged_most != QUEUE_LIMIT || hold_cycles < 1500 ||
        hold_short != 0 || refusals < 500)
      fail($sformatf("full queue: most %0d entries (%0d beyond the reads of two cycles ago), held %0d cycles, %0d short, %0d refusals",
                     occupancy_most, lagged_most, hold_cycles, hold_short, refusals));
    if (lane_cuts != 1 || core_closes != 1)
      fail($sformatf("%0d regions cut by the lane reset, %0d closed by the core reset", lane_cuts, core_closes));
    if (first_regions != 2)
      fail($sformatf("%0d of 2 first regions after a reset", first_regions));
    if (count_entries < 8 || first_counts != int'(LANE == 1))
      fail($sformatf("%0d count entries, %0d first after a reset", count_entries, first_counts));
    if ((LANE == 0 || LANE == 3) && orphan_records < 20)
      fail($sformatf("%0d orphan records", orphan_records));
    if (LANE == 2 && !SPLIT_HEADER && orphan_ends != 2)
      fail($sformatf("%0d orphan end entries", orphan_ends));
    if (LANE == 2 && SPLIT_HEADER && orphan_highs.size() != 2)
      fail($sformatf("%0d orphan high header entries", orphan_highs.size()));
    $display("tb_lane_tx_lanes lane %0d: %0d regions before the wrap, across it %0d regions, %0d records, %0d cut, %0d dropped whole",
             LANE, before_wrap, wrap_regions, wrap_records, wrap_cuts, wrap_drops);
    $display("tb_lane_tx_lanes lane %0d: full queue at most %0d entries, held %0d core cycles, %0d refusals, %0d beyond the reads of two cycles ago, write side reset %0d core cycles after the reset edge at most",
             LANE, occupancy_most, hold_cycles, refusals, lagged_most, flush_most);
    $display("tb_lane_tx_lanes lane %0d: resets cut %0d and closed %0d regions (trailer %0.1f to %0.1f ns after the queue reset, counted %0d), lost %0d regions and %0d entries, orphans %0d records %0d ends %0d high entries, %0d first regions after a reset",
             LANE, lane_cuts, core_closes, close_least, close_most, close_counted, lost_regions, lost_entries,
             orphan_records, orphan_ends, orphan_highs.size(), first_regions);
    $display("tb_lane_tx_lanes lane %0d: headers queued behind their trailer %0d, after a wait %0d, first after a reset %0.2f to %0.2f ns after its high entry (%0d low entries held by the reset, %0d right behind orphans), empty regions %0d, cuts inside %0d, dropped whole %0d, count entries %0d",
             LANE, queued_headers, waiting_headers, restart_least - CAPTURE_DELAY, restart_most - CAPTURE_DELAY, late_lows, orphan_followers,
             empty_regions, inside_cuts, whole_drops, count_entries);
    done = 1;
  end
endmodule
