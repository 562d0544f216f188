# ==============================================================================
# corners.tcl : rlw_engine stage inputs, corners and parasitics
# ==============================================================================

# Every stage times the slow corner with the maximum RC that sign-off
# extracts, and stages after the trees add the fast corner with the minimum
# RC, which shows the hold misses that the slow corner hides.
proc read_stage {database corners {tree_built 1}} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [set ::cell_lib_$corner]
    foreach lib [set ::sram_libs_$corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $database
  if {$tree_built} {
    set ::clock_tree_built 1
  }
  read_sdc $::func_sdc
  set_dont_use [get_lib_cells [concat $::synth_dont_use $::flop_dont_use]]
  set_estimate_rc $corners
}

# Estimates take the correlated layer values with the corner's scale on
# capacitance.
proc set_estimate_rc {corners} {
  foreach corner $corners {
    set scale [dict get $::rc_scale $corner]
    foreach {layer resistance capacitance} $::layer_rc {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}]
    }
    lassign $::wire_rc_signal resistance capacitance
    set_wire_rc -corner $corner -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    lassign $::wire_rc_clock resistance capacitance
    set_wire_rc -corner $corner -clock -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}

# set_layer_rc writes the estimate values into the technology layers, so a
# database would leave the flow with 0.507 ohm a square on Metal2 against the
# 0.103 of the technology LEF. The extraction rules carry their own values
# and gave the same SPEF either way. The LEF's values are put back ahead of
# extraction and of the final database.
proc restore_layer_rc {} {
  set tech [ord::get_db_tech]
  set layer NULL
  set restored 0
  set handle [open $::tech_lef]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer [$tech findLayer $name]
    } elseif {[regexp {^\s*END\s} $line]} {
      set layer NULL
    } elseif {$layer eq "NULL"} {
      continue
    } elseif {[regexp {^\s*RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)} $line -> value]} {
      $layer setResistance $value
      incr restored
    } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)} $line -> value]} {
      $layer setResistance $value
    } elseif {[regexp {^\s*CAPACITANCE\s+CPERSQDIST\s+([0-9.eE+-]+)} $line -> value]} {
      $layer setCapacitance $value
    } elseif {[regexp {^\s*EDGECAPACITANCE\s+([0-9.eE+-]+)} $line -> value]} {
      $layer setEdgeCapacitance $value
    }
  }
  close $handle
  if {$restored == 0} {
    error "no layer resistance found in $::tech_lef"
  }
}

# The kit's extraction rules hold the nominal model only. Each corner's
# SPEF is the nominal one with its capacitance unit scaled, as sign-off
# derives the maximum and minimum RC.
proc write_corner_spefs {base corners} {
  restore_layer_rc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $base.spef

  set handle [open $base.spef]
  set text [read $handle]
  close $handle
  if {[string first "*C_UNIT 1 PF" $text] < 0} {
    error "$base.spef holds no *C_UNIT 1 PF line to scale"
  }
  foreach corner $corners {
    set scale [dict get $::rc_scale $corner]
    set handle [open ${base}_$corner.spef w]
    puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $handle
  }
}

proc read_corner_spefs {base corners} {
  foreach corner $corners {
    read_spef -corner $corner ${base}_$corner.spef
  }
}

# Setup and hold at every loaded corner, and the electrical violations.
proc write_stage_summary {file} {
  set handle [open $file w]
  puts $handle [format "%-20s %10.3f" "wns (ns)"  [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $handle [format "%-20s %10.3f" "tns (ns)"  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $handle [format "%-20s %10.3f" "hold (ns)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $handle [format "%-20s %10d" "slew violations"        [sta::max_slew_violation_count]]
  puts $handle [format "%-20s %10d" "load violations"        [sta::max_capacitance_violation_count]]
  puts $handle [format "%-20s %10d" "fanout violations"      [sta::max_fanout_violation_count]]
  close $handle
  puts [exec cat $file]
}
