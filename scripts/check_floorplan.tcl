# ==============================================================================
# check_floorplan.tcl : placed rlw_engine against floorplan and scan targets
# ==============================================================================

source flow/settings.tcl

# ------------------------------------------------------------------ targets
# The outline is fixed at RTL freeze. The die area and core aspect limits
# come from the limits file, and utilization is reported as it results.
set target_halo           20.0
set target_queue_channel  80.0
set target_queue_gap      20.0
set target_fifo_channel   80.0

# Chain i runs from scan_in[i] to scan_out[i] on this clock.
set target_chains {
  0 core_clk
  1 core_clk
  2 core_clk
  3 core_clk
  4 core_clk
  5 core_clk
  6 pix_clk
  7 hclk
}

set database         [from_env RLW_CHECK_DB $build_dir/3_place.odb]
set floorplan_report $report_dir/floorplan.txt
set order_report     $report_dir/scan_order.txt

set failures 0
proc result {passed name detail} {
  puts [format "%-4s  %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

# ------------------------------------------------------------------ inputs
foreach file [list $database $floorplan_report $order_report $limits_file] {
  if {![file readable $file]} {
    result 0 "input" "$file is missing"
  }
}
if {$failures > 0} {
  exit 1
}

read_db $database
set block [ord::get_db_block]
set tech  [[$block getDb] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set core    [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die     [$block getDieArea]

set site       [[lindex [$block getRows] 0] getSite]
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]

# ------------------------------------------------------------------ outline
proc limit_of {text figure bound} {
  if {[regexp "figure\\s*=\\s*\"$figure\"\[^\\\[\]*?$bound\\s*=\\s*(\[0-9.\]+)" $text -> value]} {
    return $value
  }
  return ""
}
set handle [open $limits_file]
set limits [read $handle]
close $handle
set die_limit    [limit_of $limits die_area_um2 max]
set aspect_min   [limit_of $limits core_aspect min]
set aspect_max   [limit_of $limits core_aspect max]

set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set aspect      [expr {$core_width / $core_height}]
set die_area    [expr {[um [$die dx]] * [um [$die dy]]}]
if {$die_limit eq "" || $aspect_min eq "" || $aspect_max eq ""} {
  result 0 "outline limits" "$limits_file lacks die_area_um2 or core_aspect"
} else {
  result [expr {$die_area <= $die_limit}] "die area" [format "%.0f um2, at most %.0f" $die_area $die_limit]
  result [expr {$aspect >= $aspect_min && $aspect <= $aspect_max}] "core aspect" \
    [format "%.4f (%.2f x %.2f um), %.2f to %.2f" $aspect $core_width $core_height $aspect_min $aspect_max]
}

# The frozen outline, rounded up to whole sites and rows as the floorplan
# stage does.
if {[llength $core_outline] != 2} {
  result 0 "frozen outline" "flow settings give no core outline"
} else {
  lassign $core_outline frozen_width frozen_height
  set frozen_width  [expr {ceil($frozen_width / $site_width - 1e-6) * $site_width}]
  set frozen_height [expr {ceil($frozen_height / $row_height - 1e-6) * $row_height}]
  result [expr {abs($core_width - $frozen_width) < 0.01 && abs($core_height - $frozen_height) < 0.01}] "frozen outline" \
    [format "core %.2f x %.2f um, frozen %.2f x %.2f um" $core_width $core_height $frozen_width $frozen_height]
}

set handle [open $floorplan_report]
set report [read $handle]
close $handle
if {[regexp {utilization \(%\)\s+([0-9.]+)} $report -> utilization] && [regexp {flops priced as scan\s+([0-9]+)} $report -> priced]} {
  puts [format "%-4s  %-28s %.1f %% with %d flops priced as scan" INFO "floorplan utilization" $utilization $priced]
} else {
  result 0 "floorplan utilization" "$floorplan_report lacks utilization or scan pricing"
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "%-4s  %-28s %.1f %% (cells %.0f um2, macros %.0f um2)" INFO "placed utilization" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $cell_area $macro_area]

# ------------------------------------------------------------------ macros
proc macro_boxes {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend found [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient] $inst]
    }
  }
  return [lsort -real -index 1 $found]
}

