Pin and bank plan
=================

The extractor sits on an LFE5U-85F in the CABGA554 package. Every LVDS pair is in the four
side banks (2, 3, 6 and 7) at 2.5 V, because only those banks have true LVDS outputs and
on-chip differential termination. Lane k sits in one side bank with its clock and four data
pairs (lane 0 in bank 6, 1 in bank 7, 2 in bank 2, 3 in bank 3). Hit links 0 and 1 are in
banks 6 and 7, and hit links 2 and 3 share bank 3 (see the edge clocks below). The SRAM takes
the two top banks at 3.3 V, and the board reset, the PHY reset and the status LEDs go to
bank 4 at 3.3 V. The configuration bank 8 is not used by the design.

We use 165 of the 259 bonded I/O, 78 of them in 39 LVDS pairs. The bank table is checked
against the pin table by ``tools/pinplan.py``. A differential pair counts as two pins, and
the last column gives the A/B pairs that the package bonds out.

.. csv-table:: Bank use
   :header: Bank, VCCIO, Pins used, Pins bonded, LVDS output pairs, A/B pairs bonded
   :widths: 8, 8, 10, 10, 14, 14

   0, 3.3, 30, 32, 0, 16
   1, 3.3, 36, 40, 0, 20
   2, 2.5, 10, 32, 5, 8
   3, 2.5, 30, 48, 5, 12
   4, 3.3, 6, 14, 0, 7
   6, 2.5, 34, 48, 5, 12
   7, 2.5, 19, 32, 5, 8
   8, , 0, 13, 0, 6

Side banks
----------

- The 20 output pairs sit on A/B pairs, the only true LVDS output sites. Banks 6 and 3 have
  12 A/B pairs and banks 7 and 2 have 8, so every side bank keeps at least two A/B pairs free.
- LVDS inputs are on C/D pairs, except the clock of hit link 2. A hit link's clock and its
  three data pairs are in one bank, because its edge clock reaches only its own bank.
- The forwarded hit clocks are on PCLKT6_0 (H2), PCLKT7_0 (N6), PCLKT3_1 (H24) and
  PCLKT3_0 (H25). PCLKT3_1 is the A pin of an A/B pair, the only free clock pin left in bank 3.
- The 40 MHz machine clock enters on LLC_GPLL0T (W2) and feeds the main PLL directly. The
  seed clock enters on LRC_GPLL0T (W25) and feeds the seed PLL, and the seed data pair is the
  next C/D pair up (U26).
- Every LVDS input gets the on-chip 100 ohm termination (``DIFFRESISTOR=100``). The board
  must not add a second terminator.
- Bank 6 also holds the RGMII interface and the PHY management pins at 2.5 V. The receive
  clock is on PCLKT6_1 (H3) with the receive pins on the next A/B pins, and the transmit group
  follows below the unbonded rows. Bank 7 holds the 125 MHz oscillator on PCLKT7_1 (K4),
  whose partner ball L4 stays unused.
- The VREF balls (N2, H5) are used as ordinary I/O, because the design has no referenced
  I/O standard.

Edge clocks
-----------

Each side has two CLKDIVF dividers, and nextpnr pairs a divider with the edge clock of its
own index, so the two hit links of one side must use ECLKSYNC 0 and ECLKSYNC 1 (review item
DR-11). Hit link 0 uses ECLKSYNC 0 of bank 6 and link 1 ECLKSYNC 1 of bank 7. Links 2 and 3
use ECLKSYNC 0 and 1 of bank 3. The pin table records the index in its ECLKSYNC column. The
check and the pin test design below hold the table to what nextpnr 0.11 actually does:

- nextpnr gives the edge clocks of a bank the lowest free index, so a hit link alone in its
  bank gets ECLKSYNC 0. The RTL has no attribute that changes this.
- The left ECLKBRIDGECS drives ECLK1 only. Hit link 1 (bank 7) reaches ECLKSYNC 1 because its
  clock passes through that bridge (``CLK0`` and ``CLK1`` both on ``hit_clk[1]``, ``SEL`` low)
  before its ECLKSYNCB. The hit link receiver must be built that way.
- The right bridge drives ECLK0 only, so no hit link alone in bank 2 or 3 can reach ECLKSYNC
  1. We therefore moved hit link 2 from bank 2 into bank 3, where nextpnr gives link 2
  ECLKSYNC 0 and link 3 ECLKSYNC 1. Lane 2 stays in bank 2.

