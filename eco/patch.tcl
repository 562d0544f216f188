# ==============================================================================
# patch.tcl : revision 2 cones copied into the release 1.1 database
# ==============================================================================

source flow/settings.tcl
set_thread_count $thread_count
file mkdir $report_dir
package require json

# ------------------------------------------------------------------ read
source flow/corners.tcl
source flow/route_setup.tcl
source flow/eco_lib.tcl
source eco/eco_lib.tcl
set base_build [from_env RLW_BASE_BUILD build/rlw_engine]
read_stage $base_build/6_final.odb {slow fast}
route_layers

set block [ord::get_db_block]
set db [ord::get_db]
set diode_master       [$db findMaster $antenna_diode]

set handle [open $build_dir/eco_patch.json]
set patch [json::json2dict [read $handle]]
close $handle

write_lines $build_dir/eco_base_cells.txt [lsort [lmap inst [$block getInsts] {$inst getName}]]

remove_fillers
set places [instance_places]
set pins   [net_pins]
global_route -start_incremental

# ------------------------------------------------------------------ new registers
# A new register becomes the scan twin of its cell, as every register of
# the base did at the floorplan.
set new_cells {}
foreach flop [dict get $patch flops] {
  set master_name [dict get $flop master]
  if {$master_name eq $flop_cell} {
    set master_name $scan_flop_cell
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] [dict get $flop name]]
  lappend new_cells $inst
}

# ------------------------------------------------------------------ cone cells
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    eco_fail "no cell [dict get $cell master]"
  }
  lappend new_cells [odb::dbInst_create $block $master [dict get $cell name]]
}
foreach cell [dict get $patch cells] {
  set inst [find_inst [dict get $cell name]]
  dict for {pin ref} [dict get $cell pins] {
    [find_iterm $inst $pin] connect [patch_net $ref]
  }
}
foreach flop [dict get $patch flops] {
  set inst [find_inst [dict get $flop name]]
  dict for {pin ref} [dict get $flop pins] {
    [find_iterm $inst $pin] connect [patch_net $ref]
  }
}

set dead_before [dead_cells]

# ------------------------------------------------------------------ changed inputs
# Register, gate and port inputs move to the copied cones. A leaf clock gate
# is found from the registers that it clocks, so that each of its clones
# takes the new enable, and keeps its scan enable and clock wiring.
set rewired 0
foreach root [dict get $patch roots] {
  set net [patch_net [dict get $root ref]]
  switch -- [dict get $root kind] {
    pin {
      set iterms [list [find_iterm [find_inst [dict get $root inst]] [dict get $root pin]]]
    }
    gate {
      set gates [dict create]
      foreach sink [dict get $root sinks] {
        set clock_net [[find_iterm [find_inst $sink] CLK] getNet]
        while {1} {
          set driver [[net_driver $clock_net] getInst]
          if {[[$driver getMaster] getName] eq $clock_gate_cell} {
            dict set gates [$driver getName] $driver
            break
          }
          set clock_net [[find_iterm $driver A] getNet]
        }
      }
      set iterms [lmap gate [dict values $gates] {find_iterm $gate [dict get $root pin]}]
    }
    port {
      set buffer [[net_driver [[$block findBTerm [dict get $root name]] getNet]] getInst]
      set iterms [list [find_iterm $buffer A]]
    }
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
    incr rewired
  }
}
set removed [sweep_dead_cells $dead_before]

