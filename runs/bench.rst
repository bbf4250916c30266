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
