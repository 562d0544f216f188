# ==============================================================================
# settings.tcl : rlw_engine flow settings by stage
# ==============================================================================

# A few settings may be overridden from the environment, so that a scratch
# build can run next to the real one.
proc from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ------------------------------------------------------------------ run
set design_name     rlw_engine
set design_json     [from_env RLW_DESIGN_JSON design.json]
set build_dir       [from_env RLW_BUILD build/rlw_engine]
set report_dir      $build_dir/reports
set thread_count    [from_env RLW_THREADS 4]

set func_sdc        constraints/rlw_engine.func.sdc

# ------------------------------------------------------------------ build
# Settings that follow the build, with the 115 MHz grade's values here. A
# build names a file of its own in RLW_BUILD_SETTINGS, which is sourced at
# the end of this file and sets them again: the core clock's period and the
# bound on crossings and reset ports (both read by the constraints), the
# synthesis target, the clock latency target of the queue macros' clock
# pins once routed (empty: they hang on the register trees like any flop)
# with the targets that the tree stage and the balance on global routes aim
# at for them (empty: no pads at that stage), since the estimates of each
# stage read the branch's long wires differently, the limits file and the
# build's own hook scripts.
set core_period_ns     8.695
set crossing_bound_ns  8.6
set abc_clock_ps       8695
set queue_clock_target {}
set queue_tree_target  {}
set queue_route_target {}

# The specification's limits of this build, which the floorplan check reads
# for the outline.
set limits_file        signoff/rlw_engine.limits.toml

# Scripts of a build's own, each named after the point of a stage that
# sources it (RLW_BUILD_HOOKS, a list of files named POINT.tcl); none here.
set hook_points {place_before_repair place_after_repair clock_lib cts_after_repair grt_after_repair}
set build_hooks [from_env RLW_BUILD_HOOKS ""]
foreach file $build_hooks {
  if {![file exists $file] || [file rootname [file tail $file]] ni $hook_points} {
    error "build hook $file is missing or names no point of $hook_points"
  }
}
proc run_hooks {point} {
  foreach file $::build_hooks {
    if {[file rootname [file tail $file]] eq $point} {
      puts "build hook: $file"
      uplevel #0 [list source $file]
    }
  }
}

# ------------------------------------------------------------------ kit
set kit_dir         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef        $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef        $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Cell timing comes from the open flow's copies of the kit's Liberty
# (revision 0.1.3), which sign-off reads. The kit's own revision 0.1.4 timed
# the same routed path about 1.5% slower.
set cell_lib_dir    [from_env FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib
set cell_lib_slow   $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib_typ    $cell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib_fast   $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib

set sram_cells {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
}
set sram_lefs       {}
set sram_libs_slow  {}
set sram_libs_typ   {}
set sram_libs_fast  {}
foreach cell $sram_cells {
  lappend sram_lefs      $kit_dir/sg13g2_sram/lef/$cell.lef
  lappend sram_libs_slow $kit_dir/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib
  lappend sram_libs_typ  $kit_dir/sg13g2_sram/lib/${cell}_typ_1p20V_25C.lib
  lappend sram_libs_fast $kit_dir/sg13g2_sram/lib/${cell}_fast_1p32V_m55C.lib
}

# Capacitance scale of each corner on the kit's nominal extraction, as
# sign-off extracts the slow corner at maximum and the fast at minimum RC.
set rc_scale {slow 1.12 typ 1.0 fast 0.88}

set queue_sram      RM_IHPSG13_2P_512x32_c2_bm_bist
set fifo_sram       RM_IHPSG13_2P_256x32_c2_bm_bist
set mesh_sram       RM_IHPSG13_1P_512x32_c2_bm_bist

set site_name       CoreSite
set tie_high        {sg13g2_tiehi L_HI}
set tie_low         {sg13g2_tielo L_LO}
set port_buffer     sg13g2_buf_4

# ------------------------------------------------------------------ synthesis
set leaf_gate_min_flops 16
set abc_script      "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
set abc_driver      sg13g2_buf_4
set abc_load_ff     6.0

# The kit's own exclusions, plus hold delay cells and the tri-state drivers.
set synth_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdfbbp_1 sg13g2_dfrbp_2
  sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}

