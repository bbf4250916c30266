#!/usr/bin/env -S openroad -python -exit
# ============================================================================
# check_floorplan.py : floorplan, pins and scan chains against their targets
# ============================================================================

import argparse
import fnmatch
import re
import sys

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

CORE_WIDTH_UM             = 177.984
CORE_HEIGHT_UM            = 248.400
CORE_MARGIN_UM            = 2.16
DIE_AREA_LIMIT_UM2        = 46100.0
# The outline was sized at 54% starting utilization from the frozen RTL
# and is fixed from then on (architecture, floorplan). An RTL change after
# freeze keeps the outline, so its cells may raise the figure: up to
# 3 points (about 5.5% more cell area) are taken inside the frozen outline,
# and a larger rise would call for a new outline. The sum per credit
# balance and the copied replay pair select (design review C14) raised it
# from 54.0% to 55.9%.
UTILIZATION_PCT           = 54.0
UTILIZATION_BELOW_PCT     = 1.0
UTILIZATION_ABOVE_PCT     = 3.0
REPLAY_GAP_MIN_UM         = 1.0
ROW_GRID_UM               = 2.16
LINK_BAND_UM              = 25.0
SWITCH_BAND_UM            = 20.0
SCAN_CHAINS               = 16
SCAN_BALANCE_PCT          = 5.0
TOP_SIGNAL_LAYER          = "M7"
CENTRE_TOLERANCE          = 0.10
CORE_CLOCK_TOLERANCE      = 0.10
PORT_REGISTER_REACH_UM    = 20.0
M4_PITCH_UM               = 0.048
SLVT_LIMIT_PCT            = 25.0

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
SETTING_EDGES = {"PINS_WEST": "west", "PINS_EAST": "east", "PINS_SOUTH": "south"}

REGFILE      = "fakeregfile_64x64"
RAM          = "fakeram7_256x256"
BUFFERS      = ("BUF", "HB")
CLOCK_PASSES = ("BUF", "HB", "INV", "CKINV")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:28s} {detail}")
        if not passed:
            self.failures += 1


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def read_settings(paths):
    """Plain assignments of make files, later files overriding earlier ones."""
    settings = {}
    for path in paths:
        text = open(path).read().replace("\\\n", " ")
        for line in text.splitlines():
            found = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if found and not line.lstrip().startswith("#"):
                settings[found[1]] = found[2]
    return settings


def check_settings(report, settings):
    def number(name):
        try:
            return float(settings.get(name, "nan"))
        except ValueError:
            return float("nan")

    outline = [number("CORE_WIDTH"), number("CORE_HEIGHT"), number("CORE_MARGIN")]
    report.check("settings outline", outline == [CORE_WIDTH_UM, CORE_HEIGHT_UM, CORE_MARGIN_UM],
                 f"CORE_WIDTH {settings.get('CORE_WIDTH')}, CORE_HEIGHT {settings.get('CORE_HEIGHT')}, "
                 f"CORE_MARGIN {settings.get('CORE_MARGIN')} (target {CORE_WIDTH_UM:.3f}, {CORE_HEIGHT_UM:.3f}, {CORE_MARGIN_UM:g})")
    gap = number("MACRO_REPLAY_GAP")
    steps = gap / ROW_GRID_UM
    report.check("settings replay gap", gap >= REPLAY_GAP_MIN_UM and abs(steps - round(steps)) < 1e-6,
                 f"MACRO_REPLAY_GAP {settings.get('MACRO_REPLAY_GAP')} (at least {REPLAY_GAP_MIN_UM:g}, "
                 f"a multiple of {ROW_GRID_UM:g})")
    report.check("settings link band", number("LINK_BAND_WIDTH") == LINK_BAND_UM,
                 f"LINK_BAND_WIDTH {settings.get('LINK_BAND_WIDTH')} (target {LINK_BAND_UM:g})")
    report.check("settings switch band", number("SWITCH_BAND_WIDTH") == SWITCH_BAND_UM,
                 f"SWITCH_BAND_WIDTH {settings.get('SWITCH_BAND_WIDTH')} (target {SWITCH_BAND_UM:g})")
    report.check("settings scan chains", number("SCAN_CHAINS") == SCAN_CHAINS,
                 f"SCAN_CHAINS {settings.get('SCAN_CHAINS')} (target {SCAN_CHAINS})")
    report.check("settings scan balance", number("SCAN_BALANCE_PCT") <= SCAN_BALANCE_PCT,
                 f"SCAN_BALANCE_PCT {settings.get('SCAN_BALANCE_PCT')} (at most {SCAN_BALANCE_PCT:g})")
    top = settings.get("MAX_ROUTING_LAYER", "")
    report.check("settings routing layers", top == TOP_SIGNAL_LAYER,
                 f"MAX_ROUTING_LAYER {top or 'unset'} (target {TOP_SIGNAL_LAYER})")

    wrong = []
    for name, edge in SETTING_EDGES.items():
        for pattern in settings.get(name, "").split():
            wanted = next((side for key, side in PIN_EDGES.items() if fnmatch.fnmatchcase(pattern, key)), None)
            if wanted != edge:
                wrong.append(f"{pattern} on {edge} (target {wanted or 'none'})")
    if settings.get("PINS_NORTH", "").strip():
        wrong.append(f"PINS_NORTH {settings['PINS_NORTH']} (target none)")
    report.check("settings pin sides", not wrong, "; ".join(wrong) or "pcs_ west, sw_ east, the rest south")


