// Multicast router: per-engine lane buffers in block RAM, sent whole regions in seed order.
module multicast
  import jroi_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // region entries from the engines
  input  lane_entry_t  in_entry  [NUM_ENGINES],
  input  logic         in_valid  [NUM_ENGINES],
  input  logic         in_bank   [NUM_ENGINES],
  input  logic [NUM_LANES-1:0] in_mask [NUM_ENGINES],
  output logic         in_accept [NUM_ENGINES],

  // region order, one push per dispatched seed
  input  logic         order_push,
  input  logic         order_engine,
  input  logic         order_bank,
  input  logic [NUM_LANES-1:0] order_mask,
  output logic         order_room,

  output lane_entry_t  lane_entry [NUM_LANES],
  output logic         lane_valid [NUM_LANES],
  input  logic         lane_ready [NUM_LANES],

  input  logic         lane_reset [NUM_LANES], // lane queue in reset, registered
  input  logic [TIME_BITS-1:0] lane_time_gray, // lane timebase, gray coded, lane domain

  // regions that the engines may stop sending
  output logic [TIME_BITS-1:0] lane_now,
  output logic         drop_dead   [NUM_ENGINES][NUM_LANES][2],
  output logic         drop_parity [NUM_ENGINES][NUM_LANES][2]
);

  // LANE TIME
  // The timebase steps once a lane cycle, so a core sample may skip a count but always
  // reads a value that the counter held. The copy lags the lane time, so a region that it
  // finds late is late.
  logic [TIME_BITS-1:0] lane_gray_meta, lane_gray_sync;
  logic [TIME_BITS-1:0] now;

  always_ff @(posedge clk) begin
    lane_gray_meta <= lane_time_gray;
    lane_gray_sync <= lane_gray_meta;
    for (int i = 0; i < TIME_BITS; i++)
      now[i] <= ^(lane_gray_sync >> i);
  end

  assign lane_now = now;

  // LANE BUFFERS
  // One per engine and lane, with a half for each engine bank.
  logic        buffer_room  [NUM_ENGINES][NUM_LANES][2];
  logic        buffer_valid [NUM_ENGINES][NUM_LANES][2];
  lane_entry_t buffer_head  [NUM_ENGINES][NUM_LANES][2];
  logic        buffer_take  [NUM_ENGINES][NUM_LANES][2];
  logic        buffer_records [NUM_ENGINES][NUM_LANES][2];
  logic        buffer_close [NUM_ENGINES][NUM_LANES][2];
  logic        count_valid  [NUM_ENGINES][NUM_LANES][2];
  logic [7:0]  count_value  [NUM_ENGINES][NUM_LANES][2];
  logic        count_take   [NUM_ENGINES][NUM_LANES][2];

  // Each engine keeps a copy of its buffers' room beside its send stage, so the accept
  // never waits for wires from four buffers across the die. Records never wait for room.
  // A buffer drops a record that finds it nearly full, so only headers and end entries can
  // hold an engine, and they cannot fill a buffer (doc/spec.rst, Truncation).
  // The accepted entry is registered beside the engine as well, so every wire across the
  // die to a buffer starts at a flip-flop. The buffers' room margins count this register.
  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
    logic [NUM_LANES-1:0] room;
    logic                 room_near [NUM_LANES][2];
    lane_entry_t          push_entry;
    logic                 push_half;
    logic [NUM_LANES-1:0] push_write;

    always_ff @(posedge clk) begin
      push_entry <= in_entry[engine];
      push_half  <= in_bank[engine];
      for (int lane = 0; lane < NUM_LANES; lane++)
        push_write[lane] <= !rst && in_accept[engine] && in_mask[engine][lane];
    end

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
      always_ff @(posedge clk)
        room_near[lane] <= buffer_room[engine][lane];

      assign room[lane] = room_near[lane][in_bank[engine]] || !in_mask[engine][lane];

      multicast_buffer u_buffer (
        .clk, .rst,
        .in_entry    (push_entry),
        .in_write    (push_write[lane]),
        .in_half     (push_half),
        .in_room     (buffer_room[engine][lane]),
        .out_entry   (buffer_head[engine][lane]),
        .out_valid   (buffer_valid[engine][lane]),
        .out_take    (buffer_take[engine][lane]),
        .out_records (buffer_records[engine][lane]),
        .close       (buffer_close[engine][lane]),
        .count_valid (count_valid[engine][lane]),
        .count_value (count_value[engine][lane]),
        .count_take  (count_take[engine][lane]),
        .write_dead  (drop_dead[engine][lane]),
        .write_parity(drop_parity[engine][lane])
      );
    end

    assign in_accept[engine] = in_valid[engine] &&
                               (&room || in_entry[engine].kind == LQ_SHORT || in_entry[engine].kind == LQ_LONG);
  end

  // REGION ORDER AND LANE OUTPUT
  logic [NUM_LANES-1:0] order_space;

  // Registered, so it may be one push late. Each lane's flag is a register beside its order
  // counters, so only four flip-flops meet here.
  always_ff @(posedge clk)
    order_room <= !rst && &order_space;

  localparam int SKIP_AHEAD = 15;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    (* ram_style = "distributed" *)
    logic [1:0] order_mem [64];        // {engine, bank}
    logic [5:0] order_wr, order_rd;
    logic [6:0] order_level;
    logic       order_write, level_up, level_down, space_next;
    logic [1:0] order_source;          // {engine, bank}
    logic [1:0] current, following;
    logic       current_valid, following_valid, fetch, advance;
    logic       lane_free, take, take_end, region_done;
    lane_entry_t head;
    logic [TIME_BITS-1:0] deadline;
    logic [1:0] flags;                 // window clipped, incomplete, from the high header entry
    logic       header_sent, header_fresh, late, started, written, cut;
    logic       close_wanted, close_now;
    logic [3:0] counts;                // a drop count waits in the half {engine, bank}
    logic [1:0] count_pick;
    logic       count_turn, count_now;

    // The order memory holds 64 regions. When one lane has 60 regions waiting, dispatch
    // stops until that lane sends one; the regions already dispatched are all in their
    // engines, so they still reach the buffers and the lane drains. The source of the next region
    // is fetched ahead into a register, so that the end of a region moves it to the current
    // one without the memory read or the pointer compare in that path.
    // The push is registered beside each lane's counters, so that the mask from the dispatch
    // only drives flip-flops. A level of 59 leaves out the dispatches of five cycles: those
    // in this register and in the dispatch's push register, the dispatch of the same cycle,
    // and two more that order_room and its copy at the dispatch still let through. Each
    // engine is loaded at most every third cycle, so four of them are pushes at most, and
    // the level stays at 59 + 4 = 63 or below.
    always_ff @(posedge clk) begin
      order_write  <= !rst && order_push && order_mask[lane];
      order_source <= {order_engine, order_bank};
    end

    assign fetch = order_level != 7'd0 && !following_valid;

    // ORDER SPACE
    // The flag is registered from the level that the counter takes at the same edge, so it
    // equals order_level < 60 in every cycle. Only levels 59 and 60 can cross the limit in
    // one step, so no adder sits in front of it.
    assign level_up   = order_write && !fetch;
    assign level_down = fetch && !order_write;
    assign space_next = order_level < 7'd59 || (order_level == 7'd59 && !level_up) ||
                        (order_level == 7'd60 && level_down);

    always_ff @(posedge clk)
      order_space[lane] <= rst || space_next;

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (!rst) begin
        if (order_space[lane] != (order_level < 7'd60))
          $error("multicast: lane %0d space flag %0b at level %0d", lane, order_space[lane], order_level);
        if (order_level > 7'd64)
          $error("multicast: lane %0d order level %0d over the memory", lane, order_level);
      end
`endif

    // LATE REGION
    // The output register is written four core cycles after the lane time is sampled, and
    // an entry reaches the lane transmitter's take six lane cycles after that at the
    // earliest, where a short record passes only with five cycles to spare. Once the time
    // seen is within fifteen cycles of the deadline of the region on the lane, no record of
    // that region that is still in its buffer can leave. Removing a register from either
    // path breaks this.
    // The lane then closes the region with an end entry of its own as soon as the buffer
    // offers one of those records, and goes on to the next region, while the buffer drops
    // the rest of the region in the background. A region whose buffer offers nothing may
    // have sent all its records, so it waits for the engine's end entry.
    // The lane takes nothing in the cycle after a high header entry, in which the late flag
    // still belongs to the region ahead.
    // A lane reset flushes the queue, so a region that had an entry in it has lost its header
    // or part of it, and the lane transmitter drops the rest. It is closed as well, so that
    // the lane does not wait for the rest to be taken one entry a cycle. An entry still in
    // the output register is written after the reset and is not lost.
    assign lane_free = !lane_valid[lane] || lane_ready[lane];
    assign head = buffer_head[current[1]][lane][current[0]];
    assign close_wanted = header_sent && (late || cut) &&
                          buffer_records[current[1]][lane][current[0]];
    assign take = current_valid && buffer_valid[current[1]][lane][current[0]] && lane_free &&
                  !count_turn && !close_wanted && !header_fresh;
    assign take_end = take && head.kind == LQ_END;
    assign close_now = current_valid && close_wanted && lane_free && !count_turn;
    assign region_done = take_end || close_now;
    assign advance = following_valid && (!current_valid || region_done);

    always_ff @(posedge clk) begin
      if (take && head.kind == LQ_HEADER_HI) begin
        deadline <= head.data[47:32];
        flags <= head.data[30:29];
      end
      late <= header_sent && $signed(now - deadline + TIME_BITS'(SKIP_AHEAD)) >= 0;
      header_fresh <= !rst && take && head.kind == LQ_HEADER_HI;
      if (rst || region_done) begin
        header_sent <= 1'b0;
        started <= 1'b0;
        written <= 1'b0;
        cut <= 1'b0;
      end else begin
        if (take && head.kind == LQ_HEADER_HI)
          header_sent <= 1'b1;
        if (take && head.kind == LQ_HEADER_LO)
          started <= 1'b1;
        if (started && lane_valid[lane] && lane_ready[lane])
          written <= 1'b1;
        if (lane_reset[lane] && written)
          cut <= 1'b1;
      end
    end

    // COUNT ENTRIES
    // A buffer that dropped the end entry of a closed region holds its record count until
    // the lane passes it on in an entry of its own. The count goes first, so it is always
    // passed on before that half can close another region.
    for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_take
      for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        assign buffer_take[engine][lane][bank]  = take && current == {1'(engine), 1'(bank)};
        assign buffer_close[engine][lane][bank] = close_now && current == {1'(engine), 1'(bank)};
        assign counts[2*engine + bank] = count_valid[engine][lane][bank];
        assign count_take[engine][lane][bank] = count_now && count_pick == {1'(engine), 1'(bank)};
      end
    end

    assign count_pick = counts[0] ? 2'd0 : counts[1] ? 2'd1 : counts[2] ? 2'd2 : 2'd3;
    assign count_now = count_turn && lane_free && |counts;

    always_ff @(posedge clk) begin
      count_turn <= !rst && |counts && !count_now;
      if (order_write)
        order_mem[order_wr] <= order_source;
      if (fetch)
        following <= order_mem[order_rd];
      if (advance)
        current <= following;
      if (take)
        lane_entry[lane] <= head;
      else if (close_now)
        lane_entry[lane] <= '{kind: LQ_END, data: {45'd0, 1'b1, flags}};
      else if (count_now)
        lane_entry[lane] <= '{kind: LQ_COUNT,
                              data: {32'd0, count_value[count_pick[1]][lane][count_pick[0]], 8'd0}};
      if (rst) begin
        order_wr <= '0;
        order_rd <= '0;
        order_level <= '0;
        current_valid <= 1'b0;
        following_valid <= 1'b0;
        lane_valid[lane] <= 1'b0;
      end else begin
        if (order_write)
          order_wr <= order_wr + 6'd1;
        if (fetch)
          order_rd <= order_rd + 6'd1;
        if (level_up)
          order_level <= order_level + 7'd1;
        else if (level_down)
          order_level <= order_level - 7'd1;
        if (fetch)
          following_valid <= 1'b1;
        else if (advance)
          following_valid <= 1'b0;
        if (advance)
          current_valid <= 1'b1;
        else if (region_done)
          current_valid <= 1'b0;
        if (take || close_now || count_now)
          lane_valid[lane] <= 1'b1;
        else if (lane_ready[lane])
          lane_valid[lane] <= 1'b0;
      end
    end
  end

endmodule

// One engine's buffer for one lane: two 256-entry halves in block RAM, each with a five-entry output stage.
module multicast_buffer
  import jroi_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  lane_entry_t  in_entry,
  input  logic         in_write,
  input  logic         in_half,
  output logic         in_room     [2],

  output lane_entry_t  out_entry   [2],
  output logic         out_valid   [2],
  input  logic         out_take    [2],
  output logic         out_records [2],   // the stage holds records of the head region only
  input  logic         close       [2],   // the lane closed the head region
  output logic         count_valid [2],
  output logic [7:0]   count_value [2],   // records of the closed region, from its end entry
  input  logic         count_take  [2],
  output logic         write_dead  [2],   // the region being written is dropped here
  output logic         write_parity [2]   // its parity, from its high header entry
);

  // A record that finds this many entries ahead in its half cannot leave within 2 us,
  // because the lane takes at most one entry a core cycle (doc/spec.rst, Truncation).
  localparam int RECORD_LIMIT = 152;

  // A half holds at most this many regions whose end entry waits in its RAM, so that the
  // end table stays small. The room falls two short of the 32-entry table. Five entries can
  // still arrive after it falls (see the room below), and at most two of them are end
  // entries, because the next region's two header entries come between any two of them.
  localparam int END_LIMIT = 30;

  // BLOCK RAM
  // The engine's push is registered beside the engine and again here, so the wires across
  // the die run from flip-flop to flip-flop. The read address is registered a cycle after
  // the read is chosen, so that it can sit beside the RAM while the buffer's logic is drawn
  // toward the engines and the lanes, and the read data is registered once more because
  // the inferred RAM has no output register.
  lane_entry_t mem [512];
  lane_entry_t write_entry, read_data, stage_data;
  logic        write, write_half;
  logic [1:0]  write_to, record_to, end_to;    // this cycle's write, by half
  logic [8:0]  wr_ptr [2];
  logic [8:0]  rd_ptr [2];
  logic [1:0]  want;
  logic        read, read_half, last_half;
  logic        fetch, fetch_half;           // address registered, RAM read this cycle
  logic [7:0]  fetch_address;
  logic        read_pending, pending_half;  // read_data valid this cycle
  logic        fill_pending, fill_half;     // stage_data valid this cycle
  logic [2:0]  stage_level [2];
  logic [1:0]  drained;                     // nothing of the half in the RAM or read pipeline
  logic [1:0]  direct;                      // write register straight into the output stage
  logic [1:0]  full;                        // RECORD_LIMIT entries or more
  logic [1:0]  discarding;                  // records of the region being written are dropped
  logic [1:0]  swallow;                     // the closed region is dropped up to its end entry
  lane_entry_t stage_in;

  // The write is also registered by half and kind with this buffer's own write enable,
  // because synthesis merges write_entry and write_half across the four lanes' buffers of
  // an engine, and the output stage flags are timed from these registers.
  always_ff @(posedge clk) begin
    write_entry <= in_entry;
    write_half  <= in_half;
    write       <= !rst && in_write;
    for (int half = 0; half < 2; half++) begin
      write_to[half]  <= !rst && in_write && in_half == 1'(half);
      record_to[half] <= !rst && in_write && in_half == 1'(half) &&
                         (in_entry.kind == LQ_SHORT || in_entry.kind == LQ_LONG);
      end_to[half]    <= !rst && in_write && in_half == 1'(half) && in_entry.kind == LQ_END;
    end
    if (write)
      mem[{write_half, wr_ptr[write_half][7:0]}] <= write_entry;
    if (fetch)
      read_data <= mem[{fetch_half, fetch_address}];
    stage_data <= read_data;
  end

  // The read is decided without out_take, which keeps the lane's handshake off the block
  // RAM enable. Three reads can be in flight, so five stage entries let the lane take one
  // entry every cycle. The halves share the read port, and take turns when both want it.
  for (genvar half = 0; half < 2; half++) begin : g_want
    logic [2:0] in_flight;
    assign in_flight = 3'(fetch && fetch_half == 1'(half)) +
                       3'(read_pending && pending_half == 1'(half)) +
                       3'(fill_pending && fill_half == 1'(half));
    assign want[half] = wr_ptr[half] != rd_ptr[half] && stage_level[half] + in_flight < 3'd5 &&
                        !g_half[half].flush;
  end

  assign read = |want;
  assign read_half = &want ? !last_half : want[1];

  // OUTPUT STAGES
  // A half that has drained takes the entry from the write register straight into its
  // output stage and skips the four RAM cycles. Both halves share one multiplexer in front
  // of their stages, so a direct write waits while either half fills from the RAM. The RAM
  // is written all the same, at an address that stays beyond the write pointer, so its
  // write enable keeps its timing.
  assign stage_in = fill_pending ? stage_data : write_entry;

  // Room is kept seven entries short of full. It is registered here and again beside the
  // engine, so the engine can accept in the cycle that it is taken from and in two more,
  // behind the two entries already in the push register beside the engine and in the write
  // register here. A chosen read reaches the RAM a cycle after the read pointer moves, so
  // at most 248 + 5 + 1 = 254 of the 256 entries are in use.
  for (genvar half = 0; half < 2; half++) begin : g_half
    lane_entry_t stage [8];
    logic [7:0]  stage_end;          // the stage entry at each position is an end entry
    logic [2:0]  stage_head, stage_taken, ends_out, level_next, ends_next;
    logic        fill, fill_drop, stored, head_end, self_take, end_dropped, swallow_next;
    logic        record_drop;
    logic        flush, jump;
    logic [8:0]  rd_next, target;

    // A half that has drained is below the record limit, so only discarding can drop a
    // record written direct, and that test takes two registers of this half.
    assign record_drop = record_to[half] && (discarding[half] || full[half]);
    assign direct[half] = write_to[half] && drained[half] && !fill_pending &&
                          stage_level[half] < 3'd5 && !(record_to[half] && discarding[half]) &&
                          !swallow[half];
    assign stored = write_to[half] && !record_drop && !direct[half];
    assign fill = fill_pending && fill_half == 1'(half);
    assign out_entry[half] = stage[stage_head];
    assign head_end = stage_end[stage_head];

    // END ENTRIES IN THE RAM
    // The address of every end entry stored in the RAM, oldest first, so that a closed
    // region can be passed over in one step. An address leaves the table when its entry is
    // read into the output stage or dropped there.
    (* ram_style = "distributed" *)
    logic [8:0]  end_mem [32];
    logic [4:0]  end_wr, end_rd;
    logic [5:0]  end_count;
    logic [8:0]  end_head;
    logic        end_push, end_pop;

    assign end_head = end_mem[end_rd];
    assign end_push = end_to[half] && !direct[half];  // never dropped
    assign end_pop  = fill && stage_data.kind == LQ_END;

    always_ff @(posedge clk)
      if (end_push)
        end_mem[end_wr] <= wr_ptr[half];

    // CLOSED REGION
    // Everything up to and including the region's end entry is dropped. An end entry
    // already in the output stage is reached by taking the stage one entry a cycle. With
    // none there, the stage is emptied, reads stop until the read pipeline is empty, and
    // then the read pointer moves onto the end entry in the RAM, or onto the write pointer
    // while the end entry has not been written. Entries read after that are dropped until
    // the end entry, and its record count goes to the lane transmitter in a count entry.
    assign fill_drop   = fill && swallow[half] && ends_out == 3'd0;
    assign self_take   = swallow[half] && ends_out != 3'd0;
    assign end_dropped = (fill_drop && stage_data.kind == LQ_END) || (self_take && head_end);
    assign jump   = flush && g_want[half].in_flight == 3'd0 && ends_out == 3'd0;
    assign target = end_count != 6'd0 ? end_head : wr_ptr[half];
    assign rd_next = jump ? target : rd_ptr[half] + 9'(read && read_half == 1'(half));

    assign stage_taken = (swallow[half] && ends_out == 3'd0) ? stage_level[half] :
                         3'(out_take[half] || self_take);
    assign level_next = stage_level[half] + 3'((fill && !fill_drop) || direct[half]) - stage_taken;
    assign ends_next = ends_out + 3'((fill && !fill_drop && stage_data.kind == LQ_END) ||
                                     (direct[half] && end_to[half])) -
                       3'((out_take[half] || self_take) && head_end);
    assign swallow_next = close[half] || (swallow[half] && !end_dropped);

    // REGION BEING WRITTEN
    // A closed region whose end entry is not stored yet is the one that the engine is still
    // writing, as is a region whose records pass the record limit.
    always_ff @(posedge clk) begin
      if (write_to[half] && write_entry.kind == LQ_HEADER_HI)
        write_parity[half] <= write_entry.data[31];
      write_dead[half] <= !rst && ((swallow[half] && end_count == 6'd0 && ends_out == 3'd0) ||
                                   discarding[half]);
    end

    // The lane's take and close read these flags straight from flip-flops, so they are
    // registered from the stage's next state.
    always_ff @(posedge clk) begin
      out_valid[half] <= !rst && level_next != 3'd0 && !swallow_next;
      out_records[half] <= !rst && level_next != 3'd0 && ends_next == 3'd0 && !swallow_next;
    end

    always_ff @(posedge clk) begin
      if ((fill && !fill_drop) || direct[half]) begin
        stage[stage_head + stage_level[half]] <= stage_in;
        stage_end[stage_head + stage_level[half]] <= stage_in.kind == LQ_END;
      end
      if (rst) begin
        wr_ptr[half] <= '0;
        rd_ptr[half] <= '0;
        stage_level[half] <= '0;
        stage_head <= '0;
        in_room[half] <= 1'b0;
        full[half] <= 1'b0;
        drained[half] <= 1'b1;
        discarding[half] <= 1'b0;
        swallow[half] <= 1'b0;
        flush <= 1'b0;
        count_valid[half] <= 1'b0;
        end_wr <= '0;
        end_rd <= '0;
        end_count <= '0;
        ends_out <= '0;
      end else begin
        if (stored)
          wr_ptr[half] <= wr_ptr[half] + 9'd1;
        rd_ptr[half] <= rd_next;
        stage_level[half] <= level_next;
        stage_head <= stage_head + stage_taken;
        in_room[half] <= 9'(wr_ptr[half] - rd_ptr[half]) < 9'd249 &&
                         end_count < 6'(END_LIMIT);

        // Both flags are taken from the pointers before this cycle's read and jump. The
        // limit is one higher to cover the read, and a jump clears both for a cycle, which
        // is safe because it only lets a record in and sends a write through the RAM.
        full[half] <= !jump && 9'(wr_ptr[half] - rd_ptr[half]) >= 9'(RECORD_LIMIT + 1);
        drained[half] <= !jump && wr_ptr[half] == rd_ptr[half] && !stored &&
                         !(fetch && fetch_half == 1'(half)) &&
                         !(read_pending && pending_half == 1'(half));

        if (end_to[half])
          discarding[half] <= 1'b0;
        else if (record_drop)
          discarding[half] <= 1'b1;

        swallow[half] <= swallow_next;
        if (close[half])
          flush <= 1'b1;
        else if (end_dropped || (flush && g_want[half].in_flight == 3'd0))
          flush <= 1'b0;

        if (end_dropped) begin
          count_valid[half] <= 1'b1;
          count_value[half] <= fill_drop ? stage_data.data[15:8] : out_entry[half].data[15:8];
        end else if (count_take[half]) begin
          count_valid[half] <= 1'b0;
        end

        if (end_push)
          end_wr <= end_wr + 5'd1;
        if (end_pop)
          end_rd <= end_rd + 5'd1;
        end_count <= end_count + 6'(end_push) - 6'(end_pop);
        ends_out <= ends_next;
      end
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (!rst) begin
        if (drained[half] && !(wr_ptr[half] == rd_ptr[half] && g_want[half].in_flight == 3'd0))
          $error("multicast_buffer: half %0d drained although its pointers differ", half);
        if (stage_level[half] > 3'd5)
          $error("multicast_buffer: half %0d output stage holds %0d entries", half,
                 stage_level[half]);
        if (end_count > 6'd32 || (end_push && end_count == 6'd32))
          $error("multicast_buffer: half %0d holds more than 32 end entries", half);
        if (write && write_half == 1'(half) &&
            10'(9'(wr_ptr[half] - rd_ptr[half])) + 10'(fetch && fetch_half == 1'(half)) >= 10'd256)
          $error("multicast_buffer: half %0d written over an entry still to be read", half);
        if (close[half] && (swallow[half] || !out_records[half]))
          $error("multicast_buffer: half %0d closed while it offers no record of the region", half);
        if (out_take[half] && !out_valid[half])
          $error("multicast_buffer: half %0d taken while it offers nothing", half);
        if (end_dropped && count_valid[half] && !count_take[half])
          $error("multicast_buffer: half %0d drop count still waits for the lane", half);
      end
`endif
  end

  always_ff @(posedge clk) begin
    fetch_half    <= read_half;
    fetch_address <= rd_ptr[read_half][7:0];
    pending_half  <= fetch_half;
    fill_half     <= pending_half;
    if (rst) begin
      fetch        <= 1'b0;
      read_pending <= 1'b0;
      fill_pending <= 1'b0;
      last_half    <= 1'b0;
    end else begin
      fetch        <= read;
      read_pending <= fetch;
      fill_pending <= read_pending;
      if (read)
        last_half <= read_half;
    end
  end

endmodule
