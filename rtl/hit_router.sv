// Hit router and event sequencer: link gating, event-number check, release and aging of events.
module hit_router
  import jroi_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         run,

  input  global_word_t in_word  [NUM_LINKS],
  input  logic         in_valid [NUM_LINKS],
  output logic         in_ready [NUM_LINKS],
  input  logic [NUM_LINKS-1:0] link_up,
  output logic         accept,          // to the receivers: the hit path takes events

  output layer_word_t  out_word  [NUM_LAYERS],
  output logic         out_valid [NUM_LAYERS],
  input  logic         out_ready [NUM_LAYERS],
  input  logic [NUM_LINKS-1:0] layer_link_mask [NUM_LAYERS],

  // from the layer stores
  input  logic [NUM_LAYERS-1:0] layer_filed,     // pulse: marker of layer_filed_event passed the cascade
  input  logic [EVENT_BITS-1:0] layer_filed_event [NUM_LAYERS],
  input  logic [NUM_LAYERS-1:0] scrub_busy,
  output logic [NUM_LAYERS-1:0] full_scrub,      // pulse: scrub every column before filing resumes

  // from the query side, in seed order
  input  logic         slot_valid,               // a slot marker for slot_event has been taken
  input  logic [EVENT_BITS-1:0] slot_event,
  input  logic         seed_link_up,
  input  logic [NUM_COLUMNS-1:0] column_reading, // a taken seed for that column has not finished

  // event table, one entry per column
  output logic [NUM_COLUMNS-1:0] col_live,
  output logic [EVENT_BITS-1:0]  col_event [NUM_COLUMNS],
  output logic [NUM_LAYERS-1:0]  col_layer_ready [NUM_COLUMNS],
  output logic [NUM_LINKS-1:0]   col_lost [NUM_COLUMNS],
  output logic [EVENT_BITS-1:0]  filing_event,
  output logic                   filing_active,

  output logic [31:0]  cnt_events,
  output logic [31:0]  cnt_events_incomplete,
  output logic [31:0]  cnt_events_dropped,
  output logic [NUM_LINKS-1:0] event_mismatch    // pulse per link
);
endmodule
