# Receiver, link FIFO and converter cuts of release 1.2

We took five core cycles out of the path of an event's last trailer from the pins to the
router input. The budget is in the specification (Trailer-to-header cuts, Receiver and link
FIFO, and Converter). "Before" is c906268 and "after" is cba7308 throughout.

## Cause

Read register by register, the trailer spent 10.1 cycles in the receiver and the link FIFO
and 6.0 in the converter. Three of those registers did no work that the word needed:

- The core side of the crossing FIFO waited for a binary copy of the synchronized Gray
  write pointer before it fetched, one cycle after the Gray value itself was known.
- Every word passed the block RAM stage of the link FIFO, three cycles from push to head,
  even when that stage was empty and the converter was ready.
- The converter registered its stage 5 word and wrote it into the output FIFO a cycle later.

## Fix

- `cdc_fifo` has a new parameter `GRAY_EMPTY` (default 0). With it, the direct read compares
  the Gray write pointer in the second synchronizer stage with its fetch address in Gray
  code. Only the link FIFO sets it. The synchronizer and its endpoints are as before.
- `link_fifo` offers the crossing FIFO's read register on its port while the block RAM stage
  is empty (`store_empty`, a register). A word that the converter does not take goes into
  the block RAM, and the port stays on the block RAM until it has drained.
- `l2g_converter` writes the stage 5 result straight into the output FIFO's LUT RAM.

## Timing alone

`OOC_SEED=1 tools/ooc_front.sh` and `OOC_SEED=2 tools/ooc_front.sh` (bar 107 MHz), then
`tools/ooc_io.sh 1` and `tools/ooc_io.sh 2` (each clock against its own rate), one nextpnr at
a time. The router rows of `ooc_front.sh` do not change (113.21 and 118.79 MHz), and neither
do the crossing FIFO rows of `ooc_io.sh`, which time the default parameters.

| Unit and clock | Bar (MHz) | Seed 1 before | Seed 1 after | Seed 2 before | Seed 2 after |
|---|---|---|---|---|---|
| l2g_converter pair, clk | 107 | 147.41 | 143.88 | 149.37 | 145.84 |
| Skeleton, clk_core | 80 (106.7 a third over) | 122.74 | 114.31 | 113.70 | 118.25 |
| Skeleton, rx_hit link 0 | 100 | 117.80 | 118.27 | 108.08 | 127.81 |
| Skeleton, rx_hit link 1 | 100 | 119.40 | 118.55 | 112.28 | 112.13 |
| Skeleton, rx_hit link 2 | 100 | 122.43 | 128.12 | 134.84 | 138.16 |
| Skeleton, rx_hit link 3 | 100 | 123.38 | 126.68 | 126.63 | 138.33 |
| Skeleton, clk_lane | 100 | 119.25 | 102.28 | 118.18 | 114.30 |
| Skeleton, rx_seed | 100 | 125.55 | 136.15 | 128.67 | 144.28 |

The converter pair loses its 144 stage 5 flip-flops (1,141 to 997 TRELLIS_FF) and grows from
1,047 to 1,158 TRELLIS_COMB. The skeleton grows by 181 TRELLIS_COMB and 4 TRELLIS_FF for the
four links, and keeps 12 DP16KD.

The worst converter path on seed 1 is the one it had before, the segment table into stage 3:

```
Info:   clk-to-q  4.85  4.85 Source segment_table.0.3.DOA8
Info:    routing  2.10  6.95 Net segment_q[35] (53,22) -> (40,11)
Info:                          Sink g_link[0].s3_phi_step_TRELLIS_FF_Q_11.M
```

On seed 2 it is the new one, the stage 5 add into the FIFO's write data, at 6.86 ns against
the 9.35 ns of the bar (2.39 ns logic, 4.46 ns routing, ending at
`g_link[0].fifo_mem.0.5$DPRAM_COMB1.WD`). In the skeleton the worst core path is in the lane
queue on both seeds (`g_lane[*].u_tx.u_queue.rd_ptr_gray_sync` into `g_ready_register.room`),
so every core path of the link FIFOs is faster than 114.31 and 118.25 MHz.

## Trailer to header

`make fullload` passes both runs on the two commits. The least over the lanes:

| Figure | Before | After |
|---|---|---|
| Last trailer to header, full_load_120 (ns) | 736.6 | 676.6 |
| Last trailer to header, full_load_140 (ns) | 736.6 | 676.6 |
| Seed to header, both runs (ns) | 668.8 | 668.8 |
| Truncated at seed delay 0, 120 / 140 hits | 1,479 / 1,540 | 1,320 / 1,405 |
| Records not sent at seed delay 0, 120 / 140 hits | 17,482 / 19,034 | 14,559 / 16,026 |

