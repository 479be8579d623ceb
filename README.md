# jumilla-roi

Region-of-interest hit extractor for a level-1 track-trigger readout board. Four LVDS hit
links deliver local hits, which are converted to global coordinates and filed in six layer
bin stores that hold the last four events. Seeds arrive on a fifth link. For each seed two
query engines read the bins that the seed's window overlaps, keep the hits that pass a fine
cut, and send them as one region to every output lane that the window touches. A host
reaches the registers over gigabit Ethernet. The design is SystemVerilog for an
LFE5U-85F, speed grade 7, CABGA554, with an 80 MHz core.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | synthesizable design, top level `jroi_top` |
| `sim/` | simulation models of the ECP5 primitives that the design instantiates |
| `tb/` | top-level testbench, unit testbenches in `tb/unit/` |
| `model/` | bit-exact C++ model and event generator |
| `tests/cases/` | test cases written by the model, bad pin tables; `tests/mutants.tsv` planted faults |
| `protocol/` | Murphi models of the event protocol and the store pipeline |
| `constraints/` | LPF, generated from the pin table in `doc/pinout.rst` |
| `flow/` | synthesis and place-and-route scripts, file list, lint waivers |
| `doc/` | specification, interface, pin and bank plan, clock and reset plan, review table |
| `runs/` | records of the runs that decided something |

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | the specification: data path, bin store, ordering rules, deadline, resets, budgets |
| `doc/interface.rst` | ports, serial framing, lane records, register bus and map, case files |
| `doc/pinout.rst` | pin and bank plan, the one pin table |
| `doc/clocks.rst` | clock and reset plan, every crossing with its bound |
| `doc/io_timing.rst` | timing budget of every external interface |
| `doc/floorplan.rst` | where each unit sits and why |
| `doc/host_protocol.rst` | Ethernet host port and the register protocol over UDP |
| `doc/protocol.rst` | the Murphi models and what they decided |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `doc/testplan.rst` | top-level cases and the checks of the testbench |
| `doc/spy.rst` | the spy: capture, ring format, freeze and readout |
| `doc/handoff.rst` | what the board designers and integrators need: banks, termination, clocks, interface figures, power-up, configuration, build |
| `doc/user_guide.rst` | the host side: bring-up over Ethernet, configuration, counters and flags, spy readout, relock |
| `doc/release_notes.rst` | what each version from 1.0 to 1.5 adds, with the runs that closed or tried it |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It lints the RTL (Verilator `-Wall` and the Yosys slang front end), builds and tests the
model, checks that the committed cases are rebuilt bit for bit, runs the pin check,
recomputes the budgets of the specification and of the external interfaces, runs the unit
testbenches and the top-level testbench in Verilator with line coverage, runs a short
four-state check with traffic in Icarus, synthesizes the whole design and packs it for the
device (checking that the netlist carries the BUILD value that the flow computed from the
RTL sources), builds the gate-level netlist for the testbench, and checks that every planted
fault in `tests/mutants.tsv` is caught. Its last line is `checks: N passed, N failed`.

Outside CI:

| Command | What it does |
|---|---|
| `make full` | full-size synthesis, place and route on seeds 2 (committed), 1, 3 and 4 side by side (about 3 hours a seed, a stalled legalisation stopped after 20 minutes, at most 5 hours), sign-off report |
| `make fullload` | Verilator runs of 1,000 events at 120 and 140 hits per event, seed delay swept |
| `make gate` | the smoke case on the synthesized netlist (about an hour) |
| `make model` | the Murphi protocol models (Debian's `rumur`) |
| `make ooc` | every unit timed alone with nextpnr `--out-of-context` |
| `make cases` | rebuild `tests/cases/` from the model |

`build/` may be a link to a cache folder. Each stage is keyed on the content of its inputs,
so a stage whose inputs are unchanged is not run again.

## Status

The current release is 1.5 (VERSION 00010005h, BUILD 54CE5013h), the RTL of b9cae9f on the
pins and clocks of release 1.4. It is the release 1.4 RTL, with every repair of releases 1.3
and 1.4 kept, plus timing cuts only. It adds no function. The cuts are:

- The multicast registers each engine's accepted push beside the engine, before the lane
  buffers, so an entry reaches its lane buffer one core cycle later. It also registers the
  dispatch's order push beside each lane's order counters.
- The lane transmitter sends its drop count a lane cycle later (`drop_pending`) and settles
  the credit from one subtraction.
- The core's misc and lane register groups take registered one-hot choices, as the link and
  layer groups do.
- The hit router keeps separate compares for `filed_match`, and each layer has its own
  copies of the scrub state and `filing_active`.
- The spy capture's merger-side slice takes its reset from its own flush copy.

Synthesis uses `flow/ecp5_map.ys`. Adders and comparators of up to 10 bits are LUT logic,
and resets and sets of fewer than 16 flip-flops and enables of fewer than 4 are built into
the data logic, because small control sets stalled the placer on releases 1.3 and 1.4
(known issue 1).

Release 1.5 has no place-and-route sign-off, and the target that every clock is met on the
committed seed and on one of three others is not met (known issue 1). Run 50 (`make full`
from a clean clone of b9cae9f) legalised all four seeds, and its seed 1 routed with every
clock met (core 84.1 MHz, lanes 116.8, clk_eth 144.6), no hold violation and 50 of 50
crossing rows; the committed seed 2 and seeds 3 and 4 were still routing when this was
written. Run 49 on the release 1.4 RTL (a7bf6ce) routed seeds 2 and 4 with the core at
85.1 and 81.7 MHz and the lanes missing 100 MHz (90.9 and 90.5 MHz) on the drop count that
release 1.5 cuts (runs/release-1.5.md).

`make test` passed all 22 checks on a clean clone of 98c4c73 (the release 1.5 RTL with its tests and documents) with an empty HOME and CI=true in 24.9 minutes, with the listed misses DR-24, skip_engine, lane_overload_slot, lane_overload_slot_3 and reset_eth.

Release 1.2 (RTL of 15588ee) is the last release with a place-and-route sign-off. Its
closing run 35 (runs/release-1.2.md) gives `SIGN-OFF PASS` only with seeds 5 to 7, which it
ran in the same run folder; on the flow's four seeds only the committed seed 2 met every
clock. The routed figures of the pins, crossings and I/O paths below are those of run 35.
doc/release_notes.rst gives the history of each release with its runs.

Each row of the table states the present design and names the release and the commit or run
record of every figure that is not of release 1.5.

| Part | State | Evidence |
|---|---|---|
| Interface, formats, register map | written; VERSION and BUILD identify the release, EYE reports the seed link's eye, INTERLEAVE sets the bin groups | `doc/interface.rst` |
| Pin and bank plan | frozen at bc84bfc: 165 of 259 I/O, 20 LVDS output pairs on A/B sites | `doc/pinout.rst`, `tools/test_pinplan.sh` 21 of 21, runs/pnr-01-first-full.md |
| Specification and budgets | written, 189 quoted figures recomputed; trailer-to-header time by unit, budgeted cut by cut before each change (doc/spec.rst, Trailer-to-header cuts): 42.2 core cycles (527.7 ns) on own_slot_47 from the testbench's trailer probe, 0.2 ns over the goal of 527.5 ns (known issue 21), and 511.4 ns least in full_load_120 (release 1.5, b9cae9f); delivered records split into the forced and the design's share (Delivered records) | `doc/spec.rst`, `doc/budgets.py`, runs/fullload-14.md |
| External interface timing | every term marked as data sheet, design, assumed or routed; SRAM read closes with a part rated for 100 MHz (tKHQV up to 6.2 ns, margins 1.20 and 0.70 ns) on the falling tx_fast edge; seed link sampled at the centre of the eye found by a DELAYF search (margin 0.44 ns); RGMII receive with the PHY's receive clock delay on, DELAYG on the data (0.63 ns); output lanes 0.10 ns; every routed row filled from run 35 seed 2 (release 1.2) and within its budget, `tools/io_budget.py --require-closed` passes; see known issue 5 | `doc/io_timing.rst`, `tools/io_budget.py`, `tools/io_routed.py`, runs/seed-eye-02.md |
| Bit-exact model | superstrip grid (STRIP_SPLIT 2, 2, 2, 2, 1, 0) with bin groups of two in layer 2 (INTERLEAVE 0, 0, 1, 0, 0, 0); window efficiency over 10,000 events at the lanes' load: 0.99136 dense at 120 hits and 0.99057 at 140, 1.00000 uniform; the 99 % target is met; the lost hits go to bin overflow, 5 of 3.8 million to the trimmed windows over twenty seeds | runs/fullload-11.md, runs/model-load-04.md, runs/model-window-01.md |
| Protocol models | four Murphi runs pass, eight removed rules each give their counterexample; the store-pipeline model passes with the filed pulse raised in cascade stage 6 | `doc/protocol.rst` |
| Link receivers, seed receiver, lane transmitters, crossing FIFOs | built; link FIFO fall-through with a Gray empty test, whose RAM data has a LUT RAM crossing row of 15.0 ns; seed link eye search with a DELAYF, lock in up to 94 us, rx_seed 134.1 MHz alone; lane gearbox loaded half a lane period from its launch; lane queue lets in 12 entries, fetches early and sends headers straight from its head; drop count sent a lane cycle late through `drop_pending`, credit settled from one subtraction (release 1.5); event counts take no event while their source domain is in reset; I/O unit run 22 of 22 on b59a61d (release 1.4), among them the SRAM turnaround cases, 135 back-to-back lane regions with record counts in end entries, closed regions and count entries in any order and around both resets, a four-lane run with the lane time wrap, a full queue and resets in mid-region, in which an orphan high header entry starts no region, and the event count bench, whose source clock stops with an event in its register; release 1.5 adds lane_tx_credit_1 and lane_tx_credit_2, `DROPPED` against an entry-by-entry model; I/O skeleton lane clock 129.8, 120.5, 132.6 and 124.9 MHz alone on seeds 1 to 4 with each lane's own timebase copy, hit link clocks below 133.3 MHz (release 1.2, known issue 16); planted faults: see known issue 19 | runs/seed-eye-02.md, runs/ooc-io-02-gearbox-phase.md, runs/ooc-r12-lane-2.md |
| Converters and hit router | built; bin groups in the converter, whose stage 5 writes into its output FIFO; two hits a layer a cycle into a 16-word buffer; marker loaded at the trailer's pop and straight into an idle router buffer; arbiters read request copies in the input buffers; filed pulse into the event table in one cycle, reaching `filed_match` through separate compares, and each layer's own copies of the scrub state and `filing_active`, checked in simulation against the shared terms (release 1.5); marker time-out that holds until a marker; the front unit script passes 68 of 68, among them 19 for the converter and 19 for the router, whose credit runs fill a layer buffer through its credit, and the front planted-fault run catches 10 of 10 (`tb/unit/front/run.sh faults`, outside `make test`); converter 143.9 and 145.8 MHz and router 127.5 and 122.4 MHz alone on seeds 1 and 2 (release 1.2); `tools/router_equiv.sh` compares the router with that of a7bf6ce (release 1.4) and finds them equal on two simulated seeds with 8 of 8 planted faults caught, and in an unbounded proof (972 s) with its planted fault caught (runs/release-1.5.md) | runs/fullload-10.md, runs/model-load-04.md, runs/ooc-r12-front.md, runs/ooc-r12-router-2.md, runs/router-equiv-1.md, DR-82 to DR-84 |
| Layer bin stores | built, 16 slot blocks per layer in READBEFOREWRITE; filed pulse raised in cascade stage 6 and layer FIFO fall-through; the least delay from a filed pulse to a read of its column is 7 cycles, checked in every top-level run; unit testbench 13 of 13; store with its counters 133.1 and 132.8 MHz alone on seeds 1 and 2 (release 1.2) | runs/ooc-store.md, runs/ooc-r12-store.md, DR-77, DR-80, DR-81 |
| Module hit mask | built (release 1.1): shadow MASK0 to MASK7, one commit from a switch event S on every link, MASKED per link; converter pair 142.4 MHz and `module_mask` 162.2 MHz alone at worst over four seeds; mask unit testbench 30 of 30 with 14 planted faults caught, and 7 more in the front planted-fault run; top-level cases mask_start, mask_commit and mask_reset pass | doc/spec.rst (Module hit mask), DR-79 |
| Bin occupancy counters | built (release 1.1): one 512 x 36 block RAM a layer, read-modify-write with forwarding, 19 hit and 17 overflow bits; timed alone with the store (row above); counter unit testbench 324 of 324 with 18 planted faults caught; top-level cases occupancy_dense, occupancy_clear and occupancy_reset_read pass | runs/ooc-store-counters.md, doc/spec.rst (Bin occupancy counters), DR-76, DR-78 |
| Window generator, seed pool, query engines, multicast | built; window widened to whole bin groups; an engine drops the records of a late region at its merge and counts them in its end entry (release 1.4); records never wait for a buffer, a late region is closed by its lane and dropped in its half in the background, end entries carry the engine's record count and closed regions send a count entry (release 1.3); each engine's accepted push and each lane's order push registered (release 1.5); query unit run 26 of 26 on b59a61d (release 1.4), among them the close cases late_big and lane_cut, the multicast-only random close runs close_1 to close_3 and the drop cases drop_late, drop_closed and drop_parity, with skip_engine a listed miss; release 1.5 adds the multicast runs with lanes held not ready (hold_ends, hold_fill and hold_random on two seeds); query side 104.1 and 104.6 MHz alone on seeds 1 and 2 (release 1.4) | runs/ooc-r14-query.md, runs/model-load-04.md |
| Ethernet host port and register bus | built; each unit decodes its own registered copy of the bus, and the core's misc and lane groups take registered one-hot choices like the link and layer groups (release 1.5); host port unit 11 of 11, bridge unit 16 of 16 with a stopped target clock, to which release 1.5 adds core register reads through the core bridge (regs_misc_back_to_back, regs_misc_spaced); PHY skew cases at -0.8 and +0.8 ns pass at the top level | `doc/host_protocol.rst`, `doc/testplan.rst` |
| Spy and SRAM controller | built; a record that starts up to a cycle after a freeze is captured whole or counted, the ring stops at the freeze marker; SRAM pins on tx_fast; a record cut by a core reset ends with a truncated last part; the merger-side capture slice takes its reset from its own flush copy (release 1.5); unit testbench 45 of 45 | runs/spy-freeze-02.md, doc/spy.rst |
| Top-level testbench | release 1.5, the tb step of `make test` on a clean clone of 98c4c73: 74 runs in Verilator, 71 pass and lane_overload_slot, lane_overload_slot_3 (known issue 20) and reset_eth (known issue 15) are listed misses, line coverage 98.5 % (4,227 of 4,290 lines); the tables go in by a backdoor except in smoke and host_phy (doc/testplan.rst); the six short core and lane resets (3 to 5 cycles) with an access in the first cycle after each pass; the four-state Icarus run with traffic is a step of `make test` | `doc/testplan.rst`, runs/release-1.5.md |
| Gate level | the smoke case passes on the synthesized netlist of release 1.5 (`make gate` on the clone of run 50, b9cae9f, synthesis key 8b3c7c724c004232, 3,093 s after a 507 s build); CI builds the netlist and checks that it fits the testbench | runs/release-1.5.md |
| Full load | both runs pass on release 1.5 (the clone of run 50, b9cae9f): delivered 90.53 and 89.84 % at 120 and 140 hits, 1,247 of 6,583 and 1,350 of 6,541 regions truncated, no record later than 2 us (worst 1,958.7 ns), worst idle wait of a truncated region after the engine allowance 20.0 ns, at the limit (known issue 21); release 1.2 (451a0d1), the last run with the full set of figures: 130.4 and 142.2 M hits/s at the pins, 72.93 and 69.82 % delivered for own-slot seeds, engine allowance needed 270 and 280 ns of 670, worst latency 1,958.7 ns, every occupancy counter read answered within 26 core cycles under the E+4 hold; see known issue 3 | runs/release-1.5.md, runs/fullload-14.md |
| Full-size place and route | release 1.5: no sign-off (known issue 1); run 50 from a clean clone of b9cae9f legalised seeds 2, 1, 3 and 4 (placer estimates: core 60.6 to 62.0 MHz, lanes 81.7 to 86.2, clk_eth 135.4 to 159.7); seed 1 routed in 15,208 s and meets every clock (core 84.1 MHz, lanes 116.8, clk_eth 144.6, clk_fast 333.2), no hold violation, 50 of 50 crossing rows (SRAM pin registers 2.785 ns against 3.00); seeds 2, 3 and 4 were still routing when this was written; run 49 from a clean clone of a7bf6ce (release 1.4 RTL, 73,205 logic cells, 87 %): `SIGN-OFF FAIL`, seed 2 core 85.1 MHz, lanes 90.9 FAIL, clk_eth 140.1, seed 4 core 81.7, lanes 90.5 FAIL, clk_eth 149.7, no hold violation on either, seeds 1 and 3 stopped at the 5-hour limit while routing, 50 of 50 crossing rows on seed 2 with the link reset row of doc/clocks.rst that takes the name this synthesis gives the synchronizer's last stage (runs/release-1.5.md); last sign-off release 1.2, run 35 from a clean clone of 15588ee: `SIGN-OFF PASS` on seeds 2, 1, 3, 4, 5, 6 and 7, the committed seed 2 (core 84.6 MHz, lanes 111.2, clk_fast 270.7) and seeds 5, 6 and 7 meet every clock, seed 3 misses the core (77.6 MHz) and the lanes (99.3), seed 4 the lanes (97.5), seed 1 stalled in legalisation; no hold violation, 49 of 49 crossing rows and every routed I/O row within budget on every routed seed; releases 1.3 and 1.4 have no sign-off (known issue 1) | runs/release-1.5.md, runs/release-1.2.md, runs/release-1.3.md, runs/release-1.4.md, runs/pnr-45-48-release-1.4.md |
| Floorplan | layer boxes whose logic cells keep to the larger rectangle clear of the link boxes (every seed of run 48 legalised on the release 1.4 netlist with the mapping of `flow/ecp5_map.ys`), 20-column link boxes, boxes for the bridges' master sides, the spy capture FIFO's block RAM and the seed domain, fixed sites for each lane's gearbox and queue block RAM and for the SRAM controller's phase toggle, derived from the pins' I/O cells; the occupancy counter block RAMs are placed freely (known issue 1) | `doc/floorplan.rst`, runs/pnr-29-sram-toggle-sites.md, runs/pnr-45-48-release-1.4.md |
| Hand-off and host guide | written | `doc/handoff.rst`, `doc/user_guide.rst`, `doc/release_notes.rst` |
| Planted faults | M2 to M10 caught (M8 in the counters, M9 in the mask), M1 listed as equivalent; the fall-through FIFO tests catch their 37 planted faults | `tests/mutants.tsv`, `tb/unit/fifo/mutants.sh` |

## Known issues

1. **Place-and-route sign-off.** Release 1.5 has no place-and-route sign-off, and the
   target that every clock, hold too, is met on the committed seed 2 and on one of seeds 1,
   3 and 4 is not met. Run 50 (`make full` from a clean clone of b9cae9f) legalised all four
   seeds, with placer estimates of 60.6 to 62.0 MHz for the core, 81.7 to 86.2 MHz for the
   lanes and 135.4 to 159.7 MHz for clk_eth. Its seed 1 routed after 15,208 s of router1
   and meets every clock (core 84.1 MHz, lanes 116.8, clk_eth 144.6) with no hold violation
   and 50 of 50 crossing rows, but the committed seed 2 still had about 31,000 wires
   overused after 14,250 s, as had seeds 3 and 4 after 14,550 and 14,780 s, when this was
   written, so the sign-off could not be taken. Run 49, the release 1.4 RTL (a7bf6ce) with
   the same synthesis, routed two seeds: the core routes at 85.1 and 81.7 MHz on seeds 2
   and 4, and the lanes miss at 90.9 and 90.5 MHz on the lane transmitter's drop count
   (`entry_dropped` and `credit` into `ev_dropped`, up to 11.05 ns) and on lane 0's queue
   acknowledge into `credit` (10.62 ns). Release 1.5 cuts the drop count, the router's
   `marker_lag` and `filed_match` paths, the engines' send stage into the lane buffers and
   the misc register read, which are the worst core paths of those seeds. On its own seed 2
   placement the worst core paths are long nets into register enables and short chains
   spread over the window generator (`valid_11` into the slot registers), the spy capture,
   the event table (`marker_event` into `status_expire`) and the link FIFOs, and the
   placer's core estimate fell from 66.4 to 60.9 MHz. The credit update that the queue
   acknowledge drives is still one carry chain behind the take in release 1.5.
   Release 1.2 (run 35, runs/release-1.2.md) is the last release with a sign-off, and
   releases 1.3 and 1.4 have none (runs/release-1.3.md, runs/release-1.4.md). Their logic
   legalisation stalled on the flip-flops' control sets. A tile's eight flip-flops share one
   clock and one LSR net and a slice's two one enable, the release 1.4 netlist had 599 clock
   and LSR sets, 440 of them with fewer than 16 flip-flops, and the legaliser searches
   without a limit for a tile that a small set may take and rips up only cells outside
   macros (doc/floorplan.rst). `flow/ecp5_map.ys` builds resets and sets of fewer than 16
   flip-flops and enables of fewer than 4 into the data logic and maps adders of up to 10
   bits to LUTs. On the release 1.4 RTL that gives 73,205 logic cells (87 %) and 170 sets,
   and every seed of the flow's floorplan legalises (runs/pnr-45-48-release-1.4.md).
   At 87 % of the logic cells router1 takes 3.6 to 3.8 hours a seed (seeds 2 and 4 of run
   49), two of run 49's four seeds reached the flow's 5-hour limit while routing, and
   router2 does not converge on this design (runs/release-1.5.md). The last layout that
   finished is seed 1 of run 50, on b9cae9f. The occupancy counter blocks are placed freely,
   because binding them to listed sites stalled the legalisation (run 30).
2. **Units alone have thin margins.** Against a third above their clocks (106.7 MHz for the
   core), the release 1.5 query side gives 94.2 MHz on seed 1, with a 4.65 ns net on the
   seed queue's `seen_event` to `newest_event` enable, and 108.2 MHz on seed 2
   (runs/release-1.5.md); release 1.4 gave 104.1 and 104.6 MHz (runs/ooc-r14-query.md).
   The release 1.5 hit router gives 125.1 MHz and the spy 141.3 MHz on seed 1, and the I/O
   skeleton's lane clock 114.9 MHz, each on one seed only. In release 1.2 the hit router gave 127.5 and 122.4 MHz after its
   arbitration cut (runs/ooc-r12-router-2.md), the layer store with its counters 133.1 and
   132.8 MHz (runs/ooc-r12-store.md), and rx_seed 134.1 MHz with the eye search
   (runs/seed-eye-02.md). Placement alone has moved units by 15 MHz between netlists, so
   another seed can miss.
3. **Truncation at full load.** Both `make fullload` runs pass. Release 1.5 delivers 90.53
   and 89.84 % of the expected lane records at 120 and 140 hits, with 1,247 of 6,583 and
   1,350 of 6,541 regions truncated (runs/release-1.5.md), against 90.82 and 90.15 % in
   release 1.4, whose entries reached the lane buffers a core cycle sooner. A design with no latency of its
   own would deliver 98.43 and 98.44 % on the same stimulus, and in release 1.2 (89.38 and
   88.67 % delivered, worst latency 1,958.7 ns) 11,418 and 12,748 records were the design's
   loss (doc/spec.rst, Delivered records, runs/fullload-14.md). Own-slot seeds lose most of
   it (72.93 and 69.82 % delivered in release 1.2), although own_slot_47 sends 162 of its
   168 records in release 1.5. Seeds one to three slots late lose 4 to 6 % in release 1.2, against about 1 %
   forced, and
   only a shorter seed-to-header time (601.3 ns least in release 1.5) would help them. The forced share is
   computed by `jroi_model delivery` with the stamp margin and the testbench's pin offsets
   typed into the model. `make -C model load` still fails on the lane-bit budget of 1,600
   bits a slot at the 99 % point. The testbench's engine allowance of 670 ns holds only
   while a region waits for the engines and not for its lane.
4. **The efficiency target is met with 0.14 points to spare.** Dense 0.99136 at 120 hits and
   0.99057 at 140, layers 1 and 5 at 0.985 (runs/fullload-11.md). Bin groups in layer 5 as
   well gave 0.99339 but made lanes wait past the engine allowance at 140 hits. Filing a hit
   in the less full bin of a pair gives 0.99421 in the model and is not built, because it
   needs a fill count in the layer store. The trimmed windows lose 5 of 3.8 million hits
   over twenty seeds (runs/model-window-01.md).
5. **The external timing budget has open points** (`doc/io_timing.rst`). The DELAYF tap of
   25 ps is taken from the data sheet, and where the search sees one failing region it
   places the tap half a nominal bit from it, so a tap of 20 ps would put it 0.25 ns off
   centre. The search is not repeated while the link stays locked. The RGMII receive
   timing needs the PHY's internal receive clock delay on, a strap that nothing here checks.
   The SRAM and lane pad figures are assumed, for the SRAM at its 8 mA fast setting, and no
   board has shown the tristate register working beside the ODDRX1F of one I/O cell. The
   output lanes close with 0.10 ns, which is 0 if the two clocks' duty-cycle errors are
   independent.
6. **The phase toggle's tolerance rests on assumed skews.** With its routed bound of
   1.14 ns it tolerates 1.26 ns of skew, just above a quarter of the fast period
   (doc/clocks.rst). On fixed sites every lane's toggle routes 1.092 ns on every seed of
   runs 27 and 28, 0.05 ns inside the bound, and the SRAM controller's toggle, on fixed
   sites beside `sram_clk` as well, 1.052 ns on both seeds of run 29. The design relies on
   an assumed 0.30 ns between two outputs of the main PLL and their trees, which nextpnr
   does not report, and leaves 0.96 ns after it.
7. **The link reset cases have little margin.** Every hit link is reset alone in mid-event
   (reset_link0 to reset_link3), but the model predicts the filed hits without the time
   through the receiver, so reset_link leaves about 100 ns between link 2's last hit and
   the reset, and reset_link3 resets its link 480 ns into its slot for that reason. A
   slower receiver will break these cases first.
8. **The spy's readout is slow.** The readout goes through a register window at about
   240 ns a word (runs/ooc-spy.md).
9. **The module hit mask has no margin in its commit hold.** A commit holds every link for
   five cycles and decides S two cycles later, and neither wait has a spare cycle, so a
   change to the header report path must change both (doc/spec.rst, Module hit mask). A
   commit while `run` is clear can split an event that is still being completed, so the
   host waits for STATUS bit 9 to clear first. No Murphi model covers the commit rule. The
   mask unit testbench (30 tests) covers the 32-cycle rule for a down link, `run` falling
   inside an event, a header during a scrub and a reset of one hit link alone, but it reads
   MASK_EVENT at the module's port, because the register read sits in `jroi_core`'s read
   mux, and at the top level only mask_commit reads it through the bus. No test takes a
   header in the last four busy cycles of a scrub, which the RTL reports after the scrub
   and the testbench's model does not count.
10. **Block RAM above the plan.** The design uses 182 of 208 DP16KD (the 176 of release 1.0
    and one counter block a layer) against the requirements' estimate of 148 (DR-10,
    DR-20).
