..
   ============================================================================
   signoff.rst : first routed design and its sign-off run
   ============================================================================

##############################
Routed design and sign-off
##############################

1 Run r2 to GDS
===============

Run r2 continues the global route of section 6 of the clock tree record
through ``detail_route.tcl``, ``fill.tcl``, ``final.tcl`` and the GDS merge,
from commit 07d661d with the RTL of a7e7e75, at eight threads. Detailed
routing took 9,615 s and 30 GB. It fell from 16,885 markers after the
first pass to 2,444, 1,610 and 2 by the fourth, and the last 2 stayed
through all 64 iterations. Both are M4 spacing markers where the two
macros of a replay pair are stacked: the top data pin of the lower macro
lies against the obstruction of the upper one::

   violation type: Metal Spacing
     srcs: inst:u_core.u_tx.u_replay.g_pair\[0\].u_high.u_macro net:u_core.u_tx.u_replay.g_pair\[0\].u_low.read_data\[0\]
     bbox = (65.2320, 126.3840) - (65.2560, 126.4320) on Layer M4

The pairs need a gap between their macros. Antenna checking found no
fault (the kit has no antenna rules), fill placed filler cells in every
row, and the GDS holds the SRAMs as empty cells. ``runs/routed.png`` shows
M2 to M7 of the GDS, drawn by ``make flow-image-final``.

2 Run s1
========

Run s1 is ``signoff run signoff/exedra_llr.toml -j 12 --record`` on the
final database, netlist and GDS of run r2, with the pending list of
commit 9f7d717. It took 50 minutes and ended in SIGNOFF FAIL. Its lines
are in ``s1/signoff_summary.txt``, and ``runs/signoff.csv`` holds the
figures that it recorded. The final layout holds 72,922 standard cells
(10,313 um2, 59.6% of the core with the macros), and the workload draws
258.2 mW. The checks are summarized below.

.. table:: Sign-off checks of run s1

   ============ ============ ======================================================
   Check        Result       Figure or cause
   ============ ============ ======================================================
   lock         pass
   design       pass
   bench        pass         18 of 18
   coverage     pass         99.57% of lines, 99.48% of branches
   mutants      pass         27 of 30, 20 of 20
   gatesim      pass         every run on the synthesized and the final netlist
   size         pass
   structure    fail         80 constant and 96 unread switch flit bits not listed
   equiv        pass         final netlist against synthesis, scan_en at 0
   rtl          fail         5,753 of 12,031 register next states differ
   crossings    pass
   placement    pass
   macros       pass
   grid         pass
   antenna      pass         the kit has no antenna rules
   routing      fail         2 M4 spacing markers at the replay pairs
   power        pass
   ir           fail         VDD 3.94%, VSS 3.65% against 3%, at tx FIFO macro 1
   drc          pass         99 of 494 windows, markers of stock blocks not judged
   lvs          pass         metal traced to every pin, SRAMs as black boxes
   parasitics   pass
   corners      pass         slow, typical and fast
   slack        fail         setup -170.9 ps, hold -203.9 ps
   clocks       fail         core_clk and link_clk drive the OCC controllers direct
   electrical   fail         slew over 320 ps on 111 to 251 pins, clock ports
                             without input buffer
   sdc          pass
   constrained  pass
   exceptions   pass
   goals        pass
   record       pass         16 figures written to ``runs/signoff.csv``
   ============ ============ ======================================================

Checks marked pass here failed the run only where a pending row still
stood for them. Those rows were removed afterwards. The structure items are
the switch flit bytes 54 to 63, which the specification drives as zero
and ignores (section 2.2). They are listed under ``[[allow]]`` since, and
a run of the structure check alone then passed (7 of 7).

3 Timing
========

Setup misses by 170.9 ps at the slow corner in func and capture, on 731
endpoints (TNS -36.65 ns), and by 14.1 ps on one endpoint at the typical
corner. The worst path (``s1/worst_setup_func_SS.txt``) starts at a replay
SRAM whose clock buffer drives 28.8 fF of wire to the macro's clock pin
(157 ps) and ends at a tx FIFO store register, 240 ps of wire away from a
BUFx3::

     1   28.8235    0.0510    0.1574    0.4693 ^ clock_sram_6/Y (BUFx12_ASAP7_75t_SL)
     1   59.3009    0.2509    0.0530    1.0805 ^ place7918/Y (BUFx3_ASAP7_75t_L)
                    0.7231    0.2406    1.3212 ^ u_link.u_tx_fifo.store_entry[394]$_DFF_P_/D
                                       -0.1709   slack (VIOLATED)

