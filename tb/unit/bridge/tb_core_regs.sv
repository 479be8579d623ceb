// Core register reads through the core bridge, back to back across the register groups.
`timescale 1ns / 1ps

module tb_core_regs
  import jroi_pkg::*;
#(
  parameter logic [31:0] BUILD_ID = 32'h5EED_B17D
);

  // CLOCKS AND RESETS
  logic clk = 1'b0, eth_clk = 1'b0;
  logic core_reset = 1'b1, eth_reset = 1'b1;
  longint core_cycle = 0;

  always #6.25 clk = !clk;
  always #4.0 eth_clk = !eth_clk;
  always @(posedge clk) core_cycle <= core_cycle + 1;

  logic [1:0] down_sync = '1;
  always @(posedge eth_clk) down_sync <= {down_sync[0], core_reset};

  // CORE INPUTS
  // Every counter and status input holds its own value, changed between batches only.
  link_word_t  link_word  [NUM_LINKS];
  logic        link_valid [NUM_LINKS];
  logic        link_ready [NUM_LINKS];
  logic [NUM_LINKS-1:0] link_up = '0, link_clock_present = '0;
  logic [2:0]  link_bit_offset [NUM_LINKS];
  logic        link_accept;
  logic [31:0] link_cnt_hits [NUM_LINKS], link_cnt_crc [NUM_LINKS], link_cnt_framing [NUM_LINKS];
  logic [31:0] link_cnt_clock [NUM_LINKS], link_cnt_skipped [NUM_LINKS];
  logic        seed_link_up = 0, seed_clock_present = 0, seed_pll_lock = 0, main_pll_lock = 0;
  logic [31:0] seed_cnt_seeds, seed_cnt_parity, seed_cnt_marker, seed_cnt_framing;
  logic [31:0] seed_cnt_clock, seed_cnt_drops, seed_eye;
  seed_t       seed;
  lane_entry_t lane_entry [NUM_LANES];
  logic        lane_valid [NUM_LANES];
  logic        lane_ready [NUM_LANES];
  logic        lane_reset [NUM_LANES];

  initial begin
    seed = '0;
    for (int i = 0; i < NUM_LINKS; i++) begin
      link_word[i] = '0;
      link_valid[i] = 1'b0;
      link_bit_offset[i] = '0;
    end
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_ready[l] = 1'b0;
      lane_reset[l] = 1'b0;
    end
  end

  task automatic new_inputs();
    link_up = 4'($urandom);
    link_clock_present = 4'($urandom);
    for (int i = 0; i < NUM_LINKS; i++) begin
      link_bit_offset[i] = 3'($urandom);
      link_cnt_hits[i] = $urandom;
      link_cnt_crc[i] = $urandom;
      link_cnt_framing[i] = $urandom;
      link_cnt_clock[i] = $urandom;
      link_cnt_skipped[i] = $urandom;
    end
    {seed_link_up, seed_clock_present, seed_pll_lock, main_pll_lock} = 4'($urandom);
    seed_cnt_seeds = $urandom;
    seed_cnt_parity = $urandom;
    seed_cnt_marker = $urandom;
    seed_cnt_framing = $urandom;
    seed_cnt_clock = $urandom;
    seed_cnt_drops = $urandom;
    seed_eye = $urandom;
  endtask

  // DUT
  logic        m_req = 1'b0, m_we = 1'b0, m_ack, m_err;
  logic [15:0] m_addr = '0;
  logic [31:0] m_wdata = '0, m_rdata;
  logic        t_req, t_we, t_ack;
  logic [15:0] t_addr;
  logic [31:0] t_wdata, t_rdata;
  logic        run, spy_arm, layer_overflow, seed_ready;

  reg_bridge u_bridge (
    .m_clk(eth_clk), .m_rst(eth_reset), .m_req, .m_we, .m_addr, .m_wdata, .m_ack, .m_err,
    .m_rdata, .m_target_down(down_sync[1]),
    .t_clk(clk), .t_rst(core_reset), .t_req, .t_we, .t_addr, .t_wdata, .t_ack, .t_rdata
  );

  jroi_core #(.BUILD_ID(BUILD_ID)) u_core (
    .clk, .rst({13{core_reset}}),
    .link_word, .link_valid, .link_ready, .link_up, .link_clock_present, .link_bit_offset,
    .link_accept, .link_cnt_hits, .link_cnt_crc, .link_cnt_framing, .link_cnt_clock,
    .link_cnt_skipped,
    .seed_valid(1'b0), .seed_ready, .seed_is_marker(1'b0), .seed_slot_event('0), .seed,
    .seed_link_up, .seed_clock_present, .seed_pll_lock, .seed_cnt_seeds, .seed_cnt_parity,
    .seed_cnt_marker, .seed_cnt_framing, .seed_cnt_clock, .seed_cnt_drops, .seed_eye,
    .lane_entry, .lane_valid, .lane_ready, .lane_reset, .lane_time_gray('0),
    .main_pll_lock, .run, .spy_arm, .layer_overflow,
    .reg_req(t_req), .reg_we(t_we), .reg_addr(t_addr), .reg_wdata(t_wdata),
    .reg_ack(t_ack), .reg_rdata(t_rdata)
  );

  int errors = 0;
  task automatic fail(string text);
    errors++;
    if (errors <= 30) $display("ERROR %0t: %s", $time, text);
  endtask

  // REGISTER STATE
  // What the host has written, for the expected read values
  logic [31:0] control = '0;
  logic [31:0] mask [8] = '{default: '0};
  logic [17:0] lane_lo [NUM_LANES] = '{default: '0}, lane_hi [NUM_LANES] = '{default: '0};
  logic [13:0] radius [NUM_LAYERS] = '{default: '0};
  logic [15:0] phi_recip [NUM_LAYERS] = '{default: '0};
  logic [11:0] win_z [NUM_LAYERS] = '{default: '0};
  logic [35:0] module_entry [4] = '{default: '0};
  logic [31:0] event_word, mask_event_word;   // taken from a lone read while nothing files

  // Addresses of the map that the core leaves empty, which read 0
  localparam int ABSENT = 16;
  logic [15:0] absent [ABSENT] = '{16'h0007, 16'h000F, 16'h0013, 16'h001F, 16'h002A, 16'h0030,
                                   16'h003F, 16'h0109, 16'h011F, 16'h018A, 16'h018F, 16'h019F,
                                   16'h020E, 16'h021F, 16'h0302, 16'h0380};

  // Expected value of a read, and whether the test knows it
  function automatic bit expected(logic [15:0] address, output logic [31:0] value);
    bit known = 1'b1;
    value = '0;
    case (address)
      16'h0000: value = 32'h4A52_4F49;
      16'h0001: value = 32'h0001_0005;
      16'h0002: value = control;
      16'h0003: value = {22'd0, 1'b0, control[0], 1'b0, seed_link_up, link_up, seed_pll_lock, main_pll_lock};
      16'h0005: value = event_word;
      16'h0006: value = BUILD_ID;
      16'h0010, 16'h0011, 16'h0012: value = '0;
      16'h0029: value = mask_event_word;
      16'h0180: value = {30'd0, seed_clock_present, seed_link_up};
      16'h0181: value = seed_cnt_seeds;
      16'h0182: value = seed_cnt_parity;
      16'h0183: value = seed_cnt_marker;
      16'h0184, 16'h0185: value = '0;
      16'h0186: value = seed_cnt_framing;
      16'h0187: value = seed_cnt_clock;
      16'h0188: value = seed_cnt_drops;
      16'h0189: value = seed_eye;
      default: known = 1'b0;
    endcase
    if (address >= 16'h0020 && address <= 16'h0027) {known, value} = {1'b1, mask[address[2:0]]};
    for (int i = 0; i < NUM_LINKS; i++)
      case (32'(address) - (32'h0100 + 32 * i))
        1: {known, value} = {1'b1, link_cnt_hits[i]};
        2: {known, value} = {1'b1, link_cnt_crc[i]};
        3: {known, value} = {1'b1, link_cnt_framing[i]};
        4: {known, value} = {1'b1, link_cnt_clock[i]};
        5, 6, 8: {known, value} = {1'b1, 32'd0};
        7: {known, value} = {1'b1, link_cnt_skipped[i]};
        default: ;
      endcase
    for (int i = 0; i < NUM_LAYERS; i++)
      case (32'(address) - (32'h0200 + 32 * i))
        'h00: {known, value} = {1'b1, 32'(radius[i])};
        'h02: {known, value} = {1'b1, 32'(phi_recip[i])};
        'h08: {known, value} = {1'b1, 32'(win_z[i])};
        'h0B: {known, value} = {1'b1, 32'hF};
        'h10, 'h14: {known, value} = {1'b1, 32'd0};
        default: ;
      endcase
    for (int l = 0; l < NUM_LANES; l++) begin
      if (address == 16'(16'h0300 + 16 * l)) {known, value} = {1'b1, 32'(lane_lo[l])};
      if (address == 16'(16'h0301 + 16 * l)) {known, value} = {1'b1, 32'(lane_hi[l])};
    end
    for (int m = 0; m < 4; m++) begin
      if (address == 16'(16'h1000 + 2 * m)) {known, value} = {1'b1, module_entry[m][31:0]};
      if (address == 16'(16'h1001 + 2 * m)) {known, value} = {1'b1, 32'(module_entry[m][35:32])};
    end
    foreach (absent[i]) if (absent[i] == address) {known, value} = {1'b1, 32'd0};
    return known;
  endfunction

  // MASTER
  // Accesses are queued and issued one after another. The request is low for GAP eth_clk
  // cycles between transfers, one being the least that the bus allows.
  typedef struct {
    logic        we;
    logic        check;       // a read whose value is known
    logic [15:0] address;
    logic [31:0] data;        // write data, or the expected read value
  } access_t;
  access_t queue [$];
  access_t current;
  int gap = 1, gap_max = 1, gap_left = 0;
  int reads = 0, misc_reads = 0, absent_reads = 0;

  always @(posedge eth_clk) begin
    if (m_req && (m_ack || m_err)) begin
      if (m_err)
        fail($sformatf("%s %04h answered with an error", current.we ? "write" : "read", current.address));
      else if (!current.we) begin
        reads++;
        if (current.check && m_rdata !== current.data)
          fail($sformatf("read %04h gave %08h, expected %08h", current.address, m_rdata, current.data));
      end
      m_req <= 1'b0;
      gap_left = $urandom_range(gap, gap_max) - 1;
    end else if (!m_req && gap_left > 0) begin
      gap_left--;
    end else if (!m_req && queue.size() > 0) begin
      current = queue.pop_front();
      m_req <= 1'b1;
      m_we <= current.we;
      m_addr <= current.address;
      m_wdata <= current.we ? current.data : 32'($urandom);
    end
  end

  // Each register answer comes 26 core cycles after the bridge's strobe
  longint strobe_cycle = 0;
  int answer_wrong = 0;
  always @(posedge clk) begin
    if (t_req) strobe_cycle = core_cycle;
    if (t_ack && core_cycle - strobe_cycle != 26) begin
      answer_wrong++;
      if (answer_wrong <= 5)
        fail($sformatf("access %04h answered %0d core cycles after its strobe", t_addr, core_cycle - strobe_cycle));
      else
        errors++;
    end
  end

  task automatic read(logic [15:0] address);
    logic [31:0] value;
    if (!expected(address, value)) begin
      fail($sformatf("no expected value for %04h", address));
      return;
    end
    if (address >= 16'h0000 && address <= 16'h0029 || address >= 16'h0180 && address <= 16'h0189)
      misc_reads++;
    foreach (absent[i]) if (absent[i] == address) absent_reads++;
    queue.push_back('{1'b0, 1'b1, address, value});
  endtask

  task automatic write(logic [15:0] address, logic [31:0] data);
    queue.push_back('{1'b1, 1'b0, address, data});
  endtask

  task automatic drain();
    wait (queue.size() == 0 && !m_req);
    repeat (4) @(posedge eth_clk);
  endtask

  // Writes new values to the RW registers that the test reads, and keeps them for the
  // expected values. CONTROL bit 0 stays clear, so nothing is filed.
  task automatic new_writes();
    control = $urandom & ~32'h1;
    write(16'h0002, control);
    for (int k = 0; k < 8; k++) begin
      mask[k] = $urandom;
      write(16'(16'h0020 + k), mask[k]);
    end
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_lo[l] = 18'($urandom);
      lane_hi[l] = 18'($urandom);
      write(16'(16'h0300 + 16 * l), {$urandom, lane_lo[l]});
      write(16'(16'h0301 + 16 * l), {$urandom, lane_hi[l]});
    end
    for (int i = 0; i < NUM_LAYERS; i++) begin
      radius[i] = 14'($urandom);
      phi_recip[i] = 16'($urandom);
      win_z[i] = 12'($urandom);
      write(16'(16'h0200 + 32 * i), {$urandom, radius[i]});
      write(16'(16'h0202 + 32 * i), {$urandom, phi_recip[i]});
      write(16'(16'h0208 + 32 * i), {$urandom, win_z[i]});
    end
    for (int m = 0; m < 4; m++) begin
      module_entry[m] = {4'($urandom), $urandom};
      write(16'(16'h1001 + 2 * m), 32'(module_entry[m][35:32]));
      write(16'(16'h1000 + 2 * m), module_entry[m][31:0]);
    end
  endtask

  // ADDRESS LISTS
  logic [15:0] misc [$];
  logic [15:0] others [$];

  initial begin
    for (int a = 16'h0000; a <= 16'h0003; a++) misc.push_back(16'(a));
    misc.push_back(16'h0005);
    misc.push_back(16'h0006);
    for (int a = 16'h0010; a <= 16'h0012; a++) misc.push_back(16'(a));
    for (int a = 16'h0020; a <= 16'h0027; a++) misc.push_back(16'(a));
    misc.push_back(16'h0029);
    for (int a = 16'h0180; a <= 16'h0189; a++) misc.push_back(16'(a));

    for (int i = 0; i < NUM_LINKS; i++)
      for (int k = 1; k <= 8; k++) others.push_back(16'(16'h0100 + 32 * i + k));
    for (int i = 0; i < NUM_LAYERS; i++) begin
      others.push_back(16'(16'h0200 + 32 * i));
      others.push_back(16'(16'h0202 + 32 * i));
      others.push_back(16'(16'h0208 + 32 * i));
      others.push_back(16'(16'h020B + 32 * i));
      others.push_back(16'(16'h0210 + 32 * i));
      others.push_back(16'(16'h0214 + 32 * i));
    end
    for (int l = 0; l < NUM_LANES; l++) begin
      others.push_back(16'(16'h0300 + 16 * l));
      others.push_back(16'(16'h0301 + 16 * l));
    end
    for (int m = 0; m < 8; m++) others.push_back(16'(16'h1000 + m));
  end

  // STIMULUS
  initial begin
    automatic string test = "regs_misc_back_to_back";
    automatic int seed = 1;
    automatic int scrub_wait = 0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (test == "regs_misc_spaced") gap_max = 4;
    else if (test != "regs_misc_back_to_back") fail({"unknown test ", test});
    new_inputs();

    repeat (10) @(posedge eth_clk);
    eth_reset = 1'b0;
    repeat (40) @(posedge clk);
    core_reset = 1'b0;
    repeat (20) @(posedge clk);

    // Wait for the full scrub after the reset, then take EVENT and MASK_EVENT from lone reads
    do begin
      queue.push_back('{1'b0, 1'b0, 16'h0003, 32'd0});
      drain();
      scrub_wait++;
    end while (m_rdata[7] && scrub_wait < 2000);
    if (m_rdata[7]) fail("scrub still in progress");
    queue.push_back('{1'b0, 1'b0, 16'h0005, 32'd0});
    drain();
    event_word = m_rdata;
    queue.push_back('{1'b0, 1'b0, 16'h0029, 32'd0});
    drain();
    mask_event_word = m_rdata;
    reads = 0;

    for (int round = 0; round < 6; round++) begin
      new_inputs();
      repeat (10) @(posedge clk);
      new_writes();

      // Every misc address in order, twice, then in reverse with the absent ones between
      foreach (misc[i]) read(misc[i]);
      foreach (misc[i]) read(misc[i]);
      for (int i = misc.size() - 1; i >= 0; i--) begin
        read(misc[i]);
        read(absent[i % ABSENT]);
      end

      // Misc reads interleaved with the other groups and with writes
      for (int k = 0; k < 150; k++) begin
        case ($urandom_range(0, 9))
          0, 1, 2, 3: read(misc[$urandom_range(0, misc.size() - 1)]);
          4:          read(absent[$urandom_range(0, ABSENT - 1)]);
          5: begin
            automatic int m = $urandom_range(0, 7);
            mask[m] = $urandom;
            write(16'(16'h0020 + m), mask[m]);
            read(16'(16'h0020 + m));
          end
          6: begin
            control = $urandom & ~32'h1;
            write(16'h0002, control);
            read(16'h0002);
            read(16'h0003);
          end
          default:    read(others[$urandom_range(0, others.size() - 1)]);
        endcase
      end
      drain();
    end

    $display("NOTE %s: %0d reads, %0d of the misc group, %0d of absent addresses, %0d answers late or early",
             test, reads, misc_reads, absent_reads, answer_wrong);
    $display("NOTE EVENT %08h and MASK_EVENT %08h after the reset, scrub seen over in %0d reads", event_word,
             mask_event_word, scrub_wait);
    if (reads < 1000) fail("too few reads");
    $display("%s %s", errors == 0 ? "PASS" : "FAIL", test);
    $finish;
  end

  initial begin
    #20ms;
    fail("time-out");
    $display("FAIL time-out");
    $finish;
  end

endmodule
