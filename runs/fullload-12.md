# Full load 12: release 1.1 RTL, with the counter read wait

`make fullload` on the RTL of 440e714 (the module hit mask, the occupancy counters and the
two restructured core paths of release 1.1) passes both runs. The target now also reads word
0 of one bin of the busiest layer every 2 us through the simulation bus
(`+occupancy_probe=26`) and fails if an answer comes later than the 26 core cycles from
request to answer that every other core register takes.

```
REPORT occupancy read wait: 413 reads of layer 5, worst 26 core cycles from request to answer, bound 26
REPORT input: 130408 hit words (links 28468 24205 47000 30735) in 1000 events, 130.4 M hits/s
REPORT latency: 6103 regions with hits (480 without), seed to last hit record mean 1593.4 ns, 99% 1957.9 ns, max 1958.7 ns, 0 above 2000 ns
REPORT occupancy read wait: 413 reads of layer 5, worst 26 core cycles from request to answer, bound 26
REPORT input: 142219 hit words (links 32457 28200 47000 34562) in 1000 events, 142.2 M hits/s
REPORT latency: 6028 regions with hits (513 without), seed to last hit record mean 1611.6 ns, 99% 1957.9 ns, max 1958.7 ns, 0 above 2000 ns
```

| Figure | Release 1.0 (09f5f31, runs/fullload-11.md) | Release 1.1 (440e714) |
|---|---|---|
| Input at 120 / 140 hits | 130.4 / 142.2 M hits/s | 130.4 / 142.2 M hits/s |
| Engine allowance needed at 120 / 140 | 630 / 610 ns of 670 | 630 / 400 ns of 670 |
| Regions truncated at 120 / 140 | 2,150 of 6,583 / 2,253 of 6,541 | 2,167 of 6,583 / 2,245 of 6,541 |
| Worst seed to last hit record | 1,958.7 ns | 1,958.7 ns |
| Counter read wait, worst | not measured | 26 core cycles, as every register |

The mask is all zero in these cases, so the figures should match release 1.0 wherever the
counters and the restructured paths do not change the timing. They differ in the truncated
regions (17 more at 120 hits, 8 fewer at 140) and in the allowance at 140 hits. We have not
traced which change moved them. The counter wait is the figure that the specification bounds:
a word 0 read waits at most 15 counts for its slot, so it is always answered with the other
registers, and 413 reads a run under the E+4 hold at 140 hits never came later.

The runs took 69 and 59 s, because the tables now go in by the testbench's backdoor. The
stimulus was written by `tools/gen_cases.sh --full-load` and is not committed.