set queues [macro_boxes $queue_sram]
set fifos  [macro_boxes $fifo_sram]
set meshes [macro_boxes $mesh_sram]
set macro_count [expr {[llength $queues] + [llength $fifos] + [llength $meshes]}]
result [expr {[llength $queues] == 4 && [llength $fifos] == 2 && [llength $meshes] == 1}] "macro count" \
  "[llength $queues] queue, [llength $fifos] FIFO, [llength $meshes] mesh"

# Facing strips: the lower one mirrored with its pins up, the upper one in R0
# with its pins down, the planned channel between them.
proc facing_pair {lower upper channel} {
  lassign $lower x0 y0 x1 y1 lower_orient
  lassign $upper u0 v0 u1 v1 upper_orient
  set gap [expr {$v0 - $y1}]
  set ok [expr {$lower_orient eq "MX" && $upper_orient eq "R0" && abs($gap - $channel) <= $::track_pitch_y}]
  return [list $ok [format "%s/%s, channel %.2f um" $lower_orient $upper_orient $gap]]
}

if {[llength $queues] == 4} {
  set offsets {}
  foreach queue $queues {
    lappend offsets [expr {[lindex $queue 0] - $core_x0}]
  }
  set west [tcl::mathfunc::max {*}$offsets]
  result [expr {[tcl::mathfunc::min {*}$offsets] >= -1e-3 && $west <= $track_pitch_x}] "queue strips flush west" \
    [format "within %.2f um of the core edge" $west]

  set details {}
  set ok 1
  foreach {lower upper} $queues {
    lassign [facing_pair $lower $upper $target_queue_channel] pair_ok detail
    # Buffering can split a shared enable net, so the halves are matched by
    # the queue named in their instance paths.
    regsub {_(low|high)\.} [[lindex $lower 5] getName] {.} lower_queue
    regsub {_(low|high)\.} [[lindex $upper 5] getName] {.} upper_queue
    set same_queue [expr {$lower_queue eq $upper_queue}]
    set ok [expr {$ok && $pair_ok && $same_queue}]
    lappend details "$detail[expr {$same_queue ? "" : ", halves of different queues"}]"
  }
  set back_gap [expr {[lindex $queues 2 1] - [lindex $queues 1 3]}]
  set ok [expr {$ok && abs($back_gap - $target_queue_gap) <= $track_pitch_y}]
  result $ok "queue pairs" "[join $details {; }]; back to back [format %.2f $back_gap] um"
}

if {[llength $fifos] == 2} {
  set east [expr {$core_x1 - min([lindex $fifos 0 2], [lindex $fifos 1 2])}]
  lassign [facing_pair [lindex $fifos 0] [lindex $fifos 1] $target_fifo_channel] pair_ok detail
  result [expr {$pair_ok && $east >= -1e-3 && $east <= $track_pitch_x}] "FIFO pair at east edge" \
    [format "%s, within %.2f um of the core edge" $detail $east]
}

if {[llength $meshes] == 1} {
  lassign [lindex $meshes 0] x0 y0 x1 y1 orient
  set south [expr {$y0 - $core_y0}]
  result [expr {$orient eq "MX" && abs($south) <= $track_pitch_y}] "mesh SRAM at south edge" \
    [format "%s, %.2f um from the core edge" $orient $south]
}

# ------------------------------------------------------------------ halos and blockages
# cut_rows leaves no site within the halo, so neither a row nor a cell may
# reach into it.
set intrusions {}
foreach macro [concat $queues $fifos $meshes] {
  lassign $macro x0 y0 x1 y1
  set x0 [expr {$x0 - $target_halo + 0.01}]
  set y0 [expr {$y0 - $target_halo + 0.01}]
  set x1 [expr {$x1 + $target_halo - 0.01}]
  set y1 [expr {$y1 + $target_halo - 0.01}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box xMin]] < $x1 && [um [$box xMax]] > $x0 && [um [$box yMin]] < $y1 && [um [$box yMax]] > $y0} {
      lappend intrusions [$row getName]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    if {[um [$box xMin]] < $x1 && [um [$box xMax]] > $x0 && [um [$box yMin]] < $y1 && [um [$box yMax]] > $y0} {
      lappend intrusions [$inst getName]
    }
  }
}
result [expr {$macro_count == 7 && [llength $intrusions] == 0}] "macro halos" \
  [format "%.0f um around %d macros, %d rows or cells inside%s" $target_halo $macro_count [llength $intrusions] \
    [expr {[llength $intrusions] ? " ([lrange $intrusions 0 2])" : ""}]]

