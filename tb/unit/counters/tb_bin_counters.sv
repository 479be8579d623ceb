// Self-checking unit testbench of the bin occupancy counters of one layer.
`timescale 1ns / 1ps

module tb_bin_counters #(
  parameter int HIT_BITS = 19,
  parameter bit FAR = 1'b0,
  parameter int RANDOM_CYCLES = 200000
);
  localparam int BINS = 512;
  localparam int OVERFLOW_BITS = 36 - HIT_BITS;
  localparam longint HIT_MAX = (64'd1 << HIT_BITS) - 1;
  localparam longint OVERFLOW_MAX = (64'd1 << OVERFLOW_BITS) - 1;
  // The far registers delay counts and requests alike, so a request meets the same counts.
  localparam int REQUEST_DELAY = 1;            // first slot a read or clear can take
  localparam int ANSWER_DELAY = FAR ? 6 : 4;   // from the slot a word 0 read takes
  localparam int STATUS_DELAY = FAR ? 2 : 0;   // from the slot to sweeping
  localparam int WAIT_BOUND = FAR ? 22 : 20;   // latest answer after the request, counter read table
  localparam int TIMEOUT = 163;                // bridge time-out in core cycles
  localparam int STORE_RUN = 15;               // longest run of counts the store sends
  localparam int SATURATE_LIMIT = 1 << 20;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #6.25 clk = !clk;

  logic        count_valid = 1'b0;
  logic [8:0]  count_bin = '0;
  logic        count_overflow = 1'b0;
  logic        host_read = 1'b0;
  logic        host_word = 1'b0;
  logic [8:0]  host_bin = '0;
  logic        host_valid;
  logic [31:0] host_data;
  logic        clear = 1'b0;
  logic        sweeping;

  bin_counters #(.HIT_BITS(HIT_BITS), .FAR(FAR)) dut (.*);

  // STIMULUS QUEUES
  typedef struct packed {
    logic       valid;
    logic [8:0] bin;
    logic       overflow;
  } count_t;

  typedef struct packed {
    logic       read;
    logic       word;
    logic [8:0] bin;
    logic       clear;
  } host_t;

  count_t counts [$];
  host_t  requests [$];

  // Both queues advance on the same edge, so entries pushed at one index line up in time.
  always @(negedge clk) begin
    count_t item;
    host_t  request;
    item = counts.size() > 0 ? counts.pop_front() : '0;
    request = requests.size() > 0 ? requests.pop_front() : '0;
    count_valid <= item.valid;
    count_bin <= item.bin;
    count_overflow <= item.overflow;
    host_read <= request.read;
    host_word <= request.word;
    host_bin <= request.bin;
    clear <= request.clear;
  end

  // ERRORS AND RESULTS
  string prefix;
  longint cycle = 0;
  int errors = 0;

  task automatic error(string text);
    errors++;
    if (errors <= 20)
      $display("  error at cycle %0d: %s", cycle, text);
  endtask

  `include "unit_report.svh"

  // REFERENCE
  // The model gives each input cycle one pipeline slot. A count owns the slot of its own
  // cycle. A word 0 read takes the first slot without a count from REQUEST_DELAY cycles after
  // its request, and the sweep takes the slots left free, from the same delay after the clear.
  longint hits [BINS];
  longint overflows [BINS];
  bit     sweep_active = 1'b0;
  int     sweep_next = 0;
  bit     read_waiting = 1'b0;
  int     read_bin;
  longint read_from;
  bit     clear_line [4];
  int     reset_cycles = 0;
  bit     answer_open = 1'b0;
  bit     answer_word;
  longint answer_data;
  longint answer_due;
  longint request_cycle;
  longint latched_overflow = 0;
  bit     host_busy = 1'b0;
  bit     bound_applies = 1'b1;
  bit     status_check = 1'b0;
  bit     status_expected [8];
  longint last_data;
  int     last_latency;
  int     longest_wait = 0;
  int     longest_word1 = 0;
  int     answers = 0;

  always @(posedge clk) begin
    longint t;
    t = cycle;
    cycle <= cycle + 1;
    if (!rst)
      reset_cycles = 0;

    if (rst) begin
      foreach (hits[bin]) begin
        hits[bin] = 0;
        overflows[bin] = 0;
      end
      sweep_active = 1'b0;
      clear_line = '{default: 1'b0};
      read_waiting = 1'b0;
      answer_open = 1'b0;
      status_check = 1'b0;
      reset_cycles++;
      if (host_valid && reset_cycles > 2)
        error("host_valid during reset");
    end else begin

      // answers
      if (host_valid) begin
        if (!answer_open) begin
          error($sformatf("host_valid without an open read (data %0h)", host_data));
        end else begin
          last_latency = int'(t - request_cycle);
          last_data = longint'(host_data);
          answers++;
          if (longint'(host_data) != answer_data)
            error($sformatf("word %0d read at cycle %0d returned %0d, expected %0d",
                            answer_word, request_cycle, host_data, answer_data));
          if (!answer_word && t != answer_due)
            error($sformatf("word 0 answer at cycle %0d, expected at %0d", t, answer_due));
          if (bound_applies && last_latency > WAIT_BOUND)
            error($sformatf("answer %0d cycles after the request, bound %0d", last_latency, WAIT_BOUND));
          if (!answer_word && last_latency > longest_wait)
            longest_wait = last_latency;
          if (answer_word && last_latency > longest_word1)
            longest_word1 = last_latency;
          answer_open = 1'b0;
          host_busy = 1'b0;
        end
      end
      if ((answer_open || read_waiting) && t - request_cycle > TIMEOUT) begin
        error($sformatf("read of cycle %0d not answered within %0d cycles", request_cycle, TIMEOUT));
        answer_open = 1'b0;
        read_waiting = 1'b0;
        host_busy = 1'b0;
      end

      // host requests
      clear_line[(t + REQUEST_DELAY) % 4] = clear;
      if (clear_line[t % 4]) begin
        sweep_active = 1'b1;
        sweep_next = 0;
      end
      if (host_read) begin
        if (answer_open || read_waiting)
          error("read requested while another is open");
        request_cycle = t;
        answer_word = host_word;
        if (!host_word) begin
          read_waiting = 1'b1;
          read_bin = int'(host_bin);
          read_from = t + REQUEST_DELAY;
        end else begin
          answer_open = 1'b1;
          answer_data = latched_overflow;
          answer_due = -1;
        end
      end
      status_expected[(t + STATUS_DELAY) % 8] = sweep_active;
      if (status_check && sweeping !== status_expected[t % 8])
        error($sformatf("sweeping %b, expected %b", sweeping, status_expected[t % 8]));

      // this cycle's slot
      if (count_valid) begin
        if (hits[count_bin] < HIT_MAX)
          hits[count_bin]++;
        if (count_overflow && overflows[count_bin] < OVERFLOW_MAX)
          overflows[count_bin]++;
      end else if (read_waiting && t >= read_from) begin
        read_waiting = 1'b0;
        answer_open = 1'b1;
        answer_data = hits[read_bin];
        latched_overflow = overflows[read_bin];
        answer_due = t + ANSWER_DELAY;
      end else if (sweep_active) begin
        hits[sweep_next] = 0;
        overflows[sweep_next] = 0;
        sweep_next++;
        if (sweep_next == BINS)
          sweep_active = 1'b0;
      end
    end
  end

  // HELPERS
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic count_t count_of(int bin, bit overflow);
    count_t item;
    item.valid = 1'b1;
    item.bin = 9'(bin);
    item.overflow = overflow;
    return item;
  endfunction

  function automatic void idle(int slots);
    repeat (slots) counts.push_back('0);
  endfunction

  // pad both queues to one length
  function automatic void align();
    while (counts.size() < requests.size())
      counts.push_back('0);
    while (requests.size() < counts.size())
      requests.push_back('0);
  endfunction

  // counts in runs of the store's longest, each run followed by one idle cycle
  function automatic void burst(int bin, int number, int flag_mode);
    for (int i = 0; i < number; i++) begin
      counts.push_back(count_of(bin, flag_mode == 1 || (flag_mode == 2 && i % 3 != 1)));
      if (i % STORE_RUN == STORE_RUN - 1)
        counts.push_back('0);
    end
  endfunction

  function automatic host_t read_request(bit word, int bin);
    host_t request;
    request = '0;
    request.read = 1'b1;
    request.word = word;
    request.bin = 9'(bin);
    return request;
  endfunction

  function automatic host_t clear_request();
    host_t request;
    request = '0;
    request.clear = 1'b1;
    return request;
  endfunction

  task automatic host_op(bit word, int bin);
    host_busy = 1'b1;
    requests.push_back(read_request(word, bin));
    wait (!host_busy);
  endtask

  task automatic read_entry(int bin);
    host_op(1'b0, bin);
    host_op(1'b1, bin);
  endtask

  // wait for the answer of a read placed in the queue
  task automatic await_answer();
    host_busy = 1'b1;
    wait (!host_busy);
  endtask

  task automatic drain();
    wait (counts.size() == 0 && requests.size() == 0 && !host_busy);
    cycles(12);
  endtask

  task automatic wait_sweep();
    drain();
    while (sweep_active || sweeping)
      @(posedge clk);
    cycles(4);
  endtask

  task automatic start_clear();
    requests.push_back(clear_request());
  endtask

  task automatic read_all();
    for (int bin = 0; bin < BINS; bin++)
      read_entry(bin);
  endtask

  task automatic expect_answer(string what, longint expected);
    if (last_data != expected)
      error($sformatf("%s: read %0d, expected %0d", what, last_data, expected));
  endtask

  // TESTS
  task automatic test_reset_sweep();
    int rise = -1;
    int fall = -1;
    rst = 1'b1;
    cycles(8);
    @(negedge clk);
    rst = 1'b0;
    for (int k = 0; k < 700 && fall < 0; k++) begin
      @(posedge clk);
      if (sweeping && rise < 0)
        rise = k;
      if (!sweeping && rise >= 0 && fall < 0)
        fall = k;
    end
    if (rise < 0 || rise > 2 + 2 * FAR)
      error($sformatf("sweeping rose %0d cycles after the reset", rise));
    if (fall - rise < BINS || fall - rise > BINS + 2)
      error($sformatf("reset sweep took %0d cycles on an idle layer, expected %0d", fall - rise, BINS));
    status_check = 1'b1;
    read_all();
    report("reset_sweep");
  endtask

  // back-to-back counts rotating over SPACING bins, so one bin recurs every SPACING cycles
  task automatic test_back_to_back(int spacing, int flag_mode, string name);
    int first = 8 * (3 * spacing + flag_mode - 3);
    drain();
    for (int i = 0; i < 60 * spacing; i++) begin
      counts.push_back(count_of(first + i % spacing, flag_mode == 1 || (flag_mode == 2 && $urandom_range(1))));
      if (i % STORE_RUN == STORE_RUN - 1 && spacing > 1)
        counts.push_back('0);
    end
    drain();
    for (int bin = first; bin < first + spacing; bin++) begin
      read_entry(bin);
      if (spacing == 1)
        expect_answer("overflow count", flag_mode == 1 ? (60 < OVERFLOW_MAX ? 60 : OVERFLOW_MAX) : (flag_mode == 0 ? 0 : last_data));
    end
    if (spacing == 1) begin
      host_op(1'b0, first);
      expect_answer("hit count", 60 < HIT_MAX ? 60 : HIT_MAX);
    end
    report(name);
  endtask

  // a read that enters GAP slots after the last count to its bin, with counts to the bin behind it
  task automatic test_read_gap(int gap);
    int bin = 170 + gap;
    int other = 180 + gap;
    drain();
    align();
    for (int i = 0; i < 8; i++)
      counts.push_back(count_of(bin, i % 2));
    for (int i = 1; i < gap; i++)
      counts.push_back(count_of(other, 1'b1));
    for (int i = 0; i < 8 + gap - 1 - REQUEST_DELAY; i++)
      requests.push_back('0);
    requests.push_back(read_request(1'b0, bin));
    counts.push_back('0);
    for (int i = 0; i < 14; i++)
      counts.push_back(count_of(bin, 1'b1));
    counts.push_back('0);
    for (int i = 0; i < 14; i++)
      counts.push_back(count_of(bin, 1'b1));
    await_answer();
    expect_answer("hit count", 8 < HIT_MAX ? 8 : HIT_MAX);
    host_op(1'b1, bin);
    expect_answer("overflow count latched by word 0", 4 < OVERFLOW_MAX ? 4 : OVERFLOW_MAX);
    drain();
    read_entry(bin);
    report($sformatf("read_gap_%0d", gap));
  endtask

  // a read requested OFFSET cycles after the first of two runs of counts to its bin
  task automatic test_read_offset(int offset);
    int bin = 200 + offset + 8;
    longint hit_expected;
    longint overflow_expected;
    drain();
    align();
    idle(8);
    for (int i = 0; i < 8 + offset; i++)
      requests.push_back('0);
    requests.push_back(read_request(1'b0, bin));
    for (int i = 0; i < STORE_RUN; i++)
      counts.push_back(count_of(bin, i % 3 == 0));
    counts.push_back('0);
    for (int i = 0; i < STORE_RUN; i++)
      counts.push_back(count_of(bin, 1'b1));
    counts.push_back('0);
    for (int i = 0; i < STORE_RUN; i++)
      counts.push_back(count_of(bin, 1'b1));
    await_answer();
    hit_expected = 8 + offset + REQUEST_DELAY < 8 ? 0 : 8 + offset + REQUEST_DELAY <= 23 ? 15 : 30;
    overflow_expected = hit_expected == 0 ? 0 : hit_expected == 15 ? 5 : 20;
    expect_answer("hit count", hit_expected < HIT_MAX ? hit_expected : HIT_MAX);
    host_op(1'b1, bin);
    expect_answer("overflow count latched by word 0",
                  overflow_expected < OVERFLOW_MAX ? overflow_expected : OVERFLOW_MAX);
    drain();
    read_entry(bin);
    report(offset < 0 ? $sformatf("read_offset_m%0d", -offset) : $sformatf("read_offset_%0d", offset));
  endtask

  // a run of counts to one bin that starts OFFSET cycles after the sweep would zero it on an idle layer
  task automatic test_sweep_offset(int offset);
    int bin = 64 + 4 * (offset + 8);
    wait_sweep();
    burst(bin - 1, 3, 1);
    burst(bin, 5, 1);
    burst(bin + 1, 7, 1);
    align();
    idle(4);
    align();
    requests.push_back(clear_request());
    idle(bin + offset + REQUEST_DELAY);
    burst(bin, STORE_RUN, 2);
    burst(bin + 1, 3, 0);
    wait_sweep();
    host_op(1'b0, bin);
    expect_answer("hit count after the sweep", offset > 0 ? (STORE_RUN < HIT_MAX ? STORE_RUN : HIT_MAX) : 0);
    host_op(1'b1, bin);
    expect_answer("overflow count after the sweep", offset > 0 ? (10 < OVERFLOW_MAX ? 10 : OVERFLOW_MAX) : 0);
    for (int other = bin - 2; other <= bin + 2; other++)
      read_entry(other);
    report(offset < 0 ? $sformatf("sweep_offset_m%0d", -offset) : $sformatf("sweep_offset_%0d", offset));
  endtask

  // a sweep under the store's heaviest load, so it lasts about 16 x 512 cycles
  task automatic test_sweep_traffic();
    wait_sweep();
    for (int i = 0; i < 600; i++)
      counts.push_back(count_of($urandom_range(BINS - 1), $urandom_range(1)));
    align();
    requests.push_back(clear_request());
    for (int i = 0; i < 9000; i++)
      counts.push_back(i % (STORE_RUN + 1) == STORE_RUN ? count_t'('0)
                       : count_of($urandom_range(BINS - 1), $urandom_range(1)));
    wait_sweep();
    read_all();
    report("sweep_traffic");
  endtask

  // clears restarted DISTANCE cycles apart while counts arrive
  task automatic test_sweep_restart(int distance);
    wait_sweep();
    for (int i = 0; i < 400; i++)
      counts.push_back(count_of($urandom_range(BINS - 1), 1'b1));
    align();
    requests.push_back(clear_request());
    for (int k = 0; k < 3; k++) begin
      for (int i = 1; i < distance; i++)
        requests.push_back('0);
      requests.push_back(clear_request());
    end
    for (int i = 0; i < 2000; i++) begin
      counts.push_back(i % 4 == 3 ? count_t'('0) : count_of($urandom_range(BINS - 1), i % 2));
    end
    wait_sweep();
    read_all();
    report($sformatf("sweep_restart_%0d", distance));
  endtask

  // one bin counted to saturation at the store's highest rate, read throughout
  task automatic test_saturate(string name, longint limit);
    int bin = 7;
    bit done = 1'b0;
    wait_sweep();
    align();
    requests.push_back(clear_request());
    wait_sweep();
    burst(bin, int'(limit) + 40, 1);
    fork
      begin
        drain();
        done = 1'b1;
      end
      while (!done) begin
        bound_applies = 1'b1;
        read_entry(bin);
        cycles($urandom_range(3));
      end
    join
    host_op(1'b0, bin);
    expect_answer("saturated hit count", limit + 40 < HIT_MAX ? limit + 40 : HIT_MAX);
    host_op(1'b1, bin);
    expect_answer("saturated overflow count", limit + 40 < OVERFLOW_MAX ? limit + 40 : OVERFLOW_MAX);
    report(name);
  endtask

  // hit counts crossing saturation at every spacing of back-to-back counts
  task automatic test_saturate_spacing();
    drain();
    for (int spacing = 1; spacing <= 7; spacing++) begin
      for (int i = 0; i < (int'(HIT_MAX) + 6) * spacing; i++) begin
        counts.push_back(count_of(400 + i % spacing, 1'b1));
        if (i % STORE_RUN == STORE_RUN - 1)
          counts.push_back('0);
      end
      drain();
      for (int bin = 400; bin < 400 + spacing; bin++) begin
        host_op(1'b0, bin);
        expect_answer("saturated hit count", HIT_MAX);
        host_op(1'b1, bin);
      end
    end
    report("saturate_spacing");
  endtask

  // a word 0 read requested at every phase of the store's heaviest pattern
  task automatic test_wait_bound();
    int worst = 0;
    drain();
    for (int phase = 0; phase < 2 * (STORE_RUN + 1); phase++) begin
      align();
      for (int i = 0; i < 4 * (STORE_RUN + 1); i++)
        counts.push_back(i % (STORE_RUN + 1) == STORE_RUN ? count_t'('0) : count_of(500 + i % 3, 1'b1));
      for (int i = 0; i < phase; i++)
        requests.push_back('0);
      requests.push_back(read_request(1'b0, 500 + phase % 3));
      await_answer();
      if (last_latency > worst)
        worst = last_latency;
      host_op(1'b1, 500 + phase % 3);
      drain();
    end
    if (worst != WAIT_BOUND)
      error($sformatf("longest wait %0d cycles, the table gives %0d", worst, WAIT_BOUND));
    $display("  longest word 0 answer under the heaviest load: %0d cycles (bound %0d)", worst, WAIT_BOUND);
    report("wait_bound");
  endtask

  // a run longer than the store sends delays a word 0 answer but keeps it exact, and a
  // word 1 read, which does not use the pipeline, is answered within the bound meanwhile
  task automatic test_wait_long_run();
    drain();
    host_op(1'b0, 505);
    align();
    for (int i = 0; i < 100; i++)
      counts.push_back(count_of(505, i % 2));
    requests.push_back(read_request(1'b1, 505));
    await_answer();
    bound_applies = 1'b0;
    host_op(1'b0, 505);
    if (last_latency <= WAIT_BOUND)
      error($sformatf("word 0 answered %0d cycles after the request in a run of 100 counts", last_latency));
    bound_applies = 1'b1;
    drain();
    read_entry(505);
    report("wait_long_run");
  endtask

  // random traffic within the store's rule, reads and clears
  task automatic test_random();
    int hot [8];
    bit done = 1'b0;
    int clears = 0;
    int first_answer = answers;
    wait_sweep();
    foreach (hot[k])
      hot[k] = $urandom_range(BINS - 1);
    fork
      begin
        int run = 0;
        for (int i = 0; i < RANDOM_CYCLES; i++) begin
          if (run == STORE_RUN || $urandom_range(99) < 20) begin
            counts.push_back('0);
            run = 0;
          end else begin
            counts.push_back(count_of($urandom_range(9) < 7 ? hot[$urandom_range(7)] : $urandom_range(BINS - 1),
                                      $urandom_range(99) < 30));
            run++;
          end
          if (counts.size() > 64)
            @(posedge clk);
        end
        drain();
        done = 1'b1;
      end
      while (!done) begin
        int choice = $urandom_range(999);
        int bin = $urandom_range(3) != 0 ? hot[$urandom_range(7)] : $urandom_range(BINS - 1);
        if (choice < 2) begin
          requests.push_back(clear_request());
          clears++;
        end else if (choice < 900) begin
          read_entry(bin);
        end else if (choice < 950) begin
          host_op(1'b0, bin);
        end else begin
          host_op(1'b1, bin);
        end
        cycles($urandom_range(6));
      end
    join
    wait_sweep();
    read_all();
    $display("  %0d cycles, %0d answers, %0d clears", RANDOM_CYCLES, answers - first_answer, clears);
    report("random");
  endtask

  // SEQUENCE
  initial begin
    prefix = $sformatf("hit%0d_near", HIT_BITS);
    if (FAR)
      prefix = $sformatf("hit%0d_far", HIT_BITS);
    test_reset_sweep();
    for (int spacing = 1; spacing <= 7; spacing++) begin
      test_back_to_back(spacing, 0, $sformatf("back_to_back_%0d", spacing));
      test_back_to_back(spacing, 2, $sformatf("back_to_back_%0d_flags", spacing));
    end
    test_back_to_back(1, 1, "back_to_back_1_all_flags");
    for (int gap = 1; gap <= 7; gap++)
      test_read_gap(gap);
    for (int offset = -7; offset <= STORE_RUN; offset++)
      test_read_offset(offset);
    for (int offset = -4; offset <= 4; offset++)
      test_sweep_offset(offset);
    test_sweep_traffic();
    test_sweep_restart(1);
    test_sweep_restart(2);
    test_sweep_restart(5);
    test_sweep_restart(300);
    if (HIT_MAX < SATURATE_LIMIT)
      test_saturate("saturate_hits", HIT_MAX);
    if (OVERFLOW_MAX < SATURATE_LIMIT)
      test_saturate("saturate_overflows", OVERFLOW_MAX);
    if (HIT_MAX < 64)
      test_saturate_spacing();
    test_wait_bound();
    test_wait_long_run();
    test_random();
    $display("  longest word 0 answer %0d cycles with the long run, longest word 1 answer %0d cycles",
             longest_wait, longest_word1);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL %s/time-out", prefix);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
