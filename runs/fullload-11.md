# Full load 11: grid and windows for two-hit filing, layer 5 back to contiguous bins

`make fullload` on the final RTL (f7bb7b9, two-hits-a-cycle filing with interleaved bins in
layers 2 and 5) passes at 120 hits and fails at 140 hits. Lanes 1 and 2 need 710 and 740 ns
of the testbench's 670 ns engine allowance, and two truncated regions see their lane idle
for 30 ns after it:

```
ERROR 3515416.2 ns: lane 2 region 314 (event 0b4 seed 3), lane2.txt line 6981: truncated, but the lane was idle for 30.0 ns after 3514597.5 ns, when the region could have started
ERROR 3564456.2 ns: lane 1 region 446 (event 0e5 seed 3), lane1.txt line 9813: truncated, but the lane was idle for 30.0 ns after 3563537.5 ns, when the region could have started
```

The allowance comes from the 2 us latency budget and stays at 670 ns. We changed only the
host registers of the bin grid and the windows, which the cases write from the model's
default tuning.

## Candidates

Every candidate ran through `jroi_model efficiency` at 10,000 events (dense seeds 1120 and
1140, uniform seeds 120 and 140) and through the full-load stimulus of `make fullload` (seeds
120 and 140), written by a copy of the model with that default tuning and run on one
Verilator build of the RTL of f7bb7b9 (the commands of the `fullload` target, Verilator seed
1). The built grid is STRIP_SPLIT 2, 2, 2, 2, 1, 0, WIN_PHI 320, 180, 140, 120, 120, 120 and
WIN_Z 10, 10, 10, 14, 14, 14 unless a row says otherwise.

| Candidate | Dense 120 | Dense 140 | Busiest layer, mean bins (8-bin regions) | Allowance needed, 120 / 140 (ns) | Result |
|---|---|---|---|---|---|
| Built: INTERLEAVE 0, 0, 1, 0, 0, 1 | 0.99339 | 0.99291 | 4.32 (12.5 %) | 630 / 740 | fails at 140 |
| A: INTERLEAVE in layer 2 only | 0.99136 | 0.99057 | 4.11 (9.4 %) | 630 / 610 | passes |
| D: built, WIN_PHI 128 in layer 2 and 108 in layer 5, WIN_Z 8 in layers 0 to 2 | 0.99338 | 0.99291 | 4.15 (9.8 %) | 630 / 740 | fails at 140 |
| E: built, STRIP_SPLIT 1 in layer 2 | 0.99293 | 0.99236 | 4.02 (7.9 %) | 580 / 740 | fails at 140 |
| F: A with the layer 2 windows of D | 0.99135 | 0.99057 | 3.92 (7.0 %) | 630 / 610 | passes |

D and E read fewer bins than the built grid, yet fail at 140 hits on the same two regions,
with the same 30 ns of idle lane, as the built grid. Only A and F, whose layer 5 files in
contiguous chip bins, pass. So the read time is not what limits the figure at 140 hits. The
failing regions are the fourth seed of an own-slot event whose four regions all go to one
of the heavy lanes, and the regions ahead of them carry fewer records without groups in
layer 5 (event 0b4 on lane 2: 19, 21, 18 and 13 expected records with the built grid, 19,
21, 16 and 13 with A; event 0b3 ahead of it 27 records in its last region, 25 with A). We
take it that the late header follows the records of the regions ahead on its lane, which
layer 5's groups raise by keeping more cluster hits. No monitor in the RTL shows this, so
it is an inference from the case files and the two runs.

What limits each candidate:

- Built grid, D and E: the allowance at 140 hits (740 ns).
- A and F: the efficiency margin, 0.14 point above the target at 120 hits, and the
  allowance at 120 hits (630 ns, as with the built grid).
- E also gives up 0.3 point in layer 2 (0.992) for its fewer bins, and D and F lose one
  dense hit at 120 hits and one uniform hit at 140 (D) to the trimmed windows.

We take A. It changes one register (layer 5 INTERLEAVE from 1 to 0), keeps the windows of
runs/model-window-01.md, and F gains nothing at the allowance for its trimmed windows.

## Efficiency of the new default

