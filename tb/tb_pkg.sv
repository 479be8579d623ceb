// Shared state, error reporting and case-file parsing of the top-level testbench.
`timescale 1ns / 1ps

package tb_pkg;

  // ERRORS
  int errors = 0;
  int error_limit = 50;

  function automatic void tb_error(input string message);
    errors++;
    if (errors <= error_limit)
      $display("ERROR %0.1f ns: %s", $realtime, message);
    if (errors == error_limit)
      $display("ERROR %0.1f ns: %0d errors, later ones are counted only", $realtime, errors);
  endfunction

  function automatic void tb_note(input string message);
    $display("NOTE  %0.1f ns: %s", $realtime, message);
  endfunction

  // SHARED STATE
  string   case_dir = "";
  bit      checks_armed = 1'b0;     // reset has ended, pins must be known
  logic [31:0] config_register [int];
  realtime seed_end [int];          // key {event, seed number}, time of the seed's last bit
  realtime reset_start = -1.0;      // last core or lane reset by the host
  realtime reset_end = -1.0;
  realtime lane_reset_start = -1.0; // last lane reset by the host
  realtime lane_reset_end = -1.0;
  realtime reset_windows [$];       // start and end of every core or lane reset, in pairs
  realtime lane_down [$];           // start and end at the pins of every lane reset, in pairs
  real     deadline_margin_ns = -1.0;  // from the specification, through the runner
  real     lane_restart_ns = -1.0;     // also from the specification

  localparam real LANE_SYMBOL_NS = 10.0;
  localparam real DEADLINE_NS = 2000.0;
  localparam int  LANE_BUDGET_BITS = 1600;

  function automatic void note_reset(input realtime start, input realtime finish);
    reset_windows.push_back(start);
    reset_windows.push_back(finish);
  endfunction

  // Lane resets that overlap are kept as one span.
  function automatic void note_lane_reset(input realtime start, input realtime finish);
    if (lane_down.size() != 0 && start <= lane_down[$]) begin
      if (finish + lane_restart_ns > lane_down[$])
        lane_down[$] = finish + lane_restart_ns;
      return;
    end
    lane_down.push_back(start);
    lane_down.push_back(finish + lane_restart_ns);
  endfunction

  // A region may be lost to a core or lane reset if its seed had arrived before the reset
  // ended and its deadline had not passed when the reset began.
  function automatic bit lost_to_reset(input logic [79:0] header);
    int key;
    key = int'({header[76:65], header[64:63]});
    if (!seed_end.exists(key))
      return 1'b0;
    for (int i = 0; i + 1 < reset_windows.size(); i += 2)
      if (seed_end[key] <= reset_windows[i + 1] && seed_end[key] + DEADLINE_NS >= reset_windows[i])
        return 1'b1;
    return 1'b0;
  endfunction

  // REGIONS RECEIVED
  // Each lane receiver keeps the regions it closed in arrival order, by lane and header. A
  // region is cut when its trailer has the truncated flag or a reset ended it early.
  class lane_region_t;
    bit          cut;
    logic [51:0] records [$];       // {symbols, value}
  endclass

  lane_region_t lane_regions [string][$];

  function automatic string lane_region_key(input int lane, input logic [79:0] header);
    return $sformatf("%0d %020h", lane, header);
  endfunction

  function automatic void keep_lane_region(input int lane, input logic [79:0] header,
                                           input bit cut, input logic [51:0] records [$]);
    lane_region_t region;
    region = new();
    region.cut = cut;
    region.records = records;
    lane_regions[lane_region_key(lane, header)].push_back(region);
  endfunction

  // LOAD AND LATENCY FIGURES
  longint  hits_sent [4] = '{0, 0, 0, 0};
  int      link_events [4] = '{0, 0, 0, 0};  // event headers sent
  int      slot_markers [$];        // event number of every slot marker sent
  int      seed_slot [int];         // key as seed_end, event number of the seed's arrival slot
  int      lane_bits [int];         // key {arrival slot, lane}
  real     region_latency [$];      // seed's last bit to the region's last hit record
  int      regions_without_hits = 0;
  int      regions_by_delay [5] = '{0, 0, 0, 0, 0};  // delays 0 to 3, then later
  int      truncated_by_delay [5] = '{0, 0, 0, 0, 0};
  int      missing_by_delay [5] = '{0, 0, 0, 0, 0};
  int      expected_by_delay [5] = '{0, 0, 0, 0, 0};   // required records of expected regions
  int      delivered_by_delay [5] = '{0, 0, 0, 0, 0};  // of those, sent before the deadline
  int      records_expected = 0;    // every delay, and regions whose seed was not seen
  int      records_delivered = 0;

  // Event completion at the pins: every link that sent the header of an event has also
  // sent its trailer.
  int      link_header_event [4] = '{-1, -1, -1, -1};
  int      event_headers [int];     // key event number
  int      event_trailers [int];
  realtime event_trailer_end [int];
  realtime event_first_header [int]; // first region header of the event on any lane

  function automatic int seed_delay(input int key);
    int delay;
    if (!seed_slot.exists(key))
      return -1;
    delay = (seed_slot[key] - (key >> 2)) & 'hFFF;
    return delay > 3 ? 4 : delay;
  endfunction

  // Lane bits are counted from what the lane sent, by the arrival slot of the region's seed.
  function automatic void count_region(input int lane, input logic [79:0] header,
                                       input int short_records, input int long_records,
                                       input realtime last_record_end);
    int key;
    int bits_key;
    key = int'({header[76:65], header[64:63]});
    if (seed_slot.exists(key)) begin
      bits_key = (seed_slot[key] << 2) | lane;
      lane_bits[bits_key] = (lane_bits.exists(bits_key) ? lane_bits[bits_key] : 0) + 80 + 16 +
                            32 * short_records + 48 * long_records;
    end
    if (short_records + long_records == 0)
      regions_without_hits++;
    else if (seed_end.exists(key))
      region_latency.push_back(last_record_end - seed_end[key]);
  endfunction

  // DELIVERED RECORDS
  // Expected records are the required records of every expected region on every lane of its
  // mask, including regions that never came. Optional records are not counted.
  function automatic void count_delivered(input int delay, input int expected_records,
                                          input int delivered_records);
    records_expected += expected_records;
    records_delivered += delivered_records;
    if (delay >= 0) begin
      expected_by_delay[delay] += expected_records;
      delivered_by_delay[delay] += delivered_records;
    end
  endfunction

  // A share of no expected records is undefined. It fails a run given +delivered, which asks
  // for the fraction, and is printed as such in any other run.
  function automatic void report_delivered(input string label, input int delivered,
                                           input int expected, input int truncated,
                                           input int regions);
    if (expected == 0) begin
      $display("REPORT delivered %s: no expected records, so no fraction, %0d of %0d regions truncated",
               label, truncated, regions);
      if ($test$plusargs("delivered"))
        tb_error($sformatf("delivered fraction of %s has no expected records", label));
      return;
    end
    $display("REPORT delivered %s: %0d of %0d expected records sent before the deadline, %0.2f %%, %0d of %0d regions truncated",
             label, delivered, expected, 100.0 * real'(delivered) / real'(expected), truncated,
             regions);
  endfunction

  function automatic real percentile(ref real values [$], input real share);
    int index;
    if (values.size() == 0)
      return 0.0;
    index = int'($ceil(share * real'(values.size()))) - 1;
    return values[index < 0 ? 0 : index];
  endfunction

  // Events arrive at 1 MHz, so hits per event are M hits/s at the pins.
  function automatic void report_figures();
    real bits [$];
    real latency [$];
    real sum;
    int over;
    int events;
    int regions;
    int truncated;
    longint hits;

    hits = hits_sent[0] + hits_sent[1] + hits_sent[2] + hits_sent[3];
    events = 0;
    foreach (link_events[k])
      if (link_events[k] > events)
        events = link_events[k];
    $display("REPORT input: %0d hit words (links %0d %0d %0d %0d) in %0d events, %0.1f M hits/s",
             hits, hits_sent[0], hits_sent[1], hits_sent[2], hits_sent[3], events,
             events > 0 ? real'(hits) / real'(events) : 0.0);

    foreach (slot_markers[i])
      for (int lane = 0; lane < 4; lane++)
        bits.push_back(lane_bits.exists((slot_markers[i] << 2) | lane) ?
                       real'(lane_bits[(slot_markers[i] << 2) | lane]) : 0.0);
    bits.sort();
    sum = 0.0;
    over = 0;
    foreach (bits[i]) begin
      sum += bits[i];
      if (bits[i] > LANE_BUDGET_BITS)
        over++;
    end
    $display("REPORT lane load: %0d lane slots, bits per slot mean %0.1f, 99%% %0.0f, max %0.0f, %0d above the %0d-bit budget",
             bits.size(), bits.size() > 0 ? sum / real'(bits.size()) : 0.0,
             percentile(bits, 0.99), bits.size() > 0 ? bits[$] : 0.0, over, LANE_BUDGET_BITS);

    latency = region_latency;
    latency.sort();
    sum = 0.0;
    over = 0;
    foreach (latency[i]) begin
      sum += latency[i];
      if (latency[i] > DEADLINE_NS)
        over++;
    end
    $display("REPORT latency: %0d regions with hits (%0d without), seed to last hit record mean %0.1f ns, 99%% %0.1f ns, max %0.1f ns, %0d above %0.0f ns",
             latency.size(), regions_without_hits,
             latency.size() > 0 ? sum / real'(latency.size()) : 0.0,
             percentile(latency, 0.99), latency.size() > 0 ? latency[$] : 0.0, over,
             DEADLINE_NS);

    for (int delay = 0; delay < 5; delay++)
      if (delay < 4 || regions_by_delay[delay] != 0)
        $display("REPORT delay %s: %0d regions, %0d truncated, %0d expected records not sent",
                 delay < 4 ? $sformatf("%0d", delay) : "4+", regions_by_delay[delay],
                 truncated_by_delay[delay], missing_by_delay[delay]);

    for (int delay = 0; delay < 5; delay++)
      if (delay < 4 || regions_by_delay[delay] != 0 || expected_by_delay[delay] != 0)
        report_delivered(delay < 4 ? $sformatf("delay %0d", delay) : "delay 4+",
                         delivered_by_delay[delay], expected_by_delay[delay],
                         truncated_by_delay[delay], regions_by_delay[delay]);
    regions = 0;
    truncated = 0;
    foreach (regions_by_delay[delay]) begin
      regions += regions_by_delay[delay];
      truncated += truncated_by_delay[delay];
    end
    report_delivered("total", records_delivered, records_expected, truncated, regions);
  endfunction

  function automatic logic [31:0] register_value(input int address);
    if (config_register.exists(address))
      return config_register[address];
    return 32'h0;
  endfunction

  // CASE FILES
  // Every line of a case file is kept with its number, without comment and blanks.
  function automatic string clean_line(input string line);
    int first;
    int last;
    string text;
    text = line;
    for (int i = 0; i < text.len(); i++)
      if (text[i] == "#") begin
        text = text.substr(0, i - 1);
        break;
      end
    first = 0;
    last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t" ||
                             text[first] == "\n" || text[first] == "\r"))
      first++;
    while (last >= first && (text[last] == " " || text[last] == "\t" ||
                             text[last] == "\n" || text[last] == "\r"))
      last--;
    if (first > last)
      return "";
    return text.substr(first, last);
  endfunction

  function automatic bit read_case_file(input string name, ref string lines [$],
                                        ref int numbers [$]);
    int fd;
    int number;
    string line;
    string text;
    fd = $fopen({case_dir, "/", name}, "r");
    if (fd == 0) begin
      tb_error($sformatf("case file %s/%s is missing", case_dir, name));
      return 1'b0;
    end
    number = 0;
    while ($fgets(line, fd) > 0) begin
      number++;
      text = clean_line(line);
      if (text.len() != 0) begin
        lines.push_back(text);
        numbers.push_back(number);
      end
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit is_hex(input string text, input int max_digits);
    if (text.len() == 0 || text.len() > max_digits)
      return 1'b0;
    for (int i = 0; i < text.len(); i++)
      if (!((text[i] >= "0" && text[i] <= "9") || (text[i] >= "a" && text[i] <= "f") ||
            (text[i] >= "A" && text[i] <= "F")))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [79:0] hex_value(input string text);
    logic [79:0] value;
    value = '0;
    for (int i = 0; i < text.len(); i++) begin
      value = value << 4;
      if (text[i] >= "0" && text[i] <= "9")
        value[3:0] = 4'(int'(text[i]) - int'("0"));
      else if (text[i] >= "a" && text[i] <= "f")
        value[3:0] = 4'(int'(text[i]) - int'("a") + 10);
      else
        value[3:0] = 4'(int'(text[i]) - int'("A") + 10);
    end
    return value;
  endfunction

  // Splits a cleaned line at blanks.
  function automatic void split(input string line, ref string fields [$]);
    int start;
    fields.delete();
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line[i] == " " || line[i] == "\t") begin
        if (start >= 0)
          fields.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (start < 0)
        start = i;
    end
  endfunction

  function automatic void bad_line(input string name, input int number, input string line);
    tb_error($sformatf("%s line %0d is not understood: '%s'", name, number, line));
  endfunction

endpackage
