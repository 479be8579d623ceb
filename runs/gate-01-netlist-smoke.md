# Smoke case on the synthesized netlist

We ran the top-level testbench of f34ff98 on the netlist of `tools/flow.sh synth` (the RTL of
787c121, synthesis key 3774714f798fc974), with the `smoke` case configured through the PHY
model. The machine was shared with other jobs at a load average of 18 to 25 on 15 cores,
so the times below are longer than on an idle machine.

The first build wrote the JSON as Verilog with every library cell as an instance (33,280 LUT4,
40,360 TRELLIS_FF, 7,395 CCU2C, 1,047 TRELLIS_DPR16X4 and the block RAM, multiplier, PLL and
I/O cells). Verilator spent 20 minutes in its front end and then compiled 17 of 218 C++ files
at -Os in 9 minutes, so we stopped it. Flattening the library models into the netlist with
Yosys gave 390,651 cells; the front end took 6 minutes, and one C++ unit had not compiled after
35 minutes at -Os. Folding the constant LUT masks (`opt -fast`) took the netlist down to
211,127 cells (109,685 multiplexers and about 29,000 flip-flops, the others folded into
constants), and with the C++ at -O0 it built. That is the flow of `tools/run_tb.py --gate`.

| Netlist | Cells | Build | Result |
|---|---|---|---|
| cells as instances, -Os | about 80,000 instances | front end 20 min, C++ stopped after 9 min | not built |
| flattened, -Os | 390,651 | front end 6 min, C++ stopped after 35 min | not built |
| flattened and folded, -O0 | 211,127 | 497 s (front end 23 s, conversion 246 s, C++ 183 s) | built |

The netlist also needed two models that the Yosys library lacks: block RAM in the x9, x18 and
x36 modes with two clocks and an asynchronous reset (`tb/tb_dp16kd.v`; the project's model in
`sim/` covers only the RTL's x18 single-clock use), and the unregistered MULT18X18D
(`tb/tb_mult18x18d.v`).

```
NOTE  2451019.5 ns: 4560 configuration writes done through the PHY
NOTE  2632117.2 ns: lane 1: 25 regions, 161 records (9 long), 0 truncated, 0 expected records not sent
REPORT latency: 85 regions with hits (0 without), seed to last hit record mean 1024.1 ns, 99% 1484.9 ns, max 1484.9 ns, 0 above 2000 ns
TB PASS /work/wt/tests/tests/cases/smoke
- Verilator: $finish at 3ms; walltime 1623.051 s; speed 1.849 us/s
```

The case passed with every check of an RTL run, and its lane counts and latencies equal those
of the RTL run of `host_phy`. The run took 1,623 s of wall time at 1.85 us of simulated time a
second, most of it the 2.45 ms of configuration through the host port. Build and run together
take about 35 minutes, so `make gate` stays outside CI. CI only writes the netlist and
elaborates the testbench on it (step `gate`). Not run on the netlist: any other case, the
bridge and eth reset options (they force nets that synthesis renames), the crossing FIFO guard,
and any check of timing, since the cells carry no delays.

## Later run

`make gate` on the netlist of the RTL of c5f7f88 (synthesis key 09d41d5631aedf53, the third
path round) built in 233 s and passed the smoke case in 733 s, 17.5 minutes in all, while
six place-and-route seeds ran beside it.

`make gate` on the netlist of the RTL of 5a3a739 (synthesis key 9f15a0c7861834e5, run 15)
built in 261 s and passed the smoke case in 645 s, and on the netlist of 665ecbd
(synthesis key ae51f24db440bd81, run 16) built in 305 s and passed in 626 s, each beside
six place-and-route seeds.

`make gate` on the netlist of 6355b1e (synthesis key 58c3fb13cfeb72fa, run 17, the
superstrip grid) built in 255 s and passed the smoke case in 1,005 s beside six
place-and-route seeds, the top-level runs and the full-load runs.

`make gate` on the netlist of 86579de (synthesis key 15315548e5645ae6, run 19) built in
270 s and passed the smoke case in 1,032 s beside the place-and-route seeds of run 20.
