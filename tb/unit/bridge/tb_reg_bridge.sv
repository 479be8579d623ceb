// Register bridge testbench: bus master model, target model and the target reset flag path.
`timescale 1ns / 1ps
module tb_reg_bridge;

  localparam int TIMEOUT  = 40;
  localparam int AT_ONCE  = 4;                  // eth_clk cycles to m_err for a target that is down
  localparam int WATCHDOG = 6 * TIMEOUT + 400;  // eth_clk cycles before the master gives up
  localparam int REPEATS  = 300;                // reads aborted by a target reset, per route delay

  // CLOCKS
  // eth_clk is exact. The target clock runs 160 or 200 ppm slow and starts at a random
  // phase, so the phase between the two clocks drifts through every value during a test.
  logic m_clk = 0, t_clk = 0;
  real target_period;
  bit  target_clock_running = 1;

  function automatic bit on_lane_clock();
    string name;
    if (!$value$plusargs("test=%s", name)) return 0;
    return name.len() > 5 && name.substr(name.len() - 5, name.len() - 1) == "_lane";
  endfunction

  always #4.0 m_clk = ~m_clk;

  initial begin
    target_period = on_lane_clock() ? 10.002 : 12.502;
    #(real'($urandom_range(12000)) / 1000.0);
    forever #(target_period / 2.0)
      if (target_clock_running) t_clk = ~t_clk;
  end

  // DUT
  logic        m_rst = 1, m_req = 0, m_we = 0;
  logic [15:0] m_addr = '0;
  logic [31:0] m_wdata = '0;
  logic        m_ack, m_err, m_target_down;
  logic [31:0] m_rdata;
  logic        t_rst = 1, t_req, t_we, t_ack = 0;
  logic [15:0] t_addr;
  logic [31:0] t_wdata, t_rdata = '0;

  reg_bridge #(.TIMEOUT(TIMEOUT)) dut (.*);

  int errors = 0;

  // Every error is printed, because a listed known miss is excused only when each of its
  // error lines names the miss.
  task automatic fail(string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endtask

  // The target model's messages name the reset under test.
  string phase = "";

  function automatic string prefix();
    return phase == "" ? "" : {phase, ": "};
  endfunction

  // TARGET RESET FLAG
  // Built as in jroi_top: two eth_clk stages here and the third inside the bridge.
  // route_delay stands for the routed delay from the target's reset copy into the first
  // stage, which the crossing table bounds at 8 ns. t_rst is the target's registered reset
  // copy, which cannot rise while the target clock is stopped, so the flag also takes the
  // domain's root reset (t_rst_root), which rises at once when the clock is lost.
  real route_delay = 0.0;
  logic t_rst_route = 1'b1;
  logic t_rst_root = 1'b0;
  logic [1:0] down_sync = 2'b11;

  always @(t_rst or t_rst_root) t_rst_route <= #(route_delay) t_rst || t_rst_root;

  always_ff @(posedge m_clk) down_sync <= {down_sync[0], t_rst_route};

  assign m_target_down = down_sync[1];

  // REQUESTS
  typedef enum {NONE, ACK, ERR, ABORT} answer_t;

  typedef struct {
    logic        we;
    logic [15:0] addr;
    logic [31:0] wdata;
    int          delay;      // t_clk cycles from t_req to t_ack, -1 to answer only on release
    int          delivered;  // t_req seen
    bit          answered;   // t_ack given outside a reset
    logic [31:0] data;       // read data returned with t_ack
    answer_t     answer;     // what the master saw
  } request_t;

  request_t requests [$];

  function automatic logic [31:0] derived(logic [15:0] addr);
    return {addr ^ 16'hA5C3, addr * 16'd40503 + 16'd12345};
  endfunction

  // Without a given address, reads use the lower half of the address space, which is never
  // written, so every such read returns derived(). Writes go to the upper half. The address
  // differs from that of the four requests before it, so that a stale answer never carries
  // the expected data.
  function automatic int new_request(logic we, int delay, logic [15:0] addr = 16'hFFFF);
    request_t request;
    bit clash;
    if (addr == 16'hFFFF) begin
      do begin
        addr  = {we, 15'($urandom())};
        clash = addr == 16'hFFFF;
        for (int i = requests.size() - 1; i >= 0 && i >= requests.size() - 4; i--)
          if (requests[i].addr == addr) clash = 1;
      end while (clash);
    end
    request.we        = we;
    request.addr      = addr;
    request.wdata     = $urandom();
    request.delay     = delay;
    request.delivered = 0;
    request.answered  = 0;
    request.data      = '0;
    request.answer    = NONE;
    requests.push_back(request);
    return requests.size() - 1;
  endfunction

  // TARGET MODEL
  // A t_req is matched to one of the last four requests by its fields. The model owns
  // t_rst: a test sets reset_cycles, and t_rst is high for that many cycles from the next
  // edge. An answer due in the cycle the reset starts is not given.
  logic [31:0] memory [logic [15:0]];
  int  pending = -1;
  int  countdown = 0;
  bit  release_answer = 0;
  int  reset_cycles = 16;
  int  target_requests = 0;

  always @(posedge t_clk) begin
    t_ack   <= 1'b0;
    t_rdata <= $urandom();
    if (t_req && !t_rst) serve();
    if (reset_cycles > 0) begin
      t_rst <= 1'b1;
      reset_cycles--;
      pending = -1;
      release_answer = 0;
    end else begin
      t_rst <= 1'b0;
    end
    if (!t_rst && reset_cycles == 0 && pending >= 0) begin
      if (requests[pending].delay >= 0 ? countdown == 0 : release_answer) begin
        t_ack   <= 1'b1;
        t_rdata <= requests[pending].data;
        requests[pending].answered = 1;
        release_answer = 0;
        pending = -1;
      end else begin
        countdown--;
      end
    end
  end

  task automatic serve();
    int id = -1;
    target_requests++;
    for (int i = requests.size() - 1; i >= 0 && i >= requests.size() - 4; i--)
      if (id < 0 && requests[i].we == t_we && requests[i].addr == t_addr && requests[i].wdata == t_wdata)
        id = i;
    if (id < 0) begin
      fail($sformatf("%st_req %s %04h %08h matches no recent request", prefix(), t_we ? "write" : "read", t_addr, t_wdata));
      return;
    end
    if (pending >= 0) fail($sformatf("%st_req for request %0d while request %0d is not answered", prefix(), id, pending));
    requests[id].delivered++;
    if (requests[id].delivered > 1)
      fail($sformatf("%srequest %0d (%04h) reached the target %0d times", prefix(), id, t_addr,
                     requests[id].delivered));
    if (t_we) memory[t_addr] = t_wdata;
    requests[id].data = t_we ? $urandom() : (memory.exists(t_addr) ? memory[t_addr] : derived(t_addr));
    pending   = id;
    countdown = requests[id].delay;
  endtask

  // ANSWER MONITOR
  // Sampled values only. The master drops m_req in the cycle after an answer, so an answer
  // while m_req is low, or a second one before it drops, belongs to no request. The bridge
  // registers m_rst, so it may still answer in the first cycle of a reset, after the master
  // has dropped its request. The master is in reset then and ignores it.
  bit answered_this = 0;

  always @(posedge m_clk) begin
    if (m_ack && m_err) fail("m_ack and m_err together");
    if ((m_ack || m_err) && !m_rst) begin
      if (!m_req) fail($sformatf("%s while m_req is low", m_ack ? "m_ack" : "m_err"));
      else if (answered_this) fail("second answer to one request");
      answered_this = 1;
    end
    if (!m_req) answered_this = 0;
  end

  // MASTER MODEL
  // Inputs change 1 ns after the edge, because Verilator lets the DUT sample a non-blocking
  // assignment made by a resumed task in the same time step.
  // Called at an eth_clk edge. The request is held until m_ack or m_err, or until m_rst,
  // and dropped at the edge that sees the answer. The caller leaves at least one cycle.
  task automatic transfer(input int id, output answer_t answer, output logic [31:0] data,
                          output int cycles);
    m_req   <= #1 1'b1;
    m_we    <= #1 requests[id].we;
    m_addr  <= #1 requests[id].addr;
    m_wdata <= #1 requests[id].wdata;
    answer = NONE;
    cycles = 0;
    while (answer == NONE && cycles < WATCHDOG) begin
      @(posedge m_clk);
      cycles++;
      if (m_ack)      answer = ACK;
      else if (m_err) answer = ERR;
      else if (m_rst) answer = ABORT;
    end
    data = m_rdata;
    requests[id].answer = answer;
    m_req   <= #1 1'b0;
    m_we    <= #1 $urandom();
    m_addr  <= #1 $urandom();
    m_wdata <= #1 $urandom();
    if (answer == NONE) fail($sformatf("request %0d (%04h) not answered in %0d cycles", id,
                                       requests[id].addr, WATCHDOG));
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge m_clk);
  endtask

  // A transfer that must end with m_ack and, for a read, the data of its own address unless
  // the caller gives the expected data.
  task automatic expect_ack(int id, string where, logic [32:0] given = '1);
    answer_t answer;
    logic [31:0] data, expected;
    int cycles;
    expected = given[32] ? derived(requests[id].addr) : given[31:0];
    transfer(id, answer, data, cycles);
    if (answer != ACK)
      fail($sformatf("%s: %s %04h got %s", where, requests[id].we ? "write" : "read",
                     requests[id].addr, answer.name()));
    else if (!requests[id].we && data !== expected)
      fail($sformatf("%s: read %04h returned %08h, expected %08h", where, requests[id].addr,
                     data, expected));
  endtask

  // Every request with m_ack reached the target once, and none reached it twice.
  task automatic check_delivery(int first, string where);
    idle(200);
    for (int id = first; id < requests.size(); id++) begin
      if (requests[id].answer == ACK && requests[id].delivered != 1)
        fail($sformatf("%s: request %0d (%04h) answered with m_ack reached the target %0d times",
                       where, id, requests[id].addr, requests[id].delivered));
      if (requests[id].answer == ACK && !requests[id].answered)
        fail($sformatf("%s: request %0d (%04h) answered with m_ack, the target never answered",
                       where, id, requests[id].addr));
    end
  endtask

  // The first request in the first cycle after t_rst falls may still see the down flag,
  // then it must not reach the target. The request after the flag has fallen must complete.
  // A short reset can be over before the read that it cuts is answered, and then the first
  // request follows at once.
  task automatic after_target_reset(string where);
    answer_t answer;
    logic [31:0] data;
    int cycles, id, write;
    if (t_rst || reset_cycles > 0) @(negedge t_rst);
    @(posedge m_clk);
    id = new_request($urandom_range(1), $urandom_range(4));
    transfer(id, answer, data, cycles);
    if (answer == ERR) begin
      idle(60);
      if (requests[id].delivered != 0) fail($sformatf("%s: request with m_err in the first cycle after the reset reached the target", where));
    end else if (answer == ACK) begin
      if (!requests[id].we && data !== derived(requests[id].addr))
        fail($sformatf("%s: first read after the reset returned %08h, expected %08h", where, data, derived(requests[id].addr)));
    end else begin
      fail($sformatf("%s: first request after the reset got %s", where, answer.name()));
    end
    idle(1);
    while (m_target_down) @(posedge m_clk);
    write = new_request(1, $urandom_range(4));
    expect_ack(write, {where, ", first write after the flag falls"});
    idle(1);
    id = new_request(0, $urandom_range(4), requests[write].addr);
    expect_ack(id, {where, ", read back"}, {1'b0, requests[write].wdata});
  endtask

  // TEST 1
  // Reads and writes back to back on a few addresses, so that reads return written data.
  task automatic test_back_to_back();
    logic [31:0] expected [logic [15:0]];
    int first = requests.size(), served = target_requests, least = WATCHDOG, most = 0;
    for (int n = 0; n < 400; n++) begin
      logic [15:0] addr = 16'h8100 + 16'($urandom_range(7));
      logic we = $urandom_range(1);
      int id = new_request(we, n < 200 ? $urandom_range(6) : 0, addr);
      answer_t answer;
      logic [31:0] data;
      int cycles;
      transfer(id, answer, data, cycles);
      if (answer != ACK) fail($sformatf("transfer %0d got %s", n, answer.name()));
      else if (!we && data !== (expected.exists(addr) ? expected[addr] : derived(addr)))
        fail($sformatf("transfer %0d: read %04h returned %08h, expected %08h", n, addr, data,
                       expected.exists(addr) ? expected[addr] : derived(addr)));
      if (we && answer == ACK) expected[addr] = requests[id].wdata;
      least = cycles < least ? cycles : least;
      most  = cycles > most ? cycles : most;
      idle(1);
    end
    check_delivery(first, "back_to_back");
    if (target_requests - served != 400) fail($sformatf("%0d t_req for 400 requests", target_requests - served));
    $display("  400 transfers, %0d to %0d eth_clk cycles from m_req to the answer", least, most);
  endtask

  // TEST 2
  // A silent target times out, and its late answer comes at a random time while the next
  // request may already be held. Every other round the answer comes close to the time-out
  // instead, where either answer is right, but the next request must not take the old one.
  task automatic test_timeout();
    int least = WATCHDOG, most = 0, boundary_ack = 0, boundary_err = 0;
    int center = int'((TIMEOUT + 3) * 8.0 / target_period) - 9;
    int first = requests.size();
    for (int round = 0; round < 120; round++) begin
      bit boundary = round % 2;
      int silent, next, late, gap, cycles;
      answer_t answer;
      logic [31:0] data;
      silent = new_request($urandom_range(1), boundary ? center - 6 + $urandom_range(12) : -1);
      transfer(silent, answer, data, cycles);
      if (!boundary) begin
        if (answer != ERR) fail($sformatf("silent target: got %s, expected m_err", answer.name()));
        else if (cycles < TIMEOUT || cycles > TIMEOUT + 6)
          fail($sformatf("time-out after %0d eth_clk cycles, TIMEOUT is %0d", cycles, TIMEOUT));
        least = cycles < least ? cycles : least;
        most  = cycles > most ? cycles : most;
        if (requests[silent].delivered != 1) fail("silent target: the request did not reach it");
      end else if (answer == ACK) begin
        boundary_ack++;
        if (!requests[silent].we && data !== requests[silent].data)
          fail($sformatf("answer at the time-out: read returned %08h, expected %08h", data,
                         requests[silent].data));
      end else begin
        boundary_err++;
      end
      late = $urandom_range(4 * TIMEOUT);
      gap  = 1 + $urandom_range(2 * TIMEOUT);
      next = new_request($urandom_range(1), $urandom_range(4));
      fork
        if (!boundary) begin
          idle(late);
          release_answer = 1;
        end
        begin
          idle(gap);
          expect_ack(next, boundary ? "request after an answer at the time-out" : "request after a late answer");
        end
      join
      if (!requests[silent].answered) fail("the late answer was not taken by the target model");
      idle(1 + $urandom_range(3));
    end
    check_delivery(first, "timeout");
    $display("  time-out m_err after %0d to %0d eth_clk cycles (TIMEOUT %0d)", least, most, TIMEOUT);
    $display("  answers near the time-out: %0d m_ack, %0d m_err", boundary_ack, boundary_err);
    if (boundary_ack == 0 || boundary_err == 0) fail("the answers near the time-out did not reach both outcomes");
  endtask

  // TEST 3
  // Requests while the target is in reset, and the first requests after it.
  task automatic test_target_down();
    int first = requests.size(), most = 0;
    for (int round = 0; round < 60; round++) begin
      answer_t answer;
      logic [31:0] data;
      int id, cycles;
      repeat ($urandom_range(3)) begin
        expect_ack(new_request($urandom_range(1), $urandom_range(6)), "before the reset");
        idle(1);
      end

      reset_cycles = 1 << 30;
      @(posedge t_rst);
      @(posedge m_clk);
      if (round % 3 == 0) begin
        id = new_request($urandom_range(1), 2);
        transfer(id, answer, data, cycles);
        if (answer != ERR) fail($sformatf("request as the reset starts got %s", answer.name()));
        idle(1);
      end
      while (!m_target_down) @(posedge m_clk);
      repeat (1 + $urandom_range(2)) begin
        id = new_request($urandom_range(1), 2);
        transfer(id, answer, data, cycles);
        if (answer != ERR) fail($sformatf("request to a target in reset got %s", answer.name()));
        else if (cycles > AT_ONCE) fail($sformatf("m_err after %0d cycles to a target in reset", cycles));
        most = cycles > most ? cycles : most;
        idle(1 + $urandom_range(3));
      end
      idle($urandom_range(48));
      reset_cycles = 0;

      after_target_reset("target_down");
      idle(1 + $urandom_range(3));
    end
    check_delivery(first, "target_down");
    for (int id = first; id < requests.size(); id++)
      if (requests[id].answer == ERR && requests[id].delivered != 0)
        fail($sformatf("request %0d with m_err reached the target", id));
    $display("  m_err within %0d eth_clk cycles while the target is in reset", most);
  endtask

  // TEST 4
  // The target resets while a read is outstanding, before it answers. The route delay of
  // the reset into the flag synchronizer is swept over the bound of the crossing table. The
  // host's reset register holds a target in reset for at least 41 target cycles. A short
  // reset, as a brief drop of the PLL lock gives through the reset synchronizer, lasts
  // 3 cycles or more, and short_reset draws its length from 3 to 8.
  task automatic test_reset_read(int shortest, int longest, int repeats);
    string kind = shortest < 16 ? "short reset" : "target reset";
    int first = requests.size();
    phase = kind;
    for (int step = 0; step <= 8; step++) begin
      string where = $sformatf("%s, delay %0d ns", kind, step);
      int aborted = 0, stale = 0, answered_ack = 0, answered_err = 0;
      route_delay = real'(step);
      for (int rep = 0; rep < repeats; rep++) begin
        int id, cycles, hit;
        answer_t answer;
        logic [31:0] data;
        repeat ($urandom_range(2)) begin
          expect_ack(new_request(0, $urandom_range(3)), {"read before the ", kind});
          idle(1);
        end
        id  = new_request(0, 1 + $urandom_range(23));
        hit = $urandom_range(28);
        fork
          transfer(id, answer, data, cycles);
          begin
            idle(hit);
            reset_cycles = shortest + $urandom_range(longest - shortest);
          end
        join
        if (requests[id].answered) begin
          if (answer == ACK) answered_ack++;
          else answered_err++;
          if (answer == ACK && data !== requests[id].data)
            fail($sformatf("%s: read %04h answered before the reset returned %08h, expected %08h",
                           where, requests[id].addr, data, requests[id].data));
        end else begin
          aborted++;
          if (answer == ACK) stale++;
          if (answer == ACK)
            fail($sformatf("%s: m_ack with %08h for read %04h, which the reset aborted (its own data %08h)",
                           where, data, requests[id].addr, derived(requests[id].addr)));
          else if (answer != ERR)
            fail($sformatf("%s: read aborted by the reset got %s", where, answer.name()));
        end
        idle(1);
        if (t_rst || reset_cycles > 0 || m_target_down) after_target_reset(where);
        idle(1 + $urandom_range(3));
      end
      $display("  delay %0d ns: %0d reads aborted by the reset, %0d with m_ack; %0d answered before it (%0d m_ack, %0d m_err)",
               step, aborted, stale, answered_ack + answered_err, answered_ack, answered_err);
    end
    check_delivery(first, kind);
  endtask

  // TEST 5
  // The master side is reset during a transfer, and a request is raised in the first cycle
  // after the reset ends. The bus master is reset with the bridge, so it drops m_req. In the
  // design only the board reset reaches the master side, and it resets the target as well,
  // which with_target adds. The target's reset is then released later than the master's or
  // earlier, and a request to a target still in reset may get m_err.
  task automatic test_master_reset(bit with_target);
    string kind = with_target ? "board reset" : "master reset";
    int first = requests.size();
    phase = kind;
    for (int round = 0; round < 200; round++) begin
      int id, next, cycles, hit;
      answer_t answer;
      logic [31:0] data;
      repeat ($urandom_range(2)) begin
        expect_ack(new_request($urandom_range(1), $urandom_range(4)), {"before the ", kind});
        idle(1);
      end
      id  = new_request($urandom_range(1), 1 + $urandom_range(50));
      hit = $urandom_range(TIMEOUT + 12);
      fork
        transfer(id, answer, data, cycles);
        begin
          idle(hit);
          m_rst <= #1 1'b1;
          if (with_target) reset_cycles = 16 + $urandom_range(48);
          idle(with_target ? 8 + $urandom_range(60) : 2 + $urandom_range(4));
          m_rst <= #1 1'b0;
        end
      join
      if (answer == ACK && !requests[id].we && data !== requests[id].data)
        fail($sformatf("read before the %s returned %08h, expected %08h", kind, data, requests[id].data));
      next = new_request($urandom_range(1), $urandom_range(4));
      if (with_target) begin
        bit down = t_rst || reset_cycles > 0 || m_target_down;
        transfer(next, answer, data, cycles);
        if (answer == ACK && !requests[next].we && data !== derived(requests[next].addr))
          fail($sformatf("first read after the %s returned %08h, expected %08h", kind, data,
                         derived(requests[next].addr)));
        else if (answer == ERR && !down)
          fail($sformatf("first request after the %s got m_err with the target up", kind));
        else if (answer == ERR) begin
          idle(60);
          if (requests[next].delivered != 0)
            fail($sformatf("first request after the %s got m_err and reached the target", kind));
        end
        else if (answer != ACK && answer != ERR)
          fail($sformatf("first request after the %s got %s", kind, answer.name()));
        idle(1);
        while (t_rst || reset_cycles > 0 || m_target_down) @(posedge m_clk);
        next = new_request($urandom_range(1), $urandom_range(4));
      end
      expect_ack(next, {"request after the ", kind});
      idle(1);
      if (requests[next].we) begin
        expect_ack(new_request(0, 2, requests[next].addr), {"read back after the ", kind},
                   {1'b0, requests[next].wdata});
        idle(1);
      end
      idle($urandom_range(60));
    end
    check_delivery(first, kind);
  endtask

  // TEST 6
  // The target clock stops and the root reset rises with it, as when the main PLL loses
  // lock. Every other round a request is out at the stop, which sweeps 0 to 60 ns behind
  // m_req so that the request toggle is caught in every stage of the target's synchronizer.
  // That request must be aborted and must not reach the target once its reset copy has
  // risen. Requests while the clock is stopped get m_err at once. The clock then returns
  // with the reset copy rising on its first edge and held for 4 to 20 target cycles, and
  // the root reset falls two edges later.
  task automatic test_clock_stop();
    int first = requests.size(), most = 0;
    phase = "clock stop";
    for (int round = 0; round < 60; round++) begin
      answer_t answer;
      logic [31:0] data;
      int id, cycles, aborted = -1, delivered = 0;
      repeat ($urandom_range(3)) begin
        expect_ack(new_request($urandom_range(1), $urandom_range(6)), "before the clock stops");
        idle(1);
      end

      if (round % 2 == 0) begin
        id = new_request($urandom_range(1), -1);
        fork
          transfer(id, answer, data, cycles);
          begin
            #(1.0 + real'(round));
            target_clock_running = 0;
            t_rst_root = 1;
          end
        join
        if (answer != ERR) fail($sformatf("request out as the clock stops got %s", answer.name()));
        aborted = id;
        idle(1);
      end else begin
        #(real'($urandom_range(12000)) / 1000.0);
        target_clock_running = 0;
        t_rst_root = 1;
        @(posedge m_clk);
      end

      // One request only after an abort, which keeps the aborted one among the four that
      // the target model matches.
      cycles = 0;
      while (!m_target_down && cycles < 4 * AT_ONCE) begin
        @(posedge m_clk);
        cycles++;
      end
      if (!m_target_down) begin
        fail($sformatf("no down flag %0d eth_clk cycles after the target clock stopped", cycles));
        return;
      end
      repeat (aborted >= 0 ? 1 : 1 + $urandom_range(3)) begin
        id = new_request($urandom_range(1), 2);
        transfer(id, answer, data, cycles);
        if (answer != ERR) fail($sformatf("request with the target clock stopped got %s", answer.name()));
        else if (cycles > AT_ONCE) fail($sformatf("m_err after %0d cycles with the target clock stopped", cycles));
        most = cycles > most ? cycles : most;
        idle(1 + $urandom_range(3));
      end
      idle(TIMEOUT + $urandom_range(200));

      reset_cycles = 4 + $urandom_range(16);
      target_clock_running = 1;
      @(posedge t_clk);
      @(posedge t_clk);
      t_rst_root = 0;

      // A t_req raised just before the stop is taken on the first edge after the clock
      // returns, before the reset copy rises, and that reset then clears what it did.
      if (aborted >= 0) delivered = requests[aborted].delivered;
      after_target_reset("clock_stop");
      if (aborted >= 0 && requests[aborted].delivered != delivered)
        fail($sformatf("request %0d (%04h), aborted by the clock stop, reached the target after the clock returned",
                       aborted, requests[aborted].addr));
      idle(1 + $urandom_range(3));
    end
    check_delivery(first, "clock_stop");
    $display("  m_err within %0d eth_clk cycles while the target clock is stopped", most);
  endtask

  // MAIN
  string test, name;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "back_to_back_core";
    name = test.substr(0, test.len() - 6);
    idle(10);
    m_rst <= #1 1'b0;
    while (t_rst || m_target_down) @(posedge m_clk);
    idle(5);
    expect_ack(new_request(0, 1), "first read");
    idle(1);
    $display("  target clock %.3f ns, route delay up to 8 ns", target_period);
    case (name)
      "back_to_back": test_back_to_back();
      "timeout":      test_timeout();
      "target_down":  test_target_down();
      "reset_read":   test_reset_read(16, 64, REPEATS);
      "short_reset":  test_reset_read(3, 8, REPEATS / 3);
      "master_reset": test_master_reset(0);
      "board_reset":  test_master_reset(1);
      "clock_stop":   test_clock_stop();
      default:        fail({"unknown test ", test});
    endcase
    if (errors == 0) $display("PASS %s", test);
    else             $display("FAIL %s (%0d errors)", test, errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("ERROR time-out");
    $display("FAIL %s (time-out)", test);
    $finish;
  end

endmodule
