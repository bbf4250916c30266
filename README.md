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
first full pass (runs r2 and s1) ended in SIGNOFF FAIL. The second pass
fixes its causes in the scripts and the RTL (`doc/design_review.rst`,
findings C1 to C13). `make signoff` took it from a clean build folder to
the sign-off run s2, and then again from the global route on with the
routing fixes that s2 called for: runs r9, d2 and s3 (`runs/signoff.rst`,
section 8). s3 ran without the ECO stage (`ECO=0`) and ended in SIGNOFF
FAIL with 24 checks passed:

- routing and drc failed only on their pending rows, which expected the
  clock trunk markers of s2: with the trunk rule at double spacing only,
  detailed route ended with no marker and the DRC deck found none. The
  rows are removed.
- slack and electrical are open (`signoff/pending`): setup -96.2 ps at
  the slow corner on 620 endpoints, hold -21.6 ps at the fast corner on
  738, hold in shift -79.8 ps at core_rst_n, and slew over its limit on
  442 pins. No repair ran on the routed database.
- Everything else passes, among it rtl, equiv, lvs, gatesim, ir (C8),
  clocks (C7) and crossings. The project's checks pass on the same
  layout, and the routed clock check now passes too: core_clk 289.7 to
  341.3 ps, skew 51.5 ps (s2: 395.9 ps, 109.8 ps).

What this pass changed:

- Clock tree (C1, C2, C3, C7): a buffer at each clock port, the OCC
  controllers behind it, the leaf level built by the flow (a clone of
  each functional clock gate per 24 of its registers, a buffer at each
  SRAM clock pin), and core_clk split into 12 regions, each fed from the
  OCC driver by a repeater chain through the logic and built by the tree
  builder alone, so that no clock net crosses the macro block. Trees are
  built and balanced with M5 and M6 wires and routed on M5 to M7, the
  trunk nets at double spacing; scan chains are reordered by leaf.
- Replay read register beside each pair's pins (C4), one core cycle more
  per replay; `make test` and `make model` pass on it.
- Global route with 10% reserve on M6 (no overflow), setup repair on its
  parasitics, and an ECO stage on the routed database that repairs slew,
  setup and hold on extracted parasitics and routes the changed nets
  again, with extraction and routing in openroad sessions of their own
  (C5).
- Power grid with M8 at 5.4 um and M9 at 10.8 um pitch and M7 straps over
  the register files (C8), a 2.16 um gap in each replay pair (C9), the
  outline fixed at core 177.984 by 248.400 um (die 46,072 um2).
- Every register keeps its name through synthesis (C10); capture.sdc
  times the scan ports against scan_clk (C11).

Still open, with the best figure so far:

- Setup: -96.2 ps on 620 endpoints in s3, without routed repair. The
  worst path is the tx VC credit balance update (a 64-way balance read,
  a sum and its steering back, 0.90 ns of data path); the rest end at
  the tx FIFO store registers over long nets. The ECO stage (e3)
  repaired setup to -57.1 ps before its route. A trial of two RTL
  changes that keep the behaviour (a sum per balance, eight copies of the
  replay pair select) took TNS at global route from -42.8 ns to -0.4 ns,
  but its placement broke the floorplan check's utilization band (55.86%
  against 54 +- 1), so it is not in the RTL (`runs/README.rst`, runs p9,
  c14, r10).
- Hold: -21.6 ps at the fast corner and -79.8 ps in shift at core_rst_n
  in s3; the ECO stage met hold with 1,550 buffers before its route.
- The ECO stage does not yet finish: its route of e3 left one net
  (`_40512_`, between two abutting cells) unrouted after 20 rounds, and
  the stage stopped on that. The route session now writes its database
  and lists open nets for the next try. Run on e3's routed database (e4),
  that session stopped on a pin without access point at a tx FIFO macro,
  cleared its net and wrote its database back, as the retry expects; no
  try has yet ended with every net routed.
- Setup repair at global route loses most of its gain when the repaired
  nets are routed again (r8: -56.2 to -157.6 ps; trial r10: -9.8 to
  -688.2 ps); a whole new route after the repair read -87.6 ps on the
  trial (run g1).

The figures below come from `make signoff` at commits 985fed4 and
e04ee2e (runs r9, d2, e3, s3), from earlier runs of the same pass (p8,
c13, s2 at commits 6cc62f3 to 58422a5) and, where marked, from trials.
Timing rests on the typical-only SRAM views with a 10% derate, so it is
an estimate.

| Target | Specification | Measured | From |
|---|---|---|---|
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF FAIL, 24 checks passed; routing and drc failed only on pending rows that are now removed; slack and electrical open | run s3 |
| Setup, slowest corner | met | -96.2 ps on 620 endpoints, no routed repair; -57.1 ps estimated after the ECO repair | runs s3, e3 |
| Hold, fastest corner | met | -21.6 ps on 738 endpoints in func; shift -79.8 ps at core_rst_n (slow corner) | run s3 |
| Clock insertion and skew | 350 ps, 80 ps | routed: core_clk 341.3 ps, 51.5 ps; link_clk 290.9 ps, 50.7 ps; cfg_clk 317.1 ps, 37.1 ps (pass) | run s3, `scripts/check_clocks.tcl` |
| Port registers against their clock's mean | 5% of the period or 30 ps | PCS 14.7 ps, switch 18.9 ps, register 5.5 ps | run s3 |
| Static IR drop | 3% per rail | 1.39% VDD, 1.65% VSS | run s3 |
| Power on the workload | no limit | 258.8 mW (estimate, typical-only SRAM views) | run s3 |
| DRC, LVS, antennas | clean | DRC and LVS pass; the kit has no antenna rules | run s3 |
| Gate simulation, equivalence | pass | gatesim, equiv and the rtl comparison pass | run s3 |
| Tx throughput | at least 999 data flits per 1,000 link cycles | 1000 | bench run `workload` |
| Rx throughput | at least 999 data flits per 1,000 link cycles | 1000 | bench run `workload` |
| ACK turnaround | at most 24 ns | 15 ns | bench run `ack_turnaround` |
| Coverage | 90% of lines and branches | 99.57% of lines, 99.47% of branches | `make test` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | `make test` |
| Size | about 56,000 logic cells (plan) | 59,764 cells in synthesis, 63,810 placed standard cells | run p7 |
| Outline | die at most 46,100 um2 | 46,072 um2 (core 177.984 by 248.400 um), 54.2% utilization | run p7, `scripts/check_floorplan.py` |
| SLVT share | at most 25% of cells | 7.9% (5,387 of 68,584 standard cells, final layout) | run s3, `scripts/check_floorplan.py` |
| Scan | 16 chains within 5% | 815 to 816 flops a chain | run s3, `make check-scan` |
| Global route | no overflow | 0 | run r9 |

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
test` passed on a clean clone of a3a8aa1 in 425 s. Later commits change
the ECO stage (`flow/scripts/eco.tcl`, which CI does not run), documents,
`runs/`, `signoff/pending` and one crossing entry in
`signoff/exedra_llr.toml`.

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
