# Full load 08: the lane queue slice

`make fullload` ran on the RTL of 665ecbd, which adds the sixth path round to the RTL of
runs/fullload-07.md (5a3a739): a register slice between each lane queue and its framing,
the seed FIFO's registered drop event and the engines' spare record register loaded on
every fill. The stimulus and the cases are unchanged. Both runs pass, in 69 and 71 s of
Verilator.

The slice adds one lane cycle between the queue and the pins, so the least seed-to-header
time rises from 658.8 to 668.8 ns and the least trailer-to-header time from 756.4 to
766.4 ns at 120 hits. The latency budget of the specification takes the new figures, and
the own-slot slack moves from -18.3 to -19.1 core cycles.

| Figure | 120, 5a3a739 | 120, 665ecbd | 140, 5a3a739 | 140, 665ecbd |
|---|---|---|---|---|
| Engine allowance needed, worst lane (ns, of 670) | 530 | 530 | 540 | 540 |
| Truncated regions | 1,978 | 2,010 | 2,257 | 2,280 |
| Expected records not sent | 23,036 | 23,600 | 29,150 | 29,760 |
| Regions with hits (without) | 6,095 (537) | 6,074 (558) | 5,805 (782) | 5,771 (816) |
| Lane bits per slot, mean (99 %) | 936.2 (2,528) | 931.7 (2,528) | 916.1 (2,464) | 911.2 (2,464) |
| Lane slots above 1,600 bits | 555 | 555 | 515 | 515 |
| Latency, mean (99 %, max) in ns | 1,549.5 (1,958.0, 1,958.7) | 1,555.2 (1,957.9, 1,958.7) | 1,581.1 (1,957.6, 1,958.7) | 1,585.6 (1,957.9, 1,958.7) |
| Regions above 2 us | 0 | 0 | 0 | 0 |

| Seed delay | Truncated 120, before / after | Not sent 120, before / after | Truncated 140, before / after | Not sent 140, before / after |
|---|---|---|---|---|
| 0 | 1,490 / 1,510 | 18,471 / 18,938 | 1,594 / 1,600 | 22,455 / 22,902 |
| 1 | 132 / 136 | 1,230 / 1,253 | 338 / 350 | 3,637 / 3,727 |
| 2 | 183 / 187 | 1,670 / 1,712 | 162 / 164 | 1,475 / 1,513 |
| 3 | 173 / 177 | 1,665 / 1,697 | 163 / 166 | 1,583 / 1,618 |

No lane region passed an older one, and no truncated region sat idle for more than 20 ns
after the engine allowance on any lane, at either load. The extra lane cycle costs about 30
truncated regions at 120 hits and 20 at 140, nearly all of them own-slot seeds.

Not checked: a second Verilator seed.
