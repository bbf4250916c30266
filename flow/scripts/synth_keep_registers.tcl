# ============================================================================
# synth_keep_registers.tcl : one flop per RTL register bit
# ============================================================================

# Sourced by ORFS (SYNTH_CANONICALIZE_TCL) on the elaborated design, before
# the canonical RTLIL is written.

# ----------------------------------------------------------------------------
# Unused logic
# ----------------------------------------------------------------------------

# Removed before keep is set, because an instance that holds a kept cell is
# kept whole. The receive FIFO's read pointer synchronizer, which feeds an
# assertion only, would otherwise stay as seven dead flops.
opt_clean -purge

# ----------------------------------------------------------------------------
# No merging
# ----------------------------------------------------------------------------

# opt_merge joins registers with equal inputs under either name, for example
# the top bits of a binary pointer and of its Gray code. Keep stops that.
# Registers with a constant next state are still removed by opt_dff. The
# slang front end writes registers as cells, not processes, and the
# assertion stops the run if that ever changes.
select -assert-min 1 {t:$*dff*}
setattr -set keep 1 {t:$*dff*}
