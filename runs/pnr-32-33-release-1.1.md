# Runs 32 and 33: closing place and route of release 1.1

Run 32 is `make full` from a clean clone of 4554754 (release 1.1 RTL, VERSION 00010001h)
into an empty build folder, with six seeds side by side (SEEDS="2 1 3 4 5 6"), started at
17:10. Synthesis key 9056e902d2292686, run folder 5e6e1310589fd292 (the folder key differs
from run 31's only by a comment in `flow/regions.py`). Every seed printed the fixed gearbox,
queue and SRAM toggle cells, the counter block of each layer placed freely, and every seed
legalised. Utilisation on every seed: TRELLIS_COMB 68,505 of 83,640, TRELLIS_FF 49,596,
DP16KD 182 of 208, MULT18X18D 67 of 156.

| Clock | Target MHz | Seed 2 | Seed 1 | Seed 3 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|---|
| clk_core | 80 | not routed | 85.2 | 87.1 | 91.5 | 89.0 | 87.6 |
| clk_lane | 100 | | 99.3 FAIL | 111.9 | 119.9 | 96.3 FAIL | 112.3 |
| clk_eth | 125 | | 147.6 | 152.2 | 148.8 | 152.5 | 155.6 |
| clk_rgmii_rx | 125 | | 176.5 | 188.4 | 168.4 | 170.6 | 177.9 |
| hit links 0 to 3 | 100 | | 115.5 to 136.4 | 115.4 to 142.3 | 121.4 to 134.4 | 116.9 to 129.1 | 120.0 to 132.8 |
| seed link, fast | 100, 200 | | 131.1, 493.3 | 125.9, 417.5 | 128.7, 553.1 | 134.4, 619.6 | 136.4, 686.8 |
| clk_fast | 200 | | 237.0 | 224.7 | 283.4 | 221.6 | 238.3 |
| nextpnr exit | | 124 (time limit) | 1 | 0 | 0 | 1 | 0 |
| crossing rows | | | 49 of 49 | 49 of 49 | 49 of 49 | 49 of 49 | 49 of 49 |

No finished seed reports a hold violation. `tools/pnr_report.py` gives `Committed seed 2
misses a clock; 3 of 5 other seeds meet every clock.` and `SIGN-OFF FAIL`, because seed 2
reached the 3-hour limit of `flow/pnr.sh` while still routing:

```
seed 2:  1162000 iterations, 18810 overused wires, 9577 s of routing, then the time limit
seed 4:  1101431 iterations, routed in 6550 s
seed 1:  1144912 iterations, routed in 9482 s
```

The core, which release 1.0 closed with 0.2 ns on seed 2 and missed at 75.1 MHz on seed 4,
now meets 80 MHz on every finished seed, from 85.2 to 91.5 MHz, after the two restructured
paths of release 1.1. The worst core paths are now the router's link mode into an input
buffer's spare flag (11.73 ns on seed 1) and into an output buffer's count. Seeds 1 and 5
miss the lane clock on two paths that release 1.0 also had near the top of its lane list:

```
seed 1, clk_lane   10.07 ns   g_lane[0].u_tx.in_region -> g_lane[0].u_tx.out_shift.LSR (69 ends)
seed 5, clk_lane   10.38 ns   u_spy.u_ring.pending_read -> u_spy.u_ring.reg_rdata.LSR (13 ends)
```

Routing converged far more slowly than in run 28, where seed 4 ended after 650,000
iterations and 1,401 s. Here the finished seeds took 1.09 to 1.18 million iterations and
6,550 to 9,482 s. A router2 run of seed 2's placement (stopped after its first iteration)
reported 97,255 overused wires spread over the die, with no single hot spot. The design is
3,392 LUTs and 2,924 flip-flops larger than release 1.0, and the counter blocks and the mask
logic are placed freely. We have not found which of them makes the congestion.

Run 33 is seed 2 alone from another clean clone of 4554754 with the time limit raised to six
hours (`SEEDS="2" PNR_TIME_LIMIT=6h make full`), started at 18:39 while run 32 was still
routing. Its synthesis and folder keys equal run 32's, so it repeats seed 2's placement and
routing with more time.

Run 33's seed 2 routed after 1,272,132 iterations and 11,046 s of routing, exited 0 and
meets every clock (core 85.8 MHz, lanes 116.2 MHz), with 49 of 49 crossing rows and no
hold violation. With its folder in run 32's place, `tools/pnr_report.py` gives `SIGN-OFF
PASS` (runs/release-1.1.md).

The placement picture here is seed 4's (runs/pnr-32-placement.png); seed 2's is
runs/release-1.1-placement.png.
