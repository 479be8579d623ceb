// Region query engine: bin reads on six layers, fine cut and region framing, two seeds in flight.
module query_engine
  import jroi_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic         clk,
  input  logic         rst,

  // seed from the dispatcher, all registered there
  input  logic         load,
  output logic         ready,
  input  seed_t        load_seed,
  input  logic [NUM_LANES-1:0] load_mask,
  input  logic [8:0]   load_start    [NUM_LAYERS],
  input  logic [8:0]   load_stride   [NUM_LAYERS],
  input  logic [3:0]   load_row_bins [NUM_LAYERS],
  input  logic [3:0]   load_bins     [NUM_LAYERS],
  input  logic [NUM_LAYERS-1:0] load_clipped,
  input  logic         load_expired,

  output logic         holding,         // reads of the loaded seed not finished
  output logic         next_bank,       // bank that the next load takes
  output logic [EVENT_BITS-1:0] event_number,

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
  output logic         out_bank,
  output logic [NUM_LANES-1:0] out_mask,
  input  logic         out_accept,      // out_valid and every masked buffer has room

  // late regions
  input  logic [TIME_BITS-1:0] lane_now,           // lane time seen by the multicast
  input  logic         drop_dead   [NUM_LANES][2], // the half drops the region written to it
  input  logic         drop_parity [NUM_LANES][2]  // parity of that region
);

  // BANKS
  // A seed takes one of two banks from its load until its end entry has left, so the next
  // seed can read while the previous one still cuts and sends. Banks are loaded in turn,
  // and both send at once, each region to its own half of the lane buffers.
  seed_t      bank_seed       [2];
  (* ram_style = "logic" *) logic [NUM_LANES-1:0] bank_mask [2];
  logic [1:0] bank_valid, bank_done, bank_expired, bank_incomplete, bank_clipped;
  logic [7:0] bank_records    [2];  // records sent for the bank's region
  logic [1:0] header_left     [2];
  logic       load_bank;
  logic [1:0] bank_parity;      // toggles at each load of the bank, names its region
  logic [1:0] discard;          // the region's records are dropped at the merge

  // READ UNIT STATE
  logic       reading, reads_out, read_bank;
  logic [1:0] read_column;
  logic [TAG_BITS-1:0] read_tag;
  logic [17:0] read_phi0;
  logic [9:0]  read_z0;
  logic [11:0] read_kappa, read_cot;

  logic [NUM_LAYERS-1:0] layer_done;
  logic [NUM_LAYERS-1:0] params_busy;
  logic [1:0]            cut_busy [NUM_LAYERS];

  assign ready = !reading && !bank_valid[load_bank];
  assign next_bank = load_bank;
  assign holding = reads_out;
  assign event_number = bank_seed[read_bank].event_number;

  // LAYER READS
  logic [NUM_LAYERS-1:0] layer_holds [2];   // registered in the layer, one cycle old
  logic [NUM_LAYERS-1:0] fifo_take;
  logic [NUM_LAYERS-1:0] head_holds [2];    // an entry of that bank waits in the merge buffer
  cut_result_t fifo_head [NUM_LAYERS];

  // layer send registers and merge buffer flags, each a flip-flop in its own box
  logic [NUM_LAYERS-1:0] send_valid;
  logic [NUM_LAYERS-1:0] send_context;
  cut_result_t           send_record [NUM_LAYERS];
  logic [NUM_LAYERS-1:0] merge_occupied, merge_full;

  for (genvar layer = 0; layer < NUM_LAYERS; layer++) begin : g_layer
    logic [3:0] bins_left, returns_left, row_left, row_bins;
    logic [8:0] bin, row_start, stride;
    logic       gap, room;

    assign rd_en[layer] = bins_left != 0 && !gap && room && read_slot[layer] == 1'(ENGINE);
    assign rd_bin[layer] = bin;
    assign rd_column[layer] = read_column;

    // Reads are kept at least two cycles apart, so the two-a-cycle cut unit never falls
    // behind even if the store grants one engine several slots in a row.
    always_ff @(posedge clk) begin
      gap <= !rst && rd_en[layer];
      if (load && !load_expired) begin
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
      end else if (load && !load_expired) begin
        bins_left    <= load_bins[layer];
        returns_left <= load_bins[layer];
      end else begin
        if (rd_en[layer])
          bins_left <= bins_left - 4'd1;
        if (rd_valid[layer])
          returns_left <= returns_left - 4'd1;
      end
    end

    // The zero test of the next returns_left is registered in the layer, because the six
    // layers sit in their own boxes and the AND of their flags is taken far from all of them.
    logic returns_done;
    assign layer_done[layer] = returns_done;

    always_ff @(posedge clk) begin
      if (rst)
        returns_done <= 1'b1;
      else if (load && !load_expired)
        returns_done <= load_bins[layer] == 4'd0;
      else
        returns_done <= returns_left == (rd_valid[layer] ? 4'd1 : 4'd0);
    end

    // FINE CUT
    logic        cut_valid, cut_context;
    logic [1:0]  cut_pass;
    cut_result_t cut_result [2];

    fine_cut u_cut (
      .clk, .rst,
      .in_valid    (rd_valid[layer]),
      .in_context  (read_bank),
      .in_words    (rd_words[layer]),
      .in_base     (rd_base[layer]),
      .tag         (read_tag),
      .phi0        (read_phi0),
      .z0          (read_z0),
      .kappa       (read_kappa),
      .cot         (read_cot),
      .radius      (reg_radius[layer]),
      .cut_phi     (reg_cut_phi[layer]),
      .cut_z       (reg_cut_z[layer]),
      .params_busy (params_busy[layer]),
      .busy        (cut_busy[layer]),
      .out_valid   (cut_valid),
      .out_context (cut_context),
      .out_pass    (cut_pass),
      .out_result  (cut_result)
    );

    // PASSING RECORDS
    // One entry holds the one or two records of a candidate pair and the bank of its seed.
    // Each read gives two pairs and so at most two entries. A read is issued only while
    // the entries held, the two reserved for each read still in the store or the cut, and
    // four more (this cycle's read and the next, since room is registered) fit in the 16
    // entries, so the FIFO never overflows. Each pair leaving the cut frees one reserved
    // entry, whether it passed or not. An entry holds both results of the pair as they
    // come, with their pass bits. The record is encoded only after the layer merge.
    localparam int RESULT_BITS = $bits(cut_result_t);

    logic [2*RESULT_BITS+2:0] fifo_mem [16];
    logic [4:0]  wr_ptr, rd_ptr;
    logic [4:0]  reserved;
    logic        second;
    logic [2*RESULT_BITS+2:0] head;
    logic        take_second;

    always_ff @(posedge clk) begin
      if (rst)
        reserved <= '0;
      else
        reserved <= reserved + (rd_en[layer] ? 5'd2 : 5'd0) - 5'(cut_valid);
      room <= !rst && 6'(5'(wr_ptr - rd_ptr)) + 6'(reserved) + 6'd4 <= 6'd16;
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (!rst) begin
        if (cut_valid && cut_pass != 2'b00)
          assert (5'(wr_ptr - rd_ptr) < 5'd16)
          else $error("query_engine %0d layer %0d: record FIFO written while full", ENGINE, layer);
        if (fifo_has != (wr_ptr != rd_ptr))
          $error("query_engine %0d layer %0d: record FIFO flag differs from its pointers", ENGINE,
                 layer);
      end
`endif

    always_ff @(posedge clk) begin
      if (cut_valid && cut_pass != 2'b00)
        fifo_mem[wr_ptr[3:0]] <= {cut_context, cut_pass, cut_result[0], cut_result[1]};
    end

    // SEND REGISTER
    // The layer's next record leaves the box from a register and waits in the merge buffer
    // of its layer (g_merge), two entries beside the merge. A record is sent only while
    // the buffer, as its own flags show this cycle, has room for it and for the record
    // already on its way, so the take of the merge never reaches back into the layer in
    // the same cycle. The entries of the older seed come first, so a bank has entries
    // queued exactly when the oldest or the newest queued entry is its own.
    logic       fifo_has;       // registered wr_ptr != rd_ptr
    logic       fifo_pop;
    logic       refill;
    logic       last_context;
    logic [1:0] fifo_pending;
    logic       send_ready;
    logic       sent, sent_context;
    cut_result_t sent_record;
    logic [1:0] holds;

    assign head = fifo_mem[rd_ptr[3:0]];
    assign fifo_pop = refill && !(&head[2*RESULT_BITS +: 2] && !second);
    assign send_ready = !merge_occupied[layer] || (!merge_full[layer] && !sent);
    assign refill = fifo_has && send_ready;
    assign take_second = second || !head[2*RESULT_BITS];
    assign fifo_pending[0] = fifo_has && (!head[2*RESULT_BITS+2] || !last_context);
    assign fifo_pending[1] = fifo_has && (head[2*RESULT_BITS+2] || last_context);

    assign send_valid[layer] = sent;
    assign send_context[layer] = sent_context;
    assign send_record[layer] = sent_record;
    assign layer_holds[0][layer] = holds[0];
    assign layer_holds[1][layer] = holds[1];

    always_ff @(posedge clk) begin
      if (cut_valid && cut_pass != 2'b00)
        last_context <= cut_context;
      if (refill) begin
        sent_record  <= take_second ? head[0 +: RESULT_BITS] : head[RESULT_BITS +: RESULT_BITS];
        sent_context <= head[2*RESULT_BITS+2];
      end
      if (rst) begin
        wr_ptr <= '0;
        rd_ptr <= '0;
        second <= 1'b0;
        sent   <= 1'b0;
        fifo_has <= 1'b0;
      end else begin
        if (cut_valid && cut_pass != 2'b00)
          wr_ptr <= wr_ptr + 5'd1;
        fifo_has <= (cut_valid && cut_pass != 2'b00) ||
                    (fifo_has && !(fifo_pop && rd_ptr + 5'd1 == wr_ptr));
        sent <= refill;
        if (refill) begin
          if (&head[2*RESULT_BITS +: 2] && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            rd_ptr <= rd_ptr + 5'd1;
          end
        end
      end
    end

    // Closing of a bank reads these flags from every box a cycle late. A candidate only
    // moves from the cut to the FIFO, the send register and then the merge buffer, which
    // the merge sees at once, so a stale flag can delay the close but never let a record
    // pass the end entry.
    for (genvar bank = 0; bank < 2; bank++) begin : g_holds
      always_ff @(posedge clk)
        holds[bank] <= !rst && (cut_busy[layer][bank] || fifo_pending[bank] ||
                                (sent && sent_context == 1'(bank)));
    end
  end

  // MERGE BUFFERS
  // A head register and a skid register per layer. The layer sends only into a free skid
  // register, so the head always takes the skid entry first and a record never overtakes.
  // The bank of each entry is also held one-hot, so the pick starts from flip-flops.
  logic [NUM_LAYERS-1:0] head_match [2];

  for (genvar layer = 0; layer < NUM_LAYERS; layer++) begin : g_merge
    (* ram_style = "logic" *) cut_result_t head_record, skid_record;
    logic       head_set, skid_set;
    logic [1:0] head_bank, skid_bank, send_bank;   // one-hot, zero when empty
    logic       head_free;

    assign head_free = !head_set || fifo_take[layer];
    assign merge_occupied[layer] = head_set;
    assign merge_full[layer] = skid_set;
    assign fifo_head[layer] = head_record;
    assign send_bank = send_valid[layer] ? {send_context[layer], !send_context[layer]} : 2'b00;
    for (genvar bank = 0; bank < 2; bank++) begin : g_holds
      assign head_match[bank][layer] = head_bank[bank];
      assign head_holds[bank][layer] = head_bank[bank] || skid_bank[bank];
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (!rst && send_valid[layer] && !head_free && skid_set)
        $error("query_engine %0d layer %0d: merge buffer written while full", ENGINE, layer);
`endif

    always_ff @(posedge clk) begin
      if (head_free)
        head_record <= skid_set ? skid_record : send_record[layer];
      if (send_valid[layer])
        skid_record <= send_record[layer];
      if (rst) begin
        head_set  <= 1'b0;
        skid_set  <= 1'b0;
        head_bank <= 2'b00;
        skid_bank <= 2'b00;
      end else if (head_free) begin
        head_set  <= skid_set || send_valid[layer];
        skid_set  <= skid_set && send_valid[layer];
        head_bank <= skid_set ? skid_bank : send_bank;
        skid_bank <= skid_set ? send_bank : 2'b00;
      end else begin
        skid_set  <= skid_set || send_valid[layer];
        skid_bank <= skid_set ? skid_bank : send_bank;
      end
    end
  end

  // MERGE AND FRAMING
  // Each bank first takes its next record from the heads of the merge buffers into a
  // register of its own. Each bank then offers its header, then those records, then its
  // end entry, and when both banks have an entry they take turns. The two steps keep the
  // layer pick and the bank choice in separate cycles.
  logic [NUM_LAYERS-1:0] pick [2];
  logic [48:0] record [2];
  logic [1:0]  record_valid, record_taken, record_fill;
  logic [1:0]  record_ready, header_ready, closing, closing_ready, offer;
  logic        out_free, push, push_bank, turn;

  for (genvar bank = 0; bank < 2; bank++) begin : g_offer
    cut_result_t picked;
    logic [2:0]  picked_layer;
    logic [48:0] encoded;       // {long, record}

    // The pick is one-hot, so the record is taken as an AND-OR rather than a priority chain.
    always_comb begin
      pick[bank] = head_match[bank];
      for (int layer = 1; layer < NUM_LAYERS; layer++)
        if (|(head_match[bank] & NUM_LAYERS'((1 << layer) - 1)))
          pick[bank][layer] = 1'b0;
      picked = '0;
      picked_layer = '0;
      for (int layer = 0; layer < NUM_LAYERS; layer++) begin
        picked = picked | (fifo_head[layer] & {$bits(cut_result_t){pick[bank][layer]}});
        picked_layer = picked_layer | (3'(layer) & {3{pick[bank][layer]}});
      end
    end

    // RECORD ENCODING
    assign encoded = picked.short_form ?
        {1'b0, 16'b0, 2'b01, picked_layer, picked.dphi[9:0], picked.dz[7:0], picked.dr[8:0]} :
        {1'b1, 2'b10, picked_layer, picked.dphi, picked.dz, picked.dr};

    // RECORD REGISTER AND SPARE
    // The merge fills the bank while its spare register is empty, so the take from the
    // merge buffers never waits on the push decision of the same cycle. The record register
    // feeds the output and the spare refills it. The spare takes every fill, and counts only
    // when the record register keeps its word.
    logic [48:0] spare;
    logic        spare_valid;

    assign record_fill[bank] = !discard[bank] && !spare_valid && |head_match[bank];

    always_ff @(posedge clk) begin
      if (!record_valid[bank] || record_taken[bank])
        record[bank] <= spare_valid ? spare : encoded;
      if (record_fill[bank])
        spare <= encoded;
      if (rst || discard[bank]) begin
        record_valid[bank] <= 1'b0;
        spare_valid        <= 1'b0;
      end else if (!record_valid[bank] || record_taken[bank]) begin
        record_valid[bank] <= spare_valid || record_fill[bank];
        spare_valid        <= spare_valid && record_fill[bank];
      end else begin
        spare_valid        <= spare_valid || record_fill[bank];
      end
    end

    // Closing is registered to keep the wide AND off the output path. Once true it stays
    // true until the end entry leaves, because the bank's reads are finished and no
    // candidate of it is left to arrive. The stale value in the cycle after the end entry
    // is masked by bank_valid.
    always_ff @(posedge clk)
      closing_ready[bank] <= bank_valid[bank] && bank_done[bank] && header_left[bank] == 0 &&
                             !(|layer_holds[bank]) && !(|head_holds[bank]) &&
                             !record_valid[bank];

    assign header_ready[bank] = bank_valid[bank] && header_left[bank] != 0;
    assign record_ready[bank] = bank_valid[bank] && header_left[bank] == 0 && record_valid[bank] &&
                                !discard[bank];
    assign closing[bank] = bank_valid[bank] && closing_ready[bank];
    assign offer[bank] = header_ready[bank] || record_ready[bank] || closing[bank];
    assign record_taken[bank] = push && push_bank == 1'(bank) && record_ready[bank];
  end

  assign push_bank = &offer ? turn : offer[1];
  assign push = out_free && |offer;
  assign fifo_take = (record_fill[0] ? pick[0] : '0) | (record_fill[1] ? pick[1] : '0) |
                     (discard[0] ? head_match[0] : '0) | (discard[1] ? head_match[1] : '0);

  always_ff @(posedge clk)
    if (rst)
      turn <= 1'b0;
    else if (push && &offer)
      turn <= !push_bank;

  // ENTRY OF EACH BANK
  // Each bank's next entry comes from its own registers, so the bank choice only steers
  // the last mux in front of the send stage.
  lane_entry_t bank_entry [2];
  lane_entry_t push_entry;

  // The high entry carries the region's flags in place of the header's three top bits,
  // which the lane transmitter sets itself.
  for (genvar bank = 0; bank < 2; bank++) begin : g_entry
    logic [76:0] header;

    assign header = {bank_seed[bank].event_number, bank_seed[bank].seed_number,
                     bank_seed[bank].phi0, bank_seed[bank].z0, bank_seed[bank].kappa,
                     bank_seed[bank].cot, bank_mask[bank], bank_expired[bank], 6'b0};

    always_comb begin
      if (header_left[bank] == 2'd2)
        bank_entry[bank] = '{kind: LQ_HEADER_LO, data: header[47:0]};
      else if (header_left[bank] == 2'd1)
        bank_entry[bank] = '{kind: LQ_HEADER_HI,
                             data: {bank_seed[bank].deadline, bank_parity[bank],
                                    bank_clipped[bank] && !bank_expired[bank],
                                    bank_incomplete[bank], header[76:48]}};
      else if (record_valid[bank])
        bank_entry[bank] = '{kind: record[bank][48] ? LQ_LONG : LQ_SHORT, data: record[bank][47:0]};
      else
        bank_entry[bank] = '{kind: LQ_END, data: {32'b0, bank_records[bank], 6'b0,
                                                  bank_clipped[bank] && !bank_expired[bank],
                                                  bank_incomplete[bank]}};
    end
  end

  assign push_entry = bank_entry[push_bank];

  // SEND STAGE
  // Two entries, so the merge above sees only the stage's own level and never the
  // multicast router's room, which comes from across the die. The bank and its mask
  // travel with the entry.
  (* ram_style = "logic" *) lane_entry_t send_entry [2];
  logic [NUM_LANES-1:0] send_mask [2];
  logic [1:0]  send_bank;
  logic [1:0]  send_level;
  logic        send_head;

  assign out_free  = send_level != 2'd2;
  assign out_valid = send_level != 2'd0;
  assign out_entry = send_entry[send_head];
  assign out_bank  = send_bank[send_head];
  assign out_mask  = send_mask[send_head];

  always_ff @(posedge clk) begin
    if (push) begin
      send_entry[send_head ^ send_level[0]] <= push_entry;
      send_bank[send_head ^ send_level[0]]  <= push_bank;
      send_mask[send_head ^ send_level[0]]  <= bank_mask[push_bank];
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

  // LATE REGION
  // Records are sent only while they can still leave. A region is dropped at the merge once
  // the lane time is within LATE_AHEAD cycles of its deadline, where the multicast closes it
  // on every lane (doc/spec.rst, Truncation), or once every lane of its mask drops it. The
  // merge then takes every head of the bank in one cycle, and the end entry counts the
  // dropped records with the sent ones. Both tests are cleared at a load, because their
  // registers still hold the bank's previous region for a cycle.
  localparam int LATE_AHEAD = 15;

  logic [TIME_BITS-1:0] now_near;
  logic dead_near   [NUM_LANES][2];
  logic parity_near [NUM_LANES][2];
  logic [1:0] late, dead;

  always_ff @(posedge clk) begin
    now_near    <= lane_now;
    dead_near   <= drop_dead;
    parity_near <= drop_parity;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_late
    logic [NUM_LANES-1:0] lane_dead;
    logic                 fresh;

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
      assign lane_dead[lane] = !bank_mask[bank][lane] ||
                               (dead_near[lane][bank] && parity_near[lane][bank] == bank_parity[bank]);
    end

    assign fresh = load && load_bank == 1'(bank);

    always_ff @(posedge clk) begin
      late[bank] <= !rst && !fresh &&
                    $signed(now_near - bank_seed[bank].deadline + TIME_BITS'(LATE_AHEAD)) >= 0;
      dead[bank] <= !rst && !fresh && &lane_dead;
      if (rst || fresh)
        discard[bank] <= 1'b0;
      else if (bank_valid[bank] && (late[bank] || dead[bank]))
        discard[bank] <= 1'b1;
    end
  end

  // LOAD
  always_ff @(posedge clk) begin
    if (load) begin
      bank_seed[load_bank] <= load_seed;
      bank_seed[load_bank].late <= 1'b0;
      bank_mask[load_bank] <= load_mask;
    end
    if (load && !load_expired) begin
      read_column <= load_seed.event_number[1:0];
      read_tag    <= load_seed.event_number[TAG_BITS-1:0];
      read_phi0   <= load_seed.phi0;
      read_z0     <= load_seed.z0;
      read_kappa  <= load_seed.kappa;
      read_cot    <= load_seed.cot;
    end
  end

  function automatic logic [7:0] records_next(input logic [7:0] records, input logic filled,
                                              input logic [NUM_LAYERS-1:0] dropped);
    logic [8:0] sum;
    sum = 9'(records) + 9'(filled);
    for (int layer = 0; layer < NUM_LAYERS; layer++)
      sum = sum + 9'(dropped[layer]);
    return sum[8] ? 8'hFF : sum[7:0];
  endfunction

  // BANK AND READ UNIT STATE
  // The incomplete flag is taken at the load for the high header entry, because the
  // multicast may close the region before its last read, and again when the last read
  // returns for the end entry. A link that no layer expects can still be lost in between.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_valid <= '0;
      bank_done <= '0;
      bank_expired <= '0;
      bank_incomplete <= '0;
      bank_clipped <= '0;
      header_left <= '{2'd0, 2'd0};
      load_bank <= 1'b0;
      bank_parity <= '0;
      reading <= 1'b0;
      reads_out <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      if (load) begin
        bank_valid[load_bank] <= 1'b1;
        bank_done[load_bank] <= load_expired;
        bank_expired[load_bank] <= load_expired;
        bank_incomplete[load_bank] <= !load_expired && |col_lost[load_seed.event_number[1:0]];
        bank_clipped[load_bank] <= |load_clipped;
        bank_records[load_bank] <= '0;
        header_left[load_bank] <= 2'd2;
        bank_parity[load_bank] <= !bank_parity[load_bank];
        load_bank <= !load_bank;
        if (!load_expired) begin
          reading <= 1'b1;
          reads_out <= 1'b1;
          read_bank <= load_bank;
        end
      end

      // The column cannot move on while holding is high, so col_lost still belongs to
      // the seed's event in the cycle the last read returns.
      if (reads_out && &layer_done) begin
        reads_out <= 1'b0;
        bank_done[read_bank] <= 1'b1;
        bank_incomplete[read_bank] <= |col_lost[read_column];
      end
      if (reading && !reads_out && !(|params_busy))
        reading <= 1'b0;

      if (push && header_ready[push_bank])
        header_left[push_bank] <= header_left[push_bank] - 2'd1;

      if (push && !header_ready[push_bank] && !record_ready[push_bank])
        bank_valid[push_bank] <= 1'b0;

      // Records are counted as they leave the merge, sent or dropped.
      for (int bank = 0; bank < 2; bank++)
        if (!(load && load_bank == 1'(bank)))
          bank_records[bank] <= records_next(bank_records[bank], record_fill[bank],
                                             discard[bank] ? head_match[bank] : '0);
    end
  end

endmodule
