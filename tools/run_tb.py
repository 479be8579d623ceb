#!/usr/bin/env python3
import argparse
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
CASE_FILES = ["config.txt", "events.txt", "expect.txt", "seed.txt"] + \
    [f"link{k}.txt" for k in range(4)] + [f"lane{k}.txt" for k in range(4)]
TB_SOURCES = ["tb/tb_pkg.sv", "tb/tb_link_tx.sv", "tb/tb_lane_rx.sv", "tb/tb_top.sv"]
IDLE_SOURCES = ["tb/tb_link_tx.sv", "tb/tb_idle.sv"]

PRIMITIVES = ["DP16KD", "EHXPLLL", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF", "DELAYG", "IDDRX2F",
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


def build_verilator(build, coverage, timeout):
    need_tool("verilator")
    cells = ECP5_LIBRARY / "cells_sim.v"
    if not cells.is_file():
        fail(f"{cells} is missing")
    obj = build / ("obj_cov" if coverage else "obj")
    command = ["verilator", "--binary", "--timing", "-DJROI_SIM_BUS", "--top-module", "tb_top",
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
    command += [str(s) for s in rtl_sources()] + [str(ROOT / t) for t in TB_SOURCES] + \
        ["-v", str(cells)]
    log = build / ("build_cov.log" if coverage else "build.log")
    start = time.time()
    code = run_logged(command, log, timeout)
    if code != 0:
        errors = [l for l in log.read_text(errors="replace").splitlines()
                  if l.startswith("%Error") or l.startswith("%Warning")]
        print("\n".join(errors[:20]))
        print(f"Verilator build failed ({'time-out' if code is None else 'exit ' + str(code)}),"
              f" see {log}")
        return None
    print(f"built {obj / 'tb_top'} in {time.time() - start:.0f} s")
    return obj / "tb_top"


def find_cases(names):
    base = ROOT / "tests" / "cases"
    if not names:
        cases = sorted(p for p in base.iterdir() if (p / "lane0.txt").is_file()) \
            if base.is_dir() else []
        if not cases:
            fail("no case in tests/cases has a lane0.txt")
        return cases
    cases = []
    for name in names:
        path = Path(name)
        if not path.is_dir():
            path = base / name
        cases.append(path.resolve())
    return cases


# The deadline stamp margin is written once, in the specification, and the testbench takes it
# from there.
def deadline_margin_ns():
    spec = ROOT / "doc" / "spec.rst"
    if not spec.is_file():
        fail(f"{spec} is missing")
    found = re.findall(r"deadline stamp margin is\s+(\d+)\s+ns", spec.read_text())
    if len(found) != 1:
        fail(f"{spec} must state the deadline stamp margin once, found {len(found)}")
    return int(found[0])


def run_case(binary, case, build, coverage, timeout, seed, plusargs):
    out = build / case.name
    out.mkdir(parents=True, exist_ok=True)
    log = out / "sim.log"
    missing = [f for f in CASE_FILES if not (case / f).is_file()]
    if missing:
        log.write_text(f"missing case files: {' '.join(missing)}\n")
        return case.name, False, f"missing {' '.join(missing)}", 0.0, []
    command = [str(binary), f"+case={case}", f"+deadline_margin_ns={deadline_margin_ns()}",
               "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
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
    return case.name, passed, detail, elapsed, report


def coverage_summary(build, cases):
    need_tool("verilator_coverage")
    data = [str(build / c.name / "coverage.dat") for c in cases
            if (build / c.name / "coverage.dat").is_file()]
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
    script = (f"read_slang -D SYNTHESIS {blackboxes} {' '.join(models)} {' '.join(rtl)} "
              f"--top jroi_top; hierarchy -top jroi_top; proc; bwmuxmap; opt_clean; "
              f"write_verilog -noattr {netlist}")
    code = run_logged(["yosys", "-q", "-p", script], out / "yosys.log", timeout)
    if code != 0 or not netlist.is_file():
        print("\n".join(l for l in (out / "yosys.log").read_text().splitlines()
                        if "rror" in l)[:2000])
        print(f"FAIL icarus netlist ({'time-out' if code is None else 'exit ' + str(code)})")
        return False

    image = out / "tb_idle.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "tb_idle", "-DNO_INCLUDES",
               "-I" + str(ECP5_LIBRARY), str(netlist)] + models + \
        [str(ROOT / t) for t in IDLE_SOURCES]
    code = run_logged(command, out / "build.log", timeout)
    if code != 0:
        print("\n".join((out / "build.log").read_text().splitlines()[-20:]))
        print(f"FAIL icarus build ({'time-out' if code is None else 'exit ' + str(code)})")
        return False
    code = run_logged(["vvp", "-n", str(image)], out / "sim.log", timeout)
    text = (out / "sim.log").read_text(errors="replace")
    errors = len(re.findall(r"^ERROR ", text, re.M))
    passed = code == 0 and re.search(r"^IDLE PASS", text, re.M) is not None and errors == 0
    first = re.search(r"^ERROR .*$", text, re.M)
    if passed:
        print("PASS icarus four-state idle run")
    else:
        reason = "time-out" if code is None else \
            (first.group(0)[:150] if first else f"no verdict, exit {code}")
        print(f"FAIL icarus four-state idle run: {errors} errors, {reason}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Build and run the top-level testbench.")
    parser.add_argument("cases", nargs="*", help="case names in tests/cases, or case folders")
    parser.add_argument("--coverage", action="store_true", help="collect line coverage")
    parser.add_argument("--icarus", action="store_true", help="four-state idle run only")
    parser.add_argument("--timeout", type=int, default=900, help="seconds per case")
    parser.add_argument("--jobs", type=int, default=1, choices=[1, 2])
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

    cases = find_cases(args.cases)
    deadline_margin_ns()
    binary = build_verilator(build, args.coverage, 3600)
    results = []
    if binary is None:
        for case in cases:
            print(f"FAIL {case.name} (0 s) testbench not built")
        print(f"0 passed, {len(cases)} failed")
        return 1
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_case, binary, c, build, args.coverage, args.timeout,
                               args.seed, args.plusarg) for c in cases]
        for future in futures:
            name, passed, detail, elapsed, report = future.result()
            results.append(passed)
            print(f"{'PASS' if passed else 'FAIL'} {name} ({elapsed:.0f} s) {detail}")
            for line in report:
                print(f"  {line}")
            sys.stdout.flush()
    coverage_ok = coverage_summary(build, cases) if args.coverage else True
    failed = results.count(False)
    print(f"{results.count(True)} passed, {failed} failed")
    return 0 if failed == 0 and coverage_ok else 1


if __name__ == "__main__":
    sys.exit(main())
