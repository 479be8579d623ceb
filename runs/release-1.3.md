# Release 1.3 place and route: runs 37 to 39

## Run 37 (63912de)

Release 1.3 is the RTL of 63912de (VERSION 00010003h): the output overload repair of the
multicast and the lane transmitter, the marker time-out, the bridges' down flags, the lane
transmitter's orphan high header entry and the spy's records cut by a core reset, on the
pins and clocks of release 1.2. Run 37 is `make full` from a clean clone of 63912de into an
empty build folder, started at 21:21 on the four seeds of the flow (2, 1, 3 and 4), with
seeds 5 and 6 added at 22:09 in the same clone and run folder (`SEEDS="5 6"
tools/flow.sh full`) after seeds 2 and 4 had stopped. Synthesis key 940d1ecb2f3a9b0b, run
folder key f15798a3bd32b975. Run 36, the same flow on a724712, an earlier form of the skip,
was stopped when the skip was changed for timing.

### Place and route

Four of the six seeds stalled in the second strict legalisation, and the watchdog of
`flow/pnr.sh` stopped each after 1,200 s (`strict legalisation of the logic cells did not
end within 1200 s`). Seeds 1 and 3 legalised and were still routing when this record was
written, with 97,000 and 117,000 overused wires about 5,700 s into routing and 84,600 and
110,400 at about 7,400 s, so neither was near the end. Release 1.2 seeds routed in 6,317
to 8,832 s.
The placer's own estimates after placement were far below the clocks:

| Seed | State at writing | clk_core estimate | clk_lane estimate | clk_fast estimate |
|---|---|---|---|---|
| 2 | stalled in legalisation | | | |
| 1 | routing | 59.9 FAIL | 58.4 FAIL | 198.7 FAIL |
| 3 | routing | 64.8 FAIL | 55.2 FAIL | |
| 4 | stalled in legalisation | | | |
| 5 | stalled in legalisation | | | |
| 6 | stalled in legalisation | | | |

No seed has a routed result, so the sign-off of release 1.3 has not been shown, the crossing
check (50 rows with the new lane timebase row) and the routed I/O figures were not run on
it, and no placement picture is committed with this record. doc/io_timing.rst keeps the
routed figures of run 35.

Utilisation after packing, against run 35:

| Resource | Run 35 (release 1.2) | Run 37 | Device |
|---|---|---|---|
| TRELLIS_COMB | 70,480 | 77,124 | 83,640 |
| TRELLIS_FF | 48,834 | 50,225 | 83,640 |
| TRELLIS_RAMW | 1,259 | 1,451 | 10,455 |
| DP16KD | 182 | 182 | 208 |

The logic cells rise from 84 to 92 % of the device. Most of the rise is in the multicast's
sixteen buffer halves, which each gained the end-entry table (64 x 9 in LUT RAM), its
pointer arithmetic for the jump, the drop counters and the stage's end flags; the query
side alone went from 12,089 to 15,391 LUT4 (runs/ooc-r13-query.md). The static placer's
legalisation, which already stalled on one seed in four on release 1.2, stalls on four of
six at this density.

### Other runs on the same clone

| Run | Result |
|---|---|
| `make gate` | the smoke case passes on the synthesized netlist (synthesis key 940d1ecb2f3a9b0b, 521 s build) |
| `make fullload` | both runs pass: delivered 90.47 % at 120 hits and 89.78 % at 140 (89.38 and 88.67 % on release 1.2) |

### What followed

The skip had to shrink before the next place and route. The end-entry table can be smaller
and shared by a buffer's two halves, the drop counts can move to the lane side, and the
query side's third of margin (107 MHz) is missed by a sixth on its own (90.8 MHz). The
close of 5729a22 replaced the skip (README known issue 18).

## Run 38 (5729a22): no seed legalised

The release RTL is now 5729a22: a late region is closed by its lane and dropped in its
half in the background, with a 32-entry end table, record counts in the end entries and
count entries for closed regions (doc/spec.rst, Truncation). `make full` from a clean clone
into an empty build folder, seeds 2, 1, 3 and 4, synthesis key ecb2a1740bfee093, run folder
ea1a8710c95c3939, started at 02:14.

| Resource | Run 35 (release 1.2) | Run 37 | Run 38 | Device |
|---|---|---|---|---|
| TRELLIS_COMB | 70,480 | 77,124 | 74,886 | 83,640 |
| LUT4 after synthesis | | 45,970 | 44,862 | |

The multicast alone packs into about 8,200 logic cells against 11,206 with the skip and
4,919 in release 1.2 (runs/ooc-r13-query.md). All four seeds entered the second strict
legalisation (`Strict legalising 72221 cells...`) at about 02:37 and were still in it when
the watchdog of `flow/pnr.sh` stopped each after 1,200 s (`strict legalisation of the logic
cells did not end within 1200 s`), so run 38 has no placement.

Place-only tries of seed 2 on the same netlist (`--no-route`, the flow's options otherwise)
with one change to `flow/regions.py` each:

| Try | Change | Logic legalisation |
|---|---|---|
| B | link boxes 24 columns wide instead of 20 | still searching after 16 minutes, stopped |
| C | no boxes for the bridges' master sides and the seed domain | ended in about five minutes |
| E | no link boxes | ended in about five minutes |

One seed each is thin evidence, and the stall comes and goes between seeds (one of four in
run 35 at 84 %, four of six in run 37 at 92 %). The link boxes keep the 100 MHz link
domains by their pins, which runs 11 and 12 needed, so run 39 drops the bridge and seed
boxes (try C). Their reasons were the bridge master's placement (run 14) and the seed
domain's route (run 22), which run 39 must show again.

`make gate` (the smoke case on the netlist of synthesis key ecb2a1740bfee093) and both
`make fullload` runs ran on the run's clone:

| Run | Result |
|---|---|
| `make gate` | the smoke case passes on the netlist (2,975 s after a 624 s build) |
| `make fullload` | both pass, delivered 90.82 % at 120 hits (1,189 of 6,583 regions truncated) and 90.15 % at 140 (1,305 of 6,541) |
