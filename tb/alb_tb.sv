// MARACAS-ALB top-level testbench

// Decision reference functions
package alb_ref_pkg;

  // Loop bounds held in variables, so the simulator keeps these loops rolled
  int message_bits = 58;
  int data_bits = 56;
  int half_candidates = 8;
  int candidate_count = 16;

  typedef struct packed {
    logic       valid;
    logic [5:0] port;
  } candidate_t;

  typedef struct packed {
    logic [55:0] data;
    logic        corrected;
    logic        uncorrectable;
  } decoded_t;

  // Path set of one group as a lookup sees it
  typedef struct packed {
    candidate_t [15:0] candidates;
    logic              corrected;
    logic              uncorrectable;
    logic [63:0]       port_mask;
  } path_set_t;

  // Bucket state of the flow table. The stamp is the acceptance edge itself, not its 16 bits,
  // so that the age is exact for every idle time.
  typedef struct packed {
    logic        valid;
    logic [5:0]  port;
    logic [8:0]  tag;
    logic [63:0] stamp;
  } bucket_t;

  // Result of one decision
  typedef struct packed {
    logic       error;
    logic [5:0] port;
    logic [8:0] group;
  } decision_t;

  // Header fields
  function automatic logic [8:0] header_group(input logic [95:0] header);
    return header[8:0];
  endfunction

  function automatic logic [11:0] header_source(input logic [95:0] header);
    return header[23:12];
  endfunction

  function automatic logic [45:0] header_address(input logic [95:0] header);
    return header[69:24];
  endfunction

  function automatic logic [3:0] header_class(input logic [95:0] header);
    return header[73:70];
  endfunction

  function automatic logic [95:0] make_header(input logic [11:0] destination, input logic [11:0] source,
                                               input logic [45:0] address, input logic [3:0] message_class,
                                               input logic [21:0] reserved);
    return {reserved, message_class, address, source, destination};
  endfunction

  // CRC-32C over {source, address}, most significant bit first
  function automatic logic [31:0] flow_crc(input logic [11:0] source, input logic [45:0] address);
    logic [57:0] message;
    logic [31:0] crc;
    logic        feedback;
    message = {source, address};
    crc = 32'hFFFF_FFFF;
    for (int i = message_bits - 1; i >= 0; i--) begin
      feedback = crc[31] ^ message[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ 32'h1EDC_6F41;
    end
    return crc;
  endfunction

  function automatic logic [8:0] header_bucket(input logic [95:0] header);
    logic [31:0] crc;
    crc = flow_crc(header_source(header), header_address(header));
    return crc[8:0];
  endfunction

  function automatic logic [8:0] header_tag(input logic [95:0] header);
    logic [31:0] crc;
    crc = flow_crc(header_source(header), header_address(header));
    return crc[17:9];
  endfunction

  // Hsiao column of data bit j: the j-th weight-3 byte in increasing order
  logic [7:0] columns [56];
  bit         columns_ready = 1'b0;

  function automatic void build_columns();
    int count;
    count = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value[7:0]) == 3) begin
        columns[count] = value[7:0];
        count++;
      end
    end
    columns_ready = 1'b1;
  endfunction

  function automatic logic [7:0] hsiao_column(input int index);
    if (!columns_ready)
      build_columns();
    return columns[index];
  endfunction

  function automatic logic [7:0] check_bits(input logic [55:0] data);
    logic [7:0] check;
    check = '0;
    for (int j = 0; j < data_bits; j++)
      if (data[j])
        check ^= hsiao_column(j);
    return check;
  endfunction

  function automatic logic [63:0] secded_encode(input logic [55:0] data);
    return {check_bits(data), data};
  endfunction

  function automatic decoded_t secded_decode(input logic [63:0] word);
    decoded_t   result;
    logic [7:0] syndrome;
    result.data = word[55:0];
    result.corrected = 1'b0;
    result.uncorrectable = 1'b0;
    syndrome = word[63:56] ^ check_bits(word[55:0]);
    if (syndrome == 8'h00) begin
      return result;
    end
    if ($countones(syndrome) == 1) begin
      result.corrected = 1'b1;
      return result;
    end
    if ($countones(syndrome) == 3) begin
      for (int j = 0; j < data_bits; j++)
        if (hsiao_column(j) == syndrome)
          result.data[j] = ~result.data[j];
      result.corrected = 1'b1;
      return result;
    end
    result.uncorrectable = 1'b1;
    return result;
  endfunction

  // Pack eight staged candidate bytes into a half-row's data bits
  function automatic logic [55:0] half_row_data(input logic [63:0] staged);
    logic [55:0] data;
    for (int i = 0; i < half_candidates; i++)
      data[7*i +: 7] = {staged[8*i + 7], staged[8*i +: 6]};
    return data;
  endfunction

  // Turn two stored codewords into the path set that a lookup uses
  function automatic path_set_t decode_path_set(input logic [63:0] word0, input logic [63:0] word1);
    path_set_t set;
    decoded_t  half0;
    decoded_t  half1;
    half0 = secded_decode(word0);
    half1 = secded_decode(word1);
    set.corrected = half0.corrected | half1.corrected;
    set.uncorrectable = half0.uncorrectable | half1.uncorrectable;
    set.port_mask = '0;
    for (int i = 0; i < half_candidates; i++) begin
      set.candidates[i] = candidate_t'(half0.data[7*i +: 7]);
      set.candidates[i + 8] = candidate_t'(half1.data[7*i +: 7]);
    end
    for (int c = 0; c < candidate_count; c++)
      if (set.candidates[c].valid)
        set.port_mask[set.candidates[c].port] = 1'b1;
    if (set.uncorrectable)
      set.port_mask = '0;
    return set;
  endfunction

  // Filter step of one port
  function automatic logic [15:0] filter_step(input logic [15:0] average, input logic [7:0] occupancy,
                                             input int shift);
    int difference;
    difference = (int'(occupancy) <<< 8) - int'(average);
    return 16'(int'(average) + (difference >>> shift));
  endfunction

  // An enabled port saturates at 0xFE, since 0xFF is the code of a disabled port.
  function automatic logic [7:0] quantize(input logic [15:0] average, input int shift, input logic [7:0] maximum);
    logic [7:0] level;
    logic [7:0] limit;
    level = average[15:8] >> shift;
    limit = (maximum > 8'hFE) ? 8'hFE : maximum;
    return (level > limit) ? limit : level;
  endfunction

  // Path set with every candidate on a disabled port taken as not valid
  function automatic path_set_t without_disabled(input path_set_t set, input logic [63:0] disabled);
    for (int c = 0; c < candidate_count; c++)
      if (disabled[set.candidates[c].port])
        set.candidates[c].valid = 1'b0;
    set.port_mask = set.port_mask & ~disabled;
    return set;
  endfunction

  // Least-loaded candidate: lowest {not valid, level}, ties to lowest index XOR tag
  function automatic int least_loaded(input path_set_t set, input logic [511:0] levels, input logic [3:0] tag_low);
    logic [12:0] key;
    logic [12:0] best_key;
    int          best;
    best = 0;
    best_key = '1;
    for (int c = 0; c < candidate_count; c++) begin
      key = {~set.candidates[c].valid, levels[8*set.candidates[c].port +: 8], 4'(c) ^ tag_low};
      if (key < best_key) begin
        best_key = key;
        best = c;
      end
    end
    return best;
  endfunction

  function automatic int fallback_index(input path_set_t set, input logic [3:0] tag_low);
    int index;
    for (int step = 0; step < candidate_count; step++) begin
      index = (int'(tag_low) + step) % 16;
      if (set.candidates[index].valid)
        return index;
    end
    return -1;
  endfunction

endpackage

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
  // A synchronizer model with a random extra cycle needs one edge more (+settle_edges=7).
  int SETTLE_EDGES = 6;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_PORT_STATUS = 16'h0004;
  localparam logic [15:0] REG_CONG_CTRL = 16'h1000;
  localparam logic [15:0] REG_SAMPLE_CMD = 16'h1004;
  localparam logic [15:0] REG_SAMPLE_STATUS = 16'h1008;
  localparam logic [15:0] REG_SAMPLE_LO = 16'h100C;
  localparam logic [15:0] REG_SAMPLE_HI = 16'h1010;
  localparam logic [15:0] REG_SAMPLE_DROPS = 16'h1014;
  localparam logic [15:0] REG_PORT_DISABLE_LO = 16'h1018;
  localparam logic [15:0] REG_PORT_DISABLE_HI = 16'h101C;
  localparam logic [15:0] PIPE_BASE = 16'h1100;
  localparam logic [15:0] BCAST_BASE = 16'h1300;
  localparam logic [7:0] OFF_PIPE_CTRL = 8'h00;
  localparam logic [7:0] OFF_SKEW_BOUND = 8'h04;
  localparam logic [7:0] OFF_ORDER_MASK = 8'h08;
  localparam logic [7:0] OFF_PIPE_STATUS = 8'h0C;
  localparam logic [7:0] OFF_PS_DATA0 = 8'h10;
  localparam logic [7:0] OFF_PS_FLIP0 = 8'h20;
  localparam logic [7:0] OFF_PS_COMMIT = 8'h30;
  localparam logic [7:0] OFF_CNT_SHARED = 8'h30;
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
  longint       shared_seen [NPIPE];
  longint       shared_taken [NPIPE];
  longint       shared_slack [NPIPE];
  bit           shared_unknown [NPIPE];
  longint       shared_reads = 0;
  logic [31:0]  cong_ctrl;
  logic [15:0]  average [NUM_EGRESS];
  logic [CONG_WIDTH-1:0] levels_now;
  logic [CONG_WIDTH-1:0] levels_previous;
  int           model_epoch = 0;

  // Port-disable mask. While a write of it is in flight the model decides each header with the
  // old and the new mask, and the decision shows which one the pipe used.
  logic [63:0]  disable_mask;
  logic [63:0]  disable_next;
  bit           disable_moving;
  longint       disable_issue_edge = -1;
  longint       disable_complete_edge = -1;
  longint       switch_last_old [NPIPE];
  longint       switch_first_new [NPIPE];
  bit           switch_went_back [NPIPE];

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

  // Shared-bucket events whose decisions have left, less those that reads returned
  function automatic void clear_shared(int p);
    shared_seen[p] = 0;
    shared_taken[p] = 0;
    shared_slack[p] = 0;
    shared_unknown[p] = 1'b0;
  endfunction

  function automatic longint shared_count(int p);
    longint count;
    count = shared_seen[p] - shared_taken[p];
    return (count > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : count;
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
      clear_shared(p);
    end
    cong_ctrl = 32'h00FF_0002;
    for (int i = 0; i < egress_count; i++)
      average[i] = '0;
    levels_now = '0;
    levels_previous = '0;
    disable_mask = '0;
    disable_next = '0;
    disable_moving = 1'b0;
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
    logic [63:0] stored_age;
    logic [15:0] candidates_valid;
    logic        shared;
    logic [63:0] disabled_sure;
    logic        two_way;
    decision_t   alternative;
    logic        alternative_shared;
    logic        error_deferred;
  } pending_t;

  // Decide one accepted header with a given mask and update the model's flow table and counters
  function automatic pending_t decide_with_mask(int p, logic [95:0] header, longint edge_index, logic [63:0] disabled);
    pending_t     entry;
    path_set_t    set;
    logic [31:0]  crc;
    logic [8:0]   bucket;
    logic [8:0]   tag;
    logic [CONG_WIDTH-1:0] levels;
    logic [63:0]  now;
    logic [63:0]  age;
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
    entry.shared = 1'b0;
    entry.stored_port = '0;
    entry.stored_age = '0;
    entry.disabled_sure = disabled;
    entry.two_way = 1'b0;
    entry.alternative = '0;
    entry.alternative_shared = 1'b0;
    entry.error_deferred = 1'b0;

    crc = flow_crc(header_source(header), header_address(header));
    bucket = crc[8:0];
    tag = crc[17:9];
    set = without_disabled(ps_set[p][header_group(header)], disabled);
    for (int c = 0; c < candidate_count; c++)
      entry.candidates_valid[c] = set.candidates[c].valid;
    levels = inner_pipe(p) ? levels_now : levels_previous;
    now = 64'(edge_index);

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
    age = now - state.stamp;
    idle = !state.valid || age > 64'(effective_bound(p));
    entry.stored_port = state.port;
    entry.stored_age = state.valid ? age : '1;
    entry.rule = idle ? 3'd2 : (set.port_mask[state.port] ? 3'd3 : 3'd4);
    if (idle) begin
      entry.expected.port = set.candidates[least].port;
      flow[p][bucket] = '{valid: 1'b1, port: set.candidates[least].port, tag: tag, stamp: now};
      return entry;
    end

    // a busy bucket of another flow counts, and keeps its port under the header's tag
    stored_valid = set.port_mask[state.port];
    entry.expected.port = stored_valid ? state.port : set.candidates[fallback].port;
    entry.shared = state.tag != tag;
    flow[p][bucket].tag = tag;
    flow[p][bucket].stamp = now;
    return entry;
  endfunction

  // Decide with the mask in force, or with both masks while a write of it is in flight
  function automatic pending_t model_decide(int p, logic [95:0] header, longint edge_index);
    pending_t    entry;
    pending_t    other;
    logic [8:0]  bucket;
    bucket_t     stored;
    bucket_t     after_new;
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    logic [31:0] errors;
    if (!disable_moving)
      return decide_with_mask(p, header, edge_index, disable_mask);

    bucket = header_bucket(header);
    stored = flow[p][bucket];
    corrected = count_corrected[p];
    uncorrectable = count_uncorrectable[p];
    errors = count_dec_err[p];
    other = decide_with_mask(p, header, edge_index, disable_next);
    after_new = flow[p][bucket];
    flow[p][bucket] = stored;
    count_corrected[p] = corrected;
    count_uncorrectable[p] = uncorrectable;
    count_dec_err[p] = errors;
    entry = decide_with_mask(p, header, edge_index, disable_mask);

    // The two masks must leave the bucket alike, or the model could not follow the pipe.
    if (flow[p][bucket] != after_new)
      fail($sformatf("pipe %0d: header %h accepted at edge %0d during a PORT_DISABLE write leaves bucket %0d in one of two states",
                     p, header, edge_index, bucket));
    entry.disabled_sure = disable_mask & disable_next;
    entry.alternative = other.expected;
    entry.alternative_shared = other.shared;
    entry.two_way = other.expected != entry.expected;
    if (!entry.two_way && other.shared != entry.shared)
      fail($sformatf("pipe %0d: header %h: the two masks give one decision but different shared-bucket events", p, header));
    if (entry.two_way && other.expected.error != entry.expected.error) begin
      entry.error_deferred = 1'b1;
      count_dec_err[p] = errors;
    end
    return entry;
  endfunction

  // Note which mask a header decided during a write used
  function automatic void note_mask_used(int p, longint edge_index, bit used_new);
    if (used_new) begin
      if (switch_first_new[p] < 0 || edge_index < switch_first_new[p])
        switch_first_new[p] = edge_index;
    end else begin
      if (switch_first_new[p] >= 0 && edge_index > switch_first_new[p])
        switch_went_back[p] = 1'b1;
      if (edge_index > switch_last_old[p])
        switch_last_old[p] = edge_index;
    end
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
  logic [63:0] last_disabled_sure [NPIPE];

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
  int         flush_bound [NPIPE];
  int         flush_low_cycles [NPIPE];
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
        if (!low_run_hold[p])
          flush_low_cycles[p] = low_run[p];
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
        clear_shared(p);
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
            `CHECK(clk_edge - last_decision_edge[p] >= flush_bound[p],
                        $sformatf("pipe %0d: header accepted %0d cycles after the last decision, within the bound %0d after a flush",
                                  p, clk_edge - last_decision_edge[p], flush_bound[p]));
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
          last_disabled_sure[p] = '0;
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
            last_disabled_sure[p] = entry.disabled_sure;
            if (fall_window)
              tolerated_after_fall++;
            if (latency > latency_max)
              latency_max = latency;
            decision_count[p]++;
            if (entry.two_way) begin
              bit used_new;
              used_new = group == entry.alternative.group && decision_error[p] == entry.alternative.error &&
                         port == entry.alternative.port;
              if (!used_new && !(group == entry.expected.group && decision_error[p] == entry.expected.error &&
                                 port == entry.expected.port))
                $display("  model: during a PORT_DISABLE write, the new mask gives port %0d err %0d",
                         entry.alternative.port, entry.alternative.error);
              note_mask_used(p, entry.edge_index, used_new);
              if (used_new) begin
                entry.expected = entry.alternative;
                entry.shared = entry.alternative_shared;
              end
              if (entry.error_deferred && entry.expected.error)
                count_dec_err[p]++;
            end
            if (entry.shared)
              shared_seen[p]++;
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
          // every port given without dec_err belongs to the group's path set and is enabled
          if (!decision_error[p]) begin
            `CHECK(ps_mask_allowed[p][group][port] || ps_set[p][group].port_mask[port],
                        $sformatf("pipe %0d: dec_port %0d is not a valid candidate of group %0d", p, port, group));
            `CHECK(!last_disabled_sure[p][port],
                   $sformatf("pipe %0d: dec_port %0d was disabled when the header was accepted", p, port));
          end else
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
  bit           ahb_error_last = 1'b0;
  int           ahb_wait_states = 0;
  int           ahb_last_wait_states = 0;
  longint       ahb_transfers_done = 0;
  event         ahb_taken;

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

  // CNT_SHARED read of one pipe: the events seen when its address phase was taken
  longint shared_issue_seen [int];

  function automatic int shared_read_pipe(ahb_request_t request);
    int         first;
    int         last;
    logic [7:0] offset;
    if (request.write || request.trans != 2'b10 || request.size != 3'd2 || request.addr[1:0] != 2'b00)
      return -1;
    if (!pipe_register(request.addr, first, last, offset) || first != last || offset != OFF_CNT_SHARED)
      return -1;
    return first;
  endfunction

  // A read returns the events up to some cycle between its address phase and its completion,
  // and clears them, so it lies between the count at the two times and leaves the rest behind.
  // After a read of a saturated count the slack is the number of events that may or may not
  // have been cleared with it.
  function automatic void shared_read_complete(ahb_request_t request, int response, logic [31:0] data);
    int     p;
    longint issued;
    longint lowest;
    longint highest;
    longint taken_low;
    p = shared_read_pipe(request);
    if (p < 0 || !shared_issue_seen.exists(request.id))
      return;
    issued = shared_issue_seen[request.id];
    lowest = issued - shared_taken[p] - shared_slack[p];
    highest = shared_count(p);
    shared_issue_seen.delete(request.id);
    if (request.epoch != model_epoch)
      return;
    if (response == RESP_ABANDONED) begin
      shared_unknown[p] = 1'b1;
      progress($sformatf("pipe %0d: CNT_SHARED read abandoned, count unknown until a core reset", p));
      return;
    end
    if (response != RESP_OKAY || shared_unknown[p])
      return;
    shared_reads++;
    if (lowest > 64'hFFFF_FFFF)
      lowest = 64'hFFFF_FFFF;
    `CHECK(longint'(data) >= lowest && longint'(data) <= highest,
           (lowest == highest) ? $sformatf("pipe %0d: CNT_SHARED reads %0d, model %0d", p, data, lowest) :
           $sformatf("pipe %0d: CNT_SHARED read in traffic gave %0d, model %0d to %0d", p, data, lowest, highest));

    // The saturated value does not tell which events the read took, only that it took every
    // event up to its address phase.
    if (data == 32'hFFFF_FFFF && highest == 64'hFFFF_FFFF) begin
      shared_taken[p] = issued;
      shared_slack[p] = shared_seen[p] - issued;
      return;
    end
    taken_low = shared_taken[p] + longint'(data);
    shared_taken[p] = (taken_low > issued) ? taken_low : issued;
    shared_slack[p] = ((taken_low + shared_slack[p] < shared_seen[p]) ? taken_low + shared_slack[p] : shared_seen[p])
                      - shared_taken[p];

    // Start again from the read after one outside the bounds, so that one fault is reported once.
    if (shared_slack[p] < 0)
      shared_slack[p] = 0;
  endfunction

  // Register write seen by the model when its address phase is taken
  function automatic void register_issue(ahb_request_t request);
    int         first;
    int         last;
    logic [7:0] offset;
    if (shared_read_pipe(request) >= 0)
      shared_issue_seen[request.id] = shared_seen[shared_read_pipe(request)];
    if (!request.write || request.trans != 2'b10 || request.size != 3'd2 || request.addr[1:0] != 2'b00)
      return;
    if (request.addr == REG_PORT_DISABLE_LO || request.addr == REG_PORT_DISABLE_HI) begin
      disable_next = (request.addr == REG_PORT_DISABLE_LO) ? {disable_mask[63:32], request.wdata} :
                                                            {request.wdata, disable_mask[31:0]};
      disable_moving = 1'b1;
      disable_issue_edge = clk_edge;
      disable_complete_edge = -1;
      for (int p = 0; p < pipe_count; p++) begin
        switch_last_old[p] = -1;
        switch_first_new[p] = -1;
        switch_went_back[p] = 1'b0;
      end
      return;
    end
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
    if (request.addr == REG_PORT_DISABLE_LO || request.addr == REG_PORT_DISABLE_HI) begin
      if (response == RESP_ABANDONED)
        fail("a PORT_DISABLE write was abandoned, which the bench model cannot follow");
      else if (response == RESP_OKAY)
        disable_mask = disable_next;
      disable_moving = 1'b0;
      disable_complete_edge = clk_edge;
      return;
    end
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
            flush_bound[p] = effective_bound(p);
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
    if (issued) begin
      register_complete(request, response);
      shared_read_complete(request, response, data);
    end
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
            `CHECK(ahb_error_last, $sformatf("AHB ERROR to %h without its first cycle just before", ahb_data_request.addr));
          else
            `CHECK(!ahb_error_first, $sformatf("AHB response to %h went from ERROR to OKAY", ahb_data_request.addr));
          ahb_last_wait_states = ahb_wait_states;
          ahb_finish(ahb_data_request, response_sample ? RESP_ERROR : RESP_OKAY, data_sample);
          ahb_data_active = 1'b0;
        end else begin
          if (response_sample)
            ahb_error_first = 1'b1;
          ahb_error_last = response_sample;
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
        ahb_error_last = 1'b0;
        ahb_wait_states = 0;
        register_issue(ahb_data_request);
        ->ahb_taken;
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
  // Internal probes

  // Sign-off builds the testbench without these, since there it may not reach inside the
  // design. Define ALB_TB_PROBES to run them. Their process stands at the end of the module.
`ifdef ALB_TB_PROBES
  realtime     acknowledge_seen_time = -1.0;
  bit          response_held = 1'b0;
  logic        held_acknowledge;
  logic        held_request;
  logic        held_error;
  logic [31:0] held_rdata;
  longint      held_windows = 0;
  longint      held_cycles = 0;
`endif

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

  // Address bits that move a header to any other bucket. The CRC is affine in the message, so
  // flipping the bits of moves[d] changes the bucket by d whatever the rest of the header holds.
  logic [8:0] bucket_moves [2][512];
  bit         bucket_moves_ready = 1'b0;
  int         move_base [2] = '{0, 20};

  function automatic void build_bucket_moves();
    logic [31:0] base;
    logic [8:0]  column [9];
    logic [8:0]  change;
    bit          found [512];
    base = flow_crc(12'h0, 46'h0);
    for (int window = 0; window < 2; window++) begin
      for (int i = 0; i < 9; i++) begin
        logic [31:0] crc;
        crc = flow_crc(12'h0, 46'(1) << (move_base[window] + i));
        column[i] = crc[8:0] ^ base[8:0];
      end
      for (int d = 0; d < 512; d++)
        found[d] = 1'b0;
      for (int mask = 0; mask < 512; mask++) begin
        change = '0;
        for (int i = 0; i < 9; i++)
          if (mask[i])
            change ^= column[i];
        if (!found[change]) begin
          found[change] = 1'b1;
          bucket_moves[window][change] = 9'(mask);
        end
      end
      for (int d = 0; d < 512; d++)
        if (!found[d])
          fail($sformatf("address bits %0d to %0d cannot move a header by %0d buckets", move_base[window],
                         move_base[window] + 8, d));
    end
    bucket_moves_ready = 1'b1;
  endfunction

  // Move a header into a bucket by flipping address bits of one window
  function automatic logic [95:0] move_to_bucket(logic [95:0] header, int bucket, int window = 0);
    logic [8:0]  change;
    logic [45:0] address;
    if (!bucket_moves_ready)
      build_bucket_moves();
    change = header_bucket(header) ^ 9'(bucket);
    address = header_address(header) ^ (46'(bucket_moves[window][change]) << move_base[window]);
    header = make_header(header[11:0], header_source(header), address, header_class(header), header[95:74]);
    if (header_bucket(header) != 9'(bucket))
      fail($sformatf("header moved to bucket %0d, not %0d", header_bucket(header), bucket));
    return header;
  endfunction

  function automatic logic [95:0] header_in_bucket(int group, int message_class, int bucket);
    return move_to_bucket(random_header(group, message_class), bucket);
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

  // Assert rst_n at a random point of a cycle, or lead_ns from now, for the given number of rising edges
  realtime core_fall_time;
  int      core_resets_done = 0;

  task automatic core_reset(int cycles, real lead_ns = -1.0);
    if (lead_ns < 0.0)
      #(random_real(0.05, 0.95) * period_ns);
    else
      #(lead_ns);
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

  // Both resets from time zero, then the core comes up. A later test of the run resumes instead.
  task automatic power_up(int core_cycles = 16, int ahb_cycles = 8);
    logic [31:0] id;
    if (test_turn > 0) begin
      resume();
      return;
    end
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

  // A flush of a pipe that has been idle for longer than the bound drains for 10 cycles and
  // clears the flow table for 128, and the bound has passed by then, so hdr_ready is low for
  // those 138 cycles and at most two more of hand-off.
  localparam int FLUSH_CYCLES = 138;

  task automatic check_flush_lengths(string what);
    wait_clk(4);
    for (int p = 0; p < pipe_count; p++) begin
      `CHECK(flush_low_cycles[p] >= FLUSH_CYCLES && flush_low_cycles[p] <= FLUSH_CYCLES + 2,
             $sformatf("pipe %0d: %s: hdr_ready low for %0d cycles, not %0d to %0d", p, what, flush_low_cycles[p],
                       FLUSH_CYCLES, FLUSH_CYCLES + 2));
      flush_low_cycles[p] = -1;
    end
  endtask

  // Start a later test from the running core: defaults back, then every pipe flushed, so that
  // the flow table is empty as after a reset. Path sets, counters and the filter are left.
  task automatic resume();
    progress("resuming after the last test, without a reset");
    traffic(1'b1);
    wait_drained();
    traffic(1'b0);
    junk_offers = 1'b0;
    log_decisions = 1'b0;
    order_check = 1'b0;
    case_compare = 1'b0;
    occ_mode = OCC_STATIC;
    occ_static = '0;
    occ_switch_edge = -1;
    for (int i = 0; i < egress_count; i++)
      path_delay[i] = 0;
    reg_write(pipe_reg(-1, OFF_PIPE_CTRL), 32'h0);
    reg_write(pipe_reg(-1, OFF_SKEW_BOUND), 32'h0);
    reg_write(pipe_reg(-1, OFF_ORDER_MASK), 32'hFFFF);
    reg_write(pipe_reg(-1, OFF_PIPE_CTRL), 32'h2);
    for (int p = 0; p < pipe_count; p++) begin
      poll_status(p, 0, 1'b0, 400, "SWEEP after the flush that resumes");
      poll_status(p, 1, 1'b0, 400, "WAIT after the flush that resumes");
    end
    check_flush_lengths("flush that resumes");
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
    check_shared_counts(what);
  endtask

  // Read and so clear CNT_SHARED of one pipe; the read is checked against the model as it completes
  task automatic read_shared(int p, output logic [31:0] value);
    longint reads;
    reads = shared_reads;
    reg_read(pipe_reg(p, OFF_CNT_SHARED), value);
    `CHECK(shared_reads == reads + 1 || shared_unknown[p], $sformatf("pipe %0d: CNT_SHARED read not checked", p));
  endtask

  task automatic check_shared_counts(string what);
    logic [31:0] value;
    longint      total;
    total = 0;
    for (int p = 0; p < pipe_count; p++) begin
      total += shared_seen[p];
      read_shared(p, value);
    end
    progress($sformatf("%s: CNT_SHARED of every pipe read, %0d events since reset", what, total));
  endtask

  // Read CNT_SHARED of one pipe and hold it to a value that the case was built for
  task automatic expect_shared(int p, longint expected, string what);
    logic [31:0] value;
    read_shared(p, value);
    `CHECK(longint'(value) == expected, $sformatf("pipe %0d: %s: CNT_SHARED reads %0d, the case gives %0d",
                                                 p, what, value, expected));
  endtask

  // Testbench runs

  // ---------------------------------------------------------------------------------------------
  // Shared steps

  int loaded_groups [$];

  // Load random path sets on distinct groups, by broadcast
  task automatic load_random_groups(int count, int minimum_valid = 1, int maximum_valid = 16);
    int group;
    loaded_groups.delete();
    for (int i = 0; i < count; i++) begin
      group = (i * (512 / count)) + random_range(0, (512 / count) - 1);
      loaded_groups.push_back(group);
      load_group(-1, group, random_path_set(random_range(minimum_valid, maximum_valid)));
    end
    progress($sformatf("%0d groups loaded", count));
  endtask

  function automatic int unloaded_group();
    int group;
    bit taken;
    do begin
      group = random_range(0, 511);
      taken = 1'b0;
      foreach (loaded_groups[i])
        if (loaded_groups[i] == group)
          taken = 1'b1;
    end while (taken);
    return group;
  endfunction

  task automatic wait_commits_applied();
    int waited;
    waited = 0;
    forever begin
      bit busy;
      busy = 1'b0;
      for (int p = 0; p < pipe_count; p++)
        if (commit_pending[p].size() > 0)
          busy = 1'b1;
      if (!busy)
        break;
      @(posedge clk);
      waited++;
      if (waited == 2000) begin
        fail("path-set commits not applied after 2000 cycles");
        break;
      end
    end
  endtask

  function automatic logic [CONG_WIDTH-1:0] random_occupancy();
    logic [CONG_WIDTH-1:0] value;
    for (int i = 0; i < CONG_WIDTH / 32; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // Keep every pipe's offer queue topped up with random headers while the flag is set
  bit feeder_on = 1'b0;
  int feeder_gap_max = 3;
  int feeder_unloaded_percent = 5;

  task automatic feeder();
    while (feeder_on) begin
      for (int p = 0; p < pipe_count; p++) begin
        while (offers[p].size() < 4) begin
          int group;
          if (loaded_groups.size() == 0 || random_range(1, 100) <= feeder_unloaded_percent)
            group = random_range(0, 511);
          else
            group = loaded_groups[random_range(0, loaded_groups.size() - 1)];
          push_offer(p, random_header(group, random_range(0, 15)), random_range(1, feeder_gap_max));
        end
      end
      @(posedge clk);
    end
  endtask

  task automatic stop_feeder();
    feeder_on = 1'b0;
    wait_clk(2);
  endtask

  // ---------------------------------------------------------------------------------------------
  // 1. Sustained workload and power virus

  task automatic test_virus();
    localparam int WINDOW = 4000;
    localparam int EXTRA = 80;
    int     minimum;
    real    measured_period;
    real    gps;
    junk_offers = 1'b1;
    power_up();
    set_congestion(32'h00FF_0000);
    reg_write(pipe_reg(-1, OFF_SKEW_BOUND), 32'h0);
    reg_write(pipe_reg(-1, OFF_ORDER_MASK), 32'hFFFF);
    load_random_groups(64, 1, 16);

    // headers whose buckets were not used in the 16 headers before, so every bucket is idle
    for (int p = 0; p < pipe_count; p++) begin
      int recent [$];
      for (int i = 0; i < WINDOW + EXTRA; i++) begin
        logic [95:0] header;
        bit          reused;
        do begin
          header = random_header(loaded_groups[random_range(0, loaded_groups.size() - 1)], random_range(0, 15));
          reused = 1'b0;
          foreach (recent[j])
            if (recent[j] == int'(header_bucket(header)))
              reused = 1'b1;
        end while (reused);
        recent.push_back(int'(header_bucket(header)));
        if (recent.size() > 16)
          void'(recent.pop_front());
        push_offer(p, header, 1);
      end
    end
    progress("headers generated");

    occ_static = random_occupancy();
    wait_running();
    junk_offers = 1'b0;
    wait_clk(2);
    occ_mode = OCC_TOGGLE;
    traffic(1'b1);
    window_start = clk_edge + 30;
    window_end = window_start + WINDOW;
    progress($sformatf("sustained window from edge %0d to %0d", window_start, window_end));
    wait_drained();
    occ_mode = OCC_STATIC;

    minimum = WINDOW * 2;
    for (int p = 0; p < pipe_count; p++) begin
      `CHECK(window_count[p] == WINDOW,
                  $sformatf("pipe %0d decided %0d times in the %0d-cycle window", p, window_count[p], WINDOW));
      if (window_count[p] < minimum)
        minimum = int'(window_count[p]);
    end
    measured_period = (window_end_time - window_start_time) / real'(WINDOW);
    gps = real'(minimum) / (real'(WINDOW) * measured_period);
    progress($sformatf("measured clk period %0.4f ns, lowest pipe %0d decisions", measured_period, minimum));
    $display("FIGURE pipe_gps %.3f", gps);
    $display("FIGURE decision_latency_cycles %0d", latency_max);

    // window of the power virus, which sign-off's power and IR take alone
    $display("FIGURE virus_window_start_ns %.1f", window_start_time);
    $display("FIGURE virus_window_end_ns %.1f", window_end_time);
    check_pipe_counters("virus");
  endtask

  // ---------------------------------------------------------------------------------------------
  // 2. Table loads and lookups from the reference model's cases

  function automatic string strip_line(string line);
    string result;
    result = "";
    for (int i = 0; i < line.len(); i++) begin
      byte character;
      character = line.getc(i);
      if (character == "/" && i + 1 < line.len() && line.getc(i + 1) == "/")
        break;
      if (character == "_" || character == " " || character == "\t" || character == "\n" || character == "\r")
        continue;
      result = $sformatf("%s%c", result, character);
    end
    return result;
  endfunction

  task automatic read_hex_words(string path, ref logic [511:0] words [$], output bit ok);
    int    fd;
    string line;
    string text;
    int    line_number;
    words.delete();
    ok = 1'b0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      logic [511:0] value;
      line_number++;
      text = strip_line(line);
      if (text.len() == 0)
        continue;
      if ($sscanf(text, "%h", value) != 1 || text.getc(0) == "@") begin
        fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, text));
        $fclose(fd);
        return;
      end
      words.push_back(value);
    end
    $fclose(fd);
    ok = 1'b1;
    progress($sformatf("%s: %0d words", path, words.size()));
  endtask

  // One case from its files. A case after the first starts from a flush, which empties the flow
  // table as the core reset does, and it writes its own bounds before that flush so that the
  // flush's wait is the new bound and not the last case's.
  task automatic run_case(string name, bit first);
    string        folder;
    string        base;
    logic [511:0] words [$];
    bit           ok;
    int           headers [NPIPE];
    int           expects [NPIPE];
    longint       shared_expect [NPIPE];
    int           index;
    bit           ended;

    // Take the case files from the folder that +case_dir= names, so that a run on a patched copy
    // of the sources reads that copy's expected decisions and not the release's.
    if (!$value$plusargs("case_dir=%s", folder))
      folder = "tests/cases";
    base = {folder, "/", name};
    progress($sformatf("case %s", name));
    if (first) begin
      junk_offers = 1'b1;
      power_up();
    end
    traffic(1'b0);

    // configuration writes
    read_hex_words({base, ".cfg.hex"}, words, ok);
    if (!ok)
      return;
    ended = 1'b0;
    foreach (words[i]) begin
      if (words[i][47:0] == 48'hFFFF_FFFF_FFFF) begin
        ended = 1'b1;
        break;
      end
      reg_write(words[i][47:32], words[i][31:0]);
    end
    `CHECK(ended, "cfg file has no end marker");

    // empty the flow table of the last case
    if (!first) begin
      reg_write(pipe_reg(-1, OFF_PIPE_CTRL), 32'h2);
      for (int p = 0; p < pipe_count; p++) begin
        poll_status(p, 0, 1'b0, 400, "SWEEP after the flush between cases");
        poll_status(p, 1, 1'b0, 400, "WAIT after the flush between cases");
      end
      check_flush_lengths("flush between cases");
    end

    // path sets
    read_hex_words({base, ".ps.hex"}, words, ok);
    if (!ok)
      return;
    ended = 1'b0;
    index = 0;
    foreach (words[i]) begin
      if (words[i][143:140] == 4'hF) begin
        ended = 1'b1;
        break;
      end
      `CHECK(int'(words[i][143:140]) < NPIPE, $sformatf("ps word %0d names pipe %0d", i, words[i][143:140]));
      load_group(int'(words[i][143:140]), int'(words[i][136:128]), words[i][127:0]);
      index++;
    end
    `CHECK(ended, "ps file has no end marker");
    progress($sformatf("%0d path sets loaded", index));

    // occupancy
    read_hex_words({base, ".occ.hex"}, words, ok);
    if (!ok)
      return;
    `CHECK(words.size() > 0, "occ file is empty");
    if (words.size() > 0) begin
      occ_static = words[0];
      occ_mode = OCC_STATIC;
      occ_list.delete();
      for (int i = 1; i < words.size(); i++)
        occ_list.push_back(words[i]);
    end

    // headers and expected decisions
    read_hex_words({base, ".exp.hex"}, words, ok);
    if (!ok)
      return;
    ended = 1'b0;
    for (int p = 0; p < pipe_count; p++) begin
      headers[p] = 0;
      expects[p] = 0;
    end
    foreach (words[i]) begin
      decision_t wanted;
      int        p;
      if (words[i][23:20] == 4'hF) begin
        ended = 1'b1;
        break;
      end
      p = int'(words[i][23:20]);
      wanted.error = words[i][19];
      wanted.port = words[i][18:13];
      wanted.group = words[i][8:0];
      if (p < NPIPE) begin
        case_expect[p].push_back(wanted);
        expects[p]++;
      end else begin
        fail($sformatf("exp word %0d names pipe %0d", i, p));
      end
    end
    `CHECK(ended, "exp file has no end marker");

    // header word {pipe[3:0], 4'b0, gap[7:0], header[95:0]}
    read_hex_words({base, ".hdr.hex"}, words, ok);
    if (!ok)
      return;
    ended = 1'b0;
    foreach (words[i]) begin
      int p;
      if (words[i][111:108] == 4'hF) begin
        ended = 1'b1;
        break;
      end
      p = int'(words[i][111:108]);
      `CHECK(words[i][107:104] == 4'h0 && words[i][103:96] != 8'h0,
             $sformatf("hdr word %0d has gap %0d or a nonzero pad", i, words[i][103:96]));
      if (p < NPIPE) begin
        push_offer(p, words[i][95:0], int'(words[i][103:96]), headers[p]);
        headers[p]++;
      end else begin
        fail($sformatf("hdr word %0d names pipe %0d", i, p));
      end
    end
    `CHECK(ended, "hdr file has no end marker");
    for (int p = 0; p < pipe_count; p++)
      `CHECK(headers[p] == expects[p],
                  $sformatf("case gives pipe %0d %0d headers and %0d expected decisions", p, headers[p], expects[p]));

    // shared-bucket count word {pipe[3:0], count[31:0]}, one a pipe
    read_hex_words({base, ".cnt.hex"}, words, ok);
    if (!ok)
      return;
    for (int p = 0; p < pipe_count; p++)
      shared_expect[p] = -1;
    ended = 1'b0;
    foreach (words[i]) begin
      int p;
      p = int'(words[i][35:32]);
      if (p == 15) begin
        ended = 1'b1;
        break;
      end
      if (p < NPIPE)
        shared_expect[p] = longint'(words[i][31:0]);
      else
        fail($sformatf("cnt word %0d names pipe %0d", i, p));
    end
    `CHECK(ended, "cnt file has no end marker");
    for (int p = 0; p < pipe_count; p++)
      `CHECK(shared_expect[p] >= 0, $sformatf("cnt file gives no count for pipe %0d", p));

    if (first) begin
      wait_running();
      junk_offers = 1'b0;
    end
    wait_clk(30);
    check_shared_counts({"before case ", name});
    case_compare = 1'b1;
    if (occ_list.size() > 0)
      occ_mode = OCC_LIST;
    traffic(1'b1);
    progress("case traffic started");
    wait_drained();
    case_compare = 1'b0;
    for (int p = 0; p < pipe_count; p++)
      `CHECK(case_expect[p].size() == 0,
                  $sformatf("pipe %0d: %0d expected decisions of the case never came", p, case_expect[p].size()));
    for (int p = 0; p < pipe_count; p++)
      `CHECK(shared_count(p) == shared_expect[p],
             $sformatf("pipe %0d: case %s: the bench model counts %0d shared-bucket events, the case %0d", p, name,
                       shared_count(p), shared_expect[p]));
    for (int p = 0; p < pipe_count; p++)
      expect_shared(p, shared_expect[p], {"case ", name});
    check_pipe_counters({"case ", name});
  endtask

  // Run the lookup and skew cases one after the other, or the one that +case= names
  task automatic test_cases();
    string names [$];
    string name;
    if ($value$plusargs("case=%s", name))
      names.push_back(name);
    else
      names = '{"lookup", "skew", "shared"};
    foreach (names[i])
      run_case(names[i], i == 0);
  endtask

  // ---------------------------------------------------------------------------------------------
  // 3. SEC-DED by injection, and the status counters

  logic [127:0] flips_now = '0;

  task automatic set_flips_broadcast(logic [127:0] flips);
    for (int i = 0; i < word_count; i++)
      if (flips[32*i +: 32] != flips_now[32*i +: 32])
        reg_write(pipe_reg(-1, OFF_PS_FLIP0 + 8'(4 * i)), flips[32*i +: 32]);
    flips_now = flips;
  endtask

  task automatic lookup_everywhere(int group, int count = 1);
    for (int p = 0; p < pipe_count; p++)
      for (int i = 0; i < count; i++)
        push_offer(p, random_header(group, random_range(0, 15)), random_range(1, 2));
  endtask

  task automatic test_secded();
    logic [127:0] set;
    int           group;
    int           pairs [12][2];

    power_up();
    set_congestion(32'h00FF_0000);
    occ_static = random_occupancy();
    reg_write(pipe_reg(-1, OFF_ORDER_MASK), 32'h0);
    set = random_path_set(7);
    for (int i = 0; i < word_count; i++)
      reg_write(pipe_reg(-1, OFF_PS_DATA0 + 8'(4 * i)), set[32*i +: 32]);
    wait_running();
    traffic(1'b1);

    // single errors at every bit of both macros, in both halves
    for (int half = 0; half < 2 + unroll_guard; half++) begin
      for (int position = 0; position < bit_count; position++) begin
        logic [127:0] flips;
        flips = '0;
        flips[position] = 1'b1;
        flips[64 + (63 - position)] = 1'b1;
        group = 2 * (8 + position) + half;
        set_flips_broadcast(flips);
        reg_write(pipe_reg(-1, OFF_PS_COMMIT), 32'(group));
        wait_commits_applied();
        lookup_everywhere(group);
        // the clean partner half keeps this half as stored
        if (position % 16 == 5) begin
          set_flips_broadcast('0);
          reg_write(pipe_reg(-1, OFF_PS_COMMIT), 32'(group ^ 1));
          wait_commits_applied();
          lookup_everywhere(group);
          lookup_everywhere(group ^ 1);
        end
      end
      progress($sformatf("single errors in half %0d done", half));
    end
    wait_drained();
    for (int p = 0; p < pipe_count; p++)
      `CHECK(count_corrected[p] > 130, $sformatf("pipe %0d: only %0d corrected lookups modelled", p, count_corrected[p]));
    check_pipe_counters("single errors");

    // double errors: data and data, check and check, data and check, in each macro and half
    pairs = '{'{0, 1}, '{5, 40}, '{55, 56}, '{56, 63}, '{60, 61}, '{20, 21},
              '{64, 65}, '{70, 100}, '{119, 120}, '{120, 127}, '{124, 125}, '{90, 91}};
    for (int i = 0; i < 12 + unroll_guard; i++) begin
      for (int half = 0; half < 2 + unroll_guard; half++) begin
        logic [127:0] flips;
        flips = '0;
        flips[pairs[i][0]] = 1'b1;
        flips[pairs[i][1]] = 1'b1;
        group = 2 * (100 + i) + half;
        set_flips_broadcast(flips);
        reg_write(pipe_reg(-1, OFF_PS_COMMIT), 32'(group));
        wait_commits_applied();
        lookup_everywhere(group);
      end
    end

    // one half corrected and the other uncorrectable
    begin
      logic [127:0] flips;
      flips = '0;
      flips[17] = 1'b1;
      flips[64 + 3] = 1'b1;
      flips[64 + 33] = 1'b1;
      group = 2 * 120;
      set_flips_broadcast(flips);
      reg_write(pipe_reg(-1, OFF_PS_COMMIT), 32'(group));
      wait_commits_applied();
      lookup_everywhere(group, 3);
    end
    wait_drained();
    check_pipe_counters("double errors");

    // a write clears each counter
    for (int p = 0; p < pipe_count; p++) begin
      reg_write(pipe_reg(p, OFF_CNT_CORR), $urandom);
      reg_write(pipe_reg(p, OFF_CNT_UNCORR), $urandom);
      reg_write(pipe_reg(p, OFF_CNT_DEC_ERR), $urandom);
    end
    check_pipe_counters("after clearing");
    lookup_everywhere(2 * 120, 2);
    lookup_everywhere(2 * 8 + 1, 2);
    wait_drained();
    check_pipe_counters("after clearing and more lookups");
    set_flips_broadcast('0);

    // fill every row that is still empty, so that a row the reset sweep skips keeps a path set
    for (int row = 0; row < 256; row++)
      if (!ps_set[0][2 * row].port_mask && !ps_set[0][2 * row + 1].port_mask)
        reg_write(pipe_reg(-1, OFF_PS_COMMIT), 32'(2 * row + (row % 2)));
    wait_commits_applied();
    for (int row = 0; row < 256; row++)
      `CHECK(ps_set[0][2 * row].port_mask || ps_set[0][2 * row + 1].port_mask,
             $sformatf("row %0d holds no valid candidate before the core reset", row));
    progress("every path-set row holds a valid candidate");

    // shared-bucket events, one read and one left for the core reset to clear
    reg_write(pipe_reg(-1, OFF_ORDER_MASK), 32'hFFFF);
    reg_write(pipe_reg(-1, OFF_SKEW_BOUND), 32'hFFFF);
    group = 2 * 200;
    for (int p = 0; p < pipe_count; p++) begin
      logic [95:0] a;
      logic [95:0] b;
      a = random_header(group, 0);
      do
        b = move_to_bucket(random_header(group, 1), int'(header_bucket(a)));
      while (header_tag(b) == header_tag(a));
      push_offer(p, a, 1);
      push_offer(p, b, 2);
      push_offer(p, same_flow(a, group, 2), 2);
      flows[p].delete();
      flows[p].push_back(a);
      flows[p].push_back(b);
    end
    wait_drained();
    for (int p = 0; p < pipe_count; p++) begin
      expect_shared(p, 2, "two flows in one bucket before the core reset");
      push_offer(p, same_flow(flows[p][1], group, 3), 2);
    end
    wait_drained();
    for (int p = 0; p < pipe_count; p++)
      `CHECK(shared_count(p) == 1, $sformatf("pipe %0d: the model holds %0d unread events, 1 designed", p, shared_count(p)));

    // a core reset clears the counters
    traffic(1'b0);
    core_reset(16);
    wait_core_up();
    for (int p = 0; p < pipe_count; p++) begin
      reg_check(pipe_reg(p, OFF_CNT_CORR), 32'h0, "CNT_CORR after core reset");
      reg_check(pipe_reg(p, OFF_CNT_UNCORR), 32'h0, "CNT_UNCORR after core reset");
      reg_check(pipe_reg(p, OFF_CNT_DEC_ERR), 32'h0, "CNT_DEC_ERR after core reset");
      reg_check(pipe_reg(p, OFF_CNT_SHARED), 32'h0, "CNT_SHARED after core reset");
    end

    // the reset sweep empties every group of every row
    wait_running();
    traffic(1'b1);
    for (int group = 0; group < 512 + unroll_guard; group++)
      lookup_everywhere(group);
    wait_drained();
    for (int p = 0; p < pipe_count; p++)
      `CHECK(count_dec_err[p] == 512, $sformatf("pipe %0d: %0d lookups after the reset sweep gave dec_err, expected 512",
                                               p, count_dec_err[p]));
    check_pipe_counters("after the reset sweep");

    // B then A in the bucket that held A's tag before the reset: B finds it idle
    load_group(-1, group, set);
    wait_commits_applied();
    for (int p = 0; p < pipe_count; p++) begin
      push_offer(p, same_flow(flows[p][1], group, 1), 1);
      push_offer(p, same_flow(flows[p][0], group, 0), 2);
    end
    wait_drained();
    for (int p = 0; p < pipe_count; p++)
      expect_shared(p, 1, "B then A after the core reset");
  endtask

  // ---------------------------------------------------------------------------------------------
  // 4. Saturated congestion on sparse groups, every tag value

  task automatic test_saturate();
    logic [CONG_WIDTH-1:0] occupancy;
    int                    groups [$];
    int                    group;

    power_up();
    set_congestion(32'h00FF_0000);

    // valid candidates on saturated ports 0 to 47; invalid ones anywhere, some on idle ports 48 to 63
    occupancy = '1;
    for (int port = 48; port < 64 + unroll_guard; port++)
      occupancy[8*port +: 8] = 8'h00;
    occ_static = occupancy;
    reg_write(pipe_reg(-1, OFF_ORDER_MASK), 32'h00FF);
    reg_write(pipe_reg(-1, OFF_SKEW_BOUND), 32'h0);
    for (int i = 0; i < candidate_count; i++) begin
      logic [127:0] set;
      set = '0;
      for (int c = 0; c < candidate_count; c++)
        set[8*c +: 8] = {1'b0, 1'($urandom), 6'(random_range(0, 63))};
      set[8*i +: 8] = {2'b10, 6'(random_range(0, 47))};
      group = 16 + i;
      groups.push_back(group);
      load_group(-1, group, set);
      set[8*((i + 1 + random_range(0, 14)) % 16) +: 8] = {2'b10, 6'(random_range(0, 47))};
      group = 48 + i;
      groups.push_back(group);
      load_group(-1, group, set);
    end
    for (int i = 0; i < word_count; i++) begin
      logic [127:0] set;
      for (int c = 0; c < candidate_count; c++)
        set[8*c +: 8] = {1'b0, 1'($urandom), 6'(random_range(0, 63))};
      group = 80 + i;
      groups.push_back(group);
      load_group(-1, group, set);
    end
    begin
      logic [127:0] set;
      for (int c = 0; c < candidate_count; c++)
        set[8*c +: 8] = {2'b10, 6'(random_range(0, 47))};
      group = 90;
      groups.push_back(group);
      load_group(-1, group, set);
    end
    progress($sformatf("%0d sparse and saturated groups loaded", groups.size()));

    wait_running();
    traffic(1'b1);
    foreach (groups[i]) begin
      for (int tag = 0; tag < candidate_count; tag++) begin
        for (int ordered = 0; ordered < 2 + unroll_guard; ordered++) begin
          int p;
          p = (i + tag + ordered) % NPIPE;
          push_offer(p, header_with_tag(groups[i], ordered ? random_range(0, 7) : random_range(8, 15), tag),
                     random_range(1, 3));
        end
      end
    end
    wait_drained();
    check_pipe_counters("saturate");
  endtask

  // ---------------------------------------------------------------------------------------------
  // 5. Same-bucket headers 1 to 12 cycles apart, and two groups in one bucket

  task automatic test_bucket();
    int  group_a;
    int  group_b;
    int  group_c;
    longint checked;

    power_up();
    set_congestion(32'h00FF_0000);
    group_a = 33;
    group_b = 170;
    group_c = 301;
    load_group(-1, group_a, {8'h80 | 8'd1, 8'h80 | 8'd2, 8'h80 | 8'd3, 8'h80 | 8'd4, 96'h0});
    load_group(-1, group_b, {8'h80 | 8'd11, 8'h80 | 8'd12, 8'h80 | 8'd13, 8'h80 | 8'd14, 96'h0});
    load_group(-1, group_c, {8'h80 | 8'd2, 8'h80 | 8'd12, 8'h80 | 8'd21, 8'h80 | 8'd22, 96'h0});
    for (int p = 0; p < pipe_count; p++)
      reg_write(pipe_reg(p, OFF_SKEW_BOUND), (p < NPIPE / 2) ? ((p % 2) ? 32'd5 : 32'd0) : 32'd10);
    reg_write(pipe_reg(-1, OFF_ORDER_MASK), 32'h7FFF);
    wait_running();
    directed_ordering_cases();
    occ_mode = OCC_RANDOM;
    traffic(1'b1);
    log_decisions = 1'b1;

    for (int p = 0; p < pipe_count; p++) begin
      for (int first = 1; first <= 12 + unroll_guard; first++) begin
        for (int second = 1; second <= 12 + unroll_guard; second++) begin
          logic [95:0] x;
          logic [95:0] y;
          int          bucket;
          bucket = random_range(0, 511);
          x = header_in_bucket(group_a, random_range(0, 14), bucket);
          y = header_in_bucket((second % 2) ? group_b : group_c, random_range(0, 14), bucket);
          // same flow twice, then another group's flow in the bucket, then the first flow again
          push_offer(p, x, 14);
          push_offer(p, same_flow(x, group_a, random_range(0, 14)), first);
          push_offer(p, y, second);
          push_offer(p, same_flow(x, group_a, random_range(0, 14)), first);
          // an unordered header of the flow in between
          push_offer(p, same_flow(x, group_a, 15), second);
          push_offer(p, same_flow(x, group_a, random_range(0, 14)), 1);
        end
      end
    end
    wait_drained();
    log_decisions = 1'b0;

    // a busy bucket keeps its port: the second header follows the first
    checked = 0;
    for (int p = 0; p < pipe_count; p++) begin
      for (int i = 0; i + 1 < decision_log[p].size(); i++) begin
        log_entry_t first_entry;
        log_entry_t second_entry;
        first_entry = decision_log[p][i];
        second_entry = decision_log[p][i + 1];
        if (header_source(first_entry.header) == header_source(second_entry.header) &&
            header_address(first_entry.header) == header_address(second_entry.header) &&
            header_class(first_entry.header) != 4'hF && header_class(second_entry.header) != 4'hF &&
            header_group(first_entry.header) == header_group(second_entry.header) &&
            second_entry.accept_edge - first_entry.accept_edge <= 8) begin
          checked++;
          `CHECK(first_entry.port == second_entry.port,
                      $sformatf("pipe %0d: same flow %0d cycles apart left on ports %0d and %0d", p,
                                second_entry.accept_edge - first_entry.accept_edge, first_entry.port, second_entry.port));
        end
      end
      decision_log[p].delete();
    end
    progress($sformatf("%0d same-flow pairs within 8 cycles kept their port", checked));
    `CHECK(checked > NPIPE * 90, "too few same-flow pairs checked");

    hash_inputs();
    shared_bucket_cases();
  endtask

  // Every hash input bit reaches a decision. Two ordered headers of one bucket that differ in
  // input bit i must share it, and two whose buckets differ in one bit must not. The second
  // header's group keeps the busy port if it shares the bucket and takes the idle port if not.
  // An unordered header of a group of 16 equally loaded ports leaves on port 48 + tag[3:0].
  localparam int HASH_BUSY_PORT = 40;
  localparam int HASH_IDLE_PORT = 41;
  localparam int HASH_TIE_PORT = 48;
  localparam int HASH_FIRST_GROUP = 420;
  localparam int HASH_SECOND_GROUP = 421;
  localparam int HASH_TIE_GROUP = 422;

  function automatic logic [95:0] with_input_bit(logic [95:0] header, int i, bit value);
    if (i < 46)
      header[24 + i] = value;
    else
      header[12 + i - 46] = value;
    return header;
  endfunction

  function automatic int fresh_bucket(int p, ref bit used [512], input int neighbour_bit = -1);
    int bucket;
    do
      bucket = random_range(0, 511);
    while (used[bucket] || flow[p][bucket].valid ||
           (neighbour_bit >= 0 && (used[bucket ^ (1 << neighbour_bit)] || flow[p][bucket ^ (1 << neighbour_bit)].valid)));
    used[bucket] = 1'b1;
    if (neighbour_bit >= 0)
      used[bucket ^ (1 << neighbour_bit)] = 1'b1;
    return bucket;
  endfunction

  task automatic hash_inputs();
    logic [CONG_WIDTH-1:0] occupancy;
    logic [127:0]          set;
    int                    kept;
    int                    moved;
    int                    tags_seen [NPIPE];

    // empty the flow table, then keep every bucket busy
    reg_write(pipe_reg(-1, OFF_PIPE_CTRL), 32'h2);
    for (int p = 0; p < pipe_count; p++) begin
      poll_status(p, 0, 1'b0, 400, "SWEEP after the flush before the hash pairs");
      poll_status(p, 1, 1'b0, 400, "WAIT after the flush before the hash pairs");
    end
    check_flush_lengths("flush before the hash pairs");
    reg_write(pipe_reg(-1, OFF_SKEW_BOUND), 32'hFFFF);

    // the busy port loaded above the idle one, the tie ports alike
    occ_mode = OCC_STATIC;
    occupancy = '0;
    for (int port = 0; port < egress_count; port++)
      occupancy[8*port +: 8] = (port >= HASH_TIE_PORT) ? 8'd100 : 8'd200;
    occupancy[8*HASH_IDLE_PORT +: 8] = 8'd10;
    occ_static = occupancy;
    load_group(-1, HASH_FIRST_GROUP, {120'h0, 8'h80 | 8'(HASH_BUSY_PORT)});
    for (int c = 0; c < candidate_count; c++) begin
      set[8*c +: 8] = 8'h80 | 8'((c == 0) ? HASH_BUSY_PORT : HASH_IDLE_PORT);
    end
    load_group(-1, HASH_SECOND_GROUP, set);
    for (int c = 0; c < candidate_count; c++)
      set[8*c +: 8] = 8'h80 | 8'(HASH_TIE_PORT + c);
    load_group(-1, HASH_TIE_GROUP, set);
    wait_commits_applied();
    wait_clk(10);

    for (int p = 0; p < pipe_count; p++) begin
      bit used [512];
      for (int b = 0; b < 512; b++)
        used[b] = 1'b0;

      // one bucket, input bit i set in the first header and clear in the second
      for (int i = 0; i < 58 + unroll_guard; i++) begin
        int          bucket;
        int          window;
        logic [95:0] x;
        logic [95:0] y;
        bucket = fresh_bucket(p, used);
        window = (i < 9) ? 1 : 0;
        x = with_input_bit(random_header(HASH_FIRST_GROUP, random_range(0, 14)), i, 1'b1);
        y = with_input_bit(random_header(HASH_SECOND_GROUP, random_range(0, 14)), i, 1'b0);
        push_offer(p, move_to_bucket(x, bucket, window), 3);
        push_offer(p, move_to_bucket(y, bucket, window), 2);
      end

      // buckets one bit apart
      for (int k = 0; k < 9 + unroll_guard; k++) begin
        int bucket;
        bucket = fresh_bucket(p, used, k);
        push_offer(p, header_in_bucket(HASH_FIRST_GROUP, random_range(0, 14), bucket), 3);
        push_offer(p, header_in_bucket(HASH_SECOND_GROUP, random_range(0, 14), bucket ^ (1 << k)), 2);
      end

      // the tag from the tie-break, each input bit set and clear
      for (int i = 0; i < 58 + unroll_guard; i++)
        for (int value = 0; value < 2; value++)
          push_offer(p, with_input_bit(random_header(HASH_TIE_GROUP, 15), i, 1'(value)), 1);
    end
    log_decisions = 1'b1;
    traffic(1'b1);
    wait_drained();
    log_decisions = 1'b0;

    // the pairs and the tie-break did what they were built for
    kept = 0;
    moved = 0;
    for (int p = 0; p < pipe_count; p++) begin
      bit seen [16];
      for (int c = 0; c < 16; c++)
        seen[c] = 1'b0;
      tags_seen[p] = 0;
      foreach (decision_log[p][i]) begin
        if (header_group(decision_log[p][i].header) == 9'(HASH_SECOND_GROUP)) begin
          if (decision_log[p][i].port == 6'(HASH_BUSY_PORT))
            kept++;
          else if (decision_log[p][i].port == 6'(HASH_IDLE_PORT))
            moved++;
        end
        if (header_group(decision_log[p][i].header) == 9'(HASH_TIE_GROUP)) begin
          `CHECK(decision_log[p][i].port == 6'(HASH_TIE_PORT) + 6'(header_tag(decision_log[p][i].header) & 9'hF),
                 $sformatf("pipe %0d: tie group left on port %0d, tag %0d", p, decision_log[p][i].port,
                           header_tag(decision_log[p][i].header)));
          seen[decision_log[p][i].port - 6'(HASH_TIE_PORT)] = 1'b1;
        end
      end
      foreach (seen[c])
        tags_seen[p] += seen[c];
      `CHECK(tags_seen[p] == 16, $sformatf("pipe %0d: only %0d tag values seen in the tie group", p, tags_seen[p]));
      decision_log[p].delete();
    end
    `CHECK(kept == NPIPE * 58 && moved == NPIPE * 9,
           $sformatf("hash pairs: %0d kept the busy port and %0d took the idle one, expected %0d and %0d",
                     kept, moved, NPIPE * 58, NPIPE * 9));
    progress($sformatf("hash pairs on every input bit: %0d shared a bucket, %0d one bit apart did not", kept, moved));
  endtask

  // Shared-bucket counter on every pipe. Each sequence uses a bucket of its own, and flows A and
  // B of a sequence share the bucket with different tags. The designed counts hold the bench
  // model to the interface as well as the RTL to the model.
  localparam int SHARED_A_GROUP = 430;
  localparam int SHARED_B_GROUP = 431;
  localparam int SHARED_BOUND = 16;

  // Flows A and B of one fresh bucket
  task automatic shared_pair(int p, ref bit used [512], output logic [95:0] a, output logic [95:0] b);
    int bucket;
    bucket = fresh_bucket(p, used);
    a = header_in_bucket(SHARED_A_GROUP, random_range(0, 14), bucket);
    do
      b = header_in_bucket(SHARED_B_GROUP, random_range(0, 14), bucket);
    while (header_tag(b) == header_tag(a));
  endtask

  function automatic logic [95:0] again(logic [95:0] header, int message_class = -1);
    return same_flow(header, int'(header_group(header)), (message_class < 0) ? random_range(0, 14) : message_class);
  endfunction

  task automatic flush_all(string what);
    reg_write(pipe_reg(-1, OFF_PIPE_CTRL), 32'h2);
    for (int p = 0; p < pipe_count; p++) begin
      poll_status(p, 0, 1'b0, 400, {"SWEEP after the flush ", what});
      poll_status(p, 1, 1'b0, 400, {"WAIT after the flush ", what});
    end
    check_flush_lengths({"flush ", what});
  endtask

  task automatic shared_bucket_cases();
    localparam int DESIGNED = 23;
    localparam int ALTERNATE = 600;
    longint      returned [NPIPE];
    logic [31:0] value;
    logic [95:0] a;
    logic [95:0] b;
    int          reads;

    // the bucket test's own traffic counted too
    check_shared_counts("bucket traffic");
    reg_write(pipe_reg(-1, OFF_SKEW_BOUND), 32'(SHARED_BOUND));
    reg_write(pipe_reg(-1, OFF_ORDER_MASK), 32'h7FFF);
    load_group(-1, SHARED_A_GROUP, {112'h0, 8'h80 | 8'd30, 8'h80 | 8'd31});
    load_group(-1, SHARED_B_GROUP, {112'h0, 8'h80 | 8'd31, 8'h80 | 8'd32});
    flush_all("before the shared-bucket cases");

    for (int p = 0; p < pipe_count; p++) begin
      bit used [512];
      for (int i = 0; i < 512; i++)
        used[i] = 1'b0;
      returned[p] = 0;

      // R15: A once then B many times, and B many times then A once; one event each
      for (int order = 0; order < 2; order++) begin
        for (int i = 0; i < 3; i++) begin
          shared_pair(p, used, a, b);
          push_offer(p, order ? b : a, random_range(1, 40));
          for (int j = 0; j < 6; j++)
            push_offer(p, again(order ? b : a), random_range(1, 3));
          push_offer(p, again(order ? a : b), random_range(1, 3));
          if (order == 0)
            for (int j = 0; j < 5; j++)
              push_offer(p, again(b), random_range(1, 3));
        end
      end

      // A, B k cycles later, A again k cycles later: two events at every distance
      for (int k = 1; k <= 8; k++) begin
        shared_pair(p, used, a, b);
        push_offer(p, a, random_range(1, 40));
        push_offer(p, b, k);
        push_offer(p, again(a), k);
      end

      // an unordered header of B leaves A's tag, an ordered one counts
      shared_pair(p, used, a, b);
      push_offer(p, a, random_range(1, 40));
      push_offer(p, again(b, 15), 2);
      push_offer(p, again(a), 2);
      push_offer(p, again(b), 2);
    end

    // read every pipe in traffic, then once more when drained
    traffic(1'b1);
    reads = 0;
    while (offers[0].size() > 10 || offers[NPIPE - 1].size() > 10) begin
      for (int p = 0; p < pipe_count; p++) begin
        read_shared(p, value);
        returned[p] += longint'(value);
        reads++;
      end
    end
    wait_drained();
    for (int p = 0; p < pipe_count; p++) begin
      read_shared(p, value);
      returned[p] += longint'(value);
      `CHECK(returned[p] == DESIGNED, $sformatf("pipe %0d: CNT_SHARED reads returned %0d events in all, %0d designed",
                                               p, returned[p], DESIGNED));
    end
    progress($sformatf("shared-bucket sequences: %0d reads in traffic, %0d events a pipe returned", reads, DESIGNED));
    `CHECK(reads >= 2 * NPIPE, $sformatf("only %0d CNT_SHARED reads in traffic", reads));

    // Two flows alternate every cycle in one bucket, so every decision after the first counts
    // and every read in traffic meets an event in its own cycle, which the count must keep.
    for (int p = 0; p < pipe_count; p++) begin
      bit used [512];
      for (int i = 0; i < 512; i++)
        used[i] = 1'b0;
      returned[p] = 0;
      shared_pair(p, used, a, b);
      push_offer(p, a, 1);
      for (int i = 1; i < ALTERNATE; i++)
        push_offer(p, again((i % 2) ? b : a), 1);
    end
    reads = 0;
    while (offers[0].size() > 0 || offers[NPIPE - 1].size() > 0) begin
      for (int p = 0; p < pipe_count; p++) begin
        read_shared(p, value);
        returned[p] += longint'(value);
        reads++;
      end
    end
    wait_drained();
    for (int p = 0; p < pipe_count; p++) begin
      read_shared(p, value);
      returned[p] += longint'(value);
      `CHECK(returned[p] == ALTERNATE - 1, $sformatf("pipe %0d: alternating flows: reads returned %0d events, %0d designed",
                                                    p, returned[p], ALTERNATE - 1));
    end
    progress($sformatf("alternating flows: %0d reads in traffic, %0d events a pipe returned", reads, ALTERNATE - 1));
    `CHECK(reads >= NPIPE, $sformatf("only %0d CNT_SHARED reads in traffic", reads));

    // a flush empties the buckets but keeps the count, and a commit at 0x30 leaves it too
    for (int p = 0; p < pipe_count; p++) begin
      bit used [512];
      for (int i = 0; i < 512; i++)
        used[i] = 1'b0;
      shared_pair(p, used, a, b);
      push_offer(p, a, 1);
      push_offer(p, b, 3);
      push_offer(p, again(b), 3);
      flows[p].delete();
      flows[p].push_back(a);
      flows[p].push_back(b);
    end
    wait_drained();
    flush_all("with events unread");
    load_group(-1, SHARED_A_GROUP, {112'h0, 8'h80 | 8'd30, 8'h80 | 8'd31});
    wait_commits_applied();
    for (int p = 0; p < pipe_count; p++)
      expect_shared(p, 1, "after a flush and a commit");

    // the first decision after the flush finds the bucket idle, whatever tag it held
    for (int p = 0; p < pipe_count; p++) begin
      push_offer(p, again(flows[p][0]), 1);
      push_offer(p, again(flows[p][1]), 3);
    end
    wait_drained();
    for (int p = 0; p < pipe_count; p++)
      expect_shared(p, 1, "A then B after a flush");
    progress("CNT_SHARED kept by a flush and a commit, buckets idle after it");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Directed ordering cases on one inner pipe; offers start at a chosen edge

  localparam int DIRECTED_PIPE = PIPES_PER_SLICE;

  function automatic logic [CONG_WIDTH-1:0] occupancy_favouring(int low_port, int high_port);
    logic [CONG_WIDTH-1:0] value;
    value = '1;
    value[8*low_port +: 8] = 8'd10;
    value[8*high_port +: 8] = 8'd60;
    return value;
  endfunction

  // Offer the queued headers from start_edge; the occupancy switches so that headers
  // accepted from switch_edge on see it
  task automatic directed_run(int p, longint start_edge, longint switch_edge, logic [CONG_WIDTH-1:0] switched);
    offer_edge[p] = start_edge;
    if (switch_edge > 0) begin
      occ_switch_value = switched;
      occ_switch_edge = inner_pipe(p) ? switch_edge : switch_edge - 1;
    end
    log_decisions = 1'b1;
    traffic_enable[p] = 1'b1;
    wait_pipe_drained(p);
    wait_clk(2);
    log_decisions = 1'b0;
  endtask

  function automatic void expect_logged(int p, int index, longint edge_index, int port, string what);
    if (decision_log[p].size() <= index) begin
      fail($sformatf("%s: decision %0d missing", what, index));
      return;
    end
    `CHECK(decision_log[p][index].accept_edge == edge_index && decision_log[p][index].port == 6'(port),
           $sformatf("%s: header %0d accepted at edge %0d (wanted %0d) left on port %0d, expected %0d", what, index,
                     decision_log[p][index].accept_edge, edge_index, decision_log[p][index].port, port));
  endfunction

  task automatic directed_ordering_cases();
    localparam int PORT_P = 3;
    localparam int PORT_F = 4;
    int          p;
    int          bounds [3];
    int          group;
    int          group_f;
    longint      start;
    logic [95:0] a;
    logic [95:0] b;

    p = DIRECTED_PIPE;
    group = 401;
    group_f = 402;
    load_group(p, group, {112'h0, 8'h80 | 8'(PORT_F), 8'h80 | 8'(PORT_P)});
    load_group(p, group_f, {120'h0, 8'h80 | 8'(PORT_F)});
    wait_commits_applied();

    // forward_window_edge and idle_test_edge: the second header keeps the port up to the bound
    bounds = '{8, 0, 20};
    for (int b = 0; b < 3 + unroll_guard; b++) begin
      int bound;
      bound = (bounds[b] < 8) ? 8 : bounds[b];
      reg_write(pipe_reg(p, OFF_SKEW_BOUND), 32'(bounds[b]));
      for (int k = 1; k <= bound + 1; k++) begin
        if (bound > 8 && k < bound - 1)
          continue;
        occ_static = occupancy_favouring(PORT_P, PORT_F);
        wait_clk(40);
        a = random_header(group, 0);
        push_offer(p, a, 1);
        push_offer(p, same_flow(a, group, 0), k);
        start = clk_edge + 8;
        directed_run(p, start, start + 1, occupancy_favouring(PORT_F, PORT_P));
        expect_logged(p, 0, start, PORT_P, $sformatf("bound %0d, k %0d, first", bounds[b], k));
        expect_logged(p, 1, start + k, (k <= bound) ? PORT_P : PORT_F, $sformatf("bound %0d, k %0d, second", bounds[b], k));
        decision_log[p].delete();
      end
    end

    // forward_next_state and fallback_no_port_write: another group's fallback never becomes the bucket's port
    reg_write(pipe_reg(p, OFF_SKEW_BOUND), 32'h8);
    for (int j = 1; j <= 9 + unroll_guard; j++) begin
      occ_static = occupancy_favouring(PORT_P, PORT_F);
      wait_clk(40);
      a = random_header(group, 0);
      b = header_in_bucket(group_f, 0, int'(header_bucket(a)));
      push_offer(p, a, 1);
      push_offer(p, b, 1);
      push_offer(p, same_flow(a, group, 0), j);
      start = clk_edge + 8;
      directed_run(p, start, start + 3, occupancy_favouring(PORT_F, PORT_P));
      expect_logged(p, 0, start, PORT_P, $sformatf("next state, j %0d, A", j));
      expect_logged(p, 1, start + 1, PORT_F, $sformatf("next state, j %0d, B by fallback", j));
      expect_logged(p, 2, start + 1 + j, (j <= 8) ? PORT_P : PORT_F, $sformatf("next state, j %0d, A after B", j));
      decision_log[p].delete();
    end
    occ_switch_edge = -1;
    progress("directed ordering cases done");
  endtask

  // ---------------------------------------------------------------------------------------------
  // 5b. Buckets idle for more than a wrap of the pipe's 16-bit cycle count

  // A bucket is written through a group whose only candidate is the stored port, and its flow
  // comes back through a group that also holds a less loaded port. The port of the return shows
  // whether it found the bucket busy (stored port) or idle (least-loaded port).
  localparam int     IDLE_GROUP = 33;
  localparam int     IDLE_WRITE_GROUP = 34;
  localparam int     IDLE_STORED_PORT = 3;
  localparam int     IDLE_LEAST_PORT = 40;
  localparam longint COUNT_WRAP = 65536;
  localparam int     WRAP_SWEEP = 24;

  typedef struct packed {
    logic [95:0] header;
    logic [5:0]  port;
  } planned_t;

  planned_t idle_plan [NPIPE][longint];
  int       idle_next_bucket [NPIPE];
  longint   idle_shared [NPIPE];
  int       idle_busy [NPIPE];
  int       idle_idle [NPIPE];
  longint   idle_wrap_edge [NPIPE];
  int       idle_keep_phase [NPIPE];

  // P4 adds a wrap to the count read in P2 while P8's count lies below WRAP_WINDOW. The buckets
  // of window_buckets come back in those cycles after two wraps, and idle_bucket skips them.
  localparam int     WRAP_WINDOW = 6;
  localparam int     WINDOW_BUCKET = 289;
  int       window_buckets [NPIPE][$];

  function automatic bit window_bucket(int p, int bucket);
    foreach (window_buckets[p][i])
      if (window_buckets[p][i] == bucket)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit plan_free(int p, longint edge_index);
    return !idle_plan[p].exists(edge_index);
  endfunction

  function automatic void plan_header(int p, longint edge_index, logic [95:0] header, int port);
    if (!plan_free(p, edge_index))
      fail($sformatf("pipe %0d: two headers planned at edge %0d", p, edge_index));
    idle_plan[p][edge_index] = '{header: header, port: 6'(port)};
  endfunction

  // Step through the buckets so that no two plans of a pipe share one
  function automatic int idle_bucket(int p);
    int bucket;
    do begin
      bucket = idle_next_bucket[p];
      idle_next_bucket[p] = (bucket + 7) % 512;
    end while (window_bucket(p, bucket));
    return bucket;
  endfunction

  // With a bound of 8, every sixth edge around each wrap is left to the flow kept busy, at
  // another phase in each pipe of the bound, so that each edge is free of it in one of them.
  function automatic bit kept_edge(int p, longint edge_index);
    longint offset;
    if (idle_keep_phase[p] < 0)
      return 1'b0;
    offset = edge_index - idle_wrap_edge[p] + WRAP_SWEEP;
    for (int wrap = 0; wrap < 2; wrap++)
      if (offset >= wrap * COUNT_WRAP && offset < wrap * COUNT_WRAP + 2 * WRAP_SWEEP &&
          (offset - wrap * COUNT_WRAP) % 6 == idle_keep_phase[p])
        return 1'b1;
    return 1'b0;
  endfunction

  // First edge from earliest at which a header and its return idle cycles later are both free
  function automatic longint free_pair(int p, longint earliest, longint idle);
    longint first;
    first = earliest;
    while (!plan_free(p, first) || !plan_free(p, first + idle) || kept_edge(p, first) || kept_edge(p, first + idle))
      first++;
    return first;
  endfunction

  // Write a fresh bucket at edge first and come back idle cycles later, with the same flow or
  // another flow of the bucket. The return must find the bucket busy exactly when the idle time
  // is within the bound, and another flow counts a shared-bucket event only then.
  function automatic void plan_return(int p, longint first, longint idle, longint bound, bit other_flow);
    int          bucket;
    logic [95:0] written;
    logic [95:0] returning;
    bit          busy;
    bucket = idle_bucket(p);
    written = header_in_bucket(IDLE_WRITE_GROUP, 1, bucket);
    if (other_flow) begin
      do
        returning = header_in_bucket(IDLE_GROUP, 1, bucket);
      while (header_tag(returning) == header_tag(written));
    end else begin
      returning = same_flow(written, IDLE_GROUP, 1);
    end
    busy = idle <= bound;
    plan_header(p, first, written, IDLE_STORED_PORT);
    plan_header(p, first + idle, returning, busy ? IDLE_STORED_PORT : IDLE_LEAST_PORT);
    if (busy) begin
      idle_busy[p]++;
      if (other_flow)
        idle_shared[p]++;
    end else begin
      idle_idle[p]++;
    end
  endfunction

  // Plan one header on an edge around a wrap of the count, if its pair fits: 0 writes a bucket
  // that comes back busy after the bound, 1 one that comes back idle where the count wraps next,
  // 2 comes back busy to a bucket written the bound before, and 3 idle to one written the bound
  // and one cycle before.
  function automatic bit plan_wrap_kind(int p, int kind, longint edge_index, longint start, longint bound);
    longint first;
    longint idle;
    if (kept_edge(p, edge_index) || !plan_free(p, edge_index))
      return 1'b0;
    case (kind)
      0: begin
        first = edge_index;
        idle = bound;
      end
      1: begin
        first = edge_index;
        idle = COUNT_WRAP + 2 + (edge_index % 4);
        for (longint back = idle_wrap_edge[p] + COUNT_WRAP; back <= idle_wrap_edge[p] + COUNT_WRAP + 9; back++) begin
          if (back - first > COUNT_WRAP && plan_free(p, back) && !kept_edge(p, back)) begin
            idle = back - first;
            break;
          end
        end
      end
      2: begin
        first = edge_index - bound;
        idle = bound;
      end
      default: begin
        first = edge_index - bound - 1;
        idle = bound + 1;
      end
    endcase
    if (first < start + 45 || first + idle > start + 2 * COUNT_WRAP + 2200 || !plan_free(p, first) ||
        !plan_free(p, first + idle) || kept_edge(p, first) || kept_edge(p, first + idle))
      return 1'b0;
    plan_return(p, first, idle, bound, (edge_index % 3) == 0);
    return 1'b1;
  endfunction

  // Every bucket's wrap count is tested over the two wraps above and two more. Every pipe's bound
  // becomes WRAP_COUNT_BOUND once the headers planned above have left.
  localparam int     WRAP_COUNT_BOUND = 2048;
  localparam longint WRAP_MARGIN = 40;

  int       wrap_two [NPIPE];
  int       wrap_one [NPIPE];
  int       wrap_window [NPIPE];

  // First edge from earliest up to latest that is free of every plan, or -1
  function automatic longint free_edge(int p, longint earliest, longint latest);
    for (longint edge_index = earliest; edge_index <= latest; edge_index++)
      if (plan_free(p, edge_index) && !kept_edge(p, edge_index))
        return edge_index;
    return -1;
  endfunction

  // Plan the wrap-count returns of every bucket of a pipe. A bucket that the plan above leaves
  // alone from 6,000 edges before the first wrap is written there and comes back 131,073 cycles
  // later, after two wraps and with a 16-bit age of 1, so it must be idle. Every bucket is then
  // written again near the end of the count's range before the third wrap, and comes back after it
  // within WRAP_COUNT_BOUND with the count below its timestamp, so it must keep port 3. That
  // return comes back once more one wrap and one cycle later, with the count above its timestamp,
  // so it must be idle. The two-wrap returns take the buckets in the order 3i mod 512 and the
  // one-wrap returns in the reverse order, so that of any two buckets that differ in one bit, each
  // is written while the other counts a wrap, and a write that reached the other's count would
  // show at its return. That order also keeps such buckets at least 128 places apart, far more
  // than the ten cycles from a bucket's read to its write.
  //
  // The window buckets are written 100 to 1,500 cycles before the first wrap and come back one a
  // cycle from the third wrap's idle_wrap_edge, at P8 counts 0 to 5. Their 16-bit age is then
  // within the bound, and only P4's added wrap makes them idle. The count's phase only aims these
  // returns, which must be idle whatever it is. The window buckets take their one-wrap check at
  // the fourth wrap instead, written before it and back after it within the bound, so they have
  // no one-wrap return with the count above the timestamp.
  function automatic void plan_wrap_counts(int p, longint bound);
    longint      first_wrap;
    longint      third_wrap;
    longint      fourth_wrap;
    longint      last_use [512];
    logic [8:0]  last_tag [512];
    logic [95:0] flow_of [512];
    longint      written [512];
    longint      edge_index;
    longint      next;

    // find each bucket's last header in the plan so far
    for (int b = 0; b < 512; b++)
      last_use[b] = -1;
    if (idle_plan[p].first(edge_index)) begin
      do begin
        int b;
        b = int'(header_bucket(idle_plan[p][edge_index].header));
        last_use[b] = edge_index;
        last_tag[b] = header_tag(idle_plan[p][edge_index].header);
      end while (idle_plan[p].next(edge_index));
    end
    first_wrap = idle_wrap_edge[p];
    third_wrap = first_wrap + 2 * COUNT_WRAP;
    fourth_wrap = third_wrap + COUNT_WRAP;
    wrap_two[p] = 0;
    wrap_one[p] = 0;
    wrap_window[p] = 0;

    // write the window buckets before the first wrap and return in the window after the third
    next = first_wrap - 1500;
    foreach (window_buckets[p][count]) begin
      int     b;
      longint first;
      b = window_buckets[p][count];
      flow_of[b] = header_in_bucket(IDLE_WRITE_GROUP, 1, b);
      first = free_edge(p, next, first_wrap - 100);
      if (first < 0) begin
        fail($sformatf("pipe %0d: no free edge before the first wrap for window bucket %0d", p, b));
        return;
      end
      plan_header(p, first, flow_of[b], IDLE_STORED_PORT);
      plan_header(p, third_wrap + count, same_flow(flow_of[b], IDLE_GROUP, 1), IDLE_LEAST_PORT);
      idle_idle[p]++;
      wrap_window[p]++;
      next = first + 1;
    end

    // write the buckets that the plan leaves alone and return after two wraps
    next = first_wrap - 6000;
    for (int i = 0; i < 512; i++) begin
      int     b;
      longint first;
      b = (3 * i) % 512;
      if (window_bucket(p, b))
        continue;
      flow_of[b] = header_in_bucket(IDLE_WRITE_GROUP, 1, b);
      if (last_use[b] >= first_wrap - 6000)
        continue;
      first = free_edge(p, next, first_wrap - 3050);
      if (first < 0)
        continue;
      plan_header(p, first, flow_of[b], IDLE_STORED_PORT);
      plan_header(p, first + 2 * COUNT_WRAP + 1, same_flow(flow_of[b], IDLE_GROUP, 1), IDLE_LEAST_PORT);
      if (last_use[b] >= 0 && first - last_use[b] <= bound && last_tag[b] != header_tag(flow_of[b]))
        idle_shared[p]++;
      idle_idle[p]++;
      wrap_two[p]++;
      next = first + 1;
    end

    // write every bucket near the end of the range before the third wrap
    next = third_wrap - 1000;
    for (int i = 0; i < 512; i++) begin
      int b;
      b = (3 * i) % 512;
      if (window_bucket(p, b))
        continue;
      written[b] = free_edge(p, next, third_wrap - WRAP_MARGIN);
      if (written[b] < 0) begin
        fail($sformatf("pipe %0d: no free edge before the third wrap for bucket %0d", p, b));
        return;
      end
      plan_header(p, written[b], flow_of[b], IDLE_STORED_PORT);
      next = written[b] + 1;
    end

    // return after the third wrap, busy, and once more after the fourth, idle
    next = third_wrap + WRAP_MARGIN;
    for (int i = 511; i >= 0; i--) begin
      int     b;
      longint back;
      b = (3 * i) % 512;
      if (window_bucket(p, b))
        continue;
      back = free_edge(p, next, written[b] + WRAP_COUNT_BOUND);
      if (back < 0) begin
        fail($sformatf("pipe %0d: no free edge after the third wrap for bucket %0d", p, b));
        return;
      end
      plan_header(p, back, same_flow(flow_of[b], IDLE_GROUP, 1), IDLE_STORED_PORT);
      plan_header(p, back + COUNT_WRAP + 1, same_flow(flow_of[b], IDLE_GROUP, 1), IDLE_LEAST_PORT);
      idle_busy[p]++;
      idle_idle[p]++;
      wrap_one[p]++;
      next = back + 1;
    end

    // write the window buckets before the fourth wrap and return after it, busy
    next = fourth_wrap - 1000;
    foreach (window_buckets[p][i]) begin
      int b;
      b = window_buckets[p][i];
      written[b] = free_edge(p, next, fourth_wrap - WRAP_MARGIN);
      if (written[b] < 0) begin
        fail($sformatf("pipe %0d: no free edge before the fourth wrap for window bucket %0d", p, b));
        return;
      end
      plan_header(p, written[b], flow_of[b], IDLE_STORED_PORT);
      next = written[b] + 1;
    end
    next = fourth_wrap + WRAP_MARGIN;
    foreach (window_buckets[p][i]) begin
      int     b;
      longint back;
      b = window_buckets[p][i];
      back = free_edge(p, next, written[b] + WRAP_COUNT_BOUND);
      if (back < 0) begin
        fail($sformatf("pipe %0d: no free edge after the fourth wrap for window bucket %0d", p, b));
        return;
      end
      plan_header(p, back, same_flow(flow_of[b], IDLE_GROUP, 1), IDLE_STORED_PORT);
      idle_busy[p]++;
      next = back + 1;
    end
  endfunction

  function automatic logic [CONG_WIDTH-1:0] idle_occupancy(int stored_level, int least_level);
    logic [CONG_WIDTH-1:0] value;
    for (int port = 0; port < egress_count; port++)
      value[8*port +: 8] = 8'd90;
    value[8*IDLE_STORED_PORT +: 8] = 8'(stored_level);
    value[8*IDLE_LEAST_PORT +: 8] = 8'(least_level);
    return value;
  endfunction

  task automatic test_long_idle();
    int           bound_table [4];
    longint       bounds [NPIPE];
    longint       start;
    longint       last;
    logic [127:0] set;
    logic [95:0]  example;
    longint       raise_edge;
    longint       bound_edge;

    power_up();
    set_congestion(32'h00FF_0000);

    // set bounds of 100, 2,048 (the reset value), 0xFFFF and 0 (acting as 8), each on an inner and an outer pipe
    bound_table = '{100, 2048, 65535, 0};
    for (int p = 0; p < pipe_count; p++) begin
      bounds[p] = (bound_table[p % 4] < 8) ? 8 : bound_table[p % 4];
      reg_write(pipe_reg(p, OFF_SKEW_BOUND), 32'(bound_table[p % 4]));
    end
    reg_write(pipe_reg(-1, OFF_ORDER_MASK), 32'hFFFF);
    set = '0;
    set[8*1 +: 8] = 8'h80 | 8'(IDLE_STORED_PORT);
    set[8*14 +: 8] = 8'h80 | 8'(IDLE_LEAST_PORT);
    load_group(-1, IDLE_GROUP, set);
    load_group(-1, IDLE_WRITE_GROUP, {120'h0, 8'h80 | 8'(IDLE_STORED_PORT)});
    occ_mode = OCC_STATIC;
    occ_static = idle_occupancy(10, 200);
    wait_commits_applied();
    wait_running();
    check_shared_counts("before the long idle times");

    // plan every pipe's headers by acceptance edge
    start = clk_edge + 100;
    last = start;
    raise_edge = start;
    bound_edge = longint'(1) << 62;
    for (int p = 0; p < pipe_count; p++) begin
      longint ready_edge;
      longint wrap_edge;
      longint earliest;
      longint idles [$];
      bit     others [$];
      longint final_edge;

      idle_plan[p].delete();
      idle_next_bucket[p] = random_range(0, 511);
      idle_shared[p] = 0;
      idle_busy[p] = 0;
      idle_idle[p] = 0;

      // pick bucket 289 and five more for the window after the third wrap
      window_buckets[p].delete();
      window_buckets[p].push_back(WINDOW_BUCKET);
      while (window_buckets[p].size() < WRAP_WINDOW) begin
        int bucket;
        bucket = random_range(0, 511);
        if (!window_bucket(p, bucket))
          window_buckets[p].push_back(bucket);
      end

      // A class 1 header at start takes port 3, since port 40 is the busier until start + 40, and
      // its return 65,586 cycles later must take port 40.
      if (p == 0) begin
        example = move_to_bucket(random_header(IDLE_GROUP, 1), idle_bucket(p));
        plan_header(p, start, example, IDLE_STORED_PORT);
        plan_header(p, start + 65586, same_flow(example, IDLE_GROUP, 1), IDLE_LEAST_PORT);
        idle_idle[p]++;
      end

      // The cycle count starts with the pipe's reset wait, so it wraps close to the edges at which
      // hdr_ready rose and every 65,536 cycles after, and a header is decided about ten edges
      // after it is accepted. Around the first wrap of the decisions' count, every edge writes a
      // bucket that comes back busy after the bound, or idle a wrap later where the count wraps
      // again. One pipe of a bound does the first before that wrap and the second after it, and
      // the other pipe the opposite. Edges are taken from the wrap outward, so that the returns
      // nearest the second wrap come from the writes nearest the first. The count's phase only
      // aims these headers, and every check holds whatever it is.
      ready_edge = reset_rise_edge + ready_rise_cycles[p];
      wrap_edge = ready_edge + COUNT_WRAP * ((start + 200 - ready_edge) / COUNT_WRAP + 1) - 10;
      idle_wrap_edge[p] = wrap_edge;
      idle_keep_phase[p] = (bounds[p] >= 2 * WRAP_SWEEP) ? -1 : ((p < pipe_count / 2) ? 5 : 2);
      for (int step = 0; step < 2 * WRAP_SWEEP; step++) begin
        longint offset;
        bit     busy_first;
        offset = (step % 2) ? -longint'(step / 2 + 1) : longint'(step / 2);
        busy_first = (offset < 0) == (p < pipe_count / 2);
        if (!plan_wrap_kind(p, busy_first ? 0 : 1, wrap_edge + offset, start, bounds[p]))
          void'(plan_wrap_kind(p, busy_first ? 1 : 0, wrap_edge + offset, start, bounds[p]));
      end

      // Around the second wrap, fill the free edges with returns to buckets written the bound,
      // or the bound and one cycle, before, or with writes that come back after the bound.
      for (longint edge_index = wrap_edge + COUNT_WRAP - WRAP_SWEEP; edge_index < wrap_edge + COUNT_WRAP + WRAP_SWEEP;
           edge_index++) begin
        int kinds [3];
        int turn;
        kinds = '{2, 3, 0};
        turn = int'(edge_index % 3);
        for (int tries = 0; tries < 3; tries++)
          if (plan_wrap_kind(p, kinds[(turn + tries) % 3], edge_index, start, bounds[p]))
            break;
      end

      // return within the bound, just past it, and past it after one and two wraps
      if (bounds[p] < 65535) begin
        idles = '{1, bounds[p], bounds[p] + 1, bounds[p], 65535,
                  COUNT_WRAP, COUNT_WRAP + bounds[p], COUNT_WRAP + bounds[p] + 1, COUNT_WRAP + bounds[p],
                  2 * COUNT_WRAP + 5, 2 * COUNT_WRAP + bounds[p], 2 * COUNT_WRAP + bounds[p] + 1, 2 * COUNT_WRAP + 5};
        others = '{1, 0, 0, 1, 0, 0, 0, 0, 1, 0, 0, 0, 1};
      end else begin
        idles = '{1, 1000, 65535, 65535, COUNT_WRAP, COUNT_WRAP + 1, 70000, COUNT_WRAP,
                  2 * COUNT_WRAP - 1, 2 * COUNT_WRAP, 2 * COUNT_WRAP + 5, 2 * COUNT_WRAP + 5};
        others = '{1, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1};
      end
      earliest = start + 50;
      foreach (idles[i]) begin
        longint first;
        first = free_pair(p, earliest, idles[i]);
        plan_return(p, first, idles[i], bounds[p], others[i]);
        earliest = first + 3;
      end

      // keep one flow busy over both wraps, back every bound or three cycles sooner
      begin
        longint      edge_index;
        longint      next;
        logic [95:0] kept;
        bit          shorter;
        void'(idle_plan[p].last(next));
        edge_index = free_pair(p, start + 60, 0);
        kept = header_in_bucket(IDLE_WRITE_GROUP, 1, idle_bucket(p));
        plan_header(p, edge_index, kept, IDLE_STORED_PORT);
        shorter = 1'b0;
        while (edge_index + bounds[p] < next) begin
          longint back;
          back = edge_index + (shorter ? bounds[p] - 3 : bounds[p]);
          while (!plan_free(p, back) && back > edge_index)
            back--;
          if (back == edge_index) begin
            back = edge_index + bounds[p];
            while (!plan_free(p, back) && back > edge_index)
              back--;
          end
          if (back == edge_index) begin
            fail($sformatf("pipe %0d: no free edge for the busy flow after edge %0d", p, edge_index));
            break;
          end
          plan_header(p, back, same_flow(kept, IDLE_GROUP, 1), IDLE_STORED_PORT);
          idle_busy[p]++;
          edge_index = back;
          shorter = !shorter;
        end
      end

      // plan the wrap-count returns after the headers above
      begin
        longint edge_index;
        void'(idle_plan[p].last(edge_index));
        if (edge_index > raise_edge)
          raise_edge = edge_index;
      end
      plan_wrap_counts(p, bounds[p]);

      // queue the headers in edge order
      begin
        longint edge_index;
        longint previous;
        void'(idle_plan[p].first(edge_index));
        previous = edge_index;
        do begin
          push_offer(p, idle_plan[p][edge_index].header, int'(edge_index - previous));
          previous = edge_index;
        end while (idle_plan[p].next(edge_index));
        void'(idle_plan[p].first(edge_index));
        offer_edge[p] = edge_index;
        final_edge = previous;
        if (previous > last)
          last = previous;
      end
      progress($sformatf("pipe %0d: bound %0d, %0d headers from edge %0d to %0d, %0d returns busy, %0d idle, %0d shared events",
                         p, bounds[p], idle_plan[p].num(), start, final_edge, idle_busy[p], idle_idle[p],
                         idle_shared[p]));
      progress($sformatf("pipe %0d: wrap counts of %0d buckets seen after two wraps, of %0d after one wrap",
                         p, wrap_two[p], wrap_one[p]));
      begin
        string listed;
        listed = "";
        foreach (window_buckets[p][i])
          listed = {listed, (i > 0) ? ", " : "", $sformatf("%0d", window_buckets[p][i])};
        progress($sformatf("pipe %0d: %0d buckets back at P8 counts 0 to %0d after the third wrap (%s)", p,
                           wrap_window[p], WRAP_WINDOW - 1, listed));
      end
      if (idle_wrap_edge[p] + 2 * COUNT_WRAP - 1000 < bound_edge)
        bound_edge = idle_wrap_edge[p] + 2 * COUNT_WRAP - 1000;
    end

    // turn the occupancy for headers accepted from start + 40 in pipe 0
    occ_switch_value = idle_occupancy(200, 10);
    occ_switch_edge = inner_pipe(0) ? start + 40 : start + 39;
    log_decisions = 1'b1;
    traffic(1'b1);

    // Raise every bound once the plan above has left the pipes, so that no decision falls between
    // the old and the new bound while the write lands.
    while (clk_edge < raise_edge + 2 * LATENCY) begin
      wait_clk((raise_edge + 2 * LATENCY - clk_edge < 16384) ? int'(raise_edge + 2 * LATENCY - clk_edge) : 16384);
      progress($sformatf("%0d of %0d cycles of long idle traffic", clk_edge - start, last - start));
    end
    reg_write(pipe_reg(-1, OFF_SKEW_BOUND), 32'(WRAP_COUNT_BOUND));
    progress($sformatf("every bound set to %0d for the wrap counts", WRAP_COUNT_BOUND));
    if (clk_edge >= bound_edge)
      fail($sformatf("bound written at edge %0d, after the writes before the third wrap from %0d", clk_edge, bound_edge));
    while (clk_edge < last) begin
      wait_clk((last - clk_edge < 16384) ? int'(last - clk_edge) : 16384);
      progress($sformatf("%0d of %0d cycles of long idle traffic", clk_edge - start, last - start));
    end
    wait_drained();
    log_decisions = 1'b0;
    occ_switch_edge = -1;

    // check each decision's edge and port against the plan
    for (int p = 0; p < pipe_count; p++) begin
      int matched;
      matched = 0;
      foreach (decision_log[p][i]) begin
        log_entry_t entry;
        planned_t   planned;
        entry = decision_log[p][i];
        if (!idle_plan[p].exists(entry.accept_edge)) begin
          fail($sformatf("pipe %0d: header %h accepted at edge %0d, which no plan holds", p, entry.header,
                         entry.accept_edge));
          continue;
        end
        planned = idle_plan[p][entry.accept_edge];
        matched++;
        `CHECK(entry.header == planned.header && !entry.error && entry.port == planned.port,
               $sformatf("pipe %0d: header %h accepted at edge %0d (%0d cycles after start) left on port %0d err %0d, planned %h on port %0d",
                         p, entry.header, entry.accept_edge, entry.accept_edge - start, entry.port, entry.error,
                         planned.header, planned.port));
      end
      `CHECK(matched == idle_plan[p].num(), $sformatf("pipe %0d: %0d of %0d planned headers decided", p, matched,
                                                      idle_plan[p].num()));
      decision_log[p].delete();
      expect_shared(p, idle_shared[p], "long idle times");
    end
    progress("long idle times done");
  endtask

  // ---------------------------------------------------------------------------------------------
  // 6. Flush in traffic with two path delays, the HOLD and QUIET procedure, and a commit while busy

  logic [95:0] flows [NPIPE][$];

  task automatic make_flows(int group, int count);
    for (int p = 0; p < pipe_count; p++) begin
      flows[p].delete();
      for (int i = 0; i < count; i++)
        flows[p].push_back(random_header(group, random_range(0, 7)));
    end
  endtask

  task automatic flow_traffic(int group, int count, int gap_max);
    for (int p = 0; p < pipe_count; p++)
      for (int i = 0; i < count; i++)
        push_offer(p, same_flow(flows[p][random_range(0, flows[p].size() - 1)], group, random_range(0, 7)),
                   random_range(1, gap_max));
  endtask

  task automatic poll_status(int p, int bit_index, bit value, int limit, string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_read(pipe_reg(p, OFF_PIPE_STATUS), status);
      polls++;
      if (polls > limit) begin
        fail($sformatf("pipe %0d: %s: PIPE_STATUS bit %0d not %0d after %0d reads", p, what, bit_index, value, limit));
        break;
      end
    end while (status[bit_index] != value);
  endtask

  // A header of a group without candidates, between two headers of a bucket, leaves its timestamp alone
  task automatic dec_err_writes_no_bucket();
    localparam int PORT_P = 3;
    localparam int PORT_F = 4;
    int          p;
    int          group;
    int          empty;
    longint      start;
    logic [95:0] a;
    logic [95:0] e;
    group = 403;
    empty = 404;
    load_group(-1, group, {112'h0, 8'h80 | 8'(PORT_F), 8'h80 | 8'(PORT_P)});
    load_group(-1, empty, 128'h0);
    reg_write(pipe_reg(-1, OFF_SKEW_BOUND), 32'h8);
    reg_write(pipe_reg(-1, OFF_ORDER_MASK), 32'hFFFF);
    wait_commits_applied();
    for (int i = 0; i < 4 * pipe_count; i++) begin
      p = i % pipe_count;
      occ_static = occupancy_favouring(PORT_P, PORT_F);
      wait_clk(40);
      a = random_header(group, 0);
      e = header_in_bucket(empty, 1, int'(header_bucket(a)));
      push_offer(p, a, 1);
      push_offer(p, e, 5);
      push_offer(p, same_flow(a, group, 0), 7);
      start = clk_edge + 8;
      directed_run(p, start, start + 1, occupancy_favouring(PORT_F, PORT_P));
      expect_logged(p, 0, start, PORT_P, "dec_err case, first header");
      `CHECK(decision_log[p].size() > 1 && decision_log[p][1].error, "dec_err case: the empty group gave no dec_err");
      expect_logged(p, 2, start + 12, PORT_F, "dec_err case, header 12 cycles after the first");
      decision_log[p].delete();
    end
    occ_switch_edge = -1;
    progress("dec_err header left the bucket alone");
  endtask

  task automatic test_flush();
    localparam int BOUND = 200;
    localparam int SLOW = 5;
    localparam int FAST = 40;
    localparam int SPARE = 41;
    localparam int SLOW_B = 6;
    int group;
    int group_busy;
    int group_hold;
    logic [CONG_WIDTH-1:0] occupancy;
    logic [61:0] key;
    logic [31:0] status;

    power_up();
    set_congestion(32'h00FF_0000);
    group = 77;
    group_busy = 78;
    group_hold = 79;
    for (int port = 0; port < egress_count; port++)
      path_delay[port] = (port < 32) ? random_range(150, BOUND - 5) : random_range(0, 10);
    path_delay[SLOW] = BOUND - 2;
    path_delay[SLOW_B] = BOUND - 3;
    path_delay[FAST] = 0;
    load_group(-1, group, {8'h80 | 8'(FAST), 8'h80 | 8'(SLOW), 112'h0});
    load_group(-1, group_busy, {8'h80 | 8'(SLOW_B), 8'h80 | 8'(FAST), 8'h80 | 8'(SPARE), 104'h0});
    reg_write(pipe_reg(-1, OFF_SKEW_BOUND), 32'(BOUND));
    reg_write(pipe_reg(-1, OFF_ORDER_MASK), 32'h00FF);
    occupancy = '0;
    occupancy[8*SLOW +: 8] = 8'd10;
    occupancy[8*FAST +: 8] = 8'd90;
    occupancy[8*SLOW_B +: 8] = 8'd5;
    occupancy[8*SPARE +: 8] = 8'd50;
    occ_static = occupancy;
    make_flows(group, 6);
    wait_running();
    order_check = 1'b1;
    traffic(1'b1);

    // flows take the slow path, then the fast one becomes least loaded
    flow_traffic(group, 300, 3);
    wait_clk(300);
    occupancy[8*SLOW +: 8] = 8'd120;
    occ_static = occupancy;
    wait_clk(100);

    // flush each pipe alone in traffic, then all at once
    for (int p = 0; p < pipe_count; p++) begin
      reg_write(pipe_reg(p, OFF_PIPE_CTRL), 32'h2);
      wait_clk(random_range(0, 40));
    end
    flow_traffic(group, 200, 3);
    wait_clk(600);
    flow_traffic(group, 100, 3);
    wait_clk(100);
    reg_write(pipe_reg(-1, OFF_PIPE_CTRL), 32'h2);
    flow_traffic(group, 100, 3);
    reg_read(pipe_reg(3, OFF_PIPE_STATUS), status);
    `CHECK(status[4] == 1'b0, $sformatf("pipe 3: PIPE_STATUS %h shows READY during a flush", status));
    `CHECK(status[0] || status[1], $sformatf("pipe 3: PIPE_STATUS %h shows neither SWEEP nor WAIT after a flush", status));
    wait_drained();
    progress($sformatf("flushes done, %0d waits checked", flush_waits_checked));
    `CHECK(flush_waits_checked >= NPIPE * 2, "flush waits not checked on every pipe");

    // change the path set without reordering: HOLD, QUIET, commit, optional flush, release
    occupancy[8*SLOW +: 8] = 8'd0;
    occ_static = occupancy;
    load_group(-1, group_hold, {8'h80 | 8'(FAST), 8'h80 | 8'(SLOW), 112'h0});
    make_flows(group_hold, 6);
    flow_traffic(group_hold, 250, 2);
    wait_clk(200);
    reg_write(pipe_reg(-1, OFF_PIPE_CTRL), 32'h1);
    for (int p = 0; p < pipe_count; p++) begin
      reg_read(pipe_reg(p, OFF_PIPE_STATUS), status);
      `CHECK(status[4] == 1'b0, $sformatf("pipe %0d: READY with HOLD set", p));
      poll_status(p, 2, 1'b1, 400, "QUIET after HOLD");
    end
    load_group(-1, group_hold, {8'h80 | 8'(FAST), 8'h80 | 8'(SPARE), 112'h0});
    for (int p = 0; p < pipe_count; p += 2) begin
      reg_write(pipe_reg(p, OFF_PIPE_CTRL), 32'h3);
      poll_status(p, 0, 1'b0, 400, "SWEEP after flush");
      poll_status(p, 1, 1'b0, 400, "WAIT after flush");
    end
    reg_write(pipe_reg(-1, OFF_PIPE_CTRL), 32'h0);
    wait_drained();
    progress("path-set change under HOLD done");

    // a commit without HOLD while the bucket is busy moves the flow to the fallback
    make_flows(group_busy, 1);
    for (int p = 0; p < pipe_count; p++) begin
      key = {4'(p), header_source(flows[p][0]), header_address(flows[p][0])};
      order_exempt[key] = 1'b1;
    end
    log_decisions = 1'b1;
    flow_traffic(group_busy, 500, 2);
    wait_clk(120);
    load_group(-1, group_busy, {8'h80 | 8'(FAST), 8'h00 | 8'(SLOW_B), 8'h80 | 8'(SPARE), 104'h0});
    wait_drained();
    log_decisions = 1'b0;
    for (int p = 0; p < pipe_count; p++) begin
      int count_old;
      int count_new;
      count_old = 0;
      count_new = 0;
      for (int i = 0; i < decision_log[p].size(); i++) begin
        if (decision_log[p][i].port == 6'(SLOW_B))
          count_old++;
        else if (count_old > 0)
          count_new++;
      end
      `CHECK(count_old > 0 && count_new > 0 && decision_log[p][decision_log[p].size() - 1].port != 6'(SLOW_B),
                  $sformatf("pipe %0d: busy flow did not leave port %0d after the commit (%0d before, %0d after)",
                            p, SLOW_B, count_old, count_new));
      decision_log[p].delete();
    end
    order_check = 1'b0;
    dec_err_writes_no_bucket();
    progress($sformatf("%0d arrivals checked in order", order_checked));
    `CHECK(order_checked > 1000, "too few arrivals checked");
    order_check = 1'b0;
  endtask

  // ---------------------------------------------------------------------------------------------
  // 7. AHB access in the first and second hclk cycle after the AHB reset

  task automatic test_ahb_first();
    power_up();
    for (int i = 0; i < 24 + unroll_guard; i++) begin
      int          kind;
      int          delay;
      logic [15:0] addr;
      logic [31:0] value;
      int          first;
      int          second;
      int          response;
      logic [31:0] data;

      hclk_jitter = (i % 2) == 1;
      hclk_stretch_ns = random_real(0.0, 2.5);
      kind = i % 4;
      delay = (i / 4) % 2;
      addr = pipe_reg(i % NPIPE, OFF_SKEW_BOUND);
      value = 32'h1000 + 32'(i * 37);
      wait_hclk(random_range(1, 5));
      if (i % 3 == 0)
        ahb_reset_async(8 + (i % 3));
      else
        ahb_reset_sync(8 + (i % 3));
      while (ahb_hresetn)
        @(posedge hclk);
      case (kind)
        0: begin
          first = ahb_submit(1'b1, addr, value, 3'd2, 2'b10, delay);
          second = ahb_submit(1'b0, addr, '0);
          ahb_wait(first, response, data);
          `CHECK(response == RESP_OKAY, $sformatf("write in cycle %0d after AHB reset: response %0d", delay + 1, response));
          ahb_wait(second, response, data);
          `CHECK(response == RESP_OKAY && data == value,
                      $sformatf("read-back after a write in cycle %0d after AHB reset: %h, expected %h", delay + 1, data, value));
        end
        1: begin
          first = ahb_submit(1'b0, REG_ID, '0, 3'd2, 2'b10, delay);
          ahb_wait(first, response, data);
          `CHECK(response == RESP_OKAY && data == {16'h414C, 8'(NPIPE), 8'h01},
                      $sformatf("ID read in cycle %0d after AHB reset: response %0d data %h", delay + 1, response, data));
        end
        2: begin
          reg_write(addr, value);
          ahb_reset_sync(8);
          while (ahb_hresetn)
            @(posedge hclk);
          first = ahb_submit(1'b0, addr, '0, 3'd2, 2'b10, delay);
          ahb_wait(first, response, data);
          `CHECK(response == RESP_OKAY && data == value,
                      $sformatf("core read in cycle %0d after AHB reset: response %0d data %h, expected %h",
                                delay + 1, response, data, value));
        end
        default: begin
          first = ahb_submit(1'b1, REG_CONG_CTRL, 32'h0011_0100 + 32'(i % 8), 3'd2, 2'b10, delay);
          second = ahb_submit(1'b1, pipe_reg(-1, OFF_ORDER_MASK), 32'(i * 11));
          ahb_wait(first, response, data);
          `CHECK(response == RESP_OKAY, $sformatf("CONG_CTRL write in cycle %0d after AHB reset: %0d", delay + 1, response));
          ahb_wait(second, response, data);
          `CHECK(response == RESP_OKAY, $sformatf("broadcast write after it: %0d", response));
          reg_check(REG_CONG_CTRL, 32'h0011_0100 + 32'(i % 8), "CONG_CTRL read-back");
          for (int p = 0; p < pipe_count; p++)
            reg_check(pipe_reg(p, OFF_ORDER_MASK), 32'(i * 11), "broadcast ORDER_MASK read-back");
        end
      endcase
    end
    hclk_jitter = 1'b0;
  endtask

  // ---------------------------------------------------------------------------------------------
  // 8. Resets in traffic, at minimum length, together, and the post-reset wait

  task automatic wait_address_taken(int id);
    int waited;
    waited = 0;
    while (!(ahb_data_active && ahb_data_request.id == id) && !ahb_result_resp.exists(id)) begin
      @(posedge hclk);
      waited++;
      if (waited == 2000) begin
        fail("AHB address phase not taken");
        break;
      end
    end
  endtask

  task automatic test_resets();
    int          id;
    int          response;
    logic [31:0] data;
    logic [31:0] status;
    logic [127:0] set;

    junk_offers = 1'b1;
    power_up(16, 8);
    set_congestion(32'h00FF_0001);
    reg_write(pipe_reg(-1, OFF_SKEW_BOUND), 32'h40);
    reg_write(pipe_reg(-1, OFF_ORDER_MASK), 32'h3CF0);
    load_random_groups(12, 1, 6);
    occ_mode = OCC_RANDOM;
    wait_running();
    junk_offers = 1'b0;

    // groups never loaded give dec_err after the wait
    traffic(1'b1);
    begin
      int group;
      group = unloaded_group();
      for (int p = 0; p < pipe_count; p++)
        for (int i = 0; i < 8 + unroll_guard; i++)
          push_offer(p, random_header(group, random_range(0, 15)), 1);
    end
    wait_drained();
    for (int p = 0; p < pipe_count; p++)
      `CHECK(count_dec_err[p] >= 8, $sformatf("pipe %0d: unloaded group gave no dec_err", p));

    feeder_on = 1'b1;
    fork
      feeder();
    join_none
    wait_clk(200);

    // AHB reset alone in traffic, with a core write in flight and accesses in its first cycle after
    for (int i = 0; i < 6 + unroll_guard; i++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      int          first;
      old_value = 32'h0100_0000 + 32'(i);
      new_value = 32'h0200_0000 + 32'(i);
      reg_write(pipe_reg(7, OFF_PS_FLIP0), old_value);
      id = ahb_submit(1'b1, pipe_reg(7, OFF_PS_FLIP0), new_value);
      wait_address_taken(id);
      wait_hclk(random_range(0, 10));
      if (i % 2)
        ahb_reset_async(8);
      else
        ahb_reset_sync(8);
      while (ahb_hresetn)
        @(posedge hclk);
      first = ahb_submit(1'b0, pipe_reg(7, OFF_PS_FLIP0), '0, 3'd2, 2'b10, 0);
      ahb_wait(id, response, data);
      ahb_wait(first, response, data);
      `CHECK(response == RESP_OKAY && (data == old_value || data == new_value),
                  $sformatf("read in the first cycle after an AHB reset: response %0d data %h", response, data));
      reg_write(pipe_reg(7, OFF_PS_FLIP0), 32'h0);
      reg_check(pipe_reg(7, OFF_PS_FLIP0), 32'h0, "PS_FLIP0 after the AHB reset");
    end
    progress("AHB resets in traffic done");

    // AHB reset at every hclk offset of a commit: no commit created, repeated or lost
    set = random_path_set(3);
    load_group(0, loaded_groups[1], set);
    for (int offset = 0; offset < 18 + unroll_guard; offset++) begin
      hclk_jitter = offset % 2;
      hclk_stretch_ns = random_real(0.0, 2.5);
      id = ahb_submit(1'b1, pipe_reg(0, OFF_PS_COMMIT), 32'(loaded_groups[1]));
      wait_address_taken(id);
      wait_hclk(offset);
      if (offset % 3 == 0)
        ahb_reset_async(8);
      else
        ahb_reset_sync(8);
      while (ahb_hresetn)
        @(posedge hclk);
      ahb_wait(id, response, data);
      reg_read(pipe_reg(0, OFF_PIPE_STATUS), status);
      wait_clk(200);
      reg_write(pipe_reg(0, OFF_PS_COMMIT), 32'(loaded_groups[1]));
      wait_clk(100);
    end
    hclk_jitter = 1'b0;
    progress($sformatf("AHB reset over a commit done, %0d commit slots seen on pipe 0", commit_slots_seen[0]));

    // core reset alone in traffic at its minimum length, with accesses in its first cycle after
    core_reset(16);
    id = ahb_submit(1'b0, REG_PORT_STATUS, '0);
    begin
      int core_id;
      core_id = ahb_submit(1'b1, pipe_reg(2, OFF_SKEW_BOUND), 32'h1234);
      ahb_wait(id, response, status);
      `CHECK(response == RESP_OKAY && status[1:0] != 2'b00,
                  $sformatf("PORT_STATUS just after the core reset: response %0d value %h", response, status));
      ahb_wait(core_id, response, data);
      `CHECK(response == RESP_ERROR, $sformatf("core write just after the core reset: response %0d", response));
    end
    wait_core_up();
    reg_check(pipe_reg(2, OFF_SKEW_BOUND), 32'h800, "SKEW_BOUND after the core reset");
    reg_check(pipe_reg(2, OFF_ORDER_MASK), 32'hFFFF, "ORDER_MASK after the core reset");
    reg_read(pipe_reg(2, OFF_PIPE_STATUS), status);
    `CHECK(status[1] && !status[4], $sformatf("PIPE_STATUS %h during the post-reset wait", status));
    set_congestion(32'h00FF_0001);
    load_random_groups(12, 1, 6);
    wait_running();
    progress("core reset in traffic done");
    wait_clk(300);

    // both resets together in traffic, at minimum length
    id = ahb_submit(1'b1, pipe_reg(5, OFF_SKEW_BOUND), 32'h55);
    wait_address_taken(id);
    fork
      core_reset(16);
      ahb_reset_async(8);
    join
    ahb_wait(id, response, data);
    `CHECK(response != RESP_OKAY, $sformatf("write during both resets completed with response %0d", response));
    wait_core_up();
    reg_check(pipe_reg(5, OFF_SKEW_BOUND), 32'h800, "SKEW_BOUND after both resets");
    load_random_groups(8, 1, 6);
    wait_running();
    wait_clk(300);
    stop_feeder();
    progress($sformatf("%0d headers lost in resets, %0d decisions within %0d edges of rst_n falling",
                       dropped_in_reset, tolerated_after_fall, SETTLE_EDGES));
  endtask

  // ---------------------------------------------------------------------------------------------
  // 8b. Each reset at every cycle offset of a core register transfer

  longint okay_in_core_reset = 0;

  task automatic test_reset_offsets();
    int          id;
    int          response;
    logic [31:0] data;
    logic [31:0] status;
    int          serial;

    power_up();
    serial = 0;

    // core reset at every clk offset of a write and a read
    for (int write = 0; write < 2 + unroll_guard; write++) begin
      for (int offset = 0; offset < 44 + unroll_guard; offset++) begin
        logic [31:0] known;
        logic [31:0] wanted;
        realtime     fall_time;
        realtime     completion_time;
        serial++;
        known = 32'h4000 + 32'(serial);
        wanted = 32'h8000 + 32'(serial);
        hclk_jitter = offset % 2;
        reg_write(pipe_reg(3, OFF_SKEW_BOUND), known);
        id = ahb_submit(write[0], pipe_reg(3, OFF_SKEW_BOUND), wanted);
        wait_address_taken(id);
        @(posedge clk);
        wait_clk(offset);
        begin
          int resets_before;
          resets_before = core_resets_done;
          fork
            core_reset(16 + (offset % 5));
          join_none
          ahb_wait(id, response, data);
          completion_time = $realtime;
          while (rst_n && core_resets_done == resets_before)
            @(posedge clk);
          fall_time = core_fall_time;
          while (core_resets_done == resets_before)
            @(posedge clk);
        end
        if (completion_time > fall_time && response == RESP_OKAY) begin
          okay_in_core_reset++;
          if (!write[0])
            `CHECK(data == known, $sformatf("read completed OKAY during a core reset with %h, held %h", data, known));
        end else if (completion_time <= fall_time) begin
          `CHECK(response == RESP_OKAY, $sformatf("transfer before the core reset: response %0d", response));
          if (!write[0])
            `CHECK(data == known, $sformatf("read before the core reset: %h, expected %h", data, known));
        end
        // accesses in the first cycle after the core reset
        begin
          int hclk_id;
          int core_id;
          hclk_id = ahb_submit(1'b0, REG_PORT_STATUS, '0);
          core_id = ahb_submit(1'b0, pipe_reg(3, OFF_SKEW_BOUND), '0);
          ahb_wait(hclk_id, response, status);
          `CHECK(response == RESP_OKAY && status[1:0] != 2'b00,
                      $sformatf("PORT_STATUS after the core reset: response %0d value %h", response, status));
          ahb_wait(core_id, response, data);
          `CHECK(response == RESP_ERROR, $sformatf("core read after the core reset: response %0d", response));
        end
        wait_core_up();
        reg_check(pipe_reg(3, OFF_SKEW_BOUND), 32'h800, $sformatf("SKEW_BOUND after a core reset at offset %0d", offset));
        reg_write(pipe_reg(3, OFF_ORDER_MASK), wanted);
        reg_check(pipe_reg(3, OFF_ORDER_MASK), wanted, "ORDER_MASK after the core reset");
      end
      progress($sformatf("core reset over %0s done", write ? "writes" : "reads"));
    end

    // AHB reset at every hclk offset of a write and a read
    for (int write = 0; write < 2 + unroll_guard; write++) begin
      for (int offset = 0; offset < 18 + unroll_guard; offset++) begin
        logic [31:0] known;
        logic [31:0] wanted;
        logic [31:0] later;
        int          first;
        serial++;
        known = 32'h4000 + 32'(serial);
        wanted = 32'h8000 + 32'(serial);
        later = 32'hC000 + 32'(serial);
        hclk_jitter = offset % 2;
        hclk_stretch_ns = random_real(0.0, 2.5);
        reg_write(pipe_reg(4, OFF_SKEW_BOUND), known);
        id = ahb_submit(write[0], pipe_reg(4, OFF_SKEW_BOUND), wanted);
        wait_address_taken(id);
        wait_hclk(offset);
        if (offset % 2)
          ahb_reset_async(8);
        else
          ahb_reset_sync(8);
        while (ahb_hresetn)
          @(posedge hclk);
        first = ahb_submit(1'b0, pipe_reg(4, OFF_SKEW_BOUND), '0, 3'd2, 2'b10, 0);
        ahb_wait(id, response, data);
        if (response == RESP_OKAY && !write[0])
          `CHECK(data == known, $sformatf("read before the AHB reset: %h, expected %h", data, known));
        ahb_wait(first, response, data);
        `CHECK(response == RESP_OKAY && (data == known || (write[0] && data == wanted)),
                    $sformatf("read after an AHB reset at offset %0d: response %0d data %h", offset, response, data));
        reg_write(pipe_reg(4, OFF_SKEW_BOUND), later);
        reg_check(pipe_reg(4, OFF_SKEW_BOUND), later, "SKEW_BOUND written after the AHB reset");
        wait_clk(80);
        reg_check(pipe_reg(4, OFF_SKEW_BOUND), later, "SKEW_BOUND some time after the AHB reset");
      end
      progress($sformatf("AHB reset over %0s done", write ? "writes" : "reads"));
    end

    // both together at a few offsets
    for (int offset = 0; offset < 10 + unroll_guard; offset++) begin
      logic [31:0] wanted;
      serial++;
      wanted = 32'h8000 + 32'(serial);
      id = ahb_submit(offset % 2, pipe_reg(6, OFF_SKEW_BOUND), wanted);
      wait_address_taken(id);
      wait_hclk(offset);
      fork
        core_reset(16);
        ahb_reset_async(8);
      join
      ahb_wait(id, response, data);
      wait_core_up();
      reg_check(pipe_reg(6, OFF_SKEW_BOUND), 32'h800, "SKEW_BOUND after both resets");
      reg_write(pipe_reg(6, OFF_SKEW_BOUND), wanted);
      reg_check(pipe_reg(6, OFF_SKEW_BOUND), wanted, "SKEW_BOUND written after both resets");
    end
    hclk_jitter = 1'b0;
    progress($sformatf("%0d core transfers completed OKAY while rst_n was low", okay_in_core_reset));
  endtask

  // ---------------------------------------------------------------------------------------------
  // 8c. Core reset in the nanoseconds after the core answers a read

  // Wait for the clk edge at which the core toggles the acknowledge of the next transfer. The
  // request toggles three hclk edges after the address phase, and the core answers a global
  // register at the fifth clk edge after that and a pipe register at the eighth.
  task automatic acknowledge_edge(int answer_edges, output realtime toggle_time);
    @(ahb_taken);
    repeat (3) @(posedge hclk);
    repeat (answer_edges) @(posedge clk);
    toggle_time = $realtime;
  endtask

  // One read of a register at a time, each followed by a core reset at its offset from the
  // acknowledge toggle. The read must complete with OKAY and the written value, or with ERROR.
  task automatic reset_after_answer(logic [15:0] addr, logic [31:0] mask, logic [31:0] reset_value,
                                    int answer_edges, string what);
    int okay;
    int errors;
    okay = 0;
    errors = 0;
    for (int step = 0; step <= 30; step++) begin
      real         offset;
      logic [31:0] expected;
      realtime     toggle_time;
      int          resets_before;
      int          id;
      int          response;
      logic [31:0] data;

      offset = 0.2 * real'(step);
      expected = (32'h00A5_0301 + 32'(step) * 32'h0001_0101) & mask;
      reg_write(addr, expected);
      wait_hclk(4);
      resets_before = core_resets_done;
      toggle_time = 0.0;
      fork
        begin
          acknowledge_edge(answer_edges, toggle_time);
          core_reset(16, offset);
        end
      join_none
      id = ahb_submit(1'b0, addr, '0);
      ahb_wait(id, response, data);
      while (core_resets_done == resets_before)
        @(posedge clk);

`ifdef ALB_TB_PROBES
      `CHECK(acknowledge_seen_time == toggle_time,
             $sformatf("%s read: acknowledge toggled at %0.3f ns, the bench placed it at %0.3f ns", what,
                       acknowledge_seen_time, toggle_time));
`endif
      `CHECK(core_fall_time - toggle_time > offset - 0.001 && core_fall_time - toggle_time < offset + 0.001,
             $sformatf("%s read: rst_n fell %0.3f ns after the acknowledge, not %0.1f ns", what,
                       core_fall_time - toggle_time, offset));
      if (response == RESP_OKAY) begin
        okay++;
        `CHECK(data == expected, $sformatf("%s read completed OKAY with %h before a core reset %0.1f ns after the acknowledge, written %h",
                                           what, data, offset, expected));
      end else begin
        errors++;
        `CHECK(response == RESP_ERROR, $sformatf("%s read before a core reset %0.1f ns after the acknowledge: response %0d",
                                                 what, offset, response));
      end

      // check the reset value once the core is up
      wait_core_up();
      reg_check(addr, reset_value, $sformatf("%s after a core reset %0.1f ns after the acknowledge", what, offset));
    end
    progress($sformatf("%s reads with a core reset 0 to 6 ns after the acknowledge: %0d OKAY, %0d ERROR", what, okay,
                       errors));
  endtask

  task automatic test_reset_response();
    power_up();
    occ_force_zero = 1'b1;
    hclk_jitter = 1'b0;
    reset_after_answer(REG_CONG_CTRL, 32'h00FF_0707, 32'h00FF_0002, 5, "CONG_CTRL");
    reset_after_answer(pipe_reg(3, OFF_SKEW_BOUND), 32'h0000_FFFF, 32'h0000_0800, 8, "SKEW_BOUND of pipe 3");
`ifdef ALB_TB_PROBES
    progress($sformatf("held response watched over %0d acknowledges and %0d clk cycles", held_windows, held_cycles));
`endif
  endtask

  // ---------------------------------------------------------------------------------------------
  // 9. Register reset values after each domain's reset

  typedef struct packed {
    logic [15:0] addr;
    logic [31:0] written;
    logic [31:0] reset_value;
  } register_t;

  register_t registers [$];

  task automatic write_all_registers();
    registers.delete();
    registers.push_back('{addr: REG_CONG_CTRL, written: 32'h00A5_0305 ^ 32'($urandom_range(0, 7)), reset_value: 32'h00FF_0002});
    registers.push_back('{addr: REG_PORT_DISABLE_LO, written: $urandom | 32'h1, reset_value: 32'h0});
    registers.push_back('{addr: REG_PORT_DISABLE_HI, written: $urandom | 32'h8000_0000, reset_value: 32'h0});
    for (int p = 0; p < pipe_count; p++) begin
      registers.push_back('{addr: pipe_reg(p, OFF_PIPE_CTRL), written: 32'h1, reset_value: 32'h0});
      registers.push_back('{addr: pipe_reg(p, OFF_SKEW_BOUND), written: 32'h1230 + 32'(p), reset_value: 32'h800});
      registers.push_back('{addr: pipe_reg(p, OFF_ORDER_MASK), written: 32'h5A00 + 32'(p), reset_value: 32'hFFFF});
      for (int i = 0; i < word_count; i++)
        registers.push_back('{addr: pipe_reg(p, OFF_PS_DATA0 + 8'(4 * i)), written: $urandom | 32'h1, reset_value: 32'h0});
      for (int i = 0; i < word_count; i++)
        registers.push_back('{addr: pipe_reg(p, OFF_PS_FLIP0 + 8'(4 * i)), written: $urandom | 32'h1, reset_value: 32'h0});
    end
    foreach (registers[i])
      reg_write(registers[i].addr, registers[i].written);
  endtask

  task automatic check_all_registers(bit reset_values, string what);
    foreach (registers[i])
      reg_check(registers[i].addr, reset_values ? registers[i].reset_value : registers[i].written, what);
  endtask

  task automatic check_status_registers(string what);
    reg_check(REG_ID, {16'h414C, 8'(NPIPE), 8'h01}, {what, ": ID"});
    reg_check(REG_PORT_STATUS, 32'h0, {what, ": PORT_STATUS"});
    reg_check(REG_SAMPLE_STATUS, 32'h0, {what, ": SAMPLE_STATUS"});
    reg_check(REG_SAMPLE_LO, 32'h0, {what, ": SAMPLE_LO"});
    reg_check(REG_SAMPLE_HI, 32'h0, {what, ": SAMPLE_HI"});
    reg_check(REG_SAMPLE_DROPS, 32'h0, {what, ": SAMPLE_DROPS"});
    for (int p = 0; p < pipe_count; p++) begin
      reg_check(pipe_reg(p, OFF_CNT_CORR), 32'h0, {what, ": CNT_CORR"});
      reg_check(pipe_reg(p, OFF_CNT_UNCORR), 32'h0, {what, ": CNT_UNCORR"});
      reg_check(pipe_reg(p, OFF_CNT_DEC_ERR), 32'h0, {what, ": CNT_DEC_ERR"});
      reg_check(pipe_reg(p, OFF_CNT_SHARED), 32'h0, {what, ": CNT_SHARED"});
    end
  endtask

  task automatic check_illegal_accesses();
    int          response;
    logic [31:0] data;
    int          first;
    int          second;
    reg_expect_error(1'b1, REG_ID, 32'h1, "write to ID");
    reg_expect_error(1'b1, REG_PORT_STATUS, 32'h1, "write to PORT_STATUS");
    reg_expect_error(1'b1, REG_SAMPLE_STATUS, 32'h1, "write to SAMPLE_STATUS");
    reg_expect_error(1'b1, REG_SAMPLE_LO, 32'h1, "write to SAMPLE_LO");
    reg_expect_error(1'b1, pipe_reg(1, OFF_PIPE_STATUS), 32'h1, "write to PIPE_STATUS");
    reg_expect_error(1'b0, REG_SAMPLE_CMD, 32'h0, "read of SAMPLE_CMD");
    reg_expect_error(1'b0, pipe_reg(-1, OFF_CNT_SHARED), 32'h0, "read of CNT_SHARED through the broadcast block");
    reg_expect_error(1'b0, pipe_reg(-1, OFF_SKEW_BOUND), 32'h0, "read of the broadcast block");
    reg_expect_error(1'b1, pipe_reg(-1, OFF_PIPE_STATUS), 32'h0, "broadcast write to PIPE_STATUS");
    reg_expect_error(1'b0, 16'h0008, 32'h0, "read of an unmapped AHB register");
    reg_expect_error(1'b0, 16'h1020, 32'h0, "read of an unmapped core register");
    reg_expect_error(1'b1, 16'h2000, 32'h5, "write to an unmapped address");
    reg_expect_error(1'b1, BCAST_BASE + 16'h40, 32'h5, "write beyond the broadcast block");
    reg_expect_error(1'b0, pipe_reg(1, OFF_SKEW_BOUND) + 16'h2, 32'h0, "unaligned read");
    reg_expect_error(1'b1, pipe_reg(1, OFF_SKEW_BOUND) + 16'h1, 32'h7, "unaligned write");
    reg_expect_error(1'b0, pipe_reg(1, OFF_SKEW_BOUND), 32'h0, "byte read", 3'd0);
    reg_expect_error(1'b1, pipe_reg(1, OFF_SKEW_BOUND), 32'h7, "halfword write", 3'd1);
    reg_expect_error(1'b0, REG_ID, 32'h0, "doubleword read of ID", 3'd3);

    // IDLE and BUSY complete at once with OKAY
    first = ahb_submit(1'b0, REG_ID, '0, 3'd2, 2'b00);
    ahb_wait(first, response, data);
    `CHECK(response == RESP_OKAY && ahb_last_wait_states == 0, "IDLE transfer not a zero-wait OKAY");
    first = ahb_submit(1'b1, pipe_reg(1, OFF_SKEW_BOUND), 32'h9, 3'd2, 2'b01);
    ahb_wait(first, response, data);
    `CHECK(response == RESP_OKAY && ahb_last_wait_states == 0, "BUSY transfer not a zero-wait OKAY");

    // pipelined transfers complete in issue order
    ahb_pipelined = 1'b1;
    first = ahb_submit(1'b1, pipe_reg(1, OFF_PS_DATA0), 32'hA1A1_0001);
    second = ahb_submit(1'b0, pipe_reg(1, OFF_PS_DATA0), '0);
    void'(ahb_submit(1'b0, REG_ID, '0));
    ahb_wait(first, response, data);
    ahb_wait(second, response, data);
    `CHECK(response == RESP_OKAY && data == 32'hA1A1_0001, $sformatf("pipelined read-back gave %h", data));
    wait_hclk(40);
    ahb_pipelined = 1'b0;
  endtask

  task automatic test_registers();
    test_ahb_first();
    check_status_registers("after power-up");
    check_illegal_accesses();
    write_all_registers();
    check_all_registers(1'b0, "written value");
    begin
      logic [31:0] status;
      reg_read(pipe_reg(3, OFF_PIPE_STATUS), status);
      `CHECK(status[1] && !status[0] && !status[3] && !status[4],
             $sformatf("PIPE_STATUS %h with HOLD during the wait, expected WAIT and not READY", status));
    end

    // AHB reset alone leaves the core registers
    ahb_reset_sync(8);
    wait_ahb_released();
    check_all_registers(1'b0, "after an AHB reset");

    // core reset alone returns them to reset values
    core_reset(16);
    reg_expect_error(1'b0, pipe_reg(0, OFF_SKEW_BOUND), 32'h0, "core read right after the core reset");
    wait_core_up();
    check_all_registers(1'b1, "after a core reset");
    check_status_registers("after a core reset");
    begin
      logic [31:0] status;
      reg_read(pipe_reg(1, OFF_PIPE_STATUS), status);
      `CHECK(status[1] && !status[0] && !status[3] && !status[4],
                  $sformatf("PIPE_STATUS %h after a core reset, expected WAIT only", status));
    end

    // both together
    write_all_registers();
    fork
      core_reset(16);
      ahb_reset_async(8);
    join
    wait_core_up();
    check_all_registers(1'b1, "after both resets");

    // an AHB reset with the core in reset leaves it in reset
    core_reset(200);
    reg_expect_error(1'b1, REG_CONG_CTRL, 32'h0, "core write during the core reset");
    wait_core_up();
    write_all_registers();
    ahb_reset_async(9);
    wait_ahb_released();
    check_all_registers(1'b0, "after an asynchronous AHB reset");

    broadcast_reaches_every_pipe();
  endtask

  // A broadcast write lands in every pipe of every slice, pipe 0 of each included
  task automatic broadcast_reaches_every_pipe();
    logic [7:0]  offsets [$];
    logic [31:0] values [$];
    offsets = '{OFF_SKEW_BOUND, OFF_ORDER_MASK};
    values = '{32'h0000_2468, 32'h0000_1357};
    for (int i = 0; i < word_count; i++) begin
      offsets.push_back(OFF_PS_DATA0 + 8'(4 * i));
      values.push_back(32'hC3A5_0000 | 32'(i));
      offsets.push_back(OFF_PS_FLIP0 + 8'(4 * i));
      values.push_back(32'h0F1E_0000 | 32'(i));
    end
    for (int round = 0; round < 2; round++) begin
      foreach (offsets[i])
        reg_write(pipe_reg(-1, offsets[i]), round ? values[i] : ~values[i] & (i < 2 ? 32'hFFFF : 32'hFFFF_FFFF));
      for (int p = 0; p < pipe_count; p++)
        foreach (offsets[i])
          reg_check(pipe_reg(p, offsets[i]), round ? values[i] : ~values[i] & (i < 2 ? 32'hFFFF : 32'hFFFF_FFFF),
                    $sformatf("broadcast write of offset %h read in pipe %0d", offsets[i], p));
    end
    progress("broadcast writes read back from every pipe");
  endtask

  // ---------------------------------------------------------------------------------------------
  // 10. Counter read and clear during sampling

  task automatic sample_read(int group, bit clear, output logic [63:0] value);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    int          polls;
    reg_write(REG_SAMPLE_CMD, {15'h0, clear, 7'h0, 9'(group)});
    polls = 0;
    do begin
      reg_read(REG_SAMPLE_STATUS, status);
      polls++;
      if (polls > 200) begin
        fail("SAMPLE_STATUS stays BUSY");
        break;
      end
    end while (status[0]);
    reg_read(REG_SAMPLE_LO, low);
    reg_read(REG_SAMPLE_HI, high);
    value = {high, low};
  endtask

  task automatic test_counters();
    localparam int CYCLES = 4096;
    int          groups [NPIPE];
    int          distinct [$];
    longint      cleared [int];
    longint      last_seen [int];
    int          commands;
    logic [63:0] value;
    logic [31:0] drops;
    longint      total;
    int          unloaded;

    power_up();
    set_congestion(32'h00FF_0000);
    occ_static = random_occupancy();
    reg_write(pipe_reg(-1, OFF_ORDER_MASK), 32'($urandom_range(0, 16'hFFFF)));
    for (int p = 0; p < pipe_count; p++) begin
      // groups 40 and 296 share every row bit but bit 8
      groups[p] = (p == NPIPE - 1) ? groups[p - 1] : ((p == 1) ? 296 : 40 + 37 * p);
      if (p != NPIPE - 1) begin
        distinct.push_back(groups[p]);
        load_group(-1, groups[p], random_path_set(random_range(1, 16)));
      end
    end
    unloaded = 500;
    foreach (distinct[i]) begin
      sample_read(distinct[i], 1'b0, value);
      `CHECK(value == 64'h0, $sformatf("counter of group %0d reads %0h after reset", distinct[i], value));
      cleared[distinct[i]] = 0;
      last_seen[distinct[i]] = 0;
    end
    wait_running();

    // every pipe decides every cycle for CYCLES cycles
    for (int p = 0; p < pipe_count; p++) begin
      for (int i = 0; i < CYCLES; i++)
        push_offer(p, random_header(groups[p], random_range(0, 15)), 1);
      first_accept_mark[p] = -1;
    end
    traffic(1'b1);
    wait_clk(200);
    commands = 0;
    while (offers[0].size() > 500) begin
      int  group;
      bit  clear;
      group = distinct[random_range(0, distinct.size() - 1)];
      clear = random_range(0, 1);
      sample_read(group, clear, value);
      commands++;
      `CHECK(longint'(value) >= last_seen[group], $sformatf("counter of group %0d went back from %0d to %0d",
                                                                group, last_seen[group], value));
      if (clear) begin
        cleared[group] += longint'(value);
        last_seen[group] = 0;
      end else begin
        last_seen[group] = longint'(value);
      end
    end
    wait_drained();
    for (int p = 0; p < pipe_count; p++)
      `CHECK(last_accept_edge[p] - first_accept_mark[p] == CYCLES - 1,
                  $sformatf("pipe %0d took its %0d headers over %0d cycles", p, CYCLES, last_accept_edge[p] - first_accept_mark[p] + 1));

    total = 0;
    foreach (distinct[i]) begin
      longint expected;
      sample_read(distinct[i], 1'b0, value);
      expected = (distinct[i] == groups[NPIPE - 1]) ? 2 * CYCLES / (2 * NPIPE) : CYCLES / (2 * NPIPE);
      `CHECK(cleared[distinct[i]] + longint'(value) <= expected &&
                  cleared[distinct[i]] + longint'(value) + commands >= expected,
                  $sformatf("group %0d counted %0d, expected %0d less at most %0d dropped",
                            distinct[i], cleared[distinct[i]] + longint'(value), expected, commands));
      total += cleared[distinct[i]] + longint'(value);
    end
    reg_read(REG_SAMPLE_DROPS, drops);
    progress($sformatf("%0d counter commands in traffic, %0d samples dropped, %0d counted", commands, drops, total));
    `CHECK(drops == 32'(commands), $sformatf("SAMPLE_DROPS %0d after %0d commands in traffic", drops, commands));
    `CHECK(total + longint'(drops) == longint'(NPIPE * CYCLES / (2 * NPIPE)),
                $sformatf("counted %0d and dropped %0d samples, expected %0d in all", total, drops, NPIPE * CYCLES / (2 * NPIPE)));
    reg_write(REG_SAMPLE_DROPS, 32'h1234);
    reg_check(REG_SAMPLE_DROPS, 32'h0, "SAMPLE_DROPS after a write");

    // decisions with dec_err are not counted
    for (int i = 0; i < 32 * NPIPE; i++)
      push_offer(0, random_header(unloaded, random_range(0, 15)), 1);
    wait_drained();
    sample_read(unloaded, 1'b1, value);
    `CHECK(value == 64'h0, $sformatf("group without candidates counted %0d samples", value));

    // read with clear returns the value before the clear
    sample_read(distinct[0], 1'b1, value);
    `CHECK(value != 64'h0, "counter read with clear returned zero");
    sample_read(distinct[0], 1'b0, value);
    `CHECK(value == 64'h0, $sformatf("counter reads %0d after a clear", value));

    // a core reset clears the counters and the sample registers
    sample_read(distinct[1], 1'b0, value);
    traffic(1'b0);
    core_reset(16);
    wait_core_up();
    reg_check(REG_SAMPLE_LO, 32'h0, "SAMPLE_LO after a core reset");
    reg_check(REG_SAMPLE_HI, 32'h0, "SAMPLE_HI after a core reset");
    sample_read(distinct[1], 1'b0, value);
    `CHECK(value == 64'h0, $sformatf("counter reads %0d after a core reset", value));
  endtask

  // ---------------------------------------------------------------------------------------------
  // 11. Occupancy to selector alignment

  task automatic test_occupancy();
    localparam int PORT_A = 9;
    localparam int PORT_B = 52;
    int                    group;
    logic [CONG_WIDTH-1:0] low_a;
    logic [CONG_WIDTH-1:0] low_b;

    power_up();
    set_congestion(32'h00FF_0000);
    group = 260;
    load_group(-1, group, {112'h0, 8'h80 | 8'(PORT_B), 8'h80 | 8'(PORT_A)});
    reg_write(pipe_reg(-1, OFF_ORDER_MASK), 32'h0);
    low_a = random_occupancy();
    low_a[8*PORT_A +: 8] = 8'd10;
    low_a[8*PORT_B +: 8] = 8'd20;
    low_b = low_a;
    low_b[8*PORT_A +: 8] = 8'd30;
    low_b[8*PORT_B +: 8] = 8'd5;
    occ_static = low_a;
    wait_running();
    traffic(1'b1);

    for (int step = 0; step < 8 + unroll_guard; step++) begin
      longint change_edge;
      for (int p = 0; p < pipe_count; p++)
        for (int i = 0; i < 60 + unroll_guard; i++)
          push_offer(p, random_header(group, random_range(0, 15)), 1);
      log_decisions = 1'b1;
      wait_clk(20 + step);
      // the new vector is sampled at change_edge
      change_edge = clk_edge + 5;
      occ_switch_value = (step % 2) ? low_a : low_b;
      occ_switch_edge = change_edge;
      wait_drained();
      log_decisions = 1'b0;
      for (int p = 0; p < pipe_count; p++) begin
        longint first_new;
        int     new_port;
        new_port = (step % 2) ? PORT_A : PORT_B;
        first_new = -1;
        for (int i = 0; i < decision_log[p].size(); i++) begin
          if (decision_log[p][i].port == 6'(new_port) && first_new < 0)
            first_new = decision_log[p][i].accept_edge;
          if (first_new >= 0)
            `CHECK(decision_log[p][i].port == 6'(new_port), $sformatf("pipe %0d went back to the old port", p));
        end
        `CHECK(first_new - change_edge == (inner_pipe(p) ? 0 : 1),
                    $sformatf("pipe %0d: occupancy sampled at edge %0d first used by the header accepted at edge %0d",
                              p, change_edge, first_new));
        if (step == 0)
          progress($sformatf("pipe %0d (slice %0d): occupancy sampled at edge n steers headers accepted from edge n+%0d",
                             p, p / PIPES_PER_SLICE, first_new - change_edge));
        decision_log[p].delete();
      end
    end

    // every level changing every cycle under random filter and quantizer settings
    for (int round = 0; round < 3 + unroll_guard; round++) begin
      logic [31:0] setting;
      setting = {8'h0, 8'(random_range(40, 255)), 5'h0, 3'(random_range(0, 2)), 5'h0, 3'(round * 3)};
      set_congestion(setting);
      progress($sformatf("CONG_CTRL %h with occupancy changing every cycle", setting));
      occ_mode = OCC_RANDOM;
      for (int p = 0; p < pipe_count; p++) begin
        load_group(p, 300 + p, random_path_set(random_range(2, 16)));
        for (int i = 0; i < 600 + unroll_guard; i++)
          push_offer(p, random_header(300 + p, random_range(0, 15)), 1);
      end
      wait_drained();
      occ_mode = OCC_STATIC;
    end

    filter_boundaries();
  endtask

  // Filter rounding at a level boundary. For each gain the occupancy of every port walks near
  // LEVEL until the exact average can land on LEVEL - 1 with fraction 0xFF, or on LEVEL with
  // fraction 0x00, and then holds there. A rounding error of one fraction bit anywhere on the
  // walk that lasts to the landing moves the level. QUANT_MAX clamps the reference port at
  // LEVEL, and each probe group {reference, other, tested} resolves ties towards the tested
  // port after a landing below the boundary and away from it after a landing on it.
  localparam int FILTER_LEVEL = 128;
  localparam int FILTER_HOLD = 24;
  localparam int FILTER_GROUP = 320;

  task automatic load_filter_groups();
    for (int t = 0; t < egress_count; t++) begin
      logic [7:0] first;
      logic [7:0] second;
      first = (t == egress_count - 1) ? 8'd0 : 8'(egress_count - 1);
      second = (t == 0 || t == egress_count - 1) ? 8'd1 : 8'd0;
      if (t == 0)
        load_group(-1, FILTER_GROUP + t, {104'h0, 8'h80 | 8'(t), 8'h80 | second, 8'h80 | first});
      else begin
        reg_write(pipe_reg(-1, OFF_PS_DATA0), {8'h0, 8'h80 | 8'(t), 8'h80 | second, 8'h80 | first});
        reg_write(pipe_reg(-1, OFF_PS_COMMIT), 32'(FILTER_GROUP + t));
      end
    end
    wait_commits_applied();
  endtask

  task automatic filter_boundaries();
    logic [95:0] body [2];
    int          landings_total;
    landings_total = 0;
    body[0] = header_with_tag(0, 0, 0);
    body[1] = header_with_tag(0, 0, 2);
    reg_write(pipe_reg(-1, OFF_ORDER_MASK), 32'h0);
    load_filter_groups();

    for (int k = 1; k <= 7 + unroll_guard; k++) begin
      int          reference;
      int          tested [$];
      int          occupancy [$];
      bit          below [$];
      logic [15:0] average;
      int          landings;
      int          walk;
      bit          target_below;
      logic [CONG_WIDTH-1:0] vector;

      // the reference port takes turns, so every port is tested at some gain
      reference = (k % 2) ? egress_count - 1 : 0;
      tested.delete();
      occupancy.delete();
      below.delete();
      for (int t = 0; t < egress_count; t++)
        if (t != reference)
          tested.push_back(t);

      // plan the walk and its landings with the model's own filter step
      average = '0;
      landings = 0;
      walk = 0;
      target_below = 1'b1;
      while (landings < 6 && occupancy.size() < 1500) begin
        logic [15:0] wanted;
        int          value;
        bit          landed;
        wanted = target_below ? 16'(FILTER_LEVEL * 256 - 1) : 16'(FILTER_LEVEL * 256);
        landed = 1'b0;
        if (walk >= 8) begin
          for (int o = FILTER_LEVEL - 8; o <= FILTER_LEVEL + 8 && !landed; o++) begin
            if (filter_step(average, 8'(o), k) == wanted) begin
              occupancy.push_back(o);
              below.push_back(1'b0);
              for (int i = 0; i < FILTER_HOLD; i++) begin
                occupancy.push_back(FILTER_LEVEL);
                below.push_back(target_below);
              end
              average = wanted;
              landings++;
              target_below = !target_below;
              walk = 0;
              landed = 1'b1;
            end
          end
        end
        if (!landed) begin
          // Gain 1/2 halves the distance each step, so only a run of holds comes close enough to land.
          if ((k == 1) ? random_range(0, 7) != 0 : random_range(0, 3) == 0)
            value = FILTER_LEVEL;
          else if (int'(average[15:8]) > FILTER_LEVEL - 3 && int'(average[15:8]) < FILTER_LEVEL + 3)
            value = random_range(FILTER_LEVEL - 6, FILTER_LEVEL + 6);
          else
            value = (int'(average) < FILTER_LEVEL * 256) ? FILTER_LEVEL + 20 : FILTER_LEVEL - 20;
          occupancy.push_back(value);
          below.push_back(1'b0);
          average = filter_step(average, 8'(value), k);
          walk++;
        end
      end
      `CHECK(landings == 6, $sformatf("filter shift %0d: %0d landings planned, 6 wanted", k, landings));
      landings_total += landings;

      // start from a filter at rest, with the gain and the clamp
      occ_mode = OCC_LIST;
      occ_list.delete();
      set_congestion({8'h0, 8'(FILTER_LEVEL), 5'h0, 3'h0, 5'h0, 3'(k)});
      traffic(1'b0);
      foreach (occupancy[i]) begin
        vector = '0;
        for (int t = 0; t < egress_count; t++)
          vector[8*t +: 8] = 8'(occupancy[i]);
        vector[8*reference +: 8] = 8'hFF;
        occ_list.push_back(vector);
      end
      for (int p = 0; p < pipe_count; p++)
        for (int i = 0; i < occupancy.size(); i++) begin
          int t;
          t = tested[(i * NPIPE + p) % tested.size()];
          push_offer(p, make_header({3'h0, 9'(FILTER_GROUP + t)}, header_source(body[below[i]]),
                                    header_address(body[below[i]]), 4'h0, 22'h0), 1);
        end
      traffic(1'b1);
      wait_drained();
      occ_mode = OCC_STATIC;
      occ_static = '0;
      progress($sformatf("filter shift %0d: %0d cycles, %0d landings at a level boundary", k, occupancy.size(),
                         landings));
    end
    `CHECK(landings_total == 42, "filter boundary landings missing");
  endtask

  // ---------------------------------------------------------------------------------------------
  // 12. Random traffic with configuration changes, broadcasts and illegal accesses

  task automatic quiesce_pipe(int p);
    traffic_enable[p] = 1'b0;
    wait_pipe_drained_only_pending(p);
  endtask

  task automatic wait_pipe_drained_only_pending(int p);
    int waited;
    waited = 0;
    while (pending[p].size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited == 1000) begin
        fail($sformatf("pipe %0d decisions outstanding after 1000 cycles", p));
        pending[p].delete();
      end
    end
  endtask

  task automatic test_random();
    int events;
    junk_offers = 1'b1;
    power_up();
    set_congestion({8'h0, 8'(random_range(100, 255)), 5'h0, 3'(random_range(0, 1)), 5'h0, 3'(random_range(0, 4))});
    for (int p = 0; p < pipe_count; p++) begin
      reg_write(pipe_reg(p, OFF_SKEW_BOUND), 32'(random_range(0, 40)));
      reg_write(pipe_reg(p, OFF_ORDER_MASK), $urandom);
    end
    load_random_groups(20, 1, 16);
    for (int i = 0; i < 40 + unroll_guard; i++)
      load_group(random_range(0, NPIPE - 1), loaded_groups[random_range(0, 19)], random_path_set(random_range(0, 16)));
    occ_mode = OCC_RANDOM;
    wait_running();
    junk_offers = 1'b0;
    traffic(1'b1);

    // a small pool of flows per pipe so buckets are reused
    for (int p = 0; p < pipe_count; p++) begin
      flows[p].delete();
      for (int i = 0; i < 24 + unroll_guard; i++)
        flows[p].push_back(random_header(loaded_groups[random_range(0, 19)], 0));
    end

    for (events = 0; events < 40 + unroll_guard; events++) begin
      int choice;
      int p;
      p = random_range(0, NPIPE - 1);
      for (int q = 0; q < pipe_count; q++)
        for (int i = 0; i < 60 + unroll_guard; i++) begin
          logic [95:0] flow;
          int          gap;
          flow = flows[q][random_range(0, flows[q].size() - 1)];
          gap = (random_range(1, 10) == 1) ? random_range(5, 50) : random_range(1, 3);
          push_offer(q, same_flow(flow, (random_range(1, 20) == 1) ? random_range(0, 511) : int'(header_group(flow)),
                                  random_range(0, 15)), gap);
        end
      choice = random_range(0, 8);
      case (choice)
        0: load_group(p, loaded_groups[random_range(0, 19)], random_path_set(random_range(1, 16)));
        1: load_group(-1, loaded_groups[random_range(0, 19)], random_path_set(random_range(0, 16)));
        2: begin
          quiesce_pipe(p);
          reg_write(pipe_reg(p, OFF_SKEW_BOUND), 32'(random_range(0, 60)));
          reg_write(pipe_reg(p, OFF_ORDER_MASK), $urandom);
          traffic_enable[p] = 1'b1;
        end
        3: begin
          reg_write(pipe_reg(p, OFF_PIPE_CTRL), 32'h1);
          wait_clk(random_range(1, 100));
          reg_write(pipe_reg(p, OFF_PIPE_CTRL), 32'h0);
        end
        4: reg_write(pipe_reg(p, OFF_PIPE_CTRL), 32'h2);
        5: begin
          logic [127:0] flips;
          flips = '0;
          flips[random_range(0, 127)] = 1'b1;
          if (random_range(0, 1))
            flips[random_range(0, 127)] = 1'b1;
          set_flips(p, flips);
          reg_write(pipe_reg(p, OFF_PS_COMMIT), 32'(loaded_groups[random_range(0, 19)]));
          set_flips(p, '0);
        end
        6: begin
          quiesce_pipe(p);
          reg_check(pipe_reg(p, OFF_CNT_CORR), count_corrected[p], "CNT_CORR in random traffic");
          reg_check(pipe_reg(p, OFF_CNT_UNCORR), count_uncorrectable[p], "CNT_UNCORR in random traffic");
          reg_check(pipe_reg(p, OFF_CNT_DEC_ERR), count_dec_err[p], "CNT_DEC_ERR in random traffic");
          traffic_enable[p] = 1'b1;
        end
        7: begin
          traffic(1'b0);
          for (int q = 0; q < pipe_count; q++)
            wait_pipe_drained_only_pending(q);
          reg_write(pipe_reg(-1, OFF_ORDER_MASK), $urandom);
          reg_write(pipe_reg(-1, OFF_SKEW_BOUND), 32'(random_range(0, 30)));
          traffic(1'b1);
        end
        default: begin
          logic [31:0] value;
          read_shared(p, value);
          reg_expect_error(1'b0, pipe_reg(-1, OFF_ORDER_MASK), 32'h0, "read of the broadcast block in traffic");
          reg_expect_error(1'b1, 16'h1000 + 16'h2, 32'h0, "unaligned write in traffic");
        end
      endcase
      wait_clk(random_range(50, 300));
      if (events % 10 == 9)
        progress($sformatf("%0d events, %0d decisions", events + 1, total_decisions()));
    end
    wait_drained();
    check_pipe_counters("random");
  endtask

  // ---------------------------------------------------------------------------------------------
  // 13. Shared-bucket counter at saturation

  // Saturation takes 2^32 events, so this test asks a top around the bench to deposit a count a
  // few events below it into every pipe's counter register. The sign-off runs never name it.
  localparam logic [31:0] SHARED_MAX = 32'hFFFF_FFFF;
  localparam int SATURATION_BELOW = 3;
  localparam int SATURATION_TRAFFIC = 4000;

  logic [31:0] shared_deposit_value;
  event        shared_deposit_request;
  int          shared_deposits_done = 0;

  task automatic deposit_shared(logic [31:0] value);
    int done;
    wait_drained();
    done = shared_deposits_done;
    shared_deposit_value = value;
    ->shared_deposit_request;
    for (int i = 0; i < 4 && shared_deposits_done == done; i++)
      wait_clk(1);
    if (shared_deposits_done == done) begin
      fail("no deposit of CNT_SHARED was made; this test runs only inside tests/bench/alb_saturation_tb.sv");
      return;
    end
    for (int p = 0; p < pipe_count; p++) begin
      shared_taken[p] = shared_seen[p] - longint'(value);
      shared_slack[p] = 0;
    end
    progress($sformatf("deposit: CNT_SHARED of every pipe set to %h through its register's hierarchical name", value));
  endtask

  task automatic expect_shared_value(int p, logic [31:0] expected, string what);
    logic [31:0] value;
    read_shared(p, value);
    `CHECK(value == expected, $sformatf("pipe %0d: %s: CNT_SHARED reads %h, expected %h", p, what, value, expected));
  endtask

  // Alternate flows A and B of a fresh bucket, so every decision after the first is an event
  task automatic alternate_flows(ref bit used [NPIPE][512], input int events);
    logic [95:0] a;
    logic [95:0] b;
    for (int p = 0; p < pipe_count; p++) begin
      bit fresh [512];
      fresh = used[p];
      shared_pair(p, fresh, a, b);
      used[p] = fresh;
      push_offer(p, a, 20);
      for (int i = 1; i <= events; i++)
        push_offer(p, again((i % 2) ? b : a), 1);
    end
  endtask

  task automatic test_saturation();
    bit          used [NPIPE][512];
    logic [31:0] value;
    int          counts [3];
    int          reads;

    power_up();
    reg_write(pipe_reg(-1, OFF_SKEW_BOUND), 32'(SHARED_BOUND));
    reg_write(pipe_reg(-1, OFF_ORDER_MASK), 32'h7FFF);
    load_group(-1, SHARED_A_GROUP, {112'h0, 8'h80 | 8'd30, 8'h80 | 8'd31});
    load_group(-1, SHARED_B_GROUP, {112'h0, 8'h80 | 8'd31, 8'h80 | 8'd32});
    wait_running();
    traffic(1'b1);
    for (int p = 0; p < pipe_count; p++)
      for (int i = 0; i < 512; i++)
        used[p][i] = 1'b0;

    // stop one short of saturation, reach it exactly, and pass it
    counts = '{SATURATION_BELOW - 1, SATURATION_BELOW, SATURATION_BELOW + 7};
    foreach (counts[k]) begin
      logic [31:0] expected;
      expected = (counts[k] >= SATURATION_BELOW) ? SHARED_MAX : SHARED_MAX - 32'(SATURATION_BELOW - counts[k]);
      deposit_shared(SHARED_MAX - 32'(SATURATION_BELOW));
      alternate_flows(used, counts[k]);
      wait_drained();
      for (int p = 0; p < pipe_count; p++) begin
        expect_shared_value(p, expected, $sformatf("%0d events after the deposit", counts[k]));
        expect_shared_value(p, 0, $sformatf("read after the read of %h", expected));
      end
      progress($sformatf("%0d events on %h: every pipe read, expecting %h and then 0", counts[k],
                         SHARED_MAX - 32'(SATURATION_BELOW), expected));
    end

    // Read a saturated count in traffic that makes an event every cycle, so the read's own cycle
    // has one. The saturated value does not show that cycle, so a lost event of it looks like a
    // read one cycle later. The reads that follow, below saturation, must each keep theirs.
    deposit_shared(SHARED_MAX - 32'(SATURATION_BELOW));
    alternate_flows(used, SATURATION_TRAFFIC);
    while (offers[0].size() > SATURATION_TRAFFIC - 20 || offers[NPIPE - 1].size() > SATURATION_TRAFFIC - 20)
      @(posedge clk);
    for (int p = 0; p < pipe_count; p++) begin
      `CHECK(offers[p].size() > 0, $sformatf("pipe %0d: traffic ended before its saturated read", p));
      expect_shared_value(p, SHARED_MAX, "read in traffic after 20 events");
    end
    reads = 0;
    while (offers[0].size() > 0 || offers[NPIPE - 1].size() > 0) begin
      for (int p = 0; p < pipe_count; p++) begin
        read_shared(p, value);
        reads++;
      end
    end
    wait_drained();
    for (int p = 0; p < pipe_count; p++)
      read_shared(p, value);
    `CHECK(reads >= NPIPE, $sformatf("only %0d CNT_SHARED reads in traffic after the saturated reads", reads));
    progress($sformatf("saturated counts read in traffic, expecting %h, and %0d reads after them checked against the model",
                       SHARED_MAX, reads));
  endtask

  // 14. Port-disable mask

  localparam int DISABLE_BOUND = 64;
  localparam int DISABLE_SLOW = DISABLE_BOUND - 4;

  // busy bucket on a disabled port: stored, fallback and least-loaded candidates
  localparam int STORED_PORT = 37;
  localparam int FALLBACK_PORT = 38;
  localparam int LEAST_PORT = 39;
  localparam int STORED_GROUP = 440;

  // bystander flows on a port that is never disabled
  localparam int BYSTANDER_PORT = 20;
  localparam int BYSTANDER_GROUP = 441;

  // address on a fallback past a disabled candidate
  localparam int KEEPER_PORT = 25;
  localparam int KEEPER_GROUP = 442;
  localparam int SKIPPED_PORT = 5;
  localparam int NEXT_PORT = 6;
  localparam int SPARE_PORT = 7;
  localparam int SKIPPING_GROUP = 443;

  // flows beside them on odd pipes: an unordered one on the stored port, an ordered one
  // kept on the skipped port
  localparam int MIDDLE_PORT = 42;
  localparam int UNORDERED_STORED_GROUP = 451;
  localparam int KEPT_SKIPPED_GROUP = 452;

  // unordered choice
  localparam int UNORDERED_FIRST = 12;
  localparam int UNORDERED_SECOND = 50;
  localparam int UNORDERED_THIRD = 51;
  localparam int UNORDERED_GROUP = 444;

  // Write one word of the mask so that a port is disabled or enabled, from the model's mask
  task automatic set_port_disabled(int port, bit disabled);
    logic [63:0] mask;
    mask = disable_mask;
    mask[port] = disabled;
    if (port < 32)
      reg_write(REG_PORT_DISABLE_LO, mask[31:0]);
    else
      reg_write(REG_PORT_DISABLE_HI, mask[63:32]);
  endtask

  // The last mask write took effect at core edge w. A header accepted at edge n uses the new
  // mask from n = w - 1 in slices 1 and 2 and from n = w in slices 0 and 3, and the write
  // completes after edge w + 1. With exact set, every even pipe must have offered a header at
  // each edge, so that its last header with the old mask and its first with the new pin w.
  task automatic check_mask_edge(string what, bit exact);
    longint lower;
    longint upper;
    int     waited;
    waited = 0;
    while (disable_moving) begin
      @(posedge clk);
      waited++;
      if (waited == 4000) begin
        fail($sformatf("%s: PORT_DISABLE write still in flight", what));
        return;
      end
    end
    wait_clk(LATENCY + 4);
    lower = disable_issue_edge + 1;
    upper = disable_complete_edge - 1;
    for (int p = 0; p < pipe_count; p++) begin
      int shift;
      shift = inner_pipe(p) ? 1 : 0;
      `CHECK(!switch_went_back[p], $sformatf("pipe %0d: %s: a header used the old mask after one that used the new", p, what));
      if (switch_first_new[p] >= 0 && switch_first_new[p] + shift < upper)
        upper = switch_first_new[p] + shift;
      if (switch_last_old[p] >= 0 && switch_last_old[p] + shift + 1 > lower)
        lower = switch_last_old[p] + shift + 1;
      if (exact && p % 2 == 0)
        `CHECK(switch_first_new[p] >= 0 && switch_last_old[p] >= 0 && switch_first_new[p] == switch_last_old[p] + 1,
               $sformatf("pipe %0d: %s: last header with the old mask at edge %0d, first with the new at %0d, not consecutive",
                         p, what, switch_last_old[p], switch_first_new[p]));
    end
    `CHECK(lower <= upper, $sformatf("%s: the pipes used the new mask at edges that fit no write edge (from %0d to %0d, write from edge %0d to %0d)",
                                     what, lower, upper, disable_issue_edge, disable_complete_edge));
    if (exact)
      `CHECK(lower == upper, $sformatf("%s: the write edge lies between %0d and %0d", what, lower, upper));
    if (lower == upper)
      progress($sformatf("%s: mask taken at edge %0d, first used by headers accepted at edge %0d in slices 1 and 2 and %0d in slices 0 and 3, write completed at edge %0d",
                         what, lower, lower - 1, lower, disable_complete_edge));
  endtask

  // Flows that each pipe offers in turn, one header a cycle, while the flag is set. Each
  // header keeps its flow's kind, ordered (classes 0 to 7) or unordered (8 to 15).
  logic [95:0] round_flows [NPIPE][$];
  int          round_next [NPIPE];
  bit          round_feed = 1'b0;

  task automatic round_feeder();
    while (round_feed) begin
      for (int p = 0; p < pipe_count; p++) begin
        while (offers[p].size() < 4) begin
          logic [95:0] flow;
          flow = round_flows[p][round_next[p] % round_flows[p].size()];
          round_next[p]++;
          push_offer(p, again(flow, (header_class(flow) & 4'h8) + random_range(0, 7)), 1);
        end
      end
      @(posedge clk);
    end
  endtask

  // Pipes 5 and 7 start with their second flow, so that the two odd pipes of each kind of
  // slice offer the first flow at edges of both parities.
  task automatic start_round();
    for (int p = 0; p < pipe_count; p++)
      round_next[p] = (p == 5 || p == 7) ? 1 : 0;
    log_decisions = 1'b1;
    round_feed = 1'b1;
    fork
      round_feeder();
    join_none
    traffic(1'b1);
  endtask

  task automatic stop_round();
    round_feed = 1'b0;
    wait_clk(2);
    wait_drained();
    log_decisions = 1'b0;
  endtask

  // Ports that one flow's decisions took, one entry a run of equal ports
  function automatic void check_port_runs(int p, logic [95:0] flow, int wanted [$], string what);
    int    runs [$];
    string seen;
    bit    same;
    foreach (decision_log[p][i]) begin
      if (header_source(decision_log[p][i].header) != header_source(flow) ||
          header_address(decision_log[p][i].header) != header_address(flow))
        continue;
      if (decision_log[p][i].error)
        runs.push_back(-1);
      else if (runs.size() == 0 || runs[runs.size() - 1] != int'(decision_log[p][i].port))
        runs.push_back(int'(decision_log[p][i].port));
    end
    seen = "";
    foreach (runs[i])
      seen = {seen, $sformatf(" %0d", runs[i])};
    same = runs.size() == wanted.size();
    foreach (wanted[i])
      if (same && runs[i] != wanted[i])
        same = 1'b0;
    `CHECK(same, $sformatf("pipe %0d: %s: the flow took ports%s", p, what, seen));
  endfunction

  function automatic logic [95:0] header_apart(int group, logic [95:0] other);
    logic [95:0] header;
    do
      header = random_header(group, 0);
    while (header_bucket(header) == header_bucket(other));
    return header;
  endfunction

  function automatic void exempt_from_order(int p, logic [95:0] header);
    order_exempt[{4'(p), header_source(header), header_address(header)}] = 1'b1;
  endfunction

  // A busy bucket whose stored port is disabled takes the fallback and keeps its port. Even
  // pipes offer that flow every cycle. Odd pipes alternate an unordered flow whose least-loaded
  // candidate is the same port with a bystander flow, so one write is seen through the
  // membership test, the fallback and the least-loaded choice.
  task automatic stored_port_round(bit procedure);
    string       what;
    int          tag_low;
    logic [95:0] flow [NPIPE];
    logic [95:0] bystander [NPIPE];
    logic [CONG_WIDTH-1:0] occupancy;

    what = procedure ? "stored port enabled under HOLD" : "stored port enabled in traffic";
    occupancy = '1;
    occupancy[8*STORED_PORT +: 8] = 8'd10;
    occupancy[8*FALLBACK_PORT +: 8] = 8'd100;
    occupancy[8*LEAST_PORT +: 8] = 8'd50;
    occupancy[8*BYSTANDER_PORT +: 8] = 8'd5;
    occupancy[8*MIDDLE_PORT +: 8] = 8'd200;
    occ_static = occupancy;
    tag_low = random_range(0, 15);
    load_group(-1, STORED_GROUP, (128'(8'h80 | 8'(STORED_PORT)) << (8 * tag_low)) |
                                 (128'(8'h80 | 8'(FALLBACK_PORT)) << (8 * ((tag_low + 1) % 16))) |
                                 (128'(8'h80 | 8'(LEAST_PORT)) << (8 * ((tag_low + 2) % 16))));
    wait_commits_applied();
    wait_clk(DISABLE_BOUND + 10);

    for (int p = 0; p < pipe_count; p++) begin
      flow[p] = (p % 2) ? random_header(UNORDERED_STORED_GROUP, 8) : header_with_tag(STORED_GROUP, 0, tag_low);
      bystander[p] = header_apart(BYSTANDER_GROUP, flow[p]);
      round_flows[p].delete();
      round_flows[p].push_back(flow[p]);
      if (p % 2)
        round_flows[p].push_back(bystander[p]);
      if (!procedure)
        exempt_from_order(p, flow[p]);
    end
    start_round();

    // the flows settle on their ports, then another port becomes least loaded
    wait_clk(40);
    occupancy[8*STORED_PORT +: 8] = 8'd120;
    occupancy[8*LEAST_PORT +: 8] = 8'd3;
    occ_static = occupancy;
    wait_clk(40);

    set_port_disabled(STORED_PORT, 1'b1);
    check_mask_edge({what, ", disable"}, 1'b1);
    wait_clk(40);
    if (procedure) begin
      reg_write(pipe_reg(-1, OFF_PIPE_CTRL), 32'h1);
      for (int p = 0; p < pipe_count; p++)
        poll_status(p, 2, 1'b1, 400, "QUIET before the enable");
      set_port_disabled(STORED_PORT, 1'b0);
      check_mask_edge({what, ", enable"}, 1'b0);
      reg_write(pipe_reg(-1, OFF_PIPE_CTRL), 32'h0);
    end else begin
      set_port_disabled(STORED_PORT, 1'b0);
      check_mask_edge({what, ", enable"}, 1'b1);
    end
    wait_clk(40);
    stop_round();

    // Without the procedure the bucket returns to its stored port; with it every bucket is idle
    // and the flow takes the least-loaded candidate.
    for (int p = 0; p < pipe_count; p++) begin
      if (p % 2) begin
        check_port_runs(p, flow[p], '{STORED_PORT, MIDDLE_PORT, STORED_PORT}, {what, ", unordered"});
        check_port_runs(p, bystander[p], '{BYSTANDER_PORT}, {what, ", bystander"});
      end else begin
        check_port_runs(p, flow[p], '{STORED_PORT, FALLBACK_PORT, procedure ? LEAST_PORT : STORED_PORT}, what);
      end
      decision_log[p].delete();
    end
    progress($sformatf("%s: done, %0d arrivals checked in order so far", what, order_checked));
  endtask

  // Two addresses of different groups in one bucket. The keeper sets the bucket's port, which
  // the other group lacks, so the other address takes its fallback from tag[3:0]: the skipped
  // port, then the next candidate while that port is disabled. Odd pipes alternate a flow kept
  // on the skipped port, whose fallback starts at that port, with a bystander flow.
  task automatic skipped_candidate_round(bit procedure);
    string       what;
    int          tag_low;
    int          kept_tag_low;
    logic [95:0] keeper [NPIPE];
    logic [95:0] skipper [NPIPE];
    logic [95:0] bystander [NPIPE];
    logic [CONG_WIDTH-1:0] occupancy;

    what = procedure ? "skipped candidate enabled under HOLD" : "skipped candidate enabled in traffic";
    occupancy = '1;
    occupancy[8*SKIPPED_PORT +: 8] = 8'd100;
    occupancy[8*NEXT_PORT +: 8] = 8'd90;
    occupancy[8*SPARE_PORT +: 8] = 8'd3;
    occupancy[8*KEEPER_PORT +: 8] = 8'd40;
    occupancy[8*BYSTANDER_PORT +: 8] = 8'd5;
    occupancy[8*MIDDLE_PORT +: 8] = 8'd200;
    occ_static = occupancy;
    tag_low = random_range(0, 15);
    load_group(-1, SKIPPING_GROUP, (128'(8'h80 | 8'(SKIPPED_PORT)) << (8 * tag_low)) |
                                   (128'(8'h80 | 8'(NEXT_PORT)) << (8 * ((tag_low + 1) % 16))) |
                                   (128'(8'h80 | 8'(SPARE_PORT)) << (8 * ((tag_low + 2) % 16))));
    kept_tag_low = random_range(0, 15);
    load_group(-1, KEPT_SKIPPED_GROUP, (128'(8'h80 | 8'(SKIPPED_PORT)) << (8 * kept_tag_low)) |
                                       (128'(8'h80 | 8'(MIDDLE_PORT)) << (8 * ((kept_tag_low + 1) % 16))));
    wait_commits_applied();
    wait_clk(DISABLE_BOUND + 10);

    for (int p = 0; p < pipe_count; p++) begin
      if (p % 2) begin
        keeper[p] = header_with_tag(KEPT_SKIPPED_GROUP, 0, kept_tag_low);
        skipper[p] = keeper[p];
      end else begin
        keeper[p] = random_header(KEEPER_GROUP, 0);
        do
          skipper[p] = move_to_bucket(random_header(SKIPPING_GROUP, 0), int'(header_bucket(keeper[p])));
        while (header_tag(skipper[p])[3:0] != 4'(tag_low));
        push_offer(p, keeper[p], 1);
      end
      bystander[p] = header_apart(BYSTANDER_GROUP, keeper[p]);
      round_flows[p].delete();
      round_flows[p].push_back(skipper[p]);
      if (p % 2)
        round_flows[p].push_back(bystander[p]);
      if (!procedure)
        exempt_from_order(p, skipper[p]);
    end
    start_round();
    wait_clk(40);

    set_port_disabled(SKIPPED_PORT, 1'b1);
    check_mask_edge({what, ", disable"}, 1'b1);
    wait_clk(40);
    if (procedure) begin
      reg_write(pipe_reg(-1, OFF_PIPE_CTRL), 32'h1);
      for (int p = 0; p < pipe_count; p++)
        poll_status(p, 2, 1'b1, 400, "QUIET before the enable");
      set_port_disabled(SKIPPED_PORT, 1'b0);
      check_mask_edge({what, ", enable"}, 1'b0);
      reg_write(pipe_reg(-1, OFF_PIPE_CTRL), 32'h0);
    end else begin
      set_port_disabled(SKIPPED_PORT, 1'b0);
      check_mask_edge({what, ", enable"}, 1'b1);
    end
    wait_clk(40);
    stop_round();

    // Without the procedure the address moves back to the enabled candidate although the
    // bucket still holds the keeper's port; with it the bucket is idle and takes the least loaded.
    for (int p = 0; p < pipe_count; p++) begin
      if (p % 2) begin
        check_port_runs(p, skipper[p], '{SKIPPED_PORT, MIDDLE_PORT, SKIPPED_PORT}, {what, ", kept flow"});
        check_port_runs(p, bystander[p], '{BYSTANDER_PORT}, {what, ", bystander"});
      end else begin
        check_port_runs(p, keeper[p], '{KEEPER_PORT}, {what, ", keeper"});
        check_port_runs(p, skipper[p], '{SKIPPED_PORT, NEXT_PORT, procedure ? SPARE_PORT : SKIPPED_PORT}, what);
      end
      decision_log[p].delete();
    end
    progress($sformatf("%s: done, %0d arrivals checked in order so far", what, order_checked));
  endtask

  // Unordered headers take the least-loaded enabled candidate as ports go down and come back
  task automatic unordered_round();
    logic [95:0] flow [NPIPE];
    logic [CONG_WIDTH-1:0] occupancy;
    occupancy = '1;
    occupancy[8*UNORDERED_FIRST +: 8] = 8'd2;
    occupancy[8*UNORDERED_SECOND +: 8] = 8'd30;
    occupancy[8*UNORDERED_THIRD +: 8] = 8'd60;
    occupancy[8*BYSTANDER_PORT +: 8] = 8'd5;
    occ_static = occupancy;
    load_group(-1, UNORDERED_GROUP, {8'h80 | 8'(UNORDERED_SECOND), 8'h80 | 8'(BYSTANDER_PORT + 1), 40'h0,
                                     8'h80 | 8'(UNORDERED_FIRST), 16'h0, 8'h80 | 8'(UNORDERED_THIRD), 40'h0});
    wait_commits_applied();
    wait_clk(20);
    for (int p = 0; p < pipe_count; p++) begin
      flow[p] = random_header(UNORDERED_GROUP, 8);
      round_flows[p].delete();
      round_flows[p].push_back(flow[p]);
    end
    start_round();
    wait_clk(40);
    set_port_disabled(UNORDERED_FIRST, 1'b1);
    check_mask_edge("unordered, first port disabled", 1'b1);
    wait_clk(20);
    set_port_disabled(UNORDERED_SECOND, 1'b1);
    check_mask_edge("unordered, second port disabled", 1'b1);
    wait_clk(20);
    set_port_disabled(UNORDERED_SECOND, 1'b0);
    check_mask_edge("unordered, second port enabled", 1'b1);
    wait_clk(20);
    set_port_disabled(UNORDERED_FIRST, 1'b0);
    check_mask_edge("unordered, first port enabled", 1'b1);
    wait_clk(20);
    stop_round();
    for (int p = 0; p < pipe_count; p++) begin
      check_port_runs(p, flow[p], '{UNORDERED_FIRST, UNORDERED_SECOND, UNORDERED_THIRD, UNORDERED_SECOND,
                                    UNORDERED_FIRST}, "unordered");
      decision_log[p].delete();
    end
    progress("unordered headers took the least-loaded enabled candidate");
  endtask

  // A group whose valid candidates are all disabled gives dec_err and leaves the bucket alone
  task automatic all_candidates_disabled();
    localparam int PORT_P = 44;
    localparam int PORT_F = 45;
    localparam int GROUP = 445;
    localparam int DISABLED_GROUP = 446;
    longint      start;
    logic [95:0] a;
    logic [95:0] e;
    load_group(-1, GROUP, {112'h0, 8'h80 | 8'(PORT_F), 8'h80 | 8'(PORT_P)});
    // valid candidates on ports 46 and 47, and one not valid on an enabled port
    load_group(-1, DISABLED_GROUP, {8'h80 | 8'd46, 72'h0, 8'h00 | 8'(PORT_P), 8'h80 | 8'd47, 32'h0});
    set_port_disabled(46, 1'b1);
    set_port_disabled(47, 1'b1);
    reg_write(pipe_reg(-1, OFF_SKEW_BOUND), 32'h8);
    wait_commits_applied();
    for (int p = 0; p < pipe_count; p++) begin
      occ_static = occupancy_favouring(PORT_P, PORT_F);
      wait_clk(40);
      a = random_header(GROUP, 0);
      e = header_in_bucket(DISABLED_GROUP, 1, int'(header_bucket(a)));
      push_offer(p, a, 1);
      push_offer(p, e, 5);
      push_offer(p, same_flow(a, GROUP, 0), 7);
      push_offer(p, random_header(DISABLED_GROUP, 12), 2);
      start = clk_edge + 8;
      directed_run(p, start, start + 1, occupancy_favouring(PORT_F, PORT_P));
      expect_logged(p, 0, start, PORT_P, "all candidates disabled, first header");
      `CHECK(decision_log[p].size() > 3 && decision_log[p][1].error && decision_log[p][3].error,
             $sformatf("pipe %0d: a group with every valid candidate disabled gave no dec_err", p));
      expect_logged(p, 2, start + 12, PORT_F, "all candidates disabled, header 12 cycles after the first");
      decision_log[p].delete();
    end
    occ_switch_edge = -1;
    set_port_disabled(46, 1'b0);
    set_port_disabled(47, 1'b0);
    reg_write(pipe_reg(-1, OFF_SKEW_BOUND), 32'(DISABLE_BOUND));
    check_pipe_counters("all candidates disabled");
    progress("a group with every valid candidate disabled gave dec_err and wrote no bucket");
  endtask

  // Saturated levels: an enabled port stops at 0xFE under a QUANT_MAX of 0xFF, below a
  // disabled port's 0xFF, and ports at 0xFE and 0xFF tie
  task automatic saturated_levels();
    localparam int DISABLED_PORT = 30;
    localparam int SATURATED_PORT = 31;
    localparam int NEAR_PORT = 32;
    localparam int FULL_PORT = 33;
    localparam int GROUP_DISABLED = 447;
    localparam int GROUP_TIE = 448;
    logic [CONG_WIDTH-1:0] occupancy;
    int          seen_near;
    int          seen_full;
    int          index_a;
    int          index_b;

    reg_check(REG_CONG_CTRL, 32'h00FF_0000, "CONG_CTRL with QUANT_MAX 0xFF");
    occupancy = '1;
    occupancy[8*DISABLED_PORT +: 8] = 8'h00;
    occupancy[8*NEAR_PORT +: 8] = 8'hFE;
    occ_static = occupancy;
    index_a = random_range(0, 15);
    index_b = (index_a + random_range(1, 15)) % 16;
    load_group(-1, GROUP_DISABLED, (128'(8'h80 | 8'(DISABLED_PORT)) << (8 * index_a)) |
                                   (128'(8'h80 | 8'(SATURATED_PORT)) << (8 * index_b)));
    load_group(-1, GROUP_TIE, (128'(8'h80 | 8'(NEAR_PORT)) << (8 * index_a)) |
                              (128'(8'h80 | 8'(FULL_PORT)) << (8 * index_b)));
    set_port_disabled(DISABLED_PORT, 1'b1);
    wait_commits_applied();
    wait_clk(20);
    log_decisions = 1'b1;
    for (int tag = 0; tag < candidate_count; tag++)
      for (int group = 0; group < 2 + unroll_guard; group++)
        for (int ordered = 0; ordered < 2 + unroll_guard; ordered++) begin
          int p;
          p = (tag + 2 * group + ordered) % NPIPE;
          push_offer(p, header_with_tag(group ? GROUP_TIE : GROUP_DISABLED, ordered ? 0 : 8, tag), 1);
        end
    traffic(1'b1);
    wait_drained();
    log_decisions = 1'b0;
    seen_near = 0;
    seen_full = 0;
    for (int p = 0; p < pipe_count; p++) begin
      foreach (decision_log[p][i]) begin
        if (header_group(decision_log[p][i].header) == 9'(GROUP_DISABLED))
          `CHECK(!decision_log[p][i].error && decision_log[p][i].port == 6'(SATURATED_PORT),
                 $sformatf("pipe %0d: saturated enabled port against a disabled one: port %0d err %0d", p,
                           decision_log[p][i].port, decision_log[p][i].error));
        if (header_group(decision_log[p][i].header) == 9'(GROUP_TIE)) begin
          seen_near += decision_log[p][i].port == 6'(NEAR_PORT);
          seen_full += decision_log[p][i].port == 6'(FULL_PORT);
        end
      end
      decision_log[p].delete();
    end
    `CHECK(seen_near > 0 && seen_full > 0 && seen_near + seen_full == 2 * candidate_count,
           $sformatf("ports at 0xFE and 0xFF: %0d and %0d decisions, a tie gives both", seen_near, seen_full));
    set_port_disabled(DISABLED_PORT, 1'b0);
    progress($sformatf("saturated levels: enabled port chosen over the disabled one, %0d and %0d decisions in the tie",
                       seen_near, seen_full));
  endtask

  // Write only the words of the port-disable mask that change
  task automatic write_disable_mask(logic [63:0] mask);
    if (mask[31:0] != disable_mask[31:0])
      reg_write(REG_PORT_DISABLE_LO, mask[31:0]);
    if (mask[63:32] != disable_mask[63:32])
      reg_write(REG_PORT_DISABLE_HI, mask[63:32]);
  endtask

  // Every port disabled alone, in every pipe. Group WALK_GROUP_BASE + port holds that port as its
  // only valid candidate, at candidate port % 16, so the level of a disabled port (0xFF) cannot
  // keep it out of the choice and only the pipe's own disabled vector gives dec_err. Each step
  // disables one port, then every pipe decides a header of that port's group and one of the
  // group of the port enabled again in the same step.
  localparam int WALK_GROUP_BASE = 256;

  task automatic single_port_walk();
    logic [31:0] staged [4];
    logic [31:0] wanted;
    int          slot;
    int          port;
    int          seen [NUM_EGRESS];
    int          errors;
    int          chosen;

    // load one group per port, staging only the words that change
    for (int i = 0; i < word_count; i++) begin
      staged[i] = '0;
      reg_write(pipe_reg(-1, OFF_PS_DATA0 + 8'(4 * i)), 32'h0);
    end
    for (int e = 0; e < egress_count; e++) begin
      slot = e % 16;
      for (int i = 0; i < word_count; i++) begin
        wanted = (i == slot / 4) ? 32'(8'h80 | 8'(e)) << (8 * (slot % 4)) : 32'h0;
        if (staged[i] != wanted) begin
          reg_write(pipe_reg(-1, OFF_PS_DATA0 + 8'(4 * i)), wanted);
          staged[i] = wanted;
        end
      end
      reg_write(pipe_reg(-1, OFF_PS_COMMIT), 32'(WALK_GROUP_BASE + e));
    end
    wait_commits_applied();

    // walk the disabled port from 0 to 63, then enable all
    log_decisions = 1'b1;
    for (int e = 0; e <= egress_count; e++) begin
      write_disable_mask((e < egress_count) ? 64'(1) << e : 64'h0);
      for (int p = 0; p < pipe_count; p++) begin
        if (e < egress_count)
          push_offer(p, random_header(WALK_GROUP_BASE + e, random_range(0, 15)), 1);
        if (e > 0)
          push_offer(p, random_header(WALK_GROUP_BASE + e - 1, random_range(0, 15)), 1);
      end
      traffic(1'b1);
      wait_drained();
    end
    log_decisions = 1'b0;

    // first header of each group while its port was disabled, second once enabled again
    errors = 0;
    chosen = 0;
    for (int p = 0; p < pipe_count; p++) begin
      for (int e = 0; e < egress_count; e++)
        seen[e] = 0;
      foreach (decision_log[p][i]) begin
        port = int'(header_group(decision_log[p][i].header)) - WALK_GROUP_BASE;
        if (port < 0 || port >= egress_count) begin
          fail($sformatf("pipe %0d: port walk: decision for group %0d, outside the walk's groups", p,
                         header_group(decision_log[p][i].header)));
          continue;
        end
        if (seen[port] == 0)
          `CHECK(decision_log[p][i].error && decision_log[p][i].port == 6'd0,
                 $sformatf("pipe %0d: port %0d disabled alone, its group's header decided port %0d err %0d, not dec_err",
                           p, port, decision_log[p][i].port, decision_log[p][i].error));
        else
          `CHECK(!decision_log[p][i].error && decision_log[p][i].port == 6'(port),
                 $sformatf("pipe %0d: port %0d enabled again, its group's header decided port %0d err %0d",
                           p, port, decision_log[p][i].port, decision_log[p][i].error));
        errors += decision_log[p][i].error;
        chosen += !decision_log[p][i].error && decision_log[p][i].port == 6'(port);
        seen[port]++;
      end
      for (int e = 0; e < egress_count; e++)
        `CHECK(seen[e] == 2, $sformatf("pipe %0d: port walk: %0d decisions for port %0d's group, not 2", p, seen[e], e));
      decision_log[p].delete();
    end
    check_pipe_counters("port walk");
    progress($sformatf("every port disabled alone in every pipe: %0d headers gave dec_err, %0d took the port once enabled again",
                       errors, chosen));
  endtask

  // Core reset in traffic with ports disabled: the mask reads 0 after it, core registers give
  // ERROR while the core initializes, and the mask written before the path sets keeps the
  // port out of every decision once hdr_ready rises again
  task automatic disable_across_core_reset();
    localparam int DOWN_PORT = 9;
    localparam int UP_PORT = 10;
    localparam int HIGH_PORT = 60;
    localparam int GROUP = 450;
    logic [CONG_WIDTH-1:0] occupancy;
    logic [127:0] set;
    logic [31:0]  status;
    int           polls;
    int           on_up;

    occupancy = '1;
    occupancy[8*DOWN_PORT +: 8] = 8'd1;
    occupancy[8*UP_PORT +: 8] = 8'd100;
    occupancy[8*HIGH_PORT +: 8] = 8'd2;
    occ_static = occupancy;
    set = {8'h80 | 8'(HIGH_PORT), 104'h0, 8'h80 | 8'(UP_PORT), 8'h80 | 8'(DOWN_PORT)};
    load_group(-1, GROUP, set);
    set_port_disabled(DOWN_PORT, 1'b1);
    set_port_disabled(HIGH_PORT, 1'b1);
    reg_check(REG_PORT_DISABLE_LO, 32'h1 << DOWN_PORT, "PORT_DISABLE_LO before the core reset");
    reg_check(REG_PORT_DISABLE_HI, 32'h1 << (HIGH_PORT - 32), "PORT_DISABLE_HI before the core reset");
    wait_commits_applied();
    loaded_groups.delete();
    loaded_groups.push_back(GROUP);
    feeder_unloaded_percent = 0;
    feeder_gap_max = 1;
    feeder_on = 1'b1;
    fork
      feeder();
    join_none
    traffic(1'b1);
    wait_clk(100);

    core_reset(16);

    // Core registers answer ERROR while the core initializes, and such a write has no effect.
    polls = 0;
    do begin
      reg_read(REG_PORT_STATUS, status);
      polls++;
    end while (status[1:0] != 2'b10 && polls < 200);
    `CHECK(status[1:0] == 2'b10, $sformatf("PORT_STATUS %h: initialization after the core reset not seen", status));
    reg_expect_error(1'b0, REG_PORT_DISABLE_LO, 32'h0, "PORT_DISABLE_LO read during initialization");
    reg_expect_error(1'b1, REG_PORT_DISABLE_HI, 32'hFFFF_FFFF, "PORT_DISABLE_HI write during initialization");
    wait_core_up();
    occ_force_zero = 1'b0;
    reg_check(REG_PORT_DISABLE_LO, 32'h0, "PORT_DISABLE_LO after the core reset");
    reg_check(REG_PORT_DISABLE_HI, 32'h0, "PORT_DISABLE_HI after the core reset");

    // mask first, then the path sets
    set_port_disabled(DOWN_PORT, 1'b1);
    set_port_disabled(HIGH_PORT, 1'b1);
    reg_check(REG_PORT_DISABLE_LO, 32'h1 << DOWN_PORT, "PORT_DISABLE_LO written after the core reset");
    reg_check(REG_PORT_DISABLE_HI, 32'h1 << (HIGH_PORT - 32), "PORT_DISABLE_HI written after the core reset");
    reg_write(pipe_reg(-1, OFF_SKEW_BOUND), 32'(DISABLE_BOUND));
    reg_write(pipe_reg(-1, OFF_ORDER_MASK), 32'h00FF);
    load_group(-1, GROUP, set);
    wait_commits_applied();
    log_decisions = 1'b1;
    wait_running();
    wait_clk(300);
    feeder_on = 1'b0;
    wait_clk(2);
    wait_drained();
    log_decisions = 1'b0;
    on_up = 0;
    for (int p = 0; p < pipe_count; p++) begin
      foreach (decision_log[p][i]) begin
        `CHECK(!decision_log[p][i].error && decision_log[p][i].port == 6'(UP_PORT),
               $sformatf("pipe %0d: after the core reset a header left on port %0d err %0d, not %0d", p,
                         decision_log[p][i].port, decision_log[p][i].error, UP_PORT));
        on_up++;
      end
      decision_log[p].delete();
    end
    `CHECK(on_up >= NPIPE * 250, $sformatf("only %0d decisions after the core reset", on_up));
    progress($sformatf("after the core reset: mask cleared, written again before the path sets, %0d decisions on port %0d",
                       on_up, UP_PORT));
  endtask

  task automatic test_port_disable();
    logic [31:0] patterns [4];

    power_up();

    // read-back of both words
    reg_check(REG_PORT_DISABLE_LO, 32'h0, "PORT_DISABLE_LO after power-up");
    reg_check(REG_PORT_DISABLE_HI, 32'h0, "PORT_DISABLE_HI after power-up");
    patterns = '{32'hA5A5_5A5A, 32'hFFFF_FFFF, 32'h1 << random_range(0, 31), $urandom};
    foreach (patterns[i]) begin
      reg_write(REG_PORT_DISABLE_LO, patterns[i]);
      reg_write(REG_PORT_DISABLE_HI, ~patterns[i]);
      reg_check(REG_PORT_DISABLE_LO, patterns[i], "PORT_DISABLE_LO read-back");
      reg_check(REG_PORT_DISABLE_HI, ~patterns[i], "PORT_DISABLE_HI read-back");
    end
    reg_write(REG_PORT_DISABLE_LO, 32'h0);
    reg_check(REG_PORT_DISABLE_HI, ~patterns[3], "PORT_DISABLE_HI after a write of the low word");
    reg_write(REG_PORT_DISABLE_HI, 32'h0);
    reg_check(REG_PORT_DISABLE_LO, 32'h0, "PORT_DISABLE_LO after a write of the high word");
    progress("PORT_DISABLE_LO and PORT_DISABLE_HI read back");

    // configuration for the rounds
    set_congestion(32'h00FF_0000);
    reg_write(pipe_reg(-1, OFF_SKEW_BOUND), 32'(DISABLE_BOUND));
    reg_write(pipe_reg(-1, OFF_ORDER_MASK), 32'h00FF);
    load_group(-1, BYSTANDER_GROUP, {104'h0, 8'h80 | 8'(STORED_PORT), 8'h00 | 8'(FALLBACK_PORT), 8'h80 | 8'(BYSTANDER_PORT)});
    load_group(-1, KEEPER_GROUP, {120'h0, 8'h80 | 8'(KEEPER_PORT)});
    load_group(-1, UNORDERED_STORED_GROUP, {56'h0, 8'h80 | 8'(MIDDLE_PORT), 40'h0, 8'h80 | 8'(STORED_PORT), 16'h0});
    for (int port = 0; port < egress_count; port++)
      path_delay[port] = random_range(0, 10);
    path_delay[FALLBACK_PORT] = DISABLE_SLOW;
    path_delay[NEXT_PORT] = DISABLE_SLOW;
    path_delay[STORED_PORT] = 0;
    path_delay[LEAST_PORT] = 0;
    path_delay[SKIPPED_PORT] = 0;
    path_delay[SPARE_PORT] = 0;
    wait_running();
    order_check = 1'b1;

    stored_port_round(1'b0);
    stored_port_round(1'b1);
    skipped_candidate_round(1'b0);
    skipped_candidate_round(1'b1);
    `CHECK(order_checked > NPIPE * 200, $sformatf("only %0d arrivals checked in order", order_checked));
    order_check = 1'b0;
    unordered_round();
    all_candidates_disabled();
    saturated_levels();
    single_port_walk();
    disable_across_core_reset();
  endtask

  // Each test in its own process. A run may name several tests, which then follow one another
  // in the order given, and only the first starts from the resets.
  string test_list [$];
  int    test_turn = 0;
  bit    test_started = 1'b0;

  function automatic int test_position(string name);
    foreach (test_list[i])
      if (test_list[i] == name)
        return i;
    return -1;
  endfunction

  initial begin
    int position;
    wait (test_started);
    position = test_position("virus");
    if (position >= 0) begin
      wait (test_turn == position);
      test_virus();
      test_turn++;
    end
  end

  initial begin
    int position;
    wait (test_started);
    position = test_position("cases");
    if (position >= 0) begin
      wait (test_turn == position);
      test_cases();
      test_turn++;
    end
  end

  initial begin
    int position;
    wait (test_started);
    position = test_position("secded");
    if (position >= 0) begin
      wait (test_turn == position);
      test_secded();
      test_turn++;
    end
  end

  initial begin
    int position;
    wait (test_started);
    position = test_position("saturate");
    if (position >= 0) begin
      wait (test_turn == position);
      test_saturate();
      test_turn++;
    end
  end

  initial begin
    int position;
    wait (test_started);
    position = test_position("bucket");
    if (position >= 0) begin
      wait (test_turn == position);
      test_bucket();
      test_turn++;
    end
  end

  initial begin
    int position;
    wait (test_started);
    position = test_position("long_idle");
    if (position >= 0) begin
      wait (test_turn == position);
      test_long_idle();
      test_turn++;
    end
  end

  initial begin
    int position;
    wait (test_started);
    position = test_position("flush");
    if (position >= 0) begin
      wait (test_turn == position);
      test_flush();
      test_turn++;
    end
  end

  initial begin
    int position;
    wait (test_started);
    position = test_position("resets");
    if (position >= 0) begin
      wait (test_turn == position);
      test_resets();
      test_turn++;
    end
  end

  initial begin
    int position;
    wait (test_started);
    position = test_position("reset_offsets");
    if (position >= 0) begin
      wait (test_turn == position);
      test_reset_offsets();
      test_turn++;
    end
  end

  initial begin
    int position;
    wait (test_started);
    position = test_position("reset_response");
    if (position >= 0) begin
      wait (test_turn == position);
      test_reset_response();
      test_turn++;
    end
  end

  initial begin
    int position;
    wait (test_started);
    position = test_position("registers");
    if (position >= 0) begin
      wait (test_turn == position);
      test_registers();
      test_turn++;
    end
  end

  initial begin
    int position;
    wait (test_started);
    position = test_position("counters");
    if (position >= 0) begin
      wait (test_turn == position);
      test_counters();
      test_turn++;
    end
  end

  initial begin
    int position;
    wait (test_started);
    position = test_position("occupancy");
    if (position >= 0) begin
      wait (test_turn == position);
      test_occupancy();
      test_turn++;
    end
  end

  initial begin
    int position;
    wait (test_started);
    position = test_position("port_disable");
    if (position >= 0) begin
      wait (test_turn == position);
      test_port_disable();
      test_turn++;
    end
  end

  initial begin
    int position;
    wait (test_started);
    position = test_position("random");
    if (position >= 0) begin
      wait (test_turn == position);
      test_random();
      test_turn++;
    end
  end

  initial begin
    int position;
    wait (test_started);
    position = test_position("saturation");
    if (position >= 0) begin
      wait (test_turn == position);
      test_saturation();
      test_turn++;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Test selection

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("settle_edges=%d", SETTLE_EDGES));
    for (int p = 0; p < pipe_count; p++) begin
      traffic_enable[p] = 1'b0;
      accepted_count[p] = 0;
      decision_count[p] = 0;
      window_count[p] = 0;
      commit_slots_seen[p] = 0;
      flush_low_cycles[p] = -1;
      offer_edge[p] = 0;
      first_accept_mark[p] = 0;
    end
    model_reset();
    progress($sformatf("seed %0d, clk period %0.4f ns, hclk phase %0.3f ns", seed, period_ns, hclk_phase_ns));
    // split a list such as occupancy,saturate
    begin
      string name;
      name = "";
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name.getc(i) == ",") begin
          test_list.push_back(name);
          name = "";
        end else begin
          name = {name, string'(test_name.getc(i))};
        end
      end
    end
    foreach (test_list[i]) begin
      case (test_list[i])
        "virus", "cases", "secded", "saturate", "bucket", "long_idle", "flush", "resets", "reset_offsets",
        "reset_response", "registers", "counters", "occupancy", "random", "saturation", "port_disable": ;
        default: fail($sformatf("unknown test %s", test_list[i]));
      endcase
      if (test_position(test_list[i]) != i)
        fail($sformatf("test %s named twice", test_list[i]));
    end
    if (error_count == 0) begin
      test_started = 1'b1;
      while (test_turn < test_list.size())
        @(posedge clk);
    end
    wait_drained();
    if (test_started)
      check_shared_counts("end of run");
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

  // ---------------------------------------------------------------------------------------------
  // Held register response

  // This process stands last, so that with the probes the processes above draw the same random
  // values as without them.
`ifdef ALB_TB_PROBES
  // The AHB side may sample the held response at any hclk edge from the acknowledge toggle to the
  // next request, so it must not change in between, core reset or not. An AHB reset abandons the
  // transfer, so the hold ends when ahb_hresetn falls, and an acknowledge that does not match the
  // request toggle, which both resets together can clear, is not read at all. The probes sample
  // at the falling edge of clk, at which the acknowledge of the last rising edge is seen.
  always @(negedge clk) begin
    if (response_held && (dut.u_registers.request_toggle !== held_request || !ahb_hresetn))
      response_held = 1'b0;
    if (response_held) begin
      held_cycles++;
      `CHECK(dut.u_registers.response_error === held_error && dut.u_registers.response_rdata === held_rdata,
             $sformatf("held response changed after the acknowledge: response_error %b to %b, response_rdata %h to %h",
                       held_error, dut.u_registers.response_error, held_rdata, dut.u_registers.response_rdata));
      if (dut.u_registers.response_error !== held_error || dut.u_registers.response_rdata !== held_rdata)
        response_held = 1'b0;
    end
    if (dut.u_registers.acknowledge_toggle !== held_acknowledge) begin
      acknowledge_seen_time = clk_edge_time;
      held_acknowledge = dut.u_registers.acknowledge_toggle;
      held_request = dut.u_registers.request_toggle;
      held_error = dut.u_registers.response_error;
      held_rdata = dut.u_registers.response_rdata;
      response_held = !$isunknown(held_acknowledge) && held_acknowledge === held_request && ahb_hresetn;
      if (response_held)
        held_windows++;
    end
  end
`endif

endmodule
