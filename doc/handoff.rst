Board hand-off
==============

The region-of-interest hit extractor is one LFE5U-85F, speed grade 7, in the CABGA554
package. The board brings it four hit links and a seed link from the front ends, takes four
output lanes to the fitters, and gives it a 40 MHz machine clock, a 125 MHz oscillator, a
gigabit Ethernet PHY on RGMII and a 512Kx36 pipelined SRAM. This note collects what the
board and its integration must provide, with each figure marked as design (fixed by this
design or its documents), data sheet (from the device documents) or assumed (a figure of a
part or board that is not chosen yet). The figures of the place-and-route run that closed
the design are in the last section, in one table.


Pins and banks
--------------

The pin table in doc/pinout.rst (section Pin table) is the only source of ball
assignments. ``constraints/jroi.lpf`` is generated from it by ``tools/pinplan.py`` and
committed with it, and ``tools/test_pinplan.sh`` checks both against the device database.
The plan has been frozen since bc84bfc. It uses 165 of the 259 bonded I/O, 78 of them in
39 LVDS pairs (19 input and 20 output pairs).

.. list-table:: Banks
   :header-rows: 1

   * - Bank
     - VCCIO (V)
     - I/O standard
     - Content
   * - 0
     - 3.3
     - LVCMOS33
     - SRAM address, byte enables, control and ``sram_clk``
   * - 1
     - 3.3
     - LVCMOS33
     - SRAM data ``sram_dq[35:0]``
   * - 2
     - 2.5
     - LVDS
     - lane 2
   * - 3
     - 2.5
     - LVDS
     - hit links 2 and 3, the seed link, lane 3
   * - 4
     - 3.3
     - LVCMOS33
     - ``board_reset_n``, ``phy_reset_n``, ``led[3:0]``
   * - 6
     - 2.5
     - LVDS, LVCMOS25
     - ``clk_machine``, hit link 0, lane 0, RGMII and PHY management
   * - 7
     - 2.5
     - LVDS, LVCMOS25
     - hit link 1, lane 1, ``eth_clk``
   * - 8
     - as the configuration interface needs
     - none
     - configuration bank, no design pin

The LVDS banks run at 2.5 V and the SRAM and board banks at 3.3 V, so no bank needs both
supplies (design). The LVCMOS25 pins share the 2.5 V of banks 6 and 7, so the PHY's RGMII
and management signals and the oscillator output must be 2.5 V levels, while
``phy_reset_n`` leaves bank 4 at 3.3 V.

Every single-ended output has its drive and slew set in the LPF, and ``tools/pinplan.py``
stops when one has none. The LVDS pins have no such setting.

.. list-table:: Output buffer settings (design)
   :header-rows: 1

   * - Pins
     - DRIVE (mA)
     - SLEWRATE
     - PULLMODE
   * - SRAM, every address, control, clock and data pin
     - 8
     - FAST
     - default
   * - ``rgmii_txc``, ``rgmii_txd[3:0]``, ``rgmii_tx_ctl``
     - 8
     - FAST
     - default
   * - ``phy_mdio``
     - 4
     - SLOW
     - UP
   * - ``phy_mdc``, ``phy_reset_n``, ``led[3:0]``
     - 4
     - SLOW
     - default
   * - ``board_reset_n`` (input)
     - none
     - none
     - UP

The clock and data pins of the SRAM and of the RGMII transmit carry one setting each, so
their output buffers add no skew between clock and data. The board must fit series
terminations for 8 mA fast edges on those traces, or show on its own simulation that none
is needed (assumed). The on-chip pull-up on ``phy_mdio`` only holds the idle level, so
the board still needs the pull-up of the MDIO specification. The pull-up on
``board_reset_n`` keeps the design out of reset when nothing drives the pin.

The four status LEDs are driven high when their condition holds: ``led[0]`` main PLL
locked, ``led[1]`` every hit link up, ``led[2]`` seed link up, ``led[3]`` run.


