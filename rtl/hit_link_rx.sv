// Hit link receiver: edge clock, 1:4 gearing, word alignment, framing and crossing into core.
/* verilator lint_off PROCASSINIT */
module hit_link_rx
  import jroi_pkg::*;
#(
  parameter int LINK = 0,
  parameter int ECLK_INDEX = 0       // ECLKSYNC and CLKDIVF index on this side of the die
) (
  input  logic       clk_core,
  input  logic       rst_core,

  input  logic       pad_clk,        // 200 MHz forwarded clock, straight from the input buffer
  input  logic [2:0] pad_data,

  input  logic       link_reset_req, // core-domain pulse: reset this link alone (host)
  input  logic       accept,         // core accepts events; while low whole events are skipped

  output link_word_t out_word,
  output logic       out_valid,
  input  logic       out_ready,

  output logic       link_up,        // core domain: clock present, locked, FIFO out of reset
  output logic       clock_present,  // core domain
  output logic [2:0] bit_offset,     // core domain, for the status register

  output logic [31:0] cnt_hits,      // core-domain counters
  output logic [31:0] cnt_crc_errors,
  output logic [31:0] cnt_framing_losses,
  output logic [31:0] cnt_clock_losses,
  output logic [31:0] cnt_events_skipped
);
  localparam int FIFO_DEPTH_LOG2 = 9;
  localparam int FIFO_DEPTH = 1 << FIFO_DEPTH_LOG2;
  localparam int LOCK_IDLES = 16;

  // EDGE CLOCK PLACEMENT
  // Links 0 and 1 are in banks 6 and 7 on the left, links 2 and 3 share bank 3 on the right.
  localparam bit RIGHT = LINK >= 2;

  // STARTUP SEQUENCER STATE (core)
  logic eclk_stop;                   // asynchronous controls of the clock primitives
  logic div_reset;
  logic link_hold;                   // holds the link domain in reset

  // CLOCK PRIMITIVES
  logic eclk, clk_link, clk_divided;
  logic [2:0] data_delayed;

  // nextpnr 0.11 gives the edge clocks of a bank the lowest free index and places the
  // ECLKSYNCB and CLKDIVF from that choice, ignoring BEL attributes, so a link alone in its
  // bank always gets ECLK0. On the left, index 1 is reached through the edge clock bridge,
  // which nextpnr ties to ECLK1. On the right both links share bank 3 and take its two
  // edge clocks.
  if (ECLK_INDEX == 1 && !RIGHT) begin : g_bridge
    logic bridged;
    ECLKBRIDGECS u_bridge (.CLK0(pad_clk), .CLK1(pad_clk), .SEL(1'b0), .ECSOUT(bridged));
    ECLKSYNCB u_eclk (.ECLKI(bridged), .STOP(eclk_stop), .ECLKO(eclk));
  end else begin : g_direct
    ECLKSYNCB u_eclk (.ECLKI(pad_clk), .STOP(eclk_stop), .ECLKO(eclk));
  end

  CLKDIVF #(.DIV("2.0")) u_divider (.CLKI(eclk), .RST(div_reset), .ALIGNWD(1'b0), .CDIVX(clk_divided));

  // The link clock drives the FIFO's block RAM, so it gets an explicit global buffer.
  DCCA u_dcc_link (.CLKI(clk_divided), .CE(1'b1), .CLKO(clk_link));

  // DATA CAPTURE
  // Data delay matches the edge clock insertion, with the bridge's extra delay where used.
  logic [3:0] nibble [3];

  for (genvar pair = 0; pair < 3; pair++) begin : g_pair
    if (ECLK_INDEX == 1 && !RIGHT) begin : g_bridge_delay
      DELAYG #(.DEL_MODE("ECLKBRIDGE_CENTERED")) u_delay (.A(pad_data[pair]), .Z(data_delayed[pair]));
    end else begin : g_delay
      DELAYG #(.DEL_MODE("ECLK_CENTERED")) u_delay (.A(pad_data[pair]), .Z(data_delayed[pair]));
    end
    IDDRX2F u_iddr (
      .D(data_delayed[pair]), .SCLK(clk_link), .ECLK(eclk), .RST(div_reset), .ALIGNWD(1'b0),
      .Q0(nibble[pair][3]), .Q1(nibble[pair][2]), .Q2(nibble[pair][1]), .Q3(nibble[pair][0])
    );
  end

  // LINK DOMAIN RESET
  logic rst_link;
  cdc_sync_reset u_rst_link (.clk(clk_link), .rst_in(link_hold), .rst_out(rst_link));

  // WORD WINDOWS
  // hist keeps the last three nibbles of each pair, oldest bit on top. The word at bit
  // offset {phase, shift} is taken from bits shift+7..shift on cycles whose phase bit
  // matches, so the eight offsets cover the two-cycle window.
  logic [11:0] hist [3];
  logic phase;
  logic [23:0] window [4];

  always_ff @(posedge clk_link) begin
    for (int pair = 0; pair < 3; pair++) hist[pair] <= {hist[pair][7:0], nibble[pair]};
    phase <= rst_link ? 1'b0 : ~phase;
  end

  always_comb begin
    for (int shift = 0; shift < 4; shift++) begin
      window[shift] = {hist[0][shift+4 +: 4], hist[1][shift+4 +: 4], hist[2][shift+4 +: 4],
                       hist[0][shift   +: 4], hist[1][shift   +: 4], hist[2][shift   +: 4]};
    end
  end

  // LOCK SEARCH AND WORD SELECT
  logic locked;
  logic [2:0] offset;
  logic drop_lock;
  logic [23:0] word;
  logic word_valid;

  link_align #(.WIDTH(24), .PHASE_BITS(1), .IDLE(HIT_IDLE_WORD), .LOCK_IDLES(LOCK_IDLES)) u_align (
    .clk        (clk_link),
    .rst        (rst_link),
    .window     (window),
    .phase      (phase),
    .drop_lock  (drop_lock),
    .locked     (locked),
    .offset     (offset),
    .word       (word),
    .word_valid (word_valid)
  );

  logic is_control, is_idle, is_header, is_trailer, is_hit, is_unknown;
  assign is_control = word[23:16] == CTRL_MODULE;
  assign is_hit     = !is_control;
  assign is_idle    = is_control && word[15:12] == CTRL_IDLE;
  assign is_header  = is_control && word[15:12] == CTRL_HEADER;
  assign is_trailer = is_control && word[15:12] == CTRL_TRAILER;
  assign is_unknown = is_control && !is_idle && !is_header && !is_trailer;

  // CRC-12
  function automatic logic [11:0] crc12(input logic [11:0] crc, input logic [23:0] data);
    logic [11:0] next = crc;
    for (int i = 23; i >= 0; i--) begin
      logic feedback = next[11] ^ data[i];
      next = {next[10:0], 1'b0} ^ (feedback ? CRC12_POLY : 12'h000);
    end
    return next;
  endfunction

  // FRAMING
  typedef enum logic [1:0] {F_OUTSIDE, F_EVENT, F_SKIP} frame_state_t;
  frame_state_t frame_state;
  logic [11:0] crc;
  logic overflow;
  logic accept_link;
  logic fifo_wr_in_reset;
  logic [FIFO_DEPTH_LOG2:0] fifo_wr_level;
  link_word_t fifo_wr_data, fifo_wr_data_q;
  logic fifo_wr_valid, fifo_wr_valid_q;
  logic room_for_word;
  logic ev_hit, ev_crc_error, ev_framing, ev_skipped;

  cdc_sync_bit u_accept (.clk(clk_link), .rst(rst_link), .d(accept), .q(accept_link));

  // A hit or header needs three free words so that the event can always be closed. The
  // flag and the registered write each lag a cycle and words come every other cycle, so
  // the level seen misses at most one write.
  always_ff @(posedge clk_link) room_for_word <= fifo_wr_level < (FIFO_DEPTH_LOG2+1)'(FIFO_DEPTH - 2);

  always_comb begin
    fifo_wr_valid = 1'b0;
    fifo_wr_data.kind = LK_HIT;
    fifo_wr_data.word = word;
    ev_hit = 1'b0;
    ev_crc_error = 1'b0;
    ev_framing = 1'b0;
    ev_skipped = 1'b0;
    drop_lock = 1'b0;

    if (!rst_link && frame_state == F_EVENT && fifo_wr_in_reset) begin
      ev_skipped = 1'b1;
    end else if (word_valid) begin
      case (frame_state)
        F_OUTSIDE: begin
          if (is_header && accept_link && room_for_word && !fifo_wr_in_reset) begin
            fifo_wr_valid = 1'b1;
            fifo_wr_data.kind = LK_HEADER;
          end else if (is_header) begin
            ev_skipped = 1'b1;
          end else if (!is_idle) begin
            ev_framing = 1'b1;
            drop_lock = 1'b1;
          end
        end
        F_EVENT: begin
          if (is_hit) begin
            ev_hit = 1'b1;
            fifo_wr_valid = !overflow && room_for_word && !fifo_wr_in_reset;
          end else if (is_trailer) begin
            fifo_wr_valid = 1'b1;
            if (!overflow && crc == word[11:0]) fifo_wr_data.kind = LK_TRAILER;
            else                                fifo_wr_data.kind = LK_END_BAD;
            ev_crc_error = crc != word[11:0];
          end else if (!is_idle) begin
            fifo_wr_valid = 1'b1;
            fifo_wr_data.kind = LK_END_BAD;
            fifo_wr_data.word = '0;
            ev_framing = 1'b1;
            drop_lock = 1'b1;
          end
        end
        default: begin
          if (is_hit) begin
            ev_hit = 1'b1;
          end else if (is_header || is_unknown) begin
            ev_framing = 1'b1;
            drop_lock = 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_link) begin
    if (rst_link || !locked) begin
      frame_state <= F_OUTSIDE;
      overflow <= 1'b0;
    end else if (frame_state == F_EVENT && fifo_wr_in_reset) begin
      frame_state <= F_SKIP;
    end else if (word_valid) begin
      case (frame_state)
        F_OUTSIDE: begin
          if (is_header) begin
            if (fifo_wr_valid) frame_state <= F_EVENT;
            else               frame_state <= F_SKIP;
            crc <= crc12(12'h000, word);
            overflow <= 1'b0;
          end
        end
        F_EVENT: begin
          if (is_hit) begin
            crc <= crc12(crc, word);
            if (!room_for_word || fifo_wr_in_reset) overflow <= 1'b1;
          end else if (!is_idle) begin
            frame_state <= F_OUTSIDE;
          end
        end
        default: begin
          if (is_trailer) frame_state <= F_OUTSIDE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_link) begin
    fifo_wr_valid_q <= fifo_wr_valid && !rst_link;
    fifo_wr_data_q <= fifo_wr_data;
  end

  // CROSSING INTO CORE
  logic fifo_rd_in_reset;
  logic core_side_reset;

  link_fifo #(.WIDTH($bits(link_word_t)), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) u_fifo (
    .wr_clk(clk_link), .wr_rst(rst_link),
    .wr_data(fifo_wr_data_q), .wr_valid(fifo_wr_valid_q), .wr_level(fifo_wr_level),
    .wr_in_reset(fifo_wr_in_reset),
    .rd_clk(clk_core), .rd_rst(core_side_reset),
    .rd_data(out_word), .rd_valid(out_valid), .rd_ready(out_ready),
    .rd_in_reset(fifo_rd_in_reset)
  );

  // COUNTERS
  cdc_event_count u_cnt_hits    (.src_clk(clk_link), .src_rst(rst_link), .src_event(ev_hit),       .dst_clk(clk_core), .dst_rst(rst_core), .total(cnt_hits));
  cdc_event_count u_cnt_crc     (.src_clk(clk_link), .src_rst(rst_link), .src_event(ev_crc_error), .dst_clk(clk_core), .dst_rst(rst_core), .total(cnt_crc_errors));
  cdc_event_count u_cnt_framing (.src_clk(clk_link), .src_rst(rst_link), .src_event(ev_framing),   .dst_clk(clk_core), .dst_rst(rst_core), .total(cnt_framing_losses));
  cdc_event_count u_cnt_skipped (.src_clk(clk_link), .src_rst(rst_link), .src_event(ev_skipped),   .dst_clk(clk_core), .dst_rst(rst_core), .total(cnt_events_skipped));

  // CLOCK MONITOR
  logic monitor_restart, clock_lost;

  clock_monitor u_monitor (
    .clk_watched(clk_link), .clk_core(clk_core), .rst_core(rst_core),
    .restart(monitor_restart), .present(clock_present), .lost(clock_lost)
  );

  // STARTUP SEQUENCER
  // Follows the reset synchronization of the ECP5 high-speed I/O technical note: the
  // divider leaves reset while the edge clock is stopped, so that CLKDIVF and every
  // IDDRX2F start on the same edge.
  typedef enum logic [2:0] {S_HOLD, S_STOP, S_RELEASE, S_START, S_WAIT_CLOCK, S_RUN} seq_state_t;
  seq_state_t seq_state;
  logic [9:0] seq_timer;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      seq_state <= S_HOLD;
      seq_timer <= '0;
    end else begin
      seq_timer <= seq_timer + 1'b1;
      case (seq_state)
        S_HOLD:       if (seq_timer == 10'd15) begin seq_state <= S_STOP;    seq_timer <= '0; end
        S_STOP:       if (seq_timer == 10'd7)  begin seq_state <= S_RELEASE; seq_timer <= '0; end
        S_RELEASE:    if (seq_timer == 10'd7)  begin seq_state <= S_START;   seq_timer <= '0; end
        S_START:      if (seq_timer == 10'd7)  begin seq_state <= S_WAIT_CLOCK; seq_timer <= '0; end
        S_WAIT_CLOCK: begin
          if (clock_present)                begin seq_state <= S_RUN;  seq_timer <= '0; end
          else if (seq_timer == 10'd1023)   begin seq_state <= S_HOLD; seq_timer <= '0; end
        end
        default:      if (clock_lost || link_reset_req) begin seq_state <= S_HOLD; seq_timer <= '0; end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    eclk_stop <= seq_state == S_STOP || seq_state == S_RELEASE;
    div_reset <= rst_core || seq_state == S_HOLD || seq_state == S_STOP;
    link_hold <= rst_core || seq_state != S_WAIT_CLOCK && seq_state != S_RUN;
  end

  // The core side of the FIFO is reset from a register, a cycle after the sequencer leaves
  // S_RUN, to keep the sequencer off the FIFO's output path. link_up falls with the state
  // itself, and rises only once the FIFO is out of reset.
  always_ff @(posedge clk_core)
    core_side_reset <= rst_core || seq_state != S_RUN;

  assign monitor_restart = seq_state != S_WAIT_CLOCK && seq_state != S_RUN;

  logic [31:0] clock_losses;
  always_ff @(posedge clk_core) begin
    if (rst_core)                                            clock_losses <= '0;
    else if (seq_state == S_RUN && clock_lost && clock_losses != '1) clock_losses <= clock_losses + 1'b1;
  end
  assign cnt_clock_losses = clock_losses;

  // STATUS
  // The offset changes only while the link is out of lock, so two flops are enough.
  logic locked_core;
  logic [2:0] offset_core;
  cdc_sync_bit u_locked (.clk(clk_core), .rst(rst_core), .d(locked), .q(locked_core));
  for (genvar i = 0; i < 3; i++) begin : g_offset
    cdc_sync_bit u_offset (.clk(clk_core), .rst(rst_core), .d(offset[i]), .q(offset_core[i]));
  end

  assign bit_offset = offset_core;
  assign link_up = clock_present && seq_state == S_RUN && locked_core && !fifo_rd_in_reset;
endmodule
/* verilator lint_on PROCASSINIT */
