// ============================================================================
// pdec_sram_256x64.sv : 256 x 64 single-port SRAM wrapper
// ============================================================================

module pdec_sram_256x64
  import pdec_pkg::*;
(
  input  logic                  clk,
  input  logic                  ce,
  input  logic                  we,
  input  logic [NARROW_A_W-1:0] addr,
  input  logic [NARROW_W-1:0]   wdata,
  output logic [NARROW_W-1:0]   rdata
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
