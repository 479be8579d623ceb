  logic clk = 1'b0;
  logic rst = 1'b1;
  always #6.25 clk = !clk;

  layer_word_t in_word = '0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic        filed;
  logic [EVENT_BITS-1:0] filed_event;
  logic        full_scrub = 1'b0;
  logic        scrub_busy;
  logic [NUM_COLUMNS-1:0] col_live = '0;
  logic [EVENT_BITS-1:0]  col_event [NUM_COLUMNS];
  logic        read_slot;
  logic        rd_en     [NUM_ENGINES];
  logic [8:0]  rd_bin    [NUM_ENGINES];
  logic [1:0]  rd_column [NUM_ENGINES];
  logic        rd_valid  [NUM_ENGINES];
  slot_word_t  rd_words  [NUM_ENGINES][NUM_SLOTS];
  bin_base_t   rd_base   [NUM_ENGINES];
  logic        tbl_we = 1'b0;
  logic [8:0]  tbl_addr = '0;
  logic [44:0] tbl_wdata = '0;
  logic [44:0] tbl_rdata;
  logic        cnt_hit, cnt_overflow, cnt_scrub, cnt_range_error;
  logic        occupancy_valid, occupancy_overflow;
  logic [8:0]  occupancy_bin;

  layer_store dut (.*);
