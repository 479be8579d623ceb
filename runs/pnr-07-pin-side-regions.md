# Place and route 07: boxes for the pin-side units

Synthesis key d67f071d06dc7eb0 (the RTL of d3d23bc: the link, layer and lane register picks,
the buffer room beside the engines and the host bus master's early decode). `make full`
ran with `--placer static --router router2` and two versions of flow/regions.py, and three
single-seed variants ran beside it. None routed, and we stopped every process once its
outcome was clear.

| Attempt | Regions | Seeds | Outcome |
|---|---|---|---|
| 07a | links, lanes, converter pairs, spy; LUTs named after a unit's port nets left free | 1 to 4 | all four in strict legalisation for more than 10 minutes; stopped |
| 07b | the same, heap placer | 1 | `Unable to find legal placement` for a carry cell |
| 07c | the same, heap placer, `--placer-heap-beta 0.7` | 1 | the same error |
| 07d | the same, static placer, router1 | 1 | in strict legalisation with 07a; stopped |
| 07e | links and lanes only, port-net LUTs left free | 1 to 4 | seeds 1, 2 and 4 in strict legalisation for more than 15 minutes; seed 3 placed and routed |

Seed 3 of 07e went through router2 exactly as run 06 did (89,964, 59,887 and 43,569
overused wires at iterations 1 to 3, against 88,838, 61,693 and 46,494 for run 06's seeds),
so keeping the pin-side units at their pins does not relieve the congestion, which sits
around the block RAM rows in the middle of the die (runs/pnr-06-lut-ram-cut.md).

After placement, nextpnr estimated for seed 3 of 07e:

| Clock | Target MHz | Run 06, seed 1 | 07e, seed 3 |
|---|---|---|---|
| clk_core | 80 | 46.4 | 46.7 |
| clk_lane | 100 | 81.4 | 62.6 |
| clk_eth | 125 | 78.2 | 92.6 |
| hit links 0 to 3 | 100 | 78.2, 62.3, 113.8, 133.1 | 124.9, 148.2, 130.7, 121.6 |
| seed link | 100 | 135.1 | 72.9 |

The links now meet their target with room. The seed link, whose receiver has no box, fell
to 72.9 MHz, and the lanes stay short.

## What we learned about the boxes

The first version of the script, with link and lane boxes only and every cell taken by its
name prefix, legalised in the normal time on 10a2e85 (run 06's placement estimate). Leaving
LUTs named after port nets free, which keeps core logic out of the link boxes, made the
strict legaliser hang on three seeds of four. We suspect a LUT and the flip-flop that it
feeds, which the packer keeps in one slice, getting different constraints, but we have not
shown it. The next version constrains a cell by its prefix alone and leaves out only the
LUTs named after a link's link_up net, 1,659 of which belong to the core on this netlist.

Not checked: routed timing, hold, the crossing bounds and the bitstream.
