// Controller of the 512Kx36 pipelined no-turnaround SRAM: one access a cycle at the lane clock.
/* verilator lint_off PROCASSINIT */
module sram_ctrl #(
  parameter int WAKE_CYCLES = 8         // after ZZ falls, above the SRAM's sleep recovery
) (
  input  logic        clk,              // lane clock, 100 MHz
  input  logic        clk_fast,         // 200 MHz, rising edges on those of clk, for every SRAM pin
  input  logic        rst,

  // COMMANDS
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [18:0] cmd_address,
  input  logic [35:0] cmd_data,
  output logic        write_ready,      // cmd_write was high in the cycle before
  output logic        read_ready,       // cmd_write was low in the cycle before
  output logic        read_valid,       // six cycles after the read command is accepted
  output logic [35:0] read_data,

  // PINS
  output logic        sram_clk,
  output logic [18:0] sram_a,
  inout  wire  [35:0] sram_dq,
  output logic [3:0]  sram_bw_n,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld_n,
  output logic        sram_oe_n,
  output logic        sram_cke_n,
  output logic        sram_zz
);

  // TURNAROUND AND WAKE-UP
  // A read and a write in neighbouring cycles would meet on dq for a fraction of a
  // nanosecond, so a change of direction costs one idle cycle.
  // The requester holds cmd_write at the direction it wants, and the controller takes a
  // command only when cmd_write was the same in the cycle before. Both readies come from
  // flip-flops, so nothing loops back into the requester.
  logic [3:0] wake;
  logic       accept;

  assign accept = cmd_valid && (cmd_write ? write_ready : read_ready);

  always_ff @(posedge clk) begin
    write_ready <= !rst && wake == 0 && cmd_write;
    read_ready  <= !rst && wake == 0 && !cmd_write;
    if (rst)            wake <= 4'(WAKE_CYCLES);
    else if (wake != 0) wake <= wake - 1'b1;
  end

  // PIPELINE
  // Accesses already accepted run to the end when the reset comes, and the SRAM goes to
  // sleep only four cycles into the reset, so that no write is cut off at the pins.
  // Stage 1 feeds the pin registers, so address and control leave at the next edge (E).
  // The SRAM clock rises half a cycle after E. Write data leave two cycles after E and read
  // data are taken three quarters of a cycle later than that, from E + 2T + 7.5 ns.
  logic        s1_valid, s1_write, s2_valid, s2_write, s3_valid, s3_write;
  logic        s4_read, s5_read;
  logic [18:0] s1_address;
  logic [35:0] s1_data, s2_data, s3_data;
  logic        sleep;
  logic [3:0]  reset_age;

  always_ff @(posedge clk) begin
    s1_address <= cmd_address;
    s1_data    <= cmd_data;
    s1_write   <= cmd_write;
    s2_data    <= s1_data;
    s3_data    <= s2_data;
    s2_write   <= s1_write;
    s3_write   <= s2_write;
    s1_valid   <= accept;
    s2_valid   <= s1_valid;
    s3_valid   <= s2_valid;
    s4_read    <= s3_valid && !s3_write;
    s5_read    <= s4_read;
    reset_age  <= rst ? {reset_age[2:0], 1'b1} : '0;
    sleep      <= &reset_age;
  end

  // Output enable is low while read data can be on the bus, from one to three cycles after E.
  logic [18:0] next_a;
  logic [3:0]  next_bw_n;
  logic        next_ce_n, next_we_n, next_oe_n;

  assign next_a    = s1_address;
  assign next_ce_n = !s1_valid;
  assign next_we_n = !(s1_valid && s1_write);
  assign next_bw_n = (s1_valid && s1_write) ? 4'b0000 : 4'b1111;
  assign next_oe_n = !((s2_valid && !s2_write) || (s3_valid && !s3_write));

  // FAST CLOCK PHASE
  // Every SRAM pin runs on clk_fast, so that the falling edge of clk_fast can take the read
  // data in the middle of their eye (doc/io_timing.rst). The lane toggle is sampled on the
  // falling edges of clk_fast, a quarter lane period from every lane edge, and mid_next
  // marks the fast cycle that ends in the middle of a lane cycle. Both transfers between
  // the two clocks load on that middle edge, half a lane period from their launch edge.
  logic lane_toggle = 1'b0;
  logic toggle_fall = 1'b0, toggle_rise = 1'b0, toggle_last = 1'b0, mid_next = 1'b0;

  always_ff @(posedge clk) lane_toggle <= ~lane_toggle;
  always_ff @(negedge clk_fast) toggle_fall <= lane_toggle;

  // mid_next is taken from rising-edge flip-flops alone, so that the crossing check does not
  // see one of its inputs launched from each edge of clk_fast as an unlisted crossing.
  always_ff @(posedge clk_fast) begin
    toggle_rise <= toggle_fall;
    toggle_last <= toggle_rise;
    mid_next <= toggle_rise != toggle_last;
  end

  // LOAD ENABLE COPIES
  // mid_next alternates every fast cycle, so a copy two fast cycles late is mid_next again.
  // Each pin register has such a copy beside it, because one register that reached the pins
  // of both banks took 5.1 ns of route at 200 MHz. flow/synth.tcl keeps the copies apart.
  localparam int LOADS = 36 + 19 + 4 + 6;   // data, address, byte writes, controls, clock
  localparam int LOAD_ADDRESS = 36, LOAD_BYTE = 55, LOAD_CONTROL = 59, LOAD_CLOCK = 64;
  logic [LOADS-1:0] mid_load;

  for (genvar i = 0; i < LOADS; i++) begin : g_mid
    logic mid_early = 1'b0, mid_near = 1'b0;

    always_ff @(posedge clk_fast) begin
      mid_early <= mid_next;
      mid_near  <= mid_early;
    end
    assign mid_load[i] = mid_near;
  end

  // PIN REGISTERS
  // Loaded in the middle of the lane cycle before their pins change, so the pin registers
  // below take the same value on both fast edges of the next lane cycle.
  logic [18:0] pin_a = '0;
  logic [3:0]  pin_bw_n = '1;
  logic        pin_ce_n = 1'b1, pin_we_n = 1'b1, pin_oe_n = 1'b1, pin_zz = 1'b0;
  logic [35:0] pin_data = '0;
  logic        pin_release = 1'b1;

  always_ff @(posedge clk_fast) begin
    for (int i = 0; i < 36; i++)
      if (mid_load[i]) pin_data[i] <= s3_data[i];
    for (int i = 0; i < 19; i++)
      if (mid_load[LOAD_ADDRESS + i]) pin_a[i] <= next_a[i];
    for (int i = 0; i < 4; i++)
      if (mid_load[LOAD_BYTE + i]) pin_bw_n[i] <= next_bw_n[i];
    if (mid_load[LOAD_CONTROL])     pin_ce_n    <= next_ce_n;
    if (mid_load[LOAD_CONTROL + 1]) pin_we_n    <= next_we_n;
    if (mid_load[LOAD_CONTROL + 2]) pin_oe_n    <= next_oe_n;
    if (mid_load[LOAD_CONTROL + 3]) pin_zz      <= sleep;
    if (mid_load[LOAD_CONTROL + 4]) pin_release <= !(s3_valid && s3_write);
  end

  // DATA ENABLE
  // Each data pin has its own tristate register, set while the pin floats, so that in the
  // device it is the tristate register of the pin's I/O cell and the bus turns on and off
  // with the same edge as the write data (doc/io_timing.rst). flow/synth.tcl keeps the
  // copies apart and marks them for the I/O cell. They have no reset, because the I/O cell
  // shares its set/reset with the gearing registers, whose reset is tied low. They start
  // set, and in reset they follow the writes already accepted, which run to the end.
  logic [35:0] dq_release;        // one register per data pin, 1 while the pin floats

  for (genvar i = 0; i < 36; i++) begin : g_release
    logic release_q = 1'b1;

    always_ff @(posedge clk_fast) release_q <= pin_release;
    assign dq_release[i] = release_q;
  end

  // I/O REGISTERS
  logic [35:0] dq_in;

`ifdef SPY_FABRIC_IO
  // Out-of-context runs have no I/O sites, so fabric flip-flops stand in for the I/O
  // registers with the same latency.
  logic [35:0] dq_fall, dq_out;

  always_ff @(posedge clk_fast) begin
    sram_clk      <= mid_load[LOAD_CLOCK];
    sram_a        <= pin_a;
    sram_ce_n     <= pin_ce_n;
    sram_we_n     <= pin_we_n;
    sram_bw_n     <= pin_bw_n;
    sram_oe_n     <= pin_oe_n;
    sram_adv_ld_n <= 1'b0;
    sram_cke_n    <= 1'b0;
    sram_zz       <= pin_zz;
    dq_out        <= pin_data;
  end

  always_ff @(negedge clk_fast) dq_fall <= sram_dq;
  always_ff @(posedge clk_fast) dq_in <= dq_fall;
`else
  // The clock is high from the middle of each lane cycle to its end, so its rising edge
  // sits in the middle of the address and write data eyes.
  ODDRX1F u_clock (.SCLK(clk_fast), .RST(1'b0), .D0(mid_load[LOAD_CLOCK]), .D1(mid_load[LOAD_CLOCK]), .Q(sram_clk));

  for (genvar i = 0; i < 19; i++) begin : g_address
    ODDRX1F u_oddr (.SCLK(clk_fast), .RST(1'b0), .D0(pin_a[i]), .D1(pin_a[i]), .Q(sram_a[i]));
  end
  for (genvar i = 0; i < 4; i++) begin : g_byte_write
    ODDRX1F u_oddr (.SCLK(clk_fast), .RST(1'b0), .D0(pin_bw_n[i]), .D1(pin_bw_n[i]), .Q(sram_bw_n[i]));
  end

  ODDRX1F u_ce_n  (.SCLK(clk_fast), .RST(1'b0), .D0(pin_ce_n), .D1(pin_ce_n), .Q(sram_ce_n));
  ODDRX1F u_we_n  (.SCLK(clk_fast), .RST(1'b0), .D0(pin_we_n), .D1(pin_we_n), .Q(sram_we_n));
  ODDRX1F u_oe_n  (.SCLK(clk_fast), .RST(1'b0), .D0(pin_oe_n), .D1(pin_oe_n), .Q(sram_oe_n));
  ODDRX1F u_zz    (.SCLK(clk_fast), .RST(1'b0), .D0(pin_zz), .D1(pin_zz), .Q(sram_zz));
  assign sram_adv_ld_n = 1'b0;
  assign sram_cke_n    = 1'b0;

  // Each data pin has an output and an input register and a bidirectional buffer whose
  // tristate input is the pin's release register alone. The rising-edge sample of the input
  // register is not used, and of its falling-edge samples only the one three quarters into
  // the lane cycle is kept below.
  for (genvar i = 0; i < 36; i++) begin : g_data
    logic pad_out, pad_in;

    ODDRX1F u_oddr (.SCLK(clk_fast), .RST(1'b0), .D0(pin_data[i]), .D1(pin_data[i]), .Q(pad_out));
    BB      u_pad  (.I(pad_out), .T(dq_release[i]), .O(pad_in), .B(sram_dq[i]));
    IDDRX1F u_iddr (.D(pad_in), .SCLK(clk_fast), .RST(1'b0), .Q0(), .Q1(dq_in[i]));
  end
`endif

  // Out-of-context runs cannot place a tristate buffer, so the enable gates the data there.
`ifdef SPY_FABRIC_IO
  for (genvar i = 0; i < 36; i++) begin : g_pin
    assign sram_dq[i] = dq_out[i] & !dq_release[i];
  end
`endif

  // READ DATA
  // dq_in holds the sample of E + 2T + 7.5 ns for the fast cycle from E + 3T, and
  // fast_read keeps it from the middle of that lane cycle, half a lane period before the
  // lane edge that takes it.
  logic [35:0] fast_read;

  always_ff @(posedge clk_fast)
    for (int i = 0; i < 36; i++)
      if (mid_load[i]) fast_read[i] <= dq_in[i];

  always_ff @(posedge clk) begin
    read_valid <= s5_read && !rst;
    read_data  <= fast_read;
  end

`ifndef SYNTHESIS
  // Both clocks come from one PLL with coincident rising edges.
  realtime fast_edge = 0.0;
  always @(posedge clk_fast) fast_edge = $realtime;
  always @(posedge clk) begin
    #0.01;
    if (!rst && $realtime - 0.01 - fast_edge > 0.3)
      $error("sram_ctrl: lane edge %0.3f ns after the last clk_fast edge, the clocks are not in phase",
             $realtime - 0.01 - fast_edge);
  end
`endif

endmodule
/* verilator lint_on PROCASSINIT */
