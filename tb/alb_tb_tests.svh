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

  task automatic test_cases();
    string        name;
    string        base;
    logic [511:0] words [$];
    bit           ok;
    int           headers [NPIPE];
    int           expects [NPIPE];
    int           index;
    bit           ended;

    name = "lookup";
    void'($value$plusargs("case=%s", name));
    base = {"tests/cases/", name};
    junk_offers = 1'b1;
    power_up();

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
      if (p < NPIPE) begin
        push_offer(p, words[i][95:0], int'(words[i][99:92]), headers[p]);
        headers[p]++;
      end else begin
        fail($sformatf("hdr word %0d names pipe %0d", i, p));
      end
    end
    `CHECK(ended, "hdr file has no end marker");
    for (int p = 0; p < pipe_count; p++)
      `CHECK(headers[p] == expects[p],
                  $sformatf("case gives pipe %0d %0d headers and %0d expected decisions", p, headers[p], expects[p]));

    wait_running();
    junk_offers = 1'b0;
    wait_clk(30);
    case_compare = 1'b1;
    if (occ_list.size() > 0)
      occ_mode = OCC_LIST;
    traffic(1'b1);
    progress("case traffic started");
    wait_drained();
    for (int p = 0; p < pipe_count; p++)
      `CHECK(case_expect[p].size() == 0,
                  $sformatf("pipe %0d: %0d expected decisions of the case never came", p, case_expect[p].size()));
    check_pipe_counters("cases");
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

    // a core reset clears the counters
    traffic(1'b0);
    core_reset(16);
    wait_core_up();
    for (int p = 0; p < pipe_count; p++) begin
      reg_check(pipe_reg(p, OFF_CNT_CORR), 32'h0, "CNT_CORR after core reset");
      reg_check(pipe_reg(p, OFF_CNT_UNCORR), 32'h0, "CNT_UNCORR after core reset");
      reg_check(pipe_reg(p, OFF_CNT_DEC_ERR), 32'h0, "CNT_DEC_ERR after core reset");
    end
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
    reg_expect_error(1'b0, pipe_reg(2, OFF_PS_COMMIT), 32'h0, "read of PS_COMMIT");
    reg_expect_error(1'b0, pipe_reg(-1, OFF_SKEW_BOUND), 32'h0, "read of the broadcast block");
    reg_expect_error(1'b1, pipe_reg(-1, OFF_PIPE_STATUS), 32'h0, "broadcast write to PIPE_STATUS");
    reg_expect_error(1'b0, 16'h0008, 32'h0, "read of an unmapped AHB register");
    reg_expect_error(1'b0, 16'h1018, 32'h0, "read of an unmapped core register");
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
    power_up();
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
      groups[p] = (p == NPIPE - 1) ? groups[p - 1] : 40 + 37 * p;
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
