#!/usr/bin/env python3
# ============================================================================
# check_reset_x.py : four-state reset check of the RTL control outputs
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

from sim_common import FLOW_HOME, CheckError, macro_models, require_tools, run, write_kit_models

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/benches/reset_x_tb.sv"
LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM"

# Control outputs of the port table. A qualified output is judged only while
# its valid or acknowledge is not low.
CONTROL_OUTPUTS = [
    # output                 clock   qualifier
    ("pcs_tx_valid",         "link", None),
    ("pcs_tx_sublink",       "link", "pcs_tx_valid"),
    ("sw_tx_ready",          "core", None),
    ("sw_tx_credit_valid",   "core", None),
    ("sw_tx_credit_sublink", "core", "sw_tx_credit_valid"),
    ("sw_tx_credit_vc",      "core", "sw_tx_credit_valid"),
    ("sw_tx_place_valid",    "core", None),
    ("sw_tx_place_sublink",  "core", "sw_tx_place_valid"),
    ("sw_rx_valid",          "core", None),
    ("sw_rx_sublink",        "core", "sw_rx_valid"),
    ("sw_rx_vc",             "core", "sw_rx_valid"),
    ("reg_ack",              "cfg",  None),
    ("reg_err",              "cfg",  "reg_ack"),
]

# Reset acts within the two-stage synchronizer and the output registers,
# well inside ten cfg_clk cycles. Every control output is known from then on,
# through the release and the 32 cycles that the synchronized reset is held.
ACTED_NS = 100.0

# Registers without reset, loaded at time zero with a value of their own
POWER_UP = [
    # register under the top                        value  reference
    ("u_core.u_rx.g_sublink[0].u_state.local_tag",  0x5A,  "Exedra-LLR specification, section 3.1"),
    ("u_core.u_rx.g_sublink[1].u_state.local_tag",  0xFF,  "Exedra-LLR specification, section 3.1"),
    ("u_core.u_rx.g_sublink[2].u_state.local_tag",  0x00,  "Exedra-LLR specification, section 3.1"),
    ("u_core.u_rx.g_sublink[3].u_state.local_tag",  0x93,  "Exedra-LLR specification, section 3.1"),
]

# Yosys turns the register's if into a multiplexer, so the unknown enable of
# the first clock edges, before the reset synchronizer has flushed, would
# make the value X where the RTL holds it. The load is therefore forced until
# the first falling clock edge after the register's own reset is high.
HOLD_RESET = "rst"
HOLD_CLOCK = "clk"

SAMPLE_LINE = re.compile(r"S (core|link|cfg) ([\d.]+)((?: \w+=\w+)+)")
RELEASE_LINE = re.compile(r"RELEASE core_rst_n (\d+) link_rst_n (\d+) cfg_rst_n (\d+)")
POWER_UP_LINE = re.compile(r"P (\d+) ([01]) (\w+) ([\d.]+)")
PLUSARG = re.compile(r"\+\w+=\S+")
MODULE_LINE = re.compile(r"module\s+(\\\S+|\w+)")
INSTANCE_LINE = re.compile(r"  (\\\S+|\w+)\s+(\\\S+|\w+)\s*\(")
NET_LINE = re.compile(r"  (reg|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;")


def read_case(path):
    plusargs = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if not PLUSARG.fullmatch(line):
            raise CheckError(f"{path}:{number}: expected one +name=value bench argument")
        plusargs.append(line)
    return plusargs


# ============================================================================
# Power-up values
# ============================================================================

def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def design_tree(netlist):
    """Instances and nets of every module that Yosys wrote."""
    modules = {}
    current = None
    for line in netlist.read_text().splitlines():
        module = MODULE_LINE.match(line)
        net = NET_LINE.match(line)
        instance = INSTANCE_LINE.match(line)
        if module:
            current = modules.setdefault(module[1].lstrip("\\"), {"instances": {}, "nets": {}})
        elif current is None:
            continue
        elif net:
            width = abs(int(net[2]) - int(net[3])) + 1 if net[2] else 1
            current["nets"][net[4].lstrip("\\")] = (net[1], width)
        elif instance:
            current["instances"][instance[2].lstrip("\\")] = instance[1].lstrip("\\")
    return modules


