// Distributed-RAM FIFO of the spy capture that takes up to two words a cycle and gives one.
module spy_fifo #(
  parameter int WIDTH = 37,
  parameter int DEPTH_LOG2 = 5          // RAM words, at least 2; the head register adds one
) (
  input  logic                  clk,
  input  logic                  flush,        // synchronous, empties the FIFO
  input  logic [1:0]            push_count,   // 0 to 2, never more than the free words
  input  logic [WIDTH-1:0]      push_word [2],
  output logic [DEPTH_LOG2:0]   level,        // words taken and not yet in the head
  output logic [WIDTH-1:0]      head,
  output logic                  empty,
  input  logic                  pop
);
  localparam int BANK_LOG2 = DEPTH_LOG2 - 1;

  // INPUT STAGE
  // Pushes are registered before they reach the RAM, so the sources' push logic ends at a
  // flip-flop and not at the write enable of the distributed RAM. level counts a word from
  // its push, so the sources see the same free space as without the stage. It is kept as a
  // register of its own, so the sources and the merger read it without a subtraction.
  logic [1:0]       stage_count;
  logic [WIDTH-1:0] stage_word [2];
  logic [DEPTH_LOG2:0] write_pointer, read_pointer;
  logic head_valid;

  always_ff @(posedge clk) begin
    stage_count <= flush ? 2'd0 : push_count;
    stage_word  <= push_word;
  end

  assign empty = !head_valid;

  // Word k of the FIFO sits in bank k mod 2, so two words written in one cycle always go
  // to different banks.
  logic [WIDTH-1:0] bank_head [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                 write;
    logic [BANK_LOG2-1:0] address;
    logic [WIDTH-1:0]     data;
    logic [WIDTH-1:0]     memory [1 << BANK_LOG2];

    assign bank_head[b] = memory[read_pointer[DEPTH_LOG2-1:1]];

    // The first word goes to the bank of the write pointer, the second to the other one.
    always_comb begin
      if (write_pointer[0] == 1'(b)) begin
        write   = stage_count != 2'd0;
        address = write_pointer[DEPTH_LOG2-1:1];
        data    = stage_word[0];
      end else begin
        write   = stage_count == 2'd2;
        address = BANK_LOG2'((write_pointer + 1'b1) >> 1);
        data    = stage_word[1];
      end
    end

    always_ff @(posedge clk)
      if (write && !flush) memory[address] <= data;
  end

  // HEAD REGISTER
  // The RAM is read at the registered read pointer, so pop reaches only the load enable.
  // Whether the RAM holds a word is a flag of its own, counted beside the pointers, so
  // that the load does not wait on a compare of the two pointers.
  localparam int LEVEL_BITS = DEPTH_LOG2 + 1;
  logic [LEVEL_BITS-1:0] ram_words, ram_words_next;
  logic ram_has;

  wire load = (!head_valid || pop) && ram_has;

  assign ram_words_next = ram_words + LEVEL_BITS'(stage_count) - LEVEL_BITS'(load);

  always_ff @(posedge clk) begin
    if (flush) begin
      ram_words <= '0;
      ram_has   <= 1'b0;
    end else begin
      ram_words <= ram_words_next;
      ram_has   <= ram_words_next != 0;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!flush && ram_has != (write_pointer != read_pointer))
      $error("spy_fifo: RAM fill flag out of step with the pointers");
`endif

  // The level moves by the push count less the load, from -1 to 2. The four sums come from
  // the level register alone, so the sources' late push count and the load only pick one.
  wire [LEVEL_BITS-1:0] level_down = level - LEVEL_BITS'(1);
  wire [LEVEL_BITS-1:0] level_up   = level + LEVEL_BITS'(1);
  wire [LEVEL_BITS-1:0] level_up2  = level + LEVEL_BITS'(2);
  logic [LEVEL_BITS-1:0] level_next;

  always_comb
    case ({push_count, load})
      3'b000, 3'b011: level_next = level;
      3'b001:         level_next = level_down;
      3'b010, 3'b101: level_next = level_up;
      default:        level_next = level_up2;
    endcase

  always_ff @(posedge clk) begin
    if (load) head <= bank_head[read_pointer[0]];
    if (flush) begin
      level          <= '0;
      write_pointer  <= '0;
      read_pointer   <= '0;
      head_valid     <= 1'b0;
    end else begin
      level          <= level_next;
      write_pointer  <= write_pointer + (DEPTH_LOG2 + 1)'(stage_count);
      if (load) read_pointer <= read_pointer + 1'b1;
      if (load)     head_valid <= 1'b1;
      else if (pop) head_valid <= 1'b0;
    end
  end

endmodule
