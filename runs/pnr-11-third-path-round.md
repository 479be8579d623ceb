# Place and route 11: the third path round, without the lane boxes

`make full` ran with `SEEDS="1 2 3 4 5 6"` on b22c8fa, whose RTL is that of c5f7f88 (the
path fixes of runs/core-paths-03.md), synthesis key 09d41d5631aedf53, run folder
9f7e46ce68d53468. Later commits change only a comment in `flow/regions.py` and the host
port's RTL (see the end).

## First try: no seed legalised

With the regions of run 10 plus a box for the spy capture FIFO's two block RAMs (folder
b07d75d9fce90eee), all six seeds entered the static placer's strict legalisation of the
fabric (`Strict legalising 60679 cells...`) and none left it: seeds 4 to 6 were stopped
after about 40 minutes in it, seeds 1 to 3 after about 53. The netlist of run 10 legalises in under two
minutes on seed 1. Place-only tries (`--no-route`, seed 1 unless named) sorted it out:

| Netlist | Regions | Legalisation |
|---|---|---|
| run 10 (cac44f221c7404ee) | run 10 | under 2 min |
| run 10, seed 2 | run 10 | stopped after 5 min (seed 2 of run 10 ended with `Unable to find legal placement` after 1.5 h) |
| engine or spy fixes alone on f6faef4 | run 10 | about 2 min |
| router, FIFO and lane, or pick fixes alone on f6faef4 | run 10 | stopped after 6 min |
| c5f7f88 | run 10 without the spy FIFO box, seeds 1 and 3 | stopped after 6 min |
| c5f7f88 | layer boxes only | about 2 min |
| c5f7f88 | layer and link boxes | about 2 min |
| c5f7f88 | lane and link boxes, no layer boxes | stopped after 5 min |
| c5f7f88 | layer and lane boxes | stopped after 5 min |
| c5f7f88 | all boxes, link and lane boxes eight columns wider, seeds 1 and 2 | stopped after 5 min |
| c5f7f88 | all boxes, layer boxes leave the lane boxes' fabric to the lanes, seeds 1 and 2 | stopped after 5 min |

Every try with lane boxes stayed in legalisation well past the two minutes that the others
took, and none without them did. The place-only tries were stopped early to save time, so
only the six full seeds show that the stall lasts. The placer's search for a legal
site loops without a limit for a single cell, so one lane cell without a legal site keeps
it there; the heap placer on the same netlist and regions stopped with `Unable to find legal
placement for cell '$nextpnr_CCU2C_2136$CCU2_COMB0'`, a carry cell that nextpnr's packer
adds. Which cell it is in the static placer was not found. A second full try without link
and lane boxes (folder af3a6793bd292a1a, seeds 1 to 4) legalised, but its post-placement
estimate of links 0 and 1 was 55 to 77 MHz on every seed, so it was stopped in routing and
the link boxes were put back. The lanes have no box in this run.

## The run

| Resource | Run 10 (15ab829) | Run 11 (c5f7f88) | Available |
|---|---|---|---|
| TRELLIS_COMB | 59,667 | 61,068 (73 %) | 83,640 |
| TRELLIS_FF | 40,809 | 45,277 | 83,640 |
| DP16KD | 176 | 176 | 208 |
| MULT18X18D | 67 | 67 | 156 |

Every seed legalised in about two minutes. Seeds 1, 2, 4, 5 and 6 routed in 2,902, 2,471,
2,086, 3,902 and 3,156 s of router1 (run 10: 4,829 to 7,293 s) and packed. Seed 3 still had
55,964 arcs to route after 5,990 s and was stopped to end the session (status 143).

| Clock | Target MHz | Run 10, best | Seed 1 | Seed 2 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|---|
| clk_core | 80 | 76.4 | 79.8 | 87.1 | 87.9 | 84.1 | 84.4 |
| clk_lane | 100 | 108.8 | 101.6 | 107.5 | 104.6 | 107.1 | 104.6 |
| clk_eth | 125 | 128.1 | 98.3 | 113.5 | 116.3 | 119.3 | 117.1 |
| hit links 0 to 3 | 100 | 104.3 to 118.9 | 112.6 to 131.6 | 115.2 to 121.1 | 114.5 to 127.5 | 107.3 to 122.2 | 111.9 to 120.3 |
| seed link | 100 | 116.4 to 118.8 | 123.7 | 127.6 | 118.6 | 104.0 | 103.0 |
| clk_rgmii_rx | 125 | 170.0 to 179.5 | 193.8 | 198.5 | 169.4 | 184.8 | 187.0 |
| clk_fast, seed link fast | 200 | above 300 | 286.6, 293.8 | 372.4, 310.6 | 335.7, 201.2 | 301.7, 586.5 | 384.2, 586.5 |

For the first time the core meets 80 MHz, on four seeds of five, and the lanes meet 100 MHz
on all five, together with every link, the seed link and the fast clocks. No log reports a
hold violation, and every global clock net has routing. clk_eth misses 125 MHz on every
seed, so no seed meets every clock and the summary ends `SIGN-OFF FAIL`. Seed 1, the
committed seed, also misses the core by 0.2 MHz.

The worst paths:

- clk_core, seed 1, 12.54 ns in 19 steps: `u_core.g_link_read[2].address_copy` into
  `u_core.link_pick[2]`, the link register pick of core-paths-03, which the placement put
  away from link 2's counters.
- clk_eth, seed 1, 10.17 ns: the lane bridge's state into itself. Seed 2, 8.81 ns: the eth
  reset copy `u_eth_resets.g_copy[0]` across the die into the bus master's reset logic.
  Seed 4, 8.60 ns: the core bridge's `m_target_down` through the answer compare into its
  state. `tools/worst_paths.py` on seeds 2 and 4 finds only these two groups over 7.5 ns
  besides the lane bridge request.
- clk_lane, seed 1, 9.84 ns: `g_lane[0].u_tx.fits_long` into `out_shift`.

`tools/check_crossings.py` on seed 1 gives `crossings: 41 passed, 1 failed`: the SRAM data
enable from `u_spy.u_sram.g_drive_copy[3].enable` to the tristate control of `sram_dq[29]`
takes 7.135 ns against its bound of 4.9 ns (3.444 ns on seed 4 of run 10). Without the lane
boxes the placer put that copy away from its pins. `tools/io_routed.py` on seed 1 gives the
other routed I/O figures within their budgets (IDDRX2F to `hist` 2.02 ns, seed IDDRX1F
1.74 ns, lane gearbox 2.42 ns, SRAM outputs 4.71 ns, SRAM read 3.99 ns, RGMII receive
2.32 ns, RGMII transmit 2.83 ns, lane clock skew 0.00 ns).

The placement picture is runs/pnr-11-placement.png (seed 1).

## What followed

The two eth groups were taken in the RTL after this run: each frame unit of the host port
has its own registered reset copy, and each bridge registers its answer and time-out flags
before the state decision, at one eth cycle more per access. `make tb` passed 32 of 32,
the eth unit testbench 11 of 11 and the spy unit testbench 5 of 5 on that RTL. It has not
been placed and routed. The SRAM data enable copies need a placement that keeps them by
their byte lanes, for example a small box per copy. Not checked: seed 3, a second run of
the same commit, and why the lane boxes stall the legaliser.
