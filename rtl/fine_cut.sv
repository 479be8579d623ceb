// Fine cut and record encoding of one layer's bin words, two candidates a cycle.
module fine_cut
  import jroi_pkg::*;
#(
  parameter int LAYER = 0
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,        // at most one every second cycle
  input  slot_word_t   in_words [NUM_SLOTS],
  input  bin_base_t    in_base,

  input  logic [TAG_BITS-1:0] tag,
  input  logic [17:0]  phi0,
  input  logic [9:0]   z0,
  input  logic [11:0]  kappa,
  input  logic [11:0]  cot,
  input  logic [13:0]  radius,
  input  logic [11:0]  cut_phi,
  input  logic [11:0]  cut_z,

  output logic         busy,            // a candidate is in the pipeline
  output logic         out_valid,
  output logic [1:0]   out_pass,
  output logic [1:0]   out_long,
  output logic [47:0]  out_record [2]
);

  localparam logic [2:0] LAYER_CODE = 3'(LAYER);

  // CAPTURE
  slot_word_t held_words [NUM_SLOTS];
  bin_base_t  held_base;
  logic       phase_valid;
  logic       phase;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      held_words <= in_words;
      held_base  <= in_base;
    end
    if (rst) begin
      phase_valid <= 1'b0;
      phase       <= 1'b0;
    end else if (in_valid) begin
      phase_valid <= 1'b1;
      phase       <= 1'b0;
    end else if (phase_valid && !phase) begin
      phase <= 1'b1;
    end else begin
      phase_valid <= 1'b0;
    end
  end

  // PIPELINE VALIDS
  logic [7:1] stage_valid;

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[6:1], phase_valid};
  end

  assign busy = phase_valid || (|stage_valid);
  assign out_valid = stage_valid[7];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    // REBUILD THE GLOBAL HIT
    slot_word_t  word;
    logic        candidate_1;
    logic [17:0] phi_1;
    logic [12:0] z_1;
    logic [13:0] r_1;

    assign word = held_words[{phase, 1'(lane)}];

    always_ff @(posedge clk) begin
      candidate_1 <= word.valid && word.tag == tag;
      phi_1 <= held_base.phi + 18'(word.dphi);
      z_1   <= held_base.z + 13'(word.dz);
      r_1   <= held_base.r + 14'(word.dr);
    end

    // PREDICTION AT THE HIT RADIUS
    logic signed [25:0] phi_product_2;
    logic signed [25:0] z_product_2;
    logic        candidate_2;
    logic [17:0] phi_2;
    logic [12:0] z_2;
    logic [13:0] r_2;

    always_ff @(posedge clk) begin
      phi_product_2 <= 26'($signed(kappa) * $signed({1'b0, r_1}));
      z_product_2   <= 26'($signed(cot) * $signed({1'b0, r_1}));
      candidate_2 <= candidate_1;
      phi_2 <= phi_1;
      z_2   <= z_1;
      r_2   <= r_1;
    end

    logic signed [14:0] phi_offset_3;
    logic signed [13:0] z_offset_3;
    logic        candidate_3;
    logic [17:0] phi_3;
    logic [12:0] z_3;
    logic [13:0] r_3;

    always_ff @(posedge clk) begin
      phi_offset_3 <= 15'((phi_product_2 + 26'sd1024) >>> 11);
      z_offset_3   <= 14'((z_product_2 + 26'sd2048) >>> 12);
      candidate_3 <= candidate_2;
      phi_3 <= phi_2;
      z_3   <= z_2;
      r_3   <= r_2;
    end

    logic [17:0] phi_pred_4;
    logic signed [15:0] z_pred_4;
    logic signed [14:0] dr_4;
    logic        candidate_4;
    logic [17:0] phi_4;
    logic [12:0] z_4;

    always_ff @(posedge clk) begin
      phi_pred_4 <= phi0 + 18'(phi_offset_3);
      z_pred_4   <= 16'($signed(z0)) + 16'(z_offset_3);
      dr_4       <= $signed({1'b0, r_3}) - $signed({1'b0, radius});
      candidate_4 <= candidate_3;
      phi_4 <= phi_3;
      z_4   <= z_3;
    end

    // RESIDUALS
    logic signed [17:0] dphi_5;
    logic signed [15:0] dz_5;
    logic signed [14:0] dr_5;
    logic        candidate_5;

    always_ff @(posedge clk) begin
      dphi_5 <= phi_4 - phi_pred_4;
      dz_5   <= 16'($signed(z_4)) - z_pred_4;
      dr_5   <= dr_4;
      candidate_5 <= candidate_4;
    end

    // CUT AND WIDTH TESTS
    logic signed [18:0] phi_above_6, phi_below_6;
    logic signed [16:0] z_above_6, z_below_6;
    logic        short_6;
    logic        candidate_6;
    logic signed [17:0] dphi_6;
    logic [12:0] dz_6;
    logic [11:0] dr_6;

    always_ff @(posedge clk) begin
      phi_above_6 <= 19'(dphi_5) - $signed({7'b0, cut_phi});
      phi_below_6 <= 19'(dphi_5) + $signed({7'b0, cut_phi});
      z_above_6   <= 17'(dz_5) - $signed({5'b0, cut_z});
      z_below_6   <= 17'(dz_5) + $signed({5'b0, cut_z});
      short_6 <= dphi_5 >= -18'sd512 && dphi_5 <= 18'sd511 &&
                 dz_5 >= -16'sd128 && dz_5 <= 16'sd127 &&
                 dr_5 >= -15'sd256 && dr_5 <= 15'sd255;
      candidate_6 <= candidate_5;
      dphi_6 <= dphi_5;
      dz_6   <= dz_5[12:0];
      dr_6   <= dr_5[11:0];
    end

    // ENCODING
    logic pass_7, long_7;
    logic [47:0] record_7;

    always_ff @(posedge clk) begin
      pass_7 <= candidate_6 && phi_above_6 <= 0 && phi_below_6 >= 0 &&
                z_above_6 <= 0 && z_below_6 >= 0;
      long_7 <= !short_6;
      if (short_6)
        record_7 <= {16'b0, 2'b01, LAYER_CODE, dphi_6[9:0], dz_6[7:0], dr_6[8:0]};
      else
        record_7 <= {2'b10, LAYER_CODE, dphi_6, dz_6, dr_6};
    end

    assign out_pass[lane]   = pass_7;
    assign out_long[lane]   = long_7;
    assign out_record[lane] = record_7;
  end

endmodule
