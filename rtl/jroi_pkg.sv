// Shared widths, word formats and stream types of the hit extractor.
package jroi_pkg;

  // SIZES
  localparam int NUM_LINKS  = 4;
  localparam int NUM_LAYERS = 6;
  localparam int NUM_LANES  = 4;
  localparam int NUM_ENGINES = 2;
  localparam int NUM_BINS   = 512;
  localparam int NUM_SLOTS  = 4;
  localparam int NUM_COLUMNS = 4;
  localparam int MAX_BINS_PER_LAYER = 8;
  localparam int EVENT_BITS = 12;
  localparam int TAG_BITS   = 7;
  localparam int TIME_BITS  = 16;      // lane timebase, 10 ns ticks
  localparam int DEADLINE_TICKS = 200; // 2 us in lane cycles

  // CONTROL WORDS
  localparam logic [7:0]  CTRL_MODULE = 8'hFF;
  localparam logic [3:0]  CTRL_IDLE    = 4'h0;
  localparam logic [3:0]  CTRL_HEADER  = 4'h1;
  localparam logic [3:0]  CTRL_TRAILER = 4'h2;
  localparam logic [23:0] HIT_IDLE_WORD = 24'hFF0B53;
  localparam logic [15:0] SEED_IDLE_SYMBOL = 16'h0F53;
  localparam logic [15:0] LANE_IDLE_SYMBOL = 16'h1F35;
  localparam logic [11:0] CRC12_POLY = 12'h80F;
  localparam logic [7:0]  CRC8_POLY  = 8'h07;

  // LINK TO CORE STREAM
  typedef enum logic [1:0] {
    LK_HIT     = 2'd0,
    LK_HEADER  = 2'd1,
    LK_TRAILER = 2'd2,   // trailer with a good CRC
    LK_END_BAD = 2'd3    // trailer with a bad CRC, or event abandoned on a framing error
  } link_kind_t;

  typedef struct packed {
    link_kind_t  kind;
    logic [23:0] word;   // header: word[11:0] is the event number
  } link_word_t;

  // CONVERTED HIT
  typedef struct packed {
    link_kind_t  kind;
    logic [EVENT_BITS-1:0] event_number; // header and trailer only
    logic [2:0]  layer;
    logic [8:0]  bin;
    logic [17:0] phi;
    logic [12:0] z;
    logic [13:0] r;
  } global_word_t;

  // LAYER STORE INPUT
  typedef struct packed {
    logic        marker;      // 1: end of event_number for this layer, no hit
    logic [EVENT_BITS-1:0] event_number;
    logic [8:0]  bin;
    logic [17:0] phi;
    logic [12:0] z;
    logic [13:0] r;
  } layer_word_t;

  // BIN SLOT WORD
  typedef struct packed {
    logic        valid;
    logic [TAG_BITS-1:0] tag;
    logic [12:0] dphi;
    logic [7:0]  dz;
    logic [6:0]  dr;
  } slot_word_t;

  typedef struct packed {
    logic [17:0] phi;
    logic [12:0] z;
    logic [13:0] r;
  } bin_base_t;

  // FINE CUT RESULT
  typedef struct packed {
    logic        short_form;  // residuals fit the short record
    logic [17:0] dphi;
    logic [12:0] dz;
    logic [11:0] dr;
  } cut_result_t;

  // SEED
  typedef struct packed {
    logic [EVENT_BITS-1:0] event_number; // full number, extended from the slot
    logic [1:0]  seed_number;
    logic [17:0] phi0;
    logic [9:0]  z0;
    logic [11:0] kappa;
    logic [11:0] cot;
    logic [TIME_BITS-1:0] deadline;     // lane time by which the last hit must have left
    logic        late;                  // arrived more than three slots after its event
  } seed_t;

  // LANE QUEUE ENTRY
  typedef enum logic [2:0] {
    LQ_HEADER_LO = 3'd0,  // data[47:0] = header[47:0]
    LQ_HEADER_HI = 3'd1,  // data[47:32] = deadline, data[28:0] = header[76:48],
                          // data[31] region parity, data[30] window clipped, data[29] incomplete
    LQ_SHORT     = 3'd2,  // data[31:0] = short record
    LQ_LONG      = 3'd3,  // data[47:0] = long record
    LQ_END       = 3'd4,  // data[2] closed by the multicast, data[1] window clipped,
                          // data[0] incomplete, data[15:8] records of the region
    LQ_COUNT     = 3'd5   // data[15:8] records of a region that the multicast closed, from
                          // its engine's end entry
  } lane_entry_kind_t;

  typedef struct packed {
    lane_entry_kind_t kind;
    logic [47:0] data;
  } lane_entry_t;

  // REGISTER BUS
  typedef struct packed {
    logic        req;
    logic        we;
    logic [15:0] addr;
    logic [31:0] wdata;
  } bus_req_t;

  typedef struct packed {
    logic        ack;
    logic        err;
    logic [31:0] rdata;
  } bus_rsp_t;

endpackage
