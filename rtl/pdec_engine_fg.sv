// ============================================================================
// pdec_engine_fg.sv : min-sum f and saturating g, sign-magnitude LLRs
// ============================================================================

module pdec_engine_fg (
  input  logic       g_sel,
  input  logic       u,
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] y
);

  // LLRs are sign and magnitude (bit 7, bits 6:0); zero is always +0

  logic       sign_a;
  logic       sign_b;
  logic [6:0] mag_a;
  logic [6:0] mag_b;
  logic       a_less;
  logic [6:0] mag_min;
  logic [6:0] mag_max;
  logic [7:0] mag_sum;
  logic       sign_y;
  logic [6:0] mag_y;

  // The a term of g carries the decided bit in its sign
  assign sign_a  = a[7] ^ (g_sel & u);
  assign sign_b  = b[7];
  assign mag_a   = a[6:0];
  assign mag_b   = b[6:0];
  assign a_less  = mag_a < mag_b;
  assign mag_min = a_less ? mag_a : mag_b;
  assign mag_max = a_less ? mag_b : mag_a;
  assign mag_sum = {1'b0, mag_a} + {1'b0, mag_b};

  always_comb begin
    if (!g_sel) begin
      sign_y = a[7] ^ b[7];
      mag_y  = mag_min;
    end else if (sign_a == sign_b) begin
      sign_y = sign_b;
      mag_y  = mag_sum[7] ? 7'd127 : mag_sum[6:0];
    end else begin
      sign_y = a_less ? sign_b : sign_a;
      mag_y  = mag_max - mag_min;
    end
  end

  assign y = {sign_y && (mag_y != 7'd0), mag_y};

endmodule
