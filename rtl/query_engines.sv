// Window generator, two query engines with the fine cut, and the multicast router.
module query_engines
  import jroi_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // ordered seed and slot-marker stream from the seed receiver
  input  logic         seed_valid,
  output logic         seed_ready,
  input  logic         seed_is_marker,
  input  logic [EVENT_BITS-1:0] seed_slot_event,
  input  seed_t        seed,

  output logic         slot_valid,
  output logic [EVENT_BITS-1:0] slot_event,
  output logic [NUM_COLUMNS-1:0] column_reading,

  // event table from the router
  input  logic [NUM_COLUMNS-1:0] col_live,
  input  logic [EVENT_BITS-1:0]  col_event [NUM_COLUMNS],
  input  logic [NUM_LAYERS-1:0]  col_layer_ready [NUM_COLUMNS],
  input  logic [NUM_LINKS-1:0]   col_lost [NUM_COLUMNS],

  // layer store read ports
  input  logic         read_slot [NUM_LAYERS],
  output logic         rd_en     [NUM_LAYERS][NUM_ENGINES],
  output logic [8:0]   rd_bin    [NUM_LAYERS][NUM_ENGINES],
  output logic [1:0]   rd_column [NUM_LAYERS][NUM_ENGINES],
  input  logic         rd_valid  [NUM_LAYERS][NUM_ENGINES],
  input  slot_word_t   rd_words  [NUM_LAYERS][NUM_ENGINES][NUM_SLOTS],
  input  bin_base_t    rd_base   [NUM_LAYERS][NUM_ENGINES],

  // layer and lane registers
  input  logic [13:0]  reg_radius     [NUM_LAYERS],
  input  logic [17:0]  reg_phi_origin [NUM_LAYERS],
  input  logic [15:0]  reg_phi_recip  [NUM_LAYERS],
  input  logic [9:0]   reg_n_phi      [NUM_LAYERS],
  input  logic [12:0]  reg_z_origin   [NUM_LAYERS],
  input  logic [15:0]  reg_z_recip    [NUM_LAYERS],
  input  logic [9:0]   reg_n_z        [NUM_LAYERS],
  input  logic [11:0]  reg_win_phi    [NUM_LAYERS],
  input  logic [11:0]  reg_win_z      [NUM_LAYERS],
  input  logic [11:0]  reg_cut_phi    [NUM_LAYERS],
  input  logic [11:0]  reg_cut_z      [NUM_LAYERS],
  input  logic [17:0]  reg_lane_lo    [NUM_LANES],
  input  logic [17:0]  reg_lane_hi    [NUM_LANES],

  // lane queues, core side
  output lane_entry_t  lane_entry [NUM_LANES],
  output logic         lane_valid [NUM_LANES],
  input  logic         lane_ready [NUM_LANES],

  output logic         cnt_expired,       // pulses
  output logic         cnt_no_lane,
  output logic [NUM_LAYERS-1:0] cnt_clipped
);
endmodule
