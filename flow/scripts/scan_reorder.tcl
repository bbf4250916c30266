# ============================================================================
# scan_reorder.tcl : scan chain order by clock leaf
# ============================================================================

# The scan input of a chain element and the buffers on the way to it, from
# one output net, searched through every buffer the net drives. Returns
# {iterm buffers} or {}. Lockup latches are matched by kind, as repair may
# have resized them.
proc scan_successor {net} {
  set waiting [list [list $net {}]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting entry]
    lassign $entry net buffers
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
        return [list $iterm $buffers]
      }
      if {[string match BUF* $master] && ![string match clock* [$inst getName]]} {
        lappend waiting [list [[$inst findITerm Y] getNet] [concat $buffers [list $inst]]]
      }
    }
  }
  return {}
}

# Each run of scan flops between lockup latches is put in the order of
# their clock nets, so that flops on one leaf follow one another, and a
# shift between them has no clock skew to hold against. Each run keeps
# its first input and its last flop, which drives the next latch or the
# scan output. Buffers left without a load are removed.
proc reorder_scan_chains {} {
  set block  [ord::get_db_block]
  set moved  0
  set unused {}
  for {set c 0} {$c < $::env(SCAN_CHAINS)} {incr c} {
    set net   [[$block findBTerm "scan_in\[$c\]"] getNet]
    set runs  {}
    set run   {}
    set input $net
    while {1} {
      set next [scan_successor $net]
      if {![llength $next]} {
        break
      }
      lassign $next iterm buffers
      lappend unused {*}$buffers
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        if {![llength $run]} {
          set input [$iterm getNet]
        }
        lappend run $inst
        set net [[$inst findITerm QN] getNet]
      } else {
        lappend runs [list $input $run]
        set run {}
        set net [[$inst findITerm Q] getNet]
      }
    }
    lappend runs [list $input $run]

    foreach entry $runs {
      lassign $entry input run
      if {[llength $run] < 3} {
        continue
      }
      set last  [lindex $run end]
      set order {}
      foreach inst [lrange $run 0 end-1] {
        dict lappend order [[[$inst findITerm CLK] getNet] getName] $inst
      }
      set sorted [concat {*}[dict values $order] [list $last]]
      if {$sorted eq $run} {
        continue
      }
      foreach inst $sorted {
        [$inst findITerm SI] disconnect
      }
      set previous $input
      foreach inst $sorted {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
      foreach old $run new $sorted {
        if {$old ne $new} {
          incr moved
        }
      }
    }
  }

  set removed 0
  foreach buffer [lreverse $unused] {
    set out [[$buffer findITerm Y] getNet]
    set loads 0
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads && ![llength [$out getBTerms]]} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
      incr removed
    }
  }
  puts "scan reorder: $moved flops moved, $removed scan buffers removed"
}
