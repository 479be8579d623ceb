# Core paths 03: every end point near its period in run 10

Run 10 (15ab829) missed 80 MHz on clk_core on every seed, and nextpnr's report gives one path
a clock. To fix more than one path per run we timed the routed netlists of seeds 1 and 4
end point by end point with `tools/worst_paths.py`, which reloads a seed's `routed.json` in
nextpnr, writes its SDF and takes the longest arrival at every end point from nextpnr's own
delays (clock skew left out). Its worst paths agree with nextpnr's report (13.14 ns core and
9.51 ns eth on seed 1, 13.81 ns core and 11.86 ns lane on seed 4).

```
clock u_clocks.u_pll.CLKOP: period 12.50 ns, 88835 end pins, 62 over the period, 588 within 1.5 ns of it, 181 groups
clock u_clocks.u_pll.CLKOS: period 10.00 ns, 6797 end pins, 56 over the period, 246 within 1.5 ns of it, 20 groups
clock eth_clk$tr_io.O: period 8.00 ns, 5751 end pins, 62 over the period, 271 within 1.5 ns of it, 35 groups
```

(seed 4). One more fact came out of the SDF: an inferred block RAM without an output
register has 4.8 to 5.0 ns from its clock to its data in nextpnr's ECP5 timing, against
0.8 ns for a DP16KD with REGMODE OUTREG, so logic behind an inferred RAM has little time.

| Group (worst of seeds 1 and 4) | Clock | Run 10 | Fix | Commits |
|---|---|---|---|---|
| engine `reading` into the seed pool's pick | core | 13.81 ns | engines' ready flags registered beside the pick, an engine masked for two cycles after its load, pick from a registered waiting flag per entry, kept one-hot | a6bf142, 90436f2 |
| `read_addr_group` into `layer_pick`, `link_pick` | core | 13.34 ns | own address copy and registered select per link and layer (`address_copy`, kept from merging in flow/synth.tcl) | f6d65b3, e56b4fb |
| engine `g_layer[L].slot_level` into other layers' slots, `record`, `record_valid`; `closing_ready` into the slots | core | 13.16 ns | each layer sends from a register into a two-entry merge buffer beside the merge; per-layer flags registered in the layer boxes; bank entries from own registers; one-hot merge pick | f861c2d, fb336f4, 32c7e8d |
| router `link_live`, `scrubbing`, `accept` into `class_valid`, `prime_event` | core | 13.12 ns | class register no longer sees its own cycle's decisions; priming header picked from registered candidates | cc1e075 |
| engine `send_head`, `send_mask` into the multicast buffers' `wr_ptr` | core | 12.88 ns | engine push registered at each lane buffer | 7b1d9b9 |
| router output buffer `free` into `free`, `arriving` | core | 12.59 ns | free from a count of loads and late pops beside the arbiter, fourth word | d0dc9ac |
| spy `g_fifo[5].u_slice` into its own flags; `dropped_event`; `stage_valid`; `g_fifo[2].level` into `all_idle` | core | 12.52 ns | second slice per source beside the merger, registered drop sum, registered idle flags | 97f8c93 |
| window `slot_mask` into the pool RAM write enable | core | 12.19 ns | pool RAM written a cycle later from registers, registered lane-present flag per slot | a6bf142, c9c4045 |
| multicast buffer RAM into the output stage | core | 11.87 ns | register after the RAM read data, output stage five entries | 7b1d9b9 |
| converter `s4_kind` into `reserved` | core | 11.1 ns | credit returned from the registered range error | 0a370b1 |
| fine cut `read_kappa` into the multiplier | core | 11.03 ns | seed parameters copied into each layer box, kept | f861c2d, f37f67c |
| capture FIFO `wr_ptr_at_rd` through `fetch` into the RAM clock enable | lane | 11.86 ns | RAM enable from two flip-flops, registered read port (`REGISTERED_READ`), RAM boxed beside the ring | b23ae88, 2be3423, 7cc0e88, e56b4fb |
| capture FIFO RAM into `u_ring.is_control`; lane queue RAM into `entry` | lane | 11.44 ns | registered read port of cdc_fifo; ring input through a slice | b23ae88, 2be3423, 97f8c93 |
| lane bridge `t_addr` into the ring's registers | lane | 11.00 ns | request and address decode registered in the ring, and the lane bridge's request registered after its decode | 97f8c93, 1d5bdf2 |
| lane `entry` into `out_shift`, `out_count` | lane | 10.44 ns | entry staged with decoded flags, registered count flags | bfd5328, 2388748 |
| `rst_timebase` into the lanes' `time_copy` | lane | 9.12 ns | own reset register per lane copy | 1d5bdf2 |
| bus master `bus_addr` into both bridges | eth | 9.51 ns | target select decoded into registers a cycle ahead | 1d5bdf2 |
| bridge answers into the bus master; `u_tx_frame.state` into the part lengths; `bus_we` into `reset_timer` | eth | 8.01 ns | answers registered on arrival, lengths loaded on the state alone, reset writes from a local copy | d8c80b6, 22a2db8, 1d5bdf2 |

The round adds cycles: two from dispatch to the engine's end entry, one a record through
the merge buffers, two from the engine to the lane port, one of engine period (26), one
core and one lane cycle on the seed FIFO and lane queue reads, one eth cycle per register
access and one lane cycle per spy window access. The latency budget takes them from the
built figures (runs/fullload-06.md). The netlist grows from 40,809 to 45,277 flip-flops.

Checks on the merged RTL (c5f7f88): `make tb` 32 of 32, RTL line coverage 98.1 % (3,299 of
3,363 lines); the query unit test 12 of 12 with window 19 to 25, pool 3, header 3 to 4,
engine to lane port 7, engine period 26 and dispatch to end entry 50 cycles; `make test`
on a clean clone 17 of 17 in 651 s; `make fullload` 2 of 2 (runs/fullload-06.md). Alone,
with `--out-of-context` on seed 1 at c5f7f88: `tools/ooc_query.sh` 98.9 MHz against 107
(95.2 at 15ab829; the worst path runs from a fine cut's seed copy through a multiplier that
the unboxed placement puts 34 columns away), `tools/ooc_spy.sh` core 130.74 and lane
136.65 MHz against 107 and 133.33. The router (144.34 MHz against 140.49) and the
converter (147.08 against 150.42) were timed alone at 62c1a03, and `tools/ooc_eth.sh` gave
eth_clk 183.96 MHz against 189.97 at cc362ac, both before the merge.

Not checked: a routed figure of any single fix (run 11 times them together), and whether
the groups within 1.5 ns of the period that no fix named move up in their place.
