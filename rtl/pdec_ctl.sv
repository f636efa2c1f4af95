// ============================================================================
// pdec_ctl.sv : AHB-Lite registers and fabric-to-core crossing
// ============================================================================

module pdec_ctl
  import pdec_pkg::*;
(
  // Fabric side
  input  logic                        hclk,
  input  logic                        hresetn,
  input  logic                        ahb_hsel,
  input  logic [15:0]                 ahb_haddr,
  input  logic [1:0]                  ahb_htrans,
  input  logic                        ahb_hwrite,
  input  logic [2:0]                  ahb_hsize,
  input  logic [31:0]                 ahb_hwdata,
  input  logic                        ahb_hready,
  output logic                        ahb_hreadyout,
  output logic [31:0]                 ahb_hrdata,
  output logic                        ahb_hresp,

  // Core side
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        rst_n,
  input  logic                        scan_mode,

  // Status and counters
  input  logic                        table_busy,
  input  logic                        build_busy,
  input  logic [DEADLINE_W-1:0]       now,
  input  logic [31:0]                 jobs_done,
  input  logic [31:0]                 jobs_refused,
  input  logic [31:0]                 alloc_pages,
  input  logic [31:0]                 alloc_cycles,
  input  logic [31:0]                 free_to_grant,
  input  logic [15:0]                 dropped_beats,
  input  logic [NUM_ENGINES-1:0]      trip_valid,
  input  logic [NUM_ENGINES-1:0][4:0] trip_cycles,
  output logic                        clear_pages,
  output logic                        clear_cycles,

  // Reliability rows
  output logic                        rel_write,
  output logic [7:0]                  rel_write_row,
  output logic [63:0]                 rel_write_data
);

  localparam logic [3:0] REG_ID            = 4'd0;
  localparam logic [3:0] REG_ENGINES       = 4'd1;
  localparam logic [3:0] REG_STATUS        = 4'd2;
  localparam logic [3:0] REG_REL_INDEX     = 4'd3;
  localparam logic [3:0] REG_REL_DATA      = 4'd4;
  localparam logic [3:0] REG_NOW           = 4'd5;
  localparam logic [3:0] REG_JOBS_DONE     = 4'd6;
  localparam logic [3:0] REG_JOBS_REFUSED  = 4'd7;
  localparam logic [3:0] REG_SORT_TRIP_MAX = 4'd8;
  localparam logic [3:0] REG_ALLOC_PAGES   = 4'd9;
  localparam logic [3:0] REG_ALLOC_CYCLES  = 4'd10;
  localparam logic [3:0] REG_FREE_TO_GRANT = 4'd11;
  localparam logic [3:0] REG_DROPPED_BEATS = 4'd12;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic core_up_async;
  logic core_up;
  logic core_up_seen;
  logic core_reset;
  logic request;
  logic request_core;
  logic ack_core;
  logic ack;

  // Set straight from rst_n, so that a one-cycle core reset is still seen
  pdec_sync #(
    .RESET (1'b1)
  ) u_core_flag (
    .clk       (hclk),
    .rst       (1'b0),
    .scan_mode (scan_mode),
    .d         (rst_n),
    .q         (core_up_async)
  );

  // The pair above changes without a clock when rst_n falls, so the bus logic
  // reads the flag only after two more stages. These have no reset, which
  // keeps the flag true over a fabric reset.
  pdec_sync u_core_flag_sync (
    .clk       (hclk),
    .rst       (1'b0),
    .scan_mode (scan_mode),
    .d         (core_up_async),
    .q         (core_up)
  );

  assign core_reset = !core_up;

  // The fabric's flag as the core sees it
  pdec_sync u_flag_sync (
    .clk       (clk),
    .rst       (1'b0),
    .scan_mode (scan_mode),
    .d         (core_up),
    .q         (core_up_seen)
  );

  // No reset, so the core sees the real request level as it leaves reset
  pdec_sync u_request_sync (
    .clk       (clk),
    .rst       (1'b0),
    .scan_mode (scan_mode),
    .d         (request),
    .q         (request_core)
  );

  // Reads high under a fabric reset, so the bus waits for a real low
  pdec_sync #(
    .INIT (1'b1)
  ) u_ack_sync (
    .clk       (hclk),
    .rst       (!hresetn),
    .scan_mode (scan_mode),
    .d         (ack_core),
    .q         (ack)
  );

  // ==========================================================================
  // AHB-Lite slave
  // ==========================================================================

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_WAIT,
    BUS_ERROR,
    BUS_ERROR_END
  } bus_state_t;

  bus_state_t  bus_state;
  logic        transfer;
  logic        mapped;
  logic        data_phase;
  logic [2:0]  ack_low;
  logic        ack_quiet;
  logic [3:0]  hold_index;
  logic        hold_write;
  logic [19:0] hold_wdata;
  logic [31:0] read_core;

  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign mapped   = ahb_hsize == 3'd2 && ahb_haddr[15:6] == 10'd0 &&
                    ahb_haddr[1:0] == 2'd0 && ahb_haddr[5:2] <= REG_DROPPED_BEATS;

  // An acknowledge from a request that a fabric reset cut short can still
  // arrive a few cycles after the release, so a new request waits for the
  // acknowledge to read low over four cycles
  assign ack_quiet = !ack && (&ack_low);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ack_low <= '0;
    end else begin
      ack_low <= {ack_low[1:0], !ack};
    end
  end

  // Held for the core. These registers and the read data have no reset, so a
  // fabric reset cannot change a write that the core is taking. Only the bits
  // that a register takes are kept (9:0 and 25:16).
  always_ff @(posedge hclk) begin
    if (bus_state != BUS_WAIT && transfer && mapped && !core_reset) begin
      hold_index <= ahb_haddr[5:2];
      hold_write <= ahb_hwrite;
    end
    if (bus_state == BUS_WAIT && data_phase) begin
      hold_wdata <= {ahb_hwdata[25:16], ahb_hwdata[9:0]};
    end
  end

  // Read data as it leaves the core, zero for an address outside the map
  always_ff @(posedge hclk) begin
    if (bus_state == BUS_WAIT && request && ack) begin
      ahb_hrdata <= read_core;
    end else if (bus_state != BUS_WAIT) begin
      ahb_hrdata <= '0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      bus_state     <= BUS_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      request       <= 1'b0;
      data_phase    <= 1'b0;
    end else begin
      case (bus_state)
        BUS_WAIT: begin
          data_phase <= 1'b0;
          if (core_reset) begin
            bus_state <= BUS_ERROR;
            ahb_hresp <= 1'b1;
            request   <= 1'b0;
          end else if (!request) begin
            request <= ack_quiet;
          end else if (ack) begin
            bus_state     <= BUS_IDLE;
            ahb_hreadyout <= 1'b1;
            request       <= 1'b0;
          end
        end
        BUS_ERROR: begin
          bus_state     <= BUS_ERROR_END;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          bus_state     <= BUS_IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
          if (transfer && mapped) begin
            ahb_hreadyout <= 1'b0;
            if (core_reset) begin
              bus_state <= BUS_ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              bus_state  <= BUS_WAIT;
              data_phase <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Core side of the crossing
  // ==========================================================================

  logic accept;
  logic rst_q;
  logic reset_seen;
  logic ack_hold;

  // The acknowledge leaves reset high and falls only on a request seen low
  assign accept = request_core && !ack_core;

  // The fabric can raise a request after rst_n has fallen and before its flag
  // rises, and that request can reach the core after a short reset has ended.
  // The acknowledge is therefore held high until the fabric's flag has been
  // seen set since the reset began and has cleared again, by which time the
  // fabric has dropped such a request.
  always_ff @(posedge clk) begin
    rst_q <= rst;
    if (!core_up_seen) begin
      reset_seen <= 1'b1;
    end else if (rst && !rst_q) begin
      reset_seen <= 1'b0;
    end
  end

  assign ack_hold = rst || !reset_seen || !core_up_seen;

  always_ff @(posedge clk) begin
    if (ack_hold) begin
      ack_core <= 1'b1;
    end else if (!request_core) begin
      ack_core <= 1'b0;
    end else if (accept) begin
      ack_core <= 1'b1;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [9:1]  rel_pair;
  logic [9:0]  rel_index;
  logic [19:0] rel_low;
  logic [39:0] rel_entries;
  logic [4:0]  trip_max;
  logic        write_reg;
  logic        rel_data_write;

  assign write_reg      = accept && hold_write;
  assign rel_data_write = write_reg && hold_index == REG_REL_DATA;

  always_ff @(posedge clk) begin
    if (accept && !hold_write) begin
      case (hold_index)
        REG_ID:            read_core <= 32'h5044_4543;
        REG_ENGINES:       read_core <= 32'(NUM_ENGINES);
        REG_STATUS:        read_core <= {30'd0, build_busy, table_busy};
        REG_REL_INDEX:     read_core <= {22'd0, rel_index};
        REG_NOW:           read_core <= {8'd0, now};
        REG_JOBS_DONE:     read_core <= jobs_done;
        REG_JOBS_REFUSED:  read_core <= jobs_refused;
        REG_SORT_TRIP_MAX: read_core <= {27'd0, trip_max};
        REG_ALLOC_PAGES:   read_core <= alloc_pages;
        REG_ALLOC_CYCLES:  read_core <= alloc_cycles;
        REG_FREE_TO_GRANT: read_core <= free_to_grant;
        REG_DROPPED_BEATS: read_core <= {16'd0, dropped_beats};
        default:           read_core <= '0;
      endcase
    end
  end

  // Reliability entries come in pairs, and the row is written with the second pair
  assign rel_index = {rel_pair, 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_pair      <= '0;
      rel_low       <= '0;
      rel_write     <= 1'b0;
      rel_write_row <= '0;
      rel_entries   <= '0;
    end else begin
      rel_write <= rel_data_write && rel_pair[1];
      if (write_reg && hold_index == REG_REL_INDEX) begin
        rel_pair <= hold_wdata[9:1];
      end else if (rel_data_write) begin
        rel_pair <= rel_pair + 9'd1;
        if (!rel_pair[1]) begin
          rel_low <= hold_wdata;
        end else begin
          rel_write_row <= rel_pair[9:2];
          rel_entries   <= {hold_wdata, rel_low};
        end
      end
    end
  end

  // Entry 4r + k of row r at bits 16k + 9 to 16k
  assign rel_write_data = {6'd0, rel_entries[39:30], 6'd0, rel_entries[29:20],
                           6'd0, rel_entries[19:10], 6'd0, rel_entries[9:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pages  <= 1'b0;
      clear_cycles <= 1'b0;
    end else begin
      clear_pages  <= write_reg && hold_index == REG_ALLOC_PAGES;
      clear_cycles <= write_reg && hold_index == REG_ALLOC_CYCLES;
    end
  end

  // ==========================================================================
  // Longest sorter round trip
  // ==========================================================================

  logic [NUM_ENGINES-1:0][4:0] trip_q;
  logic [4:0]                  trip_top;

  always_comb begin
    trip_top = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (trip_q[e] > trip_top) trip_top = trip_q[e];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trip_q   <= '0;
      trip_max <= '0;
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        trip_q[e] <= trip_valid[e] ? trip_cycles[e] : 5'd0;
      end
      if (write_reg && hold_index == REG_SORT_TRIP_MAX) begin
        trip_max <= '0;
      end else if (trip_top > trip_max) begin
        trip_max <= trip_top;
      end
    end
  end

endmodule
