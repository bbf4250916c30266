#!/usr/bin/env python3
# ============================================================================
# handoff_derate.py : derated copies of one corner's libraries
# ============================================================================
#
# write_timing_model leaves out the SDC's timing derates, so a model written
# from the mode SDC holds nominal delays. The timing sessions of the models
# read these copies instead, in which each cell delay table carries its
# derate:
#
#   <library>_late.lib     cell delays times the late derate
#   <library>_early.lib    cell delays times the early derate
#   <library>_earlylow.lib cell delays times the early derate, and every pin
#                          capacitance at the low end of its range, which
#                          OpenSTA reads for early paths
#
# The derates are read from the mode SDCs, which must all give the same
# ones: one design-wide early and late derate, and one early and late cell
# derate for a list of library cells (the SRAM macros). Any other
# set_timing_derate form stops the script. Slews, timing checks and wire
# delays are left as they are: the SDCs derate cell and net delays, and the
# net delays of the block are a few ps a path.
#
# Usage: handoff_derate.py --out DIR --sdc SDC [--sdc SDC ...] LIBRARY ...

import argparse
import fnmatch
import gzip
import os
import re
import sys

NUMBER   = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
CELL     = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", re.M)
DELAY    = re.compile(r"(\b(?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{)(.*?)(\})", re.S)
VALUES   = re.compile(r"(values\s*\()(.*?)(\)\s*;)", re.S)
LIBRARY  = re.compile(r"^(\s*library\s*\(\s*)([^)\s]+)", re.M)


def fail(message):
    sys.exit(f"handoff_derate: {message}")


# ----------------------------------------------------------------------------
# Derates of the SDCs
# ----------------------------------------------------------------------------

def sdc_derates(path):
    """{'early': x, 'late': y, 'cells': [patterns], 'cell_early': x, 'cell_late': y}"""
    text = open(path).read().replace("\\\n", " ")
    found = {"cells": []}
    variables = {}
    for line in text.splitlines():
        line = line.split("#")[0].strip()
        listed = re.match(r"set\s+(\w+)\s+\[get_lib_cells\s+\{([^}]*)\}\]$", line)
        if listed:
            variables[listed[1]] = listed[2].split()
            continue
        if not line.startswith("set_timing_derate"):
            continue
        whole = re.match(r"set_timing_derate\s+-(early|late)\s+([\d.]+)$", line)
        cells = re.match(r"set_timing_derate\s+-(early|late)\s+-cell_delay\s+([\d.]+)\s+\$(\w+)$", line)
        if whole:
            if whole[1] in found:
                fail(f"{path}: a second design-wide {whole[1]} derate: {line}")
            found[whole[1]] = float(whole[2])
        elif cells:
            if cells[3] not in variables:
                fail(f"{path}: ${cells[3]} is not a list of library cells: {line}")
            patterns = [pattern.split("/")[-1] for pattern in variables[cells[3]]]
            if found["cells"] and found["cells"] != patterns:
                fail(f"{path}: cell derates on two different cell lists")
            found["cells"] = patterns
            found["cell_" + cells[1]] = float(cells[2])
        else:
            fail(f"{path}: a derate form that the copies cannot carry: {line}")
    for key in ("early", "late"):
        if key not in found:
            fail(f"{path}: no design-wide {key} derate")
    if found["cells"] and not all(key in found for key in ("cell_early", "cell_late")):
        fail(f"{path}: cell derates without both an early and a late one")
    return found


# ----------------------------------------------------------------------------
# Library copies
# ----------------------------------------------------------------------------

def scale(text, factor):
    """Scales the values of every cell_rise and cell_fall table."""
    count = 0

    def values(found):
        body = re.sub(r'"([^"]*)"',
                      lambda quoted: '"' + NUMBER.sub(lambda number: f"{float(number[0]) * factor:.6g}",
                                                      quoted[1]) + '"', found[2])
        return found[1] + body + found[3]

    def table(found):
        nonlocal count
        count += 1
        return found[1] + VALUES.sub(values, found[2]) + found[3]

    return DELAY.sub(table, text), count


def low_capacitance(text):
    """Sets each rise and fall pin capacitance to the low end of its range."""
    lines, kept, count = text.split("\n"), [], 0
    for number, line in enumerate(lines):
        value = re.match(r"(\s*)(rise_capacitance|fall_capacitance)\s*:\s*\S+\s*;\s*$", line)
        if value and number + 1 < len(lines):
            bounds = re.match(r"\s*" + value[2] + r"_range\s*\(\s*([\d.eE+-]+)\s*,", lines[number + 1])
            if bounds:
                line = f"{value[1]}{value[2]} : {bounds[1]};"
                count += 1
        elif re.match(r"\s*(rise|fall)_capacitance_range\s*\(", line):
            continue
        kept.append(line)
    return "\n".join(kept), count


def copy_library(path, out, derates):
    text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
    cells = CELL.findall(text)
    if not cells:
        fail(f"{path}: no cell")
    derated = [cell for cell in cells if any(fnmatch.fnmatch(cell, pattern) for pattern in derates["cells"])]
    if derated and len(derated) != len(cells):
        fail(f"{path}: cell derates on some cells of the library only")
    early, late = ((derates["cell_early"], derates["cell_late"]) if derated
                   else (derates["early"], derates["late"]))
    base = re.sub(r"\.lib(\.gz)?$", "", os.path.basename(path))
    lines = []
    for suffix, factor, low in (("late", late, False), ("early", early, False), ("earlylow", early, True)):
        copy, tables = scale(text, factor)
        if tables == 0:
            fail(f"{path}: no cell_rise or cell_fall table")
        copy, renamed = LIBRARY.subn(lambda found: found[1] + found[2] + "_" + suffix, copy, count=1)
        if renamed != 1:
            fail(f"{path}: no library group")
        capacitances = 0
        if low:
            copy, capacitances = low_capacitance(copy)
        with open(os.path.join(out, f"{base}_{suffix}.lib"), "w") as sink:
            sink.write(copy)
        lines.append(f"{base}_{suffix}.lib: {tables} delay tables times {factor}, "
                     f"{capacitances} capacitances to the low end of their range")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("libraries", nargs="+")
    args = parser.parse_args()

    derates = [sdc_derates(path) for path in args.sdc]
    if any(found != derates[0] for found in derates[1:]):
        fail("the mode SDCs give different derates")
    os.makedirs(args.out, exist_ok=True)
    report = [f"derates: early {derates[0]['early']}, late {derates[0]['late']}"]
    if derates[0]["cells"]:
        report.append(f"cell derates: early {derates[0]['cell_early']}, late {derates[0]['cell_late']} "
                      f"on {' '.join(derates[0]['cells'])}")
    for path in args.libraries:
        report.extend(copy_library(path, args.out, derates[0]))
    with open(os.path.join(args.out, "derates.txt"), "w") as sink:
        sink.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
