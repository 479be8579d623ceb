Host user guide
===============

The host reaches every register of the extractor over gigabit Ethernet. The board answers
ARP for its own IPv4 address and takes register operations in UDP datagrams to port 19026
(4A52h). A request carries up to 64 operations of 8 bytes (read 01h, write 02h, spy
readout 10h), which are executed in order, one bus transfer at a time, and the reply
echoes each operation with a status and its read data. The frame formats, the error reply
and the queue rules are in doc/host_protocol.rst, and every register is in
doc/interface.rst (section Register map) and doc/spy.rst (section Registers). This guide
gives the order in which a host uses them.

Every unit group of the core decodes its own registered copy of the bus, so a core
register transfer takes about 0.45 us from request to answer (doc/spec.rst, Register bus in
the core), well inside the bus time-out.

The port keeps one request in service and one waiting. A third request that arrives
complete while one waits is dropped and counted in ``REQUESTS_DROPPED`` (0045h), so a host
should have at most two requests outstanding. A request is never executed twice by the
port, and there is no retransmission. A host that loses a reply must read back what it
needs before it sends the request again, because a repeated write (``RESET`` above all) is
executed again.

.. list-table:: Operation status
   :header-rows: 1

   * - Status
     - Meaning
   * - 00h
     - done
   * - 01h
     - bus error: the target domain was in reset, went down during the transfer, or did not
       answer. A read returns 0
   * - 02h
     - unknown operation code
   * - 03h
     - spy readout refused (word count 0 or above 256, a second readout in the request, or
       more than 16 operations in it)
   * - 04h
     - spy readout of a ring that is not frozen


Bring-up over Ethernet
----------------------

The board's defaults are MAC 02:4A:52:4F:49:00 and IPv4 address 10.0.0.2, set at build time
(``OWN_MAC`` and ``OWN_IP`` of ``eth_host``). The PHY must run at 1000 Mb/s full duplex.
The port answers about 10 ms after the board reset, once it has released ``phy_reset_n``
and the PHY has a link.

1. Send an ARP request for the board's address, or enter a static ARP entry.
2. Read ``ID`` (0000h), which returns 4A524F49h, ``VERSION`` (0001h) and ``BUILD``
   (0006h). VERSION holds the major version in bits 31..16 and the minor version in bits
   15..0, so 00010005h is version 1.5. BUILD is the first 32 bits of the SHA-256 of the RTL
   sources, set by the flow at synthesis, and tells which sources the bitstream was built
   from. It is 5BA15FF3h for the sources of 09f5f31.
3. Read ``STATUS`` (0003h) until bits 6..0 are all set and bit 7 is clear: both PLLs
   locked, the four hit links and the seed link up, and no scrub in progress. The seed
   link searches its data eye before it locks, so it comes up at most 94 us after its
   reset, and about 40 us after it when the eye is clean. The testbench polls every 1 us,
   at most 200 times.
4. Read the seed link's ``EYE`` (0189h), described below.
5. Read ``HOST_STATUS`` (0040h) and the host port counters (0041h to 0048h) if frames go
   missing. They live in the port itself and answer even while the core is in reset.

A link that is not up in step 3 does not stop the design. It is left out of every event
that opens while it is down, and the events are marked incomplete (Link drop and relock).

The seed receiver steps a 128-tap delay line on its data (25 ps a tap nominal) and keeps
the longest run of taps on which four lock symbols arrive without error. EYE reports the
result:

.. list-table:: EYE (0189h)
   :header-rows: 1

   * - Bits
     - Content
   * - 31
     - set once a search has ended with an eye and the delay is at the chosen tap
   * - 22..16
     - last passing tap of the chosen eye
   * - 14..8
     - first passing tap of the chosen eye
   * - 6..0
     - tap in use, and during a search the tap under test

