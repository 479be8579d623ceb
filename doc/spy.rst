Spy
===

The spy keeps a copy of the input and output of every event whose number is a multiple
of 8 in a ring in the external 512Kx36 pipelined SRAM (no bus turnaround type). It listens
to four kinds of core-domain streams, and it never holds any of them back:

- the converter inputs of the four hit links (``link_word``, a transfer is valid and
  ready), of which it keeps the hits,
- the seed stream into the query engines, of which it keeps the seeds,
- the four lane queues out of the multicast router (``lane_entry``), of which it keeps the
  regions.

Each of these nine sources writes records of its own. A record holds what one source
delivered for one event: the hits of one link, one seed, or one region on one lane. The
records go through a crossing FIFO into the lane domain, where the ring writer stores them
in the SRAM at 100 MHz. The host freezes the ring, reads it through a window of lane
registers (one ``10h`` operation of the register protocol reads up to 256 words into one
reply), and re-arms it.

The unit is ``spy_unit`` with ``spy_capture`` (core), ``spy_ring`` and ``sram_ctrl``
(lane), and ``spy_fifo`` and ``spy_pkg``.


Capture
-------

Capture runs while ``CONTROL`` bit 1 (spy arm) is set and the ring is not frozen. A link
opens a record at a header whose event number is a multiple of 8 and closes it at the
trailer. The trailer kind gives the record's status (a bad CRC or an abandoned event). A
lane opens a record at a region header whose event is a multiple of 8 and closes it at the
region's end, whose incomplete and clipped flags go into the record's status. A seed is a
record by itself.

Each source writes into a distributed-RAM FIFO of its own (32 words for a link, 64 for a
lane, four seeds for the seed stream). A merger copies one source at a time into the
capture FIFO, in parts that open and close with control words. A part ends at the end of
its record, when its source runs dry, or after 64 words, and the record then goes on in a
later part. A source is served once it holds 8 words or the start or end of a record.

Register stages keep the core side short. A source FIFO registers its pushes before they
reach its RAM, and counts a word as taken from its push, so the free space that the sources
test is the same as without the stage. Each FIFO hands its words to the merger through two
two-word register slices in a row, one placed beside the FIFO and one beside the merger.
A pop of the merger reaches only the near slice, and each stage refills from the
registered ready of the next, so only registered words and readies cross the die. The near
slice takes the pop without the merger's empty test, because an empty slice loads anyway,
and the pop starts from a streaming flag per source that stands for the merger's state and
choice. A slice loads its spare word whenever the spare is empty, so the pop drives no clock
enable of the spare and no set/reset input. The
words in the slices and in the FIFO's head register do not count towards the 8 words that
make a source eligible. The merger registers its stream words and its seed and marker
words apart and joins them behind the register, in front of a four-word output buffer.

The round-robin choice of the next source is registered a cycle before the merger takes
it, from eligibility flags that are registered too, so a source may be picked up to two
cycles after it ran dry. The merger then leaves it at once. The seed queue counts only while
it holds a seed besides the one that the merger is sending.

A source whose FIFO cannot take the next word stops copying that record, keeps the words
already taken, and closes the record with the truncated flag. A record that cannot start
for lack of room is not written. Both count in ``DROPPED``, one cycle after the event.
Nothing is pushed back to the data path, so the taps have no ready signal.

The capture FIFO is a ``cdc_fifo`` of 512 words of 37 bits (two DP16KD), reset as a unit
from either side. The ring writer takes one word a lane cycle.


Ring
----

The ring is the whole SRAM, 512K words. It is divided into pages of 256 words, and every
page starts with a part header. A part that reaches the end of a page is closed there and
goes on in a new part at the start of the next page. A reader can therefore start at any
page. The header of a part is written last, at the address reserved for it when the part
opened.

