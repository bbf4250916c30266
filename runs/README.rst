..
   ============================================================================
   README.rst : table of flow and sign-off runs
   ============================================================================

##############################
Exedra-LLR runs
##############################

1 Run table
===========

Each run of the flow that decided something is listed below. Timing is the
slow corner in func with ideal clocks (capture gave the same figures), and
rests on the typical-only SRAM views with a 10% derate. Overflow, DRC count
and routed figures wait for the first routed run. Cell counts are the placed
standard cells without taps and fill.

.. table:: Runs

   ==== ================== ============== ======== ============ ======== ======== ======== ===== ================
   Run  RTL                Stage reached  core WNS core TNS     link WNS hold WNS Overflow DRC   Cells, area
   ==== ================== ============== ======== ============ ======== ======== ======== ===== ================
   p1   6cd13bc, 3 stages  global place   -232.2   -40,070.9    +142.7   +20.9    n/a      n/a   not counted
   p2   de3f1d8+, 3 stages detail place   -46.3    -88.1        +149.9   +21.1    n/a      n/a   64,170, 9,830 um2
   p3   238810d, 2 stages  detail place   +2.0     0            +152.1   +20.6    n/a      n/a   62,714
   p4   527d77c, 2 stages  detail place   -146.8   -14,698.9    +154.5   +20.7    n/a      n/a   not taken
   p5   76dd0a5, 2 stages  detail place   +1.6     0            +142.2   +22.2    n/a      n/a   62,726
   c1   527d77c, 2 stages  global route   -168.8   -27,797      +112.8   -121.0   581      n/a   7,211 hold buffers
   p6   a7e7e75, 2 stages  detail place   +0.6     0            +166.1   +23.4    n/a      n/a   62,700
   c3   a7e7e75, 07d661d   tree, repair   -59.2    -8,404       +145.1   -94.5    n/a      n/a   7,244 hold buffers
   c4   a7e7e75, trial     tree           -92.3    -30,617      +142.3   -134.3   n/a      n/a   not kept
   r1   a7e7e75, 07d661d-  global route   n/a      n/a          n/a      n/a      4        n/a   from c3
   r2   a7e7e75, 07d661d   GDS            n/a      n/a          n/a      n/a      0        2     72,922
   s1   r2                 sign-off       -170.9   -36,650      met      -203.9   0        2     10,313 um2
   c10  a7e7e75, trial     tree, repair   -42.8    -4,162       +124.5   -3.6     n/a      n/a   5,868 hold buffers
   p7   665400d, 2 stages  detail place   -64.8    -785         +160.9   +20.9    n/a      n/a   63,810
   c11  p7, 6eb6303        tree, repair   -84.3    -16,614      +130.6   -4.0     n/a      n/a   3,346 hold buffers
   r3   c11, 6eb6303       global route   -457.2   -58,849      -85.5    -301.2   36       n/a   clocks M5 to M7
   r4   c11, trial         global route   -480.6   -62,215      -160.8   -348.1   11       n/a   clocks M4 to M7
   c12  p7, 6cc62f3        tree, repair   -84.9    -7,613       +137.0   -1.8     n/a      n/a   4,565 hold buffers
   r5   c12, 6cc62f3       global route   -370.3   -50,009      -122.1   -16.1    0        n/a   clocks M5 to M7
   p8   665400d, 6cc62f3   detail place   -64.8    n/a          n/a      -14.5    n/a      n/a   make signoff
   c13  p8, 363f0f2        tree, repair   -84.9    -10,514      +137.0   -1.3     n/a      n/a   3,528 hold buffers
   r6   c13, 363f0f2       global route   -426.1   -59,686      -116.1   -73.3    41, 74   n/a   make signoff
   r7   c13, trial         global route   -143.0   -44,772      +40.7    -27.3    0        n/a   M6 reserve 10%
   r8   c13, 3a3dc90       global route   -157.6   -19,780      +114.8   -30.2    0        n/a   after setup repair
   d1   r6, 363f0f2        GDS            n/a      n/a          n/a      n/a      74       190   ECO=0
   s2   d1, 58422a5        sign-off       -675.9   n/a          -101.6   -67.2    74       190   10,528 um2
   r9   c13, 985fed4       global route   -75.8    -12,230      +114.4   -23.8    0        n/a   make signoff
   d2   r9, 985fed4        detail route   -96.2    -19,223      n/a      -21.6    0        0     extracted
   e3   d2, e04ee2e        ECO            -57.1    -2,673       n/a      +5.0     0        6     not written
   p9   RTL trial          detail place   -33.1    n/a          n/a      -14.3    n/a      n/a   62,932 in synthesis
   c14  p9, trial          tree, repair   -43.8    -293         +103.9   -2.1     n/a      n/a   4,371 hold buffers
   r10  c14, trial         global route   -105.2   -448         +44.2    -27.2    0        n/a   before repair
   g1   c14, trial         global route   -87.6    n/a          n/a      -23.7    0        n/a   new route after repair
   s3   d2, e04ee2e        sign-off       -96.2    -19,220      met      -21.6    0        0     10,521 um2
   p10  8f13d83, e338ca8   detail place   -33.1    n/a          n/a      -14.3    n/a      n/a   make signoff
   c15  p10, e338ca8       tree, repair   -43.8    -293         +103.9   -2.1     n/a      n/a   4,379 hold buffers
   r11  c15, e338ca8       global route   -67.0    -215         +112.2   -25.9    0        n/a   new route after repair
   d3   r11, e338ca8       detail route   -101.9   -3,539       n/a      -36.0    0        0     extracted
   e5   d3, e338ca8        ECO            -95.0    -1,466       n/a      +0.5     0        1     fill stopped
   e6   d3, 0872be9        ECO            -118.9   -1,743       n/a      -2.5     0        0     1,105 hold buffers
   s4   e6, 0872be9        sign-off       -118.9   -1,743       +107.8   -2.5     0        0     11,099 um2
   e7   d3, trial          ECO            -55.9    -379         n/a      +5.0     0        n/a   route stopped
   p11  f8f608f            detail place   +2.5     0            +156.3   -16.6    n/a      n/a   trial, C17
   c16  p11, trial         tree, repair   -28.5    -29          +117.2   -2.6     n/a      n/a   trial
   r12  c16, trial         global route   -163.6   -1,953       +76.2    -25.3    0        n/a   before repair, stopped
   p12  c608049            detail place   +3.5     0            +150.4   n/a      n/a      n/a   make ci-flow
   p13  c608049, 537daf2   detail place   +3.5     n/a          n/a      -15.2    n/a      n/a   make route
   c17  p13, 537daf2       tree, repair   -1.2     -1           +125.2   -1.3     n/a      n/a   make route
   r13  c17, 537daf2       global route   -179.1   n/a          n/a      -28.5    0        n/a   new route after repair
   d4   r13, 537daf2       detail route   -272.9   -1,660       n/a      -23.4    0        0     extracted
   e8   d4, 537daf2        ECO            -150.5   -1,233       n/a      n/a      0        n/a   stopped, GRT-0703
   e10  d4, trial          ECO repair     -67.3    -112         n/a      n/a      n/a      n/a   no placement source
   e12  d4, trial          ECO repair     +0.05    0            n/a      n/a      n/a      n/a   no incremental route
   r14  c17, trial         global route   -2.8     n/a          n/a      n/a      0        n/a   resistance-aware
   r15  c17, trial         global route   -25.8    n/a          n/a      n/a      0        n/a   critical nets 10%
   e13  d5, trial          ECO round 1    -22.0    -73          n/a      +1.9     0        0     916 hold buffers
   e14  e13, trial         ECO round 2    +14.7    0            n/a      +3.4     0        0     margin 20 ps
   p14  c608049, 2638072   detail place   +3.5     n/a          n/a      -15.2    n/a      n/a   make signoff
   c18  p14, 2638072       tree, repair   -3.0     -3           n/a      0.0      n/a      n/a   4,272 hold buffers
   r16  c18, 2638072       global route   -4.9     -5           +119.6   -28.9    0        n/a   first route -15.5
   d6   r16, 2638072       detail route   -73.7    -346         n/a      -22.9    0        0     extracted
   e15  d6, 2638072        ECO round 1    -19.4    -35          n/a      -5.1     0        0     make signoff
   e16  e15, 64e7a00       ECO round 2    +17.8    0            n/a      +3.4     0        0     make signoff
   s5   e16, 64e7a00       sign-off       +17.8    0            met      -7.0     0        0     shift, capture hold
   e17  e16, bb2208b       ECO round 3    +17.6    0            n/a      -0.4     0        0     test-mode hold, slew
   s6   e17, bb2208b       sign-off       +17.6    0            met      -0.4     0        0     1 hold, 1 slew miss
   e18  e17, 6bfc42a       ECO last round +17.6    0            n/a      +3.6     0        0     10 nets routed
   s7   e18, 275fc47       sign-off       met      0            met      met      0        n/a   stopped, stale rows
   s8   e18, 4ed5396       sign-off       +17.6    0            met      +3.4     0        0     SIGNOFF PASS
   p15  c608049, 2f1de75   detail place   +3.5     n/a          n/a      -15.2    n/a      n/a   m1, clean clone
   c19  p15, 2f1de75       tree, repair   -3.0     -3           n/a      0.0      n/a      n/a   m1, 30,109 mirrored
   r17  c19, 2f1de75       global route   +3.1     0            +116.0   -28.9    0        n/a   m1, first route -16.5
   d7   r17, 2f1de75       detail route   -23.4    -158.9       n/a      -22.6    0        0     m1, extracted
   e19  d7, 2f1de75        ECO round 1    +4.7     0            n/a      -7.5     0        0     m1, 970 hold buffers
   e20  e19, 2f1de75       ECO round 2    -40.4    -61.2        n/a      +3.9     0        0     m1, 66 hold buffers
   e21  e20, 2f1de75       ECO round 3    +16.9    0            n/a      -1.4     0        0     m1, flow.sdc
   e22  e21, 2f1de75       ECO last round +16.9    0            n/a      +3.6     0        0     m1, 4 slew misses
   e23  e19, 22c6571       ECO round 2    +9.4     0            n/a      +5.0     0        0     trial, 179 nets routed
   e24  e22, trial         ECO last round +16.9    0            n/a      +3.6     0        0     trial, 6 slew buffers
   s9   e24, 2f1de75       sign-off       +16.9    0            met      +0.5     0        0     rtl, rebuilt fail
   p17  c608049, 22c6571   detail place   +3.5     n/a          n/a      -15.2    n/a      n/a   m3, clean clone
   c21  p17, 22c6571       tree, repair   -3.0     -3           n/a      0.0      n/a      n/a   m3, 30,111 mirrored
   r19  c21, 22c6571       global route   -6.3     n/a          +116.2   -28.8    0        n/a   m3, after repair
   d9   r19, 22c6571       detail route   -40.0    -323.7       n/a      -22.2    0        0     m3, extracted
   p18  c608049, 8e80de9   detail place   +1.4     n/a          n/a      -15.9    n/a      n/a   m5, clean clone
   c22  p18, 8e80de9       tree, repair   -8.5     -19.0        n/a      0.0      n/a      n/a   m5, 4,675 hold buffers
   r20  c22, 8e80de9       global route   +3.0     0            +128.6   -30.9    0        n/a   m5, after repair
   d10  r20, 8e80de9       detail route   +1.0     0            n/a      -32.8    0        0     m5, extracted
   e25  d9, 011b46a        ECO round 1    -22.6    -56.9        n/a      +0.4     0        0     m3, 5 route tries
   e26  d10, 565fda6       ECO round 1    +0.03    0            n/a      -0.59    0        0     m5, 2 route tries
   e27  e26, 4a5213e       ECO round 2    n/a      n/a          n/a      n/a      n/a      n/a   m5, crashed (C26)
   c23  det6, trial        tree, repair   -7.6     -18.1        n/a      0.0      n/a      n/a   no mirroring (C25)
   e28  d10, ec45c73       ECO round 1    +0.03    0            n/a      -0.59    0        0     m5, as e26
   e29  e28, ec45c73       ECO round 2    +19.6    0            n/a      +4.9     0        0     m5, 162 nets routed
   e30  e29, ec45c73       ECO round 3    +18.6    0            n/a      +5.0     0        0     m5, 916 nets routed
   e31  e30, ec45c73       ECO last round +19.1    0            n/a      +5.0     0        0     m5, 1 slew buffer
   s10  e31, ec45c73       sign-off, part +19.1    0            met      +1.0     0        n/a   slack, electrical, routing
   p19  c608049, 61e4f0b   detail place   +0.8     n/a          n/a      -15.8    n/a      n/a   m7, clean clone
   c24  p19, 61e4f0b       tree, repair   -7.6     -18.1        n/a      0.0      n/a      n/a   m7, 4,674 hold buffers
   r21  c24, 61e4f0b       global route   +0.8     0            +92.1    -33.2    0        n/a   m7, after repair
   d11  r21, 61e4f0b       detail route   -68.0    -682.9       n/a      -30.9    0        0     m7, extracted
   e32  d11, 61e4f0b       ECO round 1    -31.9    n/a          n/a      +1.7     0        0     m7, 3 route tries
   c20  p16, 2f1de75       tree, repair   -3.0     -3           n/a      0.0      n/a      n/a   m2, 30,110 mirrored
   r18  c20, 2f1de75       global route   -4.0     n/a          n/a      -28.9    0        n/a   m2
   d8   r18, 2f1de75       detail route   -82.4    -234.7       n/a      -22.5    0        0     m2, extracted
   ==== ================== ============== ======== ============ ======== ======== ======== ===== ================