set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set span [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {[$blockage isSoft]} {
    lappend soft $span
  } else {
    lappend hard $span
  }
}

# A blockage matches when it spans the gap or channel exactly in y, and its
# west and east ends lie in the given ranges.
proc blockage_at {boxes y0 y1 west east} {
  foreach box $boxes {
    lassign $box u0 v0 u1 v1
    if {abs($v0 - $y0) <= 0.01 && abs($v1 - $y1) <= 0.01 &&
        $u0 >= [lindex $west 0] && $u0 <= [lindex $west 1] && $u1 >= [lindex $east 0] && $u1 <= [lindex $east 1]} {
      return 1
    }
  }
  return 0
}

if {[llength $queues] == 4 && [llength $fifos] == 2} {
  set queue_right [lindex $queues 0 2]
  set gap_y0 [lindex $queues 1 3]
  set gap_y1 [lindex $queues 2 1]
  set tolerance [expr {$track_pitch_x + 0.01}]
  set hard_ok [blockage_at $hard $gap_y0 $gap_y1 [list -1e9 [expr {$core_x0 + 0.01}]] [list [expr {$queue_right - $tolerance}] 1e9]]
  result $hard_ok "hard blockage between queues" [format "y %.2f to %.2f, %s" $gap_y0 $gap_y1 [expr {$hard_ok ? "present" : "missing"}]]

  set mouths {}
  foreach {lower upper} $queues {
    lappend mouths [blockage_at $soft [lindex $lower 3] [lindex $upper 1] \
      [list [expr {$queue_right - $tolerance}] [expr {$queue_right + $tolerance}]] [list [expr {$queue_right + $tolerance}] 1e9]]
  }
  set fifo_x [lindex $fifos 0 0]
  lappend mouths [blockage_at $soft [lindex $fifos 0 3] [lindex $fifos 1 1] \
    [list -1e9 [expr {$fifo_x - $tolerance}]] [list [expr {$fifo_x - $tolerance}] [expr {$fifo_x + $tolerance}]]]
  result [expr {[lsearch $mouths 0] < 0}] "soft blockages at mouths" \
    "queue channel A [lindex $mouths 0], queue channel B [lindex $mouths 1], FIFO channel [lindex $mouths 2] (1 is present)"
}

# ------------------------------------------------------------------ pins
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set pin_groups {
  stream   west  {s_axis_*}
  pixel    east  {pix_data* pix_valid pix_row_start pix_ready}
  AHB      south {hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp irq}
  test     north {scan_in* scan_out* scan_en test_mode}
  resets   {}    {core_rst_n pix_rst_n hresetn}
  core_clk north {core_clk}
  pix_clk  east  {pix_clk}
  hclk     south {hclk}
}
set reset_sides {core_rst_n north pix_rst_n east hresetn south}

set unassigned {}
set group_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set group ""
  foreach {label side patterns} $pin_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set group $label
        break
      }
    }
    if {$group ne ""} {
      break
    }
  }
  if {$group eq ""} {
    lappend unassigned $name
  } else {
    dict lappend group_pins $group $bterm
  }
}
result [expr {[llength $unassigned] == 0}] "every pin has a side" \
  [expr {[llength $unassigned] ? "no side for [lrange $unassigned 0 4]" : "[llength [$block getBTerms]] ports"}]

