Design review
=============

The plan was reviewed from the requirements and the plan alone. Every row below is a fault
shown by a concrete case, with the fix taken into the design or the reason for none, and
the test or run that covers it. DR-1 to DR-11 come from the review of the architecture,
DR-12 to DR-17 from a second reading of the plan, and DR-18 to DR-36 were found while the
budgets of the specification were derived and the full-load runs were made. DR-37 to DR-45
come from the check of the seed pool and the two-bank engines, in which we worked the rates,
depths and hand-overs through cycle by cycle. DR-46 and DR-47 were found by the top-level
reset runs, DR-48 and DR-49 by the full-load runs on the pipelined RTL, DR-50 and DR-51
by the bridge unit testbench, and DR-52 in a reading of the fourth round of path fixes.
DR-76, DR-78 and DR-79 come from the review of the plan of release 1.1. DR-77 and DR-80
come from the same review and belong to release 1.2, DR-81 from the review of the release
1.2 latency cuts as built, and DR-82 from the first place and route of release 1.2. DR-83
and DR-84 come from a reading of the hit router's arbitration cut against the router before
it, with an equivalence run of the two. DR-85 to DR-89 come from the review of the output overload
repair of the next release (Truncation in the specification), which worked cases through
its plan and its RTL with multicast-only testbenches. DR-90 to DR-95 come from the review of the
late-region close as built, with a random multicast-only testbench
(``tb/unit/query/tb_multicast_close.sv``) and a lane transmitter testbench of the record counts
(``tb/unit/io/tb_lane_tx_count.sv``). DR-96 and DR-97 come from top-level runs of release
1.3, an overloaded lane at one event a slot with full links, and a board reset while a seed
was checked. A test marked planned does not exist yet, and the case names are those of
tests/cases.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - DR-1
     - high
     - A 512x36 block with read-before-write does not exist. The DP16KD stops at 18 bits and
       the 36-bit PDPW16KD has a write-only port, so the cascade cannot read the word it
       replaces. Mapped as planned, every slot takes two half-filled blocks, which gives 32
       per layer and 244 blocks against 208 in the design.
     - Each slot is four 1Kx18 DP16KD, two wide and two columns deep, addressed by one
       column bit and the bin. Port A runs READBEFOREWRITE for the cascade.
     - tools/ooc_store.sh (16 DP16KD, width 18, READBEFOREWRITE on port A). tb/unit/store
       with six back-to-back hits to one bin.
   * - DR-2
     - high
     - Lane records coded as offsets from one region base need 36 to 39 bits, so nearly
       every record is long: 30 x 48 + 4 x 48 = 1,632 bits, more than the 1,600 bits of a
       lane event before any trailer. The header has no room for the event, the seed
       number or the flags.
     - Residuals from the seed's prediction at the hit's own r, 32-bit short record, 80-bit
       header and 16-bit trailer (spec, Lane load).
     - Record histogram of the model (no long record at 120 or 140 hits). smoke, and lane
       occupancy in full_load_120 (not yet run).
   * - DR-3
     - high
     - A seed that arrives in its own slot waits for that event's trailers. With one link at
       47 hits the layer is released about 127 cycles after the slot starts and a 30-record
       region ends after its deadline, even on an idle lane. The budget had no term for the
       wait, and the testbench's prefix rule hid the truncation.
     - The wait is a term of the latency budget. Each layer is released as soon as its live
       links have finished, and a region's records leave while the engine still reads. The
       case still loses a few records at the deadline (spec, Own-slot wait), and truncated
       hits count against the delivered efficiency.
     - seeds_own_slot. full_load_140 (not yet run), with the seed delay swept from 0 to 3
       events and one link at 47 hits.
   * - DR-4
     - high
     - A reset of one domain breaks its gray-pointer FIFOs. Link 2 is reset with both
       pointers at 312. Its write pointer goes to 0, the core sees 712 words pending in a
       512-word FIFO, replays old events, and a replayed trailer releases seeds early with
       foreign hits. A lane or core reset alone does the same.
     - Each crossing FIFO is reset as a unit by a request and acknowledge across both
       sides. The core side of a link's FIFO stays flushed while the link is down, and the
       link rejoins only at a header.
     - link_drop_relock, reset_link, reset_lane and reset_core, with the testbench asserting
       that occupancy never exceeds the depth and no region holds a hit of another event.
       tb/unit/io (tb_cdc_fifo).
   * - DR-5
     - high
     - The host reads a link counter and the link clock stops before the request is
       sampled. The bridge refused only requests that arrived during reset, so it waits for
       ever and blocks every later access. After relock its toggles disagree, so the first
       access is repeated or lost.
     - Master and bridge state in eth_tx. A request is answered with an error when its
       domain is down, when the domain goes down while it is out, or after the bus
       time-out. Both ends of the handshake are reset together. No register lives in a link
       domain.
     - reset_link covers a host reset of a link with an access after it. The host_phy run
       reads LINK2.STATUS and ID as link 2's clock stops (both answered), and aborts a lane
       read by a main PLL unlock (error) while a host port register in the same request is
       answered. tb/unit/bridge target_down, reset_read and board_reset.
   * - DR-6
     - medium
     - A core reset alone scrubs for 25.6 us (2,048 cycles as planned) while each link
       delivers 845 to 1,280 words into its 512-word FIFO. Filing resumes in mid-event, the
       head of one event and the tail of another are filed as one, and the links stay out of
       step with nothing flagged.
     - While the core does not accept, the receivers drop whole events from a header and
       count them. The core restarts at a header after a full scrub, and seeds of the lost
       events are answered as expired (but see DR-25).
     - core_reset_full_load (planned): reset at 140 M hits/s with one link at 47 hits, 40
       events compared with the model, a seed in the first cycle after the reset.
   * - DR-7
     - medium
     - The scrubber reads column c, bin 37, while E is live and schedules its invalidate for
       two cycles later. E+4 starts filing in between and its first hit lands in bin 37,
       slot 0. The invalidate erases it uncounted.
     - The scrubber works only in the half that is not being filed, and a column switch
       waits until the scrubber has nothing pending in the column's half.
     - protocol/store.m (planned). tb/unit/store with a directed case that scrubs the bin
       of the first E+4 hit at the switch.
   * - DR-8
     - medium
     - A legal seed that arrives at the end of slot E+3 needs 18 to 38 cycles before it
       reads, but E+4's first hit reaches the store about 20 cycles after the boundary. With
       both engines busy the seed is answered as expired.
     - The seed window is counted in slots at the pins. E+4 is not opened until the window
       of E has closed and every read of E has finished.
     - protocol/event.m. seeds_late, with seeds exactly three events late and both engines
       busy.
   * - DR-9
     - medium
     - The spy ring wraps in about 15 ms, and reading it over gigabit Ethernet takes at least
       22 ms, so capture during readout overtakes the reader. At 140 hits per event a record
       of about 300 words gives 1,747 events, short of the required 1,800.
     - Capture is frozen by the host or an error and re-armed after readout, which goes in
       bursts from the SRAM into UDP frames. Hits are packed three in two words. A lane
       record keeps only the region's seed number, lane mask and expired flag, in its part
       header, because the seed record holds the seed parameters. At the lane-load bound
       the ring holds 1,863 events at 140 hits (spec, Spy depth).
     - tb/unit/spy capture compares every record and part header read back with what was
       sent. host_phy and spy_full_load read the ring back through the PHY model and
       compare every record with the case. The ring is never full or wrapped in these runs.
   * - DR-10
     - low
     - With a copy of both tables in every converter, the segment and module tables need 29
       blocks, not 16, and the bin-base tables are read by filing and queries alike, so they
       need the true dual-port block at 18 bits. The block RAM count is well above the
       estimate of 148.
     - The resource table derives every table from its width and read ports. The derived
       total was 191 blocks. Two links now share one copy of the tables, which leaves 16
       converter blocks and 178 blocks of 208 in all (spec, Resources), see DR-20.
     - Out-of-context stat of each unit (runs/ooc-front.md: 8 DP16KD a converter pair), and
       the utilization of the full place and route (planned).
   * - DR-11
     - low
     - nextpnr pairs each CLKDIVF with the edge clock of the same index. Two hit links on one
       side that both use ECLKSYNC 0 cannot both get a divider.
     - On each side one hit link uses ECLKSYNC 0 and the other ECLKSYNC 1, reached by the
       left edge clock bridge and by putting links 2 and 3 in bank 3.
     - Pin test design of tools/test_pinplan.sh. The full place and route (planned).
   * - DR-12
     - high
     - Link 1 lags by one slot. Link 0's hits of E+4 enter the shared layer FIFO and are held
       at its head by the E+4 hold, with link 1's trailer of E+3 behind them. E+3 is never
       released, its own-slot seeds hold both engines, the seeds of E never read, and the
       hold never ends.
     - Lockstep at the link FIFOs: an event opens only when every expected link has
       finished the previous one, and E+4 is held by not opening it, so its words wait in
       each link's own FIFO.
     - skew_deadlock. tb/unit/front (link 0 three events ahead). protocol/event.m.
   * - DR-13
     - high
     - Link 2 drops during E and relocks before E's other trailers arrive. With one live bit
       per link it looks live again, so E waits for a trailer that never comes and its
       queries stall.
     - Each event keeps a state per link: pending, filed or lost. A lost link is never
       waited for, and a link that comes up later is not expected for E.
     - relock_missed_event.
   * - DR-14
     - medium
     - The incomplete flag is sent in the region header, before the event's link states are
       final. A link lost after the header leaves a region that looks complete.
     - The flag is in the trailer, taken when the region closes, after every layer has been
       released.
     - link_drop_relock, relock_missed_event.
   * - DR-15
     - medium
     - A scrubber invalidate on port A hits the address that port B reads in the same cycle.
       The DP16KD returns undefined data, which can be a valid word with the seed's tag.
     - The scrubber drops that write and retries from that address. A simulation assertion
       in the layer store checks every port A write against the port B read of the cycle.
     - tb/unit/store (scrub write postponed, and a monitor of both ports over the whole
       run). The assertion runs in every unit and top-level simulation of the store, and
       fired on a copy with the postponement removed. protocol/store.m.
   * - DR-16
     - medium
     - The event number jumps. Stale words in a column can carry the tag of the new live
       event, because the scrubber's visit period only covers consecutive numbers.
     - A full scrub whenever filing resumes at a non-consecutive number.
     - event_jump, which passes. tb/unit/front (every link down, back at a new number).
   * - DR-17
     - medium
     - The testbench accepts every truncated region whose records are a prefix of the
       expected ones, so a design that truncates for no reason passes.
     - Truncation is accepted only when the next record could not have left before the
       deadline, and the full-load runs fail on truncation where the budget fits.
     - The testbench rule, with the 70 ns deadline margin of the specification
       (bin_overflow, dense and skew_deadlock truncate and pass). full_load_120 and
       full_load_140 fail (DR-36).
   * - DR-18
     - medium
     - Seeds are dispatched in order. Two own-slot seeds early in a slot hold both engines
       until their event is released. A third seed in that slot, for an older and complete
       event, waits for an engine and ends 19.5 cycles past its deadline by the built figures
       (40.4 by the first allocations).
     - Fixed. Finished windows wait in a seed pool, and a seed goes to an engine only when
       its event is complete or it must expire, oldest first. Regions of different events
       may then pass each other on a lane, which the interface note states, and regions of
       one event keep seed order.
     - skew_deadlock, in which the seed for event 10 now passes the own-slot seeds of 13.
       The testbench refuses a truncated region whose lane was idle after it could have
       started (interface note, Test-case files). full_load_120 and full_load_140
       (runs/fullload-02.md).
   * - DR-19
     - low
     - With both engines held by own-slot seeds of E+3, the last legal seed of E finishes its
       reads 98.7 cycles after the slot boundary, longer than the planned hold of about 70.
     - None needed. The hold acts at the link FIFOs, which absorb it with a wide margin
       (spec, FIFO depths).
     - protocol/event.m. full_load_140 (not yet run).
   * - DR-20
     - medium
     - The multicast router keeps a 512-entry buffer per engine and lane, 16 blocks ahead of
       the lane queues, and the bin-base and module tables take the true dual-port block.
       The derived total is 191 blocks, and the later hit mask and occupancy counters bring
       it to 197 of 208, so little is left for anything not yet counted.
     - Partly fixed. The link FIFOs keep their block RAM on the core clock behind a 16-word
       crossing FIFO in LUT RAM. Links 0 and 1 share one copy of the converter tables and
       links 2 and 3 the other, one hit lookup on each port. A host access takes port A for
       one cycle and holds link 0, and link 2 as well on a write, for that cycle (spec,
       Converter tables). This frees 13 blocks. The layer FIFOs went to LUT RAM for a while
       and are back in block RAM, because LUT RAM costs more LUT sites than the device can
       spare (runs/pnr-05-final-rtl.md). The total with the later change is 184 of 208. The multicast
       buffers could still move to distributed RAM at a smaller depth or be merged with the
       lane queues.
     - tb/unit/front host accesses in traffic (one held cycle each, no hit lost, both copies
       written), out-of-context stat of query_engines and l2g_converter, and the full place
       and route (planned).
   * - DR-21
     - medium
     - The sequencer has no time-out. A link that stays up but sends no more events, or a
       seed link that is up but sends no slot markers, stops filing for good. The link FIFOs
       then fill and the input stalls.
     - Fixed. A link that has not finished an event 160 cycles after the last other expected
       link is lost for it, and is not expected again until it presents a header. The hold
       stops waiting for slot markers when none has been taken for 160 cycles while no seed
       is queued or reading.
     - silent_link and silent_seed_link, which fail on the old router (filing stops, and the
       link FIFOs overflow).
   * - DR-22
     - low
     - The pin plan puts hit links 2 and 3 in bank 3, while the receiver placed the edge
       clock of link 2 in bank 2 and fed the divider of link 3 from a second edge clock.
     - Fixed. The receiver follows the pin plan, and the second edge clock is gone.
     - I/O skeleton place and route (runs/ooc-io.md). The full place and route (planned).
   * - DR-23
     - low
     - A lane reset cuts the region on the wire without its trailer.
     - None, because the logic that would close the region is in reset. A downstream
       receiver must take a header inside a region as the end of the previous region.
     - reset_lane_cut.
   * - DR-24
     - medium
     - The scrubber works only in the half that is not being filed. A seed pattern that
       delays every switch into one half by the longest E+4 hold leaves the other half free
       for about a sixth of the time. If every address then needs an invalidate, a visit
       takes longer than the tag wrap allows, and a stale hit can alias a live event.
     - Fixed. Each column has its own scrub pointer, the partner of the filing column is
       scrubbed in cycles that the cascade leaves idle, and the column whose pass ended
       longest ago goes first. The derived visit period is 90.4 events and the measured one
       at most 113.4 against 124 (spec, Scrubber visit period).
     - tb/unit/store held-switch case, which measures 247.4 events on the old store.
       protocol/store.m with the scrubber reading only while the cascade is idle.
   * - DR-25
     - medium
     - After a full scrub the event table is cleared to event 0, not live. A seed for an event
       before a backward jump then looks later than its column and waits, holding its engine
       until the numbering reaches it again, and in-order dispatch stalls every seed behind
       it. Right after a core reset an own-slot seed for an event number of 800h or more
       looks older than its column and is expired before its event opens.
     - Fixed. The seed pool also compares a seed with the newest opened event, taken from the
       event table, and with the newest slot marker. A seed whose event is not held and is
       not later than the newest event, or is later than the newest marker, expires. While
       no event is live the seed waits.
     - jump_back, whose numbering falls by 256 after events 309h and 30Ah were never sent.
       The RTL of 787c121 holds both engines with their seeds and never sends another
       region. event_jump and reset_core pass.
   * - DR-26
     - low
     - A seed for E arrives in slot E+4, after the slot marker has closed the window of E.
       When the links are late and E+4 has not opened, E is still live in its column, and
       the engine reads it, while the model answers the seed as expired.
     - Fixed. The seed receiver sets ``late`` in ``seed_t`` when the seed is more than three
       slots after its event, and the seed pool expires a marked seed whatever its column
       holds. The first pool read a marked seed whose event was still held, and late_held
       caught it once the registered ``link_up`` moved the links' start by one core cycle
       (61bded0).
     - tb/unit/query expiry, which sends marked seeds while their event is held and
       expects them expired. late_held, where link 3 sends the trailer of event 8 in slot 9,
       fails on the pool of 3d79cf8 with the links' start of 61bded0 and passes on 61bded0.
       It passes on the RTL of 787c121, because event 9 still opens before the old engine
       decides. late_held_long holds event 9 back for most of slot 9, because link 3 sends
       the last 36 of its 47 hits of event 8 there. The late seed's region comes without the
       expired flag on 3e1f876 (the parent of 61bded0, with its own testbench), on 787c121,
       and on the RTL of a73f490 with only the pool's late rule of 61bded0 taken back, and
       the case passes on a73f490. In the same runs late_held also failed on 3e1f876 and on
       the rule taken back (runs/seed-cases-01.md).
   * - DR-27
     - low
     - The interface note counted hits with an offset out of range in ``RANGE_ERRORS`` of
       their link, but the range check is in the layer store, and ``layer_word_t`` does not
       carry the link, so the link counter could hold only the hits of unused modules.
     - Fixed in the interface note, which now counts offset errors in ``RANGE_ERRORS`` of the
       layer.
     - crc_error (a hit of an unused module). No case has an offset out of range yet.
   * - DR-28
     - low
     - The host sends a write to ``RESET``, the reply is lost, and the host sends the request
       again with the same sequence number. The port executes it again and resets the
       domain twice, once while the host already believes it is running.
     - None in the port. The host port note tells the host to read back before it repeats a
       request, because keeping the last reply would need a second result RAM.
     - None, as the rule is the host's.
   * - DR-29
     - medium
     - The lane timebase restarts from zero with the lane reset, while seeds stamped before
       the reset still wait in the core. A region sent after the reset compares its old
       deadline with the new time, so it is cut at once or escapes its deadline for up to
       the timebase period.
     - Fixed in 494bd0a. The timebase is reset by the board reset and the main PLL lock only,
       not with the lane domain.
     - reset_lane, which resets the idle lanes while the seeds of the next slot arrive and
       expects every region as in an ordinary run. It fails on a copy whose timebase is reset
       with the lane domain, where records leave after their deadline.
   * - DR-30
     - low
     - The interface note clears counters on the core reset only, but the lane counters are
       cleared by the lane reset and kept through a core reset. A host that resets the core
       and then reads the lane counters sees counts from before the reset.
     - Fixed in 8e87505. The lane counters take the core reset through a reset synchronizer
       and also clear on a lane reset, as the interface note states.
     - reset_core and reset_lane predict REGIONS, RECORDS and LONG_RECORDS of every lane, and
       reset_lane reads LANE0.REGIONS as zero right after the reset. reset_core fails on a
       copy without the core clear. TRUNCATED and DROPPED are not predicted after a reset.
   * - DR-31
     - high
     - The dense generator of the model puts clusters of about three hits a layer around each
       seeded track, which gives the requirements' lane load of about 30 hits. A bin is one
       chip with four slots and keeps the newest four hits, so the seeded hit is often pushed
       out by its own cluster. The window efficiency at 120 hits falls well below the 99 %
       target, all of it to overflow (runs/model-load.md).
     - Fixed on the model. Cluster hits within two strips of another hit now merge, as the
       sensor reads them, and the cluster mean was raised to keep about 30 hits a lane, which
       gives 0.971 (runs/model-load-02.md). Superstrips of 64 strips in layers 0 to 3 and
       128 in layer 4 (layer register STRIP_SPLIT) give 0.984 (runs/model-load-03.md).
       Interleaved groups of two bins (layer register INTERLEAVE), which file neighbouring
       strips in different bins, with windows trimmed to the seeds' need, gave 0.99339 at
       120 hits in layers 2 and 5 (runs/model-load-04.md). With two hits filed a cycle the
       groups in layer 5 miss the engine allowance at 140 hits (740 of 670 ns needed), so
       only layer 2 is interleaved. That gives 0.99136 at 120 hits and 0.99057 at 140
       (every layer 0.982 or more, uniform 1.00000), with at most eight bins a layer and the
       busiest layer reading 4.1 bins a seed. Groups in every layer give 0.998 but miss the
       allowance. Filing in the less full bin of a group gives 0.1 point more and is not
       built (runs/fullload-11.md, spec, Bin grid and efficiency).
     - make -C model load, which passes the efficiency target and fails on the lane-load
       target; make fullload (engine allowance 630 and 610 of 670 ns needed at 120 and 140
       hits, runs/fullload-11.md).
   * - DR-32
     - medium
     - A lane gets zero to four regions a slot, so at the requirements' mean load about a
       fifth of lane-slots need more than the lane's 1,600 bits (runs/model-load.md). The
       latency budget leaves less than one region of slack on a lane.
     - Open. Whether the 2 us deadline absorbs the peaks by carrying regions into the next
       slot, or truncates them, is a question of timing that only the full-load runs can
       answer.
     - full_load_120 and full_load_140 (not yet run), which report truncated hits by seed
       delay.
   * - DR-33
     - low
     - A bridge times out, and its late answer comes more than a few cycles after the error.
       The master has already raised its next request, which the bridge holds while it waits
       for the late answer with the request low. The next transfer to that domain then ends
       only by the master's watchdog, with a bus error.
     - Fixed. The bridge leaves its resynchronizing state once the timed-out request has
       been withdrawn and the late answer has come, so a new request is served.
     - tb/unit/spy readout case, which runs the host port behind the real bridges. The
       host_phy run holds the answer of a core and of a lane read 400 cycles, and the next
       read of each domain is answered. Seen to fail with the old resynchronizing rule.
       tb/unit/bridge timeout, with the late answer up to 160 cycles after the error.
   * - DR-34
     - high
     - nextpnr's global router gives a clock that also feeds block RAM or multipliers only
       globals 0 to 7, takes the clocks in reverse order of promotion, and skips a clock
       without an error once those are taken. With twelve clocks, clk_core and clk_lane (and
       later eth_clk) were left without any routing, and the run finished normally with
       timing figures for them.
     - Fixed. Only the core, lane and eth clocks feed block RAM: the link FIFOs keep their
       block RAM on the core clock behind a crossing FIFO in LUT RAM, and the eth DCCA sits
       with those of the core and lane clocks. Every clock has its own DCCA, and all twelve
       were routed on globals in runs 04 and 05, the three block RAM clocks on globals 0, 3
       and 4. The sign-off report fails any seed whose routed netlist has a global net
       without wires.
     - Twelve-clock test design (runs/pnr-02-congestion-and-globals.md), the global
       router's log of runs/pnr-04-globals-and-path-estimate.md and runs/pnr-05-final-rtl.md,
       and the check in tools/pnr_report.py, seen to fail on run 01.
   * - DR-35
     - high
     - The whole main path does not route: router2 stalls near 19,000 overused wires. The
       core reset reaches 5,867 flip-flops across the die, the two query engines hold 13,800
       LUTs and 14,900 flip-flops, and block RAM is at 89 %.
     - Fixed for routing. Each unit takes its reset from its own register (reset_fanout),
       two links share one copy of the converter tables, LUT RAM and logic were cut to 71 %
       of the LUT sites, and each layer store sits in a placement region with the fine cut of
       both engines for its layer, block RAM and multipliers included (``flow/regions.py``).
       router2 still stalls, at 14,600 overused wires at best, but router1 completes: four
       seeds of four in run 08, three in run 09, three of four in run 10, five of six in run 11
       (the sixth stopped in routing). In run 11 the core and lane clocks meet their targets on
       four and five seeds, and clk_eth still misses (README known issue 1).
     - runs/pnr-06-lut-ram-cut.md, runs/pnr-08-layer-boxes.md,
       runs/pnr-09-first-full-routing.md, runs/pnr-10-final-rtl.md and
       runs/pnr-11-third-path-round.md.
   * - DR-36
     - high
     - Full load with one link at 47 hits per event: filing stops for good after about 25
       events at 140 hits per event, and at 120 hits regions go wrong from event 1Ah.
     - Fixed. The slot marker sat behind every queued seed, so E+4 opened later each event
       until the seed FIFO dropped a marker. A marker is now reported as it enters the
       seed queue, and a seed counts in column_reading from that moment.
     - full_load_short, which fails on the old RTL. full_load_120 and full_load_140 of make
       fullload pass (runs/fullload-01.md).
   * - DR-37
     - high
     - Seed pool, entries reused. Entry 0 holds seed 0 of E and entry 1 seed 1 of E, blocked
       behind entry 0. Seed 0 leaves, and seed 2 of E takes entry 0 and is blocked behind
       entry 1. Entry 1 still holds its bit for entry 0, so each waits for the other, and the
       pool, the queue and the E+4 hold stop.
     - Fixed. Writing an entry clears its bit in the age and same-event rows of every other
       entry, so a new entry is younger than all.
     - tb/unit/query layer_wait and busy_order, which stalled before the fix.
   * - DR-38
     - medium
     - Hand-over of a dispatched seed. The pool frees its entry in the dispatch cycle t and
       the engine raises holding in t+2, after the registered load. Counted in neither, a
       seed of E would let E+4 open at t+3 and read the hits of E+4.
     - Fixed. The load register is counted in ``column_reading`` as well, so a seed shows
       without a gap from the queue to the end of its reads.
     - tb/unit/query, whose store model fails any read of a column while
       ``column_reading`` is low, in every test.
   * - DR-39
     - medium
     - Two seeds in one engine. The fine cut takes the seed's tag in its first stage and the
       slopes, origin and radius in its second. With a store latency of one cycle, the next
       seed's first word reaches the cut three cycles after the last read of the previous
       seed returns, while that seed's last candidate still needs its parameters.
     - Fixed. The read unit stays busy until the cut reports that no candidate is before
       its third stage, four cycles after the last return.
     - tb/unit/query slot_rule at read latency 1 and random at read latency 5.
   * - DR-40
     - medium
     - Record FIFO depth with two seeds in flight. A seed puts at most eight bins of two
       candidate pairs into a layer, 16 entries. The next seed reads while the previous one
       is still sent, so a layer can hold 32.
     - Fixed. The FIFO of each layer has 16 entries. A layer issues a read only while the
       entries held, two for every read still in the store or the cut, and four more fit,
       so the FIFO never overflows, and a simulation assertion in the engine checks it.
     - tb/unit/query busy_order, with lanes ready 35 % of the time and one lane stalled.
   * - DR-41
     - low
     - Pool depth. Four own-slot seeds of E behind a 47-hit link are released about 114 core
       cycles after slot E starts, 34 into slot E+1, and are dispatched within two engine
       periods, while the first seed of E+1 reaches the pool about 42 cycles into its slot.
       At most about six entries wait, so a seed for an older event finds a place.
     - None needed. The eight entries also cover a fifth seed in the slot.
     - full_load_120 and full_load_140, where the seed FIFO never drops (``DROPS`` 0).
   * - DR-42
     - medium
     - Seeds while nothing opens. After a core reset, with ``run`` low, or while the seed link
       runs ahead of the hit links, no event is live, so a seed for a later event waits in the
       pool. About 58 such seeds fill the pool, the window generator, the queue and the seed
       FIFO, and the FIFO then drops records, a slot marker among them.
     - Fixed. A waiting seed expires once the window of its event has closed (marker E+4)
       and for 160 core cycles no event has opened and no seed has counted in
       ``column_reading``, which rules out the E+4 hold. At most 28 records are then on the
       seed path, against 58 places (spec, FIFO depths). ``DROPS`` still counts while the
       host holds the lanes in reset, which is the intended loss.
     - tb/unit/query no_open, 24 slots of five seeds with nothing open. On the RTL of
       2280124 the seed queue fills and the stream stalls for good. layer_wait and busy_order, in which the
       router lags the markers, and which failed on a first version that timed the wait
       from each seed's arrival. seed_drops holds the lanes in reset for 33 slots with four
       seeds a slot until the lane order stops dispatch. The model predicts 17 records lost
       in the seed FIFO and which seeds they are, and the top-level run agrees (the case's
       first form, with 28 slots and 11 records, in runs/seed-cases-01.md).
   * - DR-43
     - medium
     - Third and fourth seeds of one event. Four own-slot seeds are released together, and
       the two engines take the first two. Each of the others waits for its engine's read
       unit and, for its header, for the end entry of the region ahead in the same engine.
       With regions of about 30 records that is 400 to 600 ns, in which its lane may be idle.
     - Fixed. Both banks of an engine send at once, and each lane buffer has a half per
       bank, so a region waits only for its lane. The testbench's engine allowance is cut
       from 800 ns to the derived 640 ns (spec, Engine allowance), and the full-load runs
       needed at most 610 ns.
     - full_load_short, full_load_120 and full_load_140 (runs/fullload-03.md).
   * - DR-44
     - medium
     - Two regions in one lane buffer. With both banks sending at once, the entries of two
       regions for the same lane would interleave in the engine's buffer for that lane, and
       the lane takes whole regions.
     - Each buffer has a 256-entry half per bank and an output stage per half, and the lane
       order names the engine and the bank. A half holds at most one region beyond the one
       its lane waits for (195 entries at most), below its room limit of 249, so a full
       half never holds back a region that a lane needs.
     - tb/unit/query busy_order, with one lane stalled for 39,000 cycles and the others
       ready 35 % of the time.
   * - DR-45
     - low
     - The idle rule of the testbench counted the lane cycle in which the transmitter takes
       the low header entry as idle. That cycle comes between any two regions, so a region
       behind a few others on a busy lane was refused with 30 ns of idle time although its
       lane had never waited (full_load_short and reset_lane after the DR-43 fix).
     - The first lane cycle of each idle span is framing and not counted. Without the
       allowance cut of DR-43 the rule would be looser by 10 ns a span. With it, a region
       that waits on an idle lane is refused 160 ns earlier than before. Release 1.2 takes
       both header entries from the lane queue head, so a queued header follows its trailer
       with no idle cycle, and the rule counts every idle symbol again.
     - full_load_short and reset_lane, which fail with the old count. With the release 1.2
       rule, a planted extra idle cycle before each queued header fails full_load_short,
       dense, reset_lane, spy_full_load and both full-load runs.
   * - DR-46
     - medium
     - The receive path (eth_rx) alone is reset 1 us into a request frame. The receiver
       returns to its SFD search without an overrun, and the same reset clears the toggle
       of the overrun's pulse synchronizer, so the cut frame is lost with RX_OVERRUNS at 0.
       With the toggle left at 1 by an earlier overrun, the reset itself would count one.
       A last byte refused because the FIFO filled or went into reset in the cycle after it
       was sent was also lost without a count.
     - Fixed. The receiver holds a frame open from its SFD to the cycle in which its last
       byte is offered to the FIFO. A reset that finds an open frame not yet cut raises one
       overrun, and so does a refused last byte. The overruns run free in eth_rx and reach
       eth_clk as a gray count (``cdc_event_count``), which no reset of either side clears.
       The rule is stated in the interface note (Register map). The flag does not depend on
       the FIFO's ready, which kept rgmii_rxc at its old Fmax (runs/ooc-eth.md).
     - reset_eth, which failed on the old receiver with RX_OVERRUNS 0 against 1.
       tb/unit/eth rx_reset, two cut frames and a reset at idle, which reads 0 against 2
       on the old RTL.
   * - DR-47
     - low
     - reset_sram reads the spy ring back after the lane reset that reset_lane makes at
       slot 9, but that case ended at event F and the spy captures only events 0 and 8 of
       it. The ring restarts empty at the reset, so the readout had nothing to compare and
       the run failed on a WRITE_POINTER of 0.
     - Fixed in the case. reset_lane has an event 10h with own-slot seeds, drawn after the
       seeds of the other events so that those are unchanged, and the model test requires
       a region of a captured event after the reset.
     - reset_sram, which reads 11 records of event 10h back from the restarted ring.
       reset_lane. The model test, which fails on the old case generator.
   * - DR-48
     - medium
     - Filing rate at 140 hits. With the dense generator whose cluster hits merge within two
       strips, filing an event took 78 of the 80 core cycles of its slot and then two to
       open the next: link 2 (47 hits) lost 23.9 cycles an event to other links in the
       round robin of its layers and four to its header and trailer. An event was ready up
       to 3.3 us after its slot started, against 1.6 us at best, seeds one slot late waited
       for it, and delay 1 of full_load_140 truncated 855 of 1,633 regions.
     - Fixed. A link that waits at the header of the event being opened joins in the open
       cycle, which saves two cycles an event. Each layer now takes two hits a cycle from
       the first two links of its round robin into a 16-word output buffer, so link 2 loses
       1.3 cycles an event instead of 23.5 and is busy about 51 of the 80 cycles at 140
       hits. An event is ready at most 1.8 us after its slot starts, against 1.59 us at
       best, and delay 1 of full_load_140 truncates 182 of 1,633 regions (345 before). The
       marker release now takes one cycle after the last trailer's pop, and the least
       trailer-to-header time falls from 766.4 to 736.4 ns.
     - full_load_120, full_load_140 (runs/fullload-10.md, runs/fullload-04.md),
       tb/unit/front.
   * - DR-49
     - low
     - Behind a region that sends no record the lane queue is empty, and the two header
       entries of the next region arrive at the core's rate, so the lane waits two cycles
       between trailer and header, and the idle rule counts the second one (both since
       release 1.2, whose rule counts every idle symbol). Three such
       region starts in a row made full_load_140 fail the engine allowance by 10 ns,
       although dispatch had held no seed (runs/fullload-04.md).
     - None. The gap is set by the core's entry rate, and the idle rule is kept as it
       stands. The full-load runs of 6355b1e pass with 20 ns to spare (650 of 670 ns on lane 0
       at 140 hits, runs/fullload-09.md), where the superstrip grid's longer reads took 110 ns
       of the 130 ns left at 665ecbd.
     - full_load_120 and full_load_140, which report the allowance each lane needed.
   * - DR-50
     - low
     - A core or lane reset of 3 to 5 target cycles cuts a read. The reset ends before the
       master has cleared its request toggle and the target side has seen it cleared, so
       the cut read is sent to the target again, and later requests are sent twice or
       answered with its data. Only a drop of the main PLL lock can give such a reset, since
       the reset synchronizer turns a drop of under two cycles into 3 to 5 cycles of reset.
       The reset register gives at least 41 target cycles.
     - Fixed. The target side stays in reset for 8 target cycles after ``t_rst`` falls, until
       the toggle that the master cleared on the down flag has passed the target's
       synchronizer. A one-cycle reset needs 6 on core and 7 on lane (clock plan, Target reset
       hold).
     - tb/unit/bridge short_reset, resets of 3 to 8 target cycles, passes on both clocks at
       9baa2db. With a hold of 2 cycles it fails with 21 (core) and 219 (lane) errors.
   * - DR-51
     - low
     - A reset of the bridge's master side alone clears its request toggle and leaves the
       target side's toggles, so the next request is lost, sent twice or answered with the
       data of the request that the reset cut.
     - Fixed. The master's reset keeps the request toggle, and the master waits in RESYNC
       until the answer toggle agrees, so the cut transfer ends at the target and its
       answer is dropped before the next request is taken. Both toggles are cleared only
       when the target is down too.
     - tb/unit/bridge master_reset and board_reset, both passing on both clocks at 9baa2db.
       With the master's toggle cleared by its reset, as before, master_reset fails with
       567 (core) and 600 (lane) errors.
   * - DR-52
     - high
     - The fourth path round registered each bridge's target-down flag beside its state, a
       fourth stage behind the three of jroi_top. A read cut by a target reset then saw its
       answer toggle, which the target's reset clears, before the down flag, and completed
       with stale data when the reset reached the eth side more than about 4.5 ns (core) or
       2 ns (lane) after the toggle, within the crossing bound of 8 ns.
     - Fixed. jroi_top keeps two stages and the bridge's register is the third, so the flag
       arrives no later than it did before the round.
     - tb/unit/bridge reset_read, route delay swept from 0 to 8 ns, 300 reads a delay; a
       down flag one stage later gives stale answers from 5 ns (core) and 3 ns (lane).
   * - DR-53
     - low
     - The trimmed windows are the largest need of 2,000 uniform events of seed 120 plus a
       few LSB, and the same seed is then used to show that no hit is lost to the window.
       ``jroi_model tune --hits 120 --seed 120`` gives WIN_PHI 288, 169, 114, 94, 85 and 88
       (WIN_Z 5 to 10) at 2,000 events, close to the spec's figures, but 314, 169, 115, 102,
       94 and 88 (WIN_Z up to 13) at 10,000 events. Seeds 123 and 125 need WIN_PHI 325 and 324 in layer 0
       (window 320) and seed 126 needs WIN_Z 15 in layer 5 (window 14). ``jroi_model
       efficiency --hits 120 --events 10000`` then loses one hit to the window on seed 125 (of
       147,026) and one on seed 126 (of 147,389). Dense seeds 1120, 1121, 1123, 1125 and 1126
       lose none.
     - Fixed in the specification. The bin grid section of doc/spec.rst states the windows'
       origin and the loss to the window over ten uniform and ten dense seeds of 10,000
       events: 5 hits of 3.8 million, at most 1 of 147,026 a seed (dense seeds 1124, 1127
       and 1129 lose one each too). The loss is far below the margin of 0.3 points, so the
       registers, the model's defaults and the cases are unchanged.
     - runs/model-window-01.md, ``jroi_model tune`` and ``efficiency`` at 120 hits on seeds
       120 to 129 and 1120 to 1129, model of 7066b5e. ``python3 doc/budgets.py`` passes.
   * - DR-54
     - low
     - The model's usage text gives ``--interleave`` a default of 1 on every layer, while
       its default tuning is 0, 0, 1, 0, 0, 1 (model/main.cpp and ``default_tuning`` in
       model/geometry.cpp). A run that omits the option to repeat the study of groups on
       every layer (runs/model-load-04.md) gets the built grid instead, and its report shows
       INTERLEAVE 0 in layers 0, 1, 3 and 4.
     - Fixed. The usage text in model/main.cpp gives the default of ``default_tuning``,
       0,0,1,0,0,1 then and 0,0,1,0,0,0 since runs/fullload-11.md. No model output changes.
     - ``make -C model test`` (190 passed) and ``tools/gen_cases.sh --check`` at 7066b5e,
       which differs only in seed_eye, a case written before the windows were trimmed. No
       test reads the usage text.
   * - DR-70
     - low
     - The read budget of doc/io_timing.rst launches from ``sram_clk`` in bank 0 and captures
       in the IDDRX1F of the data pins in bank 1, but it leaves out the 0.20 ns between the
       two banks that the address and write data table charges (assumed). With that term the
       read margins are 12.50 - 0.10 - 0.20 - 4.50 - 0.50 - 5.00 - 0.50 - 0.50 = 1.20 ns
       (setup) and -2.50 - 0.10 - 0.20 + 2.50 + 0.50 + 1.50 + 0.50 - 1.50 = 0.70 ns (hold),
       not 1.40 and 0.90, and the read closes for tKHQV up to 6.2 ns and tKHQX of at least
       0.8 ns, not 6.4 and 0.6.
     - Fixed in doc/io_timing.rst. The bank skew is an assumed figure of its own (0.2 ns),
       and the read table carries it, with margins of 1.20 and 0.70 ns and part limits of
       tKHQV up to 6.2 ns and tKHQX of at least 0.8 ns. No RTL change follows.
     - ``python3 tools/io_budget.py``, which checks the bank term of the address, read and
       turnaround tables against the assumed figure. It fails with the read's term at
       -0.10 ns, without the term, and on the earlier margins of 1.40 and 0.90 ns. The spy
       capture and capture_slow cases add no skew between the banks.
   * - DR-71
     - low
     - ``toggle_fall`` takes the lane toggle on a falling tx_fast edge, whose place against
       the lane edge moves with the tx_fast duty cycle (0.10 ns assumed in the read budget).
       The skew table of doc/clocks.rst leaves that out. The toggle then tolerates
       2.5 - 0.10 - 1.2 - 0 = 1.20 ns with tx_fast early and 2.5 - 0.10 - 0.27 = 2.13 ns
       with it late, so the statement that every transfer between lane and tx_fast tolerates
       at least 1.30 ns, above a quarter of the fast period, does not hold, and the assumed
       0.30 ns of PLL and tree skew leaves 0.90 ns, not 1.00.
     - Fixed in doc/clocks.rst. The toggle row, which serves the lanes and the SRAM
       controller, carries the duty-cycle term on both sides (1.20 and 2.13 ns), and 0.90 ns
       is left after the assumed 0.30 ns. The tolerance is a known limit 0.05 ns below a
       quarter of the fast period. It stays positive, so neither the 1.2 ns bound nor the
       RTL changes.
     - Arithmetic only, checked by no script. No testbench skews clk_fast against
       clk_lane.
   * - DR-72
     - low
     - Both turnaround tables of doc/io_timing.rst take the FPGA's drive at the FPGA pins and
       the SRAM's at the SRAM pins. After a write, the FPGA's last level reaches the SRAM one
       trace (0.50 ns) after its slowest disable, and the release registers in bank 1 lead or
       trail ``sram_clk`` in bank 0 by 0.20 ns, so write then read has
       5.00 - 0.50 - 0.20 = 4.30 ns. After a read, the SRAM's release reaches the FPGA pins
       one trace later, so read then write has 7.50 - 0.50 - 0.20 = 6.80 ns, not 7.50.
     - Fixed in doc/io_timing.rst. Both tables carry the trace and the bank term, with
       margins of 4.30 ns (write then read) and 6.80 ns (read then write). The idle cycle
       still leaves more than 4 ns, so the controller keeps it.
     - tb/unit/io sram_turn_fast and sram_turn_slow, passing. The shortest idle time on
       ``sram_dq`` at the SRAM is 3.50 ns (fast pads) and 5.50 ns (slow pads) from write to
       read, where the model turns on 0.5 ns after its clock instead of tKHQX1, and
       12.00 ns and 10.00 ns from read to write. With a disable of 9.0 ns the contention
       check fails. ``python3 tools/io_budget.py`` checks both terms of both tables against
       the assumed figures, and fails without the trace row of write then read.
   * - DR-73
     - low
     - No simulation changed the direction of ``sram_dq`` at one idle cycle. The spy writes
       only while armed and reads only while frozen. With the FPGA's enable (3.0 ns) and
       disable (5.0 ns) added at the SRAM pins, error_freeze had its shortest gaps at
       2,483.5 ns (write to read) and 1,062 ns (read to write). The contention check of
       ``tb/tb_sram.sv`` also took the release register with no pad delay, so the readies
       of ``sram_ctrl``, which refuse a change of direction for one cycle, and both
       turnaround tables had no covering case.
     - Fixed in the tests. tb/unit/io/tb_sram_turn.sv drives ``sram_ctrl`` alone with 40
       writes and reads that alternate at one idle cycle, with the FPGA's drive delayed at
       the SRAM pins, and checks every read word, the contention check and that both kinds
       of turnaround occurred.
     - tb/unit/io sram_turn_fast and sram_turn_slow, 40 writes and 40 reads each. The read
       check fails with ``fast_read`` loaded off the middle edge, and the turnaround check
       fails with no accesses.
   * - DR-74
     - low
     - Each output lane pair sends its second bit from a falling tx_fast edge, and the receiver
       takes it on the falling edge of the forwarded clock, which comes from a falling
       tx_fast90 edge of another global tree. The duty-cycle errors of the two outputs do
       not cancel there, and the output lane budget of doc/io_timing.rst carries only the
       phase error of the rising edges. With the 0.10 ns duty-cycle error that the read
       budget assumes for tx_fast, the margin at that edge is
       1.25 - 0.30 - 0.10 - 0.10 - 0.20 - 0.05 - 0.10 - 0.30 = 0.10 ns, not 0.20.
     - Fixed in doc/io_timing.rst. The output lane table carries the duty-cycle error of
       tx_fast90 against tx_fast at the falling edges (0.10 ns), so the margin is 0.10 ns and
       the budget of the routed skew row 0.10 ns. No RTL change follows.
     - ``python3 tools/io_budget.py``, which checks the term against the read budget's
       duty-cycle term and the routed row against the margin. With the term at -0.05 ns it
       fails on both. No testbench gives a clock a duty-cycle error.
   * - DR-75
     - medium
     - nextpnr does not time the lane toggle into ``toggle_fall``, so the placer has no
       reason to keep them together. In run 24 lane 0's toggle sample sat at X22/Y66, 30
       tiles from its lane: the row routed up to 3.19 ns against its bound of 1.5 ns, the
       half-period path to ``toggle_rise`` missed clk_fast on three seeds of four, and even
       within that bound the toggle tolerated only 2.5 - 0.10 - 1.5 - 0 = 0.90 ns of skew,
       below a quarter of the fast period.
     - Fixed in ``flow/regions.py``: each lane's gearbox is bound to fixed sites beside its
       pins (doc/floorplan.rst, Fixed sites), and the row's bound in doc/clocks.rst falls to
       1.14 ns, so the toggle tolerates 1.26 ns. The SRAM controller's toggle and its
       tx_fast samples are bound beside ``sram_clk`` in the same way (7 cells). No RTL change
       follows.
     - ``tools/check_crossings.py`` on every seed of runs 27 and 28: the lanes' row routes
       1.092 ns and the SRAM controller's 0.885 to 1.092 ns (runs/release-1.0.md), and on its
       fixed sites the SRAM controller's routes 1.052 ns on both seeds of run 29
       (runs/pnr-29-sram-toggle-sites.md). With the lanes' bound at 1.05 ns it fails run 28
       seed 2.
   * - DR-76
     - high
     - Layer 1's counter block has no block RAM site in its layer's box. The right half of
       row 22 has 25 sites, and layer 1 (21), the spy capture FIFO (2) and the lane 2 queue
       (2) take them all. Boxed with its store, legalisation cannot place it, and left free
       it lands far away on a new core path.
     - The counters are a module of their own (``bin_counters``), and its ``FAR`` parameter
       adds a register on the count inputs, the host request and the answer. The core sets
       it for layer 1. The floorplan counts the free sites of each half-row. Bound to listed
       sites, the counter blocks went with a stalled logic legalisation on four seeds of six
       (run 30), so they are placed freely (doc/floorplan.rst, Block RAM sites).
     - ``tools/ooc_store.sh`` (store with counters, seeds 1 and 2, runs/ooc-store-counters.md).
       The placement is covered by the closing ``make full``, run 31.
   * - DR-77
     - medium
     - The layer FIFO's fall-through, counted in the release 1.2 budget, was withdrawn once
       because the layer store alone then reached 106.1 MHz or failed its logic-depth check
       (runs/fullload-10.md). The head compare behind the block RAM output was the worst
       path, and release 1.1 adds the counter pipeline to the same unit.
     - The 2 cycles count only once the store with counters and the fall-through passes
       ``tools/ooc_store.sh`` on both seeds and the 6-level depth check. ``store_fifo`` forms
       the new-event flag at the push and stores it beside the word, so no compare follows
       the RAM output (spec, Trailer-to-header cuts, Layer store).
     - ``tools/ooc_store.sh`` on 94158e3, 133.07 and 132.77 MHz on seeds 1 and 2 against
       107 MHz, depth check passed (runs/ooc-r12-store.md). ``tb/unit/fifo/run.sh`` on
       5a6bc6f, 6 of 6 (store_ft1_bram 8 of 8). own_slot_47 on 5a6bc6f, layer FIFO 1.0
       cycle against 3.0.
   * - DR-78
     - medium
     - A host read that takes an idle cycle of the counter RAM can meet an increment still in
       flight. The bin is read and written in one cycle and returns undefined data, or a
       sweep zero is overwritten by an increment that read the old count. If the idle cycle
       comes after READ_WAIT, the host gets the previous read's value with ``ack``, and two
       words read 0.5 us apart are torn across an increment or the sweep.
     - Counts, word 0 reads and sweep zeroes share one read-modify-write pipeline that
       forwards from every write in flight, word 0 latches the entry for word 1, a read
       waits for at most 15 counts, and the core answers a counter read only when its data
       is back (doc/spec.rst, Bin occupancy counters). A simulation assertion checks every
       read that meets a write of its bin for a forwarding match.
     - Planned: tb/unit/counters, a host read and a clear of a bin during back-to-back counts
       to it at every pipeline offset, and the top-level case occupancy_dense, counters read
       back after traffic and compared with the model bin by bin.
   * - DR-79
     - medium
     - A mask change that spans two registers takes effect at two event numbers about 0.5 us
       apart, so about every second change opens one event with a mask that the host never
       wrote. A mask written while ``run`` is clear, or before a resynchronization that moves
       the numbering back, leaves masked hits filed for up to 1,794 events.
     - Shadow registers MASK0 to MASK7 and one MASK_COMMIT write that applies the whole mask
       from one switch event S on, on every link, with MASK_EVENT returning S. A commit holds
       the links for five cycles, so that S counts every header taken before the hold and
       every hit of S or later reads the new mask (spec, Module hit mask). A commit applies at
       once while no event is open, and a full scrub applies a pending mask.
     - Top-level cases mask_commit, mask_start and mask_reset (planned). ``tools/ooc_front.sh``
       on the converter pair and ``module_mask``, seeds 1 to 4, 142.37 MHz and 162.21 MHz at
       worst against 107 MHz (spec, Module hit mask, Resources).
   * - DR-80
     - high
     - The cuts first named for release 1.2 give about 7 of the 16.7 cycles on the case
       they target. A 47-hit link ends its event with layer 5 hits, so the marker has a
       write right ahead of it and a filed pulse taken from the last write leads it by 3
       cycles, not 12. The trailer-to-header time would be 51.9 cycles against the 42.2
       that a region of 30 records needs on an idle lane, which loses about 7 of them.
     - The goal is stated on the directed case own_slot_47, and every cut is budgeted by
       unit on that path before its RTL (spec, Trailer-to-header cuts). The filed pulse
       leaves at cascade stage 6, and the other cycles come from the receiver and link
       FIFO, the converter, the router, the query side and the lane transmitter. The least
       delay from filed to the first port B read is stated, but see DR-81.
     - ``python3 tools/run_tb.py own_slot_47`` with the trailer probe on 5a6bc6f, 40.6
       cycles (507.7 ns) against 59.0 on release 1.1, 164 of 168 records sent.
       ``tb/tb_read_order.sv`` in every top-level run, ``make tb`` 58 of 58 on c25dd1d with
       no read of a column that the cascade still writes (least 6 cycles from the last
       write token). protocol/store.m as written and with the read 5 cycles after filed,
       1,697,246 states each in 64 s and no error, and tb/unit/store tb_store_order.
   * - DR-81
     - low
     - The specification states two least delays from filed to the first port B read, and
       neither is the design's. With ``filed`` of a layer high in cycle t, the first read of
       its column comes in cycle t+7 at the earliest in smoke, dense, full_load_short and
       own_slot_47. The layer store part derives t+8 through the router's boundary register,
       which the event table cut removed, and gives 8 cycles as the rule that later cuts
       must keep. The router part gives 5 on own_slot_47, and the protocol notes call 8 the
       design's delay. No read meets a write, because the last write of the event is in
       t-1 and the store model also passes with a delay of 0, but a later cut would be
       judged against a figure that the design does not have.
     - Fixed in the specification. The table of the layer store part runs from filed to
       ``col_layer_ready`` in one cycle and gives t+7, the rule that later cuts keep is 7
       cycles, and the router part refers to it. ``tb/tb_read_order.sv`` fails a top-level
       run whose read comes earlier.
     - ``tb/unit/order/run.sh`` (step ``unit_order``), which binds a monitor into each layer
       store of the top-level testbench. On 5a6bc6f it failed on own_slot_47 and smoke at
       7 cycles against the 8 then stated, and it passes at 7. ``tb/tb_read_order.sv`` in
       every top-level run reports 7 on own_slot_47, seeds_own_slot, full_load_short,
       dense and smoke, and fails with its bound set at 8.
   * - DR-82
     - high
     - The first place and route of release 1.2 (run 34) misses the core clock on both routed
       seeds, 71.2 and 77.3 MHz. Every core path within a nanosecond of the period runs from
       a link's ``link_mode`` through the arbiters of all six layers into an input buffer's
       head load, about nine LUT levels with up to 3.9 ns on the first route, because one
       mode bit fed 17 to 32 LUT inputs across the four links' grant logic.
     - The arbiters and the release's trailer test now read request copies kept in each
       input buffer, which load with the head and are gated by the link's next mode, so
       ``link_mode`` feeds only its own link (runs/ooc-r12-router-2.md). The cycles are
       unchanged. The router alone gives 127.5 and 122.4 MHz on seeds 1 and 2, against 120.1
       and 118.4. In the closing run 35 no core path from ``link_mode`` is within a
       nanosecond of the period on any seed, and the committed seed 2 meets the core at
       84.6 MHz. The worst core path is now the event table's ``filed_match`` (README known
       issue 16).
     - A simulation check in ``rtl/hit_router.sv`` compares the copies with the mode and
       head flags in every run and stopped the router unit testbench on a planted fault.
       ``tools/router_equiv.sh`` compares the router with f3e5124 on the same inputs in every
       cycle (runs/router-equiv-1.md, DR-83). On 5b89183 four seeds of 10,000,000 cycles gave
       no difference on any of the 624 output bits and reached every required corner, and
       eight planted faults in the cut were caught. On 9c31d1b ABC's dprove proved the two
       routers equal from an all-zero start with every input free. Run 35 (``make full``
       from a clean clone of 15588ee, runs/release-1.2.md).
   * - DR-83
     - medium
     - The tests that showed the arbitration cut to keep every cycle miss four of its
       changes. With the trailer copy gated by the next mode alone, with ``link_live`` held
       through a core reset, with ``spare_valid`` left set by a one-cycle reset, or with a
       link dropped after 23 quiet cycles instead of 24, ``tb/unit/front/run.sh`` still
       passes 59 of 59 with the router's own check of the copies on. The trailer fault shows
       only when a word reaches the input buffer in the cycle in which the quiet count of a
       link in LINK_PASS runs out. The head then holds a trailer of a link that has just
       dropped, which f3e5124 loses with the link and the faulty copy counts as routed.
     - No RTL change, because no difference from f3e5124 was found. ``tools/router_equiv.sh``
       runs the router of f3e5124 beside the present one on the same inputs and compares
       every output bit in every cycle, with directed moves for the late word, the time-out
       and the reset cases, and it catches all eight planted faults. Its ABC run proves the
       two routers equal from an all-zero start with every input free. It is not in
       ``make test``.
     - ``tools/router_equiv.sh --seeds 4 --cycles 10000000 --faults`` on 5b89183: 40,000,000
       cycles with no mismatch, every required corner reached, 8 of 8 faults caught.
       ``--cycles 0 --prove`` on 9c31d1b: equivalent in 713 s, and not equivalent with
       ``spare_without_reset`` (runs/router-equiv-1.md).
   * - DR-84
     - low
     - ``router_input`` states that the head control is zero while the buffer is empty, so
       that no flag needs ``head_valid``. In the first cycle after a core reset that is not
       so when ``in_valid`` was high in the last reset cycle. ``store`` does not look at
       ``rst``, so ``head_control`` loads that word's flags while ``head_valid`` is cleared,
       and ``is_header``, ``is_end`` and ``hit_at_head`` can be set with no word at the head.
       Nothing acts on them, because ``link_live`` is low in that cycle, the sequencer is in
       SEQ_SCRUB and ``marker_lag`` is 0. In the full design the converters are reset from
       the same core reset fan-out and hold ``out_valid`` low, so the case needs a reset of
       the router alone. f3e5124 behaves the same.
     - None, because no output changes. A later change that reads a head flag in the first
       cycle after a reset must gate it with ``head_valid``.
     - ``tools/router_equiv.sh`` counts the case (``flags_on_empty_head``) with no mismatch,
       and the ABC proof covers it.
   * - DR-85
     - high
     - A skipped region still holds its lane until its engine writes the end entry. Region A
       on lane 0 has 150 records, sent one every two core cycles while both banks send, so
       its end entry comes 3.75 us after its header. The skip at its deadline finds no end
       entry in the half, so later records are dropped as they are written, but the lane
       sends idle symbols inside A until the end entry arrives. Every region behind A that
       was due in that time leaves with no record. It takes a region of about 54 records or
       more on one lane (107 with one bank sending), near twice the 30 hits a lane an event
       of the requirements.
     - Repaired. The lane closes a late region itself with an end entry of its own as soon
       as its half offers a record of the region, and goes on to the next region in the same
       cycle. The half drops the rest up to the engine's end entry in the background, and
       the engine's record count follows in a count entry (Truncation in the
       specification).
     - ``lane_overload`` passes on fc43bd9 with 182 of 194 regions truncated and no idle
       wait above 20 ns. ``tb/unit/query/tb_multicast_close.sv`` checks on 200
       random seeds of 3,000 regions that every closed region is within 15 lane cycles of
       its deadline or was cut by a lane reset, lost at least one record, and gets exactly
       one count equal to its engine's.
   * - DR-86
     - medium
     - The record limit of a half assumes that the lane takes the entries ahead one a cycle,
       but a close removes a whole region at once. With the lanes held in reset for 6 us,
       three regions of 55 records wait in one half, and a region of 5 records written at
       the end of the hold finds more than 152 entries ahead and loses every record. After
       the hold the three are closed within a few tens of core cycles, and the small region
       leaves about 0.6 us before its deadline with no record. Still holds with the close at
       the lane.
     - None. It needs a lane held in reset for microseconds, and the specification counts a
       region near a lane reset as one that may be cut (Resets). The Truncation section
       says so.
     - Planned: a lane hold of 6 us in mid-traffic with large regions in one half.
   * - DR-87
     - medium
     - The 16-bit lane time wraps after 655 us. A lane held in reset for 400 us leaves
       regions in the buffers 40,000 ticks past their deadlines, which read as ahead in a
       signed compare, so the multicast never finds them late and the lane transmitter sends
       their records 400 us late. Release 1.2 behaves the same, because its engines held the
       regions through the hold. Still holds, since both the lane's late test and the lane
       transmitter's test are signed differences of 16 bits.
     - None in this release. A region ordered before the last lane reset could be marked
       and closed at its header. Listed in the README.
     - Planned: lane holds of 400 us and 1 ms, where the testbench's check that no record
       leaves after 2 us fails.
   * - DR-88
     - low
     - A region cut by a lane reset whose half offered no record when the lane looked at it
       is taken as usual, and its engine's end entry reaches the lane transmitter outside a
       region and is ignored, so the records that its half dropped are not added to
       ``DROPPED``. A cut region that the lane closes adds all its records after the reset,
       because its closed end entry arrives outside a region and adds no credit. Still holds
       in that form.
     - None. The lane counters restart with the lane reset, and the region is one that the
       reset cut.
     - None.
   * - DR-89
     - low
     - The specification said that at most 12 records of a late region reach the lane
       transmitter. With the lane backed up the queue holds 12, the multicast's output
       register one more and the entry stage another, so 14. Rechecked on the close. The
       queue's registered ready lets in a 12th word at most, counting its head and spare
       registers, because its read pointer moves only when a word is taken.
     - The Truncation section says 14.
     - Review arithmetic. A unit count is planned.
   * - DR-90
     - high
     - The unit testbenches of the query side and the lane transmitter still write and
       expect the entry formats of the skip, so their steps fail on the RTL of the close.
       ``tb/unit/query/run.sh skip_engine skip_buffer random`` gives 0 passed and 3 failed,
       each beyond its listed miss: the high header entry now carries the flags where the
       testbench expects bits 110 (``header 5ff6a49527a7e289a880, expected
       dff6a49527a7e289a880``), end entries carry a record count (``end entry 000000000006
       has stray bits``) and count entries are refused (``LQ_COUNT inside a region``).
       ``tb_lane_tx`` writes its end entries with the old drop counters, so a whole region
       ends truncated (``loose deadline: truncated flag 1``) and one of 10 records adds 246 to
       ``DROPPED`` (5 errors), and ``tb_lane_tx_lanes``
       with its split variant writes a count of 0 behind every region and fails with 355
       errors each (``trailer f001, expected e001``). tests/known_misses.txt still lists
       the skip reasons of the two query cases, and ``lane_overload``, which now passes
       (``PASS lane_overload (16 s) ok, listed as a known miss``).
     - Repaired. The query testbench takes the flags from the high entry and the counts
       from the end entry, matches count entries to closed regions and models the credit,
       the lane transmitter testbenches write the record count and closed regions, and the
       known misses of the skip and of lane_overload are gone. The one record that a region
       late at its header still sent is gone too, because the lane now takes nothing in the
       cycle after a high header entry.
     - The runs above on fc43bd9. ``tb/unit/io/tb_lane_tx_count.sv`` (case ``counts``)
       checks the count, the credit and two counts arriving out of order, and it failed when
       the credit was left out.
   * - DR-91
     - low
     - The Truncation section derives the 15-cycle margin from a lane time at least three
       lane cycles old, three lane cycles from the take to the lane transmitter's test and
       six cycles that the test wants. Those figures add up to 12, so with a deadline D a
       close at a seen time of D-15 could drop a record that reaches the test at D-9 and
       passes. The margin is right for other reasons. From the core edge that samples the
       lane time to the write of the lane's output register there are four core cycles
       (50 ns, at least five lane ticks), the write reaches the lane transmitter's take at
       least six ticks later (one core edge, two synchronizer stages, the RAM, the head
       register and the entry stage), and the take passes a short record only while the lane
       time is at most D-5. A record that the lane closes at a seen time of D-15 would have
       been taken at D-4 at the earliest and failed, while one at D-16 could pass. So 15 is
       the largest safe margin and has no spare cycle. A register taken out of either path
       lets the close drop records that could still leave, which the testbench's truncation
       rule refuses.
     - The Truncation section gives the derivation 5 + 6 + 5 - 1 and names the registers
       that it counts, and so does the comment of the late test in the multicast.
     - Review arithmetic. ``tb_multicast_close`` checks only the multicast side (no close
       more than 15 lane cycles before the deadline in true lane time).
   * - DR-92
     - low
     - A lane reset clears the lane transmitter's credit while a closed region's count is
       still to come. Region A has 40 records, the lane has taken 20 when it closes A, and
       the closed end entry adds 20 to the credit. The lanes are then reset for 100 ns, and
       A's count of 40 arrives after the reset, so ``DROPPED`` reads 40 with ``REGIONS``,
       ``RECORDS`` and ``TRUNCATED`` at 0. A closed end entry that reaches the lane
       transmitter outside a region adds no credit, so a region cut by the reset and closed
       by the lane has all its records counted as dropped after the reset as well. The
       random multicast testbench holds a count in a half across a lane reset thousands of
       times a run.
     - Repaired. The lane transmitter keeps its credit through a lane reset, because the
       multicast keeps its counts, and clears it on a core reset, which loses them. A count
       that arrives after a lane reset adds only the records that never reached the queue,
       and the register map says that they are counted after the reset. A region cut by the
       reset whose closed end entry arrives outside a region still adds no credit.
     - ``tb/unit/io/tb_lane_tx_count.sv``, case ``reset_count``, now expects ``DROPPED`` 20
       after the reset and passes. It failed with 40 on fc43bd9. ``unit_io``
       ``lane_tx_reset_counts`` covers both resets.
   * - DR-93
     - low
     - The incomplete flag is now taken at the seed's load, and ``col_lost`` is final then
       only if every expected link is in some layer's ``LINK_MASK``. With ``LINK_MASK`` 7h
       in all six layers (link 3 feeds no module) and link 3 up and slow for event E, every
       layer is released once links 0 to 2 have finished, and a seed for E loads with the
       flag clear. The 160-cycle time-out then loses link 3 for E, so ``EVENTS_INCOMPLETE``
       counts E while the region trailers lack the flag, and if the loss comes before the
       last read returns, the engine's simulation check reports an error (``changed after
       the load``). The Incomplete events section still says
       that the flag is taken when the last read returns. Release 1.2 had the same gap after
       the last read.
     - Narrowed. The engine takes the flag again when its last read returns, for the end
       entry, as release 1.2 did, and only the high header entry that a closed region's
       trailer uses carries the value of the load. The Incomplete events section says both,
       and that the value at the last read is final only for links that some layer expects.
     - None. No case clears a link from every layer's mask.
   * - DR-94
     - low
     - The register map says that ``DROPPED`` is counted when the region's trailer is sent.
       For a closed region its drops are added when the count entry reaches the lane
       transmitter, after its trailer and possibly after those of later regions, and they
       are shared with other closed regions through the credit. In ``tb_lane_tx_count`` a
       closed region with 4 of 10 records sent leaves ``TRUNCATED`` at 2 and ``DROPPED`` at
       3 until its count arrives, and then 9. The comments of ``LQ_COUNT`` and of the drop
       counts in ``rtl/multicast.sv`` call the count the records that never reached the
       lane, but it is the engine's whole count for the region.
     - The register map says that ``DROPPED`` of a closed region is counted when the count
       arrives and is exact once the lane has been idle for a few core cycles. The comments
       of ``LQ_COUNT`` and of the count entries in the multicast give the engine's count.
     - ``tb_lane_tx_count``, case ``counts``.
   * - DR-95
     - low
     - The Truncation section holds that the lane order keeps a half below 14 end entries
       (60 regions a lane over four halves), but 60 over four is 15. While a lane is held in
       reset, regions collect in its halves, and engine 0 takes every seed that finds it
       free, so its two halves can reach 14 with about 28 regions waiting on the lane, well
       before the order limit of 60. Engine 0 then holds a header, its reads stop and its
       seed counts in ``column_reading``, which keeps the next event out as the order limit
       would. In traffic with the lanes running a half holds a few regions, because the lane
       closes each at its deadline.
     - The table now holds 32 addresses and the room falls at 30. When an engine's regions
       alternate between two lanes, every region of a lane goes to one half, which then
       holds the engine at 30 of the lane's regions, below the order limit; the Truncation
       section says so and the multicast unit case hold_ends reaches it. The seed_drops case, which
       read ``DROPS`` 19 against 17 with the table of 16, passes.
     - Review arithmetic. With lanes stalled for up to 7.5 us, ``tb_multicast_close`` brings
       a half to 14 end entries on 27 of 200 seeds, and the table never passes 16.
   * - DR-96
     - high
     - One lane covers the grid and gets about 141 records an event, with every link at 47
       hits and four seeds an event at one event a slot. The engines push an entry in about
       95 % of their cycles, most of them records of regions that the lane has closed or that
       are past the record limit, so later seeds wait for an engine beyond the two engine
       periods of the allowance, their regions reach the lane late with a few records each,
       and the lane carries records in 16 to 38 % of its symbols and idles before truncated
       regions (lane_overload_slot_full to _full_3 on release 1.3).
     - An engine drops the records of a region at its merge once the lane time is within 15
       cycles of the region's deadline or every lane of its mask drops the region that it is
       writing (doc/spec.rst, Truncation). The buffer halves report that state with the
       bank parity of the region's high header entry, so that the report never stops the
       next region of the bank. The end entry counts dropped and sent records alike.
     - lane_overload_slot_full to _full_3 (lane share 49.3 to 50.1 %, no idle wait above
       20 ns); tb/unit/query drop tests.
   * - DR-97
     - medium
     - A board reset, or a core reset from RESET bit 0, falls while a seed record is checked.
       The seed receiver sets its event register on the last seed clock edge before the core
       reset stops the seed PLL, the event count takes it on the first edge after the relock,
       after the core counter's reset and settle, and SEEDS reads 1.
     - ``cdc_event_count`` takes a source reset and no event while it is asserted. The seed
       receiver passes its seed reset, which is still asserted on the first edge after the
       relock, and the hit link receivers pass their own reset in place of their gate.
     - reset_board_seed, reset_core_seed (fail in 4 and 5 groups of 8 on release 1.3);
       tb/unit/io event_count.
