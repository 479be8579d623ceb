# Place and route 08: layer boxes, and the first routed design

All runs below used the netlist of 2b4be0a (synthesis key 25b324f4ee53fc20: 38,433 LUT4,
7,196 CCU2C, 1,047 DPR16X4, 39,881 FF, 176 DP16KD, 67 MULT18X18D), the static placer and one
thread, side by side. They were started by hand with the options of flow/pnr.sh and the
variants named in the table, and stopped once their outcome was clear. The flow that came
out of them is in flow/pnr.sh and flow/regions.py at 3616c9f.

| Run | Regions | Router | Seeds | Outcome |
|---|---|---|---|---|
| 08a | links, lanes, six layer boxes of logic only (Y 14 to 30, 38 to 54, 62 to 78) | router2 | 1 to 4 | seeds 1, 2 and 4 in strict legalisation for more than 10 minutes; seed 3 least overuse 20,973 at iteration 9 |
| 08b | none, heap placer with `--placer-heap-beta 0.6` | router2 | 1 | 49,646 overused wires at iteration 4, stopped |
| 08c | links, lanes, six layer boxes each spanning a multiplier row and a block RAM row, block RAM and multipliers boxed too | router2 | 1 to 4 | all four legalised; least overuse 17,547, 18,758, 17,698 and 18,665 at iteration 9, then rising to 21,000 to 24,500 by iteration 14 or 15 |
| 08d | as 08c | router2 `--router2-alt-weights` | 1 | 14,607 at iteration 39, falling by less than 1 % an iteration, stopped at 40 |
| 08e | as 08c, and each hit-router output in its layer box | router2 | 1, 2 | seed 2 in strict legalisation; seed 1 31,894 at iteration 4 against 29,078 for 08c, stopped |
| 08f | as 08c, and the spy in a band under the top banks (Y 2 to 9) | router2 | 1, 2 | both in strict legalisation for more than 10 minutes |
| 08g | as 08c | router1 | 1 to 4 | all four routed, in 2,713, 3,668, 3,554 and 3,547 s of router1 |
| 08h | none | router1 | 1 | 195,402 arcs left after 234,000 router1 iterations and 6,063 s, against 145,673 after 202,000 iterations and 281 s for 08g seed 1; stopped |

## Why the layer boxes

Run 06 stalled with the overuse in bands along the block RAM rows, most of it on the store
pins and in the fine cut (runs/pnr-06-lut-ram-cut.md). Each store feeds only the fine cut of
its layer in both engines, so 08a put the store and both cuts of a layer in one box. Its
boxes covered a block RAM row but no multiplier row, and left the block RAM and multipliers
free, so the cut's products and the store's blocks could still land outside. The boxes of
08c reach from a multiplier row to the next block RAM row (Y 10 to 30, 34 to 54, 58 to 78,
half the die wide each), and the store's DP16KD and the cut's MULT18X18D are constrained with
the logic. That lowered the least overuse of router2 from 28,825 (run 06, seed 1) to 17,547,
and every seed legalised.

In 08c, seed 1, iteration 9, the overuse no longer follows the block RAM rows. Summed over
the cells of each unit, it is highest around the merge and send stages of both engines
(about 15 counts a cell), the layer boxes of the middle row (layers 2 and 3, about 7.5), the
core registers and the converter pair 1 (about 5.3), and lowest at the lanes and links. The
engines' merge collects the record FIFOs of all six boxes, so it sits where the boxes meet.

## Router

router2's default schedule raises the weight of present congestion by 2 every iteration;
with it every seed reached its least overuse at iteration 9 and then climbed. The alternative
weights keep that weight at 5 and halve the history weight, and 08d went on falling slowly
to 14,607 at iteration 39. router1 rips up and reroutes arc by arc instead, and on 08g seed 1
it finished:

```
Info:     780123 |   242367     528436 |   21    87 |         0|       1.54    2712.62|
Info: Router1 time 2712.62s
```

## The first routed design (08g, seed 1)

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 63,393 (76 %) | 83,640 |
| TRELLIS_FF | 39,881 | 83,640 |
| TRELLIS_RAMW | 1,047 | 10,455 |
| DP16KD | 176 | 208 |
| MULT18X18D | 67 | 156 |

| Clock | Target MHz | Run 06, placed | 08g seed 1, placed | 08g seed 1, routed |
|---|---|---|---|---|
| clk_core | 80 | 46.4 | 38.5 | 56.6 |
| clk_lane | 100 | 81.4 | 59.4 | 78.3 |
| clk_eth | 125 | 78.2 | 72.9 | 105.2 |
| seed link | 100 | 135.1 | 64.2 | 94.9 |
| hit links 0 to 3 | 100 | 78.2, 62.3, 113.8, 133.1 | 141.1, 121.6, 119.6, 142.4 | 113.9, 104.8, 113.3, 114.3 |
| clk_rgmii_rx | 125 | | 144.5 | 179.7 |
| clk_fast | 200 | 266.3 | 285.5 | 350.3 |
| seed link, fast | 200 | | 348.0 | 449.0 |

The log reports no hold violation. The bitstream packs (`ecppack --compress`, 1.75 MB).
nextpnr exits with status 1 because four clocks fail.

On seeds 2 to 4 the routed core reached 67.4, 58.6 and 61.0 MHz, the lanes 81.3, 77.8 and
79.3, eth 106.1, 96.9 and 100.0, and the seed link 105.7, 99.8 and 92.6.

The worst routed paths of seed 1:

- clk_core, 17.66 ns in 10 logic levels: the core reset copy into the seed receiver's
  core-side reset, the seed FIFO's head and the dispatch's `seed_ready`. The hit links had
  the same path and their reset is registered; the seed receiver's was not.
- clk_lane, 12.77 ns in 6 levels: the lane register bridge's address into the lane counter
  pick.
- clk_eth, 9.50 ns: the bus master's burst count through the reply length of the
  transmitter into a synchronous reset.
- seed link, 10.53 ns: the seed domain reset through the word aligner into a synchronous
  reset of the record decoder.

The first is fixed in fad9eb6 (runs/core-paths-01.md), the others are the subject of the next
round.

`tools/check_crossings.py` on the routed report gives 30 rows passing and 167 failures. 164
of the failures are endpoints of the spy's crossings (the snapshot bus, the capture FIFO
pointers and handshakes, the SRAM output enables), which the crossing table of
doc/clocks.rst still lists as not built. One bound fails: the host domain resets arrive 6.13
ns after the eth_tx edge against the 5.0 ns of the row.

The placement picture (runs/pnr-08-placement.png) is seed 1 of 08g, the layer boxes in the
colours of their stores.

Without regions (08h), router1 still had 195,402 of its 271,000 arcs to route after 6,063
s, more than twice the time in which 08g seed 1 finished, so the layer boxes and router1
together, not router1 alone, let the design route.

Not checked in this record: the crossing bounds of the rows that
failed (the table was reworked in 204f7e3, see runs/pnr-09-first-full-routing.md).
