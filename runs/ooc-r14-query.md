# Query side out of context 07: the engine's drop of late regions

Release 1.4 lets an engine drop the records of a late region at its merge (doc/spec.rst,
Truncation). We timed `query_engines` alone with `tools/ooc_query.sh SEED` on seeds 1 and 2
against 107 MHz, two runs side by side, while place-and-route and simulation runs shared
the machine.

## Results

Fmax in MHz after routing.

| RTL | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|
| Release 1.3, 2766571 (runs/ooc-r13-query.md) | 104.4 FAIL | 106.6 FAIL | a half's `write_half` into its records flag; an engine's `record` register |
| Engine drop, 1d42658 | 102.3 FAIL | 103.3 FAIL | a buffer's `write` (seed 1) and `write_half` (seed 2) into a half's `out_records`, 9.77 and 9.68 ns |
| Write registered by half and kind in each buffer, 3742e42 | 104.1 FAIL | 104.6 FAIL | seed 1: an engine's merge `head_bank` through the pick and the take into `skid_bank`, 9.61 ns in 15 steps; seed 2: a half's `rd_ptr` through the jump into `rd_ptr`, 9.56 ns |

Synthesis merges `write_half` across the four lanes' buffers of an engine, so the output
stage flags of every half started from one register whose net spans four buffers. Each
buffer now registers its own write by half and kind, which moves the worst path off the
write register. The drop adds the bank's merge heads to the take of the merge buffers, and
that take now sets the path of seed 1.

## What is open

The unit stays 2 to 3 % short of the third that the full device takes back, as in release
1.3 (README known issue 2). The full runs of the release RTL are runs 42 to 44
(runs/release-1.4.md).
