# Place and route 12: host port reset copies and registered bridge flags

`make full` ran with `SEEDS="1 2 3 4 5 6"` on a60c3ab, synthesis key a9bfa63192002282,
run folder d294d918dbc26d64. Against run 11 (c5f7f88) the RTL adds the host port's per-unit
reset copies and the bridges' registered answer and time-out flags (27556be, a60c3ab).

## Seed 1 did not legalise

Seed 1 entered the strict legalisation of the fabric (`Strict legalising 60733 cells...`)
and was still in it after 20 minutes, against about two for the other seeds. It was stopped
by hand (status 143). Place-only tries of the same netlist and seed (`--no-route`) sorted
out which region holds it:

| Regions | Legalisation |
|---|---|
| as in the run | did not end (the run itself) |
| no link boxes | ended, links 0, 1 and 3 estimated at 82.3, 57.5 and 95.1 MHz |
| no layer boxes | did not end within 15 minutes, stopped |
| link boxes 20 columns wide instead of 16 | ended, every link estimated above 100 MHz |

The link boxes are the cause. A link unit has about 22 pairs of clock and reset nets among
its 692 flip-flops (link clock and core clock, the FIFO's clears, the counters' settle
resets), and nextpnr lets a tile hold flip-flops of one pair only. The legaliser places one
cell at a time and loops without a limit when a cell finds no tile it may join in its
region, which becomes likely when the box is crowded. The link boxes are now 20 columns
wide (`flow/regions.py`), and `flow/pnr.sh` stops a seed whose logic legalisation has not
ended after 20 minutes, so that a stall no longer holds the run for three hours.

## The run

Seeds 2 to 6 routed in 3,183 to 6,610 s of router1 and packed.

| Clock | Target MHz | Run 11, seeds 1 to 6 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|---|
| clk_core | 80 | 79.8 to 87.9 | 78.9 | 78.8 | 76.8 | 78.3 | 68.8 |
| clk_lane | 100 | 101.6 to 107.5 | 107.9 | 92.2 | 107.6 | 110.8 | 102.2 |
| clk_eth | 125 | 98.3 to 119.3 | 111.2 | 116.7 | 111.9 | 112.0 | 112.6 |
| hit links 0 to 3 | 100 | above 107 | 111.6 to 119.4 | 114.7 to 130.2 | 114.2 to 127.1 | 113.3 to 122.6 | 109.8 to 127.0 |
| seed link | 100 | above 103 | 116.0 | 123.8 | 120.7 | 128.0 | 128.5 |

No log reports a hold violation, and every global clock net has routing. Every seed misses
the core and clk_eth. The host port changes took the eth reset copy and the bridges'
answer compare off the worst eth paths of run 11, but clk_eth still misses.

`tools/worst_paths.py` on seeds 2, 5 and 6 gives these groups over the period:

- clk_core: the engines' bank state (`header_left`, `closing_ready`) through the push
  decision, the record fill and the take from the merge buffers to the load enables of
  all six merge buffers (12.48 to 14.54 ns); the engine load register, which synthesis
  merged with the engine's own copy across the die, into the seed pool pick (12.67 ns); the
  layer register pick (12.23 ns).
- clk_eth: each bridge's state decision fed by the request level and the target-down flag
  from across the die (8.30 to 8.99 ns). The bridges' state sits beside their target side,
  60 to 70 tiles from the host port, because the held address, data and read data pull it
  there.
- clk_lane, seed 3: the lane counters' reset, which joins the lane reset copy and the core
  reset synchronizer in front of their LSR inputs.

The placement picture is runs/pnr-12-placement.png (seed 2).

## What followed

The link boxes were widened (above), and run 13 took the SRAM tristate registers and the
one-hot register picks. The paths above went into the fourth path round, which run 14
routes: each bridge registers request, target down and reset beside its state, each engine
bank has a spare record register so that the merge take no longer waits on the push, the
dispatch mask takes a kept copy of the engine loads, and the lane counters clear from a
registered join of their resets. Not checked: seed 1 with wide link boxes in a full run.
