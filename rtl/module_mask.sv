// Module hit mask state: shadow registers, commit, switch event and the row sweeps into the converters.
module module_mask
  import jroi_pkg::*;
(
  input  logic        clk,
  input  logic        rst,                 // core register reset

  // register writes, from the mask's own bus copy
  input  logic        bus_write,           // strobe
  input  logic [15:0] bus_address,
  input  logic [31:0] bus_data,
  output logic [31:0] shadow     [8],      // MASK0 to MASK7
  output logic [31:0] mask_event,          // MASK_EVENT

  // event state
  input  logic        run,
  input  logic        full_scrub,          // pulse from the sequencer, any layer
  input  logic        scrub_busy,          // any layer
  input  logic [NUM_LINKS-1:0] link_up,
  input  logic [NUM_LINKS-1:0] link_valid,
  input  logic [NUM_LINKS-1:0] header_seen,                  // from the converters
  input  logic [EVENT_BITS-1:0] header_event [NUM_LINKS],

  // to both converter pairs, each takes its own registered copy
  output logic [1:0]  mode,
  output logic [EVENT_BITS-1:0] switch_event,
  output logic        hold,
  output logic [1:0]  write_enable,        // bit 0 the before rows, bit 1 the after rows
  output logic [3:0]  write_row,
  output logic [15:0] write_data
);

  localparam logic [1:0] MODE_OFF    = 2'd0;
  localparam logic [1:0] MODE_BEFORE = 2'd1;
  localparam logic [1:0] MODE_SPLIT  = 2'd2;
  localparam logic [1:0] MODE_AFTER  = 2'd3;

  // A hold of HOLD_CYCLES stops every link taking a word from its second cycle on, and the
  // decision waits DECIDE_CYCLES, until every header taken before the hold has reached the
  // newest event. See the specification (Module hit mask) for the cycle count.
  localparam int HOLD_CYCLES   = 5;
  localparam int DECIDE_CYCLES = 7;
  localparam int ABSENT_CYCLES = 32;
  localparam int GUARD_EVENTS  = 1024;

  function automatic logic later(input logic [EVENT_BITS-1:0] first,
                                 input logic [EVENT_BITS-1:0] second);
    logic [EVENT_BITS-1:0] difference;
    difference = first - second;
    return difference != '0 && !difference[EVENT_BITS-1];
  endfunction

  // SHADOW REGISTERS
  logic commit_write;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++)
      if (bus_write && bus_address == 16'(16'h0020 + k))
        shadow[k] <= bus_data;
    if (rst)
      for (int k = 0; k < 8; k++)
        shadow[k] <= '0;
  end

  assign commit_write = bus_write && bus_address == 16'h0028;

  // INPUT REGISTERS
  logic [NUM_LINKS-1:0]  report_valid, up_near, valid_near;
  logic [EVENT_BITS-1:0] report_event [NUM_LINKS];
  logic                  run_near, scrub_near, scrub_start;

  always_ff @(posedge clk) begin
    report_valid <= header_seen;
    report_event <= header_event;
    up_near      <= link_up;
    valid_near   <= link_valid;
    run_near     <= run;
    scrub_start  <= full_scrub;
    scrub_near   <= full_scrub || scrub_busy;
    if (rst) begin
      report_valid <= '0;
      scrub_start  <= 1'b0;
    end
  end

  // NEWEST HEADER
  // Modular maximum over the four links, two per stage, then against the newest event.
  logic                  pair_valid [2];
  logic [EVENT_BITS-1:0] pair_event [2];
  logic                  merged_valid;
  logic [EVENT_BITS-1:0] merged_event;
  logic                  event_seen;       // a header has entered since the last reset or scrub
  logic [EVENT_BITS-1:0] newest;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      pair_valid[p] <= report_valid[2 * p] || report_valid[2 * p + 1];
      pair_event[p] <= report_valid[2 * p]
                       && (!report_valid[2 * p + 1]
                           || !later(report_event[2 * p + 1], report_event[2 * p]))
                       ? report_event[2 * p] : report_event[2 * p + 1];
    end

    merged_valid <= pair_valid[0] || pair_valid[1];
    merged_event <= pair_valid[0] && (!pair_valid[1] || !later(pair_event[1], pair_event[0]))
                    ? pair_event[0] : pair_event[1];

    // Headers seen while a full scrub runs belong to events that the sequencer drops.
    if (scrub_near) begin
      event_seen <= 1'b0;
    end else if (merged_valid && (!event_seen || later(merged_event, newest))) begin
      event_seen <= 1'b1;
      newest     <= merged_event;
    end

    if (rst) begin
      pair_valid   <= '{default: 1'b0};
      merged_valid <= 1'b0;
      event_seen   <= 1'b0;
      newest       <= '0;
    end
  end

  // LINKS PAST THE SWITCH
  // A link counts as absent once it has been down with nothing at its converter for
  // ABSENT_CYCLES, which outlasts the words that cross after its lock is lost.
  logic [NUM_LINKS-1:0] passed, absent;
  logic [5:0]           quiet [NUM_LINKS];
  logic                 decide;

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_LINKS; k++) begin
      if (up_near[k] || valid_near[k])
        quiet[k] <= '0;
      else if (!absent[k])
        quiet[k] <= quiet[k] + 1'b1;
      absent[k] <= !up_near[k] && !valid_near[k] && quiet[k] >= 6'(ABSENT_CYCLES - 1);

      if (decide)
        passed[k] <= 1'b0;
      else if (report_valid[k] && !later(switch_event, report_event[k]))
        passed[k] <= 1'b1;
    end
    if (rst) begin
      passed <= '0;
      absent <= '0;
      for (int k = 0; k < NUM_LINKS; k++)
        quiet[k] <= '0;
    end
  end

  logic [EVENT_BITS-1:0] lead;
  logic                  collapse_due;

  assign lead = newest - switch_event;
  assign collapse_due = (passed | absent) == '1
                        || !lead[EVENT_BITS-1] && lead >= EVENT_BITS'(GUARD_EVENTS);

  // SEQUENCE
  // The committed mask sits in a ring that turns by one row a cycle, so every sweep sends
  // row 0 first and leaves the ring as it found it.
  typedef enum logic [2:0] {
    ST_CLEAR,     // zero both row sets after a reset
    ST_IDLE,
    ST_LOAD,      // committed mask into the after rows
    ST_HOLD,      // links held, newest event settling
    ST_COPY,      // after rows into the before rows
    ST_SETTLE     // last rows written before the mode changes
  } state_t;

  state_t          state;
  logic [4:0]      step;
  logic [255:0]    ring;
  logic            commit_waiting;
  logic            pending, applied_at_once, refused;
  logic [1:0]      settle_mode;

  assign decide = state == ST_HOLD && step == 5'(DECIDE_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (commit_write)
      commit_waiting <= 1'b1;

    write_enable <= '0;
    step         <= step + 1'b1;

    case (state)
      ST_CLEAR: begin
        write_enable <= 2'b11;
        write_row    <= step[3:0];
        write_data   <= '0;
        if (step == 5'd15) begin
          state       <= ST_SETTLE;
          settle_mode <= MODE_BEFORE;
        end
      end

      ST_IDLE: begin
        step <= '0;
        if (mode == MODE_SPLIT && (collapse_due || scrub_start)) begin
          mode    <= MODE_AFTER;
          pending <= 1'b0;
          state   <= ST_COPY;
        end else if (commit_waiting || commit_write) begin
          commit_waiting <= 1'b0;
          if (mode == MODE_SPLIT) begin
            refused <= 1'b1;
          end else begin
            ring  <= {shadow[7], shadow[6], shadow[5], shadow[4],
                      shadow[3], shadow[2], shadow[1], shadow[0]};
            state <= ST_LOAD;
          end
        end
      end

      ST_LOAD: begin
        write_enable <= 2'b10;
        write_row    <= step[3:0];
        write_data   <= ring[15:0];
        ring         <= {ring[15:0], ring[255:16]};
        if (step == 5'd15) begin
          state <= ST_HOLD;
          step  <= '0;
          hold  <= 1'b1;
        end
      end

      ST_HOLD: begin
        if (step == 5'(HOLD_CYCLES - 1))
          hold <= 1'b0;
        if (decide) begin
          refused <= 1'b0;
          step    <= '0;
          if (!run_near || !event_seen) begin
            mode            <= MODE_AFTER;
            switch_event    <= '0;
            applied_at_once <= 1'b1;
            state           <= ST_COPY;
          end else begin
            mode            <= MODE_SPLIT;
            switch_event    <= newest + 1'b1;
            pending         <= 1'b1;
            applied_at_once <= 1'b0;
            state           <= ST_IDLE;
          end
        end
      end

      ST_COPY: begin
        write_enable <= 2'b01;
        write_row    <= step[3:0];
        write_data   <= ring[15:0];
        ring         <= {ring[15:0], ring[255:16]};
        if (step == 5'd15) begin
          state       <= ST_SETTLE;
          settle_mode <= MODE_BEFORE;
        end
      end

      default: begin
        // The converters write a row two cycles after it leaves here and see a mode one
        // cycle after it is set, so the mode waits one cycle after the last row.
        state <= ST_IDLE;
        mode  <= settle_mode;
      end
    endcase

    if (rst) begin
      state           <= ST_CLEAR;
      step            <= '0;
      mode            <= MODE_OFF;
      switch_event    <= '0;
      hold            <= 1'b0;
      write_enable    <= '0;
      ring            <= '0;
      commit_waiting  <= 1'b0;
      pending         <= 1'b0;
      applied_at_once <= 1'b0;
      refused         <= 1'b0;
    end
  end

  assign mask_event = {13'd0, refused, applied_at_once, pending, 4'd0, switch_event};

endmodule
