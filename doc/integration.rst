..
   ============================================================================
   integration.rst : hand-off views and chip integration notes
   ============================================================================

##############################
Exedra-LLR integration notes
##############################

1 Hand-off views
================

1.1 Contents
------------

Exedra-LLR is handed to the chip as one hard block, ``exedra_llr``, with the
views below. ``make handoff HANDOFF_RUN=<run>`` builds them from the final
database, netlist and GDS of the flow, with parasitics that are extracted
from the final database for the views. The manifest gives each file's size
and SHA-256, the commit and the sign-off run. The views described here are
built by ``make handoff-views`` from the final layout of run m9 (RTL of
497c0fe) and committed at fe8315e, and checked by ``make check-abstract``
in run a2. Their sign-off run is s11 (commit fe8315e), which ended in
SIGNOFF PASS. Its worst setup slack is +10.0 ps at SS and its worst hold
slack +2.4 ps at FF. Figures named with run s8 or a1 come from the earlier
layout of the RTL of c608049 and were not measured again on m9's.

.. table:: Hand-off files

   ====================================== ===============================================
   File                                   Contents
   ====================================== ===============================================
   ``exedra_llr.gds``                     layout, with the 24 SRAM macros as empty cells
   ``exedra_llr.v``                       final netlist, without tap and filler cells
   ``exedra_llr.spef``                    extracted parasitics, both corners
   ``exedra_llr.lef``                     abstract with outline, pins and obstructions
   ``exedra_llr_<mode>_<corner>.lib``     late timing model of func, shift or capture at
                                          SS or FF, six in all
   ``exedra_llr_<mode>_<corner>_min.lib`` early timing model of func, shift or capture at
                                          SS or FF, six in all
   ``exedra_llr_<mode>.sdc``              constraints of each mode as sign-off reads
                                          them, with every port budget resolved to its
                                          reference register
   ``manifest.txt``                       sizes, SHA-256, commit and sign-off run
   ====================================== ===============================================

The kit has one set of extraction rules, so one SPEF file serves both
corners. The LEF, Liberty and SDC views are generated, and each names its
generator in its first lines. They are committed in ``handoff/`` by ``make
handoff-update``, and sign-off compares the committed copies with the ones
just built.

1.2 Timing models
-----------------

Each mode and corner has two models, written by OpenSTA's
``write_timing_model``:

- ``exedra_llr_<mode>_<corner>.lib``, the late model, for the top's late
  paths (``read_liberty -max``). Its setup arcs hold the block's late data
  path against its early clock, and its clock-to-output arcs the late
  paths.
- ``exedra_llr_<mode>_<corner>_min.lib``, the early model, for the top's
  early paths (``read_liberty -min``). Its hold arcs hold the early data
  path against the late clock, its clock-to-output arcs the early paths,
  and its pin capacitances the low end of the kit's capacitance ranges.

Both models carry the block's timing derates: 0.95 early and 1.05 late on
the standard cells, 0.90 and 1.10 on the SRAM macros. ``write_timing_model``
leaves out an SDC's derates, so the sessions read copies of the corner's
libraries in which each cell delay table carries its derate
(``flow/scripts/handoff_derate.py``, in the build folder). The late pass
reads the late copies for late paths and the early copies for early ones,
and writes the late model. The early pass reads the early copies alone,
with every pin capacitance at the low end of its range as OpenSTA takes it
on early paths. Its clock-to-output arcs and pin capacitances make the
early model, with the input pins' arcs of the late pass
(``flow/scripts/handoff_min_model.py``). The copies leave net delays
not derated, a few ps on a port path.

Each pass holds one corner only, with that corner's parasitics. With both
corners in one session the fast model would get the slow clock-to-output.
The mode SDC is read with its port driving cell replaced by input slews. A
driving cell would be counted into every arc of its port, and the top
would then count its own driver a second time. Each setup and hold arc is a
single value at that slew, so each input gets the slew that the SDC's
driver, BUFx4_ASAP7_75t_R, gives into the input's pin as the top sees it:
the whole capacitance of the block's port net, lumped, late and early
(``flow/scripts/handoff_slews.tcl``). In run a1 the slews run from 11.3 to
132.4 ps at SS and from 5.6 to 57.8 ps at FF; the clock pins get 15.1 to
19.3 ps at SS and 7.5 to 9.4 ps at FF.

