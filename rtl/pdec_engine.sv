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

  // Engine 0 decodes up to N = 1024, the others up to N = 256. LLR level l
  // and sum level l-1 share a pointer, since a sort never finds both live.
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
    K_NONE, K_A, K_B, K_SUMS, K_ACC, K_MASK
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
    logic [4:0]  key;
    logic [6:0]  row;
    logic        result;
    logic [8:0]  addr;
    logic [3:0]  level;
    tag_t        tag;
  } read_t;

  // Logical rows: LLR level l starts at 2^(l-2) - 2, sum level l at 2^(l-5) - 1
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
  logic [9:0]  job_last_q;
  logic [7:0]  job_rows_q;
  logic [6:0]  job_pairs_q;
  logic        job_n32_q;
  logic        job_n1024_q;

  always_ff @(posedge clk) begin
    if (disp_valid && idle) begin
      job_entry_q <= disp_entry;
      job_tag_q   <= disp_tag;
      job_n_q     <= disp_n;
      job_k_q     <= disp_k;
      job_crc11_q <= disp_crc11;
      job_chan_q  <= disp_chan_pages;
      job_last_q    <= 10'((11'd1 << disp_n) - 11'd1);
      job_rows_q   <= 8'(9'd1 << (disp_n - 4'd3));
      job_pairs_q  <= 7'(8'd1 << (disp_n - 4'd4));
      job_n32_q       <= disp_n == 4'd5;
      job_n1024_q         <= LARGE && (disp_n == 4'd10);
    end
  end

  // ==========================================================================
  // Control state
  // ==========================================================================

  state_t       state_q;
  logic [9:0]   bit_q;
  logic [3:0]   next_tz_q;
  logic         leaf_g_q;
  logic         l2_g_q;

  op_t          opk_q;
  logic [3:0]   opl_q;
  logic         opg_q;
  logic [6:0]   orow_q;
  logic [1:0]   osub_q;
  logic [2:0]   oj_q;
  logic         ofirst_q;
  logic         ostart_q;

  logic [6:0]   rt_pair_q;
  logic         rt_side_q;
  logic [7:0]   rt_row_q;
  logic         rt_have_q;
  logic         rt_ask_q;

  logic         rd_valid_q;
  read_t        rd_q;
  logic         tp_valid_q;
  logic [4:0]   tp_key_q;
  logic [7:0]   tp_cnt_q;
  logic         tc_valid_q;
  logic [4:0]   tc_key_q;
  logic [7:0]   tc_cnt_q;
  logic [1:0]   res_q;

  logic         ireq_q;
  logic         iwe_q;
  logic [2:0]   imem_q;
  logic [5:0]   irow_q;
  tag_t         itag_q;
  logic [3:0]   ilvl_q;
  logic         fly_valid_q [3];
  tag_t         fly_tag_q   [3];
  logic [3:0]   fly_lvl_q   [2];
  logic         tq_valid;
  tag_t         tq;
  logic [255:0] rdq;
  logic [23:0]  lsq;

  logic [255:0] ahold_q;
  logic [255:0] shold_q;
  logic [255:0] fd0_q;
  logic [255:0] fd1_q;
  logic [13:0]  fa0_q;
  logic [13:0]  fa1_q;
  logic [1:0]   fcnt_q;

  logic         creq_q;
  logic         cmem_q;
  logic [7:0]   crow_q;
  logic [2:0]   cfly_q;
  logic [2:0]   ccnt_q;
  logic [1:0]   cret_q;

  logic         dreq_q;
  logic         dwe_q;
  logic         dmem_q;
  logic [7:0]   drow_q;
  logic [31:0]  rec_even_q;
  logic [63:0]  rec_data_q;
  logic         rec_valid_q;
  logic         rec_mem_q;
  logic [7:0]   rec_row_q;
  logic [9:0]   rec_cnt_q;
  logic         rec_write_q;

  logic [63:0]  mask_q;
  logic         mvalid_q;
  logic [4:0]   mhead_q;
  logic         mfly_q;
  logic [4:0]   mwin_q;

  logic         sreq_q;
  logic [31:0]  sidx_q;
  logic [4:0]   trip_q;
  logic         tripv_q;
  logic [4:0]   tripc_q;

  logic         idle_q;
  logic         run_q;
  logic         fin_valid_q;
  logic [7:0]   fin_pass_q;
  logic         int_free_q;

  logic         own_q;
  logic [3:0]   own_index_q;
  logic         sum_pend_q;
  logic [3:0]   sum_pend_index_q;

  logic         creq_load;
  logic         dmk_load;
  logic         rd_load;

  // ==========================================================================
  // Page tables
  // ==========================================================================

  logic [5:0]   pt_read_index;
  logic [5:0]   pt_read_page;
  logic [5:0]   pt_write_index;
  logic [5:0]   pt_write_page;
  logic [5:0]   pt_mask_page;
  logic [4:0]   pt_record_index;
  logic [3:0]   pt_record_page;
  logic [67:0]  pt_dec_pages;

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
    .read_index   (pt_read_index),
    .read_page    (pt_read_page),
    .write_index  (pt_write_index),
    .write_page   (pt_write_page),
    .mask_page    (pt_mask_page),
    .record_index (pt_record_index),
    .record_page  (pt_record_page),
    .dec_pages    (pt_dec_pages)
  );

  // ==========================================================================
  // Path slots
  // ==========================================================================

  logic                     list_init;
  logic                     l2_load;
  logic                     l2_step;
  logic                     leaf_step;
  logic [1:0]               leaf_code;
  logic                     cand_step;
  logic                     apply;
  logic [95:0]              metric;
  logic [7:0]               crc_zero;
  logic [7:0]               decided;
  logic [255:0]             l2;
  logic [127:0]             l1;
  logic [7:0]               sum0;
  logic [15:0]              sum1;
  logic [31:0]              sum2;
  logic [63:0]              sum3;
  logic [127:0]             sum4;
  logic                     base_load;
  logic [255:0]             base;
  logic [24*LEVELS-1:0]     ptr;
  logic                     list_busy;
  logic [255:0]             fg_out;

  pdec_engine_list #(
    .LEVELS (LEVELS)
  ) u_list (
    .clk           (clk),
    .rst           (rst),
    .crc11         (job_crc11_q),
    .init          (list_init),
    .l2_load       (l2_load),
    .l1_load       (l2_step),
    .leaf_step     (leaf_step),
    .lanes         (fg_out),
    .leaf_code     (leaf_code),
    .bit_low       (bit_q[4:0]),
    .cand_step     (state_q == S_CAND),
    .apply         (apply),
    .survivors     (sidx_q),
    .own           (own_q),
    .own_index     (own_index_q),
    .cand          (srt_metric),
    .metric        (metric),
    .crc_zero      (crc_zero),
    .decided       (decided),
    .l2            (l2),
    .l1            (l1),
    .sum0          (sum0),
    .sum1          (sum1),
    .sum2          (sum2),
    .sum3          (sum3),
    .sum4          (sum4),
    .base_load     (base_load),
    .base          (base),
    .ptr           (ptr),
    .busy          (list_busy)
  );

  // ==========================================================================
  // Read data stage
  // ==========================================================================

  logic [255:0] sel_flat;
  logic [23:0]  ls_next;

  // Pointer of LLR level l, and of sum level l
  function automatic int llr_index(input logic [3:0] level);
    llr_index = int'(level) - 3;
  endfunction

  function automatic int sum_index(input logic [3:0] level);
    sum_index = (int'(level) + 1 < TOP) ? int'(level) - 2 : TOP - 3;
  endfunction

  // Lane of each slot for the data coming back in two cycles. A sum row
  // read for a g lane was written by the operation just before, so it is
  // the slot's own; mask rows keep their order too.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      ls_next[3*j +: 3] = 3'(j);
      for (int v = 0; v < LEVELS; v++) begin
        if ((fly_tag_q[1].kind == K_ACC) && (sum_index(fly_lvl_q[1]) == v)) begin
          ls_next[3*j +: 3] = ptr[24*v + 3*j +: 3];
        end
        if ((fly_tag_q[1].kind == K_A || fly_tag_q[1].kind == K_B) && (llr_index(fly_lvl_q[1]) == v)) begin
          ls_next[3*j +: 3] = ptr[24*v + 3*j +: 3];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    lsq <= ls_next;
  end

  // Each slot's lane is picked on the way in
  always_ff @(posedge clk) begin
    if (int_rvalid) begin
      for (int j = 0; j < 8; j++) begin
        rdq[32*j +: 32] <= int_rdata[32*int'(lsq[3*j +: 3]) +: 32];
      end
      tq <= fly_tag_q[2];
    end
  end

  assign sel_flat = rdq;

  logic is_a;
  logic is_b;
  logic is_sums;
  logic is_acc;
  logic is_mask;

  assign is_a    = tq_valid && (tq.kind == K_A);
  assign is_b    = tq_valid && (tq.kind == K_B);
  assign is_sums = tq_valid && (tq.kind == K_SUMS);
  assign is_acc  = tq_valid && (tq.kind == K_ACC);
  assign is_mask = tq_valid && (tq.kind == K_MASK);

  // ==========================================================================
  // Root rows and the psbase push
  // ==========================================================================

  logic root_on;
  logic root_sums;
  logic root_go;
  logic root_end;
  logic base_go;

  // Room is judged without this cycle's write grant, which arrives late
  assign root_on   = opk_q == OP_ROOT;
  assign root_sums = opg_q && !job_n32_q;
  assign root_go   = root_on && (rt_row_q != job_rows_q) && (ccnt_q >= 3'd2) && (fcnt_q != 2'd2)
                     && (!root_sums || rt_have_q);
  assign root_end  = root_go && (rt_row_q + 8'd1 == job_rows_q);
  assign base_go   = (opk_q == OP_PUSH) && !rd_valid_q && (res_q == 2'd0) && (fcnt_q != 2'd2);

  // ==========================================================================
  // f/g lanes: memory rows, root rows, L1 and leaf steps
  // ==========================================================================

  logic [31:0] chn_a;
  logic [31:0] chn_b;
  logic        lane_g;
  src_t        lane_src;
  logic [2:0]  lane_row;
  logic        mode_leaf;
  logic        mode_l1;
  logic        mode_leaf_q;
  logic        mode_l1_q;

  // Channel pairs stand in the A hold: pair p in bits 128(p mod 2) + 127:0
  assign chn_a     = ahold_q[128*int'(rt_row_q[1]) + 32*int'(rt_row_q[0]) +: 32];
  assign chn_b     = ahold_q[128*int'(rt_row_q[1]) + 64 + 32*int'(rt_row_q[0]) +: 32];
  assign mode_leaf = mode_leaf_q;
  assign mode_l1   = mode_l1_q;

  always_comb begin
    if (mode_leaf) begin
      lane_g = leaf_g_q;
    end else if (mode_l1) begin
      lane_g = l2_g_q;
    end else if (root_on) begin
      lane_g = opg_q;
    end else begin
      lane_g = tq.g;
    end
  end

  assign lane_src = root_on ? (job_n32_q ? SRC_S4 : SRC_HOLD) : tq.src;
  assign lane_row = root_on ? rt_row_q[2:0] : tq.row;

  for (genvar j = 0; j < 8; j++) begin : g_slot
    for (genvar k = 0; k < 4; k++) begin : g_lane
      logic [7:0] lane_a;
      logic [7:0] lane_b;
      logic       lane_u;
      logic       row_u;

      always_comb begin
        case (lane_src)
          SRC_S2:  row_u = sum2[4*j + k];
          SRC_S3:  row_u = sum3[8*j + 4*int'(lane_row[0]) + k];
          SRC_S4:  row_u = sum4[16*j + 4*int'(lane_row[1:0]) + k];
          default: row_u = shold_q[32*j + 4*int'(lane_row) + k];
        endcase
      end

      if (k == 0) begin : g_leaf
        always_comb begin
          if (mode_leaf) begin
            lane_a = l1[16*j +: 8];
            lane_b = l1[16*j + 8 +: 8];
            lane_u = sum0[j];
          end else if (mode_l1) begin
            lane_a = l2[32*j +: 8];
            lane_b = l2[32*j + 16 +: 8];
            lane_u = sum1[2*j];
          end else if (root_on) begin
            lane_a = chn_a[7:0];
            lane_b = chn_b[7:0];
            lane_u = row_u;
          end else begin
            lane_a = ahold_q[32*j +: 8];
            lane_b = rdq[32*j +: 8];
            lane_u = row_u;
          end
        end
      end else if (k == 1) begin : g_l1
        always_comb begin
          if (mode_l1) begin
            lane_a = l2[32*j + 8 +: 8];
            lane_b = l2[32*j + 24 +: 8];
            lane_u = sum1[2*j + 1];
          end else if (root_on) begin
            lane_a = chn_a[15:8];
            lane_b = chn_b[15:8];
            lane_u = row_u;
          end else begin
            lane_a = ahold_q[32*j + 8 +: 8];
            lane_b = rdq[32*j + 8 +: 8];
            lane_u = row_u;
          end
        end
      end else begin : g_row
        assign lane_a = root_on ? chn_a[8*k +: 8] : ahold_q[32*j + 8*k +: 8];
        assign lane_b = root_on ? chn_b[8*k +: 8] : rdq[32*j + 8*k +: 8];
        assign lane_u = row_u;
      end

      pdec_engine_fg u_fg (
        .g_sel (lane_g),
        .u     (lane_u),
        .a     (lane_a),
        .b     (lane_b),
        .y     (fg_out[32*j + 8*k +: 8])
      );
    end
  end

  assign l2_load = is_b && tq.to_l2;

  // ==========================================================================
  // Write FIFO: results, root rows and completed partial sums
  // ==========================================================================

  logic         push_b;
  logic         push_acc;
  logic         push_pipe;
  logic         push;
  logic         pop_if;
  logic         pop;
  logic [255:0] acc_value;
  logic [255:0] push_data;
  logic [13:0]  push_dest;
  logic [13:0]  push_phys;
  logic [2:0]   comb_width;
  logic [3:0]   comb_last_row;

  assign push_b     = is_b && !tq.to_l2;
  assign push_acc   = is_acc && tq.last;
  assign push_pipe  = push_b || push_acc;
  assign push       = push_pipe || root_go || base_go;
  assign pop_if     = ireq_q && iwe_q;
  assign pop        = pop_if && int_gnt;
  assign acc_value  = base_go ? shold_q : ((tq.first ? shold_q : ahold_q) ^ sel_flat);
  assign push_data  = (push_b || root_go) ? fg_out : acc_value;

  assign comb_width    = 3'(opl_q - 4'd5);
  assign comb_last_row = low_mask(comb_width);

  // Destination of the next root row or completed node, set when the
  // operation starts
  logic [13:0] wdest_q;

  always_ff @(posedge clk) begin
    if (st_valid) begin
      if (st_kind == OP_ROOT) begin
        wdest_q <= {1'b0, st_level - 4'd1, llr_addr(st_level - 4'd1, 7'd0)};
      end else begin
        wdest_q <= {1'b1, st_level, sum_addr(st_level, low_mask(3'(st_level - 4'd5)))};
      end
    end else if (root_go) begin
      wdest_q[7:0] <= wdest_q[7:0] + 8'd1;
    end
  end

  assign push_dest = (root_go || base_go) ? wdest_q : tq.dest;

  // Written rows are translated on their way in
  assign pt_write_index = push_dest[8:3];
  assign push_phys      = {push_dest[13:9], pt_write_page, push_dest[2:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      fcnt_q <= '0;
    end else begin
      fcnt_q <= fcnt_q - {1'b0, pop} + {1'b0, push};
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      fd0_q <= (fcnt_q == 2'd2) ? fd1_q : push_data;
      fa0_q <= (fcnt_q == 2'd2) ? fa1_q : push_phys;
    end else if (push && (fcnt_q == 2'd0)) begin
      fd0_q <= push_data;
      fa0_q <= push_phys;
    end
    if (push && ((fcnt_q == 2'd2) || ((fcnt_q == 2'd1) && !pop))) begin
      fd1_q <= push_data;
      fa1_q <= push_phys;
    end
  end

  assign int_wdata = fd0_q;

  // ==========================================================================
  // Hold registers: A rows, accumulator, channel pairs, partial-sum rows
  // ==========================================================================

  logic [2:0] c_pop;

  assign c_pop = (root_go && rt_row_q[0]) ? 3'd2 : 3'd0;

  always_ff @(posedge clk) begin
    if (is_a) begin
      ahold_q <= sel_flat;
    end else if (is_acc && !tq.last) begin
      ahold_q <= acc_value;
    end else if (root_on && chn_rvalid) begin
      for (int b = 0; b < 8; b++) begin
        ahold_q[64*int'(cret_q) + 8*b +: 8] <= to_sign_mag(chn_rdata[8*b +: 8]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (is_sums) begin
      shold_q <= sel_flat;
    end else if (base_load) begin
      shold_q <= base;
    end
  end

  // ==========================================================================
  // Read generator
  // ==========================================================================

  logic        gen_valid;
  read_t       gen;
  read_t       gen_next;
  logic [8:0]  gen_addr;
  logic        gen_done;
  logic [6:0]  gen_row;
  logic [1:0]  gen_sub;
  logic [2:0]  gen_j;
  logic        gen_first;
  logic        gen_take;

  logic [6:0]  mem_half;
  logic [3:0]  comb_zero;
  logic [3:0]  comb_rest;
  logic [2:0]  comb_bit;
  logic        comb_end;

  assign mem_half  = 7'(8'd1 << (opl_q - 4'd3));
  assign comb_zero = ~orow_q[3:0] & low_mask(comb_width);
  assign comb_rest = comb_zero & ~low_mask(oj_q);

  always_comb begin
    comb_bit = 3'd0;
    for (int b = 3; b >= 0; b--) begin
      if (comb_rest[b]) comb_bit = 3'(b);
    end
  end

  assign comb_end = (comb_rest & ~low_mask(comb_bit + 3'd1)) == 4'd0;

  always_comb begin
    gen       = '0;
    gen_addr  = '0;
    gen_valid = 1'b0;
    gen_done  = 1'b0;
    gen_row   = orow_q;
    gen_sub   = osub_q;
    gen_j     = oj_q;
    gen_first = ofirst_q;
    case (opk_q)
      OP_MEM: begin
        gen_valid = 1'b1;
        if ((osub_q == 2'd0) && opg_q && (opl_q >= 4'd6) && (orow_q[2:0] == 3'd0)) begin
          gen.key      = {1'b1, opl_q - 4'd1};
          gen.row      = {3'd0, orow_q[6:3]};
          gen.level    = opl_q - 4'd1;
          gen.tag.kind = K_SUMS;
          gen_addr     = sum_addr(opl_q - 4'd1, orow_q[6:3]);
          gen_sub      = 2'd1;
        end else if (osub_q != 2'd2) begin
          gen.key      = {1'b0, opl_q};
          gen.row      = orow_q;
          gen.level    = opl_q;
          gen.tag.kind = K_A;
          gen_addr     = llr_addr(opl_q, orow_q);
          gen_sub      = 2'd2;
        end else begin
          gen.key       = {1'b0, opl_q};
          gen.row       = orow_q + mem_half;
          gen.level     = opl_q;
          gen.result    = opl_q != 4'd3;
          gen.tag.kind  = K_B;
          gen.tag.g     = opg_q;
          gen.tag.to_l2 = opl_q == 4'd3;
          gen.tag.row   = orow_q[2:0];
          gen.tag.dest  = {1'b0, opl_q - 4'd1, llr_addr(opl_q - 4'd1, orow_q)};
          case (opl_q)
            4'd3:    gen.tag.src = SRC_S2;
            4'd4:    gen.tag.src = SRC_S3;
            4'd5:    gen.tag.src = SRC_S4;
            default: gen.tag.src = SRC_HOLD;
          endcase
          gen_addr = llr_addr(opl_q, orow_q + mem_half);
          gen_sub  = 2'd0;
          gen_row  = orow_q + 7'd1;
          gen_done = (orow_q + 7'd1) == mem_half;
        end
      end

      // Row r of the new sums is the completed 32-bit node XOR the rows of
      // every lower level j whose bit j-5 of r is zero
      OP_COMB: begin
        gen_valid      = 1'b1;
        gen.key        = {1'b1, 4'd5 + {1'b0, comb_bit}};
        gen.row        = {3'd0, orow_q[3:0] & low_mask(comb_bit)};
        gen.level      = 4'd5 + {1'b0, comb_bit};
        gen.result     = comb_end;
        gen.tag.kind   = K_ACC;
        gen.tag.first  = ofirst_q;
        gen.tag.last   = comb_end;
        gen.tag.dest   = {1'b1, opl_q, sum_addr(opl_q, orow_q[3:0])};
        gen_addr       = sum_addr(4'd5 + {1'b0, comb_bit}, orow_q[3:0] & low_mask(comb_bit));
        if (comb_end) begin
          gen_row   = orow_q + 7'd1;
          gen_j     = 3'd0;
          gen_first = 1'b1;
          gen_done  = (orow_q[3:0] + 4'd1) == comb_last_row;
        end else begin
          gen_j     = comb_bit + 3'd1;
          gen_first = 1'b0;
        end
      end

      // One partial-sum row serves eight root rows
      OP_ROOT: begin
        if (root_sums && !rt_have_q && !rt_ask_q && (rt_row_q != job_rows_q)) begin
          gen_valid    = 1'b1;
          gen.key      = {1'b1, opl_q - 4'd1};
          gen.row      = {3'd0, rt_row_q[6:3]};
          gen.level    = opl_q - 4'd1;
          gen.tag.kind = K_SUMS;
          gen_addr     = sum_addr(opl_q - 4'd1, rt_row_q[6:3]);
        end
      end

      default: begin
      end
    endcase
  end

  always_comb begin
    gen_next      = gen;
    gen_next.addr = gen_addr;
  end

  assign gen_take      = gen_valid && (!rd_valid_q || rd_load);

  // ==========================================================================
  // Internal memory requests
  // ==========================================================================

  // Every choice below assumes the request now held is granted; the grant
  // itself only enables the load, since it arrives late in the cycle
  logic        i_free;
  logic [1:0]  fifo_if;
  logic        wr_if;
  logic        mk_if;
  logic        rd_if;
  logic        mask_ok;
  logic        hazard_if;
  logic        credit_if;
  logic [8:0]  head_if;
  logic [8:0]  addr_if;
  logic        tp_hit;
  logic        tc_hit;

  assign i_free  = !ireq_q || int_gnt;
  assign fifo_if = fcnt_q - {1'b0, pop_if} + {1'b0, push};
  assign wr_if   = fifo_if != 2'd0;

  always_comb begin
    if (pop_if) begin
      head_if = (fcnt_q == 2'd2) ? fa1_q[8:0] : push_phys[8:0];
    end else begin
      head_if = (fcnt_q != 2'd0) ? fa0_q[8:0] : push_phys[8:0];
    end
  end

  assign tp_hit    = pop_if && tp_valid_q && (fa0_q[13:9] == tp_key_q);
  assign tc_hit    = pop_if && tc_valid_q && (fa0_q[13:9] == tc_key_q);
  // The row must have been written: row < count, or row == count when the
  // write now presented is that row
  logic row_above;
  logic row_at;

  assign row_above = {1'b0, rd_q.row} > tp_cnt_q;
  assign row_at    = {1'b0, rd_q.row} == tp_cnt_q;
  assign hazard_if = !(tp_valid_q && (rd_q.key == tp_key_q) && (row_above || (row_at && !tp_hit)));
  assign credit_if = ({1'b0, res_q} + {1'b0, fcnt_q} - {2'd0, pop_if} + {2'd0, root_go}
                      + {2'd0, base_go}) < 3'd2;

  // The next window is read as soon as the bit index enters it; its first
  // bit needs a partial-sum operation first, which covers the read
  assign mask_ok = run_q && !mfly_q && !(mvalid_q && (mhead_q == bit_q[9:5]));
  assign mk_if   = job_n1024_q && !wr_if && mask_ok;
  assign rd_if   = !wr_if && !mk_if && rd_valid_q && hazard_if && (!rd_q.result || credit_if);
  assign rd_load = i_free && rd_if;

  always_comb begin
    if (wr_if) begin
      addr_if = head_if;
    end else if (mk_if) begin
      addr_if = {pt_mask_page, bit_q[9:7]};
    end else begin
      addr_if = {pt_read_page, rd_q.addr[2:0]};
    end
  end

  // Read rows are translated on their way to the request register
  assign pt_read_index = rd_q.addr[8:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      ireq_q <= 1'b0;
    end else if (i_free) begin
      ireq_q <= wr_if || mk_if || rd_if;
    end
  end

  always_ff @(posedge clk) begin
    if (i_free) begin
      iwe_q  <= wr_if;
      imem_q <= addr_if[8:6];
      irow_q <= addr_if[5:0];
      ilvl_q <= rd_q.level;
      if (mk_if) begin
        itag_q         <= '0;
        itag_q.kind    <= K_MASK;
        itag_q.quarter <= bit_q[6:5];
      end else begin
        itag_q <= rd_q.tag;
      end
    end
  end

  assign int_req = ireq_q;
  assign int_we  = iwe_q;
  assign int_mem = imem_q;
  assign int_row = irow_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid_q <= 1'b0;
    end else if (gen_take) begin
      rd_valid_q <= 1'b1;
    end else if (rd_load) begin
      rd_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (gen_take) begin
      rd_q <= gen_next;
    end
  end

  // Reads in flight; data comes back three cycles after the grant
  always_ff @(posedge clk) begin
    if (rst) begin
      fly_valid_q[0] <= 1'b0;
      fly_valid_q[1] <= 1'b0;
      fly_valid_q[2] <= 1'b0;
      tq_valid       <= 1'b0;
    end else begin
      fly_valid_q[0] <= ireq_q && !iwe_q && int_gnt;
      fly_valid_q[1] <= fly_valid_q[0];
      fly_valid_q[2] <= fly_valid_q[1];
      tq_valid       <= int_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    fly_tag_q[0] <= itag_q;
    fly_tag_q[1] <= fly_tag_q[0];
    fly_tag_q[2] <= fly_tag_q[1];
    fly_lvl_q[0] <= ilvl_q;
    fly_lvl_q[1] <= fly_lvl_q[0];
  end

  // Results owed to the FIFO by reads not yet returned
  always_ff @(posedge clk) begin
    if (rst) begin
      res_q <= '0;
    end else begin
      res_q <= res_q + {1'b0, rd_load && rd_q.result} - {1'b0, push_pipe};
    end
  end

  // ==========================================================================
  // Operation sequence
  // ==========================================================================

  logic        st_valid;
  op_t         st_kind;
  logic [3:0]  st_level;
  logic        st_g;
  logic        dispatch;
  logic [9:0]  next_bit;
  logic [3:0]  next_tz;

  // Trailing zeros of the bit after the next one, kept ahead in a register
  logic [9:0]  after_bit;
  logic [3:0]  after_tz;

  assign next_bit  = (state_q == S_WAIT) ? 10'd0 : bit_q + 10'd1;
  assign next_tz   = (state_q == S_WAIT) ? 4'd10 : next_tz_q;
  assign after_bit = next_bit + 10'd1;

  always_comb begin
    after_tz = 4'd10;
    for (int b = 9; b >= 0; b--) begin
      if (after_bit[b]) after_tz = 4'(b);
    end
  end

  // Start of an operation: its kind, level and f or g
  always_comb begin
    st_valid = 1'b0;
    st_kind  = OP_IDLE;
    st_level = '0;
    st_g     = 1'b0;
    if (dispatch) begin
      st_g = 1'b1;
      if (next_bit == 10'd0) begin
        st_valid = 1'b1;
        st_kind  = OP_ROOT;
        st_level = job_n_q;
        st_g     = 1'b0;
      end else if (next_tz >= 4'd2) begin
        st_valid = 1'b1;
        if ((next_tz + 4'd1 == job_n_q) && (next_tz < 4'd5)) begin
          st_kind  = OP_ROOT;
          st_level = job_n_q;
        end else if (next_tz < 4'd5) begin
          st_kind  = OP_MEM;
          st_level = next_tz + 4'd1;
        end else begin
          st_kind  = (next_tz == 4'd5) ? OP_PUSH : OP_COMB;
          st_level = next_tz;
        end
      end
    end else if (gen_take && gen_done && (opk_q == OP_MEM) && (opl_q != 4'd3)) begin
      st_valid = 1'b1;
      st_kind  = OP_MEM;
      st_level = opl_q - 4'd1;
    end else if (root_end) begin
      st_valid = 1'b1;
      st_kind  = OP_MEM;
      st_level = opl_q - 4'd1;
    end else if (base_go) begin
      st_valid = 1'b1;
      st_g     = 1'b1;
      st_kind  = (opl_q + 4'd1 == job_n_q) ? OP_ROOT : OP_MEM;
      st_level = opl_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      opk_q <= OP_IDLE;
    end else if (st_valid) begin
      opk_q <= st_kind;
    end else if (gen_take && gen_done) begin
      opk_q <= (opk_q == OP_COMB) ? OP_PUSH : OP_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (st_valid) begin
      opl_q     <= st_level;
      opg_q     <= st_g;
      orow_q    <= '0;
      osub_q    <= '0;
      oj_q      <= '0;
      ofirst_q  <= 1'b1;
      ostart_q  <= st_kind == OP_MEM;
      rt_pair_q <= '0;
      rt_side_q <= 1'b0;
      rt_row_q  <= '0;
    end else begin
      if (gen_take) begin
        orow_q   <= gen_row;
        osub_q   <= gen_sub;
        oj_q     <= gen_j;
        ofirst_q <= gen_first;
        ostart_q <= 1'b0;
      end
      if (creq_load) begin
        rt_side_q <= !rt_side_q;
        rt_pair_q <= rt_pair_q + {6'd0, rt_side_q};
      end
      if (root_go) begin
        rt_row_q <= rt_row_q + 8'd1;
      end
    end
  end

  // A partial-sum row for the root comes back, or its eighth row is done
  always_ff @(posedge clk) begin
    if (rst || st_valid) begin
      rt_have_q <= 1'b0;
      rt_ask_q  <= 1'b0;
    end else begin
      if (root_on && is_sums) begin
        rt_have_q <= 1'b1;
        rt_ask_q  <= 1'b0;
      end else if (root_go && (rt_row_q[2:0] == 3'd7)) begin
        rt_have_q <= 1'b0;
      end
      if (root_on && gen_take) begin
        rt_ask_q <= 1'b1;
      end
    end
  end

  // Pointers of the level an operation writes become the slot's own. For a
  // sum level this waits for the L2 step, when the g that follows has read
  // the LLR level whose pointer it shares.
  logic llr_start;
  logic sum_start;

  assign llr_start = st_valid && ((st_kind == OP_ROOT) || ((st_kind == OP_MEM) && (st_level != 4'd3)));
  assign sum_start = st_valid && ((st_kind == OP_COMB) || (st_kind == OP_PUSH));

  always_ff @(posedge clk) begin
    if (rst) begin
      own_q      <= 1'b0;
      sum_pend_q <= 1'b0;
    end else begin
      own_q <= llr_start || (l2_step && sum_pend_q);
      if (sum_start) begin
        sum_pend_q <= 1'b1;
      end else if (l2_step) begin
        sum_pend_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (llr_start) begin
      own_index_q <= 4'(llr_index(st_level - 4'd1));
    end else begin
      own_index_q <= sum_pend_index_q;
    end
    if (sum_start) begin
      sum_pend_index_q <= 4'(sum_index(st_level));
    end
  end

  // Write trackers: the operation whose rows are being read, and the newest
  // Root and partial-sum operations shift the trackers a cycle after they
  // start; their first read is checked two cycles later at the earliest
  logic        late_shift_q;
  logic [4:0]  late_key_q;
  logic        shift;
  logic        shift_valid;
  logic [4:0]  shift_key;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_shift_q <= 1'b0;
    end else begin
      late_shift_q <= st_valid && ((st_kind == OP_ROOT) || (st_kind == OP_COMB) || (st_kind == OP_PUSH));
    end
  end

  always_ff @(posedge clk) begin
    if (st_valid) begin
      late_key_q <= (st_kind == OP_ROOT) ? {1'b0, st_level - 4'd1} : {1'b1, st_level};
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
    end else if (gen_take && ostart_q) begin
      shift       = 1'b1;
      shift_valid = opl_q != 4'd3;
      shift_key   = {1'b0, opl_q - 4'd1};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (state_q == S_WAIT)) begin
      tp_valid_q <= 1'b0;
      tc_valid_q <= 1'b0;
    end else if (shift) begin
      tp_valid_q <= tc_valid_q;
      tc_valid_q <= shift_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      tp_key_q <= tc_key_q;
      tp_cnt_q <= tc_cnt_q + {7'd0, tc_hit && int_gnt};
      tc_key_q <= shift_key;
      tc_cnt_q <= '0;
    end else begin
      tp_cnt_q <= tp_cnt_q + {7'd0, tp_hit && int_gnt};
      tc_cnt_q <= tc_cnt_q + {7'd0, tc_hit && int_gnt};
    end
  end

  // ==========================================================================
  // Channel memory requests
  // ==========================================================================

  logic        c_free;
  logic [6:0]  c_line;
  logic [3:0]  c_page;

  assign c_free    = !creq_q || chn_gnt;
  assign creq_load = c_free && root_on && (rt_pair_q != job_pairs_q)
                     && ((cfly_q + ccnt_q - c_pop) < 3'd4);
  assign c_line    = rt_side_q ? (rt_pair_q + job_pairs_q) : rt_pair_q;
  assign c_page    = job_chan_q[4*int'(c_line[6:5]) +: 4];

  always_ff @(posedge clk) begin
    if (rst) begin
      creq_q <= 1'b0;
      cfly_q <= '0;
      ccnt_q <= '0;
      cret_q <= '0;
    end else begin
      if (c_free) begin
        creq_q <= creq_load;
      end
      cfly_q <= cfly_q + {2'd0, creq_load} - {2'd0, chn_rvalid};
      ccnt_q <= ccnt_q - c_pop + {2'd0, chn_rvalid};
      cret_q <= root_on ? cret_q + {1'b0, chn_rvalid} : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (creq_load) begin
      cmem_q <= c_page[3];
      crow_q <= {c_page[2:0], c_line[4:0]};
    end
  end

  assign chn_req = creq_q;
  assign chn_mem = cmem_q;
  assign chn_row = crow_q;

  // ==========================================================================
  // Mask rows
  // ==========================================================================

  logic        m_push;
  logic [63:0] m_data;
  logic        m_ready;

  assign m_push    = job_n1024_q ? is_mask : dec_rvalid;
  assign m_data    = job_n1024_q ? rdq[64*int'(tq.quarter) +: 64] : dec_rdata;
  assign m_ready   = mvalid_q && (mhead_q == bit_q[9:5]);
  assign leaf_code = mask_q[2*int'(bit_q[4:0]) +: 2];

  always_ff @(posedge clk) begin
    if (rst || (state_q == S_WAIT)) begin
      mvalid_q <= 1'b0;
      mfly_q   <= 1'b0;
    end else if (m_push) begin
      mvalid_q <= 1'b1;
      mfly_q   <= 1'b0;
    end else if ((i_free && mk_if) || dmk_load) begin
      mfly_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if ((i_free && mk_if) || dmk_load) begin
      mwin_q <= bit_q[9:5];
    end
    if (m_push) begin
      mask_q  <= m_data;
      mhead_q <= mwin_q;
    end
  end

  // ==========================================================================
  // Decision memory requests
  // ==========================================================================

  logic        d_free;
  logic        dwr_load;
  logic [31:0] record;
  logic        rec_write;

  assign d_free   = !dreq_q || dec_gnt;
  assign dwr_load = d_free && rec_valid_q && !(dreq_q && dwe_q);
  assign dmk_load = !job_n1024_q && d_free && !dwr_load && mask_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      dreq_q <= 1'b0;
    end else if (d_free) begin
      dreq_q <= dwr_load || dmk_load;
    end
  end

  always_ff @(posedge clk) begin
    if (d_free) begin
      dwe_q  <= dwr_load;
      dmem_q <= dwr_load ? rec_mem_q : pt_dec_pages[3];
      drow_q <= dwr_load ? rec_row_q : {pt_dec_pages[2:0], bit_q[9:5]};
    end
  end

  assign dec_req   = dreq_q;
  assign dec_we    = dwe_q;
  assign dec_mem   = dmem_q;
  assign dec_row   = drow_q;
  assign dec_wdata = rec_data_q;

  // Record r: bit j is slot j's decision, bits 8+3j+2:8+3j its parent
  always_comb begin
    record[7:0] = decided;
    for (int j = 0; j < 8; j++) begin
      record[8 + 3*j +: 3] = sidx_q[4*j +: 3];
    end
  end

  // Odd records close a row, and so does the last one
  logic [9:0] rec_cnt_next;

  assign rec_cnt_next    = rec_cnt_q + 10'd1;
  assign rec_write       = rec_write_q;
  assign pt_record_index = 5'd1 + {1'b0, rec_cnt_q[9:6]};

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid_q <= 1'b0;
    end else if (apply && rec_write) begin
      rec_valid_q <= 1'b1;
    end else if (dreq_q && dwe_q && dec_gnt) begin
      rec_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == S_WAIT) begin
      rec_cnt_q   <= '0;
      rec_write_q <= job_k_q == 10'd1;
    end else if (apply) begin
      rec_cnt_q   <= rec_cnt_next;
      rec_write_q <= rec_cnt_next[0] || (rec_cnt_next == job_k_q - 10'd1);
    end
    if (apply && !rec_write) begin
      rec_even_q <= record;
    end
    if (apply && rec_write) begin
      rec_data_q <= rec_cnt_q[0] ? {record, rec_even_q} : {32'd0, record};
      rec_mem_q  <= pt_record_page[3];
      rec_row_q  <= {pt_record_page[2:0], rec_cnt_q[5:1]};
    end
  end

  // ==========================================================================
  // Bit sequence
  // ==========================================================================

  logic quiet;
  logic relink;

  assign quiet = !list_busy && !rec_valid_q && !dreq_q && !ireq_q && !fly_valid_q[0]
                 && !fly_valid_q[1] && !fly_valid_q[2] && !tq_valid && (fcnt_q == 2'd0)
                 && !rd_valid_q && !mfly_q && !creq_q && (cfly_q == 3'd0)
                 && (opk_q == OP_IDLE);

  assign list_init = (state_q == S_WAIT) && start;
  assign l2_step   = state_q == S_L2;
  assign leaf_step = (state_q == S_LEAF) && m_ready;
  assign cand_step = (state_q == S_CAND) && !(rec_valid_q && rec_write);
  assign apply     = state_q == S_APPLY;

  // After survivors are applied at an even bit, L1 is taken again from L2
  assign relink = apply && (next_tz == 4'd0);

  always_comb begin
    case (state_q)
      S_WAIT:  dispatch = start;
      S_LEAF:  dispatch = leaf_step && (leaf_code != MASK_INFO) && (bit_q != job_last_q);
      S_APPLY: dispatch = bit_q != job_last_q;
      default: dispatch = 1'b0;
    endcase
  end

  state_t state_d;

  always_comb begin
    state_d = state_q;
    case (state_q)
      S_IDLE: begin
        if (disp_valid) state_d = S_WAIT;
      end
      S_OPS: begin
        if (l2_load) state_d = S_L2;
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
        if (cand_step) state_d = S_SORT;
      end
      S_SORT: begin
        if (srt_rvalid) state_d = S_APPLY;
      end
      S_APPLY: begin
        if (bit_q == job_last_q) state_d = S_DRAIN;
      end
      S_DRAIN: begin
        if (quiet) state_d = S_DONE;
      end
      S_DONE: begin
        if (fin_ack) state_d = S_IDLE;
      end
      default: begin
      end
    endcase
    if (dispatch) begin
      if (relink || (next_tz == 4'd1)) begin
        state_d = S_L2;
      end else if (next_tz == 4'd0) begin
        state_d = S_LEAF;
      end else begin
        state_d = S_OPS;
      end
    end
  end

  // The lanes' input selects come straight from flags beside the state
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q     <= S_IDLE;
      mode_leaf_q <= 1'b0;
      mode_l1_q   <= 1'b0;
    end else begin
      state_q     <= state_d;
      mode_leaf_q <= state_d == S_LEAF;
      mode_l1_q   <= state_d == S_L2;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      bit_q     <= next_bit;
      next_tz_q <= after_tz;
      l2_g_q   <= relink ? bit_q[1] : (next_tz == 4'd1);
      leaf_g_q <= next_tz == 4'd0;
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
      sreq_q  <= 1'b0;
      tripv_q <= 1'b0;
    end else begin
      if (cand_step) begin
        sreq_q <= 1'b1;
      end else if (srt_gnt) begin
        sreq_q <= 1'b0;
      end
      tripv_q <= (state_q == S_SORT) && srt_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_step) begin
      trip_q <= 5'd1;
    end else if (trip_q != 5'd31) begin
      trip_q <= trip_q + 5'd1;
    end
    if (srt_rvalid) begin
      sidx_q  <= srt_index;
      tripc_q <= (trip_q == 5'd31) ? trip_q : trip_q + 5'd1;
    end
  end

  assign srt_req     = sreq_q;
  assign trip_valid  = tripv_q;
  assign trip_cycles = tripc_q;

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
  assign fin_dec_pages = pt_dec_pages;

endmodule
