// FIFO with a registered head word, in LUT RAM or block RAM.
module store_fifo #(
  parameter int WIDTH = 67,
  parameter int DEPTH = 32,
  parameter int KEY_LSB = 0,             // field compared between neighbouring words
  parameter int KEY_WIDTH = 1,
  parameter bit DISTRIBUTED = 1'b1,      // LUT RAM, else block RAM
  parameter bit FALL_THROUGH = 1'b0      // a push into an empty FIFO goes straight to the head
) (
  input  logic             clk,
  input  logic             rst,

  input  logic [WIDTH-1:0] push_data,
  input  logic             push,
  output logic             ready,     // a push is accepted in this cycle

  output logic [WIDTH-1:0] head,
  output logic             head_valid,
  output logic             head_new,  // head key differs from that of the word before it
  output logic             head_fresh, // head loaded in the previous cycle
  input  logic             pop,
  output logic [$clog2(DEPTH):0] level // words held, head included
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int RAM_WIDTH = FALL_THROUGH ? WIDTH + 1 : WIDTH;  // with the new-key flag

  logic [ADDR_BITS-1:0] write_pointer;
  logic [ADDR_BITS-1:0] read_pointer;
  logic [ADDR_BITS:0]   count;           // words in the RAM
  logic [RAM_WIDTH-1:0] ram_data;
  logic [RAM_WIDTH-1:0] ram_q;
  logic                 ram_q_valid;
  logic                 load_head;
  logic                 fall;            // push loads the head directly
  logic                 ram_push;
  logic                 read;
  logic [ADDR_BITS:0]   count_next;

  assign load_head = ram_q_valid && (!head_valid || pop);
  assign read = count != 0 && (!ram_q_valid || load_head);
  assign ram_push = push && !fall;
  assign count_next = count + (ADDR_BITS+1)'(ram_push) - (ADDR_BITS+1)'(read);

  assign level = count + (ADDR_BITS+1)'(ram_q_valid) + (ADDR_BITS+1)'(head_valid);

  // RAM
  // A read never meets a write of the same word, because only words already
  // counted are read, so no collision logic is needed. A word that falls
  // through is written as well, to keep the push off the write enable, but the
  // write pointer does not move, so the next push overwrites it.
  if (DISTRIBUTED) begin : g_lut_ram
    (* ram_style = "distributed", no_rw_check *) logic [RAM_WIDTH-1:0] mem [DEPTH];

    always_ff @(posedge clk) begin
      if (push)
        mem[write_pointer] <= ram_data;
      if (read)
        ram_q <= mem[read_pointer];
    end
  end else begin : g_block_ram
    (* ram_style = "block", no_rw_check *) logic [RAM_WIDTH-1:0] mem [DEPTH];

    always_ff @(posedge clk) begin
      if (push)
        mem[write_pointer] <= ram_data;
      if (read)
        ram_q <= mem[read_pointer];
    end
  end

  // POINTERS AND HEAD
  // ready is taken from the previous count with a margin of two words, to keep
  // the count adder out of the input path.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      ready <= 1'b0;
      ram_q_valid <= 1'b0;
      head_valid <= 1'b0;
      head_fresh <= 1'b0;
    end else begin
      write_pointer <= write_pointer + ADDR_BITS'(ram_push);
      read_pointer <= read_pointer + ADDR_BITS'(read);
      count <= count_next;
      ready <= count < (ADDR_BITS+1)'(DEPTH - 2);

      if (read)
        ram_q_valid <= 1'b1;
      else if (load_head)
        ram_q_valid <= 1'b0;

      if (load_head || fall)
        head_valid <= 1'b1;
      else if (pop)
        head_valid <= 1'b0;
      head_fresh <= load_head || fall;
    end
  end

  // HEAD
  if (FALL_THROUGH) begin : g_fall_through
    // The new-key flag is set at the push against the word pushed before and
    // kept beside the word, so that no compare follows the RAM output.
    logic [KEY_WIDTH-1:0] last_key;
    logic                 push_new;

    assign fall = push && count == 0 && !ram_q_valid && (!head_valid || pop);
    assign push_new = push_data[KEY_LSB +: KEY_WIDTH] != last_key;
    assign ram_data = {push_new, push_data};

    always_ff @(posedge clk) begin
      if (push)
        last_key <= push_data[KEY_LSB +: KEY_WIDTH];
      if (load_head || fall)
        {head_new, head} <= ram_q_valid ? ram_q : ram_data;
    end
  end else begin : g_ram_path
    assign fall = 1'b0;
    assign ram_data = push_data;

    // The head register keeps the last word loaded after its pop, so it is the
    // word before the one being loaded.
    always_ff @(posedge clk)
      if (load_head) begin
        head <= ram_q;
        head_new <= ram_q[KEY_LSB +: KEY_WIDTH] != head[KEY_LSB +: KEY_WIDTH];
      end
  end

endmodule
