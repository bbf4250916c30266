# ============================================================================
# floorplan.tcl : core outline, rows and tracks
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline is fixed from RTL freeze on, so it is set, not derived from the
# netlist. Widths must be whole multiples of 0.432 um (8 sites, 9 M4 pitches)
# and heights of 2.16 um (8 rows, 45 M4 pitches), so that macros on the core
# edge sit on tracks.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core_width  $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin      $::env(CORE_MARGIN)

foreach {name size step} [list CORE_WIDTH $core_width 0.432 CORE_HEIGHT $core_height 2.16] {
  set steps [expr {$size / $step}]
  if {abs($steps - round($steps)) > 1e-6} {
    error "$name $size um is not a multiple of $step um"
  }
}

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

puts [format "cell area     %10.1f um2" $cell_area]
puts [format "macro area    %10.1f um2" $macro_area]
puts [format "core          %10.3f x %.3f um" $core_width $core_height]
puts [format "die area      %10.1f um2" [expr {$die_width * $die_height}]]
puts [format "utilization   %10.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "aspect        %10.3f" [expr {$core_height / $core_width}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site      $::env(PLACE_SITE)

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

source $::env(MAKE_TRACKS)

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port
}

# The new ties stand beside loads that have no place yet. They wait for
# global placement like every other cell.
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

save_stage
