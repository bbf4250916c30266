..
   ============================================================================
   placement_timing.rst : core_clk setup at placement
   ============================================================================

##############################
Placement timing
##############################

1 Run p1
========

The first placement of the full RTL missed core_clk by 232 ps on 519
endpoints after global placement. The worst path started at the retry reset
register of the core domain and ran through the next-state logic of the rx
check records::

   Startpoint: u_core_domain_reset.stopped_cycles[0]$_DFF_P_
   Endpoint: u_core.u_rx.g_sublink[0].u_state.expected[9]$_SDFFE_PP0P_
     0.0  u_core_domain_reset.stopped_cycles[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   154.9  .../QN
   ...
  1066.0  data arrival time
   833.8  data required time
  -232.2  slack (VIOLATED)

The retry reset is a synchronous reset of every core flop, so its net drives
thousands of loads and reached the logic through long unbuffered wires. The
flow had no timing repair before detailed placement. A repair stage
(``flow/scripts/repair.tcl``: repair_design, then repair_timing) was added
after scan stitching.

2 Run p2
========

With the repair stage and the RTL of de3f1d8, core_clk missed by 46.3 ps on
four endpoints, against the 44 ps (5% of the period) allowed at placement.
The worst path was the tx-limit bank's one-cycle update: the macro's read
data, the credit limit compare and the macro's write enable::

   u_core.u_rx.u_limit_bank.u_ram.u_macro/rdata_out[0]   239.8
   6 x MAJx2 (9-bit limit compare)                        538.8
   u_core.u_rx.u_limit_bank.u_ram.u_macro/wen_in          858.4  required 812.1
   slack -46.3

Before repair, most other failing paths ran from the transmit core's
registers across the replay block to the write data pins of the tx FIFO
columns at the west edge.

3 Fixes
=======

The RTL changes that followed are listed below.

.. table:: Timing fixes after p2

   ======================================= ===========================================
   Change                                  Reason
   ======================================= ===========================================
   Limit test as an equality and an 8-bit  The sign of a 9-bit difference became a
   borrow compare (``llr_core_rx``)        carry chain into the write enable
   tx FIFO write registered once more      The FIFO columns sit 70 um west of the
   (``llr_tx_fifo``)                       transmit core, behind the replay block
   First switch stage sampled on every     No pin drives a clock gate enable ahead of
   cycle (``llr_switch_retime``)           the clock tree
   ======================================= ===========================================

4 Run p3
========

With these changes and two switch stages, core_clk met by 2.0 ps and link_clk
by 152.1 ps. The worst path is still the tx-limit update, now with 2 ps to
spare, so it stays the first path to watch after the clock tree. The
figures are listed below against p2.

.. table:: Placed timing before and after

   ============== ============== ==============
   Figure         p2             p3
   ============== ============== ==============
   core_clk WNS   -46.3 ps       +2.0 ps
   core_clk TNS   -88.1 ps       0
   link_clk WNS   +149.9 ps      +152.1 ps
   hold WNS       +21.1 ps       +20.6 ps
   ============== ============== ==============

5 Runs p4 and p5
================

The statistics bank increments were found at -87 ps in a unit estimate and
were given a parallel-prefix incrementer (527d77c). The next placement, p4,
missed core_clk by 146.8 ps on 638 endpoints. Its worst path started at the
tag bits of the 432-bit payload register of rx check, which the placer had
put near the east edge with the rest of the payload, and ran through the
tag compare and the header decision into the bypass flag of the tx-limit
bank::

   u_core.u_rx.flit_payload[0]$_DFF_P_/QN                    63.3
   wire13327/Y (BUFx24_ASAP7_75t_SL)                         240.5
   ...
   u_core.u_rx.u_limit_bank.bypass_hit$_DFF_P_/D             979.7
   slack -146.8

The tag and echo fields were given their own header registers, and the
bypass flag became the AND of a registered address match and a registered
update enable (76dd0a5). p5 then met core_clk by 1.6 ps and link_clk by
142.2 ps in func and capture. Its worst path is the credit balance update
of the transmit core (``p5/worst_path_core_clk.txt``).

.. table:: Placed timing, p4 and p5

   ============== ============== ==============
   Figure         p4             p5
   ============== ============== ==============
   core_clk WNS   -146.8 ps      +1.6 ps
   core_clk TNS   -14,698.9 ps   0
   link_clk WNS   +154.5 ps      +142.2 ps
   hold WNS       +20.7 ps       +22.2 ps
   ============== ============== ==============

The spread between p3, p4 and p5 shows that about 150 ps of core_clk slack
depends on where the placer puts a few wide registers. With 1.6 ps left, the
clock tree and routing can still move core_clk either way.

Not checked in these runs: clock tree, hold repair, routing and extraction.
