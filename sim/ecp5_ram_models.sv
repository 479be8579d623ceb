// Behavioural DP16KD for simulation, x18 width with both ports on one clock.
module DP16KD #(
  parameter int    DATA_WIDTH_A = 18,
  parameter int    DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter GSR = "ENABLED"
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
  input  logic ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA,
  input  logic CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
  input  logic ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB,
  input  logic CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
`ifndef SYNTHESIS

  logic [17:0] mem [1024];
  logic [17:0] dia, dib;
  logic [9:0]  ada, adb;
  logic [1:0]  bea, beb;
  logic [17:0] latch_a, latch_b, reg_a, reg_b, doa, dob;
  int unsigned collisions;

  assign dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4};
  assign adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4};
  assign bea = {ADA1, ADA0};
  assign beb = {ADB1, ADB0};

  // PARAMETER CHECK
  initial begin
    if (DATA_WIDTH_A != 18 || DATA_WIDTH_B != 18)
      $fatal(1, "DP16KD model: only x18 is modelled (%m)");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD model: chip-select decode is not modelled (%m)");
    if (RESETMODE != "SYNC")
      $fatal(1, "DP16KD model: only a synchronous reset is modelled (%m)");
    // Power-up content is a non-zero pattern with bit 17 set, so every slot
    // word looks valid until the design clears it.
    foreach (mem[i])
      mem[i] = 18'(i * 7919) | 18'h20000;
    collisions = 0;
  end

  always @(CLKA or CLKB)
    if (CLKA !== CLKB)
      $fatal(1, "DP16KD model: CLKA and CLKB must be one clock (%m)");

  function automatic logic [17:0] merge(logic [17:0] old_word, logic [17:0] new_word,
                                        logic [1:0] enables);
    return {enables[1] ? new_word[17:9] : old_word[17:9],
            enables[0] ? new_word[8:0] : old_word[8:0]};
  endfunction

  function automatic logic [17:0] read_word(string mode, logic write, logic [17:0] old_word,
                                            logic [17:0] new_word, logic [17:0] held);
    if (!write || mode == "READBEFOREWRITE")
      return old_word;
    if (mode == "WRITETHROUGH")
      return new_word;
    return held;
  endfunction

  // ACCESS
  // A read of an address that the other port writes in the same cycle gives
  // undefined data in the device. The model returns a fixed pattern and counts it.
  always @(posedge CLKA) begin
    logic access_a, access_b, clash;
    logic [17:0] old_a, old_b;
    access_a = CEA && {CSA2, CSA1, CSA0} == 3'b000;
    access_b = CEB && {CSB2, CSB1, CSB0} == 3'b000;
    clash = access_a && access_b && ada == adb && (WEA || WEB);
    old_a = mem[ada];
    old_b = mem[adb];

    if (clash) begin
      collisions++;
      $display("DP16KD model: port collision at address %0d (%m)", ada);
    end

    if (RSTA)
      latch_a <= '0;
    else if (access_a)
      latch_a <= (clash && WEB) ? 18'h2A5A5 : read_word(WRITEMODE_A, WEA, old_a, dia, latch_a);
    if (RSTB)
      latch_b <= '0;
    else if (access_b)
      latch_b <= (clash && WEA) ? 18'h2A5A5 : read_word(WRITEMODE_B, WEB, old_b, dib, latch_b);

    if (access_a && WEA)
      mem[ada] <= merge(old_a, dia, bea);
    if (access_b && WEB)
      mem[adb] <= merge(old_b, dib, beb);

    if (RSTA)
      reg_a <= '0;
    else if (OCEA)
      reg_a <= latch_a;
    if (RSTB)
      reg_b <= '0;
    else if (OCEB)
      reg_b <= latch_b;
  end

  assign doa = REGMODE_A == "OUTREG" ? reg_a : latch_a;
  assign dob = REGMODE_B == "OUTREG" ? reg_b : latch_b;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

`endif
endmodule
