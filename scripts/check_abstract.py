#!/usr/bin/env -S openroad -python -exit
# ============================================================================
# check_abstract.py : abstract LEF and timing models against flat timing
# ============================================================================

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

TOLERANCE_PS       = 8.0
TOLERANCE_PERIOD   = 0.0025
OBSTRUCTED_LAYERS  = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]
SUPPLY_LAYER       = "M9"
SIGNAL_LAYERS      = {"M4", "M5"}
OBSTRUCTION_SHARE  = 0.999
STA_TIMEOUT_S      = 600

PIN_EDGES = {
    "pcs_*":     "west",
    "sw_*":      "east",
    "reg_*":     "south",
    "*_clk":     "south",
    "*_rst_n":   "south",
    "test_mode": "south",
    "scan_en":   "south",
    "occ_*":     "south",
    "scan_in*":  "south",
    "scan_out*": "south",
}
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}


class Report:
    def __init__(self):
        self.failures = 0
        self.shown = {}

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:28s} {detail}")
        if not passed:
            self.failures += 1

    # Port failures are all counted, and the first few of a group printed.
    def port(self, group, name, detail, limit=20):
        self.failures += 1
        self.shown[group] = self.shown.get(group, 0) + 1
        if self.shown[group] <= limit:
            print(f"FAIL  {group} {name:22s} {detail}")


# ----------------------------------------------------------------------------
# Damaged views
# ----------------------------------------------------------------------------

def read_damage(path):
    edits = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "shift_arc" and len(words) == 5:
            edits.append(("shift_arc", words[1], words[2], words[3], float(words[4])))
        elif words[0] == "move_pin" and len(words) == 3:
            edits.append(("move_pin", words[1], words[2]))
        else:
            sys.exit(f"check_abstract: bad line {number} in {path}: {line.strip()}")
    return edits


def shift_arc(text, pin, timing_type, amount):
    """Adds amount to every value of one timing group of one pin."""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"check_abstract: damage names no pin {pin}")
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    block = text[start:end]
    group = re.search(r"timing\(\) \{(?:(?!timing\(\)).)*?timing_type : " + re.escape(timing_type)
                      + r";(?:(?!timing\(\)).)*?\n      \}", block, re.S)
    if not group:
        sys.exit(f"check_abstract: damage names no {timing_type} arc on {pin}")
    shifted = re.sub(r'values\("([^"]*)"\)',
                     lambda found: 'values("' + ",".join(f"{float(value) + amount:.5f}"
                                                           for value in found[1].split(",")) + '")',
                     group[0])
    block = block[:group.start()] + shifted + block[group.end():]
    return text[:start] + block + text[end:]


def move_pin(text, pin, edge, width, height):
    """Puts the pin's shapes at the middle of another edge."""
    found = re.search(r"(  PIN " + re.escape(pin) + r"\n.*?\n  END " + re.escape(pin) + r"\n)", text, re.S)
    if not found:
        sys.exit(f"check_abstract: damage names no LEF pin {pin}")
    box = {"west":  (0.0, height / 2, 0.084, height / 2 + 0.024),
           "east":  (width - 0.084, height / 2, width, height / 2 + 0.024),
           "south": (width / 2, 0.0, width / 2 + 0.024, 0.084),
           "north": (width / 2, height - 0.084, width / 2 + 0.024, height)}[edge]
    moved = re.sub(r"RECT\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+", "RECT  %g %g %g %g" % box, found[1])
    return text[:found.start()] + moved + text[found.end():]


def damaged_views(args, design):
    """Copies the views into the run folder, with the case's edits."""
    views = os.path.join(args.out, "views")
    os.makedirs(views, exist_ok=True)
    for name in os.listdir(args.views):
        if name.endswith((".lib", ".lef")):
            shutil.copy(os.path.join(args.views, name), views)
    for edit in read_damage(args.damage):
        if edit[0] == "shift_arc":
            path = os.path.join(views, f"{design}_{edit[1]}.lib")
            text = shift_arc(open(path).read(), edit[2], edit[3], edit[4])
        else:
            path = os.path.join(views, f"{design}.lef")
            text = open(path).read()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
            text = move_pin(text, edit[1], edit[2], float(size[1]), float(size[2]))
        open(path, "w").write(text)
    return views


# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------

def box_edge(box, width, height):
    edges = []
    if box.xMin() == 0:
        edges.append("west")
    if box.xMax() == width:
        edges.append("east")
    if box.yMin() == 0:
        edges.append("south")
    if box.yMax() == height:
        edges.append("north")
    return edges


