// Top-level testbench: drives every pin bit by bit from one model case and checks the lanes.
`timescale 1ns / 1ps

module tb_top;
  import tb_pkg::*;

  localparam real RESET_NS = 1000.0;         // board reset held low
  localparam real RESET_SETTLE_NS = 4000.0;  // after release, every output must be known
  localparam real DRAIN_NS = 5000.0;         // after the last slot
  localparam real SLOT_NS = 1000.0;
  localparam real LINK_OFFSET_NS [4] = '{0.0, 60.0, 120.0, 180.0};
  localparam real SEED_OFFSET_NS = 30.0;
  localparam int  BUS_TIMEOUT = 1000;        // eth_clk cycles, above the 256-cycle bus time-out
  localparam logic [31:0] TB_BUILD_ID = 32'hA5C3_0F81;  // BUILD of the RTL runs
  localparam logic [31:0] TB_VERSION = 32'h0001_0005;   // expected VERSION

  // PINS
  logic        clk_machine = 1'b0;
  logic [3:0]  hit_clk;
  logic [11:0] hit_data;
  logic        seed_clk;
  logic        seed_data;
  logic [3:0]  lane_clk;
  logic [15:0] lane_data;
  logic        eth_clk = 1'b0;
  logic        rgmii_rxc;
  logic        rgmii_rx_ctl;
  logic [3:0]  rgmii_rxd;
  logic        rgmii_txc;
  logic        rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;
  logic        phy_mdc;
  wire         phy_mdio;
  logic        phy_reset_n;
  logic        sram_clk;
  logic [18:0] sram_a;
  wire  [35:0] sram_dq;
  logic [3:0]  sram_bw_n;
  logic        sram_ce_n;
  logic        sram_we_n;
  logic        sram_adv_ld_n;
  logic        sram_oe_n;
  logic        sram_cke_n;
  logic        sram_zz;
  logic        board_reset_n = 1'b0;
  logic [3:0]  led;

  logic        sim_bus_req = 1'b0;
  logic        sim_bus_we = 1'b0;
  logic [15:0] sim_bus_addr = '0;
  logic [31:0] sim_bus_wdata = '0;
  logic        sim_bus_ack;
  logic        sim_bus_err;
  logic [31:0] sim_bus_rdata;

  pullup (phy_mdio);

  // The netlist of the gate-level run carries the flow's own BUILD and has no parameter.
`ifdef JROI_GATE
  jroi_top dut (
`else
  jroi_top #(.BUILD_ID(TB_BUILD_ID)) dut (
`endif
    .clk_machine, .hit_clk, .hit_data, .seed_clk, .seed_data, .lane_clk, .lane_data,
    .eth_clk, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .phy_mdc, .phy_mdio, .phy_reset_n,
    .sram_clk, .sram_a, .sram_dq, .sram_bw_n, .sram_ce_n, .sram_we_n, .sram_adv_ld_n,
    .sram_oe_n, .sram_cke_n, .sram_zz,
    .board_reset_n, .led
`ifdef JROI_SIM_BUS
    ,
    .sim_bus_req, .sim_bus_we, .sim_bus_addr, .sim_bus_wdata,
    .sim_bus_ack, .sim_bus_err, .sim_bus_rdata
`endif
  );

`ifndef JROI_SIM_BUS
  assign sim_bus_ack = 1'b0;
  assign sim_bus_err = 1'b0;
  assign sim_bus_rdata = '0;
`endif

  // CLOCKS
  // The machine clock is exact and can be held to make the main PLL lose lock. The
  // oscillator and the PHY clock are off by a few tens of ppm.
  bit machine_clock_running = 1'b1;

  initial forever begin
    #12.5;
    if (machine_clock_running)
      clk_machine = ~clk_machine;
  end

  initial begin
    static realtime next_edge = 1.3;
    forever begin
      #(next_edge - $realtime);
      eth_clk = ~eth_clk;
      next_edge = next_edge + 4.0 * (1.0 - 35.0e-6);
    end
  end

  // BOARD SKEW
  bit  seed_offset_given = 1'b0;    // +seed_offset_ns
  real seed_offset_ps = 0.0;
  bit  rgmii_skewed = 1'b0;         // +rgmii_skew_ns
  real rgmii_skew_ns = 0.0;

  // PHY AND SRAM
  logic       phy_rxc;
  logic       phy_rx_ctl;
  logic [3:0] phy_rxd;

  tb_phy #(.PPM(20.0), .START_NS(2.9)) phy (
    .rxc(phy_rxc), .rx_ctl(phy_rx_ctl), .rxd(phy_rxd), .txc(rgmii_txc),
    .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd), .reset_n(phy_reset_n)
  );

  // +rgmii_skew_ns=N moves the receive data against rgmii_rxc at the pins, later if
  // positive, as the PHY model's SKEW_NS does. It is applied here at run time, so that one
  // build serves both limits.
  logic       skewed_rxc;
  logic [4:0] skewed_rx_lines;

  tb_delay #(.WIDTH(1)) rgmii_clock_delay (.in(phy_rxc), .out(skewed_rxc));
  tb_delay #(.WIDTH(5)) rgmii_data_delay (.in({phy_rx_ctl, phy_rxd}),
                                          .out(skewed_rx_lines));

  assign rgmii_rxc = rgmii_skewed ? skewed_rxc : phy_rxc;
  assign {rgmii_rx_ctl, rgmii_rxd} = rgmii_skewed ? skewed_rx_lines : {phy_rx_ctl, phy_rxd};

  // Address, control and clock reach the SRAM 3 ns after the pins (output and trace delay).
  logic        board_sram_clk, board_ce_n, board_we_n, board_adv_ld_n, board_oe_n, board_cke_n;
  logic        board_zz;
  logic [18:0] board_sram_a;
  logic [3:0]  board_bw_n;
  logic        fpga_drives_dq;

  assign #3.0 {board_sram_clk, board_ce_n, board_we_n, board_adv_ld_n, board_oe_n, board_cke_n,
               board_zz, board_sram_a, board_bw_n} =
              {sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n, sram_cke_n, sram_zz,
               sram_a, sram_bw_n};

`ifdef JROI_GATE
  assign fpga_drives_dq = 1'b0;
`else
  assign fpga_drives_dq = !dut.u_spy.u_sram.dq_release[0];
`endif

  tb_sram sram (
    .clk(board_sram_clk), .address(board_sram_a), .dq(sram_dq), .bw_n(board_bw_n),
    .ce_n(board_ce_n), .we_n(board_we_n), .adv_ld_n(board_adv_ld_n), .oe_n(board_oe_n),
    .cke_n(board_cke_n), .zz(board_zz), .host_drive(fpga_drives_dq)
  );

  tb_spy_ring spy ();

  // LINK TRANSMITTERS
  tb_link_tx #(.PPM(250.0), .WANDER_PPM(80.0), .WANDER_NS(37000.0), .START_NS(0.37),
               .LEAD_BITS(0))
    link0_tx (.clk(hit_clk[0]), .data(hit_data[2:0]));
  tb_link_tx #(.PPM(-180.0), .WANDER_PPM(60.0), .WANDER_NS(53000.0), .START_NS(1.11),
               .LEAD_BITS(3))
    link1_tx (.clk(hit_clk[1]), .data(hit_data[5:3]));
  tb_link_tx #(.PPM(320.0), .WANDER_PPM(100.0), .WANDER_NS(71000.0), .START_NS(2.03),
               .LEAD_BITS(5))
    link2_tx (.clk(hit_clk[2]), .data(hit_data[8:6]));
  tb_link_tx #(.PPM(-290.0), .WANDER_PPM(70.0), .WANDER_NS(29000.0), .START_NS(0.61),
               .LEAD_BITS(6))
    link3_tx (.clk(hit_clk[3]), .data(hit_data[11:9]));
  tb_link_tx #(.PAIRS(1), .SYMBOL_BITS(16), .IDLE_VALUE(64'h0F53), .IDLE_SYMBOLS(1),
               .PPM(140.0), .WANDER_PPM(50.0), .WANDER_NS(43000.0), .START_NS(0.83),
               .LEAD_BITS(7))
    seed_tx (.clk(seed_tx_clk), .data(seed_tx_data));

  // +seed_offset_ns=N moves the seed data against its clock at the pins, later if positive,
  // as the transmitter's DATA_OFFSET_NS does, but at run time, so that one build serves
  // the sweep.
  logic seed_tx_clk, seed_tx_data;
  logic seed_late_clk, seed_late_data;

  tb_delay #(.WIDTH(1)) seed_clock_delay (.in(seed_tx_clk), .out(seed_late_clk));
  tb_delay #(.WIDTH(1)) seed_data_delay (.in(seed_tx_data), .out(seed_late_data));

  assign seed_clk = seed_offset_given ? seed_late_clk : seed_tx_clk;
  assign seed_data = seed_offset_given ? seed_late_data : seed_tx_data;

  function automatic void link_push(input int link, input logic [63:0] value,
                                    input realtime start);
    case (link)
      0: link0_tx.push(value, 2, start);
      1: link1_tx.push(value, 2, start);
      2: link2_tx.push(value, 2, start);
      default: link3_tx.push(value, 2, start);
    endcase
  endfunction

  task automatic link_clock(input int link, input bit running);
    case (link)
      0: link0_tx.clock_running = running;
      1: link1_tx.clock_running = running;
      2: link2_tx.clock_running = running;
      3: link3_tx.clock_running = running;
      default: seed_tx.clock_running = running;
    endcase
  endtask

  task automatic link_corrupt(input int link, input int records);
    case (link)
      0: link0_tx.corrupt_records = records;
      1: link1_tx.corrupt_records = records;
      2: link2_tx.corrupt_records = records;
      3: link3_tx.corrupt_records = records;
      default: seed_tx.corrupt_records = records;
    endcase
  endtask

  task automatic link_slip(input int link, input int bits);
    case (link)
      0: link0_tx.slip_bits = bits;
      1: link1_tx.slip_bits = bits;
      2: link2_tx.slip_bits = bits;
      3: link3_tx.slip_bits = bits;
      default: seed_tx.slip_bits = bits;
    endcase
  endtask

  function automatic int pending_records();
    return link0_tx.pending() + link1_tx.pending() + link2_tx.pending() + link3_tx.pending() +
           seed_tx.pending();
  endfunction

  // SEED DEADLINES
  // The full event number follows the slot of the last marker sent, as the receiver extends it.
  int marker_slot = -1;

  always @(seed_tx.record_sent) begin
    int field;
    int event_number;
    int key;
    if (seed_tx.last_symbols == 2) begin
      marker_slot = int'(seed_tx.last_value[29:18]);
      slot_markers.push_back(marker_slot);
    end else begin
      field = int'(seed_tx.last_value[62:55]);
      event_number = (marker_slot < 0) ? field :
                     (marker_slot - ((marker_slot - field) & 'hFF)) & 'hFFF;
      key = (event_number << 2) | int'(seed_tx.last_value[54:53]);
      seed_end[key] = seed_tx.last_end;
      if (marker_slot >= 0)
        seed_slot[key] = marker_slot;
    end
  end

  // HIT WORDS SENT
  function automatic void count_word(input int link, input logic [63:0] value,
                                     input realtime last_end);
    int number;
    if (value[23:16] != 8'hFF) begin
      hits_sent[link]++;
    end else if (value[15:12] == 4'h1) begin
      link_events[link]++;
      number = int'(value[11:0]);
      link_header_event[link] = number;
      event_headers[number] = event_headers.exists(number) ? event_headers[number] + 1 : 1;
    end else if (value[15:12] == 4'h2 && link_header_event[link] >= 0) begin
      number = link_header_event[link];
      event_trailers[number] = event_trailers.exists(number) ? event_trailers[number] + 1 : 1;
      event_trailer_end[number] = last_end;
    end
  endfunction

  always @(link0_tx.record_sent) count_word(0, link0_tx.last_value, link0_tx.last_end);
  always @(link1_tx.record_sent) count_word(1, link1_tx.last_value, link1_tx.last_end);
  always @(link2_tx.record_sent) count_word(2, link2_tx.last_value, link2_tx.last_end);
  always @(link3_tx.record_sent) count_word(3, link3_tx.last_value, link3_tx.last_end);

  // LANE RECEIVERS
  for (genvar l = 0; l < 4; l++) begin : lane
    tb_lane_rx #(.LANE(l)) rx (.clk(lane_clk[l]), .data(lane_data[4 * l +: 4]));
  end

`ifndef JROI_GATE
  tb_trailer_probe #(.SLOT_NS(SLOT_NS), .DRAIN_NS(DRAIN_NS)) trailer_probe ();
