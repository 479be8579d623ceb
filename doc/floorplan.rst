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
   * - Seed receiver
     - 90 to 124
     - 79 to 92
     - the rx_seed and rx_seed_fast flip-flops of the seed receiver and the LUTs that feed them
     - counted by ``flow/regions.py`` in the run's log

Each layer box spans a multiplier row and the block RAM row below it, half the die wide, so
the bin words that a store returns never leave the box and only passing records travel to
the engines' merge. Two stores share a block RAM row. The fourth row (Y 82) and the room left
in the others take the converter tables, the link, seed and host FIFOs, the lane queues and
the multicast buffers. The cells of a layer box take about a third of its LUT sites (about 3,000 of 9,300 in run
09), which leaves the placer room to legalise. The placer fills the rest with free logic,
up to about three quarters, the device's average.

The link boxes keep the 100 MHz link domains beside their pins. Their block RAM (the link
FIFO) is left free and goes to the nearest row. The lanes' framing and queues have no box
since run 11 (below). Yosys names some
LUTs of the hit router after a link's ``link_up`` net, so LUTs with that prefix are left out
of the link boxes.

The link boxes are 20 columns wide. At 16 columns the legalisation of seed 1 of run 12
never ended (below).

The link boxes lie inside the layer boxes' rectangles. The logic cells of a layer box are
placed in the larger of two rectangles clear of the link boxes, the box without the link
columns or the box without the link rows, while its block RAM and multipliers keep the
whole box (columns 2 to 62, rows 10 to 28 for layer 0, the whole box for layer 1, columns
21 to 62 for layer 2, columns 63 to 105 for layers 3 and 5, and rows 64 to 78 for layer 4).
The strict legalisation rips up only cells outside macros, so a link box filled with layer cells and
carry chains can leave a link cell no legal site, and the heap placer named such link cells
on every try. The legalisation on the release 1.4 RTL:

.. list-table:: Logic legalisation on the release 1.4 RTL (runs/release-1.4.md, runs/pnr-45-48-release-1.4.md)
   :header-rows: 1

   * - Netlist and layer logic region
     - Legalised
     - Stalled
   * - 75,506 cells, the whole box (run 42)
     - seed 1
     - seeds 2, 3, 4
   * - 75,506 cells, the box without the link boxes' sites, not a rectangle (run 43)
     - seeds 1 to 4
     - none, but the annealing that follows made no progress in two hours
   * - 75,506 cells, columns 21 to 105 for every layer (run 44)
     - none
     - seeds 1 to 4
   * - 72,021 cells (short adders in LUTs), the larger rectangle clear of the links (run 45)
     - seeds 2, 3
     - seeds 1, 4
   * - 72,021 cells, the whole box (run 46)
     - seeds 3, 4
     - seeds 1, 2
   * - 72,021 cells, layer boxes of block RAM and multipliers only (run 47)
     - seeds 1, 4
     - seeds 2, 3
   * - 72,397 cells, resets of fewer than 8 flip-flops in the logic, the flow's region
       (place-only)
     - seeds 1, 2, 3
     - seed 4
   * - 73,205 cells, resets of fewer than 16 flip-flops and enables of fewer than 4 in the
       logic, the flow's region (place-only, and run 48)
     - seeds 1 to 4
     - none

