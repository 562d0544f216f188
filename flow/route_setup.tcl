# ==============================================================================
# route_setup.tcl : rlw_engine routing layers and global route
# ==============================================================================

# The clock range binds only nets that clock no register: the trunk and the
# upper levels of each tree.
set_routing_layers -signal $route_min_layer-$route_max_layer \
  -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# A failed route stops the stage with a summary of its congested tiles.
proc route_globally {} {
  set congestion_file $::report_dir/route_congestion.rpt
  file delete -force $congestion_file
  if {[catch {global_route -congestion_iterations $::route_congestion_iterations \
        -congestion_report_file $congestion_file -verbose} message]} {
    puts "global route failed: $message"

    # Summarize the congested tiles by layer, with the box that holds them.
    set tiles [dict create]
    if {[file exists $congestion_file]} {
      set handle [open $congestion_file]
      while {[gets $handle line] >= 0} {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
          if {![dict exists $tiles $layer]} {
            dict set tiles $layer [list 0 $x0 $y0 $x1 $y1]
          }
          lassign [dict get $tiles $layer] count bx0 by0 bx1 by1
          dict set tiles $layer [list [incr count] [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] \
            [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
        }
      }
      close $handle
    }
    dict for {layer entry} $tiles {
      lassign $entry count x0 y0 x1 y1
      puts [format "congested %-8s %6d tiles  within (%.0f, %.0f) - (%.0f, %.0f) um" $layer $count $x0 $y0 $x1 $y1]
    }
    exit 1
  }
}
