# I/O skeleton and link-facing units: placement and timing

We placed and routed every link-facing unit on the project pins before the core exists: the
main PLL with the domain resets (`jroi_clocks`), four `hit_link_rx`, `seed_rx` with its own
PLL, and four `lane_tx`, joined by a trivial core (`tb/unit/io/io_skeleton.sv`). The run is
`tools/ooc_io.sh`, which also times the crossing FIFO out of context at the link and lane
widths. Everything below is nextpnr-ecp5 0.11 on the LFE5U-85F, CABGA554, speed 7, seed 1,
two threads, synthesis with `synth_ecp5 -nowidelut` as in the project flow. Nothing here was
run on hardware.

## Edge clocks of the hit links

The first skeleton, with the plan's pins (link clocks on H2, N6, N21 and H25, one link in
each of banks 6, 7, 2 and 3) and BEL attributes on every ECLKSYNCB and CLKDIVF, failed in
packing:

```
Info: Promoted 'g_link[1].u_link.eclk' to bank 7 ECLK0.
Info: Promoted 'g_link[3].u_link.eclk' to bank 3 ECLK0.
ERROR: failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI
```

The cause is in the packer, not in the device. The routing graph does connect PCLKT3_0 to
ECLKSYNC1_BK3 and bank 3 ECLK1 to CLKDIV1, but nextpnr promotes the edge clock of each bank
to the lowest free index and then rewrites the BEL of the ECLKSYNCB (from the edge clock
buffer it chose) and of the CLKDIVF (index equal to the edge clock's, with no check that the
divider is already taken). A link alone in its bank therefore always gets ECLK0, and the two
links of one side end up on one divider. BEL attributes cannot change this, and
`ECLK_INDEX` now selects structure rather than placement:

- On the left, link 1 passes its clock through the edge clock bridge (`CLK0` and `CLK1` both
  on the pad, `SEL` low). nextpnr ties a left bridge to ECLK1, places the ECLKSYNCB on
  BRGECLKSYNC1 and gives the link CLKDIV1. Its data delay is `ECLKBRIDGE_CENTERED`.
- On the right no structure reaches ECLK1 from a link alone in its bank, because the right
  bridge drives ECLK0 only. The pin plan (`constraints/jroi.lpf`) moved link 2 into bank 3
  (clock on PCLKT3_1, H24), where the two links take ECLK0 and ECLK1 of the bank.

An earlier variant for the right side, a second ECLKSYNCB on the same pin that fed only the
divider, also passed nextpnr but runs the IDDRX2F and its divider from two different edge
clocks. We dropped it with the pin move.

| Link | Bank | Clock pin | Before: edge clock, divider | After: edge clock, divider |
|---|---|---|---|---|
| 0 | 6 | H2 (PCLKT6_0) | ECLK0, left 0 | ECLK0, left 0 |
| 1 | 7 | N6 (PCLKT7_0) | ECLK0, left 0 (conflict) | ECLK1 through BRGECLKSYNC1, left 1 |
| 2 | 2, then 3 | N21, then H24 (PCLKT3_1) | ECLK0, right 0 | ECLK0 of bank 3, right 0 |
| 3 | 3 | H25 (PCLKT3_0) | ECLK0, right 0 (conflict) | ECLK1 of bank 3, right 1 |

With `constraints/jroi.lpf` the packer reports

```
Info: Promoted 'g_link[0].u_rx.eclk' to bank 6 ECLK0.
Info: Promoted 'g_link[1].u_rx.eclk' to bank 7 ECLK1.
Info: Promoted 'g_link[2].u_rx.eclk' to bank 3 ECLK0.
Info: Promoted 'g_link[3].u_rx.eclk' to bank 3 ECLK1.
Info: 	             CLKDIVF:       4/      4   100%
Info: 	           ECLKSYNCB:       4/     10    40%
Info: 	        ECLKBRIDGECS:       1/      2    50%
```