LVDS termination
----------------

- Every LVDS input (the machine clock, four hit links and the seed link, 19 pairs) has the
  on-chip 100 ohm differential termination (``DIFFRESISTOR=100`` in the LPF). The board
  must not add a second terminator (design).
- The 20 output pairs sit on A/B pairs, the device's only true LVDS output sites, and the
  design sets no termination on them. They must be terminated with 100 ohm at the fitter's
  receiver (assumed).
- ``clk_machine`` is an LVDS input, so the machine clock must reach the board as an LVDS
  pair or be converted to one.


Clock sources
-------------

.. list-table:: Clock sources
   :header-rows: 1

   * - Clock
     - Ball
     - Frequency
     - Jitter and tolerance the design assumes
     - Source of the figure
   * - ``clk_machine``
     - W2 (LLC_GPLL0T)
     - 40 MHz, LVDS
     - no figure of its own. The main PLL's outputs are taken to have 0.10 ns of phase
       error between any two of them and 0.10 ns of duty-cycle error at 200 MHz
     - assumed
   * - ``hit_clk[3:0]``
     - H2, N6, H24, H25
     - 200 MHz forwarded, centred in the data eye
     - transmitter data-to-clock skew 0.20 ns, jitter of data against clock 0.10 ns peak to
       peak. One idle word per event absorbs a link clock slow against the machine clock
     - assumed (skew and jitter), design (idle word)
   * - ``seed_clk``
     - W25 (LRC_GPLL0T)
     - 200 MHz forwarded, any phase against the data
     - jitter of data against clock 0.10 ns peak to peak, seed PLL output jitter 0.10 ns
       peak to peak. The eye search takes up the data-to-clock skew
     - assumed (jitter), design (eye search)
   * - ``eth_clk``
     - K4 (PCLKT7_1)
     - 125 MHz local oscillator, LVCMOS25
     - within 100 ppm of 125 MHz
     - assumed
   * - ``rgmii_rxc``
     - H3 (PCLKT6_1)
     - 125 MHz from the PHY
     - within 100 ppm of 125 MHz
     - assumed

The main PLL makes the core (80 MHz), lane (100 MHz) and the two 200 MHz lane output
clocks from ``clk_machine``. The seed PLL locks to ``seed_clk``, and the seed receiver sets
the delay of its data in the eye. Each hit link runs on its
own clock through an edge clock and a divider. The PLL settings and every domain are in
doc/clocks.rst (sections PLLs and Hit link edge clocks). The testbench runs the forwarded
clocks at static offsets of up to 320 ppm from nominal with a slow wander of up to 100 ppm
(doc/testplan.rst, Stimulus). This is the range simulated, not a limit of the design.


Interface timing
----------------

Every budget is in doc/io_timing.rst, and ``python3 tools/io_budget.py`` adds it up. The
table below lists the figures that the board, the front ends, the fitter's receiver, the
PHY and the SRAM must meet. The assumed board skews correspond to traces matched within
about 7 mm in each LVDS and RGMII group and within about 15 mm on the SRAM bus.

