# Place and route 03: the whole design on four seeds

`make full` ran on a clean export of 37bb602, the whole design with the spy connected and
an explicit DCCA on every clock (synthesis key 5385698cdc58baf2, run folder
4e4cf13cf96306a1). Seeds 1 to 4 ran side by side with `--placer static --router router2`
and no allow-fail option. No seed finished routing. Each was stopped after about 25
minutes of routing, with the overuse still near 20,000 wires.

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 57,592 | 83,640 |
| TRELLIS_FF | 40,137 | 83,640 |
| TRELLIS_RAMW | 1,052 | 10,455 |
| DP16KD | 189 | 208 |
| MULT18X18D | 67 | 156 |
| TRELLIS_IO | 126 | 365 |
| IOLOGIC | 44 | 224 |
| EHXPLLL, CLKDIVF, ECLKSYNCB, DCCA | 2, 4, 4, 12 | 4, 4, 10, 56 |

| Seed | Last router2 iteration | Overused wires |
|---|---|---|
| 1 | 9 | 24,259 |
| 2 | 7 | 22,875 |
| 3 | 7 | 19,985 |
| 4 | 8 | 24,146 |

## Global clocks

With a DCCA on every clock, nextpnr no longer promotes its own buffers, but its global
router still skipped three clocks on every seed. It routed nine clocks onto globals 0 to 8:

```
Info:     routing clock net u_seed.clk_seed using global 0
Info:     routing clock net u_seed.clk_seed_fast using global 1
Info:     routing clock net clk_lane using global 2
...
Info:     routing clock net g_link[2].u_rx.clk_link using global 7
Info:     routing clock net clk_rgmii_rx using global 8
```

The clocks of links 0 and 1 and clk_eth were left unrouted. Seven clocks feed block RAM
(core, lane, eth, and the four links through their FIFOs), and the router gives such a clock
only globals 0 to 7. Four of the five clocks that feed only flip-flops and I/O cells came
earlier in its order and took four of those eight. The order does not follow the order of
the cells in the netlist (a reordered test netlist gave the same order), so it cannot be
steered from the flow. The fix must reduce the number of clocks that feed block RAM, or the
number of clocks.

## Placement estimates

The post-placement estimates of seed 1 are not sign-off figures. Three of the clocks were
unrouted and no net was routed yet, but they show where the core stands:

| Clock | Target MHz | Estimate MHz |
|---|---|---|
| clk_core | 80 | 46.1 |
| clk_lane | 100 | 68.2 |
| clk_eth | 125 | 62.0 |
| hit links 0 and 1 | 100 | 72.6, 72.2 |
| hit links 2 and 3 | 100 | 139.5, 139.4 |
| seed, seed fast | 100, 200 | 100.4, 207.0 |
| clk_fast | 200 | 304.0 |
| clk_rgmii_rx | 125 | 189.7 |

The placement picture (runs/pnr-03-placement.png) is drawn from a placement-only run of the
same netlist on seed 1, coloured by unit: the query engines (purple) fill most of the left
two thirds of the die around the six stores, the link receivers are black and the spy is
yellow. Not checked: routed timing, hold, the crossing bounds and the
bitstream, since no seed routed.
