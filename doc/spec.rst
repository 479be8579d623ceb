Specification
=============

The region-of-interest hit extractor takes decoded hits from four front-end links,
converts each hit to global coordinates and files it in six layer bin stores that hold the
last four events. Seeds arrive on a fifth link, up to four per event and within three events
of their hits. For each seed we predict the track in every layer, read the bins that its
window overlaps, keep the hits that pass the fine cut and send them as one region to every
output lane that the window touches. The device is the LFE5U-85F, speed grade 7, CABGA554,
with the core at 80 MHz.

Word formats, framing, the register map and the test-case files are fixed in the interface
note (doc/interface.rst) and are not repeated here. The clock and reset plan is in
doc/clocks.rst and the review of the plan in doc/design_review.rst. Every table of figures
in these notes is recomputed by ``python3 doc/budgets.py``, which fails on any difference.

Conversion and filing follow the AM+FPGA Mezzanine Card Status (Fermilab 2016), slides on
local to global conversion and on the data organizer. Each module's strip address is mapped
by eight linear segments. A bin keeps four hits of an event, written through the block
RAM's read-first mode rather than by read-modify-write, and old hits are masked and
scrubbed so that they are never read out.


Data path
---------

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Clocks
     - Function
   * - Hit link receiver (4)
     - ``hit_link_rx``
     - rx_hit[k], core
     - edge clock, 1:4 gearing, word alignment, framing and CRC, link FIFO into core
   * - Local-to-global converter pair (2)
     - ``l2g_converter``
     - core
     - module and segment tables shared by two links, global phi, z and r, layer and bin
   * - Hit router and event sequencer
     - ``hit_router``
     - core
     - lockstep of the links, event-number check, event table, layer release, E+4 hold
   * - Layer bin store (6)
     - ``layer_store``
     - core
     - layer FIFO, bin-base table, cascade, scrubber, query port
   * - Seed receiver
     - ``seed_rx``
     - rx_seed, core
     - seed PLL, gearing, seed records and slot markers, deadline stamp
   * - Window generator, query engines (2), multicast router
     - ``query_engines``
     - core
     - seed queue, window and lane mask, bin reads, fine cut, region framing, lane buffers
   * - Lane transmitter (4)
     - ``lane_tx``
     - core, lane, tx_fast
     - lane queue, deadline truncation, 2:1 gearbox, DDR output
   * - Host port and register bus
     - ``eth_host``, ``reg_bridge``
     - eth_rx, eth_tx
     - RGMII, MAC, ARP, register protocol over UDP, register bridges
   * - Spy and SRAM controller
     - ``spy_unit``, ``sram_ctrl``
     - core, lane
     - capture of every eighth event into the SRAM ring

A hit leaves its link domain through the link FIFO, is converted, and is routed to the
layer FIFO of its layer. The sequencer moves all links through one event at a time and
tells each layer store when a layer holds the whole event. Seeds and slot markers reach the
core as one ordered stream. The window generator turns each seed into at most eight bins
per layer and a lane mask, and a free engine reads the six layers in parallel, cuts, and
writes the passing hits to a buffer per lane. Each lane sends whole regions in seed order
and drops what cannot leave before the region's deadline.

Converter tables
~~~~~~~~~~~~~~~~

Each converter pair holds one copy of the module table and one of the segment table, which
links 0 and 1 share and links 2 and 3 share. Links 0 and 1 enter on the left side of the
die (banks 6 and 7) and links 2 and 3 on the right (bank 3), so each copy can be placed
beside its two links. Both tables are true dual-port blocks. Port A serves the first link
of the pair (link 0 or 2) and the host, and port B serves the second link.
Each link's pipeline reads one entry of each table a cycle, so the pair converts two words
a cycle and never stalls.

The host writes both copies at once and reads back the copy of links 0 and 1. An access
takes port A for one cycle:

- The table strobe holds ``in_ready`` of link 0 low in the next cycle, and of link 2 too
  when it is a write. The word that the link offers is accepted one cycle later, so no hit
  is lost and the converter pipeline itself is never stopped. The second link of a pair is
  never held.
- Port A then carries the host address. Read data reach the register read logic four core
  cycles after the strobe and are held until the next read. The register read answers
  after ``READ_WAIT`` (24) cycles, so the extra latency is not visible at the register bus.
- A word of the held link is converted with the table as it stands after the write.
- A hit of the second link that reads the written entry in the cycle of the write gets
  undefined coordinates, layer and bin. It may be filed in a wrong bin or dropped as a
  module out of use. Its kind and event number are kept.

Tables are written before ``run`` is set, so the last case does not arise in normal
operation. Strobes must be at least two cycles apart, which the register read logic
guarantees.


Bin store
---------

Organisation
~~~~~~~~~~~~

Each layer has 512 bins, four event columns and four slots of one 36-bit word (the bin slot
word of the interface note). The column is the event number modulo 4. The true dual-port
DP16KD is at most 18 bits wide, and read-before-write exists only there, so every slot is
two 1Kx18 blocks side by side for each half of the columns.

- A block address is ``{column[0], bin}``, and ``column[1]`` selects the half.
- A layer holds 4 slots x 2 halves x 2 blocks = 16 DP16KD.
- Port A runs READBEFOREWRITE and serves the cascade, the scrubber and the full scrub.
- Port B serves the two engines, engine e only in cycles where ``read_slot`` equals e. One
  read returns the four slots of one bin and its bin-base entry, ``READ_LATENCY`` (5) cycles
  later.
- The store registers the event table (``col_live``, ``col_event``), ``full_scrub``, the
  engines' requests and the host's table port before any decision is made on them, and only
  the layer FIFO's write port takes its input directly. The store therefore sees the event
  table one cycle after the router.

Filing
~~~~~~

The layer FIFO (32 words of ``layer_word_t`` in block RAM) feeds a three-stage filing pipeline: the
bin-base lookup, the offsets, and the range check of the interface note. A word pushed into
the empty FIFO is in its head register in the next cycle, without passing the block RAM.
Behind other words it takes the RAM path and reaches the head three cycles after its push
at the earliest. A hit out of range
is dropped and counted in the layer's ``RANGE_ERRORS``. A hit in range enters the nine-stage
cascade: it is written to slot 0, and each word read out of slot k by READBEFOREWRITE is
written to slot k+1 two cycles later. Back-to-back hits to one bin therefore need no
read-modify-write. A marker (end of an event for this layer) follows the same nine stages
without writing. Its ``filed`` pulse is high in the cycle in which the marker is in stage 6,
where a hit writes slot 3, and means that every earlier word of the layer has done its last
write. The least delay from the pulse to a read of the event is a rule of the design
(Trailer-to-header cuts, Layer store).

- Slot 0 holds the newest hit of a bin.
- A word pushed out of slot 3 is counted in ``OVERFLOWS`` when it is valid and its tag is the
  filing event's tag. Words of other events are stale and are dropped silently.
- The host's bin-base writes take port A of the bin-base table at once and stall the pop for
  that cycle. A host read holds the pop for one cycle when sixteen cycles have passed
  without an idle one.

Tags and aging
~~~~~~~~~~~~~~

The tag is the event number modulo 128. A query returns a word only when it is valid,
carries the tag of the seed's event, and that event is live in the word's column. A stale
word of event E in column c could alias only event E + 128k, which files into the same
column with the same tag, so every address must be scrubbed between the expiry of E (when
E+4 opens) and the opening of E+128. The scrubber's visit period against that limit is
derived under Budgets.

Scrubber
~~~~~~~~

- Each column has its own address pointer over its 512 addresses. The scrubber never works on
  the filing column. Any other column may be scrubbed in a cycle in which no stage of the
  filing pipeline or the cascade holds its half. This covers the whole half that is not
  being filed and the partner of the filing column whenever the cascade is idle.
- Among the columns that may be scrubbed, the one whose last pass ended longest ago is
  served first.
- The column is chosen in the cycle before the read, from the stages that will hold each
  half in the read cycle, and the read takes that column's pointer in its own cycle. A word
  that the range check drops counts as holding its half for that one cycle.
- A read is issued in cycle c, judged in c+2, and the invalidate, if any, is written in c+3
  in place of the next read. A hit popped from the layer FIFO in cycle c first writes port A
  in c+4, so an invalidate never meets the cascade. A word is stale when it is valid and its
  column is not live or its tag differs from the tag of the column's live event.
- The staleness test uses the event table as the store saw it in c+1, two cycles behind the
  router. The table only moves forward (a column goes from its live event to free or to the
  event four later), and no word of a column's new event is written before filing switches
  to it, which needs the same view. A late view can therefore delay an invalidate, but never
  erase a live word.
- A scrubber write that meets a port B read of the same address is dropped with the two
  reads behind it, and every column whose operation is dropped restarts at its oldest
  dropped address, so a dropped read of another column is not skipped. Port A therefore
  never writes an address that port B reads in the same cycle, which would return undefined
  data on the DP16KD. A simulation assertion in the layer store checks this rule. Note that
  a reader that hits such an address in every write slot holds the scrubber there. Nothing
  in the store bounds that, and the engines bound it only because they read at most eight
  bins per seed and layer.
- One ``SCRUBS`` count is made per invalidated word.

Column switch
~~~~~~~~~~~~~

The first word of a new event (hit or marker) moves filing to the column of that event. The
switch waits until the column holds no other live event and until the scrubber has no read
or write pending in the column's half, so a late invalidate never lands on a new hit.

- The layer FIFO marks a word whose event differs from that of the word before it. While
  filing is valid this is the same as a difference from the filing event.
- The column check is registered, and it is made on the head of the previous cycle, so a
  new head waits one cycle before the switch can be prepared. The switch itself is
  registered as well and costs two cycles in all.
- While a switching word waits with its column free, the scrubber chooses no column of its
  half. The switch also waits for a read that was chosen in the cycle before.
- Because the store sees the event table late, a column that the router has just freed is
  seen free one cycle later. A column is never seen free early, because the table only
  moves forward.

Full scrub
~~~~~~~~~~

A ``full_scrub`` pulse from the sequencer drains the filing pipeline and the scrubber and
then clears every address of all sixteen blocks through port A, one address a cycle in both
halves at once (1,024 cycles). An address that port B reads in the same cycle waits one
cycle. The layer refuses input (``in_ready`` low) and asserts ``scrub_busy`` until it is
done. Words already in the layer FIFO are kept and filed afterwards. A full scrub follows
every core reset and every resumption of filing at a non-consecutive event number.

Bin grid and efficiency
~~~~~~~~~~~~~~~~~~~~~~~

A chip holds ``2^STRIP_SPLIT`` bins side by side in phi. The converter files a hit in the bin
``BIN_BASE + part`` of its module. Without interleave a bin is one superstrip, and the part is
the chip and the top ``STRIP_SPLIT`` bits of the strip address. With ``INTERLEAVE`` k,
``2^k`` neighbouring bins form a group that spans ``2^k`` superstrips, and the low k strip
bits choose the bin of the group, so neighbouring strips file in different bins
(doc/interface.rst, Conversion). The window generator's grid (``N_PHI``, ``N_Z``, origins and
reciprocals) has one column a bin and one row a module, and its columns are widened to
whole groups, because the hits of a group's phi range can be in any of its bins. The
superstrip organization follows the data organizer of the reference (AM+FPGA Mezzanine Card
Status, Fermilab 2016) with its four stubs a superstrip. The default grid and windows:

.. list-table:: Default bin grid
   :header-rows: 1

   * - Layer
     - Chips
     - STRIP_SPLIT
     - INTERLEAVE
     - Strips a bin, in a range of
     - Bins of 512
     - WIN_PHI
     - WIN_Z
   * - 0
     - 72
     - 2
     - 0
     - 64, 64
     - 288
     - 320
     - 10
   * - 1
     - 96
     - 2
     - 0
     - 64, 64
     - 384
     - 180
     - 10
   * - 2
     - 128
     - 2
     - 1
     - 64, 128
     - 512
     - 140
     - 10
   * - 3
     - 120
     - 2
     - 0
     - 64, 64
     - 480
     - 120
     - 14
   * - 4
     - 240
     - 1
     - 0
     - 128, 128
     - 480
     - 120
     - 14
   * - 5
     - 336
     - 0
     - 0
     - 256, 256
     - 336
     - 120
     - 14

Layer 2's columns need a PHI_RECIP of 65,576, so the register saturates at 65,535 there and
the grid's columns come out 0.06 % wider than the bins, which moves the last column by 0.08
of a column. The window's margin over the fine cut (92 phi LSB in layer 2) covers that. A
window reads up to eight bins a layer, so none is clipped.

The windows were trimmed to the largest need of 2,000 uniform events of seed 120 with a
margin of a few LSB (``jroi_model tune``: WIN_PHI 288, 169, 114, 94, 85 and 88, WIN_Z 5
to 10). The largest need grows with the number of events, so the windows do not contain
every seeded hit. Over ten uniform seeds of 10,000 events (120 to 129) it reaches WIN_PHI
325 in layer 0 and WIN_Z 15 in layer 5, above the windows of 320 and 14, and every other
layer fits. We measure the loss instead of widening the windows. At 120 hits and 10,000
events a seed, ``jroi_model efficiency`` loses one hit to the window on uniform seeds 125
and 126 and on dense seeds 1124, 1127 and 1129, and none on the other fifteen seeds of 120
to 129 and 1120 to 1129. That is at most 7e-6 of a seed's hits (1 of 147,026), 5 of 3.8
million in all (runs/model-window-01.md). Without groups in layer 5 the largest need of
seed 120 in that layer rises from 88 to 109, still inside WIN_PHI 120, and the same twenty
seeds lose the same five hits to the window and none to clipping. The dense seeds then
give 0.99091 to 0.99170, so the target keeps about 0.1 point of margin
(runs/fullload-11.md).

A bin keeps the last four hits of its event, and a link sends its hits in address order.
The seeded hit is lost when four later hits share its bin. If k other hits share it in
random order, the seeded hit is lost with probability (k - 3)/(k + 1), and for a Poisson
number of them:

.. list-table:: Bin sharing
   :header-rows: 1

   * - Other hits in the bin, mean
     - Seeded hits lost (%)
     - Window efficiency
   * - 0.5
     - 0.04
     - 1.000
   * - 1.0
     - 0.43
     - 0.996
   * - 1.5
     - 1.61
     - 0.984
   * - 2.0
     - 3.76
     - 0.962
   * - 3.0
     - 10.65
     - 0.894

The 99 % target therefore allows at most 1.29 other hits on average in the seeded hit's
bin. The requirements' lane load of 30 hits per lane in four regions puts about 18 records
in a region, three a layer, so about two other hits lie inside the fine cut around every
seeded hit, a few strips away. A contiguous bin of any size the store allows keeps them
together, which gave 0.971 with chip bins (runs/model-load-02.md) and 0.984 with superstrips
of 64 strips (runs/model-load-03.md), layer 2 at 0.952. An interleaved group of two shares
them out over two bins, so the seeded hit's bin holds about half of them.

The cost is in the engines. A window reads every bin of each group it covers, so a group
of two adds about one column to each row of the window, and an engine reads the six layers
side by side at two cycles a bin. With groups in every layer the busiest layer of a seed
reads 6.4 bins on average instead of 4.3, and the engines then miss the testbench's
allowance at 140 hits (runs/model-load-04.md). Layers 2 and 5 lose most without groups,
and the windows are trimmed to the seeds' need.

