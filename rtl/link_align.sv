// Lock search on idle symbols and word alignment of a source-synchronous link.
/* verilator lint_off PROCASSINIT */
module link_align #(
  parameter int WIDTH = 24,                 // bits of one aligned word
  parameter int PHASE_BITS = 1,             // receive cycles per word, as a bit count
  parameter logic [WIDTH-1:0] IDLE = '0,
  parameter int LOCK_IDLES = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [WIDTH-1:0]      window [4],  // the word at each of four bit shifts
  input  logic [PHASE_BITS-1:0] phase,
  input  logic                  drop_lock,

  output logic                  locked,
  output logic [PHASE_BITS+1:0] offset,      // {phase, shift} of the word boundary
  output logic [WIDTH-1:0]      word,
  output logic                  word_valid
);
  localparam int OFFSETS = 4 << PHASE_BITS;

  // Power-up values keep the status outputs known before the first reset.
  logic                  locked_q = 1'b0;
  logic [PHASE_BITS+1:0] offset_q = '0;

  assign locked = locked_q;
  assign offset = offset_q;

  // LOCK SEARCH
  logic [4:0]            idle_run [OFFSETS];
  logic                  lock_found;
  logic [PHASE_BITS+1:0] lock_offset;

  always_comb begin
    lock_found = 1'b0;
    lock_offset = '0;
    for (int o = 0; o < OFFSETS; o++) begin
      if (!lock_found && idle_run[o] == 5'(LOCK_IDLES)) begin
        lock_found = 1'b1;
        lock_offset = (PHASE_BITS + 2)'(o);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || locked_q) begin
      for (int o = 0; o < OFFSETS; o++) idle_run[o] <= '0;
    end else begin
      for (int shift = 0; shift < 4; shift++) begin
        if (window[shift] != IDLE)                              idle_run[{phase, 2'(shift)}] <= '0;
        else if (idle_run[{phase, 2'(shift)}] < 5'(LOCK_IDLES)) idle_run[{phase, 2'(shift)}] <= idle_run[{phase, 2'(shift)}] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || drop_lock) begin
      locked_q <= 1'b0;
    end else if (!locked_q && lock_found) begin
      locked_q <= 1'b1;
      offset_q <= lock_offset;
    end
  end

  // WORD SELECT
  always_ff @(posedge clk) begin
    word       <= window[offset_q[1:0]];
    word_valid <= !rst && locked_q && !drop_lock && phase == offset_q[PHASE_BITS+1:2];
  end
endmodule
/* verilator lint_on PROCASSINIT */
