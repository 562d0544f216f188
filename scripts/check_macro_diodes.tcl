# ==============================================================================
# check_macro_diodes.tcl : diffusion beside each SRAM input and each gate
#                          that an SRAM output drives, in the final database
# ==============================================================================
# The flow gives each SRAM input, and each gate input that an SRAM output
# drives, its driver or a diode within the flow's reach
# (flow/macro_diodes.tcl). Where a crowded row put the diode further off,
# or an SRAM input's own tie cell stands further off, the pin passes and is
# listed with its distance; a pin with neither within reach, no diode on
# its net and no tie of its own fails. The ratio itself is judged on the
# GDS (scripts/check_antenna_gds.py).
#
# The check also states the antenna fault report's target, a diode beside
# each such pin, which the flow does not meet: the summary line counts the
# pins without a diode of their own within the reach, the pins without
# any diode on their net, and the pins whose nearest driver or diode lies
# beyond the reach, with the farthest. These figures inform; the pass or
# fail rule is the one above.

source flow/settings.tcl
source flow/macro_diodes.tcl

set database [from_env RLW_DIODE_DB $build_dir/6_final.odb]
set report   [from_env RLW_DIODE_REPORT $report_dir/macro_diodes.txt]

if {![file exists $database]} {
  puts "FAIL  input $database is missing"
  exit 1
}
read_db $database

set lines {}
set missing 0
set far 0
set farthest 0.0
set pins 0
set no_own 0
set no_diode 0
set beyond 0
set beyond_max 0.0
foreach entry [macro_diode_distances] {
  lassign $entry name near distance tie
  incr pins
  if {$distance < 0 || $distance > $macro_diode_reach} {
    incr no_own
  }
  if {$distance < 0} {
    incr no_diode
  }
  if {$near < 0 || $near > $macro_diode_reach} {
    incr beyond
    set beyond_max [expr {max($beyond_max, $near)}]
  }
  if {$near >= 0 && $near <= $macro_diode_reach} {
    continue
  }
  if {$tie} {
    incr far
    lappend lines [format "far tie   %-60s tie   %8.1f um" $name $near]
    set farthest [expr {max($farthest, $near)}]
  } elseif {$distance < 0} {
    incr missing
    lappend lines [format "no diode  %-60s driver %8.1f um" $name $near]
  } else {
    incr far
    lappend lines [format "far diode %-60s diode %8.1f um" $name $distance]
    set farthest [expr {max($farthest, $distance)}]
  }
}
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [join $lines \n]
close $handle

if {$pins == 0} {
  puts "FAIL  macro diodes          no SRAM pin found in $database"
  exit 1
}
puts [format "%-4s  %-24s %d pins, %d without a diode or driver within %.0f um; %d with a diode or tie further off, farthest %.1f um (%s)" \
  [expr {$missing ? "FAIL" : "PASS"}] "macro diodes" $pins $missing $macro_diode_reach $far $farthest $report]
puts [format "INFO  diode of its own        %d of %d pins without a diode within %.0f um (%d with no diode on the net); %d with the nearest driver or diode beyond %.0f um, farthest %.1f um" \
  $no_own $pins $macro_diode_reach $no_diode $beyond $macro_diode_reach $beyond_max]
exit [expr {$missing ? 1 : 0}]