The parasitics are read a second time after the SDC. Once the SDC has
asked for an arrival, OpenSTA keeps each net's reduced model, and the output
loads that the SDC sets after that are lost until the parasitics are read
again. Nothing is timed in a model session before ``write_timing_model``:
with a timing report before it (func, SS), the clock-to-output arc of
``sw_rx_data[106]`` came out 10.6 ps above the session's own arrival at
that port, and without the report 0.7 ps below it.

1.3 Check of the abstract
-------------------------

``make check-abstract`` reads the LEF beside the kit's technology LEF in
OpenROAD and checks the outline, the pin edges and layers, the supply pins
and the obstructions. It then times a small top in OpenSTA, in which the
block is a cell of each mode's and corner's two timing models, read as
section 3.3 describes, with the port budgets of section 3.1 and the
arrivals of section 3.2. The port slacks at the top are compared with those
of the flat layout, timed in OpenROAD on the final database with the same
SDC and parasitics, one mode and corner a session as sign-off does. Only
paths that start and end on the port's own clock are compared. The check
first runs on damaged copies of the views (one setup arc moved by 20 ps,
one pin moved to another edge), and must fail there.

A port's slack at the top may differ from the flat one by 8 ps plus 0.25% of
its clock period: 10.2 ps on core_clk, 10.5 ps on link_clk and 33.0 ps on
cfg_clk and scan_clk. The bound was set for models with nominal delays, to
cover 5% of a port's own data path and of its register's distance from the
mean clock arrival. The models now carry the derates, and the bound is kept
as it was. The results of run a2, on the views of s11's layout, are listed
below (top minus flat, in ps).

.. table:: Port slack at the top against flat timing, run a2

   ======= ====== ======== ============= =============
   Mode    Corner Clock    Setup         Hold
   ======= ====== ======== ============= =============
   func    SS     cfg_clk  +0.2 to +1.1  +0.3 to +1.9
   func    SS     core_clk -1.0 to +3.5  -0.0 to +3.7
   func    SS     link_clk +0.5 to +3.7  +0.7 to +3.3
   func    FF     cfg_clk  +0.4 to +1.3  +0.4 to +1.0
   func    FF     core_clk -0.3 to +3.6  +0.1 to +4.3
   func    FF     link_clk +0.9 to +3.9  +0.8 to +3.4
   shift   SS     scan_clk -0.6 to +4.0  +0.3 to +8.5
   shift   FF     scan_clk -0.6 to +4.1  +0.5 to +8.4
   capture SS     core_clk -1.0 to +3.5  -0.0 to +3.7
   capture SS     link_clk +0.5 to +3.7  +0.7 to +3.3
   capture SS     scan_clk +0.8 to +1.7  +0.8 to +2.3
   capture FF     core_clk -0.3 to +3.6  +0.1 to +4.3
   capture FF     link_clk +0.9 to +3.9  +0.8 to +3.4
   capture FF     scan_clk +0.9 to +1.8  +0.9 to +1.6
   ======= ====== ======== ============= =============

The check passes, and every port of the top is within 8.5 ps of the flat
timing, mostly above it: by up to 4.3 ps at hold on core_clk
(``sw_tx_data[334]``) and up to 3.9 ps at setup on link_clk. What is left
comes from the port net, which the top sees as one lumped capacitance where
the flat timing sees its resistance, from the net delays, which the models
leave not derated, and from the one input slew at which each arc is written.
The largest difference is at ``link_rst_n`` in shift, whose hold slack at
the top is 8.5 ps above the flat one at SS and 8.4 ps at FF. On the views
of the earlier layout (run a1) that port read 19.7 ps above, and the top
was told to keep 20 ps of hold margin there. The top should now keep 10 ps
of hold margin at ``link_rst_n`` in shift. The check covers setup and hold of the
port paths only. It does not cover clock gating checks, pulse widths, slews
and capacitances at the pins, or paths that cross from one clock to
another (section 3.4).

