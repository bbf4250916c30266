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
   ==== ================== ============== ======== ============ ======== ======== ======== ===== ================

Times are in ps. The RTL of p2 is de3f1d8 with transmit-core edits that were
not yet committed, which landed in 238810d. p1 missed on 519 endpoints and
p2 on 4.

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
   ============================== =============================================
