Clock and reset plan
====================

The extractor runs in twelve clock domains, with the four hit links counted one by one. Two
PLLs serve the core, the lanes and the seed link, each hit link runs on its own forwarded
clock through an edge clock and a divider, and the host port runs on a local oscillator and
on the PHY's receive clock.

.. list-table:: Clock domains
   :header-rows: 1

   * - Domain
     - Rate
     - Source
     - Users
   * - core
     - 80 MHz
     - main PLL CLKOP, also its feedback
     - converters, router, layer stores, window generator, engines, multicast, registers
   * - lane
     - 100 MHz
     - main PLL CLKOS
     - lane transmitters, lane timebase, SRAM controller, spy
   * - tx_fast
     - 200 MHz
     - main PLL CLKOS2, rising edges on those of lane
     - ODDRX1F of the 16 lane data pairs, every I/O register of the SRAM
   * - tx_fast90
     - 200 MHz
     - main PLL CLKOS3, 1.25 ns after tx_fast
     - ODDRX1F of the four forwarded lane clocks
   * - rx_hit[k]
     - 100 MHz
     - ``hit_clk[k]``, 200 MHz, through ECLKSYNCB and CLKDIVF /2
     - hit link receiver k, IDDRX2F
   * - rx_seed
     - 100 MHz
     - seed PLL CLKOS
     - seed receiver
   * - rx_seed_fast
     - 200 MHz
     - seed PLL CLKOP, in phase with ``seed_clk``
     - IDDRX1F of the seed pair, 2:4 gearbox
   * - eth_tx
     - 125 MHz
     - ``eth_clk``, local oscillator
     - RGMII transmit, MAC, register bus master, bridges, host resets
   * - eth_rx
     - 125 MHz
     - ``rgmii_rxc`` from the PHY
     - RGMII receive

The machine clock enters on LLC_GPLL0T and the seed clock on LRC_GPLL0T, so each reaches its
PLL without a general route. The pins of every clock are in the pin and bank plan
(doc/pinout.rst).


PLLs
----

Both PLLs run the VCO at 800 MHz with CLKOP as feedback, so 80, 100 and 200 MHz are exact
divisions. A CPHASE of DIV-1 gives zero phase, and every step above it delays the output by
one VCO cycle (1.25 ns). CLKOS3 of the main PLL takes one step, which is 90 degrees at
200 MHz and puts the forwarded lane clock edges in the centre of the data eyes. The seed PLL
locks CLKOP to ``seed_clk``, whose edges the transmitter places in the centre of the data
eyes. The clock insertion delay from the PLL to the IDDRX1F is not compensated and belongs
to the input timing budget of the seed link.

.. list-table:: PLL settings
   :header-rows: 1

   * - Setting
     - Main PLL
     - Seed PLL
   * - Input (MHz)
     - 40
     - 200
   * - CLKI_DIV
     - 1
     - 1
   * - CLKFB_DIV
     - 2
     - 1
   * - FEEDBK_PATH
     - CLKOP
     - CLKOP
   * - PFD (MHz)
     - 40
     - 200
   * - VCO (MHz)
     - 800
     - 800
   * - CLKOP
     - 80 MHz, DIV 10, CPHASE 9
     - 200 MHz, DIV 4, CPHASE 3
   * - CLKOS
     - 100 MHz, DIV 8, CPHASE 7
     - 100 MHz, DIV 8, CPHASE 7
   * - CLKOS2
     - 200 MHz, DIV 4, CPHASE 3
     - unused
   * - CLKOS3
     - 200 MHz, DIV 4, CPHASE 4, 90 degrees
     - unused

The main PLL is placed on the lower-left PLL site next to its input pin. Its lock gates the
resets of core, lane and tx_fast. The eth domains ignore it, so the host port keeps
answering while the PLL is out, and core and lane accesses get ``err``.


Hit link edge clocks
--------------------

Each hit link needs an IDDRX2F, which needs a 100 MHz SCLK divided from its own 200 MHz edge
clock, so each link takes one of the four CLKDIVF dividers (two on each side). nextpnr pairs
a divider with the edge clock of the same index, so the two links of one side must use
ECLKSYNC 0 and ECLKSYNC 1 of their banks (DR-11).

.. list-table:: Edge clock per hit link
   :header-rows: 1

   * - Link
     - Bank
     - ECLKSYNC
     - CLKDIVF
     - How the index is reached
   * - 0
     - 6
     - 0
     - left 0
     - direct
   * - 1
     - 7
     - 1
     - left 1
     - through the left ECLKBRIDGECS, which drives ECLK1 only
   * - 2
     - 3
     - 0
     - right 0
     - direct, the first edge clock of bank 3
   * - 3
     - 3
     - 1
     - right 1
     - the second edge clock of bank 3

The index is set by structure, because nextpnr 0.11 gives the edge clocks of a bank the
lowest free index and overrides placement attributes on these cells. The pin plan moved
hit link 2 into bank 3 for that reason. The I/O skeleton run places all four links as in
the table (runs/ooc-io.md). Which of links 2 and 3 gets ECLK0 depends on nextpnr's cell
order, and both orders are legal.

The data pairs pass through DELAYG in ``ECLK_CENTERED`` mode (``ECLKBRIDGE_CENTERED`` on
link 1), which matches the data delay to the edge clock insertion.


I/O gearing
-----------

