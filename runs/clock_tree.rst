..
   ============================================================================
   clock_tree.rst : clock tree, repair and global route
   ============================================================================

##############################
Clock tree and global route
##############################

1 Stages
========

Three stages follow detailed placement. They are listed below with their
scripts and run times on four threads.

.. table:: Stages after placement

   ================= ================================= ======
   Stage             Script                            Time
   ================= ================================= ======
   4_1_cts           ``flow/scripts/cts.tcl``          117 s
   4_2_cts_repair    ``flow/scripts/cts_repair.tcl``   263 s
   5_1_global_route  ``flow/scripts/global_route.tcl`` 16 min
   ================= ================================= ======

``make cts`` builds the first two and runs ``scripts/check_clocks.tcl`` on
4_2_cts_repair.odb in func and capture at the slow corner. ``make groute``
adds the global route. Neither is part of ci-flow.

2 Run c1
========

Run c1 starts from the placement of run p4 (commit 527d77c, core_clk at
-146.8 ps with ideal clocks), which was the database in the flow folder at
the time. The placement of run p5, which met core_clk, has not been taken
through the tree yet.

2.1 Tree builder left to itself
-------------------------------

A first tree was built on a scratch copy of the placement before repair
(3_5_pin_place.odb), with the tree
builder finding its own clock nets, BUFx12 buffers and clock wires
estimated on M5. Insertion delay at the core_clk registers reached 785 ps
and skew 161 ps. Three causes were found in the clock paths:

* The builder treated the raw clock pins as trees of their own and
  balanced the five OCC controller registers on each against the whole
  domain, delaying them by about 600 ps. These registers drive their own
  clock gate's enable, which sits at 57 ps.
* The OCC's OR2x2 drove the long wire to the tree root with a slew of
  178 to 226 ps, so that the root buffer alone took 100 to 124 ps. The
  functional ICGx1 gates were as weak, at 137 ps each into their gated
  trees.
* An SRAM clock pin hung on a leaf net loaded that leaf to 277 fF, and the
  registers behind it were clocked 124 ps late::

     32  276.8  316.1   88.4  456.6 ^ clkbuf_leaf_206_core_clock_regs/Y (BUFx12_ASAP7_75t_L)
                481.9  124.0  580.6 ^ u_core.u_tx.u_freed_bank.last_value[10]$_DFF_P_/CLK

2.2 Fixes
---------

The changes in ``cts.tcl`` are listed below.

.. table:: Clock tree changes

   ====================================== ==========================================
   Change                                 Reason
   ====================================== ==========================================
   Trees only on the OCC outputs, the     The raw clock pins feed their OCC alone,
   cfg clock mux and the functional       and no delay is added to the OCC
   clock gates (``-clk_nets``)            controllers
   OCC OR gates sized to OR2x6, the ten   Root slew and gate delay, sized by hand
   functional gates to ICGx4              since ICG cells are dont_use
   SRAM clock pins taken off before the   Keeps the SRAMs off a macro tree of
   tree, each given its own BUFx12 on     their own and off the leaf nets' load
   the parent of the nearest leaf
   Clusters of 24 within 40 um, BUFx16f   Fewer and shorter leaf nets
   at the roots
   ====================================== ==========================================

After the tree, the flow SDC is read again with ``::clock_tree_built`` set,
so that the port delays count from the mean register arrival, and setup and
hold are repaired. Hold is repaired against both corners with a margin of
10 ps, and setup repair is bounded to the worst 20% of the failing
endpoints and five passes.

3 Figures
=========

3.1 Timing
----------

Timing in the flow SDC, setup at the slow corner and hold at the fast one,
is compared below. Clocks are ideal after placement and propagated after
the tree.

.. table:: Slack by clock (ps)

   ======== ====== ================== ================== ==================
   Clock    Check  After place        After tree         After repair
   ======== ====== ================== ================== ==================
   core_clk setup  -146.8 / -14,699   -169.6 / -38,677   -168.8 / -27,797
   core_clk hold   -10.2 / -404       -147.9 / -151,324  -121.0 / -72,880
   link_clk setup  +154.5 / 0         +137.4 / 0         +112.8 / 0
   link_clk hold   -14.1 / -2,953     -129.4 / -31,133   -97.7 / -18,487
   cfg_clk  setup  +4,536.3 / 0       +4,530.4 / 0       +4,532.8 / 0
   cfg_clk  hold   -0.1 / -0.1        -15.0 / -426       -13.4 / -367
   scan_clk setup  +2,293.6 / 0       +2,298.1 / 0       +2,039.3 / 0
   scan_clk hold   -14.1 / -3,357     -197.4 / -175,850  -177.1 / -85,613
   ======== ====== ================== ================== ==================

