# ==============================================================================
# eco_incremental.tcl : rlw_engine incremental ECO on the routed database, in trial
# ==============================================================================
# The repair is the ECO stage's (flow/eco.tcl), step for step. What differs:
# the routed database is extracted in a session of its own, unchanged cells
# stay where they are, and only the nets that the repair touched lose their
# wires before the detailed route. RLW_ECO_GUIDES=keep leaves every net its
# guides; RLW_ECO_GUIDES=stash takes the guides off the nets that keep their
# wires for the route and gives them back after it.
#
# Not in the flow: on run signoff-5's routed database the keep mode left the
# trunk nets with gaps in their Metal4 wires and no router marker, the stash
# mode left 76 markers, and taking the trunk's rule off made every trunk wire
# single width (runs/eco_stage.rst, section 6).

source flow/settings.tcl
set_thread_count $thread_count
file mkdir $report_dir
set guide_mode   [from_env RLW_ECO_GUIDES keep]
set route_retries 3
set stage_start  [clock seconds]
set input_db     [from_env RLW_ECO_INPUT 5_route]
set output_db    [from_env RLW_ECO_OUTPUT 5_2_eco]

source flow/corners.tcl
source flow/route_setup.tcl
source flow/electrical.tcl

source flow/eco_lib.tcl

# ------------------------------------------------------------------ read
extract_apart $build_dir/$input_db.odb $build_dir/${output_db}_before
read_stage $build_dir/$input_db.odb {slow fast}
route_layers
set block [ord::get_db_block]
read_corner_spefs $build_dir/${output_db}_before {slow fast}

set before [timing_line before]
puts $before

# ------------------------------------------------------------------ repair
eco_repair $build_dir/${output_db}_before
set repair_minutes [expr {([clock seconds] - $stage_start) / 60.0}]

# ------------------------------------------------------------------ wires
proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set touched [touched_nets $eco_places $eco_pins]
puts "cells changed: [dict get $cells_changed new] new, [dict get $cells_changed resized] resized, [dict get $cells_changed moved] moved"
foreach name $touched {
  destroy_wire [$block findNet $name]
}
set kept {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    lappend kept $net
  }
}
puts "nets routed again: [llength $touched], kept: [llength $kept]"

set guide_stash [dict create]
proc stash_guides {nets} {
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
if {$guide_mode eq "stash"} {
  stash_guides $kept
}

# The router reads the trunk's wires back with its double-spacing rule and
# routes them again (run eco-keep: the trunk lost up to 0.1 ns of latency at
# the fast corner). RLW_ECO_TRUNK_NDR=off takes the rule off for the route.
set ndr_nets {}
if {[from_env RLW_ECO_TRUNK_NDR on] eq "off"} {
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend ndr_nets [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  puts "rule taken off [llength $ndr_nets] nets for the route"
}

# ------------------------------------------------------------------ route
filler_placement $fill_cells
global_connect
check_placement -verbose
set drc_file $report_dir/eco_drc.rpt
set route_args [list -output_drc $drc_file -save_guide_updates -verbose 1]

# A net that the router names in an error line, or that holds a marker,
# loses its wire too and the route runs again.
set rerouted 0
for {set attempt 0} {$attempt <= $route_retries} {incr attempt} {
  file delete -force $drc_file
  set names {}
  set route_start [clock seconds]
  if {[catch {detailed_route {*}$route_args} message]} {
    error "detailed route stopped: $message"
  }
  puts [format "route attempt %d: %.1f minutes" $attempt [expr {([clock seconds] - $route_start) / 60.0}]]
  set markers [router_violations $drc_file]
  puts "route attempt $attempt: $markers markers"
  if {$markers == 0} {
    break
  }
  set handle [open $drc_file]
  foreach {-> name} [regexp -all -inline {net:(\S+)} [read $handle]] {
    lappend names $name
  }
  close $handle
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts "wire removed from $name"
    destroy_wire $net
    restore_guides $name
    incr rerouted
  }
}
repair_routed_antennas $route_args
foreach name [dict keys $guide_stash] {
  restore_guides $name
}
set markers [router_violations $drc_file]
foreach entry $ndr_nets {
  lassign $entry net rule
  $net setNonDefaultRule $rule
}

write_db $build_dir/$output_db.odb

# ------------------------------------------------------------------ timing after
extract_apart $build_dir/$output_db.odb $build_dir/${output_db}_after
read_corner_spefs $build_dir/${output_db}_after {slow fast}
set handle [open $report_dir/eco_summary.txt w]
puts $handle $before
puts $handle [timing_line after]
puts $handle "guides $guide_mode, nets routed again [llength $touched] + $rerouted, kept [llength $kept], markers $markers"
puts $handle [format "repair %.1f minutes, stage %.1f minutes" $repair_minutes [expr {([clock seconds] - $stage_start) / 60.0}]]
close $handle
puts [exec cat $report_dir/eco_summary.txt]
if {$markers > 0} {
  error "detailed routing left $markers markers, see $drc_file"
}
