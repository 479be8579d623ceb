# Place and route 14: the fourth path round

`make full` ran with `SEEDS="1 2 3 4 5 6"` on 2059ef5, synthesis key 03d7f269e86b3b40, run
folder f41620bb47c5bf6e. Against run 13 it has the fourth round of path fixes, taken from
the routed end points of runs 12 and 13 with `tools/worst_paths.py`:

- each register bridge registers its request level, the target-down flag (as the third
  synchronizer stage, DR-52) and its reset beside its state;
- the frame builder decides its IDLE loads and its PREPARE steps from two flags that follow
  the state register, checked against it by a simulation assertion;
- each engine bank has a spare record register, so the take from the merge buffers no
  longer waits on the push decision of the same cycle;
- the dispatch mask takes a kept copy of the engine loads, which synthesis had merged with
  the copy beside the engines;
- the lane counters clear from a registered join of the lane reset and the core reset
  synchronizer;
- the link boxes are 20 columns wide (runs/pnr-12-host-port-fixes.md).

`make tb` passed 32 of 32 (RTL coverage 98.2 %), and the query, eth, io and spy unit
testbenches passed, on this RTL.

## The run

Every seed legalised in the usual time and routed, in 1,364 to 2,081 s of router1 (run 13:
2,574 to 4,512 s). TRELLIS_COMB is 61,212 (73 %) and TRELLIS_FF 45,609.

| Clock | Target MHz | Run 13, best | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|---|---|
| clk_core | 80 | 91.3 | 94.5 | 92.1 | 74.9 | 90.1 | 93.2 | 84.1 |
| clk_lane | 100 | 113.9 | 95.3 | 105.3 | 108.4 | 103.3 | 113.3 | 108.8 |
| clk_eth | 125 | 123.5 | 120.8 | 100.0 | 112.2 | 144.6 | 138.5 | 111.5 |
| hit links 0 to 3 | 100 | above 115 | 122.1 to 137.2 | 127.9 to 134.6 | 116.2 to 129.7 | 122.8 to 133.7 | 127.4 to 133.6 | 125.8 to 132.6 |
| seed link, fast | 100, 200 | above 105, 259 | 123.6, 298.4 | 114.9, 306.9 | 119.6, 399.2 | 130.4, 306.5 | 127.7, 336.5 | 117.8, 281.3 |
| clk_rgmii_rx | 125 | above 174 | 184.9 | 166.4 | 168.1 | 194.5 | 167.2 | 171.3 |
| clk_fast | 200 | above 308 | 353.4 | 347.9 | 374.3 | 256.7 | 339.8 | 352.2 |

Seeds 4 and 5 meet every clock, the first seeds to do so, and nextpnr exits with 0 on
both. No log reports a hold violation, and every global clock net has routing. Seed 1, the
committed seed, misses clk_lane and clk_eth, so the summary ends `SIGN-OFF FAIL`.

`tools/check_crossings.py` first gave four unlisted core-to-lane endpoints on seed 1: the
last stage of each lane counter reset synchronizer, which synthesis now names after
`counters_clear`. With that name added to the row's patterns it gives `crossings: 41
passed, 0 failed` on seeds 1, 2, 3, 4, 5 and 6. `tools/io_routed.py` on seed 5 gives every
routed I/O figure within its budget, with all 36 SRAM data pins on their tristate
registers and 5.029 ns from the pipeline to those registers.

The remaining paths over the period (`tools/worst_paths.py` on seeds 1, 2, 3 and 6):

- clk_lane, seed 1, 10.49 ns in seven LUT levels: the head entry's kind and the slack
  registers through the record decision into the 80 load enables and sync resets of the
  lane's shift register (`g_lane[3].u_tx.entry_long` to `out_shift`).
- clk_eth, seeds 1, 2, 3 and 6, 8.2 to 10.0 ns: each bridge's state decision. The new
  request, reset and down registers are local to the state in the RTL, but the placer put
  them 40 to 80 tiles from it: on seed 2 the lane bridge's state sat at X 14 to 20, Y 9 to
  13, beside its target side, its reset register at X 101, Y 14 and its request register
  at X 60, Y 77.
- clk_core, seed 3, 13.51 ns: the lane queue's write ready, a pointer compare beside the
  lane, into the multicast router's region order.

The placement picture is runs/pnr-14-placement.png (seed 5).

## What followed

Run 15 takes a box for the eth_clk side of both bridges above the host port, a registered
write ready for the lane queue (one word short of full), the slack of the head entry's own
length registered with the entry in the lane framing, and a registered flag for the spy
capture FIFO's RAM fill.
