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

# ----------------------------------------------------------------------------
# Words that repeat one bit
# ----------------------------------------------------------------------------

# wreduce takes a flip-flop word whose next state repeats one bit for a
# sign extension and keeps a single flop, keep or not: with Yosys 0.69 the
# eight copies of the replay pair select (output_pair, design review C14)
# became one flop, and the rtl check of run s9 found seven RTL registers
# without a partner. Each such word is split into single-bit flops here,
# which keep holds. A word is split when a signal chunk repeats in its
# next state; repeated constants are left to opt_dff.
set ff_list [file join $::env(RESULTS_DIR) keep_registers_list.txt]
set ff_dump [file join $::env(RESULTS_DIR) keep_registers_dump.il]
tee -q -o $ff_list select -list {t:$*dff*}
set handle [open $ff_list]
set modules {}
foreach line [split [string trim [read $handle]] "\n"] {
  lappend modules [lindex [split $line /] 0]
}
close $handle
set split_words {}
foreach module [lsort -unique $modules] {
  tee -q -o $ff_dump dump "$module/t:\$*dff*"
  set handle [open $ff_dump]
  set text [read $handle]
  close $handle
  set cell ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*cell \S+ (\S+)$} $line -> name]} {
      set cell $name
    } elseif {$cell ne "" && [regexp {^\s*connect \\D \{ (.*) \}$} $line -> inner]} {
      set chunks [regexp -all -inline {\\\S+(?: \[[0-9:]+\])?} $inner]
      if {[llength [lsort -unique $chunks]] < [llength $chunks]} {
        lappend split_words "$module/$cell"
      }
    }
  }
}
puts "synth_keep_registers: [llength $split_words] words split into single-bit flops: $split_words"
foreach word $split_words {
  simplemap [string map {$ \\$} $word]
}
setattr -set keep 1 {t:$_*DFF*}
