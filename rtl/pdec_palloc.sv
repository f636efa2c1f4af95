// ============================================================================
// pdec_palloc.sv : channel, internal and decision page allocator
// ============================================================================

module pdec_palloc
  import pdec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // Channel pages for the intake
  input  logic                   chan_req,
  input  logic [3:0]             chan_owner,
  output logic                   chan_gnt,
  output logic [3:0]             chan_page,
  output logic [4:0]             chan_spare,
  output logic [4:0]             chan_spare_next,
  input  logic                   desc_waiting,

  // Internal and decision pages of a dispatched job
  input  logic                   alloc_req,
  input  logic [1:0]             alloc_engine,
  input  logic [3:0]             alloc_entry,
  input  logic [3:0]             alloc_n,
  input  logic [9:0]             alloc_k,
  output logic                   alloc_done,
  output logic [5:0]             alloc_mask_page,

  // Free pages by bank, for the dispatch checks
  output logic [3:0][3:0]        llr_spare,
  output logic [1:0][2:0]        sum_spare,
  output logic [1:0][3:0]        dec_spare,

  // Engine page tables
  output logic [NUM_ENGINES-1:0] ipt_we,
  output logic [5:0]             ipt_index,
  output logic [5:0]             ipt_page,
  output logic [NUM_ENGINES-1:0] dpt_we,
  output logic [4:0]             dpt_index,
  output logic [3:0]             dpt_page,

  // Frees
  input  logic [NUM_ENGINES-1:0] int_free,
  input  logic                   end_valid,
  input  logic [3:0]             end_entry,

  // Counters
  input  logic                   clear_pages,
  input  logic                   clear_cycles,
  output logic [31:0]            alloc_pages,
  output logic [31:0]            alloc_cycles,
  output logic [31:0]            free_to_grant
);

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [2:0] lowest8(input logic [7:0] bits);
    lowest8 = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) lowest8 = 3'(i);
    end
  endfunction

  function automatic logic [1:0] lowest4(input logic [3:0] bits);
    lowest4 = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (bits[i]) lowest4 = 2'(i);
    end
  endfunction

  function automatic logic [3:0] count8(input logic [7:0] bits);
    count8 = 4'd0;
    for (int i = 0; i < 8; i++) begin
      count8 = count8 + 4'(bits[i]);
    end
  endfunction

  function automatic logic [2:0] count4(input logic [3:0] bits);
    count4 = 3'd0;
    for (int i = 0; i < 4; i++) begin
      count4 = count4 + 3'(bits[i]);
    end
  endfunction

  // ==========================================================================
  // Channel pool
  // ==========================================================================

  logic [CHAN_PAGES-1:0]      chan_free_q;
  logic [CHAN_PAGES-1:0][3:0] chan_owner_q;
  logic [CHAN_PAGES-1:0]      chan_take;
  logic [CHAN_PAGES-1:0]      chan_release;
  logic [CHAN_PAGES-1:0]      chan_free_next;
  logic                       chan_bank;

  // Bank 0 (u_chan0) before bank 1
  assign chan_bank = !(|chan_free_q[7:0]);
  assign chan_gnt  = chan_req && (|chan_free_q);
  assign chan_page = {chan_bank, lowest8(chan_bank ? chan_free_q[15:8] : chan_free_q[7:0])};

  always_comb begin
    for (int p = 0; p < CHAN_PAGES; p++) begin
      chan_take[p]    = chan_gnt && (chan_page == 4'(p));
      chan_release[p] = !chan_free_q[p] && end_valid && (chan_owner_q[p] == end_entry);
    end
  end

  assign chan_free_next  = (chan_free_q & ~chan_take) | chan_release;
  assign chan_spare_next = 5'(count8(chan_free_next[7:0])) + 5'(count8(chan_free_next[15:8]));

  always_ff @(posedge clk) begin
    if (rst) begin
      chan_free_q <= '1;
      chan_spare  <= 5'(CHAN_PAGES);
    end else begin
      chan_free_q <= chan_free_next;
      chan_spare  <= chan_spare_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chan_owner_q <= '0;
    end else if (chan_gnt) begin
      chan_owner_q[chan_page] <= chan_owner;
    end
  end

  // ==========================================================================
  // Job set-up
  // ==========================================================================

  typedef enum logic [1:0] {
    INT_IDLE,
    INT_LLR,
    INT_SUM,
    INT_MASK
  } int_phase_t;

  int_phase_t int_phase;
  logic [5:0] int_left;
  logic [5:0] int_index;
  logic       dec_active;
  logic [4:0] dec_left;
  logic [4:0] dec_index;
  logic [1:0] job_engine;
  logic [3:0] job_entry;
  logic [3:0] job_n;
  logic       int_gnt;
  logic       dec_gnt;
  logic [5:0] int_page;
  logic [3:0] dec_page;
  logic [5:0] sum_count;
  logic [4:0] record_pages;

  assign sum_count    = (job_n == 4'd10) ? 6'd4 : (job_n == 4'd9) ? 6'd2 : 6'd1;
  assign record_pages = 5'((11'(alloc_k) + 11'd63) >> 6);

  // ==========================================================================
  // Internal pool
  // ==========================================================================

  logic [INT_PAGES-1:0]      int_free_q;
  logic [INT_PAGES-1:0][1:0] int_owner_q;
  logic [INT_PAGES-1:0]      int_take;
  logic [INT_PAGES-1:0]      int_release;
  logic [INT_PAGES-1:0]      int_free_next;
  logic [3:0]                engine_free;
  logic [3:0]                llr_banks;
  logic [3:0]                llr_ready;
  logic [1:0]                llr_bank;
  logic [3:0][2:0]           llr_lowest;
  logic                      half;
  logic [3:0]                half_bits;

  always_comb begin
    engine_free                  = '0;
    engine_free[NUM_ENGINES-1:0] = int_free;
  end

  // LLR pages from the home memory, or from u_llr0 up for the large jobs
  always_comb begin
    case (job_n)
      4'd9:    llr_banks = 4'b0011;
      4'd10:   llr_banks = 4'b1111;
      default: llr_banks = 4'b0001 << job_engine;
    endcase
    for (int b = 0; b < 4; b++) begin
      llr_ready[b]  = llr_banks[b] && (|int_free_q[8*b +: 8]);
      llr_lowest[b] = lowest8(int_free_q[8*b +: 8]);
    end
    llr_bank = 2'd3;
    for (int b = 3; b >= 0; b--) begin
      if (llr_ready[b]) llr_bank = 2'(b);
    end
  end

  // Partial-sum pages on the engine's side, the mask page in the east half
  always_comb begin
    if (int_phase == INT_MASK) begin
      half = 1'b1;
    end else if (job_n >= 4'd9) begin
      half = 1'b0;
    end else begin
      half = job_engine[1];
    end
    half_bits = half ? int_free_q[39:36] : int_free_q[35:32];
  end

  always_comb begin
    if (int_phase == INT_LLR) begin
      int_gnt  = |llr_ready;
      int_page = {1'b0, llr_bank, llr_lowest[llr_bank]};
    end else begin
      int_gnt  = (int_phase != INT_IDLE) && (|half_bits);
      int_page = {3'b100, half, lowest4(half_bits)};
    end
  end

  always_comb begin
    for (int p = 0; p < INT_PAGES; p++) begin
      int_take[p]    = int_gnt && (int_page == 6'(p));
      int_release[p] = !int_free_q[p] && engine_free[int_owner_q[p]];
    end
  end

  assign int_free_next = (int_free_q & ~int_take) | int_release;

  always_ff @(posedge clk) begin
    if (rst) begin
      int_free_q <= '1;
    end else begin
      int_free_q <= int_free_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      int_owner_q <= '0;
    end else if (int_gnt) begin
      int_owner_q[int_page] <= job_engine;
    end
  end

  // Internal sequence: LLR pages, partial-sum pages, then the N = 1024 mask
  always_ff @(posedge clk) begin
    if (rst) begin
      int_phase <= INT_IDLE;
      int_left  <= '0;
      int_index <= '0;
    end else if (alloc_req) begin
      int_phase <= INT_LLR;
      int_left  <= 6'd1 << (alloc_n - 4'd5);
      int_index <= '0;
    end else if (int_gnt) begin
      if (int_left != 6'd1) begin
        int_left  <= int_left - 6'd1;
        int_index <= int_index + 6'd1;
      end else if (int_phase == INT_LLR) begin
        int_phase <= INT_SUM;
        int_left  <= sum_count;
        int_index <= 6'd32;
      end else if (int_phase == INT_SUM && job_n == 4'd10) begin
        int_phase <= INT_MASK;
        int_left  <= 6'd1;
        int_index <= 6'd36;
      end else begin
        int_phase <= INT_IDLE;
      end
    end
  end

  // ==========================================================================
  // Decision pool
  // ==========================================================================

  logic [DEC_PAGES-1:0]      dec_free_q;
  logic [DEC_PAGES-1:0][3:0] dec_owner_q;
  logic [DEC_PAGES-1:0]      dec_take;
  logic [DEC_PAGES-1:0]      dec_release;
  logic [DEC_PAGES-1:0]      dec_free_next;
  logic [1:0]                dec_banks;
  logic [1:0]                dec_ready;
  logic                      dec_bank;

  // Own side's memory for the small jobs, u_dec0 then u_dec1 for the large
  assign dec_banks = (job_n >= 4'd9) ? 2'b11 : (job_engine[1] ? 2'b10 : 2'b01);
  assign dec_ready = dec_banks & {|dec_free_q[15:8], |dec_free_q[7:0]};
  assign dec_bank  = !dec_ready[0];
  assign dec_gnt   = dec_active && (|dec_ready);
  assign dec_page  = {dec_bank, lowest8(dec_bank ? dec_free_q[15:8] : dec_free_q[7:0])};

  always_comb begin
    for (int p = 0; p < DEC_PAGES; p++) begin
      dec_take[p]    = dec_gnt && (dec_page == 4'(p));
      dec_release[p] = !dec_free_q[p] && end_valid && (dec_owner_q[p] == end_entry);
    end
  end

  assign dec_free_next = (dec_free_q & ~dec_take) | dec_release;

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_free_q <= '1;
    end else begin
      dec_free_q <= dec_free_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_owner_q <= '0;
    end else if (dec_gnt) begin
      dec_owner_q[dec_page] <= job_entry;
    end
  end

  // Decision sequence: the mask page (N <= 512) and the record pages
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_active <= 1'b0;
      dec_left   <= '0;
      dec_index  <= '0;
    end else if (alloc_req) begin
      dec_active <= 1'b1;
      if (alloc_n == 4'd10) begin
        dec_left  <= record_pages;
        dec_index <= 5'd1;
      end else begin
        dec_left  <= record_pages + 5'd1;
        dec_index <= 5'd0;
      end
    end else if (dec_gnt) begin
      dec_left  <= dec_left - 5'd1;
      dec_index <= dec_index + 5'd1;
      if (dec_left == 5'd1) begin
        dec_active <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Job record and page-table writes
  // ==========================================================================

  logic int_busy;
  logic int_last;
  logic dec_last;

  assign int_busy = (int_phase != INT_IDLE);
  assign int_last = !int_busy || (int_gnt && int_left == 6'd1 &&
                    (int_phase == INT_MASK || (int_phase == INT_SUM && job_n != 4'd10)));
  assign dec_last = !dec_active || (dec_gnt && dec_left == 5'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      job_engine <= '0;
      job_entry  <= '0;
      job_n      <= '0;
    end else if (alloc_req) begin
      job_engine <= alloc_engine;
      job_entry  <= alloc_entry;
      job_n      <= alloc_n;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_done      <= 1'b0;
      alloc_mask_page <= '0;
    end else begin
      alloc_done <= (int_busy || dec_active) && int_last && dec_last;
      if (int_gnt && int_phase == INT_MASK) begin
        alloc_mask_page <= int_page;
      end else if (dec_gnt && dec_index == 5'd0) begin
        alloc_mask_page <= {2'b00, dec_page};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ipt_we    <= '0;
      ipt_index <= '0;
      ipt_page  <= '0;
      dpt_we    <= '0;
      dpt_index <= '0;
      dpt_page  <= '0;
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        ipt_we[e] <= int_gnt && (job_engine == 2'(e));
        dpt_we[e] <= dec_gnt && (job_engine == 2'(e));
      end
      ipt_index <= int_index;
      ipt_page  <= int_page;
      dpt_index <= dec_index;
      dpt_page  <= dec_page;
    end
  end

  // ==========================================================================
  // Free pages by bank
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 4; b++) begin
        llr_spare[b] <= 4'd8;
      end
      sum_spare <= {3'd4, 3'd4};
      dec_spare <= {4'd8, 4'd8};
    end else begin
      for (int b = 0; b < 4; b++) begin
        llr_spare[b] <= count8(int_free_next[8*b +: 8]);
      end
      sum_spare[0] <= count4(int_free_next[35:32]);
      sum_spare[1] <= count4(int_free_next[39:36]);
      dec_spare[0] <= count8(dec_free_next[7:0]);
      dec_spare[1] <= count8(dec_free_next[15:8]);
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [1:0]  pages_step;
  logic [1:0]  cycles_step;
  logic        free_timer_on;
  logic [31:0] free_timer;

  assign pages_step  = 2'(chan_gnt) + 2'(int_gnt) + 2'(dec_gnt);
  assign cycles_step = 2'(chan_req) + 2'(int_busy) + 2'(dec_active);

  always_ff @(posedge clk) begin
    if (rst || clear_pages) begin
      alloc_pages <= '0;
    end else begin
      alloc_pages <= alloc_pages + 32'(pages_step);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear_cycles) begin
      alloc_cycles <= '0;
    end else begin
      alloc_cycles <= alloc_cycles + 32'(cycles_step);
    end
  end

  // Free-to-grant time, started by a channel free that a waiting descriptor sees
  always_ff @(posedge clk) begin
    if (rst) begin
      free_timer_on <= 1'b0;
      free_timer    <= '0;
      free_to_grant <= '0;
    end else if ((|chan_release) && desc_waiting) begin
      free_timer_on <= 1'b1;
      free_timer    <= 32'd1;
    end else if (free_timer_on && chan_gnt) begin
      free_timer_on <= 1'b0;
      free_to_grant <= free_timer;
    end else if (free_timer_on) begin
      free_timer <= free_timer + 32'd1;
    end
  end

endmodule
