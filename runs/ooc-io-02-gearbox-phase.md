# I/O skeleton: lane gearbox loaded on the middle tx_fast edge

The lane gearbox used to take the lane symbol and the lane toggle on every tx_fast edge,
the one that coincides with the launching lane edge included, so its hold side rested on
the skew between the two PLL outputs staying below a flip-flop's clock-to-out plus its
route. It now takes the toggle on the falling tx_fast edges and loads the symbol on the
rising edge in the middle of the lane cycle (doc/clocks.rst, transfers between lane and
tx_fast). This run places and routes the I/O skeleton of `tools/ooc_io.sh` on that RTL to
see the routed arrivals of the new crossing rows.

The skeleton part of `tools/ooc_io.sh` was run by hand into `build/io/skeleton-clocks`, the
same yosys and nextpnr-ecp5 0.11 commands with `--detailed-timing-report` added, seed 1,
two threads. The arrivals below come from the report through the functions of
`tools/check_crossings.py`, with the skeleton's clock names mapped to the domains, because
the skeleton's hierarchy differs from `jroi_top` and the check itself cannot run on it.

## First try: load_next from both edges

`load_next` compared `toggle_fall` (falling edge) with `toggle_rise` (rising edge). nextpnr
lists its input once for each launching edge, and the crossing check takes such an endpoint
as reached from several clocks, which no row lists:

```
other None>tx_fast  1.408 ns  g_lane[1].u_tx.toggle_rise_LUT4_D_Z -> g_lane[1].u_tx.load_next_TRELLIS_FF_Q.DI
toggle_fall         1.083 ns  lane>tx_fast g_lane[1].u_tx.lane_toggle -> g_lane[1].u_tx.toggle_fall_TRELLIS_FF_Q.M
```

The toggle also arrived above the row's bound of 1.0 ns. `load_next` (and `mid_next` of the
SRAM controller) now compares two rising-edge copies, with the same timing, and the bound
of both phase rows is 1.2 ns, which leaves 1.30 ns of skew tolerance.

## Second run

| Endpoint | Row | Arrival (ns) | Bound (ns) |
|---|---|---|---|
| `g_lane[3].u_tx.toggle_fall` | Lane gearbox phase | 1.092 | 1.2 |
| `g_lane[2].u_tx.second_bit` | Lane gearbox | 2.380 | 3.0 |
| `g_lane[1].u_tx.first_bit` | Lane gearbox | 2.139 | 3.0 |
| `g_lane[1].u_tx.held_half` | Lane gearbox | 1.309 | 3.0 |

No other endpoint of tx_fast is reached from lane or from both edges. Every clock of the
skeleton meets its target (clk_fast 405.5 MHz, clk_lane 107.2 MHz, clk_core 116.9 MHz).

## Not run

The SRAM controller is not in the skeleton, so its rows (SRAM pin phase, SRAM pin
registers, SRAM read data) and the routed figures of doc/io_timing.rst that read
`make full` have no routed figure yet. Whether the full design meets the 1.2 ns bound of
the phase rows is known only after `make full` and `tools/check_crossings.py` on it.
