Top-level test plan
===================

The top-level testbench (``tb/tb_top.sv``) drives every input pin of ``jroi_top`` bit by bit
from one case folder that the bit-exact model writes, and checks every output lane against the
model's expected regions. It is built with ``JROI_SIM_BUS`` defined. Most runs reach the
registers through the simulation bus on ``eth_clk``. The ``host_phy`` run and the gate-level
run go through the RGMII pins instead, and so does every spy readout. An RGMII PHY model
(``tb/tb_phy.sv``) sits on the Ethernet pins and the pipelined SRAM model (``tb/tb_sram.sv``)
on the SRAM pins, 3 ns of board delay from them.

We run it with ``tools/run_tb.py``. Without arguments it runs every case in ``tests/cases``
that has a ``lane0.txt``, then the runs below. It prints one line per run and a last line
``N passed, N failed``. A run named in ``tests/known_misses.txt`` still runs and prints
``MISS`` with the reason when it fails, and does not fail the step. A fragment of the reason
in backquotes must appear in every ``ERROR`` line of such a run, so that a new fault in it
still fails the step.

.. code-block:: sh

   tools/run_tb.py                      # every case and run, Verilator
   tools/run_tb.py smoke host_phy       # named cases or runs
   tools/run_tb.py --coverage           # line coverage of rtl/ and sim/
   tools/run_tb.py --icarus             # four-state run with traffic
   tools/run_tb.py --gate               # smoke on the synthesized netlist, through the PHY
   tools/run_tb.py --design DIR         # rtl/ and sim/ of another copy of the design

A run is a case folder with testbench options, named in ``tools/run_tb.py``.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Options
   * - ``host_phy``
     - ``smoke``
     - ``+host=phy +spy +protocol +bridge``
   * - ``reset_eth``
     - ``smoke``
     - ``+eth_reset``
   * - ``reset_sram``
     - ``reset_lane``
     - ``+spy +reset_access=W,0610,00000123``
   * - ``spy_full_load``
     - ``full_load_short``
     - ``+spy``
   * - ``bridge_clock_stop_phy``
     - ``bridge_clock_stop``
     - ``+host=phy``
   * - ``reset_core_short3`` to ``reset_core_short5``
     - ``reset_core``
     - ``+short_reset=3`` to ``+short_reset=5``
   * - ``reset_lane_short3`` to ``reset_lane_short5``
     - ``reset_lane``
     - ``+short_reset=3`` to ``+short_reset=5``
   * - ``seed_eye_minus_1250`` to ``seed_eye_1250``
     - ``seed_eye``
     - ``+seed_offset_ns`` from -1.25 to 1.25 in steps of 0.25, one run each (the name gives
       the offset in ps), with ``+seed_tap_ps`` and ``+seed_window_ns`` from doc/io_timing.rst
   * - ``rgmii_skew_early``, ``rgmii_skew_late``
     - ``seed_eye``
     - ``+host=phy +protocol`` and ``+rgmii_skew_ns`` at the low and high limit of the
       receive mode in doc/io_timing.rst

.. list-table:: Testbench options
   :header-rows: 1

   * - Option
     - Effect
   * - ``+host=phy``
     - Every register access, the configuration included, is a request through the PHY model.
       The configuration goes in requests of 64 writes, two requests in the port at a time.
   * - ``+spy``
     - CONTROL is written with run and spy arm together. After the counters the ring is frozen
       by the host, read back through the PHY and checked (Spy ring, below).
   * - ``+protocol``
     - ARP, dropped frames, refused operations and the error reply (Host port, below).
   * - ``+bridge``
     - Bridge time-out, late answer and abort after the counters (Bridges, below).
   * - ``+eth_reset``
     - eth and eth_rx resets from 3 us into the slots (Resets, below).
   * - ``+reset_access=W,a,d``
     - The access after a reset action is replaced by this one.
   * - ``+short_reset=N``
     - A reset action of RESET bit 0 alone or bit 6 alone is forced as a reset of N core or
       lane cycles (Short resets, below) instead of the 64-cycle RESET write.
   * - ``+seed_offset_ns=d``
     - The seed data are delayed by d ns against their clock at the pins, or the clock by -d
       ns when d is negative, as ``DATA_OFFSET_NS`` does, and the eye is checked against d
       (Seed eye, below). It needs ``+seed_tap_ps`` and ``+seed_window_ns``.
   * - ``+tables=bus``
     - The module, segment and bin-base table writes of ``config.txt`` go through the bus
       (or the PHY) like every other write. Without it they are stored straight into the
       converters' arrays and the block RAM models, and the first, last and two spaced
       entries of each table are then read back through the bus and compared with the file.
       ``smoke``, ``host_phy`` and the gate-level run use the bus.
   * - ``+occupancy_probe=n``
     - During the stimulus, word 0 of one bin of the layer with the most hits in
       ``expect.txt`` is read every 2 us through the simulation bus. The wait from
       ``core_req`` to ``core_ack`` is counted in core cycles, reported, and a wait above n
       fails the run.
   * - ``+rgmii_skew_ns=d``
     - The RGMII receive data are delayed by d ns against ``rgmii_rxc`` at the pins, or the
       clock by -d ns, as ``SKEW_NS`` of the PHY model does.
   * - ``+lane_share=P``
     - A lane that has expected regions fails when less than P percent of its symbols, from
       its first header to the end of its last trailer, carry accepted records. The runner
       takes P from the lane share rule of doc/interface.rst (Test-case files). Every run
       reports the share of every lane.

The Verilator build reads ``rtl/``, ``sim/`` and the Yosys ECP5 cell library, in which a model
in ``sim/`` replaces the library's module of the same name. Any Verilator warning stops the
build, except three that are waived for the files named: SPECIFYIGN and MODDUP in the cell
library, and ZERODLY in ``tb/`` and in the ``sim/`` of the design under test.

Stimulus
--------

Each forwarded clock runs at 200 MHz with its own static offset and a slow triangular wander.
Data changes a quarter period before each clock edge, so every edge is in the middle of its bit.
The machine clock is exact.

.. list-table::
   :header-rows: 1

   * - Link
     - Offset
     - Wander (peak, period)
     - Bits before the first word
     - Slot offset
   * - hit link 0
     - +250 ppm
     - 80 ppm, 37 us
     - 0
     - 0 ns
   * - hit link 1
     - -180 ppm
     - 60 ppm, 53 us
     - 3
     - 60 ns
   * - hit link 2
     - +320 ppm
     - 100 ppm, 71 us
     - 5
     - 120 ns
   * - hit link 3
     - -290 ppm
     - 70 ppm, 29 us
     - 6
     - 180 ns
   * - seed link
     - +140 ppm
     - 50 ppm, 43 us
     - 7
     - 30 ns
   * - ``eth_clk``
     - -35 ppm
     - none
     - 
     - 
   * - ``rgmii_rxc`` (PHY model)
     - +20 ppm
     - none
     - 
     - 

Two parameters move the data against the clock, and both default to the timing above:

- ``DATA_OFFSET_NS`` of ``tb/tb_link_tx.sv`` delays the data by the offset when it is
  positive and the forwarded clock by its magnitude when it is negative, so the clock edge
  leaves the centre of its bit by the offset. It must lie between -2.5 and 2.5 ns. The seed
  receiver's eye search finds the new centre (register EYE of the interface note).
- ``SKEW_NS`` of ``tb/tb_phy.sv`` moves the change of the receive data from 2.0 ns after
  each ``rgmii_rxc`` edge to 2.0 + ``SKEW_NS`` ns. The RGMII budget in doc/io_timing.rst
  allows -0.8 to +0.8 ns.

The two options ``+seed_offset_ns`` and ``+rgmii_skew_ns`` of the testbench apply the same
shifts between the models and the pins, through a transport delay in ``tb/tb_top.sv``, so
that one build serves every offset of a sweep. The parameters stay at their defaults in
the top-level runs.

The primitive models decide where a shifted edge starts to fail. The IDDRX1F model takes a
pseudo-random bit when its data change within 0.15 ns before or after the sampling edge
(``SETUP_PS``, ``HOLD_PS``), and the DELAYF and DELAYG models step by 25 ps a tap
(``TAP_PS``). With the seed transmitter's default timing the seed PLL model's edge is in
the centre of the bit, so a transition reaches it at a delay of 1.25 ns (tap 50), and
taps 44 to 56 fail in the seed unit testbench, which chooses taps 57 to 127 and settles on
tap 92. A data offset of d ns moves that error region to (1.25 - d) modulo 2.5 ns, that
is by -40 taps a nanosecond.

A run goes through these steps:

- ``board_reset_n`` is held low for 1 us. Idle words run on every link from time zero.
- Reset is taken to have ended 4 us after ``board_reset_n`` rises. From then on no lane pin,
  ``led`` bit or ``phy_reset_n`` may be unknown.
- ID is read every 1 us until it answers 4A524F49h, at most 200 times.
- Every ``config.txt`` write must be answered with ``ack``.
- STATUS is polled every 1 us, at most 200 times, until bits 6..0 are all set and bit 7
  (scrub) is clear. Then CONTROL.run is written.
- Slot 0 starts at the next whole microsecond. A link word or seed record is sent when its
  link is free and the time has passed its slot start plus the link's slot offset.
- ``events.txt`` actions are applied at their times, counted from the start of slot 0.
- The run ends 5 us after the last slot. Every register named in ``expect.txt`` is read and
  compared.

Case script actions
~~~~~~~~~~~~~~~~~~~

Times and numbers in ``events.txt`` are hexadecimal, as in every case file.

.. list-table::
   :header-rows: 1

   * - Line
     - Action
   * - ``X t hit_clock_stop k``, ``X t hit_clock_start k``
     - stop or restart the forwarded clock of hit link k. Data and time run on.
   * - ``X t seed_clock_stop``, ``X t seed_clock_start``
     - the same for the seed link
   * - ``X t hit_corrupt k n``, ``X t seed_corrupt n``
     - invert every bit of the next n records or idle words
   * - ``X t hit_slip k n``, ``X t seed_slip n``
     - insert n extra bits, which moves the word boundary
   * - ``X t reset m [R a [v] | W a d]``
     - write m to RESET. The optional access is first sampled by the 64th rising edge of
       ``eth_clk`` after the one that raised the RESET write's ``ack``. While it is refused it
       is repeated back to back, 64 times, and then every 1 us. A read is compared with v, a
       write is read back.
   * - ``X t access R a [v]``, ``X t access W a d``
     - the same access without a reset
   * - ``X t write a d``, ``X t read a [v | err | down]``
     - one transfer without retry or read-back. A read is compared with v, must be answered
       with ``err`` when err is given, with ``err`` within 8 ``eth_clk`` cycles of the
       request when down is given (within the 256 cycles of the bus time-out through the
       PHY), and is only reported otherwise
   * - ``X t machine_clock_stop``, ``X t machine_clock_start``
     - hold or release the machine clock. The main PLL drops its lock three periods after
       the clock stops, and the testbench treats the stop as a core and lane reset
   * - ``X t board_reset n``
     - wait for the end of the next seed record (not a slot marker) on the seed pins, then
       pull ``board_reset_n`` low n ns after it, for 1 us. The testbench treats it as a core
       and lane reset
   * - ``X t reset_at_seed n m``
     - wait in the same way, then write m to RESET as ``reset`` does

With ``+host=phy`` the ID, configuration, STATUS and counter accesses go through the PHY,
and the configuration is written as above. A case whose script has an access after a reset
cannot use the PHY, because one request per access is too slow for the first cycle after the
reset. The testbench fails such a run.

Checks
------

Every failed check prints a line that starts with ``ERROR`` and fails the case. A case also
fails when a file is missing, a line is not understood, the simulation crashes or does not end
within the runner's time-out, or the last line is not ``TB PASS``.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Lane alignment
     - The symbol boundary is the clock-edge phase at which 1F35h is seen 8 times running.
       The alignment is dropped when the lane clock stops for 20 ns.
   * - Lane eye
     - After reset, lane data must be stable for 0.75 ns before and after every lane clock edge.
   * - Lane framing
     - An idle symbol must be 1F35h. A header must not open inside a region, and hit records and
       trailers must not appear outside one. The one exception is the lane reset (RESET bit 6),
       which cuts the region on the wire without its trailer. After such a reset has begun, a
       header ends a region whose header started before the reset ended at the pins, which we
       take as the lane restart bound of the specification (Lane restart) after its 64
       ``eth_clk`` cycles, and the cut region counts as lost. A
       cut region whose header was whole before the reset began must still carry the header
       of a region that its lane waits for.
   * - Region order
     - Regions arrive in the order of ``laneN.txt`` and every header equals the expected one.
   * - Records
     - Within a region the records are compared as a multiset. ``R`` records must be sent,
       ``Q`` records may be sent, and nothing else may be.
   * - Trailer
     - The count equals the records sent, bits 9..8 are zero, and the incomplete and
       window-clipped flags equal the expected trailer's.
   * - Deadline
     - Every hit record must end at the lane pins no later than 2 us after the last bit of its
       seed left the seed driver.
   * - Truncation
     - A truncated region passes only if its records are a sub-multiset of the expected ones
       and at least one is missing. The shortest missing record, started when the trailer
       started, must end after the deadline less the deadline stamp margin, which is 2 us less
       70 ns after the last bit of the region's seed left the seed driver. The margin is the
       guaranteed window of the specification (section Seeds, regions and the deadline). The
       runner reads it from doc/spec.rst and passes it as ``+deadline_margin_ns``, and a run
       without it fails.
   * - Window and cut
     - Each record is rebuilt from its header and the layer's RADIUS. The layer must be 0 to 5,
       r must be 0 to 16383, the phi and z distances from the prediction at the hit's own r
       must be within the layer's CUT_PHI and CUT_Z, and the header's lane mask must contain
       the lane.
   * - Unknown pins
     - After reset, no lane pin, ``led`` bit or ``phy_reset_n`` may be X or Z.
   * - Register bus
     - Every transfer is answered within 1,000 ``eth_clk`` cycles, ``ack`` and ``err`` are
       never asserted together, and neither is unknown while armed.
   * - Occupancy counters
     - With ``occupancy.txt``, word 0 and word 1 of every bin of each R range are read after
       the counters and must equal the B line of the bin, or zero without one. The first 16
       bins that differ are printed and the rest counted.
   * - Table backdoor
     - The sampled table entries read back through the bus equal ``config.txt``.
   * - Identity
     - After ID, VERSION must read ``TB_VERSION`` of the testbench (00010005h) and BUILD the value that the testbench gives
       ``jroi_top`` (A5C30F81h). The gate-level run only reports BUILD, which carries the
       flow's value.
   * - Counters
     - Each ``expect.txt`` register must read its value. The model does not know about
       truncation, so LANEl.RECORDS and LONG_RECORDS are lowered by the records that the
       testbench accepted as dropped.
   * - Lane counters
     - LANEl.REGIONS, RECORDS, LONG_RECORDS and TRUNCATED must equal what lane l was seen to
       send, and DROPPED the records missing from its truncated regions. This is skipped after
       a core or lane reset, and DROPPED is skipped when a truncated region missed a ``Q``
       record.
   * - Links drained
     - Every link word and seed record of the case was sent before the end.
   * - Crossing FIFOs
     - ``tb/tb_fifo_guard.sv`` is bound to every ``cdc_fifo``. ``wr_ready`` must be low while
       ``wr_in_reset`` is high, and ``rd_valid`` low while ``rd_in_reset`` is high, from
       time zero.
   * - Read order
     - ``tb/tb_read_order.sv`` is bound to every ``layer_store``. Port B must never read a
       column while a cascade stage holds a write of it, and never earlier than 7 cycles
       after the filed pulse of its column. Each store reports the least of both gaps.
   * - RGMII frames
     - After reset every frame from the design has the preamble, a good FCS, no TX_ER and at
       most 1,518 bytes, and ``rgmii_tx_ctl`` and ``rgmii_txd`` are never unknown. A reply
       goes to the host's MAC, IP and port from the board's, with a good IPv4 checksum and
       UDP and IP lengths that agree. A request gets exactly one reply, whose operations echo
       the request's codes and addresses.
   * - Seed eye
     - EYE is read once the links are up and again at the end while the seed link is up. Bit
       31 must be set, bits 30..23, 15 and 7 clear, and bits 6..0 must equal (first + last)
       / 2 rounded down, with first and last in bits 14..8 and 22..16.
   * - SRAM model
     - Setup and hold of address, control and write data, unknown control, an access within
       two cycles after ``sram_zz`` falls, a sleep with an access in flight, and a contention
       on ``sram_dq`` are counted by the model, and any count fails the run.

