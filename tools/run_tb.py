#!/usr/bin/env python3
import argparse
import json
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ECP5_LIBRARY = Path("/usr/local/share/yosys/ecp5")
YOSYS_CELLS = Path("/usr/local/share/yosys/simcells.v")
CASE_FILES = ["config.txt", "events.txt", "expect.txt", "seed.txt"] + \
    [f"link{k}.txt" for k in range(4)] + [f"lane{k}.txt" for k in range(4)]
TB_SOURCES = ["tb/tb_pkg.sv", "tb/tb_link_tx.sv", "tb/tb_lane_rx.sv", "tb/tb_phy.sv",
              "tb/tb_sram.sv", "tb/tb_spy_ring.sv", "tb/tb_fifo_guard.sv", "tb/tb_trailer_probe.sv", "tb/tb_read_order.sv",
              "tb/tb_top.sv"]
IDLE_SOURCES = ["tb/tb_link_tx.sv", "tb/tb_idle.sv"]
GATE_SOURCES = [t for t in TB_SOURCES if t not in ("tb/tb_fifo_guard.sv", "tb/tb_trailer_probe.sv", "tb/tb_read_order.sv")]

# The tables go in by the backdoor unless a case or run writes them through the bus.
# occupancy_reset_read resets the core while a counter read is outstanding. The bus takes one
# transfer at a time, so its RESET write could only follow the read's answer, and the reset
# is given instead as a pulse of 41 core cycles (the 64 eth_clk cycles of a RESET write) on
# the core reset synchronizer's input.
CASE_OPTIONS = {
    "smoke": ["+tables=bus"],
    "spy_reset_core": ["+spy"],
    "occupancy_reset_read": ["+short_reset=41"],
    "own_slot_47": ["+trailer_probe"],
    "lane_overload": ["+lane_share={lane_share_percent}"],
    "lane_overload_four": ["+lane_share={lane_share_percent}"],
    "lane_overload_slot": ["+lane_share={lane_share_percent}"],
    "lane_overload_slot_2": ["+lane_share={lane_share_percent}"],
    "lane_overload_slot_3": ["+lane_share={lane_share_percent}"],
    "lane_overload_slot_full": ["+lane_share={lane_share_percent}"],
    "lane_overload_slot_full_2": ["+lane_share={lane_share_percent}"],
    "lane_overload_slot_full_3": ["+lane_share={lane_share_percent}"],
}

# Runs of a case with testbench options, named apart from the case folders.
RUNS = {
    "host_phy": ("smoke", ["+host=phy", "+spy", "+protocol", "+bridge", "+tables=bus"]),
    "reset_eth": ("smoke", ["+eth_reset"]),
    "reset_sram": ("reset_lane", ["+spy", "+reset_access=W,0610,00000123"]),
    "spy_full_load": ("full_load_short", ["+spy"]),
    "bridge_clock_stop_phy": ("bridge_clock_stop", ["+host=phy"]),
    "rgmii_skew_early": ("seed_eye", ["+host=phy", "+protocol", "+rgmii_skew_ns={rgmii_skew_low_ns}"]),
    "rgmii_skew_late": ("seed_eye", ["+host=phy", "+protocol", "+rgmii_skew_ns={rgmii_skew_high_ns}"]),
}

# The seed data offset swept across one bit in steps of 250 ps
for offset in range(-1250, 1251, 250):
    RUNS[f"seed_eye_{'minus_' if offset < 0 else ''}{abs(offset)}"] = \
        ("seed_eye", [f"+seed_offset_ns={offset / 1000:g}", "+seed_tap_ps={seed_tap_ps}",
                      "+seed_window_ns={seed_window_ns}"])

# Core and lane resets of 3 to 5 cycles, forced at the domain's reset synchronizer
for cycles in (3, 4, 5):
    for domain in ("core", "lane"):
        RUNS[f"reset_{domain}_short{cycles}"] = (f"reset_{domain}", [f"+short_reset={cycles}"])

PRIMITIVES = ["DP16KD", "EHXPLLL", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF", "DELAYG", "DELAYF", "IDDRX2F",
              "IDDRX1F", "ODDRX1F", "DCCA"]

