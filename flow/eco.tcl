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
# Extraction rewrites every wire as one path from its driver, which the
# router then misreads on the nets that it keeps (DRT-1010, run eco-trial).
# The routed database is therefore extracted by a session of its own.
set stage_start [clock seconds]
set handle [open $build_dir/5_2_eco_extract.tcl w]
puts $handle "source flow/settings.tcl"
puts $handle "source flow/corners.tcl"
puts $handle "read_db $build_dir/5_route.odb"
puts $handle "write_corner_spefs $build_dir/5_2_eco_before {slow fast}"
close $handle
exec openroad -exit -no_init -threads $thread_count -log $build_dir/logs/5_2_eco_extract.log \
  $build_dir/5_2_eco_extract.tcl >@ stdout 2>@ stderr
read_corner_spefs $build_dir/5_2_eco_before {slow fast}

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

# Nets on new, resized and moved cells, and nets whose pins changed.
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
  set ::cells_changed $cells
  return [dict keys $touched]
}

# Only new and resized cells move in legalization.
proc legalize_changed {places} {
  set locked {}
  foreach inst [$::block getInsts] {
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
}

remove_fillers
set places [instance_places]
set pins   [net_pins]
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
legalize_changed $places
global_route -end_incremental

# New hold buffers can sit at one end of a detour round an SRAM, which no
# extraction has seen yet, so the guides are searched again.
global_route -start_incremental
detour_buffers $detour_buffer_cell eco_detour $detour_ratio $detour_excess $detour_near
legalize_changed $places
global_route -end_incremental
unset_dont_touch $clock_cells
puts "cells added by repair: [expr {[llength [$block getInsts]] - $cells_before}]"

# Only the nets that the repair touched lose their wires, and every net
# keeps its guides. The trunk nets, whose double-width wires the router
# reads back from the database, lose theirs too and are routed again from
# their guides: kept, the router routed them again in part and left gaps in
# their Metal4 wires without a marker (run eco-keep, runs/eco_stage.rst).
set touched [touched_nets $places $pins]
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
