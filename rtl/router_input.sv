// Two-word link input buffer whose payload never waits on the pop.
module router_input #(
  parameter int CONTROL_WIDTH = 8,
  parameter int GATED_WIDTH   = 1,           // low control bits with a gated copy
  parameter int PAYLOAD_WIDTH = 8
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic [CONTROL_WIDTH-1:0] in_control,
  input  logic [PAYLOAD_WIDTH-1:0] in_payload,
  input  logic                     in_valid,
  output logic                     in_ready,

  output logic [CONTROL_WIDTH-1:0] head_control,
  input  logic [GATED_WIDTH-1:0]   gate_next,   // head_gated follows the head in the next cycle
  output logic [GATED_WIDTH-1:0]   head_gated,
  output logic [PAYLOAD_WIDTH-1:0] head_payload,
  output logic [PAYLOAD_WIDTH-1:0] popped_payload,  // the entry popped in the previous cycle
  output logic                     head_valid,
  input  logic                     head_pop
);

  // CONTROL
  // The control bits sit in a head and spare register pair that the pop reloads. Reset only
  // clears the valid bits, so a word stored while it is held is dropped with them.
  logic [CONTROL_WIDTH-1:0] spare_control;
  logic                     spare_valid;
  logic                     store;
  logic                     load_head;
  logic [CONTROL_WIDTH-1:0] next_control;

  assign in_ready     = !rst && !spare_valid;
  assign store        = in_valid && !spare_valid;
  assign load_head    = head_pop || !head_valid;
  assign next_control = spare_valid ? spare_control : in_valid ? in_control : '0;

  // The head control is zero while the buffer is empty, so no flag needs head_valid.
  always_ff @(posedge clk)
    if (load_head)
      head_control <= next_control;

  // GATED COPY
  // Each bit of head_gated is its bit of head_control while its gate was set in the cycle
  // before. It shares the load enable of the head and is cleared through its own reset, so
  // the gate adds no logic after the pop. This holds only if a gate rises in a cycle that
  // loads the head.
  always_ff @(posedge clk)
    for (int i = 0; i < GATED_WIDTH; i++)
      if (rst || !gate_next[i])
        head_gated[i] <= 1'b0;
      else if (load_head)
        head_gated[i] <= next_control[i];

  always_ff @(posedge clk)
    if (!spare_valid)
      spare_control <= in_control;

  always_ff @(posedge clk) begin
    if (load_head)
      head_valid <= spare_valid || store;
    if (rst)
      head_valid <= 1'b0;
  end

  // spare_valid takes the pop as data, not as a synchronous reset, to keep the pop off the
  // slice's reset input.
  always_ff @(posedge clk)
    spare_valid <= !rst && !load_head && (spare_valid || store);

  // PAYLOAD RING
  // Written once and read through a pointer, so the pop drives one flop of the payload path.
  // A popped entry is not rewritten before the end of the next cycle, which lets the layer
  // outputs take its data one cycle after the grant.
  logic [PAYLOAD_WIDTH-1:0] payload [2];
  logic                     write_index, read_index;

  always_ff @(posedge clk) begin
    if (store) begin
      payload[write_index] <= in_payload;
      write_index <= !write_index;
    end
    if (head_pop && head_valid)
      read_index <= !read_index;
    if (rst) begin
      write_index <= 1'b0;
      read_index  <= 1'b0;
    end
  end

  assign head_payload   = payload[read_index];
  assign popped_payload = payload[!read_index];

endmodule
