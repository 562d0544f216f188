# ==============================================================================
# eco_incremental.tcl : rlw_engine incremental repair, in trial
# ==============================================================================

source flow/settings.tcl

# ------------------------------------------------------------------ trial settings
set eco_slew_margin   10
set eco_cap_margin    10
set eco_buffer_cell   sg13g2_buf_8
set eco_max_rounds    3
set eco_min_gain      0.005
set eco_route_passes  6
set eco_route_retries 3
set_thread_count $thread_count
file mkdir $report_dir

# ------------------------------------------------------------------ read
source flow/corners.tcl
source flow/route_setup.tcl
read_stage $build_dir/5_route.odb {slow fast}
route_layers

set block       [ord::get_db_block]
set clock_cells [get_cells {trunk_* region_root_* leaf_root_* tree_* route_pad_* pix_clk_root hclk_root}]
set drc_file    $report_dir/eco_drc.rpt
set route_args  [list -output_drc $drc_file -save_guide_updates -verbose 1 \
  -droute_end_iter $eco_route_passes]
set stage_start [clock seconds]

# ------------------------------------------------------------------ round procs
proc instance_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Nets of new, resized and moved cells, and nets whose pins changed.
proc touched_nets {places pins} {
  set touched [dict create]
  set cells {new 0 resized 0 moved 0}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $places $name]} {
      dict incr cells new
    } elseif {[lindex [dict get $places $name] 0] ne [lindex $place 0]} {
      dict incr cells resized
    } elseif {[dict get $places $name] ne $place} {
      dict incr cells moved
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name names} [net_pins] {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $names} {
      dict set touched $name 1
    }
  }
  puts "cells changed: [dict get $cells new] new, [dict get $cells resized] resized, [dict get $cells moved] moved"
  return [dict keys $touched]
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The router assigns tracks again to every net that has guides, over any
# wires it keeps, so kept nets lose their guides for the route and get them
# back afterwards.
proc stash_guides {nets} {
  set ::guide_stash [dict create]
  foreach net $nets {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set ::guide_stash [$net getName] $guides
    $net clearGuides
  }
}

proc restore_guides {name} {
  if {![dict exists $::guide_stash $name]} {
    return
  }
  set net [$::block findNet $name]
  foreach entry [dict get $::guide_stash $name] {
    lassign $entry layer via_layer x0 y0 x1 y1 congested connected jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsConnectedToTerm $connected
    $guide setIsJumper $jumper
  }
  dict unset ::guide_stash $name
}