.. list-table:: Gearing
   :header-rows: 1

   * - Interface
     - Primitives
     - Clocks
     - Ratio
   * - Hit link data (12 pairs)
     - DELAYG, IDDRX2F
     - ECLK 200 MHz, SCLK 100 MHz
     - 4 bits per SCLK cycle and pair
   * - Seed data
     - DELAYF, IDDRX1F, 2:4 gearbox
     - rx_seed_fast, rx_seed
     - 2 bits per fast cycle, 4 per rx_seed cycle
   * - Lane data (16 pairs)
     - 2:1 gearbox, ODDRX1F
     - lane, tx_fast
     - 16 bits per lane cycle, 2 per fast cycle and pair
   * - Lane clocks (4 pairs)
     - ODDRX1F with constant inputs 1 and 0
     - tx_fast90
     - 200 MHz clock
   * - RGMII receive
     - DELAYG (``SCLK_CENTERED``), IDDRX1F
     - eth_rx
     - 2 bits per cycle and pin
   * - RGMII transmit
     - ODDRX1F, and one with constant inputs for ``rgmii_txc``
     - eth_tx
     - 2 bits per cycle and pin
   * - SRAM address, control and write data
     - ODDRX1F with equal inputs, loaded from lane in the middle of each lane cycle
     - lane, tx_fast
     - single data rate, launched on the tx_fast edge of a lane edge
   * - SRAM clock
     - ODDRX1F with equal inputs, high from the middle of each lane cycle to its end
     - tx_fast
     - rises in the middle of each lane cycle
   * - SRAM read data
     - IDDRX1F, falling-edge sample three quarters into the lane cycle
     - tx_fast, lane
     - single data rate
   * - SRAM data enable
     - tristate register of each ``sram_dq`` I/O cell (``g_release[*].release_q``)
     - tx_fast
     - single data rate, with the write data

The PHY adds the RGMII clock delays in both directions, so the FPGA sends its clock
edge-aligned and samples the receive data on the edges of ``rgmii_rxc``, through a DELAYG
that matches the clock's insertion. The lane clocks
have constant data inputs, so the tx_fast90 domain has no crossing. Every output of these
interfaces, the SRAM's data enable too, leaves from an I/O cell register. The timing budget
of every interface is in doc/io_timing.rst.


Clock crossings
---------------

nextpnr times each clock alone. It does not time paths between two PLL outputs or between
unrelated clocks, and it ignores ``set_false_path``. Every crossing is therefore one of a few
fixed structures, and its routed delay is bounded from the nextpnr report. We checked on a
two-flop test design that nextpnr 0.11 lists a path between CLKOP and CLKOS of one EHXPLLL,
and one between two unrelated input clocks, as cross-domain paths without judging them.

The endpoints are the first registers of each structure, named as nextpnr names the cells
(``*`` matches any text). A reset synchronizer asserts asynchronously, so every stage is a
first register. Synthesis may name the last stage after the net it drives, at either level of
the hierarchy, and a bit of a held copy after the value it drives (``u_spy.frozen_core``), so
the rows list those names too. The async domain stands for a pin or a primitive input
without a clock.

