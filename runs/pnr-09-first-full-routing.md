# Place and route 09: `make full` routes three seeds of four

`make full` ran on 3616c9f (synthesis key 071d5813685a6e31, run folder 70b082d1c817ba89)
with the flow that run 08 settled on: the layer boxes of flow/regions.py, the static placer
and router1. The RTL took the LUT cut of runs/lut-cut-01.md and the first round of path
fixes of runs/core-paths-01.md since run 08. It does not yet have the host port's timing
fixes (f96e29e).

Seeds 1 to 3 placed, routed in 1,692, 2,119 and 1,696 s of router1, and packed
(`ecppack --compress`, 1.69 MB each). Seed 4 stayed in the static placer's strict
legalisation for 33 minutes and was stopped (status 143), as some seeds of run 08a did.

| Resource | Run 08g (2b4be0a) | Run 09 (3616c9f) | Available |
|---|---|---|---|
| TRELLIS_COMB | 63,393 | 59,303 (71 %) | 83,640 |
| TRELLIS_FF | 39,881 | 39,885 | 83,640 |
| DP16KD | 176 | 176 | 208 |
| MULT18X18D | 67 | 67 | 156 |

| Clock | Target MHz | 08g seed 1 | 09 seed 1 | 09 seed 2 | 09 seed 3 |
|---|---|---|---|---|---|
| clk_core | 80 | 56.6 | 70.4 | 67.5 | 69.9 |
| clk_lane | 100 | 78.3 | 78.9 | 77.8 | 75.4 |
| clk_eth | 125 | 105.2 | 94.0 | 97.7 | 90.8 |
| seed link | 100 | 94.9 | 109.1 | 107.5 | 104.5 |
| hit links 0 to 3 | 100 | 104.8 to 114.3 | 111.8 to 122.7 | 114.4 to 117.8 | 113.1 to 114.8 |
| clk_rgmii_rx | 125 | 179.7 | 187.5 | 167.4 | 181.1 |
| clk_fast | 200 | 350.3 | 335.2 | 355.4 | 315.7 |
| seed link, fast | 200 | 449.0 | 284.7 | 307.0 | 303.0 |

No log reports a hold violation. Every global clock net has routing on seeds 1 to 3.
`tools/check_crossings.py` on seed 1, with the crossing table of 204f7e3:

```
PASS SRAM data enable (lane to async): 3.988 ns, bound 4.9 ns, net sram_dq[22]$tr_io$invert_T$conn$Z to sram_dq[22]$tr_io.T
PASS Core domain reset (async, eth_tx to core): 6.940 ns, bound 12.5 ns, net u_clocks.u_rst_core.rst_in to u_clocks.u_rst_core.stage_TRELLIS_FF_Q_1.LSR
crossings: 42 passed, 0 failed
```

## Worst paths and what followed

- clk_core, 14.20 ns: inside the spy's capture FIFO 5, from head_valid through the stream
  word choice and the FIFO's load into its LUT RAM write. The spy has no region and spreads
  over the die (runs/pnr-09-placement.png, yellow). Taken up in the second round of path
  fixes (runs/core-paths-02.md).
- clk_lane, 12.68 ns, of which 8.3 ns is one route: the lane timebase in the middle of the
  die into lane 0's deadline compare in its corner. Each lane now counts its own copy of
  the timebase (8b4dfef).
- clk_eth, 10.64 ns: the bus master's address through the RESET register's decode into its
  timers. The access is now taken a cycle after its request (8b4dfef). The host port's own
  fixes (f96e29e) came after this run.
- The seed link and the hit links meet their targets on all three seeds.

`sram_dq` met its bound here with one enable flip-flop, on a placement that put it near the
pins. The per-byte copies of 5dcc7a2 keep that from depending on the placement.

Not checked: seed 4, which did not place, and the cause of its stall in strict
legalisation. A check of the pre-place script found no carry chain whose cells fall into
two regions.
