# Place and route 21: per-unit register bus copies and the spy freeze fix

`make full` ran with `SEEDS="2 1 3 4"` on 4900780, which adds to the RTL of run 19 the
per-unit copies of the register bus with the BUILD register (f0725c7, 5a0ce6a) and the first
commit of the spy freeze fix (b5f34b7). Synthesis key d51bebe5bfa4a5c5, run folder
2a2b7f5988319aed. Every seed legalised, routed and packed.

| Clock | Target MHz | Seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 80 | 94.0 | 80.9 | 73.0 | 82.8 |
| clk_lane | 100 | 108.0 | 112.9 | 97.3 | 102.6 |
| clk_eth | 125 | 155.8 | 145.7 | 160.5 | 153.6 |

Seeds 2, 1 and 4 meet every clock, with no hold violation. The register bus paths of run 19
(11.4 to 12.8 ns from `u_core_bridge.t_addr` into the layer and converter enables) are gone
from the worst lists of every seed. The summary of this folder was written by the report
script of a later commit, whose crossing rows name registers that this netlist does not have,
so its crossing lines do not apply, and the crossing check was not repeated on this run.

Seed 3 misses the core on a core reset copy through the lane queue's ready into the
multicast's take and the enable of `following_valid` (13.70 ns, and 12.69 ns for lane 2),
and seed 1 has the same path at 12.37 ns. The reset copy sits away from the queue, and the
queue's ready is the reset gated with its room flag:

```
   13.70 ns     1 ends  u_core_resets.g_copy[7].copy -> u_core.u_query.u_multicast.g_lane[1].following_valid.CE
               0.46  u_core_resets.g_copy[7].copy_TRELLIS_FF_Q.Q
               3.46  g_lane[1].u_tx.u_queue.g_ready_register.room_LUT4_B.A
               7.82  u_core.u_query.u_multicast.g_lane[1].advance_LUT4_Z.F
              13.70  u_core.u_query.u_multicast.g_lane[1].following_valid_TRELLIS_FF_Q.CE
```

Seed 3 also misses the lanes on the lane reset copy into the spy capture FIFO's read
registers (10.28 ns). Both are fixed in dca8807 in the way the lane queue's read side was
fixed in run 18: the queue's write side and the capture FIFO's read side take their resets
from registers of their own, kept apart in synthesis, a cycle after the rest of the domain.

The placement of seed 2 is runs/pnr-21-placement.png.