Bit 31 clears when the seed link drops or is reset, and bits 22..8 then read 0. When the
eye touches neither end of the line (first above 0 and last below 127), or both, the tap
is its centre, (first + last) / 2 rounded down. When it touches one end, the eye is cut by
the line and its centre is not the centre of the bit. The tap is then placed half a bit
from the centre of the failing taps next to it, the bit being the distance between two
failing regions or 100 taps when only one was seen, and it can lie anywhere inside the
eye. A host that checks EYE should therefore accept any tap inside a cut eye. A narrow
eye, or one split in two, points to jitter on the link or to records sent during the
search.


Configuring the tables and the grid
-----------------------------------

Everything below must be written while ``CONTROL`` bit 0 (``run``) is clear, because a hit
in the converter pipeline during a write can be filed with either value. Tables are kept
through a core reset. The layer and lane registers and ``CONTROL`` return to their reset
values, so after a core reset they are written again before ``run`` is set.

.. list-table:: Configuration
   :header-rows: 1

   * - Address
     - Content
   * - 1000h + 2m + w
     - module table, 256 entries of 36 bits: z base and step, layer, bin base
   * - 2000h + 2i + w
     - segment table, 2,048 entries of 54 bits indexed by {module, chip}: phi and r base
       and step of the chip's linear segment
   * - 4000h + 400h * L + 2b + w
     - bin-base table of layer L, 512 entries of 45 bits: phi, z and r base of bin b
   * - 0200h + 20h * L + 0h to Dh
     - layer L: RADIUS, PHI_ORIGIN, PHI_RECIP, N_PHI, Z_ORIGIN, Z_RECIP, N_Z, WIN_PHI,
       WIN_Z, CUT_PHI, CUT_Z, LINK_MASK, STRIP_SPLIT, INTERLEAVE
   * - 0300h + 10h * l + 0h, 1h
     - lane l: LANE_LO and LANE_HI, the phi range that the lane serves

A table entry is written as word 1 (w = 1) and then word 0, and the write of word 0 stores
the whole entry. The module and segment tables are written to both converter pairs at
once, and a read returns the copy of links 0 and 1. The field layouts and the arithmetic
of the conversion, the bin grid and the window are in doc/interface.rst (sections
Conversion, Bin store word and Window and fine cut).

The bin grid is set per layer by two registers. STRIP_SPLIT (0Ch) makes a chip
``2^STRIP_SPLIT`` bins side by side in phi. INTERLEAVE (0Dh) joins ``2^INTERLEAVE``
neighbouring bins into a group that covers their strips together, and files a hit in the
bin of the group given by the low bits of its strip address, so that the close hits of a
cluster are shared out over the group. The window generator then reads whole groups. N_PHI,
PHI_RECIP and the bin-base table must describe the same grid, and N_PHI must be a multiple
of ``2^INTERLEAVE``. Both registers reset to 0, so the host must write them. The default
grid and windows of the specification (doc/spec.rst, Bin grid and efficiency) are:

.. list-table:: Default grid
   :header-rows: 1

   * - Layer
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - STRIP_SPLIT
     - 2
     - 2
     - 2
     - 2
     - 1
     - 0
   * - INTERLEAVE
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0
   * - Bins used of 512
     - 288
     - 384
     - 512
     - 480
     - 480
     - 336
   * - WIN_PHI
     - 320
     - 180
     - 140
     - 120
     - 120
     - 120
   * - WIN_Z
     - 10
     - 10
     - 10
     - 14
     - 14
     - 14

Groups are used only in layer 2. Every group adds bins to a window's reads, and groups in
layer 5 as well keep more cluster hits in the regions, which made lanes wait past the
testbench's engine allowance at 140 hits. The window efficiency of this grid is in the
table at the end. The windows are trimmed to what the seeds need, so a seeded hit can fall
outside them, at a rate far below the efficiency margin (doc/spec.rst, Bin grid and
efficiency).

These rules catch most configuration faults:

- A module whose layer field is 6 or 7 is not in use. Its hits are dropped and counted in
  ``RANGE_ERRORS`` of its link.
