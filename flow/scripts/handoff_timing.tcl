# ============================================================================
# handoff_timing.tcl : Liberty timing model of one mode and corner
# ============================================================================

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set view   $::env(HANDOFF_VIEW)
set name   [file rootname [file tail $view]]

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

# One corner a session. With both loaded, the fast model takes the slow
# corner's clock-to-output.
#
# write_timing_model leaves out the SDC's derates, so the session reads
# copies of the corner's libraries that carry them (handoff_derate.py).
# The late pass reads the late copies for late paths and the early copies
# for early ones, so that a setup arc holds the late data path against the
# early clock and a hold arc the early data path against the late clock.
# Its model serves late paths at the top. The early pass reads the early
# copies alone, with pin capacitances at the low end of their ranges as
# OpenSTA takes them on early paths, so that its clock-to-output arcs hold
# the early paths for the top's hold checks.
set pass $::env(HANDOFF_PASS)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  set base [file join $::env(HANDOFF_LIBS) [regsub {\.lib(\.gz)?$} [file tail $lib] ""]]
  foreach copy [list ${base}_late.lib ${base}_early.lib ${base}_earlylow.lib] {
    if {![file exists $copy]} {
      error "handoff_timing: no derated copy $copy"
    }
  }
  if {$pass eq "late"} {
    read_liberty -max ${base}_late.lib
    read_liberty -min ${base}_early.lib
  } elseif {$pass eq "early"} {
    read_liberty ${base}_earlylow.lib
  } else {
    error "handoff_timing: pass $pass is neither late nor early"
  }
}
read_db   $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------

# write_timing_model counts a port's driving cell into every arc from that
# port, and the top then counts its own driver a second time. The model is
# written from a copy of the mode SDC in which the driving cell gives way
# to the slews that it drives into each input's net (handoff_slews.tcl), so
# that the arcs start at the pins with those slews. The early pass times
# its model on late paths, so it takes the early slews for them.
set slews {}
set source [open $::env(HANDOFF_SLEWS)]
foreach line [split [read $source] "\n"] {
  set line [lindex [split $line "#"] 0]
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 5} {
    error "handoff_timing: unparsed line in $::env(HANDOFF_SLEWS): $line"
  }
  lassign $line port late_rise late_fall early_rise early_fall
  if {$pass eq "early"} {
    set late_rise $early_rise
    set late_fall $early_fall
  }
  foreach {side edge value} [list max rise $late_rise max fall $late_fall min rise $early_rise min fall $early_fall] {
    lappend slews "set_input_transition -$side -$edge $value \[get_ports {$port}\]"
  }
}
close $source
if {[llength $slews] == 0} {
  error "handoff_timing: no slew in $::env(HANDOFF_SLEWS)"
}

set source [open $::env(HANDOFF_SDC)]
set lines  [split [read $source] "\n"]
close $source

set kept     {}
set replaced 0
set derates  0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    if {![regexp {\[all_inputs\]\s*$} $line]} {
      error "handoff_timing: a driving cell on some ports only: $line"
    }
    lappend kept {*}$slews
    incr replaced
    continue
  }
  # The library copies carry the derates.
  if {[regexp {^\s*set_timing_derate\s} $line]} {
    incr derates
    continue
  }
  lappend kept $line
}
if {$replaced != 1} {
  error "handoff_timing: $replaced set_driving_cell lines in $::env(HANDOFF_SDC), not one"
}
if {$derates == 0} {
  error "handoff_timing: no set_timing_derate in $::env(HANDOFF_SDC)"
}

set derived [file join $::env(HANDOFF_WORK) ${name}_${pass}.sdc]
file mkdir [file dirname $derived]
set sink [open $derived w]
puts -nonewline $sink [join $kept "\n"]
close $sink

# The parasitics are read again after the SDC: once the SDC has asked for
# an arrival, the timer keeps each net's reduced model, and the output
# loads set after that would be lost from every arc.
set ::clock_tree_built 1
read_sdc $derived
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

# Nothing is timed before the model is written. With a report_checks
# before write_timing_model in the same session (func, SS), the
# clock-to-output arc of sw_rx_data[106] came out 10.6 ps above the
# session's own arrival at that port; without it, 0.7 ps below.
set raw ${view}.raw
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(DESIGN_NAME) $raw

set source [open $raw]
set body   [read $source]
close $source
file delete $raw

set rule [string repeat = 74]
set sink [open $view w]
puts $sink "/* $rule"
puts $sink " * [file tail $view] : $::env(DESIGN_NAME) timing model, $mode mode, $::env(HANDOFF_KIT_CORNER), $pass paths"
puts $sink " * Generated by flow/scripts/handoff_timing.tcl. Do not edit."
puts $sink " * $rule */"
puts -nonewline $sink $body
close $sink
puts "wrote $view"
