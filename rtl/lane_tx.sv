// Lane transmitter: region framing, deadline truncation, 2:1 gearbox and DDR output.
/* verilator lint_off PROCASSINIT */
module lane_tx
  import jroi_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk_core,
  input  logic        rst_core,
  input  lane_entry_t in_entry,       // core side of the lane queue
  input  logic        in_valid,
  output logic        in_ready,
  output logic        in_reset,       // the queue is in reset, registered on clk_core

  input  logic        clk_lane,       // 100 MHz
  input  logic        clk_fast,       // 200 MHz, same phase as clk_lane
  input  logic        clk_fast90,     // 200 MHz, 1.25 ns after clk_fast, for the forwarded clock
  input  logic        rst_lane,
  input  logic [TIME_BITS-1:0] lane_time, // lane domain timebase

  output logic        pad_clk,
  output logic [3:0]  pad_data,

  output logic [31:0] cnt_regions,     // lane-domain counters
  output logic [31:0] cnt_records,
  output logic [31:0] cnt_long_records,
  output logic [31:0] cnt_truncated,
  output logic [31:0] cnt_dropped
);
  localparam int FIFO_DEPTH_LOG2 = 9;

  // The queue lets in only a few entries, so that a late region's records wait in the
  // multicast buffer, where they can be skipped, rather than here, where each costs a lane
  // cycle (doc/spec.rst, Truncation).
  localparam int QUEUE_LIMIT = 12;

  // Lane ticks from the cycle that takes a record from the queue, less its own length in
  // symbols, to the lane time at which its last bit has left the pins.
  localparam int OUTPUT_LATENCY = 3;

  // LANE QUEUE
  lane_entry_t queue_entry;
  logic queue_valid, queue_ready, queue_in_reset, queue_write_reset;
  logic entry_valid, entry_take;

  // The queue's read side takes the lane reset from a register of its own, a cycle after
  // the rest of the lane, because the lane's reset copy drives the whole lane and sits away
  // from the queue. A word taken in that cycle goes to the entry stage or the framing,
  // which are already in reset.
  logic rst_queue_read = 1'b1;

  always_ff @(posedge clk_lane)
    rst_queue_read <= rst_lane;

  // The write side does the same with the core reset. Its copy gated the queue's ready,
  // which reaches every register of the multicast's lane output through the take.
  logic rst_queue_write = 1'b1;

  always_ff @(posedge clk_core)
    rst_queue_write <= rst_core;

  // The queue's block RAMs sit on fixed sites beside the lane pins, so its head register
  // feeds the entry stage and the header without a slice between them. The fetch follows
  // the synchronized pointer with no wait state.
  cdc_fifo #(.WIDTH($bits(lane_entry_t)), .DEPTH_LOG2(FIFO_DEPTH_LOG2), .REGISTERED_READY(1),
             .EARLY_FETCH(1), .READY_LIMIT(QUEUE_LIMIT)) u_queue (
    .wr_clk(clk_core), .wr_rst(rst_queue_write),
    .wr_data(in_entry), .wr_valid(in_valid), .wr_ready(in_ready), .wr_level(),
    .rd_clk(clk_lane), .rd_rst(rst_queue_read),
    .rd_data(queue_entry), .rd_valid(queue_valid), .rd_ready(queue_ready), .rd_level(),
    .wr_in_reset(queue_write_reset), .rd_in_reset(queue_in_reset)
  );

  always_ff @(posedge clk_core)
    in_reset <= queue_write_reset;

  // QUEUE HEAD
  // Both header entries are taken from the queue head. The low entry only loads
  // header_low, and the high entry starts the header once the entry stage is empty, so a
  // header never waits in the entry stage. Records and end entries go through it. A high
  // entry whose low entry was lost to a queue reset is dropped, and the rest of its region
  // with it, because it would go out with an earlier region's low half.
  logic head_low, head_high, header_ready, start_header, queue_take;
  logic [47:0] header_low;
  logic header_low_valid;

  assign head_low     = queue_entry.kind == LQ_HEADER_LO;
  assign head_high    = queue_entry.kind == LQ_HEADER_HI;
  assign start_header = queue_valid && head_high && header_ready && header_low_valid;
  assign queue_take   = queue_valid && !head_low && !head_high && (!entry_valid || entry_take);
  assign queue_ready  = head_low ||
                        (head_high ? header_ready || !header_low_valid : !entry_valid || entry_take);

  always_ff @(posedge clk_lane) begin
    if (queue_valid && head_low) header_low <= queue_entry.data;
    if (rst_lane || queue_in_reset)
      header_low_valid <= 1'b0;
    else if (queue_valid && head_low)
      header_low_valid <= 1'b1;
    else if (start_header)
      header_low_valid <= 1'b0;
  end

  // ENTRY STAGE
  // The entry is staged with its kind decoded and its record already placed as the shift
  // register takes it, so that the framing below selects among flip-flops.
  logic [1:0] entry_flags;            // end entry: window clipped, incomplete
  logic [7:0] entry_dropped;          // records dropped before the lane queue
  logic entry_cut;                    // end entry: records of the region never reached the queue
  logic [47:0] entry_shift;           // record placed at the top of out_shift
  logic entry_record, entry_long, entry_end, entry_count, entry_closed;
  logic [7:0] records_queued;         // records of the region taken from the queue

  // An end entry carries the number of records that its engine sent for the region, and
  // those that did not reach the queue were dropped in the multicast. A region that the
  // multicast closed itself is truncated, and its engine's count follows later in a count
  // entry. The records that the closed region had sent are kept as a credit against it, so
  // the counts of several closed regions may arrive in any order and DROPPED never steps
  // back.
  always_ff @(posedge clk_lane) begin
    if (start_header)
      records_queued <= '0;
    else if (queue_take && (queue_entry.kind == LQ_SHORT || queue_entry.kind == LQ_LONG) &&
             records_queued != 8'hFF)
      records_queued <= records_queued + 8'd1;
  end

  always_ff @(posedge clk_lane) begin
    if (rst_lane || queue_in_reset) entry_valid <= 1'b0;
    else if (queue_take) entry_valid <= 1'b1;
    else if (entry_take) entry_valid <= 1'b0;

    if (queue_take) begin
      entry_flags  <= queue_entry.data[1:0];
      entry_dropped <= queue_entry.kind == LQ_COUNT ? queue_entry.data[15:8] :
                       queue_entry.data[2] ? 8'd0 : queue_entry.data[15:8] - records_queued;
      entry_closed <= queue_entry.data[2];
      entry_cut    <= queue_entry.data[2] || queue_entry.data[15:8] != records_queued;
      entry_record <= queue_entry.kind == LQ_SHORT || queue_entry.kind == LQ_LONG;
      entry_long   <= queue_entry.kind == LQ_LONG;
      entry_end    <= queue_entry.kind == LQ_END;
      entry_count  <= queue_entry.kind == LQ_COUNT;
      entry_shift  <= (queue_entry.kind == LQ_LONG) ? queue_entry.data
                                                    : {queue_entry.data[31:0], 16'h0};
    end
  end

  // REGION FRAMING
  logic [79:0] out_shift;
  logic [2:0] out_count;             // symbols of out_shift still to send
  logic out_empty, out_free;         // out_count is 0, at most 1
  logic [15:0] symbol;
  logic [TIME_BITS-1:0] deadline;
  logic truncated;
  logic in_region;
  logic [7:0] records_sent;

  // The slack is registered a cycle ahead, one tick less, which is exact because the
  // timebase steps by one every lane cycle. The register holds the slack of the entry's
  // own length, chosen from the kind of the entry that the stage holds next.
  logic fits_short, fits_long, entry_fits, next_long;

  assign fits_short = $signed(deadline - lane_time - TIME_BITS'(OUTPUT_LATENCY + 1 + 2)) >= 0;
  assign fits_long  = $signed(deadline - lane_time - TIME_BITS'(OUTPUT_LATENCY + 1 + 3)) >= 0;
  assign next_long  = queue_take ? queue_entry.kind == LQ_LONG : entry_long;

  always_ff @(posedge clk_lane)
    entry_fits <= next_long ? fits_long : fits_short;

  // Actions of this cycle
  // A queue reset in mid-region loses its tail, so the region is closed with the truncated
  // and incomplete flags. Entries that follow outside a region are dropped. The close
  // takes the reset a cycle late from a register, which is safe because a unit reset of
  // the queue lasts several cycles and no entry leaves the queue during it.
  logic queue_was_reset;
  logic close_on_reset, send_record, load_entry, load_trailer;
  logic [2:0] trailer_flags;

  always_ff @(posedge clk_lane) queue_was_reset <= queue_in_reset;

  assign entry_take     = entry_valid && out_free;
  assign close_on_reset = queue_was_reset && in_region && out_empty;
  assign header_ready   = !entry_valid && out_free && !close_on_reset;
  assign send_record    = entry_record && in_region && !truncated && entry_fits;
  assign load_entry     = entry_take && !close_on_reset && send_record;
  assign load_trailer   = close_on_reset || (entry_take && entry_end && in_region);
  assign trailer_flags  = close_on_reset ? 3'b110 :
                          {truncated || entry_cut, entry_flags[0], entry_flags[1]};

  // Shift register
  // A load sets only the symbols that it sends, the rest is never shown, so the register
  // shifts in every cycle without an enable or a reset and the loads stay shallow.
  always_ff @(posedge clk_lane) begin
    out_shift <= {out_shift[63:0], 16'h0};
    if (load_trailer)      out_shift[79:64] <= {3'b111, trailer_flags, 2'b00, records_sent};
    else if (start_header) out_shift <= {3'b110, queue_entry.data[28:0], header_low};
    else if (load_entry)   out_shift[79:32] <= entry_shift;
  end

  logic ev_region, ev_record, ev_long, ev_truncated;
  logic [10:0] drop_pending;          // records dropped by the entry taken, none unless 0 to 255
  logic [7:0] ev_dropped;             // records dropped, here or before the queue
  logic [9:0] credit;                 // records sent by closed regions whose count is to come
  logic [10:0] count_excess, count_left, credit_sum;
  logic credit_room;
  logic rst_counters_core;

  cdc_sync_reset u_rst_counters (.clk(clk_lane), .rst_in(rst_core), .rst_out(rst_counters_core));

  // A count entry takes what it can from the credit and drops the rest. Count entries can be
  // taken on consecutive cycles, so the credit is settled in the cycle of the take, from the
  // sign of one subtraction, and the drops go out a cycle later from drop_pending. Every
  // drop takes that extra cycle, so no two meet in ev_dropped.
  assign count_excess = 11'(entry_dropped) - 11'(credit);
  assign count_left   = 11'(credit) - 11'(entry_dropped);

  // A closed region adds its records unless the sum would reach 3FFh
  assign credit_sum  = 11'(credit) + 11'(records_queued);
  assign credit_room = credit_sum < 11'h3FF;

  always_ff @(posedge clk_lane)
    ev_dropped <= drop_pending[10:8] != 3'd0 ? 8'd0 : drop_pending[7:0];

  always_ff @(posedge clk_lane) begin
    {ev_region, ev_record, ev_long, ev_truncated} <= '0;
    drop_pending <= '0;
    if (rst_lane) begin
      out_count <= '0;
      out_empty <= 1'b1;
      out_free <= 1'b1;
      symbol <= LANE_IDLE_SYMBOL;
      truncated <= 1'b0;
      in_region <= 1'b0;
      records_sent <= '0;
    end else begin
      symbol <= out_empty ? LANE_IDLE_SYMBOL : out_shift[79:64];

      // Symbol count
      // The two flags of the count are registered with it, for the actions above.
      if (load_trailer) begin
        out_count <= 3'd1;
        out_empty <= 1'b0;
        out_free  <= 1'b1;
      end else if (start_header || load_entry) begin
        out_count <= start_header ? 3'd5 : (entry_long ? 3'd3 : 3'd2);
        out_empty <= 1'b0;
        out_free  <= 1'b0;
      end else if (!out_empty) begin
        out_count <= out_count - 1'b1;
        out_empty <= out_count == 3'd1;
        out_free  <= out_count <= 3'd2;
      end

      // Region state and events
      if (close_on_reset) begin
        in_region <= 1'b0;
        ev_region <= 1'b1;
        ev_truncated <= 1'b1;
      end else if (start_header) begin
        deadline <= queue_entry.data[47:32];
        truncated <= 1'b0;
        in_region <= 1'b1;
        records_sent <= '0;
      end else if (entry_take) begin
        if (entry_record && in_region) begin
          if (send_record) begin
            if (records_sent != 8'hFF) records_sent <= records_sent + 1'b1;
            ev_record <= 1'b1;
            ev_long <= entry_long;
          end else begin
            truncated <= 1'b1;
            drop_pending <= 11'd1;
          end
        end
        if (entry_end && in_region) begin
          in_region <= 1'b0;
          ev_region <= 1'b1;
          ev_truncated <= truncated || entry_cut;
          drop_pending <= 11'(entry_dropped);
          if (entry_closed && credit_room) credit <= 10'(credit_sum);
        end
        if (entry_count) begin
          drop_pending <= count_excess;
          credit <= count_left[10] ? 10'd0 : count_left[9:0];
        end
      end
    end

    // The multicast keeps its counts through a lane reset and loses them in a core reset.
    if (rst_counters_core)
      credit <= '0;
  end

  // COUNTERS
  // The lane counters clear on the core reset too, like every other counter of the map.

  // The carry out of the increment marks the last value, so no 32-bit compare is built.
  function automatic logic [31:0] bump(input logic [31:0] count, input logic event_seen);
    logic [32:0] next;
    next = {1'b0, count} + 33'd1;
    return (event_seen && !next[32]) ? next[31:0] : count;
  endfunction

  function automatic logic [31:0] add(input logic [31:0] count, input logic [7:0] amount);
    logic [32:0] next;
    next = {1'b0, count} + 33'(amount);
    return next[32] ? '1 : next[31:0];
  endfunction

  // Both resets are joined in a register beside the counters, because the lane reset copy
  // comes from the middle of the die.
  logic counters_clear;

  always_ff @(posedge clk_lane) counters_clear <= rst_lane || rst_counters_core;

  always_ff @(posedge clk_lane) begin
    if (counters_clear) begin
      {cnt_regions, cnt_records, cnt_long_records, cnt_truncated, cnt_dropped} <= '0;
    end else begin
      cnt_regions      <= bump(cnt_regions, ev_region);
      cnt_records      <= bump(cnt_records, ev_record);
      cnt_long_records <= bump(cnt_long_records, ev_long);
      cnt_truncated    <= bump(cnt_truncated, ev_truncated);
      cnt_dropped      <= add(cnt_dropped, ev_dropped);
    end
  end

  // 2:1 GEARBOX
  // clk_fast samples the lane toggle on its falling edges, a quarter lane period from every
  // lane edge, and load_next marks the fast cycle that ends in the middle of a lane cycle.
  // The symbol is loaded on that middle edge, half a lane period after it changes, and
  // its second half follows from held_half on the next edge. These paths between two
  // outputs of one PLL are not timed by nextpnr and are bounded from the routed delays.
  // The pin registers add a fast cycle, so that the pins keep the timing of OUTPUT_LATENCY.
  logic lane_toggle = 1'b0;
  logic toggle_fall = 1'b0, toggle_rise = 1'b0, toggle_last = 1'b0, load_next = 1'b0;
  logic [3:0] first_bit = '0, second_bit = '0, pin_first = '0, pin_second = '0;
  logic [7:0] held_half = '0;

  always_ff @(posedge clk_lane) lane_toggle <= ~lane_toggle;
  always_ff @(negedge clk_fast) toggle_fall <= lane_toggle;

  // load_next is taken from rising-edge flip-flops alone, so that the crossing check does not
  // see one of its inputs launched from each edge of clk_fast as an unlisted crossing.
  always_ff @(posedge clk_fast) begin
    toggle_rise <= toggle_fall;
    toggle_last <= toggle_rise;
    load_next <= toggle_rise != toggle_last;
    if (load_next) begin
      for (int pair = 0; pair < 4; pair++) begin
        first_bit[pair]  <= symbol[15 - 4*pair];
        second_bit[pair] <= symbol[14 - 4*pair];
        held_half[2*pair +: 2] <= symbol[13 - 4*pair -: 2];
      end
    end else begin
      for (int pair = 0; pair < 4; pair++) begin
        first_bit[pair]  <= held_half[2*pair + 1];
        second_bit[pair] <= held_half[2*pair];
      end
    end
    pin_first  <= first_bit;
    pin_second <= second_bit;
  end

`ifndef SYNTHESIS
  realtime fast_edge = 0.0;
  always @(posedge clk_fast) fast_edge = $realtime;
  always @(posedge clk_lane) begin
    #0.01;
    if (!rst_lane && $realtime - 0.01 - fast_edge > 0.3)
      $error("lane_tx: lane edge %0.3f ns after the last tx_fast edge, the clocks are not in phase",
             $realtime - 0.01 - fast_edge);
  end
`endif

  // DDR OUTPUT
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    ODDRX1F u_oddr (.SCLK(clk_fast), .RST(1'b0), .D0(pin_first[pair]), .D1(pin_second[pair]), .Q(pad_data[pair]));
  end

  ODDRX1F u_oddr_clk (.SCLK(clk_fast90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(pad_clk));
endmodule
/* verilator lint_on PROCASSINIT */
