# ==============================================================================
# place.tcl : rlw_engine placement, repair and placed timing
# ==============================================================================

source flow/settings.tcl
set_thread_count $thread_count
file mkdir $report_dir

# ------------------------------------------------------------------ read
source flow/corners.tcl
read_stage $build_dir/2_2_pdn.odb {slow} 0

set_routing_layers -signal $route_min_layer-$route_max_layer
foreach {layer adjustment} $place_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------ global placement
set place_args [list -density $place_density]
if {$place_timing} {
  lappend place_args -timing_driven
}
if {$place_routability} {
  lappend place_args -routability_driven
}
global_placement {*}$place_args

# ------------------------------------------------------------------ SRAM input registers
# A register that drives only SRAM inputs within one channel goes to the
# centre of its pins, which puts each queue's address registers in that
# queue's channel. Registers whose pins lie in two channels stay where the
# placer put them.
set block [ord::get_db_block]
set sram_registers 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Q]
  if {![[$inst getMaster] isSequential] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set macro_pins {}
  set other_loads 0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins $iterm
    } else {
      incr other_loads
    }
  }
  if {[llength $macro_pins] == 0 || $other_loads > 0} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $macro_pins {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$span > $sram_register_span * [$block getDbUnitsPerMicron]} {
    continue
  }
  set sum_x [tcl::mathop::+ {*}$xs]
  set sum_y [tcl::mathop::+ {*}$ys]
  $inst setLocation [expr {$sum_x / [llength $macro_pins]}] [expr {$sum_y / [llength $macro_pins]}]
  incr sram_registers
}
puts "registers moved to their SRAM pins: $sram_registers"

if {$place_after_global ne ""} {
  source $place_after_global
}
run_hooks place_before_repair

# ------------------------------------------------------------------ repair
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports passes over inputs held by case analysis, so the test
# controls get their port buffers here. insert_buffer crashes without
# explicit names.
foreach port {scan_en test_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
    -buffer_name input_$port -net_name ${port}_buffered
}

# scan_en and test_mode are constants under the functional SDC, and design
# repair passes over constant nets, which left scan_en driving every scan
# flop from one buffer. Their trees must still meet the fanout, slew and
# capacitance limits, so the case analysis is lifted for this repair only.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Placed setup repair at the slow corner, ahead of the clock tree, so that
# the long wires from the queue channels into the lanes are sized and
# buffered on their real lengths.
repair_timing -setup -setup_margin $place_setup_margin
run_hooks place_after_repair

# ------------------------------------------------------------------ detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db  $build_dir/3_place.odb
write_def $build_dir/3_place.def

# ------------------------------------------------------------------ placed timing
# Slow corner with the SDC's derates and uncertainty, wires estimated from
# placement.
estimate_parasitics -placement

report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/place_setup.txt
report_checks -path_delay min -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/place_hold.txt
check_setup -verbose > $report_dir/place_check_setup.txt

# Reset recovery and the crossing bounds form groups of their own.
set handle [open $report_dir/place_summary.txt w]
puts $handle [format "%-12s %10s %10s %8s %10s" group "wns (ns)" "tns (ns)" failing "hold (ns)"]
foreach group {core_clk pix_clk hclk asynchronous {path delay}} {
  set worst   ""
  set total   0.0
  set failing 0
  foreach path_end [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 100000 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  set hold ""
  foreach path_end [find_timing_paths -path_delay min -path_group [list $group] -group_path_count 1] {
    set hold [format %.3f [sta::time_sta_ui [$path_end slack]]]
  }
  if {$worst ne ""} {
    set worst [format %.3f $worst]
  }
  puts $handle [format "%-12s %10s %10.3f %8d %10s" $group $worst $total $failing $hold]
}

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set core_area  [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
puts $handle ""
puts $handle [format "%-24s %12d" "placed cells" $cell_count]
puts $handle [format "%-24s %12.0f" "cell area (um2)" $cell_area]
puts $handle [format "%-24s %12.0f" "macro area (um2)" $macro_area]
puts $handle [format "%-24s %12.0f" "core area (um2)" $core_area]
puts $handle [format "%-24s %12.1f" "utilization (%)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $handle
puts [exec cat $report_dir/place_summary.txt]

# ------------------------------------------------------------------ picture
# save_image needs Qt, which runs off-screen in a batch session.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1200 $build_dir/rlw_engine_place.png
