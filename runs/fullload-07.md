# Full load 07: the fourth and fifth path rounds

`make fullload` ran on the RTL of 5a3a739, which adds the path fixes of runs 14 and 15 to
the RTL of runs/fullload-06.md (c5f7f88): the bridges' local request, reset and down
registers, the frame builder's state flags, the engines' spare record registers, the
dispatch's copy of the engine loads, the lane queue's registered ready, the lane framing's
registered slack, the spy FIFO's fill flag and the register picks. The stimulus and the
cases are unchanged. Both runs pass, each in 73 s of Verilator.

| Figure | 120, c5f7f88 | 120, 5a3a739 | 140, c5f7f88 | 140, 5a3a739 |
|---|---|---|---|---|
| Engine allowance needed, worst lane (ns, of 670) | 530 | 530 | 600 | 540 |
| Truncated regions | 1,974 | 1,978 | 2,255 | 2,257 |
| Expected records not sent | 22,799 | 23,036 | 28,770 | 29,150 |
| Regions with hits (without) | 6,111 (521) | 6,095 (537) | 5,852 (735) | 5,805 (782) |
| Lane bits per slot, mean (99 %) | 938.1 (2,528) | 936.2 (2,528) | 919.1 (2,464) | 916.1 (2,464) |
| Lane slots above 1,600 bits | 556 | 555 | 516 | 515 |
| Latency, mean (99 %, max) in ns | 1,549.9 (1,957.9, 1,958.7) | 1,549.5 (1,958.0, 1,958.7) | 1,583.1 (1,958.1, 1,958.7) | 1,581.1 (1,957.6, 1,958.7) |
| Regions above 2 us | 0 | 0 | 0 | 0 |

| Seed delay | Truncated 120, before / after | Not sent 120, before / after | Truncated 140, before / after | Not sent 140, before / after |
|---|---|---|---|---|
| 0 | 1,486 / 1,490 | 18,262 / 18,471 | 1,594 / 1,594 | 22,147 / 22,455 |
| 1 | 131 / 132 | 1,212 / 1,230 | 334 / 338 | 3,561 / 3,637 |
| 2 | 184 / 183 | 1,673 / 1,670 | 163 / 162 | 1,471 / 1,475 |
| 3 | 173 / 173 | 1,652 / 1,665 | 164 / 163 | 1,591 / 1,583 |

No lane region passed an older one, and no truncated region sat idle for more than 20 ns
after the engine allowance on any lane, at either load. The least seed-to-header time is
658.8 ns and the least trailer-to-header time 756.4 ns at 120 hits, as in fullload-06, so
the latency budget of the specification keeps its figures. The path rounds change the truncation
by a few regions a load.

Not checked: a second Verilator seed.