11. **The scrub visit period under the held switch pattern** (DR-24) is derived as 90.4
    events, and the store unit testbench measures 125.4 events on its default simulator
    seed against the limit of 124 (125.3 on seed 6 of the release 1.1 store). The scrubber
    is that of release 1.1, and the figure moves with the phase at which the test starts.
    The test stays in as a listed miss (tests/known_misses.txt), and the specification's
    margin of 1.09 holds only for seeds 1 to 3 of release 1.1.
12. **The placer's legalisation can stall.** The static placer's strict legalisation loops
    without end when a cell finds no legal site in its region. `flow/pnr.sh` stops a seed
    whose logic legalisation has not ended after 20 minutes (it takes about two when it
    succeeds) and the report names it. The stalls of releases 1.3 and 1.4 (runs 37, 38 and
    41 to 47) came from small control sets (known issue 1), and those with lane boxes
    (runs 08 to 10) and with narrow boxes for the lane gearboxes (run 26) ended when those
    units moved to fixed sites. For seed 1 of runs 12, 22 and 35, seed 5 of run 15 and
    seeds 3 and 4 of run 34 the cause was not found (runs/release-1.2.md,
    runs/pnr-34-release-1.2.md).
13. **Cases that no test covers.** A layer feeds its merge buffer at most two records in
    three cycles, and the cost of that limit alone was not measured. The front unit
    testbench's credit runs fill a layer's 16-word buffer through its credit (one link, and
    four links into a layer popped in a quarter of the cycles), but its check of the buffer
    reads router internals by name. The PHY model's reply time-out has not been seen to
    fire. One spurious failing tap in the middle of the seed link's eye moves the sampling
    point to 0.525 ns from a transition (doc/testplan.rst). spy_reset_core gives one core
    reset 300 ns into the slot. A spy record whose closing word is still in the capture
    FIFO when a core reset empties it ends truncated and not last,
    and when the core and lane resets come together (board reset or PLL loss) the extra
    parts go into the emptied ring as records with no words. No top-level case saturates
    an occupancy counter or files a hit during a clear sweep (the counter unit testbench
    does both).
