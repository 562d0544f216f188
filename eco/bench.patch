# ==============================================================================
# bench.patch : revision 2 count and ID checks, underrun wrap run
# ==============================================================================
--- a/design.json
+++ b/design.json
@@ -78,7 +78,8 @@
       "+test=reset_ahb",
       "+test=reset_all",
       "+test=ahb",
-      "+test=underrun"
+      "+test=underrun",
+      "+test=underrun_wrap"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/rlw_engine_tb.sv
+++ b/tb/rlw_engine_tb.sv
@@ -43,6 +43,7 @@
   localparam int READY_LOW     = 1;
   localparam int READY_RANDOM  = 2;
   localparam int READY_STRETCH = 3;
+  localparam int READY_HOLD    = 4;
 
   localparam int RESET_CORE = 1;
   localparam int RESET_PIX  = 2;
@@ -166,6 +167,7 @@
   int core_period_ps = 0;
   int pix_period_ps  = 0;
   int hclk_period_ps = 0;
+  bit core_clk_stop  = 0;
 
   initial begin
     core_clk = 1'b0;
@@ -173,6 +175,7 @@
     forever begin
       #((core_period_ps - core_period_ps / 2) * 1ps) core_clk = 1'b1;
       #((core_period_ps / 2) * 1ps) core_clk = 1'b0;
+      wait (!core_clk_stop);
     end
   end
 
@@ -486,6 +489,7 @@
           pix_ready <= !pix_ready;
         end
       end
+      READY_HOLD:    ;
       default:       pix_ready <= 1'b1;
     endcase
 
@@ -672,7 +676,7 @@
     care = '1;
     case (addr)
       ADDR_ID:             begin