foreach {label side patterns} $pin_groups {
  if {![dict exists $group_pins $label]} {
    result 0 "pins $label" "no such port"
    continue
  }
  set wrong {}
  foreach bterm [dict get $group_pins $label] {
    set expected $side
    if {$label eq "resets"} {
      set expected [dict get $reset_sides [$bterm getName]]
    }
    if {[pin_side $bterm] ne $expected} {
      lappend wrong "[$bterm getName] [pin_side $bterm]"
    }
  }
  set count [llength [dict get $group_pins $label]]
  set detail [expr {$label eq "resets" ? "the sides of their domains" : $side}]
  result [expr {[llength $wrong] == 0}] "pins $label" \
    "$count on $detail[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 3]" : ""}]"
}

# Stream pins enter the queue channels, pixel pins and pix_clk the FIFO
# channel, core_clk the north midpoint and hclk the AHB pin span.
if {[llength $queues] == 4 && [llength $fifos] == 2 && [dict exists $group_pins stream] && [dict exists $group_pins pixel] && [dict exists $group_pins pix_clk]} {
  set outside {}
  foreach bterm [dict get $group_pins stream] {
    set y [lindex [pin_centre $bterm] 1]
    if {!(($y > [lindex $queues 0 3] && $y < [lindex $queues 1 1]) || ($y > [lindex $queues 2 3] && $y < [lindex $queues 3 1]))} {
      lappend outside [$bterm getName]
    }
  }
  result [expr {[llength $outside] == 0}] "stream pins in channels" "[llength $outside] outside the queue channels"

  set outside {}
  foreach bterm [concat [dict get $group_pins pixel] [dict get $group_pins pix_clk]] {
    set y [lindex [pin_centre $bterm] 1]
    if {$y <= [lindex $fifos 0 3] || $y >= [lindex $fifos 1 1]} {
      lappend outside [$bterm getName]
    }
  }
  result [expr {[llength $outside] == 0}] "pixel pins at FIFO channel" "[llength $outside] outside the FIFO channel"
}

if {[dict exists $group_pins core_clk] && [dict exists $group_pins hclk] && [dict exists $group_pins AHB]} {
  set middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]
  set clock_x [lindex [pin_centre [$block findBTerm core_clk]] 0]
  result [expr {abs($clock_x - $middle) <= 2 * $track_pitch_x}] "core_clk at north midpoint" \
    [format "x %.2f um, midpoint %.2f um" $clock_x $middle]

  set ahb_x {}
  foreach bterm [dict get $group_pins AHB] {
    lappend ahb_x [lindex [pin_centre $bterm] 0]
  }
  set hclk_x [lindex [pin_centre [$block findBTerm hclk]] 0]
  result [expr {$hclk_x > [tcl::mathfunc::min {*}$ahb_x] && $hclk_x < [tcl::mathfunc::max {*}$ahb_x]}] "hclk among AHB pins" \
    [format "x %.2f um, AHB pins from %.2f to %.2f um" $hclk_x [tcl::mathfunc::min {*}$ahb_x] [tcl::mathfunc::max {*}$ahb_x]]
}

# ------------------------------------------------------------------ layers
set handle [open $limits_file]
set limits [read $handle]
close $handle
if {![regexp {top_layer\s*=\s*"([^"]+)"} $limits -> top_layer] ||
    ![regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> top_supply_layer]} {
  result 0 "layer limits" "$limits_file gives no top_layer or top_supply_layer"
  set top_layer ""
  set top_supply_layer ""
}

proc level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    return 1000
  }
  return [$layer getRoutingLevel]
}

