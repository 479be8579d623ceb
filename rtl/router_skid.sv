// Three-word layer output buffer whose data follows the load by one cycle.
module router_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             load,         // a word is committed in this cycle
  output logic             free,         // a load in this cycle always finds room
  input  logic [WIDTH-1:0] in_data,      // data of the word loaded in the previous cycle

  output logic [WIDTH-1:0] head_data,
  output logic             head_valid,
  input  logic             head_pop
);

  logic [WIDTH-1:0] spare_data [2];
  logic [1:0]       spare_valid;   // thermometer behind head_valid
  logic             arriving;      // in_data holds a word
  logic             take;

  // A word loaded now is stored in the next cycle, so the stored words and the one arriving
  // must leave a place for it even if the head is not taken. free is registered from the
  // next state and this cycle's load, so the arbiter's loop through load closes on one flop
  // beside the arbiter and not in this buffer's valid logic.
  logic       head_next;
  logic [1:0] spare_next;

  assign take = head_pop && head_valid;

  always_comb begin
    if (take) begin
      head_next     = spare_valid[0] || arriving;
      spare_next[0] = spare_valid[1] || (spare_valid[0] && arriving);
      spare_next[1] = spare_valid[1] && arriving;
    end else begin
      head_next     = head_valid || arriving;
      spare_next[0] = spare_valid[0] || (head_valid && arriving);
      spare_next[1] = spare_valid[1] || (spare_valid[0] && arriving);
    end
  end

  always_ff @(posedge clk) begin
    if (take || !head_valid)
      head_data <= spare_valid[0] ? spare_data[0] : in_data;
    if (take || !spare_valid[0])
      spare_data[0] <= spare_valid[1] ? spare_data[1] : in_data;
    if (take || !spare_valid[1])
      spare_data[1] <= in_data;
  end

  always_ff @(posedge clk) begin
    arriving    <= load;
    head_valid  <= head_next;
    spare_valid <= spare_next;
    free        <= !spare_next[1] && !(spare_next[0] && load);
    if (rst) begin
      arriving    <= 1'b0;
      head_valid  <= 1'b0;
      spare_valid <= '0;
      free        <= 1'b1;
    end
  end

endmodule
