diff -ru a/tb/gl/x_check_tb.sv b/tb/gl/x_check_tb.sv
--- a/tb/gl/x_check_tb.sv
+++ b/tb/gl/x_check_tb.sv
@@ -28,6 +28,9 @@
   wire  [31:0] ahb_hrdata;
   wire         ahb_hresp;
   wire  [15:0] scan_out;
+  logic        ahb_hsel   = 1'b0;
+  logic [15:0] ahb_haddr  = 16'd0;
+  logic [1:0]  ahb_htrans = 2'b00;
 
   pdec dut (
     .clk           (clk),
@@ -45,9 +48,9 @@
     .res_last      (res_last),
     .hclk          (hclk),
     .hresetn       (hresetn),
-    .ahb_hsel      (1'b0),
-    .ahb_haddr     (16'd0),
-    .ahb_htrans    (2'b00),
+    .ahb_hsel      (ahb_hsel),
+    .ahb_haddr     (ahb_haddr),
+    .ahb_htrans    (ahb_htrans),
     .ahb_hwrite    (1'b0),
     .ahb_hsize     (3'b010),
     .ahb_hburst    (3'b000),
@@ -104,6 +107,40 @@
   endtask
 
   // ==========================================================================
+  // JOBS_FAILED after the core reset
+  // ==========================================================================
+  // One read of 0x034 once the watches end, with no job sent. The read is
+  // mapped, so it must have wait states, and the counter must read as zero
+  // with no bit unknown. Outputs are sampled on the falling edge of hclk.
+  localparam logic [15:0] REG_JOBS_FAILED = 16'h0034;
+  localparam int          READ_CYCLES     = 64;
+
+  task automatic read_jobs_failed();
+    @(negedge hclk);
+    ahb_hsel   = 1'b1;
+    ahb_haddr  = REG_JOBS_FAILED;
+    ahb_htrans = 2'b10;
+    @(negedge hclk);
+    ahb_hsel   = 1'b0;
+    ahb_htrans = 2'b00;
+    if (ahb_hreadyout !== 1'b0)
+      $fatal(1, "x check: the read of JOBS_FAILED had no wait state (hreadyout %b)", ahb_hreadyout);
+    for (int cycle = 0; cycle < READ_CYCLES; cycle++) begin
+      @(negedge hclk);
+      if (ahb_hreadyout === 1'b1) begin
+        if ($isunknown(ahb_hrdata))
+          $fatal(1, "x check: JOBS_FAILED read as %h after the core reset", ahb_hrdata);
+        if (ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0)
+          $fatal(1, "x check: JOBS_FAILED read as %h with response %b, expected 0 and OKAY",
+                 ahb_hrdata, ahb_hresp);
+        $display("x check: JOBS_FAILED reads %h after the core reset", ahb_hrdata);
+        return;
+      end
+    end
+    $fatal(1, "x check: the read of JOBS_FAILED did not end in %0d hclk cycles", READ_CYCLES);
+  endtask
+
+  // ==========================================================================
   // Reset and run
   // ==========================================================================
 
@@ -120,6 +157,7 @@
       watch_fabric();
     join
 
+    read_jobs_failed();
     $display("x check: report only, res_data %s, ahb_hrdata %s, scan_out %s",
              $isunknown(res_data) ? "unknown" : "known", $isunknown(ahb_hrdata) ? "unknown" : "known",
              $isunknown(scan_out) ? "unknown" : "known");