# ------------------------------------------------------------------ places
# Each new cell starts at the mean of the pins that it connects, over
# rounds in which the new cells' own places take part.
set known [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
    dict set known [$inst getName] [inst_center $inst]
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {$name ne [$inst getName] && [dict exists $known $name]} {
          lassign [dict get $known $name] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count > 0} {
      dict set known [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $known [$inst getName]]} {
    eco_fail "[$inst getName] connects to nothing placed"
  }
  lassign [dict get $known [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------ clock and scan of new registers
# A new register takes the nearest ungated leaf of its clock that has room
# for it, or for a sibling of the same cell beside it on the same parent
# net. Every leaf of hclk already drives the eight sinks that Liberty's
# fanout limit allows, and a parent can be full too (run signoff-16), so
# leaves are tried from the nearest out. A leaf drives at least two
# registers, which leaves out the padded branches to single registers. The
# register then joins its clock's chain after the nearest register of that
# chain.
set clock_leaf_fanout 8
# Scan order lines are split on spaces, since the names hold escapes.
set order [lmap line [read_lines $base_build/reports/scan_order.txt] {split $line " "}]
foreach flop [dict get $patch flops] {
  set inst [find_inst [dict get $flop name]]
  lassign [inst_center $inst] x y
  set clock [dict get $flop clock]

  set candidates {}
  foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set flop_sinks 0
    foreach load [net_loads $net] {
      if {[[$load getMTerm] getName] eq "CLK" && [[[$load getInst] getMaster] getName] eq $scan_flop_cell} {
        incr flop_sinks
      }
    }
    if {$flop_sinks < 2 || [ungated_clock_port $net] ne $clock} {
      continue
    }
    lassign [inst_center [$driver getInst]] leaf_x leaf_y
    lappend candidates [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $net]
  }
  if {$candidates eq {}} {
    eco_fail "$clock has no ungated leaf for [$inst getName]"
  }

  set best ""
  set parent ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance net
    set leaf [[net_driver $net] getInst]
    if {[llength [net_loads $net]] < $clock_leaf_fanout} {
      set best $net
      set parent ""
      break
    }
    set leaf_parent [[find_iterm $leaf A] getNet]
    if {[llength [net_loads $leaf_parent]] < $clock_leaf_fanout} {
      set best $net
      set parent $leaf_parent
      break
    }
    puts "[$inst getName]: leaf [$leaf getName] and its parent net [$leaf_parent getName] are both full"
  }
  if {$best eq ""} {
    eco_fail "every ungated leaf of $clock and its parent net are full"
  }
  set best_distance $distance
  if {$parent ne ""} {
    set sibling [odb::dbInst_create $block [$leaf getMaster] eco2_clock_leaf_[llength $new_cells]]
    [find_iterm $sibling A] connect $parent
    set best [signal_net [$sibling getName]_net]
    [find_iterm $sibling X] connect $best
    $sibling setLocation {*}[$leaf getLocation]
    $sibling setPlacementStatus PLACED
    lappend new_cells $sibling
    puts "[$inst getName]: new leaf [$sibling getName] beside [$leaf getName], on [$parent getName]"
  }
  [find_iterm $inst CLK] connect $best
  puts "[$inst getName]: clock leaf [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"

  set chain_lines [lsearch -all -inline -index 1 $order $clock]
  if {[llength [lsort -unique [lmap line $chain_lines {lindex $line 0}]]] != 1} {
    eco_fail "$clock has no chain of its own"
  }
  set before ""
  set best_distance 1e30
  foreach line [lrange $chain_lines 0 end-1] {
    lassign [inst_center [find_inst [lindex $line 3]]] chain_x chain_y
    set distance [expr {abs($chain_x - $x) + abs($chain_y - $y)}]
    if {$distance < $best_distance} {
      set before $line
      set best_distance $distance
    }
  }
  set after [lindex $chain_lines [expr {[lsearch -exact $chain_lines $before] + 1}]]
  set next_scan [find_iterm [find_inst [lindex $after 3]] SCD]
  set scan_net [$next_scan getNet]
  $next_scan disconnect
  [find_iterm $inst SCD] connect $scan_net
  [find_iterm $inst SCE] connect [[find_iterm [find_inst [lindex $after 3]] SCE] getNet]
  set output [find_iterm $inst Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [signal_net eco2_scan_[lindex $after 0]_[lindex $after 2]]
  }
  $next_scan connect [$output getNet]
  puts "[$inst getName]: chain [lindex $before 0] between [lindex $before 3] and [lindex $after 3]"

  set updated {}
  set position 0
  foreach line $order {
    lassign $line index root step name
    if {$index == [lindex $before 0]} {
      lappend updated [list $index $root $position $name]
      incr position
      if {$line eq $before} {
        lappend updated [list $index $root $position [$inst getName]]
        incr position
      }
    } else {
      lappend updated $line
    }
  }
  set order $updated
}
write_lines $report_dir/scan_order.txt [lmap entry $order {join $entry " "}]

# ------------------------------------------------------------------ connectivity
# Every signal net whose pins changed keeps exactly one driver and at
# least one load.
set broken {}
dict for {name names} [net_pins] {
  if {[dict exists $pins $name] && [dict get $pins $name] eq $names} {
    continue
  }
  set net [$block findNet $name]
  set drivers [expr {[net_driver $net] ne "NULL" ? 1 : 0}]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers != 1 || [llength [net_loads $net]] + [llength [$net getBTerms]] - ($drivers && [net_driver $net] eq "NULL") == 0} {
    lappend broken [$net getName]
  }
}
if {[llength $broken] > 0} {
  eco_fail "[llength $broken] nets without one driver and a load, first [lindex $broken 0]"
}

# ------------------------------------------------------------------ legalize
legalize_changed $places
global_route -end_incremental

set touched [touched_nets $places $pins]
write_lines $build_dir/eco_touched_nets.txt [lsort $touched]
write_lines $report_dir/eco_removed_cells.txt [lsort $removed]
write_lines $report_dir/eco_new_cells.txt [lsort [lmap inst $new_cells {$inst getName}]]
write_db $build_dir/eco_1_patch.odb

set handle [open $report_dir/eco_patch.txt w]
puts $handle [format "%-36s %8d" "cone cells added" [llength [dict get $patch cells]]]
puts $handle [format "%-36s %8d" "registers added" [llength [dict get $patch flops]]]
puts $handle [format "%-36s %8d" "inputs moved to new cones" $rewired]
puts $handle [format "%-36s %8d" "cells removed, driving nothing" [llength $removed]]
puts $handle [format "%-36s %8d" "nets touched" [llength $touched]]
puts $handle [format "%-36s %8s" "cells changed (new resized moved)" [dict values $cells_changed]]
close $handle
puts [exec cat $report_dir/eco_patch.txt]