Each cell gives WNS / TNS. The repair inserted 7,211 hold buffers, 2% of
the cell area, and resized 343 cells for setup.

3.2 Clock tree
--------------

Insertion delay and skew at the slow corner are given below, from
``reports/check_clocks_func.txt`` and ``check_clocks_capture.txt``. The
registers of the OCC controllers, at 11 ps ahead of their OCC, are left out
of the domain figures.

.. table:: Clock tree at the slow corner (ps)

   ======== ========= ====== ========= ========= ======== ============
   Mode     Clock     Sinks  Min       Max       Skew     Result
   ======== ========= ====== ========= ========= ======== ============
   func     core_clk  8,834  362.3     541.4     179.0    fail
   func     link_clk  3,184  486.4     545.0     58.6     fail
   func     cfg_clk   127    107.2     113.7     6.5      pass
   capture  core_clk  8,834  362.3     541.4     179.0    fail
   capture  link_clk  3,184  486.4     545.0     58.6     fail
   capture  scan_clk  127    149.3     157.3     8.0      pass
   ======== ========= ====== ========= ========= ======== ============

The limits are 350 ps of insertion delay and 80 ps of skew. With
``tests/cases/clock_limits_tight.txt``, which allows 1 ps of skew, the check
also fails cfg_clk (6.5 ps), which passes at the real limits. The port
registers lie within 21.2 ps (PCS, 1,030 registers), 41.9 ps (switch, 899)
and 2.6 ps (register port, 68) of the mean arrival of their clock. The
SRAM clock pins that time a register in the macro model arrive between
421.8 and 547.3 ps on core_clk and 504.2 and 524.1 ps on link_clk, inside
the spread of their registers.

The core_clk skew is the ten functional clock gates. Their gated trees
start at a leaf of the domain tree and add the gate and three more
levels, so the gated registers arrive at 541 ps against 362 ps for the
ungated ones. The OCC and the long wire to the tree root take about
200 ps of every insertion delay, as in this path of the trial tree::

     6    6.0   32.5   13.9   13.9 ^ core_clk (in)
     1    4.1   53.2   37.9   51.8 ^ u_core_occ.u_fast_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
     2   36.4   80.7   49.3  101.1 ^ u_core_occ.u_clock_or/Y (OR2x6_ASAP7_75t_L)
     1    2.5   17.2   99.6  200.7 ^ clkbuf_regs_0_/Y (BUFx16f_ASAP7_75t_L)

3.3 Global route
----------------

Global routing on M2 to M7 from 4_2_cts_repair.odb ended with overflow
after 20 congestion iterations, so the stage failed and wrote
``5_1_global_route_overflow.odb`` in place of its database. The final
report is given below::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              765822        285835           37.32%             4 /  0 / 46
   M3             1042049        484972           46.54%             0 /  2 / 53
   M4              800989        296937           37.07%             4 /  0 / 122
   M5              919340        351621           38.25%             0 /  4 / 101
   M6              750583        238844           31.82%             4 /  0 / 203
   M7              757268        116003           15.32%             0 /  3 / 56
   Total          5036051       1774212           35.23%            12 /  9 / 581

Usage is 35% overall, so the overflow is local. Of the 581, 571 lie in
the south-west of the core, 40 to 80 um from the west edge and below
60 um, where the south ends of the two FIFO columns meet the link band
and the south strip. The nets there are the FIFOs' read data, the PCS
transmit flit and repair buffers. A trial on the tree before repair
(4_1_cts.odb) was still iterating on overflow at its 30th iteration when
it was stopped. This is a placement
matter: more room at the foot of the FIFO columns, or the FIFO read data
pins facing the logic, before any router setting.

4 Not met and not checked
=========================

Global route ends with 581 overflow, so 5_1_global_route.odb does not
exist and routed timing was not measured.

