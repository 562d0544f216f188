# ==============================================================================
# synth.tcl : rlw_engine synthesis to the sg13g2 slow library
# ==============================================================================

yosys -import
source flow/settings.tcl
package require json

file mkdir $build_dir $report_dir

# ------------------------------------------------------------------ read
read_liberty -lib $cell_lib_slow
foreach lib $sram_libs_slow {
  read_liberty -lib $lib
}

set handle [open $design_json]
set design [json::json2dict [read $handle]]
close $handle

set include_args {}
foreach dir [dict get $design inc] {
  lappend include_args -I $dir
}
read_slang -D SYNTHESIS --ignore-assertions --top $design_name {*}$include_args {*}[dict get $design files]
hierarchy -check -top $design_name

# The seven SRAMs and the four regional gates sit in wrappers. Keep them,
# since their placement and the clock trunk are planned around them.
setattr -set keep 1 t:RM_IHPSG13_* t:$clock_gate_cell
select -assert-count 7 t:RM_IHPSG13_*
select -assert-min 4 t:$clock_gate_cell

# ------------------------------------------------------------------ generic
synth -top $design_name -flatten -noabc -run :check

# Wide load-enabled registers (table entries, settings, slots) get leaf clock
# gates below their regional gate, because an enable mux on each of several
# thousand flops costs more cells than the function. Their test pins are
# tied low here and joined to scan_en in the floorplan stage.
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $leaf_gate_min_flops
select -assert-none t:\$_DLATCH* t:\$_SR_* t:\$dlatch t:\$sr

# Flops are named after their register bits, so equivalence can match them.
splitnets
yosys rename -wire t:*DFF*

# ------------------------------------------------------------------ map
set flop_args {}
foreach cell $flop_dont_use {
  lappend flop_args -dont_use $cell
}
dfflibmap -liberty $cell_lib_slow {*}$flop_args
opt
setundef -zero

set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle

set abc_args {}
foreach cell $synth_dont_use {
  lappend abc_args -dont_use $cell
}
abc -script $abc_script \
    -liberty $cell_lib_slow -constr $constraints -D $abc_clock_ps {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# ------------------------------------------------------------------ check
tee -o $report_dir/synth_check.txt check -mapped
check -assert -mapped
select -assert-none t:\$*
select -assert-none t:sg13g2_dl* t:sg13g2_sdf*
select -assert-count 7 t:RM_IHPSG13_*

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# ------------------------------------------------------------------ cell count
set stat_args [list -liberty $cell_lib_slow]
foreach lib $sram_libs_slow {
  lappend stat_args -liberty $lib
}
tee -q -o $report_dir/synth_stat.txt stat {*}$stat_args
tee -q -o $build_dir/synth_stat.json stat -json {*}$stat_args

set handle [open $build_dir/synth_stat.json]
set stat [json::json2dict [read $handle]]
close $handle
set counts [dict get $stat modules "\\$design_name" num_cells_by_type]

# Cell areas come from the library, since stat -json gives only totals.
set handle [open $cell_lib_slow]
set cell_area {}
set cell ""
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    set cell $name
  } elseif {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.]+)} $line -> area]} {
    dict set cell_area $cell $area
    set cell ""
  }
}
close $handle

set total 0
set buffers 0
set ties 0
set flops 0
set gates 0
set macros 0
set plain_area 0.0
set scan_area 0.0
dict for {type count} $counts {
  incr total $count
  switch -glob -- $type {
    RM_IHPSG13_*    { incr macros $count; continue }
    sg13g2_buf_*    { incr buffers $count; continue }
    sg13g2_tie*     { incr ties $count }
    sg13g2_slgcp_1  { incr gates $count }
    sg13g2_dfrbpq_1 { incr flops $count }
  }
  set area [expr {[dict get $cell_area $type] * $count}]
  set plain_area [expr {$plain_area + $area}]
  if {$type eq $flop_cell} {
    set area [expr {$scan_flop_area * $count}]
  }
  set scan_area [expr {$scan_area + $area}]
}

set handle [open $report_dir/synth_cells.txt w]
puts $handle [format "%-34s %10d" "cells, all" $total]
puts $handle [format "%-34s %10d" "cells, without buffers and ties" [expr {$total - $buffers - $ties - $macros}]]
puts $handle [format "%-34s %10d" "buffers" $buffers]
puts $handle [format "%-34s %10d" "tie cells" $ties]
puts $handle [format "%-34s %10d" "flops ($flop_cell)" $flops]
puts $handle [format "%-34s %10d" "clock gates ($clock_gate_cell)" $gates]
puts $handle [format "%-34s %10d" "SRAM macros" $macros]
puts $handle [format "%-34s %10.0f" "cell area without buffers (um2)" $plain_area]
puts $handle [format "%-34s %10.0f" "same, scan flops at $scan_flop_area (um2)" $scan_area]
close $handle
puts [exec cat $report_dir/synth_cells.txt]
