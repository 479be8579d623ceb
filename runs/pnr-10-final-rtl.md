# Place and route 10: the final RTL of this round

`make full` ran on 15ab829 (synthesis key cac44f221c7404ee, run folder bbcf30bdc125561b),
the RTL with the LUT cut, both rounds of path fixes, the host port's fixes, the lanes' own
timebase copies, the RESET register's late take and the SRAM enable copies. The flow is that
of runs/pnr-09-first-full-routing.md: layer boxes, static placer, router1.

Seeds 1, 3 and 4 placed, routed and packed. Seed 2 stayed in the static placer's strict
legalisation for about an hour and a half and then stopped with `ERROR: Unable to find legal
placement for all cells, design is probably at utilisation limit.` (status 125 in the
summary).

| Resource | Run 09 (3616c9f) | Run 10 (15ab829) | Available |
|---|---|---|---|
| TRELLIS_COMB | 59,303 | 59,667 (71 %) | 83,640 |
| TRELLIS_FF | 39,885 | 40,809 | 83,640 |
| TRELLIS_RAMW | | 1,023 | 10,455 |
| DP16KD | 176 | 176 | 208 |
| MULT18X18D | 67 | 67 | 156 |

| Clock | Target MHz | Run 09, best of 3 | Run 10 seed 1 | Run 10 seed 3 | Run 10 seed 4 |
|---|---|---|---|---|---|
| clk_core | 80 | 70.4 | 76.1 | 76.4 | 72.4 |
| clk_lane | 100 | 78.9 | 108.8 | 77.4 | 84.3 |
| clk_eth | 125 | 97.7 | 105.1 | 116.0 | 128.1 |
| seed link | 100 | 109.1 | 118.8 | 117.0 | 116.4 |
| hit links 0 to 3 | 100 | 111.8 to 122.7 | 106.2 to 116.4 | 104.3 to 118.9 | 108.4 to 112.8 |
| clk_rgmii_rx | 125 | 187.5 | 179.5 | 170.0 | 177.3 |
| clk_fast | 200 | 355.4 | 325.9 | 351.1 | 327.7 |
| seed link, fast | 200 | 307.0 | 304.3 | 316.7 | 357.4 |

Seeds 1, 3 and 4 routed in 5,587, 7,293 and 4,829 s of router1 and packed (`ecppack
--compress`, 1.71 MB each). No log reports a hold violation, and every global clock net has
routing. `tools/check_crossings.py` gives `crossings: 42 passed, 0 failed` on seeds 1 and 4
(the summary runs it on seed 1). The lanes meet 100 MHz on seed 1 and eth_clk meets 125 MHz
on seed 4, but no seed meets every clock, and the core misses on all three, by 4.5 % at
best (76.4 MHz on seed 3). The summary ends `SIGN-OFF FAIL`.

The worst routed paths:

- clk_core, seed 1, 13.14 ns: `u_core.read_addr_group` through the register read pick of the
  layers into `u_core.layer_pick[4]`, 2.75 ns of it logic. The layer registers are picked
  beside each store's registers, but the address group reaches all six boxes.
- clk_core, seed 4, 13.8 ns: the engines' `reading` state through the dispatch's
  `dispatch_engine` and `pick_valid` into the seed pool's oldest-seed pick
  (`pick_expired`).
- clk_eth, seed 1, 9.51 ns: the bus master's address through the bridge select into the
  core bridge's request toggle and state, the same kind of decode that 8b4dfef moved a
  cycle ahead for the RESET register.
- clk_lane, seed 4, 11.86 ns: the spy's capture FIFO, from the synchronized write pointer
  through its fetch into the block RAM's clock enable across the die.

`tools/io_routed.py` on seed 4 gives every routed figure of doc/io_timing.rst within its
budget, among them the SRAM data enable at 3.444 ns from one of the four byte-lane copies
(`g_drive_copy[1]`) against 4.9 ns; the document still carries the figures of run 09.

The placement picture is runs/pnr-10-placement.png (seed 1).

Not checked: a second Verilator or placement run of any single fix, and whether the core's
new worst paths move again with the seed. The next step is the same kind of work as the
two rounds before: a register in front of each layer's read pick, a cycle for the seed
pool's pick, the bridge select decoded a cycle ahead, and a box for the spy or its capture
FIFO beside the block RAM it reads.
