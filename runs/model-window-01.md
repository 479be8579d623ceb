# Reference model: window need over several seeds

The trimmed windows of model-load-04.md came from the largest need of one uniform seed
(120), and the same seed then showed that no hit was lost to the window. We repeated the
need and the efficiency over ten seeds of each generator at 10,000 events, to see how
far the largest need moves and what the built windows lose. The register values and the
model's defaults stay as built (WIN_PHI 320, 180, 140, 120, 120, 120 and WIN_Z 10, 10, 10,
14, 14, 14).

Model of commit 7066b5e (the model sources of cae9989 with a corrected usage text), built
by `make -C model`. Every run is at 120 hits:

```
jroi_model tune --hits 120 --events 10000 --seed S                          S = 120 to 129
jroi_model efficiency --hits 120 --events 10000 --seed S                    S = 120 to 129
jroi_model efficiency --hits 120 --events 10000 --seed S --generator dense  S = 1120 to 1129
jroi_model tune --hits 120 --events 2000 --seed 120
```

## Largest need

| Run | WIN_PHI, layers 0 to 5 | WIN_Z, layers 0 to 5 |
|---|---|---|
| Seed 120, 2,000 events | 288, 169, 114, 94, 85, 88 | 5, 6, 5, 8, 8, 10 |
| Seed 120, 10,000 events | 314, 169, 115, 102, 94, 88 | 6, 6, 7, 8, 10, 13 |
| Largest of seeds 120 to 129, 10,000 events | 325, 178, 127, 115, 96, 107 | 6, 7, 8, 11, 13, 15 |
| Built window | 320, 180, 140, 120, 120, 120 | 10, 10, 10, 14, 14, 14 |

The need in layer 0 exceeds WIN_PHI on seeds 123 (325) and 125 (324), and the need in
layer 5 exceeds WIN_Z on seed 126 (15). Every other layer and seed fits. The 99.9 % point
of the need is far lower (WIN_PHI 272 and WIN_Z 4 in layer 0 on seed 120), so the largest
need grows with the number of events and a window set from it has no fixed margin.

## Loss to the window

| Generator | Seeds | Hits | Lost to the window | Seeds with a loss |
|---|---|---|---|---|
| Uniform | 120 to 129 | 1,469,286 | 2 | 125 (1 of 147,026), 126 (1 of 147,389) |
| Dense | 1120 to 1129 | 2,341,187 | 3 | 1124, 1127 and 1129 (1 of about 234,000 each) |

```
eff-125:  window efficiency 0.99999 +- 0.00001
eff-125:    lost, window                    1  0.00001
eff-1124: window efficiency 0.99320 +- 0.00017
eff-1124:   lost, window                    1  0.00000
```

The loss is at most 7e-6 of a seed's hits, and 5 of 3.8 million in all. The dense seeds
stay between 0.99304 and 0.99370, so the target keeps about 0.3 points, and every other
loss is overflow. No window is clipped on any run.

We keep the windows. Widening layer 0's WIN_PHI and layer 5's WIN_Z would change registers
and test cases for a loss a thousand times below the margin. The specification states the
loss instead of calling the windows lossless. Not run: the 140-hit loads and seeds beyond
129.