# Every flop maps to sg13g2_dfrbpq_1, whose scan twin is sg13g2_sdfrbpq_1.
set flop_dont_use {
  sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl*
}
set flop_cell       sg13g2_dfrbpq_1
set clock_gate_cell sg13g2_slgcp_1

# ------------------------------------------------------------------ floorplan
set core_utilization  0.56
set core_aspect       1.5
set scan_flop_area    63.5

# Core {width height} in um, fixed at RTL freeze from the scan netlist's
# area at 56%. Empty sizes the core from the synthesized area.
set core_outline      [from_env RLW_CORE_OUTLINE {2023.68 1349.46}]
set core_margin_x     7.68
set core_margin_y     7.56

set macro_halo        20.0
set queue_channel     80.0
set queue_gap         20.0
set fifo_channel      80.0
set mouth_depth       40.0
set corner_avoidance  20.0
set test_pin_span     300.0
set ahb_pin_span      120.0

set track_pitch_x     0.48
set track_pitch_y     0.42
set signal_layers     {Metal1 Metal2 Metal3 Metal4 Metal5}
set strap_tracks      {1.64 2.28}
set pin_layer_hor     Metal3
set pin_layer_ver     Metal2
set pin_size_hor      {0.72 0.20}
set pin_size_ver      {0.20 0.72}
set tie_separation    10.0

# ------------------------------------------------------------------ scan
# Chains by root clock, numbered in this order from scan_in[0].
set scan_flop_cell    sg13g2_sdfrbpq_1
set scan_chains {
  core_clk 6
  pix_clk  1
  hclk     1
}

# ------------------------------------------------------------------ power grid
set rail_width        0.44
set top_strap_width   2.2
set top_strap_pitch   75.6
set top_strap_offset  13.6
set sram_strap_width  1.6
set sram_strap_pitch  24.0
set sram_strap_offset 6.0

# ------------------------------------------------------------------ placement
set place_density     0.60
set place_timing      1
set place_routability 1
set place_setup_margin 0.3
set report_paths      5

# Routing capacity that routability-driven placement assumes. The heavier
# adjustments of the routing stage would make the placer inflate cells.
set place_adjustment {
  Metal2 0.30
  Metal3 0.30
  Metal4 0.15
  Metal5 0.15
}

# Registers that drive only SRAM pins spread over at most this span (um) are
# placed at the centre of their pins.
set sram_register_span 200.0

# Sourced between global placement and repair, where scan chains are
# stitched by location.
set place_after_global flow/scan.tcl

# Per-um wire RC for estimates before extraction (kOhm and pF). The signal
# and clock values and the layer resistances are the open flow's IHP
# platform values; clock nets take Metal4's, since the long upper tree
# levels route on Metal4 and Metal5. The platform's clock value read a
# 1.2 mm lane branch at 0.46 ns against 0.1 ns on the global routes, and
# hold repair at the tree stage then added 3,082 buffers against 781.
set wire_rc_signal    {2.07259e-03 1.73072e-04}
set wire_rc_clock     {6.31424e-04 1.66454e-04}

# Layer capacitances are fitted to the extraction of run signoff-2's routed
# database by scripts/fit_layer_rc.py (least squares of each net's
# extracted capacitance, coupling included, on its routed length per layer,
# 11,988 nets over 50 um, divided by the slow corner's scale of 1.12). The
# platform's Metal5 value, 0.0857 fF/um, was half the fitted 0.182, so long
# nets over the SRAMs read under their limits on the global routes.
set layer_rc {
  Metal2 2.53519e-03 1.489e-04
  Metal3 1.54329e-03 1.673e-04
  Metal4 6.31424e-04 1.463e-04
  Metal5 6.84051e-04 1.815e-04
}

