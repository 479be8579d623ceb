// Layer bin store: layer FIFO, bin-base table, read-before-write cascade, scrubber, query port.
module layer_store
  import jroi_pkg::*;
  import store_pkg::*;
#(
  parameter int LAYER = 0
) (
  input  logic         clk,
  input  logic         rst,

  input  layer_word_t  in_word,
  input  logic         in_valid,
  output logic         in_ready,

  output logic         filed,            // pulse: every word ahead of a marker is written
  output logic [EVENT_BITS-1:0] filed_event,
  input  logic         full_scrub,       // pulse
  output logic         scrub_busy,
  input  logic [NUM_COLUMNS-1:0] col_live,
  input  logic [EVENT_BITS-1:0]  col_event [NUM_COLUMNS],

  // query port B: engine e may start a read only in cycles where read_slot == e
  output logic         read_slot,
  input  logic         rd_en   [NUM_ENGINES],
  input  logic [8:0]   rd_bin  [NUM_ENGINES],
  input  logic [1:0]   rd_column [NUM_ENGINES],
  output logic         rd_valid [NUM_ENGINES],   // READ_LATENCY cycles after rd_en
  output slot_word_t   rd_words [NUM_ENGINES][NUM_SLOTS],
  output bin_base_t    rd_base  [NUM_ENGINES],

  // bin-base table port from the register bus
  input  logic         tbl_we,
  input  logic [8:0]   tbl_addr,
  input  logic [44:0]  tbl_wdata,
  output logic [44:0]  tbl_rdata,

  output logic         cnt_hit,          // pulses for the layer counters
  output logic         cnt_overflow,
  output logic         cnt_scrub,
  output logic         cnt_range_error,

  output logic         occupancy_valid,  // pulse: a hit was filed in occupancy_bin
  output logic [8:0]   occupancy_bin,
  output logic         occupancy_overflow // with occupancy_valid: the write pushed out a word of its event
);

  localparam int FIFO_DEPTH = 32;
  localparam int ADDR_BITS = 10;                    // {column bit 0, bin}
  localparam int TOKEN_STAGES = 2 * NUM_SLOTS + 1;  // slot k is written by token stage 2k
  localparam int FILED_STAGE = 2 * (NUM_SLOTS - 1); // marker stage of the filed pulse
  localparam int HOST_READ_PERIOD = 16;
  localparam int BACKLOG_BITS = 14;
  localparam int EVENT_LSB = $bits(layer_word_t) - 1 - EVENT_BITS;
  localparam int VALID_BIT = $bits(slot_word_t) - 1;

  typedef logic [ADDR_BITS-1:0] block_addr_t;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic        marker;
    logic        half;
    block_addr_t addr;
    logic [TAG_BITS-1:0]   tag;
    logic [EVENT_BITS-1:0] event_number;
  } token_t;

  typedef enum logic [1:0] {
    FS_IDLE,
    FS_DRAIN,
    FS_RUN
  } full_scrub_state_t;

  // RAM PORTS
  logic        a_ce   [NUM_SLOTS][2];
  logic        a_we   [NUM_SLOTS][2];
  block_addr_t a_addr [NUM_SLOTS][2];
  logic [35:0] a_data [NUM_SLOTS][2];
  logic [35:0] a_q    [NUM_SLOTS][2];
  logic        b_ce   [2];
  logic [35:0] b_q    [NUM_SLOTS][2];

  logic        base_a_ce;
  logic        base_a_we;
  logic [8:0]  base_a_addr;
  bin_base_t   base_a_q;
  bin_base_t   base_b_q;

  // CONTROL STATE
  full_scrub_state_t fs_state;
  block_addr_t fs_addr;
  block_addr_t fs_addr_after;      // fs_addr + 1
  logic        fs_write;
  logic        fs_conflict;        // port B reads fs_addr in this cycle

  logic        filing_valid;
  logic [1:0]  filing_column;

  logic        b_valid;
  logic        b_engine;
  logic        b_half;
  block_addr_t b_addr;
  logic [8:0]  b_bin;

  token_t      token [TOKEN_STAGES];
  slot_word_t  new_word;
  logic [1:0]  cascade_busy;
  logic [1:0]  busy_next;

  logic [1:0]  scrub_pending;
  logic [1:0]  scrub_hold;
  logic [1:0]  scrub_read;
  logic [1:0]  scrub_write;

  // BOUNDARY REGISTERS
  // The event table and the engine requests come from far across the die, so
  // they reach no decision logic before this stage.
  logic [NUM_COLUMNS-1:0] live;                    // col_live, one cycle late
  logic [EVENT_BITS-1:0]  live_event [NUM_COLUMNS];
  logic        scrub_request;
  logic        request_en     [NUM_ENGINES];
  logic [8:0]  request_bin    [NUM_ENGINES];
  logic [1:0]  request_column [NUM_ENGINES];
  logic        request_engine;                     // read_slot when the request was taken
  logic        read_slot_q;

  always_ff @(posedge clk) begin
    live <= rst ? '0 : col_live;
    scrub_request <= !rst && full_scrub;
    request_engine <= read_slot_q;
    for (int c = 0; c < NUM_COLUMNS; c++)
      live_event[c] <= col_event[c];
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      request_en[engine] <= !rst && rd_en[engine];
      request_bin[engine] <= rd_bin[engine];
      request_column[engine] <= rd_column[engine];
    end
  end

  // HOST INPUT REGISTERS
  logic        host_we;
  logic [8:0]  host_addr;
  bin_base_t   host_wdata;

  always_ff @(posedge clk) begin
    host_we <= !rst && tbl_we;
    host_addr <= tbl_addr;
    host_wdata <= tbl_wdata;
  end

  // LAYER FIFO
  layer_word_t head;
  logic        head_valid;
  logic        head_new;
  logic        head_fresh;
  logic        pop;
  logic        fifo_ready;

  store_fifo #(
    .WIDTH($bits(layer_word_t)),
    .DEPTH(FIFO_DEPTH),
    .KEY_LSB(EVENT_LSB),
    .KEY_WIDTH(EVENT_BITS),
    .DISTRIBUTED(1'b0),
    .FALL_THROUGH(1'b1)
  ) u_fifo (
    .clk,
    .rst,
    .push_data  (in_word),
    .push       (in_valid && in_ready),
    .ready      (fifo_ready),
    .head,
    .head_valid,
    .head_new,
    .head_fresh,
    .pop,
    .level      ()
  );

  assign in_ready = fifo_ready && fs_state == FS_IDLE && !scrub_request;
  assign scrub_busy = fs_state != FS_IDLE || scrub_request;

  // COLUMN SWITCH
  // The first word of a new event (hit or marker) moves filing to column
  // event mod 4. It waits until that column holds no other live event and
  // until the scrubber has drained every operation in the column's half,
  // so that a late invalidate never lands on a new hit.
  //
  // The FIFO flags a head whose event differs from the word before it, which
  // equals the filing event while filing is valid. The column check is made
  // on the head of the previous cycle, so a freshly loaded head waits one
  // cycle before its switch can be prepared, and the switch itself is
  // registered as well. A switch therefore costs two cycles.
  logic        head_switch;
  logic        switch_pop;
  logic [1:0]  head_column;
  logic [NUM_COLUMNS-1:0] column_free;
  logic        head_waiting;       // switching head, column free
  logic        host_force;         // host_age at HOST_READ_PERIOD - 1
  logic        host_read;
  logic        switch_ready;

  assign head_switch = !filing_valid || head_new;
  assign head_column = head.event_number[1:0];
  assign head_waiting = head_valid && head_switch && !head_fresh && column_free[head_column];

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_COLUMNS; c++)
      column_free[c] <= !live[c] || live_event[c] == head.event_number;
    switch_ready <= !rst && head_waiting && !pop && !scrub_pending[head_column[1]];
  end

  assign pop = head_valid && fs_state == FS_IDLE && !host_we && !host_force
            && (!head_switch || switch_ready);
  assign switch_pop = pop && head_switch;

