# Lane timebase copies in the I/O skeleton

The I/O skeleton of `tools/ooc_io.sh` drove all four lane transmitters from one `lane_time`
register. The full design gives each lane a copy of its own (`time_copy` in `jroi_top`),
loaded with 1 from a reset register beside the lane (`u_timebase_resets`), and
`flow/synth.tcl` keeps the copies from merging. On the release 1.2 RTL (11ff423) the worst
lane path of seed 1 still started at the shared register, placed between the lanes, with a
3.15 ns route to the deadline compare of lane 3:

```
Info:   clk-to-q  0.46  0.46 Source lane_time_TRELLIS_FF_Q_2.Q
Info:    routing  3.15  3.61 Net lane_time[1] (65,33) -> (93,49)
```

That path belongs to the skeleton. In 3104642 the skeleton builds the timebase as `jroi_top`
does: a reset synchronizer from the board reset and the PLL lock (`u_rst_timebase`), the
shared `lane_time` and `lane_time_gray` for the seed receiver only, and in each lane a
`time_copy` counter reset by its own copy of `reset_fanout`. `tools/ooc_io.sh` keeps
`time_copy` as `flow/synth.tcl` does and now writes `--detailed-timing-report`, which the
crossing check needs. The netlist holds four 16-bit copies and four reset registers.

## Runs

Before is 11ff423 (a `git archive` of it, with `--detailed-timing-report` added to its
script). After is 3104642. Both ran `tools/ooc_io.sh <seed>` on seeds 1 and 2, and on seeds 3
and 4 to see the spread, with nextpnr-ecp5 0.11.1 on two threads, one run at a time. The bar
is a third above each constraint.

| Clock (MHz), before / after | Bar | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_lane | 133.3 | 129.80 / 129.77 | 130.06 / 120.51 | 130.41 / 132.56 | 129.17 / 124.92 |
| g_link[0] | 133.3 | 113.77 / 122.59 | 120.69 / 126.10 | 122.04 / 125.58 | 128.52 / 135.26 |
| g_link[1] | 133.3 | 117.84 / 110.17 | 116.92 / 109.53 | 131.67 / 97.21 | 119.79 / 110.24 |
| g_link[2] | 133.3 | 131.61 / 126.73 | 133.44 / 128.78 | 136.41 / 132.26 | 126.63 / 124.41 |
| g_link[3] | 133.3 | 116.33 / 123.06 | 143.97 / 122.07 | 125.13 / 131.80 | 131.82 / 131.06 |
| clk_core | 106.7 | 116.58 / 108.25 | 124.36 / 119.46 | 121.05 / 121.60 | 113.12 / 118.54 |
| u_seed.clk_seed | 133.3 | 129.63 / 135.59 | 132.78 / 136.67 | 133.42 / 147.10 | 140.23 / 136.50 |
| clk_fast | 266.7 | 349.04 / 413.56 | 399.36 / 459.98 | 385.21 / 453.93 | 392.62 / 437.45 |
| u_seed.clk_seed_fast | 266.7 | 721.50 / 684.46 | 741.84 / 628.14 | 568.83 / 741.84 | 659.63 / 692.52 |
| u_clocks.clk_eth | 166.7 | 761.61 / 1206.27 | 1128.67 / 1206.27 | 1207.73 / 1109.88 | 1215.07 / 1109.88 |

The crossing FIFO alone gives 141.52 and 139.94 MHz read, 169.69 and 158.70 MHz write on
seed 1 (widths 26 and 51), and 143.51, 139.66, 174.46 and 169.95 MHz on seed 2, the same
before and after.

The copies did what they were meant to do. The worst arrival at `entry_fits` over the four
lanes fell from 7.70, 7.57, 7.31 and 7.53 ns to 6.44, 6.24, 6.28 and 6.22 ns on seeds 1 to 4,
and the worst lane path no longer starts at the timebase on any seed. The lane clock did not gain, because the
next paths in the lanes are only a few tenths of a nanosecond shorter.

| Seed | Worst lane path before | Worst lane path after |
|---|---|---|
| 1 | `lane_time` to `g_lane[3].u_tx.entry_fits`, 7.70 ns | `g_lane[1].u_tx.u_queue.g_registered_read.fetch_gray[6]` to `room`, 7.71 ns, 8 LUTs |
| 2 | `g_lane[0].u_tx.rst_queue_read` to `out_shift[60]`, 7.69 ns, 7 LUTs | `g_lane[0].u_tx.u_queue.rd_ack` to `room`, 8.30 ns, 8 LUTs |
| 3 | `g_lane[0].u_tx.u_queue.g_registered_read.head_data[49]` to `out_shift[20]`, 7.67 ns | `g_lane[3].u_tx.u_queue.rd_ack` to `room`, 7.54 ns |
| 4 | `g_lane[3].u_tx.queue_was_reset` to `out_shift[24]`, 7.74 ns | `g_lane[3].u_tx.u_queue.rd_ack` to `room`, 8.01 ns |

After the change the lane clock is set inside the lane queue (`cdc_fifo` with `EARLY_FETCH`
in `lane_tx`). On seed 2 the path runs from the unit reset acknowledge through `rd_clear`,
`queue_in_reset`, the header start and the spare register load into `room`, with 6.17 ns of
its 8.30 ns in routing. On seed 1 it is the early fetch's pointer compare. Both are RTL.

