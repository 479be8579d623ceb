# Release 1.5: timing cuts of the release 1.4 RTL, runs 49 and 50

Release 1.5 is the release 1.4 RTL with register cuts on the paths that the one routed seed
of release 1.4 (run 46, seed 3) and the placer estimates of run 48 named, and no new
function. Its RTL is that of b9cae9f (VERSION 00010005h, BUILD 54CE5013h). Synthesis uses
`flow/ecp5_map.ys` unchanged from 90aaecd.

## Cuts

| Path family | Worst before | Cut |
|---|---|---|
| engine send stage, multicast accept, buffer write registers | 16.36 ns routed (run 46 seed 3), 23 of the 30 worst core groups | the accepted push is registered beside each engine (`push_entry`, `push_half`, `push_write`), and each buffer keeps its own write register |
| dispatch `load_mask` into each lane's `order_space` and `order_level` | 19.53 ns placed (`tools/place_timing.py`, run 48 seed 2) | each lane registers `order_write` and `order_source` beside its order counters |
| lane transmitter `entry_dropped`, `credit` to `ev_dropped` | 11.45 ns routed at 10 ns | drops go out a lane cycle later through `drop_pending`; the credit is settled from the sign of one subtraction |
| `read_addr` to `misc_value_q`, and the lane group | 13.13 ns routed | three misc sub-groups and each lane take an address copy and a registered one-hot choice |
| router `priming` to `filed_match` | 18.17 ns placed | the compares against `filed_next` and `filed_after` are kept apart, so `priming` only selects |
| router `sequence_state` to `marker_lag` | 18.38 ns placed | each layer has its own registered copies of the scrub state and `filing_active` |
| spy `clearing` to the merger slice's `spare_valid` | 17.05 ns placed | the merger-side slice takes its reset from a flush copy of its own |

The buffer room (249 of 256), the end table (30 of 32) and the lane order limit (60 of 64)
keep their values. One more entry can arrive after room falls, so at most 254 entries of a
half and 31 end entries are in use, and a lane's order memory holds at most 63 regions
(doc/spec.rst, Truncation). The multicast unit's new hold cases reach 242 entries, 30 end
entries and an order level of 61 with the dispatch of the design. The copies in the router
and the spy are checked against the terms that they copy in every simulated cycle.

An entry reaches the lane port a core cycle later than in release 1.4 (engine to lane port
4 cycles in `bash tb/unit/query/run.sh latency`), and `DROPPED` counts a lane cycle later.

## Units alone

Out-of-context figures, one seed each unless given, against 106.7 MHz for the core units:

| Unit | Release 1.4 (a7bf6ce) | Release 1.5 |
|---|---|---|
| query side (`tools/ooc_query.sh`, 107 MHz) | seed 1: 99.87 MHz (`radius_1` to `phi_product_2`, 10.01 ns) | seed 1: 94.18 MHz (`seen_event` to `newest_event` CE, 10.62 ns with a 4.65 ns net); seed 2: 108.2 MHz |
| send stage to the buffers, query side alone | `send_bank` to `record_to` 9.53 ns | `send_bank` to `push_write` 7.53 and 7.88 ns, `push_entry` to `end_to` 4.98 and 4.81 ns |
| hit router (`tools/ooc_router.sh`) | 105.05 MHz | 125.06 MHz |
| spy (`tools/ooc_spy.sh`, clk_core) | 134.73 MHz | 141.28 MHz |
| I/O skeleton (`tools/ooc_io.sh`), lane and core clocks | 113.79 and 121.17 MHz | 114.85 and 124.91 MHz |

The worst paths of the router and spy runs lie outside the cut families in both columns.
The query side's seed 1 loss is on the seed queue, which the cuts do not touch; one seed
does not tell placement noise from a cause. The drop path's logic is 1 LUT into `ev_dropped`
and a carry chain and a LUT into `drop_pending` and `credit`, against 9 LUT levels before.

## Tests

