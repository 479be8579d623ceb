# Release 1.1: the closing runs of 4554754

Release 1.1 is the RTL of 4554754 (VERSION 00010001h), with the module hit mask, the bin
occupancy counters and the two restructured core paths, on the pins and clocks of release
1.0. Its closing place and route is run 32, `make full` from a clean clone of 4554754 into
an empty build folder on six seeds, with the committed seed 2 routed in run 33 from another
clean clone of the same commit with a longer time limit (runs/pnr-32-33-release-1.1.md).
Both runs have synthesis key 9056e902d2292686 and run folder key 5e6e1310589fd292, so run
33's seed 2 is the placement and routing that run 32 would have finished.

## Place and route

| Clock | Target MHz | Seed 2 (run 33) | Seed 1 | Seed 3 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|---|
| clk_core | 80 | 85.8 | 85.2 | 87.1 | 91.5 | 89.0 | 87.6 |
| clk_lane | 100 | 116.2 | 99.3 FAIL | 111.9 | 119.9 | 96.3 FAIL | 112.3 |
| clk_eth | 125 | 154.1 | 147.6 | 152.2 | 148.8 | 152.5 | 155.6 |
| clk_rgmii_rx | 125 | 187.4 | 176.5 | 188.4 | 168.4 | 170.6 | 177.9 |
| hit links 0 to 3 | 100 | 118.1 to 129.8 | 115.5 to 136.4 | 115.4 to 142.3 | 121.4 to 134.4 | 116.9 to 129.1 | 120.0 to 132.8 |
| seed link, fast | 100, 200 | 134.4, 431.6 | 131.1, 493.3 | 125.9, 417.5 | 128.7, 553.1 | 134.4, 619.6 | 136.4, 686.8 |
| clk_fast | 200 | 225.7 | 237.0 | 224.7 | 283.4 | 221.6 | 238.3 |
| hold violations | | 0 | 0 | 0 | 0 | 0 | 0 |
| nextpnr exit | | 0 | 1 | 0 | 0 | 1 | 0 |
| crossing rows | | 49 of 49 | 49 of 49 | 49 of 49 | 49 of 49 | 49 of 49 | 49 of 49 |

With run 33's seed 2 folder in place of run 32's unfinished one, `tools/pnr_report.py` on
the run folder with seeds 2, 1, 3, 4, 5 and 6 gives `Committed seed 2 meets every clock; 3
of 5 other seeds meet every clock.` and `SIGN-OFF PASS`. Seed 2 took 1,272,132 router
iterations and 11,046 s of routing, more than the 3-hour limit that stopped it in run 32,
which is why the limit of `flow/pnr.sh` is now 5 hours. Utilisation: TRELLIS_COMB 68,505 of
83,640, TRELLIS_FF 49,596, DP16KD 182 of 208, MULT18X18D 67 of 156. The bitstream of seed
2 is 1.84 MB compressed.

The core closes on seed 2 with 0.85 ns (85.8 MHz), where release 1.0 had 0.2 ns, and meets
80 MHz on all six seeds. Worst paths of seed 2 from `tools/worst_paths.py`:

```
clk_core    11.85 ns   u_core.u_router.link_mode[*] -> u_core.u_router.g_output[4].buffer.held.DI (5 ends)
clk_lane    no end within 1.0 ns of 10.00 ns
clk_fast     4.43 ns   u_spy.u_sram.pin_release -> u_spy.u_sram.g_data[33].u_pad$IOL.TSDATA0
```

Seeds 1 and 5 miss the lane clock on lane 0's region flag into its shift register's reset
(10.07 ns) and on the spy ring's pending read into its read data's reset (10.38 ns). Both
are set/reset inputs driven from logic, and both paths were near the top of release 1.0's
lane list. They are left for the next release.

`tools/check_crossings.py` passes 49 of 49 rows on every seed. `tools/io_routed.py` on seed
2 gives every routed row of doc/io_timing.rst within its budget: IDDRX2F to `hist`
2.17 ns, seed IDDRX1F to `quad` 2.32 ns, lane pin registers to the ODDRX1F 1.59 ns, SRAM
pin registers to the ODDRX1F 2.88 ns, SRAM IDDRX1F to `fast_read` 2.25 ns, `pin_release`
to the tristate registers 4.43 ns (budget 5.00), RGMII receive 3.44 ns and transmit
1.84 ns, all 36 SRAM data pins on their I/O cells' tristate registers, and a skew of
0.00 ns between tx_fast90 and tx_fast at the lane I/O cells. `python3 tools/io_budget.py
--require-closed` then passes: 9 budget tables, every margin met, no routed placeholder.

The placement picture of seed 2 is runs/release-1.1-placement.png.

## Pins and clocks

The pin check passes against the frozen table (`tools/test_pinplan.sh` in `make test`).
`git diff 82477d7 4554754 -- constraints/jroi.lpf` changes 80 IOBUF lines, each only by its
DRIVE, SLEWRATE or PULLMODE setting, and no LOCATE line. `rtl/jroi_clocks.sv`, which sets
the PLLs, is unchanged.

## Test runs on the release 1.1 RTL

| Run | Result |
|---|---|
| `make test` | all 19 checks on a clean clone of 0a54c48 with an empty HOME and CI=true, 12.8 minutes; the top-level testbench 52 runs with one listed miss (reset_eth), line coverage 98.3 % (3,949 of 4,019 lines); planted faults M1 to M9 caught |
| `make fullload` | both runs pass on 440e714 (runs/fullload-12.md); the delivered fraction of the same RTL is 80.59 and 79.90 % (runs/fullload-13.md) |
| `make gate` | the smoke case passes on the netlist of synthesis key 9056e902d2292686, the key of runs 32 and 33 (1,877 s after a 612 s build) |
| `make icarus` | passes on a clean clone of 4554754 |

The commits from 0a54c48 to 4554754 change documents, run records and one helper of the
model that rebuilds every committed case bit for bit, so these runs stand for the release.
Main has since moved on to the release 1.2 RTL.
