# ==============================================================================
# trunk_report.tcl : rlw_engine regional gate latency and enable slack
# ==============================================================================

source flow/settings.tcl

set corner     [from_env RLW_TRUNK_CORNER    slow]
set database   [from_env RLW_TRUNK_DB        $build_dir/6_final.odb]
set slow_spef  [from_env RLW_TRUNK_SPEF_SLOW $build_dir/6_final_slow.spef]
set fast_spef  [from_env RLW_TRUNK_SPEF_FAST $build_dir/6_final_fast.spef]
set verdict    [expr {$corner eq "fast" ? "TRUNK REPORT FAST CORNER" : "TRUNK REPORT"}]
set failures   0
set lines      {}

proc report {status text} {
  set line [format "%-5s %s" $status $text]
  lappend ::lines $line
  puts $line
}

proc judge {passed text} {
  if {!$passed} {
    incr ::failures
  }
  report [expr {$passed ? "PASS" : "FAIL"}] $text
}

proc stop {text} {
  puts "FAIL  input $text"
  puts "$::verdict FAIL"
  exit 1
}

# ------------------------------------------------------------------ read
if {$corner ni {slow fast}} {
  stop "corner $corner is neither slow nor fast"
}
foreach file [list $database $slow_spef $fast_spef] {
  if {![file exists $file]} {
    stop "$file is missing"
  }
}

# One corner a session, with that corner's Liberty and sign-off's SPEF.
file delete $report_dir/trunk_report.txt
source flow/corners.tcl
read_stage $database [list $corner]
read_spef [set ${corner}_spef]
sta::worst_slack_cmd max

set block [ord::get_db_block]
foreach region $trunk_regions {
  set name u_clock_control.u_gate_$region.u_cell
  if {[$block findInst $name] eq "NULL" || [sta::find_pin $name/GATE] eq "NULL"} {
    stop "regional gate $name is missing"
  }
}

# ------------------------------------------------------------------ fast corner
if {$corner eq "fast"} {
  foreach region $trunk_regions {
    set name u_clock_control.u_gate_$region.u_cell
    set ends [find_timing_paths -path_delay min -to [get_pins $name/GATE]]
    if {[llength $ends] == 0} {
      stop "$name/GATE has no hold path"
    }
    set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
    judge [expr {$slack >= 0.0}] [format "%-8s enable hold      %.3f ns  (fast corner, at least 0)" $region $slack]
  }
  puts "$verdict [expr {$failures > 0 ? "FAIL" : "PASS"}]"
  exit [expr {$failures > 0}]
}

# ------------------------------------------------------------------ clock network
# Every sink below a clock net, through buffers, inverters and clock gates,
# each with the regional gate that it hangs under, if any. Antenna diodes
# on a clock net are no sinks.
proc trace {net region} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set below  $region
    if {[regexp {u_clock_control\.u_gate_(\w+)\.u_cell} [$inst getName] -> name]} {
      set below $name
    }
    if {$master eq $::antenna_diode} {
      continue
    }
    if {$master eq $::clock_gate_cell} {
      lappend found {*}[trace [[$inst findITerm GCLK] getNet] $below]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[trace [$output getNet] $below]
        }
      }
    } elseif {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend found [list $iterm $region]
    }
  }
  return $found
}

# Latest rising arrival of the clock at a pin, with the late derate.
proc arrival {name clock} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return ""
  }
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  set found ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# ------------------------------------------------------------------ flops by region
set root [$block findBTerm core_clk]
if {$root eq "NULL" || [$root getNet] eq "NULL"} {
  stop "clock port core_clk is missing"
}
set flops [dict create]
set macros [dict create]
foreach sink [trace [$root getNet] ""] {
  lassign $sink iterm region
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict incr macros $region
  } else {
    dict incr flops $region
  }
}