2 Outline, pins and keep-outs
=============================

2.1 Outline
-----------

The block is a rectangle of 182.304 by 252.720 um with its origin at the
lower left corner. The core is 177.984 by 248.400 um and lies 2.16 um inside
the outline on every side. The LEF names no symmetry, so the top places the
block unrotated and unmirrored.

2.2 Signal pins
---------------

Every signal pin is a 0.024 by 0.084 um rectangle on the outline, with its
long side across the edge, on M4 on the west and east edges and on M5 on the
south edge. The north edge has no pin.
The pins of each port are listed below, with the span of their centres along
the edge, measured from the south end of the west and east edges and from
the west end of the south edge. The pins of a bus are not in bit order:
each pin faces its own port register.

.. Generated by scripts/check_abstract.py in run a2, on the views of s11.

.. table:: Signal pins, run a2

   ===== ===== ======================== ==== ========= =======
   Edge  Layer Port                     Pins From (um) To (um)
   ===== ===== ======================== ==== ========= =======
   West  M4    ``pcs_rx_data``          512  17.964    235.212
   West  M4    ``pcs_rx_sublink``       2    222.444   226.860
   West  M4    ``pcs_rx_valid``         1    189.900   189.900
   West  M4    ``pcs_tx_data``          512  11.244    225.612
   West  M4    ``pcs_tx_sublink``       2    217.740   221.772
   West  M4    ``pcs_tx_valid``         1    223.788   223.788
   East  M4    ``sw_rx_credit_sublink`` 2    99.468    100.716
   East  M4    ``sw_rx_credit_valid``   1    36.108    36.108
   East  M4    ``sw_rx_credit_vc``      4    127.980   130.956
   East  M4    ``sw_rx_data``           512  2.892     251.340
   East  M4    ``sw_rx_sublink``        2    129.804   131.916
   East  M4    ``sw_rx_valid``          1    122.508   122.508
   East  M4    ``sw_rx_vc``             4    100.908   101.964
   East  M4    ``sw_tx_credit_sublink`` 2    129.420   129.708
   East  M4    ``sw_tx_credit_valid``   1    130.092   130.092
   East  M4    ``sw_tx_credit_vc``      4    129.132   129.900
   East  M4    ``sw_tx_data``           512  0.780     222.732
   East  M4    ``sw_tx_place_sublink``  2    131.148   131.436
   East  M4    ``sw_tx_place_valid``    1    131.052   131.052
   East  M4    ``sw_tx_ready``          4    123.948   125.580
   East  M4    ``sw_tx_sublink``        2    135.948   136.140
   East  M4    ``sw_tx_valid``          1    73.452    73.452
   East  M4    ``sw_tx_vc``             4    103.404   104.268
   South M5    ``cfg_clk``              1    84.684    84.684
   South M5    ``cfg_rst_n``            1    107.340   107.340
   South M5    ``core_clk``             1    91.164    91.164
   South M5    ``core_rst_n``           1    111.660   111.660
   South M5    ``link_clk``             1    7.596     7.596
   South M5    ``link_rst_n``           1    57.132    57.132
   South M5    ``occ_core_en``          1    88.524    88.524
   South M5    ``occ_link_en``          1    13.452    13.452
   South M5    ``reg_ack``              1    100.044   100.044
   South M5    ``reg_addr``             16   112.332   119.916
   South M5    ``reg_err``              1    100.716   100.716
   South M5    ``reg_rdata``            32   85.740    95.340
   South M5    ``reg_req``              1    99.372    99.372
   South M5    ``reg_wdata``            32   0.780     122.412
   South M5    ``reg_we``               1    119.724   119.724
   South M5    ``scan_clk``             1    19.980    19.980
   South M5    ``scan_en``              1    2.988     2.988
   South M5    ``scan_in``              16   9.900     171.084
   South M5    ``scan_out``             16   9.996     171.180
   South M5    ``test_mode``            1    20.076    20.076
   ===== ===== ======================== ==== ========= =======

