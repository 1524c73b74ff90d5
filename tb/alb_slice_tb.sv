// Slice configuration bus testbench

module alb_slice_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import alb_pkg::*;

  localparam int P = PIPES_PER_SLICE;

  // word offsets of the per-pipe registers
  localparam logic [3:0] WORD_SKEW_BOUND = 4'h1;
  localparam logic [3:0] WORD_ORDER_MASK = 4'h2;
  localparam logic [3:0] WORD_PS_DATA0 = 4'h4;
  localparam logic [3:0] WORD_PS_FLIP0 = 4'h8;

  // The top waits 300 cycles of initialization after a core reset before it drives the bus.
  localparam int INIT_CYCLES = 300;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic [P-1:0]            hdr_valid = '0;
  logic [96*P-1:0]         hdr_data = '0;
  wire  [P-1:0]            hdr_ready;
  wire  [P-1:0]            dec_valid;
  wire  [6*P-1:0]          dec_port;
  wire  [9*P-1:0]          dec_group;
  wire  [P-1:0]            dec_err;
  logic [CONG_WIDTH-1:0]   cong_in = '0;
  wire  [CONG_WIDTH-1:0]   cong_out;
  logic                    cfg_valid = 1'b0;
  logic                    cfg_write = 1'b0;
  logic                    cfg_bcast = 1'b0;
  logic [4:0]              cfg_addr = '0;
  logic [31:0]             cfg_wdata = '0;
  wire  [31:0]             cfg_rdata;
  wire  [P-1:0]            smp_valid;
  wire  [9*P-1:0]          smp_group;
  logic                    scan_en = 1'b0;
  logic [SLICE_CHAINS-1:0] scan_in = '0;
  wire  [SLICE_CHAINS-1:0] scan_out;

  alb_slice dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .hdr_valid(hdr_valid),
    .hdr_data (hdr_data),
    .hdr_ready(hdr_ready),
    .dec_valid(dec_valid),
    .dec_port (dec_port),
    .dec_group(dec_group),
    .dec_err  (dec_err),
    .cong_in  (cong_in),
    .cong_out (cong_out),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_bcast(cfg_bcast),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .smp_valid(smp_valid),
    .smp_group(smp_group),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  real    period_ns = 0.9009;
  string  test_name = "bus";
  int     error_count = 0;
  longint check_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL [%0.3f ns] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void progress(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // watchdog
  initial begin
    #(20000.0 * period_ns);
    fail("watchdog expired");
    $display("BENCH FAIL watchdog");
    $error("alb_slice_tb: watchdog");
    $finish;
  end

  // Drive one access for a cycle. Inputs change at the falling edge, away from the edge that
  // samples them, so that every simulator sees the same order.
  task automatic bus_access(bit write, bit broadcast, bit pipe, logic [3:0] word, logic [31:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_bcast = broadcast;
    cfg_addr = {pipe, word};
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_write = 1'($urandom);
    cfg_bcast = 1'($urandom);
    cfg_addr = 5'($urandom);
    cfg_wdata = $urandom;
  endtask

  // Read a pipe's register. The slice registers the access, performs it in the next cycle and
  // returns cfg_rdata from a register, so the data is there two edges after the bus register.
  task automatic bus_read(bit pipe, logic [3:0] word, output logic [31:0] data);
    bus_access(1'b0, 1'b0, pipe, word, $urandom);
    repeat (2) @(negedge clk);
    data = cfg_rdata;
  endtask

  task automatic expect_register(bit pipe, logic [3:0] word, logic [31:0] expected, string what);
    logic [31:0] data;
    bus_read(pipe, word, data);
    if (data !== expected)
      fail($sformatf("%s: pipe %0d word %0d reads %h, expected %h", what, pipe, word, data, expected));
    else
      check_count++;
  endtask

  // registers that take a whole written value back, with the bits that they keep
  logic [3:0]  words [$];
  logic [31:0] kept [$];
  logic [31:0] model [P][16];

  function automatic void build_register_list();
    words = '{WORD_SKEW_BOUND, WORD_ORDER_MASK};
    kept = '{32'h0000_FFFF, 32'h0000_FFFF};
    for (int i = 0; i < 4; i++) begin
      words.push_back(WORD_PS_DATA0 + 4'(i));
      kept.push_back(32'hFFFF_FFFF);
      words.push_back(WORD_PS_FLIP0 + 4'(i));
      kept.push_back(32'hFFFF_FFFF);
    end
    for (int p = 0; p < P; p++) begin
      for (int w = 0; w < 16; w++)
        model[p][w] = '0;
      model[p][WORD_SKEW_BOUND] = 32'h0000_0800;
      model[p][WORD_ORDER_MASK] = 32'h0000_FFFF;
    end
  endfunction

  task automatic check_every_register(string what);
    for (int p = 0; p < P; p++)
      foreach (words[i])
        expect_register(1'(p), words[i], model[p][words[i]], what);
  endtask

  // Write every register of one pipe, or of both by broadcast with the given pipe bit
  task automatic write_every_register(bit broadcast, bit pipe, int round);
    foreach (words[i]) begin
      logic [31:0] value;
      value = {$urandom} ^ 32'(round * 32'h0101_0101);
      bus_access(1'b1, broadcast, pipe, words[i], value);
      for (int p = 0; p < P; p++)
        if (broadcast || p == int'(pipe))
          model[p][words[i]] = value & kept[i];
    end
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    build_register_list();
    progress($sformatf("seed %0d, clk period %0.4f ns", seed, period_ns));

    // reset and initialization
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (INIT_CYCLES) @(negedge clk);
    progress("reset released, initialization time passed");
    check_every_register("reset value");

    // pipe writes reach their own pipe alone
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < P; p++) begin
        write_every_register(1'b0, 1'(p), round);
        check_every_register($sformatf("write to pipe %0d alone", p));
      end
    end
    progress("writes to one pipe read back, the other pipe unchanged");

    // A broadcast writes every pipe, whatever the pipe bit of its address.
    for (int round = 0; round < 4; round++) begin
      bit pipe;
      pipe = 1'(round);
      write_every_register(1'b1, pipe, round);
      check_every_register($sformatf("broadcast with pipe bit %0d", pipe));
    end
    progress("broadcasts with either pipe bit read back from both pipes");

    progress($sformatf("%0d checks, %0d failures", check_count, error_count));
    if (check_count == 0)
      fail("no check ran");
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", error_count);
      $error("alb_slice_tb: %0d failures", error_count);
    end
    $finish;
  end

endmodule
