# Place and route 26 and 27: the lane gearboxes beside their pins

Both runs are `make full` from a clean clone with an empty build folder, on the netlist of
the release RTL (09f5f31, synthesis key 392a85e5c706b2c3, BUILD 5BA15FF3h, TRELLIS_COMB
65,113, TRELLIS_FF 46,672, DP16KD 176). Only `flow/regions.py` differs from run 24, whose
committed seed 2 missed clk_fast on lane 0's phase toggle (runs/release-1.0.md). Seeds 5
and 6 ran beside each run from the same commit in another build folder.

## Run 26 (065f3e5): boxes for the gearboxes

Each lane's gearbox (the lane toggle, its two tx_fast samples, the load flag, the symbol,
bit and pin registers, 45 flip-flops and the 11 LUTs that feed them) had a box eight
columns wide beside the lane's pins. The logic legalisation of seeds 1, 2 and 4 began at
about 03:27 and was still searching 20 minutes later, as was that of seed 5. Seeds 3 and 6
legalised. The run was stopped at 03:47, before the watchdog fired, once the next try was
ready. The boxes overlap the layer, link and seed boxes, a tile takes the flip-flops of one
clock and reset only, and the cells' positions from the analytic placement lay outside the
boxes (doc/floorplan.rst, What did not work).

## Run 27 (4012934): fixed sites for the gearboxes

The same 45 flip-flops and the 10 LUTs that feed their DI are bound to fixed sites before
placement (doc/floorplan.rst, Fixed sites). Run folder bab060eef0b75fa0. Every seed
legalised within the usual two minutes.

| Clock | Target MHz | Seed 2 | Seed 1 | Seed 3 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|---|
| clk_core | 80 | not routed | 85.6 | 86.9 | 85.6 | 90.9 | 87.0 |
| clk_lane | 100 | not routed | 86.2 FAIL | 107.9 | 104.7 | 104.7 | 113.5 |
| clk_fast | 200 | not routed | 217.8 | 270.7 | 205.5 | 283.2 | 237.0 |
| clk_eth | 125 | not routed | 154.4 | 167.8 | 157.7 | 152.0 | 165.6 |
| hit links | 100 | not routed | 126.4 to 130.6 | 115.8 to 130.0 | 123.1 to 130.1 | 115.8 to 132.1 | 129.0 to 136.9 |
| rx_seed | 100 | not routed | 128.4 | 112.9 | 128.3 | 122.7 | 120.5 |
| crossing rows | | | 49 of 49 | 49 of 49 | 49 of 49 | 49 of 49 | 49 of 49 |
| nextpnr exit | | 124 | 1 | 0 | 0 | 0 | 0 |

No routed seed reports a hold violation. Seeds 3, 4, 5 and 6 meet every clock and pass every
crossing row.

**The committed seed 2 did not finish routing.** router1 was still at work when the
3-hour limit of `flow/pnr.sh` ended it (exit 124): after 9,889 s of routing and 1,022,000
iterations about 22,900 arcs remained to route, against 42,400 at 797,000 iterations.
Seeds 3 and 4 finished in 3,278 and about 4,000 s. `tools/pnr_report.py` gives
`Committed seed 2 misses a clock; 2 of 3 other seeds meet every clock.` and
`SIGN-OFF FAIL`.

On every routed seed the lane gearbox phase row routes 1.092 ns against its bound of 1.5 ns
(1.81 to 3.19 in run 24), and the lane gearbox row 1.96 to 2.25 ns against 3.0 (3.01 to
3.66). `tools/io_routed.py` on seed 3 gives the lane pin registers to the ODDRX1F at
1.42 ns (4.95 on run 24 seed 2).

Seed 1 misses clk_lane on lane 2's queue. Its two DP16KD went to X120/Y46 and X114/Y70,
the read side's reset handshake to X72/Y3, and the lane near its pins at X124/Y27:

```
clock u_clocks.u_pll.CLKOS: period 10.00 ns, 9274 end pins, 4 over the period
   11.60 ns     1 ends  g_lane[2].u_tx.u_queue.rd_ack -> g_lane[2].u_tx.u_queue.g_registered_read.room.DI
Info:    routing  4.19  6.82 Net g_lane[2].u_tx.u_queue.take (72,4) -> (112,39)
Info:    routing  3.65 10.68 Net g_lane[2].u_tx.u_queue.fetch_enable_LUT4_C_Z[3] (112,39) -> (71,9)
```

On seeds 1, 3 and 4 the queues of lanes 0 and 3 went to block RAM row 82 beside their
lanes, and those of lanes 1 and 2 to rows 22 to 70 anywhere from X 10 to X 120. The next
run binds each lane queue's block RAM to the row through its lane's pins (b41958a).

Worst paths, from `tools/worst_paths.py`:

| Seed | Core | Lane |
|---|---|---|
| 1 | 11.68 ns, multicast lane 1 `current` to `following_valid` | 11.60 ns, above |
| 3 | 11.51 ns, register read address to `misc_value_q` | 9.27 ns, lane 0 `in_region` to `out_shift` reset |
| 4 | 11.68 ns, spy capture `frozen` to `state` | 9.55 ns, spy ring `pending_read` to `reg_rdata` reset |
| 5 | under 11.5 ns | 9.55 ns, lane 0 `out_free` to `out_shift` reset |
| 6 | under 11.5 ns | under 9.0 ns |

The worst clk_fast paths are the SRAM controller's `mid_next` to the `mid_early` copies,
4.22 to 4.87 ns of 5.0.

The placement picture of seed 3 is runs/pnr-27-placement.png.

## Checks of the fixed sites

`flow/regions.py` stops the run when a lane's gearbox does not bind 55 cells or a lane
queue does not bind 2 DP16KD. Both were seen to fail on the netlist of 09f5f31: with a copy
of the script that expects 54 gearbox cells, and with one that looks for the queue under a
wrong name, nextpnr stopped before placement with exit 1 and the messages
`lane0_gearbox: 55 cells fixed, 55 expected` (the compare alone was changed) and
`lane0_queue: 0 DP16KD, 2 expected`. The routed netlists of run 27 seed 3 keep every
gearbox cell on its fixed site with bel strength 6 (user), read from `routed.json`.