# ----------------------------------------------------------------------------
# Database helpers
# ----------------------------------------------------------------------------

def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


def area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(rect, dbu, grow=0.0):
    return (rect.xMin() / dbu - grow, rect.yMin() / dbu - grow, rect.xMax() / dbu + grow, rect.yMax() / dbu + grow)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(inst):
    """The instance or port that a clock pin is fed from, past buffers, inverters and clock gates."""
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return "port"
        source = driver(net)
        if source is None:
            return ""
        cell = source.getInst()
        master = cell.getMaster().getName()
        if master.startswith("ICG"):
            net = cell.findITerm("CLK").getNet()
        elif master.startswith(CLOCK_PASSES):
            net = cell.findITerm("A").getNet()
        else:
            return plain(cell.getName()).split(".")[0]
    return ""


# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

def check_floorplan(report, block):
    dbu = block.getDbUnitsPerMicron()
    core = box(block.getCoreArea(), dbu)
    width, height = core[2] - core[0], core[3] - core[1]
    die = box(block.getDieArea(), dbu)
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    exact = (abs(width - CORE_WIDTH_UM) < 0.5 / dbu and abs(height - CORE_HEIGHT_UM) < 0.5 / dbu
             and all(abs(margin - CORE_MARGIN_UM) < 0.5 / dbu for margin in margins))
    report.check("floorplan outline", exact and die_area <= DIE_AREA_LIMIT_UM2,
                 f"core {width:.3f} x {height:.3f} um, die {die_area:.0f} um2 "
                 f"(target {CORE_WIDTH_UM:.3f} x {CORE_HEIGHT_UM:.3f}, margin {CORE_MARGIN_UM:g}, die at most {DIE_AREA_LIMIT_UM2:.0f})")
    used = sum(area(inst.getMaster(), dbu) for inst in block.getInsts())
    utilization = 100.0 * used / (width * height)
    report.check("floorplan utilization",
                 UTILIZATION_PCT - UTILIZATION_BELOW_PCT <= utilization <= UTILIZATION_PCT + UTILIZATION_ABOVE_PCT,
                 f"{utilization:.2f} % (target {UTILIZATION_PCT:g}, from {UTILIZATION_PCT - UTILIZATION_BELOW_PCT:g} "
                 f"to {UTILIZATION_PCT + UTILIZATION_ABOVE_PCT:g})")


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

