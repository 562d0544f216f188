# ==============================================================================
# clock_lib.tcl : rlw_engine clock tree building and balancing procedures
# ==============================================================================

# Clock sinks below a net, through every clock gate.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Input pins on a net, clock pins of the loads among them.
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Clock gates other than the four regional gates, of every clock.
proc leaf_gates {} {
  set gates {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::clock_gate_cell && ![string match *u_clock_control.u_gate_* [$inst getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Latest rising arrival of a propagated clock at a pin, in ns.
proc clock_arrival {pin_name side} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set paths  [$vertex path_iterator rise $side]
  set found  ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "*(clock prop)*" [$path tag]]} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# One trunk buffer between two nets, placed at a point in dbu.
proc trunk_buffer {name cell input_net output_net x y} {
  set master [[ord::get_db] findMaster $cell]
  set inst   [odb::dbInst_create $::block $master $name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# A pad buffer just ahead of a load pin, which moves the load onto a new net.
proc pad_branch {load_iterm name} {
  set old_net [$load_iterm getNet]
  set new_net [new_net ${name}_net]
  $load_iterm disconnect
  $load_iterm connect $new_net
  lassign [$load_iterm getAvgXY] found x y
  trunk_buffer $name $::trunk_pad_cell $old_net $new_net [expr {$x - 4 * $::dbu}] $y
  lappend ::trunk_nets $new_net
}

# Sinks split by recursive bisection of their bounding box into a given
# number of groups of equal size.
proc split_sinks {sinks count} {
  if {$count <= 1 || [llength $sinks] <= 1} {
    return [list $sinks]
  }
  set keyed {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend keyed [list $iterm $x $y]
  }
  set xs [lmap entry $keyed {lindex $entry 1}]
  set ys [lmap entry $keyed {lindex $entry 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $keyed]
  set left_count [expr {$count / 2}]
  set split [expr {int(round(double([llength $sinks]) * $left_count / $count))}]

  # Sinks on both sides of a macro are split at the gap instead, since no
  # vertical layer crosses the SRAM strips and a buffer between them drives
  # its wires round the strips' ends.
  set widest 0
  set gap_at 0
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set gap_at $index
    }
  }
  if {$widest > $::tree_split_gap * $::dbu} {
    set split $gap_at
    set left_count [expr {max(1, min($count - 1, int(round(double($count) * $split / [llength $sorted]))))}]
  }
  set left  [lmap entry [lrange $sorted 0 [expr {$split - 1}]] {lindex $entry 0}]
  set right [lmap entry [lrange $sorted $split end] {lindex $entry 0}]
  return [concat [split_sinks $left $left_count] [split_sinks $right [expr {$count - $left_count}]]]
}

# Buffer levels that build_tree puts below a root for a number of sinks.
proc tree_levels {count} {
  set levels 0
  set reach  $::tree_fanout
  while {$count > $reach} {
    incr levels
    set reach [expr {$reach * $::tree_fanout}]
  }
  return $levels
}

# A tree of the fewest levels that the fanout limit allows, one buffer at
# the centroid of each group, and at most limit loads on the top net. A
# buffer that spans more than tree_wide_span gets the strong cell. The sinks
# must be free of any net.
proc build_tree {net sinks {limit 8}} {
  set count [llength $sinks]
  set limit [expr {max(1, $limit)}]
  if {$count <= $limit} {
    foreach iterm $sinks {
      $iterm connect $net
    }
    return
  }
  set capacity $::tree_fanout
  while {($count + $capacity - 1) / $capacity > $limit} {
    set capacity [expr {$capacity * $::tree_fanout}]
  }

  # A split at a gap can leave a group over capacity, which would cost a
  # level. More groups are taken while the limit allows.
  set number [expr {($count + $capacity - 1) / $capacity}]
  set groups [split_sinks $sinks $number]
  while {[tcl::mathfunc::max {*}[lmap group $groups {llength $group}]] > $capacity && $number < $limit} {
    set groups [split_sinks $sinks [incr number]]
  }

  # Where the build asks for it (tree_split_groups), a group whose sinks lie
  # on both sides of a gap is split there too, while the limit allows: a
  # bisection that ends on one group leaves it spanning the gap, and its
  # buffer then drives a wire round the SRAM strips.
  if {$::tree_split_groups} {
    set parts [concat {*}[lmap group $groups {split_at_gaps $group}]]
    if {[llength $parts] <= $limit} {
      set groups $parts
    }
  }
  foreach group $groups {
    set xs {}
    set ys {}
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set cell $::tree_buffer_cell
    if {[llength $group] > $::tree_fanout || $span > $::tree_wide_span * $::dbu} {
      set cell $::tree_root_cell
    }
    set index  [incr ::tree_count]
    set output [new_net tree_${index}_net]
    lassign [centroid $group] x y
    trunk_buffer tree_$index $cell $net $output $x $y
    build_tree $output $group $::tree_fanout
  }
}

# Pad points of a tree: each leaf gate clock pin, each SRAM clock pin on a
# net of its own and the top buffer of each subtree that drives flops only.
# A point is listed with the sinks whose arrival it moves.
proc gated_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::antenna_diode} {
      continue
    }
    if {$master eq $::clock_gate_cell} {
      lappend sinks {*}[gated_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {^sg13g2_buf} $master]} {
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[gated_sinks [$output getNet]]
      }
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Returns {pure flops points}: pure when only buffers and flops lie below.
# An SRAM pin that shares its net with flops counts as one of them.
proc pad_points {net} {
  set pure   1
  set flops  {}
  set points {}
  set shared 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isBlock] && ![regexp {^sg13g2_(buf|slgcp)} [$master getName]]} {
      set shared 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::antenna_diode} {
      continue
    }
    if {$master eq $::clock_gate_cell} {
      set pure 0
      lappend points [list $iterm [gated_sinks [[$inst findITerm GCLK] getNet]]]
    } elseif {[[$inst getMaster] isBlock] && !$shared} {
      set pure 0
      lappend points [list $iterm [list $iterm]]
    } elseif {[regexp {^sg13g2_buf} $master]} {
      set output [$inst findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      lassign [pad_points [$output getNet]] below_pure below_flops below_points
      if {$below_pure} {
        lappend points [list $iterm $below_flops]
        lappend flops {*}$below_flops
      } else {
        set pure 0
        lappend points {*}$below_points
      }
    } else {
      lappend flops $iterm
    }
  }
  return [list $pure $flops $points]
}

