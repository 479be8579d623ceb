# Spy, out of context

We timed the spy (`spy_unit`: capture side, capture FIFO, ring writer, readout window and SRAM controller) alone on the LFE5U-85F, speed grade 7, CABGA554, with `tools/ooc_spy.sh`. The flow is `read_slang -D SYNTHESIS -D SPY_FABRIC_IO`, `synth_ecp5 -nowidelut -top spy_unit`, then `nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 7` with a pre-pack script that sets `clk_core` to 107 MHz and `clk_lane` to 133.33 MHz, a third above the 100 MHz SRAM clock. The script reads Fmax from the nextpnr report and fails unless both clocks are in it and meet their targets, and unless the unit uses at most 2 block RAMs.

An out-of-context design has no I/O sites. `SPY_FABRIC_IO` therefore puts fabric flip-flops in place of the ODDRX1F and IDDRX1F cells (same latency), makes `sram_clk` from a rising-edge and a falling-edge flip-flop, and gates the data with the output enable instead of a tristate buffer, which nextpnr cannot place there (`cell type '$_TBUF_' is unsupported`). The paths into and out of the I/O cells are not timed here.

## Results

| Run | Change | clk_core | clk_lane | LUT4 | FF | DPR16X4 |
|---|---|---|---|---|---|---|
| 1 | first complete RTL, 32-word source FIFOs | 64.78 | 93.92 | 3,797 | 2,004 | 180 |
| 2 | ring input register, registered free space, 64-word lane FIFOs | 62.81 | 132.19 | 4,135 | 2,110 | 260 |
| 3 | head register in the source FIFOs, two-word merger output buffer, wrap counted a cycle late | 69.02 | 126.18 | 4,277 | 2,421 | 270 |
| 4 | registered readies in `sram_ctrl`, round robin without a modulo, registered eligibility | 77.89 | 138.54 | 4,183 | 2,430 | 270 |
| 5 | taps registered, registered flush, enable and forced close | 88.04 | 130.11 | 4,157 | 2,816 | 270 |
| 6 | free-space flags per threshold, `burst_active` a register of its own | 88.11 | 134.77 | 4,113 | 2,785 | 270 |
| 7 | pops decided per stream, control count a cycle late | 87.38 | 136.72 | 4,160 | 2,817 | 270 |
| 8 | free-space flags from the level alone | 89.61 | 144.49 | 4,147 | 2,817 | 270 |
| 9 | idle test registered | 96.75 | 128.77 | 4,159 | 2,818 | 270 |
| 10 | next word per stream and a one-hot selection, readies from the direction alone | 95.57 | 144.38 | 4,296 | 2,910 | 267 |
| 11 | error counters compared into a register | 96.83 | 149.28 | 4,322 | 2,912 | 267 |
| 12 | ring counts copied every 16 lane cycles instead of three gray crossings | 106.44 | 140.21 | 4,175 | 2,838 | 267 |
| 13 | frozen flag in the same copy as the counts | 102.93 | 142.23 | 4,175 | 2,838 | 267 |
| 14 | part length limit as a flag | 101.02 | 146.05 | 4,195 | 2,839 | 267 |
| 15 | low half of a region header taken in every state (the lane_reset fix below) | 104.14 | 144.30 | 4,194 | 2,839 | 267 |
| 16 | lane records in the part header, no held word in the lane sources | 103.83 | 146.20 | 3,675 | 2,563 | 267 |
| 17 | pushes registered in the source FIFOs, merger output registered before a four-word buffer | 118.64 | 144.30 | 3,745 | 3,077 | 267 |
| 18 | RTL of place-and-route run 10 (f6faef4) | 118.93 | 147.51 | 3,958 | 3,504 | 267 |
| 19 | paths of the routed run 10 registered (97f8c93, see below) | 130.50 | 139.47 | 4,443 | 4,196 | 267 |
| 20 | merger's part counters cleared in every idle cycle, without the reset | 137.02 | 134.26 | 4,425 | 4,196 | 267 |

Fmax is in MHz, all runs on seed 1, and every run used 2 DP16KD (the capture FIFO, 512 x 37 bits). LUT4, FF and DPR16X4 are the Yosys `stat` counts. LUT4 does not include the distributed RAM cells of the source FIFOs, and nextpnr placed 7,021 TRELLIS_COMB and 2,839 TRELLIS_FF in run 14.

