Release notes
=============

Version 1.0
-----------

This is the first release of the region-of-interest hit extractor for the LFE5U-85F,
speed grade 7, CABGA554. It files the hits of four front-end links in six layer bin stores
that hold the last four events, answers up to four seeds an event with regions on four
output lanes within 2 us, captures every eighth event in the SRAM spy, and is run from a
host over gigabit Ethernet. The pin plan has been frozen since bc84bfc. The figures below
come from the RTL of 86579de and the runs named with them. The board-side figures are in
doc/handoff.rst and the host's procedures in doc/user_guide.rst.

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
     - the first 32 bits of the SHA-256 of the RTL sources listed in ``flow/rtl.f``, set by
       the flow at synthesis

BUILD lets a host tell which sources a bitstream was built from. The RTL of 86579de and the
register map of doc/interface.rst do not have it yet, so on the bitstream of run 19 the
address reads 0, like every address outside the map.

The per-module hit mask and the per-bin occupancy counters that the requirements ask for
after the first release are not part of 1.0 (known issue 8).


What is met
-----------

Every figure of a run in these notes is in the two tables below, with the run or commit
that made it.

.. list-table:: Targets met
   :header-rows: 1

   * - Target
     - Figure
     - Run or commit
   * - Every clock met, hold too, on the committed seed and at least one other
     - seeds 2 (committed), 1, 3, 4 and 5 of six meet every clock, core 83.8 MHz on seed
       2, no hold violation reported, sign-off report PASS
     - runs/pnr-19-query-paths.md
   * - Every clock crossing listed, synchronized and bounded in the routed delays
     - 41 of 41 rows within their bounds on seeds 2 and 1
     - runs/pnr-19-query-paths.md
   * - Routed I/O paths within their budgets
     - every path within its budget, 36 of 36 SRAM data pins on their tristate registers
     - run 19 seed 2, doc/io_timing.rst
   * - Bitstream packs
     - all six seeds pack, 1.74 MB compressed on seed 2
     - runs/pnr-19-query-paths.md
   * - Every port has its pin and I/O standard
     - 165 of 259 I/O, 20 LVDS output pairs on A/B sites, pin test 21 of 21
     - bc84bfc, ``tools/test_pinplan.sh``
   * - A region's last hit leaves its lane within 2 us at full load, and input never stalls
     - both full-load runs pass at 130.4 and 142.2 M hits/s at the pins, latest record
       1,958.7 ns after its seed, none above 2 us
     - runs/fullload-09.md, 6355b1e and the RTL of 86579de
   * - 99 % window efficiency at 120 hits per event
     - 1.00000 over 10,000 events with the uniform generator (missed with the dense one,
       known issue 3)
     - runs/model-load-03.md
   * - Top-level testbench covers 90 % of the RTL lines
     - 32 of 32 cases pass, 98.2 % (3,380 of 3,442 lines)
     - 86579de, ``tools/run_tb.py --coverage``
   * - Smoke test passes on the synthesized netlist
     - passes, 1,032 s after a 270 s build
     - runs/gate-01-netlist-smoke.md, 86579de
   * - No unknown control output after reset in a four-state run
     - the Icarus run with traffic passes
     - 86579de
   * - Spy ring of about 1,800 events
     - 1,863 events at the 140-hit bound of the budget
     - doc/spy.rst (Depth), from the model runs
   * - Protocol models
     - four Murphi runs pass, each of eight removed rules gives its counterexample
     - doc/protocol.rst
   * - Planted faults caught
     - M1 to M7
     - ``tests/mutants.tsv``
   * - CI from a clean checkout
     - 18 of 18 checks in about 19 minutes, four listed misses in the spy unit step
     - ``make test`` on a clean clone of df859ec


Known issues
------------

The numbers are those of the README's known-issues list, which holds the full text.

