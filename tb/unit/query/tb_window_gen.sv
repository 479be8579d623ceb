// Unit testbench of the window generator against the window rules of the interface note.
`timescale 1ns/1ps
module tb_window_gen;
  import jroi_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #6.25 clk = ~clk;

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         in_is_marker = 1'b0;
  logic [EVENT_BITS-1:0] in_slot_event = '0;
  seed_t        in_seed = '0;

  logic [13:0]  reg_radius     [NUM_LAYERS];
  logic [17:0]  reg_phi_origin [NUM_LAYERS];
  logic [15:0]  reg_phi_recip  [NUM_LAYERS];
  logic [9:0]   reg_n_phi      [NUM_LAYERS];
  logic [12:0]  reg_z_origin   [NUM_LAYERS];
  logic [15:0]  reg_z_recip    [NUM_LAYERS];
  logic [9:0]   reg_n_z        [NUM_LAYERS];
  logic [11:0]  reg_win_phi    [NUM_LAYERS];
  logic [11:0]  reg_win_z      [NUM_LAYERS];
  logic [1:0]   reg_interleave [NUM_LAYERS];
  logic [17:0]  reg_lane_lo    [NUM_LANES];
  logic [17:0]  reg_lane_hi    [NUM_LANES];

  logic         out_valid;
  logic         out_ready = 1'b1;
  logic         out_is_marker;
  logic [EVENT_BITS-1:0] out_slot_event;
  seed_t        out_seed;
  logic [NUM_LANES-1:0] out_mask;
  logic         out_has_lane;
  logic [8:0]   out_start    [NUM_LAYERS];
  logic [8:0]   out_stride   [NUM_LAYERS];
  logic [3:0]   out_row_bins [NUM_LAYERS];
  logic [3:0]   out_bins     [NUM_LAYERS];
  logic [NUM_LAYERS-1:0] out_clipped;
  logic [NUM_LAYERS-1:0] cnt_clipped;

  window_gen dut (.*);

  // RESULTS
  int passed = 0;
  int failed = 0;
  int errors = 0;

  task automatic check(input bit ok, input string name);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic error(input string text);
    errors++;
    if (errors < 12)
      $display("ERROR %s", text);
  endtask

  // MODEL
  // Fixed arrays rather than queues inside the structure, which this simulator mishandles
  typedef struct {
    int event_number;
    int bin_set [NUM_LAYERS][MAX_BINS_PER_LAYER];
    int count   [NUM_LAYERS];
    bit clipped [NUM_LAYERS];
    logic [NUM_LANES-1:0] mask;
  } window_t;

  function automatic int signed_bits(input longint value, input int bits);
    longint wrapped;
    wrapped = value & ((longint'(1) << bits) - 1);
    return int'(wrapped >= (longint'(1) << (bits - 1)) ? wrapped - (longint'(1) << bits) : wrapped);
  endfunction

  function automatic int column_of(input int layer, input int phi);
    int dp;
    dp = signed_bits(phi - int'(reg_phi_origin[layer]), 18);
    return dp < 0 ? -1 : int'((longint'(dp) * longint'(reg_phi_recip[layer])) >>> 24);
  endfunction

  function automatic int row_of(input int layer, input int z);
    int dq;
    dq = signed_bits(z - int'($signed(reg_z_origin[layer])), 14);
    return dq < 0 ? -1 : int'((longint'(dq) * longint'(reg_z_recip[layer])) >>> 16);
  endfunction

  function automatic window_t model(input seed_t seed);
    window_t result;
    result.event_number = int'(seed.event_number);
    result.mask = '0;
    for (int layer = 0; layer < NUM_LAYERS; layer++) begin
      longint radius;
      int phi_c, z_c, phi_low, phi_high, group;
      int col_low, col_high, first, last, row_first, row_last, count;
      radius   = longint'(reg_radius[layer]);
      phi_c    = int'((longint'(seed.phi0)
                       + ((longint'($signed(seed.kappa)) * radius + 1024) >>> 11)) & 'h3FFFF);
      z_c      = int'($signed(seed.z0)) + int'((longint'($signed(seed.cot)) * radius + 2048) >>> 12);
      phi_low  = (phi_c - int'(reg_win_phi[layer])) & 'h3FFFF;
      phi_high = (phi_c + int'(reg_win_phi[layer])) & 'h3FFFF;
      group    = (1 << reg_interleave[layer]) - 1;

      // columns widened to whole groups
      col_low  = column_of(layer, phi_low);
      col_high = column_of(layer, phi_high);
      first = (col_low < 0 ? 0 : col_low) & ~group;
      last  = col_high < 0 ? -1
            : (col_high > int'(reg_n_phi[layer]) - 1 ? int'(reg_n_phi[layer]) - 1 : col_high) | group;

      // rows clamped to the grid
      row_first = row_of(layer, z_c - int'(reg_win_z[layer]));
      row_last  = row_of(layer, z_c + int'(reg_win_z[layer]));
      if (row_first < 0)
        row_first = 0;
      if (row_last > int'(reg_n_z[layer]) - 1)
        row_last = int'(reg_n_z[layer]) - 1;

      // first eight in row-major order
      count = 0;
      for (int row = row_first; row <= row_last; row++)
        for (int col = first; col <= last; col++) begin
          if (count < MAX_BINS_PER_LAYER)
            result.bin_set[layer][count] = (row * int'(reg_n_phi[layer]) + col) % NUM_BINS;
          count++;
        end
      result.count[layer]   = count > MAX_BINS_PER_LAYER ? MAX_BINS_PER_LAYER : count;
      result.clipped[layer] = count > MAX_BINS_PER_LAYER;

      for (int lane = 0; lane < NUM_LANES; lane++)
        if (signed_bits(int'(reg_lane_hi[lane]) - phi_low, 18) >= 0
            && signed_bits(phi_high - int'(reg_lane_lo[lane]), 18) >= 0)
          result.mask[lane] = 1'b1;
    end
    return result;
  endfunction

  // SCOREBOARD
  window_t expected [$];
  int windows_seen = 0;
  int clipped_seen [NUM_LAYERS];
  int clipped_expected [NUM_LAYERS];
  int clipped_counted [NUM_LAYERS];
  int bins_read [int];            // histogram of bins a layer

  function automatic string bin_list(input int bin_set [MAX_BINS_PER_LAYER], input int count);
    string text;
    text = "";
    for (int i = 0; i < count; i++)
      text = {text, $sformatf(" %0d", bin_set[i])};
    return text;
  endfunction

  always @(posedge clk) begin
    for (int layer = 0; layer < NUM_LAYERS; layer++)
      if (!rst && cnt_clipped[layer])
        clipped_counted[layer]++;

    if (!rst && out_valid && out_ready) begin
      window_t want;
      if (expected.size() == 0) begin
        error("window without a seed");
      end else begin
        want = expected.pop_front();
        windows_seen++;
        if (out_is_marker || int'(out_seed.event_number) != want.event_number)
          error($sformatf("window of event %0d where %0d was due", out_seed.event_number,
                          want.event_number));
        if (out_mask != want.mask || out_has_lane != (want.mask != '0))
          error($sformatf("event %0d lane mask %b, expected %b", want.event_number, out_mask,
                          want.mask));
        for (int layer = 0; layer < NUM_LAYERS; layer++) begin
          int got [MAX_BINS_PER_LAYER];
          int count;
          bit same;
          count = int'(out_bins[layer]) > MAX_BINS_PER_LAYER ? MAX_BINS_PER_LAYER : int'(out_bins[layer]);
          same = int'(out_bins[layer]) == want.count[layer] && out_clipped[layer] == want.clipped[layer];
          for (int i = 0; i < count; i++) begin
            int row, col;
            row = out_row_bins[layer] == 0 ? 0 : i / int'(out_row_bins[layer]);
            col = out_row_bins[layer] == 0 ? 0 : i % int'(out_row_bins[layer]);
            got[i] = (int'(out_start[layer]) + row * int'(out_stride[layer]) + col) % NUM_BINS;
            if (got[i] != want.bin_set[layer][i])
              same = 1'b0;
          end
          if (!same)
            error($sformatf("event %0d layer %0d bins%s clipped %0d, expected%s clipped %0d",
                            want.event_number, layer, bin_list(got, count), out_clipped[layer],
                            bin_list(want.bin_set[layer], want.count[layer]), want.clipped[layer]));
          if (out_clipped[layer])
            clipped_seen[layer]++;
          bins_read[want.count[layer]]++;
        end
      end
    end
  end

  // STIMULUS
  int event_number = 0;

  task automatic send(input int phi0, input int z0, input int kappa, input int cot);
    seed_t seed;
    seed = '0;
    seed.event_number = EVENT_BITS'(event_number++);
    seed.phi0  = 18'(phi0);
    seed.z0    = 10'(z0);
    seed.kappa = 12'(kappa);
    seed.cot   = 12'(cot);
    in_seed  <= seed;
    in_valid <= 1'b1;
    do @(posedge clk); while (!in_ready);
    in_valid <= 1'b0;
    expected.push_back(model(seed));
    for (int layer = 0; layer < NUM_LAYERS; layer++)
      if (expected[$].clipped[layer])
        clipped_expected[layer]++;
  endtask

  task automatic settle();
    repeat (40) @(posedge clk);
  endtask

  function automatic bit clean(input int errors_before);
    return errors == errors_before && expected.size() == 0
           && clipped_counted == clipped_expected;
  endfunction

  // A grid of n_phi columns of 512 phi LSB from PHI_ORIGIN 4096, n_z rows of 32 z LSB from
  // Z_ORIGIN -64, so a seed at radius 0 puts its window where the case wants it.
  task automatic grid(input int layer, input int n_phi, input int n_z, input int groups,
                      input int win_phi, input int win_z);
    reg_radius[layer]     = '0;
    reg_phi_origin[layer] = 18'd4096;
    reg_phi_recip[layer]  = 16'd32768;
    reg_n_phi[layer]      = 10'(n_phi);
    reg_z_origin[layer]   = -13'sd64;
    reg_z_recip[layer]    = 16'd2048;
    reg_n_z[layer]        = 10'(n_z);
    reg_win_phi[layer]    = 12'(win_phi);
    reg_win_z[layer]      = 12'(win_z);
    reg_interleave[layer] = 2'(groups);
  endtask

  function automatic int column_phi(input real column);
    return 4096 + int'(column * 512.0);
  endfunction

  function automatic int row_z(input real row);
    return -64 + int'(row * 32.0);
  endfunction

  task automatic reset_counts();
    foreach (clipped_counted[layer]) begin
      clipped_counted[layer] = 0;
      clipped_expected[layer] = 0;
      clipped_seen[layer] = 0;
    end
  endtask

  // TESTS
  string test;

  initial begin
    int errors_before;
    if (!$value$plusargs("test=%s", test))
      test = "all";
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      reg_lane_lo[lane] = 18'(lane * 65536);
      reg_lane_hi[lane] = 18'(lane * 65536 + 70000);
    end
    for (int layer = 0; layer < NUM_LAYERS; layer++)
      grid(layer, 64, 8, 0, 100, 4);
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    // Groups of 2, 4 and 8 columns around a window of one column in the middle of the
    // grid: column 13.5 widens to 12-13, 12-15 and 8-15.
    if (test == "all" || test == "window_widen") begin
      errors_before = errors;
      reset_counts();
      for (int layer = 0; layer < NUM_LAYERS; layer++)
        grid(layer, 64, 8, layer % 4, 100, 4);
      send(column_phi(13.5), row_z(2.5), 0, 0);
      send(column_phi(12.5), row_z(2.5), 0, 0);
      send(column_phi(15.9), row_z(2.5), 0, 0);
      send(column_phi(16.02), row_z(2.5), 0, 0);
      settle();
      check(clean(errors_before), "window_widen");
    end

    // A partial group at either edge of the grid: the window is clamped to the grid and
    // then widened, so it reads the whole edge group and nothing beyond it. A grid of 20
    // columns ends with a group of four at 16-19.
    if (test == "all" || test == "window_edge") begin
      errors_before = errors;
      reset_counts();
      for (int layer = 0; layer < NUM_LAYERS; layer++)
        grid(layer, layer < 3 ? 64 : 20, 8, layer < 3 ? 1 + layer : 2, 300, 4);
      send(column_phi(0.1), row_z(0.5), 0, 0);       // phi_lo left of the grid
      send(column_phi(-0.3), row_z(0.5), 0, 0);      // both edges left, phi_hi inside
      send(column_phi(-0.7), row_z(0.5), 0, 0);      // wholly left
      send(column_phi(19.8), row_z(7.5), 0, 0);      // right edge of the 20-column grid
      send(column_phi(20.4), row_z(7.5), 0, 0);      // phi_lo inside, phi_hi beyond
      send(column_phi(20.8), row_z(7.5), 0, 0);      // wholly right of the 20-column grid
      send(column_phi(63.9), row_z(7.9), 0, 0);      // right edge of the 64-column grid
      send(column_phi(64.7), row_z(8.2), 0, 0);      // wholly outside in phi and z
      send(column_phi(5.5), row_z(-0.3), 0, 0);      // below the first row
      settle();
      check(clean(errors_before), "window_edge");
    end

    // The cap of eight bins: groups of four over two rows cover eight bins, over three rows
    // twelve, and groups of eight over two rows sixteen. The first eight in row-major order
    // are read and the clipped flag and counter follow the widened count.
    if (test == "all" || test == "window_cap") begin
      errors_before = errors;
      reset_counts();
      grid(0, 64, 8, 2, 100, 20);      // two rows: 4 x 2
      grid(1, 64, 8, 2, 100, 40);      // three rows: 4 x 3
      grid(2, 64, 8, 3, 100, 20);      // 8 x 2
      grid(3, 64, 8, 3, 100, 4);       // 8 x 1
      grid(4, 64, 8, 1, 700, 4);       // two groups of two: 4 x 1
      grid(5, 64, 8, 2, 300, 20);      // two groups of four over two rows: 8 x 2
      send(column_phi(9.5), row_z(3.5), 0, 0);
      send(column_phi(11.5), row_z(3.0), 0, 0);
      send(column_phi(3.9), row_z(5.4), 0, 0);
      settle();
      check(clean(errors_before) && clipped_counted[2] == 3, "window_cap");
    end

    // Random grids, groups and seeds. Every grid keeps N_PHI a multiple of its group, as
    // the note requires.
    if (test == "all" || test == "window_random") begin
      int configurations;
      errors_before = errors;
      reset_counts();
      bins_read.delete();
      configurations = 0;
      repeat (40) begin
        for (int layer = 0; layer < NUM_LAYERS; layer++) begin
          int groups, width;
          groups = $urandom % 4;
          reg_interleave[layer] = 2'(groups);
          reg_n_phi[layer]      = 10'(((1 + $urandom % 64) << groups) % 512);
          if (reg_n_phi[layer] == 0)
            reg_n_phi[layer] = 10'(8);
          reg_n_z[layer]        = 10'(1 + $urandom % 16);
          reg_radius[layer]     = 14'($urandom);
          reg_phi_origin[layer] = 18'($urandom);
          reg_phi_recip[layer]  = 16'(2000 + $urandom % 63000);
          reg_z_origin[layer]   = 13'(-($urandom % 600));
          reg_z_recip[layer]    = 16'(500 + $urandom % 8000);
          width = int'((longint'(1) << 24) / longint'(reg_phi_recip[layer]));
          reg_win_phi[layer]    = 12'($urandom % (2 * width + 1));
          reg_win_z[layer]      = 12'($urandom % 200);
        end
        configurations++;
        repeat (60) begin
          int layer;
          layer = $urandom % NUM_LAYERS;
          send(int'(reg_phi_origin[layer]) + int'($urandom % 140000) - 20000,
               int'($urandom % 1024), int'($urandom % 256) - 128, int'($urandom % 256) - 128);
        end
        settle();
      end
      $display("NOTE %0d windows on %0d grids, %0d clipped in layer 0", windows_seen,
               configurations, clipped_seen[0]);
      check(clean(errors_before) && bins_read.exists(0) && bins_read.exists(8), "window_random");
    end

    check(errors == 0, $sformatf("window monitors (%0d errors)", errors));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
