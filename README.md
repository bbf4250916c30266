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
have landed. A first clock tree and global route were run (`runs/clock_tree.rst`):
the tree misses its insertion and skew limits, timing is not closed after it,
and global route ends with 581 overflow. Detailed routing, GDS and the full
sign-off run have not been run, so every layout, parasitic, power and deck
check is open. The open
items stand in `signoff/pending`.

The figures below come from commit 76dd0a5 (run p5 in `runs/README.rst`; the bench and mutant figures come from `make test` on that commit in a clean clone). Timing figures are placed
timing with ideal clocks at the slow corner (run record
`runs/placement_timing.rst`), and rest on the typical-only SRAM views with a
10% derate, so they are estimates. Placed slack has moved by up to 150 ps
between placements of nearly equal netlists, so the 1.6 ps of core_clk
margin is thin. The size target is missed: two switch stages are the
minimum the requirements allow, and the design stays about 25% above the
planned instance count (`runs/switch_stages.rst`).

| Target | Specification | Measured | From |
|---|---|---|---|
| core_clk setup | 0.8888 ns, WNS within 5% at placement | +1.6 ps | placed timing, func and capture |
| link_clk setup | 1.000 ns | +142.2 ps | placed timing, func and capture |
| Tx throughput | at least 999 data flits per 1,000 link cycles | 1000 | bench run `workload` |
| Rx throughput | at least 999 data flits per 1,000 link cycles | 1000 | bench run `workload` |
| ACK turnaround | at most 24 ns | 15 ns | bench run `ack_turnaround` |
| Size | about 50,000 instances | 62,726 placed standard cells | flow, `SWITCH_STAGES` 2 |
| Utilization at floorplan | 54% | 54.4% | `scripts/check_floorplan.py` |
| Outline | height 1.4 times width | 1.396 (178.0 by 248.4 um core) | `scripts/check_floorplan.py` |
| SLVT share | at most 25% of cells | 3.5% | `scripts/check_floorplan.py` |
| Scan | 16 chains within 5% | 759 to 760 flops a chain | `scripts/check_floorplan.py` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | `make test` |
| Clock skew and insertion | 80 ps, 350 ps | core 179 ps, 541 ps; link 59 ps, 545 ps | run c1, `scripts/check_clocks.tcl` (fails) |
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
| `make cts` | clock tree, repair and the clock check (does not pass yet) |
| `make groute` | global route (ends with overflow yet) |

`build/` holds every result and may be a link to a cache folder. CI runs
`.ci/run`, which calls `make test` (about 3 minutes) and `make ci-flow`
(19 to 37 minutes at four threads, depending on the machine's load).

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