Why a seed stalls. The static placer legalises one cell or macro at a time, macros first
(nextpnr's ``placer_static.cc``, read for this): it samples sites around the cell's
analytic position, widening the search to the whole die and starting again without any
limit. A cell outside a macro may rip up only another cell outside a macro, and a macro
(a carry chain, a LUT RAM) only such cells of weak strength. In the ECP5 the eight
flip-flops of a tile share one clock and one LSR net, and the two of a slice one clock
enable (the slice rules of nextpnr's ECP5 architecture, read for this). A flip-flop whose
synchronous reset or enable drives only a few flip-flops therefore needs a tile or a slice
that no other flip-flop of the box holds, and once the box is full of the flip-flops of
other sets that the legaliser will not move, the search never ends. The release 1.4 RTL
gave 599 clock and LSR sets, 441 of them with fewer than 16 flip-flops, most from
resets that synthesis found in the logic, and 1,678 enable nets. Synthesis now builds
resets and sets of fewer than 16 flip-flops and enables of fewer than 4 into the data
logic (``flow/ecp5_map.ys``), which leaves 170 sets and 892 nets, and every seed of the
flow's floorplan legalises on that netlist.

A carry chain is placed as one piece, so every cell of a chain that has a boxed cell goes
into that box. The boxes take cells by name or by the flip-flops that they feed, and neither
takes the logic cells with which the packer starts and ends a chain, nor the half of a CCU2C
that feeds no flip-flop. On the release 1.3 netlist 1,212 cell pairs of chains crossed a box
edge (79 in each layer box, 30 in each link box and 12 in the seed box), and 2,450 cells now
join their chain's box. ``flow/regions.py`` stops if a chain has cells in two boxes.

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

The seed receiver's own domains sit in one box beside the seed pins at the bottom right.
Left free in run 22, the record logic and the gearbox history went to the top of the die
with the seed FIFO, while the eye search and the alignment stayed by the pins, and paths
between them took up to 11.6 ns of route (runs/pnr-22-integrated.md). The FIFO's core side
is left free.

Fixed sites
-----------

Each lane's gearbox and the SRAM controller's phase toggle are bound to fixed sites beside
their pins before placement, and the static placer keeps cells that are bound before it
starts where they are. ``flow/regions.py`` finds the sites from the I/O cells of the packed
netlist, whose locations come from the LPF, so no pin row is copied into the script. The
pin register that feeds an I/O cell's ODDRX1F gives that cell, and the TRELLIS_IO cell of
``sram_clk`` gives the SRAM's anchor. For each lane it binds 55 cells, from the fabric
column next to the pins (X 2 on the left, X 124 on the right) inwards:

- around the lane's centre row, halfway between its outer data pins (Y 87 for lanes 0 and
  3, Y 27 for lanes 1 and 2), nearest first: the lane toggle, its falling-edge and
  rising-edge tx_fast samples, the load flag, the bit registers, the held half and the
  symbol register;
- beside the I/O cell that they feed, within two rows of it, the two pin registers of each
  pin pair;
- the LUT that feeds a flip-flop's DI (the toggle's inverter, the load flag's compare and
  the eight bit multiplexers) in that flip-flop's slice.

The SRAM controller's 7 cells (``lane_toggle`` and its inverter, ``toggle_fall``,
``toggle_rise``, ``toggle_last``, and ``mid_next`` with its compare) go in the first fabric
rows under ``sram_clk`` (X65/Y0), within three columns of it. That pin's ODDRX1F takes the
last load enable copy, and it lies near the middle of the SRAM pins (X 6 to X 119), so
``mid_next`` reaches the copies at both ends. Left free in run 28, these cells went to
X53 to X58, Y 5 and 6, and the SRAM pin phase row routed 0.885 to 1.092 ns against its bound
of 1.14 ns.

Every site is tried in that order until the tile is legal with the cells already in it, so
the flip-flops of different clocks, clock edges and resets take different tiles. The script
stops the run when a lane does not bind exactly 55 cells, when the SRAM toggle does not bind
exactly 7, or when a bound cell is not beside its pins by the rule below. Depth is counted
in tiles from the I/O tile into the die, and the distance along the edge in tiles from the
pin's row (side banks) or column (top banks).

.. list-table:: Distance rule of the fixed sites
   :header-rows: 1

   * - Cells
     - Pins they serve
     - Depth
     - Along the edge
   * - Gearbox toggle, samples, load flag, bit, held and symbol registers
     - each of the lane's four data pins
     - 5 or less
     - 15 or less
   * - Pin registers
     - the pin whose ODDRX1F they feed
     - 5 or less
     - 3 or less
   * - SRAM toggle, samples and ``mid_next``
     - ``sram_clk``
     - 5 or less
     - 3 or less
   * - Lane queue DP16KD
     - the lane's pin column
     - 10 columns or less
     - the block RAM row nearest the lane's middle pin row

A pin that moves along its edge takes its pin registers with it, but a gearbox whose pins
spread more than 24 rows can fail the rule and stop the run. With a scratch LPF that
moved ``lane_data[1]`` from P2 (X0/Y86) to K5 (X0/Y41), nextpnr stopped before placement
with exit 1 and
``lane0_gearbox: g_lane[0].u_tx.lane_toggle_TRELLIS_FF_Q at X2/Y66 is 2 tiles in and 25
along from its pin at X0/Y41, limits 5 and 15``.

