# ==============================================================================
# check_count_bound.tcl : order error count crossing bound
# ==============================================================================

# The two-bit Gray order error count is seen by hclk only if at most three
# core_clk steps fall between two hclk samples. Two samples one hclk period
# apart can show counts launched up to that period plus the path's bound
# apart, so the check takes the bound that the timer applies to each bit's
# path and fails if ceil((hclk period + bound) / core period) exceeds three.
# The netlist and the constraints come from the environment, so a damaged
# copy of the constraints can be checked too.

source flow/settings.tcl

set netlist     [from_env RLW_COUNT_NETLIST $build_dir/1_synth.v]
set constraints [from_env RLW_COUNT_SDC constraints/rlw_engine.func.sdc]

proc stop {text} {
  puts "FAIL  $text"
  puts "COUNT BOUND FAIL"
  exit 1
}

foreach file [list $netlist $constraints] {
  if {![file exists $file]} {
    stop "input $file is missing"
  }
}

# ------------------------------------------------------------------ design
read_liberty $cell_lib_slow
foreach lib $sram_libs_slow {
  read_liberty $lib
}
read_verilog $netlist
link_design $design_name
read_sdc $constraints

set core_period [get_property [get_clocks core_clk] period]
set hclk_period [get_property [get_clocks hclk] period]

# ------------------------------------------------------------------ paths
set sources [get_cells {u_mesh_store.order_error_gray*}]
if {[llength $sources] != 2} {
  stop "expected two order error count flops, found [llength $sources]"
}

set failed 0
foreach source $sources {
  set name [get_full_name $source]
  sta::redirect_string_begin
  report_checks -from $source -to [get_clocks hclk] -fields {}
  set text [sta::redirect_string_end]
  if {![regexp {\n\s*([-0-9.]+)\s+[-0-9.]+\s+max_delay\n} $text -> bound]} {
    stop "$name: no max_delay bound on its path to hclk"
  }
  set steps [expr {int(ceil(($hclk_period + $bound) / $core_period - 1e-9))}]
  set state [expr {$steps <= 3 ? "pass" : "FAIL"}]
  puts [format "%-5s %-44s bound %6.3f ns  core %6.3f  hclk %6.3f  steps %d" \
          $state $name $bound $core_period $hclk_period $steps]
  if {$steps > 3} {
    set failed 1
  }
}

if {$failed} {
  puts "COUNT BOUND FAIL"
  exit 1
}
puts "COUNT BOUND PASS"
