// Register slice with one spare word, cutting every path of a valid/ready stream.
module stream_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,

  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);
  logic [WIDTH-1:0] spare_data;
  logic             spare_valid;

  // The spare word takes the input while the output is held, so in_ready depends on the
  // spare alone and the stream keeps its full rate.
  assign in_ready = !spare_valid;

  always_ff @(posedge clk) begin
    if (!out_valid || out_ready) begin
      out_data  <= spare_valid ? spare_data : in_data;
      out_valid <= spare_valid || in_valid;
    end
    if (rst)
      out_valid <= 1'b0;
  end

  // The spare word loads whenever it is empty and the spare flag is one expression with the
  // reset in it, so out_ready reaches no clock enable of the spare and no set/reset input.
  always_ff @(posedge clk) begin
    if (!spare_valid)
      spare_data <= in_data;
    spare_valid <= !rst && out_valid && !out_ready && (spare_valid || in_valid);
  end
endmodule
