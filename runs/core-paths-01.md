# Core paths 01: registers on the worst placed core paths

We took the 600 worst core paths of the run 08 placement (seed 1, main at 2b4be0a with the
floorplan regions of `flow/regions.py`), as `tools/place_timing.py` estimates them from the
placed netlist, and grouped them by source and sink. The tool puts the core at 32.8 MHz
(30.5 ns) against 80 MHz, and nextpnr's own post-placement estimate was about 38 MHz. The
worst paths are long wires across the die through logic that could be registered.

| Family | Worst path | Estimate |
|---|---|---|
| 1 | core reset copy 4 into `u_seed` (pll_reset, `core_side_reset`), seed FIFO fetch and head_valid, into the seed queue of `u_core.u_query` | 30.5 ns |
| 2 | `g_link[k].u_rx.u_cnt_framing.total` and `u_cnt_crc.total` into `u_spy.u_capture.framing_event` and `crc_event` | 27.1 and 21.7 ns |
| 3 | inside `u_spy.u_capture`: capture FIFO heads into the merger, flush into dropped_event, read pointers into all_idle | 19 to 25 ns |
| 4 | `u_multicast...u_buffer.wr_ptr` into the buffer's DP16KD address | 22.2 ns |
| 5 | `u_router.g_output[L].buffer.spare_valid` into arriving, `u_router.seed_up` into next_column_free | 19.3 and 18.2 ns |
| 6 | `g_conv[c].u_conv.g_link[k].fifo_count` into reserved | 18.0 ns |

```
 30.53 ns   8 levels  u_core_resets.g_copy[4].copy_TRELLIS_FF_Q -> u_core.u_query.queued_TRELLIS_FF_Q_2.DI
           9.25  u_seed.pll_reset_TRELLIS_FF_Q_DI[1]
          11.23  u_seed.core_side_reset
          22.32  u_seed.u_fifo.head_valid_LUT4_C_Z[0]
 27.07 ns   5 levels  g_link[0].u_rx.u_cnt_framing.total_TRELLIS_FF_Q_31 -> u_spy.u_capture.framing_event_TRELLIS_FF_Q.LSR
 22.17 ns   5 levels  ...g_engine[0].g_lane[1].u_buffer.wr_ptr[0]_TRELLIS_FF_Q_7 -> ...u_buffer.mem.0.1.ADB9
           6.15  ...u_buffer.mem.0.1_ADB9[2]
```

## Fixes

Family 1. The seed receiver formed its FIFO's core-side reset from the core reset and the
sequencer state in logic, so the reset copy reached the FIFO's read port and went on through
fetch and head_valid into the seed queue. The core-side reset is now a register, as it
already was in the hit link receivers, and `link_up` leaves the receiver from a register too,
which also takes the receiver off the router's `seed_up` path (family 5, second part). The
seed stream then crosses a two-word register slice (`rtl/stream_slice.sv`, `u_seed_slice`
in the top level, outside every region), so the valid, data and ready paths between the
receiver's corner and the queue each have a register the placer can put between. The slice
adds one core cycle to the seed path and holds two more records while the queue is full.

Family 2. The spy only looks for a move of the error counters, and a total moves by less
than 64 in a core cycle, so the low byte shows every move. The top level registers the low
bytes of the four CRC counters and the five framing counters on their way, outside both
regions, and the spy compares 8-bit copies instead of 32-bit ones. A freeze follows its
error one cycle later than before.

Family 4. A buffer decided its read from its pointers and output stage and drove the block
RAM address with that decision, and the buffer logic sits toward the engines and lanes while
its block RAM sits in its row. The read address and enable are now registered a cycle after
the decision, the output stage counts two reads in flight, and the room flag falls six
entries short of full instead of five, because a read of an entry now reaches the RAM a
cycle after its pointer moves.

Families 3, 5 (first part) and 6 were not changed.

## Cost

The latency test of tb/unit/query now gives 5 core cycles from engine output to lane port,
against 4. With the slice, the seed-to-header time of the full_load_120 run is taken two
cycles later in the budget and its trailer-to-header time one cycle later. The free-path
slack falls from 48.1 to 46.1 core cycles, the own-slot case misses its deadline by 9.9
instead of 8.9 cycles, and the truncation threshold falls from 60.1 to 57.6 lane cycles
(`python3 doc/budgets.py`, 162 figures match). The seed_drops prediction of the model counts
the slice (52 records held instead of 50) and the smaller room of a half (255 entries), and
its case was written again: SEED.DROPS is 9 instead of 11.

## Tests

| Check | Result |
|---|---|
| `tools/lint.sh` | clean |
| `tools/run_unit.sh` | store 13, front 23, query 12, io 8, eth 11, spy 5, all pass |
| `tools/gen_cases.sh --check` | tests/cases matches the model |
| `python3 tools/run_tb.py --jobs 2` (all 32 runs) | 31 of 32, then seed_drops passes with the case written again |
| `python3 doc/budgets.py` | 162 figures match |

The top-level run was made on the RTL of the three fixes before the model change, so
seed_drops failed there with a region of event 1C that the old prediction had dropped, and
the rerun of seed_drops alone passed with the new case.

## Out-of-context timing

`tools/ooc_query.sh 1`, with 2 threads:

| RTL | Fmax (MHz) | Critical path |
|---|---|---|
| main at 2b4be0a | 98.7 | fine-cut operand register into its multiplier |
| with the fixes | 97.2 | engine slot level into push_entry |

Neither meets 107 MHz, and neither critical path is in the multicast router, so the change of
family 4 does not show alone.

`tools/ooc_spy.sh 1`, where the spy now takes the 8-bit counter bytes at its ports:

| RTL | clk_core (MHz) | clk_lane (MHz) | LUT4 | TRELLIS_FF |
|---|---|---|---|---|
| main at 2b4be0a | 111.73 | 145.58 | 3,714 | 3,077 |
| with the fixes | 120.06 | 141.88 | 3,518 | 2,861 |

Both pass their targets (107 and 133.33 MHz). The lane side was not changed and moves with
placement. The seed slice and the counter registers themselves are in the top level, which
no out-of-context script times. Each script ran once on seed 1, so the differences are within
what placement alone has moved these units before.

## Not checked

- No new placement or place_timing.py figure exists for these changes. Whether the slice
  and the counter registers are placed between their ends is left to the next full run.
- `tools/ooc_io.sh` was not run, and the other scripts only on seed 1.
- `make fullload` was not run, so the pin-to-pin figures of the latency budget are those of
  the older run with the added cycles, not measured.
- The slice has no unit testbench of its own. It is exercised by the top-level runs.