Times are in ps. The RTL of p2 is de3f1d8 with transmit-core edits that were
not yet committed, which landed in 238810d. p1 missed on 519 endpoints, p2
on 4 and p4 on 638. c1 continues p4 through the clock tree, repair and
global route with propagated clocks; its hold figure is the fast corner. p4 was repeated exactly in a clean clone by the CI
script at four threads. ``p5/`` holds
excerpts of the reports of p5: timing summaries of func and capture, the
worst core_clk path, the floorplan check, the early sign-off run and the
test command's sign-off summary. c3 builds the tree on the placement of p6
and repairs it, c4 is a trial tree that was not kept, and r1 and r2 route
c3 globally, r1 with the platform's reserve on every layer and r2 with the
global route settings of commit 07d661d; r2 goes on to detailed route,
fill and GDS. From c3 on, timing is read with propagated clocks, setup at
the slow corner and hold at the fast one, from the flow SDC. s1 is the
whole sign-off run on the GDS of r2, with extracted parasitics and the
mode SDCs; its DRC column gives the router's markers. At global route, r2
read -110.2 ps of core_clk setup (TNS -30,651 ps), +136.6 ps of link_clk
setup and -199.4 ps of hold. ``s1/`` holds excerpts of its reports.

c10 is the kept trial of the new tree on the placement of p6 (record
``clock_tree.rst``, section 7, with the trials c5 to c9 before it). p7
places the RTL of 665400d, which adds the replay read register, with the
fixed outline, the new grid and the names kept through synthesis; its
worst paths are the context update and the tx VC credit balances.
``p7/`` holds its placement picture and the three clock trees of c11.
c11 is the tree of commit 6eb6303 on p7, read on the placement estimate;
its setup misses are mostly the tx VC credit balances, where the tree
spreads launch and capture leaves by up to 91 ps. r3 routes c11 globally
with clocks on M5 to M7 as planned, and r4 is a trial with clocks on M4
to M7; their slack is read on the global-route parasitics before any
repair. The mean ungated core_clk arrival was 320.0 ps in r3 and 343.6 ps
in r4, against 327.1 ps on the placement estimate, but hold missed by
301 to 348 ps on about 1,200 endpoints, so some leaves come out far later
on routed wires than the estimate gave. Slew repair on those parasitics
made no progress in 20 minutes in r4, which was stopped. Neither run has
been detailed-routed.

