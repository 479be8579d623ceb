# Layer store with its occupancy counters, out of context

We time one layer store together with its counter block, connected as in the core, with `tools/ooc_store.sh` on the RTL of 91a31e9. The script writes a wrapper (`store_counters`) around `layer_store` and `bin_counters` with `FAR` off, synthesizes it with `synth_ecp5 -nowidelut` and places it with `nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 7 --freq 107 --placer static` on seeds 1 and 2 side by side. It fails unless the bin slots are 16 DP16KD in x18 READBEFOREWRITE, the counters map to exactly one block RAM, no logic is deeper than 6 LUT levels and both seeds reach 107 MHz.

## Results

| Run | Top | Fmax seed 1 | Fmax seed 2 | Deepest logic | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|---|---|
| store alone | `STORE_TOP=layer_store` | 129.72 MHz | 125.14 MHz | 6 | 1,070 | 1,113 | 21 |
| store with counters | default | 124.42 MHz | 126.12 MHz | 6 | 1,359 | 1,377 | 22 |

LUT4 and FF are the TRELLIS_COMB and TRELLIS_FF counts from nextpnr. The counters add 289 LUT4, 264 flip-flops and one DP16KD, which synthesis names `u_counters.counts.0.0` (a DP16KD in its 512 x 36 pseudo dual-port mode). The worst path on both seeds is in the store, from the layer FIFO's block RAM output into `head_new` (clock-to-out 5.05 ns, 8.04 ns in all on seed 1), and no counter path is the worst.

```
bin slot DP16KD: 16, x18 READBEFOREWRITE: 16, counter block RAMs: 1, all block RAMs: {'DP16KD': 22}
counter RAM u_counters.counts.0.0 (DP16KD)
deepest logic 6 LUT levels, 0 endpoints above 6
seed 1: Fmax 124.42 MHz, DP16KD 22, TRELLIS_COMB 1359, TRELLIS_FF 1377
seed 2: Fmax 126.12 MHz, DP16KD 22, TRELLIS_COMB 1359, TRELLIS_FF 1377
```

The counter block alone (`bin_counters` as top, seed 1, same nextpnr options, a one-off command outside the script) reaches 159.24 MHz with 288 LUT4 and 264 flip-flops, and 152.42 MHz with 296 LUT4 and 309 flip-flops with `FAR` set.

The new block RAM check was seen to fail with the counter RAM marked `ram_style = "distributed"` in a copy of the RTL (`counter block RAMs: 0`, `FAIL: the occupancy counters must be exactly one block RAM`). The store with its counters was not timed with `FAR` set, and seeds 3 and 4 were not run.

## Full design

`tools/flow.sh synth` on 91a31e9 gives 182 DP16KD, 39,717 LUT4 and 48,546 flip-flops, and the counter RAMs are `u_core.g_store[0].u_counters.counts.0.0` to `u_core.g_store[5].u_counters.counts.0.0`. This tree also lacks the module hit mask. The full design has not been placed with the counters.
