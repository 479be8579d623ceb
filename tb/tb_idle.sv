// Four-state run: board reset, a few register writes and events, no unknown control output after reset.
`timescale 1ns / 1ps

module tb_idle;

  localparam real RESET_NS = 1000.0;
  localparam real RESET_SETTLE_NS = 4000.0;
  localparam real IDLE_NS = 500.0;
  localparam integer TRAFFIC_SLOTS = 8;
  localparam real LINK_OFFSET_NS = 60.0;

  // PINS
  logic        clk_machine = 1'b0;
  wire  [3:0]  hit_clk;
  wire  [11:0] hit_data;
  wire         seed_clk;
  wire         seed_data;
  wire  [3:0]  lane_clk;
  wire  [15:0] lane_data;
  logic        eth_clk = 1'b0;
  logic        rgmii_rxc = 1'b0;
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd = 4'h0;
  wire         rgmii_txc;
  wire         rgmii_tx_ctl;
  wire  [3:0]  rgmii_txd;
  wire         phy_mdc;
  wire         phy_mdio;
  wire         phy_reset_n;
  wire         sram_clk;
  wire  [18:0] sram_a;
  wire  [35:0] sram_dq;
  wire  [3:0]  sram_bw_n;
  wire         sram_ce_n;
  wire         sram_we_n;
  wire         sram_adv_ld_n;
  wire         sram_oe_n;
  wire         sram_cke_n;
  wire         sram_zz;
  logic        board_reset_n = 1'b0;
  wire  [3:0]  led;
  reg          sim_bus_req = 1'b0;
  reg          sim_bus_we = 1'b0;
  reg   [15:0] sim_bus_addr = 16'h0;
  reg   [31:0] sim_bus_wdata = 32'h0;
  wire         sim_bus_ack;
  wire         sim_bus_err;
  wire  [31:0] sim_bus_rdata;

  pullup (phy_mdio);

  jroi_top dut (
    .clk_machine(clk_machine), .hit_clk(hit_clk), .hit_data(hit_data), .seed_clk(seed_clk),
    .seed_data(seed_data), .lane_clk(lane_clk), .lane_data(lane_data),
    .eth_clk(eth_clk), .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl),
    .rgmii_rxd(rgmii_rxd), .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_txd(rgmii_txd), .phy_mdc(phy_mdc), .phy_mdio(phy_mdio), .phy_reset_n(phy_reset_n),
    .sram_clk(sram_clk), .sram_a(sram_a), .sram_dq(sram_dq), .sram_bw_n(sram_bw_n),
    .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_adv_ld_n(sram_adv_ld_n),
    .sram_oe_n(sram_oe_n), .sram_cke_n(sram_cke_n), .sram_zz(sram_zz),
    .board_reset_n(board_reset_n), .led(led),
    .sim_bus_req(sim_bus_req), .sim_bus_we(sim_bus_we), .sim_bus_addr(sim_bus_addr),
    .sim_bus_wdata(sim_bus_wdata), .sim_bus_ack(sim_bus_ack), .sim_bus_err(sim_bus_err),
    .sim_bus_rdata(sim_bus_rdata)
  );

  // CLOCKS
  always #12.5 clk_machine = ~clk_machine;
  always #4.0 eth_clk = ~eth_clk;
  always #4.0 rgmii_rxc = ~rgmii_rxc;

  // IDLE LINKS
  tb_link_tx #(.PPM(250.0), .WANDER_PPM(80.0), .WANDER_NS(37000.0), .START_NS(0.37))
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
    seed_tx (.clk(seed_clk), .data(seed_data));

  // UNKNOWN OUTPUTS
  integer errors = 0;
  integer changes = 0;
  reg armed = 1'b0;

  wire [13:0] sram_control = {sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n,
                              sram_cke_n, sram_zz, sram_bw_n, sim_bus_ack, sim_bus_err};
  wire [5:0]  rgmii_out = {rgmii_txc, rgmii_tx_ctl, rgmii_txd};

  task check_outputs;
    begin
      if (^{lane_clk, lane_data, led, phy_reset_n, rgmii_out, sram_control} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 20)
          $display("ERROR %0.1f ns: lane_clk %b lane_data %b led %b phy_reset_n %b rgmii %b sram and bus %b (%b%b%b%b%b%b)",
                   $realtime, lane_clk, lane_data, led, phy_reset_n, rgmii_out, sram_control,
                   ^lane_clk, ^lane_data, ^led, phy_reset_n, ^rgmii_out, ^sram_control);
      end
    end
  endtask

  always @(lane_clk or lane_data or led or phy_reset_n or rgmii_out or sram_control)
    if (armed) begin
      changes = changes + 1;
      check_outputs;
    end

  // REGISTER WRITES
  // The lane ranges come from the case and the spy is armed with run, so seeds send regions
  // and the spy writes the SRAM. Layers and tables are not written.
  task bus_write(input [15:0] address, input [31:0] data);
    begin
      bus_transfer(1'b1, address, data);
    end
  endtask

  reg [31:0] read_value;

  task bus_transfer(input write, input [15:0] address, input [31:0] data);
    integer cycles;
    begin
      @(negedge eth_clk);
      sim_bus_req = 1'b1;
      sim_bus_we = write;
      sim_bus_addr = address;
      sim_bus_wdata = data;
      cycles = 0;
      @(negedge eth_clk);
      while (sim_bus_ack !== 1'b1 && sim_bus_err !== 1'b1 && cycles < 1000) begin
        @(negedge eth_clk);
        cycles = cycles + 1;
      end
      if (sim_bus_ack !== 1'b1) begin
        errors = errors + 1;
        $display("ERROR %0.1f ns: access %h answered with ack %b err %b", $realtime, address,
                 sim_bus_ack, sim_bus_err);
      end
      read_value = sim_bus_rdata;
      sim_bus_req = 1'b0;
    end
  endtask

  // CASE STIMULUS
  // The first slots of a case's links and seeds, when +case=DIR is given.
  reg [8*256-1:0] case_dir;
  reg [8*256-1:0] line;
  reg [8*16-1:0]  kind;
  integer file, fields, slot, link, words_sent, events, regions, tries;
  integer sram_accesses = 0;

  always @(posedge sram_clk)
    if (armed && sram_ce_n === 1'b0)
      sram_accesses = sram_accesses + 1;
  reg [63:0] value;
  reg [15:0] address;
  real start;

  task load_link(input integer k);
    begin
      file = $fopen($sformatf("%0s/link%0d.txt", case_dir, k), "r");
      if (file == 0) begin
        errors = errors + 1;
        $display("ERROR link%0d.txt of %0s is missing", k, case_dir);
      end else begin
        while ($fgets(line, file) > 0) begin
          fields = $sscanf(line, "%h %h", slot, value);
          if (fields == 2 && slot < TRAFFIC_SLOTS) begin
            case (k)
              0: link0_tx.push(value, 2, start + 1000.0 * slot);
              1: link1_tx.push(value, 2, start + 1000.0 * slot + LINK_OFFSET_NS);
              2: link2_tx.push(value, 2, start + 1000.0 * slot + 2 * LINK_OFFSET_NS);
              default: link3_tx.push(value, 2, start + 1000.0 * slot + 3 * LINK_OFFSET_NS);
            endcase
            words_sent = words_sent + 1;
          end
        end
        $fclose(file);
      end
    end
  endtask

  task load_seeds;
    begin
      file = $fopen($sformatf("%0s/seed.txt", case_dir), "r");
      if (file == 0) begin
        errors = errors + 1;
        $display("ERROR seed.txt of %0s is missing", case_dir);
      end else begin
        while ($fgets(line, file) > 0) begin
          fields = $sscanf(line, "%h %s %h", slot, kind, value);
          if (fields == 3 && slot < TRAFFIC_SLOTS) begin
            seed_tx.push(value, kind == "S" ? 2 : 4, start + 1000.0 * slot + 30.0);
            words_sent = words_sent + 1;
          end
        end
        $fclose(file);
      end
    end
  endtask

  initial begin
    #(RESET_NS);
    board_reset_n = 1'b1;
    #(RESET_SETTLE_NS);
    armed = 1'b1;
    check_outputs;
    #(IDLE_NS);
    if ($value$plusargs("case=%s", case_dir)) begin
      file = $fopen($sformatf("%0s/config.txt", case_dir), "r");
      if (file == 0) begin
        errors = errors + 1;
        $display("ERROR config.txt of %0s is missing", case_dir);
      end else begin
        while ($fgets(line, file) > 0) begin
          fields = $sscanf(line, "W %h %h", address, value);
          if (fields == 2 && address[15:6] == 10'h00C)
            bus_write(address, value[31:0]);
        end
        $fclose(file);
      end
      // The seed link's eye search takes tens of microseconds, and seeds sent before it
      // ends are lost.
      tries = 0;
      read_value = 32'h0;
      while (read_value[6] !== 1'b1 && tries < 200) begin
        #1000;
        bus_transfer(1'b0, 16'h0003, 32'h0);
        tries = tries + 1;
      end
      if (read_value[6] !== 1'b1) begin
        errors = errors + 1;
        $display("ERROR the seed link is not up after %0d us", tries);
      end
      bus_write(16'h0002, 32'h3);
      start = 1000.0 * ($rtoi($realtime / 1000.0) + 1);
      words_sent = 0;
      for (link = 0; link < 4; link = link + 1)
        load_link(link);
      load_seeds;
      $display("NOTE  %0d link words and seed records from %0s, slots from %0.1f ns", words_sent,
               case_dir, start);
      #(start + 1000.0 * (TRAFFIC_SLOTS + 2) - $realtime);

      // The traffic must have reached the stores, the lanes and the SRAM.
      bus_transfer(1'b0, 16'h0010, 32'h0);
      events = read_value;
      regions = 0;
      for (link = 0; link < 4; link = link + 1) begin
        bus_transfer(1'b0, 16'h0308 + 16 * link, 32'h0);
        regions = regions + read_value;
      end
      bus_transfer(1'b0, 16'h0602, 32'h0);
      $display("NOTE  %0d events filed, %0d regions sent, spy write pointer %0d, %0d SRAM accesses",
               events, regions, read_value, sram_accesses);
      if (events == 0 || regions == 0 || read_value == 0 || sram_accesses == 0) begin
        errors = errors + 1;
        $display("ERROR the traffic did not reach the stores, lanes and SRAM");
      end
    end
    $display("NOTE  %0d output changes checked, led %b", changes, led);
    if (errors == 0)
      $display("IDLE PASS");
    else
      $display("IDLE FAIL %0d errors", errors);
    $finish;
  end

endmodule
