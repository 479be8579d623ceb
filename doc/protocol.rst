Protocol models
===============

The ordering rules of the hit path and the write pipeline of the bin store are checked in two
Murphi models with rumur, whose C output is compiled with ``gcc -O2 -mcx16``::

    make -C protocol model             # the checked design, four runs
    make -C protocol counterexamples   # each rule removed in turn, each run must fail

The runs are outside CI. ``protocol/check.sh`` builds each configuration in
``build/pins/protocol``, and a run passes only when the verifier reports no error. A time-out,
a missing tool, a failed build or a missing state count is a failure. Each model ends with
``cover`` properties, which rumur reports as errors when they are never reached, so a model
that reaches too little cannot pass.

Event protocol
--------------

``protocol/event.m`` is a model of the messages between two hit links, the core's filing into
two layer stores that share one set of event columns, the seed link and two query engines. Layer 0 is fed by both links and layer 1
by link 1 alone, so the release of one layer does not stand for the other. It contains:

- each link at the pins (header, at most one hit, trailer, drop, relock at a later header) and
  its FIFO into the core;
- the core's view of each link (up, down, relocked and waiting for a header, discarding a stale
  event) and four event columns, each with the trailers and losses of its event;
- slot markers and seeds for events up to three slots back (and four, which is expired), a
  seed queue, and two engines that read the layers of their seed's event;
- event numbers modulo 8, so that an event and the one four later share a column but not a
  number.

The rules of the design are these, and each is a switch in the model:

.. list-table::
   :header-rows: 1

   * - Switch
     - Rule
   * - ``WAIT_ALL_LINKS``
     - A link starts event F only when every live link has finished F-1. A link that is down
       or relocked is not live.
   * - ``HOLD_FOR_SEEDS``
     - The column of F is free only when the marker of slot F has arrived (the window of F-4
       is closed) and no seed of F-4 is queued or reading.
   * - ``SEEDS_IN_ORDER``
     - A free engine takes the oldest queued seed.
   * - ``SCRUB_WAITS``
     - Filing resumes at a non-consecutive event number only after a full scrub, and the
       scrub starts only when no seed of a filed event is queued or reading. Seeds of skipped
       events are answered at once.

A layer is released for event E when every link that feeds it has filed the trailer of E or
is lost for E. A link is lost for E when it dropped during E, was not up when E started, or
showed an unexpected event number. A relocked link joins at the next event whose filing has
not started, and discards an event that started without it. A word that no state expects is
an ``error``.

The model checks:

- no deadlock, and from every state the seed queue and the engines can empty and the link
  FIFOs can drain (two ``liveness`` properties);
- a layer is read for E only when no word of E is left in the FIFO or at the pins of any link
  that feeds it and is not lost for E;
- no hit is filed into a column that holds another event, none is filed for a lost link, and
  none is filed into a layer after a query of its event has read it;
- the column of an event is never overwritten or scrubbed while a seed of that event is
  queued or reading;
- the skew case is reached (``cover``): one link has filed the trailer of E and the other has
  not, while the two engines hold seeds for E and E-3.

Store pipeline
--------------

``protocol/store.m`` follows one bin of one layer cycle by cycle, in two columns of four
slots. The filing column and the idle column alternate at each event. A word keeps a ghost
event number next to its tag, and the tag wraps every four events, as the real seven-bit tag
wraps every 128. Each cycle has one layer input (idle, hit, end-of-event marker or column
switch) and at most one port B read of the filing or the previous event. It contains:

- the cascade with read-before-write on port A in its nine stages (slot k written in stage
  2k, the word read out of slot k written to slot k+1 two cycles later, and the word leaving
  slot 3 counted as an overflow in stage 8 when its tag matches that of the hit that pushed
  it out);
- the scrubber on port A, which reads a slot of the idle column in a cycle that the cascade
  leaves free and writes the invalidated word two cycles later;
- the marker's way through the cascade, its ``filed`` pulse (stage 6) and the first port B
  read of the event ``READ_DELAY`` (8) cycles after the pulse. The design's least delay is
  7 (doc/spec.rst, Layer store), and every delay of 3 or more gives the model the same
  states, so the run covers it;
- the column switch.

