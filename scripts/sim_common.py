# ============================================================================
# sim_common.py : tool runs and cell models for the simulation checks
# ============================================================================

import os
import re
import shutil
import subprocess
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
MACRO_MODELS = ["tb/macros/fakeram7_256x256.sv", "tb/macros/fakeregfile_64x64.sv"]
COMBINATIONAL_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE"]
THRESHOLDS = ["R", "L", "SL"]

# Flops and latches switch 10 ps after their clock. With the kit's zero-delay
# models a flop whose clock passes more buffers or gates than its neighbour's
# takes the neighbour's new value, which no placed design does.
CLOCK_TO_OUTPUT = "0.010"


class CheckError(Exception):
    pass


# ============================================================================
# Tool runs
# ============================================================================

def require_tools(*names):
    missing = [name for name in names if shutil.which(name) is None]
    if missing:
        raise CheckError("missing tool: " + ", ".join(missing))


def run(command, log, timeout, cwd=None):
    """Runs a tool with its output in a log file and returns the output."""
    try:
        result = subprocess.run([str(part) for part in command], cwd=cwd, capture_output=True,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{Path(str(command[0])).name} timed out after {timeout} s (log {log})")
    Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-15:])
        raise CheckError(f"{Path(str(command[0])).name} exited with {result.returncode} (log {log})\n{tail}")
    return result.stdout


# Masters without a signal pin (taps, fillers, decaps) stay out of the
# netlist written from a database.
WRITE_NETLIST = """read_db {odb}
set physical {{}}
foreach inst [[ord::get_db_block] getInsts] {{
  set master [$inst getMaster]
  set name   [$master getName]
  if {{[info exists seen($name)]}} {{
    continue
  }}
  set seen($name) 1
  set signal 0
  foreach mterm [$master getMTerms] {{
    if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{
      set signal 1
    }}
  }}
  if {{!$signal}} {{
    lappend physical $name
  }}
}}
puts "physical-only masters: $physical"
write_verilog -remove_cells $physical {netlist}
"""


def verilog_netlist(path, out, timeout):
    """The netlist itself, or one written from a database into the run folder."""
    if not path.is_file():
        raise CheckError(f"missing netlist {path}")
    if path.suffix != ".odb":
        return path
    require_tools("openroad")
    netlist = out / (path.stem + ".v")
    (out / "write_netlist.tcl").write_text(WRITE_NETLIST.format(odb=path.resolve(), netlist=netlist.resolve()))
    run(["openroad", "-no_init", "-exit", out / "write_netlist.tcl"], out / "write_netlist.log", timeout)
    return netlist


# ============================================================================
# Sequential cells
# ============================================================================

FLOP = """module {name} ({output}, D, CLK);
  output reg {output};
  input D, CLK;
  always @({edge} CLK) {output} <= #{delay} {value}D;
endmodule
"""

SCAN_FLOP = """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @({edge} CLK) QN <= #{delay} ~(SE ? SI : D);
endmodule
"""

LATCH = """module {name} (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(CLK or D) begin
    if (CLK === 1'b{open})
      Q <= #{delay} D;
    else if (CLK !== 1'b{closed} && Q !== D)
      Q <= #{delay} 1'bx;
  end
endmodule
"""

CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0)
      open = ENA | SE;
    else if (CLK !== 1'b1 && open !== (ENA | SE))
      open = 1'bx;
  end
  assign GCLK = CLK & open;
endmodule
"""


def sequential_model(name):
    base = name.split("_ASAP7_")[0]
    fields = {"name": name, "delay": CLOCK_TO_OUTPUT}
    if re.fullmatch(r"DFF[HL]QNx\d", base):
        return FLOP.format(output="QN", edge="posedge" if base[3] == "H" else "negedge", value="~", **fields)
    if re.fullmatch(r"DFF[HL]Qx\d", base):
        return FLOP.format(output="Q", edge="posedge" if base[3] == "H" else "negedge", value="", **fields)
    if re.fullmatch(r"SDF[HL]x\d", base):
        return SCAN_FLOP.format(edge="posedge" if base[3] == "H" else "negedge", **fields)
    if re.fullmatch(r"DHLx\d", base):
        return LATCH.format(open=1, closed=0, **fields)
    if re.fullmatch(r"DLLx\d", base):
        return LATCH.format(open=0, closed=1, **fields)
    if re.fullmatch(r"ICGx\w+", base):
        return CLOCK_GATE.format(name=name)
    return None


# ============================================================================
# Model file
# ============================================================================

def kit_file(group):
    matches = sorted(KIT_MODELS.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
    if len(matches) != 1:
        raise CheckError(f"expected one {group} model file in {KIT_MODELS}, found {len(matches)}")
    return matches[0]


def write_models(path):
    """Writes every kit cell in each threshold flavour and returns the names
    of the sequential cells that have no model."""
    text = ["`timescale 1ns/1ps\n"]
    for group in COMBINATIONAL_GROUPS:
        source = kit_file(group).read_text()
        for vt in THRESHOLDS:
            text.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", source))

    skipped = []
    sequential = re.findall(r"^module\s+(\w+)_ASAP7_75t_R\b", kit_file("SEQ").read_text(), re.M)
    if not sequential:
        raise CheckError("no sequential cell in the kit's models")
    text.append("`timescale 1ns/1ps\n")
    for base in sequential:
        for vt in THRESHOLDS:
            model = sequential_model(f"{base}_ASAP7_75t_{vt}")
            if model is None:
                skipped.append(base)
                break
            text.append(model)

    Path(path).write_text("\n".join(text))
    return skipped


def write_kit_models(path):
    """Writes the kit's own models under the low-Vt names that the RTL
    instantiates, as the bench does."""
    sources = sorted(KIT_MODELS.glob("asap7sc7p5t_*.v"))
    if not sources:
        raise CheckError(f"no cell models in {KIT_MODELS}")
    text = "\n".join(source.read_text() for source in sources)
    Path(path).write_text(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", text))


def macro_models(root):
    paths = [Path(root) / name for name in MACRO_MODELS]
    for path in paths:
        if not path.is_file():
            raise CheckError(f"missing macro model {path}")
    return paths
