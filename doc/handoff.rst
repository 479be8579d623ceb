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
``phy_reset_n`` leaves bank 4 at 3.3 V. The LPF sets no drive strength, slew rate or pull
mode on any pin, so the tools' defaults apply (doc/io_timing.rst, open point 3).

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
       error and jitter between the two 200 MHz lane clocks
     - assumed
   * - ``hit_clk[3:0]``
     - H2, N6, H24, H25
     - 200 MHz forwarded, centred in the data eye
     - transmitter data-to-clock skew 0.20 ns, jitter of data against clock 0.10 ns peak to
       peak. One idle word per event absorbs a link clock slow against the machine clock
     - assumed (skew and jitter), design (idle word)
   * - ``seed_clk``
     - W25 (LRC_GPLL0T)
     - 200 MHz forwarded, centred in the data eye
     - as the hit links, and 0.10 ns peak to peak of seed PLL output jitter
     - assumed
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
clocks from ``clk_machine``. The seed PLL locks to ``seed_clk``. Each hit link runs on its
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
   * - Hit and seed links
     - board skew, any pair to its clock
     - 0.05 ns
     - assumed
   * - Hit and seed links
     - connector and cable skew, any pair to its clock
     - 0.10 ns
     - assumed
   * - Hit and seed links
     - transmitter data-to-clock skew, and jitter of data against clock
     - 0.20 ns, 0.10 ns peak to peak
     - assumed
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
     - 512Kx36, pipelined, no bus turnaround, 3.3 V I/O
     - design
   * - SRAM
     - clock to output valid (tKHQV)
     - 4.0 ns or less
     - design, from the read budget at the assumed pad figures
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
     - 1000 Mb/s full duplex, set by straps, PHY adds the clock delay on receive and on
       transmit, MDIO idle
     - design
   * - RGMII
     - PHY receive data valid before and after ``rgmii_rxc`` (TsetupT, TholdT)
     - 1.20 ns
     - assumed
   * - RGMII
     - PHY tolerance of transmit data against ``rgmii_txc`` (TskewT)
     - 0.50 ns
     - assumed
   * - RGMII
     - board skew, any line to its clock
     - 0.05 ns
     - assumed

The FPGA's own setup, hold and output skew at the pins come from the device documents
(doc/io_timing.rst, Method and sources), and they must be checked against the current data
sheet before sign-off:

- 0.32 ns setup and hold for the hit links (GDDRX2_RX.ECLK.Centered, from the ECP5
  High-Speed I/O Interface technical note)
- 0.52 ns setup and hold for the seed link and the RGMII receive (GDDRX1_RX.SCLK.Centered,
  data sheet)
- 0.30 ns of data invalid either side of the clock edge for the lanes, the SRAM outputs and
  the RGMII transmit (GDDRX1_TX.SCLK.Aligned, data sheet)

The SRAM pad figures (2.5 to 4.5 ns from the lane edge to an LVCMOS33 pad, 0.5 and 1.5 ns
input setup and hold) are assumed, because the data sheet gives none for that structure.
With all these figures the budgets leave the margins below. Where a budget has an open
term, a figure that neither the documents nor the routed report give, the margin is the
one before that term.

.. list-table:: Margins at the assumed figures
   :header-rows: 1

   * - Path
     - Margin (ns)
     - Remark
   * - Hit link 1, at the FPGA pins
     - 0.43 setup, 0.43 hold
     - links 0, 2 and 3 have 0.10 ns more
   * - Seed link, at the FPGA pins
     - 0.28 setup, 0.28 hold
     - before the sampling edge offset, which nothing places (open point 1)
   * - Output lane, at the receiver
     - 0.40 setup, 0.40 hold
     -
   * - SRAM address, control and write data
     - 2.30 setup, 3.80 hold
     -
   * - SRAM read data, with tKHQV 5.0 ns
     - -1.00 setup, 3.50 hold
     - a part with tKHQV of 4.0 ns closes at 0.00 (open point 3)
   * - SRAM write then read, one idle cycle
     - 4.90
     -
   * - SRAM read then write, one idle cycle
     - 7.40
     -
   * - RGMII receive
     - 0.63 setup, 0.63 hold
     - before the clock insertion that no data delay matches (open point 2)
   * - RGMII transmit
     - 0.15 setup, 0.15 hold
     -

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
   for lock and up to 1,024 for its clock, and is up once its receiver has locked on idle
   symbols.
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

