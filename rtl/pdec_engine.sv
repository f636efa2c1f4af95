// ============================================================================
// pdec_engine.sv : SCL decoding engine with eight f/g lanes
// ============================================================================

module pdec_engine
  import pdec_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         disp_valid,
  input  logic [3:0]   disp_entry,
  input  logic [7:0]   disp_tag,
  input  logic [3:0]   disp_n,
  input  logic [9:0]   disp_k,
  input  logic         disp_crc11,
  input  logic [15:0]  disp_chan_pages,
  input  logic         ipt_we,
  input  logic [5:0]   ipt_index,
  input  logic [5:0]   ipt_page,
  input  logic         dpt_we,
  input  logic [4:0]   dpt_index,
  input  logic [3:0]   dpt_page,
  input  logic         start,
  output logic         idle,

  output logic         int_req,
  output logic [2:0]   int_mem,
  output logic [5:0]   int_row,
  output logic         int_we,
  output logic [255:0] int_wdata,
  input  logic         int_gnt,
  input  logic         int_rvalid,
  input  logic [255:0] int_rdata,

  output logic         chn_req,
  output logic         chn_mem,
  output logic [7:0]   chn_row,
  input  logic         chn_gnt,
  input  logic         chn_rvalid,
  input  logic [63:0]  chn_rdata,

  output logic         dec_req,
  output logic         dec_mem,
  output logic [7:0]   dec_row,
  output logic         dec_we,
  output logic [63:0]  dec_wdata,
  input  logic         dec_gnt,
  input  logic         dec_rvalid,
  input  logic [63:0]  dec_rdata,

  output logic         srt_req,
  output logic [191:0] srt_metric,
  input  logic         srt_gnt,
  input  logic         srt_rvalid,
  input  logic [31:0]  srt_index,
  output logic         trip_valid,
  output logic [4:0]   trip_cycles,

  output logic         int_free,
  output logic         fin_valid,
  input  logic         fin_ack,
  output logic [3:0]   fin_entry,
  output logic [7:0]   fin_tag,
  output logic [9:0]   fin_k,
  output logic         fin_crc11,
  output logic [95:0]  fin_metric,
  output logic [7:0]   fin_pass,
  output logic [67:0]  fin_dec_pages
);

  // ==========================================================================
  // Sizes and encodings
  // ==========================================================================

  // Engine 0 decodes up to N = 1024 and the others up to N = 256. LLR level
  // l and sum level l-1 share one pointer because a sort never finds both
  // live.
  localparam int TOP    = (ENGINE == 0) ? 10 : 8;
  localparam int LEVELS = TOP - 2;
  localparam bit LARGE  = (ENGINE == 0);

  typedef enum logic [3:0] {
    S_IDLE, S_WAIT, S_OPS, S_L2, S_LEAF, S_CAND, S_SORT, S_APPLY, S_DRAIN, S_DONE
  } state_t;

  typedef enum logic [2:0] {
    OP_IDLE, OP_MEM, OP_COMB, OP_PUSH, OP_ROOT
  } op_t;

  typedef enum logic [2:0] {
    KIND_NONE, KIND_A, KIND_B, KIND_SUMS, KIND_NODE, KIND_MASK
  } kind_t;

  // Partial-sum source of a g lane
  typedef enum logic [1:0] {
    SRC_S2, SRC_S3, SRC_S4, SRC_HOLD
  } src_t;

  // Read tag, carried from the request to its data
  typedef struct packed {
    kind_t       kind;
    logic        g;
    logic        to_l2;
    src_t        src;
    logic [2:0]  row;
    logic        first;
    logic        last;
    logic [1:0]  quarter;
    logic [13:0] dest;
  } tag_t;

  // Read waiting for the request register
  typedef struct packed {
    logic [4:0] key;
    logic [6:0] row;
    logic       result;
    logic [8:0] addr;
    logic [3:0] level;
    tag_t       tag;
  } read_t;

  // Logical rows of LLR level l start at 2^(l-2) - 2, of sum level l at 2^(l-5) - 1
  function automatic logic [7:0] llr_base(input logic [3:0] level);
    case (level)
      4'd4:    llr_base = 8'd2;
      4'd5:    llr_base = 8'd6;
      4'd6:    llr_base = 8'd14;
      4'd7:    llr_base = 8'd30;
      4'd8:    llr_base = 8'd62;
      4'd9:    llr_base = 8'd126;
      default: llr_base = 8'd0;
    endcase
  endfunction

  function automatic logic [4:0] sum_base(input logic [3:0] level);
    case (level)
      4'd6:    sum_base = 5'd1;
      4'd7:    sum_base = 5'd3;
      4'd8:    sum_base = 5'd7;
      4'd9:    sum_base = 5'd15;
      default: sum_base = 5'd0;
    endcase
  endfunction

  // Page-table entry and row in page
  function automatic logic [8:0] llr_addr(input logic [3:0] level, input logic [6:0] row);
    logic [7:0] line;
    line     = llr_base(level) + {1'b0, row};
    llr_addr = {1'b0, line};
  endfunction

  function automatic logic [8:0] sum_addr(input logic [3:0] level, input logic [3:0] row);
    logic [4:0] line;
    line     = sum_base(level) + {1'b0, row};
    sum_addr = {4'b1000, line};
  endfunction

  function automatic logic [3:0] low_mask(input logic [2:0] width);
    low_mask = 4'((5'd1 << width) - 5'd1);
  endfunction

  // Channel LLRs to sign and magnitude, -128 taken as -127
  function automatic logic [7:0] to_sign_mag(input logic [7:0] v);
    if (!v[7]) begin
      to_sign_mag = v;
    end else if (v == 8'h80) begin
      to_sign_mag = 8'hFF;
    end else begin
      to_sign_mag = {1'b1, 7'(-v)};
    end
  endfunction

  // ==========================================================================
  // Job
  // ==========================================================================

  logic [3:0]  job_entry_q;
  logic [7:0]  job_tag_q;
  logic [3:0]  job_n_q;
  logic [9:0]  job_k_q;
  logic        job_crc11_q;
  logic [15:0] job_chan_q;

  // Sizes of the job: last bit, root rows and channel row pairs
  logic [9:0] job_last_q;
  logic [7:0] job_rows_q;
  logic [6:0] job_pairs_q;
  logic       job_n32_q;
  logic       job_n1024_q;

  always_ff @(posedge clk) begin
    if (disp_valid && idle) begin
      job_entry_q <= disp_entry;
      job_tag_q   <= disp_tag;
      job_n_q     <= disp_n;
      job_k_q     <= disp_k;
      job_crc11_q <= disp_crc11;
      job_chan_q  <= disp_chan_pages;
      job_last_q  <= 10'((11'd1 << disp_n) - 11'd1);
      job_rows_q  <= 8'(9'd1 << (disp_n - 4'd3));
      job_pairs_q <= 7'(8'd1 << (disp_n - 4'd4));
      job_n32_q   <= disp_n == 4'd5;
      job_n1024_q <= LARGE && (disp_n == 4'd10);
    end
  end

  // ==========================================================================
  // Control state
  // ==========================================================================

  state_t     state_q;
  state_t     state_d;
  op_t        op_kind_d;
  logic [9:0] bit_q;
  logic [3:0] next_zeros_q;
  logic       leaf_g_q;
  logic       l2_g_q;

  op_t        op_kind_q;
  logic [3:0] op_level_q;
  logic       op_g_q;
  logic [6:0] op_row_q;
  logic [1:0] op_step_q;
  logic [2:0] op_bit_q;
  logic       op_first_q;
  logic       op_new_q;

  logic [6:0] root_pair_q;
  logic       root_side_q;
  logic [7:0] root_row_q;
  logic       root_left_q;
  logic       root_last_q;
  logic       root_sums_q;
  logic       root_asked_q;

  logic       read_valid_q;
  read_t      read_q;
  logic       prev_valid_q;
  logic [4:0] prev_key_q;
  logic [7:0] prev_count_q;
  logic       cur_valid_q;
  logic [4:0] cur_key_q;
  logic [7:0] cur_count_q;
  logic [1:0] owed_q;

  logic         int_req_q;
  logic         int_we_q;
  logic [2:0]   int_mem_q;
  logic [5:0]   int_row_q;
  tag_t         int_tag_q;
  logic [3:0]   int_level_q;
  logic [2:0]        flight_valid_q;
  tag_t [2:0]        flight_tag_q;
  logic [1:0][3:0]   flight_level_q;
  logic         data_valid_q;
  tag_t         data_tag_q;
  logic [255:0] data_q;
  logic [23:0]  lane_q;

  logic [255:0] hold_a_q;
  logic [255:0] hold_sums_q;
  logic [255:0] fifo_data0_q;
  logic [255:0] fifo_data1_q;
  logic [13:0]  fifo_dest0_q;
  logic [13:0]  fifo_dest1_q;
  logic [1:0]   fifo_count_q;

  logic       chn_req_q;
  logic       chn_mem_q;
  logic [7:0] chn_row_q;
  logic [2:0] chn_flight_q;
  logic [2:0] chn_count_q;
  logic [1:0] chn_return_q;

  logic        dec_req_q;
  logic        dec_we_q;
  logic        dec_mem_q;
  logic [7:0]  dec_row_q;
  logic [31:0] record_even_q;
  logic [63:0] record_data_q;
  logic        record_valid_q;
  logic        record_mem_q;
  logic [7:0]  record_row_q;
  logic [9:0]  record_count_q;
  logic        record_write_q;

  logic [63:0] mask_q;
  logic        mask_valid_q;
  logic [4:0]  mask_window_q;
  logic        mask_flight_q;
  logic [4:0]  mask_asked_q;

  logic        sort_req_q;
  logic [31:0] survivors_q;
  logic [4:0]  trip_count_q;
  logic        trip_valid_q;
  logic [4:0]  trip_cycles_q;

  logic       idle_q;
  logic       run_q;
  logic       fin_valid_q;
  logic [7:0] fin_pass_q;
  logic       int_free_q;

  logic       own_q;
  logic [3:0] own_index_q;
  logic       sums_pending_q;
  logic [3:0] sums_pending_index_q;

  logic       chn_load;
  logic       dec_mask_load;
  logic       read_load;
  logic       early_valid;
  op_t        early_kind;
  logic [3:0] early_level;
  logic       early_g;

  // ==========================================================================
  // Page tables
  // ==========================================================================

  logic [5:0]  page_read_index;
  logic [5:0]  page_read;
  logic [5:0]  page_write_index;
  logic [5:0]  page_write;
  logic [5:0]  page_mask;
  logic [4:0]  page_record_index;
  logic [3:0]  page_record;
  logic [67:0] page_dec;

  pdec_engine_pages #(
    .ENGINE (ENGINE)
  ) u_pages (
    .clk          (clk),
    .ipt_we       (ipt_we),
    .ipt_index    (ipt_index),
    .ipt_page     (ipt_page),
    .dpt_we       (dpt_we),
    .dpt_index    (dpt_index),
    .dpt_page     (dpt_page),
    .read_index   (page_read_index),
    .read_page    (page_read),
    .write_index  (page_write_index),
    .write_page   (page_write),
    .mask_page    (page_mask),
    .record_index (page_record_index),
    .record_page  (page_record),
    .dec_pages    (page_dec)
  );

  // ==========================================================================
  // Path slots
  // ==========================================================================

  logic                 list_init;
  logic                 l2_load;
  logic                 l2_step;
  logic                 leaf_step;
  logic [1:0]           leaf_code;
  logic                 candidate_step;
  logic                 apply;
  logic [95:0]          metric;
  logic [7:0]           crc_zero;
  logic [7:0]           decided;
  logic [255:0]         l2;
  logic [127:0]         l1;
  logic [7:0]           sum0;
  logic [15:0]          sum1;
  logic [31:0]          sum2;
  logic [63:0]          sum3;
  logic [127:0]         sum4;
  logic                 base_load;
  logic [255:0]         base;
  logic [24*LEVELS-1:0] pointers;
  logic                 list_busy;
  logic [255:0]         lane_out;

  pdec_engine_list #(
    .LEVELS (LEVELS)
  ) u_list (
    .clk            (clk),
    .rst            (rst),
    .crc11          (job_crc11_q),
    .init           (list_init),
    .l2_load        (l2_load),
    .l1_load        (l2_step),
    .leaf_step      (leaf_step),
    .lanes          (lane_out),
    .leaf_code      (leaf_code),
    .bit_low        (bit_q[4:0]),
    .candidate_step (state_q == S_CAND),
    .apply          (apply),
    .survivors      (survivors_q),
    .own            (own_q),
    .own_index      (own_index_q),
    .candidates     (srt_metric),
    .metric         (metric),
    .crc_zero       (crc_zero),
    .decided        (decided),
    .l2             (l2),
    .l1             (l1),
    .sum0           (sum0),
    .sum1           (sum1),
    .sum2           (sum2),
    .sum3           (sum3),
    .sum4           (sum4),
    .base_load      (base_load),
    .base           (base),
    .pointers       (pointers),
    .busy           (list_busy)
  );

  // ==========================================================================
  // Read data stage
  // ==========================================================================

  logic [23:0] lane_next;

  // Pointer of LLR level l, and of sum level l
  function automatic int llr_index(input logic [3:0] level);
    llr_index = int'(level) - 3;
  endfunction

  function automatic int sum_index(input logic [3:0] level);
    sum_index = (int'(level) + 1 < TOP) ? int'(level) - 2 : TOP - 3;
  endfunction

  // Lane of each slot for the data due in two cycles. Sum rows read for g
  // lanes were written by the operation just before and are the slot's own.
  // Mask rows keep their order.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      lane_next[3*j +: 3] = 3'(j);
      for (int v = 0; v < LEVELS; v++) begin
        if ((flight_tag_q[1].kind == KIND_NODE) && (sum_index(flight_level_q[1]) == v)) begin
          lane_next[3*j +: 3] = pointers[24*v + 3*j +: 3];
        end
        if ((flight_tag_q[1].kind == KIND_A || flight_tag_q[1].kind == KIND_B) && (llr_index(flight_level_q[1]) == v)) begin
          lane_next[3*j +: 3] = pointers[24*v + 3*j +: 3];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_q <= lane_next;
  end

  // Lanes picked on the way in. The register loads every cycle because its
  // data is used in the next cycle alone.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      data_q[32*j +: 32] <= int_rdata[32*int'(lane_q[3*j +: 3]) +: 32];
    end
    data_tag_q <= flight_tag_q[2];
  end


  logic got_a;
  logic got_b;
  logic got_sums;
  logic got_node;
  logic got_mask;

  assign got_a    = data_valid_q && (data_tag_q.kind == KIND_A);
  assign got_b    = data_valid_q && (data_tag_q.kind == KIND_B);
  assign got_sums = data_valid_q && (data_tag_q.kind == KIND_SUMS);
  assign got_node = data_valid_q && (data_tag_q.kind == KIND_NODE);
  assign got_mask = data_valid_q && (data_tag_q.kind == KIND_MASK);

  // ==========================================================================
  // Root rows and completed nodes
  // ==========================================================================

  logic root_on_q;
  logic root_g_sums;
  logic root_go;
  logic root_end;
  logic node_go;

  // Room is judged without this cycle's write grant, which arrives late
  assign root_g_sums = op_g_q && !job_n32_q;
  assign root_go     = root_on_q && root_left_q && (chn_count_q >= 3'd2) && (fifo_count_q != 2'd2)
                     && (!root_g_sums || root_sums_q);
  assign root_end = root_go && root_last_q;
  assign node_go  = (op_kind_q == OP_PUSH) && !read_valid_q && (owed_q == 2'd0) && (fifo_count_q != 2'd2);

  // ==========================================================================
  // f/g lanes: memory rows, root rows, L1 and leaf steps
  // ==========================================================================

  logic [31:0] chn_a;
  logic [31:0] chn_b;

  // Channel pair p stands in the A hold from bit 128(p mod 2) up. The
  // pair of the row is picked by a one-hot copy of the low row bits, which
  // steps with root_row_q, to keep the row count off the lane inputs.
  logic [3:0] chn_pick_q;

  always_ff @(posedge clk) begin
    if (early_valid) begin
      chn_pick_q <= 4'b0001;
    end else if (root_go) begin
      chn_pick_q <= {chn_pick_q[2:0], chn_pick_q[3]};
    end
  end

  always_comb begin
    chn_a = '0;
    chn_b = '0;
    for (int row = 0; row < 4; row++) begin
      chn_a = chn_a | (hold_a_q[128*(row/2) + 32*(row%2) +: 32] & {32{chn_pick_q[row]}});
      chn_b = chn_b | (hold_a_q[128*(row/2) + 64 + 32*(row%2) +: 32] & {32{chn_pick_q[row]}});
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_slot
    // Copies of the lane selects for each slot, to keep their fan-out low
    logic       slot_leaf_q;
    logic       slot_l1_q;
    logic       slot_root_q;
    logic       slot_g;
    src_t       slot_source;
    logic [2:0] slot_row;

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_leaf_q <= 1'b0;
        slot_l1_q   <= 1'b0;
        slot_root_q <= 1'b0;
      end else begin
        slot_leaf_q <= state_d == S_LEAF;
        slot_l1_q   <= state_d == S_L2;
        slot_root_q <= op_kind_d == OP_ROOT;
      end
    end

    always_comb begin
      if (slot_leaf_q) begin
        slot_g = leaf_g_q;
      end else if (slot_l1_q) begin
        slot_g = l2_g_q;
      end else if (slot_root_q) begin
        slot_g = op_g_q;
      end else begin
        slot_g = data_tag_q.g;
      end
    end

    assign slot_source = slot_root_q ? (job_n32_q ? SRC_S4 : SRC_HOLD) : data_tag_q.src;
    assign slot_row    = slot_root_q ? root_row_q[2:0] : data_tag_q.row;

    for (genvar k = 0; k < 4; k++) begin : g_lane
      logic [7:0] lane_a;
      logic [7:0] lane_b;
      logic       lane_u;
      logic       row_u;

      always_comb begin
        case (slot_source)
          SRC_S2:  row_u = sum2[4*j + k];
          SRC_S3:  row_u = sum3[8*j + 4*int'(slot_row[0]) + k];
          SRC_S4:  row_u = sum4[16*j + 4*int'(slot_row[1:0]) + k];
          default: row_u = hold_sums_q[32*j + 4*int'(slot_row) + k];
        endcase
      end

      if (k == 0) begin : g_leaf
        always_comb begin
          if (slot_leaf_q) begin
            lane_a = l1[16*j +: 8];
            lane_b = l1[16*j + 8 +: 8];
            lane_u = sum0[j];
          end else if (slot_l1_q) begin
            lane_a = l2[32*j +: 8];
            lane_b = l2[32*j + 16 +: 8];
            lane_u = sum1[2*j];
          end else if (slot_root_q) begin
            lane_a = chn_a[7:0];
            lane_b = chn_b[7:0];
            lane_u = row_u;
          end else begin
            lane_a = hold_a_q[32*j +: 8];
            lane_b = data_q[32*j +: 8];
            lane_u = row_u;
          end
        end
      end else if (k == 1) begin : g_l1
        always_comb begin
          if (slot_l1_q) begin
            lane_a = l2[32*j + 8 +: 8];
            lane_b = l2[32*j + 24 +: 8];
            lane_u = sum1[2*j + 1];
          end else if (slot_root_q) begin
            lane_a = chn_a[15:8];
            lane_b = chn_b[15:8];
            lane_u = row_u;
          end else begin
            lane_a = hold_a_q[32*j + 8 +: 8];
            lane_b = data_q[32*j + 8 +: 8];
            lane_u = row_u;
          end
        end
      end else begin : g_row
        assign lane_a = slot_root_q ? chn_a[8*k +: 8] : hold_a_q[32*j + 8*k +: 8];
        assign lane_b = slot_root_q ? chn_b[8*k +: 8] : data_q[32*j + 8*k +: 8];
        assign lane_u = row_u;
      end

      pdec_engine_fg u_fg (
        .g_sel (slot_g),
        .u     (lane_u),
        .a     (lane_a),
        .b     (lane_b),
        .y     (lane_out[32*j + 8*k +: 8])
      );
    end
  end

  assign l2_load = got_b && data_tag_q.to_l2;

  // ==========================================================================
  // Write FIFO: results, root rows and completed partial sums
  // ==========================================================================

  logic         push_row;
  logic         push_node;
  logic         push_read;
  logic         push;
  logic         pop_if_granted;
  logic         pop;
  logic [255:0] node_value;
  logic         node_pick;
  logic [255:0] push_data;
  logic [13:0]  push_dest;
  logic [13:0]  push_place;
  logic [2:0]   node_width;
  logic [3:0]   node_last_row;

  assign push_row       = got_b && !data_tag_q.to_l2;
  assign push_node      = got_node && data_tag_q.last;
  assign push_read      = push_row || push_node;
  assign push           = push_read || root_go || node_go;
  assign pop_if_granted = int_req_q && int_we_q;
  assign pop            = pop_if_granted && int_gnt;
  assign node_value     = node_pick ? hold_sums_q : ((data_tag_q.first ? hold_sums_q : hold_a_q) ^ data_q);
  assign push_data      = (root_on_q || got_b) ? lane_out : node_value;

  // The node value is read only with a node beat or a node push, so its wide
  // select can leave node_go out when no node beat is in. That keeps the
  // select's fan-out off node_go, which leads into the next start.
  assign node_pick = node_go || !got_node;

  assign node_width    = 3'(op_level_q - 4'd5);
  assign node_last_row = low_mask(node_width);

  // Destination of the next root row or completed node, set when the
  // operation starts
  logic [13:0] write_dest_q;

  always_ff @(posedge clk) begin
    if (early_valid) begin
      if (early_kind == OP_ROOT) begin
        write_dest_q <= {1'b0, early_level - 4'd1, llr_addr(early_level - 4'd1, 7'd0)};
      end else begin
        write_dest_q <= {1'b1, early_level, sum_addr(early_level, low_mask(3'(early_level - 4'd5)))};
      end
    end else if (root_go) begin
      write_dest_q[7:0] <= write_dest_q[7:0] + 8'd1;
    end
  end

  assign push_dest = (root_go || node_go) ? write_dest_q : data_tag_q.dest;

  // Written rows are translated on their way in
  assign page_write_index = push_dest[8:3];
  assign push_place       = {push_dest[13:9], page_write, push_dest[2:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count_q <= '0;
    end else begin
      fifo_count_q <= fifo_count_q - {1'b0, pop} + {1'b0, push};
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      fifo_data0_q <= (fifo_count_q == 2'd2) ? fifo_data1_q : push_data;
      fifo_dest0_q <= (fifo_count_q == 2'd2) ? fifo_dest1_q : push_place;
    end else if (push && (fifo_count_q == 2'd0)) begin
      fifo_data0_q <= push_data;
      fifo_dest0_q <= push_place;
    end
    if (push && ((fifo_count_q == 2'd2) || ((fifo_count_q == 2'd1) && !pop))) begin
      fifo_data1_q <= push_data;
      fifo_dest1_q <= push_place;
    end
  end

  assign int_wdata = fifo_data0_q;

  // ==========================================================================
  // Hold registers: A rows, accumulator, channel pairs, partial-sum rows
  // ==========================================================================

  logic [2:0] chn_pop;

  assign chn_pop = (root_go && root_row_q[0]) ? 3'd2 : 3'd0;

  // Channel row in sign and magnitude. Each quarter of the A hold is
  // written by a constant index, since a computed part-select on the left
  // is read wrongly by the Yosys-based checks.
  logic [63:0] chn_sign_mag;

  for (genvar b = 0; b < 8; b++) begin : g_chn_sign
    assign chn_sign_mag[8*b +: 8] = to_sign_mag(chn_rdata[8*b +: 8]);
  end

  always_ff @(posedge clk) begin
    if (got_a) begin
      hold_a_q <= data_q;
    end else if (got_node && !data_tag_q.last) begin
      hold_a_q <= node_value;
    end else if (root_on_q && chn_rvalid) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        if (int'(chn_return_q) == quarter) begin
          hold_a_q[64*quarter +: 64] <= chn_sign_mag;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (got_sums) begin
      hold_sums_q <= data_q;
    end else if (base_load) begin
      hold_sums_q <= base;
    end
  end

  // ==========================================================================
  // Read generator
  // ==========================================================================

  logic       issue_valid;
  read_t      issue;
  logic [8:0] issue_addr;
  logic       issue_done;
  logic [6:0] issue_row;
  logic [1:0] issue_step;
  logic [2:0] issue_bit;
  logic       issue_first;
  logic       issue_take;

  logic [6:0] half_rows;
  logic [3:0] node_zero;
  logic [3:0] node_rest;
  logic [2:0] node_bit;
  logic       node_end;

  assign half_rows = 7'(8'd1 << (op_level_q - 4'd3));
  assign node_zero = ~op_row_q[3:0] & low_mask(node_width);
  assign node_rest = node_zero & ~low_mask(op_bit_q);

  always_comb begin
    node_bit = 3'd0;
    for (int b = 3; b >= 0; b--) begin
      if (node_rest[b]) begin
        node_bit = 3'(b);
      end
    end
  end

  assign node_end = (node_rest & ~low_mask(node_bit + 3'd1)) == 4'd0;

  always_comb begin
    issue       = '0;
    issue_addr  = '0;
    issue_valid = 1'b0;
    issue_done  = 1'b0;
    issue_row   = op_row_q;
    issue_step  = op_step_q;
    issue_bit   = op_bit_q;
    issue_first = op_first_q;
    case (op_kind_q)
      OP_MEM: begin
        issue_valid = 1'b1;
        if ((op_step_q == 2'd0) && op_g_q && (op_level_q >= 4'd6) && (op_row_q[2:0] == 3'd0)) begin
          issue.key      = {1'b1, op_level_q - 4'd1};
          issue.row      = {3'd0, op_row_q[6:3]};
          issue.level    = op_level_q - 4'd1;
          issue.tag.kind = KIND_SUMS;
          issue_addr     = sum_addr(op_level_q - 4'd1, op_row_q[6:3]);
          issue_step     = 2'd1;
        end else if (op_step_q != 2'd2) begin
          issue.key      = {1'b0, op_level_q};
          issue.row      = op_row_q;
          issue.level    = op_level_q;
          issue.tag.kind = KIND_A;
          issue_addr     = llr_addr(op_level_q, op_row_q);
          issue_step     = 2'd2;
        end else begin
          issue.key       = {1'b0, op_level_q};
          issue.row       = op_row_q + half_rows;
          issue.level     = op_level_q;
          issue.result    = op_level_q != 4'd3;
          issue.tag.kind  = KIND_B;
          issue.tag.g     = op_g_q;
          issue.tag.to_l2 = op_level_q == 4'd3;
          issue.tag.row   = op_row_q[2:0];
          issue.tag.dest  = {1'b0, op_level_q - 4'd1, llr_addr(op_level_q - 4'd1, op_row_q)};
          case (op_level_q)
            4'd3:    issue.tag.src = SRC_S2;
            4'd4:    issue.tag.src = SRC_S3;
            4'd5:    issue.tag.src = SRC_S4;
            default: issue.tag.src = SRC_HOLD;
          endcase
          issue_addr = llr_addr(op_level_q, op_row_q + half_rows);
          issue_step = 2'd0;
          issue_row  = op_row_q + 7'd1;
          issue_done = (op_row_q + 7'd1) == half_rows;
        end
      end

      // Row r of the new sums is the completed 32-bit node XOR the rows of
      // every lower level j whose bit j-5 of r is zero
      OP_COMB: begin
        issue_valid     = 1'b1;
        issue.key       = {1'b1, 4'd5 + {1'b0, node_bit}};
        issue.row       = {3'd0, op_row_q[3:0] & low_mask(node_bit)};
        issue.level     = 4'd5 + {1'b0, node_bit};
        issue.result    = node_end;
        issue.tag.kind  = KIND_NODE;
        issue.tag.first = op_first_q;
        issue.tag.last  = node_end;
        issue.tag.dest  = {1'b1, op_level_q, sum_addr(op_level_q, op_row_q[3:0])};
        issue_addr      = sum_addr(4'd5 + {1'b0, node_bit}, op_row_q[3:0] & low_mask(node_bit));
        if (node_end) begin
          issue_row   = op_row_q + 7'd1;
          issue_bit   = 3'd0;
          issue_first = 1'b1;
          issue_done  = (op_row_q[3:0] + 4'd1) == node_last_row;
        end else begin
          issue_bit   = node_bit + 3'd1;
          issue_first = 1'b0;
        end
      end

      // One partial-sum row serves eight root rows
      OP_ROOT: begin
        if (root_g_sums && !root_sums_q && !root_asked_q && root_left_q) begin
          issue_valid    = 1'b1;
          issue.key      = {1'b1, op_level_q - 4'd1};
          issue.row      = {3'd0, root_row_q[6:3]};
          issue.level    = op_level_q - 4'd1;
          issue.tag.kind = KIND_SUMS;
          issue_addr     = sum_addr(op_level_q - 4'd1, root_row_q[6:3]);
        end
      end

      default: begin
      end
    endcase
    issue.addr = issue_addr;
  end

  assign issue_take = issue_valid && (!read_valid_q || read_load);

  // ==========================================================================
  // Internal memory requests
  // ==========================================================================

  // Every choice below assumes that the request now held is granted. The
  // grant arrives late in the cycle and only enables the load.
  logic       int_open;
  logic [1:0] fifo_if_granted;
  logic       write_if;
  logic       mask_if;
  logic       read_if;
  logic       mask_due;
  logic       written_if;
  logic       room_if;
  logic [8:0] head_if;
  logic [8:0] address_if;
  logic       prev_hit;
  logic       cur_hit;

  assign int_open        = !int_req_q || int_gnt;
  assign fifo_if_granted = fifo_count_q - {1'b0, pop_if_granted} + {1'b0, push};
  assign write_if        = fifo_if_granted != 2'd0;

  always_comb begin
    if (pop_if_granted) begin
      head_if = (fifo_count_q == 2'd2) ? fifo_dest1_q[8:0] : push_place[8:0];
    end else begin
      head_if = (fifo_count_q != 2'd0) ? fifo_dest0_q[8:0] : push_place[8:0];
    end
  end

  assign prev_hit = pop_if_granted && prev_valid_q && (fifo_dest0_q[13:9] == prev_key_q);
  assign cur_hit  = pop_if_granted && cur_valid_q && (fifo_dest0_q[13:9] == cur_key_q);

  // A read waits for its row to be written. Rows below the count are, and
  // the row at the count is when the write now held is granted.
  logic row_above;
  logic row_at;

  assign row_above  = {1'b0, read_q.row} > prev_count_q;
  assign row_at     = {1'b0, read_q.row} == prev_count_q;
  assign written_if = !(prev_valid_q && (read_q.key == prev_key_q) && (row_above || (row_at && !prev_hit)));
  assign room_if    = ({1'b0, owed_q} + {1'b0, fifo_count_q} - {2'd0, pop_if_granted} + {2'd0, root_go}
                      + {2'd0, node_go}) < 3'd2;

  // The next mask window is read as soon as the bit index enters it. Its
  // first bit comes after a partial-sum operation, which hides the read.
  assign mask_due  = run_q && !mask_flight_q && !(mask_valid_q && (mask_window_q == bit_q[9:5]));
  assign mask_if   = job_n1024_q && !write_if && mask_due;
  assign read_if   = !write_if && !mask_if && read_valid_q && written_if && (!read_q.result || room_if);
  assign read_load = int_open && read_if;

  always_comb begin
    if (write_if) begin
      address_if = head_if;
    end else if (mask_if) begin
      address_if = {page_mask, bit_q[9:7]};
    end else begin
      address_if = {page_read, read_q.addr[2:0]};
    end
  end

  // Read rows are translated on their way to the request register
  assign page_read_index = read_q.addr[8:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      int_req_q <= 1'b0;
    end else if (int_open) begin
      int_req_q <= write_if || mask_if || read_if;
    end
  end

  always_ff @(posedge clk) begin
    if (int_open) begin
      int_we_q    <= write_if;
      int_mem_q   <= address_if[8:6];
      int_row_q   <= address_if[5:0];
      int_level_q <= read_q.level;
      if (mask_if) begin
        int_tag_q         <= '0;
        int_tag_q.kind    <= KIND_MASK;
        int_tag_q.quarter <= bit_q[6:5];
      end else begin
        int_tag_q <= read_q.tag;
      end
    end
  end

  assign int_req = int_req_q;
  assign int_we  = int_we_q;
  assign int_mem = int_mem_q;
  assign int_row = int_row_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else if (issue_take) begin
      read_valid_q <= 1'b1;
    end else if (read_load) begin
      read_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_take) begin
      read_q <= issue;
    end
  end

  // Reads in flight, data three cycles after the grant
  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid_q[0] <= 1'b0;
      flight_valid_q[1] <= 1'b0;
      flight_valid_q[2] <= 1'b0;
      data_valid_q      <= 1'b0;
    end else begin
      flight_valid_q[0] <= int_req_q && !int_we_q && int_gnt;
      flight_valid_q[1] <= flight_valid_q[0];
      flight_valid_q[2] <= flight_valid_q[1];
      data_valid_q      <= int_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    flight_tag_q[0]   <= int_tag_q;
    flight_tag_q[1]   <= flight_tag_q[0];
    flight_tag_q[2]   <= flight_tag_q[1];
    flight_level_q[0] <= int_level_q;
    flight_level_q[1] <= flight_level_q[0];
  end

  // Results owed to the FIFO by reads not yet returned
  always_ff @(posedge clk) begin
    if (rst) begin
      owed_q <= '0;
    end else begin
      owed_q <= owed_q + {1'b0, read_load && read_q.result} - {1'b0, push_read};
    end
  end

  // ==========================================================================
  // Operation sequence
  // ==========================================================================

  logic       start_valid;
  op_t        start_kind;
  logic [3:0] start_level;
  logic       start_g;
  logic       dispatch;
  logic [9:0] next_bit;
  logic [3:0] next_zeros;

  // Trailing zeros of the bit after the next one, kept ahead in a register
  logic [9:0] after_bit;
  logic [3:0] after_zeros;

  assign next_bit   = (state_q == S_WAIT) ? 10'd0 : bit_q + 10'd1;
  assign next_zeros = (state_q == S_WAIT) ? 4'd10 : next_zeros_q;
  assign after_bit  = next_bit + 10'd1;

  always_comb begin
    after_zeros = 4'd10;
    for (int b = 9; b >= 0; b--) begin
      if (after_bit[b]) begin
        after_zeros = 4'(b);
      end
    end
  end

  // Operation start. A chained start follows the last read of the operation
  // before and waits on the grant. Every other start is known early.
  logic chain;

  always_comb begin
    early_valid = 1'b0;
    early_kind  = OP_IDLE;
    early_level = '0;
    early_g     = 1'b0;
    if (dispatch) begin
      early_g = 1'b1;
      if (next_bit == 10'd0) begin
        early_valid = 1'b1;
        early_kind  = OP_ROOT;
        early_level = job_n_q;
        early_g     = 1'b0;
      end else if (next_zeros >= 4'd2) begin
        early_valid = 1'b1;
        if ((next_zeros + 4'd1 == job_n_q) && (next_zeros < 4'd5)) begin
          early_kind  = OP_ROOT;
          early_level = job_n_q;
        end else if (next_zeros < 4'd5) begin
          early_kind  = OP_MEM;
          early_level = next_zeros + 4'd1;
        end else begin
          early_kind  = (next_zeros == 4'd5) ? OP_PUSH : OP_COMB;
          early_level = next_zeros;
        end
      end
    end else if (root_end) begin
      early_valid = 1'b1;
      early_kind  = OP_MEM;
      early_level = op_level_q - 4'd1;
    end else if (node_go) begin
      early_valid = 1'b1;
      early_g     = 1'b1;
      early_kind  = (op_level_q + 4'd1 == job_n_q) ? OP_ROOT : OP_MEM;
      early_level = op_level_q + 4'd1;
    end
  end

  assign chain       = issue_take && issue_done && (op_kind_q == OP_MEM) && (op_level_q != 4'd3);
  assign start_valid = early_valid || chain;
  assign start_kind  = chain ? OP_MEM : early_kind;
  assign start_level = chain ? op_level_q - 4'd1 : early_level;
  assign start_g     = !chain && early_g;

  always_comb begin
    op_kind_d = op_kind_q;
    if (start_valid) begin
      op_kind_d = start_kind;
    end else if (issue_take && issue_done) begin
      op_kind_d = (op_kind_q == OP_COMB) ? OP_PUSH : OP_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_kind_q <= OP_IDLE;
      root_on_q <= 1'b0;
    end else begin
      op_kind_q <= op_kind_d;
      root_on_q <= op_kind_d == OP_ROOT;
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      op_level_q <= start_level;
      op_g_q     <= start_g;
      op_row_q   <= '0;
      op_step_q  <= '0;
      op_bit_q   <= '0;
      op_first_q <= 1'b1;
      op_new_q   <= start_kind == OP_MEM;
    end else if (issue_take) begin
      op_row_q   <= issue_row;
      op_step_q  <= issue_step;
      op_bit_q   <= issue_bit;
      op_first_q <= issue_first;
      op_new_q   <= 1'b0;
    end
  end

  // Channel pairs asked and root rows done
  always_ff @(posedge clk) begin
    if (early_valid) begin
      root_pair_q <= '0;
      root_side_q <= 1'b0;
      root_row_q  <= '0;
    end else begin
      if (chn_load) begin
        root_side_q <= !root_side_q;
        root_pair_q <= root_pair_q + {6'd0, root_side_q};
      end
      if (root_go) begin
        root_row_q <= root_row_q + 8'd1;
      end
    end
  end

  // Row compares against the job's size, kept in registers beside the row
  // count because they lead into the start of the next operation.
  // root_left_q is root_row_q != job_rows_q, root_last_q is
  // root_row_q + 1 == job_rows_q.
  logic [7:0] rows_next;

  assign rows_next = (disp_valid && idle) ? 8'(9'd1 << (disp_n - 4'd3)) : job_rows_q;

  always_ff @(posedge clk) begin
    if (early_valid) begin
      root_left_q <= rows_next != 8'd0;
      root_last_q <= rows_next == 8'd1;
    end else if (root_go) begin
      root_left_q <= root_row_q + 8'd1 != rows_next;
      root_last_q <= root_row_q + 8'd2 == rows_next;
    end else begin
      root_left_q <= root_row_q != rows_next;
      root_last_q <= root_row_q + 8'd1 == rows_next;
    end
  end

  // A partial-sum row for the root comes back, or its eighth row is done
  always_ff @(posedge clk) begin
    if (rst || early_valid) begin
      root_sums_q  <= 1'b0;
      root_asked_q <= 1'b0;
    end else begin
      if (root_on_q && got_sums) begin
        root_sums_q  <= 1'b1;
        root_asked_q <= 1'b0;
      end else if (root_go && (root_row_q[2:0] == 3'd7)) begin
        root_sums_q <= 1'b0;
      end
      if (root_on_q && issue_take) begin
        root_asked_q <= 1'b1;
      end
    end
  end

  // Pointers of the level an operation writes become the slot's own. A sum
  // level waits for the L2 step, by which time the g that follows has read
  // the LLR level sharing its pointer.
  logic llr_start;
  logic sums_start;

  assign llr_start  = start_valid && ((start_kind == OP_ROOT) || ((start_kind == OP_MEM) && (start_level != 4'd3)));
  assign sums_start = early_valid && ((early_kind == OP_COMB) || (early_kind == OP_PUSH));

  always_ff @(posedge clk) begin
    if (rst) begin
      own_q          <= 1'b0;
      sums_pending_q <= 1'b0;
    end else begin
      own_q <= llr_start || (l2_step && sums_pending_q);
      if (sums_start) begin
        sums_pending_q <= 1'b1;
      end else if (l2_step) begin
        sums_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (llr_start) begin
      own_index_q <= 4'(llr_index(start_level - 4'd1));
    end else begin
      own_index_q <= sums_pending_index_q;
    end
    if (sums_start) begin
      sums_pending_index_q <= 4'(sum_index(start_level));
    end
  end

  // Write trackers of the operation whose rows are read and of the newest.
  // Root and partial-sum operations shift them a cycle after they start,
  // which is still ahead of their first read.
  logic       late_shift_q;
  logic [4:0] late_key_q;
  logic       shift;
  logic       shift_valid;
  logic [4:0] shift_key;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_shift_q <= 1'b0;
    end else begin
      late_shift_q <= early_valid && ((early_kind == OP_ROOT) || (early_kind == OP_COMB) || (early_kind == OP_PUSH));
    end
  end

  always_ff @(posedge clk) begin
    if (early_valid) begin
      late_key_q <= (early_kind == OP_ROOT) ? {1'b0, early_level - 4'd1} : {1'b1, early_level};
    end
  end

  always_comb begin
    shift       = 1'b0;
    shift_valid = 1'b0;
    shift_key   = '0;
    if (late_shift_q) begin
      shift       = 1'b1;
      shift_valid = 1'b1;
      shift_key   = late_key_q;
    end else if (issue_take && op_new_q) begin
      shift       = 1'b1;
      shift_valid = op_level_q != 4'd3;
      shift_key   = {1'b0, op_level_q - 4'd1};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (state_q == S_WAIT)) begin
      prev_valid_q <= 1'b0;
      cur_valid_q  <= 1'b0;
    end else if (shift) begin
      prev_valid_q <= cur_valid_q;
      cur_valid_q  <= shift_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      prev_key_q   <= cur_key_q;
      prev_count_q <= cur_count_q + {7'd0, cur_hit && int_gnt};
      cur_key_q    <= shift_key;
      cur_count_q  <= '0;
    end else begin
      prev_count_q <= prev_count_q + {7'd0, prev_hit && int_gnt};
      cur_count_q  <= cur_count_q + {7'd0, cur_hit && int_gnt};
    end
  end

  // ==========================================================================
  // Channel memory requests
  // ==========================================================================

  logic       chn_open;
  logic [6:0] chn_line;
  logic [3:0] chn_page;

  assign chn_open = !chn_req_q || chn_gnt;
  assign chn_load = chn_open && root_on_q && (root_pair_q != job_pairs_q)
                     && ((chn_flight_q + chn_count_q - chn_pop) < 3'd4);
  assign chn_line = root_side_q ? (root_pair_q + job_pairs_q) : root_pair_q;
  assign chn_page = job_chan_q[4*int'(chn_line[6:5]) +: 4];

  always_ff @(posedge clk) begin
    if (rst) begin
      chn_req_q    <= 1'b0;
      chn_flight_q <= '0;
      chn_count_q  <= '0;
      chn_return_q <= '0;
    end else begin
      if (chn_open) begin
        chn_req_q <= chn_load;
      end
      chn_flight_q <= chn_flight_q + {2'd0, chn_load} - {2'd0, chn_rvalid};
      chn_count_q  <= chn_count_q - chn_pop + {2'd0, chn_rvalid};
      chn_return_q <= root_on_q ? chn_return_q + {1'b0, chn_rvalid} : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (chn_load) begin
      chn_mem_q <= chn_page[3];
      chn_row_q <= {chn_page[2:0], chn_line[4:0]};
    end
  end

  assign chn_req = chn_req_q;
  assign chn_mem = chn_mem_q;
  assign chn_row = chn_row_q;

  // ==========================================================================
  // Mask rows
  // ==========================================================================

  logic        mask_push;
  logic [63:0] mask_data;
  logic        mask_ready;

  assign mask_push  = job_n1024_q ? got_mask : dec_rvalid;
  assign mask_data  = job_n1024_q ? data_q[64*int'(data_tag_q.quarter) +: 64] : dec_rdata;
  assign mask_ready = mask_valid_q && (mask_window_q == bit_q[9:5]);
  assign leaf_code  = mask_q[2*int'(bit_q[4:0]) +: 2];

  always_ff @(posedge clk) begin
    if (rst || (state_q == S_WAIT)) begin
      mask_valid_q  <= 1'b0;
      mask_flight_q <= 1'b0;
    end else if (mask_push) begin
      mask_valid_q  <= 1'b1;
      mask_flight_q <= 1'b0;
    end else if ((int_open && mask_if) || dec_mask_load) begin
      mask_flight_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if ((int_open && mask_if) || dec_mask_load) begin
      mask_asked_q <= bit_q[9:5];
    end
    if (mask_push) begin
      mask_q        <= mask_data;
      mask_window_q <= mask_asked_q;
    end
  end

  // ==========================================================================
  // Decision memory requests
  // ==========================================================================

  logic        dec_open;
  logic        dec_write_load;
  logic [31:0] record;

  assign dec_open       = !dec_req_q || dec_gnt;
  assign dec_write_load = dec_open && record_valid_q && !(dec_req_q && dec_we_q);
  assign dec_mask_load  = !job_n1024_q && dec_open && !dec_write_load && mask_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_req_q <= 1'b0;
    end else if (dec_open) begin
      dec_req_q <= dec_write_load || dec_mask_load;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_open) begin
      dec_we_q  <= dec_write_load;
      dec_mem_q <= dec_write_load ? record_mem_q : page_dec[3];
      dec_row_q <= dec_write_load ? record_row_q : {page_dec[2:0], bit_q[9:5]};
    end
  end

  assign dec_req   = dec_req_q;
  assign dec_we    = dec_we_q;
  assign dec_mem   = dec_mem_q;
  assign dec_row   = dec_row_q;
  assign dec_wdata = record_data_q;

  // Record r: bit j is slot j's decision, bits 8+3j+2:8+3j its parent
  always_comb begin
    record[7:0] = decided;
    for (int j = 0; j < 8; j++) begin
      record[8 + 3*j +: 3] = survivors_q[4*j +: 3];
    end
  end

  // Odd records close a row, and so does the last one
  logic [9:0] record_next;

  assign record_next       = record_count_q + 10'd1;
  assign page_record_index = 5'd1 + {1'b0, record_count_q[9:6]};

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid_q <= 1'b0;
    end else if (apply && record_write_q) begin
      record_valid_q <= 1'b1;
    end else if (dec_req_q && dec_we_q && dec_gnt) begin
      record_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == S_WAIT) begin
      record_count_q <= '0;
      record_write_q <= job_k_q == 10'd1;
    end else if (apply) begin
      record_count_q <= record_next;
      record_write_q <= record_next[0] || (record_next == job_k_q - 10'd1);
    end
    if (apply && !record_write_q) begin
      record_even_q <= record;
    end
    if (apply && record_write_q) begin
      record_data_q <= record_count_q[0] ? {record, record_even_q} : {32'd0, record};
      record_mem_q  <= page_record[3];
      record_row_q  <= {page_record[2:0], record_count_q[5:1]};
    end
  end

  // ==========================================================================
  // Bit sequence
  // ==========================================================================

  logic quiet;
  logic relink;

  assign quiet = !list_busy && !record_valid_q && !dec_req_q && !int_req_q && !flight_valid_q[0]
                 && !flight_valid_q[1] && !flight_valid_q[2] && !data_valid_q && (fifo_count_q == 2'd0)
                 && !read_valid_q && !mask_flight_q && !chn_req_q && (chn_flight_q == 3'd0)
                 && (op_kind_q == OP_IDLE);

  assign list_init      = (state_q == S_WAIT) && start;
  assign l2_step        = state_q == S_L2;
  assign leaf_step      = (state_q == S_LEAF) && mask_ready;
  assign candidate_step = (state_q == S_CAND) && !(record_valid_q && record_write_q);
  assign apply          = state_q == S_APPLY;

  // After survivors are applied at an even bit, L1 is taken again from L2
  assign relink = apply && (next_zeros == 4'd0);

  always_comb begin
    case (state_q)
      S_WAIT:  dispatch = start;
      S_LEAF:  dispatch = leaf_step && (leaf_code != MASK_INFO) && (bit_q != job_last_q);
      S_APPLY: dispatch = bit_q != job_last_q;
      default: dispatch = 1'b0;
    endcase
  end

  always_comb begin
    state_d = state_q;
    case (state_q)
      S_IDLE: begin
        if (disp_valid) begin
          state_d = S_WAIT;
        end
      end
      S_OPS: begin
        if (l2_load) begin
          state_d = S_L2;
        end
      end
      S_L2: begin
        state_d = S_LEAF;
      end
      S_LEAF: begin
        if (leaf_step) begin
          if (leaf_code == MASK_INFO) begin
            state_d = S_CAND;
          end else if (bit_q == job_last_q) begin
            state_d = S_DRAIN;
          end
        end
      end
      S_CAND: begin
        if (candidate_step) begin
          state_d = S_SORT;
        end
      end
      S_SORT: begin
        if (srt_rvalid) begin
          state_d = S_APPLY;
        end
      end
      S_APPLY: begin
        if (bit_q == job_last_q) begin
          state_d = S_DRAIN;
        end
      end
      S_DRAIN: begin
        if (quiet) begin
          state_d = S_DONE;
        end
      end
      S_DONE: begin
        if (fin_ack) begin
          state_d = S_IDLE;
        end
      end
      default: begin
      end
    endcase
    if (dispatch) begin
      if (relink || (next_zeros == 4'd1)) begin
        state_d = S_L2;
      end else if (next_zeros == 4'd0) begin
        state_d = S_LEAF;
      end else begin
        state_d = S_OPS;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= S_IDLE;
    end else begin
      state_q <= state_d;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      bit_q        <= next_bit;
      next_zeros_q <= after_zeros;
      l2_g_q       <= relink ? bit_q[1] : (next_zeros == 4'd1);
      leaf_g_q     <= next_zeros == 4'd0;
    end else if (l2_load) begin
      l2_g_q   <= 1'b0;
      leaf_g_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Sorter
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      sort_req_q   <= 1'b0;
      trip_valid_q <= 1'b0;
    end else begin
      if (candidate_step) begin
        sort_req_q <= 1'b1;
      end else if (srt_gnt) begin
        sort_req_q <= 1'b0;
      end
      trip_valid_q <= (state_q == S_SORT) && srt_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_step) begin
      trip_count_q <= 5'd1;
    end else if (trip_count_q != 5'd31) begin
      trip_count_q <= trip_count_q + 5'd1;
    end
    if (srt_rvalid) begin
      survivors_q   <= srt_index;
      trip_cycles_q <= (trip_count_q == 5'd31) ? trip_count_q : trip_count_q + 5'd1;
    end
  end

  assign srt_req     = sort_req_q;
  assign trip_valid  = trip_valid_q;
  assign trip_cycles = trip_cycles_q;

  // ==========================================================================
  // Completion
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_q      <= 1'b1;
      run_q       <= 1'b0;
      fin_valid_q <= 1'b0;
      int_free_q  <= 1'b0;
    end else begin
      int_free_q <= (state_q == S_DRAIN) && quiet;
      if ((state_q == S_IDLE) && disp_valid) begin
        idle_q <= 1'b0;
      end else if ((state_q == S_DONE) && fin_ack) begin
        idle_q <= 1'b1;
      end
      if (list_init) begin
        run_q <= 1'b1;
      end else if ((state_q == S_DRAIN) && quiet) begin
        run_q <= 1'b0;
      end
      if ((state_q == S_DRAIN) && quiet) begin
        fin_valid_q <= 1'b1;
      end else if (fin_ack) begin
        fin_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((state_q == S_DRAIN) && quiet) begin
      fin_pass_q <= crc_zero;
    end
  end

  assign idle          = idle_q;
  assign int_free      = int_free_q;
  assign fin_valid     = fin_valid_q;
  assign fin_entry     = job_entry_q;
  assign fin_tag       = job_tag_q;
  assign fin_k         = job_k_q;
  assign fin_crc11     = job_crc11_q;
  assign fin_metric    = metric;
  assign fin_pass      = fin_pass_q;
  assign fin_dec_pages = page_dec;

endmodule
