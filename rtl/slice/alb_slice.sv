// Decision slice
module alb_slice
  import alb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // headers
  input  logic [PIPES_PER_SLICE-1:0]   hdr_valid,
  input  logic [96*PIPES_PER_SLICE-1:0] hdr_data,
  output logic [PIPES_PER_SLICE-1:0]   hdr_ready,

  // decisions
  output logic [PIPES_PER_SLICE-1:0]   dec_valid,
  output logic [6*PIPES_PER_SLICE-1:0] dec_port,
  output logic [9*PIPES_PER_SLICE-1:0] dec_group,
  output logic [PIPES_PER_SLICE-1:0]   dec_err,

  // congestion levels
  input  logic [511:0]                 cong_in,
  output logic [511:0]                 cong_out,

  // configuration bus
  input  logic                         cfg_valid,
  input  logic                         cfg_write,
  input  logic                         cfg_bcast,
  input  logic [4:0]                   cfg_addr,
  input  logic [31:0]                  cfg_wdata,
  output logic [31:0]                  cfg_rdata,

  // samples for the counters
  output logic [PIPES_PER_SLICE-1:0]   smp_valid,
  output logic [9*PIPES_PER_SLICE-1:0] smp_group,

  // scan
  input  logic                         scan_en,
  input  logic [3:0]                   scan_in,
  output logic [3:0]                   scan_out
);

  localparam int P = PIPES_PER_SLICE;

  logic         slice_rst_n;
  logic [511:0] cong_level;
  logic         cfg_clock;
  logic         cfg_valid_q;
  logic         cfg_write_q;
  logic         cfg_bcast_q;
  logic [4:0]   cfg_addr_q;
  logic [31:0]  cfg_wdata_q;
  logic         cfg_read;
  logic         read_clock;
  logic [31:0]  read_word;
  logic [31:0]  pipe_read_data [P];

  // Register the reset once more at the slice, so the pipes see a local copy.
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  // congestion register at the inner edge
  always_ff @(posedge clk) begin
    cong_level <= cong_in;
  end

  assign cong_out = cong_level;

  // configuration bus register
  alb_clock_gate u_cfg_gate (
    .clk    (clk),
    .en     (cfg_valid),
    .scan_en(scan_en),
    .gclk   (cfg_clock)
  );

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge cfg_clock) begin
    cfg_write_q <= cfg_write;
    cfg_bcast_q <= cfg_bcast;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // pipes
  for (genvar p = 0; p < P; p++) begin : g_pipe
    logic [511:0] levels;
    logic [63:0]  disabled;
    logic         pipe_write;
    logic         pipe_read;
    logic         sample;
    logic         sample_clock;
    logic [8:0]   sample_group;

    // per-pipe copy of the levels
    always_ff @(posedge clk) begin
      levels <= cong_level;
    end

    // Register the disabled ports from the congestion register, never from the
    // copy, so that the mask stays on the same edge as the levels.
    always_ff @(posedge clk) begin
      for (int e = 0; e < 64; e++) begin
        disabled[e] <= &cong_level[8*e +: 8];
      end
    end

    assign pipe_write = cfg_valid_q & cfg_write_q & (cfg_bcast_q | (cfg_addr_q[4] == 1'(p)));
    assign pipe_read = cfg_read & (cfg_addr_q[4] == 1'(p));

    alb_pipe u_pipe (
      .clk          (clk),
      .rst_n        (slice_rst_n),
      .scan_en      (scan_en),
      .hdr_valid    (hdr_valid[p]),
      .hdr_data     (hdr_data[96*p +: 96]),
      .hdr_ready    (hdr_ready[p]),
      .dec_valid    (dec_valid[p]),
      .dec_port     (dec_port[6*p +: 6]),
      .dec_group    (dec_group[9*p +: 9]),
      .dec_err      (dec_err[p]),
      .levels       (levels),
      .disabled     (disabled),
      .cfg_write    (pipe_write),
      .cfg_read     (pipe_read),
      .cfg_offset   (cfg_addr_q[3:0]),
      .cfg_wdata    (cfg_wdata_q),
      .cfg_read_data(pipe_read_data[p])
    );

    // sample register: decisions without dec_err
    assign sample = dec_valid[p] & ~dec_err[p];

    alb_clock_gate u_sample_gate (
      .clk    (clk),
      .en     (sample),
      .scan_en(scan_en),
      .gclk   (sample_clock)
    );

    always_ff @(posedge clk) begin
      if (!slice_rst_n) begin
        smp_valid[p] <= 1'b0;
      end else begin
        smp_valid[p] <= sample;
      end
    end

    always_ff @(posedge sample_clock) begin
      sample_group <= dec_group[9*p +: 9];
    end

    assign smp_group[9*p +: 9] = sample_group;
  end

  // read data register
  assign cfg_read = cfg_valid_q & ~cfg_write_q;

  always_comb begin
    read_word = '0;
    for (int p = 0; p < P; p++) begin
      if (cfg_addr_q[4] == 1'(p)) begin
        read_word = pipe_read_data[p];
      end
    end
  end

  alb_clock_gate u_read_gate (
    .clk    (clk),
    .en     (cfg_read),
    .scan_en(scan_en),
    .gclk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    cfg_rdata <= read_word;
  end

  // The flow stitches the chains after placement.
  assign scan_out = '0;

endmodule
