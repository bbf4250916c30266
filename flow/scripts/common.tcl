# ============================================================================
# common.tcl : stage loading and saving for the flow scripts
# ============================================================================

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

# A netlist comes with the technology and cell LEFs, a database holds them.
proc load_stage {{constraints 1}} {
  set input $::env(STAGE_INPUT)
  set path  $::env(RESULTS_DIR)/$input
  if {[file extension $input] eq ".v"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
  }

  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }

  if {[file extension $input] eq ".v"} {
    read_verilog $path
    link_design $::env(DESIGN_NAME)
  } else {
    read_db $path
  }

  if {$constraints} {
    read_sdc $::env(SDC_FILE)
  }

  # Routing layers live in the session, not the database, and the placer's
  # congestion estimate needs them: signals on M2 to M7 only.
  if {[[ord::get_db_block] getRows] ne ""} {
    source $::env(FASTROUTE_TCL)
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  set_dont_use [get_lib_cells *_ASAP7_75t_R]
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Run again after every stage that adds cells.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# ----------------------------------------------------------------------------
# Saving
# ----------------------------------------------------------------------------

proc save_stage {} {
  write_db $::env(RESULTS_DIR)/$::env(STAGE_OUTPUT)
  puts "saved $::env(STAGE_OUTPUT)"
}

# ----------------------------------------------------------------------------
# Clock and data tracing
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The cell or port that a clock pin is fed from, looking past buffers,
# inverters and clock gates. Returns {cell NAME}, {port NAME} or {}.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return {}
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list cell [$inst getName]]
    }
  }
  return {}
}

# The scan domain of a register: the top instance that its clock comes out
# of, such as u_core_occ. Registers on a raw clock pin have none.
proc scan_domain {inst} {
  set source [clock_source [$inst findITerm CLK]]
  if {[lindex $source 0] ne "cell"} {
    return ""
  }
  return [lindex [split [lindex $source 1] .] 0]
}

# The input port that drives a data pin through buffers only, if any.
proc data_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
