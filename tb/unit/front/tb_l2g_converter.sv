// Unit testbench of the local-to-global converter against an integer model of the conversion.
`timescale 1ns/1ps
module tb_l2g_converter;
  import jroi_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #6.25 clk = ~clk;

  link_word_t   in_word;
  logic         in_valid = 1'b0;
  logic         in_ready;
  global_word_t out_word;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic         tbl_we = 1'b0;
  logic         tbl_segment = 1'b0;
  logic [10:0]  tbl_addr = '0;
  logic [53:0]  tbl_wdata = '0;
  logic [53:0]  tbl_rdata;
  logic         range_error;

  l2g_converter dut (.*);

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

  // TABLE IMAGE
  logic [53:0] segment_image [2048];
  logic [35:0] module_image [256];

  task automatic write_table(input bit segment, input int address, input logic [53:0] data);
    @(posedge clk);
    tbl_we      <= 1'b1;
    tbl_segment <= segment;
    tbl_addr    <= 11'(address);
    tbl_wdata   <= data;
    @(posedge clk);
    tbl_we      <= 1'b0;
  endtask

  // MODEL
  function automatic int floor_div64(input int x);
    return x >= 0 ? x / 64 : -((-x + 63) / 64);
  endfunction

  function automatic global_word_t convert(input link_word_t word, input int event_number);
    global_word_t result;
    int module_id, chip, strip, zseg;
    int phi_base, phi_step, r_base, r_step, z_base, z_step, bin_base;
    logic [53:0] segment;
    logic [35:0] module_entry;
    result = '0;
    result.kind = word.kind;
    result.event_number = EVENT_BITS'(event_number);
    if (word.kind != LK_HIT)
      return result;
    module_id = int'(word.word[23:16]);
    chip      = int'(word.word[15:13]);
    strip     = int'(word.word[12:5]);
    zseg      = int'(word.word[4:0]);
    segment      = segment_image[{module_id[7:0], chip[2:0]}];
    module_entry = module_image[module_id];
    phi_base = int'(segment[53:36]);
    phi_step = int'($signed(segment[35:24]));
    r_base   = int'(segment[23:10]);
    r_step   = int'($signed(segment[9:0]));
    z_base   = int'(module_entry[35:23]);
    z_step   = int'(module_entry[22:12]);
    bin_base = int'(module_entry[8:0]);
    result.layer = module_entry[11:9];
    result.phi = 18'((phi_base + floor_div64(strip * phi_step + 32)) & 32'h3FFFF);
    result.r   = 14'((r_base + floor_div64(strip * r_step + 32)) & 32'h3FFF);
    result.z   = 13'((z_base + (zseg * z_step + 8) / 16) & 32'h1FFF);
    result.bin = 9'((bin_base + chip) & 32'h1FF);
    return result;
  endfunction

  // STIMULUS AND SCOREBOARD
  link_word_t   stimulus [$];
  global_word_t expected [$];
  int expected_range_errors;
  int range_errors;
  int mismatches;
  int received;
  int random_ready = 0;

  always @(posedge clk) begin
    if (range_error)
      range_errors++;
    if (out_valid && out_ready) begin
      received++;
      if (expected.size() == 0) begin
        mismatches++;
        $display("  unexpected word %h", out_word);
      end else begin
        if (out_word !== expected[0]) begin
          mismatches++;
          if (mismatches < 5)
            $display("  got %h expected %h", out_word, expected[0]);
        end
        void'(expected.pop_front());
      end
    end
  end

  always @(posedge clk)
    if (random_ready != 0)
      out_ready <= ($urandom % 100) >= random_ready;
    else
      out_ready <= 1'b1;

  task automatic build_event(input int event_number, input int hits, input bit bad_end);
    link_word_t word;
    word.kind = LK_HEADER;
    word.word = {8'hFF, 4'h1, 12'(event_number)};
    stimulus.push_back(word);
    expected.push_back(convert(word, event_number));
    repeat (hits) begin
      word.kind = LK_HIT;
      word.word = $urandom;
      if (word.word[23:16] == 8'hFF)
        word.word[23:16] = 8'hFE;
      stimulus.push_back(word);
      if (module_image[word.word[23:16]][11:10] == 2'b11)
        expected_range_errors++;
      else
        expected.push_back(convert(word, event_number));
    end
    word.kind = bad_end ? LK_END_BAD : LK_TRAILER;
    word.word = {8'hFF, 4'h2, 12'($urandom)};
    stimulus.push_back(word);
    expected.push_back(convert(word, event_number));
  endtask

  // The handshake is sampled before the edge, in the same block that drives the next word.
  int gap_percent = 0;

  always @(posedge clk) begin
    if (in_valid && in_ready)
      void'(stimulus.pop_front());
    if (stimulus.size() != 0) begin
      in_word  <= stimulus[0];
      in_valid <= ($urandom % 100) >= gap_percent;
    end else begin
      in_valid <= 1'b0;
    end
  end

  task automatic drive(input int gap);
    gap_percent = gap;
    do @(posedge clk); while (stimulus.size() != 0 || in_valid);
  endtask

  task automatic drain();
    repeat (200) @(posedge clk);
  endtask

  // TESTS
  initial begin
    int readback_errors;
    int cycles;
    int start_count;
    bit ready_in_reset;

    in_word = '0;
    ready_in_reset = 1'b0;
    repeat (4) @(posedge clk);
    ready_in_reset = in_ready;
    check(!ready_in_reset && !out_valid, "no transfer during reset");
    rst <= 1'b0;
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

    // read back through the host port, two cycles after the address
    readback_errors = 0;
    for (int i = 0; i < 64; i++) begin
      int address;
      bit segment;
      address = $urandom % 2048;
      segment = i[0];
      @(posedge clk);
      tbl_segment <= segment;
      tbl_addr    <= 11'(address);
      @(posedge clk);
      @(posedge clk);
      #1;
      if (segment ? tbl_rdata !== segment_image[address]
                  : tbl_rdata !== {18'b0, module_image[address % 256]})
        readback_errors++;
    end
    check(readback_errors == 0, "table read-back");

    // directed rounding cases
    begin
      link_word_t word;
      int strips [6] = '{0, 1, 31, 32, 33, 255};
      word.kind = LK_HEADER;
      word.word = {8'hFF, 4'h1, 12'hABC};
      stimulus.push_back(word);
      expected.push_back(convert(word, 'hABC));
      foreach (strips[s])
        for (int m = 8; m <= 9; m++)
          for (int c = 0; c < 2; c++)
            for (int zseg = 0; zseg < 32; zseg += 31) begin
              word.kind = LK_HIT;
              word.word = {8'(m), 3'(c), 8'(strips[s]), 5'(zseg)};
              stimulus.push_back(word);
              expected.push_back(convert(word, 'hABC));
            end
      word.kind = LK_TRAILER;
      word.word = {8'hFF, 4'h2, 12'h000};
      stimulus.push_back(word);
      expected.push_back(convert(word, 'hABC));
      mismatches = 0;
      drive(0);
      drain();
      check(mismatches == 0 && expected.size() == 0, "rounding and wrap extremes");
    end

    // unused modules dropped with a pulse each
    begin
      link_word_t word;
      expected_range_errors = 0;
      range_errors = 0;
      mismatches = 0;
      word.kind = LK_HEADER;
      word.word = {8'hFF, 4'h1, 12'd5};
      stimulus.push_back(word);
      expected.push_back(convert(word, 5));
      for (int m = 0; m < 8; m++) begin
        word.kind = LK_HIT;
        word.word = {8'(m), 16'h1234};
        stimulus.push_back(word);
        if (m >= 6)
          expected_range_errors++;
        else
          expected.push_back(convert(word, 5));
      end
      word.kind = LK_TRAILER;
      word.word = {8'hFF, 4'h2, 12'd0};
      stimulus.push_back(word);
      expected.push_back(convert(word, 5));
      drive(0);
      drain();
      check(mismatches == 0 && expected.size() == 0 && range_errors == 2
            && expected_range_errors == 2, "layers 6 and 7 dropped and counted");
    end

    // full rate: one word a cycle with out_ready high
    begin
      mismatches = 0;
      received = 0;
      expected_range_errors = 0;
      range_errors = 0;
      for (int e = 0; e < 10; e++)
        build_event(100 + e, 98, 1'b0);
      start_count = stimulus.size();
      cycles = 0;
      fork
        drive(0);
        begin
          while (stimulus.size() != 0) begin
            @(posedge clk);
            cycles++;
          end
        end
      join
      drain();
      check(mismatches == 0 && expected.size() == 0 && cycles <= start_count + 2,
            $sformatf("one word per cycle (%0d words in %0d cycles)", start_count, cycles));
    end

    // random gaps and back-pressure, bad trailers, event numbers carried to trailers
    begin
      mismatches = 0;
      expected_range_errors = 0;
      range_errors = 0;
      random_ready = 60;
      for (int e = 0; e < 40; e++)
        build_event(4090 + e, $urandom % 60, e % 7 == 3);
      drive(30);
      repeat (2000) @(posedge clk);
      random_ready = 0;
      drain();
      check(mismatches == 0 && expected.size() == 0 && range_errors == expected_range_errors,
            $sformatf("gaps and back-pressure (%0d range errors)", range_errors));
    end

    // reset in mid-traffic, then an access in the first cycle after it ends
    begin
      for (int e = 0; e < 4; e++)
        build_event(200 + e, 40, 1'b0);
      fork
        drive(0);
        begin
          repeat (30) @(posedge clk);
          rst <= 1'b1;
        end
      join_any
      disable fork;
      stimulus.delete();
      expected.delete();
      mismatches = 0;
      repeat (3) @(posedge clk);
      ready_in_reset = in_ready;
      rst <= 1'b0;
      received = 0;
      build_event(300, 5, 1'b0);
      drive(0);
      drain();
      check(!ready_in_reset && mismatches == 0 && expected.size() == 0 && received == 7,
            "reset in mid-traffic and first access after it");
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
