#!/usr/bin/env python3
import json
import re
import subprocess
import sys
from pathlib import Path

CELLS = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL",
         "CLKDIVF", "ECLKSYNCB", "IOLOGIC", "DCCA"]


def clock_name(raw):
    name = raw.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    return name


def seed_summary(seed_dir):
    report_path = seed_dir / "report.json"
    log_path = seed_dir / "nextpnr.log"
    status_path = seed_dir / "nextpnr.status"
    for path in (log_path, status_path):
        if not path.exists():
            raise SystemExit(f"{seed_dir.name}: missing {path.name}")
    status = int(status_path.read_text().strip() or 1)
    if not report_path.exists():
        # nextpnr stopped before routing ended (time limit, legalisation or an error)
        if status == 0:
            raise SystemExit(f"{seed_dir.name}: missing report.json after a clean exit")
        stalled = seed_dir / "stalled.txt"
        return {"status": status, "clocks": {}, "hold": None, "util": None, "paths": [],
                "unconstrained_io": False, "report": False,
                "stalled": stalled.read_text().strip() if stalled.exists() else None}
    report = json.loads(report_path.read_text())
    log = log_path.read_text(errors="replace")
    if "fmax" not in report or "utilization" not in report:
        raise SystemExit(f"{seed_dir.name}: report without fmax or utilization")

    clocks = {}
    for raw, entry in report["fmax"].items():
        clocks[clock_name(raw)] = (entry["achieved"], entry["constraint"])
    hold = re.findall(r"(\d+) Hold/min time violations", log)
    hold_count = sum(int(h) for h in hold)
    unconstrained = "unconstrained" in log and "Warning: IO" in log
    paths = []
    for path in report.get("critical_paths", []):
        total = sum(step["delay"] for step in path["path"])
        first = path["path"][0]["from"]["cell"] if path["path"] else "?"
        last = path["path"][-1]["to"]["cell"] if path["path"] else "?"
        paths.append((clock_name(path["from"]), clock_name(path["to"]), total, first, last,
                      len(path["path"])))
    return {
        "status": status,
        "report": True,
        "clocks": clocks,
        "hold": hold_count,
        "util": report["utilization"],
        "paths": paths,
        "unconstrained_io": unconstrained,
    }


def unrouted_globals(seed_dir):
    # nextpnr can leave a promoted clock without routing and still finish, so every global
    # net of the routed netlist is checked for wires.
    routed = seed_dir / "routed.json"
    if not routed.exists():
        return None
    module = next(iter(json.loads(routed.read_text())["modules"].values()))
    missing = []
    for name, net in module["netnames"].items():
        if name.startswith("$glbnet$"):
            wires = [w for w in net["attributes"].get("ROUTING", "").split(";")[0::3] if w.strip()]
            if not wires:
                missing.append(clock_name(name))
    return missing


def placement_png(seed_dir, out_png):
    routed = seed_dir / "routed.json"
    if not routed.exists():
        return False
    tool = Path(__file__).resolve().parent / "placement_png.py"
    subprocess.run([sys.executable, str(tool), str(routed), str(out_png)], check=True)
    return True


def main():
    run_dir = Path(sys.argv[1])
    seeds = sys.argv[2:]
    summaries = {}
    for seed in seeds:
        summaries[seed] = seed_summary(run_dir / f"seed{seed}")

    first = seeds[0]
    reported = [s for s in seeds if summaries[s]["report"]]
    if not reported:
        raise SystemExit("no seed has a report")
    util = summaries[reported[0]]["util"]
    print(f"# Place and route of {run_dir.name}\n")
    print(f"Utilization of seed {reported[0]}:\n")
    print("| Resource | Used | Available |")
    print("|---|---|---|")
    for cell in CELLS:
        if cell in util:
            print(f"| {cell} | {util[cell]['used']} | {util[cell]['available']} |")
    print()

    clock_names = sorted({c for s in summaries.values() for c in s["clocks"]})
    print("| Clock | Constraint MHz | " + " | ".join(f"seed {s}" for s in seeds) + " |")
    print("|---|---|" + "---|" * len(seeds))
    met = {s: summaries[s]["status"] == 0 and summaries[s]["hold"] == 0 for s in seeds}
    for clock in clock_names:
        constraint = next(s["clocks"][clock][1] for s in summaries.values() if clock in s["clocks"])
        cells = []
        for seed in seeds:
            entry = summaries[seed]["clocks"].get(clock)
            if entry is None:
                cells.append("missing")
                met[seed] = False
                continue
            achieved = entry[0]
            if achieved < constraint:
                met[seed] = False
            cells.append(f"{achieved:.1f}{'' if achieved >= constraint else ' FAIL'}")
        print(f"| {clock} | {constraint:.1f} | " + " | ".join(cells) + " |")
    print("| hold violations | | " + " | ".join("no report" if summaries[s]["hold"] is None
                                            else str(summaries[s]["hold"]) for s in seeds) + " |")
    print("| nextpnr exit | | " + " | ".join(str(summaries[s]["status"]) for s in seeds) + " |")
    print()
    for seed in seeds:
        if not summaries[seed]["report"]:
            print(f"Seed {seed} has no report: nextpnr ended with status {summaries[seed]['status']} "
                  f"before routing was done"
                  + (f" (stopped by the watchdog: {summaries[seed]['stalled']})" if summaries[seed].get("stalled") else "")
                  + ".\n")

    shown = first if summaries[first]["report"] else reported[0]
    print(f"Worst paths, seed {shown}:\n")
    for source, sink, delay, start, end, steps in summaries[shown]["paths"]:
        print(f"- {source} to {sink}: {delay:.2f} ns in {steps} steps, {start} to {end}")
    print()

    if placement_png(run_dir / f"seed{shown}", run_dir / "placement.png"):
        print(f"Placement picture: {run_dir / 'placement.png'}\n")

    print("Global clock nets without routing:\n")
    for seed in seeds:
        missing = unrouted_globals(run_dir / f"seed{seed}")
        if missing is None:
            print(f"- seed {seed}: no routed netlist")
            met[seed] = False
        elif missing:
            print(f"- seed {seed}: {', '.join(sorted(missing))}")
            met[seed] = False
        else:
            print(f"- seed {seed}: none")
    print()

    crossings = subprocess.run([sys.executable, str(Path(__file__).resolve().parent /
                                                    "check_crossings.py"),
                                str(run_dir / f"seed{shown}" / "report.json")],
                               capture_output=True, text=True)
    print(f"Clock crossings, seed {shown}:\n")
    print("```")
    print((crossings.stdout + crossings.stderr).strip())
    print("```\n")
    if crossings.returncode != 0:
        met[shown] = False

    others = [s for s in seeds[1:] if met[s]]
    verdict = met[first] and len(others) >= 1
    print(f"Committed seed {first} {'meets every clock' if met[first] else 'misses a clock'}; "
          f"{len(others)} of {len(seeds) - 1} other seeds meet every clock.")
    print(f"SIGN-OFF {'PASS' if verdict else 'FAIL'}")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
