# Layer store cuts of release 1.2, out of context and at full load

Two cuts take 5 core cycles out of the layer store on the trailer-to-header path. The filed
pulse is raised while the marker is in cascade stage 6, where a hit makes its last write
(slot 3), instead of one cycle after the marker leaves stage 8 (3 cycles). A word pushed into
the empty layer FIFO now falls through to the head register in one cycle instead of passing
the block RAM in three (2 cycles). The budget and the least delay from `filed` to port B are
in the specification (Trailer-to-header cuts, Layer store).

The fall-through was withdrawn before (runs/fullload-10.md) because the new-event compare sat
after the FIFO's block RAM output. It is now made at the push against the last pushed word
and stored beside the word, so every path from the RAM output has one LUT. That path was the
worst of the store before the cut, and the store with the fall-through is faster than
without it. The link FIFO instantiates `store_fifo` with the fall-through off and keeps the
old RAM path.

## Timing alone

Command: `STORE_SEEDS=n STORE_OUT=... tools/ooc_store.sh`, once for each seed, so that only
one nextpnr ran at a time. The top is the store with its counters (`store_counters`), the bar
is 107 MHz and the depth check allows 6 LUT levels.

| Commit | Cut | Seed 1 (MHz) | Seed 2 (MHz) | Deepest logic | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|---|---|
| c906268 | none | 128.72 | 114.34 | 6 | 1,345 | 1,377 | 22 |
| 044b901 | filed pulse at stage 6 | 125.55 | 114.60 | 6 | 1,344 | 1,359 | 22 |
| 94158e3 | and layer FIFO fall-through | 133.07 | 132.77 | 6 | 1,416 | 1,371 | 22 |

LUT4 and FF are nextpnr's TRELLIS_COMB and TRELLIS_FF. Before the fall-through the worst path
on both seeds runs from the FIFO RAM output through four LUTs into `head_new`:

```
Info:   clk-to-q  5.05  5.05 Source u_store.u_fifo.g_block_ram.mem.0.1.DOB11
Info: 5.88 ns logic, 2.87 ns routing
Info: Max frequency for clock 'clk': 114.34 MHz (PASS at 107.00 MHz)
```

After it, the worst paths are in the scrubber and mostly routing. On seed 1 the path runs
from `scrub_bin[0]` to the address of a bin slot block (`u_bins.g_slot[3].g_half[0].g_part[1]`,
1.73 ns logic and 5.79 ns routing). On seed 2 it runs from `file1_valid` to the reset of
`scrub_next` (2.06 ns logic and 5.47 ns routing). The depth check passes with 6 levels, and
the new endpoint at that depth is the FIFO's `write_pointer` (from `head_valid`). DR-14 is
met, so the fall-through's 2 cycles count.

## Full load

`make fullload` (full_load_120 and full_load_140) ran on c906268 from an exported tree, on
044b901 from an exported tree, and on 94158e3 in the worktree. All six runs pass.

| Figure | c906268 | 044b901 | 94158e3 |
|---|---|---|---|
| Last trailer to header, least over the lanes, 120 hits (ns) | 736.6 | 706.6 | 676.6 |
| Last trailer to header, least over the lanes, 140 hits (ns) | 736.6 | 706.6 | 676.6 |
| Truncated at seed delay 0, 120 hits | 1,479 of 1,600 | 1,390 | 1,325 |
| Truncated at seed delay 0, 140 hits | 1,540 of 1,621 | 1,466 | 1,408 |
| Expected records not sent at delay 0, 120 / 140 hits | 17,482 / 19,034 | 15,646 / 17,116 | 14,650 / 16,209 |

```
  lane 2 start: seed to header at least 668.9 ns, last trailer to header at least 676.6 ns
  delay 0: 1600 regions, 1325 truncated, 14650 expected records not sent
```

The budget is 3 and then 2 core cycles (37.5 and 25 ns). The runs give 30 ns for each step,
60 ns in all against 62.5. The header leaves on the lane clock, so the figure moves in steps
of that clock, not of the core clock. Seed delays 1 to 3 are unchanged, as expected.

## Directed case

After main was merged (c92011e), `python3 tools/run_tb.py own_slot_47` ran with the trailer
probe on main's RTL (142885b, with `--design`), on the RTL of 044b901 and on c92011e. The
probe follows event 1, whose last trailer comes from link 2 and whose markers all follow it.

