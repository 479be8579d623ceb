I/O timing budgets
==================

Every external interface of the extractor is source-synchronous or, for the SRAM, clocked
by a copy of its own clock, so each budget compares a data-valid window with the sampling
edge at the receiving device. Every capture and launch register of the fast interfaces is
in an I/O cell (DELAYG, DELAYF, IDDRX2F, IDDRX1F, ODDRX1F), so the pad side of each budget is made
of fixed figures of the part, the board and the device at the other end. The path from
the I/O cell to the first fabric register, and the few signals that do not leave from an
I/O cell, are timed by nextpnr and are listed at the end.

.. list-table:: Interfaces
   :header-rows: 1

   * - Interface
     - Rate
     - Capture or launch
     - Clock at the I/O cell
     - Reference structure
   * - Hit links, 3 pairs each
     - 400 Mb/s a pair, DDR
     - DELAYG (``ECLK_CENTERED``, ``ECLKBRIDGE_CENTERED`` on link 1), IDDRX2F
     - ``hit_clk[k]`` through ECLKSYNCB, CLKDIVF /2
     - GDDRX2_RX.ECLK.Centered
   * - Seed link, 1 pair
     - 400 Mb/s, DDR
     - DELAYF stepped by the eye search, IDDRX1F
     - seed PLL CLKOP, in phase with ``seed_clk`` at the PLL
     - GDDRX1_RX.SCLK.Centered, with a PLL in the clock path
   * - Output lanes, 4 pairs each
     - 400 Mb/s a pair, DDR
     - ODDRX1F on tx_fast, clock ODDRX1F on tx_fast90
     - main PLL CLKOS2 and CLKOS3, 1.25 ns apart
     - GDDRX1_TX.SCLK.Centered
   * - SRAM
     - 100 MHz, SDR
     - ODDRX1F with equal inputs, IDDRX1F falling-edge sample
     - tx_fast (main PLL CLKOS2)
     - none, see below
   * - RGMII receive
     - 125 MHz, DDR
     - DELAYG (``SCLK_CENTERED``), IDDRX1F
     - ``rgmii_rxc`` on PCLKT6_1 through a primary clock
     - GDDRX1_RX.SCLK.Centered
   * - RGMII transmit
     - 125 MHz, DDR
     - ODDRX1F, clock ODDRX1F with inputs 1 and 0
     - ``eth_clk``
     - GDDRX1_TX.SCLK.Aligned


Method and sources
------------------

Each budget starts from the ideal distance between a data transition and the sampling
edge, half a bit for a centred DDR link, and subtracts every skew, jitter and requirement
on that side of the edge. The two columns are the side before the edge (setup) and the
side after it (hold). A term that helps carries a plus sign. The margin is the sum of the
column. The periods and phases come from the PLL settings in doc/clocks.rst.

The FPGA figures are taken from two documents:

- ECP5 and ECP5-5G Family Data Sheet, section External Switching Characteristics, the
  generic DDR rows. A figure there holds only for the structure named in the row (clock
  pin, edge clock or system clock, delay mode). We use the rows for GDDRX1_RX.SCLK.Centered
  (setup and hold 0.52 ns at the pins) and GDDRX1_TX.SCLK.Aligned (data invalid 0.30 ns
  before and after the forwarded clock edge).
- ECP5 and ECP5-5G High-Speed I/O Interface technical note, section Timing Analysis for
  High-Speed GDDR Interfaces, for the meaning of those rows and for the GDDRX2_RX.ECLK.Centered
  figure of 0.32 ns setup and hold at the pins, which its receive-centred example quotes
  from the data sheet at the interface's maximum speed. Its sections on the generic DDR
  receive and transmit interfaces give the structures in the last column above.

We read the data sheet rows through the technical note's examples and secondary copies.
They must be checked against the current data sheet before sign-off. The same holds for
the input delay of the I/O cell (DELAYG and DELAYF, 128 taps), whose step we take as the
family data sheet's nominal 25 ps.

Every other figure is marked assumed in its row. The assumed board skews are for traces
matched within about 7 mm in each LVDS and RGMII group and 15 mm on the SRAM bus. The front-end board, the fitter's receiver,
the PHY and the SRAM part are not chosen, so their figures are those of typical parts and
use the parameter names of their data sheets.