The plan with hit link 2 in bank 2 (clock on PCLKT2_0) fails in packing with
``ERROR: failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI``, because links 2 and 3
both get ECLK0. Without the bridge, links 0 and 1 fail the same way on the left
(``failed to route bank 6 ECLK0 to X0/Y46/CLKDIV0.CLKI``).

Top banks and bank 4
--------------------

- Bank 0 holds the SRAM address, byte-write enables, control and clock (30 of 32 pins). The
  GPLL input pair A2/A3 is left free.
- Bank 1 holds the 36 data pins (36 of 40). The balls E13/E14 and A24/A25 are left free.
- Bank 4 holds ``board_reset_n``, ``phy_reset_n`` and ``led[3:0]``.

Pin table
---------

There is one row for every port bit of ``jroi_top``. For an LVDS port the ball is the true
pin (PIO A or C) and the complement ball is its pair partner. The function column gives the
ball's own special function from the device database, even where the design does not use it.

.. csv-table:: Pins
   :header: Port, Ball, Complement, Bank, PIO, Pair, Standard, Dir, VCCIO, ECLKSYNC, Function

   clk_machine,   W2,   W3,  6, C, C/D, LVDS,     in,    2.5, ,  LLC_GPLL0T_IN
   hit_clk[0],    H2,   H1,  6, C, C/D, LVDS,     in,    2.5, 0, PCLKT6_0
   hit_data[0],   K3,   L3,  6, C, C/D, LVDS,     in,    2.5, ,  GR_PCLK6_1
   hit_data[1],   K1,   L1,  6, C, C/D, LVDS,     in,    2.5, ,
   hit_data[2],   N3,   M3,  6, C, C/D, LVDS,     in,    2.5, ,
   hit_clk[1],    N6,   N5,  7, C, C/D, LVDS,     in,    2.5, 1, PCLKT7_0
   hit_data[3],   M6,   M4,  7, C, C/D, LVDS,     in,    2.5, ,  GR_PCLK7_0
   hit_data[4],   H4,   L5,  7, C, C/D, LVDS,     in,    2.5, ,
   hit_data[5],   H5,   H6,  7, C, C/D, LVDS,     in,    2.5, ,  VREF1_7
   hit_clk[2],    H24,  J24, 3, A, A/B, LVDS,     in,    2.5, 0, PCLKT3_1
   hit_data[6],   P21,  N23, 3, C, C/D, LVDS,     in,    2.5, ,
   hit_data[7],   R21,  T23, 3, C, C/D, LVDS,     in,    2.5, ,
   hit_data[8],   U21,  U23, 3, C, C/D, LVDS,     in,    2.5, ,
   hit_clk[3],    H25,  H26, 3, C, C/D, LVDS,     in,    2.5, 1, PCLKT3_0
   hit_data[9],   K24,  L24, 3, C, C/D, LVDS,     in,    2.5, ,  GR_PCLK3_1
   hit_data[10],  K26,  L26, 3, C, C/D, LVDS,     in,    2.5, ,
   hit_data[11],  N24,  M24, 3, C, C/D, LVDS,     in,    2.5, ,
   seed_clk,      W25,  W24, 3, C, C/D, LVDS,     in,    2.5, ,  LRC_GPLL0T_IN
   seed_data,     U26,  T26, 3, C, C/D, LVDS,     in,    2.5, ,
   lane_clk[0],   W4,   V6,  6, A, A/B, LVDS,     out,   2.5, ,
   lane_data[0],  T3,   U3,  6, A, A/B, LVDS,     out,   2.5, ,
   lane_data[1],  P2,   P1,  6, A, A/B, LVDS,     out,   2.5, ,
   lane_data[2],  V1,   U2,  6, A, A/B, LVDS,     out,   2.5, ,
   lane_data[3],  V3,   W1,  6, A, A/B, LVDS,     out,   2.5, ,
   lane_clk[1],   D4,   D3,  7, A, A/B, LVDS,     out,   2.5, ,
   lane_data[4],  D2,   E1,  7, A, A/B, LVDS,     out,   2.5, ,
   lane_data[5],  F2,   F1,  7, A, A/B, LVDS,     out,   2.5, ,
   lane_data[6],  F5,   F4,  7, A, A/B, LVDS,     out,   2.5, ,
   lane_data[7],  J6,   K6,  7, A, A/B, LVDS,     out,   2.5, ,
   lane_clk[2],   D23,  D24, 2, A, A/B, LVDS,     out,   2.5, ,
   lane_data[8],  D25,  E26, 2, A, A/B, LVDS,     out,   2.5, ,
   lane_data[9],  F25,  F26, 2, A, A/B, LVDS,     out,   2.5, ,
   lane_data[10], F22,  F23, 2, A, A/B, LVDS,     out,   2.5, ,
   lane_data[11], J21,  K21, 2, A, A/B, LVDS,     out,   2.5, ,
   lane_clk[3],   W23,  V21, 3, A, A/B, LVDS,     out,   2.5, ,
   lane_data[12], T24,  U24, 3, A, A/B, LVDS,     out,   2.5, ,
   lane_data[13], P25,  P26, 3, A, A/B, LVDS,     out,   2.5, ,
   lane_data[14], V26,  U25, 3, A, A/B, LVDS,     out,   2.5, ,
   lane_data[15], V24,  W26, 3, A, A/B, LVDS,     out,   2.5, ,
   eth_clk,       K4,   ,    7, A, A/B, LVCMOS25, in,    2.5, ,  PCLKT7_1
   rgmii_rxc,     H3,   ,    6, A, A/B, LVCMOS25, in,    2.5, ,  PCLKT6_1
   rgmii_rx_ctl,  J3,   ,    6, B, A/B, LVCMOS25, in,    2.5, ,  PCLKC6_1
   rgmii_rxd[0],  K2,   ,    6, A, A/B, LVCMOS25, in,    2.5, ,  GR_PCLK6_0
   rgmii_rxd[1],  J1,   ,    6, B, A/B, LVCMOS25, in,    2.5, ,
   rgmii_rxd[2],  L2,   ,    6, A, A/B, LVCMOS25, in,    2.5, ,
   rgmii_rxd[3],  M1,   ,    6, B, A/B, LVCMOS25, in,    2.5, ,
   rgmii_txc,     P4,   ,    6, A, A/B, LVCMOS25, out,   2.5, ,
   rgmii_tx_ctl,  P5,   ,    6, B, A/B, LVCMOS25, out,   2.5, ,
   rgmii_txd[0],  P6,   ,    6, C, C/D, LVCMOS25, out,   2.5, ,
   rgmii_txd[1],  N4,   ,    6, D, C/D, LVCMOS25, out,   2.5, ,
   rgmii_txd[2],  R4,   ,    6, A, A/B, LVCMOS25, out,   2.5, ,
   rgmii_txd[3],  T5,   ,    6, B, A/B, LVCMOS25, out,   2.5, ,
   phy_mdc,       N1,   ,    6, A, A/B, LVCMOS25, out,   2.5, ,
   phy_mdio,      N2,   ,    6, B, A/B, LVCMOS25, inout, 2.5, ,  VREF1_6
   phy_reset_n,   AA23, ,    4, B, A/B, LVCMOS33, out,   3.3, ,
   sram_a[0],     B4,   ,    0, A, A/B, LVCMOS33, out,   3.3, ,
   sram_a[1],     A4,   ,    0, B, A/B, LVCMOS33, out,   3.3, ,
   sram_a[2],     D5,   ,    0, A, A/B, LVCMOS33, out,   3.3, ,
   sram_a[3],     C5,   ,    0, B, A/B, LVCMOS33, out,   3.3, ,
   sram_a[4],     E6,   ,    0, A, A/B, LVCMOS33, out,   3.3, ,
   sram_a[5],     D6,   ,    0, B, A/B, LVCMOS33, out,   3.3, ,
   sram_a[6],     C6,   ,    0, A, A/B, LVCMOS33, out,   3.3, ,
   sram_a[7],     B6,   ,    0, B, A/B, LVCMOS33, out,   3.3, ,
   sram_a[8],     A5,   ,    0, A, A/B, LVCMOS33, out,   3.3, ,
   sram_a[9],     A6,   ,    0, B, A/B, LVCMOS33, out,   3.3, ,
   sram_a[10],    A8,   ,    0, A, A/B, LVCMOS33, out,   3.3, ,
   sram_a[11],    A9,   ,    0, B, A/B, LVCMOS33, out,   3.3, ,
   sram_a[12],    B8,   ,    0, A, A/B, LVCMOS33, out,   3.3, ,
   sram_a[13],    C8,   ,    0, B, A/B, LVCMOS33, out,   3.3, ,
   sram_a[14],    E8,   ,    0, A, A/B, LVCMOS33, out,   3.3, ,
   sram_a[15],    D8,   ,    0, B, A/B, LVCMOS33, out,   3.3, ,
   sram_a[16],    D9,   ,    0, A, A/B, LVCMOS33, out,   3.3, ,
   sram_a[17],    C9,   ,    0, B, A/B, LVCMOS33, out,   3.3, ,
   sram_a[18],    E10,  ,    0, A, A/B, LVCMOS33, out,   3.3, ,
   sram_bw_n[0],  D10,  ,    0, B, A/B, LVCMOS33, out,   3.3, ,
   sram_bw_n[1],  C10,  ,    0, A, A/B, LVCMOS33, out,   3.3, ,
   sram_bw_n[2],  B10,  ,    0, B, A/B, LVCMOS33, out,   3.3, ,
   sram_bw_n[3],  A10,  ,    0, A, A/B, LVCMOS33, out,   3.3, ,
   sram_ce_n,     A11,  ,    0, B, A/B, LVCMOS33, out,   3.3, ,
   sram_we_n,     C11,  ,    0, A, A/B, LVCMOS33, out,   3.3, ,  GR_PCLK0_1
   sram_adv_ld_n, B11,  ,    0, B, A/B, LVCMOS33, out,   3.3, ,  GR_PCLK0_0
   sram_oe_n,     E11,  ,    0, A, A/B, LVCMOS33, out,   3.3, ,  PCLKT0_1
   sram_cke_n,    D11,  ,    0, B, A/B, LVCMOS33, out,   3.3, ,  PCLKC0_1
   sram_zz,       A12,  ,    0, A, A/B, LVCMOS33, out,   3.3, ,  PCLKT0_0
   sram_clk,      A13,  ,    0, B, A/B, LVCMOS33, out,   3.3, ,  PCLKC0_0
   sram_dq[0],    D13,  ,    1, A, A/B, LVCMOS33, inout, 3.3, ,  PCLKT1_0
   sram_dq[1],    D14,  ,    1, B, A/B, LVCMOS33, inout, 3.3, ,  PCLKC1_0
   sram_dq[2],    C13,  ,    1, A, A/B, LVCMOS33, inout, 3.3, ,  GR_PCLK1_0
   sram_dq[3],    C14,  ,    1, B, A/B, LVCMOS33, inout, 3.3, ,  GR_PCLK1_1
   sram_dq[4],    B13,  ,    1, A, A/B, LVCMOS33, inout, 3.3, ,
   sram_dq[5],    B14,  ,    1, B, A/B, LVCMOS33, inout, 3.3, ,
   sram_dq[6],    A14,  ,    1, A, A/B, LVCMOS33, inout, 3.3, ,
   sram_dq[7],    A15,  ,    1, B, A/B, LVCMOS33, inout, 3.3, ,
   sram_dq[8],    D16,  ,    1, A, A/B, LVCMOS33, inout, 3.3, ,
   sram_dq[9],    E16,  ,    1, B, A/B, LVCMOS33, inout, 3.3, ,
   sram_dq[10],   B16,  ,    1, A, A/B, LVCMOS33, inout, 3.3, ,
   sram_dq[11],   C16,  ,    1, B, A/B, LVCMOS33, inout, 3.3, ,
   sram_dq[12],   A16,  ,    1, A, A/B, LVCMOS33, inout, 3.3, ,
   sram_dq[13],   A17,  ,    1, B, A/B, LVCMOS33, inout, 3.3, ,
   sram_dq[14],   B17,  ,    1, A, A/B, LVCMOS33, inout, 3.3, ,
   sram_dq[15],   C17,  ,    1, B, A/B, LVCMOS33, inout, 3.3, ,
   sram_dq[16],   D17,  ,    1, A, A/B, LVCMOS33, inout, 3.3, ,
   sram_dq[17],   E17,  ,    1, B, A/B, LVCMOS33, inout, 3.3, ,
   sram_dq[18],   C18,  ,    1, A, A/B, LVCMOS33, inout, 3.3, ,
   sram_dq[19],   D18,  ,    1, B, A/B, LVCMOS33, inout, 3.3, ,
   sram_dq[20],   E19,  ,    1, A, A/B, LVCMOS33, inout, 3.3, ,
   sram_dq[21],   D19,  ,    1, B, A/B, LVCMOS33, inout, 3.3, ,
   sram_dq[22],   C19,  ,    1, A, A/B, LVCMOS33, inout, 3.3, ,
   sram_dq[23],   B19,  ,    1, B, A/B, LVCMOS33, inout, 3.3, ,
   sram_dq[24],   A18,  ,    1, A, A/B, LVCMOS33, inout, 3.3, ,
   sram_dq[25],   A19,  ,    1, B, A/B, LVCMOS33, inout, 3.3, ,
   sram_dq[26],   A21,  ,    1, A, A/B, LVCMOS33, inout, 3.3, ,
   sram_dq[27],   A22,  ,    1, B, A/B, LVCMOS33, inout, 3.3, ,
   sram_dq[28],   B21,  ,    1, A, A/B, LVCMOS33, inout, 3.3, ,
   sram_dq[29],   C21,  ,    1, B, A/B, LVCMOS33, inout, 3.3, ,
   sram_dq[30],   D21,  ,    1, A, A/B, LVCMOS33, inout, 3.3, ,
   sram_dq[31],   E21,  ,    1, B, A/B, LVCMOS33, inout, 3.3, ,
   sram_dq[32],   C22,  ,    1, A, A/B, LVCMOS33, inout, 3.3, ,
   sram_dq[33],   D22,  ,    1, B, A/B, LVCMOS33, inout, 3.3, ,
   sram_dq[34],   A23,  ,    1, A, A/B, LVCMOS33, inout, 3.3, ,
   sram_dq[35],   B23,  ,    1, B, A/B, LVCMOS33, inout, 3.3, ,
   board_reset_n, AA22, ,    4, A, A/B, LVCMOS33, in,    3.3, ,
   led[0],        AB24, ,    4, A, A/B, LVCMOS33, out,   3.3, ,
   led[1],        AA24, ,    4, B, A/B, LVCMOS33, out,   3.3, ,
   led[2],        AB25, ,    4, A, A/B, LVCMOS33, out,   3.3, ,
   led[3],        AA25, ,    4, B, A/B, LVCMOS33, out,   3.3, ,