- A hit whose offsets from its bin base do not fit the bin slot word (phi 0 to 8,191, z 0
  to 255, r 0 to 127 in LSB) is dropped and counted in ``RANGE_ERRORS`` of its layer.
- ``LINK_MASK`` (0Bh, reset Fh) must name every link that has modules in the layer, or a
  layer can be released before those hits arrive.
- A seed whose window touches no lane range sends no region and is counted in
  ``NO_LANE`` (0185h).

The bit-exact model writes a complete configuration for its own detector geometry with
every test case (``tests/cases/NAME/config.txt``, one ``W address data`` line per write,
``model/jroi_model case NAME``). It is the reference for the order of the writes and the
values of a consistent grid. The testbench sends it in requests of 64 writes with two
requests in the port at a time, and every write must be answered with status 00h.


Starting a run
--------------

Write ``CONTROL`` (0002h) with bit 0 set, and bit 1 as well if the spy is to capture.
``STATUS`` bit 8 then reads 1, and the sequencer opens at the first event header that
reaches it. When the numbering does not follow on from the last event filed, as after a
stop and a restart, the sequencer first scrubs the bin stores in full (``STATUS`` bit 7).
Events that arrive during the scrub are dropped whole and counted (``EVENTS_SKIPPED`` of
each link, ``EVENTS_DROPPED``). From then on ``EVENT`` (0005h) gives the event being filed and
``STATUS`` bit 9 is set while an event is being filed.

Seeds need no host action. A seed must have arrived by the end of the third event slot
after its hits, and its region leaves on every lane that its window touches.

Clearing bit 0 stops the intake. An event already open is completed, and the next start
begins with a full scrub again. Note that ``CONTROL`` is written as a whole word and that
clearing bit 1 freezes the spy, so a write that sets or clears ``run`` must repeat the arm
bit as it is.


Counters and flags
------------------

Counters are 32 bits and saturate. The core counters clear on a core reset, the lane
counters on a core or a lane reset, and the host port counters only on the board reset.

.. list-table:: Status and counters
   :header-rows: 1

   * - Address
     - Name
     - Meaning
   * - 0003h
     - STATUS
     - bit 0 main PLL lock, bit 1 seed PLL lock, bits 5..2 hit link up, bit 6 seed link up,
       bit 7 scrub in progress, bit 8 run, bit 9 an event is being filed
   * - 0010h, 0011h, 0012h
     - EVENTS, EVENTS_INCOMPLETE, EVENTS_DROPPED
     - events filed, events marked incomplete, whole events dropped at the router while the
       core was not accepting
   * - 0100h + 20h * k + 0h
     - link STATUS
     - bit 0 up, bit 1 up and accepting, bits 4..2 bit offset of the word boundary, bit 5
       clock present
   * - 0100h + 20h * k + 1h to 7h
     - HITS, CRC_ERRORS, FRAMING_LOSSES, CLOCK_LOSSES, EVENT_MISMATCHES, RANGE_ERRORS,
       EVENTS_SKIPPED
     - hit words received, trailers with a bad CRC (event incomplete, hits kept), drops on
       a framing error, drops on a lost clock, headers out of step with the filing event,
       hits of modules not in use, events dropped by the receiver while the core was not
       accepting or its FIFO had no room
   * - 0180h
     - seed STATUS
     - bit 0 up, bit 1 clock present
   * - 0181h to 0188h
     - SEEDS, PARITY_ERRORS, MARKER_ERRORS, EXPIRED, NO_LANE, FRAMING_LOSSES,
       CLOCK_LOSSES, DROPS
     - seeds received, seeds discarded for parity, slot markers with a wrong count or CRC,
       seeds answered with an expired region, seeds whose window touched no lane, link
       drops, drops on a lost clock, markers and seeds lost at a full or reset seed FIFO
   * - 0189h
     - EYE
     - eye of the seed data found by the last search and the tap in use (Bring-up over
       Ethernet)
   * - 0200h + 20h * L + 10h to 14h
     - HITS, OVERFLOWS, SCRUBS, CLIPPED, RANGE_ERRORS
     - hits filed in layer L, hits pushed out of a full bin (four slots an event), words
       invalidated by the scrubber, windows that covered more than eight bins, hits whose
       offsets did not fit
   * - 0100h + 20h * k + 8h
     - MASKED
     - hits dropped by the module hit mask (Masking a module)
   * - 0029h
     - MASK_EVENT
     - event from which the committed mask applies, switch pending, applied at once,
       commit refused (Masking a module)
   * - 0200h + 20h * L + 16h
     - OCCUPANCY_STATUS
     - bit 0 the layer's occupancy clear sweep is running (Bin occupancy)
   * - 0300h + 10h * l + 8h to Ch
     - REGIONS, RECORDS, LONG_RECORDS, TRUNCATED, DROPPED
     - regions, hit records and long records sent on lane l, regions truncated at their
       deadline, hit records dropped because they could no longer leave by the deadline
   * - 0040h to 0048h
     - host port
     - HOST_STATUS, frames, receive errors, frames dropped, replies, requests dropped, ARP
       replies, receive overruns, operations with status 01h (doc/host_protocol.rst)