The clock tree misses both of its limits. core_clk and link_clk are
190 ps over the 350 ps insertion limit, and core_clk is 99 ps over the
80 ps skew limit, so ``make cts`` ends in a failed ``check_clocks``. The
next steps are a repeater at each OCC output toward its root, and the
functional clock gates driven from the upper levels of the domain tree
rather than from its leaves.

Timing is not closed after repair. core_clk setup stays at -168.8 ps, most
of it already present after placement (-146.8 ps with ideal clocks).
Hold stays at -121.0 ps on core_clk, which follows the 179 ps skew, and at
-177.1 ps on scan_clk. In flow.sdc, scan_clk reaches the cfg registers at
about 110 ps and the core and link registers at about 540 ps, and hold
repair spent its buffers on those paths until it stopped at 10% of the
cells (RSZ-0060). Setup repair was held to one pass on the worst
endpoints, because one pass over all 881 failing endpoints had not ended
after ten minutes.

Not checked: the hold of the SRAM inputs after the new clock buffers,
the sign-off modes' own hold (only flow.sdc was repaired), clock slew at
the typical corner, and the 20 SRAM clock pins that the macro models do
not use as a register clock. Figures come from placement parasitics with
clock wires on M5, not from extraction.

5 Runs c2 to c4
===============

5.1 Trials on the placement of run p5
-------------------------------------

Run c2 built trials of the tree on the placement of run p5 with the
changes of section 4. Three causes of delay were found in their reports.

* The tree builder moved the new OCC driver to the tree root, so the OR
  gate drove 170 um of wire again (42 to 48 ps). The driver is now moved
  back beside the OR gate after the tree is built, and the wire buffers
  that the builder put on that net are removed. This took 70 ps off the
  link_clk insertion.
* Hung high in the tree to balance its registers, the delivered payload
  gate missed its enable setup by 206 ps, and by about 300 ps once the
  gate sat where it balanced. Its enable came from the sublink decisions
  through the domain-stopped logic::

     413.1  u_core_domain_reset.stopped_cycles[0]$_DFF_P_/CLK
    1243.4  u_core.u_rx.u_out_payload_gate.u_icg/ENA  arrival
    1037.1  required, -206.3 slack

  The gate now opens for every flit in the check stage (commit a7e7e75),
  so its enable comes from a register.
* An SRAM clock buffer placed at the SRAM loaded a long stub on its
  parent net and clocked an rx FIFO macro 146 ps late, so the rx check
  missed setup by 116 ps. The buffer now sits beside the nearest leaf
  buffer.

5.2 Run c3
----------

Run c3 is the tree of ``cts.tcl`` at commit 07d661d on the placement of
a7e7e75 (run p6, core_clk +0.6 ps and link_clk +166.1 ps with ideal
clocks), followed by ``cts_repair.tcl``. Slack in the flow SDC is compared
below, setup at the slow corner and hold at the fast one.

.. table:: Slack of run c3 (ps)

   ======== ====== ================== ==================
   Clock    Check  After tree         After repair
   ======== ====== ================== ==================
   core_clk setup  -76.4 / -13,821    -59.2 / -8,404
   core_clk hold   -108.4 / -90,748   -94.5 / -40,406
   link_clk setup  +142.3 / 0         +145.1 / 0
   link_clk hold   -50.8 / -24,884    -38.7 / -8,588
   cfg_clk  hold   -25.5 / -670       -6.6 / -64
   scan_clk hold   -122.2 / -99,581   -105.7 / -48,249
   ======== ====== ================== ==================

Each cell gives WNS / TNS. Hold repair found 6,886 failing endpoints,
inserted 7,244 buffers and stopped at its limit of 10% of the cells
(RSZ-0060). The clock check on 4_2_cts_repair.odb gave the figures below
(``reports/check_clocks_func.txt``, slow corner; capture is the same).

.. table:: Clock tree of run c3 at the slow corner (ps)

   ======== ====== ======= ======= ====== ======
   Clock    Sinks  Min     Max     Skew   Result
   ======== ====== ======= ======= ====== ======
   core_clk 8,852  301.8   413.7   112.0  fail
   link_clk 3,184  261.1   315.2   54.1   pass
   cfg_clk  127    272.5   308.6   36.0   pass
   ======== ====== ======= ======= ====== ======