.. list-table:: Part header
   :header-rows: 1

   * - Bits
     - Field
   * - 35..32
     - Ah
   * - 31..28
     - source: 0 to 3 hit link, 4 seeds, 8 to 11 lane 0 to 3
   * - 27
     - last part of the record
   * - 26
     - truncated (words of the record were lost, or it was closed by a freeze or a reset)
   * - 25..24
     - status. Link: bit 24 trailer with a bad CRC or event abandoned. Lane: bit 25 window
       clipped, bit 24 incomplete. Seeds: 0
   * - 23..15
     - event number, bits 11..3 (a captured event is a multiple of 8)
   * - 14..8
     - lane: the region's seed number (14..13), lane mask (12..9) and expired flag (8).
       Other sources: 0
   * - 7..0
     - words of this part that follow the header (at most 255)

.. list-table:: Record contents
   :header-rows: 1

   * - Source
     - Words
   * - Hit link
     - the hits in arrival order, three in each pair of words: ``{h0, h1[23:12]}``,
       ``{h1[11:0], h2}``. A missing hit at the end is written as FFFh halves, and a last
       pair with one hit is one word.
   * - Seeds
     - ``{0h, event number, seed number, phi0}``, ``{00b, z0, kappa, cot theta}``
   * - Lane
     - each hit record in order, a short record as ``{0h, record}`` and a long one as
       ``{0h, bits 47..16}``, ``{0h, bits 15..0, 0000h}``

A region header is not stored whole. Its event number, seed number, lane mask and expired
flag are in the part header, and its seed parameters equal those of the seed record with
the same event and seed number, so a reader rebuilds the header from the two. A fault that
changes the parameters between the seed stream and the lane is therefore not seen by the
spy. The region trailer is not captured either, because the lane transmitter builds it.
Its flags are in the part header, and the hit count is the number of records.

A lane record holds the hit records that the multicast passed to its lane queue. A region
that the multicast cut (specification, section Truncation) therefore lacks
the records that the multicast dropped, and it still holds the records that the lane
transmitter dropped after the queue. Whether and where a region was truncated is not seen
by the spy.

The parts of one record are in order, but parts of other records can lie between them.
A reader joins the parts with the same source and bits 23..8 until the one with the last
flag, and a second record with the same source and tag (a second region of one seed
number on one lane) starts after it.
When ``WRAPS`` is 0 the ring runs from word 0 to ``WRITE_POINTER``. Otherwise the oldest
whole page is the one after the page of ``WRITE_POINTER``.


Freeze, re-arm and readout
--------------------------

The ring is frozen by a write of ``SPY_CONTROL`` bit 0, by clearing the arm bit, or by an
error while capturing, when its bit is set in the mask: a CRC error or a framing loss on
any hit link (and framing on the seed link), or a bin-store overflow. We call the core
cycle in which the freeze acts F. For a write of ``SPY_CONTROL`` it is the cycle after the
request, for the arm bit the first cycle in which the spy sees it clear, and for an error
the cycle after the error counter moved or the overflow was flagged.

A record starts in the cycle in which its first entry is taken at its tap: the link
header, the seed, or the second entry of the region header, which holds the event number.
The taps are registered, so a source acts on an entry in the cycle after its tap took it.
The enable copies of the sources stay set up to cycle F + 2, so the last cycle in which a
record can start is F + 1.

.. list-table:: Records around a freeze in cycle F
   :header-rows: 1

   * - Record starts in
     - Outcome
   * - F + 1 or earlier
     - captured as before the freeze. It is written whole if its last entry (trailer or
       region end) is taken at its tap by cycle F + 255. Otherwise it is closed as
       truncated and counted in ``DROPPED``.
   * - F + 2 or later
     - not started, not written and not counted in ``DROPPED``

Every record of the first row therefore reaches the ring whole or is counted. Once the spy
has been frozen for four core cycles and every source and FIFO is empty, a freeze marker
goes through the capture FIFO, behind every record of the first row. The earliest cycle
for the marker is F + 5. The ring side stops at the marker and writes nothing until the
re-arm marker. The capture side sends no other word in between, and one that reached the
ring would be taken and dropped. ``SPY_STATUS`` bit 2 then says that the ring can be read,
and it stays set until the re-arm.

