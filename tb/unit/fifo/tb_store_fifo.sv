// Self-checking unit testbench of the store FIFO against a queue model.
`timescale 1ns / 1ps

module tb_store_fifo #(
  parameter bit FALL_THROUGH = 1'b1,
  parameter bit DISTRIBUTED = 1'b0,
  parameter int RANDOM_CYCLES = 60000
);
  // Layer FIFO shape: layer_word_t with the event number as the key
  localparam int WIDTH = 67;
  localparam int DEPTH = 32;
  localparam int KEY_LSB = 54;
  localparam int KEY_WIDTH = 12;
  localparam int LEVEL_BITS = $clog2(DEPTH) + 1;
  localparam int EMPTY_LATENCY = FALL_THROUGH ? 1 : 3;   // push to head, empty FIFO
  localparam int RAM_LATENCY = 3;                        // push to head behind other words
  localparam int ROOM = DEPTH - 4;                       // level at which ready must be high

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #6.25 clk = !clk;

  logic [WIDTH-1:0] push_data = '0;
  logic             push = 1'b0;
  logic             ready;
  logic [WIDTH-1:0] head;
  logic             head_valid;
  logic             head_new;
  logic             head_fresh;
  logic             pop = 1'b0;
  logic [LEVEL_BITS-1:0] level;

  store_fifo #(
    .WIDTH(WIDTH), .DEPTH(DEPTH), .KEY_LSB(KEY_LSB), .KEY_WIDTH(KEY_WIDTH),
    .DISTRIBUTED(DISTRIBUTED), .FALL_THROUGH(FALL_THROUGH)
  ) dut (.*);

  // ERRORS AND RESULTS
  string  prefix;
  longint cycle = 0;
  int     errors = 0;

  // A check made once per test always prints, however many per-cycle errors came before.
  task automatic error(string text, bit once = 1'b0);
    errors++;
    if (errors <= 40 || once)
      $display("  error at cycle %0d: %s", cycle, text);
  endtask

  `include "unit_report.svh"

  // REFERENCE QUEUE
  typedef struct {
    logic [WIDTH-1:0] data;
    longint pushed;          // cycle of the push
    bit     empty_push;      // pushed into an empty FIFO
    bit     new_known;       // a word was pushed before it since reset
    bit     new_key;
    bit     seen;
  } entry_t;

  entry_t queue [$];
  bit [KEY_WIDTH-1:0] last_key;
  bit     last_key_valid = 1'b0;
  bit     head_valid_q = 1'b0;
  bit     pop_q = 1'b0;
  bit     rst_q = 1'b1;

  // Statistics kept over the whole run
  int empty_latency_min = 1000, empty_latency_max = 0, empty_words = 0;
  int ram_latency_min = 1000, ram_latency_max = 0, ram_words = 0;
  int first_cycle_offers = 0, first_cycle_taken = 0;
  int level_hits [5][4];     // level bin x {idle, push, pop, both}
  int reset_hits [5];

  function automatic int level_bin(int words, bit full);
    if (full) return 4;
    if (words == 0) return 0;
    if (words == 1) return 1;
    if (words == 2) return 2;
    return 3;
  endfunction

  function automatic logic [KEY_WIDTH-1:0] key_of(logic [WIDTH-1:0] word);
    return word[KEY_LSB +: KEY_WIDTH];
  endfunction

  // CHECKS
  // Outputs are sampled before the edge, so they belong to the cycle that the edge ends.
  always @(posedge clk) begin
    int latency;
    entry_t item;
    bit fresh_expected;

    if (rst) begin
      // The reset is synchronous, so its first cycle still shows the outputs of the cycle
      // before, and a push in that cycle is lost with the rest.
      if (rst_q && ready)
        error("ready high in reset");
      if (rst_q && head_valid)
        error("head_valid high in reset");
      if (!rst_q)
        reset_hits[level_bin(queue.size(), !ready && queue.size() > ROOM)]++;
      queue.delete();
      last_key_valid = 1'b0;
      head_valid_q = 1'b0;
      pop_q = 1'b0;
      rst_q = 1'b1;
    end else begin
      // level and room
      if (int'(level) != queue.size())
        error($sformatf("level %0d, %0d words held", level, queue.size()));
      if (rst_q && want_push)
        first_cycle_offers++;
      if (!rst_q && !ready && queue.size() <= ROOM)
        error($sformatf("ready low with %0d words held", queue.size()));

      // head word and its timing
      if (head_valid) begin
        if (queue.size() == 0)
          error($sformatf("head %0h valid in an empty FIFO", head));
        else begin
          item = queue[0];
          latency = int'(cycle - item.pushed);
          if (head !== item.data)
            error($sformatf("head %0h, expected %0h", head, item.data));
          if (item.empty_push ? latency < EMPTY_LATENCY : latency < RAM_LATENCY)
            error($sformatf("word %0h at the head %0d cycles after its push", item.data, latency));
          if (item.new_known && head_new !== item.new_key)
            error($sformatf("head_new %0b for key %0h", head_new, key_of(item.data)));
          if (!item.seen) begin
            queue[0].seen = 1'b1;
            if (item.empty_push) begin
              empty_words++;
              if (latency < empty_latency_min) empty_latency_min = latency;
              if (latency > empty_latency_max) empty_latency_max = latency;
              if (latency != EMPTY_LATENCY)
                error($sformatf("push into the empty FIFO reached the head after %0d cycles", latency));
            end else begin
              ram_words++;
              if (latency < ram_latency_min) ram_latency_min = latency;
              if (latency > ram_latency_max) ram_latency_max = latency;
            end
          end
        end
      end else if (queue.size() != 0) begin
        latency = int'(cycle - queue[0].pushed);
        if (queue[0].empty_push ? latency >= EMPTY_LATENCY : latency >= RAM_LATENCY)
          error($sformatf("head empty, oldest word pushed %0d cycles ago", latency));
      end
      if (pop && !head_valid)
        error("pop offered with no head");

      fresh_expected = head_valid && (!head_valid_q || pop_q);
      if (head_fresh !== fresh_expected)
        error($sformatf("head_fresh %0b, expected %0b", head_fresh, fresh_expected));

      level_hits[level_bin(queue.size(), !ready && queue.size() > ROOM)][{pop && head_valid, push && ready}]++;

      // model update at the edge
      item.empty_push = queue.size() == 0 || (FALL_THROUGH && queue.size() == 1 && head_valid && pop);
      if (pop && head_valid && queue.size() != 0)
        void'(queue.pop_front());
      if (push && ready) begin
        if (rst_q) first_cycle_taken++;
        item.data = push_data;
        item.pushed = cycle;
        item.new_known = last_key_valid;
        item.new_key = key_of(push_data) != last_key;
        item.seen = 1'b0;
        queue.push_back(item);
        last_key = key_of(push_data);
        last_key_valid = 1'b1;
      end
      head_valid_q = head_valid;
      pop_q = pop && head_valid;
      rst_q = 1'b0;
    end
    cycle <= cycle + 1;
  end

  // STIMULUS
  // Inputs change on the falling edge. A push is offered only while ready is high and a pop
  // only while the head is valid, as the layer store does.
  int push_percent = 50;
  int pop_percent = 50;
  bit want_push = 1'b0;          // the sender has a word, whatever ready says
  logic [KEY_WIDTH-1:0] key = '0;
  int key_change_percent = 12;
  int sequence_number = 0;

  function automatic logic [WIDTH-1:0] make_word();
    logic [WIDTH-1:0] word;
    if ($urandom_range(0, 99) < key_change_percent)
      key = ($urandom_range(0, 9) == 0) ? KEY_WIDTH'($urandom) : key + 1'b1;
    word = {$urandom, $urandom, $urandom};
    word[KEY_LSB +: KEY_WIDTH] = key;
    word[23:0] = 24'(sequence_number);
    sequence_number++;
    return word;
  endfunction

  task automatic drive(bit do_push, bit do_pop);
    @(negedge clk);
    want_push = do_push;
    push <= do_push && ready;
    push_data <= make_word();
    pop <= do_pop && head_valid;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) drive(1'b0, 1'b0);
  endtask

  task automatic random_cycle();
    @(negedge clk);
    want_push = $urandom_range(0, 99) < push_percent;
    push <= want_push && ready;
    push_data <= make_word();
    pop <= head_valid && $urandom_range(0, 99) < pop_percent;
  endtask

  task automatic drain();
    int guard = 0;
    @(negedge clk);
    want_push = 1'b0;
    while ((head_valid || level != 0) && guard < 4 * DEPTH) begin
      push <= 1'b0;
      pop <= head_valid;
      guard++;
      @(negedge clk);
    end
    push <= 1'b0;
    pop <= 1'b0;
    if (level != 0) error($sformatf("%0d words left after the drain", level), 1'b1);
  endtask

  task automatic fill(int words);
    int guard = 0;
    @(negedge clk);
    pop <= 1'b0;
    while (level < words && guard < 8 * DEPTH) begin
      want_push = 1'b1;
      push <= ready && want_push;
      push_data <= make_word();
      guard++;
      @(negedge clk);
    end
    want_push = 1'b0;
    push <= 1'b0;
  endtask

  task automatic wait_head();
    int guard = 0;
    while (!head_valid && guard < 10) begin
      @(negedge clk);
      push <= 1'b0;
      pop <= 1'b0;
      guard++;
    end
  endtask

  // TESTS
  task automatic test_empty_latency();
    for (int gap = 0; gap < 6; gap++) begin
      drive(1'b1, 1'b0);
      drive(1'b0, 1'b0);
      idle(gap);
      wait_head();
      drive(1'b0, 1'b1);
    end
    idle(4);
    report("empty_latency");
  endtask

  // Push into the FIFO in the cycle in which its only word, the head, is popped.
  task automatic test_push_at_pop();
    for (int round = 0; round < 8; round++) begin
      drive(1'b1, 1'b0);
      wait_head();
      idle(round % 3);
      drive(1'b1, 1'b1);
      drive(1'b0, 1'b0);
      idle(4);
      drive(1'b0, 1'b1);
      idle(2);
    end
    drain();
    report("push_at_pop");
  endtask

  // At every fill level, after every settling delay, push and pop in the same cycle.
  task automatic test_levels();
    int levels [] = '{0, 1, 2, 3, 4, 8, ROOM - 1, ROOM};
    foreach (levels[i])
      for (int settle = 0; settle < 5; settle++)
        for (int run = 1; run <= 3; run++) begin
          fill(levels[i]);
          idle(settle);
          for (int k = 0; k < run; k++)
            drive(1'b1, 1'b1);
          drive(1'b0, 1'b0);
          drain();
        end
    report("push_pop_levels");
  endtask

  // Fill without pops until ready falls, then push at full while popping at random.
  task automatic test_full();
    int most = 0;
    for (int round = 0; round < 4; round++) begin
      most = 0;
      for (int k = 0; k < 3 * DEPTH; k++) begin
        drive(1'b1, 1'b0);
        if (level > most) most = level;
      end
      drive(1'b0, 1'b0);
      if (level > most) most = level;
      if (most < DEPTH) error($sformatf("full after %0d words, depth %0d", most, DEPTH), 1'b1);

          for (int k = 0; k < 200; k++)
        drive(1'b1, $urandom_range(0, 99) < 30 + 20 * round);
      drain();
    end
    $display("  %s: %0d words held when ready fell", prefix, most);
    report("full");
  endtask

  // head_new across event changes, in the head, the RAM and past the fall-through
  task automatic test_key_changes();
    for (int pattern = 0; pattern < 4; pattern++)
      for (int round = 0; round < 40; round++) begin
        key_change_percent = pattern == 0 ? 100 : pattern == 1 ? 50 : 25;
        case (pattern)
          0, 1: begin
            // one word at a time into an empty FIFO, behind a held head or at its pop
            drive(1'b1, 1'b0);
            idle(round % 4);
            drive(1'b1, round[0]);
            idle(3);
          end
          2: begin
            fill(1 + round % 6);
            repeat (6) drive(1'b1, $urandom_range(0, 1));
          end
          default:
            repeat (10) drive($urandom_range(0, 1), 1'b1);
        endcase
        drain();
      end
    key_change_percent = 12;
    report("head_new");
  endtask

  task automatic test_random();
    int phase_length;
    for (int done = 0; done < RANDOM_CYCLES; done += phase_length) begin
      phase_length = $urandom_range(20, 600);
      push_percent = $urandom_range(0, 4) * 25;
      pop_percent = $urandom_range(0, 4) * 25;
      if ($urandom_range(0, 3) == 0) pop_percent = $urandom_range(1, 99);
      key_change_percent = $urandom_range(0, 3) == 0 ? 60 : 10;
      repeat (phase_length) random_cycle();
    end
    push_percent = 50;
    pop_percent = 50;
    key_change_percent = 12;
    drain();
    report("random");
  endtask

  // Reset in each state, with the sender still offering words, and a word offered in the
  // first cycle after the reset.
  task automatic reset_cycles(int length);
    @(negedge clk);
    rst <= 1'b1;
    repeat (length) random_cycle();
    rst <= 1'b0;
  endtask

  task automatic test_resets();
    int levels [] = '{0, 1, 2, 3, 6, ROOM, DEPTH};
    foreach (levels[i])
      for (int settle = 0; settle < 4; settle++)
        for (int length = 1; length <= 3; length++) begin
          if (levels[i] >= DEPTH)
            for (int k = 0; k < 2 * DEPTH; k++) drive(1'b1, 1'b0);
          else
            fill(levels[i]);
          idle(settle);
          push_percent = 100;
          pop_percent = settle[0] ? 100 : 0;
          reset_cycles(length);
          repeat (4) random_cycle();
          drain();
        end

    // mid-traffic
    for (int round = 0; round < 80; round++) begin
      push_percent = $urandom_range(20, 100);
      pop_percent = $urandom_range(0, 100);
      repeat ($urandom_range(1, 80)) random_cycle();
      reset_cycles($urandom_range(1, 3));
    end
    push_percent = 50;
    pop_percent = 50;
    drain();
    report("reset");
  endtask

  // A level bin that random traffic never reached is a gap in the test, not a pass.
  task automatic test_coverage();
    string names [5] = '{"empty", "head", "two", "ram", "full"};
    for (int b = 0; b < 5; b++) begin
      $display("  %s: %-5s idle %0d push %0d pop %0d both %0d reset %0d", prefix, names[b],
               level_hits[b][0], level_hits[b][1], level_hits[b][2], level_hits[b][3], reset_hits[b]);
      if (reset_hits[b] == 0) error($sformatf("no reset at level %s", names[b]), 1'b1);
      for (int kind = 0; kind < 4; kind++)
        if (level_hits[b][kind] == 0 && !(b == 0 && kind >= 2) && !(b == 4 && kind[0]))
          error($sformatf("level %s never saw case %0d", names[b], kind), 1'b1);
    end
    $display("  %s: push into the empty FIFO to head %0d..%0d cycles (%0d words), behind other words %0d..%0d (%0d words)",
             prefix, empty_latency_min, empty_latency_max, empty_words, ram_latency_min, ram_latency_max, ram_words);
    $display("  %s: first cycle after reset, %0d pushes offered, %0d taken", prefix, first_cycle_offers, first_cycle_taken);
    if (empty_latency_max != EMPTY_LATENCY || empty_latency_min != EMPTY_LATENCY)
      error("push-to-head latency into an empty FIFO not measured as expected", 1'b1);
    report("coverage");
  endtask

  initial begin
    prefix = DISTRIBUTED ? $sformatf("ft%0d_lut", FALL_THROUGH) : $sformatf("ft%0d_bram", FALL_THROUGH);
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    repeat (2) @(negedge clk);

    test_empty_latency();
    test_push_at_pop();
    test_levels();
    test_full();
    test_key_changes();
    test_random();
    test_resets();
    test_coverage();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("time-out");
    $finish;
  end
endmodule
