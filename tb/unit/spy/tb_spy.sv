// Spy testbench: synthetic taps, SRAM model, freeze, readout through the window and resets.
`timescale 1ns / 1ps
module tb_spy #(
  // SRAM pins to the model: FPGA clock to pad and trace, fastest (3.0) or slowest (5.0)
  parameter real BOARD_DELAY = 3.0
);
  import jroi_pkg::*;

  // CLOCKS AND RESETS
  // The core and lane clocks are unrelated in phase. The SRAM clock, control and write
  // data reach the model BOARD_DELAY later, which stands for the output and trace delays.

  logic clk_core = 0, clk_lane = 0;
  logic rst_core = 1, rst_lane = 1;

  always #6.25 clk_core = ~clk_core;
  initial begin
    #1.7;
    forever #5.0 clk_lane = ~clk_lane;
  end

  // The SRAM pins run on twice the lane rate, with rising edges on those of the lane clock.
  logic clk_fast = 0;

  initial begin
    #4.2;
    forever #2.5 clk_fast = ~clk_fast;
  end

  // TAPS
  link_word_t  link_word  [NUM_LINKS];
  logic        link_valid [NUM_LINKS];
  logic        link_ready [NUM_LINKS];
  logic        seed_valid = 0, seed_ready = 1, seed_is_marker = 0;
  seed_t       seed = '0;
  lane_entry_t lane_entry [NUM_LANES];
  logic        lane_valid [NUM_LANES];
  logic        lane_ready [NUM_LANES];
  logic        spy_arm = 0;
  logic [7:0]  link_crc_low [NUM_LINKS], link_framing_low [NUM_LINKS];
  logic [7:0]  seed_framing_low = 0;
  logic        layer_overflow = 0;

  initial
    for (int i = 0; i < 4; i++) begin
      link_word[i] = '0;
      link_valid[i] = 0;
      link_ready[i] = 1;
      lane_entry[i] = '0;
      lane_valid[i] = 0;
      lane_ready[i] = 1;
      link_crc_low[i] = 0;
      link_framing_low[i] = 0;
    end

  // REGISTER PORTS
  logic        reg_req = 0, reg_we = 0, reg_select;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0, reg_rdata;
  logic        lane_reg_req = 0, lane_reg_we = 0, lane_reg_ack;
  logic [15:0] lane_reg_addr = 0;
  logic [31:0] lane_reg_wdata = 0, lane_reg_rdata;

  // DUT AND SRAM
  logic        sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n, sram_cke_n, sram_zz;
  logic [18:0] sram_a;
  logic [3:0]  sram_bw_n;
  wire  [35:0] sram_dq;

  spy_unit dut (
    .clk_core, .rst_core, .link_word, .link_valid, .link_ready, .seed_valid, .seed_ready,
    .seed_is_marker, .seed, .lane_entry, .lane_valid, .lane_ready, .spy_arm, .link_crc_low,
    .link_framing_low, .seed_framing_low, .layer_overflow, .reg_req, .reg_we, .reg_addr,
    .reg_wdata, .reg_select, .reg_rdata, .clk_lane, .clk_fast, .rst_lane, .lane_reg_req,
    .lane_reg_we, .lane_reg_addr, .lane_reg_wdata, .lane_reg_ack, .lane_reg_rdata, .sram_clk,
    .sram_a, .sram_dq, .sram_bw_n, .sram_ce_n, .sram_we_n, .sram_adv_ld_n, .sram_oe_n,
    .sram_cke_n, .sram_zz
  );

  logic        board_clk, board_ce_n, board_we_n, board_adv_ld_n, board_oe_n, board_cke_n, board_zz;
  logic [18:0] board_a;
  logic [3:0]  board_bw_n;

  // A transport delay, because the pins change every 5 ns, which an inertial delay of
  // 5 ns would swallow.
  wire  [29:0] pins = {sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n, sram_cke_n,
                       sram_zz, sram_a, sram_bw_n};
  logic [29:0] board = '0;

  always @(pins) board <= #(BOARD_DELAY) pins;
  assign {board_clk, board_ce_n, board_we_n, board_adv_ld_n, board_oe_n, board_cke_n, board_zz,
          board_a, board_bw_n} = board;

  tb_sram #(.WRITE_DELAY_NS(BOARD_DELAY)) sram (
    .clk(board_clk), .address(board_a), .dq(sram_dq), .bw_n(board_bw_n), .ce_n(board_ce_n),
    .we_n(board_we_n), .adv_ld_n(board_adv_ld_n), .oe_n(board_oe_n), .cke_n(board_cke_n),
    .zz(board_zz), .host_drive(!dut.u_sram.dq_release[0])
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 30) $display("%0t ERROR %s", $time, message);
  endtask

  // RING MONITOR
  // Only a re-arm marker may follow a freeze marker, so the frozen ring never takes a word
  // that it then drops.
  always @(posedge clk_lane)
    if (!rst_lane && dut.u_ring.take && dut.u_ring.frozen &&
        !(dut.u_ring.is_control && dut.u_ring.kind[1]))
      fail($sformatf("ring dropped word %h after the freeze marker", dut.u_ring.stage_word));

  // EXPECTED RECORDS
  // Keyed by source and event, in the order in which the records were sent.
  typedef logic [35:0] words_t[$];
  typedef struct {
    int     source;
    int     event_number;
    words_t words;
    int     status;
    int     region;        // seed number, lane mask and expired flag of a region
    bit     may_truncate;
    bit     optional;      // may be missing, after a reset
  } record_t;
  record_t expected[$];

  // LINK DRIVER
  // One word every second core cycle, as the receive FIFO delivers them, unless fast. A
  // pause adds idle cycles after every word.
  task automatic send_link_event(int link, int event_number, int hits, bit bad_trailer = 0,
                                 bit capture = 1, bit fast = 0, int pause = 0);
    record_t record;
    logic [23:0] hit [$];
    for (int i = 0; i < hits; i++) hit.push_back({8'(16 * link + i % 16), 16'($urandom)});
    record.source = link;
    record.event_number = event_number;
    record.status = bad_trailer;
    record.may_truncate = fast;
    for (int i = 0; i < hits; i += 3) begin
      logic [23:0] h1, h2;
      h1 = i + 1 < hits ? hit[i+1] : 24'hFFFFFF;
      h2 = i + 2 < hits ? hit[i+2] : 24'hFFFFFF;
      record.words.push_back({hit[i], h1[23:12]});
      if (i + 1 < hits) record.words.push_back({h1[11:0], h2});
    end
    if (capture && event_number % 8 == 0) expected.push_back(record);

    put_link(link, {LK_HEADER, 12'h000, 12'(event_number)}, fast);
    repeat (pause) @(posedge clk_core);
    foreach (hit[i]) begin
      put_link(link, {LK_HIT, hit[i]}, fast);
      repeat (pause) @(posedge clk_core);
    end
    put_link(link, {bad_trailer ? LK_END_BAD : LK_TRAILER, 24'h0}, fast);
    @(posedge clk_core);
    link_valid[link] <= 0;
  endtask

  task automatic put_link(int link, link_word_t word, bit fast);
    @(posedge clk_core);
    link_word[link] <= word;
    link_valid[link] <= 1;
    if (!fast) begin
      @(posedge clk_core);
      link_valid[link] <= 0;
    end
  endtask

  // SEED AND LANE DRIVERS
  task automatic send_seed(int event_number, int number);
    seed_t value;
    record_t record;
    value = '{event_number: 12'(event_number), seed_number: 2'(number), phi0: 18'($urandom),
              z0: 10'($urandom), kappa: 12'($urandom), cot: 12'($urandom), deadline: 16'($urandom),
              late: 1'b0};
    record.source = 4;
    record.event_number = event_number;
    record.status = 0;
    record.may_truncate = 0;
    record.words.push_back({4'h0, value.event_number, value.seed_number, value.phi0});
    record.words.push_back({2'b00, value.z0, value.kappa, value.cot});
    if (event_number % 8 == 0) expected.push_back(record);
    @(posedge clk_core);
    seed <= value;
    seed_valid <= 1;
    @(posedge clk_core);
    seed_valid <= 0;
  endtask

  task automatic send_region(int lane, int event_number, int records, int long_every = 0,
                             bit joined_header = 0);
    logic [79:0] header;
    record_t record;
    header = {3'b110, 12'(event_number), 2'($urandom), 18'($urandom), 10'($urandom),
              12'($urandom), 12'($urandom), 4'(1 << lane), 1'b0, 6'd0};
    record.source = 8 + lane;
    record.event_number = event_number;
    record.status = lane % 4;
    record.region = {header[64:63], header[10:6]};
    record.may_truncate = 0;
    put_lane(lane, '{kind: LQ_HEADER_LO, data: header[47:0]}, joined_header);
    put_lane(lane, '{kind: LQ_HEADER_HI, data: {16'($urandom), header[79:48]}});
    for (int i = 0; i < records; i++) begin
      logic [47:0] data;
      data = {2'b10, 46'({$urandom, $urandom})};
      if (long_every != 0 && i % long_every == 0) begin
        record.words.push_back({4'h0, data[47:16]});
        record.words.push_back({4'h0, data[15:0], 16'h0000});
        put_lane(lane, '{kind: LQ_LONG, data: data});
      end else begin
        data[31:30] = 2'b01;
        record.words.push_back({4'h0, data[31:0]});
        put_lane(lane, '{kind: LQ_SHORT, data: {16'h0, data[31:0]}});
      end
    end
    put_lane(lane, '{kind: LQ_END, data: 48'(lane)});
    if (event_number % 8 == 0) expected.push_back(record);
  endtask

  // One entry every third core cycle on each lane, about what a lane sends. A joined entry
  // is followed by the next one in the next cycle.
  task automatic put_lane(int lane, lane_entry_t entry, bit joined = 0);
    @(posedge clk_core);
    lane_entry[lane] <= entry;
    lane_valid[lane] <= 1;
    if (joined) return;
    @(posedge clk_core);
    lane_valid[lane] <= 0;
    @(posedge clk_core);
  endtask

  // REGISTER ACCESS
  task automatic core_write(logic [15:0] address, logic [31:0] data);
    @(posedge clk_core);
    reg_req <= 1; reg_we <= 1; reg_addr <= address; reg_wdata <= data;
    @(posedge clk_core);
    reg_req <= 0; reg_we <= 0;
  endtask

  task automatic core_read(logic [15:0] address, output logic [31:0] data);
    @(posedge clk_core);
    reg_req <= 1; reg_we <= 0; reg_addr <= address;
    @(posedge clk_core);
    reg_req <= 0;
    @(posedge clk_core);
    if (!reg_select) fail($sformatf("register %h not selected", address));
    data = reg_rdata;
  endtask

  task automatic lane_access(logic we, logic [15:0] address, logic [31:0] wdata,
                             output logic [31:0] rdata);
    int wait_cycles = 0;
    @(posedge clk_lane);
    lane_reg_req <= 1; lane_reg_we <= we; lane_reg_addr <= address; lane_reg_wdata <= wdata;
    @(posedge clk_lane);
    lane_reg_req <= 0;
    while (!lane_reg_ack && wait_cycles < 100) begin
      @(posedge clk_lane);
      wait_cycles++;
    end
    if (!lane_reg_ack) fail($sformatf("no answer from lane register %h", address));
    rdata = lane_reg_rdata;
  endtask

  task automatic read_word(logic [18:0] address, output logic [35:0] word, output bit refused,
                           input bit set_address);
    logic [31:0] low, high, unused;
    if (set_address) lane_access(1, 16'h0610, 32'(address), unused);
    lane_access(0, 16'h0611, 0, low);
    lane_access(0, 16'h0612, 0, high);
    word = {high[3:0], low};
    refused = high[8];
  endtask

  // RING CHECK
  // Reads the ring from page 0 to the write pointer, checks that every page opens with a
  // header, joins the parts of each record and compares them with the expected records.
  int records_seen, parts_seen, truncated_seen, unclosed_seen, unclosed_unflagged;
  logic [35:0] ring_image [$];

  task automatic wait_frozen();
    logic [31:0] status;
    int tries = 0;
    do begin
      repeat (20) @(posedge clk_core);
      core_read(16'h0601, status);
      tries++;
    end while (!status[2] && tries < 200);
    if (!status[2]) fail($sformatf("ring not frozen, STATUS %h", status));
  endtask

  // An optional record is paired only with a record that it explains: the same words, or
  // a flagged prefix of them.
  function automatic bit explains(record_t got, record_t want);
    if (!got.may_truncate) return got.words == want.words;
    if (got.words.size() > want.words.size()) return 0;
    foreach (got.words[i]) if (got.words[i] != want.words[i]) return 0;
    return 1;
  endfunction

  task automatic check_ring(int ignore_event = -1);
    logic [31:0] pointer, wraps;
    logic [35:0] ring [$];
    words_t open_words [int];
    bit     open_truncated [int];
    record_t got [$];
    int position;

    core_read(16'h0602, pointer);
    core_read(16'h0603, wraps);
    if (wraps != 0) fail("ring wrapped in a short test");
    for (int a = 0; a < int'(pointer); a++) begin
      logic [35:0] word;
      bit refused;
      read_word(19'(a), word, refused, a == 0);
      if (refused) fail($sformatf("word %0d refused", a));
      ring.push_back(word);
    end

    ring_image = ring;
    records_seen = 0;
    parts_seen = 0;
    truncated_seen = 0;
    position = 0;
    while (position < ring.size()) begin
      logic [35:0] header;
      int length, key;
      header = ring[position];
      if (header[35:32] != 4'hA) begin
        fail($sformatf("no header at %0d: %h", position, header));
        break;
      end
      length = header[7:0];
      if ($test$plusargs("verbose")) $display("  part at %0d: %h", position, header);
      if ((position >> 8) != ((position + length) >> 8))
        fail($sformatf("part at %0d of %0d words crosses a page", position, length));
      key = 65536 * int'(header[31:28]) + int'(header[23:8]);
      if (!open_words.exists(key)) begin
        open_words[key] = {};
        open_truncated[key] = 0;
      end
      for (int i = 1; i <= length && position + i < ring.size(); i++)
        open_words[key].push_back(ring[position + i]);
      open_truncated[key] |= header[26];
      parts_seen++;
      if (header[27]) begin
        record_t record;
        record.source = header[31:28];
        record.event_number = {header[23:15], 3'b000};
        record.region = header[14:8];
        record.words = open_words[key];
        record.status = header[25:24];
        record.may_truncate = open_truncated[key];
        got.push_back(record);
        open_words.delete(key);
        open_truncated.delete(key);
        records_seen++;
        if (record.may_truncate) truncated_seen++;
      end
      position += length + 1;
    end
    unclosed_seen = open_words.size();
    unclosed_unflagged = 0;
    foreach (open_truncated[key]) if (!open_truncated[key]) unclosed_unflagged++;
    foreach (open_words[key])
      $display("  parts of source %0d event %0d without a last part", key / 65536,
               8 * ((key % 65536) >> 7));

    // Records of one source and event keep their order, and keys are compared in turn.
    for (int e = 0; e < expected.size(); e++) begin
      int found = -1;
      foreach (got[g])
        if (found < 0 && got[g].source == expected[e].source &&
            got[g].event_number == expected[e].event_number && got[g].region == expected[e].region &&
            (!expected[e].optional || explains(got[g], expected[e])))
          found = g;
      if (found < 0) begin
        if (!expected[e].optional)
          fail($sformatf("record of source %0d event %0d missing", expected[e].source,
                         expected[e].event_number));
        continue;
      end
      if (got[found].may_truncate) begin
        if (!expected[e].may_truncate)
          fail($sformatf("record of source %0d event %0d truncated", expected[e].source,
                         expected[e].event_number));
        foreach (got[found].words[i])
          if (i >= expected[e].words.size() || got[found].words[i] != expected[e].words[i])
            fail($sformatf("truncated record %0d/%0d word %0d differs", expected[e].source,
                           expected[e].event_number, i));
      end else begin
        if (got[found].words != expected[e].words)
          fail($sformatf("record of source %0d event %0d: %0d words, %0d expected",
                         expected[e].source, expected[e].event_number,
                         got[found].words.size(), expected[e].words.size()));
        if (got[found].region != expected[e].region)
          fail($sformatf("record of source %0d event %0d: region %h, %h expected",
                         expected[e].source, expected[e].event_number, got[found].region,
                         expected[e].region));
        if (got[found].status != expected[e].status)
          fail($sformatf("record of source %0d event %0d: status %0d, %0d expected",
                         expected[e].source, expected[e].event_number, got[found].status,
                         expected[e].status));
      end
      got.delete(found);
    end
    foreach (got[g])
      if (got[g].event_number != ignore_event)
        fail($sformatf("unexpected record of source %0d event %0d", got[g].source,
                     got[g].event_number));
    $display("  %0d words, %0d parts, %0d records, %0d truncated", ring.size(), parts_seen,
             records_seen, truncated_seen);
  endtask

  // TRAFFIC
  // One event on every link, its seeds and one region on each lane.
  task automatic send_event(int event_number, int hits_per_link, int regions = 1);
    fork
      send_link_event(0, event_number, hits_per_link);
      send_link_event(1, event_number, hits_per_link + 1);
      send_link_event(2, event_number, hits_per_link + 2);
      send_link_event(3, event_number, hits_per_link + 3);
      send_seed(event_number, 0);
    join
    for (int r = 0; r < regions; r++)
      fork
        send_region(0, event_number, 6);
        send_region(1, event_number, 9);
        send_region(2, event_number, 12);
        send_region(3, event_number, 15, 4);
      join
    send_seed(event_number, 1);
  endtask

  task automatic start();
    repeat (10) @(posedge clk_core);
    rst_core <= 0;
    repeat (4) @(posedge clk_lane);
    rst_lane <= 0;
    repeat (40) @(posedge clk_core);
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] value, logic [31:0] mask = '1);
    logic [31:0] data;
    core_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register %h is %h, %h expected", address, data, value & mask));
    $display("  register %h = %h", address, data);
  endtask

  // FREEZE TIMING
  // The host's write of SPY_CONTROL bit 0 is requested in cycle R and the freeze acts in
  // R + 1. A record opens at its link header, at its seed, or at the second entry of its
  // region header, which holds the event number. Both are sampled here by cycle number.
  int core_cycle = 0, request_cycle = -1, open_cycle = -1;
  int arm_clear_cycle = -1, counter_cycle = -1;
  int opened [12];
  logic       arm_seen = 0;
  logic [7:0] crc_seen = 0;

  always @(posedge clk_core) begin
    arm_seen <= spy_arm;
    crc_seen <= link_crc_low[2];
    if (arm_seen && !spy_arm) arm_clear_cycle <= core_cycle;
    if (link_crc_low[2] != crc_seen) counter_cycle <= core_cycle;
    for (int k = 0; k < NUM_LINKS; k++)
      if (link_valid[k] && link_ready[k] && link_word[k].kind == LK_HEADER) opened[k] <= core_cycle;
    if (seed_valid && seed_ready && !seed_is_marker) opened[4] <= core_cycle;
    for (int k = 0; k < NUM_LANES; k++)
      if (lane_valid[k] && lane_ready[k] && lane_entry[k].kind == LQ_HEADER_HI)
        opened[8 + k] <= core_cycle;
  end

  // Freeze markers that reach the ring, and the header addresses of parts that were still
  // open when the next part or a marker arrived
  int freeze_markers = 0;
  int lost_closes [$];

  always @(posedge clk_lane)
    if (!rst_lane && dut.u_ring.take && dut.u_ring.is_control) begin
      if (dut.u_ring.kind == 2'd2) freeze_markers++;
      if (dut.u_ring.kind != 2'd1 && dut.u_ring.part_open)
        lost_closes.push_back(int'(dut.u_ring.header_address));
    end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (reg_req && reg_we && reg_addr == 16'h0600 && reg_wdata[0]) request_cycle <= core_cycle;
    if ((link_valid[0] && link_ready[0] && link_word[0].kind == LK_HEADER) ||
        (seed_valid && seed_ready && !seed_is_marker) ||
        (lane_valid[0] && lane_ready[0] && lane_entry[0].kind == LQ_HEADER_HI))
      open_cycle <= core_cycle;
  end

  function automatic int record_of(int source, int event_number);
    foreach (expected[e])
      if (expected[e].source == source && expected[e].event_number == event_number) return e;
    return -1;
  endfunction

  task automatic arm_and_settle();
    spy_arm <= 1;
    repeat (100) @(posedge clk_core);
    expect_register(16'h0601, 32'h0000_0009, 32'h0000_01FB);
  endtask

  // Opens one record of event 8 on link 0, the seed stream or lane 0 in cycle R + 1 +
  // offset, while the rest of the spy is idle, and ends it within 25 cycles. Up to one
  // cycle after the freeze the record must be in the ring whole, so ahead of the freeze
  // marker. From two cycles after on it must be missing. Neither is counted in DROPPED.
  task automatic freeze_around(string source, int offset);
    int lead = 4;
    int index;
    arm_and_settle();

    fork
      begin
        repeat (lead) @(posedge clk_core);
        core_write(16'h0600, 32'h1);
      end
      begin
        repeat (lead + offset + (source == "lane" ? 0 : 1)) @(posedge clk_core);
        case (source)
          "link": send_link_event(0, 8, 7);
          "seed": send_seed(8, 1);
          "lane": send_region(0, 8, 5, 0, 1);
        endcase
      end
    join
    if (open_cycle - request_cycle != offset + 1)
      fail($sformatf("testbench: %s record opened %0d cycles after the request, %0d intended",
                     source, open_cycle - request_cycle, offset + 1));

    index = record_of(source == "link" ? 0 : source == "seed" ? 4 : 8, 8);
    if (offset >= 2) expected.delete(index);

    wait_frozen();
    expect_register(16'h0601, 32'h0000_001E);
    check_ring();
    if (unclosed_seen != 0) fail($sformatf("%s record: parts without a last part", source));
    expect_register(16'h0604, 32'(records_seen));
    expect_register(16'h0605, 0);
  endtask

  // Clears the arm bit so that the spy first sees it clear in cycle F, and opens one record
  // of event 8 in cycle F + offset. The outcome is that of a host freeze, with the arm bit
  // as the cause and nothing capturing.
  task automatic freeze_by_arm(string source, int offset);
    int lead = 4;
    int index;
    arm_and_settle();

    fork
      begin
        repeat (lead + 2) @(posedge clk_core);
        spy_arm <= 0;
      end
      begin
        repeat (lead + offset + (source == "lane" ? 0 : 1)) @(posedge clk_core);
        case (source)
          "link": send_link_event(0, 8, 7);
          "seed": send_seed(8, 1);
          "lane": send_region(0, 8, 5, 0, 1);
        endcase
      end
    join
    if (open_cycle - arm_clear_cycle != offset)
      fail($sformatf("testbench: %s record opened %0d cycles after the arm bit cleared, %0d intended",
                     source, open_cycle - arm_clear_cycle, offset));

    index = record_of(source == "link" ? 0 : source == "seed" ? 4 : 8, 8);
    if (offset >= 2) expected.delete(index);

    wait_frozen();
    expect_register(16'h0601, 32'h0000_002E);
    check_ring();
    if (unclosed_seen != 0) fail($sformatf("%s record: parts without a last part", source));
    expect_register(16'h0604, 32'(records_seen));
    expect_register(16'h0605, 0);
    if (freeze_markers != 1) fail($sformatf("%0d freeze markers in the ring, 1 expected", freeze_markers));
  endtask

  // A CRC error acts in F_host + shift, next to a host freeze in F_host. The error freezes
  // the ring only while capturing, so F is the earlier of the two. A seed opens in F_host - 1
  // and a link 0 record in F_host + 1, and each is captured whole if it opens by F + 1.
  task automatic error_near_host(int shift);
    int lead = 8;
    int freeze_cycle, seed_open, link_open;
    logic [31:0] status;
    core_write(16'h0600, 32'h4);
    arm_and_settle();

    fork
      begin
        repeat (lead) @(posedge clk_core);
        core_write(16'h0600, 32'h1);
      end
      begin
        repeat (lead + 1 + shift) @(posedge clk_core);
        link_crc_low[2] <= link_crc_low[2] + 1;
      end
      begin
        repeat (lead) @(posedge clk_core);
        send_seed(8, 1);
      end
      begin
        repeat (lead + 2) @(posedge clk_core);
        send_link_event(0, 8, 7);
      end
    join
    seed_open = opened[4] - request_cycle - 1;
    link_open = opened[0] - request_cycle - 1;
    if (counter_cycle + 1 - (request_cycle + 1) != shift || seed_open != -1 || link_open != 1)
      fail($sformatf("testbench: error at %0d, seed at %0d and link at %0d from the host freeze",
                     counter_cycle - request_cycle, seed_open, link_open));

    freeze_cycle = shift < 0 ? shift : 0;
    if (link_open > freeze_cycle + 1) expected.delete(record_of(0, 8));
    if (seed_open > freeze_cycle + 1) expected.delete(record_of(4, 8));

    wait_frozen();
    core_read(16'h0601, status);
    $display("  register 0601 = %h", status);
    if (status[3:0] != 4'hE || status[5] || status[8:7])
      fail($sformatf("SPY_STATUS %h, frozen by the host or a CRC error expected", status));
    if (shift < 0 && !status[6]) fail("the CRC error froze the ring first, cause bit 6 clear");
    if (shift == 0 && !status[4] && !status[6]) fail("no freeze cause");
    if (shift > 0 && (!status[4] || status[6]))
      fail("the error came after the freeze, the cause must be the host alone");
    check_ring();
    if (unclosed_seen != 0) fail("parts without a last part");
    expect_register(16'h0604, 32'(records_seen));
    expect_register(16'h0605, 0);
    if (freeze_markers != 1) fail($sformatf("%0d freeze markers in the ring, 1 expected", freeze_markers));
  endtask

  // The ring is frozen in F and re-armed in F + 2, before the freeze marker can leave
  // (F + 5), so the freeze is only cancelled. A link 1 record that opened in F - 1 runs 300
  // cycles past F, beyond the 255 that a freeze gives, and must stay whole. Event 16 is
  // then captured and frozen by the host.
  task automatic rearm_while_draining(bit by_arm);
    int lead = 4;
    int freeze_cycle;
    spy_arm <= 1;
    send_event(0, 6);
    repeat (300) @(posedge clk_core);
    expect_register(16'h0601, 32'h0000_0009, 32'h0000_01FB);

    fork
      begin
        repeat (lead) @(posedge clk_core);
        if (by_arm) begin
          repeat (2) @(posedge clk_core);
          spy_arm <= 0;
          repeat (2) @(posedge clk_core);
          spy_arm <= 1;
        end else begin
          core_write(16'h0600, 32'h1);
          core_write(16'h0600, 32'h2);
        end
      end
      begin
        repeat (lead) @(posedge clk_core);
        send_link_event(1, 8, 20, 0, 1, 0, 22);
      end
    join
    freeze_cycle = by_arm ? arm_clear_cycle : request_cycle + 1;
    if (opened[1] != freeze_cycle - 1)
      fail($sformatf("testbench: link 1 opened %0d cycles from the freeze", opened[1] - freeze_cycle));
    repeat (20) @(posedge clk_core);
    expect_register(16'h0601, 32'h0000_0009, 32'h0000_01FF);

    send_event(16, 5);
    repeat (300) @(posedge clk_core);
    core_write(16'h0600, 32'h1);
    wait_frozen();
    expect_register(16'h0601, 32'h0000_001E);
    check_ring();
    if (unclosed_seen != 0) fail("parts without a last part");
    if (truncated_seen != 0) fail($sformatf("%0d records truncated", truncated_seen));
    expect_register(16'h0604, 32'(records_seen));
    expect_register(16'h0605, 0);
    if (freeze_markers != 1)
      fail($sformatf("%0d freeze markers in the ring, only the last freeze must send one",
                     freeze_markers));
  endtask

  // A core reset of 6 cycles while event 8 is captured, with the arm bit cleared as CONTROL
  // is, and a read of DROPPED in the first cycle after it. Event 0 was in the ring before
  // and must stay whole. Records of event 8 may be lost, whole or a flagged prefix, and a
  // part that the reset left open must carry the truncated flag. Event 16 is captured
  // behind them after a re-arm, and DROPPED counts from the reset.
  task automatic core_reset_capture(int reset_cycle);
    spy_arm <= 1;
    send_event(0, 6);
    repeat (300) @(posedge clk_core);
    fork
      send_event(8, 30, 2);
      begin
        repeat (reset_cycle) @(posedge clk_core);
        rst_core <= 1;
        spy_arm  <= 0;
        repeat (6) @(posedge clk_core);
        rst_core <= 0;
        reg_req <= 1; reg_we <= 0; reg_addr <= 16'h0605;
        @(posedge clk_core);
        reg_req <= 0;
        @(posedge clk_core);
        if (!reg_select) fail("DROPPED not selected in the first cycle after the reset");
        if (reg_rdata != 0) fail($sformatf("DROPPED reads %0d after the reset", reg_rdata));
      end
    join
    foreach (expected[e])
      if (expected[e].event_number == 8) begin
        expected[e].optional = 1;
        expected[e].may_truncate = 1;
      end
    repeat (200) @(posedge clk_core);
    expect_register(16'h0601, 32'h0000_0008);

    spy_arm <= 1;
    repeat (20) @(posedge clk_core);
    send_event(16, 7);
    repeat (300) @(posedge clk_core);
    core_write(16'h0600, 32'h1);
    wait_frozen();
    expect_register(16'h0601, 32'h0000_001E);
    check_ring();
    $display("  %0d records of event 8 without a last part, %0d of them without the truncated flag",
             unclosed_seen, unclosed_unflagged);
    if (lost_closes.size() == 0)
      fail("testbench: no part was open in the ring at the reset");
    foreach (lost_closes[i])
      if (lost_closes[i] >= ring_image.size() || !ring_image[lost_closes[i]][26])
        fail($sformatf("part at %0d left open by the reset has no truncated flag", lost_closes[i]));
    expect_register(16'h0604, 32'(records_seen));
    expect_register(16'h0605, 0);
  endtask

  // TESTS
  string test;
  logic [31:0] value;
  logic [35:0] word;
  bit refused;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "capture";
    start();

    case (test)
      // Three captured events among eighteen, frozen by the host.
      "capture": begin
        spy_arm <= 1;
        for (int e = 0; e < 18; e++) send_event(e, e % 8 == 0 ? 10 : 5, e == 8 ? 2 : 1);
        repeat (200) @(posedge clk_core);
        core_write(16'h0600, 32'h1);
        wait_frozen();
        expect_register(16'h0601, 32'h0000_001E);
        check_ring();
        expect_register(16'h0604, 32'(expected.size()));
        expect_register(16'h0605, 0);
      end

      // A CRC error freezes the ring. After re-arm the ring goes on behind the old records.
      "error_freeze": begin
        core_write(16'h0600, 32'h4);
        spy_arm <= 1;
        send_event(0, 12);
        repeat (100) @(posedge clk_core);
        link_crc_low[2] <= 1;
        repeat (20) @(posedge clk_core);
        expect_register(16'h0601, 32'h0000_0042, 32'h0000_01F3);
        begin
          automatic int kept;
          kept = expected.size();
          send_event(8, 12);
          while (expected.size() > kept) void'(expected.pop_back());
        end
        wait_frozen();
        check_ring();
        expect_register(16'h0604, 32'(expected.size()));
        read_word(19'h0, word, refused, 1);
        if (refused) fail("frozen ring refused a read");

        // Re-arm, capture 16 and freeze by clearing the arm bit.
        core_write(16'h0600, 32'h6);
        repeat (10) @(posedge clk_core);
        expect_register(16'h0601, 32'h0000_0009, 32'h0000_01FB);
        repeat (50) @(posedge clk_core);
        read_word(19'h0, word, refused, 1);
        if (!refused) fail("an armed ring answered a read");
        send_event(16, 9);
        repeat (200) @(posedge clk_core);
        spy_arm <= 0;
        wait_frozen();
        expect_register(16'h0601, 32'h0000_0026, 32'h0000_01F7);
        check_ring();
        expect_register(16'h0604, 32'(expected.size()));
      end

      // Four links at one word a cycle with 120 hits each overrun the merger. Records are
      // cut, flagged and counted, and the taps never wait.
      "overflow": begin
        spy_arm <= 1;
        fork
          send_link_event(0, 0, 120, 0, 1, 1);
          send_link_event(1, 0, 120, 0, 1, 1);
          send_link_event(2, 0, 120, 0, 1, 1);
          send_link_event(3, 0, 120, 0, 1, 1);
        join
        repeat (300) @(posedge clk_core);
        send_event(8, 8);
        repeat (300) @(posedge clk_core);
        core_write(16'h0600, 32'h1);
        wait_frozen();
        check_ring();
        if (truncated_seen == 0) fail("no record truncated");
        core_read(16'h0605, value);
        $display("  DROPPED = %0d", value);
        if (value != 32'(truncated_seen)) fail("DROPPED differs from the truncated records");
      end

      // A lane reset in the middle of event 8. The ring restarts empty, event 16 is whole,
      // and the window answers in the first cycle after the reset. A record of event 8 in
      // the new ring must be whole, or cut and flagged.
      "lane_reset": begin
        spy_arm <= 1;
        fork
          send_event(8, 30, 2);
          begin
            repeat (60) @(posedge clk_core);
            @(posedge clk_lane);
            rst_lane <= 1;
            repeat (12) @(posedge clk_lane);
            rst_lane <= 0;
            lane_access(0, 16'h0610, 0, value);
          end
        join
        repeat (400) @(posedge clk_core);
        foreach (expected[e]) begin
          expected[e].optional = 1;
          expected[e].may_truncate = 1;
        end
        send_event(16, 11);
        repeat (200) @(posedge clk_core);
        core_write(16'h0600, 32'h1);
        wait_frozen();
        check_ring();
        core_read(16'h0605, value);
        $display("  DROPPED = %0d", value);
        if (value == 0) fail("no record of event 8 counted as dropped");
      end

      // Link 0 opens a record in the freeze cycle and ends it 610 cycles later, so it is
      // closed as truncated. Link 1 opens one cycle before and ends 209 cycles after the
      // freeze, within the 255 cycles that open records are given, so it is whole.
      "freeze_grace": begin
        automatic int lead = 4;
        arm_and_settle();
        fork
          begin
            repeat (lead) @(posedge clk_core);
            core_write(16'h0600, 32'h1);
          end
          begin
            repeat (lead + 1) @(posedge clk_core);
            send_link_event(0, 8, 60, 0, 1, 0, 8);
          end
          begin
            repeat (lead) @(posedge clk_core);
            send_link_event(1, 8, 20, 0, 1, 0, 8);
          end
        join
        if (open_cycle - request_cycle != 1)
          fail($sformatf("testbench: link 0 record opened %0d cycles after the request",
                         open_cycle - request_cycle));
        expected[record_of(0, 8)].may_truncate = 1;

        wait_frozen();
        expect_register(16'h0601, 32'h0000_001E);
        check_ring();
        if (truncated_seen != 1) fail($sformatf("%0d records truncated, 1 expected", truncated_seen));
        if (unclosed_seen != 0) fail("parts without a last part");
        expect_register(16'h0604, 32'(records_seen));
        expect_register(16'h0605, 32'(truncated_seen));
      end

      // A core reset alone while the ring is frozen. The core forgets the freeze and the
      // ring keeps its records. Once the capture FIFO is back the ring is re-armed, and the
      // next capture goes on behind the old records.
      "core_reset": begin
        spy_arm <= 1;
        send_event(0, 6);
        repeat (200) @(posedge clk_core);
        core_write(16'h0600, 32'h1);
        wait_frozen();
        expect_register(16'h0601, 32'h0000_001E);
        @(posedge clk_core);
        rst_core <= 1;
        spy_arm  <= 0;
        repeat (6) @(posedge clk_core);
        rst_core <= 0;
        repeat (150) @(posedge clk_core);
        expect_register(16'h0601, 32'h0000_0008);
        spy_arm <= 1;
        repeat (20) @(posedge clk_core);
        send_event(8, 7);
        repeat (200) @(posedge clk_core);
        core_write(16'h0600, 32'h1);
        wait_frozen();
        expect_register(16'h0601, 32'h0000_001E);
        check_ring();
        expect_register(16'h0604, 32'(expected.size()));
        expect_register(16'h0605, 0);
      end

      "rearm_write": rearm_while_draining(0);
      "rearm_arm": rearm_while_draining(1);
      "core_reset_capture": begin
        automatic int reset_cycle = 40;
        void'($value$plusargs("reset_cycle=%d", reset_cycle));
        core_reset_capture(reset_cycle);
      end
      "core_reset_lanes": core_reset_capture(152);

      // freeze_SOURCE_OFFSET opens one record in a cycle around a host freeze.
      default: begin
        automatic string sources [3] = '{"link", "seed", "lane"};
        automatic string names [6] = '{"before2", "before1", "at", "after1", "after2", "late"};
        automatic int offsets [6] = '{-2, -1, 0, 1, 2, 6};
        automatic string shift_names [5] = '{"before5", "before1", "at", "after1", "after5"};
        automatic int shifts [5] = '{-5, -1, 0, 1, 5};
        automatic bit known = 0;
        foreach (sources[j])
          foreach (names[i]) begin
            if (test == {"freeze_", sources[j], "_", names[i]}) begin
              known = 1;
              freeze_around(sources[j], offsets[i]);
            end
            if (test == {"arm_", sources[j], "_", names[i]}) begin
              known = 1;
              freeze_by_arm(sources[j], offsets[i]);
            end
          end
        foreach (shift_names[i])
          if (test == {"crc_", shift_names[i]}) begin
            known = 1;
            error_near_host(shifts[i]);
          end
        if (!known) fail({"unknown test ", test});
      end
    endcase

    repeat (50) @(posedge clk_core);
    $display("  SRAM writes %0d, reads %0d", sram.writes, sram.reads);
    if (sram.errors != 0) fail($sformatf("%0d SRAM model errors", sram.errors));
    if (errors == 0) $display("PASS %s", test);
    else $display("FAIL %s: %0d errors", test, errors);
    $finish;
  end

  initial begin
    #20ms;
    fail("time-out");
    $display("FAIL %s: time-out", test);
    $finish;
  end

endmodule
