#!/usr/bin/env python3
# ============================================================================
# check_scan.py : scan chain tracing and shift simulation of a netlist
# ============================================================================

import argparse
import random
import re
import sys
from pathlib import Path

from sim_common import CheckError, macro_models, require_tools, run, verilog_netlist, write_models

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/benches/scan_tb.sv"
SEED = 20
MARGIN_CYCLES = 16

# Each chain takes runs of equal bits, 1 to 64 long. Random bits in every
# cycle keep the functional logic toggling, which triples the run time.
LONGEST_RUN = 64

# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class Netlist:
    """A flat structural netlist. Net bits are keyed 'name' or 'name[i]', and
    constant bits as '<0>', '<1>' or '<x>'."""

    def __init__(self, text, top):
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.assigns = []
        self.parse(text, top)

    def parse(self, text, top):
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)

        modules = [i for i, token in enumerate(tokens) if token == "module"]
        start = next((i for i in modules if tokens[i + 1].lstrip("\\") == top), None)
        if start is None:
            raise CheckError(f"no module {top} in the netlist")
        position = tokens.index(";", start) + 1

        statement = []
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == "endmodule":
                return
            if token != ";":
                statement.append(token)
                continue
            if statement:
                self.statement(statement)
            statement = []
        raise CheckError(f"module {top} has no endmodule")

    def statement(self, tokens):
        keyword = tokens[0]
        if keyword in DECLARATIONS:
            rest = tokens[1:]
            bounds = None
            if rest and rest[0] == "[":
                close = rest.index("]")
                bounds = (int(rest[1]), int(rest[3]))
                rest = rest[close + 1:]
            for name in (token for token in rest if token != ","):
                name = name.lstrip("\\")
                if bounds:
                    self.ranges[name] = bounds
                if keyword == "input":
                    self.inputs.update(self.bits(name))
                elif keyword == "output":
                    self.outputs.update(self.bits(name))
        elif keyword == "assign":
            equal = tokens.index("=")
            left = self.expression(tokens[1:equal])
            right = self.expression(tokens[equal + 1:])
            if len(left) != len(right):
                raise CheckError(f"assign of unequal widths: {' '.join(tokens)}")
            self.assigns.extend(zip(left, right))
        else:
            self.instance(tokens)

    def instance(self, tokens):
        cell = tokens[0]
        position = 1
        if tokens[position] == "#":
            raise CheckError(f"parameterized instance of {cell}")
        name = tokens[position].lstrip("\\")
        if tokens[position + 1] != "(" or tokens[-1] != ")":
            raise CheckError(f"unparsed statement: {' '.join(tokens[:8])}")
        body = tokens[position + 2:-1]
        pins = {}
        i = 0
        while i < len(body):
            if body[i] == ",":
                i += 1
                continue
            if body[i] != "." or body[i + 2] != "(":
                raise CheckError(f"positional connection on {name}")
            pin = body[i + 1]
            depth = 0
            j = i + 2
            while True:
                depth += {"(": 1, ")": -1}.get(body[j], 0)
                if depth == 0:
                    break
                j += 1
            pins[pin] = body[i + 3:j]
            i = j + 1
        self.instances[name] = (cell, pins)

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def expression(self, tokens):
        """Bits of an expression, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{":
            if len(tokens) > 2 and tokens[1].isdigit() and tokens[2] == "{":
                return int(tokens[1]) * self.expression(tokens[2:-1])
            bits = []
            part = []
            depth = 0
            for token in tokens[1:-1]:
                depth += {"{": 1, "}": -1}.get(token, 0)
                if token == "," and depth == 0:
                    bits += self.expression(part)
                    part = []
                else:
                    part.append(token)
            return bits + self.expression(part)
        constant = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", tokens[0])
        if constant:
            return constant_bits(*constant.groups())
        name = tokens[0].lstrip("\\")
        if len(tokens) == 1:
            return self.bits(name)
        if tokens[1] == "[" and tokens[-1] == "]":
            if len(tokens) == 4:
                return [f"{name}[{tokens[2]}]"]
            if len(tokens) == 6 and tokens[3] == ":":
                high, low = int(tokens[2]), int(tokens[4])
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
        raise CheckError(f"unparsed expression: {' '.join(tokens)}")


def constant_bits(width, base, digits):
    digits = digits.replace("_", "").lower()
    if base.lower() == "b":
        bits = digits
    elif base.lower() == "h":
        bits = "".join("xxxx" if digit == "x" else format(int(digit, 16), "04b") for digit in digits)
    elif base.lower() == "o":
        bits = "".join(format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"<{bit}>" for bit in bits]


def output_pins(models_text):
    """Output pins of each cell or macro model."""
    outputs = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", models_text, re.S):
        names = set()
        for declaration in re.finditer(r"\boutput\s+(?:reg\s+|logic\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)\s*[;)]",
                                       match[2]):
            names.update(name.strip() for name in declaration[1].split(",") if name.strip())
        outputs[match[1]] = names
    return outputs


# ============================================================================
# Chains
# ============================================================================

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.latches = []
        self.buffers = 0
        self.inverters = 0
        self.inverted = False
        self.problem = None


def drivers(netlist, outputs):
    driven = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell not in outputs:
            raise CheckError(f"no model of {cell} ({name})")
        for pin in outputs[cell]:
            for bit in netlist.expression(pins.get(pin, [])):
                driven.setdefault(bit, []).append((name, pin))
    for left, right in netlist.assigns:
        driven.setdefault(left, []).append(("assign", right))
    return driven


def trace(netlist, driven, index):
    """Follows chain 'index' back from its scan_out bit to its scan_in bit."""
    chain = Chain(index)
    bit = f"scan_out[{index}]"
    seen = set()
    while True:
        if bit in seen:
            chain.problem = f"loop at {bit}"
            break
        seen.add(bit)
        if bit in netlist.inputs:
            if bit != f"scan_in[{index}]":
                chain.problem = f"reaches {bit}"
            break
        if bit.startswith("<"):
            chain.problem = f"tied to constant {bit[1:-1]}"
            break
        sources = driven.get(bit, [])
        if len(sources) != 1:
            chain.problem = f"{bit} has {len(sources)} drivers"
            break
        name, pin = sources[0]
        if name == "assign":
            bit = pin
            continue
        cell, pins = netlist.instances[name]
        base = cell.split("_ASAP7_")[0]
        if re.match(r"SDF[HL]x", base):
            chain.flops.append(name)
            chain.inverted ^= pin == "QN"
            source = "SI"
        elif re.match(r"D[HL]Lx", base):
            chain.latches.append(name)
            source = "D"
        elif re.match(r"(BUF|HB)", base):
            chain.buffers += 1
            source = "A"
        elif re.match(r"INV", base):
            chain.inverters += 1
            chain.inverted ^= True
            source = "A"
        else:
            chain.problem = f"driven by {cell} {name}"
            break
        connection = netlist.expression(pins.get(source, []))
        if len(connection) != 1:
            chain.problem = f"{name} has no {source} connection"
            break
        bit = connection[0]
    chain.flops.reverse()
    chain.latches.reverse()
    return chain


def trace_all(netlist, outputs):
    count = sum(1 for bit in netlist.outputs if bit.startswith("scan_out["))
    if count == 0 or count != sum(1 for bit in netlist.inputs if bit.startswith("scan_in[")):
        raise CheckError("scan_in and scan_out differ in width or are missing")
    driven = drivers(netlist, outputs)
    chains = [trace(netlist, driven, index) for index in range(count)]
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if re.match(r"SDF[HL]x", cell)}
    on_chains = [name for chain in chains for name in chain.flops]
    off_chains = sorted(scan_flops - set(on_chains))
    repeated = len(on_chains) - len(set(on_chains))
    return chains, off_chains, repeated


# ============================================================================
# Damage
# ============================================================================

def damage(text, chains, case):
    """Applies the edits of a case file to the netlist text. The positions
    count the scan flops of a chain from its scan_in."""
    for number, line in enumerate(Path(case).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[1].isdigit() or not fields[2].isdigit():
            raise CheckError(f"{case}:{number}: expected an edit, a chain and a position")
        edit, index, position = fields[0], int(fields[1]), int(fields[2])
        if index >= len(chains) or chains[index].problem or position + 1 >= len(chains[index].flops):
            raise CheckError(f"{case}:{number}: no flop {position} with a successor on chain {index}")
        flops = chains[index].flops
        if edit == "bypass":
            source = pin_text(text, flops[position], "SI")
            text = set_pin(text, flops[position + 1], "SI", source)
        elif edit == "scan_enable_low":
            text = set_pin(text, flops[position], "SE", "1'b0")
        else:
            raise CheckError(f"{case}:{number}: unknown edit {edit}")
        print(f"edit  {edit} on chain {index} at flop {position} ({flops[position]})")
    return text


def instance_pattern(name):
    return re.compile(r"(\s\\?" + re.escape(name) + r"\s*\()(.*?)(\)\s*;)", re.S)


def pin_text(text, name, pin):
    match = instance_pattern(name).search(text)
    connection = match and re.search(r"\." + pin + r"\s*\(([^)]*)\)", match[2])
    if not connection:
        raise CheckError(f"no pin {pin} on {name}")
    return connection[1].strip() + " "


def set_pin(text, name, pin, value):
    match = instance_pattern(name).search(text)
    if not match:
        raise CheckError(f"no instance {name}")
    body = re.sub(r"\." + pin + r"\s*\([^)]*\)", lambda _: f".{pin}({value})", match[2], count=1)
    return text[:match.start(2)] + body + text[match.end(2):]


# ============================================================================
# Simulation
# ============================================================================

def simulate(netlist_path, out, chains, timeout):
    """Shifts a pattern through every chain at once and returns, for each
    chain, the bits checked, the bits that came out wrong and the first
    wrong cycle."""
    # pattern
    cycles = 2 * max(len(chain.flops) for chain in chains) + MARGIN_CYCLES
    generator = random.Random(SEED)
    columns = []
    for _ in chains:
        column = []
        value = generator.randint(0, 1)
        while len(column) < cycles:
            column += [value] * generator.randint(1, LONGEST_RUN)
            value ^= 1
        columns.append(column[:cycles])
    stimulus = [list(row) for row in zip(*columns)]
    (out / "stimulus.mem").write_text(
        "".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in stimulus))

    # shift
    run(["iverilog", "-g2012", "-o", out / "scan.vvp", "-s", "scan_tb",
         BENCH, out / "cells.v", *macro_models(ROOT), netlist_path], out / "compile.log", timeout)
    output = run(["vvp", "-n", out / "scan.vvp", f"+stimulus={out / 'stimulus.mem'}", f"+cycles={cycles}"],
                 out / "simulation.log", timeout)

    strobes = {}
    finished = False
    for line in output.splitlines():
        line = line.strip()
        match = re.fullmatch(r"O (\d+) ([01xzXZ]+)", line)
        if match and len(match[2]) == len(chains):
            strobes[int(match[1])] = match[2][::-1]
        elif line == "END":
            finished = True
        elif not re.search(r"\$finish called at", line):
            raise CheckError(f"unparsed simulation line: {line}")
    if not finished or len(strobes) != cycles:
        raise CheckError(f"the simulation gave {len(strobes)} of {cycles} strobes")

    # bits out against bits in
    results = []
    for chain in chains:
        length = len(chain.flops)
        wrong = 0
        first = None
        for cycle in range(length, cycles):
            want = str(stimulus[cycle - length][chain.index] ^ chain.inverted)
            if strobes[cycle][chain.index] != want:
                wrong += 1
                first = cycle if first is None else first
        results.append((cycles - length, wrong, first))
    return results


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="scan chain trace and shift simulation")
    parser.add_argument("netlist", type=Path, help="Verilog netlist, or a database to write one from")
    parser.add_argument("--out", type=Path, required=True, help="run folder")
    parser.add_argument("--top", default="exedra_llr")
    parser.add_argument("--damage", type=Path, help="case file of edits to check a damaged copy")
    parser.add_argument("--timeout", type=int, default=270, help="seconds per tool run")
    args = parser.parse_args()

    print(f"Scan check of {args.netlist}")
    try:
        require_tools("iverilog", "vvp")
        args.out.mkdir(parents=True, exist_ok=True)

        netlist_path = verilog_netlist(args.netlist, args.out, args.timeout)

        # models and chains
        skipped = write_models(args.out / "cells.v")
        models = (args.out / "cells.v").read_text()
        models += "".join(path.read_text() for path in macro_models(ROOT))
        outputs = output_pins(models)
        print(f"cells without a model  {' '.join(skipped) or 'none'}")

        text = netlist_path.read_text()
        chains, off_chains, repeated = trace_all(Netlist(text, args.top), outputs)
        if args.damage:
            text = damage(text, chains, args.damage)
            netlist_path = args.out / "damaged.v"
            netlist_path.write_text(text)
            chains, off_chains, repeated = trace_all(Netlist(text, args.top), outputs)

        traced = [chain for chain in chains if not chain.problem]
        results = {}
        if traced:
            results = dict(zip((chain.index for chain in traced),
                               simulate(netlist_path, args.out, traced, args.timeout)))
    except CheckError as error:
        print(f"FAIL  {error}")
        print("CHECK SCAN: FAIL (could not run)")
        return 1

    # chain table
    print()
    failures = 0
    print(f"{'chain':>5} {'flops':>6} {'lockups':>8} {'buffers':>8} {'inverters':>10} {'polarity':>9} "
          f"{'checked':>8} {'wrong':>6} {'first':>6}  result")
    for chain in chains:
        polarity = "inverted" if chain.inverted else "true"
        if chain.problem:
            failures += 1
            print(f"{chain.index:>5} {len(chain.flops):>6} {'':>8} {'':>8} {'':>10} {'':>9} "
                  f"{'':>8} {'':>6} {'':>6}  FAIL  {chain.problem}")
            continue
        checked, wrong, first = results[chain.index]
        failures += wrong > 0
        print(f"{chain.index:>5} {len(chain.flops):>6} {len(chain.latches):>8} {chain.buffers:>8} "
              f"{chain.inverters:>10} {polarity:>9} {checked:>8} {wrong:>6} {'-' if first is None else first:>6}  "
              f"{'FAIL' if wrong else 'PASS'}")

    # coverage
    lengths = [len(chain.flops) for chain in chains if not chain.problem]
    print()
    if lengths:
        print(f"chain length   {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all")
    print(f"{'FAIL' if off_chains else 'PASS'}  scan flops on no chain: {len(off_chains)}"
          + (f" ({', '.join(off_chains[:5])}{' ...' if len(off_chains) > 5 else ''})" if off_chains else ""))
    print(f"{'FAIL' if repeated else 'PASS'}  scan flops on two chains: {repeated}")
    failures += bool(off_chains) + bool(repeated)

    print()
    if failures:
        print(f"CHECK SCAN: FAIL ({failures} problems)")
        return 1
    print(f"CHECK SCAN: PASS ({len(chains)} chains, {sum(lengths)} flops)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
