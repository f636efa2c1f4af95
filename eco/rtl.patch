diff -ru a/rtl/pdec.sv b/rtl/pdec.sv
--- a/rtl/pdec.sv
+++ b/rtl/pdec.sv
@@ -131,6 +131,7 @@
   logic        result_valid;
   logic [31:0] jobs_done;
   logic [31:0] jobs_refused;
+  logic [31:0] jobs_failed;
   logic        rel_write;
   logic [7:0]  rel_write_row;
   logic [63:0] rel_write_data;
@@ -273,6 +274,7 @@
     .now            (now),
     .jobs_done      (jobs_done),
     .jobs_refused   (jobs_refused),
+    .jobs_failed    (jobs_failed),
     .alloc_pages    (alloc_pages),
     .alloc_cycles   (alloc_cycles),
     .free_to_grant  (free_to_grant),
@@ -482,7 +484,8 @@
     .end_valid     (end_valid),
     .end_entry     (end_entry),
     .jobs_done     (jobs_done),
-    .jobs_refused  (jobs_refused)
+    .jobs_refused  (jobs_refused),
+    .jobs_failed   (jobs_failed)
   );
 
   // ==========================================================================
diff -ru a/rtl/pdec_ctl.sv b/rtl/pdec_ctl.sv
--- a/rtl/pdec_ctl.sv
+++ b/rtl/pdec_ctl.sv
@@ -31,6 +31,7 @@
   input  logic [DEADLINE_W-1:0]       now,
   input  logic [31:0]                 jobs_done,
   input  logic [31:0]                 jobs_refused,
+  input  logic [31:0]                 jobs_failed,
   input  logic [31:0]                 alloc_pages,
   input  logic [31:0]                 alloc_cycles,
   input  logic [31:0]                 free_to_grant,
@@ -59,6 +60,7 @@
   localparam logic [3:0] REG_ALLOC_CYCLES  = 4'd10;
   localparam logic [3:0] REG_FREE_TO_GRANT = 4'd11;
   localparam logic [3:0] REG_DROPPED_BEATS = 4'd12;
+  localparam logic [3:0] REG_JOBS_FAILED   = 4'd13;
 
   // ==========================================================================
   // Synchronizers
@@ -150,7 +152,7 @@
 
   assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
   assign mapped   = ahb_hsize == 3'd2 && ahb_haddr[15:6] == 10'd0 &&
-                    ahb_haddr[1:0] == 2'd0 && ahb_haddr[5:2] <= REG_DROPPED_BEATS;
+                    ahb_haddr[1:0] == 2'd0 && ahb_haddr[5:2] <= REG_JOBS_FAILED;
 
   // An acknowledge from a request that a fabric reset cut short can still
   // arrive a few cycles after the release, so a new request waits for the
@@ -301,6 +303,7 @@
         REG_ALLOC_CYCLES:  read_core <= alloc_cycles;
         REG_FREE_TO_GRANT: read_core <= free_to_grant;
         REG_DROPPED_BEATS: read_core <= {16'd0, dropped_beats};
+        REG_JOBS_FAILED:   read_core <= jobs_failed;
         default:           read_core <= '0;
       endcase
     end
diff -ru a/rtl/pdec_result.sv b/rtl/pdec_result.sv
--- a/rtl/pdec_result.sv
+++ b/rtl/pdec_result.sv
@@ -45,7 +45,8 @@
 
   // Counters
   output logic [31:0]                  jobs_done,
-  output logic [31:0]                  jobs_refused
+  output logic [31:0]                  jobs_refused,
+  output logic [31:0]                  jobs_failed
 );
 
   // ==========================================================================
@@ -463,4 +464,13 @@
     end
   end
 
+  // The best path's key still holds its pass flag in the cycle of end_valid
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      jobs_failed <= '0;
+    end else if (end_valid && !job_error && best_key[12]) begin
+      jobs_failed <= jobs_failed + 32'd1;
+    end
+  end
+
 endmodule