def check_lef(report, tech_lef, lef, design, model_pins, pin_rows):
    db = odb.dbDatabase.create()
    odb.read_lef(db, tech_lef)
    library = odb.read_lef(db, lef)
    report.check("lef read", db.getTech() is not None and library is not None,
                 f"{os.path.basename(lef)} beside the kit's technology LEF")
    master = db.findMaster(design)
    report.check("lef macro", master is not None and master.getType() == "BLOCK",
                 f"{design}, class {master.getType() if master else 'none'}")
    if master is None:
        return
    width, height = master.getWidth(), master.getHeight()
    units = db.getTech().getDbUnitsPerMicron()
    report.check("lef outline", width > 0 and height > 0, f"{width / units:.3f} by {height / units:.3f} um")

    signals = set()
    for mterm in master.getMTerms():
        name = mterm.getName()
        boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        layers = {box.getTechLayer().getName() for box in boxes if box.getTechLayer()}
        if name in SUPPLY_PINS:
            report.check(f"lef supply {name}",
                         mterm.getSigType() == SUPPLY_PINS[name] and layers == {SUPPLY_LAYER},
                         f"{mterm.getSigType().lower()}, {len(boxes)} shapes on {', '.join(sorted(layers))}")
            continue
        signals.add(name)
        base = name.split("[")[0]
        for box in boxes[:1]:
            for edge in box_edge(box, width, height):
                along = (box.yMin() + box.yMax()) / 2 if edge in ("west", "east") else (box.xMin() + box.xMax()) / 2
                pin_rows.setdefault((edge, box.getTechLayer().getName(), base), []).append(along / units)
        expected = next((edge for pattern, edge in PIN_EDGES.items() if fnmatch.fnmatch(base, pattern)), None)
        edges = {edge for box in boxes for edge in box_edge(box, width, height)}
        if not boxes or expected not in edges or len(edges) != 1:
            report.port("lef pin edge", name, f"on {', '.join(sorted(edges)) or 'no edge'}, wants {expected}")
        if not layers or not layers <= SIGNAL_LAYERS:
            report.port("lef pin layer", name, f"on {', '.join(sorted(layers)) or 'no layer'}")
    for name in SUPPLY_PINS:
        if master.findMTerm(name) is None:
            report.check(f"lef supply {name}", False, "missing")
    report.check("lef pins", signals == model_pins,
                 f"{len(signals)} signal pins, {len(model_pins)} in the timing models, "
                 f"{len(signals ^ model_pins)} differ")

    covered = {}
    for box in master.getObstructions():
        layer = box.getTechLayer().getName() if box.getTechLayer() else ""
        covered[layer] = covered.get(layer, 0) + box.getDX() * box.getDY()
    outline = width * height
    for layer in OBSTRUCTED_LAYERS:
        share = covered.get(layer, 0) / outline
        report.check(f"lef obstruction {layer}", share >= OBSTRUCTION_SHARE, f"{100 * share:.1f}% of the outline")
    report.check(f"lef obstruction {SUPPLY_LAYER}", SUPPLY_LAYER not in covered,
                 "none, the top reaches the supply pins" if SUPPLY_LAYER not in covered
                 else f"{100 * covered[SUPPLY_LAYER] / outline:.1f}% of the outline")


# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

def model_ports(text):
    """Signal ports of the model's cell in order: (name, direction, msb, lsb).

    The model lists the supplies as plain pins without arcs, and they are
    left out here."""
    widths = {found[1]: (int(found[2]), int(found[3])) for found in
              re.finditer(r'type \("(\w+)"\) \{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', text)}
    ports, bits = [], set()
    for found in re.finditer(r'^    (bus|pin)\("([^"]+)"\) \{\n(?:\s*bus_type : \w+;\n)?\s*direction : (\w+);',
                             text, re.M):
        kind, name, direction = found.groups()
        if name in SUPPLY_PINS or (kind == "pin" and "[" in name):
            continue
        if kind == "bus":
            msb, lsb = widths[name]
            ports.append((name, direction, msb, lsb))
            bits.update(f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1))
        else:
            ports.append((name, direction, None, None))
            bits.add(name)
    return ports, bits