.. list-table:: Crossing bounds
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Structure
     - Endpoints
     - Bound (ns)
   * - Link FIFO
     - rx_hit
     - core
     - gray-pointer FIFO, reset as a unit
     - ``g_link[*].u_rx.u_fifo.u_cross.wr_ptr_gray_meta_*``,
       ``g_link[*].u_rx.u_fifo.u_cross.u_wr_req_at_rd.stage_*``,
       ``g_link[*].u_rx.u_fifo.u_cross.u_wr_ack_at_rd.stage_*``
     - 10.0
   * - Link FIFO return
     - core
     - rx_hit
     - gray-pointer FIFO, reset as a unit, and the gray count of words held in block RAM
     - ``g_link[*].u_rx.u_fifo.u_cross.rd_ptr_gray_meta_*``,
       ``g_link[*].u_rx.u_fifo.u_cross.u_rd_req_at_wr.stage_*``,
       ``g_link[*].u_rx.u_fifo.u_cross.u_rd_ack_at_wr.stage_*``, ``g_link[*].u_rx.u_fifo.u_held.dst_gray_meta_*``
     - 10.0
   * - Link counters
     - rx_hit
     - core
     - gray-coded event count
     - ``g_link[*].u_rx.u_cnt_*.dst_gray_meta_*``
     - 10.0
   * - Link clock monitor
     - rx_hit
     - core
     - divided toggle, three-stage synchronizer
     - ``g_link[*].u_rx.u_monitor.u_sync.stage_*``
     - 12.5
   * - Link lock and bit offset
     - rx_hit
     - core
     - two-stage synchronizer
     - ``g_link[*].u_rx.u_locked.stage_*``, ``g_link[*].u_rx.g_offset[*].u_offset.stage_*``
     - 12.5
   * - Link start-up controls
     - core
     - rx_hit, async
     - asynchronous control, held eight core cycles
     - ``g_link[*].u_rx.g_direct.u_eclk``, ``g_link[*].u_rx.g_bridge.u_eclk``,
       ``g_link[*].u_rx.u_divider``, ``hit_data[*]$tr_io$IOL``
     - 100.0
   * - Link domain reset
     - core
     - rx_hit
     - reset synchronizer, asynchronous assert
     - ``g_link[*].u_rx.u_rst_link.stage_*``, ``g_link[*].u_rx.rst_link_*``,
       ``g_link[*].u_rx.link_hold_TRELLIS_FF_LSR*``
     - 10.0
   * - Accept
     - core
     - rx_hit
     - two-stage synchronizer
     - ``g_link[*].u_rx.u_accept.stage_*``
     - 10.0
   * - Seed FIFO
     - rx_seed
     - core
     - gray-pointer FIFO, reset as a unit
     - ``u_seed.u_fifo.wr_ptr_gray_meta_*``, ``u_seed.u_fifo.u_wr_req_at_rd.stage_*``,
       ``u_seed.u_fifo.u_wr_ack_at_rd.stage_*``
     - 10.0
   * - Seed FIFO return
     - core
     - rx_seed
     - gray-pointer FIFO, reset as a unit
     - ``u_seed.u_fifo.rd_ptr_gray_meta_*``, ``u_seed.u_fifo.u_rd_req_at_wr.stage_*``,
       ``u_seed.u_fifo.u_rd_ack_at_wr.stage_*``
     - 10.0
   * - Seed counters
     - rx_seed
     - core
     - gray-coded event count
     - ``u_seed.u_cnt_*.dst_gray_meta_*``
     - 10.0
   * - Seed clock monitor and lock
     - rx_seed
     - core
     - divided toggle, three-stage synchronizer
     - ``u_seed.u_monitor.u_sync.stage_*``, ``u_seed.u_locked.stage_*``
     - 12.5
   * - Seed domain reset
     - core
     - rx_seed
     - reset synchronizer, asynchronous assert
     - ``u_seed.u_rst_seed.stage_*``, ``u_seed.rst_seed_*``
     - 10.0
   * - Seed eye status
     - rx_seed
     - core
     - word held under a four-phase request, two-stage synchronizer
     - ``u_seed.eye_core_*``, ``u_seed.u_eye_request.stage_*``
     - 12.5
   * - Seed eye acknowledge
     - core
     - rx_seed
     - two-stage synchronizer, never reset
     - ``u_seed.u_eye_acknowledge.stage_*``
     - 10.0
   * - Seed gearbox
     - rx_seed_fast
     - rx_seed
     - same-PLL gearbox, coincident edges
     - ``u_seed.nibble_*``
     - 5.0
   * - Seed delay control
     - rx_seed
     - rx_seed_fast
     - same-PLL, coincident edges; the DELAYF steps on the rising edge of MOVE, and no clock of
       the I/O cell samples MOVE or LOADN
     - ``seed_data$tr_io$IOL``
     - 5.0
   * - Seed delay end flag
     - rx_seed_fast
     - rx_seed
     - same-PLL, coincident edges; CFLAG changes only after a step and is read at least a
       symbol later
     - ``u_seed.end_seen*``
     - 5.0
   * - Lane timebase
     - lane
     - rx_seed
     - gray-coded counter, two-stage synchronizer
     - ``u_seed.lane_gray_meta_*``
     - 10.0
   * - Lane timebase to the multicast
     - lane
     - core
     - gray-coded counter, two-stage synchronizer
     - ``u_core.u_query.u_multicast.lane_gray_meta_*``
     - 10.0
   * - Lane queue
     - core
     - lane
     - gray-pointer FIFO, reset as a unit
     - ``g_lane[*].u_tx.u_queue.wr_ptr_gray_meta_*``, ``g_lane[*].u_tx.u_queue.u_wr_req_at_rd.stage_*``,
       ``g_lane[*].u_tx.u_queue.u_wr_ack_at_rd.stage_*``
     - 10.0
   * - Lane queue return
     - lane
     - core
     - gray-pointer FIFO, reset as a unit
     - ``g_lane[*].u_tx.u_queue.rd_ptr_gray_meta_*``, ``g_lane[*].u_tx.u_queue.u_rd_req_at_wr.stage_*``,
       ``g_lane[*].u_tx.u_queue.u_rd_ack_at_wr.stage_*``
     - 10.0
   * - Lane gearbox phase
     - lane
     - tx_fast
     - same-PLL toggle, taken on the falling tx_fast edge a quarter lane period later
     - ``g_lane[*].u_tx.toggle_fall*``
     - 1.14
   * - Lane gearbox
     - lane
     - tx_fast
     - same-PLL transfer, loaded on the tx_fast edge half a lane period later
     - ``g_lane[*].u_tx.first_bit*``, ``g_lane[*].u_tx.second_bit*``,
       ``g_lane[*].u_tx.held_half*``
     - 3.0
   * - SRAM pin phase
     - lane
     - tx_fast
     - same-PLL toggle, taken on the falling tx_fast edge a quarter lane period later
     - ``u_spy.u_sram.toggle_fall*``
     - 1.14
   * - SRAM pin registers
     - lane
     - tx_fast
     - same-PLL transfer, loaded on the tx_fast edge half a lane period later
     - ``u_spy.u_sram.pin_*``
     - 3.0
   * - SRAM read data
     - tx_fast
     - lane
     - same-PLL transfer, taken on the lane edge half a lane period later
     - ``u_spy.u_sram.read_data*``
     - 3.0
   * - Lane counter reset
     - core
     - lane
     - reset synchronizer, asynchronous assert
     - ``g_lane[*].u_tx.u_rst_counters.stage_*``, ``g_lane[*].u_tx.rst_counters_core*``,
       ``g_lane[*].u_tx.counters_clear_*``
     - 10.0
   * - Spy capture
     - core
     - lane
     - gray-pointer FIFO, reset as a unit
     - ``u_spy.u_capture_fifo.wr_ptr_gray_meta_*``, ``u_spy.u_capture_fifo.u_wr_req_at_rd.stage_*``,
       ``u_spy.u_capture_fifo.u_wr_ack_at_rd.stage_*``
     - 10.0
   * - Spy capture return
     - lane
     - core
     - gray-pointer FIFO, reset as a unit
     - ``u_spy.u_capture_fifo.rd_ptr_gray_meta_*``, ``u_spy.u_capture_fifo.u_rd_req_at_wr.stage_*``,
       ``u_spy.u_capture_fifo.u_rd_ack_at_wr.stage_*``
     - 10.0
   * - Spy ring state
     - lane
     - core
     - held copy with a toggle, two-stage synchronizer, copy renewed every 16 lane cycles
     - ``u_spy.u_snapshot_sync.stage_*``, ``u_spy.snapshot_core*``, ``u_spy.frozen_core*``,
       ``u_spy.write_pointer_core*``, ``u_spy.wraps_core*``, ``u_spy.records_core*``
     - 12.5
   * - Status LEDs
     - core
     - async
     - output pin, no receiving register
     - ``led[*]$tr_io``
     - 25.0
   * - PHY reset
     - eth_tx
     - async
     - output pin, no receiving register
     - ``phy_reset_n$tr_io``
     - 16.0
   * - Register request to core
     - eth_tx
     - core
     - toggle handshake, data held until the acknowledge
     - ``u_core_bridge.req_toggle_pipe_*``, ``u_core_bridge.t_addr_*``, ``u_core_bridge.t_wdata_*``,
       ``u_core_bridge.t_we_*``
     - 12.5
   * - Register reply from core
     - core
     - eth_tx
     - toggle handshake, data held until the acknowledge
     - ``u_core_bridge.ack_toggle_pipe_*``, ``u_core_bridge.rdata_capture_*``
     - 8.0
   * - Register request to lane
     - eth_tx
     - lane
     - toggle handshake, data held until the acknowledge
     - ``u_lane_bridge.req_toggle_pipe_*``, ``u_lane_bridge.t_addr_*``, ``u_lane_bridge.t_wdata_*``,
       ``u_lane_bridge.t_we_*``
     - 10.0
   * - Register reply from lane
     - lane
     - eth_tx
     - toggle handshake, data held until the acknowledge
     - ``u_lane_bridge.ack_toggle_pipe_*``, ``u_lane_bridge.rdata_capture_*``
     - 8.0
   * - Target reset flags
     - core, lane
     - eth_tx
     - OR of the root reset and the bridge's reset copy, three-stage synchronizer, the third
       stage in the bridge
     - ``core_down_sync_*``, ``lane_down_sync_*``, ``u_core_bridge.down_near*``,
       ``u_lane_bridge.down_near*``
     - 8.0
   * - Core domain reset
     - async, eth_tx
     - core
     - reset synchronizer, asynchronous assert
     - ``u_clocks.u_rst_core.stage_*``, ``u_clocks.rst_core_*``, ``rst_core_root*``
     - 12.5
   * - Lane domain reset
     - async, eth_tx
     - lane
     - reset synchronizer, asynchronous assert
     - ``u_clocks.u_rst_lane.stage_*``, ``u_clocks.rst_lane_*``, ``rst_lane_root*``,
       ``u_rst_timebase.stage_*``, ``rst_timebase*``
     - 10.0
   * - Host link and seed resets
     - eth_tx
     - core
     - three-stage synchronizer, level held 64 eth_tx cycles
     - ``host_reset_sync[0]*``
     - 12.5
   * - Host port reset
     - async
     - eth_tx
     - reset synchronizer, asynchronous assert
     - ``u_clocks.u_rst_eth.stage_*``, ``u_clocks.rst_eth_*``, ``rst_eth_root*``
     - 8.0
   * - Receive domain reset
     - eth_tx
     - eth_rx
     - reset synchronizer, asynchronous assert
     - ``u_eth.u_rst_rx.stage_*``, ``u_eth.rst_rx_*``
     - 8.0
   * - Receive frames
     - eth_rx
     - eth_tx
     - gray-pointer FIFO, reset as a unit
     - ``u_eth.u_rx_fifo.wr_ptr_gray_meta_*``, ``u_eth.u_rx_fifo.u_wr_req_at_rd.stage_*``,
       ``u_eth.u_rx_fifo.u_wr_ack_at_rd.stage_*``
     - 8.0
   * - Receive frames return
     - eth_tx
     - eth_rx
     - gray-pointer FIFO, reset as a unit
     - ``u_eth.u_rx_fifo.rd_ptr_gray_meta_*``, ``u_eth.u_rx_fifo.u_rd_req_at_wr.stage_*``,
       ``u_eth.u_rx_fifo.u_rd_ack_at_wr.stage_*``
     - 8.0
   * - Receive overruns
     - eth_rx
     - eth_tx
     - gray-coded event count
     - ``u_eth.u_overrun_count.dst_gray_meta_*``
     - 8.0

