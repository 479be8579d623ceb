Interface
=========

This note fixes what is seen at the pins and at the registers of the region-of-interest
hit extractor, and the formats of the test-case files that the bit-exact model writes.
Numbers are hexadecimal where they carry an ``h`` or ``0x`` prefix. Bit 0 is the least
significant bit, and every multi-bit field is sent most significant bit first.

Top-level ports
---------------

Differential ports are declared once in the RTL (the true pin). The complement pin is
implied by the I/O standard and is listed in the pin table of the pin and bank plan.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Standard
     - Function
   * - ``clk_machine``
     - 1
     - in
     - LVDS
     - 40 MHz machine clock, reference of the main PLL
   * - ``hit_clk[k]``
     - 4
     - in
     - LVDS
     - 200 MHz forwarded clock of hit link k
   * - ``hit_data[3k+2:3k]``
     - 12
     - in
     - LVDS
     - three data pairs of hit link k, 400 Mb/s each
   * - ``seed_clk``
     - 1
     - in
     - LVDS
     - 200 MHz forwarded clock of the seed link
   * - ``seed_data``
     - 1
     - in
     - LVDS
     - seed link data, 400 Mb/s
   * - ``lane_clk[l]``
     - 4
     - out
     - LVDS
     - 200 MHz forwarded clock of output lane l
   * - ``lane_data[4l+3:4l]``
     - 16
     - out
     - LVDS
     - four data pairs of output lane l, 400 Mb/s each
   * - ``eth_clk``
     - 1
     - in
     - LVCMOS25
     - 125 MHz local oscillator, RGMII transmit clock
   * - ``rgmii_rxc``
     - 1
     - in
     - LVCMOS25
     - RGMII receive clock from the PHY
   * - ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - 5
     - in
     - LVCMOS25
     - RGMII receive control and data, DDR
   * - ``rgmii_txc``
     - 1
     - out
     - LVCMOS25
     - RGMII transmit clock (the PHY adds the clock delay)
   * - ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - 5
     - out
     - LVCMOS25
     - RGMII transmit control and data, DDR
   * - ``phy_mdc``
     - 1
     - out
     - LVCMOS25
     - PHY management clock
   * - ``phy_mdio``
     - 1
     - inout
     - LVCMOS25
     - PHY management data
   * - ``sram_clk``
     - 1
     - out
     - LVCMOS33
     - 100 MHz SRAM clock
   * - ``sram_a[18:0]``
     - 19
     - out
     - LVCMOS33
     - SRAM word address
   * - ``sram_dq[35:0]``
     - 36
     - inout
     - LVCMOS33
     - SRAM data
   * - ``sram_bw_n[3:0]``
     - 4
     - out
     - LVCMOS33
     - byte write enables, active low
   * - ``sram_ce_n``, ``sram_we_n``, ``sram_adv_ld_n``, ``sram_oe_n``, ``sram_cke_n``, ``sram_zz``
     - 6
     - out
     - LVCMOS33
     - SRAM control
   * - ``board_reset_n``
     - 1
     - in
     - LVCMOS33
     - board reset, active low, asynchronous
   * - ``phy_reset_n``
     - 1
     - out
     - LVCMOS33
     - PHY reset, active low
   * - ``led[3:0]``
     - 4
     - out
     - LVCMOS33
     - status: main PLL locked, all hit links up, seed link up, run

Simulation builds (``JROI_SIM_BUS`` defined) add a register-bus port to ``jroi_top``
(``sim_bus_req``, ``sim_bus_we``, ``sim_bus_addr[15:0]``, ``sim_bus_wdata[31:0]``,
``sim_bus_ack``, ``sim_bus_err``, ``sim_bus_rdata[31:0]``), clocked by ``eth_clk``. It
stands in for the Ethernet host port until that port exists, and follows the bus protocol
below.

Serial framing
--------------

Every link is source-synchronous. The transmitter launches data on both edges of its
forwarded clock with the clock edges in the centre of the data eyes (the clock is shifted
by a quarter of its period, 1.25 ns).

Hit link
~~~~~~~~

A hit link carries one 12-bit symbol per 100 MHz receive cycle. In each cycle pair 0 carries
symbol bits 11..8, pair 1 bits 7..4 and pair 2 bits 3..0, each pair most significant bit
first. Pair p of hit link k is ``hit_data[3k+p]``. A 24-bit word is two symbols, high
symbol first. The receiver finds the word boundary (bit offset 0 to 7 within the two-cycle
window of each pair) from idle words.

