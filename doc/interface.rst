..
   ============================================================================
   interface.rst : Exedra-LLR ports, registers and ordering rules
   ============================================================================

##############################
Exedra-LLR interface
##############################

1 Ports
=======

1.1 Port list
-------------

The ports are grouped by the edge on which their pins lie. Widths are in
bits, and every signal is active high unless its name ends in ``_n``.

.. table:: Ports

   ====== ======================== ==== ===== ========= =======================
   Edge   Port                     Dir  Width Clock     Function
   ====== ======================== ==== ===== ========= =======================
   West   ``pcs_rx_valid``         in   1     link_clk  a flit from the PCS
   West   ``pcs_rx_sublink``       in   2     link_clk  its sublink
   West   ``pcs_rx_data``          in   512   link_clk  the link flit
   West   ``pcs_tx_valid``         out  1     link_clk  a flit to the PCS
   West   ``pcs_tx_sublink``       out  2     link_clk  the slot's sublink
   West   ``pcs_tx_data``          out  512   link_clk  the link flit
   East   ``sw_tx_valid``          in   1     core_clk  a flit from the switch
   East   ``sw_tx_sublink``        in   2     core_clk  its sublink
   East   ``sw_tx_vc``             in   4     core_clk  its VC
   East   ``sw_tx_data``           in   512   core_clk  payload in bits 431:0
   East   ``sw_tx_ready``          out  4     core_clk  one bit per sublink
   East   ``sw_tx_credit_valid``   out  1     core_clk  one VC credit granted
   East   ``sw_tx_credit_sublink`` out  2     core_clk  its sublink
   East   ``sw_tx_credit_vc``      out  4     core_clk  its VC
   East   ``sw_tx_place_valid``    out  1     core_clk  one place credit granted
   East   ``sw_tx_place_sublink``  out  2     core_clk  its sublink
   East   ``sw_rx_valid``          out  1     core_clk  a flit to the switch
   East   ``sw_rx_sublink``        out  2     core_clk  its sublink
   East   ``sw_rx_vc``             out  4     core_clk  its VC
   East   ``sw_rx_data``           out  512   core_clk  payload in bits 431:0
   East   ``sw_rx_credit_valid``   in   1     core_clk  one switch buffer freed
   East   ``sw_rx_credit_sublink`` in   2     core_clk  its sublink
   East   ``sw_rx_credit_vc``      in   4     core_clk  its VC
   South  ``reg_req``              in   1     cfg_clk   register request
   South  ``reg_we``               in   1     cfg_clk   write when high
   South  ``reg_addr``             in   16    cfg_clk   byte address
   South  ``reg_wdata``            in   32    cfg_clk   write data
   South  ``reg_ack``              out  1     cfg_clk   register acknowledge
   South  ``reg_err``              out  1     cfg_clk   the request failed
   South  ``reg_rdata``            out  32    cfg_clk   read data
   South  ``core_clk``             in   1               switch clock
   South  ``link_clk``             in   1               PCS clock
   South  ``cfg_clk``              in   1               management clock
   South  ``scan_clk``             in   1               tester clock
   South  ``core_rst_n``           in   1     async     core domain reset
   South  ``link_rst_n``           in   1     async     link domain reset
   South  ``cfg_rst_n``            in   1     async     cfg domain reset
   South  ``test_mode``            in   1     static    test clocking
   South  ``scan_en``              in   1     scan_clk  shift when high
   South  ``occ_core_en``          in   1     static    core OCC captures
   South  ``occ_link_en``          in   1     static    link OCC captures
   South  ``scan_in``              in   16    scan_clk  scan chain inputs
   South  ``scan_out``             out  16    scan_clk  scan chain outputs
   ====== ======================== ==== ===== ========= =======================

Every output is driven from a register. Every input goes to a register with
no logic in between, except the clocks, the resets and the test inputs.
``scan_out`` is low in the RTL and is connected to the chains by the flow.

1.2 PCS side
------------

``pcs_rx_valid`` may be high in any link cycle, for any sublink, and has no
backpressure. A flit whose sublink is not active in the link mode, or that
arrives while link_clk or core_clk logic is in reset, is discarded.

