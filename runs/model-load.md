# Reference model: lane load with dense clusters

The uniform generator puts about six records in a region and about 300 bits on a lane per slot, so it never loads a lane near the 1,600-bit budget. The requirements expect about 30 global hits per lane per event. We added a dense generator mode to the model that reaches that load at 120 hits per event, measured it over 10,000 events at 120 and 140 hits, and wrote new directed cases for the dense mode, link skew, an event-number jump and the four domain resets. Every figure below comes from `make -C model load` and `jroi_model efficiency` on this machine.

## Dense generator

`jroi_model efficiency --generator dense` (and the `dense` and full-load cases) changes the generator as follows. The default stays `uniform` and gives the same events as before, which the unit test checks.

- Each event has four core tracks, drawn from the tracks that cross at least four layers. The cores are the seeds of the event, so the event has four seeds unless fewer tracks qualify.
- In every layer that a core track crosses, Poisson(3.0) extra hits are added. Each is the first crossing of a copy of the core track with phi0 moved by a Gaussian of 0.5 mrad and cot theta by a Gaussian of 0.002, as in the core of a jet. They count as noise for the efficiency.
- Tracks, then clusters, then uniform noise fill the event, within 120 (or 140) hits and 47 hits per link.
- A seed whose four legal slots already hold five seeds is left out, because four seeds an event fill the seed link to 80 %.

We tuned the mean cluster size on 2,000 events at 120 hits (seed 120). With a spread of 1 mrad, a third of the cluster hits fail the cut, and the lane stays below 25 hits, so we narrowed it to 0.5 mrad.

| Spread (mrad) | Cluster hits per layer | Records per region | Lane hits per event | Efficiency |
|---|---|---|---|---|
| 1.0 | 2.0 | 14.2 | 23.3 | 0.963 |
| 1.0 | 3.0 | 16.1 | 26.2 | 0.923 |
| 0.5 | 2.5 | 17.3 | 28.5 | 0.937 |
| 0.5 | 3.0 | 18.0 | 29.6 | 0.908 |
| 0.5 | 3.5 | 17.9 | 29.5 | 0.882 |

Above 3.0 the lane load stops growing, because the event runs out of hits (four cores x six layers x three hits plus about 52 track hits already exceed 120) and more hits are pushed out of their bins.

## Results

Lane load is counted per arrival slot, which is what one lane must send in one microsecond, and per seed event. Bits are headers 80, trailers 16, short records 32 and long records 48. The uniform column is the run in model-efficiency.md.

| 10,000 events | Uniform, 120 | Dense, 120 | Dense, 140 |
|---|---|---|---|
| Seeds | 24,764 | 39,426 | 39,391 |
| Window efficiency | 0.99995 | 0.90965 +- 0.00059 | 0.90146 +- 0.00062 |
| Lost: overflow | 7 | 21,154 | 23,056 |
| Lost: window, cut, expiry, clipping, no lane, link loss | 0 | 0 | 0 |
| Records per region, mean (99 %) | 6.04 (7) | 17.95 (24) | 18.81 (25) |
| Lanes per region | 1.66 | 1.66 | 1.67 |
| Lane hits per event per lane, mean (99 %, max) | | 29.4 (75, 88) | 30.8 (78, 92) |
| Lane hits per slot per lane, mean (99 %, max) | | 29.4 (81, 111) | 30.8 (83, 111) |
| Lane bits per event per lane, mean (99 %, max) | | 1,097 (2,784, 3,200) | 1,144 (2,880, 3,328) |
| Lane bits per slot per lane, mean (99 %, max) | 298 (1,152, 1,504) | 1,097 (2,976, 4,032) | 1,144 (3,040, 4,032) |
| Lane slots above 1,600 bits | 0 | 8,512 of 39,760 (21.4 %) | 9,073 of 39,760 (22.8 %) |
| Long records (DR-2) | 0 | 0 of 1,174,495 | 0 of 1,233,535 |
| Link load, mean (99 %) | 30.0 (42) | 30.0 (47) | 35.0 (47) |
| Spy words per captured event, mean (99 %) | 127.0 (174) | 230.1 (302) | 250.4 (320) |
| Spy ring depth (events) | 4,127 | 2,278 | 2,093 |

From the 120-hit report:

