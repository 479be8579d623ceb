// Random multicast testbench for the late-region close, with behavioural engines and lanes.
`timescale 1ns / 1ps

module tb_multicast_close
  import jroi_pkg::*;
#(
  parameter int SEED = 1,
  parameter int REGIONS = 600,
  parameter int RESETS = 1           // lane resets in mid-traffic
);

  // CLOCKS
  logic clk = 1'b0;
  logic clk_lane = 1'b0;
  logic rst = 1'b1;
  longint cycle = 0;
  int lane_time = 0;

  always #6.25 clk = !clk;
  always #5.0 clk_lane = !clk_lane;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge clk_lane) lane_time <= lane_time + 1;

  // DUT
  lane_entry_t in_entry  [NUM_ENGINES];
  logic        in_valid  [NUM_ENGINES];
  logic        in_bank   [NUM_ENGINES];
  logic [NUM_LANES-1:0] in_mask [NUM_ENGINES];
  logic        in_accept [NUM_ENGINES];
  logic        order_push = 1'b0, order_engine = 1'b0, order_bank = 1'b0;
  logic [NUM_LANES-1:0] order_mask = '0;
  int          order_region = 0;
  logic        order_room;
  lane_entry_t lane_entry [NUM_LANES];
  logic        lane_valid [NUM_LANES];
  logic        lane_ready [NUM_LANES];
  logic        lane_reset [NUM_LANES];
  logic [TIME_BITS-1:0] lane_time_gray;

  always @(posedge clk_lane)
    lane_time_gray <= TIME_BITS'(lane_time + 1) ^ (TIME_BITS'(lane_time + 1) >> 1);

  multicast dut (
    .clk, .rst,
    .in_entry, .in_valid, .in_bank, .in_mask, .in_accept,
    .order_push, .order_engine, .order_bank, .order_mask, .order_room,
    .lane_entry, .lane_valid, .lane_ready,
    .lane_reset, .lane_time_gray
  );

  // REGIONS
  int region_engine [REGIONS];
  int region_bank   [REGIONS];
  int region_mask   [REGIONS];
  int region_count  [REGIONS];
  int region_flags  [REGIONS];
  int region_deadline [REGIONS];
  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // ENGINES
  // Each engine loads its regions into alternate banks and sends them as the real one does,
  // header first, then the records, then the end entry with the record count.
  int dispatched = 0;
  int bank_region [NUM_ENGINES][2];
  int bank_step   [NUM_ENGINES][2];   // 0 low header, 1 high header, 2.. records, then end
  int next_bank   [NUM_ENGINES];
  int record_gap  = 0;

  function automatic lane_entry_t entry_of(int region, int step);
    lane_entry_t entry;
    if (step == 0)
      entry = '{kind: LQ_HEADER_LO, data: 48'(region)};
    else if (step == 1)
      entry = '{kind: LQ_HEADER_HI, data: {16'(region_deadline[region]), 1'b0,
                                           2'(region_flags[region]), 29'(region)}};
    else if (step < region_count[region] + 2)
      entry = '{kind: LQ_SHORT, data: {16'h0, 16'(region), 16'(step - 2)}};
    else
      entry = '{kind: LQ_END, data: {32'h0, 8'(region_count[region]), 6'h0,
                                     2'(region_flags[region])}};
    return entry;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        in_valid[e] <= 1'b0;
        bank_region[e] = '{-1, -1};
        next_bank[e] = 0;
      end
    end else begin
      // Dispatch in order, when the region's bank is free
      order_push <= 1'b0;
      if (dispatched < REGIONS && order_room) begin
        automatic int e = region_engine[dispatched];
        if (bank_region[e][next_bank[e]] < 0) begin
          region_bank[dispatched] = next_bank[e];
          bank_region[e][next_bank[e]] = dispatched;
          bank_step[e][next_bank[e]] = 0;
          region_deadline[dispatched] = (lane_time + $urandom_range(40, 400)) & 16'hFFFF;
          order_push <= 1'b1;
          order_engine <= 1'(e);
          order_bank <= 1'(next_bank[e]);
          order_mask <= 4'(region_mask[dispatched]);
          order_region <= dispatched;
          next_bank[e] = 1 - next_bank[e];
          dispatched++;
        end
      end

      // Send stage, held until accepted
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (in_valid[e] && in_accept[e]) begin
          automatic int b = in_bank[e];
          automatic int r = bank_region[e][b];
          if (bank_step[e][b] == region_count[r] + 2)
            bank_region[e][b] = -1;
          else
            bank_step[e][b]++;
        end
        if (!(in_valid[e] && !in_accept[e])) begin
          automatic int pick = -1;
          automatic int first = $urandom_range(0, 1);
          for (int k = 0; k < 2; k++)
            if (pick < 0 && bank_region[e][first ^ k] >= 0)
              pick = first ^ k;
          if (pick >= 0 && $urandom_range(0, 99) >= record_gap) begin
            in_valid[e] <= 1'b1;
            in_bank[e] <= 1'(pick);
            in_mask[e] <= 4'(region_mask[bank_region[e][pick]]);
            in_entry[e] <= entry_of(bank_region[e][pick], bank_step[e][pick]);
          end else begin
            in_valid[e] <= 1'b0;
          end
        end
      end
    end
  end

  // LANES
  // Each lane checks its stream against the regions of its mask in dispatch order. A
  // closed region must be late or cut, and its count must follow in a count entry.
  int lane_order [NUM_LANES][$];
  int lane_phase [NUM_LANES];          // 0 low header, 1 high header, 2 records
  int lane_records [NUM_LANES];
  int lane_done [NUM_LANES];
  int counts_due [NUM_LANES][$];
  bit reset_seen [NUM_LANES];
  int reset_left [NUM_LANES];
  int stall_left [NUM_LANES];
  int closed = 0, counted = 0, cut_closed = 0, ends = 0, records_seen = 0;
  int ready_percent = 60;

  always @(posedge clk) if (order_push)
    for (int l = 0; l < NUM_LANES; l++)
      if (order_mask[l]) lane_order[l].push_back(order_region);

  always @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < NUM_LANES; l++) begin
        lane_ready[l] <= 1'b0;
        lane_reset[l] <= 1'b0;
        lane_phase[l] = 0;
        reset_left[l] = 0;
        stall_left[l] = 0;
      end
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        if (lane_valid[l] && lane_ready[l]) begin
          automatic lane_entry_t entry = lane_entry[l];
          automatic int region = lane_done[l] < lane_order[l].size() ? lane_order[l][lane_done[l]] : -1;

          if (entry.kind == LQ_COUNT) begin
            automatic int found = -1;
            foreach (counts_due[l][i])
              if (found < 0 && counts_due[l][i] == int'(entry.data[15:8])) found = i;
            if (found < 0)
              fail($sformatf("lane %0d: count %0d with no closed region waiting for it", l, entry.data[15:8]));
            else
              counts_due[l].delete(found);
            counted++;
          end else if (region < 0) begin
            fail($sformatf("lane %0d: entry kind %0d with no region due", l, entry.kind));
          end else if (entry.kind == LQ_HEADER_LO) begin
            if (lane_phase[l] != 0 || entry.data != 48'(region))
              fail($sformatf("lane %0d: low header %0d, region %0d due in phase %0d", l, entry.data, region, lane_phase[l]));
            lane_phase[l] = 1;
            lane_records[l] = 0;
            reset_seen[l] = 1'b0;
          end else if (entry.kind == LQ_HEADER_HI) begin
            if (lane_phase[l] != 1 || entry.data[28:0] != 29'(region))
              fail($sformatf("lane %0d: high header of %0d, region %0d due in phase %0d", l, entry.data[28:0], region, lane_phase[l]));
            lane_phase[l] = 2;
          end else if (entry.kind == LQ_SHORT) begin
            records_seen++;
            if (lane_phase[l] != 2 || entry.data[31:16] != 16'(region) || entry.data[15:0] != 16'(lane_records[l]))
              fail($sformatf("lane %0d: record %0d.%0d, region %0d record %0d due in phase %0d", l,
                             entry.data[31:16], entry.data[15:0], region, lane_records[l], lane_phase[l]));
            lane_records[l]++;
          end else if (entry.kind == LQ_END) begin
            if (lane_phase[l] != 2)
              fail($sformatf("lane %0d: end entry of region %0d in phase %0d", l, region, lane_phase[l]));
            if (entry.data[1:0] != 2'(region_flags[region]))
              fail($sformatf("lane %0d: region %0d end flags %0d, expected %0d", l, region, entry.data[1:0], region_flags[region]));
            if (entry.data[2]) begin
              automatic int early = (16'(region_deadline[region]) - 16'(lane_time)) & 16'hFFFF;
              if (!reset_seen[l] && early > 15 && early < 32768)
                fail($sformatf("lane %0d: region %0d closed %0d lane cycles before its deadline", l, region, early));
              if (lane_records[l] >= region_count[region])
                fail($sformatf("lane %0d: region %0d closed after all %0d records", l, region, lane_records[l]));
              counts_due[l].push_back(region_count[region]);
              closed++;
              if (reset_seen[l]) cut_closed++;
            end else begin
              ends++;
              if (entry.data[15:8] != 8'(region_count[region]))
                fail($sformatf("lane %0d: region %0d end count %0d, expected %0d", l, region, entry.data[15:8], region_count[region]));
            end
            lane_phase[l] = 0;
            lane_done[l]++;
          end else begin
            fail($sformatf("lane %0d: entry kind %0d", l, entry.kind));
          end
        end

        // Ready, with stalls and lane resets
        if (reset_left[l] > 0) begin
          reset_left[l]--;
          reset_seen[l] = 1'b1;
        end else if (RESETS != 0 && $urandom_range(0, 2999) == 0) begin
          reset_left[l] = $urandom_range(4, 200);
        end
        if (stall_left[l] > 0)
          stall_left[l]--;
        else if ($urandom_range(0, 399) == 0)
          stall_left[l] = $urandom_range(20, 600);
        lane_reset[l] <= reset_left[l] > 0;
        lane_ready[l] <= reset_left[l] == 0 && stall_left[l] == 0 && $urandom_range(0, 99) < ready_percent;
      end
    end
  end


  // CORNERS REACHED
  // Counted in every half, to show that the random traffic reaches the cases of the close.
  // The last one is reached only on some seeds, so it is reported and not required.
  localparam int CORNERS = 9;
  localparam int REQUIRED = 8;
  int corner [CORNERS];
  string corner_name [CORNERS] = '{"close with a fill", "close with a direct write",
                                   "close with the end entry filled", "jump with an end entry written",
                                   "jump onto the write pointer", "close with the other half reading",
                                   "end entry dropped from the stage", "count held over a lane reset",
                                   "room down at 14 end entries"};

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_cover_engine
    for (genvar l = 0; l < NUM_LANES; l++) begin : g_cover_lane
      for (genvar h = 0; h < 2; h++) begin : g_cover_half
        always @(posedge clk) if (!rst) begin
          if (dut.g_engine[e].g_lane[l].u_buffer.close[h]) begin
            if (dut.g_engine[e].g_lane[l].u_buffer.g_half[h].fill) corner[0]++;
            if (dut.g_engine[e].g_lane[l].u_buffer.direct[h]) corner[1]++;
            if (dut.g_engine[e].g_lane[l].u_buffer.g_half[h].fill &&
                dut.g_engine[e].g_lane[l].u_buffer.stage_data.kind == LQ_END) corner[2]++;
            if (dut.g_engine[e].g_lane[l].u_buffer.g_half[1-h].fill ||
                (dut.g_engine[e].g_lane[l].u_buffer.fetch && dut.g_engine[e].g_lane[l].u_buffer.fetch_half != 1'(h)))
              corner[5]++;
          end
          if (dut.g_engine[e].g_lane[l].u_buffer.g_half[h].jump) begin
            if (dut.g_engine[e].g_lane[l].u_buffer.g_half[h].end_push) corner[3]++;
            if (dut.g_engine[e].g_lane[l].u_buffer.g_half[h].end_count == 0) corner[4]++;
          end
          if (dut.g_engine[e].g_lane[l].u_buffer.g_half[h].self_take &&
              dut.g_engine[e].g_lane[l].u_buffer.g_half[h].end_dropped) corner[6]++;
          if (dut.g_engine[e].g_lane[l].u_buffer.count_valid[h] && lane_reset[l]) corner[7]++;
          if (dut.g_engine[e].g_lane[l].u_buffer.g_half[h].end_count >= 14) corner[8]++;
        end
      end
    end
  end

  // STIMULUS
  initial begin
    automatic int seed = SEED;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int r = 0; r < REGIONS; r++) begin
      region_engine[r] = $urandom_range(0, 1);
      region_mask[r] = $urandom_range(1, 15);
      region_flags[r] = $urandom_range(0, 3);
      case ($urandom_range(0, 9))
        0: region_count[r] = 0;
        1: region_count[r] = $urandom_range(100, 190);
        default: region_count[r] = $urandom_range(1, 40);
      endcase
    end
    repeat (5) @(posedge clk);
    rst <= 1'b0;

    fork
      begin
        // Phases of lane speed and engine rate
        forever begin
          repeat (3000) @(posedge clk);
          ready_percent = $urandom_range(15, 100);
          record_gap = $urandom_range(0, 60);
        end
      end
      begin
        wait (dispatched == REGIONS);
        forever begin
          automatic bit all_done = 1'b1;
          @(posedge clk);
          for (int l = 0; l < NUM_LANES; l++)
            if (lane_done[l] != lane_order[l].size() || counts_due[l].size() != 0) all_done = 1'b0;
          if (all_done) break;
        end
      end
      begin
        repeat (REGIONS * 400 + 20000) @(posedge clk);
        for (int l = 0; l < NUM_LANES; l++)
          fail($sformatf("lane %0d: time-out with %0d of %0d regions, %0d counts due, phase %0d",
                         l, lane_done[l], lane_order[l].size(), counts_due[l].size(), lane_phase[l]));
      end
    join_any
    disable fork;

    $display("NOTE seed %0d: %0d regions, %0d engine end entries, %0d closed (%0d after a lane reset), %0d counts, %0d records",
             seed, REGIONS, ends, closed, cut_closed, counted, records_seen);
    for (int k = 0; k < CORNERS; k++) begin
      $display("NOTE %s: %0d", corner_name[k], corner[k]);
      if (corner[k] == 0 && k < REQUIRED) fail($sformatf("corner not reached: %s", corner_name[k]));
    end
    $display("%s close_%0d", errors == 0 ? "PASS" : "FAIL", seed);
    $finish;
  end

endmodule
