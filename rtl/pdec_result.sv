// ============================================================================
// pdec_result.sv : path selection, traceback and result port
// ============================================================================

module pdec_result
  import pdec_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  // Decoded jobs
  input  logic [NUM_ENGINES-1:0]       fin_valid,
  output logic [NUM_ENGINES-1:0]       fin_ack,
  input  logic [NUM_ENGINES-1:0][3:0]  fin_entry,
  input  logic [NUM_ENGINES-1:0][7:0]  fin_tag,
  input  logic [NUM_ENGINES-1:0][9:0]  fin_k,
  input  logic [NUM_ENGINES-1:0]       fin_crc11,
  input  logic [NUM_ENGINES-1:0][95:0] fin_metric,
  input  logic [NUM_ENGINES-1:0][7:0]  fin_pass,
  input  logic [NUM_ENGINES-1:0][67:0] fin_dec_pages,

  // Status-only jobs
  input  logic                         drain_valid,
  input  logic [3:0]                   drain_entry,
  input  logic [JOBS-1:0][7:0]         table_tag,
  input  logic [JOBS-1:0][2:0]         table_error,

  // Decision records
  output logic                         rsd_req,
  output logic                         rsd_mem,
  output logic [7:0]                   rsd_row,
  input  logic                         rsd_gnt,
  input  logic                         rsd_rvalid,
  input  logic [63:0]                  rsd_rdata,

  // Result port
  output logic                         res_valid,
  input  logic                         res_ready,
  output logic [31:0]                  res_data,
  output logic                         res_last,

  // End of a job
  output logic                         end_valid,
  output logic [3:0]                   end_entry,

  // Counters
  output logic [31:0]                  jobs_done,
  output logic [31:0]                  jobs_refused
);

  // ==========================================================================
  // Completion order
  // ==========================================================================

  typedef struct packed {
    logic       drained;
    logic [3:0] id;
  } order_t;

  order_t [JOBS-1:0]      order_q;
  order_t                 head;
  logic [1:0]             head_engine;
  logic [3:0]             order_wr;
  logic [3:0]             order_rd;
  logic [4:0]             order_count;
  logic [NUM_ENGINES-1:0] fin_seen;
  logic [NUM_ENGINES-1:0] fin_rise;
  logic                   take;

  assign fin_rise    = fin_valid & ~fin_seen;
  assign head        = order_q[order_rd];
  assign head_engine = head.id[1:0];

  // A drained job before a decoded one, then the lower engine first
  always_ff @(posedge clk) begin
    if (rst) begin
      order_q     <= '0;
      order_wr    <= '0;
      order_rd    <= '0;
      order_count <= '0;
      fin_seen    <= '0;
    end else begin
      logic [3:0] slot;
      logic [4:0] pushed;
      slot   = order_wr;
      pushed = '0;
      if (drain_valid) begin
        order_q[slot] <= '{drained: 1'b1, id: drain_entry};
        slot   = slot + 4'd1;
        pushed = pushed + 5'd1;
      end
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (fin_rise[e]) begin
          order_q[slot] <= '{drained: 1'b0, id: 4'(e)};
          slot   = slot + 4'd1;
          pushed = pushed + 5'd1;
        end
      end
      order_wr    <= slot;
      order_count <= order_count + pushed - 5'(take);
      if (take) begin
        order_rd <= order_rd + 4'd1;
      end
      fin_seen <= fin_valid;
    end
  end

  // ==========================================================================
  // Job under way
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    TRACE,
    LOAD,
    WORD,
    SEND,
    FINAL
  } state_t;

  state_t      state;
  logic [3:0]  job_entry;
  logic [7:0]  job_tag;
  logic [9:0]  job_k;
  logic [9:0]  job_a;
  logic        job_error;
  logic [95:0] job_metric;
  logic [7:0]  job_pass;
  logic [67:0] job_pages;
  logic [8:0]  top_pair;
  logic [3:0]  scan_count;
  logic [2:0]  scan_slot;
  logic [12:0] best_key;
  logic [2:0]  best_slot;
  logic [12:0] scan_key;
  logic        trace_done;
  logic        status_sent;
  logic [4:0]  word_index;
  logic [4:0]  word_last;
  logic        out_free;

  assign take      = state == IDLE && order_count != 5'd0;
  assign out_free  = !res_valid || res_ready;
  assign scan_slot = scan_count[2:0];
  assign scan_key  = {!job_pass[scan_slot], job_metric[12*scan_slot +: 12]};
  assign word_last = 5'((11'(job_a) + 11'd31) >> 5) - 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      fin_ack <= '0;
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        fin_ack[e] <= take && !head.drained && head.id == 4'(e);
      end
    end
  end

  // Job copy, which releases the engine
  always_ff @(posedge clk) begin
    if (rst) begin
      job_entry  <= '0;
      job_tag    <= '0;
      job_k      <= '0;
      job_a      <= '0;
      job_error  <= 1'b0;
      job_metric <= '0;
      job_pass   <= '0;
      job_pages  <= '0;
      top_pair   <= 9'h1FF;
    end else if (take) begin
      job_error <= head.drained;
      if (head.drained) begin
        job_entry <= head.id;
      end else begin
        job_entry  <= fin_entry[head_engine];
        job_tag    <= fin_tag[head_engine];
        job_k      <= fin_k[head_engine];
        job_a      <= fin_k[head_engine] - (fin_crc11[head_engine] ? 10'd11 : 10'd6);
        job_metric <= fin_metric[head_engine];
        job_pass   <= fin_pass[head_engine];
        job_pages  <= fin_dec_pages[head_engine];
        top_pair   <= 9'((fin_k[head_engine] - 10'd1) >> 1);
      end
    end
  end

  // Lowest metric among passing slots, else among all, lower slot on ties
  always_ff @(posedge clk) begin
    if (rst || state == IDLE) begin
      scan_count <= '0;
      best_key   <= '0;
      best_slot  <= '0;
    end else if (state == SELECT && !scan_count[3]) begin
      scan_count <= scan_count + 4'd1;
      if (scan_count == 4'd0 || scan_key < best_key) begin
        best_key  <= scan_key;
        best_slot <= scan_slot;
      end
    end
  end

  // ==========================================================================
  // Traceback, two records a row from record K - 1 down
  // ==========================================================================

  // The first pass runs from record K - 1 to 0 and keeps the path's slot at
  // the top record of every payload word. Each word is then traced again
  // from its own top record, so that the words leave in order without a
  // buffer of the whole payload.
  logic             run_init;
  logic [8:0]       run_first;
  logic [8:0]       run_end;
  logic [2:0]       run_slot;
  logic [8:0]       word_top;
  logic [8:0]       read_pair;
  logic             read_more;
  logic [8:0]       trace_pair;
  logic             pair_top;
  logic             pair_low_in;
  logic             pair_high_in;
  logic             run_init_next;
  logic             run_init_q;
  logic             tracing_next;
  logic             tracing_on;
  logic [2:0]       trace_slot;
  logic             tracing;
  logic [31:0][2:0] word_slot;
  logic [31:0]      record_low;
  logic [31:0]      record_high;
  logic             high_valid;
  logic [7:0]       decided_low;
  logic [7:0]       decided_high;
  logic [2:0]       high_parent;
  logic [2:0]       low_parent;
  logic             bit_low;
  logic             bit_high;
  logic [3:0]       field;
  logic [31:0]      word_bits;
  logic [31:0]      word_next;
  logic [3:0]       page;

  assign word_top  = {word_index, 4'hF};
  assign run_init  = run_init_q;
  assign run_first = state == SELECT || word_top > top_pair ? top_pair : word_top;
  assign run_slot  = state == SELECT ? best_slot : word_slot[word_index];
  assign tracing   = tracing_on && rsd_rvalid;

  assign page        = job_pages[4 * (5'd1 + 5'(read_pair[8:5])) +: 4];
  assign record_low  = rsd_rdata[31:0];
  assign record_high = rsd_rdata[63:32];

  // The top row holds one record when K is odd
  assign high_valid   = !pair_top || !job_k[0];
  assign high_parent  = high_valid ? record_high[8 + 3*trace_slot +: 3] : trace_slot;
  assign decided_low  = record_low[7:0];
  assign decided_high = record_high[7:0];
  assign bit_high     = decided_high[trace_slot] && high_valid && pair_high_in;
  assign bit_low      = decided_low[high_parent] && pair_low_in;
  assign low_parent   = record_low[8 + 3*high_parent +: 3];
  assign field        = trace_pair[3:0];

  always_comb begin
    word_next               = word_bits;
    word_next[31 - 2*field] = bit_low;
    word_next[30 - 2*field] = bit_high;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsd_req   <= 1'b0;
      rsd_mem   <= 1'b0;
      rsd_row   <= '0;
      read_pair <= '0;
      read_more <= 1'b0;
      run_end   <= '0;
    end else if (run_init) begin
      read_pair <= run_first;
      read_more <= 1'b1;
      run_end   <= state == SELECT ? 9'd0 : {word_index, 4'h0};
    end else if (read_more && (!rsd_req || rsd_gnt)) begin
      rsd_req   <= 1'b1;
      rsd_mem   <= page[3];
      rsd_row   <= {page[2:0], read_pair[4:0]};
      read_pair <= read_pair - 9'd1;
      read_more <= read_pair != run_end;
    end else if (rsd_gnt) begin
      rsd_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trace_pair <= '0;
      trace_slot <= '0;
      trace_done <= 1'b0;
      word_bits  <= '0;
    end else if (run_init) begin
      trace_pair <= run_first;
      trace_slot <= run_slot;
      trace_done <= 1'b0;
      word_bits  <= '0;
    end else if (tracing) begin
      trace_pair <= trace_pair - 9'd1;
      trace_slot <= low_parent;
      trace_done <= trace_pair == run_end;
      word_bits  <= word_next;
    end
  end

  // Compares of the record pair against the top pair and the payload size,
  // taken with the pair itself. The job's K is loaded at the take, before
  // the first run starts.
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_top     <= 1'b0;
      pair_low_in  <= 1'b0;
      pair_high_in <= 1'b0;
    end else if (run_init) begin
      pair_top     <= run_first == top_pair;
      pair_low_in  <= 10'({run_first, 1'b0}) < job_a;
      pair_high_in <= 10'({run_first, 1'b1}) < job_a;
    end else if (tracing) begin
      pair_top     <= trace_pair - 9'd1 == top_pair;
      pair_low_in  <= 10'({trace_pair - 9'd1, 1'b0}) < job_a;
      pair_high_in <= 10'({trace_pair - 9'd1, 1'b1}) < job_a;
    end
  end

  // Slot at the top record of each word, from the first pass
  always_ff @(posedge clk) begin
    if (rst) begin
      word_slot <= '0;
    end else if (state == SELECT && scan_count[3]) begin
      word_slot[top_pair[8:4]] <= best_slot;
    end else if (state == TRACE && rsd_rvalid && field == 4'hF) begin
      word_slot[trace_pair[8:4]] <= trace_slot;
    end
  end

  // ==========================================================================
  // Result words and sequence
  // ==========================================================================

  // Run start and tracing come from registers of their own, decoded from the
  // next state, because the word register sits far from the state register
  always_comb begin
    run_init_next = 1'b0;
    tracing_next  = 1'b0;
    case (state)
      SELECT: begin
        run_init_next = scan_count == 4'd7;
        tracing_next  = scan_count[3];
      end
      TRACE: begin
        run_init_next = trace_done && status_sent;
        tracing_next  = !(trace_done && status_sent);
      end
      LOAD: begin
        tracing_next = 1'b1;
      end
      WORD: begin
        tracing_next = !trace_done;
      end
      SEND: begin
        run_init_next = out_free && word_index != word_last;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_init_q <= 1'b0;
      tracing_on <= 1'b0;
    end else begin
      run_init_q <= run_init_next;
      tracing_on <= tracing_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      status_sent <= 1'b0;
      word_index  <= '0;
      res_valid   <= 1'b0;
      res_data    <= '0;
      res_last    <= 1'b0;
      end_valid   <= 1'b0;
      end_entry   <= '0;
    end else begin
      end_valid <= 1'b0;
      if (res_valid && res_ready) begin
        res_valid <= 1'b0;
      end
      case (state)
        SELECT: begin
          if (scan_count[3]) state <= TRACE;
        end
        TRACE: begin
          if (!status_sent && out_free) begin
            status_sent <= 1'b1;
            res_valid   <= 1'b1;
            res_data    <= {job_tag, 4'd0, !best_key[12], 7'd0, best_key[11:0]};
            res_last    <= 1'b0;
          end
          if (trace_done && status_sent) state <= LOAD;
        end
        LOAD: begin
          state <= WORD;
        end
        WORD: begin
          if (trace_done) state <= SEND;
        end
        SEND: begin
          if (out_free) begin
            res_valid  <= 1'b1;
            res_data   <= word_bits;
            res_last   <= word_index == word_last;
            word_index <= word_index + 5'd1;
            state      <= word_index == word_last ? FINAL : LOAD;
          end
        end
        FINAL: begin
          if (res_valid && res_ready && res_last) begin
            state     <= IDLE;
            end_valid <= 1'b1;
            end_entry <= job_entry;
          end
        end
        default: begin
          status_sent <= 1'b0;
          word_index  <= '0;
          // The port is free here, so a drained job's status word goes out at once
          if (take && head.drained) begin
            state     <= FINAL;
            res_valid <= 1'b1;
            res_data  <= {table_tag[head.id], 1'b0, table_error[head.id], 20'd0};
            res_last  <= 1'b1;
          end else if (take) begin
            state <= SELECT;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      jobs_done    <= '0;
      jobs_refused <= '0;
    end else if (end_valid) begin
      jobs_done <= jobs_done + 32'd1;
      if (job_error) begin
        jobs_refused <= jobs_refused + 32'd1;
      end
    end
  end

endmodule
