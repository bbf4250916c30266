# ============================================================================
# handoff_slews.tcl : input slews of the timing models at one corner
# ============================================================================

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# The models are written with each input's driving cell replaced by a
# slew, since an arc that starts at a driving cell would count the driver
# at the top a second time. Each setup and hold arc of the models is a
# single value at that slew. The slew is the one that the mode SDCs' port
# driver gives into the input pin as the top sees it: the model pin's
# capacitance, which is the whole capacitance of the block's port net,
# lumped. Its early slew drives the net's low capacitance. The slew that
# the driver gives into the block's resistive net differs at long port nets
# (150.9 against 96.7 ps at link_rst_n at SS), and with it the top's hold
# slack at link_rst_n was 21.8 ps above the flat one.
#
# This session finds each input net's capacitance on the final database,
# late and early, and times the driver into each capacitance in a small
# OpenSTA session of its own.
set corner $::env(HANDOFF_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db   $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set drivers {}
foreach sdc $::env(HANDOFF_SDCS) {
  set source [open $sdc]
  set found [regexp -all -inline -line {^\s*set_driving_cell\s.*$} [read $source]]
  close $source
  if {[llength $found] != 1 || ![regexp {\[all_inputs\]\s*$} [lindex $found 0]]} {
    error "handoff_slews: $sdc has not one set_driving_cell on all inputs"
  }
  lappend drivers [string trim [lindex $found 0]]
}
if {[llength [lsort -unique $drivers]] != 1} {
  error "handoff_slews: the mode SDCs drive their inputs differently"
}
if {![regexp {\-lib_cell\s+(\S+)\s+\-pin\s+\{?(\w+)\}?} [lindex $drivers 0] -> driver driver_pin]} {
  error "handoff_slews: unparsed driving cell: [lindex $drivers 0]"
}
set_operating_conditions -analysis_type on_chip_variation

set ports [lsort [lmap port [all_inputs] {get_full_name $port}]]
set loads {}
foreach port $ports {
  set term [sta::Pin_term [sta::get_port_pin [get_ports $port]]]
  set net  [expr {$term eq "NULL" ? "NULL" : [sta::Term_net $term]}]
  if {$net eq "NULL"} {
    lappend loads 0 0
    continue
  }
  foreach side {max min} {
    lappend loads [expr {[sta::Net_capacitance $net [sta::cmd_scene] $side] * 1e15}]
  }
}

# The driver into each lumped capacitance, with no input slew, as
# set_driving_cell takes it.
set work [file rootname $::env(HANDOFF_VIEW)]
set verilog [open ${work}.v w]
set declared {}
for {set index 0} {$index < [llength $ports]} {incr index} {
  lappend declared "input i$index" "output o$index"
}
puts $verilog "module slews ([join $declared {, }]);"
set index 0
foreach port $ports {
  puts $verilog "  $driver d$index (.A(i$index), .$driver_pin\(o$index));"
  incr index
}
puts $verilog "endmodule"
close $verilog

set script [open ${work}.tcl w]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  puts $script "read_liberty $lib"
}
puts $script "read_verilog ${work}.v"
puts $script "link_design slews"
puts $script "set_input_transition 0 \[all_inputs\]"
set index 0
foreach port $ports {late early} $loads {
  puts $script "set_load -max $late \[get_ports o$index\]"
  puts $script "set_load -min $early \[get_ports o$index\]"
  incr index
}
puts $script "set sink \[open ${work}.values w\]"
puts $script "for {set index 0} {\$index < $index} {incr index} {"
puts $script "  set pin \[sta::get_port_pin \[get_ports o\$index\]\]"
puts $script "  puts \$sink \[lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {format %.3f \[get_property \$pin \$property\]}\]"
puts $script "}"
puts $script "close \$sink"
close $script
file delete -force ${work}.values
exec sta -no_init -no_splash -exit ${work}.tcl >@ stdout 2>@ stderr

set source [open ${work}.values]
set values [split [string trim [read $source]] "\n"]
close $source
if {[llength $values] != [llength $ports]} {
  error "handoff_slews: [llength $values] slews for [llength $ports] inputs"
}

set sink [open $::env(HANDOFF_VIEW).new w]
puts $sink "# port  late rise  late fall  early rise  early fall (ps): [lindex $drivers 0]"
puts $sink "# into the port net's capacitance, lumped (late, early fF)"
foreach port $ports value $values {late early} $loads {
  if {[llength $value] != 4} {
    error "handoff_slews: unparsed slews for $port: $value"
  }
  puts $sink [format "%-24s %s  # %.3f %.3f" $port $value $late $early]
}
close $sink
file rename -force $::env(HANDOFF_VIEW).new $::env(HANDOFF_VIEW)
puts "wrote $::env(HANDOFF_VIEW): [llength $ports] inputs"
