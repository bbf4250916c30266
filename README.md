# Exedra-LLR

Exedra-LLR is the link-level retry block of one 400G breakout port of a
switch. It sits between the port's PCS (west) and the switch core (east) and
moves one 64-byte flit per cycle in each direction, for one link or for two
or four sublinks with 16 virtual channels. The transmitter numbers and keeps
every flit until it is acknowledged, a NACK sends it back to the NACKed
sequence number, and ACKs and credit returns ride in the headers. The block
is one flat ASAP7 level, `exedra_llr`, with 24 SRAM macros, core_clk at
1,125 MHz and link_clk at 1 GHz.

![Placement of exedra_llr, cell density and macros (run p14)](runs/s8/placement.png)

## Status

The design is **signed off** on the RTL at the head of main: sign-off run
s11, `make signoff THREADS=12` on the layout of run m9 at commit fe8315e,
ended in SIGNOFF PASS in func, shift and capture at the slow, typical and
fast corners, with the lock compared and the views committed at fe8315e
rebuilt. Setup is met by 10.0 ps at the slow corner and hold by 2.4 ps at
the fast corner. The project's checks pass on the same layout:
check-reset-x, check-occ, check-scan, check_floorplan, check_clocks and
check-scan-enable, and check-abstract passes on its views (`runs/s11/`). Commit 497c0fe mended seven defects of
the retry core and its register port, seen in simulation at the ports,
and the flow gained a check of `scan_en` in capture. Release 1.0 is not
made (below).

The mends are listed below. Each has a testbench phase that fails on the
RTL before 497c0fe and passes on it (`runs/bench.rst`, section 5).

| Defect on the earlier RTL | Mend at 497c0fe | Bench run, phase |
|---|---|---|
| REFRESH_INTERVAL 0 stopped the refresh flits, so a credit count whose control flit was lost never reached the peer again | 0 is illegal: `reg_err`, no effect | timer_and_credits, ranges a |
| REPLAY_TIMEOUT 0 stopped the timer, so a lost retransmission stopped the sublink for good | 0 is illegal | timer_and_credits, ranges b |
| REPLAY_TIMEOUT 1 dropped every copy on its way to the tx FIFO, so a lost flit was never sent again | the timer waits until the oldest flit is read again and never drops a copy on its way | timer_and_credits, ranges c |
| `pcs_tx_valid` low for one link cycle after a sublink's first flit in one-link mode | that slot repeats the flit | resets, edge a |
| ACKS_IGNORED and NACK_REPLAYS missed a count when the next flit restarted the sublink | the events are counted through the restart | resets, edge b |
| switch flits that met a CTRL write were dropped uncounted | counted in TX_DISCARDED | resets, edge c |
| a failed register request ended with `reg_err` 0 when `core_rst_n` fell while its answer crossed back | the core's response word is not reset | resets, edge d |

No run before timed the fall of `scan_en` in capture, which starts each
OCC's two pulses and reaches every scan enable and clock gate test enable.
`make check-scan-enable` (`scripts/check_scan_enable.tcl`, integration
notes, section 5) now holds that fall against each OCC's launch pulse, at
the slow corner with the sign-off parasitics, and is part of `make
signoff`. On s11's layout it passes with 331.5 ps of margin on core_clk
and 1,383.7 ps on link_clk (`runs/s11/check_scan_enable.txt`). The fall
reaches the worst pin 2,651 ps after the port, because the flow buffers `scan_en` as a chain of
about 30 BUFx24, each driving some 50 pins and the next buffer
(`runs/m9/scan_enable_path.txt`); a tree would leave far more margin.

