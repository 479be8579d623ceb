// Two-word input buffer with a registered ready.
module router_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,

  output logic [WIDTH-1:0] head_data,
  output logic             head_valid,
  input  logic             head_pop
);

  logic [WIDTH-1:0] spare_data;
  logic             spare_valid;
  logic             push;
  logic             load_head;     // only enable of the head register, kept to one gate

  assign push      = in_valid && in_ready;
  assign in_ready  = !rst && !spare_valid;
  assign load_head = head_pop || !head_valid;

  always_ff @(posedge clk)
    if (load_head)
      head_data <= spare_valid ? spare_data : in_data;

  always_ff @(posedge clk)
    if (!spare_valid)
      spare_data <= in_data;

  always_ff @(posedge clk) begin
    if (load_head) begin
      head_valid  <= spare_valid || push;
      spare_valid <= 1'b0;
    end else if (push) begin
      spare_valid <= 1'b1;
    end
    if (rst) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end
  end

endmodule
