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

  // LLRs are sign and magnitude (bit 7, bits 6:0), and zero is always +0

  logic       sign_a;
  logic       sign_b;
  logic [6:0] magnitude_a;
  logic [6:0] magnitude_b;
  logic       a_less;
  logic [6:0] magnitude_min;
  logic [7:0] magnitude_sum;
  logic [6:0] difference_ab;
  logic [6:0] difference_ba;
  logic       sign_y;
  logic [6:0] magnitude_y;
  logic       nonzero_y;

  // The a term of g carries the decided bit in its sign
  assign sign_a        = a[7] ^ (g_sel & u);
  assign sign_b        = b[7];
  assign magnitude_a   = a[6:0];
  assign magnitude_b   = b[6:0];
  assign a_less        = magnitude_a < magnitude_b;
  assign magnitude_min = a_less ? magnitude_a : magnitude_b;
  assign magnitude_sum = {1'b0, magnitude_a} + {1'b0, magnitude_b};

  // Both differences are formed beside the compare, which then only picks
  assign difference_ab = magnitude_a - magnitude_b;
  assign difference_ba = magnitude_b - magnitude_a;

  always_comb begin
    if (!g_sel) begin
      sign_y      = a[7] ^ b[7];
      magnitude_y = magnitude_min;
      nonzero_y   = magnitude_a != 7'd0 && magnitude_b != 7'd0;
    end else if (sign_a == sign_b) begin
      sign_y      = sign_b;
      magnitude_y = magnitude_sum[7] ? 7'd127 : magnitude_sum[6:0];
      nonzero_y   = magnitude_a != 7'd0 || magnitude_b != 7'd0;
    end else begin
      sign_y      = a_less ? sign_b : sign_a;
      magnitude_y = a_less ? difference_ba : difference_ab;
      nonzero_y   = magnitude_a != magnitude_b;
    end
  end

  // The zero test is taken on the inputs, off the subtract
  assign y = {sign_y && nonzero_y, magnitude_y};

endmodule
