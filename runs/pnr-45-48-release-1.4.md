# Release 1.4 place and route: runs 45 to 48, a smaller netlist and the cause of the stalls

The RTL of every run below is that of release 1.4 (3742e42, VERSION 00010004h, BUILD
b57a04f3h); only the synthesis and the floorplan change. Every run is `make full` from a
clean clone into an empty build folder, on the flow's seeds 2, 1, 3 and 4; runs 46 and 47
took run 45's synthesis (key 4193f702b9458e4f), which covers the same RTL and synthesis
script. Place-only tries use the flow's nextpnr options with `--no-route`.

## Synthesis

Two changes to the technology mapping, both in `flow/ecp5_map.ys`, which the out-of-context
scripts now share.

| Netlist | Logic cells | Carry chains | Clock and LSR sets (fewer than 16 flip-flops) | Enable nets (fewer than 4) |
|---|---|---|---|---|
| run 42 (release 1.4 as released) | 75,506 (90 %) | 1,313 | 599 (440) | 1,677 (711) |
| adders and comparators of up to 10 bits in LUTs (0472129, runs 45 to 47) | 72,021 (86 %) | 318 | 599 (441) | 1,678 (711) |
| and resets of fewer than 8 flip-flops in the logic (place-only) | 72,397 | | 234 (81) | 1,481 (538) |
| and resets of fewer than 16 and enables of fewer than 4 in the logic (90aaecd, run 48) | 73,205 (87 %) | | 170 (17) | 892 (0) |

nextpnr packs each carry chain with a CCU2C of its own at each end, four logic cells a
chain: the 1,313 chains of run 42's netlist cost 5,254 packed cells beyond their own. The
limit of 10 bits was taken from synthesis and packing of limits 6, 8, 10, 12, 14 and 18
(73,740, 73,331, 72,021, 72,010, 72,509 and 72,897 cells). The query unit alone,
synthesized as `tools/ooc_query.sh` does with the limit added or left out, routed at 101.0
and 101.9 MHz on seeds 1 and 2 with the limit and at 102.9 and 101.6 MHz without it (target
107, missed either way); `tools/ooc_query.sh` of 0472129 itself routed seed 1 at 100.3 MHz,
where its placer estimate was 83.3.

`make gate` passed on the synthesis of 0472129 (key 4193f702b9458e4f, run 45's clone:
smoke 3,021 s after a 700 s build) and of 90aaecd (key 7f93aa933176776d, run 48's clone:
smoke 3,153 s after a 650 s build). `make test` passed all 22 checks on clean clones of
0472129 and 90aaecd with an empty HOME and CI=true.

## Legalisation

| Run or try | Netlist | Layer logic region | Legalised | Stalled (watchdog, 1,200 s) |
|---|---|---|---|---|
| run 45 (clone of 0472129) | 72,021 | the flow's: larger rectangle clear of the links | 2, 3 | 1, 4 |
| run 46 (clone of 316969c) | 72,021 | the whole box | 3, 4 | 1, 2 |
| run 47 (clone of cde96db) | 72,021 | none: layer boxes hold block RAM and multipliers only | 1, 4 | 2, 3 |
| place-only | 72,397 (resets of fewer than 8) | the flow's | 1, 2, 3 | 4 (stopped after 14 minutes) |
| place-only | 73,205 (resets of fewer than 16, enables of fewer than 4) | the flow's | 1, 2, 3, 4 | |

Runs 46 and 47 are floorplan variants on side branches, not the flow; with their committed
seed stalled neither could give the sign-off, and run 47 was stopped in routing to free
cores for run 48. The place-only try of the 73,205-cell netlist used the same netlist as run
48 (identical JSON), so run 48's placements are those of the try.

The cause, from nextpnr's static placer and ECP5 slice rules (doc/floorplan.rst): a tile's
eight flip-flops share one clock and one LSR net and a slice's two one enable; the strict
legalisation rips up only cells outside macros and searches without a limit. A flip-flop of
a small reset or enable set that finds no free tile or slice in its box keeps it searching.