2.3 Supply pins
---------------

VDD and VSS are the block's M9 straps. Each net has seventeen vertical
straps, 1.6 um wide at a pitch of 10.8 um, from y = 2.151 to 250.569 um. The
straps are listed below by the x coordinate of their left edge.

.. table:: Supply pins, run s8

   ===== ===== ================================================================
   Net   Layer Straps, left edge x (um)
   ===== ===== ================================================================
   VSS   M9    3.52, 14.32, 25.12, 35.92, 46.72, 57.52, 68.32, 79.12, 89.92,
               100.72, 111.52, 122.32, 133.12, 143.92, 154.72, 165.52, 176.32
   VDD   M9    6.12, 16.92, 27.72, 38.52, 49.32, 60.12, 70.92, 81.72, 92.52,
               103.32, 114.12, 124.92, 135.72, 146.52, 157.32, 168.12, 178.92
   ===== ===== ================================================================

In run s8 the block's grid has rails on M1 and M2 and straps on M5 to M9,
and it needs no connection below M9. The top must feed every strap of both
nets, because the static drop of section 7 assumes a source along each of
them.

2.4 Keep-outs and routing blockages
-----------------------------------

The LEF obstructs M1 to M8 over the whole outline, so the top neither
places nor routes inside it on those layers. On M9 the only shapes are the
supply straps, and the top may route between them at the kit's M9 spacing.
Signal pins are reached from outside the outline on their own layer, M4 on
the west and east edges and M5 on the south edge. The west edge carries
1,030 pins, the east edge 1,059 and the south edge 127. The block keeps its
own cells 2.16 um inside the outline.

3 Timing at the ports
=====================

3.1 Port budgets
----------------

The port budgets count from the mean clock arrival at the port registers
(interface, section 2). In the block's SDC each budget is set against one
reference register, the one nearest the mean at that corner. The budgets of
each mode are listed below. Every minimum input and output delay is 0 ps.

.. table:: Port budgets (maximum delay, ps)

   ================================== ==================== ==================== ===============
   Ports                              func                 capture              shift
   ================================== ==================== ==================== ===============
   ``pcs_*``                          link_clk, 650        link_clk, 650        scan_clk, 5,000
   ``sw_*``                           core_clk, 400        core_clk, 400        scan_clk, 5,000
   ``reg_*``                          cfg_clk, 5,000       scan_clk, 5,000      scan_clk, 5,000
   ``scan_in``, ``scan_out``          no clock, 5,000      scan_clk, 5,000      scan_clk, 5,000
   ``*_rst_n``                        no clock, one cycle  no clock, one cycle  scan_clk, 5,000
                                      of the domain        of the domain
   ``occ_core_en``, ``occ_link_en``   held at 0            held at 1            scan_clk, 5,000
   ``test_mode``                      held at 0            held at 1            held at 1
   ``scan_en``                        held at 0            held at 0            held at 1
   ``core_clk``, ``link_clk``         clock                clock                held at 0
   ``cfg_clk``                        clock                held at 0            held at 0
   ``scan_clk``                       held at 0            clock                clock
   ================================== ==================== ==================== ===============

Inputs are driven by a BUFx4_ASAP7_75t_R and outputs see 4 fF in every
mode. Clock uncertainty is 26.7 ps for setup on core_clk, 30 ps on
link_clk, 300 ps on cfg_clk and scan_clk, and 8 ps for hold on every clock.

3.2 Clock insertion
-------------------

The top balances its clock tree to the arrival at the block's reference
registers. The table below gives that arrival from the block's clock pin,
late and early, with the block's derates. The top adds the late arrival to
the budgets of its late paths and the early one to those of its early
paths (section 3.3).

.. Generated by scripts/check_abstract.py in run a2, on the views of s11.