def write_wrapper(path, design, ports):
    declarations = [f"  {direction} {'' if msb is None else f'[{msb}:{lsb}] '}{name}"
                    for name, direction, msb, lsb in ports]
    connections = [f"    .{name}({name})" for name, _, _, _ in ports]
    with open(path, "w") as sink:
        sink.write("module abstract_top (\n" + ",\n".join(declarations) + "\n);\n")
        sink.write(f"  {design} u_block (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


def read_slacks(path):
    slacks = {}
    for line in open(path):
        port, clock, check, slack = line.split()
        slacks[(port, clock, check)] = float(slack)
    return slacks


def read_flat(prefix):
    """Ports, port slacks, reference clock arrivals and the constraints as read."""
    ports = {}
    for line in open(prefix + ".ports"):
        name, direction, connected = line.split()
        ports[name] = (direction, connected == "1")
    clocks = {}
    for line in open(prefix + ".clocks"):
        clock, late, early, nominal_late, nominal_early, port_late, port_early, pin = line.split()
        clocks[clock] = dict(pin=pin, late=float(late), early=float(early),
                             nominal_late=float(nominal_late), nominal_early=float(nominal_early),
                             port_late=float(port_late), port_early=float(port_early))
    return ports, read_slacks(prefix + ".slacks"), clocks, open(prefix + ".sdc").read()


DELAY = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay"
                   r"(?: -reference_pin \[get_pins \{(.+?)\}\])? \[get_ports \{(.+?)\}\]$")


def budgets(sdc):
    """Port delays as read: {port: {(kind, side, clock): (value, reference pin)}}."""
    found = {}
    for line in commands(sdc):
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        parsed = DELAY.match(line)
        if not parsed:
            raise ValueError(f"unparsed line: {line}")
        kind, value, clock, side, pin, port = parsed.groups()
        found.setdefault(port, {})[(kind, side, clock)] = (float(value), pin)
    return found


def derates(sdc):
    found = {}
    for side in ("early", "late"):
        values = re.findall(r"^set_timing_derate -(?:cell_delay -|net_delay -)?" + side + r" ([\d.]+)$", sdc, re.M)
        if not values or len(set(values)) != 1:
            raise ValueError(f"no single design-wide {side} derate")
        found[side] = float(values[0])
    return found


def tolerances(sdc):
    """Allowed difference of top and flat slack for each clock (ps).

    The bound dates from models with nominal delays, whose top missed 5%
    of each port's own data path and 5% of its register's distance from
    the mean clock arrival, which sign-off bounds at 5% of the period. The
    models now carry the derates, and the bound is kept. What is left
    between top and flat: the block's port net is one lumped capacitance
    at the top, where the flat timing sees its resistance; net delays are
    not derated in the models; and each arc is written at one input slew."""
    periods = re.findall(r"^create_clock -name (\S+) -period ([\d.]+)", sdc, re.M)
    if not periods:
        raise ValueError("no clock")
    return {name: TOLERANCE_PS + TOLERANCE_PERIOD * float(period) for name, period in periods}


def insertion(clock):
    """Clock arrival from the block's clock pin to add to each budget at the top.

    The models carry the derates of the block's own paths, its clock tree
    among them, so each budget gets the derated arrival at its reference
    register as sign-off times it: the late one for late paths, the early
    one for early paths, less the clock port driver's share, which the top
    times itself."""
    late = clock["late"] - clock["port_late"]
    early = clock["early"] - clock["port_early"]
    return {
        ("input", "max"):  late,
        ("input", "min"):  early,
        ("output", "max"): late,
        ("output", "min"): early,
    }


EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_clock_groups")


def commands(sdc):
    """The SDC's commands, each joined from its continued lines."""
    return sdc.replace("\\\n", " ").splitlines()