The bounds follow from the structure.

- A gray-coded bus may skew by less than the shorter of the two periods, so that the reader
  never sees two changes in flight.
- A synchronizer or a handshake is bounded by the destination period. A handshake's data
  are held by the sender from the request until the acknowledge, so they are stable for at
  least two destination cycles before they are sampled.
- A reset synchronizer is bounded by the destination period. Its input presets every stage
  as soon as it arrives, so the route only delays the assertion, and every source holds the
  level far longer than that (a host reset for 64 eth_tx cycles). The release is retimed by
  the stages, and the route must bring it to every stage of one synchronizer within a
  destination period. The stages then leave reset in order, and the last one still follows
  a stage that had a whole period to settle. The arrival of each stage is measured from the
  launching edge or pin, so an arrival within the period also bounds the skew between the
  stages.
- The spy's ring state is copied into ``snapshot`` in the lane domain every 16 lane cycles
  (160 ns), with a toggle in the same edge. The core takes the copy on the edge after the
  toggle has passed its two stages, at least two and at most three core periods (37.5 ns)
  after the toggle reaches the first stage. The next copy comes 160 ns after the last, so a
  copy is never taken while it changes. There is no acknowledge, and the schedule relies on
  core and lane coming from one PLL. With every bit and the toggle within one core period,
  the copy has settled before it is sampled, as in a handshake.
