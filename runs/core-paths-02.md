# Core paths 02: the worst routed paths after the first full routing

The figures we started from are those of the routed run of 2b4be0a, seed 1, router1 with
layer boxes (`flow/regions.py`). nextpnr gave:

```
ERROR: Max frequency for clock         'u_seed.clk_seed': 94.95 MHz (FAIL at 100.00 MHz)
ERROR: Max frequency for clock                'clk_lane': 78.30 MHz (FAIL at 100.00 MHz)
ERROR: Max frequency for clock                'clk_core': 56.62 MHz (FAIL at 80.00 MHz)
```

The worst core path of that run (core reset copy into the seed FIFO's read side) was already
registered by core paths 01. For the core paths behind it we took the estimates of
`tools/place_timing.py --paths 800` on the same routed netlist, which are pessimistic
against the routed delays but rank the paths. Every fix below is a register placed, or a
value computed a cycle ahead, so that a path crosses the die once and not twice.

| Path | Clock | Started from | Fix | Commit |
|---|---|---|---|---|
| 1. `u_lane_bridge.t_addr` to `lane_counter_pick[0]`, 6 LUTs | clk_lane | 12.77 ns routed | one-hot select per lane registered before the pick | 88728ab |
| 2. `u_seed.rst_seed` through `locked_q`, `word_valid` and `in_record` into the LSR of `record_is_seed` | clk_seed | 10.53 ns routed | clear of the record state registered beside it | 154505e |
| 3a. spy sources: `capture_enable` and `flush` into `room3`, `room4`, `accept_pointer`, `dropped_event` | clk_core | 19.1 to 24.0 ns estimated | own copies of enable, close and flush in each source, FIFO level kept as a register | f52c107 |
| 3b. spy merger: `head_valid` into `out_count` | clk_core | 19.3 ns estimated | count taken as buffer count plus stage valid | b44f72d |
| 3c. spy merger: `stream_eligible` into `selected_one`, `round_robin`, `part_words` | clk_core | 19.5 ns estimated | round-robin pick registered a cycle ahead | 0af119d |
| 3d. spy FIFOs: `head_valid` and `head` through the merger's pop into `load`, `read_pointer`, `head`, `control_out_q`, `stage_stream` | clk_core | 18.8 to 25.4 ns estimated | two-word register slice between each source FIFO and the merger | 020be42 |
| 4. `u_router.g_output[L].buffer.spare_valid` to `arriving` | clk_core | 19.3 ns estimated | free flag registered from the next state and the load | 1eb5d8c |
| 5a. `g_layer[L].returns_left` to `bank_done` and `bank_incomplete` | clk_core | 18.0 ns estimated | each layer's done flag registered in its layer | 15c28a4 |
| 5b. `g_conv[c].u_conv.g_link[k].fifo_count` to `reserved` | clk_core | 18.0 ns estimated | registered not-empty flag, pop registered before the credit count | d9698c7 |

```
 12.77 ns  clk_lane  u_lane_bridge.t_addr_TRELLIS_FF_Q_10 -> lane_counter_pick[0]_TRELLIS_FF_Q_31.DI
           routing 2.88 (100,35) -> (74,57), 3.08 (74,57) -> (39,74), 2.27 (39,74) -> (8,73)
 10.53 ns  clk_seed  u_seed.rst_seed_TRELLIS_FF_Q -> u_seed.record_is_seed_TRELLIS_FF_Q.LSR
           routing 6.59 (46,87) -> (123,35), then four LUTs
 25.41 ns  6 levels  u_spy.u_capture.g_fifo[5].u_fifo.head_valid -> ...g_fifo[5].u_fifo.g_bank[0].memory
 19.34 ns  6 levels  u_core.u_router.g_output[1].buffer.spare_valid -> ...buffer.arriving.DI
 17.97 ns  7 levels  ...g_engine[0].u_engine.g_layer[2].returns_left -> ...u_engine.bank_done.DI
 17.99 ns  9 levels  u_core.g_conv[1].u_conv.g_link[1].fifo_count -> ...g_link[1].reserved.DI
```

## Causes and fixes

Path 1. The lane counter read decoded the 16-bit address and muxed five 32-bit counters in
one cycle, and the decode LUTs sat between the bridge in the middle of the die and the lane
in its corner, so the path hopped across the die three times. The address is now decoded
into a registered one-hot select of five bits per lane, and each lane's pick is an AND-OR
of its counters with its own select. The bridge holds the address until the next request,
so the select is valid for the whole read. The answer comes three lane cycles after the
request instead of two, which the bridge's handshake absorbs.

Path 2. The seed reset comes from a synchronizer that the placer put at the core end of the
seed receiver, 6.6 ns of routing from the receiver's logic, and it went through the lock
and word-valid logic into the synchronous reset of `record_is_seed`. The collect stage now
clears `in_record` from `collect_clear`, a register of `rst_seed || !locked` beside it, and
`record_is_seed`, `symbols_left` and `record` load on every first symbol without a reset.
The clear follows the reset or a lost lock by one cycle. A record can finish in that cycle
only under reset, and the split stage, which still tests `rst_seed` and `locked` directly,
drops it. Lock is only lost between records.

Path 3. The spy's sources sit beside their taps around the die and its merger in the
middle. Four changes:

- Each link and lane source has its own registered copies of the capture enable, the
  forced close and the flush, kept apart from each other by `keep`. The source FIFO keeps
  its level as a register (push count in, load out) in place of the difference of two
  pointers, so the free-space flags, the eligibility and `all_idle` read a register.
- The merger's word count was a register updated from its own output in the same cycle.
  It is now the buffer count plus the stage's valid bit, both registers. This is exact.
- The round-robin pick is registered a cycle ahead. The eligibility of the streams was
  already a cycle old, so a stream may now be picked two cycles after it ran dry, and the
  merger leaves it at once as before. The seed queue counts as eligible only if a seed is
  left after the cycle's pop, because an empty seed queue must never be picked.
- A two-word register slice (`stream_slice`) sits between each source FIFO and the merger.
  The merger's pop reaches only the slice, and the FIFO refills the slice from the slice's
  registered ready, so the loop from a FIFO's head through the merger's pop back into the
  FIFO's load is gone. The slice and the FIFO's head register do not count towards the
  eligibility threshold of 8 words. doc/spy.rst says so.

The planted fault `no_flush` of `tb/unit/spy/mutants.sh` removed the one flush register.
With the copies it now removes the flush at the single line that all copies take it from
(`flush_next`), and it is still caught by lane_reset.

Path 4. A layer buffer's `free` flag was a function of its valid bits and `arriving`, and
the arbiter decided the loads from it. The buffers follow the layer stores and the arbiter
stays in the middle, so the loop crossed the die twice. `free` is now a register, computed
from the buffer's next state and this cycle's load, so the loop through the arbiter closes
on one flop. The behaviour is unchanged. A first version with a fourth word and a
conservative flag cost 482 LUT4 out of context and was dropped.

Path 5. Each query engine ANDed the six `returns_left == 0` tests across the six layer
boxes into `bank_done`. Each layer now registers the zero test of its next `returns_left`
inside its own generate block, so the box holds the flag and only flip-flops meet at the
AND. The behaviour is unchanged. The converter's output FIFO decided `out_valid` from
`fifo_count != 0`, and the router's answer came back across the die into two adders of the
credit count. `out_valid` now comes from a registered not-empty flag, and the pop is
registered before it returns its credit. A word's place is given back one cycle later,
which can only hold the input back, never overfill the FIFO. The converter's unit test still
moves 1,000 words a link in 1,001 cycles with `out_ready` high.

## Out-of-context timing

Each script was run once, seed 1, on main at 3616c9f and on this branch, one after the
other, with place-and-route jobs of other runs on the machine.

| Script | Unit | 3616c9f | this branch | Logic |
|---|---|---|---|---|
| `tools/ooc_router.sh 1` | hit_router | 139.66 MHz | 140.49 MHz | TRELLIS_COMB 4,089 to 4,101, FF 2,656 to 2,662 |
| `OOC_UNITS=l2g_converter tools/ooc_front.sh` | converter pair | 148.17 MHz | 150.42 MHz | TRELLIS_COMB 666 to 670, FF 952 to 956 |
| `tools/ooc_spy.sh 1` | spy, clk_core | 120.06 MHz | 114.98 MHz | LUT4 3,518 to 3,968, FF 2,861 to 3,504 |
| `tools/ooc_spy.sh 1` | spy, clk_lane | 141.88 MHz | 147.49 MHz | |
| `tools/ooc_query.sh 1` | query engines | 92.23 MHz | 95.22 MHz | LUT4 11,153 to 11,156, FF 14,541 to 14,553 |
| `tools/ooc_io.sh 1` | I/O skeleton, u_seed.clk_seed | 141.26 MHz | 138.99 MHz | skeleton TRELLIS_COMB 9,783 to 9,864 |
| `tools/ooc_io.sh 1` | I/O skeleton, clk_core | 111.99 MHz | 102.60 MHz | |

All pass their targets except the query engines, which missed 107 MHz before as well
(runs/ooc-query.md). Its worst path was `seen_event` into the reset of `quiet` on 3616c9f
and is a layer's `slot_level` into the record register on this branch, neither of them a
path changed here. The unit scripts place a unit alone in a small area, so these runs cannot
show the long wires that the fixes are for. They show that no fix made a unit slower in its
own logic by much, and what each costs. The spy's core clock fell by 5 MHz, and its worst
path is now inside the merger, from `selected` through the head multiplexer and the state
into `part_words` (8.70 ns, 3.10 ns of logic). The slices cost most of the 450 LUT4 and 643
flip-flops that the spy gained. In the I/O skeleton the seed domain's worst path was the lane
time into `done_time` before and is the slot CRC into `ev_marker_error` now, so the collect
clear is off it in both. The skeleton's core is a stand-in for the real one, and its clock
moves with placement. The lane counter pick is in the top level, which no out-of-context
script times.

## Tests

| Check | Result |
|---|---|
| `tools/lint.sh` | lint clean |
| `tools/run_unit.sh` | store 13, front 23, query 12, io 8, eth 11, spy 5, all pass |
| `python3 tools/run_tb.py --jobs 3` on an export of 020be42 | 32 passed, 0 failed, 9 min 50 s |
| `python3 doc/budgets.py` | 162 figures match |
| `tools/gen_cases.sh --check` | tests/cases matches the model |
| `tb/unit/spy/mutants.sh` on 020be42 | 8 caught, 0 missed |

No latency figure of the specification moved: the spy's slices and the lane counter's
extra cycle are not in any budget, and the other fixes keep their cycle counts.

## Not checked

- No placement or routing of the whole design exists for these changes, so none of the
  path figures above is known to have moved. That is left to the next full-size run.
- The out-of-context runs are seed 1 only, once each.
- `make fullload` was not run, so the pick registered a cycle ahead and the slices were not
  tried at 120 and 140 hits. The spy capacity note assumes one merger word a core cycle,
  which the changes keep.
- `make test` as a whole was not run: no synthesis, pack, gate-level build or
  `tools/mutants.py` check of this branch.
