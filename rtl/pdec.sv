// ============================================================================
// pdec.sv : polar decoder pool top level
// ============================================================================

module pdec
  import pdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        llr_valid,
  output logic        llr_ready,
  input  logic [63:0] llr_data,
  input  logic [7:0]  llr_tag,
  input  logic        job_valid,
  output logic        job_ready,
  input  logic [63:0] job_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,
  output logic        res_last,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int E = NUM_ENGINES;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic core_rst_n;
  logic rst;

  pdec_sync #(
    .RESET (1'b1)
  ) u_rst_sync (
    .clk       (clk),
    .rst       (1'b0),
    .scan_mode (scan_mode),
    .d         (rst_n),
    .q         (core_rst_n)
  );

  always_ff @(posedge clk) begin
    rst <= !core_rst_n;
  end

  // The chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Signals
  // ==========================================================================

  // Intake, job table and allocator
  logic                  intake_llr_ready;
  logic                  intake_job_ready;
  logic [3:0]            free_entry_next;
  logic                  entry_spare_next;
  logic                  new_valid;
  logic [3:0]            new_entry;
  logic [7:0]            new_tag;
  logic [3:0]            new_n;
  logic [9:0]            new_k;
  logic                  new_crc11;
  logic [13:0]           new_e;
  logic [DEADLINE_W-1:0] new_dline;
  logic [2:0]            new_error;
  logic                  beats_valid;
  logic [3:0]            beats_entry;
  logic [15:0]           dropped_beats;
  logic [JOBS-1:0][15:0] table_chan_pages;
  logic [JOBS-1:0][7:0]  table_tag;
  logic [JOBS-1:0][3:0]  table_n;
  logic [JOBS-1:0][2:0]  table_error;
  logic                  table_busy;
  logic [DEADLINE_W-1:0] now;
  logic [4:0]            chan_spare;
  logic [4:0]            chan_spare_next;
  logic                  chan_req;
  logic [3:0]            chan_owner;
  logic [1:0]            chan_slot;
  logic                  chan_gnt;
  logic [3:0]            chan_page;
  logic                  desc_waiting;
  logic                  alloc_req;
  logic [1:0]            alloc_engine;
  logic [3:0]            alloc_entry;
  logic [3:0]            alloc_n;
  logic [9:0]            alloc_k;
  logic                  alloc_done;
  logic [5:0]            alloc_mask_page;
  logic [3:0][3:0]       llr_spare;
  logic [1:0][2:0]       sum_spare;
  logic [1:0][3:0]       dec_spare;
  logic [31:0]           alloc_pages;
  logic [31:0]           alloc_cycles;
  logic [31:0]           free_to_grant;
  logic                  clear_pages;
  logic                  clear_cycles;

  // Builder, result unit and control
  logic        build_req;
  logic [3:0]  build_n;
  logic [9:0]  build_k;
  logic        build_crc11;
  logic [13:0] build_e;
  logic [5:0]  build_page;
  logic        build_done;
  logic        build_busy;
  logic        drain_valid;
  logic [3:0]  drain_entry;
  logic        end_valid;
  logic [3:0]  end_entry;
  logic        result_valid;
  logic [31:0] jobs_done;
  logic [31:0] jobs_refused;
  logic        rel_write;
  logic [7:0]  rel_write_row;
  logic [63:0] rel_write_data;
  logic        rel_ce;
  logic        rel_we;
  logic [7:0]  rel_addr;
  logic [63:0] rel_wdata;
  logic [63:0] rel_rdata;

  // Crossbar clients other than the engines
  logic         ink_req;
  logic         ink_mem;
  logic [7:0]   ink_row;
  logic [63:0]  ink_wdata;
  logic         ink_gnt;
  logic         fsd_req;
  logic         fsd_mem;
  logic [7:0]   fsd_row;
  logic [63:0]  fsd_wdata;
  logic         fsd_gnt;
  logic         fsi_req;
  logic [2:0]   fsi_mem;
  logic [5:0]   fsi_row;
  logic [255:0] fsi_wdata;
  logic         fsi_gnt;
  logic         rsd_req;
  logic         rsd_mem;
  logic [7:0]   rsd_row;
  logic         rsd_gnt;
  logic         rsd_rvalid;
  logic [63:0]  rsd_rdata;

  // Engines
  logic [E-1:0]        engine_clk;
  logic [E-1:0]        engine_enable;
  logic [E-1:0]        disp_valid;
  logic [3:0]          disp_entry;
  logic [7:0]          disp_tag;
  logic [3:0]          disp_n;
  logic [9:0]          disp_k;
  logic                disp_crc11;
  logic [15:0]         disp_chan_pages;
  logic [E-1:0]        ipt_we;
  logic [5:0]          ipt_index;
  logic [5:0]          ipt_page;
  logic [E-1:0]        dpt_we;
  logic [4:0]          dpt_index;
  logic [3:0]          dpt_page;
  logic [E-1:0]        start;
  logic [E-1:0]        idle;
  logic [E-1:0]        int_req;
  logic [E-1:0][2:0]   int_mem;
  logic [E-1:0][5:0]   int_row;
  logic [E-1:0]        int_we;
  logic [E-1:0][255:0] int_wdata;
  logic [E-1:0]        int_gnt;
  logic [E-1:0]        int_rvalid;
  logic [E-1:0][255:0] int_rdata;
  logic [E-1:0]        chn_req;
  logic [E-1:0]        chn_mem;
  logic [E-1:0][7:0]   chn_row;
  logic [E-1:0]        chn_gnt;
  logic [E-1:0]        chn_rvalid;
  logic [E-1:0][63:0]  chn_rdata;
  logic [E-1:0]        dec_req;
  logic [E-1:0]        dec_mem;
  logic [E-1:0][7:0]   dec_row;
  logic [E-1:0]        dec_we;
  logic [E-1:0][63:0]  dec_wdata;
  logic [E-1:0]        dec_gnt;
  logic [E-1:0]        dec_rvalid;
  logic [E-1:0][63:0]  dec_rdata;
  logic [E-1:0]        srt_req;
  logic [E-1:0][191:0] srt_metric;
  logic [E-1:0]        srt_gnt;
  logic [E-1:0]        srt_rvalid;
  logic [E-1:0][31:0]  srt_index;
  logic [E-1:0]        trip_valid;
  logic [E-1:0][4:0]   trip_cycles;
  logic [E-1:0]        int_free;
  logic [E-1:0]        fin_valid;
  logic [E-1:0]        fin_ack;
  logic [E-1:0][3:0]   fin_entry;
  logic [E-1:0][7:0]   fin_tag;
  logic [E-1:0][9:0]   fin_k;
  logic [E-1:0]        fin_crc11;
  logic [E-1:0][95:0]  fin_metric;
  logic [E-1:0][7:0]   fin_pass;
  logic [E-1:0][67:0]  fin_dec_pages;

  // Memory pins
  logic [INT_MEMS-1:0]        llr_ce;
  logic [INT_MEMS-1:0]        llr_we;
  logic [INT_MEMS-1:0][5:0]   llr_addr;
  logic [INT_MEMS-1:0][255:0] llr_wdata;
  logic [INT_MEMS-1:0][255:0] llr_rdata;
  logic [1:0]                 chan_ce;
  logic [1:0]                 chan_we;
  logic [1:0][7:0]            chan_addr;
  logic [1:0][63:0]           chan_wdata;
  logic [1:0][63:0]           chan_rdata;
  logic [1:0]                 decm_ce;
  logic [1:0]                 decm_we;
  logic [1:0][7:0]            decm_addr;
  logic [1:0][63:0]           decm_wdata;
  logic [1:0][63:0]           decm_rdata;

  // ==========================================================================
  // Handshake outputs
  // ==========================================================================

  // Held low from the first edge of a core reset, before the units clear
  assign llr_ready = intake_llr_ready && !rst;
  assign job_ready = intake_job_ready && !rst;
  assign res_valid = result_valid && !rst;

  // ==========================================================================
  // Control units
  // ==========================================================================

  pdec_ctl u_ctl (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .clk            (clk),
    .rst            (rst),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .table_busy     (table_busy),
    .build_busy     (build_busy),
    .now            (now),
    .jobs_done      (jobs_done),
    .jobs_refused   (jobs_refused),
    .alloc_pages    (alloc_pages),
    .alloc_cycles   (alloc_cycles),
    .free_to_grant  (free_to_grant),
    .dropped_beats  (dropped_beats),
    .trip_valid     (trip_valid),
    .trip_cycles    (trip_cycles),
    .clear_pages    (clear_pages),
    .clear_cycles   (clear_cycles),
    .rel_write      (rel_write),
    .rel_write_row  (rel_write_row),
    .rel_write_data (rel_write_data)
  );

  pdec_intake u_intake (
    .clk              (clk),
    .rst              (rst),
    .job_valid        (job_valid),
    .job_ready        (intake_job_ready),
    .job_data         (job_data),
    .llr_valid        (llr_valid),
    .llr_ready        (intake_llr_ready),
    .llr_data         (llr_data),
    .llr_tag          (llr_tag),
    .free_entry_next  (free_entry_next),
    .entry_spare_next (entry_spare_next),
    .new_valid        (new_valid),
    .new_entry        (new_entry),
    .new_tag          (new_tag),
    .new_n            (new_n),
    .new_k            (new_k),
    .new_crc11        (new_crc11),
    .new_e            (new_e),
    .new_dline        (new_dline),
    .new_error        (new_error),
    .table_tag        (table_tag),
    .table_n          (table_n),
    .table_error      (table_error),
    .table_chan_pages (table_chan_pages),
    .beats_valid      (beats_valid),
    .beats_entry      (beats_entry),
    .dropped_beats    (dropped_beats),
    .chan_spare       (chan_spare),
    .chan_spare_next  (chan_spare_next),
    .chan_req         (chan_req),
    .chan_owner       (chan_owner),
    .chan_slot        (chan_slot),
    .chan_gnt         (chan_gnt),
    .desc_waiting     (desc_waiting),
    .ink_req          (ink_req),
    .ink_mem          (ink_mem),
    .ink_row          (ink_row),
    .ink_wdata        (ink_wdata),
    .ink_gnt          (ink_gnt)
  );

  pdec_sched u_sched (
    .clk              (clk),
    .rst              (rst),
    .free_entry_next  (free_entry_next),
    .entry_spare_next (entry_spare_next),
    .new_valid        (new_valid),
    .new_entry        (new_entry),
    .new_tag          (new_tag),
    .new_n            (new_n),
    .new_k            (new_k),
    .new_crc11        (new_crc11),
    .new_e            (new_e),
    .new_dline        (new_dline),
    .new_error        (new_error),
    .beats_valid      (beats_valid),
    .beats_entry      (beats_entry),
    .chan_gnt         (chan_gnt),
    .chan_owner       (chan_owner),
    .chan_slot        (chan_slot),
    .chan_page        (chan_page),
    .table_chan_pages (table_chan_pages),
    .table_tag        (table_tag),
    .table_n          (table_n),
    .table_error      (table_error),
    .idle             (idle),
    .disp_valid       (disp_valid),
    .disp_entry       (disp_entry),
    .disp_tag         (disp_tag),
    .disp_n           (disp_n),
    .disp_k           (disp_k),
    .disp_crc11       (disp_crc11),
    .disp_chan_pages  (disp_chan_pages),
    .start            (start),
    .llr_spare        (llr_spare),
    .sum_spare        (sum_spare),
    .dec_spare        (dec_spare),
    .alloc_req        (alloc_req),
    .alloc_engine     (alloc_engine),
    .alloc_entry      (alloc_entry),
    .alloc_n          (alloc_n),
    .alloc_k          (alloc_k),
    .alloc_done       (alloc_done),
    .alloc_mask_page  (alloc_mask_page),
    .build_req        (build_req),
    .build_n          (build_n),
    .build_k          (build_k),
    .build_crc11      (build_crc11),
    .build_e          (build_e),
    .build_page       (build_page),
    .build_done       (build_done),
    .drain_valid      (drain_valid),
    .drain_entry      (drain_entry),
    .end_valid        (end_valid),
    .end_entry        (end_entry),
    .now              (now),
    .table_busy       (table_busy)
  );

  pdec_palloc u_palloc (
    .clk             (clk),
    .rst             (rst),
    .chan_req        (chan_req),
    .chan_owner      (chan_owner),
    .chan_gnt        (chan_gnt),
    .chan_page       (chan_page),
    .chan_spare      (chan_spare),
    .chan_spare_next (chan_spare_next),
    .desc_waiting    (desc_waiting),
    .alloc_req       (alloc_req),
    .alloc_engine    (alloc_engine),
    .alloc_entry     (alloc_entry),
    .alloc_n         (alloc_n),
    .alloc_k         (alloc_k),
    .alloc_done      (alloc_done),
    .alloc_mask_page (alloc_mask_page),
    .llr_spare       (llr_spare),
    .sum_spare       (sum_spare),
    .dec_spare       (dec_spare),
    .ipt_we          (ipt_we),
    .ipt_index       (ipt_index),
    .ipt_page        (ipt_page),
    .dpt_we          (dpt_we),
    .dpt_index       (dpt_index),
    .dpt_page        (dpt_page),
    .int_free        (int_free),
    .end_valid       (end_valid),
    .end_entry       (end_entry),
    .clear_pages     (clear_pages),
    .clear_cycles    (clear_cycles),
    .alloc_pages     (alloc_pages),
    .alloc_cycles    (alloc_cycles),
    .free_to_grant   (free_to_grant)
  );

  pdec_fsb u_fsb (
    .clk            (clk),
    .rst            (rst),
    .build_req      (build_req),
    .build_n        (build_n),
    .build_k        (build_k),
    .build_crc11    (build_crc11),
    .build_e        (build_e),
    .build_page     (build_page),
    .build_done     (build_done),
    .busy           (build_busy),
    .rel_write      (rel_write),
    .rel_write_row  (rel_write_row),
    .rel_write_data (rel_write_data),
    .rel_ce         (rel_ce),
    .rel_we         (rel_we),
    .rel_addr       (rel_addr),
    .rel_wdata      (rel_wdata),
    .rel_rdata      (rel_rdata),
    .fsd_req        (fsd_req),
    .fsd_mem        (fsd_mem),
    .fsd_row        (fsd_row),
    .fsd_wdata      (fsd_wdata),
    .fsd_gnt        (fsd_gnt),
    .fsi_req        (fsi_req),
    .fsi_mem        (fsi_mem),
    .fsi_row        (fsi_row),
    .fsi_wdata      (fsi_wdata),
    .fsi_gnt        (fsi_gnt)
  );

  pdec_result u_result (
    .clk           (clk),
    .rst           (rst),
    .fin_valid     (fin_valid),
    .fin_ack       (fin_ack),
    .fin_entry     (fin_entry),
    .fin_tag       (fin_tag),
    .fin_k         (fin_k),
    .fin_crc11     (fin_crc11),
    .fin_metric    (fin_metric),
    .fin_pass      (fin_pass),
    .fin_dec_pages (fin_dec_pages),
    .drain_valid   (drain_valid),
    .drain_entry   (drain_entry),
    .table_tag     (table_tag),
    .table_error   (table_error),
    .rsd_req       (rsd_req),
    .rsd_mem       (rsd_mem),
    .rsd_row       (rsd_row),
    .rsd_gnt       (rsd_gnt),
    .rsd_rvalid    (rsd_rvalid),
    .rsd_rdata     (rsd_rdata),
    .res_valid     (result_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_last      (res_last),
    .end_valid     (end_valid),
    .end_entry     (end_entry),
    .jobs_done     (jobs_done),
    .jobs_refused  (jobs_refused)
  );

  // ==========================================================================
  // Crossbar and sorters
  // ==========================================================================

  pdec_xbar u_xbar (
    .clk        (clk),
    .rst        (rst),
    .int_req    (int_req),
    .int_mem    (int_mem),
    .int_row    (int_row),
    .int_we     (int_we),
    .int_wdata  (int_wdata),
    .int_gnt    (int_gnt),
    .int_rvalid (int_rvalid),
    .int_rdata  (int_rdata),
    .chn_req    (chn_req),
    .chn_mem    (chn_mem),
    .chn_row    (chn_row),
    .chn_gnt    (chn_gnt),
    .chn_rvalid (chn_rvalid),
    .chn_rdata  (chn_rdata),
    .dec_req    (dec_req),
    .dec_mem    (dec_mem),
    .dec_row    (dec_row),
    .dec_we     (dec_we),
    .dec_wdata  (dec_wdata),
    .dec_gnt    (dec_gnt),
    .dec_rvalid (dec_rvalid),
    .dec_rdata  (dec_rdata),
    .ink_req    (ink_req),
    .ink_mem    (ink_mem),
    .ink_row    (ink_row),
    .ink_wdata  (ink_wdata),
    .ink_gnt    (ink_gnt),
    .fsd_req    (fsd_req),
    .fsd_mem    (fsd_mem),
    .fsd_row    (fsd_row),
    .fsd_wdata  (fsd_wdata),
    .fsd_gnt    (fsd_gnt),
    .fsi_req    (fsi_req),
    .fsi_mem    (fsi_mem),
    .fsi_row    (fsi_row),
    .fsi_wdata  (fsi_wdata),
    .fsi_gnt    (fsi_gnt),
    .rsd_req    (rsd_req),
    .rsd_mem    (rsd_mem),
    .rsd_row    (rsd_row),
    .rsd_gnt    (rsd_gnt),
    .rsd_rvalid (rsd_rvalid),
    .rsd_rdata  (rsd_rdata),
    .llr_ce     (llr_ce),
    .llr_we     (llr_we),
    .llr_addr   (llr_addr),
    .llr_wdata  (llr_wdata),
    .llr_rdata  (llr_rdata),
    .chan_ce    (chan_ce),
    .chan_we    (chan_we),
    .chan_addr  (chan_addr),
    .chan_wdata (chan_wdata),
    .chan_rdata (chan_rdata),
    .decm_ce    (decm_ce),
    .decm_we    (decm_we),
    .decm_addr  (decm_addr),
    .decm_wdata (decm_wdata),
    .decm_rdata (decm_rdata)
  );

  pdec_sort_arb u_sort_arb (
    .clk        (clk),
    .rst        (rst),
    .srt_req    (srt_req),
    .srt_metric (srt_metric),
    .srt_gnt    (srt_gnt),
    .srt_rvalid (srt_rvalid),
    .srt_index  (srt_index)
  );

  // ==========================================================================
  // Engines
  // ==========================================================================

  // Each engine's clock runs while it is busy, while it is being dispatched
  // and in reset
  for (genvar e = 0; e < E; e++) begin : g_gate
    assign engine_enable[e] = !idle[e] || disp_valid[e] || rst;

    pdec_clock_gate u_gate (
      .clk     (clk),
      .enable  (engine_enable[e]),
      .scan_en (scan_en),
      .gclk    (engine_clk[e])
    );
  end

  pdec_engine #(
    .ENGINE (0)
  ) u_engine0 (
    .clk             (engine_clk[0]),
    .rst             (rst),
    .disp_valid      (disp_valid[0]),
    .disp_entry      (disp_entry),
    .disp_tag        (disp_tag),
    .disp_n          (disp_n),
    .disp_k          (disp_k),
    .disp_crc11      (disp_crc11),
    .disp_chan_pages (disp_chan_pages),
    .ipt_we          (ipt_we[0]),
    .ipt_index       (ipt_index),
    .ipt_page        (ipt_page),
    .dpt_we          (dpt_we[0]),
    .dpt_index       (dpt_index),
    .dpt_page        (dpt_page),
    .start           (start[0]),
    .idle            (idle[0]),
    .int_req         (int_req[0]),
    .int_mem         (int_mem[0]),
    .int_row         (int_row[0]),
    .int_we          (int_we[0]),
    .int_wdata       (int_wdata[0]),
    .int_gnt         (int_gnt[0]),
    .int_rvalid      (int_rvalid[0]),
    .int_rdata       (int_rdata[0]),
    .chn_req         (chn_req[0]),
    .chn_mem         (chn_mem[0]),
    .chn_row         (chn_row[0]),
    .chn_gnt         (chn_gnt[0]),
    .chn_rvalid      (chn_rvalid[0]),
    .chn_rdata       (chn_rdata[0]),
    .dec_req         (dec_req[0]),
    .dec_mem         (dec_mem[0]),
    .dec_row         (dec_row[0]),
    .dec_we          (dec_we[0]),
    .dec_wdata       (dec_wdata[0]),
    .dec_gnt         (dec_gnt[0]),
    .dec_rvalid      (dec_rvalid[0]),
    .dec_rdata       (dec_rdata[0]),
    .srt_req         (srt_req[0]),
    .srt_metric      (srt_metric[0]),
    .srt_gnt         (srt_gnt[0]),
    .srt_rvalid      (srt_rvalid[0]),
    .srt_index       (srt_index[0]),
    .trip_valid      (trip_valid[0]),
    .trip_cycles     (trip_cycles[0]),
    .int_free        (int_free[0]),
    .fin_valid       (fin_valid[0]),
    .fin_ack         (fin_ack[0]),
    .fin_entry       (fin_entry[0]),
    .fin_tag         (fin_tag[0]),
    .fin_k           (fin_k[0]),
    .fin_crc11       (fin_crc11[0]),
    .fin_metric      (fin_metric[0]),
    .fin_pass        (fin_pass[0]),
    .fin_dec_pages   (fin_dec_pages[0])
  );

  pdec_engine #(
    .ENGINE (1)
  ) u_engine1 (
    .clk             (engine_clk[1]),
    .rst             (rst),
    .disp_valid      (disp_valid[1]),
    .disp_entry      (disp_entry),
    .disp_tag        (disp_tag),
    .disp_n          (disp_n),
    .disp_k          (disp_k),
    .disp_crc11      (disp_crc11),
    .disp_chan_pages (disp_chan_pages),
    .ipt_we          (ipt_we[1]),
    .ipt_index       (ipt_index),
    .ipt_page        (ipt_page),
    .dpt_we          (dpt_we[1]),
    .dpt_index       (dpt_index),
    .dpt_page        (dpt_page),
    .start           (start[1]),
    .idle            (idle[1]),
    .int_req         (int_req[1]),
    .int_mem         (int_mem[1]),
    .int_row         (int_row[1]),
    .int_we          (int_we[1]),
    .int_wdata       (int_wdata[1]),
    .int_gnt         (int_gnt[1]),
    .int_rvalid      (int_rvalid[1]),
    .int_rdata       (int_rdata[1]),
    .chn_req         (chn_req[1]),
    .chn_mem         (chn_mem[1]),
    .chn_row         (chn_row[1]),
    .chn_gnt         (chn_gnt[1]),
    .chn_rvalid      (chn_rvalid[1]),
    .chn_rdata       (chn_rdata[1]),
    .dec_req         (dec_req[1]),
    .dec_mem         (dec_mem[1]),
    .dec_row         (dec_row[1]),
    .dec_we          (dec_we[1]),
    .dec_wdata       (dec_wdata[1]),
    .dec_gnt         (dec_gnt[1]),
    .dec_rvalid      (dec_rvalid[1]),
    .dec_rdata       (dec_rdata[1]),
    .srt_req         (srt_req[1]),
    .srt_metric      (srt_metric[1]),
    .srt_gnt         (srt_gnt[1]),
    .srt_rvalid      (srt_rvalid[1]),
    .srt_index       (srt_index[1]),
    .trip_valid      (trip_valid[1]),
    .trip_cycles     (trip_cycles[1]),
    .int_free        (int_free[1]),
    .fin_valid       (fin_valid[1]),
    .fin_ack         (fin_ack[1]),
    .fin_entry       (fin_entry[1]),
    .fin_tag         (fin_tag[1]),
    .fin_k           (fin_k[1]),
    .fin_crc11       (fin_crc11[1]),
    .fin_metric      (fin_metric[1]),
    .fin_pass        (fin_pass[1]),
    .fin_dec_pages   (fin_dec_pages[1])
  );

  pdec_engine #(
    .ENGINE (2)
  ) u_engine2 (
    .clk             (engine_clk[2]),
    .rst             (rst),
    .disp_valid      (disp_valid[2]),
    .disp_entry      (disp_entry),
    .disp_tag        (disp_tag),
    .disp_n          (disp_n),
    .disp_k          (disp_k),
    .disp_crc11      (disp_crc11),
    .disp_chan_pages (disp_chan_pages),
    .ipt_we          (ipt_we[2]),
    .ipt_index       (ipt_index),
    .ipt_page        (ipt_page),
    .dpt_we          (dpt_we[2]),
    .dpt_index       (dpt_index),
    .dpt_page        (dpt_page),
    .start           (start[2]),
    .idle            (idle[2]),
    .int_req         (int_req[2]),
    .int_mem         (int_mem[2]),
    .int_row         (int_row[2]),
    .int_we          (int_we[2]),
    .int_wdata       (int_wdata[2]),
    .int_gnt         (int_gnt[2]),
    .int_rvalid      (int_rvalid[2]),
    .int_rdata       (int_rdata[2]),
    .chn_req         (chn_req[2]),
    .chn_mem         (chn_mem[2]),
    .chn_row         (chn_row[2]),
    .chn_gnt         (chn_gnt[2]),
    .chn_rvalid      (chn_rvalid[2]),
    .chn_rdata       (chn_rdata[2]),
    .dec_req         (dec_req[2]),
    .dec_mem         (dec_mem[2]),
    .dec_row         (dec_row[2]),
    .dec_we          (dec_we[2]),
    .dec_wdata       (dec_wdata[2]),
    .dec_gnt         (dec_gnt[2]),
    .dec_rvalid      (dec_rvalid[2]),
    .dec_rdata       (dec_rdata[2]),
    .srt_req         (srt_req[2]),
    .srt_metric      (srt_metric[2]),
    .srt_gnt         (srt_gnt[2]),
    .srt_rvalid      (srt_rvalid[2]),
    .srt_index       (srt_index[2]),
    .trip_valid      (trip_valid[2]),
    .trip_cycles     (trip_cycles[2]),
    .int_free        (int_free[2]),
    .fin_valid       (fin_valid[2]),
    .fin_ack         (fin_ack[2]),
    .fin_entry       (fin_entry[2]),
    .fin_tag         (fin_tag[2]),
    .fin_k           (fin_k[2]),
    .fin_crc11       (fin_crc11[2]),
    .fin_metric      (fin_metric[2]),
    .fin_pass        (fin_pass[2]),
    .fin_dec_pages   (fin_dec_pages[2])
  );

  if (E == 4) begin : g_engine3
    pdec_engine #(
      .ENGINE (3)
    ) u_engine3 (
      .clk             (engine_clk[E-1]),
      .rst             (rst),
      .disp_valid      (disp_valid[E-1]),
      .disp_entry      (disp_entry),
      .disp_tag        (disp_tag),
      .disp_n          (disp_n),
      .disp_k          (disp_k),
      .disp_crc11      (disp_crc11),
      .disp_chan_pages (disp_chan_pages),
      .ipt_we          (ipt_we[E-1]),
      .ipt_index       (ipt_index),
      .ipt_page        (ipt_page),
      .dpt_we          (dpt_we[E-1]),
      .dpt_index       (dpt_index),
      .dpt_page        (dpt_page),
      .start           (start[E-1]),
      .idle            (idle[E-1]),
      .int_req         (int_req[E-1]),
      .int_mem         (int_mem[E-1]),
      .int_row         (int_row[E-1]),
      .int_we          (int_we[E-1]),
      .int_wdata       (int_wdata[E-1]),
      .int_gnt         (int_gnt[E-1]),
      .int_rvalid      (int_rvalid[E-1]),
      .int_rdata       (int_rdata[E-1]),
      .chn_req         (chn_req[E-1]),
      .chn_mem         (chn_mem[E-1]),
      .chn_row         (chn_row[E-1]),
      .chn_gnt         (chn_gnt[E-1]),
      .chn_rvalid      (chn_rvalid[E-1]),
      .chn_rdata       (chn_rdata[E-1]),
      .dec_req         (dec_req[E-1]),
      .dec_mem         (dec_mem[E-1]),
      .dec_row         (dec_row[E-1]),
      .dec_we          (dec_we[E-1]),
      .dec_wdata       (dec_wdata[E-1]),
      .dec_gnt         (dec_gnt[E-1]),
      .dec_rvalid      (dec_rvalid[E-1]),
      .dec_rdata       (dec_rdata[E-1]),
      .srt_req         (srt_req[E-1]),
      .srt_metric      (srt_metric[E-1]),
      .srt_gnt         (srt_gnt[E-1]),
      .srt_rvalid      (srt_rvalid[E-1]),
      .srt_index       (srt_index[E-1]),
      .trip_valid      (trip_valid[E-1]),
      .trip_cycles     (trip_cycles[E-1]),
      .int_free        (int_free[E-1]),
      .fin_valid       (fin_valid[E-1]),
      .fin_ack         (fin_ack[E-1]),
      .fin_entry       (fin_entry[E-1]),
      .fin_tag         (fin_tag[E-1]),
      .fin_k           (fin_k[E-1]),
      .fin_crc11       (fin_crc11[E-1]),
      .fin_metric      (fin_metric[E-1]),
      .fin_pass        (fin_pass[E-1]),
      .fin_dec_pages   (fin_dec_pages[E-1])
    );
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  pdec_sram_256x64 u_chan0 (
    .clk   (clk),
    .ce    (chan_ce[0]),
    .we    (chan_we[0]),
    .addr  (chan_addr[0]),
    .wdata (chan_wdata[0]),
    .rdata (chan_rdata[0])
  );

  pdec_sram_256x64 u_chan1 (
    .clk   (clk),
    .ce    (chan_ce[1]),
    .we    (chan_we[1]),
    .addr  (chan_addr[1]),
    .wdata (chan_wdata[1]),
    .rdata (chan_rdata[1])
  );

  pdec_sram_64x256 u_llr0 (
    .clk   (clk),
    .ce    (llr_ce[0]),
    .we    (llr_we[0]),
    .addr  (llr_addr[0]),
    .wdata (llr_wdata[0]),
    .rdata (llr_rdata[0])
  );

  pdec_sram_64x256 u_llr1 (
    .clk   (clk),
    .ce    (llr_ce[1]),
    .we    (llr_we[1]),
    .addr  (llr_addr[1]),
    .wdata (llr_wdata[1]),
    .rdata (llr_rdata[1])
  );

  pdec_sram_64x256 u_llr2 (
    .clk   (clk),
    .ce    (llr_ce[2]),
    .we    (llr_we[2]),
    .addr  (llr_addr[2]),
    .wdata (llr_wdata[2]),
    .rdata (llr_rdata[2])
  );

  pdec_sram_64x256 u_llr3 (
    .clk   (clk),
    .ce    (llr_ce[3]),
    .we    (llr_we[3]),
    .addr  (llr_addr[3]),
    .wdata (llr_wdata[3]),
    .rdata (llr_rdata[3])
  );

  pdec_sram_64x256 u_llr4 (
    .clk   (clk),
    .ce    (llr_ce[4]),
    .we    (llr_we[4]),
    .addr  (llr_addr[4]),
    .wdata (llr_wdata[4]),
    .rdata (llr_rdata[4])
  );

  pdec_sram_256x64 u_dec0 (
    .clk   (clk),
    .ce    (decm_ce[0]),
    .we    (decm_we[0]),
    .addr  (decm_addr[0]),
    .wdata (decm_wdata[0]),
    .rdata (decm_rdata[0])
  );

  pdec_sram_256x64 u_dec1 (
    .clk   (clk),
    .ce    (decm_ce[1]),
    .we    (decm_we[1]),
    .addr  (decm_addr[1]),
    .wdata (decm_wdata[1]),
    .rdata (decm_rdata[1])
  );

  pdec_sram_256x64 u_rel (
    .clk   (clk),
    .ce    (rel_ce),
    .we    (rel_we),
    .addr  (rel_addr),
    .wdata (rel_wdata),
    .rdata (rel_rdata)
  );

endmodule
