# Full load 05: the timing fixes at 120 and 140 hits per event

`make fullload` ran on the RTL of 15ab829, which adds the two rounds of path fixes
(runs/core-paths-01.md, runs/core-paths-02.md), the LUT cut (runs/lut-cut-01.md), the host
port's timing fixes and the lanes' own timebase copies to the RTL of runs/fullload-04.md
(7a8e0db). The stimulus and the cases are those of that record. Both runs pass, each in
about 58 s of Verilator.

The fixes add cycles on the seed path (the seed register slice), on the engine to lane
path (the multicast read address) and in the spy, so the regions that were close to their
deadline before lose a few more records.

| Figure | 120, 7a8e0db | 120, 15ab829 | 140, 7a8e0db | 140, 15ab829 |
|---|---|---|---|---|
| Allowance needed, worst lane (ns) | 560 | 550 | 550 | 500 |
| Truncated regions | 1,767 | 1,831 | 2,059 | 2,115 |
| Expected records not sent | 19,014 | 19,879 | 24,739 | 25,593 |
| Regions with hits (without) | 6,221 (411) | 6,193 (439) | 5,997 (590) | 5,963 (624) |
| Lane bits per slot, mean (99 %) | 968.2 (2,560) | 961.4 (2,560) | 951.2 (2,496) | 944.4 (2,496) |
| Lane slots above 1,600 bits | 561 | 560 | 531 | 525 |
| Latency, mean (99 %, max) in ns | 1,499.5 (1,958.0, 1,958.7) | 1,514.9 (1,957.9, 1,958.7) | 1,540.7 (1,957.9, 1,958.7) | 1,553.7 (1,958.1, 1,958.7) |
| Regions above 2 us | 0 | 0 | 0 | 0 |

| Seed delay | Truncated 120, before / after | Not sent 120, before / after | Truncated 140, before / after | Not sent 140, before / after |
|---|---|---|---|---|
| 0 | 1,365 / 1,403 | 15,232 / 15,889 | 1,498 / 1,528 | 19,161 / 19,757 |
| 1 | 107 / 115 | 1,028 / 1,080 | 294 / 306 | 3,058 / 3,167 |
| 2 | 147 / 160 | 1,364 / 1,444 | 132 / 137 | 1,200 / 1,273 |
| 3 | 148 / 153 | 1,390 / 1,466 | 135 / 144 | 1,320 / 1,396 |

The least seed-to-header time is 611.3 ns and the least trailer-to-header time 716.4 ns at
120 hits, against 706.4 ns in the previous record.

Not checked: a second Verilator seed, and the budget of the specification against these
figures (its own-slot column was already about 5.4 cycles optimistic, runs/fullload-04.md).
