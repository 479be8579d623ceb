# Reference model: window efficiency and load

The bit-exact model in `model/` generates events in a barrel trigger tower, frames them on the four hit links and the seed link, and runs them through the data path of the interface note: receivers, conversion, bin store, window, fine cut, lane records and their reconstruction. The same code writes the test cases in `tests/cases/` and measures the window efficiency below. Every figure here comes from `make -C model efficiency` (10,000 events at each load) and `jroi_model tune`, run on this machine.

## Tower and tables

The tower is the phi sector from -pi/9 to +pi/9, taken at r = 0.6 m, with |cot theta| up to 0.25 and z0 from a beam spot of 15 mm sigma cut at 45 mm. Tracks have pT from 2 GeV with a flat 1/pT spectrum (capped at 100 GeV) in a 3.8 T field. Each layer is tiled with flat modules whose coverage reaches the tower edge plus the bend of a 2 GeV track between r = 0.6 m and the layer, plus 5 mm. Neighbouring modules overlap by 2 mm in phi and in z, and their planes alternate 2 mm in and out of the layer radius.

| Layer | Radius (m) | Type | Pitch (um) | Modules (phi x z) | N_PHI x N_Z | Bins |
|---|---|---|---|---|---|---|
| 0 | 0.23 | PS, 32 segments of 3 mm | 50 | 3 x 3 | 24 x 3 | 72 |
| 1 | 0.36 | PS | 50 | 4 x 3 | 32 x 3 | 96 |
| 2 | 0.51 | PS | 50 | 4 x 4 | 32 x 4 | 128 |
| 3 | 0.68 | 2S, 2 segments of 50 mm | 90 | 3 x 5 | 24 x 5 | 120 |
| 4 | 0.87 | 2S | 90 | 5 x 6 | 40 x 6 | 240 |
| 5 | 1.08 | 2S | 90 | 6 x 7 | 48 x 7 | 336 |

The pitch is that of the 2,048 strip addresses of a module (8 chips of 256), so a PS module is 102 mm wide and a 2S module 184 mm. We chose the wide 2S pitch because with 92 mm modules the outer layer needs 96 columns by 7 rows, above the 512-bin limit. There are 124 modules (IDs 00h to 7Bh), assigned to the links in turn (link = ID mod 4), so every link has 31 modules and feeds every layer. LINK_MASK is Fh on all layers.

Each chip's phi and r are fitted against strip n by least squares over its 256 strips, following the local-to-global conversion slides of AM+FPGA Mezzanine Card Status (Fermilab, 2016), and quantised to phi_step and r_step. Z is the centre of the z-segment. A bin is one chip, bin = row x N_PHI + column, with the chips of a module in consecutive columns. The bin base is the lowest converted phi, z and r of the chip. The model converts every strip and segment of every module at start-up and stops if an offset leaves its range (dphi below 2^13, dz 0 to 255, dr 0 to 127) or r leaves R +- 255. It passes for the committed geometry.

The four lanes split the tower sector in quarters with 0.01 rad of overlap, and the outer two reach out to the widest layer's edge (+-0.645 rad).

## Windows and cuts

We tuned the windows and cuts on 10,000 events at 120 hits (seed 11) and measured with other seeds. `jroi_model tune` gives, for the first hit of each seeded track in each layer, the half width that the window needs to read its bin, and its residual from the seed's prediction at its own r:

```
layer  need WIN_PHI 99% 99.9% max | need WIN_Z 99% 99.9% max | |dphi| 99% 99.9% max | |dz| 99% 99.9% max
0        173   251   311 |     1     4     6 |    32    37    43 |     6     7     9
3         33    74    95 |     2     5     9 |    33    40    49 |    35    38    41
5         29    70   110 |     3     7    13 |    40    47    57 |    37    40    45
```

The first settings were guesses (CUT_PHI 40 everywhere, CUT_Z 10 on PS and 48 on 2S) and lost 0.15 % at the cut, mostly in layer 5 (0.8 % of its hits) and then layers 3 and 0, whose phi residuals reach 43 to 57 LSB. The committed settings keep about 30 % above the largest need.

| Layer | WIN_PHI | WIN_Z | CUT_PHI | CUT_Z | first CUT_PHI / CUT_Z |
|---|---|---|---|---|---|
| 0 | 400 | 16 | 64 | 12 | 40 / 10 |
| 1 | 240 | 16 | 40 | 14 | 40 / 10 |
| 2 | 180 | 16 | 48 | 14 | 40 / 10 |
| 3 | 160 | 16 | 64 | 52 | 40 / 48 |
| 4 | 120 | 16 | 56 | 52 | 40 / 48 |
| 5 | 140 | 16 | 72 | 56 | 40 / 48 |

| Settings (120 hits, seed 120) | Efficiency | Lost at the cut | Lost to overflow |
|---|---|---|---|
| first | 0.99842 +- 0.00010 | 226 | 7 |
| committed | 0.99995 +- 0.00002 | 0 | 7 |