Run 1 failed on both clocks. In the lane domain the capture FIFO's block RAM, which has no output register (4.85 ns clock to out), fed the ring's decoding and the SRAM command directly. In the core the free-space arithmetic of a lane source sat in front of the FIFO write data. The ring now registers the FIFO word before it decodes it (run 2), and the sources test registered free-space flags (runs 2, 6 and 8). Runs 3 to 10 took the merger apart: the source FIFOs give their head from a register, the merger writes into a two-word buffer that it fills from a registered count, each stream works out its own pop and next word so that the selection is a one-hot OR, and the round robin lost its modulo. The lane domain moved between 126 and 144 MHz with placement, and its worst paths ran from the ring's state through the controller's ready, which now depends on the direction of the cycle before only. From run 9 on the worst core paths were the freeze control (nine 32-bit counters compared with their previous values, into the grace timer), registered in run 11, and then the decoding of the three gray counts from the lane domain in `cdc_sync_gray`, a serial chain of 32 exclusive ors in front of the register read multiplexer. The lane side now copies its counts and its frozen flag into a holding register every 16 cycles and toggles a flag, and the core takes the copy when the synchronized flag changes (run 12). In runs 12 and 13 the worst core path ran from the part length through the stream's next-word choice into the merger's output buffer, and in run 14 from the registered forced close through a lane source's push logic into the write enable of its distributed RAM. The core side moved between 101 and 106 MHz with placement from run 12 to run 15 and missed 107 MHz.

Run 16 changed the lane records (doc/spy.rst). A region now opens with one word, its part header, so a lane source pushes at most two words an entry and needs no held word. That saved 520 LUT4 and 276 flip-flops but left the core clock where it was, because the worst path moved into the merger: from a source FIFO's head register through the one-hot OR of the stream words, the seed words and the state multiplexer into the write data of the output buffer, seven LUTs and 7.7 ns of routing.

Run 17 added two register stages. Each source FIFO registers its pushes before its RAM and counts a word as taken from its push, so the sources see the same free space and the push logic ends at a flip-flop. The merger registers its stream word and its seed and marker word apart and ORs them behind the register into a four-word buffer, whose count still decides `merge_go` from a register. The worst core path is now a source FIFO's read pointer through the level into the registered free-space flags (8.43 ns, 3.32 ns of it logic).

RTL of run 17 (commit ad4a356), `tools/ooc_spy.sh 1` and `tools/ooc_spy.sh 2` one after the other, with other jobs on the machine:

| Seed | clk_core | clk_lane | Result |
|---|---|---|---|
| 1 | 118.64 MHz | 144.30 MHz | pass |
| 2 | 114.13 MHz | 132.73 MHz | fail, lane clock |

```
Info: Max frequency for clock 'clk_lane': 144.30 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock 'clk_core': 118.64 MHz (PASS at 107.01 MHz)
Info: Max delay posedge clk_core -> posedge clk_lane: 1.29 ns
Info: Max delay posedge clk_lane -> posedge clk_core: 1.61 ns
Info:   clk-to-q  0.46  0.46 Source u_capture.g_fifo[7].u_fifo.read_pointer_TRELLIS_FF_Q_6.Q
Info:      setup  0.00  8.43 Source u_capture.g_lane[3].space4_TRELLIS_FF_Q.DI
```

On seed 2 the lane clock misses 133.33 MHz by 0.6 MHz, on a path from the ring writer's `part_open` through the write pointer's increment into the reset of `wrapped` (7.53 ns). The lane side was not changed apart from the header fields, and it has moved between 126 and 152 MHz with placement before (runs 1 to 15). Run 14 gave 101.02 and 96.26 MHz on the core clock of seeds 1 and 2.

The cross-domain delays are the capture FIFO's gray pointers and unit-reset handshake and the ring-state copy, well within the 10 ns bound of those crossings. Seeds 3 and 4 were not run.

## Run 19: paths of the routed design

Place-and-route run 10 timed the whole design, where the spy's sources, merger and ring sit
far apart. Its worst spy groups (tools/worst_paths.py on seeds 1 and 4) were a source's
register slice to the merger's pop and back (12.52 ns at 12.5), the nine drop events through
a popcount and a saturating 32-bit add (12.29 ns), the seed queue's eligibility behind the
merger's output count (12.09 ns), the idle test over every source FIFO level (12.43 ns), and
in the lane domain the lane bridge's address decoded straight into the readout window
(11.00 ns at 10) and the capture FIFO's RAM into the ring (11.44 ns).