Constraints
-----------

The LPF is generated from the pin table and committed with it::

    tools/pinplan.py check doc/pinout.rst
    tools/pinplan.py lpf doc/pinout.rst -o constraints/jroi.lpf

The check reads the Trellis I/O database of the LFE5U-85F and the port list of
``rtl/jroi_top.sv`` (outside the ``JROI_SIM_BUS`` block) and fails on any fault. It checks
every ball against the package and its pair partner, bank, PIO and special function, the
LVDS output sites and their count, the clock and PLL reference pins, one VCCIO per bank and
the I/O standard against it, balls used twice, the edge clock indices of the hit links, the
bank table, and that rows and port bits match one to one. The ``lpf`` command writes nothing
unless the check passes. Note that nextpnr accepts an LVDS output on a C pin without a
warning, so the check is the only guard against that fault.

The LPF constrains only the true pin of each LVDS pair, as nextpnr places the complement
itself. It carries the input clock rates:

.. list-table::
   :header-rows: 1

   * - Port
     - Rate
   * - ``clk_machine``
     - 40 MHz
   * - ``hit_clk[3:0]``
     - 200 MHz
   * - ``seed_clk``
     - 200 MHz
   * - ``eth_clk``
     - 125 MHz
   * - ``rgmii_rxc``
     - 125 MHz

The internal clocks (PLL outputs and divided edge clocks) are derived by nextpnr from these.

Tests
-----

``tools/test_pinplan.sh`` runs in about 20 seconds on one core:

- the check on this table, which must pass;
- the LPF regenerated and compared with the committed one;
- the check with a missing I/O database, which must fail;
- a pin test design (``pinplan.py stub``) that carries the clocking of the plan, with the
  main and seed PLLs, an ECLKSYNCB, CLKDIVF and IDDRX2F per hit link, the bridge on hit
  link 1 and an ODDRX1F on every output pair. Yosys, nextpnr and ecppack must accept it with
  the generated LPF, and nextpnr must give every hit link the bank and ECLKSYNC index of the
  table;
- every bad table in ``tests/cases/pins_bad/``, each of which must fail with the messages in
  its ``.expect`` file.

The pin test design shows that the plan packs and routes. It does not show the timing of the
real receivers, which the full place and route of the design must give.
