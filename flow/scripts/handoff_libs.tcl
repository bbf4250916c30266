# ============================================================================
# handoff_libs.tcl : derated library copies of one corner
# ============================================================================

# The ORFS session gives the corner's library list; handoff_derate.py makes
# the copies that the timing model sessions read.
set corner $::env(HANDOFF_CORNER)
set sdcs   {}
foreach sdc $::env(HANDOFF_SDCS) {
  lappend sdcs --sdc $sdc
}
exec python3 [file join [file dirname [info script]] handoff_derate.py] \
  --out $::env(HANDOFF_LIBS) {*}$sdcs {*}$::env([string toupper $corner]_LIB_FILES) >@ stdout 2>@ stderr
