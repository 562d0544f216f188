# ==============================================================================
# rlw_engine.func.sdc : functional mode constraints
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------ build
# The core clock's period and the bound on crossings and reset ports follow
# the build: the flow's settings and each sign-off mode's vars set them. The
# core clock's setup uncertainty is 3% of its period and the test ports'
# budget 30%, both rounded up to the picosecond.
set rlw_core_period    $::RLW_CORE_PERIOD_NS
set rlw_crossing_bound $::RLW_CROSSING_NS
set rlw_core_setup     [expr {ceil(30.0 * $rlw_core_period - 1e-6) / 1000.0}]
set rlw_core_test      [expr {ceil(300.0 * $rlw_core_period - 1e-6) / 1000.0}]

# ------------------------------------------------------------------ clocks
create_clock -name core_clk -period $rlw_core_period [get_ports core_clk]
create_clock -name pix_clk  -period 10.0  [get_ports pix_clk]
create_clock -name hclk     -period 20.0  [get_ports hclk]

set_clock_uncertainty -setup $rlw_core_setup [get_clocks core_clk]
set_clock_uncertainty -setup 0.300 [get_clocks pix_clk]
set_clock_uncertainty -setup 0.600 [get_clocks hclk]
set_clock_uncertainty -hold  0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------ mode
# Mission mode: scan shift is off, so every flop loads its functional input.
set_case_analysis 0 [get_ports scan_en]

# Mission mode: resets come from the synchronizers, not the bypass to the ports.
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------ ports and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------ core_clk: stream, west
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set outside   [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 3.9 $stream_in
set_input_delay  {*}$outside -min 0.0 $stream_in
set_output_delay {*}$outside -max 3.9 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# ------------------------------------------------------------------ core_clk: test, north
# Chains 0 to 5 and the static test controls count on core_clk.
set test_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_en test_mode}]
set_input_delay  {*}$outside -max $rlw_core_test $test_in
set_input_delay  {*}$outside -min 0.0   $test_in
set test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$outside -max $rlw_core_test $test_out
set_output_delay {*}$outside -min 0.0   $test_out

# ------------------------------------------------------------------ pix_clk: pixel port, east
set pixel_out [get_ports {pix_data[*] pix_valid pix_row_start}]
set outside   [at_mean_arrival pix_clk]
set_input_delay  {*}$outside -max 4.5 [get_ports pix_ready]
set_input_delay  {*}$outside -min 0.0 [get_ports pix_ready]
set_output_delay {*}$outside -max 5.0 $pixel_out
set_output_delay {*}$outside -min 0.0 $pixel_out

# ------------------------------------------------------------------ pix_clk: test, chain 6
set_input_delay  {*}$outside -max 3.0 [get_ports {scan_in[6]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$outside -max 3.0 [get_ports {scan_out[6]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[6]}]

# ------------------------------------------------------------------ hclk: AHB-Lite, south
set ahb_in  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_out [get_ports {hrdata[*] hreadyout hresp irq}]
set outside [at_mean_arrival hclk]
set_input_delay  {*}$outside -max 11.0 $ahb_in
set_input_delay  {*}$outside -min 0.0  $ahb_in
set_output_delay {*}$outside -max 11.0 $ahb_out
set_output_delay {*}$outside -min 0.0  $ahb_out

# ------------------------------------------------------------------ hclk: test, chain 7
set_input_delay  {*}$outside -max 6.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 6.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

# ------------------------------------------------------------------ resets
set reset_ports [get_ports {core_rst_n pix_rst_n hresetn}]

# Reset ports assert asynchronously and are released through a two-flop
# synchronizer in each domain, so they get a bound in place of a clock.
set_max_delay $rlw_crossing_bound -ignore_clock_latency -from $reset_ports

# Removal is synchronized in the receiving domain, so no hold check applies.
set_false_path -hold -from $reset_ports

# ------------------------------------------------------------------ clock crossings
# The three clocks are unrelated. Each crossing below is a synchronizer or
# data held stable under a synchronized handshake, so it is bounded below one
# core period and has no hold check.

# core_clk to pix_clk: Gray write pointer and carried core reset.
set_max_delay $rlw_crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pix_clk]

# core_clk to pix_clk: synchronized, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pix_clk]

# pix_clk to core_clk: Gray read pointer and carried pixel reset.
set_max_delay $rlw_crossing_bound -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks core_clk]

# pix_clk to core_clk: synchronized, so no hold relation exists.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks core_clk]

# pix_clk to hclk: Gray underrun count.
set_max_delay $rlw_crossing_bound -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks hclk]

# pix_clk to hclk: synchronized, so no hold relation exists.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks hclk]

# hclk to core_clk: panel start and mesh request toggles, and the
# configuration and mesh write data that those toggles qualify.
set_max_delay $rlw_crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]

# hclk to core_clk: synchronized or held under a toggle, so no hold relation exists.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# core_clk to hclk: acknowledge toggle and status, and the mesh read data
# that the acknowledge qualifies.
set_max_delay $rlw_crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]

# core_clk to hclk: synchronized or held under the acknowledge, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# core_clk to hclk: the two-bit Gray order error count steps once in each
# core_clk cycle with an error, and hclk sees every burst only if at most
# three steps fall between two samples. Samples 20 ns apart can show counts
# held up to 20 ns plus this delay apart, so the delay is bounded below
# three core periods less 20 ns, with 0.5 ns to spare.
set rlw_count_bound [expr {floor((3.0 * $rlw_core_period - 20.0 - 0.5) * 10.0) / 10.0}]
set_max_delay $rlw_count_bound -ignore_clock_latency -from [get_cells {u_mesh_store.order_error_gray*}] -to [get_clocks hclk]
