# Seed eye centre for an eye cut by the delay line

With the data change between taps 30 and 90, the seed eye search saw a single failing
region and two passing runs, both cut by an end of the line. It sampled at the centre of
the longer cut run, 3 to 13 taps from the centre of the bit, and five seed_eye runs were
listed misses.

The receiver now keeps the centres of the failing regions (as first + last) while it
steps. An eye that touches neither end is sampled at its centre as before. An eye that
touches one end is sampled half a bit from the centre of the failing region beside it, the
bit being the distance between two failing regions when two were seen and 100 taps
otherwise, limited to the eye (`rtl/seed_rx.sv`, the interface note, Seed link). The
placement takes three cycles in E_CHOOSE. EYE keeps the chosen eye in its first and last
fields, so the testbench field check now asks for the centre only when the eye touches
neither end and for the tap to lie within the eye otherwise. The check against the
centre of the bit (2 taps) is unchanged.

reset_seed now sends seeds again in slot 69h, after the 94 us relock bound of the
interface note, and the PHY host side ends a run with an ERROR line at a missing reply.

## Results

Runs on commit 4b4a828 (Verilator 5.046, nextpnr-ecp5 0.11, LFE5U-85F, CABGA554, speed 7).

| Offset (ps) | Eye (taps) | Tap before | Tap now | Centre of the bit |
|---|---|---|---|---|
| -1000 | 0 to 84 | 42 | 40 | 40 |
| -750 | 0 to 73 | 36 | 30 | 30 |
| -500 | 0 to 63 | 31 | 20 | 20 |
| -250 | 67 to 127 | 97 | 110 | 10 mod 100 |
| 0 | 57 to 127 | 92 | 100 | 0 mod 100 |
| 250 | 47 to 127 | 87 | 90 | 90 |
| -1250, 500, 750, 1000, 1250 | middle run | centre | centre | equal to the tap |

| Check | Result |
|---|---|
| `bash tb/unit/io/run.sh` | 9 passed, 0 failed (all three eyes 1.250 ns from the transition) |
| top level: 11 seed_eye runs, rgmii_skew_early and _late | pass |
| top level: reset_seed, smoke, seeds_late, seed_drops, silent_seed_link, reset_core | pass |
| `make lint`, `tools/gen_cases.sh --check`, `make -C model test` (190 passed) | pass |
| `python3 tools/io_budget.py` | 0 failed, seed margin 0.4425 ns (was 0.325) |
| `tools/ooc_io.sh`, seed 1 | rx_seed 134.10 MHz (139.6 before), hit links 118.64, 111.36, 127.76, 133.56 MHz |

The io_budget check was seen to fail with the nominal bit set to 90 taps in the RTL
(-0.12 ns against the 0.0 row). After this record was first written, `bash tb/unit/io/run.sh
mutants` (10 of 10 caught), `make icarus` and `python3 tools/mutants.py run` (7 of 7) passed
on the same RTL. The PHY time-out was not seen on a run without a reply.