def top_script(path, sdc, found, clocks, derate, driver_lib, model, wrapper, slacks):
    """The top: the late model for late paths, the early model for early ones."""
    early_model = re.sub(r"\.lib$", "_min.lib", model)
    lines = [f"source {os.path.join(os.path.dirname(os.path.abspath(__file__)), 'check_abstract_slacks.tcl')}",
             f"read_liberty {driver_lib}", f"read_liberty -max {model}", f"read_liberty -min {early_model}",
             f"read_verilog {wrapper}", "link_design abstract_top"]
    skipped = 0
    for line in commands(sdc):
        if line.startswith(("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis")):
            lines.append(line)
        elif line.startswith(EXCEPTIONS):
            if re.search(r"get_(pins|cells|nets)", line):
                skipped += 1
            else:
                lines.append(line)
    driver = re.findall(r"^set_driving_cell -lib_cell (\S+) -pin \{?(\w+)\}?", sdc, re.M)
    loads = re.findall(r"^set_load -pin_load ([\d.]+) \[get_ports", sdc, re.M)
    if len(set(driver)) != 1 or len(set(loads)) != 1:
        raise ValueError("no single port driver and output load")
    lines.append(f"set_driving_cell -lib_cell {driver[0][0]} -pin {driver[0][1]} [all_inputs]")
    lines.append(f"set_load {loads[0]} [all_outputs]")
    lines.append("set_operating_conditions -analysis_type on_chip_variation")
    lines.append(f"set_timing_derate -early {derate['early']}")
    lines.append(f"set_timing_derate -late {derate['late']}")
    # The models hold derated delays already.
    lines.append("set_timing_derate -cell_delay -early 1.0 [get_cells u_block]")
    lines.append("set_timing_derate -cell_delay -late 1.0 [get_cells u_block]")
    for port, sides in sorted(found.items()):
        for (kind, side, clock), (value, pin) in sorted(sides.items()):
            if pin is not None and pin != clocks[clock]["pin"]:
                raise ValueError(f"{port} counts from {pin}, not from {clocks[clock]['pin']}")
            driver_share = clocks[clock]["port_late" if side == "max" else "port_early"] if pin else 0.0
            shift = driver_share + insertion(clocks[clock])[(kind, side)] if pin else 0.0
            delay = value + shift if kind == "input" else value - shift
            lines.append(f"set_{kind}_delay {delay:.4f} -clock {clock} -{side} -add_delay [get_ports {{{port}}}]")
    lines.append(f"port_slacks {slacks}")
    with open(path, "w") as sink:
        sink.write("\n".join(lines) + "\n")
    return skipped


def compare(report, group, ports, flat, top, found, allowed):
    """Top against flat slack of every budgeted port within its clock.

    Returns the differences of each check and the count of budgeted ports
    whose paths all cross to another clock."""
    differences = {"setup": [], "hold": []}
    crossing = 0
    for port in sorted(found):
        if port not in ports:
            report.port(group, port, "budgeted but not a port of the layout")
            continue
        direction, connected = ports[port]
        if not connected:
            extra = [key for key in top if key[0] == port]
            if extra:
                report.port(group, port, f"unconnected in the layout, but timed at the top ({extra[0][1]})")
            continue
        compared = False
        for clock in sorted({clock for _, _, clock in found[port]}):
            for check in ("setup", "hold"):
                key = (port, clock, check)
                if key not in flat and key not in top:
                    continue
                if key not in flat or key not in top:
                    report.port(f"{group} {check}", port, f"{clock} path in the "
                                f"{'top' if key in top else 'flat'} timing only")
                    continue
                compared = True
                difference = top[key] - flat[key]
                differences[check].append((difference, port, clock))
                if abs(difference) > allowed[clock]:
                    report.port(f"{group} {check}", port,
                                f"flat {flat[key]:8.1f}  top {top[key]:8.1f}  ({difference:+.1f} ps)")
        crossing += not compared
    return differences, crossing


def check_timing(report, args, views, design, mode, corner, wrapper, clock_rows):
    group = f"{mode} {corner}"
    model = os.path.join(views, f"{design}_{mode}_{corner}.lib")
    prefix = os.path.join(args.flat, f"{mode}_{corner}")
    ports, flat, clocks, sdc = read_flat(prefix)
    found = budgets(sdc)
    derate = derates(sdc)
    for clock in sorted(clocks):
        shifts = insertion(clocks[clock])
        clock_rows.append((mode, corner, clock, [shifts[("input", "max")], shifts[("input", "min")]]))

    script = os.path.join(args.out, f"top_{mode}_{corner}.tcl")
    slacks = os.path.join(args.out, f"top_{mode}_{corner}.slacks")
    if os.path.exists(slacks):
        os.remove(slacks)
    skipped = top_script(script, sdc, found, clocks, derate, args.driver_lib[corner], model, wrapper, slacks)
    log = os.path.join(args.out, f"top_{mode}_{corner}.log")
    with open(log, "w") as sink:
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], stdout=sink,
                             stderr=subprocess.STDOUT, timeout=STA_TIMEOUT_S)
    errors = [line for line in open(log) if line.startswith("Error")]
    if run.returncode != 0 or errors or not os.path.exists(slacks):
        report.check(f"{group} top timing", False, f"sta failed, see {log}")
        return

    allowed = tolerances(sdc)
    differences, crossing = compare(report, group, ports, flat, read_slacks(slacks), found, allowed)
    for check in ("setup", "hold"):
        values = differences[check]
        if not values:
            report.check(f"{group} {check}", False, "no port compared")
            continue
        for clock in sorted({clock for _, _, clock in values}):
            within = [value for value in values if value[2] == clock]
            worst = max(within, key=lambda item: abs(item[0]))
            spread = f"{min(within)[0]:+.1f} to {max(within)[0]:+.1f} ps"
            report.check(f"{group} {check} {clock}", abs(worst[0]) <= allowed[clock],
                         f"{len(within):4d} ports, top minus flat {spread} (at most {allowed[clock]:.1f}), "
                         f"worst {worst[1]}")
    notes = [f"{crossing} budgeted ports without a path within their clock"] if crossing else []
    if skipped:
        notes.append(f"{skipped} exceptions on inner pins left out of the top")
    if notes:
        print(f"note  {group}: {', '.join(notes)}")


