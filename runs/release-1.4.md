# Release 1.4 place and route: runs 42 to 44

Release 1.4 is the RTL of 3742e42 (VERSION 00010004h): the engines' drop of late regions
and the seed counters' source reset, on the pins and clocks of release 1.3. Every run below
is `make full` from a clean clone into an empty build folder, on the four seeds of the flow
(2, 1, 3 and 4), except that runs 43 and 44 took the synthesis of run 42, whose key
(3c4c4fdb75b65dbc) covers the same RTL and synthesis script. The netlist takes 75,506 of
83,640 logic cells (90 %), against 74,886 in release 1.3 and 70,480 in release 1.2.

| Run | Clone | Layer logic region | Seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| 42 | 8f813d6 | the whole layer box | stalled | routing at writing | stalled | stalled |
| 43 | 3ccda1d | the box without the link boxes' sites | annealing stopped | annealing stopped | annealing stopped | annealing stopped |
| 44 | 483ead0 | columns 21 to 105 for every layer | stalled | stalled | stalled | stalled |

"Stalled" is the watchdog of `flow/pnr.sh`: `strict legalisation of the logic cells did
not end within 1200 s`. In run 43 every seed legalised in 4 to 8 minutes, and the
simulated annealing that refines the placement then printed no progress from about 10:05
until the seeds were stopped at 12:01 (iteration 1, 5 or 10 of about 35, where each takes
about 30 s on the other floorplans). A place-only try of the same region on seed 3 of an
earlier netlist showed the same for 57 minutes. Run 44 was stopped by the watchdog on every
seed.

## Place-only tries

Static placer, `--no-route`, on the netlist of 1d42658 with a placeholder BUILD value
(75,234 logic cells) unless named:

| Floorplan | Legalised | Stalled |
|---|---|---|
| flow boxes | seeds 1, 2 | seeds 3, 4 |
| link boxes 24 columns wide | seeds 1, 3 | seeds 2, 4 |
| without the link boxes | seed 1 (link 1 estimated at 72.9 MHz, link 0 at 86.9) | |
| without the bridge box | | seeds 3, 4 |
| without the seed box | | seeds 3, 4 |
| layer boxes, hard blocks included, in columns 21 to 105 | | seeds 1, 2 (in the block RAM legalisation) |
| layer logic without the link boxes' sites | seeds 3, 4 (annealing of seed 3 without progress) | |
| layer logic in the larger rectangle clear of the links, run 42's netlist | seeds 1, 3 | seeds 2, 4 |

The heap placer stopped with `Unable to find legal placement for cell` on a link box cell
in every try with link boxes: seeds 1 to 4, with a placement density of 0.8, with the link 1
box 28 columns wide, and with the layer logic kept out of the link boxes. Without the link 1
box it named a link 0 cell, and without any link box a seed box flip-flop. Most of the named
cells are LUTs that drive the data input of a flip-flop of their own unit
(`g_link[1].u_rx.phase_TRELLIS_FF_Q_DI_LUT4_Z`, `g_link[1].u_rx.crc_TRELLIS_FF_Q_DI_LUT4_Z_5`,
`g_link[2].u_rx.crc_TRELLIS_FF_Q_DI_LUT4_Z_5`), which is where the search for the cause
should start. With those LUTs of the link boxes left free, the heap placer placed seed 1 of
run 42's netlist (its legalisation took 1,102 s) and then stopped on seed 2 at a layer box
flip-flop, and with the LUTs that drive a flip-flop's data input left free in every box it
stopped on seed 2 at such a LUT of layer 5. The static placer with the link boxes' LUTs left
free legalised seed 4 and stalled on seeds 1, 2 and 3. Neither is taken into the flow. Both placers
legalise the cells of a box only inside it and rip up single cells only, so a box whose
sites hold carry chains and cells of other units can leave a cell no legal site.

The last row is the flow's region since addfd92 (doc/floorplan.rst). Its
two legalised seeds annealed in the usual time (seed 3: 780 s), with placer estimates of
66.8 MHz for the core and 66.7 MHz for the lanes, as low as those of the legalised seeds of
release 1.3, whose routed figures were never reached.

## Routed result

Seed 1 of run 42, the only seed of the three runs that legalised and annealed, was still
routing when this record was written: 93,000 overused wires after 6,083 s and 917,000
iterations of the router, against 108,000 after 4,539 s. Its placer estimates after the
annealing were 60.5 MHz for the core and 65.5 MHz for the lanes. With the committed seed
stalled, the run cannot give the sign-off in any case, and no placement picture is
committed with this record.

## Other runs on the same RTL

| Run | Result |
|---|---|
| `make gate` on run 42's clone | the smoke case passes on the synthesized netlist (synthesis key 3c4c4fdb75b65dbc, 478 s build, 3,078 s run) |
| `make fullload` on run 42's clone | both runs pass: delivered 90.82 % at 120 hits and 90.15 % at 140, 1,189 and 1,304 regions truncated |
| `make test` on a clean clone of b59a61d, CI=true, empty HOME | 22 of 22 checks, with the listed misses DR-24, skip_engine, lane_overload_slot, lane_overload_slot_3 and reset_eth |

## What is open

Release 1.4 has no place-and-route sign-off. No floorplan tried legalises the committed seed
2 on the release netlist and still anneals, the crossing check and the routed I/O figures
were not run on it, and doc/io_timing.rst keeps the routed figures of run 35. The next steps
are to find which cell a stalled seed searches for, and to bring the netlist back towards the
84 % of release 1.2.

Runs 45 to 48, with the synthesis changes that followed, are in runs/pnr-45-48-release-1.4.md.
