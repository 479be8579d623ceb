// One 1Kx18 true dual-port block RAM, port A read and write, port B read only.
module store_block #(
  parameter string WRITEMODE_A = "READBEFOREWRITE"
) (
  input  logic        clk,

  input  logic        a_ce,
  input  logic        a_we,
  input  logic [9:0]  a_addr,
  input  logic [17:0] a_data,
  output logic [17:0] a_q,     // two cycles after a_ce

  input  logic        b_ce,
  input  logic [9:0]  b_addr,
  output logic [17:0] b_q      // two cycles after b_ce
);

  // Both output registers are used because the unregistered clock-to-out of the
  // block is about half of the core period at speed grade 7.
  // In x18 mode address bits 1 and 0 are the byte write enables.
  DP16KD #(
    .DATA_WIDTH_A(18),
    .DATA_WIDTH_B(18),
    .REGMODE_A("OUTREG"),
    .REGMODE_B("OUTREG"),
    .RESETMODE("SYNC"),
    .ASYNC_RESET_RELEASE("SYNC"),
    .CSDECODE_A("0b000"),
    .CSDECODE_B("0b000"),
    .WRITEMODE_A(WRITEMODE_A),
    .WRITEMODE_B("NORMAL"),
    .GSR("DISABLED")
  ) u_ram (
    .DIA17(a_data[17]), .DIA16(a_data[16]), .DIA15(a_data[15]), .DIA14(a_data[14]), .DIA13(a_data[13]), .DIA12(a_data[12]), .DIA11(a_data[11]), .DIA10(a_data[10]), .DIA9(a_data[9]),
    .DIA8(a_data[8]), .DIA7(a_data[7]), .DIA6(a_data[6]), .DIA5(a_data[5]), .DIA4(a_data[4]), .DIA3(a_data[3]), .DIA2(a_data[2]), .DIA1(a_data[1]), .DIA0(a_data[0]),
    .ADA13(a_addr[9]), .ADA12(a_addr[8]), .ADA11(a_addr[7]), .ADA10(a_addr[6]), .ADA9(a_addr[5]),
    .ADA8(a_addr[4]), .ADA7(a_addr[3]), .ADA6(a_addr[2]), .ADA5(a_addr[1]), .ADA4(a_addr[0]),
    .ADA3(1'b0), .ADA2(1'b0), .ADA1(1'b1), .ADA0(1'b1),
    .CLKA(clk), .CEA(a_ce), .OCEA(1'b1), .WEA(a_we), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA17(a_q[17]), .DOA16(a_q[16]), .DOA15(a_q[15]), .DOA14(a_q[14]), .DOA13(a_q[13]), .DOA12(a_q[12]), .DOA11(a_q[11]), .DOA10(a_q[10]), .DOA9(a_q[9]),
    .DOA8(a_q[8]), .DOA7(a_q[7]), .DOA6(a_q[6]), .DOA5(a_q[5]), .DOA4(a_q[4]), .DOA3(a_q[3]), .DOA2(a_q[2]), .DOA1(a_q[1]), .DOA0(a_q[0]),

    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0), .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0),
    .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
    .ADB13(b_addr[9]), .ADB12(b_addr[8]), .ADB11(b_addr[7]), .ADB10(b_addr[6]), .ADB9(b_addr[5]),
    .ADB8(b_addr[4]), .ADB7(b_addr[3]), .ADB6(b_addr[2]), .ADB5(b_addr[1]), .ADB4(b_addr[0]),
    .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b1), .ADB0(1'b1),
    .CLKB(clk), .CEB(b_ce), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(b_q[17]), .DOB16(b_q[16]), .DOB15(b_q[15]), .DOB14(b_q[14]), .DOB13(b_q[13]), .DOB12(b_q[12]), .DOB11(b_q[11]), .DOB10(b_q[10]), .DOB9(b_q[9]),
    .DOB8(b_q[8]), .DOB7(b_q[7]), .DOB6(b_q[6]), .DOB5(b_q[5]), .DOB4(b_q[4]), .DOB3(b_q[3]), .DOB2(b_q[2]), .DOB1(b_q[1]), .DOB0(b_q[0])
  );

endmodule