| Check | Result |
|---|---|
| `tools/run_unit.sh` on 992242e | every unit passes; store DR-24 is the listed miss; query 30 of 30 with skip_engine listed, I/O 24 of 24, bridge 18 of 18 |
| `make tb` on the RTL and testbench of b9cae9f | 74 runs, 71 pass, reset_eth listed; lane_overload_slot and lane_overload_slot_3 fail at 39.2 and 39.6 % lane share, because their listed figures were those of release 1.4 (39.3 and 39.9 %); 992242e lists the new figures, and `run_tb.py` of the two cases on it gives two listed misses; line coverage 98.5 % (4,227 of 4,290 lines) |
| tb step of the clean-clone `make test` on 98c4c73 | 74 runs, 71 pass, lane_overload_slot, lane_overload_slot_3 (known issue 20) and reset_eth listed; line coverage 98.5 % (4,227 of 4,290 lines) |
| `tools/router_equiv.sh --seeds 2 --faults` on db2f273 against a7bf6ce | both seeds equal, 8 of 8 planted faults caught |
| `tools/router_equiv.sh --ref a7bf6ce --cycles 0 --prove` on ee1ce77 (router files as in b9cae9f) | networks equivalent (972 s), its planted fault caught |
| `make fullload` on run 50's clone | both pass: 90.53 and 89.84 % delivered at 120 and 140 hits, 1,247 of 6,583 and 1,350 of 6,541 regions truncated, worst idle wait after the engine allowance 20.0 ns |
| own_slot_47 trailer probe | 42.2 cycles (527.7 ns), 0.2 ns over the goal of 527.5 ns, 162 of 168 records |
| `make gate` on run 50's clone (synthesis key 8b3c7c724c004232) | smoke passes, 3,093 s after a 507 s build |
| `make test` on clean clones of 98c4c73 and e7805f4, CI=true, empty HOME | 22 of 22 checks in 24.9 and 20.7 minutes |

## Place and route

Run 49 is `make full` from a clean clone of a7bf6ce (the release 1.4 RTL with the mapping of
90aaecd, the netlist and placements of run 48) and run 50 `make full` from a clean clone of
b9cae9f, both on the flow's seeds 2, 1, 3 and 4, side by side from 22:15 and 23:21.
Every seed of both runs legalised.

nextpnr's estimates after placement, MHz (core 80, lanes 100, Ethernet 125):

| Run | Seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 49, core / lane / eth | 66.4 / 80.6 / 140.6 | 68.3 / 83.3 / 132.8 | 64.1 / 81.0 / 151.7 | 63.2 / 69.8 / 140.8 |
| 50, core / lane / eth | 60.9 / 83.1 / 156.0 | 60.6 / 83.2 / 159.7 | 61.4 / 81.7 / 135.4 | 62.0 / 86.2 / 142.2 |

