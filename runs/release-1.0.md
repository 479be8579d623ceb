# Release 1.0: the closing runs of 09f5f31

Release 1.0 is the RTL of 09f5f31 (VERSION 00010000h, BUILD 5BA15FF3h). Every figure below
comes from that RTL. The closing place-and-route run 28 is `make full` on b41958a, whose
`flow/regions.py` binds each lane's gearbox and queue block RAM to fixed sites beside its
pins. Later commits change documents and run records, and lower the phase toggle's crossing
bound from 1.5 to 1.14 ns (d435f43), with which the crossing check was run again below.

## Place and route (run 28)

`make full` ran from a clean clone of b41958a into an empty build folder, with the default
seeds 2 (committed), 1, 3 and 4, from 06:04 to 06:49. Synthesis key 392a85e5c706b2c3 (the
BUILD check passed, 5ba15ff3), run folder c168c960431e47b6. Every seed printed the 55 fixed
gearbox cells and the two fixed queue DP16KD of each lane, and the seed box held 1,399
cells. Every seed legalised, routed and packed, and no log reports a hold violation.
Seeds 5 and 6 ran beside it from the same commit in another build folder.

| Clock | Target MHz | Seed 2 | Seed 1 | Seed 3 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|---|
| clk_core | 80 | 81.2 | 85.1 | 83.6 | 75.1 FAIL | 83.7 | 83.5 |
| clk_lane | 100 | 108.0 | 101.0 | 113.3 | 117.0 | 121.8 | 116.4 |
| clk_eth | 125 | 156.2 | 160.6 | 160.0 | 160.1 | 158.0 | 159.0 |
| clk_rgmii_rx | 125 | 163.3 | 144.0 | 166.2 | 166.3 | 179.1 | 175.4 |
| hit links 0 to 3 | 100 | 123.3 to 125.0 | 117.4 to 129.0 | 116.6 to 131.0 | 123.9 to 132.0 | 122.8 to 134.4 | 125.1 to 140.6 |
| seed link, fast | 100, 200 | 121.7, 788.0 | 132.4, 686.8 | 116.6, 788.0 | 126.0, 726.7 | 129.6, 788.0 | 120.0, 683.5 |
| clk_fast | 200 | 283.3 | 281.2 | 269.3 | 278.2 | 310.5 | 260.3 |
| nextpnr exit | | 0 | 0 | 0 | 1 | 0 | 0 |
| crossing rows | | 49 of 49 | 49 of 49 | 49 of 49 | 49 of 49 | 49 of 49 | 49 of 49 |

`tools/pnr_report.py` gives `Committed seed 2 meets every clock; 2 of 3 other seeds meet
every clock.` and `SIGN-OFF PASS`. Seeds 5 and 6 also meet every clock, so five seeds of six
do. TRELLIS_COMB is 65,113 (77 % of 83,640), TRELLIS_FF 46,672, DP16KD 176 of 208 and
MULT18X18D 67 of 156 on every seed. The bitstreams of seeds 2, 1, 3 and 4 are 1.77 MB each,
compressed. The bitstream is `build/full/c168c960431e47b6/seed2/jroi.bit`.

The core closes on seed 2 with 0.2 ns (81.2 MHz). Worst paths from `tools/worst_paths.py`:

```
seed 2, clk_core
   12.32 ns  u_spy.u_capture.g_fifo[4].u_merge_slice.out_valid -> u_merge_slice.spare_valid.LSR
   12.28 ns  u_core.u_query.u_multicast.g_lane[2].order_rd -> u_multicast.order_room.DI
seed 2, clk_lane
    9.26 ns  u_spy.u_ring.read_busy -> u_spy.u_ring.reg_rdata.CE (7 ends)
seed 4, clk_core
   13.45 ns  u_core.u_query.u_multicast.g_lane[2].order_wr -> u_multicast.order_room.DI
```

The spy capture slice is the path that missed the core on seed 1 of run 24 (12.61 ns). The
multicast's order room for lane 2 reaches the lane 2 queue, whose block RAM is now bound to
X118 and X120 of row 22 at the right edge, and it is the miss of seed 4.

