# ==============================================================================
# cts.tcl : rlw_engine core_clk trunk, clock trees and repair
# ==============================================================================

source flow/settings.tcl
set_thread_count $thread_count
file mkdir $report_dir

# ------------------------------------------------------------------ read
source flow/corners.tcl
read_stage $build_dir/3_place.odb {slow} 0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source flow/clock_lib.tcl

# ------------------------------------------------------------------ regional gates
set root_net [[$block findBTerm core_clk] getNet]
foreach region $trunk_regions {
  set gate [$block findInst u_clock_control.u_gate_$region.u_cell]
  if {$gate eq "NULL"} {
    error "regional gate u_gate_$region is missing"
  }
  set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
  lassign [centroid $sinks] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  # The enable flop sits beside its gate, so that the enable path is a
  # flop and a short wire.
  foreach iterm [[[$gate findITerm GATE] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setLocation [expr {$x + 8 * $dbu}] $y
    }
  }
  puts [format "gate %-7s sinks %5d  centroid %8.1f %8.1f" $region [llength $sinks] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Each regional gate drives one strong buffer beside it, which roots the
# region's tree. Left to drive the tree itself, the gate cell gave a 1.6 ns
# slew once routed.
set region_roots {}
foreach region $trunk_regions {
  set gate   [$block findInst u_clock_control.u_gate_$region.u_cell]
  set output [$gate findITerm GCLK]
  set tree   [$output getNet]
  set stub   [new_net ${region}_gclk]
  $output disconnect
  $output connect $stub
  lassign [$output getAvgXY] found x y
  trunk_buffer region_root_$region $tree_root_cell $stub $tree [expr {$x - 6 * $dbu}] $y
  lappend region_roots $tree
}

# ------------------------------------------------------------------ leaf gates
# A leaf gate of more than tree_gate_sinks sinks is cloned, one copy on the
# same clock, enable and test inputs for each cluster of its sinks, so that
# its tree stays one level below its leaf roots. A single gate of 674 sinks
# hung three levels deep and set the insertion delay of core_clk. Clones of
# 64 sinks would give the lane region more gates than one feed level takes.
# Every gate and clone is placed at the centroid of its own sinks.
set clone_count 0
foreach inst [leaf_gates] {
  set sinks [input_loads [[$inst findITerm GCLK] getNet]]
  if {[llength $sinks] == 0} {
    continue
  }
  set count  [expr {([llength $sinks] + $tree_gate_sinks - 1) / $tree_gate_sinks}]
  set groups [split_sinks $sinks $count]
  while {[tcl::mathfunc::max {*}[lmap group $groups {llength $group}]] > $tree_gate_sinks} {
    set groups [split_sinks $sinks [incr count]]
  }

  # A gate whose sinks lie on both sides of a queue strip pair gets a copy on
  # each side. The skid buffer's gates, centred between the two queue
  # channels, drove their wires round the strips and set the insertion delay
  # at 2.83 ns on the global routes.
  set groups [concat {*}[lmap group $groups {split_at_gaps $group}]]

  set suffix 0
  foreach group [lrange $groups 1 end] {
    set name [$inst getName]_clone_[incr suffix]
    while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_gclk] ne "NULL"} {
      set name [$inst getName]_clone_[incr suffix]
    }
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set output [new_net ${name}_gclk]
    [$clone findITerm GCLK] connect $output
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    lassign [centroid $group] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clone_count
  }
  lassign [centroid [lindex $groups 0]] x y
  $inst setLocation $x $y
}
puts "leaf gate clones: $clone_count"

detailed_placement

# ------------------------------------------------------------------ trunk
# The root buffer sits inside the core below the core_clk pin. Each region
# and the ungated flops get their own chain of buffers from it, laid along
# an L from the root, down first and then across.
set pin_box    [[$block findBTerm core_clk] getBBox]
set core       [$block getCoreArea]
set root_x     [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y     [expr {[$core yMax] - round($trunk_root_inset * $dbu)}]

set ungated_sinks {}
foreach iterm [$root_net getITerms] {
  if {![string match *u_clock_control.u_gate_* [[$iterm getInst] getName]]} {
    lappend ungated_sinks $iterm
  }
}

set trunk_net  [new_net core_clk_trunk]
set trunk_nets [list $trunk_net]
trunk_buffer trunk_root $trunk_buffer_cell $root_net $trunk_net $root_x $root_y

set branch_ends [dict create]
foreach branch [concat $trunk_regions ungated] {
  if {$branch eq "ungated"} {
    lassign [centroid $ungated_sinks] end_x end_y
    set loads $ungated_sinks
  } else {
    set gate [$block findInst u_clock_control.u_gate_$branch.u_cell]
    set loads [list [$gate findITerm CLK]]
    lassign [[lindex $loads 0] getAvgXY] found end_x end_y
  }
  set drop   [expr {abs($root_y - $end_y)}]
  set length [expr {$drop + abs($end_x - $root_x)}]
  set count  [expr {max(1, int(ceil(double($length) / ($trunk_spacing * $dbu))))}]
  set input  $trunk_net
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$length * ($index + 0.5) / $count}]
    if {$along <= $drop} {
      set x $root_x
      set y [expr {round($root_y + ($end_y < $root_y ? -$along : $along))}]
    } else {
      set x [expr {round($root_x + ($end_x < $root_x ? -1 : 1) * ($along - $drop))}]
      set y $end_y
    }
    set output [new_net trunk_${branch}_${index}_net]
    trunk_buffer trunk_${branch}_$index $trunk_buffer_cell $input $output $x $y
    lappend trunk_nets $output
    set input $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  dict set branch_ends $branch $input
  puts [format "branch %-7s %6.0f um  %d buffers" $branch [expr {double($length) / $dbu}] $count]
}
detailed_placement

