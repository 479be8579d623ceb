Release notes
=============

Version 1.5
-----------

Version 1.5 is the RTL of version 1.4 with timing cuts only, on the same pins and clocks. It
adds no function and keeps every repair of versions 1.3 and 1.4, so the deadline, the lane
format and load, the bin store's capacity and the 2 us rule are those of version 1.4.
VERSION reads 00010005h, and BUILD 54CE5013h for the sources of b9cae9f, which is the
release RTL. Synthesis uses the mapping of ``flow/ecp5_map.ys`` that followed version 1.4.
The cuts aim at the worst paths of the version 1.4 netlist, those of the routed seed 3 of
run 46 and the placer's paths of run 48 (runs/pnr-45-48-release-1.4.md).

- **Multicast.** Each engine's accepted push is registered beside the engine, so the wire
  to each lane buffer starts at a flip-flop and an entry reaches its lane buffer one core
  cycle later. The buffers' room and end-table margins are derived again for the extra
  entry (249 and 30 kept), and an assertion checks that no write lands on an entry still
  to be read. Each lane registers the dispatch's order push and its source beside its
  order counters, so ``load_mask`` drives only flip-flops.
- **Lane transmitter.** Every drop count goes out a lane cycle later through
  ``drop_pending``, and the count credit settles from one subtraction. The closed region's
  credit add and its 3FFh check come from one 11-bit sum, so no compare and subtract chain
  sits before ``ev_dropped`` or ``credit``.
- **Core register reads.** The misc group (three sub-groups) and the lane group take
  address copies and registered one-hot choices like the link and layer groups, so no
  address decode sits in front of ``misc_value_q`` or ``lane_value_q``.
- **Hit router.** The filed pulse, ``priming`` and the open pick use separate compares of
  ``filed_next`` and ``filed_after`` with each column and with ``next_event``, so they
  reach ``filed_match`` through two LUTs. Each layer's release and marker wait read their
  own copies of the scrub state and ``filing_active``, registered from the same next-state
  terms, which a simulation check holds equal to the shared ones. ``tools/router_equiv.sh``
  now compares the router with that of a7bf6ce, the version 1.4 router.
- **Spy capture.** The slice beside the merger takes its reset from a flush copy of its
  own instead of the source's clearing copy beside the tap, and a simulation check holds
  the two equal.
- **Tests.** The query unit runs the multicast with lanes held not ready (hold_ends,
  hold_fill, hold_random), the I/O unit checks ``DROPPED`` against an entry-by-entry model
  with out-of-order counts, pooled credit, late regions and resets between
  (lane_tx_credit_1 and lane_tx_credit_2), and the bridge unit reads the core's registers
  through the core bridge (regs_misc_back_to_back, regs_misc_spaced).

Version 1.5 has no place-and-route sign-off. Run 50 (``make full`` from a clean clone of
b9cae9f) legalised all four seeds, and its seed 1 routed with every clock met (core
84.1 MHz, lanes 116.8 MHz, clk_eth 144.6 MHz), no hold violation and 50 of 50 crossing
rows. The committed seed 2 and seeds 3 and 4 had not finished routing when these notes
were written. Run 49 on the version 1.4 RTL with the same synthesis routed seeds 2 and 4 with
the core at 85.1 and 81.7 MHz and the lanes at 90.9 and 90.5 MHz, missing on the drop
count that version 1.5 cuts (runs/release-1.5.md).

On the version 1.5 RTL ``make gate`` passes (synthesis key 8b3c7c724c004232), both
``make fullload`` runs pass with 90.53 and 89.84 % of the expected records delivered and
1,247 and 1,350 regions truncated, and ``make test`` passed all 22 checks on a clean clone
of 98c4c73, with 74 top-level runs, 71 passing and three listed misses, and 98.5 % line
coverage. The push register adds a core cycle of latency, and own_slot_47 now takes 42.2
core cycles (527.7 ns) from trailer to header, 0.2 ns over its goal.

What is open for version 1.5 is in the README's known issues, first among them the
place-and-route sign-off (known issue 1).

Version 1.4
-----------

Version 1.4 repairs two faults of version 1.3 that were seen at the top-level ports, on the
same pins and clocks. VERSION reads 00010004h. The deadline, the lane format and load, the
bin store's capacity and the 2 us rule are those of version 1.3. The release is the RTL of
3742e42. It has no place-and-route sign-off: at 90 % of the logic cells the placer's
legalisation stalled on the committed seed of run 42 and of every floorplan tried after it,
or the placement did not anneal (runs/release-1.4.md).

- **Engines stop sending late regions.** An engine drops the records of a region at its
  merge once the lane time is within 15 lane cycles of the region's deadline, or once every
  lane of its mask drops the region that the engine is still writing (closed by the lane
  before its end entry was stored, or past the record limit). The high header entry carries
  the engine bank's parity, which the buffer half returns with its report. The end entry
  counts the dropped records with the sent ones, so ``DROPPED`` and the truncated flag are
  taken as before. With one lane taking every region at one event a slot and every link at
  47 hits (lane_overload_slot_full and its two other seeds), records fill 49.3 to 50.1 % of
  the lane's symbols, against 16.2 to 37.6 % on version 1.3, and no truncated region waits
  on an idle lane.