## Link 1 after the change

Link 1 lost 8 to 34 MHz on every seed, and seed 3 misses its own 100 MHz:

```
ERROR: Max frequency for clock 'g_link[1].u_rx.clk_link': 97.21 MHz (FAIL at 100.00 MHz)
Info:    routing  3.72  9.44 Net g_link[1].u_rx.u_align.locked_q_TRELLIS_FF_Q_CE[1] (19,30) -> (77,39)
Info: 1.92 ns logic, 8.37 ns routing
```

The change adds logic in the lane domain only, but Yosys maps link 1's unchanged RTL to 700
LUT4 after it against 714 before (links 0, 2 and 3 differ by at most 3), because ABC works on
the flattened netlist. After the change the worst link 1 path on every seed runs through
seven LUTs from `u_align.word` to the framing-loss counter (`u_cnt_framing.src_*`), 9.08,
9.13, 10.29 and 9.07 ns on seeds 1 to 4. Before it, link 1's worst path into an event counter
(seed 1, `u_cnt_skipped`) had five. The placed netlist of seed 3 (nextpnr run again with `--write`, same result) puts the counter's source
registers at x = 77, beside its core side and the skeleton's `link_sum` and `core_sum`
registers (x = 82 to 91), which fold every counter into one LED at the lower right corner,
while the link itself sits at x = 5 to 20. In the full design the counters go to the register
bus, so the skeleton's figure for link 1 says little about the design. We did not look
further.

## Crossing row for the link FIFO's RAM data

The new row of doc/clocks.rst (Clock crossings, LUT RAM data) bounds the path from the write
clock of the link FIFO's LUT RAM to `ram_data` at 15.0 ns. The skeleton carries the same cell
names as the full netlist of release 1.2 (`g_link[*].u_rx.u_fifo.u_cross.g_lut_ram.mem.0.*`,
written from `fifo_wr_data_q`, `wr_ptr` and `fifo_wr_valid_q`, read into
`ram_data_TRELLIS_FF_Q*`), so we ran the row alone on each skeleton report:

```
python3 tools/check_crossings.py build/io/skeleton/report.json --row "Link FIFO data"
PASS Link FIFO data (rx_hit to core): 3.572 ns, bound 15.00 ns, RAM write 0.823 ns and net
  g_link[2].u_rx.u_fifo.u_cross.g_lut_ram.mem.0.2_DO[4] to
  g_link[2].u_rx.u_fifo.u_cross.ram_data_TRELLIS_FF_Q_4.DI 2.749 ns, 104 read registers,
  write ports within 4.648 ns
```

| Seed | Before (ns) | After (ns) |
|---|---|---|
| 1 | 3.265 | 3.572 |
| 2 | 3.150 | 3.384 |
| 3 | 3.248 | 3.466 |
| 4 | 3.214 | 3.388 |

On the routed report of the whole design in run 33, seed 2 (release 1.1 RTL, whose link FIFO
has the same RAM and read register), the full check gives 3.842 ns for the row and
`crossings: 49 passed, 0 failed`.

We made the row fail on these inputs, each against the seed 1 skeleton report of 11ff423:

| Input | Result |
|---|---|
| Copy of doc/clocks.rst with the bound at 3.0 ns | `FAIL ... 3.265 ns, bound 3.00 ns`, exit 1 |
| Report without the nets driven by the RAM | `FAIL ... no read register fed by a matching RAM in the report`, exit 1 |
| Report without link 2's RAM output nets | `FAIL ... 26 read registers not fed by the RAM`, exit 1 |
| Link 3's write enable net relabelled as core | `FAIL ... write port ...$DPRAM_COMB3.WRE timed from core to rx_hit`, exit 1 |
| RAM pattern misspelled (`u_cross.lut_ram.mem*`) | `FAIL ... no WD, WAD, WRE port of a matching RAM in the report`, exit 1 |
| `--timing-db` pointing at a missing file | `check_crossings: missing ...`, exit 2 |

## Open

- The lane clock misses 133.3 MHz on every seed, before and after (best 132.56 MHz). The
  worst lane paths are now in the lane queue's `room` logic, and the RTL is frozen.
- All four link clocks miss 133.3 MHz on seeds 1 and 2 after the change (97.21 to 135.26 MHz
  over four seeds). Besides link 1's counter path above, the worst link paths run from
  `u_fifo.u_held.dst_gray` to `room_for_word` (7.6 to 8.2 ns, a carry chain) and from
  `u_align.word` to the event counters.
- The core clock meets 106.7 MHz on every seed, with 108.25 MHz on seed 1 after. Its worst
  path there, `g_lane[1].u_tx.u_queue.rd_ack_at_wr` to `g_link[1].u_rx.u_fifo.u_store.count`
  (9.24 ns), exists only because the skeleton wires lane k's queue ready to link k's FIFO.
- The skeleton still gives all four lanes one `rst_lane`, where `jroi_top` gives each lane a
  copy from `reset_fanout`. Only the queue reset registers are kept per lane.
- The LUT RAM row's figure includes the read address path, because the report gives only
  arrivals at registers, so it errs long by about a nanosecond. The 15.0 ns bound keeps the
  pointer's 10.0 ns as margin rather than deriving it from a race.
- The row was not run on a routed report of the release 1.2 netlist, and the check has no unit
  test. The failing inputs above were made by hand and are not committed.
