..
   ============================================================================
   protocol_models.rst : Murphi models of retry and context update
   ============================================================================

##############################
Exedra-LLR protocol models
##############################

1 Models
========

Two Murphi models check the protocol of the design specification before the
retry core is written. ``model/murphi/messages.m`` holds the two ends of one
sublink, their retry, credit and initialization logic, and a faulty link
between them. ``model/murphi/pipeline.m`` follows one context bank and its
update pipeline cycle by cycle. Both are checked with rumur on four threads.

``make model`` builds and runs them in ``build/model``. It fails when a
property fails, when a run does not finish within 300 s, or when rumur is
missing. ``make model-mutants`` runs copies of the models with one rule
taken back or removed, each of which must fail.

The message model found six faults in the protocol. Section 4 gives the
rules that remove them, and both models pass with those rules in place.

2 Message model
===============

2.1 Contents
------------

Each end has the sublink state machine of specification section 3.1 with its
tags and the occupancy condition of INIT, the transmitter of section 3.2
(``next_seq``, ``oldest``, ``send_seq``, the last served epoch and the replay
buffer contents), the receiver of section 3.3 (``expected``, the drop flag,
the epoch and rules 1 to 8), the ACK, NACK and timer handling of section 3.4,
and the credit scheme of sections 4.2 and 4.3 for one VC. The replay timer is
a rule that may fire whenever ``oldest`` differs from ``next_seq``.

An end keeps the last init, init acknowledge or control flit that its core
side wrote. It writes one on entering a state and, in RUN, whenever its
return count has changed, and the link repeats it whenever nothing else is
sent. Each end has a switch that sends a data flit when it holds a VC credit
and the window has room, and that frees a receive buffer at any time.

Each direction has a channel that keeps order. A link fault takes the flit at
the head of a channel and either corrupts it, so that the receiver sees a CRC
error and knows only the sublink, or loses it. A reset may hit either end at
any time. The end goes to INIT, restarts its records and advances its tag,
and the flits that it held for replay are lost. The flits that a reset
clears from the crossing FIFOs are lost through the loss fault.

A state handles every flit kind as the specification says, and a kind that
a state does not list stops the check with an error.

A ghost record per direction follows the payload. The switch gives each
accepted flit the next token, the replay buffer keeps the token with the
sequence number, and the receiver checks the token of every delivered flit.
Tokens that were outstanding when their transmitter last restarted are
marked lossy, and only those may be skipped. Flits already on the channel at
that restart are marked, and the lossy tokens are dropped once no marked flit
is left.

2.2 Sizes
---------

The sizes are the smallest at which the requests of the protocol meet. They
are listed below beside those of the block.

.. table:: Message model sizes

   ==================== ============================== =====================
   Quantity             Model                          Block
   ==================== ============================== =====================
   Sequence numbers     modulo 4, ahead at distance 1  modulo 4096
   Window               2 flits                        96 to 480 flits
   Epoch                modulo 2                       modulo 16
   Credit limits        modulo 4, ahead at distance 1  modulo 512
   Receive buffers      1                              1 to 255
   VCs                  1                              16
   Channel              2 flits each way               FIFOs, PCS and link
   Tags                 any value not in use, of 8     8 bits
   Payload              8 ghost tokens                 432 bits
   Faults               see section 2.4                unbounded
   ==================== ============================== =====================

A window of half the sequence space still meets the half-space rule of
specification section 2.3, because a flit in flight lies at most one window
behind ``expected`` and less than one window ahead of it. A new tag is any
value that no record or flit holds, which stands for a tag register that
never wraps while a flit of an earlier life is in flight.

2.3 Properties
--------------

The properties are listed below.

.. table:: Message model properties

   ================ ========== ==============================================
   Property         Kind       Statement
   ================ ========== ==============================================
   Ownership        assertion  a delivered token is outstanding, so no flit
                               is delivered twice
   Order and data   assertion  a delivered token is the next one sent, or
                               follows lossy tokens only
   Credits          invariant  the occupancy of each end never exceeds its
                               receive buffers
   Window           invariant  ``oldest`` to ``next_seq`` spans at most the
                               window
   Send pointer     invariant  ``send_seq`` lies from ``oldest`` to
                               ``next_seq``
   Tags             assertion  a control flit in RUN that carries the peer
                               tag echoes the end's own tag
   Progress         liveness   from every reachable state, once faults stop,
                               each end's receive buffer fills again
   ================ ========== ==============================================

Progress is checked per direction. A rule stops faults for good, and rumur
checks that a state satisfying the property can be reached from every state.
Because the switch frees its buffers at will, a full buffer is reached again
only by a new delivery, so the property fails on any deadlock that leaves a
direction without deliveries.

