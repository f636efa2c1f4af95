// ============================================================================
// pdec_engine_list.sv : eight path slots, leaf decisions and survivors
// ============================================================================

module pdec_engine_list #(
  parameter int LEVELS = 8
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         crc11,

  input  logic                         init,
  input  logic                         l2_load,
  input  logic                         l1_load,
  input  logic                         leaf_step,
  input  logic [255:0]                 lanes,
  input  logic [1:0]                   leaf_code,
  input  logic [4:0]                   bit_low,
  input  logic                         candidate_step,
  input  logic                         apply,
  input  logic [31:0]                  survivors,
  input  logic                         own,
  input  logic [3:0]                   own_index,

  output logic [191:0]                 candidates,
  output logic [95:0]                  metric,
  output logic [7:0]                   crc_zero,
  output logic [7:0]                   decided,
  output logic [255:0]                 l2,
  output logic [127:0]                 l1,
  output logic [7:0]                   sum0,
  output logic [15:0]                  sum1,
  output logic [31:0]                  sum2,
  output logic [63:0]                  sum3,
  output logic [127:0]                 sum4,
  output logic                         base_load,
  output logic [255:0]                 base,
  output logic [24*LEVELS-1:0]         pointers,
  output logic                         busy
);

  localparam logic [1:0]  CODE_INFO   = 2'd1;
  localparam logic [1:0]  CODE_PARITY = 2'd2;
  localparam logic [10:0] TAPS_CRC6   = 11'h021;
  localparam logic [10:0] TAPS_CRC11  = 11'h621;

  // Partial sums of one slot: s0 [0], s1 [2:1], s2 [6:3], s3 [14:7], s4 [30:15]
  function automatic logic [30:0] sums_next(input logic [30:0] sums,
                                            input logic        u,
                                            input logic [4:0]  index);
    logic [1:0]  b1;
    logic [3:0]  b2;
    logic [7:0]  b3;
    logic [15:0] b4;
    b1        = {u, sums[0] ^ u};
    b2        = {b1, sums[2:1] ^ b1};
    b3        = {b2, sums[6:3] ^ b2};
    b4        = {b3, sums[14:7] ^ b3};
    sums_next = sums;
    if (!index[0]) begin
      sums_next[0] = u;
    end else if (!index[1]) begin
      sums_next[2:1] = b1;
    end else if (!index[2]) begin
      sums_next[6:3] = b2;
    end else if (!index[3]) begin
      sums_next[14:7] = b3;
    end else if (!index[4]) begin
      sums_next[30:15] = b4;
    end
  endfunction

  // Sums of a completed 32-bit node
  function automatic logic [31:0] sums_node(input logic [30:0] sums, input logic u);
    logic [1:0]  b1;
    logic [3:0]  b2;
    logic [7:0]  b3;
    logic [15:0] b4;
    b1        = {u, sums[0] ^ u};
    b2        = {b1, sums[2:1] ^ b1};
    b3        = {b2, sums[6:3] ^ b2};
    b4        = {b3, sums[14:7] ^ b3};
    sums_node = {b4, sums[30:15] ^ b4};
  endfunction

  function automatic logic [10:0] crc_next(input logic [10:0] crc, input logic u, input logic long);
    if (long) begin
      crc_next = {crc[9:0], 1'b0} ^ ((crc[10] ^ u) ? TAPS_CRC11 : 11'd0);
    end else begin
      crc_next = {5'd0, crc[4:0], 1'b0} ^ ((crc[5] ^ u) ? TAPS_CRC6 : 11'd0);
    end
  endfunction

  // ==========================================================================
  // Slot state
  // ==========================================================================

  logic [7:0][31:0]            l2_q;
  logic [7:0][15:0]            l1_q;
  logic [7:0][7:0]             x_q;
  logic [7:0][30:0]            sums_q;
  logic [7:0][11:0]            metric_q;
  logic [7:0][10:0]            crc_q;
  logic [7:0][4:0]             parity_q;
  logic [7:0][LEVELS-1:0][2:0] pointer_q;
  logic [95:0] flip_q;
  logic        pending_q;
  logic [7:0]  pending_u_q;

  // ==========================================================================
  // Metric with the leaf's penalty, for both the flip candidate and a
  // frozen or parity-check bit decided against its LLR
  // ==========================================================================

  logic [7:0][11:0] metric_flip;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [12:0] sum;
      sum            = {1'b0, metric_q[j]} + {6'd0, x_q[j][6:0]};
      metric_flip[j] = sum[12] ? 12'hFFF : sum[11:0];
    end
  end

  // ==========================================================================
  // Decisions
  // ==========================================================================

  logic       leaf_info;
  logic [7:0] leaf_u;
  logic [7:0][2:0] parent;
  logic [7:0] flip;

  assign leaf_info = leaf_code == CODE_INFO;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      leaf_u[j]  = (leaf_code == CODE_PARITY) && parity_q[j][1];
      parent[j]  = survivors[4*j +: 3];
      flip[j]    = survivors[4*j+3];
      decided[j] = x_q[parent[j]][7] ^ flip[j];
    end
  end

  assign base_load = (apply || (leaf_step && !leaf_info)) && (bit_low == 5'd31);

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (apply) begin
        base[32*j +: 32] = sums_node(sums_q[parent[j]], decided[j]);
      end else begin
        base[32*j +: 32] = sums_node(sums_q[j], leaf_u[j]);
      end
    end
  end

  // ==========================================================================
  // State update
  // ==========================================================================

  // L1 is not carried to the survivors. The engine takes it again from L2.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      if (init) begin
        metric_q[j] <= (j == 0) ? 12'd0 : 12'hFFF;
        crc_q[j]    <= '0;
        parity_q[j] <= '0;
      end else if (apply) begin
        metric_q[j] <= flip[j] ? flip_q[12*int'(parent[j]) +: 12] : metric_q[parent[j]];
        crc_q[j]    <= crc_next(crc_q[parent[j]], decided[j], crc11);
        parity_q[j] <= {parity_q[parent[j]][0], parity_q[parent[j]][4:1]} ^ {4'd0, decided[j]};
        l2_q[j]     <= l2_q[parent[j]];
        sums_q[j]   <= sums_next(sums_q[parent[j]], decided[j], bit_low);
        for (int v = 0; v < LEVELS; v++) begin
          pointer_q[j][v] <= pointer_q[parent[j]][v];
        end
      end else begin
        if (pending_q && (x_q[j][7] != pending_u_q[j])) begin
          metric_q[j] <= metric_flip[j];
        end
        if (l2_load) begin
          l2_q[j] <= lanes[32*j +: 32];
        end
        if (leaf_step && !leaf_info) begin
          sums_q[j]   <= sums_next(sums_q[j], leaf_u[j], bit_low);
          parity_q[j] <= {parity_q[j][0], parity_q[j][4:1]};
        end
        for (int v = 0; v < LEVELS; v++) begin
          if (own && (int'(own_index) == v)) begin
            pointer_q[j][v] <= 3'(j);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      if (l1_load) begin
        l1_q[j] <= lanes[32*j +: 16];
      end
      if (leaf_step) begin
        x_q[j] <= lanes[32*j +: 8];
      end
    end
  end

  // Flip candidates c >= 8 of slots c - 8. The keep candidates are the
  // slot metrics themselves, which hold still through the sort.
  always_ff @(posedge clk) begin
    if (candidate_step) begin
      for (int c = 0; c < 8; c++) begin
        flip_q[12*c +: 12] <= metric_flip[c];
      end
    end
  end

  // Penalty of a frozen or parity-check bit, one cycle behind its leaf
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= leaf_step && !leaf_info;
    end
  end

  always_ff @(posedge clk) begin
    if (leaf_step) begin
      pending_u_q <= leaf_u;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign candidates = {flip_q, metric};
  assign busy       = pending_q;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      metric[12*j +: 12] = metric_q[j];
      crc_zero[j]        = crc_q[j] == 11'd0;
      l2[32*j +: 32]     = l2_q[j];
      l1[16*j +: 16]     = l1_q[j];
      sum0[j]            = sums_q[j][0];
      sum1[2*j +: 2]     = sums_q[j][2:1];
      sum2[4*j +: 4]     = sums_q[j][6:3];
      sum3[8*j +: 8]     = sums_q[j][14:7];
      sum4[16*j +: 16]   = sums_q[j][30:15];
      for (int v = 0; v < LEVELS; v++) begin
        pointers[24*v + 3*j +: 3] = pointer_q[j][v];
      end
    end
  end

endmodule
