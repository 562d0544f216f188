# ==============================================================================
# route.tcl : routing of the nets that the revision 2 patch touched
# ==============================================================================

source flow/settings.tcl
set_thread_count $thread_count
file mkdir $report_dir

# ------------------------------------------------------------------ read
source flow/corners.tcl
source flow/route_setup.tcl
source eco/eco_lib.tcl
read_stage $build_dir/eco_1_patch.odb {slow fast}
route_layers

set block [ord::get_db_block]

# ------------------------------------------------------------------ route
# The trunk nets are routed again with the touched nets: kept, the router
# once left gaps in their Metal4 wires without a marker.
set touched [read_lines $build_dir/eco_touched_nets.txt]
lassign [route_again $touched $report_dir/eco_route_drc.rpt] routed trunk
write_db $build_dir/eco_2_route.odb

set handle [open $report_dir/eco_route.txt w]
puts $handle [format "nets routed again %d (%d trunk); router markers %d; detailed route %.1f minutes" \
  $routed $trunk $route_markers $route_minutes]
close $handle
puts [exec cat $report_dir/eco_route.txt]
if {$route_markers > 0} {
  eco_fail "$route_markers router markers after routing"
}