.. list-table:: Hit link words
   :header-rows: 1

   * - Word
     - Bits 23..16
     - Bits 15..12
     - Bits 11..0
   * - local hit
     - module ID 00h to FEh
     - see local hit
     - see local hit
   * - idle
     - FFh
     - 0h
     - B53h
   * - event header
     - FFh
     - 1h
     - event number, 12 bits
   * - event trailer
     - FFh
     - 2h
     - CRC-12 of the event

.. list-table:: Local hit (24 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 23..16
     - module ID (FFh is reserved for control words)
   * - 15..13
     - chip, which selects the linear segment
   * - 12..5
     - strip n within the chip
   * - 4..0
     - z-segment (0 to 31 on PS modules, 0 or 1 on 2S modules)

An event on a link is a header, any number of hits, and a trailer. Idle words fill every gap.
The CRC-12 has the polynomial x^12 + x^11 + x^3 + x^2 + x + 1 (80Fh), an initial value of
zero, no final inversion, and is computed most significant bit first over the 24 bits of the
header and of every hit word of the event, in order. Any other control type (3h to Fh) is a
framing error.

Link state rules, which the receiver applies in its own domain:

- Lock is declared after 16 consecutive idle words at one offset. Before lock nothing is
  forwarded.
- After lock, words are forwarded from the next header on. A hit or trailer outside an event,
  a header inside an event, or an unknown control type is a framing error.
- A framing error drops the link: the receiver abandons the event in progress, counts the
  loss and returns to the lock search. A lost forwarded clock does the same through the
  link's reset.
- A trailer whose CRC does not match is counted and marks the event incomplete. Its hits stay
  filed.
- A link that stays locked but has not ended an event 160 core cycles (2 us) after the last
  other link that the event expects, and has sent nothing for that time, is lost for the
  event, which is incomplete. The hits it
  sent stay filed, the rest of that event is discarded, and the link is not expected for
  later events until it sends a header.

Seed link
~~~~~~~~~

The seed link carries 16-bit symbols, most significant bit first, four bits per 100 MHz
receive cycle. A symbol whose two top bits are 00 is idle (0F53h is the only legal idle and
the lock pattern). A record starts with a symbol whose top bit is 1 (seed, four symbols) or
whose top bits are 01 (slot marker, two symbols). Once the link is locked, a symbol whose
top bits are 00 and that is not 0F53h, where a record can start, is a framing error. It
drops the link, counts in FRAMING_LOSSES and starts the eye search again.

.. list-table:: Seed record (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 1
   * - 62..55
     - event number, low 8 bits
   * - 54..53
     - seed number 0 to 3
   * - 52..35
     - phi0, 18 bits unsigned, phi LSB
   * - 34..25
     - z0, 10 bits signed, z LSB
   * - 24..13
     - kappa, 12 bits signed, 2^-11 phi LSB per r LSB
   * - 12..1
     - cot theta, 12 bits signed, 2^-12 z LSB per r LSB
   * - 0
     - even parity over bits 63..1

.. list-table:: Slot marker (32 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 31..30
     - 01
   * - 29..18
     - slot event number S, 12 bits
   * - 17..15
     - number of seeds sent in slot S-1
   * - 14..8
     - 0
   * - 7..0
     - CRC-8 (polynomial 07h, initial value 0) over the seeds of slot S-1 in order, then
       over bits 31..8 of this marker

A slot marker opens each event slot at the pins. The seed's full event number is the number e
with e mod 256 equal to its field and S-3 <= e <= S, where S is the slot in which the seed
arrived. A seed with a parity error is counted and discarded. A marker CRC or count mismatch
is counted only.

The receiver places its sampling edge in the data eye before it locks. The seed data pass
through a DELAYF of 128 taps on their way to the IDDRX1F. After its reset and after every
link drop, the receiver runs an eye search in its own domain:

- It loads tap 0 and steps the delay up one tap at a time to tap 127.
- Each tap gets 7 receive cycles from its step, and then passes if 4 consecutive lock
  symbols (0F53h) arrive at one bit offset within the next 64 receive cycles. A tap that
  does not pass has bit errors.
- The eye is the longest run of consecutive passing taps, the lowest one on a tie. When it
  touches neither end of the line, or both, the tap is its centre, (first + last) / 2
  rounded down.
- When the eye touches one end of the line (first = 0 or last = the final tap), the tap is
  half a bit from the centre of the failing taps next to it, toward the eye. The centre of
  a failing region is (f + g) / 2 over its first and last failing taps f and g. The bit is
  the distance between the centres of the two failing regions nearest that end when at
  least two were seen, and 100 taps otherwise. In taps the result is
  (f + g -/+ bit) / 2 rounded down, limited to the eye's first and last taps.
- The receiver returns the delay to tap 0, steps it up to the chosen tap, and then locks on
  16 consecutive lock symbols at one offset as before.
- A search in which no tap passes starts again at once.

Like the lock itself, the search needs lock symbols on the link. A tap inside the eye
takes 22 to 24 receive cycles when the lock symbols are not interrupted, and a tap that
does not pass takes 71. The link is therefore locked at most 94 us after the seed domain
leaves its reset (127 failing taps, one passing tap, up to 257 cycles to return to the
centre, 10 to choose and settle and 70 to lock), and about 40 us when only the 10 to 14 taps around
one transition fail (35 to 37 us of search).
Records that keep a tap inside the eye from 4 lock symbols in a row within its 64 cycles
make that tap fail, which splits the eye. The EYE register shows the eye that was chosen.
The delay adds at most 127 taps (3.2 ns) between the pin and the IDDRX1F, which the seed
deadline already allows for.

Filing does not wait for slot markers that do not come. When no marker has reached the core
for 160 core cycles (2 us) while no seed is queued or read, the seed window of every held
event counts as closed, as it does while the seed link is down, until the next marker. A
seed that arrives after such a gap for an event that is no longer held is answered as
expired.

Output lane
~~~~~~~~~~~

A lane carries one 16-bit symbol per 100 MHz lane cycle. Pair 0 carries symbol bits 15..12,
pair 1 bits 11..8, pair 2 bits 7..4 and pair 3 bits 3..0, each most significant bit first.
Pair p of lane l is ``lane_data[4l+p]``.
The forwarded clock is 200 MHz and, like the inputs, centred in the data eye. Between
records the lane sends the idle symbol 1F35h. Idle symbols may also appear between the
records of one region.

A region's header follows the trailer of the region ahead in the next lane cycle when its
high header entry is already at the head of the lane queue. Both header entries are taken
straight from the queue head, and the low entry only loads a register, so it is normally
taken while the region ahead is still being sent. Between two regions the lane sends one
idle symbol for each lane cycle by which the high entry reaches the queue head later than
the cycle after the trailer is loaded. The low entry holds the queue head for one lane
cycle, so after an idle span the header starts at the earliest in the cycle after the low
entry arrives. Entries written in consecutive core cycles can reach the queue head two lane
cycles apart, and a lane that waits for them then sends one more idle symbol.

.. list-table:: Lane records
   :header-rows: 1

   * - Record
     - Symbols
     - Top bits of the first symbol
   * - idle
     - 1
     - 00 (1F35h only)
   * - short hit record
     - 2
     - 01
   * - long hit record
     - 3
     - 10
   * - region header
     - 5
     - 110
   * - region trailer
     - 1
     - 111

.. list-table:: Region header (80 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 79..77
     - 110
   * - 76..65
     - event number, 12 bits
   * - 64..63
     - seed number
   * - 62..45
     - phi0
   * - 44..35
     - z0
   * - 34..23
     - kappa
   * - 22..11
     - cot theta
   * - 10..7
     - lane mask
   * - 6
     - expired (the region is empty because its event was no longer held)
   * - 5..0
     - 0

.. list-table:: Short hit record (32 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 31..30
     - 01
   * - 29..27
     - layer
   * - 26..17
     - phi residual, 10 bits signed
   * - 16..9
     - z residual, 8 bits signed
   * - 8..0
     - r residual, 9 bits signed

.. list-table:: Long hit record (48 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 47..46
     - 10
   * - 45..43
     - layer
   * - 42..25
     - phi residual, 18 bits signed
   * - 24..12
     - z residual, 13 bits signed
   * - 11..0
     - r residual, 12 bits signed

.. list-table:: Region trailer (16 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 15..13
     - 111
   * - 12
     - truncated
   * - 11
     - incomplete
   * - 10
     - window clipped (a layer needed more than eight bins)
   * - 9..8
     - 0
   * - 7..0
     - number of hit records sent in this region

Regions of seeds for one event leave every lane in the order in which the seeds arrived.
Regions of different events may leave in any order, because a seed is dispatched only once
its event is complete, and a seed for an older, complete event passes seeds that still wait
for their own slot's event. The order of the records within a region is free as well (Test-case
files).

The receiver rebuilds the global hit exactly from a record and its region header::

    r       = R[layer] + dr
    phi     = (phi0 + ((kappa * r + 2^10) >>> 11) + dphi) mod 2^18
    z       = (z0 + ((cot * r + 2^11) >>> 12) + dz) mod 2^13

where ``R[layer]`` is the layer's reference radius register and ``>>>`` is an arithmetic
shift. A hit is sent short when dphi, dz and dr all fit the short widths, and long otherwise.

The rebuild is exact only while every hit of a layer lies within 2,047 r LSB (150 mm) of the
layer's RADIUS, because a record carries dr in at most 12 bits. A hit farther away is sent
with dr modulo 2^12. The configuration must keep RADIUS that close.

Global coordinates
------------------

.. list-table::
   :header-rows: 1

   * - Coordinate
     - Bits
     - LSB
     - Range
   * - phi
     - 18 unsigned
     - 2 pi / 2^18 rad
     - 0 to 2 pi, wraps
   * - z
     - 13 signed
     - 6 m / 2^13 (0.732 mm)
     - -3 m to +3 m
   * - r
     - 14 unsigned
     - 1.2 m / 2^14 (73.2 um)
     - 0 to 1.2 m

Conversion
~~~~~~~~~~

Each converter pair (links 0 and 1, links 2 and 3) holds two tables, written by the host.
The segment table has 2,048 entries indexed by {module, chip}. The module table has 256
entries indexed by module::

    seg  = {phi_base[17:0], phi_step[11:0], r_base[13:0], r_step[9:0]}      54 bits
    mod  = {z_base[12:0], z_step[10:0], layer[2:0], bin_base[8:0]}          36 bits

    phi  = (phi_base + ((n * phi_step + 2^5) >>> 6)) mod 2^18     phi_step signed
    r    = (r_base   + ((n * r_step   + 2^5) >>> 6)) mod 2^14     r_step signed
    z    = (z_base   + ((zseg * z_step + 2^3) >> 4)) mod 2^13     z_step unsigned
    k    = INTERLEAVE[layer]
    part = ((({chip, n} >> (8 - STRIP_SPLIT[layer] + k)) << k) | (n mod 2^k)) mod 512
    bin  = (bin_base + part) mod 512

A chip holds ``2^STRIP_SPLIT`` bins in a row of the grid. With INTERLEAVE 0 a bin is one
superstrip of ``256 >> STRIP_SPLIT`` strips. With INTERLEAVE k, ``2^k`` neighbouring bins
form a group that covers ``2^k`` times that width, and a hit files in the bin of the group
given by the low k bits of its strip address, so neighbouring strips land in different bins.
A group never crosses a module edge, because a module holds ``8 << STRIP_SPLIT`` bins.

STRIP_SPLIT and INTERLEAVE are layer registers (0 to 3 each). They must agree with the
layer's N_PHI, PHI_RECIP and bin-base table, and like the tables they are written while
``run`` is clear, because a hit in the converter pipeline during a write can be filed with
either value. A module whose layer field is 6 or 7 is not in use. Its hits are dropped and
counted.

Bin store word
~~~~~~~~~~~~~~

Each layer has a bin-base table of 512 entries, ``{phi_base[17:0], z_base[12:0],
r_base[13:0]}`` (45 bits). A hit is stored relative to its bin's base::

    dphi = (phi - phi_base) mod 2^18      must be below 2^13
    dz   = z - z_base (signed)            must be 0 to 255
    dr   = r - r_base                     must be 0 to 127

A hit whose offsets do not fit is dropped and counted as a range error.

.. list-table:: Bin slot word (36 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 35
     - valid
   * - 34..28
     - tag, event number mod 128
   * - 27..15
     - dphi
   * - 14..7
     - dz
   * - 6..0
     - dr

Window and fine cut
~~~~~~~~~~~~~~~~~~~

For each layer L the window centre is taken at the reference radius ``R[L]``::

    phi_c = (phi0 + ((kappa * R + 2^10) >>> 11)) mod 2^18
    z_c   = z0 + ((cot * R + 2^11) >>> 12)
    phi window = phi_c - WIN_PHI .. phi_c + WIN_PHI
    z window   = z_c - WIN_Z .. z_c + WIN_Z

Bins form a grid of N_Z rows and N_PHI columns, ``bin = row * N_PHI + col``::

    dp  = signed 18-bit value of (phi - PHI_ORIGIN) mod 2^18
    col = dp < 0 ? -1 : (dp * PHI_RECIP) >> 24
    dq  = signed 14-bit value of z - Z_ORIGIN
    row = dq < 0 ? -1 : (dq * Z_RECIP) >> 16

The window's columns are col(phi_lo) to col(phi_hi) and its rows row(z_lo) to row(z_hi),
each clamped to the grid. The columns are then widened to whole interleave groups of
``2^k`` columns (k = INTERLEAVE), because a group's hits are spread over all of its bins::

    first = max(col(phi_lo), 0) & ~(2^k - 1)
    last  = col(phi_hi) < 0 ? -1 : min(col(phi_hi), N_PHI - 1) | (2^k - 1)

N_PHI must be a multiple of ``2^k``, which the grid of whole modules gives, and N_PHI * N_Z
must not exceed 512. A window wholly outside the grid reads nothing. The bins are read in
row-major order, at most eight. When more are covered the first eight are read and the
trailer's window-clipped flag is set.

A candidate word is valid, carries the seed's event tag, and its hit passes::

    |(phi - phi_pred(r)) as signed 18| <= CUT_PHI[L]
    |z - z_pred(r)| <= CUT_Z[L]

with ``phi_pred(r)`` and ``z_pred(r)`` as in the reconstruction above, at the hit's own r.
The difference z - z_pred(r) is taken between the 13-bit signed z and z_pred(r) as signed
numbers, without a modulus, and the record's dz is its low 13 bits.

The lane mask has bit l set when the phi window of any layer overlaps the range
LANE_LO[l] to LANE_HI[l] of lane l (signed comparisons of 18-bit differences). A seed whose
mask is zero sends no region and is counted.

Register bus
------------

The register bus master runs on ``eth_clk``. A transfer holds ``req`` with ``we``, ``addr``
and ``wdata`` stable until ``ack`` or ``err`` is asserted for one cycle. ``rdata`` is valid with
``ack`` on a read. Only one transfer is outstanding, and ``req`` is low for at least one cycle
between transfers. Word addresses are 16 bits, data 32 bits.

A transfer is answered with ``err`` when the target domain is in reset, when that domain's
reset or clock-lost flag rises while the transfer is outstanding, or after 256 ``eth_clk``
cycles without an answer. Addresses outside the map read 0 and ignore writes, with ``ack``.
A core-domain transfer is answered about 0.45 us after ``req`` rises (doc/spec.rst,
Register bus in the core), well inside the time-out.

Register map
~~~~~~~~~~~~

Every register is in the core domain unless its row says otherwise. RW registers reset to
the value shown. Bits above a register's width read 0 and are ignored on a write, except
in CONTROL, which reads back all 32 bits as written. Z_ORIGIN reads back without sign
extension. Counters are 32 bits, saturate, and clear on the core reset. The lane counters (LANEn) are in the lane domain.
They take the core reset through a reset synchronizer and also clear on a lane reset.

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0000h
     - ID
     - RO
     - 4A524F49h
   * - 0001h
     - VERSION
     - RO
     - 00010005h (1.5), major in bits 31..16, minor in bits 15..0
   * - 0002h
     - CONTROL
     - RW 0
     - bit 0 run (accept events), bit 1 spy arm
   * - 0003h
     - STATUS
     - RO
     - bit 0 main PLL lock, bit 1 seed PLL lock, bits 5..2 hit link up, bit 6 seed link up,
       bit 7 scrub in progress, bit 8 run, bit 9 an event is being filed
   * - 0004h
     - RESET
     - WO, eth domain
     - writing 1 to a bit resets that domain for 64 eth_clk cycles: bit 0 core,
       bits 4..1 hit link 0 to 3, bit 5 seed, bit 6 lane
   * - 0005h
     - EVENT
     - RO
     - event number being filed
   * - 0006h
     - BUILD
     - RO
     - first 32 bits of the SHA-256 of the RTL sources of ``flow/rtl.f`` concatenated in
       its order (the first eight hexadecimal digits that ``sha256sum`` prints), set at
       synthesis. 0 in simulation unless the testbench sets it
   * - 0010h
     - EVENTS
     - RO
     - events filed
   * - 0011h
     - EVENTS_INCOMPLETE
     - RO
     - events marked incomplete
   * - 0012h
     - EVENTS_DROPPED
     - RO
     - whole events dropped while the hit path was not accepting
   * - 0020h to 0027h
     - MASK0 to MASK7
     - RW 0
     - shadow of the module hit mask, bit b of MASKk for module 32k + b (Module hit mask)
   * - 0028h
     - MASK_COMMIT
     - WO
     - any write applies the whole shadow (Module hit mask)
   * - 0029h
     - MASK_EVENT
     - RO
     - bits 11..0 event from which the committed mask applies, bit 16 switch pending,
       bit 17 the last commit applied at once, bit 18 the last commit was refused

The host port answers addresses 0040h to 004Fh itself, in the eth_clk domain and without
a bus transfer. Its registers and the register protocol over UDP are in the host protocol
note. When the receive path (eth_rx) alone is reset, a frame whose SFD it had seen and
whose last byte the crossing FIFO had not yet taken is counted once in RX_OVERRUNS, and a
frame whose SFD arrives while that reset is asserted is neither seen nor counted.

The spy's registers (0600h to 060Fh, core domain) and its readout window (0610h to 0613h,
lane domain) are listed in the spy note.

.. list-table:: Hit link k registers, base 0100h + 20h * k
   :header-rows: 1

   * - Offset
     - Name
     - Content
   * - 0h
     - STATUS
     - bit 0 up, bit 1 up and accepting events, bits 4..2 bit offset, bit 5 clock present
   * - 1h
     - HITS
     - hit words received
   * - 2h
     - CRC_ERRORS
     - trailers with a bad CRC
   * - 3h
     - FRAMING_LOSSES
     - link drops on a framing error
   * - 4h
     - CLOCK_LOSSES
     - link drops on a lost clock
   * - 5h
     - EVENT_MISMATCHES
     - headers whose number disagreed with the expected event
   * - 6h
     - RANGE_ERRORS
     - hits dropped because their module is not in use
   * - 7h
     - EVENTS_SKIPPED
     - events dropped by the receiver while the core was not accepting or its link FIFO had
       no room for the event
   * - 8h
     - MASKED
     - hits dropped by the module hit mask

.. list-table:: Seed link registers, base 0180h
   :header-rows: 1

   * - Offset
     - Name
     - Content
   * - 0h
     - STATUS
     - bit 0 up, bit 1 clock present
   * - 1h
     - SEEDS
     - seeds received with good parity
   * - 2h
     - PARITY_ERRORS
     - seeds discarded
   * - 3h
     - MARKER_ERRORS
     - slot markers whose count or CRC did not match
   * - 4h
     - EXPIRED
     - seeds answered with an expired region
   * - 5h
     - NO_LANE
     - seeds whose lane mask was zero, which never count in EXPIRED
   * - 6h
     - FRAMING_LOSSES
     - link drops
   * - 7h
     - CLOCK_LOSSES
     - link drops on a lost clock
   * - 8h
     - DROPS
     - slot markers and seeds lost because the seed FIFO was full or its core side in reset
   * - 9h
     - EYE
     - bits 6..0 tap in use, bits 14..8 first and bits 22..16 last passing tap of the chosen
       eye, bit 31 set once a search has ended with an eye and the delay is at the chosen
       tap. The tap is the eye's centre unless the eye touches one end of the line, and then
       lies within it (Seed link).
       Bit 31 is cleared when the link drops or its reset is asserted, and bits 22..8 read 0
       while it is clear. During a search bits 6..0 follow the tap under test. The word
       reaches the register up to 20 core cycles after it changes in the seed domain.

.. list-table:: Layer L registers, base 0200h + 20h * L
   :header-rows: 1

   * - Offset
     - Name
     - Reset
     - Content
   * - 0h
     - RADIUS
     - 0
     - reference radius R, 14 bits
   * - 1h
     - PHI_ORIGIN
     - 0
     - 18 bits
   * - 2h
     - PHI_RECIP
     - 0
     - 16 bits
   * - 3h
     - N_PHI
     - 0
     - columns, 10 bits
   * - 4h
     - Z_ORIGIN
     - 0
     - 13 bits signed
   * - 5h
     - Z_RECIP
     - 0
     - 16 bits
   * - 6h
     - N_Z
     - 0
     - rows, 10 bits
   * - 7h
     - WIN_PHI
     - 0
     - window half width, 12 bits
   * - 8h
     - WIN_Z
     - 0
     - window half width, 12 bits
   * - 9h
     - CUT_PHI
     - 0
     - 12 bits
   * - Ah
     - CUT_Z
     - 0
     - 12 bits
   * - Bh
     - LINK_MASK
     - Fh
     - links that feed the layer
   * - Ch
     - STRIP_SPLIT
     - 0
     - bins a chip, 2^n, 2 bits
   * - Dh
     - INTERLEAVE
     - 0
     - bins of an interleave group, 2^n, 2 bits
   * - 10h
     - HITS
     - RO
     - hits filed
   * - 11h
     - OVERFLOWS
     - RO
     - words of the filing event pushed out of slot 3
   * - 12h
     - SCRUBS
     - RO
     - words invalidated by the scrubber
   * - 13h
     - CLIPPED
     - RO
     - windows that covered more than eight bins, for every seed that reaches the core,
       whether it sends a region, expires or has no lane
   * - 14h
     - RANGE_ERRORS
     - RO
     - hits dropped because their offsets did not fit the bin slot word
   * - 15h
     - OCCUPANCY_CLEAR
     - WO
     - writing 1 to bit 0 starts a clear sweep of the layer's occupancy counters
   * - 16h
     - OCCUPANCY_STATUS
     - RO
     - bit 0 clear sweep in progress

.. list-table:: Lane l registers, base 0300h + 10h * l
   :header-rows: 1

   * - Offset
     - Name
     - Domain
     - Content
   * - 0h
     - LANE_LO
     - core
     - 18 bits
   * - 1h
     - LANE_HI
     - core
     - 18 bits
   * - 8h
     - REGIONS
     - lane
     - regions sent
   * - 9h
     - RECORDS
     - lane
     - hit records sent
   * - Ah
     - LONG_RECORDS
     - lane
     - long records sent
   * - Bh
     - TRUNCATED
     - lane
     - regions truncated
   * - Ch
     - DROPPED
     - lane
     - hit records dropped because they could no longer leave by the deadline, in the lane
       transmitter or before the lane queue, counted when the region's trailer is sent. For a
       region closed at its deadline before its engine had sent every record, the records
       that had not reached the lane queue are counted when the engine's last one has been
       dropped, within a few core cycles of the engine's end of the region, so the count is
       exact once the lane has been idle for that long. A count that arrives after a lane
       reset is counted after it

.. list-table:: Tables
   :header-rows: 1

   * - Address
     - Table
     - Layout
   * - 1000h + 2m + w
     - module table, 256 entries
     - word 0 holds bits 31..0, word 1 bits 35..32
   * - 2000h + 2i + w
     - segment table, 2,048 entries, i = {module, chip}
     - word 0 holds bits 31..0, word 1 bits 53..32
   * - 4000h + 400h * L + 2b + w
     - bin-base table of layer L, 512 entries
     - word 0 holds bits 31..0, word 1 bits 44..32
   * - 8000h + 400h * L + 2b + w
     - occupancy counters of layer L, 512 entries, read only
     - word 0 the hit count, word 1 the overflow count (Bin occupancy counters)

A table entry is written by writing word 1 and then word 0. Word 1 goes to a holding
register and the write of word 0 stores the whole entry. The module and segment tables are
written to both converter pairs at once. Reads return the addressed part of the stored entry.
An access to these two tables holds hit link 0 for one core cycle, and link 2 as well on a
write. A hit of link 1 or 3 that reads an entry in the cycle where it is written gets
undefined coordinates, layer and bin (doc/spec.rst, Converter tables).

Module hit mask
~~~~~~~~~~~~~~~

The mask has one bit for each module ID 00h to FEh. Bit 31 of MASK7 (module FFh, the
control words) is stored and has no effect. A hit of a masked module is dropped by its
converter at the module-table lookup, before the hit router, and counted in its link's
MASKED counter. It is never filed, never counted in a layer or occupancy counter, never read
by an engine and never sent.

The host writes the new mask into MASK0 to MASK7 and then writes MASK_COMMIT. The commit
applies the whole shadow to every link alike from one event number S on. Hits of events
before S keep the mask that was committed before, and hits of S and later events take the
new one, whatever the order in which the links reach S. S is one more than the newest event
whose header has entered any converter when the commit is taken, and MASK_EVENT returns it.
Bit 16 of MASK_EVENT stays set until every link that is up has passed a header of S or a
later event, or until the newest header is 1,024 events past S, so that a link that is up
but silent cannot hold the switch until the event numbers wrap.

A commit applies at once, with bit 17 set and bits 11..0 reading 0, while no event is open:
while ``run`` is clear, and after a core reset or a resynchronization with full scrub until
the next header enters a converter. A resynchronization with full scrub also applies a pending mask at once. A
commit written while bit 16 is set is refused and sets bit 18, and the next commit that is
taken clears it. The host therefore reads MASK_EVENT until bit 16 is clear before it commits
again. The core reset clears the shadow and the committed mask.

Bin occupancy counters
~~~~~~~~~~~~~~~~~~~~~~

Each layer counts, for each of its 512 bins, the hits filed into the bin and the words of
the filing event pushed out of its slot 3 (the same overflows as the layer's OVERFLOWS
counter). Both counts saturate at all ones. Their widths are derived in the specification
(Bin occupancy counters). Word 0 of a bin returns the hit count in its low bits and word 1
the overflow count in its low bits, with the upper bits zero. A read of word 0 latches the
whole entry, and a read of word 1 returns the overflow count of the entry that the last word
0 read of that layer latched, so the two words of one bin are never torn. A counter read is
answered no earlier than any other core register, and may be answered later by the bound
given in the specification, which lies inside the bus master's time-out. Writes to the window
are ignored with ``ack``.

Writing 1 to OCCUPANCY_CLEAR starts a sweep that zeroes every counter of the layer in bin
order, one bin in each core cycle in which the layer's counters take no count and no read. A core reset starts the same sweep in every layer. What a hit
filed during a sweep counts is stated in the specification. A write while a sweep runs
restarts it from bin 0.

Test-case files
---------------

The bit-exact model writes each case to a folder ``tests/cases/NAME/``. Every file is text,
one item a line, ``#`` starts a comment, and numbers are hexadecimal without a prefix.

.. list-table::
   :header-rows: 1

   * - File
     - Line format
     - Content
   * - ``config.txt``
     - ``W addr data``
     - register writes, in order, before ``run`` is set
   * - ``link0.txt`` to ``link3.txt``
     - ``slot word``
     - the link's 24-bit words in order. A word is sent as soon as the link is free and the
       time is past the start of its slot (slot * 1000 ns plus the link's offset)
   * - ``seed.txt``
     - ``slot S marker`` or ``slot D seed``
     - 32-bit slot markers and 64-bit seeds, with the same rule
   * - ``lane0.txt`` to ``lane3.txt``
     - ``H hex80``, ``R hex8`` or ``R hex12`` (``Q`` for an optional record), ``T hex4``
     - expected regions in seed order. The lane keeps that order among the regions of one
       event and may interleave events
   * - ``expect.txt``
     - ``name value``
     - expected counter values after the case (register name as in this note, for example
       ``LAYER2.OVERFLOWS``)
   * - ``occupancy.txt``
     - ``R layer first last``, ``B layer bin hits overflows``
     - bins whose occupancy counters are read after the case (R, a range of bins), and the
       expected counts of every bin in those ranges that is not zero (B). Cases without the
       file read no counters
   * - ``events.txt``
     - ``E slot``, ``X action``
     - case script: the number of slots and directed actions (link clock stop and start,
       domain resets) with their times in ns. ``X t write a d`` writes once without a
       read-back, ``X t read a v`` reads and compares with v, ``X t read a err`` expects an
       ``err`` answer, and ``X t read a`` reads without a check. ``X t machine_clock_stop``
       and ``X t machine_clock_start`` hold and release the machine clock, and
       ``X t read a down`` expects ``err`` within 8 ``eth_clk`` cycles of the request (through
       the PHY model, within the 256 cycles of the bus time-out)

The order of the records within a region is free, because the layers are released and read
in parallel. The testbench compares a region's records as a multiset, and a record of an
expected file tagged ``Q`` instead of ``R`` may or may not appear (more than four hits of
one event in one bin from more than one link, where the arrival order decides which four are
kept). A truncated region is accepted when its records are a sub-multiset of the expected
ones, its trailer's count equals the records sent, its truncated flag is set, and the
shortest missing record could not have left the lane by the seed's 2 us deadline less the
deadline margin that the specification states. No hit record may leave after 2 us.

A truncated region is also refused when its lane was idle between regions for more than
20 ns after the region could have started. It could start 600 ns after its seed's last bit,
or at the first region header of its event on any lane if that is later, plus 670 ns for the
engines. The first term is 1.3 ns short of the seed-to-header latency with a free engine
(601.3 ns least in full_load_120 of ``make fullload`` on release 1.5), which the 20 ns idle
limit covers, and the last is two engine periods and a cycle, derived in
the specification (Engine allowance). The idle time runs from the end of each trailer to the
next header, and every idle symbol in it counts, since the lane needs none between two
queued regions (Output lane). Time in a lane reset, from the RESET write until the reset has
ended at the pins (doc/testplan.rst, Lane framing), is not idle, and a region cut by the
reset keeps its lane busy until the write.
A region that waits longer while its lane is idle has lost records to dispatch, not to its
event or its lane.

An overloaded lane must keep sending records that can still meet their deadlines, so in the
cases that check it, at least 40 % of a lane's symbols from its first region header to the end
of its last trailer must carry records that the region comparison accepted.
