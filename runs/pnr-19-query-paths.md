# Place and route 19: the query side's queue flags and quiet count

`make full` ran with `SEEDS="2 1 3 4 5 6"` on 86579de, synthesis key 15315548e5645ae6, run
folder c3c8dbdf0560c9cc. Against run 18 it has the query side's fixes of
runs/ooc-query-04.md: the seed queue's registered valid flag and one-hot pointer copies,
the window generator's registered ready, and the seed pool's open detection registered
before the quiet count. Before the run, lint, the query unit testbench (12 of 12) and the
top-level testbench (32 of 32, RTL coverage 98.2 %, 3,380 of 3,442 lines) passed on this
RTL, and after it the four-state run, both full-load runs (runs/fullload-09.md, the same
figures) and `make gate` on this netlist.

## The run

Every seed legalised, routed in 3,019 to 4,681 s of router1 (run 20 ran beside it) and
packed. TRELLIS_COMB is 61,821 (74 %) and TRELLIS_FF 46,117 on seed 2.

| Clock | Target MHz | Seed 2 | Seed 1 | Seed 3 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|---|
| clk_core | 80 | 83.8 | 91.0 | 88.0 | 87.9 | 88.4 | 78.0 |
| clk_lane | 100 | 106.4 | 107.4 | 105.6 | 109.5 | 102.8 | 115.0 |
| clk_eth | 125 | 136.9 | 157.0 | 134.3 | 143.8 | 154.2 | 143.1 |
| hit links 0 to 3 | 100 | 118.8 to 130.1 | 116.3 to 128.2 | 117.4 to 131.3 | 121.1 to 139.7 | 116.5 to 132.3 | 122.0 to 126.2 |
| seed link, fast | 100, 200 | 115.0, 354.7 | 113.5, 315.0 | 113.9, 336.5 | 111.0, 470.4 | 105.6, 322.3 | 115.8, 784.3 |
| clk_rgmii_rx | 125 | 154.4 | 152.7 | 174.5 | 186.9 | 172.4 | 178.0 |
| clk_fast | 200 | 323.2 | 305.8 | 346.9 | 300.5 | 324.8 | 330.4 |

Seeds 2, 1, 3, 4 and 5 meet every clock and nextpnr exits with 0 on each. `tools/pnr_report.py`
gives `Committed seed 2 meets every clock; 4 of 5 other seeds meet every clock.` and
`SIGN-OFF PASS`. No log reports a hold violation, every global clock net has routing, and
`tools/check_crossings.py` gives 41 of 41 on seeds 2 and 1. `tools/io_routed.py` on seed 2
gives every routed I/O figure within its budget and all 36 SRAM data pins on their
tristate registers (doc/io_timing.rst).

The worst core paths of the closing seeds are the register bus's address from the core
side of the bridge into the layer registers' enables (seeds 2 and 4, 11.4 to 11.9 ns), the
seed pool's marker event into its expiry status (seed 1, 11.1 ns) and an engine's header
count (seed 3, 11.4 ns). Seed 6 misses the core by 2.0 MHz on the same bus address into the
table access registers of converter pair 0 (12.83 ns, 52 ends).

The placement picture is runs/pnr-19-placement.png (seed 2), and the unit table of
doc/floorplan.rst is taken from the same seed.

## Not done

The register bus address path of seed 6 is not fixed. No second run of this commit and no
timing corner other than nextpnr's own.