```
window efficiency 0.90965 +- 0.00059
  lost, overflow              21154  0.09035
  layer 0 efficiency 0.85607 of 39047
lane hits per event per lane: mean 29.36, 99% 75, max 88
lane bits per slot per lane: mean 1096.7, 99% 2976, max 4032, budget 1600
lane bits per slot histogram (bits: lane slots): 0:6222 200:848 400:1704 600:8269 800:2931 1000:1689 1200:4070 1400:5131 1600:1546 1800:1529 2000:2373 2200:1420 2400:552 2600:566 2800:528 3000+:382
FAIL: window efficiency 0.90965 below the target 0.99000
FAIL: lane bits 99% point 2976 above the 1600-bit budget
```

`make -C model load` therefore fails, and it stays that way until the design changes. We draw these conclusions:

- At the lane load of the requirements the window efficiency is 0.910, against the 99 % target. Every loss is overflow. A region of 18 records holds three hits a layer inside a road of about 1.5 mrad, and at the committed geometry a bin is one chip (54 mrad wide in layer 0), so the seeded track's hit shares one four-slot bin with its cluster. The bin keeps the newest four, so the true hit is lost whenever four later hits land in its chip. Layer 0 loses most (0.856), layer 5 least (0.937). The fix belongs to the bin store or the bin grid (bins smaller than a chip in the inner layers, or more slots a bin), not to the windows or cuts, which lose nothing.
- The mean lane load is 1,097 bits of 1,600 (69 %), close to the 84 % that the architecture derives for 30 hits and four regions, but the load per lane and slot is lumpy. With four seeds and 1.66 lanes a region, a lane gets zero to four regions a slot, so 21 % of lane-slots exceed 1,600 bits and the 99 % point is 2,976. Whether the 2 us deadline absorbs this by spreading regions over the next slot is a timing question, which the full-load run must answer (truncated hits by seed delay). The model cannot.
- No record is long with the committed cuts (|dphi| at most 72 of 511, |dz| at most 56 of 127), so DR-2's long-record share is zero at both loads.
- The spy ring still holds more than the required 1,800 events, 2,093 at 140 hits.

## New cases

`tools/gen_cases.sh` writes these with seeds 11 to 17. Every existing case is unchanged bit for bit.

| Case | Slots | What it shows |
|---|---|---|
| dense | 20 | 16 dense events at 120 hits, four seeds each, 0 to 3 slots late, 1,761 lane records (27.5 a lane and event) |
| skew_deadlock | 22 | layer 3 fed by links 0 and 1 alone (LINK_MASK 3h), link 1 at 47 hits an event, so link 0 starts each event two words before link 1 ends the last. Slot 13 sends two seeds for event 13 first, then seeds for events 11 and 12, and last a legal seed for event 10 (at about 910 ns). The regions are those of an ordinary run. |
| event_jump | 35 | every hit link stops its clock 400 ns into event 8 for 1 us and returns in slot 11 at header 108h, 256 above event 8, with the tag and column of event 8's stale hits. Seeds for event 8 (incomplete, with its filed hits), event 108h with event 8's parameters (expired), events 10Ch and 10Dh (expired), and events 117h to 11Bh (ordinary). |
| reset_core | 100 | core reset 400 ns into slot 6, an access in the first cycle after it, then the other 73 accesses that rewrite the layer and lane registers, 1 us apart, and run set 2 us after the last one (slot 82). Expired seeds for events 79 to 81, ordinary seeds for events 92 to 95. |
| reset_link | 24 | link 2 reset after the header and eight hits of event 9, silent for event 10, rejoins at event 11. Events 9 and 10 are incomplete. |
| reset_seed | 24 | seed domain reset 700 ns into slot 8. The markers of slots 9 and 10 are lost, no seed is sent in those slots, and the first marker after lock is not checked. |
| reset_lane | 24 | lane reset 500 ns into slot 9. Every region is expected as in an ordinary run, and the lane counters are not predicted. |

seeds_three_late_busy was not written, because seeds_late already sends four seeds an event, each exactly three slots late, with both engines busy at the end of the slot.

The event-number jump follows the specification rather than filing at the jump number. The header of 108h is the one that starts the jump, so the sequencer drains, scrubs every layer for 1,024 cycles and drops every event that arrives meanwhile, including 108h. The model therefore files nothing from slot 9 to slot 22 (events up to 114h are dropped for certain), treats slots 23 and 24 as unknown, and files from slot 25 with empty stores. The seed for 108h is expired, which is also what shows that event 8's stale hits never appear. As built, the engine holds such a seed instead of answering it (DR-25), so this case is expected to fail on the RTL until that is fixed.

