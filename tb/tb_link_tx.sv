// Source-synchronous link transmitter with a drifting forwarded clock, for hit and seed links.
`timescale 1ns / 1ps

module tb_link_tx #(
  parameter int  PAIRS = 3,
  parameter int  SYMBOL_BITS = 12,
  parameter logic [63:0] IDLE_VALUE = 64'hFF0B53,
  parameter int  IDLE_SYMBOLS = 2,
  parameter real PPM = 0.0,           // static frequency offset
  parameter real WANDER_PPM = 0.0,    // peak of the slow triangular wander
  parameter real WANDER_NS = 50000.0, // wander period
  parameter real START_NS = 0.0,      // time of the first bit
  parameter int  LEAD_BITS = 0,       // bits sent before the first symbol, to move the boundary
  parameter real DATA_OFFSET_NS = 0.0 // data against the forwarded clock, later if positive
) (
  output logic             clk,
  output logic [PAIRS-1:0] data
);

  localparam int PAIR_BITS = SYMBOL_BITS / PAIRS;
  localparam real NOMINAL_BIT_NS = 2.5;

  // RECORD QUEUE
  // Each record is sent whole, as soon as the link is free and its start time has passed.
  logic [63:0] record_value [$];
  int          record_symbols [$];
  realtime     record_start [$];

  bit          clock_running = 1'b1;
  int          corrupt_records = 0;
  int          slip_bits = 0;
  longint      records_sent = 0;
  logic [63:0] last_value;
  int          last_symbols;
  realtime     last_end;
  event        record_sent;

  realtime     next_bit_time;
  logic             launch_clk;
  logic [PAIRS-1:0] launch_data;

  // OUTPUT SKEW
  // A positive offset delays the data and a negative one the clock, so the edge moves off
  // the centre of the bit by the offset in either direction.
  if (DATA_OFFSET_NS > 0.0) begin : g_late_data
    assign clk = launch_clk;
    always @(launch_data) data <= #(DATA_OFFSET_NS) launch_data;
  end else if (DATA_OFFSET_NS < 0.0) begin : g_late_clock
    assign data = launch_data;
    always @(launch_clk) clk <= #(-DATA_OFFSET_NS) launch_clk;
  end else begin : g_centred
    assign clk = launch_clk;
    assign data = launch_data;
  end

  function automatic real wander(input realtime now);
    real phase;
    phase = now / WANDER_NS;
    phase = phase - $floor(phase);
    return (phase < 0.5) ? 4.0 * phase - 1.0 : 3.0 - 4.0 * phase;
  endfunction

  function automatic real bit_period(input realtime now);
    return NOMINAL_BIT_NS / (1.0 + 1.0e-6 * (PPM + WANDER_PPM * wander(now)));
  endfunction

  function automatic void push(input logic [63:0] value, input int symbols,
                               input realtime start);
    record_value.push_back(value);
    record_symbols.push_back(symbols);
    record_start.push_back(start);
  endfunction

  function automatic int pending();
    return record_value.size();
  endfunction

  // ONE BIT ON EVERY PAIR
  // Data changes at next_bit_time and the clock edge falls in the middle of the bit, so a
  // stopped clock still lets time and data run on.
  task automatic send_bit(input logic [PAIRS-1:0] bits);
    real half;
    half = bit_period(next_bit_time);
    launch_data = bits;
    #(next_bit_time + half / 2.0 - $realtime);
    launch_clk = clock_running ? ~launch_clk : 1'b0;
    next_bit_time = next_bit_time + half;
    #(next_bit_time - $realtime);
  endtask

  task automatic send_record(input logic [63:0] value, input int symbols);
    logic [SYMBOL_BITS-1:0] symbol;
    logic [PAIRS-1:0] bits;
    for (int s = symbols - 1; s >= 0; s--) begin
      symbol = value[s * SYMBOL_BITS +: SYMBOL_BITS];
      for (int i = 0; i < PAIR_BITS; i++) begin
        for (int p = 0; p < PAIRS; p++)
          bits[p] = symbol[SYMBOL_BITS - 1 - p * PAIR_BITS - i];
        send_bit(bits);
      end
    end
  endtask

  // TRANSMIT LOOP
  initial begin
    logic [63:0] value;
    int symbols;
    bit is_record;

    launch_clk = 1'b0;
    launch_data = '0;
    next_bit_time = START_NS;
    #(START_NS);
    for (int i = 0; i < LEAD_BITS; i++)
      send_bit('0);

    forever begin
      is_record = 1'b0;
      if (record_value.size() != 0 && record_start[0] <= $realtime) begin
        value = record_value.pop_front();
        symbols = record_symbols.pop_front();
        void'(record_start.pop_front());
        is_record = 1'b1;
      end else begin
        value = IDLE_VALUE;
        symbols = IDLE_SYMBOLS;
      end

      // Corruption inverts every bit of whole records, idles included.
      if (corrupt_records > 0) begin
        value = ~value;
        corrupt_records--;
      end

      while (slip_bits > 0) begin
        send_bit('0);
        slip_bits--;
      end

      send_record(value, symbols);

      if (is_record) begin
        records_sent++;
        last_value = value;
        last_symbols = symbols;
        last_end = $realtime;
        -> record_sent;
      end
    end
  end

endmodule