``OVERFLOWS`` is the counter that tracks the efficiency loss at high occupancy, since a
seeded hit that is pushed out of its bin cannot be found. ``CLIPPED`` windows read only
their first eight bins. ``EVENT_MISMATCHES`` and ``EVENTS_DROPPED`` rising together mean
that the links disagree on the event numbering, after which the sequencer waits, scrubs
and resumes at a new number.


Masking a module
----------------

The module hit mask drops every hit of a chosen module in its converter, so a noisy or
broken module costs no bin slots, no engine reads and no lane bits. A masked hit is counted
in its link's ``MASKED`` counter (0100h + 20h * k + 8h) and nowhere else.

To change the mask:

1. Write the whole new mask into MASK0 to MASK7 (0020h to 0027h). Bit b of MASKk masks
   module 32k + b, and a 0 bit lets the module through.
2. Write any value to MASK_COMMIT (0028h).
3. Read MASK_EVENT (0029h) until bit 16 is clear. Bits 11..0 give the event S from which
   the new mask applies on every link, and every earlier event keeps the old mask.
   Bit 18 set means that the commit was refused because an earlier one was still pending,
   and it must be written again.

A commit written while ``run`` is clear, or after a reset before the first event, applies at
once (bit 17 set, S reads 0). Wait for STATUS bit 9 to clear before such a commit, so that
an event that is still being completed is not split. The core reset clears the shadow and
the mask, so they must be written again after it with the other registers. A commit holds
the hit links for five core cycles, which the link FIFOs absorb.

Bin occupancy
-------------

Each layer counts, for every bin, the hits filed in it and the words of the filing event
pushed out of its fourth slot. The two words of bin b of layer L are at
8000h + 400h * L + 2b (hits) and that address + 1 (overflows). The hit count has 19 bits
and the overflow count 17, and both stop at all ones. Read word 0 before word 1, because
word 0 latches the bin's entry and word 1 returns the latched overflow count.

A whole map is 6,144 reads. In requests of 64 read operations it takes 96 requests, and at
about 0.45 us a core read the bus time is about 2.8 ms. With two requests kept in flight
the host's own turnaround stays hidden. This time is derived from the bus transfer time and
was not measured.

At 140 hits per event the hottest bin of the dense events takes about 6 hits and 2
overflows an event, so a count that starts from zero runs for at least 67 ms at 1 MHz
before it saturates, and the busiest bin over a run for much longer (doc/spec.rst, Counter
widths). To measure a rate, clear the layer, wait a known time and read the map:

1. Write 1 to OCCUPANCY_CLEAR (0200h + 20h * L + 15h).
2. Wait until OCCUPANCY_STATUS (offset 16h) bit 0 is clear. The sweep takes 6.4 us on an
   idle layer and up to 102 us under continuous filing. A hit filed during the sweep is
   kept only if the sweep has already passed its bin.
