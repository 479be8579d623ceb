# Run 37: the first place and route of release 1.3 (63912de)

Release 1.3 is the RTL of 63912de (VERSION 00010003h): the output overload repair of the
multicast and the lane transmitter, the marker time-out, the bridges' down flags, the lane
transmitter's orphan high header entry and the spy's records cut by a core reset, on the
pins and clocks of release 1.2. Run 37 is `make full` from a clean clone of 63912de into an
empty build folder, started at 21:21 on the four seeds of the flow (2, 1, 3 and 4), with
seeds 5 and 6 added at 22:09 in the same clone and run folder (`SEEDS="5 6"
tools/flow.sh full`) after seeds 2 and 4 had stopped. Synthesis key 940d1ecb2f3a9b0b, run
folder key f15798a3bd32b975. Run 36, the same flow on a724712, an earlier form of the skip,
was stopped when the skip was changed for timing.

## Place and route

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

## Other runs on the same clone

| Run | Result |
|---|---|
| `make gate` | the smoke case passes on the synthesized netlist (synthesis key 940d1ecb2f3a9b0b, 521 s build) |
| `make fullload` | both runs pass: delivered 90.47 % at 120 hits and 89.78 % at 140 (89.38 and 88.67 % on release 1.2) |

## What follows

The skip must shrink before the next place and route. The end-entry table can be smaller
and shared by a buffer's two halves, the drop counts can move to the lane side, and the
query side's third of margin (107 MHz) is missed by a sixth on its own (90.8 MHz). Until a
run closes, the routed figures of release 1.2 stand for the pins and clocks, and the
release 1.3 RTL has no place-and-route sign-off (README known issue 1).