# Pad each region's chain next to its gate until the gate's clock arrives
# within the tuning window. The window is a quarter of the specification's
# tolerance, to leave room for routing.
set_propagated_clock [all_clocks]
foreach region $trunk_regions {
  set gate_clock u_clock_control.u_gate_$region.u_cell/CLK
  for {set pad 0} {$pad < $trunk_max_pads} {incr pad} {
    estimate_parasitics -placement
    set latency [clock_arrival $gate_clock max]
    if {$latency >= $trunk_gate_latency - $trunk_tune_window} {
      break
    }
    pad_branch [[$block findInst u_clock_control.u_gate_$region.u_cell] findITerm CLK] trunk_${region}_pad$pad
  }
  puts [format "gate %-7s root-to-gate %.3f ns after %d pads" $region $latency $pad]
}
detailed_placement

# ------------------------------------------------------------------ trunk wiring rule
set trunk_widths   {}
set trunk_spacings {}
foreach name $trunk_layers {
  set layer [[ord::get_db_tech] findLayer $name]
  lappend trunk_widths   $name [expr {2.0 * [$layer getWidth] / $dbu}]
  lappend trunk_spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name trunk_2w2s -width $trunk_widths -spacing $trunk_spacings
set trunk_rule [$block findNonDefaultRule trunk_2w2s]
foreach net $trunk_nets {
  $net setNonDefaultRule $trunk_rule
}

# ------------------------------------------------------------------ trees
set tree_count 0

# pix_clk and hclk get a strong root at the centroid of their sinks, which
# also feeds their leaf gates.
set port_roots {}
foreach clock {pix_clk hclk} {
  set port_net [[$block findBTerm $clock] getNet]
  set loads    [input_loads $port_net]
  set root     [new_net ${clock}_root_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root
  }
  lassign [centroid $loads] x y
  trunk_buffer ${clock}_root $tree_root_cell $port_net $root $x $y
  lappend port_roots $root
}

# Each leaf gate gets a shallow tree below a root buffer beside it. Its
# clock pin is taken off here and fed again from the top of the register
# tree, since the gate delay would otherwise come on top of a full tree.
set leaf_feeds [dict create]
foreach inst [leaf_gates] {
  set clock_pin [$inst findITerm CLK]
  dict lappend leaf_feeds [[$clock_pin getNet] getName] $clock_pin
  $clock_pin disconnect

  set output [$inst findITerm GCLK]
  set sinks  [input_loads [$output getNet]]
  foreach iterm $sinks {
    $iterm disconnect
  }

  # A gate drives two roots where that saves a level below them. More roots
  # load the gate too much.
  set count [llength $sinks]
  set roots 1
  if {[tree_levels [expr {($count + 1) / 2}]] < [tree_levels $count]} {
    set roots 2
  }
  lassign [$output getAvgXY] found x y
  set offset 6
  foreach group [split_sinks $sinks $roots] {
    set cell $tree_buffer_cell
    if {[llength $group] > $tree_fanout ** 2} {
      set cell $tree_root_cell
    }
    set root [new_net leaf_root_[incr tree_count]_net]
    trunk_buffer leaf_root_$tree_count $cell [$output getNet] $root [expr {$x - $offset * $dbu}] $y
    incr offset 6
    build_tree $root $group
  }
}
puts "leaf gates: [llength [concat {*}[dict values $leaf_feeds]]], tree buffers: $tree_count"
detailed_placement

# ------------------------------------------------------------------ queue macro branch
# Where the build sets a latency target for the queue macros' clock pins,
# those pins leave the queue region's register tree for a branch of their
# own from the regional gate's output, ahead of the region root, so that
# the balance holds them earlier than the flops: the macros launch the read
# paths, whose clock-to-output time binds the period. The capture registers
# stay on the register tree, since they launch the lane search stage.
set queue_branch {}
if {$queue_clock_target ne ""} {
  set queue_root [lindex $region_roots [lsearch -exact $trunk_regions queue]]
  set queue_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $queue_sram} {
      continue
    }
    foreach name {A_CLK B_CLK} {
      set iterm [$inst findITerm $name]
      if {[$iterm getNet] ne $queue_root} {
        error "[$inst getName]/$name is not on the queue region's root net"
      }
      lappend queue_pins $iterm
    }
  }
  if {[llength $queue_pins] != 8} {
    error "[llength $queue_pins] queue macro clock pins found, 8 expected"
  }
  foreach iterm $queue_pins {
    $iterm disconnect
  }
  # The branch's root is a strong buffer beside the gate, as the region
  # root is, since the gate cell cannot drive the wire to the macros (a
  # root at the pins' centroid put the pins 0.4 ns after the flops on the
  # global routes), and a buffer at each pair of macros drives its pins.
  set gate_out [[$block findInst u_clock_control.u_gate_queue.u_cell] findITerm GCLK]
  set branch   [new_net tree_queue_root_net]
  lassign [$gate_out getAvgXY] found x y
  set branch_root [trunk_buffer tree_queue_root $tree_root_cell [$gate_out getNet] $branch [expr {$x - 12 * $dbu}] $y]
  set pair 0
  foreach group [split_sinks $queue_pins 2] {
    set output [new_net tree_queue_[incr pair]_net]
    lassign [centroid $group] x y
    trunk_buffer tree_queue_$pair $tree_root_cell $branch $output $x $y
    foreach iterm $group {
      $iterm connect $output
    }
  }
  if {$queue_tree_target ne ""} {
    set queue_branch [list [list [$branch_root findITerm A] $queue_pins $queue_tree_target]]
  }
  puts "queue macro branch: [llength $queue_pins] pins, routed target $queue_clock_target ns, tree stage target '$queue_tree_target'"
}

