// ============================================================================
// pdec_sorter.sv : best eight of sixteen path candidates
// ============================================================================

module pdec_sorter
  import pdec_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          in_valid,
  input  logic [2*SLOTS*METRIC_W-1:0]   in_metric,
  output logic                          out_valid,
  output logic [4*SLOTS-1:0]            out_index
);

  localparam int SLOT_W  = $clog2(SLOTS);
  localparam int INDEX_W = SLOT_W + 1;
  localparam int LEVELS  = 6;

  // Ties within a half go to the lower slot
  typedef struct packed {
    logic [METRIC_W-1:0] metric;
    logic [SLOT_W-1:0]   slot;
  } key_t;

  // Odd-even merge sort of eight, partner of each position by level
  function automatic int partner(int level, int position);
    case (level)
      0:       return position ^ 1;
      1:       return position ^ 2;
      2:       return position inside {1, 2, 5, 6} ? position ^ 3 : position;
      3:       return position ^ 4;
      4:       return position inside {2, 3, 4, 5} ? position ^ 6 : position;
      default: return position inside {0, 7} ? position
                    : position % 2 == 1 ? position + 1 : position - 1;
    endcase
  endfunction

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic [2*SLOTS*METRIC_W-1:0] metric_q;
  logic [3:0]                  valid_q;

  always_ff @(posedge clk) begin
    if (rst) valid_q <= '0;
    else     valid_q <= {valid_q[2:0], in_valid};
  end

  always_ff @(posedge clk) begin
    metric_q <= in_metric;
  end

  // ==========================================================================
  // Sorting networks, two levels a stage
  // ==========================================================================

  // Half 0 holds the hard-decision candidates, half 1 the flips
  key_t [1:0][SLOTS-1:0]                first;
  logic [1:0][SLOTS-1:0][METRIC_W-1:0]  stage1_metric_q;
  logic [1:0][SLOTS-1:0]                stage1_low_q;
  logic [1:0][SLOTS/2-1:0]              stage1_mid_q;
  logic [1:0][SLOTS-1:0][METRIC_W-1:0]  stage2_metric_q;
  logic [1:0][SLOTS-1:0][1:0]           stage2_low_q;
  logic [1:0][SLOTS/2-1:0]              stage2_top_q;
  key_t [1:0][SLOTS-1:0]                stage3_q;

  for (genvar half = 0; half < 2; half++) begin : g_first
    for (genvar position = 0; position < SLOTS; position++) begin : g_position
      assign first[half][position] =
        '{metric: metric_q[(half*SLOTS+position)*METRIC_W +: METRIC_W],
          slot:   SLOT_W'(position)};
    end
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    key_t [1:0][SLOTS-1:0] net_in;
    key_t [1:0][SLOTS-1:0] net_out;

    for (genvar half = 0; half < 2; half++) begin : g_half
      for (genvar position = 0; position < SLOTS; position++) begin : g_position
        localparam int OTHER = partner(level, position);

        if (level == 0) begin : g_input
          assign net_in[half][position] = first[half][position];
        end else if (level == 2) begin : g_stage1
          assign net_in[half][position] =
            '{metric: stage1_metric_q[half][position],
              slot:   {1'(position / 4),
                       stage1_mid_q[half][2*(position/4)+position%2] ^ 1'(position / 2 % 2),
                       stage1_low_q[half][position]}};
        end else if (level == 4) begin : g_stage2
          assign net_in[half][position] =
            '{metric: stage2_metric_q[half][position],
              slot:   {stage2_top_q[half][position%4] ^ 1'(position / 4),
                       stage2_low_q[half][position]}};
        end else begin : g_inner
          assign net_in[half][position] = g_level[level-1].net_out[half][position];
        end

        if (OTHER > position) begin : g_exchange
          logic swap;
          assign swap = net_in[half][OTHER] < net_in[half][position];
          assign net_out[half][position] = swap ? net_in[half][OTHER] : net_in[half][position];
          assign net_out[half][OTHER]    = swap ? net_in[half][position] : net_in[half][OTHER];
        end else if (OTHER == position) begin : g_pass
          assign net_out[half][position] = net_in[half][position];
        end
      end
    end
  end

  // Slot bits that follow from the position are not stored. After two levels
  // each candidate is still within its own four positions, and positions p
  // and p+2 of a four hold one candidate from each of its pairs, so their
  // middle slot bits differ. After four levels positions p and p+4 hold one
  // candidate from each four, so their top slot bits differ.
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      for (int position = 0; position < SLOTS; position++) begin
        stage1_metric_q[half][position] <= g_level[1].net_out[half][position].metric;
        stage1_low_q[half][position]    <= g_level[1].net_out[half][position].slot[0];
        stage2_metric_q[half][position] <= g_level[3].net_out[half][position].metric;
        stage2_low_q[half][position]    <= g_level[3].net_out[half][position].slot[1:0];
      end
      for (int four = 0; four < 2; four++) begin
        for (int lower = 0; lower < 2; lower++) begin
          stage1_mid_q[half][2*four+lower] <= g_level[1].net_out[half][4*four+lower].slot[1];
        end
      end
      for (int position = 0; position < SLOTS / 2; position++) begin
        stage2_top_q[half][position] <= g_level[3].net_out[half][position].slot[2];
      end
    end
    stage3_q <= g_level[5].net_out;
  end

  // ==========================================================================
  // Merge and survivor order
  // ==========================================================================

  // Hard candidate i meets flip candidate 7-i and wins a tie. The k hard
  // survivors take output places 0 to k-1 and the flips the rest, so each
  // half is ordered on its own, the flips from the top down.
  logic [SLOTS-1:0]               keep_hard;
  logic [SLOTS-1:0]               hard_mask;
  logic [SLOTS-1:0]               flip_mask;
  logic [SLOTS-1:0][SLOT_W-1:0]   hard_order;
  logic [SLOTS-1:0][SLOT_W-1:0]   flip_order;
  logic [SLOTS-1:0][INDEX_W-1:0]  order;

  always_comb begin
    hard_mask = '0;
    flip_mask = '0;
    for (int i = 0; i < SLOTS; i++) begin
      keep_hard[i] = stage3_q[0][i].metric <= stage3_q[1][SLOTS-1-i].metric;
    end
    for (int i = 0; i < SLOTS; i++) begin
      hard_mask[stage3_q[0][i].slot] |= keep_hard[i];
      flip_mask[stage3_q[1][i].slot] |= !keep_hard[SLOTS-1-i];
    end
  end

  always_comb begin
    hard_order = '0;
    flip_order = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      int below;
      int above;
      below = 0;
      above = 0;
      for (int other = 0; other < SLOTS; other++) begin
        if (other < slot) below += int'(hard_mask[other]);
        if (other > slot) above += int'(flip_mask[other]);
      end
      for (int j = 0; j < SLOTS; j++) begin
        hard_order[j] |= SLOT_W'(slot) & {SLOT_W{hard_mask[slot] && below == j}};
        flip_order[j] |= SLOT_W'(slot) & {SLOT_W{flip_mask[slot] && above == j}};
      end
    end
    for (int j = 0; j < SLOTS; j++) begin
      order[j] = keep_hard[j] ? {1'b0, hard_order[j]} : {1'b1, flip_order[SLOTS-1-j]};
    end
  end

  always_ff @(posedge clk) begin
    out_index <= order;
  end

  always_ff @(posedge clk) begin
    if (rst) out_valid <= 1'b0;
    else     out_valid <= valid_q[3];
  end

endmodule
