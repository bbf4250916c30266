# Exedra-LLR

Exedra-LLR is the link-level retry block of one 400G breakout port of a
switch. It sits between the port's PCS (west) and the switch core (east) and
moves one 64-byte flit per cycle in each direction, for one link or for two
or four sublinks with 16 virtual channels. The transmitter numbers and keeps
every flit until it is acknowledged, a NACK sends it back to the NACKed
sequence number, and ACKs and credit returns ride in the headers. The block
is one flat ASAP7 level, `exedra_llr`, with 24 SRAM macros, core_clk at
1,125 MHz and link_clk at 1 GHz.

![Placement of exedra_llr, cell density and macros (run p10)](runs/p10/placement.png)

## Status

The design is **not signed off**. The RTL was frozen at commit 665400d
and has since changed three times, each time for a failure of a run:
8f13d83 (a sum per credit balance and eight copies of the replay pair
select, C14), f8f608f (the register port registers its read words and
write targets, C17) and c608049 (the credit balances as a packed array,
for the rtl check). The figures below come from `make signoff
THREADS=12 ROUTE_CORES=12` at commits e338ca8 and 0872be9 on the RTL of
8f13d83 (runs p10, c15, r11, d3, e5, e6 and the sign-off run s4). The
RTL at the head of main reached detailed route in `make route` at
537daf2 (runs p13, c17, r13, d4), and the ECO stage (e8) of the `make
signoff` that followed at 393a6d5 stopped with an error of the
incremental global route (GRT-0703) before any sign-off run.

s4 ended in SIGNOFF FAIL with 23 checks passed:

- slack and electrical are open (`signoff/pending`): setup -118.9 ps at
  the slow corner on 64 endpoints, hold -2.5 ps at the fast corner on 2
  and -10.0 ps in shift on 177 scan inputs, and slew over its limit on
  32 pins.
- rtl failed on ten flops of the tx VC credit balances, which the front
  end had turned into a memory with flops named by word halves. c608049
  removes the memory; the module is proved equal to its earlier version
  (`runs/equiv_c14.rst`), and gatesim passed on the s4 netlist.
- crossings failed because its capture entry for scan_out named the
  chain ends of the s3 layout. The entry now takes every source into
  scan_out in capture, and crossings passes on s4 when run alone.
- Everything else passes, among it equiv, gatesim, lvs, drc, routing,
  ir, clocks, sdc, exceptions and constrained. The project's checks pass
  on the same layout (`runs/signoff.rst`, section 9).

`make signoff` did not reach the sign-off run in one go this time: the
first ECO stage (e5) left overlaps that stopped the fill stage. The
fixed ECO stage (0872be9) went on from the routed database of the same
run.

What the passes changed, by finding (`doc/design_review.rst`):

- Clock tree (C1, C2, C3, C7): a buffer at each clock port, the OCC
  controllers behind it, the leaf level built by the flow (a clone of
  each functional clock gate per 24 of its registers, a buffer at each
  SRAM clock pin), and core_clk split into 12 regions, each fed from the
  OCC driver by a repeater chain through the logic, so that no clock net
  crosses the macro block. Trees are built and balanced with M5 and M6
  wires and routed on M5 to M7, the trunk nets at double spacing; scan
  chains are reordered by leaf.
- Replay read register beside each pair's pins (C4), one core cycle more
  per replay.
- Global route with 10% reserve on M6, setup repair on its parasitics and
  a whole new route after it (C5, C15), and an ECO stage on the routed
  database that repairs slew, setup and hold on extracted parasitics,
  times the nets it changes on Steiner estimates, and routes the signal
  nets again (C5, C16).
- Power grid with M8 at 5.4 um and M9 at 10.8 um pitch and M7 straps over
  the register files (C8), a 2.16 um gap in each replay pair (C9), the
  outline fixed at core 177.984 by 248.400 um (die 46,072 um2).
- Every register keeps its name through synthesis (C10); capture.sdc
  times the scan ports against scan_clk (C11); the reset pins keep their
  hold (C15).
- Each credit balance forms its own sum and the replay pair select is
  held in eight copies (C14); placed timing went from -64.8 to -33.1 ps.

Still open, with the best figure so far:

- Setup: -96.2 ps in s3, -118.9 ps in s4. In s4 the worst paths are the
  register read multiplexer from `u_regs.access_kind` to
  `u_regs.response_data`, about 400 ps of it wire across the die, and
  that path read -95.1 ps before the ECO stage and -95.0 or -118.9 ps
  after it, however the repair treated it. The register port of f8f608f
  registers each read word and write target in a SELECT state; its
  placement (p11) meets setup with ideal clocks at +2.5 ps, against
  -33.1 ps for p10. Routed (d4, before any repair), that path reads
  -69.9 ps over six gates not yet sized, and the worst paths are the tx
  FIFO store nets below.
- The whole new routes move the long nets as much as the repairs gain.
  The ECO stage e6 repaired to -55.9 ps on Steiner estimates and read
  -118.9 ps once routed; routing only the changed nets (trial e7) stopped
  on pins without access point in each of three tries, as e3 and e4 had.
  At global route, r13 (RTL of c608049) repaired to -4.4 ps, and the
  whole new route after it gave -179.1 ps, with slew up to 879 ps on the
  nets from the write entry logic to the tx FIFO store registers; its
  detailed route d4 read -272.9 ps. The next step is a global route that
  takes the timing-critical nets first (`-critical_nets_percentage`) and
  keeps the routes of the unchanged nets after the repair, in place of a
  whole new route.
