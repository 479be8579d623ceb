// Trailer probe: times the last trailer of each event through the units to its first region header.
`timescale 1ns / 1ps

// TAPS
// Below tb_top.dut, at unit ports:
//   u_core.link_word, link_valid, link_ready                 converter input
//   u_core.u_router.in_word, in_valid, in_ready              converter output, router input
//   u_core.u_router.out_word, out_valid, out_ready           router output, layer store input
//   u_core.u_router.layer_filed, layer_filed_event           filed pulse of each layer store
//   u_core.u_router.col_live, col_event, col_layer_ready     event table
//   u_core.lane_entry, lane_valid, lane_ready                lane port, lane transmitter input
// Named signals inside the units:
//   u_core.u_router.head_pop, head_flags, head_event         trailer pop from the input buffer
//   u_core.u_router.load_marker, mark_event                  marker load into the output buffer
//   u_core.g_store[*].u_store.pop, head                      layer FIFO head taken by filing
//   g_link[*].u_rx.u_fifo.u_cross.wr_valid, wr_ready         crossing FIFO write (+drain_probe)
//   u_core.u_router.link_present, link_live, has_word, quiet router drain count (+drain_probe)
// From the testbench: the trailer's last bit and the first region header of each event at the
// pins (tb_pkg event_trailer_end, event_first_header), seed_end, and each lane receiver's
// trailer_to_header_min.
module tb_trailer_probe
  import jroi_pkg::*;
  import tb_pkg::*;
#(
  parameter real SLOT_NS = 1000.0,
  parameter real DRAIN_NS = 5000.0
);

  localparam real CORE_NS = 12.5;

  bit enabled = 1'b0;   // +trailer_probe

  // TAPPED SIGNALS
  wire clk = tb_top.dut.u_core.clk;

  link_word_t   link_word  [NUM_LINKS];
  logic         link_take  [NUM_LINKS];
  global_word_t conv_word  [NUM_LINKS];
  logic         conv_take  [NUM_LINKS];
  logic         trailer_pop [NUM_LINKS];
  logic [EVENT_BITS-1:0] pop_event [NUM_LINKS];

  layer_word_t  router_word [NUM_LAYERS];
  logic         router_take [NUM_LAYERS];
  logic         marker_load [NUM_LAYERS];
  logic [EVENT_BITS-1:0] marker_event [NUM_LAYERS];
  layer_word_t  fifo_head [NUM_LAYERS];
  logic         fifo_pop  [NUM_LAYERS];
  logic         layer_filed [NUM_LAYERS];
  logic [EVENT_BITS-1:0] filed_event [NUM_LAYERS];

  logic [NUM_COLUMNS-1:0] col_live;
  logic [EVENT_BITS-1:0]  col_event [NUM_COLUMNS];
  logic [NUM_LAYERS-1:0]  col_ready [NUM_COLUMNS];

  lane_entry_t  lane_entry [NUM_LANES];
  logic         lane_take  [NUM_LANES];

  for (genvar k = 0; k < NUM_LINKS; k++) begin : g_link
    assign link_word[k]   = tb_top.dut.u_core.link_word[k];
    assign link_take[k]   = tb_top.dut.u_core.link_valid[k] && tb_top.dut.u_core.link_ready[k];
    assign conv_word[k]   = tb_top.dut.u_core.u_router.in_word[k];
    assign conv_take[k]   = tb_top.dut.u_core.u_router.in_valid[k] && tb_top.dut.u_core.u_router.in_ready[k];
    assign trailer_pop[k] = tb_top.dut.u_core.u_router.head_pop[k] &&
                            tb_top.dut.u_core.u_router.head_flags[k].trailer;
    assign pop_event[k]   = tb_top.dut.u_core.u_router.head_event[k];
  end

  for (genvar l = 0; l < NUM_LAYERS; l++) begin : g_layer
    assign router_word[l]  = tb_top.dut.u_core.u_router.out_word[l];
    assign router_take[l]  = tb_top.dut.u_core.u_router.out_valid[l] && tb_top.dut.u_core.u_router.out_ready[l];
    assign marker_load[l]  = tb_top.dut.u_core.u_router.load_marker[l];
    assign marker_event[l] = tb_top.dut.u_core.u_router.mark_event[l];
    assign fifo_head[l]    = tb_top.dut.u_core.g_store[l].u_store.head;
    assign fifo_pop[l]     = tb_top.dut.u_core.g_store[l].u_store.pop;
    assign layer_filed[l]  = tb_top.dut.u_core.u_router.layer_filed[l];
    assign filed_event[l]  = tb_top.dut.u_core.u_router.layer_filed_event[l];
  end

  for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_column
    assign col_live[c]  = tb_top.dut.u_core.u_router.col_live[c];
    assign col_event[c] = tb_top.dut.u_core.u_router.col_event[c];
    assign col_ready[c] = tb_top.dut.u_core.u_router.col_layer_ready[c];
  end

  for (genvar n = 0; n < NUM_LANES; n++) begin : g_lane
    assign lane_entry[n] = tb_top.dut.u_core.lane_entry[n];
    assign lane_take[n]  = tb_top.dut.u_core.lane_valid[n] && tb_top.dut.u_core.lane_ready[n];
  end

  // TIMES
  // Keys: event for an event, event * 4 + link for a link, event * 8 + layer for a layer.
  int      link_event [NUM_LINKS] = '{-1, -1, -1, -1};
  realtime at_converter [int];
  realtime from_converter [int];
  realtime last_pop [int];
  int      last_pop_link [int];
  realtime at_marker_load [int];
  realtime at_store [int];
  realtime at_fifo_pop [int];
  realtime at_filed [int];
  realtime at_complete [int];
  int      complete_layer [int];
  int      complete_mask [int];    // layers whose ready bit rose in the completing cycle
  realtime header_lo [NUM_LANES];
  realtime at_lane_port [int];
  int      lane_port_seed [int];
  int      lane_port_lane [int];
  logic [NUM_LAYERS-1:0] ready_seen [NUM_COLUMNS];
  logic [EVENT_BITS-1:0] ready_event [NUM_COLUMNS];

  // Every tap is read at the clock edge that takes its word, before the edge's updates.
  always @(posedge clk) begin
    realtime now;
    now = $realtime;
    if (enabled) begin
      // Converter and router input
      for (int k = 0; k < NUM_LINKS; k++) begin
        if (link_take[k] && link_word[k].kind == LK_HEADER)
          link_event[k] = int'(link_word[k].word[11:0]);
        if (link_take[k] && link_word[k].kind == LK_TRAILER && link_event[k] >= 0)
          at_converter[link_event[k] * 4 + k] = now;
        if (conv_take[k] && conv_word[k].kind == LK_TRAILER)
          from_converter[int'(conv_word[k].event_number) * 4 + k] = now;
        if (trailer_pop[k] === 1'b1) begin
          last_pop[int'(pop_event[k])] = now;
          last_pop_link[int'(pop_event[k])] = k;
        end
      end

      // Markers through the layer stores
      for (int l = 0; l < NUM_LAYERS; l++) begin
        if (marker_load[l] === 1'b1)
          at_marker_load[int'(marker_event[l]) * 8 + l] = now;
        if (router_take[l] && router_word[l].marker)
          at_store[int'(router_word[l].event_number) * 8 + l] = now;
        if (fifo_pop[l] === 1'b1 && fifo_head[l].marker)
          at_fifo_pop[int'(fifo_head[l].event_number) * 8 + l] = now;
        if (layer_filed[l] === 1'b1)
          at_filed[int'(filed_event[l]) * 8 + l] = now;
      end

      // Event table: the layer that completes a column is the one followed
      for (int c = 0; c < NUM_COLUMNS; c++) begin
        if (col_live[c] !== 1'b1 || col_event[c] !== ready_event[c])
          ready_seen[c] = '0;
        ready_event[c] = col_event[c];
        if (col_live[c] === 1'b1 && &col_ready[c] && ready_seen[c] != '1) begin
          at_complete[int'(col_event[c])] = now;
          complete_mask[int'(col_event[c])] = int'(NUM_LAYERS'(~ready_seen[c]));
          for (int l = 0; l < NUM_LAYERS; l++)
            if (!ready_seen[c][l])
              complete_layer[int'(col_event[c])] = l;
        end
        if (col_live[c] === 1'b1)
          ready_seen[c] = col_ready[c];
      end

      // Lane port: the high header entry names the event
      for (int n = 0; n < NUM_LANES; n++)
        if (lane_take[n]) begin
          int number;
          if (lane_entry[n].kind == LQ_HEADER_LO)
            header_lo[n] = now;
          number = int'(lane_entry[n].data[28:17]);
          if (lane_entry[n].kind == LQ_HEADER_HI &&
              (!at_lane_port.exists(number) || header_lo[n] < at_lane_port[number])) begin
            at_lane_port[number] = header_lo[n];
            lane_port_seed[number] = int'(lane_entry[n].data[16:15]);
            lane_port_lane[number] = n;
          end
        end
    end
  end

  // LINK DRAIN
  // With +drain_probe, every word is timed from its write into the link's crossing FIFO to
  // the converter input, and every header and trailer on through the converter to the router
  // input. For a link that has gone down, the router's quiet count is sampled whenever a
  // word of the link still arrives, against the DRAIN_CYCLES that it waits.
  bit drain_enabled = 1'b0;   // +drain_probe
  realtime written [NUM_LINKS][$];
  realtime converter_entry [NUM_LINKS][$];
  real     crossing_least [NUM_LINKS], crossing_most [NUM_LINKS];
  real     converter_least [NUM_LINKS], converter_most [NUM_LINKS];
  int      crossing_words [NUM_LINKS], converter_words [NUM_LINKS];
  int      quiet_most [NUM_LINKS], downs [NUM_LINKS];
  real     last_after_down [NUM_LINKS];
  realtime down_at [NUM_LINKS];
  bit      was_present [NUM_LINKS];
  logic    crossing_reset [NUM_LINKS];

  initial
    for (int k = 0; k < NUM_LINKS; k++) begin
      crossing_least[k] = 1.0e9;
      crossing_most[k] = 0.0;
      converter_least[k] = 1.0e9;
      converter_most[k] = 0.0;
      quiet_most[k] = -1;
      last_after_down[k] = -1.0;
    end

  for (genvar k = 0; k < NUM_LINKS; k++) begin : g_drain
    assign crossing_reset[k] = tb_top.dut.g_link[k].u_rx.u_fifo.rd_in_reset;

    always @(posedge tb_top.dut.g_link[k].u_rx.u_fifo.wr_clk)
      if (drain_enabled && tb_top.dut.g_link[k].u_rx.u_fifo.u_cross.wr_valid === 1'b1 &&
          tb_top.dut.g_link[k].u_rx.u_fifo.u_cross.wr_ready === 1'b1)
        written[k].push_back($realtime);
  end

  always @(posedge clk) begin
    realtime now;
    real cycles;
    now = $realtime;
    if (drain_enabled)
      for (int k = 0; k < NUM_LINKS; k++) begin
        // A unit reset of the link FIFO drops what it holds
        if (crossing_reset[k] === 1'b1)
          written[k].delete();

        if (link_take[k] === 1'b1 && written[k].size() > 0) begin
          cycles = (now - written[k].pop_front()) / CORE_NS;
          crossing_words[k]++;
          if (cycles < crossing_least[k]) crossing_least[k] = cycles;
          if (cycles > crossing_most[k]) crossing_most[k] = cycles;
        end

        // Hits can be dropped in the converter, so only headers and trailers are matched
        if (link_take[k] === 1'b1 && link_word[k].kind != LK_HIT)
          converter_entry[k].push_back(now);
        if (conv_take[k] === 1'b1 && conv_word[k].kind != LK_HIT && converter_entry[k].size() > 0) begin
          cycles = (now - converter_entry[k].pop_front()) / CORE_NS;
          converter_words[k]++;
          if (cycles < converter_least[k]) converter_least[k] = cycles;
          if (cycles > converter_most[k]) converter_most[k] = cycles;
        end

        if (tb_top.dut.u_core.u_router.link_present[k] === 1'b0 &&
            tb_top.dut.u_core.u_router.link_live[k] === 1'b1 &&
            tb_top.dut.u_core.u_router.has_word[k] === 1'b1) begin
          if (int'(tb_top.dut.u_core.u_router.quiet[k]) > quiet_most[k])
            quiet_most[k] = int'(tb_top.dut.u_core.u_router.quiet[k]);
          if ((now - down_at[k]) / CORE_NS > last_after_down[k])
            last_after_down[k] = (now - down_at[k]) / CORE_NS;
        end
        if (was_present[k] && tb_top.dut.u_core.u_router.link_present[k] === 1'b0) begin
          down_at[k] = now;
          downs[k]++;
        end
        was_present[k] = tb_top.dut.u_core.u_router.link_present[k] === 1'b1;
      end
  end

  final
    if (drain_enabled)
      for (int k = 0; k < NUM_LINKS; k++)
        if (crossing_words[k] == 0 || converter_words[k] == 0)
          $display("REPORT link drain %0d: no word timed", k);
        else
          $display("REPORT link drain %0d: crossing write to converter input %0.2f to %0.2f core cycles over %0d words, converter %0.2f to %0.2f over %0d headers and trailers, %0d times down, %0s",
                   k, crossing_least[k], crossing_most[k], crossing_words[k], converter_least[k],
                   converter_most[k], converter_words[k], downs[k],
                   quiet_most[k] < 0 ? "no word after down"
                   : $sformatf("last word %0.1f cycles after down, quiet count at most %0d before it",
                               last_after_down[k], quiet_most[k]));

  // REPORT
  localparam int STEPS = 10;
  localparam string STEP_NAME [STEPS] = '{
    "Link receiver and link FIFO, pins to the converter input",
    "Local-to-global converter",
    "Hit router, input buffer to the trailer's pop",
    "Hit router, trailer pop to the marker load",
    "Router output buffer",
    "Layer FIFO",
    "Filing pipeline and cascade to the filed pulse",
    "Hit router, filed pulse to the event table's ready",
    "Seed pool, engine and engine output to the lane port",
    "Lane transmitter and its crossing to the header at the pins"
  };
  localparam string TAP_NAME [STEPS + 1] = '{
    "trailer at the pins", "trailer at the converter input", "trailer at the router input",
    "trailer pop", "marker load", "marker at the layer store", "marker at the layer FIFO head",
    "filed pulse", "event complete in the event table", "header at the lane port",
    "header at the pins"
  };

  function automatic void report();
    int least;
    real least_ns;
    real lanes_ns;
    int link;
    int layer;
    int key;
    realtime at [STEPS + 1];
    bit seen [STEPS + 1];
    bit complete;
    real spread [$];
    real spread_sum;
    int count;

    // The least event as the lane receivers count it: a region whose seed ended before the
    // event's last trailer, timed from that trailer to the event's first header.
    least = -1;
    least_ns = 1.0e9;
    foreach (event_trailer_end[number]) begin
      if (!event_first_header.exists(number) || !at_lane_port.exists(number))
        continue;
      key = (number << 2) | lane_port_seed[number];
      if (!seed_end.exists(key) || seed_end[key] >= event_trailer_end[number])
        continue;
      spread.push_back(event_first_header[number] - event_trailer_end[number]);
      if (event_first_header[number] - event_trailer_end[number] < least_ns) begin
        least_ns = event_first_header[number] - event_trailer_end[number];
        least = number;
      end
    end
    if (least < 0) begin
      tb_error("trailer probe: no region of an event whose seed came before its last trailer");
      return;
    end

    // Spread over the same events
    spread.sort();
    count = spread.size();
    spread_sum = 0.0;
    foreach (spread[i])
      spread_sum += spread[i];
    $display("REPORT trailer to header spread: %0d events, least %0.1f ns, median %0.1f ns, mean %0.1f ns, 90 %% %0.1f ns, most %0.1f ns",
             count, spread[0], spread[(count - 1) / 2], spread_sum / count, spread[(count - 1) * 9 / 10],
             spread[count - 1]);

    lanes_ns = tb_top.lane[0].rx.trailer_to_header_min;
    if (tb_top.lane[1].rx.trailer_to_header_min < lanes_ns) lanes_ns = tb_top.lane[1].rx.trailer_to_header_min;
    if (tb_top.lane[2].rx.trailer_to_header_min < lanes_ns) lanes_ns = tb_top.lane[2].rx.trailer_to_header_min;
    if (tb_top.lane[3].rx.trailer_to_header_min < lanes_ns) lanes_ns = tb_top.lane[3].rx.trailer_to_header_min;
    if (lanes_ns < least_ns - 0.01 || lanes_ns > least_ns + 0.01)
      tb_error($sformatf("trailer probe: least trailer to header %0.1f ns, the lane receivers saw %0.1f ns",
                         least_ns, lanes_ns));

    // Tap times along the path of the last trailer and the layer that completed the event
    link = last_pop_link.exists(least) ? last_pop_link[least] : -1;
    layer = complete_layer.exists(least) ? complete_layer[least] : -1;
    seen[0] = 1'b1;
    at[0] = event_trailer_end[least];
    seen[1] = link >= 0 && at_converter.exists(least * 4 + link);
    at[1] = seen[1] ? at_converter[least * 4 + link] : 0.0;
    seen[2] = link >= 0 && from_converter.exists(least * 4 + link);
    at[2] = seen[2] ? from_converter[least * 4 + link] : 0.0;
    seen[3] = last_pop.exists(least);
    at[3] = seen[3] ? last_pop[least] : 0.0;
    seen[4] = layer >= 0 && at_marker_load.exists(least * 8 + layer);
    at[4] = seen[4] ? at_marker_load[least * 8 + layer] : 0.0;
    seen[5] = layer >= 0 && at_store.exists(least * 8 + layer);
    at[5] = seen[5] ? at_store[least * 8 + layer] : 0.0;
    seen[6] = layer >= 0 && at_fifo_pop.exists(least * 8 + layer);
    at[6] = seen[6] ? at_fifo_pop[least * 8 + layer] : 0.0;
    seen[7] = layer >= 0 && at_filed.exists(least * 8 + layer);
    at[7] = seen[7] ? at_filed[least * 8 + layer] : 0.0;
    seen[8] = at_complete.exists(least);
    at[8] = seen[8] ? at_complete[least] : 0.0;
    seen[9] = 1'b1;
    at[9] = at_lane_port[least];
    seen[10] = 1'b1;
    at[10] = event_first_header[least];

    $display("REPORT trailer event: event %03h, last trailer from link %0d, followed in layer %0d of the layers %02h ready in the completing cycle, first header on lane %0d for seed %0d",
             least, link, layer, complete_mask.exists(least) ? complete_mask[least] : 0,
             lane_port_lane[least], lane_port_seed[least]);
    complete = 1'b1;
    for (int i = 0; i <= STEPS; i++)
      if (!seen[i]) begin
        tb_error($sformatf("trailer probe: event %03h, the %s was never seen", least, TAP_NAME[i]));
        complete = 1'b0;
      end
    if (!complete)
      return;
    for (int i = 0; i < STEPS; i++) begin
      if (at[i + 1] < at[i])
        tb_error($sformatf("trailer probe: event %03h, the %s came %0.1f ns before the %s", least,
                           TAP_NAME[i + 1], at[i] - at[i + 1], TAP_NAME[i]));
      $display("REPORT trailer step %s: %0.1f core cycles", STEP_NAME[i], (at[i + 1] - at[i]) / CORE_NS);
    end
    $display("REPORT trailer to header: %0.1f ns, %0.1f core cycles", least_ns, least_ns / CORE_NS);
  endfunction

  // The report is made when the last slot has drained, before the testbench reads its
  // counters and gives its verdict.
  initial begin
    drain_enabled = $test$plusargs("drain_probe");
    enabled = $test$plusargs("trailer_probe");
    if (enabled) begin
      wait (tb_top.stimulus_start >= 0.0);
      #(tb_top.stimulus_start + SLOT_NS * real'(tb_top.slots) + DRAIN_NS - $realtime);
      report();
    end
  end

endmodule
