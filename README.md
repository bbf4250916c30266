# Exedra-LLR

Exedra-LLR is the link-level retry block of one 400G breakout port of a
switch. It sits between the port's PCS (west) and the switch core (east) and
moves one 64-byte flit per cycle in each direction, for one link or for two
or four sublinks with 16 virtual channels. The transmitter numbers and keeps
every flit until it is acknowledged, a NACK sends it back to the NACKed
sequence number, and ACKs and credit returns ride in the headers. The block
is one flat ASAP7 level, `exedra_llr`, with 24 SRAM macros, core_clk at
1,125 MHz and link_clk at 1 GHz.

![Placement of exedra_llr, cell density and macros (run p7)](runs/p7/placement.png)

## Status

The design is **not signed off**. The RTL is frozen at commit 665400d,
which adds the replay read register (specification, section 1). The
first full pass (runs r2 and s1) ended in SIGNOFF FAIL on slack, the
clock tree rule at the OCC controllers, slew and clock port buffers, IR
drop, the RTL comparison and two routing markers. This pass fixes those
causes in the scripts and the RTL (`doc/design_review.rst`, findings C1
to C13) and was taken by `make signoff` from a clean build folder
through placement, clock tree, global route (runs p8, c13, r6), detailed
route (d1), GDS and the sign-off run s2 (`runs/signoff.rst`, sections 6
and 7). s2 ended in SIGNOFF FAIL with 20 checks passed:

- Closed in s2: the RTL comparison (C10), IR drop at 1.40% (VDD) and
  1.66% (VSS) (C8), the clocks check with the port buffers and OCC
  controllers (C7), the replay pair markers (C9), gatesim, equivalence
  and LVS.
- crossings failed on scan_out in capture, a consequence of C11; the
  paths are listed in the configuration since, and `--only crossings`
  passes on the same layout.
- drc and routing fail on 261 markers, every one on a clock trunk net:
  the trunk rule's double width is no legal width in the kit. The rule is
  double spacing only from commit 985fed4, not yet routed.
- slack and electrical are open: setup -675.9 ps and hold -67.2 ps, slew
  to 1.221 ns, because this pass ran without the ECO stage (`ECO=0`) so
  that the sign-off run ended inside the session. The ECO trial on the
  same routed database took setup to -211.6 ps and met hold before its
  route.

What this pass changed:

- Clock tree (C1, C2, C3, C7): a buffer at each clock port, the OCC
  controllers behind it, the leaf level built by the flow (a clone of
  each functional clock gate per 24 of its registers, a buffer at each
  SRAM clock pin), and core_clk split into 12 regions, each fed from the
  OCC driver by a repeater chain through the logic and built by the tree
  builder alone, so that no clock net crosses the macro block. Trees are
  built and balanced with M5 and M6 wires and routed on M5 to M7 with a
  double-width trunk rule; scan chains are reordered by leaf.
- Replay read register beside each pair's pins (C4), one core cycle more
  per replay; `make test` and `make model` pass on it.
- Setup repair on the global-route parasitics, and an ECO stage on the
  routed database that repairs slew, setup and hold on extracted
  parasitics and routes the changed nets again (C5).
- Power grid with M8 at 5.4 um and M9 at 10.8 um pitch and M7 straps over
  the register files (C8), a 2.16 um gap in each replay pair (C9), the
  outline fixed at core 177.984 by 248.400 um (die 46,072 um2).
- Every register keeps its name through synthesis (C10); capture.sdc
  times the scan ports against scan_clk (C11).

Still open, with the best figure so far:

- Global route: `make signoff`'s placement left 41 overflow (run r6) and
  74 after setup repair, on M6 at the gaps of the context column and the
  south-west foot of replay pair 0, where M6 is the only horizontal
  signal layer over the macros. With 10% reserve on M6 in place of 15%
  the same tree routed with no overflow and 9% less wire (r7, r8);
  `global_route.tcl` holds that setting from commit 3a3dc90, after this
  pass's route.
- Setup: -675.9 ps at the slow corner in s2 without routed repair;
  -157.6 ps on 569 endpoints after setup repair on the global-route
  parasitics of r8; -84.9 ps on the placement estimate after the tree
  (c13), mostly the tx VC credit balances (21 logic levels).
- Hold: -67.2 ps at the fast corner on 606 endpoints in s2 (s1: -203.9 ps
  on 3,426); hold repair on global-route parasitics placed no buffer in
  17 minutes, so the ECO stage repairs it.
- Clock tree on the routed layout: core_clk 286.0 to 395.9 ps with the
  sign-off parasitics (s2), 98 of 9,746 registers over 350 ps, the latest
  beside the context column where global route overflowed; the tree
  passed on the placement estimate (c13: 342.3 ps, 51.7 ps).
