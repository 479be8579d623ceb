// Behavioural models of the ECP5 clock and I/O primitives that Yosys declares as black boxes.
`timescale 1ns / 1ps

// PLL
// The model measures the CLKI period and runs a VCO of CLKFB_DIV * (feedback divider)
// ticks per input period, restarted on every CLKI rising edge so that CLKOP follows a
// drifting input. Output phase is (CPHASE - (DIV - 1)) VCO cycles after CLKOP.
module EHXPLLL #(
  parameter int CLKI_DIV = 1,
  parameter int CLKFB_DIV = 1,
  parameter int CLKOP_DIV = 8,
  parameter int CLKOS_DIV = 8,
  parameter int CLKOS2_DIV = 8,
  parameter int CLKOS3_DIV = 8,
  parameter string CLKOP_ENABLE = "ENABLED",
  parameter string CLKOS_ENABLE = "DISABLED",
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter int CLKOP_CPHASE = 0,
  parameter int CLKOS_CPHASE = 0,
  parameter int CLKOS2_CPHASE = 0,
  parameter int CLKOS3_CPHASE = 0,
  parameter int CLKOP_FPHASE = 0,
  parameter int CLKOS_FPHASE = 0,
  parameter int CLKOS2_FPHASE = 0,
  parameter int CLKOS3_FPHASE = 0,
  parameter string FEEDBK_PATH = "CLKOP",
  parameter string CLKOP_TRIM_POL = "RISING",
  parameter int CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL = "RISING",
  parameter int CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD",
  parameter int PLL_LOCK_MODE = 0,
  parameter int PLL_LOCK_DELAY = 200,
  parameter string STDBY_ENABLE = "DISABLED",
  parameter string REFIN_RESET = "DISABLED",
  parameter string SYNC_ENABLE = "DISABLED",
  parameter string INT_LOCK_STICKY = "ENABLED",
  parameter string DPHASE_SOURCE = "DISABLED",
  parameter string PLLRST_ENA = "DISABLED",
  parameter string INTFB_WAKE = "DISABLED"
) (
  input  logic CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  logic STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);
`ifndef SYNTHESIS
  localparam int TICKS = 2 * CLKFB_DIV * CLKOP_DIV;   // half VCO cycles per input period
  localparam int LOCK_EDGES = 16;

  realtime last_edge = 0.0, period = 0.0;
  int stable_edges = 0;
  longint half_tick = 0;
  logic running = 1'b0;

  initial begin
    if (CLKI_DIV != 1 || FEEDBK_PATH != "CLKOP")
      $fatal(1, "EHXPLLL model: only CLKI_DIV 1 with CLKOP feedback is modelled");
    {CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK} = '0;
  end

  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = 1'b0;

  function automatic logic phase_out(longint tick, int div, int cphase, string enable);
    longint offset = 2 * (cphase - (div - 1));
    longint position = (tick - offset) % (2 * div);
    if (enable != "ENABLED") return 1'b0;
    if (position < 0) position += 2 * div;
    return position < div;
  endfunction

  task automatic drive(longint tick);
    CLKOP  = phase_out(tick, CLKOP_DIV, CLKOP_CPHASE, CLKOP_ENABLE);
    CLKOS  = phase_out(tick, CLKOS_DIV, CLKOS_CPHASE, CLKOS_ENABLE);
    CLKOS2 = phase_out(tick, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_ENABLE);
    CLKOS3 = phase_out(tick, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_ENABLE);
  endtask

  // INPUT MEASUREMENT AND LOCK
  realtime measured;

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      stable_edges = 0;
      LOCK = 1'b0;
      last_edge = 0.0;
    end else begin
      if (last_edge > 0.0) begin
        measured = $realtime - last_edge;
        if (period > 0.0 && measured > 0.97 * period && measured < 1.03 * period) begin
          if (stable_edges < LOCK_EDGES) stable_edges++;
        end else begin
          stable_edges = 0;
        end
        period = measured;
      end
      last_edge = $realtime;
      if (stable_edges == LOCK_EDGES) LOCK = 1'b1;
    end
  end

  // Input loss drops lock after three missing periods.
  always begin
    if (period > 0.0) #(period) ; else #10;
    if (LOCK && ($realtime - last_edge > 3.0 * period)) begin
      LOCK = 1'b0;
      stable_edges = 0;
    end
  end

  // VCO
  always @(posedge CLKI) begin
    if (!RST && stable_edges >= LOCK_EDGES / 2 && !running) begin
      running = 1'b1;
      for (int h = 0; h < TICKS - 1; h++) begin
        drive(half_tick);
        half_tick++;
        #(period / TICKS);
        if (RST) break;
      end
      if (!RST) begin
        drive(half_tick);
        half_tick++;
      end
      running = 1'b0;
    end
    if (RST) begin
      {CLKOP, CLKOS, CLKOS2, CLKOS3} = '0;
      half_tick = 0;
    end
  end