nextpnr does not time the pads against their external clocks. The LPF carries no input
setup or clock-to-output constraint, so no pad figure below comes from a routed run. A row whose value is ``make full`` is a placeholder for a figure that the
routed report of ``make full`` does give. A row whose source is ``routed`` holds the figure of the
routed design from the last section. A row whose value is ``open`` is a figure that
neither the documents nor the routed report give. The margin of a table with such a row is
the margin before those terms.

``python3 tools/io_budget.py`` adds up every table below and checks each margin, the cited
figures, the assumed SRAM figures, and the periods and phases against the RTL and the LPF.
It fails on any difference and on a filled routed figure above its budget. A negative
margin and an unfilled placeholder are printed, and fail only with ``--require-closed``,
which is meant for sign-off.


Hit links
---------

The transmitter centres ``hit_clk[k]`` in the data eye. The structure is that of
GDDRX2_RX.ECLK.Centered: the clock enters on a PCLK pin and drives the edge clock directly,
and the DELAYG in ``ECLK_CENTERED`` mode gives the data the same delay as the edge clock
insertion, so the relation at the pins holds at the IDDRX2F. The data sheet figure covers
that structure. Link 1 reaches ECLKSYNC 1 through the edge clock bridge and uses
``ECLKBRIDGE_CENTERED``, for which the data sheet has no row, so we allow a further
0.10 ns on each side. The table is for link 1, and links 0, 2 and 3 have 0.10 ns more.

.. list-table:: Hit link at the FPGA pins
   :header-rows: 1

   * - Term
     - Setup (ns)
     - Hold (ns)
     - Source
   * - Half bit, clock centred by the transmitter
     - 1.25
     - 1.25
     - design
   * - Transmitter data-to-clock skew
     - -0.20
     - -0.20
     - assumed
   * - Transmitter jitter of data against clock, half of 0.10 peak to peak
     - -0.05
     - -0.05
     - assumed
   * - Connector and cable skew, any pair to its clock
     - -0.10
     - -0.10
     - assumed
   * - Board skew, any pair to its clock
     - -0.05
     - -0.05
     - assumed
   * - FPGA setup and hold, GDDRX2_RX.ECLK.Centered
     - -0.32
     - -0.32
     - technical note
   * - Edge clock bridge, link 1 only
     - -0.10
     - -0.10
     - assumed
   * - Margin
     - 0.43
     - 0.43
     -

The three pairs of a link share one bit offset, so their skew must stay inside the window
above, and a whole bit between pairs is not corrected. The start-up sequence in
doc/clocks.rst releases the CLKDIVF and the IDDRX2F of a link while its edge clock is
stopped, so that they start on the same edge.


Seed link
---------

The seed clock feeds the seed PLL, whose CLKOP clocks the IDDRX1F through a primary clock.
The PLL aligns CLKOP with ``seed_clk`` at its own input, but its feedback does not pass
through the primary clock, so the sampling edge at the IDDRX1F is late against the data by
the PLL's static phase offset and the primary clock insertion, less the data's own path
through the I/O cell. The data sheet gives none of these, and nextpnr reports none of them.

The data therefore reach the IDDRX1F through a DELAYF, which the receiver steps from tap 0
to tap 127 in an eye search after every reset and link drop (doc/interface.rst, Seed link).
The run of passing taps that it finds is bounded by every term that closes the eye at the
IDDRX1F, the static ones included, and the receiver samples at its centre. The transmitter,
connector and board skews and the offset of the sampling edge therefore drop out of the
budget. The lock search still accepts any whole-bit offset, so a delay of more than one bit
costs nothing.

What the search cannot remove is listed below. The jitter and the register's setup and
hold close the eye from both sides, as before. The centre is placed in whole taps, and
each end of the run lies within a tap of the true edge, so the chosen tap is within one
tap of the true centre. The taps are counted, not timed, so a step that differs along the
line moves the centre in time, for which we allow 5 % of the taps counted. The clock
insertion and the delay itself drift with temperature and supply after the search, which
the receiver does not repeat while it stays locked.