`ifndef SYNTHESIS
  // SWITCH FLAG CHECK
  logic [EVENT_BITS-1:0] filing_event;

  always_ff @(posedge clk) begin
    if (switch_pop)
      filing_event <= head.event_number;
    if (!rst && head_valid && filing_valid)
      assert (head_new == (head.event_number != filing_event))
      else $error("layer_store %0d: head_new %0d for event %0d while filing %0d",
                  LAYER, head_new, head.event_number, filing_event);
  end
`endif

  for (genvar half = 0; half < 2; half++) begin : g_hold
    assign scrub_hold[half] = head_waiting && head_column[1] == half;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      filing_valid <= 1'b0;
      filing_column <= '0;
    end else if (fs_state == FS_RUN) begin
      filing_valid <= 1'b0;
    end else if (pop && head_switch) begin
      filing_valid <= 1'b1;
      filing_column <= head_column;
    end
  end

  // BIN-BASE TABLE
  // Port A serves the filing lookup and the host. A host write takes the port
  // at once. The host read is refreshed in every cycle without a pop, and at
  // least once every HOST_READ_PERIOD cycles by holding the pop.
  logic [$clog2(HOST_READ_PERIOD)-1:0] host_age;
  logic [1:0]  host_read_delay;

  assign host_read = !host_we && !pop;
  assign base_a_ce = 1'b1;
  assign base_a_we = host_we;
  assign base_a_addr = pop ? head.bin : host_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_age <= '0;
      host_force <= 1'b0;
      host_read_delay <= '0;
    end else begin
      host_age <= host_read ? '0 : host_age + 1'b1;
      host_force <= !host_read && host_age == ($clog2(HOST_READ_PERIOD))'(HOST_READ_PERIOD - 2);
      host_read_delay <= {host_read_delay[0], host_read};
    end
    if (host_read_delay[1])
      tbl_rdata <= base_a_q;
  end

  store_base u_base (
    .clk,
    .a_ce   (base_a_ce),
    .a_we   (base_a_we),
    .a_addr (base_a_addr),
    .a_data (host_wdata),
    .a_q    (base_a_q),
    .b_ce   (b_valid),
    .b_addr (b_bin),
    .b_q    (base_b_q)
  );

  // FILING PIPELINE
  // Stage 1 waits for the base lookup, stage 2 subtracts, stage 3 checks the
  // range and forms the slot word for token stage 0.
  logic        file1_valid;
  layer_word_t file1_word;
  logic        file2_valid;
  layer_word_t file2_word;
  logic        file3_valid;
  logic        file3_marker;
  logic [EVENT_BITS-1:0] file3_event;
  logic [8:0]  file3_bin;
  logic [17:0] file3_dphi;
  logic [13:0] file3_dz;
  logic [14:0] file3_dr;
  logic        in_range;

  always_ff @(posedge clk) begin
    if (rst) begin
      file1_valid <= 1'b0;
      file2_valid <= 1'b0;
      file3_valid <= 1'b0;
    end else begin
      file1_valid <= pop;
      file2_valid <= file1_valid;
      file3_valid <= file2_valid;
    end
    file1_word <= head;
    file2_word <= file1_word;
    file3_marker <= file2_word.marker;
    file3_event <= file2_word.event_number;
    file3_bin <= file2_word.bin;
    file3_dphi <= file2_word.phi - base_a_q.phi;
    file3_dz <= {file2_word.z[12], file2_word.z} - {base_a_q.z[12], base_a_q.z};
    file3_dr <= {1'b0, file2_word.r} - {1'b0, base_a_q.r};
  end

  assign in_range = file3_dphi[17:13] == '0 && file3_dz[13:8] == '0 && file3_dr[14:7] == '0;

  // CASCADE TOKENS
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < TOKEN_STAGES; stage++)
        token[stage] <= '0;
      cnt_hit <= 1'b0;
      cnt_range_error <= 1'b0;
    end else begin
      token[0].valid <= file3_valid && (file3_marker || in_range);
      token[0].write <= file3_valid && !file3_marker && in_range;
      token[0].marker <= file3_valid && file3_marker;
      token[0].half <= file3_event[1];
      token[0].addr <= {file3_event[0], file3_bin};
      token[0].tag <= file3_event[TAG_BITS-1:0];
      token[0].event_number <= file3_event;
      for (int stage = 1; stage < TOKEN_STAGES; stage++)
        token[stage] <= token[stage-1];
      cnt_hit <= file3_valid && !file3_marker && in_range;
      cnt_range_error <= file3_valid && !file3_marker && !in_range;
    end
    new_word <= '{valid: 1'b1, tag: file3_event[TAG_BITS-1:0], dphi: file3_dphi[12:0],
                  dz: file3_dz[7:0], dr: file3_dr[6:0]};
  end

  always_comb begin
    cascade_busy = '0;
    if (file1_valid) cascade_busy[file1_word.event_number[1]] = 1'b1;
    if (file2_valid) cascade_busy[file2_word.event_number[1]] = 1'b1;
    if (file3_valid) cascade_busy[file3_event[1]] = 1'b1;
    for (int stage = 0; stage < TOKEN_STAGES; stage++)
      if (token[stage].valid) cascade_busy[token[stage].half] = 1'b1;
  end

  // Halves held by a stage in the next cycle. A word in the range stage
  // counts even if it is dropped there.
  always_comb begin
    busy_next = '0;
    if (pop) busy_next[head.event_number[1]] = 1'b1;
    if (file1_valid) busy_next[file1_word.event_number[1]] = 1'b1;
    if (file2_valid) busy_next[file2_word.event_number[1]] = 1'b1;
    if (file3_valid) busy_next[file3_event[1]] = 1'b1;
    for (int stage = 0; stage < TOKEN_STAGES - 1; stage++)
      if (token[stage].valid) busy_next[token[stage].half] = 1'b1;
  end

  // FILED PULSE
  // Raised while the marker is in the stage that writes slot 3. Every word ahead of it has
  // then done its last write, and the later stages only carry the pushed-out word.
  always_ff @(posedge clk) begin
    filed <= !rst && token[FILED_STAGE-1].marker;
    if (token[FILED_STAGE-1].marker)
      filed_event <= token[FILED_STAGE-1].event_number;
  end

  // END OF CASCADE
  slot_word_t pushed_out;

  assign pushed_out = a_q[NUM_SLOTS-1][token[TOKEN_STAGES-1].half];

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_overflow <= 1'b0;
      occupancy_valid <= 1'b0;
    end else begin
      cnt_overflow <= token[TOKEN_STAGES-1].write && pushed_out.valid
                   && pushed_out.tag == token[TOKEN_STAGES-1].tag;
      occupancy_valid <= token[TOKEN_STAGES-1].write;
    end
    occupancy_bin <= token[TOKEN_STAGES-1].addr[8:0];
  end

  // cnt_overflow is only set by a write, so it doubles as the overflow flag of the occupancy count
  assign occupancy_overflow = cnt_overflow;

  // BACKGROUND SCRUBBER
  // Every column except the filing one has its own bin pointer. A column may be
  // scrubbed in a cycle in which no cascade stage holds its half, which covers
  // the partner of the filing column as well as the other half. The column is
  // chosen one cycle ahead from the stages that will hold each half then, and
  // the read takes the pointer of that column in the cycle of the read. A read
  // is presented in cycle c, its data is judged in c+2 and the invalidate, if
  // any, is written in c+3 in place of a read. A hit popped in cycle c first
  // writes port A in c+4, so the invalidate never meets the cascade. A write
  // that meets a port B read of the same address is dropped together with the
  // two reads behind it, and each column involved restarts at its oldest
  // dropped address.
  //
  // Among the columns that may be scrubbed, the one whose last pass ended
  // longest ago goes first. A column that only the held switch pattern leaves
  // free therefore never waits behind its partner.
  logic [8:0]  scrub_bin [NUM_COLUMNS];
  logic [NUM_COLUMNS-1:0] older [NUM_COLUMNS];   // older[i][j]: pass of i ended before that of j
  logic [NUM_COLUMNS-1:0] scrub_allowed;          // in the next cycle
  logic [NUM_COLUMNS-1:0] scrub_choice;
  logic [NUM_COLUMNS-1:0] scrub_next;             // column chosen for this cycle, one-hot
  logic [1:0]  scrub_column;
  block_addr_t scrub_addr;
  logic        read1_valid;
  logic        read1_half;
  block_addr_t read1_addr;
  logic        read2_valid;
  logic        read2_half;
  block_addr_t read2_addr;
  logic        judged_live;
  logic [TAG_BITS-1:0] judged_tag;
  logic        write_valid;
  logic        write_half;
  block_addr_t write_addr;
  logic [NUM_SLOTS-1:0] write_mask;
  logic        write_blocked;
  logic        write_conflict;     // port B reads write_addr in this cycle
  logic        scrub_issue;
  logic [NUM_SLOTS-1:0] stale;
  logic [BACKLOG_BITS-1:0] backlog;
  logic [2:0]  invalidated;

  // CHOICE FOR THE NEXT CYCLE
  always_comb begin
    for (int c = 0; c < NUM_COLUMNS; c++)
      scrub_allowed[c] = fs_state == FS_IDLE
                      && !(filing_valid && filing_column == 2'(c) && !switch_pop)
                      && !busy_next[c / 2] && !scrub_hold[c / 2];
    for (int c = 0; c < NUM_COLUMNS; c++) begin
      scrub_choice[c] = scrub_allowed[c];
      for (int other = 0; other < NUM_COLUMNS; other++)
        if (other != c && scrub_allowed[other] && !older[c][other])
          scrub_choice[c] = 1'b0;
    end
  end

  // READ OF THIS CYCLE
  assign scrub_column = {scrub_next[2] || scrub_next[3], scrub_next[1] || scrub_next[3]};

  always_comb begin
    scrub_addr = {scrub_column[0], 9'b0};
    for (int c = 0; c < NUM_COLUMNS; c++)
      if (scrub_next[c])
        scrub_addr[8:0] |= scrub_bin[c];
  end
  assign scrub_issue = scrub_next != '0 && !write_valid;
  assign write_blocked = write_valid && write_conflict;

  // JUDGEMENT
  always_comb
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      slot_word_t word;
      word = a_q[slot][read2_half];
      stale[slot] = word.valid && (!judged_live || word.tag != judged_tag);
    end

  for (genvar half = 0; half < 2; half++) begin : g_scrub
    assign scrub_read[half] = !write_valid && (scrub_next[2*half] || scrub_next[2*half+1]);
    assign scrub_write[half] = write_valid && !write_blocked && write_half == half;
    assign scrub_pending[half] = scrub_next[2*half] || scrub_next[2*half+1]
                              || (read1_valid && read1_half == half)
                              || (read2_valid && read2_half == half)
                              || (write_valid && write_half == half);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < NUM_COLUMNS; c++) begin
        scrub_bin[c] <= '0;
        for (int other = 0; other < NUM_COLUMNS; other++)
          older[c][other] <= c > other;
      end
      scrub_next <= '0;
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      scrub_next <= scrub_choice;
      if (write_blocked) begin
        // the oldest dropped address of a column is assigned last
        if (read1_valid)
          scrub_bin[{read1_half, read1_addr[ADDR_BITS-1]}] <= read1_addr[8:0];
        if (read2_valid)
          scrub_bin[{read2_half, read2_addr[ADDR_BITS-1]}] <= read2_addr[8:0];
        scrub_bin[{write_half, write_addr[ADDR_BITS-1]}] <= write_addr[8:0];
        read1_valid <= 1'b0;
        read2_valid <= 1'b0;
        write_valid <= 1'b0;
      end else begin
        for (int c = 0; c < NUM_COLUMNS; c++)
          if (scrub_issue && scrub_next[c]) begin
            scrub_bin[c] <= scrub_bin[c] + 1'b1;

            // pass finished: this column becomes the youngest
            if (scrub_bin[c] == '1)
              for (int other = 0; other < NUM_COLUMNS; other++)
                if (other != c) begin
                  older[c][other] <= 1'b0;
                  older[other][c] <= 1'b1;
                end
          end
        read1_valid <= scrub_issue;
        read2_valid <= read1_valid;
        write_valid <= read2_valid && stale != '0;
      end
    end
    read1_half <= scrub_column[1];
    read1_addr <= scrub_addr;
    read2_half <= read1_half;
    read2_addr <= read1_addr;
    judged_live <= live[{read1_half, read1_addr[ADDR_BITS-1]}];
    judged_tag <= live_event[{read1_half, read1_addr[ADDR_BITS-1]}][TAG_BITS-1:0];
    write_half <= read2_half;
    write_addr <= read2_addr;
    write_mask <= stale;
  end

  // One cnt_scrub pulse per invalidated word. A write can clear four words,
  // so the pulses are paced from a backlog counter that cannot overflow,
  // because it never exceeds the number of valid words in the store.
  always_comb begin
    invalidated = '0;
    for (int slot = 0; slot < NUM_SLOTS; slot++)
      invalidated += 3'(write_mask[slot]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      backlog <= '0;
      cnt_scrub <= 1'b0;
    end else begin
      backlog <= backlog + (scrub_write != '0 ? BACKLOG_BITS'(invalidated) : '0)
               - BACKLOG_BITS'(backlog != '0);
      cnt_scrub <= backlog != '0;
    end
  end

  // FULL SCRUB
  // Every address of all sixteen blocks is cleared through port A, one address
  // a cycle. An address that port B reads in the same cycle waits one cycle.
  assign fs_write = fs_state == FS_RUN && !fs_conflict;

  always_ff @(posedge clk) begin
    if (rst) begin
      fs_state <= FS_RUN;
      fs_addr <= '0;
      fs_addr_after <= block_addr_t'(1);
    end else begin
      case (fs_state)
        FS_IDLE:
          if (scrub_request)
            fs_state <= FS_DRAIN;
        FS_DRAIN:
          if (!file1_valid && !file2_valid && !file3_valid && cascade_busy == '0
              && scrub_pending == '0) begin
            fs_state <= FS_RUN;
            fs_addr <= '0;
            fs_addr_after <= block_addr_t'(1);
          end
        FS_RUN:
          if (fs_write) begin
            fs_addr <= fs_addr_after;
            fs_addr_after <= fs_addr_after + 1'b1;
            if (fs_addr == '1)
              fs_state <= FS_IDLE;
          end
        default:
          fs_state <= FS_IDLE;
      endcase
    end
  end

  // PORT A SELECT
  always_comb begin
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      for (int half = 0; half < 2; half++) begin
        logic cascade;
        logic clear;
        cascade = token[2*slot].write && token[2*slot].half == 1'(half);
        clear = scrub_write[half] && write_mask[slot];
        a_ce[slot][half] = cascade || fs_write || scrub_read[half] || clear;
        a_we[slot][half] = cascade || fs_write || clear;
        if (cascade)
          a_addr[slot][half] = token[2*slot].addr;
        else if (fs_write)
          a_addr[slot][half] = fs_addr;
        else if (scrub_write[half])
          a_addr[slot][half] = write_addr;
        else
          a_addr[slot][half] = scrub_addr;
        // A clear or full-scrub write only drops the valid bit. The other bits of an
        // invalid word are never used, so they take the cascade data to save the mux.
        if (slot == 0)
          a_data[slot][half] = new_word;
        else
          a_data[slot][half] = a_q[slot-1][half];
        a_data[slot][half][VALID_BIT] = a_data[slot][half][VALID_BIT] && cascade;
      end
    end
  end

  // QUERY PORT B
  logic [1:0]  query_valid;
  logic [1:0]  query_engine;
  logic [1:0]  query_half;
  logic        out_valid;
  logic        out_engine;
  slot_word_t  out_words [NUM_SLOTS];
  bin_base_t   out_base;

  assign read_slot = read_slot_q;
  assign b_ce[0] = b_valid && !b_half;
  assign b_ce[1] = b_valid && b_half;

  // The port B address of the next cycle is compared here with the pending
  // scrub and full-scrub writes, so that no compare sits in front of the
  // block address pins. The full-scrub address is compared both as it is and
  // as it will be after a write, to keep the increment out of the compare.
  logic        b_valid_next;
  logic        b_half_next;
  block_addr_t b_addr_next;
  logic        fs_match_here;
  logic        fs_match_after;

  assign b_valid_next = request_en[request_engine];
  assign b_half_next = request_column[request_engine][1];
  assign b_addr_next = {request_column[request_engine][0], request_bin[request_engine]};
  assign fs_match_here = b_addr_next == (fs_state == FS_RUN ? fs_addr : '0);
  assign fs_match_after = b_addr_next == fs_addr_after;

  always_ff @(posedge clk) begin
    write_conflict <= b_valid_next && b_half_next == read2_half && b_addr_next == read2_addr;
    fs_conflict <= b_valid_next && (fs_write ? fs_match_after : fs_match_here);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot_q <= 1'b0;
      b_valid <= 1'b0;
      query_valid <= '0;
      out_valid <= 1'b0;
    end else begin
      read_slot_q <= !read_slot_q;
      b_valid <= b_valid_next;
      query_valid <= {query_valid[0], b_valid};
      out_valid <= query_valid[1];
    end
    b_engine <= request_engine;
    b_half <= b_half_next;
    b_addr <= b_addr_next;
    b_bin <= request_bin[request_engine];
    query_engine <= {query_engine[0], b_engine};
    query_half <= {query_half[0], b_half};
    out_engine <= query_engine[1];
    if (query_valid[1]) begin
      for (int slot = 0; slot < NUM_SLOTS; slot++)
        out_words[slot] <= b_q[slot][query_half[1]];
      out_base <= base_b_q;
    end
  end

  // Both engines see the same output registers; the words are valid only in
  // the cycle in which the engine's own rd_valid is high.
  always_comb begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      rd_valid[engine] = out_valid && out_engine == engine[0];
      rd_words[engine] = out_words;
      rd_base[engine] = out_base;
    end
  end

`ifndef SYNTHESIS
  // PORT COLLISION CHECK
  // The DP16KD returns undefined data on port B when port A writes the same address in
  // that cycle, so every write of port A is checked against the read of port B.
  always_ff @(posedge clk)
    if (!rst)
      for (int slot = 0; slot < NUM_SLOTS; slot++)
        for (int half = 0; half < 2; half++)
          assert (!(a_ce[slot][half] && a_we[slot][half] && b_ce[half]
                    && a_addr[slot][half] == b_addr))
          else $error("layer_store %0d: port A writes slot %0d, half %0d, address %03h while port B reads it",
                      LAYER, slot, half, b_addr);
`endif

  // BIN SLOTS
  store_bins u_bins (
    .clk,
    .a_ce,
    .a_we,
    .a_addr,
    .a_data,
    .a_q,
    .b_ce,
    .b_addr,
    .b_q
  );

endmodule
