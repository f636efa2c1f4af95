// ============================================================================
// pdec_sync.sv : reset and single-bit synchronizers
// ============================================================================

module pdec_sync #(
  parameter bit RESET = 1'b0,
  parameter bit INIT  = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_mode,
  input  logic d,
  output logic q
);

  if (RESET) begin : g_reset

    // d is the raw active-low reset and q its synchronized release
    logic stage1_qn;
    logic stage2_qn;
    logic unused_rst;

    DFFASRHQNx1_ASAP7_75t_R u_stage1 (
      .CLK    (clk),
      .D      (1'b1),
      .RESETN (d),
      .SETN   (1'b1),
      .QN     (stage1_qn)
    );

    // The cell has QN only, so the second stage is preset rather than cleared
    // to keep the chain free of inverters. Its QN is the active-low reset.
    DFFASRHQNx1_ASAP7_75t_R u_stage2 (
      .CLK    (clk),
      .D      (stage1_qn),
      .RESETN (1'b1),
      .SETN   (d),
      .QN     (stage2_qn)
    );

    assign q          = scan_mode ? d : stage2_qn;
    assign unused_rst = rst;

  end else begin : g_data

    logic [1:0] stage;
    logic       unused_scan_mode;

    always_ff @(posedge clk) begin
      if (rst) begin
        stage <= {2{INIT}};
      end else begin
        stage <= {stage[0], d};
      end
    end

    assign q                = stage[1];
    assign unused_scan_mode = scan_mode;

  end

endmodule
