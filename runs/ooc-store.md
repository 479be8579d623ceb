# Layer bin store, out of context

We built one layer bin store at full size (512 bins x 4 event columns x 4 slots x 36 bits) and timed it alone on the LFE5U-85F, speed grade 7, CABGA554, with `tools/ooc_store.sh`. The flow is `read_slang`, `synth_ecp5 -nowidelut -top layer_store`, then `nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 7 --freq 107 --placer static`. The script fails unless the bin slots are exactly 16 DP16KD in x18 mode with port A in READBEFOREWRITE, and unless every seed reaches 107 MHz.

## Design

Each slot is four DP16KD in 1Kx18 mode, two wide and two deep. The deep block is chosen by column bit 1 (we call it the half), and the block address is {column bit 0, bin}. Both output registers are on (REGMODE OUTREG), because the unregistered clock-to-out of the block is 4.8 ns at this speed grade, about half of the core period. A cascade stage therefore takes two cycles: slot k is written, and its old word appears on DOA two cycles later and goes straight into DIA of slot k+1 in the same half, with no multiplexer. This follows the data organizer in AM+FPGA Mezzanine Card Status, Fermilab 2016 (read-first block RAM, no read-modify-write).

| Block RAM | DP16KD | Mode |
|---|---|---|
| Bin slots (`u_bins`) | 16 | 1Kx18, port A READBEFOREWRITE, port B read |
| Bin-base table (`u_base`) | 3 | 1Kx18 (512 used), 18 + 18 + 9 bits |
| Layer FIFO (`u_fifo`), 512 x 67 bits | 2 | inferred, 512x36 |
| Total | 21 | |

The filing path pops the FIFO head, reads the bin base through port A of the table, subtracts in the next stage and checks the range in the one after. A marker travels down the same token pipeline as the hits and raises `filed` when it leaves the last stage, so every earlier hit has finished its cascade by then.

## Rules for the specification

Latencies, in core cycles:

- Query: `rd_valid[e]` is high exactly `READ_LATENCY` = 4 cycles after the cycle in which engine e presented `rd_en` with `read_slot == e`. The constant is `store_pkg::READ_LATENCY`. Both engines see the same output registers, so `rd_words` and `rd_base` are valid only in the engine's own `rd_valid` cycle. A request outside the engine's slot is ignored.
- Filing: a hit popped in cycle t writes slot k in cycle t+4+2k. The overflow check is made at t+12, and `cnt_overflow` and `filed` are pulsed at t+13.
- Table: `tbl_rdata` holds the entry at `tbl_addr`, refreshed in every cycle without a pop and at least once in 16 cycles, so it is valid 20 cycles after `tbl_addr` or a write settles. A table write takes port A for one cycle.
- Input: `in_ready` is registered and stays low during a full scrub and during reset. The FIFO holds 510 words in RAM plus two in its output registers.

Column switch. The first word of a new event, hit or marker, moves filing to column event mod 4. Filing switches only when both hold:

- the new column holds no other live event (`col_live[c]` low or `col_event[c]` equal to the new event), which is how the router holds E+4 in the layer FIFO until the reads of E have finished;
- the scrubber has no read or write pending in the new column's half. While the switching word waits, the scrubber issues nothing in that half.

The switch costs one cycle, because its condition is registered. The router must present `col_live` and `col_event` for a column from the time its event is filed until it expires, or the scrubber erases the event's hits once filing moves on. We assume a marker for every event on every layer.

Scrubber. It works only in the half that is not being filed, so it never shares port A with the cascade and never touches the filing column or its partner column. It visits the 1,024 addresses of that half in order, {column bit 0, bin} counting up, with one pointer per half that is kept across periods. A read is presented in cycle c, the four words are judged in c+2, and if any is valid with a tag other than that of the live event of its column, or its column is not live, the words are cleared in c+3 in place of a read. If port B reads that address in c+3, the write is dropped with the two reads behind it and the scrubber restarts at that address.

Visit period, derived at full load:

- A pass over a half costs 1,024 read cycles plus one cycle per address that needs a write, at most 2,048 cycles.
- Filing moves one column per event, so each half is free for two of every four events. At 1 MHz that is 160 of every 320 cycles, less about 16 cycles of drain after each switch across halves, so 144 cycles.
- At 120 hits per event there are about 20 hits per layer per event, and fewer than 40 addresses of a half need a write in a pass. A pass takes about 1,064 / 144 x 320 = 2,400 cycles, or 30 events.
- If every address needs a write, a pass takes 2,048 / 144 x 320 = 4,550 cycles, or 57 events.

A word of event E is stale once column E mod 4 is released for E+4, and it must be gone before E+128 is live there, 124 events later. The worst pass leaves a margin of about two against the 10,240-cycle wrap. The period is counted in events, so it does not lengthen when events are rarer.

Full scrub. A `full_scrub` pulse, and every reset, clears all 1,024 addresses of all 16 blocks through port A, one address a cycle, after the filing pipeline and the scrubber have drained. An address that port B reads in the same cycle waits one cycle. `scrub_busy` is high and `in_ready` low from the pulse, or from reset, until the last address is written, about 1,030 cycles. Words already in the FIFO are kept and filed afterwards. Full-scrub words are not counted in `cnt_scrub`.

## Results

| Run | Change | Fmax seed 1 | Fmax seed 2 | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|---|
| 1 | first complete RTL | 102.15 MHz | 99.11 MHz | 1,086 | 969 | 21 |
| 2 | switch condition registered, FIFO `ready` from the previous count | 106.22 MHz | not run | 1,088 | 970 | 21 |
| 3 | port B conflicts compared one cycle early | 120.34 MHz | 125.82 MHz | 1,104 | 972 | 21 |

