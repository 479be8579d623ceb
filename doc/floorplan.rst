Floorplan
=========

The LFE5U-85F is a grid of 126 by 95 tiles. Block RAM sits in four rows of 52 DP16KD at
Y 22, 46, 70 and 82, and the multipliers in three rows at Y 10, 34 and 58. The pin plan
fixes the edges (``doc/pinout.rst``): hit links 0 and 1, lanes 0 and 1, the RGMII port and
the oscillator on the left (banks 6 and 7), hit links 2 and 3, lanes 2 and 3 and the seed
link on the right (banks 2 and 3), and the SRAM across the top (banks 0 and 1). The main PLL
is at the lower left corner (X2/Y94) and the seed PLL at the lower right.

The floorplan is a set of placement regions that ``flow/regions.py`` gives nextpnr before
placement (``--pre-place``). Everything outside a region is placed freely.

Regions
-------

.. list-table:: Placement regions (tiles inclusive, cell counts of the netlist of c5f7f88)
   :header-rows: 1

   * - Region
     - X
     - Y
     - Contents
     - Cells
   * - Layer 0, 1
     - 2 to 62, 63 to 124
     - 10 to 30
     - store 0 or 1 with its 21 DP16KD, the fine cut and record FIFOs of both engines for that
       layer with their 8 MULT18X18D
     - 5,691 and 5,673
   * - Layer 2, 3
     - 2 to 62, 63 to 124
     - 34 to 54
     - the same for layers 2 and 3
     - 5,680 and 5,735
   * - Layer 4, 5
     - 2 to 62, 63 to 124
     - 58 to 78
     - the same for layers 4 and 5
     - 5,615 and 5,734
   * - Hit links 0, 1
     - 1 to 20
     - 47 to 63, 29 to 46
     - the link receiver's fabric cells (link domain, crossing FIFO, core-side sequencer)
     - 1,934 and 1,941
   * - Hit links 2, 3
     - 106 to 125
     - 62 to 78, 44 to 61
     - the same
     - 1,950 and 1,941
   * - Bridge master sides
     - 56 to 84
     - 79 to 92
     - the eth_clk flip-flops of both register bridges and the bridge LUTs that feed them
     - 253
   * - Spy capture FIFO
     - 63 to 124
     - 20 to 24
     - the two DP16KD of the capture FIFO, in the right half of the top block RAM row
     - 2

Each layer box spans a multiplier row and the block RAM row below it, half the die wide, so
the bin words that a store returns never leave the box and only passing records travel to
the engines' merge. Two stores share a block RAM row. The fourth row (Y 82) and the room left
in the others take the converter tables, the link, seed and host FIFOs, the lane queues and
the multicast buffers. The cells of a layer box take about a third of its LUT sites (about 3,000 of 9,300 in run
09), which leaves the placer room to legalise. The placer fills the rest with free logic,
up to about three quarters, the device's average.

The link boxes keep the 100 MHz link domains beside their pins. Their block RAM (the link
FIFO) is left free and goes to the nearest row. The lanes have no box since run 11 (below). Yosys names some
LUTs of the hit router after a link's ``link_up`` net, so LUTs with that prefix are left out
of the link boxes.

The link boxes are 20 columns wide. At 16 columns the legalisation of seed 1 of run 12
never ended (below).

The master side of each register bridge (state, time-out, held address and data, read
data capture) sits in one box above the host port, beside the bus master that drives it.
Left free, the placer pulled each bridge's state towards its target side, because the held
buses and the read data connect it there, and the request, reset and target-down
registers ended 40 to 80 tiles from it (run 14). The held buses cross to the target side
as crossings with their own bounds (``doc/clocks.rst``).

The spy's ring, which reads the capture FIFO on the lane clock, sits under the SRAM pins at
the top right. Left free, the FIFO's block RAM went as far as X13/Y70 in run 10, and its read
enable took 6.3 ns of route. Only the two block RAMs are boxed, because boxes that held the
whole spy did not legalise (run 08f).

Free placement
--------------

The hit router, both converter pairs, the engines' merge and send stages, the window
generator, the seed pool and dispatch, the multicast router, the seed receiver, the host
port and the spy have no region. The merge of each engine collects the record FIFOs of all
six layer boxes, and the placer puts both merges on the seam between the left and right boxes
in the upper half (X 48 to 62). The hit router sits on the left between the converter pairs
and the left-hand boxes. The multicast router, whose buffers serve all four corners, the
seed receiver, the host port and the spy spread over much of the die.

What did not work
-----------------

- Link boxes 16 columns wide with the netlist of a60c3ab (run 12). The logic legalisation of
  seed 1 did not end in 20 minutes. A place-only try without link boxes and one with boxes
  20 columns wide legalised in the usual time, one without layer boxes did not. A link unit
  has about 22 pairs of clock and reset nets among 692 flip-flops, and nextpnr lets the
  flip-flops of one tile share a single pair, so a crowded box can leave a late flip-flop
  without a tile it may join.

- Lane boxes with the netlist of c5f7f88 (run 11). With the lane boxes of runs 08 to 10 the
  static placer's strict legalisation of the fabric did not finish on any try: six seeds of
  the full flow were stopped after 40 to 53 minutes in it, and eight place-only tries after
  5 or 6 minutes (without the spy FIFO box, lane boxes without link boxes, lane and link
  boxes without layer boxes, lane and link boxes eight columns wider, and layer boxes that
  leave the fabric of the lane boxes to the lanes). Without the lane boxes it finished in
  about two minutes, as it did for the netlist of run 10. The placer's search for a legal
  site has no time-out for a single cell, so one cell without a legal site in its region
  keeps it searching. Which lane cell that is was not found. Without the link boxes too,
  the post-placement estimate of links 0 and 1 fell to 55 to 77 MHz on four seeds, so
  those boxes stay.
