// Unit testbench of the hit router with models of the layer stores and of the query side.
`timescale 1ns/1ps
module tb_hit_router;
  import jroi_pkg::*;

  localparam int SLOT_CYCLES  = 80;
  localparam int SCRUB_CYCLES = 300;
  localparam int FILE_DELAY   = 5;
  localparam int READ_CYCLES  = 6;

  typedef enum int { EXPECT_DELIVER, EXPECT_DISCARD, EXPECT_FREE } expectation_t;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic run = 1'b0;
  always #6.25 clk = ~clk;

  global_word_t in_word  [NUM_LINKS];
  logic         in_valid [NUM_LINKS];
  logic         in_ready [NUM_LINKS];
  logic [NUM_LINKS-1:0] link_up = '0;
  logic         accept;
  layer_word_t  out_word  [NUM_LAYERS];
  logic         out_valid [NUM_LAYERS];
  logic         out_ready [NUM_LAYERS];
  logic [NUM_LINKS-1:0] layer_link_mask [NUM_LAYERS];
  logic [NUM_LAYERS-1:0] layer_filed = '0;
  logic [EVENT_BITS-1:0] layer_filed_event [NUM_LAYERS];
  logic [NUM_LAYERS-1:0] scrub_busy = '0;
  logic [NUM_LAYERS-1:0] full_scrub;
  logic         slot_valid = 1'b0;
  logic [EVENT_BITS-1:0] slot_event = '0;
  logic         seed_link_up = 1'b1;
  logic [NUM_COLUMNS-1:0] column_reading;
  logic [NUM_COLUMNS-1:0] col_live;
  logic [EVENT_BITS-1:0]  col_event [NUM_COLUMNS];
  logic [NUM_LAYERS-1:0]  col_layer_ready [NUM_COLUMNS];
  logic [NUM_LINKS-1:0]   col_lost [NUM_COLUMNS];
  logic [EVENT_BITS-1:0]  filing_event;
  logic                   filing_active;
  logic [31:0] cnt_events, cnt_events_incomplete, cnt_events_dropped;
  logic [NUM_LINKS-1:0] event_mismatch;

  hit_router dut (.*);

  // Layers and the links that feed them
  initial begin
    layer_link_mask[0] = 4'b0011;
    layer_link_mask[1] = 4'b1111;
    layer_link_mask[2] = 4'b0100;
    layer_link_mask[3] = 4'b1100;
    layer_link_mask[4] = 4'b1010;
    layer_link_mask[5] = 4'b1111;
  end

  int cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // RESULTS
  int passed = 0;
  int failed = 0;
  int errors = 0;      // invariant violations seen by the monitors

  task automatic check(input bit ok, input string name);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic error(input string text);
    errors++;
    if (errors < 20)
      $display("  error at cycle %0d: %s", cycle, text);
  endtask

  function automatic int distance(input int later, input int earlier);
    logic signed [EVENT_BITS-1:0] d;
    d = EVENT_BITS'(later - earlier);
    return int'(d);
  endfunction

  // BOOKKEEPING
  expectation_t expect_mode [int];   // key event * 4 + link
  int sent      [int];               // key (event * 4 + link) * 8 + layer
  int delivered [int];
  bit seen_hit  [int];               // key link * 65536 + sequence
  int last_sequence [int];           // key link * 8 + layer: a link's hits keep their order
  int sequence_number [NUM_LINKS];

  function automatic int key(input int event_number, input int link);
    return event_number * 4 + link;
  endfunction

  // LINK DRIVERS
  typedef struct {
    global_word_t word;
    int release_cycle;
  } timed_word_t;

  timed_word_t link_queue [NUM_LINKS][$];
  int link_gap [NUM_LINKS] = '{default: 20};
  bit past_fifo [NUM_LINKS];   // queued words have left the link FIFO and outlive link_up

  always @(posedge clk)
    for (int k = 0; k < NUM_LINKS; k++) begin
      if (in_valid[k] && in_ready[k])
        void'(link_queue[k].pop_front());
      if (link_queue[k].size() != 0 && (link_up[k] || past_fifo[k])
          && link_queue[k][0].release_cycle <= cycle) begin
        in_word[k]  <= link_queue[k][0].word;
        in_valid[k] <= ($urandom % 100) >= link_gap[k];
      end else begin
        in_valid[k] <= 1'b0;
      end
    end

  int avoided_layer = -1;
  int forced_layer = -1;       // every hit of every link goes to this layer
  int prefix_hits = 0;         // the first hits of an event go to prefix_layer
  int prefix_layer = 0;

  function automatic logic [2:0] pick_layer(input int link);
    logic [2:0] layer;
    if (forced_layer >= 0)
      return 3'(forced_layer);
    do layer = 3'($urandom % NUM_LAYERS);
    while (!layer_link_mask[layer][link] || int'(layer) == avoided_layer);
    return layer;
  endfunction

  // Pushes one event on a link. A negative bad_after ends it normally; otherwise the event
  // ends with LK_END_BAD after that many hits.
  task automatic push_event(input int link, input int event_number, input int hits,
                            input int release_cycle, input expectation_t mode,
                            input int bad_after = -1);
    timed_word_t item;
    int count;
    item.release_cycle = release_cycle;
    item.word = '0;
    item.word.kind = LK_HEADER;
    item.word.event_number = EVENT_BITS'(event_number);
    link_queue[link].push_back(item);
    count = bad_after >= 0 ? bad_after : hits;
    for (int h = 0; h < count; h++) begin
      item.word = '0;
      item.word.kind = LK_HIT;
      item.word.event_number = EVENT_BITS'(event_number);
      item.word.layer = h < prefix_hits ? 3'(prefix_layer) : pick_layer(link);
      item.word.bin = 9'($urandom);
      item.word.phi = {link[1:0], sequence_number[link][15:0]};
      item.word.z = 13'(event_number);
      item.word.r = 14'($urandom);
      sequence_number[link]++;
      sent[key(event_number, link) * 8 + item.word.layer] += 1;
      link_queue[link].push_back(item);
    end
    item.word = '0;
    item.word.kind = bad_after >= 0 ? LK_END_BAD : LK_TRAILER;
    item.word.event_number = EVENT_BITS'(event_number);
    link_queue[link].push_back(item);
    expect_mode[key(event_number, link)] = mode;
  endtask

  // LAYER STORE MODELS
  int  ready_stall = 20;
  bit  layer_blocked [NUM_LAYERS];
  int  last_marker [NUM_LAYERS];
  bit  have_marker [NUM_LAYERS];
  bit  marker_seen [int];            // key event * 8 + layer
  int  file_time  [NUM_LAYERS][64];   // ring of markers waiting to be reported filed
  int  file_event [NUM_LAYERS][64];
  int  file_head  [NUM_LAYERS];
  int  file_tail  [NUM_LAYERS];
  int  scrub_left [NUM_LAYERS];
  int  scrubs = 0;
  int  scrub_floor;                  // words after a scrub must be newer than this event
  bit  scrub_floor_valid = 1'b0;
  bit  in_scrub = 1'b0;
  int  scrub_end_cycle;

  // OUTPUT BUFFER RATE
  // A layer that has popped in each of the last four cycles must have room for a load.
  for (genvar l = 0; l < NUM_LAYERS; l++) begin : g_rate
    logic [3:0] popped_run = '0;

    always @(posedge clk) begin
      popped_run <= {popped_run[2:0], out_ready[l] && !rst};
      if (!rst && popped_run == '1 && !dut.g_output[l].buffer.free)
        error($sformatf("layer %0d buffer not free after four cycles of pops", l));
    end
  end

  // OUTPUT BUFFER FILL
  // Words in each layer buffer, counted from the router's loads and the layer's pops. The
  // count may reach BUFFER_WORDS and never pass it. credit_* measure the runs below: the
  // cycles in which the credit alone keeps a waiting hit out of the watched layer, and those
  // in which it has one place left while two or more links ask for it.
  localparam int BUFFER_WORDS = 16;

  int buffer_words [NUM_LAYERS];
  int buffer_most  [NUM_LAYERS];
  int credit_layer = -1;
  int credit_stopped = 0, credit_one_place = 0, credit_held_by_marker = 0;
  int link_stopped [NUM_LINKS];

  task automatic credit_clear(input int layer);
    credit_layer = layer;
    buffer_most[layer] = buffer_words[layer];
    credit_stopped = 0;
    credit_one_place = 0;
    credit_held_by_marker = 0;
    foreach (link_stopped[k])
      link_stopped[k] = 0;
  endtask

  always @(posedge clk) begin
    for (int l = 0; l < NUM_LAYERS; l++) begin
      if (rst) begin
        buffer_words[l] = 0;
      end else begin
        buffer_words[l] += int'(dut.load_first[l]) + int'(dut.load_second[l])
                           - int'(out_valid[l] && out_ready[l]);
        if (buffer_words[l] > BUFFER_WORDS)
          error($sformatf("layer %0d buffer holds %0d words", l, buffer_words[l]));
        if (buffer_words[l] > buffer_most[l])
          buffer_most[l] = buffer_words[l];
      end
    end

    if (credit_layer >= 0 && !rst) begin
      int asking;
      asking = $countones(dut.request[credit_layer]);
      if (asking != 0 && !dut.layer_hold[credit_layer] && !dut.layer_free[credit_layer])
        credit_stopped++;
      if (asking != 0 && dut.layer_hold[credit_layer])
        credit_held_by_marker++;
      if (asking >= 2 && !dut.layer_hold[credit_layer] && dut.layer_free[credit_layer]
          && !dut.layer_free_pair[credit_layer])
        credit_one_place++;
      for (int k = 0; k < NUM_LINKS; k++)
        if (in_valid[k] && !in_ready[k])
          link_stopped[k]++;
    end
  end

  always @(posedge clk) begin
    for (int l = 0; l < NUM_LAYERS; l++) begin
      layer_filed[l] <= 1'b0;
      out_ready[l] <= ($urandom % 100) >= ready_stall && !layer_blocked[l];

      if (out_valid[l] && out_ready[l]) begin
        layer_word_t word;
        int e;
        word = out_word[l];
        e = int'(word.event_number);
        if (in_scrub)
          error($sformatf("layer %0d word during a full scrub", l));
        if (scrub_floor_valid && distance(e, scrub_floor) <= 0)
          error($sformatf("layer %0d word of event %0d filed after the scrub", l, e));
        if (word.marker) begin
          if (have_marker[l] && e != last_marker[l] + 1)
            error($sformatf("layer %0d marker %0d after %0d", l, e, last_marker[l]));
          last_marker[l] = e;
          have_marker[l] = 1'b1;
          marker_seen[e * 8 + l] = 1'b1;
          file_time[l][file_tail[l] % 64]  = cycle + FILE_DELAY;
          file_event[l][file_tail[l] % 64] = e;
          file_tail[l]++;
        end else begin
          int link, sequence_id;
          link = int'(word.phi[17:16]);
          sequence_id = int'(word.phi[15:0]);
          if (word.z[EVENT_BITS-1:0] != word.event_number)
            error($sformatf("layer %0d hit of event %0d tagged %0d", l, word.z, e));
          if (marker_seen.exists(e * 8 + l) && layer_link_mask[l][link])
            error($sformatf("layer %0d hit of link %0d after marker %0d", l, link, e));
          if (have_marker[l] && distance(e, last_marker[l]) > 1)
            error($sformatf("layer %0d hit of %0d before marker %0d", l, e, e - 1));
          if (seen_hit.exists(link * 65536 + sequence_id))
            error($sformatf("hit %0d of link %0d delivered twice", sequence_id, link));
          if (last_sequence.exists(link * 8 + l) && sequence_id <= last_sequence[link * 8 + l])
            error($sformatf("layer %0d hit %0d of link %0d after its hit %0d", l, sequence_id,
                            link, last_sequence[link * 8 + l]));
          last_sequence[link * 8 + l] = sequence_id;
          seen_hit[link * 65536 + sequence_id] = 1'b1;
          if (expect_mode.exists(key(e, link)) && expect_mode[key(e, link)] == EXPECT_DISCARD)
            error($sformatf("hit of discarded event %0d link %0d delivered", e, link));
          delivered[key(e, link) * 8 + l] += 1;
        end
      end

      if (file_head[l] != file_tail[l] && file_time[l][file_head[l] % 64] <= cycle) begin
        layer_filed[l] <= 1'b1;
        layer_filed_event[l] <= EVENT_BITS'(file_event[l][file_head[l] % 64]);
        file_head[l]++;
      end

      if (full_scrub[l]) begin
        scrub_left[l] = SCRUB_CYCLES;
        have_marker[l] = 1'b0;
      end
      scrub_busy[l] <= scrub_left[l] != 0;
      if (scrub_left[l] != 0)
        scrub_left[l]--;
    end

    if (full_scrub != '0) begin
      scrubs++;
      scrub_end_cycle = cycle + SCRUB_CYCLES + 1;
      if (filing_active || col_live != '0 || accept)
        error("full scrub with an event still held or accept high");
    end
    in_scrub = scrubs != 0 && cycle <= scrub_end_cycle;
    if (in_scrub && accept)
      error("accept high during a full scrub");
    if (in_scrub && col_live != '0)
      error("event held during a full scrub");

    if (rst)
      for (int l = 0; l < NUM_LAYERS; l++) begin
        have_marker[l] = 1'b0;
        file_head[l] = file_tail[l];
      end
  end

  // QUERY MODEL
  typedef struct {
    bit is_marker;
    int event_number;
    int release_cycle;
  } seed_record_t;

  seed_record_t seed_queue [$];
  bit engine_busy [NUM_ENGINES];
  int engine_event [NUM_ENGINES];
  int engine_read_left [NUM_ENGINES];
  int engine_start [NUM_ENGINES];
  int seeds_pushed = 0;
  int seeds_read = 0;
  int seeds_expired = 0;
  int seeds_short = 0;        // seeds that read before every live link's hits were filed
  int seed_longest_wait = 0;

  task automatic push_marker(input int slot, input int release_cycle);
    seed_queue.push_back('{1'b1, slot, release_cycle});
  endtask

  task automatic push_seed(input int event_number, input int release_cycle);
    seed_queue.push_back('{1'b0, event_number, release_cycle});
    seeds_pushed++;
  endtask

  function automatic bit holds(input int engine);
    int c;
    c = engine_event[engine] % 4;
    return engine_busy[engine] && col_live[c] && int'(col_event[c]) == engine_event[engine];
  endfunction

  // A seed raises column_reading only for the event that its column holds.
  always_comb begin
    column_reading = '0;
    for (int e = 0; e < NUM_ENGINES; e++)
      if (holds(e))
        column_reading[engine_event[e] % 4] = 1'b1;
  end

  function automatic bit data_complete(input int event_number);
    for (int k = 0; k < NUM_LINKS; k++)
      if (expect_mode.exists(key(event_number, k)) && expect_mode[key(event_number, k)] == EXPECT_DELIVER)
        for (int l = 0; l < NUM_LAYERS; l++)
          if (sent[key(event_number, k) * 8 + l] != delivered[key(event_number, k) * 8 + l])
            return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    slot_valid <= 1'b0;
    if (seed_queue.size() != 0 && seed_queue[0].release_cycle <= cycle && !rst) begin
      if (seed_queue[0].is_marker) begin
        slot_valid <= 1'b1;
        slot_event <= EVENT_BITS'(seed_queue[0].event_number);
        void'(seed_queue.pop_front());
      end else begin
        for (int e = 0; e < NUM_ENGINES; e++)
          if (!engine_busy[e] && seed_queue.size() != 0 && !seed_queue[0].is_marker) begin
            engine_busy[e] = 1'b1;
            engine_event[e] = seed_queue[0].event_number;
            engine_read_left[e] = 0;
            engine_start[e] = cycle;
            void'(seed_queue.pop_front());
          end
      end
    end

    for (int e = 0; e < NUM_ENGINES; e++)
      if (engine_busy[e]) begin
        int c;
        c = engine_event[e] % 4;
        if (engine_read_left[e] != 0) begin
          engine_read_left[e]--;
          if (engine_read_left[e] == 0) begin
            engine_busy[e] = 1'b0;
            seeds_read++;
          end
        end else if (holds(e) && col_layer_ready[c] == '1) begin
          if (!data_complete(engine_event[e])) begin
            seeds_short++;
            error($sformatf("seed for %0d read before its hits were filed", engine_event[e]));
          end
          if (cycle - engine_start[e] > seed_longest_wait)
            seed_longest_wait = cycle - engine_start[e];
          engine_read_left[e] = READ_CYCLES;
        end else if (col_live[c] && distance(int'(col_event[c]), engine_event[e]) > 0) begin
          engine_busy[e] = 1'b0;
          seeds_expired++;
        end
      end
  end

  // EVENT TABLE SNAPSHOTS
  logic [NUM_LINKS-1:0] lost_at_close [int];
  logic [NUM_LAYERS-1:0] ready_at_close [int];
  int   mismatches [NUM_LINKS];
  int   opened [$];

  always @(posedge clk) begin
    for (int k = 0; k < NUM_LINKS; k++)
      if (event_mismatch[k])
        mismatches[k]++;
    for (int c = 0; c < NUM_COLUMNS; c++) begin
      if (col_live[c]) begin
        lost_at_close[int'(col_event[c])] = col_lost[c];
        ready_at_close[int'(col_event[c])] = col_layer_ready[c];
      end
    end
  end

  always @(posedge clk)
    if (filing_active && (opened.size() == 0 || opened[$] != int'(filing_event)))
      opened.push_back(int'(filing_event));

`ifdef TRACE
  always @(posedge clk)
    if (cycle % 20 == 0 || dut.open_now || dut.jump_now)
      $display("%0d: filing %0d active %b open %b jump %b state %0d exp %b fin %b modes %0d%0d%0d%0d heads %b/%0d %b/%0d %b/%0d %b/%0d live %b ev %0d %0d %0d %0d wc %b due %b hold %b mark %0d",
               cycle, filing_event, filing_active, dut.open_now, dut.jump_now, dut.sequence_state,
               dut.expected, dut.finished, dut.link_mode[0], dut.link_mode[1], dut.link_mode[2], dut.link_mode[3],
               dut.head_valid[0], dut.head_event[0], dut.head_valid[1], dut.head_event[1],
               dut.head_valid[2], dut.head_event[2], dut.head_valid[3], dut.head_event[3],
               col_live, col_event[0], col_event[1], col_event[2], col_event[3], dut.window_closed,
               dut.marker_due, dut.layer_hold, dut.mark_event[0]);