and the bitstream configures CLKDIV_L0, CLKDIV_L1, CLKDIV_R0 and CLKDIV_R1, ECLKSYNC0_BK6,
BRGECLKSYNC1, ECLKSYNC0_BK3 and ECLKSYNC1_BK3. The 20 LVDS outputs (four lanes of four data
pairs and a forwarded clock, each through ODDRX1F) and both PLLs on their GPLL input pins were
accepted as placed, and ecppack writes the bitstream. Which of links 2 and 3 gets ECLK0
depends on nextpnr's cell order. Both orders are legal.

## Timing

The first routed skeleton failed three domains. The cause in each was one long path:

- lane: the DP16KD output of the lane queue (4.85 ns clock to out, no output register) ran
  through the deadline comparison into the 80-bit symbol register. We staged the queue's
  head entry in a register and registered the two fit flags a cycle ahead.
- hit links: the gray-decoded read pointer fed the occupancy subtractor, the room test and
  the word mux into the FIFO RAM in one cycle. The decoded pointers in `cdc_fifo` are now
  registered, the room flag is registered with a three-word reserve, and the FIFO write is
  registered.
- seed: the 64-bit CRC-8 update of the slot ran behind the record mux. The record is now
  stamped on completion and checked over three cycles, with the CRC of each seed taken
  alone in two 32-bit halves and folded into the slot's CRC afterwards.

| Domain | Target | First run (temporary LPF, wide LUTs) | Final, project LPF |
|---|---|---|---|
| rx_hit 0 | 100 MHz | 94.75 MHz | 122.12 MHz |
| rx_hit 1 | 100 MHz | 88.20 MHz | 130.48 MHz |
| rx_hit 2 | 100 MHz | 94.34 MHz | 140.19 MHz |
| rx_hit 3 | 100 MHz | 92.28 MHz | 146.76 MHz |
| rx_seed | 100 MHz | 96.61 MHz | 142.78 MHz |
| rx_seed_fast | 200 MHz | 706.21 MHz | 651.04 MHz |
| lane | 100 MHz | 62.03 MHz | 123.20 MHz |
| tx_fast | 200 MHz | 388.20 MHz | 383.29 MHz |
| core (skeleton only) | 80 MHz | 96.37 MHz | 109.04 MHz |

Every domain now has at least 22 % margin in the skeleton. An intermediate run with the seed
CRC over a single cycle reached only 103.89 MHz in the seed domain, which is why it is split.
The crossing FIFO alone, out of context at 100 MHz on both sides, reaches 194.0 MHz write and
178.6 MHz read at 26 bits (one DP16KD), and 174.0 and 167.8 MHz at 51 bits (two).

### Crossings between outputs of one PLL

nextpnr does not time these paths, so the routed maximum delays bound them. Both are
captured half a fast cycle after launch, so the setup budget is 5 ns.

| Path | Launch | Capture | Max routed delay |
|---|---|---|---|
| lane symbol and toggle into the 2:1 gearbox | lane | tx_fast | 1.59 ns |
| seed `quad` into `nibble` | rx_seed_fast | rx_seed | 1.08 ns |

Hold is not bounded. It relies on the skew between the two global clocks of one PLL being
below a flop's clock to out plus route (about 1 ns), which nextpnr does not report.
Simulation asserts that the two clocks' rising edges coincide within 0.3 ns.

## Seed deadline margin

A seed's deadline is the lane time stamped when its record completes, plus 200, minus
`DEADLINE_MARGIN`. It must never be later than 200 ticks after the lane time at which the
seed's last bit has left the pin (T). The worst-case delay from the end of that bit to the
stamping edge is:

| Stage | Adds | Total after the bit ends |
|---|---|---|
| IDDRX1F samples in the bit's centre and presents it on the next rising edge | 3.75 ns | 3.75 ns |
| `quad` (200 MHz) | 5 ns | 8.75 ns |
| `nibble`, next rx_seed edge, a coincident edge excluded | 10 ns | 18.75 ns |
| last bit up to three bits older than the newest bit of its nibble | 7.5 ns | 26.25 ns |
| `hist` | 10 ns | 36.25 ns |
| `symbol` | 10 ns | 46.25 ns |
| `done_time` takes the synchronized lane time | 10 ns | 56.25 ns |