14. **Register bridge resets.** A bridge's target side stays in reset for 8 target cycles
    after its reset falls, and a reset of its master side alone waits for the cut
    transfer's answer (DR-50, DR-51). Core and lane resets of 3, 4 and 5 cycles, forced on
    the domain's reset synchronizer input, with an access in the first cycle after each,
    pass at the top level (reset_core_short3 to 5, reset_lane_short3 to 5). The design cannot
    reset a master side alone. A target whose clock stops is seen through the root reset
    and answered with `err` at once (bridge_clock_stop, bridge_clock_stop_phy and the bridge
    unit case clock_stop), also for a request raised in the wait after a time-out. A request
    handed to the target just before its clock stops is taken by the target on the first
    edge after the clock returns, before its reset copy rises, although the host has had
    `err` for it. The reset that follows clears what it did.
15. **reset_eth is a listed miss.** With the tables loaded by the backdoor the forced eth
    reset starts while a transfer is held, and because the eth_host unit resets follow
    `rst_eth` one eth_clk cycle later, `bus_req` stays high for that cycle and the
    testbench's check that the bus master never requests in reset fails. The RTL's reset
    fan-out or the check must change (tests/known_misses.txt).
16. **The last routed sign-off leaves the core and lane clocks little room.** On the
    committed seed of run 35 (release 1.2) the core has 0.68 ns to spare (84.6 MHz) and the
    lane clock 1.0 ns (111.2 MHz). The worst core path of four of its six routed seeds is
    the hit router's event table, from `open_event` or `priming` through a layer's filed
    pulse into `filed_match` (12.89 ns on seed 3, with hops of 3 to 5 ns between the router
    and the layer stores), which release 1.5 shortens with separate compares, and the
    arbiter path from an output buffer's `free_pair` into `round_robin` reaches 12.32 ns on
    seed 5. Lane 0's queue, from its read request into `entry_fits` and the queue's `room`,
    misses the lane clock on seeds 3 and 4 (10.07 and 10.26 ns). Alone, the lane clock of
    the I/O skeleton stays below a third over 100 MHz (129.8, 120.5, 132.6 and 124.9 MHz on
    seeds 1 to 4, set by the same `room` logic), its hit link clocks are below 133.3 MHz on
    every seed, and link 1 misses 100 MHz on seed 3 (97.2 MHz), which the skeleton's
    placement of the link's counters may cause (runs/ooc-r12-lane-2.md). The router's
    arbiter is six LUTs deep to the input buffer enables. `tools/router_equiv.sh` is not in
    `make test`, because it needs the history of the repository back to its reference
    revision (a7bf6ce by default), so four faults of the arbitration cut that the router
    unit testbench misses are caught only outside CI (DR-83). The router's one-cycle event
    table update relies on every layer filing each marker once and in order, which only a
    simulation check holds. A typical own-slot region fits on an idle lane at the full-load
    offsets (26 short records), so the 7,213 records that own-slot seeds lose to the design
    at 120 hits in release 1.2 fall on longer regions, slower events and regions that wait
    for an engine or a lane, and the loss is not split between these causes (doc/spec.rst,
    Own slot at the full-load offsets). The four-lane transmitter unit run reaches every
    lane, a full queue, the lane time wrap and resets in mid-region, but it copies the top
    level's lane loop and reset fan-out instead of sharing them, it allows a header one lane
    cycle late after a lane reset or behind dropped records, both resets hit the four lanes
    at once, and no region sends more than 255 records. The top-level idle rule judges the
    lanes by statistics, so a fault that adds an idle cycle only now and then can pass.
