// Register bus master: executes the operations of one request in order.
module eth_bus_master #(
  parameter int WATCHDOG = 1024         // eth_clk cycles, above the bridges' own time-out
) (
  input  logic        clk,
  input  logic        rst,

  // REQUEST QUEUE
  input  logic        request_valid,
  input  logic        request_slot,
  input  eth_pkg::request_header_t request,
  output logic        request_take,
  output logic        slot_release,
  output logic        release_slot,

  // REQUEST RAM READ PORT, two cycles
  output logic        request_read,
  output logic [7:0]  request_address,
  input  logic [31:0] request_data,

  // RESULT RAM WRITE PORT
  output logic        result_write,
  output logic [8:0]  result_address,
  output logic [35:0] result_data,

  // REPLY
  output logic        reply_valid,
  output eth_pkg::request_header_t reply,
  output logic [8:0]  reply_burst_words,  // SRAM words after the operations, 0 to 256
  input  logic        reply_done,

  // HOST PORT REGISTERS
  output logic [3:0]  local_address,
  input  logic [31:0] local_rdata,      // one cycle after local_address

  // REGISTER BUS
  output logic        bus_req,
  output logic        bus_we,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic        bus_err,
  input  logic [31:0] bus_rdata,
  output logic        bus_error_event
);
  import eth_pkg::*;

  typedef enum logic [3:0] {
    IDLE, FETCH_HEAD, FETCH_DATA, TAKE_HEAD, TAKE_DATA, DECODE, BUS, LOCAL_WAIT, LOCAL_TAKE,
    BURST_NEXT, BURST_BUS, BURST_DONE, STORE_HEAD, STORE_DATA, FINISH, WAIT_REPLY
  } state_t;
  state_t state;

  logic        slot;
  logic [6:0]  op_index;
  logic [7:0]  op_code, status;
  logic [15:0] op_address;
  logic [31:0] op_data;
  logic [$clog2(WATCHDOG):0]   watchdog; // counts from 1, ends the transfer at the top bit
  logic        last_op;
  logic        burst_used;
  logic [1:0]  burst_step;               // address write, low part, high part
  logic [8:0]  burst_count, burst_received;
  logic        burst_last;               // burst_received one short of burst_count
  logic        burst_complete;
  logic [31:0] burst_low;
  logic        burst_refused;            // decoded in TAKE_DATA, a cycle ahead of DECODE
  logic        op_burst, op_unknown, op_local, op_bus, op_write; // the same

  // BUS ANSWER
  // The bridges that answer sit across the die, so their answer is registered on arrival
  // and the wide enables below see only local flip-flops. The master still holds bus_req
  // until it sees the answer, one cycle later than the bridges give it.
  logic        answer_ack, answer_err;
  logic [31:0] answer_rdata;

  always_ff @(posedge clk) begin
    answer_ack   <= bus_ack && !rst;
    answer_err   <= bus_err && !rst;
    answer_rdata <= bus_rdata;
  end

  assign request_read    = state == FETCH_HEAD || state == FETCH_DATA;
  assign request_address = {slot, op_index[5:0], state == FETCH_DATA};
  assign local_address   = op_address[3:0];
  assign last_op         = op_index == 7'(reply.count - 1'b1);

  // The compare is registered, because the word count moves at least two cycles before the
  // next word can end the burst (BURST_NEXT lies between).
  always_ff @(posedge clk) burst_last <= burst_received + 1'b1 == burst_count;

  always_ff @(posedge clk) begin
    request_take    <= 1'b0;
    slot_release    <= 1'b0;
    result_write    <= 1'b0;
    bus_error_event <= 1'b0;
    if (rst) begin
      state       <= IDLE;
      bus_req     <= 1'b0;
      reply_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: if (request_valid) begin
          request_take <= 1'b1;
          reply        <= request;
          slot         <= request_slot;
          op_index     <= '0;
          burst_used   <= 1'b0;
          reply_burst_words <= '0;
          state        <= (request.error || request.count == 16'd0) ? FINISH : FETCH_HEAD;
        end

        // OPERATION FETCH
        FETCH_HEAD: state <= FETCH_DATA;
        FETCH_DATA: state <= TAKE_HEAD;
        TAKE_HEAD: begin
          op_code    <= request_data[31:24];
          op_address <= request_data[15:0];
          state      <= TAKE_DATA;
        end
        TAKE_DATA: begin
          op_data       <= request_data;
          burst_refused <= op_address == 16'd0 || op_address > 16'(MAX_BURST_WORDS) || burst_used ||
                           reply.count > 16'(MAX_BURST_OPS);
          op_burst      <= op_code == OP_BURST;
          op_unknown    <= op_code != OP_BURST && op_code != OP_READ && op_code != OP_WRITE;
          op_local      <= (op_code == OP_READ || op_code == OP_WRITE) &&
                           op_address[15:4] == HOST_REG_PAGE;
          op_bus        <= (op_code == OP_READ || op_code == OP_WRITE) &&
                           op_address[15:4] != HOST_REG_PAGE;
          op_write      <= op_code == OP_WRITE;
          state         <= DECODE;
        end

        // The four kinds are exclusive, so they are tested without priority.
        DECODE: begin
          status <= STATUS_DONE;
          if (op_burst) begin
            // The words go behind the results of every operation of the request.
            burst_count    <= 9'(op_address);
            burst_received <= '0;
            burst_step     <= '0;
            burst_complete <= 1'b0;
            if (burst_refused) begin
              status     <= STATUS_REFUSED;
              op_address <= '0;
              state      <= STORE_HEAD;
            end else begin
              burst_used <= 1'b1;
              state      <= BURST_NEXT;
            end
          end
          if (op_unknown) begin
            status <= STATUS_UNKNOWN_OP;
            state  <= STORE_HEAD;
          end
          if (op_local) state <= LOCAL_WAIT;
          if (op_bus) begin
            bus_req   <= 1'b1;
            bus_we    <= op_write;
            bus_addr  <= op_address;
            bus_wdata <= op_data;
            watchdog  <= 1;
            state     <= BUS;
          end
        end

        // BUS TRANSFER
        // A watchdog ends a transfer that neither bridge answers, so the request still
        // gets its reply. The bridges time out long before it fires.
        BUS: begin
          watchdog <= watchdog + 1'b1;
          if (answer_ack) begin
            bus_req <= 1'b0;
            if (!bus_we) op_data <= answer_rdata;
            state <= STORE_HEAD;
          end else if (answer_err || watchdog[$high(watchdog)]) begin
            bus_req         <= 1'b0;
            bus_error_event <= 1'b1;
            status          <= STATUS_BUS_ERROR;
            if (!bus_we) op_data <= '0;
            state <= STORE_HEAD;
          end
        end

        // SPY BURST
        // The words are read through the spy's window, two transfers a word, with one idle
        // cycle of bus_req between transfers.
        BURST_NEXT: begin
          bus_req   <= 1'b1;
          bus_we    <= burst_step == 2'd0;
          bus_addr  <= SPY_WINDOW + 16'(burst_step);
          bus_wdata <= op_data;
          watchdog  <= 1;
          state     <= BURST_BUS;
        end
        BURST_BUS: begin
          watchdog <= watchdog + 1'b1;
          if (answer_ack) begin
            bus_req    <= 1'b0;
            burst_step <= burst_step == 2'd2 ? 2'd1 : burst_step + 1'b1;
            state      <= BURST_NEXT;
            if (burst_step == 2'd1) burst_low <= answer_rdata;
            if (burst_step == 2'd2) begin
              result_write   <= 1'b1;
              result_address <= 9'({reply.count[4:0], 1'b0}) + burst_received;
              result_data    <= {answer_rdata[3:0], burst_low};
              burst_received <= burst_received + 1'b1;
              if (answer_rdata[8]) begin
                status <= STATUS_NOT_FROZEN;
                state  <= BURST_DONE;
              end else if (burst_last) begin
                burst_complete <= 1'b1;
                state          <= BURST_DONE;
              end
            end
          end else if (answer_err || watchdog[$high(watchdog)]) begin
            bus_req         <= 1'b0;
            bus_error_event <= 1'b1;
            status          <= STATUS_BUS_ERROR;
            state           <= BURST_DONE;
          end
        end

        // The last word's RAM write goes first. The word count is taken here, from a single
        // flag, to keep the bus answer away from the wide enables.
        BURST_DONE: begin
          op_address <= burst_complete ? 16'(burst_count) : 16'd0;
          if (burst_complete) reply_burst_words <= burst_count;
          state <= STORE_HEAD;
        end

        LOCAL_WAIT: state <= LOCAL_TAKE;
        LOCAL_TAKE: begin
          if (op_code == OP_READ) op_data <= local_rdata;
          state <= STORE_HEAD;
        end

        // RESULT
        STORE_HEAD: begin
          result_write   <= 1'b1;
          result_address <= {1'b0, op_index[5:0], 1'b0};
          result_data    <= {4'h0, op_code, status, op_address};
          state          <= STORE_DATA;
        end
        STORE_DATA: begin
          result_write   <= 1'b1;
          result_address <= {1'b0, op_index[5:0], 1'b1};
          result_data    <= {4'h0, op_data};
          op_index       <= op_index + 1'b1;
          state          <= last_op ? FINISH : FETCH_HEAD;
        end

        FINISH: begin
          slot_release <= 1'b1;
          release_slot <= slot;
          reply_valid  <= 1'b1;
          state        <= WAIT_REPLY;
        end
        WAIT_REPLY: if (reply_done) begin
          reply_valid <= 1'b0;
          state       <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