- A same-PLL transfer between lane and tx_fast never loads on an edge that coincides with
  its launch edge. Its bound is set by the skew between the two clocks that it must
  tolerate, which is derived in the next section. The seed gearbox still moves its data
  between coincident edges of the seed PLL's outputs. Its bound is one fast period, and
  its hold side relies on the skew between those outputs staying below a flip-flop's
  clock-to-out plus its route.
- The link start-up controls act on primitives whose inputs are asynchronous, and each
  level is held for at least eight core cycles.
- A status LED is read by eye, and ``phy_reset_n`` is held low for 10 ms after the eth reset.
  Their bounds of two source periods only catch a route that has gone astray.
- The SRAM data enable is bounded by the margin before the routed terms of the write then
  read turnaround in doc/io_timing.rst, because the FPGA must have released ``sram_dq`` before
  the SRAM drives it.

An asynchronous source (a pin or a PLL lock) may reach only a reset synchronizer, or a
two-stage synchronizer when it is a status level.

Transfers between lane and tx_fast
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane transmitters and the SRAM controller move data from lane to tx_fast and, for the
SRAM read data, back. Both clocks come from one VCO, so their edges keep a fixed relation,
but nextpnr times neither the paths between them nor the skew of their two global trees at
the flip-flops. Every such transfer is therefore built so that it tolerates that skew by a
wide margin, and its routed arrival is bounded by a row above.

The tx_fast side first learns where the lane cycle starts. Each unit has its own lane
toggle, which a flip-flop takes on the falling edges of tx_fast (``toggle_fall``). These
edges lie a quarter lane period (2.5 ns) from every lane edge on both sides, so the sample
never races the toggle. A second flip-flop on the rising edge marks the tx_fast cycle that
ends in the middle of a lane cycle (``load_next`` in the lanes, ``mid_load`` in the SRAM
controller). Data then cross on that middle edge:

- lane to tx_fast, loaded half a lane period (5 ns) after the launching lane edge and
  half a lane period before the next one (the lane symbol, every SRAM pin register);
- tx_fast to lane, launched on the middle edge and taken on the next lane edge, 5 ns later
  (the SRAM read data).

We write s for the lead of the tx_fast edges on the lane edges at the two flip-flops of a
transfer, a for the routed arrival of its row, and t_su and t_h for the setup and hold of
the capturing flip-flop. A falling tx_fast edge also moves against the lane edges by the
tx_fast duty-cycle error d, 0.10 ns assumed as in the SRAM read budget (doc/io_timing.rst),
so d enters the toggle row on both sides and no other row. The Trellis timing database of
speed grade 7, which nextpnr uses, gives a slice flip-flop a setup of 0 and a hold of at
most 0.27 ns on its data inputs.
The last column takes a at its bound on the setup side and at 0 on the hold side.

.. list-table:: Skew that each transfer tolerates
   :header-rows: 1

   * - Transfer
     - tx_fast early (s > 0)
     - tx_fast late (s < 0)
     - With the row's bound
   * - Lane toggle to ``toggle_fall``, in the lanes and the SRAM controller
     - 2.5 - d - a - t_su
     - 2.5 - d + a - t_h
     - 1.26 ns and 2.13 ns
   * - Lane symbol and SRAM pin registers, loaded on the middle edge
     - 5.0 - a - t_su
     - 5.0 + a - t_h
     - 2.00 ns and 4.73 ns
   * - SRAM read data, taken on the lane edge
     - 5.0 + a - t_h
     - 5.0 - a - t_su
     - 4.73 ns and 2.00 ns
   * - Forwarded lane clock on tx_fast90, against the lane data on tx_fast
     - 0.30 ns
     - 0.30 ns
     - no row, the tree skew is a term of the output lane budget

The phase toggle sets the smallest tolerance, 1.26 ns with tx_fast early, just above a
quarter of the fast period (1.25 ns), and 0.96 ns after the assumed skews (below). Its
bound of 1.14 ns is the longest arrival that keeps the tolerance above the quarter period,
and it leaves 0.68 ns of route after the flip-flop's clock-to-out of at most 0.46 ns. The
I/O skeleton run of runs/ooc-io-02-gearbox-phase.md gave 1.09 ns, lane 0 of run 22 routed
1.29 ns and, placed freely, the toggle sample of lane 0 went far from its lane in run 24
and routed up to 3.19 ns, so the earlier bounds of 1.2 and 1.5 ns left the tolerance at
0.90 ns. Since each lane's gearbox is bound to fixed sites beside its pins
(doc/floorplan.rst, Fixed sites), the lanes' row routes 1.092 ns on every seed of runs 27
and 28. The SRAM controller's toggle routed 0.885 to 1.092 ns on those seeds while placed
freely (runs/release-1.0.md). Bound beside ``sram_clk`` since run 29, it routes 1.052 ns on
seeds 2 and 1 (runs/pnr-29-sram-toggle-sites.md). A seed that routes it over 1.14 ns fails
the crossing check.
Every other transfer tolerates at least 2.00 ns.