- The ECO stage stopped on the layout of the head's RTL (e8): GRT-0703
  at the start of the setup repair, after the slew repair had taken d4
  from -272.9 to -150.5 ps. The same session without the placement
  parasitics source runs past that step (trial e10), so the error comes
  with that source inside the incremental global route; why it hits this
  layout and not d3 is not yet known. Without the incremental mode, the
  same repair reaches +0.05 ps on its estimates (trial e12); the stage
  would then need a whole global route before its detailed route, which
  has not been run.
- Hold: -2.5 ps at the fast corner in func, at two tx FIFO macro data
  inputs, and -10.0 ps in shift, at scan inputs of the event counters.
- Slew: 32 pins over 320 ps at the slow corner, on long nets into the tx
  FIFO store registers.

The views for the top (`handoff/`: LEF, Liberty models of func, shift
and capture at the slow and fast corners, and the three SDCs) are built
by `make handoff-views` from the layout of s4 and compared by sign-off
under `[[rebuilt]]`, which passes on them. The abstract check fails by
0.4 ps: ports of the switch interface read up to 10.6 ps more slack at
the top than flat, against a bound of 10.2 ps (`runs/s4/check_abstract.txt`).
Release 1.0 is not made (`doc/release_notes.rst`). Capture mode timing
and its exceptions are recorded in `runs/capture_timing.rst`.

The figures below come from `make signoff` at commits e338ca8 and
0872be9 (runs p10 to e6 and s4) unless marked. Timing rests on the
typical-only SRAM views with a 10% derate, so it is an estimate.

| Target | Specification | Measured | From |
|---|---|---|---|
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF FAIL, 23 checks passed; rtl and crossings failed (causes fixed after the run); slack and electrical open | run s4 |
| Setup, slowest corner | met | -118.9 ps on 64 endpoints in func and capture | run s4 |
| Hold, fastest corner | met | -2.5 ps on 2 endpoints in func; shift -10.0 ps on 177 | run s4 |
| Clock insertion and skew | 350 ps, 80 ps | routed: core_clk 342.9 ps, 54.0 ps; link_clk 290.2 ps, 50.0 ps; cfg_clk 287.2 ps, 34.0 ps (pass) | run s4, `scripts/check_clocks.tcl` |
| Port registers against their clock's mean | 5% of the period or 30 ps | PCS 12.5 ps, switch 19.5 ps, register 3.4 ps | run s4 |
| Static IR drop | 3% per rail | 1.47% VDD, 1.75% VSS | run s4 |
| Power on the workload | no limit | 258.6 mW (estimate, typical-only SRAM views) | run s4 |
| DRC, LVS, antennas | clean | DRC and LVS pass; the kit has no antenna rules | run s4 |
| Gate simulation, equivalence | pass | gatesim and equiv pass; rtl failed on register names (fixed in c608049, not yet on a layout) | run s4 |
| Tx throughput | at least 999 data flits per 1,000 link cycles | 1000 | bench run `workload` |
| Rx throughput | at least 999 data flits per 1,000 link cycles | 999 at the head of main (1000 before f8f608f) | bench run `workload` |
| ACK turnaround | at most 24 ns | 15 ns | bench run `ack_turnaround` |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.2% of branches at the head of main | `make test` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | `make test` |
| Size | about 56,000 logic cells (plan) | 62,908 cells in synthesis (59,534 logic cells), 75,889 placed cells with taps and buffers | run s4 |
| Outline | die at most 46,100 um2 | 46,072 um2 (core 177.984 by 248.400 um), 55.86% utilization; 56.12% for p11 | runs s4, p11, `scripts/check_floorplan.py` |
| SLVT share | at most 25% of cells | 6.7% (4,997 of 74,144 standard cells, final layout) | run s4, `scripts/check_floorplan.py` |
| Scan | 16 chains within 5% | 815 to 816 flops a chain | run s4, `make check-scan` |
| Global route | no overflow | 0 | run r11 |

The rx figure of the bench is 999 since f8f608f: sublink 3 delivers one
flit fewer (2,499 of 2,500) in the 10,000-cycle window, and no flit is
lost, as the bank counts still match. The longer register accesses move
the start of traffic against the window, which is the likely cause; it
was not traced further. The figure stands at the limit.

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
| `make handoff`, `make check-abstract` | views for the top (LEF, Liberty, SDC, GDS, netlist, SPEF, manifest) and their check; `make handoff-update` copies a new layout's LEF, Liberty and SDC views into `handoff/` |
| `make signoff` | the flow to GDS, `signoff run --record` and the project's checks (hours, outside CI) |
| `make check-reset-x`, `check-occ`, `check-scan` | the project's simulation checks; the last two take `NETLIST=` |

`build/` holds every result and may be a link to a cache folder.
`runs/signoff.csv` is written by `signoff run --record` in `make signoff`. CI runs
`.ci/run`, which calls `make test` (2 to 5 minutes) and `make ci-flow`
(19 to 41 minutes at four threads, depending on the machine's load). A
clean clone of commit 726b4e8 passed `.ci/run` with an empty HOME in 933
s (test 131 s, flow 802 s), and the CI run of ffc396c took 51 minutes. `make
ci-flow` passed with an empty HOME on clean clones of e338ca8 (1,169 s),
f8f608f (1,266 s) and c608049 (1,180 s), and `make test` passed at
c608049 in 5.5 minutes at four threads. Commits after 726b4e8 change
only documents and `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `exedra_llr` |
| `tb/` | top-level testbench; `tb/macros/` holds the SRAM simulation models |
| `model/` | reference model of the testbench; `model/murphi/` the protocol models |
| `flow/` | ORFS settings, the project's Tcl stages and the SDC of each mode |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, design review, protocol models, capture procedure, integration notes, release notes |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `handoff/` | generated views for the top: LEF, Liberty models and SDCs of the last layout |
| `tests/cases/` | bad inputs that the project's checks must reject |
| `tests/benches/` | testbenches of the project's simulation checks |