# Warnings that do not stop the build, each waived only for the files named:
#   SPECIFYIGN  Yosys ECP5 cell models: their specify blocks only hold delays
#   MODDUP      Yosys ECP5 cell models: a model in sim/ replaces the library's blackbox
#   ZERODLY     testbench: its computed delays are never zero
# Any other warning stops the build.
def waiver_rules():
    return [("SPECIFYIGN", f"{ECP5_LIBRARY}/*"), ("MODDUP", f"{ECP5_LIBRARY}/*"),
            ("ZERODLY", f"{ROOT}/tb/*"), ("ZERODLY", f"{DESIGN}/sim/*")]


def fail(message):
    print(f"run_tb: {message}", file=sys.stderr)
    sys.exit(2)


def need_tool(name):
    path = shutil.which(name)
    if path is None:
        fail(f"{name} is not installed")
    return path


DESIGN = ROOT


# Packages first, the jroi package ahead of the others, then the models, then the units.
def rtl_sources():
    rtl = sorted((DESIGN / "rtl").glob("*.sv"))
    package = DESIGN / "rtl" / "jroi_pkg.sv"
    if package not in rtl:
        fail(f"{package} is missing")
    packages = [package] + [p for p in rtl if p.name.endswith("_pkg.sv") and p != package]
    sim = sorted((DESIGN / "sim").glob("*.sv")) + sorted((DESIGN / "sim").glob("*.v"))
    return packages + sim + [p for p in rtl if p not in packages]