17. **Repeated testbench code.** The unit run scripts and their fault runs take the
    Verilator build, the verdict of a case with its listed miss, the tally of a summary line
    and the planted-fault text swap from `tools/unit_bench.sh`, except `tb/unit/io/run.sh`,
    which keeps its own loop, and the fifo, front, store and order scripts keep their own
    verdicts and summary lines. The store testbenches share one harness, the converter and
    mask testbenches one conversion model (`tb/unit/front/l2g_model.svh`), and the counters
    and FIFO testbenches one report task (`tb/unit/unit_report.svh`). The order step reads
    the least filed-to-read delay that `tb/tb_read_order.sv` reports in every top-level run.
    Some repeats remain. `tb/unit/fifo/tb_link_fifo.sv` repeats a crossing check of
    `tb/unit/io/tb_cdc_fifo.sv`, the I/O skeleton repeats the lane timebase of
    `rtl/jroi_top.sv` (seven lines), the four-lane transmitter testbench repeats the top
    level's lane loop and the pin decoder of `tb_lane_tx.sv`, and the back-to-back lane run
    writes its stimulus parts with lines of the same shape. The counters and FIFO
    testbenches keep their own traffic and error tasks, because one drives two stimulus
    queues and the other a task a cycle. The release 1.5 benches repeat the set-up of older
    ones: `tb_multicast_hold.sv` the multicast instance, clock and port arrays of
    `tb_multicast_close.sv`, and `tb_lane_tx_credit.sv` the transmitter instance, lane
    receiver and counter reads of `tb_lane_tx_count.sv` and `tb_lane_tx.sv`. `tools/mutants.py` and the spy fault run count a
    copy that fails to build as caught, and the store fault run misses `no_pending_wait`
    (runs/ooc-store.md).
