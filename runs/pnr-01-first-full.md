# Place and route 01: first full design on the pin plan

This was the first place and route of the whole design on the real pins. It ran on seed 1
only, with `flow/pnr.sh` (nextpnr-ecp5 0.11, `--placer static`, no allow-fail option) and
`constraints/jroi.lpf` at content hash 7544d7ae7b0131ff, which is the LPF committed in
bc84bfc. The netlist came from the working tree after 4a7f3f6, with the query engines,
the converters, the router and the link receivers still being written, so the logic
figures are not those of a finished design. The run decided one thing: nextpnr accepts the
pin and bank plan with all four hit links, both PLLs and the 20 LVDS outputs.

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 20,955 | 83,640 |
| TRELLIS_FF | 15,867 | 83,640 |
| DP16KD | 110 | 208 |
| MULT18X18D | 57 | 156 |
| TRELLIS_IO | 126 | 365 |
| CLKDIVF | 4 | 4 |
| ECLKSYNCB | 4 | 10 |
| IOLOGIC | 33 | 224 |

| Clock | Target MHz | Achieved MHz |
|---|---|---|
| clk_core | 80 | 79.0 (fails, clock unrouted) |
| clk_lane | 100 | 124.2 (clock unrouted) |
| clk_fast | 200 | 332.4 |
| eth_clk | 125 | 215.2 |
| hit link 0 to 3 | 100 | 141.6, 149.2, 149.8, 149.9 |
| seed | 100 | 129.0 |
| seed fast | 200 | 442.3 |

No hold violation was reported. The core path that failed ran from the read port of the
multicast order memory through the lane queue's write request into the clock enable of a
multicast buffer, 12.65 ns with 6.06 ns of routing:

```
Info:   clk-to-q  5.05  5.05 Source u_core.u_query.u_multicast.g_lane[1].order_mem.0.0.DOB0
Info:    routing  1.49 10.07 Net u_core.u_query.u_multicast.buffer_take[2] (69,51) -> (63,65)
Info:      setup  0.30 12.65 Source u_core.u_query.u_multicast.g_engine[1].g_lane[1].u_buffer.mem.0.1.CEB
```

The multicast unit was rebuilt afterwards with registered block RAM outputs and reaches
109 MHz alone (runs/ooc-query.md). The pinout is frozen at bc84bfc on the strength of this
run, and later runs use the same LPF.

A later reading of the routed netlist, with the check that tools/pnr_report.py now makes,
showed that nextpnr left the global nets of clk_core and clk_lane without any routing. It
promoted both to the global network, routed nine other clocks through its global router,
and finished without an error. The core and lane figures above are therefore estimates on
unrouted clocks, not routed results, and this run accepts the pin plan but closes no
clock. The same two nets are missing from the global router's log in the I/O skeleton run
of runs/ooc-io.md, so its core and lane figures carry the same caveat.

Not checked in this run: seeds 2 to 4, and the bitstream, which ecppack wrote from the
failing run and which was not kept. The crossing check of tools/check_crossings.py, run on
this report afterwards, passed 19 rows and failed 15, all of them rows whose logic did not
exist yet in this netlist.