With two hits filed a cycle, events are ready earlier, and groups in layers 2 and 5 miss the
allowance at 140 hits as well (740 ns needed of 670). Fewer bins read did not help. Narrower
windows in layers 2 and 5, or layer 2 at two bins a chip, read fewer bins and still needed
740 ns, on the same two regions. Those regions are the last of four own-slot regions on one
heavy lane, and they wait for the records of the regions ahead of them, which layer 5's
groups raise by keeping more cluster hits. Only layer 2 is therefore interleaved. The
figures (runs/fullload-11.md, 10,000 events, dense seeds 1120 and 1140, uniform seeds 120
and 140):

.. list-table:: Window efficiency of the built grid
   :header-rows: 1

   * - Generator, hits per event
     - Efficiency
     - Layers 0 to 5
     - Bins read, busiest layer (mean, max)
     - Lane hits per event and lane
   * - Dense, 120
     - 0.99136
     - 0.991, 0.985, 0.995, 0.997, 0.994, 0.985
     - 4.11, 8
     - 31.5
   * - Dense, 140
     - 0.99057
     - 0.992, 0.984, 0.994, 0.997, 0.993, 0.982
     - 4.09, 8
     - 32.5
   * - Uniform, 120
     - 1.00000
     - 1.000 in every layer
     - 4.10, 8
     - 6.2
   * - Uniform, 140
     - 1.00000
     - 1.000 in every layer
     - 4.11, 8
     - 6.2

The target is met on the model at the requirements' lane load, with 0.14 point to spare,
and every loss left in these runs is overflow. ``make fullload`` passes with it, and the
engine allowance that the testbench needs is 630 ns at 120 hits and 610 ns at 140 hits of
its 670 (runs/fullload-11.md). Layers 1 and 5 now set the figure with contiguous bins, at
0.985 each. Groups in layer 5 give 0.99339, and groups in every layer 0.998, but both miss
the allowance at 140 hits. Filing a hit in the less full bin of its group would add 0.1
point in the model and needs a fill count in the bin store, which is not built.


Bin occupancy counters
----------------------

Each layer counts, for every one of its 512 bins, the hits filed into the bin and the words
of the filing event that those hits pushed out of slot 3. The counts sit beside the layer
store in a module of their own (``bin_counters``, ``g_store[L].u_counters`` in the core), so
that the floorplan can give each block its own block RAM site.

Organisation
~~~~~~~~~~~~

- One 512 x 36 block RAM holds an entry a bin, the overflow count in the upper bits and the
  hit count in the lower ones. Synthesis infers it as one pseudo dual-port DP16KD
  (``counts.0.0``), with one read port and one write port.
- The widths are set by the parameter ``HIT_BITS``. The hit count has ``HIT_BITS`` bits and
  the overflow count the other ``36 - HIT_BITS``. ``HIT_BITS`` is 19, so the overflow count
  has 17 bits, as derived from the dense generator's hottest bin at 140 hits (Counter
  widths).
- Both counts saturate at all ones.
- The store sends one count a cycle at most, from the end of its cascade. Each count carries
  the bin and a flag that is set when the write pushed a valid word of the filing event out
  of slot 3, the same condition as the layer's ``OVERFLOWS`` counter.

.. list-table:: Store outputs to the counter block
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``occupancy_valid``
     - 1
     - pulse, one a filed hit, registered from the last cascade stage's write
   * - ``occupancy_bin``
     - 9
     - bin of the filed hit
   * - ``occupancy_overflow``
     - 1
     - with ``occupancy_valid``, the write pushed a word of its event out of slot 3

.. list-table:: Counter block ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``count_valid``, ``count_bin``, ``count_overflow``
     - 1, 9, 1
     - in
     - the store's occupancy outputs
   * - ``host_read``
     - 1
     - in
     - pulse, a read of the counter window of this layer
   * - ``host_word``, ``host_bin``
     - 1, 9
     - in
     - word and bin of the read (address bits 0 and 9..1)
   * - ``host_valid``
     - 1
     - out
     - pulse, ``host_data`` answers the read
   * - ``host_data``
     - 32
     - out
     - hit count for word 0, latched overflow count for word 1, upper bits zero
   * - ``clear``
     - 1
     - in
     - pulse, start or restart the sweep
   * - ``sweeping``
     - 1
     - out
     - the sweep runs, OCCUPANCY_STATUS bit 0

Read-modify-write pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~

Counts, host word 0 reads and sweep writes share one pipeline and enter it one a cycle, in
this order of priority: a count, a waiting word 0 read, the next bin of the sweep. The
pipeline therefore handles them strictly in the order in which they enter, and the result
of every operation is that of the operations before it applied one by one. A read of the
bin that stage 3 writes in the same cycle returns undefined data on the block RAM, so stage
2 never trusts the RAM for a bin written in the last three cycles and forwards instead.

.. list-table:: Counter pipeline
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - operation register, addresses the read port (counts and word 0 reads)
   * - 1
     - RAM data out, taken into a register
   * - 2
     - the newest entry of the bin, from stage 3, else stage 4, else stage 5, else the RAM
       data. A count adds one to the hit count and the overflow flag to the overflow count,
       a sweep operation gives zero, a read returns the entry unchanged
   * - 3
     - writes the entry (counts and sweep operations), a read latches it and answers
   * - 4, 5
     - keep the last two entries written, for forwarding

The forwarding matches are compared in stage 1 against the stages that will be 3 to 5 in the
next cycle, so stage 2 selects with registered flags. A simulation assertion checks that
every operation whose read met a stage 3 write of its bin finds a forwarding match. Because
every operation is forwarded the value of all operations ahead of it, back-to-back counts
to one bin are never lost at any spacing, a read that meets an increment in flight returns
the count with that increment, and a sweep zero that follows an increment in flight replaces
it, while an increment behind the zero starts from zero.

