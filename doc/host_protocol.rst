Host port and register protocol
===============================

The host reaches the register bus through gigabit Ethernet over RGMII. The port
(``eth_host``) answers ARP requests for its own IPv4 address and carries register
operations in UDP datagrams to port 19026 (4A52h). It is the only master of the register
bus, and it executes the operations of a request in order, one bus transfer at a time.
Everything except the receive capture runs on ``eth_clk``, the 125 MHz local oscillator,
which is reset only by the board reset.

We support 1000 Mb/s full duplex only. The PHY is configured by its straps, and the
management pins stay idle (``phy_mdc`` low, ``phy_mdio`` released).


Structure
---------

- ``eth_rgmii_rx`` captures ``rgmii_rx_ctl`` and ``rgmii_rxd`` with IDDRX1F on
  ``rgmii_rxc``, finds the SFD after the preamble, checks the FCS and marks the first and
  last byte of each frame. A frame whose preamble holds a byte other than 55h before the SFD
  is dropped without a count. It runs in the receive clock domain (eth_rx).
- A 16-word crossing FIFO (``cdc_fifo``, 11 bits a word) carries the bytes into
  ``eth_clk``. Its reader takes a byte in every cycle and never stalls.
- ``eth_rx_frame`` checks the addresses and headers, writes the operations of a request into
  the request RAM as they arrive, and keeps the queue. It decides about a frame from its
  last byte, so a frame is executed only once its FCS is known to be good.
- ``eth_bus_master`` executes the operations and writes each result into the result RAM.
- ``eth_tx_frame`` builds the ARP and register replies, with the IPv4 header checksum and
  the FCS, and ``eth_rgmii_tx`` drives the pins through ODDRX1F.

The PHY adds the RGMII clock delay in both directions. The receive data are therefore
centred on both edges of ``rgmii_rxc`` and are sampled on those edges, each pin through a
DELAYG in ``SCLK_CENTERED`` mode that delays it by the clock's insertion. The transmit clock is an ODDRX1F with constant inputs 1 and 0 on ``eth_clk``,
so ``rgmii_txc`` leaves edge-aligned with ``rgmii_txd`` and ``rgmii_tx_ctl``, and the PHY
shifts it into the data eye. We derive no 90-degree clock in the FPGA. A PHY without the
internal delays would need a different build.

.. list-table:: Ports of ``eth_host``
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Function
   * - ``eth_clk``
     - 1
     - in
     -
     - 125 MHz local oscillator, transmit clock and bus master clock
   * - ``rst_eth``
     - 1
     - in
     - eth_clk
     - synchronous reset of the whole port
   * - ``rgmii_rxc``
     - 1
     - in
     -
     - receive clock from the PHY, 125 MHz
   * - ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - 5
     - in
     - rgmii_rxc
     - receive control and data, both edges
   * - ``rgmii_txc``
     - 1
     - out
     - eth_clk
     - forwarded transmit clock
   * - ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - 5
     - out
     - eth_clk
     - transmit control and data, both edges
   * - ``phy_reset_n``
     - 1
     - out
     - eth_clk
     - PHY reset, held low for ``PHY_RESET_CYCLES`` after ``rst_eth`` (10 ms by default)
   * - ``bus_req``, ``bus_we``, ``bus_addr[15:0]``, ``bus_wdata[31:0]``
     - 50
     - out
     - eth_clk
     - register bus request, held until ``bus_ack`` or ``bus_err``
   * - ``bus_ack``, ``bus_err``, ``bus_rdata[31:0]``
     - 34
     - in
     - eth_clk
     - register bus answer, one cycle

.. list-table:: Parameters of ``eth_host``
   :header-rows: 1

   * - Parameter
     - Default
     - Function
   * - ``OWN_MAC``
     - 02:4A:52:4F:49:00
     - the board's MAC address
   * - ``OWN_IP``
     - 10.0.0.2
     - the board's IPv4 address
   * - ``PHY_RESET_CYCLES``
     - 1,250,000
     - length of the PHY reset in ``eth_clk`` cycles
   * - ``WATCHDOG``
     - 1,024
     - ``eth_clk`` cycles after which the master ends an unanswered transfer

The defaults are only the values written in the RTL. A board with more than one extractor
sets both addresses at build time.


Frames accepted
---------------

A frame is taken only when its FCS is good, RX_ER was never asserted in it, it is at least
64 bytes long and its destination MAC is ``OWN_MAC`` or the broadcast address. Every other
check is listed below. A good frame that fails them is dropped and counted in
``FRAMES_DROPPED``. The port never sends anything in answer to a dropped frame.

.. list-table:: Checks on a good frame
   :header-rows: 1

   * - Frame
     - Fields that must match
   * - ARP request
     - EtherType 0806h, hardware type 1, protocol type 0800h, sizes 6 and 4, operation 1,
       target IP ``OWN_IP``
   * - Register request
     - EtherType 0800h, version 4 with a 20-byte header (first byte 45h), no fragment
       (MF clear and offset 0), protocol 17, destination IP ``OWN_IP``, a correct header
       checksum, destination port 4A52h, a UDP length of at least 12, an IP total length
       of at least the UDP length plus 20, and a frame long enough for the IP total length

