..
   ============================================================================
   specification.rst : Exedra-LLR design specification
   ============================================================================

###############################
Exedra-LLR design specification
###############################

1 Design
========

Exedra-LLR is the link-level retry block of one 400G breakout port. It sits
between the port's PCS on the west side and the switch core on the east side,
and moves one 64-byte flit per cycle in each direction. The port runs as one
link or breaks out into two or four sublinks, and one time-multiplexed pipeline
serves all of them. Every flit carries its sublink (2 bits) and one of 16
virtual channels (VC).

The transmit (tx) direction runs from the switch to the PCS and the receive
(rx) direction from the PCS to the switch. Retry follows the reliable mode of
"The Finegrain Communication Facilities on DIMMnet-1 Network Interface Inserted
in a Memory Slot", section 4.2.5. The transmitter numbers every data flit and
keeps it in a replay buffer until the receiver acknowledges it. A negative
acknowledgement (NACK) sends the transmitter back to the sequence number that
the receiver expects, and the receiver drops that sublink's flits until the
retransmission arrives. Acknowledgements and credit returns ride in the
headers of outgoing flits.

The block is one flat hardened level, ``exedra_llr``, in ASAP7. It holds about
56,000 logic cells in synthesis (about 63,000 placed standard cells) and 24
SRAM macros. The RTL is SystemVerilog. The main size parameter is
``SWITCH_STAGES``, the number of retiming stages on each direction of the
switch side (2 to 4). The first estimate of the mission was 50,000 cells;
trial placements measured 64,170 placed cells at three stages and 62,714 at
two, so ``SWITCH_STAGES`` is 2, its minimum, and the planned size is the
measured one.

The RTL was first frozen at commit a7e7e75 and is frozen again at the commit
that adds the replay read register (section 3.5). That register was added
because the replay read path crossed the block in the cycle of the SRAM read
and set the worst setup slack of sign-off run s1 (Exedra-LLR architecture,
section 7). A later change to ``rtl/`` needs a reason from a report, a review
finding or a failing test, and its commit names that reason.

2 Flit format
=============

2.1 Link flit
-------------

A link flit is 512 bits. The table below gives the field positions. The CRC
is the IEEE 802.3 CRC-32 over bits 479:0, taken as 60 bytes with byte ``i``
in bits ``8i+7:8i``, byte 0 first and each byte least significant bit first,
with an initial value of all ones and a final inversion. Bit 480 holds CRC
bit 0. This is the value that the common ``crc32`` routine returns for the
byte string.

.. table:: Link flit fields

   ========== ========= ===== ===============================================
   Bits       Field     Width Meaning
   ========== ========= ===== ===============================================
   431:0      payload   432   54 bytes of switch data; zero in other kinds
   433:432    kind      2     0 data, 1 control, 2 init, 3 init acknowledge
   437:434    vc        4     VC of a data flit; zero in other kinds
   449:438    seq       12    sequence number of a data flit; zero otherwise
   461:450    ack       12    cumulative ACK: the next sequence number expected
   462        nack      1     the receiver is in its drop state
   466:463    epoch     4     the receiver's NACK epoch
   470:467    cr_vc     4     VC of the credit return
   479:471    cr_count  9     cumulative credit limit of that VC, modulo 512
   511:480    crc       32    CRC-32 over bits 479:0
   ========== ========= ===== ===============================================

The ack, nack, epoch and credit fields are valid in data and control flits
only. Init and init acknowledge flits carry zero in them, and the receiver
ignores them there.

Init, init acknowledge and control flits carry two more fields in their
payload, which is otherwise zero. They are listed below. Data flits carry
neither.

.. table:: Fields in the payload of init, init acknowledge and control flits

   ========== ========= ===== ===============================================
   Bits       Field     Width Meaning
   ========== ========= ===== ===============================================
   7:0        tag       8     the sender's current tag
   15:8       echo      8     the peer tag that the sender last took; zero in
                              init flits
   ========== ========= ===== ===============================================

2.2 Switch flit
---------------

On the switch side a flit is 512 bits with the payload in bits 431:0. Bits
511:432 (bytes 54 to 63) belong to the link layer. They are ignored on
``sw_tx_data`` and driven as zero on ``sw_rx_data``.

2.3 Sequence arithmetic
-----------------------

Sequence numbers are 12 bits and wrap. The distance from ``a`` to ``b`` is
``(b - a) mod 4096``. A sequence number ``q`` is ahead of the expected number
``e`` when the distance from ``e`` to ``q`` lies in 1 to 2047, and behind it
when that distance lies in 2048 to 4095. Credit limits are 9 bits, and a
received limit ``n`` is ahead of the stored limit ``m`` when the distance from
``m`` to ``n`` lies in 1 to 255.