A count is in the entry a fixed time after the store's pulse. With ``occupancy_valid`` in
cycle n (the hit's last cascade stage in n-1, its pop from the layer FIFO in n-13), the
count enters stage 0 in n+1 and is written at the end of n+4, so the RAM holds it from
n+5. With the far registers every step is one cycle later. A host read sees every count
that entered the pipeline before it, whatever the RAM holds.

Host reads
~~~~~~~~~~

A read of word 0 of a bin waits for a cycle without a count, enters the pipeline, latches the
whole entry and returns the hit count. A read of word 1 does not use the pipeline and returns
the overflow count latched by the last word 0 read of the layer, so the host reads word 0
and then word 1 of a bin to get one consistent entry. A read waits for no sweep operation.

The wait for a cycle without a count is bounded by the layer store. The store holds its pop
for one cycle when it has popped in 15 cycles in a row, to refresh the bin-base table read
(Filing), so at most 15 counts reach the counter block back to back, whatever the load and
however long the E+4 hold has let the layer FIFO fill. Without that forced cycle a layer
would file its FIFO's backlog back to back after a hold. Counting from the cycle in which
the layer's bus copy holds the request:

.. list-table:: Counter read
   :header-rows: 1

   * - Step
     - Core cycles, near
     - Core cycles, far
   * - Request waits for a cycle without a count, from
     - 1
     - 2
   * - Longest wait for that cycle
     - 15
     - 15
   * - Stages 0 to 3 and the answer register
     - 4
     - 5
   * - Core collects the answer and raises ``ack``
     - 3
     - 3
   * - Latest ``ack``
     - 23
     - 25
   * - ``ack`` of every other core register
     - 25
     - 25

The core answers a counter window read when its counter block has returned the data and
``READ_WAIT`` has run out, whichever is later. By the table every counter read is answered
with the other registers, 26 core cycles after the bridge's strobe, so the late answer only
guards against a longer run of counts than the store allows today. A later answer would
still be correct, and the bridge's time-out of 256 eth_clk cycles (163 core cycles)
bounds it. Writes to the counter window are ignored and answered after ``READ_WAIT``.

Clear sweep
~~~~~~~~~~~

A write of 1 to bit 0 of OCCUPANCY_CLEAR, or the core reset, starts a sweep that zeroes the
layer's bins in order from bin 0. A write during a sweep restarts it from bin 0. A sweep
operation takes a cycle in which no count and no word 0 read enters the pipeline, so a sweep
lasts 512 core cycles on an idle layer and at most 16 x 512 = 8,192 cycles (102.4 us) when
the store files without a break. OCCUPANCY_STATUS bit 0 is set from the sweep's start until
the operation of bin 511 has entered the pipeline, and any read that follows sees the zeroes.

A hit filed during a sweep counts if its count enters the pipeline after the sweep operation
of its bin. Put in terms of the inputs, a count that reaches the counter block while the
sweep runs is erased when its bin is at or above the sweep's next bin in that cycle, and is
kept when its bin is below it. A count behind the sweep operation of its bin starts from
zero. The host that needs exact counts for a run therefore clears while ``run`` is low.

Far registers
~~~~~~~~~~~~~

The parameter ``FAR`` adds one register on the count inputs, on the host request (read,
word, bin and clear) and on the answer and ``sweeping``, for a counter block whose block RAM
site is away from its store. Layer 1's block has no site in its layer's box (DR-76), so the
core sets ``FAR`` for layer 1 alone, by its localparam ``COUNTER_FAR``. The far registers
add one cycle to the count's latency and two to the host read, which the counter read table
includes.

Resources
~~~~~~~~~

A counter block takes one DP16KD, so the six layers take 6. Timed alone at 107 MHz on seed 1,
the block takes 288 LUT4 and 264 flip-flops and reaches 159.2 MHz, and with the far
registers 296 LUT4, 309 flip-flops and 152.4 MHz. The layer store with its counters, as
``tools/ooc_store.sh`` times it, is recorded in runs/ooc-store-counters.md, and with the
cuts of release 1.2 in runs/ooc-r12-store.md.

Events and ordering
-------------------

The sequencer keeps one entry per column: the event number, whether it is live, the layers
whose marker has been filed (``col_layer_ready``) and the links that are lost for it
(``col_lost``). These rules decide when hits are filed and when they may be read.

Lockstep
~~~~~~~~

- The sequencer files one event at a time (``filing_event``). It opens event E when a link
  presents the header of E, the next number after the last event, the column of E is free
  (see the E+4 hold), ``accept`` is high and no layer is scrubbing. Every link that is up
  at that moment is expected for E.
- An expected link is pending until its trailer is routed (filed) or until it is lost: its
  link goes down, it ends the event with a bad CRC or a framing abandon, or it presents a
  header of a later event.
- The next event opens only after every expected link is filed or lost. The words of E+1 of a
  leading link wait in that link's own FIFO, so a lagging link's trailer of E is never queued
  behind a held hit of the next event in a shared FIFO.
- The router gives each layer up to two hits a cycle, to the first two links in the
  layer's round-robin order that have a hit for it. Each layer's output buffer holds 16
  words in two LUT RAM banks, one for the first and one for the second word of a cycle,
  and passes one word a cycle to the layer FIFO. A hit reaches the buffer's head two cycles
  after its grant, and a marker that finds the buffer idle reaches it one cycle after its
  load. Credits for the buffer are counted beside the arbiter, from its own loads and the
  pops seen one cycle late.
- A link sends its hits in module order, so the four links tend to reach the same layer
  together. With one hit a layer a cycle, a link lost about a third of its cycles to the
  others at full load. With two, link 2 at 47 hits loses 1.3 cycles an event and is busy
  about 51 of the 80 cycles of a slot at 140 hits (runs/fullload-10.md).
- The links must stay within one event slot of each other at the pins. The link FIFO depth
  covers that skew and the longest hold (Budgets).

Link liveness
~~~~~~~~~~~~~

- A link is up when its clock is present, its start-up sequence has finished, it is locked
  and its FIFO is out of reset (``link_up``). Only up links take part in an event.
- A link that goes down is lost at once for every event in which it is pending, and its
  trailer is never waited for. While it is down, its core side discards every word.
- The receiver never stalls its link. A header that finds the link FIFO without room for a
  whole event's closing words is skipped with its event and counted in ``EVENTS_SKIPPED``.
  An event whose hits fill the FIFO drops the rest of its hits and ends as bad, so it is
  incomplete.
- A link that comes up again joins at the first header of an event that opens after it is
  up. An event that opened without it does not expect it, so a link that relocks within an
  event never blocks the queries for the event it missed.
- A link that stays up but has not finished E 160 core cycles (two event slots) after the
  last other expected link finished or was lost is lost for E. The count runs only while no
  word of a pending link waits, so a link held back by a full layer is never lost. The lost
  link is not expected for later events until it presents a header, so a link that stops
  sending costs one time-out and not one per event.

Layer release
~~~~~~~~~~~~~

The marker of E is written to layer L as soon as no link in ``LINK_MASK`` of L is pending
for E, and it follows every hit of E for that layer. A trailer counts as routed in the cycle
that pops it, and the marker is loaded in the cycle that pops the last trailer the layer
waits for, when the layer's output buffer has room and no link head holds a hit for the
layer in that cycle. Otherwise the release is registered and the marker is loaded in a later cycle, in
which the layer takes no hit. A marker has priority over hits in its
layer, and no hit of a later event enters the layer before it. A hit from a link outside the
mask is still routed and can follow the marker, so the mask must name every link with
modules in the layer. Layer L is ready for E when its ``filed`` pulse for E has reached the
event table. An engine reads layer L for E only when L is ready, and layers are released
one by one.

The E+4 hold
~~~~~~~~~~~~

A seed for E is legal when it has fully arrived by the end of slot E+3 at the pins. Event
E+4 reuses the column of E, so the sequencer opens E+4 only when that column is free.

- Every layer's marker of E has been written.
- The seed window of E is closed, which means a slot marker numbered E+4 or later has
  entered the query side's seed queue, or the seed link is down. Records enter the queue in
  order, so every legal seed for E is then in the queue or beyond it.
- No seed for E is still queued, in the window generator, in the seed pool or reading
  (``column_reading``). A seed counts there from the moment it enters the queue, as long as
  its column holds its event, so the marker can be reported as it is queued and filing never
  waits for the engines to dispatch.

While E+4 is held, its words wait in the link FIFOs. The longest hold and its cost in link
FIFO words are derived under Budgets.

When no slot marker has entered the seed queue for 160 core cycles while no seed is queued
or reading, the hold stops waiting for markers, as it does while the seed link is down,
until the next marker arrives. Without this a seed link that is up but sends nothing would
hold filing for ever. A seed that arrives after the gap for an event whose column has been
reused is answered as expired.

Expiry
~~~~~~

The seed pool judges every waiting seed against the event table, the newest opened event
and the newest slot marker, again in every cycle.

- The seed is read when its event is live in its column and every layer of it is ready.
- It expires when its event is not live in its column and any of these holds: the seed
  receiver marked it late (more than three slots after its event), its event is not later
  than the newest opened event, its event is later than the newest slot marker, which
  only a backward jump of the numbering can cause, or the window of its event has closed
  (a marker of E+4 or later has been queued) and for 160 core cycles no event has opened
  and no seed has counted in ``column_reading``.
- Otherwise it waits, without holding an engine. While no event is live (after a reset or a
  full scrub, until the next open) there is no newest event, and only the other rules
  apply.

The last rule bounds the wait of seeds while nothing opens: after a core reset, with
``run`` low, or while the seed link runs ahead of the hit links. Hits come before their
seeds, so an event that has not opened when its window closes is not waited for. The rule
must not act while the E+4 hold keeps the next event out, and the hold can do so only while
a seed counts in ``column_reading``, so that signal and every open restart the count.

An expired seed is answered with its header with the expired flag and a trailer without
flags and with a count of zero, sent to every lane of its mask, and counted in ``EXPIRED``.
A late seed expires even while its event is still live because E+4 has not opened, as the
model requires.

Event-number check
~~~~~~~~~~~~~~~~~~

- A link whose header is older than the filing event discards its words up to the end of
  that old event and stays expected for the filing event.
- A link whose header is newer is lost for the filing event, which is then incomplete. Its
  header waits and may open a later event.
- Either case counts once in ``EVENT_MISMATCHES``.
- When every up link waits at a number other than the next one, or the first header after
  every link was down, filing resumes at a non-consecutive number: the sequencer waits until
  every live event is filed in every layer, pulses ``full_scrub``, clears the event table and
  opens at the first header that reaches it after the scrub. Events that arrive meanwhile
  are dropped and counted.
- Seeds for the cleared events are answered as expired once the next event opens, or at
  once if the numbering jumped back past them (Expiry).

Incomplete events
~~~~~~~~~~~~~~~~~

An event is incomplete when any link was lost for it or was not expected for it, because it
was down when the event opened. It is also incomplete when a link is up but not expected for
it, because the link was lost by the 160-cycle time-out and has not presented a header since.
The flag is in the region trailer, not the header, because
it is known only when the region closes. The engine takes it from ``col_lost`` when its last
read returns, after every layer has been released, so every link's state for the event is
final for every link that some layer expects (``LINK_MASK``). A region that the lane closes
before the engine's end entry (Truncation) carries the flag as it stood when its seed was
loaded, which is final once the event is complete. A trailer with a bad CRC also makes the
event incomplete, and its hits stay filed.

Accepting events
~~~~~~~~~~~~~~~~

``accept`` is high when ``run`` is set and the sequencer is not draining or scrubbing. While
``accept`` is low the receivers drop whole events from a header and count them
(``EVENTS_SKIPPED``), and headers that reach the router are dropped and counted once per
event (``EVENTS_DROPPED``). An event that is already open when ``run`` falls is completed,
and filing after ``run`` rises again starts with a resynchronization and a full scrub,
because the next header is not consecutive. After a core reset the sequencer starts with a
full scrub and opens at the first header it sees.


Module hit mask
---------------

The mask has one bit for each module ID. The host loads MASK0 to MASK7 and writes
MASK_COMMIT, and the whole mask then applies to every link from one switch event S on
(doc/interface.rst, Module hit mask). The state is kept in ``module_mask`` in the core, and
each converter applies it at its module-table lookup.

Design
~~~~~~

``module_mask`` holds the shadow registers, the committed mask, S and the MASK_EVENT flags.
It decodes the writes from its own copy of the register bus. It tracks the newest event
whose header has entered any converter, in modular order over the 12-bit numbers, and
whether a header has entered since the last core reset or full scrub.

Each link of a converter holds two sets of mask rows in LUT RAM, the before set and the
after set. A set is 16 rows of 16 bits, and row r holds the bits of modules 16r to 16r+15.
The committed mask reaches the rows by a sweep of one row a cycle from a 256-bit ring in
``module_mask``, which turns by one row a cycle and so is back in place after every sweep.
A mode tells the converters which set a hit takes:

.. list-table:: Mask modes
   :header-rows: 1

   * - Mode
     - Set taken by a hit
     - When
   * - off
     - none, no hit is masked
     - from a core reset until both sets have been cleared (16 cycles)
   * - before
     - before
     - normal operation, no switch pending
   * - split
     - after if the hit's event is S or later, before otherwise
     - a switch is pending (MASK_EVENT bit 16)
   * - after
     - after
     - while the after set is copied into the before set (17 cycles)

The lookup runs beside the table read, so the hit path keeps its five stages:

- Stage 1 reads row module[7:4] of both sets and compares the hit's event with S, from the
  pair's copy of the mode and S of the same cycle.
- Stage 2 picks bit module[3:0] of each row.
- Stage 3 chooses the set.
- Stage 4 drops the hit instead of passing it to stage 5, pulses ``masked`` and returns its
  credit one cycle later, as a hit of an unused module does.

Only hits are masked. Headers and trailers always pass. A masked hit of a module that is also
not in use counts in MASKED and not in RANGE_ERRORS, so that the MASKED count depends on the
mask alone. With no commit written the converter's output is cycle for cycle that of
release 1.0.

The converter pairs are placed on opposite sides of the die, away from the mask state.
Each pair therefore registers the mode, S, the hold and the row write beside itself, and
each converter registers its header reports (``header_seen``, ``header_event``) before
they leave it. ``module_mask`` registers them again on arrival.

Commit
~~~~~~

A commit first loads the committed mask from the shadow into the ring and sweeps it into the
after sets while the mode is still before or off, so the after sets are not in use (16
cycles). It then holds every link for five cycles and decides S once every header taken
before the hold has reached the newest event. The cycles are counted from edge Y, at which
``module_mask`` sets its hold. A word is taken by a converter at the edge where
``in_valid`` and ``in_ready`` are both high, and a header enters stage 1 at that edge.

.. list-table:: Cycle alignment of a commit
   :header-rows: 1

   * - Edge
     - Unit
     - Step
   * - Y
     - ``module_mask``
     - hold set, 16 cycles after ``module_mask`` takes the commit write from its bus copy,
       when no sweep runs
   * - Y+1
     - converter pair
     - hold copy set, so no word is taken at edges Y+2 to Y+6
   * - a <= Y+1
     - converter
     - the last header that can be taken before the hold
   * - a+1, a+2
     - converter, ``module_mask``
     - header report registered in the converter and on arrival
   * - a+3, a+4
     - ``module_mask``
     - modular maximum of each pair, then of both pairs
   * - a+5 <= Y+6
     - ``module_mask``
     - newest event updated
   * - Y+5, Y+6
     - ``module_mask``, converter pair
     - hold cleared, words taken again from edge Y+7
   * - Y+7
     - ``module_mask``
     - S = newest + 1 and mode split, or mode after when the commit applies at once
   * - Y+8
     - converter pair
     - mode and S copy, read by every hit taken at Y+8 or later

The commit is taken, in the sense of the interface note, at edge Y+1. No header can slip
past S. Every header is taken either by edge Y+1 or from edge Y+7 on,
because no word is taken in between. A header taken by Y+1 has reached the newest event at
the decision, so its event is before S. A header taken at Y+7 or later has its first hit
taken at Y+8 or later, and that hit reads the new mode and S. A hit taken by Y+7 belongs to
an event whose header was taken by Y+1, which is before S, and both the old state (mode
before) and the new one (split, event before S) give it the before set, which still holds
the mask committed before. A hit of S or a later event therefore always takes the after
set, and a hit of an earlier event the before set, on every link.

Row writes reach the LUT RAM two edges after ``module_mask`` sends them (the pair's copy,
then the write), and a mode one edge after it is set. Every mode change that starts to use
a set therefore comes at least one edge after the last row command of the sweep into it.

The hold costs each link five cycles per commit. It also delays the words that a link drains
after it has lost lock. The router waits for them until its input has been quiet for 24
cycles. A word reaches the router input 8 to 9 cycles after its write into the link's
crossing FIFO, 3 to 4 in the crossing and 5 in the converter, and 13 to 14 when a hold
stops it at the converter. The figures without a hold are the least and most of the link
drain report (``python3 tools/run_tb.py --plusarg +drain_probe`` at 5faaca9, release 1.2
RTL) over 14 top-level cases, the link drops, link resets and mask cases among them. No case
held a word in flight, so the 5 cycles of the hold are taken from the RTL. In
relock_missed_event the last word of link 2 reached the router 11 cycles after the router
saw the link down, with at most 2 quiet cycles before it.

The hold and the wait for the decision have no spare cycle. A change to the report path,
the merge or the pair's copy must change HOLD_CYCLES and DECIDE_CYCLES of ``module_mask``
with it.

Switch and collapse
~~~~~~~~~~~~~~~~~~~

While a switch is pending, a link has passed S when a header of S or a later event from it
reaches ``module_mask``. A link counts as absent when it has been down, with no word
offered to its converter, for 32 cycles. This outlasts the words that cross into the core
after its lock is lost. When every link has passed S or is absent, the mode becomes after,
bit 16 of MASK_EVENT clears, the after set is copied into the before set (16 cycles) and the
mode returns to before. A hit of an event before S cannot arrive after that point, because a
link takes its events in order. When its header of S is taken at edge a, the mode after can
reach the pair's copy at a+5 at the earliest, and the link's last earlier hit read its rows
after edge a-1.

The switch also collapses once the newest event is 1,024 or more events past S. A link that
is up but sends nothing never passes S, and without this guard the comparison would turn
after 2,048 events and give new events the before set again. No event that far behind the
newest header is ever filed.

A commit written while a switch is pending is refused and sets bit 18. Commits are taken one
at a time, and one that arrives while a sweep or a hold runs waits for it. The bus cannot
deliver two commits less than 26 cycles apart, so the wait stays inside one commit.

At once, resynchronization and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A commit applies at once when, at edge Y+7, ``run`` is clear or no header has entered a
converter since the last core reset or full scrub. The mode becomes after, bits 11..0 of
MASK_EVENT read 0 and bit 17 is set, and the after set is then copied into the before set.
The cycle alignment is that of a split commit, so every hit taken from Y+8 on is masked by
the new mask. A hit of an event that is still being completed after ``run`` fell can
therefore see either mask, and the host should commit only once STATUS bit 9 is clear.

A full scrub (``full_scrub`` from the sequencer) applies a pending mask at once: the mode
becomes after and the copy runs as on a collapse. S and bit 17 keep their values, and bit
16 clears. Header reports are ignored while the scrub runs, and the next header after it
starts a new newest event. This is safe because the layers refuse input for the 1,024 cycles
of the scrub, the receivers skip whole events while ``accept`` is low, and the sequencer
drops every header that reaches it before ``accept`` rises again. Every hit that is filed
after the scrub is therefore taken by its converter after the pulse, under the new mask.

A core reset clears the shadow, the committed mask, S and the flags. The mode is off until
both sets have been cleared, 16 cycles after the reset ends, and then before. A commit that
arrives during the clearing waits for it.

Resources
~~~~~~~~~

We timed each unit alone with ``OOC_UNITS="l2g_converter module_mask" OOC_SEED=n
tools/ooc_front.sh`` for seeds 1 to 4, on the RTL of f44a75e and, for the converter
without the mask, of 1989a14. The bar is 107 MHz, a third above the core clock. The
critical path of the converter stays on the segment table's port A (DP16KD clock to output
4.85 ns), and no mask path is the worst on any seed.

.. list-table:: Mask units, out of context
   :header-rows: 1

   * - Unit
     - Fmax seeds 1, 2, 3, 4 (MHz)
     - LUT4 sites
     - FF
     - DP16KD
   * - Converter pair, 1989a14
     - 143.88, 146.39, 148.74, 149.77
     - 851
     - 1,014
     - 8
   * - Converter pair with mask rows, f44a75e
     - 147.41, 149.37, 142.37, 143.33
     - 1,047
     - 1,141
     - 8
   * - ``module_mask``, f44a75e
     - 177.62, 172.18, 165.43, 162.21
     - 688
     - 711
     - 0

The rows take 16 of the pair's 52 TRELLIS_DPR16X4 (36 before). With two pairs the mask adds
about 1,080 LUT4 sites, 970 FF and no block RAM. The whole design has not been synthesized
or placed with the mask yet.


Seeds, regions and the deadline
-------------------------------

- The seed receiver extends the seed's event number from the slot in which it arrived, as
  the model does: e = S - ((S - field) mod 256) on 12 bits. It stamps the seed with a
  deadline in lane time, 2 us after its last bit at the pins, less a margin for its own
  input pipeline. The lane time reaches the seed domain through a gray-coded synchronizer
  (doc/clocks.rst), whose lag is not added back, so the deadline can only be early.
- The lane transmitter sends a record only if the record's last bit leaves the pins by the
  deadline, counting its own output pipeline, so the deadline refers to the pins at both
  ends.
- Seeds and markers wait in a 16-entry seed queue. The window generator works one layer a
  cycle. A seed whose lane mask is zero sends no region and is counted in ``NO_LANE``.
- Finished windows wait in an eight-entry seed pool. The oldest seed that is ready or must
  expire (Expiry) goes to a free engine, except that no seed passes an older one for the
  same event. A seed whose event is still being filed holds no engine and no lane.
- An engine has two banks. It takes a seed when its read unit and the next bank are free,
  and its read unit is free once the last read has returned and the fine cut no longer
  needs the seed's parameters, so the next seed reads while the previous one is still cut
  and sent. Both banks send at once and take turns when both have an entry.
- The engine sends the region header as soon as it takes the seed, the records as they pass
  the cut unless the region is late (Truncation), and the end entry when no candidate of the
  seed is left. Each region goes to the
  half of its bank in a buffer per engine and lane, and each lane takes whole regions in
  dispatch order, which is the order of the interface note. A region therefore never waits
  for the end of the region ahead in its engine, only for its lane.
- Each layer of an engine keeps the passing records in a 16-entry FIFO and issues a read
  only while the FIFO has room for two entries of every read still in flight, so a layer
  whose records are not taken slows its own reads and never loses a record.
- Each lane keeps the order of its regions in a 64-entry memory. Dispatch waits while a
  lane's memory holds 60 regions. The count reaches the dispatch five cycles late, and an
  engine is loaded at most every third cycle, so at most four regions are dispatched in
  those cycles and a memory that still showed 59 holds at most 63. With the region fetched
  ahead and the one being sent, a lane has at most 65 regions dispatched and not finished.
- Records never wait for a buffer. A header or end entry waits while a buffer of its lane
  mask is within seven entries of full, which it never is in use (Truncation), so output
  never holds an engine's reads and never the hit input.

The deadline stamp margin is 70 ns, seven lane cycles (``DEADLINE_MARGIN`` of ``seed_rx``).
The stamp is early by at most the margin and never late, so the design guarantees a window
rather than an instant. A hit record whose last bit can leave the lane pins within 2 us less
the margin after its seed's last bit is never truncated, and no hit record leaves later than
2 us after it. The testbench checks both bounds.

Truncation
~~~~~~~~~~

From the first record of a region that cannot leave by the deadline, the region's other
records are dropped and counted (``DROPPED``), and the lane sends the trailer with the
truncated flag and the number of records sent. A region is counted once in ``TRUNCATED``.
Input is never stalled by output: the hit path does not wait for lanes, and a late region is
shortened, never delayed past its deadline.

Records are dropped at four places, and each drop is of a record that could no longer
leave in time.

- An engine stops sending the records of a late region. Once the lane time that the
  multicast sees is within fifteen cycles of the region's deadline, where every lane closes
  it, or once every lane of its mask drops the region that the engine is still writing
  (closed before its end entry was stored, or past the record limit below), the engine takes
  the region's records from the heads of its six merge buffers at once and sends none of
  them. Its end entry still counts them. The high header entry carries a parity bit of the
  engine bank, which the buffer half returns with its report, so that a report of one
  region never stops the next region of the bank. Under overload the engines would
  otherwise spend their single output port on records that the buffers or the lane drop,
  seeds would wait for an engine beyond the engine allowance, and their regions would reach
  the lane late.
