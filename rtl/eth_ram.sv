// Simple dual-port block RAM of the host port, one clock, read data two cycles after the address.
module eth_ram #(
  parameter int ADDRESS_BITS = 8,       // at most 10
  parameter int WIDTH = 32
) (
  input  logic                    clk,
  input  logic                    write,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,
  input  logic                    read,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data
);

  // DP16KD in 1Kx18 mode, port A writes and port B reads. The output register of port B
  // is used, because the unregistered clock-to-out of the block (5 ns) leaves no time
  // to route at 167 MHz, and Yosys does not infer that register. Port B is enabled only
  // while its reader needs data, so that it never reads an address that port A writes.
  localparam int BLOCKS = (WIDTH + 17) / 18;

  logic [18*BLOCKS-1:0] data_in, data_out;
  logic [9:0] address_a, address_b;

  assign data_in   = {{(18*BLOCKS-WIDTH){1'b0}}, write_data};
  assign read_data = data_out[WIDTH-1:0];
  assign address_a = 10'(write_address);
  assign address_b = 10'(read_address);

  for (genvar block = 0; block < BLOCKS; block++) begin : g_block
    logic [17:0] a, q;
    assign a = data_in[18*block +: 18];
    assign data_out[18*block +: 18] = q;

    // In x18 mode address bits 1 and 0 are the byte write enables.
    DP16KD #(
      .DATA_WIDTH_A(18),
      .DATA_WIDTH_B(18),
      .REGMODE_A("NOREG"),
      .REGMODE_B("OUTREG"),
      .RESETMODE("SYNC"),
      .ASYNC_RESET_RELEASE("SYNC"),
      .CSDECODE_A("0b000"),
      .CSDECODE_B("0b000"),
      .WRITEMODE_A("NORMAL"),
      .WRITEMODE_B("NORMAL"),
      .GSR("DISABLED")
    ) u_ram (
      .DIA17(a[17]), .DIA16(a[16]), .DIA15(a[15]), .DIA14(a[14]), .DIA13(a[13]), .DIA12(a[12]),
      .DIA11(a[11]), .DIA10(a[10]), .DIA9(a[9]), .DIA8(a[8]), .DIA7(a[7]), .DIA6(a[6]),
      .DIA5(a[5]), .DIA4(a[4]), .DIA3(a[3]), .DIA2(a[2]), .DIA1(a[1]), .DIA0(a[0]),
      .ADA13(address_a[9]), .ADA12(address_a[8]), .ADA11(address_a[7]), .ADA10(address_a[6]),
      .ADA9(address_a[5]), .ADA8(address_a[4]), .ADA7(address_a[3]), .ADA6(address_a[2]),
      .ADA5(address_a[1]), .ADA4(address_a[0]), .ADA3(1'b0), .ADA2(1'b0), .ADA1(1'b1), .ADA0(1'b1),
      .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(write), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
      .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),

      .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
      .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
      .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
      .ADB13(address_b[9]), .ADB12(address_b[8]), .ADB11(address_b[7]), .ADB10(address_b[6]),
      .ADB9(address_b[5]), .ADB8(address_b[4]), .ADB7(address_b[3]), .ADB6(address_b[2]),
      .ADB5(address_b[1]), .ADB4(address_b[0]), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b1), .ADB0(1'b1),
      .CLKB(clk), .CEB(read), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .DOB17(q[17]), .DOB16(q[16]), .DOB15(q[15]), .DOB14(q[14]), .DOB13(q[13]), .DOB12(q[12]),
      .DOB11(q[11]), .DOB10(q[10]), .DOB9(q[9]), .DOB8(q[8]), .DOB7(q[7]), .DOB6(q[6]),
      .DOB5(q[5]), .DOB4(q[4]), .DOB3(q[3]), .DOB2(q[2]), .DOB1(q[1]), .DOB0(q[0])
    );
  end

endmodule
