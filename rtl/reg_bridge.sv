// Register bus bridge from the eth_clk master into one target domain, with abort and time-out.
module reg_bridge #(
  parameter int TIMEOUT = 256,
  parameter int HOLD    = 8       // target cycles of target-side reset after t_rst falls
) (
  // MASTER SIDE, eth_clk
  input  logic        m_clk,
  input  logic        m_rst,
  input  logic        m_req,          // level, held until m_ack or m_err
  input  logic        m_we,
  input  logic [15:0] m_addr,
  input  logic [31:0] m_wdata,
  output logic        m_ack,
  output logic        m_err,
  output logic [31:0] m_rdata,
  input  logic        m_target_down,  // target reset or clock lost, two stages into m_clk

  // TARGET SIDE
  input  logic        t_clk,
  input  logic        t_rst,
  output logic        t_req,          // one-cycle strobe
  output logic        t_we,
  output logic [15:0] t_addr,
  output logic [31:0] t_wdata,
  input  logic        t_ack,          // one-cycle strobe, t_rdata valid with it
  input  logic [31:0] t_rdata
);

  // MASTER STATE
  typedef enum logic [1:0] {IDLE, BUSY, DONE, RESYNC} state_t;
  state_t state;

  logic        req_toggle;
  logic        ack_toggle_sync;
  logic [1:0]  ack_toggle_pipe;
  logic [8:0]  timer;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        hold_we;
  logic [31:0] rdata_capture;
  logic        req_dropped;     // the timed-out request has been withdrawn
  logic        t_ack_toggle;
  logic [31:0] t_rdata_hold;

  always_ff @(posedge m_clk) begin
    ack_toggle_pipe <= {ack_toggle_pipe[0], t_ack_toggle};
  end
  assign ack_toggle_sync = ack_toggle_pipe[1];

  // The request level, the target's down flag and the reset arrive from across the die, so
  // they are registered beside the state first. A request is held until its answer, so the
  // extra cycle only delays the start and the return to IDLE. down_near is the third stage
  // of the down flag's synchronizer, so the flag still arrives no later than the answer
  // toggle that the target's reset clears.
  logic req_near, down_near, rst_near;

  always_ff @(posedge m_clk) begin
    req_near  <= m_req;
    down_near <= m_target_down;
    rst_near  <= m_rst;
  end

  // ANSWER AND TIME-OUT FLAGS
  // Both are registered so that the state decision reads flip-flops only, and both lag by
  // one cycle, so an answer seen in the last counted cycle still wins over the time-out. In
  // the first BUSY cycle they still reflect the previous request, so neither is used before
  // busy_settled.
  logic ack_seen, timer_done, busy_settled;

  always_ff @(posedge m_clk) begin
    ack_seen   <= ack_toggle_sync == req_toggle;
    timer_done <= timer == 9'(TIMEOUT - 1);
  end

  // A request raised in RESYNC is refused as well while the target is down, because the
  // late answer that RESYNC waits for never comes from a stopped target clock.
  wire cut_now = state == BUSY || req_near && (state == IDLE || state == RESYNC && req_dropped);

  // The target's toggles are cleared by its own reset, so the master clears its own
  // toggle while the target is down to keep both ends of the handshake in step. The
  // master's reset leaves the toggle alone, because the target side may still be serving
  // the cut transfer. Unless the target is down as well, the master then waits in RESYNC
  // until that answer has come back, so the next request is neither lost nor answered
  // with the old data.
  always_ff @(posedge m_clk) begin
    m_ack <= 1'b0;
    m_err <= 1'b0;
    if (rst_near) begin
      state       <= down_near ? IDLE : RESYNC;
      req_dropped <= 1'b1;
      timer       <= '0;
      if (down_near) req_toggle <= 1'b0;
    end else if (down_near) begin
      req_toggle <= 1'b0;
      if (cut_now) m_err <= 1'b1;
      state <= cut_now ? DONE : (req_near ? state : IDLE);
    end else begin
      case (state)
        IDLE: if (req_near) begin
          hold_addr  <= m_addr;
          hold_wdata <= m_wdata;
          hold_we    <= m_we;
          req_toggle <= ~req_toggle;
          timer      <= '0;
          busy_settled <= 1'b0;
          state      <= BUSY;
        end
        BUSY: begin
          timer <= timer + 1'b1;
          busy_settled <= 1'b1;
          if (ack_seen && busy_settled) begin
            m_ack         <= 1'b1;
            rdata_capture <= t_rdata_hold;
            state         <= DONE;
          end else if (timer_done && busy_settled) begin
            m_err       <= 1'b1;
            req_dropped <= 1'b0;
            state       <= RESYNC;
          end
        end
        DONE: if (!req_near) state <= IDLE;
        RESYNC: begin
          if (!req_near) req_dropped <= 1'b1;
          if (ack_seen && (req_dropped || !req_near)) state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign m_rdata = rdata_capture;

  // TARGET SIDE
  logic [2:0]  req_toggle_pipe;
  logic        req_seen;
  logic        t_busy;

  always_ff @(posedge t_clk) begin
    req_toggle_pipe <= {req_toggle_pipe[1:0], req_toggle};
  end

  // TARGET RESET HOLD
  // The side stays in reset for HOLD cycles after t_rst falls, until the request toggle
  // that the master clears on the down flag has passed req_toggle_pipe. A shorter reset
  // would take the cut request's toggle as a new request.
  logic [$clog2(HOLD)-1:0] hold_count;
  logic                    t_hold;

  always_ff @(posedge t_clk) begin
    if (t_rst) begin
      hold_count <= '0;
      t_hold     <= 1'b1;
    end else if (t_hold) begin
      hold_count <= hold_count + 1'b1;
      t_hold     <= hold_count != $bits(hold_count)'(HOLD - 1);
    end
  end

  // Address and data are held by the master until the acknowledge returns, so they are
  // sampled directly in the target domain once the toggle has been synchronized.
  always_ff @(posedge t_clk) begin
    t_req <= 1'b0;
    if (t_rst || t_hold) begin
      req_seen     <= 1'b0;
      t_ack_toggle <= 1'b0;
      t_busy       <= 1'b0;
    end else begin
      if (!t_busy && req_toggle_pipe[2] != req_seen) begin
        req_seen <= req_toggle_pipe[2];
        t_req    <= 1'b1;
        t_we     <= hold_we;
        t_addr   <= hold_addr;
        t_wdata  <= hold_wdata;
        t_busy   <= 1'b1;
      end
      if (t_ack) begin
        t_rdata_hold <= t_rdata;
        t_ack_toggle <= req_seen;
        t_busy       <= 1'b0;
      end
    end
  end

endmodule
