// Window generator: per-layer bin window and lane mask of each seed, one layer a cycle.
module window_gen
  import jroi_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_is_marker,
  input  logic [EVENT_BITS-1:0] in_slot_event,
  input  seed_t        in_seed,

  input  logic [13:0]  reg_radius     [NUM_LAYERS],
  input  logic [17:0]  reg_phi_origin [NUM_LAYERS],
  input  logic [15:0]  reg_phi_recip  [NUM_LAYERS],
  input  logic [9:0]   reg_n_phi      [NUM_LAYERS],
  input  logic [12:0]  reg_z_origin   [NUM_LAYERS],
  input  logic [15:0]  reg_z_recip    [NUM_LAYERS],
  input  logic [9:0]   reg_n_z        [NUM_LAYERS],
  input  logic [11:0]  reg_win_phi    [NUM_LAYERS],
  input  logic [11:0]  reg_win_z      [NUM_LAYERS],
  input  logic [1:0]   reg_interleave [NUM_LAYERS],
  input  logic [17:0]  reg_lane_lo    [NUM_LANES],
  input  logic [17:0]  reg_lane_hi    [NUM_LANES],

  // finished windows, in stream order
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_is_marker,
  output logic [EVENT_BITS-1:0] out_slot_event,
  output seed_t        out_seed,
  output logic [NUM_LANES-1:0] out_mask,
  output logic         out_has_lane,        // out_mask is not zero
  output logic [8:0]   out_start    [NUM_LAYERS],
  output logic [8:0]   out_stride   [NUM_LAYERS],
  output logic [3:0]   out_row_bins [NUM_LAYERS],   // bins per row, at most 8
  output logic [3:0]   out_bins     [NUM_LAYERS],   // bins to read, 0 to 8
  output logic [NUM_LAYERS-1:0] out_clipped,

  output logic [NUM_LAYERS-1:0] cnt_clipped
);

  // WINDOW SLOTS
  // Two slots, so one seed can be issued while the previous one waits for an engine.
  logic [1:0] slot_busy, slot_done;
  logic       write_slot, read_slot;
  logic       slot_marker [2];
  logic [EVENT_BITS-1:0] slot_event [2];
  seed_t      slot_seed [2];
  logic [NUM_LANES-1:0] slot_mask [2];
  logic [1:0] slot_has_lane;
  logic [8:0] slot_start    [2][NUM_LAYERS];
  logic [8:0] slot_stride   [2][NUM_LAYERS];
  logic [3:0] slot_row_bins [2][NUM_LAYERS];
  logic [3:0] slot_bins     [2][NUM_LAYERS];
  logic [NUM_LAYERS-1:0] slot_clipped [2];

  assign out_valid      = slot_done[read_slot];
  assign out_is_marker  = slot_marker[read_slot];
  assign out_slot_event = slot_event[read_slot];
  assign out_seed       = slot_seed[read_slot];
  assign out_mask       = slot_mask[read_slot];
  assign out_has_lane   = slot_has_lane[read_slot];
  assign out_start      = slot_start[read_slot];
  assign out_stride     = slot_stride[read_slot];
  assign out_row_bins   = slot_row_bins[read_slot];
  assign out_bins       = slot_bins[read_slot];
  assign out_clipped    = slot_clipped[read_slot];

  // ISSUE
  logic       issuing, issue_marker, issue_slot;
  logic [2:0] issue_layer;
  logic [11:0] issue_kappa, issue_cot;
  logic [17:0] issue_phi0;
  logic [9:0]  issue_z0;
  logic       take;

  assign take = in_valid && in_ready;

  // The ready is registered from the next state of the issue and the slots, so the take is
  // the AND of two flops. It equals !issuing && !slot_busy[write_slot] in every cycle.
  logic issue_ends, write_slot_frees;

  assign issue_ends = issue_marker || issue_layer == 3'(NUM_LAYERS - 1);
  assign write_slot_frees = out_valid && out_ready && read_slot == write_slot;

  always_ff @(posedge clk)
    in_ready <= rst || (!take && (!issuing || issue_ends) &&
                        (!slot_busy[write_slot] || write_slot_frees));

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && in_ready != (!issuing && !slot_busy[write_slot]))
      $error("window_gen: registered ready differs from the issue and slot state");
