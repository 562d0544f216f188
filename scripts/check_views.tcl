# ==============================================================================
# check_views.tcl : rlw_engine hand-off views against the flat layout
# ==============================================================================

# Each Liberty view is instanced alone in a wrapper and timed against the
# netlist with the same corner's SPEF. Both sessions take the mode's clocks,
# case analysis and output load from its hand-off SDC, and get propagated
# clocks, a zero delay on every port relative to its own clock, no driving
# cell, derate or uncertainty, and the three clocks as asynchronous groups.
# The worst setup and hold slack of every port (input to register, register
# to output, input to output) must then agree within 2% of the port clock's
# period. The LEF is held to the netlist's ports and the agreed layers.
#
# Run with sta from the project root: sta -no_init -no_splash -exit scripts/check_views.tcl

source flow/settings.tcl

set views_dir    [from_env RLW_VIEWS_DIR $build_dir/views]
set work_dir     [from_env RLW_VIEWS_CHECK_WORK $build_dir/views_check]
set session      [from_env RLW_VIEWS_SESSION ""]
set modes        [from_env RLW_VIEWS_MODES {func shift}]
set corners      [from_env RLW_VIEWS_CORNERS {slow typ fast}]
set tolerance    0.02
set signal_pin_layers {Metal2 Metal3}
set supply_pin_layers {TopMetal1}
set obstruction_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# ------------------------------------------------------------------ netlist ports
# {name direction} of every port bit of the netlist's top module.
proc netlist_ports {netlist} {
  set handle [open $netlist]
  set ports {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);} $line -> direction high low names]} {
      foreach name [split [string map {" " ""} $names] ,] {
        if {$high eq ""} {
          lappend ports [list $name $direction]
        } else {
          for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            lappend ports [list "$name\[$bit\]" $direction]
          }
        }
      }
    }
    if {[regexp {^\s*(wire|assign|sg13g2_|RM_|endmodule)} $line]} break
  }
  close $handle
  return $ports
}

# ------------------------------------------------------------------ SDC reading
# Clocks, port clocks, case analysis and output loads of a hand-off SDC.
proc read_mode_sdc {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle

  set mode [dict create clocks {} port_clocks {} cases {} loads {}]
  foreach line [split $text \n] {
    if {[regexp {^create_clock -name (\S+) -period ([0-9.]+) \[get_ports \{([^\}]+)\}\]} $line -> name period port]} {
      dict set mode clocks $name [list $period $port]
    } elseif {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> kind clock port]} {
      dict set mode port_clocks $port $clock
    } elseif {[regexp {^set_case_analysis (\S+) \[get_ports \{([^\}]+)\}\]$} $line -> value port]} {
      dict set mode cases $port $value
    } elseif {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{([^\}]+)\}\]$} $line -> load port]} {
      dict set mode loads $port $load
    }
  }
  if {![dict size [dict get $mode clocks]] || ![dict size [dict get $mode port_clocks]]} {
    error "$file: no clock or no port delay could be read"
  }
  return $mode
}

# ==============================================================================
# Timing session
# ==============================================================================

