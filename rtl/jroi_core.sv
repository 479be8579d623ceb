// Core domain: converters, hit router, layer stores, query engines and the core registers.
module jroi_core
  import jroi_pkg::*;
#(
  parameter logic [31:0] BUILD_ID = 32'h0      // read back at BUILD
) (
  input  logic        clk,
  input  logic [12:0] rst,              // one copy a unit, see UNIT RESETS

  // hit links
  input  link_word_t  link_word  [NUM_LINKS],
  input  logic        link_valid [NUM_LINKS],
  output logic        link_ready [NUM_LINKS],
  input  logic [NUM_LINKS-1:0] link_up,
  input  logic [NUM_LINKS-1:0] link_clock_present,
  input  logic [2:0]  link_bit_offset [NUM_LINKS],
  output logic        link_accept,
  input  logic [31:0] link_cnt_hits     [NUM_LINKS],
  input  logic [31:0] link_cnt_crc      [NUM_LINKS],
  input  logic [31:0] link_cnt_framing  [NUM_LINKS],
  input  logic [31:0] link_cnt_clock    [NUM_LINKS],
  input  logic [31:0] link_cnt_skipped  [NUM_LINKS],

  // seed link
  input  logic        seed_valid,
  output logic        seed_ready,
  input  logic        seed_is_marker,
  input  logic [EVENT_BITS-1:0] seed_slot_event,
  input  seed_t       seed,
  input  logic        seed_link_up,
  input  logic        seed_clock_present,
  input  logic        seed_pll_lock,
  input  logic [31:0] seed_cnt_seeds,
  input  logic [31:0] seed_cnt_parity,
  input  logic [31:0] seed_cnt_marker,
  input  logic [31:0] seed_cnt_framing,
  input  logic [31:0] seed_cnt_clock,
  input  logic [31:0] seed_cnt_drops,
  input  logic [31:0] seed_eye,

  // lane queues
  output lane_entry_t lane_entry [NUM_LANES],
  output logic        lane_valid [NUM_LANES],
  input  logic        lane_ready [NUM_LANES],
  input  logic        lane_reset [NUM_LANES],   // lane queue in reset, core side
  input  logic [TIME_BITS-1:0] lane_time_gray, // lane timebase, gray coded, lane domain

  input  logic        main_pll_lock,
  output logic        run,
  output logic        spy_arm,
  output logic        layer_overflow,     // a word of the filing event left slot 3

  // register target port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  // UNIT RESETS
  localparam int RST_ROUTER = NUM_LINKS;
  localparam int RST_STORE  = NUM_LINKS + 1;
  localparam int RST_QUERY  = NUM_LINKS + 1 + NUM_LAYERS;
  localparam int RST_REGS   = NUM_LINKS + 2 + NUM_LAYERS;

  // REGISTER BUS COPIES
  // The bridge's target registers sit beside the bridge, and the units they feed are spread
  // over the die. Each unit group therefore takes its own registered copy of the bus
  // (copy_req, copy_we, copy_address, copy_data) and decodes it beside itself, so no path
  // runs from the bridge through a decode into a far enable. Every copy lags the bridge by
  // exactly one cycle, and the bridge holds the address and data until its next request, so
  // the copies hold them as well. flow/synth.tcl keeps the copies from merging.
  logic [21:0] table_hold;        // word 1 of a table entry

  // CONVERTERS
  // Links 0 and 1 share one copy of the tables and links 2 and 3 the other. The host
  // writes both copies and reads back the copy of pair 0 only, so a read holds link 0
  // and never link 2.
  global_word_t conv_word  [NUM_LINKS];
  logic         conv_valid [NUM_LINKS];
  logic         conv_ready [NUM_LINKS];
  logic         conv_range_error [NUM_LINKS];
  logic         conv_masked      [NUM_LINKS];
  logic         conv_header_seen [NUM_LINKS];
  logic [EVENT_BITS-1:0] conv_header_event [NUM_LINKS];
  logic [1:0]   mask_mode;
  logic [EVENT_BITS-1:0] mask_switch_event;
  logic         mask_hold;
  logic [1:0]   mask_write_enable;
  logic [3:0]   mask_write_row;
  logic [15:0]  mask_write_data;
  logic [53:0]  conv_tbl_rdata [NUM_LINKS / 2];
  logic [1:0]   reg_strip_split [NUM_LAYERS];
  logic [1:0]   reg_interleave  [NUM_LAYERS];

  for (genvar pair = 0; pair < NUM_LINKS / 2; pair++) begin : g_conv
    logic        copy_req, copy_we;
    logic [15:0] copy_address;
    logic [31:0] copy_data;

    always_ff @(posedge clk) begin
      copy_req     <= reg_req;
      copy_we      <= reg_we;
      copy_address <= reg_addr;
      copy_data    <= reg_wdata;
    end

    wire module_table  = copy_address[15:12] == 4'h1 && copy_address[11:9] == 3'b000;
    wire segment_table = copy_address[15:12] == 4'h2;
    wire table_write   = copy_req && copy_we && !copy_address[0] && (module_table || segment_table);
    wire table_read    = pair == 0 && copy_req && !copy_we && (module_table || segment_table);

    l2g_converter u_conv (
      .clk         (clk),
      .rst         (rst[2 * pair +: 2]),
      .in_word     (link_word[2 * pair +: 2]),
      .in_valid    (link_valid[2 * pair +: 2]),
      .in_ready    (link_ready[2 * pair +: 2]),
      .out_word    (conv_word[2 * pair +: 2]),
      .out_valid   (conv_valid[2 * pair +: 2]),
      .out_ready   (conv_ready[2 * pair +: 2]),
      .range_error (conv_range_error[2 * pair +: 2]),
      .masked      (conv_masked[2 * pair +: 2]),
      .header_seen (conv_header_seen[2 * pair +: 2]),
      .header_event(conv_header_event[2 * pair +: 2]),
      .strip_split (reg_strip_split),
      .interleave  (reg_interleave),
      .mask_mode        (mask_mode),
      .mask_switch_event(mask_switch_event),
      .mask_hold        (mask_hold),
      .mask_write_enable(mask_write_enable),
      .mask_write_row   (mask_write_row),
      .mask_write_data  (mask_write_data),
      .tbl_rst     (rst[RST_REGS]),
      .tbl_we      (table_write),
      .tbl_re      (table_read),
      .tbl_segment (segment_table),
      .tbl_addr    (segment_table ? copy_address[11:1] : {3'b000, copy_address[8:1]}),
      .tbl_wdata   ({table_hold, copy_data}),
      .tbl_rdata   (conv_tbl_rdata[pair])
    );
  end

  // ROUTER AND EVENT SEQUENCER
  layer_word_t  layer_in_word  [NUM_LAYERS];
  logic         layer_in_valid [NUM_LAYERS];
  logic         layer_in_ready [NUM_LAYERS];
  logic [NUM_LINKS-1:0] reg_link_mask [NUM_LAYERS];

  logic [NUM_LAYERS-1:0] layer_filed;
  logic [EVENT_BITS-1:0] layer_filed_event [NUM_LAYERS];
  logic [NUM_LAYERS-1:0] scrub_busy;
  logic [NUM_LAYERS-1:0] full_scrub;

  logic                  slot_valid;
  logic [EVENT_BITS-1:0] slot_event;
  logic [NUM_COLUMNS-1:0] column_reading;

  logic [NUM_COLUMNS-1:0] col_live;
  logic [EVENT_BITS-1:0]  col_event [NUM_COLUMNS];
  logic [NUM_LAYERS-1:0]  col_layer_ready [NUM_COLUMNS];
  logic [NUM_LINKS-1:0]   col_lost [NUM_COLUMNS];
  logic [EVENT_BITS-1:0]  filing_event;
  logic                   filing_active;

  logic [31:0] cnt_events, cnt_events_incomplete, cnt_events_dropped;
  logic [NUM_LINKS-1:0] event_mismatch;

  hit_router u_router (
    .clk                  (clk),
    .rst                  (rst[RST_ROUTER]),
    .run                  (run),
    .in_word              (conv_word),
    .in_valid             (conv_valid),
    .in_ready             (conv_ready),
    .link_up              (link_up),
    .accept               (link_accept),
    .out_word             (layer_in_word),
    .out_valid            (layer_in_valid),
    .out_ready            (layer_in_ready),
    .layer_link_mask      (reg_link_mask),
    .layer_filed          (layer_filed),
    .layer_filed_event    (layer_filed_event),
    .scrub_busy           (scrub_busy),
    .full_scrub           (full_scrub),
    .slot_valid           (slot_valid),
    .slot_event           (slot_event),
    .seed_link_up         (seed_link_up),
    .column_reading       (column_reading),
    .col_live             (col_live),
    .col_event            (col_event),
    .col_layer_ready      (col_layer_ready),
    .col_lost             (col_lost),
    .filing_event         (filing_event),
    .filing_active        (filing_active),
    .cnt_events           (cnt_events),
    .cnt_events_incomplete(cnt_events_incomplete),
    .cnt_events_dropped   (cnt_events_dropped),
    .event_mismatch       (event_mismatch)
  );

  // LAYER STORES
  logic         read_slot [NUM_LAYERS];
  logic         rd_en     [NUM_LAYERS][NUM_ENGINES];
  logic [8:0]   rd_bin    [NUM_LAYERS][NUM_ENGINES];
  logic [1:0]   rd_column [NUM_LAYERS][NUM_ENGINES];
  logic         rd_valid  [NUM_LAYERS][NUM_ENGINES];
  slot_word_t   rd_words  [NUM_LAYERS][NUM_ENGINES][NUM_SLOTS];
  bin_base_t    rd_base   [NUM_LAYERS][NUM_ENGINES];

  logic [44:0]  tbl_base_rdata [NUM_LAYERS];
  logic         store_hit [NUM_LAYERS];
  logic         store_overflow [NUM_LAYERS];
  logic         store_scrub [NUM_LAYERS];
  logic         store_range_error [NUM_LAYERS];

  // Layer 1's counter block has no block RAM site in its layer's box, so it takes the far registers.
  localparam bit [NUM_LAYERS-1:0] COUNTER_FAR = 6'b000010;
  logic         counter_valid [NUM_LAYERS];
  logic [31:0]  counter_data [NUM_LAYERS];
  logic         counter_sweeping [NUM_LAYERS];

  for (genvar layer = 0; layer < NUM_LAYERS; layer++) begin : g_store
    logic        copy_req, copy_we;
    logic [15:0] copy_address;
    logic [31:0] copy_data;

    always_ff @(posedge clk) begin
      copy_req     <= reg_req;
      copy_we      <= reg_we;
      copy_address <= reg_addr;
      copy_data    <= reg_wdata;
    end

    wire base_table  = copy_address[15:14] == 2'b01 && copy_address[13:10] == 4'(layer);
    wire table_write = copy_req && copy_we && !copy_address[0] && base_table;
    wire counter_window = copy_address[15:10] == 6'(32 + layer);
    wire counter_read   = copy_req && !copy_we && counter_window;
    wire counter_clear  = copy_req && copy_we && copy_address == 16'(16'h0215 + 32 * layer) && copy_data[0];
    logic       occupancy_valid, occupancy_overflow;
    logic [8:0] occupancy_bin;

    layer_store #(.LAYER(layer)) u_store (
      .clk            (clk),
      .rst            (rst[RST_STORE + layer]),
      .in_word        (layer_in_word[layer]),
      .in_valid       (layer_in_valid[layer]),
      .in_ready       (layer_in_ready[layer]),
      .filed          (layer_filed[layer]),
      .filed_event    (layer_filed_event[layer]),
      .full_scrub     (full_scrub[layer]),
      .scrub_busy     (scrub_busy[layer]),
      .col_live       (col_live),
      .col_event      (col_event),
      .read_slot      (read_slot[layer]),
      .rd_en          (rd_en[layer]),
      .rd_bin         (rd_bin[layer]),
      .rd_column      (rd_column[layer]),
      .rd_valid       (rd_valid[layer]),
      .rd_words       (rd_words[layer]),
      .rd_base        (rd_base[layer]),
      .tbl_we         (table_write),
      .tbl_addr       (copy_address[9:1]),
      .tbl_wdata      ({table_hold[12:0], copy_data}),
      .tbl_rdata      (tbl_base_rdata[layer]),
      .cnt_hit        (store_hit[layer]),
      .cnt_overflow   (store_overflow[layer]),
      .cnt_scrub      (store_scrub[layer]),
      .cnt_range_error(store_range_error[layer]),
      .occupancy_valid   (occupancy_valid),
      .occupancy_bin     (occupancy_bin),
      .occupancy_overflow(occupancy_overflow)
    );

    bin_counters #(.LAYER(layer), .FAR(COUNTER_FAR[layer])) u_counters (
      .clk           (clk),
      .rst           (rst[RST_STORE + layer]),
      .count_valid   (occupancy_valid),
      .count_bin     (occupancy_bin),
      .count_overflow(occupancy_overflow),
      .host_read     (counter_read),
      .host_word     (copy_address[0]),
      .host_bin      (copy_address[9:1]),
      .host_valid    (counter_valid[layer]),
      .host_data     (counter_data[layer]),
      .clear         (counter_clear),
      .sweeping      (counter_sweeping[layer])
    );
  end

  // QUERY ENGINES
  logic [13:0]  reg_radius     [NUM_LAYERS];
  logic [17:0]  reg_phi_origin [NUM_LAYERS];
  logic [15:0]  reg_phi_recip  [NUM_LAYERS];
  logic [9:0]   reg_n_phi      [NUM_LAYERS];
  logic [12:0]  reg_z_origin   [NUM_LAYERS];
  logic [15:0]  reg_z_recip    [NUM_LAYERS];
  logic [9:0]   reg_n_z        [NUM_LAYERS];
  logic [11:0]  reg_win_phi    [NUM_LAYERS];
  logic [11:0]  reg_win_z      [NUM_LAYERS];
  logic [11:0]  reg_cut_phi    [NUM_LAYERS];
  logic [11:0]  reg_cut_z      [NUM_LAYERS];
  logic [17:0]  reg_lane_lo    [NUM_LANES];
  logic [17:0]  reg_lane_hi    [NUM_LANES];

  logic         query_expired;
  logic         query_no_lane;
  logic [NUM_LAYERS-1:0] query_clipped;

  query_engines u_query (
    .clk             (clk),
    .rst             (rst[RST_QUERY]),
    .seed_valid      (seed_valid),
    .seed_ready      (seed_ready),
    .seed_is_marker  (seed_is_marker),
    .seed_slot_event (seed_slot_event),
    .seed            (seed),
    .slot_valid      (slot_valid),
    .slot_event      (slot_event),
    .column_reading  (column_reading),
    .col_live        (col_live),
    .col_event       (col_event),
    .col_layer_ready (col_layer_ready),
    .col_lost        (col_lost),
    .read_slot       (read_slot),
    .rd_en           (rd_en),
    .rd_bin          (rd_bin),
    .rd_column       (rd_column),
    .rd_valid        (rd_valid),
    .rd_words        (rd_words),
    .rd_base         (rd_base),
    .reg_radius      (reg_radius),
    .reg_phi_origin  (reg_phi_origin),
    .reg_phi_recip   (reg_phi_recip),
    .reg_n_phi       (reg_n_phi),
    .reg_z_origin    (reg_z_origin),
    .reg_z_recip     (reg_z_recip),
    .reg_n_z         (reg_n_z),
    .reg_win_phi     (reg_win_phi),
    .reg_win_z       (reg_win_z),
    .reg_cut_phi     (reg_cut_phi),
    .reg_cut_z       (reg_cut_z),
    .reg_interleave  (reg_interleave),
    .reg_lane_lo     (reg_lane_lo),
    .reg_lane_hi     (reg_lane_hi),
    .lane_entry      (lane_entry),
    .lane_valid      (lane_valid),
    .lane_ready      (lane_ready),
    .lane_reset      (lane_reset),
    .lane_time_gray  (lane_time_gray),
    .cnt_expired     (query_expired),
    .cnt_no_lane     (query_no_lane),
    .cnt_clipped     (query_clipped)
  );

  // MASK
  logic        mask_copy_req, mask_copy_we;
  logic [15:0] mask_copy_address;
  logic [31:0] mask_copy_data;
  logic [31:0] mask_shadow [8];
  logic [31:0] mask_event;
  logic [NUM_LINKS-1:0] mask_header_seen, mask_link_valid;

  always_ff @(posedge clk) begin
    mask_copy_req     <= reg_req;
    mask_copy_we      <= reg_we;
    mask_copy_address <= reg_addr;
    mask_copy_data    <= reg_wdata;
  end

  always_comb
    for (int i = 0; i < NUM_LINKS; i++) begin
      mask_header_seen[i] = conv_header_seen[i];
      mask_link_valid[i]  = link_valid[i];
    end

  module_mask u_mask (
    .clk          (clk),
    .rst          (rst[RST_REGS]),
    .bus_write    (mask_copy_req && mask_copy_we),
    .bus_address  (mask_copy_address),
    .bus_data     (mask_copy_data),
    .shadow       (mask_shadow),
    .mask_event   (mask_event),
    .run          (run),
    .full_scrub   (|full_scrub),
    .scrub_busy   (|scrub_busy),
    .link_up      (link_up),
    .link_valid   (mask_link_valid),
    .header_seen  (mask_header_seen),
    .header_event (conv_header_event),
    .mode         (mask_mode),
    .switch_event (mask_switch_event),
    .hold         (mask_hold),
    .write_enable (mask_write_enable),
    .write_row    (mask_write_row),
    .write_data   (mask_write_data)
  );

  // EVENT COUNTERS
  logic [31:0] cnt_link_mismatch [NUM_LINKS];
  logic [31:0] cnt_link_range    [NUM_LINKS];
  logic [31:0] cnt_link_masked   [NUM_LINKS];
  logic [31:0] cnt_layer_hits     [NUM_LAYERS];
  logic [31:0] cnt_layer_overflow [NUM_LAYERS];
  logic [31:0] cnt_layer_scrubs   [NUM_LAYERS];
  logic [31:0] cnt_layer_clipped  [NUM_LAYERS];
  logic [31:0] cnt_layer_range    [NUM_LAYERS];
  logic [31:0] cnt_expired, cnt_no_lane;

  // The carry out of the increment marks the last value, so no 32-bit compare is built.
  function automatic logic [31:0] bump(input logic [31:0] count, input logic pulse);
    logic [32:0] next;
    next = {1'b0, count} + 33'd1;
    return (pulse && !next[32]) ? next[31:0] : count;
  endfunction

  always_ff @(posedge clk) begin
    if (rst[RST_REGS]) begin
      for (int i = 0; i < NUM_LINKS; i++) begin
        cnt_link_mismatch[i] <= '0;
        cnt_link_range[i]    <= '0;
        cnt_link_masked[i]   <= '0;
      end
      for (int i = 0; i < NUM_LAYERS; i++) begin
        cnt_layer_hits[i]     <= '0;
        cnt_layer_overflow[i] <= '0;
        cnt_layer_scrubs[i]   <= '0;
        cnt_layer_clipped[i]  <= '0;
        cnt_layer_range[i]    <= '0;
      end
      cnt_expired <= '0;
      cnt_no_lane <= '0;
    end else begin
      for (int i = 0; i < NUM_LINKS; i++) begin
        cnt_link_mismatch[i] <= bump(cnt_link_mismatch[i], event_mismatch[i]);
        cnt_link_range[i]    <= bump(cnt_link_range[i], conv_range_error[i]);
        cnt_link_masked[i]   <= bump(cnt_link_masked[i], conv_masked[i]);
      end
      for (int i = 0; i < NUM_LAYERS; i++) begin
        cnt_layer_hits[i]     <= bump(cnt_layer_hits[i], store_hit[i]);
        cnt_layer_overflow[i] <= bump(cnt_layer_overflow[i], store_overflow[i]);
        cnt_layer_scrubs[i]   <= bump(cnt_layer_scrubs[i], store_scrub[i]);
        cnt_layer_clipped[i]  <= bump(cnt_layer_clipped[i], query_clipped[i]);
        cnt_layer_range[i]    <= bump(cnt_layer_range[i], store_range_error[i]);
      end
      cnt_expired <= bump(cnt_expired, query_expired);
      cnt_no_lane <= bump(cnt_no_lane, query_no_lane);
    end
  end

  // STATUS SYNCHRONIZERS
  // The PLL lock outputs are asynchronous to the core clock.
  logic [1:0] lock_meta, lock_sync;

  always_ff @(posedge clk) begin
    lock_meta <= {seed_pll_lock, main_pll_lock};
    lock_sync <= lock_meta;
  end

  // REGISTER WRITES
  // Core registers and the read sequence
  logic        core_copy_req, core_copy_we;
  logic [15:0] core_copy_address;
  logic [31:0] core_copy_data;

  always_ff @(posedge clk) begin
    core_copy_req     <= reg_req;
    core_copy_we      <= reg_we;
    core_copy_address <= reg_addr;
    core_copy_data    <= reg_wdata;
  end

  logic [31:0] control;

  assign run = control[0];
  assign spy_arm = control[1];

  always_comb begin
    layer_overflow = 1'b0;
    for (int i = 0; i < NUM_LAYERS; i++) layer_overflow |= store_overflow[i];
  end

  wire is_module_tbl  = core_copy_address[15:12] == 4'h1 && core_copy_address[11:9] == 3'b000;
  wire is_segment_tbl = core_copy_address[15:12] == 4'h2;
  wire is_base_tbl    = core_copy_address[15:14] == 2'b01 && core_copy_address[13:10] < 4'd6;
  wire [2:0] base_layer = 3'(core_copy_address[13:10]);

  always_ff @(posedge clk) begin
    if (rst[RST_REGS]) begin
      control <= '0;
    end else if (core_copy_req && core_copy_we) begin
      if (core_copy_address == 16'h0002) control <= core_copy_data;
      if ((is_module_tbl || is_segment_tbl || is_base_tbl) && core_copy_address[0])
        table_hold <= core_copy_data[21:0];
    end
  end

  // Layer registers, one bus copy a layer
  for (genvar i = 0; i < NUM_LAYERS; i++) begin : g_layer_write
    logic        copy_req, copy_we;
    logic [15:0] copy_address;
    logic [17:0] copy_data;

    always_ff @(posedge clk) begin
      copy_req     <= reg_req;
      copy_we      <= reg_we;
      copy_address <= reg_addr;
      copy_data    <= reg_wdata[17:0];
    end

    always_ff @(posedge clk) begin
      if (rst[RST_REGS]) begin
        reg_radius[i]      <= '0;
        reg_phi_origin[i]  <= '0;
        reg_phi_recip[i]   <= '0;
        reg_n_phi[i]       <= '0;
        reg_z_origin[i]    <= '0;
        reg_z_recip[i]     <= '0;
        reg_n_z[i]         <= '0;
        reg_win_phi[i]     <= '0;
        reg_win_z[i]       <= '0;
        reg_cut_phi[i]     <= '0;
        reg_cut_z[i]       <= '0;
        reg_link_mask[i]   <= '1;
        reg_strip_split[i] <= '0;
        reg_interleave[i]  <= '0;
      end else if (copy_req && copy_we && copy_address[15:5] == 11'(16 + i)) begin
        case (copy_address[4:0])
          5'h00: reg_radius[i]      <= copy_data[13:0];
          5'h01: reg_phi_origin[i]  <= copy_data[17:0];
          5'h02: reg_phi_recip[i]   <= copy_data[15:0];
          5'h03: reg_n_phi[i]       <= copy_data[9:0];
          5'h04: reg_z_origin[i]    <= copy_data[12:0];
          5'h05: reg_z_recip[i]     <= copy_data[15:0];
          5'h06: reg_n_z[i]         <= copy_data[9:0];
          5'h07: reg_win_phi[i]     <= copy_data[11:0];
          5'h08: reg_win_z[i]       <= copy_data[11:0];
          5'h09: reg_cut_phi[i]     <= copy_data[11:0];
          5'h0A: reg_cut_z[i]       <= copy_data[11:0];
          5'h0B: reg_link_mask[i]   <= copy_data[NUM_LINKS-1:0];
          5'h0C: reg_strip_split[i] <= copy_data[1:0];
          5'h0D: reg_interleave[i]  <= copy_data[1:0];
          default: ;
        endcase
      end
    end
  end

  // Lane ranges, read by the window generator
  logic        range_copy_req, range_copy_we;
  logic [15:0] range_copy_address;
  logic [17:0] range_copy_data;

  always_ff @(posedge clk) begin
    range_copy_req     <= reg_req;
    range_copy_we      <= reg_we;
    range_copy_address <= reg_addr;
    range_copy_data    <= reg_wdata[17:0];
  end

  always_ff @(posedge clk) begin
    if (rst[RST_REGS]) begin
      for (int i = 0; i < NUM_LANES; i++) begin
        reg_lane_lo[i] <= '0;
        reg_lane_hi[i] <= '0;
      end
    end else if (range_copy_req && range_copy_we) begin
      for (int i = 0; i < NUM_LANES; i++) begin
        if (range_copy_address == 16'(16'h0300 + 16 * i)) reg_lane_lo[i] <= range_copy_data;
        if (range_copy_address == 16'(16'h0301 + 16 * i)) reg_lane_hi[i] <= range_copy_data;
      end
    end
  end

  // REGISTER READS
  // A bin-base table port refreshes its read data at least once in 16 cycles, so every
  // access is answered a fixed READ_WAIT cycles after its request reaches the bus copies.
  localparam int READ_WAIT = 24;
  localparam logic [31:0] VERSION = {16'd1, 16'd5};     // major, minor

  // A named net, so that the flow can find the value in the netlist
  logic [31:0] build_id;

  assign build_id = BUILD_ID;
  logic [31:0] read_value;
  logic [4:0]  read_wait;
  logic [15:0] read_addr;

  // The mux is split by register group, and each group is registered before the final
  // choice, so no read path crosses the die in one cycle. read_addr is held for the whole
  // READ_WAIT, and every group takes five cycles of it, so the stages change nothing.
  logic [31:0] misc_value, link_value, layer_value, lane_value;
  logic [31:0] misc_value_q, link_value_q, layer_value_q, lane_value_q;

  // The link and seed status come from logic in the receivers, so they are registered here
  // before the mux.
  logic [9:0] status_word;
  logic [1:0] seed_status;

  always_ff @(posedge clk) begin
    status_word <= {filing_active, run, |scrub_busy, seed_link_up, link_up, lock_sync};
    seed_status <= {seed_clock_present, seed_link_up};
  end

  // Every group takes its own copy of the address and decodes it into a one-hot choice of
  // its registers a cycle later, so the pick is an AND-OR of registers with no address logic
  // in front. The copies are identical and are kept from merging in synthesis. read_addr is
  // held for the whole read (read_wait), so the choice lags the address by two cycles.

  // Miscellaneous registers, in three groups: identity and event counters, masks, seed
  // receiver
  localparam int MISC_COUNT = 28;
  localparam int MISC_FIRST [4] = '{0, 9, 18, MISC_COUNT};
  localparam logic [15:0] MISC_ADDRESS [MISC_COUNT] = '{
    16'h0000, 16'h0001, 16'h0002, 16'h0003, 16'h0005, 16'h0006, 16'h0010, 16'h0011, 16'h0012,
    16'h0020, 16'h0021, 16'h0022, 16'h0023, 16'h0024, 16'h0025, 16'h0026, 16'h0027, 16'h0029,
    16'h0180, 16'h0181, 16'h0182, 16'h0183, 16'h0184, 16'h0185, 16'h0186, 16'h0187, 16'h0188,
    16'h0189};
  logic [31:0] misc_register [MISC_COUNT];
  logic [31:0] misc_pick [3];

  assign misc_register = '{
    32'h4A52_4F49, VERSION, control, 32'(status_word), 32'(filing_event), build_id,
    cnt_events, cnt_events_incomplete, cnt_events_dropped,
    mask_shadow[0], mask_shadow[1], mask_shadow[2], mask_shadow[3], mask_shadow[4],
    mask_shadow[5], mask_shadow[6], mask_shadow[7], mask_event,
    32'(seed_status), seed_cnt_seeds, seed_cnt_parity, seed_cnt_marker, cnt_expired,
    cnt_no_lane, seed_cnt_framing, seed_cnt_clock, seed_cnt_drops, seed_eye};

  for (genvar g = 0; g < 3; g++) begin : g_misc_read
    localparam int FIRST = MISC_FIRST[g];
    localparam int SIZE  = MISC_FIRST[g + 1] - MISC_FIRST[g];
    logic [15:0]     address_copy;
    logic [SIZE-1:0] choose;

    always_ff @(posedge clk) begin
      address_copy <= read_addr;
      for (int k = 0; k < SIZE; k++)
        choose[k] <= address_copy == MISC_ADDRESS[FIRST + k];
    end

    always_ff @(posedge clk) begin
      logic [31:0] picked;
      picked = '0;
      for (int k = 0; k < SIZE; k++)
        picked = picked | ({32{choose[k]}} & misc_register[FIRST + k]);
      misc_pick[g] <= picked;
    end
  end

  assign misc_value = misc_pick[0] | misc_pick[1] | misc_pick[2];

  // Links, layers and lanes are picked per unit first, so that each unit's choice is made
  // beside it and only one word a unit travels.
  logic [31:0] link_pick  [NUM_LINKS];
  logic [31:0] layer_pick [NUM_LAYERS];

  for (genvar i = 0; i < NUM_LINKS; i++) begin : g_link_read
    logic [15:0] address_copy;
    logic [8:0]  choose;
    logic [31:0] value [9];

    assign value[0] = {26'd0, link_clock_present[i], link_bit_offset[i], link_up[i] & link_accept,
                       link_up[i]};
    assign value[1] = link_cnt_hits[i];
    assign value[2] = link_cnt_crc[i];
    assign value[3] = link_cnt_framing[i];
    assign value[4] = link_cnt_clock[i];
    assign value[5] = cnt_link_mismatch[i];
    assign value[6] = cnt_link_range[i];
    assign value[7] = link_cnt_skipped[i];
    assign value[8] = cnt_link_masked[i];

    always_ff @(posedge clk) begin
      address_copy <= read_addr;
      for (int k = 0; k < 9; k++)
        choose[k] <= address_copy == 16'(32'h0100 + 32 * i + k);
    end

    always_ff @(posedge clk) begin
      logic [31:0] picked;
      picked = '0;
      for (int k = 0; k < 9; k++)
        picked = picked | ({32{choose[k]}} & value[k]);
      link_pick[i] <= picked;
    end
  end

  always_comb begin
    link_value = '0;
    for (int i = 0; i < NUM_LINKS; i++)
      link_value = link_value | link_pick[i];
  end

  // Layer registers 00h to 0Dh and 10h to 16h; the choice has a bit for each of the 32.
  for (genvar i = 0; i < NUM_LAYERS; i++) begin : g_layer_read
    logic [15:0] address_copy;
    logic [31:0] choose;
    logic [31:0] value [32];

    always_comb begin
      for (int k = 0; k < 32; k++) value[k] = '0;
      value[5'h00] = 32'(reg_radius[i]);
      value[5'h01] = 32'(reg_phi_origin[i]);
      value[5'h02] = 32'(reg_phi_recip[i]);
      value[5'h03] = 32'(reg_n_phi[i]);
      value[5'h04] = 32'(reg_z_origin[i]);
      value[5'h05] = 32'(reg_z_recip[i]);
      value[5'h06] = 32'(reg_n_z[i]);
      value[5'h07] = 32'(reg_win_phi[i]);
      value[5'h08] = 32'(reg_win_z[i]);
      value[5'h09] = 32'(reg_cut_phi[i]);
      value[5'h0A] = 32'(reg_cut_z[i]);
      value[5'h0B] = 32'(reg_link_mask[i]);
      value[5'h0C] = 32'(reg_strip_split[i]);
      value[5'h0D] = 32'(reg_interleave[i]);
      value[5'h10] = cnt_layer_hits[i];
      value[5'h11] = cnt_layer_overflow[i];
      value[5'h12] = cnt_layer_scrubs[i];
      value[5'h13] = cnt_layer_clipped[i];
      value[5'h14] = cnt_layer_range[i];
      value[5'h16] = 32'(counter_sweeping[i]);
    end

    always_ff @(posedge clk) begin
      address_copy <= read_addr;
      for (int k = 0; k < 32; k++)
        choose[k] <= address_copy == 16'(32'h0200 + 32 * i + k);
    end

    always_ff @(posedge clk) begin
      logic [31:0] picked;
      picked = '0;
      for (int k = 0; k < 32; k++)
        picked = picked | ({32{choose[k]}} & value[k]);
      layer_pick[i] <= picked;
    end
  end

  always_comb begin
    layer_value = '0;
    for (int i = 0; i < NUM_LAYERS; i++)
      layer_value = layer_value | layer_pick[i];
  end

  logic [17:0] lane_pick [NUM_LANES];

  for (genvar i = 0; i < NUM_LANES; i++) begin : g_lane_read
    logic [15:0] address_copy;
    logic [1:0]  choose;

    always_ff @(posedge clk) begin
      address_copy <= read_addr;
      choose[0] <= address_copy == 16'(16'h0300 + 16 * i);
      choose[1] <= address_copy == 16'(16'h0301 + 16 * i);
      lane_pick[i] <= ({18{choose[0]}} & reg_lane_lo[i]) | ({18{choose[1]}} & reg_lane_hi[i]);
    end
  end

  always_comb begin
    lane_value = '0;
    for (int i = 0; i < NUM_LANES; i++)
      lane_value = lane_value | 32'(lane_pick[i]);
  end

  always_ff @(posedge clk) begin
    misc_value_q  <= misc_value;
    link_value_q  <= link_value;
    layer_value_q <= layer_value;
    lane_value_q  <= lane_value;
    read_value    <= misc_value_q | link_value_q | layer_value_q | lane_value_q;
  end

  // Counter answers, one layer at a time
  logic        counter_answer;
  logic [31:0] counter_value;

  always_ff @(posedge clk) begin
    logic        any;
    logic [31:0] value;
    any = 1'b0;
    value = '0;
    for (int i = 0; i < NUM_LAYERS; i++) begin
      any = any | counter_valid[i];
      value = value | ({32{counter_valid[i]}} & counter_data[i]);
    end
    counter_answer <= !rst[RST_REGS] && any;
    counter_value <= value;
  end

  // Table reads use the table port address, which follows the bus copies, so the address is
  // held in read_addr only for the register mux above.
  // A counter read is answered once its counter block has returned the entry, because a
  // run of filed hits can hold the block's read port past READ_WAIT.
  logic        read_table_module, read_table_segment, read_table_base, read_word1;
  logic [2:0]  read_layer;
  logic        answer_pending;
  logic        read_counter;
  logic        counter_seen;
  logic [31:0] counter_word;

  wire is_counter = core_copy_address[15:13] == 3'b100 && core_copy_address[12:10] < 3'd6;

  always_ff @(posedge clk) begin
    reg_ack <= 1'b0;
    if (rst[RST_REGS]) begin
      read_wait <= '0;
      answer_pending <= 1'b0;
      counter_seen <= 1'b0;
    end else begin
      if (read_wait != 0) read_wait <= read_wait - 1'b1;
      if (counter_answer) begin
        counter_seen <= 1'b1;
        counter_word <= counter_value;
      end
      if (core_copy_req) begin
        read_wait          <= 5'(READ_WAIT);
        answer_pending     <= 1'b1;
        counter_seen       <= 1'b0;
        read_counter       <= is_counter && !core_copy_we;
        read_addr          <= core_copy_address;
        read_table_module  <= is_module_tbl;
        read_table_segment <= is_segment_tbl;
        read_table_base    <= is_base_tbl;
        read_word1         <= core_copy_address[0];
        read_layer         <= base_layer;
      end else if (answer_pending && read_wait <= 5'd1 && (!read_counter || counter_seen)) begin
        reg_ack <= 1'b1;
        answer_pending <= 1'b0;
        if (read_counter)
          reg_rdata <= counter_word;
        else if (read_table_module || read_table_segment)
          reg_rdata <= read_word1 ? 32'(conv_tbl_rdata[0][53:32]) : conv_tbl_rdata[0][31:0];
        else if (read_table_base)
          reg_rdata <= read_word1 ? 32'(tbl_base_rdata[read_layer][44:32])
                                  : tbl_base_rdata[read_layer][31:0];
        else
          reg_rdata <= read_value;
      end
    end
  end

endmodule