- The ECO stage has not yet run inside `make signoff`; the route that
  follows its repairs takes 20 to 40 minutes more.

The figures below come from `make signoff` at commits 6cc62f3 to 58422a5
(runs p8, c13, r6, d1 and s2), from the trials c12, r5, r7 and r8 of the
same scripts, and, where marked, from run s1 (commit 83f2f4f). Timing
rests on the typical-only SRAM views with a 10% derate, so it is an
estimate.

| Target | Specification | Measured | From |
|---|---|---|---|
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF FAIL, 20 checks passed; rtl, ir and clocks failed only on their pending rows (now removed), crossings on scan_out in capture (listed since), drc on the trunk rule's width; routing, slack and electrical open | run s2 |
| Setup, slowest corner | met | -675.9 ps on 761 endpoints, no routed repair; -84.9 ps at the tree (placement estimate) | runs s2, c13 |
| Hold, fastest corner | met | -67.2 ps on 606 endpoints, no routed repair | run s2 |
| Clock insertion and skew | 350 ps, 80 ps | routed: core_clk 395.9 ps, 109.8 ps (fail, 98 registers by the context column); link_clk 291.9 ps, 52.7 ps; cfg_clk 316.2 ps, 36.9 ps. Placement estimate: core_clk 342.3 ps, 51.7 ps (pass) | runs s2, c13, `scripts/check_clocks.tcl` |
| Port registers against their clock's mean | 5% of the period or 30 ps | PCS 14.6 ps, switch 9.8 ps, register 4.6 ps | run c13 |
| Static IR drop | 3% per rail | 1.40% VDD, 1.66% VSS | run s2 |
| Power on the workload | no limit | 260.2 mW (estimate, typical-only SRAM views) | run s2 |
| DRC, LVS, antennas | clean | LVS passes; DRC fails on 71 width and bend markers of the clock trunk rule; the kit has no antenna rules | run s2 |
| Gate simulation, equivalence | pass | gatesim, equiv and the rtl comparison pass | run s2 |
| Tx throughput | at least 999 data flits per 1,000 link cycles | 1000 | bench run `workload` |
| Rx throughput | at least 999 data flits per 1,000 link cycles | 1000 | bench run `workload` |
| ACK turnaround | at most 24 ns | 15 ns | bench run `ack_turnaround` |
| Coverage | 90% of lines and branches | 99.57% of lines, 99.47% of branches | `make test` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | `make test` |
| Size | about 56,000 logic cells (plan) | 59,764 cells in synthesis, 63,810 placed standard cells | run p7 |
| Outline | die at most 46,100 um2 | 46,072 um2 (core 177.984 by 248.400 um), 54.2% utilization | run p7, `scripts/check_floorplan.py` |
| SLVT share | at most 25% of cells | 5.1% (3,280 of 63,810 cells, placed) | run p7, `scripts/check_floorplan.py` |
| Scan | 16 chains within 5% | 815 to 816 flops a chain | run p7, `scripts/check_floorplan.py` |
| Global route | no overflow | 0 (run r5), 41 and 74 after setup repair (run r6), 0 with 10% on M6 (trial r7) | runs r5 to r7 |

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
and, for `make model` only, rumur (Debian package `rumur`), and for the
layout pictures Debian's python3-matplotlib. Only `signoff` gives a
sign-off verdict, and only SIGNOFF PASS is signed off.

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
| `make cts` | clock tree, repair and the clock check |
| `make groute` | global route and setup repair on its parasitics |
| `make route`, `make final`, `make gds` | detailed route, ECO, fill, final database and netlist, GDS |
| `make flow-image-place`, `-clocks`, `-congestion`, `-ir` | layout pictures (Debian's python3-matplotlib) |
| `make handoff`, `make check-abstract` | views for the top (LEF, Liberty, SDC, GDS, netlist, SPEF, manifest) and their check |
| `make signoff` | the flow to GDS, `signoff run --record` and the project's checks (hours, outside CI) |
| `make check-reset-x`, `check-occ`, `check-scan` | the project's simulation checks; the last two take `NETLIST=` |

`build/` holds every result and may be a link to a cache folder.
`runs/signoff.csv` is written by `signoff run --record` in `make signoff`. CI runs
`.ci/run`, which calls `make test` (about 4 minutes) and `make ci-flow`
(19 to 41 minutes at four threads, depending on the machine's load). A
clean clone of commit 985fed4 passed `.ci/run` with an empty HOME in 55
minutes (test 287 s, flow 3,007 s, beside a sign-off run), and `make
test` passed on a clean clone of a3a8aa1 in 425 s. The later commit
changes `runs/signoff.rst` only. Between 985fed4 and a3a8aa1 only
documents, `runs/`, `signoff/pending` and one crossing entry in
`signoff/exedra_llr.toml` changed.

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
