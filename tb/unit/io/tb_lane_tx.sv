// Lane transmitter testbench: main PLL model, deadline truncation, engine counts and closed regions.
`timescale 1ns / 1ps
module tb_lane_tx #(
  parameter bit BACK_TO_BACK = 0,     // regions written back to back instead of one at a time
  parameter bit RESET_COUNTS = 0      // count entries of closed regions around a lane and a core reset
);
  import jroi_pkg::*;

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
  logic pad_clk;
  logic [3:0] pad_data;
  logic [31:0] cnt_regions, cnt_records, cnt_long_records, cnt_truncated, cnt_dropped;

  lane_tx #(.LANE(0)) dut (
    .clk_core, .rst_core, .in_entry, .in_valid, .in_ready, .in_reset(),
    .clk_lane, .clk_fast, .clk_fast90, .rst_lane, .lane_time,
    .pad_clk, .pad_data,
    .cnt_regions, .cnt_records, .cnt_long_records, .cnt_truncated, .cnt_dropped
  );

  int errors = 0;
  task automatic fail(string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endtask

  // DROPPED never steps back, except where a lane or core reset clears it.
  logic [31:0] dropped_before = '0;
  int quiet_cycles = 0;

  always @(posedge clk_lane) begin
    if (rst_lane || rst_core) quiet_cycles = 0;
    else if (quiet_cycles < 20) quiet_cycles++;
    if (quiet_cycles == 20 && cnt_dropped < dropped_before)
      fail($sformatf("DROPPED stepped back from %0d to %0d", dropped_before, cnt_dropped));
    dropped_before = cnt_dropped;
  end

  // CLOCK CHECKS
  realtime core_edge = 0, lane_edge = 0, fast_edge = 0, fast90_edge = 0;
  int clock_checks = 0;
  always @(posedge clk_core) begin
    if (pll_lock && core_edge > 0 && ($realtime - core_edge < 12.49 || $realtime - core_edge > 12.51))
      fail($sformatf("core period %0.3f", $realtime - core_edge));
    core_edge = $realtime;
  end
  always @(posedge clk_lane) begin
    if (pll_lock && lane_edge > 0 && ($realtime - lane_edge < 9.99 || $realtime - lane_edge > 10.01))
      fail($sformatf("lane period %0.3f", $realtime - lane_edge));
    lane_edge = $realtime;
  end
  always @(posedge clk_fast) fast_edge = $realtime;
  always @(posedge clk_fast90) begin
    if (pll_lock && fast_edge > 0) begin
      clock_checks++;
      if ($realtime - fast_edge < 1.24 || $realtime - fast_edge > 1.26)
        fail($sformatf("tx_fast90 %0.3f ns after tx_fast", $realtime - fast_edge));
    end
    fast90_edge = $realtime;
  end

  // PIN RECEIVER
  // Data is taken on both edges of the forwarded clock. Symbol alignment comes from the
  // idle symbol, and each record is stamped with the lane time at which its last bit ends.
  logic [15:0] pair_bits [4];
  int bit_count = 0;
  int symbol_phase = -1;
  logic [15:0] symbols [$];
  logic [TIME_BITS-1:0] symbol_end [$];
  realtime symbol_seen [$];          // edge of pad_clk that takes the last bit of the symbol

  function automatic logic [15:0] symbol_at(int shift);
    return {pair_bits[0][shift +: 4], pair_bits[1][shift +: 4], pair_bits[2][shift +: 4], pair_bits[3][shift +: 4]};
  endfunction

  always @(posedge pad_clk or negedge pad_clk) begin
    if (pll_lock && !rst_lane) begin
      for (int p = 0; p < 4; p++) pair_bits[p] = {pair_bits[p][14:0], pad_data[p]};
      bit_count++;
      if (symbol_phase < 0 && bit_count > 64) begin
        for (int phase = 0; phase < 4; phase++)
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

  typedef struct {
    logic [79:0] header;
    logic [47:0] records [$];
    int lengths [$];
    logic [TIME_BITS-1:0] ends [$];
    logic [15:0] trailer;
    logic [TIME_BITS-1:0] header_end;
    realtime header_seen;            // first header symbol
    realtime trailer_seen;
    int idle_before;                 // idle symbols since the trailer ahead
  } region_t;

  region_t regions [$];
  bit resync = 0;                    // set around a lane reset, which may cut a record

  initial begin
    region_t region;
    int state = 0, left = 0, idle_run = 0;
    bit framed = 0;
    logic [79:0] value;
    realtime record_seen;
    forever begin
      wait (symbols.size() > 0 && symbol_end.size() > 0);
      begin
        logic [15:0] symbol;
        logic [TIME_BITS-1:0] ends;
        realtime seen;
        symbol = symbols.pop_front();
        ends = symbol_end.pop_front();
        seen = symbol_seen.pop_front();
        if (resync) begin
          left = 0;
          framed = 0;
          continue;
        end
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
              region.header_end = ends;
              region.header_seen = record_seen;
              region.idle_before = idle_run;
            end
            2: begin
              region.trailer = value[15:0];
              region.trailer_seen = seen;
              regions.push_back(region);
              idle_run = 0;
            end
            3: begin region.records.push_back({16'h0, value[31:0]}); region.lengths.push_back(2); region.ends.push_back(ends); end
            default: begin region.records.push_back(value[47:0]); region.lengths.push_back(3); region.ends.push_back(ends); end
          endcase
        end
      end
    end
  end

  // CORE WRITER
  // One entry a core cycle, faster than the lane drains, so records leave back to back.
  // The writer learns of each take from a count that samples the port as the queue does,
  // because in_ready read after an edge can already be the next cycle's value where a
  // reset ends.
  int accept_count = 0;

  always @(posedge clk_core) if (in_valid && in_ready) accept_count++;

  task automatic push(lane_entry_kind_t kind, logic [47:0] data);
    int target = accept_count + 1;
    in_entry <= '{kind: kind, data: data};
    in_valid <= 1;
    @(posedge clk_core);
    wait (accept_count >= target);
  endtask

  logic [79:0] sent_header;
  logic [47:0] sent_records [$];
  int sent_lengths [$];

  task automatic send_region(int event_number, logic [TIME_BITS-1:0] deadline, int count, bit closed = 0);
    logic [79:0] header = {3'b110, 12'(event_number), 2'd1, 18'h2A5A5, 10'h155, 12'h0F0, 12'h00F, 4'b0001, 1'b0, 6'h0};
    sent_header = header;
    sent_records.delete();
    sent_lengths.delete();

    // The writer starts on a clock edge. A call after a delay that ends on a core edge
    // otherwise loses its first entry, because that edge samples in_valid before the push.
    @(posedge clk_core);
    push(LQ_HEADER_LO, header[47:0]);
    push(LQ_HEADER_HI, {deadline, 3'($urandom), header[76:48]});
    for (int i = 0; i < count; i++) begin
      if ($urandom_range(0, 2) == 0) begin
        logic [47:0] record = {2'b10, 46'($urandom) ^ 46'(i)};
        sent_records.push_back(record);
        sent_lengths.push_back(3);
        push(LQ_LONG, record);
      end else begin
        logic [47:0] record = {16'h0, 2'b01, 30'($urandom)};
        sent_records.push_back(record);
        sent_lengths.push_back(2);
        push(LQ_SHORT, record);
      end
    end
    push(LQ_END, closed ? {32'h0, 8'($urandom), 8'h05} : {32'h0, 8'(count), 8'h01});
    in_valid <= 0;
  endtask

  task automatic check_region(string name, logic [TIME_BITS-1:0] deadline, bit expect_truncated, bit closed = 0);
    region_t region;
    int sent;
    fork
      begin wait (regions.size() > 0); end
      begin #20000; fail({name, ": no region on the pins"}); end
    join_any
    disable fork;
    if (regions.size() == 0) return;
    region = regions.pop_front();
    sent = region.records.size();
    if (region.header != sent_header) fail($sformatf("%s: header %020h, expected %020h", name, region.header, sent_header));
    if (region.trailer[15:13] != 3'b111) fail({name, ": bad trailer"});
    if (region.trailer[12] != expect_truncated) fail($sformatf("%s: truncated flag %0b", name, region.trailer[12]));
    if (region.trailer[11] != 1'b1) fail({name, ": incomplete flag lost"});
    if (region.trailer[7:0] != sent) fail($sformatf("%s: trailer count %0d, %0d records seen", name, region.trailer[7:0], sent));
    if ((!expect_truncated || closed) && sent != sent_records.size()) fail($sformatf("%s: %0d of %0d records", name, sent, sent_records.size()));
    if (expect_truncated && !closed && (sent == 0 || sent == sent_records.size())) fail($sformatf("%s: %0d records is not a truncation", name, sent));
    for (int i = 0; i < sent; i++) begin
      if (region.records[i] != sent_records[i]) fail($sformatf("%s: record %0d is %012h, expected %012h", name, i, region.records[i], sent_records[i]));
      if ($signed(TIME_BITS'(deadline - region.ends[i])) < 0)
        fail($sformatf("%s: record %0d ended at %0d, deadline %0d", name, i, region.ends[i], deadline));
    end
    // The first dropped record, sent right behind the last one, would have been late.
    if (expect_truncated && !closed && sent > 0 &&
        $signed(TIME_BITS'(deadline - region.ends[sent-1] - sent_lengths[sent])) >= 0)
      fail($sformatf("%s: record %0d dropped although it ends at %0d, deadline %0d", name, sent,
                     region.ends[sent-1] + sent_lengths[sent], deadline));
    $display("%s: %0d of %0d records sent, last ends at %0d, deadline %0d", name, sent, sent_records.size(),
             sent > 0 ? region.ends[sent-1] : 0, deadline);
  endtask

  // BACK-TO-BACK REGIONS
  // The regions that the pins must show are rebuilt from the entries that the queue accepts,
  // at the core edge that writes each one.
  typedef struct {
    logic [79:0] header;
    logic [TIME_BITS-1:0] deadline;
    realtime high_written;
    logic [47:0] records [$];
    int lengths [$];
    logic [TIME_BITS-1:0] written [$]; // lane time of each record's write
    logic [1:0] flags;               // end entry: window clipped, incomplete
    bit closed;                      // end entry written by the multicast
    int engine_count;                // records that the engine sent
    bit behind_count;                // count entry between the end entry ahead and the header
    realtime end_written;
  } queued_t;

  queued_t queued [$];
  queued_t filling;
  int queued_total = 0;
  bit filling_open = 0;              // high header entry accepted, end entry not yet
  bit count_between = 0;             // count entry accepted since the last end entry

  // Records dropped ahead of the queue, as the end and count entries give them. The credit
  // holds the queued records of closed regions, in entry order, which is the lane's order.
  int ahead_total = 0, credit_model = 0;
  int closed_regions = 0, short_regions = 0, count_entries = 0, counts_inside = 0, counts_partial = 0;
  int cut_kind [int];                // by event number: 1 cut inside the region, 2 every record dropped

  always @(posedge clk_core)
    if (BACK_TO_BACK && in_valid && in_ready) begin
      case (in_entry.kind)
        LQ_HEADER_LO: begin
          filling.records.delete();
          filling.lengths.delete();
          filling.written.delete();
          filling.header[47:0] = in_entry.data;
          filling.behind_count = count_between;
          count_between = 0;
        end
        LQ_HEADER_HI: begin
          filling.header[79:48] = {3'b110, in_entry.data[28:0]};
          filling.deadline = in_entry.data[47:32];
          filling.high_written = $realtime;
          filling_open = 1;
        end
        LQ_SHORT, LQ_LONG: begin
          filling.records.push_back(in_entry.kind == LQ_LONG ? in_entry.data : {16'h0, in_entry.data[31:0]});
          filling.lengths.push_back(in_entry.kind == LQ_LONG ? 3 : 2);
          filling.written.push_back(lane_time);
        end
        LQ_END: begin
          filling.flags = in_entry.data[1:0];
          filling.closed = in_entry.data[2];
          filling.engine_count = int'(in_entry.data[15:8]);
          filling.end_written = $realtime;
          if (filling.closed) credit_model += filling.records.size();
          else                ahead_total += filling.engine_count - filling.records.size();
          queued.push_back(filling);
          queued_total++;
          filling_open = 0;
        end
        LQ_COUNT: begin
          int count, used;
          count = int'(in_entry.data[15:8]);
          used = count < credit_model ? count : credit_model;
          credit_model -= used;
          ahead_total += count - used;
          count_entries++;
          counts_inside += filling_open;
          count_between = !filling_open;
          counts_partial += used > 0 && used < count;
        end
        default: fail($sformatf("entry of kind %0d accepted", in_entry.kind));
      endcase
    end

  // Header timing
  // Times are taken at the pad_clk edge that samples the last bit of a symbol, 8.75 ns after
  // its first bit leaves the pins. On an idle lane a header leaves 6.75 to 7.5 lane cycles
  // after the core edge that writes its high entry, as the first crossing stage takes the
  // write 2.5 to 10 ns later.
  localparam realtime LANE_PERIOD = 10.0;
  localparam realtime CAPTURE_DELAY = 8.75;
  localparam realtime HEADER_LEAST = 67.5 + CAPTURE_DELAY;
  localparam realtime HEADER_MOST = 75.0 + CAPTURE_DELAY;

  int checked = 0, sent_total = 0, long_total = 0, truncated_total = 0, dropped_total = 0;
  int empty_regions = 0, inside_cuts = 0, whole_drops = 0;
  int queued_gaps = 0, close_gaps = 0, short_waits = 0, idle_gaps = 0;
  int spacing [int];                 // by event number: core cycles from the end entry ahead to the header
  bit queued_events [int];           // by event number: header queued behind the trailer ahead
  int spaced_waits = 0;
  realtime trailer_least = 1.0e9, trailer_most = 0.0;  // trailer sampled after its end entry, lane waiting
  realtime wait_least = 1.0e9, wait_most = 0.0;   // header after its high entry, lane waiting

  initial if (BACK_TO_BACK) begin
    realtime previous_trailer = -1.0;
    forever begin
      region_t got;
      queued_t want;
      string name;
      int sent, count, kind;
      bit cut, short;
      logic [15:0] trailer;
      realtime earliest, latest;

      wait (regions.size() > 0);
      got = regions.pop_front();
      name = $sformatf("region %0d", got.header[76:65]);
      if (queued.size() == 0) begin
        fail({name, ": on the pins but never queued"});
        continue;
      end
      want = queued.pop_front();

      // Symbols and trailer
      if (got.header != want.header)
        fail($sformatf("%s: header %020h, expected %020h", name, got.header, want.header));
      sent = got.records.size();
      count = want.records.size();
      cut = sent < count;
      if (sent > count) fail($sformatf("%s: %0d records sent, %0d queued", name, sent, count));
      for (int i = 0; i < sent && i < count; i++) begin
        if (got.records[i] != want.records[i] || got.lengths[i] != want.lengths[i])
          fail($sformatf("%s: record %0d is %012h in %0d symbols, expected %012h in %0d", name, i,
                         got.records[i], got.lengths[i], want.records[i], want.lengths[i]));
        if ($signed(TIME_BITS'(want.deadline - got.ends[i])) < 0)
          fail($sformatf("%s: record %0d ended at %0d, deadline %0d", name, i, got.ends[i], want.deadline));
      end
      // A region closed by the multicast, or one whose engine sent records that never reached
      // the queue, is truncated as a cut is.
      short = want.closed || want.engine_count != count;
      trailer = {3'b111, cut || short, want.flags[0], want.flags[1], 2'b00, 8'(sent)};
      if (got.trailer != trailer)
        fail($sformatf("%s: trailer %04h, expected %04h", name, got.trailer, trailer));

      // Deadline cut
      // The first dropped record must not have fitted right behind the symbol ahead of it.
      // That holds only for a record already queued then, which the sequence arranges.
      if (cut && sent < count) begin
        logic [TIME_BITS-1:0] previous_end;
        previous_end = sent > 0 ? got.ends[sent-1] : got.header_end;
        if ($signed(TIME_BITS'(previous_end - want.written[sent])) < 20)
          fail($sformatf("%s: record %0d was queued too late to judge the cut", name, sent));
        else if ($signed(TIME_BITS'(want.deadline - previous_end - want.lengths[sent])) >= 0)
          fail($sformatf("%s: record %0d dropped although it ends at %0d, deadline %0d", name, sent,
                         previous_end + want.lengths[sent], want.deadline));
      end
      kind = cut_kind.exists(int'(want.header[76:65])) ? cut_kind[int'(want.header[76:65])] : 0;
      if (kind == 0 && cut) fail($sformatf("%s: %0d of %0d records under a loose deadline", name, sent, count));
      if (kind == 1 && (sent == 0 || !cut)) fail($sformatf("%s: %0d of %0d records is not a cut inside", name, sent, count));
      if (kind == 2 && (sent != 0 || count == 0)) fail($sformatf("%s: %0d of %0d records after the deadline", name, sent, count));

      // Gap behind the trailer ahead
      // The header follows that trailer in the next lane cycle, or leaves its high entry's
      // latency after the write when that is later. A count entry between the two regions
      // passes the entry stage first and adds one lane cycle.
      earliest = want.high_written + HEADER_LEAST;
      latest = want.high_written + HEADER_MOST;
      if (previous_trailer >= 0) begin
        if (previous_trailer + LANE_PERIOD > earliest) earliest = previous_trailer + LANE_PERIOD;
        if (previous_trailer + LANE_PERIOD > latest) latest = previous_trailer + LANE_PERIOD;
        if (want.behind_count) latest += LANE_PERIOD;
        if (previous_trailer + LANE_PERIOD >= want.high_written + HEADER_MOST) begin
          queued_gaps++;
          queued_events[int'(want.header[76:65])] = 1;
          if (got.idle_before > int'(want.behind_count))
            fail($sformatf("%s: %0d idle symbols behind the trailer, header queued %0.1f ns ahead of it",
                           name, got.idle_before, previous_trailer - want.high_written));
        end else if (previous_trailer + LANE_PERIOD > want.high_written + HEADER_LEAST) begin
          close_gaps++;
        end else begin
          if (got.idle_before <= 3) short_waits++;
          else                      idle_gaps++;
          if (spacing.exists(int'(want.header[76:65])) && spacing[int'(want.header[76:65])] >= 2) spaced_waits++;
          if (got.header_seen - want.high_written < wait_least) wait_least = got.header_seen - want.high_written;
          if (got.header_seen - want.high_written > wait_most) wait_most = got.header_seen - want.high_written;
        end
      end
      if (got.header_seen < earliest - 0.1 || got.header_seen > latest + 0.1)
        fail($sformatf("%s: header %0.2f ns after its high entry, expected %0.2f to %0.2f (%0d idle)", name,
                       got.header_seen - want.high_written, earliest - want.high_written,
                       latest - want.high_written, got.idle_before));
      previous_trailer = got.trailer_seen;
      if (spacing.exists(int'(want.header[76:65]) + 1)) begin
        if (got.trailer_seen - want.end_written < trailer_least) trailer_least = got.trailer_seen - want.end_written;
        if (got.trailer_seen - want.end_written > trailer_most) trailer_most = got.trailer_seen - want.end_written;
      end

      // Tallies for the lane counters
      checked++;
      sent_total += sent;
      foreach (got.lengths[i]) if (got.lengths[i] == 3) long_total++;
      truncated_total += cut || short;
      dropped_total += count - sent;
      closed_regions += want.closed;
      short_regions += !want.closed && want.engine_count > count;
      empty_regions += count == 0;
      inside_cuts += cut && sent > 0;
      whole_drops += cut && sent == 0;
    end
  end

  // Queued writer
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

  // Count entries of earlier closed regions, written behind the first record of the next
  // region, or behind its header when it has none.
  int inside_counts [$];

  task automatic push_count(int records);
    push(LQ_COUNT, {32'h0, 8'(records), 8'h0});
  endtask

  // The top bits of the high header entry carry the multicast's flags and are never sent,
  // so they are random here. ahead is the number of the engine's records that never reached
  // the queue. A closed region's end entry carries no count, so its count field is random.
  task automatic write_planned(int event_number, logic [TIME_BITS-1:0] deadline, logic [1:0] flags, int end_pause,
                               int ahead = 0, bit closed = 0);
    logic [79:0] header = {3'b110, 12'(event_number), 2'($urandom), 18'($urandom), 10'($urandom),
                           12'($urandom), 12'($urandom), 4'b0001, 1'b0, 6'h0};
    push(LQ_HEADER_LO, header[47:0]);
    push(LQ_HEADER_HI, {deadline, 3'($urandom), header[76:48]});
    foreach (plan_records[i]) begin
      push(plan_lengths[i] == 3 ? LQ_LONG : LQ_SHORT, plan_records[i]);
      if (i == 0) while (inside_counts.size() > 0) push_count(inside_counts.pop_front());
    end
    while (inside_counts.size() > 0) push_count(inside_counts.pop_front());
    if (end_pause > 0) begin
      in_valid <= 0;
      repeat (end_pause) @(posedge clk_core);
    end
    if (closed) push(LQ_END, {32'h0, 8'($urandom), 5'h0, 1'b1, flags});
    else        push(LQ_END, {32'h0, 8'(plan_records.size() + ahead), 6'h0, flags});
  endtask

  task automatic drain(string name);
    in_valid <= 0;
    @(posedge clk_core);
    fork
      begin wait (checked == queued_total); end
      begin #100us; fail($sformatf("%s: %0d of %0d regions on the pins", name, checked, queued_total)); end
    join_any
    disable fork;
    #500;
    if (cnt_regions != checked || cnt_records != sent_total || cnt_long_records != long_total ||
        cnt_truncated != truncated_total || cnt_dropped != dropped_total + ahead_total)
      fail($sformatf("%s: counters %0d %0d %0d %0d %0d, pins %0d %0d %0d %0d and %0d + %0d dropped", name, cnt_regions,
                     cnt_records, cnt_long_records, cnt_truncated, cnt_dropped, checked, sent_total,
                     long_total, truncated_total, dropped_total, ahead_total));
    $display("%s: regions %0d records %0d long %0d truncated %0d dropped %0d", name, cnt_regions,
             cnt_records, cnt_long_records, cnt_truncated, cnt_dropped);
    @(posedge clk_core);
  endtask

  task automatic queued_regions();
    logic [TIME_BITS-1:0] start, loose;
    int cycles;

    @(posedge clk_core);

    // Burst on an idle lane
    // The core writes faster than the lane sends, so every header is queued well before the
    // trailer ahead of it leaves. The cut in region 5 is placed from the planned lane cycles.
    // Region 6 is the exception. Behind the cut the lane drops a record every lane cycle,
    // faster than the core writes, so its header is queued no further ahead than the 12
    // entries that the queue lets in allow, about 80 ns, and its timing is only checked.
    start = lane_time + 16'd8;
    loose = lane_time + 16'd5000;
    cycles = plan_region(12, 0);  write_planned(1, loose, 2'b00, 0);
    cycles += plan_region(0, 0);  write_planned(2, loose, 2'b01, 0);
    cycles += plan_region(8, 2);  write_planned(3, loose, 2'b10, 0);
    cycles += plan_region(10, 1); write_planned(4, loose, 2'b11, 0);
    cut_kind[5] = 1;
    write_planned(5, start + 16'(cycles + 5 + plan_region(40, 0) / 2), 2'b01, 0);
    void'(plan_region(12, 2));    write_planned(6, loose, 2'b00, 0);
    cut_kind[7] = 2;
    void'(plan_region(5, 0));     write_planned(7, lane_time - 16'd1, 2'b01, 0);
    void'(plan_region(0, 0));     write_planned(8, loose, 2'b00, 0);
    void'(plan_region(1, 2));     write_planned(9, loose, 2'b10, 0);
    void'(plan_region(1, 1));     write_planned(10, loose, 2'b00, 0);
    drain("queued burst");
    for (int number = 2; number <= 10; number++)
      if (number != 6 && !queued_events.exists(number))
        fail($sformatf("queued burst: header of region %0d not queued behind the trailer ahead", number));

    // Regions written while the lane is busy
    // Random pauses put the next header well ahead of the trailer, close to it or behind an
    // idle lane, and an end entry held back is followed at once by the next header.
    for (int k = 0; k < 60; k++) begin
      int pause;
      case ($urandom_range(0, 3))
        0: pause = 0;
        1: pause = $urandom_range(1, 12);
        2: pause = $urandom_range(12, 30);
        default: pause = $urandom_range(0, 60);
      endcase
      if (pause > 0) begin
        in_valid <= 0;
        repeat (pause) @(posedge clk_core);
      end
      void'(plan_region($urandom_range(0, 5) == 0 ? 0 : $urandom_range(1, 10), $urandom_range(0, 2)));
      write_planned(100 + k, lane_time + 16'd3000, 2'($urandom), $urandom_range(0, 3) == 0 ? $urandom_range(1, 20) : 0);
    end

    // The lane waits for each end entry, and the next header follows it after 0 to 9 core
    // cycles, so its high entry passes the trailer on its way to the pins.
    for (int k = 0; k < 30; k++) begin
      spacing[161 + k] = k % 10;
      void'(plan_region($urandom_range(1, 4), $urandom_range(0, 2)));
      write_planned(160 + k, lane_time + 16'd3000, 2'($urandom), 20);
      in_valid <= 0;
      repeat (k % 10) @(posedge clk_core);
    end

    // The end entry follows the last record after 0 to 9 core cycles, and the next header
    // follows it at once.
    for (int k = 0; k < 30; k++) begin
      void'(plan_region($urandom_range(1, 4), $urandom_range(0, 2)));
      write_planned(190 + k, lane_time + 16'd3000, 2'($urandom), k % 10);
    end
    drain("busy lane");

    // Cut on an idle lane, queued regions behind it
    start = lane_time + 16'd8;
    loose = lane_time + 16'd5000;
    cut_kind[250] = 1;
    write_planned(250, start + 16'(5 + plan_region(30, 0) / 2), 2'b00, 0);
    void'(plan_region(12, 2));    write_planned(251, loose, 2'b01, 0);
    cut_kind[252] = 2;
    void'(plan_region(3, 2));     write_planned(252, lane_time - 16'd1, 2'b11, 0);
    void'(plan_region(0, 0));     write_planned(253, loose, 2'b10, 0);
    void'(plan_region(3, 1));     write_planned(254, loose, 2'b00, 0);
    drain("cut on an idle lane");

    // Engine counts
    // End entries count records that never reached the queue, behind a cut, under loose
    // deadlines and in a region with none left. The last two regions lost none.
    start = lane_time + 16'd8;
    loose = lane_time + 16'd5000;
    cut_kind[300] = 1;
    write_planned(300, start + 16'(5 + plan_region(30, 0) / 2), 2'b01, 0, 3);
    void'(plan_region(5, 0));     write_planned(301, loose, 2'b00, 0, 3);
    void'(plan_region(2, 1));     write_planned(302, loose, 2'b10, 0, 7);
    void'(plan_region(0, 0));     write_planned(303, loose, 2'b11, 0, 255);
    void'(plan_region(4, 2));     write_planned(304, loose, 2'b00, 0, 0);
    void'(plan_region(0, 0));     write_planned(305, loose, 2'b01, 0, 0);
    drain("engine counts");
    if (short_regions != 4)
      fail($sformatf("engine counts: %0d of 4 regions with records missing from the queue", short_regions));

    // Closed regions and count entries
    // Regions 400 to 402 are closed with 30 (cut at the deadline), 3 and 0 records queued,
    // and their counts come in the order 402, 400, 401, the second inside region 403.
    // Regions 405 to 407 are closed with 4, 2 and 0 records queued, and their counts come in
    // the order 407, 405, 406: inside region 408, behind it, and on an idle lane.
    start = lane_time + 16'd8;
    loose = lane_time + 16'd5000;
    cut_kind[400] = 1;
    write_planned(400, start + 16'(5 + plan_region(30, 0) / 2), 2'b01, 0, 0, 1);
    void'(plan_region(3, 0));     write_planned(401, loose, 2'b10, 0, 0, 1);
    void'(plan_region(0, 0));     write_planned(402, loose, 2'b11, 0, 0, 1);
    push_count(4);
    inside_counts = '{35};
    void'(plan_region(6, 0));     write_planned(403, loose, 2'b00, 0);
    push_count(3);
    void'(plan_region(4, 2));     write_planned(404, loose, 2'b00, 0, 2);
    void'(plan_region(4, 1));     write_planned(405, loose, 2'b01, 0, 0, 1);
    void'(plan_region(2, 2));     write_planned(406, loose, 2'b10, 0, 0, 1);
    void'(plan_region(0, 0));     write_planned(407, loose, 2'b00, 0, 0, 1);
    inside_counts = '{3};
    void'(plan_region(5, 0));     write_planned(408, loose, 2'b00, 0);
    push_count(4);
    in_valid <= 0;
    repeat (300) @(posedge clk_core);
    push_count(7);
    drain("closed regions");
    if (closed_regions != 6 || count_entries != 6 || counts_inside != 2 || counts_partial != 2 || credit_model != 0)
      fail($sformatf("closed regions: %0d of 6 closed, %0d of 6 counts, %0d of 2 inside a region, %0d of 2 beyond the credit left, %0d credit left",
                     closed_regions, count_entries, counts_inside, counts_partial, credit_model));

    // Coverage
    // Every count is one that the sequence forces. A header whose high entry is written two
    // or more core cycles after the end entry ahead must wait for that entry, since its
    // trailer, sampled 86 to 94 ns after the end entry, would have to come 116 ns after it to
    // decide the header. Headers inside the 7.5 ns between both rules are only reported.
    if (queued_gaps < 20 || spaced_waits != 24 || short_waits < 10 || idle_gaps < 10 || inside_cuts != 4 ||
        whole_drops != 2 || empty_regions < 3)
      fail($sformatf("sequence did not reach every case: %0d headers queued, %0d of 24 spaced headers waiting",
                     queued_gaps, spaced_waits));
    if (clock_checks < 100) fail("forwarded clock phase not checked");
    $display("tb_lane_tx back to back: regions %0d empty %0d cut %0d dropped whole %0d, headers queued %0d close %0d after 1 to 3 idle %0d after more %0d, spaced waiting %0d",
             checked, empty_regions, inside_cuts, whole_drops, queued_gaps, close_gaps, short_waits, idle_gaps, spaced_waits);
    $display("tb_lane_tx back to back: header at the pins %0.2f to %0.2f ns after its high entry on a waiting lane",
             wait_least - CAPTURE_DELAY, wait_most - CAPTURE_DELAY);
    $display("tb_lane_tx back to back: trailer sampled %0.2f to %0.2f ns after its held end entry",
             trailer_least, trailer_most);
    if (errors == 0) $display("TEST tb_lane_tx PASS");
    else             $display("TEST tb_lane_tx FAIL (%0d errors)", errors);
    $finish;
  endtask

  // COUNTS AROUND RESETS
  // A closed region's count can reach the lane after a lane reset, because the multicast
  // keeps it through that reset, and its queued records are then still a credit against
  // it. A core reset loses every count still to come, and their credit with them.
  // With drain set, the task also waits for the writer to finish the entry it offers.
  task automatic lane_reset_pulse(input bit drain = 1'b0);
    resync = 1;
    reset_lane_req = 1;
    #100;
    reset_lane_req = 0;
    wait (!rst_lane);
    if (drain)
      wait (!in_valid);
    #3000;
    symbol_phase = -1;
    bit_count = 0;
    #1000;
    regions.delete();
    resync = 0;
  endtask

  task automatic expect_dropped(string name, int expected);
    #1000;
    if (cnt_dropped != expected)
      fail($sformatf("count entry after the %s: DROPPED %0d, expected %0d", name, cnt_dropped, expected));
    $display("%s: DROPPED %0d, expected %0d", name, cnt_dropped, expected);
  endtask

  task automatic reset_counts();
    logic [TIME_BITS-1:0] deadline;

    // Closed region, then its count in the first cycle after a lane reset
    deadline = lane_time + 16'd1000;
    send_region(30, deadline, 4, 1);
    check_region("closed before the lane reset", deadline, 1, 1);
    #500;
    if (cnt_truncated != 1 || cnt_dropped != 0)
      fail($sformatf("closed region: TRUNCATED %0d, DROPPED %0d", cnt_truncated, cnt_dropped));
    fork
      lane_reset_pulse();
      begin
        wait (dut.queue_write_reset);
        push_count(7);
        in_valid <= 0;
      end
    join
    expect_dropped("lane reset", 3);

    // First region behind the count
    deadline = lane_time + 16'd1000;
    send_region(31, deadline, 5);
    check_region("region behind the count", deadline, 0);

    // Closed region, core reset, then a closed region and its count
    deadline = lane_time + 16'd1000;
    send_region(32, deadline, 5, 1);
    check_region("closed before the core reset", deadline, 1, 1);
    reset_core_req = 1;
    #100;
    reset_core_req = 0;
    wait (dut.queue_write_reset);
    deadline = lane_time + 16'd1000;
    send_region(33, deadline, 0, 1);
    check_region("closed after the core reset", deadline, 1, 1);
    push_count(3);
    in_valid <= 0;
    expect_dropped("core reset", 3);

    if (errors == 0) $display("TEST tb_lane_tx PASS");
    else             $display("TEST tb_lane_tx FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin
    logic [TIME_BITS-1:0] deadline;
    #100 board_reset_n = 1;
    wait (pll_lock && !rst_lane && !rst_core);
    #3000;
    if (BACK_TO_BACK) queued_regions();
    if (RESET_COUNTS) reset_counts();

    deadline = lane_time + 16'd500;
    send_region(1, deadline, 20);
    check_region("loose deadline", deadline, 0);

    // The queue fills first, so the records leave back to back and the cut is exact. Twelve
    // deadlines one tick apart put record ends on the deadline and one tick either side of it.
    for (int k = 0; k < 12; k++) begin
      deadline = lane_time + 16'(70 + k);
      fork
        send_region(2 + k, deadline, 40);
      join_none
      check_region($sformatf("tight deadline %0d", k), deadline, 1);
      #1000;
    end

    if (cnt_regions != 13) fail($sformatf("REGIONS %0d", cnt_regions));
    if (cnt_truncated != 12) fail($sformatf("TRUNCATED %0d", cnt_truncated));
    if (cnt_records + cnt_dropped != 500) fail($sformatf("RECORDS %0d + DROPPED %0d", cnt_records, cnt_dropped));

    // Lane reset alone in mid-region, then a region in the first cycles after it
    fork
      send_region(20, lane_time + 16'd2000, 30);
    join_none
    #200;
    lane_reset_pulse(1'b1);
    deadline = lane_time + 16'd1000;
    send_region(21, deadline, 10);
    check_region("after lane reset", deadline, 0);

    // Core reset alone in mid-region: the lane closes the region with both flags set
    fork
      send_region(22, lane_time + 16'd2000, 60);
    join_none
    #300;
    reset_core_req = 1;
    #100;
    reset_core_req = 0;
    wait (!rst_core);
    wait (!in_valid);
    wait (regions.size() > 0);
    begin
      region_t cut;
      cut = regions.pop_front();
      if (cut.trailer[15:11] != 5'b11111)
        fail($sformatf("region cut by a core reset ends with %04h", cut.trailer));
      if (cut.trailer[7:0] != cut.records.size())
        fail($sformatf("cut region counts %0d records, %0d seen", cut.trailer[7:0], cut.records.size()));
      $display("core reset: cut region closed after %0d records", cut.records.size());
    end
    #2000;
    regions.delete();
    deadline = lane_time + 16'd1000;
    send_region(23, deadline, 10);
    check_region("after core reset", deadline, 0);

    if (clock_checks < 100) fail("forwarded clock phase not checked");
    $display("tb_lane_tx: regions %0d records %0d long %0d truncated %0d dropped %0d",
             cnt_regions, cnt_records, cnt_long_records, cnt_truncated, cnt_dropped);
    if (errors == 0) $display("TEST tb_lane_tx PASS");
    else             $display("TEST tb_lane_tx FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #1ms;
    $display("TEST tb_lane_tx FAIL (time-out)");
    $finish;
  end
endmodule
