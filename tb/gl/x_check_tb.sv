// ============================================================================
// x_check_tb.sv : known control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module x_check_tb;

  localparam real CLK_PERIOD_NS  = 1.111;
  localparam real HCLK_PERIOD_NS = 2.222;
  localparam real HCLK_OFFSET_NS = 0.3183;
  localparam int  CHECK_CYCLES   = 300;

  // ==========================================================================
  // Design under test, idle inputs held known
  // ==========================================================================

  logic        clk     = 1'b0;
  logic        hclk    = 1'b0;
  logic        rst_n   = 1'b1;
  logic        hresetn = 1'b0;
  wire         llr_ready;
  wire         job_ready;
  wire         res_valid;
  wire  [31:0] res_data;
  wire         res_last;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire  [15:0] scan_out;

  pdec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .llr_valid     (1'b0),
    .llr_ready     (llr_ready),
    .llr_data      (64'd0),
    .llr_tag       (8'd0),
    .job_valid     (1'b0),
    .job_ready     (job_ready),
    .job_data      (64'd0),
    .res_valid     (res_valid),
    .res_ready     (1'b1),
    .res_data      (res_data),
    .res_last      (res_last),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(HCLK_OFFSET_NS);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // The result and read data are qualified by res_valid and by a read's data
  // phase, and scan_out only matters in shift, so they are only reported.
  task automatic expect_known(input string name, input logic value, input string clock, input int cycle);
    if ($isunknown(value))
      $fatal(1, "x check: %s is %b at %s cycle %0d after the resets", name, value, clock, cycle);
  endtask

  task automatic watch_core();
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      expect_known("llr_ready", llr_ready, "clk", cycle);
      expect_known("job_ready", job_ready, "clk", cycle);
      expect_known("res_valid", res_valid, "clk", cycle);
      expect_known("res_last",  res_last,  "clk", cycle);
    end
  endtask

  task automatic watch_fabric();
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge hclk);
      expect_known("ahb_hreadyout", ahb_hreadyout, "hclk", cycle);
      expect_known("ahb_hresp",     ahb_hresp,     "hclk", cycle);
    end
  endtask

  // ==========================================================================
  // Reset and run
  // ==========================================================================

  initial begin
    // rst_n falls ahead of the first clk edge, hresetn is low from the start
    #0.05 rst_n = 1'b0;
    repeat (6) @(negedge hclk);
    hresetn = 1'b1;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;

    fork
      watch_core();
      watch_fabric();
    join

    $display("x check: report only, res_data %s, ahb_hrdata %s, scan_out %s",
             $isunknown(res_data) ? "unknown" : "known", $isunknown(ahb_hrdata) ? "unknown" : "known",
             $isunknown(scan_out) ? "unknown" : "known");
    $display("x check: passed, control outputs known for %0d clk and %0d hclk cycles after the resets",
             CHECK_CYCLES, CHECK_CYCLES);
    $finish;
  end

endmodule