`endif

  always_ff @(posedge clk) begin
    if (take) begin
      issue_kappa  <= in_seed.kappa;
      issue_cot    <= in_seed.cot;
      issue_phi0   <= in_seed.phi0;
      issue_z0     <= in_seed.z0;
      issue_marker <= in_is_marker;
      issue_slot   <= write_slot;
    end
    if (rst) begin
      issuing <= 1'b0;
      issue_layer <= '0;
      write_slot <= 1'b0;
    end else if (take) begin
      issuing <= 1'b1;
      issue_layer <= '0;
      write_slot <= !write_slot;
    end else if (issuing) begin
      if (issue_ends)
        issuing <= 1'b0;
      issue_layer <= issue_layer + 3'd1;
    end
  end

  // STAGE 1: LAYER REGISTERS
  logic        valid_1, slot_1, last_1, marker_1;
  logic [2:0]  layer_1;
  logic [11:0] kappa_1, cot_1;
  logic [17:0] phi0_1;
  logic [9:0]  z0_1;
  logic [13:0] radius_1;
  logic [17:0] phi_origin_1;
  logic [15:0] phi_recip_1, z_recip_1;
  logic [9:0]  n_phi_1, n_z_1;
  logic [12:0] z_origin_1;
  logic [11:0] win_phi_1, win_z_1;

  always_ff @(posedge clk) begin
    valid_1  <= !rst && issuing;
    slot_1   <= issue_slot;
    layer_1  <= issue_layer;
    last_1   <= issue_marker || issue_layer == 3'(NUM_LAYERS - 1);
    marker_1 <= issue_marker;
    kappa_1  <= issue_kappa;
    cot_1    <= issue_cot;
    phi0_1   <= issue_phi0;
    z0_1     <= issue_z0;
    radius_1     <= reg_radius[issue_layer];
    phi_origin_1 <= reg_phi_origin[issue_layer];
    phi_recip_1  <= reg_phi_recip[issue_layer];
    n_phi_1      <= reg_n_phi[issue_layer];
    z_origin_1   <= reg_z_origin[issue_layer];
    z_recip_1    <= reg_z_recip[issue_layer];
    n_z_1        <= reg_n_z[issue_layer];
    win_phi_1    <= reg_win_phi[issue_layer];
    win_z_1      <= reg_win_z[issue_layer];
  end

  // STAGE 2: PREDICTION AT THE REFERENCE RADIUS
  logic        valid_2, slot_2, last_2, marker_2;
  logic [2:0]  layer_2;
  logic signed [25:0] phi_product_2, z_product_2;
  logic [17:0] phi0_2, phi_origin_2;
  logic [9:0]  z0_2, n_phi_2, n_z_2;
  logic [15:0] phi_recip_2, z_recip_2;
  logic [12:0] z_origin_2;
  logic [11:0] win_phi_2, win_z_2;

  always_ff @(posedge clk) begin
    valid_2 <= !rst && valid_1;
    {slot_2, last_2, marker_2, layer_2} <= {slot_1, last_1, marker_1, layer_1};
    phi_product_2 <= 26'($signed(kappa_1) * $signed({1'b0, radius_1}));
    z_product_2   <= 26'($signed(cot_1) * $signed({1'b0, radius_1}));
    {phi0_2, z0_2, phi_origin_2, phi_recip_2, n_phi_2, z_origin_2, z_recip_2, n_z_2,
     win_phi_2, win_z_2} <=
    {phi0_1, z0_1, phi_origin_1, phi_recip_1, n_phi_1, z_origin_1, z_recip_1, n_z_1,
     win_phi_1, win_z_1};
  end

  // STAGE 3: ROUNDING
  logic        valid_3, slot_3, last_3, marker_3;
  logic [2:0]  layer_3;
  logic signed [14:0] phi_offset_3;
  logic signed [13:0] z_offset_3;
  logic [17:0] phi0_3, phi_origin_3;
  logic [9:0]  z0_3, n_phi_3, n_z_3;
  logic [15:0] phi_recip_3, z_recip_3;
  logic [12:0] z_origin_3;
  logic [11:0] win_phi_3, win_z_3;

  always_ff @(posedge clk) begin
    valid_3 <= !rst && valid_2;
    {slot_3, last_3, marker_3, layer_3} <= {slot_2, last_2, marker_2, layer_2};
    phi_offset_3 <= 15'((phi_product_2 + 26'sd1024) >>> 11);
    z_offset_3   <= 14'((z_product_2 + 26'sd2048) >>> 12);
    {phi0_3, z0_3, phi_origin_3, phi_recip_3, n_phi_3, z_origin_3, z_recip_3, n_z_3,
     win_phi_3, win_z_3} <=
    {phi0_2, z0_2, phi_origin_2, phi_recip_2, n_phi_2, z_origin_2, z_recip_2, n_z_2,
     win_phi_2, win_z_2};
  end

  // STAGE 4: WINDOW CENTRE
  logic        valid_4, slot_4, last_4, marker_4;
  logic [2:0]  layer_4;
  logic [17:0] phi_centre_4, phi_origin_4;
  logic signed [15:0] z_centre_4;
  logic [9:0]  n_phi_4, n_z_4;
  logic [15:0] phi_recip_4, z_recip_4;
  logic [12:0] z_origin_4;
  logic [11:0] win_phi_4, win_z_4;

  always_ff @(posedge clk) begin
    valid_4 <= !rst && valid_3;
    {slot_4, last_4, marker_4, layer_4} <= {slot_3, last_3, marker_3, layer_3};
    phi_centre_4 <= phi0_3 + 18'(phi_offset_3);
    z_centre_4   <= 16'($signed(z0_3)) + 16'(z_offset_3);
    {phi_origin_4, phi_recip_4, n_phi_4, z_origin_4, z_recip_4, n_z_4, win_phi_4, win_z_4} <=
    {phi_origin_3, phi_recip_3, n_phi_3, z_origin_3, z_recip_3, n_z_3, win_phi_3, win_z_3};
  end

  // STAGE 5: WINDOW EDGES
  logic        valid_5, slot_5, last_5, marker_5;
  logic [2:0]  layer_5;
  logic [17:0] phi_low_5, phi_high_5, phi_origin_5;
  logic signed [15:0] z_low_5, z_high_5;
  logic [9:0]  n_phi_5, n_z_5;
  logic [15:0] phi_recip_5, z_recip_5;
  logic [12:0] z_origin_5;

  always_ff @(posedge clk) begin
    valid_5 <= !rst && valid_4;
    {slot_5, last_5, marker_5, layer_5} <= {slot_4, last_4, marker_4, layer_4};
    phi_low_5  <= phi_centre_4 - 18'(win_phi_4);
    phi_high_5 <= phi_centre_4 + 18'(win_phi_4);
    z_low_5    <= z_centre_4 - $signed({4'b0, win_z_4});
    z_high_5   <= z_centre_4 + $signed({4'b0, win_z_4});
    {phi_origin_5, phi_recip_5, n_phi_5, z_origin_5, z_recip_5, n_z_5} <=
    {phi_origin_4, phi_recip_4, n_phi_4, z_origin_4, z_recip_4, n_z_4};
  end

  // STAGE 6: GRID OFFSETS AND LANE OVERLAP
  logic        valid_6, slot_6, last_6, marker_6;
  logic [2:0]  layer_6;
  logic [17:0] phi_low_from_origin_6, phi_high_from_origin_6;
  logic [13:0] z_low_from_origin_6, z_high_from_origin_6;
  logic [NUM_LANES-1:0] lanes_6;
  logic [9:0]  n_phi_6, n_z_6;
  logic [15:0] phi_recip_6, z_recip_6;

  logic [17:0] lane_above_low_5 [NUM_LANES];
  logic [17:0] lane_below_high_5 [NUM_LANES];

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    assign lane_above_low_5[lane]  = reg_lane_hi[lane] - phi_low_5;
    assign lane_below_high_5[lane] = phi_high_5 - reg_lane_lo[lane];
  end

  always_ff @(posedge clk) begin
    valid_6 <= !rst && valid_5;
    {slot_6, last_6, marker_6, layer_6} <= {slot_5, last_5, marker_5, layer_5};
    phi_low_from_origin_6  <= phi_low_5 - phi_origin_5;
    phi_high_from_origin_6 <= phi_high_5 - phi_origin_5;
    z_low_from_origin_6    <= 14'(z_low_5 - 16'($signed(z_origin_5)));
    z_high_from_origin_6   <= 14'(z_high_5 - 16'($signed(z_origin_5)));
    for (int lane = 0; lane < NUM_LANES; lane++)
      lanes_6[lane] <= !lane_above_low_5[lane][17] && !lane_below_high_5[lane][17];
    {phi_recip_6, n_phi_6, z_recip_6, n_z_6} <= {phi_recip_5, n_phi_5, z_recip_5, n_z_5};
  end

  // STAGE 7: COLUMN AND ROW
  logic        valid_7, slot_7, last_7, marker_7;
  logic [2:0]  layer_7;
  logic        col_low_negative_7, col_high_negative_7, row_low_negative_7, row_high_negative_7;
  logic [8:0]  col_low_7, col_high_7;
  logic [12:0] row_low_7, row_high_7;
  logic [NUM_LANES-1:0] lanes_7;
  logic [8:0]  n_phi_7, group_mask_7;
  logic signed [11:0] col_max_7;
  logic signed [14:0] row_max_7;

  always_ff @(posedge clk) begin
    valid_7 <= !rst && valid_6;
    {slot_7, last_7, marker_7, layer_7} <= {slot_6, last_6, marker_6, layer_6};
    col_low_negative_7  <= phi_low_from_origin_6[17];
    col_high_negative_7 <= phi_high_from_origin_6[17];
    row_low_negative_7  <= z_low_from_origin_6[13];
    row_high_negative_7 <= z_high_from_origin_6[13];
    col_low_7  <= 9'((33'(phi_low_from_origin_6[16:0]) * 33'(phi_recip_6)) >> 24);
    col_high_7 <= 9'((33'(phi_high_from_origin_6[16:0]) * 33'(phi_recip_6)) >> 24);
    row_low_7  <= 13'((29'(z_low_from_origin_6[12:0]) * 29'(z_recip_6)) >> 16);
    row_high_7 <= 13'((29'(z_high_from_origin_6[12:0]) * 29'(z_recip_6)) >> 16);
    lanes_7 <= lanes_6;
    n_phi_7 <= n_phi_6[8:0];
    group_mask_7 <= ~(9'h1FF << reg_interleave[layer_6]);
    col_max_7 <= $signed({2'b0, n_phi_6}) - 12'sd1;
    row_max_7 <= $signed({5'b0, n_z_6}) - 15'sd1;
  end

  // STAGE 8: CLAMP TO THE GRID
  // The columns are then widened to whole interleave groups, because the hits of a group's
  // phi range are spread over all of its bins.
  logic        valid_8, slot_8, last_8, marker_8;
  logic [2:0]  layer_8;
  logic signed [11:0] col_first_8, col_last_8;
  logic signed [14:0] row_first_8, row_last_8;
  logic [NUM_LANES-1:0] lanes_8;
  logic [8:0]  n_phi_8;

  always_ff @(posedge clk) begin
    valid_8 <= !rst && valid_7;
    {slot_8, last_8, marker_8, layer_8} <= {slot_7, last_7, marker_7, layer_7};
    col_first_8 <= col_low_negative_7 ? 12'sd0 : $signed({3'b0, col_low_7 & ~group_mask_7});
    if (col_high_negative_7)
      col_last_8 <= -12'sd1;
    else if ($signed({3'b0, col_high_7}) > col_max_7)
      col_last_8 <= col_max_7 | $signed({3'b0, group_mask_7});
    else
      col_last_8 <= $signed({3'b0, col_high_7 | group_mask_7});
    row_first_8 <= row_low_negative_7 ? 15'sd0 : $signed({2'b0, row_low_7});
    if (row_high_negative_7)
      row_last_8 <= -15'sd1;
    else if ($signed({2'b0, row_high_7}) > row_max_7)
      row_last_8 <= row_max_7;
    else
      row_last_8 <= $signed({2'b0, row_high_7});
    lanes_8 <= lanes_7;
    n_phi_8 <= n_phi_7;
  end

  // STAGE 9: WINDOW SIZE AND FIRST BIN
  logic        valid_9, slot_9, last_9, marker_9;
  logic [2:0]  layer_9;
  logic signed [12:0] col_span_9;   // columns minus one
  logic signed [15:0] row_span_9;
  logic [8:0]  row_base_9, col_first_9, stride_9;
  logic [NUM_LANES-1:0] lanes_9;

  always_ff @(posedge clk) begin
    valid_9 <= !rst && valid_8;
    {slot_9, last_9, marker_9, layer_9} <= {slot_8, last_8, marker_8, layer_8};
    col_span_9 <= 13'(col_last_8) - 13'(col_first_8);
    row_span_9 <= 16'(row_last_8) - 16'(row_first_8);
    row_base_9  <= 9'(18'(row_first_8[8:0]) * 18'(n_phi_8));
    col_first_9 <= col_first_8[8:0];
    stride_9    <= n_phi_8;
    lanes_9 <= lanes_8;
  end

  // STAGE 10: LIMITS
  logic        valid_10, slot_10, last_10, marker_10;
  logic [2:0]  layer_10;
  logic        empty_10, wide_10;
  logic [3:0]  cols_10, rows_10;
  logic [8:0]  start_10, stride_10;
  logic [NUM_LANES-1:0] lanes_10;

  always_ff @(posedge clk) begin
    valid_10 <= !rst && valid_9;
    {slot_10, last_10, marker_10, layer_10} <= {slot_9, last_9, marker_9, layer_9};
    empty_10 <= col_span_9 < 0 || row_span_9 < 0;
    wide_10  <= col_span_9 > 7 || row_span_9 > 7;
    cols_10  <= col_span_9 > 7 ? 4'd8 : 4'(col_span_9) + 4'd1;
    rows_10  <= row_span_9 > 7 ? 4'd8 : 4'(row_span_9) + 4'd1;
    start_10  <= row_base_9 + col_first_9;
    stride_10 <= stride_9;
    lanes_10 <= lanes_9;
  end

  // STAGE 11: BIN COUNT
  // The product of two counts of at most eight is built from shifts, to keep it off a
  // MULT18X18D.
  function automatic logic [6:0] small_product(input logic [3:0] a, input logic [3:0] b);
    small_product = (b[0] ? 7'(a) : 7'd0) + (b[1] ? 7'(a) << 1 : 7'd0) +
                    (b[2] ? 7'(a) << 2 : 7'd0) + (b[3] ? 7'(a) << 3 : 7'd0);
  endfunction

  logic        valid_11, slot_11, last_11, marker_11;
  logic [2:0]  layer_11;
  logic        empty_11, wide_11;
  logic [6:0]  area_11;
  logic [3:0]  cols_11;
  logic [8:0]  start_11, stride_11;
  logic [NUM_LANES-1:0] lanes_11;

  always_ff @(posedge clk) begin
    valid_11 <= !rst && valid_10;
    {slot_11, last_11, marker_11, layer_11} <= {slot_10, last_10, marker_10, layer_10};
    area_11 <= small_product(cols_10, rows_10);
    {empty_11, wide_11, cols_11, start_11, stride_11, lanes_11} <=
    {empty_10, wide_10, cols_10, start_10, stride_10, lanes_10};
  end

  // STAGE 12: WINDOW SLOT
  logic clipped_11;

  assign clipped_11 = !empty_11 && (wide_11 || area_11 > 7'd8);

  always_ff @(posedge clk) begin
    cnt_clipped <= '0;
    if (valid_11 && !marker_11 && clipped_11)
      cnt_clipped[layer_11] <= 1'b1;

    if (take) begin
      slot_marker[write_slot] <= in_is_marker;
      slot_event[write_slot]  <= in_slot_event;
      slot_seed[write_slot]   <= in_seed;
      slot_mask[write_slot]   <= '0;
      slot_has_lane[write_slot] <= 1'b0;
    end
    if (valid_11 && !marker_11) begin
      slot_start[slot_11][layer_11]    <= start_11;
      slot_stride[slot_11][layer_11]   <= stride_11;
      slot_row_bins[slot_11][layer_11] <= empty_11 ? 4'd0 : cols_11;
      slot_bins[slot_11][layer_11]     <= empty_11 ? 4'd0 : clipped_11 ? 4'd8 : 4'(area_11);
      slot_clipped[slot_11][layer_11]  <= clipped_11;
      slot_mask[slot_11] <= slot_mask[slot_11] | lanes_11;
      if (lanes_11 != '0)
        slot_has_lane[slot_11] <= 1'b1;
    end

    if (rst) begin
      slot_busy <= '0;
      slot_done <= '0;
      read_slot <= 1'b0;
    end else begin
      if (take)
        slot_busy[write_slot] <= 1'b1;
      if (valid_11 && last_11)
        slot_done[slot_11] <= 1'b1;
      if (out_valid && out_ready) begin
        slot_busy[read_slot] <= 1'b0;
        slot_done[read_slot] <= 1'b0;
        read_slot <= !read_slot;
      end
    end
  end

endmodule
