Release notes
=============

Version 1.0
-----------

This is the first release of the region-of-interest hit extractor for the LFE5U-85F,
speed grade 7, CABGA554. It files the hits of four front-end links in six layer bin stores
that hold the last four events, answers up to four seeds an event with regions on four
output lanes within 2 us, captures every eighth event in the SRAM spy, and is run from a
host over gigabit Ethernet. The release is the RTL of f7bb7b9. The pin plan has been
frozen since bc84bfc. The board-side figures are in doc/handoff.rst and the host's
procedures in doc/user_guide.rst.

.. list-table:: Identification registers
   :header-rows: 1

   * - Address
     - Name
     - Content
   * - 0000h
     - ID
     - 4A524F49h
   * - 0001h
     - VERSION
     - 00010000h, the major version in bits 31..16 and the minor in bits 15..0, so 1.0
   * - 0006h
     - BUILD
     - the first 32 bits of the SHA-256 of the RTL sources in the order of
       ``flow/rtl.f``, computed by ``tools/flow.sh`` and checked in the netlist by
       ``tools/check_build.py``. 7FFA2042h for the sources of f7bb7b9

Every figure of a run in these notes is in the table at the end, with the run or commit
that made it. The closing place-and-route run (run 23) and the final full-load, test and
gate runs on f7bb7b9 are not recorded yet, and their rows are marked *pending*.


Changes that close earlier limits
---------------------------------

The design reached its final form after place-and-route run 19 (RTL of 86579de). The
changes below close limits of that RTL:

- **Window efficiency.** Layers 2 and 5 file their hits in interleaved groups of two bins
  (layer register INTERLEAVE at 0Dh, 0, 0, 1, 0, 0, 1 in the default grid), with
  STRIP_SPLIT 2, 2, 2, 2, 1, 0 and windows trimmed to WIN_PHI 320, 180, 140, 120, 120,
  120 and WIN_Z 10, 10, 10, 14, 14, 14. The 99 % target is met on the model at the
  requirements' lane load with the dense generator as well as the uniform one. The trimmed
  windows lose about one hit in a million (doc/spec.rst, Bin grid and efficiency).
- **SRAM read with a 100 MHz part.** Every SRAM I/O register runs on tx_fast (200 MHz),
  and the read data are taken on the falling tx_fast edge. The read closes with 1.20 ns
  setup and 0.70 ns hold for any part with tKHQV up to 6.2 ns and tKHQX of at least
  0.8 ns, and the turnarounds keep 4.30 ns (write then read) and 6.80 ns (read then
  write) at one idle cycle (doc/io_timing.rst, SRAM).
- **Seed link eye placement.** A DELAYF on the seed data is stepped over its 128 taps in
  an eye search before every lock, and the tap is set in the eye found, half a bit from the
  failing taps when the eye is cut by an end of the line. The result reads as EYE
  (0189h). The link locks at most 94 us after its reset, and the seed link budget keeps
  0.44 ns a side (doc/interface.rst, Seed link).
- **RGMII receive mode.** The receive pins pass through DELAYG in ``SCLK_CENTERED`` mode,
  and the design expects the PHY's internal receive clock delay on. The budget keeps
  0.63 ns, and the PHY's data may change 2.0 ns after a clock edge with a skew of -0.8 to
  +0.8 ns (doc/io_timing.rst, RGMII).
- **Spy freeze.** A record that starts up to the cycle after the freeze (F + 1) is written
  whole, or closed as truncated and counted in ``DROPPED`` when it runs past F + 255, and a
  later one is not started. The ring stops at the freeze marker, and a core reset alone
  re-arms it (doc/spy.rst). The four freeze cases that were listed misses pass.
- **Register bus address paths.** Each unit group decodes its own registered copy of the
  bus, so no path runs from the core bridge's address into a far enable. A transfer takes
  one more core cycle, about 0.45 us for a core register (doc/spec.rst, Register bus in
  the core).
- **Filing.** Each layer takes two hits a cycle from the links, and a layer's marker is
  released in the cycle after the last trailer's pop, which shortens the time from an
  event's last trailer to its region headers (doc/spec.rst, Trailer to header, DR-48).

``tests/known_misses.txt`` lists no miss at f7bb7b9.


Known issues
------------

The list follows the known issues of the README. The per-module hit mask and the per-bin
occupancy counters that the requirements ask for after the first release are not part of
1.0 (issue 6).

1. **Truncation of own-slot seeds at full load.** A seed that arrives in its own event's
   slot behind a link with 47 hits misses its deadline by 16.7 core cycles by the budget of
   doc/spec.rst, so its region is truncated and flagged. About half of its wait comes from
   the requirements' timing (59.2 core cycles) and half from the design's trailer-to-header
   time (59.9), which would have to fall to 42.2 cycles for such a region to fit on an idle
   lane. Most truncated regions at full load are of this kind.