The core reset is modelled the same way: events 0 to 5 are filed and then cleared, slots 6 to 18 are dropped, slots 19 and 20 are unknown, and slots from 21 on are filed. Counters count from slot 7, because the core reset clears them. The layer and lane registers return to zero with the core, so the case rewrites them through `access` lines, lane edges, radii and phi windows first. The seeds for events 16 to 18 arrive in slots 19 to 21, when those 20 registers are back, and are answered expired. The seeds for filed events arrive from slot 31, after the last access is due at 25,750 ns.

## Decisions added

These extend the Decisions list of model-efficiency.md, and the new cases depend on them.

- A seed may carry a rank that places it ahead of the order by event and seed number within its slot. Only skew_deadlock uses it.
- events.txt carries `X t reset m [R a [v] | W a d]` and `X t access W a d` lines as the testbench reads them. A host reset of a domain lasts 64 eth_clk cycles (512 ns) from the action time, and the link or seed link is taken to be back in lock 1 us after that, like a clock return. A reset of a hit link counts no clock loss.
- Where the outcome depends on timing that the model does not know, the cases place no seed on the events concerned, and the model refuses a case that does, or that sends a seed while the seed link is in reset. No Q record was needed. expect.txt leaves out every counter that such events or the reset itself make uncertain: EVENTS, EVENTS_INCOMPLETE, EVENTS_DROPPED, LINKk.HITS, EVENT_MISMATCHES and EVENTS_SKIPPED, and LAYERl.HITS and OVERFLOWS in event_jump; all LINKk counters as well in reset_core; SEED.FRAMING_LOSSES and CLOCK_LOSSES in reset_seed; every LANEl counter in reset_lane.
- A seed whose event was dropped, never sent, or cleared by a jump or a core reset before the seed arrived is expired, as is a seed of more than three slots.
- `tools/gen_cases.sh` builds the model in `build/model` unless `MODEL_BUILD` names another folder.

## Full-load stimulus

`tools/gen_cases.sh --full-load DIR` writes full_load_120 and full_load_140 into DIR, each 1,000 dense events with link 2 at 47 hits in every event and the seed delay at 0 slots for events 0 to 249, then 1, 2 and 3 slots for each following quarter. Both cases together took 31 s of wall time (28 s of CPU) on this machine, 3.1 MB and 3.3 MB. The script fails if a file of either case is missing or empty. The cases are not committed, and no testbench run of them has been made.

## Checks and what was not run

`make -C model test` gives `139 passed, 0 failed`. The new checks cover the dense generator's limits and four cores an event, the uniform generator's independence from the cluster settings, every new case (runs, fits 40 slots, trailer counts, and one property each), and two refusals. Each was seen to fail on a copy of the sources with one fault: seed rank ignored (skew_deadlock order, 1 failed), expiry ignoring dropped events (event_jump and reset_core, 2 failed), the unknown-event refusal removed (1 failed), the cluster hit and link limits removed (1 failed), and the seed-reset refusal removed (1 failed). `gen_cases.sh --check` failed on a line appended to tests/cases/dense/expect.txt and on a missing reset_seed folder, `--full-load` failed without a folder, on a folder it cannot create, and on a file list that names a missing file.

Not done or not checked:

- No new case has been run through the RTL testbench. The reset and jump cases rest on timing that the model assumes: a full scrub of 1,024 core cycles plus less than about 1.2 us of drain and crossing after a jump or core reset, a register access (write and read-back) shorter than about 320 ns so that the reset_core rewrites finish before slot 31, and relock within 1 us of a reset. If the RTL scrubs for 2,048 cycles, as the architecture once assumed, event_jump and reset_core will fail.
- The testbench offsets links 2 and 3 by 120 and 180 ns, while model-efficiency.md says the cases assume less than 100 ns. The new cases keep every word at least 100 ns clear of a clock stop or reset in testbench time, but the model's own relock check does not add the offsets.
- The dense mode misses the 99 % efficiency target (0.910 at 120 hits) and its lane load exceeds 1,600 bits in 21 % of lane-slots. Both are listed as failures of `make -C model load`.
- The clusters are a tuned model of jet cores, not a physics simulation. The efficiency loss depends strongly on their spread and size, as the tuning table shows.
- Seeds in flight during a seed or core reset are not tested, because the model cannot say which of them the receiver had taken.

## Testbench runs of the jump and reset cases

The first testbench runs showed that two of the timing assumptions above were wrong, both in the cases and not in the RTL.

