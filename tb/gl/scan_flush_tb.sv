// ============================================================================
// scan_flush_tb.sv : flush of every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam real HCLK_OFFSET_NS  = 3.3;
  localparam int  STREAM_BITS     = 72;
  localparam int  SEARCH_SHIFTS   = 16;

  // Flush pattern, then a marker that matches no shifted copy of itself
  localparam logic [0:STREAM_BITS-1] STREAM = {8'b0011_0101, 64'hB4E2_17C9_3AD6_0F58};

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk       = 1'b0;
  logic        hclk      = 1'b0;
  logic        scan_en   = 1'b1;
  logic        scan_mode = 1'b1;
  logic [15:0] scan_in   = '0;
  wire  [15:0] scan_out;
  wire  [31:0] res_data;
  wire  [31:0] ahb_hrdata;
  wire         llr_ready;
  wire         job_ready;
  wire         res_valid;
  wire         res_last;
  wire         ahb_hreadyout;
  wire         ahb_hresp;

  pdec dut (
    .clk           (clk),
    .rst_n         (1'b1),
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
    .hresetn       (1'b1),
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
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Shift clocks
  // ==========================================================================

  // CHAIN_CLOCK indexes this vector
  wire [1:0] shift_clock = {hclk, clk};

  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(HCLK_OFFSET_NS);
    forever #(SHIFT_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // ==========================================================================
  // Chains
  // ==========================================================================

  // Each chain takes the stream at scan_in from its first falling edge and
  // must give it back at scan_out after exactly its length in rising edges.
  bit [SCAN_CHAINS-1:0] done   = '0;
  bit [SCAN_CHAINS-1:0] failed = '0;

  for (genvar chain = 0; chain < SCAN_CHAINS; chain++) begin : g_chain

    localparam int LENGTH = CHAIN_LENGTH[chain];
    localparam bit INVERT = CHAIN_INVERTS[chain];

    logic seen [0:LENGTH+STREAM_BITS+SEARCH_SHIFTS-1];

    function automatic int mismatches(input int shift, input bit flip);
      int count = 0;
      for (int bit_index = 0; bit_index < STREAM_BITS; bit_index++)
        if (seen[LENGTH + shift + bit_index] !== (STREAM[bit_index] ^ INVERT ^ flip)) count++;
      return count;
    endfunction

    initial begin
      int first_bad;

      for (int cycle = 0; cycle < LENGTH + STREAM_BITS + SEARCH_SHIFTS; cycle++) begin
        @(negedge shift_clock[CHAIN_CLOCK[chain]]);
        seen[cycle] = scan_out[chain];
        scan_in[chain] = cycle < STREAM_BITS ? STREAM[cycle] : 1'b0;
      end

      first_bad = -1;
      for (int bit_index = 0; bit_index < STREAM_BITS && first_bad < 0; bit_index++)
        if (seen[LENGTH + bit_index] !== (STREAM[bit_index] ^ INVERT)) first_bad = bit_index;

      if (first_bad < 0) begin
        $display("scan flush: chain %0d passed, %0d flops, %s", chain, LENGTH,
                 INVERT ? "inverting" : "not inverting");
      end else begin
        failed[chain] = 1'b1;
        $display("scan flush: chain %0d FAILED at stream bit %0d: expected %b after %0d shifts, got %b",
                 chain, first_bad, STREAM[first_bad] ^ INVERT, LENGTH + first_bad, seen[LENGTH + first_bad]);

        // where the stream did arrive, if anywhere near
        for (int shift = -SEARCH_SHIFTS; shift <= SEARCH_SHIFTS; shift++)
          for (int flip = 0; flip < 2; flip++)
            if (LENGTH + shift >= 0 && mismatches(shift, flip[0]) == 0)
              $display("scan flush: chain %0d delivers the stream after %0d shifts%s", chain,
                       LENGTH + shift, flip ? ", inverted against the netlist's count" : "");
      end
      done[chain] = 1'b1;
    end

  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    wait (&done);
    if (|failed) $error("scan flush: %0d of %0d chains failed", $countones(failed), SCAN_CHAINS);
    else $display("scan flush: all %0d chains passed", SCAN_CHAINS);
    $finish;
  end

endmodule
