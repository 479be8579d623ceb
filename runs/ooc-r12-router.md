# Hit router alone: release 1.2 marker and event table cuts

The hit router now loads a layer's marker in the cycle that pops the last trailer the layer
waits for, an idle output buffer takes the marker straight into its head, and a filed pulse
sets the event table in its own cycle (doc/spec.rst, Trailer-to-header cuts, Hit router).
We timed the router alone before and after with `OOC_SEED=1 tools/ooc_router.sh` and
`OOC_SEED=2 tools/ooc_router.sh` (107 MHz, the script's bar), one nextpnr at a time.

| Seed | c906268 (before) | bddd4ed (marker cuts) | bf76223 (with the event table cut) |
|---|---|---|---|
| 1 | 113.21 MHz | 112.57 MHz | 120.08 MHz |
| 2 | 118.79 MHz | 117.29 MHz | 118.39 MHz |
| TRELLIS_COMB | 6,961 | 7,124 | 7,766 |
| TRELLIS_FF | 2,126 | 2,150 | 2,240 |

On bf76223 the worst path of seed 1 is `link_mode` into the credit count `held` of layer 2's
buffer (8.33 ns, 2.62 ns of logic), and of seed 2 `link_mode` into the reset of link 1's
input buffer spare (8.45 ns). Out of context the paths from the input ports are not timed,
so the new path from `layer_filed` through one gate into `col_layer_ready` is not in these
figures.

On bddd4ed the worst path, seed 1, ran from a link head's trailer flag through the early
release into the buffer's credit count:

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

## Directed case

`python3 tools/run_tb.py own_slot_47` with the trailer probe, by unit, for the least event
(event 1, last trailer from link 2, layer 5 followed). The before column is an export of
142885b, whose RTL is that of release 1.1.

| Step (core cycles) | 142885b | 8dbd127 (marker cuts) | bf76223 |
|---|---|---|---|
| Link receiver and link FIFO | 10.2 | 10.2 | 10.2 |
| Converter | 6.0 | 6.0 | 6.0 |
| Router, input buffer to the trailer's pop | 1.0 | 1.0 | 1.0 |
| Router, trailer pop to the marker load | 1.0 | 0.0 | 0.0 |
| Router output buffer | 2.0 | 2.0 | 2.0 |
| Layer FIFO | 3.0 | 3.0 | 3.0 |
| Filing pipeline and cascade | 13.0 | 13.0 | 13.0 |
| Router boundary register and event table | 2.0 | 2.0 | 1.0 |
| Seed pool, engine and engine output | 12.0 | 12.0 | 12.0 |
| Lane transmitter and crossing | 8.8 | 9.0 | 9.2 |
| Total | 59.0 (737.7 ns) | 58.2 (727.7 ns) | 57.4 (717.7 ns) |

The router gives the 2 cycles of its budget on this case. The output buffer still takes 2
cycles, because layer 5's last hit is granted in the cycle before the trailer's pop. The
lane step grows by 0.4 cycle, because the header leaves on the lane's own clock, so the
total falls by 1.6 cycles.

## Trailer to header at full load

`make fullload`, the least "last trailer to header" per lane (REPORT lines), with the
before figures from `make fullload` on an export of c906268:

| Run | Lane | c906268 | bddd4ed | bf76223 |
|---|---|---|---|---|
| full_load_120 | 0 | 736.7 ns | 718.9 ns | 708.9 ns |
| full_load_120 | 1 | 736.9 ns | 719.3 ns | 709.3 ns |
| full_load_120 | 2 | 736.6 ns | 719.1 ns | 709.1 ns |
| full_load_120 | 3 | 736.6 ns | 719.2 ns | 709.2 ns |
| full_load_140 | 0 | 736.7 ns | 720.1 ns | 710.1 ns |
| full_load_140 | 1 | 736.7 ns | 719.5 ns | 709.5 ns |
| full_load_140 | 2 | 736.6 ns | 719.2 ns | 709.2 ns |
| full_load_140 | 3 | 736.9 ns | 718.9 ns | 708.9 ns |
| full_load_120 | delay 0 truncated | 1,479 of 1,600 | 1,437 of 1,600 | 1,413 of 1,600 |
| full_load_140 | delay 0 truncated | 1,540 of 1,621 | 1,507 of 1,621 | 1,491 of 1,621 |

All runs pass. Delays 1 to 3 do not change. The least time falls by 26.6 to 28.0 ns in
all, against the 37.5 ns of three core cycles, because the header leaves on the lane's
10 ns grid and the least is taken over different events in each run. On bf76223 (merged
with main) the delivered fraction is 81.79 % at 120 hits and 80.98 % at 140 (103,275 of
126,274 and 105,644 of 130,451 expected records), against 80.59 and 79.90 % in
runs/fullload-13.md.

To see which cut applies, a watch added to a copy of the testbench (not committed) counted
the cycles from the last trailer pop to a marker's first cycle at the router output in
full_load_120. Before, every marker took 3 cycles or more. After, 5,599 of the 5,999
markers take 1 cycle. For layer 5, which ends the 47-hit link's events, 600 take 1 cycle,
312 take 2 because the layer's last hit was granted in the cycle before the pop, and 87
take 3 to 6 cycles, as before, behind words that were still in the buffer.

## Filed to the first read

A second watch in a copy of the testbench (not committed) took, for every filed pulse, the
cycles to the first port B read of that layer and column. The least was 6 core cycles in
full_load_120 and 7 on own_slot_47 before the event table cut (8dbd127), and 5 in both
after it (bf76223). A layer store whose filed pulse leads its last write has 5 cycles, not
6, before the first read.

## Other checks

On bf76223: tb/unit/front 59 of 59, `tools/lint.sh` clean, `python3 doc/budgets.py` 178
figures, and `make tb` 58 passed (own_slot_47 included) with reset_eth the one listed miss,
line coverage 98.1 % (3,982 of 4,058 lines, hit_router 430 of 434, router_skid 56 of 56).
`tools/mutants.py run M2 M9` caught both and `make icarus` passed, on bddd4ed and again on
bf76223. The buffer's
new check (a direct load that is not a single first word) stopped the front unit testbench
when the router drove `load_direct` from `load_first`, and the router's check of the kept
filed event stopped it ("layer 0 filed 3 where 4 was next") when the kept event stepped by
two.

## Not checked

- Place and route of the whole design, so the route of `layer_filed` from six stores into
  the event table is not timed. It passes one gate now instead of a register.
- The event table cut relies on every marker being filed once and in order. Only the
  simulation check backs this, and a store reset apart from the router's would break it
  (both come from the core reset today).
- No unit test puts a hit for a layer at the head of a link outside its `LINK_MASK` in the
  cycle of the layer's release. With the hit test taken out of the early release the front
  unit testbench still passes.
- The register of pending links takes `LINK_MASK` one cycle late, so a mask written in the
  cycle of a release acts on the early release one cycle after the registered one.