.. list-table:: Known issues
   :header-rows: 1

   * - No.
     - Issue
     - Best figure and run
     - What limits it
   * - 1
     - Small core and lane margins, one seed of six misses
     - core 83.8 to 91.0 MHz and lanes 102.8 to 109.5 MHz on the five closing seeds, seed
       6 at 78.0 MHz (runs/pnr-19-query-paths.md)
     - the register bus address into the table access registers of converter pair 0
       (12.83 ns on seed 6), at 74 % of the LUT sites
   * - 2
     - The query side meets its target alone by little
     - 108.3 to 114.8 MHz against 107 on seeds 1 to 5 (runs/ooc-query-04.md, e1f82ca)
     - placement alone moved the unit from 99 to 118 MHz across netlists
   * - 3
     - Efficiency missed at the requirements' lane load
     - 0.984 with the dense generator at 120 hits (runs/model-load-03.md)
     - bin overflow at four slots a bin. About two other hits share the seeded hit's
       superstrip where 99 % allows 1.29, layer 2 limits at 0.952, and narrower bins
       would take about eight times the bins of layer 2
   * - 4
     - Truncation at full load
     - 2,134 and 2,366 of about 6,600 regions truncated at 120 and 140 hits
       (runs/fullload-09.md)
     - seeds in their own event's slot behind the 47-hit link miss the deadline by 19.1
       core cycles by the budget, and the hit router is busy about 75 of 80 cycles an
       event at 140 hits
   * - 5
     - Little margin in the link reset cases
     - about 100 ns between link 2's last hit and the reset in reset_link
     - the model predicts the filed hits without the time through the receiver
   * - 6
     - Open points of the external timing budget
     - SRAM read -1.00 ns with tKHQV 5.0 ns, seed link 0.28 ns and RGMII receive 0.63 ns
       before their open terms (``tools/io_budget.py`` at 622b5d4, which fails with
       ``--require-closed``)
     - assumed pad figures, no delay element placing the seed link's sampling edge, none
       on the RGMII receive data, and the SRAM tristate register beside the ODDRX1F not
       shown on a board
   * - 7
     - Slow spy readout
     - about 240 ns a word, 61.7 us for 256 words (spy testbench at 97f8c93)
     - the register window, two bus transfers a word
   * - 8
     - Per-module hit mask and per-bin occupancy counters not built
     - none
     - not started
   * - 9
     - Hold on the same-PLL gearboxes not bounded
     - 0.00 ns routed skew of tx_fast90 against tx_fast (run 19 seed 2)
     - nextpnr reports neither a hold check nor the skew between two PLL outputs, and gives
       every global hop the same delay
   * - 10
     - Block RAM above the plan
     - 176 of 208 DP16KD against the estimate of 148 (run 19)
     - the table copies, the multicast buffers and the link FIFOs that DR-10 and DR-20
       count
   * - 11
     - Scrub visit period under the held switch pattern
     - 113.4 events measured against the limit of 124, margin 1.09 (store unit testbench
       at 6716f1b)
     - a column that has just ended a pass yields to older ones (DR-24)
   * - 12
     - The placer's legalisation can stall
     - every seed legalised in runs 16 to 19
     - strict legalisation loops when a cell finds no legal site in its region.
       ``flow/pnr.sh`` stops such a seed after 20 minutes
   * - 13
     - Cases that no test covers
     - none
     - the cost of the merge buffer's limit of two records in three cycles is not measured
   * - 14
     - Register bridge resets checked by the unit testbench alone
     - bridge unit testbench 14 of 14 at b6b6f44
     - no top-level case gives a core or lane reset of 3 to 5 cycles, and the design
       cannot reset a master side alone
   * - 15
     - Spy records that open at a host freeze
     - spy unit testbench 20 of 24, four listed misses (runs/spy-freeze-01.md, eac0885)
     - the freeze marker's wait has no cycle to spare, the ring side does not stop at the
       marker, and a few records around the freeze start without being written or counted


Not run
-------

- No board has been built. Every pad figure is from a document or assumed, and no tool
  checks pad timing.
- Timing is nextpnr's own single corner. No second run of the closing commit was made.
- The full-load runs used one Verilator seed.
- Only the smoke case runs on the gate-level netlist.