c12 is the tree of commit 6cc62f3 on p7: core_clk in 12 regions, each fed
by a repeater chain through the logic (``clock_tree.rst``, section 9).
``c12/`` holds its core_clk tree. r5 routes c12 globally with clocks on M5
to M7 and the trunk rule: no overflow after 60 rounds (the router dropped
the rule on one link_clk net after 30), in 40 minutes. Its timing figures
are read on the global-route parasitics before repair: hold now misses
by 16.1 ps where r3 missed by 301.2 ps, and the mean ungated core_clk
arrival is 320.2 ps against 315.3 ps on the estimate. Two setup passes on
those parasitics took core_clk to -241.6 ps on 364 endpoints in 8
minutes; hold repair then placed no buffer in 17 minutes and r5 was
stopped there.

p8, c13 and r6 are the stages of ``make signoff`` at commits 6cc62f3 and
363f0f2 from a clean build folder. p8 repeats p7's scripts; its worst
setup slack equals p7's, but the database differs slightly from the one
that c12 and r5 started from. The tree of c13 spans 290.6 to 342.3 ps on
core_clk (skew 51.7 ps, pass). r6 ended its first route with 41 overflow
on M6 at the context column's gaps and replay pair 0's foot, where r5 had
none; after setup repair (-426.1 to -253.3 ps, 383 endpoints) the
incremental route held 74 (M6 59, M5 14, M7 1), over the stage's limit of
50. The database that the stage wrote when it stopped
(``5_1_global_route_overflow.odb``) was copied by hand to
``5_1_global_route.odb`` and goes on to detailed route. The limit is now
100, at which the stage would end with that database and its closing
reports; that has not been run again.

r7 routes c13 globally as r6 did, but with 10% reserve on M6 in place of
15%: no overflow after 30 rounds in 12 minutes, 993,802 um of wire
against 1,089,275 um, and on its parasitics before repair core_clk setup
at -143.0 ps and hold at -27.3 ps, link_clk setup at +40.7 ps. Over the
register files and SRAMs, which block M1 to M4, M6 is the only
horizontal signal layer, and the overflow of r6 lay there. The setting is
in ``global_route.tcl`` from the commit that records r7 on; the detailed route of this
pass continues r6.