Spy ring
~~~~~~~~

``tb/tb_spy_ring.sv`` builds the records that the case should leave in the ring from the
case files, for every event whose number is a multiple of 8:

- a link record of the hits between header and trailer, three in two words, with status 1
  when the trailer's CRC-12 does not match,
- a seed record of two words for each seed with good parity, the event number extended from
  the last slot marker,
- a lane record of the ``R`` and ``Q`` records of the region, tagged with the region
  header's seed number, lane mask and expired flag, with the trailer's clipped and
  incomplete flags as status.

The ring is read from word 0 to WRITE_POINTER with operations ``10h`` of 256 words, and every
word must equal the SRAM model's word at its address. Every part must open with a header
(Ah) and stay in its page. The parts of a source and tag (bits 23..8) are joined until the
last flag, and each record must be one that the case expects, with the same tag: link and
seed words equal, each lane hit record one of the region's, each used once. A lane record
is paired with the next region of its lane and header that the lane receiver closed. It
must hold every record that the lane sent in that region, and every ``R`` record unless
the region's trailer has the truncated flag or a reset cut the region, because the
multicast drops the records of a late region before the lane queue that the spy listens
to. A region that never came counts as cut when a reset may have lost it. The
region header rebuilt from the part header and the seed record of the ring with the same
event and seed number must equal the case's header. A record that the spy truncated (part
header bit 26) must hold a prefix of the expected words, or for a lane a part of the
region's records, and need not hold what the lane sent. The records truncated and the
records of the case missing from the ring must add up to DROPPED, which counts both, and a missing record fails the run when
DROPPED is 0. SPY_STATUS must read frozen and readable with the host as the cause, WRAPS 0,
and RECORDS the records found. After a lane reset the records of events up to the slot after
the reset may be missing or truncated, because the ring restarts, and DROPPED is not
compared. The run also reports the words per captured event and fails when 512K words would hold fewer
than 1,800 such events, the depth that the specification asks for.

Host port
~~~~~~~~~

With ``+protocol`` the host port counters (0041h to 0048h) are read before and after these
requests:

.. list-table::
   :header-rows: 1

   * - Request
     - Expected
   * - ARP for 10.0.0.2 and for 10.0.0.3
     - one ARP reply, FRAMES_DROPPED + 1
   * - a read with a bad FCS
     - no reply, RX_ERRORS + 1
   * - a read for 10.0.0.9
     - no reply, FRAMES_DROPPED + 1
   * - operation 7Fh, a readout of 4 words of a ring not frozen, a readout of 0 words
     - statuses 02h (data echoed), 04h with count 0, 03h, and no words
   * - a readout of 257 words
     - status 03h
   * - 65 operations
     - the 8-byte error reply with flags FFh and count 65
   * - no operation
     - a 4-byte reply

REQUESTS must rise by 5, ARP_REPLIES by 1, and BUS_ERRORS not at all.

Bridges
~~~~~~~

The design has no target that answers late, so ``+bridge`` holds the target's answer back by
forcing the bridge's acknowledge input (``core_ack`` or ``lane_ack`` of ``jroi_top``) low from
the request on.

.. list-table::
   :header-rows: 1

   * - Step
     - Expected
   * - Core read of ID held back 400 ``eth_clk`` cycles, then a one-cycle late answer, in one
       request with a read of VERSION
     - ID with status 01h and data 0, VERSION with status 00h and its value (DR-33)
   * - The same on the lane bridge, LANE0.REGIONS then LANE1.REGIONS
     - 01h, then 00h with the value read before
   * - LINK2.STATUS and ID in one request, link 2's clock stopped as the first is sent
     - both 00h, because link registers live in core (DR-5)
   * - LANE0.REGIONS held back, ``clk_machine`` stopped for 500 ns 20 cycles after the
       request, and HOST_STATUS in the same request
     - 01h for the lane read, aborted when the main PLL unlock resets the lane domain, and
       00h with bit 1 set for HOST_STATUS
   * - STATUS, then LANE0.REGIONS, until answered
     - main PLL lock within 50 us, then LANE0.REGIONS 0 with status 00h

Resets
~~~~~~

Each domain is reset alone in mid-traffic, and an access reaches it in the first cycle after
the reset ends.

