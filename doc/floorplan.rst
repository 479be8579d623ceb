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

.. list-table:: Placement regions (tiles inclusive, cell counts of the netlist of 3616c9f)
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
     - 5,696 and 5,688
   * - Layer 2, 3
     - 2 to 62, 63 to 124
     - 34 to 54
     - the same for layers 2 and 3
     - 5,570 and 5,669
   * - Layer 4, 5
     - 2 to 62, 63 to 124
     - 58 to 78
     - the same for layers 4 and 5
     - 5,631 and 5,701
   * - Hit links 0, 1
     - 1 to 16
     - 47 to 63, 29 to 46
     - the link receiver's fabric cells (link domain, crossing FIFO, core-side sequencer)
     - 1,768 and 1,775
   * - Hit links 2, 3
     - 110 to 125
     - 62 to 78, 44 to 61
     - the same
     - 1,910 and 1,767
   * - Lanes 0, 1
     - 1 to 18
     - 78 to 94, 10 to 28
     - the lane transmitter's fabric cells
     - 1,175 and 1,201
   * - Lanes 2, 3
     - 108 to 125
     - 10 to 28, 79 to 94
     - the same
     - 1,185 and 1,174

Each layer box spans a multiplier row and the block RAM row below it, half the die wide, so
the bin words that a store returns never leave the box and only passing records travel to
the engines' merge. Two stores share a block RAM row. The fourth row (Y 82) and the room left
in the others take the converter tables, the link, seed and host FIFOs, the lane queues and
the multicast buffers. A layer box is about half full, which leaves the placer room to
legalise and the router room for the nets that cross it.

The link and lane boxes keep the 100 MHz link and lane domains beside their pins. Their
block RAM (link FIFO, lane queue) is left free and goes to the nearest row. Yosys names some
LUTs of the hit router after a link's ``link_up`` net, so LUTs with that prefix are left out
of the link boxes.

Free placement
--------------

The hit router, both converter pairs, the engines' merge and send stages, the window
generator, the seed pool and dispatch, the multicast router, the seed receiver, the host
port and the spy have no region. The merge of each engine collects the record FIFOs of all
six layer boxes, so the placer puts it where the boxes meet, and the multicast router beside
it.

What did not work
-----------------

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

Placement of the closing run
----------------------------

PLACEMENT_TABLE

The picture is runs/pnr-09-placement.png.
