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
domain's route (run 22), which run 39 had to show again.

`make gate` (the smoke case on the netlist of synthesis key ecb2a1740bfee093) and both
`make fullload` runs ran on the run's clone:

| Run | Result |
|---|---|
| `make gate` | the smoke case passes on the netlist (2,975 s after a 624 s build) |
| `make fullload` | both pass, delivered 90.82 % at 120 hits (1,189 of 6,583 regions truncated) and 90.15 % at 140 (1,305 of 6,541) |

## Runs 39 and 40: legalised without the boxes, timing lost

Run 39 is `make full` from a clean clone of 38b3520 (the release RTL, synthesis key
ecb2a1740bfee093, run folder 6c30f83db4b4157a), whose `flow/regions.py` leaves out the
boxes of the bridges' master sides and of the seed domain, started at 03:15. Every seed
legalised in a few minutes. Run 40 (clone of ad06cb0 on a side branch, run folder
eebd514459f3e381, started at 03:26) keeps the bridge box and leaves out the seed box only.
Its seeds 1, 2 and 4 stalled in the logic legalisation and were stopped by the watchdog,
and seed 3 legalised.

The placer's estimates after placement, in MHz (run 37 seed 1 with every box for
comparison):

| Run, seed | clk_core | clk_lane | clk_eth | seed clock |
|---|---|---|---|---|
| 37, 1 (every box) | 59.9 | 58.4 | 135.0 | 111.9 |
| 39, 1 | 54.6 | 59.9 | 54.5 | 65.5 |
| 39, 2 | 59.7 | 60.1 | 51.4 | 64.6 |
| 39, 3 | 59.2 | 63.1 | 50.1 | 59.4 |
| 39, 4 | 56.8 | 57.0 | 48.4 | 65.5 |
| 40, 3 (bridge box kept) | 57.5 | 77.6 | 126.8 | 57.7 |
| place-only E, 2 (no link boxes) | 63.2 | 68.6 | 113.3 | 87.8 |

Routing brings a seventh or more above the core estimate (run 28: 57.0 to 81.2 MHz on seed
2), but not a factor of two, so without the bridge box the Ethernet clock misses 125 MHz and
without the seed box the seed clock misses 100 MHz, as runs 14 and 22 found. Place-only
tries of all four seeds with the bridge box 16 columns and the seed box 5 columns wider
were still in the logic legalisation after nine minutes and were stopped. The boxes
therefore went back into `flow/regions.py` (bf6d152), and release 1.3 has no sign-off.
Run 39's seeds were at about 400,000 iterations and 140,000 to 156,000 overused wires
after 1,300 to 1,500 s of router1 when they and run 40's seed 3 were stopped at 04:28 to
free the cores for run 41, since neither run could meet the Ethernet or the seed clock. No
run of release 1.3 has a routed result, so no placement picture is committed for runs 38 to
41.

## Run 41 (b29a102): carry chains in one box, still no legalisation

A check of the pre-place step found 1,212 cell pairs of carry chains split across a box
edge on the release netlist: 79 in each layer box and 30 in each link box, where the
packer's own chain cells (`$nextpnr_CCU2C_*`) carry no unit prefix, and 12 in the seed box,
whose flip-flop rule took only the half of a CCU2C that feeds a flip-flop. The heap placer
stopped at once on such a cell (`Unable to find legal placement for cell
'$nextpnr_CCU2C_1151$CCU2_COMB0'`, place-only tries of seeds 1 and 2 with every box).
`flow/regions.py` now puts every cell of a chain into the box of its boxed cells (2,450
cells) and stops when a chain has cells in two boxes, which it did on a copy that moved one
chain cell of layer 3 into the layer 5 box (`carry chain in regions layer5 and layer3`,
exit 1). Run 38's chain splits were then 0.

Run 41 is `make full` from a clean clone of b29a102 (the release RTL, synthesis key
ecb2a1740bfee093, run folder 4884ad79e8fb44ed), started at 04:28 with every box. All four
seeds entered the logic legalisation at about 04:43 and were stopped by the watchdog after
1,200 s. Split chains are therefore not the whole cause. The step stays, because a split
chain cannot be legal in any placement.

## What follows

The netlist has to come back towards release 1.2's 70,480 cells (84 %), at which one seed
in four stalled. The multicast alone is about 8,200 cells against 4,919: an end table of 16
saves about 700 (runs/ooc-r13-query.md) but moves the lane hold's limit from the lane order
to the halves (seed_drops read `DROPS` 19 against 17), and the record-limit test of each
half about 200. The rest has to come from other units or from a buffer shared more widely.
Each unit synthesized alone on the release RTL (`synth_ecp5 -nowidelut`, one instance):

| Unit | Instances | LUT4 | CCU2C | LUT RAM (DPR16X4) | Flip-flops |
|---|---|---|---|---|---|
| query_engine | 2 | 3,386 | 1,382 | 138 | 6,199 |
| hit_router | 1 | 5,682 | 332 | 204 | 2,274 |
| multicast | 1 | 4,523 | 644 | 320 | 2,893 |
| spy_unit | 1 | 4,646 | 438 | 267 | 4,356 |
| layer_store | 6 | 945 | 67 | 0 | 1,107 |
| hit_link_rx | 4 | 704 | 174 | 7 | 692 |
| l2g_converter | 4 | 516 | 124 | 52 | 997 |
| lane_tx | 4 | 445 | 175 | 0 | 696 |
| eth_host | 1 | 1,655 | 406 | 3 | 2,485 |
| seed_rx | 1 | 1,454 | 249 | 48 | 1,731 |
| window_gen | 1 | 813 | 219 | 24 | 1,667 |
| module_mask | 1 | 436 | 87 | 0 | 711 |

The spy (about 6,600 logic cells with its carries and LUT RAM) and the hit router (about
7,200) are the largest units outside the query side, and the spy is well above the 2,500
LUTs that the requirements' table estimates for the spy and the SRAM controller.
