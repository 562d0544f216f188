# ==============================================================================
# eco.tcl : rlw_engine timing repair on the routed database
# ==============================================================================

source flow/settings.tcl
set_thread_count $thread_count
file mkdir $report_dir

# ------------------------------------------------------------------ read
source flow/corners.tcl
source flow/route_setup.tcl
source flow/electrical.tcl
read_stage $build_dir/5_route.odb {slow fast}
route_layers

set block [ord::get_db_block]

# ------------------------------------------------------------------ extracted timing
source flow/eco_lib.tcl
set stage_start [clock seconds]
extract_apart $build_dir/5_route.odb $build_dir/5_2_eco_before
read_corner_spefs $build_dir/5_2_eco_before {slow fast}

set before [timing_line before]
puts $before

# ------------------------------------------------------------------ repair
eco_repair $build_dir/5_2_eco_before

# Only the nets that the repair touched lose their wires, and every net
# keeps its guides. The trunk nets, whose double-width wires the router
# reads back from the database, lose theirs too and are routed again from
# their guides: kept, the router routed them again in part and left gaps in
# their Metal4 wires without a marker (run eco-keep, runs/eco_stage.rst).
set touched [touched_nets $eco_places $eco_pins]
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend touched [$net getName]
    incr trunk_nets
  }
}
set touched [lsort -unique $touched]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr kept
  }
}
set touched_line [format "cells %d new, %d resized, %d moved; nets routed again %d (%d trunk), kept %d" \
  [dict get $cells_changed new] [dict get $cells_changed resized] [dict get $cells_changed moved] \
  [llength $touched] $trunk_nets $kept]
puts $touched_line

# ------------------------------------------------------------------ route
filler_placement $fill_cells
global_connect
check_placement -verbose
set route_args [list -output_drc $report_dir/eco_drc.rpt -save_guide_updates -verbose 1]
set route_start [clock seconds]
detailed_route {*}$route_args
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
repair_routed_antennas $route_args
set markers [router_violations $report_dir/eco_drc.rpt]

write_db $build_dir/5_2_eco.odb

# ------------------------------------------------------------------ timing after
write_corner_spefs $build_dir/5_2_eco_after {slow fast}
read_corner_spefs  $build_dir/5_2_eco_after {slow fast}

set handle [open $report_dir/eco_summary.txt w]
puts $handle $before
puts $handle [timing_line after]
puts $handle $touched_line
puts $handle [format "router markers %d; detailed route %.1f minutes, stage %.1f minutes" \
  $markers $route_minutes [expr {([clock seconds] - $stage_start) / 60.0}]]
close $handle
puts [exec cat $report_dir/eco_summary.txt]
