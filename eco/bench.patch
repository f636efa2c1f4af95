--- a/tb/pdec_tb.sv
+++ b/tb/pdec_tb.sv
@@ -23,7 +23,8 @@
   localparam logic [15:0] REG_ALLOC_CYCLES  = 16'h0028;
   localparam logic [15:0] REG_FREE_TO_GRANT = 16'h002C;
   localparam logic [15:0] REG_DROPPED_BEATS = 16'h0030;
-  localparam logic [15:0] FIRST_UNMAPPED    = 16'h0034;
+  localparam logic [15:0] REG_JOBS_FAILED   = 16'h0034;
+  localparam logic [15:0] FIRST_UNMAPPED    = 16'h0038;
 
   localparam logic [31:0] ID_VALUE          = 32'h5044_4543;
   localparam logic [31:0] ALL_BITS          = 32'hFFFF_FFFF;
@@ -201,9 +202,11 @@
   int          case_results    = 0;
   int          results_seen    = 0;
   int          errors_seen     = 0;
+  int          failures_seen   = 0;
   int          decoded_sorted  = 0;
   longint      pages_expected  = 0;
   longint      result_cycle [$];
+  longint      failure_cycle [$];
   int          result_tag   [$];
   logic [31:0] result_words [$];
 
@@ -271,6 +274,10 @@
     results_seen++;
     if (result_words[0][23:20] != 0) errors_seen++;
     else decoded_sorted++;
