..
   ============================================================================
   release_notes.rst : release notes of exedra_llr
   ============================================================================

##############################
Exedra-LLR release notes
##############################

1 Release 1.0
=============

Release 1.0 is not yet made. The last sign-off run, s8, ended in
SIGNOFF PASS, and the views for the top are built from its layout. Two
items stand in the way: the abstract check of those views fails (section
3), and ``make signoff`` has not been run on the signed-off commit in one
go from a clean clone, as the layout was made by ``make signoff`` in one
build folder across the commits that added the ECO rounds (README,
Status). The views are listed below, so that integration can start on
them.

.. table:: State at the last sign-off run

   ================== ==========================================================
   Item               State
   ================== ==========================================================
   Layout             final layout of run e18, ``make signoff`` in one build
                      folder from 2638072 to 6bfc42a, RTL of c608049 (the RTL
                      at the head of main)
   Sign-off           run s8 at commit 4ed5396, SIGNOFF PASS, 29 checks
                      passed, lock compared
   Own checks         check-reset-x, check-occ, check-scan, check_floorplan
                      and check_clocks pass on that layout; check-abstract
                      fails
   Views              built by ``make handoff-views`` from that layout;
                      committed in ``handoff/`` at 275fc47; ``[[rebuilt]]``
                      passed in s8
   ================== ==========================================================

2 Views
=======

The views are listed below with their size and the first 16 digits of
their SHA-256. The LEF, Liberty and SDC files are committed and compared by
sign-off (``[[rebuilt]]``, which passed in s8). GDS, netlist and SPEF are
not committed; ``make handoff HANDOFF_RUN=s8`` writes them with the full
checksums into ``build/handoff/manifest.txt``, of which
``runs/s8/handoff_manifest.txt`` is a copy (its "working tree differs"
is ``runs/signoff.csv``, which the sign-off run had just written).

.. table:: Views of run s8

   ============================== ============= ================
   File                           Size (bytes)  SHA-256 (start)
   ============================== ============= ================
   ``exedra_llr.lef``             356,122       5423db14a98a7622
   ``exedra_llr_func_SS.lib``     1,720,776     91cec339002ceda3
   ``exedra_llr_func_FF.lib``     1,716,666     5f7bad477c2dac99
   ``exedra_llr_shift_SS.lib``    1,724,503     934b20bb1823211c
   ``exedra_llr_shift_FF.lib``    1,720,462     47d3d04bccd8a082
   ``exedra_llr_capture_SS.lib``  1,724,793     dcbe514832da5012
   ``exedra_llr_capture_FF.lib``  1,720,752     1d910b97c55b9550
   ``exedra_llr_func.sdc``        1,002,045     dc8d2476e941e9bd
   ``exedra_llr_shift.sdc``       1,038,283     700c44289862c9e1
   ``exedra_llr_capture.sdc``     1,010,642     a45a97a01304bee8
   ``exedra_llr.gds``             120,144,644   ed44435e849d91ea
   ``exedra_llr.v``               9,828,777     24c9f581a4ac9f29
   ``exedra_llr.spef``            127,505,984   3c73191d280d4ef5
   ============================== ============= ================

The abstract check (``make check-abstract``) reads the LEF beside the
kit's technology LEF and times a top that holds the Liberty models. The LEF
items pass. The port slacks agree with flat timing within the bound at
every mode and corner but one: at the slow corner in func and capture,
hold and setup ports of the switch interface read up to 12.0 ps more
slack at the top than flat, against a bound of 10.2 ps, and the check
counts 120 failing items (``runs/s8/check_abstract.txt``). The miss is
listed below.

3 Misses
========

Every item below is open at the last sign-off run, which passed.

.. table:: Open items

   ===================== ======================================================
   Item                  Figure and limit
   ===================== ======================================================
   Abstract check        switch port slacks at the top up to 12.0 ps (hold)
                         and 10.7 ps (setup) above flat at the slow corner,
                         bound 10.2 ps
   Clean-clone run       ``make signoff`` not yet run in one go from a clean
                         clone on the signed-off commit
   Rx throughput         999 data flits per 1,000 link cycles: met, with no
                         margin over the limit of 999
   ===================== ======================================================