1. Read ``ID`` (0000h, 4A524F49h) and ``VERSION`` (0001h, 00010000h for version 1.0).
2. Wait until ``STATUS`` (0003h) bits 6..0 are set and bit 7 is clear.
3. Write the converter tables, the bin-base tables and the layer and lane registers.
4. Set ``CONTROL`` (0002h) bit 0.

The user guide gives each step.


Building the bitstream
----------------------

The build needs the tools of the machine image, which ``.ci/run`` checks for: Yosys with
its slang front end (``read_slang``), nextpnr-ecp5 with the Trellis database of the
LFE5U-85F, ecppack, Python 3, and GNU make. The closing run used Yosys 0.69 (from its
synthesis log), and this machine carries nextpnr 0.11.1 and the ecppack of Project
Trellis 1.4. Verilator and Icarus Verilog are needed for the tests only. From a clean
checkout::

    make full

runs ``tools/flow.sh full``. It synthesizes with ``flow/synth.tcl`` into
``build/synth/KEY/``, places and routes the committed seed 2 and seeds 1, 3 and 4 side by
side with ``flow/pnr.sh`` (nextpnr on one thread a seed, router1, the placement regions of
``flow/regions.py``), packs each routed seed, and writes the sign-off report
``build/full/KEY/summary.md`` through ``tools/pnr_report.py``. The report ends with
``SIGN-OFF PASS`` when the committed seed and at least one other meet every clock with
no hold violation, every global clock is routed, and the crossing check passes. The
bitstream is ``build/full/KEY/seed2/jroi.bit``. Then::

    python3 tools/io_routed.py build/full/KEY/seed2
    python3 tools/io_budget.py --require-closed

check the routed I/O paths and the pad budgets. The second fails today on the SRAM read
(open point 3).

Each stage is keyed on the content of its inputs, so an unchanged stage is not run again.
``SEEDS`` selects other seeds, ``PNR_TIME_LIMIT`` (3 hours) ends a seed that does not
finish, and ``PNR_LEGALISE_LIMIT`` (1,200 s) ends a seed whose placement legalisation
stalls (README, known issue 12). The time, disk and memory that the build takes are in
the table below.


Figures of the closing run
--------------------------

The closing run is place-and-route run 19 (runs/pnr-19-query-paths.md), ``make full`` on
the RTL of 86579de with seeds 2, 1, 3, 4, 5 and 6. Synthesis time and memory are from the
Yosys log of that run's synthesis, and disk use from the run's build folders.

.. list-table:: Run 19
   :header-rows: 1

   * - Figure
     - Value
   * - Seeds that meet every clock
     - 2 (committed), 1, 3, 4 and 5. Seed 6 misses the core at 78.0 MHz. Sign-off PASS
   * - Core, 80 MHz
     - 83.8 MHz on seed 2, 83.8 to 91.0 on the closing seeds
   * - Lane, 100 MHz
     - 106.4 MHz on seed 2, 102.8 to 109.5 on the closing seeds
   * - eth_clk and RGMII receive, 125 MHz
     - 136.9 and 154.4 MHz on seed 2
   * - Hit links, 100 MHz
     - 118.8 to 130.1 MHz on seed 2
   * - Seed link, 100 and 200 MHz
     - 115.0 and 354.7 MHz on seed 2
   * - Lane output clock, 200 MHz
     - 323.2 MHz on seed 2
   * - Hold
     - no violation reported on any seed
   * - Clock crossings
     - 41 of 41 rows within their bounds on seeds 2 and 1
   * - Routed I/O paths
     - every figure within its budget, 36 of 36 SRAM data pins on their tristate registers
       (seed 2, doc/io_timing.rst)
   * - Utilisation, seed 2
     - 61,821 of 83,640 LUT sites (74 %), 46,117 flip-flops, 176 of 208 DP16KD, 67 of 156
       MULT18X18D, 2 of 4 PLLs, 4 of 4 CLKDIVF
   * - Synthesis
     - 164 s, 1.47 GB peak memory, 98 MB of output
   * - Place and route, a seed
     - 3,019 to 4,681 s of router1, one thread each, with run 20 beside it. Memory not
       recorded
   * - Disk, a seed folder
     - 290 MB (routed netlist 232 MB, timing report 32 MB, text configuration 38 MB)
   * - Bitstream
     - 1.74 MB compressed (seed 2)