r8 is the whole global route stage of commit 3a3dc90 on c13, in 28
minutes. Its figures are after setup repair and the incremental route:
the repair reported -56.2 ps, but once the repaired cells were legalized
and their nets routed again core_clk read -157.6 ps on 569 endpoints
(TNS -19.8 ns against -44.8 ns before repair), with no overflow.

d1 is the detailed route of r6 and its GDS, without the ECO stage, and
s2 the whole sign-off run on it (``signoff.rst``, sections 6 and 7;
``s2/`` holds its summary, worst paths, routed clock check and layout
picture). The ECO trial e2 on d1's database is recorded there too.

r9, d2 and e3 are the stages of ``make signoff`` from the global route on,
on the tree of c13, with the scripts of commit 985fed4 (10% reserve on
M6, a spacing-only trunk rule) and, for e3, the ECO stage of e04ee2e. r9
routed with no overflow in 35 minutes; on its parasitics core_clk setup
read -210.8 ps on 804 endpoints before repair and -75.8 ps on 482 after
it, hold -23.8 ps. d2 routed in 75 minutes (d1: 143) and ended with no
marker, 869,762 um of wire and a peak of 15.5 GB. Its figures are the
ECO stage's extraction: setup -96.2 ps, hold -21.6 ps. e3 repaired slew
on 190 nets and setup to -57.1 ps on 123 endpoints (the tx VC credit
balances and the tx FIFO store registers), met hold with 1,550 buffers,
and rerouted 4,507 nets. Its first route stopped in round 2 on pins
without access point (DRT-1231, three pins); the second ended its 20
rounds with 6 markers, after which the router reported nets not routed,
and the stage stopped without writing its database. The figures in its
row are the repair's estimates and the router's count. The same route
session, run again on the database that e3 saved, named one net,
``_40512_``, between two abutting cells, as not routed. e4 runs the
route session of the ECO stage, which now lists open nets for the next
try, on that routed database: the router stopped in round 0 on a pin without access point at tx FIFO macro
4 (``wdata_in[57]``), and the session cleared that net and wrote its
database back for the next try, as intended.

p9, c14 and r10 are a trial of two changes to the RTL that keep its
behaviour, in a separate build folder: each credit balance forms its own
sum, in place of one sum on a balance read through a 64-way multiplexer,
and the replay read register's pair select is held in eight copies, one
for each 55-bit lane. Synthesis gave 62,932 cells against 59,764 (cell
area +1.7%); ``make test`` passed on it, but the floorplan check of its
placement failed on utilization, 55.86% against the band of 54 +- 1 that
the fixed outline allows, so it has not gone into the RTL. No formal
comparison of the two RTL versions was completed: a Yosys induction
left 128 of 786 points of the credit module unproven. The placement read -33.1 ps
against -64.8 ps (p8), the repaired tree -43.8 ps on 16 endpoints
(TNS -0.3 ns) against -84.9 ps on 439 (c13, TNS -10.5 ns), and the global
route before repair -105.2 ps on 20 endpoints (TNS -0.4 ns) against
-210.8 ps on 804 (r9, TNS -42.8 ns). The setup repair on r10 reported
-9.8 ps on 4 endpoints, but after legalization and the incremental route
core_clk read -688.2 ps: two-pin nets of 80 to 90 um from the write entry
logic to the tx FIFO store registers came back on M2 and M3 with over 200
guide boxes each, and slew reached 986 ps. r8 (-56.2 to -157.6 ps) and r9
(-49.8 to -75.8 ps) lost slack the same way, less. g1 repeats r10 and
then routes the whole design again after the repair: -87.6 ps with no
overflow, so a new route keeps the detours away but not the repair's
gain, and slew still exceeds its limit on the long nets, which only the
ECO stage repairs.

s3 is the whole sign-off run on the GDS of d2 without the ECO stage
(``signoff.rst``, section 8; ``s3/`` holds its summary, worst paths,
routed clock check and layout picture). Its hold column is func at the
fast corner; shift misses by 79.8 ps at core_rst_n.

p10, c15, r11, d3 and e5 are the stages of ``make signoff THREADS=12
ROUTE_CORES=12`` at commit e338ca8, whose RTL (8f13d83) holds the two
changes of the trial p9, from an empty build folder on a new machine. p10
and c15 repeat p9 and c14 exactly. r11 repaired setup on its parasitics
from -53.6 to -37.3 ps and then routed the whole design again (C15):
-67.0 ps on 18 endpoints, hold -25.9 ps, no overflow, in 19 minutes. d3
routed in 29 minutes with no marker, and on extracted parasitics read
-101.9 ps of setup on 132 endpoints and -36.0 ps of hold. e5 repaired slew
on 139 nets, setup to -33.5 ps on 6 endpoints and hold with 1,260
buffers, and routed every signal net again along its guide in 30 minutes.
Extracted, it read -95.0 ps, because the repair had timed each net that it
created or changed with no wire at all. Its legalization left nine
overlaps at resized cells, which had been locked, so the fill stage
stopped, and its route left one M1 short against a clock net (C16).

e6 is the ECO stage of 0872be9 on d3, with changed nets timed on Steiner
estimates, only unchanged cells locked and a new try for nets under a
marker. It repaired slew on 139 nets, setup to -55.9 ps on 16 endpoints
and hold with 1,105 buffers, and routed every signal net again with no
marker. Extracted, it read -118.9 ps on 64 endpoints, worse than d3 on the
register read path. A whole new route moves the long nets, and the path
from ``u_regs.access_kind`` to ``u_regs.response_data`` read -95.1 ps in
d3, -95.0 ps in e5 and -118.9 ps in e6 whatever the repair did to it (C17).
The register block lies at the south edge, the config registers that its
writes and reads reach are pulled to the north edge by their loads, and
the path from the event counters back to ``response_data`` crosses the
south-east quarter. e7 is a trial of the same stage with only the changed
nets routed again (``ECO_ROUTE_ALL=0``) now that no overlap remains. Its
repair equals e6's (the figures in its row are the repair's estimates),
and its route stopped on pins without access point in each of three
tries (DRT-1231 at scan and data inputs of flops next to repaired cells,
among them ``u_switch.g_stage[1].tx_flit_register[333]/SE`` and
``u_core.u_tx.held_flit[95]/SE``), each try clearing the named nets, so
it gave no routed figure and was stopped.

