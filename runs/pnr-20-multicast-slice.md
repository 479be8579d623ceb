# Place and route 20: a register slice at the multicast output, withdrawn

Runs 17 and 18 missed the core on seeds 1, 2, 4 and 6 on one path: the multicast's
current-region register through the lane queue's ready, which sits beside the queue's
block RAM near the lane, then the take and the advance into the clock enable of
`following_valid`. 073ba0a put a register slice at the multicast's lane output, so that the
take reads the slice's spare flag, a local register, and a word still leaves a cycle after
its take. The query unit's latency figures and both full-load runs were unchanged, and the
top-level testbench passed 32 of 32.

`make full` ran with `SEEDS="2 1 3 4 5 6"` on 073ba0a, synthesis key 92d8a20f454a7532, run
folder 42d9f6c28a61325f, beside run 19. Every seed routed (1,694 to 2,673 s) and packed.

| Clock | Target MHz | Seed 2 | Seed 1 | Seed 3 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|---|
| clk_core | 80 | 93.0 | 78.1 | 78.5 | 83.7 | 77.4 | 84.6 |
| clk_lane | 100 | 110.1 | 118.0 | 115.5 | 113.0 | 107.0 | 113.6 |
| clk_eth | 125 | 155.4 | 155.9 | 150.4 | 141.6 | 152.0 | 150.4 |

The sign-off report passes (seed 2 with seeds 4 and 6), but seeds 1, 3 and 5 miss the core
on the same path as before, now without the lane queue in it: the take still collects the
engine buffers' stage levels and the current register, and the route from the advance to
`following_valid`'s enable is 4.4 to 5.4 ns of the 12.8 to 12.9 ns. The multicast spreads
over most of the die because its buffers' block RAM goes where there is room, and the slice
does not change that. Timed alone, query_engines fell from 114.8 to 105.1 MHz on seed 5.

Run 19, the same RTL without the slice, meets every clock on five seeds of six, so the
slice was withdrawn (9243ca1). The remaining cause is the spread of the multicast and its
order logic, which a box or a per-lane copy of the order registers beside the buffers would
address; neither was tried.