+    if (result_words[0][23:19] == 5'd0) begin
+      failures_seen++;
+      failure_cycle.push_back(cycle);
+    end
     result_cycle.push_back(cycle);
     result_tag.push_back(tag);
   endtask
@@ -522,7 +529,9 @@
       beats_dropped  = 0;
       results_seen   = 0;
       errors_seen    = 0;
+      failures_seen  = 0;
       decoded_sorted = 0;
+      failure_cycle.delete();
       pages_expected = 0;
     end
 
@@ -600,6 +609,8 @@
     case (res_ready_mode)
       0: res_ready = 1'b1;
       1: res_ready = $urandom_range(99) < res_ready_percent;
+      // driven by check_count_timing
+      3: ;
       default: begin
         // stretches, about 30% high, lows up to 60 cycles
         if (res_stretch > 0) res_stretch--;
@@ -884,6 +895,9 @@
 
     reg_expect(REG_JOBS_DONE, ALL_BITS, results_seen);
     reg_expect(REG_JOBS_REFUSED, ALL_BITS, errors_seen);
+    reg_expect(REG_JOBS_FAILED, ALL_BITS, failures_seen);
+    if (data_cycles(0) < 2)
+      fail($sformatf("read of JOBS_FAILED took %0d hclk cycles, as if outside the map", data_cycles(0)));
     reg_expect(REG_ALLOC_PAGES, ALL_BITS, pages_expected);
     if (decoded_sorted > 0) begin
       reg_read(REG_SORT_TRIP_MAX, data);
@@ -891,6 +905,43 @@
     end
   endtask
 
+  // data phase in hclk cycles
+  function automatic int data_cycles(input int item);
+    return $rtoi((transfer_end_ns[item] - transfer_begin_ns[item]) / HCLK_PERIOD_NS + 0.5);
+  endfunction
+
+  task automatic expect_at_once(input int item);
+    if (data_cycles(item) != 1)
+      fail($sformatf("%s of 0x%04h outside the map took %0d hclk cycles, one expected",
+                     transfer_write[item] ? "write" : "read", transfer_addr[item], data_cycles(item)));
+  endtask
+
+  // The core performs a read on some clk edge inside the data phase, so a
+  // read of JOBS_FAILED while results leave is held to a window. A failed
+  // result counts on the second clk edge after its last word is taken.
+  task automatic check_failed_read(input int item, input string what);
+    int earliest;
+    int latest;
+
+    earliest = 0;
+    latest   = 0;
+    foreach (failure_cycle[index]) begin
+      if (failure_cycle[index] + 2 <= transfer_begin[item]) earliest++;
+      if (failure_cycle[index] + 2 < transfer_end[item]) latest++;
+    end
+    if (transfer_error[item]) fail($sformatf("read of JOBS_FAILED %s ended with ERROR", what));
+    if (transfer_rdata[item] < earliest || transfer_rdata[item] > latest)
+      fail($sformatf("JOBS_FAILED read %0d %s, %0d to %0d expected", transfer_rdata[item], what, earliest,
+                     latest));
+  endtask
+
+  task automatic expect_jobs_failed(input string what, input bit at_negedge = 1'b0);
+    transfer_count = 0;
+    transfer_add(1'b0, REG_JOBS_FAILED);
+    ahb_run(CHECK_NONE, at_negedge);
+    check_failed_read(0, what);
+  endtask
+
   task automatic check_now();
     logic [31:0] data;
     longint      now;
@@ -925,6 +976,7 @@
     reg_write(REG_REL_INDEX, 32'd0);
     reg_write(REG_ID, ALL_BITS);
     reg_write(REG_JOBS_DONE, ALL_BITS);
+    reg_write(REG_JOBS_FAILED, ALL_BITS);
     reg_write(REG_FREE_TO_GRANT, ALL_BITS);
     for (int item = 0; item < 3; item++) begin
       reg_read(cleared[item], data);
@@ -1058,14 +1110,16 @@
   endtask
 
   task automatic check_after_core_reset(input bit write);
-    // next four accesses
+    // next five accesses
     repeat (16) @(negedge hclk);
     transfer_count = 0;
     transfer_add(1'b0, REG_ID);
     transfer_add(1'b0, REG_REL_INDEX);
     transfer_add(1'b1, REG_REL_INDEX, 32'h0000_0154);
     transfer_add(1'b0, REG_REL_INDEX);
+    transfer_add(1'b0, REG_JOBS_FAILED);
     ahb_run(CHECK_OKAY);
+    check_failed_read(4, "after a core reset");
     if (transfer_rdata[0] !== ID_VALUE)
       fail($sformatf("ID read 0x%08h after a core reset", transfer_rdata[0]));
     if (transfer_rdata[1][9:0] !== 10'd0)
@@ -1129,6 +1183,7 @@
     logic [31:0] data;
     logic [31:0] now_first;
     int          refused;
+    int          write_cycles;
 
     run_case("errors");
     wait_status_idle();
@@ -1139,9 +1194,21 @@
     check_counters();
     expect_dropped(stray_count);
 
+    // failed results beside the refused ones
+    run_case("noisy", 5);
+    wait_status_idle();
+    check_counters();
+    if (failures_seen == 0 || failures_seen == errors_seen || results_seen <= errors_seen + failures_seen)
+      fail($sformatf("%0d results, %0d refused and %0d failed do not tell the three counters apart",
+                     results_seen, errors_seen, failures_seen));
+    check_count_timing();
+    check_counters();
+
     // sizes other than a word
     reg_expect(REG_ID, ALL_BITS, 32'd0, SIZE_HALF);
     reg_expect(REG_ID, ALL_BITS, 32'd0, SIZE_BYTE);
+    reg_expect(REG_JOBS_FAILED, ALL_BITS, 32'd0, SIZE_HALF);
+    expect_at_once(0);
     reg_write(REG_REL_INDEX, 32'h1F0);
     reg_write(REG_REL_INDEX, 32'h008, SIZE_BYTE);
     reg_write(REG_REL_INDEX, 32'h00C, SIZE_HALF);
@@ -1149,21 +1216,39 @@
 
     // addresses outside the map
     reg_expect(FIRST_UNMAPPED, ALL_BITS, 32'd0);
+    expect_at_once(0);
     reg_expect(16'h00FC, ALL_BITS, 32'd0);
     reg_expect(16'h4000, ALL_BITS, 32'd0);
     reg_expect(16'h800C, ALL_BITS, 32'd0);
     reg_write(FIRST_UNMAPPED, ALL_BITS);
+    expect_at_once(0);
     reg_write(16'h100C, 32'h0000_0222);
     reg_expect(REG_REL_INDEX, INDEX_BITS, 32'h1F0);
 
+    // JOBS_FAILED with address bit 6 or 14 set, and unaligned
+    reg_expect(REG_JOBS_FAILED | 16'h0040, ALL_BITS, 32'd0);
+    expect_at_once(0);
+    reg_expect(REG_JOBS_FAILED | 16'h4000, ALL_BITS, 32'd0);
+    expect_at_once(0);
+    reg_expect(REG_JOBS_FAILED | 16'h0002, ALL_BITS, 32'd0);
+    expect_at_once(0);
+
     // read-only registers
     reg_read(REG_FREE_TO_GRANT, data);
     reg_write(REG_ID, 32'd0);
+    write_cycles = data_cycles(0);
     reg_write(REG_ENGINES, 32'd0);
     reg_write(REG_FREE_TO_GRANT, ~data);
+    for (int pass = 0; pass < 2; pass++) begin
+      reg_write(REG_JOBS_FAILED, pass == 0 ? 32'd0 : ALL_BITS);
+      if (data_cycles(0) < write_cycles - 1 || data_cycles(0) > write_cycles + 1)
+        fail($sformatf("write of JOBS_FAILED took %0d hclk cycles, one of ID %0d", data_cycles(0),
+                       write_cycles));
+    end
     reg_expect(REG_ID, ALL_BITS, ID_VALUE);
     reg_expect(REG_ENGINES, 32'hF, engines);
     reg_expect(REG_FREE_TO_GRANT, ALL_BITS, data);
+    reg_expect(REG_JOBS_FAILED, ALL_BITS, failures_seen);
     reg_write(REG_REL_INDEX, 32'd0);
 
     // deadline counter
@@ -1185,6 +1270,62 @@
     run_case("reload_std");
   endtask
 
+  // The noisy case brings JOBS_FAILED up before the resets, because the
+  // reset case has no failed result
+  task automatic run_core_reset_failed();
+    load_case("noisy");
+    res_ready_mode    = 1;
+    res_ready_percent = 70;
+    for (int job = 0; job < job_count; job++) submit(job);
+    while (!((failures_seen >= 6 && result_words.size() > 0) || case_results >= job_count / 2))
+      @(negedge clk);
+    if (failures_seen == 0) fail("no failed result before the core reset");
+    expect_jobs_failed("before a core reset");
+    $display("core reset with %0d failed results in, %0d outstanding", failures_seen, jobs_waiting);
+
+    // The address phase is sampled on the fifth hclk edge after rst_n rises,
+    // the first on which a mapped access is served
+    @(negedge clk);
+    core_reset(2);
+    repeat (4) @(posedge hclk);
+    expect_jobs_failed("in the first access after a core reset");
+
+    for (int job = 0; job < job_count; job++) if (job_state[job] == JOB_WAITING) submit(job);
+    wait_results();
+    wait_status_idle();
+    check_counters();
+    res_ready_mode = 0;
+  endtask
+
+  task automatic run_fabric_reset_failed();
+    load_case("noisy");
+    job_gap_percent = 20;
+    llr_gap_percent = 20;
+    for (int job = 0; job < job_count; job++) submit(job);
+    while (failures_seen < 4 && jobs_waiting > 0) @(negedge clk);
+    if (failures_seen < 4 || jobs_waiting == 0) fail("too few failed results before the fabric resets");
+
+    // a read, a write and a read of JOBS_FAILED open at hresetn
+    for (int wait_states = 0; wait_states < 3; wait_states++) begin
+      transfer_count = 0;
+      transfer_add(wait_states == 1, REG_JOBS_FAILED, 32'd0);
+      ahb_run(CHECK_NONE, 1'b0, 0, wait_states);
+      if (!bus_aborted) begin
+        @(negedge hclk);
+        hresetn = 1'b0;
+      end
+      repeat (2) @(negedge hclk);
+      hresetn = 1'b1;
+      expect_jobs_failed("in the first cycle after a fabric reset", 1'b1);
+    end
+    $display("fabric resets with %0d failed results in, %0d outstanding", failures_seen, jobs_waiting);
+    wait_results();
+    wait_status_idle();
+    check_counters();
+    job_gap_percent = 0;
+    llr_gap_percent = 0;
+  endtask
+
   task automatic run_reset_core();
     int first_job;
 
@@ -1279,6 +1420,7 @@
       held = data;
       reg_expect(REG_ID, ALL_BITS, ID_VALUE);
       reg_expect(REG_ENGINES, 32'hF, engines);
+      expect_jobs_failed("after a fabric reset");
       snapshot_counters(current);
       for (int counter = 0; counter < 4; counter++)
         if (current[counter] < previous[counter])
@@ -1302,7 +1444,9 @@
     transfer_count = 0;
     transfer_add(1'b1, REG_REL_INDEX, 32'h0A0);
     transfer_add(1'b0, REG_REL_INDEX);
+    transfer_add(1'b0, REG_JOBS_FAILED);
     ahb_run(CHECK_OKAY, 1'b1);
+    check_failed_read(2, "after a fabric reset");
     if (transfer_rdata[1][9:0] !== 10'h0A0)
       fail($sformatf("REL_INDEX read 0x%03h after a write in the first cycle after hresetn",
                      transfer_rdata[1][9:0]));
@@ -1316,7 +1460,9 @@
     hresetn        = 1'b1;
     transfer_count = 0;
     transfer_add(1'b1, REG_REL_INDEX, 32'h0C4);
+    transfer_add(1'b0, REG_JOBS_FAILED);
     ahb_run(CHECK_OKAY, 1'b1);
+    check_failed_read(1, "after a fabric reset");
     reg_expect(REG_REL_INDEX, INDEX_BITS, 32'h0C4);
 
     $display("fabric resets done, %0d of 5 met an open write, %0d results outstanding", opened, jobs_waiting);
@@ -1485,6 +1631,7 @@
     repeat (3) @(negedge hclk);
     hresetn = 1'b1;
     expect_dropped(25);
+    expect_jobs_failed("after a fabric reset");
 
     // saturation, 65,536 foreign beats inside job 11
     send_descriptor(stray_job + 2);
@@ -1507,6 +1654,7 @@
     core_reset(2);
     repeat (16) @(negedge hclk);
     expect_dropped(0);
+    expect_jobs_failed("after a core reset");
   endtask
 
   // ==========================================================================
@@ -1672,6 +1820,7 @@
     transfer_add(1'b0, REG_REL_INDEX);
     transfer_add(1'b1, REG_REL_INDEX, {22'd0, next_value});
     transfer_add(1'b0, REG_REL_INDEX);
+    transfer_add(1'b0, REG_JOBS_FAILED);
     ahb_run(CHECK_OKAY, 1'b1);
     what = $sformatf("after rst_n low %0.3f ns from %0.3f ns after the address phase%s", rise_ns - fall_ns,
                      offset_ns, outcome);
@@ -1681,6 +1830,7 @@
     if (transfer_rdata[3][9:0] !== next_value)
       fail($sformatf("REL_INDEX read 0x%03h after writing 0x%03h %s", transfer_rdata[3][9:0], next_value,
                      what));
+    check_failed_read(4, what);
     rel_value = next_value;
   endtask
 
@@ -1717,6 +1867,99 @@
   endtask
 
   // ==========================================================================
+  // Count timing
+  // ==========================================================================
+
+  // A result is held at its last word while a read of JOBS_DONE or
+  // JOBS_FAILED is open, and let go a given number of clk cycles after the
+  // address phase. The reads of JOBS_DONE show the edge on which the core
+  // performs the read. Both counters count on the same edge, so for every
+  // delay the two reads must agree on whether they include the result.
+  localparam int COUNT_DELAYS = 8;
+
+  task automatic check_count_timing();
+    logic [15:0] counter [2] = '{REG_JOBS_DONE, REG_JOBS_FAILED};
+    int          jobs [2][$];
+    bit          counted [2][COUNT_DELAYS];
+    int          job;
+    int          previous;
+    int          edges;
+    int          ready_mode;
+    int          phase;
+    int          reference;
+
+    load_case("noisy");
+    for (int index = 0; index < job_count; index++)
+      jobs[status_of(index)[23:19] == 5'd0 ? 1 : 0].push_back(index);
+    if (jobs[0].size() < COUNT_DELAYS || jobs[1].size() < COUNT_DELAYS)
+      fail($sformatf("noisy has %0d passed and %0d failed jobs, %0d of each needed for the count timing",
+                     jobs[0].size(), jobs[1].size(), COUNT_DELAYS));
+    ready_mode     = res_ready_mode;
+    res_ready_mode = 3;
+    res_ready      = 1'b0;
+    reference      = -1;
+
+    for (int delay = 0; delay < COUNT_DELAYS; delay++)
+      for (int which = 0; which < 2; which++) begin
+        job = jobs[which].pop_front();
+        submit(job);
+
+        // every word but the last
+        forever begin
+          @(negedge clk);
+          if (res_valid && res_last) break;
+          res_ready = res_valid;
+        end
+        res_ready = 1'b0;
+
+        // The crossing repeats exactly only from one phase of hclk against
+        // clk, which every hclk edge has while the clocks are locked. The
+        // first read takes a phase clear of the clk edges.
+        repeat (8) @(negedge hclk);
+        for (int wait_cycles = 0; ; wait_cycles++) begin
+          @(posedge hclk);
+          phase = $rtoi(($realtime - clk_rise_ns) * 1000.0 + 0.5);
+          if (reference < 0 && phase > 5 && phase < $rtoi(clk_period_ns * 1000.0) - 5) reference = phase;
+          if (phase == reference) break;
+          if (wait_cycles > 4000) fail($sformatf("no hclk edge %0d ps after a clk edge", reference));
+        end
+
+        previous          = which == 0 ? results_seen : failures_seen;
+        transfer_count    = 0;
+        transfer_accepted = 0;
+        transfer_add(1'b0, counter[which]);
+        fork
+          ahb_run(CHECK_OKAY);
+          begin
+            wait (transfer_accepted > 0);
+            repeat (delay + 1) @(negedge clk);
+            res_ready = 1'b1;
+            @(negedge clk);
+            res_ready = 1'b0;
+          end
+        join
+        wait_results();
+        if (transfer_rdata[0] !== previous && transfer_rdata[0] !== previous + 1)
+          fail($sformatf("register 0x%04h read %0d, %0d or %0d expected, last word let go %0d cycles in",
+                         counter[which], transfer_rdata[0], previous, previous + 1, delay));
+        counted[which][delay] = transfer_rdata[0] == previous + 1;
+      end
+    res_ready_mode = ready_mode;
+
+    // one edge, inside the delays, and the same for both counters
+    edges = 0;
+    for (int delay = 1; delay < COUNT_DELAYS; delay++)
+      if (counted[0][delay] != counted[0][delay - 1]) edges++;
+    if (edges != 1 || !counted[0][0])
+      fail($sformatf("JOBS_DONE reads did not show one counting edge over %0d delays", COUNT_DELAYS));
+    for (int delay = 0; delay < COUNT_DELAYS; delay++)
+      if (counted[1][delay] != counted[0][delay])
+        fail($sformatf("with the last word let go %0d clk cycles into the read, JOBS_DONE %0s the result %0s",
+                       delay, counted[0][delay] ? "includes" : "leaves out",
+                       counted[1][delay] ? "and JOBS_FAILED includes it" : "and JOBS_FAILED leaves it out"));
+  endtask
+
+  // ==========================================================================
   // Late jobs
   // ==========================================================================
 
@@ -1868,6 +2111,7 @@
     repeat (16) @(negedge hclk);
 
     reg_expect(REG_ID, ALL_BITS, ID_VALUE);
+    reg_expect(REG_JOBS_FAILED, ALL_BITS, 32'd0);
     reg_read(REG_ENGINES, data);
     engines = data[3:0];
     if (engines < 3 || engines > 4) fail($sformatf("ENGINES reads %0d", engines));
@@ -1910,10 +2154,12 @@
       end
       "reload":        run_reload();
       "reset_core": begin
+        run_core_reset_failed();
         run_reset_core();
         run_reset_stale();
       end
       "reset_fabric": begin
+        run_fabric_reset_failed();
         run_reset_fabric();
         run_reset_ahb();
       end
