# ==============================================================================
# eco.tcl : rlw_engine timing repair on the routed database
# ==============================================================================

source flow/settings.tcl
set_thread_count $thread_count
file mkdir $report_dir

# ------------------------------------------------------------------ read
source flow/route_setup.tcl
read_corners $build_dir/5_route.odb
route_layers

set block [ord::get_db_block]

# ------------------------------------------------------------------ extracted timing
# Both corners take the kit's nominal extraction, which holds one model.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/5_2_eco_before.spef
read_spef -corner slow $build_dir/5_2_eco_before.spef
read_spef -corner fast $build_dir/5_2_eco_before.spef

proc timing_line {label} {
  return [format "%-8s setup %8.3f  tns %9.3f  hold %8.3f" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
set before [timing_line before]
puts $before

# ------------------------------------------------------------------ repair
# Every net is keyed by its pins and their places, so that the nets which
# repair touched lose their wires and are routed again.
proc net_keys {} {
  set keys [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y"
    }
    dict set keys [$net getName] [lsort $pins]
  }
  return $keys
}

set clock_cells [get_cells {trunk_* region_root_* leaf_root_* tree_* route_pad_* pix_clk_root hclk_root}]
set_dont_touch $clock_cells

remove_fillers
set keys_before [net_keys]
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold  -hold_margin  $eco_hold_margin
detailed_placement

set changed 0
dict for {name pins} [net_keys] {
  if {![dict exists $keys_before $name] || [dict get $keys_before $name] ne $pins} {
    set net  [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
global_route -end_incremental
unset_dont_touch $clock_cells
puts "nets changed by repair: $changed"

# ------------------------------------------------------------------ route
filler_placement $fill_cells
global_connect
check_placement -verbose
if {$changed > 0} {
  set route_args [list -output_drc $report_dir/eco_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  repair_routed_antennas $route_args
}

write_db $build_dir/5_2_eco.odb

# ------------------------------------------------------------------ timing after
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/5_2_eco_after.spef
read_spef -corner slow $build_dir/5_2_eco_after.spef
read_spef -corner fast $build_dir/5_2_eco_after.spef

set handle [open $report_dir/eco_summary.txt w]
puts $handle $before
puts $handle [timing_line after]
puts $handle [format "%-8s %d" "changed" $changed]
close $handle
puts [exec cat $report_dir/eco_summary.txt]
