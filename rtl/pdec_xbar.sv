// ============================================================================
// pdec_xbar.sv : memory crossbar with per-memory arbitration
// ============================================================================

module pdec_xbar
  import pdec_pkg::*;
#(
  parameter int ENGINES = NUM_ENGINES
) (
  input  logic                                  clk,
  input  logic                                  rst,

  // Engines, internal memories
  input  logic [ENGINES-1:0]                    int_req,
  input  logic [ENGINES-1:0][2:0]               int_mem,
  input  logic [ENGINES-1:0][INT_ADDR_W-1:0]    int_row,
  input  logic [ENGINES-1:0]                    int_we,
  input  logic [ENGINES-1:0][INT_ROW_W-1:0]     int_wdata,
  output logic [ENGINES-1:0]                    int_gnt,
  output logic [ENGINES-1:0]                    int_rvalid,
  output logic [ENGINES-1:0][INT_ROW_W-1:0]     int_rdata,

  // Engines, channel memories
  input  logic [ENGINES-1:0]                    chn_req,
  input  logic [ENGINES-1:0]                    chn_mem,
  input  logic [ENGINES-1:0][NARROW_A_W-1:0]    chn_row,
  output logic [ENGINES-1:0]                    chn_gnt,
  output logic [ENGINES-1:0]                    chn_rvalid,
  output logic [ENGINES-1:0][NARROW_W-1:0]      chn_rdata,

  // Engines, decision memories
  input  logic [ENGINES-1:0]                    dec_req,
  input  logic [ENGINES-1:0]                    dec_mem,
  input  logic [ENGINES-1:0][NARROW_A_W-1:0]    dec_row,
  input  logic [ENGINES-1:0]                    dec_we,
  input  logic [ENGINES-1:0][NARROW_W-1:0]      dec_wdata,
  output logic [ENGINES-1:0]                    dec_gnt,
  output logic [ENGINES-1:0]                    dec_rvalid,
  output logic [ENGINES-1:0][NARROW_W-1:0]      dec_rdata,

  // Intake
  input  logic                                  ink_req,
  input  logic                                  ink_mem,
  input  logic [NARROW_A_W-1:0]                 ink_row,
  input  logic [NARROW_W-1:0]                   ink_wdata,
  output logic                                  ink_gnt,

  // Frozen-set builder
  input  logic                                  fsd_req,
  input  logic                                  fsd_mem,
  input  logic [NARROW_A_W-1:0]                 fsd_row,
  input  logic [NARROW_W-1:0]                   fsd_wdata,
  output logic                                  fsd_gnt,
  input  logic                                  fsi_req,
  input  logic [2:0]                            fsi_mem,
  input  logic [INT_ADDR_W-1:0]                 fsi_row,
  input  logic [INT_ROW_W-1:0]                  fsi_wdata,
  output logic                                  fsi_gnt,

  // Result unit
  input  logic                                  rsd_req,
  input  logic                                  rsd_mem,
  input  logic [NARROW_A_W-1:0]                 rsd_row,
  output logic                                  rsd_gnt,
  output logic                                  rsd_rvalid,
  output logic [NARROW_W-1:0]                   rsd_rdata,

  // Internal memories u_llr0 to u_llr4
  output logic [INT_MEMS-1:0]                   llr_ce,
  output logic [INT_MEMS-1:0]                   llr_we,
  output logic [INT_MEMS-1:0][INT_ADDR_W-1:0]   llr_addr,
  output logic [INT_MEMS-1:0][INT_ROW_W-1:0]    llr_wdata,
  input  logic [INT_MEMS-1:0][INT_ROW_W-1:0]    llr_rdata,

  // Channel memories u_chan0 and u_chan1
  output logic [1:0]                            chan_ce,
  output logic [1:0]                            chan_we,
  output logic [1:0][NARROW_A_W-1:0]            chan_addr,
  output logic [1:0][NARROW_W-1:0]              chan_wdata,
  input  logic [1:0][NARROW_W-1:0]              chan_rdata,

  // Decision memories u_dec0 and u_dec1
  output logic [1:0]                            decm_ce,
  output logic [1:0]                            decm_we,
  output logic [1:0][NARROW_A_W-1:0]            decm_addr,
  output logic [1:0][NARROW_W-1:0]              decm_wdata,
  input  logic [1:0][NARROW_W-1:0]              decm_rdata
);

  localparam int ENGINE_W = $clog2(ENGINES);

  // Memory pools
  localparam int INTERNAL = 0;
  localparam int CHANNEL  = 1;
  localparam int DECISION = 2;

  // ==========================================================================
  // Reach and arbitration helpers
  // ==========================================================================

  // Reach of each engine
  function automatic logic reaches(int pool, int engine, int memory);
    case (pool)
      INTERNAL: return engine == 0 ? memory < INT_MEMS
                     : engine == 1 ? memory inside {0, 1, 4}
                     :               memory inside {2, 3, 4};
      CHANNEL:  return memory < 2;
      default:  return engine == 0 ? memory < 2 : memory == (engine == 1 ? 0 : 1);
    endcase
  endfunction

  // A memory takes turns only among the engines that reach it, numbered
  // from the lowest, so no bit of its pointer is constant
  function automatic int users(int pool, int memory);
    int count = 0;
    for (int e = 0; e < ENGINES; e++) count += int'(reaches(pool, e, memory));
    return count;
  endfunction

  function automatic int rank(int pool, int memory, int engine);
    int count = 0;
    for (int e = 0; e < engine; e++) count += int'(reaches(pool, e, memory));
    return count;
  endfunction

  // Lowest request above the last one served, else the lowest of the rest
  function automatic logic [ENGINES-1:0] round_robin(logic [ENGINES-1:0]  request,
                                                      logic [ENGINE_W-1:0] last);
    logic [ENGINES-1:0]   above;
    logic [2*ENGINES-1:0] ordered;
    logic [2*ENGINES-1:0] pick;
    for (int u = 0; u < ENGINES; u++) above[u] = u > int'(last);
    ordered = {request & ~above, request & above};
    pick    = ordered & (~ordered + 1'b1);
    return pick[ENGINES-1:0] | pick[2*ENGINES-1:ENGINES];
  endfunction

  function automatic logic [ENGINE_W-1:0] encode(logic [ENGINES-1:0] onehot);
    encode = '0;
    for (int u = 0; u < ENGINES; u++) encode |= ENGINE_W'(u) & {ENGINE_W{onehot[u]}};
  endfunction

  // ==========================================================================
  // Internal memories
  // ==========================================================================

  logic [ENGINES-1:0]                  llr_win [INT_MEMS];
  logic [INT_MEMS-1:0]                 fsi_win;
  logic [INT_MEMS-1:0][INT_ROW_W-1:0]  llr_ret_q;

  for (genvar m = 0; m < INT_MEMS; m++) begin : g_llr
    localparam int USERS  = users(INTERNAL, m);
    localparam int USER_W = USERS > 1 ? $clog2(USERS) : 1;

    logic [USERS-1:0]      request;
    logic [USERS-1:0]      pick;
    logic [USER_W-1:0]     last_q;
    logic                  write;
    logic [INT_ADDR_W-1:0] addr;
    logic [INT_ROW_W-1:0]  wdata;

    for (genvar e = 0; e < ENGINES; e++) begin : g_engine
      if (reaches(INTERNAL, e, m)) begin : g_user
        assign request[rank(INTERNAL, m, e)] = int_req[e] && int_mem[e] == 3'(m);
        assign llr_win[m][e] = pick[rank(INTERNAL, m, e)];
      end else begin : g_none
        assign llr_win[m][e] = 1'b0;
      end
    end

    // The builder comes before the engines
    assign fsi_win[m] = fsi_req && fsi_mem == 3'(m);
    assign pick       = fsi_win[m] ? '0 : USERS'(round_robin(ENGINES'(request), ENGINE_W'(last_q)));
    assign write      = fsi_win[m] || |(llr_win[m] & int_we);

    always_comb begin
      addr  = fsi_row & {INT_ADDR_W{fsi_win[m]}};
      wdata = fsi_wdata & {INT_ROW_W{fsi_win[m]}};
      for (int e = 0; e < ENGINES; e++) begin
        addr  |= int_row[e] & {INT_ADDR_W{llr_win[m][e]}};
        wdata |= int_wdata[e] & {INT_ROW_W{llr_win[m][e]}};
      end
    end

    always_ff @(posedge clk) begin
      if (rst)        last_q <= USER_W'(USERS - 1);
      else if (|pick) last_q <= USER_W'(encode(ENGINES'(pick)));
    end

    // Slice and return register beside the memory. Nothing loads on an
    // enable, because ce qualifies the slice and a client only looks at the
    // return register in the cycle after its own read.
    always_ff @(posedge clk) begin
      if (rst) llr_ce[m] <= 1'b0;
      else     llr_ce[m] <= fsi_win[m] || |request;
    end

    always_ff @(posedge clk) begin
      llr_we[m]    <= write;
      llr_addr[m]  <= addr;
      llr_wdata[m] <= wdata;
      llr_ret_q[m] <= llr_rdata[m];
    end
  end

  // ==========================================================================
  // Channel memories
  // ==========================================================================

  logic [ENGINES-1:0]        chan_win [2];
  logic [1:0]                ink_win;
  logic [1:0][NARROW_W-1:0]  chan_ret_q;

  for (genvar c = 0; c < 2; c++) begin : g_chan
    logic [ENGINES-1:0]    request;
    logic [ENGINE_W-1:0]   last_q;
    logic [NARROW_A_W-1:0] addr;

    assign request = chn_req & (c == 0 ? ~chn_mem : chn_mem);

    // The intake comes before the engines, which only read
    assign ink_win[c]  = ink_req && ink_mem == 1'(c);
    assign chan_win[c] = ink_win[c] ? '0 : round_robin(request, last_q);

    always_comb begin
      addr = ink_row & {NARROW_A_W{ink_win[c]}};
      for (int e = 0; e < ENGINES; e++) begin
        addr |= chn_row[e] & {NARROW_A_W{chan_win[c][e]}};
      end
    end

    always_ff @(posedge clk) begin
      if (rst)               last_q <= ENGINE_W'(ENGINES - 1);
      else if (|chan_win[c]) last_q <= encode(chan_win[c]);
    end

    // Slice and return register beside the memory
    always_ff @(posedge clk) begin
      if (rst) chan_ce[c] <= 1'b0;
      else     chan_ce[c] <= ink_win[c] || |request;
    end

    always_ff @(posedge clk) begin
      chan_we[c]    <= ink_win[c];
      chan_addr[c]  <= addr;
      chan_wdata[c] <= ink_wdata & {NARROW_W{ink_win[c]}};
      chan_ret_q[c] <= chan_rdata[c];
    end
  end

  // ==========================================================================
  // Decision memories
  // ==========================================================================

  logic [ENGINES-1:0]        decm_win [2];
  logic [1:0]                fsd_win;
  logic [1:0]                rsd_win;
  logic [1:0][NARROW_W-1:0]  decm_ret_q;

  for (genvar d = 0; d < 2; d++) begin : g_decm
    localparam int USERS  = users(DECISION, d);
    localparam int USER_W = USERS > 1 ? $clog2(USERS) : 1;

    logic [USERS-1:0]      request;
    logic [USERS-1:0]      pick;
    logic [USER_W-1:0]     last_q;
    logic                  write;
    logic [NARROW_A_W-1:0] addr;
    logic [NARROW_W-1:0]   wdata;

    for (genvar e = 0; e < ENGINES; e++) begin : g_engine
      if (reaches(DECISION, e, d)) begin : g_user
        assign request[rank(DECISION, d, e)] = dec_req[e] && dec_mem[e] == 1'(d);
        assign decm_win[d][e] = pick[rank(DECISION, d, e)];
      end else begin : g_none
        assign decm_win[d][e] = 1'b0;
      end
    end

    // The builder, then the result unit, come before the engines
    assign fsd_win[d] = fsd_req && fsd_mem == 1'(d);
    assign rsd_win[d] = rsd_req && rsd_mem == 1'(d) && !fsd_win[d];
    assign pick       = fsd_win[d] || rsd_win[d] ? '0
                      : USERS'(round_robin(ENGINES'(request), ENGINE_W'(last_q)));
    assign write      = fsd_win[d] || |(decm_win[d] & dec_we);

    always_comb begin
      addr  = (fsd_row & {NARROW_A_W{fsd_win[d]}}) | (rsd_row & {NARROW_A_W{rsd_win[d]}});
      wdata = fsd_wdata & {NARROW_W{fsd_win[d]}};
      for (int e = 0; e < ENGINES; e++) begin
        addr  |= dec_row[e] & {NARROW_A_W{decm_win[d][e]}};
        wdata |= dec_wdata[e] & {NARROW_W{decm_win[d][e]}};
      end
    end

    always_ff @(posedge clk) begin
      if (rst)        last_q <= USER_W'(USERS - 1);
      else if (|pick) last_q <= USER_W'(encode(ENGINES'(pick)));
    end

    // Slice and return register beside the memory
    always_ff @(posedge clk) begin
      if (rst) decm_ce[d] <= 1'b0;
      else     decm_ce[d] <= fsd_win[d] || rsd_win[d] || |request;
    end

    always_ff @(posedge clk) begin
      decm_we[d]    <= write;
      decm_addr[d]  <= addr;
      decm_wdata[d] <= wdata;
      decm_ret_q[d] <= decm_rdata[d];
    end
  end

  // ==========================================================================
  // Grants
  // ==========================================================================

  always_comb begin
    int_gnt = '0;
    chn_gnt = '0;
    dec_gnt = '0;
    for (int m = 0; m < INT_MEMS; m++) int_gnt |= llr_win[m];
    for (int c = 0; c < 2; c++)        chn_gnt |= chan_win[c];
    for (int d = 0; d < 2; d++)        dec_gnt |= decm_win[d];
  end

  assign ink_gnt = |ink_win;
  assign fsd_gnt = |fsd_win;
  assign fsi_gnt = |fsi_win;
  assign rsd_gnt = |rsd_win;

  // ==========================================================================
  // Read returns
  // ==========================================================================

  // Each reader of a memory keeps its own three-cycle delay line, and its
  // last stage selects the return register, so the return mux at the
  // client is a single AND-OR and the wire from the memory gets the cycle
  logic [ENGINES-1:0]  int_back [INT_MEMS];
  logic [ENGINES-1:0]  chn_back [2];
  logic [ENGINES-1:0]  dec_back [2];
  logic [1:0]          rsd_back;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    for (genvar m = 0; m < INT_MEMS; m++) begin : g_int
      if (reaches(INTERNAL, e, m)) begin : g_path
        logic [2:0] read_q;
        always_ff @(posedge clk) begin
          if (rst) read_q <= '0;
          else     read_q <= {read_q[1:0], llr_win[m][e] && !int_we[e]};
        end
        assign int_back[m][e] = read_q[2];
      end else begin : g_none
        assign int_back[m][e] = 1'b0;
      end
    end

    for (genvar c = 0; c < 2; c++) begin : g_chn
      logic [2:0] read_q;
      always_ff @(posedge clk) begin
        if (rst) read_q <= '0;
        else     read_q <= {read_q[1:0], chan_win[c][e]};
      end
      assign chn_back[c][e] = read_q[2];
    end

    for (genvar d = 0; d < 2; d++) begin : g_dec
      if (reaches(DECISION, e, d)) begin : g_path
        logic [2:0] read_q;
        always_ff @(posedge clk) begin
          if (rst) read_q <= '0;
          else     read_q <= {read_q[1:0], decm_win[d][e] && !dec_we[e]};
        end
        assign dec_back[d][e] = read_q[2];
      end else begin : g_none
        assign dec_back[d][e] = 1'b0;
      end
    end

    always_comb begin
      int_rvalid[e] = 1'b0;
      int_rdata[e]  = '0;
      for (int m = 0; m < INT_MEMS; m++) begin
        int_rvalid[e] |= int_back[m][e];
        int_rdata[e]  |= llr_ret_q[m] & {INT_ROW_W{int_back[m][e]}};
      end
      chn_rvalid[e] = 1'b0;
      chn_rdata[e]  = '0;
      dec_rvalid[e] = 1'b0;
      dec_rdata[e]  = '0;
      for (int k = 0; k < 2; k++) begin
        chn_rvalid[e] |= chn_back[k][e];
        chn_rdata[e]  |= chan_ret_q[k] & {NARROW_W{chn_back[k][e]}};
        dec_rvalid[e] |= dec_back[k][e];
        dec_rdata[e]  |= decm_ret_q[k] & {NARROW_W{dec_back[k][e]}};
      end
    end
  end

  for (genvar d = 0; d < 2; d++) begin : g_rsd
    logic [2:0] read_q;
    always_ff @(posedge clk) begin
      if (rst) read_q <= '0;
      else     read_q <= {read_q[1:0], rsd_win[d]};
    end
    assign rsd_back[d] = read_q[2];
  end

  assign rsd_rvalid = |rsd_back;
  assign rsd_rdata  = (decm_ret_q[0] & {NARROW_W{rsd_back[0]}})
                    | (decm_ret_q[1] & {NARROW_W{rsd_back[1]}});

  // ==========================================================================
  // Reach
  // ==========================================================================

  // Only the paths of the reach table are built, so a request outside it
  // would wait for ever. The checks start once rst has been seen at 1,
  // because a random power-up state can hold rst at 0 with a stray request
  // before the first reset. Four-state compares keep them quiet while the
  // requests are still unknown.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1) reset_seen <= 1'b1;
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_reach
    assert property (@(posedge clk) !reset_seen || rst !== 1'b0 || int_req[e] !== 1'b1 || reaches(INTERNAL, e, int'(int_mem[e])));
    assert property (@(posedge clk) !reset_seen || rst !== 1'b0 || dec_req[e] !== 1'b1 || reaches(DECISION, e, int'(dec_mem[e])));
  end

  assert property (@(posedge clk) !reset_seen || rst !== 1'b0 || fsi_req !== 1'b1 || fsi_mem < 3'(INT_MEMS));
`endif

endmodule
