// ============================================================================
// pdec_engine_pages.sv : engine internal and decision page tables
// ============================================================================

module pdec_engine_pages #(
  parameter int ENGINE = 0
) (
  input  logic        clk,

  input  logic        ipt_we,
  input  logic [5:0]  ipt_index,
  input  logic [5:0]  ipt_page,
  input  logic        dpt_we,
  input  logic [4:0]  dpt_index,
  input  logic [3:0]  dpt_page,

  input  logic [5:0]  read_index,
  output logic [5:0]  read_page,
  input  logic [5:0]  write_index,
  output logic [5:0]  write_page,
  output logic [5:0]  mask_page,
  input  logic [4:0]  record_index,
  output logic [3:0]  record_page,
  output logic [67:0] dec_pages
);

  // Engine 0 takes every size. The others run N <= 256 alone, which needs
  // LLR pages 0-7, partial-sum page 32 and decision pages 0-4.
  localparam bit LARGE       = (ENGINE == 0);
  localparam int INT_ENTRIES = LARGE ? 37 : 9;
  localparam int DEC_ENTRIES = LARGE ? 17 : 5;

  // ==========================================================================
  // Index to entry
  // ==========================================================================

  function automatic int int_entry(input logic [5:0] index);
    if (LARGE) begin
      int_entry = int'(index);
    end else begin
      int_entry = index[5] ? 8 : int'(index[2:0]);
    end
  endfunction

  function automatic bit int_legal(input logic [5:0] index);
    if (LARGE) begin
      int_legal = index <= 6'd36;
    end else begin
      int_legal = (index <= 6'd7) || (index == 6'd32);
    end
  endfunction

  // ==========================================================================
  // Tables
  // ==========================================================================

  logic [INT_ENTRIES-1:0][5:0] int_table;
  logic [DEC_ENTRIES-1:0][3:0] dec_table;

  always_ff @(posedge clk) begin
    if (ipt_we && int_legal(ipt_index)) begin
      int_table[int_entry(ipt_index)] <= ipt_page;
    end
    for (int e = 0; e < DEC_ENTRIES; e++) begin
      if (dpt_we && (int'(dpt_index) == e)) begin
        dec_table[e] <= dpt_page;
      end
    end
  end

  // ==========================================================================
  // Lookups
  // ==========================================================================

  always_comb begin
    read_page  = '0;
    write_page = '0;
    for (int e = 0; e < INT_ENTRIES; e++) begin
      if (int_entry(read_index) == e) begin
        read_page  = int_table[e];
      end
      if (int_entry(write_index) == e) begin
        write_page = int_table[e];
      end
    end
  end

  always_comb begin
    record_page = '0;
    for (int e = 0; e < DEC_ENTRIES; e++) begin
      if (int'(record_index) == e) begin
        record_page = dec_table[e];
      end
    end
  end

  always_comb begin
    dec_pages = '0;
    for (int e = 0; e < DEC_ENTRIES; e++) begin
      dec_pages[4*e +: 4] = dec_table[e];
    end
  end

  assign mask_page = int_table[INT_ENTRIES-1];

endmodule
