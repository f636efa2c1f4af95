// ============================================================================
// eco_cells.sv : kit cells of the RTL as black boxes
// ============================================================================
// The elaboration that finds an ECO's changed registers keeps the kit cells
// that the RTL instantiates as boxes with their pins.

(* blackbox *)
module DFFASRHQNx1_ASAP7_75t_R (
  output QN,
  input  CLK,
  input  D,
  input  RESETN,
  input  SETN
);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);
endmodule