def locate(modules, top, path):
    """The simulator's reference to an instance and the module it holds.
    Yosys keeps a generate block in the instance name (g_sublink[0].u_state),
    so each step takes the longest run of names that is an instance."""
    names = path.split(".")
    module = top
    reference = ["reset_x_tb", "dut"]
    while names:
        instances = modules.get(module, {}).get("instances", {})
        for length in range(len(names), 0, -1):
            if ".".join(names[:length]) in instances:
                break
        else:
            return None, None
        instance = ".".join(names[:length])
        reference.append(escaped(instance))
        module = instances[instance]
        names = names[length:]
    return ".".join(reference), modules.get(module, {}).get("nets", {})


def write_power_up(out, top):
    """Writes a second top module that loads the power-up values and prints
    each value and the time at which its hold ends."""
    modules = design_tree(out / "rtl.v")
    blocks = []
    for index, (register, value, _) in enumerate(POWER_UP):
        instance, name = register.rsplit(".", 1)
        reference, nets = locate(modules, top, instance)
        kind, width = (nets or {}).get(name, (None, 0))
        if kind != "reg":
            raise CheckError(f"power-up register {register} is not in the elaborated design")
        for signal in (HOLD_RESET, HOLD_CLOCK):
            if signal not in nets:
                raise CheckError(f"power-up hold signal {instance}.{signal} is not in the elaborated design")
        if value >= 1 << width:
            raise CheckError(f"power-up value {value:#x} does not fit the {width} bits of {register}")

        target = f"{reference}.{escaped(name)}"
        blocks += [
            "  initial begin",
            "    if (loading()) begin",
            f"      force {target} = {width}'h{value:x};",
            f"      wait ({reference}.{HOLD_RESET} === 1'b1);",
            f"      @(negedge {reference}.{HOLD_CLOCK});",
            f"      release {target};",
            "    end",
            f'    $display("P {index} %0d %h %0.3f", loading(), {target}, $realtime);',
            "  end",
            "",
        ]

    # +powerup_load=0 leaves every register at X
    text = ["`timescale 1ns/1ps", "", "module reset_x_power_up;", "",
            "  function automatic bit loading();",
            "    int load = 1;",
            '    void\'($value$plusargs("powerup_load=%d", load));',
            "    return load != 0;",
            "  endfunction", "", *blocks, "endmodule", ""]
    (out / "power_up.sv").write_text("\n".join(text))


# ============================================================================
# Simulation
# ============================================================================

def elaborate(out, timeout):
    """The RTL as Yosys elaborates it, with cells and macros as black boxes."""
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    libraries = sorted(LIBERTY.glob("asap7sc7p5t_*_LVT_TT_*.lib*"))
    libraries += [LIBERTY / f"{name}.lib" for name in design["macros"]]
    for path in files + libraries:
        if not path.is_file():
            raise CheckError(f"missing {path}")

    script = [f"read_liberty -lib {path}" for path in libraries]
    script.append(f"read_slang --keep-hierarchy --ignore-assertions --top {design['top']} "
                  + " ".join(str(path) for path in files))
    script += ["proc", "bwmuxmap", "opt_clean", f"write_verilog -noattr {out / 'rtl.v'}"]
    (out / "elaborate.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-m", "slang", "-s", out / "elaborate.ys"], out / "elaborate.log", timeout)
    return design["top"]


def simulate(out, plusargs, timeout):
    require_tools("yosys", "iverilog", "vvp")
    out.mkdir(parents=True, exist_ok=True)

    # Icarus rejects packed array parameters and variable indexes into
    # multi-dimensional packed arrays, which the RTL uses. It therefore runs
    # on Yosys's elaboration, in which an if or case becomes a multiplexer.
    # An unknown select then gives X where the RTL would take the else branch.
    top = elaborate(out, timeout)
    write_power_up(out, top)
    write_kit_models(out / "kit_cells.v")
    run(["iverilog", "-g2012", "-o", out / "reset_x.vvp", "-s", "reset_x_tb", "-s", "reset_x_power_up",
         BENCH, out / "power_up.sv", out / "rtl.v", out / "kit_cells.v", *macro_models(ROOT)],
        out / "compile.log", timeout)
    output = run(["vvp", "-n", out / "reset_x.vvp", *plusargs], out / "simulation.log", timeout)

    # samples by clock
    samples = {"core": [], "link": [], "cfg": []}
    releases = None
    end = None
    power_up = {}
    for line in output.splitlines():
        line = line.strip()
        sample = SAMPLE_LINE.fullmatch(line)
        release = RELEASE_LINE.fullmatch(line)
        loaded = POWER_UP_LINE.fullmatch(line)
        if sample:
            values = dict(field.split("=") for field in sample[3].split())
            samples[sample[1]].append((float(sample[2]), values))
        elif release:
            releases = dict(zip(("core_rst_n", "link_rst_n", "cfg_rst_n"), map(float, release.groups())))
        elif loaded:
            power_up[int(loaded[1])] = (loaded[2] == "1", loaded[3], float(loaded[4]))
        elif line.startswith("END "):
            end = float(line.split()[1])
        elif not re.search(r"\$finish called at", line):
            raise CheckError(f"unparsed simulation line: {line}")
    if releases is None or end is None:
        raise CheckError("the simulation ended early")
    return samples, releases, end, power_up


