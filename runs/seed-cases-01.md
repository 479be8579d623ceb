# Late seeds and seed FIFO drops at the pins

We added two top-level cases, late_held_long (DR-26) and seed_drops (DR-42), and ran them on
the RTL of a73f490 and on older RTL in copies under the build folder. The old RTL ran with
the testbench of its own commit, and 787c121 with an expect file without SEED.DROPS, which
that testbench does not know.

## late_held_long

late_held races the late seed of event 5 against the opening of event 9. In late_held_long
link 3 sends the last 36 of its 47 hits of event 8 and the trailer in slot 9, so event 9
opens about 800 ns into its slot, well after the late seed has reached the pool.

| RTL | late_held_long | late_held |
|---|---|---|
| a73f490 | pass (68 s) | pass |
| a73f490, pool late rule of 61bded0 taken back | fail, 9 errors | fail, 9 errors |
| 3e1f876, parent of 61bded0 | fail, 9 errors | fail, 9 errors |
| 787c121 | fail, 9 errors | not run |

Every failure is the same: the region of the late seed is read and sent without the expired
flag, for example

```
ERROR 1841136.2 ns: lane 3 region 6 (event 005 seed 2), lane3.txt line 44: header c00b04a35f9a6a82dc00, expected c00b04a35f9a6a82dc40
```

late_held failed on 3e1f876 as well, which the review row had not recorded.

## seed_drops

The host writes RESET bit 6 every 400 ns, so the lanes stay in reset for 28 slots while four
seeds arrive in every slot. The model walks the seed records through the lane buffer halves,
the engines, the pool and the 50 places in front of it (spec, FIFO depths), marks the records
that the seed FIFO drops, counts them in SEED.DROPS and sends no region for them.

The first versions failed, and each failure came from the case or the model:

| Version | Predicted drops | SEED.DROPS | Cause |
|---|---|---|---|
| 26-entry regions, one write 126 ns after the reset before it ended | 11 | 10 | the lanes left reset for 126 ns and took one region, which also freed a place |
| 24-entry regions, same gap | 11 | 10 | the same gap |
| 24-entry regions, every write inside the last reset | 11 | 11 | pass |
| final case (seed 28, 22-entry regions) | 11 | 11 | pass (64 s) |

With a probe in a copy of the RTL (not committed) we saw 44 dispatches before the engines
stopped with 24-entry regions, 22 for each engine as the model says, the engines taken in
turn, and the first drop in slot 1C, where the model puts it.

The model first let a half take 252 entries. Its four-entry output stage fills too while
the lane is held, so a half takes 256, and the model now refuses region sizes whose last
region lies between 256 and 261 entries, where the engine's output register decides.

A copy of the RTL with a seed FIFO of 64 words fails seed_drops with 17 errors, among them
regions that the model marks lost. Both cases also pass on the testbench of a73f490.

Not checked: the time from the end of the lane reset to the first free place on the seed
path is taken as less than 800 ns, and the case only shows that no record arrives in that
span. The walk assumes that the engines take the seeds of a slot in turn, which holds while
a window's reads outlast the 160 ns between seeds. The model only checks that every such
window has at least two bins in some layer, and the probe saw the turns with the regions of
seed 27 alone.
