# Query side out of context 06: the late-region skip of release 1.3

The multicast now skips a late region to its end entry, drops records at a nearly full
buffer half and never refuses an engine for a record (doc/spec.rst, Truncation). We timed
`query_engines` alone with `tools/ooc_query.sh SEED` on seeds 1 and 2 against 107 MHz, two
runs side by side, after each change to the skip. The machine carried other place-and-route
and simulation runs at the same time, which changes run time and not the figures.

## Results

Fmax in MHz after routing. Each row is the RTL of the r15-lane commit that the next row's
change follows.

| RTL of the skip | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|
| Skip request into the buffer in one cycle, stage drop one entry a cycle | 63.5 FAIL | | end-entry table read into the jump count and `skipped` |
| Request registered, jump counted a cycle later | 90.6 FAIL | | `end_mem` through `end_pop` and `rd_next` into `jumped` |
| Reads held in the skip cycle, skip acting from registers | 96.0 FAIL | 97.8 FAIL | `stage_head` through five reads of the stage's LUT RAM into `stage_level` |
| End flags per stage position | | 87.8 FAIL | `write_entry` of another lane's buffer (merged by synthesis) into the stage enables |
| Write kinds registered in each buffer | | 90.1 FAIL | `end_mem` through `end_pop` into `ends_out` |
| End table popped at the stage, unread test in the skip cycle | 85.7 FAIL | 82.5 FAIL | `end_mem` into `jumped`; `write_record` into the stage enables |
| Skip in two registered steps, stage drop without arrivals, one flop for the take | 95.5 FAIL | 93.2 FAIL | the lane take through the stage head into `advance` and `current` |
| The same with the end entry allowed to leave while the request waits (63912de) | 90.8 FAIL | | the lane take through the stage head into `advance` and `current` |
| Skip replaced by the close at the lane, end table of 16 (fc43bd9) | 101.3 FAIL | | a half's `stage_level` through its records flag into the close and the take, into `header_sent` |
| Records and valid flags registered, end table of 32 (a5f8c6f) | 104.7 FAIL | | `write_record` through the record-drop test into the end table's count |
| End-table push without the drop test (2766571) | 104.4 FAIL | 106.6 FAIL | seed 1: a half's `write_half` into its registered records flag; seed 2: an engine's `record` register |

The release 1.2 query side gave 109.1 and 118.2 MHz on seeds 1 and 5 (runs/ooc-r12-query.md),
so the skip costs about 15 % of the unit's margin. Its worst path is again the lane's take
from the head of the current buffer half, the path of release 1.2, now with the half's
`held` flag and the head kind decode that the skip request shares.

```
seed 1 (63912de): ERROR: Max frequency for clock 'clk': 90.80 MHz (FAIL at 107.00 MHz)
  u_multicast.g_engine[1].g_lane[0].u_buffer.g_half[1].stage_head -> stage (LUT RAM)
  -> u_multicast.g_lane[0].head -> advance -> u_multicast.g_lane[0].current (CE), 11.01 ns
```

The close removed the skip request, the 64-entry end table and the drop counters of the
sixteen buffer halves. The multicast alone packs into 7,484 logic cells with an end table of
16 and about 8,200 with the table of 32 that the release keeps, against 11,206 with the skip
and 4,919 in release 1.2. The last row's RTL differs from the release RTL (5729a22) only in
the take's wait in the cycle after a high header entry, which was not timed alone.

## What is open

With the close the unit is 2 to 3 % short of the third that the full device takes back
(README known issue 16). The full run of the release RTL is run 38 (runs/release-1.3.md).