## Placer estimates

nextpnr's estimate after placement, MHz (core 80, lanes 100, Ethernet 125):

| Try | Seed | clk_core | clk_lane | clk_eth |
|---|---|---|---|---|
| run 45 | 2 | 47.0 | 71.5 | 108.3 |
| run 45 | 3 | 50.2 | 65.2 | 115.3 |
| run 46 | 3 | 48.9 | 65.8 | 95.7 |
| run 46 | 4 | 55.1 | 62.6 | 104.1 |
| run 47 | 1 | 60.5 | 64.9 | 106.6 |
| run 47 | 4 | 59.0 | 75.3 | 119.2 |
| 72,397 cells, place-only | 1, 2, 3 | 62.3, 60.7, 56.4 | 67.1, 59.9, 64.3 | 147.9, 139.3, 143.6 |
| 73,205 cells, place-only (run 48) | 2, 3, 4 | 66.4, 64.1, 63.2 | 80.6, 81.0, 69.8 | 140.6, 151.7, 140.8 |

Run 42's seed 1 (75,506 cells) was estimated at 60.5 and 65.5 MHz. For the query unit alone
the routed figure was 1.20 times the estimate; on the full design that would leave the core
of run 48 at about 76 to 80 MHz and its lanes at 84 to 97 MHz, below the targets, so the
worst paths need RTL work as well. `tools/place_timing.py` (its own delay model, not
routed) on the place-only placement of seed 2 of the 73,205-cell netlist, which is run 48's
seed 2, gives these core families above 16.5 ns against 12.5:

```
19.53 ns  u_core.u_query.load_mask -> u_core.u_query.u_multicast.order_space, g_lane[*].order_level (16 paths)
18.38 ns  u_core.u_router.sequence_state -> u_core.u_router.marker_lag[*] (5)
18.17 ns  u_core.u_router.priming -> u_core.u_router.filed_match[*] (9)
17.05 ns  u_spy.u_capture.g_lane[*].clearing -> u_spy.u_capture.g_fifo[*].u_merge_slice.spare_valid
16.91 ns  u_core.u_query.g_engine[*].u_engine.send_head -> u_core.u_query.u_multicast.g_engine[*].g_lane[*].u_buffer (40)
```

and on the lane clock `g_lane[1].u_tx.entry_dropped -> g_lane[1].u_tx.ev_dropped` at 17.02
ns against 10. On run 45's seed 2 placement (reproduced place-only) the engines' send stage
through the multicast's accept into the buffers' write registers was the worst core family
at 28.28 ns, with hops of 5.2, 5.0 and 10.9 ns between the engine and the buffers. The buffers'
write registers and the lane transmitter's `entry_dropped` are logic of releases 1.3 and
1.4; the dispatch's order push into the lanes' order counters and the router's
`filed_match` were paths of release 1.2 too, whose worst routed core path was
`filed_match` at 11.82 ns (run 35, seed 2).

## Routing

Run 48 (`make full` from a clean clone of 90aaecd, started at 16:56, synthesis key
7f93aa933176776d, run folder key 2668dac4cc7c4954) legalised all four seeds, as the
place-only try of the same netlist did, and was routing when this record was written.
Utilisation: TRELLIS_COMB 73,205 of 83,640 (87 %), TRELLIS_FF 50,035, TRELLIS_RAMW 1,355,
DP16KD 182 of 208, MULT18X18D 67 of 156, TRELLIS_IO 126. The picture
runs/pnr-48-placement.png is the place-only placement of seed 2 of the same netlist
(`tools/placement_png.py`), with the layer boxes in the colours of their stores.