The line spans 127 taps (3.18 ns at 25 ps), more than a bit, so the search always sees at
least one error region. When two are seen, the run between them touches neither end and is
the longest, and its centre is used as above. When the single error region lies in the
middle of the line, the runs on either side are both cut by the ends, and the centre of the
longer one would be (L - W) / 4 = 0.48 ns from the error region, where L is the span of the
line and W the width of the error region (1.24 ns). The receiver therefore places the tap
half a bit from the centre of the error region instead, which at the assumed 25 ps tap is
50 taps and so exactly the centre of the bit. The cut then costs only the error of the tap
over that 50-tap reach, which the tap step row carries at 5 %. At a tap of 20 ps the
placement would be 0.25 ns off (it was 0.31 ns with the centre of the cut run), so the
assumed tap is listed as an open point.

.. list-table:: Seed link at the FPGA pins
   :header-rows: 1

   * - Term
     - Setup (ns)
     - Hold (ns)
     - Source
   * - Half bit, clock centred by the transmitter
     - 1.25
     - 1.25
     - design
   * - Transmitter jitter of data against clock, half of 0.10 peak to peak
     - -0.05
     - -0.05
     - assumed
   * - Seed PLL output jitter, half of 0.10 peak to peak
     - -0.05
     - -0.05
     - assumed
   * - FPGA setup and hold, GDDRX1_RX.SCLK.Centered
     - -0.52
     - -0.52
     - data sheet
   * - Eye cut by the ends of the delay line, half of the 100-tap nominal bit against the half bit
     - 0.0
     - 0.0
     - design
   * - Eye centre placement, one DELAYF tap
     - -0.025
     - -0.025
     - design
   * - Tap step along the line, 5 % of the 50-tap reach from an error region
     - -0.0625
     - -0.0625
     - assumed
   * - Drift of the clock insertion and of the delay after the search
     - -0.10
     - -0.10
     - assumed
   * - Margin
     - 0.4425
     - 0.4425
     -

The search finds passing taps with 64 bits each (4 lock symbols), so its run ends where
errors become frequent, not at the error rate that the link runs at. Jitter tails beyond
the assumed peak to peak figures close the eye on both sides alike and leave the centre in
place. In the simulation models the IDDRX1F takes a pseudo-random bit whenever its data
change within 0.15 ns of an edge, so a transition gives 10 to 14 failing taps there.


Output lanes
------------

Data and forwarded clock both leave through ODDRX1F. The clock's ODDRX1F runs on tx_fast90
(CLKOS3), one VCO cycle (1.25 ns) after tx_fast (CLKOS2), so the clock edge sits a quarter
of its period after each data transition. For ODDRX1F on one system clock the data sheet
gives the data invalid 0.30 ns either side of the clock edge at the pins
(GDDRX1_TX.SCLK.Aligned). We build the budget from that row and the terms of the two
clocks, so that the skew between their two primary clocks at the lane I/O cells, which
comes from the routed design, is a term of its own. The routed figure only shows that both
clocks take routes of the same structure (see the last section), so the budget also
carries an assumed skew of the two global trees, the figure of doc/clocks.rst. The budget
is taken at the fitter's receiver.

The forwarded clock's ODDRX1F has constant inputs, so no data pass from tx_fast or lane
into tx_fast90, and the clock pins depend only on the skew of tx_fast90 against tx_fast.
The pair tolerates 0.30 ns of it before the two skew terms. The receiver's window sets
that figure, not the logic, so it stays below a quarter of the fast period. The symbol
reaches the tx_fast gearbox registers half a lane period after it changes (doc/clocks.rst).

Each pair sends its second bit from a falling tx_fast edge, and the receiver takes it on the
falling edge of the forwarded clock, which comes from a falling tx_fast90 edge. The phase
error of the rising edges does not cover the place of the falling ones, so the table carries
a duty-cycle term of its own. We take 0.10 ns for the difference of the two clocks, the
figure that the read budget assumes for tx_fast alone, because both come from equal
dividers of one VCO. Two independent errors of 0.10 ns would leave no margin.

