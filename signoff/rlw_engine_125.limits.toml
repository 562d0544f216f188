# rlw_engine_125: the specification's limits for the 125 MHz speed grade
# (revision 2 at core_clk 125 MHz; every other clock, port budget, target,
# outline and the size bar as in the 115 MHz grade)

kind = "block"
kit  = "ihp-sg13g2"

# Planned size is about 31,000 instances; the bar is twice that, since
# synthesis settings alone move the count by half.
cells = 62000

[limits]
ir_drop_pct = 3

[timing]
# Every crossing and asynchronous input is bounded below one core period.
max_delay_ns = 7.9

# Clocks, functional mode: 125, 100 and 50 MHz, setup uncertainty 3% of the period
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name           = "pix_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.60]

# Clocks, scan shift: 25 MHz on all three domains
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.20]

# Stream input, west, core_clk
[[timing.port]]
name      = ["s_axis_tdata*", "s_axis_tvalid", "s_axis_tlast", "s_axis_tready"]
modes     = ["func"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]

# Pixel port, east, pix_clk
[[timing.port]]
name      = ["pix_data*", "pix_valid", "pix_row_start", "pix_ready"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 5.0]

# AHB-Lite slave, south, hclk
[[timing.port]]
name      = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp", "irq"]
modes     = ["func"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 11.0]

# Test ports in any mode, and every port in scan shift
[[timing.port]]
name       = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads of every port, clocks and resets included
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Throughput: core cycles per full 2,048-edge row, from the bench's throughput run
[[goal]]
figure = "bench_row_cycles"
max    = 512

# Sustained workload at the specified clocks: no pixel FIFO underrun
[[goal]]
figure = "bench_underruns"
max    = 0

# Outline fixed at RTL freeze: 56% starting utilization of the scan netlist
# and the seven SRAMs, core width 1.5 times its height (2,023.68 x 1,349.46 um),
# die 2,039.04 x 1,364.58 um with the core margins
[[goal]]
figure = "die_area_um2"
max    = 2782434

[[goal]]
figure = "core_aspect"
value  = "core_width_um / core_height_um"
min    = 1.49
max    = 1.51
