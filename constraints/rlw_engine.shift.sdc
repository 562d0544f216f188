# ==============================================================================
# rlw_engine.shift.sdc : scan shift mode constraints
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------ build
# The bound on crossings follows the build, as in the functional mode: the
# flow's settings and each sign-off mode's vars set it.
set rlw_crossing_bound $::RLW_CROSSING_NS

# ------------------------------------------------------------------ clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name pix_clk  -period 40.0 [get_ports pix_clk]
create_clock -name hclk     -period 40.0 [get_ports hclk]

set_clock_uncertainty -setup 1.200 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------ mode
# Scan shift: every flop loads its scan input and every regional gate is open.
set_case_analysis 1 [get_ports scan_en]

# Scan shift: the reset ports drive the flops directly, bypassing the synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Scan shift: the tester holds every reset inactive while the chains shift.
set_case_analysis 1 [get_ports {core_rst_n pix_rst_n hresetn}]

# ------------------------------------------------------------------ ports and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------ core_clk: stream, test
# Chains 0 to 5 shift on core_clk.
set core_in  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_en test_mode}]
set core_out [get_ports {s_axis_tready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set outside  [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 12.0 $core_in
set_input_delay  {*}$outside -min 0.0  $core_in
set_output_delay {*}$outside -max 12.0 $core_out
set_output_delay {*}$outside -min 0.0  $core_out

# ------------------------------------------------------------------ pix_clk: pixel port, chain 6
set pixel_in  [get_ports {pix_ready scan_in[6]}]
set pixel_out [get_ports {pix_data[*] pix_valid pix_row_start scan_out[6]}]
set outside   [at_mean_arrival pix_clk]
set_input_delay  {*}$outside -max 12.0 $pixel_in
set_input_delay  {*}$outside -min 0.0  $pixel_in
set_output_delay {*}$outside -max 12.0 $pixel_out
set_output_delay {*}$outside -min 0.0  $pixel_out

# ------------------------------------------------------------------ hclk: AHB-Lite, chain 7
set ahb_in  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[7]}]
set ahb_out [get_ports {hrdata[*] hreadyout hresp irq scan_out[7]}]
set outside [at_mean_arrival hclk]
set_input_delay  {*}$outside -max 12.0 $ahb_in
set_input_delay  {*}$outside -min 0.0  $ahb_in
set_output_delay {*}$outside -max 12.0 $ahb_out
set_output_delay {*}$outside -min 0.0  $ahb_out

# ------------------------------------------------------------------ clock crossings
# No chain crosses a clock, but the functional crossings into the SRAMs,
# clock gate enables and unstitched flops remain. They keep the bounds of
# the functional mode.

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

# hclk to core_clk: request toggles and the data they qualify.
set_max_delay $rlw_crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]

# hclk to core_clk: synchronized or held under a toggle, so no hold relation exists.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# core_clk to hclk: acknowledge toggle, status and qualified read data.
set_max_delay $rlw_crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]

# core_clk to hclk: synchronized or held under the acknowledge, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