def run_logged(command, log, timeout, cwd=ROOT):
    with open(log, "w") as out:
        out.write(" ".join(str(c) for c in command) + "\n")
        out.flush()
        try:
            result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def build_verilator(build, coverage, timeout, netlist=None, lint_only=False):
    need_tool("verilator")
    cells = ECP5_LIBRARY / "cells_sim.v"
    if not cells.is_file():
        fail(f"{cells} is missing")
    obj = build / ("obj_gate" if netlist else "obj_cov" if coverage else "obj")
    defines = ["-DJROI_GATE"] if netlist else ["-DJROI_SIM_BUS"]
    mode = ["--lint-only"] if lint_only else ["--binary"]
    command = ["verilator", *mode, "--timing", *defines, "--top-module", "tb_top",
               "-Mdir", str(obj), "-o", "tb_top", "--build-jobs", "2",
               "--x-assign", "unique", "--x-initial", "unique", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "-DNO_INCLUDES", "+incdir+" + str(ECP5_LIBRARY),
               f"+incdir+{DESIGN / 'rtl'}", f"+incdir+{DESIGN / 'sim'}", f"+incdir+{ROOT / 'tb'}"]
    waivers = build / "waivers.vlt"
    waivers.write_text("`verilator_config\n" + "".join(
        f'lint_off -rule {rule} -file "{files}"\n' for rule, files in waiver_rules()))
    command += [str(waivers)]
    if coverage:
        command += ["--coverage-line"]
    if netlist:
        if not YOSYS_CELLS.is_file():
            fail(f"{YOSYS_CELLS} is missing")
        # The block RAM model of sim/ knows only the RTL's own DP16KD, one clock and x18,
        # so the netlist gets a model of every mode that synthesis writes.
        models = [str(p) for p in rtl_sources()
                  if p.parent.name == "sim" and p.name != "ecp5_ram_models.sv"]
        command += ["-Wno-fatal", "-Wno-MULTIDRIVEN", "-Wno-WIDTH", "-Wno-PINMISSING",
                    "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
        command += models + [str(ROOT / "tb" / "tb_dp16kd.v"), str(ROOT / "tb" / "tb_mult18x18d.v"),
                             str(netlist)] + \
            [str(ROOT / t) for t in GATE_SOURCES] + ["-v", str(YOSYS_CELLS)]
    else:
        command += [str(s) for s in rtl_sources()] + [str(ROOT / t) for t in TB_SOURCES] + \
            ["-v", str(cells)]
    log = build / ("build_gate.log" if netlist else "build_cov.log" if coverage else "build.log")
    start = time.time()
    code = run_logged(command, log, timeout)
    if code != 0:
        errors = [l for l in log.read_text(errors="replace").splitlines()
                  if l.startswith("%Error") or l.startswith("%Warning")]
        print("\n".join(errors[:20]))
        print(f"Verilator build failed ({'time-out' if code is None else 'exit ' + str(code)}),"
              f" see {log}")
        return None
    if lint_only:
        print(f"elaborated the testbench on the netlist in {time.time() - start:.0f} s")
        return log
    print(f"built {obj / 'tb_top'} in {time.time() - start:.0f} s")
    return obj / "tb_top"


# A run listed in tests/known_misses.txt still runs and is reported, but its failure does
# not fail the step. A fragment in backquotes in the reason must appear in every ERROR line,
# so that a new fault in a listed run still fails it.
def known_misses():
    listed = {}
    path = ROOT / "tests" / "known_misses.txt"
    if path.is_file():
        for line in path.read_text().splitlines():
            fields = line.split(None, 1)
            if fields and not fields[0].startswith("#"):
                listed[fields[0]] = fields[1] if len(fields) > 1 else ""
    return listed


def explained(log, reason):
    fragments = re.findall(r"`([^`]+)`", reason)
    errors = re.findall(r"^ERROR .*$", log.read_text(errors="replace"), re.M) \
        if log.is_file() else []
    return bool(errors) and all(any(f in e for f in fragments) for e in errors) \
        if fragments else True


# Each job is a name, a case folder and the testbench options of the run.
def find_cases(names):
    base = ROOT / "tests" / "cases"
    if not names:
        cases = sorted(p for p in base.iterdir() if (p / "lane0.txt").is_file()) \
            if base.is_dir() else []
        if not cases:
            fail("no case in tests/cases has a lane0.txt")
        return [(c.name, c, CASE_OPTIONS.get(c.name, [])) for c in cases] + \
            [(name, base / case, options) for name, (case, options) in RUNS.items()]
    jobs = []
    for name in names:
        if name in RUNS:
            case, options = RUNS[name]
            jobs.append((name, (base / case).resolve(), options))
            continue
        path = Path(name)
        if not path.is_dir():
            path = base / name
        jobs.append((path.name, path.resolve(), CASE_OPTIONS.get(path.name, [])))
    return jobs


# Figures that the runs take from the documents, each stated there once. A space in a
# pattern matches any white space, line breaks included. A figure that is missing or stated
# twice fails the run that needs it, and a figure that every run passes fails them all.
DOC_FIGURES = {
    "deadline_margin_ns": ("doc/spec.rst", r"deadline stamp margin is (\d+) ns"),
    "lane_restart_ns": ("doc/spec.rst", r"lanes send again within (\d+) ns after the reset request ends"),
    "seed_tap_ps": ("doc/io_timing.rst", r"step we take as the family data sheet's nominal (\d+) ps"),
    "seed_window_ns": ("doc/io_timing.rst", r"IDDRX1F takes a pseudo-random bit whenever its data "
                                            r"change within ([\d.]+) ns"),
    "lane_share_percent": ("doc/interface.rst", r"at least (\d+) % of a lane's symbols"),
    "rgmii_skew_low_ns": ("doc/io_timing.rst", r"limits for this mode are ``SKEW_NS`` of (-?[\d.]+) and"),
    "rgmii_skew_high_ns": ("doc/io_timing.rst", r"limits for this mode are ``SKEW_NS`` of -?[\d.]+ "
                                                r"and \+?(-?[\d.]+) ns"),
}
RUN_FIGURES = {"deadline_margin_ns": "deadline stamp margin", "lane_restart_ns": "lane restart"}


def figure_values(key):
    document, pattern = DOC_FIGURES[key]
    path = ROOT / document
    text = path.read_text() if path.is_file() else ""
    return re.findall(pattern.replace(" ", r"\s+"), text)


def doc_figures(option):
    found = {}
    for key in re.findall(r"\{(\w+)\}", option):
        values = figure_values(key)
        if len(values) == 1:
            found[key] = values[0]
    return found


def spec_figures():
    figures = {}
    for key, name in RUN_FIGURES.items():
        values = figure_values(key)
        if len(values) != 1:
            fail(f"{ROOT / DOC_FIGURES[key][0]} must state the {name} once, found {len(values)}")
        figures[key] = int(values[0])
    return figures


def run_case(binary, job, build, coverage, timeout, seed, plusargs):
    name, case, options = job
    out = build / name
    out.mkdir(parents=True, exist_ok=True)
    log = out / "sim.log"
    missing = [f for f in CASE_FILES if not (case / f).is_file()]
    if missing:
        log.write_text(f"missing case files: {' '.join(missing)}\n")
        return name, False, f"missing {' '.join(missing)}", 0.0, []
    try:
        options = [o.format(**doc_figures(o)) for o in options]
    except KeyError as missing:
        log.write_text(f"no figure for {missing} in the documents\n")
        return name, False, f"no figure for {missing} in the documents", 0.0, []
    command = [str(binary), f"+case={case}"] + \
        [f"+{key}={value}" for key, value in spec_figures().items()] + \
        ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"] + options
    command += [p.replace("{case}", str(case)) for p in plusargs]
    if coverage:
        data = out / "coverage.dat"
        if data.exists():
            data.unlink()
        command.append(f"+verilator+coverage+file+{data}")
    start = time.time()
    code = run_logged(command, log, timeout)
    elapsed = time.time() - start
    text = log.read_text(errors="replace")
    errors = len(re.findall(r"^ERROR ", text, re.M))
    passed = code == 0 and re.search(r"^TB PASS ", text, re.M) is not None and errors == 0
    if code is None:
        detail = f"time-out after {timeout} s"
    elif passed:
        detail = "ok"
    elif re.search(r"^TB FAIL ", text, re.M):
        first = re.search(r"^ERROR .*$", text, re.M)
        detail = f"{errors} errors, first: {first.group(0)[:150] if first else '?'}"
    else:
        detail = f"no verdict, exit {code}"
    # The load and latency figures are copied out for the run record and do not change the verdict.
    report = re.findall(r"^REPORT (.*)$", text, re.M)
    (out / "report.txt").write_text("".join(f"{line}\n" for line in report))
    return name, passed, detail, elapsed, report


def coverage_summary(build, cases):
    need_tool("verilator_coverage")
    data = [str(build / name / "coverage.dat") for name, _, _ in cases
            if (build / name / "coverage.dat").is_file()]
    if not data:
        print("coverage: no coverage data was written")
        return False
    info = build / "coverage.info"
    code = run_logged(["verilator_coverage", "--write-info", str(info)] + data,
                      build / "coverage.log", 600)
    if code != 0 or not info.is_file():
        print(f"coverage: verilator_coverage failed, see {build / 'coverage.log'}")
        return False
    per_file = {}
    current = None
    for line in info.read_text().splitlines():
        if line.startswith("SF:"):
            path = Path(line[3:])
            current = f"{path.parent.name}/{path.name}" \
                if path.parent.name in ("rtl", "sim") else None
        elif line.startswith("DA:") and current is not None:
            count = int(line[3:].split(",")[1])
            lines = per_file.setdefault(current, [0, 0])
            lines[0] += 1
            lines[1] += count > 0
    for name, (lines, covered) in sorted(per_file.items()):
        print(f"coverage {name}: {covered} of {lines} lines")
    ok = True
    for folder in ("rtl", "sim"):
        total = sum(v[0] for k, v in per_file.items() if k.startswith(folder + "/"))
        hit = sum(v[1] for k, v in per_file.items() if k.startswith(folder + "/"))
        if total == 0:
            print(f"coverage {folder}/: no line was instrumented")
            ok = ok and folder == "sim"
        else:
            print(f"coverage {folder}/: {hit} of {total} lines, {100.0 * hit / total:.1f} %")
    return ok


# The device's RAMs hold zeros after configuration, but a netlist array starts unknown in
# Icarus, so every array of the netlist is cleared at time zero. Without it the tables that
# the four-state run does not write would make the hit path unknown.
def zero_memories(netlist):
    lines = netlist.read_text().splitlines()
    out = []
    declared = False
    for line in lines:
        out.append(line)
        match = re.match(r"^\s*reg (\[[0-9]+:0\] )?(\\\S+ |\w+)\s*\[([0-9]+):0\];$", line)
        if match:
            if not declared:
                out.insert(len(out) - 1, "  integer jroi_zero;")
                declared = True
            name, size = match.group(2), int(match.group(3))
            out.append(f"  initial for (jroi_zero = 0; jroi_zero <= {size}; "
                       f"jroi_zero = jroi_zero + 1) {name}[jroi_zero] = 0;")
        elif line.startswith("endmodule"):
            declared = False
    netlist.write_text("\n".join(out) + "\n")


# Icarus does not read the RTL's SystemVerilog, so Yosys elaborates it into a plain Verilog
# netlist of processes and memories first. The primitive models in sim/ and the Yosys cell
# library are read by Icarus itself, because Yosys would drop their delays.
def run_icarus(build, timeout):
    need_tool("yosys")
    need_tool("iverilog")
    need_tool("vvp")
    out = build / "icarus"
    out.mkdir(parents=True, exist_ok=True)
    netlist = out / "jroi_top_netlist.v"
    rtl = [str(p) for p in rtl_sources() if p.parent.name == "rtl"]
    models = [str(p) for p in rtl_sources() if p.parent.name == "sim"]
    # The primitives are declared by the project's models and kept as black boxes, because
    # read_slang does not see the parameters of Yosys's own library cells.
    blackboxes = " ".join(f"--blackboxed-module {cell}" for cell in PRIMITIVES)
    script = (f"read_slang -D SYNTHESIS -D JROI_SIM_BUS {blackboxes} {' '.join(models)} "
              f"{' '.join(rtl)} "
              f"--top jroi_top; hierarchy -top jroi_top; proc; bwmuxmap; opt_clean; "
              f"write_verilog -noattr {netlist}")
    code = run_logged(["yosys", "-q", "-p", script], out / "yosys.log", timeout)
    if code != 0 or not netlist.is_file():
        print("\n".join(l for l in (out / "yosys.log").read_text().splitlines()
                        if "rror" in l)[:2000])
        print(f"FAIL icarus netlist ({'time-out' if code is None else 'exit ' + str(code)})")
        return False

    zero_memories(netlist)

    image = out / "tb_idle.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "tb_idle", "-DNO_INCLUDES",
               "-I" + str(ECP5_LIBRARY), str(netlist)] + models + \
        [str(ROOT / t) for t in IDLE_SOURCES]
    code = run_logged(command, out / "build.log", timeout)
    if code != 0:
        print("\n".join((out / "build.log").read_text().splitlines()[-20:]))
        print(f"FAIL icarus build ({'time-out' if code is None else 'exit ' + str(code)})")
        return False
    code = run_logged(["vvp", "-n", str(image), f"+case={ROOT / 'tests' / 'cases' / 'smoke'}"],
                      out / "sim.log", timeout)
    text = (out / "sim.log").read_text(errors="replace")
    errors = len(re.findall(r"^ERROR ", text, re.M))
    passed = code == 0 and re.search(r"^IDLE PASS", text, re.M) is not None and errors == 0
    first = re.search(r"^ERROR .*$", text, re.M)
    if passed:
        print("PASS icarus four-state run with traffic")
    else:
        reason = "time-out" if code is None else \
            (first.group(0)[:150] if first else f"no verdict, exit {code}")
        print(f"FAIL icarus four-state run with traffic: {errors} errors, {reason}")
    return passed


