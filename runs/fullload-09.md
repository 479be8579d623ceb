# Full load 09: the superstrip grid

`make fullload` ran on 6355b1e, which files hits in superstrip bins (runs/model-load-03.md)
and keeps the dispatch's two load registers apart in synthesis. The full-load stimulus has
the same hits and seeds as in runs/fullload-08.md, and its configuration sets the new grid.
Both runs pass, in 93 and 90 s of Verilator.

Fewer hits are pushed out of their bins, so a region carries more records, and a window
reads up to six bins in a layer instead of four. Both lengthen the regions, and the truncated
regions rise by about 120 at 120 hits and 90 at 140. The least seed-to-header and
trailer-to-header times are as before (668.8 and 766.4 ns), so the latency budget of the
specification does not change. The engine allowance that the testbench needs rises from
540 to 650 ns of its 670 ns at 140 hits, on lane 0, which leaves 20 ns.

| Figure | 120, 665ecbd | 120, 6355b1e | 140, 665ecbd | 140, 6355b1e |
|---|---|---|---|---|
| Engine allowance needed, worst lane (ns, of 670) | 530 | 570 | 540 | 650 |
| Truncated regions | 2,010 | 2,134 | 2,280 | 2,366 |
| Expected records not sent | 23,600 | 25,421 | 29,760 | 31,474 |
| Regions with hits (without) | 6,074 (558) | 6,075 (557) | 5,771 (816) | 5,786 (801) |
| Lane bits per slot, mean (99 %) | 931.7 (2,528) | 940.1 (2,560) | 911.2 (2,464) | 922.3 (2,432) |
| Lane slots above 1,600 bits | 555 | 573 | 515 | 540 |
| Latency, mean (99 %, max) in ns | 1,555.2 (1,957.9, 1,958.7) | 1,574.8 (1,958.0, 1,958.7) | 1,585.6 (1,957.9, 1,958.7) | 1,604.5 (1,958.0, 1,958.7) |
| Regions above 2 us | 0 | 0 | 0 | 0 |

| Seed delay | Truncated 120, before / after | Not sent 120, before / after | Truncated 140, before / after | Not sent 140, before / after |
|---|---|---|---|---|
| 0 | 1,510 / 1,530 | 18,938 / 19,503 | 1,600 / 1,618 | 22,902 / 23,814 |
| 1 | 136 / 164 | 1,253 / 1,557 | 350 / 345 | 3,727 / 3,595 |
| 2 | 187 / 229 | 1,712 / 2,171 | 164 / 200 | 1,513 / 1,980 |
| 3 | 177 / 211 | 1,697 / 2,190 | 166 / 203 | 1,618 / 2,085 |

No lane region passed an older one, and no truncated region sat idle for more than 20 ns
after the engine allowance on any lane, at either load. Unlike the path rounds, the new
truncation is spread over every seed delay, which is what longer regions on loaded lanes
give.

Not checked: a second Verilator seed, and how much of the increase comes from the longer
reads alone and how much from the records that the grid no longer loses.

`make fullload` on 073ba0a, which adds the lane queue's reset register, the bridge resets,
the query side's registered queue flags and quiet count and the multicast's output slice,
passes both runs (96 and 99 s) with every figure above unchanged, line for line. So does
the run on 9243ca1 (98 and 95 s), whose RTL is that of 86579de, without the slice (run 19).
