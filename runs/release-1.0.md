# Release 1.0: the closing runs of 09f5f31

Release 1.0 is the RTL of 09f5f31 (VERSION 00010000h, BUILD 5BA15FF3h). Every figure below
comes from that RTL. Later commits change documents, run records and two report tools only.

## Place and route (run 24)

`make full` ran from a clean clone of 09f5f31 into an empty build folder, with the default
seeds 2 (committed), 1, 3 and 4. Synthesis key 392a85e5c706b2c3 (the BUILD check passed, 5ba15ff3),
run folder 3b439d6b36078011. The seed box held 1,399 cells. Every seed legalised, routed
and packed, and no log reports a hold violation.

| Clock | Target MHz | Seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 80 | 92.5 | 79.3 FAIL | 89.1 | 90.3 |
| clk_lane | 100 | 112.7 | 113.8 | 106.1 | 109.6 |
| clk_eth | 125 | 161.2 | 160.5 | 155.4 | 150.5 |
| clk_rgmii_rx | 125 | 168.8 | 181.7 | 171.5 | 183.5 |
| hit links 0 to 3 | 100 | 120.0 to 131.6 | 121.8 to 134.0 | 121.6 to 127.2 | 126.2 to 131.5 |
| seed link, fast | 100, 200 | 114.4, 581.1 | 117.3, 583.4 | 125.4, 536.8 | 115.9, 726.7 |
| clk_fast | 200 | 154.7 FAIL | 175.9 FAIL | 203.4 | 139.4 FAIL |
| nextpnr exit | | 1 | 1 | 0 | 1 |
| crossing rows | | 47 of 49 | 47 of 49 | 47 of 49 | 47 of 49 |

`tools/pnr_report.py` gives `Committed seed 2 misses a clock; 1 of 3 other seeds meet every
clock.` and `SIGN-OFF FAIL`.

TRELLIS_COMB is 65,113 (77 %), TRELLIS_FF 46,672 and DP16KD 176 of 208 on every seed. Each
seed routed and packed (bitstreams of 1.78 MB). Seed 3 meets every clock, and the core and
lanes have their widest margins so far (core 89.1 to 92.5 MHz, lanes 106.1 to 112.7).

**The committed seed misses clk_fast, so the sign-off fails.** On seeds 2, 1 and 4 the phase
toggle of lane 0's gearbox was placed away from the lane's pins: `lane_toggle` to
`toggle_fall` routed 2.74 and 3.19 ns against the crossing bound of 1.5 ns, and
`toggle_fall` to `toggle_rise`, a falling-to-rising path of half a fast period, took 2.77 ns
of route on seed 2:

```
Info: Critical path report for clock 'clk_fast' (negedge -> posedge):
Info:   clk-to-q  0.46  0.46 Source g_lane[0].u_tx.toggle_fall_TRELLIS_FF_Q.Q
Info:    routing  2.77  3.23 Net g_lane[0].u_tx.toggle_fall (22,66) -> (4,90)
```

The same two crossing rows fail on every seed, seed 3 included, which meets its clocks: the
phase toggle at 1.81 to 3.19 ns against 1.5, and the lane gearbox row at 3.01 to 3.66 ns
against 3.0. Seed 1 also misses the core by 0.7 MHz on one spy capture slice's valid flag
into its own spare register (12.61 ns). The fix that follows is to give
each lane's phase detector a box or a place beside its pins. It was not built or run.

Worst core paths of seed 2 are all under 11.0 ns, and the worst lane paths are the lane 0
region flag into its shift register's reset (8.88 ns) and the spy ring's read flag (8.71 ns).
`tools/io_routed.py` on seed 2 gives the lane pin registers to the ODDRX1F at 4.95 ns, the
SRAM pin registers to the SRAM ODDRX1F at 3.11 ns, the release register to the tristate
registers at 4.05 ns, the SRAM read 2.12 ns, RGMII receive 3.47 ns, and all 36 SRAM data pins
on their I/O cells' tristate registers. The four routed rows of doc/io_timing.rst still
carry no figure.

Run 25 ran beside it on a variant of 09f5f31 whose SRAM controller gave every pin register
a phase detector of its own, in place of the two-cycle copies of one detector's output. Seed 1 missed clk_fast (148.7 MHz) on the lane 0 toggle path above, seed 3 missed the
core (72.1 MHz) and clk_fast (142.6 MHz), and seeds 2 and 4 were stopped unfinished. It was
not adopted.

The placement picture of seed 2 is runs/release-1.0-placement.png.

## Test runs on 09f5f31

| Run | Result |
|---|---|
| `make tb` | 46 of 46 runs pass, line coverage 98.3 % (3,615 of 3,677 lines) |
| `make fullload` | both runs pass; engine allowance needed 630 and 610 ns of 670; 2,150 and 2,253 regions truncated; worst latency 1,958.7 ns |
| `make gate` | the smoke case passes on the netlist of synthesis key 392a85e5c706b2c3 (1,591 s after a 309 s build) |
| `make icarus` | passes |
| `make test` | all 18 checks pass on a clean clone of ac0b04e with an empty HOME |

`make test` on a clean clone of run 25's variant with an empty HOME also passed all 18 checks
(46 top-level runs, coverage 98.3 %, 3,611 of 3,673 lines). The variant is not on main.
