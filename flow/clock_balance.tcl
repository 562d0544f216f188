# ==============================================================================
# clock_balance.tcl : rlw_engine trees balanced again on global routes
# ==============================================================================

source flow/settings.tcl
set_thread_count $thread_count
file mkdir $report_dir

# ------------------------------------------------------------------ read
source flow/corners.tcl
read_stage $build_dir/4_cts.odb {slow}

# ------------------------------------------------------------------ global route
source flow/route_setup.tcl
route_layers
route_globally

# ------------------------------------------------------------------ clock balance
# Placement estimates draw wires straight over the SRAM strips, which no
# vertical layer crosses, so the trees are balanced again on the routes.
# Repair runs in a session of its own, since the pads are odb edits that
# repair_design then refuses (EST-0104).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source flow/clock_lib.tcl

set trunk_nets {}
set pad_count  0
set ungated    ""
foreach inst [$block getInsts] {
  if {[regexp {^trunk_ungated_(\d+)$} [$inst getName] -> index] && ($ungated eq "" || $index > [lindex $ungated 0])} {
    set ungated [list $index [[$inst findITerm X] getNet]]
  }
}
if {$ungated eq ""} {
  error "the ungated trunk branch is missing"
}
set core_roots [list [lindex $ungated 1]]
foreach region $trunk_regions {
  set root [$block findInst region_root_$region]
  if {$root eq "NULL"} {
    error "region_root_$region is missing"
  }
  lappend core_roots [[$root findITerm X] getNet]
}
# The queue macros' branch, where the build gives it a target of its own.
set queue_branch {}
if {$queue_clock_target ne ""} {
  set branch_root [$block findInst tree_queue_root]
  if {$branch_root eq "NULL"} {
    error "tree_queue_root is missing"
  }
  set queue_pins {}
  foreach iterm [gated_sinks [[$branch_root findITerm X] getNet]] {
    if {[[[$iterm getInst] getMaster] getName] eq $queue_sram} {
      lappend queue_pins $iterm
    }
  }
  if {[llength $queue_pins] != 8} {
    error "[llength $queue_pins] queue macro clock pins below tree_queue_root, 8 expected"
  }
  if {$queue_route_target ne ""} {
    set queue_branch [list [list [$branch_root findITerm A] $queue_pins $queue_route_target]]
  }
}
balance_clock core_clk $core_roots $tree_route_latency route_pad global_route $queue_branch
balance_clock pix_clk [list [[$block findBTerm pix_clk] getNet]] 1e9 route_pad global_route
balance_clock hclk    [list [[$block findBTerm hclk] getNet]]    1e9 route_pad global_route

global_connect
write_db $build_dir/4_1_balance.odb
