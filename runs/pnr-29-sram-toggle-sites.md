# Place and route 29: SRAM phase toggle on fixed sites, derived pin sites, new I/O settings

`JROI_NO_COUNTERS=1 SEEDS="2 1" tools/flow.sh full` on commit 2da4960, on the netlist of the
release RTL (09f5f31, synthesis key 392a85e5c706b2c3, BUILD 5BA15FF3h). Run folder
2cbd388f2461a02c. The RTL of main has no occupancy counter blocks yet, so the run passes
their binding step through `JROI_NO_COUNTERS=1`, which the release flow never sets. The
counter sites of doc/floorplan.rst are therefore not tested by this run.

## What changed against run 28

- The SRAM controller's toggle, its two tx_fast samples, `toggle_last` and `mid_next`
  (5 flip-flops and 2 LUTs) are bound beside `sram_clk` (X65/Y0). Run 28 placed them
  freely at X53 to X58, Y 5 and 6, and routed the SRAM pin phase row 0.885 to 1.092 ns
  against its 1.14 ns bound.
- The gearbox sites and lane queue rows come from the I/O cells of the packed netlist
  instead of copied pin rows. The centre row of lanes 0 and 3 moves from Y 86 to Y 87.
- Every single-ended output carries DRIVE and SLEWRATE in the LPF.

`flow/regions.py` printed on both seeds:

```
fixed lane0_gearbox: 55 cells, centre row 87
fixed lane1_gearbox: 55 cells, centre row 27
fixed sram_toggle: 7 cells beside sram_clk at X65/Y0
fixed lane2_queue: 2 DP16KD in row 22
fixed counters: no counter block in the netlist, skipped by JROI_NO_COUNTERS=1
```

## Results

| Figure | Run 28 seed 2 | Run 29 seed 2 | Run 29 seed 1 |
|---|---|---|---|
| clk_core (80 MHz) | 81.2 | 78.7 FAIL | 89.6 |
| clk_lane (100 MHz) | not read | 111.0 | 108.0 |
| clk_fast (200 MHz) | not read | 270.1 | 266.3 |
| clk_eth (125 MHz) | not read | 158.7 | 156.8 |
| SRAM pin phase, bound 1.14 ns | 1.06 | 1.052 | 1.052 |
| Lane gearbox phase, bound 1.14 ns | 1.092 | 1.092 | 1.092 |
| crossing rows | 49 of 49 | 49 of 49 | 49 of 49 |
| hold violations | 0 | 0 | 0 |
| nextpnr exit | 0 | 1 | 0 |

The SRAM toggle now routes 1.052 ns on both seeds, under its bound, where placed freely it
ranged up to 1.092 ns. That is 0.09 ns of margin, no more than the lanes have.

The committed seed 2 misses the core at 78.7 MHz on the multicast's order room for lane 2,
the path named in known issue 1, which reached 81.2 MHz on the same seed in run 28:

```
ERROR: Max frequency for clock                'clk_core': 78.69 MHz (FAIL at 80.00 MHz)
- posedge clk_core to posedge clk_core: 12.71 ns in 21 steps, u_core.u_query.u_multicast.g_lane[2].order_wr_TRELLIS_FF_Q to u_core.u_query.u_multicast.order_room_TRELLIS_FF_Q
```

`tools/pnr_report.py` gives `Committed seed 2 misses a clock; 1 of 1 other seeds meet every
clock.` and `SIGN-OFF FAIL`. Seed 1 meets every clock. Placement alone moved this path,
because only fixed sites of the gearboxes and the SRAM toggle changed, so a run on seeds 3
and 4 is needed before this floorplan can replace that of run 28.

The placement picture of seed 1 is runs/pnr-29-placement.png.

## Checks seen to fail

Each was run with nextpnr on the same netlist and stopped before placement with exit 1:

- a scratch LPF with `lane_data[1]` moved from P2 to K5 (X0/Y41), not committed:
  `lane0_gearbox: g_lane[0].u_tx.lane_toggle_TRELLIS_FF_Q at X2/Y66 is 2 tiles in and 25 along from its pin at X0/Y41, limits 5 and 15`;
- a copy of `flow/regions.py` without `mid_next` among the SRAM groups:
  `sram_toggle: 5 cells fixed, 7 expected`;
- `flow/regions.py` without `JROI_NO_COUNTERS`: `layer0_counters: 0 DP16KD, 1 expected`.

A copy of `tools/pinplan.py` without the settings of `led` stopped with
`FAULT: led[0]: single-ended output without drive and slew settings` (exit 2).
`tools/test_pinplan.sh` passes 21 of 21 with the regenerated LPF, planted M4 is caught,
and `tools/io_budget.py` reports 9 budget tables and 0 margins not met.

## Not run or not checked

- Seeds 3 and 4 were not run.
- The counter block binding has not bound a real block, because no counter RTL exists yet.
- Whether every fixed cell kept its site after routing was not read from `routed.json`.
- `tools/io_routed.py` was not run on these seeds.
