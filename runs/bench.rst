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
497c0fe with the testbench of commit 8a1549d (``make test``, which also
gave the coverage and mutant figures of sections 3 and 4 on that commit:
lines 952 of 958, 99.37%, branches 383 of 386, 99.22%, mutants 27 of 30 and
20 of 20 with the three survivors of section 3). Their figures are listed
below.

.. table:: Bench figures

   ============================== =========== ================ ==============
   Figure                         Value       Specification    Run
   ============================== =========== ================ ==============
   ``tx_flits_per_kcycle``        1000        at least 999     workload
   ``rx_flits_per_kcycle``        999         at least 999     workload
   ``ack_turnaround_ns``          15          at most 24       ack_turnaround
   ============================== =========== ================ ==============

The bench drives core_clk with a half period of 0.4444 ns, which the
timescale's 1 ps precision rounds to 0.444 ns, so core_clk runs at
0.888 ns in every run, 0.09% fast. The throughput figures count link
cycles of exactly 1 ns and are not affected by more than one flit.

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

5 Defects found at the ports
============================

Seven defects were seen in simulation at the ports with SWITCH_STAGES 2
and 4, and were mended in the RTL of commit 497c0fe. Each has a phase that
fails on the RTL before that commit and passes on it. The phases run in two
of the twelve runs, after their own phases, because sign-off takes at most
twelve bench runs. They are listed below with the message that each gave
on the earlier RTL.

.. table:: Defect phases

   ================= ======== ==================================================== ========================================
   Run               Phase    Check                                                Failure on the earlier RTL
   ================= ======== ==================================================== ========================================
   timer_and_credits ranges a REFRESH_INTERVAL 0 refused with no effect, 1 and     the zero write accepted
                              65535 taken, refresh flits go on after the refusal
   timer_and_credits ranges b REPLAY_TIMEOUT 0 refused with no effect, 1 and 65535 the zero write accepted
                              taken, timer replays go on after the refusal
   timer_and_credits ranges c REPLAY_TIMEOUT 1 to 3 in each link mode, the first   0 of 4 flits delivered in 2,000 link
                              of four flits lost on the link, also beside full-    cycles at REPLAY_TIMEOUT 1
                              rate traffic on the other sublinks: all four
                              delivered in order within 2,000 link cycles
   resets            edge a   ``pcs_tx_valid`` high in every slot of a sublink     ``pcs_tx_valid`` low 1 ns after the
                              from its first flit, after resets of every domain,   first flit, one-link mode
                              of core_clk and of link_clk
   resets            edge b   ACKS_IGNORED and NACK_REPLAYS move by one for a flit ACKS_IGNORED did not move
                              followed in the next link cycle by an init with a
                              new tag, at eight clock phases
   resets            edge c   every switch flit, sent through a four-cycle         591 flits sent, 578 in BANK[1], none in
                              pipeline, counted in BANK[1] or TX_DISCARDED across  TX_DISCARDED
                              three CTRL writes in each link mode
   resets            edge d   ``reg_err`` for an unmapped read and three illegal   ``reg_err`` 0 with ``core_rst_n``
                              writes with ``core_rst_n`` falling 42 to 61 ns after falling 43 ns after the request
                              the request
   ================= ======== ==================================================== ========================================

The phases leave these cases unchecked. Ranges a shows the refusal of a zero
interval, not the lost credit return that a zero interval caused. In ranges
c every loss is followed by a NACK, so a lost retransmission, which only the
timer recovers, is not forced at the short timeouts. Edge cycles a checks
two and four sublinks after a link reset only, and edge cycles b one link
with no traffic. Edge cycles c checks TX_DISCARDED per sublink, since the
counter has no VC. In edge cycles d every core reset restores the register
defaults anyway, so the absence of an effect is shown only after the reset.
