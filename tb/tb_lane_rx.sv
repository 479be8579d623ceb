// Output lane receiver and checker: symbol alignment, record decoding and comparison with the model.
`timescale 1ns / 1ps

module tb_lane_rx
  import tb_pkg::*;
#(
  parameter int  LANE = 0,
  parameter real MIN_EYE_NS = 0.75   // data must be stable this long either side of a clock edge
) (
  input logic       clk,
  input logic [3:0] data
);

  localparam logic [15:0] IDLE = 16'h1F35;
  localparam int LOCK_IDLES = 8;

  // REGIONS
  // A record is kept as {symbols, value}, so a short and a long record never compare equal.
  class region_t;
    logic [79:0] header;
    logic [51:0] records [$];
    realtime     record_end [$];
    logic [51:0] optional [$];
    logic [15:0] trailer;
    int          line;
    realtime     header_time;
    realtime     trailer_time;
  endclass

  region_t expected [$];
  region_t current;
  bit      loaded = 1'b0;

  // Latency from a seed's last bit to its region header at the pins with a free engine,
  // the time that the seeds of one event may wait for the two engines, and the idle time
  // below which a wait is not judged.
  localparam real SEED_TO_HEADER_NS = 600.0;
  localparam real ENGINE_WAIT_NS = 670.0;
  localparam real IDLE_LIMIT_NS = 20.0;

  int regions_seen = 0;
  int regions_passing = 0;
  int records_seen = 0;
  int truncated_seen = 0;
  int long_seen = 0;
  int records_missing = 0;
  int dropped_seen = 0;        // records missing from accepted truncated regions
  int dropped_long_seen = 0;
  bit optional_truncated = 1'b0;

  // Lane share: symbols of accepted records against the span from the first header to the
  // end of the last trailer
  int      share_symbols = 0;
  int      regions_loaded = 0;
  realtime first_header_time = -1.0;
  realtime last_trailer_end = -1.0;
  int      share_limit = -1;      // percent, checked when +lane_share is given

  function automatic string record_text(input logic [51:0] record);
    if (record[51:48] == 4'd2)
      return $sformatf("%08h", record[31:0]);
    return $sformatf("%012h", record[47:0]);
  endfunction

  // EXPECTED STREAM
  function automatic void load_expected();
    string lines [$];
    int numbers [$];
    string fields [$];
    string name;
    logic [79:0] value;
    region_t region;

    name = $sformatf("lane%0d.txt", LANE);
    if (!read_case_file(name, lines, numbers))
      return;
    region = null;
    foreach (lines[i]) begin
      split(lines[i], fields);
      if (fields.size() != 2 || !is_hex(fields[1], 20)) begin
        bad_line(name, numbers[i], lines[i]);
        continue;
      end
      value = hex_value(fields[1]);
      if (fields[0] == "H" && fields[1].len() == 20 && value[79:77] == 3'b110) begin
        if (region != null)
          tb_error($sformatf("%s line %0d: header before the trailer of line %0d",
                             name, numbers[i], region.line));
        region = new();
        region.header = value;
        region.line = numbers[i];
      end else if ((fields[0] == "R" || fields[0] == "Q") &&
                   ((fields[1].len() == 8 && value[31:30] == 2'b01) ||
                    (fields[1].len() == 12 && value[47:46] == 2'b10))) begin
        if (region == null) begin
          tb_error($sformatf("%s line %0d: record outside a region", name, numbers[i]));
          continue;
        end
        if (fields[0] == "R")
          region.records.push_back({fields[1].len() == 8 ? 4'd2 : 4'd3, value[47:0]});
        else
          region.optional.push_back({fields[1].len() == 8 ? 4'd2 : 4'd3, value[47:0]});
      end else if (fields[0] == "T" && fields[1].len() == 4 && value[15:13] == 3'b111) begin
        if (region == null) begin
          tb_error($sformatf("%s line %0d: trailer outside a region", name, numbers[i]));
          continue;
        end
        region.trailer = value[15:0];
        if (region.optional.size() == 0 && value[12] == 1'b0 &&
            value[7:0] != 8'(region.records.size()))
          tb_error($sformatf("%s line %0d: trailer count %0d but %0d records listed",
                             name, numbers[i], value[7:0], region.records.size()));
        expected.push_back(region);
        regions_loaded++;
        region = null;
      end else
        bad_line(name, numbers[i], lines[i]);
    end
    if (region != null)
      tb_error($sformatf("%s: region of line %0d has no trailer", name, region.line));
    loaded = 1'b1;
  endfunction

  initial begin
    string dir;
    if ($value$plusargs("case=%s", dir)) begin
      case_dir = dir;
      load_expected();
    end
    void'($value$plusargs("lane_share=%d", share_limit));
  end

  // WINDOW AND CUT
  // Every record is rebuilt into its global hit, which must pass its own layer's fine cut.
  function automatic void check_hit(input logic [79:0] header, input logic [51:0] record);
    int layer;
    longint dphi, dz, dr;
    longint phi0, z0, kappa, cot, radius, r, phi, z, phi_pred, z_pred, phi_diff, z_diff;
    int base;

    if (record[51:48] == 4'd2) begin
      layer = int'(record[29:27]);
      dphi = longint'($signed(record[26:17]));
      dz   = longint'($signed(record[16:9]));
      dr   = longint'($signed(record[8:0]));
    end else begin
      layer = int'(record[45:43]);
      dphi = longint'($signed(record[42:25]));
      dz   = longint'($signed(record[24:12]));
      dr   = longint'($signed(record[11:0]));
    end
    if (layer > 5) begin
      tb_error($sformatf("lane %0d: record %s names layer %0d", LANE, record_text(record), layer));
      return;
    end

    base   = 'h0200 + 'h20 * layer;
    phi0   = longint'(header[62:45]);
    z0     = longint'($signed(header[44:35]));
    kappa  = longint'($signed(header[34:23]));
    cot    = longint'($signed(header[22:11]));
    radius = 64'(register_value(base) & 32'h3FFF);

    r = radius + dr;
    if (r < 0 || r >= (1 << 14))
      tb_error($sformatf("lane %0d: record %s rebuilds r = %0d, outside 0 to 16383",
                         LANE, record_text(record), r));
    phi_pred = (phi0 + ((kappa * r + (1 << 10)) >>> 11)) & 'h3FFFF;
    z_pred   = z0 + ((cot * r + (1 << 11)) >>> 12);
    phi = (phi_pred + dphi) & 'h3FFFF;
    z   = (z_pred + dz) & 'h1FFF;
    if (z >= (1 << 12))
      z = z - (1 << 13);

    phi_diff = (phi - phi_pred) & 'h3FFFF;
    if (phi_diff >= (1 << 17))
      phi_diff = phi_diff - (1 << 18);
    z_diff = z - z_pred;
    if (phi_diff < 0) phi_diff = -phi_diff;
    if (z_diff < 0) z_diff = -z_diff;
    if (phi_diff > 64'(register_value(base + 'h9) & 32'hFFF) ||
        z_diff > 64'(register_value(base + 'hA) & 32'hFFF))
      tb_error($sformatf("lane %0d: record %s of event %03h seed %0d rebuilds phi %05h z %0d r %0d, outside the layer %0d cut (|dphi| %0d, |dz| %0d)",
                         LANE, record_text(record), header[76:65], header[64:63], phi, z, r,
                         layer, phi_diff, z_diff));
  endfunction

  function automatic int long_records(input region_t region);
    int count;
    count = 0;
    foreach (region.records[i])
      if (region.records[i][51:48] == 4'd3)
        count++;
    return count;
  endfunction

  // IDLE WAIT
  // A truncated region fails when its lane was idle between regions after the region could
  // have started. It could start once its seed had passed the design's latency and the
  // first region of its event had started on some lane, which shows that the event was
  // complete in the core, and two engine periods after that. The lane's idle spans are
  // kept from the end of each trailer to the next header, and every idle symbol in them
  // counts, because a header whose high entry is already queued follows the trailer in the
  // next lane cycle.
  realtime idle_from = 0.0;
  bit      trailer_seen = 1'b0;
  int      gap_count [4] = '{0, 0, 0, 0};  // headers after 0, 1, 2 and more idle symbols
  realtime idle_start [$];
  realtime idle_end [$];
  int      idle_judged = 0;
  int      idle_failed = 0;
  real     idle_worst = 0.0;
  real     wait_worst = 0.0;
  real     allowance_needed = 0.0;   // least engine allowance that passes every region

  function automatic int gap_symbols(input real span);
    int symbols;
    symbols = $rtoi(span / LANE_SYMBOL_NS + 0.5);
    return symbols > 3 ? 3 : symbols;
  endfunction

  function automatic void note_idle(input realtime header_time, input logic [79:0] header);
    int number;
    number = int'(header[76:65]);
    if (!event_first_header.exists(number) || event_first_header[number] > header_time)
      event_first_header[number] = header_time;
    if (trailer_seen)
      gap_count[gap_symbols(header_time - idle_from)]++;
    idle_start.push_back(idle_from);
    idle_end.push_back(header_time);
    while (idle_end.size() > 0 && idle_end[0] < header_time - 4.0 * DEADLINE_NS) begin
      void'(idle_start.pop_front());
      void'(idle_end.pop_front());
    end
  endfunction

  // The lane sends nothing while it is in reset, so that time is not counted as idle.
  function automatic real idle_after(input realtime from_time, input realtime to_time);
    real idle;
    idle = 0.0;
    foreach (idle_start[i]) begin
      realtime from;
      realtime to;
      from = idle_start[i] > from_time ? idle_start[i] : from_time;
      to = idle_end[i] < to_time ? idle_end[i] : to_time;
      if (to > from) begin
        idle += to - from;
        for (int k = 0; k + 1 < lane_down.size(); k += 2) begin
          realtime down_from;
          realtime down_to;
          down_from = lane_down[k] > from ? lane_down[k] : from;
          down_to = lane_down[k + 1] < to ? lane_down[k + 1] : to;
          if (down_to > down_from)
            idle -= down_to - down_from;
        end
      end
    end
    return idle;
  endfunction

  function automatic string least_text(input real value);
    return value >= 1.0e9 ? "none" : $sformatf("%0.1f ns", value);
  endfunction

  function automatic void check_idle_wait(input region_t got, input string label);
    int key;
    int number;
    realtime ready;
    real idle;
    real wait_idle;
    key = int'({got.header[76:65], got.header[64:63]});
    number = int'(got.header[76:65]);
    if (!seed_end.exists(key) || !event_first_header.exists(number))
      return;
    ready = seed_end[key] + SEED_TO_HEADER_NS;
    if (event_first_header[number] > ready)
      ready = event_first_header[number];
    wait_idle = idle_after(ready, got.header_time);
    idle = idle_after(ready + ENGINE_WAIT_NS, got.header_time);
    idle_judged++;
    for (real allowance = allowance_needed; allowance < 4.0 * DEADLINE_NS; allowance += 10.0)
      if (idle_after(ready + allowance, got.header_time) <= IDLE_LIMIT_NS) begin
        allowance_needed = allowance;
        break;
      end
    if (wait_idle > wait_worst)
      wait_worst = wait_idle;
    if (idle > idle_worst)
      idle_worst = idle;
    if (idle > IDLE_LIMIT_NS) begin
      idle_failed++;
      tb_error($sformatf("%s: truncated, but the lane was idle for %0.1f ns after %0.1f ns, when the region could have started",
                         label, idle, ready + ENGINE_WAIT_NS));
    end
  endfunction

  real seed_to_header_min = 1.0e9;  // 1.0e9 while no region has given a figure
  real trailer_to_header_min = 1.0e9;

  function automatic void measure_start(input region_t got);
    int key;
    int number;
    key = int'({got.header[76:65], got.header[64:63]});
    number = int'(got.header[76:65]);
    if (!seed_end.exists(key) || !event_trailer_end.exists(number))
      return;
    if (event_trailer_end[number] <= seed_end[key]) begin
      if (got.header_time - seed_end[key] < seed_to_header_min)
        seed_to_header_min = got.header_time - seed_end[key];
    end else if (got.header_time - event_trailer_end[number] < trailer_to_header_min)
      trailer_to_header_min = got.header_time - event_trailer_end[number];
  endfunction

  // REGION COMPARISON
  function automatic void compare_region(input region_t got);
    region_t want;
    int need [logic [51:0]];
    int spare [logic [51:0]];
    int missing_shortest;
    int missing_required;
    int delivered;
    realtime deadline;
    int key;
    int delay;
    int found;
    string label;

    regions_seen++;
    keep_lane_region(LANE, got.header, got.trailer[12], got.records);
    measure_start(got);
    records_seen += got.records.size();
    foreach (got.records[i])
      if (got.records[i][51:48] == 4'd3)
        long_seen++;
    label = $sformatf("lane %0d region %0d (event %03h seed %0d)", LANE, regions_seen,
                      got.header[76:65], got.header[64:63]);

    if (got.header[7 + LANE] !== 1'b1)
      tb_error($sformatf("%s: header %020h does not have lane %0d in its mask",
                         label, got.header, LANE));
    foreach (got.records[i])
      check_hit(got.header, got.records[i]);

    // No hit record may leave after the seed's 2 us deadline.
    key = int'({got.header[76:65], got.header[64:63]});
    delay = seed_delay(key);
    count_region(LANE, got.header, got.records.size() - long_records(got),
                 long_records(got), got.record_end.size() != 0 ? got.record_end[$] : 0.0);
    if (delay >= 0)
      regions_by_delay[delay]++;
    if (seed_end.exists(key))
      foreach (got.record_end[i])
        if (got.record_end[i] > seed_end[key] + DEADLINE_NS)
          tb_error($sformatf("%s: record %s left at %0.1f ns, after the deadline %0.1f ns",
                             label, record_text(got.records[i]), got.record_end[i],
                             seed_end[key] + DEADLINE_NS));

    if (got.trailer[7:0] != 8'(got.records.size()))
      tb_error($sformatf("%s: trailer %04h counts %0d records, %0d were sent",
                         label, got.trailer, got.trailer[7:0], got.records.size()));
    if (got.trailer[9:8] != 2'b00)
      tb_error($sformatf("%s: trailer %04h has reserved bits set", label, got.trailer));
    if (got.trailer[12]) begin
      truncated_seen++;
      if (delay >= 0)
        truncated_by_delay[delay]++;
    end

    // Regions of one event come in the order of the expected stream, and regions of other
    // events may pass them. A region of the same event that was lost to a reset is passed
    // over here and reported at the end.
    found = -1;
    foreach (expected[i])
      if (expected[i].header[76:65] == got.header[76:65] &&
          (expected[i].header == got.header || !lost_to_reset(expected[i].header))) begin
        found = i;
        break;
      end
    if (found < 0) begin
      tb_error($sformatf("%s: header %020h was not expected (lane%0d.txt has no region of event %03h left)",
                         label, got.header, LANE, got.header[76:65]));
      return;
    end
    want = expected[found];
    expected.delete(found);
    if (found != 0)
      regions_passing++;
    label = $sformatf("%s, lane%0d.txt line %0d", label, LANE, want.line);

    if (got.header != want.header)
      tb_error($sformatf("%s: header %020h, expected %020h", label, got.header, want.header));
    if (got.trailer[11:10] != want.trailer[11:10])
      tb_error($sformatf("%s: trailer %04h, expected flags of %04h (incomplete, clipped)",
                         label, got.trailer, want.trailer));

    foreach (want.records[i])
      need[want.records[i]] = need.exists(want.records[i]) ? need[want.records[i]] + 1 : 1;
    foreach (want.optional[i])
      spare[want.optional[i]] = spare.exists(want.optional[i]) ? spare[want.optional[i]] + 1 : 1;
    delivered = 0;
    foreach (got.records[i]) begin
      if (need.exists(got.records[i]) && need[got.records[i]] > 0) begin
        need[got.records[i]]--;
        share_symbols += int'(got.records[i][51:48]);
        if (seed_end.exists(key) && got.record_end[i] <= seed_end[key] + DEADLINE_NS)
          delivered++;
      end else if (spare.exists(got.records[i]) && spare[got.records[i]] > 0) begin
        spare[got.records[i]]--;
        share_symbols += int'(got.records[i][51:48]);
      end else
        tb_error($sformatf("%s: record %s was not expected here", label,
                           record_text(got.records[i])));
    end

    missing_required = 0;
    missing_shortest = 0;
    foreach (need[record])
      if (need[record] > 0) begin
        missing_required += need[record];
        if (missing_shortest == 0 || int'(record[51:48]) < missing_shortest)
          missing_shortest = int'(record[51:48]);
      end
    foreach (spare[record])
      if (spare[record] > 0 && (missing_shortest == 0 || int'(record[51:48]) < missing_shortest))
        missing_shortest = int'(record[51:48]);
    records_missing += missing_required;
    count_delivered(delay, want.records.size(), delivered);
    if (delay >= 0)
      missing_by_delay[delay] += missing_required;

    if (!got.trailer[12]) begin
      if (missing_required != 0) begin
        tb_error($sformatf("%s: %0d expected records missing and the region is not truncated",
                           label, missing_required));
        foreach (need[record])
          if (need[record] > 0)
            $display("        missing %s (x%0d)", record_text(record), need[record]);
      end
      return;
    end

    foreach (need[record])
      if (need[record] > 0) begin
        dropped_seen += need[record];
        if (record[51:48] == 4'd3)
          dropped_long_seen += need[record];
      end
    foreach (spare[record])
      if (spare[record] > 0) begin
        dropped_seen += spare[record];
        optional_truncated = 1'b1;
        if (record[51:48] == 4'd3)
          dropped_long_seen += spare[record];
      end

    // A truncated region passes only if the shortest missing record, started in place of the
    // trailer, would have ended after the deadline less the stamp margin.
    if (missing_shortest == 0) begin
      tb_error($sformatf("%s: truncated flag set but no record is missing", label));
      return;
    end
    if (!seed_end.exists(key)) begin
      tb_error($sformatf("%s: truncated, but no seed with this event and number was sent", label));
      return;
    end
    check_idle_wait(got, label);
    deadline = seed_end[key] + DEADLINE_NS - deadline_margin_ns;
    if (got.trailer_time + missing_shortest * LANE_SYMBOL_NS <= deadline)
      tb_error($sformatf("%s: truncated at %0.1f ns, but a %0d-symbol record would have left by %0.1f ns, before the deadline less its margin %0.1f ns",
                         label, got.trailer_time, missing_shortest,
                         got.trailer_time + missing_shortest * LANE_SYMBOL_NS, deadline));
  endfunction

  // PIN CHECKS
  realtime last_edge = -100.0;
  realtime last_change = -100.0;

  always @(data) begin
    if (checks_armed && $isunknown(data))
      tb_error($sformatf("lane %0d: data %b is unknown", LANE, data));
    if (checks_armed && $realtime - last_edge < MIN_EYE_NS)
      tb_error($sformatf("lane %0d: data changed %0.3f ns after the clock edge", LANE,
                         $realtime - last_edge));
    last_change = $realtime;
  end

  // SYMBOL ALIGNMENT
  // Every clock edge shifts one bit of each pair in. The symbol boundary is the edge phase at
  // which the idle symbol is seen LOCK_IDLES times running.
  logic [3:0] shift [4];
  longint     edge_count = 0;
  int         idle_run [4] = '{0, 0, 0, 0};
  int         phase = -1;
  realtime    edge_time [4];

  logic [15:0] record_symbols [$];
  int          record_length = 0;
  realtime     record_time;

  always @(clk) begin
    logic [15:0] symbol;
    int slot;

    if (checks_armed && $isunknown(clk))
      tb_error($sformatf("lane %0d: clock is unknown", LANE));
    if (checks_armed && phase >= 0 && $realtime - last_change < MIN_EYE_NS)
      tb_error($sformatf("lane %0d: clock edge %0.3f ns after a data change", LANE,
                         $realtime - last_change));
    last_edge = $realtime;

    for (int p = 0; p < 4; p++)
      shift[p] = {shift[p][2:0], data[p]};
    slot = int'(edge_count % 4);
    edge_time[slot] = $realtime;
    edge_count++;
    symbol = {shift[0], shift[1], shift[2], shift[3]};

    if (phase < 0) begin
      if (symbol == IDLE)
        idle_run[slot]++;
      else
        idle_run[slot] = 0;
      if (idle_run[slot] >= LOCK_IDLES) begin
        phase = slot;
        tb_note($sformatf("lane %0d: aligned on idle symbols", LANE));
      end
    end else if (slot == phase)
      take_symbol(symbol, edge_time[(slot + 1) % 4] - 1.25);
  end

  // Losing the clock for 20 ns drops the alignment.
  always begin
    #20;
    if (phase >= 0 && $realtime - last_edge > 20.0) begin
      phase = -1;
      idle_run = '{0, 0, 0, 0};
      tb_note($sformatf("lane %0d: clock stopped", LANE));
      if (current != null || record_length != 0) begin
        if (reset_start >= 0.0 && $realtime < reset_end + 1000.0) begin
          tb_note($sformatf("lane %0d: region cut by the reset is dropped", LANE));
          if (current != null) begin
            check_cut_header(current.header, current.header_time);
            keep_lane_region(LANE, current.header, 1'b1, current.records);
          end
          if (idle_from < reset_start)
            idle_from = reset_start;
        end else
          tb_error($sformatf("lane %0d: clock stopped inside a region", LANE));
        current = null;
        record_length = 0;
        record_symbols.delete();
      end
    end
  end

  // A region cut by a reset is not compared, but a header that was whole before the reset
  // must still be that of a region that the lane is waiting for.
  function automatic void check_cut_header(input logic [79:0] header, input realtime header_time);
    if (header_time + 5 * LANE_SYMBOL_NS > reset_start)
      return;
    foreach (expected[i])
      if (expected[i].header == header)
        return;
    tb_error($sformatf("lane %0d: region cut by the reset has header %020h, which no expected region of event %03h has",
                       LANE, header, header[76:65]));
  endfunction

  // RECORD DECODING
  function automatic void take_symbol(input logic [15:0] symbol, input realtime start);
    logic [79:0] value;
    if (record_length == 0) begin
      if (symbol[15:14] == 2'b00) begin
        if (symbol != IDLE)
          tb_error($sformatf("lane %0d: symbol %04h is not a legal idle", LANE, symbol));
        return;
      end
      record_time = start;
      record_symbols.delete();
      casez (symbol[15:13])
        3'b01?: record_length = 2;
        3'b10?: record_length = 3;
        3'b110: record_length = 5;
        default: record_length = 1;
      endcase
    end
    record_symbols.push_back(symbol);
    if (record_symbols.size() < record_length)
      return;

    value = '0;
    foreach (record_symbols[i])
      value = {value[63:0], record_symbols[i]};
    record_length = 0;

    case (record_symbols.size())
      5: begin
        // A lane reset cuts the region on the wire without its trailer, and the next header
        // ends it. The cut region counts as lost.
        if (current != null) begin
          if (lane_reset_start >= 0.0 && $realtime >= lane_reset_start &&
              current.header_time < lane_reset_end + lane_restart_ns) begin
            tb_note($sformatf("lane %0d: region of header %020h cut by the lane reset, ended by header %020h",
                              LANE, current.header, value));
            check_cut_header(current.header, current.header_time);
            keep_lane_region(LANE, current.header, 1'b1, current.records);
            if (idle_from < lane_reset_start)
              idle_from = lane_reset_start;
          end else
            tb_error($sformatf("lane %0d: header %020h inside the region of header %020h",
                               LANE, value, current.header));
        end
        current = new();
        current.header = value;
        current.header_time = record_time;
        if (first_header_time < 0.0)
          first_header_time = record_time;
        note_idle(record_time, value);
      end
      1: begin
        if (current == null) begin
          tb_error($sformatf("lane %0d: trailer %04h outside a region", LANE, value[15:0]));
          return;
        end
        current.trailer = value[15:0];
        current.trailer_time = record_time;
        idle_from = record_time + LANE_SYMBOL_NS;
        last_trailer_end = idle_from;
        trailer_seen = 1'b1;
        compare_region(current);
        current = null;
      end
      default: begin
        if (current == null) begin
          tb_error($sformatf("lane %0d: hit record %0h outside a region", LANE, value[47:0]));
          return;
        end
        current.records.push_back({4'(record_symbols.size()), value[47:0]});
        current.record_end.push_back(record_time + record_symbols.size() * LANE_SYMBOL_NS);
      end
    endcase
  endfunction

  // LANE SHARE
  // With +lane_share=P, a lane that has expected regions must fill at least P percent of its
  // symbols from its first header to its last trailer with accepted records.
  function automatic void report_share();
    int span;
    real share;
    span = last_trailer_end > first_header_time && first_header_time >= 0.0 ?
           $rtoi((last_trailer_end - first_header_time) / LANE_SYMBOL_NS + 0.5) : 0;
    share = span > 0 ? 100.0 * share_symbols / span : 0.0;
    if (span > 0)
      $display("REPORT lane %0d share: %0.1f %% of %0d symbols from the first header to the last trailer carry accepted records",
               LANE, share, span);
    else
      $display("REPORT lane %0d share: no region", LANE);
    if (share_limit >= 0 && regions_loaded > 0 && share < real'(share_limit))
      tb_error($sformatf("lane %0d: %0.1f %% of the symbols from the first header to the last trailer carry accepted records, below %0d %%",
                         LANE, share, share_limit));
  endfunction

  // END OF CASE
  function automatic void finish();
    if (!loaded)
      tb_error($sformatf("lane %0d: no expected stream was loaded", LANE));
    if (current != null || record_length != 0)
      tb_error($sformatf("lane %0d: a region was still open at the end", LANE));
    foreach (expected[i])
      count_delivered(seed_delay(int'({expected[i].header[76:65], expected[i].header[64:63]})),
                      expected[i].records.size(), 0);
    foreach (expected[i])
      if (lost_to_reset(expected[i].header))
        tb_note($sformatf("lane %0d: region of lane%0d.txt line %0d was lost to the reset", LANE,
                          LANE, expected[i].line));
      else
        tb_error($sformatf("lane %0d: expected region of lane%0d.txt line %0d (header %020h) never came",
                           LANE, LANE, expected[i].line, expected[i].header));
    tb_note($sformatf("lane %0d: %0d regions, %0d records (%0d long), %0d truncated, %0d expected records not sent",
                      LANE, regions_seen, records_seen, long_seen, truncated_seen, records_missing));
    $display("REPORT lane %0d order and wait: %0d regions passed older ones, %0d truncated regions judged for idle waits, worst idle %0.1f ns from the start allowed, %0.1f ns after the engine allowance, %0d above %0.0f ns",
             LANE, regions_passing, idle_judged, wait_worst, idle_worst, idle_failed, IDLE_LIMIT_NS);
    $display("REPORT lane %0d allowance: engine allowance %0.0f ns, %0.0f ns needed",
             LANE, ENGINE_WAIT_NS, allowance_needed);
    $display("REPORT lane %0d start: seed to header at least %s, last trailer to header at least %s",
             LANE, least_text(seed_to_header_min), least_text(trailer_to_header_min));
    report_share();
    $display("REPORT lane %0d gaps: %0d headers right behind a trailer, %0d after one idle symbol, %0d after two, %0d after more",
             LANE, gap_count[0], gap_count[1], gap_count[2], gap_count[3]);
  endfunction

endmodule