```
   12.52 ns     1 ends  u_spy.u_capture.g_fifo[5].u_slice.out_data -> u_spy.u_capture.g_fifo[5].u_slice.out_valid.CE
   12.43 ns     1 ends  u_spy.u_capture.g_fifo[2].u_fifo.level -> u_spy.u_capture.all_idle.DI
   11.90 ns    32 ends  u_spy.u_capture.dropped_event -> u_spy.u_capture.dropped.DI
   11.00 ns    19 ends  u_lane_bridge.t_addr -> u_spy.u_ring.read_address.DI
```

The fixes, all in the spy:

- a second register slice per source, placed by the merger, so only registered words and
  readies cross the die;
- the drop events added into a register and counted a cycle later;
- the seed queue's eligibility from the merger state instead of the cycle's pop (the same
  picks, because a pick is only taken after the popping seed step);
- a registered idle flag per source, and the freeze marker held until the spy has been
  frozen for three cycles;
- `SPY_CONTROL` writes a cycle after the request, and the source enables registered from
  `capture_enable`;
- the next FIFO level chosen from three sums of the level register;
- the readout window's request and decode registered, answered a cycle later;
- a register slice at the ring input, so the capture FIFO's ready is a flip-flop, and the page
  start and wrap kept as flags.

The added cycles change no figure of the specification. The freeze marker now follows the
freeze a few core cycles later, the sources stop two cycles after the freeze, and a readout
word takes one more lane cycle per register access. The three-cycle wait also closes a case
of the old RTL, in which a record that opened in the cycle of the freeze could be taken as
idle and the marker sent in front of it. No test covered that case, and none covers it now.

`tools/ooc_spy.sh 1` and `tools/ooc_spy.sh 2`, with other jobs on the machine:

| RTL | Seed | clk_core | clk_lane |
|---|---|---|---|
| f6faef4 | 1 | 118.93 MHz | 147.51 MHz |
| f6faef4 | 2 | 122.35 MHz | 141.76 MHz |
| 97f8c93 | 1 | 130.50 MHz | 139.47 MHz |
| 97f8c93 | 2 | 131.72 MHz | 137.44 MHz |
| run 20 | 1 | 137.02 MHz | 134.26 MHz |
| run 20 | 2 | 136.67 MHz | 134.37 MHz |

The lane side is now limited by the capture FIFO's block RAM, which has no output register
(5.05 ns clock to out), through one LUT of the ring's input slice (7.17 ns). An output
register in `cdc_fifo` removes that path. The worst core path on seed 2 ran from the
merger's `selected` through the pop into the reset of `part_words` (7.59 ns), which also
met the core reset copies in the routed run 10 (11.24 ns). Run 20 clears the part counters
in every idle cycle instead, without the reset, and the unit testbench gave the same
figures as run 19. The worst core paths of run 20 are still `selected` into `part_words`
(7.30 ns, seed 1) and a merger slice's head into `record_tag_of` (7.32 ns, seed 2). The lane
side stays on the capture FIFO's RAM (7.45 ns). An earlier form of the level arithmetic, with
the load and the push count in two carry chains in a row, gave 107.86 MHz on the core side
and was replaced. Seeds 3 and 4 were not run, and the routed figures of the whole design
will only come from the next place-and-route run.

## Testbench

`tb/unit/spy/run.sh` builds two testbenches in Verilator 5.046 and runs each case in its own process. The run on the RTL of run 17 gave 5 passed, 0 failed. The testbench now takes a region's seed number, lane mask and expired flag from the part header and compares them:

| Case | Figures from the run |
|---|---|
| capture | 345 words, 53 parts, 34 records, 0 truncated, RECORDS 22h, DROPPED 0 (371 words and 47 parts before run 16) |
| error_freeze | 104 words and 10 records after the CRC freeze, then 198 words and 20 records after re-arm and the freeze by the arm bit, STATUS 4Eh, 0Dh and 2Eh at the three steps |
| overflow | 280 words, 24 parts, 14 records, 4 truncated, DROPPED 4 |
| lane_reset | 209 words, 30 parts, 19 records in the restarted ring, 0 truncated, DROPPED 3 |
| readout | operation 10h refused while armed (04h), 256 words in a 1,292-byte payload 56.6 us after the request, 3 words across the end of the SRAM, refusals for 257 words, 17 operations and 0 words |

`tb/unit/eth/run.sh` still gives 10 passed, 0 failed with the changed host port.