- **Seed counters at a core reset.** A seed whose check ends on the last seed clock edge
  before a core reset stops the seed PLL is no longer counted on the first edge after the
  relock. ``cdc_event_count`` takes a source reset and no event while it is asserted, and
  the seed receiver and the hit link receivers pass their own reset (reset_board_seed,
  reset_core_seed, I/O unit event_count).

The two repairs are review rows DR-96 and DR-97, and each top-level case named above fails
on the version 1.3 RTL. The query unit run passes 26 of 26 on b59a61d with the drop cases
drop_late, drop_closed and drop_parity and skip_engine a listed miss, and the query side
alone gives 104.1 and 104.6 MHz on seeds 1 and 2 (runs/ooc-r14-query.md).

Run 42 (``make full`` from a clean clone of 8f813d6) takes 75,506 of the 83,640 logic cells
(90 %), and its logic legalisation stalled on seeds 2, 3 and 4, while seed 1 was still
routing when the record was written. Run 43, with the layer
logic cut around the link boxes, legalised every seed and made no progress in the annealing
after it, and run 44, with the layer logic in columns 21 to 105, stalled on every seed. With
the flow's layer logic region, the larger rectangle clear of the link boxes, a place-only
try of run 42's netlist legalised seeds 1 and 3 and stalled on seeds 2 and 4
(runs/release-1.4.md). On run 42's clone ``make gate`` passed (synthesis key
3c4c4fdb75b65dbc, the key of runs 42 to 44, 3,078 s after a 478 s build), and both ``make
fullload`` runs passed with 90.82 and 90.15 % delivered and 1,189 of 6,583 and 1,304 of
6,541 regions truncated. ``make test`` passed all 22 checks on a clean clone of b59a61d
with an empty HOME and CI=true, with the listed misses DR-24, skip_engine,
lane_overload_slot, lane_overload_slot_3 and reset_eth. Its tb step ran 74 top-level runs,
71 passing, at 98.4 % line coverage (4,208 of 4,278 lines).

Synthesis of the same RTL changed after the release, with no change to VERSION or BUILD:
adders and comparators of up to 10 bits are LUT logic, and synchronous resets and sets of
fewer than 16 flip-flops and clock enables of fewer than 4 are built into the data logic
(``flow/ecp5_map.ys``). The netlist takes 73,205 logic cells (87 %) instead of 75,506, its
flip-flops form 170 clock and reset sets instead of 599, and every seed of the flow's
floorplan legalises on it (runs/pnr-45-48-release-1.4.md).

Run 45, on the netlist with short adders in LUTs alone (0472129, 72,021 cells, 86 %),
legalised seeds 2 and 3 and stalled on 1 and 4, and after about 10,000 s of routing its
seeds 2 and 3 still had 43,000 and 36,000 wires overused. Runs 46 and 47, side branches with
the layer logic in the whole box and with no layer logic box, stalled on seeds 1 and 2 and
on seeds 2 and 3. Seed 3 of run 46, the only routed seed of these runs, gives the core
61.1 MHz, the lanes 87.3 MHz and clk_eth 107.1 MHz, and 49 of 50 crossing rows (the SRAM pin
registers take 3.063 ns against 3.00). Its worst core paths run from the engines' send
stage through the multicast's accept into the buffers' write registers (up to 16.4 ns, with
5.7 ns from the accept to a buffer), its worst lane paths through the lane transmitter's
drop count (``entry_dropped`` and ``credit`` to ``ev_dropped``, 11.5 ns), and its worst
Ethernet path and several others end at resets of a few flip-flops, which the mapping of
90aaecd builds into the logic. Run 48 (``make full`` from a clean clone of 90aaecd, 73,205
cells) legalised all four seeds, with placer estimates of 63 to 66 MHz for the core and 70
to 81 MHz for the lanes. ``make gate`` passed on the netlists of 0472129 (clone of run 45,
synthesis key 4193f702b9458e4f, 3,021 s after a 700 s build) and of 90aaecd (clone of run
48, key 7f93aa933176776d, 3,153 s after a 650 s build), and ``make test`` passed all 22
checks on clean clones of both with an empty HOME and CI=true.

What is open for version 1.4 is in the README's known issues, first among them the
place-and-route sign-off (known issue 1) and the lane share of the lanes that take only
the regions across phi 0 in lane_overload_slot (known issue 20).

Version 1.3
-----------

Version 1.3 repairs five faults of version 1.2 that were seen at the top-level ports, on
the same pins and clocks. VERSION reads 00010003h. The deadline, the lane format and load,
the bin store's capacity and the 2 us rule are those of version 1.2. The release is the RTL
of 5729a22. It has no place-and-route sign-off: at 89 % of the logic cells the placer's
legalisation stalled on all four seeds of run 38, and the runs that legalised without the
bridge and seed boxes lose the Ethernet and seed clocks (runs/release-1.3.md).

- **Output overload no longer stalls the hit input.** Records never wait for a multicast
  buffer, and a buffer half drops a record that finds 152 entries ahead of it. A region
  whose deadline a lane reaches is closed by the lane with an end entry of its own, and the
  lane goes on to the next region in the same cycle, while the region's half drops the rest
  in the background. End entries carry the engine's record count, from which the lane
  transmitter takes ``DROPPED`` and the truncated flag, and a closed region's count follows
  in a count entry. The lane queue lets in 12 entries, so a late region's records wait
  where they can be dropped at once. The multicast follows the lane time through a new
  gray-coded synchronizer (crossing row "Lane timebase to the multicast"). In
  lane_overload, with every region of four seeds an event on one lane, every event is filed
  and every seed answered, and 53.0 % of the lane's symbols carry records (1.1 % on version
  1.2), with no idle wait above 20 ns.