The port registers lie within 14.6 ps (PCS), 32.4 ps (switch) and 2.2 ps
(register port) of their clock's mean. core_clk misses both limits
because of its late leaves by the FIFO columns and the replay block, where
leaf buffers hang far from their taps.

5.3 Run c4
----------

Run c4 repeated c3 with two more rules: an SRAM clock buffer more than
30 ps behind its domain, and a leaf buffer whose registers were more than
40 ps behind, moved up one level of the tree. Moved buffers drove longer
wires and the domain mean rose with them, so the tree came out worse
(core_clk setup -92.3 ps and hold -134.3 ps against -76.4 and -108.4 in
c3). The rules were not kept.

6 Global route, runs r1 and r2
==============================

Run r1 routed run c3 with the platform's 25% reserve on every layer. It
held 4 overflow after 20 rounds, each one track over capacity on M6 at
x 54.7 to 58.1 um and y 11.4 to 14.8 um, over the foot of the context
column. Run r2 keeps 20% on M4 and M6, which carry the buses across the
macro columns, and allows 30 rounds. It ended with no overflow in 744 s::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              765766        262237           34.25%             0 /  0 /  0
   M3             1042049        412959           39.63%             0 /  0 /  0
   M4              808414        234051           28.95%             0 /  0 /  0
   M5              919340        255146           27.75%             0 /  0 /  0
   M6              852735        266138           31.21%             0 /  0 /  0
   M7              757268         91230           12.05%             0 /  0 /  0
   Total          5145572       1521761           29.57%             0 /  0 /  0

With global route parasitics, core_clk setup reads -110.2 ps and hold
-199.4 ps at the fast corner, on 2,627 endpoints. The worst hold paths end
at gated registers (``rx_out_payload``, ``flit_payload``, ``store_entry``,
``skid_flit``), whose leaf wires average 125 um and come out later with
routed wires than the placement estimate on M5 gave when the gates were
balanced.

7 Leaf cells, runs c5 to c10
============================

Runs c5 to c10 are trial trees on the placement of run p6, read at the
slow corner with the placement estimate and clock wires on M5 and M6
(``set_wire_rc -clock -layers {M5 M6}``). Each of the ten functional
clock gates drives 430 to 640 registers spread over most of the core
height, so a gated tree is as wide as its domain, and one gate hung from
the domain tree adds itself and three levels. Every trial replaces each
gate by clones among its registers.

.. table:: Clock gate trials (ps)

   ==== ============================================== ============== ================= ================
   Run  Structure                                      Ungated mean   Gated group means Result
   ==== ============================================== ============== ================= ================
   c5   197 clones hung by arrival on tree nets        319 to 363     390 to 432        not kept
   c6   clones as sinks of the tree builder            386.6          337 to 395        not kept
   c7   one clone per gate in each mixed leaf, 874     353.9 to 377.3 not reached       stopped
   c8   clones behind placeholder registers, lifted    340.8          342 to 440        not kept
   c9   leaf cells built by the flow, 24 registers     346.8          319 to 355        max 419
   c10  c9 with 30 um leaves and 12-sink clusters      326.8          320 to 340        every register
                                                                                        at most 349
   ==== ============================================== ============== ================= ================

Hung on tree nets after the tree was built (c5), the clones and their
wires loaded the nets they joined, the domain mean rose by 44 ps and the
choices did not settle between rounds. Given to the tree builder as
sinks (c6), the clones went on a macro tree of their own (CTS-0011, "for
macros has 170 sinks") that reached them 60 ps ahead of the registers.
One clone per gate and leaf (c7) gave 874 clones, because the builder's
leaves mix the gates' registers, and SRAM buffers hung on trunk nets
raised the domain mean by 23 ps. Lifting clones by one level after the
tree (c8) overloaded the leaf buffers' input nets (fanout 31 to 50).

Run c10 is kept (``cts.tcl``). The flow builds the leaf level itself: a
leaf buffer for every 24 ungated registers within 30 um (half
perimeter), a clone of each gate for every 24 of its registers, and a
buffer at every SRAM clock pin. A placeholder register stands at each
leaf cell's input while the tree builder drives them (626 sinks on
core_clk instead of 9,300), so every register is one leaf cell below the
tree. SRAM buffers then move up one level where that brings the SRAM 40
ps ahead of its domain's registers. The OCC gate and OR are SLVT, and
each clock port drives one buffer at its pin.