# ============================================================================
# Judgement
# ============================================================================

def unknown(value):
    return bool(re.search(r"[xXzZ]", value))


def report_power_up(power_up):
    """Prints the loads and returns the number of holds that never ended,
    since such a register was forced through the whole run."""
    stuck = 0
    print(f"{'power-up register':<44} {'value':<8} {'held to (ns)':>12}  reference")
    for index, (register, value, reference) in enumerate(POWER_UP):
        if index not in power_up:
            stuck += 1
            print(f"{register:<44} {value:02x}{'':<6} {'end':>12}  {reference}  FAIL (reset never high)")
            continue
        loaded, held, time = power_up[index]
        if not loaded:
            print(f"{register:<44} {'not set':<8} {'-':>12}  {reference}")
            continue
        if unknown(held) or int(held, 16) != value:
            raise CheckError(f"{register} holds {held} at the end of its power-up load of {value:02x}")
        print(f"{register:<44} {held:<8} {time:>12.3f}  {reference}")
    return stuck


def judge(samples, releases, end):
    for pin, time in releases.items():
        print(f"{pin:<11} {'low until %.0f ns' % time if time else 'never asserted'}")
    print(f"judged      from {ACTED_NS:.0f} to {end:.0f} ns")
    print()

    # outputs after reset
    failures = 0
    print(f"{'output':<22} {'clock':<9} {'samples':>8} {'unknown':>8} {'first (ns)':>11}  result")
    for output, clock, qualifier in CONTROL_OUTPUTS:
        judged = 0
        bad = []
        for time, values in samples[clock]:
            if time < ACTED_NS:
                continue
            if output not in values or (qualifier and qualifier not in values):
                raise CheckError(f"no sample of {output} at {time} ns")
            if qualifier and set(values[qualifier]) == {"0"}:
                continue
            judged += 1
            if unknown(values[output]):
                bad.append(time)
        if not judged and not qualifier:
            raise CheckError(f"no sample of {output} after reset")
        failures += bool(bad)
        note = f"  (while {qualifier} is not low)" if qualifier else ""
        print(f"{output:<22} {clock + '_clk':<9} {judged:>8} {len(bad):>8} "
              f"{'%.3f' % bad[0] if bad else '-':>11}  {'FAIL' if bad else 'PASS'}{note}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of the RTL control outputs")
    parser.add_argument("--out", type=Path, required=True, help="run folder")
    parser.add_argument("--case", type=Path, help="file of bench arguments that replace the defaults")
    parser.add_argument("--timeout", type=int, default=240, help="seconds per tool run")
    args = parser.parse_args()

    print("Reset X check of the RTL (Yosys elaboration, Icarus four-state)")
    try:
        plusargs = read_case(args.case) if args.case else []
        samples, releases, end, power_up = simulate(args.out, plusargs, args.timeout)
        stuck = report_power_up(power_up)
        print()
        failures = judge(samples, releases, end)
    except CheckError as error:
        print(f"FAIL  {error}")
        print("CHECK RESET X: FAIL (could not run)")
        return 1

    print()
    if stuck:
        print(f"CHECK RESET X: FAIL ({stuck} power-up loads held to the end, "
              f"{failures} of {len(CONTROL_OUTPUTS)} outputs unknown after reset)")
        return 1
    if failures:
        print(f"CHECK RESET X: FAIL ({failures} of {len(CONTROL_OUTPUTS)} outputs unknown after reset)")
        return 1
    print(f"CHECK RESET X: PASS ({len(CONTROL_OUTPUTS)} outputs known after reset)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