- **Marker time-out.** The time-out now holds from 160 quiet cycles until a marker or a
  reading seed, so a seed link that sends only lock symbols no longer holds filing
  (marker_timeout).
- **Register bridges and a stopped target clock.** The down flags take the root reset of
  the target domain, so a request to a domain whose clock has stopped gets ``err`` at once,
  also over Ethernet (bridge_clock_stop, bridge_clock_stop_phy, bridge unit clock_stop).
- **Lane reset between header entries.** A high header entry whose low entry was lost to a
  lane reset is dropped with the rest of its region, and a region that had an entry in a
  lane queue at the reset is closed (reset_lane_header, unit_io/lane_tx_lanes_split).
- **Spy records cut by a core reset.** Such a record ends with a part that carries the last
  and truncated flags (spy_reset_core).

Each top-level case named above fails on the version 1.2 RTL, and lane_overload_four gives
a lane share of 53.1 %. The multicast unit run passes 24 of 24 on 5729a22 with the close
cases late_big and lane_cut and the multicast-only random close runs close_1 to close_3, and
the query side alone gives 104.4 and 106.6 MHz (runs/ooc-r13-query.md).

The netlist takes 74,886 logic cells (89 %). Runs 38 and 41 (``make full`` from clean clones
of 5729a22 and b29a102, run 41 with carry chains kept in their boxes) stalled in the logic
legalisation on all four seeds. Runs 39 and 40 on the same netlist without the seed box, and
run 39 without the bridge box too, legalised on four and one seeds, with the Ethernet and
seed clocks estimated far below their targets after placement, and were stopped while
routing. Run 37 on 63912de (92 % of the logic cells) stalled on seeds 2, 4, 5 and 6 of six
(runs/release-1.3.md). On run 38's clone ``make gate`` passed (synthesis key
ecb2a1740bfee093, 2,975 s after a 624 s build), and both ``make fullload`` runs passed with
90.82 and 90.15 % delivered and 1,189 of 6,583 and 1,305 of 6,541 regions truncated.
``make test`` passed all 22 checks on a clean clone of c741bf2 (the release RTL with its unit
testbenches) with an empty HOME and CI=true, with the listed misses DR-24 and reset_eth. Its
tb step ran 66 top-level runs, 65 passing, at 98.4 % line coverage (4,181 of 4,251 lines).

What is open for version 1.3 is in the README's known issues, first among them the
place-and-route sign-off (known issue 1), the query side's margin (known issue 2) and the
corners of the close (known issue 18).

Version 1.2
-----------

Version 1.2 shortens the design's own latency from an event's last trailer at the pins to
its region headers at the lane pins, so that more of the expected lane records leave before
their deadline. VERSION reads 00010002h. The deadline, the lane format and load, the bin
store's capacity, the 2 us rule and the input that never stalls are those of version 1.1,
and so are the pins and clocks. The release is the RTL of 15588ee, closed by place-and-route
run 35 with the committed seed 2 meeting every clock (core 84.6 MHz, lanes 111.2 MHz) and
seeds 5, 6 and 7 as well (runs/release-1.2.md).

- **Trailer to header.** On the directed case own_slot_47 (a 47-hit link whose last hit files
  in layer 5, an own-slot seed behind the slot marker) the time falls from 59.0 to 40.6 core
  cycles (737.7 to 507.7 ns), below the 42.2 cycles at which such a region of 30 short
  records fits on an idle lane. Each cut was budgeted in doc/spec.rst (Trailer-to-header
  cuts) before it was made: link FIFO fall-through with a Gray empty test (4 cycles),
  converter stage 5 into its output FIFO (1), marker load and router output buffer (1),
  filed pulse from cascade stage 6 (3), layer FIFO fall-through (2), filed pulse into the
  event table in one cycle (1), lane buffer direct write (4) and the lane transmitter's
  queue and header path (3 lane cycles).
- **Delivered fraction.** ``make fullload`` prints the expected lane records sent before
  their deadline, by seed delay and in total, beside a zero-latency schedule of the model
  that gives the forced share. Version 1.2 delivers 89.38 % at 120 hits and 88.67 % at
  140, against 80.59 and 79.90 % for version 1.1 (runs/fullload-14.md, runs/fullload-13.md).
- **Ordering.** The first port B read of a layer for an event comes at least 7 cycles after
  that layer's filed pulse, and 8 after the event's last cascade write. Every top-level run
  checks that no read meets a cascade write of its column, and the store-pipeline Murphi
  model passes with the earlier pulse (DR-80, DR-81).

- **Hit router arbitration.** The arbiters and the release's trailer test read request
  copies kept in each router input buffer, gated by the link's next mode, so a link's mode
  register feeds only its own link. The first place and route of version 1.2 (run 34 on
  11ff423) had missed the core at 71.2 and 77.3 MHz on this path (DR-82). The router keeps every output
  of the form before the change in every cycle, which a miter run and an ABC proof from an
  all-zero start show (DR-83, runs/router-equiv-1.md).