Port A of a slot memory serves both columns, as in the block layout of the store, so the
scrubber and the cascade never use it in the same cycle. The rules, each a switch:

.. list-table::
   :header-rows: 1

   * - Switch
     - Rule
   * - ``RELEASE_AFTER_CASCADE``
     - An event is read only ``READ_DELAY`` cycles after its ``filed`` pulse. Without it the
       event is read from the cycle after its marker.
   * - ``FILED_AT_LAST_WRITE``
     - The pulse is high with the marker in ``FILED_STAGE`` (6), the stage of the slot 3 write.
       Without it the pulse comes as the marker leaves stage 8, as in release 1.1.
   * - ``SWITCH_WAITS_SCRUB``
     - A column switch waits until no scrub write is pending, and the scrubber starts no read
       in the cycle of a switch.
   * - ``SCRUB_AFTER_CASCADE``
     - The scrubber starts no read in a column whose cascade is still running.
   * - ``SCRUB_YIELDS_TO_READ``
     - A scrub write is postponed while port B reads its address, or while the cascade holds
       its port A.
   * - ``SCRUB_PASS_PER_EVENT``
     - Every slot of the idle column is scrubbed between two switches.
   * - ``SCRUB_WHEN_IDLE``
     - The scrubber starts a read only in a cycle in which no hit enters and no cascade stage
       of either column is active, as the layer store does when it scrubs the partner of the
       filing column.

The model checks that every word ahead of the marker has done its last write in the cycle of
the ``filed`` pulse, that port A never writes the address that port B reads in the same cycle,
that a query sees exactly the hits of its event less the counted overflow and no word of
another event, that the scrubber never erases a word of a live event (the filing or the
previous one), that no word of a live event leaves slot 3 uncounted, and that an overflow is
counted only for a word of the event of the hit that pushed it out. Three ``cover``
properties make sure that an overflow is counted, that a scrub write waits while the filing
column cascades, and that a hit right ahead of the marker does its last write.

Runs
----

Each configuration was run with two threads on this machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Time
   * - ``store``
     - as written
     - 1,697,246
     - 65 s
   * - ``event_seeds``
     - as written: two engines, two seeds per slot, seed queue 2, no drop or jump
     - 3,114,784
     - 141 s
   * - ``event_drop``
     - one link drop, one engine, one seed per slot, seed queue 1
     - 2,376,336
     - 55 s
   * - ``event_jump``
     - one event number jump, two engines, one seed per slot, seed queue 1
     - 1,289,259
     - 48 s

The store figure is that of 3bfebcf. ``make -C protocol filed`` checks the release 1.1 pulse
(``FILED_AT_LAST_WRITE`` off, 1,697,246 states in 68 s) and the least delay that the model
accepts, 0 cycles (1,543,855 states in 75 s). The release 1.1 run has the states of the
checked design, because in both the read is allowed once the marker has left the cascade. No
error was found in these runs.

The skew case was reached in ``event_seeds`` (hit 27,000 times) and ``event_jump``, and the
one-engine ``event_drop`` run passes it trivially. The ten counterexample runs take about two
minutes together on one thread, which keeps their search order, and so the error they stop
on, fixed.

What the models leave out
-------------------------

- Time. The event model orders messages but has no cycles, so it cannot show that the E+4
  hold stays under about 70 cycles or that the 512-word FIFO absorbs it. A link FIFO of one
  word blocks its sender when full, which stands for a FIFO that never overflows.
- Filing may trail the pins by at most three slots, and a slot marker waits until every link
  that is up has sent the header of the slot. Both hold in the design by a wide margin.
- Hits are one per link and event in the event model, and up to five per event in one bin in
  the store model. Bins, the router and the fine cut are not modelled.
- The full event model with drops, jumps, two engines and two seeds per slot ran past five
  minutes (over 22 million states without an end). We therefore check it in three
  configurations. The drop run has one engine and one seed per slot, and neither fault run
  combines a drop with a jump or sends seeds one and two slots late (``ALL_SEED_DELAYS`` off).
  With two seeds per slot only seeds 0, 3 and 4 slots late are sent.
- One drop or one jump per run, and a relocked link rejoins one or two events later.
- The store model has one port B read per cycle from either engine, which covers the even and
  odd time slots of the two engines. It has one scrub operation in flight at a time.
