# Full load 10: two hits a layer a cycle, and the trailer-to-header time by unit

`make fullload` ran on ea67a69 with the stimulus of runs/fullload-09.md (dense
generator, link 2 at 47 hits an event, seed delay stepped 0 to 3 in quarters). Both runs
pass, in 130 and 124 s of Verilator. "Before" is 622b5d4, whose figures are those of
runs/fullload-09.md line for line. The monitor figures below come from the same two cases
run on copies of the RTL of 622b5d4 and ea67a69 with the monitor added, which reproduce
the reports of `make fullload` exactly. `make fullload` on 5ee324c, which adds the buffer's
overflow check, passes with every figure unchanged and no check message.

## Cause

Every link sends its hits in module order, so the four links walk through the six layers
together, and each layer took one hit a cycle. We put a filing monitor into a copy of the
RTL (not committed). It counts, for every link while its event is pending, the cycles in
which a hit was granted, in which its hit lost its layer to another link, in which it
handled a header or trailer, and in which its buffer was empty. It also prints the time
at which every event is ready (all six layers filed) and the times of each event's last
trailer at the pins, at the converter input, at its pop, and of the marker loads and filed
pulses. At 140 hits link 2 lost 23.5 cycles an event to the other links and was busy 72.7
of the 80 cycles of a slot, so any run of heavy events left a backlog.

## Fix

Each layer now grants two hits a cycle, to the first two links of its round robin that ask
for it, and its output buffer (`router_skid`) holds 16 words in two LUT RAM banks, one for
the first and one for the second word of a cycle. A link loses its turn only when two links
ahead of it want its layer. The buffer still passes one word a cycle to the layer FIFO, so
the layer store is unchanged.

The marker release lost a register stage, and a trailer now counts as routed in the cycle
of its pop, so a layer's marker is loaded one cycle after the last trailer's pop instead of
three.

| Per event, cycles (140 hits) | Link 0 | Link 1 | Link 2 | Link 3 |
|---|---|---|---|---|
| Hits granted | 32.5 | 28.2 | 47.0 | 34.6 |
| Layer taken by other links, before / after | 20.2 / 1.8 | 15.1 / 1.3 | 23.5 / 1.3 | 20.1 / 0.9 |
| Header and trailer, before / after | 2.0 / 2.0 | 2.0 / 2.0 | 2.2 / 2.8 | 2.7 / 3.6 |
| Buffer empty, before / after | 0.1 / 6.0 | 0.8 / 8.5 | 2.7 / 23.0 | 3.2 / 20.5 |

After the change link 2 mostly waits for its own words, which arrive at the link's rate
over the whole slot, and is busy 51.1 of the 80 cycles.

| Event ready after its slot starts (ns) | 120, before | 120, after | 140, before | 140, after |
|---|---|---|---|---|
| Least | 1,612.5 | 1,587.5 | 1,612.5 | 1,587.5 |
| Mean | 1,664.6 | 1,600.4 | 1,787.1 | 1,609.3 |
| 99 % | 1,937.5 | 1,675.0 | 2,437.5 | 1,700.0 |
| Most | 2,175.0 | 1,687.5 | 2,687.5 | 1,800.0 |

## Results

| Figure | 120, before | 120, after | 140, before | 140, after |
|---|---|---|---|---|
| Truncated regions | 2,134 | 2,064 | 2,366 | 2,119 |
| Expected records not sent | 25,421 | 22,239 | 31,474 | 23,802 |
| Last trailer to header, least over the lanes (ns) | 766.4 | 736.4 | 766.4 | 736.4 |
| Seed to header, least (ns) | 668.8 | 668.8 | 668.8 | 668.8 |
| Latency, mean (max) in ns | 1,574.8 (1,958.7) | 1,578.9 (1,958.7) | 1,604.5 (1,958.7) | 1,595.1 (1,958.7) |
| Regions above 2 us | 0 | 0 | 0 | 0 |

| Seed delay | Truncated 120, before / after | Not sent 120, before / after | Truncated 140, before / after | Not sent 140, before / after |
|---|---|---|---|---|
| 0 | 1,530 / 1,465 | 19,503 / 16,373 | 1,618 / 1,534 | 23,814 / 17,975 |
| 1 | 164 / 159 | 1,557 / 1,505 | 345 / 182 | 3,595 / 1,762 |
| 2 | 229 / 229 | 2,171 / 2,171 | 200 / 200 | 1,980 / 1,980 |
| 3 | 211 / 211 | 2,190 / 2,190 | 203 / 203 | 2,085 / 2,085 |

```
PASS full_load_140 (124 s) ok
  lane 0 start: seed to header at least 668.9 ns, last trailer to header at least 736.4 ns
  latency: 6119 regions with hits (468 without), seed to last hit record mean 1595.1 ns, 99% 1957.9 ns, max 1958.7 ns, 0 above 2000 ns
  delay 0: 1635 regions, 1534 truncated, 17975 expected records not sent
  delay 1: 1633 regions, 182 truncated, 1762 expected records not sent
```