.. list-table:: Output lane at the receiver
   :header-rows: 1

   * - Term
     - Setup (ns)
     - Hold (ns)
     - Source
   * - Quarter clock period between data and clock edges
     - 1.25
     - 1.25
     - design
   * - FPGA data-to-clock skew at the pins, GDDRX1_TX.SCLK.Aligned
     - -0.30
     - -0.30
     - data sheet
   * - Phase error and jitter of CLKOS3 against CLKOS2
     - -0.10
     - -0.10
     - assumed
   * - Duty-cycle error of tx_fast90 against tx_fast, falling edges
     - -0.10
     - -0.10
     - assumed
   * - Skew of the global trees of tx_fast90 and tx_fast beyond the routed figure
     - -0.20
     - -0.20
     - assumed
   * - Skew of tx_fast90 against tx_fast at the lane I/O cells
     - 0.00
     - 0.00
     - routed
   * - Board skew, any pair to its clock
     - -0.05
     - -0.05
     - assumed
   * - Connector and cable skew
     - -0.10
     - -0.10
     - assumed
   * - Receiver setup and hold
     - -0.30
     - -0.30
     - assumed
   * - Margin
     - 0.10
     - 0.10
     -


SRAM
----

Every SRAM pin has its I/O registers on tx_fast, the 200 MHz output of the main PLL whose
rising edges coincide with the lane edges. ``sram_ctrl`` loads the pin registers from its
lane pipeline in the middle of each lane cycle, and the ODDRX1F with equal inputs launch
address, control and write data on the next tx_fast edge that coincides with a lane edge
(E, T is the lane period, 10 ns). ``sram_clk`` is an ODDRX1F that is high from the middle
of each lane cycle to its end, so it rises half a lane cycle after E. Read data are taken
by the falling-edge sample of an IDDRX1F, three quarters into the lane cycle after the one
in which they leave the SRAM. Address, control and clock are in bank 0, the data in bank 1.
The transfers between lane and tx_fast inside the FPGA are described in doc/clocks.rst.

The SRAM is taken to be a 512Kx36 pipelined no-turnaround part rated for 100 MHz. Its
figures are assumed, with the usual names (tKHQV clock to output valid, tKHQX output hold,
tKHQX1 clock to low impedance, tKHQZ clock to high impedance, tAVKH and tDVKH setup,
tKHAX and tKHDX hold). The FPGA's clock to pad and input register figures are assumed
too, because the data sheet gives pin-to-pin figures only for its own clocking structures.
They are taken for the LPF's setting of every SRAM pin, LVCMOS33 with DRIVE=8 and
SLEWRATE=FAST (doc/handoff.rst, Output buffer settings). The RGMII transmit pins carry
DRIVE=8 and SLEWRATE=FAST at LVCMOS25, the same for clock and data.

.. list-table:: Assumed SRAM and pad figures
   :header-rows: 1

   * - Figure
     - Value (ns)
   * - tKHQV, tKHQX
     - 5.0, 1.5
   * - tKHQX1, tKHQZ
     - 1.5, 5.0
   * - tAVKH and tDVKH, tKHAX and tKHDX
     - 2.0, 0.5
   * - FPGA clock edge to pad, LVCMOS33, fastest and slowest, also output enable and disable
     - 2.5, 4.5
   * - FPGA input register setup and hold at the pad
     - 0.5, 1.5
   * - Board trace each way
     - 0.5
   * - Skew of a tx_fast I/O cell in bank 1 against one in bank 0
     - 0.2

Choice of the read sampling edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We measure from the tx_fast edge L that launches the SRAM clock edge after which a word
leaves the SRAM. The word is valid at the FPGA pins from L plus the clock to pad, the trace,
tKHQV and the trace back, which is 8.5 ns with the fastest pads and 10.5 ns with the
slowest. It is held until the next SRAM clock edge (L + T) plus the clock to pad, the
trace, tKHQX and the trace back, 15.0 ns and 17.0 ns. The input register needs 0.5 ns
before its edge and 1.5 ns after it, so an edge between L + 11.0 ns and L + 13.5 ns takes
the word at both corners. The window is 2.5 ns wide and its centre is L + 12.25 ns. The
table below compares the edges before the clock terms of the read budget (duty cycle and
the skew between the banks), which take 0.30 ns from each side at the edge we chose.

