# LUT cut 01: logic cells taken out of the stores, the engines and the counters

Routing stalls on the full design, so we looked for logic cells that cost more than their
function needs, without a change of architecture, data format or model prediction. The
proxy used below for the nextpnr cell count is LUT4 + 2 CCU2C + 6 TRELLIS_DPR16X4. Every
figure comes from `tools/flow.sh synth` (Yosys with the slang front end), and the keys
name the build folders.

| Resource | 2b4be0a (25b324f4ee53fc20) | After the four changes (077925eb9a75d286) | Change |
|---|---|---|---|
| LUT4 | 38,433 | 34,474 | -3,959 |
| CCU2C | 7,196 | 7,256 | +60 |
| TRELLIS_DPR16X4 | 1,047 | 1,023 | -24 |
| TRELLIS_FF | 39,881 | 39,753 | -128 |
| DP16KD | 176 | 176 | 0 |
| Proxy | 59,107 | 55,124 | -3,983 |

## Changes

- Layer store, port A data. A clear or full-scrub write forced the whole slot word to zero,
  which put a 2:1 mux on 36 bits of every block input. Only the valid bit has to be
  zero. The fine cut, the scrubber's judgement and the overflow count use the other fields
  only together with a set valid bit, the cascade moves the valid bit with the word, the
  query engine keeps a record only when its pass bit is set, and no host or spy path reads
  the bin slots. The other bits now take the cascade data on every write. The store testbench already allows any content below
  the live words of a bin except a valid word of that event.
- Query engine, record FIFO. An entry held the passing records already sorted, so a
  98-bit mux sat in front of the LUT RAM. The entry now holds both records of the pair as
  they come with their two pass bits, and the head slot takes the second record when the
  first did not pass. The long flag is bit 47 of the record, so it is no longer stored.
- Saturating counters in the core and the lane transmitters. The 32-bit compare with all
  ones is replaced by the carry out of a 33-bit increment. Each of the 60 counters
  drops about ten LUT4 and gains one carry cell.
- Query engine, record encoding. Each fine-cut lane encoded its records into the short or
  long format with its own layer code, twelve times per engine. The fine cut now hands
  on the residuals with the short flag (`cut_result_t`, 44 bits), and each bank encodes
  the record once, with the layer of its pick, in front of its record register. The record
  FIFO shrinks from 25 to 23 blocks. The record register holds exactly what it held
  before, so the send stage and the lane entries are unchanged. The encoding adds one LUT
  level between the layer pick and the record register.

| Commit | Change | Key | LUT4 | CCU2C | DPR16X4 | FF | Proxy |
|---|---|---|---|---|---|---|---|
| 2b4be0a | start | 25b324f4ee53fc20 | 38,433 | 7,196 | 1,047 | 39,881 | 59,107 |
| bdceb8d | layer store port A data | 71dd10aca5bccebc | 36,639 | 7,196 | 1,047 | 39,881 | -1,794 |
| a0e0d52 | record FIFO entries unsorted | 1a8848f24ad6e0a7 | 35,981 | 7,196 | 1,047 | 39,853 | -658 |
| c9a17e3 | counters saturate on the carry | 9a19c9deb802969d | 35,352 | 7,256 | 1,047 | 39,853 | -509 |
| 2c4342d | record encoded after the merge | 077925eb9a75d286 | 34,474 | 7,256 | 1,023 | 39,753 | -1,022 |

## By unit

Yosys names a cell after a net, so the split between neighbouring units is only
approximate. The counter cells of the core, for example, are named after the store pulses
and show up under the layer stores after c9a17e3, which is why the stores are given at
a0e0d52 below.

| Unit | LUT4 before | LUT4 after | DPR16X4 before | DPR16X4 after | Proxy before | Proxy after |
|---|---|---|---|---|---|---|
| Six layer stores (at a0e0d52) | 7,083 | 5,381 | 0 | 0 | 7,887 | 6,185 |
| Two query engines | 7,910 | 6,262 | 300 | 276 | 15,206 | 13,414 |
| One engine layer (record FIFO, head slots, fine cut) | 470 | 302 | 25 | 23 | 1,078 | 878 |

The fine cut itself stays at about 300 per lane, which is mostly its eight adders and
four compares.

## Left for later

The next largest costs that we saw but did not change are the event compares of the
column-reading flags in the seed dispatcher (about 900 cells for 16 queue entries against
four columns), the layer pick of each engine bank (about 390 cells each), the one-hot
AND-OR of each hit-router output (about 350 each) and the write-data muxes of the spy
capture FIFOs (about 74 a FIFO). Seven more saturating counters (the link and seed clock
losses, the spy ring's wraps and records) could take the carry form as well.

## What was run

- `tools/lint.sh` clean on 2c4342d.
- `tools/run_unit.sh` on 2c4342d: store 13, front 23, query 12, io 8, eth 11 and spy 5
  passed, none failed.
- `python3 tools/run_tb.py --jobs 2` on 2c4342d: 32 passed, 0 failed.
- `python3 tools/run_tb.py --icarus` on 2c4342d: the four-state run with traffic passed.

Not run: pack, place and route, the gate-level run, the planted-fault check, the
full-load runs and the rest of `make test`. The nextpnr cell count, including the carry
cells that nextpnr adds around chains, was not measured, so the proxy is all that is
given here.
