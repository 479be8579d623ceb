// Hit router and event sequencer: link gating, event-number check, release and aging of events.
module hit_router
  import jroi_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         run,

  input  global_word_t in_word  [NUM_LINKS],
  input  logic         in_valid [NUM_LINKS],
  output logic         in_ready [NUM_LINKS],
  input  logic [NUM_LINKS-1:0] link_up,
  output logic         accept,          // to the receivers: the hit path takes events

  output layer_word_t  out_word  [NUM_LAYERS],
  output logic         out_valid [NUM_LAYERS],
  input  logic         out_ready [NUM_LAYERS],
  input  logic [NUM_LINKS-1:0] layer_link_mask [NUM_LAYERS],

  // from the layer stores
  input  logic [NUM_LAYERS-1:0] layer_filed,     // pulse: marker of layer_filed_event passed the cascade
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [EVENT_BITS-1:0] layer_filed_event [NUM_LAYERS],  // checked in simulation only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [NUM_LAYERS-1:0] scrub_busy,
  output logic [NUM_LAYERS-1:0] full_scrub,      // pulse: scrub every column before filing resumes

  // from the query side, in seed order
  input  logic         slot_valid,               // a slot marker for slot_event has been taken
  input  logic [EVENT_BITS-1:0] slot_event,
  input  logic         seed_link_up,
  input  logic [NUM_COLUMNS-1:0] column_reading, // a taken seed for that column has not finished

  // event table, one entry per column
  output logic [NUM_COLUMNS-1:0] col_live,
  output logic [EVENT_BITS-1:0]  col_event [NUM_COLUMNS],
  output logic [NUM_LAYERS-1:0]  col_layer_ready [NUM_COLUMNS],
  output logic [NUM_LINKS-1:0]   col_lost [NUM_COLUMNS],
  output logic [EVENT_BITS-1:0]  filing_event,
  output logic                   filing_active,

  output logic [31:0]  cnt_events,
  output logic [31:0]  cnt_events_incomplete,
  output logic [31:0]  cnt_events_dropped,
  output logic [NUM_LINKS-1:0] event_mismatch    // pulse per link
);

  typedef enum logic [2:0] {  // one-hot, so the pop path tests one bit
    LINK_WAIT    = 3'b001,  // the next word should be a header
    LINK_PASS    = 3'b010,  // live for the filing event, hits are routed
    LINK_DISCARD = 3'b100   // words are dropped up to the end of the event
  } link_mode_t;

  typedef enum logic [1:0] {
    SEQ_RUN,
    SEQ_DRAIN,      // wait until every held event is filed in every layer
    SEQ_SCRUB,      // pulse full_scrub and clear the table
    SEQ_SCRUB_WAIT
  } sequence_state_t;

  localparam int LINK_BITS = $clog2(NUM_LINKS);

  function automatic logic signed [EVENT_BITS-1:0] event_distance(
      input logic [EVENT_BITS-1:0] later, input logic [EVENT_BITS-1:0] earlier);
    return $signed(later - earlier);
  endfunction

  // Distance of at least four, tested on the bits of the difference so that the compare
  // does not take a second carry chain.
  function automatic logic four_ahead(
      input logic [EVENT_BITS-1:0] later, input logic [EVENT_BITS-1:0] earlier);
    logic [EVENT_BITS-1:0] difference;
    difference = later - earlier;
    return !difference[EVENT_BITS-1] && difference[EVENT_BITS-2:2] != '0;
  endfunction

  // BOUNDARY REGISTERS
  // Every status that comes from another unit is taken one cycle late, which the rules allow
  // because each only ever delays a release, an open or the end of a scrub. The filed
  // pulses are the exception (see EVENT TABLE).
  logic [NUM_LINKS-1:0]   link_present;
  logic [NUM_LINKS-1:0]   arrival;          // in_valid of the previous cycle
  logic [NUM_LAYERS-1:0]  scrubbing;
  logic                   slot_taken;
  logic [EVENT_BITS-1:0]  slot_number;
  logic                   seed_up;
  logic [NUM_COLUMNS-1:0] reading;

  always_ff @(posedge clk) begin
    link_present <= link_up;
    for (int k = 0; k < NUM_LINKS; k++)
      arrival[k] <= in_valid[k];
    scrubbing   <= scrub_busy;
    slot_taken  <= slot_valid;
    slot_number <= slot_event;
    seed_up     <= seed_link_up;
    reading     <= column_reading;
    if (rst)
      slot_taken <= 1'b0;
  end

  // INPUT BUFFERS
  // The kind and target layer of each word are decoded on the way in and kept beside it.
  // The event number travels in the payload ring, off the pop path. The buffer also keeps
  // the target flags of a link in LINK_PASS and the trailer flag of a live link in LINK_PASS
  // (pass_flags). They are the arbiters' requests and the release's trailer test without the
  // link mode and liveness in front.
  typedef struct packed {
    logic [NUM_LAYERS-1:0] target;
    logic                  trailer;
  } pass_flags_t;

  typedef struct packed {
    logic                  bad_hit;  // hit for a layer that does not exist
    logic                  header;
    logic                  end_bad;
    logic [NUM_LAYERS-1:0] target;   // hit for that layer
    logic                  trailer;
  } head_flags_t;

  typedef struct packed {
    logic [8:0]  bin;
    logic [17:0] phi;
    logic [12:0] z;
    logic [13:0] r;
  } hit_payload_t;

  typedef struct packed {
    logic [EVENT_BITS-1:0] event_number;
    hit_payload_t          hit;
  } link_payload_t;

  logic [EVENT_BITS-1:0] head_event   [NUM_LINKS];
  link_payload_t         head_payload [NUM_LINKS];
  link_payload_t         popped       [NUM_LINKS];
  head_flags_t           head_flags   [NUM_LINKS];
  pass_flags_t           pass_flags   [NUM_LINKS];
  pass_flags_t           pass_gate    [NUM_LINKS];
  logic [NUM_LINKS-1:0]  pass_next;                 // link mode LINK_PASS in the next cycle
  logic [NUM_LINKS-1:0]  live_next;
  logic                  head_valid   [NUM_LINKS];
  logic                  head_pop     [NUM_LINKS];

  for (genvar k = 0; k < NUM_LINKS; k++) begin : g_input
    head_flags_t flags;
    always_comb begin
      for (int l = 0; l < NUM_LAYERS; l++)
        flags.target[l] = in_word[k].kind == LK_HIT && in_word[k].layer == 3'(l);
      flags.bad_hit = in_word[k].kind == LK_HIT && in_word[k].layer >= 3'(NUM_LAYERS);
      flags.header  = in_word[k].kind == LK_HEADER;
      flags.trailer = in_word[k].kind == LK_TRAILER;
      flags.end_bad = in_word[k].kind == LK_END_BAD;
    end

    router_input #(
      .CONTROL_WIDTH($bits(head_flags_t)),
      .GATED_WIDTH($bits(pass_flags_t)),
      .PAYLOAD_WIDTH($bits(link_payload_t))
    ) buffer (
      .clk, .rst,
      .in_control(flags),
      .in_payload({in_word[k].event_number, in_word[k].bin, in_word[k].phi, in_word[k].z,
                   in_word[k].r}),
      .in_valid(in_valid[k]), .in_ready(in_ready[k]),
      .head_control(head_flags[k]), .gate_next(pass_gate[k]), .head_gated(pass_flags[k]),
      .head_payload(head_payload[k]),
      .popped_payload(popped[k]),
      .head_valid(head_valid[k]), .head_pop(head_pop[k])
    );

    assign head_event[k] = head_payload[k].event_number;
    assign pass_gate[k]  = {{NUM_LAYERS{pass_next[k]}}, pass_next[k] && live_next[k]};
  end

  // LINK LIVENESS
  // The lock status crosses into core ahead of the words that the link sent before it lost
  // lock, and the link FIFO and converter still hold some of them. A link therefore stays
  // live after link_up falls until its input has been empty for DRAIN_CYCLES, so those words
  // and its LK_END_BAD are routed in order. The count covers the FIFO pointer crossing, the
  // converter and the input buffer, 8 to 9 cycles and 13 to 14 with a hold, with a margin.
  localparam int DRAIN_CYCLES = 24;

  logic [NUM_LINKS-1:0] link_live;   // link_up, held until the link's words have drained
  logic [4:0]           quiet [NUM_LINKS];
  logic [NUM_LINKS-1:0] has_word;

  always_comb
    for (int k = 0; k < NUM_LINKS; k++)
      has_word[k] = arrival[k] || head_valid[k];

  always_comb
    for (int k = 0; k < NUM_LINKS; k++)
      live_next[k] = !rst && (link_present[k]
                              || link_live[k] && (has_word[k] || quiet[k] != 5'(DRAIN_CYCLES - 1)));

  always_ff @(posedge clk) begin
    link_live <= live_next;
    for (int k = 0; k < NUM_LINKS; k++)
      if (link_present[k] || has_word[k])
        quiet[k] <= '0;
      else if (quiet[k] != 5'(DRAIN_CYCLES - 1))
        quiet[k] <= quiet[k] + 1'b1;
    if (rst)
      for (int k = 0; k < NUM_LINKS; k++)
        quiet[k] <= '0;
  end

  // TIME-OUTS
  // Both are two event slots. A link that stays up but stops sending is lost for the event
  // LINK_TIMEOUT cycles after the last other expected link has finished, and is not expected
  // again until it presents a header. The E+4 hold stops waiting for slot markers when none
  // has been taken for MARKER_TIMEOUT cycles while no seed is queued or reading.
  localparam int LINK_TIMEOUT = 160;
  localparam int MARKER_TIMEOUT = 160;

  // SEQUENCER STATE
  sequence_state_t sequence_state;
  logic [NUM_LAYERS-1:0] scrub_seen;
  logic                  have_event;  // filing_event names the newest opened event
  logic [EVENT_BITS-1:0] next_event;  // filing_event + 1
  logic                  link_gap;    // every link has been down since the last open
  logic [NUM_LINKS-1:0]  expected;    // up when filing_event was opened
  logic [NUM_LINKS-1:0]  joined;      // presented the header of filing_event
  logic [NUM_LINKS-1:0]  finished;
  logic [NUM_LINKS-1:0]  mismatch_reported;
  logic [NUM_LINKS-1:0]  stalled;     // timed out, not expected before its next header
  logic [NUM_LINKS-1:0]  timeout_now;
  logic [NUM_LINKS-1:0]  expect_next; // links that the next open expects
  link_mode_t            link_mode [NUM_LINKS];

  logic [NUM_COLUMNS-1:0] window_closed;
  logic [NUM_LAYERS-1:0]  col_marked [NUM_COLUMNS];
  logic [EVENT_BITS-1:0]  column_event [NUM_COLUMNS];  // col_event for internal use, never cleared
  logic [EVENT_BITS-1:0]  slot_seen;
  logic                   slot_seen_valid;
  logic [EVENT_BITS-1:0]  mark_event [NUM_LAYERS];
  logic [EVENT_BITS-1:0]  last_dropped;
  logic                   dropped_valid;
  logic [NUM_LAYERS-1:0]  load_marker;

  // Headers are dropped whenever accept is low. accept is a register that follows run and the
  // sequencer one cycle late, which keeps run and the sequencer off the pop path.
  logic drop_mode;
  assign drop_mode = !accept;

  // HEADER CLASSES
  // A header is compared with filing_event one cycle before it is decided, and the decision
  // is acted on one cycle later again (take). The class is valid only if neither the header
  // nor the filing event changed in between.
  logic [NUM_LINKS-1:0] is_header, is_end, in_pass;
  logic [NUM_LINKS-1:0] class_valid, class_same, class_behind, class_next, class_newer_drop;
  logic [NUM_LINKS-1:0] class_fresh;  // class_valid before this cycle's decisions
  logic [NUM_LINKS-1:0] take_now, take, take_join;
  logic                 open_now, open_event, prime_now, priming, count_drop, jump_due;
  logic                 step_dropped;  // count_drop of the previous cycle

  // The decisions of a cycle (take_now, prime_now, count_drop) invalidate the class for the
  // next cycle. They are applied through their own registers (take, priming, step_dropped)
  // after class_fresh, so that no decision feeds back into the class register. A valid class
  // implies a live link in LINK_WAIT at the same header: without a take the header is not
  // popped, a link with a word at its head stays live, and a header moves any mode to
  // LINK_WAIT. The decisions therefore test class_valid alone.
  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_LINKS; k++) begin
      class_fresh[k]      <= is_header[k] && link_live[k] && !take[k] && !open_event
                             && !priming && sequence_state != SEQ_SCRUB;
      class_same[k]       <= head_event[k] == filing_event;
      class_behind[k]     <= event_distance(head_event[k], filing_event) < 0;
      class_next[k]       <= head_event[k] == next_event;
      class_newer_drop[k] <= !dropped_valid
                             || event_distance(head_event[k], last_dropped) > 0;
    end
    if (rst)
      class_fresh <= '0;
  end

  assign class_valid = step_dropped || priming ? '0 : class_fresh & ~take;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    for (int k = 0; k < NUM_LINKS; k++)
      if (!rst && class_valid[k] && !(link_live[k] && link_mode[k][0] && is_header[k]))
        $error("hit_router: class of link %0d valid away from a waiting header", k);
`endif

  // LINK DECISIONS
  logic [NUM_LINKS-1:0] pending;
  logic [NUM_LINKS-1:0] candidate;    // waiting at a header that may open the next event
  logic [NUM_LINKS-1:0] join_now, discard_now, skip_now, lose_now, mismatch_now, drop_now;
  logic [NUM_LINKS-1:0] end_good, end_bad, down_now;
  logic [NUM_LINKS-1:0] join_open;   // waiting at the header of the event that opens now

  assign pending = filing_active ? expected & ~finished : '0;

  always_comb begin
    for (int k = 0; k < NUM_LINKS; k++) begin
      is_header[k] = head_flags[k].header;
      is_end[k]    = head_flags[k].trailer || head_flags[k].end_bad;
      in_pass[k]   = link_live[k] && link_mode[k][1];

      down_now[k]     = !link_live[k] && pending[k];
      end_good[k]     = pass_flags[k].trailer;
      end_bad[k]      = in_pass[k] && (is_header[k] || head_flags[k].end_bad);

      join_now[k]     = 1'b0;
      discard_now[k]  = 1'b0;
      skip_now[k]     = 1'b0;
      mismatch_now[k] = 1'b0;
      drop_now[k]     = 1'b0;
      candidate[k]    = 1'b0;
      if (class_valid[k]) begin
        if (pending[k]) begin
          if (class_same[k]) begin
            join_now[k] = 1'b1;
          end else if (class_behind[k]) begin
            discard_now[k]  = 1'b1;
            mismatch_now[k] = !mismatch_reported[k];
          end else begin
            skip_now[k]     = 1'b1;
            mismatch_now[k] = !mismatch_reported[k];
          end
        end else if (drop_mode && !open_event) begin
          drop_now[k] = 1'b1;
        end else if (have_event && class_same[k]) begin
          discard_now[k]  = 1'b1;
          mismatch_now[k] = joined[k] && !mismatch_reported[k];
        end else begin
          candidate[k] = 1'b1;
        end
      end
      // A link whose header opened the event joins in the open cycle, two cycles before
      // its class would be valid again, because every cycle of an event's turn-over is
      // filing time lost at full load.
      join_open[k] = open_event && candidate[k] && class_next[k];
      take_now[k] = join_now[k] || join_open[k] || discard_now[k] || drop_now[k];
      lose_now[k] = down_now[k] || end_bad[k] || skip_now[k] || timeout_now[k];
    end
  end

  // A decided header leaves the buffer in the next cycle, which keeps the event arithmetic
  // and the sequencer state off the pop.
  always_ff @(posedge clk) begin
    take      <= take_now;
    take_join <= join_now | join_open;
    if (rst)
      take <= '0;
  end

  // LINK TIME-OUT
  // The count restarts whenever a link finishes, so it measures from the last other link,
  // and whenever a pending link has a word, so a link held back by a full layer is never lost.
  logic [7:0] straggle_count;
  logic       straggle_due;

  assign timeout_now = straggle_due ? pending : '0;

  always_ff @(posedge clk) begin
    if (open_event || !filing_active || (expected & finished) == '0 || (end_good | lose_now) != '0
        || (pending & has_word) != '0)
      straggle_count <= '0;
    else if (!straggle_due)
      straggle_count <= straggle_count + 1'b1;
    straggle_due <= straggle_count == 8'(LINK_TIMEOUT - 2) && !open_event && (end_good | lose_now) == '0
                    && (pending & has_word) == '0;

    for (int k = 0; k < NUM_LINKS; k++)
      if (!link_live[k] || head_flags[k].header)
        stalled[k] <= 1'b0;
      else if (timeout_now[k])
        stalled[k] <= 1'b1;

    if (rst) begin
      straggle_count <= '0;
      straggle_due   <= 1'b0;
      stalled        <= '0;
    end
  end

  assign expect_next = link_live & ~stalled;

  // MARKER TIME-OUT
  // The count stops at its last value rather than at marker_late, so marker_late stays
  // asserted until a marker or a reading seed restarts it.
  logic [7:0] marker_quiet;
  logic       marker_late;

  always_ff @(posedge clk) begin
    if (slot_taken || reading != '0)
      marker_quiet <= '0;
    else if (marker_quiet != 8'(MARKER_TIMEOUT - 1))
      marker_quiet <= marker_quiet + 1'b1;
    marker_late <= marker_quiet == 8'(MARKER_TIMEOUT - 1) && !slot_taken && reading == '0;
    if (rst) begin
      marker_quiet <= '0;
      marker_late  <= 1'b0;
    end
  end

  // OPENING
  logic [NUM_COLUMNS-1:0] column_free;
  logic                  next_column_free;
  logic                  open_allowed, jump_now;
  logic [NUM_LINKS-1:0]  prime_candidate;                // candidate of the previous cycle
  logic [EVENT_BITS-1:0] prime_header [NUM_LINKS];
  logic [EVENT_BITS-1:0] prime_event;

  // The first candidate's header is picked in the priming cycle, from registers, which keeps
  // the header mux off the decision path.
  always_ff @(posedge clk) begin
    prime_candidate <= candidate;
    prime_header    <= head_event;
  end

  always_comb begin
    prime_event = '0;
    for (int k = NUM_LINKS - 1; k >= 0; k--)
      if (prime_candidate[k])
        prime_event = prime_header[k];
  end

  always_comb
    for (int c = 0; c < NUM_COLUMNS; c++)
      column_free[c] = !col_live[c]
                       || (&col_marked[c] && (window_closed[c] || !seed_up || marker_late)
                           && !reading[c]);

  // Registered, so a column is taken one cycle after it frees. The column of the next
  // event can only change through an open, which this value does not serve.
  always_ff @(posedge clk)
    next_column_free <= column_free[next_event[1:0]];

  assign open_allowed = !drop_mode && !filing_active && !open_event && !priming && !jump_due
                        && scrubbing == '0;

  // After a clean start the first header primes filing_event one below its own number, one
  // cycle after it is chosen, and the event opens through the ordinary path a few cycles later.
  // A jump needs every up link waiting at another number, or after a gap the first one.
  assign prime_now = open_allowed && !have_event && candidate != '0;
  assign open_now  = open_allowed && have_event && (candidate & class_next) != '0
                     && next_column_free;
  assign jump_now  = open_allowed && have_event && (candidate & class_next) == '0
                     && candidate != '0 && (link_gap || candidate == expect_next);

  // The open takes effect one cycle after the decision, which keeps the header decisions
  // off the enables of the event table. A jump leaves the run state one cycle late, and
  // jump_due stops any open in between.
  always_ff @(posedge clk) begin
    open_event  <= open_now;
    jump_due    <= jump_now;
    priming     <= prime_now;
    if (rst) begin
      open_event <= 1'b0;
      jump_due   <= 1'b0;
      priming    <= 1'b0;
    end
  end

  // MARKERS
  // marker_lag counts the opened events whose marker the layer has not written, so it is 1
  // while the filing event's marker is outstanding and 2 or more while an older one is. A
  // trailer counts as routed in the cycle that pops it, and the marker loads in that cycle
  // when the last links that the layer waits for pop their trailers, the buffer has credit
  // and no link head holds a hit for the layer, since a grant would then take the same
  // place. The pending links of each layer have a register of their own, and the heads are
  // tested without their link modes, which keeps the early release a few gates from
  // registers. Any other release goes through marker_due and layer_hold, which keep the
  // layer's hits back until the marker is written. They leave out a load of their own
  // cycle, because marker_lag steps down one cycle later. Hits of a newly opened event reach
  // the arbiters two cycles after open_event at the earliest, from a link that joined in the
  // open cycle, and the hold that the open raises is set in that cycle.
  logic [2:0]            marker_lag [NUM_LAYERS];
  logic [NUM_LAYERS-1:0] lag_one;        // marker_lag is 1, kept apart to save the compare
  logic [NUM_LAYERS-1:0] marker_due;
  logic [NUM_LAYERS-1:0] marker_now;     // release condition of this cycle
  logic [NUM_LAYERS-1:0] release_now;    // released by this cycle's trailers, no hit waiting
  logic [NUM_LAYERS-1:0] layer_hold;     // a marker is due, or one of an older event is unwritten
  logic [NUM_LINKS-1:0]  layer_pending [NUM_LAYERS];  // expected, in LINK_MASK, not finished
  logic [NUM_LINKS-1:0]  request [NUM_LAYERS];
  logic [NUM_LAYERS-1:0] hit_at_head;    // a link head holds a hit for the layer, in any mode
  logic [NUM_LAYERS-1:0] layer_scrub;    // sequence_state is SEQ_SCRUB
  logic [NUM_LAYERS-1:0] layer_filing;   // filing_active

  always_comb
    for (int l = 0; l < NUM_LAYERS; l++) begin
      hit_at_head[l] = 1'b0;
      for (int k = 0; k < NUM_LINKS; k++) begin
        request[l][k]  = pass_flags[k].target[l];
        hit_at_head[l] |= head_flags[k].target[l];
      end
    end

  always_comb
    for (int l = 0; l < NUM_LAYERS; l++) begin
      logic waiting;
      waiting = lag_one[l] && layer_filing[l]
                && (expected & layer_link_mask[l] & ~finished & ~end_good) != '0;
      marker_now[l]  = marker_lag[l] != '0 && !waiting && !layer_scrub[l];
      release_now[l] = lag_one[l] && layer_filing[l] && !layer_scrub[l]
                       && (layer_pending[l] & ~end_good) == '0 && !hit_at_head[l];
    end

  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LAYERS; l++) begin
      marker_due[l] <= marker_now[l] && !load_marker[l];
      layer_hold[l] <= marker_now[l] && !load_marker[l] || marker_lag[l] > 3'd1;
      if (open_event)
        layer_pending[l] <= expect_next & layer_link_mask[l];
      else
        layer_pending[l] <= expected & layer_link_mask[l] & ~(finished | end_good | lose_now);
    end
    if (rst) begin
      marker_due <= '0;
      layer_hold <= '1;
      for (int l = 0; l < NUM_LAYERS; l++)
        layer_pending[l] <= '0;
    end
  end

  // LAYER ARBITERS
  // A layer takes up to two hits a cycle, the first two links in its round-robin order that
  // ask for it, so a link loses its turn only when two links ahead of it want its layer.
  logic [LINK_BITS-1:0]  round_robin [NUM_LAYERS];
  logic [NUM_LINKS-1:0]  grant_first  [NUM_LAYERS];
  logic [NUM_LINKS-1:0]  grant_second [NUM_LAYERS];
  logic [NUM_LAYERS-1:0] load_first, load_second;
  logic [NUM_LAYERS-1:0] layer_free, layer_free_pair;
  logic [LINK_BITS-1:0]  last_link [NUM_LAYERS];

  // Each link works out whether it wins its layer, so the pop needs no wide OR of grants.
  // Requests leave out link_live to keep it off the pop path. A hit of a link that has just
  // dropped can still be filed in that cycle, and the word is one of its live event. The
  // requests are registers in the input buffers, so the link modes are not on this path.
  logic [NUM_LAYERS-1:0] layer_open, layer_open_pair;
  logic [NUM_LAYERS-1:0] wins_first [NUM_LINKS];
  logic [NUM_LAYERS-1:0] wins_second [NUM_LINKS];
  logic [NUM_LINKS-1:0]  granted;

  always_comb begin
    for (int l = 0; l < NUM_LAYERS; l++) begin
      layer_open[l]      = layer_free[l] && !layer_hold[l];
      layer_open_pair[l] = layer_free_pair[l] && !layer_hold[l];
      load_marker[l]     = layer_free[l] && (marker_due[l] || release_now[l]);
    end

    for (int k = 0; k < NUM_LINKS; k++) begin
      for (int l = 0; l < NUM_LAYERS; l++) begin
        logic [LINK_BITS-1:0] rank;
        logic [NUM_LINKS-1:0] ahead;
        logic                 none, single;
        rank = LINK_BITS'(k) - round_robin[l];
        for (int j = 0; j < NUM_LINKS; j++)
          ahead[j] = j != k && LINK_BITS'(LINK_BITS'(j) - round_robin[l]) < rank && request[l][j];
        none   = ahead == '0;
        single = ahead != '0 && (ahead & (ahead - 1'b1)) == '0;
        wins_first[k][l]  = layer_open[l] && none;
        wins_second[k][l] = layer_open_pair[l] && single;
      end
      granted[k] = (pass_flags[k].target & (wins_first[k] | wins_second[k])) != '0;
    end

    for (int l = 0; l < NUM_LAYERS; l++) begin
      last_link[l] = '0;
      for (int k = 0; k < NUM_LINKS; k++) begin
        grant_first[l][k]  = request[l][k] && wins_first[k][l];
        grant_second[l][k] = request[l][k] && wins_second[k][l];
      end
      for (int k = 0; k < NUM_LINKS; k++)
        if (grant_first[l][k] && grant_second[l] == '0 || grant_second[l][k])
          last_link[l] = LINK_BITS'(k);
      load_first[l]  = load_marker[l] || grant_first[l] != '0;
      load_second[l] = grant_second[l] != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LAYERS; l++)
      if (grant_first[l] != '0)
        round_robin[l] <= last_link[l] + 1'b1;
    if (rst)
      for (int l = 0; l < NUM_LAYERS; l++)
        round_robin[l] <= '0;
  end

  // HEAD POP
  always_comb
    for (int k = 0; k < NUM_LINKS; k++)
      head_pop[k] = !link_live[k] && head_valid[k]
                    || granted[k]
                    || link_mode[k][1] && (is_end[k] || head_flags[k].bad_hit)
                    || link_live[k] && !link_mode[k][1] && head_valid[k] && !is_header[k]
                    || take[k];

  // OUTPUT BUFFERS
  // The words enter their layer buffer one cycle after the grant, so the data path starts at
  // registers: the granted links, and the ring entries that their pops have just left. A
  // marker's data is ready at its load, so while nothing arrives the first word carries
  // the marker of this cycle, which an idle buffer takes straight into its head.
  for (genvar l = 0; l < NUM_LAYERS; l++) begin : g_output
    logic                  arriving;
    logic                  stage_marker;
    logic [EVENT_BITS-1:0] stage_event;
    logic [NUM_LINKS-1:0]  stage_first, stage_second;
    layer_word_t           first_word, second_word;

    always_ff @(posedge clk) begin
      stage_marker <= load_marker[l];
      stage_event  <= load_marker[l] ? mark_event[l] : filing_event;
      stage_first  <= grant_first[l];
      stage_second <= grant_second[l];
    end

    // The hit fields are an AND-OR of the one-hot link, which is shallower than a mux.
    always_comb begin
      first_word  = '0;
      second_word = '0;
      first_word.marker        = stage_marker || !arriving;
      first_word.event_number  = arriving ? stage_event : mark_event[l];
      second_word.event_number = stage_event;
      for (int k = 0; k < NUM_LINKS; k++) begin
        if (stage_first[k]) begin
          first_word.bin |= popped[k].hit.bin;
          first_word.phi |= popped[k].hit.phi;
          first_word.z   |= popped[k].hit.z;
          first_word.r   |= popped[k].hit.r;
        end
        if (stage_second[k]) begin
          second_word.bin |= popped[k].hit.bin;
          second_word.phi |= popped[k].hit.phi;
          second_word.z   |= popped[k].hit.z;
          second_word.r   |= popped[k].hit.r;
        end
      end
    end

    router_skid #(.WIDTH($bits(layer_word_t))) buffer (
      .clk, .rst,
      .load_first(load_first[l]), .load_second(load_second[l]), .load_direct(load_marker[l]),
      .free(layer_free[l]), .free_pair(layer_free_pair[l]),
      .first_data(first_word), .second_data(second_word), .first_arriving(arriving),
      .head_data(out_word[l]), .head_valid(out_valid[l]), .head_pop(out_ready[l])
    );
  end

  // LINK MODES
  // A link enters LINK_PASS only with a take, which pops the header, so the pass flags of
  // the input buffer load in every cycle that the gate rises.
  link_mode_t mode_next [NUM_LINKS];

  always_comb
    for (int k = 0; k < NUM_LINKS; k++) begin
      mode_next[k] = link_mode[k];
      if (rst || !link_live[k])
        mode_next[k] = LINK_WAIT;
      else
        case (link_mode[k])
          LINK_PASS:
            if (is_end[k] || is_header[k])
              mode_next[k] = LINK_WAIT;
            else if (timeout_now[k])
              mode_next[k] = LINK_DISCARD;
          LINK_DISCARD:
            if (is_header[k] || is_end[k])
              mode_next[k] = LINK_WAIT;
          default:
            if (take[k])
              mode_next[k] = take_join[k] && !timeout_now[k] ? LINK_PASS : LINK_DISCARD;
        endcase
      pass_next[k] = mode_next[k][1];
    end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_LINKS; k++) begin
      link_mode[k] <= mode_next[k];

      if (!link_live[k] || link_mode[k][0] && (take[k] || head_valid[k] && !is_header[k]))
        mismatch_reported[k] <= 1'b0;
      else if (mismatch_now[k])
        mismatch_reported[k] <= 1'b1;
    end
    if (rst)
      for (int k = 0; k < NUM_LINKS; k++)
        mismatch_reported[k] <= 1'b0;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    for (int k = 0; k < NUM_LINKS; k++)
      if (!rst && (pass_flags[k].target !== (link_mode[k][1] ? head_flags[k].target : '0)
                   || pass_flags[k].trailer !== (in_pass[k] && head_flags[k].trailer)))
        $error("hit_router: pass flags of link %0d differ from its mode and head", k);
`endif

  always_ff @(posedge clk) begin
    event_mismatch <= mismatch_now;
    if (rst)
      event_mismatch <= '0;
  end

  // FILING EVENT
  logic event_done;
  assign event_done = filing_active && (expected & ~finished) == '0;

  always_ff @(posedge clk) begin
    if (priming) begin
      filing_event <= prime_event - 1'b1;
      next_event   <= prime_event;
      have_event   <= 1'b1;
    end
    if (open_event) begin
      filing_event  <= next_event;
      next_event    <= next_event + 1'b1;
      filing_active <= 1'b1;
      have_event    <= 1'b1;
      expected      <= expect_next;
      joined        <= join_open;
      finished      <= '0;
    end else begin
      joined   <= joined | join_now;
      finished <= finished | end_good | lose_now;
      if (event_done)
        filing_active <= 1'b0;
    end

    if (link_live == '0)
      link_gap <= 1'b1;
    else if (open_event)
      link_gap <= 1'b0;

    if (sequence_state == SEQ_SCRUB)
      have_event <= 1'b0;

    if (rst) begin
      filing_event  <= '0;
      next_event    <= 12'd1;
      filing_active <= 1'b0;
      have_event    <= 1'b0;
      link_gap      <= 1'b0;
      expected      <= '0;
      joined        <= '0;
      finished      <= '0;
    end
  end

  // FILED EVENTS
  // A layer files its markers in the order of their loads, one pulse each, and none is in
  // flight when priming sets a new number, because the drain waits for every live column to
  // be filed. The event of the next pulse is therefore known here, and filed_match compares
  // it a cycle ahead with the column that will hold it, so a pulse reaches col_layer_ready
  // through one gate and never through the event compare.
  logic [EVENT_BITS-1:0]  filed_next  [NUM_LAYERS];  // event of the layer's next filed pulse
  logic [EVENT_BITS-1:0]  filed_after [NUM_LAYERS];  // filed_next + 1
  logic [NUM_COLUMNS-1:0] filed_match [NUM_LAYERS];  // filed_next is the event of that column
  logic [NUM_COLUMNS-1:0] column_opens;              // this cycle's open writes that column

  // Both candidates are compared with every column and with next_event, and the filed pulse,
  // priming and the open only pick among the results. keep holds the compares apart, because
  // synthesis otherwise shares one compare behind a multiplexer of its operands and puts those
  // late signals at the head of the compare.
  (* keep *) logic [NUM_COLUMNS-1:0] stay_column [NUM_LAYERS];  // filed_next is the column's event
  (* keep *) logic [NUM_COLUMNS-1:0] step_column [NUM_LAYERS];  // filed_after is the column's event
  (* keep *) logic [NUM_LAYERS-1:0]  stay_opening;              // filed_next is next_event
  (* keep *) logic [NUM_LAYERS-1:0]  step_opening;              // filed_after is next_event

  always_comb begin
    for (int c = 0; c < NUM_COLUMNS; c++)
      column_opens[c] = open_event && next_event[1:0] == 2'(c);
    for (int l = 0; l < NUM_LAYERS; l++) begin
      for (int c = 0; c < NUM_COLUMNS; c++) begin
        stay_column[l][c] = filed_next[l][1:0] == 2'(c) && column_event[c] == filed_next[l];
        step_column[l][c] = filed_after[l][1:0] == 2'(c) && column_event[c] == filed_after[l];
      end
      stay_opening[l] = next_event == filed_next[l];
      step_opening[l] = next_event == filed_after[l];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LAYERS; l++) begin
      logic [NUM_COLUMNS-1:0] match_stay, match_step;
      for (int c = 0; c < NUM_COLUMNS; c++) begin
        match_stay[c] = column_opens[c] ? stay_opening[l] : stay_column[l][c];
        match_step[c] = column_opens[c] ? step_opening[l] : step_column[l][c];
      end
      if (priming) begin
        filed_next[l]  <= prime_event;
        filed_after[l] <= prime_event + 1'b1;
        filed_match[l] <= '0;
      end else if (layer_filed[l]) begin
        filed_next[l]  <= filed_after[l];
        filed_after[l] <= filed_after[l] + 1'b1;
        filed_match[l] <= match_step;
      end else begin
        filed_match[l] <= match_stay;
      end
    end
    if (rst)
      for (int l = 0; l < NUM_LAYERS; l++) begin
        filed_next[l]  <= '0;
        filed_after[l] <= 12'd1;
        filed_match[l] <= '0;
      end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    for (int l = 0; l < NUM_LAYERS; l++)
      if (!rst && layer_filed[l] && layer_filed_event[l] !== filed_next[l])
        $error("hit_router: layer %0d filed %0d where %0d was next", l, layer_filed_event[l],
               filed_next[l]);
`endif

  // EVENT TABLE
  logic [EVENT_BITS-1:0] latest_slot;
  logic                  latest_slot_valid;
  assign latest_slot       = slot_taken ? slot_number : slot_seen;
  assign latest_slot_valid = slot_taken || slot_seen_valid;

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_COLUMNS; c++) begin
      if (open_event && next_event[1:0] == 2'(c)) begin
        col_live[c]        <= 1'b1;
        col_event[c]       <= next_event;
        column_event[c]    <= next_event;
        col_layer_ready[c] <= '0;
        col_lost[c]        <= ~expect_next;
        col_marked[c]      <= '0;
        window_closed[c]   <= latest_slot_valid && four_ahead(latest_slot, next_event);
      end else begin
        if (filing_active && filing_event[1:0] == 2'(c))
          col_lost[c] <= col_lost[c] | lose_now;
        if (slot_taken && four_ahead(slot_number, column_event[c]))
          window_closed[c] <= 1'b1;
        for (int l = 0; l < NUM_LAYERS; l++) begin
          if (layer_filed[l] && filed_match[l][c])
            col_layer_ready[c][l] <= 1'b1;
          if (load_marker[l] && mark_event[l][1:0] == 2'(c))
            col_marked[c][l] <= 1'b1;
        end
      end
    end

    for (int l = 0; l < NUM_LAYERS; l++)
      if (priming)
        mark_event[l] <= prime_event;
      else if (load_marker[l])
        mark_event[l] <= mark_event[l] + 1'b1;

    for (int l = 0; l < NUM_LAYERS; l++)
      if (priming) begin
        marker_lag[l] <= '0;
        lag_one[l]    <= 1'b0;
      end else if (open_event && !load_marker[l]) begin
        marker_lag[l] <= marker_lag[l] + 1'b1;
        lag_one[l]    <= marker_lag[l] == '0;
      end else if (load_marker[l] && !open_event) begin
        marker_lag[l] <= marker_lag[l] - 1'b1;
        lag_one[l]    <= marker_lag[l] == 3'd2;
      end

    if (slot_taken) begin
      slot_seen       <= slot_number;
      slot_seen_valid <= 1'b1;
    end

    if (rst || sequence_state == SEQ_SCRUB) begin
      col_live <= '0;
      for (int c = 0; c < NUM_COLUMNS; c++) begin
        col_layer_ready[c] <= '0;
        col_lost[c]        <= '0;
        col_marked[c]      <= '0;
        col_event[c]       <= '0;
      end
      window_closed <= '0;
    end
    if (rst) begin
      slot_seen_valid <= 1'b0;
      lag_one         <= '0;
      for (int l = 0; l < NUM_LAYERS; l++)
        marker_lag[l] <= '0;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    for (int l = 0; l < NUM_LAYERS; l++)
      if (!rst && lag_one[l] !== (marker_lag[l] == 3'd1))
        $error("hit_router: lag_one of layer %0d differs from marker_lag %0d", l, marker_lag[l]);
`endif

  // RESYNCHRONIZATION
  logic all_filed;
  always_ff @(posedge clk) begin
    all_filed <= 1'b1;
    for (int c = 0; c < NUM_COLUMNS; c++)
      if (col_live[c] && (col_marked[c] != '1 || col_layer_ready[c] != '1))
        all_filed <= 1'b0;
  end

  always_ff @(posedge clk) begin
    full_scrub <= '0;
    case (sequence_state)
      SEQ_RUN:
        if (jump_due)
          sequence_state <= SEQ_DRAIN;
      SEQ_DRAIN:
        if (all_filed && !filing_active)
          sequence_state <= SEQ_SCRUB;
      SEQ_SCRUB: begin
        full_scrub     <= '1;
        scrub_seen     <= '0;
        sequence_state <= SEQ_SCRUB_WAIT;
      end
      default: begin
        scrub_seen <= scrub_seen | scrubbing;
        if (&(scrub_seen | scrubbing) && scrubbing == '0)
          sequence_state <= SEQ_RUN;
      end
    endcase
    accept <= run && sequence_state == SEQ_RUN && !jump_due;
    if (rst) begin
      sequence_state <= SEQ_SCRUB;
      full_scrub     <= '0;
      scrub_seen     <= '0;
      accept         <= 1'b0;
    end
  end

  // LAYER COPIES
  // The release and the marker wait of each layer read copies of the scrub state and of
  // filing_active, set from the same next-state terms, so that each copy can be placed beside
  // its layer's marker logic. keep stops Yosys from merging them.
  for (genvar l = 0; l < NUM_LAYERS; l++) begin : g_copy
    logic scrub_copy, filing_copy;

    (* keep *) always_ff @(posedge clk) begin
      scrub_copy  <= rst || sequence_state == SEQ_DRAIN && all_filed && !filing_active;
      filing_copy <= !rst && (open_event || filing_active && !event_done);
    end

    assign layer_scrub[l]  = scrub_copy;
    assign layer_filing[l] = filing_copy;
  end

`ifndef SYNTHESIS
  logic copies_loaded = 1'b0;

  always_ff @(posedge clk) begin
    copies_loaded <= 1'b1;
    for (int l = 0; l < NUM_LAYERS; l++)
      if (copies_loaded && (layer_scrub[l] !== (sequence_state == SEQ_SCRUB)
                            || layer_filing[l] !== filing_active))
        $error("hit_router: state copies of layer %0d differ from the sequencer", l);
  end
`endif

  // COUNTERS
  // Each count is enabled by a registered flag, and saturation is a flag set on the step to
  // the last value, so no counter's enable carries a 32-bit compare.
  logic [EVENT_BITS-1:0] drop_header;
  always_comb begin
    count_drop  = 1'b0;
    drop_header = last_dropped;
    for (int k = NUM_LINKS - 1; k >= 0; k--)
      if (drop_now[k]) begin
        count_drop  = class_newer_drop[k];
        drop_header = head_event[k];
      end
  end

  logic       step_events, step_incomplete;
  logic       full_events, full_incomplete, full_dropped;
  logic [1:0] done_column;

  always_ff @(posedge clk) begin
    step_events     <= event_done;
    done_column     <= filing_event[1:0];
    step_incomplete <= step_events && col_lost[done_column] != '0;
    step_dropped    <= count_drop;

    if (step_events && !full_events) begin
      cnt_events  <= cnt_events + 1'b1;
      full_events <= cnt_events == 32'hFFFF_FFFE;
    end
    if (step_incomplete && !full_incomplete) begin
      cnt_events_incomplete <= cnt_events_incomplete + 1'b1;
      full_incomplete       <= cnt_events_incomplete == 32'hFFFF_FFFE;
    end
    if (step_dropped && !full_dropped) begin
      cnt_events_dropped <= cnt_events_dropped + 1'b1;
      full_dropped       <= cnt_events_dropped == 32'hFFFF_FFFE;
    end
    if (count_drop) begin
      last_dropped  <= drop_header;
      dropped_valid <= 1'b1;
    end

    if (rst) begin
      step_events           <= 1'b0;
      step_incomplete       <= 1'b0;
      step_dropped          <= 1'b0;
      cnt_events            <= '0;
      cnt_events_incomplete <= '0;
      cnt_events_dropped    <= '0;
      full_events           <= 1'b0;
      full_incomplete       <= 1'b0;
      full_dropped          <= 1'b0;
      dropped_valid         <= 1'b0;
      last_dropped          <= '0;
    end
  end

endmodule