2. **Thin timing margins.** The core and lane clocks close with little margin, and the
   hit router and the query side meet their out-of-context target of 107 MHz by a few
   MHz. A seed of the placer can miss where another meets.
3. **Same-PLL toggle tolerance.** The lane toggle that the lanes and the SRAM controller
   take on the falling tx_fast edge tolerates 1.20 ns of tx_fast ahead of lane, a known
   limit 0.05 ns below a quarter of the fast period, and 0.90 ns after the assumed PLL and
   clock tree skews. nextpnr times neither the paths between the two clocks nor the skew of
   their trees (doc/clocks.rst, Transfers between lane and tx_fast).
4. **Output lane margin.** The output lane budget closes with 0.10 ns a side at the
   fitter's receiver, after three assumed figures of the main PLL and its clock trees
   (phase error, duty-cycle error at the falling edges and tree skew) that no tool bounds
   (doc/io_timing.rst, Output lanes).
5. **Pad figures assumed.** Every pad figure is from a document or assumed: the SRAM's and
   the FPGA's LVCMOS33 pad timing, the DELAYF tap of 25 ps and its drift after the search,
   the PHY's receive window, the edge clock bridge of hit link 1, and the SRAM tristate
   register beside the ODDRX1F. No tool checks pad timing, and nothing was measured on a
   board (doc/io_timing.rst, Open points).
6. **The later change is not built**: the per-module hit mask and the per-bin occupancy
   counters.
7. **Block RAM above the plan.** The design uses 176 of 208 DP16KD against the
   requirements' estimate of 148, for the table copies, the multicast buffers and the link
   FIFOs (DR-10, DR-20).
8. **Scrub visit period under the held switch pattern** (DR-24). The period is derived as
   90.4 events against the limit of 124, and the longest measured period leaves a margin
   of 1.09. The budget still takes the layer release from the trailer-to-header time
   before the filing change, which errs on the safe side.
9. **Legalisation stalls.** The placer's strict legalisation loops without end when a cell
   finds no legal site in its region. ``flow/pnr.sh`` stops such a seed after 20 minutes
   (``PNR_LEGALISE_LIMIT``) and the report names it. Seed 1 of run 22 stalled.
10. **Slow spy readout.** The readout goes through the register window at two bus
    transfers a word, several times slower than a stream from the SRAM into the reply
    frames would be.


Not run
-------

- No board has been built. Every pad figure is from a document or assumed, and no tool
  checks pad timing.
- Timing is nextpnr's own single corner.
- The full-load runs used one Verilator seed.
- Only the smoke case runs on the gate-level netlist.
- No routed run of the SRAM pins on tx_fast, the lanes' pin registers, the seed DELAYF or
  the RGMII DELAYG is recorded yet. Four routed rows of doc/io_timing.rst wait for run 23,
  and ``python3 tools/io_budget.py --require-closed`` fails on them until then.
- The efficiency figures are from the bit-exact model. No testbench measures efficiency on
  the RTL.


Figures
-------

Rows marked *pending* keep the value of the earlier run named in the row until the runs on
f7bb7b9 replace them.