def check_macros(report, block, settings):
    dbu = block.getDbUnitsPerMicron()
    grid = block.getDataBase().getTech().getManufacturingGrid()
    core = box(block.getCoreArea(), dbu)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report.check("macro count", len(macros) == 24, f"{len(macros)} macros (target 24)")

    illegal = []
    for inst in macros:
        name, outline = plain(inst.getName()), box(inst.getBBox(), dbu)
        x, y = inst.getLocation()
        if not (core[0] <= outline[0] and outline[2] <= core[2] and core[1] <= outline[1] and outline[3] <= core[3]):
            illegal.append(f"{name} outside the core")
        if x % grid or y % grid:
            illegal.append(f"{name} off the manufacturing grid")
        if abs(y / dbu / M4_PITCH_UM - round(y / dbu / M4_PITCH_UM)) > 1e-6:
            illegal.append(f"{name} pins off the M4 tracks")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            illegal.append(f"{name} is {inst.getPlacementStatus()}, not fixed")
    for i, first in enumerate(macros):
        for second in macros[i + 1:]:
            if overlaps(box(first.getBBox(), dbu), box(second.getBBox(), dbu)):
                illegal.append(f"{plain(first.getName())} overlaps {plain(second.getName())}")
    report.check("macro legality", not illegal, "; ".join(illegal[:5]) or "inside the core, on grid, apart")

    def group(master, pattern):
        return sorted((inst for inst in macros if inst.getMaster().getName() == master
                       and fnmatch.fnmatchcase(plain(inst.getName()), pattern)), key=lambda inst: inst.getLocation()[1])

    rx = group(REGFILE, settings["MACRO_RX_FIFO"])
    tx = group(REGFILE, settings["MACRO_TX_FIFO"])
    context = group(REGFILE, settings["MACRO_CONTEXT"])
    west = group(RAM, settings["MACRO_REPLAY_PAIR0"])
    east = group(RAM, settings["MACRO_REPLAY_PAIR1"])
    counts = [len(rx), len(tx), len(context), len(west), len(east)]
    report.check("macro groups", counts == [8, 8, 4, 2, 2], f"rx, tx, context, pair 0, pair 1: {counts} (target [8, 8, 4, 2, 2])")
    if counts != [8, 8, 4, 2, 2]:
        return

    def outline(inst):
        return box(inst.getBBox(), dbu)

    wrong = []
    for name, members, orient in (("rx FIFO", rx, "R0"), ("tx FIFO", tx, "MY"), ("context", context, "R0"),
                                  ("pair 0", west, "R0"), ("pair 1", east, "MY")):
        for inst in members:
            if inst.getOrient() != orient:
                wrong.append(f"{name} {plain(inst.getName())} is {inst.getOrient()} (target {orient})")
    report.check("macro orientation", not wrong, "; ".join(wrong[:4]) or "rx pins west, tx east, pair 0 west, pair 1 east")

    wrong = []
    rx_x, tx_x = outline(rx[0])[0], outline(tx[0])[0]
    if abs(rx_x - core[0] - LINK_BAND_UM) > 0.06:
        wrong.append(f"rx column {rx_x - core[0]:.3f} um from the west core edge (target {LINK_BAND_UM:g})")
    if abs(tx_x - outline(rx[0])[2]) > 0.06:
        wrong.append("tx column not back to back with the rx column")
    for name, members in (("rx", rx), ("tx", tx)):
        if abs(outline(members[0])[1] - core[1]) > M4_PITCH_UM:
            wrong.append(f"{name} column not flush with the south core edge")
        if len({round(outline(inst)[0], 3) for inst in members}) != 1:
            wrong.append(f"{name} column not aligned")
        gaps = [outline(upper)[1] - outline(lower)[3] for lower, upper in zip(members, members[1:])]
        if max(gaps) > M4_PITCH_UM:
            wrong.append(f"{name} column has a gap of {max(gaps):.3f} um")
    fifo_east = outline(tx[0])[2]
    replay_west = min(outline(inst)[0] for inst in west)
    for inst in context:
        shape = outline(inst)
        if not (fifo_east < shape[0] and shape[2] < replay_west):
            wrong.append(f"context {plain(inst.getName())} not between the FIFO columns and the replay block")
        if shape[3] > (core[1] + core[3]) / 2 + 0.01:
            wrong.append(f"context {plain(inst.getName())} not in the south half")
    replay = [outline(inst) for inst in west + east]
    centre = ((min(s[0] for s in replay) + max(s[2] for s in replay)) / 2, (min(s[1] for s in replay) + max(s[3] for s in replay)) / 2)
    width, height = core[2] - core[0], core[3] - core[1]
    if abs(centre[0] - (core[0] + core[2]) / 2) > CENTRE_TOLERANCE * width or abs(centre[1] - (core[1] + core[3]) / 2) > CENTRE_TOLERANCE * height:
        wrong.append(f"replay block centred at ({centre[0]:.1f}, {centre[1]:.1f}), off the core centre")
    if max(outline(inst)[2] for inst in west) > min(outline(inst)[0] for inst in east) + 0.06:
        wrong.append("pair 0 is not west of pair 1")
    gap = float(settings.get("MACRO_REPLAY_GAP", "nan"))
    for name, (lower, upper) in (("pair 0", west), ("pair 1", east)):
        apart = outline(upper)[1] - outline(lower)[3]
        if not abs(apart - gap) < M4_PITCH_UM:
            wrong.append(f"{name} macros {apart:.3f} um apart (target {gap:g})")
    if max(s[2] for s in replay) > core[2] - SWITCH_BAND_UM:
        wrong.append("replay block reaches into the switch band")
    report.check("macro regions", not wrong, "; ".join(wrong[:4]) or "FIFO columns, context banks and replay block in place")