3 Retry protocol
================

3.1 Sublink states
------------------

Each sublink has one state machine in the core clock domain. Its states are
listed below.

.. table:: Sublink states

   ======= ===== ================================================ ==============
   State   Code  Behaviour                                        Flit kind sent
   ======= ===== ================================================ ==============
   INIT    0     records restarted; no data, no grants            init
   ACKED   1     the peer's restart is known; no data, no grants  init ack
   RUN     3     data, ACKs and credit grants                     control
   ======= ===== ================================================ ==============

Each end names its current life with an 8-bit tag, which init, init
acknowledge and control flits carry (section 2.1). The tag advances by one
at every restart. The restart that a reset or CTRL write causes advances it
once, in the first cycle after it. Its register is not
reset, so that a new life does not reuse the tag of an earlier one whose
flits may still be on the link. Each sublink also keeps the peer tag, the
tag of the peer's life that it last took.

The transitions are listed below. A restart returns the sublink's sequence,
ACK, segment and credit records to their reset values (section 3.7).
Taking a flit's tag stores it as the peer tag. Flits that the table does not
name are discarded and counted.

.. table:: Sublink state transitions

   ====== ======================================== ======== ============================
   From   Event                                    To       Action
   ====== ======================================== ======== ============================
   any    reset of either fast domain, CTRL write  INIT     restart
   INIT   init                                     ACKED    take the tag
   INIT   init ack whose echo is the own tag       ACKED    take the tag
   ACKED  init                                     ACKED    take the tag
   ACKED  init ack or control whose echo is the    RUN      take the tag
          own tag
   ACKED  init ack whose echo is not the own tag   ACKED    take the tag
          and whose tag differs from the peer tag
   RUN    init                                     INIT     restart, take and remember
                                                            the tag
   RUN    init ack or control whose tag differs    INIT     restart, take and remember
          from the peer tag                                 the tag
   RUN    control whose tag is the peer tag        RUN      take the header fields
   RUN    data                                     RUN      section 3.3
   ====== ======================================== ======== ============================

INIT moves to ACKED only while the occupancy is zero. It remembers an init,
or an init acknowledge with the right echo, that arrives while the occupancy
is not zero, and moves to ACKED as soon as the occupancy reaches zero. A
restart from RUN enters INIT with the peer's init remembered, so that the
switch buffers still holding flits of the old life are freed before the new
return counts go out.

Occupancy is the number of flits delivered to the switch on the sublink and
not yet freed by ``sw_rx_credit_valid`` (section 4.3). INIT waits for it to
reach zero, so the peer's fresh credit limits never count switch buffers that
are still full. The occupancy survives a restart and is cleared only by a
reset of core_clk. The switch must therefore have drained its receive buffers
before ``core_rst_n`` is released.

A block sends init acknowledge only in ACKED, and control and data only in
RUN, so a block that sees either kind with its own tag in the echo knows that
the peer has taken its current init and left INIT. All of the peer's init
flits of that life were sent before it, and the link keeps order, so no older
init can arrive afterwards and restart a sublink that already carries data.
An init acknowledge with a new tag and a foreign echo comes from a peer that
restarted after the init that this end took, so ACKED takes its tag and
answers with a new init acknowledge, and two ends that restart in turns
still meet.
The echo test also rejects init acknowledge and control flits that the peer
sent to an earlier life of this end. Init received in ACKED causes no
restart, because nothing has been exchanged since the last one. An init
acknowledge or control flit in RUN that carries a new tag shows that the
peer has restarted and its init was lost, so the sublink restarts. A control
flit that moves ACKED to RUN is not taken further, so its ACK and credit
fields count from the next flit.

3.2 Transmitter
---------------

Each sublink keeps these records in registers: the next sequence number
``next_seq``, the oldest unacknowledged number ``oldest``, the send pointer
``send_seq``, the last NACK epoch served, and the replay timer. Flits with
numbers from ``oldest`` to ``next_seq - 1`` are held in the replay buffer.
Flits from ``send_seq`` to ``next_seq - 1`` are still to be copied into the
tx crossing FIFO.