# ------------------------------------------------------------------ routing
set route_min_layer   Metal2
set route_max_layer   Metal5
set route_adjustment {
  Metal2 0.65
  Metal3 0.50
  Metal4 0.15
  Metal5 0.15
}
set route_congestion_iterations 100

# Repair on the global routes. Slew and load margins are percent of each
# limit.
set route_setup_margin  0.0
set route_hold_margin   0.05
set route_slew_margin   20
set route_cap_margin    25

# A net whose global route is longer than detour_ratio times its pin box
# plus detour_excess (um) gets a buffer at the far end of its detour; loads
# within detour_near (um) of the driver stay on it.
set detour_buffer_cell  sg13g2_buf_4
set detour_ratio        2.0
set detour_excess       150.0
set detour_near         100.0

# Repair on the routed database, on its own extraction at both corners.
set eco_setup_margin    0.05
set eco_hold_margin     0.05
set eco_slew_margin     20
set eco_cap_margin      20

set antenna_diode        sg13g2_antennanp
set antenna_iterations   5
set antenna_ratio_margin 20
set antenna_route_rounds 3

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ------------------------------------------------------------------ clock tree
set trunk_regions       {queue mesh lane raster}
set trunk_buffer_cell   sg13g2_buf_8
set trunk_pad_cell      sg13g2_buf_2
set trunk_layers        {Metal4 Metal5}
set trunk_root_inset    10.0
set trunk_spacing       200.0
# Gates are tuned to 0.9 to 1.0 ns on placement estimates, inside the
# specification's 1.0 +- 0.2 ns. Routed trunks come out about 0.07 ns
# faster than the estimate, so a gate accepted lower would near 0.8 ns.
set trunk_gate_latency  0.95
set trunk_tune_window   0.05
set trunk_max_pads      12

# Trees below the trunk. The kit's fanout limit of 8 holds on clock nets
# too. A buffer whose sinks span more than tree_wide_span (um) gets the root
# cell, and sinks with a gap of more than tree_split_gap (um) between them
# get separate buffers. A leaf gate of more sinks than tree_gate_sinks is
# cloned. Early subtrees are padded up to the leaf latency (ns) at the tree
# stage and up to the route latency on the global routes. The route latency
# lies about 0.15 ns below the latest leaf path, because a padded subtree is
# judged by its mean and its latest flop arrives up to 0.13 ns later. The
# tree stage pads less, since its estimates read a region's long top wires
# too slow and the global routes settle the balance.
set tree_root_cell      sg13g2_buf_16
set tree_buffer_cell    sg13g2_buf_8
set tree_fanout         8
set tree_wide_span      200.0
set tree_split_gap      150.0
set tree_gate_sinks     128
set tree_leaf_latency   2.2
set tree_route_latency  2.3
set tree_balance_window 0.05
set tree_max_pads       12

# A tree group that spans a gap wider than tree_split_gap is split at it
# when this is 1; at 0, only groups that are divided further are. The
# queue capture registers sit beside both queue pairs, so one group of them
# spans the hard blockage between the pairs, and its far leaves came 0.33 ns
# late on the routed base (core_clk insertion 2.732 ns, run signoff-14).
set tree_split_groups   1

set cts_setup_margin    0.0
set cts_hold_margin     0.05

# ------------------------------------------------------------------ finish
set layer_map         $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
set extraction_rules  $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# ------------------------------------------------------------------ this build
set build_settings [from_env RLW_BUILD_SETTINGS ""]
if {$build_settings ne ""} {
  if {![file exists $build_settings]} {
    error "build settings $build_settings are missing"
  }
  source $build_settings
}

# The constraints read the period and the bound as global variables, which
# sign-off sets from each mode's vars.
set ::RLW_CORE_PERIOD_NS $core_period_ns
set ::RLW_CROSSING_NS    $crossing_bound_ns
