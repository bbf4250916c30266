# ============================================================================
# check_constraints.tcl : unmatched names and unconstrained endpoints
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 0

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# Any STA warning while the SDC is read fails the check. Most are a name or
# an option that matched nothing.
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set text [utl::teeStringEnd]

set failures 0
foreach line [split $text "\n"] {
  if {[regexp {\[WARNING STA-\d+\]} $line]} {
    puts "FAIL $::env(CHECK_SDC): $line"
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

if {$::env(CHECK_ENDPOINTS)} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set text [utl::teeStringEnd]
  if {[string trim $text] ne ""} {
    puts "FAIL $::env(CHECK_SDC): check_setup reports the lines above"
    incr failures
  }
}

if {$failures} {
  error "$failures constraint problems in $::env(CHECK_SDC)"
}
puts "PASS $::env(CHECK_SDC)"
