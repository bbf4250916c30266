# ============================================================================
# check_abstract_slacks.tcl : worst port slacks within each clock
# ============================================================================

# Writes 'port clock check slack' lines: for every clock, the worst setup
# and hold slack of the paths from each input port to registers of that
# clock, and from its registers to each output port. Paths that start on
# one clock and end on another are crossings, which the top times with its
# own exceptions, and are left out.
proc port_slacks {file} {
  set worst {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {delay check} {max setup min hold} {
      foreach {side ports} [list -from [all_inputs] -to [all_outputs]] {
        if {$side eq "-from"} {
          set paths [find_timing_paths -from $ports -to $clock -path_delay $delay \
                       -group_path_count 1000000 -endpoint_path_count 1]
        } else {
          set paths [find_timing_paths -from $clock -to $ports -path_delay $delay \
                       -group_path_count 1000000 -endpoint_path_count 1]
        }
        foreach path $paths {
          set start [get_property $path startpoint_clock]
          set end   [get_property $path endpoint_clock]
          if {$start in {"" NULL} || $end in {"" NULL} || [get_name $start] ne $name || [get_name $end] ne $name} {
            continue
          }
          set pin   [get_property $path [expr {$side eq "-from" ? "startpoint" : "endpoint"}]]
          set key   [list [get_full_name $pin] $name $check]
          set slack [get_property $path slack]
          if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
            dict set worst $key $slack
          }
        }
      }
    }
  }
  set sink [open $file w]
  foreach key [lsort [dict keys $worst]] {
    puts $sink [format "%-28s %-10s %-5s %.4f" {*}$key [dict get $worst $key]]
  }
  close $sink
}