.. list-table::
   :header-rows: 1

   * - Domain
     - Run
     - Reset and access
   * - core
     - ``reset_core``
     - RESET bit 0, a write and read-back of a layer register
   * - hit link 0
     - ``reset_link0``
     - RESET bit 1, a read of LINK0.STATUS
   * - hit link 1
     - ``reset_link1``
     - RESET bit 2, a read of LINK1.STATUS
   * - hit link 2
     - ``reset_link``
     - RESET bit 3, a read of LINK2.STATUS
   * - hit link 3
     - ``reset_link3``
     - RESET bit 4, a read of LINK3.STATUS
   * - seed
     - ``reset_seed``
     - RESET bit 5, a read of SEED.STATUS
   * - lane
     - ``reset_lane``
     - RESET bit 6 in mid-region, a read of LANE0.REGIONS
   * - SRAM side (lane)
     - ``reset_sram``
     - RESET bit 6 with the spy capturing, a write and read-back of SPY_ADDRESS
   * - eth (eth_tx and the bridges' master side)
     - ``reset_eth``
     - forced, see below
   * - eth_rx
     - ``reset_eth``
     - forced, see below

The design resets eth_tx and eth_rx only with the board, so ``+eth_reset`` forces them.

- ``rst_eth`` of ``jroi_top`` is held high for 64 ``eth_clk`` cycles 1 us after a request of
  48 reads was sent. That request is never answered, and a request of four ID reads sent as
  the reset is released is answered.
- The same 1 us into the reply of a request of 48 reads. The frame on the wire must be cut
  (the PHY model sees one bad frame) and never answered.
- ``rst_rx`` of ``eth_host`` is held high from 1 us into a request frame until the frame has
  left the PHY. The request is lost and a request sent as the reset is released is answered.
- At the end RX_OVERRUNS must read 1, for the frame cut by the eth_rx reset (DR-46), and
  BUS_ERRORS 0. The bus master must not request in any ``eth_clk`` cycle after one in which
  ``rst_eth`` was high.

The lanes of every reset run are checked as in any other case, so a reset of one domain
must not disturb the others.

A region may be lost to a core or lane reset (RESET bits 0 and 6) when its seed ended before
the reset ended and its deadline had not passed when the reset began, for each reset of the
case. Such a region may be missing from the lane, and is reported as a
note.

Short resets
~~~~~~~~~~~~

The RESET register holds a domain in reset for 64 ``eth_clk`` cycles, so a core or lane
reset of 3 to 5 cycles cannot come from the host. A domain's reset enters ``jroi_clocks`` as
the input of its ``cdc_sync_reset``, which ORs the board reset, the main PLL unlock and the
RESET request, asserts at once and releases after three edges of the domain's clock. The
board reset input cannot reset one domain alone, and forcing the synchronizer's output
would skip its asynchronous assertion. We therefore force the synchronizer's input
(``rst_in`` of ``u_rst_core``, or of ``u_rst_lane`` and ``u_rst_fast`` together, as bit 6
drives both), which is how a short request or a glitch of the lock would arrive.

A pulse that rises just after an edge and falls half a cycle before edge N - 2 leaves the
root reset (``rst_core_root`` or ``rst_lane_root``) sampled high by exactly N edges. The
testbench counts those edges and fails the run when they differ from N. The action's access
starts as the pulse falls and is repeated at once while it is refused, so it reaches the
domain in the first cycle that accepts it. ``reset_start`` and ``reset_end`` take the times
of the pulse, so the lane framing rule and the regions lost to a reset are judged against
the short reset and not against 64 ``eth_clk`` cycles. The cases' ``expect.txt`` and lane
files were not changed, and every run passed with them.

.. list-table:: Short reset runs at a4df60d (``tools/run_tb.py``, Verilator)
   :header-rows: 1

   * - Run
     - Root reset
     - Access after it
     - Result
   * - ``reset_core_short3``
     - 3 core cycles
     - write of 0200h accepted after 2 refusals
     - pass, 131 s
   * - ``reset_core_short4``
     - 4 core cycles
     - as above
     - pass, 148 s
   * - ``reset_core_short5``
     - 5 core cycles
     - write of 0200h accepted after 2 refusals
     - pass, 132 s
   * - ``reset_lane_short3``
     - 3 lane cycles
     - read of LANE0.REGIONS accepted after 1 refusal, 0
     - pass, 125 s
   * - ``reset_lane_short4``
     - 4 lane cycles
     - as above
     - pass, 134 s
   * - ``reset_lane_short5``
     - 5 lane cycles
     - as above
     - pass, 129 s

The build took 112 s. The edge count was seen to fail on a copy of the RTL with four
synchronizer stages (``reset_core_short3``: ``the core root reset was high for 4 cycles, 3
wanted``). In ``reset_lane`` the seeds of slot 9 arrive during the 64-cycle reset but after
a short one. Their regions are judged by the same rules, and the short runs reported the
same truncation as ``reset_lane`` (41 truncated regions and 567 records not sent at seed
delay 0). The short resets run only on the simulation bus and on the RTL.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - What it shows
     - Review finding
   * - ``smoke``
     - 16 events at 120 hits with 1 to 4 seeds each, 0 to 3 slots late, and wide cuts on
       layers 0 and 5 so that long records appear
     - DR-1, DR-2
   * - ``idle_gaps``
     - short events across the 12-bit event wrap, a link with empty events, and trailers
       one slot late
     - DR-3
   * - ``crc_error``
     - a bad trailer CRC (incomplete event, hits kept), a hit on an unused module, and a seed
       with a parity error
     - 
   * - ``bin_overflow``
     - six back-to-back hits to one bin, and a later event in the same bin and column that
       must see only its own hits
     - DR-1, DR-7
   * - ``seeds_late``
     - four seeds per event, each exactly three slots late
     - DR-8
   * - ``seeds_own_slot``
     - every seed in its own event's slot, with one link at 47 hits per event
     - DR-3
   * - ``expired``
     - a seed four slots late and a seed two slots early, both answered with an expired region
     - DR-8
   * - ``no_lane``
     - a seed outside every lane, which sends no region
     - 
   * - ``link_drop_relock``
     - link 2's clock stops for three events, the events are incomplete, and the link rejoins
       at a header
     - DR-4
   * - ``relock_missed_event``
     - link 2 loses framing inside an event, sends garbage and rejoins two events later
     - DR-4
   * - ``dense``
     - 16 dense events at 120 hits, four seeds each, about 28 records a lane and event
     - DR-32
   * - ``skew_deadlock``
     - layer 3 fed by links 0 and 1 alone, link 1 at 47 hits, own-slot seeds ahead of a seed
       for an older event
     - DR-12, DR-18
   * - ``event_jump``
     - every hit link loses its clock for 1 us inside event 8 and returns at event 108h, with
       the tag and column of event 8's stale hits
     - DR-16, DR-25
   * - ``reset_core``
     - core reset in mid-traffic, an access in the first cycle after it, the registers
       rewritten 1 us apart and run set after them, so that no seed meets a half-written
       configuration
     - DR-4, DR-6, DR-25, DR-30
   * - ``reset_link``
     - host reset of link 2 inside an event, with a status read after it
     - DR-4, DR-5
   * - ``reset_link0``
     - the same for link 0 (RESET bit 1, LINK0.STATUS)
     - DR-4, DR-5
   * - ``reset_link1``
     - the same for link 1 (RESET bit 2, LINK1.STATUS)
     - DR-4, DR-5
   * - ``reset_link3``
     - the same for link 3 (RESET bit 4, LINK3.STATUS)
     - DR-4, DR-5
   * - ``reset_seed``
     - host reset of the seed domain, with a status read after it
     - DR-4
   * - ``reset_lane``
     - host reset of the idle lane domain while the seeds of the next slot arrive, every
       region as in an ordinary run, lane counters counted from the reset and LANE0.REGIONS
       read as zero right after it. Event 10h is the first event after the reset that the
       spy captures, so ``reset_sram`` finds it in the restarted ring
     - DR-4, DR-29, DR-30, DR-47
   * - ``reset_lane_cut``
     - host reset of the lane domain in mid-region, with a counter read after it
     - DR-4, DR-23
   * - ``full_load_short``
     - 34 events at 140 hits with link 2 at 47 hits and every seed in its own slot, so that
       both engines hold seeds until their events are released
     - DR-3, DR-8, DR-36
   * - ``silent_link``
     - link 1 stops inside event 6 with its clock and framing kept, is lost by the time-out,
       and later events are incomplete
     - DR-21
   * - ``silent_seed_link``
     - the seed link sends only idle words for twelve slots with link 2 at 47 hits, and every
       event is filed as in an ordinary run
     - DR-21
   * - ``marker_timeout``
     - the seed link stays locked and sends only idle words for 24 slots while the four hit
       links send an event every slot, link 2 with 47 hits. The E+4 hold must stop waiting
       160 core cycles after the last marker, so every event is filed one a slot and no link
       FIFO overflows
     - 
   * - ``late_held_long``
     - link 3 sends the last 36 of its 47 hits of event 8 and the trailer in slot 9, so event 9
       opens late in its slot, and a seed for event 5 four slots late must be expired while
       event 5 is still held
     - DR-26
   * - ``seed_eye``
     - 16 events without hits and up to four seeds each, 0 to 3 slots late. Its configuration
       leaves out the module, segment and bin tables, which no hit needs, so that a run takes
       about 5 s. The seed eye runs and the RGMII skew runs use it.
     - 
   * - ``seed_drops``
     - the lanes held in reset for 33 slots by a RESET write every 400 ns, four seeds a slot.
       Regions of 23 records on lanes 1 and 2 take the lane buffer halves past their record
       limit, the lane order stops dispatch at 62 to 65 regions a lane, later seeds of empty
       events fill the seed path, and SEED.DROPS (17) and the missing regions must be those
       that the model predicts (spec, FIFO depths)
     - DR-42
   * - ``mask_start``
     - module 06h masked from the start by MASK0 and MASK_COMMIT in ``config.txt``, so its 12
       hits are counted in LINK2.MASKED and LINK2.HITS and never filed, counted in a layer or
       sent
     - DR-16
   * - ``mask_commit``
     - modules 04h and 29h masked in mid-traffic through MASK0 and MASK1 (write and read-back)
       and a MASK_COMMIT write 600 ns into slot 8, in the gap between event 8's last trailer
       and event 9's first header at 40 hits an event. Hits of events 0 to 8 are filed, the
       switch event S is 9, and MASK_EVENT reads 9 after the case
     - DR-16
   * - ``mask_reset``
     - module 05h masked before run, a core reset 400 ns into slot 6, and after the register
       rewrite MASK1 alone for module 24h and a commit while run is clear. Events from 5Dh on
       are filed with 24h masked and 05h not, which fails if the reset keeps the old shadow
       or mask. The two events after run is set carry no hits, so the layer and MASKED counts
       are exact
     - DR-16
   * - ``occupancy_dense``
     - 16 dense events at 140 hits, with every bin of every layer read after the case, both
       words, against the model's hit and overflow counts (overflows in every layer)
     - DR-15
   * - ``occupancy_clear``
     - OCCUPANCY_CLEAR of layer 1 at 8.5 us and of layer 3 at 9.5 us, written without
       read-back. Events 6 to 11h have no hits in those layers, so both sweeps end before a
       hit reaches them, and the two layers count only events 12h to 17h. Layers 1, 3 and 0 are
       read whole, and OCCUPANCY_STATUS reads 0 after the case
     - DR-15
   * - ``occupancy_reset_read``
     - a read of layer 4 bin 105h (920Ah) 100 ns into slot 6, and a core reset 300 ns later
       while that read is outstanding. The read must be answered with ``err``, so the RESET
       write must not wait for it. The counts start from zero at the reset, and layer 4 is
       read whole after the case
     - DR-4, DR-15
   * - ``bridge_clock_stop``
     - the machine clock stops for 6 us after the last region, and the host reads ID twice
       and LANE0.REGIONS while it is stopped. Each read must get ``err`` within 8 ``eth_clk``
       cycles. The layer and lane counters read 0 after the clock returns
     - 
   * - ``spy_reset_core``
     - run with ``+spy``. A core reset 300 ns into slot 8, while event 8 is captured, and a
       re-arm without run in slot 10. The records of events from the reset slot on may be
       missing or cut, and every record that the ring holds without its last part must end
       with a part that carries the truncated flag
     - 
   * - ``own_slot_47``
     - eight dense events in which link 2 carries 47 hits that end in layer 5, and one seed
       right behind the slot marker in events 1, 3, 5 and 7, each on an idle lane. Run with
       ``+trailer_probe``, which prints the trailer-to-header time by unit of the least
       event and fails if a tapped point is never seen or the total differs from the lane
       receivers' least. The probe also prints the spread of the time over every own-slot
       event, and with ``+drain_probe`` the time of each link's words from the crossing FIFO
       write to the converter input and through the converter, and the router's quiet count
       after a link goes down. Neither report has a pass or fail
     - DR-80
   * - ``lane_overload``
     - 50 dense events with every link at up to 47 hits and four seeds an event, 0 to 3 slots
       late. Every window and cut takes the whole cluster of its track, and lane 1 alone
       covers the grid, so it gets about 115 records an event, twice what it can send. Every
       event must be filed from every link (EVENTS_SKIPPED 0), no seed or marker lost
       (SEED.DROPS 0), every region sent, truncated ones by the deadline and idle rules, and
       the lane must keep at least the lane share of doc/interface.rst (``+lane_share``)
     - 
   * - ``lane_overload_four``
     - the same with smaller clusters, 30 events and about 93 records an event
     - 
   * - ``lane_overload_slot``
     - 50 events, one a slot, each with four tracks of six hits a layer and every link cut
       to 47 hits. Every layer has two rows of modules, STRIP_SPLIT 1, WIN_PHI 600, WIN_Z
       120, CUT_PHI 700 and CUT_Z 200, and four seeds an event come 0 to 3 slots late, at
       most four after one marker. Lane 1 covers the grid and gets 145 to 150 records an
       event. The other lanes have LANE_LO 1 and LANE_HI 0, which a window across phi 0
       meets, so about 15 % of the regions go to all four lanes. The rules are those of
       ``lane_overload``, with ``+lane_share`` on every lane that has regions. Listed
       misses on release 1.4 (below)
     - DR-96
   * - ``lane_overload_slot_2``, ``lane_overload_slot_3``
     - the same with other model seeds
     - DR-96
   * - ``lane_overload_slot_full``, ``_full_2``, ``_full_3``
     - tracks drawn as above, with noise that takes every link to 47 hits, so each event
       is filed late in its slot, and the other lanes set half a turn away, so lane 1 alone
       takes every region, 151 to 157 records an event
     - DR-96
   * - ``reset_lane_header``
     - five lane resets 7 us apart at other phases of the slot, in dense traffic on several
       lanes, so that a reset falls between the two header entries of a region. Every region
       that leaves must carry its own header, a region cut by a reset must carry a header
       that is still expected, and a region may be lost only to a reset within its deadline
     - 
   * - ``reset_board_seed``
     - eight board resets 100 us apart, each falling 34 to 55 ns (3 ns steps) after the last
       bit of a seed, while the seed is still in the receiver. After each, the seed link
       sends only lock symbols. Once the links are up again, STATUS must read 7Fh, and SEEDS,
       PARITY_ERRORS, MARKER_ERRORS, FRAMING_LOSSES and DROPS of the seed link must read 0,
       because they clear on the core reset and no seed arrives after it (Seed counters at a
       reset, below)
     - DR-97
   * - ``reset_core_seed``
     - the same with RESET bit 0, written 166 to 187 ns after the first of two seeds
     - DR-97

Every other case expects LINKk.MASKED to read 0, except ``reset_core``, whose link counters
depend on timing.

Seed counters at a reset
~~~~~~~~~~~~~~~~~~~~~~~~

A core reset also resets the seed PLL, so the seed clock stops a few core cycles after the
core reset begins. A seed whose check sets ``ev_seed`` on the last seed clock edge before
that must not be counted. ``cdc_event_count`` adds such an event to its gray count on the
next source edge, which is the first edge after the relock, when the core counter's reset
and settle have long ended. The window is one seed clock cycle (10 ns), so
``reset_board_seed`` and ``reset_core_seed`` step the reset across it in eight groups. The
testbench prints a note whenever ``pll_reset`` of the seed receiver rises with one of its
event registers set, and reports the number at the end (``REPORT seed PLL resets with a
seed event register set``). With extra prints in a build that is not kept, we saw
``pll_reset`` rise 28 to 37 ns after the board reset fell, ``rst_core`` rise 46 to 57 ns
after a ``reset_at_seed`` action issued its RESET write, and ``ev_seed`` set 73.7 or 78.7 ns
after the seed's last bit, depending on the seed PLL's phase after each relock.

.. list-table:: Seed counter runs at d1b7c31 (``tools/run_tb.py``, Verilator, simulator seed 1)
   :header-rows: 1

   * - Case
     - Groups in the window
     - Result
   * - ``reset_board_seed``
     - 4 of 8 (falls at 43 to 52 ns)
     - fail, 4 errors, first ``events.txt line 31: 0181 reads 00000001, expected
       00000000``
   * - ``reset_core_seed``
     - 5 of 8 (writes at 172 to 184 ns)
     - fail, 5 errors, first ``events.txt line 23: 0181 reads 00000001, expected
       00000000``

Both cases fail at d1b7c31, and only on the SEEDS reads after the groups that met the
window. Both pass on 1d42658, in which ``cdc_event_count`` takes no event while its source
reset is asserted and the seed receiver passes ``rst_seed``, with the same groups in the
window. The cases take about 50 s each after the build.

The findings that no top-level case covers yet are listed with the reason.

.. list-table::
   :header-rows: 1

   * - Finding
     - Status
   * - DR-6
     - No core reset happens at full load.
   * - DR-9
     - ``spy_full_load`` and ``host_phy`` read the ring back through the PHY and compare it
       with the case, but at 34 and 16 events the ring is far from full and never wraps.
   * - DR-10, DR-11
     - Covered by synthesis and place and route, not by simulation.

Four-state run
--------------

``tb/tb_idle.sv`` holds the board reset for 1 us and sends idle words on every link. From
5.5 us it writes the lane ranges of ``smoke`` (LANE_LO and LANE_HI) and CONTROL 3 (run and spy
arm) through the simulation bus, then sends the first 8 slots of the ``smoke`` links and seeds
and waits 2 us more. The layer registers and the 4,480 table writes would take hours in
Icarus, so they are left at zero. Hits are filed, seeds send regions without hits and the spy
writes the SRAM, but no region is compared. At the end EVENTS, the four LANEl.REGIONS and WRITE_POINTER are
read, and the run fails unless events were filed, regions sent and SRAM words written. It
also fails on any X or Z on the lane pins, ``led``, ``phy_reset_n``, the RGMII outputs, the
SRAM clock and control pins and the simulation bus answer from 4 us after the reset is
released.

Icarus does not read the RTL's SystemVerilog, so the runner first has Yosys (``read_slang``,
``proc``) write the RTL, with ``JROI_SIM_BUS`` defined, as a plain Verilog netlist. Every
array of that netlist is cleared at time zero, as the device's RAMs are after configuration.
Without it the module table that the run does not write reads as X, the converter's unused
check and its credit count turn X, and from there the link FIFO's read pointer, the link lock
and ``led[1]`` (we saw this at 15.1 us on ``smoke``). The primitive models in ``sim/`` and the
Yosys ECP5 cell library are read by Icarus directly.

Gate-level run
--------------

``make gate`` (``tools/run_tb.py --gate``) takes the netlist of ``tools/flow.sh synth`` (the
JSON of ``synth_ecp5``, cached by its inputs). Yosys reads it with the cell models of the
installed share folder (``ecp5/cells_sim.v``), flattens LUT4, TRELLIS_FF, CCU2C and
TRELLIS_DPR16X4 into it, folds the constant LUT masks (``opt -fast``) and writes one module of
plain Verilog. Block RAM, multipliers, PLLs and I/O cells stay instances. Their models come
from ``sim/`` (I/O and PLL) and from two files of the testbench, because the library has none:
``tb/tb_dp16kd.v`` (every block RAM mode that synthesis writes, content zero as the INITVAL)
and ``tb/tb_mult18x18d.v`` (the unregistered multiplier). The tristate buffers of
``sram_dq`` come from Yosys's ``simcells.v``. Verilator builds ``tb_top`` on it with
``JROI_GATE`` defined and no simulation bus, with the C++ at -O0, and does not stop on
warnings, which the library and the netlist give in numbers. ``smoke`` runs through the PHY
with every check of an RTL run. The options that force signals inside the design
(``+bridge``, ``+eth_reset``) and the crossing FIFO guard need the RTL.

``smoke`` passed on the netlist of the RTL of 787c121 in 1,623 s, after a build of 497 s
(runs/gate-01-netlist-smoke.md). Together that is about 35 minutes, so the run is ``make gate``
outside CI. The CI step ``gate`` (``tools/run_tb.py --gate --elaborate``) writes the netlist
and elaborates the testbench on it in Verilator without building it, and fails when a tool,
a library file or a model is missing or the netlist no longer fits the testbench.

Seed eye
~~~~~~~~

The seed PLL model samples on the edges of ``seed_clk``. With the data delayed by d ns
against the clock and the delay line at tap t of 25 ps, a data change comes (25 t + 1000 d
- 1250) ps after a sampling edge, modulo 2.5 ns. The IDDRX1F model takes a wrong bit when
that is within its window of 0.15 ns, and a tap whose change falls on the edge of the
window is taken to fail as well. From this the testbench predicts the longest run of
passing taps, the lowest on a tie, as the search rule of the interface note picks it. With
an offset each EYE read must then show:

- first and last within one tap of the predicted run,
- the tap at the centre of first and last when the run touches neither end of the line, and
  within the run when it does,
- the tap in use within 2 taps of the centre of the bit, -40 d taps modulo 100, so that the
  tap follows the offset by one tap per 25 ps.

The options are given by the ``seed_eye_*`` runs, which also pass every check of the
``seed_eye`` case, so the 64 seeds and 16 slot markers arrive with no parity, marker or
framing error and every region header is the expected one. The tap and the window are
read from doc/io_timing.rst by ``tools/run_tb.py``, and a run fails when either is missing.

.. list-table:: Seed eye runs at 4b4a828 (``tools/run_tb.py``, Verilator)
   :header-rows: 1

   * - Offset (ps)
     - Eye found (predicted)
     - Tap
     - Centre of the bit
     - Result
   * - -1250
     - 7 to 93 (7 to 93)
     - 50
     - 50
     - pass
   * - -1000
     - 0 to 84 (0 to 83)
     - 40
     - 40
     - pass
   * - -750
     - 0 to 73 (0 to 73)
     - 30
     - 30
     - pass
   * - -500
     - 0 to 63 (0 to 63)
     - 20
     - 20
     - pass
   * - -250
     - 67 to 127 (67 to 127)
     - 110
     - 10
     - pass
   * - 0
     - 57 to 127 (57 to 127)
     - 100
     - 0
     - pass
   * - 250
     - 47 to 127 (47 to 127)
     - 90
     - 90
     - pass
   * - 500
     - 37 to 123 (37 to 123)
     - 80
     - 80
     - pass
   * - 750
     - 27 to 113 (27 to 113)
     - 70
     - 70
     - pass
   * - 1000
     - 17 to 103 (17 to 103)
     - 60
     - 60
     - pass
   * - 1250
     - 7 to 93 (7 to 93)
     - 50
     - 50
     - pass

Every search found the eye that the offset gives, and the tap in use is the centre of the
bit at every offset. When the data change lies between taps 30 and 90 both runs beside it
are cut by an end of the line, and the receiver places the tap half a bit from the failing
region (runs/seed-eye-02.md). Before that change these five runs missed by 3 to 13 taps.

