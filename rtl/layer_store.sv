// Layer bin store: layer FIFO, bin-base table, read-before-write cascade, scrubber, query port.
module layer_store
  import jroi_pkg::*;
#(
  parameter int LAYER = 0
) (
  input  logic         clk,
  input  logic         rst,

  input  layer_word_t  in_word,
  input  logic         in_valid,
  output logic         in_ready,

  output logic         filed,            // pulse: a marker passed the cascade
  output logic [EVENT_BITS-1:0] filed_event,
  input  logic         full_scrub,       // pulse
  output logic         scrub_busy,
  input  logic [NUM_COLUMNS-1:0] col_live,
  input  logic [EVENT_BITS-1:0]  col_event [NUM_COLUMNS],

  // query port B: engine e may start a read only in cycles where read_slot == e
  output logic         read_slot,
  input  logic         rd_en   [NUM_ENGINES],
  input  logic [8:0]   rd_bin  [NUM_ENGINES],
  input  logic [1:0]   rd_column [NUM_ENGINES],
  output logic         rd_valid [NUM_ENGINES],   // READ_LATENCY cycles after rd_en
  output slot_word_t   rd_words [NUM_ENGINES][NUM_SLOTS],
  output bin_base_t    rd_base  [NUM_ENGINES],

  // bin-base table port from the register bus
  input  logic         tbl_we,
  input  logic [8:0]   tbl_addr,
  input  logic [44:0]  tbl_wdata,
  output logic [44:0]  tbl_rdata,

  output logic         cnt_hit,          // pulses for the layer counters
  output logic         cnt_overflow,
  output logic         cnt_scrub,
  output logic         cnt_range_error
);
endmodule