| Figure | Dense 120 | Dense 140 | Uniform 120 | Uniform 140 |
|---|---|---|---|---|
| Window efficiency | 0.99136 +- 0.00019 | 0.99057 +- 0.00020 | 1.00000 | 1.00000 |
| Before (built grid) | 0.99339 | 0.99291 | 1.00000 | 1.00000 |
| Layer 0 / 1 / 2 | 0.991 / 0.985 / 0.995 | 0.992 / 0.984 / 0.994 | 1.000 | 1.000 |
| Layer 3 / 4 / 5 | 0.997 / 0.994 / 0.985 | 0.997 / 0.993 / 0.982 | 1.000 | 1.000 |
| Lost to overflow (window, clipping) | 2,026 (0, 0) | 2,208 (0, 0) | 0 (0, 0) | 0 (0, 0) |
| Bins read, busiest layer (mean, max) | 4.11, 8 | 4.09, 8 | 4.10, 8 | 4.11, 8 |
| Records per region | 19.30 | 19.93 | 6.04 | 6.05 |
| Lane hits per event and lane | 31.47 | 32.47 | 6.18 | 6.23 |

```
window efficiency 0.99136 +- 0.00019
  lost, overflow               2026  0.00864
  layer 5 efficiency 0.98498 of 39020
bins read a region, most of any layer, histogram (bins: regions): 0:0 1:0 2:5724 3:925 4:28197 5:0 6:872 7:0 8:3719
FAIL: lane bits 99% point 3200 above the 1600-bit budget
```

The lane-bit line fails as before (runs/model-load-03.md). `jroi_model efficiency` now also
prints the histogram of the busiest layer's bins and the sum of those bins over an event.

The windows stay as runs/model-window-01.md set them. Without groups in layer 5 the
window no longer widens to a group there, so the largest need of layer 5 rises (`jroi_model
tune --hits 120 --events 10000 --seed 120`: WIN_PHI 109, was 88, against 120). We repeated
the window loss over the twenty seeds of that record with the new default:

| Generator | Seeds | Efficiency, least to most | Lost to the window | Lost to clipping |
|---|---|---|---|---|
| Uniform | 120 to 129 | 0.99999 to 1.00000 | 2 (seeds 125 and 126) | 0 |
| Dense | 1120 to 1129 | 0.99091 (1128) to 0.99170 (1122) | 3 (seeds 1124, 1127 and 1129) | 0 |

These are the seeds and counts of runs/model-window-01.md, and every dense seed meets the
target.

## Full load

| Figure | 120, built grid | 120, A | 140, built grid | 140, A |
|---|---|---|---|---|
| Engine allowance needed, lanes 0 to 3 (ns) | 370, 620, 630, 370 | 370, 570, 630, 370 | 380, 710, 740, 370 | 380, 340, 610, 370 |
| Truncated regions | 2,230 | 2,150 | 2,367 | 2,253 |
| Expected records not sent | 26,197 | 24,419 | 28,174 | 26,090 |
| Regions with hits (without) | 6,067 (516) | 6,109 (474) | 5,993 (548) | 6,030 (511) |
| Lane slots above 1,600 bits | 618 | 585 | 641 | 607 |
| Regions above 2 us | 0 | 0 | 0 | 0 |

`make fullload` on the committed default (cases written by `tools/gen_cases.sh --full-load`
from the model of this change) gives the figures of candidate A line for line:

```
PASS full_load_140 (170 s) ok
  lane 1 allowance: engine allowance 670 ns, 340 ns needed
  lane 2 allowance: engine allowance 670 ns, 610 ns needed
```

Without layer 5's groups 80 and 114 fewer regions are truncated, because regions carry
about 0.35 fewer records. The least seed-to-header and trailer-to-header times do not
change (668.8 and 736.6 ns, the least over the lanes and both runs, as with the built grid),
so the latency budget stands.

## Checks and what was not run

`make -C model test` gives 190 passed, 0 failed. `tools/gen_cases.sh` rewrote every case,
because every config.txt writes layer 5's bin-base table, and `--check` matches.
`make fullload` passes both runs as above. `python3 tools/run_tb.py --jobs 2` passes dense,
bin_overflow, full_load_short, reset_core and smoke, and, in a second build, the other 24
cases of tests/cases, so all 29 pass on the regenerated cases (without coverage).
`doc/budgets.py` gives 178 figures that match.

Not run: a second stimulus seed or Verilator seed of the full-load runs, and the 140-hit
allowance with more than one run, which moves by tens of nanoseconds between runs that read
about the same bins (runs/model-load-04.md). The 610 ns at 140 hits leaves 60 ns, and 630 ns
at 120 hits only 40 ns. Layer 5 (0.985) and layer 1 (0.985) now hold the efficiency down,
and the dense figure keeps 0.09 to 0.17 point above the target at 120 hits over ten seeds, and
0.06 at 140 hits on one seed.
