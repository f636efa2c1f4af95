// ============================================================================
// pdec_sram_64x256.sv : 64 x 256 single-port SRAM wrapper
// ============================================================================

module pdec_sram_64x256
  import pdec_pkg::*;
(
  input  logic                  clk,
  input  logic                  ce,
  input  logic                  we,
  input  logic [INT_ADDR_W-1:0] addr,
  input  logic [INT_ROW_W-1:0]  wdata,
  output logic [INT_ROW_W-1:0]  rdata
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
