// Unit testbench of the two converter pairs against an integer model of the conversion.
`timescale 1ns/1ps
module tb_l2g_converter;
  import jroi_pkg::*;

  localparam int LINKS = 4;

  logic clk = 1'b0;
  logic [LINKS-1:0] rst = '1;
  logic tbl_rst = 1'b1;
  always #6.25 clk = ~clk;

  link_word_t   in_word     [LINKS];
  logic         in_valid    [LINKS];
  logic         in_ready    [LINKS];
  global_word_t out_word    [LINKS];
  logic         out_valid   [LINKS];
  logic         out_ready   [LINKS];
  logic         range_error [LINKS];
  logic         masked      [LINKS];
  logic         header_seen [LINKS];
  logic [EVENT_BITS-1:0] header_event [LINKS];
  logic         tbl_we = 1'b0;
  logic         tbl_re = 1'b0;
  logic         tbl_segment = 1'b0;
  logic [10:0]  tbl_addr = '0;
  logic [53:0]  tbl_wdata = '0;
  logic [53:0]  tbl_rdata [2];

  // STRIP_SPLIT
  // Every case written for chip bins runs with STRIP_SPLIT 0 on all layers, where a bin is
  // bin_base plus the chip.
  typedef logic [NUM_LAYERS-1:0][1:0] split_t;
  split_t     split_now = '0;
  logic [1:0] strip_split [NUM_LAYERS];

  for (genvar layer = 0; layer < NUM_LAYERS; layer++) begin : g_split
    assign strip_split[layer] = split_now[layer];
  end

  // INTERLEAVE
  // Held at 0 by the cases written for superstrips, where a superstrip is one bin.
  split_t     interleave_now = '0;
  logic [1:0] interleave [NUM_LAYERS];

  for (genvar layer = 0; layer < NUM_LAYERS; layer++) begin : g_interleave
    assign interleave[layer] = interleave_now[layer];
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    l2g_converter dut (
      .clk,
      .rst         (rst[2 * pair +: 2]),
      .in_word     (in_word[2 * pair +: 2]),
      .in_valid    (in_valid[2 * pair +: 2]),
      .in_ready    (in_ready[2 * pair +: 2]),
      .out_word    (out_word[2 * pair +: 2]),
      .out_valid   (out_valid[2 * pair +: 2]),
      .out_ready   (out_ready[2 * pair +: 2]),
      .range_error (range_error[2 * pair +: 2]),
      .masked      (masked[2 * pair +: 2]),
      .header_seen (header_seen[2 * pair +: 2]),
      .header_event(header_event[2 * pair +: 2]),
      .strip_split,
      .interleave,
      .mask_mode        (2'd0),
      .mask_switch_event('0),
      .mask_hold        (1'b0),
      .mask_write_enable(2'b00),
      .mask_write_row   ('0),
      .mask_write_data  ('0),
      .tbl_rst,
      .tbl_we,
      .tbl_re      (pair == 0 && tbl_re),
      .tbl_segment,
      .tbl_addr,
      .tbl_wdata,
      .tbl_rdata   (tbl_rdata[pair])
    );
  end

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string name);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // CYCLE COUNT
  // Blocks triggered by an edge see the number of the cycle that the edge ends. The host
  // tasks drive 1 ns after the edge and see the number of the cycle that begins.
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // TABLE IMAGE AND HOST PORT
  logic [53:0] segment_image [2048];
  logic [35:0] module_image [256];
  int hold_cycles [LINKS][$];   // cycles in which a link must be held for the host
  int readback_errors;
  logic [53:0] last_readback;
  bit readback_primed = 1'b0;

  task automatic host_strobe(input bit write, input bit segment, input int address,
                             input logic [53:0] data);
    @(posedge clk);
    #1;
    tbl_we      = write;
    tbl_re      = !write;
    tbl_segment = segment;
    tbl_addr    = 11'(address);
    tbl_wdata   = data;
    hold_cycles[0].push_back(cycle + 1);
    if (write)
      hold_cycles[2].push_back(cycle + 1);
    @(posedge clk);
    #1;
    tbl_we = 1'b0;
    tbl_re = 1'b0;
  endtask

  task automatic write_table(input bit segment, input int address, input logic [53:0] data);
    host_strobe(1'b1, segment, address, data);
    if (segment)
      segment_image[address] = data;
    else
      module_image[address % 256] = data[35:0];
  endtask

  // The read data of pair 0 must keep the previous value for three cycles after the
  // strobe, change in the fourth and then hold.
  task automatic read_table(input bit segment, input int address);
    logic [53:0] want;
    bit early;
    want = segment ? segment_image[address] : {18'b0, module_image[address % 256]};
    host_strobe(1'b0, segment, address, '0);
    repeat (2) @(posedge clk);
    #1;
    early = readback_primed && tbl_rdata[0] !== last_readback;
    @(posedge clk);
    #1;
    if (early || tbl_rdata[0] !== want) begin
      readback_errors++;
      if (readback_errors < 4)
        $display("  read of %0d: early %0d, got %h, expected %h", address, early, tbl_rdata[0], want);
    end
    repeat (3) @(posedge clk);
    #1;
    if (tbl_rdata[0] !== want)
      readback_errors++;
    last_readback = want;
    readback_primed = 1'b1;
  endtask

  // MODEL
  `include "l2g_model.svh"

  function automatic global_word_t convert_with(input link_word_t word, input int event_number,
                                                input split_t split);
    return model_convert(word, event_number, split, interleave_now);
  endfunction

  function automatic global_word_t convert(input link_word_t word, input int event_number);
    return convert_with(word, event_number, split_now);
  endfunction

  function automatic bit dropped(input link_word_t word);
    return word.kind == LK_HIT && module_image[word.word[23:16]][11:10] == 2'b11;
  endfunction

  // STIMULUS AND SCOREBOARD
  link_word_t   stimulus [LINKS][$];
  global_word_t expected [LINKS][$];
  int expected_range_errors;
  int range_errors;
  int mismatches;
  int received [LINKS];
  int random_ready = 0;
  int gap_percent = 0;
  int module_first = 0;         // hits use modules module_first to module_last
  int module_last = 254;
  bit watch_ready = 1'b0;
  int low_cycles [LINKS][$];    // cycles in which a link out of reset had in_ready low

  // SPLIT CHANGES IN TRAFFIC
  // The delay from a STRIP_SPLIT change to the bins is not fixed, so a hit accepted within
  // SPLIT_SETTLE cycles of a change may take the value before or after it, but no other.
  // Every other hit must take the value that held when it was accepted.
  localparam int SPLIT_SETTLE = 32;

  typedef struct packed {
    logic [31:0] cycle;
    link_word_t  word;
  } accepted_t;

  bit        split_watch = 1'b0;
  accepted_t accepted [LINKS][$];   // words accepted while split_watch is set, dropped hits left out
  int        split_changes [$];     // cycle of each change
  split_t    split_history [$];     // value before the first change, then after each
  int        near_old;
  int        near_new;

  function automatic logic [8:0] watched_bin(input int link, input global_word_t got,
                                             input logic [8:0] fallback);
    accepted_t entry;
    int epoch;
    int near;
    logic [8:0] old_bin, new_bin;
    if (accepted[link].size() == 0)
      return fallback;
    entry = accepted[link].pop_front();
    if (entry.word.kind != LK_HIT)
      return fallback;
    epoch = 0;
    near = -1;
    foreach (split_changes[i]) begin
      if (split_changes[i] <= int'(entry.cycle))
        epoch = i + 1;
      if (int'(entry.cycle) > split_changes[i] - SPLIT_SETTLE
          && int'(entry.cycle) < split_changes[i] + SPLIT_SETTLE)
        near = i;
    end
    if (near < 0)
      return convert_with(entry.word, 0, split_history[epoch]).bin;
    old_bin = convert_with(entry.word, 0, split_history[near]).bin;
    new_bin = convert_with(entry.word, 0, split_history[near + 1]).bin;
    if (got.bin == old_bin) begin
      near_old++;
      return old_bin;
    end
    if (got.bin == new_bin)
      near_new++;
    return new_bin;
  endfunction

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    global_word_t want;

    always @(posedge clk) begin
      if (range_error[link])
        range_errors++;
      if (out_valid[link] && out_ready[link]) begin
        received[link]++;
        if (expected[link].size() == 0) begin
          mismatches++;
          $display("  link %0d unexpected word %h", link, out_word[link]);
        end else begin
          want = expected[link][0];
          if (split_watch)
            want.bin = watched_bin(link, out_word[link], want.bin);
          if (out_word[link] !== want) begin
            mismatches++;
            if (mismatches < 5)
              $display("  link %0d got %h expected %h", link, out_word[link], want);
          end
          void'(expected[link].pop_front());
        end
      end
      if (watch_ready && !rst[link] && !in_ready[link])
        low_cycles[link].push_back(cycle);
    end

    always @(posedge clk)
      if (random_ready != 0)
        out_ready[link] <= ($urandom % 100) >= random_ready;
      else
        out_ready[link] <= 1'b1;

    // The handshake is sampled before the edge, in the same block that drives the next word.
    always @(posedge clk) begin
      if (in_valid[link] && in_ready[link]) begin
        if (split_watch && !dropped(in_word[link]))
          accepted[link].push_back({32'(cycle), in_word[link]});
        void'(stimulus[link].pop_front());
      end
      if (stimulus[link].size() != 0) begin
        in_word[link]  <= stimulus[link][0];
        in_valid[link] <= ($urandom % 100) >= gap_percent;
      end else begin
        in_valid[link] <= 1'b0;
      end
    end
  end

  task automatic build_event(input int link, input int event_number, input int hits,
                             input bit bad_end);
    link_word_t word;
    word.kind = LK_HEADER;
    word.word = {8'hFF, 4'h1, 12'(event_number)};
    stimulus[link].push_back(word);
    expected[link].push_back(convert(word, event_number));
    repeat (hits) begin
      word.kind = LK_HIT;
      word.word = {8'(module_first + $urandom % (module_last - module_first + 1)), 16'($urandom)};
      stimulus[link].push_back(word);
      if (dropped(word))
        expected_range_errors++;
      else
        expected[link].push_back(convert(word, event_number));
    end
    word.kind = bad_end ? LK_END_BAD : LK_TRAILER;
    word.word = {8'hFF, 4'h2, 12'($urandom)};
    stimulus[link].push_back(word);
    expected[link].push_back(convert(word, event_number));
  endtask

  task automatic push_word(input int link, input link_kind_t kind, input logic [23:0] bits,
                           input int event_number);
    link_word_t word;
    word.kind = kind;
    word.word = bits;
    stimulus[link].push_back(word);
    if (dropped(word))
      expected_range_errors++;
    else
      expected[link].push_back(convert(word, event_number));
  endtask

  task automatic push_event(input int link, input int event_number, input logic [23:0] hits [$],
                            input bit reverse);
    push_word(link, LK_HEADER, {8'hFF, 4'h1, 12'(event_number)}, event_number);
    for (int i = 0; i < hits.size(); i++)
      push_word(link, LK_HIT, hits[reverse ? hits.size() - 1 - i : i], event_number);
    push_word(link, LK_TRAILER, {8'hFF, 4'h2, 12'(event_number)}, event_number);
  endtask

  function automatic bit idle();
    for (int link = 0; link < LINKS; link++)
      if (stimulus[link].size() != 0 || in_valid[link])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit all_received();
    for (int link = 0; link < LINKS; link++)
      if (expected[link].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic drive(input int gap);
    gap_percent = gap;
    do @(posedge clk); while (!idle());
  endtask

  task automatic drain();
    repeat (200) @(posedge clk);
  endtask

  task automatic clear_counts();
    mismatches = 0;
    expected_range_errors = 0;
    range_errors = 0;
    for (int link = 0; link < LINKS; link++)
      received[link] = 0;
  endtask

  // TESTS
  initial begin
    int cycles;
    int start_count;
    int accesses;
    bit ready_in_reset;
    bit holds_match;
    string hold_report;

    for (int link = 0; link < LINKS; link++) begin
      in_word[link] = '0;
      in_valid[link] = 1'b0;
    end
    repeat (4) @(posedge clk);
    ready_in_reset = 1'b0;
    for (int link = 0; link < LINKS; link++)
      ready_in_reset |= in_ready[link] || out_valid[link];
    check(!ready_in_reset, "no transfer during reset");
    rst <= '0;
    tbl_rst <= 1'b0;
    @(posedge clk);

    // table load: directed extremes first, then random
    for (int i = 0; i < 256; i++) begin
      module_image[i] = {$urandom, 4'($urandom)};
      if (i < 8)
        module_image[i][11:9] = 3'(i);
    end
    module_image[8]  = {13'h1FFF, 11'h7FF, 3'd2, 9'h1FF};
    module_image[9]  = {13'h0000, 11'h000, 3'd5, 9'h000};
    for (int i = 0; i < 2048; i++)
      segment_image[i] = {$urandom, $urandom};
    segment_image[{8'd8, 3'd0}] = {18'h3FFFF, 12'h800, 14'h3FFF, 10'h200};
    segment_image[{8'd8, 3'd1}] = {18'h3FFFF, 12'h7FF, 14'h3FFF, 10'h1FF};
    segment_image[{8'd9, 3'd0}] = {18'h00000, 12'hFFF, 14'h0000, 10'h3FF};
    segment_image[{8'd9, 3'd1}] = {18'h00001, 12'h001, 14'h0001, 10'h001};
    for (int i = 0; i < 256; i++)
      write_table(1'b0, i, {18'b0, module_image[i]});
    for (int i = 0; i < 2048; i++)
      write_table(1'b1, i, segment_image[i]);

    // read back through pair 0, four cycles after the strobe
    readback_errors = 0;
    for (int i = 0; i < 64; i++)
      read_table(i[0], $urandom % 2048);
    check(readback_errors == 0, "table read-back four cycles after the strobe");

    // directed rounding cases on every link
    begin
      link_word_t word;
      int strips [6] = '{0, 1, 31, 32, 33, 255};
      clear_counts();
      for (int link = 0; link < LINKS; link++) begin
        word.kind = LK_HEADER;
        word.word = {8'hFF, 4'h1, 12'hABC};
        stimulus[link].push_back(word);
        expected[link].push_back(convert(word, 'hABC));
        foreach (strips[s])
          for (int m = 8; m <= 9; m++)
            for (int c = 0; c < 2; c++)
              for (int zseg = 0; zseg < 32; zseg += 31) begin
                word.kind = LK_HIT;
                word.word = {8'(m), 3'(c), 8'(strips[s]), 5'(zseg)};
                stimulus[link].push_back(word);
                expected[link].push_back(convert(word, 'hABC));
              end
        word.kind = LK_TRAILER;
        word.word = {8'hFF, 4'h2, 12'h000};
        stimulus[link].push_back(word);
        expected[link].push_back(convert(word, 'hABC));
      end
      drive(0);
      drain();
      check(mismatches == 0 && all_received(), "rounding and wrap extremes");
    end

    // unused modules dropped with a pulse each
    begin
      link_word_t word;
      clear_counts();
      for (int link = 0; link < LINKS; link++) begin
        word.kind = LK_HEADER;
        word.word = {8'hFF, 4'h1, 12'd5};
        stimulus[link].push_back(word);
        expected[link].push_back(convert(word, 5));
        for (int m = 0; m < 8; m++) begin
          word.kind = LK_HIT;
          word.word = {8'(m), 16'h1234};
          stimulus[link].push_back(word);
          if (m >= 6)
            expected_range_errors++;
          else
            expected[link].push_back(convert(word, 5));
        end
        word.kind = LK_TRAILER;
        word.word = {8'hFF, 4'h2, 12'd0};
        stimulus[link].push_back(word);
        expected[link].push_back(convert(word, 5));
      end
      drive(0);
      drain();
      check(mismatches == 0 && all_received() && range_errors == 8
            && expected_range_errors == 8, "layers 6 and 7 dropped and counted");
    end

    // full rate: one word a cycle on every link with out_ready high
    begin
      clear_counts();
      for (int link = 0; link < LINKS; link++)
        for (int e = 0; e < 10; e++)
          build_event(link, 100 + e, 98, 1'b0);
      start_count = stimulus[0].size();
      cycles = 0;
      fork
        drive(0);
        begin
          while (stimulus[0].size() != 0 || stimulus[3].size() != 0) begin
            @(posedge clk);
            cycles++;
          end
        end
      join
      drain();
      check(mismatches == 0 && all_received() && cycles <= start_count + 2,
            $sformatf("one word per cycle (%0d words a link in %0d cycles)", start_count, cycles));
    end

    // Host accesses during full-rate traffic. Hits use modules 0 to 127 and the writes
    // go to modules 128 to 255, so every hit has a defined entry.
    begin
      clear_counts();
      readback_errors = 0;
      for (int link = 0; link < LINKS; link++) begin
        hold_cycles[link].delete();
        low_cycles[link].delete();
      end
      module_first = 0;
      module_last = 127;
      for (int link = 0; link < LINKS; link++)
        for (int e = 0; e < 20; e++)
          build_event(link, 400 + e, 98, 1'b0);
      start_count = 0;
      for (int link = 0; link < LINKS; link++)
        start_count += stimulus[link].size();
      accesses = 0;
      watch_ready = 1'b1;
      fork
        drive(0);
        begin
          repeat (20) @(posedge clk);
          while (stimulus[0].size() > 50) begin
            int module_id;
            module_id = 128 + $urandom % 128;
            case ($urandom % 4)
              0: write_table(1'b0, module_id,
                             {18'b0, 13'($urandom), 11'($urandom), 3'($urandom), 9'($urandom)});
              1, 2: write_table(1'b1, {module_id[7:0], 3'($urandom)}, {$urandom, $urandom});
              default: read_table($urandom % 2, $urandom % 1024);
            endcase
            accesses++;
            repeat ($urandom % 8) @(posedge clk);
          end
        end
      join
      drain();
      watch_ready = 1'b0;
      holds_match = 1'b1;
      hold_report = "";
      for (int link = 0; link < LINKS; link++) begin
        if (low_cycles[link].size() != hold_cycles[link].size())
          holds_match = 1'b0;
        else
          foreach (low_cycles[link][i])
            if (low_cycles[link][i] != hold_cycles[link][i])
              holds_match = 1'b0;
        hold_report = {hold_report, $sformatf(" %0d", low_cycles[link].size())};
      end
      check(holds_match && mismatches == 0 && all_received() && readback_errors == 0
            && received[0] + received[1] + received[2] + received[3] + range_errors == start_count,
            $sformatf("host accesses in traffic hold links 0 and 2 one cycle each (%0d accesses, held cycles%s)",
                      accesses, hold_report));

      // every rewritten entry, through both ports of both copies
      clear_counts();
      module_first = 128;
      module_last = 254;
      for (int link = 0; link < LINKS; link++)
        for (int e = 0; e < 4; e++)
          build_event(link, 500 + e, 200, 1'b0);
      drive(0);
      drain();
      module_first = 0;
      check(mismatches == 0 && all_received() && range_errors == expected_range_errors,
            "host writes reach both copies");
    end

    // random gaps and back-pressure, bad trailers, event numbers carried to trailers
    begin
      clear_counts();
      random_ready = 60;
      for (int link = 0; link < LINKS; link++)
        for (int e = 0; e < 40; e++)
          build_event(link, 4090 + e, $urandom % 60, e % 7 == 3);
      drive(30);
      repeat (2000) @(posedge clk);
      random_ready = 0;
      drain();
      check(mismatches == 0 && all_received() && range_errors == expected_range_errors,
            $sformatf("gaps and back-pressure (%0d range errors)", range_errors));
    end

    // reset of link 1 in mid-traffic, then an access in the first cycle after it ends
    begin
      clear_counts();
      for (int link = 0; link < LINKS; link++)
        for (int e = 0; e < 4; e++)
          build_event(link, 200 + e, 40, 1'b0);
      repeat (30) @(posedge clk);
      rst[1] <= 1'b1;
      @(posedge clk);
      stimulus[1].delete();
      expected[1].delete();
      repeat (3) @(posedge clk);
      ready_in_reset = in_ready[1] || out_valid[1];
      rst[1] <= 1'b0;
      received[1] = 0;
      build_event(1, 300, 5, 1'b0);
      start_count = expected[1].size();
      drive(0);
      drain();
      check(!ready_in_reset && mismatches == 0 && all_received() && received[1] == start_count,
            "reset of one link in mid-traffic and first access after it");
    end

    // superstrip edges, every STRIP_SPLIT value on some layer in each of four rotations
    begin
      int edges [10] = '{0, 31, 32, 63, 64, 127, 128, 191, 192, 255};
      int chips [4] = '{0, 3, 4, 7};
      logic [23:0] hits [$];
      clear_counts();
      for (int layer = 0; layer < NUM_LAYERS; layer++)
        write_table(1'b0, 10 + layer,
                    {18'b0, 13'($urandom), 11'($urandom), 3'(layer), 9'(64 * layer + 5)});
      foreach (chips[c])
        foreach (edges[s])
          for (int layer = 0; layer < NUM_LAYERS; layer++)
            hits.push_back({8'(10 + layer), 3'(chips[c]), 8'(edges[s]), 5'($urandom)});
      for (int round = 0; round < 4; round++) begin
        for (int layer = 0; layer < NUM_LAYERS; layer++)
          split_now[layer] = 2'(layer + round);
        repeat (SPLIT_SETTLE) @(posedge clk);
        for (int link = 0; link < LINKS; link++)
          push_event(link, 600 + round, hits, link % 2 == 1);
        drive(0);
        drain();
      end
      check(mismatches == 0 && all_received() && range_errors == 0,
            $sformatf("superstrip edges with STRIP_SPLIT 0 to 3 on the six layers (%0d hits a link)",
                      4 * hits.size()));
    end

    // bin_base plus superstrip wraps mod 512
    begin
      int edges [10] = '{0, 31, 32, 63, 64, 127, 128, 191, 192, 255};
      int bases [3];
      int superstrips;
      int wrapped;
      int sent;
      logic [23:0] hits [$];
      clear_counts();
      wrapped = 0;
      sent = 0;
      for (int round = 0; round < 4; round++) begin
        hits.delete();
        for (int layer = 0; layer < NUM_LAYERS; layer++) begin
          split_now[layer] = 2'(layer + round);
          superstrips = 8 << split_now[layer];
          bases = '{511, 512 - superstrips + 1, 512 - superstrips / 2};
          foreach (bases[b]) begin
            write_table(1'b0, 16 + 6 * b + layer,
                        {18'b0, 13'($urandom), 11'($urandom), 3'(layer), 9'(bases[b])});
            for (int chip = 0; chip < 8; chip++)
              foreach (edges[s]) begin
                hits.push_back({8'(16 + 6 * b + layer), 3'(chip), 8'(edges[s]), 5'($urandom)});
                if (bases[b] + superstrip(chip, edges[s], split_now[layer]) >= 512)
                  wrapped++;
                sent++;
              end
          end
        end
        repeat (SPLIT_SETTLE) @(posedge clk);
        for (int link = 0; link < LINKS; link++)
          push_event(link, 610 + round, hits, link % 2 == 1);
        drive(0);
        drain();
      end
      check(mismatches == 0 && all_received() && range_errors == 0 && wrapped > 0,
            $sformatf("bin_base plus superstrip wraps mod 512 (%0d of %0d hits a link wrap)",
                      wrapped, sent));
    end

    // layers 6 and 7 dropped and counted whatever STRIP_SPLIT holds
    begin
      int edges [10] = '{0, 31, 32, 63, 64, 127, 128, 191, 192, 255};
      int unused [4] = '{6, 7, 34, 35};
      int sent;
      logic [23:0] hits [$];
      clear_counts();
      write_table(1'b0, 34, {18'b0, 13'($urandom), 11'($urandom), 3'd6, 9'h1FF});
      write_table(1'b0, 35, {18'b0, 13'($urandom), 11'($urandom), 3'd7, 9'h1F8});
      sent = 0;
      foreach (unused[m])
        for (int chip = 0; chip < 8; chip += 7)
          foreach (edges[s]) begin
            hits.push_back({8'(unused[m]), 3'(chip), 8'(edges[s]), 5'($urandom)});
            hits.push_back({8'(10 + $urandom % NUM_LAYERS), 3'(chip), 8'(edges[s]), 5'($urandom)});
          end
      for (int round = 0; round < 5; round++) begin
        for (int layer = 0; layer < NUM_LAYERS; layer++)
          split_now[layer] = round < 4 ? 2'(round) : 2'(layer);
        repeat (SPLIT_SETTLE) @(posedge clk);
        for (int link = 0; link < LINKS; link++) begin
          push_event(link, 620 + round, hits, link % 2 == 1);
          sent += hits.size() / 2;
        end
        drive(0);
        drain();
      end
      check(mismatches == 0 && all_received() && range_errors == sent
            && expected_range_errors == sent,
            $sformatf("layers 6 and 7 dropped and counted with STRIP_SPLIT 0, 1, 2, 3 and mixed (%0d dropped)",
                      range_errors));
    end

    // STRIP_SPLIT changed between events
    begin
      clear_counts();
      for (int change = 0; change < 8; change++) begin
        for (int layer = 0; layer < NUM_LAYERS; layer++)
          split_now[layer] = 2'($urandom);
        repeat (SPLIT_SETTLE) @(posedge clk);
        for (int link = 0; link < LINKS; link++)
          build_event(link, 630 + change, 60, 1'b0);
        drive(0);
        drain();
      end
      check(mismatches == 0 && all_received() && range_errors == expected_range_errors,
            "STRIP_SPLIT changed between events");
    end

    // STRIP_SPLIT changed in full-rate traffic, every layer to another value each time
    begin
      clear_counts();
      split_changes.delete();
      split_history.delete();
      split_history.push_back(split_now);
      near_old = 0;
      near_new = 0;
      for (int link = 0; link < LINKS; link++) begin
        accepted[link].delete();
        for (int e = 0; e < 30; e++)
          build_event(link, 700 + e, 98, 1'b0);
      end
      split_watch = 1'b1;
      fork
        drive(0);
        begin
          repeat (3 * SPLIT_SETTLE) @(posedge clk);
          while (stimulus[0].size() > 4 * SPLIT_SETTLE) begin
            @(posedge clk);
            #1;
            for (int layer = 0; layer < NUM_LAYERS; layer++)
              split_now[layer] = split_now[layer] + 2'(1 + $urandom % 3);
            split_changes.push_back(cycle);
            split_history.push_back(split_now);
            repeat (3 * SPLIT_SETTLE + $urandom % 64) @(posedge clk);
          end
        end
      join
      drain();
      split_watch = 1'b0;
      check(mismatches == 0 && all_received() && range_errors == expected_range_errors
            && split_changes.size() >= 4,
            $sformatf("STRIP_SPLIT changed in traffic (%0d changes, hits near one: %0d old value, %0d new)",
                      split_changes.size(), near_old, near_new));
    end

    // random traffic with gaps and back-pressure, STRIP_SPLIT differing between layers
    begin
      int layout [NUM_LAYERS] = '{3, 0, 2, 1, 3, 2};
      clear_counts();
      for (int layer = 0; layer < NUM_LAYERS; layer++)
        split_now[layer] = 2'(layout[layer]);
      repeat (SPLIT_SETTLE) @(posedge clk);
      random_ready = 60;
      for (int link = 0; link < LINKS; link++)
        for (int e = 0; e < 40; e++)
          build_event(link, 800 + e, $urandom % 60, e % 7 == 3);
      drive(30);
      repeat (2000) @(posedge clk);
      random_ready = 0;
      drain();
      check(mismatches == 0 && all_received() && range_errors == expected_range_errors,
            $sformatf("gaps and back-pressure with STRIP_SPLIT 3, 0, 2, 1, 3, 2 (%0d range errors)",
                      range_errors));
    end

    // interleave groups: the note's rules on their own
    begin
      int faults;
      int part, next, other;
      faults = 0;
      for (int split = 0; split < 4; split++)
        for (int groups = 0; groups < 4; groups++)
          for (int chip = 0; chip < 8; chip++)
            for (int strip = 0; strip < 256; strip++) begin
              part = bin_part(chip, strip, split, groups);
              if (part >= (8 << split))
                faults++;
              if (part >> groups != superstrip(chip, strip, split) >> groups)
                faults++;
              if (strip < 255) begin
                next = bin_part(chip, strip + 1, split, groups);
                if (groups > 0 && next == part)
                  faults++;
              end
              if (strip + (1 << groups) < 256) begin
                other = bin_part(chip, strip + (1 << groups), split, groups);
                if (superstrip(chip, strip, split) >> groups
                    == superstrip(chip, strip + (1 << groups), split) >> groups && other != part)
                  faults++;
              end
            end
      check(faults == 0 && bin_part(0, 0, 2, 1) == 0 && bin_part(0, 1, 2, 1) == 1
            && bin_part(0, 2, 2, 1) == 0 && bin_part(0, 128, 2, 1) == 2
            && bin_part(7, 255, 0, 3) == 7 && bin_part(5, 6, 0, 3) == 6,
            $sformatf("interleave model: groups stay in their module and split neighbouring strips (%0d faults)",
                      faults));
    end

    // every STRIP_SPLIT and INTERLEAVE pair, strips at group and superstrip edges
    begin
      int strips [16] = '{0, 1, 2, 3, 5, 7, 8, 31, 32, 63, 64, 65, 127, 128, 254, 255};
      int hits_sent;
      logic [23:0] hits [$];
      clear_counts();
      hits_sent = 0;
      foreach (strips[s])
        for (int chip = 0; chip < 8; chip++)
          for (int layer = 0; layer < NUM_LAYERS; layer++) begin
            hits.push_back({8'(10 + layer), 3'(chip), 8'(strips[s]), 5'($urandom)});
            hits.push_back({8'(16 + 6 * (chip % 3) + layer), 3'(chip), 8'(strips[s]), 5'($urandom)});
          end
      for (int round = 0; round < 8; round++) begin
        for (int layer = 0; layer < NUM_LAYERS; layer++) begin
          split_now[layer]      = 2'((round * 6 + layer) / 4);
          interleave_now[layer] = 2'(round * 6 + layer);
        end
        repeat (SPLIT_SETTLE) @(posedge clk);
        for (int link = 0; link < LINKS; link++)
          push_event(link, 900 + round, hits, link % 2 == 1);
        hits_sent += LINKS * hits.size();
        drive(0);
        drain();
      end
      check(mismatches == 0 && all_received() && range_errors == 0,
            $sformatf("every STRIP_SPLIT and INTERLEAVE pair on the six layers (%0d hits)", hits_sent));
    end

    // the default grid: STRIP_SPLIT 2, 2, 2, 2, 1, 0 and INTERLEAVE 0, 0, 1, 0, 0, 1
    begin
      int splits [NUM_LAYERS] = '{2, 2, 2, 2, 1, 0};
      int groups [NUM_LAYERS] = '{0, 0, 1, 0, 0, 1};
      clear_counts();
      for (int layer = 0; layer < NUM_LAYERS; layer++) begin
        split_now[layer]      = 2'(splits[layer]);
        interleave_now[layer] = 2'(groups[layer]);
      end
      repeat (SPLIT_SETTLE) @(posedge clk);
      random_ready = 40;
      for (int link = 0; link < LINKS; link++)
        for (int e = 0; e < 30; e++)
          build_event(link, 920 + e, 20 + $urandom % 40, 1'b0);
      drive(10);
      repeat (1000) @(posedge clk);
      random_ready = 0;
      drain();
      check(mismatches == 0 && all_received() && range_errors == expected_range_errors,
            "default grid with interleaved layers 2 and 5, gaps and back-pressure");
    end

    // INTERLEAVE changed between events, STRIP_SPLIT held
    begin
      clear_counts();
      for (int change = 0; change < 8; change++) begin
        for (int layer = 0; layer < NUM_LAYERS; layer++)
          interleave_now[layer] = 2'($urandom);
        repeat (SPLIT_SETTLE) @(posedge clk);
        for (int link = 0; link < LINKS; link++)
          build_event(link, 960 + change, 60, 1'b0);
        drive(0);
        drain();
      end
      check(mismatches == 0 && all_received() && range_errors == expected_range_errors,
            "INTERLEAVE changed between events");
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