def check_keepouts(report, block, settings):
    dbu = block.getDbUnitsPerMicron()
    halo = float(settings["MACRO_HALO"])
    zones = [(plain(inst.getName()), box(inst.getBBox(), dbu, halo - 0.001)) for inst in block.getInsts() if inst.getMaster().isBlock()]
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        shape = box(inst.getBBox(), dbu)
        for name, zone in zones:
            if overlaps(shape, zone):
                intruders.append(f"{plain(inst.getName())} in the keep-out of {name}")
    report.check("macro keep-outs", not intruders, "; ".join(intruders[:3]) or f"no cell within {halo:g} um of a macro")


# ----------------------------------------------------------------------------
# Pins and supplies
# ----------------------------------------------------------------------------

def check_pins(report, block, settings):
    dbu = block.getDbUnitsPerMicron()
    die = box(block.getDieArea(), dbu)
    core = box(block.getCoreArea(), dbu)
    top = block.getDataBase().getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    wrong, layers, where = [], [], {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins:
            wrong.append(f"{name} is not placed")
            continue
        shape = pins[0].getBoxes()[0]
        level = shape.getTechLayer().getRoutingLevel()
        if level > top or level < 1:
            layers.append(f"{name} on {shape.getTechLayer().getName()}")
        x0, y0, x1, y1 = box(shape, dbu)
        edge = "west" if x0 <= die[0] else "east" if x1 >= die[2] else "south" if y0 <= die[1] else "north" if y1 >= die[3] else "inside"
        where[name] = ((x0 + x1) / 2, edge)
        wanted = next((side for key, side in PIN_EDGES.items() if fnmatch.fnmatchcase(name, key)), "none")
        if edge != wanted:
            wrong.append(f"{name} on the {edge} edge (target {wanted})")
    report.check("pin sides", not wrong, "; ".join(wrong[:4]) or "pcs_ west, sw_ east, the rest south, none north")
    report.check("pin layers", not layers, "; ".join(layers[:4]) or f"every signal pin on M1 to {TOP_SIGNAL_LAYER}")

    wrong = []
    link = where.get("link_clk", (None, ""))
    if link[1] != "south" or link[0] > core[0] + LINK_BAND_UM:
        wrong.append(f"link_clk at {link} (target the south edge within the link band)")
    core_clock = where.get("core_clk", (None, ""))
    middle = (die[0] + die[2]) / 2
    if core_clock[1] != "south" or abs(core_clock[0] - middle) > CORE_CLOCK_TOLERANCE * (die[2] - die[0]):
        wrong.append(f"core_clk at {core_clock} (target the middle of the south edge)")
    report.check("clock pins", not wrong, "; ".join(wrong) or "link_clk south-west, core_clk mid-south")


def port_registers(bterm):
    """The registers that a port reaches through buffers and inverters."""
    inward = bterm.getIoType() == "INPUT"
    found, waiting = [], [bterm.getNet()]
    while waiting:
        net = waiting.pop()
        for iterm in net.getITerms():
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if master.startswith(("SDFH", "DFF")) and pin in ("D", "QN"):
                found.append(inst)
            elif master.startswith(BUFFERS + ("INV",)) and pin == ("A" if inward else "Y"):
                onward = inst.findITerm("Y" if inward else "A").getNet()
                if onward is not None:
                    waiting.append(onward)
    return found


def check_port_registers(report, block):
    dbu = block.getDbUnitsPerMicron()
    worst, far = (0.0, ""), []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if not name.startswith(("pcs_", "sw_")) or bterm.getNet() is None or not bterm.getBPins():
            continue
        x0, y0, x1, y1 = box(bterm.getBPins()[0].getBoxes()[0], dbu)
        for inst in port_registers(bterm):
            shape = box(inst.getBBox(), dbu)
            distance = ((shape[0] + shape[2] - x0 - x1) ** 2 + (shape[1] + shape[3] - y0 - y1) ** 2) ** 0.5 / 2
            worst = max(worst, (distance, name))
            if distance > PORT_REGISTER_REACH_UM:
                far.append(f"{name} {distance:.1f} um")
    report.check("port registers", not far, (f"{len(far)} beyond {PORT_REGISTER_REACH_UM:g} um: " + ", ".join(far[:4])) if far
                 else f"every PCS and switch port register within {PORT_REGISTER_REACH_UM:g} um, worst {worst[0]:.1f} um ({worst[1]})")


def check_supplies(report, block):
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind in ("POWER", "GROUND"):
                net = iterm.getNet()
                if net is None or net.getSigType() != kind:
                    loose.append(f"{plain(inst.getName())}/{iterm.getMTerm().getName()}")
    report.check("supply pins", not loose, "; ".join(loose[:4]) or "every supply pin on its net")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def successor(net):
    """The scan element or port that a net leads to, through buffers."""
    found, waiting, seen = [], [net], set()
    while waiting:
        current = waiting.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", inst))
            elif master.startswith("DLL") and pin == "D":
                found.append(("latch", inst))
            elif master.startswith(BUFFERS) and pin == "A":
                out = inst.findITerm("Y").getNet()
                if out is not None:
                    waiting.append(out)
    return found


def check_vt_mix(report, block, settings):
    limit = float(settings.get("SLVT_LIMIT_PCT", SLVT_LIMIT_PCT))
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE":
            continue
        cells += 1
        if master.getName().endswith("_SL"):
            slvt += 1
    share = 100.0 * slvt / cells if cells else 100.0
    report.check("vt mix", cells > 0 and share <= min(limit, SLVT_LIMIT_PCT),
                 f"{slvt} of {cells} standard cells SLVT, {share:.1f} % (at most {min(limit, SLVT_LIMIT_PCT):g})")


def check_chains(report, block, settings):
    flops = {inst.getId() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    no_end = settings.get("SCAN_NO_END", "*.stage1*")
    lengths, faults, covered = [], [], 0
    for chain in range(SCAN_CHAINS):
        start = block.findBTerm(f"scan_in[{chain}]")
        if start is None or start.getNet() is None:
            faults.append(f"scan_in[{chain}] drives nothing")
            lengths.append(0)
            continue
        net, count, domain, last, steps = start.getNet(), 0, None, None, 0
        pending_latch = False
        while True:
            steps += 1
            ahead = successor(net)
            if len(ahead) != 1:
                faults.append(f"chain {chain} branches or breaks after {count} flops ({len(ahead)} successors)")
                break
            kind, item = ahead[0]
            if kind == "port":
                if item != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends on {item}")
                if last is not None and fnmatch.fnmatchcase(plain(last.getName()), no_end):
                    faults.append(f"chain {chain} ends on synchronizer stage {plain(last.getName())}")
                break
            if kind == "latch":
                if last is not None and fnmatch.fnmatchcase(plain(last.getName()), no_end):
                    faults.append(f"chain {chain} leaves {domain} from synchronizer stage {plain(last.getName())}")
                pending_latch = True
                net = item.findITerm("Q").getNet()
                continue
            here = clock_root(item)
            if domain is not None and here != domain and not pending_latch:
                faults.append(f"chain {chain} changes from {domain} to {here} without a lockup latch")
            if domain is not None and here == domain and pending_latch:
                faults.append(f"chain {chain} has a lockup latch inside {here}")
            domain, last, pending_latch = here, item, False
            count += 1
            flops.discard(item.getId())
            net = item.findITerm("QN").getNet()
            if net is None or steps > 10 * len(flops) + 1000:
                faults.append(f"chain {chain} stops at {plain(item.getName())}")
                break
        lengths.append(count)
        covered += count
    enabled, waiting, seen = set(), [block.findBTerm("scan_en").getNet()], set()
    while waiting:
        net = waiting.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            if inst.getMaster().getName().startswith("SDFH") and pin == "SE":
                enabled.add(inst.getId())
            elif inst.getMaster().getName().startswith(BUFFERS) and pin == "A":
                waiting.append(inst.findITerm("Y").getNet())
    all_flops = {inst.getId() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    report.check("scan enable", enabled == all_flops, f"{len(enabled)} of {len(all_flops)} scan flops enabled by scan_en")
    report.check("scan chains", not faults, "; ".join(faults[:4]) or f"{SCAN_CHAINS} chains from scan_in[i] to scan_out[i]")
    report.check("scan coverage", not flops, f"{covered} scan flops on chains, {len(flops)} left off")
    spread = 100.0 * (max(lengths) - min(lengths)) / max(max(lengths), 1)
    report.check("scan balance", spread <= SCAN_BALANCE_PCT,
                 f"{min(lengths)} to {max(lengths)} flops a chain, {spread:.2f} % apart (at most {SCAN_BALANCE_PCT:g})")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True, nargs="+")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    arguments = parser.parse_args(sys.argv[1:])

    report = Report()
    settings = read_settings(arguments.settings)
    check_settings(report, settings)

    _, block = load(arguments.floorplan)
    check_floorplan(report, block)

    _, block = load(arguments.placed)
    check_macros(report, block, settings)
    check_keepouts(report, block, settings)
    check_pins(report, block, settings)
    check_port_registers(report, block)
    check_supplies(report, block)
    check_chains(report, block, settings)
    check_vt_mix(report, block, settings)

    print(f"{'FLOORPLAN PASS' if not report.failures else 'FLOORPLAN FAIL'} ({report.failures} failed)")
    sys.exit(1 if report.failures else 0)


main()