The lane estimates rose with the drop count cut, and the core estimates fell. The cut
families are gone from the worst core paths of run 50's seed 2 placement
(`tools/place_timing.py`, its own delay model, on a place-only copy with the flow's options
and seed, whose log matches run 50's seed 2 cost for cost). The worst families there are:

```
18.82 ns  u_query.u_window.valid_11 -> u_window.slot_clipped, slot_bins, slot_start (enables, 2 LUTs and a 12 to 14 ns net)
17.28 ns  u_spy.u_capture.dropped_event -> dropped_now (6 LUTs behind an 11 ns net)
16.49 ns  u_query.marker_event -> status_expire (carry chain and 3 LUTs behind a 9 ns net)
16.13 ns  u_spy.u_capture.g_link[3].closing -> g_fifo[3].u_fifo.level
16.01 ns  u_spy.u_capture.stream_eligible -> picked_one
15.92 ns  g_conv[1].u_conv.mask_hold_near -> g_link[1].u_rx.u_fifo pointers
15.79 ns  u_router.col_layer_ready -> u_query.status_read
15.78 ns  u_multicast.now -> g_lane[1].late
```

and on the lane clock `u_lane_resets.g_copy[4].copy -> u_spy.u_ring.part_tag` enable
(13.81 ns) and `u_spy.u_ring.u_input.out_valid -> u_spy.u_ring.records` enables (13.53 ns).
Each is a long net in front of a register enable or a short chain, spread over the window
generator, the spy, the event table and the link FIFOs, so the next cuts are many small ones
rather than one family.

Because router1 takes three to four hours a seed at this density, router2 was tried on the
place-only copy of seed 2 (`--no-pack --no-place --router router2 --threads 6`, the
router and thread settings changed in the placed JSON, which nextpnr otherwise takes from
it). Its overused wires fell from 116,576 to 41,950 in six iterations and then rose to
52,365 by the tenth, after 30 minutes, so it was stopped; router2 does not converge on this
design, as in runs/pnr-08-layer-boxes.md.

### Run 49, release 1.4 RTL

Seeds 2 and 4 routed after 12,816 and 13,561 s of router1, behind about 20 minutes of
placement:

| Clock | Target MHz | Seed 2, estimate | Seed 2, routed | Seed 4, estimate | Seed 4, routed |
|---|---|---|---|---|---|
| clk_core | 80 | 66.4 | 85.1 | 63.2 | 81.7 |
| clk_lane | 100 | 80.6 | 90.9 FAIL | 69.8 | 90.5 FAIL |
| clk_eth | 125 | 140.6 | 140.1 | 140.8 | 149.7 |
| clk_fast | 200 | 213.8 | 321.2 | | 270.1 |
| hit links, seed link | 100 | | 124.5 to 135.2, 121.7 | | 116.5 to 130.3, 125.4 |

No hold violation. `tools/worst_paths.py` gives one core path within a nanosecond of the
period, `u_router.sequence_state -> marker_lag[1]` at 11.76 ns, and seven lane paths over
10 ns, all of them the lane transmitter's drop count (`entry_dropped` or `credit` to
`ev_dropped`, 10.49 to 11.00 ns on lanes 0 to 2). Both families are cut in release 1.5. On seed 4 the core's worst paths are the engines'
send stage into the buffers' write registers (12.24 ns) and `read_addr` into
`misc_value_q` (12.14 ns), also cut, and the lane misses on the drop count (10.26 to
11.05 ns) and on lane 0's queue acknowledge into `credit` (10.62 ns), which the take
still drives in release 1.5. The
crossing check passed all 50 rows and reported four unlisted endpoints: the last stage of
each link's domain reset synchronizer (`u_rst_link`), which this synthesis names after its
reset net (`g_link[*].u_rx.link_hold_TRELLIS_FF_LSR`). The row of doc/clocks.rst now takes
that name, and the check then gives 50 of 50 with no unlisted endpoint on this seed
(link domain reset 1.337 ns against 10.0, SRAM pin registers 2.722 ns against 3.00).
The flow's report gives `SIGN-OFF FAIL` for run 49: the committed seed misses the lane
clock, seeds 1 and 3 reached the 5-hour limit (exit 124) with 30,423 and 43,320 wires still
overused, and its crossing section carries the four unlisted endpoints above, because the
clone's doc/clocks.rst predates the row change.

### Run 50, release 1.5 RTL

Synthesis key 8b3c7c724c004232, BUILD 54CE5013h, run folder 4ad9acc58934e928. All four
seeds legalised. After about 12,000 s of router1, at 03:24, the seeds still had these wires
overused, against 16,151 (seed 2) and 21,149 (seed 4) for run 49 at about 11,300 s:

| Seed | Routing time | Overused wires |
|---|---|---|
| 2 | 12,124 s | 39,880 |
| 1 | 12,655 s | 21,125 |
| 3 | 12,423 s | 31,574 |
| 4 | 12,609 s | 37,109 |

Seed 1 finished routing after 15,208 s (04:08). `tools/pnr_report.py` and
`tools/check_crossings.py` with the present doc/clocks.rst on it:

| Clock | Target MHz | Placer estimate | Routed, seed 1 |
|---|---|---|---|
| clk_core | 80 | 60.6 | 84.1 |
| clk_lane | 100 | 83.2 | 116.8 |
| clk_eth | 125 | 159.7 | 144.6 |
| clk_fast | 200 | | 333.2 |
| clk_rgmii_rx | 125 | | 162.1 |
| hit links, seed link | 100 | | 130.7 to 140.0, 114.9 |

No hold violation, nextpnr exit 0, crossings 50 of 50 with no unlisted endpoint (SRAM pin
registers 2.785 ns against 3.00). The routed over estimated ratio is 1.39 for the core and
1.40 for the lanes. The sign-off needs the committed seed 2, which had not finished when
this record was written; the routed I/O rows and the worst paths of seed 1 were not taken.

runs/release-1.5-placement.png is the placement of seed 2, from the place-only copy.

## Not run or not met

- Only seed 1 of release 1.5 is routed; the committed seed 2 and seeds 3 and 4 are not,
  so there is no sign-off, and doc/io_timing.rst keeps the routed figures of run 35
  (release 1.2).
- The router2 try did not converge.
- Each unit alone was timed on one seed; the query side's seed 1 is below a third over its
  clock.
- own_slot_47 is 0.2 ns over its trailer-to-header goal, and both full-load runs reach the
  idle rule's 20 ns limit.
