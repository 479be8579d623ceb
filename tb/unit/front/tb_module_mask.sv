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
  // Every layer runs with STRIP_SPLIT 0 and INTERLEAVE 0, where a bin is bin_base plus the chip.
  `include "l2g_model.svh"

  function automatic global_word_t convert(input link_word_t word, input int event_number);
    return model_convert(word, event_number, '0, '0);
  endfunction

  // HEADER AND HOLD MONITORS
  typedef struct {
    int cycle;
    int event_number;
  } header_t;

  header_t     header_log [$];
  int          hold_edges [$];    // edges Y at which module_mask set its hold
  logic [31:0] decision_view [int];  // MASK_EVENT after edge Y+9, by Y
  logic        hold_last = 1'b0;
  int          epoch = 0;         // first edge after the last core reset or the end of a full scrub

  always @(posedge clk) begin
    if (mask_hold === 1'b1 && !hold_last)
      hold_edges.push_back(cycle - 1);
    hold_last <= mask_hold === 1'b1;
    if (hold_edges.size() != 0 && cycle == hold_edges[$] + 10)
      decision_view[hold_edges[$]] = mask_event;
  end

  // MASK MODEL
  // A split commit applies to the hits of its switch event and later ones. An entry with
  // a start edge (commit at once, full scrub, guard collapse, core reset) applies to every
  // hit taken at or after that edge. The newest entry that applies wins.
  typedef struct {
    bit           split;
    int           hold_edge;
    int           switch_event;
    int           from_edge;
    logic [255:0] mask;
  } commit_t;

  commit_t      history [$];
  logic [255:0] committed = '0;
  logic [255:0] shadow_image = '0;

  function automatic bit not_before(input int event_number, input int switch_event);
    return ((event_number - switch_event) & 32'hFFF) < 2048;
  endfunction

  function automatic logic [255:0] mask_for(input int event_number, input int accepted_cycle);
    logic [255:0] mask;
    mask = '0;
    foreach (history[i])
      if (history[i].split ? accepted_cycle > history[i].hold_edge + 1
                             && not_before(event_number, history[i].switch_event)
                           : accepted_cycle >= history[i].from_edge)
        mask = history[i].mask;
    return mask;
  endfunction

  function automatic void apply_from(input int edge_number, input logic [255:0] mask);
    history.push_back('{1'b0, 0, 0, edge_number, mask});
  endfunction

  // Newest header event in modular order taken from the epoch up to the given edge, -1 if none.
  function automatic int newest_by(input int last_edge);
    int newest;
    newest = -1;
    foreach (header_log[i])
      if (header_log[i].cycle >= epoch && header_log[i].cycle <= last_edge)
        if (newest < 0 || ((header_log[i].event_number - newest) & 32'hFFF) < 2048)
          newest = header_log[i].event_number;
    return newest;
  endfunction

  // HOST
  // Core-domain transfers follow each other no faster than the bus answers them, 26 core
  // cycles after the strobe plus the two crossings, so strobes are HOST_GAP cycles apart.
  localparam int HOST_GAP      = 36;
  localparam int COMMIT_TO_HOLD = 16;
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

  task automatic write_shadow(input logic [255:0] mask);
    for (int k = 0; k < 8; k++)
      host_write(MASK_BASE + 16'(k), mask[32 * k +: 32]);
    shadow_image = mask;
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

  // RESULTS OF ONE TEST
  int    protocol_errors = 0;
  string protocol_report = "";

  function automatic void protocol_fail(input string text);
    protocol_errors++;
    protocol_report = {protocol_report, text, " "};
  endfunction

  // COMMIT
  // The commit strobe is driven in the current cycle once the bus is free. The hold edge Y
  // comes from the hold port, S from the headers taken up to Y+1, and the commit applies at
  // once when run is clear or no header was taken since the epoch. MASK_EVENT is checked as
  // it stands after edge Y+9, before any link can have passed S.
  typedef struct {
    bit taken;
    bit at_once;
    int strobe;
    int hold_edge;
    int switch_event;
  } outcome_t;

  task automatic commit(output outcome_t result, input bit aligned = 1'b1);
    bit was_pending;
    int newest;
    logic [31:0] previous;
    logic [31:0] view;
    wait_cycle(last_strobe + HOST_GAP);
    was_pending = pending();
    previous = mask_event;
    result = '{0, 0, cycle, -1, 0};
    host_write(MASK_COMMIT, 32'h1);
    wait_cycle(result.strobe + 80);
    foreach (hold_edges[i])
      if (hold_edges[i] > result.strobe && result.hold_edge < 0)
        result.hold_edge = hold_edges[i];
    result.taken = result.hold_edge >= 0;

    if (!result.taken) begin
      if (!was_pending)
        protocol_fail($sformatf("commit at %0d with no switch pending was not taken.", result.strobe));
      if (!mask_event[18] || mask_event[11:0] !== previous[11:0])
        protocol_fail($sformatf("refused commit at %0d, MASK_EVENT %h, before %h.", result.strobe,
                                mask_event, previous));
      return;
    end
    if (was_pending)
      protocol_fail($sformatf("commit at %0d taken while bit 16 was set.", result.strobe));
    if (aligned && result.hold_edge != result.strobe + COMMIT_TO_HOLD)
      protocol_fail($sformatf("hold of the commit at %0d set at edge %0d, expected %0d.",
                              result.strobe, result.hold_edge, result.strobe + COMMIT_TO_HOLD));
    if (result.hold_edge < result.strobe + COMMIT_TO_HOLD)
      protocol_fail($sformatf("hold of the commit at %0d set early at edge %0d.", result.strobe,
                              result.hold_edge));

    newest = newest_by(result.hold_edge + 1);
    result.at_once = !run || newest < 0;
    result.switch_event = result.at_once ? 0 : (newest + 1) & 32'hFFF;
    view = decision_view.exists(result.hold_edge) ? decision_view[result.hold_edge] : 'x;
    if (result.at_once) begin
      if (view !== 32'h0002_0000)
        protocol_fail($sformatf("at-once commit at %0d, MASK_EVENT %h, expected 00020000.",
                                result.strobe, view));
      history.push_back('{1'b0, result.hold_edge, 0, result.hold_edge + 8, shadow_image});
    end else begin
      if (view !== (32'h0001_0000 | 32'(result.switch_event)))
        protocol_fail($sformatf("commit at %0d, MASK_EVENT %h, expected S %0d pending.",
                                result.strobe, view, result.switch_event));
      history.push_back('{1'b1, result.hold_edge, result.switch_event, 0, shadow_image});
    end
    committed = shadow_image;
  endtask

  // LINK DRIVERS AND MONITORS
  typedef struct {
    link_word_t word;
    int         start;   // first edge at which the word may be taken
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
  int           header_cycle [LINKS][int];

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    always @(posedge clk) begin
      if (in_valid[link] && in_ready[link]) begin
        if (stimulus[link][0].word.kind == LK_HEADER) begin
          link_event[link] = int'(stimulus[link][0].word.word[11:0]);
          header_cycle[link][link_event[link]] = cycle;
          header_log.push_back('{cycle, link_event[link]});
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

  task automatic push_all(input int event_number, input int hits);
    for (int link = 0; link < LINKS; link++)
      push_event(link, event_number, hits);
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

  // STREAM CHECK
  // Compares every link's output with the model for the words taken since the test began,
  // the MASKED pulses with the masked hits, and no word may be taken at edges Y+2 to Y+6.
  int compared_hits;
  int compared_masked;
  int hits_after [LINKS];     // hits judged by a split commit's new mask
  int hits_before [LINKS];    // hits of events before a split commit's S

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
      hits_after[link] = 0;
      hits_before[link] = 0;
      foreach (accepted[link][i]) begin
        mask = mask_for(accepted[link][i].event_number, accepted[link][i].cycle);
        if (accepted[link][i].word.kind == LK_HIT && mask[accepted[link][i].word.word[23:16]])
          want_masked++;
        else
          expected.push_back(convert(accepted[link][i].word, accepted[link][i].event_number));
        if (accepted[link][i].word.kind == LK_HIT) begin
          compared_hits++;
          foreach (history[h])
            if (history[h].split) begin
              if (not_before(accepted[link][i].event_number, history[h].switch_event))
                hits_after[link]++;
              else
                hits_before[link]++;
            end
        end
        foreach (history[h])
          if (history[h].hold_edge > 0 && accepted[link][i].cycle >= history[h].hold_edge + 2
              && accepted[link][i].cycle <= history[h].hold_edge + 6) begin
            errors++;
            report = {report, $sformatf("link %0d took a word at edge %0d in the hold from %0d. ",
                                        link, accepted[link][i].cycle, history[h].hold_edge)};
          end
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
    check(errors == 0 && protocol_errors == 0 && extra_ok, name,
          $sformatf("%0d hits, %0d masked. %s%s%s", compared_hits, compared_masked, extra,
                    protocol_report, report));
  endtask

  function automatic logic [255:0] random_mask(input int percent);
    logic [255:0] mask;
    for (int m = 0; m < 256; m++)
      mask[m] = ($urandom % 100) < percent;
    return mask;
  endfunction

  function automatic bit both_sides();
    for (int link = 0; link < LINKS; link++)
      if (hits_after[link] == 0 || hits_before[link] == 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // RESET
  // Core reset of the mask and both pairs. Every test starts from one, so that no commit
  // or event number of an earlier test reaches it. The strobe, when given, is driven in
  // the first cycle after the reset.
  task automatic core_reset(input logic [15:0] address = '0, input logic [31:0] data = '0,
                            input bit write = 1'b0);
    core_rst = 1'b1;
    rst = '1;
    step(4);
    core_rst = 1'b0;
    rst = '0;
    if (write) begin
      bus_write   = 1'b1;
      bus_address = address;
      bus_data    = data;
      last_strobe = cycle;
    end
    epoch = cycle;
    history.delete();
    committed = '0;
    shadow_image = '0;
    for (int link = 0; link < LINKS; link++) begin
      link_event[link] = 0;
      accepted[link].delete();
      received[link].delete();
      masked_pulses[link] = 0;
    end
    protocol_errors = 0;
    protocol_report = "";
    step(1);
    bus_write = 1'b0;
    step(1);
  endtask

  // Full scrub of a resynchronization: the pulse, then the store busy for a while. A
  // pending mask applies to every hit taken after the pulse. Headers taken while the store
  // is busy are not reported, so the model counts headers from the first edge after it.
  // A header taken in the last four busy cycles is reported after the scrub, and no test
  // takes one there.
  task automatic resync_scrub(input int busy_cycles);
    int pulse;
    pulse = cycle;
    full_scrub = 1'b1;
    scrub_busy = 1'b1;
    step(1);
    full_scrub = 1'b0;
    apply_from(pulse + 1, committed);
    step(busy_cycles);
    scrub_busy = 1'b0;
    epoch = cycle;
    step(1);
  endtask

  // HIT LINK RESET
  // A reset of one hit link reaches the core as link_up low and a flushed link FIFO, so the
  // converter sees the link stop after the word it was offered, with no trailer. The
  // converters are on the core reset only.
  task automatic cut_link(input int link);
    while (stimulus[link].size() > 1)
      void'(stimulus[link].pop_back());
    if (!in_valid[link])
      stimulus[link].delete();
    link_up[link] = 1'b0;
  endtask

  // Split commit with links 0 to 2 past S, then link 3 down. It may offer words of its
  // abandoned event while it is down, and stays silent for the given number of cycles
  // after the last one before it is up again. It counts as absent once it has been down
  // for 32 cycles with no word offered.
  task automatic absent_case(input string name, input int words, input int silent,
                             input bit expect_absent);
    outcome_t result;
    int down_edge, last_edge;
    bit held_ok, cleared;
    core_reset();
    set_run(1'b1);
    push_all(1100, 10);
    drain();
    write_shadow(random_mask(40));
    commit(result);
    for (int link = 0; link < 3; link++)
      push_event(link, result.switch_event, 20);
    drain();
    held_ok = pending();

    down_edge = cycle + 2;
    for (int w = 0; w < words; w++)
      push_word(3, LK_HIT, {8'($urandom % 255), 16'($urandom)}, down_edge + 3 * w);
    last_edge = words == 0 ? down_edge - 1 : down_edge + 3 * (words - 1);
    wait_cycle(down_edge);
    link_up[3] = 1'b0;
    wait_cycle(last_edge + 1 + silent);
    link_up[3] = 1'b1;
    step(40);
    cleared = !pending();

    push_event(3, result.switch_event + 1, 20);
    push_all(result.switch_event + 2, 20);
    drain();
    check_streams(name, result.taken && !result.at_once && held_ok && cleared == expect_absent
                  && !pending(),
                  $sformatf("S %0d, %0d words offered while down, then %0d cycles silent: bit 16 cleared %0d, expected %0d. ",
                            result.switch_event, words, silent, cleared, expect_absent));
  endtask

  // An event whose hits are offered one every spacing cycles from edge first on.
  task automatic push_spaced(input int link, input int event_number, input int hits,
                             input int first, input int spacing);
    push_header(link, event_number, first);
    for (int h = 0; h < hits; h++)
      push_word(link, LK_HIT, {8'($urandom % 255), 16'($urandom)}, first + spacing * (h + 1));
    push_trailer(link);
  endtask

  function automatic int hits_of(input int link, input int event_number, input int from_edge,
                                 input int to_edge);
    int count;
    count = 0;
    foreach (accepted[link][i])
      if (accepted[link][i].word.kind == LK_HIT && accepted[link][i].event_number == event_number
          && accepted[link][i].cycle >= from_edge && accepted[link][i].cycle <= to_edge)
        count++;
    return count;
  endfunction

  // TESTS
  initial begin
    outcome_t result;
    outcome_t second;
    bit ok;
    string report;
    logic [255:0] mask_a, mask_b;

    void'($value$plusargs("test=%s", only));
    for (int link = 0; link < LINKS; link++) begin
      in_word[link] = '0;
      in_valid[link] = 1'b0;
      link_event[link] = 0;
      masked_pulses[link] = 0;
    end
    step(4);
    core_rst = 1'b0;
    rst = '0;
    tbl_rst = 1'b0;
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
      core_reset();
      set_run(1'b1);
      for (int e = 0; e < 8; e++)
        push_all(40 + e, 90);
      first = cycle;
      drain();
      last = 0;
      for (int link = 0; link < LINKS; link++)
        if (accepted[link].size() != 0 && accepted[link][$].cycle > last)
          last = accepted[link][$].cycle;
      check_streams("zero_mask", last - first <= 8 * 92 + 2,
                    $sformatf("%0d words a link in %0d cycles. ", 8 * 92, last - first));
    end

    // at once while run is clear, MASK_EVENT 00020000, module FFh leaves headers and trailers
    if (selected("masked_dropped")) begin
      bit shadow_ok;
      core_reset();
      set_run(1'b0);
      mask_a = random_mask(40);
      mask_a[255] = 1'b1;
      write_shadow(mask_a);
      shadow_ok = shadow_reads(mask_a);
      commit(result);
      set_run(1'b1);
      for (int link = 0; link < LINKS; link++)
        for (int e = 0; e < 3; e++) begin
          push_header(link, 60 + e);
          push_every_module(link);
          push_trailer(link);
        end
      drain();
      check_streams("masked_dropped", result.taken && result.at_once && shadow_ok,
                    $sformatf("shadow read back %0d. ", shadow_ok));
    end

    // Commit in traffic with the links of each pair one event apart: hits of events before
    // S keep the old mask on every link, and S and later take the new one.
    if (selected("pair_switch")) begin
      core_reset();
      set_run(1'b1);
      write_shadow(random_mask(30));
      commit(result);
      for (int link = 0; link < LINKS; link++)
        push_event(link, 99, 10);
      drain();
      mask_b = random_mask(30);
      write_shadow(mask_b);
      for (int link = 0; link < LINKS; link++)
        for (int e = 0; e < 16; e++)
          push_event(link, 100 + e, 40, cycle + 60 * (link % 2));
      step(300);
      commit(second);
      drain();
      void'(stream_errors(report));
      check_streams("pair_switch", second.taken && !second.at_once && !pending() && both_sides()
                    && second.switch_event > 101 && second.switch_event < 114,
                    $sformatf("S %0d, pending %0d, hits before and after S on link 0 %0d %0d, headers of S at edges %0d %0d %0d %0d, hold at %0d. ",
                              second.switch_event, pending(), hits_before[0], hits_after[0], header_cycle[0][second.switch_event],
                              header_cycle[1][second.switch_event],
                              header_cycle[2][second.switch_event],
                              header_cycle[3][second.switch_event], second.hold_edge));
    end

    // Header of event N on link 0 offered first at edge Y+d, the other links still in N-1.
    // A header taken by Y+1 is before S (S = N+1), one offered later is taken at Y+7 or
    // after and starts S (S = N).
    for (int d = -2; d <= 8; d++) begin
      string name;
      int strobe_at, expected;
      name = d < 0 ? $sformatf("header_y_minus%0d", -d) : $sformatf("header_y_plus%0d", d);
      if (!selected(name))
        continue;
      core_reset();
      set_run(1'b1);
      push_all(200, 20);
      drain();
      mask_a = random_mask(50);
      write_shadow(mask_a);
      strobe_at = last_strobe + HOST_GAP;
      push_event(0, 201, 30, strobe_at + COMMIT_TO_HOLD + d);
      for (int link = 1; link < LINKS; link++)
        push_event(link, 201, 30, strobe_at + 60);
      wait_cycle(strobe_at);
      commit(result);
      push_all(202, 30);
      drain();
      expected = d <= 1 ? 202 : 201;
      check_streams(name, result.taken && result.strobe == strobe_at
                    && result.switch_event == expected && !pending(),
                    $sformatf("header taken at edge %0d, hold at %0d, S %0d, expected %0d. ",
                              header_cycle[0][201], result.hold_edge, result.switch_event,
                              expected));
    end

    // commit while the switch is pending: refused, bit 18 set, the next commit taken clears it
    if (selected("refused_pending")) begin
      bit refused_ok, collapsed_ok, cleared_ok;
      core_reset();
      set_run(1'b1);
      for (int link = 0; link < 3; link++)
        push_event(link, 300, 20);
      drain();
      write_shadow(random_mask(30));
      commit(result);
      mask_b = random_mask(30);
      write_shadow(mask_b);
      commit(second);
      refused_ok = !second.taken && mask_event[18] && pending();
      push_all(301, 60);
      drain();
      collapsed_ok = !pending();
      write_shadow(mask_b);
      commit(second);
      cleared_ok = second.taken && !mask_event[18];
      push_all(302, 60);
      drain();
      check_streams("refused_pending", result.taken && refused_ok && collapsed_ok && cleared_ok,
                    $sformatf("first S %0d, refused %0d, collapsed %0d, second S %0d, bit 18 cleared %0d. ",
                              result.switch_event, refused_ok, collapsed_ok,
                              second.switch_event, cleared_ok));
    end

    // bit 16 held until every link that is up has passed S, a link that is down does not hold it
    if (selected("collapse")) begin
      bit held [4];
      bit down_ok;
      core_reset();
      set_run(1'b1);
      push_all(400, 10);
      drain();
      write_shadow(random_mask(30));
      commit(result);
      for (int link = 0; link < LINKS; link++) begin
        push_event(link, result.switch_event, 20);
        drain();
        held[link] = pending();
      end
      link_up[3] = 1'b0;
      step(40);
      write_shadow(random_mask(30));
      commit(second);
      for (int link = 0; link < 3; link++)
        push_event(link, second.switch_event, 20);
      drain();
      down_ok = second.taken && !pending();
      link_up[3] = 1'b1;
      check_streams("collapse", result.taken && held[0] && held[1] && held[2] && !held[3]
                    && down_ok,
                    $sformatf("S %0d, pending after links 0 to 3 pass it %0d%0d%0d%0d, with link 3 down cleared %0d. ",
                              result.switch_event, held[0], held[1], held[2], held[3], down_ok));
    end

    // A link that is up and silent: bit 16 stays set while the newest event is 1,023 past
    // S and clears once it is 1,024 past, and events 2,048 and more past S keep the new mask.
    if (selected("guard_1024")) begin
      int guard_edge;
      bit held_ok, cleared_ok;
      core_reset();
      set_run(1'b1);
      push_all(10, 4);
      drain();
      write_shadow(random_mask(50));
      commit(result);
      for (int e = 11; e < 11 + 1024; e++)
        for (int link = 0; link < 3; link++)
          push_event(link, e, 1);
      drain();
      held_ok = pending();
      for (int e = 11 + 1024; e < 11 + 2100; e++)
        for (int link = 0; link < 3; link++)
          push_event(link, e, 1);
      while (!header_cycle[0].exists(11 + 1024) || !header_cycle[1].exists(11 + 1024)
             || !header_cycle[2].exists(11 + 1024))
        step(1);
      guard_edge = header_cycle[0][11 + 1024];
      if (header_cycle[1][11 + 1024] < guard_edge)
        guard_edge = header_cycle[1][11 + 1024];
      if (header_cycle[2][11 + 1024] < guard_edge)
        guard_edge = header_cycle[2][11 + 1024];
      wait_cycle(guard_edge + 17);
      cleared_ok = !pending();
      apply_from(guard_edge + 16, committed);
      drain();
      check_streams("guard_1024", result.taken && result.switch_event == 11 && held_ok
                    && cleared_ok,
                    $sformatf("S %0d, pending at S+1023 %0d, cleared 16 cycles after S+1024 %0d. ",
                              result.switch_event, held_ok, cleared_ok));
    end

    // at once after a split commit: bits 11..0 read 0, not the old S
    if (selected("at_once_zero")) begin
      core_reset();
      set_run(1'b1);
      push_all(500, 10);
      drain();
      write_shadow(random_mask(40));
      commit(result);
      push_all(501, 30);
      drain();
      set_run(1'b0);
      mask_b = random_mask(40);
      write_shadow(mask_b);
      commit(second);
      set_run(1'b1);
      push_all(502, 40);
      push_all(503, 40);
      drain();
      check_streams("at_once_zero", result.taken && !result.at_once && second.taken
                    && second.at_once && mask_event === 32'h0002_0000,
                    $sformatf("S %0d, then MASK_EVENT %h. ", result.switch_event, mask_event));
    end

    // A resynchronization with full scrub takes a pending mask at once and keeps S and bit 17.
    // The next header starts a new newest event, and a commit before it applies at once.
    if (selected("resync_scrub")) begin
      bit taken_ok, restart_ok;
      outcome_t third;
      core_reset();
      set_run(1'b1);
      push_all(700, 20);
      drain();
      write_shadow(random_mask(40));
      commit(result);
      for (int link = 0; link < 2; link++)
        push_event(link, result.switch_event, 20);
      drain();
      resync_scrub(40);
      taken_ok = mask_event === (32'(result.switch_event));
      for (int e = 0; e < 3; e++)
        push_all(20 + e, 40);
      drain();
      write_shadow(random_mask(40));
      commit(second);
      restart_ok = second.switch_event == 23;
      push_all(23, 40);
      drain();
      resync_scrub(40);
      write_shadow(random_mask(40));
      commit(third);
      push_all(10, 40);
      drain();
      check_streams("resync_scrub", result.taken && taken_ok && restart_ok && third.at_once,
                    $sformatf("S %0d, MASK_EVENT after the scrub %h, S after it %0d, then at once %0d. ",
                              result.switch_event, mask_event, second.switch_event, third.at_once));
    end

    // core reset clears the shadow, the committed mask, S and the flags
    if (selected("reset_clears")) begin
      bit cleared_ok, idle_ok;
      core_reset();
      set_run(1'b1);
      push_all(800, 10);
      drain();
      write_shadow(random_mask(50));
      commit(result);
      push_all(result.switch_event, 40);
      drain();
      write_shadow(random_mask(50));
      core_reset();
      cleared_ok = shadow_reads('0) && mask_event === '0;
      push_all(900, 80);
      drain();
      write_shadow(random_mask(50));
      push_all(901, 80);
      drain();
      idle_ok = mask_event === '0;
      check_streams("reset_clears", result.taken && cleared_ok && idle_ok,
                    $sformatf("cleared %0d, shadow alone leaves the mask %0d. ", cleared_ok, idle_ok));
    end

    // core reset in mid-event with a switch pending, held by link 3: the links stop as the
    // receivers would, and the events after it are not masked
    if (selected("reset_mid_traffic")) begin
      bit cleared_ok;
      core_reset();
      set_run(1'b1);
      push_all(600, 10);
      drain();
      write_shadow(random_mask(50));
      commit(result);
      for (int e = 601; e < 610; e++)
        for (int link = 0; link < 3; link++)
          push_event(link, e, 40);
      step(150);
      ok = result.taken && pending();
      for (int link = 0; link < LINKS; link++)
        stimulus[link].delete();
      core_reset();
      cleared_ok = shadow_reads('0) && mask_event === '0;
      for (int e = 620; e < 624; e++)
        push_all(e, 40);
      drain();
      check_streams("reset_mid_traffic", ok && cleared_ok && !pending(),
                    $sformatf("S %0d pending at the reset %0d, cleared %0d. ",
                              result.switch_event, ok, cleared_ok));
    end

    // shadow write and commit in the first cycle after a core reset, before any header
    if (selected("reset_first_cycle")) begin
      bit shadow_ok;
      logic [31:0] value;
      core_reset();
      value = $urandom;
      core_reset(MASK_BASE + 16'd3, value, 1'b1);
      shadow_ok = shadow[3] === value;
      shadow_image[3 * 32 +: 32] = value;
      push_all(30, 20);
      drain();
      core_reset(MASK_COMMIT, 32'h1, 1'b1);
      wait_cycle(last_strobe + 80);
      ok = hold_edges.size() != 0 && hold_edges[$] >= epoch + COMMIT_TO_HOLD
           && mask_event === 32'h0002_0000;
      mask_b = random_mask(50);
      write_shadow(mask_b);
      commit(result);
      push_all(31, 60);
      drain();
      check_streams("reset_first_cycle", shadow_ok && ok && result.at_once,
                    $sformatf("shadow write taken %0d, commit taken at once %0d, hold at %0d. ",
                              shadow_ok, ok, hold_edges[$ - 1]));
    end

    // The 32-cycle rule for a link that is down: 31 cycles with nothing offered, or 31
    // after the last word that it offers while down, leave bit 16 set, and 32 clear it.
    if (selected("absent_down_31"))
      absent_case("absent_down_31", 0, 31, 1'b0);
    if (selected("absent_down_32"))
      absent_case("absent_down_32", 0, 32, 1'b1);
    if (selected("absent_words_31"))
      absent_case("absent_words_31", 10, 31, 1'b0);

    // run falls while the hits of 1501 are taken, and a commit follows in the same event: it
    // applies at once, so the hits of 1501 keep the old mask up to edge Y+7 and take the new
    // one from Y+8. run is a CONTROL bit, so it never changes within a bus transfer of the
    // commit strobe.
    if (selected("run_in_event")) begin
      int fall_edge, early, late;
      core_reset();
      set_run(1'b1);
      push_all(1500, 10);
      drain();
      mask_a = random_mask(50);
      write_shadow(mask_a);
      for (int link = 0; link < LINKS; link++)
        push_spaced(link, 1501, 150, cycle + 2, 2);
      step(60);
      fall_edge = last_strobe + HOST_GAP;
      set_run(1'b0);
      commit(result);
      drain();
      early = 0;
      late = 0;
      for (int link = 0; link < LINKS; link++) begin
        early += hits_of(link, 1501, fall_edge, result.hold_edge + 7) != 0;
        late  += hits_of(link, 1501, result.hold_edge + 8, cycle) != 0;
      end
      check_streams("run_in_event", result.taken && result.at_once && early == LINKS
                    && late == LINKS,
                    $sformatf("run low from edge %0d, hold at %0d, links with hits of 1501 after the fall and before Y+8 %0d, from Y+8 %0d. ",
                              fall_edge, result.hold_edge, early, late));
    end

    // run falls inside 1601 with a switch pending. No later header comes, so bit 16 stays
    // set, and a commit with run clear is refused. The resynchronization that follows run
    // applies the pending mask at once and keeps S and bit 18.
    if (selected("run_pending")) begin
      bit held_ok, refused_ok, scrub_ok;
      core_reset();
      set_run(1'b1);
      push_all(1600, 10);
      drain();
      mask_a = random_mask(40);
      write_shadow(mask_a);
      for (int link = 0; link < LINKS; link++)
        push_spaced(link, 1601, 150, cycle + 2, 3);
      step(40);
      commit(result);
      set_run(1'b0);
      step(100);
      held_ok = pending();
      write_shadow(random_mask(40));
      commit(second);
      refused_ok = !second.taken && mask_event === (32'h0005_0000 | 32'(result.switch_event));
      drain();
      resync_scrub(100);
      scrub_ok = mask_event === (32'h0004_0000 | 32'(result.switch_event));
      set_run(1'b1);
      push_all(20, 40);
      push_all(21, 40);
      drain();
      check_streams("run_pending", result.taken && !result.at_once && held_ok && refused_ok
                    && scrub_ok,
                    $sformatf("S %0d, held with run low %0d, refused %0d, after the scrub %h. ",
                              result.switch_event, held_ok, refused_ok, mask_event));
    end

    // Headers of 900 reach links 0 and 1 while a full scrub runs, and are not reported. A
    // commit after the scrub and before the next header applies at once, and S then follows
    // the first headers after the scrub (21), not 901.
    if (selected("header_in_scrub")) begin
      bit restart_ok;
      core_reset();
      set_run(1'b1);
      push_all(700, 20);
      drain();
      for (int link = 0; link < 2; link++)
        push_event(link, 900, 20, cycle + 40);
      resync_scrub(200);
      drain();
      write_shadow(random_mask(40));
      commit(result);
      push_all(20, 30);
      drain();
      write_shadow(random_mask(40));
      commit(second);
      restart_ok = second.taken && !second.at_once && second.switch_event == 21;
      push_all(21, 30);
      drain();
      check_streams("header_in_scrub", result.taken && result.at_once && restart_ok
                    && header_cycle[0].exists(900) && header_cycle[1].exists(900),
                    $sformatf("headers of 900 taken at edges %0d %0d in the scrub, then at once %0d, S %0d. ",
                              header_cycle[0].exists(900) ? header_cycle[0][900] : -1,
                              header_cycle[1].exists(900) ? header_cycle[1][900] : -1,
                              result.at_once, second.switch_event));
    end

    // Link 2 is reset alone in mid-event with a switch pending. The other links pass S, link
    // 2 counts as absent and the switch ends without it, and S and the shadow stay. Link 2
    // is up again with a header at its port and a MASK0 write in the first cycle. It then
    // trails the others through a second commit, whose switch waits for it.
    if (selected("link_reset")) begin
      int back_edge, passed_edge, late_hits;
      logic [31:0] value;
      bit collapsed_ok, kept_ok, first_ok, waited_ok;
      core_reset();
      set_run(1'b1);
      push_all(1400, 10);
      drain();
      mask_a = random_mask(40);
      write_shadow(mask_a);
      for (int link = 0; link < LINKS; link++)
        push_spaced(link, 1401, 60, cycle + 2, 4);
      commit(result);
      cut_link(2);
      for (int link = 0; link < LINKS; link++)
        if (link != 2) begin
          push_event(link, 1402, 20);
          push_event(link, 1403, 20);
        end
      drain();
      step(100);
      collapsed_ok = !pending();
      kept_ok = mask_event === 32'(result.switch_event) && shadow_reads(mask_a);

      back_edge = cycle + 10;
      if (back_edge < last_strobe + HOST_GAP)
        back_edge = last_strobe + HOST_GAP;
      push_header(2, 1404, back_edge);
      value = $urandom;
      wait_cycle(back_edge);
      link_up[2] = 1'b1;
      host_write(MASK_BASE, value);
      step(2);
      first_ok = header_cycle[2].exists(1404) && header_cycle[2][1404] == back_edge
                 && shadow[0] === value;
      shadow_image[31:0] = value;

      mask_b = random_mask(40);
      write_shadow(mask_b);
      for (int e = 1404; e <= 1406; e++)
        for (int link = 0; link < LINKS; link++)
          if (link != 2)
            push_event(link, e, 10);
      for (int h = 0; h < 30; h++)
        push_word(2, LK_HIT, {8'($urandom % 255), 16'($urandom)}, cycle + 6 * (h + 1));
      push_trailer(2);
      push_spaced(2, 1405, 30, cycle + 190, 6);
      push_spaced(2, 1406, 30, cycle + 380, 6);
      step(60);
      commit(second);
      for (int link = 0; link < LINKS; link++)
        if (link != 2)
          push_event(link, second.switch_event, 10);
      step(40);
      waited_ok = pending() && link_event[2] < second.switch_event;
      passed_edge = cycle - 40;
      push_event(2, second.switch_event, 10);
      drain();
      late_hits = 0;
      for (int e = 1404; e < second.switch_event; e++)
        late_hits += hits_of(2, e, passed_edge, cycle);
      check_streams("link_reset", result.taken && !result.at_once && collapsed_ok && kept_ok
                    && first_ok && second.taken && second.switch_event == 1407 && waited_ok
                    && late_hits > 0 && !pending(),
                    $sformatf("S %0d, ended without link 2 %0d, S and shadow kept %0d, first cycle taken %0d, second S %0d, held for link 2 %0d with %0d of its hits before S after the others passed. ",
                              result.switch_event, collapsed_ok, kept_ok, first_ok,
                              second.switch_event, waited_ok, late_hits));
    end

    // random commits in traffic, some of them while a switch is pending
    if (selected("random_commits")) begin
      int commits, refused;
      core_reset();
      set_run(1'b1);
      commits = 0;
      refused = 0;
      for (int link = 0; link < LINKS; link++)
        for (int e = 0; e < 60; e++)
          push_event(link, 1000 + e, 10 + $urandom % 50, cycle + 30 * e + 7 * link);
      while (!links_idle()) begin
        step($urandom % 60);
        if ($urandom % 2)
          write_shadow(random_mask(30));
        else begin
          shadow_image[31:0] = $urandom;
          host_write(MASK_BASE, shadow_image[31:0]);
        end
        commit(result, 1'b0);
        if (result.taken)
          commits++;
        else
          refused++;
      end
      drain();
      check_streams("random_commits", refused > 0 && commits > 3,
                    $sformatf("%0d commits taken, %0d refused. ", commits, refused));
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #40ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