Run 35 ran the flow's seeds 2, 1, 3 and 4 and seeds 5 to 7 in the same run folder, and its
``SIGN-OFF PASS`` holds only with seeds 5 to 7. Seed 3 misses the core at 77.6 MHz and the
lanes at 99.3 MHz, seed 4 the lanes at 97.5 MHz, and seed 1 stalled in the legalisation, so
on the flow's four seeds only the committed seed meets every clock. The committed seed gives
clk_fast 270.7 MHz, no seed has a hold violation, and every routed seed has 49 of 49
crossing rows and every routed I/O row within its budget. The design takes 70,480 (84 %) of
the 83,640 LUT sites. Routing took 6,317 to 8,832 s and 1.2 to 1.3 million iterations a
seed, against about 650,000 and 25 minutes in version 1.0, and the cause of the congestion
was not found. Run 34 had stalled in the legalisation on seeds 3 and 4
(runs/pnr-34-release-1.2.md). Alone, the query side gives 109.1 and 118.2 MHz on seeds 1
and 5 (runs/ooc-r12-query.md), the hit router 127.5 and 122.4 MHz after its arbitration cut
(runs/ooc-r12-router-2.md), the layer store with its counters 133.1 and 132.8 MHz
(runs/ooc-r12-store.md) and the converter pair 143.9 and 145.8 MHz (runs/ooc-r12-front.md).

On a clean clone of 15588ee ``make tb`` ran 59 top-level runs in 10.7 minutes, 58 passing
with reset_eth a listed miss, at 98.3 % line coverage (4,040 of 4,108 lines), and ``make
icarus`` passed. Both ``make fullload`` runs and ``make gate`` (synthesis key
b4299f61ddaf1c6d, the key of run 35, 1,682 s after a 409 s build) passed on 460cc72, whose
RTL is that of 15588ee, and ``make gate`` passed on deb482f as well (key 2121f02197a500c5,
1,758 s after a 341 s build). The full-load runs on 451a0d1 (runs/fullload-14.md) take
130.4 and 142.2 M hits/s at the pins, deliver 72.93 and 69.82 % for own-slot seeds, need
270 and 280 ns of the 670 ns engine allowance, truncate 1,300 of 6,583 and 1,412 of 6,541
regions and send the latest record 1,958.7 ns after its seed, and every occupancy counter
read is answered within 26 core cycles under the E+4 hold. ``make test`` passed all 22
checks on a clean clone of 7502da9 (the release RTL with later testbench and document
changes) with an empty HOME and CI=true, with the listed misses DR-24, lane_tx_lanes_split
and reset_eth.

What is open for version 1.2 is in the README's known issues, first among them the seeds
that miss a clock (known issue 1), the thin core and lane margins (known issue 16) and a
lane reset between a region's two header entries, which version 1.3 repairs.

Version 1.1
-----------

Version 1.1 adds the two host features that the requirements ask for after the first
release, on the pins and clocks of version 1.0. VERSION reads 00010001h. The release is the
RTL of 4554754, closed by place-and-route runs 32 and 33 with the committed seed 2 meeting
every clock (runs/release-1.1.md).

- **Module hit mask.** MASK0 to MASK7 (0020h to 0027h) hold a shadow of one bit for each
  module. A write of MASK_COMMIT (0028h) applies the whole shadow on every link from one
  switch event S on, and MASK_EVENT (0029h) returns S and the state of the switch. A masked
  hit is dropped in its converter and counted in its link's MASKED counter (offset 8h). A
  commit applies at once while no event is open, and a full scrub takes a pending mask
  (DR-79, doc/spec.rst, Module hit mask).
- **Bin occupancy counters.** Each layer counts, for every bin, the hits filed and the words
  of the filing event pushed out of slot 3, in one 512 x 36 block RAM with a forwarding
  read-modify-write pipeline (19 and 17 bits, saturating). The counters are read at
  8000h + 400h * L + 2b + w, and OCCUPANCY_CLEAR (layer offset 15h) clears a layer by a
  sweep. A counter read is answered as every other core register is, because it waits for
  at most 15 counts (DR-76, DR-78, doc/spec.rst, Bin occupancy counters). The store with
  its counters gives 124.4 and 126.1 MHz alone (runs/ooc-store-counters.md).
- **Timing paths of version 1.0.** The multicast's order room is the AND of four registered
  flags, and the spy capture's merger slices take a pop that reaches no set/reset input
  (runs/core-margin-01.md). In the closing runs the core meets 80 MHz on all six seeds
  (85.2 to 91.5 MHz, 85.8 on the committed seed 2).
- **Floorplan and I/O.** The SRAM controller's phase toggle sits on fixed sites beside
  ``sram_clk`` (1.052 ns against its 1.14 ns bound in run 29), every fixed site is derived
  from its pin's I/O cell with a distance check, and every single-ended output has its
  drive and slew in the LPF (doc/handoff.rst).
- **Tests.** Six top-level cases for the mask and the counters, short core and lane resets of
  3 to 5 cycles with an access in the first cycle after each, spy cases for the arm bit, an
  error near a freeze, a re-arm while a freeze drains and a core reset in mid-capture, a
  spurious failing tap inside the seed link's eye, and unit testbenches of the counters and
  the mask. The top-level tables go in by a backdoor except in smoke and host_phy, which
  cut `make tb` from 1,675 s to 335 s at the same line coverage of 98.3 %.