Own-slot seeds (delay 0) gain most, from the shorter trailer-to-header time and from
events that are ready on time. Delay 1 at 140 hits falls from 345 to 182 truncated
regions, close to the 159 of 120 hits, because events are now ready at most 1.8 us after
their slot starts, before seeds one slot late reach the seed queue (1.44 to 1.91 us after
the slot of their event starts, runs/fullload-04.md). Delays 2 and 3 do not change, because
those seeds find their events complete either way.

## Trailer to header by unit

The least path of full_load_120 and full_load_140, in ns after the last bit of the event's
last trailer at the pins (events 18, 206 and others, all alike):

| Point | Before | After |
|---|---|---|
| Trailer at the converter input | 126.4 | 126.4 |
| Trailer at the router input | 201.4 | 201.4 |
| Trailer popped | 213.9 | 213.9 |
| Last marker loaded | 251.4 | 226.4 |
| Last layer filed, seen by the router | 488.9 | 463.9 |
| Event ready | 501.4 | 476.4 |
| Region header at the lane pins | 766.4 | 736.4 |

The specification (Trailer to header) turns these into core cycles by unit and splits the
own-slot loss between the requirements' timing and the design. `doc/budgets.py` checks that
the whole core cycles between the converter input and the ready time add up to the two
measured times. We saw it stop with "the core steps of the trailer do not add up to its
ready time" when the layer FIFO was given one cycle instead of three.

We also made the block RAM FIFO (`store_fifo`) fall through into an empty head. That takes
two cycles out of both the link FIFO and the layer FIFO, and the same stimulus gave 686.4 ns
least trailer-to-header, 1,322 and 1,417 regions truncated at delay 0, and events ready at
most 1,750 ns after their slot at 140 hits. It was withdrawn on timing. With the new head
compare after the block RAM output, `tools/ooc_store.sh` gave 112.30 and 106.13 MHz on seeds
1 and 2 (critical path DOB of the FIFO RAM through five LUTs into `head_new`). With the
compare made at the push and stored with the word, and in two other forms, the 6-level
depth check failed at 7 levels on `write_valid -> scrub_bin[3].DI` in the scrubber, logic
that the change does not touch but that the mapping moves.

## Timing alone

| Unit | Commit | Seed | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|---|---|---|
| hit_router | 622b5d4 | 1 | 144.34 | 4,553 | 3,128 | 0 |
| hit_router | ea67a69 | 1 | 113.21 | 6,961 | 2,126 | 204 |
| hit_router | ea67a69 | 2 | 118.79 | 6,961 | 2,126 | 204 |
| layer_store | 622b5d4 (unchanged) | 1, 2 | 114.59, 112.22 | 1,048 | 1,085 | |

The router's worst paths are now the pop (`link_mode -> read_index.CE`, 7 levels, 9.74 ns on
seed 1) and the first word's data into the buffer head (`stage_first -> head_data`, 4
levels). A first version took the buffer's free flags from the count after the loads and
reached 98.32 MHz on 15 levels from a link head through the grants into `free_pair`. The
flags are now picked by the loads from three compares made on the count beforehand.

The router grows by 2,408 LUT4 sites and loses 1,002 flip-flops. The four spare words of
each old buffer were flip-flops, and the 16 words of each new one are 34 TRELLIS_DPR16X4.

## Other checks

On the final RTL: `make tb` 32 of 32 with 98.2 % line coverage of the RTL (3,410 of 3,472
lines, router_skid 53 of 53, hit_router 393 of 397), `tools/mutants.py run` 7 of 7 caught,
`make lint` clean, tb/unit/front 29 of 29, tb/unit/store 13 of 13, budgets 178 of 178.

## Not checked

- Place and route of the whole design with this router. The router alone is 113 MHz
  against 144 before, above the 107 of a third over 80 MHz.
- A second Verilator seed of the full-load runs.
- No unit test aims at the new buffer: two grants in one cycle, a full 16-word buffer with
  the store stalled, or a pair arriving at an empty buffer. The front unit testbench passes
  (29 of 29) and its buffer-rate monitor still holds, but it was written for one word a
  cycle. It also passes with the buffer's credit taken away, because its stalled layer
  never holds 16 words before the marker hold stops its links. The buffer's own overflow
  check fired, and the testbench failed, only once the copy was also cut to four words.
- The filing monitor is not committed, so the per-link and ready-time figures above can be
  repeated only with a copy of it.
- The layer store's timing was not rerun, because its RTL and that of `store_fifo` are those
  of 622b5d4. Its 114.6 and 112.2 MHz are below the 140.7 and 141.2 MHz of
  runs/ooc-store.md (6716f1b), from changes made since then.
