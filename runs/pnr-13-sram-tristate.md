# Place and route 13: SRAM tristate registers and one-hot register picks

`make full` ran with `SEEDS="1 2 3 4"` on 96bd0be, synthesis key 60f9aff4d40f7746, run
folder 488888f97bee94ef, with the 16-column link boxes of run 12. Against run 12 the RTL
adds:

- a release register for each SRAM data pin, marked `syn_useioff` and driving the `T` input
  of a `BB` primitive, which nextpnr packs into the tristate register of the pin's I/O
  cell. The data enable of run 11 was four fabric flip-flops, and one of them reached
  `sram_dq[29]` in 7.135 ns against 4.9 ns;
- the link and layer register picks decoded a cycle ahead into a registered one-hot choice,
  so that the pick is an AND-OR of local registers (the worst core path of run 11 seed 1 and
  a core group of run 12).

The packer moves all 36 release registers into the I/O cells. TRELLIS_FF after packing is
45,407 against 45,287 in run 12, the difference being the one-hot choices. Every seed legalised in about two minutes and routed, in 2,574 to 4,512 s of
router1.

| Clock | Target MHz | Run 12, best | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| clk_core | 80 | 78.9 | 84.3 | 82.0 | 91.3 | 78.6 |
| clk_lane | 100 | 110.8 | 113.9 | 99.8 | 109.6 | 102.4 |
| clk_eth | 125 | 116.7 | 101.7 | 105.7 | 110.7 | 123.5 |
| hit links 0 to 3 | 100 | above 109 | 119.7 to 131.1 | 120.8 to 126.9 | 115.2 to 127.7 | 115.1 to 135.1 |
| seed link | 100 | above 116 | 117.0 | 106.8 | 105.8 | 123.0 |

No hold violation, and every global clock net has routing. The core meets 80 MHz on three
seeds of four, seed 1 included. clk_eth misses on every seed.

On seed 1, `tools/check_crossings.py` gives `crossings: 41 passed, 0 failed` (the SRAM data
enable has left the bounds table), and `tools/io_routed.py` reports all 36 SRAM data pins
taking their tristate control from the I/O cell's tristate register, with 6.210 ns from the
pipeline to those registers against the lane period. The other routed I/O figures are
within their budgets (IDDRX2F to `hist` 1.936 ns, seed IDDRX1F 3.853 ns, lane gearbox
3.005 ns, SRAM outputs 4.725 ns, SRAM read 3.269 ns, RGMII receive 2.540 ns, RGMII transmit
2.316 ns, lane clock skew 0.000 ns).

`tools/worst_paths.py` on seeds 1, 2 and 4:

- clk_eth: the eth reset copies into the bridges' state and hold registers (9.46 to
  9.84 ns), the bridges' request level into their state (7.8 to 7.9 ns), and the frame
  builder's state decode into the sync reset of `arp_take` and the part counters (7.90 to
  8.54 ns).
- clk_core, seed 4: the lane queue's write ready, a pointer compare in the queue beside the
  lane, into the multicast router's region order (12.94 ns); the spy capture FIFO's pointer
  compare into its level (12.20 ns).
- clk_lane, seed 2: the lane reset copy into the lane counters' LSR (10.02 ns).

The placement picture is runs/pnr-13-placement.png (seed 1).

## What followed

The fourth path round (run 14) registers the bridges' reset beside their state as well as
their request and target-down flag, decides the frame builder's IDLE loads and PREPARE
steps from flags that follow its state, and joins the lane counters' resets in a register.
The lane queue's ready and the spy FIFO's compare are not in run 14.