.. list-table:: Sampling edges
   :header-rows: 1

   * - Sampling edge
     - After L (ns)
     - Setup (ns)
     - Hold (ns)
     - Cost
   * - Falling lane edge, the earlier design
     - 10.00
     - -1.00
     - 3.50
     - none, but it needs tKHQV of 4.0 ns, a faster grade
   * - Rising tx_fast90 edge
     - 11.25
     - 0.25
     - 2.25
     - every data pin on tx_fast90, and 0.25 ns setup before the clock terms
   * - SRAM clock one VCO step earlier, from a falling tx_fast90 edge
     - 11.25
     - 0.25
     - 2.25
     - address and write setup at the SRAM drop to 1.15 ns
   * - Falling tx_fast edge
     - 12.50
     - 1.50
     - 1.00
     - every SRAM pin on tx_fast and transfers between lane and tx_fast
   * - Output of the main PLL at 100 MHz, 5 coarse and 6 fine phase steps
     - 12.19
     - 1.19
     - 1.31
     - a fifth PLL output, so tx_fast90 needs another source, or a second PLL with an untimed crossing into lane

An input register shares the clock of its I/O cell with the output and tristate registers
of the same pin, so the data pins can sample on only one clock. We take the falling edge of
tx_fast. It lies 0.25 ns after the centre of the window, needs no new clock, global buffer
or PLL output, and has no crossing between two PLLs. Its cost is that address, control,
clock and data all leave from tx_fast, which leaves the SRAM budgets free of any skew
between two PLL outputs, and that the lane pipeline meets tx_fast in the middle of each
lane cycle. A phase-shifted output of the main PLL would sit 0.06 ns from the centre, but
the PLL has no free output, and a delay line on the data inputs has a tap delay that no
document here gives.

.. list-table:: Address, control and write data at the SRAM
   :header-rows: 1

   * - Term
     - Setup (ns)
     - Hold (ns)
     - Source
   * - Half lane period from launch to the rise of ``sram_clk``
     - 5.00
     - 5.00
     - design
   * - FPGA output skew to ``sram_clk``, GDDRX1_TX.SCLK.Aligned
     - -0.30
     - -0.30
     - data sheet
   * - Data in bank 1 against the clock in bank 0
     - -0.20
     - -0.20
     - assumed
   * - Board skew, any line to ``sram_clk``
     - -0.10
     - -0.10
     - assumed
   * - SRAM setup and hold (tAVKH, tDVKH and tKHAX, tKHDX)
     - -2.00
     - -0.50
     - assumed
   * - Margin
     - 2.40
     - 3.90
     -

Launch and SRAM clock are both rising tx_fast edges, so no duty cycle enters.

The read data of an address leave the SRAM after its second clock edge, launched from the
tx_fast edge at E + 1.5T, and are taken on the falling tx_fast edge 1.25 lane periods
later, at E + 2.75T. The data of the next cycle change after the SRAM clock edge launched
at E + 2.5T, 2.5 ns before the capture. Launch and capture are a rising and a falling edge
of tx_fast, so its duty cycle enters.

.. list-table:: Read data at the FPGA
   :header-rows: 1

   * - Term
     - Setup (ns)
     - Hold (ns)
     - Source
   * - SRAM clock edge to capture edge, at the FPGA's tx_fast
     - 12.50
     - -2.50
     - design
   * - tx_fast duty-cycle error
     - -0.10
     - -0.10
     - assumed
   * - Capture in bank 1 against ``sram_clk`` in bank 0
     - -0.20
     - -0.20
     - assumed
   * - FPGA clock edge to ``sram_clk`` pad, slowest and fastest
     - -4.50
     - 2.50
     - assumed
   * - Board, ``sram_clk`` to the SRAM
     - -0.50
     - 0.50
     - assumed
   * - SRAM tKHQV and tKHQX
     - -5.00
     - 1.50
     - assumed
   * - Board, SRAM to FPGA
     - -0.50
     - 0.50
     - assumed
   * - FPGA input register setup and hold at the pad
     - -0.50
     - -1.50
     - assumed
   * - Margin
     - 1.20
     - 0.70
     -

The read closes with a part rated for 100 MHz. It closes for any part with tKHQV up to
6.2 ns and tKHQX of at least 0.8 ns at these pad figures. The spy testbench runs its
capture case at the fastest and at the slowest pad figures against an SRAM model whose
data are unknown outside this window (``capture`` and ``capture_slow`` in
``tb/unit/spy/run.sh``). With the read taken on the earlier design's edge, the slowest
case fails and the fastest passes.