if {$top_layer ne ""} {
  set top_level [level $top_layer]
  set above {}
  foreach layer [concat $signal_layers [list $route_min_layer $route_max_layer $pin_layer_hor $pin_layer_ver]] {
    if {[level $layer] > $top_level} {
      lappend above $layer
    }
  }
  foreach {layer adjustment} [concat $place_adjustment $route_adjustment] {
    if {[level $layer] > $top_level} {
      lappend above $layer
    }
  }
  result [expr {[llength $above] == 0}] "routing layers in settings" \
    "top $route_max_layer, pins $pin_layer_hor and $pin_layer_ver, limit $top_layer[expr {[llength $above] ? ", above: [lsort -unique $above]" : ""}]"

  set above {}
  set supply_pins 0
  set supply_wrong {}
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$supply} {
          incr supply_pins
          if {$layer ne $top_supply_layer} {
            lappend supply_wrong "[$bterm getName] $layer"
          }
        } elseif {[level $layer] > $top_level} {
          lappend above "[$bterm getName] $layer"
        }
      }
    }
  }
  result [expr {[llength $above] == 0}] "signal pin layers" \
    "[llength $above] pins above $top_layer[expr {[llength $above] ? " ([lrange $above 0 2])" : ""}]"
  result [expr {$supply_pins > 0 && [llength $supply_wrong] == 0}] "supply pin layers" \
    "$supply_pins shapes on $top_supply_layer[expr {[llength $supply_wrong] ? ", wrong: [lrange $supply_wrong 0 2]" : ""}]"

  set supply_level [level $top_supply_layer]
  set grid_above {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [$wire getTechVia]
          if {$via eq "NULL"} {
            set via [$wire getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$wire getTechLayer]
        }
        if {[$layer getRoutingLevel] > $supply_level} {
          lappend grid_above "[$net getName] [$layer getName]"
        }
      }
    }
  }
  result [expr {[llength $grid_above] == 0}] "grid layers" \
    "[llength $grid_above] shapes above $top_supply_layer[expr {[llength $grid_above] ? " ([lrange [lsort -unique $grid_above] 0 2])" : ""}]"
}

# ------------------------------------------------------------------ scan flops
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $scan_flop_cell} {
    lappend scan_flops $inst
  } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $master]} {
    lappend plain_flops [$inst getName]
  }
}
result [expr {[llength $scan_flops] > 0 && [llength $plain_flops] == 0}] "scan flops" \
  "[llength $scan_flops] $scan_flop_cell, [llength $plain_flops] other sequential cells[expr {[llength $plain_flops] ? " ([lrange $plain_flops 0 2])" : ""}]"

# The source of a pin's net, through buffers and delay cells: a port, or an
# instance's output pin.
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return {none ""}
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return [list pin $driver]
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {none ""}
}

set ::clock_roots {}
proc clock_root {net} {
  set name [$net getName]
  if {[dict exists $::clock_roots $name]} {
    return [dict get $::clock_roots $name]
  }
  lassign [source_of $net] kind source
  if {$kind eq "port"} {
    set root $source
  } elseif {$kind eq "pin" && [[[$source getInst] getMaster] getName] eq $::clock_gate_cell} {
    set root [clock_root [[[$source getInst] findITerm CLK] getNet]]
  } else {
    set root "?"
  }
  dict set ::clock_roots $name $root
  return $root
}

set off_enable {}
foreach inst $scan_flops {
  lassign [source_of [[$inst findITerm SCE] getNet]] kind source
  if {$kind ne "port" || $source ne "scan_en"} {
    lappend off_enable [$inst getName]
  }
}
result [expr {[llength $off_enable] == 0}] "scan enable" \
  "[expr {[llength $scan_flops] - [llength $off_enable]}] SCE pins on scan_en[expr {[llength $off_enable] ? ", off: [lrange $off_enable 0 2]" : ""}]"

# ------------------------------------------------------------------ chains
# Each flop's SCD names the flop before it, or the chain's scan_in port.
set heads     {}
set successor {}
set broken    {}
foreach inst $scan_flops {
  lassign [source_of [[$inst findITerm SCD] getNet]] kind source
  if {$kind eq "port" && [regexp {^scan_in\[(\d+)\]$} $source -> index]} {
    if {[dict exists $heads $index]} {
      lappend broken "scan_in\[$index\] fans out"
    }
    dict set heads $index $inst
  } elseif {$kind eq "pin" && [[$source getMTerm] getName] eq "Q" && [[[$source getInst] getMaster] getName] eq $scan_flop_cell} {
    set previous [[$source getInst] getName]
    if {[dict exists $successor $previous]} {
      lappend broken "$previous fans out"
    }
    dict set successor $previous $inst
  } else {
    lappend broken "[$inst getName]/SCD from $kind"
  }
}

set tails {}
foreach {index root} $target_chains {
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL"} {
    lappend broken "no scan_out\[$index\]"
    continue
  }
  lassign [source_of [$port getNet]] kind source
  if {$kind eq "pin" && [[$source getMTerm] getName] eq "Q"} {
    dict set tails $index [[$source getInst] getName]
  } else {
    lappend broken "scan_out\[$index\] from $kind"
  }
}

