// Region-of-interest hit extractor, top level with every pin.
module jroi_top #(
  parameter logic [31:0] BUILD_ID = 32'h0      // set by the flow, see BUILD
) (
  input  logic        clk_machine,
  input  logic [3:0]  hit_clk,
  input  logic [11:0] hit_data,
  input  logic        seed_clk,
  input  logic        seed_data,
  output logic [3:0]  lane_clk,
  output logic [15:0] lane_data,

  input  logic        eth_clk,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,

  output logic        sram_clk,
  output logic [18:0] sram_a,
  inout  wire  [35:0] sram_dq,
  output logic [3:0]  sram_bw_n,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld_n,
  output logic        sram_oe_n,
  output logic        sram_cke_n,
  output logic        sram_zz,

  input  logic        board_reset_n,
  output logic [3:0]  led
`ifdef JROI_SIM_BUS
  ,
  input  logic        sim_bus_req,
  input  logic        sim_bus_we,
  input  logic [15:0] sim_bus_addr,
  input  logic [31:0] sim_bus_wdata,
  output logic        sim_bus_ack,
  output logic        sim_bus_err,
  output logic [31:0] sim_bus_rdata
`endif
);

  import jroi_pkg::*;

  // CLOCKS AND RESETS
  // The PHY receive clock gets its own global buffer, like every other clock of the design.
  logic clk_eth, clk_rgmii_rx;

  DCCA u_dcc_rgmii_rx (.CLKI(rgmii_rxc), .CE(1'b1), .CLKO(clk_rgmii_rx));

  logic clk_core, clk_lane, clk_fast, clk_fast90;
  logic rst_core_root, rst_lane_root, rst_eth_root;
  logic main_pll_lock;
  logic [6:0] domain_reset;     // eth domain: RESET register pulses

  jroi_clocks u_clocks (
    .clk_machine    (clk_machine),
    .board_reset_n  (board_reset_n),
    .eth_osc        (eth_clk),
    .clk_eth        (clk_eth),
    .reset_core_req (domain_reset[0]),
    .reset_lane_req (domain_reset[6]),
    .reset_fast_req (domain_reset[6]),
    .reset_eth_req  (1'b0),
    .clk_core       (clk_core),
    .clk_lane       (clk_lane),
    .clk_fast       (clk_fast),
    .clk_fast90     (clk_fast90),
    .pll_lock       (main_pll_lock),
    .rst_core       (rst_core_root),
    .rst_lane       (rst_lane_root),
    .rst_fast       (),
    .rst_eth        (rst_eth_root)
  );

  // CORE RESET FANOUT
  // Copies 0 to 3 go to the hit links, 4 to the seed link, 5 to the spy, 6 to 9 to the lanes,
  // 10 to the core bridge, and 11 onwards to the units inside the core.
  localparam int CORE_UNITS = 13;
  logic [11+CORE_UNITS-1:0] rst_core;

  reset_fanout #(.COPIES(11 + CORE_UNITS), .GROUPS(4)) u_core_resets (
    .clk     (clk_core),
    .rst_in  (rst_core_root),
    .rst_out (rst_core)
  );

  // LANE AND ETH RESET FANOUT
  // Lane copies 0 to 3 go to the lanes, 4 to the spy, 5 to the lane bridge. Eth copies go
  // to the host port, the two bridges and the reset register.
  logic [5:0] rst_lane;
  logic [3:0] rst_eth;

  reset_fanout #(.COPIES(6)) u_lane_resets (.clk(clk_lane), .rst_in(rst_lane_root), .rst_out(rst_lane));
  reset_fanout #(.COPIES(4)) u_eth_resets  (.clk(clk_eth),  .rst_in(rst_eth_root),  .rst_out(rst_eth));

  // LANE TIMEBASE
  // The timebase is reset by the board reset and the PLL lock only. A host reset of the
  // lane domain must not restart it, or the deadlines already stamped on seeds would point
  // into another period.
  logic [TIME_BITS-1:0] lane_time;
  logic [TIME_BITS-1:0] lane_time_gray;
  logic rst_timebase;

  cdc_sync_reset u_rst_timebase (
    .clk     (clk_lane),
    .rst_in  (~board_reset_n | ~main_pll_lock),
    .rst_out (rst_timebase)
  );

  always_ff @(posedge clk_lane) begin
    if (rst_timebase) begin
      lane_time      <= '0;
      lane_time_gray <= '0;
    end else begin
      lane_time      <= lane_time + 1'b1;
      lane_time_gray <= (lane_time + 1'b1) ^ ((lane_time + 1'b1) >> 1);
    end
  end

  // HIT LINKS
  link_word_t  link_word  [NUM_LINKS];
  logic        link_valid [NUM_LINKS];
  logic        link_ready [NUM_LINKS];
  logic [NUM_LINKS-1:0] link_up, link_clock_present, link_reset_req;
  logic [2:0]  link_bit_offset [NUM_LINKS];
  logic        link_accept;
  logic [31:0] link_cnt_hits [NUM_LINKS], link_cnt_crc [NUM_LINKS];
  logic [31:0] link_cnt_framing [NUM_LINKS], link_cnt_clock [NUM_LINKS];
  logic [31:0] link_cnt_skipped [NUM_LINKS];

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_link
    hit_link_rx #(.LINK(link), .ECLK_INDEX(link % 2)) u_rx (
      .clk_core           (clk_core),
      .rst_core           (rst_core[link]),
      .pad_clk            (hit_clk[link]),
      .pad_data           (hit_data[3*link +: 3]),
      .link_reset_req     (link_reset_req[link]),
      .accept             (link_accept),
      .out_word           (link_word[link]),
      .out_valid          (link_valid[link]),
      .out_ready          (link_ready[link]),
      .link_up            (link_up[link]),
      .clock_present      (link_clock_present[link]),
      .bit_offset         (link_bit_offset[link]),
      .cnt_hits           (link_cnt_hits[link]),
      .cnt_crc_errors     (link_cnt_crc[link]),
      .cnt_framing_losses (link_cnt_framing[link]),
      .cnt_clock_losses   (link_cnt_clock[link]),
      .cnt_events_skipped (link_cnt_skipped[link])
    );
  end

  // SEED LINK
  logic        seed_valid, seed_ready, seed_is_marker;
  logic [EVENT_BITS-1:0] seed_slot_event;
  seed_t       seed;
  logic        seed_rx_valid, seed_rx_ready, seed_rx_is_marker;
  logic [EVENT_BITS-1:0] seed_rx_slot_event;
  seed_t       seed_rx;
  logic        seed_link_up, seed_clock_present, seed_pll_lock, seed_reset_req;
  logic [31:0] seed_cnt_seeds, seed_cnt_parity, seed_cnt_marker, seed_cnt_framing;
  logic [31:0] seed_cnt_clock, seed_cnt_drops, seed_eye;

  seed_rx u_seed (
    .clk_core           (clk_core),
    .rst_core           (rst_core[4]),
    .pad_clk            (seed_clk),
    .pad_data           (seed_data),
    .lane_time_gray     (lane_time_gray),
    .link_reset_req     (seed_reset_req),
    .out_valid          (seed_rx_valid),
    .out_ready          (seed_rx_ready),
    .out_is_marker      (seed_rx_is_marker),
    .out_slot_event     (seed_rx_slot_event),
    .out_seed           (seed_rx),
    .link_up            (seed_link_up),
    .clock_present      (seed_clock_present),
    .pll_lock           (seed_pll_lock),
    .cnt_seeds          (seed_cnt_seeds),
    .cnt_parity_errors  (seed_cnt_parity),
    .cnt_marker_errors  (seed_cnt_marker),
    .cnt_framing_losses (seed_cnt_framing),
    .cnt_clock_losses   (seed_cnt_clock),
    .cnt_drops          (seed_cnt_drops),
    .eye                (seed_eye)
  );

  // The seed receiver sits by its pins in a corner and the seed queue in the middle of the
  // die, so the stream crosses through a register slice that the placer can put between.
  stream_slice #(.WIDTH(1 + EVENT_BITS + $bits(seed_t))) u_seed_slice (
    .clk       (clk_core),
    .rst       (rst_core[4]),
    .in_data   ({seed_rx_is_marker, seed_rx_slot_event, seed_rx}),
    .in_valid  (seed_rx_valid),
    .in_ready  (seed_rx_ready),
    .out_data  ({seed_is_marker, seed_slot_event, seed}),
    .out_valid (seed_valid),
    .out_ready (seed_ready)
  );

  // CORE
  lane_entry_t lane_entry [NUM_LANES];
  logic        lane_valid [NUM_LANES];
  logic        lane_ready [NUM_LANES];
  logic        lane_reset [NUM_LANES];
  logic        run, spy_arm, layer_overflow;
  logic [31:0] core_register_rdata;
  logic        lane_req, lane_ack, lane_we, lane_to_spy, spy_lane_req;
  logic [15:0] lane_addr;
  logic [31:0] lane_rdata, lane_wdata, lane_counter_rdata;
  logic        lane_counter_ack;
  logic        core_req, core_we, core_ack;
  logic [15:0] core_addr;
  logic [31:0] core_wdata, core_rdata;

  jroi_core #(.BUILD_ID(BUILD_ID)) u_core (
    .clk                (clk_core),
    .rst                (rst_core[11 +: CORE_UNITS]),
    .link_word          (link_word),
    .link_valid         (link_valid),
    .link_ready         (link_ready),
    .link_up            (link_up),
    .link_clock_present (link_clock_present),
    .link_bit_offset    (link_bit_offset),
    .link_accept        (link_accept),
    .link_cnt_hits      (link_cnt_hits),
    .link_cnt_crc       (link_cnt_crc),
    .link_cnt_framing   (link_cnt_framing),
    .link_cnt_clock     (link_cnt_clock),
    .link_cnt_skipped   (link_cnt_skipped),
    .seed_valid         (seed_valid),
    .seed_ready         (seed_ready),
    .seed_is_marker     (seed_is_marker),
    .seed_slot_event    (seed_slot_event),
    .seed               (seed),
    .seed_link_up       (seed_link_up),
    .seed_clock_present (seed_clock_present),
    .seed_pll_lock      (seed_pll_lock),
    .seed_cnt_seeds     (seed_cnt_seeds),
    .seed_cnt_parity    (seed_cnt_parity),
    .seed_cnt_marker    (seed_cnt_marker),
    .seed_cnt_framing   (seed_cnt_framing),
    .seed_cnt_clock     (seed_cnt_clock),
    .seed_cnt_drops     (seed_cnt_drops),
    .seed_eye           (seed_eye),
    .lane_entry         (lane_entry),
    .lane_valid         (lane_valid),
    .lane_ready         (lane_ready),
    .lane_reset         (lane_reset),
    .lane_time_gray     (lane_time_gray),
    .main_pll_lock      (main_pll_lock),
    .run                (run),
    .spy_arm            (spy_arm),
    .layer_overflow     (layer_overflow),
    .reg_req            (core_req),
    .reg_we             (core_we),
    .reg_addr           (core_addr),
    .reg_wdata          (core_wdata),
    .reg_ack            (core_ack),
    .reg_rdata          (core_register_rdata)
  );

  // SPY
  // The spy freezes on any move of the error counters, which live at the receivers on the
  // die's edges. Their low bytes are registered on the way, outside both units.
  logic [7:0]  spy_crc_low [NUM_LINKS], spy_framing_low [NUM_LINKS];
  logic [7:0]  spy_seed_framing_low;

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < NUM_LINKS; k++) begin
      spy_crc_low[k]     <= link_cnt_crc[k][7:0];
      spy_framing_low[k] <= link_cnt_framing[k][7:0];
    end
    spy_seed_framing_low <= seed_cnt_framing[7:0];
  end

  // The spy takes its own registered copy of the core bus, like the groups inside the core,
  // so its decode sits beside it. Its read data is taken at the core's answer, which comes
  // later still.
  logic        spy_copy_req, spy_copy_we;
  logic [15:0] spy_copy_address;
  logic [31:0] spy_copy_data;

  always_ff @(posedge clk_core) begin
    spy_copy_req     <= core_req;
    spy_copy_we      <= core_we;
    spy_copy_address <= core_addr;
    spy_copy_data    <= core_wdata;
  end

  logic        spy_reg_select;
  logic [31:0] spy_reg_rdata;
  logic        spy_lane_ack;
  logic [31:0] spy_lane_rdata;
  assign core_rdata = spy_reg_select ? spy_reg_rdata : core_register_rdata;

  spy_unit u_spy (
    .clk_core         (clk_core),
    .rst_core         (rst_core[5]),
    .link_word        (link_word),
    .link_valid       (link_valid),
    .link_ready       (link_ready),
    .seed_valid       (seed_valid),
    .seed_ready       (seed_ready),
    .seed_is_marker   (seed_is_marker),
    .seed             (seed),
    .lane_entry       (lane_entry),
    .lane_valid       (lane_valid),
    .lane_ready       (lane_ready),
    .spy_arm          (spy_arm),
    .link_crc_low     (spy_crc_low),
    .link_framing_low (spy_framing_low),
    .seed_framing_low (spy_seed_framing_low),
    .layer_overflow   (layer_overflow),
    .reg_req          (spy_copy_req),
    .reg_we           (spy_copy_we),
    .reg_addr         (spy_copy_address),
    .reg_wdata        (spy_copy_data),
    .reg_select       (spy_reg_select),
    .reg_rdata        (spy_reg_rdata),
    .clk_lane         (clk_lane),
    .clk_fast         (clk_fast),
    .rst_lane         (rst_lane[4]),
    .lane_reg_req     (spy_lane_req),
    .lane_reg_we      (lane_we),
    .lane_reg_addr    (lane_addr),
    .lane_reg_wdata   (lane_wdata),
    .lane_reg_ack     (spy_lane_ack),
    .lane_reg_rdata   (spy_lane_rdata),
    .sram_clk         (sram_clk),
    .sram_a           (sram_a),
    .sram_dq          (sram_dq),
    .sram_bw_n        (sram_bw_n),
    .sram_ce_n        (sram_ce_n),
    .sram_we_n        (sram_we_n),
    .sram_adv_ld_n    (sram_adv_ld_n),
    .sram_oe_n        (sram_oe_n),
    .sram_cke_n       (sram_cke_n),
    .sram_zz          (sram_zz)
  );

  // Link and seed resets from the host are core-domain pulses into the receivers, so that a
  // link reset never depends on the link clock that may be missing.
  logic [4:0] host_reset_sync [3];
  logic [4:0] host_reset_core;

  always_ff @(posedge clk_core) begin
    host_reset_sync[0] <= domain_reset[5:1];
    host_reset_sync[1] <= host_reset_sync[0];
    host_reset_sync[2] <= host_reset_sync[1];
    host_reset_core    <= host_reset_sync[1] & ~host_reset_sync[2];
  end

  assign link_reset_req = host_reset_core[3:0];
  assign seed_reset_req = host_reset_core[4];

  // LANES
  logic [31:0] lane_cnt_regions [NUM_LANES], lane_cnt_records [NUM_LANES];
  logic [31:0] lane_cnt_long [NUM_LANES], lane_cnt_truncated [NUM_LANES];
  logic [31:0] lane_cnt_dropped [NUM_LANES];

  // Each lane counts its own copy of the timebase, so that its deadline compare needs no
  // route from the middle of the die. flow/synth.tcl keeps the copies from merging. The
  // copy's reset arrives through a register beside the lane, a cycle after rst_timebase,
  // so it loads 1 rather than 0 and equals lane_time in every cycle after the reset.
  logic [NUM_LANES-1:0] timebase_reset;

  reset_fanout #(.COPIES(NUM_LANES)) u_timebase_resets (
    .clk     (clk_lane),
    .rst_in  (rst_timebase),
    .rst_out (timebase_reset)
  );

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic [TIME_BITS-1:0] time_copy;

    always_ff @(posedge clk_lane)
      time_copy <= timebase_reset[lane] ? TIME_BITS'(1) : time_copy + 1'b1;

    lane_tx #(.LANE(lane)) u_tx (
      .clk_core         (clk_core),
      .rst_core         (rst_core[6 + lane]),
      .in_entry         (lane_entry[lane]),
      .in_valid         (lane_valid[lane]),
      .in_ready         (lane_ready[lane]),
      .in_reset         (lane_reset[lane]),
      .clk_lane         (clk_lane),
      .clk_fast         (clk_fast),
      .clk_fast90       (clk_fast90),
      .rst_lane         (rst_lane[lane]),
      .lane_time        (time_copy),
      .pad_clk          (lane_clk[lane]),
      .pad_data         (lane_data[4*lane +: 4]),
      .cnt_regions      (lane_cnt_regions[lane]),
      .cnt_records      (lane_cnt_records[lane]),
      .cnt_long_records (lane_cnt_long[lane]),
      .cnt_truncated    (lane_cnt_truncated[lane]),
      .cnt_dropped      (lane_cnt_dropped[lane])
    );
  end

  // LANE REGISTERS
  // The lane counters are read-only. Writes in the lane domain go only to the spy window.
  assign lane_to_spy = lane_addr[15:2] == 14'h0184;
  assign lane_ack    = lane_counter_ack | spy_lane_ack;
  assign lane_rdata  = spy_lane_ack ? spy_lane_rdata : lane_counter_rdata;

  // The lanes sit at the four corners, so the address is decoded into a one-hot select for
  // each lane first, each lane's counter is picked beside it with that select, and the
  // choice between lanes is registered again. The answer comes three cycles after the
  // request, and the bridge holds the address until the next request.
  logic [4:0]  lane_counter_select [NUM_LANES];
  logic [31:0] lane_counter_pick [NUM_LANES];
  logic        lane_counter_req, lane_counter_fetch;

  // The spy's request is registered after the decode as well, because the spy sits in the
  // middle of the die. The bridge holds the address and data for it.
  always_ff @(posedge clk_lane) begin
    spy_lane_req       <= lane_req && lane_to_spy;
    lane_counter_req   <= lane_req && !lane_to_spy;
    lane_counter_fetch <= lane_counter_req;
    lane_counter_ack   <= lane_counter_fetch;

    for (int i = 0; i < NUM_LANES; i++)
      for (int k = 0; k < 5; k++)
        lane_counter_select[i][k] <= lane_addr == {12'(12'h030 + i), 4'(4'h8 + k)};

    for (int i = 0; i < NUM_LANES; i++)
      lane_counter_pick[i] <= ({32{lane_counter_select[i][0]}} & lane_cnt_regions[i])
                            | ({32{lane_counter_select[i][1]}} & lane_cnt_records[i])
                            | ({32{lane_counter_select[i][2]}} & lane_cnt_long[i])
                            | ({32{lane_counter_select[i][3]}} & lane_cnt_truncated[i])
                            | ({32{lane_counter_select[i][4]}} & lane_cnt_dropped[i]);

    lane_counter_rdata <= lane_counter_pick[0] | lane_counter_pick[1] | lane_counter_pick[2] |
                          lane_counter_pick[3];
  end

  // HOST BUS
  logic        bus_req, bus_we, bus_ack, bus_err;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;
  logic        eth_req, eth_we;
  logic [15:0] eth_addr;
  logic [31:0] eth_wdata;

  eth_host u_eth (
    .eth_clk      (clk_eth),
    .rst_eth      (rst_eth[0]),
    .rgmii_rxc    (clk_rgmii_rx),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .phy_reset_n  (phy_reset_n),
    .bus_req      (eth_req),
    .bus_we       (eth_we),
    .bus_addr     (eth_addr),
    .bus_wdata    (eth_wdata),
    .bus_ack      (bus_ack),
    .bus_err      (bus_err),
    .bus_rdata    (bus_rdata)
  );

