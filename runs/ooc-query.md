# Out-of-context timing of the query engines

The seed-to-lane path is timed alone by `tools/ooc_query.sh`: `query_engines` with its window
generator, two query engines of six fine-cut units each and the multicast router, at full
size. Yosys runs `synth_ecp5 -nowidelut`, and nextpnr-ecp5 places and routes it with
`--85k --package CABGA554 --speed 7 --out-of-context --freq 107`. The script fails when
nextpnr misses the target or writes no report, or when the synthesis statistics lack a cell
count. We time at 107 MHz so that the unit keeps room for the 80 MHz core in the full
design, where it shares the die with the bin stores.

## Rules

These are the rules we settled on while closing the unit. They hold for every file of the
query path.

- Every MULT18X18D has a fabric register on its operands and on its product, and nothing
  else in that cycle. The rounding add and the add of phi0 or z0 get a stage each.
- One carry chain per stage. A limit that a comparison needs (N_PHI - 1, N_Z - 1) is
  prepared a stage earlier, and a window size is carried as its span (count minus one) so
  that no three-operand add is left.
- A block RAM output goes straight into a flop. The lane order memory is distributed RAM
  for that reason.
- A decision that crosses the die never drives a wide enable. An idle engine copies the
  dispatcher's window every cycle, so the dispatch decision reaches only its few state
  flops.
- Every handshake between the engines and the multicast router is registered on both
  sides: a two-entry send stage in the engine, a room flag per lane buffer kept four
  entries short of full, and a registered order room.
- FIFO heads that feed a merge are registered, and a lane buffer decides its block RAM
  read without the lane's take, from a four-entry output stage.
- Flags taken from the router's event table (col_event, col_live) are registered twice
  before the engine decides on them. The column cannot move on meanwhile, because the
  seed already shows in column_reading by the time the marker E+4 can be reported.

## Runs

Every run is seed 1, on the same netlist flow, with 2 threads. The critical path is the
one nextpnr reports after routing.

| Run | Change | Fmax MHz | Critical path |
|---|---|---|---|
| 1 | first full netlist | 87.0 | record FIFO pointer, merge priority, framing, output register (6 LUT levels, 9.2 ns routing) |
| 2 | record FIFO heads and lane order head registered | 89.5 | lane order level compare, dispatch, engine load enable (one 4.3 ns net across the die) |
| 3 | engines copy while idle, order room registered, order memory 512 deep | 78.5 | order memory inferred as DP16KD, 5.05 ns clock-to-out into the lane take and the buffer read enable |
| 4 | order memory in distributed RAM, buffer read without the lane take | 99.9 | engine merge into the output register, enable from the router's room |
| 5 | two-entry send stage in the engine | 95.8 | expiry compare into the engine's decision and the header counter enable |
| 6 | expiry flags registered, window generator clamp and bin count split | 105.5 | seed event to the column mux (3.7 ns net), 12-bit compare, held flag |
| 7 | column event and live flag registered before the compare | 109.0 | engine read enable (layer release mux) into the bin counter enable, two nets of about 3 ns |

Run 7 meets the target with 1.9 % to spare. Lines from its report:

```
Info: 	          MULT18X18D:      55/    156    35%
Info: 	          TRELLIS_FF:   17774/  83640    21%
Info: 	        TRELLIS_COMB:   21204/  83640    25%
Info: Max frequency for clock 'clk': 108.97 MHz (PASS at 107.00 MHz)
```

Runs 1 to 6 failed on Fmax. Run 1 stopped at nextpnr's exit status before any figure was
printed, so the script now keeps the status, prints the figures and then fails. Run 2 also
failed on the script's own check, which read the statistics' cell counts in the wrong column
order. Both were fixed before run 3.

## Resources

| Cell | Run 1 | Run 7 |
|---|---|---|
| LUT4 | 7,596 | 7,850 |
| TRELLIS_FF | 17,120 | 17,774 |
| TRELLIS_DPR16X4 | 460 | 606 |
| CCU2C | not kept | 3,780 |
| TRELLIS_COMB placed | 20,034 | 21,204 |
| DP16KD | 16 | 16 |
| MULT18X18D | 55 | 55 |

The distributed RAM grew when the lane order memory went from 32 to 512 entries, so that
the order memory can never fill before a lane buffer does.

The 55 multipliers are 48 in the engines (two per candidate, two candidates a cycle, six
layers, two engines) and 7 in the window generator, which works one layer a cycle. The 16
DP16KD are the eight lane buffers, 512 entries of 51 bits each in two blocks.

## Not checked

- Only seed 1 was run, so the 1.9 % margin is that of one placement. nextpnr reports no
  hold figure for this run.
- Ports are unplaced out of context, so paths from the router's event table, the store's
  read ports and the lane queues are timed without their real distance. The full design
  may find them longer.
- The flop count is high (about 17,700) because every stage carries its operands. It fits
  the device, and no attempt was made to share stages.
