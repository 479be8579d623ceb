# Full load 04: filing takes the whole event slot at 140 hits

`make fullload` at 392561a failed full_load_140 on the engine-wait rule of the testbench,
and delay 1 truncated 855 of 1,633 regions against 132 in runs/fullload-03.md. The stimulus
is that of the committed generator (dense events whose cluster hits merge within two strips,
7ed3e15), link 2 at 47 hits per event and the seed delay stepped 0, 1, 2 and 3 slots in
quarters of the run. "Before" is 392561a and "after" is 7a8e0db.

```
ERROR 2301026.2 ns: lane 2 region 855 (event 1d2 seed 3), lane2.txt line 17765: truncated, but the lane was idle for 30.0 ns after 2300287.5 ns, when the region could have started
REPORT lane 2 allowance: engine allowance 640 ns, 650 ns needed
REPORT delay 1: 1633 regions, 855 truncated, 12098 expected records not sent
```

## Cause

We put a monitor into a copy of the RTL (not committed) that printed each slot marker,
seed, pool entry, dispatch, event open, trailer, event done and the cycle at which every
layer of an event was ready, and we printed every region's header and trailer time at
the testbench's lane receiver.

The failing region was not held by dispatch. Event 1d2 had all layers ready at 2,299,438 ns,
and its fourth seed was loaded 250 ns later, one engine period behind the first two. Over
the run, seeds went to an engine a median 50 ns and at most 300 ns after their event was
ready, which is the wait that the allowance covers. Its header reached lane 2 1,220 ns after
dispatch because the lane was draining five regions ahead of it that had passed their
deadline before their header was sent. Each sent no record and still took 210 to 300 ns,
because a truncated region passes all its entries through the lane queue at the core's one
entry per cycle.

| Lane 2 region | Event, seed | Header (ns) | Trailer (ns) | Records sent |
|---|---|---|---|---|
| 850 | 1d1, 0 | 2,299,467.5 | 2,299,677.5 | 0 |
| 851 | 1d1, 1 | 2,299,707.5 | 2,299,977.5 | 0 |
| 852 | 1d1, 2 | 2,300,007.5 | 2,300,267.5 | 0 |
| 853 | 1d2, 0 | 2,300,297.5 | 2,300,577.5 | 0 |
| 854 | 1d2, 1 | 2,300,607.5 | 2,300,877.5 | 0 |
| 855 | 1d2, 3 | 2,300,907.5 | 2,301,017.5 | 0 |

The 30 ns that the testbench counted are three gaps of 10 ns between these regions. Behind a
region that sent no record the lane queue is empty, and the next region's two header
entries arrive at the core's rate of one per 12.5 ns, so the trailer is followed by two
lane cycles without a symbol instead of the one that the idle rule leaves out (DR-45). In
the run, 388 of 794 region starts behind a region without records had the second cycle,
against 190 of 3,574 behind regions that sent records. The allowance therefore fails when
three such starts fall into the window after a region could have started.

Those chains come from events whose layers were ready late. Link 2's trailer reaches the
router about 1,340 ns after its slot starts, and the earliest that any event was ready was
1,600 ns. On average an event was ready 2,035 ns after its slot start, in the delay-1
quarter 2,393 ns, and at worst 3,288 ns. With delay 1 the seeds of event E reach the seed
queue 1,440 to 1,910 ns after slot E starts, so they now wait for their event, and about
half of their regions are truncated, as most regions of delay 0 always were. The lag comes from filing. Every
event took 78.0 core cycles on average from its open to its last trailer and two more to the
next open, the whole 80-cycle slot, so any run of heavy events leaves a backlog that later
events never work off.

| Per event, full_load_140 at 392561a | Link 0 | Link 1 | Link 2 | Link 3 |
|---|---|---|---|---|
| Hits granted (cycles) | 32.5 | 28.2 | 47.0 | 34.6 |
| Layer taken by another link (cycles) | 20.4 | 15.4 | 23.9 | 20.7 |
| Header and trailer (cycles) | 4.0 | 4.0 | 4.0 | 4.0 |
| No word in the buffer (cycles) | 0.0 | 0.2 | 0.9 | 1.2 |

The layers were never full and the marker hold never stopped a hit. Layer 5 took 30.9 hits
an event. The router's own record (runs/ooc-front.md) gives about seven cycles between the
last trailer of one event and the first hit of the next since the router was pipelined
(49151cb), and takes that as small against 80. At 140 hits from the merged-cluster
generator it is not.

Both changes since runs/fullload-03.md play a part, the generator most. The cases written by
the generator of 0b103b2 pass on the RTL of 392561a, with 600 ns needed and 178 regions of
delay 1 truncated at 140 hits. The unit figures still match the derived allowance:
tb/unit/query latency at 392561a measures an engine period of 25 cycles, dispatch to header
3 to 4 and engine to lane port 4, the figures of the specification, so two periods and a
cycle are still 637.5 ns, 640 ns on the lane grid, and we left the allowance alone.