A data flit accepted from the switch takes ``next_seq`` and is written into
the replay buffer. In the same cycle it is also written into the sublink's
partition of the tx crossing FIFO, and ``send_seq`` advances with
``next_seq``, when three conditions hold: ``send_seq`` equals ``next_seq``,
the partition has a free place, and the sublink has been in RUN for at least
eight core cycles. Otherwise the replay reader copies it later. The reader
copies flits from ``send_seq`` up to ``next_seq - 1`` in order. A read needs
only a cycle in which its macro pair is not written. Its copy can take the
FIFO write port in the next cycle at the earliest, and then reaches the port
three core cycles after the read (section 7.5). A copy that cannot take the
port in that cycle waits in a one-flit skid register and enters at the next
free port cycle. Until its copy has taken the port, a sublink takes no direct
flit, and no other read except in the cycle in which the copy takes the port.
A NACK rewind or a restart drops a waiting copy, and the replay timer does
not rewind while a copy waits (section 3.4). Reads go to the sublink that
the reader served least recently.

The core side also writes every init, init acknowledge and control flit into
the partition, with the kind that the state gives, the own tag and the peer
tag as echo: one whenever the state, the own tag or the peer tag changes
(when the state changes again before that flit is written, only the flit of
the newest state is written), one in RUN when a credit count is pending and
the partition is empty, and a refresh flit in RUN. REFRESH_INTERVAL gives the
core cycles that an idle sublink's FIFO partition stays empty before a
refresh flit is written.

The credit fields of a flit are filled as it enters the tx crossing FIFO, for
new and replayed flits alike. The ack, nack and epoch fields are filled on the
link side as the flit leaves the FIFO, from the latest values that have
crossed from the core side.

3.3 Receiver
------------

Each sublink keeps the expected sequence number ``expected``, the drop flag
and a 4-bit epoch. The receiver handles a flit from the rx crossing FIFO as
follows, in this order.

1. A flit whose CRC failed cannot be trusted in any field but its sublink.
   In RUN it sets the drop flag, advances the epoch whether or not the flag
   was already set, and is counted in CRC_ERRORS. It is discarded in every
   state.
2. A flit whose sublink is not active in the current link mode is discarded
   and counted.
3. Init, init acknowledge and control flits drive the state machine
   (section 3.1).
4. In any state but RUN, data flits are discarded and counted.
5. In RUN, the ack, nack and epoch fields of every data and control flit are
   taken by the transmitter (section 3.4), and its credit fields by the credit
   logic (section 4.2). This includes data flits that are dropped for their
   sequence number.
6. A data flit whose ``seq`` equals ``expected`` is delivered to the switch,
   ``expected`` advances by one, and the drop flag clears.
7. A data flit behind ``expected`` is a duplicate and is dropped silently.
8. A data flit ahead of ``expected`` is dropped. If the drop flag was clear,
   it is set and the epoch advances.

Flits in flight behind the first bad flit arrive ahead of ``expected`` as a
matter of course, so a gap found while the drop flag is set does not advance
the epoch. A lost retransmission is recovered by the transmitter's replay
timer. Bad CRCs always advance the epoch, because a burst can hit the
retransmitted flits too.

The receiver's ``expected`` value is the cumulative ACK, and the drop flag is
the NACK. Both cross to the link side with the epoch and are placed in every
flit sent on the sublink. In the drop state the ACK is frozen, and the epoch
and the NACK flag change only then or in the same cycle as the flag rises.

3.4 ACK, NACK and replay timer
------------------------------

A received ACK value ``a`` is accepted when the distance from ``oldest`` to
``a`` is at most the distance from ``oldest`` to ``next_seq``. ``oldest``
then becomes ``a``, and the places of the acknowledged flits are freed
(section 4.1). Other values are ignored and counted.

When the accepted ACK moves ``oldest`` past ``send_seq``, ``send_seq``
moves to the new ``oldest`` too. This happens when flits that a timer rewind
is about to send again are acknowledged first, and it keeps the replay
reader from copying flits whose places were freed.

After the ACK is taken or ignored, a set NACK flag whose epoch differs from
the last one served rewinds ``send_seq`` to ``oldest`` and records the epoch
as served. The flits already in the tx crossing FIFO are still sent, and the
receiver drops them as ahead of its expected number.

The replay timer counts the core cycles in which ``oldest`` differs from
``next_seq``, ``send_seq`` differs from ``oldest`` and no copy of the sublink
waits for the tx FIFO write port. It restarts from zero when ``oldest``
advances or a NACK rewinds the sublink. When it has reached REPLAY_TIMEOUT
and no copy waits, ``send_seq`` is rewound to ``oldest`` and the timer
restarts. After a rewind the timer therefore waits until the flit at
``oldest`` has been read again, and a rewind never drops a copy on its way,
so every REPLAY_TIMEOUT from 1 to 65535 sends the oldest flit again, however
busy the write port is with other sublinks.