Delays 1 to 3 are unchanged, except four fewer records not sent at delay 1 and 140 hits.
After main was merged, `make fullload` at be61944 also reports the delivered fraction, whose
release 1.1 figures are those of runs/fullload-13.md (same RTL as c906268, same stimulus):

| Delivered before the deadline | 120 hits, before | 120 hits, after | 140 hits, before | 140 hits, after |
|---|---|---|---|---|
| Seed delay 0 | 42.96 % | 52.49 % | 40.75 % | 50.11 % |
| Total | 80.59 % | 82.90 % | 79.90 % | 82.21 % |
| Records lost to the design's latency | 22,526 | 19,603 | 24,186 | 21,174 |

```
  delivered total: 104685 of 126274 expected records sent before the deadline, 82.90 %, 2008 of 6583 regions truncated
  delivered total: 107247 of 130451 expected records sent before the deadline, 82.21 %, 2110 of 6541 regions truncated
```

The trailer probe and the case own_slot_47 were first run from a copy of their own commit
(521af48) on both RTL versions, with `python3 tools/run_tb.py --design <checkout>
own_slot_47`. After main was merged, `python3 tools/run_tb.py own_slot_47` at be61944 gave
the same lines:

```
  trailer step Link receiver and link FIFO, pins to the converter input: 6.2 core cycles
  trailer step Local-to-global converter: 5.0 core cycles
  trailer step Lane transmitter and its crossing to the header at the pins: 9.0 core cycles
  trailer to header: 677.7 ns, 54.2 core cycles
```

| Probe step (core cycles) | Budget before | Budget after | Probe before | Probe after |
|---|---|---|---|---|
| Link receiver and link FIFO | 10.1 | 6.1 | 10.2 | 6.2 |
| Local-to-global converter | 6.0 | 5.0 | 6.0 | 5.0 |
| Lane transmitter and its crossing | 7.8 | 7.8 | 8.8 | 9.0 |
| Trailer to header | 58.9 | 53.9 | 59.0 (737.7 ns) | 54.2 (677.7 ns) |

The header leaves on a lane clock edge, so the 62.5 ns gained in the core shows as 60.0 ns at
the pins, and the lane step grows by 0.2 cycles.

## Other checks

On cba7308: `tools/lint.sh` clean, `tb/unit/front/run.sh` 59 of 59, `tb/unit/io/run.sh` 14 of
14, `make tb` 57 of 57 with 98.3 % of the RTL lines covered (link_fifo 4 of 4, cdc_fifo 109 of
109, l2g_converter 156 of 156). At be61944, with own_slot_47 added, `make tb` passes 58 of 58
at the same coverage. Both runs keep the one listed miss, reset_eth, which does not involve
these units. No unit test expectation was changed. Three faults planted by
hand in copies of the RTL failed `tb_hit_link` (link 0): the port always on the crossing FIFO
(`rd_data = cross_data`), `store_empty` set in the cycle of a push, and the Gray fetch
address one word behind.

We routed the skeleton of cba7308 once more on seed 2 with `--detailed-timing-report` and ran
`tools/check_crossings.py` on it, from an uncommitted copy that also maps the skeleton's
`u_clocks.clk_eth` net to eth_tx. The link rows of the clock plan pass, and the LUT RAM row
still finds its `ram_data` register:

```
PASS Link FIFO (rx_hit to core): 1.532 ns, bound 10.00 ns, net g_link[1].u_rx.u_fifo.u_cross.wr_ptr[4] to g_link[1].u_rx.u_fifo.u_cross.wr_ptr_gray_meta_TRELLIS_FF_Q_4.M
PASS Link FIFO return (core to rx_hit): 1.337 ns, bound 10.00 ns, net g_link[2].u_rx.u_fifo.u_cross.rd_req to g_link[2].u_rx.u_fifo.u_cross.u_rd_req_at_wr.stage_TRELLIS_FF_Q.M
PASS Link FIFO data (rx_hit to core): untimed, registers in the report
```

The other 28 failures of that run are rows of units that the skeleton does not contain and
seven skeleton reset and LED paths, none of them in a link.

## Not checked

- Place and route of the whole design, and so `tools/check_crossings.py` on the full
  routed design.
- The lane clock fell from 119.25 to 102.28 MHz on seed 1 of the skeleton. `lane_tx` is not
  changed, and its worst path (`queue_was_reset` into the `out_shift` resets) has 7.30 ns of
  routing against 6.11 ns before, so we read it as placement spread. The hit link clocks
  stay below a third over their 100 MHz on both seeds, as they were before.
- No unit test runs `cdc_fifo` with `GRAY_EMPTY` alone. It is covered through
  `tb_hit_link`, whose port is ready 85 % of the cycles and which fills the block RAM stage
  in its overflow case, and through the top-level testbench.
