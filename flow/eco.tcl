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
write_corner_spefs $build_dir/5_2_eco_before {slow fast}
read_corner_spefs  $build_dir/5_2_eco_before {slow fast}

proc timing_line {label} {
  return [format "%-8s setup %8.3f  tns %9.3f  hold %8.3f" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
set before [timing_line before]
puts $before

# ------------------------------------------------------------------ repair
set clock_cells [get_cells {trunk_* region_root_* leaf_root_* tree_* route_pad_* pix_clk_root hclk_root}]
set_dont_touch $clock_cells

remove_fillers
set cells_before [llength [$block getInsts]]
global_route -start_incremental
# Nets that the repair makes get placement estimates, while every other net
# keeps its extraction, which the SPEF read after the estimate restores.
# Without the estimate a new net had no parasitics (EST-0027): run
# signoff-3's ECO left a buf_1 on 981 um of wire to two SRAM data inputs
# (1.65 ns, at most 0.595). The estimate comes after the fill is removed
# and the incremental global route has started, or repair_design stops with
# EST-0104.
estimate_parasitics -placement
read_corner_spefs $build_dir/5_2_eco_before {slow fast}

# Slew and load first: the routed wires break limits that the global routes
# met (372 fF on a capture flop output, 0.90 ns at SRAM address pins in
# run signoff-1).
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold  -hold_margin  $eco_hold_margin
# Hold buffers go in after design repair, so their nets are repaired too.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
detailed_placement
global_route -end_incremental

# New hold buffers can sit at one end of a detour round an SRAM, which no
# extraction has seen yet, so the guides are searched again.
global_route -start_incremental
detour_buffers $detour_buffer_cell eco_detour $detour_ratio $detour_excess $detour_near
detailed_placement
global_route -end_incremental
unset_dont_touch $clock_cells
puts "cells added by repair: [expr {[llength [$block getInsts]] - $cells_before}]"

# A router started on the routed database assigned tracks to every net
# again while the old wires stayed (355,621 violations after its first
# pass), and read the jogs to off-grid SRAM and port pins as diagonal wires
# (DRT-1010). Every signal wire is therefore taken out and routed again on
# the kept and updated guides.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# ------------------------------------------------------------------ route
filler_placement $fill_cells
global_connect
check_placement -verbose
set route_args [list -output_drc $report_dir/eco_drc.rpt -save_guide_updates -verbose 1]
detailed_route {*}$route_args
repair_routed_antennas $route_args

write_db $build_dir/5_2_eco.odb

# ------------------------------------------------------------------ timing after
write_corner_spefs $build_dir/5_2_eco_after {slow fast}
read_corner_spefs  $build_dir/5_2_eco_after {slow fast}

set handle [open $report_dir/eco_summary.txt w]
puts $handle $before
puts $handle [timing_line after]
close $handle
puts [exec cat $report_dir/eco_summary.txt]
