..
   ============================================================================
   release_notes.rst : release notes of exedra_llr
   ============================================================================

##############################
Exedra-LLR release notes
##############################

1 Release 1.0
=============

Release 1.0 is not yet made. The RTL at the head of main (commit
497c0fe) mends seven defects of the retry core and its register port
(README, Status), and its layout (run m9) has not reached a sign-off run.
The views in ``handoff/`` are of the earlier RTL of c608049 and its last
signed-off layout, and must be replaced by those of the mended RTL's
layout before the release. Integration can start on them, since the
mends change no port, no register address and no timing budget: they
change the legal values of REPLAY_TIMEOUT and REFRESH_INTERVAL (1 to
65535), the counts of ACKS_IGNORED, NACK_REPLAYS and TX_DISCARDED, and
``pcs_tx_valid`` in the link cycle after a sublink's first flit.

The last sign-off run, s8, ended in SIGNOFF PASS, and the views for the
top are built from its layout. The
abstract check of those views passes since 2f1de75 (run a1). What stands
in the way is that ``make signoff`` has not yet given a signed-off layout
from a clean clone. Each clean-clone run so far stopped on a flow
finding, which is now fixed (design review, C20 to C26): the tree repair
stage mirrored cells differently from run to run (C20, C25; since
61e4f0b no stage mirrors cells), ECO rounds that routed every signal net
again moved repaired paths and stopped on untouched pins (C21, C24;
since 565fda6 every round routes only the nets that it changed), long
nets kept slew misses (C22), synthesis merged the copies of the replay
pair select (C23), and the ECO setup repair crashed openroad on the
routed database (C26; since ec45c73 each round routes globally before
its repair, and since 8b354d1 reads its SPEF again after that route).
m7, a clean-clone ``make signoff`` of 61e4f0b pulled to 1b22d2e before
its ECO rounds, has every fix; it reached GDS with setup at -16.7 ps and
hold +4.8 ps, because its ECO rounds repaired setup on figures that
their routes did not keep (C27, open). The views are listed below, so
that integration can start on them.

.. table:: State at the last sign-off run

   ================== ==========================================================
   Item               State
   ================== ==========================================================
   Layout             final layout of run e18, ``make signoff`` in one build
                      folder from 2638072 to 6bfc42a, RTL of c608049 (not
                      the RTL at the head of main)
   Sign-off           run s8 at commit 4ed5396, SIGNOFF PASS, 29 checks
                      passed, lock compared
   Own checks         check-reset-x, check-occ, check-scan, check_floorplan
                      and check_clocks pass on that layout; check-abstract
                      passes on its views at 2f1de75 (run a1)
   Views              built by ``make handoff-views`` from that layout:
                      LEF and SDCs committed at 275fc47, where
                      ``[[rebuilt]]`` passed in s8; Liberty models written
                      again at 2f1de75 (late and early model per mode and
                      corner), not yet compared by a sign-off run
   ================== ==========================================================

2 Views
=======

The views are listed below with their size and the first 16 digits of
their SHA-256. The LEF and SDC files are committed and were compared by
sign-off (``[[rebuilt]]``, which passed in s8). GDS, netlist and SPEF are
not committed; ``make handoff HANDOFF_RUN=s8`` writes them with the full
checksums into ``build/handoff/manifest.txt``, of which
``runs/s8/handoff_manifest.txt`` is a copy (its "working tree differs"
is ``runs/signoff.csv``, which the sign-off run had just written).

.. table:: Views of run s8 (LEF and SDCs as compared in s8)

   ============================== ============= ================
   File                           Size (bytes)  SHA-256 (start)
   ============================== ============= ================
   ``exedra_llr.lef``             356,122       5423db14a98a7622
   ``exedra_llr_func.sdc``        1,002,045     dc8d2476e941e9bd
   ``exedra_llr_shift.sdc``       1,038,283     700c44289862c9e1
   ``exedra_llr_capture.sdc``     1,010,642     a45a97a01304bee8
   ``exedra_llr.gds``             120,144,644   ed44435e849d91ea
   ``exedra_llr.v``               9,828,777     24c9f581a4ac9f29
   ``exedra_llr.spef``            127,505,984   3c73191d280d4ef5
   ============================== ============= ================

The twelve Liberty models committed at 2f1de75 replace the six of s8
and have not been through a sign-off run; ``handoff/`` holds them with
their generator named in each. The abstract check (``make
check-abstract``) read the LEF beside the kit's technology LEF and timed
a top that holds the models in run a1: it passed, with top minus flat
within 5.8 ps except at ``link_rst_n`` in shift, where the top reads up
to 19.7 ps more hold slack (``doc/integration.rst``, section 1.3).

3 Misses
========

Every item below is open at the last sign-off run, which passed.

.. table:: Open items

   ===================== ======================================================
   Item                  Figure and limit
   ===================== ======================================================
   Clean-clone run       ``make signoff`` from a clean clone has not yet given
                         a signed-off layout; the runs so far each stopped on
                         a flow finding (C20 to C26), all now fixed; m7, the
                         first run with every fix, reached GDS at -16.7 ps of
                         setup (C27, open)
   Views of s8           build folder lost with the machine; a new layout
                         needs its own views committed before ``rebuilt``
                         passes
   link_rst_n            top reads up to 19.7 ps more hold slack than flat in
                         shift; keep 20 ps of hold margin there
   Rx throughput         999 data flits per 1,000 link cycles: met, with no
                         margin over the limit of 999
   ===================== ======================================================
