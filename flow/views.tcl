# ==============================================================================
# views.tcl : rlw_engine hand-off layout, netlist and parasitics
# ==============================================================================

source flow/settings.tcl
set_thread_count $thread_count

set view_dir $build_dir/views
set work_dir $build_dir/views_work
file mkdir $view_dir $work_dir

# ------------------------------------------------------------------ read
read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ------------------------------------------------------------------ copies
file copy -force $build_dir/6_final.gds    $view_dir/rlw_engine.gds
file copy -force $build_dir/6_final.v      $view_dir/rlw_engine.v
file copy -force $build_dir/6_final_pg.v   $view_dir/rlw_engine_pg.v
foreach corner {slow typ fast} {
  file copy -force $build_dir/6_final_$corner.spef $view_dir/rlw_engine_$corner.spef
}

# ------------------------------------------------------------------ abstract
write_abstract_lef -bloat_occupied_layers $work_dir/rlw_engine.abstract.lef

set handle [open $work_dir/rlw_engine.abstract.lef]
set abstract [read $handle]
close $handle

# ------------------------------------------------------------------ obstructions
# The abstract writer covers every occupied layer with one rectangle that
# also covers the pins, which leaves them without access at the chip. Each
# layer is obstructed instead around its pins, kept clear by one pitch.
proc free_intervals {low high taken} {
  set free {}
  set edge $low
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span start end
    if {$start > $edge} {
      lappend free [list $edge $start]
    }
    set edge [expr {max($edge, $end)}]
  }
  if {$edge < $high} {
    lappend free [list $edge $high]
  }
  return $free
}

proc subtract_holes {outline holes} {
  lassign $outline x0 y0 x1 y1
  set cuts [list $x0 $x1]
  foreach hole $holes {
    lappend cuts [lindex $hole 0] [lindex $hole 2]
  }
  set cuts [lsort -integer -unique $cuts]

  set rects {}
  set open {}
  for {set i 0} {$i < [llength $cuts] - 1} {incr i} {
    set left  [lindex $cuts $i]
    set right [lindex $cuts $i+1]
    set taken {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx0 <= $left && $hx1 >= $right} {
        lappend taken [list $hy0 $hy1]
      }
    }
    set spans [free_intervals $y0 $y1 $taken]
    set next {}
    foreach span $spans {
      if {[dict exists $open $span]} {
        dict set next $span [dict get $open $span]
      } else {
        dict set next $span $left
      }
    }
    dict for {span start} $open {
      if {![dict exists $next $span]} {
        lappend rects [list $start [lindex $span 0] $left [lindex $span 1]]
      }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rects [list $start [lindex $span 0] $x1 [lindex $span 1]]
  }
  return $rects
}

set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

set holes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set clear [$layer getPitch]
      dict lappend holes [$layer getName] [list \
        [expr {max([$box xMin] - $clear, [lindex $outline 0])}] \
        [expr {max([$box yMin] - $clear, [lindex $outline 1])}] \
        [expr {min([$box xMax] + $clear, [lindex $outline 2])}] \
        [expr {min([$box yMax] + $clear, [lindex $outline 3])}]]
    }
  }
}

if {![regexp {\n  OBS\n(.*?)\n  END\n} $abstract -> obstruction_text]} {
  error "the abstract from write_abstract_lef holds no OBS section"
}
set units [$block getDefUnits]
set obstruction_lines [list "  OBS"]
foreach {-> layer_name} [regexp -all -inline {LAYER (\S+) ;} $obstruction_text] {
  lappend obstruction_lines "    LAYER $layer_name ;"
  set layer_holes [expr {[dict exists $holes $layer_name] ? [dict get $holes $layer_name] : {}}]
  foreach rect [subtract_holes $outline $layer_holes] {
    lappend obstruction_lines [format "      RECT %s %s %s %s ;" \
      {*}[lmap value $rect {expr {double($value) / $units}}]]
  }
}
lappend obstruction_lines "  END"

# ------------------------------------------------------------------ antenna areas
# The abstract writer leaves out antenna data. Every signal pin gets the
# gate and diffusion area of the cell pins on its net, taken from the kit's
# LEFs, so that the chip's antenna check sees the block's inputs.
set antenna {}
foreach lef [concat [list $cell_lef] $sram_lefs] {
  set master ""
  set pin ""
  set handle [open $lef]
  foreach line [split [read $handle] \n] {
    if {[regexp {^MACRO (\S+)} $line -> master]} continue
    if {[regexp {^\s+PIN (\S+)} $line -> pin]} continue
    if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA ([0-9.]+)} $line -> kind area]} {
      dict set antenna $master $pin $kind [expr {[dict exists $antenna $master $pin $kind]
        ? [dict get $antenna $master $pin $kind] + $area : $area}]
    }
  }
  close $handle
}

set pin_antenna {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set area {GATE 0.0 DIFF 0.0}
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set key [list [$master getName] [[$iterm getMTerm] getName]]
      foreach kind {GATE DIFF} {
        if {[dict exists $antenna {*}$key $kind]} {
          dict set area $kind [expr {[dict get $area $kind] + [dict get $antenna {*}$key $kind]}]
        }
      }
    }
  }
  dict set pin_antenna [$bterm getName] $area
}

# ------------------------------------------------------------------ write
set lines {}
set pin ""
foreach line [split [string map [list "  OBS\n$obstruction_text\n  END\n" "[join $obstruction_lines \n]\n"] $abstract] \n] {
  regexp {^  PIN (\S+)} $line -> pin
  if {[string match "*USE SIGNAL ;" $line] && [dict exists $pin_antenna $pin]} {
    lappend lines $line
    foreach kind {GATE DIFF} {
      set area [dict get $pin_antenna $pin $kind]
      if {$area > 0} {
        lappend lines [format "    ANTENNA%sAREA %.4f ;" $kind $area]
      }
    }
    continue
  }
  if {[string match "  CLASS BLOCK ;" $line]} {
    lappend lines $line "  ORIGIN 0 0 ;"
    continue
  }
  lappend lines $line
}
set handle [open $view_dir/rlw_engine.lef w]
puts -nonewline $handle [join $lines \n]
close $handle

puts "views: wrote [llength [$block getBTerms]] pins, [expr {[llength $obstruction_lines] - 2}] obstruction lines"
