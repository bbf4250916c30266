..
   ============================================================================
   release_notes.rst : release notes of exedra_llr
   ============================================================================

##############################
Exedra-LLR release notes
##############################

1 Release 1.0
=============

Release 1.0 is not yet made. The design is signed off on the RTL at the
head of main (commit 497c0fe), which mends seven defects of the retry core
and its register port (README, Status): sign-off run s11, on the layout of
run m9, ended in SIGNOFF PASS with setup +10.0 ps and hold +2.4 ps, and the
project's checks passed on the same layout. What stands in the way is the
release run itself: ``make signoff RELEASE=1`` in one go from a clean
clone. m9 was a clean clone of 497c0fe, pulled to 320212a after its
detailed route and to fe8315e before sign-off, so it was not in one go.

Against the earlier RTL of c608049 and its layout (s8), the mends change
no port, no register address and no timing budget. They change the legal
values of REPLAY_TIMEOUT and REFRESH_INTERVAL (1 to 65535), the counts of
ACKS_IGNORED, NACK_REPLAYS and TX_DISCARDED, ``pcs_tx_valid`` in the link
cycle after a sublink's first flit, and ``reg_err`` of a failed request
that meets a core reset. The views below replace those of s8.

.. table:: State at the last sign-off run

   ================== ==========================================================
   Item               State
   ================== ==========================================================
   Layout             final layout of run m9: a clean clone of 497c0fe to
                      detailed route, ECO rounds with 320212a, RTL of 497c0fe
                      (the RTL at the head of main)
   Sign-off           run s11 at commit fe8315e, SIGNOFF PASS, 29 checks
                      passed, lock compared
   Own checks         check-reset-x, check-occ, check-scan, check_floorplan,
                      check_clocks and check-scan-enable pass on that layout
   Views              built by ``make handoff-views`` from that layout and
                      committed at fe8315e, where ``[[rebuilt]]`` passed in
                      s11
   ================== ==========================================================

2 Views
=======

The views are listed below with their size and the first 16 digits of
their SHA-256. The LEF, Liberty and SDC files are committed and were
compared by sign-off (``[[rebuilt]]``, which passed in s11). GDS, netlist
and SPEF are not committed; ``make handoff HANDOFF_RUN=s11`` writes them
with the full checksums into ``build/handoff/manifest.txt``, of which
``runs/s11/handoff_manifest.txt`` is a copy (its "working tree differs" is
``runs/signoff.csv``, which the sign-off run had just written).

.. table:: Views of run s11

   ================================== ============= ================
   File                               Size (bytes)  SHA-256 (start)
   ================================== ============= ================
   ``exedra_llr.lef``                 355,991       c740df2cb4c7c309
   ``exedra_llr_func_SS.lib``         1,720,631     55dd90dd06ba1a54
   ``exedra_llr_func_SS_min.lib``     1,720,694     f82a87bbf4b22b03
   ``exedra_llr_func_FF.lib``         1,715,865     ef80ae0aa7c8793e
   ``exedra_llr_func_FF_min.lib``     1,715,901     e2d07930e7456674
   ``exedra_llr_shift_SS.lib``        1,724,517     ebcb0d67f9382687
   ``exedra_llr_shift_SS_min.lib``    1,724,580     750714fbf9526c13
   ``exedra_llr_shift_FF.lib``        1,720,099     6d0c54d7a5b1103a
   ``exedra_llr_shift_FF_min.lib``    1,720,135     32fbad20218aebf7
   ``exedra_llr_capture_SS.lib``      1,724,648     c7eefcacbf28de10
   ``exedra_llr_capture_SS_min.lib``  1,724,711     e8d8bea79acade04
   ``exedra_llr_capture_FF.lib``      1,719,896     62c05aebde83413f
   ``exedra_llr_capture_FF_min.lib``  1,719,932     67f71cf9a78d48bc
   ``exedra_llr_func.sdc``            1,025,563     3b4c63b4f6d0406f
   ``exedra_llr_shift.sdc``           1,029,443     72921054493c0c54
   ``exedra_llr_capture.sdc``         1,034,288     a8cb25aacf1f47a6
   ``exedra_llr.gds``                 115,354,476   f1ecdcde5728514d
   ``exedra_llr.v``                   9,960,484     af9387b7bf371804
   ``exedra_llr.spef``                138,861,971   d885fd4522587a56
   ================================== ============= ================

The abstract check (``make check-abstract``, run a2) read the LEF beside
the kit's technology LEF and timed a top that holds the late and early
models of each mode and corner: it passed, with top minus flat within
8.5 ps on every port (``doc/integration.rst``, section 1.3).

3 Misses
========

The items below are open at the last sign-off run, which passed.

.. table:: Open items

   ===================== ======================================================
   Item                  Figure and limit
   ===================== ======================================================
   Release run           ``make signoff RELEASE=1`` in one go from a clean
                         clone has not been run
   ``scan_en``           331.5 ps before core_clk's launch pulse through a
                         chain of about 30 buffers; a tree would widen it
   Rx throughput         999 data flits per 1,000 link cycles: met, with no
                         margin over the limit of 999
   ===================== ======================================================