s4 is the sign-off run of ``make signoff`` on the GDS of e6 (``signoff.rst``,
section 9; ``s4/`` holds its summary, worst paths, routed clock check and
layout picture). ``p10/`` holds the placement picture of p10, the trees of
c15 and the congestion map of r11.

p11 is the placement of commit f8f608f, whose register block registers
each read word beside its sources and each write target in a new SELECT
state (C17), run by ``make ci-flow`` at four threads in a clean clone.
core_clk setup is met with ideal clocks (+2.5 ps against -33.1 ps in p10),
and the floorplan check passes at 56.12% utilization. c16 built and
repaired its tree in the same clone (-28.5 ps on one endpoint against
-43.8 ps on 16 in c15), and r12 routed it globally with no overflow, but
read -163.6 ps on 85 endpoints before repair, the worst at a tx FIFO
store register (r11: -53.6 ps on 19). Setup repair took it to -33.5 ps on two
endpoints, and the run was stopped there to free the machine for the
whole flow on the next commit. p12 is the placement of c608049 (the
credit balances as a packed array) by ``make ci-flow``: +3.5 ps, 55.98%
utilization.

p13, c17, r13 and d4 are ``make route THREADS=12 ROUTE_CORES=12`` at
commit 537daf2 (RTL of c608049) from an empty build folder, in 56
minutes. The placement repeats p12, and the repaired tree misses by
1.2 ps on one endpoint. r13 read -70.4 ps on 28 endpoints before repair
and -4.4 ps on one after it, but the whole new route that follows the
repair (C15) gave -179.1 ps, with slew up to 879 ps on the nets from the
write entry logic to the tx FIFO store registers, as r10 had shown. d4
routed those detours: -272.9 ps from ``write2_source`` and -150.5 ps on
12 endpoints from the replay pair select, both into tx FIFO store
registers. The register read path of C17 reads -69.9 ps on 10 endpoints
in d4, now over six unrepaired gates (an OR3x1 into 14 loads, an OA222x2
into 34 fF) with the launch leaf 58.8 ps after the capture leaf, which
the ECO stage sizes.

e8 is the ECO stage of ``make signoff`` on d4. It repaired slew on 117
nets with 75 buffers, which took setup from -272.9 to -150.5 ps on 57
endpoints, and then stopped in the first step of the setup repair with
GRT-0703 (no segment of the net's global route reaches the pin), so
``make signoff`` ended without a sign-off run. The cause is not yet
known. The incremental global route of that session starts from the
guides saved with the routed database, while the slew repair had just
changed 117 nets, and e6 had run the same script on d3 without the
error. A trial that routes the whole design globally in the ECO session
before the incremental mode starts (e9) stopped at the same step with the
same error. The session prints no message of the global router, so its
log does not show that the whole global route ran. e10 repeats e8's
session without the placement source (``est::set_parasitics_src``) and
stops after the setup repair: it ran without the error (its estimate,
-67.3 ps on 2 endpoints, again times changed nets without wire). The
error therefore comes with the placement source inside the incremental
global route on this layout. e11, with the source set after the
incremental mode starts, stopped the same way. e12 keeps the placement
source and leaves the incremental mode out: its setup repair ran through
and reported +0.05 ps (an estimate, with Steiner estimates on the 5 new
buffers' and 22 resized cells' nets and the SPEF elsewhere). Without the
incremental mode the new nets have no guides, so the stage would need a
whole global route before its detailed route; that has not been run.

r14 and r15 are trials of the global route stage on the tree of c17 (the
database of ``make route`` at 537daf2), at 5 threads each, with the SDC and
placement parasitics loaded before the first route. r14 adds
``-resistance_aware`` to every route: the first route read -16.4 ps on 13
endpoints (r13: -70.4 ps on 28), and the setup repair with its incremental
route -2.8 ps. The same options with ``-critical_nets_percentage 10`` gave
the same figures at each step. r15 has ``-critical_nets_percentage 10``
alone: -98.4 ps after the first route and -25.8 ps after the repair. In
both, the whole new route that C15 added after the repair made timing far
worse in the same session: -344.7 ps in r14, -429.8 ps in r15, so that
route, and not the repair, gave r13's -179.1 ps. Commit 2638072 takes
r14's form (resistance-aware routes, the incremental route kept, no whole
new route). d5 is the detailed route of r14's repaired database at 7
threads: no marker and no antenna violation.

