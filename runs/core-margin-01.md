# Core margin 01: the spy merger slice and the multicast order room

Run 28 (b41958a) closes the core at 81.2 MHz on seed 2 and misses it at 75.1 MHz on seed 4.
We read both paths from `tools/worst_paths.py` on the routed seeds 2 and 4.

```
   12.32 ns  u_spy.u_capture.g_fifo[4].u_merge_slice.out_valid -> ...u_merge_slice.spare_valid.LSR   4 LUTs, 10.66 ns route
   12.28 ns  u_core.u_query.u_multicast.g_lane[2].order_rd -> u_multicast.order_room.DI               carry and 3 LUTs, 10.10 ns route
   13.45 ns  u_core.u_query.u_multicast.g_lane[2].order_wr -> u_multicast.order_room.DI   (seed 4)  7.54 ns in one net, (82,2) to (8,79)
```

Multicast. Each lane compared `order_wr - order_rd` with 60 in a carry chain beside its
counters, and the four results met in one `order_room` register on the far side of the die.
Each lane now keeps a level counter and a registered space flag, set from the level that the
counter takes at the same edge, so the flag equals `order_level < 60` in every cycle and
`order_room` is the AND of four flip-flops. No cycle moves at the unit's ports.

Spy. The merger's pop of a slice used the slice's own valid flag, went through logic shared
with the merger's word selection near the capture FIFO, and came back into the slice's
set/reset input and the clock enables of 37 spare bits. The slice now takes the pop without
the empty test (an empty slice loads anyway), the pop starts from a streaming flag per source
that stands for the merger's state and choice, and `stream_slice` loads its spare word while
empty and computes the spare flag with its reset in the data input. This changes every user of
`stream_slice` (lane queue, seed slice, ring input) in structure but not in behaviour.

Logic levels in the synthesized spy netlist (seed 1 netlist, LUTs from the slice flag):

| Path of g_fifo[4].u_merge_slice | Before | After |
|---|---|---|
| out_valid to spare_valid | 4 (LSR) | 2 (DI) |
| out_valid to out_data and out_valid enables | 3 | 1 |
| pop to spare_data enables | 37 loads | none |
| out_data to spare_valid | 5 (LSR) | 5 (DI) |

The group from the slice's head bits is as deep as before, because synthesis shares the pop
with the merger's leave and control-count logic. It gave 11.31 ns on seed 4 of run 28
(g_fifo[7]) and is left open.

## Out of context

`tools/ooc_spy.sh SEED` and `tools/ooc_query.sh SEED`, before on 1989a14 and after on
bbefb0d, at most three jobs side by side. Fmax in MHz.

| Unit, seed | Clock | Before | After |
|---|---|---|---|
| spy 1 | core, lane | 130.55, 138.54 | 120.53, 136.72 |
| spy 2 | core, lane | 123.41, 138.14 | 130.53, 132.66 FAIL |
| spy 3 | core, lane | 129.22, 139.16 | 131.98, 137.67 |
| query 1 | core | 115.6 | 112.4 |
| query 5 | core | 109.5 | 108.6 |

The worst core path of the spy alone is the merger's `selected` through the head multiplexer
into `part_words` on both netlists (6 LUTs, 7.66 and 8.30 ns on seed 1), which the change does
not touch, so the spread is placement. On seed 2 the lane clock misses 133.33 MHz by 0.67 MHz
on the capture FIFO's block RAM into its head register (4.85 ns clock to out, one LUT), a
path the change does not touch either. Query seeds 2 to 4 and spy seed 4 were not run.

## Checks

- `tools/lint.sh` clean.
- `tb/unit/query/run.sh` 17 of 17 with the new `order_full` case, which fills lane 1's order
  to 60 regions (no earlier case passed level 56). Its notes for the other 16 runs equal those
  of 1989a14. Dropping the level-60 term, or the push test at level 59, stops `order_full` on
  the flag check.
- `tb/unit/spy/run.sh` 26 of 26, every figure equal to 1989a14. A streaming flag that is not
  cleared for source 4 stops `capture` on the flag check.
- `tb/unit/io/run.sh` 11 of 11.

Not run: the top-level testbench, `make test`, the four-state Icarus run, the gate-level case
and a full-size place and route, so the routed effect of both changes is not known.

## Next core paths of run 28 seed 2

| Delay | Ends | Start -> end | LUTs, route |
|---|---|---|---|
| 11.82 ns | 4 | u_core.u_router.col_event -> u_core.u_query.reading_queue.LSR | 7, 9.54 ns |
| 11.52 ns | 31 | u_core.read_addr -> u_core.misc_value_q.DI | 8, 9.41 ns |
| 11.50 ns | 1 | u_core.u_router.link_mode[*] -> g_input[0].buffer.read_index.CE | 7, 9.58 ns |
| 11.36 ns | 32 | u_core.read_addr -> u_core.misc_value_q.LSR | 7, 9.10 ns |
| 11.29 ns | 10 | u_core.u_router.link_mode[*] -> g_input[0].buffer.head_control.CE | 7, 9.37 ns |
| 11.04 ns | 1 | g_fifo[4].u_merge_slice.out_valid -> out_valid.CE (spy, changed here) | 3, 9.95 ns |
| 10.98 ns | 37 | g_fifo[4].u_merge_slice.out_valid -> spare_data.CE (spy, removed here) | 4, 9.68 ns |
| 10.79 ns | 1 | u_core.u_router.link_mode[*] -> g_input[0].buffer.spare_valid.LSR | 7, 8.51 ns |
| 10.76 ns | 1 | u_core.u_router.link_mode[*] -> g_input[0].buffer.head_valid.CE | 7, 8.84 ns |
| 10.75 ns | 8 | u_core.u_router.link_mode[*] -> g_input[1].buffer.head_control.CE | 8, 8.62 ns |

Seed 4 adds u_router.next_event -> window_closed.DI (10.99 ns) and the spy slice head group
above. Delays are nextpnr's SDF maxima without clock skew.
