// Unit testbench of the module hit mask with both converter pairs, checked against the interface note.
`timescale 1ns/1ps
module tb_module_mask;
  import jroi_pkg::*;

  localparam int LINKS = 4;
  localparam logic [15:0] MASK_BASE   = 16'h0020;
  localparam logic [15:0] MASK_COMMIT = 16'h0028;

  logic clk = 1'b0;
  always #6.25 clk = ~clk;

  logic             core_rst = 1'b1;
  logic [LINKS-1:0] rst = '1;
  logic             tbl_rst = 1'b1;

  // LINKS AND CONVERTERS
  link_word_t   in_word     [LINKS];
  logic         in_valid    [LINKS];
  logic         in_ready    [LINKS];
  global_word_t out_word    [LINKS];
  logic         out_valid   [LINKS];
  logic         out_ready   [LINKS];
  logic         range_error [LINKS];
  logic         masked      [LINKS];
  logic         header_seen [LINKS];
  logic [EVENT_BITS-1:0] header_event [LINKS];
  logic [LINKS-1:0] header_seen_bits;
  logic [LINKS-1:0] link_valid_bits;
  logic [LINKS-1:0] link_up = '1;

  logic [1:0]   strip_split [NUM_LAYERS];
  logic [1:0]   interleave  [NUM_LAYERS];

  logic         tbl_we = 1'b0;
  logic         tbl_re = 1'b0;
  logic         tbl_segment = 1'b0;
  logic [10:0]  tbl_addr = '0;
  logic [53:0]  tbl_wdata = '0;
  logic [53:0]  tbl_rdata [2];

  // MASK
  logic         bus_write = 1'b0;
  logic [15:0]  bus_address = '0;
  logic [31:0]  bus_data = '0;
  logic [31:0]  shadow [8];
  logic [31:0]  mask_event;
  logic         run = 1'b0;
  logic         full_scrub = 1'b0;
  logic         scrub_busy = 1'b0;
  logic [1:0]   mask_mode;
  logic [EVENT_BITS-1:0] mask_switch_event;
  logic         mask_hold;
  logic [1:0]   mask_write_enable;
  logic [3:0]   mask_write_row;
  logic [15:0]  mask_write_data;

  for (genvar layer = 0; layer < NUM_LAYERS; layer++) begin : g_layer
    assign strip_split[layer] = 2'd0;
    assign interleave[layer]  = 2'd0;
  end

  for (genvar link = 0; link < LINKS; link++) begin : g_bits
    assign header_seen_bits[link] = header_seen[link];
    assign link_valid_bits[link]  = in_valid[link];
  end

  module_mask u_mask (
    .clk          (clk),
    .rst          (core_rst),
    .bus_write    (bus_write),
    .bus_address  (bus_address),
    .bus_data     (bus_data),
    .shadow       (shadow),
    .mask_event   (mask_event),
    .run          (run),
    .full_scrub   (full_scrub),
    .scrub_busy   (scrub_busy),
    .link_up      (link_up),
    .link_valid   (link_valid_bits),
    .header_seen  (header_seen_bits),
    .header_event (header_event),
    .mode         (mask_mode),
    .switch_event (mask_switch_event),
    .hold         (mask_hold),
    .write_enable (mask_write_enable),
    .write_row    (mask_write_row),
    .write_data   (mask_write_data)
  );

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    l2g_converter dut (
      .clk,
      .rst               (rst[2 * pair +: 2]),
      .in_word           (in_word[2 * pair +: 2]),
      .in_valid          (in_valid[2 * pair +: 2]),
      .in_ready          (in_ready[2 * pair +: 2]),
      .out_word          (out_word[2 * pair +: 2]),
      .out_valid         (out_valid[2 * pair +: 2]),
      .out_ready         (out_ready[2 * pair +: 2]),
      .range_error       (range_error[2 * pair +: 2]),
      .masked            (masked[2 * pair +: 2]),
      .header_seen       (header_seen[2 * pair +: 2]),
      .header_event      (header_event[2 * pair +: 2]),
      .strip_split,
      .interleave,
      .mask_mode         (mask_mode),
      .mask_switch_event (mask_switch_event),
      .mask_hold         (mask_hold),
      .mask_write_enable (mask_write_enable),
      .mask_write_row    (mask_write_row),
      .mask_write_data   (mask_write_data),
      .tbl_rst,
      .tbl_we,
      .tbl_re            (pair == 0 && tbl_re),
      .tbl_segment,
      .tbl_addr,
      .tbl_wdata,
      .tbl_rdata         (tbl_rdata[pair])
    );
  end

  // RESULTS
  int passed = 0;
  int failed = 0;
  string only = "";

  function automatic bit selected(input string name);
    return only == "" || only == name;
  endfunction

  task automatic check(input bit ok, input string name, input string detail = "");
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
    if (detail != "")
      $display("  %s", detail);
  endtask

  // CYCLE COUNT
  // Edge-triggered blocks see the number of the cycle that the edge ends. Tasks drive 1 ns
  // after the edge and see the number of the cycle that begins, so a strobe and a word
  // driven with the same number are sampled at the same edge.
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic wait_cycle(input int target);
    while (cycle < target) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic step(input int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  // TABLES
  logic [53:0] segment_image [2048];
  logic [35:0] module_image [256];

  task automatic write_table(input bit segment, input int address, input logic [53:0] data);
    @(posedge clk);
    #1;
    tbl_we      = 1'b1;
    tbl_segment = segment;
    tbl_addr    = 11'(address);
    tbl_wdata   = data;
    @(posedge clk);
    #1;
    tbl_we = 1'b0;
    if (segment)
      segment_image[address] = data;
    else
      module_image[address % 256] = data[35:0];
  endtask

  // CONVERSION MODEL
  function automatic int floor_div64(input int x);
    return x >= 0 ? x / 64 : -((-x + 63) / 64);
  endfunction

  function automatic global_word_t convert(input link_word_t word, input int event_number);
    global_word_t result;
    int module_id, chip, strip, zseg;
    logic [53:0] segment;
    logic [35:0] module_entry;
    result = '0;
    result.kind = word.kind;
    result.event_number = EVENT_BITS'(event_number);
    if (word.kind != LK_HIT)
      return result;
    module_id = int'(word.word[23:16]);
    chip      = int'(word.word[15:13]);
    strip     = int'(word.word[12:5]);
    zseg      = int'(word.word[4:0]);
    segment      = segment_image[{module_id[7:0], chip[2:0]}];
    module_entry = module_image[module_id];
    result.layer = module_entry[11:9];
    result.phi = 18'((int'(segment[53:36]) + floor_div64(strip * int'($signed(segment[35:24])) + 32))
                     & 32'h3FFFF);
    result.r   = 14'((int'(segment[23:10]) + floor_div64(strip * int'($signed(segment[9:0])) + 32))
                     & 32'h3FFF);
    result.z   = 13'((int'(module_entry[35:23]) + (zseg * int'(module_entry[22:12]) + 8) / 16)
                     & 32'h1FFF);
    result.bin = 9'((int'(module_entry[8:0]) + chip) & 32'h1FF);
    return result;
  endfunction

  // MASK MODEL
  // A commit taken with a switch event applies to hits of that event and later ones. A
  // commit applied at once, a resynchronization that takes a pending mask and a core reset
  // apply to every word accepted after their cycle.
  typedef struct {
    bit          at_once;
    int          cycle;
    int          switch_event;
    logic [255:0] mask;
  } commit_t;

  commit_t history [$];
  logic [255:0] shadow_image = '0;

  function automatic bit not_before(input int event_number, input int switch_event);
    return ((event_number - switch_event) & 32'hFFF) < 2048;
  endfunction

  function automatic logic [255:0] mask_for(input int event_number, input int accepted_cycle);
    logic [255:0] mask;
    mask = '0;
    foreach (history[i])
      if (history[i].at_once ? history[i].cycle < accepted_cycle
                             : not_before(event_number, history[i].switch_event))
        mask = history[i].mask;
    return mask;
  endfunction

  // HOST
  // Core-domain transfers follow each other no faster than the bus answers them, 26 core
  // cycles after the strobe plus the two crossings, so strobes are HOST_GAP cycles apart and
  // a register is read READ_DELAY cycles after its strobe.
  localparam int HOST_GAP   = 36;
  localparam int READ_DELAY = 26;
  int last_strobe = -1000;

  task automatic host_write(input logic [15:0] address, input logic [31:0] data);
    wait_cycle(last_strobe + HOST_GAP);
    last_strobe = cycle;
    bus_write   = 1'b1;
    bus_address = address;
    bus_data    = data;
    @(posedge clk);
    #1;
    bus_write = 1'b0;
  endtask

  task automatic set_run(input bit value);
    wait_cycle(last_strobe + HOST_GAP);
    last_strobe = cycle;
    run = value;
    step(1);
  endtask

  // Register read of MASK_EVENT or the shadow, as the bus would take it.
  task automatic host_read();
    wait_cycle(last_strobe + HOST_GAP);
    last_strobe = cycle;
    step(READ_DELAY);
  endtask

  task automatic write_shadow(input logic [255:0] mask);
    for (int k = 0; k < 8; k++)
      host_write(MASK_BASE + 16'(k), mask[32 * k +: 32]);
    shadow_image = mask;
  endtask

  // Drives the commit strobe in the current cycle and returns that cycle.
  task automatic commit(output int taken);
    taken = cycle;
    host_write(MASK_COMMIT, 32'h1);
  endtask

  function automatic bit shadow_reads(input logic [255:0] mask);
    for (int k = 0; k < 8; k++)
      if (shadow[k] !== mask[32 * k +: 32])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int switch_field();
    return int'(mask_event[11:0]);
  endfunction

  function automatic bit pending();
    return mask_event[16];
  endfunction

  // LINK DRIVERS AND MONITORS
  typedef struct {
    link_word_t word;
    int         start;   // first cycle in which the word may be offered
  } scheduled_t;

  typedef struct {
    link_word_t word;
    int         event_number;
    int         cycle;
  } accepted_t;

  scheduled_t   stimulus [LINKS][$];
  accepted_t    accepted [LINKS][$];
  global_word_t received [LINKS][$];
  int           masked_pulses [LINKS];
  int           link_event [LINKS];
  int           newest_header;       // newest event whose header was accepted on any link
  int           header_cycle [LINKS][int];

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    always @(posedge clk) begin
      if (in_valid[link] && in_ready[link]) begin
        if (stimulus[link][0].word.kind == LK_HEADER) begin
          link_event[link] = int'(stimulus[link][0].word.word[11:0]);
          header_cycle[link][link_event[link]] = cycle;
          newest_header = link_event[link];
        end
        accepted[link].push_back('{stimulus[link][0].word, link_event[link], cycle});
        void'(stimulus[link].pop_front());
      end
      if (stimulus[link].size() != 0 && stimulus[link][0].start <= cycle + 1) begin
        in_word[link]  <= stimulus[link][0].word;
        in_valid[link] <= 1'b1;
      end else begin
        in_valid[link] <= 1'b0;
      end
    end

    always @(posedge clk) begin
      if (out_valid[link] && out_ready[link])
        received[link].push_back(out_word[link]);
      if (masked[link] === 1'b1)
        masked_pulses[link]++;
    end

    assign out_ready[link] = 1'b1;
  end

  task automatic push_word(input int link, input link_kind_t kind, input logic [23:0] bits,
                           input int start = 0);
    link_word_t word;
    word.kind = kind;
    word.word = bits;
    stimulus[link].push_back('{word, start});
  endtask

  task automatic push_header(input int link, input int event_number, input int start = 0);
    push_word(link, LK_HEADER, {8'hFF, 4'h1, 12'(event_number)}, start);
  endtask

  task automatic push_trailer(input int link);
    push_word(link, LK_TRAILER, {8'hFF, 4'h2, 12'($urandom)});
  endtask

  task automatic push_hits(input int link, input int hits);
    repeat (hits)
      push_word(link, LK_HIT, {8'($urandom % 255), 16'($urandom)});
  endtask

  // Hits of every module 00h to FEh, in a shuffled order.
  task automatic push_every_module(input int link);
    int order [255];
    foreach (order[i])
      order[i] = i;
    order.shuffle();
    foreach (order[i])
      push_word(link, LK_HIT, {8'(order[i]), 16'($urandom)});
  endtask

  task automatic push_event(input int link, input int event_number, input int hits,
                            input int start = 0);
    push_header(link, event_number, start);
    push_hits(link, hits);
    push_trailer(link);
  endtask

  function automatic bit links_idle();
    for (int link = 0; link < LINKS; link++)
      if (stimulus[link].size() != 0 || in_valid[link])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic drain();
    while (!links_idle()) begin
      @(posedge clk);
      #1;
    end
    step(40);
  endtask

  task automatic clear_records();
    for (int link = 0; link < LINKS; link++) begin
      accepted[link].delete();
      received[link].delete();
      masked_pulses[link] = 0;
    end
  endtask

  // Compares every link's output with the model for the words accepted since the last
  // clear_records, and the MASKED pulses with the masked hits.
  int compared_hits;
  int compared_masked;

  function automatic int stream_errors(output string report);
    int errors;
    global_word_t expected [$];
    int want_masked;
    logic [255:0] mask;
    errors = 0;
    report = "";
    compared_hits = 0;
    compared_masked = 0;
    for (int link = 0; link < LINKS; link++) begin
      expected.delete();
      want_masked = 0;
      foreach (accepted[link][i]) begin
        mask = mask_for(accepted[link][i].event_number, accepted[link][i].cycle);
        if (accepted[link][i].word.kind == LK_HIT && mask[accepted[link][i].word.word[23:16]])
          want_masked++;
        else
          expected.push_back(convert(accepted[link][i].word, accepted[link][i].event_number));
        if (accepted[link][i].word.kind == LK_HIT)
          compared_hits++;
      end
      compared_masked += want_masked;
      if (want_masked != masked_pulses[link]) begin
        errors++;
        report = {report, $sformatf("link %0d MASKED pulses %0d, expected %0d. ", link,
                                    masked_pulses[link], want_masked)};
      end
      if (expected.size() != received[link].size()) begin
        errors++;
        report = {report, $sformatf("link %0d sent %0d words, expected %0d. ", link,
                                    received[link].size(), expected.size())};
      end
      for (int i = 0; i < expected.size() && i < received[link].size(); i++)
        if (received[link][i] !== expected[i]) begin
          errors++;
          report = {report, $sformatf("link %0d word %0d is %h, expected %h. ", link, i,
                                      received[link][i], expected[i])};
          break;
        end
    end
    return errors;
  endfunction

  task automatic check_streams(input string name, input bit extra_ok = 1'b1,
                               input string extra = "");
    string report;
    int errors;
    errors = stream_errors(report);
    check(errors == 0 && extra_ok, name,
          $sformatf("%0d hits, %0d masked. %s%s", compared_hits, compared_masked, extra, report));
  endtask

  function automatic logic [255:0] random_mask(input int percent);
    logic [255:0] mask;
    for (int m = 0; m < 256; m++)
      mask[m] = ($urandom % 100) < percent;
    return mask;
  endfunction

  // RESET
  // Core reset of the mask and both pairs, as the core reset gives it.
  task automatic core_reset();
    core_rst = 1'b1;
    rst = '1;
    step(4);
    core_rst = 1'b0;
    rst = '0;
    history.push_back('{1'b1, cycle, 0, '0});
    shadow_image = '0;
    for (int link = 0; link < LINKS; link++)
      link_event[link] = 0;
    step(2);
  endtask

  // Full scrub of a resynchronization: the pulse, then the store busy for a while.
  task automatic resync_scrub(input int busy_cycles, output int pulse_cycle);
    pulse_cycle = cycle;
    full_scrub = 1'b1;
    scrub_busy = 1'b1;
    step(1);
    full_scrub = 1'b0;
    step(busy_cycles);
    scrub_busy = 1'b0;
    step(1);
  endtask

  // Commit in traffic, with the switch event checked against the newest header seen
  // before the commit cycle. Returns the switch event that MASK_EVENT reports.
  task automatic commit_in_traffic(input logic [255:0] mask, output int switch_event,
                                   output bit flags_ok);
    int taken;
    write_shadow(mask);
    commit(taken);
    host_read();
    switch_event = switch_field();
    flags_ok = pending() && !mask_event[17] && !mask_event[18];
    history.push_back('{1'b0, taken, switch_event, mask});
  endtask

  // TESTS
  initial begin
    int taken;
    int switch_event;
    bit flags_ok;
    bit ok;
    int pulse;
    string detail;
    logic [255:0] mask_a, mask_b;

    void'($value$plusargs("test=%s", only));
    for (int link = 0; link < LINKS; link++) begin
      in_word[link] = '0;
      in_valid[link] = 1'b0;
      link_event[link] = 0;
      masked_pulses[link] = 0;
    end
    newest_header = 0;
    step(4);
    core_rst = 1'b0;
    rst = '0;
    tbl_rst = 1'b0;
    history.push_back('{1'b1, cycle, 0, '0});
    step(2);

    // tables: every module in use, layers 0 to 5
    for (int i = 0; i < 256; i++) begin
      module_image[i] = {$urandom, 4'($urandom)};
      module_image[i][11:9] = 3'(i % NUM_LAYERS);
      write_table(1'b0, i, {18'b0, module_image[i]});
    end
    for (int i = 0; i < 2048; i++) begin
      segment_image[i] = {$urandom, $urandom};
      write_table(1'b1, i, segment_image[i]);
    end
    step(4);

    // mask all zero: release 1.0 conversion, word for word and one word a cycle
    if (selected("zero_mask")) begin
      int first, last;
      clear_records();
      set_run(1'b1);
      for (int link = 0; link < LINKS; link++)
        for (int e = 0; e < 8; e++)
          push_event(link, 40 + e, 90);
      first = cycle;
      drain();
      last = 0;
      for (int link = 0; link < LINKS; link++)
        if (accepted[link].size() != 0 && accepted[link][$].cycle > last)
          last = accepted[link][$].cycle;
      check_streams("zero_mask", last - first <= 8 * 92 + 2,
                    $sformatf("%0d words a link in %0d cycles. ", 8 * 92, last - first));
    end

    // mask applied at once while run is clear, hits of masked modules dropped and counted,
    // MASK7 bit 31 (module FFh) leaves headers and trailers alone
    if (selected("masked_dropped")) begin
      bit at_once_ok, shadow_ok;
      clear_records();
      set_run(1'b0);
      step(4);
      mask_a = random_mask(40);
      mask_a[255] = 1'b1;
      write_shadow(mask_a);
      shadow_ok = shadow_reads(mask_a);
      commit(taken);
      host_read();
      at_once_ok = mask_event[17] && !pending() && !mask_event[18];
      history.push_back('{1'b1, taken, 0, mask_a});
      set_run(1'b1);
      step(2);
      for (int link = 0; link < LINKS; link++)
        for (int e = 0; e < 3; e++) begin
          push_header(link, 60 + e);
          push_every_module(link);
          push_trailer(link);
        end
      drain();
      check_streams("masked_dropped", at_once_ok && shadow_ok,
                    $sformatf("MASK_EVENT %h after the commit, shadow read back %0d. ", mask_event,
                              shadow_ok));
    end

    // Commit in traffic with the links of each pair one event apart: hits of events before
    // S keep the old mask on every link, and S and later take the new one.
    if (selected("pair_switch")) begin
      bit collapse_ok;
      clear_records();
      set_run(1'b1);
      mask_b = random_mask(30);
      for (int link = 0; link < LINKS; link++)
        for (int e = 0; e < 8; e++)
          push_event(link, 100 + e, 40, 60 * (link % 2));
      wait_cycle(cycle + 160);
      commit_in_traffic(mask_b, switch_event, flags_ok);
      drain();
      collapse_ok = !pending();
      check_streams("pair_switch", flags_ok && collapse_ok
                    && switch_event >= 101 && switch_event <= 107,
                    $sformatf("switch event %0d, headers of it at cycles %0d %0d %0d %0d. ",
                              switch_event, header_cycle[0][switch_event],
                              header_cycle[1][switch_event], header_cycle[2][switch_event],
                              header_cycle[3][switch_event]));
    end

    // Header of link 0 entering in the commit's cycle and in the cycles around it. The other
    // links are behind in event N-1. S is N when the header is not yet seen and N+1 once it
    // is, and in both cases every hit of N follows S on every link.
    for (int offset = -4; offset <= 4; offset++) begin
      string name;
      int header_at, commit_at;
      name = offset < 0 ? $sformatf("header_before%0d", -offset)
           : offset == 0 ? "header_at" : $sformatf("header_after%0d", offset);
      if (!selected(name))
        continue;
      clear_records();
      set_run(1'b1);
      for (int link = 0; link < LINKS; link++)
        push_event(link, 200, 30);
      drain();
      mask_a = random_mask(50);
      write_shadow(mask_a);
      commit_at = cycle + 10;
      header_at = commit_at + offset;
      push_event(0, 201, 30, header_at);
      for (int link = 1; link < LINKS; link++)
        push_event(link, 201, 30, commit_at + 30);
      wait_cycle(commit_at);
      commit(taken);
      host_read();
      switch_event = switch_field();
      flags_ok = pending() && !mask_event[17] && !mask_event[18];
      history.push_back('{1'b0, taken, switch_event, mask_a});
      for (int link = 0; link < LINKS; link++)
        push_event(link, 202, 30);
      drain();
      ok = flags_ok && !pending() && (switch_event == 201 || switch_event == 202)
           && (offset >= 0 || switch_event == 202) && (offset <= 2 || switch_event == 201);
      check_streams(name, ok, $sformatf("header accepted in cycle %0d, commit in %0d, S %0d. ",
                                        header_cycle[0][201], taken, switch_event));
    end

    // commit while the switch is pending: refused, bit 18 set, the next commit taken clears it
    if (selected("refused_pending")) begin
      bit refused_ok, cleared_ok, pending_ok;
      int first_switch;
      clear_records();
      set_run(1'b1);
      mask_a = random_mask(30);
      mask_b = random_mask(30);
      for (int link = 0; link < 3; link++)
        push_event(link, 300, 20);
      drain();
      commit_in_traffic(mask_a, first_switch, flags_ok);
      write_shadow(mask_b);
      commit(taken);
      host_read();
      refused_ok = mask_event[18] && pending() && switch_field() == first_switch;
      for (int link = 0; link < LINKS; link++)
        push_event(link, 301, 60);
      drain();
      pending_ok = !pending();
      commit_in_traffic(mask_b, switch_event, ok);
      cleared_ok = !mask_event[18];
      for (int link = 0; link < LINKS; link++)
        push_event(link, 302, 60);
      drain();
      check_streams("refused_pending", flags_ok && refused_ok && pending_ok && ok && cleared_ok,
                    $sformatf("first S %0d, refused %0d, collapsed %0d, second S %0d, bit 18 cleared %0d. ",
                              first_switch, refused_ok, pending_ok, switch_event, cleared_ok));
    end

    // bit 16 held until every link that is up has passed S, a link that is down does not hold it
    if (selected("collapse")) begin
      bit held [4];
      bit down_ok;
      clear_records();
      set_run(1'b1);
      mask_a = random_mask(30);
      for (int link = 0; link < LINKS; link++)
        push_event(link, 400, 10);
      drain();
      commit_in_traffic(mask_a, switch_event, flags_ok);
      for (int link = 0; link < LINKS; link++) begin
        push_event(link, switch_event, 20);
        drain();
        held[link] = pending();
      end
      link_up[3] = 1'b0;
      mask_b = random_mask(30);
      commit_in_traffic(mask_b, pulse, ok);
      for (int link = 0; link < 3; link++)
        push_event(link, pulse, 20);
      drain();
      down_ok = !pending();
      link_up[3] = 1'b1;
      check_streams("collapse", flags_ok && held[0] && held[1] && held[2] && !held[3] && ok
                    && down_ok,
                    $sformatf("S %0d, pending after links 0 to 3 pass it %0d%0d%0d%0d, with link 3 down cleared %0d. ",
                              switch_event, held[0], held[1], held[2], held[3], down_ok));
    end

    // A resynchronization with full scrub takes a pending mask at once, so hits of the
    // lower event numbers that follow are masked by it.
    if (selected("resync_scrub")) begin
      bit taken_ok, at_once_ok;
      clear_records();
      set_run(1'b1);
      mask_a = random_mask(40);
      for (int link = 0; link < LINKS; link++)
        push_event(link, 700, 20);
      drain();
      commit_in_traffic(mask_a, switch_event, flags_ok);
      for (int link = 0; link < 2; link++)
        push_event(link, switch_event, 20);
      drain();
      resync_scrub(40, pulse);
      history.push_back('{1'b1, pulse, 0, mask_a});
      taken_ok = !pending();
      for (int link = 0; link < LINKS; link++)
        for (int e = 0; e < 3; e++)
          push_event(link, 20 + e, 40);
      drain();

      // after the scrub and before the next header a commit applies at once as well
      mask_b = random_mask(40);
      resync_scrub(40, pulse);
      write_shadow(mask_b);
      commit(taken);
      host_read();
      at_once_ok = mask_event[17] && !pending();
      history.push_back('{1'b1, taken, 0, mask_b});
      for (int link = 0; link < LINKS; link++)
        push_event(link, 10, 40);
      drain();
      check_streams("resync_scrub", flags_ok && taken_ok && at_once_ok,
                    $sformatf("S %0d, pending cleared by the scrub %0d, commit after a scrub at once %0d. ",
                              switch_event, taken_ok, at_once_ok));
    end

    // core reset clears the shadow and the committed mask, and a commit before the next
    // header applies at once
    if (selected("reset_clears")) begin
      bit cleared_ok, at_once_ok;
      clear_records();
      set_run(1'b1);
      mask_a = random_mask(50);
      for (int link = 0; link < LINKS; link++)
        push_event(link, 800, 10);
      drain();
      commit_in_traffic(mask_a, switch_event, flags_ok);
      for (int link = 0; link < LINKS; link++)
        push_event(link, switch_event, 40);
      drain();
      write_shadow(random_mask(50));
      core_reset();
      cleared_ok = shadow_reads('0) && !pending();
      for (int link = 0; link < LINKS; link++)
        push_event(link, 900, 80);
      drain();
      mask_b = random_mask(50);
      write_shadow(mask_b);
      for (int link = 0; link < LINKS; link++)
        push_event(link, 901, 80);
      drain();
      core_reset();
      write_shadow(mask_b);
      commit(taken);
      host_read();
      at_once_ok = mask_event[17] && !pending();
      history.push_back('{1'b1, taken, 0, mask_b});
      for (int link = 0; link < LINKS; link++)
        push_event(link, 5, 80);
      drain();
      check_streams("reset_clears", flags_ok && cleared_ok && at_once_ok,
                    $sformatf("shadow and pending cleared %0d, commit after reset at once %0d. ",
                              cleared_ok, at_once_ok));
    end

    // random commits in traffic, each waiting for the previous switch to collapse
    if (selected("random_commits")) begin
      int commits, refused;
      bit flags_all;
      clear_records();
      set_run(1'b1);
      commits = 0;
      refused = 0;
      flags_all = 1'b1;
      for (int link = 0; link < LINKS; link++)
        for (int e = 0; e < 40; e++)
          push_event(link, 1000 + e, 10 + $urandom % 50, 30 * e + 7 * link);
      while (!links_idle()) begin
        step(20 + $urandom % 60);
        if (pending()) begin
          write_shadow(random_mask(30));
          commit(taken);
          host_read();
          refused += mask_event[18];
        end else begin
          commit_in_traffic(random_mask(30), switch_event, ok);
          flags_all &= ok;
          commits++;
        end
      end
      drain();
      check_streams("random_commits", flags_all && refused > 0 && commits > 3,
                    $sformatf("%0d commits taken, %0d refused. ", commits, refused));
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
