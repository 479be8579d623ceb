# Query side out of context 04: seed queue flags and the quiet count

`query_engines` is timed alone by `tools/ooc_query.sh SEED` against 107 MHz. At db6ca46 it
reached 105.3 MHz on seed 1, with the worst path from the seed queue's write pointer into its
entry flags (`queue_wr` to `queued`). We ran the script on seeds 1 to 5 with the RTL of main
(6355b1e), then after each of two changes. The script now also writes `routed.json`, and
`tools/worst_paths.py --port-clock clk` groups the end points of an out-of-context run, whose
clock port has no driver in the SDF. On seed 1 of 6355b1e it gives the 8.74 ns of nextpnr's
critical path. Rerunning db6ca46 on seed 1 gave 105.33 MHz again, the figure recorded for it.

The query RTL of 6355b1e differs from db6ca46 only in the engines' spare record register.
6355b1e passed on seeds 1 to 4 and failed on seed 5:

```
ERROR: Max frequency for clock 'clk': 104.85 MHz (FAIL at 107.00 MHz)
    9.54 ns     8 ends  seen_event -> quiet.LSR
    9.48 ns    16 ends  queue_wr -> queued.DI
    8.73 ns    12 ends  seen_event -> newest_event.DI
```

## Causes and fixes

Seed queue. The queue's valid flag was the compare `queue_wr != queue_rd`. It was ANDed with
the window generator's ready (`!issuing && !slot_busy[write_slot]`) into the take, and the
take was decoded with the 4-bit pointers into the set and clear of the 16 `queued` flags and
the enables of `queued_event`. The queue and the window generator are placed apart, so the
path crossed twice: two LUTs of compare at the queue, a 2.4 ns net to the take, a 2.6 ns net
back and three LUTs of decode (seed 5). This group came within 1.3 ns of the period on
seeds 1, 3, 4 and 5. The fix has three parts:

- The queue keeps a registered valid flag, set by a push and cleared by the pop of the last
  entry.
- The window generator's ready is a register, taken from the next state of the issue and
  the slots. The take is now the AND of two flops.
- One-hot copies of both pointers set and clear the entry flags, so each flag is one LUT
  behind the take.

Quiet count. The seed pool counts 160 cycles with no open and no reading seed (`quiet`).
The open test compares the four columns of the event table with the copy from the cycle
before (`seen_event`), and it reset the count in the same cycle, across the unit. The test
now goes through a register (`opened_1`). That register restarts the count a cycle late at
one instead of zero, and `quiet_full` masks the cycle in which it is set. The expiry rule
then sees the same 160 cycles as before. The update of `newest_event` from the same compare
is left as it was.

Neither change moves a cycle at the unit's ports. Simulation checks compare each new
register with the expression it replaces: the valid flag and both one-hot pointers with the
binary pointers, the ready with the issue and slot state, and `quiet_full` with a copy of
the old count. Planted faults showed that each check works. A valid flag that drops at
every pop, and a ready without the slot release, each stopped the `random` case.
A quiet mask left out stopped `no_open`, and a count restarted at zero stopped `latency` and
`layer_wait`. The notes of all 12 query unit runs (counts, stalls, buffer levels and every
latency range) are the same as on 6355b1e.

## Results

Fmax in MHz from `tools/ooc_query.sh SEED`, with at most three seeds run side by side, all pinned to three cores.

| Seed | 6355b1e | Queue flags (6601a7b) | Quiet count (e1f82ca) |
|---|---|---|---|
| 1 | 114.38 | 99.25 | 112.46 |
| 2 | 116.17 | 100.01 | 111.58 |
| 3 | 117.95 | 104.94 | 108.31 |
| 4 | 114.96 | not run | 112.18 |
| 5 | 104.85 | not run | 114.84 |

After the queue change alone, the queue groups dropped to 8.8 to 9.0 ns. With the new
placement, the quiet count became the worst path of seeds 1 and 2 (10.08 and 9.77 ns), and
the engines' layer FIFO pointers and the dispatch also crossed the period. With both
changes, every seed meets 107 MHz. No path from the queue pointers into the entry flags,
and none into the quiet count, is left within 1.5 ns of the period on any seed. The open
test reaches `newest_event` in 8.11 ns at worst. Two queue groups remain within 1.2 ns:
the compare of the entries with the event table into `reading_queue` (8.15 to 8.52 ns) and
the queue's ready (8.74 ns on seed 3). The worst seed is 3:

```
Info: Max frequency for clock 'clk': 108.31 MHz (PASS at 107.00 MHz)
    9.23 ns    16 ends  g_engine[0].u_engine.g_layer[0].u_cut.g_lane[1].r_1 -> ...g_lane[1].phi_product_2.M
    9.16 ns     7 ends  u_window.row_first_8 -> u_window.row_base_9.M
```

That path is a fine-cut multiplier placed 25 rows from its operand register and 37 rows
from its product register (5.3 ns of routing). On the other seeds the worst group is each
engine's merge into its record register (`g_merge[*].head_bank` to `record`, 8.71 to
8.96 ns). The worst seed has 1.2 % margin, and over these three netlists and five seeds the
figure ranged from 99.3 to 118.0 MHz with placement.

| Cell | 6355b1e | e1f82ca |
|---|---|---|
| LUT4 | 11,647 | 11,562 |
| TRELLIS_FF | 16,857 | 16,892 |
| TRELLIS_DPR16X4 | 605 | 605 |
| CCU2C | 3,476 | 3,476 |

## Checks

On e1f82ca, `tools/lint.sh` is clean and `bash tb/unit/query/run.sh` passes 12 of 12.
`python3 tools/run_tb.py --coverage --jobs 2` passes 32 of 32 runs, with line coverage of
98.2 % of the RTL (3,369 of 3,431 lines), and none of the simulation checks fired.

Not run: seeds 4 and 5 of the queue change alone, `make test`, the four-state Icarus run,
`make fullload`, the gate-level smoke case and a full-device place and route. The paths
into the unit's ports, including `col_event` into the open test, are timed here without
their real distance.
