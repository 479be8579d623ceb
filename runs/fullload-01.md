# Full load 01: the E+4 hold falls behind, then the engines saturate

`make fullload` writes full_load_120 and full_load_140 with `tools/gen_cases.sh
--full-load` (1,000 dense events each, link 2 at 47 hits per event, the seed delay stepped
0, 1, 2 and 3 slots in quarters of the run) and runs them through the top-level testbench
in Verilator. The input rate is 120 and 140 M hits/s, with 188 M hits/s of link capacity.

## First run, at 0ce7ba8

Both runs failed. At 140 hits per event the EVENTS counter stopped at 19h, so filing had
stopped for good after 25 events. At 120 hits the regions went wrong from event 1Ah.

The cause was the order in which the query side reported slot markers to the router. A
marker was reported only when it left the window generator, behind every queued seed. In
the first quarter every seed is in its own event's slot, and link 2's 47 hits put each
event's release about 1.4 us after its slot start, so both engines held seeds of E until
E was released. The marker behind E's four seeds reached the router about 1.2 us late,
E+4 opened late, and the lag grew by 0.5 to 0.9 us an event. After about 25 events the
seed queue and the seed receiver FIFO were full, and the FIFO dropped slot marker 19h.
The window of event 15h could then never close, 19h never opened, and both engines waited
for it with the marker that would free them queued behind their seeds.

## Fix and second run, at 0ee2fdd

A slot marker is now reported when it enters the seed queue, and a seed counts in
`column_reading` from the moment it is queued, as long as its column holds its event, so
every legal seed of E still holds the column. The directed case full_load_short (34
events) fails on the old RTL and passes on the new.

| Run | Before | After |
|---|---|---|
| full_load_short | fail, EVENTS reads 19h, expected 22h | pass |
| full_load_120 | fail from event 1Ah | pass |
| full_load_140 | fail, EVENTS reads 19h, expected 3E8h | pass |

The testbench accepts a truncated region only when its shortest missing record could not
have left by 2 us less the 70 ns deadline margin, so every truncation below was needed by
the design's timing, but many regions are truncated:

| Run | Lane regions | Truncated regions | Expected records not sent |
|---|---|---|---|
| full_load_120 | 6,558 | 1,728 | 17,962 |
| full_load_140 | 6,598 | 2,128 | 27,888 |

The two engines took about 39 core cycles a seed on average over 3,941 seeds, so four seeds
take 79 of the 80 cycles of a slot and the engines have almost no headroom at full load.
Own-slot seeds also wait for their event's release, which the budget in doc/spec.rst
already puts past the deadline behind a 47-hit link (DR-3, DR-18).

## Not measured

At 0ee2fdd the testbench did not yet report the latency from seed to last hit as a
distribution, the lane load in bits, or the truncated hits by seed delay. They are measured
in the next section. The run took about a minute of simulation for each 1,000-event case.

## Latency and lane load

The testbench now ends every case with a few `REPORT` lines, which `tools/run_tb.py` copies
under the case's result and into `report.txt` in the case's build folder. They do not change
the verdict. We ran `tools/gen_cases.sh --full-load` and both full-load cases on the RTL of
b7d3d4c, and both passed in about 70 s each.

The figures are taken at the pins:

- Input rate is the hit words sent on the four links over the event headers sent, at 1 MHz.
- Lane load is the bits that a lane sent for the regions whose seeds arrived in one slot
  (header 80, trailer 16, short record 32, long record 48), over every slot marker sent and
  every lane, empty lane slots included. Truncated records are not in it, so it is below the
  demand that the model counts.
- Latency runs from the last bit of a seed to the end of the last hit record of its region
  on one lane. Regions that sent no hit record are left out.
- The delay is the arrival slot of the seed less its event number.

```
REPORT input: 143773 hit words (links 33788 28210 47000 34775) in 1000 events, 143.8 M hits/s
REPORT lane load: 4016 lane slots, bits per slot mean 927.1, 99% 2464, max 2752, 521 above the 1600-bit budget
REPORT latency: 5808 regions with hits (790 without), seed to last hit record mean 1576.8 ns, 99% 1962.9 ns, max 1963.7 ns, 0 above 2000 ns
```

| Figure | full_load_120 | full_load_140 |
|---|---|---|
| Hit words sent (link 0, 1, 2, 3) | 30,250, 24,516, 47,000, 30,736 | 33,788, 28,210, 47,000, 34,775 |
| Input rate | 132.5 M hits/s | 143.8 M hits/s |
| Lane bits per slot, mean (99 %, max) | 952 (2,560, 2,752) | 927 (2,464, 2,752) |
| Lane slots above 1,600 bits | 516 of 4,016 | 521 of 4,016 |
| Regions with hits (without) | 6,216 (342) | 5,808 (790) |
| Latency, mean (99 %, max) | 1,541.0 ns (1,962.9, 1,963.7) | 1,576.8 ns (1,962.9, 1,963.7) |
| Regions above 2 us | 0 | 0 |

| Seed delay | Regions 120 | Truncated 120 | Records not sent 120 | Regions 140 | Truncated 140 | Records not sent 140 |
|---|---|---|---|---|---|---|
| 0 | 1,652 | 1,339 | 14,211 | 1,699 | 1,609 | 22,965 |
| 1 | 1,605 | 98 | 865 | 1,623 | 171 | 1,732 |
| 2 | 1,671 | 184 | 1,968 | 1,633 | 138 | 1,227 |
| 3 | 1,630 | 107 | 918 | 1,643 | 210 | 1,964 |
| All | 6,558 | 1,728 | 17,962 | 6,598 | 2,128 | 27,888 |

The totals agree with the lane counts of the second run above, so the RTL behaves as it did
at 0ee2fdd. No hit record left later than 1,964 ns after its seed, so the 2 us deadline holds
at both loads, but only by truncation. Own-slot seeds carry most of the loss: 81 % of their
regions are truncated at 120 hits and 95 % at 140, against 6 to 13 % for seeds one to three
slots late. This fits the wait for the event's release behind link 2 described above.

Note that the 120-hit case puts 132.5 M hits/s on the pins, not 120, because link 2 is held
at 47 hits per event in both cases. The lane load misses the 1,600-bit budget at its 99 %
point in both cases even after truncation, and about 13 % of lane slots are above it. We
did not run either case with other Verilator seeds. Of the 18 cases in tests/cases, only
smoke, dense and full_load_short were run again with the new testbench, and they passed.
