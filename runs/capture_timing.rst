..
   ============================================================================
   capture_timing.rst : capture mode timing of run s4
   ============================================================================

##############################
Capture timing, run s4
##############################

1 Mode
======

In capture, each OCC gives two pulses of its functional clock, so
core_clk is timed at 888.8 ps and link_clk at 1,000 ps, as in func. The
cfg registers run on scan_clk at 10,000 ps, and the scan ports are timed
against scan_clk (``flow/sdc/capture.sdc``). The figures come from the
sign-off run s4 on the layout of run e6 (commit 0872be9, RTL of 8f13d83),
with extracted parasitics. That run did not pass sign-off, so this is
the record of the best layout so far, not of a signed-off one.

2 Worst slack per clock
=======================

The worst path of each clock group at the slow and the fast corner is
listed below, read from ``timing/capture/SS`` and ``timing/capture/FF``
of the run.

.. table:: Capture, worst slack per clock (ps)

   ========== ====== ======== ================================================ ==========================================
   Clock      Corner Slack    Startpoint                                       Endpoint
   ========== ====== ======== ================================================ ==========================================
   core_clk   SS     -118.9   u_regs.access_kind[0] (setup)                    u_regs.response_data[8]
   link_clk   SS     +107.8   pcs_rx_data[286] (setup)                         u_link.u_pcs_rx.port_data[286]
   scan_clk   SS     +4,523.2 u_regs_cfg.reg_rdata[8] (setup)                  reg_rdata[8]
   core_clk   FF     +122.9   u_regs.access_kind[0] (setup)                    u_regs.response_data[8]
   link_clk   FF     +205.9   pcs_rx_data[39] (setup)                          u_link.u_pcs_rx.port_data[39]
   scan_clk   FF     +4,608.8 reg_wdata[9] (setup)                             u_regs_cfg.pin_wdata[9]
   core_clk   SS     +20.0    u_core.u_tx.u_replay.g_pair[1].pair_read_data    u_core.u_tx.skid_flit[265]
                              [265] (hold)
   link_clk   SS     +21.0    u_link.u_pcs_tx.stage_flit[79] (hold)            u_link.u_pcs_rx.check_flit[39]
   scan_clk   SS     +7.8     scan_in[0] (hold)                                u_regs_cfg.pin_wdata[10]
   core_clk   FF     -2.5     u_link.u_tx_fifo.store_entry[351] (hold)         u_link.u_tx_fifo.g_macro[5] (wdata_in[31])
   link_clk   FF     +0.9     u_link.u_pcs_rx.check_flit[115] (hold)           u_link.u_rx_fifo.g_macro[1]
   scan_clk   FF     +1.4     reg_addr[10] (hold)                              u_regs_cfg.pin_addr[10]
   ========== ====== ======== ================================================ ==========================================

Setup misses at the slow corner on the register read path of C17 (64
endpoints, 1.743 ns in all), and hold misses at the fast corner on two
tx FIFO macro inputs by 2.5 ps, as in func. The bounded crossings
(``path delay`` group) keep at least 608 ps of margin.

3 Exceptions
============

capture.sdc holds the exceptions below and no other. Each bounds a
crossing between unrelated clocks or from an asynchronous reset pin, and
none lies inside one clock. Sign-off's exceptions check passed on them
in s4 (3 of 3 items).

.. table:: Exceptions of capture.sdc

   ========================================== ============================================================
   Exception                                  Reason
   ========================================== ============================================================
   max_delay 888.8 core_clk to link_clk,      A capture pattern pulses one fast domain only, so paths
   and link_clk to core_clk                   between domains carry nothing; they keep a bound of one core
                                              cycle, as in func, so that no crossing goes unbounded.
   max_delay 10,000 scan_clk to core_clk and  The cfg registers cross to the core through the register
   link_clk, and back                         port's request and acknowledge synchronizers; bounded to one
                                              scan_clk period.
   false_path -hold between core_clk,         As above, a pattern pulses one domain only, so no path between
   link_clk and scan_clk                      domains launches and captures in one pattern.
   max_delay 888.8, 1,000 and 10,000 from     The reset pins are asynchronous inputs into each domain's
   core_rst_n, link_rst_n and cfg_rst_n       two-flop reset synchronizer, bounded to one cycle of that
                                              domain.
   false_path -hold from the three reset pins Their release is synchronized in each domain, so hold does not
                                              apply at the pin.
   ========================================== ============================================================
