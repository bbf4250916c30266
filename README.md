# Exedra-LLR

Exedra-LLR is the link-level retry block of one 400G breakout port of a
switch. It sits between the port's PCS (west) and the switch core (east) and
moves one 64-byte flit per cycle in each direction, for one link or for two
or four sublinks with 16 virtual channels. The transmitter numbers and keeps
every flit until it is acknowledged, a NACK sends it back to the NACKed
sequence number, and ACKs and credit returns ride in the headers. The block
is one flat ASAP7 level, `exedra_llr`, with 24 SRAM macros, core_clk at
1,125 MHz and link_clk at 1 GHz.

![Placed exedra_llr](runs/placed.png)

## Status

The design is **not signed off**. The RTL, the testbench, the protocol
models, the constraints of the three modes and the flow through placement
have landed. Clock tree, routing, GDS and the full sign-off run have not been
run yet, so every layout, parasitic, power and deck check is open. The open
items stand in `signoff/pending`.

The figures below come from commit FIGURE_COMMIT. Timing figures are placed
timing with ideal clocks at the slow corner (run record
`runs/placement_timing.rst`), and rest on the typical-only SRAM views with a
10% derate, so they are estimates.

| Target | Specification | Measured | From |
|---|---|---|---|
| core_clk setup | 0.8888 ns, WNS within 5% at placement | FIGURE_CORE_WNS | placed timing, func and capture |
| link_clk setup | 1.000 ns | FIGURE_LINK_WNS | placed timing, func and capture |
| Tx throughput | at least 999 data flits per 1,000 link cycles | 1000 | bench run `workload` |
| Rx throughput | at least 999 data flits per 1,000 link cycles | 1000 | bench run `workload` |
| ACK turnaround | at most 24 ns | 16 ns | bench run `ack_turnaround` |
| Size | about 50,000 instances | FIGURE_CELLS placed standard cells | flow, `SWITCH_STAGES` 2 |
| Utilization at floorplan | 54% | FIGURE_UTIL | `scripts/check_floorplan.py` |
| Outline | height 1.4 times width | FIGURE_OUTLINE | `scripts/check_floorplan.py` |
| SLVT share | at most 25% of cells | FIGURE_SLVT | `scripts/check_floorplan.py` |
| Scan | 16 chains within 5% | FIGURE_SCAN | `scripts/check_floorplan.py` |
| Mutants | 26 of 30, 14 of 20 in control | FIGURE_MUTANTS | `make test` |
| Clock skew and insertion | 80 ps, 350 ps | not built | open |
| Static IR drop | 3% per rail | not run | open |
| DRC, LVS, antennas | clean | not run | open |

## Tools

The project needs these installed tools: the sign-off command `signoff`,
OpenROAD-flow-scripts with OpenROAD, OpenSTA and Yosys (with `read_slang`),
Verilator, KLayout, Python 3 and, for `make model` only, rumur (Debian
package `rumur`). Only `signoff` gives a sign-off verdict, and only SIGNOFF
PASS is signed off.

## Use

The test command is `make test`. It runs
`signoff run signoff/exedra_llr.toml --only lock,design,bench,mutants`.

| Target | What it does |
|---|---|
| `make test` | lock, design, bench and mutant checks |
| `make bench TEST=workload` | one bench run, for debugging |
| `make model` | the Murphi protocol models (outside CI, about 10 minutes) |
| `make synth` | ORFS synthesis |
| `make place` | floorplan, power grid, scan, placement and timing reports |
| `make ci-flow` | `place` plus the flow checks and `signoff run --early` |

`build/` holds every result and may be a link to a cache folder. CI runs
`.ci/run`, which calls `make test` and `make ci-flow`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `exedra_llr` |
| `tb/` | top-level testbench; `tb/macros/` holds the SRAM simulation models |
| `model/` | reference model of the testbench; `model/murphi/` the protocol models |
| `flow/` | ORFS settings, the project's Tcl stages and the SDC of each mode |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, design review, protocol models, capture procedure |
| `runs/` | run table, run records, layout picture and report excerpts |
| `tests/cases/` | bad inputs that the project's checks must reject |