A change between reads and writes costs one idle cycle. After a write at E, the FPGA stops
driving ``sram_dq`` when the data enable falls at E + 3T, and a read at E + 2T turns the SRAM
outputs on after its clock edge at E + 3.5T. After a read at E, the SRAM releases the bus
after its edge at E + 2.5T, and the FPGA drives the next write's data from E + 4T. Every
edge of both turnarounds is a rising tx_fast edge. A driver that lets go is still seen at
the other end of the trace 0.50 ns later, so each table charges one trace against the side
that releases, and the release registers in bank 1 lead or trail ``sram_clk`` in bank 0 by
the 0.20 ns between the banks.

Each data pin has its own release register (``g_release[*].release_q``), which
``flow/synth.tcl`` marks with ``syn_useioff`` so that nextpnr packs it into the tristate
register of the pin's I/O cell, and the packer stops with an error where it cannot. The bus
therefore turns on and off from the same edge and the same cell as the write data, with no
fabric route after the register, and ``tools/io_routed.py`` fails a routed design in which
any of the 36 pins takes its tristate control from elsewhere. Its input comes from
``pin_release`` in one tx_fast period like the write data (table of routed figures below).
It only adds margin to a read then write.

.. list-table:: Write then read, one idle cycle
   :header-rows: 1

   * - Term
     - Margin (ns)
     - Source
   * - Half lane period from the fall of the data enable to the SRAM clock edge
     - 5.00
     - design
   * - FPGA clock edge to ``sram_clk`` pad, fastest
     - 2.50
     - assumed
   * - Board, ``sram_clk`` to the SRAM
     - 0.50
     - assumed
   * - SRAM tKHQX1
     - 1.50
     - assumed
   * - FPGA output disable, slowest
     - -4.50
     - assumed
   * - Board, FPGA to the SRAM
     - -0.50
     - assumed
   * - Release registers in bank 1 against ``sram_clk`` in bank 0
     - -0.20
     - assumed
   * - Margin
     - 4.30
     -

.. list-table:: Read then write, one idle cycle
   :header-rows: 1

   * - Term
     - Margin (ns)
     - Source
   * - 1.5 lane periods from the SRAM clock edge to the write data launch
     - 15.00
     - design
   * - FPGA clock edge to ``sram_clk`` pad, slowest
     - -4.50
     - assumed
   * - Board, ``sram_clk`` to the SRAM
     - -0.50
     - assumed
   * - SRAM tKHQZ
     - -5.00
     - assumed
   * - Board, SRAM to FPGA
     - -0.50
     - assumed
   * - FPGA output enable, fastest
     - 2.50
     - assumed
   * - Release registers in bank 1 against ``sram_clk`` in bank 0
     - -0.20
     - assumed
   * - Margin
     - 6.80
     -

The SRAM's output enable does not turn its outputs on in the idle cycle, because a
no-turnaround part drives ``sram_dq`` only in the cycle after it has registered a read.


RGMII
-----

