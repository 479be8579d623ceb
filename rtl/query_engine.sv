// Region query engine: expiry check, bin reads on six layers, fine cut and region framing.
module query_engine
  import jroi_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic         clk,
  input  logic         rst,

  // seed from the dispatcher
  input  logic         load,
  output logic         idle,
  input  seed_t        load_seed,
  input  logic [NUM_LANES-1:0] load_mask,
  input  logic [8:0]   load_start    [NUM_LAYERS],
  input  logic [8:0]   load_stride   [NUM_LAYERS],
  input  logic [3:0]   load_row_bins [NUM_LAYERS],
  input  logic [3:0]   load_bins     [NUM_LAYERS],
  input  logic [NUM_LAYERS-1:0] load_clipped,

  output logic         holding,         // taken and reads not finished
  output logic [EVENT_BITS-1:0] event_number,

  input  logic [NUM_COLUMNS-1:0] col_live,
  input  logic [EVENT_BITS-1:0]  col_event [NUM_COLUMNS],
  input  logic [NUM_LAYERS-1:0]  col_layer_ready [NUM_COLUMNS],
  input  logic [NUM_LINKS-1:0]   col_lost [NUM_COLUMNS],

  input  logic         read_slot [NUM_LAYERS],
  output logic         rd_en     [NUM_LAYERS],
  output logic [8:0]   rd_bin    [NUM_LAYERS],
  output logic [1:0]   rd_column [NUM_LAYERS],
  input  logic         rd_valid  [NUM_LAYERS],
  input  slot_word_t   rd_words  [NUM_LAYERS][NUM_SLOTS],
  input  bin_base_t    rd_base   [NUM_LAYERS],

  input  logic [13:0]  reg_radius  [NUM_LAYERS],
  input  logic [11:0]  reg_cut_phi [NUM_LAYERS],
  input  logic [11:0]  reg_cut_z   [NUM_LAYERS],

  // region entries towards the lane buffers
  output lane_entry_t  out_entry,
  output logic         out_valid,
  output logic [NUM_LANES-1:0] out_mask,
  input  logic         out_accept,      // out_valid and every masked buffer has room

  output logic         cnt_expired
);

  // SEED REGISTERS
  // An idle engine copies the dispatcher's window every cycle and keeps the copy from the
  // cycle it is loaded. The enable of these few hundred flops is then the engine's own
  // busy flop rather than the dispatch decision, which comes from across the die.
  seed_t      seed;
  logic [NUM_LANES-1:0] mask;
  logic [NUM_LAYERS-1:0] clipped;
  logic [1:0] column;
  logic       busy, deciding, reading, reads_finished, expired, incomplete;
  logic [1:0] header_left;

  assign column = seed.event_number[1:0];
  assign idle = !busy;
  assign holding = busy && !reads_finished;
  assign event_number = seed.event_number;

  // EXPIRY CHECK
  // The decision is taken from flags registered in two steps, so it sees the column two
  // cycles late. That is safe because a column only moves on to a later event, and only
  // after the marker E+4 has been reported, which happens when this seed already shows in
  // column_reading. The first two cycles of deciding are skipped because the flags still
  // belong to the window copied before the load.
  logic [EVENT_BITS-1:0] column_event, event_lead;
  logic column_live, event_held, event_ahead;
  logic held, ahead, decide;
  logic [1:0] settle;

  always_ff @(posedge clk) begin
    column_event <= col_event[column];
    column_live  <= col_live[column];
    held  <= event_held;
    ahead <= event_ahead;
    settle <= (rst || load) ? 2'b00 : {settle[0], deciding};
  end

  assign event_lead  = seed.event_number - column_event;
  assign event_held  = column_live && event_lead == '0;
  assign event_ahead = event_lead != '0 && !event_lead[EVENT_BITS-1];
  assign decide = deciding && settle[1];

  // LAYER READS
  logic [NUM_LAYERS-1:0] layer_done;
  logic [NUM_LAYERS-1:0] cut_busy;
  logic [NUM_LAYERS-1:0] head_valid;
  logic [NUM_LAYERS-1:0] fifo_pending;
  logic [NUM_LAYERS-1:0] fifo_take;
  logic [48:0] fifo_head [NUM_LAYERS];   // {long, record}
  logic [NUM_LAYERS-1:0] start_reads;

  assign start_reads = {NUM_LAYERS{decide && held}};

  for (genvar layer = 0; layer < NUM_LAYERS; layer++) begin : g_layer
    logic [3:0] bins_total, bins_left, returns_left, row_left, row_bins;
    logic [8:0] bin, row_start, stride;
    logic       gap;
    logic       want;

    assign want = reading && bins_left != 0 && !gap && col_layer_ready[column][layer];
    assign rd_en[layer] = want && read_slot[layer] == 1'(ENGINE);
    assign rd_bin[layer] = bin;
    assign rd_column[layer] = column;
    assign layer_done[layer] = returns_left == 0;

    // Reads are kept at least two cycles apart, so the two-a-cycle cut unit never falls
    // behind even if the store grants one engine several slots in a row.
    always_ff @(posedge clk) begin
      gap <= !rst && rd_en[layer];
      if (idle) begin
        bins_total <= load_bins[layer];
        bin       <= load_start[layer];
        row_start <= load_start[layer];
        stride    <= load_stride[layer];
        row_bins  <= load_row_bins[layer];
        row_left  <= load_row_bins[layer];
      end else if (rd_en[layer]) begin
        if (row_left == 4'd1) begin
          bin       <= row_start + stride;
          row_start <= row_start + stride;
          row_left  <= row_bins;
        end else begin
          bin      <= bin + 9'd1;
          row_left <= row_left - 4'd1;
        end
      end
      if (rst) begin
        bins_left    <= '0;
        returns_left <= '0;
      end else begin
        if (start_reads[layer]) begin
          bins_left    <= bins_total;
          returns_left <= bins_total;
        end else begin
          if (rd_en[layer])
            bins_left <= bins_left - 4'd1;
          if (rd_valid[layer])
            returns_left <= returns_left - 4'd1;
        end
      end
    end

    // FINE CUT
    logic        cut_valid;
    logic [1:0]  cut_pass, cut_long;
    logic [47:0] cut_record [2];

    fine_cut #(.LAYER(layer)) u_cut (
      .clk, .rst,
      .in_valid  (rd_valid[layer]),
      .in_words  (rd_words[layer]),
      .in_base   (rd_base[layer]),
      .tag       (seed.event_number[TAG_BITS-1:0]),
      .phi0      (seed.phi0),
      .z0        (seed.z0),
      .kappa     (seed.kappa),
      .cot       (seed.cot),
      .radius    (reg_radius[layer]),
      .cut_phi   (reg_cut_phi[layer]),
      .cut_z     (reg_cut_z[layer]),
      .busy      (cut_busy[layer]),
      .out_valid (cut_valid),
      .out_pass  (cut_pass),
      .out_long  (cut_long),
      .out_record(cut_record)
    );

    // PASSING RECORDS
    // One entry holds the one or two records of a candidate pair. A region puts at most
    // eight bins of two pairs into a layer, so sixteen entries never overflow.
    logic [98:0] fifo_mem [16];
    logic [4:0]  wr_ptr, rd_ptr;
    logic        second;
    logic [98:0] head;

    always_ff @(posedge clk) begin
      if (cut_valid && cut_pass != 2'b00) begin
        if (cut_pass == 2'b11)
          fifo_mem[wr_ptr[3:0]] <= {1'b1, cut_long[0], cut_record[0], cut_long[1], cut_record[1]};
        else if (cut_pass[0])
          fifo_mem[wr_ptr[3:0]] <= {1'b0, cut_long[0], cut_record[0], 49'b0};
        else
          fifo_mem[wr_ptr[3:0]] <= {1'b0, cut_long[1], cut_record[1], 49'b0};
      end
    end

    // The head of each layer sits in a register, so the merge below starts from flops.
    logic        fifo_has;
    logic        refill;

    assign head = fifo_mem[rd_ptr[3:0]];
    assign fifo_has = wr_ptr != rd_ptr;
    assign refill = fifo_has && (!head_valid[layer] || fifo_take[layer]);
    assign fifo_pending[layer] = fifo_has;

    always_ff @(posedge clk) begin
      if (refill)
        fifo_head[layer] <= second ? head[48:0] : head[97:49];
      if (rst) begin
        wr_ptr <= '0;
        rd_ptr <= '0;
        second <= 1'b0;
        head_valid[layer] <= 1'b0;
      end else begin
        if (cut_valid && cut_pass != 2'b00)
          wr_ptr <= wr_ptr + 5'd1;
        if (!head_valid[layer] || fifo_take[layer])
          head_valid[layer] <= fifo_has;
        if (refill) begin
          if (head[98] && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            rd_ptr <= rd_ptr + 5'd1;
          end
        end
      end
    end
  end

  // MERGE AND FRAMING
  logic [NUM_LAYERS-1:0] pick;
  logic out_free, record_ready, closing, closing_ready;
  logic [79:0] header;

  assign record_ready = |head_valid && header_left == 0;

  // Closing is registered to keep the wide AND off the output path. Once true it stays
  // true until the end entry leaves, because no candidate is left to arrive.
  always_ff @(posedge clk)
    closing_ready <= busy && reads_finished && header_left == 0 && !(|cut_busy) &&
                     !(|fifo_pending) && !(|head_valid) && !(reading || deciding);

  assign closing = busy && closing_ready;

  always_comb begin
    pick = '0;
    for (int layer = NUM_LAYERS - 1; layer >= 0; layer--)
      if (head_valid[layer])
        pick = NUM_LAYERS'(1) << layer;
  end

  assign fifo_take = (out_free && record_ready) ? pick : '0;

  assign header = {3'b110, seed.event_number, seed.seed_number, seed.phi0, seed.z0, seed.kappa,
                   seed.cot, mask, expired, 6'b0};

  logic [48:0] picked_record;

  always_comb begin
    picked_record = '0;
    for (int layer = 0; layer < NUM_LAYERS; layer++)
      if (pick[layer])
        picked_record = fifo_head[layer];
  end

  logic        push;
  lane_entry_t push_entry;

  always_comb begin
    push = out_free && busy;
    if (header_left == 2'd2)
      push_entry = '{kind: LQ_HEADER_LO, data: header[47:0]};
    else if (header_left == 2'd1)
      push_entry = '{kind: LQ_HEADER_HI, data: {seed.deadline, header[79:48]}};
    else if (record_ready)
      push_entry = '{kind: picked_record[48] ? LQ_LONG : LQ_SHORT, data: picked_record[47:0]};
    else begin
      push_entry = '{kind: LQ_END, data: {46'b0, |clipped && !expired, incomplete}};
      push = out_free && closing;
    end
  end

  // SEND STAGE
  // Two entries, so the merge above sees only the stage's own level and never the
  // multicast router's room, which comes from across the die. The mask travels with the
  // entry, because the next seed may be loaded while the end entry still waits for room.
  lane_entry_t send_entry [2];
  logic [NUM_LANES-1:0] send_mask [2];
  logic [1:0]  send_level;
  logic        send_head;

  assign out_free  = send_level != 2'd2;
  assign out_valid = send_level != 2'd0;
  assign out_entry = send_entry[send_head];
  assign out_mask  = send_mask[send_head];

  always_ff @(posedge clk) begin
    if (push) begin
      send_entry[send_head ^ send_level[0]] <= push_entry;
      send_mask[send_head ^ send_level[0]]  <= mask;
    end
    if (rst) begin
      send_level <= '0;
      send_head <= 1'b0;
    end else begin
      send_level <= send_level + 2'(push) - 2'(out_accept);
      if (out_accept)
        send_head <= !send_head;
    end
  end

  // REGION STATE
  always_ff @(posedge clk) begin
    cnt_expired <= 1'b0;
    if (idle) begin
      seed    <= load_seed;
      mask    <= load_mask;
      clipped <= load_clipped;
    end
    if (rst) begin
      busy <= 1'b0;
      deciding <= 1'b0;
      reading <= 1'b0;
      reads_finished <= 1'b0;
      header_left <= '0;
      expired <= 1'b0;
      incomplete <= 1'b0;
    end else if (load) begin
      busy <= 1'b1;
      deciding <= 1'b1;
      reading <= 1'b0;
      reads_finished <= 1'b0;
      header_left <= '0;
      expired <= 1'b0;
      incomplete <= 1'b0;
    end else begin
      if (decide && held) begin
        deciding <= 1'b0;
        reading <= 1'b1;
        header_left <= 2'd2;
      end else if (decide && !ahead) begin
        deciding <= 1'b0;
        reads_finished <= 1'b1;
        header_left <= 2'd2;
        expired <= 1'b1;
        cnt_expired <= 1'b1;
      end

      // The column cannot move on while holding is high, so col_lost still belongs to
      // the seed's event in the cycle the last read returns.
      if (reading && &layer_done) begin
        reading <= 1'b0;
        reads_finished <= 1'b1;
        incomplete <= |col_lost[column];
      end

      if (out_free && busy && header_left != 0)
        header_left <= header_left - 2'd1;

      if (out_free && closing)
        busy <= 1'b0;
    end
  end

endmodule
