# ==============================================================================
# rlw_engine.common.toml : macros, scan and crossings of every build
# ==============================================================================

# Each configuration names its own modes, since the constraints read the
# core clock's period and the crossing bound from each mode's vars.

# ------------------------------------------------------------------ macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ------------------------------------------------------------------ scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "every flop becomes a scan flop at the floorplan and is stitched into one of eight chains after global placement. The leaf clock gates' test pins join scan_en at the floorplan too, and the RTL declares the scan ports with scan_out tied low"

# ------------------------------------------------------------------ structure
[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "the slave takes NONSEQ and SEQ transfers alike, so only htrans[1] is decoded"

# ------------------------------------------------------------------ crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_pixel_fifo.write_gray", "u_pixel_fifo.write_pointer[8]"]
reason = "pixel FIFO write pointer, Gray coded, core_clk to pix_clk; the Gray top bit is the binary pointer's top bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pixel_fifo.read_gray", "u_pixel_fifo.read_pointer[8]"]
reason = "pixel FIFO read pointer, Gray coded, pix_clk to core_clk; the Gray top bit is the binary pointer's top bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pixel_fifo.underrun_gray"]
reason = "underrun count, Gray coded, pix_clk to hclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.request_toggle"]
reason = "panel start and mesh request toggle, hclk to core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.u_busy_sync.stage2"]
reason = "BUSY as seen at hclk, returned to core_clk so that a panel start waits for it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mesh_store.ack_toggle", "u_mesh_store.busy", "u_mesh_store.order_error_gray"]
reason = "acknowledge toggle, BUSY and the Gray-coded order error count, core_clk to hclk"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.request_mesh", "u_ahb_regs.request_write", "u_ahb_regs.request_address", "u_ahb_regs.request_data", "u_ahb_regs.request_lanes"]
reason = "request fields hold from the request toggle until the acknowledge, and core_clk loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.panel_rows_reg", "u_ahb_regs.row_pitch_reg", "u_ahb_regs.row_recip_reg", "u_ahb_regs.col_pitch_reg", "u_ahb_regs.col_recip_reg", "u_ahb_regs.mesh_rows_reg"]
reason = "configuration registers, captured by core_clk at panel start, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_mesh_store.ack_data"]
reason = "mesh read data holds until acknowledged, and hclk loads it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "pix_rst_n", "hresetn"]
modes  = ["func"]
reason = "each reset port reaches only the two-flop synchronizers of its own domain and of the carried copies; the shift mode holds every reset inactive"