.. table:: Run c10 by leaf cell (ps, slow corner)

   ============= ===== ============== =============== ===========
   Leaf cells    Count Input arrival  Register mean   Cell delay
   ============= ===== ============== =============== ===========
   core buffers  229   258 to 315     325             30
   core clones   399   235 to 315     319             28
   SRAM buffers  44    208 to 276     281             40
   link buffers  137   234 to 255     275             30
   ============= ===== ============== =============== ===========

The spread at the leaf inputs, 80 ps on core_clk, is the tree builder's.
After ``cts_repair.tcl``, setup reads -42.8 ps (357 endpoints) and hold
repair added 5,868 buffers, against 7,244 stopped at their limit in c3.

8 Global route of run c11, runs r3 and r4
=========================================

Run r3 routes c11 globally with ``global_route.tcl`` of commit 6eb6303:
clocks on M5 to M7, the double-width rule on 38 trunk nets, 20% reserve
on M4 and 15% on M6. After 30 rounds the router dropped the rule on one
link_clk trunk net (GRT-0273) and ran 30 more, ending with 36 overflow in
42 minutes::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              807418        266955           33.06%             1 /  0 /  1
   M5              918573        290690           31.65%             1 /  0 /  3
   M6              856416        250370           29.23%             2 /  0 / 32
   M7              747218        106994           14.32%             0 /  0 /  0

The overflow lies on M6 at x 65 to 69 um, y 53 um, where replay pair 0's
read data meets the rx FIFO read buses at the pair's south-west foot, and
by the foot of the context column. Run r4 is the same with clocks on M4
to M7 and 20% on M6: 11 overflow after 30 rounds (M4 6, M6 5).

On the global-route parasitics, before any repair (flow SDC, setup at
the slow corner and hold at the fast one), timing reads as follows.

.. table:: Routed timing before repair (ps)

   ==== ================= ================== ================= ===============
   Run  core_clk setup    core_clk hold      link_clk setup    core ungated
   ==== ================= ================== ================= ===============
   r3   -457.2 / 864      -301.2 / 1,200     -85.5 / 1         320.0
   r4   -480.6 / 878      -348.1 / 1,109     -160.8 / 2        343.6
   ==== ================= ================== ================= ===============

The first two figures give WNS / failing endpoints. A repeat of r3 that
reports arrivals (``reports`` of the run kept in the build folder) gives
link_clk 243.1 to 294.8 ps at the slow corner, close to the estimate,
and core_clk 256.8 to 596.8 ps. The worst hold path ends at a tx FIFO
macro, whose clock buffer had been moved up one level by the tree stage
onto an upper net that carries eight such buffers along the column::

   clkbuf_3_4_0_clock_core_drive_net/Y   12 loads  109.8 fF   15.9 ps   147.5
   clock_sram_286/Y                        1 load    25.6 fF  374.1 ps   521.7
   u_link.u_tx_fifo.g_macro[4].u_ram.u_macro/wclk                         525.7

The placement estimate had given that net a fraction of its routed
delay. ``clock_balance.tcl`` now lifts an SRAM buffer only where the
buffer it passes stands within 20 um and the net above takes no more
than two lifted buffers; this rule has not been run yet. The late tail of
core_clk (tx FIFO store registers at about 596 ps) was not traced further
in this pass. Slew repair on the routed parasitics made no progress in
20 minutes in r4, which was stopped; r3 was stopped in the same step when
the pass ended. No detailed route was started.

9 Regions and repeater trunks, run c12
======================================

In run c11 the tree builder's upper core_clk levels stood at the edges of
the replay block, where the H-tree's branch points were legalized off the
macros, and each drove up to twelve loads over 80 to 180 um of wire
across the block (half-perimeter of ``clknet_3_4_0``: 180 um). The
placement estimate gave those nets a Steiner length; global route gave
``clknet_3_4_0`` 540 um of wire on M5 and M6 and 104.5 fF, and the leaf
buffers and SRAM buffers behind it came out 350 to 380 ps late. Two trials
with the builder's own buffer spacing (``-distance_between_buffers`` 40 and
70 um) raised the ungated mean to 388.9 and 374.7 ps without shortening
the longest nets, and were not kept.