`endif
`ifdef TRACE
  always @(posedge clk) begin
    for (int l = 0; l < NUM_LAYERS; l++) begin
      if (layer_filed[l])
        $display("%0d: layer %0d filed %0d", cycle, l, layer_filed_event[l]);
      if (out_valid[l] && out_ready[l] && out_word[l].marker)
        $display("%0d: layer %0d marker %0d", cycle, l, out_word[l].event_number);
    end
  end
  always @(posedge clk)
    if (cycle % 20 == 0)
      $display("    ready %b %b %b %b engines %b/%0d/%0d %b/%0d/%0d queue %0d reading %b",
               col_layer_ready[0], col_layer_ready[1], col_layer_ready[2], col_layer_ready[3],
               engine_busy[0], engine_event[0], engine_read_left[0],
               engine_busy[1], engine_event[1], engine_read_left[1], seed_queue.size(), column_reading);
`endif

  // BURST MEASUREMENT
  // Hits that the links hand to the router for the watched layer, a cycle at a time, and
  // words that leave the layer buffer.
  int watched_layer = -1;
  int burst_first = -1, burst_last = -1, burst_hits = 0, burst_pairs = 0, burst_most = 0;
  int out_first = -1, out_last = -1, out_words = 0;

  task automatic burst_clear();
    burst_first = -1;
    burst_last = -1;
    burst_hits = 0;
    burst_pairs = 0;
    burst_most = 0;
    out_first = -1;
    out_last = -1;
    out_words = 0;
  endtask

  always @(posedge clk)
    if (watched_layer >= 0 && !rst) begin
      int taken;
      taken = 0;
      for (int k = 0; k < NUM_LINKS; k++)
        if (in_valid[k] && in_ready[k] && in_word[k].kind == LK_HIT
            && int'(in_word[k].layer) == watched_layer)
          taken++;
      if (taken != 0) begin
        if (burst_first < 0)
          burst_first = cycle;
        burst_last = cycle;
        burst_hits += taken;
        if (taken >= 2)
          burst_pairs++;
        if (taken > burst_most)
          burst_most = taken;
      end
      if (out_valid[watched_layer] && out_ready[watched_layer] && !out_word[watched_layer].marker) begin
        if (out_first < 0)
          out_first = cycle;
        out_last = cycle;
        out_words++;
      end
    end

  // SCENARIO TASKS
  int skew [NUM_LINKS] = '{0, 3, 6, 9};

  task automatic slot_start(input int slot, output int start);
    start = cycle;
    push_marker(slot, start);
  endtask

  task automatic normal_slot(input int slot, input int hits, input int seed_lag = 0,
                             input bit with_seed = 1'b1);
    int start;
    slot_start(slot, start);
    for (int k = 0; k < NUM_LINKS; k++)
      if (link_up[k])
        push_event(k, slot, hits + int'($urandom % 5), start + skew[k], EXPECT_DELIVER);
    if (with_seed)
      push_seed(slot, start + 20);
    if (seed_lag != 0)
      push_seed(slot - seed_lag, start + 30);
    repeat (SLOT_CYCLES) @(posedge clk);
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic bit all_delivered();
    foreach (expect_mode[index])
      if (expect_mode[index] == EXPECT_DELIVER)
        for (int l = 0; l < NUM_LAYERS; l++)
          if (sent[index * 8 + l] != delivered[index * 8 + l]) begin
            $display("  event %0d link %0d layer %0d: sent %0d delivered %0d",
                     index / 4, index % 4, l, sent[index * 8 + l], delivered[index * 8 + l]);
            return 1'b0;
          end
    return 1'b1;
  endfunction

  function automatic bit seeds_settled();
    return seed_queue.size() == 0 && !engine_busy[0] && !engine_busy[1];
  endfunction

  // TESTS
  initial begin
    int errors_before, incomplete_before, dropped_before, scrubs_before, events_before;
    int read_before, mismatch_before [NUM_LINKS];
    bit ready_in_reset;

    foreach (in_valid[k]) in_valid[k] = 1'b0;
    foreach (in_word[k]) in_word[k] = '0;
    foreach (layer_filed_event[l]) layer_filed_event[l] = '0;

    // reset: no transfer, then the startup scrub
    repeat (5) @(posedge clk);
    ready_in_reset = in_ready[0] || in_ready[1] || in_ready[2] || in_ready[3];
    rst <= 1'b0;
    link_up <= '1;
    settle(20);
    check(!ready_in_reset && scrubs == 1 && !accept, "reset holds the ports, then a full scrub");
    settle(SCRUB_CYCLES);
    run <= 1'b1;
    settle(5);
    check(accept, "accept rises after the startup scrub with run");

    // skewed links, seeds for E and for E-3
    errors_before = errors;
    for (int slot = 1; slot <= 12; slot++)
      normal_slot(slot, 12, slot > 3 ? 3 : 0);
    settle(400);
    check(errors == errors_before && all_delivered() && seeds_settled() && seeds_short == 0
          && cnt_events == 12 && cnt_events_incomplete == 0,
          $sformatf("skewed links with seeds for E and E-3 (%0d seeds read, longest wait %0d)",
                    seeds_read, seed_longest_wait));

    // Link 0 runs ahead while link 1 crawls through event 13. Two seeds for 13 hold both
    // engines, a legal seed for 10 waits behind them, and the marker of slot 14 waits too.
    begin
      int start;
      errors_before = errors;
      read_before = seeds_read;
      slot_start(13, start);
      link_gap[1] = 90;
      push_event(0, 13, 15, start, EXPECT_DELIVER);
      push_event(0, 14, 15, start, EXPECT_DELIVER);
      push_event(0, 15, 15, start, EXPECT_DELIVER);
      push_event(1, 13, 30, start, EXPECT_DELIVER);
      push_event(2, 13, 10, start, EXPECT_DELIVER);
      push_event(3, 13, 10, start, EXPECT_DELIVER);
      push_seed(13, start + 2);
      push_seed(13, start + 2);
      push_seed(10, start + 2);
      settle(SLOT_CYCLES);
      push_marker(14, cycle);
      for (int k = 1; k < NUM_LINKS; k++)
        push_event(k, 14, 8, cycle, EXPECT_DELIVER);
      push_seed(14, cycle);
      settle(SLOT_CYCLES);
      push_marker(15, cycle);
      for (int k = 1; k < NUM_LINKS; k++)
        push_event(k, 15, 8, cycle, EXPECT_DELIVER);
      push_seed(15, cycle);
      settle(3000);
      link_gap[1] = 20;
      settle(200);
      check(errors == errors_before && all_delivered() && seeds_settled()
            && seeds_read == read_before + 5 && seeds_expired == 0,
            "link 0 ahead, two seeds for 13 and a legal seed for 10: no deadlock");
    end

    for (int slot = 16; slot <= 19; slot++)
      normal_slot(slot, 12, 3);

    // Layer 2 stalls while five events carry no hits for it, so three of its markers wait
    // behind the two in its output buffer. Hits for layer 2 in the sixth event must stay
    // behind every older marker while the layer drains at full rate.
    errors_before = errors;
    read_before = seeds_read;
    settle(200);
    avoided_layer = 2;
    layer_blocked[2] = 1'b1;
    for (int slot = 20; slot <= 24; slot++)
      normal_slot(slot, 12, 0, 1'b0);
    avoided_layer = -1;
    begin
      int start;
      slot_start(25, start);
      for (int k = 0; k < NUM_LINKS; k++)
        push_event(k, 25, 12, start + skew[k], EXPECT_DELIVER);
      push_seed(25, start + 20);
      settle(40);
      ready_stall = 0;
      layer_blocked[2] = 1'b0;
      settle(SLOT_CYCLES - 40);
      ready_stall = 20;
    end
    for (int slot = 26; slot <= 29; slot++)
      normal_slot(slot, 12, 3);
    settle(300);
    check(errors == errors_before && all_delivered() && seeds_settled()
          && seeds_read == read_before + 1 + 8,
          "layer 2 stalled over five events, its markers stay ahead of later hits");

    // Link 1 loses framing in event 30 and is down for 31. It relocks after 31 has been
    // opened, so it shows 31 without being live for it, and joins at 32.
    begin
      int start;
      errors_before = errors;
      incomplete_before = cnt_events_incomplete;
      read_before = seeds_read;
      slot_start(30, start);
      for (int k = 0; k < NUM_LINKS; k++)
        if (k == 1)
          push_event(1, 30, 20, start, EXPECT_DELIVER, 6);
        else
          push_event(k, 30, 12, start + skew[k], EXPECT_DELIVER);
      push_seed(30, start + 10);
      settle(40);
      link_up[1] <= 1'b0;
      settle(SLOT_CYCLES - 40);
      slot_start(31, start);
      for (int k = 0; k < NUM_LINKS; k++)
        if (k != 1)
          push_event(k, 31, 12, start + skew[k], EXPECT_DELIVER);
      push_seed(31, start + 10);
      settle(30);
      link_up[1] <= 1'b1;
      push_event(1, 31, 12, cycle, EXPECT_DISCARD);
      settle(SLOT_CYCLES - 30);
      for (int slot = 32; slot <= 34; slot++)
        normal_slot(slot, 12);
      settle(300);
      for (int slot = 35; slot <= 39; slot++)
        normal_slot(slot, 12);
      settle(300);
      check(errors == errors_before && all_delivered() && seeds_settled()
            && seeds_read == read_before + 10
            && lost_at_close[30] == 4'b0010 && lost_at_close[31] == 4'b0010
            && lost_at_close[32] == 4'b0000 && ready_at_close[30] == '1
            && cnt_events_incomplete == incomplete_before + 2,
            $sformatf("framing loss in 30, rejoin at 32 (lost %b %b %b)",
                      lost_at_close[30], lost_at_close[31], lost_at_close[32]));
    end

    // Link 2 finishes event 40 and drops while link 3 is still sending it.
    begin
      int start;
      errors_before = errors;
      incomplete_before = cnt_events_incomplete;
      read_before = seeds_read;
      slot_start(40, start);
      push_event(0, 40, 12, start, EXPECT_DELIVER);
      push_event(1, 40, 12, start, EXPECT_DELIVER);
      push_event(2, 40, 4, start, EXPECT_DELIVER);
      push_event(3, 40, 40, start + 10, EXPECT_DELIVER);
      push_seed(40, start + 5);
      while (!(ready_at_close.exists(40) && ready_at_close[40][2]))
        @(posedge clk);
      settle(2);
      link_up[2] <= 1'b0;
      settle(SLOT_CYCLES);
      slot_start(41, start);
      for (int k = 0; k < NUM_LINKS; k++)
        if (k != 2)
          push_event(k, 41, 12, start + skew[k], EXPECT_DELIVER);
      push_seed(41, start + 10);
      settle(SLOT_CYCLES);
      link_up[2] <= 1'b1;
      settle(1);
      for (int slot = 42; slot <= 44; slot++)
        normal_slot(slot, 12);
      settle(300);
      check(errors == errors_before && all_delivered() && seeds_settled()
            && seeds_read == read_before + 5
            && lost_at_close[40] == 4'b0000 && lost_at_close[41] == 4'b0100
            && lost_at_close[42] == 4'b0000 && cnt_events_incomplete == incomplete_before + 1,
            $sformatf("link drop after its layers were released (lost %b %b)",
                      lost_at_close[40], lost_at_close[41]));
    end

    // A bad CRC on link 0 in 47, then header mismatches: link 3 shows 4046 in slot 50
    // and link 2 skips 52.
    begin
      int start;
      errors_before = errors;
      incomplete_before = cnt_events_incomplete;
      foreach (mismatch_before[k]) mismatch_before[k] = mismatches[k];
      for (int slot = 45; slot <= 46; slot++)
        normal_slot(slot, 12);
      slot_start(47, start);
      for (int k = 0; k < NUM_LINKS; k++)
        push_event(k, 47, 12, start + skew[k], EXPECT_DELIVER, k == 0 ? 12 : -1);
      push_seed(47, start + 10);
      settle(SLOT_CYCLES);
      for (int slot = 48; slot <= 49; slot++)
        normal_slot(slot, 12);
      slot_start(50, start);
      for (int k = 0; k < 3; k++)
        push_event(k, 50, 12, start + skew[k], EXPECT_DELIVER);
      push_event(3, 4046, 12, start + skew[3], EXPECT_DISCARD);
      push_seed(50, start + 10);
      settle(SLOT_CYCLES);
      normal_slot(51, 12);
      slot_start(52, start);
      for (int k = 0; k < NUM_LINKS; k++)
        if (k != 2)
          push_event(k, 52, 12, start + skew[k], EXPECT_DELIVER);
      push_seed(52, start + 10);
      settle(SLOT_CYCLES);
      for (int slot = 53; slot <= 59; slot++)
        normal_slot(slot, 12);
      settle(300);
      check(errors == errors_before && all_delivered() && seeds_settled()
            && mismatches[3] == mismatch_before[3] + 2 && mismatches[2] == mismatch_before[2] + 1
            && mismatches[0] == mismatch_before[0] && lost_at_close[47] == 4'b0001
            && lost_at_close[50] == 4'b1000 && lost_at_close[52] == 4'b0100
            && lost_at_close[53] == 4'b0000 && cnt_events_incomplete == incomplete_before + 3,
            $sformatf("bad CRC and header mismatches (link 3: %0d, link 2: %0d)",
                      mismatches[3] - mismatch_before[3], mismatches[2] - mismatch_before[2]));
    end

    // Every link drops in event 60 and comes back at 75.
    begin
      int start;
      errors_before = errors;
      dropped_before = cnt_events_dropped;
      scrubs_before = scrubs;
      events_before = cnt_events;
      slot_start(60, start);
      for (int k = 0; k < NUM_LINKS; k++)
        push_event(k, 60, 30, start + skew[k], EXPECT_FREE);
      settle(20);
      link_up <= '0;
      foreach (link_queue[k]) link_queue[k].delete();
      settle(4 * SLOT_CYCLES);
      while (filing_active)
        @(posedge clk);
      settle(5);
      scrub_floor = int'(filing_event);
      scrub_floor_valid = 1'b1;
      link_up <= '1;
      settle(1);
      for (int slot = 75; slot <= 84; slot++) begin
        slot_start(slot, start);
        for (int k = 0; k < NUM_LINKS; k++)
          push_event(k, slot, 12, start + skew[k], slot < 80 ? EXPECT_FREE : EXPECT_DELIVER);
        if (slot >= 81)
          push_seed(slot, start + 20);
        settle(SLOT_CYCLES);
      end
      settle(400);
      check(errors == errors_before && all_delivered() && seeds_settled()
            && scrubs == scrubs_before + 1 && cnt_events_dropped > dropped_before
            && opened[$] == 84 && cnt_events - events_before >= 5,
            $sformatf("all links down, back at a jumped number (%0d events dropped, %0d filed)",
                      cnt_events_dropped - dropped_before, cnt_events - events_before));
    end

    // run falls during event 86 and rises at 90.
    begin
      int start;
      bit accept_while_stopped;
      errors_before = errors;
      dropped_before = cnt_events_dropped;
      scrubs_before = scrubs;
      incomplete_before = cnt_events_incomplete;
      normal_slot(85, 12);
      slot_start(86, start);
      for (int k = 0; k < NUM_LINKS; k++)
        push_event(k, 86, 20, start + skew[k], EXPECT_DELIVER);
      push_seed(86, start + 10);
      settle(10);
      run <= 1'b0;
      settle(SLOT_CYCLES - 10);
      accept_while_stopped = 1'b0;
      for (int slot = 87; slot <= 89; slot++) begin
        slot_start(slot, start);
        for (int k = 0; k < NUM_LINKS; k++)
          push_event(k, slot, 12, start + skew[k], EXPECT_DISCARD);
        repeat (SLOT_CYCLES) begin
          @(posedge clk);
          accept_while_stopped |= accept;
        end
      end
      run <= 1'b1;
      for (int slot = 90; slot <= 99; slot++) begin
        slot_start(slot, start);
        for (int k = 0; k < NUM_LINKS; k++)
          push_event(k, slot, 12, start + skew[k], slot < 95 ? EXPECT_FREE : EXPECT_DELIVER);
        if (slot >= 96)
          push_seed(slot, start + 20);
        settle(SLOT_CYCLES);
      end
      settle(400);
      check(errors == errors_before && all_delivered() && seeds_settled() && !accept_while_stopped
            && lost_at_close[86] == 4'b0000 && cnt_events_dropped >= dropped_before + 3
            && scrubs == scrubs_before + 1 && opened[$] == 99
            && cnt_events_incomplete == incomplete_before,
            $sformatf("run low in mid-event, then a resynchronization (%0d events dropped)",
                      cnt_events_dropped - dropped_before));
    end

    // Core reset in mid-event, then the first header after the scrub.
    begin
      int start;
      errors_before = errors;
      scrubs_before = scrubs;
      slot_start(100, start);
      for (int k = 0; k < NUM_LINKS; k++)
        push_event(k, 100, 30, start + skew[k], EXPECT_FREE);
      settle(25);
      rst <= 1'b1;
      foreach (link_queue[k]) link_queue[k].delete();
      seed_queue.delete();
      settle(3);
      ready_in_reset = in_ready[0] || in_ready[1] || in_ready[2] || in_ready[3]
                       || out_valid[0] || out_valid[5];
      rst <= 1'b0;
      scrub_floor = 100;
      for (int slot = 101; slot <= 108; slot++) begin
        slot_start(slot, start);
        for (int k = 0; k < NUM_LINKS; k++)
          push_event(k, slot, 12, start + skew[k], slot < 106 ? EXPECT_FREE : EXPECT_DELIVER);
        if (slot >= 107)
          push_seed(slot, start + 20);
        settle(SLOT_CYCLES);
      end
      settle(400);
      check(!ready_in_reset && errors == errors_before && all_delivered() && seeds_settled()
            && scrubs == scrubs_before + 1 && opened[$] == 108,
            "core reset in mid-event, filing resumes after the scrub");
    end

    for (int slot = 109; slot <= 110; slot++)
      normal_slot(slot, 12);

    // Link 1 is an event ahead when it loses lock in 112. Its header, five hits and the
    // LK_END_BAD of 112 have left its FIFO and wait at the router while link 3 crawls
    // through 111, and link_up falls before the router takes them. 112 must expect link 1,
    // file the five hits and end with link 1 lost. Link 1 misses 113 and joins at 114.
    begin
      int start;
      bit ahead_at_drop;
      errors_before = errors;
      incomplete_before = cnt_events_incomplete;
      foreach (mismatch_before[k]) mismatch_before[k] = mismatches[k];
      slot_start(111, start);
      link_gap[3] = 90;
      for (int k = 0; k < NUM_LINKS; k++)
        push_event(k, 111, k == 3 ? 20 : 12, start + skew[k], EXPECT_DELIVER);
      push_event(1, 112, 20, start, EXPECT_DELIVER, 5);
      push_seed(111, start + 10);
      while (!(dut.head_valid[1] && dut.head_flags[1].header && int'(dut.head_event[1]) == 112))
        @(posedge clk);
      ahead_at_drop = filing_active && int'(filing_event) == 111;
      past_fifo[1] = 1'b1;
      link_up[1] <= 1'b0;
      while (filing_active && int'(filing_event) == 111)
        @(posedge clk);
      link_gap[3] = 20;
      slot_start(112, start);
      for (int k = 0; k < NUM_LINKS; k++)
        if (k != 1)
          push_event(k, 112, 12, start + skew[k], EXPECT_DELIVER);
      push_seed(112, start + 10);
      settle(SLOT_CYCLES);
      slot_start(113, start);
      for (int k = 0; k < NUM_LINKS; k++)
        if (k != 1)
          push_event(k, 113, 12, start + skew[k], EXPECT_DELIVER);
      push_seed(113, start + 10);
      settle(SLOT_CYCLES);
      past_fifo[1] = 1'b0;
      link_up[1] <= 1'b1;
      settle(1);
      for (int slot = 114; slot <= 117; slot++)
        normal_slot(slot, 12);
      settle(300);
      check(ahead_at_drop && errors == errors_before && all_delivered() && seeds_settled()
            && lost_at_close[112] == 4'b0010 && lost_at_close[113] == 4'b0010
            && lost_at_close[114] == 4'b0000 && mismatches[1] == mismatch_before[1]
            && cnt_events_incomplete == incomplete_before + 2,
            $sformatf("lock lost a slot ahead, words past the FIFO filed (lost %b %b %b)",
                      lost_at_close[112], lost_at_close[113], lost_at_close[114]));
    end

    // Link 1 loses lock in 118 while it is routing hits, with the rest of its abandoned
    // event still on its way from the FIFO. Every hit it sent before the loss is filed.
    begin
      int start;
      errors_before = errors;
      incomplete_before = cnt_events_incomplete;
      slot_start(118, start);
      link_gap[1] = 60;
      for (int k = 0; k < NUM_LINKS; k++)
        push_event(k, 118, 12, start + skew[k], EXPECT_DELIVER, k == 1 ? 10 : -1);
      push_seed(118, start + 10);
      while (!(dut.link_mode[1] == 3'b010 && link_queue[1].size() >= 6))
        @(posedge clk);
      past_fifo[1] = 1'b1;
      link_up[1] <= 1'b0;
      settle(SLOT_CYCLES);
      link_gap[1] = 20;
      slot_start(119, start);
      for (int k = 0; k < NUM_LINKS; k++)
        if (k != 1)
          push_event(k, 119, 12, start + skew[k], EXPECT_DELIVER);
      push_seed(119, start + 10);
      settle(SLOT_CYCLES);
      past_fifo[1] = 1'b0;
      link_up[1] <= 1'b1;
      settle(1);
      for (int slot = 120; slot <= 122; slot++)
        normal_slot(slot, 12);
      settle(300);
      check(errors == errors_before && all_delivered() && seeds_settled()
            && lost_at_close[118] == 4'b0010 && lost_at_close[119] == 4'b0010
            && lost_at_close[120] == 4'b0000 && cnt_events_incomplete == incomplete_before + 2,
            $sformatf("lock lost while routing, hits in flight filed (lost %b %b %b)",
                      lost_at_close[118], lost_at_close[119], lost_at_close[120]));
    end

    // Two links, twelve hits each for layer 5 and back to back, into an empty buffer that
    // is popped every cycle: the layer takes both links every cycle, so the 24 hits enter in
    // twelve cycles, where one hit a cycle would take 24. Eight hits for layer 0 go first,
    // so the event is open and the links stream when the burst starts.
    for (int slot = 123; slot <= 124; slot++)
      normal_slot(slot, 12);
    settle(200);
    begin
      int start;
      errors_before = errors;
      ready_stall = 0;
      foreach (link_gap[k])
        link_gap[k] = 0;
      burst_clear();
      watched_layer = 5;
      slot_start(125, start);
      forced_layer = 5;
      prefix_hits = 8;
      for (int k = 0; k < 2; k++)
        push_event(k, 125, 8 + 12, start, EXPECT_DELIVER);
      forced_layer = -1;
      prefix_hits = 0;
      for (int k = 2; k < NUM_LINKS; k++)
        push_event(k, 125, 0, start, EXPECT_DELIVER);
      push_seed(125, start + 10);
      settle(SLOT_CYCLES);
      settle(200);
      watched_layer = -1;
      check(errors == errors_before && all_delivered() && seeds_settled() && burst_hits == 24
            && burst_most == 2 && burst_last - burst_first + 1 <= 13,
            $sformatf("two links back to back into one layer take two hits a cycle (24 hits in %0d cycles, %0d of them in pairs)",
                      burst_last - burst_first + 1, burst_pairs));
    end

    // Four links, 40 hits each for layer 5, back to back over three events. The layer is
    // held for 60 cycles at the start of each event, so its buffer fills, and then drains at
    // one word a cycle. Order of each link, markers behind every hit of their event and
    // ahead of every later hit are checked by the monitors.
    begin
      int start;
      int drain_words, drain_cycles;
      errors_before = errors;
      drain_words = 0;
      drain_cycles = 0;
      for (int slot = 126; slot <= 128; slot++) begin
        burst_clear();
        watched_layer = 5;
        layer_blocked[5] = 1'b1;
        slot_start(slot, start);
        forced_layer = 5;
        for (int k = 0; k < NUM_LINKS; k++)
          push_event(k, slot, 40, start, EXPECT_DELIVER);
        forced_layer = -1;
        push_seed(slot, start + 10);
        settle(60);
        burst_clear();
        layer_blocked[5] = 1'b0;
        settle(3 * SLOT_CYCLES);
        drain_words += out_words;
        drain_cycles += out_last - out_first + 1;
      end
      watched_layer = -1;
      settle(300);
      check(errors == errors_before && all_delivered() && seeds_settled()
            && drain_words >= 3 * 140 && drain_cycles <= drain_words + 6,
            $sformatf("four links back to back into one held layer: order, markers and one word a cycle out (%0d words in %0d cycles)",
                      drain_words, drain_cycles));
    end

    // The same traffic with the layer popped at random, 60 % of cycles, and the seeds late.
    begin
      int start;
      errors_before = errors;
      ready_stall = 40;
      for (int slot = 129; slot <= 134; slot++) begin
        slot_start(slot, start);
        forced_layer = 5;
        for (int k = 0; k < NUM_LINKS; k++)
          push_event(k, slot, 20 + int'($urandom % 12), start + k, EXPECT_DELIVER);
        forced_layer = -1;
        push_seed(slot, start + 30);
        settle(SLOT_CYCLES + 40);
      end
      settle(600);
      ready_stall = 20;
      foreach (link_gap[k])
        link_gap[k] = 20;
      check(errors == errors_before && all_delivered() && seeds_settled(),
            "four links into one layer popped at random");
    end

    // One link into the held layer 5, so the buffer fills a word at a time and the credit
    // stops the link at exactly 16 words, with no marker due for the layer.
    begin
      int start;
      bit filled_ok;
      errors_before = errors;
      ready_stall = 0;
      foreach (link_gap[k])
        link_gap[k] = 0;
      settle(200);
      credit_clear(5);
      layer_blocked[5] = 1'b1;
      slot_start(135, start);
      forced_layer = 5;
      push_event(0, 135, 40, start, EXPECT_DELIVER);
      forced_layer = -1;
      for (int k = 1; k < NUM_LINKS; k++)
        push_event(k, 135, 0, start, EXPECT_DELIVER);
      push_seed(135, start + 10);
      settle(SLOT_CYCLES);
      filled_ok = buffer_most[5] == BUFFER_WORDS && buffer_words[5] == BUFFER_WORDS
                  && credit_stopped >= 40 && credit_held_by_marker == 0 && link_stopped[0] >= 40;
      layer_blocked[5] = 1'b0;
      settle(SLOT_CYCLES + 100);
      credit_layer = -1;
      check(filled_ok && errors == errors_before && all_delivered() && seeds_settled(),
            $sformatf("credit fill: one link into a held layer stops at 16 words (most %0d, credit stop %0d cycles, marker hold %0d, link 0 stopped %0d)",
                      buffer_most[5], credit_stopped, credit_held_by_marker, link_stopped[0]));
    end

    // Four links into layer 5 popped in a quarter of the cycles, so the buffer sits at its
    // credit for three events, the pops free one place at a time while up to four links ask,
    // and each marker of 136 to 138 waits for a place as well.
    begin
      int start;
      bit every_link_stopped;
      errors_before = errors;
      ready_stall = 75;
      credit_clear(5);
      for (int slot = 136; slot <= 138; slot++) begin
        slot_start(slot, start);
        forced_layer = 5;
        for (int k = 0; k < NUM_LINKS; k++)
          push_event(k, slot, 48, start, EXPECT_DELIVER);
        forced_layer = -1;
        push_seed(slot, start + 20);
        settle(SLOT_CYCLES);
      end
      settle(3000);
      every_link_stopped = 1'b1;
      foreach (link_stopped[k])
        every_link_stopped &= link_stopped[k] >= 100;
      credit_layer = -1;
      ready_stall = 20;
      foreach (link_gap[k])
        link_gap[k] = 20;
      check(errors == errors_before && all_delivered() && seeds_settled()
            && buffer_most[5] == BUFFER_WORDS && credit_stopped >= 500 && credit_one_place >= 50
            && every_link_stopped,
            $sformatf("credit fill: four links into a layer popped in 25 %% of cycles (most %0d words, credit stop %0d cycles, one place for two or more links %0d, links stopped %0d %0d %0d %0d)",
                      buffer_most[5], credit_stopped, credit_one_place, link_stopped[0],
                      link_stopped[1], link_stopped[2], link_stopped[3]));
    end

    check(errors == 0, $sformatf("monitors (%0d violations)", errors));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #4ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