Routing takes longer at this density than the 6,317 to 8,832 s of release 1.2 (run 35),
as in run 42's seed 1 (71,000 wires overused after 9,400 s). After about 10,000 s of
routing, the seeds of runs 45 and 46 that legalised still had 43,000 (run 45, seed
2), 36,000 (run 45, seed 3), 15,000 (run 46, seed 3) and 31,000 (run 46, seed 4) wires
overused.

Seed 3 of run 46 (the layer logic in the whole box, 72,021 cells, a side branch) finished
routing after 11,035 s, the only routed seed of these runs. `tools/pnr_report.py` on it:

| Clock | Target MHz | Placer estimate | Routed |
|---|---|---|---|
| clk_core | 80 | 48.9 | 61.1 FAIL |
| clk_lane | 100 | 65.8 | 87.3 FAIL |
| clk_eth | 125 | 95.7 | 107.1 FAIL |
| clk_rgmii_rx | 125 | | 138.1 |
| hit links 0 to 3 | 100 | | 125.4 to 142.1 |
| seed link, fast | 100, 200 | | 120.3, 431.4 |
| clk_fast | 200 | | 268.5 |

Routed over estimated is 1.25 for the core, 1.33 for the lanes and 1.12 for clk_eth on this
seed. At those ratios the estimates of run 48's placements (core 63.2 to 66.4 MHz, lanes
69.8 to 81.0) would route at about 79 to 83 MHz for the core and 93 to 108 MHz for the
lanes, which is near the targets but not a result. The crossing check gives 49 of 50 rows:
the SRAM pin registers take 3.063 ns against their bound of 3.00 ns
(`u_spy.u_sram.next_bw_n[0]` to `pin_bw_n`).

`tools/worst_paths.py` on the same seed, core clock (12.5 ns), 40 end pins over the period:

```
16.36 ns  u_core.u_query.g_engine[0].u_engine.send_bank -> u_core.u_query.u_multicast.g_engine[0].g_lane[1].u_buffer.record_to.DI
          send_bank 0.46, in_half 1.39, room_near 4.33 and 4.91, out_accept 8.09 to 8.93, buffer write 14.87
13.13 ns  u_core.read_addr -> u_core.misc_value_q.DI (24 ends)
12.37 ns  u_core.u_router.col_event -> u_core.u_query.reading_queue.LSR (3 ends)
12.23 ns  u_core.u_query.g_engine[1].u_engine.g_merge[0].head_bank -> u_core.u_query.g_engine[1].u_engine.bank_records[*].DI
```

The engines' send stage through the multicast's accept into the buffers' write registers
makes 23 of the 30 worst core groups, from 11.5 to 16.4 ns, with 2.7 ns to the room
registers, 3.0 ns back to the engine's accept and 5.7 ns from there to a buffer. Lane clock
(10 ns), 16 end pins over the period:

```
11.45 ns  g_lane[2].u_tx.entry_dropped -> g_lane[2].u_tx.ev_dropped.DI (7 ends)
11.30 ns  g_lane[1].u_tx.credit -> g_lane[1].u_tx.ev_dropped.DI (5 ends)
11.17 ns  g_lane[1].u_tx.u_queue.rd_ack -> g_lane[1].u_tx.ev_long.LSR
10.74 ns  g_lane[1].u_tx.u_queue.rd_ack -> g_lane[1].u_tx.ev_dropped.LSR (8 ends)
```

The worst clk_eth path ends at the LSR pin of one flip-flop of `u_eth.u_tx_frame`
(`arp_take`), whose reset net takes 3.26 ns from X23/Y91 to X44/Y57. That path, the router's
`col_event` into `reading_queue.LSR` and the lane's paths into `ev_long.LSR` and
`ev_dropped.LSR` end at resets that synthesis found in the logic for a few flip-flops, which
the synthesis of 90aaecd builds into the data logic instead. The engine-to-buffer accept and
the lane's drop count need RTL changes.

## What is open

The release still has no place-and-route sign-off (README known issue 1).
