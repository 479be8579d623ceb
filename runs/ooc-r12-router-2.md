# Hit router alone: link modes out of the arbitration

The release 1.2 full place and route (RTL of 11ff423, `make full`, static placer, router1)
misses the core clock on seeds 5 and 6 at 71.20 and 77.26 MHz. The worst core paths on
both seeds start at the router's `link_mode` registers and run through the layer arbiters
(`grant_first`, `grant_second`), an output buffer's `free_pair` and an input buffer's
`load_head` into that buffer's head registers. The next ones are the marker release paths:

| Seed | Delay | Path in `u_core.u_router` |
|---|---|---|
| 5 | 14.04 ns | `link_mode[*]` to `g_input[3].buffer.head_control` CE (10 ends) |
| 5 | 13.34 ns | `link_mode[*]` to `g_input[3].buffer.spare_valid` LSR |
| 5 | 12.05 ns | `sequence_state` to `g_output[2].buffer.held` DI |
| 6 | 12.94 ns | `link_mode[*]` to `g_input[1].buffer.head_control` CE (9 ends) |
| 6 | 11.95 ns | `g_input[0].buffer.head_control` to `marker_lag[*]` DI |

## Cause

Each link had one mode register, and its LINK_PASS bit went into that link's request to
all six layers. Every link's arbiter reads the requests of the three others, so in the
router alone that bit drove 17 to 32 LUT inputs spread over the four links' grant logic,
and it could not sit beside all of them. On seed 6 of the full design the first hop from
`link_mode[3]` was 3.9 ns of route. Alone, the path from `link_mode` to an input buffer's
enable is 7 LUTs deep on seeds 1 and 2, and on seed 2 it ends at the synchronous reset of
`spare_valid`, which adds 0.36 ns of set-up:

```
Info:   clk-to-q  0.46  0.46 Source link_mode[2]_TRELLIS_FF_Q_1.Q
Info:      setup  0.36  8.45 Source g_input[1].buffer.spare_valid_TRELLIS_FF_Q.LSR
Info: 2.27 ns logic, 6.18 ns routing
```

## Change

The change is 222aa5e. It keeps every cycle of the router as it was.

- Each input buffer keeps a gated copy of some head flags (`head_gated`, called
  `pass_flags` in the router). The target bits are kept while the link is in LINK_PASS, and
  the trailer bit while the link is also live. The copy loads with the head's own enable, and
  its gate, the link's mode of the next cycle, reaches it through the flip-flop's synchronous
  reset, so the pop gains no logic. A link enters LINK_PASS only with a take, which pops the
  header, so the copy loads in every cycle in which its gate rises.
- The arbiters' requests and `granted` come from the target bits of the copy, and
  `end_good` is its trailer bit. `link_mode` now feeds only its own link's logic.
- `spare_valid` takes the pop as data instead of as a synchronous reset.
- The output buffer's credit count `held` and its `stored` count each pick one of sums made
  beforehand, so the loads and the read no longer pass a carry chain.
- `lag_one` holds `marker_lag == 1` for the release and the marker wait.

The copies are registers of their own, not duplicates of one register, so Yosys has nothing
to merge and no keep attribute is needed. `flow/synth.tcl` is unchanged. Two simulation
checks were added to the router. One compares the gated copy with `link_mode`, `link_live`
and the head flags in every cycle, and the other compares `lag_one` with `marker_lag`.

## Router alone

`OOC_SEED=<seed> tools/ooc_router.sh` (107 MHz bar, nextpnr-ecp5 0.11.1, Yosys 0.69), one run
at a time. Before is a `git archive` of cbaebcb, whose RTL is that of 11ff423. Seeds 3 and 4
were run as well to show the spread.

| Seed | Before (cbaebcb) | After (222aa5e) |
|---|---|---|
| 1 | 120.08 MHz | 127.53 MHz |
| 2 | 118.39 MHz | 122.35 MHz |
| 3 | 114.18 MHz | 131.42 MHz |
| 4 | 113.51 MHz | 123.50 MHz |
| TRELLIS_COMB | 7,766 | 7,860 |
| TRELLIS_FF | 2,240 | 2,274 |

The worst paths in nextpnr's report:

| Seed | Before | After |
|---|---|---|
| 1 | `link_mode[1]` to `g_output[2].buffer.held` DI, 8.33 ns, 6 LUTs and the carry chain | `g_input[0].buffer.head_gated` to `g_input[2].buffer.read_index` CE, 7.84 ns, 6 LUTs |
| 2 | `link_mode[2]` to `g_input[1].buffer.spare_valid` LSR, 8.45 ns, 7 LUTs | `g_input[0].buffer.head_gated` to `g_input[1].buffer.read_index` CE, 8.17 ns, 6 LUTs |
| 3 | `link_mode[3]` to `g_output[2].buffer.held` DI, 8.76 ns | `next_event` to `filed_match[2]` DI, 7.61 ns |
| 4 | `round_robin[4]` to `g_output[4].buffer.held` DI, 8.81 ns | `round_robin[1]` to `g_input[2].buffer.read_index` CE, 8.10 ns |

After the change `link_mode` reaches no arbiter, and each of its bits drives 4 to 8 LUT
inputs. Its longest path left runs through its own link's pop terms into the same enables,
6 LUTs in Yosys's mapping, which the placed-path estimate of `tools/place_timing.py` puts at
8.36 ns on seed 1 against 9.34 ns for the path from `round_robin` through the arbiter.
Before, the `link_mode` path was 7 LUTs into the input buffers' enables and `spare_valid` on
both seeds (9.94 and 9.06 ns in that estimate on seed 2). The arbiter itself is still
6 LUTs deep from the gated copy, `round_robin` or `free_pair` to the input buffers'
enables.

Placement alone moves this unit by about 8 MHz. The first form of the change (requests
only, with `spare_valid` and `held`) gave 125.17 and 117.83 MHz. The second, which added the
trailer bit and `lag_one`, gave 114.94 and 132.17 MHz, and its seed 1 path ran inside
`g_output[3]`'s `stored` count with hops of 2.01 and 1.79 ns of route. The `stored` select
followed. A further form, which took `read_index`'s enable straight from the pop, gave
123.41, 113.37, 124.52 and 128.93 MHz on seeds 1 to 4. Yosys then kept the pop as a net of
its own and put `load_head` one LUT behind it, so that form was dropped.

## Tests

| Run | Before | After (222aa5e) |
|---|---|---|
| `tb/unit/front/run.sh` | 59 of 59 | 59 of 59 |
| `python3 tools/run_tb.py --build build/tb smoke dense full_load_short own_slot_47 relock_missed_event reset_link0` | 6 of 6 | 6 of 6 |
| own_slot_47, trailer to header | 40.6 core cycles (507.7 ns) | 40.6 core cycles (507.7 ns) |

The before column ran the unit testbench with `FRONT_RTL` and the top-level runs with
`--design`, both on the archive of cbaebcb. The unit verdict lines and every REPORT line of
the six top-level runs are the same before and after, the trailer probe's steps of
own_slot_47 included.

Each new check was seen to fail on a copy of the RTL with one fault. With the gate taken
from the current `link_mode` instead of the next mode, the router unit testbench stopped
with "pass flags of link 0 differ from its mode and head" (front unit 42 passed, 2 failed).
With `lag_one` set from `marker_lag == 1` on a step up, it stopped with "lag_one of layer 0
differs from marker_lag 1".

On 222aa5e `tools/lint.sh` is clean, `python3 tools/run_tb.py --icarus` passes (four-state
run with traffic) and `tools/mutants.py run M2` catches its planted fault in the router.
`tools/flow.sh pack` synthesizes and packs the whole design (synthesis key
5f1119dd6573a380, BUILD check passed) with 42,483 LUT4 and 48,870 TRELLIS_FF, against
42,483 and 48,836 in the release 1.2 netlist (key 2121f02197a500c5).

## Open

- No place and route of the whole design was run on this change, so the 3 to 4 ns of route
  that the full design adds is not measured, and seeds 5 and 6 may still miss.
- The arbiter is still 6 LUTs deep from its registers to `load_head`, and `link_mode`
  still reaches `load_head` through 6 LUTs of its own link's pop terms.
- The marker release paths (`sequence_state` to `held`, `head_control` to `marker_lag`)
  lose only the `marker_lag` compare.
- Not run: `make tb` with coverage, `make fullload`, `make gate`, the other unit
  testbenches and the planted faults other than M2.