A restart that lands in the same cycle as the ACK and NACK fields of the
previous flit stops their rewind and records, but an ignored ACK and a NACK
with a new epoch are still counted.

3.5 Replay buffer and segments
------------------------------

The replay buffer holds 512 flits in two pairs of fakeram7_256x256 macros.
A flit's payload, kind and VC (438 bits) lie across the two macros of one
pair at one address. The buffer is divided into 16 segments of 32 flits.
Segments 0 to 7 are in pair 0 and segments 8 to 15 in pair 1, and segment
``g`` occupies addresses ``32 (g mod 8)`` to ``32 (g mod 8) + 31`` of its
pair.

A segment is taken from the free list when the first flit of a 32-flit block
of sequence numbers is accepted, and the flit with number ``q`` lies at offset
``q mod 32`` in the segment of its block. A sublink keeps a table of 16
segment numbers indexed by ``(q / 32) mod 16``. A segment returns to the free
list when ``oldest`` moves past its last flit.

.. table:: Segments by link mode

   ============= ======== ============================= ====================
   Link mode     Sublinks Pair of sublink ``s``         Segments a sublink
   ============= ======== ============================= ====================
   one link      1        pair ``(q / 32) mod 2``       16
   two sublinks  2        pair ``s``                    8
   four sublinks 4        pair ``s / 2``                4
   ============= ======== ============================= ====================

One link alternates pairs from block to block, so that a replay read and a
new write meet on one pair only half the time. Writes of accepted flits have
priority on a pair, and the replay reader uses the cycles in which its pair is
not written.

Each pair has its own 438-bit read register, placed beside the pair's macro
pins. It takes the read data of both macros of the pair in the cycle after
the macro read, and the register of the pair last read drives the replay data
west to the tx FIFO store registers a full core cycle later. Without it, the
read data of pair 1 would cross about 100 um of the block in the cycle of the
SRAM read. The register has no enable and no reset, because the macro
outputs hold between reads. It adds one core cycle to a replay, which takes
three core cycles from the read to the tx FIFO write port, and none to new
flits.

3.6 Window
----------

A sublink may hold at most ``W = 32 (16 / N - 1)`` flits between ``oldest``
and ``next_seq``, where ``N`` is the number of sublinks: 480 for one link, 224
for two sublinks and 96 for four. With ``oldest`` anywhere inside a segment,
``W`` flits never span more than ``16 / N`` segments, so an allocation always
finds a free segment in the sublink's own pair, and a sublink whose peer stops
acknowledging cannot take another sublink's segments. ``W`` is well inside
half of the sequence space, so the ACK test of section 3.4 is exact.

3.7 Restart
-----------

A restart sets, for its sublink: ``next_seq``, ``oldest``, ``send_seq`` and
``expected`` to zero; the drop flag, the epoch and the last served epoch to
zero; every segment to free; the place balance to ``W``; every VC credit
balance and stored credit limit to zero; every pending credit return to set. The
tag advances.
The cumulative return counts are set to RX_BUFFERS when the sublink enters
ACKED. The statistics held in the context banks and the event counters of the
register file are not restarted.

A restart discards every flit held for replay. Flits that the switch sent on
credits granted before the restart are discarded on arrival and counted in
TX_DISCARDED (section 4.1).
Flits still in the rx crossing FIFO are handled as the state then requires.

4 Credits
=========

4.1 Credit grants to the switch
-------------------------------

The switch sends a flit on a sublink and VC only when it holds one VC credit
for that sublink and VC and one place credit for that sublink. It spends one
of each per flit. The block grants the two kinds separately:

* A VC credit for sublink ``s`` and VC ``v`` is granted when the peer's credit
  balance for them is positive and the sublink's window is not full, and the
  balance drops by one. The window is full while ``next_seq - oldest`` has
  reached ``W`` (section 3.6), when no place is left to be granted or used.
* A place credit for sublink ``s`` is granted when its place balance is
  positive and no flit of the sublink waits for the replay reader
  (``send_seq`` equals ``next_seq``), and the balance drops by one. A place
  stands for one flit of the window and so of the replay buffer. It returns
  to the balance when the flit is acknowledged. The pause lets a sublink
  that fell behind catch up and return to the direct path, because every
  flit on the reader path costs its macro pair a write and a read.

The block grants at most one credit of each kind per core cycle. VC credits
rotate over all eligible sublinks and VCs, and place credits over all
eligible sublinks. Credits are granted only while the sublink's
``sw_tx_ready`` bit is high.

