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
  input  logic [17:0]  reg_lane_lo    [NUM_LANES],
  input  logic [17:0]  reg_lane_hi    [NUM_LANES],

  // lane queues, core side
  output lane_entry_t  lane_entry [NUM_LANES],
  output logic         lane_valid [NUM_LANES],
  input  logic         lane_ready [NUM_LANES],

  output logic         cnt_expired,       // pulses
  output logic         cnt_no_lane,
  output logic [NUM_LAYERS-1:0] cnt_clipped
);
  // SEED QUEUE
  localparam int QUEUE_WIDTH = 1 + EVENT_BITS + $bits(seed_t);

  logic [QUEUE_WIDTH-1:0] queue_mem [16];
  logic [4:0]  queue_wr, queue_rd;
  logic        queue_valid, queue_ready;
  logic        queue_is_marker;
  logic [EVENT_BITS-1:0] queue_slot_event;
  seed_t       queue_seed;

  assign seed_ready = queue_wr - queue_rd != 5'd16;
  assign queue_valid = queue_wr != queue_rd;
  assign {queue_is_marker, queue_slot_event, queue_seed} = queue_mem[queue_rd[3:0]];

  always_ff @(posedge clk) begin
    if (seed_valid && seed_ready)
      queue_mem[queue_wr[3:0]] <= {seed_is_marker, seed_slot_event, seed};
    if (rst) begin
      queue_wr <= '0;
      queue_rd <= '0;
    end else begin
      if (seed_valid && seed_ready)
        queue_wr <= queue_wr + 5'd1;
      if (queue_valid && queue_ready)
        queue_rd <= queue_rd + 5'd1;
    end
  end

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
    if (seed_valid && seed_ready)
      queued_event[queue_wr[3:0]] <= seed.event_number;
    if (queue_valid && queue_ready)
      windowed_event[window_take] <= queue_seed.event_number;
    if (rst) begin
      queued <= '0;
      windowed <= '0;
      window_take <= 1'b0;
      window_give <= 1'b0;
    end else begin
      if (queue_valid && queue_ready)
        queued[queue_rd[3:0]] <= 1'b0;
      if (seed_valid && seed_ready)
        queued[queue_wr[3:0]] <= !seed_is_marker;
      if (window_valid && window_ready) begin
        windowed[window_give] <= 1'b0;
        window_give <= !window_give;
      end
      if (queue_valid && queue_ready) begin
        windowed[window_take] <= !queue_is_marker;
        window_take <= !window_take;
      end
    end
  end

  // WINDOW GENERATOR
  seed_t       window_seed;
  logic [NUM_LANES-1:0] window_mask;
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
    .reg_n_z, .reg_win_phi, .reg_win_z, .reg_lane_lo, .reg_lane_hi,
    .out_valid     (window_valid),
    .out_ready     (window_ready),
    .out_is_marker (window_is_marker),
    .out_slot_event(),
    .out_seed      (window_seed),
    .out_mask      (window_mask),
    .out_start     (window_start),
    .out_stride    (window_stride),
    .out_row_bins  (window_row_bins),
    .out_bins      (window_bins),
    .out_clipped   (window_clipped),
    .cnt_clipped
  );

  // DISPATCH
  logic [NUM_ENGINES-1:0] engine_idle, engine_load, engine_holding, engine_expired;
  logic [EVENT_BITS-1:0]  engine_event [NUM_ENGINES];
  logic        order_room, dispatch, dispatch_engine, no_lane, marker_taken;

  assign no_lane = window_valid && !window_is_marker && window_mask == '0;
  assign marker_taken = window_valid && window_is_marker;
  assign dispatch = window_valid && !window_is_marker && window_mask != '0 &&
                    |engine_idle && order_room;
  assign dispatch_engine = !engine_idle[0];
  assign window_ready = marker_taken || no_lane || dispatch;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_load
    assign engine_load[engine] = dispatch && dispatch_engine == 1'(engine);
  end

  // SLOT AND COLUMN STATE TOWARDS THE ROUTER
  // A marker is reported when it enters the queue, not when it leaves the window generator.
  // Reported behind the queued seeds, it would tie the E+4 hold to dispatch, and own-slot
  // seeds that wait for their release would then hold back filing itself, which at full
  // load delays every event a little more than the last. Every seed ahead of the marker
  // shows in column_reading instead, from its entry until its reads are done: a seed
  // written in cycle t shows from t+2, and the marker behind it is reported at t+2 and
  // seen by the router at t+3. A dispatched seed is counted in the window copy in the
  // cycle before its engine raises holding.
  always_ff @(posedge clk) begin
    if (seed_valid && seed_ready && seed_is_marker)
      slot_event <= seed_slot_event;
    for (int column = 0; column < NUM_COLUMNS; column++) begin
      column_reading[column] <= 1'b0;
      for (int engine = 0; engine < NUM_ENGINES; engine++)
        if (engine_holding[engine] && engine_event[engine] == col_event[column])
          column_reading[column] <= 1'b1;
      for (int entry = 0; entry < 16; entry++)
        if (queued[entry] && queued_event[entry] == col_event[column])
          column_reading[column] <= 1'b1;
      for (int entry = 0; entry < 2; entry++)
        if (windowed[entry] && windowed_event[entry] == col_event[column])
          column_reading[column] <= 1'b1;
    end
    if (rst) begin
      slot_valid <= 1'b0;
      slot_event <= '0;
      column_reading <= '0;
    end else begin
      slot_valid <= seed_valid && seed_ready && seed_is_marker;
    end
  end

  // ENGINES
  lane_entry_t engine_entry  [NUM_ENGINES];
  logic        engine_valid  [NUM_ENGINES];
  logic        engine_accept [NUM_ENGINES];
  logic [NUM_LANES-1:0] engine_mask [NUM_ENGINES];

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
      .load          (engine_load[engine]),
      .idle          (engine_idle[engine]),
      .load_seed     (window_seed),
      .load_mask     (window_mask),
      .load_start    (window_start),
      .load_stride   (window_stride),
      .load_row_bins (window_row_bins),
      .load_bins     (window_bins),
      .load_clipped  (window_clipped),
      .holding       (engine_holding[engine]),
      .event_number  (engine_event[engine]),
      .col_live, .col_event, .col_layer_ready, .col_lost,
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
      .out_mask      (engine_mask[engine]),
      .out_accept    (engine_accept[engine]),
      .cnt_expired   (engine_expired[engine])
    );
  end

  // MULTICAST
  multicast u_multicast (
    .clk, .rst,
    .in_entry    (engine_entry),
    .in_valid    (engine_valid),
    .in_mask     (engine_mask),
    .in_accept   (engine_accept),
    .order_push  (dispatch),
    .order_engine(dispatch_engine),
    .order_mask  (window_mask),
    .order_room,
    .lane_entry, .lane_valid, .lane_ready
  );

  // COUNTER PULSES
  // Both engines can expire a seed in one cycle, so the second pulse is sent a cycle late.
  logic [1:0] expired_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_no_lane <= 1'b0;
      cnt_expired <= 1'b0;
      expired_pending <= '0;
    end else begin
      cnt_no_lane <= no_lane;
      cnt_expired <= expired_pending != 0 || |engine_expired;
      expired_pending <= expired_pending + 2'(engine_expired[0]) + 2'(engine_expired[1]) -
                         2'(expired_pending != 0 || |engine_expired);
    end
  end

endmodule