LUT4 and FF are the TRELLIS_COMB and TRELLIS_FF counts from nextpnr.

In run 1 the worst path went from the FIFO head through the event compare and the column compare into the pop, then through the FIFO read enable and the count adder to `ready` (3 ns of LUTs and 1 ns of carry chain). We registered the switch condition, which costs one cycle at an event switch only, and took `ready` from the previous count with two words of margin. In run 2 the worst path went from the port B address register through the scrub-write conflict compare into the port A address multiplexer of the bins. The conflict is now compared against the next port B address and registered. In run 3 the worst path is the head event compare through `scrub_hold` and `scrub_issue` to CEA of a slot block:

```
Info:   clk-to-q  0.46  0.46 Source u_fifo.head_TRELLIS_FF_Q.Q
Info:      logic  0.21  4.99 Source scrub_issue_LUT4_Z.F
Info:      setup  0.18  8.31 Source u_bins.g_slot[0].g_half[0].g_part[0].u_block.u_ram.CEA
Info: 	              DP16KD:      21/    208    10%
Info: 	          TRELLIS_FF:     972/  83640     1%
Info: 	        TRELLIS_COMB:    1104/  83640     1%
```

The final run of the script on seeds 1 and 2, side by side, passed:

| Seed | Fmax | Slack at 107 MHz | Result |
|---|---|---|---|
| 1 | 120.34 MHz | 1.04 ns | pass |
| 2 | 125.82 MHz | 1.40 ns | pass |

Both checks of the script were seen to fail. Runs 1 and 2 failed on Fmax, and a copy of the RTL with NORMAL write mode on the slots failed the block RAM check (`bin slot DP16KD: 16, x18 READBEFOREWRITE: 0`). Seeds 3 and 4 were not run.

## Testbench

`tb/unit/store/run.sh` builds the store with the project's DP16KD model in Verilator 5.046 (`--binary --timing`) and prints "N passed, N failed". The last run gave 12 passed, 0 failed:

| Test | Figures from the run |
|---|---|
| Reset scrub clears every block, `in_ready` low until done | `scrub_busy` for 1,024 cycles |
| Bin-base table write and read | 512 writes, 64 reads |
| DR-1 six back-to-back hits to one bin | hits on six consecutive cycles, four newest kept, 2 overflows |
| Range limits | 2 kept at the limits, 6 dropped and counted |
| Queries on both engines | 800 hits in 64 bins of four columns, latency 4 checked on every read |
| Filing of E+4 waits for its column | held 100 cycles, filed after release |
| Scrubber clears an expired column, keeps a live one | 300 words invalidated, count checked |
| DR-7 first hit of E+4 at the switch | 13 offsets, the hit met a pending scrub of its bin in 3 |
| Scrub write postponed by port B | 750 writes postponed, column cleared after |
| Random traffic | 4,412 hits, 934 overflows, 273 scrubbed |
| Full scrub | every block cleared, filing resumes after |
| Port A never writes what port B reads, whole run | 0 cycles |

Every check is also run against planted faults with `tb/unit/store/mutants.sh`, which copies the RTL to `build/store/mutants/`, changes one line and expects the testbench to fail. The run caught 8 of 9 and exits with an error because one was missed:

| Planted fault | Caught by |
|---|---|
| NORMAL write mode on the slots | DR-1, range, queries |
| overflow tag compare inverted | DR-1, queries, random traffic |
| no postponement of scrub writes | postponement test, port A/B monitor |
| scrubber on the filing half | scrubber, DR-7, postponement test |
| no column hold | column hold |
| no reset scrub | reset scrub, queries |
| dz range one bit narrower | range |
| `filed` taken from token stage 2 | DR-1, range, queries |
| no wait for pending scrub operations at the switch | missed |

The Yosys installation has no behavioural DP16KD. The model in its ECP5 `cells_sim.v` is declared as a blackbox with parameters and ports only, and the file has no MULT18X18D at all, so it cannot show READBEFOREWRITE. We wrote `tb/unit/store/dp16kd_model.sv` from the documented behaviour of the block: x18 only, one clock, NORMAL, WRITETHROUGH and READBEFOREWRITE, the output register, and a collision check that returns a fixed pattern and reports it. Its power-up content has every valid bit set, so the reset scrub is tested. The model itself has not been compared with hardware or with another simulator. The same file gives the DP16KD declaration to `read_slang`, which cannot see Yosys's library cells (`--extern-modules` drops the parameters).

## Weaknesses and what was not run

- The redundancy of the pending-operation wait: with the present latencies a scrub write (3 cycles after its read) always lands before the first hit of the new column is written (4 cycles after its pop), so the wait cannot be observed and its planted fault survived, as expected. It stays in as the stated rule, and it becomes necessary if the filing pipeline is shortened.
- A port B reader that hits the address of a due invalidate in every write slot holds the scrubber on that address. The contention test does exactly that for 3,000 cycles. Real engines read at most eight bins per seed and layer, so this is bounded in use, but nothing in the store bounds it.
- The cascade does not check port B. Engines must never read the filing column; the column hold and the router's release order guarantee it.
- `cnt_scrub` is paced from a backlog counter, one pulse a cycle, so it can lag the invalidates by up to the number of valid words in the store.
- Only the Verilator run was made. No Icarus four-state run, no gate-level run and no coverage measurement were made for the store.