No data pass into tx_fast90, because the forwarded clock's ODDRX1F has constant inputs, so
the lane clock pins depend only on the skew of the tx_fast90 tree against the tx_fast tree
at the lane I/O cells. That skew is a term of the output lane budget (doc/io_timing.rst), where the
receiver's window leaves 0.30 ns for it after the PLL's phase error and the duty-cycle
error at the falling edges, and no change of the logic can widen it.

The design relies on the following figures, which are assumed, because the data sheet
gives no skew between two outputs of one PLL and nextpnr models every global route of a
clock with the same delay:

- 0.10 ns of phase error between two outputs of the main PLL;
- 0.20 ns between the global trees of two of its outputs at the same flip-flops or I/O
  cells, beyond the routed figure of ``tools/io_routed.py``;
- 0.10 ns of duty-cycle error of tx_fast, and the same between the falling edges of
  tx_fast90 and tx_fast.

The transfers between lane and tx_fast rely on the first two, 0.30 ns, which leaves the
phase toggle 0.96 ns and every other transfer at least 1.70 ns. The output lane budget
carries all three as terms of its own and closes with 0.10 ns. Every SRAM pin is on
tx_fast, so no SRAM budget depends on the first two, and only the read takes the duty-cycle
error.

Before this structure, the lane gearbox took the symbol and the lane toggle on every tx_fast
edge, including the one that coincides with the lane edge that launches them. It
tolerated tx_fast late by no more than a flip-flop's clock-to-out plus its route less the
hold (a few tenths of a nanosecond), and a wrong sample of the toggle moved the load onto
the racing edge.

Untimed crossings
~~~~~~~~~~~~~~~~~

nextpnr 0.11 has no timing arc from the LOCK output of an EHXPLLL or into its RST input.
These crossings never appear in the report, and a row of the bounds table would match
nothing. They are listed apart, each with registers of its structure.

.. list-table:: Untimed crossings
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Structure
     - Registers
     - Untimed at
   * - Seed PLL lock
     - async
     - core
     - two-stage synchronizer of a status level
     - ``u_seed.u_lock.stage_*``
     - LOCK of the seed PLL
   * - Seed PLL reset
     - core
     - async
     - register held for the 16 core cycles of the hold state
     - ``u_seed.pll_reset*``
     - RST of the seed PLL
   * - Main PLL lock status
     - async
     - core
     - two-stage synchronizer of a status level
     - ``u_core.lock_meta*``
     - LOCK of the main PLL

The main PLL lock also reaches the core, lane and timebase reset synchronizers through the
LUT that takes the board reset, and the reset rows bound that LUT's output from the board
reset pin.

The check cannot bound these paths. It only requires every pattern of a row to match a cell
of the report, so that the structure is still there under that name, and it fails the row
if the report times one of its registers as a crossing endpoint between its domains, which
would move it into the bounds table.

LUT RAM data
~~~~~~~~~~~~

The crossing FIFO of each hit link keeps its 16 words in LUT RAM, written on the link clock
and read into ``ram_data`` on the core clock. A word is written on the link edge that also
advances the Gray write pointer, so the first pointer stage in core (``wr_ptr_gray_meta``)
cannot take the new value before that edge. The Gray compare enables the read from the
second stage, and ``ram_data`` takes the word on the second core edge after the first stage
has taken the pointer. The word therefore has at least two core periods, 25.0 ns, from its
write edge to the read register. Release 1.1 compared a binary copy of the pointer, one
register later, and gave it three.

The report does not tie a word to the pointer bit that announces it, so the check cannot
count on the pointer's actual route. We keep the pointer's whole bound out of the window as
margin and hold the word's path to two core periods less the bound of the Link FIFO row,
25.0 - 10.0 = 15.0 ns. The block RAM of every other crossing FIFO is read the same way, after
its pointer has crossed, and never shows as a fabric path.

nextpnr 0.11 has no arc from the write clock of a LUT RAM to its read data, so the path
never appears in the report as a crossing. The check adds two parts:

- the write clock to read data delay of a LUT RAM slice (``SDPRAME``, WCK to F) from the
  Trellis timing database of speed grade 7, 0.823 ns at most;
- the routed arrival at each read register over a net driven by the RAM. nextpnr measures it
  from the core edge through the read address, so the sum errs long by the read address
  path.

The data, the address (``wr_ptr``) and the write enable reach the RAM's write ports (WD, WAD,
WRE) on the link clock, and nextpnr holds them to a link period. The check requires all three
kinds of port in the report, launched and taken in the row's From domain, and every read
register of the row fed by a net from the RAM in its To domain. A row fails if its RAM or its
read registers match nothing, or if a read register takes its data from other logic.

.. list-table:: LUT RAM crossings
   :header-rows: 1

   * - Crossing
     - From
     - To
     - RAM
     - Read registers
     - Bound (ns)
   * - Link FIFO data
     - rx_hit
     - core
     - ``g_link[*].u_rx.u_fifo.u_cross.g_lut_ram.mem*``
     - ``g_link[*].u_rx.u_fifo.u_cross.ram_data*``
     - 15.0

Misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~

- **SRAM data enable.** In the routed run of 2b4be0a one enable flip-flop reached the 36
  tristate controls in up to 5.333 ns (``sram_dq[32]``) against 4.9 ns, and with a copy for
  each byte lane seed 1 of run 11 still took 7.135 ns (``sram_dq[29]``). Each data pin now
  has its own release register in the tristate register of its I/O cell, so no fabric route
  is left after it and the row has left the bounds table. ``tools/io_routed.py`` fails a
  routed design in which any data pin takes its tristate control from elsewhere.
