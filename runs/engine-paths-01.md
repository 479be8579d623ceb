# Engine paths 01: layer heads, merge and close of the query engines

Place-and-route run 10 (15ab829) timed end point by end point with `tools/worst_paths.py`
showed the engines' worst core groups as loops from one layer box into the merge and back
into every other layer box in the same cycle. Each layer kept its next two records in head
slots inside its box. The merge read the slot levels and contexts of all six layers, picked
one record per bank, and sent the take back to the slots, so a path crossed the die twice
and went through about ten LUTs. The record register and the registered close saw the same
slot state across the die.

| Group (both engines) | Seed 1 (ns) | Seed 4 (ns) |
|---|---|---|
| `g_layer[L].slot_level` to `g_layer[M].slot_level`, `slot_front`, `refill` | 11.77 | 13.16 |
| `g_layer[L].slot_level` and `slot_context` to `record[*]` (DI, LSR), `record_valid` | 11.96 | 13.10 |
| `closing_ready` to `g_layer[M].slot_level` and `slot_front` | 12.11 | below 10.5 |
| `closing_ready` to `send_entry[*]` | 11.14 | 11.40 |
| `read_kappa` to `g_layer[M].u_cut.g_lane[0].phi_product_2` (multiplier input) | 11.03 | below 10.5 |

```
 13.16 ns  g_engine[0].u_engine.g_layer[1].slot_level -> g_engine[0].u_engine.g_layer[0].slot_level.DI
           2.31 -> 5.19 (route), 8.98 record_fill -> 11.94 fifo_take (route), 13.16
 12.11 ns  g_engine[1].u_engine.closing_ready -> g_engine[1].u_engine.g_layer[1].slot_level.DI
           0.46 -> 3.12 (route), 8.39 record_fill -> 10.80 fifo_take (route), 12.11
```

## Fixes

- Each layer now sends its next record from a send register in its box into a merge buffer
  of its own beside the merge (`g_merge[L]`, a head and a skid register). The layer sends only
  while the buffer's flags, read straight from the merge's flip-flops, show room for the
  record and for the one already on its way, so the take of the merge never reaches back
  into a layer box. The merge picks, encodes and takes from the buffer heads alone. A layer
  sends two records in three cycles at most, which is above the one entry a cycle that the
  engine output can take from all layers together.
- The merge buffers hold the bank of each entry one-hot, so the pick starts from
  flip-flops, and the picked record is an AND-OR of the one-hot pick.
- Each layer registers in its box whether a candidate of either bank is in its cut, its
  record FIFO or its send register. The close of a bank reads those flags a cycle late. A
  candidate only moves from the cut towards the merge, which sees its own buffers at once,
  so a stale flag can only delay the close.
- Each bank forms its next lane entry (header, record or end entry) from its own registers,
  and the bank choice, which follows the registered close, steers only the last mux in front
  of the send stage.
- The fine cut copies the seed parameters (tag, phi0, z0, kappa, cot) into its own box a
  cycle behind the engine, with keep so that Yosys leaves one copy per box. The engine
  changes them a cycle after `params_busy` has fallen, and the first word of a new seed is
  cut at least two cycles after they change.

## Latency

The latency test of tb/unit/query gives the same figures as before except the end entry of
a full window, which leaves the engine 50 cycles after dispatch instead of 48 (one cycle for
the send register, one for the late close). The engine period stays at 25 cycles and the
header at 3 to 4 cycles after dispatch, so the latency budget and the engine allowance do
not change. The specification's tables and `doc/budgets.py` carry the new figure.

## Results

We ran `make lint`, `tb/unit/query/run.sh` (12 of 12 pass), `make tb` (32 of 32 pass,
coverage of rtl/ 97.8 %, every line of query_engine.sv and fine_cut.sv), `make budgets`
(162 figures match) and `make fullload` on 32c7e8d. Place and route of the full design was
not run, so the routed figures of the groups above are not known yet.

The full-load runs pass at both loads, but 39 more regions are truncated at each load than
in runs/fullload-05.md (15ab829). Every region now takes two cycles longer to release its
bank and every record one cycle longer to reach its lane port. We did not separate the
two effects.

| Figure | 120, 15ab829 | 120, 32c7e8d | 140, 15ab829 | 140, 32c7e8d |
|---|---|---|---|---|
| Allowance needed, worst lane (ns) | 550 | 540 | 500 | 510 |
| Truncated regions | 1,831 | 1,870 | 2,115 | 2,154 |
| Expected records not sent | 19,879 | 20,712 | 25,593 | 26,521 |
| Latency, mean (99 %, max) in ns | 1,514.9 (1,957.9, 1,958.7) | 1,522.3 (1,957.9, 1,958.7) | 1,553.7 (1,958.1, 1,958.7) | 1,560.1 (1,958.1, 1,958.7) |
| Regions above 2 us | 0 | 0 | 0 | 0 |

The least seed-to-header time (611.3 ns) and trailer-to-header time (716.4 ns) at 120 hits
are those of runs/fullload-05.md.

`tools/ooc_query.sh` (seed 1, 107 MHz target) fails its target before and after. Out of
context the layer boxes do not exist, so the die crossings that the fixes remove do not
show there, and the figures mainly tell that the merge got no deeper. After 32c7e8d the
worst out-of-context path is no longer in the engine but in the dispatch pick of
query_engines.

| Figure | f6faef4 | fb336f4 | 32c7e8d |
|---|---|---|---|
| Fmax (MHz) | 95.2 | 98.6 | 96.9 |
| Critical path | `g_layer[1].slot_level` to `record[0]` | `g_merge[0].head_set` to `g_merge[4].head_record` (CE) | `pool_valid` to `pick_expired` (query_engines) |
| LUT4 | 11,156 | 11,247 | 11,220 |
| TRELLIS_FF | 14,553 | 15,813 | 15,837 |
| TRELLIS_COMB placed | 23,780 | 23,871 | 23,844 |

The flip-flops grow by about 1,280: the send registers, the skid registers and the seed
parameter copies of twelve layers.

## Not checked

- Routed timing of the full design (`make full` is not ours to run), so we do not know
  whether each group now keeps 3 ns of slack.
- A second seed of the out-of-context run, and a second Verilator seed of the full-load
  runs.
- A merge buffer of three entries, which would let one layer send a record every cycle.
  It was not tried, and neither was a close that does not wait a cycle for the layer flags.
