..
   ============================================================================
   capture_timing.rst : capture mode timing of run s8
   ============================================================================

##############################
Capture timing, run s8
##############################

1 Mode
======

In capture, each OCC gives two pulses of its functional clock, so
core_clk is timed at 888.8 ps and link_clk at 1,000 ps, as in func. The
cfg registers run on scan_clk at 10,000 ps, and the scan ports are timed
against scan_clk (``flow/sdc/capture.sdc``). The figures come from the
sign-off run s8 (commit 4ed5396) on the layout of run e18 (RTL of
c608049), with extracted parasitics. s8 ended in SIGNOFF PASS.

2 Worst slack per clock
=======================

The worst path of each clock group at the slow and the fast corner is
listed below, read from ``timing/capture/SS`` and ``timing/capture/FF``
of the run.

.. table:: Capture, worst slack per clock (ps)

   ========== ====== ======== ================================================ ==========================================
   Clock      Corner Slack    Startpoint                                       Endpoint
   ========== ====== ======== ================================================ ==========================================
   core_clk   SS     +17.6    u_core.u_tx.credit_limit_delta[4] (setup)        u_core.u_tx.u_vc_credits.balance[169]
   link_clk   SS     +110.7   u_link.u_pcs_tx.pcs_tx_data[65] (setup)          pcs_tx_data[65]
   scan_clk   SS     +4,508.0 scan_in[0] (setup)                               u_cfg_reset_sync.hold_count[2]
   core_clk   FF     +261.2   u_core.u_tx.u_sent_bank.u_bank.u_macro (setup)   u_core.u_tx.u_sent_bank.u_bank.u_macro
   link_clk   FF     +207.8   u_link.u_pcs_tx.pcs_tx_data[65] (setup)          pcs_tx_data[65]
   scan_clk   FF     +4,598.8 scan_in[0] (setup)                               u_cfg_reset_sync.hold_count[2]
   core_clk   SS     +17.8    u_core.u_tx.skid_flit[12] (hold)                 u_core.u_tx.skid_flit[8]
   link_clk   SS     +24.2    pcs_rx_data[412] (hold)                          u_link.u_pcs_rx.port_data[412]
   scan_clk   SS     +28.3    reg_we (hold)                                    u_regs_cfg.pin_we
   core_clk   FF     +4.0     u_core.u_tx.u_freed_bank.last_value[7] (hold)    u_core.u_tx.u_freed_bank.u_bank.u_macro
   link_clk   FF     +3.4     pcs_rx_data[412] (hold)                          u_link.u_pcs_rx.port_data[412]
   scan_clk   FF     +5.1     reg_wdata[5] (hold)                              u_regs_cfg.pin_wdata[5]
   ========== ====== ======== ================================================ ==========================================

Every clock meets setup and hold in capture at both corners. The bounded
crossings (``path delay`` group) keep at least 631.9 ps of margin.

3 Exceptions
============

capture.sdc holds the exceptions below and no other. Each bounds a
crossing between unrelated clocks or from an asynchronous reset pin, and
none lies inside one clock. Sign-off's exceptions check passed on them
in s8 (3 of 3 items).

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
