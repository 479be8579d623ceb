# Place and route 02: the whole main path, routing congestion and unrouted globals

This record covers the runs of the complete main path before the spy was connected. The
netlists came from the working tree between 15b9efd and 0ce7ba8 (synthesis keys
4cd2f7d1f0905cf7 and 1833d5ecbed924b0, the second from a clean export of 0ce7ba8). None of
them produced a routed design, and together they found two faults in the flow.

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 49,959 | 83,640 |
| TRELLIS_FF | 37,461 | 83,640 |
| TRELLIS_RAMW | 785 | 10,455 |
| DP16KD | 187 | 208 |
| MULT18X18D | 67 | 156 |
| DCCA | 12 | 56 |

## Runs

| Run | Placer, router | Seeds | Result |
|---|---|---|---|
| 02a | static, router1 | 1 to 4 | stopped after 31 to 32 min of routing with 85k to 200k arcs left |
| 02b | static, router2 | 1 | overused wires 70,827, 47,498, 34,931, 26,917, 22,958, then 19,186 to 19,850 from iteration 8 to 11; stopped |
| 02c | heap, router2 | 1 | 47,368 and 40,529 overused wires at iterations 3 and 5; stopped |
| 02d | static, router2, heat map | 1 | three iterations, for the congestion maps |
| 02e | static, router2 | 1 to 4 | netlist of 0ce7ba8; stopped in placement when the unrouted globals were found |

Router1 was replaced by router2 in flow/pnr.sh after 02a, because router2 brought the
overuse down about ten times faster in the first iterations. It then stalls near 19,000
overused wires.

## Congestion

The heat map of 02d spreads the overuse over most of the die, with the hottest bands at
Y 20 to 29 and Y 40 to 49. The most congested nets were the core reset, with a fanout of
5,867 over every core unit, then `u_window.issue_layer[0]` and decoded nets of `run`:

```
rst_core,481
u_core.u_query.u_window.issue_layer[0],247
run_LUT4_A_D_LUT4_C_Z_..._D[1],240
```

The two query engines hold 13,836 LUTs and 14,938 flip-flops of the 50,000 and 37,000, and
block RAM is at 89 %, so the data paths from the six stores into the engines, and from the
engines into the multicast buffers, meet in the middle of the die.

## Unrouted global clocks

Reading the routed netlist of run 01 showed that nextpnr had left `$glbnet$clk_core` and
`$glbnet$clk_lane` without any wires, while it routed nine other clocks and finished
normally. nextpnr's global router gives a clock that also feeds block RAM or multipliers
only one of globals 0 to 7, and skips it without a message once those are taken. It takes
the clocks in the reverse order of promotion, so the low-fanout clocks took globals 0 to 8
first. A twelve-clock test design with three clocks feeding block RAM reproduced it: three
global nets had no routing and nextpnr exited with 0. With an explicit DCCA in the netlist
for each clock all twelve were routed.

Fixes that followed:

- fa82aa2 gives every clock its own DCCA in the RTL.
- c37e7e3 makes tools/pnr_report.py fail a seed whose routed netlist has a global net
  without wires, so such a run can no longer pass sign-off.
- The core and lane figures of run 01 are marked as estimates on unrouted clocks.

## Not checked

No run reached a routed design, so no clock, hold or crossing figure of the whole design
exists yet. The congestion has not been fixed. The changes that follow from the heat map
are a reset tree that keeps the core reset local to each unit, fewer reset flip-flops in
the engine data paths, and fewer converter tables (two links can share one table through
the two ports of each block).