| Step (core cycles) | 142885b | 044b901 RTL | c92011e |
|---|---|---|---|
| Layer FIFO | 3.0 | 3.0 | 1.0 |
| Filing pipeline and cascade to the filed pulse | 13.0 | 10.0 | 10.0 |
| Lane transmitter and its crossing to the header at the pins | 8.8 | 9.4 | 9.0 |
| Every other step | 34.2 | 34.2 | 34.2 |
| Total, least | 59.0 (737.7 ns) | 56.6 (707.7 ns) | 54.2 (677.7 ns) |
| Expected records sent before the deadline | 82 of 168 | 94 of 168 | 100 of 168 |

```
  trailer step Layer FIFO: 1.0 core cycles
  trailer step Filing pipeline and cascade to the filed pulse: 10.0 core cycles
  trailer to header: 677.7 ns, 54.2 core cycles
```

The store's steps fall by exactly the 5 budgeted cycles. The lane transmitter's step only
moves with the lane clock's phase. All 8 regions of the case are still truncated, because
42.2 cycles are needed and the other units have not been cut yet.

## Other checks

- `make tb` on 94158e3: 57 passed, 0 failed, one known miss (reset_eth, listed before), RTL
  line coverage 3,948 of 4,024 (98.1 %), `store_fifo` 37 of 37 and `layer_store` 249 of 259.
  After the merge of main (c92011e, which adds own_slot_47): 58 passed, 0 failed, the same
  known miss and the same coverage.
- `tools/lint.sh`: clean.
- tb/unit/io, which holds the link FIFO: 14 of 14.
- tb/unit/store: 12 of 13 on the default simulator seed, failing DR-24 (below). DR-1 checks the
  filed cycle against the new bound, one cycle after the last hit's slot 3 write. That bound
  failed with the pulse one stage earlier in a copy of the RTL (`FILED_STAGE` less one:
  `filed before the last hit wrote slot 3`). A copy whose FIFO set the new-event flag to zero
  at every push stopped on the store's switch-flag assertion (`head_new 0 for event 9 while
  filing 8`).
- `STORE_SEED=2 tb/unit/store/mutants.sh` on 94158e3: 9 caught, 1 missed. The early_filed
  mutant follows the rewritten line. `no_pending_wait` is missed, and it is missed on c906268
  too: its copy passes 13 of 13 on seeds 1 and 2 on both commits. The default seed was not
  used, because DR-24 (below) fails there and would count every mutant as caught.
- The least delay from `filed` to the first port B read of its event was measured with a
  monitor in a copy of the layer store on 94158e3 (not committed), on the top-level cases
  seeds_own_slot, smoke, dense and full_load_short. It is 8 cycles in every layer, the figure
  that the specification derives:

```
FILEDMON layer 5: least 8 cycles over 34 first reads
```

## DR-24 on the store unit testbench

The scrubber's held-switch test measures 125.2 events on seed 1 after the filed cut and 125.4
after the fall-through, against its limit of 124, and fails. On c906268 it measured 112.2. The
store's scrubber logic is unchanged, and `filed` does not enter it. The test starts at a
cycle that depends on how long the earlier tests waited for `filed`, so the scrubber's
pointers and pass order meet the test's pattern at another phase. The same check fails on
c906268 with simulator seed 6 (125.3 events), and gives 105.9 to 113.5 on seeds 2 to 5. In a
copy of the testbench without the random traffic test, c906268 measured 113.5 and 124.9 on
seeds 1 and 6 and 044b901 measured 118.2 and 113.3.

The margin of the held-switch pattern is therefore below 1 for some starting phases on the
release 1.1 store as well. The specification's 1.09 (Scrubber visit period) rests on seeds
1 to 3 only. The `no_pending_wait` copy of 94158e3 even passes DR-24 on seed 1, only because
its timing moves the phase again. This is open. It is not fixed here, and the store unit testbench fails on its
default seed until it is.

## Not checked

- No committed check holds the rule of at least 8 cycles from `filed` to the first port B
  read of that event. The store unit testbench reads columns at any time, so an assertion in
  the store would have to sit in the core or its testbench.
- Place and route of the whole design, the store with `FAR` counters, and seeds 3 and 4.
- The store-pipeline model's `RELEASE_AFTER_CASCADE` still waits for the word pushed out of
  slot 3 (its stage 4), so it does not yet model the earlier pulse.
