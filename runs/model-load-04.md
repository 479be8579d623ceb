# Reference model: interleaved bins and pair filing

The superstrip grid of model-load-03.md gave 0.984 on the dense generator at 120 hits, and
layer 2 held it down at 0.952. The spec's argument that no grid within 512 bins a layer
meets the target assumed contiguous bins. A seeded hit loses its slot to the close hits of
its own cluster, about five strips away, and a contiguous bin of 64 strips keeps them
together. If neighbouring strips file in different bins, the cluster is shared out while
the bin count stays the same. We made two more attempts on that idea, with the dense and
uniform generators and their seeds frozen as in model-load-03.md.

Every figure comes from `jroi_model efficiency` on 10,000 events, dense at seed 1120 (120
hits) and 1140 (140 hits), uniform at seed 120 and 140.

## Second attempt: interleaved bins

A new layer register, INTERLEAVE (0Dh), joins `2^k` neighbouring bins of a chip into a group
that covers `2^k` superstrips, and a hit files in the bin of its group given by the low k bits
of its strip address. STRIP_SPLIT keeps its meaning, bins a chip, so N_PHI, PHI_RECIP and the
bin count do not change. The window generator widens its clamped columns to whole groups,
because the hits of a group's phi range can be in any of its bins. The converter only changes
its bin arithmetic, now split over stages 4 and 5.

We first studied the group size and the layers. The window generator's cap of eight bins a
layer was kept where it held.

| Dense, 120 hits | Efficiency | Layers 0 / 1 / 2 / 3 / 4 / 5 | Bins read, busiest layer (mean, 99 %, max) | Clipped windows |
|---|---|---|---|---|
| Contiguous superstrips (model-load-03) | 0.98408 | 0.991 / 0.985 / 0.952 / 0.997 / 0.994 / 0.985 | 4.34, 6, 6 | 0 |
| Groups of 2 on every layer | 0.99778 | 0.998 / 0.998 / 0.995 / 1.000 / 0.999 / 0.997 | 6.39, 8, 8 | 0 |
| Groups of 4 (a chip) in layers 0 to 3, 2 in layer 4, cap 8 | 0.96935 | 0.947 / 0.959 / 0.954 / 0.971 / 0.999 / 0.985 | 7.80, 8, 8 | 14,007 |
| The same with a cap of 16 | 0.99688 | 0.999 / 0.999 / 0.999 / 1.000 / 0.999 / 0.985 | 10.33, 16, 16 | 0 |
| Groups of 2 on every layer, trimmed windows | 0.99778 | 0.998 / 0.998 / 0.995 / 1.000 / 0.999 / 0.997 | 5.49, 8, 8 | 0 |
| Groups of 2 in layers 2 and 5, trimmed windows (built) | 0.99339 | 0.991 / 0.985 / 0.995 / 0.997 / 0.994 / 0.997 | 4.32, 8, 8 | 0 |

Groups of four need up to 16 bins a layer, and with the cap at eight they clip about one
window in ten in each of layers 0 to 3, which costs more than the grouping gains. Raising the cap would widen
the query engine's bin counts and double its worst read time, so we kept groups of two.

Groups of two on every layer meet the target easily, but the engines could not keep up. The
engines read the six layers side by side, two core cycles a bin, so a seed's read time
follows its busiest layer, and that grew from 4.3 to 6.4 bins on average. `make fullload`
then failed at 140 hits: a truncated region waited for an engine 700 ns after it could have
started, against the testbench's allowance of 670 ns. We then trimmed the windows to what
the seeds need (`jroi_model tune`, uniform at 120 hits: WIN_PHI 288, 169, 115, 97, 85 and
88 at the largest, WIN_Z 6 to 10). The new windows are WIN_PHI 320, 180, 140, 120, 120 and
120 and WIN_Z 10, 10, 10, 14, 14 and 14, where the old ones were 400, 240, 180, 160, 120,
140 and 16. Trimming took the busiest layer to 5.5 bins and lost no hit, but full load
still failed (790 ns needed on lane 1 at 140 hits). Only layers 2 and 5 fall well below 99 %
without groups, so the built grid interleaves those two and keeps the engine time of the
superstrip grid:

| Built grid | Dense 120 | Dense 140 | Uniform 120 | Uniform 140 |
|---|---|---|---|---|
| Window efficiency | 0.99339 +- 0.00017 | 0.99291 +- 0.00017 | 1.00000 | 1.00000 |
| Before (superstrips) | 0.98408 | 0.98268 | 1.00000 | 1.00000 |
| Layer 0 / 1 / 2 | 0.991 / 0.985 / 0.995 | 0.992 / 0.984 / 0.994 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 |
| Layer 3 / 4 / 5 | 0.997 / 0.994 / 0.997 | 0.997 / 0.993 / 0.996 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 |
| Lost to overflow (window, clipping) | 1,550 (0, 0) | 1,661 (0, 0) | 0 (0, 0) | 0 (0, 0) |
| Bins read, busiest layer (mean, 99 %, max) | 4.32, 8, 8 | 4.31, 8, 8 | 4.32, 8, 8 | 4.33, 8, 8 |
| Bins read a region, layers 0 to 5 | 2.56, 2.32, 3.62, 2.08, 1.77, 2.78 | | | |
| Records per region | 19.65 | 20.31 | 6.04 | 6.05 |
| Lane hits per event per lane (before) | 32.04 (30.73) | 33.09 (31.69) | 6.18 (6.22) | 6.23 (6.27) |

The lane load rises by about 1.3 hits, because fewer seeded hits and cluster hits are lost.
From the dense 120-hit report:

