#!/usr/bin/env python3
# ============================================================================
# check_occ.py : OCC pulse counts in a zero-delay netlist simulation
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from sim_common import CheckError, macro_models, require_tools, run, verilog_netlist, write_models

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/benches/occ_tb.sv"
OUTPUT_PINS = {"core": "u_core_occ.u_clock_or", "link": "u_link_occ.u_clock_or"}

# name, occ_core_en, occ_link_en, capture pulses at the core and link OCCs
PATTERNS = [
    ("core", 1, 0, 2, 0),
    ("link", 0, 1, 0, 2),
    ("cfg",  0, 0, 0, 0),
]

WINDOW_LINE = re.compile(r"W (?P<window>.+) (?P<occ>core|link) "
                         r"scan=(\d+) fast=(\d+) unknown=(\d+) edges=(\d+) mismatch=(\d+)")


def read_patterns(path):
    patterns = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if (len(fields) != 5 or fields[1] not in ("0", "1") or fields[2] not in ("0", "1")
                or not fields[3].isdigit() or not fields[4].isdigit()):
            raise CheckError(f"{path}:{number}: expected a name, two enables and two pulse counts")
        patterns.append((fields[0], *map(int, fields[1:])))
    if not patterns or len(patterns) > 16:
        raise CheckError(f"{path}: 1 to 16 patterns expected")
    return patterns


def output_instance(netlist_text, name):
    """Path of the OR cell at an OCC output, an escaped name in a flat
    netlist or an instance path in a hierarchical one."""
    for flat in (name, name.replace(".", "/")):
        if re.search(r"^\s*\w+\s+" + re.escape("\\" + flat) + r"\s+\(", netlist_text, re.M):
            return "\\" + flat + " "
    if re.search(r"^\s*\w+\s+" + re.escape(name.split(".")[-1]) + r"\s*\(", netlist_text, re.M):
        return name
    raise CheckError(f"no instance {name} in the netlist")


# ============================================================================
# Expectations
# ============================================================================

def expected(window, occ, patterns, shift_cycles):
    """Label, pulse counts and their text for one window. Functional clocking
    expects every fast edge instead of a count."""
    kind, _, index = window.partition(" ")
    if window == "shift out":
        return window, {"scan": shift_cycles, "fast": 0}, f"{shift_cycles} scan, no fast"
    if kind == "shift":
        return f"shift {patterns[int(index)][0]}", {"scan": shift_cycles, "fast": 0}, f"{shift_cycles} scan, no fast"
    if kind == "capture":
        pattern = patterns[int(index)]
        pulses = pattern[3] if occ == "core" else pattern[4]
        return f"capture {pattern[0]}", {"scan": 0, "fast": pulses}, f"{pulses} fast, no scan"
    if kind == "functional":
        return window, None, "every fast edge"
    raise CheckError(f"unknown window '{window}'")


def judge(results, patterns, shift_cycles):
    failures = 0
    print(f"{'window':<16} {'occ':<5} {'scan':>5} {'fast':>5} {'unknown':>8} {'edges':>6}  {'expected':<18} result")
    for (window, occ), counts in results.items():
        label, want, text = expected(window, occ, patterns, shift_cycles)
        if want is None:
            good = counts["fast"] == counts["edges"] and counts["scan"] == 0 and counts["mismatch"] == 0
        else:
            good = counts["scan"] == want["scan"] and counts["fast"] == want["fast"]
        good = good and counts["unknown"] == 0
        failures += not good
        print(f"{label:<16} {occ:<5} {counts['scan']:>5} {counts['fast']:>5} {counts['unknown']:>8} "
              f"{counts['edges']:>6}  {text:<18} {'PASS' if good else 'FAIL'}")
    return failures


# ============================================================================
# Simulation
# ============================================================================

def simulate(netlist, out, patterns, shift_cycles, timeout):
    require_tools("iverilog", "vvp")
    out.mkdir(parents=True, exist_ok=True)
    netlist = verilog_netlist(netlist, out, timeout)

    # probes, patterns and models
    netlist_text = netlist.read_text()
    probes = [f"`define {occ.upper()}_OCC_OUTPUT occ_tb.dut.{output_instance(netlist_text, name)}.Y"
              for occ, name in OUTPUT_PINS.items()]
    (out / "occ_probes.svh").write_text("\n".join(probes) + "\n")
    for occ, name in OUTPUT_PINS.items():
        print(f"{occ} OCC output  {name}/Y")

    (out / "patterns.mem").write_text("".join(f"{core}{link}\n" for _, core, link, _, _ in patterns))
    skipped = write_models(out / "cells.v")
    print(f"cells without a model  {' '.join(skipped) or 'none'}")

    run(["iverilog", "-g2012", "-I", out, "-o", out / "occ.vvp", "-s", "occ_tb",
         BENCH, out / "cells.v", *macro_models(ROOT), netlist], out / "compile.log", timeout)
    output = run(["vvp", "-n", out / "occ.vvp", f"+patterns={out / 'patterns.mem'}",
                  f"+pattern_count={len(patterns)}", f"+shift_cycles={shift_cycles}"],
                 out / "simulation.log", timeout)

    # counts by window
    results = {}
    finished = False
    for line in output.splitlines():
        match = WINDOW_LINE.fullmatch(line.strip())
        if match:
            counts = dict(zip(("scan", "fast", "unknown", "edges", "mismatch"), map(int, match.groups()[2:])))
            results[(match["window"], match["occ"])] = counts
        elif line.strip() == "END":
            finished = True
        elif not re.search(r"\$finish called at", line):
            raise CheckError(f"unparsed simulation line: {line}")
    if not finished:
        raise CheckError("the simulation ended early")

    windows = [f"shift {p}" for p in range(len(patterns))] + [f"capture {p}" for p in range(len(patterns))]
    windows += ["shift out", "functional"]
    missing = [f"{window} {occ}" for window in windows for occ in OUTPUT_PINS if (window, occ) not in results]
    if missing:
        raise CheckError("no counts for " + ", ".join(missing))
    return results


def main():
    parser = argparse.ArgumentParser(description="OCC pulse check of a netlist")
    parser.add_argument("netlist", type=Path, help="Verilog netlist, or a database to write one from")
    parser.add_argument("--out", type=Path, required=True, help="run folder")
    parser.add_argument("--patterns", type=Path, help="pattern table in place of the built-in one")
    parser.add_argument("--shift-cycles", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=240, help="seconds per tool run")
    args = parser.parse_args()

    print(f"OCC check of {args.netlist}")
    try:
        patterns = read_patterns(args.patterns) if args.patterns else PATTERNS
        results = simulate(args.netlist, args.out, patterns, args.shift_cycles, args.timeout)
    except CheckError as error:
        print(f"FAIL  {error}")
        print("CHECK OCC: FAIL (could not run)")
        return 1

    print()
    failures = judge(results, patterns, args.shift_cycles)
    print()
    if failures:
        print(f"CHECK OCC: FAIL ({failures} of {len(results)} windows)")
        return 1
    print(f"CHECK OCC: PASS ({len(results)} windows)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
