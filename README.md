# jumilla-roi

Region-of-interest hit extractor for a level-1 track-trigger readout board. Four LVDS hit
links deliver local hits, which are converted to global coordinates and filed in six layer
bin stores that hold the last four events. Seeds arrive on a fifth link. For each seed two
query engines read the bins that the seed's window overlaps, keep the hits that pass a fine
cut, and send them as one region to every output lane that the window touches. The design is
SystemVerilog for an LFE5U-85F, speed grade 7, CABGA554, with an 80 MHz core.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | synthesizable design, top level `jroi_top` |
| `sim/` | simulation models of the ECP5 clock and I/O primitives |
| `tb/` | top-level testbench and unit testbenches (`tb/unit/`) |
| `model/` | bit-exact C++ model and event generator |
| `tests/cases/` | test cases written by the model; `tests/mutants.tsv` planted faults |
| `protocol/` | Murphi models of the event protocol and the store pipeline |
| `constraints/` | LPF, generated from the pin table in `doc/pinout.rst` |
| `flow/` | synthesis and place-and-route scripts |
| `doc/` | specification, interface, pin and bank plan, clock and reset plan, review table |
| `runs/` | records of the runs that decided something |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It lints the RTL, builds and tests the model, checks that the committed cases are rebuilt
bit for bit, runs the pin check, recomputes the budgets, runs the unit testbenches and the
top-level testbench in Verilator, a short four-state run in Icarus, synthesizes the whole
design and packs it for the device, and checks that every planted fault is caught. Its last
line is `checks: N passed, N failed`.

Outside CI:

| Command | What it does |
|---|---|
| `make full` | full-size synthesis, place and route on seeds 1 to 4 side by side, bitstream |
| `make fullload` | Verilator runs at 120 and 140 hits per event with the seed delay swept |
| `make model` | the Murphi protocol models (needs Debian's `rumur`) |
| `make ooc` | every unit timed alone with nextpnr `--out-of-context` |
| `make cases` | rebuild `tests/cases/` from the model |

`build/` may be a link to a cache folder. Every stage is keyed on the content of its inputs.

## Status

## Known issues