## Fix

A link that waits at the header of the event that is being opened now joins in the open
cycle (`join_open` in `rtl/hit_router.sv`). Before, its header class had to be taken again
after the open, which cost two cycles for every event. A hit can now reach the arbiters two
cycles after `open_event`, and the hold that the open raises on a layer whose older marker
is still unwritten is set in that cycle. A link whose header arrives after the open still
joins through its class as before.

Out of context (`tools/ooc_router.sh`, seed 1, 107 MHz) the router reaches 139.66 MHz with
4,089 LUTs after the fix and 127.42 MHz with 4,082 before, six LUT levels at most in both,
and no path through the header takes among the worst 20. The top-level testbench passes 28
runs with reset_eth and reset_sram as the listed misses, tb/unit/front passes 23 of 23,
tb/unit/query 12 of 12, the four-state Icarus run and `tools/flow.sh pack` pass, and the
planted fault M2 in the router is still caught.

With the fix, header and trailer cost link 2 2.3 cycles an event instead of 4.0, and links
now run out of words at times (3.1 cycles an event for link 2), so filing has some room. An
event was ready 1,786 ns after its slot start on average, 1,899 ns in the delay-1 quarter,
and at worst 2,812 ns.

## Results

`make fullload` at 7a8e0db gave the same figures as the runs of the cases that it had
written before.

```
REPORT lane 1 allowance: engine allowance 640 ns, 550 ns needed
REPORT lane 2 allowance: engine allowance 640 ns, 500 ns needed
REPORT latency: 5997 regions with hits (590 without), seed to last hit record mean 1540.7 ns, 99% 1957.9 ns, max 1958.7 ns, 0 above 2000 ns
REPORT delay 1: 1633 regions, 294 truncated, 3058 expected records not sent
```

| Run | Verdict before | Verdict after |
|---|---|---|
| full_load_120 | pass | pass |
| full_load_140 | fail, lane 2 idle 30 ns past the allowance | pass, no region idle past the allowance |

| Figure | 120 before | 120 after | 140 before | 140 after |
|---|---|---|---|---|
| Allowance needed, worst lane (ns) | 530 | 560 | 650 | 550 |
| Truncated regions | 1,806 | 1,767 | 2,709 | 2,059 |
| Expected records not sent | 19,816 | 19,014 | 39,171 | 24,739 |
| Regions with hits (without) | 6,191 (441) | 6,221 (411) | 5,262 (1,325) | 5,997 (590) |
| Lane bits per slot, mean (99 %) | 961.9 (2,528) | 968.2 (2,560) | 836.2 (2,400) | 951.2 (2,496) |
| Lane slots above 1,600 bits | 560 | 561 | 450 | 531 |
| Latency, mean (99 %, max) in ns | 1,504.2 (1,957.9, 1,958.7) | 1,499.5 (1,958.0, 1,958.7) | 1,557.4 (1,958.0, 1,958.7) | 1,540.7 (1,957.9, 1,958.7) |
| Regions above 2 us | 0 | 0 | 0 | 0 |

| Seed delay | Regions 120 / 140 | Truncated 120, before / after | Not sent 120, before / after | Truncated 140, before / after | Not sent 140, before / after |
|---|---|---|---|---|---|
| 0 | 1,613 / 1,635 | 1,389 / 1,365 | 15,940 / 15,232 | 1,587 / 1,498 | 24,553 / 19,161 |
| 1 | 1,664 / 1,633 | 122 / 107 | 1,122 / 1,028 | 855 / 294 | 12,098 / 3,058 |
| 2 | 1,686 / 1,649 | 147 / 147 | 1,364 / 1,364 | 132 / 132 | 1,200 / 1,200 |
| 3 | 1,669 / 1,670 | 148 / 148 | 1,390 / 1,390 | 135 / 135 | 1,320 / 1,320 |

The cases of the generator of 0b103b2 also pass after the fix. At 140 hits they need 590 ns
and truncate 128 regions of delay 1, against 600 ns and 178 before the fix and 132 in
runs/fullload-03.md.

## Not checked

- Filing at 140 hits is still close to the slot. Delay 1 loses 294 regions against 132 in
  runs/fullload-03.md, and an event is still ready up to 2.8 us after its slot starts.
  Round robin costs link 2 about 23 cycles an event, and we did not try an arbitration that
  favours the link with the most words left.
- The second idle cycle behind a region without records is still counted by the idle rule.
  The 140-hit run passes with 90 ns to spare, but that margin depends on how many such
  region starts fall into the window.
- The least trailer-to-header time is now 706.4 ns at 120 hits, against the 638.9 ns of
  the latency budget in the specification, so the own-slot column of that budget is about
  5.4 cycles optimistic. We did not update the budget.
- The monitor that gave the filing figures is not part of the testbench. We ran one
  Verilator seed, and each case took about 90 s.