.. list-table:: Figures the board must meet
   :header-rows: 1

   * - Interface
     - Figure
     - Value
     - Source
   * - Hit links
     - board skew, any pair to its clock
     - 0.05 ns
     - assumed
   * - Hit links
     - connector and cable skew, any pair to its clock
     - 0.10 ns
     - assumed
   * - Hit links
     - transmitter data-to-clock skew, and jitter of data against clock
     - 0.20 ns, 0.10 ns peak to peak
     - assumed
   * - Seed link
     - jitter of data against clock
     - 0.10 ns peak to peak
     - assumed
   * - Seed link
     - skew of data against ``seed_clk``
     - any, taken up by the eye search
     - design
   * - Seed link
     - idle symbols (lock symbol 0F53h) after a seed reset or a link drop, until the link
       is up
     - up to 94 us
     - design
   * - Output lanes
     - board skew and connector skew, any pair to its clock
     - 0.05 ns, 0.10 ns
     - assumed
   * - Output lanes
     - fitter receiver setup and hold
     - 0.30 ns
     - assumed
   * - SRAM
     - part
     - 512Kx36, pipelined, no bus turnaround, 3.3 V I/O, rated for 100 MHz
     - design
   * - SRAM
     - clock to output valid (tKHQV) and output hold (tKHQX)
     - 6.2 ns or less, 0.8 ns or more
     - design, from the read budget at the assumed pad figures
   * - SRAM
     - clock to low and to high impedance (tKHQX1, tKHQZ)
     - 1.5 ns, 5.0 ns
     - assumed
   * - SRAM
     - setup and hold of address, control and data (tAVKH, tDVKH, tKHAX, tKHDX)
     - 2.0 ns, 0.5 ns
     - assumed
   * - SRAM
     - board trace each way, skew of any line to ``sram_clk``
     - 0.5 ns, 0.10 ns
     - assumed
   * - RGMII
     - PHY mode
     - 1000 Mb/s full duplex, internal clock delay on for receive and for transmit, set by
       straps (MDIO stays idle)
     - design
   * - RGMII
     - receive data change after each ``rgmii_rxc`` edge at the PHY pins
     - 1.2 to 2.8 ns, that is 2.0 ns with a skew of -0.8 to +0.8 ns
     - design, from the PHY's TsetupT and TholdT of 1.20 ns assumed
   * - RGMII
     - PHY tolerance of transmit data against ``rgmii_txc`` (TskewT)
     - 0.50 ns
     - assumed
   * - RGMII
     - board skew, any line to its clock
     - 0.05 ns
     - assumed

Two rows are settings of the board rather than figures. The PHY must run RGMII with its
internal receive clock delay on. The design samples the receive data through a DELAYG in
``SCLK_CENTERED`` mode, which matches only the clock's insertion, so a PHY with its receive
delay off puts the data edges on the clock edges and fails the budget by about half a bit.
The design sends ``rgmii_txc`` edge-aligned, so the PHY's transmit delay must be on too.
The front ends' seed transmitter must send lock symbols whenever the seed link is down,
because the receiver searches its data eye on them before it locks. Records sent during
the search make taps fail and can split the eye.

The FPGA's own setup, hold and output skew at the pins come from the device documents
(doc/io_timing.rst, Method and sources), and they must be checked against the current data
sheet before sign-off:

- 0.32 ns setup and hold for the hit links (GDDRX2_RX.ECLK.Centered, from the ECP5
  High-Speed I/O Interface technical note)
- 0.52 ns setup and hold for the seed link and the RGMII receive (GDDRX1_RX.SCLK.Centered,
  data sheet)
- 0.30 ns of data invalid either side of the clock edge for the lanes, the SRAM outputs and
  the RGMII transmit (GDDRX1_TX.SCLK.Aligned, data sheet)
- 25 ps a tap for the DELAYF of the seed data, the nominal step of the data sheet

The SRAM pad figures (2.5 to 4.5 ns from the tx_fast edge to an LVCMOS33 pad at 8 mA and
fast slew, 0.5 and 1.5 ns input setup and hold, 0.2 ns between a tx_fast I/O cell in bank 0
and one in bank 1) are assumed, because the data sheet gives none for that structure. With all these
figures the budgets leave the margins below.