## Results

Efficiency counts, for every seed of a generated track, one true hit per layer in which the track left a hit, and finds it when any of that track's hits in the layer is a record of the seed's region. Hits lost to the 1 % module inefficiency are not in the count.

| Hits per event | 120 | 140 | 188 |
|---|---|---|---|
| Seeds | 24,764 | 24,825 | 24,798 |
| True hits | 147,131 | 147,541 | 147,317 |
| Window efficiency | 0.99995 +- 0.00002 | 0.99993 +- 0.00002 | 0.99993 +- 0.00002 |
| Lost: window, cut, expiry, clipping | 0 | 0 | 0 |
| Lost: overflow | 7 | 11 | 10 |
| Lanes per region | 1.66 | 1.67 | 1.67 |
| Records per region, mean (99 %) | 6.04 (7) | 6.05 (7) | 6.07 (7) |
| Long records | 0 of 248,870 | 0 of 250,919 | 0 of 251,204 |
| Lane bits per slot per lane, mean | 298 | 300 | 300 |
| Lane bits, 99 % (max), budget 1,600 | 1,152 (1,504) | 1,152 (1,536) | 1,152 (1,536) |
| Link load per event, mean (99 %, max) | 30.0 (42, 47) | 35.0 (47, 47) | 47 (47, 47) |
| Spy words per captured event, mean (99 %) | 127.0 (174) | 141.1 (185) | 173.2 (219) |
| Spy ring depth in 512K words (events) | 4,127 | 3,716 | 3,027 |

The target of 99 % at 120 hits is met, and the 120-hit run fails if it is not or if the 99 % point of the lane load exceeds 1,600 bits. All overflow losses are in layers 0 to 2, where a chip covers up to 0.054 rad and two tracks of one event sometimes share it with noise. Lane bits are counted per arrival slot, from headers (80), trailers (16), short (32) and long (48) records, over slots 3 onwards of each 500-event block. With 1 to 4 seeds per event and about six records a region, region overhead dominates, so the lane load is well below the architecture's estimate of 30 hits per lane.

Link load per event per link, in hits (40,000 link events per run):

| Hits | 10-14 | 15-19 | 20-24 | 25-29 | 30-34 | 35-39 | 40-44 | 45-47 |
|---|---|---|---|---|---|---|---|---|
| 120 | 16 | 539 | 4,712 | 13,509 | 14,011 | 5,971 | 1,132 | 110 |
| 140 | 0 | 39 | 795 | 5,220 | 12,723 | 13,226 | 6,233 | 1,764 |
| 188 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 40,000 |

The generator places track hits first and then noise on random modules, never above 47 hits on a link, so at 188 hits every link carries exactly 47.

The spy record of an event whose number is a multiple of 8 is packed as follows: one header word (Ah in bits 35..32, event number, hit and seed counts), three 24-bit hits in each pair of 36-bit words, two words per 64-bit seed, and for each lane one word with its symbol count followed by its region symbols two to a word. Idle symbols are not captured. The ring holds well over the required 1,800 events at both 120 and 140 hits.

## Decisions

The interface note leaves the following open. The model decides them as below, and the cases depend on them.

- A seed's full event number is e = S - ((S - field) mod 256) on 12 bits. The seed is expired when (S - field) mod 256 is above 3 or e is before the run's first event. The header carries this e, so a seed for a future event appears as an event 253 to 255 slots old.
- An expired region is its header with the expired bit and the trailer E000h (no flags, count 0). It is sent to every lane in its mask.
- A seed whose lane mask is zero sends nothing and counts in NO_LANE only, also when it is expired.
- The lane mask uses the phi windows of all six layers, inside the grid or not.
- CLIPPED counts every seed with good parity whose window covered more than eight bins in that layer, expired or not. The trailer's clipped flag is set when any layer of a live region was clipped.
- The z residual and the z cut use the full-width difference z - z_pred without wrapping. The window's z bounds are formed at full width before the 14-bit wrap of the row formula. After clamping, a window whose low column or row exceeds its high one reads nothing.
- An event is incomplete when any of the four links delivered no header for it, abandoned it, or closed it with a bad CRC, whatever the layer link masks.
- Hits on a link are sent in ascending order of the 24-bit hit word (module, chip, strip, z-segment).
- Seeds within a slot are sent in order of event and then seed number, at most five a slot (352 of 400 bits).
- A slot marker's count and CRC-8 cover every seed record sent in the previous slot, including one that arrives with a parity error. The CRC is taken over the bits as sent, so a bit flipped on the line gives one parity error and one marker error. The first marker after lock is not checked.
- After lock, a hit link discards words up to the next header without counting a framing error. An unknown control type is a framing error whenever the link is locked.
- A hit of an unused module or out of range counts in RANGE_ERRORS of its link. LAYER.HITS counts every hit written to the store, including those later pushed out of slot 3. EVENTS counts every event, complete or not.
- Records of a region are written in the order layer, bin read order, slot (newest first). Layers are read in parallel, so the testbench must compare a region's records as a multiset. Regions on a lane are in seed arrival order.
- Where more than four hits of one event land in one bin from more than one link, the hits that survive depend on arrival order. Their records are tagged Q (may appear) instead of R, and the trailer count in the file counts R and Q lines, so the testbench must check the count against the records received. With the committed geometry every bin is fed by one link, so no case contains Q lines. expect.txt then leaves out the lane record counters.
- expect.txt values are hexadecimal. LANEl.RECORDS and LONG_RECORDS include records dropped at the deadline, so they compare with RECORDS + DROPPED. TRUNCATED, DROPPED, SCRUBS, LATENCY_MAX and the status registers are not predicted.
- seed.txt lines read `slot S marker` and `slot D seed`, with the letters S and D. events.txt holds `E slots` and `X time action link` with the time in nanoseconds (hexadecimal) and the actions `hit_clock_stop` and `hit_clock_start`.
- The testbench locks every link before slot 0. The cases assume link offsets below 100 ns and a link back in lock within 1 us of its clock's return, and the model refuses a case that sends a word on a link in that time.
- config.txt writes all 256 module entries (unused ones with layer 7), the segment entries of modules in use and the bin-base entries of bins in use, 4,560 writes in all.