- event_jump stopped every hit clock for 500 ns, and the model counted each stop as a clock loss. The clock monitor declares a clock lost only after 64 core cycles (800 ns) without an edge (doc/clocks.rst), so the links stayed up, and the header of event 108h inside the unfinished event 8 ended it as a framing error. The testbench read `LINK0.CLOCK_LOSSES 0` and `LINK0.FRAMING_LOSSES 1` on every link, and both regions of event 8 ended with trailer `f000` instead of `e804`. The stop now lasts 1 us, nothing is sent for events 9 and Ah, and the links return in slot Bh at header 108h.
- reset_core assumed an access (write and read-back) of at most 320 ns. It takes about 800 ns, so the 74 accesses ran until about 67 us (slot 42h), and every seed after the reset met a half-written configuration: wrong lane masks for the expired seeds and missing records for the others. Run is now set only after the last access, so no seed meets a partial configuration, and the expired seeds are for events dropped while run was clear. The case needs 100 slots, so the model test allows that many for reset_core alone.

| Case | Errors before | Errors after | What is left |
|---|---|---|---|
| event_jump | 10 | 0 | |
| reset_core | 35 | 8 | LANEl.REGIONS and RECORDS count the regions sent before the core reset (DR-30) |

`make -C model test` gives `139 passed, 0 failed`, and `tools/gen_cases.sh --check` matches. Every other case is unchanged bit for bit.

## Event mismatches after a relock

The model wrote `EVENT_MISMATCHES` 0 on every link. The first testbench runs of the two relock cases read 1 on link 2:

```
FAIL link_drop_relock (37 s) 1 errors, first: ERROR 1876683.6 ns: expect.txt line 52: LINK2.EVENT_MISMATCHES (0145) reads 00000001, expected 00000000
FAIL reset_link (36 s) 1 errors, first: ERROR 1876683.6 ns: expect.txt line 52: LINK2.EVENT_MISMATCHES (0145) reads 00000001, expected 00000000
```

The RTL follows the specification. Link 2 was back when an event that it did not send opened (C in link_drop_relock, A in reset_link), so it was expected for that event, and its next header counted once. In both cases that event opened inside the model's own 1 us relock allowance, so the count depended on the relock time. In reset_link the reset ends at 9,912 ns and relock alone takes 16 idle words (320 ns), so event A opened at least about 230 ns after its slot start.

The model now applies the event-number check to every link:

- A link is expected for an event when it is back before the event opens. The model places the opening within 500 ns of the slot start, a return from a clock stop or a reset within 1 us of the clock's return or the end of the reset, and a relock after a framing loss 16 idle words after the link's last word, plus up to 200 ns of testbench link offset.
- A header above the next event counts once when the link was expected for any event that it skipped. A header below the event being filed is discarded and counts once when the link is expected for that event.
- A case whose count depends on these times is refused, and so is a link that sends the header of an event that may open before the link is back.
- Headers of events that are dropped or whose fate is unknown are left out. event_jump and reset_core do not predict the link counters.

Both cases now give an exact count:

- link_drop_relock: the clock of link 2 returns at 11,000 ns instead of 11,500 ns (given for the case in model-efficiency.md), so it is stopped for 1.2 us. Link 2 is back before event C can open, so the header of D counts one mismatch whether or not the link was back when B opened. The link words and seeds are unchanged.
- reset_link: link 2 is silent for events A and B and rejoins at C. A may open inside the allowance, but B opens after it, so the header of C counts one. Events 9 to B are incomplete. If link 2 is back for A, A waits two slots for the header of C, which the 512-word link FIFOs hold. The seeds are unchanged, with event A's in slot C and event B's in slot B.

| Case | LINK2.EVENT_MISMATCHES before, model / RTL | After, model / RTL | Testbench after |
|---|---|---|---|
| link_drop_relock | 0 / 1 | 1 / 1 | pass |
| reset_link | 0 / 1 | 1 / 1 | pass, no region truncated |
| smoke | 0 / 0 | 0 / 0 | pass |

`make -C model test` gives `164 passed, 0 failed`, and `tools/gen_cases.sh --check` matches, with every other case unchanged bit for bit. The new checks cover the check on its own (headers in order, a newer header over two events, an older header, both in turn, a header before the counters start, a relock before and after the skipped opening, and two refusals), link_drop_relock refused with its old return time, the count of 1 in both cases and 0 in every other case. They were seen to fail with no count for a newer header (5 failed), no count for an older header (2 failed) and without the relock-time refusal (2 failed).

Not checked:

- The testbench reports only the counter, so which of the two outcomes the RTL took for event B in link_drop_relock and event A in reset_link was not seen.
- The 500 ns opening bound is a model assumption. The specification gives no figure, and only the relock cases have been run against it.
- No case sends a header below the event being filed, so that rule is covered by the unit checks alone.