The host reads words through the lane registers ``SPY_ADDRESS``, ``SPY_DATA_LOW`` and
``SPY_DATA_HIGH``. A write of the address starts the SRAM read of that word, and a read
of the high part moves on to the next word. The ring registers each request and its
address decode and answers one lane cycle later. A read of the data waits for the word,
which takes about eleven lane cycles. A word asked for while the ring is not frozen is not
read, and the high part returns bit 8 set. The host protocol's operation ``10h`` reads up
to 256 words this way into one reply (host protocol note).

A write of ``SPY_CONTROL`` bit 1, or setting the arm bit again, re-arms the spy. A re-arm
marker follows the freeze marker through the FIFO, and capture goes on at the write
pointer, behind the old records. A re-arm while the freeze is still draining only cancels
it.


Registers
---------

The core registers follow the rules of the interface note (counters saturate and clear on
the core reset). The lane registers are reached through the lane bridge.

.. list-table:: Spy registers, core domain, base 0600h
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0600h
     - SPY_CONTROL
     - RW 0
     - bit 0 freeze (write 1), bit 1 re-arm (write 1), bits 4..2 freeze mask: bit 2 CRC
       error, bit 3 framing loss, bit 4 bin-store overflow. Reads return the mask.
   * - 0601h
     - SPY_STATUS
     - RO
     - bit 0 capturing, bit 1 frozen, bit 2 ring frozen and readable, bit 3 ring side out of
       reset, bits 8..4 freeze cause: host write, arm cleared, CRC error, framing loss,
       overflow. The cause clears on a re-arm.
   * - 0602h
     - WRITE_POINTER
     - RO, lane
     - address of the next ring word
   * - 0603h
     - WRAPS
     - RO, lane
     - times the write pointer passed the end of the SRAM
   * - 0604h
     - RECORDS
     - RO, lane
     - records whose last part was written
   * - 0605h
     - DROPPED
     - RO
     - records truncated or not started

.. list-table:: Spy readout window, lane domain, base 0610h
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0610h
     - SPY_ADDRESS
     - RW
     - word address. A write starts the read of that word.
   * - 0611h
     - SPY_DATA_LOW
     - RO
     - bits 31..0 of the word
   * - 0612h
     - SPY_DATA_HIGH
     - RO
     - bits 3..0 hold bits 35..32 of the word, bit 8 is set when the word was not read
       because the ring was not frozen. The address moves on to the next word.

``SPY_STATUS`` bit 2, ``WRITE_POINTER``, ``WRAPS`` and ``RECORDS`` are copied together in
the lane domain every 16 lane cycles and taken into the core when the copy's toggle flag
has crossed, so they lag the ring by up to about 20 lane cycles. Once bit 2 reads 1, the
other three hold their final values.


Depth
-----

A captured event takes, per record, one part header, plus the following words:

- a link with n hits: ceil(2n/3),
- a seed: 2,
- a region on a lane: 1 per short record and 2 per long record.

Further part headers come from records that the merger leaves and comes back to, and from
page ends. The testbench's capture case wrote 56 parts for 34 records in 348 words at
97f8c93, 6.3 % of the words (53 parts in 345 words before the second register slice of
each source), so we allow 5 % at full load, where the sources hold more than the
threshold and are left less often. At 6.3 % the bound at 140 hits would still hold 1,840
events. Seeds per event, lanes per region and records per region come from the model
runs (runs/model-efficiency.md, runs/model-load-02.md), and the bound is the
specification's lane load (30 hits per lane in four regions at 120 hits per event, 35 at
140, four seeds).

.. list-table:: Words per captured event and ring depth
   :header-rows: 1

   * - Case
     - Links
     - Seeds
     - Lanes
     - With 5 %
     - Events in 512K words
   * - Uniform, 120 hits (2.48 seeds, 1.66 lanes, 6.04 records)
     - 84
     - 7.4
     - 29.0
     - 126
     - 4,146
   * - Dense, 120 hits (3.94 seeds, 1.67 lanes, 18.32 records)
     - 84
     - 11.8
     - 126.9
     - 234
     - 2,241
   * - Dense, 140 hits (3.94 seeds, 1.67 lanes, 18.88 records)
     - 100
     - 11.8
     - 130.6
     - 255
     - 2,059
   * - Bound, 120 hits
     - 84
     - 12
     - 136
     - 244
     - 2,152
   * - Bound, 140 hits
     - 100
     - 12
     - 156
     - 281
     - 1,863