# The gate-level run takes the netlist of the synthesis step (tools/flow.sh synth, which
# reuses its cached result). Yosys reads it with the cell models of the installed ECP5
# library, flattens them into it, folds the constant LUT masks and writes one module of plain
# Verilog. Verilator did not finish 80,000 cell instances in 40 minutes, and builds this in
# about ten with the C++ compiled at -O0. The JSON carries empty
# parameterized copies of the library cells, which would stand in for the models, so they are
# dropped first. Block RAM, multipliers, PLLs and I/O cells stay instances of their models.
# The netlist has no simulation bus, so the runs configure the design through the PHY model.
def gate_netlist(build, timeout):
    need_tool("yosys")
    out = build / "gate"
    out.mkdir(parents=True, exist_ok=True)
    log = out / "synth.log"
    code = run_logged(["bash", str(ROOT / "tools" / "flow.sh"), "synth"], log, timeout)
    found = re.findall(r"^synthesis: (.*)$", log.read_text(errors="replace"), re.M)
    synthesized = ROOT / found[-1] / "jroi.json" if found else None
    if code != 0 or synthesized is None or not synthesized.is_file():
        print(f"gate: synthesis failed ({'time-out' if code is None else 'exit ' + str(code)}),"
              f" see {log}")
        return None
    cells = ECP5_LIBRARY / "cells_sim.v"
    if not cells.is_file():
        fail(f"{cells} is missing")
    design = json.loads(synthesized.read_text())
    design["modules"] = {name: module for name, module in design["modules"].items()
                         if not name.startswith("$paramod")}
    filtered = out / "jroi.json"
    filtered.write_text(json.dumps(design))
    netlist = out / "jroi_gate.v"
    script = (f"read_json {filtered}; "
              f"read_verilog -overwrite -DNO_INCLUDES -I{ECP5_LIBRARY} {cells}; "
              f"hierarchy -top jroi_top; proc; flatten -wb; delete t:$scopeinfo; "
              f"opt -fast -purge; opt_clean -purge; write_verilog -noattr {netlist}")
    code = run_logged(["yosys", "-q", "-p", script], out / "write.log", timeout)
    if code != 0 or not netlist.is_file():
        print(f"gate: the netlist was not written, see {out / 'write.log'}")
        return None
    print(f"gate: netlist of {synthesized}")
    return netlist


