// Spy records that a case should leave in the ring, and the check of the ring read back.
`timescale 1ns / 1ps

module tb_spy_ring;
  import tb_pkg::*;

  localparam int RING_WORDS = 1 << 19;
  localparam int DEPTH_EVENTS = 1800;       // events the ring must hold

  // A record is one source's data for one event. Lane records are compared as a multiset of
  // hit records, each packed as {words, word 0, word 1}, and their region header is rebuilt
  // from the part header and the seed record.
  typedef struct {
    int          source;
    int          event_number;
    int          region;                  // part header bits 14..8
    int          status;
    logic [79:0] header;
    logic [35:0] words [$];
    logic [72:0] required [$];
    logic [72:0] optional [$];
    bit          may_miss;
  } record_t;

  record_t expected [$];
  int      event_slot [int];              // event number to the slot of its first header
  int      captured_events [int];

  // CRC-12 of a link event, polynomial 80Fh, most significant bit first over 24-bit words.
  function automatic logic [11:0] crc12(input logic [11:0] crc, input logic [23:0] word);
    for (int i = 23; i >= 0; i--)
      crc = {crc[10:0], 1'b0} ^ ((crc[11] ^ word[i]) ? 12'h80F : 12'h000);
    return crc;
  endfunction

  function automatic record_t new_record(input int source, input int event_number,
                                         input int status);
    record_t record;
    record.source = source;
    record.event_number = event_number;
    record.region = 0;
    record.status = status;
    record.header = '0;
    record.may_miss = 1'b0;
    return record;
  endfunction

  function automatic logic [72:0] hit_unit(input logic [47:0] record, input bit long_record);
    if (long_record)
      return {1'b1, 4'h0, record[47:16], 4'h0, record[15:0], 16'h0000};
    return {1'b0, 4'h0, record[31:0], 36'h0};
  endfunction

  // Events whose slot is not above last_uncertain_slot may be missing or cut, because a
  // lane reset restarted the ring around them.
  function automatic void load(input int last_uncertain_slot);
    string lines [$];
    int numbers [$];
    string fields [$];
    record_t record;
    logic [79:0] value;
    logic [11:0] crc;
    bit open;
    int marker_slot;
    int field;
    int event_number;

    expected.delete();
    event_slot.delete();

    // Hit links: the hits between header and trailer, three in two words.
    for (int k = 0; k < 4; k++) begin
      logic [23:0] hits [$];
      lines.delete();
      numbers.delete();
      if (!read_case_file($sformatf("link%0d.txt", k), lines, numbers))
        continue;
      open = 1'b0;
      foreach (lines[i]) begin
        split(lines[i], fields);
        value = hex_value(fields[1]);
        if (value[23:12] == 12'hFF1) begin
          event_number = int'(value[11:0]);
          if (!event_slot.exists(event_number))
            event_slot[event_number] = int'(hex_value(fields[0]));
          crc = crc12(12'h000, value[23:0]);
          hits.delete();
          open = 1'b1;
        end else if (open && value[23:16] != 8'hFF) begin
          crc = crc12(crc, value[23:0]);
          hits.push_back(value[23:0]);
        end else if (open && value[23:12] == 12'hFF2) begin
          open = 1'b0;
          if (event_number % 8 != 0)
            continue;
          record = new_record(k, event_number, int'(value[11:0] != crc));
          for (int h = 0; h < hits.size(); h += 3) begin
            logic [23:0] second;
            logic [23:0] third;
            second = h + 1 < hits.size() ? hits[h + 1] : 24'hFFFFFF;
            third = h + 2 < hits.size() ? hits[h + 2] : 24'hFFFFFF;
            record.words.push_back({hits[h], second[23:12]});
            if (h + 1 < hits.size())
              record.words.push_back({second[11:0], third});
          end
          expected.push_back(record);
        end
      end
    end

    // Seeds with good parity, with the event number extended from the last slot marker.
    lines.delete();
    numbers.delete();
    marker_slot = -1;
    if (read_case_file("seed.txt", lines, numbers))
      foreach (lines[i]) begin
        split(lines[i], fields);
        value = hex_value(fields[fields.size() - 1]);
        if (fields[fields.size() - 1].len() == 8) begin
          marker_slot = int'(value[29:18]);
          continue;
        end
        if (^value[63:0] != 1'b0)
          continue;
        field = int'(value[62:55]);
        event_number = marker_slot < 0 ? field :
                       (marker_slot - ((marker_slot - field) & 'hFF)) & 'hFFF;
        if (event_number % 8 != 0)
          continue;
        record = new_record(4, event_number, 0);
        record.words.push_back({4'h0, 12'(event_number), value[54:53], value[52:35]});
        record.words.push_back({2'b00, value[34:25], value[24:13], value[12:1]});
        expected.push_back(record);
      end

    // Lanes: the region's tag fields and header, then the hit records in any order.
    for (int l = 0; l < 4; l++) begin
      lines.delete();
      numbers.delete();
      if (!read_case_file($sformatf("lane%0d.txt", l), lines, numbers))
        continue;
      open = 1'b0;
      foreach (lines[i]) begin
        split(lines[i], fields);
        value = hex_value(fields[1]);
        if (fields[0] == "H") begin
          record = new_record(8 + l, int'(value[76:65]), 0);
          record.region = int'({value[64:63], value[10:6]});
          record.header = value[79:0];
          open = 1'b1;
        end else if (open && (fields[0] == "R" || fields[0] == "Q")) begin
          if (fields[0] == "R")
            record.required.push_back(hit_unit(value[47:0], fields[1].len() == 12));
          else
            record.optional.push_back(hit_unit(value[47:0], fields[1].len() == 12));
        end else if (open && fields[0] == "T") begin
          open = 1'b0;
          record.status = int'({value[10], value[11]});
          if (record.event_number % 8 == 0)
            expected.push_back(record);
        end
      end
    end

    foreach (expected[i])
      if (event_slot.exists(expected[i].event_number) &&
          event_slot[expected[i].event_number] <= last_uncertain_slot)
        expected[i].may_miss = 1'b1;
  endfunction

  // RING CHECK
  function automatic bit same_words(input logic [35:0] got [$], input logic [35:0] want [$],
                                    input bit prefix);
    if (got.size() > want.size() || (!prefix && got.size() != want.size()))
      return 1'b0;
    foreach (got[i])
      if (got[i] !== want[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // A lane record matches when each hit record is one of the region's, each used once. The
  // spy takes the records that the multicast passed to the lane queue, so every required one
  // must be there unless the spy cut the record or the lane cut the region, and every record
  // that the lane sent must be there unless the spy cut the record.
  function automatic bit lane_matches(input logic [35:0] got [$], input record_t want,
                                      input bit truncated, input bit lane_cut,
                                      input logic [72:0] sent [$], output bit short,
                                      output string why);
    logic [72:0] required [$];
    logic [72:0] optional [$];
    logic [72:0] kept [$];
    logic [72:0] unit;
    int position;
    int found;
    why = "";
    short = 1'b0;
    required = want.required;
    optional = want.optional;
    position = 0;
    while (position < got.size()) begin
      if (got[position][31:30] == 2'b10 && position + 1 < got.size()) begin
        unit = {1'b1, got[position], got[position + 1]};
        position += 2;
      end else begin
        unit = {1'b0, got[position], 36'h0};
        position += 1;
      end
      kept.push_back(unit);
      found = -1;
      foreach (required[i])
        if (found < 0 && required[i] === unit)
          found = i;
      if (found >= 0) begin
        required.delete(found);
        continue;
      end
      foreach (optional[i])
        if (found < 0 && optional[i] === unit)
          found = i;
      if (found < 0) begin
        why = $sformatf("hit record %h is not in the region", unit[71:0]);
        return 1'b0;
      end
      optional.delete(found);
    end
    if (required.size() != 0 && !truncated && !lane_cut) begin
      why = $sformatf("%0d hit records missing and the lane did not cut the region",
                      required.size());
      return 1'b0;
    end
    short = required.size() != 0;
    if (truncated)
      return 1'b1;
    foreach (sent[s]) begin
      found = -1;
      foreach (kept[i])
        if (found < 0 && kept[i] === sent[s])
          found = i;
      if (found < 0) begin
        why = $sformatf("hit record %h left on the lane but is not in the record", sent[s][71:0]);
        return 1'b0;
      end
      kept.delete(found);
    end
    return 1'b1;
  endfunction

  // The region that a lane record stands for is the next one of its lane and header that
  // the lane receiver closed. A region that never came counts as cut when a reset may have
  // lost it, as the lane check allows.
  function automatic void lane_region(input int lane, input logic [79:0] header, input int index,
                                      output bit cut, output logic [72:0] sent [$]);
    string key;
    lane_region_t region;
    key = lane_region_key(lane, header);
    sent = {};
    if (!lane_regions.exists(key) || index >= lane_regions[key].size()) begin
      cut = lost_to_reset(header);
      return;
    end
    region = lane_regions[key][index];
    cut = region.cut;
    foreach (region.records[i])
      sent.push_back(hit_unit(region.records[i][47:0], region.records[i][51:48] == 4'd3));
  endfunction

  int records_seen;
  int parts_seen;
  int truncated_seen;
  int short_seen;                         // lane records short of the region, the lane cut it

  // The ring is read from word 0 to the write pointer. Every part opens with a header word,
  // and the parts with one source and tag are joined until the one with the last flag. A
  // record that the spy truncated or never started for lack of room in its FIFO counts in
  // DROPPED, so without a lane reset the records truncated and missing must add up to DROPPED.
  function automatic void check(input logic [35:0] ring [$], input logic [31:0] records_register,
                                input logic [31:0] dropped_register, input bit lane_reset);
    int missing;
    logic [35:0] open_words [int][$];
    bit          open_truncated [int];
    bit          open_flagged [int];      // the latest part carries the truncated flag
    record_t     got [$];
    record_t     record;
    logic [65:0] seed_fields [int][$];    // event and seed number to the seed's fields
    logic [65:0] seeds [$];
    logic [79:0] rebuilt;
    bit          header_found;
    int position;
    int length;
    int key;
    int found;
    string why;
    string region_key;
    int    regions_used [string];     // lane regions already paired with a lane record
    bit    lane_cut;
    bit    short;
    logic [72:0] sent [$];

    records_seen = 0;
    parts_seen = 0;
    truncated_seen = 0;
    short_seen = 0;
    captured_events.delete();
    position = 0;
    while (position < ring.size()) begin
      if (ring[position][35:32] != 4'hA) begin
        tb_error($sformatf("spy ring word %0d is %09h, not a part header", position,
                           ring[position]));
        break;
      end
      length = int'(ring[position][7:0]);
      if ((position >> 8) != ((position + length) >> 8))
        tb_error($sformatf("spy part at word %0d of %0d words crosses a page", position, length));
      key = 65536 * int'(ring[position][31:28]) + int'(ring[position][23:8]);
      if (!open_truncated.exists(key)) begin
        open_words[key] = {};
        open_truncated[key] = 1'b0;
      end
      for (int i = 1; i <= length && position + i < ring.size(); i++)
        open_words[key].push_back(ring[position + i]);
      open_truncated[key] |= ring[position][26];
      open_flagged[key] = ring[position][26];
      parts_seen++;
      if (ring[position][27]) begin
        record = new_record(int'(ring[position][31:28]), 8 * int'(ring[position][23:15]),
                            int'(ring[position][25:24]));
        record.region = int'(ring[position][14:8]);
        record.words = open_words[key];
        record.may_miss = open_truncated[key];
        got.push_back(record);
        open_words.delete(key);
        open_truncated.delete(key);
        open_flagged.delete(key);
        records_seen++;
        truncated_seen += int'(record.may_miss);
        captured_events[record.event_number] = 1;
      end
      position += length + 1;
    end

    // A reader would join a record left without its last part to the next one of the same
    // source and tag, unless its latest part carries the truncated flag.
    foreach (open_flagged[k])
      if (!open_flagged[k])
        tb_error($sformatf("spy record of source %0d event %03h tag %02h has no last part, and its latest part no truncated flag",
                           k / 65536, 8 * ((k % 65536) >> 7), k % 128));

    if (records_register != 32'(records_seen))
      tb_error($sformatf("spy RECORDS reads %0d, the ring holds %0d", records_register,
                         records_seen));

    // Seed fields as the ring holds them, for the region headers
    foreach (got[g])
      if (got[g].source == 4 && got[g].words.size() == 2)
        seed_fields[int'(got[g].words[0][31:18])].push_back({got[g].words[0][31:0],
                                                             got[g].words[1][33:0]});

    // Each record found must be one that the case expects, whole, or cut where a cut is
    // allowed.
    foreach (got[g]) begin
      found = -1;
      why = "no record of this source, event and tag is expected";
      foreach (expected[e])
        if (found < 0 && expected[e].source == got[g].source &&
            expected[e].event_number == got[g].event_number &&
            expected[e].region == got[g].region) begin
          if (got[g].source >= 8) begin
            region_key = lane_region_key(got[g].source - 8, expected[e].header);
            lane_region(got[g].source - 8, expected[e].header,
                        regions_used.exists(region_key) ? regions_used[region_key] : 0,
                        lane_cut, sent);
            if (lane_matches(got[g].words, expected[e], got[g].may_miss, lane_cut, sent, short,
                             why)) begin
              found = e;
              short_seen += int'(short && !got[g].may_miss);
            end
          end else if (same_words(got[g].words, expected[e].words, got[g].may_miss)) begin
            found = e;
          end else begin
            why = $sformatf("%0d words against %0d expected", got[g].words.size(),
                            expected[e].words.size());
          end
        end
      if (found < 0) begin
        tb_error($sformatf("spy record of source %0d event %03h tag %02h (%0d words, truncated %b): %s",
                           got[g].source, got[g].event_number, got[g].region,
                           got[g].words.size(), got[g].may_miss, why));
        continue;
      end

      // A region whose seed record is not in the ring cannot be rebuilt, and the missing
      // seed record is judged with the others below.
      if (got[g].source >= 8) begin
        region_key = lane_region_key(got[g].source - 8, expected[found].header);
        regions_used[region_key] = regions_used.exists(region_key) ? regions_used[region_key] + 1 : 1;
        key = 4 * got[g].event_number + got[g].region / 32;
        if (!seed_fields.exists(key)) begin
          tb_note($sformatf("spy region of source %0d event %03h has no seed record",
                            got[g].source, got[g].event_number));
        end else begin
          header_found = 1'b0;
          seeds = seed_fields[key];
          foreach (seeds[s]) begin
            rebuilt = {3'b110, seeds[s], 5'(got[g].region), 6'd0};
            header_found |= rebuilt === expected[found].header;
          end
          if (!header_found)
            tb_error($sformatf("spy region of source %0d event %03h rebuilds as %020h, not %020h",
                               got[g].source, got[g].event_number, rebuilt,
                               expected[found].header));
        end
      end

      if (!got[g].may_miss && got[g].status != expected[found].status)
        tb_error($sformatf("spy record of source %0d event %03h: status %0d, expected %0d",
                           got[g].source, got[g].event_number, got[g].status,
                           expected[found].status));
      expected.delete(found);
    end
    missing = 0;
    foreach (expected[e])
      if (!expected[e].may_miss) begin
        missing++;
        if (dropped_register == 0 || lane_reset)
          tb_error($sformatf("spy record of source %0d event %03h is missing from the ring",
                             expected[e].source, expected[e].event_number));
        else
          tb_note($sformatf("spy record of source %0d event %03h is missing from the ring",
                            expected[e].source, expected[e].event_number));
      end
    if (!lane_reset && dropped_register != 32'(truncated_seen + missing))
      tb_error($sformatf("spy DROPPED reads %0d, the ring has %0d records truncated and %0d missing",
                         dropped_register, truncated_seen, missing));
  endfunction

  // The words per captured event, against the ring depth that the specification asks for.
  function automatic void report_depth(input int words);
    real per_event;
    if (captured_events.size() == 0) begin
      tb_error("the spy captured no event");
      return;
    end
    per_event = real'(words) / real'(captured_events.size());
    $display("REPORT spy: %0d words, %0d parts, %0d records (%0d truncated, %0d lane records short of a region that its lane cut) for %0d events, %0.1f words an event, %0.0f events in the ring",
             words, parts_seen, records_seen, truncated_seen, short_seen, captured_events.size(), per_event,
             real'(RING_WORDS) / per_event);
    if (real'(RING_WORDS) / per_event < real'(DEPTH_EVENTS))
      tb_error($sformatf("the ring holds %0.0f events at %0.1f words an event, fewer than %0d",
                         real'(RING_WORDS) / per_event, per_event, DEPTH_EVENTS));
  endfunction

endmodule
