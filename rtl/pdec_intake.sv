// ============================================================================
// pdec_intake.sv : descriptor checks and LLR beats into channel pages
// ============================================================================

module pdec_intake
  import pdec_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // Descriptor port
  input  logic                  job_valid,
  output logic                  job_ready,
  input  logic [63:0]           job_data,

  // LLR port
  input  logic                  llr_valid,
  output logic                  llr_ready,
  input  logic [63:0]           llr_data,
  input  logic [7:0]            llr_tag,

  // Job table
  input  logic [3:0]            free_entry_next,
  input  logic                  entry_spare_next,
  output logic                  new_valid,
  output logic [3:0]            new_entry,
  output logic [7:0]            new_tag,
  output logic [3:0]            new_n,
  output logic [9:0]            new_k,
  output logic                  new_crc11,
  output logic [13:0]           new_e,
  output logic [DEADLINE_W-1:0] new_dline,
  output logic [2:0]            new_error,
  input  logic [JOBS-1:0][7:0]  table_tag,
  input  logic [JOBS-1:0][3:0]  table_n,
  input  logic [JOBS-1:0][2:0]  table_error,
  input  logic [JOBS-1:0][15:0] table_chan_pages,
  output logic                  beats_valid,
  output logic [3:0]            beats_entry,
  output logic [15:0]           dropped_beats,

  // Channel pages
  input  logic [4:0]            chan_spare,
  input  logic [4:0]            chan_spare_next,
  output logic                  chan_req,
  output logic [3:0]            chan_owner,
  output logic [1:0]            chan_slot,
  input  logic                  chan_gnt,
  output logic                  desc_waiting,

  // Channel memory writes
  output logic                  ink_req,
  output logic                  ink_mem,
  output logic [7:0]            ink_row,
  output logic [63:0]           ink_wdata,
  input  logic                  ink_gnt
);

  // ==========================================================================
  // Descriptor register
  // ==========================================================================

  // Every check reads the registered copy, so that no path runs from the
  // port into the job table. The data is held by the source until the
  // transfer, which makes the copy equal to job_data in the transfer cycle.
  logic [63:0] desc_q;
  logic        desc_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_q       <= '0;
      desc_valid_q <= 1'b0;
    end else begin
      desc_q       <= job_data;
      desc_valid_q <= job_valid && !job_ready;
    end
  end

  // ==========================================================================
  // Descriptor checks
  // ==========================================================================

  logic [3:0]  desc_n;
  logic [9:0]  desc_k;
  logic        desc_crc11;
  logic [13:0] desc_e;
  logic [10:0] desc_size;
  logic [10:0] desc_length;
  logic [2:0]  desc_error;
  logic [2:0]  desc_pages;

  assign desc_n      = desc_q[DESC_N_LSB +: 4];
  assign desc_k      = desc_q[DESC_K_LSB +: 10];
  assign desc_crc11  = desc_q[DESC_CRC11_BIT];
  assign desc_e      = desc_q[DESC_E_LSB +: 14];
  assign desc_size   = 11'(desc_k) + (desc_crc11 ? 11'd0 : 11'd3);
  assign desc_length = 11'd1 << desc_n[3:0];

  // The first failing check gives the code
  always_comb begin
    if (desc_n < 4'd5 || desc_n > 4'd10) begin
      desc_error = 3'd1;
    end else if (desc_crc11 ? (desc_k < 10'd31) : (desc_k < 10'd18 || desc_k > 10'd25)) begin
      desc_error = 3'd2;
    end else if (desc_size > desc_length) begin
      desc_error = 3'd3;
    end else if (14'(desc_length) > desc_e && 14'(desc_size) > desc_e) begin
      desc_error = 3'd4;
    end else begin
      desc_error = 3'd0;
    end
  end

  // max(1, N / 256) channel pages for a good job, none for a refused one
  always_comb begin
    if (desc_error != 3'd0) begin
      desc_pages = 3'd0;
    end else if (desc_n == 4'd10) begin
      desc_pages = 3'd4;
    end else if (desc_n == 4'd9) begin
      desc_pages = 3'd2;
    end else begin
      desc_pages = 3'd1;
    end
  end

  // ==========================================================================
  // Acceptance and channel pages
  // ==========================================================================

  logic       accept_next;
  logic [2:0] setup_left;
  logic [2:0] setup_left_next;
  logic [3:0] accept_entry;
  logic [2:0] accept_error;

  assign setup_left_next = setup_left - 3'(chan_gnt);

  // Decided a cycle ahead, so job_ready is high only in the transfer cycle.
  // A descriptor that waits for pages sees a free in this cycle through
  // chan_spare_next and is taken in the next.
  assign accept_next = desc_valid_q && !job_ready && setup_left_next == 3'd0 &&
                       entry_spare_next && 5'(desc_pages) <= chan_spare_next;

  assign desc_waiting = desc_valid_q && !job_ready && desc_error == 3'd0 &&
                        5'(desc_pages) > chan_spare;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_ready    <= 1'b0;
      accept_entry <= '0;
      accept_error <= '0;
      setup_left   <= '0;
      chan_slot    <= '0;
    end else begin
      job_ready <= accept_next;
      if (accept_next) begin
        accept_entry <= free_entry_next;
        accept_error <= desc_error;
        setup_left   <= desc_pages;
        chan_slot    <= '0;
      end else begin
        setup_left <= setup_left_next;
        chan_slot  <= chan_slot + 2'(chan_gnt);
      end
    end
  end

  assign chan_req   = setup_left != 3'd0;
  assign chan_owner = accept_entry;

  assign new_valid = job_ready;
  assign new_entry = accept_entry;
  assign new_tag   = desc_q[DESC_TAG_LSB +: 8];
  assign new_n     = desc_n;
  assign new_k     = desc_k;
  assign new_crc11 = desc_crc11;
  assign new_e     = desc_e;
  assign new_dline = desc_q[DESC_DLINE_LSB +: DEADLINE_W];
  assign new_error = accept_error;

  // ==========================================================================
  // Jobs waiting for beats, in descriptor order
  // ==========================================================================

  logic [JOBS-1:0][3:0] order_q;
  logic [3:0]           head;
  logic [7:0]           head_tag;
  logic [3:0]           head_n;
  logic                 head_good;
  logic [3:0]           order_wr;
  logic [3:0]           order_rd;
  logic [4:0]           order_count;
  logic [4:0]           order_count_next;
  logic [11:0]          beat_index;
  logic [11:0]          beat_last_index;
  logic                 beat_take;
  logic                 beat_match;
  logic                 beat_keep;
  logic                 beat_last;

  // The job's table entry is written in the cycle it is taken, before its
  // first beat can arrive
  assign head            = order_q[order_rd];
  assign head_tag        = table_tag[head];
  assign head_n          = table_n[head];
  assign head_good       = table_error[head] == 3'd0;
  assign beat_take       = llr_valid && llr_ready;
  assign beat_match      = llr_tag == head_tag;
  assign beat_keep       = beat_take && beat_match;
  assign beat_last_index = 12'hFFF >> (4'd15 - head_n);
  assign beat_last       = beat_index == beat_last_index;

  assign order_count_next = order_count + 5'(job_ready) - 5'(beat_keep && beat_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      order_q <= '0;
    end else if (job_ready) begin
      order_q[order_wr] <= accept_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_wr    <= '0;
      order_rd    <= '0;
      order_count <= '0;
      beat_index  <= '0;
    end else begin
      order_count <= order_count_next;
      if (job_ready) begin
        order_wr <= order_wr + 4'd1;
      end
      if (beat_keep) begin
        if (beat_last) begin
          order_rd   <= order_rd + 4'd1;
          beat_index <= '0;
        end else begin
          beat_index <= beat_index + 12'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Beat buffer
  // ==========================================================================

  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  entry;
    logic [6:0]  index;
    logic        good;
    logic        last;
  } beat_t;

  beat_t [1:0] buffer_q;
  beat_t       beat_in;
  beat_t       beat_out;
  logic        buffer_wr;
  logic        buffer_rd;
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic [1:0]  buffer_count_held;
  logic [4:0]  order_count_held;
  logic        buffer_pop;
  logic        ready_kept;
  logic        ready_other;

  // An LLR of -128 is taken as -127
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      beat_in.data[8*k +: 8] = (llr_data[8*k +: 8] == 8'h80) ? 8'h81 : llr_data[8*k +: 8];
    end
    beat_in.entry = head;
    beat_in.index = beat_index[6:0];
    beat_in.good  = head_good;
    beat_in.last  = beat_last;
  end

  assign beat_out          = buffer_q[buffer_rd];
  assign buffer_count_next = buffer_count + 2'(beat_keep) - 2'(buffer_pop);

  // A beat of another tag is also written, into the slot at buffer_wr, which
  // is free whenever llr_ready is high. The pointer does not move, so the beat
  // is lost, and the tag compare stays off the enable of the buffer.
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_q <= '0;
    end else if (beat_take) begin
      buffer_q[buffer_wr] <= beat_in;
    end
  end

  // Registered ready: room for one more beat and a job waiting for it. Both
  // outcomes of the tag compare are formed ahead, so the late port input only
  // selects between them.
  assign order_count_held  = order_count + 5'(job_ready);
  assign buffer_count_held = buffer_count - 2'(buffer_pop);
  assign ready_kept        = order_count_held != 5'(beat_last) && buffer_count_held != 2'd1;
  assign ready_other       = order_count_held != 5'd0 && buffer_count_held != 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_wr    <= 1'b0;
      buffer_rd    <= 1'b0;
      buffer_count <= '0;
      llr_ready    <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      llr_ready    <= beat_keep ? ready_kept : ready_other;
      if (beat_keep) begin
        buffer_wr <= !buffer_wr;
      end
      if (buffer_pop) begin
        buffer_rd <= !buffer_rd;
      end
    end
  end

  // ==========================================================================
  // Dropped beats
  // ==========================================================================

  logic beat_dropped;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_dropped  <= 1'b0;
      dropped_beats <= '0;
    end else begin
      beat_dropped <= beat_take && !beat_match;
      if (beat_dropped && dropped_beats != 16'hFFFF) begin
        dropped_beats <= dropped_beats + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Channel page writes
  // ==========================================================================

  logic       write_free;
  logic       write_last;
  logic [3:0] write_entry;
  logic [3:0] beat_page;

  // A refused job's beat leaves only when no write is pending, so that the
  // end of two jobs never falls in one cycle
  assign write_free = !ink_req || ink_gnt;
  assign buffer_pop = buffer_count != 2'd0 && write_free && (beat_out.good || !ink_req);
  assign beat_page  = table_chan_pages[beat_out.entry][4*beat_out.index[6:5] +: 4];

  always_ff @(posedge clk) begin
    if (rst) begin
      ink_req     <= 1'b0;
      ink_mem     <= 1'b0;
      ink_row     <= '0;
      ink_wdata   <= '0;
      write_last  <= 1'b0;
      write_entry <= '0;
    end else if (write_free) begin
      ink_req <= buffer_pop && beat_out.good;
      if (buffer_pop) begin
        ink_mem     <= beat_page[3];
        ink_row     <= {beat_page[2:0], beat_out.index[4:0]};
        ink_wdata   <= beat_out.data;
        write_last  <= beat_out.last;
        write_entry <= beat_out.entry;
      end
    end
  end

  // A good job is complete once its last row is written
  always_ff @(posedge clk) begin
    if (rst) begin
      beats_valid <= 1'b0;
      beats_entry <= '0;
    end else begin
      beats_valid <= 1'b0;
      if (ink_req && ink_gnt && write_last) begin
        beats_valid <= 1'b1;
        beats_entry <= write_entry;
      end else if (buffer_pop && !beat_out.good && beat_out.last) begin
        beats_valid <= 1'b1;
        beats_entry <= beat_out.entry;
      end
    end
  end

endmodule