RGMII receive skew
~~~~~~~~~~~~~~~~~~

``rgmii_skew_early`` and ``rgmii_skew_late`` move the receive data by the two limits of
the PHY's receive mode in doc/io_timing.rst (-0.8 and +0.8 ns at 5127cda). Every register
access of the run goes through the PHY model, the configuration writes, ID, STATUS and EYE
and every counter read, and so do the ARP and protocol steps of ``+protocol``. Both passed
at 5127cda and 1a904a8, in 15 s each. The IDDRX1F model only fails beyond about 1.85 ns either way, so a skew between
the limit and that figure also passes, and the simulation does not show the limit itself.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each new check was seen to fail at 5127cda, on the inputs below.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Failure
   * - EYE after lock and at the end
     - the RTL of 622b5d4, which has no EYE register
     - ``EYE reads 00000000 after lock, not a finished search``
   * - tap at the centre of its eye
     - a copy of ``rtl/seed_rx.sv`` that rounds the centre up
     - ``seed_eye_minus_750``, ``tap 37 is not the centre of taps 0 to 73``, a failure
       beside its known miss. Eyes whose ends add up to an even number cannot show it.
   * - eye against the offset
     - ``+seed_tap_ps=24``, and separately ``+seed_window_ns=0.3``, at 0.5 ns
     - taps 37 to 123 found, 38 to 127 and 43 to 117 predicted
   * - tap against the centre of the bit
     - the five offsets with a cut eye
     - listed as known misses above
   * - document figures
     - a pattern that the document does not hold
     - the run fails with ``no figure for ... in the documents``
   * - RGMII skew
     - ``seed_eye`` with ``+host=phy +rgmii_skew_ns=1.9``
     - time-out, no request is answered. With 1.5 ns, beyond the limit but inside the
       model's window, the run passes.

Bridge unit testbench
---------------------

``tb/unit/bridge/tb_reg_bridge.sv`` tests one ``reg_bridge`` alone, with ``TIMEOUT`` set to 40.
A bus master model on a 125 MHz ``m_clk`` holds each request until ``m_ack`` or ``m_err`` and
then drops ``m_req`` for at least one cycle. A target model answers each ``t_req`` after a
number of cycles chosen with the request, or only when the test releases it, and reads
return data derived from the address or the data written before. ``m_target_down`` is built
as in ``jroi_top``: the target's reset passes through two ``m_clk`` stages and the bridge adds
the third. The route into the first stage has a delay that reset_read sweeps from 0 to 8 ns,
the bound of the crossing table. Every case runs with the target clock 160 ppm below 80 MHz
(``_core``) and 200 ppm below 100 MHz (``_lane``), started at a random phase, so the phase
between the two clocks drifts through every value.

Each ``t_req`` is matched to its request by direction, address and data. In every case the
testbench fails on an answer while ``m_req`` is low, two answers to one request, a request
that reaches the target twice, and ``m_ack`` for a request that the target never answered.
``tb/unit/bridge/run.sh`` builds one binary and runs the 16 cases, and ``make test`` runs it as
the step ``unit_bridge`` (16 s with the build). A case listed as ``unit_bridge/NAME`` in
``tests/known_misses.txt`` is excused only when every ``ERROR`` line holds the fragment of
its reason in backquotes.

.. list-table:: Bridge cases, ``tb/unit/bridge/run.sh`` at b6b6f44
   :header-rows: 1

   * - Case
     - Stimulus and checks
     - Result
   * - ``back_to_back``
     - 400 reads and writes on eight addresses with one idle cycle between them. Read data
       and one ``t_req`` per request.
     - pass, 13 to 25 cycles a transfer
   * - ``timeout``
     - 60 requests to a silent target must get ``m_err`` within ``TIMEOUT`` to ``TIMEOUT`` + 6
       cycles. The late answer comes up to 160 cycles after it, while the next request may
       already wait, and the next request must get its own data. 60 answers come within
       six target cycles of the time-out, where either answer is right.
     - pass, ``m_err`` after 44 cycles, 26 ``m_ack`` and 34 ``m_err`` at the time-out
   * - ``target_down``
     - 60 target resets. Requests while the target is in reset must get ``m_err`` within 4
       cycles and never reach it. A request in the first cycle after the reset may get
       ``m_err`` without reaching the target, or ``m_ack``. The write after the flag has
       fallen and its read-back must complete.
     - pass, ``m_err`` after 3 cycles
   * - ``reset_read``
     - 300 reads for each route delay are cut by a target reset of 16 to 64 target cycles.
       A read that the target had not answered must get ``m_err``. The requests after the
       reset are those of target_down.
     - pass, 2,240 (core) and 2,067 (lane) of 2,700 reads cut before their answer, all with
       ``m_err``
   * - ``short_reset``
     - as reset_read, 100 reads for each delay, resets of 3 to 8 target cycles. A reset that
       is over before its cut read has been answered is followed at once by the requests of
       target_down.
     - pass, 761 (core) and 689 (lane) of 900 reads cut before their answer, all with
       ``m_err``
   * - ``master_reset``
     - ``m_rst`` alone for 2 to 6 cycles at a random point of 200 transfers, then a request in
       the first cycle after it
     - pass
   * - ``board_reset``
     - ``m_rst`` with a target reset of 16 to 64 target cycles, released in either order
     - pass
   * - ``clock_stop``
     - 60 stops of the target clock, with the root reset raised at the stop and the flag
       taken from it and the registered reset copy. In every other round a request is out at
       the stop, 1 to 59 ns behind ``m_req``, and must get ``m_err`` and never reach the
       target. Requests while the clock is stopped must get ``m_err`` within 4 cycles. The
       clock returns with the copy rising on its first edge, and the requests after it are
       those of target_down
     - pass, ``m_err`` after 3 cycles

short_reset and master_reset were listed as known misses until the fixes of DR-50 and
DR-51:

- A target reset of 3 to 5 target cycles ended before the master had cleared its toggle and
  the target had seen it cleared, so the cut request was sent again after the reset, and
  later requests were sent twice or took its answer. In a copy of the testbench with a
  fixed length and 100 reads for each delay, lengths of 3, 4 and 5 cycles failed on both
  clocks, and 6 to 12, 14 and 16 did not. The target side now stays in reset for 8 target
  cycles after ``t_rst`` falls.
- A reset of the master side alone cleared its toggle and left the target's set, so the
  next request was lost, sent twice or answered with the aborted one's data. The master now
  keeps its toggle and waits for the cut transfer's answer.

clock_stop gives the bridge the down flag that the specification asks for, with the root
reset in it. With the flag taken from the registered copy alone, as ``jroi_top`` of release
1.2 wires it, both clock_stop cases fail with ``no down flag 16 eth_clk cycles after the
target clock stopped``. A request whose ``t_req`` was raised just before the stop is taken
by the target on the first edge after the clock returns, before its reset copy rises, and
the case allows this because that reset clears what the request did.

The short_reset miss also hid 8 (core) and 7 (lane) errors of the testbench itself. A reset
that was over before its cut read had been answered skipped the steps after a reset, and the
next read expected ``m_ack`` while the down flag was still up. Such a reset now goes on with
those steps, and the RTL of 72b1075 still fails the case with 617 and 778 errors.

Each check was seen to fail once with a fault planted by hand in a copy of
``rtl/reg_bridge.sv`` and the testbench of a66a9dd (``BRIDGE_RTL=copy/rtl
tb/unit/bridge/run.sh``). The faults are not kept. Every fault failed the step. A listed
known miss counts as failing only when it failed with errors outside its reason.

.. list-table:: Planted faults
   :header-rows: 1

   * - Fault
     - Failing cases
   * - down flag one stage later, as from a third outside stage
     - reset_read, with a cut read answered by ``m_ack`` and stale data at route delays of
       5 to 8 ns on core (11 to 57 of 300 reads) and 3 to 8 ns on lane (6 to 58), and
       board_reset
   * - time-out never fires
     - timeout, no answer to the silent request
   * - time-out 8 cycles late
     - timeout, ``m_err`` after 52 cycles
   * - resynchronizing state left without the late answer
     - timeout, the next read answered with the late data
   * - target side keeps no record of the last request toggle
     - back_to_back, timeout, target_down, reset_read, board_reset
   * - read data taken from ``t_rdata`` at the master side
     - every case but short_reset
   * - every request sent to the target as a read
     - every case but short_reset
   * - no ``m_err`` for a request while the target is down
     - target_down, reset_read, board_reset
   * - master keeps its toggle while the target is down
     - target_down, reset_read
   * - ``m_rst`` ignored
     - master_reset_core with errors outside its known miss. master_reset_lane stayed a
       miss, since all its errors named it.

The fixes of DR-50 and DR-51 were checked the same way on copies of the RTL of 9baa2db with
the testbench of b6b6f44, where neither case is listed.

.. list-table:: Planted faults in the reset fixes
   :header-rows: 1

   * - Fault
     - Failing cases
   * - no target hold, the target side reset by ``t_rst`` alone
     - short_reset, 617 (core) and 778 (lane) errors
   * - target hold of 2 cycles instead of 8
     - short_reset, 21 and 219 errors
   * - master's reset clears its toggle and returns to IDLE, as before
     - master_reset, 567 and 600 errors
   * - master's reset keeps its toggle but returns to IDLE without waiting
     - master_reset, 515 and 402 errors

Interleave and filing unit cases
--------------------------------

These cases test the interleaved bins and the two-a-cycle layer arbiter against the
interface note and the specification. The converter testbench compares every word with an
integer model of the note's conversion, whose bin part now takes INTERLEAVE. The model is
kept in ``tb/unit/front/l2g_model.svh``, and the mask testbench uses it with STRIP_SPLIT and
INTERLEAVE at 0. The window generator is tested alone by
``tb/unit/query/tb_window_gen.sv``, which models the note's window rules (centre, columns
and rows, group widening, clamping, row-major order, the cap of eight and the lane mask) and
compares the bins given by ``out_start``, ``out_stride``, ``out_row_bins`` and ``out_bins``,
the clipped flag and the CLIPPED pulses. The hit router
testbench now also fails on a hit of a link that reaches its layer after a later hit of the
same link.

.. list-table:: Cases, at a6ce946 and again on the merged RTL of 6a6e892
   :header-rows: 1

   * - Script and case
     - Stimulus and checks
     - Result
   * - front, every STRIP_SPLIT and INTERLEAVE pair
     - 16 strips at group and superstrip edges on every chip, modules with bases near 511, all
       16 pairs over the six layers
     - pass, 49,152 hits
   * - front, interleave model
     - the note's rule alone: a group stays in its module, neighbouring strips part, strips
       a group apart share a bin
     - pass
   * - front, default grid
     - STRIP_SPLIT 2, 2, 2, 2, 1, 0 and INTERLEAVE 0, 0, 1, 0, 0, 1 (the default until
       runs/fullload-11.md, now layer 5 is 0), gaps and back-pressure
     - pass
   * - front, INTERLEAVE changed between events
     - eight random settings, the pipeline drained between them
     - pass
   * - front, two links into one layer
     - two links with 12 hits each for layer 5, back to back, behind 8 hits for layer 0,
       buffer popped every cycle. At most two hits a cycle, all 24 within 13 cycles
     - pass, 12 cycles, every one a pair
   * - front, four links into a held layer
     - 40 hits a link for layer 5 in each of three events, the layer held 60 cycles, so the
       buffer fills. Order, markers and one word a cycle out after the hold
     - pass, 480 words in 480 cycles
   * - front, four links popped at random
     - six events of 20 to 31 hits a link for layer 5, layer popped in 60 % of cycles
     - pass
   * - query window_widen
     - groups of 1, 2, 4 and 8 around windows of one column
     - pass
   * - query window_edge
     - partial groups at both grid edges, windows partly and wholly outside in phi and z
     - pass
   * - query window_cap
     - widened windows of 8, 12 and 16 bins, clipped flag and counter
     - pass
   * - query window_random
     - 40 random grids with N_PHI a multiple of the group, 60 seeds each
     - pass, 2,400 windows

Each check was seen to fail with a fault planted by hand in a copy of the RTL (``FRONT_RTL``
for the front script, a direct Verilator build for the others). The faults are not kept.

.. list-table:: Planted faults
   :header-rows: 1

   * - Fault
     - Failing cases
   * - converter: low strip bits left out of the part (RTL of cae9989 and of e2b19f6)
     - every STRIP_SPLIT and INTERLEAVE pair, default grid, INTERLEAVE changed between events
   * - arbiter: no second grant
     - two links into one layer (24 hits in 23 cycles)
   * - layer buffer: head reloaded only when empty
     - two links and four links into one layer (358 words in 717 cycles), four links popped
       at random, and seven older cases
   * - layer buffer: pair flag ignored
     - four older cases and a time-out
   * - testbench input: sequence numbers of a link's second and third hit swapped
     - the order monitor, 139 violations
   * - window generator: no widening
     - window_widen, window_edge, window_cap, window_random
   * - window generator: widened last column not clamped to the grid
     - window_edge, window_random

No check found a fault in the RTL of the two changes. On 6a6e892 the front script passes 36
of 36, the query script 16 of 16 and the store script 13 of 13 (the query script now has
19 cases, two of them listed misses). The four-link case fills the
layer buffer, and the buffer's own check that no word arrives while every place is taken did
not fire.


Layer buffer credit
-------------------

The arbiter grants a layer only while its 16-word output buffer has a place for the word
(``free``) or for two (``free_pair``). The router testbench counts the words in each buffer
from the router's loads (``load_first``, ``load_second``) and the layer's pops, and fails in
any case where a count passes 16. Two runs at the end of the bench fill the buffer of layer
5 through its credit. While the links wait, the marker hold is low, so the credit alone
stops them.

.. list-table:: Credit runs, ``bash tb/unit/front/run.sh`` at b7f139c
   :header-rows: 1

   * - Case
     - Stimulus and checks
     - Result
   * - credit fill: one link into a held layer
     - link 0 sends 40 hits for layer 5 while the layer takes nothing, and the other links
       send empty events. The buffer must fill a word at a time to exactly 16, and link 0
       must wait at least 40 cycles with no place and the hold low
     - pass, 16 words, 60 cycles stopped by the credit and none by the hold, link 0 refused
       in 64 cycles
   * - credit fill: four links into a layer popped in 25 % of cycles
     - 48 hits a link for layer 5 in each of events 136 to 138, so the buffer stays at its
       credit for about 2,300 cycles and each pop gives back one place while two or more
       links ask for it. Order, markers, delivery and seeds are checked as in every case
     - pass, 16 words at most, 1,729 cycles stopped by the credit, 555 with one place and
       two or more links asking, each link refused in 2,129 to 2,145 cycles

