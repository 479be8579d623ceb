# Place and route 16: five seeds of six meet every clock

`make full` ran with `SEEDS="1 2 3 4 5 6"` on 665ecbd, synthesis key ae51f24db440bd81, run
folder b01043b5ece19275. Against run 15 it has the sixth path round: a register slice
between each lane queue and its framing, the seed FIFO's drop event registered, and the
engines' spare record register loaded on every fill. `make tb` passed 32 of 32 (RTL
coverage 98.2 %), the io and query unit testbenches passed, `make gate` passed the smoke
case on this netlist (626 s after a 305 s build) and both full-load runs pass
(runs/fullload-08.md).

## The run

Every seed legalised in the usual time, routed in 1,808 to 2,445 s of router1 and packed.
TRELLIS_COMB is 61,701 (74 %) and TRELLIS_FF 46,038.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|---|
| clk_core | 80 | 78.8 | 85.0 | 85.4 | 83.3 | 83.6 | 89.1 |
| clk_lane | 100 | 101.9 | 112.7 | 100.3 | 106.8 | 106.9 | 104.1 |
| clk_eth | 125 | 153.4 | 147.4 | 149.3 | 168.8 | 152.2 | 157.8 |
| hit links 0 to 3 | 100 | 121.9 to 137.7 | 118.8 to 131.3 | 114.7 to 125.7 | 120.2 to 125.7 | 114.8 to 127.2 | 119.1 to 124.7 |
| seed link, fast | 100, 200 | 137.1, 575.4 | 127.6, 649.4 | 127.9, 641.8 | 106.8, 438.2 | 133.9, 583.4 | 105.9, 689.7 |
| clk_rgmii_rx | 125 | 181.1 | 174.6 | 173.7 | 189.3 | 163.0 | 178.9 |
| clk_fast | 200 | 322.1 | 296.4 | 259.7 | 306.4 | 320.8 | 326.4 |

Seeds 2 to 6 meet every clock and nextpnr exits with 0 on each. No log reports a hold
violation and every global clock net has routing. Seed 1 misses the core by 1.2 MHz
(12.69 ns): the engine load register through the dispatch's engine choice into the seed
pool pick. The dispatch's copy of the load register (`load_copy`) was meant to keep this
path local, but synthesis merged it with the load register, because only the copy carries
the keep attribute, so the path still starts beside the engines.

The committed seed is 2 from this run on (`tools/flow.sh` lists seeds 2, 1, 3 and 4 by
default). `tools/pnr_report.py` on the folder with the seeds in that order gives
`Committed seed 2 meets every clock; 4 of 5 other seeds meet every clock.` and
`SIGN-OFF PASS`. `tools/check_crossings.py` gives `crossings: 41 passed, 0 failed` on seeds
2 and 4. `tools/io_routed.py` on seed 2 gives every routed I/O figure within its budget and
all 36 SRAM data pins on their tristate registers (doc/io_timing.rst).

The placement picture is runs/pnr-16-placement.png (seed 2).

## Not done

The load register's merge is not fixed (a keep on both registers would do it). Not
checked: a second run of the same commit, and any timing corner but nextpnr's single one.
