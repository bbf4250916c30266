..
   ============================================================================
   bench.rst : testbench figures and mutant scores
   ============================================================================

##############################
Testbench and mutants
##############################

1 Figures
=========

The twelve runs of the top-level testbench pass on the RTL of commit
BENCH_COMMIT (``make test``). Their figures are listed below.

.. table:: Bench figures

   ============================== =========== ================ ==============
   Figure                         Value       Specification    Run
   ============================== =========== ================ ==============
   ``tx_flits_per_kcycle``        1000        at least 999     workload
   ``rx_flits_per_kcycle``        1000        at least 999     workload
   ``ack_turnaround_ns``          16          at most 24       ack_turnaround
   ============================== =========== ================ ==============

2 Throughput faults
===================

Two runs first failed on their rate checks. In ``silent_peer``, sublink 1
carried 244 tx flits per 1,000 link cycles where 249 are needed, because VC
grants went to the silent sublink, whose window was full. In ``review``
phase c, sublink 1 fell to 234 after sublink 2's peer restarted, because the
replay reader could not keep up once the sublink's flits overflowed onto the
reader path. VC grants now pause while a sublink's window is full, place
grants pause while its flits wait for the reader, and the reader gained a
one-flit skid register and least-recently-served choice. Both runs then held
250 flits per 1,000 link cycles on each healthy sublink.

3 Mutants
=========

The mutant scores are listed below. The first score came before the checks
of the surviving mutants were written, the second after.

.. table:: Mutant scores

   ================= ======================= ================= ==============
   Draw              Before                  After             Bar
   ================= ======================= ================= ==============
   all modules       19 of 30                27 of 30          26 of 30
   control logic     17 of 20                20 of 20          14 of 20
   ================= ======================= ================= ==============

The new checks compare every bank entry with the testbench's counts after
traffic and after a core reset, forbid the NACK flag without an injected
fault, bound the repeated data flits of each sublink by its replay counts,
check the refresh rate of idle sublinks and the echo of every control flit,
and drive a test-mode capture with each OCC enable. Three mutants survive,
and none changes a port within the specification:

* ``llr_increment.sv``, the carry into bit 23 of the delivered count: it
  shows only after 2^23 deliveries on one sublink and VC.
* ``llr_sublink_state.sv``, bit 12 of the occupancy decrement: the occupancy
  stays from 0 to 4,080 (16 VCs of 255 buffers), because the switch frees no
  more buffers than it received.
* ``llr_pcs_rx.sv``, the reset term of the CRC stage enable: the FIFO write
  is qualified by a valid bit that is reset on its own, so the CRC registers
  loading during reset never reach a port.

Not checked: a cfg reset in the middle of a register request, and that the
NACK flag rises only after an error on its own sublink.

4 Coverage
==========

Line and branch coverage of the RTL over the twelve runs comes from
``signoff run signoff/exedra_llr.toml --only coverage``. The bar is 90% of
each. The figures on commit 291cc62 and with the new phases and exclusions
are listed below.

.. table:: Coverage of the RTL

   ================= ======================= ======================= ==========
   Figure            Before                  After                   Bar
   ================= ======================= ======================= ==========
   lines             908 of 927, 97.95%      917 of 921, 99.57%      90%
   branches          378 of 386, 97.93%      381 of 383, 99.48%      90%
   ================= ======================= ======================= ==========

The bar was already met. Every point that was missed lay in the register
handshake or in a default arm. Three phases were added to reach the
handshake paths from the Exedra-LLR interface, sections 1.4 and 4, and the
Exedra-LLR specification, section 5.3:

* ``registers`` fills every switch buffer of four sublinks and then frees
  them back to back. A read of the rx-freed bank during the frees must fail
  with zero data after at least 64 cfg cycles (it failed after 682 ns).
  The values are compared with the switch's counts once the frees end.
* ``registers`` then cuts such a read, and REFRESH_INTERVAL writes at four
  phases, with a cfg reset. The port must not answer the cut read, the
  next requests must be answered, a cut write must leave the old or the
  new value, and no sublink may restart. Every cut write took effect.
* ``resets`` drops ``core_rst_n`` from 6 ns before to 3 ns after ``reg_req``
  rises, in four trials of an ID read. Each read must fail with zero data,
  and the port must answer once the reset has ended.

The default arms of three state machines are excluded in the sign-off
configuration, because no code outside the named states is ever assigned.
Three points stay uncovered. They are listed below.

.. table:: Points left uncovered

   ======================= ====================================================
   Point                   Condition
   ======================= ====================================================
   ``llr_regs.sv`` 164     the request falls in the one core cycle of DECODE
   ``llr_regs.sv`` 172     the request falls in the one core cycle of SELECT
   ``llr_regs.sv`` 180     the request falls in the one core cycle of EXECUTE
   ======================= ====================================================

The request is a cfg flop and stays high for at least one cfg_clk period,
which is over eleven core cycles, so none of these points can be reached
in functional clocking. They are not excluded, because an exclusion names
the text of a line, and other lines of ``llr_regs`` with the same text are
covered.

The twelve runs take 9.9 s of simulation in the bench check, and 13.8 s
run one by one with ``make bench`` (12.2 s before). The mutant scores stay
at 27 of 30 and 20 of 20, with the same three survivors. The coverage check
still fails on its row in the pending list, which no longer covers a
failure. The row must be removed before the check joins CI.