``bash tb/unit/front/run.sh faults`` plants each fault of its list in its own copy of
``rtl/`` under ``build/front/unit/``, runs the bench with the simulator's error limit raised,
so that the buffer's own overflow check does not end the run, and passes only when every
check named for the fault fails. It takes about 11 minutes and is not part of ``make test``.
At b7f139c it catches all ten faults, the three below and the seven of the mask bench.

.. list-table:: Planted faults in the credit
   :header-rows: 1

   * - Fault in ``router_skid``
     - Failing checks
   * - credit tied to full, ``free`` and ``free_pair`` set in every cycle after reset
     - both credit runs (809 and 800 words at most), both older four-link cases, monitors
   * - ``free_pair`` one place late when no word was loaded in the cycle
     - the four-link credit run (17 words), both older four-link cases, monitors
   * - ``free`` one place late when no word was loaded in the cycle
     - both credit runs (17 words), both older four-link cases, monitors

The older case of four links into a held layer fails with each of these faults as well, so
it already depended on the credit. The credit runs add the exact limit of 16, the fill one
word at a time and the single place with two links asking. The counts read ``load_first``,
``load_second``, ``request``, ``layer_free``, ``layer_free_pair`` and ``layer_hold`` inside
``hit_router``, so a rename of any of them breaks the bench's build.


SRAM turnaround unit testbench
------------------------------

``tb/unit/io/tb_sram_turn.sv`` drives ``sram_ctrl`` alone against the SRAM model. It writes
a word and reads it back 40 times, each command with the other direction than the last, so
that the controller refuses each one for a cycle and every change of direction has exactly
one idle cycle. Clock, control and write data reach the model after the pad and trace delay
of one corner, and the FPGA's drive of ``sram_dq`` reaches it 3.0 ns after the release
register falls and 5.0 ns after it rises, the fastest enable and the slowest disable of
doc/io_timing.rst. The run fails on a wrong or missing read word, any error of the model
(contention on ``sram_dq`` included) and a run without both kinds of turnaround.
``tb/unit/io/run.sh`` runs it as ``sram_turn_fast`` and ``sram_turn_slow``.

.. list-table:: SRAM turnaround cases
   :header-rows: 1

   * - Case
     - Board delay (ns)
     - Shortest idle on ``sram_dq``, write to read and read to write (ns)
     - Result
   * - ``sram_turn_fast``
     - 3.0
     - 3.50, 12.00
     - pass
   * - ``sram_turn_slow``
     - 5.0
     - 5.50, 10.00
     - pass

With a disable of 9.0 ns the fast case fails on contention, with ``fast_read`` loaded on
every fast edge but the middle one it fails on every read word, and with no commands it
fails for want of a turnaround. These inputs were copies, and none is kept.

Event count unit testbench
--------------------------

``tb/unit/io/tb_event_count.sv`` drives one ``cdc_event_count`` with a 100 MHz source and an
80 MHz destination clock. It counts seven events, then raises the destination reset, sets
the source event register on the last source edge and stops the source clock. The source
reset rises while the clock is stopped and the destination reset ends 100 cycles later. The
source clock then restarts with its reset held for three edges. The total must read 0
after the destination reset and stay 0 after the restart, and must read 5 after five more
events.
``tb/unit/io/run.sh`` runs it as ``event_count``. When the module has a ``src_rst`` port,
the script defines ``EVENT_COUNT_SOURCE_RESET`` and the bench drives it, otherwise the bench
leaves it out.

.. list-table:: Event count runs
   :header-rows: 1

   * - RTL
     - Result
   * - d1b7c31, no ``src_rst`` (``bash tb/unit/io/run.sh``: 21 passed, 1 failed)
     - fail, ``total 1 after the source clock restarted in reset, expected 0`` and ``total 6
       after five events past the restart, expected 5``
   * - copy with ``src_rst`` gating the source count (not kept)
     - pass

Lane transmitter unit testbench
-------------------------------

``tb/unit/io/tb_lane_tx.sv`` drives ``lane_tx`` from the main PLL model and decodes lane 0
at its pins into regions. ``tb/unit/io/tb_lane_tx_lanes.sv`` builds all four lanes as
``jroi_top`` does and is described below. ``tb/unit/io/run.sh`` runs the first testbench
twice. The ``lane_tx`` run writes one region at a time, with a loose deadline, twelve tight
ones and a lane and a core reset in mid-region. The ``lane_tx_back_to_back`` run
(``BACK_TO_BACK`` set) writes regions back to back into the lane queue, most of them while
the lane is busy. It rebuilds each region that the pins must show from the entries that the
queue accepts, at the core edge that writes them. The run has three parts:

- a burst of ten regions on an idle lane, written faster than the lane sends them, with
  mixed, long-only and short-only records, two regions without a record, a region cut inside
  by its deadline, a region whose deadline passed before it was written and two regions of
  one record;
- 120 regions of up to ten records with random pauses. In 30 of them the end entry is held
  back for 20 core cycles and the next header follows it 0 to 9 cycles later, and in 30 the
  end entry comes 0 to 9 cycles after the last record with the next header right behind it;
- a region cut inside by its deadline on an idle lane, with four regions queued behind it,
  one of them past its deadline and one without a record.

Every region must show its header, its records in order and a trailer whose count and flags
follow its end entry and the cut. A record or trailer outside a region, or a header inside
one, fails both runs. A sent record must end by its deadline, and the first dropped record
must have been late even right behind the symbol ahead of it. We judge that rule only for a
record written at least 20 lane cycles before that symbol ended, and a cut of a later record
fails the run. After each part the five lane counters must equal what the pins showed.

A header must leave in the lane cycle after the trailer ahead of it, or 6.75 to 7.5 lane
cycles after the core edge that wrote its high entry when that is later. The range is the
path of the high header entry in the specification (Trailer-to-header cuts, Lane
transmitter), whose first synchronizer stage takes a write 2.5 to 10 ns after it. A header
whose high entry was written at least 7.5 lane cycles before the lane cycle that follows the
trailer at the pins must therefore follow the trailer without an idle symbol. The testbench
times a symbol at the ``pad_clk`` edge that samples its last bit, 8.75 ns after its first
bit leaves the pins.

The run counts only cases that its sequence forces. It fails when it reaches fewer than 20
queued headers, 10 headers after 1 to 3 idle symbols or 10 after more, other than two cuts
inside and two regions dropped whole, fewer than three regions without a record, or other
than 24 waiting headers among the end-held regions with a spacing of 2 to 9 core cycles. Such
a header's high entry is written at least 50 ns after the end entry ahead, so its trailer
would have to be sampled 116 ns after the end entry to decide the header or to fall between
both rules. The trailer is sampled 86.25 to 93.75 ns after it. Headers written inside the
7.5 ns between both rules are reported and not required. The former rule asked for two of
them, and on simulator seeds 5, 7 and 8 the run reaches only 1, 0 and 0 (``+verilator+seed+N``
on the build of ``lane_tx_back_to_back``), while the spaced count is 24 on seeds 1 to 8.

.. list-table:: Lane transmitter runs, ``bash tb/unit/io/run.sh`` at 1fb3e4a (the whole script: 17 passed, 0 failed, 1 known miss, 5.2 minutes)
   :header-rows: 1

   * - Run
     - Regions at the pins
     - Result
   * - ``lane_tx``
     - 16, of which 12 truncated and 1 closed by the core reset
     - pass
   * - ``lane_tx_back_to_back``
     - 135, of which 10 without a record, 2 cut inside and 2 dropped whole. 485 records sent
       (218 long) and 41 dropped. Headers: 65 queued behind their trailer without an idle
       symbol, 2 inside the window between both rules, 12 after 1 to 3 idle symbols, 55 after
       more and 1 first of the run, 24 of 24 spaced headers waiting. On a waiting lane the
       headers left 67.5 to 75.0 ns after their high entry
     - pass
   * - ``lane_tx_lanes``
     - see the four-lane table below
     - pass
   * - ``lane_tx_lanes_short``
     - as ``lane_tx_lanes``, and the region closed by the core reset is counted on every lane
     - pass
   * - ``lane_tx_lanes_split``
     - lane 2 drops two high header entries whose low entries were lost, and no region
       starts from them
     - pass

The default run's writer used to begin every region on a core edge, which sampled
``in_valid`` before the write was set up. Its low header entry was therefore never written,
and the header was not compared, so the header's low 48 bits at the pins went unchecked. The
writer now starts a region one core edge later, and the header is compared.

Each check of the back-to-back run was seen to fail on a copy of ``rtl/lane_tx.sv`` with
one planted fault, or on a copy of the testbench with a wrong stimulus or expected region.
None of the copies is kept. The results below were taken with the former coverage rule,
which also counted the headers inside the window. The four faults of the mutant list of
``tb/unit/io/run.sh`` were run again with the spaced count and are still caught.

.. list-table:: Planted faults
   :header-rows: 1

   * - Fault
     - ``lane_tx``
     - ``lane_tx_back_to_back``
   * - ``header_ready`` built from ``out_empty`` instead of ``out_free``
     - pass
     - idle symbols behind 66 queued headers, 67 headers late, one header too few in the
       window between both rules
   * - low header entry taken only with ``header_ready``
     - pass
     - the same
   * - ``header_low`` loaded only while ``header_ready`` is high
     - pass
     - 68 headers wrong
   * - a region that sends no record not counted in ``TRUNCATED``
     - pass
     - lane counters after each part
   * - high header entry loaded while the entry stage is full
     - pass
     - headers and records wrong, records outside a region, headers early, records after
       their deadline
   * - no trailer for a region that sends no record
     - pass
     - header inside a region, headers and records wrong
   * - ``truncated`` not cleared by a header
     - fail
     - regions cut under a loose deadline, cuts not judged, trailers, lane counters
   * - window clipped and incomplete swapped in the trailer
     - fail
     - 75 trailers
   * - ``records_sent`` not cleared by a header
     - fail
     - trailers
   * - long records sent in two symbols
     - fail
     - records, headers, regions missing at the end of each part
   * - ``OUTPUT_LATENCY`` 2
     - fail
     - a record after its deadline, one header too few in the window
   * - ``OUTPUT_LATENCY`` 4
     - fail
     - a record dropped although it fits
   * - testbench: high entry's write stamped 5 ns late
     -
     - 32 headers early, one header too few in the window
   * - testbench: region 9 left out of the expected regions
     -
     - a region never queued, lane counters, 8 of 9 headers queued in the burst
   * - testbench: region 3 expected twice
     -
     - regions missing at the end of each part
   * - testbench: region 7 written with a loose deadline
     -
     - records sent after the deadline, one region too few dropped whole
   * - testbench: 300 core cycles before region 9 of the burst
     -
     - 8 of 9 headers queued in the burst
   * - testbench: end entries of the spaced regions not held back (in the mutant list)
     -
     - 1 of 24 spaced headers waiting, 93 queued

End counts and closed regions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every end entry that the benches write carries the number of records that its engine sent,
and every high header entry carries random values in its top three bits, where the
multicast keeps its flags. The pins must still show 110 and the seed's fields in each
header. The back-to-back scoreboard keeps the records that never reached the queue in entry
order, which is the lane's order:

- a normal end entry adds its count less the region's queued records, and the region is
  truncated when the two differ;
- a closed end entry (data[2] set) truncates the region, adds nothing and puts the region's
  queued records into a credit. Its count field is random, because it carries no count;
- a count entry adds its count less the part of the credit that it uses up.

After each part ``DROPPED`` must equal the records dropped at the pins plus that sum, and
outside the clear of a reset it must never fall. A header right behind a count entry may
leave one lane cycle late, because the count entry passes the entry stage first. Two parts
follow the three above:

- Engine counts. Six regions on an idle lane whose end entries count 3, 3, 7, 255, 0 and 0
  records more than were queued, the first of them also cut inside by its deadline.
- Closed regions. Regions 400 to 402 are closed with 30 (cut at the deadline), 3 and 0
  records queued. Their counts of 35, 3 and 4 come in the order 402, 400, 401, the second
  inside region 403. Regions 405 to 407 are closed with 4, 2 and 0 records queued, and
  their counts of 4, 7 and 3 come in the order 407, 405, 406, inside region 408, behind it
  and on an idle lane. The part must reach 6 closed regions and 6 counts, 2 of them inside
  a region and 2 larger than the credit left.

The ``lane_tx_reset_counts`` run (``RESET_COUNTS`` set) closes a region of 4 records,
resets the lane and offers a count of 7 through the reset, so that the queue takes it in
its first cycle. ``DROPPED`` must then read 3, because the multicast keeps its counts
through a lane reset and the 4 records left the pins. A region of 5 records behind the
count must pass whole. The run then closes a region of 5 records and resets the core, which
loses every count still to come, and closes an empty region whose count of 3 must give
``DROPPED`` 3. The lane transmitter keeps its credit through a lane reset and clears it on a
core reset, and the run passes. It failed on aaef110, whose lane transmitter did the
opposite. The writer of ``tb_lane_tx.sv`` learns of each take from a count
of the port, as the four-lane writer does, because it lost the count entry that it offered
through the lane reset when it read ``in_ready`` itself.

In the four-lane run no region is closed, so each count entry adds its count whole. Every
fourth random region follows a count entry, lanes 0 and 3 write one behind the third record
of B, lane 1 holds one through the lane reset ahead of its next region, and every lane
writes one between the two regions that follow each reset.

.. list-table:: End-count runs, ``bash tb/unit/io/run.sh`` at aaef110 (the whole script: 18 passed, 0 failed, 1 known miss), and at c741bf2 (21 passed, 0 failed)
   :header-rows: 1

   * - Run
     - Regions and counts
     - Result
   * - ``lane_tx_back_to_back``
     - 150 regions, of which 21 without a record, 4 cut inside, 2 dropped whole and 6
       closed. 568 records sent and ``DROPPED`` 359
     - pass
   * - ``lane_tx_reset_counts``
     - ``DROPPED`` 7 after the lane reset and 0 after the core reset at aaef110, 3 expected
       each time, and 3 each time at c741bf2
     - known miss at aaef110, pass at c741bf2
   * - ``lane_tx_count_counts``, ``lane_tx_count_reset_count``
     - closed regions with counts in another order, and a count after a lane reset
       (``DROPPED`` 20)
     - pass at c741bf2
   * - ``lane_tx_lanes``, ``_short``, ``_split``
     - 18 to 21 count entries a lane
     - pass

The new checks were seen to fail on copies that are not kept: ``DROPPED`` loaded with each
increment instead of adding it (stepped back four times in the back-to-back run), and count
entries that add nothing (the counters of every lane after the first part of the four-lane
run). Six rows of the mutant list of ``tb/unit/io/run.sh`` plant faults in the end count,
the credit, the cut flag, the count kind and the header's top bits.

Late-region close
~~~~~~~~~~~~~~~~~

