# Reference model: the superstrip grid built

The study of model-load-02 showed that a bin grid finer than one chip gains about 1.3
points of window efficiency at the lanes' load. We built the strip part of it. The
converter now adds the top `STRIP_SPLIT` bits of the strip address to the chip bin, so a
bin is a superstrip of 64 strips in layers 0 to 3 and 128 strips in layer 4, and layer 5
keeps chip bins because 336 chips leave no room. The window generator needs no change: its
grid simply has four (or two) times the columns, set by `N_PHI` and `PHI_RECIP`. The model
files and reads the same grid bit for bit, and the z split of the study was dropped.

Layer 2 needs a `PHI_RECIP` of 65,576 for its superstrips, 40 above the 16-bit register.
We saturate it at 65,535 rather than widen the register and the window generator's
multiplier. The columns then come out 0.06 % wide, and the last of 128 columns moves by
0.08 of a column. The window loses no hit with it in the runs below.

Every figure below comes from `jroi_model efficiency` on the model of commit 6355b1e plus
the bins-read report added with this record, 10,000 events each, the 120-hit runs at seed
1120 (dense) and 120 (uniform).

## Results

| 120 hits, 10,000 events | Chip bins, dense | Superstrips, dense | Chip bins, uniform | Superstrips, uniform |
|---|---|---|---|---|
| Window efficiency | 0.97096 +- 0.00035 | 0.98408 +- 0.00026 | 0.99995 | 1.00000 |
| Lost to overflow | 6,806 | 3,731 | 7 | 0 |
| Layer 0 / 1 / 2 efficiency | 0.966 / 0.966 / 0.932 | 0.991 / 0.985 / 0.952 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 |
| Layer 3 / 4 / 5 efficiency | 0.988 / 0.989 / 0.985 | 0.997 / 0.994 / 0.985 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 |
| Bins read a region, most of any layer (mean, max) | 2.81, 4 | 4.34, 6 | 2.79, 4 | 4.32, 6 |
| Clipped windows | 0 | 0 | 0 | 0 |
| Records per region | 18.32 | 18.73 | 6.04 | 6.05 |
| Lane hits per event per lane | 30.05 | 30.73 | 6.22 | 6.22 |
| Lane slots above 1,600 bits | 21.7 % | 22.3 % | 0 | 0 |

The dense run at 140 hits (seed 1140) gives 0.98268 +- 0.00027, against 0.96779 with chip
bins. Other losses (window, cut, expiry, clipping, no lane, link loss) are zero in every
run. From the dense 120-hit report:

```
window efficiency 0.98408 +- 0.00026
  lost, overflow               3731  0.01592
  layer 2 efficiency 0.95150 of 39048
bins read a region, most of any layer: mean 4.34, 99% 6, max 6
FAIL: window efficiency 0.98408 below the target 0.99000
FAIL: lane bits 99% point 3072 above the 1600-bit budget
```

## What it costs and what limits it

The built grid gives what the study predicted (0.984 against 0.98410). The seeded hit now
shares its bin only with hits within a superstrip, and what is left is the close hits of
its own cluster. Layer 2 limits the figure at 0.952 because its close hits lie about five
strips apart against a 64-strip superstrip. A bin small enough to separate them would need
about eight times the 512 bins of the layer, so no grid within the bin store's capacity
meets the target at this load (spec, Bin grid and efficiency).

A window now reads up to six bins in a layer instead of four, 1.5 more on average in the
layer that reads most. The engines read the six layers side by side, so this adds about
1.5 cycles to a seed's read time at the lanes' load. Its effect on truncation at full load
is in runs/fullload-09.md.

## Cases

`tools/gen_cases.sh` rewrote every case (6355b1e). The bin-base table now has 2,480 used
entries instead of 992, which lengthens each case's configuration, and reset_core rewrites
the six `STRIP_SPLIT` registers after its reset, so it runs six slots longer. The
bin_overflow case crowds hits within the seeded hit's superstrip.

## Checks and what was not run

`make -C model test` gives 185 passed, 0 failed. The new checks are that a layer 1 chip
bin is four superstrips of 64 strips (strip 63 in the first bin, strip 64 in the next,
chip 4 four bins on), that hits crowded in one superstrip overflow it with either grid, and
that a grid of more than 512 bins is still refused. With the part computed from the chip
alone, the test run failed (49 passed, 1 failed), stopped by the geometry's own check that
every strip address fits the offsets of its bin, before the new checks ran. `make tb` passed 32 of 32 with the new cases (RTL line
coverage 98.2 %, 3,346 of 3,408).

Not done: the z split stays unbuilt, and the 140-hit and 188-hit uniform runs of
`make -C model efficiency` ran before the bins-read line existed (both give 1.00000).