Each lane queue's two DP16KD are bound to the block RAM row nearest the lane's middle pin
row, at the sites nearest the lane's edge: row 82 at X 4 and 6 for lane 0 and X 118 and 120 for lane 3,
row 22 at X 4 and 6 for lane 1 and X 118 and 120 for lane 2. In run 27 the placer put the
queues of lanes 0 and 3 there on every seed, but those of lanes 1 and 2 anywhere in rows 22
to 70 from X 10 to X 120, and on seed 1 lane 2's read side spread across the die and missed
clk_lane (runs/pnr-26-27-lane-gearbox.md). Row 22 lies in the layer 0 and 1 boxes. Its
left half has 27 block RAM sites, of which the lane 1 queue leaves 25 for layer 0's 21. Its
right half has 25, which layer 1's 21, the spy capture FIFO's 2 and the lane 2 queue's 2
fill, so no other block RAM fits there. The core side of the lane 2
queue is then at the right edge, and the multicast's order room for lane 2 is the worst core
path of run 28 seeds 2 and 4 (runs/release-1.0.md).

Left free in run 24, lane 0's falling-edge toggle sample went to X22/Y66, 30 tiles from its
rising-edge copy by the pins: the lane toggle to tx_fast crossing routed up to 3.19 ns
against its bound of 1.5 ns, the symbol to bit register crossing up to 3.66 ns against
3.0, and the half-period path between the two samples missed clk_fast on three seeds of
four (runs/release-1.0.md). nextpnr does not time these crossings, so the placer had no
reason to keep the toggle by its samples. The bridge and seed boxes are filled by one
function of ``flow/regions.py``, which takes a box, a name prefix and a flip-flop test.

Block RAM sites
---------------

The device has 208 DP16KD in four rows of 52, 27 in the left half of each row (X 4 to 62)
and 25 in the right half (X 64 to 120). The floorplan gives 136 of the 176 of release 1.0 a
site or a box: the six layer stores' 21 each, the four lane queues' 2 each and the spy
capture FIFO's 2. The other 40 (16 of the multicast buffers, 16 of the converters, 4 of
the links and 4 of the host port) are placed freely. We counted the free sites of every
half-row in the routed netlists of run 28 (``make full`` on b41958a), read from
``routed.json``.

.. list-table:: DP16KD sites by half-row
   :header-rows: 1

   * - Row, half
     - Sites
     - Bound or boxed
     - Left for free placement
     - Free after run 28, seed 2 (seeds 1, 3, 4)
     - Left after the counter blocks
   * - 22 left
     - 27
     - layer 0 (21), lane 1 queue (2)
     - 4
     - 0 (0, 0, 0)
     - 2
   * - 22 right
     - 25
     - layer 1 (21), spy capture FIFO (2), lane 2 queue (2)
     - 0
     - 0 (0, 0, 0)
     - 0
   * - 46 left
     - 27
     - layer 2 (21)
     - 6
     - 0 (0, 1, 0)
     - 5
   * - 46 right
     - 25
     - layer 3 (21)
     - 4
     - 1 (1, 1, 2)
     - 3
   * - 70 left
     - 27
     - layer 4 (21)
     - 6
     - 0 (0, 0, 0)
     - 5
   * - 70 right
     - 25
     - layer 5 (21)
     - 4
     - 3 (3, 3, 3)
     - 3
   * - 82 left
     - 27
     - lane 0 queue (2)
     - 25
     - 9 (9, 8, 8)
     - 25
   * - 82 right
     - 25
     - lane 3 queue (2)
     - 23
     - 19 (19, 19, 19)
     - 23

Every seed of run 28 leaves 32 sites free, and the six counter blocks of release 1.1 leave
26. The free blocks of run 28 took every spare site of rows 22, 46 left and 70 left, so
placed freely most counter blocks are expected in row 82, which keeps 48 free sites.

Each layer's occupancy counter block RAM (``u_core.g_store[L].u_counters``, one 512 x 36
DP16KD) is placed freely, and ``flow/regions.py`` stops the run unless every layer has
exactly one such block. The counter module's logic is not boxed either.

