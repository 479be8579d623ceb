# Place and route 15: the bridge box and the fifth path round

`make full` ran with `SEEDS="1 2 3 4 5 6"` on 5a3a739, synthesis key 9f15a0c7861834e5, run
folder dacd8d8e7aae8e7b. Against run 14 it adds:

- a box for the eth_clk side of both register bridges above the host port (X 56 to 84,
  Y 79 to 92, 253 cells);
- a registered write ready for the lane queue, one word short of full;
- the slack of the head entry's own length registered with the entry in the lane framing;
- a registered RAM fill flag in the spy capture FIFO;
- a simulation assertion that an engine which starts reading drops its ready in the cycle
  after the load, which the dispatch's two-cycle mask relies on.

`make tb` passed 32 of 32 (RTL coverage 98.2 %), and the io, spy, query and front unit
testbenches passed, on this RTL. `make gate` passed the smoke case on its netlist (645 s
after a 261 s build), and both `make fullload` runs pass (runs/fullload-07.md).

## The run

Seed 5 did not end its logic legalisation, and the watchdog of `flow/pnr.sh` stopped it
after 20 minutes (status 143). The other five routed in 1,248 to 1,508 s of router1.
TRELLIS_COMB is 61,338 (73 %) and TRELLIS_FF 45,621.

| Clock | Target MHz | Run 14, seeds 1 to 6 | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 6 |
|---|---|---|---|---|---|---|---|
| clk_core | 80 | 74.9 to 94.5 | 90.7 | 90.8 | 88.7 | 96.3 | 70.7 |
| clk_lane | 100 | 95.3 to 113.3 | 95.3 | 84.8 | 103.1 | 98.2 | 108.2 |
| clk_eth | 125 | 100.0 to 144.6 | 146.8 | 161.8 | 148.9 | 165.4 | 169.8 |
| hit links 0 to 3 | 100 | above 116 | 108.3 to 131.1 | 118.6 to 124.4 | 108.2 to 127.0 | 121.0 to 128.5 | 117.9 to 134.3 |
| seed link, fast | 100, 200 | above 114, 256 | 104.5, 649.4 | 111.1, 278.9 | 104.8, 590.0 | 117.8, 279.5 | 98.2, 257.5 |
| clk_rgmii_rx | 125 | above 166 | 190.8 | 206.3 | 181.8 | 182.4 | 191.1 |
| clk_fast | 200 | above 256 | 278.2 | 343.5 | 322.3 | 329.2 | 353.6 |

The box fixes clk_eth: 146.8 to 169.8 MHz on every routed seed, against 100.0 to 144.6 in
run 14. Seed 3 meets every clock. No hold violation is reported, every global clock net
has routing, and `tools/check_crossings.py` gives 41 of 41 on seed 1.

The lane misses on seeds 1, 2 and 4, all on one path of lane 2 (10.18 to 11.80 ns): the
lane reset copy, placed 60 to 70 rows away at Y 72 to 78, through the queue's unit-reset
flag and the lane's take into the read control of the queue's block RAM and back to its
`room` register beside the lane. The top block RAM row is taken by the layer stores and the
spy FIFO, so the two DP16KD of lane 2's queue sit at Y 46 and Y 70, and the read handshake
crosses that distance twice in a cycle. Seed 6 misses the core (14.14 ns, engine 0's bank
state through the push decision into the load enable of a spare record register, spread
over X 15 to 41 and Y 9 to 56) and the seed link (10.19 ns, the seed reset into the drop
counter's event through the seed FIFO's ready).

The placement picture is runs/pnr-15-placement.png (seed 3).

## What followed

The sixth round puts a register slice between the lane queue and the lane framing, so the
queue's read handshake is registered on both sides, registers the seed FIFO's drop event,
and loads the engines' spare record register on every fill, which takes the push decision
out of its load enable.