The tx crossing FIFO takes no part in the grants. A flit that finds its
partition full goes into the replay buffer alone and is copied later
(section 3.2), so replays and outstanding grants never claim the same FIFO
place, and grants to idle VCs cannot hold FIFO places that an active VC needs.

``sw_tx_ready[s]`` is high while sublink ``s`` has been in RUN for at least
eight core cycles. When it falls, the switch discards every credit that it
holds for the sublink. The bit stays low for at least ``2 SWITCH_STAGES + 8``
core cycles. Flits that arrive for a sublink whose internal ready bit is low
are discarded and counted. The switch must send no flit on a sublink later
than four core cycles after it sees the bit low.

4.2 Credit limits from the peer
-------------------------------

The peer returns credits as cumulative limits: the number of its receive
buffers for the VC plus the number of them freed since its sublink last
entered ACKED, modulo 512. Each data and control flit carries one limit. The
receiver compares it with the stored limit in the tx-limit bank. A limit
that is ahead is stored, and the difference is added to the VC credit
balance. One that equals the stored limit is a repeat. Others are ignored and
counted. The balance is changed by a grant and a received limit in the same
cycle by both amounts.

A peer may have at most 255 receive buffers for one sublink and VC.

4.3 Credit returns to the peer
------------------------------

The switch frees a receive buffer with ``sw_rx_credit_valid``, naming its
sublink and VC. The block keeps one cumulative return count for each sublink
and VC, set to RX_BUFFERS on entry to ACKED and advanced by each freed buffer
in ACKED and RUN. A changed count is marked pending.

Every flit written into the tx crossing FIFO carries one return count. It is
the lowest pending VC after the last one sent on the sublink, or, if none is
pending, the next VC in rotation, so that every count is sent again at
regular intervals even when nothing changes. When a sublink in RUN has an
empty partition and a pending count, the block writes a control flit that
carries one count. It also writes one as a refresh flit, and REFRESH_INTERVAL
gives the core cycles that an idle sublink's FIFO partition stays empty before
a refresh flit is written. The count starts when the last flit has left the
partition, so refresh flits on an idle sublink follow each other a few core
cycles further apart than REFRESH_INTERVAL. On the link side, a slot with
nothing queued repeats the last init, init acknowledge or control flit sent on
the sublink. A repeated control
flit carries the credit fields of the last flit of any kind sent on it. A
lost header therefore never loses a credit, and a repeat never carries a
count older than one already sent, so it never reads as new credit.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The block has four clocks. They are listed below.

.. table:: Clocks

   ========= ========== ============================== ========================
   Clock     Period     Source                         Domain
   ========= ========== ============================== ========================
   core_clk  0.8888 ns  switch PLL, through core OCC   switch side, retry core,
                                                       register file
   link_clk  1.000 ns   PCS PLL, through link OCC      PCS side, framing, CRC
   cfg_clk   10 ns      chip management, through the   register port
                        cfg clock mux
   scan_clk  10 ns      tester                         every flop in shift;
                                                       cfg flops in capture
   ========= ========== ============================== ========================

core_clk, link_clk and cfg_clk are asynchronous to one another. Every
crossing uses a two-flop synchronizer, a Gray-coded pointer or count through
one, or a four-phase handshake.

5.2 On-chip clock controllers
-----------------------------

Each fast clock passes through an on-chip clock controller (OCC). The OCC is
a clock gate on the fast clock, a clock gate on scan_clk, and an OR of the two
gated clocks. Its controller runs on the fast clock and is not on a scan
chain.

.. table:: OCC behaviour

   ========= ======= ========== ============================================
   test_mode scan_en OCC enable Output
   ========= ======= ========== ============================================
   0         any     any        the fast clock
   1         1       any        scan_clk
   1         0       0          no pulse
   1         0       1          exactly two fast pulses after scan_en falls
   ========= ======= ========== ============================================

The controller synchronizes ``scan_en`` into the fast domain with two flops.
When it sees the falling edge, and its enable is high, it opens the fast gate
for exactly two cycles, and then keeps it closed until ``scan_en`` has risen
and fallen again. A pattern enables one OCC, so each fast domain is captured
alone. The cfg clock mux selects scan_clk while ``test_mode`` is high.

5.3 Resets
----------

Each domain has an active-low reset pin that may be asserted at any time.
It must be held low for at least four cycles of its clock. A two-stage
synchronizer brings it into its domain, and the synchronized reset is held
for 32 cycles after the pin is released. Every flop is reset synchronously.

