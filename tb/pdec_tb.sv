// ============================================================================
// pdec_tb.sv : self-checking top-level testbench of pdec
// ============================================================================

`timescale 1ns/1ps

module pdec_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_ENGINES       = 16'h0004;
  localparam logic [15:0] REG_STATUS        = 16'h0008;
  localparam logic [15:0] REG_REL_INDEX     = 16'h000C;
  localparam logic [15:0] REG_REL_DATA      = 16'h0010;
  localparam logic [15:0] REG_NOW           = 16'h0014;
  localparam logic [15:0] REG_JOBS_DONE     = 16'h0018;
  localparam logic [15:0] REG_JOBS_REFUSED  = 16'h001C;
  localparam logic [15:0] REG_SORT_TRIP_MAX = 16'h0020;
  localparam logic [15:0] REG_ALLOC_PAGES   = 16'h0024;
  localparam logic [15:0] REG_ALLOC_CYCLES  = 16'h0028;
  localparam logic [15:0] REG_FREE_TO_GRANT = 16'h002C;
  localparam logic [15:0] REG_DROPPED_BEATS = 16'h0030;
  localparam logic [15:0] FIRST_UNMAPPED    = 16'h0034;

  localparam logic [31:0] ID_VALUE          = 32'h5044_4543;
  localparam logic [31:0] ALL_BITS          = 32'hFFFF_FFFF;
  localparam logic [31:0] INDEX_BITS        = 32'h0000_03FF;
  localparam logic [2:0]  SIZE_BYTE         = 3'b000;
  localparam logic [2:0]  SIZE_HALF         = 3'b001;
  localparam logic [2:0]  SIZE_WORD         = 3'b010;
  localparam logic [1:0]  HTRANS_IDLE       = 2'b00;
  localparam logic [1:0]  HTRANS_NONSEQ     = 2'b10;

  localparam int          MAX_JOBS          = 256;
  localparam int          MAX_BEATS         = 65536;
  localparam int          MAX_WORDS         = 16384;
  localparam int          MAX_TRANSFERS     = 1024;
  localparam int          MAX_STRAYS        = 256;
  localparam int          AHB_WAIT_LIMIT    = 4000;
  localparam int          STALL_LIMIT       = 100000;
  localparam real         HCLK_PERIOD_NS    = 2.222;
  localparam real         HCLK_OFFSET_NS    = 0.3183;

  // Ten wait states of the longest data phase (11 hclk cycles), one more
  // when a core reset cuts an access short with ERROR, and one for the
  // core-reset flag coming a cycle late
  localparam int          HREADYOUT_LOW_LIMIT = 10 + 1 + 1;
  localparam int          NOW_BITS            = 24;
  localparam int          URGENCY_LIMIT       = (1 << (NOW_BITS - 1)) - 1;

  localparam int          JOB_IDLE          = 0;
  localparam int          JOB_WAITING       = 1;
  localparam int          JOB_DONE          = 2;

  localparam int          CHECK_NONE        = 0;
  localparam int          CHECK_OKAY        = 1;
  localparam int          CHECK_VALUE       = 2;

  localparam string       STANDARD_SEQUENCE = "tests/fixtures/nr_polar_sequence.hex";

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk        = 1'b0;
  logic        rst_n      = 1'b1;
  logic        llr_valid  = 1'b0;
  logic        llr_ready;
  logic [63:0] llr_data   = '0;
  logic [7:0]  llr_tag    = '0;
  logic        job_valid  = 1'b0;
  logic        job_ready;
  logic [63:0] job_data   = '0;
  logic        res_valid;
  logic        res_ready  = 1'b1;
  logic [31:0] res_data;
  logic        res_last;
  logic        hclk       = 1'b0;
  logic        hresetn    = 1'b0;
  logic        ahb_hsel   = 1'b0;
  logic [15:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = HTRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = SIZE_WORD;
  logic [2:0]  ahb_hburst = 3'b000;
  logic [3:0]  ahb_hprot  = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        scan_en    = 1'b0;
  logic        scan_mode  = 1'b0;
  logic [15:0] scan_in    = '0;
  logic [15:0] scan_out;

  // one slave on the bus, so its ready is the bus ready
  assign ahb_hready = ahb_hreadyout;

  pdec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready),
    .llr_data      (llr_data),
    .llr_tag       (llr_tag),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_data      (job_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_last      (res_last),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    clk_period_ns = 1.111;
  longint cycle         = 0;

  initial begin
    real high_ns;
    real low_ns;

    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.111;
    if (clk_period_ns < 0.1) clk_period_ns = 1.111;
    high_ns = $rtoi(clk_period_ns * 500.0) / 1000.0;
    low_ns  = clk_period_ns - high_ns;
    forever begin
      #(low_ns)  clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(HCLK_OFFSET_NS);
    forever begin
      #(HCLK_PERIOD_NS / 2.0) hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0) hclk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Failure
  // ==========================================================================

  string  test_name      = "";
  longint watchdog_limit = 80000;
  longint last_progress  = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s (clk cycle %0d, %0.3f ns)", test_name, reason, cycle, $realtime);
    $fatal(1, "stopped at the first failure");
  endtask

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  logic [31:0] count_word  [1];
  logic [63:0] case_descriptor   [MAX_JOBS];
  logic [71:0] case_beat   [MAX_BEATS];
  logic [23:0] case_index  [MAX_JOBS];
  logic [35:0] case_expect [MAX_WORDS];
  logic [15:0] rel_entry   [1024];
  logic [87:0] case_stray  [MAX_STRAYS];
  int          stray_count     = 0;
  string       case_name       = "";
  int          job_count       = 0;
  int          beat_first  [MAX_JOBS];
  int          beat_total  [MAX_JOBS];
  int          job_of_tag  [256];
  int          job_state   [MAX_JOBS];
  int          jobs_waiting    = 0;
  int          jobs_accepted   = 0;
  int          case_results    = 0;
  int          results_seen    = 0;
  int          errors_seen     = 0;
  int          decoded_sorted  = 0;
  longint      pages_expected  = 0;
  longint      result_cycle [$];
  int          result_tag   [$];
  logic [31:0] result_words [$];

  initial begin
    foreach (job_of_tag[tag]) job_of_tag[tag] = -1;
    foreach (job_state[job]) job_state[job] = JOB_IDLE;
  end

  function automatic int beats_of(input logic [63:0] descriptor);
    return (descriptor[11:8] <= 3) ? 1 : (1 << (descriptor[11:8] - 3));
  endfunction

  function automatic logic [31:0] status_of(input int job);
    return case_expect[case_index[job][23:8]][31:0];
  endfunction

  // Pages of a job as the plan's page table gives them. A refused job takes
  // none and a job ending with code 5 only its channel pages.
  function automatic int pages_of(input int job);
    int n;
    int size;
    int k;
    int code;
    int channel;
    int internal;
    int decision;

    n    = case_descriptor[job][11:8];
    k    = case_descriptor[job][21:12];
    code = status_of(job)[23:20];
    if (code >= 1 && code <= 4) return 0;
    size    = 1 << n;
    channel = (size >= 256) ? size / 256 : 1;
    if (code != 0) return channel;
    internal = (size - 8 + 31) / 32 + (size - 8 + 255) / 256 + (n == 10 ? 1 : 0);
    decision = (n == 10 ? 0 : 1) + (k + 63) / 64;
    return channel + internal + decision;
  endfunction

  task automatic check_result();
    int tag;
    int job;
    int offset;
    int length;

    tag = result_words[0][31:24];
    job = job_of_tag[tag];
    if (job < 0)
      fail($sformatf("result with tag %0d, not a job of case %s (status 0x%08h)", tag, case_name,
                     result_words[0]));
    if (job_state[job] == JOB_DONE) fail($sformatf("second result for tag %0d", tag));
    if (job_state[job] != JOB_WAITING) fail($sformatf("result for tag %0d, which was not sent", tag));
    offset = case_index[job][23:8];
    length = case_index[job][7:0];
    if (result_words.size() != length)
      fail($sformatf("result of tag %0d has %0d words, %0d expected (status 0x%08h, expected 0x%08h)",
                     tag, result_words.size(), length, result_words[0], status_of(job)));
    for (int word = 0; word < length; word++)
      if (result_words[word] !== case_expect[offset + word][31:0])
        fail($sformatf("result of tag %0d word %0d is 0x%08h, expected 0x%08h", tag, word,
                       result_words[word], case_expect[offset + word][31:0]));
    job_state[job] = JOB_DONE;
    jobs_waiting--;
    case_results++;
    results_seen++;
    if (result_words[0][23:20] != 0) errors_seen++;
    else decoded_sorted++;
    result_cycle.push_back(cycle);
    result_tag.push_back(tag);
  endtask

  // ==========================================================================
  // Vector files
  // ==========================================================================

  bit    load_start    = 1'b0;
  bit    load_sequence = 1'b0;
  string load_path     = "";

  function automatic int count_lines(input string path);
    int    fd;
    int    lines;
    string text;
    bit    blank;

    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    lines = 0;
    while (!$feof(fd)) begin
      text = "";
      if ($fgets(text, fd) == 0) break;
      blank = 1'b1;
      for (int i = 0; i < text.len(); i++)
        if (text[i] != " " && text[i] != "\t" && text[i] != "\n" && text[i] != "\r") blank = 1'b0;
      if (!blank) lines++;
    end
    $fclose(fd);
    return lines;
  endfunction

  // Every file is read in two steps, its lines counted and then read, so
  // that a missing or short file stops the run instead of leaving stale
  // entries behind.
  initial begin
    string folder;
    string file;
    int    lines;
    int    found;
    int    beats;
    int    words;
    int    offset;
    int    length;
    int    tag;
    bit    seen [1024];

    forever begin
      wait (load_start);

      if (load_sequence) begin
        // reliability sequence
        lines = count_lines(load_path);
        if (lines < 0) fail({"cannot open ", load_path});
        if (lines != 1024) fail($sformatf("%s has %0d lines, 1024 expected", load_path, lines));
        $readmemh(load_path, rel_entry);
        foreach (seen[entry]) seen[entry] = 1'b0;
        foreach (rel_entry[entry]) begin
          if (rel_entry[entry] > 1023 || seen[rel_entry[entry][9:0]])
            fail($sformatf("%s line %0d (0x%04h) breaks the permutation", load_path, entry,
                           rel_entry[entry]));
          seen[rel_entry[entry][9:0]] = 1'b1;
        end
      end else begin
        folder = {"tests/cases/", load_path, "/"};
        for (int part = 0; part < 5; part++) begin
          case (part)
            0:       begin file = "count.hex";  lines = 1;         end
            1:       begin file = "desc.hex";   lines = job_count; end
            2:       begin file = "index.hex";  lines = job_count; end
            3:       begin file = "beats.hex";  lines = beats;     end
            default: begin file = "expect.hex"; lines = words;     end
          endcase
          file  = {folder, file};
          found = count_lines(file);
          if (found < 0) fail({"cannot open ", file});
          if (found != lines) fail($sformatf("%s has %0d lines, %0d expected", file, found, lines));

          case (part)
            0: begin
              $readmemh(file, count_word);
              job_count = count_word[0];
              if (job_count < 1 || job_count > MAX_JOBS)
                fail($sformatf("%s gives %0d jobs", file, job_count));
            end
            1: begin
              $readmemh(file, case_descriptor);
              beats = 0;
              for (int job = 0; job < job_count; job++) begin
                beat_first[job] = beats;
                beat_total[job] = beats_of(case_descriptor[job]);
                beats += beat_total[job];
              end
              if (beats > MAX_BEATS) fail($sformatf("case %s needs %0d beats", load_path, beats));
            end
            2: begin
              $readmemh(file, case_index);
              words = 0;
              for (int job = 0; job < job_count; job++) begin
                offset = case_index[job][23:8];
                length = case_index[job][7:0];
                if (offset != words || length == 0)
                  fail($sformatf("%s line %0d is 0x%06h, offset %0d expected", file, job,
                                 case_index[job], words));
                words += length;
              end
              if (words > MAX_WORDS) fail($sformatf("case %s has %0d result words", load_path, words));
            end
            3: $readmemh(file, case_beat);
            default: begin
              $readmemh(file, case_expect);
              for (int job = 0; job < job_count; job++) begin
                offset = case_index[job][23:8];
                length = case_index[job][7:0];
                for (int word = 0; word < length; word++)
                  if (case_expect[offset + word][35:33] != 3'b000 ||
                      case_expect[offset + word][32] != (word == length - 1))
                    fail($sformatf("%s line %0d is 0x%09h", file, offset + word,
                                   case_expect[offset + word]));
              end
            end
          endcase
        end

        // tags
        foreach (job_of_tag[tag_value]) job_of_tag[tag_value] = -1;
        for (int job = 0; job < job_count; job++) begin
          tag = case_descriptor[job][7:0];
          if (job_of_tag[tag] >= 0) fail($sformatf("case %s uses tag %0d twice", load_path, tag));
          if (status_of(job)[31:24] != tag)
            fail($sformatf("case %s job %0d has tag %0d and a status word of tag %0d", load_path,
                           job, tag, status_of(job)[31:24]));
          job_of_tag[tag] = job;
        end

        // stray beats, in the cases that have them
        file        = {folder, "stray.hex"};
        stray_count = count_lines(file);
        if (stray_count > MAX_STRAYS) fail($sformatf("%s has %0d lines", file, stray_count));
        if (stray_count > 0) $readmemh(file, case_stray);
        for (int stray = 0; stray < stray_count; stray++) begin
          tag = case_stray[stray][87:80];
          if (job_of_tag[tag] < 0 || case_stray[stray][79:72] == 0 ||
              case_stray[stray][79:72] >= beat_total[job_of_tag[tag]] || case_stray[stray][71:64] == tag)
            fail($sformatf("%s line %0d is 0x%022h", file, stray, case_stray[stray]));
        end
        if (stray_count < 0) stray_count = 0;

        foreach (job_state[job]) job_state[job] = JOB_IDLE;
        jobs_waiting = 0;
        case_results = 0;
        result_cycle.delete();
        result_tag.delete();
        case_name = load_path;
        $display("case %s: %0d jobs, %0d beats, %0d result words", load_path, job_count, beats, words);
      end

      load_start = 1'b0;
    end
  end

  task automatic load_case(input string name);
    load_path     = name;
    load_sequence = 1'b0;
    load_start    = 1'b1;
    wait (!load_start);
  endtask

  // ==========================================================================
  // Sources and result port
  // ==========================================================================

  int          job_queue [$];
  logic [71:0] llr_queue [$];
  int          job_current         = 0;
  int          job_gap_percent     = 0;
  int          llr_gap_percent     = 0;
  int          res_ready_mode      = 0;
  int          res_ready_percent   = 100;
  int          res_stretch         = 0;
  bit          job_taken           = 1'b0;
  bit          llr_taken           = 1'b0;
  logic [7:0]  waiting_tag     [$];
  int          waiting_beats   [$];
  int          beats_dropped       = 0;
  longint      job_wait_cycles     = 0;
  int          low_edges           = 0;
  int          high_edges          = 0;
  bit          core_live           = 1'b0;
  bit          powered             = 1'b0;
  bit          hold_valid          = 1'b0;
  logic [31:0] hold_data           = '0;
  logic        hold_last           = 1'b0;
  longint      reset_release_cycle = 0;
  int          held_peak           = 0;

  task automatic send_descriptor(input int job);
    if (job_state[job] != JOB_WAITING) jobs_waiting++;
    job_state[job] = JOB_WAITING;
    job_queue.push_back(job);
    pages_expected += pages_of(job);
    watchdog_limit += 16 * (1 << case_descriptor[job][11:8]) + 32 * case_descriptor[job][21:12] + 2000;
  endtask

  // A stray beat of the case goes just ahead of the beat that it names
  task automatic send_beats(input int job, input int first, input int last);
    for (int beat = first; beat < last; beat++) begin
      for (int stray = 0; stray < stray_count; stray++)
        if (case_stray[stray][87:80] == case_descriptor[job][7:0] && case_stray[stray][79:72] == beat)
          llr_queue.push_back(case_stray[stray][71:0]);
      llr_queue.push_back(case_beat[beat_first[job] + beat]);
    end
  endtask

  task automatic submit(input int job);
    send_descriptor(job);
    send_beats(job, 0, beat_total[job]);
  endtask

  // sampled on every rising edge
  always @(posedge clk) begin
    // core reset window
    if (!rst_n) begin
      if (low_edges < 1000) low_edges++;
      high_edges = 0;
    end else begin
      low_edges = 0;
      powered   = 1'b1;
      if (high_edges < 1000) high_edges++;
    end
    core_live = rst_n && high_edges > 2;

    // The first edge after rst_n falls is not judged, since the outputs may
    // come from flip-flops that are reset on that edge. At power-on the
    // synchronizer itself starts unknown, so two more edges are given.
    if ((!rst_n && low_edges >= (powered ? 2 : 4)) || (rst_n && !core_live))
      if (llr_ready !== 1'b0 || job_ready !== 1'b0 || res_valid !== 1'b0)
        fail($sformatf("llr_ready %b, job_ready %b, res_valid %b while the core is in reset",
                       llr_ready, job_ready, res_valid));

    if (!rst_n) begin
      result_words.delete();
      waiting_tag.delete();
      waiting_beats.delete();
      hold_valid     = 1'b0;
      job_taken      = 1'b0;
      llr_taken      = 1'b0;
      beats_dropped  = 0;
      results_seen   = 0;
      errors_seen    = 0;
      decoded_sorted = 0;
      pages_expected = 0;
    end

    if (core_live) begin
      if ($isunknown({llr_ready, job_ready, res_valid}))
        fail($sformatf("unknown handshake output: llr_ready %b, job_ready %b, res_valid %b",
                       llr_ready, job_ready, res_valid));

      // sources
      job_taken = job_valid && job_ready;
      llr_taken = llr_valid && llr_ready;
      if (llr_ready && waiting_tag.size() == 0 && !job_taken)
        fail("llr_ready high while no accepted job waits for beats");
      if (job_valid && !job_ready) job_wait_cycles++;

      // A beat counts for the oldest job still waiting for beats when it
      // carries that job's tag, and is dropped otherwise.
      if (llr_taken) begin
        if (waiting_tag.size() > 0 && llr_tag == waiting_tag[0]) begin
          waiting_beats[0]--;
          if (waiting_beats[0] == 0) begin
            void'(waiting_tag.pop_front());
            void'(waiting_beats.pop_front());
          end
        end else begin
          beats_dropped++;
        end
      end
      if (job_taken) begin
        waiting_tag.push_back(job_data[7:0]);
        waiting_beats.push_back(beats_of(job_data));
        jobs_accepted++;
        if (jobs_accepted - case_results > held_peak) held_peak = jobs_accepted - case_results;
      end
      if (job_taken || llr_taken) last_progress = cycle;

      // result port
      if (hold_valid && (res_valid !== 1'b1 || res_data !== hold_data || res_last !== hold_last))
        fail($sformatf("result word changed while stalled: valid %b data 0x%08h last %b, held 0x%08h last %b",
                       res_valid, res_data, res_last, hold_data, hold_last));
      if (res_valid && $isunknown({res_data, res_last}))
        fail($sformatf("unknown result word 0x%08h, last %b", res_data, res_last));
      if (res_valid && res_ready) begin
        last_progress = cycle;
        result_words.push_back(res_data);
        if (res_last) begin
          check_result();
          result_words.delete();
        end
        if (result_words.size() > 64) fail("result longer than 64 words without res_last");
      end
      hold_valid = res_valid && !res_ready;
      hold_data  = res_data;
      hold_last  = res_last;
    end
  end

  // driven on every falling edge
  always @(negedge clk) begin
    if (job_taken) job_valid = 1'b0;
    job_taken = 1'b0;
    if (!job_valid && job_queue.size() > 0 && $urandom_range(99) >= job_gap_percent) begin
      job_current = job_queue.pop_front();
      job_data    = case_descriptor[job_current];
      job_valid   = 1'b1;
    end

    if (llr_taken) llr_valid = 1'b0;
    llr_taken = 1'b0;
    if (!llr_valid && llr_queue.size() > 0 && $urandom_range(99) >= llr_gap_percent) begin
      {llr_tag, llr_data} = llr_queue.pop_front();
      llr_valid           = 1'b1;
    end

    case (res_ready_mode)
      0: res_ready = 1'b1;
      1: res_ready = $urandom_range(99) < res_ready_percent;
      default: begin
        // stretches, about 30% high, lows up to 60 cycles
        if (res_stretch > 0) res_stretch--;
        else begin
          res_ready = !res_ready;
          if (res_ready) res_stretch = $urandom_range(11);
          else if ($urandom_range(3) == 0) res_stretch = 20 + $urandom_range(40);
          else res_stretch = $urandom_range(11);
        end
      end
    endcase
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_limit)
      fail($sformatf("watchdog, the run passed %0d clk cycles with %0d results outstanding",
                     watchdog_limit, jobs_waiting));
    if (cycle - last_progress > STALL_LIMIT)
      fail($sformatf("no transfer on any port for %0d clk cycles, %0d results outstanding",
                     STALL_LIMIT, jobs_waiting));
  end

  task automatic flush_sources();
    job_queue.delete();
    llr_queue.delete();
    job_valid = 1'b0;
    llr_valid = 1'b0;
  endtask

  task automatic wait_results();
    while (jobs_waiting > 0) @(posedge clk);
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  bit          transfer_write [MAX_TRANSFERS];
  logic [15:0] transfer_addr  [MAX_TRANSFERS];
  logic [2:0]  transfer_size  [MAX_TRANSFERS];
  logic [31:0] transfer_wdata [MAX_TRANSFERS];
  logic [31:0] transfer_rdata [MAX_TRANSFERS];
  bit          transfer_error [MAX_TRANSFERS];
  longint      transfer_begin [MAX_TRANSFERS];
  longint      transfer_end   [MAX_TRANSFERS];
  real         transfer_begin_ns [MAX_TRANSFERS];
  real         transfer_end_ns   [MAX_TRANSFERS];
  int          transfer_count    = 0;
  int          transfer_accepted = 0;
  bit          bus_start         = 1'b0;
  bit          bus_at_negedge    = 1'b0;
  bit          bus_aborted       = 1'b0;
  int          bus_abort_item    = -1;
  int          bus_abort_wait    = 0;
  int          bus_check         = CHECK_NONE;
  logic [31:0] bus_mask          = '0;
  logic [31:0] bus_value         = '0;
  int          fabric_edges      = 0;
  bit          fabric_powered    = 1'b0;

  // Runs the listed transfers back to back, each address phase overlapping
  // the previous data phase. With an abort item set, hresetn is asserted on
  // the falling edge after that transfer has spent the given number of wait
  // states in its data phase, as a master would see its own reset, and the
  // run ends there.
  initial begin
    int address_item;
    int data_item;
    int waited;
    bit error_first;

    forever begin
      wait (bus_start);
      if (transfer_count > MAX_TRANSFERS)
        fail($sformatf("%0d transfers in one sequence", transfer_count));
      address_item      = 0;
      data_item         = -1;
      waited            = 0;
      error_first       = 1'b0;
      bus_aborted       = 1'b0;
      transfer_accepted = 0;
      watchdog_limit += 64 * transfer_count;
      for (int item = 0; item < transfer_count; item++) transfer_error[item] = 1'b0;
      if (!bus_at_negedge) @(negedge hclk);

      forever begin
        // address and data phase
        if (address_item < transfer_count) begin
          ahb_hsel   = 1'b1;
          ahb_htrans = HTRANS_NONSEQ;
          ahb_haddr  = transfer_addr[address_item];
          ahb_hwrite = transfer_write[address_item];
          ahb_hsize  = transfer_size[address_item];
        end else begin
          ahb_hsel   = 1'b0;
          ahb_htrans = HTRANS_IDLE;
        end
        if (data_item >= 0 && transfer_write[data_item]) ahb_hwdata = transfer_wdata[data_item];

        @(posedge hclk);
        if (ahb_hreadyout === 1'b1) begin
          if (data_item >= 0) begin
            if (ahb_hresp === 1'b1 && !error_first)
              fail($sformatf("ERROR response to 0x%04h without its first cycle", transfer_addr[data_item]));
            if (ahb_hresp === 1'b0 && error_first)
              fail($sformatf("ERROR response to 0x%04h ended with OKAY", transfer_addr[data_item]));
            if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) fail("unknown hresp");
            if (!transfer_write[data_item] && ahb_hresp === 1'b0 && $isunknown(ahb_hrdata))
              fail($sformatf("unknown read data from 0x%04h", transfer_addr[data_item]));
            transfer_rdata[data_item]  = ahb_hrdata;
            transfer_error[data_item]  = ahb_hresp;
            transfer_end[data_item]    = cycle;
            transfer_end_ns[data_item] = $realtime;
            last_progress              = cycle;
          end else if (ahb_hresp !== 1'b0) begin
            fail("hresp high with no transfer in its data phase");
          end
          error_first = 1'b0;
          waited      = 0;
          data_item   = -1;
          if (address_item < transfer_count) begin
            data_item                    = address_item;
            transfer_begin[data_item]    = cycle;
            transfer_begin_ns[data_item] = $realtime;
            address_item++;
            transfer_accepted            = address_item;
          end
        end else if (ahb_hreadyout === 1'b0) begin
          if (data_item < 0) fail("hreadyout low with no transfer in its data phase");
          if (ahb_hresp === 1'b1) begin
            if (error_first)
              fail($sformatf("ERROR first cycle to 0x%04h repeated", transfer_addr[data_item]));
            error_first = 1'b1;
          end else if (ahb_hresp === 1'b0) begin
            if (error_first) fail($sformatf("ERROR response to 0x%04h broken off", transfer_addr[data_item]));
          end else begin
            fail("unknown hresp");
          end
          waited++;
          if (waited > AHB_WAIT_LIMIT)
            fail($sformatf("access to 0x%04h not finished after %0d hclk cycles", transfer_addr[data_item],
                           AHB_WAIT_LIMIT));
        end else begin
          fail("unknown hreadyout");
        end
        if (data_item < 0 && address_item >= transfer_count) break;

        @(negedge hclk);
        if (bus_abort_item >= 0 && data_item == bus_abort_item && waited >= bus_abort_wait) begin
          hresetn     = 1'b0;
          ahb_hsel    = 1'b0;
          ahb_htrans  = HTRANS_IDLE;
          bus_aborted = 1'b1;
          break;
        end
      end

      // responses
      if (bus_check != CHECK_NONE)
        for (int item = 0; item < transfer_count; item++)
          if (transfer_error[item])
            fail($sformatf("%s of 0x%04h (transfer %0d of %0d) ended with ERROR",
                           transfer_write[item] ? "write" : "read", transfer_addr[item], item,
                           transfer_count));
      if (bus_check == CHECK_VALUE && (transfer_rdata[0] & bus_mask) !== (bus_value & bus_mask))
        fail($sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h under mask 0x%08h", transfer_addr[0],
                       transfer_rdata[0], bus_value, bus_mask));
      bus_start = 1'b0;
    end
  end

  task automatic transfer_add(input bit write, input logic [15:0] addr, input logic [31:0] data = '0,
                              input logic [2:0] size = SIZE_WORD);
    transfer_write[transfer_count] = write;
    transfer_addr[transfer_count]  = addr;
    transfer_size[transfer_count]  = size;
    transfer_wdata[transfer_count] = data;
    transfer_count++;
  endtask

  task automatic ahb_run(input int check, input bit at_negedge = 1'b0, input int abort_item = -1,
                         input int abort_wait = 0, input logic [31:0] mask = '0,
                         input logic [31:0] value = '0);
    bus_check      = check;
    bus_at_negedge = at_negedge;
    bus_abort_item = abort_item;
    bus_abort_wait = abort_wait;
    bus_mask       = mask;
    bus_value      = value;
    bus_start      = 1'b1;
    wait (!bus_start);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data,
                           input logic [2:0] size = SIZE_WORD);
    transfer_count = 0;
    transfer_add(1'b1, addr, data, size);
    ahb_run(CHECK_OKAY);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    transfer_count = 0;
    transfer_add(1'b0, addr);
    ahb_run(CHECK_OKAY);
    data = transfer_rdata[0];
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input logic [2:0] size = SIZE_WORD);
    transfer_count = 0;
    transfer_add(1'b0, addr, '0, size);
    ahb_run(CHECK_VALUE, 1'b0, -1, 0, mask, value);
  endtask

  task automatic wait_status_idle();
    logic [31:0] data;

    for (int poll = 0; poll < 2000; poll++) begin
      reg_read(REG_STATUS, data);
      if (data[1:0] == 2'b00) return;
    end
    fail($sformatf("STATUS still 0x%08h after 2000 reads", data));
  endtask

  // longest stretch of wait states
  int hreadyout_low_run  = 0;
  int hreadyout_low_peak = 0;

  always @(posedge hclk) begin
    if (hresetn && ahb_hreadyout !== 1'b1) begin
      hreadyout_low_run++;
      if (hreadyout_low_run > hreadyout_low_peak) hreadyout_low_peak = hreadyout_low_run;
      if (hreadyout_low_run > HREADYOUT_LOW_LIMIT)
        fail($sformatf("hreadyout low for %0d hclk cycles in a row, at most %0d allowed", hreadyout_low_run,
                       HREADYOUT_LOW_LIMIT));
    end else begin
      hreadyout_low_run = 0;
    end
  end

  // fabric reset monitor
  always @(posedge hclk) begin
    if (!hresetn) begin
      if (fabric_edges < 1000) fabric_edges++;
      if (fabric_edges >= (fabric_powered ? 2 : 3) && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("hreadyout %b, hresp %b while hresetn is low", ahb_hreadyout, ahb_hresp));
    end else begin
      fabric_edges   = 0;
      fabric_powered = 1'b1;
    end
  end

  // ==========================================================================
  // Reliability sequence
  // ==========================================================================

  task automatic load_reliability(input string path);
    load_path     = path;
    load_sequence = 1'b1;
    load_start    = 1'b1;
    wait (!load_start);

    transfer_count = 0;
    transfer_add(1'b1, REG_REL_INDEX, 32'd0);
    for (int pair = 0; pair < 512; pair++)
      transfer_add(1'b1, REG_REL_DATA,
                   {6'd0, rel_entry[2 * pair + 1][9:0], 6'd0, rel_entry[2 * pair][9:0]});
    ahb_run(CHECK_OKAY);
    reg_expect(REG_REL_INDEX, INDEX_BITS, 32'd0);
  endtask

  // ==========================================================================
  // Counters
  // ==========================================================================

  int          engines = 0;
  logic [15:0] rising_counter [4] = '{REG_JOBS_DONE, REG_SORT_TRIP_MAX, REG_ALLOC_PAGES, REG_ALLOC_CYCLES};

  task automatic check_counters();
    logic [31:0] data;

    reg_expect(REG_JOBS_DONE, ALL_BITS, results_seen);
    reg_expect(REG_JOBS_REFUSED, ALL_BITS, errors_seen);
    reg_expect(REG_ALLOC_PAGES, ALL_BITS, pages_expected);
    if (decoded_sorted > 0) begin
      reg_read(REG_SORT_TRIP_MAX, data);
      if (data == 0) fail("SORT_TRIP_MAX is zero after decoded jobs");
    end
  endtask

  task automatic check_now();
    logic [31:0] data;
    longint      now;
    longint      earliest;
    longint      latest;

    reg_read(REG_NOW, data);
    now      = data[23:0];
    earliest = transfer_begin[0] - reset_release_cycle - 8;
    latest   = transfer_end[0] - reset_release_cycle + 2;
    if (now < earliest || now > latest)
      fail($sformatf("NOW read %0d, expected %0d to %0d clk cycles after the reset release", now,
                     earliest, latest));
  endtask

  // A write clears exactly the register written. Run with the table empty,
  // so that no counter moves between the reads.
  task automatic check_read_clear();
    logic [15:0] cleared [3] = '{REG_SORT_TRIP_MAX, REG_ALLOC_PAGES, REG_ALLOC_CYCLES};
    logic [31:0] first_read [3];
    logic [31:0] data;

    wait_status_idle();
    if (jobs_waiting != 0)
      fail($sformatf("%0d results outstanding before the read-clear test", jobs_waiting));
    for (int item = 0; item < 3; item++) begin
      reg_read(cleared[item], first_read[item]);
      if (first_read[item] == 0) fail($sformatf("register 0x%04h is zero after decoded jobs", cleared[item]));
    end

    // writes elsewhere
    reg_write(REG_REL_INDEX, 32'd0);
    reg_write(REG_ID, ALL_BITS);
    reg_write(REG_JOBS_DONE, ALL_BITS);
    reg_write(REG_FREE_TO_GRANT, ALL_BITS);
    for (int item = 0; item < 3; item++) begin
      reg_read(cleared[item], data);
      if (data !== first_read[item])
        fail($sformatf("register 0x%04h went from %0d to %0d on writes to other registers", cleared[item],
                       first_read[item], data));
    end

    // one at a time, written with zeros or ones
    for (int item = 0; item < 3; item++) begin
      reg_write(cleared[item], item[0] ? ALL_BITS : 32'd0);
      for (int other = 0; other < 3; other++) begin
        reg_read(cleared[other], data);
        if (other <= item && data !== 32'd0)
          fail($sformatf("register 0x%04h reads %0d after a write to 0x%04h", cleared[other], data,
                         cleared[item]));
        if (other > item && data !== first_read[other])
          fail($sformatf("register 0x%04h went from %0d to %0d on a write to 0x%04h", cleared[other],
                         first_read[other], data, cleared[item]));
      end
    end
    pages_expected = 0;
    decoded_sorted = 0;
  endtask

  // counters that only grow while nothing clears them
  task automatic snapshot_counters(output logic [31:0] counts [4]);
    for (int counter = 0; counter < 4; counter++) reg_read(rising_counter[counter], counts[counter]);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // called on a falling edge of clk
  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    flush_sources();
    repeat (cycles) @(negedge clk);
    rst_n               = 1'b1;
    reset_release_cycle = cycle;
  endtask

  // A core reset pulse of one clk period between two rising edges of hclk,
  // its edges a quarter period from those of clk. No hclk edge samples
  // rst_n low, so the fabric can learn of the pulse only through the
  // asynchronous set of its core-reset flag.
  real hclk_rise_ns = 0.0;

  always @(posedge hclk) hclk_rise_ns = $realtime;

  task automatic core_reset_pulse(output bit access_open);
    real start_ns;
    real next_rise_ns;

    for (int attempt = 0; attempt < 4; attempt++) begin
      @(posedge clk);
      #(clk_period_ns / 4.0);
      start_ns     = $realtime;
      next_rise_ns = hclk_rise_ns + HCLK_PERIOD_NS;
      if (start_ns > hclk_rise_ns + 0.1 && start_ns + clk_period_ns + 0.1 < next_rise_ns) begin
        access_open = ahb_hreadyout === 1'b0;
        rst_n       = 1'b0;
        flush_sources();
        #(clk_period_ns);
        rst_n               = 1'b1;
        reset_release_cycle = cycle;
        return;
      end
    end
    fail("no place for a core reset pulse between two hclk edges");
  endtask

  // An access that meets a core reset, either open when rst_n falls or
  // started while it is low. REL_INDEX is 0 before, so a core reset that
  // clears it cannot be told from the write that must not happen.
  task automatic access_in_core_reset(input bit write, input int pulse, input bit open_first);
    reg_write(REG_REL_INDEX, 32'd0);
    transfer_count    = 0;
    transfer_accepted = 0;
    transfer_add(write, REG_REL_INDEX, 32'h0000_02A8);
    if (open_first) begin
      fork
        ahb_run(CHECK_NONE);
        begin
          wait (transfer_accepted > 0);
          @(negedge clk);
          core_reset(pulse);
        end
      join
    end else begin
      @(negedge clk);
      fork
        core_reset(pulse);
        begin
          repeat (4) @(negedge clk);
          ahb_run(CHECK_NONE);
        end
      join
    end
    if (!transfer_error[0])
      fail($sformatf("%s of REL_INDEX meeting a %0d-cycle core reset ended OKAY", write ? "write" : "read",
                     pulse));
    check_after_core_reset(write);
  endtask

  // An access open across a short core reset pulse that falls the given
  // number of hclk cycles into its data phase
  task automatic access_in_short_reset(input bit write, input int delay);
    bit open;

    reg_write(REG_REL_INDEX, 32'd0);
    transfer_count    = 0;
    transfer_accepted = 0;
    transfer_add(write, REG_REL_INDEX, 32'h0000_02A8);
    fork
      ahb_run(CHECK_NONE);
      begin
        wait (transfer_accepted > 0);
        repeat (delay) @(posedge hclk);
        core_reset_pulse(open);
      end
    join
    if (!open)
      fail($sformatf("%s of REL_INDEX ended before the core reset pulse %0d hclk cycles in",
                     write ? "write" : "read", delay));
    if (!transfer_error[0])
      fail($sformatf("%s of REL_INDEX open across a short core reset pulse ended OKAY",
                     write ? "write" : "read"));
    check_after_core_reset(write);
  endtask

  task automatic check_after_core_reset(input bit write);
    // next four accesses
    repeat (16) @(negedge hclk);
    transfer_count = 0;
    transfer_add(1'b0, REG_ID);
    transfer_add(1'b0, REG_REL_INDEX);
    transfer_add(1'b1, REG_REL_INDEX, 32'h0000_0154);
    transfer_add(1'b0, REG_REL_INDEX);
    ahb_run(CHECK_OKAY);
    if (transfer_rdata[0] !== ID_VALUE)
      fail($sformatf("ID read 0x%08h after a core reset", transfer_rdata[0]));
    if (transfer_rdata[1][9:0] !== 10'd0)
      fail($sformatf("REL_INDEX is 0x%03h after a %s that met a core reset", transfer_rdata[1][9:0],
                     write ? "write" : "read"));
    if (transfer_rdata[3][9:0] !== 10'h154)
      fail($sformatf("REL_INDEX read 0x%03h after writing 0x154", transfer_rdata[3][9:0]));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // A job accepted before a STATUS read and not answered after it was in the
  // table for the whole read.
  task automatic check_status_busy();
    int          held;
    int          answered;
    logic [31:0] data;

    for (int attempt = 0; attempt < 8; attempt++) begin
      while (jobs_accepted == case_results && jobs_waiting > 0) @(posedge clk);
      if (jobs_waiting == 0) break;
      held     = jobs_accepted - case_results;
      answered = case_results;
      reg_read(REG_STATUS, data);
      if (case_results - answered < held) begin
        if (data[0] !== 1'b1) fail($sformatf("STATUS is 0x%08h with a job in the table", data));
        return;
      end
    end
    fail("no STATUS read fell inside a job's stay in the table");
  endtask

  // The jobs go out in descriptor order, starting at job first
  task automatic run_case(input string name, input int first = 0);
    load_case(name);
    jobs_accepted = 0;
    held_peak     = 0;
    for (int job = 0; job < job_count; job++) submit((job + first) % job_count);
    check_status_busy();
    wait_results();
    $display("case %s: %0d results, at most %0d jobs in the block at once", name, case_results, held_peak);
  endtask

  task automatic run_workload();
    real interval;
    int  first;
    int  last;

    run_case("workload");
    first = engines;
    last  = job_count - 2;
    if (last <= first) fail($sformatf("%0d jobs are too few for the interval", job_count));
    interval = real'(result_cycle[last] - result_cycle[first]) / real'(last - first);
    $display("FIGURE engines %0d", engines);
    $display("FIGURE codeword_interval_cycles %0.2f", interval);
  endtask

  task automatic run_errors();
    logic [31:0] data;
    logic [31:0] now_first;
    int          refused;

    run_case("errors");
    wait_status_idle();
    refused = 0;
    for (int job = 0; job < job_count; job++) if (status_of(job)[23:20] != 0) refused++;
    if (errors_seen != refused) fail($sformatf("%0d error results, %0d expected", errors_seen, refused));
    reg_expect(REG_JOBS_REFUSED, ALL_BITS, refused);
    check_counters();
    expect_dropped(stray_count);

    // sizes other than a word
    reg_expect(REG_ID, ALL_BITS, 32'd0, SIZE_HALF);
    reg_expect(REG_ID, ALL_BITS, 32'd0, SIZE_BYTE);
    reg_write(REG_REL_INDEX, 32'h1F0);
    reg_write(REG_REL_INDEX, 32'h008, SIZE_BYTE);
    reg_write(REG_REL_INDEX, 32'h00C, SIZE_HALF);
    reg_expect(REG_REL_INDEX, INDEX_BITS, 32'h1F0);

    // addresses outside the map
    reg_expect(FIRST_UNMAPPED, ALL_BITS, 32'd0);
    reg_expect(16'h00FC, ALL_BITS, 32'd0);
    reg_expect(16'h4000, ALL_BITS, 32'd0);
    reg_expect(16'h800C, ALL_BITS, 32'd0);
    reg_write(FIRST_UNMAPPED, ALL_BITS);
    reg_write(16'h100C, 32'h0000_0222);
    reg_expect(REG_REL_INDEX, INDEX_BITS, 32'h1F0);

    // read-only registers
    reg_read(REG_FREE_TO_GRANT, data);
    reg_write(REG_ID, 32'd0);
    reg_write(REG_ENGINES, 32'd0);
    reg_write(REG_FREE_TO_GRANT, ~data);
    reg_expect(REG_ID, ALL_BITS, ID_VALUE);
    reg_expect(REG_ENGINES, 32'hF, engines);
    reg_expect(REG_FREE_TO_GRANT, ALL_BITS, data);
    reg_write(REG_REL_INDEX, 32'd0);

    // deadline counter
    check_now();
    now_first = transfer_rdata[0];
    repeat (20) @(negedge hclk);
    check_now();
    if (transfer_rdata[0][23:0] <= now_first[23:0]) fail("NOW did not advance");

    check_read_clear();
  endtask

  task automatic run_reload();
    wait_status_idle();
    load_reliability("tests/cases/reload/seq.hex");
    run_case("reload");
    wait_status_idle();
    load_reliability(STANDARD_SEQUENCE);
    run_case("reload_std");
  endtask

  task automatic run_reset_core();
    int first_job;

    // reset in the middle of traffic
    load_case("reset");
    job_gap_percent   = 10;
    llr_gap_percent   = 15;
    res_ready_mode    = 1;
    res_ready_percent = 70;
    for (int job = 0; job < job_count; job++) submit(job);
    do @(negedge clk);
    while (!((case_results >= 4 && result_words.size() > 0) || case_results >= job_count / 2));
    $display("core reset with %0d results in, %0d outstanding, %0d words of a result open", case_results,
             jobs_waiting, result_words.size());
    core_reset(2);
    repeat (4) @(negedge clk);
    for (int job = 0; job < job_count; job++) if (job_state[job] == JOB_WAITING) submit(job);
    wait_results();
    wait_status_idle();
    check_counters();
    res_ready_mode = 0;

    // control accesses meeting core resets
    for (int access = 0; access < 6; access++)
      access_in_core_reset(access % 2 == 0, access < 2 ? 2 : 20, access < 4);
    for (int access = 0; access < 4; access++) access_in_short_reset(access % 2 == 0, access / 2);
    check_now();

    // descriptor waiting at the release
    first_job = 0;
    @(negedge clk);
    rst_n = 1'b0;
    flush_sources();
    repeat (2) @(negedge clk);
    rst_n                = 1'b1;
    reset_release_cycle  = cycle;
    job_state[first_job] = JOB_WAITING;
    jobs_waiting++;
    pages_expected += pages_of(first_job);
    for (int beat = 0; beat < beat_total[first_job]; beat++)
      llr_queue.push_back(case_beat[beat_first[first_job] + beat]);
    job_current = first_job;
    job_data    = case_descriptor[first_job];
    job_valid   = 1'b1;
    wait_results();
  endtask

  task automatic run_reset_fabric();
    int          opened;
    bit          was_open;
    logic [31:0] held;
    logic [31:0] written;
    logic [31:0] data;
    logic [31:0] previous [4];
    logic [31:0] current [4];

    load_case("reset");
    job_gap_percent = 20;
    llr_gap_percent = 30;
    for (int job = 0; job < job_count; job++) submit(job);
    repeat (100) @(negedge hclk);
    if (jobs_waiting == 0) fail("no job in flight for the fabric resets");

    held = 32'h104;
    reg_write(REG_REL_INDEX, held);
    reg_expect(REG_REL_INDEX, INDEX_BITS, held);
    snapshot_counters(previous);

    // hresetn while a write is open
    opened = 0;
    for (int wait_states = 0; wait_states < 4; wait_states++) begin
      written        = 32'h200 + 32'h10 * wait_states;
      transfer_count = 0;
      transfer_add(1'b1, REG_REL_INDEX, written);
      ahb_run(CHECK_NONE, 1'b0, 0, wait_states);
      was_open = bus_aborted;
      if (was_open) opened++;
      else if (transfer_error[0]) fail("write of REL_INDEX ended with ERROR");
      else begin
        @(negedge hclk);
        hresetn = 1'b0;
      end
      repeat (wait_states == 1 ? 1 : 3) @(negedge hclk);
      hresetn = 1'b1;
      repeat (4) @(negedge hclk);

      reg_read(REG_REL_INDEX, data);
      if (data[9:0] !== held[9:0] && data[9:0] !== written[9:0])
        fail($sformatf("REL_INDEX is 0x%03h after a fabric reset, 0x%03h or 0x%03h expected", data[9:0],
                       held[9:0], written[9:0]));
      if (!was_open && data[9:0] !== written[9:0]) fail("REL_INDEX lost a finished write at a fabric reset");
      held = data;
      reg_expect(REG_ID, ALL_BITS, ID_VALUE);
      reg_expect(REG_ENGINES, 32'hF, engines);
      snapshot_counters(current);
      for (int counter = 0; counter < 4; counter++)
        if (current[counter] < previous[counter])
          fail($sformatf("register 0x%04h went from %0d to %0d over a fabric reset",
                         rising_counter[counter], previous[counter], current[counter]));
      previous = current;
    end
    if (opened == 0) fail("no fabric reset met an open write");

    // first transfer after the release, following an open write
    transfer_count = 0;
    transfer_add(1'b1, REG_REL_INDEX, 32'h3F0);
    ahb_run(CHECK_NONE, 1'b0, 0, 1);
    if (bus_aborted) opened++;
    else begin
      @(negedge hclk);
      hresetn = 1'b0;
    end
    repeat (2) @(negedge hclk);
    hresetn        = 1'b1;
    transfer_count = 0;
    transfer_add(1'b1, REG_REL_INDEX, 32'h0A0);
    transfer_add(1'b0, REG_REL_INDEX);
    ahb_run(CHECK_OKAY, 1'b1);
    if (transfer_rdata[1][9:0] !== 10'h0A0)
      fail($sformatf("REL_INDEX read 0x%03h after a write in the first cycle after hresetn",
                     transfer_rdata[1][9:0]));
    repeat (40) @(negedge hclk);
    reg_expect(REG_REL_INDEX, INDEX_BITS, 32'h0A0);

    // first transfer after the release, idle bus
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    hresetn        = 1'b1;
    transfer_count = 0;
    transfer_add(1'b1, REG_REL_INDEX, 32'h0C4);
    ahb_run(CHECK_OKAY, 1'b1);
    reg_expect(REG_REL_INDEX, INDEX_BITS, 32'h0C4);

    $display("fabric resets done, %0d of 5 met an open write, %0d results outstanding", opened, jobs_waiting);
    wait_results();
  endtask

  task automatic run_alloc();
    logic [31:0] pages;
    logic [31:0] cycles;
    logic [31:0] free_to_grant;

    reg_read(REG_ALLOC_PAGES, pages);
    reg_read(REG_ALLOC_CYCLES, cycles);
    reg_write(REG_ALLOC_PAGES, 32'd0);
    reg_write(REG_ALLOC_CYCLES, 32'd0);
    reg_expect(REG_ALLOC_PAGES, ALL_BITS, 32'd0);
    reg_expect(REG_ALLOC_CYCLES, ALL_BITS, 32'd0);
    pages_expected  = 0;
    job_wait_cycles = 0;

    run_case("alloc");
    wait_status_idle();
    reg_read(REG_ALLOC_PAGES, pages);
    reg_read(REG_ALLOC_CYCLES, cycles);
    reg_read(REG_FREE_TO_GRANT, free_to_grant);
    if (pages == 0) fail("ALLOC_PAGES is zero");
    if (job_wait_cycles == 0) fail("no descriptor waited, so the channel pool never filled");
    if (free_to_grant == 0) fail("FREE_TO_GRANT was not latched although a descriptor waited for pages");
    $display("FIGURE alloc_cycles_per_page %0.2f", real'(cycles) / real'(pages));
    $display("FIGURE alloc_free_to_grant_cycles %0d", free_to_grant);
  endtask

  task automatic run_sorter();
    logic [31:0] trip;

    reg_write(REG_SORT_TRIP_MAX, 32'd0);
    reg_expect(REG_SORT_TRIP_MAX, ALL_BITS, 32'd0);
    decoded_sorted = 0;
    run_case("sorter");
    wait_status_idle();
    reg_read(REG_SORT_TRIP_MAX, trip);
    if (trip == 0) fail("SORT_TRIP_MAX is zero after a decoded job");
    $display("FIGURE sorter_round_trip_cycles %0d", trip);
  endtask

  // ==========================================================================
  // Results held at the port
  // ==========================================================================

  // The port is held low while the N = 512 job of tag 1 decodes. The first
  // result keeps five pages of the first decision memory, so tag 1 puts its
  // records from 128 up in the second one, and tag 2, an N = 32 job, goes to
  // the third engine. Tag 3 keeps the second engine busy from the time the
  // first result has left. The second result is then held until tag 4, an
  // N = 32 job of another mask, starts on the third engine, so that the
  // result unit reads tag 1's records from the second memory while that
  // engine waits for its first mask row. A second hold from 550 to 640
  // cycles gives that overlap.
  localparam int HELD_FIRST  = 16000;
  localparam int HELD_SECOND = 600;

  task automatic run_held();
    load_case("held");
    res_ready_mode    = 1;
    res_ready_percent = 0;
    for (int job = 0; job < job_count; job++) submit(job);
    while (res_valid !== 1'b1) @(posedge clk);
    repeat (HELD_FIRST) @(posedge clk);

    // first result out, second held
    res_ready_mode = 0;
    while (case_results == 0) @(posedge clk);
    res_ready_mode = 1;
    repeat (HELD_SECOND) @(posedge clk);
    res_ready_mode = 0;
    wait_results();
    $display("case held: %0d results", case_results);
  endtask

  // ==========================================================================
  // Beats left over from a core reset
  // ==========================================================================

  task automatic wait_source_idle();
    do @(negedge clk);
    while (llr_queue.size() > 0 || llr_valid);
  endtask

  task automatic expect_dropped(input int count);
    logic [31:0] data;

    if (beats_dropped != count)
      fail($sformatf("the bench counted %0d beats of other tags, %0d expected", beats_dropped, count));
    reg_read(REG_DROPPED_BEATS, data);
    if (data !== count) fail($sformatf("DROPPED_BEATS reads %0d, %0d expected", data, count));
  endtask

  task automatic run_reset_stale();
    int          stale_job;
    int          next_job;
    int          stray_job;
    logic [71:0] stray;

    load_case("workload");
    stale_job = 5;
    next_job  = 6;
    stray_job = 9;
    if (case_descriptor[stale_job][7:0] != 8'd5 || case_descriptor[next_job][7:0] != 8'd6 ||
        beat_total[stale_job] != 32 || beat_total[next_job] != 32)
      fail("workload jobs 5 and 6 are no longer N = 256 jobs of tags 5 and 6");
    reg_expect(REG_DROPPED_BEATS, ALL_BITS, 32'd0);

    // ten beats of tag 5
    send_descriptor(stale_job);
    send_beats(stale_job, 0, 10);
    wait_source_idle();
    if (waiting_tag.size() != 1 || waiting_beats[0] != 22) fail("job 5 is not waiting for its last 22 beats");

    // Beat 11 is raised after the first clk edge of the reset, when llr_ready
    // is already low, so that no edge can take it and all 22 beats of tag 5
    // are left over for job 6.
    rst_n = 1'b0;
    @(negedge clk);
    {llr_tag, llr_data} = case_beat[beat_first[stale_job] + 10];
    llr_valid           = 1'b1;
    send_beats(stale_job, 11, 32);
    repeat (2) @(negedge clk);
    rst_n                = 1'b1;
    reset_release_cycle  = cycle;
    job_state[stale_job] = JOB_IDLE;
    jobs_waiting--;
    repeat (4) @(negedge clk);
    if (llr_valid !== 1'b1 || llr_tag !== 8'd5) fail("beat 11 of tag 5 was not held over the core reset");

    // job 6 behind the stale beats, and two more
    submit(next_job);
    submit(next_job + 1);
    submit(next_job + 2);
    wait_results();
    expect_dropped(22);
    $display("tag 5 reset after 10 beats: 22 stale beats dropped, tags 6 to 8 decoded");

    // stray beats inside job 9
    send_descriptor(stray_job);
    send_descriptor(stray_job + 1);
    send_beats(stray_job, 0, 16);
    wait_source_idle();
    for (int wait_cycles = 0; wait_cycles < 200 && waiting_tag.size() < 2; wait_cycles++) @(posedge clk);
    $display("stray beats with %0d jobs waiting for beats", waiting_tag.size());

    // tags 200 (no job), 6 (finished) and 10 (accepted, owed no beat yet)
    stray        = case_beat[beat_first[20]];
    stray[71:64] = 8'd200;
    llr_queue.push_back(stray);
    llr_queue.push_back(case_beat[beat_first[next_job] + 3]);
    llr_queue.push_back(case_beat[beat_first[stray_job + 1]]);
    send_beats(stray_job, 16, 32);
    send_beats(stray_job + 1, 0, 32);
    wait_results();
    expect_dropped(25);

    // read-only, and kept over a fabric reset
    reg_write(REG_DROPPED_BEATS, 32'd0);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;
    expect_dropped(25);

    // saturation, 65,536 foreign beats inside job 11
    send_descriptor(stray_job + 2);
    send_beats(stray_job + 2, 0, 8);
    wait_source_idle();
    watchdog_limit += 70000;
    for (int beat = 0; beat < 65536; beat++) begin
      stray        = case_beat[beat_first[stray_job + 3] + beat % 32];
      stray[71:64] = 8'd201;
      llr_queue.push_back(stray);
    end
    send_beats(stray_job + 2, 8, 32);
    wait_results();
    if (beats_dropped != 25 + 65536)
      fail($sformatf("the bench counted %0d beats of other tags", beats_dropped));
    reg_expect(REG_DROPPED_BEATS, ALL_BITS, 32'h0000_FFFF);

    // cleared by the core reset
    @(negedge clk);
    core_reset(2);
    repeat (16) @(negedge hclk);
    expect_dropped(0);
  endtask

  // ==========================================================================
  // Core reset against AHB accesses
  // ==========================================================================

  localparam int ACCESS_DONE  = 0;
  localparam int ACCESS_OPEN  = 1;
  localparam int ACCESS_MEETS = 2;
  localparam int ACCESS_AFTER = 3;

  // Rising edges of hclk on which the bus logic first and last samples the
  // core-reset flag set, counted from the fall and from the rise of rst_n.
  // Either can come a cycle later only through a setup or recovery time,
  // which a zero-delay simulation does not have, so the bench holds the
  // design to these edges.
  localparam int FLAG_FIRST_EDGE = 3;
  localparam int FLAG_LAST_EDGE  = 4;

  string       access_kind_name [4] = '{"done by the first edge that samples the flag",
                                        "still open on the first edge that samples the flag",
                                        "started on an edge that samples the flag",
                                        "started after the flag cleared"};
  int          access_kind_count [4];
  real         hclk_ref_ns  = 0.0;
  real         clk_rise_ns  = 0.0;

  always @(posedge clk) clk_rise_ns = $realtime;

  // rising edges of hclk after from_ns, up to and including to_ns
  function automatic int hclk_edges(input real from_ns, input real to_ns);
    return $rtoi($floor((to_ns - hclk_ref_ns) / HCLK_PERIOD_NS + 1.0e-6)) -
           $rtoi($floor((from_ns - hclk_ref_ns) / HCLK_PERIOD_NS + 1.0e-6));
  endfunction

  // A time within 3 ps of a rising edge of either clock is moved 7 ps later,
  // so that the bench never has to guess the order of two events in one step.
  function automatic real off_edges(input real at_ns);
    real hclk_phase;
    real clk_phase;

    for (int attempt = 0; attempt < 4; attempt++) begin
      hclk_phase = (at_ns - hclk_ref_ns) / HCLK_PERIOD_NS;
      hclk_phase = (hclk_phase - $floor(hclk_phase)) * HCLK_PERIOD_NS;
      clk_phase  = (at_ns - clk_rise_ns) / clk_period_ns;
      clk_phase  = (clk_phase - $floor(clk_phase)) * clk_period_ns;
      if (hclk_phase > 0.003 && hclk_phase < HCLK_PERIOD_NS - 0.003 && clk_phase > 0.003 &&
          clk_phase < clk_period_ns - 0.003)
        return at_ns;
      at_ns += 0.007;
    end
    return at_ns;
  endfunction

  // One access, and on some points a read behind it, with rst_n falling
  // offset_ns after the address phase of the first is sampled
  task automatic ahb_reset_point(input int point, input bit write, input real offset_ns, input real width_ns,
                                 input bit follow, inout logic [9:0] rel_value);
    logic [15:0] target;
    logic [9:0]  written;
    logic [9:0]  next_value;
    logic [9:0]  value_before;
    logic [9:0]  value_after;
    logic [31:0] mask;
    logic [31:0] expected;
    real         fall_ns;
    real         rise_ns;
    int          kind;
    int          begin_edge;
    int          end_edge;
    string       direction;
    string       what;
    string       outcome;

    case (point % 3)
      0:       target = REG_REL_INDEX;
      1:       target = write ? REG_ID : REG_ENGINES;
      default: target = write ? REG_REL_INDEX : REG_ID;
    endcase
    written = (rel_value + 10'h156) & 10'h3FE;
    if (written == 10'd0) written = 10'h3FE;
    transfer_count = 0;
    transfer_add(write, target, {22'd0, written});
    if (follow) transfer_add(1'b0, REG_REL_INDEX);
    watchdog_limit += 400;

    @(negedge hclk);
    fall_ns = off_edges($realtime + 3.5 * HCLK_PERIOD_NS + offset_ns);
    rise_ns = off_edges(fall_ns + width_ns);
    fork
      begin
        repeat (3) @(negedge hclk);
        ahb_run(CHECK_NONE, 1'b1);
      end
      begin
        #(fall_ns - $realtime);
        fall_ns = $realtime;
        rst_n   = 1'b0;
        #(rise_ns - fall_ns);
        rise_ns             = $realtime;
        rst_n               = 1'b1;
        reset_release_cycle = cycle;
      end
    join

    // responses
    value_before = rel_value;
    value_after  = 10'd0;
    outcome      = "";
    for (int item = 0; item < transfer_count; item++) begin
      begin_edge = hclk_edges(fall_ns, transfer_begin_ns[item]);
      end_edge   = hclk_edges(fall_ns, transfer_end_ns[item]);
      if (begin_edge < FLAG_FIRST_EDGE && end_edge <= FLAG_FIRST_EDGE) kind = ACCESS_DONE;
      else if (transfer_begin_ns[item] > rise_ns &&
               hclk_edges(rise_ns, transfer_begin_ns[item]) > FLAG_LAST_EDGE) kind = ACCESS_AFTER;
      else if (begin_edge < FLAG_FIRST_EDGE) kind = ACCESS_OPEN;
      else kind = ACCESS_MEETS;
      access_kind_count[kind]++;
      direction = transfer_write[item] ? "write" : "read";
      what = {$sformatf("%s of 0x%04h %s (rst_n low %0.3f ns from %0.3f ns after the first address phase, ",
                        direction, transfer_addr[item], access_kind_name[kind], rise_ns - fall_ns,
                        fall_ns - transfer_begin_ns[0]),
              $sformatf("address phase on hclk edge %0d after the fall and %0d after the rise)", begin_edge,
                        hclk_edges(rise_ns, transfer_begin_ns[item]))};
      outcome = {outcome, $sformatf(", %s of 0x%04h %s on edge %0d ended %s", direction,
                                    transfer_addr[item], access_kind_name[kind], begin_edge,
                                    transfer_error[item] ? "ERROR" : "OKAY")};
      if (transfer_error[item] && (kind == ACCESS_DONE || kind == ACCESS_AFTER))
        fail({what, " ended with ERROR"});
      if (!transfer_error[item] && (kind == ACCESS_OPEN || kind == ACCESS_MEETS))
        fail({what, " ended OKAY"});
      if (!transfer_error[item]) begin
        if (!transfer_write[item]) begin
          case (transfer_addr[item])
            REG_ID: begin
              mask     = ALL_BITS;
              expected = ID_VALUE;
            end
            REG_ENGINES: begin
              mask     = 32'hF;
              expected = engines;
            end
            default: begin
              mask     = INDEX_BITS;
              expected = {22'd0, kind == ACCESS_AFTER ? value_after : value_before};
            end
          endcase
          if ((transfer_rdata[item] & mask) !== expected)
            fail($sformatf("%s read 0x%08h, expected 0x%08h", what, transfer_rdata[item], expected));
        end else if (transfer_addr[item] == REG_REL_INDEX) begin
          if (kind == ACCESS_AFTER) value_after = written;
          else value_before = written;
        end
      end
    end

    // first accesses after the flag has cleared
    do @(negedge hclk);
    while (hclk_edges(rise_ns, $realtime + HCLK_PERIOD_NS / 2.0) <= FLAG_LAST_EDGE);
    next_value = (written + 10'h0A2) & 10'h3FE;
    transfer_count = 0;
    transfer_add(1'b0, REG_ID);
    transfer_add(1'b0, REG_REL_INDEX);
    transfer_add(1'b1, REG_REL_INDEX, {22'd0, next_value});
    transfer_add(1'b0, REG_REL_INDEX);
    ahb_run(CHECK_OKAY, 1'b1);
    what = $sformatf("after rst_n low %0.3f ns from %0.3f ns after the address phase%s", rise_ns - fall_ns,
                     offset_ns, outcome);
    if (transfer_rdata[0] !== ID_VALUE) fail($sformatf("ID read 0x%08h %s", transfer_rdata[0], what));
    if (transfer_rdata[1][9:0] !== value_after)
      fail($sformatf("REL_INDEX read 0x%03h %s, 0x%03h expected", transfer_rdata[1][9:0], what, value_after));
    if (transfer_rdata[3][9:0] !== next_value)
      fail($sformatf("REL_INDEX read 0x%03h after writing 0x%03h %s", transfer_rdata[3][9:0], next_value,
                     what));
    rel_value = next_value;
  endtask

  task automatic run_reset_ahb();
    real        width_ns [4];
    real        offset_ns;
    logic [9:0] rel_value;
    int         point;

    width_ns = '{clk_period_ns, 2.9, 7.3, 23.0};
    foreach (access_kind_count[kind]) access_kind_count[kind] = 0;
    @(posedge hclk);
    hclk_ref_ns = $realtime;
    rel_value   = 10'h0F0;
    reg_write(REG_REL_INDEX, {22'd0, rel_value});

    // Reads, writes, then writes under the shortest pulse alone, after
    // which the core leaves reset before the bus logic has seen the flag.
    // rst_n falls from 3.3 hclk cycles before the address phase to 13 after
    // it, in steps of 0.173 ns.
    point = 0;
    for (int pass = 0; pass < 3; pass++)
      for (int step = 0; step < 210; step++) begin
        offset_ns = -3.3 * HCLK_PERIOD_NS + 0.173 * step;
        ahb_reset_point(point, pass > 0, offset_ns, width_ns[pass == 2 ? 0 : point % 4], (point / 4) % 2 == 1,
                        rel_value);
        point++;
      end

    for (int kind = 0; kind < 4; kind++)
      $display("%0d accesses %s", access_kind_count[kind], access_kind_name[kind]);
    if (access_kind_count[ACCESS_OPEN] < 20 || access_kind_count[ACCESS_MEETS] < 20)
      fail("too few accesses met a core reset");
  endtask

  // ==========================================================================
  // Late jobs
  // ==========================================================================

  // NOW in the current clk cycle, from the release of the last core reset
  function automatic logic [23:0] now_value();
    return 24'(cycle - reset_release_cycle - 3);
  endfunction

  function automatic int urgency_of(input logic [23:0] deadline, input logic [23:0] now);
    logic signed [23:0] difference;

    difference = deadline - now;
    return int'(difference);
  endfunction

  task automatic check_now_exact();
    logic [31:0] data;
    logic [23:0] earliest;
    logic [23:0] latest;

    reg_read(REG_NOW, data);
    earliest = 24'(transfer_begin[0] - reset_release_cycle - 3);
    latest   = 24'(transfer_end[0] - reset_release_cycle - 3);
    if (data[31:24] !== 8'd0 || data[23:0] < earliest || data[23:0] > latest)
      fail($sformatf("NOW read 0x%08h, expected %0d to %0d from the reset release", data, earliest, latest));
  endtask

  task automatic set_deadline(input int job, input logic [23:0] deadline);
    case_descriptor[job][63:40] = deadline;
  endtask

  // Every engine is made busy, the first about 800 cycles ahead of the
  // others, so the first of jobs A and B to be dispatched runs alone on it
  // and finishes long before the second. A's deadline is absolute or
  // relative to NOW, B's is relative.
  task automatic late_round(input string label, input int first, input bit a_absolute, input int a_deadline,
                            input int pause, input int b_deadline, input bit a_first);
    int          job_a;
    int          job_b;
    int          urgency_a;
    int          urgency_b;
    int          place_a;
    int          place_b;
    int          results_before;
    longint      ready_cycle;
    logic [23:0] now;

    job_a = first + engines;
    job_b = job_a + 1;
    if (job_b >= job_count) fail("too few workload jobs for the deadline rounds");
    results_before = result_tag.size();

    // every engine busy
    set_deadline(first, now_value() + 24'd300);
    submit(first);
    wait_source_idle();
    repeat (800) @(posedge clk);
    for (int job = first + 1; job < job_a; job++) begin
      set_deadline(job, now_value() + 24'd300);
      submit(job);
    end
    wait_source_idle();
    repeat (100) @(posedge clk);

    // A, then B
    set_deadline(job_a, a_absolute ? 24'(a_deadline) : now_value() + 24'(a_deadline));
    submit(job_a);
    wait_source_idle();
    repeat (pause) @(posedge clk);
    set_deadline(job_b, now_value() + 24'(b_deadline));
    submit(job_b);
    wait_source_idle();
    ready_cycle = cycle;

    // urgencies when the first engine frees
    while (job_state[first] != JOB_DONE) @(posedge clk);
    now       = now_value();
    urgency_a = urgency_of(case_descriptor[job_a][63:40], now);
    urgency_b = urgency_of(case_descriptor[job_b][63:40], now);
    $display("%s: NOW %0d at the first free", label, now);
    $display("  A: tag %0d, deadline %0d, urgency %0d", case_descriptor[job_a][7:0],
             case_descriptor[job_a][63:40], urgency_a);
    $display("  B: tag %0d, deadline %0d, urgency %0d", case_descriptor[job_b][7:0],
             case_descriptor[job_b][63:40], urgency_b);
    if (result_tag.size() != results_before + 1)
      fail({label, ": the first filler was not the first to finish"});
    if (cycle - ready_cycle < 20)
      fail({label, ": A and B were not both ready before the first engine freed"});
    if (urgency_a == urgency_b || (urgency_a < urgency_b) != a_first || urgency_a < -URGENCY_LIMIT ||
        urgency_b < -URGENCY_LIMIT || urgency_a > URGENCY_LIMIT || urgency_b > URGENCY_LIMIT)
      fail({label, ": urgencies not as the round intends"});
    wait_results();

    // order at the result port
    place_a = -1;
    place_b = -1;
    for (int place = results_before; place < result_tag.size(); place++) begin
      if (result_tag[place] == case_descriptor[job_a][7:0]) place_a = place;
      if (result_tag[place] == case_descriptor[job_b][7:0]) place_b = place;
    end
    if ((place_a < place_b) != a_first)
      fail($sformatf("%s: tag %0d of urgency %0d was dispatched ahead of tag %0d of urgency %0d", label,
                     case_descriptor[a_first ? job_b : job_a][7:0], a_first ? urgency_b : urgency_a,
                     case_descriptor[a_first ? job_a : job_b][7:0], a_first ? urgency_a : urgency_b));
  endtask

  task automatic run_late_deadline();
    int jobs;

    load_case("workload");
    check_now_exact();
    jobs = engines + 2;
    late_round("deadline passed", 0, 1'b0, 150, 500, 3000, 1'b1);
    late_round("deadline before the wrap", jobs, 1'b1, (1 << NOW_BITS) - 10000, 300, 3000, 1'b1);
    late_round("edges of the urgency range", 2 * jobs, 1'b0, -(URGENCY_LIMIT - 20000), 300,
               URGENCY_LIMIT - 20000, 1'b1);
    late_round("later job late", 3 * jobs, 1'b0, 5000, 300, -200, 1'b0);
    check_now_exact();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    int          seed;
    logic [31:0] data;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
    end
    if (!(test_name inside {"workload", "mixed", "ratematch", "ties", "size", "errors", "reload",
                            "reset_core", "reset_fabric", "backpressure", "alloc", "sorter", "reset_stale",
                            "reset_ahb", "late_deadline"}))
      fail({"unknown test ", test_name});
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // power-on reset, with a falling edge on rst_n ahead of the first clock
    // edge so that the reset synchronizer starts known
    #0.05 rst_n = 1'b0;
    repeat (6) @(negedge hclk);
    hresetn = 1'b1;
    repeat (20) @(negedge clk);
    rst_n               = 1'b1;
    reset_release_cycle = cycle;
    repeat (16) @(negedge hclk);

    reg_expect(REG_ID, ALL_BITS, ID_VALUE);
    reg_read(REG_ENGINES, data);
    engines = data[3:0];
    if (engines < 3 || engines > 4) fail($sformatf("ENGINES reads %0d", engines));
    reg_expect(REG_STATUS, 32'h3, 32'd0);
    load_reliability(STANDARD_SEQUENCE);

    case (test_name)
      "workload":      run_workload();
      "mixed": begin
        res_ready_mode    = 1;
        res_ready_percent = 75;
        run_case("mixed");
      end
      "ratematch": begin
        res_ready_mode    = 1;
        res_ready_percent = 90;
        run_case("ratematch");
      end
      "ties": begin
        res_ready_mode    = 1;
        res_ready_percent = 60;
        run_case("ties");
        run_case("noisy");

        // Sent again from job 1 and with gaps, so that most jobs go to
        // another engine than in the burst
        job_gap_percent   = 30;
        llr_gap_percent   = 30;
        res_ready_percent = 85;
        run_case("noisy", 1);
        check_read_clear();
        run_late_deadline();
      end
      "size":          run_case("size");
      "errors": begin
        llr_gap_percent   = 5;
        res_ready_mode    = 1;
        res_ready_percent = 80;
        run_errors();
      end
      "reload":        run_reload();
      "reset_core": begin
        run_reset_core();
        run_reset_stale();
      end
      "reset_fabric": begin
        run_reset_fabric();
        run_reset_ahb();
      end
      "backpressure": begin
        job_gap_percent = 20;
        llr_gap_percent = 20;
        res_ready_mode  = 2;
        run_case("backpressure");
        job_gap_percent = 0;
        llr_gap_percent = 0;
        run_held();
      end
      "alloc":         run_alloc();
      "reset_stale":   run_reset_stale();
      "reset_ahb":     run_reset_ahb();
      "late_deadline": run_late_deadline();
      default:         run_sorter();
    endcase

    // end of run
    res_ready_mode = 0;
    repeat (64) @(posedge clk);
    if (res_valid || result_words.size() > 0) fail("result word left after every expected result");
    wait_status_idle();
    check_counters();
    $display("hreadyout low for at most %0d hclk cycles in a row", hreadyout_low_peak);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