-                             value = {16'h5257, 8'(mesh_columns), 8'h01};
+                             value = {16'h5257, 8'(mesh_columns), REVISION};
                              if (mesh_columns == 0)
                                care = 32'hFFFF_00FF;
                            end
@@ -1068,7 +1072,7 @@
     request = ahb_issue(ADDR_ID, 1'b0, 3'd2, 0, EXPECT_OKAY);
     ahb_wait(request);
     id = ahb_rdata[request];
-    if ((id[31:16] != 16'h5257) || (id[7:0] != 8'h01) || (id[15:8] < 17) || (id[15:8] > 49))
+    if ((id[31:16] != 16'h5257) || (id[7:0] != REVISION) || (id[15:8] < 17) || (id[15:8] > 49))
       fail($sformatf("ID reads %h", id));
     mesh_columns = (id[15:8] < 2) ? 2 : id[15:8];
     panel_model  = new(mesh_columns);
@@ -1331,7 +1335,7 @@
     bit [31:0] status;
     repeat (6) @(posedge hclk);
     reg_read(ADDR_UNDERRUN_COUNT, count);
-    if (count != (underruns_counted % 65536))
+    if (count != underrun_reading(underruns_counted))
       fail($sformatf("UNDERRUN_COUNT %0d, %0d underrun cycles seen at the port", count, underruns_counted));
     reg_read(ADDR_IRQ_STATUS, status);
     if (underruns_counted != 0 && !status[IRQ_UNDERRUN])
@@ -1753,13 +1757,215 @@
     clear_irq(3'b010);
     check_irq();
     reg_read(ADDR_UNDERRUN_COUNT, count);
-    if (count != underruns_counted)
-      fail($sformatf("UNDERRUN_COUNT %0d after clearing the flag, expected %0d", count, underruns_counted));
+    if (count != underrun_reading(underruns_counted))
+      fail($sformatf("UNDERRUN_COUNT %0d after clearing the flag, expected %0d", count,
+                     underrun_reading(underruns_counted)));
     reg_write(ADDR_IRQ_ENABLE, 32'h0);
     check_irq();
   endtask
 
   // --------------------------------------------------------------------------
+  // Run: underrun_wrap
+  // --------------------------------------------------------------------------
+
+  // pix_ready is driven here on the falling edge of pix_clk, so the port
+  // stops at exactly the given number of underruns.
+  task automatic underruns_until(int target);
+    int cycles;
+    int limit;
+    ready_mode = READY_HOLD;
+    cycles     = 0;
+    limit      = target - underruns_counted + 5000;
+    @(negedge pix_clk);
+    pix_ready = 1'b1;
+    while ((underruns_counted < target) && (cycles < limit)) begin
+      @(negedge pix_clk);
+      cycles++;
+    end
+    pix_ready = 1'b0;
+    if (underruns_counted != target)
+      fail($sformatf("bench: %0d underruns at the port, expected %0d", underruns_counted, target));
+  endtask
+
+  task automatic hold_ready_low();
+    ready_mode = READY_HOLD;
+    @(negedge pix_clk);
+    pix_ready = 1'b0;
+  endtask
+
+  task automatic check_count(int expected);
+    bit [31:0] count;
+    repeat (6) @(posedge hclk);
+    reg_read(ADDR_UNDERRUN_COUNT, count);
+    if (count != expected)
+      fail($sformatf("UNDERRUN_COUNT %0d, expected %0d after %0d underruns", count, expected, underruns_counted));
+  endtask
+
+  // One underrun on the given falling edge of pix_clk after a falling edge
+  // of hclk, under back-to-back reads of UNDERRUN_COUNT that start at that
+  // hclk edge. Gives the index of the first read that shows the new count.
+  task automatic step_under_reads(int delay, int old_count, int new_count, output int first);
+    localparam int READS = 12;
+    int        ids[READS];
+    int        counted;
+    bit [31:0] value;
+    bit        wrong;
+    string     seen;
+
+    counted = underruns_counted;
+    @(negedge hclk);
+    for (int i = 0; i < READS; i++)
+      ids[i] = ahb_issue(ADDR_UNDERRUN_COUNT, 1'b0, 3'd2, 0, EXPECT_OKAY);
+    repeat (delay) @(negedge pix_clk);
+    pix_ready = 1'b1;
+    @(negedge pix_clk);
+    pix_ready = 1'b0;
+    ahb_wait(ids[READS - 1]);
+    if (underruns_counted != counted + 1)
+      fail($sformatf("bench: %0d underruns in a single step", underruns_counted - counted));
+
+    first = READS;
+    seen  = "";
+    for (int i = READS - 1; i >= 0; i--) begin
+      value = ahb_rdata[ids[i]];
+      seen  = $sformatf(" %0d%s", value, seen);
+      if (value == new_count)
+        first = i;
+    end
+    wrong = 1'b0;
+    for (int i = 0; i < READS; i++)
+      if (ahb_rdata[ids[i]] != ((i < first) ? old_count : new_count))
+        wrong = 1'b1;
+    if (wrong)
+      fail($sformatf("UNDERRUN_COUNT reads%s as the count goes from %0d to %0d", seen, old_count, new_count));
+    else if ((old_count != new_count) && ((first == 0) || (first == READS)))
+      fail($sformatf("bench: the step from %0d is not inside the reads%s", old_count, seen));
+  endtask
+
+  task automatic check_underrun_flag(bit expected, string when);
+    bit [31:0] status;
+    repeat (6) @(posedge hclk);
+    reg_read(ADDR_IRQ_STATUS, status);
+    if (status[IRQ_UNDERRUN] != expected)
+      fail($sformatf("IRQ_STATUS.UNDERRUN %b %s", status[IRQ_UNDERRUN], when));
+    check_irq();
+  endtask
+
+  // Dense in words 200 to 231, marked by its first run
+  function automatic beats_t slow_row(int mark);
+    int starts[$];
+    int ends[$];
+    starts.push_back(2);
+    ends.push_back(3 + mark);
+    for (int i = 0; i < 1023; i++) begin
+      starts.push_back(12800 + 2 * i);
+      ends.push_back(12801 + 2 * i);
+    end
+    return pack_runs(starts, ends);
+  endfunction
+
+  task automatic run_underrun_wrap();
+    localparam int WRAP = 65536;
+    bit [31:0] count;
+    int        first_early;
+    int        first_late;
+    int        first_wrap;
+
+    power_up(10.0, 20.0);
+    fill_mesh_constant(0);
+    program_mesh(mesh_columns);
+    reg_write(ADDR_IRQ_ENABLE, 32'h2);
+    program_settings(4, 1, 0, 1024, 64, 1);
+    for (int i = 0; i < 4; i++)
+      send_row(slow_row(i));
+    ready_mode = READY_HIGH;
+    start_panel();
+
+    // Stop core_clk once the port waits inside row 0. Every pix_clk cycle
+    // with pix_ready high is then an underrun, and the core does no work
+    // during the long count.
+    wait_underruns(0, 30);
+    core_clk_stop = 1'b1;
+    hold_ready_low();
+    #200ns;
+
+    // count up to the wrap
+    underruns_until(1000);
+    check_count(1000);
+    check_underrun_flag(1'b1, "after 1,000 underruns");
+    underruns_until(WRAP / 2);
+    check_count(WRAP / 2);
+    underruns_until(WRAP - 3);
+    check_count(WRAP - 3);
+
+    // Two steps with the underrun one hclk cycle apart tell which timing
+    // puts a read in the first cycle that shows a new count. The wrap is
+    // then made with that timing, so the cycle in which hclk first sees the
+    // wrapped count is read too.
+    step_under_reads(8, WRAP - 3, WRAP - 2, first_early);
+    step_under_reads(10, WRAP - 2, WRAP - 1, first_late);
+    step_under_reads((first_late > first_early) ? 8 : 10, WRAP - 1, WRAP - 1, first_wrap);
+    $display("first reads of a new count: %0d and %0d", first_early, first_late);
+    check_count(WRAP - 1);
+
+    // 65,535 from the wrap on, also while the count runs
+    underruns_until(WRAP + 1);
+    check_count(WRAP - 1);
+    fork
+      underruns_until(WRAP + 3000);
+      repeat (3) begin
+        #7us;
+        reg_read(ADDR_UNDERRUN_COUNT, count);
+        if (count != WRAP - 1)
+          fail($sformatf("UNDERRUN_COUNT %0d during underruns after the wrap", count));
+      end
+    join
+    check_count(WRAP - 1);
+
+    // a later underrun sets UNDERRUN again after a clear
+    clear_irq(3'b010);
+    check_irq();
+    underruns_until(underruns_counted + 1);
+    check_underrun_flag(1'b1, "after an underrun with the count at 65,535");
+    if (!irq)
+      fail("irq low after an underrun with the count at 65,535");
+    check_count(WRAP - 1);
+    $display("underruns before the resets %0d", underruns_counted);
+
+    // hresetn alone keeps the count at 65,535 and sets nothing. The core
+    // runs again and fills the FIFO while pix_ready is low.
+    core_clk_stop = 1'b0;
+    #6us;
+    pulse_resets(RESET_AHB, RESET_NS);
+    repeat (4) @(posedge hclk);
+    check_count(WRAP - 1);
+    check_underrun_flag(1'b0, "after hresetn with no underrun");
+    reg_check(ADDR_ID);
+    reg_write(ADDR_IRQ_ENABLE, 32'h2);
+    underruns_until(underruns_counted + 20);
+    check_count(WRAP - 1);
+    check_underrun_flag(1'b1, "after underruns that follow hresetn");
+
+    // pix_rst_n clears the count and sets nothing, and counting starts
+    // again from 0 in a later row
+    clear_irq(3'b010);
+    pulse_resets(RESET_PIX, RESET_NS);
+    repeat (4) @(posedge hclk);
+    check_count(0);
+    check_underrun_flag(1'b0, "after the reset of the underrun count");
+    underruns_until(1);
+    check_count(1);
+    check_underrun_flag(1'b1, "after the first underrun since the pixel reset");
+    underruns_until(5);
+    check_count(5);
+
+    ready_mode = READY_HIGH;
+    finish_panel(100);
+    check_underruns();
+    $display("underruns since the pixel reset %0d, rows dropped by it %0d", underruns_counted, rows_skipped);
+  endtask
+
+  // --------------------------------------------------------------------------
   // Run: reset_core
   // --------------------------------------------------------------------------
 
@@ -2404,18 +2610,19 @@
 
     watchdog_us = 1500;
     case (test_name)
-      "workload":   run_workload();
-      "throughput": run_throughput();
-      "rows":       run_rows();
-      "warp":       run_warp();
-      "fifo":       run_fifo();
-      "reset_core": run_reset_core();
-      "reset_pix":  run_reset_pix();
-      "reset_ahb":  run_reset_ahb();
-      "reset_all":  run_reset_all();
-      "ahb":        run_ahb();
-      "underrun":   run_underrun();
-      default:      fail($sformatf("unknown run %s", test_name));
+      "workload":      run_workload();
+      "throughput":    run_throughput();
+      "rows":          run_rows();
+      "warp":          run_warp();
+      "fifo":          run_fifo();
+      "reset_core":    run_reset_core();
+      "reset_pix":     run_reset_pix();
+      "reset_ahb":     run_reset_ahb();
+      "reset_all":     run_reset_all();
+      "ahb":           run_ahb();
+      "underrun":      run_underrun();
+      "underrun_wrap": run_underrun_wrap();
+      default:         fail($sformatf("unknown run %s", test_name));
     endcase
 
     finish_run();
--- a/tb/rlw_model.sv
+++ b/tb/rlw_model.sv
@@ -11,6 +11,9 @@
   localparam int ROW_END     = 32768;
   localparam int WINDOW_SIZE = 4;
 
+  // ID bits 7:0
+  localparam bit [7:0] REVISION = 8'h02;
+
   // Panel settings as written to the registers
   typedef struct {
     int unsigned panel_rows;
@@ -43,6 +46,11 @@
     return {16'(end1), 16'(start1), 16'(end0), 16'(start0)};
   endfunction
 
+  // UNDERRUN_COUNT after the given number of underruns since the pixel reset
+  function automatic bit [15:0] underrun_reading(int counted);
+    return (counted >= 65535) ? 16'hFFFF : 16'(counted);
+  endfunction
+
   // --------------------------------------------------------------------------
   // Warp of one row
   // --------------------------------------------------------------------------
