# Spy freeze 02: every record around a freeze written whole or counted

Run 01 (runs/spy-freeze-01.md) left four freeze cases as listed misses: a link header or a
region header in the cycle after a host freeze, and a seed in the freeze cycle or the next,
started no record and were not counted in `DROPPED`. It also showed that the ring side did
not stop at the freeze marker, because an open word that followed it cleared the ring's
frozen flag. We made the spy note exact and changed the RTL to match it.

## Cause and fix

We call the cycle in which the freeze acts F. The taps are registered, so a source acts on
an entry a cycle after the tap took it. The link and lane sources copied `capture_enable`,
which falls in F + 1, and the seed queue used `capture_enable` itself, so the last start
was at F for links and lanes and F - 1 for seeds. The note now states one rule for every
source: a record that starts at its tap in F + 1 or earlier is captured, one that starts in
F + 2 or later is neither written nor counted. The changes, all in `rtl/spy_capture.sv`
and `rtl/spy_ring.sv`:

- a register `start_enable` (`enable_next || capture_enable`), held a cycle past
  `capture_enable` and rising with it, feeds the link and lane enable copies and a new
  seed copy `seed_enable`, so all nine sources accept their last start at F + 1. Links
  and lanes begin to capture in the same cycle as before, and seeds now a cycle later,
  with them;
- the freeze marker waits until the spy has been frozen for four cycles instead of three
  (`frozen_history`), so it goes no earlier than F + 5, behind a record that started in
  F + 1;
- the ring ignores an open word while frozen, and it takes every other word after the
  freeze marker without writing it, until the re-arm marker. A marker that meets an open
  part writes its header as truncated;
- an open word no longer ends the ring's freeze, so a core reset alone now queues a re-arm
  marker (`rearm_pending` resets to 1, and a flush no longer clears it). It goes through
  as soon as the capture FIFO is back, before any record.

## Results

`bash tb/unit/spy/run.sh`, two cores, about 40 s:

| Case | eac0885 (run 01) | this RTL |
|---|---|---|
| freeze_link_after1, freeze_lane_after1 | miss, `source 0 event 8 missing` (8 likewise) | pass, 7 and 8 words, DROPPED 0 |
| freeze_seed_at, freeze_seed_after1 | miss, `source 4 event 8 missing` | pass, 3 words, DROPPED 0 |
| freeze_*_after2 | pass, record missing or whole allowed, DROPPED not checked | pass, record missing, DROPPED 0 |
| freeze_*_late | pass, DROPPED not checked | pass, DROPPED 0 |
| core_reset (new) | | pass, 176 words, 31 parts, 20 records, STATUS 08h after the reset |
| other 14 cases | pass | pass, same figures (capture 348 words, 56 parts, 34 records) |
| total | 20 of 24, 4 listed misses | 25 of 25, no listed miss |

The four rows are gone from `tests/known_misses.txt`. The cases after2 and late were
tightened to the rule that the note now gives. The four cases that were misses run
unchanged. A monitor in `tb_spy` now fails any case in which the frozen ring takes a word
other than a marker.

The grace limit was checked once with a copy of the testbench that is not committed: a
link record opened in F whose trailer reached the tap in F + 255 was read back whole with
`DROPPED` 0, and one whose trailer came in F + 256 was truncated with `DROPPED` 1.

`python3 tools/run_tb.py --jobs 2` on this RTL (all case folders and the four named runs)
gave 32 passed, 0 failed. The runs that read the spy back kept their ring checks:

```
PASS host_phy (144 s) ok
PASS reset_sram (102 s) ok
PASS spy_full_load (114 s) ok
  spy: 1373 words, 121 parts, 77 records (0 truncated) for 5 events, 274.6 words an event, 1909 events in the ring
```

reset_core passed too. It resets the core with the spy disarmed, so it only shows that the
re-arm marker after the reset disturbs nothing. `python3 tools/mutants.py run` gave 7 passed
(M1 to M7, none in the spy), `make lint` is clean.

## Checks seen to fail

`bash tb/unit/spy/mutants.sh` gave 16 caught, 0 missed. It covers the 11 faults of run 01
and five new ones:

| Fault | Case | Error |
|---|---|---|
| marker_three_cycles (the old wait) | freeze_link_after1, freeze_lane_after1 | `ring dropped word 1000008000 after the freeze marker` |
| marker_two_cycles | freeze_link_at, freeze_lane_at | the same error |
| start_not_held (`start_enable` equal to `capture_enable`) | the three after1 cases | `record of source 0 event 8 missing` (4, 8 likewise) |
| seed_start_early (seeds on `capture_enable`) | freeze_seed_after1 | `record of source 4 event 8 missing` |
| start_held_long (start enable held two cycles more) | the three after2 cases | `ring dropped word ... after the freeze marker` |
| no_reset_rearm | core_reset | `register 0601 is 0000000c, 00000008 expected`, ring dropped words |

Before the known-miss rows were removed, seed_start_early was excused as the listed miss,
so the list hid a real fault. A fault that lets an open word through the frozen ring again
(`open_while_frozen`) was tried and not caught by capture, because the capture side never
sends a record after the marker. It is not in the list.

## Timing

`tools/ooc_spy.sh 1`, `2` and `3`, one run at a time, with other jobs on the machine:

| RTL | Seed | clk_core | clk_lane | LUT4 | FF |
|---|---|---|---|---|---|
| 622b5d4 | 1 | 129.84 MHz | 135.46 MHz | 4,520 | 4,336 |
| 622b5d4 | 2 | 133.28 MHz | 135.76 MHz | 4,520 | 4,336 |
| 622b5d4 | 3 | 123.44 MHz | 131.70 MHz, fail | 4,520 | 4,336 |
| this RTL | 1 | 123.37 MHz | 134.66 MHz | 4,526 | 4,338 |
| this RTL | 2 | 122.34 MHz | 136.48 MHz | 4,526 | 4,338 |
| this RTL | 3 | 126.36 MHz | 132.40 MHz, fail | 4,526 | 4,338 |

```
Info: Max frequency for clock 'clk_lane': 134.66 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock 'clk_core': 123.37 MHz (PASS at 107.01 MHz)
Info:      setup  0.00  8.11 Source u_capture.g_fifo[1].u_fifo.level_TRELLIS_FF_Q_3.DI
Info:      setup  0.36  8.17 Source u_capture.part_full_TRELLIS_FF_Q.LSR
```

The core side meets 107 MHz on every seed. It lost 6.5 and 10.9 MHz on seeds 1 and 2 and
gained 2.9 MHz on seed 3. Its worst paths are the same groups as on 622b5d4, with eight
LUTs each: a link source's enable copy through its free-space flag into the FIFO level
(seed 1), and the merger's `selected` into the clear of `part_full` (seed 2, 7.50 ns on
622b5d4 against 8.17 ns now). Neither path runs through the changed logic, so we take the
spread to be placement. The lane side misses 133.33 MHz on seed 3 with both RTLs, on the
capture FIFO's block RAM (no output register, 4.85 ns clock to out) into its head
register (7.55 ns), which this change does not touch. Seed 4 was not run.

## Not checked

- A freeze by clearing the arm bit or by an error in the cycles around F, several records
  opening together, other links and lanes, a re-arm while a freeze drains, and a region
  whose two header entries lie on both sides of F + 1.
- The ring's drop of words after the marker is only seen by the monitor. With a correct
  capture side no case reaches it.
- A core reset in mid-capture. core_reset resets the core while the spy is frozen and idle.
