# Seed link eye search and RGMII receive delay

Until this change nothing placed the seed link's sampling edge in its data eye: the seed PLL's
CLKOP reached the IDDRX1F late by an unknown static offset, and the budget in
`doc/io_timing.rst` carried it as an open term with 0.28 ns of window. The RGMII receive
pins had no data delay, so the data sheet row for a centred system-clock input did not
cover them either.

The fix for the seed link is a DELAYF on `seed_data`, stepped by an eye search in the seed
domain after every reset and link drop (`rtl/seed_rx.sv`, the interface note, Seed link). A
second `link_align` with a lock count of 4 checks each tap, the longest run of passing taps
is the eye, and the delay is returned to its centre before the ordinary 16-symbol lock.
The result is readable as EYE (0189h), which crosses into core through a four-phase
handshake. The RGMII pins now pass through DELAYG in `SCLK_CENTERED` mode, and the design
expects the PHY's internal receive delay on.

The simulation models gained a DELAYF (25 ps a tap) and a setup and hold window of 0.15 ns
on the IDDRX1F, inside which the model takes a pseudo-random bit. Without the window a
zero-delay simulation has no eye edges to find.

## Results

All runs on the RTL of this record's commit or the one before it, Verilator 5.046,
nextpnr-ecp5 0.11, LFE5U-85F, CABGA554, speed 7.

| Check | Result |
|---|---|
| `bash tb/unit/io/run.sh` | 9 passed, 0 failed |
| `bash tb/unit/eth/run.sh` | 11 passed, 0 failed |
| `make lint` | clean |
| `python3 tools/io_budget.py` | 9 tables, 0 failed (SRAM read setup still not met, as before) |
| `make icarus` | passes, seed link up and slots from 43 us |
| top level: smoke, reset_core, silent_seed_link, seed_drops, seeds_late | pass |
| top level: host_phy, reset_eth (through the PHY model and the RGMII DELAYG) | pass |
| top level: host_phy with the PHY model's `SKEW_NS` at -0.8 and +0.8 ns | pass (scratch copies of `tb/tb_top.sv`) |
| top level: host_phy with `SKEW_NS` at +1.9 ns, beyond the model's window | no reply and no output in 15 minutes, stopped |
| top level: reset_seed | fails, listed in `tests/known_misses.txt` |
| `python3 tools/mutants.py run` | 7 passed, 0 failed |
| `bash tb/unit/io/run.sh mutants` | 10 passed, 0 failed |

The seed unit testbench checks three eyes, each with the data at another offset against
the clock:

```
tb_seed_rx: eye after start-up with the data 0.00 ns late: taps 57 to 127, tap 92, 1.050 ns from the transition
tb_seed_rx: eye after a clock stop with the data 1.00 ns late: taps 16 to 104, tap 60, 1.250 ns from the transition
tb_seed_rx: eye after a framing error with the data 1.90 ns late: taps 0 to 68, tap 34, 1.000 ns from the transition
tb_seed_rx: seeds 10 parity 1 marker 1 framing 1 clock 1, deadline slack 4 to 6 ticks
```

In the first search taps 44 to 56 fail, 13 taps for a 0.30 ns window. A passing tap takes
24 receive cycles (one took 22) and a failing one 71, and the search ran from 0.69 to
37.26 us. In the four-state run the seed link came up about 41 us after the board reset.
reset_core, whose core reset also restarts the seed link, gives it about 51 us before the
next seeds and passes.

reset_seed sends seeds again 2.3 us after its seed reset, which the link no longer meets.
The seeds after the reset are lost with their regions (SEED.SEEDS 15h against 31h, 51
errors). The case must give the relock at least the 94 us of the interface note, or about
45 us with the default simulation timing.

## Timing alone

`tools/ooc_io.sh` places the I/O skeleton with the project LPF, so it also shows that
nextpnr packs the DELAYF with the IDDRX1F in the seed pin's I/O cell
(`IOLOGIC component u_seed.u_delay connected to PIO Bel X126/Y89/PIOC`).

| Run | rx_seed | rx_seed_fast | rx_hit 0 to 3 | Result |
|---|---|---|---|---|
| main (622b5d4), seed 1 | 140.35 MHz | 721.50 MHz | 126.17, 117.08, 128.72, 126.18 MHz | pass |
| first search RTL, seed 1 | 132.71 MHz | 741.84 MHz | 127.19, 125.11, 135.28, 134.08 MHz | pass |
| centre registered, seed 1 | 126.33 MHz | 721.50 MHz | 114.67, 119.52, 127.02, 123.50 MHz | pass |
| run comparison registered, seed 1 | 139.63 MHz | 684.46 MHz | 104.23, 99.74, 140.43, 139.51 MHz | FAIL, hit link 1 |
| the same, seed 2 | 138.16 MHz | 692.52 MHz | 111.01, 101.18, 137.53, 142.33 MHz | pass |

The first search put the centre adder and the tap compare in front of MOVE, and the second
the subtraction of the run's first tap and the compare with the best run in front of the
best run's enables (7.92 ns). The centre is now registered before the seek, and the
comparison is registered while a tap is checked, when its inputs do not change.

The hit link 1 failure of seed 1 is a path from the link's lock output through the framing
event into `u_cnt_framing.src_count`, which the placer put 78 columns away (3.95 ns of one
route). The hit link RTL is unchanged, and the skeleton has no placement regions, so its
hit link figures move with any change beside them (117.08 MHz on main, 99.74 and
101.18 MHz here).

`tools/ooc_eth.sh` gives eth_clk 169.61 MHz and rgmii_rxc 199.48 MHz on seed 1, both above
166.67. Its build replaces the I/O cells with fabric flip-flops, so it does not contain the
new DELAYG.

## Checks seen to fail

- `tools/io_budget.py` failed on the new seed rows before it derived them, and on copies
  with the cut term changed to -0.10, the delay line shortened to 100 taps, the DELAYF and
  the RGMII DELAYG removed, and the model tap changed to 20 ps.
- `make icarus` failed on the eye search before the four-state testbench waited for the
  seed link (`the traffic did not reach the stores, lanes and SRAM`).

## Not run

`make full`, `make gate`, the top-level coverage run and the other 27 top-level runs were
not run, so the routed figures of `doc/io_timing.rst` still come from run 19 and no routed
design has the DELAYF or the RGMII DELAYG. Only seed 1 of `tools/ooc_eth.sh` was run.
Nothing was run on hardware, and the DELAYF tap and MOVE behaviour come from the primitive
documentation, which the models follow.
