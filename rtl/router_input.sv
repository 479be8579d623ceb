// Two-word link input buffer whose payload never waits on the pop.
module router_input #(
  parameter int CONTROL_WIDTH = 8,
  parameter int PAYLOAD_WIDTH = 8
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic [CONTROL_WIDTH-1:0] in_control,
  input  logic [PAYLOAD_WIDTH-1:0] in_payload,
  input  logic                     in_valid,
  output logic                     in_ready,

  output logic [CONTROL_WIDTH-1:0] head_control,
  output logic [PAYLOAD_WIDTH-1:0] head_payload,
  output logic                     head_valid,
  input  logic                     head_pop
);

  // The control bits sit in a head and spare register pair that the pop reloads. The payload
  // is written once into a two-entry ring and read through a pointer, so the pop drives a
  // single flop of the payload path instead of every payload bit.
  router_skid #(.WIDTH(CONTROL_WIDTH)) control (
    .clk, .rst,
    .in_data(in_control), .in_valid, .in_ready,
    .head_data(head_control), .head_valid, .head_pop
  );

  logic [PAYLOAD_WIDTH-1:0] payload [2];
  logic                     write_index, read_index;

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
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

  assign head_payload = payload[read_index];

endmodule