Runs 32 and 33 (``make full`` from clean clones of 4554754) give ``SIGN-OFF PASS``. The
committed seed 2 (routed in run 33 with a longer time limit) and seeds 3, 4 and 6 meet every
clock, seeds 1 and 5 miss the lane clock at 99.3 and 96.3 MHz, and every seed has 49 of 49
crossing rows and every routed I/O row within its budget (runs/release-1.1.md). The design
takes 68,505 LUT sites. ``make test`` passed all 19 checks on a clean clone of 0a54c48 (the
release RTL) with an empty HOME and CI=true in 12.8 minutes, ``make icarus`` passed on
4554754, and ``make gate`` passed on 440e714 (1,877 s after a 612 s build).

What is open for version 1.1 is listed in the README's known issues, first among them the
slow routing and the lane clock, which seeds 1 and 5 miss.

Version 1.0
-----------

This is the first release of the region-of-interest hit extractor for the LFE5U-85F,
speed grade 7, CABGA554. It files the hits of four front-end links in six layer bin stores
that hold the last four events, answers up to four seeds an event with regions on four
output lanes within 2 us, captures every eighth event in the SRAM spy, and is run from a
host over gigabit Ethernet. The release is the RTL of 09f5f31. The pin plan has been
frozen since bc84bfc. The board-side figures are in doc/handoff.rst and the host's
procedures in doc/user_guide.rst.

.. list-table:: Identification registers
   :header-rows: 1

   * - Address
     - Name
     - Content
   * - 0000h
     - ID
     - 4A524F49h
   * - 0001h
     - VERSION
     - 00010000h, the major version in bits 31..16 and the minor in bits 15..0, so 1.0
   * - 0006h
     - BUILD
     - the first 32 bits of the SHA-256 of the RTL sources in the order of
       ``flow/rtl.f``, computed by ``tools/flow.sh`` and checked in the netlist by
       ``tools/check_build.py``. 5BA15FF3h for the sources of 09f5f31

Every figure of a run in these notes is in the tables at the end, with the run or commit
that made it. The final runs on 09f5f31 are recorded in runs/release-1.0.md: the closing
place-and-route run 28 (``make full`` from a clean clone of b41958a, which keeps this RTL
and adds fixed sites for the lanes' gearboxes and queue block RAM to the floorplan, with an
empty build folder), the top-level testbench with coverage, the full-load runs, the
gate-level smoke run and the four-state run.


Changes that close earlier limits
---------------------------------

The design reached its final form after place-and-route run 19 (RTL of 86579de). The
changes below close limits of that RTL:

- **Window efficiency.** Layer 2 files its hits in interleaved groups of two bins (layer
  register INTERLEAVE at 0Dh, 0, 0, 1, 0, 0, 0 in the default grid), with STRIP_SPLIT 2,
  2, 2, 2, 1, 0 and windows trimmed to WIN_PHI 320, 180, 140, 120, 120, 120 and WIN_Z 10,
  10, 10, 14, 14, 14. The 99 % target is met on the model at the requirements' lane load,
  0.99136 with the dense generator at 120 hits and 0.99057 at 140, and 1.00000 with the
  uniform one (runs/fullload-11.md). Layer 5 files in contiguous bins again, because its
  groups made lanes wait past the testbench's engine allowance at 140 hits. The trimmed
  windows lose about one hit in a million (doc/spec.rst, Bin grid and efficiency).
- **SRAM read with a 100 MHz part.** Every SRAM I/O register runs on tx_fast (200 MHz),
  and the read data are taken on the falling tx_fast edge. The read closes with 1.20 ns
  setup and 0.70 ns hold for any part with tKHQV up to 6.2 ns and tKHQX of at least
  0.8 ns, and the turnarounds keep 4.30 ns (write then read) and 6.80 ns (read then
  write) at one idle cycle (doc/io_timing.rst, SRAM).
- **Seed link eye placement.** A DELAYF on the seed data is stepped over its 128 taps in
  an eye search before every lock, and the tap is set in the eye found, half a bit from the
  failing taps when the eye is cut by an end of the line. The result reads as EYE
  (0189h). The link locks at most 94 us after its reset, and the seed link budget keeps
  0.44 ns a side (doc/interface.rst, Seed link).
- **RGMII receive mode.** The receive pins pass through DELAYG in ``SCLK_CENTERED`` mode,
  and the design expects the PHY's internal receive clock delay on. The budget keeps
  0.63 ns, and the PHY's data may change 2.0 ns after a clock edge with a skew of -0.8 to
  +0.8 ns (doc/io_timing.rst, RGMII).
- **Spy freeze.** A record that starts up to the cycle after the freeze (F + 1) is written
  whole, or closed as truncated and counted in ``DROPPED`` when it runs past F + 255, and a
  later one is not started. The ring stops at the freeze marker, and a core reset alone
  re-arms it (doc/spy.rst). The four freeze cases that were listed misses pass.
- **Register bus address paths.** Each unit group decodes its own registered copy of the
  bus, so no path runs from the core bridge's address into a far enable. A transfer takes
  one more core cycle, about 0.45 us for a core register (doc/spec.rst, Register bus in
  the core).
- **Filing.** Each layer takes two hits a cycle from the links, and a layer's marker is
  released in the cycle after the last trailer's pop, which shortens the time from an
  event's last trailer to its region headers (doc/spec.rst, Trailer to header, DR-48).
