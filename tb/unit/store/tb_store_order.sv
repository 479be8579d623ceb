// Directed testbench of the layer store's filed pulse against its last cascade writes.
`timescale 1ns / 1ps

module tb_store_order;
  import jroi_pkg::*;
  import store_pkg::*;

  localparam int FILED_STAGE = 6;   // marker stage in the cycle of filed
  localparam int READ_DELAY = 8;    // first port B read of an event after its filed
  localparam int REQUEST_CYCLES = 2;  // rd_en to b_ce

  // CLOCK AND DUT
  `include "store_dut.svh"

  // MONITORS
  // Everything is sampled at the falling edge, where cycle names the cycle in progress.
  longint unsigned cycle = 0;
  int writes [int];                  // cascade writes of an event, up to the cycle before
  longint unsigned filed_cycle [int];
  longint unsigned marker_cycle [int];
  bit          marker_behind_hit [int];  // the event's last hit is one stage ahead
  int expected_writes [int];
  int hazards;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    int event_number;
    if (!rst && dut.token[0].marker) begin
      marker_cycle[int'(dut.token[0].event_number)] = cycle;
      marker_behind_hit[int'(dut.token[0].event_number)] =
        dut.token[1].write && dut.token[1].event_number == dut.token[0].event_number;
    end

    // filed first, so that a write in the cycle of the pulse counts as late
    if (!rst && filed) begin
      int done;
      event_number = int'(filed_event);
      done = writes.exists(event_number) ? writes[event_number] : 0;
      filed_cycle[event_number] = cycle;
      if (expected_writes.exists(event_number) && done != expected_writes[event_number])
        error($sformatf("filed of event %0d with %0d of its %0d cascade writes done",
                        event_number, done, expected_writes[event_number]));
    end

    for (int slot = 0; slot < NUM_SLOTS; slot++)
      for (int half = 0; half < 2; half++) begin
        if (!rst && dut.token[2*slot].write && dut.token[2*slot].half == 1'(half)
            && dut.a_we[slot][half]) begin
          event_number = int'(dut.token[2*slot].event_number);
          writes[event_number] = writes.exists(event_number) ? writes[event_number] + 1 : 1;
          if (filed_cycle.exists(event_number))
            error($sformatf("event %0d writes slot %0d %0d cycles after its filed", event_number,
                            slot, cycle - filed_cycle[event_number]));
        end
        if (!rst && dut.a_ce[slot][half] && dut.a_we[slot][half] && dut.b_ce[half]
            && dut.a_addr[slot][half] == dut.b_addr) begin
          hazards++;
          $display("  cycle %0d: port A writes slot %0d, half %0d, address %03h while port B reads it",
                   cycle, slot, half, dut.b_addr);
        end
      end
  end

  // REFERENCE
  bin_base_t  ref_base [NUM_BINS];
  slot_word_t ref_words [int][$];    // newest first, one queue a bin
  layer_word_t push_queue [$];

  function automatic slot_word_t slot_word(int event_number, int dphi, int dz, int dr);
    return '{valid: 1'b1, tag: TAG_BITS'(event_number), dphi: 13'(dphi), dz: 8'(dz), dr: 7'(dr)};
  endfunction

  // Offsets are in range, so every hit is filed.
  function automatic void push_hit(int event_number, int bin, int dphi, int dz, int dr);
    bin_base_t base = ref_base[bin];
    layer_word_t word;
    word = '{marker: 1'b0, event_number: EVENT_BITS'(event_number), bin: 9'(bin),
             phi: 18'(int'(base.phi) + dphi), z: 13'(int'($signed(base.z)) + dz),
             r: 14'(int'(base.r) + dr)};
    push_queue.push_back(word);
    ref_words[bin].push_front(slot_word(event_number, dphi, dz, dr));
    expected_writes[event_number] = expected_writes.exists(event_number)
                                  ? expected_writes[event_number] + NUM_SLOTS : NUM_SLOTS;
  endfunction

  function automatic void push_marker(int event_number);
    layer_word_t word = '0;
    word.marker = 1'b1;
    word.event_number = EVENT_BITS'(event_number);
    push_queue.push_back(word);
  endfunction

  `include "store_driver.svh"

  // TASKS
  task automatic until_cycle(longint unsigned target);
    do
      @(negedge clk);
    while (cycle < target);
  endtask

  // A hit is given as {bin, dphi}, and its dz and dr follow from its place in the list.
  typedef int hit_list_t [$][2];

  // TRIAL
  // The hits and the marker of one event enter the cascade back to back. Port B reads one bin
  // of the event with b_ce in the cycle filed + delay, which comes from the marker's entry into
  // stage 0 so that delays below the request time can be tried. A read that the store model
  // says meets the last slot 3 write must show that write on port A, and any other read must
  // return the newest four hits of the bin, newest first.
  task automatic trial(int event_number, hit_list_t hits, int read_bin, int delay,
                       string name);
    int column = event_number % 4;
    int last_bin = hits[hits.size() - 1][0];
    int engine;
    int hazards_before = hazards;
    longint unsigned entry, read_cycle, request_cycle;
    slot_word_t words [NUM_SLOTS];
    bit meets_write;

    foreach (ref_words[bin])
      ref_words[bin].delete();
    release_column(event_number);
    input_paused = 1;
    foreach (hits[hit])
      push_hit(event_number, hits[hit][0], hits[hit][1], hit + 1, hit + 2);
    push_marker(event_number);
    @(negedge clk);
    input_paused = 0;

    while (!marker_cycle.exists(event_number))
      @(negedge clk);
    entry = marker_cycle[event_number];
    if (!marker_behind_hit[event_number])
      error("the last hit is not right ahead of the marker");

    read_cycle = entry + FILED_STAGE + longint'(delay);
    request_cycle = read_cycle - REQUEST_CYCLES;
    if (cycle >= request_cycle)
      error($sformatf("delay %0d leaves no time to present the request", delay));
    until_cycle(request_cycle);
    engine = int'(read_slot);
    rd_en[engine] = 1'b1;
    rd_bin[engine] = 9'(read_bin);
    rd_column[engine] = 2'(column);
    @(negedge clk);
    rd_en[engine] = 1'b0;
    until_cycle(read_cycle);
    if (!(dut.b_valid && dut.b_half == 1'(column / 2) && dut.b_addr == {1'(column), 9'(read_bin)}))
      error($sformatf("no port B read of bin %0d in cycle %0d", read_bin, read_cycle));
    until_cycle(request_cycle + READ_LATENCY);
    if (!rd_valid[engine])
      error("no rd_valid");
    words = rd_words[engine];

    if (!filed_cycle.exists(event_number))
      until_cycle(entry + FILED_STAGE);
    if (!filed_cycle.exists(event_number) || filed_cycle[event_number] != entry + FILED_STAGE)
      error($sformatf("filed not in the cycle of the marker's stage %0d", FILED_STAGE));

    meets_write = delay < 0 && read_bin == last_bin;
    if (meets_write) begin
      if (hazards - hazards_before != 1)
        error($sformatf("%0d port A writes met the read at filed%0d, expected the last slot 3 write",
                        hazards - hazards_before, delay));
      $display("  %s: the read at filed%0d met the slot 3 write of the last hit and returned %h in slot 3",
               name, delay, words[NUM_SLOTS - 1]);
    end else if (hazards != hazards_before) begin
      error("port A wrote the address that port B read");
    end
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      if (meets_write && slot == NUM_SLOTS - 1)
        continue;
      if (slot < ref_words[read_bin].size()) begin
        if (words[slot] !== ref_words[read_bin][slot])
          error($sformatf("bin %0d slot %0d is %h, expected %h", read_bin, slot, words[slot],
                          ref_words[read_bin][slot]));
      end else if (words[slot].valid && words[slot].tag == TAG_BITS'(event_number)) begin
        error($sformatf("bin %0d slot %0d holds a stray word %h", read_bin, slot, words[slot]));
      end
    end
    until_cycle(entry + 40);
    report($sformatf("%s, bin %0d read at filed%s%0d", name, read_bin, delay < 0 ? "-" : "+",
                     delay < 0 ? -delay : delay));
  endtask

  // CASES
  hit_list_t one_bin = '{'{40, 11}, '{40, 12}, '{40, 13}};
  hit_list_t overflow = '{'{40, 21}, '{40, 22}, '{40, 23}, '{40, 24}, '{40, 25}, '{40, 26}};
  hit_list_t several = '{'{41, 31}, '{42, 32}, '{41, 33}, '{43, 34}, '{41, 35}, '{42, 36},
                         '{41, 37}, '{44, 38}, '{41, 39}, '{42, 40}};

  initial begin
    int event_number;
    int delays [3];
    event_number = 600;
    delays = '{READ_DELAY, 0, -1};
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      rd_en[engine] = 1'b0;
      rd_bin[engine] = '0;
      rd_column[engine] = '0;
    end
    foreach (col_event[column])
      col_event[column] = '0;
    errors = 0;
    hazards = 0;

    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    while (scrub_busy)
      @(negedge clk);
    for (int bin = 40; bin <= 44; bin++)
      write_base(bin, '{phi: 18'(1000 * bin), z: 13'(-20 * bin), r: 14'(100 * bin)});

    foreach (delays[i]) begin
      trial(event_number, one_bin, 40, delays[i], "three hits to one bin");
      trial(event_number + 1, overflow, 40, delays[i], "six hits to one bin, two past slot 3");
      event_number += 2;
      for (int bin = 41; bin <= 44; bin++)
        if (delays[i] >= 0 || bin == 41 || bin == 42) begin
          trial(event_number, several, bin, delays[i], "ten hits to four bins");
          event_number++;
        end
    end

    $display("  %0d port A/B same-address cycles, all at filed-1 on the bin of the last hit", hazards);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
