# ============================================================================
# scan_swap.tcl : scan flops in place of functional flops
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

# Registers on a raw clock pin (the OCC controllers) stay functional, and so
# do the first stages that take a reset pin, which the reset synchronizers
# keep off the chains.
set candidates {}
set kept       {}
foreach inst [$block getInsts] {
  if {![string match DFFHQNx* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [scan_domain $inst]
  set port   [data_port [$inst findITerm D]]
  if {$domain eq "" || ($port ne "" && [string match $::env(SCAN_EXCLUDE_PORTS) $port])} {
    lappend kept [$inst getName]
  } else {
    lappend candidates [list $inst $domain]
  }
}

if {![llength $candidates]} {
  error "no register can take a scan flop"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# SDFHx1 has more pins than DFFHQNx1, so the database cannot swap masters.
# Each flop is rebuilt under its own name and in its own placement group:
# DFFHQNxN becomes SDFHxN of the same Vt. SE and SI wait for stitching, so
# that the unbuffered scan_en net does not steer timing-driven placement.
array set per_domain {}

foreach candidate $candidates {
  lassign $candidate inst domain
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
  set name  [$inst getName]
  set group [$inst getGroup]
  set nets  {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr per_domain($domain)
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "%-20s %6d" "scan flops" [llength $candidates]]
foreach domain [lsort [array names per_domain]] {
  puts [format "  %-18s %6d" $domain $per_domain($domain)]
}
puts [format "%-20s %6d" "kept functional" [llength $kept]]
foreach name $kept {
  puts "  $name"
}

save_stage
