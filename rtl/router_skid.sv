// Four-word layer output buffer whose data follows the load by one cycle.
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

  localparam int SPARES = 3;

  logic [WIDTH-1:0]  spare_data [SPARES];
  logic [SPARES-1:0] spare_valid;   // thermometer behind head_valid
  logic              arriving;      // in_data holds a word
  logic              take;

  // STORAGE
  logic              head_next;
  logic [SPARES-1:0] spare_next;

  assign take = head_pop && head_valid;

  always_comb begin
    if (take) begin
      head_next = spare_valid[0] || arriving;
      for (int i = 0; i < SPARES - 1; i++)
        spare_next[i] = spare_valid[i + 1] || (spare_valid[i] && arriving);
      spare_next[SPARES - 1] = spare_valid[SPARES - 1] && arriving;
    end else begin
      head_next     = head_valid || arriving;
      spare_next[0] = spare_valid[0] || (head_valid && arriving);
      for (int i = 1; i < SPARES; i++)
        spare_next[i] = spare_valid[i] || (spare_valid[i - 1] && arriving);
    end
  end

  always_ff @(posedge clk) begin
    if (take || !head_valid)
      head_data <= spare_valid[0] ? spare_data[0] : in_data;
    for (int i = 0; i < SPARES - 1; i++)
      if (take || !spare_valid[i])
        spare_data[i] <= spare_valid[i + 1] ? spare_data[i + 1] : in_data;
    if (take || !spare_valid[SPARES - 1])
      spare_data[SPARES - 1] <= in_data;
  end

  always_ff @(posedge clk) begin
    arriving    <= load;
    head_valid  <= head_next;
    spare_valid <= spare_next;
    if (rst) begin
      arriving    <= 1'b0;
      head_valid  <= 1'b0;
      spare_valid <= '0;
    end
  end

  // CREDIT
  // The arbiter sits far from the store that pops this buffer, so free comes from a count
  // of its own loads and of pops seen one cycle late, and the load loop stays beside the
  // arbiter. A late pop only delays a credit. The fourth word keeps one load a cycle while
  // the store pops every cycle, with three words counted at a time.
  logic       popped;
  logic [2:0] held;                 // words loaded and not yet seen popped

  always_ff @(posedge clk) begin
    popped <= take;
    held   <= held + 3'(load) - 3'(popped);
    if (rst) begin
      popped <= 1'b0;
      held   <= '0;
    end
  end

  assign free = !held[2];

`ifndef SYNTHESIS
  // OVERFLOW CHECK
  always_ff @(posedge clk)
    if (!rst && arriving && !take && head_valid && spare_valid[SPARES - 1])
      $error("router_skid: a word arrives while every place is taken");
`endif

endmodule