`endif

  // UNKNOWN OUTPUTS
  always @(led or phy_reset_n or checks_armed)
    if (checks_armed && $isunknown({led, phy_reset_n}))
      tb_error($sformatf("led %b or phy_reset_n %b is unknown", led, phy_reset_n));

  // REGISTER BUS
  // Requests are driven and answers sampled on the falling edge of eth_clk, so that both are
  // stable at the rising edge where the design samples and answers.
  bit bus_busy = 1'b0;
  longint bus_requests = 0;
  longint bus_errors = 0;

  // With +host=phy every access is a request of one operation through the PHY model.
`ifdef JROI_SIM_BUS
  bit host_phy = 1'b0;
`else
  bit host_phy = 1'b1;
`endif

  task automatic phy_transfer(input bit write, input logic [15:0] address,
                              input logic [31:0] wdata, output logic [31:0] rdata,
                              output bit error);
    logic [63:0] operations [$];
    logic [63:0] results [$];
    logic [35:0] words [$];
    operations.push_back({write ? 8'h02 : 8'h01, 8'h00, address, wdata});
    phy.transact(operations, results, words);
    error = 1'b1;
    rdata = 'x;
    if (results.size() == 1) begin
      error = results[0][55:48] != 8'h00;
      rdata = results[0][31:0];
      if (results[0][55:48] > 8'h01)
        tb_error($sformatf("%s %04h: status %02h", write ? "write" : "read", address,
                           results[0][55:48]));
      if (error && rdata !== 32'h0)
        tb_error($sformatf("read %04h with status 01h returned %08h", address, rdata));
    end
  endtask

  task automatic bus_transfer(input bit write, input logic [15:0] address,
                              input logic [31:0] wdata, output logic [31:0] rdata,
                              output bit error, input bit now = 1'b0);
    int cycles;
    if (!now)
      while (bus_busy)
        @(negedge eth_clk);
    bus_busy = 1'b1;
    if (host_phy) begin
      bus_requests++;
      phy_transfer(write, address, wdata, rdata, error);
      if (error)
        bus_errors++;
      if (!error && write)
        config_register[int'(address)] = wdata;
      bus_busy = 1'b0;
      return;
    end
    @(negedge eth_clk);
    bus_requests++;
    sim_bus_req = 1'b1;
    sim_bus_we = write;
    sim_bus_addr = address;
    sim_bus_wdata = wdata;
    cycles = 0;
    error = 1'b1;
    rdata = 'x;
    forever begin
      @(negedge eth_clk);
      cycles++;
      if (sim_bus_ack === 1'b1 || sim_bus_err === 1'b1) begin
        error = (sim_bus_err === 1'b1);
        rdata = sim_bus_rdata;
        if (sim_bus_ack === 1'b1 && sim_bus_err === 1'b1)
          tb_error($sformatf("bus %s %04h: ack and err together", write ? "write" : "read",
                             address));
        break;
      end
      if ((sim_bus_ack !== 1'b0 || sim_bus_err !== 1'b0) && checks_armed)
        tb_error($sformatf("bus %s %04h: ack %b err %b", write ? "write" : "read", address,
                           sim_bus_ack, sim_bus_err));
      if (cycles >= BUS_TIMEOUT) begin
        tb_error($sformatf("bus %s %04h: no answer in %0d eth_clk cycles",
                           write ? "write" : "read", address, cycles));
        break;
      end
    end
    sim_bus_req = 1'b0;
    if (error)
      bus_errors++;
    if (!error && write)
      config_register[int'(address)] = wdata;
    bus_busy = 1'b0;
  endtask

  task automatic bus_write(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    bus_transfer(1'b1, address, wdata, rdata, error);
    if (error)
      tb_error($sformatf("write %04h = %08h answered with err", address, wdata));
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] rdata);
    bit error;
    bus_transfer(1'b0, address, '0, rdata, error);
    if (error)
      tb_error($sformatf("read %04h answered with err", address));
  endtask

  // BLOCK READS
  // Reads in order, answered with err or not. Through the PHY they go in requests of up to
  // 64 operations.
  task automatic read_block(input logic [15:0] addresses [$], output logic [31:0] values [$],
                            output bit refused [$]);
    logic [63:0] operations [$];
    logic [63:0] results [$];
    logic [35:0] words [$];
    logic [31:0] rdata;
    bit error;
    values = {};
    refused = {};
    if (!host_phy) begin
      foreach (addresses[i]) begin
        bus_transfer(1'b0, addresses[i], '0, rdata, error);
        values.push_back(rdata);
        refused.push_back(error);
      end
      return;
    end

    while (bus_busy)
      @(negedge eth_clk);
    bus_busy = 1'b1;
    for (int first = 0; first < addresses.size(); first += 64) begin
      operations.delete();
      for (int i = first; i < addresses.size() && i < first + 64; i++)
        operations.push_back({8'h01, 8'h00, addresses[i], 32'h0});
      phy.transact(operations, results, words);
      bus_requests += operations.size();
      foreach (operations[i]) begin
        error = i >= results.size() || results[i][55:48] != 8'h00;
        values.push_back(error ? 32'h0 : results[i][31:0]);
        refused.push_back(error);
        if (error)
          bus_errors++;
      end
    end
    bus_busy = 1'b0;
  endtask

  // REGISTER NAMES
  function automatic int register_address(input string name);
    string unit;
    string field;
    int index;
    int dot;
    static string global_names [12] = '{"ID", "VERSION", "CONTROL", "STATUS", "", "EVENT",
                                        "BUILD", "", "", "", "", ""};
    static string link_names [9] = '{"STATUS", "HITS", "CRC_ERRORS", "FRAMING_LOSSES",
                                     "CLOCK_LOSSES", "EVENT_MISMATCHES", "RANGE_ERRORS",
                                     "EVENTS_SKIPPED", "MASKED"};
    static string seed_names [10] = '{"STATUS", "SEEDS", "PARITY_ERRORS", "MARKER_ERRORS",
                                      "EXPIRED", "NO_LANE", "FRAMING_LOSSES", "CLOCK_LOSSES",
                                      "DROPS", "EYE"};
    static string layer_names [23] = '{"RADIUS", "PHI_ORIGIN", "PHI_RECIP", "N_PHI", "Z_ORIGIN",
                                       "Z_RECIP", "N_Z", "WIN_PHI", "WIN_Z", "CUT_PHI", "CUT_Z",
                                       "LINK_MASK", "STRIP_SPLIT", "INTERLEAVE", "", "",
                                       "HITS", "OVERFLOWS", "SCRUBS", "CLIPPED", "RANGE_ERRORS",
                                       "", "OCCUPANCY_STATUS"};
    static string lane_names [13] = '{"LANE_LO", "LANE_HI", "", "", "", "", "", "", "REGIONS",
                                      "RECORDS", "LONG_RECORDS", "TRUNCATED", "DROPPED"};

    if (name == "EVENTS") return 'h0010;
    if (name == "EVENTS_INCOMPLETE") return 'h0011;
    if (name == "EVENTS_DROPPED") return 'h0012;
    if (name == "MASK_EVENT") return 'h0029;
    if (name.len() == 5 && name.substr(0, 3) == "MASK" && name[4] >= "0" && name[4] <= "7")
      return 'h0020 + int'(name[4]) - int'("0");
    foreach (global_names[i])
      if (global_names[i] != "" && name == global_names[i])
        return i;

    dot = -1;
    for (int i = 0; i < name.len(); i++)
      if (name[i] == ".") begin
        dot = i;
        break;
      end
    if (dot < 1)
      return -1;
    field = name.substr(dot + 1, name.len() - 1);
    unit = name.substr(0, dot - 1);

    if (unit == "SEED") begin
      foreach (seed_names[i])
        if (field == seed_names[i]) return 'h0180 + i;
      return -1;
    end
    index = int'(unit[unit.len() - 1]) - int'("0");
    unit = unit.substr(0, unit.len() - 2);
    if (unit == "LINK" && index >= 0 && index < 4) begin
      foreach (link_names[i])
        if (field == link_names[i]) return 'h0100 + 'h20 * index + i;
    end else if (unit == "LAYER" && index >= 0 && index < 6) begin
      foreach (layer_names[i])
        if (layer_names[i] != "" && field == layer_names[i]) return 'h0200 + 'h20 * index + i;
    end else if (unit == "LANE" && index >= 0 && index < 4) begin
      foreach (lane_names[i])
        if (lane_names[i] != "" && field == lane_names[i]) return 'h0300 + 'h10 * index + i;
    end
    return -1;
  endfunction

  // CASE SCRIPT
  typedef struct {
    realtime when;
    string   action;
    string   fields [$];
    int      line;
  } script_action_t;

  script_action_t script [$];
  int slots = -1;

  function automatic int link_index(input string text);
    if (text.len() == 1 && text[0] >= "0" && text[0] <= "3")
      return int'(text[0]) - int'("0");
    return -1;
  endfunction

  function automatic void load_events();
    string lines [$];
    int numbers [$];
    string fields [$];
    script_action_t item;
    if (!read_case_file("events.txt", lines, numbers))
      return;
    foreach (lines[i]) begin
      split(lines[i], fields);
      if (fields.size() == 2 && fields[0] == "E" && is_hex(fields[1], 8)) begin
        slots = int'(hex_value(fields[1]));
        continue;
      end
      if (fields.size() < 3 || fields[0] != "X" || !is_hex(fields[1], 12)) begin
        bad_line("events.txt", numbers[i], lines[i]);
        continue;
      end
      item.when = real'(hex_value(fields[1]));
      item.action = fields[2];
      item.fields.delete();
      for (int f = 3; f < fields.size(); f++)
        item.fields.push_back(fields[f]);
      item.line = numbers[i];
      if (!action_ok(item)) begin
        bad_line("events.txt", numbers[i], lines[i]);
        continue;
      end
      script.push_back(item);
    end
    if (slots < 0)
      tb_error("events.txt has no E line");
  endfunction

  function automatic bit access_ok(input string fields [$], input int first);
    int left = fields.size() - first;
    if (left == 0)
      return 1'b1;
    if (fields[first] == "R")
      return (left == 2 || left == 3) && is_hex(fields[first + 1], 4) &&
             (left == 2 || is_hex(fields[first + 2], 8));
    if (fields[first] == "W")
      return left == 3 && is_hex(fields[first + 1], 4) && is_hex(fields[first + 2], 8);
    return 1'b0;
  endfunction

  // Actions: hit_clock_stop K, hit_clock_start K, hit_corrupt K N, hit_slip K N, the same
  // for the seed link without K, machine_clock_stop and machine_clock_start, board_reset
  // NS, reset MASK with an optional access, reset_at_seed NS MASK, access, and the single
  // transfers write ADDR DATA and read ADDR [VALUE | err | down].
  function automatic bit action_ok(input script_action_t item);
    case (item.action)
      "write":
        return item.fields.size() == 2 && is_hex(item.fields[0], 4) && is_hex(item.fields[1], 8);
      "read":
        return (item.fields.size() == 1 || item.fields.size() == 2) && is_hex(item.fields[0], 4) &&
               (item.fields.size() == 1 || item.fields[1] == "err" || item.fields[1] == "down" ||
                is_hex(item.fields[1], 8));
      "hit_clock_stop", "hit_clock_start":
        return item.fields.size() == 1 && link_index(item.fields[0]) >= 0;
      "hit_corrupt", "hit_slip":
        return item.fields.size() == 2 && link_index(item.fields[0]) >= 0 &&
               is_hex(item.fields[1], 4);
      "seed_clock_stop", "seed_clock_start", "machine_clock_stop", "machine_clock_start":
        return item.fields.size() == 0;
      "seed_corrupt", "seed_slip":
        return item.fields.size() == 1 && is_hex(item.fields[0], 4);
      "reset":
        return item.fields.size() >= 1 && is_hex(item.fields[0], 2) && access_ok(item.fields, 1);
      "board_reset":
        return item.fields.size() == 1 && is_hex(item.fields[0], 4);
      "reset_at_seed":
        return item.fields.size() == 2 && is_hex(item.fields[0], 4) && is_hex(item.fields[1], 2);
      "access":
        return item.fields.size() >= 2 && access_ok(item.fields, 0);
      default:
        return 1'b0;
    endcase
  endfunction

  // A directed access checks a read against its value, or writes and reads back. An access
  // refused while the target domain is still in reset is repeated at once for 64 tries, so
  // that one of them lands in the first cycle that the domain accepts, and then every 1 us.
  task automatic directed_access(input string fields [$], input int first, input bit now,
                                 input int line);
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] rdata;
    bit write;
    bit error;
    bit check;
    int tries;
    write = (fields[first] == "W");
    address = 16'(hex_value(fields[first + 1]));
    check = write || fields.size() - first == 3;
    value = check ? 32'(hex_value(fields[first + 2])) : '0;
    for (tries = 0; tries < 84; tries++) begin
      if (tries >= 64)
        #1000;
      bus_transfer(write, address, value, rdata, error, now && tries < 64);
      if (tries == 0)
        tb_note($sformatf("events.txt line %0d: %s %04h answered with %s", line,
                          write ? "write" : "read", address, error ? "err" : "ack"));
      if (!error)
        break;
      if (now && tries < 63)
        bus_busy = 1'b1;
    end
    if (error) begin
      bus_busy = 1'b0;
      tb_error($sformatf("events.txt line %0d: %04h refused %0d times", line, address, tries));
      return;
    end
    if (write)
      bus_transfer(1'b0, address, '0, rdata, error);
    if (error)
      tb_error($sformatf("events.txt line %0d: read-back of %04h answered with err", line,
                         address));
    else if (check && rdata !== value)
      tb_error($sformatf("events.txt line %0d: %04h reads %08h, expected %08h", line, address,
                         rdata, value));
    if (tries != 0)
      tb_note($sformatf("events.txt line %0d: accepted after %0d refusals", line, tries));
  endtask

  // One transfer, with no retry and no read-back. A read of a domain that is down must get
  // err within DOWN_ANSWER_CYCLES of its request. Through the PHY the frames take longer
  // than that, so the read must only be answered before the bridge's 256-cycle time-out
  // could have ended it.
  localparam int DOWN_ANSWER_CYCLES = 8;

  task automatic single_transfer(input script_action_t item);
    logic [15:0] address;
    logic [31:0] rdata;
    bit write;
    bit error;
    realtime requested;
    write = item.action == "write";
    address = 16'(hex_value(item.fields[0]));
    while (bus_busy)
      @(negedge eth_clk);
    requested = $realtime;
    bus_transfer(write, address, write ? 32'(hex_value(item.fields[1])) : '0, rdata, error);
    if (!write && item.fields.size() == 2 && item.fields[1] == "down") begin
      if (!error)
        tb_error($sformatf("events.txt line %0d: read %04h of a domain that is down answered with ack",
                           item.line, address));
      else if ($realtime - requested > 8.0 * (host_phy ? 256.0 : real'(DOWN_ANSWER_CYCLES + 1)))
        tb_error($sformatf("events.txt line %0d: read %04h of a domain that is down answered with err after %0.0f ns",
                           item.line, address, $realtime - requested));
    end else if (!write && item.fields.size() == 2 && item.fields[1] == "err") begin
      if (!error)
        tb_error($sformatf("events.txt line %0d: read %04h answered with ack (%08h), expected err",
                           item.line, address, rdata));
    end else if (error) begin
      tb_error($sformatf("events.txt line %0d: %s %04h answered with err", item.line,
                         item.action, address));
    end else if (!write && item.fields.size() == 2 && rdata !== 32'(hex_value(item.fields[1]))) begin
      tb_error($sformatf("events.txt line %0d: %04h reads %08h, expected %s", item.line, address,
                         rdata, item.fields[1]));
    end else if (!write && item.fields.size() == 1) begin
      tb_note($sformatf("events.txt line %0d: %04h reads %08h", item.line, address, rdata));
    end
  endtask

  // BOARD RESET
  // board_reset waits for the end of the next seed record (not a slot marker) on the seed
  // pins and pulls board_reset_n low NS ns (hex) after it, for 1 us. The sender's symbol
  // boundaries drift against the slot, so only a fall timed from the record's last bit can be
  // placed against its check in the receiver. reset_at_seed waits in the same way and then
  // writes RESET as reset does.
  localparam real BOARD_RESET_LOW_NS = 1000.0;

  task automatic wait_seed_end(input script_action_t item, input string delay);
    realtime seed_done;
    logic [63:0] seed_value;
    do @(seed_tx.record_sent); while (seed_tx.last_symbols != 4);
    seed_done = seed_tx.last_end;
    seed_value = seed_tx.last_value;
    #(real'(hex_value(delay)));
    tb_note($sformatf("events.txt line %0d: %s %0.1f ns after the seed record %016h", item.line,
                      item.action, $realtime - seed_done, seed_value));
  endtask

  task automatic board_reset_pulse(input script_action_t item);
    wait_seed_end(item, item.fields[0]);
    board_reset_n = 1'b0;
    reset_start = $realtime;
    reset_end = $realtime + BOARD_RESET_LOW_NS;
    note_reset(reset_start, reset_end);
    lane_reset_start = reset_start;
    lane_reset_end = reset_end;
    note_lane_reset(lane_reset_start, lane_reset_end);
    #(BOARD_RESET_LOW_NS);
    board_reset_n = 1'b1;
  endtask

`ifndef JROI_GATE
  // SEED EVENTS AT THE SEED PLL RESET
  // An event register of the seed receiver that is still set when the seed PLL's reset
  // rises was set on the last seed clock edge before the clock stopped. The count tells
  // whether a reset case met that window.
  int seed_events_at_stop = 0;

  always @(posedge dut.u_seed.pll_reset)
    if (checks_armed && (dut.u_seed.ev_seed || dut.u_seed.ev_parity || dut.u_seed.ev_marker_error ||
                         dut.u_seed.ev_framing || dut.u_seed.ev_drop)) begin
      seed_events_at_stop++;
      tb_note($sformatf("seed PLL reset with an event register set (seed %b, parity %b, marker %b, framing %b, drop %b), %0d so far",
                        dut.u_seed.ev_seed, dut.u_seed.ev_parity, dut.u_seed.ev_marker_error,
                        dut.u_seed.ev_framing, dut.u_seed.ev_drop, seed_events_at_stop));
    end
`endif

  task automatic run_action(input script_action_t item);
    logic [31:0] rdata;
    bit error;
    tb_note($sformatf("events.txt line %0d: %s", item.line, item.action));
    case (item.action)
      "hit_clock_stop":   link_clock(link_index(item.fields[0]), 1'b0);
      "hit_clock_start":  link_clock(link_index(item.fields[0]), 1'b1);
      "hit_corrupt":      link_corrupt(link_index(item.fields[0]), int'(hex_value(item.fields[1])));
      "hit_slip":         link_slip(link_index(item.fields[0]), int'(hex_value(item.fields[1])));
      "seed_clock_stop":  link_clock(4, 1'b0);
      "seed_clock_start": link_clock(4, 1'b1);
      "seed_corrupt":     link_corrupt(4, int'(hex_value(item.fields[0])));
      "seed_slip":        link_slip(4, int'(hex_value(item.fields[0])));
      "machine_clock_stop": begin
        machine_clock_running = 1'b0;
        reset_start = $realtime;
        reset_end = $realtime;
        lane_reset_start = reset_start;
        lane_reset_end = reset_end;
      end
      "machine_clock_start": begin
        machine_clock_running = 1'b1;
        reset_end = $realtime;
        lane_reset_end = reset_end;
      end
      "board_reset": board_reset_pulse(item);
      "reset_at_seed": begin
        wait_seed_end(item, item.fields[0]);
        item.action = "reset";
        item.fields.delete(0);
        run_action(item);
      end
      "access":      directed_access(item.fields, 0, 1'b0, item.line);
      "write":       single_transfer(item);
      "read":        single_transfer(item);
      "reset": begin
        if (reset_access.size() != 0 && item.fields.size() > 1) begin
          item.fields = item.fields[0:0];
          foreach (reset_access[i])
            item.fields.push_back(reset_access[i]);
        end
        if (host_phy && item.fields.size() > 1) begin
          tb_error($sformatf("events.txt line %0d: an access after a reset needs the simulation bus",
                             item.line));
          return;
        end
        if (short_reset_cycles != 0 && (hex_value(item.fields[0]) == 80'h01 ||
                                        hex_value(item.fields[0]) == 80'h40)) begin
          short_reset(item);
          return;
        end
        // The reset lasts 64 eth_clk cycles from the write. The follow-up request is first
        // sampled by the 64th rising edge after the one that raised the ack.
        bus_transfer(1'b1, 16'h0004, 32'(hex_value(item.fields[0])), rdata, error);
        if (error)
          tb_error($sformatf("events.txt line %0d: RESET write answered with err", item.line));
        if ((hex_value(item.fields[0]) & 80'h41) != 0) begin
          reset_start = $realtime;
          reset_end = $realtime + 64 * 8.0;
          note_reset(reset_start, reset_end);
        end
        if ((hex_value(item.fields[0]) & 80'h40) != 0) begin
          lane_reset_start = reset_start;
          lane_reset_end = reset_end;
          note_lane_reset(lane_reset_start, lane_reset_end);
        end
        if (item.fields.size() > 1) begin
          bus_busy = 1'b1;
          repeat (62) @(negedge eth_clk);
          directed_access(item.fields, 1, 1'b1, item.line);
        end
      end
      default: tb_error($sformatf("events.txt line %0d: unknown action", item.line));
    endcase
  endtask

  // STIMULUS FILES
  function automatic void load_links(input realtime start);
    string lines [$];
    int numbers [$];
    string fields [$];
    string name;
    for (int k = 0; k < 4; k++) begin
      name = $sformatf("link%0d.txt", k);
      lines.delete();
      numbers.delete();
      if (!read_case_file(name, lines, numbers))
        continue;
      foreach (lines[i]) begin
        split(lines[i], fields);
        if (fields.size() != 2 || !is_hex(fields[0], 8) || !is_hex(fields[1], 6)) begin
          bad_line(name, numbers[i], lines[i]);
          continue;
        end
        link_push(k, 64'(hex_value(fields[1])),
                  start + SLOT_NS * real'(hex_value(fields[0])) + LINK_OFFSET_NS[k]);
      end
    end
  endfunction

  // A seed line is "slot value", or "slot S value" and "slot D value" with a kind letter.
  function automatic void load_seeds(input realtime start);
    string lines [$];
    int numbers [$];
    string fields [$];
    string text;
    logic [79:0] value;
    bit marker;
    if (!read_case_file("seed.txt", lines, numbers))
      return;
    foreach (lines[i]) begin
      split(lines[i], fields);
      if (fields.size() == 3 && (fields[1] == "S" || fields[1] == "D"))
        text = fields[2];
      else if (fields.size() == 2)
        text = fields[1];
      else
        text = "";
      value = hex_value(text);
      marker = (text.len() == 8 && value[31:30] == 2'b01);
      if (!is_hex(fields[0], 8) || !is_hex(text, 16) ||
          !(marker || (text.len() == 16 && value[63] == 1'b1)) ||
          (fields.size() == 3 && (fields[1] == "S") != marker)) begin
        bad_line("seed.txt", numbers[i], lines[i]);
        continue;
      end
      seed_tx.push(value[63:0], marker ? 2 : 4,
                   start + SLOT_NS * real'(hex_value(fields[0])) + SEED_OFFSET_NS);
    end
  endfunction

  typedef struct {
    int          address;
    logic [31:0] value;
    int          line;
    string       name;
  } expect_t;

  function automatic void load_expect(ref expect_t items [$]);
    string lines [$];
    int numbers [$];
    string fields [$];
    expect_t item;
    if (!read_case_file("expect.txt", lines, numbers))
      return;
    foreach (lines[i]) begin
      split(lines[i], fields);
      if (fields.size() != 2 || !is_hex(fields[1], 8) || register_address(fields[0]) < 0) begin
        bad_line("expect.txt", numbers[i], lines[i]);
        continue;
      end
      item.address = register_address(fields[0]);
      item.value = 32'(hex_value(fields[1]));
      item.line = numbers[i];
      item.name = fields[0];
      items.push_back(item);
    end
  endfunction

  // TABLE BACKDOOR
  // The module, segment and bin-base table writes of config.txt are stored straight into the
  // converters' arrays and the block RAM models, because through the bus they take 3.3 ms of
  // every run. +tables=bus writes them through the bus, and the gate-level run always does.
  // A word 1 write loads the holding register and the word 0 write stores the entry, as in
  // the register block.
`ifdef JROI_GATE
  bit tables_by_bus = 1'b1;
`else
  bit tables_by_bus = 1'b0;
`endif
  localparam int TABLE_SAMPLES = 4;     // entries of each table read back
  logic [53:0] table_entries [int];     // key address of word 0

  function automatic bit is_table(input logic [15:0] address);
    return (address[15:12] == 4'h1 && address[11:9] == 3'b000) || address[15:12] == 4'h2 ||
           (address[15:14] == 2'b01 && address[13:10] < 4'd6);
  endfunction

  // 0 module table, 1 segment table, 2 to 7 bin-base table of layer 0 to 5
  function automatic int table_group(input logic [15:0] address);
    if (address[15:12] == 4'h1)
      return 0;
    if (address[15:12] == 4'h2)
      return 1;
    return 2 + int'(address[13:10]);
  endfunction

  function automatic logic [31:0] table_word1(input logic [15:0] address, input logic [53:0] entry);
    case (table_group(address))
      0: return 32'(entry[35:32]);
      1: return 32'(entry[53:32]);
      default: return 32'(entry[44:32]);
    endcase
  endfunction

`ifndef JROI_GATE
  for (genvar layer = 0; layer < 6; layer++) begin : base_backdoor
    function automatic void store(input int bin, input logic [44:0] entry);
      dut.u_core.g_store[layer].u_store.u_base.g_part[0].u_block.u_ram.mem[bin] = entry[17:0];
      dut.u_core.g_store[layer].u_store.u_base.g_part[1].u_block.u_ram.mem[bin] = entry[35:18];
      dut.u_core.g_store[layer].u_store.u_base.g_part[2].u_block.u_ram.mem[bin] =
        {9'b0, entry[44:36]};
    endfunction
  end

  function automatic void load_tables(input logic [31:0] addresses [$],
                                      input logic [31:0] data [$]);
    logic [21:0] hold;
    logic [15:0] address;
    logic [53:0] entry;
    hold = '0;
    foreach (addresses[i]) begin
      address = 16'(addresses[i]);
      if (address[0]) begin
        hold = data[i][21:0];
        continue;
      end
      entry = {hold, data[i]};
      table_entries[int'(address)] = entry;
      case (table_group(address))
        0: begin
          dut.u_core.g_conv[0].u_conv.module_table[address[8:1]] = entry[35:0];
          dut.u_core.g_conv[1].u_conv.module_table[address[8:1]] = entry[35:0];
        end
        1: begin
          dut.u_core.g_conv[0].u_conv.segment_table[address[11:1]] = entry;
          dut.u_core.g_conv[1].u_conv.segment_table[address[11:1]] = entry;
        end
        2: base_backdoor[0].store(int'(address[9:1]), entry[44:0]);
        3: base_backdoor[1].store(int'(address[9:1]), entry[44:0]);
        4: base_backdoor[2].store(int'(address[9:1]), entry[44:0]);
        5: base_backdoor[3].store(int'(address[9:1]), entry[44:0]);
        6: base_backdoor[4].store(int'(address[9:1]), entry[44:0]);
        default: base_backdoor[5].store(int'(address[9:1]), entry[44:0]);
      endcase
    end
  endfunction
`endif

  // First, last and evenly spaced entries of every table read back through the bus. The
  // second converter pair has no read path, so only its hits show its tables.
  task automatic check_tables();
    int groups [8][$];
    int picked [$];
    int count;
    logic [15:0] addresses [$];
    logic [31:0] values [$];
    bit refused [$];
    logic [53:0] entry;
    foreach (table_entries[address])
      groups[table_group(16'(address))].push_back(address);
    foreach (groups[g]) begin
      count = groups[g].size();
      for (int k = 0; k < TABLE_SAMPLES && k < count; k++)
        picked.push_back(groups[g][count <= TABLE_SAMPLES ? k : k * (count - 1) / (TABLE_SAMPLES - 1)]);
    end
    foreach (picked[i]) begin
      addresses.push_back(16'(picked[i]));
      addresses.push_back(16'(picked[i] + 1));
    end
    read_block(addresses, values, refused);
    foreach (picked[i]) begin
      entry = table_entries[picked[i]];
      if (refused[2 * i] || refused[2 * i + 1] || values[2 * i] !== entry[31:0] ||
          values[2 * i + 1] !== table_word1(16'(picked[i]), entry))
        tb_error($sformatf("table entry %04h reads %08h %08h%s after the backdoor load, config.txt gives %08h %08h",
                           picked[i], values[2 * i + 1], values[2 * i],
                           refused[2 * i] || refused[2 * i + 1] ? " with err" : "",
                           table_word1(16'(picked[i]), entry), entry[31:0]));
    end
    tb_note($sformatf("%0d table entries loaded by the backdoor, %0d read back", table_entries.size(),
                      picked.size()));
  endtask

  // OCCUPANCY COUNTERS
  // occupancy.txt is optional. Every bin of an R range is read after the counters, word 0
  // and then word 1, and a bin without a B line must read zero in both.
  localparam int OCCUPANCY_PRINT_LIMIT = 16;  // bins printed, the rest counted

  typedef struct {
    int layer;
    int first;
    int last;
  } bin_range_t;

  bin_range_t  occupancy_ranges [$];
  logic [31:0] occupancy_hits [int];        // key layer * 512 + bin
  logic [31:0] occupancy_overflows [int];

  function automatic bit in_occupancy_range(input int layer, input int bin);
    foreach (occupancy_ranges[i])
      if (occupancy_ranges[i].layer == layer && bin >= occupancy_ranges[i].first &&
          bin <= occupancy_ranges[i].last)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void load_occupancy();
    string lines [$];
    int numbers [$];
    string fields [$];
    bin_range_t range;
    int fd;
    int layer;
    int bin;
    int key;
    int b_lines [$];
    fd = $fopen({case_dir, "/occupancy.txt"}, "r");
    if (fd == 0)
      return;
    $fclose(fd);
    if (!read_case_file("occupancy.txt", lines, numbers))
      return;

    // Ranges first, so that a B line may come before its R line
    foreach (lines[i]) begin
      split(lines[i], fields);
      if (fields.size() == 4 && fields[0] == "R" && is_hex(fields[1], 1) && is_hex(fields[2], 3) &&
          is_hex(fields[3], 3)) begin
        range.layer = int'(hex_value(fields[1]));
        range.first = int'(hex_value(fields[2]));
        range.last = int'(hex_value(fields[3]));
        if (range.layer > 5 || range.first > range.last || range.last > 511)
          bad_line("occupancy.txt", numbers[i], lines[i]);
        else
          occupancy_ranges.push_back(range);
      end else if (fields.size() == 5 && fields[0] == "B" && is_hex(fields[1], 1) &&
                   is_hex(fields[2], 3) && is_hex(fields[3], 8) && is_hex(fields[4], 8)) begin
        b_lines.push_back(i);
      end else begin
        bad_line("occupancy.txt", numbers[i], lines[i]);
      end
    end

    foreach (b_lines[j]) begin
      split(lines[b_lines[j]], fields);
      layer = int'(hex_value(fields[1]));
      bin = int'(hex_value(fields[2]));
      key = layer * 512 + bin;
      if (layer > 5 || bin > 511 || !in_occupancy_range(layer, bin) ||
          occupancy_hits.exists(key)) begin
        bad_line("occupancy.txt", numbers[b_lines[j]], lines[b_lines[j]]);
        continue;
      end
      occupancy_hits[key] = 32'(hex_value(fields[3]));
      occupancy_overflows[key] = 32'(hex_value(fields[4]));
    end
  endfunction

  task automatic check_occupancy();
    logic [15:0] addresses [$];
    logic [31:0] values [$];
    bit refused [$];
    int keys [$];
    int key;
    int wrong;
    logic [31:0] hits;
    logic [31:0] overflows;

    foreach (occupancy_ranges[i])
      for (int bin = occupancy_ranges[i].first; bin <= occupancy_ranges[i].last; bin++) begin
        keys.push_back(occupancy_ranges[i].layer * 512 + bin);
        addresses.push_back(16'('h8000 + 'h400 * occupancy_ranges[i].layer + 2 * bin));
        addresses.push_back(16'('h8000 + 'h400 * occupancy_ranges[i].layer + 2 * bin + 1));
      end
    if (keys.size() == 0)
      return;
    read_block(addresses, values, refused);

    wrong = 0;
    foreach (keys[i]) begin
      key = keys[i];
      hits = occupancy_hits.exists(key) ? occupancy_hits[key] : 32'h0;
      overflows = occupancy_overflows.exists(key) ? occupancy_overflows[key] : 32'h0;
      if (refused[2 * i] || refused[2 * i + 1] || values[2 * i] !== hits ||
          values[2 * i + 1] !== overflows) begin
        wrong++;
        if (wrong <= OCCUPANCY_PRINT_LIMIT)
          tb_error($sformatf("occupancy layer %0d bin %03h reads %s %s, expected %08h %08h",
                             key / 512, key % 512,
                             refused[2 * i] ? "err" : $sformatf("%08h", values[2 * i]),
                             refused[2 * i + 1] ? "err" : $sformatf("%08h", values[2 * i + 1]),
                             hits, overflows));
      end
    end
    if (wrong > OCCUPANCY_PRINT_LIMIT)
      tb_error($sformatf("occupancy: %0d bins differ, %0d more not printed", wrong,
                         wrong - OCCUPANCY_PRINT_LIMIT));
    tb_note($sformatf("occupancy: %0d bins read in %0d ranges, %0d differ", keys.size(),
                      occupancy_ranges.size(), wrong));
  endtask

  // OCCUPANCY READ WAIT
  // With +occupancy_probe=CYCLES word 0 of one bin of the busiest layer is read every 2 us
  // of the stimulus. The wait is counted in core cycles from the request to the answer at the
  // core's side of the bridge, and one above CYCLES fails the case.
  localparam real OCCUPANCY_PROBE_NS = 2000.0;
  int     occupancy_probe_bound = -1;
  bit     probe_running = 1'b0;
  longint core_cycle = 0;
  longint core_request_cycle = -1;
  int     core_answer_cycles = -1;

`ifndef JROI_GATE
  always @(posedge dut.clk_core)
    if (occupancy_probe_bound > 0) begin
      core_cycle++;
      if (dut.core_req === 1'b1)
        core_request_cycle = core_cycle;
      if (dut.core_ack === 1'b1 && core_request_cycle >= 0)
        core_answer_cycles = int'(core_cycle - core_request_cycle);
    end
`endif

  task automatic occupancy_probe(input realtime stop, input int layer);
    logic [31:0] rdata;
    bit error;
    int bin;
    int reads;
    int worst;
    probe_running = 1'b1;
    bin = 0;
    reads = 0;
    worst = -1;
    while ($realtime + OCCUPANCY_PROBE_NS < stop) begin
      #(OCCUPANCY_PROBE_NS);
      core_answer_cycles = -1;
      bus_transfer(1'b0, 16'('h8000 + 'h400 * layer + 2 * bin), '0, rdata, error);
      if (error)
        tb_error($sformatf("occupancy probe: layer %0d bin %03h answered with err", layer, bin));
      else if (core_answer_cycles < 0)
        tb_error($sformatf("occupancy probe: no answer seen at the core for bin %03h", bin));
      else begin
        reads++;
        if (core_answer_cycles > worst)
          worst = core_answer_cycles;
      end
      bin = (bin + 37) % 512;
    end
    $display("REPORT occupancy read wait: %0d reads of layer %0d, worst %0d core cycles from request to answer, bound %0d",
             reads, layer, worst, occupancy_probe_bound);
    if (reads == 0)
      tb_error("occupancy probe: no read was made");
    if (worst > occupancy_probe_bound)
      tb_error($sformatf("occupancy probe: a read waited %0d core cycles, above the bound of %0d",
                         worst, occupancy_probe_bound));
    probe_running = 1'b0;
  endtask

  function automatic bit is_decimal(input string text);
    if (text.len() == 0 || text.len() > 9)
      return 1'b0;
    for (int i = 0; i < text.len(); i++)
      if (text[i] < "0" || text[i] > "9")
        return 1'b0;
    return 1'b1;
  endfunction

  // The layer with the most hits in expect.txt, layer 0 if none is named
  function automatic int busiest_layer(ref expect_t items [$]);
    int layer;
    logic [31:0] most;
    layer = 0;
    most = '0;
    foreach (items[i])
      if (items[i].address >= 'h0200 && items[i].address < 'h02C0 &&
          items[i].address[4:0] == 5'h10 && items[i].value > most) begin
        most = items[i].value;
        layer = (items[i].address - 'h0200) / 'h20;
      end
    return layer;
  endfunction

  // TESTBENCH OPTIONS
  bit     spy_check = 1'b0;         // +spy: arm the spy, read the ring back at the end
  bit     bridge_check = 1'b0;      // +bridge: bridge time-out, late answer and abort
  bit     protocol_check = 1'b0;    // +protocol: ARP, dropped frames, refused operations
  bit     eth_reset_check = 1'b0;   // +eth_reset: eth and eth_rx resets in mid-traffic
  string  reset_access [$];         // +reset_access=W,0610,00000123 replaces a reset's access
  bit     phy_busy = 1'b0;
  realtime stimulus_start = -1.0;

  function automatic void read_options();
    string text;
    string host;
    if ($value$plusargs("host=%s", host)) begin
      if (host == "phy")
        host_phy = 1'b1;
      else if (host != "sim")
        tb_error($sformatf("+host=%s is neither phy nor sim", host));
    end
`ifndef JROI_SIM_BUS
    if (!host_phy)
      tb_error("this build has no simulation bus, so +host=sim cannot be used");
`endif
    spy_check = $test$plusargs("spy");
    bridge_check = $test$plusargs("bridge");
    protocol_check = $test$plusargs("protocol");
    eth_reset_check = $test$plusargs("eth_reset");
    seed_offset_given = $value$plusargs("seed_offset_ns=%f", seed_offset_ps);
    seed_offset_ps *= 1000.0;
    if (seed_offset_given) begin
      if (!$value$plusargs("seed_tap_ps=%f", seed_tap_ps) || seed_tap_ps <= 0.0 ||
          !$value$plusargs("seed_window_ns=%f", seed_window_ps) || seed_window_ps <= 0.0)
        tb_error("+seed_offset_ns needs +seed_tap_ps and +seed_window_ns");
      seed_window_ps *= 1000.0;
      if (seed_offset_ps < -0.5 * SEED_BIT_PS || seed_offset_ps > 0.5 * SEED_BIT_PS)
        tb_error($sformatf("+seed_offset_ns=%0.3f is more than half a bit", seed_offset_ps / 1000.0));
      if (seed_offset_ps > 0.0)
        seed_data_delay.delay_ns = seed_offset_ps / 1000.0;
      else
        seed_clock_delay.delay_ns = -seed_offset_ps / 1000.0;
    end
    rgmii_skewed = $value$plusargs("rgmii_skew_ns=%f", rgmii_skew_ns);
    if (rgmii_skew_ns > 0.0)
      rgmii_data_delay.delay_ns = rgmii_skew_ns;
    else
      rgmii_clock_delay.delay_ns = -rgmii_skew_ns;
    if ($value$plusargs("tables=%s", text)) begin
      if (text == "bus")
        tables_by_bus = 1'b1;
      else if (text != "backdoor")
        tb_error($sformatf("+tables=%s is neither bus nor backdoor", text));
`ifdef JROI_GATE
      if (!tables_by_bus)
        tb_error("the netlist has no table backdoor");
`endif
    end
    if ($value$plusargs("occupancy_probe=%s", text)) begin
      if (!is_decimal(text) || text.atoi() <= 0)
        tb_error($sformatf("+occupancy_probe=%s is not a bound in core cycles", text));
      else
        occupancy_probe_bound = text.atoi();
      if (host_phy)
        tb_error("+occupancy_probe needs the simulation bus");
`ifdef JROI_GATE
      tb_error("+occupancy_probe needs the RTL");
`endif
    end
    if ($value$plusargs("reset_access=%s", text)) begin
      for (int i = 0; i < text.len(); i++)
        if (text[i] == ",")
          text[i] = " ";
      split(text, reset_access);
      if (!access_ok(reset_access, 0))
        tb_error($sformatf("+reset_access is not an access: %s", text));
    end
  endfunction

  // Events up to the slot after a lane reset may have lost their spy records with the
  // ring that restarted.
  function automatic int lane_reset_slots();
    int last = -1;
    foreach (script[i])
      if (script[i].action == "reset" && (hex_value(script[i].fields[0]) & 80'h40) != 0 &&
          int'(script[i].when / SLOT_NS) + 1 > last)
        last = int'(script[i].when / SLOT_NS) + 1;
    return last;
  endfunction

  // A core reset clears the arm bit and DROPPED, so the records of events from its slot on
  // may be missing or cut.
  function automatic int core_reset_slot();
    foreach (script[i])
      if (script[i].action == "reset" && (hex_value(script[i].fields[0]) & 80'h01) != 0)
        return int'(script[i].when / SLOT_NS);
    return -1;
  endfunction

  function automatic void spy_after_core_reset();
    if (core_reset_slot() < 0)
      return;
    foreach (spy.expected[i])
      if (spy.event_slot.exists(spy.expected[i].event_number) &&
          spy.event_slot[spy.expected[i].event_number] >= core_reset_slot())
        spy.expected[i].may_miss = 1'b1;
  endfunction

  // SEED LINK EYE
  // Whenever the seed link is up, EYE must show a finished search whose tap in use is the
  // centre of its eye, or lies within it when the eye is cut by an end of the line. With +seed_offset_ns the eye must also be the one that the offset
  // gives. The seed PLL samples on the edges of the forwarded clock, so at tap t a data
  // change comes (t * tap + offset - 1250) ps after a sampling edge, modulo a bit, and the
  // IDDRX1F model takes a wrong bit when that is within its window. The tap in use must
  // then also lie at the centre of the bit, half a bit from those changes.
  localparam real SEED_BIT_PS = 2500.0;
  localparam int  SEED_LAST_TAP = 127;
  localparam int  SEED_END_TAPS = 1;        // eye ends against the prediction
  localparam real SEED_CENTRE_TAPS = 2.0;   // tap in use against the centre of the bit
  real seed_tap_ps = -1.0;                  // +seed_tap_ps, from doc/io_timing.rst
  real seed_window_ps = -1.0;               // +seed_window_ns, the IDDRX1F model's window

  // Time from a sampling edge to the nearest data change at tap t, between -1250 and 1250 ps
  function automatic real seed_change_ps(input int t);
    real change;
    change = real'(t) * seed_tap_ps + seed_offset_ps - 0.5 * SEED_BIT_PS;
    return change - SEED_BIT_PS * $floor(change / SEED_BIT_PS + 0.5);
  endfunction

  // The longest run of passing taps, the lowest on a tie, and the longest other run. A tap
  // whose data change falls on the edge of the window fails, and the ends are compared
  // within a tap for the drift of the clock.
  task automatic predict_seed_eye(output int first, output int last, output int other);
    int start;
    first = 0;
    last = -1;
    other = 0;
    start = -1;
    for (int t = 0; t <= SEED_LAST_TAP + 1; t++) begin
      if (t <= SEED_LAST_TAP && (seed_change_ps(t) > seed_window_ps ||
                                 seed_change_ps(t) < -seed_window_ps)) begin
        if (start < 0)
          start = t;
      end else if (start >= 0) begin
        if (t - start > last - first + 1) begin
          other = last - first + 1;
          first = start;
          last = t - 1;
        end else if (t - start > other) begin
          other = t - start;
        end
        start = -1;
      end
    end
  endtask

  task automatic check_seed_eye(input string when, output logic [31:0] eye);
    int tap;
    int first;
    int last;
    int expected_first;
    int expected_last;
    int other;
    real centre;
    real distance;
    real bit_taps;

    bus_read(16'h0189, eye);
    tap = int'(eye[6:0]);
    first = int'(eye[14:8]);
    last = int'(eye[22:16]);
    if (eye[31] !== 1'b1 || eye[30:23] !== '0 || eye[15] !== 1'b0 || eye[7] !== 1'b0) begin
      tb_error($sformatf("EYE reads %08h %s, not a finished search", eye, when));
      return;
    end
    if (first > last || (first > 0 && last < SEED_LAST_TAP && tap != (first + last) / 2))
      tb_error($sformatf("EYE reads %08h %s: tap %0d is not the centre of taps %0d to %0d",
                         eye, when, tap, first, last));
    if (tap < first || tap > last)
      tb_error($sformatf("EYE reads %08h %s: tap %0d lies outside taps %0d to %0d",
                         eye, when, tap, first, last));
    if (!seed_offset_given)
      return;

    // Eye against the offset
    predict_seed_eye(expected_first, expected_last, other);
    if (first < expected_first - SEED_END_TAPS || first > expected_first + SEED_END_TAPS ||
        last < expected_last - SEED_END_TAPS || last > expected_last + SEED_END_TAPS) begin
      if (other + 2 * SEED_END_TAPS >= expected_last - expected_first + 1)
        tb_note($sformatf("EYE %s: a run of %0d taps is nearly as long as taps %0d to %0d",
                          when, other, expected_first, expected_last));
      tb_error($sformatf("EYE reads %08h %s: taps %0d to %0d, the offset of %0.0f ps gives taps %0d to %0d",
                         eye, when, first, last, seed_offset_ps, expected_first, expected_last));
    end

    // Tap in use against the centre of the bit, modulo a bit
    bit_taps = SEED_BIT_PS / seed_tap_ps;
    centre = -seed_offset_ps / seed_tap_ps;
    centre -= bit_taps * $floor(centre / bit_taps);
    distance = real'(tap) - centre;
    distance -= bit_taps * $floor(distance / bit_taps + 0.5);
    if (distance > SEED_CENTRE_TAPS || distance < -SEED_CENTRE_TAPS)
      tb_error($sformatf("EYE reads %08h %s: tap %0d is %0.1f taps from the centre of the bit at tap %0.1f",
                         eye, when, tap, distance, centre));
    $display("REPORT seed eye %s: offset %0.0f ps, taps %0d to %0d (%0d to %0d expected), tap %0d, centre of the bit at tap %0.1f modulo %0.1f",
             when, seed_offset_ps, first, last, expected_first, expected_last, tap, centre,
             bit_taps);
  endtask

  // SPY READOUT
  // The ring is frozen by the host and read back through the PHY in operations of 256 words.
  // Every word is also compared with what the SRAM model holds at its address.
  task automatic spy_readout();
    logic [31:0] status;
    logic [31:0] pointer;
    logic [31:0] wraps;
    logic [31:0] records;
    logic [31:0] dropped;
    logic [35:0] ring [$];
    logic [63:0] operations [$];
    logic [63:0] results [$];
    logic [35:0] words [$];
    int count;

    bus_write(16'h0600, 32'h1);
    for (int tries = 0; tries < 100; tries++) begin
      bus_read(16'h0601, status);
      if (status[2])
        break;
      #1000;
    end
    if (status[2:1] != 2'b11 || status[8:4] != 5'b00001) begin
      tb_error($sformatf("SPY_STATUS reads %08h after a freeze by the host", status));
      return;
    end
    bus_read(16'h0602, pointer);
    bus_read(16'h0603, wraps);
    bus_read(16'h0604, records);
    bus_read(16'h0605, dropped);
    if (wraps != 0 || pointer == 0 || pointer > 32'h7FFFF) begin
      tb_error($sformatf("spy WRITE_POINTER %08h, WRAPS %08h", pointer, wraps));
      return;
    end

    for (int address = 0; address < int'(pointer); address += 256) begin
      count = int'(pointer) - address < 256 ? int'(pointer) - address : 256;
      operations.delete();
      operations.push_back({8'h10, 8'h00, 16'(count), 32'(address)});
      phy.transact(operations, results, words);
      if (results.size() != 1 || results[0][55:48] != 8'h00 || words.size() != count ||
          int'(results[0][47:32]) != count) begin
        tb_error($sformatf("spy readout of %0d words at %05h: %0d words, operation %016h", count,
                           address, words.size(), results.size() > 0 ? results[0] : 64'h0));
        return;
      end
      foreach (words[i]) begin
        if (!sram.memory.exists(address + i) || words[i] !== sram.memory[address + i])
          tb_error($sformatf("spy word %05h reads %09h through the port, the SRAM holds %09h",
                             address + i, words[i],
                             sram.memory.exists(address + i) ? sram.memory[address + i] : 'x));
        ring.push_back(words[i]);
      end
    end
    spy.check(ring, records, dropped, lane_reset_slots() >= 0 || core_reset_slot() >= 0);
    spy.report_depth(ring.size());
  endtask

  // BRIDGE TIME-OUT, LATE ANSWER AND ABORT
  // The target's answer is held back by forcing the bridge's acknowledge input low. The
  // design has no target that answers late, so this is the only way to reach the time-out.
  task automatic hold_answer(input bit lane_side, input int eth_cycles, input bit late);
`ifndef JROI_GATE
    if (lane_side) begin
      force dut.lane_ack = 1'b0;
      @(posedge dut.lane_req);
    end else begin
      force dut.core_ack = 1'b0;
      @(posedge dut.core_req);
    end
    repeat (eth_cycles) @(posedge eth_clk);
    if (!late) begin
      if (lane_side) release dut.lane_ack; else release dut.core_ack;
      return;
    end
    if (lane_side) begin
      @(negedge dut.clk_lane);
      force dut.lane_ack = 1'b1;
      @(negedge dut.clk_lane);
      release dut.lane_ack;
    end else begin
      @(negedge dut.clk_core);
      force dut.core_ack = 1'b1;
      @(negedge dut.clk_core);
      release dut.core_ack;
    end
`else
    tb_error("the bridge cases need the RTL");
`endif
  endtask

  task automatic check_result(input string what, input logic [63:0] result,
                              input logic [7:0] status, input logic [31:0] value);
    if (result[55:48] !== status || result[31:0] !== value)
      tb_error($sformatf("%s: status %02h data %08h, expected %02h and %08h", what,
                         result[55:48], result[31:0], status, value));
  endtask

  // The first read times out and its answer comes 400 eth_clk cycles after the request. The
  // second read of the same domain must then be served, not ended by the master's watchdog.
  task automatic late_answer(input bit lane_side);
    logic [63:0] operations [$];
    logic [63:0] results [$];
    logic [35:0] words [$];
    logic [15:0] second;
    logic [31:0] value;
    second = lane_side ? 16'h0318 : 16'h0001;
    bus_read(second, value);
    operations.push_back({8'h01, 8'h00, lane_side ? 16'h0308 : 16'h0000, 32'h0});
    operations.push_back({8'h01, 8'h00, second, 32'h0});
    fork
      phy.transact(operations, results, words);
      hold_answer(lane_side, 400, 1'b1);
    join
    if (results.size() == 2) begin
      check_result($sformatf("%s read timed out", lane_side ? "lane" : "core"), results[0], 8'h01,
                   32'h0);
      check_result($sformatf("%s read after a late answer", lane_side ? "lane" : "core"),
                   results[1], 8'h00, value);
    end
  endtask

  task automatic bridge_faults();
`ifndef JROI_GATE
    logic [63:0] operations [$];
    logic [63:0] results [$];
    logic [35:0] words [$];
    logic [31:0] rdata;
    bit error;
    int tries;

    tb_note("bridge time-out and late answer, core then lane");
    late_answer(1'b0);
    late_answer(1'b1);

    // A link clock stops while its status is read. Link registers live in core, so the read
    // and one of another unit are answered.
    tb_note("link 2 clock stops with a status read out");
    operations.push_back({8'h01, 8'h00, 16'h0140, 32'h0});
    operations.push_back({8'h01, 8'h00, 16'h0000, 32'h0});
    fork
      phy.transact(operations, results, words);
      begin
        wait (dut.core_req === 1'b1);
        link_clock(2, 1'b0);
      end
    join
    if (results.size() == 2) begin
      if (results[0][55:48] != 8'h00)
        tb_error($sformatf("LINK2.STATUS read as its clock stops: status %02h", results[0][55:48]));
      check_result("ID read after the link 2 status", results[1], 8'h00, 32'h4A524F49);
    end
    link_clock(2, 1'b1);

    // Abort: the main PLL loses lock while a lane read is out, so the lane reset rises under
    // it. A host port register is answered all the same.
    tb_note("main PLL loses lock with a lane read out");
    operations.delete();
    operations.push_back({8'h01, 8'h00, 16'h0308, 32'h0});
    operations.push_back({8'h01, 8'h00, 16'h0040, 32'h0});
    fork
      phy.transact(operations, results, words);
      begin
        fork
          hold_answer(1'b1, 200, 1'b0);
          begin
            @(posedge dut.lane_req);
            repeat (20) @(posedge eth_clk);
            machine_clock_running = 1'b0;
            #500;
            machine_clock_running = 1'b1;
          end
        join
      end
    join
    if (results.size() == 2) begin
      check_result("lane read aborted by the PLL unlock", results[0], 8'h01, 32'h0);
      if (results[1][55:48] != 8'h00 || results[1][1] != 1'b1)
        tb_error($sformatf("HOST_STATUS during the unlock: %016h", results[1]));
    end

    // The first accesses after the PLL is back are refused until the domains are out of
    // reset, then answered.
    for (tries = 0; tries < 50; tries++) begin
      bus_transfer(1'b0, 16'h0003, '0, rdata, error);
      if (!error && rdata[0])
        break;
      #1000;
    end
    if (error || !rdata[0])
      tb_error($sformatf("STATUS reads %08h (err %b) after the PLL unlock", rdata, error));
    for (tries = 0; tries < 50; tries++) begin
      bus_transfer(1'b0, 16'h0308, '0, rdata, error);
      if (!error)
        break;
    end
    if (error || rdata !== 32'h0)
      tb_error($sformatf("LANE0.REGIONS reads %08h (err %b) after the lane reset", rdata, error));
`else
    tb_error("the bridge cases need the RTL");
`endif
  endtask

  // HOST PROTOCOL
  // ARP, frames that must be dropped, refused operations and the error reply, with the host
  // port counters read before and after.
  task automatic host_protocol();
    logic [63:0] operations [$];
    logic [63:0] results [$];
    logic [63:0] counters_before [$];
    logic [35:0] words [$];
    logic [15:0] request_number;
    byte unsigned payload [$];
    bit received;
    int arp_replies;

    for (int address = 'h0041; address <= 'h0048; address++)
      operations.push_back({8'h01, 8'h00, 16'(address), 32'h0});
    phy.transact(operations, counters_before, words);

    tb_note("ARP requests for our own address and another");
    arp_replies = phy.arp_replies;
    phy.send_arp(32'h0A00_0002);
    phy.send_arp(32'h0A00_0003);
    #20000;
    if (phy.arp_replies != arp_replies + 1)
      tb_error($sformatf("%0d ARP replies to two requests, one for us",
                         phy.arp_replies - arp_replies));

    tb_note("requests with a bad FCS and for another address");
    operations.delete();
    operations.push_back({8'h01, 8'h00, 16'h0000, 32'h0});
    phy.send_request(operations, request_number, 1'b1, 32'h0A00_0002, 1'b1);
    phy.wait_reply(request_number, results, words, received, 20000.0);
    if (received)
      tb_error("a request with a bad FCS was answered");
    phy.send_request(operations, request_number, 1'b1, 32'h0A00_0009);
    phy.wait_reply(request_number, results, words, received, 20000.0);
    if (received)
      tb_error("a request for another IP address was answered");

    tb_note("unknown operation and refused readouts");
    operations.delete();
    operations.push_back({8'h7F, 8'h00, 16'h0000, 32'h1234_5678});
    operations.push_back({8'h10, 8'h00, 16'd4, 32'h0});
    operations.push_back({8'h10, 8'h00, 16'd0, 32'h0});
    phy.transact(operations, results, words);
    if (results.size() == 3) begin
      check_result("unknown operation", results[0], 8'h02, 32'h1234_5678);
      if (results[1][55:48] != 8'h04 || results[1][47:32] != 16'h0)
        tb_error($sformatf("readout of a ring not frozen: %016h", results[1]));
      if (results[2][55:48] != 8'h03)
        tb_error($sformatf("readout of 0 words: %016h", results[2]));
    end
    if (words.size() != 0)
      tb_error($sformatf("%0d words returned by refused readouts", words.size()));
    operations.delete();
    operations.push_back({8'h10, 8'h00, 16'd257, 32'h0});
    phy.transact(operations, results, words);
    if (results.size() == 1 && results[0][55:48] != 8'h03)
      tb_error($sformatf("readout of 257 words: %016h", results[0]));

    tb_note("a request of 65 operations and one of none");
    operations.delete();
    repeat (65) operations.push_back({8'h01, 8'h00, 16'h0000, 32'h0});
    phy.send_request(operations, request_number);
    phy.wait_payload(request_number, payload, received, 60000.0);
    if (!received || payload.size() != 8 || payload[2] != 8'h00 || payload[3] != 8'h00 ||
        payload[4] != 8'hFF || payload[5] != 8'h00 || payload[6] != 8'h00 || payload[7] != 8'd65)
      tb_error($sformatf("error reply to 65 operations: %0d bytes, received %b", payload.size(),
                         received));
    operations.delete();
    phy.send_request(operations, request_number);
    phy.wait_payload(request_number, payload, received, 60000.0);
    if (!received || payload.size() != 4 || payload[2] != 8'h00 || payload[3] != 8'h00)
      tb_error($sformatf("reply to no operation: %0d bytes, received %b", payload.size(),
                         received));

    for (int address = 'h0041; address <= 'h0048; address++)
      operations.push_back({8'h01, 8'h00, 16'(address), 32'h0});
    phy.transact(operations, results, words);
    if (results.size() == 8 && counters_before.size() == 8) begin
      check_result("RX_ERRORS", results[1], 8'h00, counters_before[1][31:0] + 1);
      check_result("FRAMES_DROPPED", results[2], 8'h00, counters_before[2][31:0] + 2);
      check_result("REQUESTS", results[3], 8'h00, counters_before[3][31:0] + 5);
      check_result("ARP_REPLIES", results[5], 8'h00, counters_before[5][31:0] + 1);
      check_result("BUS_ERRORS", results[7], 8'h00, counters_before[7][31:0]);
    end
  endtask

  // ETH RESETS
  // The design resets the eth domains only with the board, so the testbench forces the
  // synchronized reset to reset them alone. No bus request may be raised while eth is in
  // reset, and a request that starts as the reset ends must be served.
  task automatic force_eth_reset(input int cycles);
`ifndef JROI_GATE
    @(posedge eth_clk);
    #1.0;
    force dut.rst_eth = '1;
    repeat (cycles) @(posedge eth_clk);
    #1.0;
    release dut.rst_eth;
`else
    tb_error("the eth reset cases need the RTL");
`endif
  endtask

`ifndef JROI_GATE
  bit eth_was_in_reset = 1'b0;
  always @(posedge eth_clk) begin
    if (checks_armed && eth_was_in_reset && dut.eth_req === 1'b1)
      tb_error("the bus master requests while the eth domain is in reset");
    eth_was_in_reset = dut.rst_eth[0] === 1'b1;
  end
`endif

  task automatic eth_resets();
    logic [63:0] operations [$];
    logic [63:0] results [$];
    logic [35:0] words [$];
    logic [15:0] lost [$];
    logic [15:0] request_number;
    bit received;

    phy_busy = 1'b1;
    repeat (48) operations.push_back({8'h01, 8'h00, 16'h0000, 32'h0});

    // Reset while a request is executed, and a request in the first cycle after it
    tb_note("eth reset while a request is executed");
    phy.send_request(operations, request_number);
    lost.push_back(request_number);
    #1000;
    force_eth_reset(64);
    phy.send_request(operations[0:3], request_number);
    wait_answer(request_number, 4);

    // Reset while a reply is on the wire
    tb_note("eth reset while a reply is sent");
    phy.cuts_allowed++;
    phy.send_request(operations, request_number);
    lost.push_back(request_number);
    wait (phy.tx_active);
    #1000;
    force_eth_reset(64);
    if (phy.frames_cut != phy.cuts_allowed)
      tb_error($sformatf("%0d frames cut on the wire, %0d expected", phy.frames_cut,
                         phy.cuts_allowed));

    // The receive path alone in reset inside a frame, and a request as it ends
    tb_note("eth_rx reset inside a request frame");
    phy.send_request(operations, request_number, 1'b0);
    lost.push_back(request_number);
    #1000;
`ifndef JROI_GATE
    @(posedge rgmii_rxc);
    force dut.u_eth.rst_rx = 1'b1;
    wait (phy.receive_idle());
    @(posedge rgmii_rxc);
    release dut.u_eth.rst_rx;
`endif
    phy.send_request(operations[0:3], request_number, 1'b0);
    wait_answer(request_number, 4);

    // Only the lost requests' replies may be missing, and none may come late.
    foreach (lost[i]) begin
      phy.wait_reply(lost[i], results, words, received, 1000.0);
      if (received)
        tb_error($sformatf("request %04h lost to a reset was answered", lost[i]));
    end
    operations.delete();
    for (int address = 'h0041; address <= 'h0048; address++)
      operations.push_back({8'h01, 8'h00, 16'(address), 32'h0});
    phy.transact(operations, results, words);
    if (results.size() == 8) begin
      tb_note($sformatf("host port counters: frames %0d, requests %0d, overruns %0d, bus errors %0d",
                        results[0][31:0], results[3][31:0], results[6][31:0], results[7][31:0]));
      check_result("RX_OVERRUNS after the eth_rx reset", results[6], 8'h00, 32'h1);
      check_result("BUS_ERRORS", results[7], 8'h00, 32'h0);
    end
    phy_busy = 1'b0;
  endtask

  // SHORT RESETS
  // +short_reset=N replaces a RESET write of bit 0 alone or bit 6 alone by a pulse on the
  // input of that domain's reset synchronizer, as a short reset request or PLL lock glitch
  // would give. The pulse rises just after an edge and falls half a cycle before edge N - 2,
  // so the domain's root reset is sampled high by exactly N edges. A lane pulse goes to the
  // lane and fast synchronizers together, as bit 6 does. The access of the action is started
  // as the pulse falls and repeated while it is refused.
  int short_reset_cycles = 0;       // +short_reset=N
  bit short_reset_lane = 1'b0;
  bit short_reset_counting = 1'b0;
  int short_reset_high = 0;

  initial void'($value$plusargs("short_reset=%d", short_reset_cycles));

  task automatic domain_edge(input bit lane, input bit falling);
    if (lane) begin
      if (falling) @(negedge dut.clk_lane); else @(posedge dut.clk_lane);
    end else begin
      if (falling) @(negedge dut.clk_core); else @(posedge dut.clk_core);
    end
  endtask

  task automatic short_reset(input script_action_t item);
`ifndef JROI_GATE
    if (short_reset_cycles < 3 || short_reset_cycles > 63) begin
      tb_error($sformatf("+short_reset=%0d: the synchronizer gives 3 to 63 cycles",
                         short_reset_cycles));
      return;
    end
    short_reset_lane = (hex_value(item.fields[0]) & 80'h40) != 0;
    short_reset_high = 0;
    tb_note($sformatf("events.txt line %0d: %s reset of %0d cycles forced", item.line,
                      short_reset_lane ? "lane" : "core", short_reset_cycles));

    domain_edge(short_reset_lane, 1'b0);
    #1.0;
    if (short_reset_lane) begin
      force dut.u_clocks.u_rst_lane.rst_in = 1'b1;
      force dut.u_clocks.u_rst_fast.rst_in = 1'b1;
    end else
      force dut.u_clocks.u_rst_core.rst_in = 1'b1;
    short_reset_counting = 1'b1;
    reset_start = $realtime;
    repeat (short_reset_cycles - 3) domain_edge(short_reset_lane, 1'b0);
    domain_edge(short_reset_lane, 1'b1);

    // Forced low rather than released, because Verilator keeps a released port at its
    // forced value until its driver changes.
    if (short_reset_lane) begin
      force dut.u_clocks.u_rst_lane.rst_in = 1'b0;
      force dut.u_clocks.u_rst_fast.rst_in = 1'b0;
    end else
      force dut.u_clocks.u_rst_core.rst_in = 1'b0;
    reset_end = $realtime;
    note_reset(reset_start, reset_end);
    if (short_reset_lane) begin
      lane_reset_start = reset_start;
      lane_reset_end = reset_end;
      note_lane_reset(lane_reset_start, lane_reset_end);
    end

    if (item.fields.size() > 1) begin
      bus_busy = 1'b1;
      directed_access(item.fields, 1, 1'b1, item.line);
    end
`else
    tb_error("the short reset cases need the RTL");
`endif
  endtask

`ifndef JROI_GATE
  // Counts the edges that sample the root reset high and releases the forces once it fell.
  always @(posedge dut.clk_core)
    if (short_reset_counting && !short_reset_lane && dut.rst_core_root === 1'b1)
      short_reset_high++;

  always @(posedge dut.clk_lane)
    if (short_reset_counting && short_reset_lane && dut.rst_lane_root === 1'b1)
      short_reset_high++;

  always @(negedge dut.rst_core_root or negedge dut.rst_lane_root)
    if (short_reset_counting && reset_end >= 0.0 && $realtime >= reset_end) begin
      #20.0;
      short_reset_counting = 1'b0;
      release dut.u_clocks.u_rst_core.rst_in;
      release dut.u_clocks.u_rst_lane.rst_in;
      release dut.u_clocks.u_rst_fast.rst_in;
      if (short_reset_high != short_reset_cycles)
        tb_error($sformatf("short reset: the %s root reset was high for %0d cycles, %0d wanted",
                           short_reset_lane ? "lane" : "core", short_reset_high,
                           short_reset_cycles));
      else
        tb_note($sformatf("short reset: the %s root reset was high for %0d cycles",
                          short_reset_lane ? "lane" : "core", short_reset_high));
    end
`endif

  task automatic wait_answer(input logic [15:0] request_number, input int count);
    logic [63:0] results [$];
    logic [35:0] words [$];
    bit received;
    phy.wait_reply(request_number, results, words, received, 60000.0);
    if (!received || results.size() != count)
      tb_error($sformatf("request %04h after a reset: %s", request_number,
                         received ? "wrong operation count" : "no reply"));
    foreach (results[i])
      check_result($sformatf("request %04h operation %0d", request_number, i), results[i], 8'h00,
                   32'h4A524F49);
  endtask

  // MAIN SEQUENCE
  initial begin
    string dir;
    string config_lines [$];
    int config_numbers [$];
    string fields [$];
    logic [31:0] config_address [$];
    logic [31:0] config_data [$];
    expect_t expected [$];
    logic [31:0] rdata;
    bit error;
    realtime start;
    realtime stop;
    int tries;

    if (!$value$plusargs("case=%s", dir)) begin
      tb_error("no +case=DIR given");
      $fatal(1, "TB FAIL no case");
    end
    case_dir = dir;
    tb_note($sformatf("case %s", case_dir));
    if (!$value$plusargs("deadline_margin_ns=%f", deadline_margin_ns) || deadline_margin_ns < 0.0)
      tb_error("no +deadline_margin_ns=NS given, so truncation cannot be judged");
    if (!$value$plusargs("lane_restart_ns=%f", lane_restart_ns) || lane_restart_ns <= 0.0)
      tb_error("no +lane_restart_ns=NS given, so idle lanes after a lane reset cannot be judged");
    read_options();

    // Parse everything first, so a bad file fails before any time is spent.
    if (read_case_file("config.txt", config_lines, config_numbers))
      foreach (config_lines[i]) begin
        split(config_lines[i], fields);
        if (fields.size() != 3 || fields[0] != "W" || !is_hex(fields[1], 4) ||
            !is_hex(fields[2], 8)) begin
          bad_line("config.txt", config_numbers[i], config_lines[i]);
          continue;
        end
        config_address.push_back(32'(hex_value(fields[1])));
        config_data.push_back(32'(hex_value(fields[2])));
      end
    load_events();
    load_expect(expected);
    load_occupancy();
    begin
      string probe [$];
      int probe_numbers [$];
      for (int k = 0; k < 4; k++)
        void'(read_case_file($sformatf("link%0d.txt", k), probe, probe_numbers));
      void'(read_case_file("seed.txt", probe, probe_numbers));
    end
    if (errors != 0)
      finish_case();

    // Reset and bring-up
    #(RESET_NS);
    board_reset_n = 1'b1;
    #(RESET_SETTLE_NS);
    checks_armed = 1'b1;

    for (tries = 0; tries < 200; tries++) begin
      bus_transfer(1'b0, 16'h0000, '0, rdata, error);
      if (!error)
        break;
      #1000;
    end
    if (error || rdata !== 32'h4A524F49) begin
      tb_error($sformatf("ID reads %08h (err %b) after %0d tries", rdata, error, tries));
      finish_case();
    end

    // Version and build
    bus_read(16'h0001, rdata);
    if (rdata !== TB_VERSION)
      tb_error($sformatf("VERSION reads %08h, expected %08h", rdata, TB_VERSION));
    bus_read(16'h0006, rdata);
`ifdef JROI_GATE
    tb_note($sformatf("BUILD reads %08h", rdata));
`else
    if (rdata !== TB_BUILD_ID)
      tb_error($sformatf("BUILD reads %08h, expected %08h", rdata, TB_BUILD_ID));
`endif

    // Configuration
`ifndef JROI_GATE
    if (!tables_by_bus) begin
      logic [31:0] table_address [$];
      logic [31:0] table_data [$];
      logic [31:0] other_address [$];
      logic [31:0] other_data [$];
      foreach (config_address[i])
        if (is_table(16'(config_address[i]))) begin
          table_address.push_back(config_address[i]);
          table_data.push_back(config_data[i]);
        end else begin
          other_address.push_back(config_address[i]);
          other_data.push_back(config_data[i]);
        end
      load_tables(table_address, table_data);
      config_address = other_address;
      config_data = other_data;
    end
`endif
    if (host_phy) begin
      phy.write_all(config_address, config_data);
      foreach (config_address[i])
        config_register[int'(config_address[i])] = config_data[i];
    end else begin
      foreach (config_address[i])
        bus_write(16'(config_address[i]), config_data[i]);
    end
    tb_note($sformatf("%0d configuration writes done%s", config_address.size(),
                      host_phy ? " through the PHY" : ""));
    if (!tables_by_bus)
      check_tables();

    // Every PLL and link must be up and the scrub done before run is set.
    for (tries = 0; tries < 200; tries++) begin
      bus_read(16'h0003, rdata);
      if (rdata[6:0] == 7'h7F && rdata[7] == 1'b0)
        break;
      #1000;
    end
    if (rdata[6:0] != 7'h7F || rdata[7] != 1'b0) begin
      tb_error($sformatf("STATUS reads %08h, PLLs or links not up or scrub not done", rdata));
      finish_case();
    end
    check_seed_eye("after lock", rdata);
    bus_write(16'h0002, spy_check ? 32'h3 : 32'h1);

    // Stimulus
    start = 1000.0 * real'(longint'($realtime / 1000.0) + 1);
    stimulus_start = start;
    if (spy_check) begin
      spy.load(lane_reset_slots());
      spy_after_core_reset();
    end
    load_links(start);
    load_seeds(start);
    if (eth_reset_check)
      fork
        begin
          #(start + 3000.0 - $realtime);
          eth_resets();
        end
      join_none
    foreach (script[i])
      fork
        automatic script_action_t item = script[i];
        begin
          #(start + item.when - $realtime);
          run_action(item);
        end
      join_none
    tb_note($sformatf("stimulus starts at %0.1f ns, %0d slots", start, slots));

    stop = start + SLOT_NS * real'(slots) + DRAIN_NS;
    if (occupancy_probe_bound > 0)
      fork
        occupancy_probe(stop, busiest_layer(expected));
      join_none
    #(stop - $realtime);
    if (pending_records() != 0)
      tb_error($sformatf("%0d link records were never sent", pending_records()));
    while (bus_busy || phy_busy || probe_running)
      @(negedge eth_clk);

    // Counters
    // The model knows nothing of truncation, so the lane record counts it expects are
    // lowered by the records that the testbench accepted as dropped at the deadline.
    foreach (expected[i]) begin
      logic [31:0] value;
      int address;
      address = expected[i].address;
      value = expected[i].value;
      if (address >= 'h0300 && address < 'h0340 && address[3:0] == 4'h9)
        value -= 32'(lane_observed(address[5:4], 5));
      if (address >= 'h0300 && address < 'h0340 && address[3:0] == 4'hA)
        value -= 32'(lane_observed(address[5:4], 6));
      bus_read(16'(address), rdata);
      if (rdata !== value)
        tb_error($sformatf("expect.txt line %0d: %s (%04h) reads %08h, expected %08h",
                           expected[i].line, expected[i].name, address, rdata, value));
    end

    // The lane counters must also agree with what the lanes were seen to send, unless a
    // reset may have cut a region.
    if (reset_start < 0.0)
      for (int l = 0; l < 4; l++)
        for (int what = 0; what < 5; what++) begin
          if (what == 4 && lane_observed(l, 7) != 0)
            continue;
          bus_read(16'('h0300 + 'h10 * l + 'h8 + what), rdata);
          if (rdata !== 32'(lane_observed(l, what)))
            tb_error($sformatf("LANE%0d.%s reads %08h, the lane sent %0d", l,
                               lane_counter_name(what), rdata, lane_observed(l, what)));
        end

    check_occupancy();

    // The seed link may have relocked since, so its eye is read again.
    bus_read(16'h0180, rdata);
    if (rdata[0])
      check_seed_eye("at the end", rdata);

    if (protocol_check)
      host_protocol();
    if (spy_check)
      spy_readout();
    if (bridge_check)
      bridge_faults();
    finish_case();
  end

  // 0 regions, 1 records, 2 long records, 3 truncated, 4 dropped, 5 and 6 records and long
  // records dropped, 7 whether a truncated region missed an optional record.
  function automatic int lane_observed(input int lane_index, input int what);
    case (lane_index)
      0: return lane_count(what, lane[0].rx.regions_seen, lane[0].rx.records_seen,
                           lane[0].rx.long_seen, lane[0].rx.truncated_seen,
                           lane[0].rx.dropped_seen, lane[0].rx.dropped_long_seen,
                           lane[0].rx.optional_truncated);
      1: return lane_count(what, lane[1].rx.regions_seen, lane[1].rx.records_seen,
                           lane[1].rx.long_seen, lane[1].rx.truncated_seen,
                           lane[1].rx.dropped_seen, lane[1].rx.dropped_long_seen,
                           lane[1].rx.optional_truncated);
      2: return lane_count(what, lane[2].rx.regions_seen, lane[2].rx.records_seen,
                           lane[2].rx.long_seen, lane[2].rx.truncated_seen,
                           lane[2].rx.dropped_seen, lane[2].rx.dropped_long_seen,
                           lane[2].rx.optional_truncated);
      default: return lane_count(what, lane[3].rx.regions_seen, lane[3].rx.records_seen,
                                 lane[3].rx.long_seen, lane[3].rx.truncated_seen,
                                 lane[3].rx.dropped_seen, lane[3].rx.dropped_long_seen,
                                 lane[3].rx.optional_truncated);
    endcase
  endfunction

  function automatic int lane_count(input int what, input int regions, input int records,
                                    input int long_records, input int truncated,
                                    input int dropped, input int dropped_long,
                                    input bit optional);
    case (what)
      0: return regions;
      1: return records;
      2: return long_records;
      3: return truncated;
      4: return dropped;
      5: return dropped;
      6: return dropped_long;
      default: return int'(optional);
    endcase
  endfunction

  function automatic string lane_counter_name(input int what);
    case (what)
      0: return "REGIONS";
      1: return "RECORDS";
      2: return "LONG_RECORDS";
      3: return "TRUNCATED";
      default: return "DROPPED";
    endcase
  endfunction

  task automatic finish_case();
    if (sram.errors != 0)
      tb_error($sformatf("the SRAM model found %0d errors", sram.errors));
    lane[0].rx.finish();
    lane[1].rx.finish();
    lane[2].rx.finish();
    lane[3].rx.finish();
    tb_note($sformatf("%0d bus transfers, %0d answered with err", bus_requests, bus_errors));
`ifndef JROI_GATE
    $display("REPORT seed PLL resets with a seed event register set: %0d", seed_events_at_stop);
`endif
    report_figures();
    if (errors == 0) begin
      $display("TB PASS %s", case_dir);
      $finish;
    end else begin
      $display("TB FAIL %s %0d errors", case_dir, errors);
      $fatal(1, "testbench found errors");
    end
    // The simulation ends at the end of this time step, so the caller must not go on.
    #1;
  endtask

endmodule

// Transport delay set at run time: every change of the input is replayed delay_ns later.
module tb_delay #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);
  realtime          delay_ns = 0.0;
  realtime          due [$];
  logic [WIDTH-1:0] value [$];

  always @(in) begin
    due.push_back($realtime + delay_ns);
    value.push_back(in);
  end

  initial forever begin
    wait (due.size() != 0);
    if (due[0] > $realtime)
      #(due[0] - $realtime);
    out = value.pop_front();
    void'(due.pop_front());
  end
endmodule