Hold misses by 203.9 ps at the fast corner on 3,426 endpoints in func
and capture, and by 197 ps in shift. The worst paths end at the scan
inputs of gated registers (``s1/worst_hold_func_FF.txt``): with routed
wires the gated trees come out later than the placement estimate on
which the gates were balanced, as global route had shown. Hold repair
after the tree had stopped at its buffer limit (run c3).

The rtl check compares the final netlist with the RTL register by
register. 110 flops of the final netlist lost their names in synthesis
(``_97666_`` and others), so 126 registers of the RTL have no partner,
and the next states that depend on them compare against free inputs.
Every bench run passes on the final netlist (gatesim), and the final
netlist equals the synthesized one (equiv), so the misses come from the
lost names. Synthesis must keep the flops' names in the next pass.

4 Own checks on the final netlist
=================================

``make check-reset-x`` passed on the frozen RTL: all 13 control outputs
known after reset. ``make check-occ NETLIST=build/flow/6_final.v`` passed: 16 windows, two
fast pulses on the enabled OCC in each capture, none on the other, none
in shift, and every functional edge passed (113 core, 100 link).
``make check-scan NETLIST=build/flow/6_final.v`` passed: 16 chains of 759
or 760 flops, 12,158 in all, every bit shifted out as expected.

``scripts/check_clocks.tcl`` on the final database, with the slow
corner's parasitics of run s1 (``s1/check_clocks_routed_func.txt``), fails
core_clk::

   func       core_clk     8852    299.6    548.1    248.6  FAIL insertion over 350.0, FAIL skew over 80.0
   func       link_clk     3184    239.2    298.7     59.4  PASS

The gated registers come out 150 to 250 ps later than the ungated ones
once routed, against the placement estimate of run c3 (301.8 to
413.7 ps), on which the gates were balanced. A first version of the
routed check extracted the layout itself without via resistance and read
the tree 100 ps short, so it now reads the sign-off run's parasitics.

``scripts/check_floorplan.py`` passed every item on the final database
(``s1/check_floorplan_final.txt``): utilization, outline, macros,
keep-outs, pins, port registers within 17.8 um of their pins, 16 chains
of 759 or 760 flops, and 4,411 SLVT cells of 71,177 (6.2%).

The pass was run stage by stage (``make gds``, the sign-off command and
each check in turn) rather than by one ``make signoff`` from a clean
checkout, which has not been run yet.

5 Not met and next
==================

The run misses setup, hold, the clock tree rule for the OCC controller
registers, slew, the clock port buffers, IR drop, the RTL comparison and
two routing markers, and the clock tree misses its own limits. The next
pass needs gated trees balanced on routed parasitics or built
with shorter leaf wires, SRAM clock buffers placed by the macros' clock
pins, a buffer at each clock port and a small tree for each OCC
controller, setup and slew repair on the long FIFO and replay wires, a
gap between the macros of each replay pair, supply pins spread more
densely on M9 or a denser M9 grid for IR drop, and flop names kept
through synthesis.

6 Second pass: run d1 to GDS
============================

Run d1 is the detailed route of run r6 (``make signoff`` at commit 363f0f2;
run table in ``README.rst``), at eight threads and at most 20 rounds. It took 8,575 s, with a peak of 18.9 GB. Markers
fell from 28,754 after the first round to 4,959, 3,911, 921, 698 and 601,
and then slowly to 190 after the twentieth:

- 189 Rect Only markers, every one on a clock trunk net (102 on the
  core_clk region chains, 81 on the tree builder's ``clknet`` nets and 6
  on link_clk's), most on M5. The trunk rule asked for double width, and
  the kit's width tables allow only 24 nm or 120 nm and more on M5 and
  32 nm or 160 nm and more on M6 and M7. The rule is double spacing only
  from commit 985fed4 on.
- 1 M7 spacing marker on ``clknet_0_clock_core_region_net_9``.

The global route had 74 overflow (run r6), but no marker lies at its
hotspots. Fill, the final database and the GDS followed without the ECO
stage (``ECO=0``), so that the sign-off run ends within the session; the
ECO has been run only on run s1's routed database, where extraction,
slew repair (246 nets), setup repair (-128.1 to -75.7 ps) and hold repair
(4,980 endpoints) ran, and the incremental route of the 26,534 nets that
they touched had not ended after 35 minutes when it was stopped. Because
``global_route.tcl`` changed after r6, ``make`` would route again; the
stages after d1 ran as ``make signoff ECO=0 -o
build/flow/5_1_global_route.odb``, which takes r6's database as it is.

7 Second pass: sign-off run s2
==============================

Run s2 is ``signoff run signoff/exedra_llr.toml --record`` inside ``make
signoff ECO=0`` on the GDS of run d1, at commit 58422a5. It took 50
minutes and ended in SIGNOFF FAIL with 20 checks passed; ``s2/`` holds
the summary and the worst setup and hold paths.

.. table:: Run s2 against s1

   ============ ======================================= =========================================
   Check        Run s1                                  Run s2
   ============ ======================================= =========================================
   slack        setup -170.9 ps, hold -203.9 ps         setup -675.9 ps (761 endpoints), hold
                (3,426 endpoints)                       -67.2 ps (606 endpoints)
   electrical   slew on 251 pins, no clock port buffers slew on 821 pins (worst 1.221 ns),
                                                        capacitance on 19 to 21; port buffers pass
   clocks       OCC registers on the raw port net       pass (row removed)
   ir           3.94% VDD, 3.65% VSS                    pass: 1.40% VDD, 1.66% VSS
   rtl          5,753 next states differ                pass (row removed)
   routing      2 markers at the replay pairs           190 markers on clock trunk nets
   drc          pass                                    71 width and bend markers on trunk nets
   crossings    pass                                    scan_out in capture unlisted (listed since)
   ============ ======================================= =========================================

The IR figures are the worst instance voltages of the run's
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` against 0.7 V. The
rtl, ir and clocks checks failed only on their pending rows, which said
they would miss; the rows are removed. crossings failed on 16 paths from
the last flop of each chain to ``scan_out`` in capture, where capture.sdc
now times the scan ports against scan_clk (C11); they are listed as
'other' with the capture procedure's reason, and ``signoff run --only
crossings`` then passed 10 of 10 on the same layout.

The worst setup path runs from the replay pair select register
``output_pair`` through the placement's buffer tree to a NAND2x2 that
drives 54 fF at 0.48 ns of slew and an OAI22x1 that drives 51 fF at 0.66
ns, into a tx FIFO store register: long nets that no repair met after
routing, since the ECO stage was left out. The ECO trial e2 on the same
routed database (``eco.tcl``, six threads) extracted -675.9 ps of setup
and -67.2 ps of hold, the sign-off figures; it repaired slew on 501
nets, took setup to -211.6 ps on 335 endpoints and met hold with 1,442
buffers, and then routed the 4,977 nets that it touched again; its
routed figures are not recorded here.

The drc and routing markers are the trunk rule's double width, which no
width table of the kit allows; the rule is double spacing from commit
985fed4 on, not yet routed.

After the sign-off run, ``make signoff`` ran the project's checks on the
same layout: ``make check-reset-x`` (13 outputs known after reset),
``make check-occ`` on the final netlist (16 windows), ``make check-scan``
on the final netlist (16 chains, 13,052 flops) and
``scripts/check_floorplan.py`` passed, each with its failing case. Its
last step, the routed clock check, asked for global route again, since
``global_route.tcl`` changed after r6, and was stopped; the same
``scripts/check_clocks.tcl`` was then run on ``6_final.odb`` with the
sign-off run's ``parasitics/SS.spef``, in func and capture. core_clk
spans 286.0 to 395.9 ps (insertion and skew fail), with 98 of 9,746
registers over 350 ps, the latest the delivered and freed bank
registers beside the context column, where r6 overflowed; link_clk
(239.2 to 291.9 ps) and cfg_clk (279.4 to 316.2 ps) pass, and the port
registers lie within 17.1 ps of their clock's mean.

8 Second pass, routed again: runs r9, d2, e3 and s3
===================================================

``make signoff`` ran again from the global route on, on the tree of c13,
with 10% reserve on M6 and the trunk rule at double spacing only (commit
985fed4), and with the ECO stage (commit e04ee2e). Global route (r9)
ended with no overflow in 35 minutes; detailed route (d2) with no marker
in 75 minutes at eight threads, against 143 minutes and 190 markers for
d1. The ECO stage (e3) read setup -96.2 ps and hold -21.6 ps on its
extraction, repaired slew on 190 nets, setup to -57.1 ps on 123 endpoints
and hold with 1,550 buffers, and rerouted 4,507 nets in a session of its
own. The first route stopped in round 2 on three pins without access
point (DRT-1231); the second, with those pins' nets cleared, ended its 20
rounds with 6 markers, and the router then reported nets not routed, so
the stage stopped without a database. The same route run again on the
saved database (``5_3_eco_unrouted.odb``) named one net, ``_40512_``, as
not routed. The cause is not yet known.

Run s3 is the sign-off run of ``make signoff ECO=0`` on the GDS of d2,
at commit e04ee2e (``s3/``: summary, worst paths, routed clock check and
layout picture). It ended in SIGNOFF FAIL with 24 checks passed. routing
and drc failed only on their pending rows, which said that the trunk
rule's markers would remain: none remains, and the rows are removed.
slack and electrical are open:

.. table:: Run s3 against s2

   ============ ========================================= =========================================
   Check        Run s2                                    Run s3
   ============ ========================================= =========================================
   slack        setup -675.9 ps (761 endpoints), hold     setup -96.2 ps (620 endpoints), hold
                -67.2 ps at the fast corner (606)         -21.6 ps at the fast corner (738); shift
                                                          hold -79.8 ps at core_rst_n (-80.6 in s2)
   electrical   slew on 821 pins (worst 1.221 ns),        slew on 442 pins (worst 1.155 ns),
                capacitance on 19 to 21                   capacitance on 4 (worst 66.8 fF)
   routing      190 markers on clock trunk nets           pass but for its pending row (removed)
   drc          71 width and bend markers on trunk nets   pass but for its pending row (removed)
   crossings    scan_out in capture unlisted              pass
   ============ ========================================= =========================================

The worst setup path runs from ``credit_limit_vc[3]`` through the
64-way read of the tx VC credit balances, the sum and the steering back
to ``balance[31][6]``: 0.90 ns of data path in a 0.889 ns cycle. The
next group ends at the tx FIFO store registers, over the long nets of
the write entry logic, whose slew the ECO stage repairs. In shift, hold
misses by 79.8 ps from ``core_rst_n`` to the first stage of its
synchronizer, whose budget follows the tree; the flow repairs hold in
one SDC with the scan enable free, and no routed repair ran here. link_clk
setup passes.

``make signoff`` then ran the project's checks on the same layout, and
each passed with its failing case: ``make check-reset-x`` (13 outputs
known after reset), ``make check-occ`` (16 windows), ``make check-scan``
(16 chains, 13,052 flops), ``scripts/check_floorplan.py`` (vt mix 7.9%
SLVT) and the routed clock check with the sign-off parasitics, which now
passes in func and capture: core_clk 289.7 to 341.3 ps (skew 51.5 ps),
link_clk 240.2 to 290.9 ps, cfg_clk 280.0 to 317.1 ps, scan_clk in
capture 295.2 to 335.9 ps, port registers within 18.9 ps of their
clock's mean. The routed clock overrun of s2 lay where r6 had
overflowed; with no overflow it is gone. The clock_tree row is removed.

9 Third pass: runs p10 to e6 and s4
===================================

``make signoff THREADS=12 ROUTE_CORES=12`` ran from an empty build folder
at commit e338ca8, on the RTL of 8f13d83 with the credit balance and
replay select changes of C14, and again from the ECO stage on at 0872be9
(C16). The stages took 108 minutes to the first ECO database (synthesis
to tree 23 minutes, global route 19, detailed route 29, ECO 37), and the
second ECO stage, fill, GDS, sign-off and the project's checks took 68
minutes.

Run s4 is the sign-off run on the GDS of e6 (``s4/``: summary, worst
paths, routed clock check, routed layout and IR map). It ran in a clone
of the repository without the lock folder, so lock was not applicable,
and it ended in SIGNOFF FAIL with 23 checks passed:

.. table:: Run s4 against s3

   ============ ========================================= =========================================
   Check        Run s3                                    Run s4
   ============ ========================================= =========================================
   slack        setup -96.2 ps (620 endpoints), hold      setup -118.9 ps (64 endpoints), hold
                -21.6 ps at the fast corner (738); shift  -2.5 ps at the fast corner (2); shift
                hold -79.8 ps at core_rst_n               hold -10.0 ps at scan inputs (177)
   electrical   slew on 442 pins (worst 1.155 ns),        slew on 32 pins (worst 534.7 ps),
                capacitance on 4 (worst 66.8 fF)          capacitance passes
   rtl          pass                                      10 of 13,144 registers differ
   crossings    pass                                      11 chain ends into scan_out unlisted
   ir           1.39% VDD, 1.65% VSS                      1.47% VDD, 1.75% VSS
   ============ ========================================= =========================================

The worst setup paths, 15 of the 64 endpoints, run from
``u_regs.access_kind`` through the register read multiplexer to
``u_regs.response_data`` (C17). The launch flop sits 51.6 ps later on the
tree than the capture flop, and about 400 ps of the path is wire between
the register block at the south edge, the event counters in the
south-east quarter and the config registers at the north edge. The tx
FIFO store registers follow at -86.2 ps on one endpoint, and the receive
limit bank's read into ``event_credit_ignored`` at -40.2 ps. No tx VC
credit balance is among the failing paths. link_clk setup passes at the
slow corner.

The rtl check paired ten flops of ``u_core.u_tx.u_vc_credits.balance``
with the wrong RTL bits. The 64 balances were an unpacked array, which
the front end turned into a memory, and its mapped flops came out named
by word halves (``balance[0][0]`` to ``balance[1][287]``). Commit c608049
makes the balances a packed array, for which no memory is inferred, and
``scripts/check_equiv.sh`` proves the module equal to its earlier
version; gatesim passed on the s4 netlist. The crossing entry for
scan_out in capture named the chain ends of the s3 layout. It now takes
every source into scan_out in capture, and crossings passes on the s4
layout when run alone (``--only crossings``).

``make signoff`` then ran the project's checks on the same layout, and
each passed with its failing case: ``make check-reset-x`` (13 outputs
known after reset), ``make check-occ`` (16 windows), ``make check-scan``
(16 chains, 13,052 flops), ``scripts/check_floorplan.py`` (utilization
55.86%, vt mix 6.7% SLVT) and the routed clock check with the sign-off
parasitics in func and capture: core_clk 288.8 to 342.9 ps (skew 54.0
ps), link_clk 240.3 to 290.2 ps (50.0 ps), cfg_clk 253.2 to 287.2 ps,
scan_clk in capture 271.5 to 309.6 ps, port registers within 19.5 ps of
their clock's mean.

10 Fourth pass: runs p14 to e18 and s8
======================================

``make signoff THREADS=8 ROUTE_CORES=8`` ran from an empty build folder
in a clean clone at commit 2638072, on the RTL of c608049, through the
first ECO round (synthesis to tree 17 minutes, global route 14, detailed
route 28, ECO round 1 38). The later ECO rounds were added one at a time
and ``make signoff`` went on in the same build folder: the second round
at 64e7a00 (sign-off run s5), the third at bb2208b (s6), the last at
6bfc42a, the views committed at 275fc47 (s7, stopped on stale pending
rows) and the pending rows removed at 4ed5396 (s8). The runs are listed
in ``README.rst``; the excerpts of s8 are in ``s8/``.

.. table:: Runs s4 to s8

   ============ ======================= ======================= ======================= =======================
   Check        Run s4                  Run s5                  Run s6                  Run s8
   ============ ======================= ======================= ======================= =======================
   verdict      FAIL, 23 passed         FAIL, 25 passed         FAIL, 25 passed         PASS, 29 passed
   setup        -118.9 ps (64)          +17.8 ps                +17.6 ps                +17.6 ps
   hold         -2.5 ps func, -10.0 ps  -7.0 ps shift (245),    -0.4 ps (1)             +3.4 ps
                shift (177)             -6.3 ps capture (1)
   slew         32 pins, 534.7 ps       3 pins, 337.4 ps        1 pin, 323.8 ps         none over 320 ps
   rebuilt      not listed              views of s4             views of s4             pass
   lock         not compared            not compared            not compared            pass
   ir           1.47% VDD, 1.75% VSS    pass                    pass                    1.51% VDD, 1.51% VSS
   ============ ======================= ======================= ======================= =======================

s5, s6 and s8 passed rtl and crossings, the two checks that failed in s4
for causes fixed after it (the packed credit balances and the crossing
entry). The project's checks passed on the layout of s8
(``s8/check_*.txt``), and the abstract check of its views failed on 120
port items (``s8/check_abstract.txt``).