- The store model checks the delay from ``filed`` to port B exactly only up to the cycle in
  which the marker leaves the cascade. A longer delay, such as the design's 8, is checked as if
  the read could come from that cycle on, which allows more reads than the design makes.
- A column switch takes one cycle in the store model and two in the layer store.
- ``SCRUB_PASS_PER_EVENT`` stands for the rate argument of the design, where the scrubber
  visits every address well within the 128-event tag period. The model cannot show the rate.

What we had to decide
---------------------

- A link that is down or has relocked is not live, so it never holds the start of the next
  event. The first run of the event model deadlocked when a link dropped right after its
  trailer and the other link waited for it.
- A header with an unexpected event number makes an up link rejoin at that header, and the
  link is lost for the event that it skipped.
- A relocked link whose header names an event that has already started, or one that lies
  behind, discards that event up to its trailer. It never joins an event midway, because a
  query may already have read its layer.
- Seeds of events that a jump skipped are answered at once, and seeds of the last four filed
  events are served before the scrub.
- The scrubber decides from the tag at its read, and it never starts a read in the cycle of a
  switch.
- The store model renumbers events and columns at every switch, so that the filing event is
  always 0 in column 0. With the cascade in nine stages and the delay counted to the read, the
  first version ran past five minutes (over 30 million states). Renumbering and the cap on the
  delay described above bring it to 1.7 million.
- The overflow test compares the pushed-out word with the tag of the hit that pushed it, as
  the layer store does. The first nine-stage model took the event that owned the column at
  stage 8, and with ``SCRUB_PASS_PER_EVENT`` off it found a hit of event 2 still in the
  cascade while event 4 filed the same column, which was a fault of the model.
- A full pass of the idle column is counted from the switch, not from the wrap of the
  scrubber's free-running pointer. An early version of the store model counted the wrap and
  found a stale word whose tag matched the new event, which was a fault of the model's
  bookkeeping and not of the design.

Counterexamples and directed tests
----------------------------------

Each rule was removed in turn (``make -C protocol counterexamples``), and each run stops on the
error below. ``SCRUB_AFTER_CASCADE`` is the exception, since with it removed the store model
found no fault: the marker comes at least one cycle after the last hit and no scrub read
starts in the switch cycle, so the scrubber stays behind the cascade. We keep the rule because
the RTL need not keep that spacing. ``SCRUB_WHEN_IDLE`` is not removed either, because the
model without it is the earlier one, which passes: the scrub write already waits while the
cascade holds its port. Each counterexample becomes a directed test case, to be written with
the bit-exact model.

.. list-table::
   :header-rows: 1

   * - Rule removed
     - Counterexample
     - Directed test
   * - ``WAIT_ALL_LINKS``
     - Link 0 files event 0 and starts event 1 while the header of event 0 still waits in the
       FIFO of link 1. The layer has one filing event, so link 1 can never file event 0:
       deadlock.
     - ``tests/cases/link_skew_start``
   * - (first model) a down link counted as live
     - Link 0 drops right after its trailer. Event 1 waits for link 0 to finish event 0, which
       it never will: deadlock.
     - ``tests/cases/link_drop_between_events``
   * - ``HOLD_FOR_SEEDS``
     - A seed of event 7 arrives three slots late and waits in the queue. Events 0 to 2 are
       filed, and event 3 starts in column 3, which still holds event 7:
       ``column overwritten while a seed of its event is pending``.
     - ``tests/cases/hold_e_plus_4``
   * - ``SEEDS_IN_ORDER``
     - A seed of event 6 arrives three slots late. Two seeds of event 2 arrive next and take
       both engines. Event 2 needs column 2, which waits for the seed of event 6, which waits
       for an engine: deadlock.
     - ``tests/cases/seed_order_late``
   * - ``SCRUB_WAITS``
     - The pins jump from event 7 to event 1, so event 0 is skipped. A seed of event 7, the
       last filed event, arrives three slots late and waits in the queue. Both links rejoin at
       event 1, and the scrub clears column 3:
       ``column scrubbed while a seed of its event is pending``.
     - ``tests/cases/jump_pending_seed``
   * - ``RELEASE_AFTER_CASCADE``
     - A hit, its marker in the next cycle and a query of the event in the cycle after, while
       the cascade writes slot 1: ``port A writes the address that port B reads``.
     - ``tests/cases/store_release_cascade``
   * - ``FILED_STAGE`` 5
     - A hit and its marker in the next cycle. The pulse comes with the marker in stage 5,
       while the hit writes slot 3: ``filed while a word ahead of the marker still writes``.
     - tb/unit/store, ``tb_store_order``
   * - ``READ_DELAY`` -1
     - A hit, its marker in the next cycle, and a query of the event one cycle before the
       pulse, while the hit writes slot 3: ``port A writes the address that port B reads``.
     - tb/unit/store, ``tb_store_order``
   * - ``SWITCH_WAITS_SCRUB``
     - The scrubber reads a stale word in slot 0 of the idle column, the column switch makes
       it the filing column, the first hit of the new event lands in slot 0, and the delayed
       scrub write erases it: ``scrub erases a word of a live event`` (review item DR-7).
     - ``tests/cases/store_switch_scrub``
   * - ``SCRUB_YIELDS_TO_READ``
     - Three hits of event 0, then empty events 1 to 3. In event 3 the scrubber's write to the
       stale words of event 0 falls in the cycle where port B reads that bin for event 2:
       ``scrub write to the address that port B reads``.
     - ``tests/cases/store_scrub_yield``
   * - ``SCRUB_PASS_PER_EVENT``
     - A word of event 0 stays in its bin through empty events 1 to 3, because every switch
       comes before the scrubber reaches it. A query of event 4, whose tag is the same, takes it
       as its own: ``query sees a word of another event``.
     - ``tests/cases/store_tag_alias``