`endif
endmodule

// EDGE CLOCK SYNCHRONIZER
// STOP takes effect on the falling edge, so ECLKO stops low without a runt pulse.
module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);
`ifndef SYNTHESIS
  logic stop_meta = 1'b1, stop_q = 1'b1;

  always @(negedge ECLKI) begin
    stop_meta <= STOP;
    stop_q    <= stop_meta;
  end

  assign ECLKO = ECLKI & ~stop_q;
`endif
endmodule

// EDGE CLOCK BRIDGE
module ECLKBRIDGECS (
  input  logic CLK0,
  input  logic CLK1,
  input  logic SEL,
  output logic ECSOUT
);
`ifndef SYNTHESIS
  assign ECSOUT = SEL ? CLK1 : CLK0;
`endif
endmodule

// CLOCK DIVIDER
// The output lags the edge clock by 0.1 ns, as the divider's own delay does, so that
// IDDRX2F sees its four bits before the SCLK edge in a zero-delay simulation.
module CLKDIVF #(
  parameter string GSR = "DISABLED",
  parameter string DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);
`ifndef SYNTHESIS
  logic divided = 1'b0;

  initial if (DIV != "2.0") $fatal(1, "CLKDIVF model: only DIV 2.0 is modelled");

  always @(posedge CLKI or posedge RST) begin
    if (RST) divided <= 1'b0;
    else     divided <= ~divided;
  end

  assign #0.1 CDIVX = divided;
`endif
endmodule

// INPUT DELAY
// The centred and aligned modes match the clock insertion, which the models leave out, so
// they pass the data straight through. USER_DEFINED delays it by DEL_VALUE taps.
module DELAYG #(
  parameter string DEL_MODE = "USER_DEFINED",
  parameter int DEL_VALUE = 0
`ifndef SYNTHESIS
  , parameter int TAP_PS = 25      // simulation only, unknown to the synthesis library
`endif
) (
  input  logic A,
  output logic Z
);
`ifndef SYNTHESIS
  if (DEL_MODE == "USER_DEFINED" && DEL_VALUE != 0) begin : g_delay
    initial Z = 1'b0;
`ifdef VERILATOR
    always @(A) fork
      automatic logic value = A;
      begin
        #(DEL_VALUE * TAP_PS / 1000.0);
        Z <= value;
      end
    join_none
`else
    always @(A) Z <= #(DEL_VALUE * TAP_PS / 1000.0) A;
`endif
  end else begin : g_through
    assign Z = A;
  end
`endif
endmodule

// DYNAMIC INPUT DELAY
// LOADN low returns the delay to DEL_VALUE. Each falling edge of MOVE steps it by one tap,
// up with DIRECTION low and down with it high, and a step past either end of the 128 taps is
// ignored. CFLAG is high at the end that the next step would leave.
module DELAYF #(
  parameter string DEL_MODE = "USER_DEFINED",
  parameter int DEL_VALUE = 0
