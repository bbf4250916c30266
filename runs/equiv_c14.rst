..
   ============================================================================
   equiv_c14.rst : equivalence proof of the C14 RTL change
   ============================================================================

##############################
Equivalence of the C14 change
##############################

1 Change
========

Commit 8f13d83 fixes finding C14 of the Exedra-LLR design review (section 3)
with two timing edits to the RTL of ffc396c. In ``llr_grant_credits`` each
credit balance now forms its own sum, where the old module read the
addressed balance through a multiplexer of all entries. In
``llr_replay_buffer`` the read register's pair select ``output_pair`` is
held in eight copies, one for each lane of 55 read data bits. Port
behaviour is meant to be unchanged cycle for cycle, and no other file of
``rtl/`` changed between the two commits.

Both modules were proved sequentially equivalent at their ports to their
ffc396c versions on 21 December 2026, with ``scripts/check_equiv.sh`` on
yosys 0.69.

2 Method
========

The old module is renamed and elaborated next to the new one with
``read_slang``, at each parameter set with which ``rtl/`` instantiates it.
``llr_core_tx`` instantiates ``llr_grant_credits`` with ``ENTRIES`` 64 (VC
credits) and 4 (place credits), each with the default ``INDEX_WIDTH``.
``llr_replay_buffer`` has no parameters. ``SWITCH_STAGES`` (2 at the top)
reaches only ``llr_tx_ready``, and ``rtl/`` holds no package. The
submodules ``llr_grant_arbiter`` and ``llr_ram_replay`` exist once in the
elaborated design and serve both sides. The script therefore first checks
that they are identical at ffc396c and in the work tree.

Registers with the same name and width on both sides are exposed as
outputs, and the miter compares them along with the ports. The four replay
macros (``fakeram7_256x256``) are cut out of both sides. Their inputs are
compared, and their outputs become inputs shared by both sides, which makes
the proof hold for any macro contents and read behaviour. Matched registers
start from one arbitrary common value, and registers of one side only start
free. The ports are compared from the second cycle on. Reset is an ordinary
input of the miter, and any reset sequence is covered. The miter is proved
by temporal induction with ``sat -tempinduct`` (MiniSat), on one core.

In a trial run without the exposed registers, the induction on the ports
alone did not close within three steps even at ``ENTRIES`` 4, because a
balance can differ for any number of cycles without reaching a port.

3 Results
=========

All three proofs closed at induction length 1. The base case of the
``ENTRIES`` 64 proof and its induction step were reported as follows.

.. code-block:: text

   [base case 1] Solving problem with 225718 variables and 609338 clauses..
   Base case for induction length 1 proven.
   [induction step 1] Solving problem with 225720 variables and 608635 clauses..
   Induction step proven: SUCCESS!

.. table:: Proofs against ffc396c

   ================= ============= ==================================== ================ ======== ======
   Module            Parameters    Registers matched                    Not matched      Result   Time
   ================= ============= ==================================== ================ ======== ======
   llr_grant_credits ENTRIES = 4   balance, eligible, grant_index,      none             proved   < 1 s
                                   grant_valid, u_arbiter.after_last
   llr_grant_credits ENTRIES = 64  same as above                        none             proved   113 s
   llr_replay_buffer none          segment_busy, segment_owner,         output_pair      proved   17 s
                                   segment_block, macro_enable,         (1 bit old,
                                   macro_write, macro_address,          8 bits new)
                                   data_pair, g_pair[p].pair_read_data
   ================= ============= ==================================== ================ ======== ======

The whole run took 2 min 15 s. A repeat of the run took 2 min 32 s, with
130 s for ``ENTRIES`` 64 and the same results.

4 Bad case
==========

``tests/cases/equiv/llr_grant_credits_two_left.sv`` is the ffc396c module
in which ``two_left`` asks for four credits instead of three while a grant
is in flight. The check fails on it with exit status 1, and both parameter
sets give a counterexample in the base case (0 s at ``ENTRIES`` 4, 5 s at
``ENTRIES`` 64). In the ``ENTRIES`` 4 trace, entry 1 holds 3 credits with a
grant in flight and is granted again. The new module keeps it eligible and
the changed copy does not. Here ``gold`` is the old side and ``gate`` the
new one, and ``balance[26:18]`` is entry 1, because entry 0 lies in the top
bits.

.. code-block:: text

   llr_grant_credits ENTRIES=4: FAILED, counterexample in the base case, 0 s
     step 1   gate_balance[26:18]              000000011
     step 1   gate_grant_index                 01
     step 1   gate_grant_valid                 1
     step 1   in_open_next                     0111
     step 2   gate_eligible                    0110
     step 2   gold_eligible                    0100
     step 2   trigger                          1
   check_equiv: 2 of 2 proofs failed, files in ...

.. table:: Old side against the current module

   =============================================== ================= ================================
   Old side                                        Module            Result
   =============================================== ================= ================================
   ffc396c                                         llr_grant_credits proved at ENTRIES 4 and 64
   ffc396c                                         llr_replay_buffer proved
   tests/cases/equiv/llr_grant_credits_two_left.sv llr_grant_credits counterexample at step 2, exit 1
   =============================================== ================= ================================

A copy of the old replay buffer that selected ``read_data`` by
``data_pair`` also failed with a counterexample at step 2. It was run as a
trial and is not kept in ``tests/cases/``.

5 Not proved
============

* The first cycle after power-up, before the first clock edge, is not
  compared. The eight ``output_pair`` copies can come up unequal there, and
  ``read_data`` of the new module can then differ from the old one. The
  old ``output_pair`` has no reset either, and ``read_data`` is undefined
  in that cycle on both sides. A trial run that compared this cycle failed
  there, with the copies at 8'hff.
* The macro model is not part of the proof. Any macro behaviour is
  accepted, as long as both sides drive the same macro inputs.
* The immediate assertion of ``llr_replay_buffer`` (no read and write of
  one pair in a cycle) is removed from both sides. It is neither assumed
  nor checked.
* The proof is two-valued. X propagation is not compared.
* Only the parameter values used in ``rtl/`` were proved, and no gate
  netlist was compared.

6 Commands
==========

The proof and the bad case are run from the top of the repository.

.. code-block:: text

   scripts/check_equiv.sh
   scripts/check_equiv.sh --old-file tests/cases/equiv/llr_grant_credits_two_left.sv

``--rev`` takes another old revision (default ffc396c), and a module name
restricts the run to that module. ``--work DIR`` keeps the miter, the yosys
scripts and the logs, which otherwise go to a temporary folder under
``$TMPDIR`` that is removed after a pass. The induction is given up after
6 steps (``--max-steps``) and each yosys call after 3600 s
(``--time-limit``). The script exits with 0 only when every proof passes,
with 1 on a counterexample, an unproven induction, a time-out or a tool
error, and with 2 on a wrong option or a missing file.
