// ============================================================================
// pdec_sched.sv : job table and earliest-deadline dispatch
// ============================================================================

module pdec_sched
  import pdec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // Table entries for the intake
  output logic [3:0]             free_entry_next,
  output logic                   entry_spare_next,
  input  logic                   new_valid,
  input  logic [3:0]             new_entry,
  input  logic [7:0]             new_tag,
  input  logic [3:0]             new_n,
  input  logic [9:0]             new_k,
  input  logic                   new_crc11,
  input  logic [13:0]            new_e,
  input  logic [DEADLINE_W-1:0]  new_dline,
  input  logic [2:0]             new_error,
  input  logic                   beats_valid,
  input  logic [3:0]             beats_entry,

  // Channel pages
  input  logic                   chan_gnt,
  input  logic [3:0]             chan_owner,
  input  logic [1:0]             chan_slot,
  input  logic [3:0]             chan_page,
  output logic [JOBS-1:0][15:0]  table_chan_pages,
  output logic [JOBS-1:0][7:0]   table_tag,
  output logic [JOBS-1:0][3:0]   table_n,
  output logic [JOBS-1:0][2:0]   table_error,

  // Engines
  input  logic [NUM_ENGINES-1:0] idle,
  output logic [NUM_ENGINES-1:0] disp_valid,
  output logic [3:0]             disp_entry,
  output logic [7:0]             disp_tag,
  output logic [3:0]             disp_n,
  output logic [9:0]             disp_k,
  output logic                   disp_crc11,
  output logic [15:0]            disp_chan_pages,
  output logic [NUM_ENGINES-1:0] start,

  // Allocator
  input  logic [3:0][3:0]        llr_spare,
  input  logic [1:0][2:0]        sum_spare,
  input  logic [1:0][3:0]        dec_spare,
  output logic                   alloc_req,
  output logic [1:0]             alloc_engine,
  output logic [3:0]             alloc_entry,
  output logic [3:0]             alloc_n,
  output logic [9:0]             alloc_k,
  input  logic                   alloc_done,
  input  logic [5:0]             alloc_mask_page,

  // Frozen-set builder
  output logic                   build_req,
  output logic [3:0]             build_n,
  output logic [9:0]             build_k,
  output logic                   build_crc11,
  output logic [13:0]            build_e,
  output logic [5:0]             build_page,
  input  logic                   build_done,

  // Result unit
  output logic                   drain_valid,
  output logic [3:0]             drain_entry,
  input  logic                   end_valid,
  input  logic [3:0]             end_entry,

  // Status
  output logic [DEADLINE_W-1:0]  now,
  output logic                   table_busy
);

  // ==========================================================================
  // Deadline counter
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // ==========================================================================
  // Job table
  // ==========================================================================

  logic [JOBS-1:0]                 valid_q;
  logic [JOBS-1:0]                 ready_q;
  logic [JOBS-1:0][7:0]            tag_q;
  logic [JOBS-1:0][3:0]            n_q;
  logic [JOBS-1:0][9:0]            k_q;
  logic [JOBS-1:0]                 crc11_q;
  logic [JOBS-1:0][13:0]           e_q;
  logic [JOBS-1:0][2:0]            error_q;
  logic [JOBS-1:0][15:0]           pages_q;
  logic [JOBS-1:0][DEADLINE_W-1:0] urgency_q;
  logic [JOBS-1:0]                 valid_next;
  logic                            dispatch;
  logic [3:0]                      dispatch_entry;
  logic                            drain;

  assign table_chan_pages = pages_q;
  assign table_tag        = tag_q;
  assign table_n          = n_q;
  assign table_error      = error_q;
  assign table_busy       = |valid_q;

  // Refused jobs go straight to the result unit
  assign drain = beats_valid && error_q[beats_entry] != 3'd0;

  always_comb begin
    for (int j = 0; j < JOBS; j++) begin
      valid_next[j] = (valid_q[j] || (new_valid && new_entry == 4'(j))) &&
                      !(end_valid && end_entry == 4'(j));
    end
    free_entry_next = 4'd15;
    for (int j = JOBS - 1; j >= 0; j--) begin
      if (!valid_next[j]) free_entry_next = 4'(j);
    end
  end

  assign entry_spare_next = !(&valid_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      ready_q <= '0;
    end else begin
      valid_q <= valid_next;
      for (int j = 0; j < JOBS; j++) begin
        if (beats_valid && !drain && beats_entry == 4'(j)) begin
          ready_q[j] <= 1'b1;
        end else if (dispatch && dispatch_entry == 4'(j)) begin
          ready_q[j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_q   <= '0;
      n_q     <= '0;
      k_q     <= '0;
      crc11_q <= '0;
      e_q     <= '0;
      error_q <= '0;
    end else if (new_valid) begin
      tag_q[new_entry]   <= new_tag;
      n_q[new_entry]     <= new_n;
      k_q[new_entry]     <= new_k;
      crc11_q[new_entry] <= new_crc11;
      e_q[new_entry]     <= new_e;
      error_q[new_entry] <= new_error;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pages_q <= '0;
    end else if (chan_gnt) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (int'(chan_slot) == slot) begin
          pages_q[chan_owner][4*slot +: 4] <= chan_page;
        end
      end
    end
  end

  // Urgency runs down as NOW counts up. A new entry starts at dline - NOW - 1
  // so that it equals dline - NOW from its first cycle in the table.
  always_ff @(posedge clk) begin
    if (rst) begin
      urgency_q <= '0;
    end else begin
      for (int j = 0; j < JOBS; j++) begin
        if (new_valid && new_entry == 4'(j)) begin
          urgency_q[j] <= new_dline + ~now;
        end else begin
          urgency_q[j] <= urgency_q[j] - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
      drain_entry <= '0;
    end else begin
      drain_valid <= drain;
      drain_entry <= beats_entry;
    end
  end

  // ==========================================================================
  // Earliest-deadline search
  // ==========================================================================

  typedef struct packed {
    logic                  valid;
    logic [DEADLINE_W-1:0] urgency;
    logic [3:0]            entry;
  } candidate_t;

  // The lower entry a wins ties. The sign bit is flipped so that an unsigned
  // compare orders the signed urgencies.
  function automatic candidate_t earlier(input candidate_t a, input candidate_t b);
    logic [DEADLINE_W-1:0] key_a;
    logic [DEADLINE_W-1:0] key_b;

    key_a = {!a.urgency[DEADLINE_W-1], a.urgency[DEADLINE_W-2:0]};
    key_b = {!b.urgency[DEADLINE_W-1], b.urgency[DEADLINE_W-2:0]};
    if (b.valid && (!a.valid || key_b < key_a)) begin
      earlier = b;
    end else begin
      earlier = a;
    end
  endfunction

  candidate_t [JOBS-1:0] candidate;
  candidate_t [3:0]      group_q;
  candidate_t            best;
  logic                  best_valid;
  logic [3:0]            best_entry;

  always_comb begin
    for (int j = 0; j < JOBS; j++) begin
      candidate[j].valid   = ready_q[j];
      candidate[j].urgency = urgency_q[j];
      candidate[j].entry   = 4'(j);
    end
  end

  // Two compare levels a cycle, 16 to 4 then 4 to 1
  assign best = earlier(earlier(group_q[0], group_q[1]), earlier(group_q[2], group_q[3]));

  always_ff @(posedge clk) begin
    if (rst || dispatch) begin
      group_q    <= '0;
      best_valid <= 1'b0;
      best_entry <= '0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        group_q[g] <= earlier(earlier(candidate[4*g], candidate[4*g+1]),
                              earlier(candidate[4*g+2], candidate[4*g+3]));
      end
      best_valid <= best.valid;
      best_entry <= best.entry;
    end
  end

  // ==========================================================================
  // Candidate and its page needs
  // ==========================================================================

  logic       head_valid;
  logic [3:0] head_entry;
  logic [3:0] head_n;
  logic [9:0] head_k;
  logic [5:0] head_llr;
  logic [4:0] head_dec;

  always_ff @(posedge clk) begin
    if (rst || dispatch) begin
      head_valid <= 1'b0;
      head_entry <= '0;
      head_n     <= '0;
      head_k     <= '0;
      head_llr   <= '0;
      head_dec   <= '0;
    end else begin
      head_valid <= best_valid;
      head_entry <= best_entry;
      head_n     <= n_q[best_entry];
      head_k     <= k_q[best_entry];
      head_llr   <= 6'd1 << (n_q[best_entry] - 4'd5);
      head_dec   <= 5'((11'(k_q[best_entry]) + 11'd63) >> 6) +
                    5'(n_q[best_entry] != 4'd10);
    end
  end

  // ==========================================================================
  // Engine choice
  // ==========================================================================

  logic [NUM_ENGINES-1:0] fits;
  logic [1:0]             fit_engine;
  logic [4:0]             dec_total;
  logic                   llr_all_free;
  logic                   alloc_busy;

  assign dec_total    = 5'(dec_spare[0]) + 5'(dec_spare[1]);
  assign llr_all_free = (llr_spare[0] == 4'd8) && (llr_spare[1] == 4'd8) &&
                        (llr_spare[2] == 4'd8) && (llr_spare[3] == 4'd8);

  // N <= 256 on its own side, N = 512 and 1024 on engine 0 only
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      case (head_n)
        4'd9: begin
          fits[e] = (e == 0) && idle[e] &&
                    (llr_spare[0] == 4'd8) && (llr_spare[1] == 4'd8) &&
                    (sum_spare[0] >= 3'd2) && (dec_total >= head_dec);
        end
        4'd10: begin
          fits[e] = (e == 0) && idle[e] && llr_all_free &&
                    (sum_spare[0] == 3'd4) && (sum_spare[1] != 3'd0) &&
                    (dec_total >= head_dec);
        end
        default: begin
          fits[e] = idle[e] &&
                    (6'(llr_spare[e]) >= head_llr) &&
                    (sum_spare[e / 2] != 3'd0) &&
                    (5'(dec_spare[e / 2]) >= head_dec);
        end
      endcase
    end
    fit_engine = 2'(NUM_ENGINES - 1);
    for (int e = NUM_ENGINES - 1; e >= 0; e--) begin
      if (fits[e]) fit_engine = 2'(e);
    end
  end

  assign dispatch       = head_valid && !alloc_busy && (|fits);
  assign dispatch_entry = head_entry;

  // ==========================================================================
  // Dispatch, pages, mask and start
  // ==========================================================================

  logic        alloc_wait;
  logic [1:0]  stage_engine;
  logic [3:0]  stage_n;
  logic [9:0]  stage_k;
  logic        stage_crc11;
  logic [13:0] stage_e;
  logic [5:0]  stage_page;
  logic        build_busy;
  logic [1:0]  build_engine;
  logic        handover;

  assign handover = alloc_busy && alloc_wait && !build_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      disp_valid      <= '0;
      disp_entry      <= '0;
      disp_tag        <= '0;
      disp_n          <= '0;
      disp_k          <= '0;
      disp_crc11      <= 1'b0;
      disp_chan_pages <= '0;
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        disp_valid[e] <= dispatch && (fit_engine == 2'(e));
      end
      if (dispatch) begin
        disp_entry      <= head_entry;
        disp_tag        <= tag_q[head_entry];
        disp_n          <= head_n;
        disp_k          <= head_k;
        disp_crc11      <= crc11_q[head_entry];
        disp_chan_pages <= pages_q[head_entry];
      end
    end
  end

  assign alloc_req   = |disp_valid;
  assign alloc_entry = disp_entry;
  assign alloc_n     = disp_n;
  assign alloc_k     = disp_k;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_busy   <= 1'b0;
      alloc_wait   <= 1'b0;
      stage_engine <= '0;
      stage_n      <= '0;
      stage_k      <= '0;
      stage_crc11  <= 1'b0;
      stage_e      <= '0;
      stage_page   <= '0;
    end else begin
      if (dispatch) begin
        alloc_busy   <= 1'b1;
        alloc_wait   <= 1'b0;
        stage_engine <= fit_engine;
        stage_n      <= head_n;
        stage_k      <= head_k;
        stage_crc11  <= crc11_q[head_entry];
        stage_e      <= e_q[head_entry];
      end else if (handover) begin
        alloc_busy <= 1'b0;
        alloc_wait <= 1'b0;
      end else if (alloc_done) begin
        alloc_wait <= 1'b1;
        stage_page <= alloc_mask_page;
      end
    end
  end

  assign alloc_engine = stage_engine;

  always_ff @(posedge clk) begin
    if (rst) begin
      build_req    <= 1'b0;
      build_n      <= '0;
      build_k      <= '0;
      build_crc11  <= 1'b0;
      build_e      <= '0;
      build_page   <= '0;
      build_busy   <= 1'b0;
      build_engine <= '0;
      start        <= '0;
    end else begin
      build_req <= handover;
      if (handover) begin
        build_n      <= stage_n;
        build_k      <= stage_k;
        build_crc11  <= stage_crc11;
        build_e      <= stage_e;
        build_page   <= stage_page;
        build_busy   <= 1'b1;
        build_engine <= stage_engine;
      end else if (build_done) begin
        build_busy <= 1'b0;
      end
      for (int e = 0; e < NUM_ENGINES; e++) begin
        start[e] <= build_done && (build_engine == 2'(e));
      end
    end
  end

endmodule
