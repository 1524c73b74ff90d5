// MARACAS-ALB top-level testbench
module alb_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import alb_pkg::*;
  import alb_ref_pkg::*;

  localparam int NPIPE = NUM_PIPES;

  // Loop bounds held in variables, so the simulator keeps these loops rolled
  int pipe_count = NPIPE;
  int egress_count = NUM_EGRESS;
  int bit_count = 64;
  int word_count = 4;
  int unroll_guard = 0;
  localparam int LATENCY = 10;
  localparam int RESET_WAIT_MIN = 65536;
  localparam int RESET_WAIT_MAX = 65600;

  // A synchronous core reset reaches the outputs a few edges after rst_n falls, as it does after it rises.
  localparam int SETTLE_EDGES = 6;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_PORT_STATUS = 16'h0004;
  localparam logic [15:0] REG_CONG_CTRL = 16'h1000;
  localparam logic [15:0] REG_SAMPLE_CMD = 16'h1004;
  localparam logic [15:0] REG_SAMPLE_STATUS = 16'h1008;
  localparam logic [15:0] REG_SAMPLE_LO = 16'h100C;
  localparam logic [15:0] REG_SAMPLE_HI = 16'h1010;
  localparam logic [15:0] REG_SAMPLE_DROPS = 16'h1014;
  localparam logic [15:0] PIPE_BASE = 16'h1100;
  localparam logic [15:0] BCAST_BASE = 16'h1300;
  localparam logic [7:0] OFF_PIPE_CTRL = 8'h00;
  localparam logic [7:0] OFF_SKEW_BOUND = 8'h04;
  localparam logic [7:0] OFF_ORDER_MASK = 8'h08;
  localparam logic [7:0] OFF_PIPE_STATUS = 8'h0C;
  localparam logic [7:0] OFF_PS_DATA0 = 8'h10;
  localparam logic [7:0] OFF_PS_FLIP0 = 8'h20;
  localparam logic [7:0] OFF_PS_COMMIT = 8'h30;
  localparam logic [7:0] OFF_CNT_CORR = 8'h34;
  localparam logic [7:0] OFF_CNT_UNCORR = 8'h38;
  localparam logic [7:0] OFF_CNT_DEC_ERR = 8'h3C;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABANDONED = 2;

  // ---------------------------------------------------------------------------------------------
  // Design under test

  logic                  clk = 1'b0;
  logic                  hclk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  ahb_hresetn = 1'b0;
  logic [NPIPE-1:0]      hdr_valid = '0;
  logic [NPIPE*96-1:0]   hdr_data = '0;
  wire  [NPIPE-1:0]      hdr_ready;
  wire  [NPIPE-1:0]      dec_valid;
  wire  [NPIPE*6-1:0]    dec_port;
  wire  [NPIPE*9-1:0]    dec_group;
  wire  [NPIPE-1:0]      dec_err;
  logic [CONG_WIDTH-1:0] occ_data = '0;
  logic                  ahb_hsel = 1'b0;
  logic [15:0]           ahb_haddr = '0;
  logic [1:0]            ahb_htrans = '0;
  logic                  ahb_hwrite = 1'b0;
  logic [2:0]            ahb_hsize = 3'd2;
  logic [31:0]           ahb_hwdata = '0;
  wire                   ahb_hready;
  wire                   ahb_hreadyout;
  wire                   ahb_hresp;
  wire  [31:0]           ahb_hrdata;
  logic                  scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  maracas_alb dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .ahb_hresetn  (ahb_hresetn),
    .hdr_valid    (hdr_valid),
    .hdr_data     (hdr_data),
    .hdr_ready    (hdr_ready),
    .dec_valid    (dec_valid),
    .dec_port     (dec_port),
    .dec_group    (dec_group),
    .dec_err      (dec_err),
    .occ_data     (occ_data),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------------------------
  // Run control and reporting

  string  test_name = "virus";
  int     seed = 1;
  int     error_count = 0;
  longint check_count = 0;
  real    period_ns = 0.9009;
  real    hclk_half_ns = 1.25;
  real    hclk_phase_ns = 0.0;
  bit     hclk_jitter = 1'b0;
  real    hclk_jitter_ns = 0.25;
  real    hclk_stretch_ns = 0.0;
  real    watchdog_ns = 2.0e6;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL [%0.3f ns] %s: %s", $realtime, test_name, message);
    if (error_count >= 25) begin
      $display("BENCH FAIL too many failures, stopping");
      $error("alb_tb: too many failures");
      $finish;
    end
  endfunction

  // Count a check and format its message only when it fails
  `define CHECK(condition, message) if (!(condition)) fail(message); else check_count++

  function automatic void progress(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * (real'($urandom % 1000000) / 1000000.0);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    hclk_phase_ns = random_real(0.0, 2.5);
    #(hclk_phase_ns);
    forever begin
      real half;
      half = hclk_half_ns;
      if (hclk_jitter)
        half = half + random_real(-hclk_jitter_ns, hclk_jitter_ns);
      if (hclk_stretch_ns > 0.0) begin
        half = half + hclk_stretch_ns;
        hclk_stretch_ns = 0.0;
      end
      #(half);
      hclk = ~hclk;
    end
  end

  // Watchdog
  initial begin
    real limit;
    limit = watchdog_ns;
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    fail($sformatf("watchdog expired after %0.0f ns", limit));
    $display("BENCH FAIL watchdog");
    $error("alb_tb: watchdog");
    $finish;
  end

  // ---------------------------------------------------------------------------------------------
  // Reference model state

  logic [63:0]  ps_word [NPIPE][512][2];
  path_set_t    ps_set [NPIPE][512];
  logic [63:0]  ps_mask_allowed [NPIPE][512];
  bucket_t      flow [NPIPE][512];
  logic [15:0]  skew_bound [NPIPE];
  logic [15:0]  order_mask [NPIPE];
  logic         hold [NPIPE];
  logic [31:0]  staged_data [NPIPE][4];
  logic [31:0]  staged_flip [NPIPE][4];
  logic [31:0]  count_corrected [NPIPE];
  logic [31:0]  count_uncorrectable [NPIPE];
  logic [31:0]  count_dec_err [NPIPE];
  logic [31:0]  cong_ctrl;
  logic [15:0]  average [NUM_EGRESS];
  logic [CONG_WIDTH-1:0] levels_now;
  logic [CONG_WIDTH-1:0] levels_previous;
  int           model_epoch = 0;

  function automatic void clear_path_sets();
    path_set_t empty;
    empty = decode_path_set(64'h0, 64'h0);
    for (int p = 0; p < pipe_count; p++) begin
      for (int g = 0; g < 512 + unroll_guard; g++) begin
        ps_word[p][g][0] = '0;
        ps_word[p][g][1] = '0;
        ps_set[p][g] = empty;
      end
    end
  endfunction

  function automatic void clear_flow_table(int p);
    for (int b = 0; b < 512 + unroll_guard; b++)
      flow[p][b] = '0;
  endfunction

  function automatic void model_reset();
    model_epoch++;
    clear_path_sets();
    for (int p = 0; p < pipe_count; p++) begin
      clear_flow_table(p);
      skew_bound[p] = 16'h0800;
      order_mask[p] = 16'hFFFF;
      hold[p] = 1'b0;
      for (int i = 0; i < word_count; i++) begin
        staged_data[p][i] = '0;
        staged_flip[p][i] = '0;
      end
      count_corrected[p] = '0;
      count_uncorrectable[p] = '0;
      count_dec_err[p] = '0;
    end
    cong_ctrl = 32'h00FF_0002;
    for (int i = 0; i < egress_count; i++)
      average[i] = '0;
    levels_now = '0;
    levels_previous = '0;
  endfunction

  function automatic bit inner_pipe(int p);
    int slice;
    slice = p / PIPES_PER_SLICE;
    return slice == 1 || slice == 2;
  endfunction

  function automatic int effective_bound(int p);
    return (skew_bound[p] < 16'd8) ? 8 : int'(skew_bound[p]);
  endfunction

  // Congestion levels after the sample of one edge
  function automatic void congestion_step(logic [CONG_WIDTH-1:0] occupancy, bit in_reset);
    int filter_shift;
    int quant_shift;
    filter_shift = int'(cong_ctrl[2:0]);
    quant_shift = int'(cong_ctrl[10:8]);
    levels_previous = levels_now;
    for (int i = 0; i < egress_count; i++) begin
      if (in_reset)
        average[i] = '0;
      else
        average[i] = filter_step(average[i], occupancy[8*i +: 8], filter_shift);
      levels_now[8*i +: 8] = quantize(average[i], quant_shift, cong_ctrl[23:16]);
    end
  endfunction

  function automatic bit filter_at_rest();
    for (int i = 0; i < egress_count; i++)
      if (average[i] != 16'h0)
        return 1'b0;
    return 1'b1;
  endfunction

  typedef struct packed {
    logic [95:0] header;
    longint      edge_index;
    decision_t   expected;
    logic        ordered;
    int          case_index;
    logic [2:0]  rule;
    logic [5:0]  stored_port;
    logic [15:0] stored_age;
    logic [15:0] candidates_valid;
  } pending_t;

  // Decide one accepted header and update the model's flow table and counters
  function automatic pending_t model_decide(int p, logic [95:0] header, longint edge_index);
    pending_t     entry;
    path_set_t    set;
    logic [31:0]  crc;
    logic [8:0]   bucket;
    logic [8:0]   tag;
    logic [CONG_WIDTH-1:0] levels;
    logic [15:0]  now;
    bucket_t      state;
    int           least;
    int           fallback;
    bit           idle;
    bit           stored_valid;

    entry.header = header;
    entry.edge_index = edge_index;
    entry.case_index = -1;
    entry.expected.group = header_group(header);
    entry.expected.error = 1'b0;
    entry.expected.port = '0;
    entry.ordered = order_mask[p][header_class(header)];
    entry.rule = 3'd0;
    entry.stored_port = '0;
    entry.stored_age = '0;

    crc = flow_crc(header_source(header), header_address(header));
    bucket = crc[8:0];
    tag = crc[17:9];
    set = ps_set[p][header_group(header)];
    for (int c = 0; c < candidate_count; c++)
      entry.candidates_valid[c] = set.candidates[c].valid;
    levels = inner_pipe(p) ? levels_now : levels_previous;
    now = edge_index[15:0];

    if (set.corrected)
      count_corrected[p]++;
    if (set.uncorrectable)
      count_uncorrectable[p]++;

    fallback = fallback_index(set, tag[3:0]);
    if (set.uncorrectable || fallback < 0) begin
      entry.expected.error = 1'b1;
      count_dec_err[p]++;
      return entry;
    end

    least = least_loaded(set, levels, tag[3:0]);
    if (!entry.ordered) begin
      entry.expected.port = set.candidates[least].port;
      return entry;
    end

    state = flow[p][bucket];
    idle = !state.valid || (16'(now - state.stamp) > 16'(effective_bound(p)));
    entry.stored_port = state.port;
    entry.stored_age = state.valid ? 16'(now - state.stamp) : 16'hFFFF;
    entry.rule = idle ? 3'd2 : (set.port_mask[state.port] ? 3'd3 : 3'd4);
    if (idle) begin
      entry.expected.port = set.candidates[least].port;
      flow[p][bucket] = '{valid: 1'b1, port: set.candidates[least].port, tag: tag, stamp: now};
      return entry;
    end

    stored_valid = set.port_mask[state.port];
    entry.expected.port = stored_valid ? state.port : set.candidates[fallback].port;
    flow[p][bucket].stamp = now;
    return entry;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Path-set commits as the model sees them

  typedef struct packed {
    logic [8:0]   group;
    logic [127:0] data;
    logic [127:0] flip;
    logic         visible;
    logic         completed;
    logic         maybe;
    longint       completed_edge;
    int           epoch;
  } commit_t;

  commit_t commit_pending [NPIPE][$];
  commit_t commit_slots [NPIPE][$];
  int      commit_slots_seen [NPIPE];

  function automatic void apply_commit(int p, commit_t commit);
    logic [63:0] word0;
    logic [63:0] word1;
    int          g;
    if (commit.epoch != model_epoch)
      return;
    g = int'(commit.group);
    word0 = secded_encode(half_row_data(commit.data[63:0])) ^ commit.flip[63:0];
    word1 = secded_encode(half_row_data(commit.data[127:64])) ^ commit.flip[127:64];
    ps_word[p][g][0] = word0;
    ps_word[p][g][1] = word1;
    ps_mask_allowed[p][g] = ps_set[p][g].port_mask;
    ps_set[p][g] = decode_path_set(word0, word1);
    ps_mask_allowed[p][g] |= ps_set[p][g].port_mask;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Header drivers, occupancy driver and decision monitor (clk domain)

  typedef struct packed {
    logic [95:0] header;
    int          gap;
    int          case_index;
  } offer_t;

  typedef enum int {OCC_STATIC, OCC_TOGGLE, OCC_RANDOM, OCC_LIST} occ_mode_t;

  offer_t     offers [NPIPE][$];
  longint     offer_edge [NPIPE];
  longint     last_accept_edge [NPIPE];
  longint     last_decision_edge [NPIPE];
  bit         traffic_enable [NPIPE];
  bit         junk_offers = 1'b0;
  pending_t   pending [NPIPE][$];
  decision_t  case_expect [NPIPE][$];
  bit         case_compare = 1'b0;
  longint     accepted_count [NPIPE];
  longint     decision_count [NPIPE];
  longint     dropped_in_reset = 0;
  longint     tolerated_after_fall = 0;
  int         latency_max = 0;
  decision_t  last_decision [NPIPE];
  longint     first_accept_mark [NPIPE];
  bit         log_decisions = 1'b0;

  typedef struct packed {
    logic [95:0] header;
    longint      accept_edge;
    logic [5:0]  port;
    logic        error;
  } log_entry_t;

  log_entry_t decision_log [NPIPE][$];
  logic [95:0] last_decided_header [NPIPE];

  occ_mode_t  occ_mode = OCC_STATIC;
  logic [CONG_WIDTH-1:0] occ_static = '0;
  logic [CONG_WIDTH-1:0] occ_list [$];
  bit         occ_force_zero = 1'b1;
  longint     occ_switch_edge = -1;
  logic [CONG_WIDTH-1:0] occ_switch_value;
  longint     occ_first_edge = -1;

  // decision window of the sustained run
  longint     window_start = -1;
  longint     window_end = -1;
  longint     window_count [NPIPE];
  realtime    window_start_time;
  realtime    window_end_time;

  // arrival order over modelled egress paths
  bit         order_check = 1'b0;
  int         path_delay [NUM_EGRESS];
  longint     last_arrival [logic [61:0]];
  bit         order_exempt [logic [61:0]];
  longint     order_checked = 0;

  // reset and ready tracking
  longint     clk_edge = 0;
  realtime    clk_edge_time;
  bit         rst_previous = 1'b1;
  longint     reset_fall_edge = -1;
  longint     reset_rise_edge = -1;
  bit         monitors_armed = 1'b0;
  bit         fall_window = 1'b0;
  int         ready_phase [NPIPE];
  longint     ready_rise_cycles [NPIPE];
  bit         hold_possible [NPIPE];
  bit         hold_in_wait [NPIPE];
  bit         flush_possible [NPIPE];
  bit         flush_completed [NPIPE];
  bit         flush_wait_check [NPIPE];
  int         low_run [NPIPE];
  bit         low_run_hold [NPIPE];
  bit         low_run_flush [NPIPE];
  longint     flush_waits_checked = 0;

  function automatic void push_offer(int p, logic [95:0] header, int gap, int case_index = -1);
    offer_t offer;
    offer.header = header;
    offer.gap = gap;
    offer.case_index = case_index;
    if (offers[p].size() == 0)
      offer_edge[p] = last_accept_edge[p] + gap;
    offers[p].push_back(offer);
  endfunction

  function automatic void reset_tracking_on_fall();
    for (int p = 0; p < pipe_count; p++) begin
      ready_phase[p] = 1;
      hold_possible[p] = 1'b0;
      hold_in_wait[p] = 1'b0;
      flush_possible[p] = 1'b0;
      flush_completed[p] = 1'b0;
      flush_wait_check[p] = 1'b0;
      low_run[p] = 0;
      commit_pending[p].delete();
      commit_slots[p].delete();
    end
  endfunction

  // End of a run of low hdr_ready cycles in a running pipe
  function automatic void classify_low_run(int p);
    if (low_run_hold[p] || low_run_flush[p]) begin
      if (low_run_flush[p] && flush_completed[p]) begin
        flush_possible[p] = 1'b0;
        flush_completed[p] = 1'b0;
      end
      return;
    end
    if (commit_slots[p].size() > 0) begin
      `CHECK(low_run[p] == 2,
                  $sformatf("pipe %0d: path-set commit held hdr_ready low for %0d cycles, not 2", p, low_run[p]));
      void'(commit_slots[p].pop_front());
      commit_slots_seen[p]++;
      return;
    end
    fail($sformatf("pipe %0d: hdr_ready low for %0d cycles with no commit, flush, HOLD or reset", p, low_run[p]));
  endfunction

  function automatic void check_arrival(int p, pending_t entry, longint decision_edge);
    logic [61:0] key;
    longint      arrival;
    key = {4'(p), header_source(entry.header), header_address(entry.header)};
    if (!entry.ordered || entry.expected.error || order_exempt.exists(key))
      return;
    arrival = decision_edge + path_delay[entry.expected.port];
    if (last_arrival.exists(key)) begin
      order_checked++;
      `CHECK(arrival > last_arrival[key],
                  $sformatf("pipe %0d: address %h of source %h arrives at %0d after a later header at %0d",
                            p, header_address(entry.header), header_source(entry.header), last_arrival[key], arrival));
    end
    last_arrival[key] = arrival;
  endfunction

  always @(posedge clk) begin
    logic [NPIPE-1:0] ready_sample;
    logic [NPIPE-1:0] decision_valid;
    logic [NPIPE-1:0] decision_error;
    logic             reset_sample;
    logic [CONG_WIDTH-1:0] next_occupancy;

    clk_edge++;
    clk_edge_time = $realtime;
    ready_sample = hdr_ready;
    decision_valid = dec_valid;
    decision_error = dec_err;
    reset_sample = rst_n;

    // core reset tracking
    if (!reset_sample && rst_previous) begin
      reset_fall_edge = clk_edge;
      fall_window = 1'b1;
      model_reset();
      reset_tracking_on_fall();
    end
    if (reset_sample && !rst_previous)
      reset_rise_edge = clk_edge;
    if (fall_window && clk_edge - reset_fall_edge >= SETTLE_EDGES) begin
      fall_window = 1'b0;
      monitors_armed = 1'b1;
      for (int p = 0; p < pipe_count; p++) begin
        dropped_in_reset += pending[p].size();
        pending[p].delete();
        case_expect[p].delete();
        for (int g = 0; g < 512 + unroll_guard; g++)
          ps_mask_allowed[p][g] = '0;
      end
    end
    rst_previous = reset_sample;

    congestion_step(occ_data, !reset_sample);

    for (int p = 0; p < pipe_count; p++) begin
      logic [95:0] header;
      bit          accepted;
      header = hdr_data[96*p +: 96];
      accepted = hdr_valid[p] && ready_sample[p];

      // commits become visible to lookups after their slots
      if (!ready_sample[p]) begin
        while (commit_pending[p].size() > 0)
          apply_commit(p, commit_pending[p].pop_front());
      end

      // hdr_ready against reset, wait, HOLD, flush and commit
      if (monitors_armed && !fall_window) begin
        if (!reset_sample) begin
          `CHECK(!ready_sample[p], $sformatf("pipe %0d: hdr_ready high while rst_n is low", p));
        end else if (ready_phase[p] == 1) begin
          if (ready_sample[p]) begin
            ready_phase[p] = 2;
            ready_rise_cycles[p] = clk_edge - reset_rise_edge;
            if (!hold_in_wait[p])
              `CHECK(ready_rise_cycles[p] >= RESET_WAIT_MIN && ready_rise_cycles[p] <= RESET_WAIT_MAX,
                          $sformatf("pipe %0d: hdr_ready rose %0d cycles after rst_n, outside %0d to %0d",
                                    p, ready_rise_cycles[p], RESET_WAIT_MIN, RESET_WAIT_MAX));
            low_run[p] = 0;
          end else if (!hold_in_wait[p] && reset_rise_edge > 0 && clk_edge - reset_rise_edge > RESET_WAIT_MAX + 1) begin
            fail($sformatf("pipe %0d: hdr_ready still low %0d cycles after rst_n rose", p, clk_edge - reset_rise_edge));
            hold_in_wait[p] = 1'b1;
          end
          if (hold_possible[p])
            hold_in_wait[p] = 1'b1;
        end else if (ready_phase[p] == 2) begin
          if (!ready_sample[p]) begin
            if (low_run[p] == 0) begin
              low_run_hold[p] = hold_possible[p];
              low_run_flush[p] = flush_possible[p];
            end
            low_run[p]++;
            low_run_hold[p] |= hold_possible[p];
            low_run_flush[p] |= flush_possible[p];
          end else if (low_run[p] > 0) begin
            classify_low_run(p);
            low_run[p] = 0;
          end
          if (commit_slots[p].size() > 0 && commit_slots[p][0].completed && !commit_slots[p][0].maybe &&
              clk_edge - commit_slots[p][0].completed_edge > 400) begin
            fail($sformatf("pipe %0d: path-set commit of group %0d completed but took no hdr_ready slot",
                           p, commit_slots[p][0].group));
            void'(commit_slots[p].pop_front());
          end
          while (commit_slots[p].size() > 0 && commit_slots[p][0].maybe && commit_slots[p][0].completed &&
                 clk_edge - commit_slots[p][0].completed_edge > 400)
            void'(commit_slots[p].pop_front());
        end
      end

      // header acceptance
      if (accepted) begin
        accepted_count[p]++;
        if (first_accept_mark[p] < 0)
          first_accept_mark[p] = clk_edge;
        if (!reset_sample || fall_window || !monitors_armed) begin
          dropped_in_reset++;
        end else begin
          pending_t entry;
          if (hold[p])
            fail($sformatf("pipe %0d: header accepted after HOLD was set", p));
          if (flush_wait_check[p]) begin
            flush_wait_check[p] = 1'b0;
            flush_waits_checked++;
            `CHECK(clk_edge - last_decision_edge[p] >= effective_bound(p),
                        $sformatf("pipe %0d: header accepted %0d cycles after the last decision, within the bound %0d after a flush",
                                  p, clk_edge - last_decision_edge[p], effective_bound(p)));
          end
          entry = model_decide(p, header, clk_edge);
          if (offers[p].size() > 0 && offers[p][0].header == header)
            entry.case_index = offers[p][0].case_index;
          pending[p].push_back(entry);
        end
        last_accept_edge[p] = clk_edge;
        if (offers[p].size() > 0 && traffic_enable[p]) begin
          void'(offers[p].pop_front());
          if (offers[p].size() > 0)
            offer_edge[p] = clk_edge + offers[p][0].gap;
        end
      end

      // decisions
      if (monitors_armed) begin
        if (decision_valid[p]) begin
          logic [5:0] port;
          logic [8:0] group;
          port = dec_port[6*p +: 6];
          group = dec_group[9*p +: 9];
          last_decision_edge[p] = clk_edge;
          if (!reset_sample && !fall_window) begin
            fail($sformatf("pipe %0d: dec_valid while rst_n is low", p));
          end else if (pending[p].size() == 0) begin
            fail($sformatf("pipe %0d: decision (port %0d, group %0d, err %0d) without an accepted header",
                           p, port, group, decision_error[p]));
          end else begin
            pending_t entry;
            int       latency;
            entry = pending[p].pop_front();
            latency = int'(clk_edge - entry.edge_index);
            if (fall_window)
              tolerated_after_fall++;
            if (latency > latency_max)
              latency_max = latency;
            decision_count[p]++;
            if (clk_edge >= window_start && clk_edge < window_end)
              window_count[p]++;
            `CHECK(latency == LATENCY,
                        $sformatf("pipe %0d: decision sampled %0d cycles after acceptance, not %0d", p, latency, LATENCY));
            if (!(group == entry.expected.group && decision_error[p] == entry.expected.error &&
                  port == entry.expected.port))
              $display("  model: ordered %0d rule %0d (2 idle, 3 keep, 4 fallback) stored port %0d age %0d, valid candidates %b, tag %0d",
                       entry.ordered, entry.rule, entry.stored_port, entry.stored_age, entry.candidates_valid,
                       header_tag(entry.header));
            `CHECK(group == entry.expected.group && decision_error[p] == entry.expected.error &&
                        port == entry.expected.port,
                        $sformatf("pipe %0d: header %h accepted at edge %0d decided port %0d err %0d group %0d, model port %0d err %0d group %0d",
                                  p, entry.header, entry.edge_index, port, decision_error[p], group,
                                  entry.expected.port, entry.expected.error, entry.expected.group));
            if (entry.case_index >= 0 && case_compare) begin
              if (case_expect[p].size() == 0) begin
                fail($sformatf("pipe %0d: more decisions than the case expects", p));
              end else begin
                decision_t wanted;
                wanted = case_expect[p].pop_front();
                `CHECK(wanted.group == group && wanted.error == decision_error[p] &&
                            (wanted.error || wanted.port == port),
                            $sformatf("pipe %0d: case header %0d decided port %0d err %0d group %0d, case expects port %0d err %0d group %0d",
                                      p, entry.case_index, port, decision_error[p], group,
                                      wanted.port, wanted.error, wanted.group));
                `CHECK(wanted == entry.expected,
                            $sformatf("pipe %0d: case header %0d: the bench model gives port %0d err %0d, the case port %0d err %0d",
                                      p, entry.case_index, entry.expected.port, entry.expected.error,
                                      wanted.port, wanted.error));
              end
            end
            if (order_check)
              check_arrival(p, entry, clk_edge);
            last_decision[p] = entry.expected;
            if (log_decisions)
              decision_log[p].push_back('{header: entry.header, accept_edge: entry.edge_index, port: port,
                                          error: decision_error[p]});
            last_decided_header[p] = entry.header;
          end
          // every port given without dec_err belongs to the group's path set
          if (!decision_error[p])
            `CHECK(ps_mask_allowed[p][group][port] || ps_set[p][group].port_mask[port],
                        $sformatf("pipe %0d: dec_port %0d is not a valid candidate of group %0d", p, port, group));
          else
            `CHECK(port == 6'd0, $sformatf("pipe %0d: dec_port %0d given with dec_err", p, port));
        end else begin
          `CHECK(dec_port[6*p +: 6] == '0 && dec_group[9*p +: 9] == '0 && !decision_error[p],
                      $sformatf("pipe %0d: decision outputs not zero while dec_valid is low", p));
          if (pending[p].size() > 0 && clk_edge - pending[p][0].edge_index >= LATENCY && !fall_window) begin
            fail($sformatf("pipe %0d: no decision %0d cycles after the header accepted at edge %0d",
                           p, clk_edge - pending[p][0].edge_index, pending[p][0].edge_index));
            void'(pending[p].pop_front());
          end
        end
      end

      // drive the next offer
      if (traffic_enable[p] && offers[p].size() > 0 && clk_edge + 1 >= offer_edge[p]) begin
        hdr_valid[p] <= 1'b1;
        hdr_data[96*p +: 96] <= offers[p][0].header;
      end else if (junk_offers && ready_phase[p] != 2) begin
        hdr_valid[p] <= 1'($urandom);
        hdr_data[96*p +: 96] <= {$urandom, $urandom, $urandom};
      end else begin
        hdr_valid[p] <= 1'b0;
      end
    end

    if (clk_edge == window_start)
      window_start_time = $realtime;
    if (clk_edge == window_end)
      window_end_time = $realtime;

    // drive the next occupancy vector
    if (clk_edge + 1 == occ_switch_edge)
      occ_static = occ_switch_value;
    next_occupancy = occ_data;
    if (occ_force_zero) begin
      next_occupancy = '0;
    end else begin
      case (occ_mode)
        OCC_STATIC: next_occupancy = occ_static;
        OCC_TOGGLE: next_occupancy = ~occ_data;
        OCC_RANDOM: begin
          for (int i = 0; i < CONG_WIDTH / 32; i++)
            next_occupancy[32*i +: 32] = $urandom;
        end
        OCC_LIST: begin
          if (occ_list.size() > 0)
            next_occupancy = occ_list.pop_front();
        end
        default: next_occupancy = occ_static;
      endcase
    end
    occ_data <= next_occupancy;
  end

  // ---------------------------------------------------------------------------------------------
  // AHB-Lite master (hclk domain)

  typedef struct packed {
    int          id;
    logic        write;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    int          after_release;
    int          epoch;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  int           ahb_next_id = 1;
  int           ahb_result_resp [int];
  logic [31:0]  ahb_result_data [int];
  bit           ahb_pipelined = 1'b0;
  longint       hclk_edge = 0;
  longint       ahb_release_edge = -1;
  int           ahb_reset_length = 8;
  int           ahb_reset_low_count = 0;
  bit           ahb_reset_request = 1'b0;
  bit           ahb_address_active = 1'b0;
  ahb_request_t ahb_address_request;
  bit           ahb_data_active = 1'b0;
  ahb_request_t ahb_data_request;
  bit           ahb_error_first = 1'b0;
  int           ahb_wait_states = 0;
  int           ahb_last_wait_states = 0;
  longint       ahb_transfers_done = 0;

  function automatic bit pipe_register(logic [15:0] addr, output int first, output int last, output logic [7:0] offset);
    offset = 8'(addr[5:0]);
    if (addr >= BCAST_BASE && addr < BCAST_BASE + 16'h40) begin
      first = 0;
      last = NPIPE - 1;
      return 1'b1;
    end
    if (addr >= PIPE_BASE && addr < PIPE_BASE + 16'(NPIPE * 16'h40)) begin
      first = int'((addr - PIPE_BASE) >> 6);
      last = first;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Register write seen by the model when its address phase is taken
  function automatic void register_issue(ahb_request_t request);
    int         first;
    int         last;
    logic [7:0] offset;
    if (!request.write || request.trans != 2'b10 || request.size != 3'd2 || request.addr[1:0] != 2'b00)
      return;
    if (!pipe_register(request.addr, first, last, offset))
      return;
    for (int p = first; p <= last; p++) begin
      if (offset == OFF_PIPE_CTRL) begin
        if (request.wdata[0])
          hold_possible[p] = 1'b1;
        // The pipe may take headers as soon as the core performs the clear, before it completes.
        else
          hold[p] = 1'b0;
        if (request.wdata[1]) begin
          flush_possible[p] = 1'b1;
          flush_completed[p] = 1'b0;
        end
      end
      if (offset == OFF_PS_COMMIT) begin
        commit_t commit;
        commit.group = request.wdata[8:0];
        commit.data = {staged_data[p][3], staged_data[p][2], staged_data[p][1], staged_data[p][0]};
        commit.flip = {staged_flip[p][3], staged_flip[p][2], staged_flip[p][1], staged_flip[p][0]};
        commit.visible = ready_phase[p] == 2 && !hold_possible[p] && !flush_possible[p];
        commit.completed = 1'b0;
        commit.maybe = 1'b0;
        commit.completed_edge = 0;
        commit.epoch = model_epoch;
        commit_pending[p].push_back(commit);
        if (commit.visible)
          commit_slots[p].push_back(commit);
      end
    end
  endfunction

  // Register write that completed, or a transfer that an AHB reset abandoned
  function automatic void register_complete(ahb_request_t request, int response);
    int         first;
    int         last;
    logic [7:0] offset;
    if (!request.write || request.trans != 2'b10 || request.size != 3'd2 || request.addr[1:0] != 2'b00)
      return;
    if (request.epoch != model_epoch)
      return;
    if (request.addr == REG_CONG_CTRL && response == RESP_OKAY)
      cong_ctrl = request.wdata & 32'h00FF_0707;
    if (!pipe_register(request.addr, first, last, offset))
      return;
    for (int p = first; p <= last; p++) begin
      if (offset == OFF_PS_COMMIT) begin
        for (int i = 0; i < commit_slots[p].size(); i++) begin
          if (!commit_slots[p][i].completed) begin
            commit_slots[p][i].completed = 1'b1;
            commit_slots[p][i].completed_edge = clk_edge;
            commit_slots[p][i].maybe = response != RESP_OKAY;
            break;
          end
        end
        if (response == RESP_OKAY) begin
          while (commit_pending[p].size() > 0 && !commit_pending[p][0].visible)
            apply_commit(p, commit_pending[p].pop_front());
        end
        continue;
      end
      if (response != RESP_OKAY)
        continue;
      case (offset)
        OFF_PIPE_CTRL: begin
          hold[p] = request.wdata[0];
          if (!request.wdata[0])
            hold_possible[p] = 1'b0;
          if (request.wdata[1]) begin
            clear_flow_table(p);
            flush_completed[p] = 1'b1;
            flush_wait_check[p] = 1'b1;
          end
        end
        OFF_SKEW_BOUND: skew_bound[p] = request.wdata[15:0];
        OFF_ORDER_MASK: order_mask[p] = request.wdata[15:0];
        OFF_CNT_CORR: count_corrected[p] = '0;
        OFF_CNT_UNCORR: count_uncorrectable[p] = '0;
        OFF_CNT_DEC_ERR: count_dec_err[p] = '0;
        default: begin
          if (offset >= OFF_PS_DATA0 && offset < OFF_PS_DATA0 + 8'h10)
            staged_data[p][(offset - OFF_PS_DATA0) >> 2] = request.wdata;
          if (offset >= OFF_PS_FLIP0 && offset < OFF_PS_FLIP0 + 8'h10)
            staged_flip[p][(offset - OFF_PS_FLIP0) >> 2] = request.wdata;
        end
      endcase
    end
  endfunction

  function automatic void ahb_finish(ahb_request_t request, int response, logic [31:0] data, bit issued = 1'b1);
    ahb_result_resp[request.id] = response;
    ahb_result_data[request.id] = data;
    ahb_transfers_done++;
    if (issued)
      register_complete(request, response);
  endfunction

  always @(posedge hclk) begin
    logic        ready_sample;
    logic        response_sample;
    logic [31:0] data_sample;
    logic        reset_sample;
    bit          may_issue;

    hclk_edge++;
    ready_sample = ahb_hreadyout;
    response_sample = ahb_hresp;
    data_sample = ahb_hrdata;
    reset_sample = ahb_hresetn;
    may_issue = 1'b1;

    if (!reset_sample) begin
      // abandon what the slave held
      if (ahb_data_active)
        ahb_finish(ahb_data_request, RESP_ABANDONED, '0);
      if (ahb_address_active)
        ahb_finish(ahb_address_request, RESP_ABANDONED, '0, 1'b0);
      ahb_data_active = 1'b0;
      ahb_address_active = 1'b0;
      ahb_reset_request = 1'b0;
      ahb_reset_low_count++;
      may_issue = 1'b0;
      if (ahb_reset_low_count >= ahb_reset_length) begin
        ahb_hresetn <= 1'b1;
        ahb_release_edge = hclk_edge;
        ahb_reset_low_count = 0;
        may_issue = 1'b1;
      end
    end else begin
      // data phase
      if (ahb_data_active) begin
        if (ready_sample) begin
          if (response_sample)
            `CHECK(ahb_error_first, $sformatf("AHB ERROR to %h without its first cycle", ahb_data_request.addr));
          else
            `CHECK(!ahb_error_first, $sformatf("AHB response to %h went from ERROR to OKAY", ahb_data_request.addr));
          ahb_last_wait_states = ahb_wait_states;
          ahb_finish(ahb_data_request, response_sample ? RESP_ERROR : RESP_OKAY, data_sample);
          ahb_data_active = 1'b0;
        end else begin
          if (response_sample)
            ahb_error_first = 1'b1;
          ahb_wait_states++;
          if (ahb_wait_states == 4000)
            fail($sformatf("AHB transfer to %h not complete after 4000 hclk cycles", ahb_data_request.addr));
        end
      end

      // address phase taken
      if (ahb_address_active && ready_sample) begin
        ahb_data_request = ahb_address_request;
        ahb_data_active = 1'b1;
        ahb_address_active = 1'b0;
        ahb_error_first = 1'b0;
        ahb_wait_states = 0;
        register_issue(ahb_data_request);
      end

      if (ahb_reset_request) begin
        ahb_hresetn <= 1'b0;
        ahb_reset_request = 1'b0;
      end
    end

    // next address phase
    if (may_issue && !ahb_address_active && ahb_queue.size() > 0 && (!ahb_data_active || ahb_pipelined) &&
        (ahb_queue[0].after_release < 0 || hclk_edge - ahb_release_edge >= ahb_queue[0].after_release)) begin
      ahb_address_request = ahb_queue.pop_front();
      ahb_address_request.epoch = model_epoch;
      ahb_address_active = 1'b1;
      ahb_hsel <= 1'b1;
      ahb_htrans <= ahb_address_request.trans;
      ahb_haddr <= ahb_address_request.addr;
      ahb_hwrite <= ahb_address_request.write;
      ahb_hsize <= ahb_address_request.size;
    end else if (!ahb_address_active) begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_haddr <= 16'($urandom);
      ahb_hwrite <= 1'($urandom);
    end
    if (ahb_data_active)
      ahb_hwdata <= ahb_data_request.wdata;
    else
      ahb_hwdata <= $urandom;
  end

  // ---------------------------------------------------------------------------------------------
  // Register access tasks

  function automatic int ahb_submit(bit write, logic [15:0] addr, logic [31:0] wdata,
                                    logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10, int after_release = -1);
    ahb_request_t request;
    request.id = ahb_next_id++;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.size = size;
    request.trans = trans;
    request.after_release = after_release;
    request.epoch = model_epoch;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  task automatic ahb_wait(int id, output int response, output logic [31:0] data);
    while (!ahb_result_resp.exists(id))
      @(posedge hclk);
    response = ahb_result_resp[id];
    data = ahb_result_data[id];
    ahb_result_resp.delete(id);
    ahb_result_data.delete(id);
  endtask

  // Register accesses run one at a time in a single server process, which keeps
  // every call site small for the simulator's compiler.
  localparam int OP_ACCESS = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_CHECK = 3;
  localparam int OP_ERROR = 4;

  typedef struct {
    int          kind;
    logic        write;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    string       what;
  } server_op_t;

  server_op_t  server_queue [$];
  int          server_issued = 0;
  int          server_done = 0;
  int          server_response;
  logic [31:0] server_data;
  event        server_event;

  task automatic server_call(int kind, bit write, logic [15:0] addr, logic [31:0] wdata, logic [2:0] size,
                             string what, output int response, output logic [31:0] data);
    server_op_t operation;
    int         ticket;
    operation.kind = kind;
    operation.write = write;
    operation.addr = addr;
    operation.wdata = wdata;
    operation.size = size;
    operation.what = what;
    server_queue.push_back(operation);
    server_issued++;
    ticket = server_issued;
    while (server_done < ticket)
      @(server_event);
    response = server_response;
    data = server_data;
  endtask

  initial begin
    server_op_t  operation;
    int          id;
    int          response;
    logic [31:0] data;
    forever begin
      while (server_queue.size() == 0)
        @(posedge hclk);
      operation = server_queue.pop_front();
      id = ahb_submit(operation.write, operation.addr, operation.wdata, operation.size);
      ahb_wait(id, response, data);
      case (operation.kind)
        OP_WRITE: `CHECK(response == RESP_OKAY, $sformatf("write of %h to %h completed with response %0d",
                                                          operation.wdata, operation.addr, response));
        OP_READ: `CHECK(response == RESP_OKAY, $sformatf("read of %h completed with response %0d", operation.addr, response));
        OP_CHECK: `CHECK(response == RESP_OKAY && data == operation.wdata,
                         $sformatf("%s: register %h reads %h (response %0d), expected %h",
                                   operation.what, operation.addr, data, response, operation.wdata));
        OP_ERROR: `CHECK(response == RESP_ERROR, $sformatf("%s: access to %h completed with response %0d, not ERROR",
                                                           operation.what, operation.addr, response));
        default: ;
      endcase
      server_response = response;
      server_data = data;
      server_done++;
      ->server_event;
    end
  end

  task automatic ahb_access(bit write, logic [15:0] addr, logic [31:0] wdata, output int response,
                            output logic [31:0] data, input logic [2:0] size = 3'd2);
    server_call(OP_ACCESS, write, addr, wdata, size, "", response, data);
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    int          response;
    logic [31:0] unused;
    server_call(OP_WRITE, 1'b1, addr, data, 3'd2, "", response, unused);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    int response;
    server_call(OP_READ, 1'b0, addr, '0, 3'd2, "", response, data);
  endtask

  task automatic reg_check(logic [15:0] addr, logic [31:0] expected, string what);
    int          response;
    logic [31:0] data;
    server_call(OP_CHECK, 1'b0, addr, expected, 3'd2, what, response, data);
  endtask

  task automatic reg_expect_error(bit write, logic [15:0] addr, logic [31:0] wdata, string what,
                                  input logic [2:0] size = 3'd2);
    int          response;
    logic [31:0] data;
    server_call(OP_ERROR, write, addr, wdata, size, what, response, data);
  endtask

  function automatic logic [15:0] pipe_reg(int p, logic [7:0] offset);
    return (p < 0) ? BCAST_BASE + 16'(offset) : PIPE_BASE + 16'(p * 16'h40) + 16'(offset);
  endfunction

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // Stage and commit one path set; pipe -1 broadcasts
  task automatic load_group(int p, int group, logic [127:0] candidates);
    for (int i = 0; i < word_count; i++)
      reg_write(pipe_reg(p, OFF_PS_DATA0 + 8'(4 * i)), candidates[32*i +: 32]);
    reg_write(pipe_reg(p, OFF_PS_COMMIT), 32'(group));
  endtask

  task automatic set_flips(int p, logic [127:0] flips);
    for (int i = 0; i < word_count; i++)
      reg_write(pipe_reg(p, OFF_PS_FLIP0 + 8'(4 * i)), flips[32*i +: 32]);
  endtask

  // Random path set with a given number of valid candidates
  function automatic logic [127:0] random_path_set(int valid_count);
    logic [127:0] candidates;
    int           order [16];
    int           swap;
    int           temp;
    for (int c = 0; c < candidate_count; c++) begin
      order[c] = c;
      candidates[8*c +: 8] = {1'b0, 1'($urandom), 6'($urandom)};
    end
    for (int c = 15; c > 0; c--) begin
      swap = random_range(0, c);
      temp = order[c];
      order[c] = order[swap];
      order[swap] = temp;
    end
    for (int i = 0; i < valid_count; i++)
      candidates[8*order[i] + 7] = 1'b1;
    return candidates;
  endfunction

  function automatic logic [95:0] random_header(int group, int message_class);
    return make_header({3'($urandom), 9'(group)}, 12'($urandom), {14'($urandom), $urandom},
                       4'(message_class), 22'($urandom));
  endfunction

  function automatic logic [95:0] header_in_bucket(int group, int message_class, int bucket);
    logic [95:0] header;
    do
      header = random_header(group, message_class);
    while (header_bucket(header) != 9'(bucket));
    return header;
  endfunction

  function automatic logic [95:0] header_with_tag(int group, int message_class, int tag_low);
    logic [95:0] header;
    do
      header = random_header(group, message_class);
    while (header_tag(header)[3:0] != 4'(tag_low));
    return header;
  endfunction

  function automatic logic [95:0] same_flow(logic [95:0] header, int group, int message_class);
    return make_header({3'($urandom), 9'(group)}, header_source(header), header_address(header),
                       4'(message_class), 22'($urandom));
  endfunction

  task automatic wait_drained(int limit = 100000);
    int waited;
    waited = 0;
    forever begin
      bit busy;
      busy = 1'b0;
      for (int p = 0; p < pipe_count; p++)
        if (offers[p].size() > 0 || pending[p].size() > 0)
          busy = 1'b1;
      if (!busy)
        break;
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("traffic not drained after %0d cycles", limit));
        for (int p = 0; p < pipe_count; p++) begin
          offers[p].delete();
          pending[p].delete();
        end
        break;
      end
    end
    wait_clk(2);
  endtask

  task automatic wait_pipe_drained(int p, int limit = 100000);
    int waited;
    waited = 0;
    while (offers[p].size() > 0 || pending[p].size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("pipe %0d not drained after %0d cycles", p, limit));
        offers[p].delete();
        pending[p].delete();
      end
    end
  endtask

  task automatic traffic(bit enable);
    for (int p = 0; p < pipe_count; p++)
      traffic_enable[p] = enable;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Resets

  // Assert rst_n at a random point of a cycle for the given number of rising edges
  realtime core_fall_time;
  int      core_resets_done = 0;

  task automatic core_reset(int cycles);
    #(random_real(0.05, 0.95) * period_ns);
    rst_n = 1'b0;
    core_fall_time = $realtime;
    occ_force_zero = 1'b1;
    #(real'(cycles) * period_ns);
    rst_n = 1'b1;
    core_resets_done++;
  endtask

  task automatic ahb_reset_sync(int cycles);
    ahb_reset_length = cycles;
    ahb_reset_low_count = 0;
    ahb_reset_request = 1'b1;
    while (ahb_reset_request)
      @(posedge hclk);
  endtask

  task automatic ahb_reset_async(int cycles);
    ahb_reset_length = cycles;
    ahb_reset_low_count = 0;
    #(random_real(0.05, 0.95) * 2.0 * hclk_half_ns);
    ahb_hresetn = 1'b0;
  endtask

  task automatic wait_ahb_released();
    while (!ahb_hresetn)
      @(posedge hclk);
  endtask

  task automatic wait_core_up(int limit = 4000);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_read(REG_PORT_STATUS, status);
      polls++;
      if (polls > limit) begin
        fail("PORT_STATUS still shows reset or initialization");
        break;
      end
    end while (status[1:0] != 2'b00);
  endtask

  // Both resets from time zero, then the core comes up
  task automatic power_up(int core_cycles = 16, int ahb_cycles = 8);
    logic [31:0] id;
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    ahb_reset_length = ahb_cycles;
    occ_force_zero = 1'b1;
    for (int p = 0; p < pipe_count; p++) begin
      last_accept_edge[p] = 0;
      last_decision_edge[p] = 0;
      ready_phase[p] = 0;
    end
    for (int i = 0; i < egress_count; i++)
      path_delay[i] = 0;
    wait_clk(1);
    #(real'(core_cycles - 1) * period_ns + random_real(0.1, 0.9) * period_ns);
    rst_n = 1'b1;
    wait_ahb_released();
    progress($sformatf("resets released (rst_n %0d cycles, ahb_hresetn %0d hclk cycles)", core_cycles, ahb_cycles));
    reg_check(REG_ID, {16'h414C, 8'(NPIPE), 8'h01}, "ID");
    wait_core_up();
    progress("core up");
    wait_clk(4);
    occ_force_zero = 1'b0;
  endtask

  task automatic wait_running(int limit = RESET_WAIT_MAX + 400);
    int waited;
    waited = 0;
    forever begin
      bit all;
      all = 1'b1;
      for (int p = 0; p < pipe_count; p++)
        if (ready_phase[p] != 2)
          all = 1'b0;
      if (all)
        break;
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail("pipes not ready after the post-reset wait");
        break;
      end
    end
    progress($sformatf("all pipes ready, %0d cycles after rst_n rose", ready_rise_cycles[0]));
  endtask

  task automatic set_congestion(logic [31:0] value);
    // Changing the filter is exact only with the filter at rest.
    if (!filter_at_rest()) begin
      occ_force_zero = 1'b1;
      while (!filter_at_rest())
        @(posedge clk);
    end
    reg_write(REG_CONG_CTRL, value);
    wait_clk(4);
    occ_force_zero = 1'b0;
  endtask

  task automatic read_pipe_counters(int p, output logic [31:0] corrected, output logic [31:0] uncorrectable,
                                    output logic [31:0] errors);
    reg_read(pipe_reg(p, OFF_CNT_CORR), corrected);
    reg_read(pipe_reg(p, OFF_CNT_UNCORR), uncorrectable);
    reg_read(pipe_reg(p, OFF_CNT_DEC_ERR), errors);
  endtask

  task automatic check_pipe_counters(string what);
    for (int p = 0; p < pipe_count; p++) begin
      reg_check(pipe_reg(p, OFF_CNT_CORR), count_corrected[p], $sformatf("%s: CNT_CORR of pipe %0d", what, p));
      reg_check(pipe_reg(p, OFF_CNT_UNCORR), count_uncorrectable[p], $sformatf("%s: CNT_UNCORR of pipe %0d", what, p));
      reg_check(pipe_reg(p, OFF_CNT_DEC_ERR), count_dec_err[p], $sformatf("%s: CNT_DEC_ERR of pipe %0d", what, p));
    end
  endtask

  `include "alb_tb_tests.svh"

  // Each run in its own process
  bit test_started = 1'b0;
  bit test_finished = 1'b0;

  initial begin
    wait (test_started);
    if (test_name == "virus") begin
      test_virus();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "cases") begin
      test_cases();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "secded") begin
      test_secded();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "saturate") begin
      test_saturate();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "bucket") begin
      test_bucket();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "flush") begin
      test_flush();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ahb_first") begin
      test_ahb_first();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "resets") begin
      test_resets();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_offsets") begin
      test_reset_offsets();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "counters") begin
      test_counters();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "occupancy") begin
      test_occupancy();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random") begin
      test_random();
      test_finished = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Test selection

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    for (int p = 0; p < pipe_count; p++) begin
      traffic_enable[p] = 1'b0;
      accepted_count[p] = 0;
      decision_count[p] = 0;
      window_count[p] = 0;
      commit_slots_seen[p] = 0;
      offer_edge[p] = 0;
      first_accept_mark[p] = 0;
    end
    model_reset();
    progress($sformatf("seed %0d, clk period %0.4f ns, hclk phase %0.3f ns", seed, period_ns, hclk_phase_ns));
    case (test_name)
      "virus", "cases", "secded", "saturate", "bucket", "flush", "ahb_first", "resets", "reset_offsets",
      "registers", "counters", "occupancy", "random": begin
        test_started = 1'b1;
        while (!test_finished)
          @(posedge clk);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained();
    progress($sformatf("%0d checks, %0d decisions, %0d failures", check_count, total_decisions(), error_count));
    if (check_count == 0)
      fail("no check ran");
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", error_count);
      $error("alb_tb: %0d failures", error_count);
    end
    $finish;
  end

  function automatic longint total_decisions();
    longint total;
    total = 0;
    for (int p = 0; p < pipe_count; p++)
      total += decision_count[p];
    return total;
  endfunction

endmodule