## Cases

`tools/gen_cases.sh` rebuilds every case from the model with a fixed seed, and `tools/gen_cases.sh --check` writes them to `build/model/cases` and fails if any committed case differs or is missing. Each file's first line names the command that wrote it, and events.txt describes the case.

| Case | Slots | What it exercises |
|---|---|---|
| smoke | 20 | 16 events at 120 hits, seeds 0 to 3 slots late. Wide z window and cut on layer 0 and wide phi window and cut on layer 5 give 19 long lane records and 5 clipped windows. |
| idle_gaps | 28 | 24 events of about 8 hits across the 12-bit event wrap (FF8h to 00Fh), link 3 empty in every third event, link 0's last hit and trailer a slot late twice |
| crc_error | 20 | bad trailer CRC on link 1 in event 6, a hit on unused module FEh, one seed with a bit flipped on the line |
| bin_overflow | 20 | six back-to-back hits in one layer 1 bin of event 5 (the seeded track's hit first, so it is pushed out), five in a layer 4 bin, and three hits of event 9 in the same bin and column read by a seed with the same parameters (DR-1) |
| seeds_late | 20 | four seeds per event, all exactly three slots late (DR-8) |
| seeds_own_slot | 20 | every seed in its own slot, link 1 at 47 hits in every event (DR-3) |
| expired | 20 | a seed four slots late and a seed two slots early |
| no_lane | 16 | a seed at phi = pi |
| link_drop_relock | 24 | link 2's clock stops at 9,800 ns and returns at 11,500 ns, events 10 to 12 lost on link 2 (DR-4) |
| relock_missed_event | 24 | link 2 loses framing in event 10 after a seeded track's hit, sends garbage into slot 11 and rejoins at event 12. The seed for event 10 arrives in slot 13. |

## Checks and what was not run

`make -C model test` runs 98 checks and prints `98 passed, 0 failed`. They include the CRC-12 and CRC-8 check values over "123456789" (F5Bh and F4h), table packing, one conversion worked by hand, bin survival, windows with clipping and clamping, lane masks across phi zero, 20,000 record round trips, the hit link receiver on bad CRC, framing loss, relock and clock stop, and the expected counters of every directed case. Each kind of check was seen to fail on a copy of the sources with one fault: a changed CRC-12 polynomial (1 failed), a bin store that keeps the oldest four hits (2 failed), a bin base one LSB high (the start-up range check stops the model), and reconstruction rounding off by one (3 failed). `gen_cases.sh --check` failed on an appended line and on a deleted case folder, and the efficiency run exits with an error at CUT_PHI 10 (efficiency 0.745).

Not done or not checked:

- No case has been run through the RTL testbench, so the decisions above are untested against hardware.
- Timing is outside the model. Truncation, latency, the E+4 hold and engine contention are left to the testbench.
- Domain resets other than a hit link's clock stop, seed link drops and event-number mismatches have no model support or case.
- Noise is uniform over the modules, with no clusters or jets, and seed resolution is assumed (0.1 mrad in phi0, 0.1 mrad/m in slope, 1 mm in z0, 0.002 in cot theta). The efficiency depends on both.
- With the committed cuts no record is long, so long records are covered only by the smoke case's widened settings.
- Cases are bit-exact on this machine. The geometry and generator use the C library's trigonometric functions, so another library could move a value at a rounding edge, which `gen_cases.sh --check` would report.