- Boxes that held whole units, core-side logic and block RAM included (runs/pnr-05), and
  boxes that left LUTs named after a unit's port nets free (runs/pnr-07): the static
  placer's strict legalisation did not finish within 10 to 20 minutes on most seeds. A cell
  in a region is legalised by a random search around its analytic position, and in a box
  that is nearly full or whose cells pull towards the outside that search can run for a very
  long time.
- Layer boxes of logic only, without their block RAM and multipliers (run 08a): three seeds
  of four did not legalise, and the fourth stalled at a higher overuse than 08c.
- A box for the spy under the top banks (08f) and for each hit-router output in its layer box
  (08e): legalisation stalled, or the overuse rose.
- The heap placer with a lower density target (08b): more overuse than the static placer.

Placement
---------

The table gives, for each unit, its cells (logic, flip-flops, LUT RAM, block RAM and
multipliers), its block RAM, and the middle and the 10 to 90 % spread of its cells, from the
routed netlist of run 11, seed 1 (``tools/unit_placement.py``). The picture is
runs/pnr-11-placement.png, with the layer boxes in the colours of their stores.

.. list-table:: Unit placement, run 11 seed 1 (c5f7f88)
   :header-rows: 1

   * - Unit
     - Cells
     - DP16KD
     - Middle (X, Y)
     - X range
     - Y range
   * - Core LUTs named after link_up
     - 19
     - 0
     - 109, 48
     - 7 to 116
     - 42 to 64
   * - Hit link 0
     - 1,935
     - 1
     - 8, 55
     - 3 to 14
     - 48 to 62
   * - Hit link 1
     - 1,942
     - 1
     - 9, 36
     - 3 to 15
     - 30 to 44
   * - Hit link 2
     - 1,951
     - 1
     - 115, 69
     - 111 to 121
     - 63 to 76
   * - Hit link 3
     - 1,942
     - 1
     - 117, 51
     - 111 to 122
     - 45 to 56
   * - Converter pair 0
     - 1,602
     - 8
     - 19, 59
     - 13 to 42
     - 49 to 66
   * - Converter pair 1
     - 1,501
     - 8
     - 39, 59
     - 30 to 109
     - 53 to 67
   * - Hit router
     - 7,645
     - 0
     - 41, 52
     - 22 to 97
     - 29 to 64
   * - Layer 0
     - 5,691
     - 21
     - 23, 18
     - 8 to 37
     - 12 to 26
   * - Layer 1
     - 5,673
     - 21
     - 82, 17
     - 68 to 97
     - 12 to 24
   * - Layer 2
     - 5,680
     - 21
     - 37, 39
     - 18 to 53
     - 35 to 45
   * - Layer 3
     - 5,735
     - 21
     - 86, 39
     - 72 to 117
     - 35 to 45
   * - Layer 4
     - 5,615
     - 21
     - 46, 71
     - 25 to 58
     - 61 to 76
   * - Layer 5
     - 5,734
     - 21
     - 79, 67
     - 66 to 94
     - 60 to 75
   * - Engine 0 merge and send
     - 2,274
     - 0
     - 64, 41
     - 58 to 74
     - 21 to 53
   * - Engine 1 merge and send
     - 2,206
     - 0
     - 60, 49
     - 53 to 74
     - 29 to 55
   * - Multicast router
     - 6,184
     - 16
     - 68, 81
     - 10 to 100
     - 63 to 91
   * - Window generator
     - 3,244
     - 0
     - 45, 14
     - 17 to 82
     - 6 to 36
   * - Seed pool and dispatch
     - 4,304
     - 0
     - 97, 7
     - 65 to 118
     - 3 to 41
   * - Seed link
     - 3,163
     - 0
     - 115, 21
     - 99 to 123
     - 13 to 40
   * - Lane 0
     - 1,365
     - 2
     - 60, 84
     - 26 to 64
     - 4 to 92
   * - Lane 1
     - 1,366
     - 2
     - 6, 23
     - 2 to 14
     - 5 to 45
   * - Lane 2
     - 1,367
     - 2
     - 120, 29
     - 60 to 124
     - 4 to 42
   * - Lane 3
     - 1,362
     - 2
     - 114, 83
     - 47 to 122
     - 5 to 88
   * - Host port
     - 5,001
     - 4
     - 25, 88
     - 3 to 40
     - 80 to 93
   * - Spy
     - 11,334
     - 2
     - 83, 79
     - 15 to 115
     - 19 to 90

What the placement shows:

- The link receivers stay in their boxes beside their pins, and every hit link and the
  seed link meet 100 MHz after routing on the five routed seeds of run 11. The lanes, with
  no box, still sit by their pins (lane 1 within X 2 to 14) and meet 100 MHz on every seed.
- The spy has no box and spreads over much of the die. Without the lane boxes the placer put
  one of the SRAM data enable copies away from its pins, and that crossing misses its bound
  on seed 1 (runs/pnr-11-third-path-round.md).
- The host port now sits at the lower left by its pins (X 3 to 40), but its reset copy and
  the bridges' master sides still cross the die, and clk_eth misses 125 MHz on every seed.
