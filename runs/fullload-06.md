# Full load 06: the third round of path fixes

`make fullload` ran on the RTL of c5f7f88, which adds the path fixes taken from the routed
end points of run 10 (runs/engine-paths-01.md, runs/query-top-paths-01.md, runs/ooc-spy.md
runs 18 to 20, and the FIFO, lane, host-port and router fixes of the same round) to the RTL
of runs/fullload-05.md (15ab829). The stimulus and the cases are unchanged. Both runs pass,
each in 64 s of Verilator.

The round adds cycles on the way from the seed to the lane: the engines' merge buffers
(two cycles to the end entry, one a record), the multicast buffers' registered push and read
data (two cycles), the dispatch from registered ready flags (one cycle of engine period),
and the registered read ports of the seed FIFO and the lane queues (a core and a lane
cycle). Regions close to their deadline lose a few more records, nearly all of them
own-slot seeds (delay 0).

| Figure | 120, 15ab829 | 120, c5f7f88 | 140, 15ab829 | 140, c5f7f88 |
|---|---|---|---|---|
| Engine allowance needed, worst lane (ns, of 670) | 550 | 530 | 500 | 600 |
| Truncated regions | 1,831 | 1,974 | 2,115 | 2,255 |
| Expected records not sent | 19,879 | 22,799 | 25,593 | 28,770 |
| Regions with hits (without) | 6,193 (439) | 6,111 (521) | 5,963 (624) | 5,852 (735) |
| Lane bits per slot, mean (99 %) | 961.4 (2,560) | 938.1 (2,528) | 944.4 (2,496) | 919.1 (2,464) |
| Lane slots above 1,600 bits | 560 | 556 | 525 | 516 |
| Latency, mean (99 %, max) in ns | 1,514.9 (1,957.9, 1,958.7) | 1,549.9 (1,957.9, 1,958.7) | 1,553.7 (1,958.1, 1,958.7) | 1,583.1 (1,958.1, 1,958.7) |
| Regions above 2 us | 0 | 0 | 0 | 0 |

| Seed delay | Truncated 120, before / after | Not sent 120, before / after | Truncated 140, before / after | Not sent 140, before / after |
|---|---|---|---|---|
| 0 | 1,403 / 1,486 | 15,889 / 18,262 | 1,528 / 1,594 | 19,757 / 22,147 |
| 1 | 115 / 131 | 1,080 / 1,212 | 306 / 334 | 3,167 / 3,561 |
| 2 | 160 / 184 | 1,444 / 1,673 | 137 / 163 | 1,273 / 1,471 |
| 3 | 153 / 173 | 1,466 / 1,652 | 144 / 164 | 1,396 / 1,591 |

No lane region passed an older one, and no truncated region sat idle for more than 20 ns
after the engine allowance on any lane, at either load. The least seed-to-header time is
658.8 ns and the least trailer-to-header time 756.4 ns at 120 hits (the least over the four
lanes), against 611.3 and 716.4 ns in runs/fullload-05.md. The latency budget of the
specification now takes these two figures as they are, with no cycles added for later
changes, so its own-slot column is a built figure: 18.3 core cycles past the deadline, where
the previous budget gave 12.7.

The engine allowance of the testbench rose from 640 to 670 ns with the dispatch from
registered ready flags (runs/query-top-paths-01.md). At 140 hits lane 0 needs 600 ns of it,
so 70 ns are left.

Not checked: a second Verilator seed.