- **Host reset levels.** The ``RESET`` register drove each domain's request from the compare
  of its 64-cycle timer with zero, and the level could glitch as the timer passed a power of
  two, which at the link and seed reset synchronizer could count one host reset twice. The
  request is now registered (``domain_reset``).
- **Spy ring state.** The copy has no acknowledge, and its timing holds only while core and
  lane come from the main PLL at 80 and 100 MHz.

The router1 run of seed 1 on the RTL of 2b4be0a (``flow/pnr.sh`` of 3616c9f, with
``--detailed-timing-report``) gives the figures above. The check ends with
``crossings: 41 passed, 1 failed`` on it, the failure being the SRAM data enable.

The check
~~~~~~~~~

Place and route is run with ``--report`` and ``--detailed-timing-report``. The detailed
report lists every net with the launch clock of its first endpoint, and each endpoint with
its own clock and its arrival time, which runs from the launching clock edge through the
logic and the routes to the endpoint. ``tools/check_crossings.py`` reads that report and
the three tables above. It takes every endpoint whose clock differs from its launch clock, and
the endpoint must match a row of the bounds table by its domains and one of its patterns,
with an arrival within the bound of the row. A crossing endpoint that matches no row fails
the check, so logic between two domains cannot slip through, and so does a row that matches
nothing in the report, unless it is marked as not built. An endpoint reached from several
clocks is listed once per clock, but the report names only one of them, so such an endpoint
is held to the tightest bound of the rows that list it. The LUT RAM rows are built as
described above, with the write clock delay read from the timing database
(``--timing-db``). A clock net that maps to no domain, a missing report, section or timing
database, or an entry that cannot be parsed stops the check with an error.

.. code-block:: sh

   python3 tools/check_crossings.py build/full/<key>/seed1/report.json

The check prints one line per row with its worst endpoint and one line per unlisted
endpoint. The last line counts passed rows, and failed rows together with unlisted
endpoints, and the check exits non-zero on any failure.

A design that holds only some of the crossings, such as the I/O skeleton of
``tools/ooc_io.sh``, is checked with ``--row`` for each row that it carries. Every other row
and every unlisted endpoint then go unchecked, and the last line says so. That is never a
sign-off of the crossings.

.. code-block:: sh

   python3 tools/check_crossings.py build/io/skeleton/report.json --row "Link FIFO data"


Resets
------

Every domain has its own reset synchronizer, which asserts asynchronously and releases on
the third clock edge after its input falls.

.. list-table:: Reset sources
   :header-rows: 1

   * - Domain
     - Reset by
   * - core
     - board reset, main PLL unlock, ``RESET`` bit 0
   * - lane, tx_fast
     - board reset, main PLL unlock, ``RESET`` bit 6
   * - rx_hit[k]
     - core reset, the link's start-up sequencer (clock loss, ``RESET`` bit k+1)
   * - rx_seed, rx_seed_fast
     - core reset, seed PLL unlock, clock loss, ``RESET`` bit 5
   * - eth_tx, eth_rx
     - board reset only

A host reset through the ``RESET`` register is long enough for every destination to see it.
What each reset does to the data path is in the specification.

Crossing FIFOs
~~~~~~~~~~~~~~

Each crossing FIFO is reset as a unit (DR-4), so no pointer is ever cleared on one side
alone.

1. A side that enters reset raises a request and freezes its pointers.
2. The other side answers with an acknowledge and clears its own pointers.
3. The requester clears its pointers when the acknowledge arrives.
4. Each side stays in reset until the other side's acknowledge has fallen again.

Both sides hold ``wr_ready`` and ``rd_valid`` low until the handshake has finished. While a
hit link is down, its start-up sequencer holds the core side of its FIFO in reset, so the
core side stays flushed and the handshake completes only once the link clock runs again.

The lane queue's read side takes the lane reset through one more register of its own
(``rst_queue_read``), whose only loads are in the queue, so it enters and leaves reset one
lane cycle after the rest of the lane. An entry taken in that first cycle goes to the
entry stage or the framing, which are already in reset.

The lane queue's write side (``rst_queue_write`` in ``rtl/lane_tx.sv``) and the read side of
the spy's capture FIFO (``rst_capture_read`` in ``rtl/spy_unit.sv``) take their resets
the same way, from registers of their own beside the FIFO, one cycle after the rest of
their domain. A word taken in that cycle comes from or goes to logic that is already in
reset. The queue may still accept a word from the multicast, which is in reset, and the
queue's unit reset then drops it with the rest of the queue. A word read from the capture
FIFO goes to the spy's ring, which is in reset. Each register is clocked by its own domain
and loaded from that domain's reset copy, so neither adds a row to the crossing bounds.

Counters that cross (link hits, CRC errors, framing losses, skipped events, receive
overruns) run free in the source domain and are added up in the destination from their
gray code, so a reset of either side never shows as a jump.

Register bridges
~~~~~~~~~~~~~~~~

The register bus master and the master side of every bridge are in eth_tx, which stops only
for the board reset (DR-5). A bridge carries one transfer by a request toggle into the
target domain and an acknowledge toggle back, with address, data and read data held by
their sender until the other side has answered.

- A request to a domain that is down (in reset, or its clock lost) is answered with ``err``
  at once. A domain that goes down while a request is out aborts it with ``err``.
- The down flag is the OR of the domain's root reset and the bridge's own reset copy. The
  root asserts as soon as the main PLL loses lock, while the copy is registered on the
  target clock and does not rise while that clock is stopped. The copy keeps the flag up
  until the target side has been through its reset.
