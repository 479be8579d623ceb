// Spy: capture in the core domain, ring, readout window and SRAM controller in the lane domain.
module spy_unit
  import jroi_pkg::*;
  import spy_pkg::*;
#(
  parameter int CAPTURE_DEPTH_LOG2 = 9
) (
  // CORE DOMAIN
  input  logic        clk_core,
  input  logic        rst_core,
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
  input  logic        spy_arm,
  input  logic [7:0]  link_crc_low     [NUM_LINKS],
  input  logic [7:0]  link_framing_low [NUM_LINKS],
  input  logic [7:0]  seed_framing_low,
  input  logic        layer_overflow,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_select,
  output logic [31:0] reg_rdata,

  // LANE DOMAIN
  input  logic        clk_lane,
  input  logic        clk_fast,         // 200 MHz, for the SRAM pins
  input  logic        rst_lane,
  input  logic        lane_reg_req,
  input  logic        lane_reg_we,
  input  logic [15:0] lane_reg_addr,
  input  logic [31:0] lane_reg_wdata,
  output logic        lane_reg_ack,
  output logic [31:0] lane_reg_rdata,

  // SRAM PINS
  output logic        sram_clk,
  output logic [18:0] sram_a,
  inout  wire  [35:0] sram_dq,
  output logic [3:0]  sram_bw_n,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld_n,
  output logic        sram_oe_n,
  output logic        sram_cke_n,
  output logic        sram_zz
);

  // CAPTURE
  logic [STREAM_BITS-1:0] capture_word, ring_in_word;
  logic        capture_valid, capture_ready, capture_in_reset;
  logic        ring_in_valid, ring_in_ready;
  logic [RING_BITS-1:0] write_pointer, write_pointer_core;
  logic [31:0] wraps, wraps_core, records, records_core;
  logic        frozen, frozen_core;

  spy_capture u_capture (
    .clk                (clk_core),
    .rst                (rst_core),
    .link_word          (link_word),
    .link_valid         (link_valid),
    .link_ready         (link_ready),
    .seed_valid         (seed_valid),
    .seed_ready         (seed_ready),
    .seed_is_marker     (seed_is_marker),
    .seed               (seed),
    .lane_entry         (lane_entry),
    .lane_valid         (lane_valid),
    .lane_ready         (lane_ready),
    .spy_arm            (spy_arm),
    .link_crc_low       (link_crc_low),
    .link_framing_low   (link_framing_low),
    .seed_framing_low   (seed_framing_low),
    .layer_overflow     (layer_overflow),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_select         (reg_select),
    .reg_rdata          (reg_rdata),
    .ring_write_pointer (write_pointer_core),
    .ring_wraps         (wraps_core),
    .ring_records       (records_core),
    .ring_frozen        (frozen_core),
    .out_word           (capture_word),
    .out_valid          (capture_valid),
    .out_ready          (capture_ready),
    .out_in_reset       (capture_in_reset)
  );

  // CAPTURE CROSSING
  // The read side takes the lane reset from a register of its own, a cycle after the ring,
  // because the lane's reset copy sits away from the FIFO's block RAM. A word read in that
  // cycle goes to the ring, which is already in reset.
  logic rst_capture_read = 1'b1;

  always_ff @(posedge clk_lane)
    rst_capture_read <= rst_lane;

  cdc_fifo #(.WIDTH(STREAM_BITS), .DEPTH_LOG2(CAPTURE_DEPTH_LOG2)) u_capture_fifo (
    .wr_clk      (clk_core),
    .wr_rst      (rst_core),
    .wr_data     (capture_word),
    .wr_valid    (capture_valid),
    .wr_ready    (capture_ready),
    .wr_level    (),
    .rd_clk      (clk_lane),
    .rd_rst      (rst_capture_read),
    .rd_data     (ring_in_word),
    .rd_valid    (ring_in_valid),
    .rd_ready    (ring_in_ready),
    .rd_level    (),
    .wr_in_reset (capture_in_reset),
    .rd_in_reset ()
  );

  // RING STATE INTO THE CORE
  // The lane side copies its frozen flag and counts into a holding register every 16 cycles
  // and toggles a flag in the same edge. The core takes the copy two or three core cycles
  // after the toggle reaches its synchronizer, so the copy has settled for two core cycles
  // and the next one is more than ten lane cycles away. There is no acknowledge, so this
  // holds only while both clocks come from the main PLL. The counts seen by the core lag by
  // up to about 20 lane cycles, and never mix two values.
  logic [RING_BITS+64:0] snapshot, snapshot_core;
  logic [3:0]  snapshot_timer = '0;
  logic        snapshot_toggle = 1'b0, toggle_core, toggle_core_q;

  always_ff @(posedge clk_lane) begin
    snapshot_timer <= snapshot_timer + 1'b1;
    if (snapshot_timer == 4'd0) begin
      snapshot        <= {frozen, write_pointer, wraps, records};
      snapshot_toggle <= !snapshot_toggle;
    end
  end

  cdc_sync_bit u_snapshot_sync (.clk(clk_core), .rst(1'b0), .d(snapshot_toggle), .q(toggle_core));

  always_ff @(posedge clk_core) begin
    toggle_core_q <= toggle_core;
    if (rst_core)                          snapshot_core <= '0;
    else if (toggle_core != toggle_core_q) snapshot_core <= snapshot;
  end

  assign {frozen_core, write_pointer_core, wraps_core, records_core} = snapshot_core;

  // RING
  logic        cmd_valid, cmd_write, write_ready, read_ready, read_valid;
  logic [RING_BITS-1:0] cmd_address;
  logic [35:0] cmd_data, read_data;

  spy_ring u_ring (
    .clk                 (clk_lane),
    .rst                 (rst_lane),
    .in_word             (ring_in_word),
    .in_valid            (ring_in_valid),
    .in_ready            (ring_in_ready),
    .reg_req             (lane_reg_req),
    .reg_we              (lane_reg_we),
    .reg_addr            (lane_reg_addr),
    .reg_wdata           (lane_reg_wdata),
    .reg_ack             (lane_reg_ack),
    .reg_rdata           (lane_reg_rdata),
    .cmd_valid           (cmd_valid),
    .cmd_write           (cmd_write),
    .cmd_address         (cmd_address),
    .cmd_data            (cmd_data),
    .write_ready         (write_ready),
    .read_ready          (read_ready),
    .read_valid          (read_valid),
    .read_data           (read_data),
    .write_pointer       (write_pointer),
    .wraps               (wraps),
    .records             (records),
    .frozen              (frozen)
  );

  sram_ctrl u_sram (
    .clk           (clk_lane),
    .clk_fast      (clk_fast),
    .rst           (rst_lane),
    .cmd_valid     (cmd_valid),
    .cmd_write     (cmd_write),
    .cmd_address   (cmd_address),
    .cmd_data      (cmd_data),
    .write_ready   (write_ready),
    .read_ready    (read_ready),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .sram_clk      (sram_clk),
    .sram_a        (sram_a),
    .sram_dq       (sram_dq),
    .sram_bw_n     (sram_bw_n),
    .sram_ce_n     (sram_ce_n),
    .sram_we_n     (sram_we_n),
    .sram_adv_ld_n (sram_adv_ld_n),
    .sram_oe_n     (sram_oe_n),
    .sram_cke_n    (sram_cke_n),
    .sram_zz       (sram_zz)
  );

endmodule