.. list-table:: Run figures of release 1.0
   :header-rows: 1

   * - Figure
     - Value
     - Run or commit
   * - Every clock met, hold too, on the committed seed and at least one other
     - seeds 2 (committed), 1, 3, 4 and 5 of six meet every clock, no hold violation
       reported, sign-off report PASS. Seed 6 misses the core at 78.0 MHz
     - *pending*, run 23 on f7bb7b9. Value of run 19 (runs/pnr-19-query-paths.md, 86579de)
   * - Core and lane clocks on the closing seeds (issue 2)
     - core 83.8 to 91.0 MHz (83.8 on seed 2), lanes 102.8 to 109.5 MHz
     - *pending*, run 23. Value of run 19
   * - Every clock crossing listed, synchronized and bounded in the routed delays
     - 41 of 41 rows within their bounds on seeds 2 and 1
     - *pending*, run 23. Value of run 19
   * - Routed I/O paths within their budgets
     - every path within its budget, 36 of 36 SRAM data pins on their tristate registers
     - *pending*, run 23. Value of run 19, seed 2
   * - Bitstream packs
     - all six seeds pack, 1.74 MB compressed on seed 2
     - *pending*, run 23. Value of run 19
   * - Block RAM (issue 7)
     - 176 of 208 DP16KD, 61,821 of 83,640 LUT sites (74 %)
     - *pending*, run 23. Value of run 19, seed 2
   * - Register bus address paths
     - run 19's paths from ``u_core_bridge.t_addr`` (11.4 to 12.8 ns) gone from the worst
       lists of every seed. Core 94.0, 80.9, 73.0 and 82.8 MHz on seeds 2, 1, 3 and 4,
       seed 3 missing on two reset copies that dca8807 fixes
     - run 21 (runs/pnr-21-bus-copies.md, 4900780)
   * - Legalisation (issue 9)
     - seed 1 stalled in legalisation
     - run 22, no record committed
   * - Every port has its pin and I/O standard
     - 165 of 259 I/O, 20 LVDS output pairs on A/B sites, pin test 21 of 21
     - bc84bfc, ``tools/test_pinplan.sh``
   * - A region's last hit leaves its lane within 2 us at full load, and input never stalls
     - both full-load runs pass, latest record 1,958.7 ns after its seed, none above 2 us
     - *pending*, ``make fullload`` on f7bb7b9. Value of runs/fullload-09.md (6355b1e and
       the RTL of 86579de)
   * - Truncated regions at full load, 120 and 140 hits (issue 1)
     - 2,134 and 2,366 of about 6,600
     - *pending*, ``make fullload`` on f7bb7b9. Value of runs/fullload-09.md
   * - The same with two hits a layer a cycle, without the interleave
     - 2,064 and 2,119. Own-slot seeds 1,465 of 1,613 and 1,534 of 1,635. Least
       trailer-to-header 736.4 ns (766.4 before)
     - runs/fullload-10.md, ea67a69
   * - The same with the interleave, without two hits a layer a cycle
     - 2,298 and 2,587, engine allowance 640 and 560 of 670 ns needed
     - runs/model-load-04.md, cae9989 and 560a9f5
   * - Hit router and query side alone, against 107 MHz (issue 2)
     - hit router 113.2 and 118.8 MHz on seeds 1 and 2, query side 115.6 and 109.5 MHz on
       seeds 1 and 5
     - runs/fullload-10.md (ea67a69), runs/model-load-04.md
   * - 99 % window efficiency at 120 hits per event
     - dense generator 0.99339 at 120 hits and 0.99291 at 140, uniform 1.00000, 10,000
       events each
     - runs/model-load-04.md, ``jroi_model efficiency``
   * - Loss to the trimmed windows
     - 5 hits of 3.8 million over ten uniform and ten dense seeds, at most 7e-6 a seed
     - runs/model-window-01.md, model of 7066b5e
   * - Seed eye placement
     - 11 of 11 seed_eye runs pass, tap at the centre of the bit at every offset from
       -1250 to 1250 ps. I/O unit testbench 9 of 9
     - runs/seed-eye-02.md, 4b4a828
   * - Seed link relock
     - reset_seed passes with seeds sent again after the 94 us bound
     - runs/seed-eye-02.md, 4b4a828
   * - RGMII receive at the PHY skew limits
     - rgmii_skew_early and rgmii_skew_late (-0.8 and +0.8 ns) pass
     - runs/seed-eye-02.md, 4b4a828
   * - SRAM turnarounds at one idle cycle
     - sram_turn_fast and sram_turn_slow pass, 40 writes and 40 reads each
     - doc/design_review.rst DR-72 and DR-73, ``bash tb/unit/io/run.sh``
   * - Spy freeze
     - spy unit testbench 25 of 25, no listed miss, 16 planted spy faults caught
     - runs/spy-freeze-02.md
   * - Top-level testbench covers 90 % of the RTL lines
     - 32 of 32 cases pass, 98.2 % (3,380 of 3,442 lines)
     - *pending*, ``make tb`` on f7bb7b9. Value of 86579de, ``tools/run_tb.py --coverage``
   * - Smoke test passes on the synthesized netlist
     - passes, 1,032 s after a 270 s build
     - *pending*, ``make gate`` on f7bb7b9. Value of runs/gate-01-netlist-smoke.md, 86579de
   * - No unknown control output after reset in a four-state run
     - the Icarus run with traffic passes, seed link up and slots from 43 us
     - runs/seed-eye-01.md
   * - CI from a clean checkout
     - 18 of 18 checks in about 19 minutes, four listed misses in the spy unit step
     - *pending*, ``make test`` on f7bb7b9. Value of a clean clone of df859ec
   * - Planted faults caught
     - M1 to M7
     - ``tools/mutants.py run``, runs/spy-freeze-02.md and runs/fullload-10.md
   * - Pad budgets
     - 9 tables, every margin met, 4 routed rows to fill
     - ``python3 tools/io_budget.py`` at f7bb7b9
   * - Scrub visit period (issue 8)
     - 113.4 events at most against 124
     - store unit testbench at 6716f1b (doc/spec.rst, DR-24)
   * - Spy readout (issue 10)
     - 61.7 us for 256 words, about 240 ns a word, about 150 ms for the whole ring
     - ``tb/unit/spy/run.sh readout`` at 97f8c93
   * - Spy ring of about 1,800 events
     - 1,863 events at the 140-hit bound of the budget
     - doc/spy.rst (Depth), from the model runs
   * - Protocol models
     - four Murphi runs pass, each of eight removed rules gives its counterexample
     - doc/protocol.rst