- The lane transmitter drops a record whose last bit would leave the pins after the
  deadline, and every later record of its region.
- The multicast follows the lane time through a gray-coded synchronizer, which lags, so the
  time it sees is never ahead. From the core edge that samples the lane time to the write
  of the lane's output register there are four core cycles (the synchronizer's two stages,
  the binary conversion and the late flag), at least five lane ticks. The entry then
  reaches the lane transmitter's take at least six ticks later (a core edge, the queue's two
  synchronizer stages, its RAM and head register, and the entry stage), and the take passes
  a short record only while the lane time is at most five ticks before the deadline D. A
  record held back by a close at a seen time of D-15 would therefore have been taken at D-4
  at the earliest and dropped there, so 15 (5 + 6 + 5 - 1) is the largest safe margin, with
  no spare tick. Once the time seen is within fifteen
  cycles of the deadline of the region that a lane is sending, the lane closes the region
  as soon as its half offers a record of it. It sends an end entry of its own, with the
  window-clipped and incomplete flags that the high header entry carried and a flag that
  makes the lane transmitter set the truncated flag, and goes on to the next region in the
  same cycle. A half that offers nothing may have sent every record of the region, so the
  lane waits for the engine's end entry. A half whose output stage already holds the end
  entry has at most four records of the region left, and the lane takes them as usual. The
  lane takes nothing in the cycle after a high header entry, because the late test sees the
  new deadline only in the cycle after that, so a region that is late at its header sends
  none of its records.
- A buffer half drops a record that finds 152 entries ahead of it, and the rest of that
  region's records in the half. The lane takes at most one entry a core cycle, so the
  record could leave no sooner than 1.9 us after it was written, and it was written well
  after its seed arrived (601.3 ns at least in full_load_120). The argument needs the
  entries ahead to leave one a cycle. While a lane is held in reset for microseconds, its halves
  fill with regions that are closed quickly after the reset, so a record written
  during the hold can be dropped although it could have left. Such a region counts as one
  that the lane reset cut (Resets).

A closed region is dropped by its half in the background, up to and including the engine's
end entry. An end entry already in the output stage is reached by taking the stage one
entry a cycle. Otherwise the stage is emptied at once, reads stop until the half's reads in
flight have arrived (three core cycles at most), and the read pointer then moves onto the
region's end entry in the RAM, or onto the write pointer while the engine has not written
it. Entries read after the move are dropped up to the end entry. Each half keeps the RAM
address of every end entry that it holds, in a table of 32. A header or end entry waits
while a half holds 30 of them. At most five entries can still arrive after the room falls,
and at most two of them are end entries, because the two header entries of the next region
come between any two, so the table never overflows. The banks of an engine take turns, but
when the engine's regions alternate between two lanes every region of a lane goes to one
half. That half can then meet the wait with 30 of its lane's regions, well below the lane
order's limit. The next region of the same half waits at most for the reads in flight, the
move, and the reads of the end entry and its own entries, about ten core cycles. Next
regions in other halves do not wait at all.

Every end entry of an engine carries the number of records of the region that passed the
cut, sent or dropped by the engine. The lane transmitter counts the records of the region that it takes from its queue,
adds the difference to ``DROPPED`` and sets the truncated flag when the two differ. A closed
region's own end entry carries no count. When its half drops the engine's end entry, the
count waits in the half until the lane sends it to the lane transmitter in a count entry,
ahead of any other entry of the lane. The lane transmitter keeps the records that each
closed region had taken from the queue as a credit, and adds a count less the credit that
it uses up, so counts of several closed regions may arrive in any order and ``DROPPED``
never steps back. A half drops the end entry of a closed region only after the lane has
sent the count of the previous one, because the count goes first. The lane queue lets in
12 entries at most, so a late region's records wait in the buffer, where they can be
dropped at once. No more than 14 of them reach the lane transmitter (the queue's 12, the
multicast's output register and the entry stage), which drops them one a lane cycle.

A region stays in its buffer half until its lane has sent or closed it. A lane closes a
region at its deadline, so a half holds the regions of about the last 2 us, about a dozen
at four seeds an event. Their header and end entries, three a region, then stay well below
the 97 entries between the record limit and the point at which a header or end entry
would wait.

The testbench accepts a truncated region by the rule of the interface note (section
Test-case files). In the full-load runs a run also fails on a truncated region whose seed
arrived after its event was released while less than the slack below was queued ahead of it
on its lane, because the budget fits that case.

.. list-table:: Truncation threshold
   :header-rows: 1

   * - Quantity
     - Value
   * - Slack of a seed after its complete event (lane cycles)
     - 59.1


Resets
------

Each domain has its own reset, asserted asynchronously and released on its own clock. No
port accepts a transfer while the logic behind it is in reset: a crossing FIFO holds
``wr_ready`` and ``rd_valid`` low on both sides until its unit reset has finished, and the
register bridge answers a request for a domain in reset with an error.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - Cause
     - Effect
   * - core
     - ``RESET`` bit 0, main PLL unlock, board reset
     - Registers return to their reset values, so ``run`` is cleared and the host must set
       it again. Table contents are kept, and the shadow and committed module mask are
       cleared (Module hit mask). The event table is cleared, every crossing FIFO
       with a core side is reset as a unit, every layer is scrubbed in full, and the
       receivers skip whole events until ``accept`` rises. Counters are cleared. Seeds in
       flight are lost. A lane that is sending a region when
       its queue is reset closes it at once with a trailer that has the truncated and
       incomplete flags, and drops the entries that follow outside a region.
   * - rx_hit[k]
     - ``RESET`` bit k+1, clock loss, core reset
     - The link runs its start-up sequence (doc/clocks.rst) and is down until it has
       relocked. Its link FIFO is reset as a unit, its pending events are lost and marked
       incomplete, and it rejoins at a later header. The other links and the core go on.
   * - rx_seed
     - ``RESET`` bit 5, clock loss, seed PLL unlock, core reset
     - The seed FIFO is reset as a unit and seeds in flight are lost. While the seed link is
       down the E+4 hold does not wait for slot markers. Queued seeds are still served.
       The core reset also resets the seed PLL, so the seed clock stops. An event register
       of the counters that its last edge set is seen again on the first edge after the
       relock, and is not counted, because the seed reset is still asserted then. The hit
       link counters take their events the same way.
   * - lane
     - ``RESET`` bit 6, main PLL unlock
     - Every lane queue is reset as a unit, and the lanes send idle symbols until the reset
       ends. A region on the wire at that moment ends without its trailer, and the record on
       the wire can be cut as well, because the idle symbols start in the next lane cycle.
       A region that had an entry in a queue is closed by the multicast (Truncation). The
       lanes send again within 300 ns after the reset request ends (Lane restart).
       The lane counters clear on the lane reset and on the core reset, as the register map
       says (DR-30). The lane timebase keeps running, because
       only the board reset and the main PLL lock reset it, so the deadlines of seeds in the
       core stay valid (DR-29).
   * - eth_tx, eth_rx
     - board reset
     - The register bus master and the bridges restart. Outstanding requests are lost.

Lane restart
~~~~~~~~~~~~

After a lane reset the first header reaches the pins about 225 ns after the reset request
ends in the simulations (reset_lane_header). We bound it at 300 ns from the steps in its path, in lane cycles
of 10 ns and core cycles of 12.5 ns:

.. list-table:: Lane restart
   :header-rows: 1

   * - Step
     - Cycles
     - ns
   * - Reset synchronizer release and its fan-out to the lane
     - 5 lane
     - 50
   * - Queue unit-reset handshake, read side request to write side release
     - 1 lane, 4 core
     - 60
   * - Write side release seen on the read side
     - 3 lane
     - 30
   * - Header entries written and seen on the read side
     - 3 core, 3 lane
     - 68
   * - Header start and output pipeline
     - 5 lane
     - 50
   * - Total
     -
     - 258

Each reset is tested alone in mid-traffic, with an access in the first cycle
after it ends (the reset_core, reset_link, reset_link0, reset_link1, reset_link3, reset_lane, reset_lane_cut and
reset_seed cases).


Link drop and relock
--------------------

A hit link that loses its clock or its framing is dropped without disturbing the other
links. A framing error returns the receiver to its lock search in its own domain. A lost
clock, seen by the clock monitor in core, resets the link domain and restarts the start-up
sequence. In both cases the link is down in core, its FIFO's core side is flushed, and its
pending events are lost. It locks again after 16 idle words at one offset, forwards from
the next header, and joins at the next event that the sequencer opens. The seed link
follows the same rules through the seed PLL. The sequence and its timing are in
doc/clocks.rst.


Host port and register protocol
-------------------------------

The host port (``eth_host``) is gigabit Ethernet over RGMII. It answers ARP for its own
address and carries register operations in UDP datagrams, and its frames, request and reply
formats, error replies, queue and own registers are fixed in the host port note
(doc/host_protocol.rst). The port is built and unit-tested alone. The rules that the rest of
the design relies on are these:

- It is the only master of the register bus, and it executes the operations of a request
  in order, one transfer at a time, from eth_tx, which only the board reset stops.
- A bus error (target in reset, target going down, bridge time-out or the master's own
  watchdog) marks its operation, and the rest of the request is executed.
- The sequence number is echoed and not checked. A request that the host sends again is
  executed again (DR-28).

The host reads the spy ring with operation 10h, up to 256 words a request
(doc/host_protocol.rst, Spy readout).

Register bus in the core
~~~~~~~~~~~~~~~~~~~~~~~~

The core bridge's target registers sit beside the bridge near the host port, while the
registers and table ports that the bus writes are spread over the die. Each unit group
therefore takes its own registered copy of the request, write enable, address and write
data, and decodes it beside itself. The groups are:

- each converter pair (its table access registers),
- each layer store (its bin-base table port),
- each layer's registers (0200h + 20h * L),
- the lane ranges (LANE_LO and LANE_HI),
- the module mask (MASK0 to MASK7 and MASK_COMMIT),
- the core registers (CONTROL, the table holding register and the read sequence),
- the spy (its copy is in ``jroi_top``).

Every copy lags the bridge by one core cycle, the same for all, and holds the address and
data until the bridge's next request, as the bridge does. The order of accesses, the
table-write rule and the holds of links 0 and 2 are therefore unchanged. The read data are
taken ``READ_WAIT`` (24) cycles after the copies see the request, so the core answers 26
core cycles after the bridge's strobe, one more than with the bridge's registers decoded
directly. With the two crossings a core-domain transfer takes about 0.45 us, against the
256-cycle time-out of 2.05 us. The copies are identical, so synthesis is told to keep them
(flow/synth.tcl).


Spy
---

The spy captures every event whose number is a multiple of 8 into a ring in the 512Kx36
SRAM, at the lane clock. Each source (four links, the seeds, four lanes) writes its own
records of up to 64 words with a header, and every 256-word page starts with a header, so
a reader can start at any page after a wrap. The record format, the freeze and re-arm
rules, the registers and the SRAM timing budget are in doc/spy.rst. The host reads the
frozen ring with the burst operation of doc/host_protocol.rst.

The ring holds 3,884 events at 120 hits per event with the uniform generator, 2,149 and
1,956 with the dense generator at 120 and 140 hits, and 1,664 at this specification's
140-hit bound, short of the 1,800 events that the architecture asks (runs/ooc-spy.md).


Budgets
-------

Hit link
~~~~~~~~

A hit link has three pairs at 400 Mb/s. We reserve one idle word per event, so that a full
link whose clock runs slow against the machine clock still fits its event in the slot. Each
event therefore costs a header, a trailer and one idle word besides its hits.

.. list-table:: Hit link capacity
   :header-rows: 1

   * - Quantity
     - Value
   * - Bits per link per event slot
     - 1,200
   * - 24-bit words per event slot
     - 50
   * - Control words per event (header, trailer, one idle)
     - 3
   * - Hits per link per event, maximum
     - 47
   * - Hits per event over four links, maximum
     - 188

.. list-table:: Hit link load
   :header-rows: 1

   * - Hits per event
     - Hits per link
     - Words per link
     - Bits per link
     - Load (%)
   * - 120
     - 30
     - 33
     - 792
     - 66
   * - 140
     - 35
     - 38
     - 912
     - 76
   * - 188
     - 47
     - 50
     - 1,200
     - 100

Seed link
~~~~~~~~~

.. list-table:: Seed link load
   :header-rows: 1

   * - Item
     - Bits
   * - Event slot
     - 400
   * - Slot marker
     - 32
   * - Four seeds
     - 256
   * - Used
     - 288
   * - Load (%)
     - 72
   * - Idle symbols left
     - 7
   * - Seeds that fit in one slot
     - 5

Output lane
~~~~~~~~~~~

A lane carries 1,600 bits per event. The model reports the share of long records, and the
table bounds it with 30 hits per lane, all short or all long, at four and at two regions.

.. list-table:: Lane load
   :header-rows: 1

   * - Case
     - Hit bits
     - Header and trailer bits
     - Total bits
     - Load (%)
   * - 30 short, four regions
     - 960
     - 384
     - 1,344
     - 84
   * - 30 short, two regions
     - 960
     - 192
     - 1,152
     - 72
   * - 30 long, four regions
     - 1,440
     - 384
     - 1,824
     - 114
   * - 30 long, two regions
     - 1,440
     - 192
     - 1,632
     - 102

.. list-table:: Lane long-record limit
   :header-rows: 1

   * - Regions per lane
     - Long records that fit among 30
   * - four
     - 16
   * - two
     - 28

Latency
~~~~~~~

The deadline is 2 us, 160 core cycles, from the seed's last bit at the pins to the region's
last record at the lane pins. Every term below is a built figure. The steps of the query
side are measured in core cycles by the latency test of tb/unit/query, which spaces its
seeds so that no step waits for another seed and prints the least and the most of each
step. The seed receiver, the lane transmitter and their crossings are the rest of the least
seed-to-header time that the top-level testbench reports at the pins. The figures are
those of the release 1.5 RTL (b9cae9f): the query-side steps from
``bash tb/unit/query/run.sh latency``, and the least seed-to-header time (601.3 ns) and
trailer-to-header time (511.4 ns) of full_load_120 in ``make fullload``, the least over the
four lanes.

The release 1.1 column of the trailer-to-header analysis by unit, the E+4 hold and the
scrubber keep the figures of release 1.1, taken with 7 cycles from the engine output to the
lane port: a least seed-to-header time of 668.8 ns (full_load_120 of commit 665ecbd,
runs/fullload-08.md) and a least trailer-to-header time of 736.4 ns (runs/fullload-10.md,
after the filing changes of that record).

.. list-table:: Latency figures
   :header-rows: 1

   * - Step
     - Core cycles
     - Source
   * - Seed queue to the end of the window generator
     - 19 to 25
     - tb/unit/query latency
   * - Seed pool entry to dispatch, event complete
     - 3
     - tb/unit/query latency
   * - Dispatch to the region header at the engine output
     - 3 to 4
     - tb/unit/query latency
   * - Engine output to the lane port
     - 4
     - tb/unit/query latency
   * - Engine period, full window
     - 26
     - tb/unit/query latency
   * - Dispatch to the end entry, full window
     - 50
     - tb/unit/query latency
   * - Seed to region header at the pins, least
     - 48.1
     - full_load_120
   * - Last trailer to region header at the pins, least
     - 40.9
     - full_load_120

An engine takes its next seed 26 cycles after the last, with eight bins a layer: eight reads
at every second cycle, three cycles of store latency, four while the cut still needs the
seed, and three of dispatch. The end entry of a full window leaves the engine 50 cycles after
dispatch, so the reads end before the lane has sent the header and 30 short records, and
the budget takes the region at the lane's rate.

The first column of the budget is a seed that arrives after its event is complete. The
second is the review's case of a seed that arrives in its own slot, right behind the slot
marker, while one link carries 47 hits, so its header leaves the least trailer-to-header
time after that link's trailer. The third is a seed that arrives after its event is complete
and finds the four seeds of an own-slot event released just ahead of it, so it waits two
engine periods. Where a step has a least and a most figure, the budget takes the most.

.. list-table:: Latency budget
   :header-rows: 1

   * - Term (core cycles)
     - After its event is complete
     - Own slot, 47-hit link
     - After complete, behind four released seeds
   * - Seed receiver and lane transmitter, with their crossings
     - 19.1
     - 19.1
     - 19.1
   * - Window generator
     - 25.0
     - 25.0
     - 25.0
   * - Seed pool to dispatch
     - 3.0
     - 3.0
     - 3.0
   * - Trailer wait
     - 0.0
     - 46.0
     - 0.0
   * - Engine wait
     - 0.0
     - 0.0
     - 52.0
   * - Dispatch to the header at the engine output
     - 4.0
     - 4.0
     - 4.0
   * - Engine output to the lane port
     - 4.0
     - 4.0
     - 4.0
   * - Region header and 30 short records
     - 52.0
     - 52.0
     - 52.0
   * - Margin of the deadline stamp
     - 5.6
     - 5.6
     - 5.6
   * - Total
     - 112.7
     - 158.7
     - 164.7
   * - Deadline
     - 160.0
     - 160.0
     - 160.0
   * - Slack
     - 47.3
     - 1.3
     - -4.7

.. list-table:: Own-slot wait
   :header-rows: 1

   * - Quantity
     - Value
   * - Slot marker and first seed complete at the pins (ns)
     - 240
   * - Trailer of a 47-hit link complete at the pins (ns)
     - 980
   * - Region header after the seed (core cycles)
     - 101.1
   * - Slack with records sent while the engine reads (core cycles)
     - 1.3
   * - Short records cut at the deadline in that case
     - 0

We draw three conclusions from these tables:

- A seed that arrives after its event is complete fits with about 47 core cycles, 59 lane
  cycles, to spare for other regions on its lane.
- An own-slot seed behind a full link fits on an idle lane with 1.3 core cycles to
  spare, where release 1.1 lost about 11 of 30 short records. The full-load sweep measures
  this (DR-3). Its stimulus completes an own-slot event 90 ns later than this case, and
  there the region has room for 26 short records (Delivered records).
- A seed behind the released seeds of an own-slot event loses about three records in the
  worst case. With in-order dispatch the same seed waited for the release itself (DR-18).

Trailer to header
~~~~~~~~~~~~~~~~~

The trailer-to-header time runs from the last bit of an event's last trailer at the pins to
the header of a region of that event at the lane pins. The table gives it by unit on the
least path of full_load_120. The release 1.5 column is the report of the trailer probe
(Trailer-to-header cuts) in ``python3 tools/run_tb.py --plusarg +trailer_probe`` with the
other plusargs of ``make fullload``, on that target's full_load_120 at b9cae9f. The release
1.1 column was measured with a filing monitor in a copy of
the RTL (runs/fullload-10.md). There the core steps are whole cycles, the first step is what
the trailer takes to reach the converter, and the last two are the query side from its
latency test and the rest of the least figure.

.. list-table:: Trailer to header by unit
   :header-rows: 1

   * - Unit and step (core cycles)
     - Release 1.1
     - Release 1.5
   * - Link receiver and link FIFO, pins to the converter input
     - 10.1
     - 6.5
   * - Local-to-global converter
     - 6.0
     - 5.0
   * - Hit router, input buffer to the trailer's pop
     - 1.0
     - 1.0
   * - Hit router, trailer pop to the marker load
     - 1.0
     - 0.0
   * - Router output buffer
     - 2.0
     - 1.0
   * - Layer FIFO
     - 3.0
     - 1.0
   * - Filing pipeline and cascade to the filed pulse
     - 13.0
     - 10.0
   * - Hit router, filed pulse to the event table's ready
     - 2.0
     - 1.0
   * - Seed pool, engine and engine output to the lane port
     - 13.0
     - 9.0
   * - Lane transmitter and its crossing to the header at the pins
     - 7.8
     - 6.4
   * - Total, least
     - 58.9
     - 40.9

In release 1.5 the trailer, and the marker that it releases, take these steps:

- The trailer reaches the converter input 6.5 cycles after its last bit. The core side of
  the link FIFO finds a word from the Gray write pointer, and while its block RAM stage is
  empty the crossing's read register is its head (Receiver and link FIFO). The step moves
  by a fraction of a cycle with the phase of the link clock, and own_slot_47 gives 6.2.
- The converter writes the result of stage 5 straight into its output FIFO, 5 cycles.
- The router pops the trailer a cycle after it reaches the input buffer and loads the
  layer's marker in the same cycle. A marker that finds the output buffer idle goes
  straight into its head and reaches the layer store a cycle after the load. Behind a hit
  that is still arriving, as on own_slot_47, it takes two.
- A word pushed into an empty layer FIFO is at its head in the next cycle. Behind other
  words it still passes the block RAM and takes at least three.
- The filed pulse is high while the marker is in cascade stage 6, where a hit makes its
  last write, 10 cycles after the marker leaves the layer FIFO.
- The pulse sets the column's ready bit in the event table in the next cycle, through a
  compare that the router makes a cycle ahead on its own registers.
- The seed pool, the engine and the engine output take 9 cycles to the lane port (Query
  side), and the lane transmitter and its crossing the remaining 6.4 to the header at the
  pins.

The least is close to the usual time. Over the 250 own-slot events of full_load_120 the
probe's spread report gives 528.8 ns at the median, 573.9 ns at the 90 % point and 693.0 ns
at most, and 541.4, 585.1 and 707.0 ns in full_load_140 (the same command).

An own-slot seed loses records because its event is complete only after its hits have
arrived, over the slot, and then the trailer-to-header time passes. The table splits the
seed-to-header time of the review's case (seed right behind the slot marker, one link with
47 hits) into the two shares, with the release 1.1 time that set the goal of release 1.2:

.. list-table:: Own-slot loss
   :header-rows: 1

   * - Quantity
     - Core cycles
   * - Deadline less the region and the stamp margin
     - 102.4
   * - Trailer of a 47-hit link after the first seed, at the pins
     - 59.2
   * - Trailer to header, least, and the header's wait for the other bank
     - 59.9
   * - Over the deadline
     - 16.7
   * - Trailer to header that would fit
     - 42.2

In release 1.1, of the 119.1 cycles from the seed to the region header, 59.2 came from the
requirements' timing and 59.9 from the design, about half each. The requirements' timing
takes 59.2 of the 102.4 cycles that the region's header has, so the trailer-to-header time
had to fall from 58.9 to 42.2 cycles (527.5 ns) for a region of 30 short records to fit on
an idle lane. Release 1.5 gives 40.9 cycles in full_load_120 and 42.2 on own_slot_47. At
766.4 ns (61.3 cycles) before the filing changes of release 1.1 the region was 19.1 cycles
over, and after them the seeds of their own slot still lost 1,465 of 1,613 regions in
full_load_120, against 1,530 before (runs/fullload-10.md).

The E+4 hold and the scrubber visit period below still take the release from the 766.4 ns
figure, which puts the release later than it is and so errs on the safe side.

Trailer-to-header cuts
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 shortens the design's share of the own-slot loss. The goal is the least
trailer-to-header time of 42.2 core cycles (527.5 ns) or less on the directed case
own_slot_47: one link carries 47 hits whose last hit files in layer 5, and the seed arrives
right behind the slot marker. Each cut is budgeted below by unit before its RTL is written,
against the release 1.1 column of the table above, and the case's by-unit report gives the
figure after the cut.

The case has eight events from the dense generator. Link 2 carries 47 hits in every event
and ends each with its layer 5 hits, and events 1, 3, 5 and 7 have one seed each, right
behind their own slot marker, so every region starts on an idle lane. The trailer probe of
the testbench (``tb/tb_trailer_probe.sv``, enabled by ``+trailer_probe``) follows the last
trailer of each event through the unit ports to the event's first region header at the pins.
It times every point at the core clock edge that takes the word or sees the pulse, and
reports the steps of the event with the least trailer-to-header time. It fails the run if a
point of that event is never seen, or if its total differs from the least that the lane
receivers report. The release 1.1 column comes from ``python3 tools/run_tb.py own_slot_47``
at commit 8e256a6, whose RTL is that of release 1.1. The least event is event 1, whose last
trailer came from link 2. Its six layers became ready in the same cycle (the same command at
6aed887, whose probe also reports them), because every marker took the same path behind that
trailer, and the probe follows layer 5. A cut in the layer store therefore shortens the
total only when it holds in every layer.

.. list-table:: Trailer to header on own_slot_47
   :header-rows: 1

   * - Unit and step (core cycles)
     - Release 1.1
     - Release 1.5
   * - Link receiver and link FIFO, pins to the converter input
     - 10.2
     - 6.2
   * - Local-to-global converter
     - 6.0
     - 5.0
   * - Hit router, input buffer to the trailer's pop
     - 1.0
     - 1.0
   * - Hit router, trailer pop to the marker load
     - 1.0
     - 0.0
   * - Router output buffer
     - 2.0
     - 2.0
   * - Layer FIFO
     - 3.0
     - 1.0
   * - Filing pipeline and cascade to the filed pulse
     - 13.0
     - 10.0
   * - Hit router, filed pulse to the event table's ready
     - 2.0
     - 1.0
   * - Seed pool, engine and engine output to the lane port
     - 12.0
     - 9.0
   * - Lane transmitter and its crossing to the header at the pins
     - 8.8
     - 7.0
   * - Total, least (ns)
     - 59.0 (737.7)
     - 42.2 (527.7)
   * - Expected records sent
     - 82 of 168
     - 162 of 168

The release 1.5 column comes from the same command at b9cae9f, with every cut of the parts
below in place. The filed pulse reaches the event table in one cycle, because the router no
longer registers ``layer_filed`` at its boundary. The push register beside the engines
(Query side) adds a cycle to the query side, and the header then meets a later lane clock
edge, so the lane step is 7.0 cycles where the Lane transmitter section counts 6.4. The
total of 527.7 ns misses the goal of 527.5 ns by 0.2 ns, and two of the eight regions are
truncated. The own-slot case of the Latency budget, which takes the least time of
full_load_120, fits with 1.3 cycles.

The release 1.1 total is 0.1 cycle (1.3 ns) above the 58.9 cycles of full_load_120 in that
release. The 28 core cycles from the converter input to the complete event and the 20.8
cycles from there to the header at the pins are the same in both runs, so the difference
lies in the first step. That step ends at a core clock edge after the link FIFO's crossing,
and the testbench's link clocks run a few hundred ppm off the core clock, so the phase at
which a trailer meets that edge changes from event to event. The last two steps are split
differently. The release 1.1 column of the table Trailer to header by unit took 13.0 cycles
for the query side by adding the query unit test's least figures, each the least of its step
over all the test's seeds, and gave the lane transmitter the rest. The probe times the low
header entry at the lane port itself and finds 12.0 and 8.8 cycles.

All eight regions of the run are truncated at the deadline, and 86 of the 168 expected
records are not sent. The testbench accepts each truncation by its usual rules (interface
note, Test-case files), so the case passes on the release 1.1 RTL.

Receiver and link FIFO
^^^^^^^^^^^^^^^^^^^^^^

In release 1.1 the trailer took 10.1 cycles from its last bit at the pins to the converter
input. Read from the RTL, it passes these registers, where a link cycle is 0.8 core cycles:

.. list-table:: Receiver and link FIFO registers on the trailer's path
   :header-rows: 1

   * - Step
     - Clock
     - Release 1.1
     - Release 1.2
   * - IDDRX2F output and nibble history (``hist``)
     - rx_hit
     - 2
     - 2
   * - Word select (``link_align``)
     - rx_hit
     - 1
     - 1
   * - Framing and CRC check, write register (``fifo_wr_data_q``)
     - rx_hit
     - 1
     - 1
   * - Crossing FIFO write, LUT RAM and Gray write pointer
     - rx_hit
     - 1
     - 1
   * - Write pointer synchronizer
     - core
     - 2
     - 2
   * - Binary write pointer (``wr_ptr_at_rd``)
     - core
     - 1
     - 0
   * - Crossing FIFO read register (``ram_data``)
     - core
     - 1
     - 1
   * - Block RAM stage, push to head
     - core
     - 3
     - 0 while empty

Release 1.2 cuts two steps, four core cycles, and the trailer then reaches the converter
input 6.1 cycles after its last bit:

- The core decides that the crossing FIFO holds a word by comparing the Gray write pointer
  in the second synchronizer stage with the Gray value of its own fetch address. This is
  the usual empty test of a Gray-pointer FIFO. The binary copy of the write pointer took one
  more register and only restated the same value a cycle later, so it now serves the read
  level alone. The synchronizer keeps both stages, the endpoints and the 10.0 ns bound of
  the link FIFO rows of the crossing bounds are unchanged, and the LUT RAM is read into
  ``ram_data`` at least two core periods after the write. The LUT RAM row of the crossing
  bounds holds that path to 15.0 ns (doc/clocks.rst, LUT RAM crossings). ``cdc_fifo`` makes the change under a parameter whose default keeps
  the lane, seed, spy and Ethernet FIFOs cycle for cycle as they are.
- While the block RAM stage holds no word, the crossing FIFO's read register is the head
  of the link FIFO, through a two-way select. A word that the converter does not take in
  that cycle is pushed into the block RAM as before, and the head comes from the block RAM
  until it is empty again, so the order of the words is kept. Every word is still held in
  one of the two stages and counted there, so the level that the receiver sees, the three
  words kept free for the end of an event and the 512 words of the FIFO depth table are
  unchanged. The select is a register flag, so no compare of the level reaches the head.

The fall-through of runs/fullload-10.md was made in ``store_fifo`` and so in the layer FIFO
as well. Both failures that withdrew it were in the layer store: the head compare after the
block RAM output, which ``link_fifo`` leaves unused, and the depth check in the scrubber.
The link FIFO itself was neither timed nor short of depth in that record. This cut leaves
``store_fifo`` as it is and sits in ``link_fifo``, and ``tools/ooc_io.sh`` times it.

Converter
^^^^^^^^^

In release 1.1 the converter's five stages and its output FIFO took 6.0 cycles. A word
accepted at edge 0 was in stage 5 after edge 5 and was written into the output FIFO at edge
6, whose ``out_valid`` rose with it.

We write the result of stage 5 straight into the output FIFO at edge 5, which takes the
stage 5 word register out of the path, and the converter takes 5.0 cycles:

- The LUT RAM write port registers the word, so the rounding and the adds keep the depth
  that they had in front of the stage 5 register. Only the write enable is new logic,
  stage 4's valid, unused and masked flags.
- The output still comes from the LUT RAM behind the read pointer, so the path to the
  router does not change.
- The stage 4 drop of the module mask stays as it is. A masked hit or a hit of a module out
  of use never enters the FIFO, and ``masked``, ``range_error`` and the returned credit
  keep their timing. The credit count allows 16 words in flight and in the FIFO together,
  and a word now leaves the flight one cycle earlier, so the FIFO can still never
  overfill.

With both parts the trailer reaches the router input 11.1 cycles after its last bit instead
of 16.1, five cycles (62.5 ns) sooner.

On cba7308 ``make fullload`` gives a least trailer-to-header time of 676.6 ns in both runs,
against 736.6 ns on c906268. ``python3 tools/run_tb.py own_slot_47`` at be61944 gives 6.2
cycles for the receiver and link FIFO and 5.0 for the converter, against the 10.2 and 6.0
of release 1.1. The header leaves on a lane clock edge, so the lane step grows from 8.8 to
9.0 cycles and the whole time falls by 60.0 ns, from 737.7 to 677.7 ns (54.2 cycles,
runs/ooc-r12-front.md).

Hit router
^^^^^^^^^^

In release 1.1 the router took the trailer from its input buffer to its pop in one cycle,
loaded the layer's marker in the next, and its output buffer added two. After the filed
pulse a boundary register on ``layer_filed`` and the event table took two more, 6 cycles in
all. Release 1.2 takes 3 of them, 2 on own_slot_47, where the output buffer cut does not
apply.

.. list-table:: Hit router cuts
   :header-rows: 1

   * - Step (core cycles)
     - Release 1.1
     - Release 1.2
   * - Input buffer to the trailer's pop
     - 1
     - 1
   * - Trailer pop to the marker load
     - 1
     - 0
   * - Marker load to the layer FIFO input (output buffer)
     - 2
     - 1 (2 on own_slot_47)
   * - Filed pulse to the event table's ready
     - 2
     - 1
   * - Total
     - 6
     - 3 (4 on own_slot_47)

- The marker is loaded in the cycle that pops the last trailer its layer waits for. In
  release 1.1 the release condition was registered (``marker_due``), so the load came one
  cycle after the pop. The same condition is now also formed in the pop cycle from
  registers (a register of the layer's pending links, the link modes and the trailer
  flags at the link heads), and the marker loads at once when the layer's buffer is free
  and no link head holds a hit for the layer in that cycle. Without such a head there is
  no grant, so the marker never shares a cycle with a hit of its layer. Otherwise
  ``marker_due`` and ``layer_hold`` act one cycle later as before. The condition itself is
  unchanged: every link in ``LINK_MASK`` of the layer has its trailer popped or popping, so
  every hit of those links is already in the buffer ahead of the marker.
- A marker that finds the output buffer idle goes straight into the buffer's head. The
  buffer stages a word for a cycle because a hit's data comes from the input buffer's
  payload ring a cycle after its grant. A marker's data (``mark_event``) is a register of
  the router at its load, so the stage is not needed for it. Idle means that no word is
  stored or arriving and the head is empty or popped in that cycle. Otherwise the marker
  takes the staged path and reaches the head one cycle after the last word ahead of it,
  which is as soon as the buffer can pass it anyway. The head stays a register, so the
  store's input still starts beside the router.
- The filed pulse sets ``col_layer_ready`` in its own cycle, without the boundary
  register. The register kept the compare of ``layer_filed_event`` with the event table
  off the wires from six stores. That compare is now made a cycle ahead on the router's
  own registers. A layer store files its markers in the order in which the router loads
  them, one pulse a marker, and no marker is in flight when a resynchronization primes a
  new number (the drain waits for every live column to be filed). The router therefore
  keeps the event of each layer's next filed pulse, and a register for each layer and
  column says whether that event is the one its column holds in the next cycle. The pulse
  passes one gate with that register into ``col_layer_ready``, as before only in a column
  that is not opening in that cycle. The testbenches check the kept event against
  ``layer_filed_event`` at every pulse.

The output buffer cut depends on the spacing of the layer's last hit and the trailer. Link
words reach the router about 1.6 core cycles apart. When the last hit of the layer is
granted in the cycle just before the trailer's pop, it is still arriving when the marker
loads, the marker follows it by one cycle, and the router gives 1 cycle instead of 2. That
is the case on own_slot_47.

The event table cut leaves 1 cycle from a filed pulse to the event table's ready, and
shortens by one cycle the least delay from the pulse to the first port B read of that
column. With the layer store's cuts that delay is 7 cycles (Layer store).

Layer store
^^^^^^^^^^^

In release 1.1 the marker spent 16 cycles in the store on the directed case: 3 in the layer
FIFO from push to head, and 13 from its pop to the filed pulse, which was registered as the
marker left cascade stage 8. Two cuts take 5 of them.

.. list-table:: Layer store budget
   :header-rows: 1

   * - Step (core cycles)
     - Release 1.1
     - Filed pulse at stage 6
     - And layer FIFO fall-through
   * - Layer FIFO, push to head
     - 3
     - 3
     - 1
   * - Pop to the filed pulse
     - 13
     - 10
     - 10
   * - Total
     - 16
     - 13
     - 11

Filed pulse at stage 6 (3 cycles):

- A hit writes slot k in cascade stage 2k, so its last write is the slot 3 write in stage 6.
  Stages 7 and 8 only wait for the word that this write pushes out of slot 3, for the
  overflow test and the occupancy count. The marker writes nothing.
- The pulse is now high in the cycle in which the marker is in stage 6. Every word ahead of
  the marker is then in stage 7 or beyond, so its last write took place at the end of an
  earlier cycle, and the pulse keeps its meaning.
- The removed cycles waited only for the pushed-out word of the last hit, which no query
  reads. The pulses keep their order and ``filed_event``. The overflow and occupancy pulses
  of the last hit now come up to two cycles after ``filed``, and nothing that acts on
  ``filed`` reads them.
- A pulse timed from the last slot 3 write instead of from the marker would gain more only
  when the marker has no write right ahead of it. On the directed case the last layer 5 hit
  is right ahead, so the fixed stage gives the same figure with no extra logic.

Layer FIFO fall-through (2 cycles):

- A word pushed into an empty layer FIFO (no word in the RAM or in its output register, and
  the head empty or popped in that cycle) is loaded into the head register at once and does
  not pass the block RAM. A word that finds the FIFO busy takes the RAM path as before, so
  the order is kept.
- The two removed cycles are the RAM write and the registered RAM read, which an empty FIFO
  does not need.
- The flag for a new event (``head_new``) is computed at the push against the last pushed
  word and stored with the word, so the compare leaves the RAM output, the worst path of
  the store today. The head stays a register, so the pop and the column switch see the
  same timing as before.
- These 2 cycles count only when the store with its counters passes ``tools/ooc_store.sh``
  on seeds 1 and 2, with its 6-level depth check (DR-14). It does, at 133.07 and 132.77 MHz
  against 128.72 and 114.34 MHz before the cuts (runs/ooc-r12-store.md, 94158e3). The link
  FIFO instantiates the same FIFO with the fall-through off.
- ``make fullload`` on 94158e3 gives a least trailer-to-header time of 676.6 ns at 120 and
  140 hits, against 736.6 ns on c906268, 60 ns for the 62.5 ns of the two cuts.

The probe on own_slot_47 (``python3 tools/run_tb.py own_slot_47``) gives the store's steps as
budgeted. The lane transmitter's step moves by a fraction of a cycle with the phase of the
lane clock, so the total falls by 4.8 cycles and not 5.

.. list-table:: Layer store cuts on own_slot_47
   :header-rows: 1

   * - Step (core cycles)
     - 142885b
     - Filed pulse at stage 6 (RTL of 044b901)
     - And layer FIFO fall-through (c92011e)
   * - Layer FIFO
     - 3.0
     - 3.0
     - 1.0
   * - Filing pipeline and cascade to the filed pulse
     - 13.0
     - 10.0
     - 10.0
   * - Lane transmitter and its crossing to the header at the pins
     - 8.8
     - 9.4
     - 9.0
   * - Total, least
     - 59.0 (737.7 ns)
     - 56.6 (707.7 ns)
     - 54.2 (677.7 ns)

With the filed pulse of layer L for event E high in cycle t, the last cascade write of an
earlier word of E in L is in cycle t-1 at the latest. With the event table cut of the hit
router, the first port B read of L for E comes in cycle t+7 at the earliest:

.. list-table:: Least delay from filed to port B
   :header-rows: 1

   * - Cycle
     - Step
   * - t
     - ``filed`` high at the store output
   * - t+1
     - ``col_layer_ready`` set in the event table
   * - t+2
     - the pool entry's read status
   * - t+3
     - the pick register, dispatch
   * - t+4
     - ``load`` at the engine
   * - t+5
     - ``rd_en`` in the engine's read slot (t+6 in the other slot)
   * - t+6
     - the store's request register
   * - t+7
     - port B read (``b_ce``, ``b_addr``)

Every read of E in L therefore comes at least 8 cycles after the last cascade write of E in
L, and port B never reads a word of E that the cascade is still writing. The rule that later
cuts must keep is: the first port B read of a layer for an event is at least 7 cycles after
the cycle in which that layer's ``filed`` for the event is high. Every top-level run checks
that no port B read meets a cascade stage that holds a write of its column, and reports the
least delay from a filed pulse to the next read of its column (tb/tb_read_order.sv). It is 7
cycles on own_slot_47, seeds_own_slot, full_load_short, dense and smoke. The words behind the
marker belong to later events and go to other columns, and E+4 takes the column of E only after
every seed of E has been read (The E+4 hold). The store pipeline model protocol/store.m
(``make -C protocol filed counterexamples`` at 3bfebcf) accepts every delay down to 0, a
port B read in the cycle of the pulse itself, and stops on the slot 3 write of the hit right
ahead of the marker for a read at t-1 or a pulse at stage 5.

Query side
^^^^^^^^^^

From the event table to the lane port the seed pool, the engine and the engine output took
13.0 cycles in the release 1.1 column of the table Trailer to header by unit, which counts
the 3 cycles from a seed's pool entry to its dispatch. On the directed path the seed has
waited in the pool since long before its event turns complete, so its dispatch follows from
the event table, and the release 1.1 RTL read register by register gives 12 cycles. The
cycles are counted from the first cycle in which the event table shows every layer of the
seed's event ready.

.. list-table:: Query side on the directed path
   :header-rows: 1

   * - Step
     - Registers on the path
     - Release 1.1
     - Release 1.5
   * - Event table to dispatch
     - ``status_read``, ``pick_entry``
     - 2
     - 2
   * - Dispatch to the header at the engine output
     - ``load``, ``header_left``, send stage
     - 3
     - 3
   * - Engine output to the lane buffer
     - push register beside the engine (``push_entry``), buffer write register
     - 1
     - 2
   * - Lane buffer, block RAM and read pipeline
     - RAM write, ``fetch``, ``read_data``, ``stage_data``
     - 4
     - 0
   * - Output stage and lane take
     - output stage, ``lane_entry``
     - 2
     - 2
   * - Total
     -
     - 12
     - 9

We cut the block RAM out of the path of an entry that finds its half of the lane buffer
empty. The RAM, its registered read address and its two read data registers let a half hold
up to 256 entries while its lane is busy, and they keep the lane's take off the RAM enable.
An entry that has nothing ahead of it in the RAM or in the read pipeline waits behind
nothing, so these four registers only delay it. The cut is safe for these reasons:

- A registered flag per half (``drained``) is set while the half holds no entry in its RAM
  or in its read pipeline. Only then does the write register write its entry straight into
  the half's output stage. Once an entry goes into the RAM, every later entry of that half
  follows it there until the half has drained, so the order of a half is kept.
- The direct write obeys the five-entry limit of the output stage, which the read pipeline
  keeps as well. Both halves share one multiplexer in front of their stages, so a direct
  write also waits while the other half fills from the RAM and then goes into the RAM. A
  direct write and a fill of the same half cannot meet, because a fill means that the half
  has not drained.
- Room is still taken from the RAM pointers alone, and entries in the output stage were
  never counted, so the room seen by the engine is unchanged or larger.
- The lane's take still sees only the stage level, which is a register, and the engine's
  accept drives only registers. The stage write data gains a 2:1
  multiplexer between two registers, and no path of runs/query-top-paths-01.md becomes
  longer. The shared multiplexer costs about 50 LUTs a buffer, half of what one for each
  half would cost.

The engine's accepted push is registered beside the engine (``push_entry``, ``push_half``,
``push_write``) and again at each buffer, so every wire across the die from an engine to
its four buffers runs from flip-flop to flip-flop. That costs one cycle on every entry,
and the room margin of a half counts the extra entry in flight (FIFO depths).

We also offered the header's low word in the engine's load cycle, built from the
dispatcher's load registers, which saved the cycle in which the engine only moves the seed
into its bank registers (7 cycles in all). The cut was withdrawn. It put the load and the
bank choice in front of the send stage, whose bank choice fans out over every bit of the
entry, and the query side fell to 95.1 MHz on seed 1 out of context (``load_bank`` to
``send_entry``, 10.51 ns). The header therefore still leaves a cycle after the load.

The dispatch keeps its registers. Its pick is the worst path of the query side out of
context (``engine_ready_near`` to ``pick_expired``, 9.21 ns of 9.35 ns on seed 5 before
these cuts), so the event table's ready bits are not brought into the pick, and the step
from the event table to dispatch stays at 2 cycles.

The trailer probe on own_slot_47 (``python3 tools/run_tb.py own_slot_47`` at b9cae9f) times
the query side at 9.0 cycles, against 12.0 on release 1.1, which agrees with the table.

Lane transmitter
^^^^^^^^^^^^^^^^

In release 1.1 the lane transmitter and its crossing took 7.8 cycles to the header at the
pins. The first symbol of the header lies in the high header entry, the second entry of a
region, so the time runs from the core edge that writes that entry into the lane queue. We
count the steps from the RTL of release 1.1 in lane cycles (10 ns). The first synchronizer
stage takes the write pointer on the next lane edge, 2.5 to 10 ns after the write, because
the two clocks come from one PLL at 80 and 100 MHz. The least figure has 2.5 ns there.

.. list-table:: Lane transmitter steps of the high header entry
   :header-rows: 1

   * - Step
     - Register
     - Release 1.1
     - Release 1.2
   * - Write pointer into the second synchronizer stage
     - ``wr_ptr_gray_sync``
     - 1
     - 1
   * - Not-empty flag of the queue
     - ``more_words``
     - 1
     - 0
   * - Block RAM read
     - RAM output
     - 1
     - 1
   * - Queue head register
     - ``head_data``
     - 1
     - 1
   * - Register slice in front of the lane
     - ``u_queue_slice``
     - 1
     - 0
   * - Entry stage
     - ``entry_shift``
     - 1
     - 0
   * - Shift register
     - ``out_shift``
     - 1
     - 1
   * - Symbol register
     - ``symbol``
     - 1
     - 1
   * - Gearbox and pin registers to the first bit at the pins
     - ``first_bit``, ``pin_first``, ODDRX1F
     - 1.5
     - 1.5
   * - Total, with the least 2.5 ns to the first stage (lane cycles)
     -
     - 9.75
     - 6.75
   * - Total (core cycles)
     -
     - 7.8
     - 5.4