`ifndef SYNTHESIS
  , parameter int TAP_PS = 25      // simulation only, unknown to the synthesis library
`endif
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);
`ifndef SYNTHESIS
  int tap = DEL_VALUE;
  realtime delay_ns = DEL_VALUE * TAP_PS / 1000.0;

  initial begin
    if (DEL_MODE != "USER_DEFINED")
      $fatal(1, "DELAYF model: only USER_DEFINED is modelled");
    Z = 1'b0;
  end

  always @(negedge LOADN or negedge MOVE) begin
    if (!LOADN)
      tap = DEL_VALUE;
    else if (!DIRECTION && tap < 127)
      tap++;
    else if (DIRECTION && tap > 0)
      tap--;
    delay_ns = tap * TAP_PS / 1000.0;
  end

  assign CFLAG = DIRECTION ? tap == 0 : tap == 127;

  // An intra-assignment delay holds the process in Verilator, which would then miss
  // the edges in between, so each edge gets a process of its own there.
`ifdef VERILATOR
  always @(A) fork
    automatic logic value = A;
    automatic realtime wait_ns = delay_ns;
    begin
      #(wait_ns);
      Z <= value;
    end
  join_none
`else
  always @(A) Z <= #(delay_ns) A;
`endif
`endif
endmodule

// 1:4 INPUT GEARING
// Q0 is the first bit received in each SCLK cycle and Q3 the last.
module IDDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q3, Q2, Q1, Q0
);
`ifndef SYNTHESIS
  logic [3:0] shift = '0;

  always @(posedge ECLK or negedge ECLK) shift = {shift[2:0], D};

  always @(posedge SCLK or posedge RST) begin
    if (RST) {Q0, Q1, Q2, Q3} <= '0;
    else     {Q0, Q1, Q2, Q3} <= shift;
  end
`endif
endmodule

// 1:2 INPUT GEARING
// Q0 holds the bit taken on the rising edge, Q1 the one taken on the following falling edge.
// A bit whose data change within the setup or hold window of its edge is taken from a
// pseudo-random sequence, so that a sampling edge near a data transition gives bit errors.
module IDDRX1F #(
  parameter string GSR = "ENABLED"
`ifndef SYNTHESIS
  , parameter int SETUP_PS = 150,  // simulation only, unknown to the synthesis library
  parameter int HOLD_PS = 150
`endif
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0, Q1
);
`ifndef SYNTHESIS
  // The hold check overwrites a bit from its own process, after the edge has taken it.
  /* verilator lint_off MULTIDRIVEN */
  logic rise = 1'b0, fall = 1'b0;
  realtime data_change = -1.0e9, rise_edge = -1.0e9, fall_edge = -1.0e9;
  logic [15:0] noise = 16'hACE1;

  function automatic logic noise_bit();
    noise = {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
    return noise[0];
  endfunction

  function automatic logic sample();
    return $realtime - data_change < SETUP_PS / 1000.0 ? noise_bit() : D;
  endfunction

  always @(D) begin
    data_change = $realtime;
    if ($realtime - rise_edge < HOLD_PS / 1000.0) rise <= noise_bit();
    if ($realtime - fall_edge < HOLD_PS / 1000.0) fall <= noise_bit();
  end

  always @(negedge SCLK) begin
    fall_edge = $realtime;
    fall <= sample();
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      {Q0, Q1} <= '0;
      rise <= 1'b0;
    end else begin
      {Q0, Q1} <= {rise, fall};
      rise_edge = $realtime;
      rise <= sample();
    end
  end
  /* verilator lint_on MULTIDRIVEN */
`endif
endmodule

// 2:1 OUTPUT GEARING
// D0 leaves on the rising edge and D1 on the falling edge that follows. The output is
// written once on each edge, so that it has no zero-width pulse for a delayed copy of the
// pin to swallow.
module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);
`ifndef SYNTHESIS
  logic second = 1'b0, pin = 1'b0;

  always @(posedge SCLK or negedge SCLK or posedge RST) begin
    if (RST) begin
      second <= 1'b0;
      pin <= 1'b0;
    end else if (SCLK) begin
      second <= D1;
      pin <= D0;
    end else begin
      pin <= second;
    end
  end

  assign Q = pin;
`endif
endmodule

// BIDIRECTIONAL BUFFER
// T high releases the pin; O follows the pin in both directions.
module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);
`ifndef SYNTHESIS
  assign B = T ? 1'bz : I;
  assign O = B;
`endif
endmodule

// GLOBAL CLOCK BUFFER
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);
`ifndef SYNTHESIS
  assign CLKO = CE ? CLKI : 1'b0;
`endif
endmodule