.. table:: Clock arrival for the port budgets, run a2 (ps)

   ======= ====== ======== ===== =====
   Mode    Corner Clock    Late  Early
   ======= ====== ======== ===== =====
   func    SS     cfg_clk  273.6 237.3
   func    SS     core_clk 327.1 277.9
   func    SS     link_clk 261.1 224.4
   func    FF     cfg_clk  166.2 144.8
   func    FF     core_clk 220.4 190.0
   func    FF     link_clk 181.9 156.5
   shift   SS     scan_clk 332.8 284.5
   shift   FF     scan_clk 224.7 193.5
   capture SS     core_clk 327.1 277.9
   capture SS     link_clk 261.1 224.4
   capture SS     scan_clk 292.4 253.2
   capture FF     core_clk 220.4 190.0
   capture FF     link_clk 181.9 156.5
   capture FF     scan_clk 180.3 156.6
   ======= ====== ======== ===== =====

Note that the models' own clock tree figures are no guide for balancing.
In the models of run a1 their minimum for core_clk and link_clk is under
23 ps at SS and under 15 ps at FF, because the OCC controllers' flops are
clocked ahead of the OCC, close to those pins. The early models keep the
late models' clock tree figures, since each input pin's arcs come from the
late pass (section 1.2).

3.3 Timing the top with the models
----------------------------------

The top is timed with propagated clocks. With ideal clocks, OpenSTA takes
the model's clock tree figures off the block's checks, and the hold checks
at the block's inputs move by hundreds of picoseconds. The top reads the
late model of the mode and corner with ``read_liberty -max`` and the early
model with ``read_liberty -min``. The models hold derated delays, so the
top sets no derate on the block's instance (``set_timing_derate
-cell_delay -early 1.0`` and ``-late 1.0`` on it) while it derates its own
cells. Each port delay at the top is then set as listed below, where T is
the top's own clock arrival at the block's clock pin (late for a maximum
delay, early for a minimum delay).

.. table:: Port delays at the top

   =============== =================================
   Delay           Value
   =============== =================================
   input maximum   budget + T + "Late"
   input minimum   budget + T + "Early"
   output maximum  budget - T - "Late"
   output minimum  budget - T - "Early"
   =============== =================================

The capacitance of a model's output pin stands for the block's own wire.
OpenSTA adds it to the top's load before it reads the arc's table, which is
indexed by the whole load. The capacitance of an input pin is the whole
capacitance of the block's port net, which the top's driver sees lumped.
Each setup and hold arc holds the slew that section 1.2 gives; a top
driver that gives another slew at the pin moves the block's side of the
check, which the model does not show.

3.4 Ports without a budget
--------------------------

The reset pins are asynchronous (interface, section 1.5) and are bounded to
one cycle of their domain. ``test_mode``, ``scan_en``, ``occ_core_en`` and
``occ_link_en`` are held by case analysis in func and capture. In func the scan ports are
bounded to 5 ns with no clock, as a tester budget. A port may also reach
registers of another clock, such as ``scan_in`` into the core_clk domain in
capture. Those paths are crossings, which the models time like any other
arc. The top must give them the block's exceptions, which
``exedra_llr_<mode>.sdc`` lists, or they are timed as synchronous paths.

4 Resets
========

Each reset pin is active low and asynchronous, and must be held low for at
least four cycles of its clock. The block releases each domain 32 cycles
after its pin rises. Resets of two domains may end together in any order.

The switch must have freed every receive buffer that it holds for the block
before ``core_rst_n`` is released, by one ``sw_rx_credit_valid`` pulse for
each (specification, section 3.1). The block counts the flits that the
switch has not yet freed, and only a core_clk reset clears that count, so
every buffer must be free when the count starts again from zero. The top
therefore drains or resets the switch's receive side for this port first,
and releases ``core_rst_n`` after it.

After test, the top lowers ``test_mode`` with ``scan_en`` low and then pulses
every reset pin (capture procedure, section 3).

5 Scan and on-chip clock control
================================

The block holds 16 scan chains of 827 or 828 flops, 13,246 flops in all, as
``make check-scan`` finds them in the final netlist of run s11. Chains 0 to
13 hold 828 flops and chains 14 and 15 hold 827. Every flop is on a chain
except the ten flops of the two OCC controllers and the first stage of each
of the three reset synchronizers.
Chain 0 passes one lockup latch where it crosses from one clock domain
into another. The scan flops have an inverting output only, so the chains
of 827 flops, chains 14 and 15, deliver their bits inverted.