e13 and e14 are the ECO stage of 2638072 on d5, at 7 threads. The stage
repairs outside the incremental route (e12's form), routes the whole
design globally once with the global route stage's settings, and routes
every signal net again. e13 read d5 at -47.6 ps (TNS -559.7 ps) and hold
-22.9 ps; it repaired slew on 62 nets, setup to +0.3 ps on its estimates
and hold with 916 buffers, and routed in one try with no marker: -22.0 ps
(TNS -73.1 ps), hold +1.9 ps. The worst path is the register read of
C17, ``u_regs.access_kind`` to ``u_regs.response_data``, with an OA222x2
into 27.8 fF and a launch leaf 61 ps after the capture leaf. e14 is a
second round on e13's result with a 20 ps setup margin: 94 cells changed,
+14.7 ps and hold +3.4 ps, routed in one try with no marker. The
global-route figures that the stage prints between repair and detailed
route (+75.4 ps, hold -58.3 ps, TNS 0) were the same on all four
databases of e13 to e16, so they do not measure the design and are not
read.

p14 to e16 are ``make signoff THREADS=8 ROUTE_CORES=8`` from an empty
build folder in a clean clone: p14 to e15 at 2638072 (one ECO round),
stopped after e15's fill and final stages, and then the same build
folder at 64e7a00, which added the second round, so that make ran e16
and the stages after it. Stage times: synthesis to the tree 17 minutes,
global route 14, detailed route 28, ECO round 1 38. r16's first route
read -15.5 ps on 9 endpoints, and -4.9 ps after the repair; d6, extracted,
read -73.7 ps (TNS -346 ps) and hold -22.9 ps. e15 took that to -19.4 ps
and hold -5.1 ps, and e16 to +17.8 ps and hold +3.4 ps, with TNS 0.

s5 is the sign-off run of that ``make signoff`` (its make ran with the
clone's build folder at 64e7a00, in a clone without the lock folder):
SIGNOFF FAIL with 25 checks passed. rebuilt failed, as the committed views
were still those of s4. Setup passed at every corner and mode (+17.8 ps
at the slow corner). Hold missed in the test modes only: -7.0 ps in shift
at the fast corner on 245 switch inputs (``sw_tx_data`` into the first
switch stage), and -6.3 ps in capture at one scan input; slew missed on
3 pins by up to 17.4 ps. The flow's SDC times those ports at the
functional clocks' mean arrival, and shift.sdc and capture.sdc at
scan_clk's, a few ps earlier.

e17 is a third ECO round (bb2208b, ``flow/scripts/eco_modes.tcl``), run
by ``make signoff`` in the same build folder: hold repair with
shift.sdc (442 endpoints, 453 buffers) and with capture.sdc (14
endpoints, 15 buffers), each in a session of its own, then slew 10%
below its limit with flow.sdc (39 nets, 41 buffers), one whole global
route and every signal net routed again, in one try. Its own timing read
+17.6 ps and hold -0.4 ps with flow.sdc. s6, its sign-off run, left one
hold miss (-0.4 ps at ``wd_in[234]`` of a replay macro, every mode at the
fast corner) and one slew miss (323.8 ps at
``u_link.u_tx_fifo.store_entry[167]/D``, a BUFx2 driving one long net),
with setup +17.6 ps. The make of s6 was stopped after its sign-off run
had started, so that the next round could run in the same build folder;
the run itself went on to its end.

e18 is the last ECO round (``flow/scripts/eco_fix.tcl``, 6bfc42a), run by
``make`` in the same build folder. Inside an incremental global route and
without a parasitics source, hold repair with a 2 ps margin added one
buffer (at the replay macro input of s6's miss); ``repair_design`` found 4
slew misses 3% below the limit and changed nothing, so the drivers of the
4 pins were swapped for the next stronger buffer (4 BUFx2 to BUFx3, among
them s6's miss). The incremental route ended without error, and only the
10 changed nets lost their wires. The first detailed route try stopped on
a pin without access point at a tx FIFO macro (``waddr_in[2]``, a net the
round had not touched); that net was cleared and the second try ended
with no marker. Its own timing read +17.6 ps and hold +3.6 ps with
flow.sdc, and no pin over 310.4 ps of slew. A first version of the round,
before the driver swap, was stopped once its log showed that
``repair_design`` had changed nothing.

s7 is the sign-off run of ``make signoff`` at 275fc47 on the layout of e18,
with the views of that layout committed and the lock compared. Slack and
electrical met every item and failed only on their pending rows, which
must go once nothing fails under them; the run was stopped there, the rows
were removed (4ed5396), and ``make signoff`` ran again in the same build
folder. s8 is that run: SIGNOFF PASS with 29 checks passed (lock, rebuilt,
slack, electrical, clocks, drc, lvs, ir, rtl, equiv, gatesim and the
rest), setup +17.6 ps at the slow corner, hold +3.4 ps at the fast corner,
IR drop 1.51% on each rail, 258.2 mW on the workload. The project's
checks passed after it on the same layout: check-reset-x (13 outputs),
check-occ (16 windows), check-scan (16 chains, 13,239 flops),
check_floorplan (55.98% utilization, 6.1% SLVT) and the routed clock
check (core_clk 284.4 to 328.9 ps, skew 44.5 ps). The make took 1,669 s
from the committed views to the end of the checks. ``make check-abstract``
on the same views failed on 120 port items (``s8/check_abstract.txt``).
``s8/`` holds the summary, worst paths, check excerpts, the placement of
p14, the trees of c18, the congestion of r16, the routed layout and the
IR map.

a1 is ``make check-abstract`` at 2f1de75 on the views of e18's layout,
with the Liberty models written again by that commit's scripts (a late
and an early model for each mode and corner, from derated library copies;
design review, C19) and the LEF and SDCs of 275fc47. It passed with no
failing item. Top minus flat ran from -0.7 to +3.4 ps at setup and +0.0
to +4.9 ps at hold on core_clk at SS, up to +5.1 ps at FF and +4.5 ps on
link_clk; the one port beyond 5.8 ps is ``link_rst_n`` in shift, +19.7 ps
at hold and -12.7 ps at setup at SS (``doc/integration.rst``, section
1.3). The damaged views failed, as they must. Its build folder was lost
with the machine, and no excerpt of it was kept.

m0 is ``make signoff THREADS=8 ROUTE_CORES=8`` in a clean clone of
345dffb with an empty build folder, the first try at the clean-clone run.
It did not give the layout of e18: the tree repair stage mirrored 30,112
instances where c18 had mirrored 30,110, global route read -4.46 ps where
r16 read -4.91 ps, the detailed route read -50.3 ps extracted where d6
read -73.7 ps, and the ECO rounds read -31.6, +14.3 and +16.2 ps. The
machine stopped in its fourth ECO round, and its build folder was lost
with the machine; the figures above were read from its logs while it ran.
det1 to det4 run the tree repair stage again from one placed database:
det1 and det2 on four threads mirrored 30,110 and 30,111 instances (HPWL
728,431.4 and 728,432.1 um), with everything else in their logs equal;
det3 and det4 on one thread both mirrored 30,111 and wrote equal
databases (design review, C20).

p15 to e22 are the stages of m1, ``make signoff THREADS=8 ROUTE_CORES=8``
in a clean clone of 2f1de75 with an empty build folder (on a new machine:
no build folder of an earlier session was left). p16 to d8 are m2, the
same at ``THREADS=6 ROUTE_CORES=6`` in a second clean clone, run beside
m1. Both run synthesis, placement and the tree on four threads. p15 and
p16 equal p14; the tree repair stage mirrored 30,109 instances in c19 and
30,110 in c20 (HPWL 728,431.6 and 728,431.4 um), and the runs part from
there. r17 read -16.5 ps on its first route and +3.1 ps after repair; r18
read -4.0 ps after repair. Extracted after detailed route, d7 read
-23.4 ps (TNS -158.9 ps) and d8 -82.4 ps (TNS -234.7 ps), hold -22.6 and
-22.5 ps. m2 was stopped in its first ECO round, so that m1 had the
cores to itself. e19, m1's first ECO round, repaired slew on 74 nets,
setup on 14 endpoints and hold with 970 buffers, and routed in one try
with no marker: +4.7 ps, hold -7.5 ps. e20, the second round, repaired
setup on 23 endpoints with its 20 ps margin and hold with 66 buffers,
then routed the whole design globally and every signal net again, with
no marker: hold +3.9 ps, but setup -40.4 ps (TNS -61.2 ps) on the
register read of C17, ``u_regs.access_kind[0]`` to
``u_regs.response_data[0]``, where e16 had kept +17.8 ps (design review,
C21; ``m1/worst_setup_e20.txt``, from a timing session on e20's database
with the parasitics the round wrote). e21, the third round, repaired hold with shift.sdc (395
buffers) and capture.sdc (8), slew on 46 nets and setup to +17.4 ps on
its estimate, then routed the whole design globally and every signal net
again, with no marker: setup +16.9 ps and hold -1.4 ps with flow.sdc. The
fourth round (e22) was stopped unfinished at the end of that session.

In the next session m1's ``make signoff`` was started again in its own
build folder and ran e22 from e21's database: hold repair with a 2 ps
margin added one buffer; repair_design found 9 slew misses 3% below the
limit and changed none, and 8 drivers were swapped for the next stronger
cell (one of them four times, for four pins of one net); 18 nets were
routed again in one try. Setup +16.9 ps and hold +3.6 ps with flow.sdc,
but the slew stayed over 310.4 ps on 6 pins and over the 320 ps limit on
4: 421.6 ps at ``_060076_/B`` (423.1 before the swap), 407.1, 375.8 and
334.1 ps. Each is the far end of a two-pin net of 44 to 76 um with 35 to
43 fF of wire, which a stronger driver barely moves; they came from e21's
whole new route (design review, C21). As the layout would fail the
electrical check, m1 was stopped in its fill stage, and it has no
sign-off run. Stage times of m1, with m2 beside it until e19: synthesis
to the tree 28 minutes, global route 25, detailed route 50, ECO round 1
71, round 2 72, round 3 79, round 4 41.

e23 is a trial of the second ECO round of 22c6571 on e19's database, on
six threads in a folder of its own: the same repair as e20 (setup on 23
endpoints with its 20 ps margin, slew on 27 nets, 66 hold buffers, 84
cells new or changed), then a whole global route for the guides of the
179 changed nets, which alone lost their wires; the other 77,320 signal
nets kept their wires and guides. It routed in one try with no marker:
setup +9.4 ps (e20: -40.4 ps), hold +5.0 ps, and no pin over the slew
limit. Its worst path is the same register read path as e20's
(``m1/worst_setup_e23.txt``). The round took 3,308 s on six threads,
against 4,330 s for e20 on eight.

e24 is a trial of the last ECO round with the slew buffers of design
review C22 on e22's database, on four threads in a folder of its own.
Each of the 6 pins over 310.4 ps is 46 to 84 um from its driver, so each
got a BUFx4f halfway; 12 nets were routed again in one try with no
marker. No pin is left over 310.4 ps, and setup (+16.9 ps) and hold
(+3.6 ps) read as in e22. The round took 3,971 s on four threads, most
of it in the detailed router's passes over the whole die.

s9 is ``make signoff THREADS=4`` in m1's clone, run on the layout of m1
with e24 as its last ECO round (the trial's database put in place of
e22's), to see what else a layout of these rounds would meet. It ended in
SIGNOFF FAIL on two checks only: rtl (766 of 13,363 registers' next
states differ, all through output_pair[1] to [7], which synthesis had
merged into output_pair[0]; design review C23) and rebuilt (the
committed views are e18's). The clone had no lock beside it, so lock was
not compared. Every other check passed: setup +16.9 ps at the slow
corner, hold +0.5 ps in shift at the fast corner (+3.6 ps in func and
capture), electrical, IR drop 1.51%, DRC, LVS, equivalence, gate-level
simulation, clocks. The project's checks passed after it: check-reset-x
(13 outputs), check-occ (16 windows), check-scan (16 chains, 13,239
flops), check_floorplan (55.98% utilization, 6.1% SLVT) and the routed
clock check (core_clk 283.9 to 328.5 ps, skew 44.5 ps). The make took
7,278 s at four threads beside m3 (``s9/signoff_summary.txt``).

m3 is ``make signoff THREADS=8 ROUTE_CORES=8`` in a clean clone of
22c6571 with an empty build folder, with the fixes of C20 and C21. Its
tree repair stage, on one thread, mirrored 30,111 instances (HPWL
728,432.1 um), as det3 and det4 did; p17 and c21 read as p15 and c19.
r19 read -6.3 ps after repair, hold -28.8 ps, no overflow. The slew fix
of C22 came in a later commit, 011b46a, whose scripts differ from
22c6571's only in the last ECO round and in comments; it was pulled into
m3's clone during its detailed route, before the first ECO round. d9,
its detailed route, took 5,596 s (beside the trials) and read -40.0 ps
extracted (TNS -323.7 ps), hold -22.2 ps, no marker. As its synthesis
merged the copies of the replay pair select (C23), m3's layout cannot
pass the rtl check; it goes on to show the new ECO rounds whole.

m4 is a second clean clone, of 39788c0, run to the tree repair stage
(``make build/flow/4_2_cts_repair.odb THREADS=8 ROUTE_CORES=8``) beside
m3. Its netlist and its databases after detailed placement, tree and tree
repair are byte for byte those of m3 (design review, C20).

m5 is ``make signoff THREADS=8 ROUTE_CORES=8`` in a clean clone of
8e80de9, the first run with all four fixes (C20 to C23), started once s9
had shown the rtl failure. Its synthesis keeps the eight copies of the
replay pair select (13,259 flops). p18 read +1.4 ps placed; c22 mirrored
30,799 instances and read -8.5 ps (TNS -19.0 ps) with 4,675 hold buffers;
r20 read +3.0 ps after repair, hold -30.9 ps, no overflow. m3 and m5 run
side by side, so their stage times are longer than m1's: m5's global
route took 1,275 s and its detailed route 4,951 s, with no marker; d10
read +1.0 ps extracted (hold -32.8 ps), where m1's d7 read -23.4 ps and
m3's d9 -40.0 ps. Its first ECO round was running at the end of the
session. m3's first ECO round (e25) repaired 1,054 cells on d9's
extracted parasitics, routed every signal net again and stopped in four
route tries, on an M6 spacing marker to VDD at rx FIFO macro 2 and on
pins without access at tx FIFO macros; the fifth try routed with no
marker: setup -22.6 ps (TNS -56.9 ps), hold +0.4 ps (design review,
C24). m3's second round was running at the end of the session.

In the next session m5's build folder was still there. Its first ECO
round was started again with 565fda6, in which every round routes only
the nets that it changed (C24); the clone was pulled to that commit
before the round, and the earlier stages, whose scripts did not change,
were kept. e26 repaired hold at 859 endpoints with 625 buffers (1,017
cells new or changed), routed 2,024 nets, stopped in its first route try
on one scan enable pin without access, and routed with no marker in the
second: setup +0.03 ps, hold -0.59 ps, 3,910 s. The second round (e27)
crashed openroad in its setup repair, twice: with 4a5213e, which left
buffering out, a Vt swap died the same way (C26). With ec45c73 each
round routes the whole design globally before its repair; a trial of the
second round's repair on e26's database with it repaired to +22.1 ps. m5
was pulled to ec45c73 and ran its ECO rounds again from the first, since
the first round's script changed. e28, the first round again, changed
the same 1,017 cells and routed the same 2,024 nets as e26, in two tries
again, and read as e26: +0.03 ps, hold -0.59 ps (3,454 s). e29, the
second round, resized 50 cells (49 of them Vt swaps), swapped pins on
two and added 14 hold buffers, routed its 162 changed nets in one try and
read +19.6 ps, hold +4.9 ps (2,470 s). e30, the third round, repaired
hold in shift and capture, then slew and setup with the flow SDC, routed
its 916 changed nets in one try and read +18.6 ps, hold +5.0 ps with the
flow SDC (about 2,600 s). Its report after the test modes' hold repair
and the new global route read +64.0 ps and hold -63.6 ps, where its input
had been extracted at +19.6 ps and +4.9 ps; m1's third round (e21),
without the global route there, had read its input's figure. det8, a
trial on e30's working database with its input's SPEF, showed the
cause: the figures read +19.6 ps and +5.0 ps before the global route and
+64.0 ps and -63.6 ps after it (at tx FIFO macro 2's write data pins),
and +19.6 ps and +5.0 ps again once the SPEF was read after the global
route. Since commit 8b354d1 each round reads its SPEF again after that
global route (C26). e30's own figures after routing and extraction stand
as above.

e31, m5's last round, put one BUFx4f halfway along a 156 um net for the
slew at a tx FIFO store register, changed 11 cells, routed 22 nets in one
try with no marker and read +19.1 ps, hold +5.0 ps with the flow SDC, no
slew violator (2,444 s); fill and GDS followed. m5's layout is a scout
for the ECO rounds: its placement stages still mirror cells (before C25's
fix) and its first rounds ran before 8b354d1, so it is not the release
candidate. s10, a partial sign-off run on it (``--only
slack,electrical,routing``, ``runs/m5/s10_summary.txt``), passed all
three: setup +19.1 ps, hold +1.0 ps over every mode and corner; the other
checks were not run.

m6 was a clean clone of 565fda6 run toward detailed route beside m5 and
stopped after its tree repair stage. Its netlist, placed and tree
databases equal m5's, but its tree repair stage mirrored 30,797
instances against m5's 30,799. det5, three runs of the tree repair stage
on m5's tree database side by side in a third folder, all mirrored
30,800 and wrote equal databases; in all five the cells stand at the
same places and only a few flops at the west edge and one link_clk leaf
buffer face the other way (C25). det6 and det7 are two clean clones of
the fix, which leaves optimize_mirroring out (the scripts that landed as
61e4f0b), run to the tree repair stage in two folders with different
HOME: netlist and every database equal byte for byte; det6's tree repair
read -7.6 ps (TNS -18.1 ps, c23). m7, ``make signoff THREADS=8
ROUTE_CORES=8`` in a clean clone of 61e4f0b with an empty HOME, started
beside m5.

2 Records
=========

The records below give cause, fix and figures of the runs above.

.. table:: Run records

   ============================== =============================================
   Record                         Subject
   ============================== =============================================
   ``placement_timing.rst``       core_clk setup at placement, runs p1 to p3
   ``switch_stages.rst``          the choice of ``SWITCH_STAGES`` from the cell
                                  count
   ``bench.rst``                  testbench figures and mutant scores
   ``clock_tree.rst``             clock tree, repair and global route, runs c1
                                  to c12, r1 to r5
   ``signoff.rst``                detailed route and GDS of run r2, sign-off
                                  run s1
   ``p5/``                        report excerpts of run p5
   ``s1/``                        report excerpts of runs r2 and s1
   ``p7/``, ``c12/``              placement and clock tree pictures
   ``equiv_c14.rst``              proof that the C14 RTL change keeps the
                                  behaviour of the two modules
   ``p10/``                       placement, trees and congestion of runs p10,
                                  c15 and r11
   ``s4/``                        report excerpts, routed layout and IR map of
                                  run s4
   ``s5/``, ``s6/``               sign-off summaries and worst paths of runs
                                  s5 and s6
   ``s8/``                        report excerpts, pictures and check
                                  excerpts of the signed-off run s8
   ``m1/``                        worst setup paths of e20, the second ECO
                                  round of the clean-clone run m1, and of
                                  e23, the same round routing only its
                                  changed nets
   ============================== =============================================
