# Hit router alone: release 1.2 marker cuts

The hit router now loads a layer's marker in the cycle that pops the last trailer the layer
waits for, and an idle output buffer takes the marker straight into its head (doc/spec.rst,
Trailer-to-header cuts, Hit router). We timed the router alone before and after with
`OOC_SEED=1 tools/ooc_router.sh` and `OOC_SEED=2 tools/ooc_router.sh` (107 MHz, the
script's bar), one nextpnr at a time.

| Seed | c906268 (before) | bddd4ed (after) | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|
| 1 | 113.21 MHz | 112.57 MHz | 6,961 to 7,124 | 2,126 to 2,150 |
| 2 | 118.79 MHz | 117.29 MHz | 6,961 to 7,124 | 2,126 to 2,150 |

The worst path after the change, seed 1, runs from a link head's trailer flag through the
early release into the buffer's credit count:

```
Info:   clk-to-q  0.46  0.46 Source g_input[3].buffer.head_control_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  8.88 Source g_output[3].buffer.held_TRELLIS_FF_Q_4.DI
Info: 2.62 ns logic, 6.26 ns routing
Info: Max frequency for clock 'clk': 112.57 MHz (PASS at 107.00 MHz)
```

On seed 2 the same endpoint is reached from `sequence_state` (8.53 ns). Before the change
the worst paths were the link pop into `read_index` (seed 1) and the same credit count
(seed 2).

## Two forms that missed the bar

The first form built the release from `expected`, `finished` and the link heads in one
cone, kept it out of cycles in which a link requested the layer, and wrote the head
register only on a read or a direct load. It reached 100.59 MHz on seed 1, with
`link_live` through seven LUTs into the clock enable of the 67 head bits (12.0 ns in the
placed estimate). A register of each layer's pending links took the release to a few
gates, and the second form reached 105.65 MHz, still with the head's clock enable at the
end (9.47 ns, 7.76 ns of it routing):

```
Info:   clk-to-q  0.46  0.46 Source link_mode[0]_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  9.47 Source g_output[4].buffer.head_data_TRELLIS_FF_Q_38.CE
ERROR: Max frequency for clock 'clk': 105.65 MHz (FAIL at 107.00 MHz)
```

Two changes closed it. The head register now loads whenever it is free, so a direct load
only sets `head_valid` and `arriving_first`, and the early release looks at the heads' hit
flags without the link modes, which is one level less than the arbiters' requests.

## Trailer to header at full load

`make fullload`, the least "last trailer to header" per lane (REPORT lines), with the
before figures from `make fullload` on an export of c906268:

| Run | Lane | c906268 | bddd4ed |
|---|---|---|---|
| full_load_120 | 0 | 736.7 ns | 718.9 ns |
| full_load_120 | 1 | 736.9 ns | 719.3 ns |
| full_load_120 | 2 | 736.6 ns | 719.1 ns |
| full_load_120 | 3 | 736.6 ns | 719.2 ns |
| full_load_140 | 0 | 736.7 ns | 720.1 ns |
| full_load_140 | 1 | 736.7 ns | 719.5 ns |
| full_load_140 | 2 | 736.6 ns | 719.2 ns |
| full_load_140 | 3 | 736.9 ns | 718.9 ns |
| full_load_120 | delay 0 truncated | 1,479 of 1,600 | 1,437 of 1,600 |
| full_load_140 | delay 0 truncated | 1,540 of 1,621 | 1,507 of 1,621 |

Both runs pass before and after. Delays 1 to 3 do not change. The least time falls by
16.6 to 18.0 ns, between the one and two core cycles that the budget gives. The least is
taken over different events before and after, and the header leaves on the lane's 10 ns
grid, so it does not move in whole core cycles.

To see which cut applies, a watch added to a copy of the testbench (not committed) counted
the cycles from the last trailer pop to a marker's first cycle at the router output in
full_load_120. Before, every marker took 3 cycles or more. After, 5,599 of the 5,999
markers take 1 cycle. For layer 5, which ends the 47-hit link's events, 600 take 1 cycle,
312 take 2 because the layer's last hit was granted in the cycle before the pop, and 87
take 3 to 6 cycles, as before, behind words that were still in the buffer.

## Other checks

On bddd4ed: tb/unit/front 59 of 59, `tools/lint.sh` clean, `python3 doc/budgets.py` 178
figures, `tools/mutants.py run M2 M9` both caught, and `make tb` 57 passed with reset_eth
the one listed miss, line coverage 98.1 % (3,958 of 4,034 lines, hit_router 406 of 410,
router_skid 56 of 56). The buffer's new check (a direct load that is not a single first
word) fired at once in the front unit testbench when the router drove `load_direct` from
`load_first`.

## Not checked

- Place and route of the whole design. The router alone keeps the bar on both seeds, with
  0.6 and 1.5 MHz less than before.
- The directed case own_slot_47 and its trailer probe, which are not on this branch.
- No unit test puts a hit for a layer at the head of a link outside its `LINK_MASK` in the
  cycle of the layer's release. With the hit test taken out of the early release the front
  unit testbench still passes.
- The register of pending links takes `LINK_MASK` one cycle late, so a mask written in the
  cycle of a release acts on the early release one cycle after the registered one.
