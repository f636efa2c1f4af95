// ============================================================================
// pdec_fsb.sv : frozen-set builder
// ============================================================================

module pdec_fsb
  import pdec_pkg::*;
(
  input  logic           clk,
  input  logic           rst,

  // Job from the scheduler
  input  logic           build_req,
  input  logic [3:0]     build_n,
  input  logic [9:0]     build_k,
  input  logic           build_crc11,
  input  logic [13:0]    build_e,
  input  logic [5:0]     build_page,
  output logic           build_done,
  output logic           busy,

  // Reliability rows from the control unit
  input  logic           rel_write,
  input  logic [7:0]     rel_write_row,
  input  logic [63:0]    rel_write_data,

  // u_rel
  output logic           rel_ce,
  output logic           rel_we,
  output logic [7:0]     rel_addr,
  output logic [63:0]    rel_wdata,
  input  logic [63:0]    rel_rdata,

  // Mask rows into a decision page
  output logic           fsd_req,
  output logic           fsd_mem,
  output logic [7:0]     fsd_row,
  output logic [63:0]    fsd_wdata,
  input  logic           fsd_gnt,

  // Mask rows into an internal page (N = 1024)
  output logic           fsi_req,
  output logic [2:0]     fsi_mem,
  output logic [5:0]     fsi_row,
  output logic [255:0]   fsi_wdata,
  input  logic           fsi_gnt
);

  localparam int DEPTH = 4;

  // ==========================================================================
  // Sub-block interleaver, inverse of the pattern of TS 38.212 table 5.4.1.1-1
  // ==========================================================================

  function automatic logic [4:0] pattern_inverse(input logic [4:0] block);
    case (block)
      5'd3:    pattern_inverse = 5'd4;
      5'd4:    pattern_inverse = 5'd3;
      5'd9:    pattern_inverse = 5'd10;
      5'd10:   pattern_inverse = 5'd12;
      5'd11:   pattern_inverse = 5'd14;
      5'd12:   pattern_inverse = 5'd16;
      5'd13:   pattern_inverse = 5'd18;
      5'd14:   pattern_inverse = 5'd20;
      5'd15:   pattern_inverse = 5'd22;
      5'd16:   pattern_inverse = 5'd9;
      5'd17:   pattern_inverse = 5'd11;
      5'd18:   pattern_inverse = 5'd13;
      5'd19:   pattern_inverse = 5'd15;
      5'd20:   pattern_inverse = 5'd17;
      5'd21:   pattern_inverse = 5'd19;
      5'd22:   pattern_inverse = 5'd21;
      5'd27:   pattern_inverse = 5'd28;
      5'd28:   pattern_inverse = 5'd27;
      default: pattern_inverse = block;
    endcase
  endfunction

  function automatic logic [3:0] weight(input logic [9:0] position);
    weight = 4'd0;
    for (int i = 0; i < 10; i++) begin
      weight = weight + 4'(position[i]);
    end
  endfunction

  // ==========================================================================
  // Job parameters
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    WALK,
    FINISH,
    WRITE
  } state_t;

  state_t      state;
  logic [3:0]  job_n;
  logic [9:0]  job_k;
  logic        job_crc11;
  logic [13:0] job_e;
  logic [5:0]  job_page;
  logic        job_internal;
  logic [10:0] job_length;
  logic [10:0] pick_total;
  logic [10:0] info_total;
  logic        weight_pick;
  logic        puncture;
  logic        shorten;
  logic [10:0] puncture_count;
  logic [10:0] puncture_head;
  logic [12:0] head_wide;
  logic [13:0] head_narrow;

  assign job_length  = 11'd1 << job_n;
  assign head_wide   = 13'd3 * 13'(job_length) - 13'(2 * job_e);
  assign head_narrow = 14'd9 * 14'(job_length) - 14'(4 * job_e);

  always_ff @(posedge clk) begin
    if (rst) begin
      job_n     <= '0;
      job_k     <= '0;
      job_crc11 <= 1'b0;
      job_e     <= '0;
      job_page  <= '0;
    end else if (build_req) begin
      job_n     <= build_n;
      job_k     <= build_k;
      job_crc11 <= build_crc11;
      job_e     <= build_e;
      job_page  <= build_page;
    end
  end

  assign job_internal = job_n == 4'd10;

  // Parity-check bits and rate matching, worked out in SETUP
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_total     <= '0;
      info_total     <= '0;
      weight_pick    <= 1'b0;
      puncture       <= 1'b0;
      shorten        <= 1'b0;
      puncture_count <= '0;
      puncture_head  <= '0;
    end else if (state == SETUP) begin
      weight_pick    <= !job_crc11 && (15'(job_e) > 15'(job_k) + 15'd189);
      pick_total     <= 11'(job_k) + (job_crc11 ? 11'd0 : 11'd3);
      info_total     <= 11'(job_k) + 11'(!job_crc11 && (15'(job_e) > 15'(job_k) + 15'd189));
      puncture       <= 14'(job_length) > job_e && 18'(16 * job_k) <= 18'(7 * job_e);
      shorten        <= 14'(job_length) > job_e && 18'(16 * job_k) > 18'(7 * job_e);
      puncture_count <= job_length - 11'(job_e);
      if (17'(4 * job_e) >= 17'(3 * job_length)) begin
        puncture_head <= 11'((head_wide + 13'd3) >> 2);
      end else begin
        puncture_head <= 11'((head_narrow + 14'd15) >> 4);
      end
    end
  end

  // ==========================================================================
  // Reliability reads, most reliable row first
  // ==========================================================================

  logic        read_issue;
  logic [7:0]  read_row;
  logic        read_end;
  logic        read_pending;
  logic        row_valid;
  logic [63:0] row_q;
  logic [2:0]  fifo_count;
  logic        walk_stop;

  // Control writes take the memory first and hold the walk for that cycle
  assign read_issue = state == WALK && !read_end && !walk_stop && !rel_write &&
                      (3'(fifo_count) + 3'(read_pending) + 3'(row_valid)) < 3'(DEPTH);

  assign rel_ce    = rel_write || read_issue;
  assign rel_we    = rel_write;
  assign rel_addr  = rel_write ? rel_write_row : read_row;
  assign rel_wdata = rel_write_data;

  always_ff @(posedge clk) begin
    if (rst || state != WALK) begin
      read_row     <= 8'd255;
      read_end     <= 1'b0;
      read_pending <= 1'b0;
      row_valid    <= 1'b0;
      row_q        <= '0;
    end else begin
      read_pending <= read_issue;
      row_valid    <= read_pending;
      if (read_pending) begin
        row_q <= rel_rdata;
      end
      if (read_issue) begin
        read_row <= read_row - 8'd1;
        read_end <= read_row == 8'd0;
      end
    end
  end

  // ==========================================================================
  // Candidates: below N and not pre-frozen
  // ==========================================================================

  logic [3:0][9:0] row_pos;
  logic [3:0]      row_eligible;
  logic [2:0]      block_shift;

  assign block_shift = 3'(job_n - 4'd5);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [9:0] position;
      logic [4:0] block;
      logic [9:0] low_mask;
      logic [9:0] index;
      logic       frozen;

      position = row_q[16*k +: 10];
      block    = 5'(position >> block_shift);
      low_mask = ~(10'h3FF << block_shift);
      index    = (10'(pattern_inverse(block)) << block_shift) | (position & low_mask);

      if (puncture) begin
        frozen = 11'(index) < puncture_count || 11'(position) < puncture_head;
      end else if (shorten) begin
        frozen = 14'(index) >= job_e;
      end else begin
        frozen = 1'b0;
      end

      row_pos[k]      = position;
      row_eligible[k] = 11'(position) < job_length && !frozen;
    end
  end

  // ==========================================================================
  // Row queue and pick order
  // ==========================================================================

  logic [DEPTH-1:0][3:0][9:0] fifo_q;
  logic [DEPTH-1:0][3:0]      fifo_flags;
  logic [1:0]                 fifo_wr;
  logic [1:0]                 fifo_rd;
  logic                       fifo_push;
  logic                       fifo_pop;
  logic [3:0]                 head_flags;
  logic [1:0]                 head_lane;
  logic [3:0]                 head_clear;
  logic                       select;
  logic [10:0]                pick_count;

  assign fifo_push  = state == WALK && row_valid && (|row_eligible);
  assign head_flags = fifo_flags[fifo_rd];

  // Entry 4r + 3 is the most reliable of row r
  always_comb begin
    head_lane = 2'd0;
    for (int k = 0; k < 4; k++) begin
      if (head_flags[k]) head_lane = 2'(k);
    end
    head_clear = 4'b0001 << head_lane;
  end

  assign select    = state == WALK && !walk_stop && fifo_count != 3'd0;
  assign fifo_pop  = select && (head_flags & ~head_clear) == 4'd0;
  assign walk_stop = pick_count == pick_total;

  always_ff @(posedge clk) begin
    if (rst || state == SETUP) begin
      fifo_q     <= '0;
      fifo_flags <= '0;
      fifo_wr    <= '0;
      fifo_rd    <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_q[fifo_wr]     <= row_pos;
        fifo_flags[fifo_wr] <= row_eligible;
        fifo_wr             <= fifo_wr + 2'd1;
      end
      if (select) begin
        fifo_flags[fifo_rd] <= head_flags & ~head_clear;
      end
      if (fifo_pop) begin
        fifo_rd <= fifo_rd + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
    end
  end

  // ==========================================================================
  // Picks: information, parity-check and the minimum-weight candidate
  // ==========================================================================

  logic       pick_valid;
  logic [9:0] pick_pos;
  logic [3:0] pick_weight;
  logic       pick_info;
  logic [1:0] pick_parity;
  logic       pick_early;

  always_ff @(posedge clk) begin
    if (rst || state == SETUP) begin
      pick_count  <= '0;
      pick_valid  <= 1'b0;
      pick_pos    <= '0;
      pick_weight <= '0;
      pick_info   <= 1'b0;
      pick_parity <= '0;
      pick_early  <= 1'b0;
    end else begin
      pick_valid <= select;
      if (select) begin
        pick_count  <= pick_count + 11'd1;
        pick_pos    <= fifo_q[fifo_rd][head_lane];
        pick_weight <= weight(fifo_q[fifo_rd][head_lane]);
        pick_info   <= pick_count < info_total;
        pick_parity <= 2'(pick_count - info_total);
        pick_early  <= pick_count < 11'(job_k);
      end
    end
  end

  logic [1023:0]   info_map;
  logic [2:0][9:0] parity_pos;
  logic [2:0]      parity_valid;
  logic [9:0]      light_pos;
  logic [3:0]      light_weight;
  logic            map_write;
  logic [9:0]      map_pos;

  // One write port: a pick sets its bit, FINISH clears the lightest pick
  assign map_write = state == FINISH ? weight_pick : pick_valid && pick_info;
  assign map_pos   = state == FINISH ? light_pos : pick_pos;

  always_ff @(posedge clk) begin
    if (rst || state == SETUP) begin
      info_map <= '0;
    end else if (map_write) begin
      info_map[map_pos] <= state != FINISH;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state == SETUP) begin
      parity_pos   <= '0;
      parity_valid <= '0;
      light_pos    <= '0;
      light_weight <= 4'hF;
    end else if (state == FINISH) begin
      if (weight_pick) begin
        parity_pos[2]   <= light_pos;
        parity_valid[2] <= 1'b1;
      end
    end else if (pick_valid) begin
      if (!pick_info) begin
        parity_pos[pick_parity]   <= pick_pos;
        parity_valid[pick_parity] <= 1'b1;
      end
      // Earliest pick wins among equal row weights
      if (pick_early && pick_weight < light_weight) begin
        light_pos    <= pick_pos;
        light_weight <= pick_weight;
      end
    end
  end

  // ==========================================================================
  // Mask rows
  // ==========================================================================

  logic [4:0]   write_row;
  logic [4:0]   write_last;
  logic         write_req;
  logic         write_gnt;
  logic [2:0]   slice;
  logic [127:0] slice_info;
  logic [127:0] slice_parity;
  logic [255:0] slice_codes;

  assign write_last = job_internal ? 5'd7 : 5'((6'd1 << (job_n - 4'd5)) - 6'd1);
  assign write_req  = state == WRITE;
  assign write_gnt  = write_req && (job_internal ? fsi_gnt : fsd_gnt);

  // 128 codes around the row, a quarter of them for a decision-page row
  always_comb begin
    slice      = job_internal ? write_row[2:0] : write_row[4:2];
    slice_info = info_map[128*slice +: 128];
    for (int c = 0; c < 128; c++) begin
      slice_parity[c] = 1'b0;
      for (int p = 0; p < 3; p++) begin
        if (parity_valid[p] && parity_pos[p] == {slice, 7'(c)}) begin
          slice_parity[c] = 1'b1;
        end
      end
      slice_codes[2*c +: 2] = {slice_parity[c], slice_info[c]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state != WRITE) begin
      write_row <= '0;
    end else if (write_gnt) begin
      write_row <= write_row + 5'd1;
    end
  end

  // The map holds still while the rows go out, so the row data need no register
  assign fsd_wdata = slice_codes[64*write_row[1:0] +: 64];
  assign fsi_wdata = slice_codes;
  assign fsd_req   = write_req && !job_internal;
  assign fsd_mem   = job_page[3];
  assign fsd_row   = {job_page[2:0], write_row};
  assign fsi_req   = write_req && job_internal;
  assign fsi_mem   = job_page[5:3];
  assign fsi_row   = {job_page[2:0], write_row[2:0]};

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic walk_end;

  assign walk_end = walk_stop || (read_end && !read_pending && !row_valid && fifo_count == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      build_done <= 1'b0;
    end else begin
      build_done <= 1'b0;
      case (state)
        SETUP: begin
          state <= WALK;
        end
        WALK: begin
          if (walk_end) state <= FINISH;
        end
        FINISH: begin
          state <= WRITE;
        end
        WRITE: begin
          if (write_gnt && write_row == write_last) begin
            state      <= IDLE;
            build_done <= 1'b1;
          end
        end
        default: begin
          if (build_req) state <= SETUP;
        end
      endcase
    end
  end

  assign busy = state != IDLE;

endmodule
