// SRAM side of the spy: ring writer with page headers, freeze state and readout window.
module spy_ring
  import spy_pkg::*;
(
  input  logic        clk,              // lane clock
  input  logic        rst,

  // CAPTURE STREAM
  input  logic [STREAM_BITS-1:0] in_word,
  input  logic        in_valid,
  output logic        in_ready,

  // READOUT WINDOW, lane registers 0610h to 0612h
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // SRAM CONTROLLER
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [RING_BITS-1:0] cmd_address,
  output logic [35:0] cmd_data,
  input  logic        write_ready,
  input  logic        read_ready,
  input  logic        read_valid,
  input  logic [35:0] read_data,

  // RING STATE
  output logic [RING_BITS-1:0] write_pointer,
  output logic [31:0] wraps,
  output logic [31:0] records,
  output logic        frozen
);

  // INPUT SLICE
  // The capture word is registered before any decoding, and the ready into the capture
  // FIFO comes from a flip-flop, so the writer's decision stays inside the ring.
  logic [STREAM_BITS-1:0] stage_word;
  logic        stage_valid;
  logic        take;

  stream_slice #(.WIDTH(STREAM_BITS)) u_input (
    .clk       (clk),
    .rst       (rst),
    .in_data   (in_word),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .out_data  (stage_word),
    .out_valid (stage_valid),
    .out_ready (take)
  );

  // WRITER STATE
  logic        split, write_header, write_data;
  logic        part_open;
  logic [RING_BITS-1:0] header_address;
  logic [3:0]  part_source;
  logic [15:0] part_tag;
  logic [7:0]  part_length;

  logic        at_page_start;         // write_pointer is at a page start
  logic        pointer_top;           // top bit of write_pointer a cycle ago

  wire is_control = stage_word[36];
  wire [1:0] kind = stage_word[35:34];
  wire opens = is_control && kind == CTRL_OPEN && !frozen;
  wire advance = split || (take && opens) || write_data;
  wire wrapped = pointer_top && !write_pointer[RING_BITS-1];

  // WINDOW STATE
  // A write of the address starts a read of that word, and a read of the high part moves
  // on to the next word. The word is read while the ring is frozen and no part is open.
  logic [RING_BITS-1:0] read_address;
  logic        read_wanted, read_busy, word_valid, word_refused;
  logic [35:0] word;
  logic        burst_active;        // read_wanted or read_busy, kept as a register of its own
  logic        issue_read;

  // A data word that would open a page first closes the part with its header and opens
  // the next part at the page start, so that every page begins with a header.
  logic [35:0] header;

  always_comb begin
    split        = 1'b0;
    write_header = 1'b0;
    write_data   = 1'b0;
    take         = 1'b0;
    if (stage_valid && !burst_active && write_ready) begin
      if (!is_control) begin
        if (part_open && at_page_start) begin
          split        = 1'b1;
          write_header = 1'b1;
        end else begin
          write_data = part_open;
          take       = 1'b1;
        end
      end else begin
        write_header = part_open;
        take         = 1'b1;
      end
    end
  end

  // A part that is still open when the next one opens, or when a marker arrives, lost its
  // close, and its header says truncated.
  always_comb begin
    header = {HEADER_MARK, part_source, 1'b0, 1'b1, 2'b00, part_tag, part_length};
    if (is_control && kind == CTRL_CLOSE) header[27:24] = stage_word[27:24];
    if (split) header[27:24] = 4'b0000;
  end


  // COMMANDS
  assign issue_read = read_wanted && frozen && !part_open;

  always_comb begin
    cmd_valid   = 1'b0;
    cmd_write   = !burst_active;
    cmd_address = write_pointer;
    cmd_data    = stage_word[35:0];
    if (write_header) begin
      cmd_valid   = 1'b1;
      cmd_address = header_address;
      cmd_data    = header;
    end else if (write_data) begin
      cmd_valid = 1'b1;
    end else if (burst_active) begin
      cmd_valid   = issue_read;
      cmd_address = read_address;
    end
  end

  // WRITER
  // The page start and the wrap are kept as flags beside the pointer, off the path from the
  // capture word. The pointer only counts up, so it wrapped when its top bit fell.
  always_ff @(posedge clk) begin
    if (rst) begin
      part_open     <= 1'b0;
      write_pointer <= '0;
      at_page_start <= 1'b1;
      pointer_top   <= 1'b0;
      wraps         <= '0;
      records       <= '0;
      frozen        <= 1'b0;
    end else begin
      pointer_top <= write_pointer[RING_BITS-1];
      if (advance) begin
        write_pointer <= write_pointer + 1'b1;
        at_page_start <= &write_pointer[PAGE_BITS-1:0];
      end
      if (wrapped && wraps != '1) wraps <= wraps + 1'b1;
      if (split) begin
        header_address <= write_pointer;
        part_length    <= '0;
      end else if (write_data) begin
        part_length <= part_length + 1'b1;
      end

      // The ring stops at the freeze marker. Until the re-arm marker it takes the words
      // that follow and writes none of them, so that the frozen ring stays readable.
      if (take && is_control) begin
        case (kind)
          CTRL_OPEN: if (!frozen) begin
            part_open      <= 1'b1;
            header_address <= write_pointer;
            part_source    <= stage_word[31:28];
            part_tag       <= stage_word[23:8];
            part_length    <= '0;
          end
          CTRL_CLOSE: begin
            part_open <= 1'b0;
            if (part_open && stage_word[27] && records != '1) records <= records + 1'b1;
          end
          CTRL_FREEZE: begin
            frozen    <= 1'b1;
            part_open <= 1'b0;
          end
          default: begin
            frozen    <= 1'b0;
            part_open <= 1'b0;
          end
        endcase
      end
    end
  end

  // READOUT WINDOW
  // 0610h takes the word address, 0611h answers bits 31..0 and 0612h bits 35..32 of the
  // word, with bit 8 set when the ring was not frozen and nothing was read. Reads wait for
  // the word, at most about ten cycles.
  logic       pending_read, pending_high;

  // The request and its decode are registered first, so the bridge's address reaches only
  // these flip-flops, and every access is answered a cycle later. The bridge holds address
  // and data until the acknowledge.
  logic       address_write, data_read, other_access, data_high;
  logic [RING_BITS-1:0] address_wdata;
  wire        window = reg_addr[15:2] == 14'h0184;   // 0610h to 0613h

  always_ff @(posedge clk) begin
    address_write <= !rst && reg_req && window && reg_we && reg_addr[1:0] == 2'd0;
    data_read     <= !rst && reg_req && window && !reg_we && reg_addr[1:0] != 2'd0;
    other_access  <= !rst && reg_req && window &&
                     !(reg_we && reg_addr[1:0] == 2'd0) && !(!reg_we && reg_addr[1:0] != 2'd0);
    data_high     <= reg_addr[1:0] == 2'd2;
    address_wdata <= reg_wdata[RING_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    reg_ack <= 1'b0;
    if (rst) begin
      read_wanted  <= 1'b0;
      read_busy    <= 1'b0;
      burst_active <= 1'b0;
      word_valid   <= 1'b0;
      pending_read <= 1'b0;
    end else begin
      if (issue_read && read_ready) begin
        read_wanted <= 1'b0;
        read_busy   <= 1'b1;
      end
      if (read_valid) begin
        read_busy    <= 1'b0;
        burst_active <= 1'b0;
        word_valid   <= 1'b1;
        word_refused <= 1'b0;
        word         <= read_data;
      end
      if (read_wanted && !frozen) begin
        read_wanted  <= 1'b0;
        burst_active <= 1'b0;
        word_valid   <= 1'b1;
        word_refused <= 1'b1;
        word         <= '0;
      end

      if (address_write) begin
        read_address <= address_wdata;
        read_wanted  <= 1'b1;
        burst_active <= 1'b1;
        word_valid   <= 1'b0;
        reg_ack      <= 1'b1;
      end else if (data_read) begin
        pending_read <= 1'b1;
        pending_high <= data_high;
      end else if (other_access) begin
        reg_ack   <= 1'b1;
        reg_rdata <= 32'(read_address);
      end

      if (pending_read && (word_valid || !(read_wanted || read_busy))) begin
        pending_read <= 1'b0;
        reg_ack      <= 1'b1;
        reg_rdata    <= !word_valid ? 32'h0000_0100
                      : pending_high ? {23'd0, word_refused, 4'h0, word[35:32]} : word[31:0];
        if (pending_high) begin
          read_address <= read_address + 1'b1;
          read_wanted  <= 1'b1;
          burst_active <= 1'b1;
          word_valid   <= 1'b0;
        end
      end
    end
  end

endmodule