The crossing rows that failed on every seed of run 24 now pass on every seed: the lane
gearbox phase routes 1.092 ns on each, the lane gearbox 2.02 to 2.28 ns (bound 3.0), the SRAM
pin phase 0.90 to 1.09 ns, the SRAM pin registers 1.98 to 2.21 ns and the SRAM read data
1.57 ns on seed 2 (bound 3.0). The bound of both phase rows was 1.5 ns when the run was
made and is 1.14 ns since (doc/clocks.rst, DR-75), so that the toggle tolerates more than a
quarter of the fast period. `tools/check_crossings.py` with the new bound passes 49 of 49
rows on every seed of runs 27 and 28 again, and fails run 28 seed 2 with the lanes' bound
at 1.05 ns.

`tools/io_routed.py` on seed 2 gives every routed row of doc/io_timing.rst, within its
budget: IDDRX2F to `hist` 2.23 ns, seed IDDRX1F to `quad` 1.27 ns, lane pin registers to the
ODDRX1F 1.42 ns (4.95 ns on run 24), SRAM pin registers to the ODDRX1F 2.69 ns, SRAM
IDDRX1F to `fast_read` 2.31 ns, `pin_release` to the tristate registers 3.53 ns, RGMII
receive 3.43 ns and transmit 2.20 ns, all 36 SRAM data pins on their I/O cells' tristate
registers, and a skew of 0.00 ns between tx_fast90 and tx_fast at the lane I/O cells.
`python3 tools/io_budget.py --require-closed` then passes: 9 budget tables, every margin
met, no routed placeholder.

The placement picture of seed 2 is runs/release-1.0-placement.png.

## Earlier closing runs

Runs 24, 26 and 27 are earlier tries on the same netlist. Runs 26 and 27 are recorded in
runs/pnr-26-27-lane-gearbox.md: the gearbox boxes of run 26 stalled the legalisation on four
seeds of six, and with the gearboxes on fixed sites run 27 met every clock on seeds 3, 4, 5
and 6, but its committed seed 2 was still routing at the 3-hour limit and seed 1 missed
clk_lane on lane 2's queue, so its sign-off failed.

### Run 24 (09f5f31)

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
into its own spare register (12.61 ns). The fix, fixed sites for each lane's gearbox
beside its pins, is in runs 27 and 28.

Worst core paths of seed 2 are all under 11.0 ns, and the worst lane paths are the lane 0
region flag into its shift register's reset (8.88 ns) and the spy ring's read flag (8.71 ns).
`tools/io_routed.py` on seed 2 gives the lane pin registers to the ODDRX1F at 4.95 ns, the
SRAM pin registers to the SRAM ODDRX1F at 3.11 ns, the release register to the tristate
registers at 4.05 ns, the SRAM read 2.12 ns, RGMII receive 3.47 ns, and all 36 SRAM data pins
on their I/O cells' tristate registers.

Run 25 ran beside it on a variant of 09f5f31 whose SRAM controller gave every pin register
a phase detector of its own, in place of the two-cycle copies of one detector's output. Seed 1 missed clk_fast (148.7 MHz) on the lane 0 toggle path above, seed 3 missed the
core (72.1 MHz) and clk_fast (142.6 MHz), and seeds 2 and 4 were stopped unfinished. It was
not adopted.

## Test runs on 09f5f31

| Run | Result |
|---|---|
| `make tb` | 46 of 46 runs pass, line coverage 98.3 % (3,615 of 3,677 lines) |
| `make fullload` | both runs pass; engine allowance needed 630 and 610 ns of 670; 2,150 and 2,253 regions truncated; worst latency 1,958.7 ns |
| `make gate` | the smoke case passes on the netlist of synthesis key 392a85e5c706b2c3 (1,591 s after a 309 s build) |
| `make icarus` | passes |
| `make test` | all 18 checks pass on a clean clone of d435f43 (07:06 to 07:36, the top-level testbench 46 of 46 runs with 98.3 % line coverage, no listed miss), and earlier on clean clones of ac0b04e and of 065f3e5 (the RTL of 09f5f31 with the gearbox boxes of run 26) with an empty HOME and CI=true; on 065f3e5 the top-level testbench passed 46 of 46 runs with 98.3 % line coverage (3,615 of 3,677 lines), the Icarus run, the pack, the gate-level build and the planted faults passed, and no miss is listed |

The RTL of b41958a and of every later commit is that of 09f5f31, so these runs stand for
the release. `make tb`, `make fullload`, `make gate` and `make icarus` were not run again
after 09f5f31, because only `flow/regions.py` and documents changed.

`make test` on a clean clone of run 25's variant with an empty HOME also passed all 18 checks
(46 top-level runs, coverage 98.3 %, 3,611 of 3,673 lines). The variant is not on main.
