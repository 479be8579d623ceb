// I/O skeleton: every link-facing unit on its pins, with a trivial core between them.
module io_skeleton
  import jroi_pkg::*;
(
  input  logic        clk_machine,
  input  logic [3:0]  hit_clk,
  input  logic [11:0] hit_data,
  input  logic        seed_clk,
  input  logic        seed_data,
  output logic [3:0]  lane_clk,
  output logic [15:0] lane_data,
  input  logic        eth_clk,
  input  logic        board_reset_n,
  output logic [3:0]  led
);
  logic clk_core, clk_lane, clk_fast, clk_fast90, pll_lock;
  logic rst_core, rst_lane, rst_fast, rst_eth;

  jroi_clocks u_clocks (
    .clk_machine, .board_reset_n, .eth_osc(eth_clk), .clk_eth(),
    .reset_core_req(1'b0), .reset_lane_req(1'b0), .reset_fast_req(1'b0), .reset_eth_req(1'b0),
    .clk_core, .clk_lane, .clk_fast, .clk_fast90, .pll_lock,
    .rst_core, .rst_lane, .rst_fast, .rst_eth
  );

  // LANE TIMEBASE
  logic [TIME_BITS-1:0] lane_time, lane_time_gray;
  logic rst_timebase;

  cdc_sync_reset u_rst_timebase (.clk(clk_lane), .rst_in(~board_reset_n | ~pll_lock), .rst_out(rst_timebase));

  always_ff @(posedge clk_lane) begin
    if (rst_timebase) begin
      lane_time      <= '0;
      lane_time_gray <= '0;
    end else begin
      lane_time      <= lane_time + 1'b1;
      lane_time_gray <= (lane_time + 1'b1) ^ ((lane_time + 1'b1) >> 1);
    end
  end

  // Each lane counts a copy of the timebase beside it, reset through a register of its own
  // as in jroi_top, so that the deadline compare starts from a local register.
  logic [3:0] timebase_reset;

  reset_fanout #(.COPIES(4)) u_timebase_resets (.clk(clk_lane), .rst_in(rst_timebase), .rst_out(timebase_reset));

  link_word_t link_word [4];
  logic [3:0] link_valid, link_ready, link_up;
  logic [31:0] link_sum [4];

  for (genvar k = 0; k < 4; k++) begin : g_link
    logic [31:0] hits, crc, framing, clock_losses, skipped;
    logic [2:0] offset;
    logic present;
    hit_link_rx #(.LINK(k), .ECLK_INDEX(k % 2)) u_rx (
      .clk_core, .rst_core, .pad_clk(hit_clk[k]), .pad_data(hit_data[3*k +: 3]),
      .link_reset_req(1'b0), .accept(1'b1),
      .out_word(link_word[k]), .out_valid(link_valid[k]), .out_ready(link_ready[k]),
      .link_up(link_up[k]), .clock_present(present), .bit_offset(offset),
      .cnt_hits(hits), .cnt_crc_errors(crc), .cnt_framing_losses(framing),
      .cnt_clock_losses(clock_losses), .cnt_events_skipped(skipped)
    );
    always_ff @(posedge clk_core) link_sum[k] <= hits ^ crc ^ framing ^ clock_losses ^ skipped ^ {offset, present};
  end

  logic seed_valid, seed_marker, seed_up, seed_present, seed_lock;
  logic [EVENT_BITS-1:0] seed_slot;
  seed_t seed;
  logic [31:0] seeds, parity, markers, seed_framing, seed_clock;
  seed_rx u_seed (
    .clk_core, .rst_core, .pad_clk(seed_clk), .pad_data(seed_data),
    .lane_time_gray, .link_reset_req(1'b0),
    .out_valid(seed_valid), .out_ready(1'b1), .out_is_marker(seed_marker), .out_slot_event(seed_slot),
    .out_seed(seed), .link_up(seed_up), .clock_present(seed_present), .pll_lock(seed_lock),
    .cnt_seeds(seeds), .cnt_parity_errors(parity), .cnt_marker_errors(markers),
    .cnt_framing_losses(seed_framing), .cnt_clock_losses(seed_clock)
  );

  logic [31:0] seed_sum;
  always_ff @(posedge clk_core)
    if (seed_valid) seed_sum <= seed_sum ^ seed[31:0] ^ seed[63:32] ^ {seed_marker, seed_slot, seed[81:64]} ^ seeds ^ parity ^ markers ^ seed_framing ^ seed_clock;

  logic [31:0] lane_sum [4];
  for (genvar l = 0; l < 4; l++) begin : g_lane
    lane_entry_t entry;
    logic [31:0] regions, records, long_records, truncated, dropped;
    logic [TIME_BITS-1:0] time_copy;

    always_ff @(posedge clk_lane)
      time_copy <= timebase_reset[l] ? TIME_BITS'(1) : time_copy + 1'b1;

    assign entry = '{kind: lane_entry_kind_t'(link_word[l].word[2:0] % 6), data: {link_word[l].word, link_word[l].word}};
    lane_tx #(.LANE(l)) u_tx (
      .clk_core, .rst_core, .in_entry(entry), .in_valid(link_valid[l]), .in_ready(link_ready[l]), .in_reset(),
      .clk_lane, .clk_fast, .clk_fast90, .rst_lane, .lane_time(time_copy),
      .pad_clk(lane_clk[l]), .pad_data(lane_data[4*l +: 4]),
      .cnt_regions(regions), .cnt_records(records), .cnt_long_records(long_records),
      .cnt_truncated(truncated), .cnt_dropped(dropped)
    );
    always_ff @(posedge clk_lane) lane_sum[l] <= regions ^ records ^ long_records ^ truncated ^ dropped;
  end

  logic [31:0] core_sum;
  always_ff @(posedge clk_core) core_sum <= link_sum[0] ^ link_sum[1] ^ link_sum[2] ^ link_sum[3] ^ seed_sum;
  logic [31:0] lane_total;
  always_ff @(posedge clk_lane) lane_total <= lane_sum[0] ^ lane_sum[1] ^ lane_sum[2] ^ lane_sum[3];

  assign led = {pll_lock, &link_up, seed_up, ^core_sum ^ ^lane_total ^ rst_fast ^ rst_eth};
endmodule
