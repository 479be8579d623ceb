# Query top paths 01: dispatch, seed pool and multicast buffers

Place-and-route run 10 (15ab829) missed clk_core on every seed. Among its worst groups, four
start or end in the top of the query unit, the window generator or the multicast router
(`tools/worst_paths.py` on seeds 1 and 4):

```
 13.81 ns     1 ends  u_core.u_query.g_engine[0].u_engine.reading -> u_core.u_query.pick_expired.DI
 12.88 ns    96 ends  u_core.u_query.g_engine[*].u_engine.send_head -> ...u_multicast.g_engine[*].g_lane[*].u_buffer.wr_ptr[*].CE
 12.53 ns    36 ends  u_core.u_query.g_engine[0].u_engine.send_mask[*] -> ...u_buffer.wr_ptr[*].CE
 12.19 ns    72 ends  u_core.u_query.u_window.slot_mask[*] -> u_core.u_query.pool_mem.WRE
 11.87 ns   130 ends  ...u_multicast.g_engine[*].g_lane[*].u_buffer.mem -> ...u_buffer.g_half[*].stage.WD
 10.86 ns    32 ends  u_core.u_query.pool_valid -> u_core.u_query.pool_mem.WRE and WAD
```

## Causes and fixes

Dispatch. An engine's `ready` is decoded from its read unit and bank state in the engine's
box and crossed the die into the free test, the dispatch, the candidate mask, the oldest
entry and the pick registers. The pick now takes a registered copy of both engines' ready
flags (`engine_ready_near`). The copy shows an engine ready for two cycles after its load,
so the engine is masked for those two cycles (`load` and `load_1`). An engine that frees
is dispatched to a cycle later, so the engine period grows from 25 to 26 cycles. With the
ready path gone, the next path into the pick was local logic of ten LUT levels from
`pool_valid` (10.86 ns in the first out-of-context run below). The valid and blocked test
of each entry is now a register (`waiting`) taken from the next state of the pool, and the
pick is kept one-hot, so the pick index is encoded after its register and not before.

Seed pool. The pool's window RAM is 58 LUT RAM cells wide, and its write enable was the
window generator's valid, marker and lane-mask test behind the slot select, then a fanout
over the whole RAM. The window is now written a cycle after its entry is taken, from
registers beside the RAM. An entry is dispatched three cycles after it is taken at the
earliest, so the RAM write is always in time. The window generator also keeps a flag per
slot that its lane mask is not zero, so the pool write no longer ORs the mask.

Multicast buffers. The engine's accept, taken beside the engine from its room copies, went
across the die into the write pointers and write enable of up to four lane buffers. The
push (entry, half and write) is now registered in each buffer, and room is kept seven
entries short of full instead of six, so the highest level stays where it was. The block
RAM's read data (4.8 ns clock to output) went straight into the output stage's LUT RAM,
and it now passes a register first. Three reads are then in flight, so the output stage
grows to five entries (eight deep in LUT RAM) to keep one entry a cycle for the lane.
Both add a cycle from the engine output to the lane port, which is 7 cycles now.

## Figures

The unit testbench of the query side (12 tests) passes after each commit. Its busy_order
test now fails on any buffer level above 256, and it reports the highest level, 252. With
room at 254 instead of 249 the same test fails at level 257, so the check works. The
latency test measures the engine period as the cycles from a dispatch until the engine is
free for the next one (`engine_free`).

| Figure | 15ab829 | This change |
|---|---|---|
| Engine output to the lane port (core cycles) | 5 | 7 |
| Engine period, full window (core cycles) | 25 | 26 |
| Seed pool entry to dispatch (core cycles) | 3 | 3 |
| Highest lane buffer level, busy_order | not measured | 252 |
| Engine allowance of the testbench (ns) | 640 | 670 |

