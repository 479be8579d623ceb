# Place and route 17: the superstrip grid

`make full` ran with `SEEDS="2 1 3 4 5 6"` on 6355b1e, synthesis key 58c3fb13cfeb72fa,
run folder 2d3db769bd738a8b. Against run 16 it adds the superstrip bin address in the
converters (a per-layer STRIP_SPLIT and a wider add) and a keep on the dispatch's load
register, so that synthesis no longer merges it with its copy (run 16 seed 1). The netlist
has 46,106 flip-flops, two more than with the merge.

## The run

Every seed legalised, routed and packed. Router1 took 1,632 to 6,695 s, and seed 2, the
slowest, stayed above 15,000 overused wires for more than an hour. TRELLIS_COMB is 61,745
(74 %) on seed 2.

| Clock | Target MHz | Seed 2 | Seed 1 | Seed 3 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|---|
| clk_core | 80 | 78.0 | 76.5 | 85.1 | 86.3 | 76.9 | 81.2 |
| clk_lane | 100 | 97.7 | 80.9 | 97.3 | 107.1 | 110.2 | 108.6 |
| clk_eth | 125 | 165.0 | 151.6 | 151.4 | 153.8 | 164.9 | 155.7 |
| hit links 0 to 3 | 100 | 121.1 to 129.5 | 123.2 to 131.7 | 121.2 to 133.2 | 123.1 to 139.0 | 123.7 to 127.4 | 126.9 to 133.2 |
| seed link, fast | 100, 200 | 132.0, 256.4 | 121.6, 426.6 | 126.3, 312.6 | 122.6, 284.2 | 115.7, 297.2 | 118.4, 380.8 |
| clk_rgmii_rx | 125 | 177.9 | 170.8 | 180.8 | 180.2 | 169.7 | 162.4 |
| clk_fast | 200 | 326.1 | 297.1 | 311.1 | 327.5 | 352.1 | 310.3 |

Seeds 4 and 6 meet every clock. The committed seed 2 misses the core and the lanes, so
`tools/pnr_report.py` gives SIGN-OFF FAIL. No log reports a hold violation, and
`tools/check_crossings.py` gives 41 of 41 on seed 4.

## Worst paths

- Lanes (seeds 1, 2, 3): the lane's reset copy (`u_lane_resets.g_copy[k].copy`) into the
  lane queue's registered-read flags (`room`, `spare_valid`), 10.3 to 12.4 ns, of which
  4.2 to 4.9 ns is the route from the copy to the queue. The copy drives the whole lane and
  is placed at its centre, away from the queue.
- Core (seeds 1, 2): the multicast's current-region register through the lane queue's
  ready, the take and the advance into `following_valid`'s clock enable, 12.7 to 13.1 ns,
  with 5.5 ns in the last route.
- Core (seed 5): the engines' ready copy through the dispatch's engine choice into the seed
  pool pick (`pick_expired`), 13.0 ns, the same family as run 16 seed 1.

## Fix that followed

The lane queue's read side takes the lane reset from a register of its own (4cf406e,
run 18). The multicast path is handled in run 20.

## Not done

No second run of this commit and no timing corner other than nextpnr's own.