# ----------------------------------------------------------------------------
# Tables for the integration notes
# ----------------------------------------------------------------------------

def rst_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    body = [f".. table:: {title}", "", "   " + rule, "   " + line(header), "   " + rule]
    body += ["   " + line(row) for row in rows] + ["   " + rule, ""]
    return "\n".join(body)


EDGE_ORDER = {"west": 0, "east": 1, "south": 2, "north": 3}


def write_tables(out, pin_rows, clock_rows):
    header = ".. Generated by scripts/check_abstract.py. Do not edit.\n\n"
    rows = [(edge.capitalize(), layer, f"``{base}``", len(along), f"{min(along):.3f}", f"{max(along):.3f}")
            for (edge, layer, base), along in sorted(pin_rows.items(),
                                                     key=lambda item: (EDGE_ORDER[item[0][0]], item[0][2]))]
    with open(os.path.join(out, "pins.rst"), "w") as sink:
        sink.write(header + rst_table("Signal pins", ("Edge", "Layer", "Port", "Pins", "From (um)", "To (um)"), rows))
    rows = [(mode, corner, clock) + tuple(f"{value:.1f}" for value in values)
            for mode, corner, clock, values in clock_rows]
    with open(os.path.join(out, "clocks.rst"), "w") as sink:
        sink.write(header + rst_table("Clock arrival for the port budgets (ps)",
                                      ("Mode", "Corner", "Clock", "Late", "Early"), rows))

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the LEF and Liberty views")
    parser.add_argument("--flat", required=True, help="folder of the flat reports")
    parser.add_argument("--out", required=True, help="run folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--driver-lib", action="append", default=[], help="CORNER=Liberty of the port driver")
    parser.add_argument("--damage", help="edits for a damaged copy of the views")
    args = parser.parse_args()
    args.driver_lib = dict(item.split("=", 1) for item in args.driver_lib)
    os.makedirs(args.out, exist_ok=True)

    report = Report()
    views = damaged_views(args, args.design) if args.damage else args.views
    modes, corners = args.modes.split(), args.corners.split()

    first = open(os.path.join(views, f"{args.design}_{modes[0]}_{corners[0]}.lib")).read()
    ports, bits = model_ports(first)
    wrapper = os.path.join(args.out, "abstract_top.v")
    write_wrapper(wrapper, args.design, ports)

    pin_rows = {}
    check_lef(report, args.tech_lef, os.path.join(views, f"{args.design}.lef"), args.design, bits, pin_rows)

    clock_rows = []
    for mode in modes:
        for corner in corners:
            model = open(os.path.join(views, f"{args.design}_{mode}_{corner}.lib")).read()
            if model_ports(model)[1] != bits:
                report.check(f"{mode} {corner} model pins", False, "differ from the first model's")
            try:
                check_timing(report, args, views, args.design, mode, corner, wrapper, clock_rows)
            except (OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
                report.check(f"{mode} {corner} top timing", False, str(error))

    write_tables(args.out, pin_rows, clock_rows)
    print()
    print("Clock arrival from the clock pin at the reference register, with the derates (ps)")
    print(f"{'mode':8s} {'corner':6s} {'clock':10s} {'late':>9s} {'early':>9s}")
    for mode, corner, clock, values in clock_rows:
        print(f"{mode:8s} {corner:6s} {clock:10s} " + " ".join(f"{value:9.1f}" for value in values))
    print()
    print(f"{'FAIL' if report.failures else 'PASS'}  {report.failures} failures")
    sys.exit(1 if report.failures else 0)


main()