The depth target of about 1,800 events holds for the model's events at both loads and for
the bound at both loads, with 3 % to spare at the bound at 140 hits. At 255 words per
captured event the SRAM is written 32 % of the time, and the ring period is 16.5 ms.


Capacity
--------

The merger moves one word a core cycle (80 M words/s) and the ring writer one a lane cycle,
so the core side is the narrower one. Four links at 47 hits deliver about 125 words in the
event's microsecond, which the link FIFOs hold while the merger catches up. Regions are
the harder case, because the multicast router can fill all four lane queues at one entry a
cycle. A lane FIFO holds one region of about 60 records, and a longer burst on every lane
at once is truncated and counted. The testbench's overflow case shows this with four links
at one word a cycle and 120 hits each.


SRAM interface
--------------

Every SRAM pin has its I/O registers on tx_fast (200 MHz, rising edges on the lane edges),
and the controller loads them from its lane pipeline in the middle of each lane cycle.
Every output leaves through an ODDRX1F used as a register (both inputs equal), and every
data pin is taken by an IDDRX1F. ``sram_clk`` is high from the middle of each lane cycle
to its end, so the SRAM clock rises half a lane cycle after the edge E at which address
and control leave. Write data leave at E + 2T, centred on the SRAM's sampling edge
E + 2.5T. Read data are taken on the falling tx_fast edge at E + 2.75T and reach the lane
domain at E + 4T, as before the move to tx_fast. Output enable (``sram_oe_n``) is low from
E + T to E + 3T of a read. ``sram_adv_ld_n`` and ``sram_cke_n`` are tied low. A change
between reads and writes costs one idle cycle.

The timing budget of these pins, with its assumed figures and the choice of the read
sampling edge, is in doc/io_timing.rst.

``sram_zz`` is raised four lane cycles into a lane reset, after any access already on its
way has reached the pins, and falls when the reset ends. The controller then waits 8
cycles before the first access, against an assumed sleep recovery of 2 cycles. The SRAM
keeps its contents in sleep.


Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Structure
   * - Capture FIFO
     - core
     - lane
     - ``cdc_fifo``, gray pointers, reset as a unit
   * - Ring state (frozen flag, pointer, wraps, records)
     - lane
     - core
     - copy held for 16 lane cycles and a toggle through a two-stage synchronizer
   * - Readout window
     - eth_tx
     - lane
     - the lane ``reg_bridge``

The copy of the ring state changes 160 ns apart, and the core takes it two to three core
cycles after the toggle has changed, so the copy is stable whenever it is taken.


Resets
------

- Core reset. The capture side, the spy registers and ``DROPPED`` clear. The capture
  FIFO's unit reset empties it from both sides, and the ring keeps its pointer, so the
  next records follow the old ones. The reset queues a re-arm marker, which the capture
  side sends as soon as the FIFO is back and before any record, because the ring may
  still be frozen. The ring is therefore unfrozen shortly after a core reset, and the host
  must freeze it again to read it. A part left open by the reset gets the truncated flag
  when the next part opens or a marker arrives. Every record that had a part sent when
  the reset came then gets one more part after the re-arm marker, with no words and both
  the last and truncated flags, so that a reader stops joining there. A lane reset alone
  empties the ring, and these parts are not sent after it.
- Lane reset. The ring restarts empty at word 0, unfrozen, and its counters clear. The
  capture side sees the capture FIFO in its unit reset, empties every source FIFO, counts
  the records in progress as dropped, and starts no record until the FIFO is back. If the
  spy was frozen, the freeze marker is sent again so that the ring is frozen once more
  (with nothing in it). A window access in the first lane cycle after the reset is
  answered, and reads refuse until the ring is frozen.