- **Integration.** Place-and-route runs 22 and 23 of the merged RTL missed rx_seed at
  76.5 MHz and clk_fast at 179.3 MHz (runs/pnr-22-integrated.md). Every SRAM pin register
  now takes its load enable from its own copy (9a90b84), and the seed domain's flip-flops
  are boxed beside the seed pins (1bb360c). The DELAYF controls of the seed link are listed
  as same-PLL crossings, and the phase toggle's routed bound is 1.5 ns (d1da500).
- **Lane gearbox placement.** Placed freely, lane 0's phase toggle sample went 30 tiles from
  its lane in run 24, the lane gearbox crossing rows missed their bounds on every seed, and
  the committed seed missed clk_fast. Each lane's gearbox is now bound to fixed sites beside
  its pins, and each lane queue's block RAM to the block RAM row through its pins
  (doc/floorplan.rst, Fixed sites). The phase toggle routes 1.092 ns on every seed of runs
  27 and 28, which lets its bound fall from 1.5 to 1.14 ns, so that it tolerates 1.26 ns
  of skew, above a quarter of the fast period, in place of 0.90 ns. All 49 crossing rows
  pass on every seed of runs 27 and 28 with that bound.

``tests/known_misses.txt`` lists no miss at 09f5f31.


Known issues
------------

The list follows the known issues of the README. The per-module hit mask and the per-bin
occupancy counters that the requirements ask for after the first release are not part of
1.0 (issue 9).

1. **The core margin is small.** Run 28 signs off, but the committed seed 2 closes the core
   at 81.2 MHz, 0.2 ns inside its period, on a spy capture slice's valid flag into its spare
   register (12.32 ns, the path that missed on seed 1 of run 24) and the multicast's order
   room for lane 2 (12.28 ns). Seed 4 misses the core at 75.1 MHz on that order room, which
   reaches the lane 2 queue's block RAM at the right edge, and the lanes close at 101.0 MHz
   on seed 1. Run 24 reached 89.1 to 92.5 MHz on the core of three seeds with the queues
   placed freely, and in run 27, with the queues free and the gearboxes fixed, the committed
   seed was still routing at the 3-hour limit and seed 1 missed clk_lane at 86.2 MHz
   (runs/pnr-26-27-lane-gearbox.md). The design takes 65,113 of 83,640 LUT sites (77 %).
   What limits the figure is placement, which moves the worst core path between seeds.
2. **Units alone have thin margins.** Against a third above their clocks (107 MHz for the
   core units), the hit router gives 113.2 and 118.8 MHz alone with two hits a layer a
   cycle (144.3 MHz before, runs/fullload-10.md), the layer store 114.6 and 112.2 MHz on
   the same netlists, the query side 115.6 and 109.5 MHz on seeds 1 and 5
   (runs/model-load-04.md), and rx_seed 134.1 MHz with the eye search
   (runs/seed-eye-02.md). Placement alone has moved units by 15 MHz between netlists, so
   another seed can miss.
3. **Truncation at full load.** ``make fullload`` on 09f5f31 truncates 2,150 of 6,583 lane
   regions at 120 hits and 2,253 of 6,541 at 140, and no record leaves later than 1,958.7
   ns after its seed (runs/release-1.0.md). Own-slot seeds make most of it, 1,459 and
   1,542 of those regions. Of the 119.1 core cycles from such a seed to its header behind
   a link with 47 hits, 59.2 come from the requirements' timing and 59.9 from the design's
   trailer-to-header time, which leaves the region 16.7 cycles over its deadline, so it is
   truncated and flagged (doc/spec.rst, DR-48). The trailer-to-header time would have to
   fall to 42.2 cycles for such a region to fit on an idle lane. ``make -C model load``
   still fails on the lane-bit budget of 1,600 bits a slot at the 99 % point. The
   testbench's engine allowance of 670 ns holds only while a region waits for the engines
   and not for its lane. The runs on 09f5f31 need 630 ns of it at 120 hits and 610 ns at
   140, both on lane 2, so 40 ns are left.
4. **The efficiency target is met with 0.14 points to spare.** The dense generator gives
   0.99136 at 120 hits and 0.99057 at 140, and layers 1 and 5 limit it at 0.985
   (runs/fullload-11.md). Groups in layer 5 as well gave 0.99339 but made lanes wait past
   the engine allowance at 140 hits. Filing a hit in the less full bin of a pair gives
   0.99421 in the model and is not built, because it needs a fill count in the layer
   store. The trimmed windows lose 5 of 3.8 million hits over twenty seeds, and the dense
   seeds give 0.99091 to 0.99170 (runs/model-window-01.md, runs/fullload-11.md).
5. **The external timing budget has open points** (doc/io_timing.rst). The DELAYF tap of
   25 ps is taken from the data sheet. Where the search sees one failing region it places
   the tap half a nominal bit from it, so a tap of 20 ps would put it 0.25 ns off centre,
   against the 0.44 ns a side that the seed link budget keeps. The search is not repeated
   while the link stays locked. The RGMII receive timing (0.63 ns a side) needs the PHY's
   internal receive clock delay on, a strap that nothing here checks. The SRAM and lane
   pad figures are assumed, the LPF sets no slew or drive, and no board has shown the
   tristate register working beside the ODDRX1F of one I/O cell. The output lanes close
   with 0.10 ns a side, which is 0 if the two clocks' duty-cycle errors are independent.