.. table:: Reset of one domain alone

   ============= ==============================================================
   Reset         Effect
   ============= ==============================================================
   core_rst_n    Link down: the register file returns to its defaults, both
                 crossing FIFOs empty, flits held for replay are discarded,
                 and every sublink restarts in INIT once both fast domains are
                 out of reset. Occupancy counts clear.
   link_rst_n    Link down as above, but the register file keeps its values.
   cfg_rst_n     The register port returns to idle. The register file and the
                 retry state are not affected.
   ============= ==============================================================

A fast domain's retry logic runs only while its own reset and the other fast
domain's reset, seen through a synchronizer, are both released. Each side of
a crossing FIFO keeps its pointers for six cycles after its retry logic stops
and then clears them, so that the other side has stopped using them first.
Both sides therefore start again from empty FIFOs.

While a domain is in reset, no port accepts a transfer behind it:
``sw_tx_ready``, ``sw_tx_credit_valid``, ``sw_tx_place_valid``,
``sw_rx_valid`` and ``pcs_tx_valid`` are low from the clock edges in the
table below, and flits on ``pcs_rx`` are ignored without being counted.
Flits on ``sw_tx`` are ignored without being counted while core_clk is in
reset, and discarded and counted in TX_DISCARDED while only link_clk is. A
register request that finds core_clk in reset, including the 32 cycles after
``core_rst_n`` is released, is acknowledged with ``reg_err`` and has no
effect. Two resets that end together need no order, because each domain
waits for the other.

The table counts rising edges of the output's clock from the pin's fall,
the first edge after the fall being edge 1, with ``SWITCH_STAGES`` written S.
The ranges follow the phase between the two fast clocks. A fall inside a
synchronizer flop's setup or hold window can add one edge.

.. table:: Outputs low after a reset pin falls

   ============== ============================================== ================ =================
   Pin            Outputs                                        Clock            Low from edge
   ============== ============================================== ================ =================
   ``core_rst_n`` ``sw_tx_ready``, ``sw_tx_credit_valid``,       core_clk         4
                  ``sw_tx_place_valid``, ``sw_rx_valid``
   ``core_rst_n`` ``pcs_tx_valid``                               link_clk         6 to 8
   ``link_rst_n`` ``pcs_tx_valid``                               link_clk         5
   ``link_rst_n`` ``sw_tx_ready``, ``sw_tx_credit_valid``,       core_clk         7 + S to 9 + S
                  ``sw_tx_place_valid``, ``sw_rx_valid``
   ============== ============================================== ================ =================

Writing CTRL restarts the retry state as a reset of core_clk does, but keeps
the register file, and the switch flits that it discards are counted in
TX_DISCARDED, which a reset of core_clk does not do (interface, section 3.2).

5.4 Timing modes
----------------

Three timing modes are signed off. Case analysis fixes the test inputs.

.. table:: Timing modes

   ======== ============================================= =====================
   Mode     Case analysis                                 Clocks timed
   ======== ============================================= =====================
   func     test_mode 0, scan_en 0                        core_clk, link_clk,
                                                          cfg_clk
   shift    test_mode 1, scan_en 1                        scan_clk
   capture  test_mode 1, scan_en 0, occ_core_en 1,        core_clk, link_clk,
            occ_link_en 1                                 scan_clk
   ======== ============================================= =====================

In func, crossings are bounded with ``set_max_delay -ignore_clock_latency``
and released from hold with ``set_false_path -hold``. In capture, a pattern
pulses one fast domain only, so paths between the two fast clocks and between
scan_clk and either fast clock are never captured. They are still bounded in
the same way, by one fast period between the fast clocks and by one scan_clk
period to and from scan_clk, because sign-off requires a bound on every
crossing.

6 Link mode and slot calendar
=============================

CTRL.LINK_MODE selects one link, two sublinks or four. Cycle ``c`` of the
slot calendar belongs to sublink ``c mod N``, and ``pcs_tx_sublink`` names
the slot's owner. In its slot a sublink sends the oldest entry of its FIFO
partition. If the partition is empty, it repeats the last init, init
acknowledge or control flit sent on the sublink, and a repeated control
flit carries the credit fields of the last flit sent on it (section 4.3).
Data and control flits get
the ack, nack and epoch fields from the ACK crossing as they leave, and init
and init acknowledge flits carry zero there. After a reset a sublink sends
nothing until the core side has written its first flit, and
``pcs_tx_valid`` is low in its slots until then.

Data flits that are still in a partition when the sublink restarts are sent
as usual. The peer is then in INIT or ACKED, because it sent the init that
caused the restart, and discards them. The init acknowledge that follows
them is written after them, so the peer cannot reach RUN before they pass.

On the rx side the PCS may present a flit in any cycle, for any sublink.