2.4 Results
-----------

The state space grows quickly with the number of faults, and the liveness
check takes most of the run time, so the model is run three times with
different fault budgets. The results on four threads are listed below.

.. table:: Message model results

   ========================= ========== ============ =========== ============= ======
   Run                       Faults     Properties   States      Rules fired   Time
   ========================= ========== ============ =========== ============= ======
   ``messages``              2 resets   all          3,225,461   17,970,151    184 s
   ``messages_link_fault``   1 link     all          5,347,131   29,620,418    232 s
                             fault
   ``messages_reset_link``   1 reset,   all but      17,162,065  99,330,920    182 s
                             1 link     progress
                             fault
   ========================= ========== ============ =========== ============= ======

No property fails with the rules of section 4. The whole of ``make model``
takes about ten minutes.

2.5 Checks seen to fail
-----------------------

``make model-mutants`` runs a copy of the model with one rule of section 4
taken back, or with the replay timer removed, and a copy of the pipeline
model without its bypass. The copy without the timer uses the link fault
budget, and the others that of ``messages``. Each copy must fail. The results
are listed below.

.. table:: Mutant results

   =================== ====================================== ========== =========
   Copy                Change                                 Failure    States
   =================== ====================================== ========== =========
   send pointer        rule of section 4.1 removed            send       3,564
                                                              pointer
   restart wait        rule of section 4.2 removed            credits    about 170,000
   no tags             echo and tag tests removed             order      572,933
   repeat credit       rule of section 4.4 removed            credits    2,490,879
   stale echo          second rule of section 4.5 removed     progress   3,231,212
   foreign init ack    first rule of section 4.5 removed      progress   3,198,288
   no timer            replay timer never expires             progress   279,135
   no bypass           pipeline bypass removed                increment  35
                                                              lost
   =================== ====================================== ========== =========

2.6 What the model leaves out
-----------------------------

* Timing. The tx crossing FIFO, the eight RUN cycles before data and the
  retiming stages are not modelled. A data flit takes its header fields when
  it enters the channel, and a grant and its flit are one step.
* The link may stay idle, where the block sends a flit in every slot. This
  allows more behaviour, not less.
* A control flit is sent only into an empty channel, so at most one control
  flit per direction is in flight. This keeps the number of header snapshots
  down.
* The fault budgets of section 2.4. Longer chains of resets and link errors are
  not checked, and the progress check does not cover a reset and a link fault
  in one run.
* One VC, one sublink and no link modes. Rule 2 of specification section 3.3,
  the VC rotation of the return counts and the segment allocation of
  section 3.5 are not modelled.
* A core reset is the same as the switch freeing its buffers followed by a
  reset that keeps the occupancy, so only the second is a rule.
* The liveness check shows that progress can always be reached, not that
  every schedule reaches it. A livelock that only some schedules avoid would
  pass.

3 Pipeline model
================

3.1 Contents
------------

The model follows one context bank through core cycles. In each cycle the
owner either issues the read of a new increment or stays idle, and the
register port may issue a read in a cycle in which the owner does not. A read
and the update write take effect at the clock edge that ends the cycle, and a
read in the cycle of a write to the same entry returns the old contents, as
the fakeregfile_64x64 model does. The update stage adds one to the bank
output, or to the result of the update of the previous cycle when the
addresses match, and writes the entry. No stage ever stalls. A ghost counter
per entry counts every increment issued.

3.2 Sizes
---------

The model uses three entries, (s0, v3), (s1, v3) and (s0, v4), so requests
may alternate between sublinks on one VC, repeat one entry, or arrive with
gaps. Counters wrap modulo 4.

3.3 Properties and results
--------------------------

The properties are listed below.

.. table:: Pipeline model properties

   ======================== ========== =========================================
   Property                 Kind       Statement
   ======================== ========== =========================================
   No increment is lost     invariant  after every edge an entry equals its ghost
                                       counter, less one while its increment is
                                       in the update stage
   Register read            assertion  the value returned is the counter before
                                       or after the edge of the read
   Back to back             cover      alternating and repeated entries in
                                       consecutive cycles are reached
   ======================== ========== =========================================

The run reaches 1,792 states with 12,544 rules fired in less than a second,
and no property fails. The pipeline needs no stall. The bypass is needed,
because a copy without it fails on two increments of one entry in
consecutive cycles.

3.4 What the model leaves out
-----------------------------

The window compare of the tx-limit bank, its valid bits and the restart of a
sublink are not modelled (section 5). The register port handshake across
cfg_clk and its 64-cycle time-out are not modelled.

