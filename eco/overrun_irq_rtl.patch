diff --git a/rtl/regfile.sv b/rtl/regfile.sv
index 6c5e4e0..0c12fb3 100644
--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -4,6 +4,7 @@ module regfile (
   input  logic         clk,
   input  logic         rst_n,
   input  logic         scan_en,
+  input  logic         test_mode,
 
   input  logic         request,
   input  logic         write,
@@ -115,6 +116,10 @@ module regfile (
   logic [7:0]       irq_status;
   logic [7:0]       irq_clear;
   logic [7:0]       irq_enable;
+  // Release 1.2: the overrun interrupt, IRQ_STATUS and IRQ_ENABLE bit 8
+  logic             irq_overrun_status;
+  logic             irq_overrun_enable;
+  logic             irq_overrun_rst_n;
 
   logic             read_global;
   logic             read_link;
@@ -302,7 +307,25 @@ module regfile (
       if (global_write[IRQ_ENABLE]) begin
         irq_enable <= wdata[7:0];
       end
-      irq_level <= |(irq_status & irq_enable);
+      irq_level <= |(irq_status & irq_enable) | (irq_overrun_status & irq_overrun_enable);
+    end
+  end
+
+  // Release 1.2: the overrun interrupt bit sets in the cycle of every
+  // dropped sample and clears by writing 1; a drop in the cycle of a clear
+  // leaves it set. Both bits are held in reset while test_mode is 1, so that
+  // they hold no unknown state in scan.
+  assign irq_overrun_rst_n = test_mode ? 1'b0 : rst_n;
+
+  always_ff @(posedge clk or negedge irq_overrun_rst_n) begin
+    if (!irq_overrun_rst_n) begin
+      irq_overrun_status <= 1'b0;
+      irq_overrun_enable <= 1'b0;
+    end else begin
+      irq_overrun_status <= (irq_overrun_status & ~(global_write[IRQ_STATUS] & wdata[8])) | overrun_pulse;
+      if (global_write[IRQ_ENABLE]) begin
+        irq_overrun_enable <= wdata[8];
+      end
     end
   end
 
@@ -391,8 +414,8 @@ module regfile (
     global_word[P_INIT] = {8'd0, p_init};
     global_word[W_START] = w_start;
     global_word[W_START_TAP] = {27'd0, w_start_tap};
-    global_word[IRQ_STATUS] = {24'd0, irq_status};
-    global_word[IRQ_ENABLE] = {24'd0, irq_enable};
+    global_word[IRQ_STATUS] = {23'd0, irq_overrun_status, irq_status};
+    global_word[IRQ_ENABLE] = {23'd0, irq_overrun_enable, irq_enable};
     global_word[CYCLE] = cycle;
     global_word[MBIST_STATUS] = {mbist_fail_mask, 14'd0, mbist_fail, mbist_done};
   end
diff --git a/rtl/stap.sv b/rtl/stap.sv
index 3eb26f2..5a2d3a1 100644
--- a/rtl/stap.sv
+++ b/rtl/stap.sv
@@ -461,6 +461,7 @@ module stap #(
     .clk(core_clk),
     .rst_n(core_reset_n),
     .scan_en(scan_en),
+    .test_mode(test_mode),
     .request(reg_request),
     .write(reg_write),
     .addr(reg_addr),
