// Window generator, two query engines with the fine cut, and the multicast router.
module query_engines
  import jroi_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // ordered seed and slot-marker stream from the seed receiver
  input  logic         seed_valid,
  output logic         seed_ready,
  input  logic         seed_is_marker,
  input  logic [EVENT_BITS-1:0] seed_slot_event,
  input  seed_t        seed,

  output logic         slot_valid,
  output logic [EVENT_BITS-1:0] slot_event,
  output logic [NUM_COLUMNS-1:0] column_reading,

  // event table from the router
  input  logic [NUM_COLUMNS-1:0] col_live,
  input  logic [EVENT_BITS-1:0]  col_event [NUM_COLUMNS],
  input  logic [NUM_LAYERS-1:0]  col_layer_ready [NUM_COLUMNS],
  input  logic [NUM_LINKS-1:0]   col_lost [NUM_COLUMNS],

  // layer store read ports
  input  logic         read_slot [NUM_LAYERS],
  output logic         rd_en     [NUM_LAYERS][NUM_ENGINES],
  output logic [8:0]   rd_bin    [NUM_LAYERS][NUM_ENGINES],
  output logic [1:0]   rd_column [NUM_LAYERS][NUM_ENGINES],
  input  logic         rd_valid  [NUM_LAYERS][NUM_ENGINES],
  input  slot_word_t   rd_words  [NUM_LAYERS][NUM_ENGINES][NUM_SLOTS],
  input  bin_base_t    rd_base   [NUM_LAYERS][NUM_ENGINES],

  // layer and lane registers
  input  logic [13:0]  reg_radius     [NUM_LAYERS],
  input  logic [17:0]  reg_phi_origin [NUM_LAYERS],
  input  logic [15:0]  reg_phi_recip  [NUM_LAYERS],
  input  logic [9:0]   reg_n_phi      [NUM_LAYERS],
  input  logic [12:0]  reg_z_origin   [NUM_LAYERS],
  input  logic [15:0]  reg_z_recip    [NUM_LAYERS],
  input  logic [9:0]   reg_n_z        [NUM_LAYERS],
  input  logic [11:0]  reg_win_phi    [NUM_LAYERS],
  input  logic [11:0]  reg_win_z      [NUM_LAYERS],
  input  logic [11:0]  reg_cut_phi    [NUM_LAYERS],
  input  logic [11:0]  reg_cut_z      [NUM_LAYERS],
  input  logic [1:0]   reg_interleave [NUM_LAYERS],
  input  logic [17:0]  reg_lane_lo    [NUM_LANES],
  input  logic [17:0]  reg_lane_hi    [NUM_LANES],

  // lane queues, core side
  output lane_entry_t  lane_entry [NUM_LANES],
  output logic         lane_valid [NUM_LANES],
  input  logic         lane_ready [NUM_LANES],
  input  logic         lane_reset [NUM_LANES],
  input  logic [TIME_BITS-1:0] lane_time_gray,

  output logic         cnt_expired,       // pulses
  output logic         cnt_no_lane,
  output logic [NUM_LAYERS-1:0] cnt_clipped
);
  // SEED QUEUE
  localparam int QUEUE_WIDTH = 1 + EVENT_BITS + $bits(seed_t);

  logic [QUEUE_WIDTH-1:0] queue_mem [16];
  logic [4:0]  queue_wr, queue_rd;
  logic [15:0] queue_wr_hot, queue_rd_hot;   // one-hot copies of the pointers
  logic        queue_valid, queue_ready, queue_push, queue_pop, queue_last;
  logic        queue_is_marker;
  logic [EVENT_BITS-1:0] queue_slot_event;
  seed_t       queue_seed;

  assign queue_push = seed_valid && seed_ready;
  assign queue_pop = queue_valid && queue_ready;
  assign queue_last = queue_rd + 5'd1 == queue_wr;
  assign {queue_is_marker, queue_slot_event, queue_seed} = queue_mem[queue_rd[3:0]];

  // Ready is a register, taken from the level after this cycle's push, so the seed
  // receiver's handshake drives only the queue's write enables. This cycle's pop is left
  // out to keep the window generator's take off the path, and it frees a place a cycle
  // later. The valid flag is a register as well, so the take starts from two flops, and
  // the entry flags below are set and cleared from the one-hot pointers.
  always_ff @(posedge clk) begin
    if (queue_push)
      queue_mem[queue_wr[3:0]] <= {seed_is_marker, seed_slot_event, seed};
    seed_ready <= !rst && 5'(queue_wr + 5'(queue_push) - queue_rd) != 5'd16;
    if (rst) begin
      queue_wr <= '0;
      queue_rd <= '0;
      queue_wr_hot <= 16'd1;
      queue_rd_hot <= 16'd1;
      queue_valid <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_wr <= queue_wr + 5'd1;
        queue_wr_hot <= {queue_wr_hot[14:0], queue_wr_hot[15]};
      end
      if (queue_pop) begin
        queue_rd <= queue_rd + 5'd1;
        queue_rd_hot <= {queue_rd_hot[14:0], queue_rd_hot[15]};
      end
      queue_valid <= queue_push || (queue_valid && !(queue_pop && queue_last));
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && (queue_valid != (queue_wr != queue_rd) || queue_wr_hot != 16'd1 << queue_wr[3:0] ||
                 queue_rd_hot != 16'd1 << queue_rd[3:0]))
      $error("query_engines: seed queue flag or one-hot pointer differs from the pointers");
`endif

  // SEEDS WAITING FOR DISPATCH
  // The event of every seed from its entry into the queue until it leaves the window
  // generator. The queue copy is in flops beside the LUT RAM, so that all entries can be
  // compared with the event table at once. The window generator takes and returns its two
  // slots in turn, which the window copy follows.
  logic [EVENT_BITS-1:0] queued_event [16];
  logic [15:0]           queued;
  logic [EVENT_BITS-1:0] windowed_event [2];
  logic [1:0]            windowed;
  logic                  window_take, window_give;
  logic                  window_valid, window_ready, window_is_marker;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 16; entry++)
      if (queue_push && queue_wr_hot[entry])
        queued_event[entry] <= seed.event_number;
    if (queue_pop)
      windowed_event[window_take] <= queue_seed.event_number;
    if (rst) begin
      queued <= '0;
      windowed <= '0;
      window_take <= 1'b0;
      window_give <= 1'b0;
    end else begin
      for (int entry = 0; entry < 16; entry++) begin
        if (queue_pop && queue_rd_hot[entry])
          queued[entry] <= 1'b0;
        if (queue_push && queue_wr_hot[entry])
          queued[entry] <= !seed_is_marker;
      end
      if (window_valid && window_ready) begin
        windowed[window_give] <= 1'b0;
        window_give <= !window_give;
      end
      if (queue_pop) begin
        windowed[window_take] <= !queue_is_marker;
        window_take <= !window_take;
      end
    end
  end

  // WINDOW GENERATOR
  seed_t       window_seed;
  logic [NUM_LANES-1:0] window_mask;
  logic        window_has_lane;
  logic [8:0]  window_start    [NUM_LAYERS];
  logic [8:0]  window_stride   [NUM_LAYERS];
  logic [3:0]  window_row_bins [NUM_LAYERS];
  logic [3:0]  window_bins     [NUM_LAYERS];
  logic [NUM_LAYERS-1:0] window_clipped;

  window_gen u_window (
    .clk, .rst,
    .in_valid      (queue_valid),
    .in_ready      (queue_ready),
    .in_is_marker  (queue_is_marker),
    .in_slot_event (queue_slot_event),
    .in_seed       (queue_seed),
    .reg_radius, .reg_phi_origin, .reg_phi_recip, .reg_n_phi, .reg_z_origin, .reg_z_recip,
    .reg_n_z, .reg_win_phi, .reg_win_z, .reg_interleave, .reg_lane_lo, .reg_lane_hi,
    .out_valid     (window_valid),
    .out_ready     (window_ready),
    .out_is_marker (window_is_marker),
    .out_slot_event(),
    .out_seed      (window_seed),
    .out_mask      (window_mask),
    .out_has_lane  (window_has_lane),
    .out_start     (window_start),
    .out_stride    (window_stride),
    .out_row_bins  (window_row_bins),
    .out_bins      (window_bins),
    .out_clipped   (window_clipped),
    .cnt_clipped
  );

  // SEED POOL
  // Finished windows wait here until their event is complete or they must expire, so a seed
  // whose event is still being filed never holds an engine or a lane. The window itself is
  // kept in LUT RAM and only the event, the flags, the mask and the age order in flops.
  localparam int POOL = 8;
  localparam int POOL_WIDTH = $bits(seed_t) + NUM_LAYERS * 26 + NUM_LAYERS;

  logic [POOL_WIDTH-1:0] pool_mem [POOL];
  logic [POOL-1:0]       pool_valid, pool_late;
  logic [EVENT_BITS-1:0] pool_event [POOL];
  (* ram_style = "logic" *) logic [NUM_LANES-1:0] pool_mask [POOL];
  logic [POOL-1:0]       pool_older [POOL];    // [i][j]: entry j arrived before entry i
  logic [POOL-1:0]       pool_blocked [POOL];  // [i][j]: entry j is older and for the same event
  logic [2:0]            pool_free_index;
  logic                  pool_write, no_lane, marker_taken;
  logic [POOL_WIDTH-1:0] window_packed;

  always_comb begin
    window_packed = $bits(window_packed)'(window_seed);
    for (int layer = 0; layer < NUM_LAYERS; layer++)
      window_packed[$bits(seed_t) + 26 * layer +: 26] =
          {window_start[layer], window_stride[layer], window_row_bins[layer], window_bins[layer]};
    window_packed[POOL_WIDTH-1 -: NUM_LAYERS] = window_clipped;
  end

  always_comb begin
    pool_free_index = '0;
    for (int entry = POOL - 1; entry >= 0; entry--)
      if (!pool_valid[entry])
        pool_free_index = 3'(entry);
  end

  assign no_lane = window_valid && !window_is_marker && !window_has_lane;
  assign marker_taken = window_valid && window_is_marker;
  assign pool_write = window_valid && !window_is_marker && window_has_lane && !(&pool_valid);
  assign window_ready = marker_taken || no_lane || pool_write;

  // NEWEST EVENT AND SLOT
  // Events open in order, so an event that is not held in its column and is not later
  // than the newest opened one can no longer open. The newest event is taken from the
  // event table, which is all not live after a reset or a full scrub until the next open.
  // A seed is never later than its arrival slot, so one that is later than the newest
  // slot marker was overtaken by a backward jump of the numbering and expires as well.
  logic [EVENT_BITS-1:0]  newest_event, seen_event [NUM_COLUMNS];
  logic [EVENT_BITS-1:0]  marker_event;
  logic [NUM_COLUMNS-1:0] seen_live;
  logic                   newest_valid, slot_known;

  logic [7:0]             quiet;            // cycles without an open or a reading seed, to 160
  logic                   opened, opened_1, quiet_full;

  always_comb begin
    opened = 1'b0;
    for (int column = 0; column < NUM_COLUMNS; column++)
      if (col_live[column] && (!seen_live[column] || col_event[column] != seen_event[column]))
        opened = 1'b1;
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < NUM_COLUMNS; column++)
      if (col_live[column] && (!seen_live[column] || col_event[column] != seen_event[column]))
        newest_event <= col_event[column];
    opened_1 <= opened;
    if (rst || column_reading != '0)
      quiet <= '0;
    else if (opened_1)
      quiet <= 8'd1;
    else if (quiet != 8'd160)
      quiet <= quiet + 8'd1;
    seen_live <= col_live;
    seen_event <= col_event;
    newest_valid <= |col_live;
    if (rst)
      slot_known <= 1'b0;
    else if (seed_valid && seed_ready && seed_is_marker)
      slot_known <= 1'b1;
  end

  // The event compare leaves the count through a register, so an open restarts it a cycle
  // late at one instead of zero, and the count is not full in that cycle. quiet_full then
  // marks exactly 160 cycles without an open or a reading seed.
  assign quiet_full = quiet == 8'd160 && !opened_1;

`ifndef SYNTHESIS
  logic [7:0] quiet_reference;

  always_ff @(posedge clk) begin
    if (rst || opened || column_reading != '0)
      quiet_reference <= '0;
    else if (quiet_reference != 8'd160)
      quiet_reference <= quiet_reference + 8'd1;
    if (!rst && quiet_full != (quiet_reference == 8'd160))
      $error("query_engines: quiet count differs from its reference");
  end
`endif

  // POOL STATUS
  // Registered, and trusted only from the second cycle of an entry. A status does not
  // change back while the entry waits: its column cannot move on while the entry counts
  // in column_reading, and an event that can no longer open stays so. Hits come before
  // their seeds, so an event whose window has closed (marker E+4) is not waited for once
  // nothing has opened and no seed has counted against a live column for two event slots,
  // which rules out the E+4 hold as the cause. This bounds the wait when nothing opens.
  logic [POOL-1:0] status_read, status_expire;

  always_ff @(posedge clk)
    for (int entry = 0; entry < POOL; entry++) begin
      logic [1:0] column;
      logic [EVENT_BITS-1:0] lead, age;
      logic held, closed;
      column = pool_event[entry][1:0];
      lead = pool_event[entry] - newest_event;
      age = marker_event - pool_event[entry];
      held = col_live[column] && col_event[column] == pool_event[entry];
      closed = slot_known && (age[EVENT_BITS-1] || (age >= EVENT_BITS'(4) && quiet_full));
      status_read[entry] <= held && &col_layer_ready[column] && !pool_late[entry];
      status_expire[entry] <= pool_late[entry] ||
                              (!held && (closed || (newest_valid && (lead == '0 || lead[EVENT_BITS-1]))));
    end

  // PICK
  // The oldest entry that can go is picked a cycle ahead of its dispatch, and no entry
  // goes before an older one for the same event, so the regions of one event keep the
  // order of their seeds on every lane. The age order is total, so exactly one candidate
  // is oldest and the pick is kept one-hot.
  logic [POOL-1:0] candidate, oldest, waiting, leaving, pick_entry;
  logic            pick_valid, pick_expired, dispatch, dispatch_engine, order_room;
  logic [2:0]      pick_index;
  logic [NUM_ENGINES-1:0] engine_ready, engine_free, engine_load, engine_holding;
  logic [NUM_ENGINES-1:0] engine_next_bank;
  logic [EVENT_BITS-1:0]  engine_event [NUM_ENGINES];

  assign leaving = dispatch ? pick_entry : '0;

  // Valid and not blocked by an older entry, registered from the next state of the pool so
  // that the pick starts from flops. An entry counts from its second cycle, when its status
  // is valid, and its column is clear in every row from its write.
  always_ff @(posedge clk)
    for (int entry = 0; entry < POOL; entry++)
      waiting[entry] <= pool_valid[entry] && !leaving[entry] &&
                        (pool_blocked[entry] & pool_valid & ~leaving) == '0;

  always_comb
    for (int entry = 0; entry < POOL; entry++)
      candidate[entry] = waiting[entry] && (status_read[entry] || status_expire[entry]) &&
                         !leaving[entry];

  always_comb
    for (int entry = 0; entry < POOL; entry++)
      oldest[entry] = candidate[entry] && (pool_older[entry] & candidate) == '0;

  always_ff @(posedge clk) begin
    pick_entry <= rst ? '0 : oldest;
    pick_expired <= (oldest & status_expire) != '0;
    pick_valid <= !rst && |oldest;
  end

  always_comb begin
    pick_index = '0;
    for (int entry = 0; entry < POOL; entry++)
      if (pick_entry[entry])
        pick_index = 3'(entry);
  end

  // DISPATCH
  // Registered towards the engines, which sit across the die. Their ready flags are
  // registered here as well, so dispatch and the pick depend on local registers only. The
  // copy shows an engine's ready up to two cycles after its load, so the engine is masked
  // for those two cycles.
  logic [POOL_WIDTH-1:0] load_packed;
  seed_t       load_seed;
  logic [NUM_LANES-1:0] load_mask;
  logic [8:0]  load_start    [NUM_LAYERS];
  logic [8:0]  load_stride   [NUM_LAYERS];
  logic [3:0]  load_row_bins [NUM_LAYERS];
  logic [3:0]  load_bins     [NUM_LAYERS];
  logic [NUM_LAYERS-1:0] load_clipped;
  logic        load_expired;
  logic [NUM_ENGINES-1:0] load;

  // The multicast router's room is registered again here, beside the pick. It then lags
  // the order memory by up to four pushes, which the memory's spare entries cover.
  logic order_room_near;

  always_ff @(posedge clk)
    order_room_near <= !rst && order_room;

  // The load register drives the engines across the die, so the mask takes its own copy
  // (load_copy), which synthesis keeps from merging with it.
  logic [NUM_ENGINES-1:0] engine_ready_near, load_copy, load_1;

  always_ff @(posedge clk) begin
    engine_ready_near <= rst ? '0 : engine_ready;
    load_copy <= rst ? '0 : engine_load;
    load_1 <= rst ? '0 : load_copy;
  end

  assign engine_free = engine_ready_near & ~load_copy & ~load_1;

  // The mask covers two cycles, which is enough only while the ready of an engine shows
  // the load in the cycle after it. A seed that reads drops it then. An expired seed does
  // not read, so the engine may stay ready for the other bank.
`ifndef SYNTHESIS
  logic load_expired_1;

  always_ff @(posedge clk) begin
    load_expired_1 <= load_expired;
    for (int engine = 0; engine < NUM_ENGINES; engine++)
      if (!rst && load_1[engine] && !load_expired_1 && engine_ready[engine])
        $error("query_engines: engine %0d still ready in the cycle after its load", engine);
  end
`endif
  assign dispatch = pick_valid && |engine_free && order_room_near;
  assign dispatch_engine = !engine_free[0];

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_load
    assign engine_load[engine] = dispatch && dispatch_engine == 1'(engine);
  end

  always_ff @(posedge clk) begin
    load_packed  <= pool_mem[pick_index];
    load_mask    <= pool_mask[pick_index];
    load_expired <= pick_expired;
    load <= rst ? '0 : engine_load;
  end

  always_comb begin
    load_seed = seed_t'(load_packed[$bits(seed_t)-1:0]);
    for (int layer = 0; layer < NUM_LAYERS; layer++)
      {load_start[layer], load_stride[layer], load_row_bins[layer], load_bins[layer]} =
          load_packed[$bits(seed_t) + 26 * layer +: 26];
    load_clipped = load_packed[POOL_WIDTH-1 -: NUM_LAYERS];
  end

  // POOL ENTRIES
  // The window is written into the LUT RAM a cycle after the entry is taken, from registers
  // beside it, so the window generator's output never drives its write enables. An entry
  // is dispatched three cycles after it is taken at the earliest, so its window is in time.
  logic [POOL_WIDTH-1:0] pool_write_data;
  logic [2:0]            pool_write_index;
  logic                  pool_write_1;

  always_ff @(posedge clk) begin
    pool_write_1     <= !rst && pool_write;
    pool_write_index <= pool_free_index;
    pool_write_data  <= window_packed;
    if (pool_write_1)
      pool_mem[pool_write_index] <= pool_write_data;
  end

  always_ff @(posedge clk) begin
    // A written entry is younger than every other, including the entries that later take
    // the slots of older ones, so its bit is cleared in their rows.
    if (pool_write) begin
      for (int entry = 0; entry < POOL; entry++) begin
        pool_older[entry][pool_free_index] <= 1'b0;
        pool_blocked[entry][pool_free_index] <= 1'b0;
      end
      pool_event[pool_free_index] <= window_seed.event_number;
      pool_late[pool_free_index]  <= window_seed.late;
      pool_mask[pool_free_index]  <= window_mask;
      pool_older[pool_free_index] <= pool_valid & ~leaving;
      for (int entry = 0; entry < POOL; entry++)
        pool_blocked[pool_free_index][entry] <= pool_valid[entry] &&
                                                pool_event[entry] == window_seed.event_number;
    end
    if (rst) begin
      pool_valid <= '0;
    end else begin
      pool_valid <= pool_valid & ~leaving;
      if (pool_write)
        pool_valid[pool_free_index] <= 1'b1;
    end
  end

  // SLOT AND COLUMN STATE TOWARDS THE ROUTER
  // A marker is reported when it enters the queue, not when it leaves the window generator.
  // Reported behind the queued seeds, it would tie the E+4 hold to dispatch, and own-slot
  // seeds that wait for their release would then hold back filing itself, which at full
  // load delays every event a little more than the last. Every seed ahead of the marker
  // shows in column_reading instead, from its entry until its reads are done. The compare
  // and the OR take a stage each, and the marker report is delayed to match: a seed written
  // in cycle t shows from t+3, and the marker behind it is reported at t+3 and seen by the
  // router at t+4. A seed moves from the window copy to the pool, from the pool to the load
  // register and from there to its engine's holding without a gap.
  logic                   marker_taken_1;
  logic [NUM_COLUMNS-1:0] reading_engine, reading_queue, reading_window, reading_pool;
  logic [NUM_COLUMNS-1:0] reading_load;

  always_ff @(posedge clk)
    for (int column = 0; column < NUM_COLUMNS; column++) begin
      reading_engine[column] <= 1'b0;
      reading_queue[column] <= 1'b0;
      reading_window[column] <= 1'b0;
      reading_pool[column] <= 1'b0;
      for (int engine = 0; engine < NUM_ENGINES; engine++)
        if (engine_holding[engine] && engine_event[engine] == col_event[column])
          reading_engine[column] <= 1'b1;
      for (int entry = 0; entry < 16; entry++)
        if (queued[entry] && queued_event[entry] == col_event[column])
          reading_queue[column] <= 1'b1;
      for (int entry = 0; entry < 2; entry++)
        if (windowed[entry] && windowed_event[entry] == col_event[column])
          reading_window[column] <= 1'b1;
      for (int entry = 0; entry < POOL; entry++)
        if (pool_valid[entry] && pool_event[entry] == col_event[column])
          reading_pool[column] <= 1'b1;
      reading_load[column] <= |load && !load_expired &&
                              load_seed.event_number == col_event[column];
    end

  always_ff @(posedge clk) begin
    if (seed_valid && seed_ready && seed_is_marker)
      marker_event <= seed_slot_event;
    slot_event <= marker_event;
    if (rst) begin
      marker_taken_1 <= 1'b0;
      slot_valid <= 1'b0;
      marker_event <= '0;
      slot_event <= '0;
      column_reading <= '0;
    end else begin
      marker_taken_1 <= seed_valid && seed_ready && seed_is_marker;
      slot_valid <= marker_taken_1;
      column_reading <= reading_engine | reading_queue | reading_window | reading_pool |
                        reading_load;
    end
  end

  // ENGINES
  lane_entry_t engine_entry  [NUM_ENGINES];
  logic        engine_valid  [NUM_ENGINES];
  logic        engine_bank   [NUM_ENGINES];
  logic        engine_accept [NUM_ENGINES];
  logic [NUM_LANES-1:0] engine_mask [NUM_ENGINES];
  logic [TIME_BITS-1:0] lane_now;
  logic        drop_dead   [NUM_ENGINES][NUM_LANES][2];
  logic        drop_parity [NUM_ENGINES][NUM_LANES][2];

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
    logic        port_en     [NUM_LAYERS];
    logic [8:0]  port_bin    [NUM_LAYERS];
    logic [1:0]  port_column [NUM_LAYERS];
    logic        port_valid  [NUM_LAYERS];
    slot_word_t  port_words  [NUM_LAYERS][NUM_SLOTS];
    bin_base_t   port_base   [NUM_LAYERS];

    for (genvar layer = 0; layer < NUM_LAYERS; layer++) begin : g_port
      assign rd_en[layer][engine]     = port_en[layer];
      assign rd_bin[layer][engine]    = port_bin[layer];
      assign rd_column[layer][engine] = port_column[layer];
      assign port_valid[layer] = rd_valid[layer][engine];
      assign port_words[layer] = rd_words[layer][engine];
      assign port_base[layer]  = rd_base[layer][engine];
    end

    query_engine #(.ENGINE(engine)) u_engine (
      .clk, .rst,
      .load          (load[engine]),
      .ready         (engine_ready[engine]),
      .load_seed, .load_mask, .load_start, .load_stride, .load_row_bins, .load_bins,
      .load_clipped, .load_expired,
      .holding       (engine_holding[engine]),
      .next_bank     (engine_next_bank[engine]),
      .event_number  (engine_event[engine]),
      .col_lost,
      .read_slot,
      .rd_en         (port_en),
      .rd_bin        (port_bin),
      .rd_column     (port_column),
      .rd_valid      (port_valid),
      .rd_words      (port_words),
      .rd_base       (port_base),
      .reg_radius, .reg_cut_phi, .reg_cut_z,
      .out_entry     (engine_entry[engine]),
      .out_valid     (engine_valid[engine]),
      .out_bank      (engine_bank[engine]),
      .out_mask      (engine_mask[engine]),
      .out_accept    (engine_accept[engine]),
      .lane_now,
      .drop_dead     (drop_dead[engine]),
      .drop_parity   (drop_parity[engine])
    );
  end

  // MULTICAST
  // The region order is pushed a cycle after dispatch, from registers beside the load, so
  // that the pick never drives the lane order memories across the die.
  logic order_push, order_engine, order_bank;

  always_ff @(posedge clk) begin
    order_push <= !rst && dispatch;
    order_engine <= dispatch_engine;
    order_bank <= engine_next_bank[dispatch_engine];
  end

  multicast u_multicast (
    .clk, .rst,
    .in_entry    (engine_entry),
    .in_valid    (engine_valid),
    .in_bank     (engine_bank),
    .in_mask     (engine_mask),
    .in_accept   (engine_accept),
    .order_push,
    .order_engine,
    .order_bank,
    .order_mask  (load_mask),
    .order_room,
    .lane_entry, .lane_valid, .lane_ready,
    .lane_reset,
    .lane_time_gray,
    .lane_now,
    .drop_dead,
    .drop_parity
  );

  // COUNTER PULSES
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_no_lane <= 1'b0;
      cnt_expired <= 1'b0;
    end else begin
      cnt_no_lane <= no_lane;
      cnt_expired <= dispatch && pick_expired;
    end
  end

endmodule
