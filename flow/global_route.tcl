# ==============================================================================
# global_route.tcl : rlw_engine global route and repair on its wires
# ==============================================================================

source flow/settings.tcl
set_thread_count $thread_count
file mkdir $report_dir

# ------------------------------------------------------------------ read
source flow/corners.tcl
source flow/route_setup.tcl
read_stage $build_dir/4_1_balance.odb {slow fast}

# ------------------------------------------------------------------ global route
route_layers
route_globally

# ------------------------------------------------------------------ repair
# Slew, load and timing are repaired on the global routes, which know the
# detours round the SRAM strips. The trees are held through it.
set clock_cells [get_cells {trunk_* region_root_* leaf_root_* tree_* route_pad_* pix_clk_root hclk_root}]
set_dont_touch $clock_cells

estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold  -hold_margin  $route_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

unset_dont_touch $clock_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------ global route timing
estimate_parasitics -global_routing
set handle [open $report_dir/grt_summary.txt w]
puts $handle [format "%-16s %10.3f" "wns (ns)"  [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "%-16s %10.3f" "tns (ns)"  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "%-16s %10.3f" "hold (ns)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $handle
puts [exec cat $report_dir/grt_summary.txt]

# ------------------------------------------------------------------ antennas
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_antennas -report_file $report_dir/grt_antennas.txt

write_guides $build_dir/5_1_grt.guide
write_db     $build_dir/5_1_grt.odb