18. **Output overload.** A late region is closed by its lane with an end entry of its own,
    and the rest of it is dropped in its buffer half in the background, so a region that
    goes late while its engine still sends does not hold the lane (DR-85). The lane share,
    which the testbench wants at 40 % or more, is 53.0 % in lane_overload and 53.1 % in
    lane_overload_four on release 1.3 (5729a22), with no idle wait above 20 ns. What
    remains: after a lane hold of microseconds a record can be dropped at the record limit
    although the close would have made room (DR-86); a hold of 327 to 655 us lets stale
    regions through because the lane time wraps (DR-87); a region that a lane reset cuts
    while its half offers no record is taken as usual, and its drops are not added to
    `DROPPED` (DR-88); the records of a closed region that never reached the lane queue are
    added to `DROPPED` only when its engine's end entry has been dropped, a few core cycles
    after the engine's end of the region, and after a lane reset they can count records of
    a region sent before it (DR-92, DR-94); a closed region's incomplete flag is the one of
    its seed's load, which misses a link that no layer expects if it is lost later (DR-93);
    and a lane held in reset long enough holds an engine at 30 end entries in a half, which
    comes below the lane order's own limit when the engine's regions alternate between two
    lanes and every region of a lane goes to one half (DR-95, hold_ends). The 15-tick margin of the late
    test has no spare tick (DR-91). After a core reset request of 25 ns or less, the region
    that the reset closes still counts in `REGIONS` and `TRUNCATED` (at 40 ns and more it is
    cleared). An engine drops the records of a late region (DR-96), but it learns of a
    closed region only while it still writes it, so the records of a region that it
    finished before its lane closed it are still written and then dropped in the buffer,
    and the lane transmitter still drops up to 14 queued records of a closed region one a
    lane cycle. The query unit's drop cases reach the path of a region dropped by every lane
    only through the record limit and two lane resets, because the engine's own late test
    fires on the same 15-cycle threshold as the lane's close. skip_engine of the query unit
    is a listed miss: with the drop, fewer late regions still hold a record in their half
    when the lane reaches them, and the case times 4 of the 5 next-region samples that it
    requires (tests/known_misses.txt).