def main():
    parser = argparse.ArgumentParser(description="Build and run the top-level testbench.")
    parser.add_argument("cases", nargs="*", help="case names in tests/cases, or case folders")
    parser.add_argument("--coverage", action="store_true", help="collect line coverage")
    parser.add_argument("--icarus", action="store_true", help="four-state run with traffic only")
    parser.add_argument("--gate", action="store_true",
                        help="run on the synthesized netlist, smoke through the PHY by default")
    parser.add_argument("--elaborate", action="store_true",
                        help="with --gate: write the netlist and elaborate the testbench only")
    parser.add_argument("--timeout", type=int, default=900, help="seconds per case")
    parser.add_argument("--jobs", type=int, default=1, choices=[1, 2, 3, 4])
    parser.add_argument("--seed", type=int, default=1, help="Verilator random seed")
    parser.add_argument("--build", default=str(ROOT / "build" / "tb"))
    parser.add_argument("--plusarg", action="append", default=[],
                        help="extra plusarg for every run, {case} stands for the case folder")
    parser.add_argument("--design", default=str(ROOT),
                        help="folder with the rtl/ and sim/ to test, the checkout by default")
    args = parser.parse_args()

    global DESIGN
    DESIGN = Path(args.design).resolve()

    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    os.environ.setdefault("TMPDIR", "/tmp")

    if args.icarus:
        ok = run_icarus(build, args.timeout)
        print(f"{int(ok)} passed, {int(not ok)} failed")
        return 0 if ok else 1

    if args.gate:
        if args.coverage or args.design != str(ROOT):
            fail("--gate takes neither --coverage nor --design")
        cases = find_cases(args.cases or ["smoke"])
        cases = [(name, case, options + ["+host=phy"]) for name, case, options in cases]
        spec_figures()
        netlist = gate_netlist(build, 3600)
        if args.elaborate:
            ok = netlist is not None and \
                build_verilator(build, False, 3600, netlist, lint_only=True) is not None
            print(f"{int(ok)} passed, {int(not ok)} failed")
            return 0 if ok else 1
        binary = build_verilator(build, False, 3600, netlist) if netlist else None
    else:
        cases = find_cases(args.cases)
        spec_figures()
        binary = build_verilator(build, args.coverage, 3600)
    results = []
    misses = known_misses()
    if binary is None:
        for name, _, _ in cases:
            print(f"FAIL {name} (0 s) testbench not built")
        print(f"0 passed, {len(cases)} failed")
        return 1
    # Runs that write the tables through the bus take the longest, so they start first.
    first = sorted(range(len(cases)), key=lambda i: "+tables=bus" not in cases[i][2])
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {i: pool.submit(run_case, binary, cases[i], build, args.coverage, args.timeout,
                                  args.seed, args.plusarg) for i in first}
        for future in (futures[i] for i in range(len(cases))):
            name, passed, detail, elapsed, report = future.result()
            if not passed and name in misses and not explained(build / name / "sim.log",
                                                               misses[name]):
                print(f"FAIL {name} ({elapsed:.0f} s) {detail}, and not only the known miss")
                passed = False
            elif not passed and name in misses:
                print(f"MISS {name} ({elapsed:.0f} s) {detail}, known: {misses[name]}")
                passed = None
            elif passed and name in misses:
                print(f"PASS {name} ({elapsed:.0f} s) {detail}, listed as a known miss")
            else:
                print(f"{'PASS' if passed else 'FAIL'} {name} ({elapsed:.0f} s) {detail}")
            results.append(passed)
            for line in report:
                print(f"  {line}")
            sys.stdout.flush()
    coverage_ok = coverage_summary(build, cases) if args.coverage else True
    failed = results.count(False)
    if results.count(None):
        print(f"known misses: {results.count(None)}")
    print(f"{results.count(True)} passed, {failed} failed")
    return 0 if failed == 0 and coverage_ok else 1


if __name__ == "__main__":
    sys.exit(main())