3. Read the map after the wanted number of events (``EVENTS`` tells how many were filed).

A hot module shows as a row of bins with high hit and overflow counts. The module table
gives each module its layer and first bin (bin_base), and STRIP_SPLIT and INTERLEAVE give
the bins that the module covers, so the hot bins name the module, which can then be
masked as above. The core reset clears every counter.

Spy capture and readout
-----------------------

The spy copies the hits of every link, the seeds and the regions of every lane for each
event whose number is a multiple of 8 into a ring in the SRAM. Capture runs while
``CONTROL`` bit 1 is set and the ring is not frozen. Records are described in doc/spy.rst
(section Ring).

1. Arm with ``CONTROL`` bit 1, and choose the freeze causes with ``SPY_CONTROL`` (0600h)
   bits 4..2 (CRC error, framing loss, bin-store overflow).
2. Freeze by writing 1 to ``SPY_CONTROL`` bit 0 or by clearing the arm bit, or let an
   enabled error freeze it. ``SPY_STATUS`` (0601h) bits 8..4 give the cause.
3. Wait until ``SPY_STATUS`` bit 2 reads 1. The ring is then readable, and
   ``WRITE_POINTER`` (0602h), ``WRAPS`` (0603h) and ``RECORDS`` (0604h) hold their final
   values.
4. Read the ring with operation 10h. Bytes 2 and 3 give the word count (1 to 256) and bytes
   4 to 7 the SRAM word address. A request may hold one readout and at most 16 operations.
   The words follow the last operation of the reply, five bytes each, bits 35..32 in the
   low half of the first byte.
5. Re-arm with ``SPY_CONTROL`` bit 1, or by setting the arm bit again. Capture goes on at
   the write pointer, behind the old records.

A record belongs to the ring if it starts no later than the cycle after the freeze acts,
F + 1, where it starts when its link header, its seed or the second entry of its region
header reaches the spy. Such a record is written whole if it ends by F + 255, and is
otherwise closed as truncated and counted in ``DROPPED``. A record that starts from F + 2
on is neither written nor counted. The ring stops at the freeze marker, which follows the
last of these records, and stays frozen until the re-arm (doc/spy.rst, Freeze, re-arm and
readout).

When ``WRAPS`` is 0 the ring runs from word 0 to ``WRITE_POINTER``. Otherwise the oldest
whole page is the one after the page of ``WRITE_POINTER``. Every page of 256 words starts
with a part header (bits 35..32 Ah), so a reader can start at any page. Parts with the same
source and bits 23..8 join into one record up to the part with the last flag. A region
header is rebuilt from its part header and the seed record of the same event and seed
number. ``DROPPED`` (0605h) counts the records that were truncated or not started.

The spy cannot see whether a lane truncated a region at its deadline, because the trailer
is built after the capture point. A lane record holds the records that the multicast passed
to the lane queue, so a region that was late before it reached the queue lacks the records
that the multicast dropped. A core reset re-arms the spy's ring, even when the arm
bit is clear, so a ring that was frozen before a core reset must be frozen again before it
is read. A lane reset restarts the ring empty at word 0, and the records in it are lost.


Link drop and relock
--------------------

A hit link that loses its clock or its framing is dropped alone. The other links and the
core go on, and the link relocks without host action:

- Link ``STATUS`` bit 0 and ``STATUS`` bit 2 + k fall, and ``CLOCK_LOSSES`` or
  ``FRAMING_LOSSES`` of the link counts the drop. Bit 5 shows whether its clock is present.
- Every event that was still waiting for the link, and every event that opens while it is
  down, is incomplete. ``EVENTS_INCOMPLETE`` counts them and their regions carry the
  incomplete flag. The hits the link had already delivered stay filed.
- The link relocks after 16 idle words at one bit offset, forwards from its next event
  header, and joins the next event that opens after it is up.