19. **Planted faults of the lane transmitter.** Two rows of the I/O unit's planted faults,
    the queue's ready taken from the head kind and a queue RAM of 256 entries, are argued
    equivalent under the 12-entry limit, not proved, and are listed and not run. The
    four-lane run waits for room in the queue before its resets, so that each reset falls
    inside a region.
20. **lane_overload_slot and lane_overload_slot_3 are listed misses.** LANE_LO 1 and LANE_HI
    0 of lanes 0, 2 and 3 are met by every window that crosses phi 0, because the lane test
    compares the window with each bound alone, so those lanes take 27 to 37 of the 200
    regions, all of them shared with lane 1. These regions come in bursts a few slots apart,
    a burst is longer than the 2 us deadline allows, and 39.2 and 39.6 % of those lanes'
    symbols carry records (release 1.5; 39.3 and 39.9 % in release 1.4) against the 40 % of the lane share, counted over the idle spans
    between bursts (lane 1 gives 50.9 and 51.2 %, and no truncated region waits on an idle
    lane). lane_overload_slot_2 passes with 42.5 %. A range with LANE_LO above LANE_HI is not
    empty in the design, and doc/interface.rst does not say what it means.
21. **Release 1.5 gives back a core cycle of latency.** The push register beside the
    engines adds a core cycle between an engine and its lane buffers. On own_slot_47 the
    trailer-to-header time is 42.2 core cycles (527.7 ns), 0.2 ns over the goal of
    527.5 ns, and 162 of its 168 records are sent (doc/spec.rst, Trailer-to-header cuts).
    The least seed-to-header time is 601.3 ns, 1.3 ns after the 600 ns from which the
    testbench's idle rule counts a truncated region's wait, and in both `make fullload`
    runs the worst wait after the engine allowance is 20.0 ns, at the rule's limit. The
    budget case behind four released seeds has a slack of -4.7 cycles (doc/spec.rst,
    Latency budget).
