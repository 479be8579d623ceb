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

The testbench does not yet report the latency from seed to last hit as a distribution, the
lane load in bits, or the truncated hits by seed delay, so those figures of the full-load
run are missing. The run took about a minute of simulation for each 1,000-event case.