```
window efficiency 0.99339 +- 0.00017
  lost, overflow               1550  0.00661
  layer 1 efficiency 0.98539 of 39078
bins read a region, most of any layer: mean 4.32, 99% 8, max 8
lane hits per event per lane: mean 32.04, 99% 82, max 99
FAIL: lane bits 99% point 3200 above the 1600-bit budget
```

The lane-bit line fails as before (runs/model-load-03.md). The efficiency line no longer
fails.

## Full load

`make fullload` on cae9989, which carries the built grid and windows in the full-load
configuration:

| Figure | 120, before (fullload-09) | 120, groups on 2 and 5 | 140, before | 140, groups on 2 and 5 |
|---|---|---|---|---|
| Engine allowance needed, worst lane (ns, of 670) | 570 | 640 | 650 | 560 |
| Truncated regions | 2,134 | 2,298 | 2,366 | 2,587 |
| Regions with hits (without) | 6,075 (557) | 5,941 (642) | 5,786 (801) | 5,687 (854) |
| Lane slots above 1,600 bits | 573 | 617 | 540 | 601 |
| Regions above 2 us | 0 | 0 | 0 | 0 |

Both runs pass, and no truncated region waited for an engine beyond the allowance.
`make fullload` on 560a9f5, with the converter's final bin arithmetic, gives every figure
of the table again, line for line. The
least seed-to-header and trailer-to-header times are 668.8 and 766.4 ns as before, so the
latency budget does not change. More regions are truncated because they carry more
records. The allowance needed moves by tens of nanoseconds between runs that read about
the same number of bins, so it is a tail figure, not a measure of the mean engine load. The
same runs with groups on every layer needed 700 ns (old windows) and 790 ns (trimmed
windows) at 140 hits and failed.

## Timing

The converter first formed the bin part in one stage from the layer's two registers, and
out of context (`tools/ooc_front.sh`, seed 1) it fell from 148.2 to 129.3 MHz on an
eight-level path from the local INTERLEAVE copy into `s4_part`. The group shift,
8 - STRIP_SPLIT + INTERLEAVE, is now summed in the local register copy, stage 4 registers the
group and the low strip bits, and stage 5 joins them before the bin-base add:

```
l2g_converter            143.88    851   1014       8          6 PASS
```

`tools/ooc_query.sh 1` on the window generator's change gives 115.6 MHz for the query side
alone (112.5 MHz on seed 1 in runs/ooc-query-04.md), 11,592 LUT4 and 16,895 flip-flops. The
widening is an AND and an OR on the clamped columns in stage 8, and the group mask is
registered from the layer register in stage 7.

## Third attempt: pair filing

What is left after the second attempt is a seeded hit whose bin has four later hits while
the other bin of its group has room, and the contiguous layers 0, 1 and 4. A window that
reads a group reads both of its bins, so a hit can live in either without being missed. We
argued that filing a hit in the less full bin of its pair (or filing a word pushed out of a
full bin in the other bin) makes a pair behave like one bin of eight slots, which should
remove most of the loss in layers 2 and 5 and nothing elsewhere. The model has the rule as a
study option (`--filing pair` and `--filing spill`), with offsets taken from the base of the
bin filed.

| Dense | Built grid | Less full of the pair | Pushed-out word to the other bin |
|---|---|---|---|
| 120 hits | 0.99339 | 0.99421 | 0.99413 |
| Layer 2 / 5 at 120 | 0.995 / 0.997 | 0.998 / 0.999 | 0.998 / 0.999 |
| 140 hits | 0.99291 | 0.99392 | 0.99363 |

It gains 0.08 to 0.10 points, as argued. It is not built. It belongs to the bin store, not
the converter or the window generator: the store files by shifting a bin's four slots, keeps
no fill count, and would need one for a second bin in the same cycle, or a second write
slot for the pushed-out word, on the unit whose timing is hardest to close.

## What limits the efficiency

Layer 1 (0.985) and layer 0 (0.991) now hold the figure down with contiguous superstrips
of 64 strips. Groups in those layers raise the efficiency to 0.998, but add about two bins
to the busiest layer of a seed, and the engines, at two cycles a bin, then miss the
allowance at 140 hits. The engine read time, not the store's capacity, is what limits the
grid now.

## Checks and what was not run

`make -C model test` gives 190 passed, 0 failed. The new checks are that a layer with groups
of two files strips 0 and 2 in one bin and strip 1 in the next, that the window widens to
whole groups (and is clipped when groups of four pass eight bins), and that the grid keeps
the columns of the contiguous one. With the low strip bits left out of the bin the test run
failed (1 failed), and with the window not widened it failed twice. `tools/gen_cases.sh`
rewrote the cases, `--check` matches, and bin_overflow now crowds hits a group apart.
reset_core skips the split registers that equal their reset value, so it writes one register
more after its reset than before and runs one slot longer.

`make tb` on 560a9f5 passes 32 of 32 cases, RTL line coverage 98.2 % (3,390 of 3,452).
`tb/unit/front` passes 29 of 29 and `tb/unit/query` 12 of 12, both with INTERLEAVE held
at 0, and planted fault M6 in query_engines is still caught. The unit testbenches have no
case of their own for INTERLEAVE, so the interleaved bin arithmetic and the widening are
checked only through the top-level cases, where layers 2 and 5 use them.

Not done: pair filing is not built, groups in layers 0, 1 and 4 are not built, and the
study rows of groups of four and of groups on every layer with old windows were run only
at 120 hits. A second Verilator seed of the full-load runs was not run.
