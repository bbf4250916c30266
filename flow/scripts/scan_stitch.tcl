# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan flops by domain
# ----------------------------------------------------------------------------

set domains $::env(SCAN_DOMAIN_ORDER)
foreach domain $domains {
  set members($domain) {}
}

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [scan_domain $inst]
  if {$domain ni $domains} {
    error "scan flop [$inst getName] is clocked from '$domain', which SCAN_DOMAIN_ORDER lacks"
  }
  lassign [$inst getLocation] x y
  lappend members($domain) [list $inst $domain $x $y]
}

# Domains follow one another, each sorted west to east, so that a chain
# changes domain at most once and only where two domains meet.
set ordered {}
foreach domain $domains {
  lappend ordered {*}[lsort -integer -index 2 $members($domain)]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set chain_count $::env(SCAN_CHAINS)
set total       [llength $ordered]
set base        [expr {$total / $chain_count}]
set extra       [expr {$total % $chain_count}]

# Within a chain each domain's part runs north and then south, so that the
# chain starts and ends near its pins on the south edge.
proc order_part {part direction} {
  set by_x [lsort -integer -index 2 $part]
  if {$direction eq "both"} {
    set half [expr {[llength $by_x] / 2}]
    set up   [lsort -integer -increasing -index 3 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 3 [lrange $by_x $half end]]
    return [concat $up $down]
  }
  return [lsort -integer -$direction -index 3 $part]
}

# A synchronizer's first stage may feed only its second stage and scan
# inputs, which scan_en masks. A part of a chain therefore never ends on one,
# since its last flop drives a scan output or a lockup latch.
proc avoid_end {part} {
  set last [lindex $part end]
  if {![string match $::env(SCAN_NO_END) [string map {\\ {}} [[lindex $last 0] getName]]]} {
    return $part
  }
  for {set i [expr {[llength $part] - 2}]} {$i >= 0} {incr i -1} {
    set entry [lindex $part $i]
    if {![string match $::env(SCAN_NO_END) [string map {\\ {}} [[lindex $entry 0] getName]]]} {
      return [concat [lreplace $part $i $i] [list $entry]]
    }
  }
  error "a chain part holds only synchronizer first stages"
}

set chains {}
set start 0
for {set c 0} {$c < $chain_count} {incr c} {
  set size  [expr {$base + ($c < $extra ? 1 : 0)}]
  set slice [lrange $ordered $start [expr {$start + $size - 1}]]
  incr start $size

  set parts {}
  set part  {}
  foreach entry $slice {
    if {[llength $part] && [lindex $entry 1] ne [lindex [lindex $part end] 1]} {
      lappend parts $part
      set part {}
    }
    lappend part $entry
  }
  lappend parts $part

  set chain {}
  if {[llength $parts] == 1} {
    set chain [avoid_end [order_part [lindex $parts 0] both]]
  } else {
    set direction increasing
    foreach part $parts {
      lappend chain {*}[avoid_end [order_part $part $direction]]
      set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
    }
  }
  lappend chains $chain
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# scan_out is tied low in the RTL. Its tie cell goes, and the port moves to
# the chain's last scan flop.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old   [$bterm getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {![string match TIE* [[$inst getMaster] getName]]} {
        error "$name is driven by [$inst getName], not a tie cell"
      }
      odb::dbInst_destroy $inst
    }
    $bterm disconnect
    odb::dbNet_destroy $old
  }
  $bterm connect $net
}

set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set scan_enable   [port_net scan_en]
set lockups       0

for {set c 0} {$c < $chain_count} {incr c} {
  set previous_net [port_net scan_in\[$c\]]
  set previous     ""

  foreach entry [lindex $chains $c] {
    lassign $entry inst domain x y

    # A lockup latch, open while the launching clock is low, holds the
    # last bit of one domain for half a cycle across a change of clock.
    if {$previous ne "" && $domain ne [lindex $previous 1]} {
      set latch_name scan_lockup_$lockups
      set latch      [odb::dbInst_create $block $lockup_master $latch_name]
      set latch_net  [odb::dbNet_create $block ${latch_name}_q]
      [$latch findITerm D]   connect $previous_net
      [$latch findITerm CLK] connect [[[lindex $previous 0] findITerm CLK] getNet]
      [$latch findITerm Q]   connect $latch_net
      $latch setLocation {*}[[lindex $previous 0] getLocation]
      $latch setPlacementStatus PLACED
      set previous_net $latch_net
      incr lockups
    }

    [$inst findITerm SI] connect $previous_net
    [$inst findITerm SE] connect $scan_enable
    set previous_net [output_net $inst QN]
    set previous     $entry
  }

  drive_port scan_out\[$c\] $previous_net
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %8s  %s" chain flops domains]
for {set c 0} {$c < $chain_count} {incr c} {
  set chain [lindex $chains $c]
  set seen  {}
  foreach entry $chain {
    if {[lindex $entry 1] ne [lindex $seen end]} {
      lappend seen [lindex $entry 1]
    }
  }
  puts $report [format "%-6d %8d  %s" $c [llength $chain] [join $seen " > "]]
}
puts $report "lockup latches $lockups"
close $report

puts "stitched $total scan flops into $chain_count chains with $lockups lockup latches"

connect_supplies
save_stage
