# Full load 13: delivered fraction and its split

`make fullload` on afa2b9c now reports the delivered fraction: expected lane records sent
before their deadline, over all expected lane records, by seed delay and in total, beside
the truncated regions. The RTL is that of main at c906268 (release 1.1), so every earlier
figure of runs/fullload-12.md stands, and both runs pass in 43 and 42 s of Verilator.

```
REPORT delivered delay 0: 13165 of 30647 expected records sent before the deadline, 42.96 %, 1479 of 1600 regions truncated
REPORT delivered total: 101762 of 126274 expected records sent before the deadline, 80.59 %, 2167 of 6583 regions truncated
REPORT delivered delay 0: 13090 of 32124 expected records sent before the deadline, 40.75 %, 1540 of 1621 regions truncated
REPORT delivered total: 104235 of 130451 expected records sent before the deadline, 79.90 %, 2245 of 6541 regions truncated
```

The target then runs `jroi_model delivery` on the same stimulus. It schedules every region
with the design's latency at zero, so that a region starts once its seed and the last
trailer of its event are at the pins and its lane is free, and counts what that schedule
still loses (doc/spec.rst, Delivered records). The model and the testbench agree on every
expected count, by delay and in total, and the target fails if they do not.

```
  delay 0: 13165 of 30647 sent, 42.96 %, 17482 not sent, forced 1083, design 16399
  total: 101762 of 126274 sent, 80.59 %, 24512 not sent, forced 1986, design 22526
  delay 0: 13090 of 32124 sent, 40.75 %, 19034 not sent, forced 1274, design 17760
  total: 104235 of 130451 sent, 79.90 %, 26216 not sent, forced 2030, design 24186
```

| Figure | 120 hits | 140 hits |
|---|---|---|
| Delivered, delay 0 | 42.96 % | 40.75 % |
| Delivered, delays 1 / 2 / 3 | 94.20 / 91.64 / 92.15 % | 92.97 / 92.87 / 92.26 % |
| Delivered, total | 80.59 % (101,762 of 126,274) | 79.90 % (104,235 of 130,451) |
| With no design latency, total | 98.43 % | 98.44 % |
| Not sent: forced / design | 1,986 / 22,526 | 2,030 / 24,186 |
| Regions truncated, testbench / zero-latency schedule | 2,167 / 244 of 6,583 | 2,245 / 234 of 6,541 |

The design's latency makes 92 % of the loss at both loads. Own-slot seeds lose the most,
but seeds that arrive one to three slots late also lose 6 to 8 %, where the schedule
without latency loses about 1 %. A shorter trailer-to-header time therefore helps only
the delay 0 quarter, and the rest needs a shorter seed-to-header time.

The missing counts of the older REPORT delay lines equal expected less delivered in every
bin (17,482 + 1,817 + 2,678 + 2,535 = 24,512 at 120 hits), so no record was sent after
its deadline. The 24,512 differ from the 24,419 of runs/fullload-11.md, because that run was
on the release 1.0 RTL.

## Checks and what was not run

- `make -C model test` gives 257 passed, 0 failed, with 19 new tests of the delivery
  computation. One is worked by hand: a region of 60 short records behind a 47-hit link
  sends 52, and a second region behind it sends 5 of 10.
- Each new check was seen to fail once. `full_load_short` with `+delivered` fails on the
  three delays that have no expected records, a testbench whose total line was renamed
  made `make fullload` fail on the unparsed line, `jroi_model delivery` on the 140-hit
  stimulus against the 120-hit report fails on the expected counts, and six faults put
  into the schedule by hand (the limit taken as exclusive, no stamp margin, no link offset,
  no check of optional records, a cut that does not stick, no wait for the lane) each failed
  at least one unit test.
- `make cmodel`, `make budgets` and `tools/gen_cases.sh --check` pass.
- `make tb` on afa2b9c gives 57 passed, 0 failed, and the listed miss reset_eth, with line
  coverage unchanged at 98.3 % (3,949 of 4,019 lines). Those runs are not given
  `+delivered`, and 29 of them print a delay without expected records as such.

- `python3 tools/run_tb.py --gate --elaborate` elaborates the changed testbench on the
  synthesized netlist of the same RTL.

Not run: a second stimulus seed or Verilator seed, and the smoke case of `make gate`. The zero-latency schedule keeps seed order and
nominal pin times (doc/spec.rst lists its simplifications), so the forced loss is an
estimate and not a proven floor.