- A link that stays locked but neither ends the event nor sends anything for 2 us after
  the last other link of that event is lost for that event alone, and is not waited for
  again until it sends a header.

The seed link is dropped and relocks the same way through its PLL, but it searches its
data eye again before it locks, so it is down for up to 94 us (about 40 us on a clean
eye). ``EYE`` bit 31 is clear until the search has ended. Seeds in flight and seeds sent
while the link is down are lost, and while it is down the filing of new events does not
wait for slot markers.

The host can force a relock or reset a domain with ``RESET`` (0004h): writing 1 to a bit
resets that domain for 64 ``eth_clk`` cycles (bit 0 core, bits 4..1 hit links 0 to 3,
bit 5 seed link, bit 6 lane). Accesses to that domain in the same request are answered
with status 01h until the reset has passed, so the host should read ``STATUS`` in a later
request before it goes on. After a seed link reset the link searches its eye again and is
down for up to 94 us. A core reset also clears ``run``, the layer and lane registers
and the counters, so the configuration steps above are repeated. It restarts the seed
link's sequencer too, so the host waits for ``STATUS`` bit 6 again before it sets ``run``.


Truncated regions
-----------------

Every region leaves as a header, its hit records and a trailer (doc/interface.rst, Output
lane). A hit record is sent only if its last bit leaves the pins by the region's deadline,
2 us after the seed's last bit at the pins, less up to 70 ns of margin that the design
keeps, so no record ever leaves later than 2 us. From the first record that cannot make
it, the rest of the region is dropped and counted in ``DROPPED``, and the lane sends the
trailer with the truncated flag. The region is counted once in ``TRUNCATED``. A region that
is already late when the lane reaches it is dropped before the lane queue and leaves as its
header and trailer. The input is never stalled by a late region.

For a fitter, the trailer flags mean:

- **Truncated** (bit 12). The records sent are true passing hits of the region, and the
  trailer's count (bits 7..0) is the number sent. Some passing hits are missing, and since
  the order of the records within a region is free, they can belong to any layer. A layer
  without a record in a truncated region is not evidence that the track has no hit there.
- **Incomplete** (bit 11). A link was lost for the event, was down when it opened, or ended
  it with a bad CRC, so the hits of its modules may be missing. It says nothing about the
  lane.
- **Window clipped** (bit 10). A layer's window covered more than eight bins and only the
  first eight, in row-major order, were read.
- **Expired** (header bit 6). The event was no longer held when the seed was served. The
  region is empty and its trailer carries no flag and a count of zero.

Two resets cut regions differently. A lane reset stops the region on the wire without a
trailer, and the lane sends idle symbols until the reset ends, so the fitter sees the next
header while the old region is still open. A core reset closes a region that is being sent
at once with the truncated and incomplete flags.

At full load truncation is common, most of it for seeds that arrive in their own event's
slot behind the slowest link (release notes, Known issues). The figures are in the table
below.


Figures
-------

.. list-table:: Figures quoted in this guide
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Spy readout of 256 words, request to reply
     - 61.7 us, about 240 ns a word, about 150 ms for the whole ring
     - ``tb/unit/spy/run.sh readout`` at 97f8c93 (doc/host_protocol.rst)
   * - Ring depth at the specification's bound of 140 hits per event
     - 1,863 events
     - budget of doc/spy.rst (section Depth) from the model runs
   * - Window efficiency of the default grid, dense generator at 120 and 140 hits per event
     - 0.99136 and 0.99057, 10,000 events each
     - ``jroi_model efficiency``, runs/fullload-11.md
   * - Truncated lane regions at full load, 120 and 140 hits per event
     - 2,150 of 6,583 and 2,253 of 6,541
     - ``make fullload`` on 09f5f31, runs/release-1.0.md
   * - Latest hit record at full load
     - 1,958.7 ns after its seed at both loads, none above 2 us
     - ``make fullload`` on 09f5f31, runs/release-1.0.md
