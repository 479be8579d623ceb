// Constants, request formats and the CRC-32 step of the Ethernet host port.
package eth_pkg;

  // FRAME CONSTANTS
  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP  = 16'h0806;
  localparam logic [15:0] HOST_UDP_PORT  = 16'h4A52;
  localparam logic [31:0] CRC_RESIDUE    = 32'hDEBB20E3;  // register after data and FCS
  localparam int          MIN_FRAME      = 64;            // bytes, FCS included
  localparam int          GAP_BYTES      = 12;

  // REGISTER PROTOCOL
  localparam int          MAX_OPS           = 64;
  localparam logic [7:0]  OP_READ           = 8'h01;
  localparam logic [7:0]  OP_WRITE          = 8'h02;
  localparam logic [7:0]  OP_BURST          = 8'h10;    // spy SRAM words into the reply
  localparam logic [7:0]  STATUS_DONE       = 8'h00;
  localparam logic [7:0]  STATUS_BUS_ERROR  = 8'h01;
  localparam logic [7:0]  STATUS_UNKNOWN_OP = 8'h02;
  localparam logic [7:0]  STATUS_REFUSED    = 8'h03;
  localparam logic [7:0]  STATUS_NOT_FROZEN = 8'h04;
  localparam logic [15:0] SPY_WINDOW        = 16'h0610;   // lane domain: address, low, high
  localparam int          MAX_BURST_WORDS   = 256;
  localparam int          MAX_BURST_OPS     = 16;       // keeps a burst reply within 1,500 bytes
  localparam logic [7:0]  ERROR_REPLY_FLAGS = 8'hFF;

  // HOST PORT REGISTERS, eth domain
  localparam logic [11:0] HOST_REG_PAGE = 12'h004;  // addresses 0040h to 004Fh

  typedef enum logic [3:0] {
    HOST_STATUS           = 4'h0,
    HOST_FRAMES           = 4'h1,
    HOST_RX_ERRORS        = 4'h2,
    HOST_FRAMES_DROPPED   = 4'h3,
    HOST_REQUESTS         = 4'h4,
    HOST_REQUESTS_DROPPED = 4'h5,
    HOST_ARP_REPLIES      = 4'h6,
    HOST_RX_OVERRUNS      = 4'h7,
    HOST_BUS_ERRORS       = 4'h8
  } host_reg_t;

  localparam int NUM_COUNTERS = 8;   // HOST_FRAMES to HOST_BUS_ERRORS

  // Header of an accepted request, kept while it waits and while it is answered.
  typedef struct packed {
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
    logic [15:0] sequence_number;
    logic [15:0] count;          // as received, up to 65535
    logic        error;          // answered with an error reply
  } request_header_t;

  // Reflected CRC-32, polynomial 04C11DB7h, one byte least significant bit first.
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++)
      value = (value[0] ^ data[i]) ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
    return value;
  endfunction

endpackage
