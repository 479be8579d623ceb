# Place and route 06: LUT RAM cut to 1,047 blocks

`make full` ran on 10a2e85 (synthesis key 2c2333009fb792d3, run folder b6714b67dbfbc810),
seeds 1 to 4 side by side with `--placer static --router router2` and no allow-fail
option. It took the cuts of LUT RAM that run 05 asked for: the engine record FIFOs at 16
entries with a read reservation, the two-entry memories of the engines and the pool in
flip-flops, the lane order memories at 64 entries and the layer FIFOs back in block RAM.
The core reset tree got a first level of four registers, and each link's core-side FIFO
reset is registered. No seed routed, and we stopped the run once the overuse no longer fell.

| Resource | Run 05 (a831b23) | Run 06 (10a2e85) | Available |
|---|---|---|---|
| TRELLIS_COMB | 68,827 (82 %) | 63,313 (75 %) | 83,640 |
| TRELLIS_FF | 38,321 | 39,367 | 83,640 |
| TRELLIS_RAMW | 1,848 | 1,047 | 10,455 |
| DP16KD | 164 | 176 | 208 |

| Seed | Last iteration | Overused wires there |
|---|---|---|
| 1 | 7 | 28,825 (30,845 at 5, 29,406 at 6) |
| 2 | 5 | 36,103 |
| 3 | 3 | 50,092 |
| 4 | 5 | 34,095 |

## Where the router stalls

The router2 heat map of seed 1 (iteration 7, `--router2-heatmap`) puts the overuse in
bands around the block RAM rows at Y 22, 46 and 70, between X 25 and 95. By net, 21,067 of
the overuse counts are store nets and 15,237 engine nets. Most of the store share is on the
block RAM pins (port B data 3,575, port A data out 2,680 and in 2,007, port A address
1,659, port B address 1,009, the bin-base table 1,619), and most of the engine share is
inside the fine cut (6,646) and on the record FIFOs (2,109). The 96 bin-slot blocks use
both ports at 18 bits, so the block RAM rows carry about 90 signals a block, and the
logic that the placer packs next to them competes for the same wires.

## Placement estimate

A placement-only run of seed 1 on the same netlist (`--no-route --write`) gave these
figures, and a second one with the link and lane boxes of flow/regions.py (the first
version of the script, links and lanes only):

| Clock | Target MHz | No regions | Link and lane boxes |
|---|---|---|---|
| clk_core | 80 | 46.4 | 39.8 |
| clk_lane | 100 | 81.4 | 44.4 |
| clk_eth | 125 | 78.2 | 90.3 |
| hit links 0 to 3 | 100 | 78.2, 62.3, 113.8, 133.1 | 139.6, 131.8, 119.6, 138.4 |
| clk_fast | 200 | 266.3 | 313.8 |

The boxes legalised in the normal placement time. Unlike the attempt of run 05, they leave
I/O cells, block RAM and multipliers free. They put every link far above its target, and they moved the worst lane path
to the lane register bridge, which chose between the four corner lanes in one cycle (25.7
ns). The worst core families in the boxed placement were the multicast buffer room into the
engine accept (27 ns), the link register mux (25 ns from read_addr), spy capture FIFO paths
(19 to 23 ns), the window generator into the seed pool (19.4 ns) and the engines into the
pool pick (18.7 ns). The lane bridge, the link mux and the buffer room were changed for the
next run (bde68d5, 6b1ff30).

The placement picture (runs/pnr-06-placement.png) is seed 1 of 10a2e85 without regions.

Not checked: routed timing, hold, the crossing bounds and the bitstream, since no seed
routed.