The hook-up is listed below. In functional operation the top ties the test
inputs to the values of the func column, which the func SDC assumes.

.. table:: Scan and OCC hook-up

   ================ ============= ========== ================================================
   Port             func          test       Use in test
   ================ ============= ========== ================================================
   ``test_mode``    0             1          static through the whole test
   ``scan_en``      0             pattern    1 to shift; its fall starts a fast capture
   ``occ_core_en``  0             pattern    1 for a pattern that captures core_clk
   ``occ_link_en``  0             pattern    1 for a pattern that captures link_clk
   ``scan_clk``     0             tester     shift clock, up to 100 MHz; cfg clock in test
   ``scan_in``      any           tester     chain inputs, sampled on the rising edge
   ``scan_out``     unused        tester     chain outputs
   ``core_clk``     switch clock  free       must run at speed, the OCC takes its pulses
   ``link_clk``     PCS clock     free       must run at speed, the OCC takes its pulses
   ``cfg_clk``      management    any        replaced by ``scan_clk`` while ``test_mode`` is 1
   ================ ============= ========== ================================================

The capture procedure gives the pattern sequence. A pattern sets one OCC
enable only. The top must not gate core_clk or link_clk in test.

Every sign-off mode holds ``scan_en`` by case analysis, because its fall is
not timed against a clock edge. It starts the capture instead: each OCC
synchronizes the fall and passes its launch pulse at the fourth fast edge
after the fall reaches its first synchronizer flop, about 2.7 ns on core_clk
and 3.0 ns on link_clk. The fall must reach every scan enable and clock gate
test enable of the domain before that pulse. ``make check-scan-enable``
(``scripts/check_scan_enable.tcl``) measures this on the final database at
the slow corner with the sign-off parasitics, for the worst pin of each
domain, against the earliest launch that the OCC's own arrival allows.
On the layout of sign-off run s11 the fall reaches the worst pin 2,651 ps
after the port, which leaves 331.5 ps before core_clk's launch pulse and
1,383.7 ps before link_clk's.
The flow buffers ``scan_en`` as a chain of about 30 buffers, each driving
some 50 pins and the next buffer, and that chain sets the arrival.

Both the OCCs and the pins are fed from the one port, so the margin does
not depend on when the fall reaches the block. The top must drive
``scan_en`` with a transition no slower than ``BUFx4_ASAP7_75t_R`` at the
port, the driver that the check and the SDCs assume, and must keep it free
of glitches while either fast clock runs.

6 Unused switch flit bytes
==========================

Bytes 54 to 63 of the switch flit belong to the link layer (specification,
section 2.2). ``sw_tx_data[511:432]`` is not read, ``sw_rx_data[511:432]`` is
driven low by tie cells, and ``reg_wdata[31:16]`` is not read either, since
no register is wider than 16 bits. These pins have no arc in the timing
models. The top may leave the inputs undriven or tie them, and may leave
the outputs open.

7 Power and IR drop
===================

The workload draws 258.7 mW in func at the typical corner (run s11). The
parts are listed below.

.. table:: Power on the workload, run s11

   ========================= ========
   Part                      mW
   ========================= ========
   SRAM macros               204.1
   Sequential cells          22.8
   Combinational cells       17.5
   Clock tree                14.3
   Total                     258.7
   ========================= ========

The SRAM figure is an estimate. The rest of it beyond the macros' Liberty
views is the power that the sign-off limits assume for each macro, 8 mW
for each of the four fakeram7_256x256 macros and 2 mW for each of the
twenty fakeregfile_64x64 macros, 72 mW in all. Leakage is 3.3 mW of the
total.

With an ideal supply at each of the seventeen M9 straps of a net, the
static drop is 1.69% of 0.7 V on VDD (11.8 mV), at ``clock_sram_160``
near (47, 196) um, and 1.72% on VSS (12.1 mV), at ``clock_sram_158`` near
(47, 140) um (run s11). Both are within the 3% limit. The top's own drop to the straps comes on top of these
figures.
