--- a/rtl/rlw_ahb_regs.sv
+++ b/rtl/rlw_ahb_regs.sv
@@ -62,7 +62,7 @@
   localparam logic [8:0] INDEX_COL_RECIP      = 9'h00C;
   localparam logic [8:0] INDEX_MESH_ROWS      = 9'h00D;
 
-  localparam logic [31:0] ID_VALUE = {16'h5257, 8'(MESH_COLUMNS), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'h5257, 8'(MESH_COLUMNS), 8'h02};
 
   typedef enum logic [2:0] {
     PHASE_IDLE,
@@ -241,6 +241,10 @@
   logic [15:0] underrun_synced;
   logic [15:0] underrun_seen;
   logic [15:0] underrun_count;
+  logic [15:0] underrun_last;
+  logic        underrun_wrap;
+  logic        underrun_wrapped;
+  logic [15:0] underrun_reading;
   logic [15:0] underrun_value;
   logic        underrun_set;
   logic        underrun_step;
@@ -341,10 +345,21 @@
   always_comb begin
     for (int i = 0; i < 16; i++) begin
       underrun_count[i] = ^(underrun_synced >> i);
+      underrun_last[i]  = ^(underrun_seen >> i);
     end
   end
 
-  assign underrun_value = pixel_running ? underrun_count : 16'd0;
+  // The pixel count keeps wrapping, so that every underrun still changes the
+  // sampled value and sets UNDERRUN. It moves at most three steps between two
+  // hclk samples, so a sample below the last one means it has wrapped.
+  assign underrun_wrap = underrun_count < underrun_last;
+
+  always_ff @(posedge hclk) begin
+    underrun_wrapped <= pixel_running & (underrun_wrapped | underrun_wrap);
+  end
+
+  assign underrun_reading = underrun_count | {16{underrun_wrapped | underrun_wrap}};
+  assign underrun_value   = pixel_running ? underrun_reading : 16'd0;
 
   // ------------------------------------------------------------ registers
   logic [2:0] irq_status;
