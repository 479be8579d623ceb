// RGMII receive in the rgmii_rxc domain: DDR capture, SFD search and FCS check.
module eth_rgmii_rx (
  input  logic        rgmii_rxc,
  input  logic        rst_rx,         // synchronous to rgmii_rxc
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,

  output logic [10:0] out_word,       // {first, last, good, byte}
  output logic        out_valid,
  input  logic        out_ready,      // crossing FIFO not full and out of reset
  output logic        overrun         // one pulse per frame cut short
);
  import eth_pkg::*;

  // DDR CAPTURE
  // The PHY delays rgmii_rxc, so the data eye is centred on both clock edges at the pins.
  // Each pin passes through a DELAYG in SCLK_CENTERED mode, which delays the data by the
  // insertion of rgmii_rxc into its primary clock, so the centring holds at the IDDRX1F.
  logic [4:0] pins, rise, fall;
  assign pins = {rgmii_rx_ctl, rgmii_rxd};

  // Out-of-context timing runs have no I/O cells, so ETH_FABRIC_DDR builds the same
  // capture from fabric flip-flops.
`ifdef ETH_FABRIC_DDR
  logic [4:0] pins_rise_q;
  always_ff @(posedge rgmii_rxc) pins_rise_q <= pins;
`endif

  for (genvar i = 0; i < 5; i++) begin : g_pin
`ifdef ETH_FABRIC_DDR
    logic fall_capture;
    always_ff @(negedge rgmii_rxc) fall_capture <= pins[i];
    always_ff @(posedge rgmii_rxc) begin
      rise[i] <= pins_rise_q[i];
      fall[i] <= fall_capture;
    end
`else
    logic delayed;
    DELAYG #(.DEL_MODE("SCLK_CENTERED")) u_delay (.A(pins[i]), .Z(delayed));
    IDDRX1F u_iddr (.D(delayed), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(rise[i]), .Q1(fall[i]));
`endif
  end

  // The first nibble of a byte comes with the rising edge, and the control pin carries
  // RX_DV there and RX_DV xor RX_ER on the falling edge.
  logic [7:0] rx_byte;
  logic       rx_dv, rx_er;
  logic       rx_sfd, rx_preamble;    // rx_byte is D5h, 55h

  always_ff @(posedge rgmii_rxc) begin
    rx_byte     <= {fall[3:0], rise[3:0]};
    rx_dv       <= rise[4];
    rx_er       <= rise[4] ^ fall[4];
    rx_sfd      <= {fall[3:0], rise[3:0]} == 8'hD5;
    rx_preamble <= {fall[3:0], rise[3:0]} == 8'h55;
  end

  // FRAME STATE
  typedef enum logic [1:0] {HUNT, FRAME, SKIP} state_t;
  state_t state;

  logic [31:0] crc;
  logic [7:0]  held;              // one byte held back to mark the last one
  logic        held_valid, held_first;
  logic        receive_error, cut;

  // A frame is open from its SFD to the cycle after its end, in which its last byte is
  // offered to the FIFO. A reset that finds an open frame not yet cut counts it, so the
  // flag starts at 0 to keep the first reset cycle from counting an unknown frame.
  /* verilator lint_off PROCASSINIT */
  logic        frame_open = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic        frame_ended;

  always_ff @(posedge rgmii_rxc) begin
    out_valid   <= 1'b0;
    overrun     <= 1'b0;
    frame_ended <= 1'b0;
    if (rst_rx) begin
      state      <= HUNT;
      held_valid <= 1'b0;
      frame_open <= 1'b0;
      overrun    <= frame_open && !cut;
    end else begin
      if (frame_ended) frame_open <= 1'b0;

      // The last byte was offered on the ready of the cycle before, and the FIFO may have
      // filled since.
      if (out_valid && out_word[9] && !out_ready) overrun <= 1'b1;

      case (state)
        HUNT: if (rx_dv) begin
          if (rx_sfd) begin
            state         <= FRAME;
            crc           <= '1;
            held_valid    <= 1'b0;
            receive_error <= 1'b0;
            cut           <= 1'b0;
            frame_open    <= 1'b1;
          end else if (!rx_preamble) begin
            state <= SKIP;
          end
        end

        FRAME: if (rx_dv) begin
          crc        <= crc32_byte(crc, rx_byte);
          held       <= rx_byte;
          held_valid <= 1'b1;
          held_first <= !held_valid;
          if (rx_er) receive_error <= 1'b1;
          if (held_valid && !cut) begin
            if (out_ready) begin
              out_word  <= {held_first, 2'b00, held};
              out_valid <= 1'b1;
            end else begin
              cut     <= 1'b1;
              overrun <= 1'b1;
            end
          end
        end else begin
          state       <= HUNT;
          frame_ended <= 1'b1;
          if (held_valid && !cut) begin
            if (out_ready) begin
              out_word  <= {held_first, 1'b1, !receive_error && crc == CRC_RESIDUE, held};
              out_valid <= 1'b1;
            end else begin
              cut     <= 1'b1;
              overrun <= 1'b1;
            end
          end
        end

        SKIP: if (!rx_dv) state <= HUNT;
        default: state <= HUNT;
      endcase
    end
  end

endmodule