- eth reset. It does not touch the spy. A readout operation in progress is lost with its
  request (host protocol note).


Verification
------------

``tb/unit/spy/run.sh`` builds ``spy_unit`` with the project's I/O models and the SRAM
model ``tb/tb_sram.sv`` in Verilator 5.046 and runs each case in its own process. The SRAM
model is behavioural and pipelined (write and read data two clocks after the address),
checks setup and hold of address, control and write data against the clock, an unknown
control level, an access too soon after ZZ falls and a sleep with an access in flight, and
flags a contention when it drives dq while the controller's output enable is on. The
testbench delays the SRAM clock and control by 3 ns (output and trace delay) and compares
every record read back through the window with what it sent. The cases are:

.. list-table::
   :header-rows: 1

   * - Case
     - What it does
   * - capture
     - 18 events, events 0, 8 and 16 captured on every source, two regions per lane in
       event 8, long records on lane 3, freeze by the host, whole ring read and compared
   * - error_freeze
     - a CRC error freezes the ring after event 0, event 8 is not captured, re-arm, event
       16 is captured behind the old records, freeze by clearing the arm bit, status and
       cause checked at each step, a window read refused while armed
   * - overflow
     - four links at one word a cycle with 120 hits each, records truncated as a prefix of
       what was sent, ``DROPPED`` equal to the truncated records, event 8 whole after it
   * - lane_reset
     - a lane reset of 12 cycles during event 8, a window access in the first cycle after
       it, event 16 whole in the restarted ring, the lost records counted
   * - core_reset
     - event 0 captured and frozen, a core reset of 6 cycles with the arm bit clear,
       SPY_STATUS 08h after it, re-arm, event 8 captured behind event 0, frozen again, the
       whole ring compared and DROPPED 0
   * - readout
     - ``tb_spy_readout``: the host port with an RGMII PHY model and ``reg_bridge`` to the
       lane domain in front of the spy. Operation ``10h`` refused while armed (04h), 256
       words read in one reply and compared with the SRAM model, 3 words across the end
       of the SRAM, and the refusals 03h for 257 words, for 17 operations and for 0 words
   * - freeze_SOURCE_OFFSET
     - one record of event 8 on link 0, the seed stream or lane 0, alone in the spy, opens
       two or one cycles before the cycle in which a host freeze acts (before2, before1),
       in that cycle (at), one, two or six cycles after it (after1, after2, late), and ends
       within 25 cycles. The record must be read back whole up to after1 and not at all
       from after2 on. SPY_STATUS 1Eh, RECORDS equal to the records read back, no part
       without its last part, and DROPPED 0
   * - freeze_grace
     - link 0 opens a record in the freeze cycle and ends it 610 cycles later, link 1 one
       cycle before and 209 cycles after the freeze. Link 0's record must be a flagged
       prefix, link 1's whole, and DROPPED 1

In the freeze cases the freeze acts in the cycle after the request of the ``SPY_CONTROL``
write, and a record opens at its link header, at its seed, or at the second entry of its
region header, which holds the event number. The testbench counts core cycles and fails
when the record does not open in the cycle that the case names.

In every case a monitor fails the run when the frozen ring takes any word other than a
marker. ``bash tb/unit/spy/run.sh`` passes 25 of 25 cases on the RTL of
runs/spy-freeze-02.md, with no listed miss.

``tb/unit/spy/mutants.sh`` plants one fault at a time in a copy of the RTL and expects the
named case to fail. The results are in the out-of-context run record (runs/ooc-spy.md) and,
for the freeze cases, in runs/spy-freeze-01.md and runs/spy-freeze-02.md. Not covered by
any test: a ring that wraps, a core reset in mid-capture, a freeze by a framing loss or an
overflow, a record with a bad trailer,
and the pin timing of the budget above. The freeze cases open records around a host freeze
only, one at a time and on link 0, the seed stream and lane 0. A freeze by clearing the arm
bit or by an error in those cycles, several records opening together around a freeze, a
re-arm while a freeze drains, and a region whose two header entries lie on both sides of
the last cycle in which a record can start are not tested.
