# Runs 30 and 31: first full place and route of the release 1.1 RTL

Both runs are `make full` from a clean clone into an empty build folder, with six seeds side
by side (SEEDS="2 1 3 4 5 6"). Neither has a sign-off report.

## Run 30 (2b5c9d6): counter blocks on listed sites

The netlist of 2b5c9d6 (synthesis key 8350931b0e9179ff) carries the module mask and one
counter block a layer, and `flow/regions.py` bound each counter block RAM to the first free
site of a list beside its store (X33/Y22, X62/Y22, X33/Y46, X93/Y46, X33/Y70, X93/Y70).
Every fixed-site count passed. The logic legalisation of seeds 2, 3, 4 and 6 did not end
within the 1,200 s limit of `flow/pnr.sh`:

```
seed2: strict legalisation of the logic cells did not end within 1200 s
seed3: strict legalisation of the logic cells did not end within 1200 s
```

Seeds 1 and 5 legalised and were stopped while routing, because the RTL of the run was
already superseded by a fix of a simulation check in `rtl/spy_capture.sv`.

On the same netlist we ran seeds 2 and 3 alone with a copy of `flow/regions.py` that leaves
the counters free. Seed 3 legalised in about two minutes. Seed 2 had not ended after six
minutes and was stopped, so the binding is not shown to be the only cause. Copies with
link boxes four columns wider, or with no link boxes, were stopped before they reached the
logic legalisation. The cause of the stall was not found.

## Run 31 (118da3f): counter blocks placed freely

118da3f has the RTL of the release 1.1 commits that follow it (synthesis key
9056e902d2292686, BUILD A9A96B30h, the check passed) and leaves the counter block RAMs to
the placer, with a check of one block a layer. It started at 15:14. Every seed printed the
fixed gearbox, queue and SRAM toggle cells, and every seed of six legalised. Utilisation on
every seed: TRELLIS_COMB 68,505 (81 % of 83,640), TRELLIS_FF 49,596, TRELLIS_RAMW 1,259,
DP16KD 182 of 208, MULT18X18D 67 of 156.

The core estimate after placement is no worse than release 1.0's:

| Seed | clk_core after placement, run 31 | Run 28, after placement / routed |
|---|---|---|
| 2 | 61.95 MHz | 56.97 / 81.18 MHz |
| 1 | 62.89 MHz | 62.54 / 85.06 MHz |
| 3 | 59.59 MHz | 63.10 / 83.56 MHz |
| 4 | 66.13 MHz | 57.00 / 75.08 MHz |
| 5 | 65.24 MHz | |
| 6 | 62.78 MHz | |

Routing converges more slowly than in run 28, where seed 2 ended at 668,880 iterations after
1,619 s. At 16:38, after about 3,400 s of routing, the router's last lines were:

```
seed 1:  729000 iterations, 54208 overused wires, 3359 s
seed 2:  764000 iterations, 62570 overused wires, 3402 s
seed 3:  827000 iterations, 44457 overused wires, 3340 s
seed 4:  856000 iterations, 37663 overused wires, 3405 s
seed 5:  841000 iterations, 38244 overused wires, 3519 s
seed 6:  870000 iterations, 44941 overused wires, 3333 s
```

Over the ten minutes before that, the overused wires fell by about 8,000 a seed. If that
rate held, the run would need another 45 to 80 minutes, within the 3-hour limit of
`flow/pnr.sh`. No seed had finished when this record was written, so run 31 has no routed
timing, crossing, I/O or sign-off figures, and no placement picture. The design is 3,392 LUTs and 2,924 flip-flops
larger than release 1.0 (the mask's LUT RAM rows and ring, and the counter pipelines), which
is the likely cause of the extra congestion, but that was not measured.
