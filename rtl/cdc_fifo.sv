// Gray-pointer crossing FIFO, reset as a unit from either side.
/* verilator lint_off PROCASSINIT */
module cdc_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH_LOG2 = 9,
  parameter bit DISTRIBUTED = 1'b0,     // storage in LUT RAM instead of block RAM
  parameter bit REGISTERED_READ = 1'b1, // read port from a register behind the RAM output
  parameter bit REGISTERED_READY = 1'b0, // write ready from a register, one word short of full
  parameter bit GRAY_EMPTY = 1'b0,     // direct read only: empty test on the synchronized Gray pointer
  parameter bit EARLY_FETCH = 1'b0,    // registered read fetches from the pointer compare itself
  parameter int READY_LIMIT = 1 << DEPTH_LOG2 // registered ready only: words it lets in
) (
  input  logic             wr_clk,
  input  logic             wr_rst,      // write-domain reset, synchronous to wr_clk
  input  logic [WIDTH-1:0] wr_data,
  input  logic             wr_valid,
  output logic             wr_ready,    // low while the FIFO is full or in reset
  output logic [DEPTH_LOG2:0] wr_level, // occupancy seen from the write side

  input  logic             rd_clk,
  input  logic             rd_rst,      // read-domain reset, synchronous to rd_clk
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid,    // low while the FIFO is empty or in reset
  input  logic             rd_ready,
  output logic [DEPTH_LOG2:0] rd_level,

  output logic             wr_in_reset, // the unit reset is in progress, seen from each side
  output logic             rd_in_reset
);
  localparam int PW = DEPTH_LOG2 + 1;
  localparam int DEPTH = 1 << DEPTH_LOG2;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // Each bit is its own reduction, because the running form maps to a chain of one LUT a
  // bit (ten levels at depth 512).
  function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] gray);
    logic [PW-1:0] value;
    for (int i = 0; i < PW; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  // UNIT RESET HANDSHAKE
  // A side that resets raises req and freezes its pointers. The other side answers with
  // ack and clears its pointers, and the requester clears its own when the ack arrives.
  // Each side stays in reset until the other side's ack has fallen again, so neither
  // side ever runs against a pointer that is being cleared.
  logic wr_req = 1'b1, wr_ack = 1'b0;
  logic rd_req = 1'b1, rd_ack = 1'b0;
  logic rd_req_at_wr, rd_ack_at_wr;
  logic wr_req_at_rd, wr_ack_at_rd;

  cdc_sync_bit #(.RESET_VALUE(1'b1)) u_rd_req_at_wr (.clk(wr_clk), .rst(1'b0), .d(rd_req), .q(rd_req_at_wr));
  cdc_sync_bit u_rd_ack_at_wr (.clk(wr_clk), .rst(1'b0), .d(rd_ack), .q(rd_ack_at_wr));
  cdc_sync_bit #(.RESET_VALUE(1'b1)) u_wr_req_at_rd (.clk(rd_clk), .rst(1'b0), .d(wr_req), .q(wr_req_at_rd));
  cdc_sync_bit u_wr_ack_at_rd (.clk(rd_clk), .rst(1'b0), .d(wr_ack), .q(wr_ack_at_rd));

  always_ff @(posedge wr_clk) begin
    if (wr_rst)            wr_req <= 1'b1;
    else if (rd_ack_at_wr) wr_req <= 1'b0;
    wr_ack <= rd_req_at_wr;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst)            rd_req <= 1'b1;
    else if (wr_ack_at_rd) rd_req <= 1'b0;
    rd_ack <= wr_req_at_rd;
  end

  logic wr_clear, rd_clear;
  assign wr_clear    = wr_ack | rd_ack_at_wr;
  assign rd_clear    = rd_ack | wr_ack_at_rd;
  assign wr_in_reset = wr_rst | wr_req | wr_clear;
  assign rd_in_reset = rd_rst | rd_req | rd_clear;

  // STORAGE
  logic [PW-1:0] wr_ptr = '0, wr_ptr_gray = '0;
  logic [PW-1:0] rd_fetch = '0;                 // next address to read from the RAM
  logic [PW-1:0] rd_ptr = '0, rd_ptr_gray = '0; // words handed out on the read port
  logic [PW-1:0] rd_ptr_gray_meta = '0, rd_ptr_gray_sync = '0;
  logic [PW-1:0] wr_ptr_gray_meta = '0, wr_ptr_gray_sync = '0;
  logic [PW-1:0] rd_ptr_at_wr = '0, wr_ptr_at_rd = '0;

  // WRITE SIDE
  assign wr_level = wr_ptr - rd_ptr_at_wr;

  // A registered ready leaves room for the word that may be written in the cycle it is
  // computed, so it can only be low early. The reset term stays outside the register, so
  // no word is taken in the first cycle of a reset.
  if (REGISTERED_READY) begin : g_ready_register
    logic          room = 1'b0;
    logic [PW-1:0] rd_ptr_at_wr_next;

    assign rd_ptr_at_wr_next = wr_clear ? '0 : from_gray(rd_ptr_gray_sync);

    always_ff @(posedge wr_clk)
      room <= PW'(wr_ptr - rd_ptr_at_wr_next) < PW'(READY_LIMIT - 1);

    assign wr_ready = !wr_in_reset && room;
  end else begin : g_ready_compare
    assign wr_ready = !wr_in_reset && (wr_level < PW'(DEPTH));
  end

  logic fetch_enable;
  logic [WIDTH-1:0] ram_data;

  // A block RAM clock may only use globals 0 to 7 in nextpnr, so a clock whose only RAM is
  // its crossing FIFO keeps the FIFO in LUT RAM and stays off those globals.
  if (DISTRIBUTED) begin : g_lut_ram
    (* ram_style = "distributed" *) logic [WIDTH-1:0] mem [DEPTH];

    always_ff @(posedge wr_clk)
      if (wr_valid && wr_ready) mem[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;

    always_ff @(posedge rd_clk)
      if (fetch_enable) ram_data <= mem[rd_fetch[DEPTH_LOG2-1:0]];
  end else begin : g_block_ram
    logic [WIDTH-1:0] mem [DEPTH];

    always_ff @(posedge wr_clk)
      if (wr_valid && wr_ready) mem[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;

    always_ff @(posedge rd_clk)
      if (fetch_enable) ram_data <= mem[rd_fetch[DEPTH_LOG2-1:0]];
  end

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_ptr      <= '0;
      wr_ptr_gray <= '0;
    end else if (wr_valid && wr_ready) begin
      wr_ptr      <= wr_ptr + 1'b1;
      wr_ptr_gray <= to_gray(wr_ptr + 1'b1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      rd_ptr_gray_meta <= '0;
      rd_ptr_gray_sync <= '0;
      rd_ptr_at_wr     <= '0;
    end else begin
      rd_ptr_gray_meta <= rd_ptr_gray;
      rd_ptr_gray_sync <= rd_ptr_gray_meta;
      rd_ptr_at_wr     <= from_gray(rd_ptr_gray_sync);
    end
  end

  // READ SIDE
  // rd_ptr counts only words taken from the port, so the writer never overwrites a word
  // that waits in the RAM output or a register behind it.
  logic fetch, take;

  assign rd_level = wr_ptr_at_rd - rd_ptr;
  assign fetch    = fetch_enable && !rd_in_reset;
  assign take     = rd_valid && rd_ready;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_fetch    <= '0;
      rd_ptr      <= '0;
      rd_ptr_gray <= '0;
    end else if (!rd_in_reset) begin
      if (fetch) rd_fetch <= rd_fetch + 1'b1;
      if (take) begin
        rd_ptr      <= rd_ptr + 1'b1;
        rd_ptr_gray <= to_gray(rd_ptr + 1'b1);
      end
    end
  end

  if (REGISTERED_READ) begin : g_registered_read
    // Words pass from the RAM output to a head register, which drives the read port, and
    // a spare register behind it. The RAM enable comes from two flip-flops only:
    // more_words, the pointer compare made a cycle ahead, and room, set while the RAM
    // output, head and spare hold at most two words, so a fetched word always finds a
    // register free. The port handshake never reaches the RAM enable.
    logic more_words = 1'b0;
    logic room = 1'b1;
    logic ram_valid = 1'b0, head_valid = 1'b0, spare_valid = 1'b0;
    logic [WIDTH-1:0] head_data, spare_data;
    logic [PW-1:0] fetch_gray = '0;                // rd_fetch in Gray code
    logic [PW-1:0] fetch_gray_step = PW'(1);       // rd_fetch + 1 in Gray code
    logic head_load, spare_load, ram_moves;
    logic ram_valid_next, head_valid_next, spare_valid_next;

    assign rd_valid = head_valid && !rd_in_reset;
    assign rd_data  = head_data;

    // The RAM can still be read while a unit reset is in progress, which is harmless
    // because the reset always ends in a clear of every read-side register.
    // EARLY_FETCH puts the pointer compare in front of the RAM enable instead of more_words,
    // so a word is fetched in the first cycle that the synchronized pointer shows it.
    assign fetch_enable = room && (EARLY_FETCH ? fetch_gray != wr_ptr_gray_sync : more_words);

    // Register moves, oldest word first
    assign head_load  = !head_valid || take;
    assign spare_load = ram_valid && (spare_valid ? take : (head_valid && !take));
    assign ram_moves  = ram_valid && (head_load || spare_load);

    always_comb begin
      ram_valid_next   = fetch || (ram_valid && !ram_moves);
      head_valid_next  = head_load ? (spare_valid || ram_valid) : 1'b1;
      spare_valid_next = spare_load || (spare_valid && !take);
    end

    always_ff @(posedge rd_clk) begin
      if (rd_clear) begin
        fetch_gray      <= '0;
        fetch_gray_step <= PW'(1);
        ram_valid       <= 1'b0;
        head_valid      <= 1'b0;
        spare_valid     <= 1'b0;
        more_words      <= 1'b0;
        room            <= 1'b1;
      end else if (!rd_in_reset) begin
        if (fetch) begin
          fetch_gray      <= fetch_gray_step;
          fetch_gray_step <= to_gray(rd_fetch + PW'(2));
        end
        ram_valid   <= ram_valid_next;
        head_valid  <= head_valid_next;
        spare_valid <= spare_valid_next;

        // Both candidates of the next rd_fetch are compared with the Gray value that
        // wr_ptr_at_rd takes at this edge, and the fetch only picks the answer.
        more_words <= fetch ? fetch_gray_step != wr_ptr_gray_sync : fetch_gray != wr_ptr_gray_sync;
        room       <= !ram_valid_next || !(head_valid_next && spare_valid_next);
      end
    end

    always_ff @(posedge rd_clk) begin
      if (head_load) head_data <= spare_valid ? spare_data : ram_data;
      if (spare_load) spare_data <= ram_data;
    end
  end else begin : g_direct_read
    // The RAM output register holds the head word, and the fetch follows the handshake.
    logic head_valid = 1'b0;
    logic more_words;

    assign rd_valid     = head_valid && !rd_in_reset;
    assign rd_data      = ram_data;
    assign fetch_enable = !rd_in_reset && more_words && (!head_valid || rd_ready);

    // The Gray compare sees a new word one cycle before the binary pointer does.
    if (GRAY_EMPTY) begin : g_gray_empty
      logic [PW-1:0] fetch_gray = '0;    // rd_fetch in Gray code

      always_ff @(posedge rd_clk) begin
        if (rd_clear)   fetch_gray <= '0;
        else if (fetch) fetch_gray <= to_gray(rd_fetch + 1'b1);
      end

      assign more_words = fetch_gray != wr_ptr_gray_sync;
    end else begin : g_binary_empty
      assign more_words = rd_fetch != wr_ptr_at_rd;
    end

    always_ff @(posedge rd_clk) begin
      if (rd_clear)          head_valid <= 1'b0;
      else if (!rd_in_reset) begin
        if (fetch)         head_valid <= 1'b1;
        else if (rd_ready) head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      wr_ptr_gray_meta <= '0;
      wr_ptr_gray_sync <= '0;
      wr_ptr_at_rd     <= '0;
    end else begin
      wr_ptr_gray_meta <= wr_ptr_gray;
      wr_ptr_gray_sync <= wr_ptr_gray_meta;
      wr_ptr_at_rd     <= from_gray(wr_ptr_gray_sync);
    end
  end
endmodule
/* verilator lint_on PROCASSINIT */