7 Units and pipeline
====================

7.1 Overview
------------

The units are listed below from west to east, with their clocks.

.. table:: Units

   =============== ======= =====================================================
   Unit            Clock   Function
   =============== ======= =====================================================
   PCS receive     link    input registers, CRC-32 check in two stages, rx FIFO
                           write
   PCS transmit    link    slot calendar, partition read, ACK fields, CRC-32
                           generation in two stages, output registers
   Crossing FIFOs  both    eight fakeregfile_64x64 each way, Gray pointers
   ACK crossing    both    ACK, NACK and epoch of each sublink
   Context engine  core    four banks, credit balances and grants, return counts
   Tx accept       core    sequence numbering, header build, FIFO write
   Replay manager  core    four fakeram7_256x256, segment table, replay reader
   Rx check        core    sequence check, drop state, delivery, ACK and credit
                           intake, state machines
   Switch retiming core    ``SWITCH_STAGES`` register stages each way
   Registers       core,   register file, counters, request handshake
                   cfg
   Clocking, test  all     OCCs, cfg clock mux, reset synchronizers, clock gates
   =============== ======= =====================================================

7.2 Receive path
----------------

The PCS receive unit registers ``pcs_rx_*`` at the west edge, computes the
CRC in two pipeline stages and writes the header, payload, sublink and CRC
result (483 bits) into the rx crossing FIFO. The FIFO holds 64 entries in
order across eight macros. The core side reads an entry as soon as its
synchronized write pointer shows one, since core_clk is faster than link_clk
and the switch has no backpressure. Rx check handles the flit as in section
3.3, and a delivered flit passes through the switch retiming stages to
``sw_rx_*``.

7.3 Transmit path
-----------------

A flit from ``sw_tx_*`` passes through the switch retiming stages into tx
accept. Tx accept assigns the sequence number, writes the flit into the
replay buffer and, when section 3.2 allows, into the FIFO partition with its
header. The replay reader fills the partitions otherwise. Write priority at
the tx FIFO is: accepted flit, replay reader, control flit.

The tx crossing FIFO holds 64 entries of 512 bits across eight macros, in one
partition of ``64 / N`` entries per sublink, each with its own Gray pointers.
The link side reads the partition of the slot's owner, fills the ACK fields,
computes the CRC in two stages and registers the flit at the west edge.

7.4 Context update
------------------

The context banks are four fakeregfile_64x64 macros addressed by ``16 s + v``.
Each has one owner that reads and writes it.

.. table:: Context banks

   ============ ================= ==========================================
   Bank         Owner             Entry
   ============ ================= ==========================================
   tx-limit     rx check          bits 8:0, the last credit limit accepted
   tx-sent      tx accept         bits 31:0, data flits accepted on the VC
   rx-freed     switch credit     bits 31:0, buffers freed on the VC
   rx-delivered rx check delivery bits 31:0, data flits delivered on the VC
   ============ ================= ==========================================

Each update takes one core cycle. The owner issues the bank read one stage
ahead. The update stage selects between the bank output and the previous
update's result when the addresses match (bypass), performs the increment or
the window compare, and drives the bank's write port directly, so the write
lands at the end of the update cycle and only the previous update can be in
flight. A stored credit limit whose sublink has restarted reads as zero, by a
valid bit kept in registers. The register port reads a bank in a cycle in
which its owner does not.

Values that two units need in one cycle are registers: the 64 VC credit
balances beside the grant logic, the 64 cumulative return counts beside the
header build, and the sequence and ACK records of each sublink.

7.5 Pipeline stages
-------------------

The stages of each path are listed below. Each line is one register stage
of the unit's clock.

.. table:: Pipeline stages

   ================ ===== =====================================================
   Path             Stage Work
   ================ ===== =====================================================
   PCS receive      1     port registers of ``pcs_rx_*``
   (link_clk)       2     CRC stage 1: four partial CRCs of 120 bits each
                    3     CRC stage 2 and compare, rx FIFO write; the Gray
                          write pointer moves
   Rx check         1     write pointer through a two-flop synchronizer, FIFO
   (core_clk)             read issued
                    2     macro read data into the header, tag and payload
                          registers; tx-limit and rx-delivered reads issued
                    3     state machines, sequence check, bank updates,
                          delivery register
                    4     first switch retiming stage towards ``sw_rx_*``
   Tx accept        1     last switch retiming stage; accept and choice of
   (core_clk)             the FIFO write (accepted flit, replay copy or
                          control flit)
                    2     sequence number and header build
                    3     replay buffer write and tx FIFO write port
                    4     tx FIFO macro write from its store register
   Replay copy      1     replay read chosen, macro address registered
   (core_clk)       2     macro read; earliest choice of the copy's FIFO
                          write
                    3     macro read data into the pair's read register;
                          sequence number and header build
                    4     read register through the pair select to the tx
                          FIFO write port
                    5     tx FIFO macro write from its store register
   PCS transmit     1     slot owner, partition read issued
   (link_clk)       2     macro read data, ACK, NACK and epoch fields from
                          the ACK crossing
                    3     CRC stage 1
                    4     CRC stage 2 into the port registers of ``pcs_tx_*``
   ================ ===== =====================================================

