// Fine cut of one layer's bin words, two candidates a cycle.
module fine_cut
  import jroi_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,        // at most one every second cycle
  input  logic         in_context,      // engine bank of the seed being read
  input  slot_word_t   in_words [NUM_SLOTS],
  input  bin_base_t    in_base,

  // seed parameters, held by the engine while params_busy is high
  input  logic [TAG_BITS-1:0] tag,
  input  logic [17:0]  phi0,
  input  logic [9:0]   z0,
  input  logic [11:0]  kappa,
  input  logic [11:0]  cot,
  input  logic [13:0]  radius,
  input  logic [11:0]  cut_phi,
  input  logic [11:0]  cut_z,

  output logic         params_busy,
  output logic [1:0]   busy,            // a candidate of that bank is in the pipeline
  output logic         out_valid,
  output logic         out_context,
  output logic [1:0]   out_pass,
  output cut_result_t  out_result [2]
);

  // CAPTURE
  slot_word_t held_words [NUM_SLOTS];
  bin_base_t  held_base;
  logic       held_context;
  logic       phase_valid;
  logic       phase;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      held_words   <= in_words;
      held_base    <= in_base;
      held_context <= in_context;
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

  // SEED PARAMETERS
  // Copied into the box a cycle behind the engine, so the route from the engine ends at a
  // flip-flop and not at a multiplier. The engine changes them only a cycle after
  // params_busy has fallen, and the first word of the next seed is cut at least two cycles
  // after they change, so the lag is never seen. keep stops Yosys from merging the copies
  // of the six layers back into one.
  logic [TAG_BITS-1:0] seed_tag;
  logic [17:0] seed_phi0;
  logic [9:0]  seed_z0;
  logic [11:0] seed_kappa, seed_cot;

  (* keep *) always_ff @(posedge clk) begin
    seed_tag   <= tag;
    seed_phi0  <= phi0;
    seed_z0    <= z0;
    seed_kappa <= kappa;
    seed_cot   <= cot;
  end

  // PIPELINE VALIDS
  logic [4:1] stage_valid;
  logic [4:1] stage_context;

  always_ff @(posedge clk) begin
    stage_context <= {stage_context[3:1], held_context};
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[3:1], phase_valid};
  end

  // The tag is used in stage 1 and the other seed parameters in stage 2.
  assign params_busy = phase_valid || stage_valid[1];

  for (genvar k = 0; k < 2; k++) begin : g_busy
    assign busy[k] = (phase_valid && held_context == 1'(k)) ||
                     (|(stage_valid & ~(stage_context ^ {4{1'(k)}})));
  end

  assign out_valid   = stage_valid[4];
  assign out_context = stage_context[4];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    // REBUILD THE GLOBAL HIT
    slot_word_t  word;
    logic        candidate_1;
    logic [17:0] phi_1;
    logic [12:0] z_1;
    logic [13:0] r_1;
    logic [13:0] r_phi_1, r_z_1;   // multiplier operands

    assign word = held_words[{phase, 1'(lane)}];

    always_ff @(posedge clk) begin
      candidate_1 <= word.valid && word.tag == seed_tag;
      phi_1 <= held_base.phi + 18'(word.dphi);
      z_1   <= held_base.z + 13'(word.dz);
      r_1   <= held_base.r + 14'(word.dr);
    end

    // Each multiplier takes its own copy of the radius, so that each copy can be placed
    // beside its multiplier. The multipliers sit in the DSP rows, and one register shared
    // by both and the radius offset was placed up to 25 rows from one of them. keep stops
    // Yosys from merging the copies.
    (* keep *) always_ff @(posedge clk) begin
      r_phi_1 <= held_base.r + 14'(word.dr);
      r_z_1   <= held_base.r + 14'(word.dr);
    end

    // PRODUCTS AND OFFSETS FROM THE SEED
    // Only the bits at and above the rounding bit of each product are kept.
    logic signed [25:0] phi_product, z_product;
    logic [15:0] phi_product_2;
    logic [14:0] z_product_2;
    logic        candidate_2;
    logic [17:0] phi_2;
    logic [15:0] z_2;
    logic [14:0] dr_2;

    assign phi_product = 26'($signed(seed_kappa) * $signed({1'b0, r_phi_1}));
    assign z_product   = 26'($signed(seed_cot) * $signed({1'b0, r_z_1}));

    always_ff @(posedge clk) begin
      phi_product_2 <= 16'(phi_product >>> 10);
      z_product_2   <= 15'(z_product >>> 11);
      candidate_2 <= candidate_1;
      phi_2 <= phi_1 - seed_phi0;
      z_2   <= 16'($signed(z_1)) - 16'($signed(seed_z0));
      dr_2  <= 15'({1'b0, r_1}) - 15'({1'b0, radius});
    end

    // RESIDUALS
    // The rounding constant of the prediction is the product bit just below the offset, so
    // it is taken as the carry-in of the subtraction. The offset cannot overflow its 15 or
    // 14 bits for a 12-bit slope and a 14-bit radius, so this equals the rounded form.
    logic        candidate_3;
    logic signed [17:0] dphi_3;
    logic signed [15:0] dz_3;
    logic signed [14:0] dr_3;

    always_ff @(posedge clk) begin
      dphi_3 <= phi_2 + ~{{3{phi_product_2[15]}}, phi_product_2[15:1]} + 18'(!phi_product_2[0]);
      dz_3   <= z_2 + ~{{2{z_product_2[14]}}, z_product_2[14:1]} + 16'(!z_product_2[0]);
      dr_3   <= dr_2;
      candidate_3 <= candidate_2;
    end

    // CUT AND WIDTH TESTS
    logic pass_4, short_4;
    logic [17:0] dphi_4;
    logic [12:0] dz_4;
    logic [11:0] dr_4;
    logic signed [18:0] phi_room_above, phi_room_below;
    logic signed [16:0] z_room_above, z_room_below;

    assign phi_room_above = {7'b0, cut_phi} - 19'(dphi_3);
    assign phi_room_below = 19'(dphi_3) + {7'b0, cut_phi};
    assign z_room_above   = {5'b0, cut_z} - 17'(dz_3);
    assign z_room_below   = 17'(dz_3) + {5'b0, cut_z};

    always_ff @(posedge clk) begin
      pass_4 <= candidate_3 && phi_room_above >= 0 && phi_room_below >= 0 &&
                z_room_above >= 0 && z_room_below >= 0;
      short_4 <= (&dphi_3[17:9] || !(|dphi_3[17:9])) && (&dz_3[15:7] || !(|dz_3[15:7])) &&
                 (&dr_3[14:8] || !(|dr_3[14:8]));
      dphi_4 <= dphi_3;
      dz_4   <= dz_3[12:0];
      dr_4   <= dr_3[11:0];
    end

    // RESULT
    assign out_pass[lane] = pass_4;
    assign out_result[lane] = '{short_form: short_4, dphi: dphi_4, dz: dz_4, dr: dr_4};
  end

endmodule