The run on the RTL of run 19 (97f8c93) gave 5 passed, 0 failed. The second slice of each
source changes where the merger leaves a record, so the figures moved: capture 348 words,
56 parts, 34 records, 0 truncated; error_freeze 100 and 196 words, STATUS 4Ah, 0Dh and 2Eh
(bit 2 was not yet set at the first read, which the case masks); overflow 318 words, 26 parts,
14 records, 3 truncated, DROPPED 3; lane_reset 205 words, 26 parts, 19 records, DROPPED 3;
readout 256 words 61.7 us after the request.

The lane_reset case first ignored every record of event 8. With that, a planted fault that never flushed the source FIFOs on a lane reset passed. The case now accepts a record of event 8 only when it equals one that was sent or is a flagged prefix of one. It then failed on the real RTL: a region whose header arrived in the first cycle after the flush kept a stale low half of its header, because the low half was taken only outside the flush. The low half is now taken in every state. Run 15 is the RTL with this fix.

The last run of `tb/unit/spy/mutants.sh` (RTL of run 17) gave 8 caught, 0 missed. It copies the RTL to `build/spy/mutants/`, plants one fault, and expects the named case to fail:

| Fault | Case | Result |
|---|---|---|
| pad_half | capture | caught, link records differ from what was sent |
| no_page_split | capture | caught, `part at 254 of 11 words crosses a page` |
| drive_on_read | capture | caught, `tb_sram: bus contention on dq` |
| clock_not_inverted | capture | caught, `tb_sram: control changed 0.00 ns before the clock` |
| mask_ignored | error_freeze | caught, STATUS 09h where 42h was due, ring not frozen |
| no_flush | lane_reset | caught, records of event 8 in the new ring that were never sent |
| region_number_lost | capture | caught, `record of source 8 event 0 missing` (the tag lost its seed number) |
| not_frozen_as_bus_error | readout | caught, `status 01, 04 expected` |

On the RTL of run 19 the faults no_page_split and drive_on_read follow their lines to the
page-start flag and to the byte-lane enable copies of `sram_ctrl`. The text of drive_on_read
had not been found since those copies were added, so it was counted as missed. Both were
caught (`tb/unit/spy/mutants.sh no_page_split drive_on_read`, 2 caught, 0 missed). The other
six were not run again.

The SRAM model's setup check was also seen to fail on the readout testbench before it had a board delay, on the zero-width pulse that the project's ODDRX1F model makes when D0 and D1 change together (`control changed 0.00 ns before the clock`). The testbench now passes the pins through a 3 ns inertial delay, as `tb_spy` does. The timing check of `ooc_spy.sh` failed in every run, on the core clock, and on the lane clock in runs 1 to 3, 5 and 9. Its missing-clock check and its block RAM limit were not seen to fail.

## Weaknesses and what was not run

- The core side meets 107 MHz from run 17 on (118.64 and 114.13 MHz on seeds 1 and 2), and missed it in runs 1 to 16. The lane side missed 133.33 MHz on seed 2 of run 17 (132.73 MHz), and in runs 1 to 3, 5 and 9. Seeds 3 and 4 were not run.
- The unit takes about 3,700 LUT4 and 270 distributed RAM cells against the 2,500 LUTs of the estimate. Most of it is the nine source FIFOs and the merger.
- The pin timing is a budget with assumed figures (doc/spy.rst). No routed report with the pin constraints has been made, and it is not known whether nextpnr packs ODDRX1F, IDDRX1F and the tristate of one data pin into one I/O cell. The spy adds 66 IOLOGIC sites.
- Not simulated: a ring that wraps, a core reset alone, a freeze by a framing loss or an overflow, a link record with a bad trailer, the spy in the top-level testbench, an Icarus four-state run, coverage.
- The ring holds 1,863 events at the specification's bound of 140 hits per event (doc/spy.rst). The 5 % of part headers that the depth allows for split records is an estimate; the capture case, with its sources at one word every two or three cycles, wrote 5.5 % before run 19 and 6.3 % since.
- A lane record no longer holds the region's seed parameters, so a fault that changes them between the seed stream and the lane is not seen by the spy.
- Four lanes that each deliver a region of more than about 60 records at one entry a cycle overrun their FIFOs, and those records are truncated.
- The readout reads each word through two register transfers, about 240 ns a word since run 19, so the whole ring takes about 150 ms, against 22 ms for a stream straight from the SRAM into the frames. The stream needs new ports on `eth_host`, which the host port testbench connects with `.*`.
