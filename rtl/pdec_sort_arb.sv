// ============================================================================
// pdec_sort_arb.sv : engine requests onto the two sorters
// ============================================================================

module pdec_sort_arb
  import pdec_pkg::*;
#(
  parameter int ENGINES = NUM_ENGINES
) (
  input  logic                                      clk,
  input  logic                                      rst,

  input  logic [ENGINES-1:0]                        srt_req,
  input  logic [ENGINES-1:0][2*SLOTS*METRIC_W-1:0]  srt_metric,
  output logic [ENGINES-1:0]                        srt_gnt,
  output logic [ENGINES-1:0]                        srt_rvalid,
  output logic [ENGINES-1:0][4*SLOTS-1:0]           srt_index
);

  localparam int ENGINE_W = $clog2(ENGINES);
  localparam int LATENCY  = 5;

  // ==========================================================================
  // Round-robin grant of two
  // ==========================================================================

  // Requests above the last engine served come first. The doubled vector puts
  // them below the rest, so its two lowest set bits are the two grants.
  logic [ENGINE_W-1:0]     last_q;
  logic [ENGINES-1:0]      above_last;
  logic [2*ENGINES-1:0]    ordered;
  logic [2*ENGINES-1:0]    first_pick;
  logic [2*ENGINES-1:0]    rest;
  logic [2*ENGINES-1:0]    second_pick;
  logic [ENGINES-1:0]      grant [2];

  always_comb begin
    for (int e = 0; e < ENGINES; e++) above_last[e] = e > int'(last_q);
    ordered     = {srt_req & ~above_last, srt_req & above_last};
    first_pick  = ordered & (~ordered + 1'b1);
    rest        = ordered & ~first_pick;
    second_pick = rest & (~rest + 1'b1);
    grant[0]    = first_pick[ENGINES-1:0] | first_pick[2*ENGINES-1:ENGINES];
    grant[1]    = second_pick[ENGINES-1:0] | second_pick[2*ENGINES-1:ENGINES];
  end

  assign srt_gnt = grant[0] | grant[1];

  function automatic logic [ENGINE_W-1:0] encode(logic [ENGINES-1:0] onehot);
    encode = '0;
    for (int e = 0; e < ENGINES; e++) encode |= ENGINE_W'(e) & {ENGINE_W{onehot[e]}};
  endfunction

  always_ff @(posedge clk) begin
    if (rst)            last_q <= ENGINE_W'(ENGINES - 1);
    else if (|grant[1]) last_q <= encode(grant[1]);
    else if (|grant[0]) last_q <= encode(grant[0]);
  end

  // ==========================================================================
  // Sorters and return
  // ==========================================================================

  logic [2*SLOTS*METRIC_W-1:0]            sort_metric [2];
  logic [1:0]                             sort_valid;
  logic [4*SLOTS-1:0]                     sort_index  [2];
  logic [1:0][LATENCY-1:0][ENGINE_W-1:0]  owner_q;

  for (genvar sorter = 0; sorter < 2; sorter++) begin : g_sorter
    always_comb begin
      sort_metric[sorter] = '0;
      for (int e = 0; e < ENGINES; e++) begin
        sort_metric[sorter] |= srt_metric[e] & {2*SLOTS*METRIC_W{grant[sorter][e]}};
      end
    end

    // Engine of each sort in flight, beside the sorter's own valid
    always_ff @(posedge clk) begin
      owner_q[sorter][0] <= encode(grant[sorter]);
      for (int stage = 1; stage < LATENCY; stage++) begin
        owner_q[sorter][stage] <= owner_q[sorter][stage-1];
      end
    end
  end

  pdec_sorter u_sorter0 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (|grant[0]),
    .in_metric (sort_metric[0]),
    .out_valid (sort_valid[0]),
    .out_index (sort_index[0])
  );

  pdec_sorter u_sorter1 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (|grant[1]),
    .in_metric (sort_metric[1]),
    .out_valid (sort_valid[1]),
    .out_index (sort_index[1])
  );

  // The two sorters never finish for the same engine in one cycle, because
  // an engine takes at most one grant a cycle
  for (genvar e = 0; e < ENGINES; e++) begin : g_return
    logic [1:0] mine;
    assign mine[0]       = sort_valid[0] && owner_q[0][LATENCY-1] == ENGINE_W'(e);
    assign mine[1]       = sort_valid[1] && owner_q[1][LATENCY-1] == ENGINE_W'(e);
    assign srt_rvalid[e] = |mine;
    assign srt_index[e]  = mine[1] ? sort_index[1] : sort_index[0];
  end

endmodule