The cuts remove three lane cycles, 2.4 core cycles, from every header:

- The queue fetches from the compare of its read pointer with ``wr_ptr_gray_sync``, made in
  front of the RAM enable (``EARLY_FETCH`` of ``cdc_fifo``), instead of from ``more_words``.
  That flag only re-timed the same compare a cycle later, for the RAM enable's logic depth.
  Both synchronizer stages stay, and the compare reads the second stage as before, so the
  settling time of the crossing, its endpoints and its bound are unchanged. The default of
  the parameter keeps every other crossing FIFO as it was.
- The slice was needed while the queue's block RAMs could be placed anywhere on the die.
  They now sit on fixed sites within ten columns of the lane's pins (doc/floorplan.rst), so
  the queue head drives the lane directly. Its ready comes from ``entry_valid``,
  ``out_free`` and the kind of the head entry, all registers.
- The two header entries no longer pass the entry stage. The low entry loads
  ``header_low`` straight from the queue head, which is safe because the next low entry
  reaches the head only after the high entry ahead of it has loaded the shift register.
  The high entry loads the shift register from the queue head under the condition that it
  met in the entry stage before (the shift register can take a word and no reset closes
  the region), and only while the entry stage is empty, so it never passes an earlier
  entry.
  Records and end entries still pass the entry stage, so ``OUTPUT_LATENCY``, the fit check
  and the truncation at the deadline less its margin are unchanged, and the deadline is
  still loaded with the header.

The lane between two regions no longer spends a cycle on the low header entry when the next
region's entries are already queued. The cuts add the pointer compare (three LUT levels) to
the queue's RAM enable and the kind decode of the queue head to the header load, and both
are timed alone with ``tools/ooc_io.sh`` before they count.

As built, each cut gives one lane cycle in a lane_tx simulation, 5.4 core cycles least in
all, and ``make fullload`` on 2c71232 gives a least trailer-to-header time of 706.6 ns
(56.5 cycles) against 736.6 ns on c906268 with the same stimulus. To keep the header load
shallow, the shift register shifts in every cycle and a load sets only the symbols that it
sends. The lane clock of the I/O skeleton then reaches 124.75 and 126.69 MHz on seeds 1
and 2, against 115.97 and 114.27 MHz before the cuts (runs/ooc-r12-lane.md).

On own_slot_47 the trailer probe (``python3 tools/run_tb.py own_slot_47``) gives the lane
transmitter 6.4 cycles on this branch after the merge of 142885b, against 8.8 on 142885b
itself, whose RTL is that of release 1.1. The probe counts from the low header entry at the
lane port, one core cycle ahead of the high entry that this budget counts from. Every
other step is unchanged, so the total falls from 59.0 to 56.6 cycles (737.7 to 707.7 ns),
and the eight regions send 90 of their 168 expected records instead of 82.

Delivered records
~~~~~~~~~~~~~~~~~

The figure that the trigger sees is the delivered fraction: the expected lane records that
leave the lane pins by their seed's 2 us deadline, over all expected lane records. The
testbench counts it by seed delay (the slots from the event's slot to the seed's arrival
slot) and in total, and ``make fullload`` prints it for both runs. The counting rules are:

- An expected record is a required record (``R``) of an expected region, once for every
  lane of the region's mask. Optional records (``Q``) are not counted.
- A record is sent when the lane delivered it in its region and its last bit left by the
  deadline. A region that never came counts all its records as not sent.
- A share with no expected records has no fraction. It is printed as such, and under
  ``+delivered``, which the ``fullload`` target gives, it fails the run.

We split the records that are not sent into what the requirements force and what the
design's latency adds. The forced share is what a design with no latency of its own would
lose on the same stimulus, and ``jroi_model delivery NAME --seed N`` computes it. Each
region is scheduled on every lane of its mask as follows:

- The region is ready when its seed's last bit and the last trailer of its event have
  arrived at the pins. Its header starts when it is ready and its lane is free.
- The lane sends at its rate: 5 symbols of header, 2 or 3 a record, 1 of trailer, 10 ns
  each. Regions go one at a time in seed order.
- The region is cut, as the lane transmitter cuts it, at its first record that would end
  after the deadline less the stamp margin, and every later record of the region is lost.

The schedule makes these simplifications:

- Window generation, the engines, the E+4 hold and the bin reads take no time and never
  hold a region back. The transmitter's idle cycle between two regions is left out.
- Pin times are nominal. Words go back to back from the testbench's offsets into the slot
  (links 0, 60, 120 and 180 ns, seed link 30 ns). The transmitters' idle phase, up to 20 ns
  on a hit link and 40 ns on the seed link, and their clock drift are ignored.
- Regions keep seed order on a lane, where the design lets a region of a later event pass.
  In the full-load stimulus every seed of a slot belongs to one event, so seed order is
  also the order in which regions become ready.
- Records keep the model's order within a region. The full-load runs have no long records,
  so the order does not change the cut there.
- The cut takes the whole stamp margin, which is the earliest deadline that the stamp can
  give.

In the full-load stimulus link 2 carries 47 hits and starts 120 ns into the slot, so an
own-slot event is complete at 1,100 ns. That is 830 ns after the first seed (270 ns), where
the own-slot case of the budget has 740 ns (Own-slot wait).

The forced loss comes from two sources. An own-slot region waits for its event's hits, which
arrive over the slot, and some lane slots carry more than 1,600 bits, so a region waits for
the regions ahead of it. Everything else that the testbench finds missing is the design
loss. The tables give both full-load runs of ``make fullload`` at b9cae9f, whose RTL is that
of release 1.5. The forced loss is from
``jroi_model delivery full_load_120 --seed 120`` and ``full_load_140 --seed 140`` of the
same commit, which the target also runs. Release 1.1 delivered 80.59 and 79.90 % in total
on the same stimulus (runs/fullload-13.md).

.. list-table:: Delivered records at 120 hits
   :header-rows: 1

   * - Seed delay
     - Expected
     - Sent
     - Fraction (%)
     - Forced loss
     - Design loss
     - Truncated regions
   * - 0
     - 30,647
     - 23,077
     - 75.30
     - 1,083
     - 6,487
     - 764 of 1,600
   * - 1
     - 31,309
     - 30,204
     - 96.47
     - 265
     - 840
     - 122 of 1,652
   * - 2
     - 32,043
     - 30,372
     - 94.79
     - 293
     - 1,378
     - 195 of 1,673
   * - 3
     - 32,275
     - 30,667
     - 95.02
     - 345
     - 1,263
     - 166 of 1,658
   * - Total
     - 126,274
     - 114,320
     - 90.53
     - 1,986
     - 9,968
     - 1,247 of 6,583

.. list-table:: Delivered records at 140 hits
   :header-rows: 1

   * - Seed delay
     - Expected
     - Sent
     - Fraction (%)
     - Forced loss
     - Design loss
     - Truncated regions
   * - 0
     - 32,124
     - 23,340
     - 72.66
     - 1,274
     - 7,510
     - 865 of 1,621
   * - 1
     - 32,364
     - 30,941
     - 95.60
     - 222
     - 1,201
     - 155 of 1,621
   * - 2
     - 32,509
     - 31,088
     - 95.63
     - 212
     - 1,209
     - 164 of 1,637
   * - 3
     - 33,454
     - 31,822
     - 95.12
     - 322
     - 1,310
     - 166 of 1,662
   * - Total
     - 130,451
     - 117,191
     - 89.84
     - 2,030
     - 11,230
     - 1,350 of 6,541

With no latency of its own the design would deliver 98.43 % of the records at 120 hits and
98.44 % at 140, and own-slot seeds 96.47 % and 96.03 %. We read the tables as follows:

- The design's latency makes 83 % of the loss at 120 hits and 85 % at 140. Own-slot seeds
  lose the most, 25 % of their records at 120 hits against 3.5 % forced, because the
  trailer-to-header time follows the whole slot of arrivals.
- Seeds one to three slots late still lose 3.5 to 5.2 %, against at most about 1 % forced.
  Their regions start at least the seed-to-header time (601.3 ns) after the seed, and a
  lane whose slot is full then has less of the 2 us left for the regions queued behind.
- Within the simplifications above, the forced loss is what no cut of the design's latency
  can recover. Shortening the trailer-to-header time raises the delay 0 figures, and only a
  shorter seed-to-header time raises the others.

The own-slot budget of the Latency section is set at the review's offsets. The table repeats
it at those of the full-load stimulus, where the event is complete 90 ns later, with the
least trailer-to-header time of release 1.5 (511.4 ns in full_load_120) and the header's
wait for the other bank. The region of the first seed then has room for 26 short records on
an idle lane, against 31 in the own-slot case and 52 with no latency of the design. Later
seeds of the slot end 160 ns apart and have room for 8 records more each. A mean own-slot
region has 19.2 expected records at 120 hits (30,647 over 1,600), so a region of that size
fits when it has a lane and an engine to itself. The design share at delay 0 (6,487 records
at 120 hits and 7,510 at 140) therefore falls on regions with more than 26 records, on
events that reach their header later than the least (Trailer to header gives the spread),
and on regions that wait for an engine or follow another region of their event on the same
lane, where each 20 ns of the design's latency costs one record. The budget does not split
the share between these causes, and the full-load runs measure it only in total.

.. list-table:: Own slot at the full-load offsets
   :header-rows: 1

   * - Quantity
     - Own-slot case
     - Full-load stimulus
   * - First seed's last bit after the slot start (ns)
     - 240
     - 270
   * - Last trailer of the 47-hit link after the slot start (ns)
     - 980
     - 1,100
   * - Event complete after the first seed (ns)
     - 740
     - 830
   * - Trailer to header, least, and the header's wait for the other bank (ns)
     - 523.9
     - 523.9
   * - Region header (ns)
     - 50
     - 50
   * - Left for records before the deadline less the stamp margin (ns)
     - 616.1
     - 526.1
   * - Short records that fit
     - 30
     - 26
   * - Short records that fit with no latency of the design
     - 57
     - 52

Engine allowance
~~~~~~~~~~~~~~~~

The testbench refuses a truncated region whose lane stayed idle after the region could have
started (interface note, Test-case files). The allowance for the engines in that rule is
what the design guarantees. Seeds of one event go to the engines in order, two at once, and
a region never waits for the end of the region ahead in its engine, so a ready seed waits
for at most two engine periods: one for the seeds of its own event ahead of it, and one for
the four seeds of an own-slot event released just ahead. Its header can then wait one cycle
while the other bank sends. The full-load runs of runs/fullload-03.md needed at most 610 ns,
and those of runs/fullload-04.md at most 560 ns.

The bound holds only while a region's wait is the engines'. With two hits filed a cycle and
groups in layer 5, full_load_140 needed 740 ns, and reading fewer bins did not lower it
(runs/fullload-11.md). The two regions that set it were the last of four own-slot regions
on one lane, behind the records of the three ahead. Dropping layer 5's groups shortens
those regions. On the release 1.5 RTL the runs of ``make fullload`` need at most 320 ns at
120 hits and 290 ns at 140.

.. list-table:: Engine allowance
   :header-rows: 1

   * - Quantity
     - Value
   * - Engine periods a ready seed can wait
     - 2
   * - Engine period (core cycles)
     - 26
   * - Header behind the other bank (core cycles)
     - 1
   * - Allowance (ns)
     - 670

E+4 hold
~~~~~~~~

The hold ends when the last legal seed of E has finished its reads. That seed has fully
arrived by the slot boundary. In the worst case both engines are held by own-slot seeds of
E+3 until E+3 is released. The release is taken from the least trailer-to-header time less
the steps after it, which leaves the lane side in and so makes it late.

.. list-table:: E+4 hold
   :header-rows: 1

   * - Case
     - Core cycles after the slot boundary
   * - Last legal seed, free engine
     - 73.1
   * - Last legal seed behind two own-slot seeds of the slot
     - 98.7

Bin-store ports
~~~~~~~~~~~~~~~

Every hit costs one port A cycle on each slot's blocks, staggered through the cascade. Port
B is read once per bin and seed, at most eight bins per layer and four seeds per event.

.. list-table:: Bin-store port use
   :header-rows: 1

   * - Port and load
     - Accesses per event slot
     - Cycles per event slot
     - Use (%)
   * - Port A, 140 M hits/s
     - 23.3
     - 80
     - 29
   * - Port A, 188 M hits/s
     - 31.3
     - 80
     - 39
   * - Port B, two engines, four seeds
     - 32
     - 80
     - 40
   * - Port B, one engine's slots, two seeds
     - 16
     - 40
     - 40

Scrubber visit period
~~~~~~~~~~~~~~~~~~~~~

A column is free while the other half is filed, and the filing half changes every two
events. It is also free as the partner of the filing column while the cascade is idle, which
we do not count below. A visit costs a read and, at worst, an invalidate per address, and
each switch across halves costs a drain.

In the worst case a seed pattern delays every switch into one half by the longest E+4 hold
(DR-24). The filing column before the held switch is then free only while the other half is
filed after the hold. Its partner is free during the hold as well, because the cascade is
idle then, so the partner ends its pass first and leaves that time to the starved column.
The table takes the whole of that time for the starved column.

The store unit testbench runs this pattern with a 100-cycle hold and 24 hits an event, and
doubles the longest gap between two scrub reads of one address to stand for an invalidate at
every address. At 6716f1b it measures 112.2, 105.9 and 113.4 events with simulator seeds 1
to 3, above the 90.4 of the table, because a column that has just ended a pass yields to
older ones. The margin by the worst measurement is 1.09. The spread comes from the random
hits of the test, and the store of a4b3d97 measured 105.5, 113.6 and 106.0 on the same
seeds. Before the partner column was scrubbed, the same test measured 247.4 events.

.. list-table:: Scrubber
   :header-rows: 1

   * - Quantity
     - Value
   * - Addresses per column
     - 512
   * - Port A cycles per visit of a column (read and invalidate)
     - 1,024
   * - Drain after a switch across halves (core cycles)
     - 16
   * - Share of time a column is free, average, other half only (%)
     - 22.5
   * - Share of time a column is free, held switch pattern (%)
     - 14.2
   * - Visit period, average (events)
     - 56.9
   * - Visit period, held switch pattern (events)
     - 90.4
   * - Tag wrap period (events)
     - 128
   * - Visit needed within (events)
     - 124
   * - Margin, held switch pattern
     - 1.37
   * - Full scrub (core cycles)
     - 1,024
   * - Full scrub (us)
     - 12.8

FIFO depths
~~~~~~~~~~~

- Link FIFO: a leading link may be one event slot ahead of the slowest, and the E+4 hold
  stops all links at the header of the next event. Eight words cover the converter and
  router pipelines.
- Layer FIFO: the hold acts upstream of it, so it only covers the cascade drain and the
  scrubber drain of a column switch, one word a cycle.
- Seed path: while nothing opens, the seeds of an event wait until the marker four slots
  on (Expiry). At five seeds and one marker a slot that is 24 records, and four more
  arrive while the two engines answer the 20 seeds at six cycles each. The seed
  receiver's FIFO (32), the seed queue (16), the window generator (2) and the pool (8) hold
  them, so records are never dropped for want of an open, although the queue can fill.
  Output stalls dispatch only while a lane is held in reset long enough for its region
  order to fill (below), so we expect ``DROPS`` to count only then.
