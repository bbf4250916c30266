..
   ============================================================================
   release_notes.rst : release notes of exedra_llr
   ============================================================================

##############################
Exedra-LLR release notes
##############################

1 Release 1.0
=============

Release 1.0 is not yet made. It waits for a whole sign-off run that ends
in SIGNOFF PASS, or for a pending list that holds only misses that three
attempts have not closed. The views for the top exist for the best layout
so far and are listed below, so that integration can start on them.

.. table:: State at the last sign-off run

   ================== ==========================================================
   Item               State
   ================== ==========================================================
   Layout             final layout of run e6, ``make signoff`` at commit 0872be9
                      on the RTL of 8f13d83
   Sign-off           run s4, SIGNOFF FAIL, 23 checks passed
   Failed             rtl (register names of the credit balances, fixed in the
                      RTL at c608049) and crossings (the capture entry for
                      scan_out, fixed in the configuration at c1e38b7)
   Open               slack and electrical (``signoff/pending``)
   Views              built by ``make handoff-views`` at commit 537daf2 from that
                      layout; committed in ``handoff/``
   RTL at the head    differs from the layout's (C17 register port, packed
                      credit balances); not yet laid out
   ================== ==========================================================

2 Views
=======

The views are listed below with their size and the first 16 digits of
their SHA-256. The LEF, Liberty and SDC files are committed and compared by
sign-off (``[[rebuilt]]``, which passed on them). GDS, netlist and SPEF
are not committed; ``make handoff HANDOFF_RUN=s4`` writes them with the
full checksums into ``build/handoff/manifest.txt``, of which
``runs/s4/handoff_manifest.txt`` is a copy.

.. table:: Views of run s4

   ============================== ============= ================
   File                           Size (bytes)  SHA-256 (start)
   ============================== ============= ================
   ``exedra_llr.lef``             356,065       6743cf13a65b82db
   ``exedra_llr_func_SS.lib``     1,720,748     a86ec0a8b81ab678
   ``exedra_llr_func_FF.lib``     1,716,661     3ed351581f4211b7
   ``exedra_llr_shift_SS.lib``    1,724,502     cf20967695c8ec7f
   ``exedra_llr_shift_FF.lib``    1,720,469     a0b048c4f722681a
   ``exedra_llr_capture_SS.lib``  1,724,765     30b1afed4bbe445d
   ``exedra_llr_capture_FF.lib``  1,720,744     ba2e33cd8e50498d
   ``exedra_llr_func.sdc``        1,002,213     c5a3c5ce24daf72a
   ``exedra_llr_shift.sdc``       1,073,643     33d852f8dd454cfd
   ``exedra_llr_capture.sdc``     1,010,874     0579e4e9dcacbc9c
   ``exedra_llr.gds``             108,807,424   63581d31e39caa93
   ``exedra_llr.v``               9,792,956     62ca867e229f4381
   ``exedra_llr.spef``            131,640,163   7cbd3596d3fd0eb2
   ============================== ============= ================

The abstract check (``make check-abstract``) reads the LEF beside the
kit's technology LEF and times a top that holds the Liberty models. The LEF
items pass. The port slacks agree with flat timing within the bound at
every mode and corner but one: at the slow corner in func and capture,
hold and setup ports of the switch interface read up to 10.6 ps more
slack at the top than flat, against a bound of 10.2 ps, and the check
counts 60 failing items (``runs/s4/check_abstract.txt``). The miss is
listed below.

3 Misses
========

Every item below is open at the last sign-off run.

.. table:: Open items

   ===================== ======================================================
   Item                  Figure and limit
   ===================== ======================================================
   Setup                 -118.9 ps at the slow corner on 64 endpoints in func
                         and capture, on the register read path (C17)
   Hold                  -2.5 ps at the fast corner on 2 endpoints in func;
                         -10.0 ps in shift on 177 scan inputs
   Slew                  32 pins over 320 ps at the slow corner, worst 534.7 ps
   rtl check             failed on register names; the RTL fix is not yet on a
                         layout
   Abstract check        switch port slacks at the top up to 10.6 ps above
                         flat, bound 10.2 ps
   Rx throughput         999 data flits per 1,000 link cycles at the head of
                         main, the limit
   ===================== ======================================================