The design expects the PHY to add the receive clock delay (RGMII with internal delay, the
PHY's receive delay on), and it adds the delay on transmit too (doc/host_protocol.rst).
On receive, the data are then valid on both sides of each ``rgmii_rxc`` edge at the PHY's
pins. A PHY with its receive delay off puts the data edges on the clock edges and fails
this budget by about half a bit. The PHY's figures are assumed, with the parameter names
of the RGMII specification (TsetupT and TholdT with the delay on).

``rgmii_rxc`` enters on a PCLK pin and drives a primary clock, and each data pin and
``rgmii_rx_ctl`` passes through a DELAYG in ``SCLK_CENTERED`` mode on its way to the
IDDRX1F. That mode delays the data by the clock's insertion into the primary clock, which
is the structure of the data sheet row GDDRX1_RX.SCLK.Centered, so the row covers the
register, the insertion and the delay together.

.. list-table:: RGMII receive at the FPGA pins
   :header-rows: 1

   * - Term
     - Setup (ns)
     - Hold (ns)
     - Source
   * - PHY data valid before and after ``rgmii_rxc`` (TsetupT, TholdT)
     - 1.20
     - 1.20
     - assumed
   * - Board skew, any line to ``rgmii_rxc``
     - -0.05
     - -0.05
     - assumed
   * - FPGA setup and hold, GDDRX1_RX.SCLK.Centered
     - -0.52
     - -0.52
     - data sheet
   * - Margin
     - 0.63
     - 0.63
     -

At the PHY's pins the data must therefore change no earlier than 1.20 ns after an edge of
``rgmii_rxc`` and no later than 1.20 ns before the next one, that is from 2.0 - 0.8 ns to
2.0 + 0.8 ns after an edge at 125 MHz. The PHY model of the testbench (``tb/tb_phy.sv``)
changes its data 2.0 ns after each edge plus ``SKEW_NS``, so its limits for this mode are
``SKEW_NS`` of -0.8 and +0.8 ns. In simulation the IDDRX1F model starts to take wrong bits
only beyond about +-1.85 ns, where a data change comes within 0.15 ns of an edge.

On transmit, data and ``rgmii_txc`` leave from ODDRX1F on ``eth_clk``, edge-aligned, and
the PHY delays the clock. The PHY is taken to accept data within 0.50 ns of the clock edge
at its pins (TskewT of the RGMII specification).

.. list-table:: RGMII transmit at the PHY
   :header-rows: 1

   * - Term
     - Setup (ns)
     - Hold (ns)
     - Source
   * - PHY tolerance of data against ``rgmii_txc`` (TskewT)
     - 0.50
     - 0.50
     - assumed
   * - FPGA data-to-clock skew at the pins, GDDRX1_TX.SCLK.Aligned
     - -0.30
     - -0.30
     - data sheet
   * - Board skew, any line to ``rgmii_txc``
     - -0.05
     - -0.05
     - assumed
   * - Margin
     - 0.15
     - 0.15
     -


Figures from the routed design
------------------------------

The paths below start or end at an I/O cell and are timed by nextpnr in their own domain.
``python3 tools/io_routed.py SEED_FOLDER`` takes them from a seed folder of ``make full``.
It reloads ``routed.json`` in nextpnr without placing or routing, has it write an SDF, and
finds the longest path of each row from its start cells to its end pins in that SDF, with
nextpnr's maximum delays and ideal clocks. The setup of the end pin is added (0.10 ns at
an ODDRX1F, none at a fabric flip-flop input). Each figure must not exceed the arrival that
``report.json`` gives for the same end pin, so the two agree on every path. The tool fails
when a file, the detailed net timings, a path or a clock route is missing.

The figures below are from seed 2, the committed seed, of the release 1.2 closing run
(run 35, ``make full`` from a clean clone of 15588ee, router1), through ``python3
tools/io_routed.py`` on that seed folder (runs/release-1.2.md). Release 1.1 gave 2.17, 2.32,
1.59, 0.00, 2.88, 2.25, 4.43, 3.44 and 1.84 ns for the same rows on seed 2 of run 33
(runs/release-1.1.md), and release 1.0 gave 2.23, 1.27, 1.42, 0.00, 2.69, 2.31, 3.53, 3.43
and 2.20 ns on seed 2 of run 28 (runs/release-1.0.md).

.. list-table:: Routed figures
   :header-rows: 1

   * - Path
     - Clock
     - Budget (ns)
     - Routed (ns)
   * - IDDRX2F outputs to ``hist`` (``g_link[*].u_rx``)
     - rx_hit
     - 10.00
     - 2.03
   * - IDDRX1F outputs to ``pair_prev`` and ``quad`` (``u_seed``)
     - rx_seed_fast
     - 5.00
     - 2.31
   * - ``pin_first`` and ``pin_second`` to the lane ODDRX1F (``g_lane[*].u_tx``)
     - tx_fast
     - 5.00
     - 1.71
   * - Skew of tx_fast90 against tx_fast at the lane ODDRX1F
     - tx_fast, tx_fast90
     - 0.10
     - 0.00
   * - ``pin_*`` and ``mid_load`` to the SRAM ODDRX1F (``u_spy.u_sram``)
     - tx_fast
     - 5.00
     - 2.81
   * - SRAM IDDRX1F to ``fast_read``
     - tx_fast
     - 5.00
     - 2.03
   * - ``pin_release`` to the SRAM tristate registers (``g_release[*]``)
     - tx_fast
     - 5.00
     - 3.69
   * - RGMII IDDRX1F to ``rx_byte``, ``rx_dv``, ``rx_er``
     - eth_rx
     - 8.00
     - 3.50
   * - ``low_nibble``, ``high_nibble``, ``enable`` to the RGMII ODDRX1F
     - eth_tx
     - 8.00
     - 1.83