4 Specification changes
=======================

4.1 Send pointer behind an accepted ACK
---------------------------------------

The replay timer rewinds ``send_seq`` to ``oldest``. An ACK for the flits in
flight can arrive before they are copied again. ``oldest`` then moves past
``send_seq``, and the replay reader would copy flits whose places were freed.
The following rule is added to specification section 3.4.

   When an accepted ACK ``a`` moves ``oldest``, and the distance from
   ``oldest`` to ``send_seq`` is less than the distance from ``oldest`` to
   ``a``, ``send_seq`` becomes ``a`` as well.

4.2 Return count after a restart from RUN
-----------------------------------------

A sublink that restarted in RUN went straight to ACKED, so it did not wait
for the occupancy to reach zero. Its return count restarted at RX_BUFFERS
while the switch still held flits, and the peer could then fill more buffers
than the switch has. A first fix set the return counts to RX_BUFFERS minus
the occupancy on entry to ACKED, which needs an occupancy for every VC. The
specification instead takes the restart through INIT, which already waits
for the sublink's occupancy to reach zero.

   A restart from RUN enters INIT with the peer's init remembered. INIT moves
   to ACKED once the occupancy is zero, and the return counts are set to
   RX_BUFFERS there.

The model checks this rule, and the mutant ``restart_wait``, which leaves
INIT at once, fails on the credit invariant.

4.3 Restart tags
----------------

Without tags, an end that is reset can take init acknowledge or control
flits that the peer sent before the reset, reach RUN on them, and deliver
flits of the peer's old life. The peer restarts later on the end's init, and
its new flits then arrive behind ``expected`` and are dropped as duplicates,
while their ACK is accepted. The tags of the current specification
(sections 2.1 and 3.1) remove this, as the mutant without them shows. The
model assumes, as the specification does, that the tag register is not reset
and that a tag is not used again while a flit that carries it is in flight.

4.4 Credit fields of a repeated control flit
--------------------------------------------

The link side repeats the last control flit written when the partition is
empty. Its credit field was filled when it was written, while data flits
carried newer counts of the same VC. Once the count has moved on by more than
half the modulus (257 for 9 bits), the old count reads as ahead at the peer
and grants credit for buffers that are full. The model found this with
credit limits modulo 4 and a stream of data flits between two control
flits. Specification sections 4.3 and 6 change as follows.

   A slot with nothing queued repeats the last init, init acknowledge or
   control flit sent on the sublink. A repeated control flit carries the
   credit fields of the last data or control flit sent on the sublink.

A data flit spends less than one pass through the FIFO between taking its
count and leaving, so the repeated count can never trail by half the
modulus.

4.5 Init acknowledge echo in ACKED
----------------------------------

A sublink in ACKED takes the tag of an init, but the core side writes a new
flit only on entering a state. The link side then keeps repeating the init
acknowledge with the old echo, and a peer that restarted again waits in
INIT for its own tag forever. In a second case both ends restart in turns
and end in ACKED, each holding a tag of the other's earlier life, and each
discards the other's init acknowledge. Specification sections 3.1 and 3.2
change as follows.

   ACKED also takes the tag of an init acknowledge whose echo is not the own
   tag, when that tag differs from the peer tag.

   The core side writes an init acknowledge whenever a sublink in ACKED
   takes a new peer tag.

The transition table gains the row listed below.

.. table:: Added sublink transition

   ====== ============================================= ======== ============
   From   Event                                         To       Action
   ====== ============================================= ======== ============
   ACKED  init ack whose echo is not the own tag and    ACKED    take the tag
          whose tag differs from the peer tag
   ====== ============================================= ======== ============

An end in ACKED has exchanged no data, so taking any newer tag is safe. The
peer's stale init acknowledges are all older than its current ones, so a
stale tag taken this way is replaced as soon as a current one arrives.

5 Decisions on open points
==========================

The models needed the rules below, which the specification leaves open.

* The control flit that moves ACKED to RUN gives only its tag. Its ACK and
  credit fields are taken from the next flit.
* The bypass of specification section 7.4 compares against the update of the
  cycle before. An older update has already landed in the bank, so a bypass
  from it would give the same value.
* In the tx-limit bank, a sublink restart must also cancel a bypass from an
  update of that sublink in the cycle before, so that the stored limit reads
  as zero. The pipeline model does not check this.

6 Testbench scenarios
=====================

Each counterexample that the message model found becomes a top-level
testbench case, in which the testbench plays the peer on the PCS side. They
are listed below as event sequences, with the block as end B. Tags are named
by life, such as ``a1`` for the peer's second life.

