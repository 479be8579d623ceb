// Unit testbench of the query engines against a behavioural store and router.
`timescale 1ns / 1ps

module tb_query
  import jroi_pkg::*;
#(
  parameter int READ_LATENCY = 3
);

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  longint cycle = 0;

  always #6.25 clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DUT PORTS
  logic         seed_valid = 1'b0;
  logic         seed_ready;
  logic         seed_is_marker = 1'b0;
  logic [EVENT_BITS-1:0] seed_slot_event = '0;
  seed_t        seed = '0;
  logic         slot_valid;
  logic [EVENT_BITS-1:0] slot_event;
  logic [NUM_COLUMNS-1:0] column_reading;

  logic [NUM_COLUMNS-1:0] col_live = '0;
  logic [EVENT_BITS-1:0]  col_event [NUM_COLUMNS];
  logic [NUM_LAYERS-1:0]  col_layer_ready [NUM_COLUMNS];
  logic [NUM_LINKS-1:0]   col_lost [NUM_COLUMNS];

  logic         read_slot [NUM_LAYERS];
  logic         rd_en     [NUM_LAYERS][NUM_ENGINES];
  logic [8:0]   rd_bin    [NUM_LAYERS][NUM_ENGINES];
  logic [1:0]   rd_column [NUM_LAYERS][NUM_ENGINES];
  logic         rd_valid  [NUM_LAYERS][NUM_ENGINES];
  slot_word_t   rd_words  [NUM_LAYERS][NUM_ENGINES][NUM_SLOTS];
  bin_base_t    rd_base   [NUM_LAYERS][NUM_ENGINES];

  logic [13:0]  reg_radius     [NUM_LAYERS];
  logic [17:0]  reg_phi_origin [NUM_LAYERS];
  logic [15:0]  reg_phi_recip  [NUM_LAYERS];
  logic [9:0]   reg_n_phi      [NUM_LAYERS];
  logic [12:0]  reg_z_origin   [NUM_LAYERS];
  logic [15:0]  reg_z_recip    [NUM_LAYERS];
  logic [9:0]   reg_n_z        [NUM_LAYERS];
  logic [11:0]  reg_win_phi    [NUM_LAYERS];
  logic [11:0]  reg_win_z      [NUM_LAYERS];
  logic [11:0]  reg_cut_phi    [NUM_LAYERS];
  logic [11:0]  reg_cut_z      [NUM_LAYERS];
  logic [1:0]   reg_interleave [NUM_LAYERS];
  logic [17:0]  reg_lane_lo    [NUM_LANES];
  logic [17:0]  reg_lane_hi    [NUM_LANES];

  lane_entry_t  lane_entry [NUM_LANES];
  logic         lane_valid [NUM_LANES];
  logic         lane_ready [NUM_LANES];

  // LANE TIME
  // The lane time stays at 0 unless a case with deadlines runs it, and then it counts at
  // 100 MHz and is gray coded at the lane clock edge as the lane timebase sends it. Every
  // deadline of the other cases lies at least 64 cycles ahead of 0, so no region is late there.
  logic lane_clk = 1'b0;
  bit   lane_time_running = 1'b0;
  logic [TIME_BITS-1:0] lane_time = '0;
  logic [TIME_BITS-1:0] lane_time_gray = '0;
  logic         lane_reset [NUM_LANES] = '{default: 1'b0};

  always #5 lane_clk = !lane_clk;

  always @(posedge lane_clk)
    if (lane_time_running) begin
      lane_time <= lane_time + 1'b1;
      lane_time_gray <= (lane_time + 1'b1) ^ ((lane_time + 1'b1) >> 1);
    end

  logic         cnt_expired, cnt_no_lane;
  logic [NUM_LAYERS-1:0] cnt_clipped;

  query_engines dut (.*);

  // ERRORS
  int errors = 0;
  int windows_seen = 0;              // seeds through dispatch
  string test_name = "random";

  // Late-region errors have their own print limit, so that they never hide another error.
  int late_errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors - late_errors <= 30)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void fail_late(input string message);
    errors++;
    late_errors++;
    if (late_errors <= 10)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // RANDOM NUMBERS
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic int unsigned hash(input int unsigned a, input int unsigned b,
                                       input int unsigned c, input int unsigned d);
    int unsigned h;
    h = a * 32'h9E3779B1 ^ b * 32'h85EBCA77 ^ c * 32'hC2B2AE3D ^ d * 32'h27D4EB2F;
    h ^= h >> 15;
    h *= 32'h2C1B3C6D;
    h ^= h >> 12;
    h *= 32'h297A2D39;
    h ^= h >> 15;
    return h;
  endfunction

  // MODULAR HELPERS
  function automatic longint wrap(input longint value, input int bits);
    return value & ((longint'(1) << bits) - 1);
  endfunction

  function automatic longint signed_of(input longint value, input int bits);
    longint v;
    v = wrap(value, bits);
    return v >= (longint'(1) << (bits - 1)) ? v - (longint'(1) << bits) : v;
  endfunction

  // STORE CONTENT
  // A column's words are a pure function of layer, event, bin and slot, so a column that
  // has moved on to another event answers with that event's words.
  int radius_offset [NUM_LAYERS];

  // Events of the cut_edge test hold one seed each, and their words are placed exactly on
  // and just outside the cut of that seed, or on the edge of the short record, in phi or
  // in z depending on the bin.
  int edge_phi0 [int], edge_z0 [int], edge_kappa [int], edge_cot [int];
  int edge_words_seen = 0;

  // Every word of a dense event lies on the trajectory of its one seed, a few counts apart
  // by slot, or as near as the bin allows, so that with a wide cut every candidate passes.
  // Other events of such a test keep few valid words (sparse_words).
  int dense_phi0 [int], dense_z0 [int], dense_kappa [int], dense_cot [int];
  bit sparse_words = 1'b0;

  function automatic slot_word_t store_word(input int layer, input int event_number,
                                            input int bin, input int slot);
    int unsigned h, g;
    slot_word_t word;
    h = hash(layer + 1, event_number, bin, slot);
    g = hash(h, 7, layer, 11);
    word.valid = sparse_words ? (h & 63) < 3 : (h & 7) < 5;
    word.tag   = ((h >> 3) & 15) == 0 ? TAG_BITS'(event_number + 1) : TAG_BITS'(event_number);
    word.dphi  = 13'((h >> 7) % 4096);
    word.dz    = 8'(g);
    word.dr    = 7'(g >> 8);
    if (dense_phi0.exists(event_number)) begin
      bin_base_t base;
      longint r, phi_pred, z_pred, dphi, dz;
      base = store_base(layer, bin);
      r = wrap(longint'(base.r) + word.dr, 14);
      phi_pred = wrap(dense_phi0[event_number] +
                      ((dense_kappa[event_number] * r + 1024) >>> 11), 18);
      z_pred = dense_z0[event_number] + ((dense_cot[event_number] * r + 2048) >>> 12);
      dphi = signed_of(phi_pred - longint'(base.phi), 18) + 4 * slot;
      dz = z_pred - signed_of(longint'(base.z), 13) + slot;
      word.valid = 1'b1;
      word.tag = TAG_BITS'(event_number);
      word.dphi = 13'(dphi < 0 ? 0 : dphi > 8191 ? 8191 : dphi);
      word.dz = 8'(dz < 0 ? 0 : dz > 255 ? 255 : dz);
    end
    if (edge_phi0.exists(event_number)) begin
      bin_base_t base;
      longint r, phi_pred, z_pred, offset, dphi, dz;
      base = store_base(layer, bin);
      r = wrap(longint'(base.r) + word.dr, 14);
      phi_pred = wrap(edge_phi0[event_number] +
                      ((edge_kappa[event_number] * r + 1024) >>> 11), 18);
      z_pred = edge_z0[event_number] + ((edge_cot[event_number] * r + 2048) >>> 12);
      if (bin % 4 == 2) begin
        offset = slot < 2 ? 511 + slot : -512 - (slot - 2);
        dphi = wrap(phi_pred + offset - base.phi, 18);
        dz = z_pred - signed_of(longint'(base.z), 13);
      end else if (bin % 4 == 3) begin
        offset = slot < 2 ? 127 + slot : -128 - (slot - 2);
        dphi = wrap(phi_pred - base.phi, 18);
        dz = z_pred + offset - signed_of(longint'(base.z), 13);
      end else if (bin % 2 == 0) begin
        offset = slot < 2 ? longint'(reg_cut_phi[layer]) + slot
                          : -longint'(reg_cut_phi[layer]) - (slot - 2);
        dphi = wrap(phi_pred + offset - base.phi, 18);
        dz = z_pred - signed_of(longint'(base.z), 13);
      end else begin
        offset = slot < 2 ? longint'(reg_cut_z[layer]) + slot
                          : -longint'(reg_cut_z[layer]) - (slot - 2);
        dphi = wrap(phi_pred - base.phi, 18);
        dz = z_pred + offset - signed_of(longint'(base.z), 13);
      end
      if (dphi < 8192 && dz >= 0 && dz < 256) begin
        word.valid = 1'b1;
        word.tag = TAG_BITS'(event_number);
        word.dphi = 13'(dphi);
        word.dz = 8'(dz);
        edge_words_seen++;
      end
    end
    return word;
  endfunction

  function automatic bin_base_t store_base(input int layer, input int bin);
    bin_base_t base;
    int columns, column, row, width, height;
    columns = reg_n_phi[layer] == 0 ? 1 : int'(reg_n_phi[layer]);
    column = bin % columns;
    row = bin / columns;
    width = reg_phi_recip[layer] == 0 ? 4096 : int'((1 << 24) / int'(reg_phi_recip[layer]));
    height = reg_z_recip[layer] == 0 ? 512 : int'((1 << 16) / int'(reg_z_recip[layer]));
    base.phi = 18'(int'(reg_phi_origin[layer]) + column * width);
    base.z   = 13'(signed_of(longint'(reg_z_origin[layer]), 13) + row * height);
    base.r   = 14'(int'(reg_radius[layer]) + radius_offset[layer] + int'(hash(layer, bin, 3, 5) % 16));
    return base;
  endfunction

  // SEEDS AND THEIR REFERENCE REGIONS
  class seed_info_t;
    int     event_number;
    int     seed_number;
    int     phi0, z0, kappa, cot;   // signed values where the field is signed
    int     deadline;
    bit     expect_expired;
    bit     late;                   // marked by the seed receiver as more than three slots late
    int     lost;
    // reference
    bit [3:0] mask;
    bit     clipped [NUM_LAYERS];
    int     bin_count [NUM_LAYERS];
    int     bin_list [NUM_LAYERS][MAX_BINS_PER_LAYER];
    int     record_count [NUM_LAYERS];
    longint records [NUM_LAYERS][MAX_BINS_PER_LAYER * NUM_SLOTS]; // {long, record}
  endclass

  seed_info_t seeds [$];
  int expected_no_lane = 0;
  int expected_expired = 0;
  int expected_clipped [NUM_LAYERS];
  int expected_regions = 0;

  function automatic longint column_of(input int layer, input longint phi);
    longint dp;
    dp = signed_of(phi - longint'(reg_phi_origin[layer]), 18);
    return dp < 0 ? -1 : (dp * longint'(reg_phi_recip[layer])) >>> 24;
  endfunction

  function automatic longint row_of(input int layer, input longint z);
    longint dq;
    dq = signed_of(z - signed_of(longint'(reg_z_origin[layer]), 13), 14);
    return dq < 0 ? -1 : (dq * longint'(reg_z_recip[layer])) >>> 16;
  endfunction

  function automatic void reference(input seed_info_t s);
    s.mask = '0;
    for (int layer = 0; layer < NUM_LAYERS; layer++) begin
      longint radius, phi_centre, z_centre, phi_low, phi_high, z_low, z_high;
      longint col_first, col_last, row_first, row_last;
      int covered;

      // window
      radius = longint'(reg_radius[layer]);
      phi_centre = wrap(s.phi0 + ((s.kappa * radius + 1024) >>> 11), 18);
      z_centre = s.z0 + ((s.cot * radius + 2048) >>> 12);
      phi_low  = wrap(phi_centre - reg_win_phi[layer], 18);
      phi_high = wrap(phi_centre + reg_win_phi[layer], 18);
      z_low  = z_centre - reg_win_z[layer];
      z_high = z_centre + reg_win_z[layer];

      for (int lane = 0; lane < NUM_LANES; lane++)
        if (signed_of(reg_lane_hi[lane] - phi_low, 18) >= 0 &&
            signed_of(phi_high - reg_lane_lo[lane], 18) >= 0)
          s.mask[lane] = 1'b1;

      // bins, row-major, first eight
      col_first = column_of(layer, phi_low);
      col_last  = column_of(layer, phi_high);
      row_first = row_of(layer, z_low);
      row_last  = row_of(layer, z_high);
      if (col_first < 0) col_first = 0;
      if (row_first < 0) row_first = 0;
      if (col_last > longint'(reg_n_phi[layer]) - 1) col_last = longint'(reg_n_phi[layer]) - 1;
      if (row_last > longint'(reg_n_z[layer]) - 1) row_last = longint'(reg_n_z[layer]) - 1;
      covered = 0;
      s.bin_count[layer] = 0;
      for (longint row = row_first; row <= row_last; row++)
        for (longint col = col_first; col <= col_last; col++) begin
          covered++;
          if (covered <= MAX_BINS_PER_LAYER) begin
            s.bin_list[layer][s.bin_count[layer]] =
              int'(wrap(row * longint'(reg_n_phi[layer]) + col, 9));
            s.bin_count[layer]++;
          end
        end
      s.clipped[layer] = covered > MAX_BINS_PER_LAYER;

      // candidates and fine cut
      s.record_count[layer] = 0;
      for (int k = 0; k < s.bin_count[layer]; k++) begin
        bin_base_t base;
        base = store_base(layer, s.bin_list[layer][k]);
        for (int slot = 0; slot < NUM_SLOTS; slot++) begin
          slot_word_t word;
          longint phi, z, r, phi_pred, z_pred, dphi, dz, dr;
          bit is_short;
          longint record;
          word = store_word(layer, s.event_number % 4096, s.bin_list[layer][k], slot);
          if (!word.valid || word.tag != TAG_BITS'(s.event_number))
            continue;
          phi = wrap(longint'(base.phi) + word.dphi, 18);
          z   = signed_of(signed_of(longint'(base.z), 13) + word.dz, 13);
          r   = wrap(longint'(base.r) + word.dr, 14);
          phi_pred = wrap(s.phi0 + ((s.kappa * r + 1024) >>> 11), 18);
          z_pred = s.z0 + ((s.cot * r + 2048) >>> 12);
          dphi = signed_of(phi - phi_pred, 18);
          dz = z - z_pred;
          dr = r - radius;
          if ((dphi < 0 ? -dphi : dphi) > reg_cut_phi[layer] ||
              (dz < 0 ? -dz : dz) > reg_cut_z[layer])
            continue;
          is_short = dphi >= -512 && dphi <= 511 && dz >= -128 && dz <= 127 &&
                     dr >= -256 && dr <= 255;
          if (is_short)
            record = (longint'(1) << 30) | (longint'(layer) << 27) | (wrap(dphi, 10) << 17) |
                     (wrap(dz, 8) << 9) | wrap(dr, 9);
          else
            record = (longint'(1) << 48) | (longint'(2) << 46) | (longint'(layer) << 43) |
                     (wrap(dphi, 18) << 25) | (wrap(dz, 13) << 12) | wrap(dr, 12);
          s.records[layer][s.record_count[layer]] = record;
          s.record_count[layer]++;
        end
      end
    end
  endfunction

  // Rebuild a hit from its record and header as a lane receiver would, which checks the
  // encoding against the reconstruction rule independently of the residual arithmetic.
  function automatic void rebuild_check(input seed_info_t s, input longint record);
    bit is_long;
    int layer;
    longint dphi, dz, dr, r, phi, z;
    is_long = record[48];
    if (is_long) begin
      layer = int'((record >> 43) & 7);
      dphi = signed_of(record >> 25, 18);
      dz = signed_of(record >> 12, 13);
      dr = signed_of(record, 12);
    end else begin
      layer = int'((record >> 27) & 7);
      dphi = signed_of(record >> 17, 10);
      dz = signed_of(record >> 9, 8);
      dr = signed_of(record, 9);
    end
    r = longint'(reg_radius[layer]) + dr;
    phi = wrap(s.phi0 + ((s.kappa * r + 1024) >>> 11) + dphi, 18);
    z = wrap(s.z0 + ((s.cot * r + 2048) >>> 12) + dz, 13);
    if (r < 0 || r >= 16384 || phi < 0 || z < 0)
      fail($sformatf("record %h does not rebuild to a legal hit", record));
  endfunction

  function automatic logic [79:0] header_of(input seed_info_t s, input bit expired);
    return {3'b110, 12'(s.event_number), 2'(s.seed_number), 18'(s.phi0), 10'(s.z0),
            12'(s.kappa), 12'(s.cot), s.mask, expired, 6'b0};
  endfunction

  // CONFIGURATION
  int test_win_phi = 3000;
  int test_win_z = 500;
  int test_cut = 0;                  // cut of every layer when set

  task automatic configure();
    int radii [NUM_LAYERS] = '{2000, 4000, 6000, 8000, 11000, 14000};
    for (int layer = 0; layer < NUM_LAYERS; layer++) begin
      reg_radius[layer]     = 14'(radii[layer]);
      reg_phi_origin[layer] = 18'(32'h08000 + layer * 32'h800);
      reg_phi_recip[layer]  = layer == 3 ? 16'd8192 : 16'd4096;
      reg_n_phi[layer]      = layer == 4 ? 10'd20 : 10'd32;
      reg_z_origin[layer]   = 13'h1000;
      reg_z_recip[layer]    = 16'd128;
      reg_n_z[layer]        = layer == 4 ? 10'd10 : 10'd16;
      reg_win_phi[layer]    = 12'(test_win_phi - 200 * layer);
      reg_win_z[layer]      = 12'(test_win_z);
      reg_cut_phi[layer]    = layer == 2 ? 12'd300 : 12'd2500;
      reg_cut_z[layer]      = layer == 2 ? 12'd100 : 12'd400;
      if (test_cut > 0) begin
        reg_cut_phi[layer] = 12'(test_cut);
        reg_cut_z[layer]   = 12'(test_cut);
      end
      reg_interleave[layer] = 2'd0;
      radius_offset[layer]  = layer == 5 ? 200 : -40;
    end
    reg_lane_lo = '{18'h08000, 18'h16000, 18'h24000, 18'h32000};
    reg_lane_hi = '{18'h17FFF, 18'h25FFF, 18'h33FFF, 18'h3A000};
  endtask

  // ROUTER MODEL
  // Events are filed in order. Event F replaces F-4 in its column as soon as the slot
  // window of F-4 has closed (marker F reported) and column_reading is low, the earliest
  // moment the ordering rule allows.
  int first_event = 4090;
  int slot_seen = -1;                // unwrapped number of the last reported marker
  int filed_count = 0;               // events filed so far
  int release_max = 60;
  int filing_gap = 10;
  int filing_delay = 0;              // cycles from marker F to the filing of F
  int column_switches = 0;
  int open_from = 0;                 // events before this one never open
  bit router_stop = 1'b0;

  function automatic int lost_of(input int event_number);
    return event_number % 5 == 2 ? 4'b0010 : 4'b0000;
  endfunction

  function automatic int unwrap_slot(input int wrapped);
    int base;
    base = slot_seen < 0 ? first_event : slot_seen;
    return base + int'(signed_of(longint'(wrapped - base), 12));
  endfunction

  always @(posedge clk)
    if (!rst && slot_valid) begin
      int unwrapped;
      unwrapped = unwrap_slot(int'(slot_event));
      if (slot_seen >= 0 && unwrapped != slot_seen + 1)
        fail($sformatf("slot marker %0d reported after %0d", unwrapped, slot_seen));
      if (!seeds_before_marker.exists(unwrapped))
        fail($sformatf("slot marker %0d reported but never sent", unwrapped));
      slot_seen = unwrapped;
    end

  task automatic router();
    for (int f = first_event; !router_stop; f++) begin
      int column, delay [NUM_LAYERS], released;
      column = f % NUM_COLUMNS;
      while (!router_stop && slot_seen < f)
        @(posedge clk);
      if (f < open_from)
        continue;
      repeat (filing_delay) @(posedge clk);
      while (!router_stop && column_reading[column] != 1'b0)
        @(posedge clk);
      if (router_stop)
        break;

      // The marker is reported as it enters the queue, so only column_reading keeps a seed
      // for F-4 that is still queued from losing its column.
      for (int index = windows_seen; index < seeds.size(); index++)
        if (seeds[index].event_number == f - 4 && !seeds[index].expect_expired)
          fail($sformatf("column %0d moved on to %0d with seed %0d for %0d not dispatched",
                         column, f, index, f - 4));
      col_event[column] <= 12'(f);
      col_live[column] <= 1'b1;
      col_layer_ready[column] <= '0;
      col_lost[column] <= 4'(lost_of(f));
      column_switches++;
      for (int layer = 0; layer < NUM_LAYERS; layer++)
        delay[layer] = pick(1, release_max);
      released = 0;
      for (int wait_cycles = 1; released < NUM_LAYERS; wait_cycles++) begin
        @(posedge clk);
        for (int layer = 0; layer < NUM_LAYERS; layer++)
          if (delay[layer] == wait_cycles) begin
            col_layer_ready[column][layer] <= 1'b1;
            released++;
          end
      end
      filed_count++;
      repeat (filing_gap) @(posedge clk);
    end
  endtask

  // STORE MODEL
  // Each port keeps its outstanding reads in a small ring, oldest first.
  longint read_due   [NUM_LAYERS][NUM_ENGINES][16];
  int     read_bin   [NUM_LAYERS][NUM_ENGINES][16];
  int     read_event [NUM_LAYERS][NUM_ENGINES][16];
  int     read_head  [NUM_LAYERS][NUM_ENGINES];
  int     read_tail  [NUM_LAYERS][NUM_ENGINES];
  int reads_total = 0;

  always @(posedge clk) begin
    for (int layer = 0; layer < NUM_LAYERS; layer++) begin
      read_slot[layer] <= rst ? 1'(layer) : !read_slot[layer];
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        rd_valid[layer][engine] <= 1'b0;
        if (rst) begin
          read_head[layer][engine] = 0;
          read_tail[layer][engine] = 0;
        end else if (rd_en[layer][engine]) begin
          int column, tail;
          column = int'(rd_column[layer][engine]);
          if (read_slot[layer] != 1'(engine))
            fail($sformatf("engine %0d read layer %0d outside its time slot", engine, layer));
          if (!col_live[column] || !col_layer_ready[column][layer])
            fail($sformatf("engine %0d read layer %0d of column %0d before release",
                           engine, layer, column));
          if (!column_reading[column])
            fail($sformatf("read of column %0d while column_reading is low", column));
          tail = read_tail[layer][engine];
          read_due[layer][engine][tail % 16]   = cycle + READ_LATENCY;
          read_bin[layer][engine][tail % 16]   = int'(rd_bin[layer][engine]);
          read_event[layer][engine][tail % 16] = int'(col_event[column]);
          read_tail[layer][engine] = tail + 1;
          reads_total++;
        end
        if (read_head[layer][engine] != read_tail[layer][engine] &&
            read_due[layer][engine][read_head[layer][engine] % 16] == cycle + 1) begin
          int head;
          head = read_head[layer][engine] % 16;
          rd_valid[layer][engine] <= 1'b1;
          rd_base[layer][engine] <= store_base(layer, read_bin[layer][engine][head]);
          for (int slot = 0; slot < NUM_SLOTS; slot++)
            rd_words[layer][engine][slot] <= store_word(layer, read_event[layer][engine][head],
                                                        read_bin[layer][engine][head], slot);
          read_head[layer][engine]++;
        end
      end
    end
  end

  // SEED DRIVER
  int slots = 40;
  int seeds_per_slot_min = 0;
  int seeds_per_slot_max = 4;
  int slot_cycles = 80;
  int late_every = 0;                // a late seed every Nth slot
  int delay_min = 0;                 // least seed delay in slots
  int late_while_held = 0;
  int edge_seeds = 0;                // percent of seeds at the grid edges
  int gap_seeds = 5;                 // percent of seeds in the gap between lane 3 and lane 0
  int pair_seeds = 0;                // percent of seeds on the edge of lane 0 and lane 1
  bit end_of_window = 1'b0;          // legal seeds sent at the end of slot E+3
  int phi_low = 32'h0A000, phi_high = 32'h26000;
  bit edge_cut = 1'b0;               // one seed a slot, for its own event, words on the cut
  int deadline_min = 0, deadline_max = 0;  // lane cycles after the send, while the lane time runs
  int big_every = 0;                 // a dense seed for the slot's own event every Nth slot
  int big_deadline_min = 0, big_deadline_max = 0;
  bit driver_done = 1'b0;
  int seeds_before_marker [int];

  task automatic send_item(input bit is_marker, input int slot_number, input seed_t record);
    seed_valid <= 1'b1;
    seed_is_marker <= is_marker;
    seed_slot_event <= 12'(slot_number);
    seed <= record;
    do @(posedge clk); while (!seed_ready);
    seed_valid <= 1'b0;
  endtask

  function automatic seed_info_t new_seed(input int event_number, input int seed_number);
    seed_info_t s;
    int kind;
    s = new;
    s.event_number = event_number;
    s.seed_number = seed_number;
    s.z0 = pick(-300, 300);
    s.kappa = pick(-200, 200);
    s.cot = pick(-400, 400);
    s.phi0 = pick(phi_low, phi_high);
    s.deadline = pick(64, 32767);
    if (lane_time_running)
      s.deadline = int'(TIME_BITS'(int'(lane_time) + pick(deadline_min, deadline_max)));
    kind = pick(0, 99);
    if (kind < gap_seeds) begin
      s.phi0 = pick(32'h3C800, 32'h3F000);
      s.kappa = pick(-20, 20);
    end else if (kind >= 100 - pair_seeds) begin
      s.phi0 = pick(32'h16800, 32'h17800);
      s.kappa = pick(-20, 20);
    end else if (kind < gap_seeds + edge_seeds) begin
      case (pick(0, 3))
        0: s.phi0 = pick(32'h07000, 32'h09000);
        1: s.phi0 = pick(32'h26000, 32'h29800);
        2: begin s.cot = pick(-2048, -1500); s.z0 = pick(-512, -300); end
        default: begin s.cot = pick(1500, 2047); s.z0 = pick(300, 511); end
      endcase
    end
    s.expect_expired = 1'b0;
    s.late = 1'b0;
    s.lost = lost_of(event_number);
    return s;
  endfunction

  task automatic add_seed(input seed_info_t s);
    reference(s);
    for (int layer = 0; layer < NUM_LAYERS; layer++) begin
      if (s.clipped[layer])
        expected_clipped[layer]++;
      for (int k = 0; k < s.record_count[layer]; k++)
        rebuild_check(s, s.records[layer][k]);
    end
    if (s.mask == 0)
      expected_no_lane++;
    else
      expected_regions++;
    if (s.expect_expired && s.mask != 0)
      expected_expired++;
    seeds.push_back(s);
    send_item(1'b0, 0, '{event_number: 12'(s.event_number), seed_number: 2'(s.seed_number),
                         phi0: 18'(s.phi0), z0: 10'(s.z0), kappa: 12'(s.kappa),
                         cot: 12'(s.cot), deadline: 16'(s.deadline), late: s.late});
  endtask

  task automatic driver();
    for (int slot = first_event; slot < first_event + slots; slot++) begin
      longint slot_start;
      int count;
      slot_start = cycle;
      seeds_before_marker[slot] = seeds.size();
      send_item(1'b1, slot, '0);

      // dense seed, its region goes late while its engine still sends
      if (big_every > 0 && slot % big_every == 0) begin
        seed_info_t s;
        s = new_seed(slot, 0);
        s.deadline = int'(TIME_BITS'(int'(lane_time) + pick(big_deadline_min, big_deadline_max)));
        dense_phi0[slot % 4096] = s.phi0;
        dense_z0[slot % 4096] = s.z0;
        dense_kappa[slot % 4096] = s.kappa;
        dense_cot[slot % 4096] = s.cot;
        add_seed(s);
      end

      count = edge_cut ? 1 : pick(seeds_per_slot_min, seeds_per_slot_max);
      for (int k = 0; k < count; k++) begin
        int event_number;
        seed_info_t s;
        repeat (pick(0, slot_cycles / (seeds_per_slot_max + 1))) @(posedge clk);
        event_number = end_of_window ? slot - 3 : edge_cut ? slot : slot - pick(delay_min, 3);
        if (event_number < first_event)
          event_number = slot;
        if (dense_phi0.exists(event_number % 4096))
          continue;
        s = new_seed(event_number, k);
        s.expect_expired = event_number < open_from;
        if (edge_cut) begin
          edge_phi0[event_number % 4096] = s.phi0;
          edge_z0[event_number % 4096] = s.z0;
          edge_kappa[event_number % 4096] = s.kappa;
          edge_cot[event_number % 4096] = s.cot;
        end
        add_seed(s);
      end

      // A seed marked late, sent right after the marker, while its event is usually still
      // held in its column. It must expire all the same.
      if (late_every > 0 && slot % late_every == 1 && slot - 4 >= first_event) begin
        seed_info_t s;
        s = new_seed(slot - 4, 3);
        s.expect_expired = 1'b1;
        s.late = 1'b1;
        if (col_live[(slot - 4) % NUM_COLUMNS] && col_event[(slot - 4) % NUM_COLUMNS] == 12'(slot - 4))
          late_while_held++;
        add_seed(s);
      end

      // late seed, sent once its column has moved on
      if (late_every > 0 && slot % late_every == 0 && slot - 6 >= first_event) begin
        seed_info_t s;
        int late_event;
        longint give_up;
        late_event = slot - 6;
        give_up = cycle + 20000;
        while (cycle < give_up && filed_count <= late_event + 4 - first_event)
          @(posedge clk);
        s = new_seed(late_event, 3);
        s.phi0 = pick(32'h0C000, 32'h20000);
        s.expect_expired = 1'b1;
        add_seed(s);
      end
      while (cycle < slot_start + slot_cycles)
        @(posedge clk);
    end
    driver_done = 1'b1;
  endtask

  // LANE RESETS
  // A short reset of one lane now and then, which cuts the region under way on it.
  int reset_every = 0;               // core cycles between resets, on average
  int reset_lane = -1;               // every lane when negative
  int reset_pulses = 0;

  task automatic lane_resets();
    while (reset_every > 0 && !driver_done) begin
      int lane;
      repeat (pick(reset_every / 2, 3 * reset_every / 2)) @(posedge clk);
      lane = reset_lane >= 0 ? reset_lane : pick(0, NUM_LANES - 1);
      lane_reset[lane] <= 1'b1;
      repeat (pick(1, 3)) @(posedge clk);
      lane_reset[lane] <= 1'b0;
      reset_pulses++;
    end
  endtask

  // LANE MONITORS
  int lane_ready_percent = 80;
  int stall_lane = -1;
  longint stall_from = 0, stall_to = 0;
  int next_region [NUM_LANES];       // index into seeds
  int regions_seen [NUM_LANES];
  int records_seen = 0;
  int long_records_seen = 0;
  int multi_lane_regions = 0;
  int regions_overtaking = 0;

  always @(posedge clk)
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      bit stalled;
      stalled = lane == stall_lane && cycle >= stall_from && cycle < stall_to;
      lane_ready[lane] <= !stalled && pick(0, 99) < lane_ready_percent;
    end

  typedef enum {EXPECT_LOW, EXPECT_HIGH, EXPECT_BODY} monitor_state_t;
  monitor_state_t monitor_state [NUM_LANES];
  logic [47:0] header_low [NUM_LANES];
  int current_seed [NUM_LANES];
  longint got_records [NUM_LANES][NUM_LAYERS][MAX_BINS_PER_LAYER * NUM_SLOTS];
  int     got_count [NUM_LANES][NUM_LAYERS];

  // Regions of one event leave a lane in seed order, and regions of different events may
  // pass each other.
  bit region_done [NUM_LANES][int];

  function automatic int next_seed_for(input int lane, input int from);
    for (int index = from; index < seeds.size(); index++)
      if (seeds[index].mask[lane] && !region_done[lane].exists(index))
        return index;
    return -1;
  endfunction

  // ENGINE OUTPUT
  // Every engine bank must push the records of its region in the reference order of each
  // layer, and may leave records out only once the region is late or dead. Both are taken
  // at the multicast's outputs. A lane time or a report seen in cycle t passes three
  // registers of the engine (its own copy, the late or dead flag, the discard flag), so a
  // record may still be pushed in t + 2 and leave the send stage in t + 3. The send stage
  // holds one entry at most, because strict_accept fails every refusal.
  localparam int LATE_AHEAD = 15;
  localparam int DROP_LAG = 3;

  class engine_region_t;
    longint loaded;
    int     deadline;
    bit [NUM_LANES-1:0] mask;
    bit     parity;                   // predicted at the load, checked at the high entry
    int     seed_index = -1;
    int     total;                    // records that pass the cut
    int     pushed [NUM_LAYERS];
    int     pushed_total;
    logic [47:0] header_low;
    longint late_from = -1;           // lane time within LATE_AHEAD of the deadline
    longint dead_from = -1;           // every lane of the mask reports the region dead
    bit     dead_closed;              // no half of the mask was past the record limit then
    bit     dead_some;                // some lanes of the mask only
    bit     stale;                    // every lane of the mask reports the other parity
  endclass

  engine_region_t engine_regions [NUM_ENGINES][2][$];
  bit  engine_parity [NUM_ENGINES][2];
  bit  engine_parity_seen [NUM_ENGINES][2];
  int  engine_count_due [NUM_ENGINES][2];
  bit  engine_matched [int];
  int  engine_next_seed = 0;
  int  engine_regions_checked = 0, engine_records_dropped = 0;
  int  late_load_regions = 0, late_send_regions = 0;
  int  dead_regions = 0, dead_multi_regions = 0, dead_closed_regions = 0;
  int  partly_dead_regions = 0, stale_regions = 0;
  int  last_late_records = 0, last_dead_records = 0;  // pushed in the last cycle allowed

  logic [TIME_BITS-1:0] seen_now;
  logic report_dead       [NUM_ENGINES][NUM_LANES][2];
  logic report_parity     [NUM_ENGINES][NUM_LANES][2];
  logic report_discarding [NUM_ENGINES][NUM_LANES][2];

  assign seen_now = dut.u_multicast.lane_now;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_report_engine
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_report_lane
      for (genvar half = 0; half < 2; half++) begin : g_report_half
        assign report_dead[engine][lane][half] = dut.u_multicast.drop_dead[engine][lane][half];
        assign report_parity[engine][lane][half] = dut.u_multicast.drop_parity[engine][lane][half];
        assign report_discarding[engine][lane][half] =
          dut.u_multicast.g_engine[engine].g_lane[lane].u_buffer.discarding[half];
      end
    end
  end

  function automatic int find_region_seed(input logic [79:0] header);
    while (engine_next_seed < seeds.size() && engine_matched.exists(engine_next_seed))
      engine_next_seed++;
    for (int index = engine_next_seed; index < seeds.size(); index++)
      if (!engine_matched.exists(index) &&
          header_of(seeds[index], seeds[index].expect_expired) == header) begin
        engine_matched[index] = 1'b1;
        return index;
      end
    return -1;
  endfunction

  // First cycle in which the region was late or dead, -1 while it is neither
  function automatic longint drop_start(input engine_region_t region);
    if (region.dead_from >= 0 && (region.late_from < 0 || region.dead_from < region.late_from))
      return region.dead_from;
    return region.late_from;
  endfunction

  function automatic void engine_region_end(input int engine, input int bank,
                                            input engine_region_t region, input int count);
    longint stop;
    int expected;
    expected = region.total > 255 ? 255 : region.total;
    if (count != expected)
      fail($sformatf("engine %0d bank %0d: seed %0d end entry counts %0d records, %0d passed the cut",
                     engine, bank, region.seed_index, count, expected));
    stop = drop_start(region);
    if (region.pushed_total < region.total && stop < 0)
      fail($sformatf("engine %0d bank %0d: seed %0d pushed %0d of %0d records, neither late nor dead",
                     engine, bank, region.seed_index, region.pushed_total, region.total));
    engine_regions_checked++;
    engine_records_dropped += region.total - region.pushed_total;
    if (region.total == 0)
      return;
    if (region.late_from >= 0 && region.late_from == region.loaded)
      late_load_regions++;
    if (region.late_from > region.loaded && region.pushed_total > 0 &&
        region.pushed_total < region.total)
      late_send_regions++;
    if (region.dead_from >= 0 && region.dead_from == stop && region.pushed_total < region.total) begin
      dead_regions++;
      dead_multi_regions += $countones(region.mask) > 1;
      dead_closed_regions += region.dead_closed;
    end
    if (region.dead_some && stop < 0)
      partly_dead_regions++;
    if (region.stale && region.pushed_total > 0)
      stale_regions++;
  endfunction

  function automatic void engine_entry_pushed(input int engine, input int bank,
                                              input lane_entry_t entry);
    engine_region_t region;
    if (engine_regions[engine][bank].size() == 0) begin
      fail($sformatf("engine %0d bank %0d: %s pushed with no seed loaded", engine, bank,
                     entry.kind.name()));
      return;
    end
    region = engine_regions[engine][bank][0];
    case (entry.kind)
      LQ_HEADER_LO: region.header_low = entry.data;
      LQ_HEADER_HI: begin
        region.seed_index = find_region_seed({3'b110, entry.data[28:0], region.header_low});
        if (region.seed_index < 0) begin
          fail($sformatf("engine %0d bank %0d: region %h matches no seed", engine, bank,
                         {3'b110, entry.data[28:0], region.header_low}));
        end else begin
          seed_info_t s;
          s = seeds[region.seed_index];
          region.total = 0;
          if (!s.expect_expired)
            for (int layer = 0; layer < NUM_LAYERS; layer++)
              region.total += s.record_count[layer];
        end
        engine_count_due[engine][bank] = region.total > 255 ? 255 : region.total;
        if (engine_parity_seen[engine][bank] && entry.data[31] !== region.parity)
          fail($sformatf("engine %0d bank %0d: parity %b after %b at the previous load", engine,
                         bank, entry.data[31], engine_parity[engine][bank]));
        region.parity = entry.data[31];
        engine_parity[engine][bank] = entry.data[31];
        engine_parity_seen[engine][bank] = 1'b1;
      end
      LQ_SHORT, LQ_LONG: begin
        longint record, stop;
        int layer;
        if (entry.kind == LQ_LONG) begin
          record = (longint'(1) << 48) | longint'(entry.data);
          layer = int'(entry.data[45:43]);
        end else begin
          record = longint'(entry.data[31:0]);
          layer = int'(entry.data[29:27]);
        end
        stop = drop_start(region);
        if (stop >= 0 && cycle > stop + DROP_LAG)
          fail($sformatf("engine %0d bank %0d: seed %0d record pushed %0d cycles after its region was %s",
                         engine, bank, region.seed_index, cycle - stop,
                         stop == region.late_from ? "late" : "dead"));
        if (stop >= 0 && cycle == stop + DROP_LAG) begin
          last_late_records += stop == region.late_from;
          last_dead_records += stop != region.late_from;
        end
        if (region.seed_index >= 0) begin
          seed_info_t s;
          s = seeds[region.seed_index];
          if (layer >= NUM_LAYERS || s.expect_expired ||
              region.pushed[layer] >= s.record_count[layer] ||
              s.records[layer][region.pushed[layer]] != record)
            fail($sformatf("engine %0d bank %0d: seed %0d record %h out of order in layer %0d",
                           engine, bank, region.seed_index, record, layer));
          else
            region.pushed[layer]++;
        end
        region.pushed_total++;
      end
      LQ_END: begin
        engine_region_end(engine, bank, region, int'(entry.data[15:8]));
        void'(engine_regions[engine][bank].pop_front());
      end
      default: fail($sformatf("engine %0d bank %0d: %s pushed", engine, bank, entry.kind.name()));
    endcase
  endfunction

  function automatic void engine_region_watch(input int engine, input int bank,
                                              input engine_region_t region);
    bit all_own, some_own, all_other, limit;
    if (region.late_from < 0 &&
        $signed(TIME_BITS'(seen_now - TIME_BITS'(region.deadline) + TIME_BITS'(LATE_AHEAD))) >= 0)
      region.late_from = cycle;
    all_own = 1'b1;
    some_own = 1'b0;
    all_other = region.mask != 0;
    limit = 1'b0;
    for (int lane = 0; lane < NUM_LANES; lane++)
      if (region.mask[lane]) begin
        bit own, other;
        own = report_dead[engine][lane][bank] && report_parity[engine][lane][bank] == region.parity;
        other = report_dead[engine][lane][bank] && report_parity[engine][lane][bank] != region.parity;
        all_own &= own;
        some_own |= own;
        all_other &= other;
        limit |= report_discarding[engine][lane][bank];
      end
    if (all_own && region.dead_from < 0) begin
      region.dead_from = cycle;
      region.dead_closed = !limit;
    end
    region.dead_some |= some_own && !all_own;
    region.stale |= all_other;
  endfunction

  always @(posedge clk)
    if (!rst)
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        if (dut.engine_valid[engine] && dut.engine_accept[engine])
          engine_entry_pushed(engine, int'(dut.engine_bank[engine]), dut.engine_entry[engine]);
        if (dut.load[engine]) begin
          engine_region_t region;
          int bank;
          bank = int'(dut.engine_next_bank[engine]);
          region = new;
          region.loaded = cycle;
          region.deadline = int'(dut.load_seed.deadline);
          region.mask = dut.load_mask;
          region.parity = !engine_parity[engine][bank];
          region.total = 0;
          region.pushed_total = 0;
          for (int layer = 0; layer < NUM_LAYERS; layer++)
            region.pushed[layer] = 0;
          engine_regions[engine][bank].push_back(region);
        end
        for (int bank = 0; bank < 2; bank++)
          foreach (engine_regions[engine][bank][k])
            engine_region_watch(engine, bank, engine_regions[engine][bank][k]);
      end

  // REGIONS AS WRITTEN TO A BUFFER HALF
  class region_write_t;
    logic [47:0] header_low;
    int          half;
    int          written;            // entries written, records dropped on write included
    int          records;            // records sent by the engine
    int          stored;             // entries kept by the half
    int          stored_records;
    bit          end_written;
    longint      header_cycle;
    longint      end_cycle = -1;     // cycle of the engine's end entry at the multicast
    longint      count_cycle = -1;   // cycle of the count entry at the port, closed regions only
    int          seed_index = -1;
    int          expected_count;     // records of the region in the reference
    bit          parity;             // bit 31 of the high header entry
    int          end_count = -1;     // count of the engine's end entry
  endclass

  // LATE REGIONS
  // The multicast compares a lane time that passed two synchronizer stages and a
  // conversion register, and may have been held for a lane cycle before that. The late
  // flag is one more register, and a record taken in the last cycle before it rises is at
  // the port for a cycle before this monitor samples the lane time. That is five core
  // cycles and a lane cycle, 72.5 ns, so a record of a region that is not yet late has at
  // least SKIP_AHEAD + 1 - 7.25 lane cycles to spare, nine in whole cycles. A region is
  // late here from the first cycle with SKIP_AHEAD - TIME_LAG cycles or fewer to spare.
  localparam int SKIP_AHEAD = 15;
  localparam int TIME_LAG = 7;
  localparam int STAGE_ENTRIES = 5;  // output stage of a buffer half

  // A late region whose half holds one of its records is closed within CLOSE_LIMIT free
  // port cycles, which covers a record on its way from the RAM to the output stage (four
  // cycles) and a count entry that goes first.
  localparam int CLOSE_LIMIT = 5;

  // Next region after a close, in free port cycles from the closed end entry's first cycle
  // at the port to the next header's, count entries not included. In another half the
  // lane has already moved on when it writes the end entry, so only the end entry's own
  // cycle is spent. In the half of a closed region that has not yet dropped its end entry,
  // the wait starts at the later of the close and the engine's end entry and covers the
  // reads in flight (3), the move of the read pointer (1), the read of the end entry
  // through the address, RAM and data registers (3), the fill of the next header into the
  // output stage (2) and its take (1). A header written less than HEADER_SETTLE cycles
  // before the close is given the same bound from its write.
  localparam int OTHER_LIMIT = 1;
  localparam int SAME_LIMIT = 10;
  localparam int HEADER_SETTLE = 8;

  bit strict_accept = 1'b1;          // headers and end entries must not wait either
  bit drops_allowed = 1'b0;
  int dropped_total = 0, dropped_write = 0, truncated_regions = 0;
  int late_regions = 0, record_margin_min = 1 << 30;
  int late_headers = 0;              // regions late as their header reached the port
  int late_at [4] = '{default: 0};   // end entry in the engine, the RAM, the output stage, the port
  int close_wait_max = 0;
  int closes = 0, closes_open = 0;   // closes, and those before the engine wrote its end entry
  int count_entries = 0;
  int other_checked = 0, other_wait_max = 0;
  int same_checked = 0, same_wait_max = 0, fresh_checked = 0, fresh_wait_max = 0;
  int passed_open_end = 0;           // headers sent while a closed region's engine still sends
  int big_regions = 0, big_closed_open = 0;
  int cut_regions = 0;

  bit            port_held [NUM_LANES];
  region_write_t port_region [NUM_LANES];
  int            port_count [NUM_LANES];      // entries of the region presented so far
  int            port_records [NUM_LANES];
  bit            end_presented [NUM_LANES];
  longint        late_from [NUM_LANES];
  bit            late_exempt [NUM_LANES];     // end entry already within the output stage
  bit            late_on_header [NUM_LANES];
  int            close_wait [NUM_LANES];
  longint        header_taken [NUM_LANES];
  bit            region_started [NUM_LANES];  // low header entry taken at the port
  bit            cut_seen [NUM_LANES];        // lane reset since then
  longint        cut_from [NUM_LANES];

  // Closed regions waiting for their count entry, per half in close order.
  region_write_t count_due [NUM_LANES][2 * NUM_ENGINES][$];
  region_write_t last_closed [NUM_LANES][2 * NUM_ENGINES];
  bit            next_due [NUM_LANES];
  longint        closed_at [NUM_LANES];

  // Lane transmitter accounting, with the credit of closed regions.
  int credit [NUM_LANES];
  int credit_max = 0;
  int dropped_model [NUM_LANES];
  int dropped_expected [NUM_LANES];

  // Lane cycles from now to the deadline of the region on the lane, or a large number outside one.
  function automatic int margin_of(input int lane);
    if (monitor_state[lane] != EXPECT_BODY || current_seed[lane] < 0 ||
        current_seed[lane] >= seeds.size())
      return 1 << 20;
    return int'($signed(TIME_BITS'(seeds[current_seed[lane]].deadline - int'(lane_time))));
  endfunction

  // FREE PORT CYCLES
  // Entry k + 1 holds the free cycles, or the count entries taken, before and in cycle k.
  int free_history [NUM_LANES][$];
  int count_history [NUM_LANES][$];

  initial
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      free_history[lane] = '{0, 0};
      count_history[lane] = '{0, 0};
    end

  always @(negedge clk)
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (free_history[lane].size() != cycle + 1)
        fail($sformatf("lane %0d: port history out of step at %0d entries", lane,
                       free_history[lane].size()));
      free_history[lane].push_back(free_history[lane][$] +
                                   int'(!rst && (lane_ready[lane] || !lane_valid[lane])));
      count_history[lane].push_back(count_history[lane][$] +
                                    int'(!rst && lane_valid[lane] && lane_ready[lane] &&
                                         lane_entry[lane].kind == LQ_COUNT));
    end

  // Free cycles from first to last, count entries not included.
  function automatic int free_between(input int lane, input longint first, input longint last);
    return (free_history[lane][last + 1] - free_history[lane][first]) -
           (count_history[lane][last + 1] - count_history[lane][first]);
  endfunction

  // DISPATCH ORDER AND BUFFER WRITES
  // Each lane must take whole regions in dispatch order, and each half holds its regions
  // in the order its engine bank wrote them, so the source half of every region at the
  // lane port follows from the order pushes and the buffer writes.
  region_write_t half_regions [NUM_LANES][2 * NUM_ENGINES][$];
  int dispatched [NUM_LANES][$];     // 2 * engine + bank
  region_write_t half_writing [NUM_LANES][2 * NUM_ENGINES];

  // A record is dropped on write in the cycle after the engine's push.
  logic          write_dropped [NUM_ENGINES][NUM_LANES];
  region_write_t last_write [NUM_ENGINES][NUM_LANES];

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_drop_engine
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_drop_lane
      assign write_dropped[engine][lane] =
        dut.u_multicast.g_engine[engine].g_lane[lane].u_buffer.g_half[0].record_drop ||
        dut.u_multicast.g_engine[engine].g_lane[lane].u_buffer.g_half[1].record_drop;
    end
  end

  always @(posedge clk)
    if (!rst) begin
      if (dut.u_multicast.order_push)
        for (int lane = 0; lane < NUM_LANES; lane++)
          if (dut.u_multicast.order_mask[lane])
            dispatched[lane].push_back(2 * int'(dut.u_multicast.order_engine) +
                                       int'(dut.u_multicast.order_bank));

      for (int engine = 0; engine < NUM_ENGINES; engine++)
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          if (last_write[engine][lane] != null && write_dropped[engine][lane]) begin
            last_write[engine][lane].stored--;
            last_write[engine][lane].stored_records--;
            dropped_write++;
          end
          last_write[engine][lane] = null;
        end

      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        lane_entry_t entry;
        entry = dut.u_multicast.in_entry[engine];
        if (dut.u_multicast.in_valid[engine] && !dut.u_multicast.in_accept[engine]) begin
          if (entry.kind == LQ_SHORT || entry.kind == LQ_LONG)
            fail($sformatf("engine %0d: record refused by the multicast", engine));
          else if (strict_accept)
            fail($sformatf("engine %0d: %s refused by the multicast", engine, entry.kind.name()));
        end
        if (dut.u_multicast.in_valid[engine] && dut.u_multicast.in_accept[engine])
          for (int lane = 0; lane < NUM_LANES; lane++)
            if (dut.u_multicast.in_mask[engine][lane]) begin
              int half;
              half = 2 * engine + int'(dut.u_multicast.in_bank[engine]);
              if (entry.kind == LQ_HEADER_LO) begin
                region_write_t region;
                region = new;
                region.header_low = entry.data;
                region.half = half;
                region.written = 1;
                region.records = 0;
                region.stored = 1;
                region.stored_records = 0;
                region.end_written = 1'b0;
                region.header_cycle = cycle;
                half_regions[lane][half].push_back(region);
                half_writing[lane][half] = region;
              end else if (half_writing[lane][half] == null) begin
                fail($sformatf("engine %0d lane %0d: %s written outside a region", engine, lane,
                               entry.kind.name()));
              end else begin
                region_write_t region;
                region = half_writing[lane][half];
                region.written++;
                region.stored++;
                if (entry.kind == LQ_HEADER_HI)
                  region.parity = entry.data[31];
                if (entry.kind == LQ_SHORT || entry.kind == LQ_LONG) begin
                  region.records++;
                  region.stored_records++;
                  last_write[engine][lane] = region;
                end
                if (entry.kind == LQ_END) begin
                  region.end_written = 1'b1;
                  region.end_cycle = cycle;
                  region.end_count = int'(entry.data[15:8]);
                  if (region.end_count != engine_count_due[engine][half % 2])
                    fail($sformatf("engine %0d lane %0d: end entry counts %0d records, %0d passed the cut",
                                   engine, lane, entry.data[15:8], engine_count_due[engine][half % 2]));
                  half_writing[lane][half] = null;
                end
              end
            end
      end
    end

  function automatic int next_seed_of_event(input int lane, input int event_number);
    for (int index = next_region[lane]; index < seeds.size(); index++)
      if (seeds[index].mask[lane] && !region_done[lane].exists(index) &&
          seeds[index].event_number % 4096 == event_number)
        return index;
    return -1;
  endfunction

  // PORT EVENTS
  // A late region whose end entry is within an output stage of the port may still send
  // the records ahead of it, because the lane takes a stage that holds the end entry as
  // usual.
  function automatic void mark_late(input int lane);
    region_write_t region;
    int place, remaining;
    region = port_region[lane];
    late_from[lane] = cycle;
    close_wait[lane] = 0;
    late_regions++;
    remaining = region == null ? 0 : region.stored - port_count[lane];
    if (region != null && !region.end_written)
      place = 0;
    else if (remaining > STAGE_ENTRIES)
      place = 1;
    else if (remaining > 0)
      place = 2;
    else
      place = 3;
    late_at[place]++;
    late_exempt[lane] = place >= 2;
    late_on_header[lane] = cycle <= header_taken[lane] + 1;
    late_headers += late_on_header[lane];
  endfunction

  // The wait of the first region after a close, by the bounds above.
  function automatic void check_next(input int lane);
    region_write_t region, blocker;
    longint start;
    int limit, waited;
    string where;
    bit same;
    region = port_region[lane];
    blocker = last_closed[lane][region.half];
    if (blocker != null && (blocker.count_cycle < 0 || blocker.count_cycle >= closed_at[lane])) begin
      if (blocker.end_cycle < 0)
        fail($sformatf("lane %0d: region at the port ahead of the end entry of a closed region in its half",
                       lane));
      start = closed_at[lane];
      if (blocker.end_cycle > start)
        start = blocker.end_cycle;
      if (region.header_cycle > start)
        start = region.header_cycle;
      limit = SAME_LIMIT;
      where = "the half of a closed region";
      same = 1'b1;
      same_checked++;
    end else if (region.header_cycle <= closed_at[lane] - HEADER_SETTLE) begin
      start = closed_at[lane];
      limit = OTHER_LIMIT;
      where = "another half";
      same = 1'b0;
      other_checked++;
    end else begin
      start = region.header_cycle > closed_at[lane] ? region.header_cycle : closed_at[lane];
      limit = SAME_LIMIT;
      where = "another half, header written just before the close";
      same = 1'b0;
      fresh_checked++;
    end
    waited = free_between(lane, start, cycle - 1);
    if (limit == OTHER_LIMIT && waited > other_wait_max)
      other_wait_max = waited;
    if (same && waited > same_wait_max)
      same_wait_max = waited;
    if (!same && limit == SAME_LIMIT && waited > fresh_wait_max)
      fresh_wait_max = waited;
    if (waited > limit)
      fail_late($sformatf("lane %0d: next region in %s waited %0d free cycles after a close, limit %0d",
                          lane, where, waited, limit));
  endfunction

  function automatic void header_presented(input int lane, input lane_entry_t entry);
    region_write_t region;
    port_region[lane] = null;
    if (dispatched[lane].size() == 0) begin
      fail($sformatf("lane %0d: region at the port that was never dispatched", lane));
    end else begin
      int half;
      half = dispatched[lane].pop_front();
      if (half_regions[lane][half].size() == 0)
        fail($sformatf("lane %0d: region at the port before engine %0d bank %0d wrote it",
                       lane, half / 2, half % 2));
      else
        port_region[lane] = half_regions[lane][half].pop_front();
      if (port_region[lane] != null && port_region[lane].header_low !== entry.data)
        fail($sformatf("lane %0d: header %h out of dispatch order, expected %h from engine %0d bank %0d",
                       lane, entry.data, port_region[lane].header_low, half / 2, half % 2));
    end
    region = port_region[lane];
    if (region != null) begin
      bit passing;
      if (next_due[lane])
        check_next(lane);
      passing = 1'b0;
      for (int half = 0; half < 2 * NUM_ENGINES; half++)
        if (half != region.half)
          foreach (count_due[lane][half][k])
            passing |= count_due[lane][half][k].end_cycle < 0;
      passed_open_end += passing;
    end
    next_due[lane] = 1'b0;
    clear_port_region(lane);
  endfunction

  function automatic void clear_port_region(input int lane);
    port_count[lane] = 0;
    port_records[lane] = 0;
    end_presented[lane] = 1'b0;
    late_from[lane] = -1;
    late_exempt[lane] = 1'b0;
    close_wait[lane] = 0;
    cut_seen[lane] = 1'b0;
  endfunction

  function automatic void record_presented(input int lane);
    if (monitor_state[lane] == EXPECT_BODY && current_seed[lane] >= 0) begin
      int margin;
      string where;
      margin = margin_of(lane);
      if (margin <= SKIP_AHEAD - TIME_LAG) begin
        if (late_from[lane] < 0)
          mark_late(lane);
        where = "";
        if (late_on_header[lane])
          where = ", late at its header";
        if (!late_exempt[lane])
          fail_late($sformatf("lane %0d: late region of seed %0d sends a record at lane time %h, deadline %h%s",
                              lane, current_seed[lane], lane_time,
                              16'(seeds[current_seed[lane]].deadline), where));
      end else if (cut_seen[lane] && cycle >= cut_from[lane] + 2) begin
        if (!late_exempt[lane])
          fail_late($sformatf("lane %0d: cut region of seed %0d sends a record %0d cycles after the lane reset",
                              lane, current_seed[lane], cycle - cut_from[lane]));
      end else if (margin < record_margin_min) begin
        record_margin_min = margin;
      end
    end
    port_records[lane]++;
  endfunction

  // A close must find the region late and a record of it in its half.
  function automatic void close_presented(input int lane);
    region_write_t region;
    int margin;
    region = port_region[lane];
    margin = margin_of(lane);
    closes++;
    if (margin > SKIP_AHEAD && !cut_seen[lane])
      fail_late($sformatf("lane %0d: region of seed %0d closed %0d lane cycles before its deadline",
                          lane, current_seed[lane], margin));
    if (region != null) begin
      if (region.stored_records <= port_records[lane])
        fail_late($sformatf("lane %0d: region of seed %0d closed with none of its records in its half",
                            lane, current_seed[lane]));
      closes_open += !region.end_written;
    end
    next_due[lane] = 1'b1;
    closed_at[lane] = cycle;
  endfunction

  function automatic void count_taken(input int lane, input lane_entry_t entry);
    int value, found, used;
    value = int'(entry.data[15:8]);
    count_entries++;
    if (entry.data[47:16] != 0 || entry.data[7:0] != 0)
      fail($sformatf("lane %0d: count entry %h has stray bits", lane, entry.data));
    found = -1;
    for (int half = 0; half < 2 * NUM_ENGINES && found < 0; half++)
      if (count_due[lane][half].size() > 0 && count_due[lane][half][0].expected_count == value)
        found = half;
    if (found < 0) begin
      fail($sformatf("lane %0d: count entry of %0d records matches no closed region waiting for one",
                     lane, value));
    end else begin
      region_write_t region;
      region = count_due[lane][found].pop_front();
      region.count_cycle = cycle;
      if (region.end_count != value)
        fail($sformatf("lane %0d: count entry of %0d records for seed %0d, whose end entry counts %0d",
                       lane, value, region.seed_index, region.end_count));
    end
    used = value < credit[lane] ? value : credit[lane];
    dropped_model[lane] += value - used;
    credit[lane] -= used;
  endfunction

  // PORT MONITOR
  always @(posedge clk)
    if (!rst)
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        bit port_free;
        port_free = lane_ready[lane] || !lane_valid[lane];

        // first cycle of an entry at the port
        if (lane_valid[lane] && !port_held[lane]) begin
          lane_entry_t entry;
          entry = lane_entry[lane];
          if (entry.kind == LQ_HEADER_LO)
            header_presented(lane, entry);
          if (entry.kind == LQ_SHORT || entry.kind == LQ_LONG)
            record_presented(lane);
          if (entry.kind == LQ_END) begin
            end_presented[lane] = 1'b1;
            if (entry.data[2])
              close_presented(lane);
            if (late_from[lane] >= 0 && close_wait[lane] > close_wait_max)
              close_wait_max = close_wait[lane];
          end
          if (entry.kind != LQ_COUNT)
            port_count[lane]++;
        end
        port_held[lane] = lane_valid[lane] && !lane_ready[lane];

        // late point of the region on the port, or its cut, and its close
        if (monitor_state[lane] == EXPECT_BODY && current_seed[lane] >= 0 &&
            late_from[lane] < 0 && !end_presented[lane] &&
            margin_of(lane) <= SKIP_AHEAD - TIME_LAG)
          mark_late(lane);
        if (lane_reset[lane] && region_started[lane] && !end_presented[lane] && !cut_seen[lane]) begin
          cut_seen[lane] = 1'b1;
          cut_from[lane] = cycle;
          cut_regions++;
          if (late_from[lane] < 0)
            mark_late(lane);
        end
        if (late_from[lane] >= 0 && !end_presented[lane] && !late_exempt[lane] && port_free &&
            port_region[lane] != null && port_region[lane].stored_records > port_records[lane]) begin
          close_wait[lane]++;
          if (close_wait[lane] == CLOSE_LIMIT + 1)
            fail_late($sformatf("lane %0d: region of seed %0d still open %0d free cycles after its late point",
                                lane, current_seed[lane], CLOSE_LIMIT + 1));
        end

        if (lane_valid[lane] && lane_ready[lane]) begin
          lane_entry_t entry;
          entry = lane_entry[lane];
          if (entry.kind == LQ_COUNT) begin
            count_taken(lane, entry);
          end else case (monitor_state[lane])
            EXPECT_LOW: begin
              if (entry.kind != LQ_HEADER_LO)
                fail($sformatf("lane %0d: %s where a region header was due", lane,
                               entry.kind.name()));
              header_low[lane] = entry.data;
              region_started[lane] = 1'b1;
              monitor_state[lane] = EXPECT_HIGH;
            end
            EXPECT_HIGH: begin
              int index;
              logic [79:0] header;
              if (entry.kind != LQ_HEADER_HI)
                fail($sformatf("lane %0d: %s after the header's low part", lane,
                               entry.kind.name()));
              header = {3'b110, entry.data[28:0], header_low[lane]};
              header_taken[lane] = cycle;
              index = next_seed_of_event(lane, int'(header[76:65]));
              current_seed[lane] = index;
              if (index < 0) begin
                fail($sformatf("lane %0d: region %h was not expected", lane, header));
              end else begin
                seed_info_t s;
                bit clipped;
                s = seeds[index];
                clipped = 1'b0;
                for (int layer = 0; layer < NUM_LAYERS; layer++)
                  clipped |= s.clipped[layer];
                clipped &= !s.expect_expired;
                if (header !== header_of(s, s.expect_expired))
                  fail($sformatf("lane %0d: header %h, expected %h (seed %0d, event %0d)",
                                 lane, header, header_of(s, s.expect_expired), index,
                                 s.event_number));
                if (entry.data[47:32] !== 16'(s.deadline))
                  fail($sformatf("lane %0d: deadline %h, expected %h", lane, entry.data[47:32],
                                 16'(s.deadline)));
                if (entry.data[30:29] !== {clipped, !s.expect_expired && s.lost != 0})
                  fail($sformatf("lane %0d: seed %0d high header flags %b", lane, index,
                                 entry.data[30:29]));
                if (port_region[lane] != null && entry.data[31] !== port_region[lane].parity)
                  fail($sformatf("lane %0d: seed %0d parity %b, written as %b", lane, index,
                                 entry.data[31], port_region[lane].parity));
                if ($countones(s.mask) > 1)
                  multi_lane_regions++;
                if (next_seed_for(lane, next_region[lane]) != index)
                  regions_overtaking++;
                region_done[lane][index] = 1'b1;
                while (next_region[lane] < seeds.size() &&
                       (!seeds[next_region[lane]].mask[lane] ||
                        region_done[lane].exists(next_region[lane])))
                  next_region[lane]++;
              end
              for (int layer = 0; layer < NUM_LAYERS; layer++)
                got_count[lane][layer] = 0;
              monitor_state[lane] = EXPECT_BODY;
            end
            default: begin
              if (entry.kind == LQ_SHORT || entry.kind == LQ_LONG) begin
                longint record;
                int layer;
                if (entry.kind == LQ_LONG) begin
                  record = (longint'(1) << 48) | longint'(entry.data);
                  layer = int'(entry.data[45:43]);
                  if (entry.data[47:46] != 2'b10)
                    fail($sformatf("lane %0d: long record %h without its code", lane,
                                   entry.data));
                  long_records_seen++;
                end else begin
                  record = longint'(entry.data[31:0]);
                  layer = int'(entry.data[29:27]);
                  if (entry.data[31:30] != 2'b01 || entry.data[47:32] != 0)
                    fail($sformatf("lane %0d: short record %h malformed", lane, entry.data));
                end
                if (layer < NUM_LAYERS && got_count[lane][layer] < MAX_BINS_PER_LAYER * NUM_SLOTS) begin
                  got_records[lane][layer][got_count[lane][layer]] = record;
                  got_count[lane][layer]++;
                end else
                  fail($sformatf("lane %0d: record of layer %0d", lane, layer));
                records_seen++;
              end else if (entry.kind == LQ_END) begin
                int index;
                index = current_seed[lane];
                if (index >= 0) begin
                  seed_info_t s;
                  region_write_t region;
                  bit clipped, closed;
                  int total, taken, missing;
                  s = seeds[index];
                  region = port_region[lane];
                  closed = entry.data[2];
                  clipped = 1'b0;
                  total = 0;
                  taken = 0;
                  for (int layer = 0; layer < NUM_LAYERS; layer++) begin
                    clipped |= s.clipped[layer];
                    taken += got_count[lane][layer];
                    if (s.expect_expired) begin
                      if (got_count[lane][layer] != 0)
                        fail($sformatf("lane %0d: expired region with records", lane));
                    end else begin
                      total += s.record_count[layer];
                      if (!leading_records(lane, layer, s))
                        fail($sformatf("lane %0d: seed %0d (event %0d) layer %0d: %0d records are not the first of the %0d expected",
                                       lane, index, s.event_number, layer, got_count[lane][layer],
                                       s.record_count[layer]));
                    end
                  end
                  missing = total - taken;
                  if (region != null) begin
                    region.seed_index = index;
                    region.expected_count = total;
                  end

                  // Drop counts, and the lane transmitter's view of them
                  if (closed) begin
                    if (entry.data[15:8] != 0)
                      fail($sformatf("lane %0d: seed %0d closed end entry counts %0d records",
                                     lane, index, entry.data[15:8]));
                    if (missing <= 0)
                      fail($sformatf("lane %0d: seed %0d closed after all %0d of its records",
                                     lane, index, total));
                    credit[lane] += taken;
                    if (credit[lane] > credit_max)
                      credit_max = credit[lane];
                    if (credit[lane] > 1023)
                      fail($sformatf("lane %0d: credit of closed regions %0d over ten bits", lane,
                                     credit[lane]));
                    if (region != null) begin
                      count_due[lane][region.half].push_back(region);
                      last_closed[lane][region.half] = region;
                      if (total >= 150) begin
                        big_regions++;
                        big_closed_open += !region.end_written;
                      end
                    end
                  end else begin
                    if (int'(entry.data[15:8]) != (total > 255 ? 255 : total))
                      fail($sformatf("lane %0d: seed %0d end entry counts %0d records, %0d expected",
                                     lane, index, entry.data[15:8], total));
                    dropped_model[lane] += int'(entry.data[15:8]) - taken;
                    big_regions += total >= 150;
                  end
                  dropped_expected[lane] += missing;
                  dropped_total += missing;
                  truncated_regions += missing != 0;
                  if (missing != 0 && !drops_allowed)
                    fail($sformatf("lane %0d: seed %0d lost %0d records with no late region and no stalled lane",
                                   lane, index, missing));
                  clipped &= !s.expect_expired;
                  if (entry.data[1] !== clipped)
                    fail($sformatf("lane %0d: seed %0d clipped flag %b, expected %b", lane,
                                   index, entry.data[1], clipped));
                  if (entry.data[0] !== (!s.expect_expired && s.lost != 0))
                    fail($sformatf("lane %0d: seed %0d incomplete flag %b", lane, index,
                                   entry.data[0]));
                  if (entry.data[47:16] != 0 || entry.data[7:3] != 0)
                    fail($sformatf("lane %0d: end entry %h has stray bits", lane, entry.data));
                end
                regions_seen[lane]++;
                region_started[lane] = 1'b0;
                monitor_state[lane] = EXPECT_LOW;
              end else begin
                fail($sformatf("lane %0d: %s inside a region", lane, entry.kind.name()));
              end
            end
          endcase
        end
      end
  // WINDOW CHECK
  // Every window leaving the generator is compared with the reference, so a window fault
  // is reported at its seed rather than as a missing region.

  always @(posedge clk)
    if (!rst && dut.window_valid && dut.window_ready && !dut.window_is_marker) begin
      if (windows_seen >= seeds.size()) begin
        fail("window generator produced a window for no seed");
      end else begin
        seed_info_t s;
        s = seeds[windows_seen];
        if (dut.window_mask !== s.mask)
          fail($sformatf("seed %0d: lane mask %b, expected %b", windows_seen, dut.window_mask,
                         s.mask));
        for (int layer = 0; layer < NUM_LAYERS; layer++) begin
          if (int'(dut.window_bins[layer]) != s.bin_count[layer] ||
              dut.window_clipped[layer] !== s.clipped[layer])
            fail($sformatf("seed %0d layer %0d: %0d bins clipped %b, expected %0d clipped %b",
                           windows_seen, layer, dut.window_bins[layer],
                           dut.window_clipped[layer], s.bin_count[layer],
                           s.clipped[layer]));
          else if (s.bin_count[layer] > 0 &&
                   int'(dut.window_start[layer]) != s.bin_list[layer][0])
            fail($sformatf("seed %0d layer %0d: first bin %0d, expected %0d", windows_seen,
                           layer, dut.window_start[layer], s.bin_list[layer][0]));
        end
      end
      windows_seen++;
    end

  // COUNTERS AND COVERAGE
  int got_expired = 0, got_no_lane = 0;
  int got_clipped [NUM_LAYERS];
  int both_busy_cycles = 0, engine_stall_cycles = 0, waiting_ahead_cycles = 0;
  int waiting_release_cycles = 0, queue_full_cycles = 0, queue_full_closed_cycles = 0;
  int order_full_cycles = 0;
  int full_streak = 0;

  always @(posedge clk)
    if (!rst) begin
      got_expired += int'(cnt_expired);
      got_no_lane += int'(cnt_no_lane);
      for (int layer = 0; layer < NUM_LAYERS; layer++)
        got_clipped[layer] += int'(cnt_clipped[layer]);
      if (dut.engine_ready == '0)
        both_busy_cycles++;
      if ((dut.engine_valid[0] && !dut.engine_accept[0]) ||
          (dut.engine_valid[1] && !dut.engine_accept[1]))
        engine_stall_cycles++;
      for (int entry = 0; entry < dut.POOL; entry++)
        if (dut.pool_valid[entry] && dut.waiting[entry] && !dut.status_read[entry] &&
            !dut.status_expire[entry]) begin
          int column;
          column = int'(dut.pool_event[entry]) % NUM_COLUMNS;
          if (col_live[column] && col_event[column] == dut.pool_event[entry])
            pool_release_wait[entry]++;
          else
            pool_open_wait[entry]++;
        end
      if (!seed_ready)
        queue_full_cycles++;
      if (!dut.order_room)
        order_full_cycles++;
      if (!seed_ready && col_live == '0) begin
        full_streak++;
        if (full_streak > queue_full_closed_cycles)
          queue_full_closed_cycles = full_streak;
      end else begin
        full_streak = 0;
      end
    end

  int pool_release_wait [8];
  int pool_open_wait [8];

  // LANE BUFFER LEVELS
  // A half of a lane buffer holds 256 entries in its block RAM. A level above that means
  // that an engine wrote past its room.
  int buffer_level_max = 0;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_level_engine
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_level_lane
      always @(posedge clk)
        if (!rst)
          for (int half = 0; half < 2; half++) begin
            int level;
            level = int'(9'(dut.u_multicast.g_engine[engine].g_lane[lane].u_buffer.wr_ptr[half] -
                            dut.u_multicast.g_engine[engine].g_lane[lane].u_buffer.rd_ptr[half]));
            if (level > 256)
              fail($sformatf("engine %0d lane %0d half %0d: buffer level %0d", engine, lane,
                             half, level));
            if (level > buffer_level_max)
              buffer_level_max = level;
          end
    end
  end

  // LATENCY
  // Core cycles of each step of a seed, least and most over the test: queue entry to the
  // end of the window generator, pool entry to dispatch, ready in the pool to dispatch, dispatch to the header at the engine's output,
  // engine output to the lane port, and the engine period from a dispatch until the engine
  // can take the next seed. Regions are timed from their dispatch to their end entry.
  longint queue_times [$];
  longint dispatch_times [NUM_ENGINES][2][$];
  longint ready_since [8];
  longint engine_loaded [NUM_ENGINES] = '{default: -1};
  longint push_times [NUM_LANES][4][$];
  int window_min = 1 << 30, window_max = 0, pick_min = 1 << 30, header_min = 1 << 30;
  int header_max = 0, router_min = 1 << 30, period_max = 0, end_max = 0, pool_min = 1 << 30;
  longint pooled_at [8];

  always @(posedge clk)
    if (rst) begin
      queue_times.delete();
      for (int entry = 0; entry < 8; entry++)
        ready_since[entry] = -1;
    end else begin
      if (seed_valid && seed_ready && !seed_is_marker)
        queue_times.push_back(cycle);
      if (dut.window_valid && dut.window_ready && !dut.window_is_marker &&
          queue_times.size() > 0) begin
        int steps;
        steps = int'(cycle - queue_times.pop_front());
        window_min = steps < window_min ? steps : window_min;
        window_max = steps > window_max ? steps : window_max;
      end
      if (dut.pool_write)
        pooled_at[dut.pool_free_index] = cycle;
      for (int entry = 0; entry < 8; entry++) begin
        if (!dut.pool_valid[entry])
          ready_since[entry] = -1;
        else if (ready_since[entry] < 0 && dut.status_read[entry] && !dut.dispatch)
          ready_since[entry] = cycle;
      end
      if (dut.dispatch && !dut.pick_expired) begin
        int engine;
        engine = int'(dut.dispatch_engine);
        if (ready_since[dut.pick_index] >= 0 &&
            int'(cycle - ready_since[dut.pick_index]) < pick_min &&
            dut.engine_free == 2'b11)
          pick_min = int'(cycle - ready_since[dut.pick_index]);
        if (int'(cycle - pooled_at[dut.pick_index]) < pool_min)
          pool_min = int'(cycle - pooled_at[dut.pick_index]);
        dispatch_times[engine][dut.engine_next_bank[engine]].push_back(cycle);
        engine_loaded[engine] = cycle;
      end
      for (int engine = 0; engine < NUM_ENGINES; engine++)
        if (engine_loaded[engine] >= 0 && cycle > engine_loaded[engine] + 1 &&
            dut.engine_free[engine]) begin
          if (int'(cycle - engine_loaded[engine]) > period_max)
            period_max = int'(cycle - engine_loaded[engine]);
          engine_loaded[engine] = -1;
        end
      for (int engine = 0; engine < NUM_ENGINES; engine++)
        if (dut.engine_valid[engine] && dut.engine_accept[engine]) begin
          int bank;
          bank = int'(dut.engine_bank[engine]);
          if (dut.engine_entry[engine].kind == LQ_HEADER_LO && dispatch_times[engine][bank].size() > 0) begin
            int steps;
            steps = int'(cycle - dispatch_times[engine][bank][0]);
            header_min = steps < header_min ? steps : header_min;
            header_max = steps > header_max ? steps : header_max;
          end
          if (dut.engine_entry[engine].kind == LQ_HEADER_LO)
            for (int lane = 0; lane < NUM_LANES; lane++)
              if (dut.engine_mask[engine][lane])
                push_times[lane][2 * engine + bank].push_back(cycle);
          if (dut.engine_entry[engine].kind == LQ_END && dispatch_times[engine][bank].size() > 0) begin
            int steps;
            steps = int'(cycle - dispatch_times[engine][bank].pop_front());
            end_max = steps > end_max ? steps : end_max;
          end
        end
    end

  // A header is timed from its push by the engine to its first cycle at the lane port.
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_router_time
    bit timed = 1'b0;

    always @(posedge clk)
      if (!rst) begin
        if (lane_valid[lane] && lane_entry[lane].kind == LQ_HEADER_LO && !timed) begin
          int source;
          longint pushed;
          timed = 1'b1;
          source = int'(source_of_take);
          if (push_times[lane][source].size() > 0) begin
            pushed = push_times[lane][source].pop_front();
            if (int'(cycle - pushed) < router_min)
              router_min = int'(cycle - pushed);
          end
        end
        if (lane_valid[lane] && lane_ready[lane])
          timed = 1'b0;
      end

    logic [1:0] source_of_take, current_before;

    always @(posedge clk)
      current_before <= dut.u_multicast.g_lane[lane].current;
    assign source_of_take = current_before;
  end

  initial
    for (int entry = 0; entry < 8; entry++) begin
      pool_release_wait[entry] = 0;
      pool_open_wait[entry] = 0;
    end

  // A region keeps the records ahead of its first dropped one, and each layer's records come
  // in a fixed order, so the records sent of a layer lead its reference list.
  function automatic bit leading_records(input int lane, input int layer, input seed_info_t s);
    if (got_count[lane][layer] > s.record_count[layer])
      return 1'b0;
    for (int k = 0; k < got_count[lane][layer]; k++)
      if (got_records[lane][layer][k] != s.records[layer][k])
        return 1'b0;
    return 1'b1;
  endfunction

  // TEST SEQUENCE
  task automatic require(input bit condition, input string message);
    if (!condition)
      fail({"coverage: ", message});
  endtask

  initial begin
    longint give_up;
    bit all_done;

    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "random": begin
        random_state = 32'h0BAD_5EED;
      end
      "expiry": begin
        random_state = 32'h0000_E4E4;
        late_every = 3;
        slots = 36;
      end
      "layer_wait": begin
        random_state = 32'h0000_1A1A;
        release_max = 150;
        filing_gap = 2;
        filing_delay = 40;
        slot_cycles = 160;
      end
      "busy_order": begin
        random_state = 32'h0000_B0B0;
        seeds_per_slot_max = 4;
        slot_cycles = 40;
        test_win_phi = 4000;
        test_win_z = 700;
        lane_ready_percent = 35;
        stall_lane = 1;
        stall_from = 1000;
        stall_to = 40000;
        slots = 80;
        phi_low = 32'h17000;
        phi_high = 32'h24000;
      end
      "order_full": begin
        random_state = 32'h0000_0F0F;
        seeds_per_slot_max = 4;
        slot_cycles = 40;
        test_win_phi = 200;
        test_win_z = 100;
        lane_ready_percent = 100;
        stall_lane = 1;
        stall_from = 1000;
        stall_to = 30000;
        slots = 120;
        phi_low = 32'h17000;
        phi_high = 32'h24000;
      end
      "skip_engine": begin
        random_state = 32'h0000_5E1E;
        seeds_per_slot_max = 4;
        slot_cycles = 80;
        test_win_phi = 4000;
        test_win_z = 900;
        lane_ready_percent = 100;
        deadline_min = 30;
        deadline_max = 200;
        slots = 40;
      end
      "skip_buffer": begin
        random_state = 32'h0000_5EB0;
        seeds_per_slot_max = 4;
        slot_cycles = 80;
        test_win_phi = 4000;
        test_win_z = 900;
        lane_ready_percent = 30;
        deadline_min = 100;
        deadline_max = 300;
        slots = 80;
      end
      // drop_late takes the traffic of late_big with earlier deadlines
      "late_big", "drop_late": begin
        random_state = 32'h0000_B16E;
        big_every = 2;
        sparse_words = 1'b1;
        seeds_per_slot_min = 2;
        seeds_per_slot_max = 3;
        delay_min = 1;
        release_max = 8;
        slot_cycles = 160;
        test_win_phi = 4000;
        test_win_z = 900;
        test_cut = 4095;
        gap_seeds = 0;
        phi_low = 32'h19800;
        phi_high = 32'h22E00;
        lane_ready_percent = 100;
        big_deadline_min = 80;
        big_deadline_max = 160;
        deadline_min = 400;
        deadline_max = 800;
        slots = 60;
        if (test_name == "drop_late") begin
          random_state = 32'h0000_D1A7;
          big_deadline_min = 60;
          big_deadline_max = 260;
          deadline_min = 0;
          deadline_max = 200;
        end
      end
      "lane_cut": begin
        random_state = 32'h0000_C07C;
        seeds_per_slot_max = 4;
        slot_cycles = 80;
        test_win_phi = 4000;
        test_win_z = 900;
        seeds_per_slot_min = 2;
        deadline_min = 6000;
        deadline_max = 8000;
        reset_every = 50;
        slots = 60;
      end
      "drop_closed": begin
        random_state = 32'h0000_D1C1;
        seeds_per_slot_max = 4;
        slot_cycles = 80;
        gap_seeds = 0;
        pair_seeds = 30;
        phi_low = 32'h19800;
        phi_high = 32'h22800;
        lane_ready_percent = 100;
        stall_lane = 1;
        stall_from = 1000;
        stall_to = 12000;
        big_every = 3;
        big_deadline_min = 20000;
        big_deadline_max = 30000;
        reset_every = 150;
        reset_lane = 1;
        slots = 80;
      end
      "drop_parity": begin
        random_state = 32'h0000_D1BA;
        seeds_per_slot_min = 3;
        seeds_per_slot_max = 4;
        slot_cycles = 40;
        test_win_phi = 1200;
        test_win_z = 150;
        test_cut = 4095;
        gap_seeds = 0;
        phi_low = 32'h19800;
        phi_high = 32'h22800;
        lane_ready_percent = 100;
        stall_lane = 1;
        stall_from = 800;
        stall_to = 14000;
        slots = 120;
      end
      "lane_mask": begin
        random_state = 32'h0000_3A5C;
        gap_seeds = 25;
        slots = 40;
      end
      "clip": begin
        random_state = 32'h0000_C11F;
        test_win_phi = 4095;
        test_win_z = 1400;
        edge_seeds = 60;
        slots = 40;
      end
      "cut_edge": begin
        random_state = 32'h0000_ED6E;
        edge_cut = 1'b1;
        gap_seeds = 0;
        slots = 40;
      end
      "slot_rule": begin
        random_state = 32'h0000_5107;
        end_of_window = 1'b1;
        seeds_per_slot_max = 4;
        slot_cycles = 50;
        filing_gap = 0;
        release_max = 8;
        test_win_phi = 4000;
        test_win_z = 900;
        slots = 50;
      end
      "latency": begin
        random_state = 32'h0000_1A7E;
        seeds_per_slot_max = 2;
        slot_cycles = 160;
        delay_min = 1;
        release_max = 8;
        lane_ready_percent = 100;
        test_win_phi = 4000;
        test_win_z = 900;
        slots = 40;
      end
      "no_open": begin
        random_state = 32'h0000_0DE1;
        seeds_per_slot_min = 5;
        seeds_per_slot_max = 5;
        open_from = first_event + 24;
        slots = 40;
      end
      default: begin
        $display("FAIL %s: unknown test", test_name);
        $finish;
      end
    endcase

    // The late-region cases run the lane time across its wrap.
    if (deadline_max > 0) begin
      lane_time = 16'hF800;
      lane_time_gray = 16'hF800 ^ 16'h7C00;
      lane_time_running = 1'b1;
      drops_allowed = 1'b1;
    end
    if (stall_lane >= 0)
      drops_allowed = 1'b1;

    configure();
    for (int column = 0; column < NUM_COLUMNS; column++) begin
      int held;
      held = first_event - NUM_COLUMNS + ((column - first_event) % NUM_COLUMNS + NUM_COLUMNS) %
             NUM_COLUMNS;
      col_event[column] = 12'(held);
      col_layer_ready[column] = '0;
      col_lost[column] = '0;
    end
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      next_region[lane] = 0;
      regions_seen[lane] = 0;
      monitor_state[lane] = EXPECT_LOW;
      port_held[lane] = 1'b0;
      port_region[lane] = null;
      clear_port_region(lane);
      region_started[lane] = 1'b0;
      next_due[lane] = 1'b0;
      credit[lane] = 0;
      dropped_model[lane] = 0;
      dropped_expected[lane] = 0;
    end
    for (int layer = 0; layer < NUM_LAYERS; layer++) begin
      expected_clipped[layer] = 0;
      got_clipped[layer] = 0;
    end

    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);

    fork
      router();
      driver();
      lane_resets();
    join_none

    // wait for the driver, then for every expected region on every lane
    give_up = cycle + 400000;
    while (!driver_done && cycle < give_up)
      @(posedge clk);
    if (!driver_done)
      fail("seed driver did not finish, the stream stalled");
    give_up = cycle + 60000;
    do begin
      @(posedge clk);
      all_done = 1'b1;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (next_seed_for(lane, next_region[lane]) >= 0 || monitor_state[lane] != EXPECT_LOW)
          all_done = 1'b0;
        for (int half = 0; half < 2 * NUM_ENGINES; half++)
          if (count_due[lane][half].size() > 0)
            all_done = 1'b0;
      end
    end while (!all_done && cycle < give_up);
    if (!all_done)
      for (int lane = 0; lane < NUM_LANES; lane++)
        if (next_seed_for(lane, next_region[lane]) >= 0)
          fail($sformatf("lane %0d: region of seed %0d never arrived", lane,
                         next_seed_for(lane, next_region[lane])));
    repeat (50) @(posedge clk);
    router_stop = 1'b1;
    foreach (pool_release_wait[entry]) begin
      waiting_release_cycles += pool_release_wait[entry];
      waiting_ahead_cycles += pool_open_wait[entry];
    end

    // counters
    if (got_expired != expected_expired)
      fail($sformatf("cnt_expired %0d, expected %0d", got_expired, expected_expired));
    if (got_no_lane != expected_no_lane)
      fail($sformatf("cnt_no_lane %0d, expected %0d", got_no_lane, expected_no_lane));
    for (int layer = 0; layer < NUM_LAYERS; layer++)
      if (got_clipped[layer] != expected_clipped[layer])
        fail($sformatf("cnt_clipped[%0d] %0d, expected %0d", layer, got_clipped[layer],
                       expected_clipped[layer]));
    if (column_reading != '0)
      fail($sformatf("column_reading %b after the last region", column_reading));

    // count entries and the lane transmitter's sums
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      for (int half = 0; half < 2 * NUM_ENGINES; half++)
        foreach (count_due[lane][half][k])
          fail($sformatf("lane %0d: closed region of seed %0d never got its count entry", lane,
                         count_due[lane][half][k].seed_index));
      if (credit[lane] != 0)
        fail($sformatf("lane %0d: credit of %0d records left after the last count entry", lane,
                       credit[lane]));
      if (dropped_model[lane] != dropped_expected[lane])
        fail($sformatf("lane %0d: the lane transmitter would count %0d dropped records, %0d missing",
                       lane, dropped_model[lane], dropped_expected[lane]));
    end

    // what each test must have exercised
    require(records_seen > 100, "fewer than 100 records");
    require(long_records_seen > 0, "no long record");
    require(records_seen > long_records_seen, "no short record");
    case (test_name)
      "expiry": begin
        require(expected_expired > 0, "no expired region");
        require(late_while_held > 0, "no late seed while its event was held");
      end
      "layer_wait": begin
        require(waiting_release_cycles > 0, "no seed waited for a layer release");
        require(waiting_ahead_cycles > 0, "no seed waited for its event to be filed");
        require(regions_overtaking > 0, "no region passed an older one");
      end
      "busy_order": begin
        require(both_busy_cycles > 1000, "both engines were rarely busy together");
        require(buffer_level_max >= 152, "no buffer half reached the record limit");
        require(queue_full_cycles > 0, "the seed queue never filled");
        require(dropped_write > 0, "no record dropped at the record limit");
      end
      "order_full": begin
        require(order_full_cycles > 0, "the region order never filled");
        require(dropped_write > 0, "no record dropped at the record limit");
      end
      "skip_engine": begin
        require(late_regions > 20, "fewer than 20 late regions");
        require(late_at[0] > 5, "fewer than 5 regions late while their engine was still sending");
        require(closes_open > 5, "fewer than 5 closes before the engine's end entry");
        require(count_entries > 10, "fewer than 10 count entries");
        require(other_checked > 5, "fewer than 5 next regions in another half timed");
        require(same_checked > 0, "no next region in the half of a closed region timed");
        require(dropped_total > 100, "fewer than 100 records dropped");
      end
      "skip_buffer": begin
        require(late_regions > 20, "fewer than 20 late regions");
        require(late_at[1] > 5, "fewer than 5 regions late with their end entry in the RAM");
        require(late_at[2] > 0, "no region late with its end entry in the output stage");
        require(closes - closes_open > 5, "fewer than 5 closes with the end entry in the RAM");
        require(count_entries > 10, "fewer than 10 count entries");
        require(same_checked > 5, "fewer than 5 next regions in the half of a closed region timed");
        require(dropped_total > 100, "fewer than 100 records dropped");
      end
      "late_big": begin
        require(big_regions >= 15, "fewer than 15 regions of 150 records or more");
        require(big_closed_open >= 10, "fewer than 10 large regions closed while their engine sent");
        require(passed_open_end >= 10, "fewer than 10 regions sent ahead of a closed region's end entry");
        require(other_checked + fresh_checked >= 10, "fewer than 10 next regions in another half timed");
        require(count_entries >= 10, "fewer than 10 count entries");
      end
      "drop_late": begin
        require(late_load_regions >= 10, "fewer than 10 regions with records late at their load");
        require(late_send_regions >= 10, "fewer than 10 regions late while their records were pushed");
        require(last_late_records >= 5, "fewer than 5 records pushed in the last cycle after a late point");
      end
      "drop_closed": begin
        require(dead_regions - dead_multi_regions >= 10, "fewer than 10 regions of one lane dropped as dead");
        require(dead_closed_regions > 0, "no region dropped as closed by its lane");
        require(last_dead_records >= 5, "fewer than 5 records pushed in the last cycle after a dead report");
        require(partly_dead_regions >= 10, "fewer than 10 regions sent whole with one lane of two dead");
      end
      "drop_parity": begin
        require(dead_regions >= 10, "fewer than 10 regions dropped as dead");
        require(last_dead_records >= 5, "fewer than 5 records pushed in the last cycle after a dead report");
        require(stale_regions >= 10, "fewer than 10 regions sent after a report of the bank's previous region");
      end
      "lane_cut": begin
        require(cut_regions >= 20, "fewer than 20 regions cut by a lane reset");
        require(closes >= 20, "fewer than 20 cut regions closed");
        require(count_entries >= 20, "fewer than 20 count entries");
      end
      "lane_mask": begin
        require(expected_no_lane > 0, "no seed without a lane");
        require(multi_lane_regions > 0, "no region on more than one lane");
      end
      "clip": begin
        int clipped_total;
        clipped_total = 0;
        foreach (expected_clipped[layer]) clipped_total += expected_clipped[layer];
        require(clipped_total > 0, "no clipped window");
      end
      "slot_rule": require(both_busy_cycles > 500, "both engines were rarely busy together");
      "latency": begin
        random_state = 32'h0000_1A7E;
        seeds_per_slot_max = 2;
        slot_cycles = 160;
        delay_min = 1;
        release_max = 8;
        lane_ready_percent = 100;
        test_win_phi = 4000;
        test_win_z = 900;
        slots = 40;
      end
      "no_open": begin
        require(expected_expired > 100, "fewer than 100 seeds for events that never opened");
        // The seed receiver's FIFO holds 32 records, and a slot marker, the shortest,
        // takes 6.4 core cycles on the link.
        if (queue_full_closed_cycles * 10 >= 32 * 64)
          fail($sformatf("the seed queue was full for %0d cycles in a row while no event was open",
                         queue_full_closed_cycles));
      end
      "cut_edge": require(edge_words_seen > 50, "fewer than 50 words on the cut");
      default: ;
    endcase

    $display("NOTE %s: %0d seeds, %0d regions, %0d records (%0d long), %0d reads, %0d switches",
             test_name, seeds.size(), expected_regions, records_seen, long_records_seen,
             reads_total, column_switches);
    $display("NOTE %s: expired %0d, no lane %0d, both busy %0d, stalls %0d, waits %0d/%0d, buffer level %0d",
             test_name, expected_expired, expected_no_lane, both_busy_cycles,
             engine_stall_cycles, waiting_ahead_cycles, waiting_release_cycles,
             buffer_level_max);
    $display("NOTE %s latency: window %0d to %0d, pool to dispatch %0d, ready to dispatch %0d, dispatch to header %0d to %0d, engine to lane port %0d, engine period %0d, dispatch to end entry %0d",
             test_name, window_min, window_max, pool_min, pick_min, header_min, header_max,
             router_min, period_max, end_max);
    if (late_errors > 0)
      $display("NOTE %s: %0d late-region errors", test_name, late_errors);
    $display("NOTE %s truncation: %0d regions, %0d records dropped (%0d on write), least record margin %0d lane cycles, most credit %0d",
             test_name, truncated_regions, dropped_total, dropped_write, record_margin_min,
             credit_max);
    $display("NOTE %s late or cut: %0d regions (%0d at the header), end entry in the engine %0d, RAM %0d, output stage %0d, port %0d; %0d closes (%0d before the engine's end entry), most free cycles to the close %0d; %0d count entries",
             test_name, late_regions, late_headers, late_at[0], late_at[1], late_at[2], late_at[3],
             closes, closes_open, close_wait_max, count_entries);
    $display("NOTE %s after a close: another half %0d (most %0d free cycles), same half %0d (most %0d), fresh header %0d (most %0d); %0d headers ahead of a closed region's end entry, %0d large regions",
             test_name, other_checked, other_wait_max, same_checked, same_wait_max, fresh_checked,
             fresh_wait_max, passed_open_end, big_regions);
    $display("NOTE %s engine drops: %0d regions, %0d records dropped; late at the load %0d, late while sending %0d; dead %0d (%0d of several lanes, %0d closed); partly dead sent whole %0d; sent after a stale report %0d; records in the last cycle after a late point %0d, a dead report %0d",
             test_name, engine_regions_checked, engine_records_dropped, late_load_regions,
             late_send_regions, dead_regions, dead_multi_regions, dead_closed_regions,
             partly_dead_regions, stale_regions, last_late_records, last_dead_records);
    if (reset_pulses > 0)
      $display("NOTE %s lane resets: %0d, %0d regions cut", test_name, reset_pulses, cut_regions);
    if (errors == 0)
      $display("PASS %s", test_name);
    else
      $display("FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