We first bound each block before placement to the first free site of a list beside its
store (X33/Y22 for layer 0, X62/Y22 at the row 22 seam for layer 1, X33/Y46, X93/Y46,
X33/Y70 and X93/Y70 for layers 2 to 5). With that binding the logic legalisation of run 30
stalled on seeds 2, 3, 4 and 6 of six and ended on seeds 1 and 5. On the same netlist
without the binding it ended on seed 3, and on seed 2 it had not ended after six minutes,
when we stopped it (it takes about two when it succeeds). The binding is therefore not
shown to be the only cause, and the cause was not found. On the netlist of run 31, which
has the RTL of run 30 apart from a simulation check and so another BUILD value, every seed
of six legalised with the counters free. The list is kept here because the sites are where
the blocks should go once the stall is understood.

Layer 1's box has no block RAM site left in row 22, so its counter block cannot sit beside
its store. Its store's block RAM took X 64 to 114 in run 28 seed 2, and the nearest free
sites are at the row 22 seam or in row 46, 24 rows further. Layer 1's counter module is
therefore built with ``FAR`` set, which adds a register on the counter inputs and read
data, and the other layers' are not.

``JROI_NO_COUNTERS=1`` lets a netlist without any counter block pass this step, for place
and route of RTL older than release 1.1. ``tools/flow.sh`` keys the run folder on it, and
``make full`` never sets it.

Free placement
--------------

The hit router, both converter pairs, the engines' merge and send stages, the window
generator, the seed pool and dispatch, the multicast router, the seed receiver's core side,
the host port and the spy have no region. The merge of each engine collects the record FIFOs of all
six layer boxes, and the placer puts both merges on the seam between the left and right boxes
in the upper half (X 48 to 62). The hit router sits on the left between the converter pairs
and the left-hand boxes. The multicast router, whose buffers serve all four corners, the
host port and the spy spread over much of the die.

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
- Boxes for the lane gearboxes (run 26, netlist of 09f5f31): eight columns wide beside each
  lane's pins and as tall as its pin rows, with the same 45 flip-flops and 11 LUTs that are
  now bound to fixed sites. The logic legalisation of seeds 1, 2 and 4, and of seed 5 of the
  two extra seeds, was still searching after 20 minutes and the run was stopped; seeds 3
  and 6 legalised. The cells' analytic positions lay far from the boxes, which overlap the
  layer, link and seed boxes, and a tile takes flip-flops of one clock and reset only.
- The release 1.3 netlist (5729a22, 74,886 logic cells, 89 % of the device): with every box
  the logic legalisation stalled on all four seeds of run 38, and with the bridge and seed
  boxes 16 and 5 columns wider it was still searching on all four seeds of a place-only try
  after nine minutes. Without the bridge and
  seed boxes every seed legalised (run 39), but the placer estimated clk_eth at 48 to 54 MHz
  and the seed clock at 58 to 65 MHz, against 135 and 112 MHz with the boxes in run 37.
  Without the seed box alone three seeds of four stalled (run 40), and without the link
  boxes the links fell to 71 and 82 MHz (place-only, seed 2). With the carry chains joined
  to their boxes all four seeds of run 41 stalled as well. The boxes stay, and the netlist
  must shrink (runs/release-1.3.md).
- Layer boxes of logic only, without their block RAM and multipliers (run 08a): three seeds
  of four did not legalise, and the fourth stalled at a higher overuse than 08c.
- A box for the spy under the top banks (08f) and for each hit-router output in its layer box
  (08e): legalisation stalled, or the overuse rose.
- The heap placer with a lower density target (08b): more overuse than the static placer.

Placement
---------

The table gives, for each unit, its cells (logic, flip-flops, LUT RAM, block RAM and
multipliers), its block RAM, and the middle and the 10 to 90 % spread of its cells, from the
routed netlist of run 19, seed 2, the committed seed (``tools/unit_placement.py``). The
picture is runs/pnr-19-placement.png, with the layer boxes in the colours of their stores.