# Mean late arrival over at most 16 sinks spread through the list.
proc point_mean {sinks} {
  set count [llength $sinks]
  set step  [expr {max(1, $count / 16)}]
  set total 0.0
  set found 0
  for {set index 0} {$index < $count} {incr index $step} {
    set iterm [lindex $sinks $index]
    set time  [clock_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" max]
    if {$time ne ""} {
      set total [expr {$total + $time}]
      incr found
    }
  }
  return [expr {$found ? $total / $found : ""}]
}

# Points of the trees below some root nets, each with the sinks it moves.
proc tree_points {roots} {
  set points {}
  foreach net $roots {
    lassign [pad_points $net] pure flops below
    if {$pure} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend points [list [[$driver getInst] findITerm A] $flops]
      }
    } else {
      lappend points {*}$below
    }
  }
  return $points
}

# Every early point of a clock gets one pad a round, until it is within the
# window below the target. The target is the latest point, at most the
# ceiling, fixed in the first round, since a pad is longer than the window
# and the latest point would otherwise climb with every round. After global
# routing each round is routed incrementally and judged on the new routes.
# Extra points, each {pin sinks target}, aim at a target of their own and
# do not set the common one.
proc balance_clock {clock roots ceiling prefix stage {extra {}}} {
  set points [tree_points $roots]
  set common [llength $points]
  set aims   [lrepeat $common ""]
  foreach entry $extra {
    lassign $entry iterm sinks aim
    lappend points [list $iterm $sinks]
    lappend aims $aim
  }
  set padded_total 0
  for {set round 0} {$round < $::tree_max_pads} {incr round} {
    if {$stage eq "placement"} {
      estimate_parasitics -placement
    } else {
      estimate_parasitics -global_routing
    }
    set means {}
    foreach point $points {
      lappend means [point_mean [lindex $point 1]]
    }
    set known [lsearch -all -inline -not -exact [lrange $means 0 [expr {$common - 1}]] ""]
    if {[llength $known] == 0} {
      error "balance: no point of $clock has a propagated arrival"
    }
    set latest [tcl::mathfunc::max {*}$known]
    if {$round == 0} {
      set target [expr {min($latest, $ceiling)}]
    }
    if {$stage ne "placement"} {
      global_route -start_incremental
    }
    set padded 0
    foreach point $points mean $means aim $aims {
      if {$aim eq ""} {
        set aim $target
      }
      if {$mean ne "" && $mean < $aim - $::tree_balance_window} {
        pad_branch [lindex $point 0] ${prefix}_$::pad_count
        incr ::pad_count
        incr padded
      }
    }
    if {$stage ne "placement"} {
      detailed_placement
      global_route -end_incremental
    }
    puts [format "balance %-8s round %2d  points %3d  target %.3f  earliest %.3f  latest %.3f  padded %3d" \
      $clock $round $common $target [tcl::mathfunc::min {*}$known] $latest $padded]
    foreach point [lrange $points $common end] mean [lrange $means $common end] aim [lrange $aims $common end] {
      if {$mean ne ""} {
        set mean [format %.3f $mean]
      }
      puts [format "balance %-8s round %2d  point %s  target %.3f  mean %s" $clock $round \
        [[[lindex $point 0] getInst] getName] $aim $mean]
    }
    incr padded_total $padded
    if {$padded == 0} {
      break
    }
  }
  return $padded_total
}

# Groups of sinks with no gap wider than tree_split_gap between them, in x or
# in y, where each side of a gap holds at least a fanout's worth of sinks.
proc split_at_gaps {sinks} {
  set keyed [lmap iterm $sinks {concat [list $iterm] [lrange [$iterm getAvgXY] 1 2]}]
  foreach axis {1 2} {
    set sorted [lsort -integer -index $axis $keyed]
    for {set index $::tree_fanout} {$index <= [llength $sorted] - $::tree_fanout} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$gap > $::tree_split_gap * $::dbu} {
        set below [lmap entry [lrange $sorted 0 [expr {$index - 1}]] {lindex $entry 0}]
        set above [lmap entry [lrange $sorted $index end] {lindex $entry 0}]
        return [concat [split_at_gaps $below] [split_at_gaps $above]]
      }
    }
  }
  return [list $sinks]
}

# A build's own hook may replace these procedures after they are defined.
run_hooks clock_lib
