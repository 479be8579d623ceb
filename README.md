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
| `make full` | full-size synthesis, place and route on seeds 1 to 4 side by side (up to about two hours a seed, at most 3 hours), sign-off report |
| `make fullload` | Verilator runs of 1,000 events at 120 and 140 hits per event, seed delay swept |
| `make gate` | the smoke case on the synthesized netlist (about 16 minutes) |
| `make model` | the Murphi protocol models (Debian's `rumur`) |
| `make ooc` | every unit timed alone with nextpnr `--out-of-context` |
| `make cases` | rebuild `tests/cases/` from the model |

`build/` may be a link to a cache folder. Each stage is keyed on the content of its inputs,
so a stage whose inputs are unchanged is not run again.

## Status

Figures below come from the commits and run records named with them. `make test` on a
clean clone of c5f7f88 passed all 17 checks in 651 s on this machine, with no listed miss,
and the unit and top-level figures in the table are from that RTL unless a row names
another. The host port's reset copies and bridge flags that came after run 11 passed
`make tb` (32 of 32) and the eth and spy unit testbenches, and are not yet routed.

| Part | State | Evidence |
|---|---|---|
| Interface, formats, register map | written | `doc/interface.rst` |
| Pin and bank plan | frozen at bc84bfc: 165 of 259 I/O, 20 LVDS output pairs on A/B sites | `doc/pinout.rst`, `tools/test_pinplan.sh` 21 of 21, runs/pnr-01-first-full.md |
| Specification and budgets | written, 162 quoted figures recomputed | `doc/spec.rst`, `doc/budgets.py` |
| External interface timing | written, every term marked as data sheet, design, assumed or routed; routed terms of the tables from run 09; SRAM data enable 7.135 ns against 4.9 on seed 1 of run 11; SRAM read short by 1.0 ns with a part rated for 100 MHz; see known issue 6 | `doc/io_timing.rst`, `tools/io_budget.py`, `tools/io_routed.py` |
| Bit-exact model | window efficiency at 120 hits per event over 10,000 events: 0.99995 uniform, 0.971 dense at the lanes' load | runs/model-efficiency.md, runs/model-load-02.md |
| Protocol models | four Murphi runs pass, eight removed rules each give their counterexample | `doc/protocol.rst` |
| Link receivers, seed receiver, lane transmitters, crossing FIFOs | built, unit testbench 9 of 9; link FIFO in block RAM on the core clock behind a 16-word crossing FIFO | runs/ooc-io.md |
| Converters and hit router | built, two links share one table copy, unit testbench 23 of 23, converter pair 147.1 MHz and router 144.3 MHz alone at 62c1a03 | runs/core-paths-03.md, runs/ooc-front.md |
| Layer bin stores | built, 16 slot blocks per layer in READBEFOREWRITE, unit testbench 13 of 13, 140.7 MHz alone at 6 LUT levels | runs/ooc-store.md |
| Window generator, seed pool, query engines, multicast | built, two-bank engines, unit testbench 12 of 12, 98.9 MHz alone against 107 at c5f7f88, see known issue 2 | runs/core-paths-03.md |
| Ethernet host port and register protocol | built, unit testbench 11 of 11, exercised through a PHY model at the top level; eth_clk 183.96 MHz alone against 166.67 at cc362ac (189.97 and 174.13 on seeds 1 and 2 at f96e29e) | runs/core-paths-03.md, runs/ooc-eth.md, `doc/testplan.rst` |
| Spy and SRAM controller | built, unit testbench 5 of 5, ring of 1,863 events at 140 hits by the budget (1,840 at the part-header share of the capture case), core side 130.7 and lane side 136.7 MHz alone at c5f7f88, read back through the PHY at the top level | runs/core-paths-03.md, runs/ooc-spy.md |
| Top-level testbench | 32 of 32 runs pass in Verilator with no listed miss; line coverage 98.1 % of the RTL (3,299 of 3,363 lines); four-state Icarus run with traffic passes | `doc/testplan.rst` |
| Gate level | smoke case passes on the synthesized netlist of c5f7f88 (`make gate`, outside CI, 17.5 minutes); CI builds the netlist and checks that it fits the testbench | runs/gate-01-netlist-smoke.md |
| Full load | both `make fullload` runs pass at c5f7f88, no region truncated for the engines, 1,974 and 2,255 of about 6,600 regions truncated, worst latency 1,958.7 ns; see known issue 4 | runs/fullload-06.md |
| Full-size place and route | run 11 at c5f7f88: seeds 1, 2, 4, 5 and 6 of six route and pack, seed 3 stopped in routing; core 79.8 to 87.9 MHz (met on seeds 2, 4, 5, 6), lanes 101.6 to 107.5 (met on all), every link, the seed link and the fast clocks met, clk_eth 98.3 to 119.3 against 125 on every seed; every clock on a global and routed, no hold violation reported, 41 of 42 crossing rows within their bounds (SRAM data enable); sign-off fails, see known issue 1 | runs/pnr-11-third-path-round.md, runs/pnr-10-final-rtl.md |
| Floorplan | layer and link boxes and a box for the spy capture FIFO's block RAM in `flow/regions.py`, no lane boxes since run 11; placement of run 11 | `doc/floorplan.rst`, runs/pnr-11-placement.png |
| Planted faults | M1 to M7 caught | `tests/mutants.tsv` |

## Known issues

1. **clk_eth misses 125 MHz after routing, so no seed meets every clock.** Run 11
   (`make full` on the RTL of c5f7f88, six seeds) routes and packs five seeds. The core
   meets 80 MHz on seeds 2, 4, 5 and 6 (84.1 to 87.9 MHz) and misses by 0.2 MHz on seed 1,
   the committed seed (79.8 MHz, the link register pick). The lanes (101.6 to 107.5 MHz),
   the hit links, the seed link, rgmii_rx and both fast clocks meet their targets on every
   routed seed. clk_eth reaches 98.3 to 119.3 MHz against 125: the eth reset copy crossing
   the die into the bus master, and the bridges' state decision
   (runs/pnr-11-third-path-round.md). Both are registered in the RTL after the run (one eth cycle more per access),
   which passes `make tb`, but that RTL has not been placed and routed. Three rounds of path
   fixes took the core from 56.6 MHz (run 08) to 87.9 MHz; the third, which timed every end
   point of run 10 with `tools/worst_paths.py`, is runs/core-paths-03.md. The design takes
   61,068 (73 %) of 83,640 LUT sites.
2. **The query side misses its timing target alone**: `query_engines` at 98.9 MHz against
   107 on seed 1 at c5f7f88 (95.2 at 15ab829, runs/core-paths-03.md). The worst path runs
   from a fine cut's seed copy through its multiplier, which the out-of-context placement,
   without the layer boxes, puts 34 columns away.
3. **The efficiency target is missed at the requirements' lane load.** With the dense
   generator, whose cluster hits merge within two strips as the sensors read them and
   which reaches about 30 hits per lane per event, the window efficiency is 0.971 at 120
   hits per event, all of the loss to bin overflow (four slots per bin), and 22 % of lane
   slots exceed the 1,600-bit budget (runs/model-load-02.md, DR-31). At that load about two
   other hits share the seeded hit's bin, where 99 % allows 1.29. The finest bin grid that
   fits 512 bins a layer gives 0.983 in the model and is not built, because the converter
   addresses a bin as one chip. With the uniform generator the target is met (0.99995).
4. **Truncation at full load.** `make fullload` passes at 130.4 and 142.2 M hits/s at the
   pins, no region is truncated because of the engines or the dispatch order, and no
   record leaves later than 2 us (worst 1,958.7 ns), but 1,974 and 2,255 of about 6,600
   lane regions are truncated at c5f7f88, most of them own-slot seeds behind the 47-hit
   link, and 13 to 14 % of lane slots carry more than the 1,600-bit budget
   (runs/fullload-06.md). The third round of path fixes added about 140 truncated regions at
   each load. The own-slot case misses its deadline by 18.3 core cycles by the budget in
   `doc/spec.rst`, which now takes the least seed-to-header and trailer-to-header times of
   that run as built figures (DR-3, DR-18), so its regions are truncated and flagged. At 140
   hits the hit router is busy about 75 of the 80 cycles of an event slot with link 2 alone,
   23 of them lost to other links in the round robin of its layers. An event is then
   ready up to 2.8 us after its slot starts, against 1.6 us at best, and seeds one slot
   late lose 334 of 1,633 regions, against 131 of 1,664 at 120 hits (DR-48). The
   testbench's engine allowance passes at both loads, and its margin shrinks as more
   regions without records run back to back (DR-49).
5. **The link reset cases have little margin.** Every hit link is reset alone in mid-event
   (reset_link0 to reset_link3), but the model predicts the filed hits without the time
   through the receiver, so reset_link leaves about 100 ns between link 2's last hit and
   the reset, and reset_link3 was moved to 480 ns into its slot for that reason. A slower
   receiver will break these cases first.
6. **The external timing budget has open points** (`doc/io_timing.rst`): the SRAM read
   is 1.0 ns short with a part rated for 100 MHz, so the board needs a part with a
   clock-to-output of 4.0 ns or less; nothing places the seed link's sampling edge in its
   eye and the RGMII receive data have no delay setting. The routed figures of the tables
   are from run 09. On seed 1 of run 11, which has no lane boxes, the SRAM data enable
   takes 7.135 ns from one of its four copies to the tristate control of `sram_dq[29]`
   against a budget of 4.9 ns (3.444 ns on seed 4 of run 10), so the bus turn-off is not
   met there; the other routed figures of that seed are within their budgets.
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
11. **The scrub visit period under the held switch pattern** (DR-24) is derived as 88.9
    events and measured at up to 113.4 against the limit of 124, a margin of 1.09.
12. **Lane boxes stall the placer.** With the lane boxes of runs 08 to 10, the static
    placer's strict legalisation of the netlist of c5f7f88 did not finish on any of six
    full seeds or eight place-only tries, and without them it took about two minutes, so
    run 11 has no lane boxes (doc/floorplan.rst). The same stall ended seed 2 of run 10
    after 1.5 hours. The cell that has no legal site was not found. `flow/pnr.sh` stops a
    seed after 3 hours.
13. **Cases that no test covers.** Three points came up in the third path round
    (runs/core-paths-03.md) without a case of their own. A spy record opened in the cycle
    of a freeze could be taken as idle and the freeze marker sent ahead of it; the marker
    now waits three cycles after the freeze, and no case exercises that cycle. The
    dispatch masks an engine for the two cycles after its load, which holds only while the
    engine's ready drops in the cycle after it sees the load. A layer feeds its merge
    buffer at most two records in three cycles, and the cost of that limit alone was not
    measured (the engine time rose from 48 to 50 cycles to the end entry).