if {$session ne ""} {
  lassign $session kind mode corner
  set constraints [read_mode_sdc $views_dir/rlw_engine.$mode.sdc]

  # ---------------------------------------------------------------- read
  if {$kind eq "view"} {
    read_liberty $views_dir/rlw_engine_${mode}_$corner.lib
    read_verilog $work_dir/rlw_engine_wrapper.v
    link_design rlw_engine_wrapper
  } else {
    read_liberty [set cell_lib_$corner]
    foreach lib [set sram_libs_$corner] {
      read_liberty $lib
    }
    read_verilog $views_dir/rlw_engine.v
    link_design rlw_engine
    read_spef $views_dir/rlw_engine_$corner.spef

    # Only drivers without a load, such as the unread SRAM outputs, may lack
    # parasitics.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    foreach line [split $annotation \n] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} continue
      set pin [get_pins -quiet $name]
      if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
        set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] - 1 : 0}]
      } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
        set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] : 0}]
      } else {
        set loads 1
      }
      if {$loads > 0} {
        error "$name has a load but no parasitics in rlw_engine_$corner.spef"
      }
    }
  }

  # ---------------------------------------------------------------- constraints
  set groups {}
  dict for {name clock} [dict get $constraints clocks] {
    lassign $clock period port
    create_clock -name $name -period $period [get_ports $port]
    lappend groups -group [get_clocks $name]
  }
  set_propagated_clock [all_clocks]
  set_clock_groups -asynchronous {*}$groups

  dict for {port value} [dict get $constraints cases] {
    set_case_analysis $value [get_ports $port]
  }
  dict for {port load} [dict get $constraints loads] {
    set_load $load [get_ports $port]
  }
  dict for {port clock} [dict get $constraints port_clocks] {
    if {[dict exists $constraints cases $port]} continue
    if {[get_property [get_ports $port] direction] eq "input"} {
      set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
    } else {
      set_output_delay 0 -clock [get_clocks $clock] [get_ports $port]
    }
  }

  # ---------------------------------------------------------------- slack
  # Worst slack of the paths that start or end at the port, or none.
  proc port_slack {object delay} {
    set side [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
    set worst none
    foreach path_end [find_timing_paths $side $object -path_delay $delay -group_path_count 4] {
      set slack [get_property $path_end slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
    return $worst
  }

  dict for {port clock} [dict get $constraints port_clocks] {
    if {[dict exists $constraints cases $port]} continue
    set object [get_ports $port]
    puts "SLACK $port $clock [port_slack $object max] [port_slack $object min]"
  }
  exit 0
}

# ==============================================================================
# Driver
# ==============================================================================

file mkdir $work_dir
set failed 0

proc result {label text passed} {
  puts [format "%-28s %-66s %s" $label $text [expr {$passed ? "PASS" : "FAIL"}]]
  if {!$passed} {
    set ::failed 1
  }
}

# ------------------------------------------------------------------ presence
set views [list rlw_engine.gds rlw_engine.lef rlw_engine.v rlw_engine_pg.v]
foreach corner $corners {
  lappend views rlw_engine_$corner.spef
}
foreach mode $modes {
  lappend views rlw_engine.$mode.sdc
  foreach corner $corners {
    lappend views rlw_engine_${mode}_$corner.lib
  }
}
foreach view $views {
  set path $views_dir/$view
  if {![file exists $path] || [file size $path] == 0} {
    result $view "missing or empty" 0
  }
}

# ------------------------------------------------------------------ LEF
set lef_checked 0
if {[file exists $views_dir/rlw_engine.lef] && [file exists $views_dir/rlw_engine_pg.v]} {
  set lef_checked 1
  set handle [open $views_dir/rlw_engine.lef]
  set lef [read $handle]
  close $handle

  set width ""
  set height ""
  set pins {}
  set obstructions {}
  set section ""
  set layer ""
  foreach line [split $lef \n] {
    if {[regexp {^  SIZE ([0-9.]+) BY ([0-9.]+) ;} $line -> width height]} continue
    if {[regexp {^  PIN (\S+)} $line -> name]} {
      set section pin
      dict set pins $name {SIGNAL {}}
    } elseif {[regexp {^  OBS} $line]} {
      set section obs
    } elseif {[regexp {^  END} $line]} {
      set section ""
    } elseif {$section eq "pin" && [regexp {USE (\w+) ;} $line -> use]} {
      dict set pins $name [list $use {}]
    } elseif {[regexp {LAYER (\S+) ;} $line -> layer]} {
      if {$section eq "obs"} {
        lappend obstructions $layer
      }
    } elseif {$section eq "pin" && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      lassign [dict get $pins $name] use shapes
      dict set pins $name [list $use [lappend shapes [list $layer $x0 $y0 $x1 $y1]]]
    }
  }

  set ports [netlist_ports $views_dir/rlw_engine_pg.v]
  set missing {}
  foreach port $ports {
    if {![dict exists $pins [lindex $port 0]]} {
      lappend missing [lindex $port 0]
    }
  }
  set extra [expr {[dict size $pins] - ([llength $ports] - [llength $missing])}]
  result "LEF pins" "[dict size $pins] pins for [llength $ports] ports, [llength $missing] missing, $extra extra" \
    [expr {![llength $missing] && $extra == 0 && [llength $ports] > 0}]

  set misplaced {}
  dict for {name pin} $pins {
    lassign $pin use shapes
    set allowed [expr {$use in {POWER GROUND} ? $supply_pin_layers : $signal_pin_layers}]
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      set on_edge [expr {$x0 == 0 || $y0 == 0 || $x1 == $width || $y1 == $height}]
      if {$layer ni $allowed || ($use eq "SIGNAL" && !$on_edge)} {
        lappend misplaced $name
      }
    }
  }
  result "LEF pin layers" "signals on edge in $signal_pin_layers, supplies in $supply_pin_layers, [llength [lsort -unique $misplaced]] off" \
    [expr {![llength $misplaced] && [dict size $pins] > 0}]
  result "LEF obstructions" "on [join $obstructions {, }]" \
    [expr {$obstructions eq $obstruction_layers && ![string match "*TopMetal2*" $lef]}]
} else {
  result "LEF" "LEF or power netlist missing" 0
}

# ------------------------------------------------------------------ timing
# The wrapper instances the block under its own port names.
set netlist $views_dir/rlw_engine.v
set wrapped 0
if {[file exists $netlist]} {
  set handle [open $netlist]
  set header {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend header [list $direction $range $name]
    }
    if {[regexp {^\s*(wire|assign|sg13g2_|RM_)} $line]} break
  }
  close $handle
  set names [lmap port $header {lindex $port 2}]
  set wrapper [list "module rlw_engine_wrapper ([join $names {, }]);"]
  foreach port $header {
    lappend wrapper "  [lindex $port 0] [lindex $port 1][lindex $port 2];"
  }
  lappend wrapper "  rlw_engine u_block ([join [lmap name $names {string cat ".$name" "($name)"}] {, }]);" "endmodule"
  set handle [open $work_dir/rlw_engine_wrapper.v w]
  puts $handle [join $wrapper \n]
  close $handle
  set wrapped [expr {[llength $header] > 0}]
}