6.1 ACK after a timer rewind
----------------------------

1. Bring sublink 0 to RUN with REPLAY_TIMEOUT at 16.
2. The switch sends one data flit, and the block sends it with sequence
   number 0.
3. The peer holds its ACK until the replay timer has expired, and then sends
   a control flit with ACK 1 before the copy of flit 0 has left.
4. Expected: TX_SEQ shows ``oldest`` 1, and no copy of flit 0 is sent after
   the copies already in the tx crossing FIFO.

6.2 Restart from RUN with full receive buffers
----------------------------------------------

1. Set RX_BUFFERS to 1 and bring sublink 0 to RUN on both ends.
2. The peer sends one data flit, which is delivered to the switch, and the
   switch does not free it.
3. The peer restarts and sends init. The block restarts into INIT.
4. Expected: the block stays in INIT and sends init while the switch holds
   the buffer, so the peer gets no credit. Once the switch frees it, the
   block moves to ACKED and sends RX_BUFFERS as its first return count. An
   occupancy of 2 in RX_SEQ is a failure.

6.3 Stale init acknowledge after a reset
----------------------------------------

1. Bring sublink 0 to RUN on both ends. The testbench holds back the last
   init acknowledge (``a0``, echo ``b0``) that the peer sent in ACKED.
2. The peer's switch accepts a flit with sequence number 0.
3. Reset the block with ``link_rst_n``. It sends init with tag ``b1``.
4. Deliver the held init acknowledge, then the peer's data flit 0.
5. The peer takes the block's init, restarts as ``a1`` and completes the
   initialization. It then sends two new flits with sequence numbers 0
   and 1.
6. Expected: the block discards the held init acknowledge and the old data
   flit, and delivers both new flits. Without tags the block delivered the
   old flit 0, dropped the new flit 0 as a duplicate and delivered the new
   flit 1.

6.4 Tag reuse
-------------

1. Bring sublink 0 to RUN on both ends, and hold back one init acknowledge
   that the peer sent in ACKED. Its echo is the block's tag ``t``.
2. Restart the block with CTRL writes, each time completing the
   initialization with the peer, until the tag in payload bits 7:0 of its
   init flits is ``t`` minus one, modulo 256.
3. Deliver the held flit while the block is in INIT.
4. Expected: the block ignores the held flit and stays in INIT until the
   peer answers its init. One more restart would make the tag equal to the
   held echo, which is the limit that section 4.3 assumes.

The model found this with tags modulo 4, where three quick resets let the
block reach RUN on a control flit of the peer's old life.

6.5 Stale credit count in a repeated control flit
-------------------------------------------------

1. Bring sublink 0 to RUN with RX_BUFFERS at 32. The block writes a control
   flit on entering RUN, which carries the return count of some VC ``v``.
2. The peer sends at least 257 flits on VC ``v`` while the switch sends data
   on the sublink without a gap, and the switch frees each buffer at once.
3. The switch stops sending, so the partition empties.
4. Expected: every credit count that the block sends for (s0, ``v``) equals
   or is ahead of the one sent before it for (s0, ``v``). The testbench
   checks this on every flit. Repeating the control flit of step 1 sends a
   count that is 257 or more behind, which the peer reads as ahead.

6.6 New peer tag in ACKED
-------------------------

1. Both ends start in INIT. The peer sends init ``a0``, and the block goes to
   ACKED and sends init acknowledge with echo ``a0``.
2. The peer restarts as ``a1`` before it takes any flit from the block, and
   sends init ``a1``.
3. Expected: the block writes a new init acknowledge with echo ``a1``, the
   peer goes to ACKED on it, and both ends reach RUN. As specified now, the
   block keeps sending echo ``a0`` and the peer stays in INIT.

6.7 Crossed restarts
--------------------

1. Both ends start in INIT. The peer sends init ``a0`` twice, and the block
   sends init ``b0``.
2. The block goes to ACKED on the first init ``a0``. The peer takes init
   ``b0`` and then the block's init acknowledge, and goes to RUN.
3. Reset the block twice with ``link_rst_n``, so that it sends init ``b1``
   and then runs as ``b2``.
4. Deliver the peer's second init ``a0``. The block goes to ACKED with echo
   ``a0``.
5. The peer sends control (``a0``, echo ``b0``), then takes init ``b1``,
   restarts as ``a1`` and sends init acknowledge (``a1``, echo ``b1``).
6. Expected: the block takes tag ``a1`` from that init acknowledge and writes
   one with echo ``a1``, the peer goes to RUN on it, and the block follows on
   the peer's control flit. As specified now, both ends stay in ACKED.
