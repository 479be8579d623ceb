// Hit router miter: the present router and a reference revision on the same inputs, every output compared every cycle.
`ifndef FORMAL
`timescale 1ns/1ps
module tb_router_equiv;
  import jroi_pkg::*;

  localparam int PHASE_CYCLES = 20000;
  localparam int DRAIN_CYCLES = 24;        // the router's quiet count before a link drops
  localparam int LINK_TIMEOUT = 160;
  localparam int BUFFER_DEPTH = 16;

  longint cycles_to_run = 1000000;
  int     seed = 1;
  int     mismatch_limit = 10;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // SHARED INPUTS
  logic                   rst = 1'b1;
  logic                   run = 1'b0;
  global_word_t           in_word  [NUM_LINKS] = '{default: '0};
  logic                   in_valid [NUM_LINKS] = '{default: 1'b0};
  logic [NUM_LINKS-1:0]   link_up = '0;
  logic                   out_ready [NUM_LAYERS] = '{default: 1'b0};
  logic [NUM_LINKS-1:0]   layer_link_mask [NUM_LAYERS];
  logic [NUM_LAYERS-1:0]  layer_filed = '0;
  logic [EVENT_BITS-1:0]  layer_filed_event [NUM_LAYERS] = '{default: '0};
  logic [NUM_LAYERS-1:0]  scrub_busy = '0;
  logic                   slot_valid = 1'b0;
  logic [EVENT_BITS-1:0]  slot_event = '0;
  logic                   seed_link_up = 1'b1;
  logic [NUM_COLUMNS-1:0] column_reading = '0;

  // REFERENCE OUTPUTS
  logic                   ref_in_ready [NUM_LINKS];
  logic                   ref_accept;
  layer_word_t            ref_out_word  [NUM_LAYERS];
  logic                   ref_out_valid [NUM_LAYERS];
  logic [NUM_LAYERS-1:0]  ref_full_scrub;
  logic [NUM_COLUMNS-1:0] ref_col_live;
  logic [EVENT_BITS-1:0]  ref_col_event [NUM_COLUMNS];
  logic [NUM_LAYERS-1:0]  ref_col_layer_ready [NUM_COLUMNS];
  logic [NUM_LINKS-1:0]   ref_col_lost [NUM_COLUMNS];
  logic [EVENT_BITS-1:0]  ref_filing_event;
  logic                   ref_filing_active;
  logic [31:0]            ref_cnt_events, ref_cnt_events_incomplete, ref_cnt_events_dropped;
  logic [NUM_LINKS-1:0]   ref_event_mismatch;

  // PRESENT OUTPUTS
  logic                   dut_in_ready [NUM_LINKS];
  logic                   dut_accept;
  layer_word_t            dut_out_word  [NUM_LAYERS];
  logic                   dut_out_valid [NUM_LAYERS];
  logic [NUM_LAYERS-1:0]  dut_full_scrub;
  logic [NUM_COLUMNS-1:0] dut_col_live;
  logic [EVENT_BITS-1:0]  dut_col_event [NUM_COLUMNS];
  logic [NUM_LAYERS-1:0]  dut_col_layer_ready [NUM_COLUMNS];
  logic [NUM_LINKS-1:0]   dut_col_lost [NUM_COLUMNS];
  logic [EVENT_BITS-1:0]  dut_filing_event;
  logic                   dut_filing_active;
  logic [31:0]            dut_cnt_events, dut_cnt_events_incomplete, dut_cnt_events_dropped;
  logic [NUM_LINKS-1:0]   dut_event_mismatch;

  hit_router_ref reference (
    .clk, .rst, .run, .in_word, .in_valid, .in_ready(ref_in_ready), .link_up,
    .accept(ref_accept), .out_word(ref_out_word), .out_valid(ref_out_valid), .out_ready,
    .layer_link_mask, .layer_filed, .layer_filed_event, .scrub_busy,
    .full_scrub(ref_full_scrub), .slot_valid, .slot_event, .seed_link_up, .column_reading,
    .col_live(ref_col_live), .col_event(ref_col_event), .col_layer_ready(ref_col_layer_ready),
    .col_lost(ref_col_lost), .filing_event(ref_filing_event),
    .filing_active(ref_filing_active), .cnt_events(ref_cnt_events),
    .cnt_events_incomplete(ref_cnt_events_incomplete),
    .cnt_events_dropped(ref_cnt_events_dropped), .event_mismatch(ref_event_mismatch)
  );

  hit_router dut (
    .clk, .rst, .run, .in_word, .in_valid, .in_ready(dut_in_ready), .link_up,
    .accept(dut_accept), .out_word(dut_out_word), .out_valid(dut_out_valid), .out_ready,
    .layer_link_mask, .layer_filed, .layer_filed_event, .scrub_busy,
    .full_scrub(dut_full_scrub), .slot_valid, .slot_event, .seed_link_up, .column_reading,
    .col_live(dut_col_live), .col_event(dut_col_event), .col_layer_ready(dut_col_layer_ready),
    .col_lost(dut_col_lost), .filing_event(dut_filing_event),
    .filing_active(dut_filing_active), .cnt_events(dut_cnt_events),
    .cnt_events_incomplete(dut_cnt_events_incomplete),
    .cnt_events_dropped(dut_cnt_events_dropped), .event_mismatch(dut_event_mismatch)
  );

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic bit chance(input int per_million);
    return ($urandom % 1000000) < per_million;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // TRAFFIC PROFILE
  // A new profile is drawn every PHASE_CYCLES, so that one run sweeps calm, congested,
  // noisy and unstable traffic.
  typedef struct {
    int gap;            // % of cycles in which a ready link word waits
    int hits_max;
    int hot_layer;      // -1, or the layer that takes most hits
    int skip;           // per million events: header ahead, behind, repeated
    int behind;
    int repeat_number;
    int bad_end;
    int no_end;
    int bad_layer;      // per million hits
    int silence;        // per million words: the link stops sending for a while
    int down;           // per million cycles and link
    int all_down;       // per million cycles, every link at once
    int late_word;      // % of drops that send one word as the quiet count runs out
    int mute_link;      // -1, or a link that stays up and sends nothing in this phase
    int cold_layer;     // -1, or a layer that takes no hits and is held off for long
    int stall;          // % of cycles with out_ready low
    int block;          // per million cycles and layer: out_ready low for a long time
    int reset_rate;     // per million cycles
    int run_low;        // per million cycles
    int seed_down;      // per million cycles
    int slot_period;
    int reading;        // per million cycles and column
    int resync;         // %, every link moves to a new number at the phase start
  } profile_t;

  profile_t profile;
  int       phase = 0;

  function automatic profile_t draw_profile();
    profile_t p;
    p.gap           = pick(0, 3) == 0 ? 0 : pick(5, 70);
    p.hits_max      = pick(0, 4) == 0 ? 3 : pick(10, 60);
    p.hot_layer     = pick(0, 3) == 0 ? pick(0, NUM_LAYERS - 1) : -1;
    p.skip          = pick(0, 2) == 0 ? 0 : pick(2000, 40000);
    p.behind        = pick(0, 2) == 0 ? 0 : pick(2000, 40000);
    p.repeat_number = pick(0, 2) == 0 ? 0 : pick(2000, 30000);
    p.bad_end       = pick(0, 2) == 0 ? 0 : pick(5000, 80000);
    p.no_end        = pick(0, 2) == 0 ? 0 : pick(5000, 60000);
    p.bad_layer     = pick(0, 2) == 0 ? 0 : pick(1000, 20000);
    p.silence       = pick(0, 2) == 0 ? 0 : pick(200, 3000);
    p.down          = pick(0, 2) == 0 ? 0 : pick(20, 300);
    p.all_down      = pick(0, 2) == 0 ? 0 : pick(10, 100);
    p.late_word     = pick(0, 1) == 0 ? 0 : pick(20, 100);
    p.mute_link     = pick(0, 5) == 0 ? pick(0, NUM_LINKS - 1) : -1;
    p.cold_layer    = pick(0, 4) == 0 ? pick(0, NUM_LAYERS - 1) : -1;
    p.stall         = pick(0, 3) == 0 ? 0 : pick(10, 90);
    p.block         = pick(0, 2) == 0 ? 0 : pick(50, 500);
    p.reset_rate    = pick(0, 2) == 0 ? 0 : pick(5, 200);
    p.run_low       = pick(0, 3) == 0 ? pick(5, 40) : 0;
    p.seed_down     = pick(0, 3) == 0 ? pick(10, 100) : 0;
    p.slot_period   = pick(0, 3) == 0 ? pick(150, 400) : pick(30, 120);
    p.reading       = pick(1000, 50000);
    p.resync        = 25;
    return p;
  endfunction

  // LAYER MASKS
  task automatic draw_masks();
    for (int l = 0; l < NUM_LAYERS; l++)
      if (pick(0, 2) == 0)
        layer_link_mask[l] = '1;
      else
        do layer_link_mask[l] = NUM_LINKS'($urandom);
        while (layer_link_mask[l] == '0);
  endtask

  // LINK DRIVERS
  // A new event reaches the pins of every up link once a slot, and each link queues its
  // words as its FIFO would. The profile bends the numbering, the ends and the timing.
  localparam int RING = 2048;

  global_word_t link_ring [NUM_LINKS][RING];
  int  ring_head [NUM_LINKS];
  int  ring_tail [NUM_LINKS];
  int  silent_left [NUM_LINKS];
  int  down_left   [NUM_LINKS];
  int  drain_left  [NUM_LINKS];   // cycles after link_up falls in which words still come
  bit  late_armed  [NUM_LINKS];   // one more word when the quiet count runs out
  bit  flushed     [NUM_LINKS];
  logic [EVENT_BITS-1:0] pins_number = 12'd100;
  int  slot_left = 0;

  function automatic int queued(input int link);
    return ring_tail[link] - ring_head[link];
  endfunction

  task automatic queue_word(input int link, input global_word_t word);
    link_ring[link][ring_tail[link] % RING] = word;
    ring_tail[link]++;
  endtask

  function automatic global_word_t control_word(input link_kind_t kind,
                                                input logic [EVENT_BITS-1:0] number);
    global_word_t word;
    word = '0;
    word.kind = kind;
    word.event_number = number;
    return word;
  endfunction

  task automatic push_event(input int link);
    global_word_t word;
    logic [EVENT_BITS-1:0] number;
    int hits, end_kind;

    number = pins_number;
    if (chance(profile.skip))
      number = number + EVENT_BITS'(pick(1, 5));
    else if (chance(profile.behind))
      number = number - EVENT_BITS'(pick(1, 4));
    else if (chance(profile.repeat_number))
      number = number - 1'b1;
    queue_word(link, control_word(LK_HEADER, number));

    hits = pick(0, profile.hits_max);
    for (int h = 0; h < hits; h++) begin
      word = '0;
      word.kind = LK_HIT;
      word.event_number = number;
      if (chance(profile.bad_layer))
        word.layer = 3'(pick(NUM_LAYERS, 7));
      else if (profile.hot_layer >= 0 && profile.hot_layer != profile.cold_layer
               && pick(0, 3) != 0)
        word.layer = 3'(profile.hot_layer);
      else
        do word.layer = 3'(pick(0, NUM_LAYERS - 1));
        while (int'(word.layer) == profile.cold_layer);
      word.bin = 9'($urandom);
      word.phi = 18'($urandom);
      word.z   = 13'($urandom);
      word.r   = 14'($urandom);
      queue_word(link, word);
    end

    end_kind = chance(profile.no_end) ? 2 : chance(profile.bad_end) ? 1 : 0;
    if (end_kind == 0)
      queue_word(link, control_word(LK_TRAILER, number));
    else if (end_kind == 1)
      queue_word(link, control_word(LK_END_BAD, number));
  endtask

  task automatic skip_to_trailer(input int link);
    for (int i = ring_head[link]; i < ring_tail[link]; i++) begin
      if (link_ring[link][i % RING].kind == LK_HEADER)
        return;
      if (link_ring[link][i % RING].kind == LK_TRAILER) begin
        ring_head[link] = i;
        return;
      end
    end
  endtask

  bit all_down;

  always @(posedge clk) begin
    all_down = chance(profile.all_down);
    if (slot_left != 0) begin
      slot_left--;
    end else begin
      slot_left = pick(profile.slot_period / 2, profile.slot_period * 3 / 2);
      for (int k = 0; k < NUM_LINKS; k++)
        if (link_up[k] && k != profile.mute_link && queued(k) < RING - 100)
          push_event(k);
      pins_number++;
    end

    for (int k = 0; k < NUM_LINKS; k++) begin
      bit sending;

      if (in_valid[k] && ref_in_ready[k])
        ring_head[k]++;

      // link drops and relocks
      if (link_up[k]) begin
        if (chance(profile.down) || all_down) begin
          link_up[k]    <= 1'b0;
          down_left[k]  = pick(3 * DRAIN_CYCLES, 600);
          drain_left[k] = pick(0, 3) == 0 ? 0 : pick(1, 16);
          late_armed[k] = pick(0, 99) < profile.late_word;
          flushed[k]    = 1'b0;
        end
      end else if (down_left[k] != 0) begin
        down_left[k]--;
        if (drain_left[k] != 0)
          drain_left[k]--;
      end else begin
        link_up[k] <= 1'b1;
        flushed[k] = 1'b0;
      end

      // A word in the cycle that the drain count runs out, so that its head meets a
      // link that has just dropped.
      sending = 1'b0;
      if (!link_up[k] && down_left[k] != 0 && drain_left[k] == 0 && !flushed[k]) begin
        if (late_armed[k] && reference.quiet[k] == 5'(DRAIN_CYCLES - 2)
            && !reference.has_word[k] && !in_valid[k] && queued(k) != 0) begin
          sending = 1'b1;
          late_armed[k] = 1'b0;
          if (pick(0, 1) == 0)
            skip_to_trailer(k);
        end else if (!late_armed[k] || !reference.link_live[k]) begin
          ring_head[k] = ring_tail[k];
          flushed[k] = 1'b1;
        end
      end

      // A word as the link time-out runs out, so that a grant meets the time-out.
      if (silent_left[k] != 0 && reference.straggle_count == 8'(LINK_TIMEOUT - 3)
          && reference.pending[k] && !in_valid[k] && queued(k) != 0 && pick(0, 1) == 0)
        sending = 1'b1;

      if (silent_left[k] != 0)
        silent_left[k]--;
      else if (link_up[k] && chance(profile.silence))
        silent_left[k] = pick(50, 500);

      if (in_valid[k] && !ref_in_ready[k] && queued(k) != 0) begin
        in_word[k] <= link_ring[k][ring_head[k] % RING];
      end else if (queued(k) != 0 && !flushed[k]
                   && (sending || (link_up[k] || drain_left[k] != 0) && silent_left[k] == 0
                                  && pick(0, 99) >= profile.gap)) begin
        in_word[k]  <= link_ring[k][ring_head[k] % RING];
        in_valid[k] <= 1'b1;
      end else begin
        in_valid[k] <= 1'b0;
        in_word[k]  <= global_word_t'({$urandom, $urandom, $urandom});
      end
    end
  end

  // LAYER STORE MODELS
  // Markers are filed in their order after a few cycles, and a full scrub keeps
  // scrub_busy high for a while.
  int     file_event [NUM_LAYERS][64];   // ring of markers waiting to be filed
  longint file_due   [NUM_LAYERS][64];
  int     file_head  [NUM_LAYERS];
  int     file_tail  [NUM_LAYERS];
  int     scrub_left [NUM_LAYERS];
  int     scrub_wait [NUM_LAYERS];
  int     block_left [NUM_LAYERS];

  always @(posedge clk)
    for (int l = 0; l < NUM_LAYERS; l++) begin
      layer_filed[l] <= 1'b0;

      if (ref_out_valid[l] && out_ready[l] && ref_out_word[l].marker) begin
        longint due;
        due = cycle + longint'(pick(3, 20));
        if (file_head[l] != file_tail[l] && due <= file_due[l][(file_tail[l] - 1) % 64])
          due = file_due[l][(file_tail[l] - 1) % 64] + 1;
        file_event[l][file_tail[l] % 64] = int'(ref_out_word[l].event_number);
        file_due[l][file_tail[l] % 64] = due;
        file_tail[l]++;
      end
      if (rst) begin
        file_head[l] = file_tail[l];
      end else if (file_head[l] != file_tail[l] && file_due[l][file_head[l] % 64] <= cycle) begin
        layer_filed[l]       <= 1'b1;
        layer_filed_event[l] <= EVENT_BITS'(file_event[l][file_head[l] % 64]);
        file_head[l]++;
      end

      if (ref_full_scrub[l]) begin
        scrub_wait[l] = pick(0, 3);
        scrub_left[l] = pick(1, 300);
      end else if (scrub_wait[l] != 0) begin
        scrub_wait[l]--;
      end else if (scrub_left[l] != 0) begin
        scrub_left[l]--;
      end
      scrub_busy[l] <= scrub_wait[l] == 0 && scrub_left[l] != 0;

      if (cycle % PHASE_CYCLES == 1 && l == profile.cold_layer)
        block_left[l] = pick(2000, 8000);
      else if (block_left[l] != 0)
        block_left[l]--;
      else if (chance(profile.block))
        block_left[l] = pick(20, 400);
      out_ready[l] <= block_left[l] == 0 && pick(0, 99) >= profile.stall;

    end

  // QUERY SIDE MODEL
  int slot_wait = 0;
  int read_left [NUM_COLUMNS];
  int seed_down_left = 0;

  always @(posedge clk) begin
    slot_valid <= 1'b0;
    if (slot_wait != 0) begin
      slot_wait--;
    end else begin
      slot_wait = pick(profile.slot_period / 2, profile.slot_period * 2);
      slot_valid <= 1'b1;
      if (pick(0, 19) == 0)
        slot_event <= EVENT_BITS'($urandom);
      else
        slot_event <= ref_filing_event + EVENT_BITS'(pick(1, 5));
    end

    if (seed_down_left != 0) begin
      seed_down_left--;
      seed_link_up <= seed_down_left == 0;
    end else if (chance(profile.seed_down)) begin
      seed_down_left = pick(10, 1000);
      seed_link_up <= 1'b0;
    end

    for (int c = 0; c < NUM_COLUMNS; c++) begin
      if (read_left[c] != 0)
        read_left[c]--;
      else if (chance(profile.reading) && (ref_col_live[c] || pick(0, 9) == 0))
        read_left[c] = pick(2, 60);
      column_reading[c] <= read_left[c] != 0;
    end
  end

  // RESETS, RUN AND PHASES
  int     reset_left = 4;
  longint resets = 0;
  longint opened = 0;
  int run_left = 0;
  int run_wait = 0;
  bit pause_at_prime = 1'b0;

  always @(posedge clk) begin
    if (cycle % PHASE_CYCLES == 0) begin
      profile = draw_profile();
      draw_masks();
      phase++;
      if (phase > 1 && pick(0, 99) < profile.resync) begin
        pins_number = pick(0, 1) == 0 ? EVENT_BITS'($urandom) : EVENT_BITS'(4096 - pick(1, 40));
      end
    end

    if (reset_left != 0)
      reset_left--;
    else if (chance(profile.reset_rate)) begin
      reset_left = pick(0, 1) == 0 ? 1 : pick(2, 6);
      resets++;
      // Some resets are followed by a run pause, and some by a pause right after the
      // first priming, which drops the header that primed the sequencer, so that the next
      // header has to jump.
      if (pick(0, 2) == 0)
        run_wait = reset_left + pick(5, 300);
      else
        pause_at_prime = pick(0, 1) == 0;
    end
    if (pause_at_prime && reference.priming && !rst) begin
      pause_at_prime = 1'b0;
      run_left = pick(20, 400);
    end
    rst <= reset_left != 0;

    if (run_wait != 0) begin
      run_wait--;
      if (run_wait == 0)
        run_left = pick(20, 400);
    end
    if (run_left != 0)
      run_left--;
    else if (chance(profile.run_low))
      run_left = pick(20, 2000);
    run <= run_left == 0 && cycle > 8;
  end

  // OUTPUT COMPARE
  // Outputs are compared between the edges, when both routers have settled.
  longint compared_ports = 0;
  longint compared_bits = 0;
  int     mismatches = 0;
  int     port_count, bit_count;

  task automatic mismatch(input string name, input logic [127:0] expected,
                          input logic [127:0] actual);
    mismatches++;
    if (mismatches <= mismatch_limit)
      $display("MISMATCH cycle %0d %s reference %h present %h", cycle, name, expected, actual);
  endtask

  always @(negedge clk) begin
    port_count = 0;
    bit_count = 0;

    for (int k = 0; k < NUM_LINKS; k++) begin
      if (ref_in_ready[k] !== dut_in_ready[k])
        mismatch($sformatf("in_ready[%0d]", k), 128'(ref_in_ready[k]), 128'(dut_in_ready[k]));
      port_count++;
      bit_count++;
    end

    if (ref_accept !== dut_accept)
      mismatch("accept", 128'(ref_accept), 128'(dut_accept));
    port_count++;
    bit_count++;

    for (int l = 0; l < NUM_LAYERS; l++) begin
      if (ref_out_word[l] !== dut_out_word[l])
        mismatch($sformatf("out_word[%0d]", l), 128'(ref_out_word[l]), 128'(dut_out_word[l]));
      if (ref_out_valid[l] !== dut_out_valid[l])
        mismatch($sformatf("out_valid[%0d]", l), 128'(ref_out_valid[l]), 128'(dut_out_valid[l]));
      port_count += 2;
      bit_count += $bits(layer_word_t) + 1;
    end

    if (ref_full_scrub !== dut_full_scrub)
      mismatch("full_scrub", 128'(ref_full_scrub), 128'(dut_full_scrub));
    if (ref_col_live !== dut_col_live)
      mismatch("col_live", 128'(ref_col_live), 128'(dut_col_live));
    port_count += 2;
    bit_count += NUM_LAYERS + NUM_COLUMNS;

    for (int c = 0; c < NUM_COLUMNS; c++) begin
      if (ref_col_event[c] !== dut_col_event[c])
        mismatch($sformatf("col_event[%0d]", c), 128'(ref_col_event[c]), 128'(dut_col_event[c]));
      if (ref_col_layer_ready[c] !== dut_col_layer_ready[c])
        mismatch($sformatf("col_layer_ready[%0d]", c), 128'(ref_col_layer_ready[c]),
                 128'(dut_col_layer_ready[c]));
      if (ref_col_lost[c] !== dut_col_lost[c])
        mismatch($sformatf("col_lost[%0d]", c), 128'(ref_col_lost[c]), 128'(dut_col_lost[c]));
      port_count += 3;
      bit_count += EVENT_BITS + NUM_LAYERS + NUM_LINKS;
    end

    if (ref_filing_event !== dut_filing_event)
      mismatch("filing_event", 128'(ref_filing_event), 128'(dut_filing_event));
    if (ref_filing_active !== dut_filing_active)
      mismatch("filing_active", 128'(ref_filing_active), 128'(dut_filing_active));
    if (ref_cnt_events !== dut_cnt_events)
      mismatch("cnt_events", 128'(ref_cnt_events), 128'(dut_cnt_events));
    if (ref_cnt_events_incomplete !== dut_cnt_events_incomplete)
      mismatch("cnt_events_incomplete", 128'(ref_cnt_events_incomplete),
               128'(dut_cnt_events_incomplete));
    if (ref_cnt_events_dropped !== dut_cnt_events_dropped)
      mismatch("cnt_events_dropped", 128'(ref_cnt_events_dropped), 128'(dut_cnt_events_dropped));
    if (ref_event_mismatch !== dut_event_mismatch)
      mismatch("event_mismatch", 128'(ref_event_mismatch), 128'(dut_event_mismatch));
    port_count += 6;
    bit_count += EVENT_BITS + 1 + 96 + NUM_LINKS;

    compared_ports += longint'(port_count);
    compared_bits  += longint'(bit_count);
  end

  // CORNER COVERAGE
  // Counted on the present router, every cycle outside reset unless the name says reset.
  typedef enum int {
    COVER_ENTER_PASS,        // take moves WAIT to LINK_PASS, gate rises with the head load
    COVER_ENTER_DISCARD,
    COVER_TAKE_TIMEOUT,      // take and time-out in one cycle
    COVER_PASS_TRAILER,
    COVER_PASS_END_BAD,
    COVER_PASS_HEADER,       // a header ends LINK_PASS
    COVER_PASS_TIMEOUT,
    COVER_TIMEOUT_GRANT,     // a hit is granted in the time-out cycle
    COVER_GATE_FALL_HELD,    // gate falls while the head stays
    COVER_PASS_DROP,         // link_live falls in LINK_PASS
    COVER_DROPPED_HEAD,      // a word at the head of a link that has just dropped in LINK_PASS
    COVER_DROPPED_TRAILER,
    COVER_DROPPED_GRANT,
    COVER_RESET_PASS,        // reset while a link is in LINK_PASS
    COVER_RESET_SPARE,
    COVER_RESET_INPUT,       // reset with a word offered
    COVER_SHORT_RESET_SPARE, // one-cycle reset that finds the input buffer full and held
    COVER_EMPTY_FLAGS,       // head flags set on an empty head
    COVER_SPARE_POP,         // full input buffer popped
    COVER_BAD_HIT,
    COVER_MUTE_TIMEOUT,      // time-out of a link that sent nothing in the event
    COVER_BACK_TO_BACK,      // header at the head in the cycle after a trailer pop
    COVER_JOIN_OPEN,
    COVER_EARLY_RELEASE,
    COVER_DUE_RELEASE,
    COVER_LAG_TWO_TO_ONE,
    COVER_LAG_THREE,
    COVER_BUFFER_FULL,       // held at the depth
    COVER_FREE_ONLY,         // free but not free_pair
    COVER_PAIR_LOAD_EDGE,    // pair loaded with one place to spare
    COVER_STORED_READ_ARRIVE,// a read and two arrivals in one cycle
    COVER_GAP_JUMP,          // a jump that only the link gap allows
    COVER_PRIME_DROPPED,     // the header that primed the sequencer is dropped
    COVER_MISMATCH,
    COVER_DROP,
    COVER_FULL_SCRUB,
    COVER_MARKER_LATE,
    COVER_EVENT_WRAP,
    COVER_COUNT
  } cover_t;

  longint covered [COVER_COUNT];
  string  cover_name [COVER_COUNT];
  bit     unreachable [COVER_COUNT];   // shown not to occur, counted but not required

  initial begin
    cover_name[COVER_ENTER_PASS]         = "enter_pass";
    cover_name[COVER_ENTER_DISCARD]      = "enter_discard";
    cover_name[COVER_TAKE_TIMEOUT]       = "take_with_timeout";
    unreachable[COVER_TAKE_TIMEOUT]      = 1'b1;
    cover_name[COVER_PASS_TRAILER]       = "pass_trailer";
    cover_name[COVER_PASS_END_BAD]       = "pass_end_bad";
    cover_name[COVER_PASS_HEADER]        = "pass_header";
    cover_name[COVER_PASS_TIMEOUT]       = "pass_timeout";
    cover_name[COVER_TIMEOUT_GRANT]      = "timeout_with_grant";
    cover_name[COVER_GATE_FALL_HELD]     = "gate_fall_head_held";
    cover_name[COVER_PASS_DROP]          = "pass_link_drop";
    cover_name[COVER_DROPPED_HEAD]       = "dropped_link_head_in_pass";
    cover_name[COVER_DROPPED_TRAILER]    = "dropped_link_trailer_in_pass";
    cover_name[COVER_DROPPED_GRANT]      = "dropped_link_hit_granted";
    cover_name[COVER_RESET_PASS]         = "reset_in_pass";
    cover_name[COVER_RESET_SPARE]        = "reset_with_spare";
    cover_name[COVER_RESET_INPUT]        = "reset_with_word_offered";
    cover_name[COVER_EMPTY_FLAGS]        = "flags_on_empty_head";
    cover_name[COVER_SPARE_POP]          = "full_input_popped";
    cover_name[COVER_BAD_HIT]            = "bad_hit_in_pass";
    cover_name[COVER_MUTE_TIMEOUT]       = "timeout_of_silent_link";
    cover_name[COVER_BACK_TO_BACK]       = "header_after_trailer_pop";
    cover_name[COVER_JOIN_OPEN]          = "join_in_open_cycle";
    cover_name[COVER_EARLY_RELEASE]      = "marker_at_trailer_pop";
    cover_name[COVER_DUE_RELEASE]        = "marker_from_due";
    cover_name[COVER_LAG_TWO_TO_ONE]     = "marker_lag_2_to_1";
    cover_name[COVER_LAG_THREE]          = "marker_lag_3";
    cover_name[COVER_BUFFER_FULL]        = "output_buffer_full";
    cover_name[COVER_FREE_ONLY]          = "free_without_pair";
    cover_name[COVER_PAIR_LOAD_EDGE]     = "pair_load_last_places";
    cover_name[COVER_STORED_READ_ARRIVE] = "read_with_two_arrivals";
    cover_name[COVER_MISMATCH]           = "event_mismatch";
    cover_name[COVER_GAP_JUMP]           = "jump_after_link_gap";
    cover_name[COVER_PRIME_DROPPED]      = "primed_header_dropped";
    cover_name[COVER_SHORT_RESET_SPARE]  = "short_reset_full_input";
    cover_name[COVER_DROP]               = "header_dropped";
    cover_name[COVER_FULL_SCRUB]         = "full_scrub";
    cover_name[COVER_MARKER_LATE]        = "marker_timeout";
    cover_name[COVER_EVENT_WRAP]         = "event_number_wrap";
  end

  function automatic void count(input cover_t point, input bit hit);
    if (hit)
      covered[point]++;
  endfunction

  bit sent_in_event [NUM_LINKS];

  for (genvar k = 0; k < NUM_LINKS; k++) begin : g_link_cover
    logic trailer_popped = 1'b0;
    logic spare_in_reset = 1'b0;      // spare held through a reset cycle that followed none
    logic reset_before = 1'b0;

    always @(posedge clk) begin
      logic pass_mode, pass_after, pops;
      pass_mode  = dut.link_mode[k] == 3'b010;
      pass_after = dut.mode_next[k] == 3'b010;
      pops       = dut.g_input[k].buffer.load_head;

      if (rst) begin
        count(COVER_RESET_PASS, pass_mode);
        count(COVER_RESET_SPARE, dut.g_input[k].buffer.spare_valid);
        count(COVER_RESET_INPUT, in_valid[k] && !dut.g_input[k].buffer.spare_valid);
      end else begin
        count(COVER_ENTER_PASS, !pass_mode && pass_after && dut.take[k]);
        count(COVER_ENTER_DISCARD, dut.link_mode[k] == 3'b001 && dut.mode_next[k] == 3'b100);
        count(COVER_TAKE_TIMEOUT, dut.take[k] && dut.take_join[k] && dut.timeout_now[k]);
        count(COVER_PASS_TRAILER, pass_mode && dut.link_live[k] && dut.head_flags[k].trailer);
        count(COVER_PASS_END_BAD, pass_mode && dut.link_live[k] && dut.head_flags[k].end_bad);
        count(COVER_PASS_HEADER, pass_mode && dut.link_live[k] && dut.head_flags[k].header);
        count(COVER_PASS_TIMEOUT, pass_mode && dut.timeout_now[k]);
        count(COVER_TIMEOUT_GRANT, dut.timeout_now[k] && dut.granted[k]);
        count(COVER_GATE_FALL_HELD, pass_mode && !pass_after && !pops);
        count(COVER_PASS_DROP, pass_mode && dut.link_live[k] && !dut.live_next[k]);
        count(COVER_DROPPED_HEAD, pass_mode && !dut.link_live[k] && dut.head_valid[k]);
        count(COVER_DROPPED_TRAILER, pass_mode && !dut.link_live[k]
                                     && dut.head_flags[k].trailer);
        count(COVER_DROPPED_GRANT, !dut.link_live[k] && dut.granted[k]);
        count(COVER_EMPTY_FLAGS, !dut.head_valid[k] && dut.head_flags[k] != '0);
        count(COVER_SPARE_POP, dut.g_input[k].buffer.spare_valid && dut.head_pop[k]);
        count(COVER_BAD_HIT, pass_mode && dut.head_flags[k].bad_hit);
        count(COVER_MUTE_TIMEOUT, dut.timeout_now[k] && !sent_in_event[k]);
        count(COVER_BACK_TO_BACK, trailer_popped && dut.head_flags[k].header);
        count(COVER_JOIN_OPEN, dut.join_open[k]);
        count(COVER_MISMATCH, dut_event_mismatch[k]);
        count(COVER_DROP, dut.drop_now[k]);
      end

      count(COVER_SHORT_RESET_SPARE, !rst && spare_in_reset);
      trailer_popped <= !rst && pass_mode && dut.head_flags[k].trailer && dut.head_pop[k];
      spare_in_reset <= rst && !reset_before && dut.g_input[k].buffer.spare_valid && !pops;
      reset_before   <= rst;
      if (dut.open_event)
        sent_in_event[k] = 1'b0;
      else if (dut.has_word[k])
        sent_in_event[k] = 1'b1;
    end
  end

  for (genvar l = 0; l < NUM_LAYERS; l++) begin : g_layer_cover
    always @(posedge clk)
      if (!rst) begin
        count(COVER_EARLY_RELEASE, dut.release_now[l] && dut.load_marker[l]);
        count(COVER_DUE_RELEASE, dut.marker_due[l] && dut.load_marker[l]);
        count(COVER_LAG_TWO_TO_ONE, dut.marker_lag[l] == 3'd2 && dut.load_marker[l]
                                    && !dut.open_event);
        count(COVER_LAG_THREE, dut.marker_lag[l] == 3'd3);
        count(COVER_BUFFER_FULL, dut.g_output[l].buffer.held == BUFFER_DEPTH);
        count(COVER_FREE_ONLY, dut.g_output[l].buffer.free && !dut.g_output[l].buffer.free_pair);
        count(COVER_PAIR_LOAD_EDGE, dut.load_second[l]
                                    && dut.g_output[l].buffer.settled == BUFFER_DEPTH - 3);
        count(COVER_STORED_READ_ARRIVE, dut.g_output[l].buffer.read
                                        && dut.g_output[l].buffer.arriving_second);
      end
  end

  logic [EVENT_BITS-1:0] last_filing = '0;

  always @(posedge clk)
    if (!rst && dut.open_event)
      opened++;

  always @(posedge clk)
    if (!rst) begin
      count(COVER_FULL_SCRUB, dut_full_scrub[0]);
      count(COVER_GAP_JUMP, dut.jump_now && dut.link_gap && dut.candidate != dut.expect_next);
      count(COVER_PRIME_DROPPED, dut.have_event && !dut.filing_active && dut.drop_now != '0
                                 && dut.cnt_events == 0);
      count(COVER_MARKER_LATE, dut.marker_late && dut.seed_up);
      count(COVER_EVENT_WRAP, last_filing == '1 && dut_filing_event == '0);
      last_filing <= dut_filing_event;
    end

`ifdef TRACE
  always @(posedge clk)
    if (cycle % 500 == 0)
      $display("%0d: rst %b run %b accept %b state %0d filing %0d active %b up %b live %b modes %0d %0d %0d %0d heads %b/%0d/%b %b/%0d/%b %b/%0d/%b %b/%0d/%b col_live %b ready %b %b %b %b reading %b seed %b wc %b",
               cycle, rst, run, dut_accept, dut.sequence_state, dut_filing_event, dut_filing_active,
               link_up, dut.link_live, dut.link_mode[0], dut.link_mode[1], dut.link_mode[2],
               dut.link_mode[3], dut.head_valid[0], dut.head_event[0], dut.head_flags[0],
               dut.head_valid[1], dut.head_event[1], dut.head_flags[1], dut.head_valid[2],
               dut.head_event[2], dut.head_flags[2], dut.head_valid[3], dut.head_event[3],
               dut.head_flags[3], dut_col_live, dut_col_layer_ready[0], dut_col_layer_ready[1],
               dut_col_layer_ready[2], dut_col_layer_ready[3], column_reading, seed_link_up,
               dut.window_closed);
`ifdef TRACE
  always @(posedge clk)
    if (cycle % 500 == 0)
      $display("    queued %0d %0d %0d %0d valid %b%b%b%b ready %b%b%b%b silent %0d %0d %0d %0d pins %0d slot %0d mute %0d",
               queued(0), queued(1), queued(2), queued(3), in_valid[0], in_valid[1], in_valid[2],
               in_valid[3], ref_in_ready[0], ref_in_ready[1], ref_in_ready[2], ref_in_ready[3],
               silent_left[0], silent_left[1], silent_left[2], silent_left[3], pins_number,
               profile.slot_period, profile.mute_link);
`endif
`endif

  // RUN CONTROL
  initial begin
    void'($value$plusargs("cycles=%d", cycles_to_run));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mismatch_limit=%d", mismatch_limit));
    void'($urandom(seed));
    for (int k = 0; k < NUM_LINKS; k++) begin
      flushed[k] = 1'b1;
      down_left[k] = pick(0, 40);
    end
    profile = draw_profile();
    draw_masks();

    wait (cycle == cycles_to_run);
    @(negedge clk);
    finish_run();
  end

  task automatic finish_run();
    int uncovered;
    uncovered = 0;
    $display("REPORT cycles %0d, phases %0d, seed %0d", cycles_to_run, phase, seed);
    $display("REPORT outputs compared %0d port values, %0d bits (%0d ports, %0d bits a cycle)",
             compared_ports, compared_bits, port_count, bit_count);
    $display("REPORT events opened %0d, core resets %0d", opened, resets);
    for (int i = 0; i < COVER_COUNT; i++)
      if (unreachable[i]) begin
        $display("UNREACHED %-24s %0d", cover_name[i], covered[i]);
      end else begin
        $display("COVER %-28s %0d", cover_name[i], covered[i]);
        if (covered[i] == 0)
          uncovered++;
      end
    if (mismatches != 0)
      $display("FAIL router_equiv: %0d mismatches", mismatches);
    else if (uncovered != 0)
      $display("FAIL router_equiv: %0d corners not reached", uncovered);
    else
      $display("PASS router_equiv");
    $finish;
  endtask

endmodule

`else
// FORMAL MITER
// Every input is free, so the routers' simulation checks must be left out with SYNTHESIS.
// Registers without a reset must start equal in both routers, or out_word differs while
// out_valid is low.
module router_equiv_formal
  import jroi_pkg::*;
(
  input logic                                           clk,
  input logic                                           rst,
  input logic                                           run,
  input logic [NUM_LINKS-1:0][$bits(global_word_t)-1:0] in_word_bits,
  input logic [NUM_LINKS-1:0]                           in_valid_bits,
  input logic [NUM_LINKS-1:0]                           link_up,
  input logic [NUM_LAYERS-1:0]                          out_ready_bits,
  input logic [NUM_LAYERS-1:0][NUM_LINKS-1:0]           mask_bits,
  input logic [NUM_LAYERS-1:0]                          layer_filed,
  input logic [NUM_LAYERS-1:0][EVENT_BITS-1:0]          filed_event_bits,
  input logic [NUM_LAYERS-1:0]                          scrub_busy,
  input logic                                           slot_valid,
  input logic [EVENT_BITS-1:0]                          slot_event,
  input logic                                           seed_link_up,
  input logic [NUM_COLUMNS-1:0]                         column_reading
);

  global_word_t          in_word  [NUM_LINKS];
  logic                  in_valid [NUM_LINKS];
  logic                  out_ready [NUM_LAYERS];
  logic [NUM_LINKS-1:0]  layer_link_mask [NUM_LAYERS];
  logic [EVENT_BITS-1:0] layer_filed_event [NUM_LAYERS];

  always_comb begin
    for (int k = 0; k < NUM_LINKS; k++) begin
      in_word[k]  = in_word_bits[k];
      in_valid[k] = in_valid_bits[k];
    end
    for (int l = 0; l < NUM_LAYERS; l++) begin
      out_ready[l]         = out_ready_bits[l];
      layer_link_mask[l]   = mask_bits[l];
      layer_filed_event[l] = filed_event_bits[l];
    end
  end

  logic                   ref_in_ready [NUM_LINKS],  dut_in_ready [NUM_LINKS];
  logic                   ref_accept,                dut_accept;
  layer_word_t            ref_out_word [NUM_LAYERS], dut_out_word [NUM_LAYERS];
  logic                   ref_out_valid [NUM_LAYERS], dut_out_valid [NUM_LAYERS];
  logic [NUM_LAYERS-1:0]  ref_full_scrub,            dut_full_scrub;
  logic [NUM_COLUMNS-1:0] ref_col_live,              dut_col_live;
  logic [EVENT_BITS-1:0]  ref_col_event [NUM_COLUMNS], dut_col_event [NUM_COLUMNS];
  logic [NUM_LAYERS-1:0]  ref_col_layer_ready [NUM_COLUMNS], dut_col_layer_ready [NUM_COLUMNS];
  logic [NUM_LINKS-1:0]   ref_col_lost [NUM_COLUMNS], dut_col_lost [NUM_COLUMNS];
  logic [EVENT_BITS-1:0]  ref_filing_event,          dut_filing_event;
  logic                   ref_filing_active,         dut_filing_active;
  logic [31:0]            ref_cnt_events,            dut_cnt_events;
  logic [31:0]            ref_cnt_events_incomplete, dut_cnt_events_incomplete;
  logic [31:0]            ref_cnt_events_dropped,    dut_cnt_events_dropped;
  logic [NUM_LINKS-1:0]   ref_event_mismatch,        dut_event_mismatch;

  hit_router_ref reference (
    .clk, .rst, .run, .in_word, .in_valid, .in_ready(ref_in_ready), .link_up,
    .accept(ref_accept), .out_word(ref_out_word), .out_valid(ref_out_valid), .out_ready,
    .layer_link_mask, .layer_filed, .layer_filed_event, .scrub_busy,
    .full_scrub(ref_full_scrub), .slot_valid, .slot_event, .seed_link_up, .column_reading,
    .col_live(ref_col_live), .col_event(ref_col_event), .col_layer_ready(ref_col_layer_ready),
    .col_lost(ref_col_lost), .filing_event(ref_filing_event),
    .filing_active(ref_filing_active), .cnt_events(ref_cnt_events),
    .cnt_events_incomplete(ref_cnt_events_incomplete),
    .cnt_events_dropped(ref_cnt_events_dropped), .event_mismatch(ref_event_mismatch)
  );

  hit_router dut (
    .clk, .rst, .run, .in_word, .in_valid, .in_ready(dut_in_ready), .link_up,
    .accept(dut_accept), .out_word(dut_out_word), .out_valid(dut_out_valid), .out_ready,
    .layer_link_mask, .layer_filed, .layer_filed_event, .scrub_busy,
    .full_scrub(dut_full_scrub), .slot_valid, .slot_event, .seed_link_up, .column_reading,
    .col_live(dut_col_live), .col_event(dut_col_event), .col_layer_ready(dut_col_layer_ready),
    .col_lost(dut_col_lost), .filing_event(dut_filing_event),
    .filing_active(dut_filing_active), .cnt_events(dut_cnt_events),
    .cnt_events_incomplete(dut_cnt_events_incomplete),
    .cnt_events_dropped(dut_cnt_events_dropped), .event_mismatch(dut_event_mismatch)
  );

  // One assertion a port, so that a failing step names its port.
  always_comb begin
    assert (ref_accept == dut_accept);
    assert (ref_full_scrub == dut_full_scrub);
    assert (ref_col_live == dut_col_live);
    assert (ref_filing_event == dut_filing_event);
    assert (ref_filing_active == dut_filing_active);
    assert (ref_cnt_events == dut_cnt_events);
    assert (ref_cnt_events_incomplete == dut_cnt_events_incomplete);
    assert (ref_cnt_events_dropped == dut_cnt_events_dropped);
    assert (ref_event_mismatch == dut_event_mismatch);
    for (int k = 0; k < NUM_LINKS; k++)
      assert (ref_in_ready[k] == dut_in_ready[k]);
    for (int l = 0; l < NUM_LAYERS; l++) begin
      assert (ref_out_valid[l] == dut_out_valid[l]);
      assert (ref_out_word[l] == dut_out_word[l]);
    end
    for (int c = 0; c < NUM_COLUMNS; c++) begin
      assert (ref_col_event[c] == dut_col_event[c]);
      assert (ref_col_layer_ready[c] == dut_col_layer_ready[c]);
      assert (ref_col_lost[c] == dut_col_lost[c]);
    end
  end

endmodule
`endif
