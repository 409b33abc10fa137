#!/usr/bin/env python3
"""Vt mix of the routed block for the hand-off: cells, area and leakage by flavour, with the limits."""

import argparse
import ast
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CORNERS = ("SS", "TT", "FF")


class CannotRun(Exception):
    pass


def own_limits(script):
    """The ceilings and floors that the project's own Vt-mix check takes by default."""
    limits = {}
    for node in ast.walk(ast.parse(Path(script).read_text())):
        if isinstance(node, ast.Call) and getattr(node.func, "attr", "") == "add_argument" and node.args:
            option = getattr(node.args[0], "value", "")
            for keyword in node.keywords:
                if keyword.arg == "default" and option in ("--slvt-max", "--rvt-min"):
                    limits[option] = float(ast.literal_eval(keyword.value))
    if set(limits) != {"--slvt-max", "--rvt-min"}:
        raise CannotRun(f"no default limits found in {script}")
    return limits


def netlist_counts(path):
    counts = Counter()
    with open(path) as verilog:
        for line in verilog:
            match = re.match(r"\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(", line)
            if match and not re.match(r"(TAPCELL|FILLER|DECAP)", match.group(1)):
                counts[FLAVOUR.search(match.group(1)).group(1)] += 1
    if not counts:
        raise CannotRun(f"no standard cell in {path}")
    return counts


def read_cells(path):
    cells = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if len(words) != 5:
            raise CannotRun(f"{path}: unread line {line!r}")
        name, master, area, slack, clock = words
        match = FLAVOUR.search(master)
        if not match:
            raise CannotRun(f"{path}: cell {name} of no known flavour ({master})")
        cells[name] = {"master": master, "flavour": match.group(1), "area": float(area),
                       "slack": None if slack == "inf" else float(slack), "clock": clock == "1"}
    if not cells:
        raise CannotRun(f"{path}: no cells")
    return cells


def read_leakage(path):
    """{cell: watts} from the power tool's listing by instance."""
    entries = json.loads(Path(path).read_text())
    return {entry["name"].replace("\\", ""): float(entry["leakage"]) for entry in entries}