The query unit testbench (``tb/unit/query/tb_query.sv``) checks every lane port against
the specification's Truncation rules. A closed end entry must come within 15 lane cycles of
its region's deadline, or after a lane reset, while a record of the region is in its half,
and a late region with a record in its half must close within 5 free port cycles. After the
late point a region sends no record unless its end entry is already in the output stage.
The next region waits at most 1 free port cycle after a close when it is in another half,
and 10 in the same half, counted from the later of the close and the engine's end entry.
Count entries are matched to closed regions half by half, and a model of the lane
transmitter's credit must end with ``DROPPED`` equal to the records missing on every lane.
``late_big`` sends regions of up to 192 records that go late while their engine still
sends, with small regions behind them in other halves, and ``lane_cut`` resets the lanes
for 1 to 3 cycles. ``tb/unit/query/tb_multicast_close.sv`` drives the multicast alone with
behavioural engines and lanes on three seeds (``close_1`` to ``close_3``), checks order,
record prefixes, flags, the close timing and one count per closed region, and must reach
eight corners of the buffer half (a close with a fill or a direct write, a jump while an end
entry is written or onto the write pointer, a close while the other half reads, an end entry
dropped from the stage, a count held over a lane reset). Eleven faults planted in copies of
the RTL (count lost, doubled or off by one, margin 40, a close with nothing offered, a late
flag or a close held, a slow jump, a wrong engine count, no cut) each failed the query unit,
and a jump target forced to the write pointer failed ``close_1``. On c741bf2 the unit
passes 24 of 24.

Engine drop of late regions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The query unit testbench also follows every engine bank at the engine's output. At each
load it takes the seed's deadline and lane mask, and at the high header entry it finds the
seed by its whole header. Every record pushed must be the next record of its layer in the
reference list, and the end entry must count every record of the region that passes the
cut, sent or not (at most 255). The same count must reach each buffer half with the end
entry, and each count entry must carry the count of its closed region's end entry. Bit 31
of the high header entry must change at every load of its engine bank, and the lane port
must show the value that was written to the half. These checks run in every case of the
unit.

A region may leave records out only after one of two points, both taken at the multicast's
outputs:

- late, the first cycle from the load in which ``lane_now`` is within 15 lane cycles of the
  region's deadline;
- dead, the first cycle in which every lane of the mask reports ``drop_dead`` with the
  region's parity.

From the earlier point t a record may still leave the engine up to cycle t + 3, because the
engine's copy of the time and the reports, its late or dead flag and its discard flag are
three registers. The send stage then holds at most one entry, since a refused entry already
fails the case. A record after t + 3 fails, and so does a region that leaves records out
with neither point before its end entry. A drop that starts too early is caught only by
coverage, so each drop case must also see five records that leave exactly at t + 3.

.. list-table:: Drop cases
   :header-rows: 1

   * - Case
     - Stimulus
     - Must reach
   * - ``drop_late``
     - the ``late_big`` traffic with deadlines 0 to 200 lane cycles after the send, dense
       regions due 60 to 260 lane cycles after it, lanes always ready
     - 10 regions with records late at their load, 10 regions late while their records are
       pushed, 5 records at t + 3
   * - ``drop_closed``
     - lane 1 stalled from cycle 1,000 to 12,000 and then reset every 150 cycles on average,
       regions on lane 1 alone and 30 % on lanes 0 and 1, a dense region every third slot,
       lane time stopped
     - 10 regions of one lane dropped as dead, one of them closed by its lane before the
       record limit, 10 regions of two lanes sent whole while lane 1 reported them dead, 5
       records at t + 3
   * - ``drop_parity``
     - lane 1 stalled from cycle 800 to 14,000, three or four regions of lane 1 alone every
       40 cycles, windows of 1 to 4 bins a layer, every candidate passes the cut
     - 10 regions dropped as dead, 10 regions that pushed records after every lane of their
       mask reported the bank's previous region dead, 5 records at t + 3

In ``drop_parity`` the report of a dead region A lasts until two cycles after its end entry
leaves the engine, and the next region of the bank is loaded two cycles after that end
entry at the earliest. Only the parity then keeps the stale report from stopping the new
region.

.. list-table:: Drop cases, ``tb/unit/query/run.sh`` at 33a4a6e on the RTL of 1d42658
   :header-rows: 1

   * - Case
     - Regions
     - Records left out
     - Points
     - Result
   * - ``drop_late``
     - 106
     - 2,186
     - 14 late at the load, 30 late while pushing, 29 records at t + 3
     - pass
   * - ``drop_closed``
     - 120
     - 605
     - 33 dead (2 closed by the lane), 21 sent whole with one lane dead, 31 records at t + 3
     - pass
   * - ``drop_parity``
     - 423
     - 2,407
     - 198 dead, 35 sent after a stale report, 170 records at t + 3
     - pass

The whole script gives 26 passed, 0 failed and 1 known miss. ``skip_engine`` misses one
coverage sample. Its engines now drop most late records before they reach a buffer half,
so the lanes close 11 regions where they closed 30 on the RTL of d1b7c31, and only 4 next
regions in another half are timed after a close, one short of the case's 5. It is listed
in ``tests/known_misses.txt``.

On the engine RTL of d1b7c31, built with the multicast of 1d42658 so that the reports
exist, the four cases fail, ``drop_late`` first at a record after its late point and the
others at the first parity check. With the two parity checks removed from a copy of the
testbench, ``random`` passes and the three drop cases fail, because the engine pushes every
record.

.. list-table:: Seen to fail
   :header-rows: 1

   * - RTL
     - Failing cases and first error
   * - engine of d1b7c31
     - all four (``drop_late`` 2,289 errors, ``drop_closed`` 697, ``drop_parity`` 2,678,
       ``random`` 87)
   * - engine of d1b7c31, parity checks removed
     - ``drop_late`` (2,187 errors) with a record 4 cycles after the late point,
       ``drop_closed`` (582) and ``drop_parity`` (2,270) with a record 4 cycles after the
       dead report
   * - ``lane_dead`` without the parity test
     - ``drop_parity`` (33 errors) and ``drop_closed`` (1), a region pushed 0 of its records,
       neither late nor dead
   * - bank parity never toggled
     - all four, parity 0 after 0
   * - the two records of a candidate pair swapped at the send register
     - all four, record out of order
   * - end count without the records left out at the merge
     - the three drop cases, end entry counts fewer records than passed the cut
   * - ``LATE_AHEAD`` 14
     - ``drop_late``, 18 records pushed 4 cycles after the late point
   * - ``LATE_AHEAD`` 18
     - ``drop_late``, fewer than 5 records at t + 3
   * - dead reports taken without ``dead_near``
     - ``drop_closed`` and ``drop_parity``, fewer than 5 records at t + 3

The faults were planted in copies of ``rtl/query_engine.sv`` that are not kept, and each
copy ran ``drop_late``, ``drop_closed``, ``drop_parity`` and ``random`` with a read latency of 3.
The first five faults ran with the testbench of 6f84685, which lacks the count at t + 3,
and the last two and the runs on d1b7c31 with that of 33a4a6e. The first five faults failed
on checks that 6f84685 already has.
``tb/unit/query/tb_multicast_close.sv`` was not changed, because its behavioural engines
only feed the multicast, which passes bit 31 through.

Four lanes
~~~~~~~~~~

``tb_lane_tx_lanes`` repeats the lane loop of ``jroi_top``. Each lane has its own
``lane_tx`` with its ``LANE`` value, core reset copy 6 + l of a 24-copy fanout in four
groups, lane reset copy l of a 6-copy fanout and its own timebase copy, which loads one more
than the timebase as the board reset ends. The copies must equal the timebase in every lane
cycle. ``lane_tx`` does not use ``LANE``, so the four instances differ only in their resets
and timebase copies. Each lane has its own writer, pin decoder and scoreboard, as in the
back-to-back run, and all four lanes run at once with their own random regions. The
forwarded clock phase is checked on lane 0.

The timebase starts from F800h instead of 0, which the testbench may do because it owns the
timebase, so the lane time wraps 20.5 us after the board reset instead of after 655.36 us.
The run has four parts, each drained and followed by a check of the five lane counters:

- Across the wrap. Random regions with deadlines 3,000 ticks ahead until the lane time is
  800 ticks short of the wrap, whose deadlines lie past it. On an idle lane at FF90h + 4l a
  region of 120 records is cut inside by a deadline past the wrap, with three loose regions
  behind it, and after the wrap a region whose deadline FFF0h lies before the wrap must be
  dropped whole. Then 30 random regions.
- Full queue. Regions of 40 long records (every fourth mixed) are written without a pause.
  The lane takes one entry in three lane cycles and the writer offers one each core cycle,
  so the queue fills, and the writer keeps it full for 24 us after its first refusal.
- Lane reset in mid-region. Each lane sends a region A of 80 long records while region B
  (150 records, one every 5 or 6 core cycles) is being written. When every lane is inside A
  with 8 records at its pins, writing B and with room for two more entries in its queue,
  ``reset_lane_req`` is held for 200 ns. B starts only once A's end entry is queued, so at
  most 12 of A's entries are left, and long records keep every lane inside A until the
  reset reaches its queue.
- Core reset in mid-region, the same with ``reset_core_req``.

``RESET_LENGTH`` sets how long each request is held, 200 ns by default. The
``lane_tx_lanes_short`` run holds it for 25 ns, so that the root resets last about five
cycles of their domain, as the short resets of the top-level cases do.

The writer reacts to the reset in a way of its own on each lane:

.. list-table:: Writer during a reset
   :header-rows: 1

   * - Lane
     - Writer
     - What the pins must show
   * - 0 and 3
     - keeps writing B and its end entry at its pace, then two regions
     - the records and end entry of B that the queue takes after the reset are dropped,
       with no symbol and no count
   * - 1
     - stops B and holds the low header entry of the next region until the queue takes it,
       behind a count entry through the lane reset
     - that region whole, from the first cycle in which the queue takes an entry
   * - 2
     - stops B and holds its end entry through the reset, then two regions
     - the end entry dropped, no trailer outside a region
   * - 2, ``SPLIT_HEADER`` set
     - writes the low header entry of a new region before the queue refuses and the high
       entry, records and end entry after the reset
     - no region from the lost low entry (listed miss)

Rules
^^^^^

- The scoreboard loses every entry that the queue accepts from the rising edge of a lane's
  reset copy until the queue first refuses one. Each reset then opens a new epoch, whose
  regions start from a low header entry accepted after it. The entries of a region whose
  low header entry was lost are orphans, and they must not reach the pins.
- A header seen more than 60 ns after the lane's queue read side enters reset belongs to the
  new epoch. A header cannot start once the read side is in reset, and an older one reaches
  the pins within five lane cycles. Regions of an older epoch that the pins do not show are
  lost. The first region of each epoch must not be lost.
- No entry may be accepted while the lane's reset copy is high and the queue has refused
  once since the reset began. A core reset may lose the entry of its first cycle.
- During a lane reset the region on the wire ends without a trailer, its records so far
  must be a prefix of the queued ones, and from the fifth symbol on the lane sends only idle
  symbols. A core reset closes the region with trailer F800h plus the count of records sent.
  A trailer seen more than 60 ns after the queue read side enters reset must be such a
  close, even when every record of the region was sent and only its end entry was lost.
- The symbol phase that the decoder finds after the board reset must hold through both
  resets.
- The counters must equal the regions of the current epoch at the pins. A region closed by
  the core reset may be counted once in ``REGIONS`` and ``TRUNCATED`` or not at all,
  because its trailer can fall on either side of the counters' clear. The orphans are not
  counted in ``DROPPED``, and each count entry of the epoch is added whole.
- The queue may hold at most 12 entries (accepted less taken at its read port), its
  limit in the specification (Truncation), and may refuse an entry only with at least 8.
  The writer sees the read pointer about four core cycles late through the return
  crossing and the registered ready.
- The header rule of the back-to-back run holds, with one lane cycle more in two cases. A low
  header entry written while the queue's read side is still in its unit reset crosses in the
  same lane cycle as the high entry, and then holds the queue head in the cycle that the
  high entry would take. Orphans written within 10 lane cycles before a low header entry
  pass the entry stage ahead of it. A count entry between two regions adds one more.

The writer learns that an entry was taken from the scoreboard, which samples the port as the
queue does. A writer that reads ``in_ready`` itself after a clock edge can see the next
cycle's value, and in a first version of the run it lost the low header entry that it held
through the reset, where the ready rises.

Coverage
^^^^^^^^

The run fails on each lane unless it reaches every count below, which the sequence forces
whatever the lane's timing:

- at least 10 regions before the wrap, exactly one cut inside whose deadline lies past the
  wrap, exactly one region dropped whole whose deadline lies before it, at least 3 regions
  with a deadline past the wrap and at least 5 records written before the wrap that end
  after it;
- a queue of at least 504 entries, held at 504 or more in each of at least 1,500 core cycles,
  and at least 500 refusals;
- exactly one region cut by the lane reset and one closed by the core reset, and two first
  regions after a reset;
- at least 20 orphan records on lanes 0 and 3, and two orphan end entries on lane 2 (two
  orphan high header entries with ``SPLIT_HEADER``);
- at least 8 count entries, and on lane 1 exactly one that is the first entry after a reset.

.. list-table:: Four-lane run, ``lane_tx_lanes`` in ``bash tb/unit/io/run.sh`` at 1fb3e4a
   :header-rows: 1

   * - Lane
     - Across the wrap
     - Full queue
     - Resets
     - Headers
   * - 0
     - 42 regions before it, 43 with a deadline past it, 17 records across it, 1 cut, 1
       dropped whole
     - at most 511 entries, held 2,017 core cycles, 1,146 refusals
     - close 73.8 ns after the queue reset, not counted, 298 orphan records, 2 orphan ends
     - 85 queued, 36 waiting, first after a reset 67.5 to 70.0 ns after its high entry, two
       right behind orphans
   * - 1
     - 38, 39, 21, 1, 1
     - 511, 2,009, 1,146
     - close 73.8 ns, not counted, no orphans
     - 81 queued, 36 waiting, 67.5 to 75.0 ns, one low entry held by the reset
   * - 2
     - 31, 32, 22, 1, 1
     - 511, 2,011, 1,147
     - close 73.8 ns, not counted, 2 orphan ends
     - 71 queued, 39 waiting, 72.5 to 75.0 ns, two right behind orphans
   * - 3
     - 33, 34, 25, 1, 1
     - 511, 2,011, 1,143
     - close 83.8 ns, not counted, 298 orphan records, 2 orphan ends
     - 81 queued, 31 waiting, 70.0 to 72.5 ns, two right behind orphans

Every lane cut one region with the lane reset and closed one with the core reset, lost two
regions (B, each time) and one entry to the resets, and sent its two first regions after a
reset whole. The run simulates 111 us in 2.9 s after a build of about 30 s, and it passes on
simulator seeds 1 to 12.