A 56.25 ns interval contains at most six tick boundaries, so the stamp is at most T + 6.
We add one tick for the IDDRX1F and clock-tree delays that the models leave out, so
`DEADLINE_MARGIN` is 7. The synchronizer (the gray register in the lane domain and two
flops in the seed domain, about two ticks) only makes the stamp older, and we take no credit
for it. The margin costs 70 ns of the 2 us budget. The testbench measures the deadline at
5 to 6 ticks before T + 200, never after.

## Lane output latency

`lane_tx` sends a record only if `t + n + 3 <= deadline`, where t is the lane time of the
cycle that takes the record from its staging register and n its length in symbols. The last
symbol is in the symbol register in cycle t + n + 1. The tx_fast side takes it 5 ns later and
registers its first half 5 ns after that, the ODDRX1F launches that half on the next edge,
5 ns later again, and the two halves take 10 ns on the pins. The last bit therefore ends 25 ns
into cycle t + n + 1, inside tick t + n + 3. The testbench checks
this exactly with twelve truncated regions whose deadlines are one tick apart: every record
sent ends no later than its deadline, in six of the twelve the last record sent ends on the
deadline itself, and no dropped record would have fitted. Shifting the latency by one tick
either way fails the testbench.

## Unit tests

`tb/unit/io/run.sh` builds every testbench in Verilator 5.046 with `--timing` and ends with
`8 passed, 0 failed`, one of them the FIFO testbench in Icarus with four-state values.
`tb/unit/io/run.sh mutants` plants nine faults in copies of the RTL (unit reset of one FIFO
side alone, inverted CRC check, reversed IDDRX2F bit order, seed margin 0, lane latency 2
and 4, CLKOS3 without its phase shift, and the lane and seed 100 MHz clocks moved 1.25 ns off
their 200 MHz partners) and ends with `9 passed, 0 failed`, each fault caught by its
testbench. The last two are caught by the phase assertions in `lane_tx` and `seed_rx`.

| Testbench | Result |
|---|---|
| cdc_fifo, depth 16 and 512 | 41 unit resets of each side alone, both and back to back, about 5,000 words each, drifting clocks |
| hit link 0, 1 and 3 (direct, bridge, bank 3) | all eight bit offsets, bad CRC, framing error, skipped events, FIFO overflow (24 of 40 events delivered, each whole or closed by LK_END_BAD, 16 counted as skipped), stopped clock, host reset, core reset alone |
| seed_rx | 10 seeds, parity and marker errors, extension across the 8-bit wrap, clock stop, bad idle |
| lane_tx | loose and tight deadlines, lane reset and core reset alone in mid-region, PLL model frequencies and 1.25 ns phase |

## Not run or not checked

- Only seed 1 of the skeleton was routed, and only the skeleton, not the full design.
- No hold or minimum-delay report for the PLL-to-PLL crossings and no input timing of the
  IDDRX2F and IDDRX1F captures. The DELAYG modes follow the ECP5 high-speed I/O technical
  note and are not checked against a timing report.
- The IDDRX2F bit order and the ECLKSYNCB and CLKDIVF start-up sequence are taken from the
  primitive documentation and the technical note. The models follow them, so the testbenches
  cannot find a misreading of either.
- Only the FIFO testbench runs in Icarus. The other testbenches use unpacked structs and
  queues of them, which Icarus 13 does not take. The RTL itself compiles in Icarus.
- A core reset alone is tested on the hit link, the lane and the FIFO, not on `seed_rx`.
- The hit link and seed testbenches drift the forwarded clock by up to 1 % and 0.2 %. The lane
  testbench runs from the PLL model at fixed frequencies.
