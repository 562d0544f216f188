# ==============================================================================
# clock_report.tcl : rlw_engine clock and trunk figures against targets
# ==============================================================================

source flow/settings.tcl

set database   [from_env RLW_CLOCK_DB   $build_dir/6_final.odb]
# The targets hold at the slow corner; the typical and fast corners are
# reported for chip integration.
set corner     [from_env RLW_CLOCK_CORNER slow]
set parasitics [from_env RLW_CLOCK_SPEF $build_dir/6_final_$corner.spef]
set failures   0

proc judge {passed text} {
  if {$::corner ne "slow"} {
    puts [format "%-5s %s" INFO $text]
    return
  }
  if {!$passed} {
    incr ::failures
  }
  puts [format "%-5s %s" [expr {$passed ? "PASS" : "FAIL"}] $text]
}

proc stop {text} {
  puts "FAIL  input $text"
  puts "CLOCK REPORT FAIL"
  exit 1
}

# ------------------------------------------------------------------ read
if {![file exists $database]} {
  stop "$database is missing"
}
if {$parasitics ni {placement global_routing} && ![file exists $parasitics]} {
  stop "$parasitics is missing"
}

source flow/corners.tcl
read_stage $database [list $corner]

# A placed database is judged on estimated wires, one from the clock tree or
# global route stage on estimates from a fresh global route, and a routed
# one on the slow corner's extracted parasitics with maximum RC.
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  source flow/route_setup.tcl
  route_layers
  if {[catch {global_route -congestion_iterations $route_congestion_iterations} message]} {
    stop "global route failed: $message"
  }
  estimate_parasitics -global_routing
} else {
  read_spef $parasitics
}
sta::worst_slack_cmd max

set block [ord::get_db_block]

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
    } elseif {[[$iterm getMTerm] getSigType] ne "POWER" && [[$iterm getMTerm] getSigType] ne "GROUND"} {
      lappend found [list $iterm $region]
    }
  }
  return $found
}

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

# ------------------------------------------------------------------ domains
# Skew is the spread of late arrivals over every sink, SRAM clock pins
# included.
set insertion_limit 2.7
set skew_limit      0.6
foreach clock {core_clk pix_clk hclk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    stop "clock port $clock is missing"
  }
  set sinks [trace [$port getNet] ""]
  set earliest ""
  set latest   ""
  set macros   0
  set flops    0
  set gated    0
  set missing  0
  foreach sink $sinks {
    lassign $sink iterm region
    set inst [$iterm getInst]
    set time [arrival "[$inst getName]/[[$iterm getMTerm] getName]" $clock]
    if {$time eq ""} {
      incr missing
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      incr macros
    } else {
      incr flops
      if {$region ne ""} {
        incr gated
      }
    }
    if {$earliest eq "" || $time < $earliest} {
      set earliest $time
    }
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  if {$latest eq ""} {
    stop "$clock reaches no timed sink"
  }
  judge [expr {$missing == 0}] [format "%-8s sinks without a propagated arrival  %d of %d" $clock $missing [llength $sinks]]
  judge [expr {$latest <= $insertion_limit}] [format "%-8s insertion delay  %.3f ns  (at most %.1f, %d flops, %d SRAM pins)" $clock $latest $insertion_limit $flops $macros]
  judge [expr {$latest - $earliest <= $skew_limit}] [format "%-8s skew             %.3f ns  (at most %.1f, %.3f to %.3f)" $clock [expr {$latest - $earliest}] $skew_limit $earliest $latest]
  if {$clock eq "core_clk"} {
    set share [expr {100.0 * $gated / $flops}]
    judge [expr {$share >= 90.0}] [format "%-8s gated flops      %.1f %%  (at least 90, %d of %d)" $clock $share $gated $flops]
  }
}

# ------------------------------------------------------------------ queue macros
# The queue macros' clock pins launch the read paths, and the registers
# that capture their read data launch the lane search stage, so both
# latencies are stated, with the target of the queue pins where the build
# sets one.
set queue_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $queue_sram} {
    lappend queue_clocks [$inst getName]/A_CLK [$inst getName]/B_CLK
  }
}
if {[llength $queue_clocks] != 8} {
  stop "[llength $queue_clocks] queue macro clock pins found, 8 expected"
}
proc spread {label pins} {
  set times {}
  foreach name $pins {
    set time [arrival $name core_clk]
    if {$time eq ""} {
      stop "$name has no core_clk arrival"
    }
    lappend times $time
  }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "INFO  core_clk %-18s %.3f to %.3f ns  (%d pins)%s" $label $low $high [llength $pins] \
    [expr {$label eq "queue macro pins" && $::queue_clock_target ne "" ? [format ", target %.3f" $::queue_clock_target] : ""}]]
}
# Read data are followed through at most three levels of logic.
proc capture_registers {inst} {
  set found {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [string match {[AB]_DOUT*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
          continue
        }
        if {[$load findITerm CLK] ne "NULL"} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found [$load getName]/CLK
          }
        } elseif {$level < 3} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return $found
}
set capture_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $queue_sram} {
    lappend capture_clocks {*}[capture_registers $inst]
  }
}
set capture_clocks [lsort -unique $capture_clocks]
if {![llength $capture_clocks]} {
  stop "the queue macros' read data reach no register"
}
spread "queue macro pins" $queue_clocks
spread "capture registers" $capture_clocks

# ------------------------------------------------------------------ regional gates
set latency_target    1.0
set latency_tolerance 0.2
foreach region $trunk_regions {
  set name u_clock_control.u_gate_$region.u_cell
  if {[$block findInst $name] eq "NULL"} {
    stop "regional gate $name is missing"
  }
  set latency [arrival $name/CLK core_clk]
  if {$latency eq ""} {
    stop "$name/CLK has no core_clk arrival"
  }
  judge [expr {abs($latency - $latency_target) <= $latency_tolerance}] \
    [format "%-8s root-to-gate     %.3f ns  (%.1f +- %.1f)" $region $latency $latency_target $latency_tolerance]

  set ends [find_timing_paths -path_delay max -to [get_pins $name/GATE]]
  if {[llength $ends] == 0} {
    stop "$name/GATE has no timed path"
  }
  set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
  judge [expr {$slack >= 0.0}] [format "%-8s enable slack     %.3f ns" $region $slack]
}

# ------------------------------------------------------------------ verdict
if {$failures > 0} {
  puts "CLOCK REPORT FAIL: $failures figures missed"
  exit 1
}
puts "CLOCK REPORT PASS"