The region that the core reset closes is not counted after a request of 200 ns, 80 ns or
40 ns, and is counted in ``REGIONS`` and ``TRUNCATED`` on every lane after one of 25 ns,
12 ns or 5 ns, on the default seed (runs with ``-GRESET_LENGTH``, of which only 25 ns is
kept in the script). On seeds 1 and 3 of the 25 ns run it is counted on two of the four
lanes. The specification says that the lane counters clear on the core reset. The host's
RESET register holds a reset for 64 ``eth_clk`` cycles, so only a short drop of the PLL lock
can leave one truncated region from before the reset in the counters.

With ``SPLIT_HEADER`` set, a lane reset and a core reset each fall between the two header
entries of a region on lane 2, so the low entry is flushed and the high entry is written
after the reset. The lane must drop such an orphan high entry and the rest of its region
(doc/spec.rst, Resets), and lane 2 shows two orphans from which no region starts. The run
failed on the RTL of release 1.2, whose ``header_low`` kept its value through the reset
and started a region with the low 48 bits of an earlier one, and it reproduces with::

    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -GSPLIT_HEADER=1
      --top-module tb_lane_tx_lanes sim/ecp5_io_models.sv rtl/jroi_pkg.sv rtl/cdc_sync.sv
      rtl/cdc_fifo.sv rtl/store_fifo.sv rtl/link_fifo.sv rtl/clock_monitor.sv
      rtl/link_align.sv rtl/jroi_clocks.sv rtl/stream_slice.sv rtl/lane_tx.sv
      tb/unit/io/tb_lane_tx_lanes.sv

and ``obj_dir/Vtb_lane_tx_lanes``.

The faults below are in the mutant list of ``tb/unit/io/run.sh``. ``run.sh mutants``
caught 27 of 27 at 882d2fc and at 1fb3e4a (11.2 minutes), on the 512-entry queue of
release 1.2. With the 12-entry limit two rows, the queue's ready taken from the head kind
and a queue RAM of 256 entries, are argued equivalent and listed and not run, and two rows
on ``start_header`` and ``close_on_reset`` replace them. The other rows were caught when
run one by one on the 12-entry queue, and the two new rows when run alone in a copy of the
tree. At aaef110 the list has 39 rows, and one ``run.sh mutants`` caught the 37 that are run
(about 27 minutes). They include the row on the end entry's count, whose fault (the queued
records left out) follows its rewritten line, and six rows on the credit, the cut flag, the
count kind and the header's top bits. The three faults in copies of the testbench
change its stimulus so that a coverage count must fail. The last two columns are the other
two lane runs on the same copy.

.. list-table:: Planted faults of the four-lane run
   :header-rows: 1

   * - Fault
     - ``lane_tx_lanes``
     - ``lane_tx``
     - ``lane_tx_back_to_back``
   * - ``fits_short`` compared without sign (``deadline >= lane_time + 6``)
     - 162 errors, from the first region with a deadline past the wrap
     - pass
     - pass
   * - lane queue of 256 entries (``FIFO_DEPTH_LOG2`` 8)
     - the queue refused an entry with 254 entries in it
     - pass
     - pass
   * - queue ready one entry past full (``DEPTH + 1``)
     - 513 entries in a queue of 512
     - pass
     - pass
   * - shift register shown during the lane reset instead of idle symbols
     - symbol during the lane reset
     - pass
     - pass
   * - queue read side never reset by the lane (``rst_queue_read`` 0)
     - regions ended without a trailer and without a reset, time-out
     - pass
     - pass
   * - region never closed by a queue reset (``queue_was_reset`` 0)
     - header inside a region, trailers
     - fail
     - not run
   * - write side out of reset while the FIFO clears (``wr_clear`` left out of
       ``wr_in_reset``)
     - the queue accepted an entry while its lane or core side was in reset, time-out
     - pass
     - pass
   * - records sent outside a region (``in_region`` left out of ``send_record``)
     - record or trailer outside a region
     - fail
     - pass
   * - lane counters not cleared by the lane reset
     - counters after the lane reset
     - pass
     - pass
   * - testbench: the cut region before the wrap of 40 records, its deadline before the wrap
     - wrap: 0 cuts across it
     -
     -
   * - testbench: 100 core cycles before each end entry of the full-queue part
     - full queue: most 54 entries, no refusal
     -
     -
   * - testbench: region A of 2 records
     - lanes not inside their region at the reset, no region cut or closed by a reset
     -
     -

The other checks of the four-lane run were seen to fail on copies that are not kept:
``OUTPUT_LATENCY`` 2 (a record of region 500 after its deadline), ``OUTPUT_LATENCY`` 4 (a
record of region 500 dropped although it fits), ``header_ready`` from ``out_empty``
(headers late), ``header_low`` loaded only with ``header_ready`` (headers and records
wrong), the forwarded clock in phase with ``tx_fast`` (``CLKOS3_CPHASE`` 3), a write side
that the core reset does not reset (regions on the pins but never queued), the core close
with trailer flags 100 (trailer F02Dh after the core reset), a timebase copy loaded with
F802h, the first region of each epoch expected in the epoch before (the first region after
a reset never reached the pins), every region expected without its end entry (region 1 lost
its end entry to a reset but ends with a trailer), the split writer of lane 2 with its low
header entry written after the refusal (no orphan high header entry with ``SPLIT_HEADER``)
and ``TIME_START`` FC00h (no region before the wrap).

Some cases are still not covered. No region sends more than 255 records, where the count of
the trailer saturates. The lane time wraps once in the four-lane run and not in the other
two. The reset phases hit every lane at once, because the four lanes share the lane and the
core reset roots. The four-lane run repeats the lane loop and the reset fanouts of
``jroi_top`` and the pin decoder of ``tb_lane_tx.sv`` instead of sharing them, so a change to
the top level's lane wiring does not reach it.

Spy and seed link unit cases
----------------------------

These cases are written from the spy note (Freeze, re-arm and readout, Resets) and the
seed link section of the interface note, and run in ``tb/unit/spy/run.sh`` and
``tb/unit/io/run.sh``. F is the core cycle in which a freeze acts: the cycle after the
request of a ``SPY_CONTROL`` write, the first cycle in which the spy sees the arm bit clear,
or the cycle after the error counter moved.

.. list-table:: Cases at 9e2d370 and 9727c3a
   :header-rows: 1

   * - Case
     - Stimulus and checks
     - Result
   * - spy ``arm_SOURCE_OFFSET``
     - as ``freeze_SOURCE_OFFSET``, frozen by clearing the arm bit, for link 0 at F - 1, F,
       F + 1 and F + 2, the seed stream and lane 0 at F, F + 1 and F + 2. The record is
       whole up to F + 1 and missing from F + 2, SPY_STATUS 2Eh, one freeze marker in the
       ring, DROPPED 0
     - 10 pass
   * - spy ``crc_SHIFT``
     - a CRC error whose freeze would act 5 and 1 cycles before, in, 1 and 5 cycles after a
       host freeze, a seed opening in the host's F - 1 and a link 0 record in F + 1. F is the
       earlier of the two, since an error freezes only while capturing, and each record is
       whole if it opens by F + 1 and missing otherwise. The cause holds the CRC error when
       it came first and the host alone when the error came after, DROPPED 0
     - 5 pass
   * - spy ``rearm_write``, ``rearm_arm``
     - freeze in F and re-arm in F + 2 by a write of bit 1 or by setting the arm bit again. A
       link 1 record that opened in F - 1 and ends 530 cycles later must be whole. SPY_STATUS
       09h after it, event 16 captured behind, one freeze marker in the ring, DROPPED 0
     - 2 pass
   * - spy ``core_reset_capture``, ``core_reset_lanes``
     - a core reset of 6 cycles 40 cycles into the links of event 8 or 152 cycles into its
       regions, the arm bit cleared with it as CONTROL is, DROPPED read in the first cycle
       after it (0). Event 0 whole, event 8 whole, a flagged prefix or missing, the part that
       was open in the ring at the reset flagged truncated, event 16 whole after a re-arm,
       DROPPED 0
     - 2 pass
   * - io ``seed_rx_split_75``, ``_92``, ``_110``
     - records replace the lock symbols for 20 symbols while the start-up search tests tap
       75, 92 or 110, inside the eye of taps 57 to 127. The eye and tap in EYE must follow
       the search rules with the passing runs 0 to 43, 57 to the tap and above it
     - 3 pass: taps 76 to 127 at tap 87, taps 0 to 43 at tap 29, taps 57 to 109 at tap 83

A spy case takes under a second after a build of about two minutes, and a seed receiver
case under a second after its build.

A single failing tap changes the eye a lot. At tap 92, in the middle of the eye, the runs
beside it are 35 taps long, so the search takes taps 0 to 43 and places the tap half a bit
from the transition, where the bit is now measured as 42 taps from tap 50 to tap 92. The
tap in use moves from 100 to 29, 0.525 ns from the transition instead of 1.25 ns. At tap
75 the bit is measured as 25 taps, and the tap is 87, 0.925 ns from the transition. Both
follow the rules of the interface note, which leave this loss of margin open.

After a core reset in mid-capture, records whose earlier parts were closed before the reset
(a part ends when its source runs dry) stay in the ring without a last part and without the
truncated flag, 3 of 4 records in ``core_reset_capture``. Only the part that was open at the
reset is flagged, as the spy note says. The note does not say how a reader should treat
the others, so the cases report them and do not fail on them.

Each check was seen to fail with a fault planted by hand in a copy of the RTL. The faults
are not kept.

.. list-table:: Planted faults
   :header-rows: 1

   * - Fault
     - Failing cases
   * - ring header of a part that lost its close without the truncated flag
     - ``core_reset_capture`` and ``core_reset_lanes``, ``part ... left open by the reset has
       no truncated flag``
   * - bit taken as 100 taps even when two failing regions were seen
     - ``seed_rx_split_75`` (tap 125) and ``seed_rx_split_92`` (tap 0). ``seed_rx_split_110``
       uses the centre rule and passes
   * - CRC and arm bits of the freeze cause never set
     - ``crc_before1``, ``crc_before5`` (cause bit 6 clear), ``arm_link_at`` and
       ``arm_seed_after1`` (SPY_STATUS 0Eh)
   * - a re-arm ignored while the spy is frozen
     - ``rearm_write`` (SPY_STATUS 1Eh) and ``rearm_arm`` (2Eh), with the long record
       truncated and event 16 missing

An error that freezes whether or not the spy is capturing passed ``crc_after1`` and
``crc_after5``, because the cause is taken only at the first freeze, so it cannot be told
apart in these cases.

Counter unit testbench
----------------------

``tb/unit/counters/tb_bin_counters.sv`` tests one ``bin_counters`` alone against a reference
model written from the specification (Bin occupancy counters). The model gives each input
cycle one pipeline slot. A count takes the slot of its own cycle, a word 0 read the first slot
without a count from the cycle after its request, and the sweep every slot left free from the
cycle after the clear. A word 0 read returns the entry after every operation ahead of it and
latches the overflow count for word 1. Every answer is compared with the model, and so is
``sweeping`` in every cycle after the reset sweep.

The counter read table gives the answer's total delay but not how it splits between the wait
and the stages. The bench checks a split that gives both totals: the read's slot is the
first without a count from the cycle after the request, and ``host_valid`` follows 4 cycles
after that slot (6 with ``FAR``). ``sweeping`` is checked high from the cycle after the clear until
the slot of bin 511, plus 2 cycles with ``FAR``. Both alignments leave the specification a
cycle of freedom and were settled on the first run against the RTL.

``tb/unit/counters/run.sh`` builds five binaries, with ``HIT_BITS`` 19 (the synthesized width),
4 and 32, and ``FAR`` off and on for 19 and 4. The initial RAM contents are random, so the
reset sweep has to clear them. The RTL's port-collision assertion is compiled in
(``--assert``) and never fired. With the stage 5 forwarding removed it stops the run. ``make test`` runs the script as the step ``unit_counters``.

.. list-table:: Counter tests, each in every build unless noted
   :header-rows: 1

   * - Test
     - Stimulus and checks
   * - ``reset_sweep``
     - the reset sweep rises within 2 cycles (4 far) and lasts 512 cycles, then all 512 bins
       read 0
   * - ``back_to_back_N``
     - 60 counts each to N bins in turn, N = 1 to 7, without and with overflow flags
   * - ``read_gap_N``
     - word 0 takes the slot N = 1 to 7 slots after the last count to its bin, with counts to
       it right behind, then word 1 while they go on. Exact value, never torn
   * - ``read_offset_N``
     - word 0 requested at N = -7 to 15 cycles from the first of two runs of 15 counts to its
       bin, then word 1
   * - ``sweep_offset_N``
     - 15 counts to one bin starting N = -4 to 4 slots after the sweep zeroes it on an idle
       layer. Erased for N up to 0, kept from 1
   * - ``sweep_traffic``, ``sweep_restart_N``
     - a sweep under 15 counts in 16 cycles, and four clears N = 1, 2, 5, 300 cycles apart
   * - ``saturate_hits``, ``saturate_overflows``
     - one bin counted past all ones at 15 counts in 16 cycles, read all along (widths of at
       most 20 bits, so not the overflow count of the 4-bit build)
   * - ``saturate_spacing``
     - hit counts crossing all ones for 1 to 7 bins in turn (4-bit build)
   * - ``wait_bound``
     - word 0 requested at each of 32 phases of 15 counts and one idle cycle. Longest answer
       exactly 20 cycles (22 far)
   * - ``wait_long_run``
     - word 1 inside a run of 100 counts answers within the bound, word 0 waits for the
       run's end and is exact
   * - ``random``
     - 200,000 cycles of runs of at most 15 counts, most to 8 hot bins, reads and clears.
       All bins read after it

At 20528b5 ``bash tb/unit/counters/run.sh`` passes 324 of 324 tests in 67 s, the five builds
included (39 s when their objects are kept). The longest word 0 answer under the heaviest
load is 20 cycles (22 far), and word 1 answers after 2 cycles (4 far).

Each check was seen to fail with a fault planted in a copy of ``rtl/bin_counters.sv`` by
``tb/unit/counters/mutants.sh``, which builds the 19-bit near and the 4-bit far binaries with
``SYNTHESIS`` defined, so the RTL's own port-collision assertion cannot find the fault
first. Every fault failed the step.

.. list-table:: Planted faults
   :header-rows: 1

   * - Fault
     - First failing tests
   * - no forwarding from stage 3, 4 or 5
     - ``back_to_back_1`` (stage 3), ``back_to_back_2`` (stage 4), ``back_to_back_2`` and
       ``back_to_back_3`` (stage 5), ``read_gap``
   * - a sweep zero not forwarded to the count behind it
     - ``sweep_offset_1``, ``sweep_traffic``, ``random``
   * - hit or overflow count wraps, hit count stops one short
     - ``saturate_hits``, ``saturate_overflows``, 4-bit ``back_to_back``
   * - overflow flag ignored
     - ``back_to_back_N_flags``
   * - word 1 latch taken by every operation
     - ``read_gap``, ``read_offset``
   * - read takes a slot that a count has
     - ``read_offset``, ``wait_bound``, ``wait_long_run``
   * - sweep not held back by a waiting read
     - ``random``
   * - clear during a sweep ignored, sweep ends at bin 510, no reset sweep
     - ``sweep_restart``, ``sweep_offset``, ``reset_sweep``
   * - read answered twice, answer during reset
     - every test, ``reset_sweep``
   * - ``sweeping`` one cycle late, far answer one cycle late
     - ``sweep_offset``, ``wait_bound`` (23 cycles)