`ifdef JROI_SIM_BUS
  // The simulation bus port shares the bus with the Ethernet master. The testbench never
  // uses both at once.
  assign bus_req     = eth_req | sim_bus_req;
  assign bus_we      = eth_req ? eth_we : sim_bus_we;
  assign bus_addr    = eth_req ? eth_addr : sim_bus_addr;
  assign bus_wdata   = eth_req ? eth_wdata : sim_bus_wdata;
  assign sim_bus_ack   = bus_ack;
  assign sim_bus_err   = bus_err;
  assign sim_bus_rdata = bus_rdata;
`else
  assign bus_req   = eth_req;
  assign bus_we    = eth_we;
  assign bus_addr  = eth_addr;
  assign bus_wdata = eth_wdata;
`endif

  // eth-domain view of the target resets
  // Two stages here, and each bridge takes the third beside its state (down_near), so the
  // down flag never lags the answer toggle, which the target's reset clears. The root
  // reset is taken beside the bridge's copy because only the root asserts while the target
  // clock is stopped. The copy keeps the flag up until the target side has been reset.
  logic [1:0] core_down_sync, lane_down_sync;
  always_ff @(posedge clk_eth) begin
    core_down_sync <= {core_down_sync[0], rst_core_root | rst_core[10]};
    lane_down_sync <= {lane_down_sync[0], rst_lane_root | rst_lane[5]};
  end

  // TARGET SELECT
  // The target is decoded from the address and registered, a cycle ahead of the bridges and
  // the reset register, so that no decode lies between the master and their state. A
  // request therefore falls a cycle after bus_req, within the idle cycle that the master
  // leaves between transfers.
  wire to_lane  = (bus_addr[15:8] == 8'h03 && bus_addr[3] && bus_addr[7:6] == 2'b00)
                  || bus_addr[15:2] == 14'h0184;
  wire to_reset = bus_addr == 16'h0004;

  logic core_bridge_req, lane_bridge_req, reset_register_req;

  always_ff @(posedge clk_eth) begin
    core_bridge_req    <= bus_req && !to_lane && !to_reset;
    lane_bridge_req    <= bus_req && to_lane;
    reset_register_req <= bus_req && to_reset;
  end

  logic core_bus_ack, core_bus_err, lane_bus_ack, lane_bus_err;
  logic [31:0] core_bus_rdata, lane_bus_rdata;
  logic reset_ack;
  logic [6:0] reset_timer [7];

  reg_bridge u_core_bridge (
    .m_clk         (clk_eth),
    .m_rst         (rst_eth[1]),
    .m_req         (core_bridge_req),
    .m_we          (bus_we),
    .m_addr        (bus_addr),
    .m_wdata       (bus_wdata),
    .m_ack         (core_bus_ack),
    .m_err         (core_bus_err),
    .m_rdata       (core_bus_rdata),
    .m_target_down (core_down_sync[1]),
    .t_clk         (clk_core),
    .t_rst         (rst_core[10]),
    .t_req         (core_req),
    .t_we          (core_we),
    .t_addr        (core_addr),
    .t_wdata       (core_wdata),
    .t_ack         (core_ack),
    .t_rdata       (core_rdata)
  );

  reg_bridge u_lane_bridge (
    .m_clk         (clk_eth),
    .m_rst         (rst_eth[2]),
    .m_req         (lane_bridge_req),
    .m_we          (bus_we),
    .m_addr        (bus_addr),
    .m_wdata       (bus_wdata),
    .m_ack         (lane_bus_ack),
    .m_err         (lane_bus_err),
    .m_rdata       (lane_bus_rdata),
    .m_target_down (lane_down_sync[1]),
    .t_clk         (clk_lane),
    .t_rst         (rst_lane[5]),
    .t_req         (lane_req),
    .t_we          (lane_we),
    .t_addr        (lane_addr),
    .t_wdata       (lane_wdata),
    .t_ack         (lane_ack),
    .t_rdata       (lane_rdata)
  );

  // RESET REGISTER
  // An access is taken once, on the first cycle of its registered request, together with a
  // local copy of the write data, and answered in the cycle after that.
  logic reset_take, reset_seen;
  logic [6:0] reset_pulse;

  always_ff @(posedge clk_eth) begin
    reset_seen  <= reset_register_req;
    reset_take  <= !rst_eth[3] && reset_register_req && !reset_seen;
    reset_pulse <= bus_we ? bus_wdata[6:0] : 7'd0;
    reset_ack   <= reset_take;
    if (rst_eth[3]) begin
      for (int i = 0; i < 7; i++) reset_timer[i] <= '0;
    end else begin
      for (int i = 0; i < 7; i++)
        if (reset_take && reset_pulse[i]) reset_timer[i] <= 7'd64;
        else if (reset_timer[i] != 0)     reset_timer[i] <= reset_timer[i] - 1'b1;
    end
  end

  // Registered, because a reset synchronizer must not see the compare glitch as the timer
  // counts down.
  always_ff @(posedge clk_eth)
    for (int i = 0; i < 7; i++) domain_reset[i] <= reset_timer[i] != 0;

  assign bus_ack   = core_bus_ack | lane_bus_ack | reset_ack;
  assign bus_err   = core_bus_err | lane_bus_err;
  assign bus_rdata = lane_bus_ack ? lane_bus_rdata : (reset_ack ? 32'd0 : core_bus_rdata);

  // IDLE INTERFACES
  // PHY management is not used.
  assign phy_mdc  = 1'b0;
  assign phy_mdio = 1'bz;

  // STATUS LEDS
  assign led = {run, seed_link_up, &link_up, main_pll_lock};

endmodule