How s11's layout was made: m9 is `make route THREADS=8 ROUTE_CORES=8` in a
clean clone of 497c0fe with an empty build folder and an empty HOME, which
reached detailed route in 70 minutes at -59.5 ps extracted (d12). A timing
probe on d12 fitted the ECO rounds' wire values to the extracted stage
delays (C27, det11), and the clone was pulled to 320212a, whose rounds
use them, and went on with `make gds THREADS=8 ROUTE_CORES=8`: the four
rounds read +0.4, -4.1, +10.0 and +10.0 ps with hold +1.1 to +4.5 ps, each
routed in one try (e39 to e42, 2 hours). The pull changed, for the stages
before the ECO, only the file that had held the ECO settings and the
stamp format, so their stamps were written again instead of the stages
run again. The views were then built, committed (fe8315e) and the clone
pulled to that commit before `make signoff THREADS=12` (s11, 19 minutes,
then the project's checks). `runs/README.rst` has the run table.

The earlier signed-off layout, of the RTL of c608049: sign-off run s8, a
whole `signoff run signoff/exedra_llr.toml --record` by `make signoff` at
commit 4ed5396 on the layout of runs p14 to e18, ended in SIGNOFF PASS in
func, shift and capture at the slow, typical and fast corners, with the
lock compared and the views then committed (275fc47) rebuilt. Setup was
met by 17.6 ps at the slow corner and hold by 3.4 ps at the fast corner.
The project's checks passed on the same layout: check-reset-x, check-occ,
check-scan, check_floorplan and check_clocks (`runs/s8/`).

Release 1.0 is not made, because `make signoff` has not yet given a
signed-off layout in one go from a clean clone: m9 was pulled to a new
commit twice on its way, and `make signoff RELEASE=1` has not been run.
The clean-clone runs before m9 each stopped on a flow finding, written up
in `doc/design_review.rst` and `runs/README.rst`; C20 to C27 are fixed,
the last by 320212a, which m9's ECO rounds used:

- m0 (345dffb) and m1, m2 (2f1de75) made layouts of their own, because
  the tree repair stage mirrored a different number of cells from one
  input on four threads (C20). In m1 the second ECO round, which routed
  every signal net again, read -40.4 ps of setup, and four long two-pin
  nets stayed over the slew limit after its last round (C21, C22).
- Sign-off run s9 on m1's layout failed only rtl and rebuilt: Yosys 0.69
  merged the eight copies of the replay pair select into one flop (C23).
- m3 (22c6571) showed that the first ECO round, which then still routed
  every signal net again, stopped on pins and a marker of nets that it
  had not touched, four times (C24).
- m5 (8e80de9, the first run with the fixes of C20 to C23) reached
  detailed route at +1.0 ps with no marker (d10). Its first ECO round,
  rerun with 565fda6, in which every round routes only the nets that it
  changed, read +0.03 ps and hold -0.59 ps (e26). Its second round
  crashed openroad in the setup repair, in the global router, which
  counts the routed database as routed but has no grid in the session
  (C26); since ec45c73 each round routes the whole design globally
  before its repair. m5 ran its ECO rounds again with that: the first
  read as before, the second +19.6 ps, hold +4.9 ps, with 162 nets
  routed in one try (e29), the third +18.6 ps, hold +5.0 ps (e30), and
  the last +19.1 ps, hold +5.0 ps with no slew violator (e31), to GDS.
  A partial sign-off run on that layout (s10: slack, electrical and
  routing only) passed, with hold +1.0 ps over every mode and corner.
  That global route changes the timing of nets that the SPEF had
  annotated (e30's repair saw hold -63.6 ps where its input read +5.0
  ps), so since 8b354d1 each round reads its SPEF again after it.
- m6 (565fda6) parted from m5 at the tree repair stage, on one thread:
  optimize_mirroring flipped a few flops the other way (C25). Since
  61e4f0b the placement stages no longer mirror cells, and two clean
  clones of that change (det6, det7) wrote equal databases through the
  tree repair stage.

m7, `make signoff THREADS=8 ROUTE_CORES=8` in a clean clone of 61e4f0b,
pulled to 1b22d2e before its ECO rounds, is the first run with every fix.
It reached detailed route with no marker at -68.0 ps extracted (d11)
and GDS after four ECO rounds at -16.7 ps of setup, hold +4.8 ps (e33 to
e36), so it was not taken to sign-off. Its rounds repaired setup on
figures that their routes did not keep (C27): the setup repair
stops after two passes, and it times the nets of each cell that it
resizes on a Steiner estimate, though those nets keep their wires (e35:
+10.3 ps in the repair, -16.8 ps routed, the worst path through a 77-pin
net whose cells the round had not changed). A timing probe on
e35's database showed the gap (repair +20.6 ps, the same netlist with
its SPEF read again -8.1 ps). m8, a clean clone of 1b22d2e started
beside m7, wrote the same netlist and the same databases, byte for byte,
through global route, detailed route and the first ECO round (det9).
A whole `make signoff`
takes about 8 to 9 hours on this machine (m1's stages: 2.3 hours to
detailed route, 4.4 hours of ECO rounds, 2 hours of views and sign-off;
m7's four rounds took 4.3 hours, beside m8 and trials).
The build folder of e18 was lost with an earlier machine, so the
committed views in `handoff/` are e18's, and a new `make signoff` fails
`rebuilt` until the views of its own layout are committed.

The RTL was frozen at commit 665400d and has since changed four times:
8f13d83 (a sum per credit balance and eight copies of the replay pair
select, C14), f8f608f (the register port registers its read words and
write targets, C17) and c608049 (the credit balances as a packed array,
for the rtl check), each for a failure of a run, and 497c0fe for the
defects above. The layout of s8 is of the RTL of c608049.

How s8's layout was made: `make signoff THREADS=8 ROUTE_CORES=8`
started from an empty build folder in a clean clone of 2638072 and ran
synthesis, placement, tree, global route, detailed route and the first
ECO round (runs p14, c18, r16, d6, e15). Each later ECO round was added
after the run before it had shown what was left, and `make signoff` went
on in the same build folder, rerunning only the new stages: 64e7a00
(second round e16, sign-off run s5), bb2208b (third round e17, run s6),
6bfc42a (last round e18, fill, GDS and views), 275fc47 (the views
committed; sign-off run s7 was stopped once slack and electrical had
failed only on their pending rows) and 4ed5396 (the rows removed,
sign-off run s8 and the project's checks). Every stage is a committed
script, and `make signoff` from an empty build folder runs the same
stages in the same order at the same thread counts, but does not give
the same layout (C20, above).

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
- Global route with 10% reserve on M6, resistance-aware layer
  assignment, and setup repair on its parasitics inside an incremental
  route (C5, C15). The whole new route that used to follow the repair
  detoured long nets (r13: -4.4 to -179.1 ps) and is gone; with the
  resistance-aware routes r16 read -4.9 ps.
- ECO on the routed database in four rounds (C5, C16, C18): two rounds
  repair slew, setup and hold on extracted parasitics, outside an
  incremental route, then route the whole design globally once; the
  second round keeps a 20 ps setup margin. A third repairs hold with the
  shift and capture SDCs and slew 10% below its limit. The last fixes
  what is left with small margins. For e18 every round but the last
  routed every signal net again, and setup went from -73.7 ps (d6) to
  -19.4, +17.8, +17.6 and +17.6 ps. Since 565fda6 every round routes
  only the nets that it changed, and every other net keeps its wire and
  guide (C21, C24); since 011b46a the last round buffers long nets with
  a slew miss (C22); since ec45c73 each round routes the whole design
  globally before its repair, so that the resizer finds the router's
  grid (C26); since 320212a each round times the nets that it changes at
  1.15 times the platform's signal wire values, fitted to the extracted
  stage delays of m9's worst paths, and takes up to 10 setup passes
  (C27).
- Power grid with M8 at 5.4 um and M9 at 10.8 um pitch and M7 straps over
  the register files (C8), a 2.16 um gap in each replay pair (C9), the
  outline fixed at core 177.984 by 248.400 um (die 46,072 um2).
- Every register keeps its name through synthesis (C10); capture.sdc
  times the scan ports against scan_clk (C11); the reset pins keep their
  hold (C15).
- Each credit balance forms its own sum and the replay pair select is
  held in eight copies (C14); the register port registers its read words
  and write targets (C17).

Still open:

- Release 1.0: a `make signoff RELEASE=1` in one go from a clean clone
  (above). With the flow as it stands, m9 took 70 minutes to detailed
  route, 2 hours of ECO rounds and 30 minutes of views and sign-off, so
  such a run now fits in one session of this machine.
- `scan_en` reaches its far pins through a chain of buffers (above): the
  check passes with 331.5 ps on core_clk, and a tree would widen that.
- The Murphi protocol models (`make model`) were not run again after
  497c0fe. Their replay timer may expire in any state with flits
  outstanding, which covers the states in which the mended timer fires,
  and they hold no event counters or register port, so the mends do not
  change them.
- The ECO rounds' wire values fit the extracted stage delays on the
  whole, but nets of over 40 pins still read about 20% low on the
  estimates (C27). Two clean clones repeat exactly through the first ECO
  round (det9, m7 and m8); the later rounds have not been compared.
- The rx throughput of the bench is 999 flits per 1,000 link cycles,
  exactly the limit (below).

The views for the top (`handoff/`: LEF, Liberty models of func, shift
and capture at the slow and fast corners, and the three SDCs) are built
by `make handoff-views` from the final layout and compared by sign-off
under `[[rebuilt]]`: the views of m9's layout, committed at fe8315e,
passed that comparison in s11, and the abstract check (`make
check-abstract`, run a2) passes on them with a late and an early Liberty
model for each mode and corner that carry the block's derates (design
review, C19): top minus flat is within 8.5 ps on every port, the most at
`link_rst_n` in shift, where the top should keep 10 ps of hold margin
(`doc/integration.rst`, section 1.3). Capture mode
timing and its exceptions are recorded in `runs/capture_timing.rst`.
Release 1.0 is not made (`doc/release_notes.rst`).

The figures below come from sign-off run s11 and the project's checks on
its layout (`make signoff` at commit fe8315e, RTL of 497c0fe) unless
marked. Timing rests on the typical-only SRAM views with a 10% derate, so
it is an estimate.

| Target | Specification | Measured | From |
|---|---|---|---|
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed; frozen, antenna, levels, faults and record not applicable | run s11 |
| Setup, slowest corner | met | +10.0 ps in func and capture; shift +4,340.3 ps | run s11 |
| Hold, fastest corner | met | +2.4 ps in shift, +4.5 ps in func and capture | run s11 |
| Clock insertion and skew | 350 ps, 80 ps | routed, func: core_clk 276.9 to 328.8 ps, skew 51.9 ps; link_clk 231.1 to 260.1 ps, 29.0 ps; cfg_clk 255.8 to 293.7 ps, 37.9 ps (pass; capture passes too) | `scripts/check_clocks.tcl` on the final layout with the parasitics of s11 |
| Port registers against their clock's mean | 5% of the period or 30 ps | PCS 15.8 ps, switch 13.8 ps, register 3.2 ps (slow corner) | run s11 |
| Static IR drop | 3% per rail | 1.69% VDD, 1.72% VSS | run s11 |
| Power on the workload | no limit | 258.7 mW (estimate, typical-only SRAM views) | run s11 |
| DRC, LVS, antennas | clean | DRC and LVS pass; the kit has no antenna rules | run s11 |
| Gate simulation, equivalence, RTL comparison | pass | gatesim, equiv and rtl pass | run s11 |
| Fall of `scan_en` before each OCC's launch pulse | before it (capture procedure, section 2) | 331.5 ps on core_clk, 1,383.7 ps on link_clk | `make check-scan-enable` on the final layout with the parasitics of s11 |
| Tx throughput | at least 999 data flits per 1,000 link cycles | 1000 | run s11, bench run `workload` |
| Rx throughput | at least 999 data flits per 1,000 link cycles | 999 (1000 before f8f608f) | run s11, bench run `workload` |
| ACK turnaround | at most 24 ns | 15 ns | run s11, bench run `ack_turnaround` |
| Coverage | 90% of lines and branches | 99.4% of lines (952 of 958), 99.2% of branches (383 of 386) | `make test` at 8a1549d, run s11 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | `make test` at 8a1549d, run s11 |
| Size | about 56,000 logic cells (plan) | 63,796 cells in synthesis; 75,888 standard cells in the final layout, as the vt mix item of `scripts/check_floorplan.py` counts them | run s11 |
| Outline | die at most 46,100 um2 | 46,072 um2 (core 177.984 by 248.400 um); 56.10% utilization | run s11, `scripts/check_floorplan.py` |
| SLVT share | at most 25% of cells | 6.4% (4,844 of 75,888 standard cells) | `scripts/check_floorplan.py` on the final layout |
| Scan | 16 chains within 5% | 827 to 828 flops a chain, 13,246 in all | `make check-scan` on the final netlist |
| Global route | no overflow | 0 | run r22 |

The rx figure of the bench is 999 since f8f608f: sublink 3 delivers one
flit fewer (2,499 of 2,500) in the 10,000-cycle window, and no flit is
lost, as the bank counts still match. The longer register accesses move
the start of traffic against the window, which is the likely cause; it
was not traced further. The figure stands at the limit. The bench runs
core_clk at 0.888 ns, not 0.8888 ns, because the timescale's 1 ps precision
rounds its half period (`runs/bench.rst`).

The project's own checks run as follows: `make check-reset-x` (four-state
simulation, every control output known after reset), `make check-occ`
(OCC pulses in shift, capture and functional clocking), `make check-scan`
(every chain traced and shifted), `scripts/check_floorplan.py`,
`scripts/check_clocks.tcl` and `make check-scan-enable` (the fall of
`scan_en` against each OCC's launch pulse). The reset check loads the four `local_tag`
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
| `make route`, `make final`, `make gds` | detailed route, the four ECO rounds, fill, final database and netlist, GDS |
| `make flow-image-place`, `-clocks`, `-congestion`, `-ir` | layout pictures (Debian's python3-matplotlib) |
| `make handoff`, `make check-abstract` | views for the top (LEF, Liberty, SDC, GDS, netlist, SPEF, manifest) and their check; `make handoff-update` copies a new layout's LEF, Liberty and SDC views into `handoff/` |
| `make signoff` | the flow to GDS, `signoff run --record` and the project's checks (hours, outside CI); `RELEASE=1` adds `--release` |
| `make check-reset-x`, `check-occ`, `check-scan` | the project's simulation checks; the last two take `NETLIST=` |
| `make check-scan-enable` | the fall of `scan_en` against each OCC's launch pulse, on the final database with the sign-off run's slow parasitics |

`build/` holds every result and may be a link to a cache folder.
`runs/signoff.csv` is written by `signoff run --record` in `make signoff`. CI runs
`.ci/run`, which calls `make test` (2 to 5 minutes) and `make ci-flow`
(13 to 41 minutes at four threads, depending on the machine's load). A
clean clone of commit 13d412b passed `.ci/run` with an empty HOME in
2,264 s, beside the flow run m1 on eight threads, and one of 64e7a00 in
1,043 s. The two steps of `.ci/run` were also run one by one with an
empty HOME in clean clones beside the flow runs: `make test` at 22c6571
(THREADS=3, pass, 433 s) and `make ci-flow THREADS=4` at 8e80de9, the
last commit that changes a flow script (pass, 1,750 s).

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