The budget of the clock skew is the margin before the routed term in its table above, and
the routed figure stands in that table as a term of its own. The others are one period of
their clock, which the clock's own constraint already checks. The tool also fails a routed
design in which an SRAM data pin takes its tristate control from anywhere but the
tristate register of its own I/O cell.

The worst paths of the release 1.2 seed 2 are:

- ``hit_data[3]`` to ``g_link[1].u_rx.hist[0]``, and ``seed_data`` to ``u_seed.quad``,
  both straight from the I/O cell to the flip-flop;
- ``g_lane[0].u_tx.pin_first`` to ``lane_data[1]``, from the pin register on its fixed
  site beside the pin (doc/floorplan.rst, Fixed sites; 4.95 ns on run 24, where the pin
  registers were placed freely), and ``pin_a`` to ``sram_a[1]``;
- ``pin_release`` to the tristate register of ``sram_dq[35]``, and ``g_data[25]`` of the
  SRAM read back to ``fast_read``;
- ``rgmii_rxd[3]`` to ``rx_byte``, and ``low_nibble`` to ``rgmii_txd[1]``.

All 36 SRAM data pins take their tristate control from their I/O cell's tristate register.
The lane clock skew is 0.00 ns as in the earlier runs, for the reason below.

nextpnr does not time between the two PLL outputs, so the tool walks the routes of
``clk_fast`` and ``clk_fast90`` in nextpnr from the clock input of every lane I/O cell back
to the DCCA, adds nextpnr's delay of each pip on the way and of the route from the PLL to
the DCCA, and takes the largest difference between a lane's clock cell and any of its four
data cells. Three hops on every route are bound by nextpnr's global router without a pip
(branch tap, spine tap, spine entry), and the walk crosses each of them to the bound wire
that drives it. On run 19 seed 2 both clocks reach every lane I/O cell through the same
six global pips of 50 ps each after 150 ps from the PLL, 450 ps in all, so the figure is
0.00 ns, and seed 2 of runs 28, 33 and 35 gives the same.
This method leaves out:

- the delay of the global wires themselves and of the three hops without a pip, which
  nextpnr does not model, so a longer spine or branch, or a heavier load on one of them,
  gives no skew here;
- the DCCA cell delays, taken as equal, and the PLL's own phase error between CLKOS2 and
  CLKOS3, which is the assumed row of the output lane table;
- any difference between process corners, since nextpnr has one set of delays.

The figure therefore shows only that the two clocks take routes of the same structure to
every lane. A skew from the clock tree itself is not bounded by any tool here, and the
output lane budget carries the assumed 0.20 ns of doc/clocks.rst for it.


Open points
-----------

1. **Seed link eye search.** The DELAYF tap, its spread along the line and the drift after
   the search are taken from the data sheet or assumed. The search is not repeated while
   the link stays locked, so a drift larger than the 0.10 ns allowed shows as bit errors
   until a framing error drops the link. No board has shown the DELAYF's MOVE and LOADN
   driven from the fabric at the seed clock.
2. **RGMII receive mode.** The receive path closes with 0.63 ns only if the PHY adds its
   internal receive clock delay. The PHY's strap or register setting for it is a board
   matter that nothing here checks.
3. **SRAM pad figures.** The read closes with 1.20 ns setup and 0.70 ns hold with a part
   rated for 100 MHz, on the falling edge of tx_fast. Both margins rest on the assumed
   clock to pad of 2.5 to 4.5 ns and input register figures. These figures must be
   confirmed for the pins' setting of 8 mA and fast slew. The
   transfers between lane and tx_fast that this needs are bounded only by the crossing
   rows of doc/clocks.rst, which every seed of run 28 passes (SRAM pin phase 1.06 ns of
   1.5, SRAM pin registers 2.20 ns of 3.0, SRAM read data 1.57 ns of 3.0, on seed 2).
4. **SRAM tristate register in the I/O cell.** The data pins turn on and off from the
   tristate register of their own I/O cell, which nextpnr packs beside the ODDRX1F of the
   write data. The bitstream settings for that pair come from the Trellis database, and
   no board has shown that the register and the gearing work together in one cell.
5. **Hit link 1 on the edge clock bridge.** The data sheet gives no figure for
   ``ECLKBRIDGE_CENTERED``. The 0.10 ns allowed for it is assumed.
6. **Pad timing is not checked by a tool.** Every pad figure is from a document or
   assumed, none from a timing report, and nothing here was measured on a board.