.. list-table:: Unit placement, run 19 seed 2 (86579de)
   :header-rows: 1

   * - Unit
     - Cells
     - DP16KD
     - Middle (X, Y)
     - X range
     - Y range
   * - Core LUTs named after link_up
     - 4
     - 0
     - 110, 57
     - 12 to 115
     - 38 to 72
   * - Hit link 0
     - 1,951
     - 1
     - 10, 59
     - 3 to 18
     - 53 to 63
   * - Hit link 1
     - 1,940
     - 1
     - 10, 39
     - 4 to 18
     - 30 to 44
   * - Hit link 2
     - 1,940
     - 1
     - 113, 72
     - 107 to 120
     - 64 to 77
   * - Hit link 3
     - 1,938
     - 1
     - 116, 52
     - 107 to 123
     - 47 to 57
   * - Converter pair 0
     - 1,648
     - 8
     - 37, 57
     - 20 to 58
     - 45 to 76
   * - Converter pair 1
     - 1,557
     - 8
     - 58, 52
     - 48 to 116
     - 43 to 65
   * - Hit router
     - 7,660
     - 0
     - 57, 41
     - 41 to 107
     - 26 to 56
   * - Layer 0
     - 5,735
     - 21
     - 21, 17
     - 8 to 50
     - 12 to 25
   * - Layer 1
     - 5,694
     - 21
     - 79, 18
     - 67 to 95
     - 12 to 25
   * - Layer 2
     - 5,691
     - 21
     - 33, 39
     - 12 to 53
     - 35 to 47
   * - Layer 3
     - 5,709
     - 21
     - 88, 39
     - 68 to 117
     - 35 to 45
   * - Layer 4
     - 5,691
     - 21
     - 39, 69
     - 22 to 54
     - 62 to 75
   * - Layer 5
     - 5,745
     - 21
     - 79, 70
     - 66 to 96
     - 62 to 76
   * - Engine 0 merge and send
     - 2,435
     - 0
     - 37, 9
     - 10 to 57
     - 3 to 20
   * - Engine 1 merge and send
     - 2,400
     - 0
     - 33, 25
     - 24 to 41
     - 19 to 48
   * - Multicast router
     - 6,185
     - 16
     - 46, 59
     - 8 to 108
     - 19 to 89
   * - Window generator
     - 3,240
     - 0
     - 89, 39
     - 55 to 104
     - 15 to 55
   * - Seed pool and dispatch
     - 4,347
     - 0
     - 53, 6
     - 31 to 86
     - 3 to 28
   * - Seed link
     - 3,143
     - 0
     - 107, 6
     - 91 to 122
     - 2 to 67
   * - Lane 0
     - 1,534
     - 2
     - 9, 89
     - 3 to 70
     - 79 to 92
   * - Lane 1
     - 1,531
     - 2
     - 6, 28
     - 2 to 67
     - 17 to 86
   * - Lane 2
     - 1,536
     - 2
     - 116, 16
     - 79 to 122
     - 9 to 87
   * - Lane 3
     - 1,538
     - 2
     - 115, 91
     - 79 to 121
     - 86 to 93
   * - Host port
     - 5,010
     - 4
     - 38, 88
     - 7 to 56
     - 77 to 93
   * - Spy
     - 11,462
     - 2
     - 100, 77
     - 22 to 121
     - 15 to 87

What the placement shows:

- The link receivers stay in their boxes beside their pins, and every hit link and the
  seed link meet 100 MHz on the six routed seeds of run 19. The lanes have no box and
  their framing sits by their pins (lane 2 at X 116, Y 16). In run 19 their queues' block
  RAM went to whatever row had room, and each queue reached the lane through a register
  slice. The queues are now bound beside their lanes (Fixed sites), and release 1.2 removes
  the slice, so the queue head drives the entry stage and the header load directly. The
  queue's read side still takes the lane reset from a register of its own.
- The master sides of both bridges sit in their box beside the host port (X 38, Y 88 for
  the host port), and clk_eth reaches 134 to 157 MHz on every seed of run 19.
- The engines' merge and send stages sit beside the left layer boxes (X 10 to 57), and the
  seed pool and dispatch spread from X 31 to 86. The multicast router spreads over most of
  the die (X 8 to 108, Y 19 to 89), because its block RAM buffers go where there is room;
  its take from the lane queue's ready was the worst core path of runs 17 and 18.
- The one miss of run 19, seed 6 at 78.0 MHz, is the register bus write into the converter
  pair 0 table access registers, from the core side of the bridge near the host port.
- The spy has no box and spreads over most of the die (X 22 to 121, Y 15 to 87).