# The route stops after a few passes. A net that it misreads or cannot
# reach, as its error lines name it, or that still holds a marker, loses its
# wire too, gets its guides back, and the route starts again.
proc route_touched {route_args} {
  for {set attempt 0} {$attempt <= $::eco_route_retries} {incr attempt} {
    set names {}
    if {[catch {tee -variable output [list detailed_route {*}$route_args]} message]} {
      puts "detailed route stopped: $message"
      foreach line [split $output \n] {
        if {![string match {\[ERROR DRT-*} $line]} {
          continue
        }
        if {[regexp {on net (\S+)} $line -> name]} {
          lappend names $name
        }
        foreach {-> inst pin} [regexp -all -inline {(\S+)/([^/\s]+)} $line] {
          set iterm [$::block findITerm $inst/$pin]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend names [[$iterm getNet] getName]
          }
        }
      }
      if {$names eq {}} {
        error "no net named in the router's error lines"
      }
    } else {
      if {[router_violations $::drc_file] == 0} {
        return
      }
      set handle [open $::drc_file]
      foreach {-> name} [regexp -all -inline {net:(\S+)} [read $handle]] {
        lappend names $name
      }
      close $handle
    }
    foreach name [lsort -unique $names] {
      set net [$::block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      puts "wire removed from $name"
      destroy_wire $net
      restore_guides $name
    }
  }
  puts "detailed route left markers after $::eco_route_retries retries"
}

# The resizer takes a single load pin without its net.
proc buffer_pins {net pins place name} {
  set net_args {}
  if {[llength $pins] > 1} {
    set net_args [list -net $net]
  }
  insert_buffer -buffer_cell $::eco_buffer_cell {*}$net_args -load_pins $pins \
    -location $place -buffer_name $name -net_name ${name}_net
}

# A routed wire can be far longer than its Steiner estimate (detours over
# the SRAMs on Metal5), so some slew and load misses outlast repair_design.
# Each such net gets a buffer next to its slow load pins, or next to its
# overloaded driver, and placement legalizes it.
proc buffer_electrical {report} {
  set section {}
  set slow   [dict create]
  set loaded [dict create]
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} {
      continue
    }
    if {$section eq "fanout" || ![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "electrical miss left on $name, which is no cell pin"
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {$section eq "slew" && [get_property $pin direction] eq "input"} {
      dict set slow $net [get_full_name $pin] 1
    } else {
      dict set loaded $net 1
    }
  }
  close $handle

  set micron [$::block getDbUnitsPerMicron]
  set count 0
  foreach net [dict keys $loaded] {
    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    set loads  [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    set place [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    if {[catch {buffer_pins $net $loads $place eco_load} message]} {
      puts "no buffer on $net: $message"
      continue
    }
    incr count
  }
  foreach net [dict keys $slow] {
    if {[dict exists $loaded $net]} {
      continue
    }
    set pins [get_pins [dict keys [dict get $slow $net]]]
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {double($sum_x) / [llength $pins] / $micron}]
    set y [expr {double($sum_y) / [llength $pins] / $micron}]
    if {[catch {buffer_pins $net $pins [list $x $y] eco_slew} message]} {
      puts "no buffer on $net: $message"
      continue
    }
    incr count
  }
  puts "electrical buffers: $count on [dict size $loaded] loaded and [dict size $slow] slow nets"
}

# Extraction rewrites every wire as one ordered path from its driver, and
# the router misreads such wires on the nets that it keeps (375,224 markers
# after its first pass). Each round's database is therefore extracted in a
# session of its own, and this session keeps the router's wires.
proc extract_apart {database base} {
  set script $base.extract.tcl
  set handle [open $script w]
  puts $handle "source flow/settings.tcl"
  puts $handle "source flow/corners.tcl"
  puts $handle "read_db $database"
  puts $handle "write_corner_spefs $base {slow fast}"
  close $handle
  exec openroad -exit -no_init -threads $::thread_count -log $base.extract.log $script >@ stdout 2>@ stderr
  read_corner_spefs $base {slow fast}
}

# The fanout count crashes OpenSTA until a fanout check has been reported,
# so the electrical report comes first.
proc round_figures {label} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 \
    > $::report_dir/eco_electrical_$label.txt
  return [dict create \
    setup  [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    tns    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    hold   [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    slew   [sta::max_slew_violation_count] \
    load   [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
}

proc summary_line {label figures nets minutes} {
  dict with figures {
    return [format "%-8s %9.3f %10.3f %9.3f %6d %6d %6d %7d %8.1f" \
      $label $setup $tns $hold $slew $load $fanout $nets $minutes]
  }
}

# A round gains when setup, its total, hold or the electrical count improves.
proc round_gains {before after} {
  set margin $::eco_min_gain
  return [expr {[dict get $after setup] > [dict get $before setup] + $margin
    || [dict get $after tns] > [dict get $before tns] + $margin
    || [dict get $after hold] > [dict get $before hold] + $margin
    || [dict get $after slew] + [dict get $after load] < [dict get $before slew] + [dict get $before load]}]
}

proc round_clean {figures} {
  return [expr {[dict get $figures setup] >= 0 && [dict get $figures hold] >= 0
    && [dict get $figures slew] == 0 && [dict get $figures load] == 0}]
}

# ------------------------------------------------------------------ timing before
extract_apart $build_dir/5_route.odb $build_dir/5_2_eco_round0

set summary [list [format "%-8s %9s %10s %9s %6s %6s %6s %7s %8s" \
  round setup tns hold slew load fanout nets minutes]]
set figures [round_figures round0]
lappend summary [summary_line before $figures 0 [expr {([clock seconds] - $stage_start) / 60.0}]]
puts [lindex $summary end]

set_dont_touch $clock_cells
set violations 0

# ------------------------------------------------------------------ rounds
for {set round 1} {$round <= $eco_max_rounds} {incr round} {
  if {[round_clean $figures]} {
    puts "round $round skipped: timing and electrical checks met"
    break
  }
  set round_start [clock seconds]

  # Repair
  remove_fillers
  set places [instance_places]
  set pins   [net_pins]
  global_route -start_incremental

  # Repaired nets get placement estimates, while every other net keeps its
  # extracted parasitics, which the SPEF read after the estimate restores.
  estimate_parasitics -placement
  read_corner_spefs $build_dir/5_2_eco_round[expr {$round - 1}] {slow fast}
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  report_check_types -max_slew -max_capacitance -violators -digits 3 \
    > $report_dir/eco_electrical_design$round.txt
  buffer_electrical $report_dir/eco_electrical_design$round.txt
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold  -hold_margin  $eco_hold_margin

  # Legalize new and resized cells only
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
        && [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental

  # Wires of touched nets
  set touched [touched_nets $places $pins]
  foreach name $touched {
    destroy_wire [$block findNet $name]
  }
  set kept {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      lappend kept $net
    }
  }
  puts "round $round: [llength $touched] nets routed again, [llength $kept] kept"

  # Route
  stash_guides $kept
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  file delete -force $drc_file
  route_touched $route_args
  repair_routed_antennas $route_args
  foreach name [dict keys $guide_stash] {
    restore_guides $name
  }
  set violations [router_violations $drc_file]
  puts "round $round router violations: $violations"

  # Timing after
  write_db $build_dir/5_2_eco_round$round.odb
  extract_apart $build_dir/5_2_eco_round$round.odb $build_dir/5_2_eco_round$round
  set previous $figures
  set figures [round_figures round$round]
  lappend summary [summary_line $round $figures [llength $touched] \
    [expr {([clock seconds] - $round_start) / 60.0}]]
  puts [lindex $summary end]

  if {$violations > 0} {
    break
  }
  if {![round_gains $previous $figures]} {
    puts "round $round gained nothing, so the rounds stop"
    break
  }
}
unset_dont_touch $clock_cells

# ------------------------------------------------------------------ write
set handle [open $report_dir/eco_summary.txt w]
puts $handle [join $summary \n]
puts $handle [format "stage %.1f minutes" [expr {([clock seconds] - $stage_start) / 60.0}]]
close $handle
puts [exec cat $report_dir/eco_summary.txt]

if {$violations > 0} {
  write_db $build_dir/5_2_eco_drc.odb
  error "detailed routing left $violations violations, see $drc_file"
}
write_db $build_dir/5_2_eco.odb