6. **The phase toggle's tolerance rests on assumed skews.** With its routed bound of
   1.14 ns it tolerates 1.26 ns of skew, just above a quarter of the fast period
   (doc/clocks.rst, Transfers between lane and tx_fast). On fixed sites every lane routes
   1.092 ns on every seed of runs 27 and 28, 0.05 ns inside the bound. The SRAM
   controller's toggle is placed freely and routed 0.885 to 1.092 ns, so another seed can
   route it over the bound and fail the crossing check. After the assumed 0.30 ns between
   two outputs of the main PLL and their trees, which nextpnr does not report, 0.96 ns is
   left.
7. **The link reset cases have little margin.** Every hit link is reset alone in
   mid-event (reset_link0 to reset_link3), but the model predicts the filed hits without
   the time through the receiver. reset_link leaves about 100 ns between link 2's last hit
   and the reset, and reset_link3 was moved to 480 ns into its slot for that reason. A
   slower receiver will break these cases first.
8. **The spy's readout is slow.** The readout goes through the register window at two bus
   transfers a word, about 240 ns a word and 150 ms for the whole ring (runs/ooc-spy.md).
   A stream from the SRAM into the reply frames would be several times faster.
9. **The later change is not built**: the per-module hit mask and the per-bin occupancy
   counters.
10. **Block RAM above the plan.** The design uses 176 of 208 DP16KD against the
    requirements' estimate of 148, for the table copies, the multicast buffers and the
    link FIFOs (DR-10, DR-20).
11. **Scrub visit period under the held switch pattern** (DR-24). The period is derived as
    90.4 events and measured at up to 113.4 against the limit of 124, a margin of 1.09.
    The budget still takes the layer release from the trailer-to-header time before the
    filing change, which errs on the safe side.
12. **The placer's legalisation can stall.** The static placer's strict legalisation loops
    without end when a cell finds no legal site in its region. It did so on runs 08 to 10
    with lane boxes, on seed 1 of runs 12 and 22 and on seed 5 of run 15, where the cause
    was not found, and on four seeds of six of run 26 with narrow boxes for the lane
    gearboxes, which are on fixed sites instead since run 27. ``flow/pnr.sh`` stops a seed whose logic legalisation has not ended
    after 20 minutes (``PNR_LEGALISE_LIMIT``, about two minutes when it succeeds), and the
    report names it.
13. **Cases that no test covers.** A layer feeds its merge buffer at most two records in
    three cycles, and the cost of that limit alone was not measured. The front unit
    testbench never fills the router's 16-word buffer through its credit, because the
    marker hold stops the links first, so it passes with the credit taken away. No case
    freezes the spy by the arm bit or an error near the freeze, opens several records
    together, re-arms while a freeze drains or resets the core in mid-capture. A spurious
    failing tap inside the seed link's eye can split it, and no case sends one. The PHY
    model's reply time-out has not been seen to fire.
14. **Register bridge resets are checked by the unit testbench alone** (DR-50, DR-51). A
    bridge's target side stays in reset for 8 target cycles after its reset falls, and a
    reset of its master side alone waits for the cut transfer's answer, so short_reset and
    master_reset pass. No top-level case gives a core or lane reset of 3 to 5 cycles, and
    the design cannot reset a master side alone. After such a wait or a time-out, a request
    that is held while its target goes down waits for the target to return instead of
    getting ``err`` at once, and a target that never answers leaves the request to the bus
    master's watchdog (1,024 eth_clk cycles).


Not run
-------

- No board has been built. Every pad figure is from a document or assumed, and no tool
  checks pad timing.
- Timing is nextpnr's own single corner.
- The full-load runs used one stimulus seed and one Verilator seed at each load.
- Only the smoke case runs on the gate-level netlist.
- ``make tb``, ``make fullload``, ``make gate`` and ``make icarus`` ran on 09f5f31 and were
  not run again on b41958a, whose RTL is the same. ``make test`` passed all 18 checks on a
  clean clone of d435f43 with an empty HOME.
- Only seed 2 of run 28 was checked with ``tools/io_routed.py``.
- The efficiency figures are from the bit-exact model. No testbench measures efficiency on
  the RTL.


Figures
-------

The closing place-and-route run is run 28, ``make full`` from a clean clone of b41958a (RTL
of 09f5f31) with an empty build folder on seeds 2 (committed), 1, 3 and 4, recorded in
runs/release-1.0.md. Seeds 5 and 6 ran beside it and meet every clock. Over the five seeds
that meet every clock the core gives 81.2 to 85.1 MHz, the lanes 101.0 to 121.8 MHz and
clk_fast 260.3 to 310.5 MHz.

.. list-table:: Place and route, run 28 on b41958a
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
   * - Other clocks, each against its target
     - all met (clk_fast 283.3)
     - all met
     - all met
     - all met but the core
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
   * - LUT sites of 83,640, DP16KD of 208
     - 65,113, 176
     - 65,113, 176
     - 65,113, 176
     - 65,113, 176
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

