# Lane transmitter cuts of release 1.2, timed alone

The lane transmitter and its queue crossing took 7.8 core cycles from the core edge that
writes a region's high header entry to the header's first bit at the lane pins. Three
lane cycles are cut (doc/spec.rst, Trailer-to-header cuts, Lane transmitter):

- the queue fetches from the pointer compare itself (`EARLY_FETCH` of `cdc_fifo`), not a
  cycle later from `more_words`;
- the register slice between the queue and the entry stage is gone, because the queue
  block RAMs sit on fixed sites beside the lane;
- both header entries are taken straight from the queue head, so a header never passes the
  entry stage.

The RTL is 06d36d4, b2d5b9d and ca5ab08 for the cuts and f59e394 for the shift register
below. The I/O skeleton of `tools/ooc_io.sh` times the four lane transmitters with the rest
of the link-facing units, nextpnr-ecp5 0.11, two threads.

## Latency

A lane_tx testbench outside the repository (the unit testbench's clocks and pin receiver)
wrote 40 regions into an idle lane at every phase of core against lane and took the time
from the write of the high header entry to the header's first bit at the pins.

| RTL | Least (core cycles) | Mean (core cycles) |
|---|---|---|
| c906268, release 1.1 | 7.8 | 8.08 |
| 06d36d4, fetch without `more_words` | 7.0 | 7.28 |
| b2d5b9d, no slice | 6.2 | 6.41 |
| ca5ab08 and f59e394, headers from the queue head | 5.4 | 5.71 |

Each cut gives one lane cycle (0.8 core cycles), as budgeted. `make fullload` on 2c71232
and on c906268, with the same stimulus, gives the least trailer-to-header time over the
four lanes:

```
c906268  lane 2 start: seed to header at least 668.9 ns, last trailer to header at least 736.6 ns
2c71232  lane 2 start: seed to header at least 638.9 ns, last trailer to header at least 706.6 ns
```

| Figure (full_load_120 / full_load_140) | c906268 | 2c71232 |
|---|---|---|
| Last trailer to header, least | 736.6 / 736.6 ns | 706.6 / 706.6 ns |
| Seed to header, least | 668.8 / 668.8 ns | 638.8 / 638.8 ns |
| Regions truncated | 2,167 / 2,245 | 2,010 / 2,079 |
| Expected records not sent | 24,512 / 26,216 | 21,883 / 23,422 |
| Own-slot regions truncated (delay 0) | 1,479 / 1,540 | 1,435 / 1,499 |
| Worst seed to last hit record | 1,958.7 / 1,958.7 ns | 1,958.7 / 1,958.7 ns |

The trailer-to-header time falls by 30.0 ns, 2.4 core cycles, from 58.9 to 56.5 cycles.
Both runs pass.

After main (142885b) was merged with the directed case and the trailer probe,
`python3 tools/run_tb.py own_slot_47` gives these figures, before on a clean archive of
142885b and after on the merged branch:

```
142885b  trailer step Lane transmitter and its crossing to the header at the pins: 8.8 core cycles
merged   trailer step Lane transmitter and its crossing to the header at the pins: 6.4 core cycles
142885b  trailer to header: 737.7 ns, 59.0 core cycles
merged   trailer to header: 707.7 ns, 56.6 core cycles
```

Every other step of the probe is the same in both runs. The eight truncated regions send 90
of 168 expected records, against 82 before.

## Timing alone

The first run after the header cut missed the lane clock on seed 2:

```
ERROR: Max frequency for clock                'clk_lane': 98.74 MHz (FAIL at 100.00 MHz)
Info:   clk-to-q  0.46  0.46 Source g_lane[3].u_tx.rst_queue_read_TRELLIS_FF_Q.Q
Info:    routing  3.05  3.51 Net g_lane[0].u_tx.rst_queue_read (48,44) -> (9,28)
```

The skeleton drives every lane from one reset, and without the keep attributes of
`flow/synth.tcl` Yosys merged the four lanes' `rst_queue_read` into one register. The queue's
read valid now reaches the header load, so that register's route across the die ended on
the framing path. `tools/ooc_io.sh` now keeps each lane's queue reset registers as the full
flow does (2071075), and the release 1.1 RTL was timed again with that script.

The rest of the path went from the header load through the shift register's enable and
synchronous reset, which the loads of constant zeros had built (8.35 ns on seed 1). The
shift register now shifts every cycle and each load sets only the symbols that it sends
(f59e394), since bits below them never reach the pins.

| Clock (MHz), seed 1 / seed 2 | c906268 | ca5ab08 | f59e394 |
|---|---|---|---|
| clk_lane | 115.97 / 114.27 | 119.75 / 124.91 | 124.75 / 126.69 |
| clk_core | 120.31 / 118.89 | 114.64 / 118.18 | 124.92 / 115.51 |
| clk_fast | 300.12 / 385.95 | 376.08 / 392.62 | 364.56 / 409.84 |

With the script of c906268, which merges the reset registers, the release 1.1 RTL gave
clk_lane 119.25 and 118.18 MHz and ca5ab08 gave 102.48 and 98.74 MHz. The crossing FIFO
alone keeps its default (`EARLY_FETCH` off) and stays at 135.5 to 145.3 MHz read and 158.7
to 174.5 MHz write at both widths and seeds.

The worst lane paths after f59e394:

```
seed 1  lane_time -> g_lane[1].u_tx.entry_fits   8.02 ns (2.52 logic, 5.50 routing)
seed 2  g_lane[3].u_tx.queue_was_reset -> g_lane[3].u_tx.out_shift[60]   7.89 ns, 7 LUT levels
```

The seed 1 path starts at the skeleton's single lane timebase, where the full design gives
each lane its own copy (`time_copy`). It was also the worst lane path of c906268.

## Open

- The lane clock stays below 133.3 MHz, a third above its 100 MHz, before the cuts as well
  as after. `tools/ooc_io.sh` only holds each clock to its constraint.
- No full place and route was run, so the crossing rows and the core and lane clocks of the
  whole design are not timed after the cuts. `tools/flow.sh pack` on 0364d95 synthesizes
  and packs the design (182 DP16KD, 40,419 LUT4, 49,020 flip-flops), and nextpnr with
  `--pre-place flow/regions.py` on that netlist, stopped after the pre-placement, bound
  every lane gearbox (55 cells each) and both block RAMs of every lane queue.
- The crossing FIFO testbench does not run with `EARLY_FETCH` set. A copy of it with the
  parameter passed the depth 16 and 512 runs, and the lane_tx testbench covers the mode.
- The interface note still says that the transmitter spends the first lane cycle of each
  idle span on the low header entry, and the testbench leaves that cycle out of its idle
  rule. That cycle is no longer spent when the next region is already queued, so the rule
  is one cycle looser than it needs to be. The floorplan note still describes the slice
  in front of each lane as it was in run 19.