- Lane buffer half: 256 entries. Records stop at 152 (Truncation), and the rest holds the
  header and end entries of the regions waiting for the lane. The room for header and end
  entries falls at 249 entries, and the entries that can still arrive after it falls keep
  at most 254 in use. Its end-entry table holds 32 addresses, and 30 waiting end entries
  hold the engine.
- Lane queue: 12 entries in use of its 512. That covers the crossing's round trip of about
  seven core cycles and the close of a late region, so the next header is normally queued
  before the lane transmitter has dropped the late region's queued records.

.. list-table:: FIFO depths
   :header-rows: 1

   * - FIFO
     - Depth (words)
     - Worst case (words)
     - Margin
   * - Link FIFO
     - 512
     - 120
     - 4.3
   * - Layer FIFO
     - 32
     - 12
     - 2.7
   * - Seed path while nothing opens
     - 60
     - 29
     - 2.1
   * - Lane buffer half
     - 256
     - 100
     - 2.6

The host holds the lanes in reset by writing ``RESET`` bit 6 again within 512 ns, and then
nothing leaves the lane buffers. Records do not hold the engines (Truncation), so the
engines go on until the lane order is full. Dispatch waits once a lane holds 62 regions
that it has not finished: the one that it is sending, one fetched ahead and 60 in its order
memory. Up to three more can follow from dispatches that the wait has not yet stopped
(Seeds, regions and the deadline), which only delays the first drop, so the table counts
62. The pool takes eight seeds, and from the first seed that
finds the pool full the window generator, the seed queue, the register slice in front of it
and the seed receiver's FIFO hold 52 records. Every later record is dropped and counted
until the lanes return. When every seed has the held lane in its mask, at four seeds and a
marker a slot, the FIFO is full after 28 slots of seeds:

.. list-table:: Seed path while the lanes are held in reset
   :header-rows: 1

   * - Quantity
     - Value
   * - Regions of a lane before dispatch waits, least
     - 62
   * - Seeds in the pool
     - 8
   * - Records held from the first seed that finds the pool full
     - 52
   * - Slots of seeds before the first drop (70 seeds, then 52 records at five a slot)
     - 28

Spy
~~~

We size the ring at the lane-load bound of the requirements, 30 hits per lane in four
regions at 120 hits per event, scaled to 35 at 140, with four seeds. The ring must hold
about 1,800 events. The record formats are in doc/spy.rst. A region's seed parameters are
already in the seed record, so a lane record holds only its part header and one word per
short record.

.. list-table:: Spy depth
   :header-rows: 1

   * - Quantity
     - 120 hits per event
     - 140 hits per event
   * - Link words (four links)
     - 84
     - 100
   * - Seed words (four seeds)
     - 12
     - 12
   * - Lane words (four lanes)
     - 136
     - 156
   * - Words per captured event
     - 243.6
     - 281.4
   * - Events in the ring
     - 2,152
     - 1,863
   * - Ring period (ms)
     - 17.2
     - 14.9
   * - SRAM write use (%)
     - 30
     - 35

Words per captured event include 5 % more part headers for records that the merger splits.
The ring holds 1,863 events at 140 hits, which meets the depth with 3 % to spare. Reading
the whole ring takes longer than one ring period, so capture must stay frozen while the
host reads.

.. list-table:: Spy readout
   :header-rows: 1

   * - Quantity
     - Value
   * - Words per frame
     - 256
   * - UDP payload (bytes)
     - 1,288
   * - Bytes on the wire per frame
     - 1,354
   * - Frames for the whole ring
     - 2,048
   * - Readout time at 1 Gb/s (ms)
     - 22.2

Resources
~~~~~~~~~

Block RAM is counted from the widths in ``jroi_pkg`` and the table layouts of the interface
note, with the DP16KD shapes from 16Kx1 to 1Kx18. A table with one read port can also use
the 512x36 pseudo dual-port shape, while a table read on both ports needs the true
dual-port block. The host port's count is that of its out-of-context run, and units that
have no table of their own keep the allowance of the requirements. The layer store and
converter counts agree with their out-of-context runs (runs/ooc-store.md,
runs/ooc-front.md).

.. list-table:: Block RAM by table
   :header-rows: 1

   * - Table
     - Words x bits
     - Read ports
     - Blocks each
     - Count
     - Blocks
   * - Link FIFO
     - 512 x 26
     - 1
     - 1
     - 4
     - 4
   * - Segment table
     - 2,048 x 54
     - 2
     - 6
     - 2
     - 12
   * - Module table
     - 256 x 36
     - 2
     - 2
     - 2
     - 4
   * - Bin slot
     - 1,024 x 18
     - 2
     - 1
     - 96
     - 96
   * - Layer FIFO
     - 32 x 67
     - 1
     - 2
     - 6
     - 12
   * - Bin-base table
     - 512 x 45
     - 2
     - 3
     - 6
     - 18
   * - Multicast buffer
     - 512 x 51
     - 1
     - 2
     - 8
     - 16
   * - Lane queue
     - 512 x 51
     - 1
     - 2
     - 4
     - 8
   * - Host port request and result RAMs (out of context)
     -
     -
     -
     -
     - 4
   * - Seed and spy (allowance)
     -
     -
     -
     -
     - 4
   * - Total
     -
     -
     -
     -
     - 178

The LUT4 figures of the unit table below are the requirements' estimates. The out-of-context
runs count LUT4 sites, carry cells and distributed RAM included, and give the split that
follows. The total is close to the estimate, but the query path takes far more than its
share and the converters far less.

.. list-table:: LUT4 by source
   :header-rows: 1

   * - Unit
     - LUT4
     - Source
   * - Local-to-global converter pairs, 2 x 666
     - 1,332
     - runs/ooc-front.md
   * - Hit router
     - 4,082
     - runs/ooc-front.md
   * - Layer bin stores, 6 x 1,618
     - 9,708
     - runs/ooc-store.md
   * - Window generator, engines and multicast router
     - 29,467
     - runs/ooc-query.md
   * - Host port
     - 2,345
     - runs/ooc-eth.md
   * - Hit link receivers
     - 3,600
     - requirements
   * - Seed receiver
     - 2,500
     - requirements
   * - Lane transmitters
     - 6,000
     - requirements
   * - Spy and SRAM controller
     - 2,500
     - requirements
   * - Total
     - 61,534
     -
   * - Use of the device (%)
     - 74
     -


Multipliers are counted from the built arithmetic: three per converter, seven in the window
generator, which works one layer a cycle, and two per candidate in each engine, which cuts
two candidates a cycle in each layer.

.. list-table:: Resources
   :header-rows: 1

   * - Unit
     - LUT4
     - DP16KD, requirements
     - DP16KD, derived
     - MULT18X18D, requirements
     - MULT18X18D, derived
   * - Hit link receivers
     - 3,600
     - 4
     - 4
     - 0
     - 0
   * - Local-to-global converters
     - 6,000
     - 16
     - 16
     - 12
     - 12
   * - Layer bin stores with hit router
     - 13,800
     - 102
     - 126
     - 0
     - 0
   * - Seed receiver and window generator
     - 2,500
     - 2
     - 2
     - 12
     - 7
   * - Region query engines with fine cut
     - 12,000
     - 8
     - 0
     - 64
     - 48
   * - Multicast router and lane transmitters
     - 6,000
     - 8
     - 24
     - 0
     - 0
   * - Ethernet host port and register bus
     - 4,000
     - 6
     - 4
     - 0
     - 0
   * - Spy capture and SRAM controller
     - 2,500
     - 2
     - 2
     - 0
     - 0
   * - Total
     - 50,400
     - 148
     - 178
     - 88
     - 67
   * - Device
     - 83,640
     - 208
     - 208
     - 156
     - 156
   * - Use (%)
     - 60
     - 71
     - 86
     - 56
     - 43
   * - With hit mask and occupancy counters
     - 53,400
     -
     - 184
     -
     - 67
   * - Use after the change (%)
     - 64
     -
     - 88
     -
     - 43

The hit mask and occupancy counters add one block per layer and an allowance of 3,000 LUTs.

Pins
~~~~

Pins are counted from the top-level port table of the interface note, and the device
column from the CABGA554 package of the Trellis database.

.. list-table:: Pins and pairs
   :header-rows: 1

   * - Item
     - Requirements
     - Derived
     - Device
   * - LVDS pairs
     - 38
     - 39
     -
   * - LVDS output pairs
     - 20
     - 20
     - 40
   * - User I/O
     - 170
     - 165
     - 259
   * - SRAM pins
     - 66
     - 66
     - 72

Figures that disagree
~~~~~~~~~~~~~~~~~~~~~

Where a figure of the requirements disagrees with the arithmetic or the device, we keep
the external figure and build the whole function:

- Block RAM. The requirements estimate 148 blocks, with 102 for the bin stores (16 a layer
  and one FIFO block) and 16 for the converters. The review of the plan recounted about
  170 (DR-10). Counted from the widths and read ports, the segment table needs six blocks
  and the module table two, and one copy of each serves two links, so the converters take
  16 blocks. Each layer needs 16 slot blocks and three for its bin-base table, its FIFO
  being in LUT RAM, and the multicast router keeps a buffer per engine and lane. The
  derived total stays above the estimate, and the later change leaves little room (DR-20).
- LVDS pairs. The requirements count 38 pairs, the hit, seed and lane links. The machine
  clock is an LVDS input as well, so the design has 39.
- LVDS outputs. The requirements call 20 outputs the most the device allows. Banks 2, 3, 6
  and 7 have 40 A/B pairs, the only true LVDS output sites, so 20 is a choice of the board,
  not a limit of the device.
- User I/O. The requirements give about 170. The port table gives 165.
- Multipliers. The engines need fewer than the 64 of the requirements, because each engine
  cuts two candidates a cycle in each layer, with two multipliers for each.


Status
------

.. list-table:: Rule status
   :header-rows: 1

   * - Rule
     - Where
     - State
   * - Lockstep, liveness, trailer states, layer release, E+4 hold, event-number check,
       jump and full scrub
     - ``hit_router``
     - built, tb/unit/front 14 router cases passed, out of context on two seeds
       (runs/ooc-front.md)
   * - Lockstep time-out, slot-marker time-out of the hold
     - ``hit_router``
     - plan, not built
   * - Cascade, overflow count, scrubber, column switch, full scrub
     - ``layer_store``
     - built, tb/unit/store 12 of 12 passed in Verilator, out-of-context run passes on two
       seeds (runs/ooc-store.md)
   * - No port A write to an address that port B reads in the same cycle
     - ``layer_store``
     - checked by tb/unit/store over its whole run, no assertion in the RTL yet
   * - Expiry in the seed pool, wait bound while nothing opens, dispatch of complete
       events, both banks sending, incomplete flag at the last read, regions of one event
       in seed order
     - ``query_engines``
     - built, tb/unit/query 12 of 12, top-level cases, make fullload (runs/fullload-04.md)
   * - Module hit mask: shadow, commit at one switch event, collapse, at once, full scrub
     - ``module_mask``, ``l2g_converter``
     - built; tb/unit/front 59 of 59 with the mask unit testbench (23 tests, 14 planted
       faults caught); top-level cases mask_start, mask_commit and mask_reset; out of
       context on four seeds
   * - Event number extension, deadline stamp, seed link start-up
     - ``seed_rx``
     - built, tb/unit/io passed (runs/ooc-io.md)
   * - Truncation, trailer count, region closed on a queue reset
     - ``lane_tx``
     - built, tb/unit/io passed, deadline checked to the tick (runs/ooc-io.md)
   * - Link start-up, clock monitor, relock, unit reset of the crossing FIFOs
     - ``hit_link_rx``, ``cdc_fifo``
     - built, tb/unit/io passed with planted faults caught (runs/ooc-io.md)
   * - Host port and register protocol over UDP
     - ``eth_host``
     - built, tb/unit/eth 10 of 10 passed, behind the real bridges in tb/unit/spy
       (runs/ooc-eth.md)
   * - Register bridges with abort and time-out
     - ``reg_bridge``
     - built, in every top-level case and in the reset cases; no directed case of a late
       answer
   * - Spy and its readout
     - ``spy_unit``, ``sram_ctrl``
     - built and connected, tb/unit/spy 20 of 24 passed with four listed misses at a host
       freeze, 137.0 MHz alone, readout through a register window (doc/spy.rst,
       runs/ooc-spy.md, runs/spy-freeze-01.md)
   * - Window efficiency at 120 hits
     - bit-exact model
     - met, 1.00000 with uniform noise and 0.991 with the dense generator at the
       requirements' lane load, with interleaved bins in layer 2 (runs/fullload-11.md,
       DR-31)

The event protocol and the store pipeline are model-checked in protocol/event.m and
protocol/store.m (``make -C protocol model``). All four runs pass, and each of the eight
rules removed in turn by ``make -C protocol counterexamples`` gives its expected
counterexample. The runs, their sizes and what the models leave out are in
doc/protocol.rst.


Bin occupancy counters
----------------------

Counter widths
~~~~~~~~~~~~~~

The hit count and the overflow count of a bin share one 36-bit entry, HIT_BITS for the hits
and the rest for the overflows. A bin never gains more in an event than the hottest bin of
that event, so the mean count of the hottest bin bounds the long-run rate of every bin,
wherever the hot spots fall. We take it from the dense generator at 140 hits, this
specification's bound, and split the entry so that the count that saturates first lasts as
long as possible at 1 MHz.

``make -C model occupancy`` (``jroi_model occupancy --hits 140 --events 10000 --seed 1140``,
at dedf3a8) gives:

.. list-table:: Hottest bin of an event, 10,000 dense events at 140 hits
   :header-rows: 1

   * - Count
     - Mean an event
     - Worst event
     - Busiest bin of the run, mean an event
   * - Hits
     - 5.947
     - 13
     - 0.244
   * - Overflows
     - 1.947
     - 9
     - 0.0134

Seeds 1141 and 1142 give means within 0.01 of these and worst events of 14 hits and 10
overflows. The hottest layers are 5 and 1 (5.2 and 4.9 hits, 1.25 and 0.99 overflows).

The two counts last equally long when 2^h / 5.947 = 2^(36 - h) / 1.947, which gives
h = 18.8. The nearest splits at the hottest-bin mean:

.. list-table:: Time to saturate at 1 MHz
   :header-rows: 1

   * - HIT_BITS
     - Overflow bits
     - Hit count (s)
     - Overflow count (s)
   * - 18
     - 18
     - 0.044
     - 0.135
   * - 19
     - 17
     - 0.088
     - 0.067
   * - 20
     - 16
     - 0.176
     - 0.034

HIT_BITS is therefore 19 and the overflow count has 17 bits, so no count can saturate within
67 ms of a clear at this load. The bound assumes that every event puts its hottest bin in the
same place. If every event were as hot as the worst one, the hit count would last 40 ms and
the overflow count 15 ms. On the busiest bin of the run, where the generator's hot spots
move from event to event, the counts last 2.1 s and 9.8 s. A 20 and 16 split would halve the overflow count's
time to 34 ms. The model saturates both counts at these widths (``kHitBits`` in
model/jroi_model.h).