def macro_leakage(path):
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["Macro"] and len(words) >= 5:
            return float(words[3])
    raise CannotRun(f"{path}: no Macro row")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--timing", required=True, help="folder of CORNER_cells.tsv and CORNER_power.json")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limits", default="signoff/rxsec.limits.toml")
    parser.add_argument("--own-check", default="scripts/vt_mix.py")
    parser.add_argument("--period", type=float, default=740.7, help="core clock period, ps")
    parser.add_argument("--spare-share", type=float, default=0.10,
                        help="setup slack, as a share of the core period, that lets an LVT cell go back to RVT")
    args = parser.parse_args()

    try:
        limits = own_limits(args.own_check)
        planned = tomllib.loads(Path(args.limits).read_text()).get("cells")
        netlist = netlist_counts(args.netlist)
        timing = Path(args.timing)
        cells = read_cells(timing / "SS_cells.tsv")
        leakage = {}
        macros = {}
        for corner in CORNERS:
            leakage[corner] = read_leakage(timing / f"{corner}_power.json")
            macros[corner] = macro_leakage(timing / f"{corner}_power.rpt")
            missing = set(cells) - set(leakage[corner])
            if missing:
                raise CannotRun(f"{corner}: {len(missing)} cells without a leakage figure, such as {sorted(missing)[0]}")
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError, CannotRun) as error:
        print(f"vt mix FAIL: cannot run: {error}")
        return 1

    counts = Counter(cell["flavour"] for cell in cells.values())
    total = sum(counts.values())
    faults = []
    if counts != netlist:
        faults.append(f"the layout's cells {dict(counts)} are not the final netlist's {dict(netlist)}")
    area = defaultdict(float)
    for cell in cells.values():
        area[cell["flavour"]] += cell["area"]
    by_vt = {corner: defaultdict(float) for corner in CORNERS}
    for corner in CORNERS:
        for name, cell in cells.items():
            by_vt[corner][cell["flavour"]] += leakage[corner][name]

    shares = {flavour: 100.0 * counts[flavour] / total for flavour in NAMES}
    lines = ["Vt mix of the final layout (logic cells; fill, taps and SRAMs left out)", ""]
    head = f"{'Vt':6}{'cells':>8}{'share':>8}{'area um2':>11}{'share':>8}" + "".join(f"{'leak ' + c + ' uW':>13}" for c in CORNERS)
    lines += [head, "-" * len(head)]
    total_area = sum(area.values())
    for flavour, label in NAMES.items():
        lines.append(f"{label:6}{counts[flavour]:8d}{shares[flavour]:7.1f}%{area[flavour]:11.1f}"
                     f"{100 * area[flavour] / total_area:7.1f}%" +
                     "".join(f"{1e6 * by_vt[c][flavour]:13.2f}" for c in CORNERS))
    lines.append(f"{'all':6}{total:8d}{100.0:7.1f}%{total_area:11.1f}{100.0:7.1f}%" +
                 "".join(f"{1e6 * sum(by_vt[c].values()):13.2f}" for c in CORNERS))
    lines.append(f"{'SRAMs':6}{'':8}{'':8}{'':11}{'':8}" + "".join(f"{1e6 * macros[c]:13.2f}" for c in CORNERS))
    lines.append("")

    # Limits
    lines.append("Limits")
    checks = [("SLVT share of cells", shares["SL"], f"at most {limits['--slvt-max']:g}%", shares["SL"] <= limits["--slvt-max"]),
              ("RVT share of cells", shares["R"], f"at least {limits['--rvt-min']:g}%", shares["R"] >= limits["--rvt-min"])]
    if planned:
        checks.append(("cells", total, f"planned size {planned}", total <= planned))
    for label, value, limit, met in checks:
        shown = f"{value:.1f}%" if "share" in label else f"{value:.0f}"
        lines.append(f"  {label:22}{shown:>10}   {limit:24}{'met' if met else 'NOT MET'}")
        if not met:
            faults.append(f"{label} {shown}, limit {limit}")
    lines.append("  The sign-off limits set no bound on leakage or on LVT.")
    lines.append("")

    # LVT cells that could go back to RVT for standby leakage
    spare = args.spare_share * args.period
    lvt = [(name, cell) for name, cell in cells.items() if cell["flavour"] == "L"]
    clock = [name for name, cell in lvt if cell["clock"]]
    untimed = [name for name, cell in lvt if not cell["clock"] and cell["slack"] is None]
    candidates = [name for name, cell in lvt if not cell["clock"] and cell["slack"] is not None and cell["slack"] >= spare]
    twins = defaultdict(list)
    for name, cell in cells.items():
        twins[cell["master"]].append(leakage["TT"][name])
    saved = 0.0
    priced = 0
    for name in candidates:
        twin = FLAVOUR.sub("_ASAP7_75t_R", cells[name]["master"])
        if twins.get(twin):
            saved += leakage["TT"][name] - sum(twins[twin]) / len(twins[twin])
            priced += 1
    lines.append("Opportunity only: LVT cells with spare setup slack")
    lines.append(f"  LVT cells {len(lvt)}, of which {len(clock)} in the clock trees (LVT by design, left out) and"
                 f" {len(untimed)} on no timed path in functional mode")
    lines.append(f"  With at least {spare:.1f} ps of setup slack at SS ({100 * args.spare_share:g}% of the core period):"
                 f" {len(candidates)} cells, {sum(cells[n]['area'] for n in candidates):.1f} um2,"
                 f" leakage {1e6 * sum(leakage['TT'][n] for n in candidates):.2f} uW at TT and"
                 f" {1e6 * sum(leakage['SS'][n] for n in candidates):.2f} uW at SS")
    lines.append(f"  RVT in their place would save about {1e6 * saved:.2f} uW at TT (the {priced} cells whose RVT twin"
                 f" is in the design, priced at that twin's mean leakage here). Slack is per cell, so cells that")
    lines.append("  share a path cannot all go back: each swap must be timed again.")
    lines.append("")
    for fault in faults:
        lines.append(f"vt mix FAIL: {fault}")
    lines.append("vt mix " + ("FAIL" if faults else "PASS"))
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
