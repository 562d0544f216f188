# ==============================================================================
# skew_pads.tcl : clock pads for early core_clk sinks, routed
# ==============================================================================

# The balance on global routes leaves small leaves early once routed: two
# lane flops on a leaf of their own came at 1.879 ns against a latest sink
# of 2.527 ns on the base of run signoff-14, 0.048 ns over the skew limit.
# On the extracted routed database, every core_clk sink that arrives more
# than the skew limit less a margin before the latest sink gets pads in
# front of it, one chain for each clock net, then only the touched nets
# and the trunk are routed again. A database within the limit passes
# through unchanged.

source flow/settings.tcl
set_thread_count $thread_count
file mkdir $report_dir

# ------------------------------------------------------------------ read
source flow/corners.tcl
source flow/route_setup.tcl
source flow/electrical.tcl
source flow/eco_lib.tcl
source eco/eco_lib.tcl
set database [from_env RLW_SKEW_IN  $build_dir/5_3_rounds.odb]
set output   [from_env RLW_SKEW_OUT $build_dir/5_4_skew.odb]
set base     $build_dir/skew_pads
extract_apart $database $base
read_stage $database {slow fast}
read_corner_spefs $base {slow fast}
route_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set skew_limit  0.6
set skew_margin 0.03
set pad_delay   0.06

# Latest rising arrival of core_clk at a clock pin, propagated.
proc arrival {pin} {
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  set found ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ core_clk \^ \(clock prop\)} [$path tag]]} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  return $found
}

# ------------------------------------------------------------------ early sinks
sta::worst_slack_cmd max
set sinks {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set time [arrival $pin]
  if {$time ne ""} {
    lappend sinks [list $time $pin]
  }
}
if {![llength $sinks]} {
  error "no core_clk sink has a propagated arrival"
}
set sinks    [lsort -real -index 0 $sinks]
set earliest [lindex $sinks 0 0]
set latest   [lindex $sinks end 0]
set bound    [expr {$latest - $skew_limit + $skew_margin}]
set summary  [list [format "before   core_clk %.3f to %.3f ns, skew %.3f ns, %d sinks" \
  $earliest $latest [expr {$latest - $earliest}] [llength $sinks]]]

# Early pins by the clock net that drives them, with the delay each lacks.
set groups [dict create]
foreach sink $sinks {
  lassign $sink time pin
  if {$earliest >= $latest - $skew_limit || $time >= $bound} {
    break
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  dict lappend groups [$net getName] [list $iterm [expr {$bound - $time}]]
}

# ------------------------------------------------------------------ pads
if {![dict size $groups]} {
  write_db $output
  write_lines $report_dir/skew_pads.txt $summary
  puts [join $summary \n]
  exit
}

set places [instance_places]
set pins   [net_pins]
set clock_cells [get_cells {trunk_* region_root_* leaf_root_* tree_* route_pad_* pix_clk_root hclk_root}]
set_dont_touch $clock_cells
remove_fillers
global_route -start_incremental
set pad_count 0
dict for {net_name members} $groups {
  set lacking 0.0
  set loads {}
  set x 0
  set y 0
  foreach member $members {
    lassign $member iterm need
    set lacking [expr {max($lacking, $need)}]
    lappend loads [sta_pin $iterm]
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set location [list [expr {double($x) / [llength $members] / $dbu}] [expr {double($y) / [llength $members] / $dbu}]]
  set net_arg [sta_net [$block findNet $net_name]]
  set count [expr {int(ceil($lacking / $pad_delay))}]
  for {set index 0} {$index < $count} {incr index} {
    set name skew_pad_[incr pad_count]
    insert_buffer -buffer_cell $trunk_pad_cell -net $net_arg -load_pins $loads \
      -location $location -buffer_name $name -net_name ${name}_net
    set net_arg ${name}_net
  }
  lappend summary [format "pads     %d on %s for %d sinks, %.3f ns lacking" $count $net_name [llength $members] $lacking]
}
legalize_changed $places
global_route -end_incremental
unset_dont_touch $clock_cells

# ------------------------------------------------------------------ route
set touched [touched_nets $places $pins]
lassign [route_again $touched $report_dir/skew_pads_drc.rpt] routed trunk
lappend summary [format "cells %d new; nets routed again %d (%d trunk); markers %d; route %.1f min" \
  [dict get $cells_changed new] $routed $trunk $route_markers $route_minutes]
write_db $output
write_lines $report_dir/skew_pads.txt $summary
puts [join $summary \n]
