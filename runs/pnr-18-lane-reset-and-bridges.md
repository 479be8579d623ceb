# Place and route 18: lane queue reset register and bridge resets

`make full` ran with `SEEDS="2 1 3 4 5 6"` on 50e7d82, synthesis key 4edba8a30598fbdd,
run folder 673183b65bee2a07. Against run 17 it has the lane queue's own read-side reset
register (4cf406e) and the bridges' target hold and master-reset wait (DR-50, DR-51).
Before the run the unit steps, the top-level testbench (32 of 32, RTL coverage 98.2 %) and
the four-state run passed on this commit.

## The run

Every seed legalised, routed in 1,178 to 2,068 s of router1 and packed. TRELLIS_COMB is
61,716 (74 %) on seed 2.

| Clock | Target MHz | Seed 2 | Seed 1 | Seed 3 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|---|
| clk_core | 80 | 78.9 | 86.5 | 81.7 | 68.5 | 86.2 | 79.7 |
| clk_lane | 100 | 113.5 | 114.0 | 103.2 | 103.3 | 117.4 | 111.0 |
| clk_eth | 125 | 165.5 | 156.2 | 160.7 | 167.0 | 148.4 | 156.2 |
| hit links 0 to 3 | 100 | 116.8 to 127.7 | 112.9 to 135.6 | 113.5 to 129.1 | 118.1 to 124.0 | 118.8 to 130.7 | 119.7 to 130.2 |
| seed link, fast | 100, 200 | 126.5, 275.7 | 122.1, 498.3 | 121.3, 284.3 | 124.6, 302.9 | 118.5, 281.2 | 124.7, 354.7 |
| clk_rgmii_rx | 125 | 177.6 | 174.9 | 168.4 | 181.6 | 184.7 | 167.3 |
| clk_fast | 200 | 364.4 | 364.2 | 343.6 | 350.0 | 321.0 | 301.1 |

The lanes meet on every seed (103.2 to 117.4 MHz against 80.9 to 110.2 in run 17), and no
lane path starts at the reset copy any more. Seeds 1, 3 and 5 meet every clock. The
committed seed 2 misses the core by 1.1 MHz, so the sign-off report fails again. No log
reports a hold violation, and `tools/check_crossings.py` gives 41 of 41 on seeds 1 and 2.

## Worst paths

The core misses of seeds 2, 4 and 6 are one path: the multicast's current-region register
through the lane queue's ready, the take and the advance into the clock enable of
`following_valid` and `current`, 12.55 to 14.59 ns. The lane queue's ready is a register,
but it sits beside the queue's block RAM near the lane, and the take and advance are three
LUTs behind it. On seed 4 a second group, the router's event table into the seed pool's
reading flags (12.45 ns), is just over.

## Fix that followed

The multicast's lane output became a register slice (073ba0a): the take reads the slice's
spare flag, a local register, and a word still leaves a cycle after its take. Run 20 has
it, with the query side's out-of-context fixes of runs/ooc-query-04.md.

## Not done

No second run of this commit and no timing corner other than nextpnr's own.