proc run_session {kind mode corner} {
  set log $::work_dir/${kind}_${mode}_$corner.log
  set ::env(RLW_VIEWS_SESSION) [list $kind $mode $corner]
  set status [catch {exec sta -no_init -no_splash -threads 2 -exit scripts/check_views.tcl >& $log}]
  unset ::env(RLW_VIEWS_SESSION)
  set slacks {}
  set handle [open $log]
  foreach line [split [read $handle] \n] {
    if {[regexp {^SLACK (\S+) (\S+) (\S+) (\S+)$} $line -> port clock setup hold]} {
      dict set slacks $port [list $clock $setup $hold]
    }
  }
  close $handle
  if {$status} {
    return -code error "$kind session failed, see $log"
  }
  return $slacks
}

foreach mode $modes {
  if {![file exists $views_dir/rlw_engine.$mode.sdc]} continue
  set periods {}
  dict for {name clock} [dict get [read_mode_sdc $views_dir/rlw_engine.$mode.sdc] clocks] {
    dict set periods $name [lindex $clock 0]
  }
  foreach corner $corners {
    set view rlw_engine_${mode}_$corner.lib
    if {!$wrapped || ![file exists $views_dir/$view] || ![file exists $views_dir/rlw_engine_$corner.spef]} continue
    if {[catch {
      set flat  [run_session flat $mode $corner]
      set model [run_session view $mode $corner]
    } message]} {
      result $view $message 0
      continue
    }

    set worst -1.0
    set where ""
    set compared 0
    set unmatched {}
    dict for {port flat_slack} $flat {
      lassign $flat_slack clock flat_setup flat_hold
      if {![dict exists $model $port]} {
        lappend unmatched $port
        continue
      }
      lassign [dict get $model $port] -> model_setup model_hold
      foreach check {setup hold} flat_value [list $flat_setup $flat_hold] model_value [list $model_setup $model_hold] {
        set flat_timed  [expr {[string is double -strict $flat_value] && abs($flat_value) < 1e20}]
        set model_timed [expr {[string is double -strict $model_value] && abs($model_value) < 1e20}]
        if {!$flat_timed && !$model_timed} continue
        if {$flat_timed != $model_timed} {
          lappend unmatched "$port $check"
          continue
        }
        incr compared
        set share [expr {abs($flat_value - $model_value) / [dict get $periods $clock]}]
        if {$share > $worst} {
          set worst $share
          set where [list $port $check [expr {abs($flat_value - $model_value)}] [dict get $periods $clock]]
        }
      }
    }
    if {$compared == 0} {
      result $view "no port path could be compared" 0
      continue
    }
    lassign $where port check difference period
    result $view [format "%4d checks, worst %.3f ns (%.2f%% of %.3f) %s %s" \
      $compared $difference [expr {100 * $worst}] $period $port $check] \
      [expr {$worst <= $tolerance && ![llength $unmatched]}]
    if {[llength $unmatched]} {
      puts "  timed on one side only: [join [lrange $unmatched 0 9] {, }]"
    }
  }
}

puts [expr {$failed ? "VIEWS FAIL" : "VIEWS PASS"}]
exit $failed