The tx FIFO's write pointer moves one cycle ahead of its macro write. This is
safe, because the link side sees the pointer only through its two-flop
synchronizer, at least one link cycle later.

8 Register map
==============

The register map is given in the interface specification, section 3.

9 Floorplan and clocking
========================

9.1 Floorplan
-------------

Data flows from west to east, with tx in the north half and rx in the south
half of each band. The regions are listed below.

.. table:: Floorplan regions

   ================= ==========================================================
   Region            Placement
   ================= ==========================================================
   Link band         west 25 um; PCS port registers within 20 um of their pins
   Crossing FIFOs    two columns of eight macros, back to back, east of the
                     link band, flush with the south core edge
   Context, rx check between the FIFO columns and the replay block
   Replay block      2 x 2 macros at the centre, pair 0 west, pair 1 east
   Tx accept         between the replay block and the switch band
   Switch band       east 20 um; first and last stage within 20 um of pins
   South strip       register port, scan ports, OCCs, reset synchronizers
   ================= ==========================================================

9.2 Clock structure
-------------------

The core_clk pin and its OCC sit near the middle of the south edge, and the
link_clk pin and its OCC at the south-west corner next to the link band. Port
budgets count from the mean clock arrival at the port registers, which must
lie within 5% of the period or 30 ps of their mean.

Each OCC output drives a BUFx16f beside the OCC, which drives the wire to
the root of its domain's tree. The ten functional clock gates hang on an
upper level of their domain's tree, chosen so that the mean arrival at
their registers equals the mean arrival at the ungated registers. Each SRAM
clock pin has its own buffer beside the nearest leaf buffer. A chain of
buffers at the cfg clock mux output delays the cfg tree, so that scan_clk
reaches the cfg registers within 30 ps of the core and link registers and
the shift paths between domains need little hold repair. Insertion delay,
from a clock pin through its OCC to the registers, must be at most 350 ps,
and the skew of each domain at most 80 ps.

10 Sizes and margins
====================

10.1 Area and outline
---------------------

The 24 macros cover 15,850 um2 (4 x 33.25 x 84.0 and 20 x 8.36 x 28.0). With
about 8,100 um2 of standard cells at 54% utilization the core is about
44,400 um2, or 178 um by 249 um at a height of 1.4 times the width. A column
of eight 28 um tall register-file macros takes 224 um of that height.

The outline is fixed from RTL freeze on at a core of 177.984 um by
248.400 um (die 182.304 um by 252.720 um, 46,072 um2), and the flow sets it
explicitly. As frozen, with two switch stages and the replay read
register, synthesis gives 59,764 cells (23,951 um2 with the macros), which
fills 54.2% of that core. The cells exceed the first estimate of 50,000
because of the two CRC-32 trees (about 9,000 XOR cells), the inverting scan
flops and the 876 replay read register bits.

10.2 Port budgets
-----------------

The PCS side has 650 ps of input and output delay on a 1,000 ps link_clk
period, so about 320 ps remain between pin and flop after uncertainty, setup
and clock-to-output, with no logic between a pin and its register. The switch
side has 400 ps of 889 ps, which leaves about 460 ps. The register port has
5 ns of 10 ns.

10.3 ACK turnaround
-------------------

ACK turnaround is the time from a data flit entering the west edge to the
first flit on the same sublink leaving the west edge with an ACK past it. It
must be at most 24 ns without contention. The path is listed below, for four
sublinks.

.. table:: ACK turnaround budget

   ================================================ =========
   Step                                             Time (ns)
   ================================================ =========
   Input register, two CRC stages, FIFO write       4.0
   Write pointer synchronized into core_clk         2.7
   FIFO read and read register                      1.8
   Rx check and ACK record update                   1.8
   Gray-coded ACK synchronized into link_clk        3.0
   Wait for the sublink's next slot                 4.0
   Partition read, ACK fields, two CRC stages,      4.0
   output register
   Total                                            21.3
   ================================================ =========
