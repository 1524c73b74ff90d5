// Decision pipe
module alb_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // header link
  input  logic         hdr_valid,
  input  logic [95:0]  hdr_data,
  output logic         hdr_ready,

  // decision
  output logic         dec_valid,
  output logic [5:0]   dec_port,
  output logic [8:0]   dec_group,
  output logic         dec_err,

  // congestion levels and disabled ports, one copy per pipe
  input  logic [511:0] levels,
  input  logic [63:0]  disabled,

  // register access
  input  logic         cfg_write,
  input  logic         cfg_read,
  input  logic [3:0]   cfg_offset,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_read_data
);

  // register outputs
  logic         hold;
  logic         flush;
  logic         commit;
  logic [8:0]   commit_group;
  logic [15:0]  skew_bound;
  logic [15:0]  order_mask;
  logic [127:0] staged;
  logic [127:0] flip;

  // control outputs
  logic         sweep_flow;
  logic         sweep_path;
  logic [7:0]   sweep_row;
  logic         commit_read;
  logic         commit_write;
  logic         sweeping;
  logic         waiting;
  logic         quiet;
  logic         commit_pending;

  // cycle count
  logic [15:0]  now;
  logic         decision_out;

  // P0
  logic         accept;
  logic         p0_clock;
  logic         p0_valid;
  logic [70:0]  p0_header;

  // P1
  logic [8:0]   bucket;
  logic [8:0]   tag;
  logic         p1_clock;
  logic         p1_valid;
  logic         p1_ordered;
  logic [8:0]   p1_group;
  logic [8:0]   p1_bucket;
  logic [8:0]   p1_tag;

  // P2
  logic         p2_clock;
  logic         p2_valid;
  logic         p2_ordered;
  logic [8:0]   p2_group;
  logic [8:0]   p2_bucket;
  logic [8:0]   p2_tag;

  // P3
  logic [63:0]  codeword0;
  logic [63:0]  codeword1;
  logic         stored_valid;
  logic [5:0]   stored_port;
  logic [8:0]   stored_tag;
  logic [15:0]  stored_time;
  logic [1:0]   stored_wraps;
  logic         p3_clock;
  logic         p3_valid;
  logic         p3_ordered;
  logic [8:0]   p3_group;
  logic [8:0]   p3_bucket;
  logic [8:0]   p3_tag;
  logic [63:0]  p3_codeword0;
  logic [63:0]  p3_codeword1;
  logic         p3_stored_valid;
  logic [5:0]   p3_stored_port;
  logic [8:0]   p3_stored_tag;
  logic [15:0]  p3_stored_time;
  logic [1:0]   p3_stored_wraps;

  // P4
  logic [55:0]  data0;
  logic [55:0]  data1;
  logic         corrected0;
  logic         corrected1;
  logic         uncorrectable0;
  logic         uncorrectable1;
  logic [15:0]  decide_now;
  logic [15:0]  age;
  logic [1:0]   wraps;
  logic         expired;
  logic         stored_idle;
  logic         stored_other;
  logic         p4_clock;
  logic         p4_valid;
  logic         p4_ordered;
  logic [8:0]   p4_group;
  logic [8:0]   p4_bucket;
  logic [8:0]   p4_tag;
  logic [111:0] p4_candidates;
  logic         p4_corrected;
  logic         p4_uncorrectable;
  logic         p4_stored_idle;
  logic [5:0]   p4_stored_port;
  logic         p4_stored_other;

  // P5
  logic [207:0] keys;
  logic [63:0]  port_mask;
  logic         any_valid;
  logic [95:0]  ports;
  logic         p5_clock;
  logic         p5_valid;
  logic         p5_ordered;
  logic         p5_error;
  logic [8:0]   p5_group;
  logic [8:0]   p5_bucket;
  logic [8:0]   p5_tag;
  logic [207:0] p5_keys;
  logic [95:0]  p5_ports;
  logic [63:0]  p5_mask;
  logic         p5_stored_idle;
  logic [5:0]   p5_stored_port;
  logic         p5_stored_other;

  // P6
  logic [5:0]   fallback_port;
  logic [12:0]  level1_key [8];
  logic [5:0]   level1_port [8];
  logic [12:0]  level2_key [4];
  logic [5:0]   level2_port [4];
  logic         p6_clock;
  logic         p6_valid;
  logic         p6_ordered;
  logic         p6_error;
  logic [8:0]   p6_group;
  logic [8:0]   p6_bucket;
  logic [8:0]   p6_tag;
  logic [12:0]  p6_key [4];
  logic [5:0]   p6_port [4];
  logic [63:0]  p6_mask;
  logic [5:0]   p6_fallback_port;
  logic         p6_stored_idle;
  logic [5:0]   p6_stored_port;
  logic         p6_stored_member;
  logic         p6_stored_other;

  // P7
  logic [12:0]  level3_key [2];
  logic [5:0]   level3_port [2];
  logic [12:0]  best_key;
  logic [5:0]   best_port;

  // decide register
  logic         decide_valid;
  logic         decide_error;
  logic [5:0]   decide_port;
  logic [8:0]   decide_group;
  logic         decide_write;
  logic         decide_shared;
  logic [8:0]   decide_bucket;
  logic [5:0]   decide_state_port;
  logic [8:0]   decide_tag;
  logic [15:0]  decide_time;

  // per-pipe registers
  alb_pipe_regs u_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .write_enable       (cfg_write),
    .read_enable        (cfg_read),
    .offset             (cfg_offset),
    .write_data         (cfg_wdata),
    .read_data          (cfg_read_data),
    .status             ({hdr_ready, commit_pending, quiet, waiting, sweeping}),
    .count_corrected    (p4_valid & p4_corrected),
    .count_uncorrectable(p4_valid & p4_uncorrectable),
    .count_error        (decide_valid & decide_error),
    .count_shared       (decide_shared),
    .hold               (hold),
    .flush              (flush),
    .commit             (commit),
    .commit_group       (commit_group),
    .skew_bound         (skew_bound),
    .order_mask         (order_mask),
    .staged             (staged),
    .flip               (flip)
  );

  // sweeps, wait, commit slots and ready
  alb_pipe_ctrl u_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .hold          (hold),
    .flush         (flush),
    .commit        (commit),
    .skew_bound    (skew_bound),
    .decision      (dec_valid),
    .hdr_ready     (hdr_ready),
    .sweep_flow    (sweep_flow),
    .sweep_path    (sweep_path),
    .sweep_row     (sweep_row),
    .commit_read   (commit_read),
    .commit_write  (commit_write),
    .sweeping      (sweeping),
    .waiting       (waiting),
    .quiet         (quiet),
    .commit_pending(commit_pending)
  );

  // count cycles for the bucket timestamps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 16'd1;
    end
  end

  // P0: header register
  assign accept = hdr_valid & hdr_ready;

  alb_clock_gate u_p0_gate (
    .clk    (clk),
    .en     (accept),
    .scan_en(scan_en),
    .gclk   (p0_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
    end else begin
      p0_valid <= accept;
    end
  end

  // Register the group, source, address and class; the other bits are ignored.
  always_ff @(posedge p0_clock) begin
    p0_header <= {hdr_data[73:12], hdr_data[8:0]};
  end

  // P1: hash, group and class
  alb_hash u_hash (
    .source (p0_header[20:9]),
    .address(p0_header[66:21]),
    .bucket (bucket),
    .tag    (tag)
  );

  alb_clock_gate u_p1_gate (
    .clk    (clk),
    .en     (p0_valid),
    .scan_en(scan_en),
    .gclk   (p1_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= p0_valid;
    end
  end

  always_ff @(posedge p1_clock) begin
    p1_ordered <= order_mask[p0_header[70:67]];
    p1_group <= p0_header[8:0];
    p1_bucket <= bucket;
    p1_tag <= tag;
  end

  // P2, P3: macro access and selects
  alb_path_set u_path_set (
    .clk         (clk),
    .lookup_valid(p1_valid),
    .lookup_row  (p1_group[8:1]),
    .sweep       (sweep_path),
    .sweep_row   (sweep_row),
    .commit_read (commit_read),
    .commit_write(commit_write),
    .commit_group(commit_group),
    .staged      (staged),
    .flip        (flip),
    .read_half   (p2_group[0]),
    .codeword0   (codeword0),
    .codeword1   (codeword1)
  );

  alb_flow_table u_flow_table (
    .clk             (clk),
    .scan_en         (scan_en),
    .now             (now),
    .read_valid      (p1_valid & p1_ordered),
    .read_row        (p1_bucket[8:2]),
    .read_lane       (p2_bucket[1:0]),
    .stored_valid    (stored_valid),
    .stored_port     (stored_port),
    .stored_tag      (stored_tag),
    .stored_time     (stored_time),
    .stored_wraps    (stored_wraps),
    .write           (decide_write),
    .write_bucket    (decide_bucket),
    .write_state_port(decide_state_port),
    .write_tag       (decide_tag),
    .write_timestamp (decide_time),
    .sweep           (sweep_flow),
    .sweep_row       (sweep_row[6:0])
  );

  alb_clock_gate u_p2_gate (
    .clk    (clk),
    .en     (p1_valid),
    .scan_en(scan_en),
    .gclk   (p2_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge p2_clock) begin
    p2_ordered <= p1_ordered;
    p2_group <= p1_group;
    p2_bucket <= p1_bucket;
    p2_tag <= p1_tag;
  end

  alb_clock_gate u_p3_gate (
    .clk    (clk),
    .en     (p2_valid),
    .scan_en(scan_en),
    .gclk   (p3_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge p3_clock) begin
    p3_ordered <= p2_ordered;
    p3_group <= p2_group;
    p3_bucket <= p2_bucket;
    p3_tag <= p2_tag;
    p3_codeword0 <= codeword0;
    p3_codeword1 <= codeword1;
    p3_stored_valid <= stored_valid;
    p3_stored_port <= stored_port;
    p3_stored_tag <= stored_tag;
    p3_stored_time <= stored_time;
    p3_stored_wraps <= stored_wraps;
  end

  // P4: correct both halves and test the bucket for idle
  alb_secded_decode u_decode0 (
    .codeword     (p3_codeword0),
    .data         (data0),
    .corrected    (corrected0),
    .uncorrectable(uncorrectable0)
  );

  alb_secded_decode u_decode1 (
    .codeword     (p3_codeword1),
    .data         (data1),
    .corrected    (corrected1),
    .uncorrectable(uncorrectable1)
  );

  // Age the bucket against the count that P8 will see, four cycles on; bounds below 8 act as 8.
  assign decide_now = now + 16'd4;
  assign age = decide_now - p3_stored_time;

  // The read counted the wraps up to six cycles before P8. A bucket whose timestamp
  // lies a wrap or more behind P8's count has been idle for 65,536 cycles or more.
  assign wraps = p3_stored_wraps + {1'b0, decide_now < 16'd6};
  assign expired = wraps[1] | (wraps[0] & (decide_now >= p3_stored_time));
  assign stored_idle = ~p3_stored_valid | expired | ((age > skew_bound) & (age > 16'd8));
  assign stored_other = p3_stored_tag != p3_tag;

  alb_clock_gate u_p4_gate (
    .clk    (clk),
    .en     (p3_valid),
    .scan_en(scan_en),
    .gclk   (p4_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
    end
  end

  always_ff @(posedge p4_clock) begin
    p4_ordered <= p3_ordered;
    p4_group <= p3_group;
    p4_bucket <= p3_bucket;
    p4_tag <= p3_tag;
    p4_candidates <= {data1, data0};
    p4_corrected <= corrected0 | corrected1;
    p4_uncorrectable <= uncorrectable0 | uncorrectable1;
    p4_stored_idle <= stored_idle;
    p4_stored_port <= p3_stored_port;
    p4_stored_other <= stored_other;
  end

  // P5: congestion lookup and scores
  alb_score u_score (
    .candidates    (p4_candidates),
    .levels        (levels),
    .disabled      (disabled),
    .tag           (p4_tag[3:0]),
    .keys          (keys),
    .port_mask     (port_mask),
    .any_valid     (any_valid)
  );

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      ports[6*c +: 6] = p4_candidates[7*c +: 6];
    end
  end

  alb_clock_gate u_p5_gate (
    .clk    (clk),
    .en     (p4_valid),
    .scan_en(scan_en),
    .gclk   (p5_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p5_valid <= 1'b0;
    end else begin
      p5_valid <= p4_valid;
    end
  end

  always_ff @(posedge p5_clock) begin
    p5_ordered <= p4_ordered;
    p5_error <= p4_uncorrectable | ~any_valid;
    p5_group <= p4_group;
    p5_bucket <= p4_bucket;
    p5_tag <= p4_tag;
    p5_keys <= keys;
    p5_ports <= ports;
    p5_mask <= port_mask;
    p5_stored_idle <= p4_stored_idle;
    p5_stored_port <= p4_stored_port;
    p5_stored_other <= p4_stored_other;
  end

  // P6: fallback and the first two levels of the minimum
  alb_fallback u_fallback (
    .keys (p5_keys),
    .ports(p5_ports),
    .tag  (p5_tag[3:0]),
    .port (fallback_port)
  );

  for (genvar i = 0; i < 8; i++) begin : g_level1
    alb_min_select u_select (
      .first_key  (p5_keys[26*i +: 13]),
      .first_port (p5_ports[12*i +: 6]),
      .second_key (p5_keys[26*i+13 +: 13]),
      .second_port(p5_ports[12*i+6 +: 6]),
      .key        (level1_key[i]),
      .port       (level1_port[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_level2
    alb_min_select u_select (
      .first_key  (level1_key[2*i]),
      .first_port (level1_port[2*i]),
      .second_key (level1_key[2*i+1]),
      .second_port(level1_port[2*i+1]),
      .key        (level2_key[i]),
      .port       (level2_port[i])
    );
  end

  alb_clock_gate u_p6_gate (
    .clk    (clk),
    .en     (p5_valid),
    .scan_en(scan_en),
    .gclk   (p6_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p6_valid <= 1'b0;
    end else begin
      p6_valid <= p5_valid;
    end
  end

  always_ff @(posedge p6_clock) begin
    p6_ordered <= p5_ordered;
    p6_error <= p5_error;
    p6_group <= p5_group;
    p6_bucket <= p5_bucket;
    p6_tag <= p5_tag;
    p6_key <= level2_key;
    p6_port <= level2_port;
    p6_mask <= p5_mask;
    p6_fallback_port <= fallback_port;
    p6_stored_idle <= p5_stored_idle;
    p6_stored_port <= p5_stored_port;
    p6_stored_member <= p5_mask[p5_stored_port];
    p6_stored_other <= p5_stored_other;
  end

  // P7: last two levels of the minimum
  for (genvar i = 0; i < 2; i++) begin : g_level3
    alb_min_select u_select (
      .first_key  (p6_key[2*i]),
      .first_port (p6_port[2*i]),
      .second_key (p6_key[2*i+1]),
      .second_port(p6_port[2*i+1]),
      .key        (level3_key[i]),
      .port       (level3_port[i])
    );
  end

  alb_min_select u_level4 (
    .first_key  (level3_key[0]),
    .first_port (level3_port[0]),
    .second_key (level3_key[1]),
    .second_port(level3_port[1]),
    .key        (best_key),
    .port       (best_port)
  );

  // P7 compares and P8 decide
  alb_decide u_decide (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .now              (now),
    .valid            (p6_valid),
    .ordered          (p6_ordered),
    .error            (p6_error),
    .group            (p6_group),
    .tag              (p6_tag),
    .bucket           (p6_bucket),
    .port_mask        (p6_mask),
    .best_port        (best_port),
    .fallback_port    (p6_fallback_port),
    .stored_idle      (p6_stored_idle),
    .stored_port      (p6_stored_port),
    .stored_member    (p6_stored_member),
    .stored_other     (p6_stored_other),
    .decide_valid     (decide_valid),
    .decide_error     (decide_error),
    .decide_port      (decide_port),
    .decide_group     (decide_group),
    .decide_write     (decide_write),
    .decide_shared    (decide_shared),
    .decide_bucket    (decide_bucket),
    .decide_state_port(decide_state_port),
    .decide_tag       (decide_tag),
    .decide_time      (decide_time)
  );

  // P9: decision output register, zero while not valid
  assign decision_out = rst_n & decide_valid;

  always_ff @(posedge clk) begin
    dec_valid <= decision_out;
    dec_port <= decision_out ? decide_port : '0;
    dec_group <= decision_out ? decide_group : '0;
    dec_err <= decision_out & decide_error;
  end

`ifndef SYNTHESIS
  // Hold the checks off until a reset has been seen at an edge, since the top
  // simulates the slice from a random start with its reset register high.
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    checks_on <= checks_on | (rst_n === 1'b0);
  end

  // The sweeps never meet traffic: the drain and the commit's ready gap keep them apart.
  a_sweep_alone : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    sweep_flow |-> !decide_write && !(p1_valid && p1_ordered));

  a_commit_slot_free : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    (commit_read || commit_write || sweep_path) |-> !p1_valid);
`endif

endmodule
