# Run 34: first place and route of release 1.2

Run 34 is `make full` from a clean clone of 11ff423 (the release 1.2 RTL of deb482f,
VERSION 00010002h) into an empty build folder, on the four seeds of the flow (2, 1, 3 and 4),
started at 23:02. Seeds 5 to 8 were added 34 minutes later in the same clone and run folder
(`SEEDS="5 6 7 8" tools/flow.sh full`), so that more than two seeds would be routed. Synthesis
key 2121f02197a500c5, the key on which `make gate` passes, and run folder key
30e70b8ad22cbc3f. Utilisation: TRELLIS_COMB 70,527 of 83,640 (84 %, 68,505 in release 1.1),
TRELLIS_FF 48,800, TRELLIS_RAMW 1,259, DP16KD 182 of 208, MULT18X18D 67 of 156.

| Seed | Placement | Routing | Core (80 MHz) | Lane (100 MHz) | Other clocks | Crossing rows |
|---|---|---|---|---|---|---|
| 2 (committed) | legalised | ended at 12,267 s with 9,920 overused wires, see below | | | | |
| 1 | legalised | ended at 12,168 s with 23,214 overused wires, see below | | | | |
| 3 | logic legalisation stopped after 1,200 s (`stalled.txt`) | | | | | |
| 4 | logic legalisation stopped after 1,200 s (`stalled.txt`) | | | | | |
| 5 | legalised | 1,398,163 iterations, 9,446 s | 71.20 FAIL | 102.09 | pass | 49 of 49 |
| 6 | legalised | 1,288,003 iterations, 7,385 s | 77.26 FAIL | 102.31 | pass | 49 of 49 |
| 7, 8 | legalised | stopped after about 55 minutes of routing, to leave the cores to seeds 1 and 2 | | | | |

At about 02:43 the build disk filled up (the build folders of earlier runs had grown to
116 GB) and every process on the machine ended, the routers of seeds 1 and 2 among them, so
neither wrote a status or a routed netlist. A test run started at 02:50 failed with `No
space left on device`. Seed 2 was still
converging, with 9,920 overused wires after 1,442,000 iterations and 12,267 s (release 1.1's
seed 2 had 3,603 left at 10,431 s in run 33 and routed at 11,046 s). How long it would have
taken and what timing it would have given are unknown. `tools/pnr_report.py` on seeds 2, 1, 3, 4 stops at seed 2's
missing status, and on seeds 5 and 6 gives `SIGN-OFF FAIL`. The release is not closed.

## Core clock

Both routed seeds miss the core clock, and every core path within a nanosecond of the
period is in the hit router. `tools/worst_paths.py`:

```
seed 5  14.04 ns  u_core.u_router.link_mode[*] -> u_core.u_router.g_input[3].buffer.head_control.CE (10 ends)
seed 5  13.34 ns  u_core.u_router.link_mode[*] -> u_core.u_router.g_input[3].buffer.spare_valid.LSR
seed 5  12.05 ns  u_core.u_router.sequence_state -> u_core.u_router.g_output[2].buffer.held.DI
seed 6  12.94 ns  u_core.u_router.link_mode[*] -> u_core.u_router.g_input[1].buffer.head_control.CE (9 ends)
seed 6  11.95 ns  u_core.u_router.g_input[0].buffer.head_control -> u_core.u_router.marker_lag[*].DI
```

The path runs from a link's mode register through the arbitration (`grant_first`,
`grant_second`), an output buffer's free pair test and an input buffer's head load into the
head register's clock enable, about nine LUT levels. On seed 6 the first route, from
`link_mode[3]` to the first arbitration LUT, takes 3.9 ns. Release 1.1's worst core path
already started at `link_mode` (11.85 ns on its committed seed), and the release 1.2 router,
which loads the marker in the pop cycle and lets a marker go straight into an idle output
buffer, adds to its depth. Alone, the router gives 120.1 and 118.4 MHz
(runs/ooc-r12-router.md), so the full design adds 3 to 4 ns of route. The lane buffer's
direct write and the path from the stores' `filed` into the event table, both new in
release 1.2, have no end within a nanosecond of the period on either seed.

## Lane and other clocks

The lane clock meets 100 MHz on both seeds with little room (102.09 and 102.31 MHz). The
worst lane paths are in the lane queue and the spy ring:

```
seed 5  9.79 ns  g_lane[0].u_tx.u_queue.rd_ack -> g_lane[0].u_tx.u_queue.g_registered_read.head_data.CE (43 ends)
seed 6  9.77 ns  u_spy.u_ring.part_open -> u_spy.u_ring.records.CE (32 ends)
```

Hit links 118.2 to 136.9 MHz, seed link 126.2 and 130.8 MHz, clk_fast 253.0 and 231.9 MHz,
clk_eth 144.0 and 146.6 MHz, clk_rgmii_rx 169.2 and 174.2 MHz. No hold violation is
reported. `tools/check_crossings.py` passes 49 of 49 rows on both seeds, the new LUT RAM
row of the link FIFO data among them (3.50 and 3.25 ns against 15.0 ns). `tools/io_routed.py`
gives every routed row of doc/io_timing.rst within its budget on both seeds (`pin_release`
to the tristate registers 3.95 and 4.31 ns against 5.00, tx_fast90 skew 0.00 ns, 36 of 36
SRAM data pins on their tristate registers). doc/io_timing.rst keeps release 1.1's figures,
because only the committed seed fills it.

## Placement and routing

Two of four flow seeds stalled in the static placer's logic legalisation, where all six of
release 1.1's run 32 legalised. The design has 2,022 more LUTs than release 1.1 and the link
boxes hold 1,976 to 1,990 cells against 1,941 to 1,948. Routing took 7,385 and 9,446 s on the
seeds that finished, 1.29 and 1.40 million iterations, against 6,550 to 11,046 s in release
1.1. The placement picture is seed 6's (runs/pnr-34-placement.png).

## Not done

- No seed of the committed seed's placement was routed to the end, so the sign-off, the
  routed I/O table of the committed seed and `tools/io_budget.py --require-closed` on release
  1.2 are not run.
- Seeds 1 and 2 were not restarted. A seed takes more than three hours, which this run had
  no time left for.
