// Four-state reset check of the block
module alb_fourstate_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import alb_pkg::*;

  localparam int CLK_HALF_PS = 450;
  localparam int HCLK_HALF_PS = 1250;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AHB_RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 600;
  localparam int WATCHDOG_CYCLES = 2000;
  localparam int STATUS_POLLS = 200;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_PORT_STATUS = 16'h0004;
  localparam logic [15:0] REG_CONG_CTRL = 16'h1000;
  localparam logic [31:0] ID_VALUE = 32'h414C_0801;
  localparam logic [31:0] CONG_CTRL_TEST = 32'h0040_0103;

  logic                       clk = 1'b0;
  logic                       hclk = 1'b0;
  logic                       rst_n = 1'b0;
  logic                       ahb_hresetn = 1'b0;
  logic [NUM_PIPES-1:0]       hdr_valid = '0;
  logic [NUM_PIPES*HDR_WIDTH-1:0] hdr_data = '0;
  wire  [NUM_PIPES-1:0]       hdr_ready;
  wire  [NUM_PIPES-1:0]       dec_valid;
  wire  [NUM_PIPES*PORT_WIDTH-1:0] dec_port;
  wire  [NUM_PIPES*GROUP_WIDTH-1:0] dec_group;
  wire  [NUM_PIPES-1:0]       dec_err;
  logic [CONG_WIDTH-1:0]      occ_data = '0;
  logic                       ahb_hsel = 1'b0;
  logic [15:0]                ahb_haddr = '0;
  logic [1:0]                 ahb_htrans = '0;
  logic                       ahb_hwrite = 1'b0;
  logic [2:0]                 ahb_hsize = 3'd2;
  logic [31:0]                ahb_hwdata = '0;
  wire                        ahb_hready;
  wire                        ahb_hreadyout;
  wire                        ahb_hresp;
  wire  [31:0]                ahb_hrdata;
  logic                       scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]     scan_in = '0;
  wire  [SCAN_CHAINS-1:0]     scan_out;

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

  // clocks
  always #(CLK_HALF_PS) clk = ~clk;
  always #(HCLK_HALF_PS) hclk = ~hclk;

  // checks of the outputs once each reset has had its minimum length
  bit core_checked = 1'b0;
  bit ahb_checked = 1'b0;
  int core_samples = 0;
  int ahb_samples = 0;
  int failures = 0;

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(hdr_ready) || $isunknown(dec_valid) || $isunknown(dec_err)) begin
        failures++;
        $error("cycle %0d: unknown control output: hdr_ready %b dec_valid %b dec_err %b",
               core_samples, hdr_ready, dec_valid, dec_err);
      end
      for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
        if (dec_valid[pipe] === 1'b0 &&
            ($isunknown(dec_port[pipe*PORT_WIDTH +: PORT_WIDTH]) ||
             $isunknown(dec_group[pipe*GROUP_WIDTH +: GROUP_WIDTH]))) begin
          failures++;
          $error("cycle %0d: pipe %0d has no decision but dec_port %b dec_group %b",
                 core_samples, pipe, dec_port[pipe*PORT_WIDTH +: PORT_WIDTH],
                 dec_group[pipe*GROUP_WIDTH +: GROUP_WIDTH]);
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (ahb_checked) begin
      ahb_samples++;
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) begin
        failures++;
        $error("hclk cycle %0d: unknown control output: ahb_hreadyout %b ahb_hresp %b",
               ahb_samples, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  // Change the occupancy every cycle, so the filters see known data from the start.
  always @(negedge clk) begin
    for (int word = 0; word < CONG_WIDTH / 32; word++) begin
      occ_data[word*32 +: 32] <= $urandom;
    end
  end

  // one AHB-Lite transfer, driven between the edges
  task automatic ahb_transfer(input logic write, input logic [15:0] address,
                              input logic [31:0] wdata, output logic [31:0] rdata,
                              output logic error);
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'h0;
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (!write && !error && $isunknown(rdata)) begin
      failures++;
      $error("read of 0x%04h returned unknown data %h", address, rdata);
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    logic error;
    ahb_transfer(1'b0, address, 32'h0, rdata, error);
    if (error !== 1'b0 || rdata !== value) begin
      failures++;
      $error("read of 0x%04h: expected %h OKAY, got %h with hresp %b", address, value, rdata, error);
    end else begin
      $display("read of 0x%04h gave %h", address, rdata);
    end
  endtask

  // stop a hung run
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $fatal(1, "watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES);
  end

  initial begin
    logic [31:0] rdata;
    logic error;
    int polls;

    // Keep the design's own assertions off until both resets have acted, because
    // their disable conditions are still unknown in the first cycles.
    $assertoff(0, dut);

    // hold both resets for their minimum lengths
    $display("both resets asserted");
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        core_checked = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        $display("rst_n released after %0d clk cycles", CORE_RESET_CYCLES);
      end
      begin
        repeat (AHB_RESET_CYCLES) @(posedge hclk);
        ahb_checked = 1'b1;
        @(negedge hclk);
        ahb_hresetn = 1'b1;
        $display("ahb_hresetn released after %0d hclk cycles", AHB_RESET_CYCLES);
      end
    join
    $asserton(0, dut);
    $display("design assertions enabled");

    // register port while the core initializes
    expect_read(REG_ID, ID_VALUE);
    ahb_transfer(1'b1, REG_CONG_CTRL, CONG_CTRL_TEST, rdata, error);
    $display("core write during initialization: hresp %b", error);
    if (error !== 1'b1) begin
      failures++;
      $error("a core write during initialization must complete with ERROR");
    end

    // wait for the end of initialization
    polls = 0;
    do begin
      ahb_transfer(1'b0, REG_PORT_STATUS, 32'h0, rdata, error);
      polls++;
    end while (rdata[1:0] !== 2'b00 && polls < STATUS_POLLS);
    $display("PORT_STATUS %h after %0d reads", rdata, polls);
    if (rdata[1:0] !== 2'b00) begin
      failures++;
      $error("the core did not leave reset and initialization");
    end

    // one core register round trip
    ahb_transfer(1'b1, REG_CONG_CTRL, CONG_CTRL_TEST, rdata, error);
    if (error !== 1'b0) begin
      failures++;
      $error("core write after initialization completed with ERROR");
    end
    expect_read(REG_CONG_CTRL, CONG_CTRL_TEST);

    // idle to the end of the run
    while (core_samples < RUN_CYCLES) @(negedge clk);

    $display("checked %0d clk and %0d hclk cycles, %0d failures", core_samples, ahb_samples,
             failures);
    if (failures != 0 || core_samples == 0 || ahb_samples == 0) begin
      $error("FOURSTATE FAIL");
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

endmodule