The budgets of the specification follow from these figures (`make budgets`). The
own-slot case was already over its deadline and is now 11.9 core cycles over, and the
case behind four released seeds is 7.9 over instead of 3.9.

Out of context, `tools/ooc_query.sh` (seed 1, 107 MHz target, which every run of the unit
has missed) gave 95.2 MHz on f6faef4, 89.6 MHz on 7b1d9b9 and 98.2 MHz on 90436f2, with
the worst path inside the engines (`g_layer[*].slot_level` into `record`) every time. The
final RTL was also placed and routed with the same synthesis and nextpnr command by hand,
with one thread and with `--write` and `--sdf` added so that the routed end points could be
grouped as in run 10. It gave the same 98.2 MHz. 7b1d9b9 was routed the same way once more for its
groups. The groups of this change:

| Group | Run 10, full device | Out of context, 7b1d9b9 | Out of context, final |
|---|---|---|---|
| engine `ready` to `pick_valid`, `pick_index`, `pick_expired` | 13.81 ns | not listed | 8.15 ns, from `engine_ready_near` |
| `pool_valid` to the pick registers | hidden behind the row above | 10.86 ns | 6.99 ns, `engine_ready_near` to `pick_entry` |
| engine `send_head`, `send_mask` to `u_buffer.wr_ptr` | 12.88 ns | 8.33 ns, to `u_buffer.write` | 7.54 ns, to `u_buffer.write` |
| `u_buffer.mem` to the output stage | 11.87 ns | 7.68 ns, to `stage_data` | 7.94 ns, to `stage_data` |
| `u_window.slot_mask`, `pool_valid` to `pool_mem` | 12.19 ns | below 6.5 ns | below 6.5 ns |
| `pool_valid` to `pool_older`, `pool_blocked` | 10.77 ns | 7.79 ns | 8.05 ns |

The out-of-context placement is denser than the full device, so these figures rank the
paths and do not replace a routed run of the whole design. The longest path of the query
top that is left is the seed queue's read pointer through the window generator's take into
`queued` (10.12 ns out of context), which did not show in run 10.

## Full load

`make fullload` on 90436f2 (the same stimulus and cases as runs/fullload-05.md) passes at
120 and 142 M hits/s. Both runs gave the same figures on c9c4045, before the one-hot pick.
The two cycles on the engine to lane path move every header 25 ns later, and the regions
that were already close to their deadline, most of them own-slot seeds (delay 0), lose a
few more records.

| Figure | 120, 15ab829 | 120, 90436f2 | 140, 15ab829 | 140, 90436f2 |
|---|---|---|---|---|
| Allowance needed, worst lane (ns) | 550 | 530 | 500 | 350 |
| Truncated regions | 1,831 | 1,914 | 2,115 | 2,191 |
| Expected records not sent | 19,879 | 21,170 | 25,593 | 27,003 |
| Regions with hits (without) | 6,193 (439) | 6,166 (466) | 5,963 (624) | 5,927 (660) |
| Lane bits per slot, mean (99 %) | 961.4 (2,560) | 951.1 (2,528) | 944.4 (2,496) | 933.2 (2,464) |
| Latency, mean (99 %, max) in ns | 1,514.9 (1,957.9, 1,958.7) | 1,530.8 (1,957.9, 1,958.7) | 1,553.7 (1,958.1, 1,958.7) | 1,568.1 (1,958.0, 1,958.7) |
| Regions above 2 us | 0 | 0 | 0 | 0 |
| Truncated with seed delay 0, 1, 2, 3 | 1,403, 115, 160, 153 | 1,458, 122, 170, 164 | 1,528, 306, 137, 144 | 1,566, 324, 148, 153 |

The least seed-to-header time is 636.3 ns and the least trailer-to-header time 746.4 ns at
120 hits, 25.0 and 30.0 ns later than in runs/fullload-05.md.

Not checked: a routed run of the whole design, which is left to the next place-and-route
run, and a second Verilator seed of the full-load cases.