The UDP checksum of a request is not checked, because the FCS already covers the frame.
VLAN tags, IP options, fragments and jumbo frames are not supported, and such frames are
dropped. Bytes after the UDP payload (padding) are ignored.

An ARP reply goes to the sender's MAC and IP with our own MAC and IP as the sender
fields. One ARP reply can wait while another frame is sent. An ARP request that arrives
while a reply to an earlier one still waits is dropped and counted.


Request and reply
-----------------

Every field is big-endian. A request is one UDP datagram whose payload is a 4-byte header
followed by the operations.

.. list-table:: Request frame
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 13
     - Ethernet header, EtherType 0800h
   * - 14 to 33
     - IPv4 header, no options
   * - 34 to 41
     - UDP header, destination port 4A52h
   * - 42 to 43
     - sequence number
   * - 44 to 45
     - number of operations N
   * - 46 to 46 + 8N - 1
     - the operations, 8 bytes each
   * - last 4
     - FCS

.. list-table:: Operation (8 bytes)
   :header-rows: 1

   * - Byte
     - In a request
     - In a reply
   * - 0
     - operation, 01h read, 02h write or 10h spy readout
     - the same
   * - 1
     - flags, 00h
     - status
   * - 2 to 3
     - register address
     - the same
   * - 4 to 7
     - write data, any value for a read
     - read data, or the request's data for a write or an unknown operation

.. list-table:: Status codes
   :header-rows: 1

   * - Status
     - Meaning
   * - 00h
     - done
   * - 01h
     - bus error: the target domain was in reset, its reset or clock-lost flag rose while the
       transfer was out, the bridge timed out, or the master's watchdog ended the transfer.
       A read returns 00000000h.
   * - 02h
     - unknown operation (any code other than 01h, 02h and 10h). No bus transfer is made.
   * - 03h
     - spy readout refused: a word count of 0 or above 256, a second readout in the same
       request, or a request of more than 16 operations. No bus transfer is made.
   * - 04h
     - spy readout of a ring that is not frozen. No word is returned.

The flags byte of a request is not checked. The reply is a UDP datagram from port 4A52h to
the source port, source IP and source MAC of the request. Its payload is the request's
sequence number and count followed by every operation with its status and data, so a reply
to N operations carries 4 + 8N bytes. The reply's IPv4 header has identification counting
up from 0, no flags, TTL 64, and its UDP checksum is 0000h (not computed).

A request with more than 64 operations, or whose UDP payload is shorter than 4 + 8N bytes,
is not executed. It is answered with an error reply of 8 payload bytes.

.. list-table:: Error reply payload
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 1
     - sequence number of the request
   * - 2 to 3
     - 0000h
   * - 4
     - flags, FFh
   * - 5
     - 00h
   * - 6 to 7
     - the operation count that the request gave

A request with N = 0 is answered with a 4-byte payload and no operations. Extra bytes after
the last operation are ignored. A UDP payload shorter than 4 bytes has no sequence number
and is dropped and counted in ``FRAMES_DROPPED``.


Spy readout
-----------

Operation 10h reads words of the spy ring (spy note) into the reply. Its bytes 2 and 3
give the word count, 1 to 256, and bytes 4 to 7 the SRAM word address (bits 18..0, the
rest ignored). The master writes the address to ``SPY_ADDRESS`` (0610h) and then reads
``SPY_DATA_LOW`` and ``SPY_DATA_HIGH`` for each word, through the lane bridge, with one
idle cycle of ``bus_req`` between transfers. Addresses past 7FFFFh wrap to 0.

In the reply the operation keeps its code and address field. Bytes 2 and 3 carry the
number of words returned, which is the count asked for when the status is 00h and 0
otherwise. The words follow the last operation of the reply, five bytes each: bits 35..32
in the low half of the first byte, then bits 31..0. A reply with N operations and a readout
of W words has 4 + 8N + 5W payload bytes.

A request may hold one readout and at most 16 operations in all, so that a reply of 256
words (4 + 128 + 1,280 payload bytes, a frame of 1,458 bytes) stays within a standard
frame. A bus error on any of its transfers (the lane domain in reset, a time-out) ends the
readout with status 01h, and a word that the ring refuses because it is not frozen ends it
with status 04h. In both cases no word is returned and the count is 0. Each word costs two
bus transfers. A readout of 256 words took 61.7 us from the request to the start of the
reply in the spy testbench (``tb/unit/spy/run.sh readout`` at 97f8c93), about 240 ns a
word, so the whole ring of 2,048 such replies takes about 150 ms.


Ordering and queue
------------------

- Operations are executed in the order of the request, one bus transfer at a time. A bus
  error does not stop the request, and the rest of its operations are executed.
- The reply is sent after the last operation of its request has finished. A request is
  never executed twice and there is no retransmission. A host that loses a reply reads back
  what it needs.
- The port holds one request in service (being executed or answered) and one that waits.
  A request that arrives complete while another waits is dropped and counted in
  ``REQUESTS_DROPPED``. In particular, a request that arrives while a reply is being sent is
  queued when nothing else waits.