``tb_store_order`` drives the layer store with hits right ahead of the marker, to one bin with
and without overflow and to four bins, and checks that every cascade write of the event is
done before its ``filed`` cycle. Reads at ``filed`` + 8 and + 0 return the newest four hits of
the bin, newest first, and a read at ``filed`` - 1 of the last hit's bin meets its slot 3
write, as the model says.

The directed tests are these. Each uses one layer unless it says otherwise, and checks the
lane streams and the counters against the model.

- ``link_skew_start``: link 0 leads link 1 by a few words, so link 0 sends the trailer of E
  and the header of E+1 before link 1 sends the header of E. Seeds for E and E-3 arrive
  together and take both engines. Expect both regions complete, with link 1's hits of E in
  the region of E, and no hit of E+1 in it.
- ``link_drop_between_events``: link 2's clock stops right after its trailer of E and starts
  again two events later. Expect E+1 and E+2 filed from the other links without a stall,
  their regions flagged incomplete, and link 2's hits back from its first header after
  relock.
- ``hold_e_plus_4``: a seed for E arrives at the very end of slot E+3 while both engines are
  busy, and the links send E+4 from the start of its slot. Expect the region of E complete
  and not expired, E+4 filed after the hold, and no FIFO overflow.
- ``seed_order_late``: a seed for E-3 arrives at the end of slot E, and two seeds for E+1 arrive
  early in slot E+1, before an engine is free. Expect the region of E-3 sent first and all
  three regions delivered.
- ``jump_pending_seed``: every link jumps its event number by two between events while a
  seed of the last filed event waits for an engine. Expect that seed's region complete,
  the scrub after it, seeds of the skipped event answered as incomplete, and filing resumed
  at the new number.
- ``store_release_cascade``: the last hit of an event goes to a bin that holds three hits of
  the event, its trailer follows at once, and a seed already waits for a window on that
  bin. Expect all four hits in the region and the overflow counter unchanged.
- ``store_switch_scrub``: a bin holds a stale word in the column of E+4, and the first hit of
  E+4 goes to that bin in the first cycles after the switch. Expect the hit in the region of
  E+4 and the scrub counter not counting it (review item DR-7).
- ``store_scrub_yield``: three hits of E in one bin, no hits for E+1 to E+3, and a seed for
  E+2 on that bin while the scrubber clears E's words in the same column. Expect the region
  of E+2 empty and correct, and the scrub counter at three.
- ``store_tag_alias``: one hit of E in a bin, then 128 events without a hit in that bin, and
  a seed for E+128 on it. Expect an empty region. This case needs a full-length run.
