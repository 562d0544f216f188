# ==============================================================================
# path_report.tcl : the queue read path and the lane search path of a build
# ==============================================================================

# Reports, at the slow corner on the routed database and its extraction
# with maximum RC, the worst setup path through the queue macros' read data
# (the read path, into the capture registers) and the worst through the
# capture registers' outputs (the lane search path), each with its slack and
# its launch clock latency (late) and capture clock latency (early, as the
# check uses it), less the period. The period is the build's
# (RLW_BUILD_SETTINGS), so a database can be timed at another grade's
# period. An input that is missing or a path that is not found fails.

source flow/settings.tcl

set database   [from_env RLW_PATH_DB   $build_dir/6_final.odb]
set parasitics [from_env RLW_PATH_SPEF $build_dir/6_final_slow.spef]
set report     [from_env RLW_PATH_REPORT $report_dir/read_lane_paths.txt]

proc stop {text} {
  puts "FAIL  $text"
  puts "PATH REPORT FAIL"
  exit 1
}

foreach file [list $database $parasitics] {
  if {![file exists $file]} {
    stop "input $file is missing"
  }
}

source flow/corners.tcl
read_stage $database {slow}
read_spef $parasitics

set classes [list \
  read [list -through [get_pins -hierarchical {u_row_queue.*.u_macro/A_DOUT* u_row_queue.*.u_macro/B_DOUT*}]] \
  lane [list -through [get_pins {u_row_queue.capture_*/Q}]]]

file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "# $database at core_clk [format %.3f $core_period_ns] ns, slow corner, maximum RC"
foreach {name through} $classes {
  set detail [file rootname $report]_$name.txt
  report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3 {*}$through -no_line_splits > $detail
  set in [open $detail]
  set text [read $in]
  close $in
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end] ||
      ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    stop "no $name path found"
  }
  # The clock pin lines of the launch and the capture register, whose time
  # is the clock's arrival there.
  set times {}
  foreach line [split $text \n] {
    if {[regexp {^\s+-?[0-9.]+\s+(-?[0-9.]+) \^ (\S+)/(CLK|A_CLK|B_CLK) } $line -> time pin]} {
      lappend times $time
    }
  }
  if {[llength $times] != 2} {
    stop "$name path: [llength $times] register clock pins read, 2 expected"
  }
  lassign $times launch capture
  set capture [expr {$capture - $core_period_ns}]
  set line [format "%-5s slack %+.3f ns  launch clock %.3f ns  capture clock %.3f ns  %s -> %s" $name $slack $launch $capture $start $end]
  puts $line
  puts $handle $line
}
close $handle
puts "PATH REPORT DONE"