The check that the bench never opens a second read was seen to fail with a copy of the
testbench whose reads do not wait for their answers. The model and the RTL follow the same
specification, so a rule that it states wrongly passes both. The reset sweep's start is
checked only to within 2 cycles, because the specification does not fix it, and the far
registers are tested only in the 19-bit and 4-bit builds.

Module hit mask unit testbench
------------------------------

``tb/unit/front/tb_module_mask.sv`` drives ``module_mask`` with both converter pairs and
checks every output word and MASKED pulse against a model of the interface note. Every test
starts from a core reset. The model takes edge Y from the ``hold`` port, checks that it comes
16 cycles after the commit strobe, sets S one above the newest header taken by edge Y+1, and
applies the new mask to hits of S and later events, or to every hit taken from Y+8 on for a
commit at once. No word may be taken at edges Y+2 to Y+6, and MASK_EVENT must read S with bit
16, or 00020000h after a commit at once, as it stands after edge Y+9. The tests cover a
commit in traffic with the pairs an event apart, a header offered at each edge from Y-2 to
Y+8, a refused commit, the collapse with a link up and with one down, the 1,024-event guard
with a silent link up to 2,100 events past S, a commit at once after a split one, a full
scrub, a core reset when idle and in mid-event, a shadow write and a commit in the first
cycle after a reset, and random commits. These tests cover the rest:

- ``absent_down_31`` and ``absent_down_32``. With links 0 to 2 past S, link 3 is down for 31
  or 32 cycles with nothing offered. Bit 16 must stay set after 31 and clear after 32.
- ``absent_words_31``. Link 3 offers ten words of its abandoned event, one every three
  cycles, while it is down, and is up again 31 cycles after the last one. Bit 16 must stay
  set, because the count starts from the last word offered.
- ``run_in_event``. ``run`` falls while the hits of an event are taken, and a commit follows
  inside the same event. It must apply at once, and on every link the hits of the event keep
  the old mask up to edge Y+7 and take the new one from Y+8.
- ``run_pending``. ``run`` falls inside an event with a switch pending. No later header
  arrives, so bit 16 stays set, and a commit with ``run`` clear is refused (MASK_EVENT reads
  S with bits 16 and 18). The full scrub that follows applies the pending mask at once and
  keeps S and bit 18.
- ``header_in_scrub``. Headers of event 900 enter links 0 and 1 while a full scrub runs. A
  commit after the scrub and before the next header must apply at once, and the next split
  commit takes S from the headers after the scrub (21, not 901).
- ``link_reset``. Hit link 2 is reset alone in mid-event with a switch pending. In the core
  that is ``link_up`` low and a flushed link FIFO, so the converter sees the link stop after
  the word it was offered, with no trailer. The other links pass S, and bit 16 must clear
  without link 2 while S and the shadow stay. Link 2 comes back with a header at its port
  and a MASK0 write in the first cycle, and both must be taken at that edge. It then trails
  the other links through a second commit, and bit 16 must stay set until it passes S, with
  its hits of earlier events on the old mask.

``run`` is a CONTROL bit, written over the same bus as MASK_COMMIT, so it cannot change
within a bus transfer (26 cycles) of a commit strobe, and no test moves it nearer to the
decision at Y+7. The model counts headers from the first edge after the scrub's busy
cycles. A header taken in the last four busy cycles is reported after the scrub ends, and no
test takes one there. ``bash tb/unit/front/run.sh`` at b7f139c passes 30 of 30 mask tests,
with 68 of 68 over the three front benches.

We planted each fault below in a copy of ``rtl/`` under ``build/`` and ran the bench on it.
Every fault failed at least one test, and none is kept.

- S decided a cycle early (DECIDE_CYCLES 6): ``header_y_plus1``.
- A hold one cycle short (HOLD_CYCLES 4): the header and pair tests and ``random_commits``.
- No guard: ``guard_1024``. No collapse by the links: 16 tests.
- A link that is down still holds the switch: ``collapse``.
- S kept by a commit at once: 7 tests. Bit 18 never set: ``refused_pending``, ``random_commits``.
- A full scrub that leaves a pending mask: ``resync_scrub``.
- A commit at once only while ``run`` is clear: ``pair_switch``, ``resync_scrub`` and
  ``reset_first_cycle``.
- The converter's split compare one event late: 18 tests.
- The load sweep one cycle long, so the hold comes 17 cycles after the strobe: 20 tests.
- A commit taken while bit 16 is set: ``refused_pending``, ``random_commits``.
- The load sweep one cycle short, so the hold comes early: 20 tests.
- MASK_COMMIT decoded at 0029h, so no commit is taken: 22 tests.

``bash tb/unit/front/run.sh faults`` keeps the faults of the later tests, and at b7f139c each
fails the tests named:

- A link absent after 31 cycles (ABSENT_CYCLES 31): ``absent_down_31``, ``absent_words_31``.
- A link absent after 33 cycles: ``absent_down_32``.
- The count of a down link restarted by ``link_up`` alone, not by an offered word:
  ``absent_words_31``.
- The at-once decision without ``run``: ``run_in_event`` and ``at_once_zero``.
- A commit taken while bit 16 is set if ``run`` is clear: ``run_pending``.
- Header reports ignored only in the cycle of the scrub pulse: ``header_in_scrub``.
- A link that was absent stays absent after it is up again: ``link_reset``.

The bench leaves these open:

- MASK_EVENT is read at the port of ``module_mask``, not through the register bus. The bench
  holds the mask and both converter pairs, and the read of 0029h is made in the read mux of
  ``jroi_core`` (misc group, answered READ_WAIT cycles after the request), which is not a
  module of its own. Reaching it needs ``jroi_core`` whole, which is the top-level
  testbench, or the read path as a module of its own, which changes the RTL. At the top
  level only ``mask_commit`` reads MASK_EVENT through the bus (00000009), so bits 16, 17 and
  18 are read at the port alone.
- The 16 cycles from the commit strobe to the hold are checked only where no sweep runs. A
  commit that waits for a copy or for the clearing after a reset is only checked not to
  hold early, because the note gives no exact edge for it.
- The guard collapse must clear bit 16 within 16 cycles of the header of S+1,024, a bound
  of the bench and not of the note.
- The edge at which bit 16 clears after a collapse is not checked, only that it is clear
  40 cycles after the link is up again.
- The link reset is seen at the converter ports alone. The receiver's relock and the words
  that cross after the lock is lost are left to the top-level cases (reset_link and
  reset_link0 to reset_link3).

Fall-through FIFO unit testbench
--------------------------------

``tb/unit/fifo/run.sh`` checks ``store_fifo`` and ``link_fifo`` against a queue model in the
testbench, and ``make test`` runs it as the step ``unit_fifo`` (about 35 s). The store FIFO
runs with the layer store's settings (fall-through, block RAM, event number as the key) and
with the link FIFO's, under random and directed traffic at every fill level, with push and
pop together and resets in every state. It checks order and content, ``ready``,
``head_new`` and ``head_fresh``, ``level``, and the push-to-head time: 1 cycle into an empty
FIFO with the fall-through and 3 without. The link FIFO runs with its write clock faster,
slower and nearly equal to the core clock, both drifting, with random back-pressure and
resets from either side, and must give each word 3 core edges from its write edge to the
port when both stages are empty. ``tb/unit/fifo/mutants.sh`` plants 37 faults in copies of
the RTL and the testbench (step ``mutants_fifo``), and every one must be caught.

``tb/unit/order/run.sh`` (step ``unit_order``) runs own_slot_47 and smoke and reads the
least delay from a filed pulse to the first port B read of its column that
``tb/tb_read_order.sv`` reports for each layer store. The step fails below 7 cycles, or below
``ORDER_LEAST`` when that is set higher, and when a case gives no report.

Hit router miter
----------------

``tools/router_equiv.sh`` checks that the hit router gives the same outputs in every cycle
as the router of a reference revision (``--ref``, default a7bf6ce, the release 1.4 RTL
before the register copies of release 1.5). It takes ``hit_router.sv``, ``router_input.sv`` and ``router_skid.sv`` of
that revision with ``git show``, renames their modules with a ``_ref`` suffix and builds
them with the present ones into ``tb/unit/front/tb_router_equiv.sv``. Both routers get the
same inputs, and all 37 output ports (624 bits) are compared between the clock edges of
every cycle, ``out_word`` also while ``out_valid`` is low. The step fails when git, the
revision, a reference file or Verilator is missing, and when ``jroi_pkg.sv`` differs between
the two, because the routers share its port types.

The traffic is constrained-random. A new profile is drawn every 20,000 cycles, so a run
mixes calm, congested and disturbed phases with these sources:

- an event at the pins of every up link once a slot, with hits to random, hot or missing
  layers and to layers 6 and 7, headers ahead, behind or repeated, trailers with a bad CRC
  and events without an end;
- link drops with a drain of up to 16 cycles, all links down at once, a link that stays up
  and sends nothing, and links that stop sending for up to 500 cycles;
- layer stalls up to 8,000 cycles, with one layer that takes no hit in its phase, filed
  pulses 3 to 20 cycles after each marker leaves, and full scrubs of 1 to 300 cycles;
- slot markers ahead of the filing event, some at random numbers, seed link drops, reading
  columns, ``run`` pauses, renumbering near 4,095, and core resets of 1 to 6 cycles.

Three directed moves are placed by watching the reference router. A dropping link sends
one word in the cycle that its quiet count runs out, so that the word meets a link that has
just dropped in LINK_PASS, and half of these words are the event's trailer. A silent link
sends a word as the link time-out fires. A core reset can be followed by a ``run`` pause
right after the first priming, so that the primed header is dropped and the next one jumps.

A run counts 38 corners on the present router and fails when one of 37 is not reached. The
38th, ``take_with_timeout`` (a take that joins in a time-out cycle), is printed and not
required, because it cannot occur. ``--seeds N`` runs N seeds, ``--cycles`` sets the length
(1,000,000 by default).

``--faults`` builds eight copies of the present RTL, each with one planted fault, with
SYNTHESIS defined so that the routers' own simulation checks are off, and runs each for
1,000,000 cycles. Each copy must give a mismatch.

.. list-table:: Planted faults
   :header-rows: 1

   * - Fault
     - Edit
   * - ``gate_current_mode``
     - target copies gated by the present mode instead of the next one
   * - ``trailer_gate_without_live``
     - trailer copy gated by the next mode alone
   * - ``gated_copy_without_enable``
     - the copies load in every cycle, not with the head
   * - ``spare_without_reset``
     - ``spare_valid`` not cleared by reset
   * - ``lag_one_step_down``
     - ``lag_one`` set from ``marker_lag == 1`` on a step down
   * - ``held_pair_sum``
     - credit count adds 1 for a pair load
   * - ``live_through_reset``
     - ``link_live`` kept through reset
   * - ``drain_one_short``
     - a link drops after 23 quiet cycles, not 24

``--formal N`` runs a bounded check of N steps with sby on a formal top in the same file, and
``--prove`` an unbounded one with ABC's ``dprove`` on the same miter. In both, the routers
start with every flip-flop and LUT RAM word at zero and every input is free from the first
cycle on, and every output bit is asserted equal in every step. Each also runs on the
``spare_without_reset`` copy and must fail there. The step is not part of ``make test``.
Results are in runs/router-equiv-1.md.

Limits
------

- Verilator has only two states, so the unknown-pin check works in the Icarus run alone. The
  Verilator runs start every flop from a random value (``--x-initial unique``) instead.
- The PHY model answers while ``phy_reset_n`` is still low, because the design holds it low
  for 10 ms and no run is that long. HOST_STATUS bit 0 therefore reads 0 in every run.
- ``window_gen`` loads its stage-1 registers from the layer register arrays in every cycle,
  also while idle, when ``issue_layer`` has counted on to 6. In a four-state simulation that
  index is out of range and the registers turn X. They are marked invalid and the X reached
  no output in the Icarus run, but a later change that uses them ungated would not be seen
  by the Verilator runs.
- Only hit link 2 is reset alone by a case. A case for each other link needs the model to
  predict what that link loses.
- The bridge and eth reset steps force nets inside ``jroi_top`` and ``eth_host``. A rename of
  ``core_ack``, ``lane_ack``, ``core_req``, ``lane_req``, ``rst_eth``, ``eth_req`` or
  ``rst_rx`` breaks the build.
- The DP16KD in the installed Yosys ECP5 cell library is an empty blackbox, and the library
  has no MULT18X18D model. A design that instantiates either needs a model in ``sim/`` to
  simulate. Such a model replaces the library's blackbox.
- The cut check cannot show that a hit came from a bin inside the window, because a hit's
  bin comes from its module table and not from the grid.
- The lane-reset loss rule accepts a missing region without knowing whether it was in
  flight, so a lane that drops such a region without cause passes.
- A region cut by a lane reset is ended only by a later header. If it was the last region on
  its lane, it is still open at the end and the case fails.

Run time
~~~~~~~~

Through the bus the 7,550 configuration writes took 3.3 ms of nearly every run, and the
traffic less than 0.1 ms. The tables now go in by the backdoor, and the runs that write them
through the bus start first. Both rows are ``python3 tools/run_tb.py --coverage --jobs 3``
on the RTL of 1989a14.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Wall time
     - Runs
     - Line coverage of rtl/
   * - 1989a14, tables through the bus
     - 1,675 s
     - 46 of 46 pass
     - 98.3 % (3,615 of 3,677)
   * - 87392e4, tables by the backdoor
     - 335 s
     - 45 of 46 pass, ``reset_eth`` fails
     - 98.3 % (3,613 of 3,677)

The longest runs are now ``host_phy`` (203 s) and ``smoke`` (141 s), which keep the bus.
With the shorter bring-up the forced eth reset of ``reset_eth`` meets a transfer in flight,
and ``bus_req`` stays high for one cycle, because the unit resets in ``eth_host`` follow
``rst_eth`` by a register. The run is listed in tests/known_misses.txt.

Every case also prints ``REPORT`` lines, which tools/run_tb.py copies under its result and
into ``report.txt`` in the case's build folder: the input rate at the pins, the lane load in
bits per slot against the 1,600-bit budget, the latency from each seed's last bit to the
end of its region's last hit record, and the truncated regions and missing records by seed
delay. They do not change the verdict. The full-load runs of ``make fullload`` are judged
with them (runs/fullload-01.md).
