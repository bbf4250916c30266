# Exedra-LLR

Exedra-LLR is the link-level retry block of one 400G breakout port of a
switch. It sits between the port's PCS (west) and the switch core (east) and
moves one 64-byte flit per cycle in each direction, for one link or for two
or four sublinks with 16 virtual channels. The transmitter numbers and keeps
every flit until it is acknowledged, a NACK sends it back to the NACKed
sequence number, and ACKs and credit returns ride in the headers. The block
is one flat ASAP7 level, `exedra_llr`, with 24 SRAM macros, core_clk at
1,125 MHz and link_clk at 1 GHz.

![Routed exedra_llr, M2 to M7](runs/routed.png)

## Status

The design is **not signed off**. The RTL is frozen at commit a7e7e75
(specification, section 1). The testbench, the protocol models, coverage,
the constraints of the three modes and the flow to GDS have landed. The
first full pass (runs p6, c3, r2 and s1 in `runs/README.rst`) took the
frozen RTL through placement, clock tree, repair, global and detailed
routing, fill and GDS, and ran the whole sign-off command on it in func,
capture and shift at the slow, typical and fast corners
(`runs/signoff.rst`, excerpts in `runs/s1/`). That run ended in SIGNOFF
FAIL. It missed slack, the clock tree rule at the OCC controllers, slew
and clock port buffers, IR drop, the RTL comparison (flops that lost
their names in synthesis) and two routing markers. Its other checks
passed, some only after their stale pending rows were removed. Every
miss stands in `signoff/pending` with its figure, and `runs/signoff.csv`
holds the figures that `signoff run --record` wrote. The pass was run
stage by stage; `make signoff` has not yet been run in one go from a
clean checkout.

The figures below come from commit a7e7e75 and the flow scripts of commit
07d661d. Timing rests on the typical-only SRAM views with a 10% derate, so
it is an estimate. The size target is missed: two switch stages are the
minimum the requirements allow, and the design stays about 25% above the
planned instance count (`runs/switch_stages.rst`).

| Target | Specification | Measured | From |
|---|---|---|---|
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF FAIL: slack, clocks, electrical, ir, rtl, routing open | run s1 |
| Setup, slowest corner | met | -170.9 ps, 731 endpoints | run s1, func and capture |
| Hold, fastest corner | met | -203.9 ps, 3,426 endpoints | run s1 |
| Clock insertion and skew | 350 ps, 80 ps | core_clk 548.1 ps, 248.6 ps (fail); link_clk 298.7 ps, 59.4 ps; cfg_clk 305.4 ps, 37.5 ps | run s1 parasitics, `scripts/check_clocks.tcl` |
| Port registers against their clock's mean | 5% of the period or 30 ps | met | run s1, clocks check |
| Static IR drop | 3% per rail | VDD 3.94%, VSS 3.65% | run s1 |
| Power on the workload | no limit | 258.2 mW (estimate, typical-only SRAM views) | run s1 |
| DRC, LVS, antennas | clean | DRC and LVS pass; 2 router markers at the replay pairs; the kit has no antenna rules | runs r2, s1 |
| Gate simulation, equivalence | pass | gatesim and equiv pass; rtl fails on 110 unnamed flops | run s1 |
| Tx throughput | at least 999 data flits per 1,000 link cycles | 1000 | bench run `workload` |
| Rx throughput | at least 999 data flits per 1,000 link cycles | 1000 | bench run `workload` |
| ACK turnaround | at most 24 ns | 15 ns | bench run `ack_turnaround` |
| Coverage | 90% of lines and branches | 99.57% of lines, 99.48% of branches | `make test` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | `make test` |
| Size | about 50,000 instances | 55,815 logic cells in synthesis, 72,922 cells in the final layout | run s1 |
| Utilization at floorplan | 54% | 54.4% | `scripts/check_floorplan.py` |
| Outline | height 1.4 times width | 1.396 (178.0 by 248.4 um core) | `scripts/check_floorplan.py` |
| SLVT share | at most 25% of cells | 6.2% (4,411 of 71,177 cells) | `scripts/check_floorplan.py`, final layout of run r2 |
| Scan | 16 chains within 5% | 759 to 760 flops a chain, every bit shifted through | `make check-scan`, final netlist of run r2 |
| Global route | no overflow | none | run r2 |

The project's own checks run as follows: `make check-reset-x` (four-state
simulation, every control output known after reset), `make check-occ`
(OCC pulses in shift, capture and functional clocking), `make check-scan`
(every chain traced and shifted), `scripts/check_floorplan.py` and
`scripts/check_clocks.tcl`. The reset check loads the four `local_tag`
registers, which the specification leaves unreset on purpose (section
3.1), with fixed values at power-up and holds them until reset has
acted; every other register starts unknown. Icarus cannot compile this
RTL, so the reset check simulates Yosys's elaboration of it.

## Tools

The project needs these installed tools: the sign-off command `signoff`,
OpenROAD-flow-scripts with OpenROAD, OpenSTA and Yosys (with `read_slang`),
Verilator, KLayout, Python 3, Icarus Verilog for `make check-reset-x`
and, for `make model` only, rumur (Debian package `rumur`). Only `signoff` gives a sign-off verdict, and only SIGNOFF
PASS is signed off.

## Use

The test command is `make test`. It runs
`signoff run signoff/exedra_llr.toml --only lock,design,bench,coverage,mutants`.

| Target | What it does |
|---|---|
| `make test` | lock, design, bench, coverage and mutant checks |
| `make bench TEST=workload` | one bench run, for debugging |
| `make model` | the Murphi protocol models (outside CI, about 10 minutes) |
| `make synth` | ORFS synthesis |
| `make place` | floorplan, power grid, scan, placement and timing reports |
| `make ci-flow` | `place` plus the flow checks and `signoff run --early` |
| `make cts` | clock tree, repair and the clock check (fails on the core_clk limits) |
| `make groute` | global route |
| `make route`, `make final`, `make gds` | detailed route, fill, final database and netlist, GDS |
| `make signoff` | the flow to GDS, `signoff run --record` and the project's checks (hours, outside CI) |
| `make check-reset-x`, `check-occ`, `check-scan` | the project's simulation checks; the last two take `NETLIST=` |

`build/` holds every result and may be a link to a cache folder.
`runs/signoff.csv` is written by `signoff run --record` in `make signoff`. CI runs
`.ci/run`, which calls `make test` (about 4 minutes) and `make ci-flow`
(19 to 37 minutes at four threads, depending on the machine's load). A
clean clone of commit 0f8f644 passed `.ci/run` with an empty HOME in 34
minutes.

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
| `tests/benches/` | testbenches of the project's simulation checks |
