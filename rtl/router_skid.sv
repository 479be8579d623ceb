// Layer output buffer that takes up to two words a cycle and gives one, data a cycle after the load.
module router_skid #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16               // words held, head and words in flight included
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             load_first,   // a word is committed in this cycle
  input  logic             load_second,  // a second one, only with load_first
  input  logic             load_direct,  // first_data holds the word of this load, never with load_second
  output logic             free,         // a load in this cycle always finds room
  output logic             free_pair,    // so do two loads
  input  logic [WIDTH-1:0] first_data,   // data of the words loaded in the previous cycle
  input  logic [WIDTH-1:0] second_data,
  output logic             first_arriving, // first_data is a staged word, else the direct one

  output logic [WIDTH-1:0] head_data,
  output logic             head_valid,
  input  logic             head_pop
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  // BANKS
  // The first word of a cycle goes to bank 0 and the second to bank 1, so neither bank's
  // write data needs a mux. A bank 0 entry marks when its pair follows in bank 1.
  (* ram_style = "distributed" *) logic [WIDTH:0]   first_bank  [DEPTH];
  (* ram_style = "distributed" *) logic [WIDTH-1:0] second_bank [DEPTH];
  logic [ADDR_BITS-1:0] first_write, second_write;
  logic [ADDR_BITS-1:0] first_read, second_read;
  logic                 arriving_first, arriving_second;
  logic                 read_second;       // the next word is the pair in bank 1
  logic [ADDR_BITS:0]   stored;            // written and not yet read into the head
  logic [ADDR_BITS:0]   filled;            // stored with this cycle's arrivals

  always_ff @(posedge clk) begin
    if (arriving_first)
      first_bank[first_write] <= {arriving_second, first_data};
    if (arriving_second)
      second_bank[second_write] <= second_data;
  end

  // HEAD
  // With nothing stored the first arriving word goes straight to the head, and its bank 0
  // entry, written in the same cycle, counts as read. A direct load that finds nothing
  // stored or arriving and the head free is written to the head in its own cycle and never
  // arrives. The head register loads whenever it is free, so that the direct load sets only
  // head_valid and not the enable of the whole word, and an empty head holds no meaning.
  logic             take, room, staged, read, direct;
  logic [WIDTH:0]   first_entry;
  logic             paired;

  assign take        = head_pop && head_valid;
  assign room        = take || !head_valid;
  assign staged      = stored != '0 || arriving_first;
  assign read        = room && staged;
  assign direct      = room && !staged && load_direct;
  assign first_entry = stored != '0 ? first_bank[first_read] : {arriving_second, first_data};
  assign paired      = first_entry[WIDTH];

  assign first_arriving = arriving_first;

  // The read only picks one of two counts made beforehand, so the pop does not pass the adder.
  assign filled = stored + (ADDR_BITS+1)'(arriving_first) + (ADDR_BITS+1)'(arriving_second);

  always_ff @(posedge clk)
    if (room)
      head_data <= read_second ? second_bank[second_read] : first_entry[WIDTH-1:0];

  always_ff @(posedge clk) begin
    arriving_first  <= load_first && !direct;
    arriving_second <= load_first && load_second;
    first_write     <= first_write + ADDR_BITS'(arriving_first);
    second_write    <= second_write + ADDR_BITS'(arriving_second);
    stored          <= read ? filled - 1'b1 : filled;
    if (read || direct)
      head_valid <= 1'b1;
    else if (take)
      head_valid <= 1'b0;
    if (read) begin
      if (read_second) begin
        second_read <= second_read + 1'b1;
        read_second <= 1'b0;
      end else begin
        first_read  <= first_read + 1'b1;
        read_second <= paired;
      end
    end
    if (rst) begin
      arriving_first  <= 1'b0;
      arriving_second <= 1'b0;
      first_write     <= '0;
      second_write    <= '0;
      first_read      <= '0;
      second_read     <= '0;
      read_second     <= 1'b0;
      stored          <= '0;
      head_valid      <= 1'b0;
    end
  end

  // CREDIT
  // The arbiter sits far from the store that pops this buffer, so the free flags come from
  // a count of its own loads and of pops seen one cycle late, and the load loop stays
  // beside the arbiter. A late pop only delays a credit. Both flags are registers, and the
  // loads of the cycle only pick one of three compares made on the count beforehand. The
  // count itself picks one of three sums in the same way.
  logic               popped;
  logic [ADDR_BITS:0] held;                 // words loaded and not yet seen popped
  logic [ADDR_BITS:0] settled;              // held less the pop seen in this cycle
  logic [1:0]         loads;

  assign settled = held - (ADDR_BITS+1)'(popped);
  assign loads   = {load_first && load_second, load_first && !load_second};

  always_ff @(posedge clk) begin
    popped <= take;
    case (loads)
      2'b01: begin
        held              <= settled + (ADDR_BITS+1)'(1);
        {free, free_pair} <= {settled < (ADDR_BITS+1)'(DEPTH - 1),
                              settled < (ADDR_BITS+1)'(DEPTH - 2)};
      end
      2'b10: begin
        held              <= settled + (ADDR_BITS+1)'(2);
        {free, free_pair} <= {settled < (ADDR_BITS+1)'(DEPTH - 2),
                              settled < (ADDR_BITS+1)'(DEPTH - 3)};
      end
      default: begin
        held              <= settled;
        {free, free_pair} <= {settled < (ADDR_BITS+1)'(DEPTH),
                              settled < (ADDR_BITS+1)'(DEPTH - 1)};
      end
    endcase
    if (rst) begin
      popped    <= 1'b0;
      held      <= '0;
      free      <= 1'b0;
      free_pair <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // OVERFLOW CHECK
  always_ff @(posedge clk) begin
    if (!rst && (load_first && !free || load_second && !(load_first && free_pair)))
      $error("router_skid: a load without its credit");
    if (!rst && load_direct && !(load_first && !load_second))
      $error("router_skid: a direct load that is not a single first word");
    if (!rst && stored + (ADDR_BITS+1)'(arriving_first) + (ADDR_BITS+1)'(arriving_second)
                > (ADDR_BITS+1)'(DEPTH))
      $error("router_skid: a word arrives while every place is taken");
  end
`endif

endmodule