- A request without an answer within the bus time-out gets ``err``, and the bridge waits for
  the late acknowledge before it takes the next request. A request raised during that wait
  while the target is down is answered with ``err`` at once, because a stopped target
  never sends the late acknowledge.
- The target's toggles are cleared by its own reset, and the master clears its own while the
  target is down, so both ends agree when the target comes back and the first access after
  the reset is neither repeated nor lost. The target side stays in reset for ``HOLD``
  target cycles after ``t_rst`` falls, so that it never takes the toggle of the cut request
  for a new one (DR-50, derived below).
- A reset of the master side alone leaves the request toggle as it is, because the target
  side may still be serving the cut transfer. The master then waits in RESYNC, as after a
  time-out, until the answer toggle equals its request toggle, and drops that answer. A
  request raised meanwhile is held and taken after it. As after a time-out, the bridge
  does not time this wait, and the bus master's watchdog of 1,024 eth cycles ends a request
  whose target never answers (DR-51). When the target is down during the master's reset,
  both toggles are cleared and the master starts in IDLE.

There are bridges into core and lane only. No register lives in a link domain: the link
status and counters are kept in core, so a read of a link register never waits on a link
clock.

Target reset hold
^^^^^^^^^^^^^^^^^

The cleared request toggle must have passed the target's three-stage synchronizer before
the target side leaves reset. We count from the target edge on which ``t_rst`` rises and
take the shortest reset as one target cycle, so the count does not depend on the reset
synchronizer.

- The down flag reaches the first eth stage within its crossing bound of 8 ns and is taken
  by an eth edge at most 8 ns later, a metastable first edge included. The second stage
  and ``down_near`` follow, and the master clears its toggle on the next edge, at most 40 ns
  after the reset rose.
- The cleared toggle reaches ``req_toggle_pipe[0]`` within the request bound, 12.5 ns into
  core and 10 ns into lane, so at most 52.5 ns or 50 ns after the reset rose. The first
  stage takes it by core edge 5 or lane edge 6, and the third stage holds it from core
  edge 7 (87.5 ns) or lane edge 8 (80 ns).
- A one-cycle reset is seen on edge 1, and the hold keeps the side in reset on edges 2 to
  1 + ``HOLD``. That must reach edge 7 on core and edge 8 on lane, so ``HOLD`` must be at
  least 6 and 7.

We take ``HOLD`` = 8 for both bridges, one lane cycle and two core cycles above the need.
The hold does not delay the clear of the answer toggle, which still falls on the first
target edge of the reset, one target period (at least 10 ns) after the down flag's source
rises. Both routes are bounded by 8 ns, so the flag reaches its first eth stage at least
2 ns ahead of the cleared toggle. Both then pass three eth stages, and the master's state
decision takes the down flag first, so a cut request sees the target down no later than
its cleared answer toggle (DR-52). A request taken after the down flag has fallen waits in
``req_toggle_pipe`` for at most the hold, 100 ns on core, far inside the bus time-out.


Link start-up and relock
------------------------

The start-up sequencer of each hit link runs on the core clock, so that it works while the
link clock is missing. It follows the reset synchronization of the GDDRX2 receive interface
in the ECP5 and ECP5-5G High-Speed I/O Interface technical note: the divider leaves reset
while the edge clock is stopped, so that CLKDIVF and every IDDRX2F start on the same edge.

.. list-table:: Start-up sequence
   :header-rows: 1

   * - State
     - Core cycles
     - ECLKSYNCB stop
     - CLKDIVF and IDDRX2F reset
     - Link domain reset
   * - hold
     - 16
     - no
     - yes
     - yes
   * - stop
     - 8
     - yes
     - yes
     - yes
   * - release
     - 8
     - yes
     - no
     - yes
   * - start
     - 8
     - no
     - no
     - yes
   * - wait for clock
     - until present, at most 1,024
     - no
     - no
     - no
   * - run
     - until the clock is lost or the host resets the link
     - no
     - no
     - no

The clock monitor divides the link clock by eight in the link domain and samples the result
in core. The clock is present after nine edges, each within 64 core cycles of the last, and
lost when no edge comes for 64 core cycles. A wait that ends without the clock restarts the
sequence from hold.

In run, the receiver searches for lock (16 idle words at one offset), forwards from the next
header, and the link joins the next event that the sequencer opens. A framing error returns
the receiver to the lock search without a reset. A lost clock or a host reset restarts the
sequence, and the link is down in core from that moment until it has relocked.

The seed link has its own sequencer in core, because a lost seed clock also unlocks the
seed PLL. It holds the PLL in reset for 16 core cycles, waits up to 4,096 core cycles for
lock and up to 1,024 for the clock monitor, and then runs. A time-out, a lost clock, an
unlock or a host reset starts it again from hold. Once the seed domain leaves its reset,
the receiver searches the data eye by stepping the DELAYF of the seed data over its 128
taps, sets the delay to the centre of the eye and then locks on idle symbols, as the
interface note describes. A framing error starts the search again without a reset. The
seed link is up when the sequencer runs and the receiver has locked, at most 94 us after
the seed domain reset ends.

The EYE register is a 32-bit word of the seed domain. It crosses into core whole: the seed
side holds it in ``eye_held`` and raises a request, and the core copies it when the
synchronized request rises and answers with an acknowledge. The seed side changes the held
word only while both are low, and sends the word again after each of its resets. The core
clears the word's eye flag at once when the sequencer leaves run, because a lost seed clock
stops the handshake.