- The waiting request is executed after the reply of the one before it has been sent.
  ARP replies take precedence over a register reply that is ready at the same time.
- Addresses 0040h to 004Fh are served by the port itself, without a bus transfer (below).
  The write at 0004h (``RESET``) is answered at once by the top level, and the domain reset
  that it starts runs on while the next operations are executed.


Host port registers
-------------------

These registers are in the eth domain. Writes are accepted and ignored. Counters are
32 bits, saturate, and clear on ``rst_eth`` only. Addresses 0049h to 004Fh read 0.

.. list-table:: Host port registers, base 0040h
   :header-rows: 1

   * - Address
     - Name
     - Content
   * - 0040h
     - HOST_STATUS
     - bit 0 PHY reset released, bit 1 receive path ready (the crossing FIFO is out of its
       unit reset, so ``rgmii_rxc`` runs)
   * - 0041h
     - FRAMES
     - frames of 64 bytes or more received with a good FCS. A shorter frame with a good FCS
       counts in RX_ERRORS only
   * - 0042h
     - RX_ERRORS
     - frames dropped for a bad FCS, RX_ER, or a length below 64 bytes
   * - 0043h
     - FRAMES_DROPPED
     - good frames not for this port (other MAC, IP or port, other EtherType or protocol,
       a bad header checksum or length) and ARP requests that met a waiting ARP reply
   * - 0044h
     - REQUESTS
     - register and error replies sent
   * - 0045h
     - REQUESTS_DROPPED
     - requests dropped because one already waited
   * - 0046h
     - ARP_REPLIES
     - ARP replies sent
   * - 0047h
     - RX_OVERRUNS
     - frames cut short because the crossing FIFO was full or in reset, or because the
       receive path was reset inside them (interface note, Register map)
   * - 0048h
     - BUS_ERRORS
     - operations answered with status 01h


Resets and lost clocks
----------------------

.. list-table:: A request that meets a reset
   :header-rows: 1

   * - Event
     - Outcome
   * - Target domain (core or lane) in reset when a transfer starts
     - the bridge answers ``bus_err`` at once, the operation gets status 01h, and the next
       operation is executed
   * - Target domain reset or clock-lost flag rises while a transfer is out
     - the bridge answers ``bus_err``, status 01h
   * - No answer within 256 ``eth_clk`` cycles
     - the bridge answers ``bus_err``, status 01h. The bridge takes no new transfer until
       the late answer has arrived
   * - No answer at all within ``WATCHDOG`` cycles
     - the master drops ``bus_req`` and gives status 01h. This covers a bridge that never
       answers, which should not happen
   * - The host writes ``RESET`` and accesses that domain in the same request
     - accesses answered during the reset (64 ``eth_clk`` cycles plus the synchronizers)
       get status 01h. The first access after the domain is out of reset succeeds.
       A host that must not see these errors reads ``STATUS`` in a later request first
   * - ``rst_eth`` while a request is executed or a frame is sent
     - the request, its reply and the waiting request are lost without an answer. A frame on
       the wire is cut, so the host sees a bad FCS. ``bus_req`` falls in the first cycle
       after the reset is sampled
   * - A frame that starts while the receive path is in reset
     - the frame is lost, and counted in ``RX_OVERRUNS`` if ``eth_clk`` is already out of
       reset. The receive path is ready a few cycles after ``rst_eth`` ends if
       ``rgmii_rxc`` runs, so a request that starts in the first ``eth_clk`` cycle after
       the reset is still received and executed, because its preamble covers the
       handshake
   * - ``rgmii_rxc`` stops
     - nothing is received. The FIFO's unit reset, if one is pending, completes when the
       clock returns. The transmit side and the bus master keep running

Because the bridge state and the master both live in ``eth_clk``, which only the board
reset stops, a target domain that goes down never blocks the port. Every transfer ends
with ``bus_ack``, ``bus_err`` or the watchdog.


Sizes and margins
-----------------

- Crossing FIFO. Both clocks are 125 MHz within 100 ppm, so over a 1,522-byte frame the
  writer gains at most 0.3 bytes on the reader. The reader never waits, and the gray
  pointer needs about four cycles to cross, so the FIFO holds at most about six words of
  its sixteen.
- Request RAM. Two slots of 64 operations, two 32-bit words each, 256 x 32 bits in two
  DP16KD (1Kx18, port B output register). The slot for a frame is chosen at its byte 8,
  and its operations are written before the frame's checks are known.
- Result RAM. One reply of 64 operations and the words of a readout behind them,
  512 x 36 bits in the same two DP16KD.
- Reply length. A full reply of 64 operations is 46 + 512 bytes plus the FCS, 4.6 us on the
  wire with the preamble and the gap. A readout of 256 words makes a frame of 1,458 bytes,
  11.8 us on the wire.
- Execution. An operation costs 7 ``eth_clk`` cycles in the master plus its bus transfer.
  A host port register takes 9 cycles in all.

The block RAM read ports are enabled only while their reader needs data, so port B never
reads an address that port A writes in the same cycle.
