# ==============================================================================
# route.tcl : rlw_engine fill, detailed route and antenna repair
# ==============================================================================

source flow/settings.tcl
set_thread_count $thread_count
file mkdir $report_dir

# ------------------------------------------------------------------ read
source flow/corners.tcl
read_stage $build_dir/5_1_grt.odb {slow}

# ------------------------------------------------------------------ fill
# The kit's fill cells go in before detailed routing, where they route clean.
# Decap cells are left out, since they break Metal1 spacing here.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------ detailed route
set route_args [list -output_drc $report_dir/route_drc.rpt -save_guide_updates -verbose 1]
detailed_route {*}$route_args

# ------------------------------------------------------------------ antennas
source flow/route_setup.tcl
repair_routed_antennas $route_args

write_db  $build_dir/5_route.odb

set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
  set handle [open $report_dir/route_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $handle
}
puts "router violations: $violations"
check_antennas -report_file $report_dir/route_antennas.txt
