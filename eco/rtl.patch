--- a/rtl/rlw_ahb_regs.sv
+++ b/rtl/rlw_ahb_regs.sv
@@ -62,7 +62,7 @@
   localparam logic [8:0] INDEX_COL_RECIP      = 9'h00C;
   localparam logic [8:0] INDEX_MESH_ROWS      = 9'h00D;
 
-  localparam logic [31:0] ID_VALUE = {16'h5257, 8'(MESH_COLUMNS), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'h5257, 8'(MESH_COLUMNS), 8'h02};
 
   typedef enum logic [2:0] {
     PHASE_IDLE,
@@ -240,6 +240,10 @@
   logic [15:0] underrun_synced;
   logic [15:0] underrun_seen;
   logic [15:0] underrun_count;
+  logic [15:0] underrun_last;
+  logic        underrun_wrap;
+  logic        underrun_wrapped;
+  logic [15:0] underrun_reading;
   logic        underrun_set;
   logic        underrun_step;
   logic [1:0]  order_error_synced;
@@ -338,9 +342,25 @@
   always_comb begin
     for (int i = 0; i < 16; i++) begin
       underrun_count[i] = ^(underrun_synced >> i);
+      underrun_last[i]  = ^(underrun_seen >> i);
     end
   end
 
+  // The pixel count keeps wrapping, so that every underrun still changes the
+  // sampled value and sets UNDERRUN. It moves at most three steps between two
+  // hclk samples, so a sample below the last one means it has wrapped.
+  assign underrun_wrap = underrun_count < underrun_last;
+
+  always_ff @(posedge hclk or negedge h_pix_rst_n) begin
+    if (!h_pix_rst_n) begin
+      underrun_wrapped <= 1'b0;
+    end else begin
+      underrun_wrapped <= underrun_wrapped | underrun_wrap;
+    end
+  end
+
+  assign underrun_reading = underrun_count | {16{underrun_wrapped | underrun_wrap}};
+
   // ------------------------------------------------------------ registers
   logic [2:0] irq_status;
   logic [2:0] irq_enable;
@@ -400,7 +420,7 @@
       INDEX_STATUS:         register_value = {30'd0, ~core_ok, busy_level};
       INDEX_IRQ_STATUS:     register_value = {29'd0, irq_status};
       INDEX_IRQ_ENABLE:     register_value = {29'd0, irq_enable};
-      INDEX_UNDERRUN_COUNT: register_value = {16'd0, underrun_count};
+      INDEX_UNDERRUN_COUNT: register_value = {16'd0, underrun_reading};
       INDEX_PANEL_ROWS:     register_value = {16'd0, panel_rows_reg};
       INDEX_ROW_PITCH:      register_value = {16'd0, row_pitch_reg};
       INDEX_ROW_RECIP:      register_value = {16'd0, row_recip_reg};
