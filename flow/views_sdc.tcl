# ==============================================================================
# views_sdc.tcl : rlw_engine resolved hand-off constraints of one mode
# ==============================================================================

source flow/settings.tcl
source flow/corners.tcl
set_thread_count $thread_count

set mode     [from_env RLW_VIEW_MODE func]
set mode_sdc constraints/rlw_engine.$mode.sdc
set view_dir $build_dir/views
set work_dir $build_dir/views_work
file mkdir $view_dir $work_dir

# ------------------------------------------------------------------ read
# Both corners are loaded, so that the reference register of each port
# budget is the one nearest the mean arrival at the slow and the fast corner.
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner [set cell_lib_$corner]
  foreach lib [set sram_libs_$corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/6_final.odb
read_corner_spefs $build_dir/6_final {slow fast}

# ------------------------------------------------------------------ exceptions as read
set exception_commands {
  set_case_analysis set_false_path set_max_delay set_min_delay
  set_multicycle_path set_disable_timing set_clock_groups
  create_generated_clock set_clock_sense
}
set recorded {}
proc record_exception {command operation} {
  lappend ::recorded $command
}
foreach command $exception_commands {
  trace add execution $command enter record_exception
}

set ::clock_tree_built 1
read_sdc $mode_sdc

foreach command $exception_commands {
  trace remove execution $command enter record_exception
}

# ------------------------------------------------------------------ reasons
# The reason of an exception is the comment right above it in the mode's
# own constraints, where a variable that the exception reads may be set
# between the two. Statements and calls are paired in file order.
set handle [open $mode_sdc]
set source_lines [split [read $handle] \n]
close $handle

set title ""
set reasons {}
set comment {}
foreach line $source_lines {
  if {$title eq "" && [regexp {^# \S+ : (.*)$} $line -> title]} continue
  if {[regexp {^\s*$} $line] || [regexp {^# [-=]+} $line]} {
    set comment {}
  } elseif {[string index $line 0] eq "#"} {
    lappend comment $line
  } elseif {[regexp {^set \S+ } $line] && [llength $comment]} {
    continue
  } elseif {[lindex [split [string trim $line]] 0] in $exception_commands} {
    if {![llength $comment]} {
      error "$mode_sdc: no reason above '$line'"
    }
    lappend reasons [list [lindex [split [string trim $line]] 0] $comment]
    set comment {}
  } else {
    set comment {}
  }
}
if {[llength $reasons] != [llength $recorded]} {
  error "$mode_sdc: [llength $reasons] exception statements but [llength $recorded] calls"
}

proc object_names {value} {
  set names {}
  foreach item $value {
    if {[regexp {_p_Clock$} $item]} {
      lappend names [get_name $item]
    } elseif {[regexp {_p_(Port|Pin|Instance|Net)$} $item]} {
      lappend names [get_full_name $item]
    } else {
      lappend names $item
    }
  }
  return $names
}

# Key of an exception: command, flags, numbers and the objects of each
# option, with names as write_sdc prints them.
set object_options {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}
proc call_key {words} {
  set key [dict create command [lindex $words 0] flags {} values {} objects {}]
  for {set i 1} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word in $::object_options} {
      incr i
      dict set key objects $word [object_names [lindex $words $i]]
    } elseif {[string match -* $word]} {
      dict lappend key flags $word
    } elseif {[string is double -strict $word]} {
      dict lappend key values [expr {double($word)}]
    } else {
      dict set key objects "" [object_names $word]
    }
  }
  dict set key flags [lsort [dict get $key flags]]
  return $key
}

proc written_key {statement} {
  set command [lindex [split $statement] 0]
  set key [dict create command $command flags {} values {} objects {}]
  set option ""
  set rest [string range $statement [string length $command] end]
  foreach {-> word} [regexp -all -inline {(-\w+|\[get_\w+ \{[^\}]*\}\]|\[get_\w+ [^\]\s]+\]|\d[\d.]*)} $rest] {
    if {$word in $::object_options} {
      set option $word
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      dict lappend key flags $word
    } elseif {[regexp {^\[get_\w+ \{([^\}]*)\}\]$} $word -> name]
              || [regexp {^\[get_\w+ ([^\]\s]+)\]$} $word -> name]} {
      set objects [dict get $key objects]
      dict lappend objects $option $name
      dict set key objects $objects
    } else {
      dict lappend key values [expr {double($word)}]
    }
  }
  dict set key flags [lsort [dict get $key flags]]
  return $key
}

proc keys_match {written call} {
  foreach field {command flags values} {
    if {[dict get $written $field] ne [dict get $call $field]} {
      return 0
    }
  }
  set options [lsort -unique [concat [dict keys [dict get $written objects]] [dict keys [dict get $call objects]]]]
  foreach option $options {
    set shown [expr {[dict exists $written objects $option] ? [dict get $written objects $option] : {}}]
    set asked [expr {[dict exists $call objects $option] ? [dict get $call objects $option] : {}}]
    set common 0
    foreach name $asked {
      if {$name in $shown} {
        set common 1
      }
    }
    if {!$common} {
      return 0
    }
  }
  return 1
}

set calls {}
foreach command $recorded reason $reasons {
  if {[lindex $command 0] ne [lindex $reason 0]} {
    error "$mode_sdc: call '[lindex $command 0]' paired with statement '[lindex $reason 0]'"
  }
  lappend calls [list [call_key $command] [lindex $reason 1]]
}

# ------------------------------------------------------------------ write
write_sdc -no_timestamp $work_dir/rlw_engine.$mode.written.sdc
set handle [open $work_dir/rlw_engine.$mode.written.sdc]
set written [read $handle]
close $handle

set statements {}
set statement ""
foreach line [split $written \n] {
  append statement $line
  if {[string index $line end] eq "\\"} {
    append statement \n
    continue
  }
  lappend statements $statement
  set statement ""
}

set output [list \
  "# [string repeat = 78]" \
  "# rlw_engine.$mode.sdc : $title, resolved" \
  "# [string repeat = 78]" \
  "" \
  "# Written by write_sdc from the final database with propagated clocks and" \
  "# the slow and fast parasitics. Port delays count from the clock pin named" \
  "# by -reference_pin, the register nearest the mean clock arrival. Each" \
  "# exception keeps the reason given for it in the block's own constraints." \
  ""]
set used {}
set header 1
foreach statement $statements {
  if {$header} {
    if {[regexp {^current_design} $statement]} {
      set header 0
    } else {
      continue
    }
  }
  set command [lindex [split $statement] 0]
  if {$command in $exception_commands} {
    set key [written_key [string map [list "\\\n" " "] $statement]]
    set found {}
    set index 0
    foreach call $calls {
      if {[keys_match $key [lindex $call 0]]} {
        lappend used $index
        if {[lindex $call 1] ni $found} {
          lappend found [lindex $call 1]
        }
      }
      incr index
    }
    if {![llength $found]} {
      error "no reason in $mode_sdc for the written exception: $statement"
    }
    foreach comment $found {
      lappend output {*}$comment
    }
  }
  lappend output $statement
}
for {set index 0} {$index < [llength $calls]} {incr index} {
  if {$index ni $used} {
    error "$mode_sdc: exception [dict get [lindex $calls $index 0] command] [dict get [lindex $calls $index 0] objects] is missing from the written constraints"
  }
}

set handle [open $view_dir/rlw_engine.$mode.sdc w]
puts $handle [join $output \n]
close $handle
puts "views: rlw_engine.$mode.sdc with [llength $calls] exceptions and their reasons"
