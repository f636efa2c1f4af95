// ============================================================================
// asap7_cells.sv : functional models of the kit cells in the RTL
// ============================================================================

// Under Verilator the kit's own model of DFFASRHQNx1 lets u_rst_sync release
// as soon as rst_n rises, so the Verilator runs of the bench take these.

module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN
);

  logic state;

  // The set wins when both pins are low. Releasing SETN first would leave the
  // set value, but every instance ties one of the two pins high.
  always @(posedge CLK or negedge SETN or negedge RESETN) begin
    if (!SETN)        state <= 1'b1;
    else if (!RESETN) state <= 1'b0;
    else              state <= D;
  end

  assign QN = !state;

endmodule

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enabled;

  always_latch begin
    if (!CLK) enabled <= ENA || SE;
  end

  assign GCLK = CLK && enabled;

endmodule
