// Core side of the spy: taps, per-source buffers, merger, freeze control and registers.
module spy_capture
  import jroi_pkg::*;
  import spy_pkg::*;
#(
  parameter int LINK_DEPTH_LOG2 = 5,
  parameter int LANE_DEPTH_LOG2 = 6,
  parameter int FRAGMENT_WORDS = 64,    // longest run taken from one source at a time
  parameter int THRESHOLD = 8,          // words a source must hold before it is served
  parameter int GRACE_CYCLES = 255      // open records may still end after a freeze
) (
  input  logic        clk,
  input  logic        rst,

  // TAPS
  input  link_word_t  link_word  [NUM_LINKS],
  input  logic        link_valid [NUM_LINKS],
  input  logic        link_ready [NUM_LINKS],
  input  logic        seed_valid,
  input  logic        seed_ready,
  input  logic        seed_is_marker,
  input  seed_t       seed,
  input  lane_entry_t lane_entry [NUM_LANES],
  input  logic        lane_valid [NUM_LANES],
  input  logic        lane_ready [NUM_LANES],

  // FREEZE SOURCES
  input  logic        spy_arm,                         // CONTROL bit 1
  input  logic [7:0]  link_crc_low     [NUM_LINKS],     // low bytes of the error counters
  input  logic [7:0]  link_framing_low [NUM_LINKS],
  input  logic [7:0]  seed_framing_low,
  input  logic        layer_overflow,                  // one pulse per counted overflow

  // REGISTERS, 0600h to 061Fh
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_select,                      // the last request was to the spy
  output logic [31:0] reg_rdata,

  // RING STATE, already in the core domain
  input  logic [RING_BITS-1:0] ring_write_pointer,
  input  logic [31:0] ring_wraps,
  input  logic [31:0] ring_records,
  input  logic        ring_frozen,

  // CAPTURE FIFO WRITE SIDE
  output logic [STREAM_BITS-1:0] out_word,
  output logic        out_valid,
  input  logic        out_ready,
  input  logic        out_in_reset
);

  localparam int NUM_STREAMS = NUM_LINKS + NUM_LANES;   // sources with a FIFO
  localparam int NUM_SOURCES = NUM_STREAMS + 1;         // and the seeds

  // TAP REGISTERS
  // Every tap is registered once, so the spy adds only a load to the data path.
  link_word_t  link_q  [NUM_LINKS];
  logic        link_take [NUM_LINKS];
  lane_entry_t lane_q  [NUM_LANES];
  logic        lane_take [NUM_LANES];
  seed_t       seed_q;
  logic        seed_take_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_LINKS; k++) begin
      link_q[k]    <= link_word[k];
      link_take[k] <= link_valid[k] && link_ready[k] && !rst;
    end
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_q[l]    <= lane_entry[l];
      lane_take[l] <= lane_valid[l] && lane_ready[l] && !rst;
    end
    seed_q      <= seed;
    seed_take_q <= seed_valid && seed_ready && !seed_is_marker && !rst;
  end

  // FREEZE CONTROL
  logic        frozen, freeze_sent, rearm_pending, capture_enable, start_enable, flush;
  logic [2:0]  freeze_mask;
  logic [4:0]  freeze_cause;      // host, arm cleared, CRC, framing, overflow
  logic [7:0]  grace;
  logic        arm_q, all_idle;
  logic        host_freeze, host_rearm;
  logic        crc_event, framing_event;
  logic        marker_taken, marker_is_rearm;
  logic [7:0]  crc_previous [NUM_LINKS];
  logic [7:0]  framing_previous [NUM_LINKS + 1];

  // A write of SPY_CONTROL acts a cycle after the request, so the bus decode ends at a
  // flip-flop and not in the freeze logic.
  logic       spy_write;
  logic [4:0] control_wdata;

  always_ff @(posedge clk) begin
    spy_write     <= !rst && reg_req && reg_we && reg_addr == 16'h0600;
    control_wdata <= reg_wdata[4:0];
  end

  assign host_freeze = spy_write && control_wdata[0];
  assign host_rearm  = (spy_write && control_wdata[1]) || (spy_arm && !arm_q);
  // The FIFO's reset flag, the enable and the forced close are registered, here for the
  // merger and the seed queue and again in each stream source.
  wire flush_next = out_in_reset;

  always_ff @(posedge clk) flush <= flush_next;

  // A counter that moved since the last cycle is an error. A total moves by less than 64 in
  // a cycle, so its low byte shows every move. The result is registered.
  always_ff @(posedge clk) begin
    crc_event     <= 1'b0;
    framing_event <= seed_framing_low != framing_previous[NUM_LINKS];
    for (int k = 0; k < NUM_LINKS; k++) begin
      if (link_crc_low[k] != crc_previous[k])         crc_event <= 1'b1;
      if (link_framing_low[k] != framing_previous[k]) framing_event <= 1'b1;
    end
  end

  logic overflow_event;
  always_ff @(posedge clk) overflow_event <= layer_overflow;

  wire [2:0] error_event = {overflow_event, framing_event, crc_event} & freeze_mask;
  wire       freeze_now  = host_freeze || (arm_q && !spy_arm) || (capture_enable && |error_event);

  wire enable_next = !rst && spy_arm && !frozen && !freeze_now && !out_in_reset && !rearm_pending;
  wire close_next  = !rst && (out_in_reset || (frozen && grace == 8'd0));

  // The sources see their taps a cycle late and copy start_enable, which is held a cycle
  // past capture_enable and rises with it. A record can therefore still start at its tap
  // in the freeze cycle and in the cycle after it, and in no later one.
  always_ff @(posedge clk) begin
    capture_enable <= enable_next;
    start_enable   <= enable_next || capture_enable;
  end

  always_ff @(posedge clk) begin
    arm_q <= spy_arm;
    for (int k = 0; k < NUM_LINKS; k++) begin
      crc_previous[k]     <= link_crc_low[k];
      framing_previous[k] <= link_framing_low[k];
    end
    framing_previous[NUM_LINKS] <= seed_framing_low;
    if (rst) begin
      arm_q         <= 1'b0;
      frozen        <= 1'b0;
      freeze_sent   <= 1'b0;
      rearm_pending <= 1'b1;      // the ring may still be frozen
      freeze_mask   <= '0;
      freeze_cause  <= '0;
      grace         <= '0;
    end else begin
      if (spy_write) freeze_mask <= control_wdata[4:2];
      if (grace != 8'd0) grace <= grace - 1'b1;

      if (host_rearm && !freeze_now) begin
        frozen       <= 1'b0;
        freeze_cause <= '0;
        if (freeze_sent) rearm_pending <= 1'b1;
        freeze_sent  <= 1'b0;
      end else if (freeze_now && !frozen) begin
        frozen       <= 1'b1;
        grace        <= 8'(GRACE_CYCLES);
        freeze_cause <= {error_event[2] && capture_enable, error_event[1] && capture_enable,
                         error_event[0] && capture_enable, arm_q && !spy_arm, host_freeze};
      end

      // The merger sends the markers. The ring restarts unfrozen after a lane reset, so a
      // freeze is sent again once the FIFO is back. A core reset alone leaves the ring as it
      // was, and the ring then ignores records until a re-arm, so the reset queues a re-arm
      // marker that a flush keeps.
      if (flush) begin
        freeze_sent   <= 1'b0;
      end else if (marker_taken && marker_is_rearm) begin
        rearm_pending <= 1'b0;
      end else if (marker_taken) begin
        freeze_sent <= 1'b1;
      end
    end
  end

  // LINK SOURCES
  logic [1:0]  stream_push_count [NUM_STREAMS];
  logic [STREAM_BITS-1:0] stream_push_word [NUM_STREAMS][2];
  logic [STREAM_BITS-1:0] stream_head [NUM_STREAMS];
  logic [NUM_STREAMS-1:0] stream_empty, stream_pop, stream_busy, stream_drained;
  logic [NUM_STREAMS-1:0] slice_take;           // stream_pop without the empty test
  logic [6:0]  stream_level [NUM_STREAMS];
  logic [1:0]  stream_room [NUM_STREAMS];           // free words at least 3 and 4, pops ignored
  logic [6:0]  stream_controls [NUM_STREAMS];
  logic [NUM_SOURCES-1:0] dropped_event;
  logic [NUM_STREAMS-1:0] stream_flush;

  // Each source has its own copies of the enable, the forced close and the flush, because
  // the sources sit beside their taps around the die. keep stops Yosys from merging them.
  // The enable copies are registered from start_enable, so only a flip-flop to flip-flop
  // route crosses the die.
  for (genvar k = 0; k < NUM_LINKS; k++) begin : g_link
    logic        capturing, truncated;
    logic        enable, closing, clearing;
    logic [1:0]  phase;
    logic [23:0] first_hit;
    logic [11:0] second_low;
    wire         take = link_take[k];
    wire [23:0]  word = link_q[k].word;

    wire room3 = stream_room[k][0];
    wire room4 = stream_room[k][1];
    assign stream_busy[k] = capturing;
    assign stream_flush[k] = clearing;

    (* keep *) always_ff @(posedge clk) enable   <= start_enable;
    (* keep *) always_ff @(posedge clk) closing  <= close_next;
    (* keep *) always_ff @(posedge clk) clearing <= flush_next;

    always_comb begin
      stream_push_count[k]   = 2'd0;
      stream_push_word[k][0] = '0;
      stream_push_word[k][1] = '0;
      if (capturing && (closing || (take && link_q[k].kind == LK_HEADER))) begin
        stream_push_count[k]   = 2'd1;
        stream_push_word[k][0] = close_word(1'b1, 1'b1, 2'b00);
      end else if (take && capturing) begin
        case (link_q[k].kind)
          LK_HIT: if (!truncated && room3 && phase != 2'd0) begin
            stream_push_count[k]   = 2'd1;
            stream_push_word[k][0] = phase == 2'd1 ? {1'b0, first_hit, word[23:12]}
                                                   : {1'b0, second_low, word};
          end
          default: begin
            // Trailer: pad the last pair with FFFh halves, then close the record.
            stream_push_count[k]   = 2'd1;
            stream_push_word[k][0] = close_word(1'b1, truncated, {1'b0, link_q[k].kind == LK_END_BAD});
            if (!truncated && phase != 2'd0) begin
              stream_push_count[k]   = 2'd2;
              stream_push_word[k][1] = stream_push_word[k][0];
              stream_push_word[k][0] = phase == 2'd1 ? {1'b0, first_hit, PAD_HALF}
                                                     : {1'b0, second_low, PAD_HALF, PAD_HALF};
            end
          end
        endcase
      end else if (take && link_q[k].kind == LK_HEADER && enable &&
                   word[2:0] == 3'd0 && room4) begin
        stream_push_count[k]   = 2'd1;
        stream_push_word[k][0] = open_word(4'(k), record_tag(word[11:0], 7'd0));
      end
    end

    always_ff @(posedge clk) begin
      dropped_event[k] <= 1'b0;
      if (rst || clearing) begin
        if (!rst && capturing) dropped_event[k] <= 1'b1;
        capturing <= 1'b0;
        truncated <= 1'b0;
        phase     <= '0;
      end else if (capturing && closing) begin
        capturing        <= 1'b0;
        dropped_event[k] <= 1'b1;
      end else if (take) begin
        case (link_q[k].kind)
          LK_HEADER: begin
            if (capturing) begin
              capturing        <= 1'b0;
              dropped_event[k] <= 1'b1;
            end else if (enable && word[2:0] == 3'd0) begin
              if (room4) begin
                capturing <= 1'b1;
                truncated <= 1'b0;
                phase     <= '0;
              end else begin
                dropped_event[k] <= 1'b1;
              end
            end
          end
          LK_HIT: if (capturing) begin
            phase <= phase == 2'd2 ? 2'd0 : phase + 1'b1;
            if (phase == 2'd0) first_hit <= word;
            if (phase == 2'd1) second_low <= word[11:0];
            if (phase != 2'd0 && (truncated || !room3)) truncated <= 1'b1;
          end
          default: if (capturing) begin
            capturing <= 1'b0;
            if (truncated) dropped_event[k] <= 1'b1;
          end
        endcase
      end
    end
  end

  // LANE SOURCES
  // A region's seed parameters are in the seed record, so the lane record keeps only the
  // seed number, lane mask and expired flag of its header, in the part header's tag.
  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    localparam int S = NUM_LINKS + l;
    logic        capturing, truncated;
    logic        enable, closing, clearing;
    logic [4:0]  header_low;              // lane mask and expired flag
    wire         take = lane_take[l];
    lane_entry_t entry;
    wire [79:0]  header = {entry.data[31:0], 37'd0, header_low, 6'd0};
    wire         space3 = stream_room[S][0];
    wire         space4 = stream_room[S][1];
    wire         start  = take && entry.kind == LQ_HEADER_HI && enable && header[67:65] == 3'd0;
    wire         refuse = start && !space4;

    assign entry = lane_q[l];
    assign stream_busy[S] = capturing;
    assign stream_flush[S] = clearing;

    (* keep *) always_ff @(posedge clk) enable   <= start_enable;
    (* keep *) always_ff @(posedge clk) closing  <= close_next;
    (* keep *) always_ff @(posedge clk) clearing <= flush_next;

    always_comb begin
      stream_push_count[S]   = 2'd0;
      stream_push_word[S][0] = '0;
      stream_push_word[S][1] = '0;
      if (capturing && (closing || (take && entry.kind inside {LQ_HEADER_LO, LQ_HEADER_HI}))) begin
        stream_push_count[S]   = 2'd1;
        stream_push_word[S][0] = close_word(1'b1, 1'b1, 2'b00);
      end else if (take && capturing) begin
        case (entry.kind)
          LQ_SHORT: if (!truncated && space3) begin
            stream_push_count[S]   = 2'd1;
            stream_push_word[S][0] = {5'd0, entry.data[31:0]};
          end
          LQ_LONG: if (!truncated && space4) begin
            stream_push_count[S]   = 2'd2;
            stream_push_word[S][0] = {5'd0, entry.data[47:16]};
            stream_push_word[S][1] = {5'd0, entry.data[15:0], 16'h0000};
          end
          LQ_END: begin
            stream_push_count[S]   = 2'd1;
            stream_push_word[S][0] = close_word(1'b1, truncated, entry.data[1:0]);
          end
          default: ;
        endcase
      end else if (start && !refuse) begin
        stream_push_count[S]   = 2'd1;
        stream_push_word[S][0] = open_word(SOURCE_LANE0 + 4'(l),
                                           record_tag(header[76:65], {header[64:63], header[10:6]}));
      end
    end

    // The low half is kept in every state, because a region may start in the first cycle
    // after a flush.
    always_ff @(posedge clk)
      if (take && entry.kind == LQ_HEADER_LO) header_low <= entry.data[10:6];

    always_ff @(posedge clk) begin
      dropped_event[S] <= 1'b0;
      if (rst || clearing) begin
        if (!rst && capturing) dropped_event[S] <= 1'b1;
        capturing <= 1'b0;
        truncated <= 1'b0;
      end else if (capturing && closing) begin
        capturing        <= 1'b0;
        dropped_event[S] <= 1'b1;
      end else if (take) begin
        if (capturing && entry.kind inside {LQ_HEADER_LO, LQ_HEADER_HI}) begin
          capturing        <= 1'b0;
          dropped_event[S] <= 1'b1;
        end else if (capturing && entry.kind == LQ_END) begin
          capturing <= 1'b0;
          if (truncated) dropped_event[S] <= 1'b1;
        end else if (capturing && entry.kind == LQ_SHORT && !space3) begin
          truncated <= 1'b1;
        end else if (capturing && entry.kind == LQ_LONG && !space4) begin
          truncated <= 1'b1;
        end
        if (start && !capturing) begin
          capturing <= !refuse;
          truncated <= 1'b0;
          if (refuse) dropped_event[S] <= 1'b1;
        end
      end
    end
  end

  // SOURCE FIFOS
  // Each FIFO gives its words to the merger through two register slices, one beside the
  // FIFO and one beside the merger. The FIFOs sit beside their sources around the die, and
  // the merger's pop and the head that it decides from must stay next to the merger, so
  // only registered words and readies cross the die. The level counts the words in the
  // FIFO's RAM alone.
  logic [NUM_STREAMS-1:0] stream_quiet;     // registered, no capture and nothing held

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_fifo
    localparam int DEPTH_LOG2 = s < NUM_LINKS ? LINK_DEPTH_LOG2 : LANE_DEPTH_LOG2;
    logic [DEPTH_LOG2:0] level;
    logic [1:0] controls_in;
    logic       control_out;
    logic [STREAM_BITS-1:0] fifo_head, far_data;
    logic       fifo_empty, slice_ready, slice_valid;
    logic       far_valid, far_ready;
    logic       merge_clearing;           // the source's clearing, for the slice beside the merger

    // The source's own copy sits beside its tap, across the die from the merger, so the
    // merger's slice takes a copy of its own. keep stops Yosys from merging the two.
    (* keep *) always_ff @(posedge clk) merge_clearing <= flush_next;

`ifndef SYNTHESIS
    logic clocked = 1'b0;                 // both copies have been loaded

    always_ff @(posedge clk) begin
      clocked <= 1'b1;
      if (clocked && merge_clearing !== stream_flush[s])
        $error("spy_capture: merger copy of the flush of stream %0d differs from its source's", s);
    end
`endif

    spy_fifo #(.WIDTH(STREAM_BITS), .DEPTH_LOG2(DEPTH_LOG2)) u_fifo (
      .clk        (clk),
      .flush      (rst || stream_flush[s]),
      .push_count (stream_push_count[s]),
      .push_word  (stream_push_word[s]),
      .level      (level),
      .head       (fifo_head),
      .empty      (fifo_empty),
      .pop        (slice_ready)
    );

    stream_slice #(.WIDTH(STREAM_BITS)) u_slice (
      .clk       (clk),
      .rst       (rst || stream_flush[s]),
      .in_data   (fifo_head),
      .in_valid  (!fifo_empty),
      .in_ready  (slice_ready),
      .out_data  (far_data),
      .out_valid (far_valid),
      .out_ready (far_ready)
    );

    stream_slice #(.WIDTH(STREAM_BITS)) u_merge_slice (
      .clk       (clk),
      .rst       (rst || merge_clearing),
      .in_data   (far_data),
      .in_valid  (far_valid),
      .in_ready  (far_ready),
      .out_data  (stream_head[s]),
      .out_valid (slice_valid),
      .out_ready (slice_take[s])
    );

    assign stream_empty[s]   = !slice_valid;
    assign stream_level[s]   = 7'(level);
    assign stream_drained[s] = !slice_valid && !far_valid && fifo_empty && level == 0;

    always_ff @(posedge clk) stream_quiet[s] <= !stream_busy[s] && stream_drained[s];

    // The sources test the free space from registered flags, which can only err low
    // because the merger may have taken words since.
    // The comparisons use the level alone, and this cycle's pushes only pick among them.
    wire [7:0] free_now = 8'(1 << DEPTH_LOG2) - 8'(level);
    logic [3:0] at_least;                 // free_now of 3 to 6 words or more

    always_comb
      for (int n = 0; n < 4; n++) at_least[n] = free_now >= 8'(n + 3);

    always_ff @(posedge clk)
      for (int n = 0; n < 2; n++)
        stream_room[s][n] <= stream_push_count[s] == 2'd0 ? at_least[n]
                           : stream_push_count[s] == 2'd1 ? at_least[n + 1] : at_least[n + 2];

    // Control words held, so the merger serves a source whose record has ended even when
    // it holds few words.
    // The count follows a cycle late, which only delays the merger's choice.
    logic [1:0] controls_in_q;
    logic       control_out_q;

    assign controls_in = 2'(stream_push_count[s] != 0 && stream_push_word[s][0][36])
                       + 2'(stream_push_count[s] == 2 && stream_push_word[s][1][36]);
    assign control_out = stream_pop[s] && !stream_empty[s] && stream_head[s][36];

    always_ff @(posedge clk) begin
      controls_in_q <= controls_in;
      control_out_q <= control_out;
      if (rst || stream_flush[s]) stream_controls[s] <= '0;
      else stream_controls[s] <= stream_controls[s] + 7'(controls_in_q) - 7'(control_out_q);
    end
  end

  // SEED SOURCE
  // Seeds are kept whole and expanded by the merger into four stream words.
  localparam int SEED_SLOTS = 4;
  logic [65:0] seed_queue [SEED_SLOTS];
  logic [1:0]  seed_write, seed_read;
  logic [2:0]  seed_count;
  logic        seed_pop, seed_enable;
  wire         seed_take = seed_take_q && seed_enable && seed_q.event_number[2:0] == 3'd0;

  always_ff @(posedge clk) seed_enable <= start_enable;
  wire [65:0]  seed_fields = {seed_q.event_number, seed_q.seed_number, seed_q.phi0, seed_q.z0,
                              seed_q.kappa, seed_q.cot};

  always_ff @(posedge clk) begin
    dropped_event[NUM_STREAMS] <= 1'b0;
    if (seed_take && seed_count != 3'(SEED_SLOTS)) seed_queue[seed_write] <= seed_fields;
    if (rst || flush) begin
      seed_write <= '0;
      seed_read  <= '0;
      seed_count <= '0;
    end else begin
      if (seed_take && seed_count != 3'(SEED_SLOTS)) seed_write <= seed_write + 1'b1;
      if (seed_take && seed_count == 3'(SEED_SLOTS)) dropped_event[NUM_STREAMS] <= 1'b1;
      if (seed_pop) seed_read <= seed_read + 1'b1;
      seed_count <= seed_count + 3'(seed_take && seed_count != 3'(SEED_SLOTS)) - 3'(seed_pop);
    end
  end

  // MERGER
  // One source at a time is copied into the capture FIFO, in parts that open and close
  // with control words. A part ends at the record's end, when the source runs dry, or
  // after FRAGMENT_WORDS words, and the record goes on in a later part.
  typedef enum logic [1:0] {M_IDLE, M_STREAM, M_SEED, M_CUT} merge_state_t;
  merge_state_t state;
  logic [3:0]  selected, round_robin;
  logic [NUM_STREAMS-1:0] selected_one;   // the same choice, one bit per stream
  logic [NUM_STREAMS-1:0] streaming;      // state is M_STREAM with this stream selected
  logic [NUM_STREAMS-1:0] stream_leave;
  logic [NUM_STREAMS-1:0] stream_offer;
  logic [STREAM_BITS-1:0] stream_candidate [NUM_STREAMS];
  logic [1:0]  seed_step;
  logic        part_open;
  logic [6:0]  part_words;
  logic        part_full;                 // part_words has reached FRAGMENT_WORDS
  logic [NUM_STREAMS-1:0] in_record;
  logic [15:0] record_tag_of [NUM_STREAMS];
  logic        marker_due;
  logic [NUM_STREAMS-1:0] cut = '0;       // record cut by a core reset, not yet ended
  logic [NUM_STREAMS-1:0] cut_pick;       // lowest bit of cut
  logic [STREAM_BITS-1:0] cut_open;       // part header of that record
  logic        cut_step;
  logic [NUM_SOURCES-1:0] eligible;
  logic [3:0]  pick, picked, picked_after;
  logic        pick_valid, picked_valid, picked_seed;
  logic [NUM_STREAMS-1:0] picked_one;

  logic [STREAM_BITS-1:0] out_buffer [4];
  logic [STREAM_BITS-1:0] stage_stream, stage_other;
  logic        stage_valid;
  logic [1:0]  out_read, out_write;
  logic [2:0]  out_held;                  // words in the buffer, not counting the stage
  logic        merge_valid, merge_go;
  logic [STREAM_BITS-1:0] merge_word, stream_word;

  // all_idle sees the sources as they were two cycles ago and the merger one cycle ago. A
  // record that starts at its tap in the cycle after the freeze opens in its source three
  // cycles after the freeze. The marker therefore waits until the spy has been frozen for
  // four cycles before the current one, and from then on nothing new can start, so an
  // idle spy stays idle.
  logic [3:0] frozen_history;             // frozen in each of the last four cycles

  always_ff @(posedge clk) begin
    frozen_history <= rst ? 4'd0 : {frozen_history[2:0], frozen};
    all_idle <= state == M_IDLE && &stream_quiet && seed_count == 0 && in_record == '0 &&
                cut == '0 && !stage_valid && out_held == 0;
  end

  assign marker_due = rearm_pending || (frozen && &frozen_history && !freeze_sent && all_idle);
  assign marker_is_rearm = rearm_pending;

  // The pick is registered, so the merger takes it a cycle after the eligibility that it
  // came from, and the eligibility of the streams is registered too, so a stream may be
  // picked two cycles after it ran dry. Such a stream is left again at once. The seed queue
  // counts only if a seed is left besides the one being sent, because an empty queue must
  // never be picked. A pick is taken only in the cycle after the last seed step, which pops
  // the seed, so this is the queue after the pop without the pop's path from merge_go.
  logic [NUM_SOURCES-1:0] after;
  logic [NUM_STREAMS-1:0] stream_eligible;

  always_ff @(posedge clk)
    for (int s = 0; s < NUM_STREAMS; s++)
      stream_eligible[s] <= stream_controls[s] != 0 || stream_level[s] >= 7'(THRESHOLD);

  assign eligible = {seed_count > 3'd1 || (seed_count == 3'd1 && state != M_SEED), stream_eligible};

  // Round robin: the first eligible source at or after round_robin, else the first one.
  always_comb begin
    for (int s = 0; s < NUM_SOURCES; s++) after[s] = 4'(s) >= round_robin;
    pick = '0;
    pick_valid = |eligible;
    for (int s = NUM_SOURCES - 1; s >= 0; s--)
      if (eligible[s]) pick = 4'(s);
    for (int s = NUM_SOURCES - 1; s >= 0; s--)
      if (eligible[s] && after[s]) pick = 4'(s);
  end

  always_ff @(posedge clk) begin
    picked       <= pick;
    picked_valid <= !rst && !flush && pick_valid && cut == '0;
    picked_seed  <= pick == 4'(NUM_STREAMS);
    picked_after <= pick == 4'(NUM_SOURCES - 1) ? 4'd0 : pick + 1'b1;
    for (int s = 0; s < NUM_STREAMS; s++) picked_one[s] <= pick == 4'(s);
  end

  logic [STREAM_BITS-1:0] head;
  logic [65:0] seed_head;

  assign head = stream_head[selected[2:0]];
  assign seed_head = seed_queue[seed_read];

  // The stream words and the other words are registered apart and joined behind the
  // register, so the one-hot OR of the streams does not also pass the state multiplexer.
  always_comb begin
    stream_word = '0;
    for (int s = 0; s < NUM_STREAMS; s++)
      if (selected_one[s]) stream_word |= stream_candidate[s];
  end

  always_comb begin
    merge_valid  = 1'b0;
    merge_word   = '0;
    seed_pop     = 1'b0;
    marker_taken = 1'b0;
    case (state)
      M_IDLE: if (marker_due && !flush) begin
        merge_valid    = 1'b1;
        merge_word     = marker_word(rearm_pending ? CTRL_REARM : CTRL_FREEZE);
        marker_taken = merge_go;
      end
      M_STREAM: merge_valid = |(selected_one & stream_offer);
      M_CUT: begin
        merge_valid = 1'b1;
        merge_word  = cut_step ? close_word(1'b1, 1'b1, 2'b00) : cut_open;
      end
      M_SEED: begin
        merge_valid = 1'b1;
        case (seed_step)
          2'd0: merge_word = open_word(SOURCE_SEEDS, record_tag(seed_head[65:54], 7'd0));
          2'd1: merge_word = {5'd0, seed_head[65:34]};
          2'd2: merge_word = {3'd0, seed_head[33:0]};
          default: begin
            merge_word = close_word(1'b1, 1'b0, 2'b00);
            seed_pop = merge_go;
          end
        endcase
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      state       <= M_IDLE;
      round_robin <= '0;
      in_record   <= '0;
      part_open   <= 1'b0;
    end else begin
      case (state)
        M_IDLE: if (!marker_due && picked_valid) begin
          selected     <= picked;
          selected_one <= picked_one;
          round_robin  <= picked_after;
          part_open   <= 1'b0;
          state       <= picked_seed ? M_SEED : M_STREAM;
        end else if (!marker_due && cut != '0) begin
          state <= M_CUT;
        end
        M_STREAM: if (merge_go) begin
          if (stream_empty[selected[2:0]] || (part_full && !head[36])) begin
            state <= M_IDLE;
          end else if (head[36] && head[35:34] == CTRL_OPEN) begin
            in_record[selected[2:0]]    <= 1'b1;
            record_tag_of[selected[2:0]] <= head[23:8];
            part_open <= 1'b1;
          end else if (!part_open) begin
            part_open <= 1'b1;
          end else begin
            if (head[36]) begin
              in_record[selected[2:0]] <= 1'b0;
              state <= M_IDLE;
            end
          end
        end
        M_SEED: if (merge_go && seed_step == 2'd3) state <= M_IDLE;
        M_CUT:  if (merge_go && cut_step) state <= M_IDLE;
        default: state <= M_IDLE;
      endcase
    end
  end

  // PART COUNTERS
  // Cleared in every idle cycle and so on every entry, without the reset, which would
  // otherwise meet the merger's decision at their reset pins.
  always_ff @(posedge clk)
    case (state)
      M_IDLE: begin
        part_words <= '0;
        part_full  <= 1'b0;
        seed_step  <= '0;
        cut_step   <= 1'b0;
      end
      M_STREAM: if (merge_go && part_open && !stream_empty[selected[2:0]] &&
                    !(part_full && !head[36]) && !(head[36] && head[35:34] == CTRL_OPEN)) begin
        part_words <= part_words + 1'b1;
        part_full  <= part_words + 1'b1 == 7'(FRAGMENT_WORDS);
      end
      M_SEED: if (merge_go) seed_step <= seed_step + 1'b1;
      M_CUT:  if (merge_go) cut_step <= 1'b1;
      default: ;
    endcase

  // RECORDS CUT BY A CORE RESET
  // A record that had a part sent when the core reset came may have earlier parts in the
  // ring that ended only because their source ran dry. The record therefore gets one more
  // part after the re-arm marker, with no words and both the last and truncated flags. The
  // flags and record_tag_of are kept through the reset, and rst_q starts high so that the
  // first reset takes nothing. A lane reset alone empties the ring and drops the flags.
  logic rst_q = 1'b1;

  always_ff @(posedge clk) begin
    rst_q <= rst;
    if (rst && !rst_q)
      cut <= cut | in_record;
    else if (flush_next && !flush && !rst)
      cut <= '0;
    else if (state == M_CUT && merge_go && cut_step)
      cut <= cut & ~cut_pick;
  end

  always_ff @(posedge clk) begin
    cut_pick <= cut & (~cut + 1'b1);
    cut_open <= '0;
    for (int s = NUM_STREAMS - 1; s >= 0; s--)
      if (cut[s])
        cut_open <= open_word(s < NUM_LINKS ? 4'(s) : SOURCE_LANE0 + 4'(s - NUM_LINKS),
                              record_tag_of[s]);
  end

  // STREAM FLAGS
  // A flag per stream stands for the state and the one-hot choice, with the state register's
  // own transitions, so that the pop of a merger slice starts from flip-flops that can sit
  // beside the slice.
  always_ff @(posedge clk)
    for (int s = 0; s < NUM_STREAMS; s++)
      if (rst || flush)
        streaming[s] <= 1'b0;
      else if (state == M_IDLE)
        streaming[s] <= !marker_due && picked_valid && picked_one[s];
      else if (stream_leave[s])
        streaming[s] <= 1'b0;

`ifndef SYNTHESIS
  // The flags and the state start undefined, so the check waits for the first reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    if (reset_seen && !rst && streaming != (state == M_STREAM ? selected_one : '0))
      $error("spy_capture: stream flags %b, state %0d, selection %b", streaming, state, selected_one);
  end
`endif

  // Each stream works out its own pop and its own next word from its own head, and the
  // selection is a one-hot OR of the results, off the path of the head multiplexer.
  // The slice takes the pop without the empty test, because an empty slice loads anyway, so
  // its handshake never waits for its own valid flag to go round the merger.
  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_pop
    wire [STREAM_BITS-1:0] own = stream_head[s];
    wire ends_part = stream_empty[s] || (part_full && !own[36]);
    wire is_open   = own[36] && own[35:34] == CTRL_OPEN;

    assign slice_take[s] = streaming[s] && merge_go && !(part_full && !own[36]) &&
                           (part_open || is_open);
    assign stream_pop[s] = slice_take[s] && !stream_empty[s];
    assign stream_leave[s] = streaming[s] && merge_go &&
                             (ends_part || (part_open && own[36] && !is_open));
    assign stream_offer[s] = !ends_part || part_open;
    assign stream_candidate[s] = ends_part ? close_word(1'b0, 1'b0, 2'b00)
                               : (is_open || part_open) ? own
                               : open_word(s < NUM_LINKS ? 4'(s) : SOURCE_LANE0 + 4'(s - NUM_LINKS),
                                           record_tag_of[s]);
  end

  // OUTPUT BUFFER
  // A register stage and four words between the merger and the capture FIFO, so that the
  // merger decides from registers and not from the FIFO's ready. The words in the stage
  // and the buffer are out_held plus stage_valid, which keeps the merger's own output off
  // the count that it reads.
  assign merge_go  = !(out_held == 3'd4 || (out_held == 3'd3 && stage_valid));
  assign out_valid = out_held != 3'd0;
  assign out_word  = out_buffer[out_read];

  always_ff @(posedge clk) begin
    stage_stream <= state == M_STREAM ? stream_word : '0;
    stage_other  <= merge_word;
    if (stage_valid) out_buffer[out_write] <= stage_stream | stage_other;
    if (rst || flush) begin
      stage_valid <= 1'b0;
      out_held    <= '0;
      out_read    <= '0;
      out_write   <= '0;
    end else begin
      stage_valid <= merge_valid && merge_go;
      if (stage_valid)            out_write <= out_write + 1'b1;
      if (out_valid && out_ready) out_read  <= out_read + 1'b1;
      out_held  <= out_held + 3'(stage_valid) - 3'(out_valid && out_ready);
    end
  end

  // COUNTERS AND REGISTERS
  // The events of the sources are added up in one cycle and counted in the next.
  logic [31:0] dropped;
  logic [3:0]  dropped_count, dropped_now;
  logic [32:0] dropped_sum;

  always_comb begin
    dropped_count = '0;
    for (int s = 0; s < NUM_SOURCES; s++) dropped_count += 4'(dropped_event[s]);
  end

  always_ff @(posedge clk) dropped_now <= rst ? 4'd0 : dropped_count;

  assign dropped_sum = {1'b0, dropped} + 33'(dropped_now);

  always_ff @(posedge clk) begin
    if (rst)                  dropped <= '0;
    else if (dropped_sum[32]) dropped <= '1;
    else                      dropped <= dropped_sum[31:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_select <= 1'b0;
    end else if (reg_req) begin
      reg_select <= reg_addr[15:5] == 11'h030;
      case (reg_addr[4:0])
        5'h00: reg_rdata <= {27'd0, freeze_mask, 2'b00};
        5'h01: reg_rdata <= {23'd0, freeze_cause, !flush, ring_frozen, frozen, capture_enable};
        5'h02: reg_rdata <= 32'(ring_write_pointer);
        5'h03: reg_rdata <= ring_wraps;
        5'h04: reg_rdata <= ring_records;
        5'h05: reg_rdata <= dropped;
        default: reg_rdata <= '0;
      endcase
    end
  end

endmodule