# Register trees start at each region root, at the ungated tap and at the
# two port roots, and take the SRAM clock pins like any flop. The leaf gate
# feeds of a root keep as many of its top loads as they need for a single
# level, and at least two are left to the register tree. These trees are
# built here, not by clock_tree_synthesis, which laid 8 to 10 levels below a
# region root and gave the SRAM pins a shallow tree of their own, 0.6 ns
# early.
set tree_roots [concat $region_roots [list [dict get $branch_ends ungated]] $port_roots]
foreach net $tree_roots {
  set sinks [input_loads $net]
  foreach iterm $sinks {
    $iterm disconnect
  }
  set feeds 0
  if {[dict exists $leaf_feeds [$net getName]]} {
    set gates [llength [dict get $leaf_feeds [$net getName]]]
    set feeds [expr {min(($gates + $tree_fanout - 1) / $tree_fanout, $tree_fanout - 2)}]
  }
  build_tree $net $sinks [expr {$tree_fanout - $feeds}]
  puts [format "tree %-24s %5d sinks  %3d leaf gate feeds" [$net getName] [llength $sinks] $feeds]
}
set_propagated_clock [all_clocks]

# Leaf gates hang on a feed tree beside the register tree.
dict for {name clock_pins} $leaf_feeds {
  set net  [$block findNet $name]
  set used [llength [input_loads $net]]
  build_tree $net $clock_pins [expr {$tree_fanout - $used}]
}
detailed_placement

# ------------------------------------------------------------------ balance
# core_clk aims at the leaf latency, the other clocks at their own latest
# point.
set pad_count 0
balance_clock core_clk [concat $region_roots [list [dict get $branch_ends ungated]]] $tree_leaf_latency tree_pad placement $queue_branch
balance_clock pix_clk [list [[$block findBTerm pix_clk] getNet]] 1e9 tree_pad placement
balance_clock hclk    [list [[$block findBTerm hclk] getNet]]    1e9 tree_pad placement
detailed_placement

# ------------------------------------------------------------------ repair
# The trunk and the trees are held through repair only, since global_connect
# passes over a dont_touch cell.
set trunk_cells [get_cells {trunk_* region_root_* leaf_root_* tree_* pix_clk_root hclk_root}]
set_dont_touch $trunk_cells

# Port budgets follow the built tree, so the SDC is read again now.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

# The leaf gates and their clones moved to their sinks above, which
# stretched their enable and test nets past the limits that placement repair
# met. scan_en is a constant in the functional SDC and repair passes over
# constant nets, so its case analysis is lifted for this repair only.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold  -hold_margin  $cts_hold_margin
run_hooks cts_after_repair

unset_dont_touch $trunk_cells

detailed_placement
optimize_mirroring
check_placement -verbose

# Tree, pad and repair buffers come without supply connections.
global_connect
write_db $build_dir/4_cts.odb

# ------------------------------------------------------------------ reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/cts_setup.txt
report_checks -path_delay min -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/cts_hold.txt

set handle [open $report_dir/cts_summary.txt w]
puts $handle [format "%-16s %10.3f" "wns (ns)"  [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "%-16s %10.3f" "tns (ns)"  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "%-16s %10.3f" "hold (ns)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $handle
puts [exec cat $report_dir/cts_summary.txt]
