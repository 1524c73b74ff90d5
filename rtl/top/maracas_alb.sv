// MARACAS-ALB top level
module maracas_alb
  import alb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 hclk,
  input  logic                                 ahb_hresetn,
  input  logic [NUM_PIPES-1:0]                 hdr_valid,
  input  logic [NUM_PIPES*HDR_WIDTH-1:0]       hdr_data,
  output logic [NUM_PIPES-1:0]                 hdr_ready,
  output logic [NUM_PIPES-1:0]                 dec_valid,
  output logic [NUM_PIPES*PORT_WIDTH-1:0]      dec_port,
  output logic [NUM_PIPES*GROUP_WIDTH-1:0]     dec_group,
  output logic [NUM_PIPES-1:0]                 dec_err,
  input  logic [CONG_WIDTH-1:0]                occ_data,
  input  logic                                 ahb_hsel,
  input  logic [15:0]                          ahb_haddr,
  input  logic [1:0]                           ahb_htrans,
  input  logic                                 ahb_hwrite,
  input  logic [2:0]                           ahb_hsize,
  input  logic [31:0]                          ahb_hwdata,
  input  logic                                 ahb_hready,
  output logic                                 ahb_hreadyout,
  output logic                                 ahb_hresp,
  output logic [31:0]                          ahb_hrdata,
  input  logic                                 scan_en,
  input  logic [SCAN_CHAINS-1:0]               scan_in,
  output logic [SCAN_CHAINS-1:0]               scan_out
);

  localparam int SP = PIPES_PER_SLICE;
  localparam int HDR_SLICE = SP * HDR_WIDTH;
  localparam int PORT_SLICE = SP * PORT_WIDTH;
  localparam int GROUP_SLICE = SP * GROUP_WIDTH;
  localparam int CHAINS = SLICE_CHAINS;

  logic                             core_rst_n;
  logic                             core_busy;
  logic                             ahb_reset_sync_n;
  logic [2:0]                       filter_shift;
  logic [2:0]                       quant_shift;
  logic [LEVEL_WIDTH-1:0]           quant_max;
  logic [NUM_EGRESS-1:0]            port_disable;
  logic [CONG_WIDTH-1:0]            cong_level;
  logic [CONG_WIDTH-1:0]            cong_west;
  logic [CONG_WIDTH-1:0]            cong_east;
  logic                             request_toggle;
  logic [13:0]                      request_address;
  logic                             request_write;
  logic [31:0]                      request_wdata;
  logic                             acknowledge_toggle;
  logic                             response_error;
  logic [31:0]                      response_rdata;
  logic                             command_valid;
  logic [GROUP_WIDTH-1:0]           command_group;
  logic                             command_clear;
  logic                             drops_clear;
  logic                             sample_busy;
  logic [63:0]                      sample_value;
  logic [31:0]                      sample_drops;
  logic [NUM_SLICES-1:0]            cfg_valid;
  logic                             cfg_write;
  logic                             cfg_bcast;
  logic [CFG_ADDR_WIDTH-1:0]        cfg_addr;
  logic [31:0]                      cfg_wdata;
  logic [NUM_SLICES*32-1:0]         cfg_rdata;
  logic [NUM_PIPES-1:0]             smp_valid;
  logic [NUM_PIPES*GROUP_WIDTH-1:0] smp_group;

  // core reset
  alb_reset_ctrl u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .core_rst_n(core_rst_n),
    .core_busy (core_busy)
  );

  // occupancy filters
  for (genvar e = 0; e < NUM_EGRESS; e++) begin : g_egress
    alb_cong_filter u_filter (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .occupancy   (occ_data[e*LEVEL_WIDTH +: LEVEL_WIDTH]),
      .filter_shift(filter_shift),
      .quant_shift (quant_shift),
      .quant_max   (quant_max),
      .disabled    (port_disable[e]),
      .level       (cong_level[e*LEVEL_WIDTH +: LEVEL_WIDTH])
    );
  end

  // sampler and counters
  alb_sampler u_sampler (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp_group    (smp_group),
    .command_valid(command_valid),
    .command_group(command_group),
    .command_clear(command_clear),
    .drops_clear  (drops_clear),
    .busy         (sample_busy),
    .sample_value (sample_value),
    .drops        (sample_drops)
  );

  // AHB slave
  alb_ahb_slave u_ahb (
    .hclk              (hclk),
    .ahb_hresetn       (ahb_hresetn),
    .scan_en           (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .request_toggle    (request_toggle),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .reset_sync_n      (ahb_reset_sync_n),
    .acknowledge_toggle(acknowledge_toggle),
    .response_error    (response_error),
    .response_rdata    (response_rdata),
    .core_rst_n        (core_rst_n),
    .core_busy         (core_busy)
  );

  // core registers and configuration bus
  alb_reg_file u_registers (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ahb_reset_n       (ahb_reset_sync_n),
    .scan_en           (scan_en),
    .core_busy         (core_busy),
    .request_toggle    (request_toggle),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge_toggle(acknowledge_toggle),
    .response_error    (response_error),
    .response_rdata    (response_rdata),
    .filter_shift      (filter_shift),
    .quant_shift       (quant_shift),
    .quant_max         (quant_max),
    .port_disable      (port_disable),
    .command_valid     (command_valid),
    .command_group     (command_group),
    .command_clear     (command_clear),
    .drops_clear       (drops_clear),
    .sample_busy       (sample_busy),
    .sample_value      (sample_value),
    .sample_drops      (sample_drops),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_bcast         (cfg_bcast),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata)
  );

  // Slices 1 and 2 take the levels from the spine and pass them outward to slices 0 and 3.
  alb_slice u_slice0 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .hdr_valid(hdr_valid[0*SP +: SP]),
    .hdr_data (hdr_data[0*HDR_SLICE +: HDR_SLICE]),
    .hdr_ready(hdr_ready[0*SP +: SP]),
    .dec_valid(dec_valid[0*SP +: SP]),
    .dec_port (dec_port[0*PORT_SLICE +: PORT_SLICE]),
    .dec_group(dec_group[0*GROUP_SLICE +: GROUP_SLICE]),
    .dec_err  (dec_err[0*SP +: SP]),
    .cong_in  (cong_west),
    .cong_out (),
    .cfg_valid(cfg_valid[0]),
    .cfg_write(cfg_write),
    .cfg_bcast(cfg_bcast),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[0*32 +: 32]),
    .smp_valid(smp_valid[0*SP +: SP]),
    .smp_group(smp_group[0*GROUP_SLICE +: GROUP_SLICE]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[0*CHAINS +: CHAINS]),
    .scan_out (scan_out[0*CHAINS +: CHAINS])
  );

  alb_slice u_slice1 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .hdr_valid(hdr_valid[1*SP +: SP]),
    .hdr_data (hdr_data[1*HDR_SLICE +: HDR_SLICE]),
    .hdr_ready(hdr_ready[1*SP +: SP]),
    .dec_valid(dec_valid[1*SP +: SP]),
    .dec_port (dec_port[1*PORT_SLICE +: PORT_SLICE]),
    .dec_group(dec_group[1*GROUP_SLICE +: GROUP_SLICE]),
    .dec_err  (dec_err[1*SP +: SP]),
    .cong_in  (cong_level),
    .cong_out (cong_west),
    .cfg_valid(cfg_valid[1]),
    .cfg_write(cfg_write),
    .cfg_bcast(cfg_bcast),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[1*32 +: 32]),
    .smp_valid(smp_valid[1*SP +: SP]),
    .smp_group(smp_group[1*GROUP_SLICE +: GROUP_SLICE]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[1*CHAINS +: CHAINS]),
    .scan_out (scan_out[1*CHAINS +: CHAINS])
  );

  alb_slice u_slice2 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .hdr_valid(hdr_valid[2*SP +: SP]),
    .hdr_data (hdr_data[2*HDR_SLICE +: HDR_SLICE]),
    .hdr_ready(hdr_ready[2*SP +: SP]),
    .dec_valid(dec_valid[2*SP +: SP]),
    .dec_port (dec_port[2*PORT_SLICE +: PORT_SLICE]),
    .dec_group(dec_group[2*GROUP_SLICE +: GROUP_SLICE]),
    .dec_err  (dec_err[2*SP +: SP]),
    .cong_in  (cong_level),
    .cong_out (cong_east),
    .cfg_valid(cfg_valid[2]),
    .cfg_write(cfg_write),
    .cfg_bcast(cfg_bcast),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[2*32 +: 32]),
    .smp_valid(smp_valid[2*SP +: SP]),
    .smp_group(smp_group[2*GROUP_SLICE +: GROUP_SLICE]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[2*CHAINS +: CHAINS]),
    .scan_out (scan_out[2*CHAINS +: CHAINS])
  );

  alb_slice u_slice3 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .hdr_valid(hdr_valid[3*SP +: SP]),
    .hdr_data (hdr_data[3*HDR_SLICE +: HDR_SLICE]),
    .hdr_ready(hdr_ready[3*SP +: SP]),
    .dec_valid(dec_valid[3*SP +: SP]),
    .dec_port (dec_port[3*PORT_SLICE +: PORT_SLICE]),
    .dec_group(dec_group[3*GROUP_SLICE +: GROUP_SLICE]),
    .dec_err  (dec_err[3*SP +: SP]),
    .cong_in  (cong_east),
    .cong_out (),
    .cfg_valid(cfg_valid[3]),
    .cfg_write(cfg_write),
    .cfg_bcast(cfg_bcast),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[3*32 +: 32]),
    .smp_valid(smp_valid[3*SP +: SP]),
    .smp_group(smp_group[3*GROUP_SLICE +: GROUP_SLICE]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[3*CHAINS +: CHAINS]),
    .scan_out (scan_out[3*CHAINS +: CHAINS])
  );

  // The layout stitches the top's own chains, so their outputs start tied low.
  assign scan_out[SCAN_CHAINS-1:NUM_SLICES*CHAINS] = '0;

endmodule
