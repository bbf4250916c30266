..
   ============================================================================
   capture_procedure.rst : scan shift and at-speed capture procedure
   ============================================================================

##############################
Exedra-LLR capture procedure
##############################

1 Test clocking
===============

Every flop of the block is on one of 16 scan chains, except the OCC
controllers and the first stage of each reset synchronizer. In test mode
(``test_mode`` high) each fast domain is clocked through its OCC and the cfg
domain through the cfg clock mux, which then selects ``scan_clk``. Shift
runs on ``scan_clk`` for every flop. Capture gives exactly two pulses of one
fast clock, or one ``scan_clk`` pulse for the cfg flops.

The test inputs are listed below.

.. table:: Test inputs

   ================ ===========================================================
   Input            Use
   ================ ===========================================================
   ``test_mode``    high for the whole test; selects the test clocking
   ``scan_en``      high to shift; its falling edge starts a fast capture
   ``occ_core_en``  high for a pattern that captures the core_clk domain
   ``occ_link_en``  high for a pattern that captures the link_clk domain
   ``scan_in``      chain inputs, sampled on the rising edge of ``scan_clk``
   ``scan_out``     chain outputs, valid before the next rising edge
   ================ ===========================================================

2 Pattern sequence
==================

A pattern is applied in these steps. The functional clocks ``core_clk`` and
``link_clk`` run free at their functional frequency throughout, because each
OCC takes its fast pulses from them.

1. Hold ``test_mode`` high and the reset pins high. Set ``occ_core_en`` or
   ``occ_link_en`` for the domain that the pattern captures, never both.
2. Raise ``scan_en`` and shift the chains with ``scan_clk`` at up to 100 MHz.
   Note that the scan flops have an inverting output, so a bit is inverted
   once for every stage that it passes.
3. Stop ``scan_clk`` low and lower ``scan_en``. Each OCC synchronizes the
   falling edge in two cycles of its fast clock. The enabled OCC then passes
   exactly two fast clock pulses, the launch and the capture, and closes.
4. Wait at least 20 ns, then raise ``scan_en`` and shift the result out while
   the next pattern shifts in.

For the cfg domain, a pattern holds both OCC enables low and gives one
``scan_clk`` pulse with ``scan_en`` low in step 3.

3 Return to functional clocking
===============================

Lower ``test_mode`` with ``scan_en`` low, then pulse every reset pin for at
least four cycles of its clock. Each OCC then passes its fast clock
continuously and the cfg clock mux selects ``cfg_clk``.

4 Timing
========

The capture mode is timed at the full functional frequency of both fast
clocks. Paths between the two fast domains, and between ``scan_clk`` and
either fast domain, are not captured by any pattern. The capture
constraints bound them by a maximum delay and release them from hold. The shift mode is timed at 100 MHz on ``scan_clk``.