``cts.tcl`` of commit 6cc62f3 builds the upper core_clk levels itself
(``flow/config_tree.mk``, section Clock tree):

- The core_clk leaf cells (leaf buffers, gate clones and SRAM buffers)
  are split into 12 regions by k-means on their locations. Regions are
  compact, so none spans the macro block.
- Each region is fed from the OCC driver by a chain of BUFx16f of its
  own, along a path across the bottom band, up a column and across to
  the region, the column chosen so that the path crosses the fewest macro
  lengths. A repeater stands at the root, every 90 um along the path and
  at the region; none stands on a macro.
- The tree builder builds one tree per region, from the last repeater.
- Regions whose registers lead the latest region's mean get BUFx16f
  delays at their inputs (30 in c12, 15 ps each), in up to three rounds.

Run c12 is this stage and ``cts_repair.tcl`` on the placement of p7, read
on the placement estimate at the slow corner with ``scripts/check_clocks.tcl``.

.. table:: Run c12 against c11 (ps, slow corner, func)

   ============ ============================ ============================
   Clock        c11 min / max / skew         c12 min / max / skew
   ============ ============================ ============================
   core_clk     278.9 / 384.5 / 105.6 (fail) 303.3 / 348.3 / 45.0 (pass)
   link_clk     265.5 / 320.6 / 55.1         259.5 / 314.0 / 54.5
   cfg_clk      256.5 / 288.7 / 32.2         281.1 / 317.8 / 36.7
   ============ ============================ ============================

Capture mode gives the same core_clk and link_clk figures, and scan_clk
300.0 to 340.9 ps. The port registers lie 14.6 ps (PCS), 15.5 ps (switch)
and 4.6 ps (register) from their clock's mean, against 13.9, 33.4 and 4.6
ps in c11. After repair, core_clk setup reads -84.9 ps on 375 endpoints
(the tx VC credit balances, 21 logic levels from ``credit_limit_vc``
through the placement's buffers) and hold repair added 4,565 buffers.
The longest clock nets left are the OCC drivers' nets to the twelve
chain heads beside them and link_clk's tree, which the builder still
builds alone.

10 Global route of run c12, run r5
==================================

Run r5 routes c12 globally with ``global_route.tcl`` of commit 6cc62f3
(clocks on M5 to M7, the double-width rule on 118 trunk nets, 20% reserve
on M4 and 15% on M6). After 30 rounds the router dropped the rule on one
link_clk net (GRT-0273) and ran 30 more; it ended with no overflow in 40
minutes::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              760073        267866           35.24%             0 /  0 /  0
   M3             1043717        453881           43.49%             0 /  0 /  0
   M4              807418        258356           32.00%             0 /  0 /  0
   M5              918573        285833           31.12%             0 /  0 /  0
   M6              856416        254491           29.72%             0 /  0 /  0
   M7              747218        113216           15.15%             0 /  0 /  0
   Total          5133415       1633643           31.82%             0 /  0 /  0

On the global-route parasitics, before repair, timing reads as follows
(flow SDC, setup at the slow corner and hold at the fast one, WNS in ps
and failing endpoints).

.. table:: Run r5 before repair against r3

   ============ ================ ================ ================ ================
   Run          core_clk setup   core_clk hold    link_clk setup   core ungated mean
   ============ ================ ================ ================ ================
   r3           -457.2 / 864     -301.2 / 1,200   -85.5 / 1        320.0
   r5           -370.3 / 836     -16.1 / 95       -122.1 / 1       320.2
   ============ ================ ================ ================ ================

The routed clock now follows the estimate, and hold misses by 16 ps where
it missed by 301 ps. The worst setup endpoint before repair is the tx
FIFO store register ``store_entry[55]``; its path was not read in this
run, and no slew repair had run on these parasitics. Two setup passes took core_clk to -241.6 ps on 364 endpoints in 8
minutes. Hold repair on the same parasitics then reported 1,661 endpoints
(-18.2 ps, with the 10 ps margin) and had placed no buffer after 17
minutes, so r5 was stopped and ``global_route.tcl`` now repairs setup
only; slew, capacitance and hold go to the ECO stage on extracted
parasitics.
