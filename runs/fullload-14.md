# Full load 14: the trailer-to-header cuts together

`make fullload` on the RTL of 451a0d1, which merges the release 1.2 cuts of the receiver and
link FIFO, the converter, the hit router, the layer store, the query side and the lane
transmitter, passes both runs. The stimulus is that of runs/fullload-13.md (seeds 120 and
140), so the tables compare like with like. The run was made on the merge of the lane cuts;
the later commits to 451a0d1 change no RTL.

```
REPORT lane 0 start: seed to header at least 588.9 ns, last trailer to header at least 499.3 ns
REPORT delivered total: 112870 of 126274 expected records sent before the deadline, 89.38 %, 1300 of 6583 regions truncated
REPORT delivered total: 115673 of 130451 expected records sent before the deadline, 88.67 %, 1412 of 6541 regions truncated
REPORT latency: 6389 regions with hits (194 without), seed to last hit record mean 1539.6 ns, 99% 1957.5 ns, max 1958.7 ns, 0 above 2000 ns
```

| Figure | Release 1.1 (runs/fullload-13.md) | Cuts together (451a0d1) |
|---|---|---|
| Least last trailer to header, 120 / 140 hits | 736.6 / 736.6 ns | 499.1 / 498.9 ns |
| Least seed to header | 668.8 ns | 588.8 ns |
| Delivered, delay 0, 120 / 140 | 42.96 / 40.75 % | 72.93 / 69.82 % |
| Delivered, delays 1 to 3, 120 | 94.20 / 91.64 / 92.15 % | 95.83 / 94.08 / 94.10 % |
| Delivered, delays 1 to 3, 140 | 92.97 / 92.87 / 92.26 % | 95.05 / 95.04 / 94.41 % |
| Delivered, total, 120 / 140 | 80.59 / 79.90 % | 89.38 / 88.67 % |
| Not sent, design share, 120 / 140 | 22,526 / 24,186 | 11,418 / 12,748 |
| Regions truncated, 120 / 140 | 2,167 / 2,245 | 1,300 / 1,412 |
| Engine allowance needed, 120 / 140 | 630 / 400 ns | 270 / 280 ns of 670 |
| Worst seed to last hit record | 1,958.7 ns | 1,958.7 ns |
| Counter read wait, worst | 26 cycles | 26 cycles |

The design's share of the records not sent halves at both loads. Own-slot seeds (delay 0)
still lose 7,213 and 8,422 records where the zero-latency schedule loses 1,083 and 1,274,
so most of the remaining design loss is still theirs. The directed case own_slot_47 gives
40.6 core cycles from the last trailer to the header (507.7 ns), against 59.0 on release 1.1,
and sends 164 of its 168 expected records instead of 82.

No record left later than 2 us, and no lane was idle after a truncated region could have
started. The runs were not repeated on another stimulus seed, and no place and route of
this RTL has been made.