# ------------------------------------------------------------------ regional gates
set latency_target    1.0
set latency_tolerance 0.2
foreach region $trunk_regions {
  set name u_clock_control.u_gate_$region.u_cell

  set latency [arrival $name/CLK core_clk]
  if {$latency eq ""} {
    stop "$name/CLK has no core_clk arrival"
  }
  judge [expr {abs($latency - $latency_target) <= $latency_tolerance}] \
    [format "%-8s root-to-gate     %.3f ns  (%.1f +- %.1f)" $region $latency $latency_target $latency_tolerance]

  set launches {}
  foreach pin [get_fanin -to [get_pins $name/GATE] -startpoints_only -flat] {
    set time [arrival [get_full_name $pin] core_clk]
    if {$time ne ""} {
      lappend launches $time
    }
  }
  if {[llength $launches] == 0} {
    stop "$name/GATE is launched by no core_clk flop"
  }
  set launch [tcl::mathfunc::max {*}$launches]
  report INFO [format "%-8s enable launch    %.3f ns  (%.3f after the gate, launching flops %d)" \
    $region $launch [expr {$launch - $latency}] [llength $launches]]

  # The budget is what the clock edges and the check leave to the enable
  # path, counted from the launching flop's clock pin.
  set ends [find_timing_paths -path_delay max -to [get_pins $name/GATE]]
  if {[llength $ends] == 0} {
    stop "$name/GATE has no setup path"
  }
  set end        [lindex $ends 0]
  set start      [get_full_name [[[$end path] start_path] pin]]
  set start_time [arrival [regsub {/[^/]+$} $start /CLK] core_clk]
  if {$start_time eq ""} {
    stop "the enable of $name starts at $start, not at a core_clk flop"
  }
  set slack  [sta::time_sta_ui [$end slack]]
  set budget [expr {[sta::time_sta_ui [$end data_required_time]] - $start_time}]
  set delay  [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start_time}]
  judge [expr {$slack >= 0.0}] \
    [format "%-8s enable setup     %.3f ns  (budget %.3f, path %.3f)" $region $slack $budget $delay]

  if {![dict exists $flops $region]} {
    stop "no flop hangs under $name"
  }
  set sram_pins [expr {[dict exists $macros $region] ? [dict get $macros $region] : 0}]
  report INFO [format "%-8s flops behind     %d  (SRAM clock pins %d)" $region [dict get $flops $region] $sram_pins]
}

# ------------------------------------------------------------------ gated share
set total 0
set gated 0
dict for {region count} $flops {
  incr total $count
  if {$region ne ""} {
    incr gated $count
  }
}
set share [expr {100.0 * $gated / $total}]
judge [expr {$share >= 90.0}] [format "core_clk gated flops      %.1f %%  (at least 90, %d of %d)" $share $gated $total]

# ------------------------------------------------------------------ fast corner session
# Hold is timed in a second openroad session on the fast corner alone, and
# its judged lines are taken into this report.
set ::env(RLW_TRUNK_CORNER)    fast
set ::env(RLW_TRUNK_DB)        $database
set ::env(RLW_TRUNK_SPEF_SLOW) $slow_spef
set ::env(RLW_TRUNK_SPEF_FAST) $fast_spef
catch {exec openroad -exit -no_init -threads $thread_count scripts/trunk_report.tcl 2>@1} output
file mkdir $report_dir
set handle [open $report_dir/trunk_report_fast.log w]
puts $handle $output
close $handle

set fast_verdict ""
set hold_lines   0
foreach line [split $output \n] {
  if {[regexp {^(PASS|FAIL) } $line]} {
    if {[string match FAIL* $line]} {
      incr failures
    }
    if {[string match "* enable hold *" $line]} {
      incr hold_lines
    }
    lappend lines $line
    puts $line
  }
  regexp {^TRUNK REPORT FAST CORNER (PASS|FAIL)$} $line -> fast_verdict
}
if {$fast_verdict eq "" || $hold_lines != [llength $trunk_regions]} {
  judge 0 "fast corner session gave $hold_lines of [llength $trunk_regions] hold figures"
}

# ------------------------------------------------------------------ verdict
set handle [open $report_dir/trunk_report.txt w]
puts $handle [join $lines \n]
close $handle

if {$failures > 0} {
  puts "TRUNK REPORT FAIL: $failures figures missed"
  exit 1
}
puts "TRUNK REPORT PASS"