.. list-table:: Margins at the assumed figures
   :header-rows: 1

   * - Path
     - Margin (ns)
     - Remark
   * - Hit link 1, at the FPGA pins
     - 0.43 setup, 0.43 hold
     - links 0, 2 and 3 have 0.10 ns more
   * - Seed link, at the FPGA pins
     - 0.44 setup, 0.44 hold
     - after the eye search, with a tap of 25 ps (open point 1)
   * - Output lane, at the receiver
     - 0.10 setup, 0.10 hold
     - after the PLL phase, duty-cycle and clock tree terms
   * - SRAM address, control and write data
     - 2.40 setup, 3.90 hold
     -
   * - SRAM read data, tKHQV 5.0 ns and tKHQX 1.5 ns
     - 1.20 setup, 0.70 hold
     - taken on the falling tx_fast edge (open point 3)
   * - SRAM write then read, one idle cycle
     - 4.30
     -
   * - SRAM read then write, one idle cycle
     - 6.80
     -
   * - RGMII receive
     - 0.63 setup, 0.63 hold
     - with the PHY's receive delay on (open point 2)
   * - RGMII transmit
     - 0.15 setup, 0.15 hold
     -

The output lane margin is thin, because it carries three assumed figures of the main PLL
and its clock trees that no tool bounds. Inside the FPGA the transfers between the lane
clock and tx_fast rest on the same figures. The lane toggle taken on the falling tx_fast
edge tolerates 1.26 ns of tx_fast ahead of lane with its routed bound of 1.14 ns, just above
a quarter of the fast period, and 0.96 ns after the assumed skews (doc/clocks.rst,
Transfers between lane and tx_fast).

The open points are listed in doc/io_timing.rst (section Open points). Pad timing is not
checked by any tool, and no figure here was measured on a board.


Power-up and reset
------------------

The design sets no order on the supplies. The supply sequence is that of the device data
sheet. After configuration the design starts as follows (doc/clocks.rst, sections Resets
and Link start-up and relock):

1. Every reset synchronizer starts asserted, so each domain comes out of reset on the
   third edge of its own clock once that clock runs. ``board_reset_n`` (AA22, active low)
   resets every domain at any later time. The testbench holds it low for 1 us.
2. The host port runs on ``eth_clk`` and is reset only by ``board_reset_n``. It holds
   ``phy_reset_n`` low for 10 ms (1,250,000 ``eth_clk`` cycles) after its reset and then
   releases it. The PHY must take its straps within that time.
3. The main PLL locks to ``clk_machine``. Until it locks, the core, lane and lane output
   domains stay in reset and the lanes send no records. A later loss of lock resets them
   again.
4. Each hit link runs its start-up sequence on the core clock (hold 16, stop 8, release 8
   and start 8 core cycles, then up to 1,024 core cycles for the clock), then looks for
   16 idle words at one bit offset, and joins at the next event header. The front ends
   should send idle words from power-up.
5. The seed link holds its PLL in reset for 16 core cycles, waits up to 4,096 core cycles
   for lock and up to 1,024 for its clock. The receiver then steps the DELAYF of the seed
   data over its 128 taps, four lock symbols a tap, sets the tap in the eye, and locks on
   16 lock symbols. The link is up at most 94 us after the seed domain leaves its reset,
   and about 40 us when only the taps around one data transition fail. A link drop starts
   the search again.
6. The SRAM is held in sleep (``sram_zz`` high) while the lane domain is in reset, and the
   first access comes 8 lane cycles after the reset ends.

The host then configures the registers and sets ``run`` (doc/user_guide.rst). Nothing is
accepted from the links before that.


Configuration
-------------

The flow writes one compressed bitstream per seed (``ecppack --compress``). It sets no
configuration option of its own, so the bitstream takes ecppack's defaults, and the
configuration mode, the flash part and the loader are left to the board. Bank 8 carries no
design pin. The committed seed's bitstream is the one to load. After configuration the
host configures the design over Ethernet:

1. Read ``ID`` (0000h, 4A524F49h), ``VERSION`` (0001h, 00010005h for version 1.5) and
   ``BUILD`` (0006h). BUILD must equal the value that the flow printed for the bitstream
   (``check_build: PASS``).
2. Wait until ``STATUS`` (0003h) bits 6..0 are set and bit 7 is clear, which takes up to
   94 us after a reset for the seed link.
