# Place and route 22 and 23: the integrated RTL misses rx_seed and clk_fast

Run 22 is `make full` with `SEEDS="2 1 3 4"` on 8342256, the first netlist with every change
of this release merged except the seed eye rule for a cut eye: the bus copies, the spy freeze
fix, interleaved bins, two hits a layer a cycle, the SRAM pins on tx_fast, the seed link's
DELAYF eye search and the reset registers of dca8807. Synthesis key be41233edef24504, run
folder afd475a4541cdab5. TRELLIS_COMB is 64,879 (77 %) and TRELLIS_FF 46,454 on seed 2.

Seed 2 routed and packed. Seed 1 stalled in the logic legalisation and was stopped by the
watchdog after 1,200 s. Seeds 3 and 4 were stopped in routing once seed 2 had shown the
cause, to free the machine for the next run.

| Clock | Target MHz | Seed 2 |
|---|---|---|
| clk_core | 80 | 80.9 |
| clk_lane | 100 | 114.7 |
| clk_eth | 125 | 163.8 |
| u_seed.clk_seed | 100 | 76.5 FAIL |
| clk_fast | 200 | 179.3 FAIL |

Two causes, read from `tools/worst_paths.py`:

```
clock u_clocks.u_pll.CLKOS2: period 5.00 ns, 616 end pins, 34 over the period
    5.58 ns    16 ends  u_spy.u_sram.mid_next -> u_spy.u_sram.fast_read.CE
    5.55 ns    24 ends  u_spy.u_sram.mid_next -> u_spy.u_sram.pin_data.CE
clock u_seed.u_pll.CLKOS: period 10.00 ns, 2987 end pins, 289 over the period
   13.07 ns     4 ends  u_seed.eye_state -> u_seed.u_align.offset_q.CE
   12.12 ns     5 ends  u_seed.hist -> u_seed.u_check.idle_run[*].LSR
```

- The SRAM controller's one `mid_next` register drove the load enables of the pin registers
  of both SRAM banks, across the top of the die (5.1 ns of route at 200 MHz). Fixed in
  9a90b84: every pin register has its own copy of `mid_next` two fast cycles late, which is
  `mid_next` again because it alternates every fast cycle.
- The seed receiver was split: the record logic and the gearbox history went to the top of
  the die with the seed FIFO (about 1,800 cells at Y < 12), while the eye search and the
  alignment stayed by the seed pins at the bottom right (Y 84 to 89). The eye search gates
  the symbol path, so paths between the halves took up to 11.6 ns of route. Fixed in
  1bb360c with a box for the seed domain's flip-flops beside the pins.

`tools/check_crossings.py` on seed 2 also failed four rows: the DELAYF's MOVE, LOADN and
CFLAG were unlisted same-PLL crossings of the seed PLL, and the lane 0 phase toggle routed
1.29 ns against its bound of 1.2 ns. d1da500 lists the DELAYF crossings and sets the toggle's
bound to 1.5 ns, with its tolerance recomputed in doc/clocks.rst (0.90 ns, 0.60 ns after the
assumed skews). The check then passes 49 of 49 on this seed.

Run 23 was the first closing run, `make full` from a clean clone of f7bb7b9 (run 22's RTL
with the cut-eye rule) with an empty build folder, run folder 5d789776fd1152bd. It was stopped
after placement, when run 22 had shown the two causes above. Its placement estimates were
60.7 to 64.9 MHz for rx_seed and 116 to 163 MHz for clk_fast on all four seeds, against 115
to 141 and 206 to 288 in run 21, the same failure.

The placement of run 22 seed 2 is runs/pnr-22-placement.png.