.. list-table:: Other run figures of release 1.0
   :header-rows: 1

   * - Figure
     - Value
     - Run or commit
   * - Every port has its pin and I/O standard
     - 165 of 259 I/O, 20 LVDS output pairs on A/B sites, pin test 21 of 21
     - bc84bfc, ``tools/test_pinplan.sh``
   * - Top-level testbench covers 90 % of the RTL lines
     - 46 of 46 runs pass, no listed miss, 98.3 % of the lines of ``rtl/`` (3,615 of
       3,677)
     - ``make tb`` on 09f5f31, runs/release-1.0.md
   * - A region's last hit leaves its lane within 2 us at full load, and input never stalls
     - both runs pass at 130.4 and 142.2 M hits/s at the pins, latest record 1,958.7 ns
       after its seed in each, none above 2 us
     - ``make fullload`` on 09f5f31, runs/release-1.0.md
   * - Truncated regions at full load, 120 and 140 hits (issue 3)
     - 2,150 of 6,583 and 2,253 of 6,541, of them 1,459 and 1,542 for own-slot seeds
       (delay 0)
     - ``make fullload`` on 09f5f31, runs/release-1.0.md
   * - Engine allowance needed, lanes 0 to 3, of 670 ns (issue 3)
     - 370, 570, 630 and 370 ns at 120 hits, 380, 340, 610 and 370 ns at 140
     - ``make fullload`` on 09f5f31, runs/release-1.0.md
   * - Smoke test passes on the synthesized netlist
     - passes, 1,591 s after a 309 s build, netlist BUILD 5BA15FF3h
     - ``make gate`` on 09f5f31, runs/release-1.0.md
   * - No unknown control output after reset in a four-state run
     - the Icarus run with traffic passes
     - ``make icarus`` on 09f5f31, runs/release-1.0.md
   * - Place and route of the merged RTL before the fixes
     - run 22 seed 2 misses rx_seed at 76.5 MHz and clk_fast at 179.3 MHz, core 80.9 MHz,
       lanes 114.7 MHz, 64,879 LUT sites. Seed 1 stalled in legalisation (issue 12)
     - runs/pnr-22-integrated.md, 8342256
   * - The full-load runs before the default grid changed
     - 140 hits fails with 710 and 740 ns of the 670 ns allowance needed on lanes 1 and 2
     - runs/fullload-11.md, f7bb7b9
   * - 99 % window efficiency at 120 hits per event (issue 4)
     - dense generator 0.99136 at 120 hits and 0.99057 at 140, uniform 1.00000, 10,000
       events each
     - runs/fullload-11.md, ``jroi_model efficiency``
   * - Loss to the trimmed windows
     - 5 hits of 3.8 million over ten uniform and ten dense seeds, at most 7e-6 a seed,
       dense seeds 0.99091 to 0.99170
     - runs/model-window-01.md, runs/fullload-11.md
   * - Hit router and query side alone, against 107 MHz (issue 2)
     - hit router 113.2 and 118.8 MHz on seeds 1 and 2, query side 115.6 and 109.5 MHz on
       seeds 1 and 5
     - runs/fullload-10.md (ea67a69), runs/model-load-04.md
   * - Seed eye placement
     - 11 of 11 seed_eye runs pass, tap at the centre of the bit at every offset from
       -1250 to 1250 ps. I/O unit testbench 9 of 9
     - runs/seed-eye-02.md, 4b4a828
   * - Seed link relock
     - reset_seed passes with seeds sent again after the 94 us bound
     - runs/seed-eye-02.md, 4b4a828
   * - RGMII receive at the PHY skew limits
     - rgmii_skew_early and rgmii_skew_late (-0.8 and +0.8 ns) pass
     - runs/seed-eye-02.md, 4b4a828
   * - SRAM turnarounds at one idle cycle
     - sram_turn_fast and sram_turn_slow pass, 40 writes and 40 reads each
     - doc/design_review.rst DR-72 and DR-73, ``bash tb/unit/io/run.sh``
   * - SRAM pin registers on copies of their load enable
     - spy unit testbench 26 of 26, I/O unit testbench 11 of 11
     - 9a90b84
   * - Spy freeze
     - spy unit testbench 25 of 25, no listed miss, 16 planted spy faults caught
     - runs/spy-freeze-02.md
   * - CI from a clean checkout
     - 18 of 18 checks, no listed miss, 46 of 46 top-level runs, coverage 98.3 %
     - a clean clone of d435f43 with an empty HOME
   * - Planted faults caught
     - M1 to M7
     - ``tools/mutants.py run``, runs/spy-freeze-02.md and runs/fullload-10.md
   * - Pad budgets
     - 9 tables, every margin met, every routed row filled and within its budget
     - ``python3 tools/io_budget.py --require-closed`` with the figures of run 28 seed 2
   * - Phase toggle tolerance (issue 6)
     - 1.26 ns with the bound of 1.14 ns, 0.96 ns after the assumed skews. Routed 1.092 ns
       at most, crossing check 49 of 49 on every seed of runs 27 and 28
     - doc/clocks.rst, runs/release-1.0.md
   * - Scrub visit period (issue 11)
     - 113.4 events at most against 124
     - store unit testbench at 6716f1b (doc/spec.rst, DR-24)
   * - Spy readout (issue 8)
     - 61.7 us for 256 words, about 240 ns a word, about 150 ms for the whole ring
     - ``tb/unit/spy/run.sh readout`` at 97f8c93
   * - Spy ring of about 1,800 events
     - 1,863 events at the 140-hit bound of the budget
     - doc/spy.rst (Depth), from the model runs
   * - Protocol models
     - four Murphi runs pass, each of eight removed rules gives its counterexample
     - doc/protocol.rst
