# Query side out of context 05: the lane buffer cut of release 1.2

A lane buffer half that has drained now takes the entry from its write register straight
into its output stage, and the engine output reaches the lane port in 3 cycles instead of 7
(Trailer-to-header cuts, Query side, in the specification). We timed `query_engines` alone
with `tools/ooc_query.sh SEED` on seeds 1 and 5, one nextpnr at a time with two threads,
against 107 MHz, before the cut and after each change that followed it.

## Results

Fmax in MHz. LUT4 and FF are the script's counts from Yosys.

| RTL | Commit | Seed 1 | Seed 5 | LUT4 | FF |
|---|---|---|---|---|---|
| Release 1.1 (main) | c906268 | 112.44 | 108.58 | 11,663 | 16,919 |
| Lane buffer cut, one multiplexer per half | 52d1e2d | 110.08 | 101.24 FAIL | 12,643 | 17,079 |
| One multiplexer per buffer, header cut | 37abfd5 | 95.11 FAIL | 106.70 FAIL | 12,517 | 17,079 |
| Header cut withdrawn, drained flag from the pointers | a3a002c | 105.81 FAIL | 110.56 | 12,165 | 16,935 |
| Radius copy per fine-cut multiplier | 16ae5f6 | 112.31 | 104.84 FAIL | 12,120 | 17,271 |
| Registered not-empty flag of the layer record FIFO | cab76b3 | 109.13 | 118.23 | 12,089 | 17,283 |

The last row is the RTL of the branch head. Its worst paths:

```
seed 1: Info: Max frequency for clock 'clk': 109.13 MHz (PASS at 107.00 MHz)
        u_buffer.stage_level -> g_lane[0].take -> buffer_take -> u_buffer.stage_level, 9.16 ns (7.25 ns routing)
seed 5: Info: Max frequency for clock 'clk': 118.23 MHz (PASS at 107.00 MHz)
        queued_event -> reading_queue (LSR), 8.46 ns
```

The seed 1 path is the lane's take, which collects the stage levels of the engine buffers
(runs/pnr-20-multicast-slice.md). The direct write adds only the last LUT of the stage level.

## Causes and fixes

The first form of the cut put a 2:1 multiplexer in front of each half's output stage and
added 980 LUT4, most of them in those multiplexers. Seed 5 then missed on `pick_entry` through `pick_index` into `load_mask`
(9.88 ns, 8.38 ns of it routing), which the cut does not touch. We shared one multiplexer
between the two halves of a buffer, so a direct write waits while the other half fills from
its RAM, and replaced the drained counter with a flag taken from the pointers.

The header cut offered the header's low word in the engine's load cycle and fell to
95.11 MHz on seed 1 (`load_bank` through the offer and `push_bank` into `send_entry`,
10.51 ns). It was withdrawn in a3a002c, and its budget in the specification says so.

Two untouched paths then missed in turn, each by placement:

- A fine-cut multiplier 25 rows from its radius register and 39 rows from its product
  register (`r_1` to `z_product_2`, 9.45 ns on seed 1 of a3a002c, and 9.37 ns on seed 5 of
  37abfd5). Each multiplier now takes its own registered copy of the radius.
- An engine layer's record FIFO, from the pointer compare into the refill and `second`
  (`wr_ptr` to `second`, 9.54 ns on seed 5 of 16ae5f6). The FIFO now keeps a registered
  not-empty flag, as the seed queue does since runs/ooc-query-04.md.

Neither fix moves a cycle. A simulation check compares the new FIFO flag with its pointers,
and it stopped the `random` case when the flag was cleared at every pop. The drained flag
has a check of the same kind, which stopped `busy_order` when a write into the RAM was left
out of it. An output stage above five entries stops a run too, and it stopped `busy_order`
when the direct write ignored the drained flag.

## Latency

| Figure (core cycles) | c906268 | Branch head |
|---|---|---|
| Dispatch to the region header at the engine output | 3 to 4 | 3 to 4 |
| Engine output to the lane port | 7 | 3 |
| Query side on own_slot_47, trailer probe | 12.0 | 8.0 |
| Trailer to header on own_slot_47, trailer probe | 59.0 | 55.0 |

The unit figures are the latency test of `bash tb/unit/query/run.sh`, whose other notes
(counts, stalls, buffer levels and the other steps) are unchanged. The own_slot_47 figures
after the cut are from `python3 tools/run_tb.py own_slot_47` at f52870c (687.7 ns, 68 of
168 expected records not sent). The release 1.1 figures are those of the specification for
8e256a6 and were not run again here.

## Full load

Before the cut (c906268) and after it (a3a002c) both full-load cases were run with the
commands of `make fullload` as it stood on c906268, with one job. On the branch head, after
the merge of main, `make fullload` itself passed and gave the same figures as a3a002c, and
its split of the records not sent is 19,397 by the design and 1,986 forced at 120 hits, and
20,975 and 2,030 at 140.

| Figure | 120, c906268 | 120, head | 140, c906268 | 140, head |
|---|---|---|---|---|
| Seed to header, least over the lanes (ns) | 668.8 | 618.8 | 668.8 | 618.8 |
| Last trailer to header, least over the lanes (ns) | 736.6 | 686.6 | 736.6 | 686.6 |
| Truncated regions | 2,167 | 1,968 | 2,245 | 2,076 |
| Expected records not sent | 24,512 | 21,383 | 26,216 | 23,005 |
| Delivered fraction (%) | 80.59 | 83.07 | 79.90 | 82.37 |
| Engine allowance needed, worst lane (ns) | 630 | 630 | 400 | 400 |
| Latency, max (ns) | 1,958.7 | 1,958.7 | 1,958.7 | 1,958.7 |

The delivered fraction of c906268 is that of runs/fullload-13.md, and its not-sent count is
the same. Every region moved 4 core cycles (50 ns) earlier, and most of the records gained
belong to own-slot seeds (14,992 not sent at delay 0 and 120 hits, against 17,482).

## Checks

On the branch head `tools/lint.sh` is clean, `bash tb/unit/query/run.sh` passes 17 of 17,
`make budgets` matches 178 figures, and `python3 tools/run_tb.py --coverage --jobs 1` (the
cases of `make tb` with one job) passes 58 of 58 with 98.3 % of the RTL lines covered
(3,964 of 4,034), every line of the four changed files among them. The budget check that
the times at the pins and the query steps agree on the seed receiver and lane transmitter
failed, as it should, with the engine-to-lane step set to 4 cycles.

## Not checked

- A routed run of the whole design. In the full design the direct write's path from the
  write register to the output stage crosses from the buffer's RAM side to the lane side.
- Seeds 2 to 4 out of context.
- `tools/worst_paths.py` fails on the out-of-context runs (`io_routed_clock.py` finds no
  net of the full design), so the paths above are nextpnr's critical path reports.
- The lane receiver's idle-wait rule still assumes 700 ns from a seed to its header
  (`SEED_TO_HEADER_NS` of `tb/tb_lane_rx.sv`), 81 ns above the least figure now, so it
  judges a shorter span of idle time than before. It was not changed.
