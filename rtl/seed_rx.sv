// Seed link receiver: seed PLL, 1:2 gearing and 2:4 gearbox, symbol alignment, records into core.
/* verilator lint_off PROCASSINIT */
module seed_rx
  import jroi_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core,

  input  logic        pad_clk,       // 200 MHz forwarded clock on the GPLL input pin
  input  logic        pad_data,

  input  logic [TIME_BITS-1:0] lane_time_gray, // lane timebase, gray coded, lane domain
  input  logic        link_reset_req, // core-domain pulse

  // one ordered stream of seeds and slot markers, core domain
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_is_marker,  // 1: slot marker, out_slot_event is valid
  output logic [EVENT_BITS-1:0] out_slot_event,
  output seed_t       out_seed,       // event number already extended from the slot

  output logic        link_up,
  output logic        clock_present,
  output logic        pll_lock,
  output logic [31:0] cnt_seeds,
  output logic [31:0] cnt_parity_errors,
  output logic [31:0] cnt_marker_errors,
  output logic [31:0] cnt_framing_losses,
  output logic [31:0] cnt_clock_losses,
  output logic [31:0] cnt_drops,      // records lost at a full FIFO
  output logic [31:0] eye             // EYE register, core domain
);
  localparam int LOCK_IDLES = 16;
  localparam int FIFO_DEPTH_LOG2 = 5;

  // Worst-case lane ticks from the end of a seed's last bit at the pin to the cycle that
  // stamps it (59.4 ns with the data delay at its last tap, rounded up to 6) plus one for
  // the tick boundary. The synchronizer
  // lag is not credited because it only makes the stamp older.
  localparam int DEADLINE_MARGIN = 7;

  // SEED PLL
  // VCO 800 MHz locked to the 200 MHz seed clock: CLKOP /4 in the feedback, CLKOS /8.
  logic clk_seed_fast, clk_seed, seed_pll_lock;
  logic pll_seed_fast, pll_seed;
  logic pll_reset;

  (* BEL = "X124/Y94/EHXPLL_LR" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0), .CLKOP_ENABLE("ENABLED"),
    .CLKOS_DIV(8), .CLKOS_CPHASE(7), .CLKOS_FPHASE(0), .CLKOS_ENABLE("ENABLED")
  ) u_pll (
    .CLKI(pad_clk), .CLKFB(pll_seed_fast), .RST(pll_reset),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_seed_fast), .CLKOS(pll_seed), .CLKOS2(), .CLKOS3(),
    .LOCK(seed_pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // The seed clocks get their own global buffers, like the main PLL outputs.
  DCCA u_dcc_seed_fast (.CLKI(pll_seed_fast), .CE(1'b1), .CLKO(clk_seed_fast));
  DCCA u_dcc_seed      (.CLKI(pll_seed),      .CE(1'b1), .CLKO(clk_seed));

  // CAPTURE AND 2:4 GEARBOX
  // quad holds the last four bits, oldest on top, at every 200 MHz edge. The 100 MHz
  // domain takes it on its own edges, which fall on every other 200 MHz edge, so each
  // seed cycle gets the four bits that followed the previous one. This path between two
  // outputs of one PLL is not timed by nextpnr and is bounded from the routed delays.
  logic first_bit, second_bit;
  logic [1:0] pair_prev = '0;
  logic [3:0] quad = '0;
  logic [3:0] nibble = '0;

  // The eye search steps the data delay one tap at a time, always upward from LOADN, so
  // the direction that a step latches never matters.
  logic data_delayed;
  logic delay_loadn = 1'b0, delay_move = 1'b0;
  logic delay_end;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
    .A(pad_data), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(1'b0),
    .Z(data_delayed), .CFLAG(delay_end)
  );

  IDDRX1F u_iddr (.D(data_delayed), .SCLK(clk_seed_fast), .RST(1'b0), .Q0(first_bit), .Q1(second_bit));

  always_ff @(posedge clk_seed_fast) begin
    pair_prev <= {first_bit, second_bit};
    quad <= {pair_prev, first_bit, second_bit};
  end

  always_ff @(posedge clk_seed) nibble <= quad;

`ifndef SYNTHESIS
  realtime fast_edge = 0.0;
  always @(posedge clk_seed_fast) fast_edge = $realtime;
  always @(posedge clk_seed) begin
    #0.01;
    if (seed_pll_lock && $realtime - 0.01 - fast_edge > 0.3)
      $error("seed_rx: 100 MHz edge %0.3f ns after the last 200 MHz edge, the clocks are not in phase",
             $realtime - 0.01 - fast_edge);
  end
`endif

  // SEED DOMAIN RESET
  logic seed_hold;
  logic rst_seed;
  cdc_sync_reset u_rst_seed (.clk(clk_seed), .rst_in(seed_hold), .rst_out(rst_seed));

  // SYMBOL WINDOWS
  logic [18:0] hist = '0;
  logic [1:0] phase;
  logic [15:0] window [4];

  always_ff @(posedge clk_seed) begin
    hist <= {hist[14:0], nibble};
    phase <= rst_seed ? 2'd0 : phase + 1'b1;
  end

  always_comb for (int shift = 0; shift < 4; shift++) window[shift] = hist[shift +: 16];

  // EYE SEARCH
  // Each tap is given TAP_SETTLE cycles from its step until the windows hold only bits
  // taken through it, and then passes when CHECK_IDLES lock symbols in a row arrive at any
  // one offset within CHECK_CYCLES. The largest run of passing taps is the eye.
  localparam int TAP_SETTLE = 7;
  localparam int CHECK_IDLES = 4;
  localparam int CHECK_CYCLES = 64;
  localparam logic [6:0] LAST_TAP = 7'd127;

  typedef enum logic [2:0] {E_LOAD, E_SETTLE, E_CHECK, E_CHOOSE, E_SEEK, E_CENTRE, E_RUN} eye_state_t;
  eye_state_t eye_state;
  logic [6:0] tap;
  logic [6:0] wait_count;
  logic       run_open;
  logic [6:0] run_first;
  logic [6:0] best_first, best_last;
  logic [7:0] best_width;               // 0 while no tap has passed
  logic [7:0] run_width;
  logic       run_longer;               // the run would beat the best one if this tap passes
  logic [6:0] centre;
  logic [6:0] target;
  logic       eye_found;
  logic [6:0] eye_first, eye_last;
  logic       check_pass;
  logic       end_seen;
  logic       drop_lock;

  // Failing regions, each kept as first + last, twice its centre
  logic       fail_open;
  logic [6:0] fail_first;
  logic [7:0] close_sum_pass;           // region that this tap closes by passing
  logic [7:0] close_sum_end;            // region that this tap closes by failing at the end
  logic [1:0] fail_regions;             // saturates at 2
  logic [7:0] first_sum, second_sum;
  logic [7:0] prev_sum, last_sum;
  logic       final_tap;

  // Placement for an eye cut by an end of the line
  logic       cut_low, cut_high;
  logic [7:0] adjacent_sum;
  logic [6:0] bit_taps;
  logic signed [9:0] placed_double;
  logic signed [9:0] placed;
  logic [6:0] placed_tap;

  assign run_width = 8'(tap) - 8'(run_open ? run_first : tap) + 8'd1;
  assign centre = 7'((9'(best_first) + 9'(best_last)) >> 1);

  // The run does not change while a tap is checked, and a check passes at its fourth
  // cycle at the earliest, so the comparison is registered.
  always_ff @(posedge clk_seed) begin
    end_seen <= delay_end;
    run_longer <= run_width > best_width;
    close_sum_pass <= 8'(fail_first) + 8'(tap) - 8'd1;
    close_sum_end <= 8'(fail_open ? fail_first : tap) + 8'(tap);
  end

  assign final_tap = tap == LAST_TAP || end_seen;
  assign placed = placed_double >>> 1;
  assign placed_tap = placed < $signed(10'(best_first)) ? best_first :
                      placed > $signed(10'(best_last))  ? best_last  : 7'(placed);

  always_ff @(posedge clk_seed) begin
    delay_loadn <= 1'b1;
    delay_move <= 1'b0;
    if (rst_seed) begin
      eye_state <= E_LOAD;
      tap <= '0;
      eye_found <= 1'b0;
      eye_first <= '0;
      eye_last <= '0;
    end else begin
      case (eye_state)
        E_LOAD: begin
          delay_loadn <= 1'b0;
          tap <= '0;
          wait_count <= '0;
          run_open <= 1'b0;
          best_width <= '0;
          fail_open <= 1'b0;
          fail_regions <= '0;
          eye_found <= 1'b0;
          eye_first <= '0;
          eye_last <= '0;
          eye_state <= E_SETTLE;
        end

        E_SETTLE: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 7'(TAP_SETTLE - 1)) begin
            wait_count <= '0;
            eye_state <= E_CHECK;
          end
        end

        E_CHECK: begin
          wait_count <= wait_count + 1'b1;
          if (check_pass || wait_count == 7'(CHECK_CYCLES - 1)) begin
            wait_count <= '0;
            run_open <= check_pass;
            if (check_pass && !run_open) run_first <= tap;
            if (check_pass && run_longer) begin
              best_first <= run_open ? run_first : tap;
              best_last <= tap;
              best_width <= run_width;
            end

            fail_open <= !check_pass;
            if (!check_pass && !fail_open) fail_first <= tap;
            if ((check_pass && fail_open) || (!check_pass && final_tap)) begin
              last_sum <= check_pass ? close_sum_pass : close_sum_end;
              prev_sum <= last_sum;
              if (fail_regions == 2'd0) first_sum <= check_pass ? close_sum_pass : close_sum_end;
              if (fail_regions == 2'd1) second_sum <= check_pass ? close_sum_pass : close_sum_end;
              if (fail_regions != 2'd2) fail_regions <= fail_regions + 1'b1;
            end

            if (final_tap) begin
              eye_state <= E_CHOOSE;
            end else begin
              delay_move <= 1'b1;
              tap <= tap + 1'b1;
              eye_state <= E_SETTLE;
            end
          end
        end

        // A search without a passing tap starts again from tap 0. An eye cut by one end of
        // the line does not show its centre, so the tap is placed half a bit from the centre
        // of the failing region beside it instead. The bit is the distance between the two
        // failing regions nearest that end, or 100 taps of 25 ps when only one was seen.
        // The placement takes three cycles to keep the adders off one path.
        E_CHOOSE: begin
          wait_count <= wait_count + 1'b1;
          case (wait_count[1:0])
            2'd0: begin
              cut_low <= best_first == '0;
              cut_high <= best_last == tap;
              adjacent_sum <= best_first == '0 ? first_sum : last_sum;
              if (fail_regions != 2'd2)
                bit_taps <= 7'd100;
              else if (best_first == '0)
                bit_taps <= 7'((second_sum - first_sum) >> 1);
              else
                bit_taps <= 7'((last_sum - prev_sum) >> 1);
              if (best_width == '0) begin
                tap <= '0;
                eye_state <= E_LOAD;
              end
            end

            2'd1: placed_double <= cut_low ? $signed(10'(adjacent_sum)) - $signed(10'(bit_taps))
                                           : $signed(10'(adjacent_sum)) + $signed(10'(bit_taps));

            default: begin
              tap <= '0;
              delay_loadn <= 1'b0;
              target <= cut_low == cut_high ? centre : placed_tap;
              eye_state <= E_SEEK;
            end
          endcase
        end

        // One step every second cycle, so that MOVE falls between steps.
        E_SEEK: begin
          if (tap == target) begin
            wait_count <= '0;
            eye_state <= E_CENTRE;
          end else if (delay_loadn && !delay_move) begin
            delay_move <= 1'b1;
            tap <= tap + 1'b1;
          end
        end

        E_CENTRE: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 7'(TAP_SETTLE - 1)) begin
            eye_found <= 1'b1;
            eye_first <= best_first;
            eye_last <= best_last;
            eye_state <= E_RUN;
          end
        end

        // A dropped lock searches the eye again.
        default: if (drop_lock) eye_state <= E_LOAD;
      endcase
    end
  end

  logic check_reset;
  assign check_reset = rst_seed || eye_state != E_CHECK;

  link_align #(.WIDTH(16), .PHASE_BITS(2), .IDLE(SEED_IDLE_SYMBOL), .LOCK_IDLES(CHECK_IDLES)) u_check (
    .clk        (clk_seed),
    .rst        (check_reset),
    .window     (window),
    .phase      (phase),
    .drop_lock  (1'b0),
    .locked     (check_pass),
    .offset     (),
    .word       (),
    .word_valid ()
  );

  // LOCK SEARCH AND SYMBOL SELECT
  logic locked;
  logic align_reset;
  logic [15:0] symbol;
  logic symbol_valid, aligned_valid;

  assign align_reset = rst_seed || eye_state != E_RUN;

  link_align #(.WIDTH(16), .PHASE_BITS(2), .IDLE(SEED_IDLE_SYMBOL), .LOCK_IDLES(LOCK_IDLES)) u_align (
    .clk        (clk_seed),
    .rst        (align_reset),
    .window     (window),
    .phase      (phase),
    .drop_lock  (drop_lock),
    .locked     (locked),
    .offset     (),
    .word       (symbol),
    .word_valid (aligned_valid)
  );

  assign symbol_valid = aligned_valid && eye_state == E_RUN;

  // LANE TIME
  logic [TIME_BITS-1:0] lane_time;
  logic [TIME_BITS-1:0] lane_gray_meta = '0, lane_gray_sync = '0;

  always_ff @(posedge clk_seed) begin
    lane_gray_meta <= lane_time_gray;
    lane_gray_sync <= lane_gray_meta;
  end

  always_comb begin
    lane_time[TIME_BITS-1] = lane_gray_sync[TIME_BITS-1];
    for (int i = TIME_BITS - 2; i >= 0; i--) lane_time[i] = lane_time[i+1] ^ lane_gray_sync[i];
  end

  // RECORDS
  function automatic logic [7:0] crc8(input logic [7:0] crc, input logic [63:0] data, input int bits);
    logic [7:0] next = crc;
    for (int i = 63; i >= 0; i--) begin
      if (i >= 64 - bits) begin
        logic feedback = next[7] ^ data[i];
        next = {next[6:0], 1'b0} ^ (feedback ? CRC8_POLY : 8'h00);
      end
    end
    return next;
  endfunction

  logic [47:0] record;
  logic [1:0] symbols_left;
  logic in_record, record_is_seed;
  logic [EVENT_BITS-1:0] slot;
  logic slot_known;
  logic [7:0] slot_crc;
  logic [2:0] slot_seeds;
  logic [63:0] record_next;
  logic record_done;

  assign record_next = {record, symbol};
  assign record_done = symbol_valid && in_record && symbols_left == 2'd0;

  logic ev_seed, ev_parity, ev_marker_error, ev_framing;
  logic fifo_write;
  logic [EVENT_BITS-1:0] seed_event, fifo_slot_event;
  logic fifo_is_marker;
  seed_t fifo_seed;
  logic [7:0] seed_difference;

  // COLLECT
  // A record is stamped with the lane time of the cycle in which its last symbol is
  // decoded, and checked on the next cycle.
  logic done;
  logic done_is_seed;
  logic [63:0] done_record;
  logic [TIME_BITS-1:0] done_time;

  // The clear of the record state is registered beside it, because the seed reset comes
  // from a synchronizer that sits toward the core. It follows the reset or a lost lock by
  // one cycle, and a record finished in that cycle is stopped at the split stage.
  logic collect_clear;

  always_ff @(posedge clk_seed)
    collect_clear <= rst_seed || !locked;

  always_ff @(posedge clk_seed) begin
    done <= 1'b0;
    if (symbol_valid && !in_record) begin
      record_is_seed <= symbol[15];
      symbols_left <= symbol[15] ? 2'd2 : 2'd0;
      record <= {32'h0, symbol};
    end else if (symbol_valid) begin
      record <= record_next[47:0];
      symbols_left <= symbols_left - 1'b1;
      if (record_done) begin
        done <= 1'b1;
        done_is_seed <= record_is_seed;
        done_record <= record_next;
        done_time <= lane_time;
      end
    end

    if (collect_clear)
      in_record <= 1'b0;
    else if (symbol_valid && !in_record)
      in_record <= symbol[15] || symbol[14];
    else if (record_done)
      in_record <= 1'b0;
  end

  // The CRC of each seed is taken alone, in two halves on two cycles, and folded into the
  // slot's CRC after that, which is the same because the CRC is linear.
  logic split;
  logic split_is_seed;
  logic [62:0] split_record;
  logic [TIME_BITS-1:0] split_time;
  logic [7:0] split_crc_high, split_crc_low;
  logic split_parity_high, split_parity_low;

  always_ff @(posedge clk_seed) begin
    split <= done && !rst_seed && locked;
    split_is_seed <= done_is_seed;
    split_record <= done_record[62:0];
    split_time <= done_time;
    split_crc_high <= crc8(8'h00, {done_record[63:32], 32'h0}, 32);
    split_crc_low <= crc8(8'h00, {done_record[31:0], 32'h0}, 32);
    split_parity_high <= ^done_record[63:32];
    split_parity_low <= ^done_record[31:0];
  end

  logic check;
  logic check_is_seed, check_parity;
  logic [62:0] check_record;
  logic [TIME_BITS-1:0] check_time;
  logic [7:0] check_crc;

  always_ff @(posedge clk_seed) begin
    check <= split && !rst_seed && locked;
    check_is_seed <= split_is_seed;
    check_record <= split_record;
    check_time <= split_time;
    check_crc <= crc8(split_crc_high, 64'h0, 32) ^ split_crc_low;
    check_parity <= split_parity_high ^ split_parity_low;
  end

  // CHECK
  assign seed_difference = slot[7:0] - check_record[62:55];
  assign seed_event = slot - EVENT_BITS'(seed_difference);

  always_ff @(posedge clk_seed) begin
    ev_seed <= 1'b0;
    ev_parity <= 1'b0;
    ev_marker_error <= 1'b0;
    fifo_write <= 1'b0;
    if (rst_seed || !locked) begin
      slot_known <= 1'b0;
      slot_crc <= '0;
      slot_seeds <= '0;
    end else if (check && check_is_seed) begin
      slot_crc <= crc8(slot_crc, 64'h0, 64) ^ check_crc;
      slot_seeds <= slot_seeds + 1'b1;
      if (check_parity) begin
        ev_parity <= 1'b1;
      end else if (slot_known) begin
        ev_seed <= 1'b1;
        fifo_write <= 1'b1;
        fifo_is_marker <= 1'b0;
        fifo_slot_event <= slot;
        fifo_seed.event_number <= seed_event;
        fifo_seed.seed_number  <= check_record[54:53];
        fifo_seed.phi0         <= check_record[52:35];
        fifo_seed.z0           <= check_record[34:25];
        fifo_seed.kappa        <= check_record[24:13];
        fifo_seed.cot          <= check_record[12:1];
        fifo_seed.deadline     <= check_time + TIME_BITS'(DEADLINE_TICKS - DEADLINE_MARGIN);
        fifo_seed.late         <= seed_difference > 8'd3;
      end
    end else if (check) begin
      if (slot_known && (check_record[17:15] != slot_seeds ||
                         crc8(slot_crc, {check_record[31:8], 40'h0}, 24) != check_record[7:0]))
        ev_marker_error <= 1'b1;
      slot <= check_record[29:18];
      slot_known <= 1'b1;
      slot_crc <= '0;
      slot_seeds <= '0;
      fifo_write <= 1'b1;
      fifo_is_marker <= 1'b1;
      fifo_slot_event <= check_record[29:18];
      fifo_seed <= '0;
    end
  end

  // Only 0F53h is a legal idle once the link is locked.
  assign drop_lock = symbol_valid && !in_record && symbol[15:14] == 2'b00 && symbol != SEED_IDLE_SYMBOL;
  assign ev_framing = drop_lock && !rst_seed;

  // CROSSING INTO CORE
  localparam int ENTRY_BITS = 1 + EVENT_BITS + $bits(seed_t);
  logic fifo_rd_in_reset;
  logic fifo_wr_ready;
  logic core_side_reset;
  logic [ENTRY_BITS-1:0] fifo_out;

  cdc_fifo #(.WIDTH(ENTRY_BITS), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) u_fifo (
    .wr_clk(clk_seed), .wr_rst(rst_seed),
    .wr_data({fifo_is_marker, fifo_slot_event, fifo_seed}), .wr_valid(fifo_write), .wr_ready(fifo_wr_ready), .wr_level(),
    .rd_clk(clk_core), .rd_rst(core_side_reset),
    .rd_data(fifo_out), .rd_valid(out_valid), .rd_ready(out_ready), .rd_level(),
    .wr_in_reset(), .rd_in_reset(fifo_rd_in_reset)
  );

  assign {out_is_marker, out_slot_event, out_seed} = fifo_out;

  // COUNTERS
  // A record that meets a full FIFO, or one whose core side is in reset, is lost and counted.
  // The event is registered, because the FIFO's ready is a pointer compare.
  logic ev_drop;

  always_ff @(posedge clk_seed) ev_drop <= fifo_write && !fifo_wr_ready && !rst_seed;

  cdc_event_count u_cnt_seeds   (.src_clk(clk_seed), .src_rst(rst_seed), .src_event(ev_seed),         .dst_clk(clk_core), .dst_rst(rst_core), .total(cnt_seeds));
  cdc_event_count u_cnt_parity  (.src_clk(clk_seed), .src_rst(rst_seed), .src_event(ev_parity),       .dst_clk(clk_core), .dst_rst(rst_core), .total(cnt_parity_errors));
  cdc_event_count u_cnt_marker  (.src_clk(clk_seed), .src_rst(rst_seed), .src_event(ev_marker_error), .dst_clk(clk_core), .dst_rst(rst_core), .total(cnt_marker_errors));
  cdc_event_count u_cnt_framing (.src_clk(clk_seed), .src_rst(rst_seed), .src_event(ev_framing),      .dst_clk(clk_core), .dst_rst(rst_core), .total(cnt_framing_losses));
  cdc_event_count u_cnt_drops   (.src_clk(clk_seed), .src_rst(rst_seed), .src_event(ev_drop),         .dst_clk(clk_core), .dst_rst(rst_core), .total(cnt_drops));

  // CLOCK MONITOR
  logic monitor_restart, clock_lost;

  clock_monitor u_monitor (
    .clk_watched(clk_seed), .clk_core(clk_core), .rst_core(rst_core),
    .restart(monitor_restart), .present(clock_present), .lost(clock_lost)
  );

  // STARTUP SEQUENCER
  // A lost seed clock also unlocks the PLL, so the PLL is reset and relocked every time.
  typedef enum logic [2:0] {S_HOLD, S_WAIT_LOCK, S_WAIT_CLOCK, S_RUN} seq_state_t;
  seq_state_t seq_state;
  logic [11:0] seq_timer;
  logic lock_core;

  cdc_sync_bit u_lock (.clk(clk_core), .rst(rst_core), .d(seed_pll_lock), .q(lock_core));

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      seq_state <= S_HOLD;
      seq_timer <= '0;
    end else begin
      seq_timer <= seq_timer + 1'b1;
      case (seq_state)
        S_HOLD:       if (seq_timer == 12'd15) begin seq_state <= S_WAIT_LOCK; seq_timer <= '0; end
        S_WAIT_LOCK: begin
          if (lock_core)                  begin seq_state <= S_WAIT_CLOCK; seq_timer <= '0; end
          else if (seq_timer == 12'hFFF)  begin seq_state <= S_HOLD;       seq_timer <= '0; end
        end
        S_WAIT_CLOCK: begin
          if (clock_present)              begin seq_state <= S_RUN;  seq_timer <= '0; end
          else if (!lock_core || seq_timer == 12'd1023) begin seq_state <= S_HOLD; seq_timer <= '0; end
        end
        default: begin
          if (clock_lost || !lock_core || link_reset_req) begin seq_state <= S_HOLD; seq_timer <= '0; end
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    pll_reset <= rst_core || seq_state == S_HOLD;
    seed_hold <= rst_core || seq_state == S_HOLD || seq_state == S_WAIT_LOCK;
  end

  assign monitor_restart = seq_state == S_HOLD || seq_state == S_WAIT_LOCK;

  // Registered, one cycle after the core reset or the exit from S_RUN, so that the reset
  // tree and the sequencer stay off the FIFO's output path into the core.
  always_ff @(posedge clk_core)
    core_side_reset <= rst_core || seq_state != S_RUN;

  logic [31:0] clock_losses;
  always_ff @(posedge clk_core) begin
    if (rst_core) clock_losses <= '0;
    else if (seq_state == S_RUN && (clock_lost || !lock_core) && clock_losses != '1) clock_losses <= clock_losses + 1'b1;
  end
  assign cnt_clock_losses = clock_losses;

  // EYE STATUS INTO CORE
  // The word crosses in a four-phase handshake and is held while the request is up. The
  // acknowledge synchronizer is never reset, so that after a seed reset the next request
  // waits for the core to drop its acknowledge. The first word after a reset is always sent.
  logic [31:0] eye_word, eye_held, eye_core;
  logic eye_request, eye_dirty, eye_acknowledge, eye_acknowledge_seed, eye_request_core;

  assign eye_word = {eye_found, 8'h00, eye_last, 1'b0, eye_first, 1'b0, tap};

  always_ff @(posedge clk_seed) begin
    if (rst_seed) begin
      eye_request <= 1'b0;
      eye_dirty <= 1'b1;
    end else if (eye_request) begin
      if (eye_acknowledge_seed) eye_request <= 1'b0;
    end else if (!eye_acknowledge_seed && (eye_dirty || eye_held != eye_word)) begin
      eye_held <= eye_word;
      eye_request <= 1'b1;
      eye_dirty <= 1'b0;
    end
  end

  cdc_sync_bit u_eye_request (.clk(clk_core), .rst(rst_core), .d(eye_request), .q(eye_request_core));
  cdc_sync_bit u_eye_acknowledge (.clk(clk_seed), .rst(1'b0), .d(eye_acknowledge), .q(eye_acknowledge_seed));

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      eye_acknowledge <= 1'b0;
      eye_core <= '0;
    end else begin
      eye_acknowledge <= eye_request_core;
      if (eye_request_core && !eye_acknowledge) eye_core <= eye_held;
    end
  end

  // The eye flag and the eye's taps also clear at once when the sequencer leaves run, since
  // a lost seed clock stops the handshake.
  logic eye_valid;
  assign eye_valid = eye_core[31] && seq_state == S_RUN && !rst_core;

  always_ff @(posedge clk_core)
    eye <= eye_valid ? eye_core : {25'h0, eye_core[6:0]};

  // STATUS
  logic locked_core;
  cdc_sync_bit u_locked (.clk(clk_core), .rst(rst_core), .d(locked), .q(locked_core));

  assign pll_lock = lock_core;

  // link_up is registered because the filing hold and the register map read it across the
  // die. It falls one cycle after the state leaves S_RUN, with the FIFO's core-side reset.
  always_ff @(posedge clk_core)
    link_up <= !rst_core && clock_present && seq_state == S_RUN && locked_core && !fifo_rd_in_reset;
endmodule
/* verilator lint_on PROCASSINIT */