set chains  {}
set visited {}
foreach {index root} $target_chains {
  if {![dict exists $heads $index]} {
    lappend broken "scan_in\[$index\] reaches no flop"
    continue
  }
  set members {}
  set inst [dict get $heads $index]
  while {1} {
    set name [$inst getName]
    if {[dict exists $visited $name]} {
      lappend broken "$name is reached twice"
      break
    }
    dict set visited $name $index
    lappend members $inst
    if {![dict exists $successor $name]} {
      break
    }
    set inst [dict get $successor $name]
  }
  if {![dict exists $tails $index] || [dict get $tails $index] ne [[lindex $members end] getName]} {
    lappend broken "chain $index does not end on scan_out\[$index\]"
  }
  dict set chains $index $members
}
set stray [expr {[llength $scan_flops] - [dict size $visited]}]
if {$stray > 0} {
  lappend broken "$stray flops on no chain"
}

set lengths {}
foreach {index members} $chains {
  lappend lengths [llength $members]
}
result [expr {[dict size $chains] == 8 && [llength $broken] == 0}] "chains" \
  "[dict size $chains] from scan_in to scan_out, lengths [join $lengths /][expr {[llength $broken] ? ", broken: [lrange $broken 0 2]" : ""}]"

set clock_counts {}
set crossing {}
foreach {index root} $target_chains {
  if {![dict exists $chains $index]} {
    continue
  }
  set roots {}
  foreach inst [dict get $chains $index] {
    dict set roots [clock_root [[$inst findITerm CLK] getNet]] 1
  }
  set roots [dict keys $roots]
  if {$roots ne [list $root]} {
    lappend crossing "chain $index on [join $roots ,]"
  }
  dict incr clock_counts [join $roots ,]
}
set counts {}
dict for {root count} $clock_counts {
  lappend counts "$count $root"
}
result [expr {[llength $crossing] == 0 && [dict size $chains] == 8}] "chain clocks" \
  "[join $counts {, }], chain i on its own clock as scan_in\[i\][expr {[llength $crossing] ? ", wrong: [lrange $crossing 0 2]" : ""}]"

# A first stage is followed by its own second stage, so none ends a chain
# and none feeds another flop.
set first_stages 0
set misplaced {}
foreach {index members} $chains {
  set names {}
  foreach inst $members {
    lappend names [$inst getName]
  }
  foreach name $names next [lrange $names 1 end] {
    if {![regexp {\.stage1(\$|\\?\[)} $name]} {
      continue
    }
    incr first_stages
    if {$next eq ""} {
      lappend misplaced "$name ends chain $index"
    } elseif {$next ne [string map {.stage1 .stage2} $name]} {
      lappend misplaced "$name feeds $next"
    }
  }
}
result [expr {$first_stages > 0 && [llength $misplaced] == 0}] "synchronizer first stages" \
  "$first_stages, each followed by its second stage[expr {[llength $misplaced] ? ", wrong: [lrange $misplaced 0 1]" : ""}]"

# The chain list that the shift simulation reads must describe these chains.
set listed {}
set handle [open $order_report]
while {[gets $handle line] >= 0} {
  lassign [split $line " "] index root position name
  dict lappend listed $index $name
}
close $handle
set differ {}
foreach {index members} $chains {
  set names {}
  foreach inst $members {
    lappend names [$inst getName]
  }
  if {![dict exists $listed $index] || [dict get $listed $index] ne $names} {
    lappend differ $index
  }
}
result [expr {[dict size $chains] == 8 && [llength $differ] == 0 && [dict size $listed] == 8}] "chain list" \
  "$order_report[expr {[llength $differ] ? " differs on chains $differ" : " matches"}]"

# ------------------------------------------------------------------ verdict
puts [format "%s: %d failed" [expr {$failures ? "FLOORPLAN CHECK FAIL" : "FLOORPLAN CHECK PASS"}] $failures]
exit [expr {$failures ? 1 : 0}]