``pcs_tx_valid`` is high in every link cycle while both fast domains are out
of reset, except in the slots of a sublink for which no flit has been
written since the last reset or CTRL write, and low otherwise. Each flit is the one that
section 6 of the specification gives for the slot's sublink.

1.3 Switch side
---------------

Each ``sw_`` input passes through ``SWITCH_STAGES`` registers before it is
used, and each ``sw_`` output leaves through as many.

The switch sends a flit on sublink ``s`` and VC ``v`` only when it holds a VC
credit for ``(s, v)`` and a place credit for ``s``, and spends one of each.
A grant pulse on ``sw_tx_credit_valid`` or ``sw_tx_place_valid`` gives one
credit. While ``sw_tx_ready[s]`` is low the switch holds no credit for
sublink ``s``: it discards those that it has when it sees the bit fall, and
sends nothing on the sublink from four core cycles after that.

``sw_rx_valid`` delivers one flit, with no backpressure, in sequence order
for each sublink. The switch owns RX_BUFFERS receive buffers for each
sublink and VC, and frees each with one pulse of ``sw_rx_credit_valid``. It
frees no more buffers than it has received flits, and has freed all of them
before ``core_rst_n`` is released.

1.4 Register port
-----------------

The register port is a four-phase handshake on cfg_clk. The requester raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and keeps
them so until ``reg_ack`` rises. ``reg_rdata`` and ``reg_err`` are valid while
``reg_ack`` is high. The requester then lowers ``reg_req``, and the block
lowers ``reg_ack``. A new request may start once ``reg_ack`` is low.

A request ends with ``reg_err`` high and no effect when the address is not
mapped or not word aligned, when it writes a read-only register or an illegal value, when
core_clk is in reset, or when the core side does not answer within 64 cfg
cycles. A failed read returns zero.

1.5 Reset and test inputs
-------------------------

Resets are asynchronous and active low, and each must be held low for at
least four cycles of its clock. ``test_mode``, ``occ_core_en`` and
``occ_link_en`` are static during a test. The capture procedure describes
their use.

2 Timing at the ports
=====================

The port budgets are given against the mean clock arrival at the port
registers. They are listed below.

.. table:: Port budgets

   ============= ========= ============== ===============
   Ports         Clock     Input delay    Output delay
   ============= ========= ============== ===============
   ``pcs_*``     link_clk  650 ps         650 ps
   ``sw_*``      core_clk  400 ps         400 ps
   ``reg_*``     cfg_clk   5 ns           5 ns
   test ports    scan_clk  50% of period  50% of period
   ============= ========= ============== ===============

3 Registers
===========

3.1 Register map
----------------

Registers are 32 bits wide at word-aligned byte addresses. Bits that are not
listed read as zero and are ignored on writes. Counters wrap, and any write to
a counter clears it. Sublink registers exist for all four sublinks in every
link mode.

.. table:: Register map

   =============================== ================ ====== ========== ============================================
   Address                         Name             Access Reset      Fields
   =============================== ================ ====== ========== ============================================
   0x0000                          ID               RO     0x4C4C5201 block identifier
   0x0004                          CTRL             RW     0x00000000 1:0 LINK_MODE: 0 one link, 1 two sublinks,
                                                                      2 four sublinks; 3 is illegal
   0x0008                          RX_BUFFERS       RW     0x00000020 7:0 switch receive buffers per sublink and VC,
                                                                      1 to 255; 0 is illegal
   0x000C                          REPLAY_TIMEOUT   RW     0x00000400 15:0 replay timer limit in core cycles,
                                                                      1 to 65535; 0 is illegal
   0x0010                          REFRESH_INTERVAL RW     0x00000020 15:0 core cycles that an idle sublink's FIFO
                                                                      partition stays empty before a refresh
                                                                      flit is written, 1 to 65535; 0 is illegal
   0x0020 + 4 s                    STATUS[s]        RO                1:0 state, 2 drop flag, 3 sw_tx_ready,
                                                                      7:4 receive epoch, 11:8 last served epoch
   0x0030 + 4 s                    TX_SEQ[s]        RO                11:0 next_seq, 27:16 oldest
   0x0040 + 4 s                    RX_SEQ[s]        RO                11:0 expected, 28:16 occupancy
   0x0100 + 0x20 s + 4 k           COUNT[s][k]      RW     0          32-bit event counter k of sublink s
   0x0180 + 4 s                    RESTARTS[s]      RW     0          32-bit count of restarts of sublink s
   0x1000 + 0x100 b + 4 (16 s + v) BANK[b][s][v]    RO     0          entry of context bank b for sublink s, VC v
   =============================== ================ ====== ========== ============================================

