// Self-checking unit testbench of the layer bin store.
`timescale 1ns / 1ps

module tb_layer_store;
  import jroi_pkg::*;
  import store_pkg::*;

  localparam int SCRUB_TIMEOUT = 4000;

  // CLOCK AND DUT
  `include "store_dut.svh"

  // MONITORS
  longint unsigned cycle = 0;
  int n_hit, n_overflow, n_scrub, n_range, n_redo, n_hazard, n_clash;
  int filed_count [int];
  longint unsigned filed_cycle [int];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    n_hit <= n_hit + int'(cnt_hit);
    n_overflow <= n_overflow + int'(cnt_overflow);
    n_scrub <= n_scrub + int'(cnt_scrub);
    n_range <= n_range + int'(cnt_range_error);
    n_redo <= n_redo + int'(dut.write_blocked);
    if (filed) begin
      filed_count[int'(filed_event)] = filed_count.exists(int'(filed_event))
                                     ? filed_count[int'(filed_event)] + 1 : 1;
      filed_cycle[int'(filed_event)] = cycle;
    end
  end

  // Port A must never write an address that port B reads in the same cycle,
  // and the cascade and the scrubber must never share a block.
  always @(posedge clk) begin
    for (int slot = 0; slot < NUM_SLOTS; slot++)
      for (int half = 0; half < 2; half++) begin
        if (!rst && dut.a_we[slot][half] && dut.b_ce[half] && dut.a_addr[slot][half] == dut.b_addr) begin
          n_hazard <= n_hazard + 1;
          $display("HAZARD cycle %0d: port A writes slot %0d half %0d address %0d while port B reads it (cascade %0d, scrub %0d, full scrub %0d, filing column %0d)",
                   cycle, slot, half, dut.b_addr, dut.token[2*slot].write, dut.scrub_write[half],
                   dut.fs_write, dut.filing_column);
        end
        if (!rst && dut.token[2*slot].write && dut.token[2*slot].half == 1'(half)
            && (dut.scrub_read[half] || dut.scrub_write[half]))
          n_clash <= n_clash + 1;
      end
  end

  // A switch into a half is prepared in the cycle before its pop, and only when no scrub
  // read or write of that half is in flight then.
  logic [1:0] scrub_in_flight, scrub_in_flight_q;
  int n_early_switch, n_scrub_wait;

  always_comb
    for (int half = 0; half < 2; half++)
      scrub_in_flight[half] = dut.scrub_next[2*half] || dut.scrub_next[2*half+1]
                           || (dut.read1_valid && dut.read1_half == 1'(half))
                           || (dut.read2_valid && dut.read2_half == 1'(half))
                           || (dut.write_valid && dut.write_half == 1'(half));

  always @(posedge clk) begin
    scrub_in_flight_q <= scrub_in_flight;
    if (!rst && dut.head_waiting && scrub_in_flight[dut.head_column[1]])
      n_scrub_wait <= n_scrub_wait + 1;
    if (!rst && dut.switch_pop && scrub_in_flight_q[dut.head_column[1]]) begin
      n_early_switch <= n_early_switch + 1;
      $display("EARLY SWITCH cycle %0d: event %0d filed into column %0d with a scrub of its half in flight",
               cycle, dut.head.event_number, dut.head_column);
    end
  end

  // REFERENCE
  bin_base_t  ref_base [NUM_BINS];
  int         ref_event [NUM_COLUMNS];
  slot_word_t ref_words [NUM_COLUMNS][NUM_BINS][$];
  int         ref_overflow, ref_range, ref_hits;
  int         push_event = -1;
  layer_word_t push_queue [$];

  function automatic bit in_range_of(layer_word_t word, bin_base_t base, output slot_word_t slot);
    int dphi, dz, dr;
    dphi = (int'(word.phi) - int'(base.phi)) & 32'h3FFFF;
    dz = int'($signed(word.z)) - int'($signed(base.z));
    dr = int'(word.r) - int'(base.r);
    slot = '{valid: 1'b1, tag: word.event_number[TAG_BITS-1:0], dphi: 13'(dphi), dz: 8'(dz), dr: 7'(dr)};
    return dphi < 8192 && dz >= 0 && dz <= 255 && dr >= 0 && dr <= 127;
  endfunction

  function automatic void reference_start(int event_number);
    int column = event_number % 4;
    if (event_number == push_event)
      return;
    push_event = event_number;
    ref_event[column] = event_number;
    for (int bin = 0; bin < NUM_BINS; bin++)
      ref_words[column][bin].delete();
  endfunction

  // The words below are queued for the input driver in order.
  function automatic void push_hit(int event_number, int bin, logic [17:0] phi,
                                   logic [12:0] z, logic [13:0] r);
    layer_word_t word;
    slot_word_t slot;
    int column = event_number % 4;
    word = '{marker: 1'b0, event_number: EVENT_BITS'(event_number), bin: 9'(bin), phi: phi, z: z, r: r};
    reference_start(event_number);
    push_queue.push_back(word);
    if (in_range_of(word, ref_base[bin], slot)) begin
      ref_hits++;
      if (ref_words[column][bin].size() >= NUM_SLOTS)
        ref_overflow++;
      ref_words[column][bin].push_front(slot);
    end else begin
      ref_range++;
    end
  endfunction

  function automatic void push_offset_hit(int event_number, int bin, int dphi, int dz, int dr);
    bin_base_t base = ref_base[bin];
    push_hit(event_number, bin, 18'(int'(base.phi) + dphi), 13'(int'($signed(base.z)) + dz),
             14'(int'(base.r) + dr));
  endfunction

  function automatic void push_marker(int event_number);
    layer_word_t word = '0;
    word.marker = 1'b1;
    word.event_number = EVENT_BITS'(event_number);
    reference_start(event_number);
    push_queue.push_back(word);
  endfunction

  `include "store_driver.svh"

  // TASKS
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_scrub_done(string where);
    int waited = 0;
    while (scrub_busy && waited < SCRUB_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (scrub_busy)
      error($sformatf("%s: full scrub not done after %0d cycles", where, waited));
  endtask

  task automatic wait_input_drained();
    int waited = 0;
    while (push_queue.size() != 0 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (push_queue.size() != 0)
      error("input queue not drained");
  endtask

  task automatic wait_filed(int event_number, int timeout = 2000);
    int waited = 0;
    while (!filed_count.exists(event_number & 12'hFFF) && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (!filed_count.exists(event_number & 12'hFFF))
      error($sformatf("event %0d not filed", event_number));
  endtask

  // Engine e presents a read in a cycle whose read_slot is e, and the result
  // must come back exactly READ_LATENCY cycles later.
  task automatic query(int engine, int column, int bin, output slot_word_t words [NUM_SLOTS],
                       output bin_base_t base);
    longint unsigned issued;
    int waited = 0;
    @(negedge clk);
    while (read_slot != 1'(engine))
      @(negedge clk);
    rd_en[engine] = 1'b1;
    rd_bin[engine] = 9'(bin);
    rd_column[engine] = 2'(column);
    @(posedge clk);
    issued = cycle;
    @(negedge clk);
    rd_en[engine] = 1'b0;
    do begin
      @(posedge clk);
      waited++;
    end while (!rd_valid[engine] && waited < 20);
    if (!rd_valid[engine])
      error($sformatf("engine %0d: no rd_valid", engine));
    else if (cycle - issued != READ_LATENCY)
      error($sformatf("engine %0d: read latency %0d", engine, cycle - issued));
    words = rd_words[engine];
    base = rd_base[engine];
  endtask

  // Live words must be the newest hits of the column's event, newest first.
  // Below them a slot may hold anything but a valid word of that event.
  task automatic check_bin(int engine, int column, int bin, string where);
    slot_word_t words [NUM_SLOTS];
    bin_base_t base;
    int live;
    query(engine, column, bin, words, base);
    if (base !== ref_base[bin])
      error($sformatf("%s: column %0d bin %0d base %h, expected %h", where, column, bin, base, ref_base[bin]));
    live = ref_words[column][bin].size() < NUM_SLOTS ? ref_words[column][bin].size() : NUM_SLOTS;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      if (slot < live) begin
        if (words[slot] !== ref_words[column][bin][slot])
          error($sformatf("%s: column %0d bin %0d slot %0d is %h, expected %h", where, column, bin,
                          slot, words[slot], ref_words[column][bin][slot]));
      end else if (words[slot].valid && words[slot].tag == TAG_BITS'(ref_event[column])) begin
        error($sformatf("%s: column %0d bin %0d slot %0d holds a stray word %h of event %0d",
                        where, column, bin, slot, words[slot], ref_event[column]));
      end
    end
  endtask

  task automatic check_empty(int engine, int column, int bin, string where);
    slot_word_t words [NUM_SLOTS];
    bin_base_t base;
    query(engine, column, bin, words, base);
    for (int slot = 0; slot < NUM_SLOTS; slot++)
      if (words[slot].valid)
        error($sformatf("%s: column %0d bin %0d slot %0d still valid (%h)", where, column, bin,
                        slot, words[slot]));
  endtask

  function automatic bin_base_t random_base();
    bin_base_t base;
    base.phi = 18'($urandom);
    base.z = 13'($urandom_range(0, 7000)) - 13'd3500;
    base.r = 14'($urandom_range(0, 16000));
    return base;
  endfunction

  task automatic load_table();
    for (int bin = 0; bin < NUM_BINS; bin++)
      write_base(bin, random_base());
  endtask

  task automatic reset_counters();
    @(negedge clk);
    n_hit = 0;
    n_overflow = 0;
    n_scrub = 0;
    n_range = 0;
    n_redo = 0;
    ref_overflow = 0;
    ref_range = 0;
    ref_hits = 0;
    filed_count.delete();
  endtask

  task automatic do_full_scrub();
    @(negedge clk);
    full_scrub = 1'b1;
    @(negedge clk);
    full_scrub = 1'b0;
    wait_scrub_done("full scrub");
  endtask

  // TEST: RESET SCRUB
  task automatic test_reset_scrub();
    int busy_cycles = 0;
    rst = 1'b1;
    cycles(4);
    @(negedge clk);
    rst = 1'b0;
    while (scrub_busy && busy_cycles < SCRUB_TIMEOUT) begin
      if (in_ready)
        error("in_ready high during the reset scrub");
      @(negedge clk);
      busy_cycles++;
    end
    if (busy_cycles < 1024 || scrub_busy)
      error($sformatf("reset scrub took %0d cycles", busy_cycles));
    cycles(2);
    if (!in_ready)
      error("in_ready low after the reset scrub");
    for (int column = 0; column < NUM_COLUMNS; column++)
      for (int bin = 0; bin < NUM_BINS; bin++)
        check_empty(bin % 2, column, bin, "after reset");
    $display("  reset scrub: scrub_busy for %0d cycles", busy_cycles);
    report("reset scrub clears every block, in_ready low until done");
  endtask

  // TEST: BIN-BASE TABLE
  task automatic test_table();
    load_table();
    for (int trial = 0; trial < 64; trial++) begin
      int bin = $urandom_range(0, NUM_BINS - 1);
      @(negedge clk);
      tbl_addr = 9'(bin);
      cycles(20);
      if (tbl_rdata !== ref_base[bin])
        error($sformatf("table bin %0d reads %h, expected %h", bin, tbl_rdata, ref_base[bin]));
    end
    report("bin-base table host write and read");
  endtask

  // TEST: DR-1 BACK-TO-BACK
  task automatic test_back_to_back();
    int event_number = 8;
    int bin = 77;
    longint unsigned first_pop = 0;
    int pops = 0;
    reset_counters();
    release_column(event_number);
    @(negedge clk);
    input_paused = 1;
    for (int hit = 0; hit < 6; hit++)
      push_offset_hit(event_number, bin, 100 * hit + 1, hit + 3, hit + 5);
    push_marker(event_number);
    @(negedge clk);
    input_paused = 0;
    fork
      begin
        // every hit must enter the cascade in consecutive cycles
        int waited = 0;
        while (pops < 6 && waited < 100) begin
          @(posedge clk);
          waited++;
          if (dut.token[0].write) begin
            if (pops == 0)
              first_pop = cycle;
            else if (cycle != first_pop + longint'(pops))
              error("hits did not reach slot 0 back to back");
            pops++;
          end
        end
      end
      wait_filed(event_number);
    join
    cycles(4);
    if (filed_count[event_number] != 1)
      error($sformatf("filed pulsed %0d times", filed_count[event_number]));
    if (filed_cycle[event_number] < first_pop + 5 + 2 * (NUM_SLOTS - 1) + 1)
      error("filed before the last hit wrote slot 3");
    if (n_overflow != 2 || ref_overflow != 2)
      error($sformatf("overflow count %0d, expected 2", n_overflow));
    if (n_hit != 6)
      error($sformatf("hit count %0d, expected 6", n_hit));
    check_bin(0, event_number % 4, bin, "back-to-back");
    report("DR-1 six back-to-back hits to one bin, four newest kept, two overflows");
  endtask

  // TEST: RANGE
  task automatic test_range();
    int event_number = 9;
    reset_counters();
    release_column(event_number);
    push_offset_hit(event_number, 10, 8191, 255, 127);
    push_offset_hit(event_number, 10, 0, 0, 0);
    push_offset_hit(event_number, 10, 8192, 0, 0);
    push_offset_hit(event_number, 10, -1, 0, 0);
    push_offset_hit(event_number, 11, 0, -1, 0);
    push_offset_hit(event_number, 11, 0, 256, 0);
    push_offset_hit(event_number, 11, 0, 0, -1);
    push_offset_hit(event_number, 11, 0, 0, 128);
    push_marker(event_number);
    wait_filed(event_number);
    cycles(4);
    if (n_range != 6 || ref_range != 6)
      error($sformatf("range errors %0d, expected 6", n_range));
    if (n_hit != 2)
      error($sformatf("hit count %0d, expected 2", n_hit));
    check_bin(0, event_number % 4, 10, "range");
    check_bin(1, event_number % 4, 11, "range");
    report("range limits: offsets at the limits kept, outside dropped and counted");
  endtask

  // TEST: QUERIES
  task automatic test_queries();
    reset_counters();
    for (int event_number = 12; event_number < 16; event_number++) begin
      release_column(event_number);
      for (int hit = 0; hit < 200; hit++)
        push_offset_hit(event_number, $urandom_range(0, 63), $urandom_range(0, 8191),
                        $urandom_range(0, 255), $urandom_range(0, 127));
      push_marker(event_number);
    end
    wait_filed(15, 5000);
    cycles(4);
    for (int column = 0; column < NUM_COLUMNS; column++)
      for (int bin = 0; bin < 80; bin++)
        check_bin((bin + column) % 2, column, bin, "queries");
    if (n_overflow != ref_overflow)
      error($sformatf("overflow count %0d, expected %0d", n_overflow, ref_overflow));
    if (n_hit != ref_hits)
      error($sformatf("hit count %0d, expected %0d", n_hit, ref_hits));
    report("queries on both engines return what was filed, with the bin base");
  endtask

  // TEST: COLUMN HOLD
  task automatic test_column_hold();
    int event_number = 16;
    @(negedge clk);
    col_live[0] = 1'b1;
    col_event[0] = 12;
    push_offset_hit(event_number, 5, 1, 1, 1);
    push_marker(event_number);
    cycles(100);
    if (filed_count.exists(event_number) || n_hit != ref_hits - 1)
      error("event 16 was filed over live event 12");
    release_column(event_number);
    wait_filed(event_number);
    check_bin(0, 0, 5, "column hold");
    report("filing of E+4 waits until its column is released");
  endtask

  // TEST: SCRUBBER
  // Columns 0 and 1 are filed, then filing moves to half 1. Column 0 is
  // expired and column 1 stays live, so after one pass only column 0 is empty.
  task automatic test_scrubber();
    int scrubbed_before;
    do_full_scrub();
    reset_counters();
    for (int event_number = 20; event_number < 22; event_number++) begin
      release_column(event_number);
      for (int hit = 0; hit < 300; hit++)
        push_offset_hit(event_number, $urandom_range(0, 511), $urandom_range(0, 8191),
                        $urandom_range(0, 255), $urandom_range(0, 127));
      push_marker(event_number);
    end
    release_column(22);
    push_marker(22);
    wait_filed(22, 5000);
    @(negedge clk);
    col_live[0] = 1'b0;
    scrubbed_before = n_scrub;
    cycles(2 * 2048 + 100);
    for (int bin = 0; bin < NUM_BINS; bin++) begin
      check_empty(0, 0, bin, "expired column");
      check_bin(1, 1, bin, "live column");
    end
    begin
      int expected = 0;
      for (int bin = 0; bin < NUM_BINS; bin++)
        expected += ref_words[0][bin].size() < NUM_SLOTS ? ref_words[0][bin].size() : NUM_SLOTS;
      if (n_scrub - scrubbed_before != expected)
        error($sformatf("scrub count %0d, expected %0d", n_scrub - scrubbed_before, expected));
      $display("  scrubber: %0d words invalidated", n_scrub - scrubbed_before);
    end
    report("scrubber invalidates an expired column and keeps a live one");
  endtask

  // TEST: DR-7
  // Event E left a word in column 0, bin 37, and has expired. The first hit of
  // E+4 goes to the same bin and reaches the head of the FIFO while the
  // scrubber is at that address, at offsets around the collision.
  task automatic test_switch_race();
    int bin = 37;
    int covered = 0;
    for (int offset = -4; offset <= 8; offset++) begin
      int base_event = 100 + 8 * (offset + 4);
      bit seen = 0;
      for (int event_number = base_event; event_number < base_event + 4; event_number++) begin
        release_column(event_number);
        if (event_number == base_event)
          push_offset_hit(event_number, bin, 11, 12, 13);
        push_marker(event_number);
      end
      wait_filed(base_event + 3);
      release_column(base_event + 4);
      input_paused = 1;
      push_offset_hit(base_event + 4, bin, 21, 22, 23);
      push_marker(base_event + 4);
      begin
        int waited = 0;
        @(negedge clk);
        while (!(dut.scrub_issue && dut.scrub_column == 2'd0 && int'(dut.scrub_bin[0]) == bin - offset)
               && waited < 8000) begin
          @(negedge clk);
          waited++;
        end
        if (waited >= 8000)
          error("scrubber never reached the bin");
      end
      input_paused = 0;
      fork
        begin : watch
          forever begin
            @(posedge clk);
            if (dut.head_valid && dut.head_switch && !dut.head.marker
                && ((dut.read1_valid && dut.read1_addr == 10'(bin))
                 || (dut.read2_valid && dut.read2_addr == 10'(bin))
                 || (dut.write_valid && dut.write_addr == 10'(bin))))
              seen = 1;
          end
        end
        wait_filed(base_event + 4);
      join_any
      disable watch;
      covered += int'(seen);
      check_bin(0, 0, bin, $sformatf("switch race, offset %0d", offset));
    end
    $display("  switch race: the first hit met a pending scrub of its bin in %0d of 13 trials", covered);
    if (covered == 0)
      error("the first hit of E+4 never met a pending scrub of its bin");
    report("DR-7 first hit of E+4 survives a scrub of its bin at the column switch");
  endtask

  // TEST: SCRUB POSTPONED BY PORT B
  // Column 0 is expired with stale words in bins 0 to 63. Both engines read
  // exactly the address whose invalidate is due next, so every such write
  // meets a port B read. A request reaches port B two cycles after it is
  // presented, so it follows the read that is one stage from its judgement.
  // After the burst the scrubber must finish the column.
  task automatic test_scrub_contention();
    int hazards_before;
    do_full_scrub();
    reset_counters();
    hazards_before = n_hazard;
    release_column(400);
    for (int hit = 0; hit < 256; hit++)
      push_offset_hit(400, hit % 64, hit, 1, 1);
    push_marker(400);
    release_column(401);
    push_marker(401);
    release_column(402);
    push_marker(402);
    wait_filed(402, 5000);
    @(negedge clk);
    col_live[0] = 1'b0;
    repeat (3000) begin
      @(negedge clk);
      rd_en[read_slot] = dut.read1_valid && !dut.read1_half;
      rd_bin[read_slot] = dut.read1_addr[8:0];
      rd_column[read_slot] = {1'b0, dut.read1_addr[9]};
      rd_en[!read_slot] = 1'b0;
    end
    @(negedge clk);
    rd_en[0] = 1'b0;
    rd_en[1] = 1'b0;
    cycles(2 * 2048 + 100);
    for (int bin = 0; bin < 64; bin++)
      check_empty(bin % 2, 0, bin, "after contention");
    if (n_redo == 0)
      error("no scrub write was postponed");
    if (n_hazard != hazards_before)
      error($sformatf("%0d port A/B same-address cycles", n_hazard - hazards_before));
    $display("  contention: %0d scrub writes postponed, %0d words invalidated", n_redo, n_scrub);
    report("scrub write postponed while port B reads its address, column cleared after");
  endtask

  // TEST: RANDOM TRAFFIC
  // Hits go to 16 bins so that queries and scrub writes meet often. The
  // engines read only filed columns that have not been released again.
  bit queryable [NUM_COLUMNS];
  int readers [NUM_COLUMNS];
  bit traffic_done;

  task automatic engine_traffic(int engine);
    while (!traffic_done) begin
      int column = $urandom_range(0, 3);
      if (queryable[column]) begin
        readers[column]++;
        check_bin(engine, column, $urandom_range(0, 15), "random traffic");
        readers[column]--;
      end else begin
        @(negedge clk);
      end
    end
  endtask

  task automatic test_random_traffic();
    int hazards_before = n_hazard;
    int first_event = 1000;
    int last_event = 1080;
    do_full_scrub();
    reset_counters();
    traffic_done = 0;
    foreach (queryable[column])
      queryable[column] = 0;
    fork
      engine_traffic(0);
      engine_traffic(1);
      begin
        for (int event_number = first_event; event_number < last_event; event_number++) begin
          int column = event_number % 4;
          int hits = $urandom_range(20, 100);
          queryable[column] = 0;
          while (readers[column] != 0)
            @(negedge clk);
          release_column(event_number);
          for (int hit = 0; hit < hits; hit++)
            if ($urandom_range(0, 19) == 0)
              push_offset_hit(event_number, $urandom_range(0, 15), 9000, 0, 0);
            else
              push_offset_hit(event_number, $urandom_range(0, 15), $urandom_range(0, 8191),
                              $urandom_range(0, 255), $urandom_range(0, 127));
          push_marker(event_number);
          if (event_number - 1 >= first_event) begin
            wait_filed(event_number - 1, 5000);
            queryable[(event_number - 1) % 4] = 1;
          end
          cycles($urandom_range(20, 120));
          if ($urandom_range(0, 3) == 0) begin
            @(negedge clk);
            tbl_addr = 9'($urandom_range(0, 15));
          end
        end
        wait_filed(last_event - 1, 5000);
        cycles(200);
        traffic_done = 1;
      end
    join
    if (n_overflow != ref_overflow)
      error($sformatf("overflow count %0d, expected %0d", n_overflow, ref_overflow));
    if (n_range != ref_range)
      error($sformatf("range errors %0d, expected %0d", n_range, ref_range));
    if (n_hazard != hazards_before)
      error($sformatf("%0d port A/B same-address cycles", n_hazard - hazards_before));
    $display("  random traffic: %0d hits, %0d overflows, %0d scrubbed, %0d scrub writes postponed",
             n_hit, n_overflow, n_scrub, n_redo);
    report("random traffic: results match and port A never writes what port B reads");
  endtask

  // TEST: DR-24
  // Every switch into half 1 is held until 100 cycles into its slot, as the
  // longest E+4 hold does once the router latency is added, and every event
  // files 24 hits. The longest gap between two scrub reads of one address is
  // the visit period without invalidates. With an invalidate at every address
  // a visit takes twice that, which must stay within the 124 events between
  // the expiry of an event and the first event that can alias its tag.
  localparam int SLOT_CYCLES = 80;
  localparam int HELD_CYCLES = 100;
  localparam int ALIAS_EVENTS = 124;
  bit scrub_watch, watching;
  longint unsigned last_read [2 * NUM_COLUMNS * NUM_BINS / 2];
  longint unsigned longest_gap;

  always @(posedge clk)
    if (scrub_watch && !watching) begin
      foreach (last_read[address])
        last_read[address] = cycle;
      longest_gap = 0;
      watching = 1;
    end else if (!scrub_watch && watching) begin
      foreach (last_read[address])
        if (cycle - last_read[address] > longest_gap)
          longest_gap = cycle - last_read[address];
      watching = 0;
    end else if (watching) begin
      for (int half = 0; half < 2; half++)
        if (dut.scrub_read[half]) begin
          int address;
          address = int'({1'(half), dut.a_addr[0][half]});
          if (cycle - last_read[address] > longest_gap)
            longest_gap = cycle - last_read[address];
          last_read[address] = cycle;
        end
    end

  task automatic test_held_switch();
    int first_event = 2000;
    int events = 200;
    longint unsigned slot_start;
    real visit_events;
    do_full_scrub();
    reset_counters();
    slot_start = cycle;
    for (int event_number = first_event; event_number < first_event + events; event_number++) begin
      int offset = event_number % 4 == 2 ? HELD_CYCLES : 0;
      if (event_number == first_event + 20)
        scrub_watch = 1;
      while (cycle < slot_start + longint'(offset))
        @(posedge clk);
      release_column(event_number);
      for (int hit = 0; hit < 24; hit++)
        push_offset_hit(event_number, $urandom_range(0, 511), $urandom_range(0, 8191),
                        $urandom_range(0, 255), $urandom_range(0, 127));
      push_marker(event_number);
      slot_start += SLOT_CYCLES;
    end
    while (cycle < slot_start)
      @(posedge clk);
    scrub_watch = 0;
    cycles(2);
    wait_filed(first_event + events - 1, 5000);
    visit_events = 2.0 * real'(longest_gap) / real'(SLOT_CYCLES);
    $display("  held switch: longest gap between scrub reads %0d cycles, visit with invalidates %0.1f events",
             longest_gap, visit_events);
    if (visit_events > real'(ALIAS_EVENTS))
      error($sformatf("visit period %0.1f events exceeds %0d", visit_events, ALIAS_EVENTS));
    report("DR-24 scrub visit period within the tag alias limit under the held switch pattern");
  endtask

  // TEST: FULL SCRUB
  task automatic test_full_scrub();
    int busy = 0;
    int event_number = 300;
    release_column(event_number);
    for (int hit = 0; hit < 50; hit++)
      push_offset_hit(event_number, hit, 5, 5, 5);
    push_marker(event_number);
    wait_filed(event_number);
    @(negedge clk);
    full_scrub = 1'b1;
    @(negedge clk);
    full_scrub = 1'b0;
    release_column(event_number + 1);
    push_offset_hit(event_number + 1, 3, 7, 7, 7);
    push_marker(event_number + 1);
    while (scrub_busy && busy < SCRUB_TIMEOUT) begin
      if (in_ready)
        error("in_ready high during the full scrub");
      @(negedge clk);
      busy++;
    end
    if (busy < 1024)
      error($sformatf("full scrub took only %0d cycles", busy));
    for (int column = 0; column < NUM_COLUMNS; column++)
      for (int bin = 0; bin < 64; bin++)
        if (!(column == 1 && bin == 3))
          check_empty(bin % 2, column, bin, "after full scrub");
    wait_filed(event_number + 1);
    check_bin(0, 1, 3, "after full scrub");
    report("full scrub clears every block with in_ready low, filing resumes after");
  endtask

  // TEST: HAZARD MONITOR
  task automatic test_monitors();
    if (n_hazard != 0)
      error($sformatf("%0d port A/B same-address cycles in the run", n_hazard));
    if (n_clash != 0)
      error($sformatf("%0d cycles with the cascade and the scrubber on one block", n_clash));
    if (n_early_switch != 0)
      error($sformatf("%0d column switches with a scrub of their half in flight", n_early_switch));
    if (n_scrub_wait == 0)
      error("no column switch waited for the scrubber");
    $display("  monitors: %0d cycles of a switch waiting for the scrubber", n_scrub_wait);
    report("no port A/B same-address write, no cascade/scrubber clash and no early switch in the whole run");
  endtask

  // SEQUENCE
  initial begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      rd_en[engine] = 1'b0;
      rd_bin[engine] = '0;
      rd_column[engine] = '0;
    end
    foreach (col_event[column])
      col_event[column] = '0;
    in_word = '0;
    errors = 0;
    test_reset_scrub();
    test_table();
    test_back_to_back();
    test_range();
    test_queries();
    test_column_hold();
    test_scrubber();
    test_switch_race();
    test_scrub_contention();
    test_random_traffic();
    test_held_switch();
    test_full_scrub();
    test_monitors();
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
