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

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It lints the RTL (Verilator `-Wall` and the Yosys slang front end), builds and tests the
model, checks that the committed cases are rebuilt bit for bit, runs the pin check,
recomputes the budgets of the specification and of the external interfaces, runs the unit
testbenches and the top-level testbench in Verilator with line coverage, runs a short
four-state check with traffic in Icarus, synthesizes the whole design and packs it for the
device, builds the gate-level netlist for the testbench, and checks that every planted
fault in `tests/mutants.tsv` is caught. Its last line is `checks: N passed, N failed`.

Outside CI:

| Command | What it does |
|---|---|
| `make full` | full-size synthesis, place and route on seeds 2 (committed), 1, 3 and 4 side by side (about 45 minutes a seed, a stalled legalisation stopped after 20 minutes, at most 3 hours), sign-off report |
| `make fullload` | Verilator runs of 1,000 events at 120 and 140 hits per event, seed delay swept |
| `make gate` | the smoke case on the synthesized netlist (about 16 minutes) |
| `make model` | the Murphi protocol models (Debian's `rumur`) |
| `make ooc` | every unit timed alone with nextpnr `--out-of-context` |
| `make cases` | rebuild `tests/cases/` from the model |

`build/` may be a link to a cache folder. Each stage is keyed on the content of its inputs,
so a stage whose inputs are unchanged is not run again.

## Status

Figures below come from the commits and run records named with them. The RTL of main is
that of 86579de, the RTL of place-and-route run 19, and the unit and top-level figures in
the table are from that RTL unless a row names another. `make test` on a clean clone of
df859ec passed all 18 checks in about 19 minutes on this machine with an empty HOME, with
four listed misses counted in the spy unit step (known issue 15).

| Part | State | Evidence |
|---|---|---|
| Interface, formats, register map | written | `doc/interface.rst` |
| Pin and bank plan | frozen at bc84bfc: 165 of 259 I/O, 20 LVDS output pairs on A/B sites | `doc/pinout.rst`, `tools/test_pinplan.sh` 21 of 21, runs/pnr-01-first-full.md |
| Specification and budgets | written, 162 quoted figures recomputed, latency from full load 08 | `doc/spec.rst`, `doc/budgets.py` |
| External interface timing | written, every term marked as data sheet, design, assumed or routed; routed figures from run 19 seed 2, all within budget; SRAM data pins turn on and off from the tristate register of their I/O cell (36 of 36); SRAM read short by 1.0 ns with a part rated for 100 MHz; see known issue 6 | `doc/io_timing.rst`, `tools/io_budget.py`, `tools/io_routed.py` |
| Bit-exact model | superstrip bin grid (STRIP_SPLIT 2, 2, 2, 2, 1, 0); window efficiency at 120 hits per event over 10,000 events: 1.00000 uniform, 0.984 dense at the lanes' load (0.99995 and 0.971 with chip bins) | runs/model-load-03.md, runs/model-load-02.md |
| Protocol models | four Murphi runs pass, eight removed rules each give their counterexample | `doc/protocol.rst` |
| Link receivers, seed receiver, lane transmitters, crossing FIFOs | built, unit testbench 9 of 9; link FIFO in block RAM on the core clock behind a 16-word crossing FIFO; lane queue behind a register slice, its read side reset from a register of its own | runs/ooc-io.md, runs/pnr-18-lane-reset-and-bridges.md |
| Converters and hit router | built, two links share one table copy, superstrip bin address, unit testbench 29 of 29, converter pair 147.1 MHz and router 144.3 MHz alone at 62c1a03 | runs/core-paths-03.md, runs/ooc-front.md |
| Layer bin stores | built, 16 slot blocks per layer in READBEFOREWRITE, unit testbench 13 of 13, 140.7 MHz alone at 6 LUT levels | runs/ooc-store.md |
| Window generator, seed pool, query engines, multicast | built, two-bank engines with a spare record register a bank, registered seed queue flags and quiet count, unit testbench 12 of 12, 108.3 to 114.8 MHz alone against 107 on seeds 1 to 5 at e1f82ca, see known issue 2 | runs/ooc-query-04.md, runs/core-paths-03.md |
| Ethernet host port and register protocol | built, unit testbench 11 of 11, exercised through a PHY model at the top level; bridge unit testbench 14 of 14 cases at b6b6f44, no listed miss (known issue 14); eth_clk 183.96 MHz alone against 166.67 at cc362ac | runs/ooc-eth.md, `doc/testplan.rst` |
| Spy and SRAM controller | built, unit testbench 20 of 24 at eac0885's RTL, 4 listed misses at a host freeze (known issue 15), ring of 1,863 events at 140 hits by the budget (1,840 at the part-header share of the capture case), core side 130.7 and lane side 136.7 MHz alone at c5f7f88, read back through the PHY at the top level | runs/core-paths-03.md, runs/ooc-spy.md, runs/spy-freeze-01.md |
| Top-level testbench | 32 of 32 runs pass in Verilator with no listed miss; line coverage 98.2 % of the RTL (3,380 of 3,442 lines, `python3 tools/run_tb.py --coverage` at 86579de); four-state Icarus run with traffic passes | `doc/testplan.rst` |
| Gate level | smoke case passes on the synthesized netlist of 86579de (`make gate`, outside CI, 1,032 s after a 270 s build); CI builds the netlist and checks that it fits the testbench | runs/gate-01-netlist-smoke.md |
| Full load | both `make fullload` runs pass at 6355b1e and with the same figures on the RTL of 86579de, no region truncated for the engines, 2,134 and 2,366 of about 6,600 regions truncated, worst latency 1,958.7 ns; see known issue 4 | runs/fullload-09.md |
| Full-size place and route | run 19 at 86579de: all six seeds route and pack, seeds 2, 1, 3, 4 and 5 meet every clock (core 83.8 to 91.0 MHz, lanes 102.8 to 109.5, clk_eth 134.3 to 157.0, links and seed link above 105, fast clocks above 300), seed 6 misses the core at 78.0 MHz; the committed seed is 2 and the sign-off report passes; every clock on a global and routed, no hold violation reported, 41 of 41 crossing rows within their bounds on seeds 2 and 1 | runs/pnr-19-query-paths.md, runs/pnr-20-multicast-slice.md, runs/pnr-18-lane-reset-and-bridges.md, runs/pnr-17-superstrip.md |
| Floorplan | layer boxes, 20-column link boxes, a box for the bridges' master sides and one for the spy capture FIFO's block RAM in `flow/regions.py`, no lane boxes; placement of run 19 seed 2 | `doc/floorplan.rst`, runs/pnr-19-placement.png |
| Planted faults | M1 to M7 caught | `tests/mutants.tsv` |

## Known issues

1. **Core and lane margins are small, and one seed of six misses.** Run 19 (`make full` on
   86579de, six seeds) meets every clock on seeds 2, 1, 3, 4 and 5, and seed 6 misses the
   core by 2.0 MHz (78.0 MHz) on the register bus address into converter pair 0's table
   access registers (runs/pnr-19-query-paths.md). The core reaches 83.8 to 91.0 MHz and the
   lanes 102.8 to 109.5 MHz on the closing seeds. Seed 2 has been the committed seed since
   run 16, chosen after that run because seed 1, committed until then, missed. Runs 17, 18
   and 20 of this work failed the committed seed or three of six seeds on other core paths
   (the lane reset copy, the multicast's take), each followed by a fix or, for the
   multicast output slice of run 20, withdrawn. The design takes 61,821 (74 %) of 83,640
   LUT sites.
2. **The query side meets its timing target alone by little**: `query_engines` gives 108.3
   to 114.8 MHz against 107 on seeds 1 to 5 at e1f82ca, whose query RTL is that of the
   closing run (runs/ooc-query-04.md). Placement alone moved the unit from 99 to 118 MHz
   across the netlists of that work, so another seed can miss.
3. **The efficiency target is missed at the requirements' lane load.** With the dense
   generator, whose cluster hits merge within two strips as the sensors read them and
   which reaches about 30 hits per lane per event, the window efficiency is 0.984 at 120
   hits per event with the superstrip grid (0.971 with chip bins), all of the loss to bin
   overflow (four slots per bin), and 22 % of lane slots exceed the 1,600-bit budget
   (runs/model-load-03.md, DR-31). At that load about two other hits share the seeded
   hit's superstrip, where 99 % allows 1.29, and layer 2 limits the figure at 0.952. The
   grid already takes all 512 bins of layer 2, and bins narrow enough to separate its close
   hits would need about eight times as many. With the uniform generator the target is met
   (1.00000 over 10,000 events).
4. **Truncation at full load.** `make fullload` passes at 130.4 and 142.2 M hits/s at the
   pins, no region is truncated because of the engines or the dispatch order, and no
   record leaves later than 2 us (worst 1,958.7 ns), but 2,134 and 2,366 of about 6,600
   lane regions are truncated at 6355b1e, most of them own-slot seeds behind the 47-hit
   link, and 13 to 14 % of lane slots carry more than the 1,600-bit budget
   (runs/fullload-09.md). The superstrip grid added about 120 and 90 truncated regions,
   because regions keep more records and a window reads up to six bins a layer instead of
   four, and the engine allowance of the testbench now passes at 140 hits with 20 ns to
   spare (650 of 670 ns, DR-49). The own-slot case misses its deadline by 19.1 core cycles by the budget in `doc/spec.rst`, which takes the least
   seed-to-header and trailer-to-header times of that run as built figures (DR-3, DR-18),
   so its regions are truncated and flagged. At 140 hits the hit router is busy about 75
   of the 80 cycles of an event slot with link 2 alone, 23 of them lost to other links in
   the round robin of its layers. An event is then ready up to 2.8 us after its slot
   starts, against 1.6 us at best, and seeds one slot late lose 345 of 1,633 regions,
   against 164 of 1,664 at 120 hits (DR-48).
5. **The link reset cases have little margin.** Every hit link is reset alone in mid-event
   (reset_link0 to reset_link3), but the model predicts the filed hits without the time
   through the receiver, so reset_link leaves about 100 ns between link 2's last hit and
   the reset, and reset_link3 was moved to 480 ns into its slot for that reason. A slower
   receiver will break these cases first.
6. **The external timing budget has open points** (`doc/io_timing.rst`): the SRAM read
   is 1.0 ns short with a part rated for 100 MHz, so the board needs a part with a
   clock-to-output of 4.0 ns or less; nothing places the seed link's sampling edge in its
   eye and the RGMII receive data have no delay setting. The SRAM data enable now comes
   from the tristate register of each pin's I/O cell; no board has shown that register
   working beside the ODDRX1F of the same cell. The routed figures are from run 19 seed 2
   and within their budgets.
7. **The spy's readout is slow.** The readout goes through a register window at about
   240 ns a word (runs/ooc-spy.md).
8. **The later change is not built**: the per-module hit mask and the per-bin occupancy
   counters.
9. **Hold on the same-PLL gearboxes is not bounded.** nextpnr reports neither a hold
   check nor the skew between two outputs of one PLL. `tools/io_routed.py` gives 0.00 ns
   between tx_fast90 and tx_fast at the lanes, but only because nextpnr gives every global
   hop the same delay; the testbenches assert that the edges coincide.
10. **Block RAM above the plan.** The design uses 176 of 208 DP16KD against the
    requirements' estimate of 148 (DR-10, DR-20).
11. **The scrub visit period under the held switch pattern** (DR-24) is derived as 90.4
    events and measured at up to 113.4 against the limit of 124, a margin of 1.09.
12. **The placer's legalisation can stall.** The static placer's strict legalisation
    loops without end when a cell finds no legal site in its region. It did so with the lane
    boxes of runs 08 to 10 (six full seeds and eight place-only tries on c5f7f88), with the
    16-column link boxes on seed 1 of run 12, and on seed 5 of run 15 with the present
    regions, where the cause was not found. `flow/pnr.sh` stops a seed whose logic
    legalisation has not ended after 20 minutes (it takes about two when it succeeds) and
    the report names it. Run 16 legalised on all six seeds.
13. **Cases that no test covers.** A layer feeds its merge buffer at most two records in
    three cycles, a limit from the third path round (runs/core-paths-03.md), and the cost
    of that limit alone was not measured. The dispatch's two-cycle mask now has a
    simulation assertion that an engine which starts reading drops its ready in the cycle
    after the load, seen to fire with a ready one cycle late.
14. **Register bridge resets are checked by the unit testbench alone** (DR-50, DR-51). A
    bridge's target side now stays in reset for 8 target cycles after its reset falls, and
    a reset of its master side alone waits for the cut transfer's answer, so short_reset
    and master_reset pass. No top-level case gives a core or lane reset of 3 to 5 cycles,
    and the design cannot reset a master side alone. The design has not been placed and
    routed since. After such a wait or a time-out, a request that is held while its target
    goes down waits for the target to return instead of getting `err` at once, and a
    target that never answers leaves the request to the bus master's watchdog (1,024 eth
    cycles).
15. **Spy records that open at a host freeze** (doc/spy.rst, runs/spy-freeze-01.md). The
    freeze marker waits three core cycles after the freeze, so that a record opened in the
    freeze cycle is not taken as idle. The spy unit cases freeze_SOURCE_OFFSET open one
    record from two cycles before the freeze to two after. Link and lane records opened in
    the freeze cycle reach the ring whole ahead of the marker, and their cases fail when the
    marker waits two cycles, so the wait has no cycle to spare. The ring side does not stop
    at the marker: a record that opens after it clears the frozen flag, and the host then
    never sees the ring frozen. Four cases are listed
    misses: a link or region header in the cycle after the freeze, and a seed in the freeze
    cycle or the cycle after, start no record and are not counted in DROPPED, where the spy
    note lets a record start in the two cycles after the freeze. The taps are registered
    ahead of the sources, and the seed queue takes the capture enable without the two-cycle
    copy.