The event counters are listed below.

.. table:: Event counters

   = ================= ========================================================
   k Name              Counts
   = ================= ========================================================
   0 CRC_ERRORS        flits received with a bad CRC while in RUN
   1 SEQ_ERRORS        gaps that set the drop flag
   2 NACK_REPLAYS      NACKs with a new epoch
   3 TIMER_REPLAYS     rewinds caused by the replay timer
   4 ACKS_IGNORED      ACK values outside the outstanding range
   5 CREDITS_IGNORED   credit limits neither ahead nor equal
   6 TX_DISCARDED      switch flits discarded because ready was low, at a
                       restart, or while a CTRL write or a reset of link_clk
                       stopped the retry logic
   7 RX_DISCARDED      good flits discarded by state or inactive sublink
   = ================= ========================================================

The banks are numbered 0 tx-limit, 1 tx-sent, 2 rx-freed and 3
rx-delivered. The statistics in them are cleared by a reset of core_clk only.

3.2 Effects
-----------

A write to CTRL with a legal mode restarts every sublink and empties both
crossing FIFOs, even when the mode is unchanged. It holds the retry logic of
both fast domains stopped for 32 core cycles. ``pcs_tx_valid`` falls 19 to 21
link cycles before ``reg_ack`` rises, stays low for 33 to 34 link cycles (35
to 36 with four sublinks) and then carries the new init. ``sw_tx_ready``
falls within two core cycles of that fall and rises again eight core cycles
after the sublink is back in RUN. Every switch flit that is not accepted meanwhile is
discarded and counted in TX_DISCARDED. RX_BUFFERS is taken by a sublink when
it next enters ACKED. REPLAY_TIMEOUT and REFRESH_INTERVAL take effect at
once.

4 Requests that meet
====================

Where two requests can meet on one address or resource in one cycle, the
outcome is given below.

.. table:: Outcome of meeting requests

   ======================================= ====================================================
   Requests                                Outcome
   ======================================= ====================================================
   Counter write and an event of that      The write wins. The counter reads zero afterwards
   counter in one core cycle               and that event is not counted.
   ACK and NACK for one sublink in one     The ACK is taken first, and the NACK then rewinds
   flit                                    to the new ``oldest``.
   ACK and NACK for one sublink in         They act in the order in which they arrive.
   different flits
   VC credit grant and a received credit   Both apply. The balance changes by the limit's
   limit on one VC in one cycle            difference minus one.
   Replay read and accepted-flit write on  The write goes first and the read waits for a cycle
   one macro pair                          in which the pair is free.
   Accepted flit, replay copy and control  The accepted flit goes first, then the replay copy,
   flit at the tx FIFO write port          then the control flit.
   Register read of a context bank and an  The owner goes first. The register read waits,
   update by the bank's owner              and fails after 64 cfg cycles.
   Delivery and a freed buffer on one      The occupancy is unchanged, and the return count
   sublink in one cycle                    advances.
   VC credit grant and place credit grant  Independent. Both may be granted in one cycle.
   Switch flit and a restart of its        The flit is discarded and counted.
   sublink in one cycle
   ACK or NACK of a flit and the restart   The restart stops the rewind, and an ignored ACK
   caused by the next flit in one cycle    or a NACK with a new epoch is still counted.
   CTRL write while a restart is under way The sublinks restart again.
   Resets of two domains ending together   The order is free. Each fast domain waits until it
                                           sees the other out of reset.
   ======================================= ====================================================
