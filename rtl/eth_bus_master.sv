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
  output logic [6:0]  result_address,
  output logic [31:0] result_data,

  // REPLY
  output logic        reply_valid,
  output eth_pkg::request_header_t reply,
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
    STORE_HEAD, STORE_DATA, FINISH, WAIT_REPLY
  } state_t;
  state_t state;

  logic        slot;
  logic [6:0]  op_index;
  logic [7:0]  op_code, status;
  logic [15:0] op_address;
  logic [31:0] op_data;
  logic [$clog2(WATCHDOG)-1:0] watchdog;
  logic        last_op;

  assign request_read    = state == FETCH_HEAD || state == FETCH_DATA;
  assign request_address = {slot, op_index[5:0], state == FETCH_DATA};
  assign local_address   = op_address[3:0];
  assign last_op         = op_index == 7'(reply.count - 1'b1);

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
          op_data <= request_data;
          state   <= DECODE;
        end

        DECODE: begin
          status <= STATUS_DONE;
          if (op_code != OP_READ && op_code != OP_WRITE) begin
            status <= STATUS_UNKNOWN_OP;
            state  <= STORE_HEAD;
          end else if (op_address[15:4] == HOST_REG_PAGE) begin
            state <= LOCAL_WAIT;
          end else begin
            bus_req   <= 1'b1;
            bus_we    <= op_code == OP_WRITE;
            bus_addr  <= op_address;
            bus_wdata <= op_data;
            watchdog  <= '0;
            state     <= BUS;
          end
        end

        // BUS TRANSFER
        // A watchdog ends a transfer that neither bridge answers, so the request still
        // gets its reply. The bridges time out long before it fires.
        BUS: begin
          watchdog <= watchdog + 1'b1;
          if (bus_ack) begin
            bus_req <= 1'b0;
            if (!bus_we) op_data <= bus_rdata;
            state <= STORE_HEAD;
          end else if (bus_err || &watchdog) begin
            bus_req         <= 1'b0;
            bus_error_event <= 1'b1;
            status          <= STATUS_BUS_ERROR;
            if (!bus_we) op_data <= '0;
            state <= STORE_HEAD;
          end
        end

        LOCAL_WAIT: state <= LOCAL_TAKE;
        LOCAL_TAKE: begin
          if (op_code == OP_READ) op_data <= local_rdata;
          state <= STORE_HEAD;
        end

        // RESULT
        STORE_HEAD: begin
          result_write   <= 1'b1;
          result_address <= {op_index[5:0], 1'b0};
          result_data    <= {op_code, status, op_address};
          state          <= STORE_DATA;
        end
        STORE_DATA: begin
          result_write   <= 1'b1;
          result_address <= {op_index[5:0], 1'b1};
          result_data    <= op_data;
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
