# Spy freeze 01: records that open around a host freeze

The third path round made the spy's freeze marker wait until the spy has been frozen for
three core cycles, because a record opened in the cycle of a freeze could be taken as idle
and the marker sent ahead of it (runs/core-paths-03.md). No case opened a record in that
cycle. We wrote cases from the spy note (doc/spy.rst, Freeze, re-arm and readout) that
open one record, with the rest of the spy idle, in each cycle from two before the freeze
to two after it, and six after, on link 0, the seed stream and lane 0. `freeze_grace`
adds a record cut at the 255-cycle limit next to one that ends within it.

The note gives these rules for a host freeze. The write acts one core cycle after its
request, the sources take their enable two cycles after the freeze, a record can still
start in those two cycles, open records may end for 255 cycles and are then closed as
truncated, and the marker goes only once every source and FIFO is empty. So a record
opened up to one cycle after the freeze must be read back whole, at two cycles it may be
whole or missing (the note does not say which two cycles it means), and at six it must be
missing. The testbench counts core cycles and checks that each record opens in the cycle
that its case names.

## Results

`bash tb/unit/spy/run.sh` on the RTL of eac0885, 24 cases, 20 s on two cores:

| Source | before2 | before1 | at | after1 | after2 | late |
|---|---|---|---|---|---|---|
| link 0 | pass | pass | pass | miss | pass (missing) | pass |
| seeds | pass | pass | miss | miss | pass (missing) | pass |
| lane 0 | pass | pass | pass | miss | pass (missing) | pass |

capture, error_freeze, overflow, lane_reset, readout and freeze_grace pass, so 20 pass
and four fail. Each of the four fails on one line, for example

```
2431000 ERROR record of source 4 event 8 missing
```

and DROPPED reads 0, so the record is lost without a count. They are listed in
tests/known_misses.txt, and run.sh excuses a listed case only when every ERROR line names
its source and event. freeze_grace reads back 35 words in 5 parts, 2 records, 1 truncated,
DROPPED 1.

## Cause of the misses

The taps are registered before the sources see them, which the note does not count. The
enable copies of the link and lane sources fall two cycles after the freeze, so a header
at the tap in the cycle after the freeze reaches its source with the enable already low.
The seed queue tests `capture_enable` itself, which falls one cycle after the freeze, so a
seed at the tap in the freeze cycle is refused too. The RTL was not changed. Either the
note or the RTL must change, and the choice affects the marker: a record that starts later
needs a longer wait.

## The marker's wait

With the wait shortened in a copy of `rtl/spy_capture.sv` (`frozen_history` in
`marker_due`), the marker goes ahead of the record. The ring side does not stop at it: the
record's open word after the marker clears the ring's frozen flag, so SPY_STATUS bit 2
never sets and the host can't read the ring.

| Wait | Cases that fail (besides the four misses) |
|---|---|
| 3 cycles (the RTL) | none |
| 2 cycles | freeze_link_at, freeze_lane_at |
| 1 cycle | link and lane before1 and at, freeze_grace |
| 0 cycles | link and lane before2, before1 and at, seed before1, freeze_grace |

```
59744000 ERROR ring not frozen, STATUS 0000001a
```

The three-cycle wait is exactly enough for a record opened in the freeze cycle.

## Checks seen to fail

| Bad input | Case | Error |
|---|---|---|
| marker wait 2 cycles (`marker_two_cycles` in `tb/unit/spy/mutants.sh`) | freeze_link_at, freeze_lane_at | ring not frozen, record missing |
| enables held 8 cycles after the freeze, marker after grace below 200 (by hand) | freeze_*_late | `unexpected record of source 0 event 8` (4, 8 likewise) |
| the same enables, grace 12, marker after grace 0 (by hand) | freeze_link_after2, freeze_lane_after2 | `record of source 0 event 8 truncated` (8 likewise) |
| grace 150 cycles (`grace_short`) | freeze_grace | `record of source 1 event 8 truncated`, `2 records truncated, 1 expected` |
| no close at the grace limit (`no_grace_close`) | freeze_grace | `0 records truncated, 1 expected` |
| testbench copy: SPY_STATUS 0Bh before and 1Fh after the freeze, cycle check one off, RECORDS + 1, DROPPED 1 and truncated + 1 | freeze_link_at, freeze_seed_before1, freeze_lane_before2, freeze_grace | one ERROR line for each |
| testbench copy that ignores the last-part flag | freeze_link_at, freeze_grace | `parts without a last part` |

freeze_seed_after2 was seen to fail only with the marker ahead of the seed (enables held,
grace 4 cycles, ring not frozen), never on a cut record, because a seed record is not cut. The full `tb/unit/spy/mutants.sh` gave 11 caught, 0 missed. Before
that, drive_on_read was counted as missed because its text had not been found since
245f9ba moved the data enable into a release register per pin; it now follows that line.

## Not checked

A freeze by clearing the arm bit or by an error in these cycles, several records opening
together, other links and lanes, a re-arm while a freeze drains, and a region whose two
header entries lie on both sides of the last cycle in which a record can start. Whether a
record that the freeze keeps from starting should count in DROPPED is not stated by the
note, so after2 and late do not check DROPPED.