3. Read the seed link's ``EYE`` (0189h). Bit 31 is set once the search has ended with an
   eye.
4. Write the converter tables, the bin-base tables and the layer and lane registers.
5. Set ``CONTROL`` (0002h) bit 0.

The user guide gives each step.


Building the bitstream
----------------------

The build needs the tools of the machine image, which ``.ci/run`` checks for: Yosys with
its slang front end (``read_slang``), nextpnr-ecp5 with the Trellis database of the
LFE5U-85F, ecppack, Python 3, and GNU make. Verilator and Icarus Verilog are needed for
the tests only. From a clean checkout::

    make full

runs ``tools/flow.sh full``. It computes the BUILD value as the first 32 bits of the
SHA-256 of the RTL sources in the order of ``flow/rtl.f``, synthesizes with
``flow/synth.tcl`` (whose technology mapping, ``flow/ecp5_map.ys``, the units synthesized
alone share) into ``build/synth/KEY/`` with that value, and checks it in the netlist
with ``tools/check_build.py``, which stops the flow on any other value. For the sources of
09f5f31 the value is 5BA15FF3h. The flow then places and routes the committed seed 2 and
seeds 1, 3 and 4 side by side with ``flow/pnr.sh`` (nextpnr on one thread a seed, router1,
the placement regions of ``flow/regions.py``, among them the box that keeps the seed
domain beside its pins and the fixed sites of each lane's gearbox and queue block RAM
beside the lane's pins), packs each routed seed, and writes the
sign-off report ``build/full/KEY/summary.md`` through ``tools/pnr_report.py``. The report
ends with ``SIGN-OFF PASS`` when the committed seed and at least one other meet every
clock with no hold violation, every global clock is routed, and the crossing check passes.
The bitstream is ``build/full/KEY/seed2/jroi.bit``. Then::

    python3 tools/io_routed.py build/full/KEY/seed2
    python3 tools/io_budget.py --require-closed

check the routed I/O paths and the pad budgets. On run 28 seed 2 every routed row is within
its budget and the second command passes: 9 budget tables, every margin met, no routed
placeholder (doc/io_timing.rst, Figures from the routed design).

Each stage is keyed on the content of its inputs, so an unchanged stage is not run again.
``SEEDS`` selects other seeds, ``PNR_TIME_LIMIT`` (5 hours) ends a seed that does not
finish, and ``PNR_LEGALISE_LIMIT`` (1,200 s) ends a seed whose placement legalisation
stalls (release notes, Known issues). The time, disk and memory that the build takes are
in the table below.


Figures of the closing run
--------------------------

The figures below are those of release 1.0, apart from the routed I/O figures. Release 1.1
(VERSION 00010001h) adds the module hit mask and the occupancy counters on the same pins and
clocks, with the drive and slew settings of the output buffer table above, and is closed by
runs 32 and 33 with the committed seed 2 meeting every clock (runs/release-1.1.md). Release 1.2
(VERSION 00010002h) shortens the latency from trailer to header on the same pins and clocks
and is closed by run 35, ``make full`` from a clean clone of 15588ee, with the committed seed
2 meeting every clock (core 84.6 MHz, lanes 111.2 MHz, runs/release-1.2.md). Release 1.3
(VERSION 00010003h) repairs five faults of release 1.2 on the same pins and clocks. Its
release RTL, 5729a22, has not closed: the placer's legalisation stalled on every seed of run
38 with the floorplan's boxes, and without the bridge and seed boxes the Ethernet and seed
clocks fall far short (runs/release-1.3.md), so it has no bitstream to hand off yet.
Release 1.4 (VERSION 00010004h) repairs two faults of release 1.3 on the same pins and
clocks and has not closed either: the committed seed's legalisation stalled in run 42 and in
every floorplan tried after it (runs/release-1.4.md). With the synthesis of 90aaecd, which
builds small resets and enables into the logic, every seed of the flow legalises; run 49 on
the release 1.4 RTL routed seeds 2 and 4 with the lane clock at 90.9 and 90.5 MHz, below
its target. Release 1.5 (VERSION 00010005h, RTL of b9cae9f) adds timing cuts only and has
not closed: in run 50 seed 1 meets every clock, and the committed seed 2 had not finished
routing (runs/release-1.5.md).
The routed I/O figures of doc/io_timing.rst are those of run 35 seed 2.

The closing run is place-and-route run 28, ``make full`` from a clean clone of b41958a with
an empty build folder, on seeds 2 (committed), 1, 3 and 4, from 06:04 to 06:49 on 24
December. b41958a keeps the RTL of 09f5f31 and adds to ``flow/regions.py`` the fixed sites
of each lane's gearbox and queue block RAM. Its record is runs/release-1.0.md, and the
earlier tries on the same RTL are in runs/pnr-26-27-lane-gearbox.md: run 24 missed clk_fast
on lane 0's phase toggle, placed 30 tiles from its lane, and in run 27 the committed seed did
not finish routing within the 3-hour limit.

.. list-table:: Run 28, b41958a (RTL of 09f5f31)
   :header-rows: 1

   * - Figure
     - Seed 2
     - Seed 1
     - Seed 3
     - Seed 4
   * - clk_core, 80 MHz
     - 81.2
     - 85.1
     - 83.6
     - 75.1, missed
   * - clk_lane, 100 MHz
     - 108.0
     - 101.0
     - 113.3
     - 117.0
   * - clk_eth and clk_rgmii_rx, 125 MHz
     - 156.2, 163.3
     - 160.6, 144.0
     - 160.0, 166.2
     - 160.1, 166.3
   * - Hit links 0 to 3, 100 MHz
     - 123.3 to 125.0
     - 117.4 to 129.0
     - 116.6 to 131.0
     - 123.9 to 132.0
   * - Seed link, 100 and 200 MHz
     - 121.7, 788.0
     - 132.4, 686.8
     - 116.6, 788.0
     - 126.0, 726.7
   * - clk_fast, 200 MHz
     - 283.3
     - 281.2
     - 269.3
     - 278.2
   * - Hold violations
     - 0
     - 0
     - 0
     - 0
   * - Crossing rows within their bounds
     - 49 of 49
     - 49 of 49
     - 49 of 49
     - 49 of 49
   * - LUT sites of 83,640, flip-flops, DP16KD of 208
     - 65,113, 46,672, 176
     - 65,113, 46,672, 176
     - 65,113, 46,672, 176
     - 65,113, 46,672, 176
   * - Routed I/O paths within their budgets
     - all, in runs/release-1.0.md
     - not run
     - not run
     - not run
   * - Bitstream packs, compressed size
     - 1.77 MB
     - 1.77 MB
     - 1.77 MB
     - 1.77 MB
   * - Sign-off report of the run
     - SIGN-OFF PASS: seed 2 meets every clock, 2 of 3 other seeds meet every clock
     -
     -
     -

Seeds 5 and 6, run beside it from the same commit, also meet every clock (core 83.7 and
83.5 MHz). The core closes on the committed seed with 0.2 ns, which is known issue 1 of the
release notes.

The build resources were last recorded for run 19 (runs/pnr-19-query-paths.md, ``make
full`` on 86579de, whose design took 61,821 LUT sites). Its synthesis took 164 s and
1.47 GB of peak memory, each seed 3,019 to 4,681 s of router1 on one thread, and a seed
folder 290 MB of disk (routed netlist 232 MB, timing report 32 MB, text configuration
38 MB). The machine carries Yosys 0.69, nextpnr 0.11.1 and the ecppack of Project
Trellis 1.4. Run 28 took 45 minutes from the start of synthesis to the sign-off
report, with its four seeds side by side, while the committed seed of run 27 was still
routing when the 3-hour limit ended it.
