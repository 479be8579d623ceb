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
| `make tb` on 992242e | 74 runs, 71 pass, lane_overload_slot and lane_overload_slot_3 miss at 39.2 and 39.6 % (listed, known issue 20), reset_eth listed; line coverage 98.5 % (4,227 of 4,290 lines) |
| `tools/router_equiv.sh --seeds 2 --faults` on db2f273 against a7bf6ce | both seeds equal, 8 of 8 planted faults caught |
| `tools/router_equiv.sh --ref a7bf6ce --cycles 0 --prove` on ee1ce77 (router files as in b9cae9f) | networks equivalent (972 s), its planted fault caught |
| `make fullload` on run 50's clone | both pass: 90.53 and 89.84 % delivered at 120 and 140 hits, 1,247 of 6,583 and 1,350 of 6,541 regions truncated, worst idle wait after the engine allowance 20.0 ns |
| own_slot_47 trailer probe | 42.2 cycles (527.7 ns), 0.2 ns over the goal of 527.5 ns, 162 of 168 records |
