// Core register file and configuration bus
module alb_reg_file
  import alb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ahb_reset_n,
  input  logic                      scan_en,
  input  logic                      core_busy,
  input  logic                      request_toggle,
  input  logic [13:0]               request_address,
  input  logic                      request_write,
  input  logic [31:0]               request_wdata,
  output logic                      acknowledge_toggle,
  output logic                      response_error,
  output logic [31:0]               response_rdata,
  output logic [2:0]                filter_shift,
  output logic [2:0]                quant_shift,
  output logic [LEVEL_WIDTH-1:0]    quant_max,
  output logic [NUM_EGRESS-1:0]     port_disable,
  output logic                      command_valid,
  output logic [GROUP_WIDTH-1:0]    command_group,
  output logic                      command_clear,
  output logic                      drops_clear,
  input  logic                      sample_busy,
  input  logic [63:0]               sample_value,
  input  logic [31:0]               sample_drops,
  output logic [NUM_SLICES-1:0]     cfg_valid,
  output logic                      cfg_write,
  output logic                      cfg_bcast,
  output logic [CFG_ADDR_WIDTH-1:0] cfg_addr,
  output logic [31:0]               cfg_wdata,
  input  logic [NUM_SLICES*32-1:0]  cfg_rdata
);

  // word blocks of 0x40 bytes
  localparam logic [9:0] GLOBAL_BLOCK = 10'h040;
  localparam logic [9:0] PIPE_BLOCK = 10'h044;
  localparam logic [9:0] BROADCAST_BLOCK = 10'h04C;

  // word offsets
  localparam logic [3:0] CONG_CTRL = 4'd0;
  localparam logic [3:0] SAMPLE_CMD = 4'd1;
  localparam logic [3:0] SAMPLE_STATUS = 4'd2;
  localparam logic [3:0] SAMPLE_LO = 4'd3;
  localparam logic [3:0] SAMPLE_HI = 4'd4;
  localparam logic [3:0] SAMPLE_DROPS = 4'd5;
  localparam logic [3:0] PORT_DISABLE_LO = 4'd6;
  localparam logic [3:0] PORT_DISABLE_HI = 4'd7;
  localparam logic [3:0] PIPE_STATUS = 4'd3;

  localparam int SLICE_WIDTH = $clog2(NUM_SLICES);

  typedef enum logic [1:0] {
    S_IDLE,
    S_EXECUTE,
    S_WAIT,
    S_ANSWER
  } state_t;

  state_t                   state;
  logic                     request_sync;
  logic                     ahb_reset_sync_n;
  logic                     request_seen;
  logic                     capture;
  logic                     capture_clk;
  logic [13:0]              address_q;
  logic                     write_q;
  logic [31:0]              wdata_q;
  logic [9:0]               block;
  logic [3:0]               offset;
  logic [9:0]               pipe_number;
  logic [SLICE_WIDTH-1:0]   slice_number;
  logic                     pipe_in_slice;
  logic                     global_hit;
  logic                     pipe_hit;
  logic                     broadcast_hit;
  logic                     global_error;
  logic                     pipe_error;
  logic                     broadcast_error;
  logic                     access_error;
  logic                     execute;
  logic                     global_access;
  logic                     cfg_start;
  logic                     cong_write;
  logic                     cong_clk;
  logic                     disable_lo_write;
  logic                     disable_hi_write;
  logic                     disable_lo_clk;
  logic                     disable_hi_clk;
  logic [31:0]              disable_lo;
  logic [31:0]              disable_hi;
  logic [31:0]              global_rdata;
  logic [31:0]              slice_rdata;
  logic [1:0]               wait_count;
  logic                     wait_done;
  logic                     rdata_load;
  logic                     rdata_clk;

  // bring the AHB side's synchronized reset into clk
  alb_sync #(
    .WIDTH(1)
  ) u_ahb_reset_sync (
    .clk(clk),
    .d  (ahb_reset_n),
    .q  (ahb_reset_sync_n)
  );

  // bring the request toggle into clk
  alb_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .d  (request_toggle),
    .q  (request_sync)
  );

  assign request_seen = (request_sync != acknowledge_toggle);

  // capture the held request
  assign capture = (state == S_IDLE) & request_seen;

  alb_clock_gate u_capture_gate (
    .clk    (clk),
    .en     (capture),
    .scan_en(scan_en),
    .gclk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    address_q <= request_address;
    write_q <= request_write;
    wdata_q <= request_wdata;
  end

  // decode the address
  assign block = address_q[13:4];
  assign offset = address_q[3:0];
  assign pipe_number = block - PIPE_BLOCK;
  assign slice_number = SLICE_WIDTH'(pipe_number / PIPES_PER_SLICE);
  assign pipe_in_slice = 1'(pipe_number % PIPES_PER_SLICE);
  assign global_hit = (block == GLOBAL_BLOCK);
  assign pipe_hit = (pipe_number < 10'(NUM_PIPES));
  assign broadcast_hit = (block == BROADCAST_BLOCK);

  // check access rights
  always_comb begin
    case (offset)
      CONG_CTRL: global_error = 1'b0;
      SAMPLE_CMD: global_error = ~write_q;
      SAMPLE_STATUS: global_error = write_q;
      SAMPLE_LO: global_error = write_q;
      SAMPLE_HI: global_error = write_q;
      SAMPLE_DROPS: global_error = 1'b0;
      PORT_DISABLE_LO: global_error = 1'b0;
      PORT_DISABLE_HI: global_error = 1'b0;
      default: global_error = 1'b1;
    endcase
  end

  // Offset 0x30 is PS_COMMIT when written and CNT_SHARED when read
  assign pipe_error = (offset == PIPE_STATUS) & write_q;
  assign broadcast_error = ~write_q | (offset == PIPE_STATUS);

  always_comb begin
    if (core_busy) begin
      access_error = 1'b1;
    end else if (global_hit) begin
      access_error = global_error;
    end else if (pipe_hit) begin
      access_error = pipe_error;
    end else if (broadcast_hit) begin
      access_error = broadcast_error;
    end else begin
      access_error = 1'b1;
    end
  end

  // act on a checked access
  assign execute = (state == S_EXECUTE) & ~access_error;
  assign global_access = execute & global_hit;
  assign cfg_start = execute & ~global_hit;
  assign cong_write = global_access & write_q & (offset == CONG_CTRL);
  assign command_valid = global_access & write_q & (offset == SAMPLE_CMD);
  assign drops_clear = global_access & write_q & (offset == SAMPLE_DROPS);
  assign disable_lo_write = global_access & write_q & (offset == PORT_DISABLE_LO);
  assign disable_hi_write = global_access & write_q & (offset == PORT_DISABLE_HI);

  // The sampler takes the command within two cycles, long before the next request
  // can replace the held write data.
  assign command_group = wdata_q[GROUP_WIDTH-1:0];
  assign command_clear = wdata_q[16];

  // congestion control register
  alb_clock_gate u_cong_gate (
    .clk    (clk),
    .en     (cong_write | ~rst_n),
    .scan_en(scan_en),
    .gclk   (cong_clk)
  );

  always_ff @(posedge cong_clk) begin
    if (!rst_n) begin
      filter_shift <= 3'd2;
      quant_shift <= 3'd0;
      quant_max <= 8'hFF;
    end else begin
      filter_shift <= wdata_q[2:0];
      quant_shift <= wdata_q[10:8];
      quant_max <= wdata_q[23:16];
    end
  end

  // port-disable mask
  alb_clock_gate u_disable_lo_gate (
    .clk    (clk),
    .en     (disable_lo_write | ~rst_n),
    .scan_en(scan_en),
    .gclk   (disable_lo_clk)
  );

  alb_clock_gate u_disable_hi_gate (
    .clk    (clk),
    .en     (disable_hi_write | ~rst_n),
    .scan_en(scan_en),
    .gclk   (disable_hi_clk)
  );

  always_ff @(posedge disable_lo_clk) begin
    if (!rst_n) begin
      disable_lo <= '0;
    end else begin
      disable_lo <= wdata_q;
    end
  end

  always_ff @(posedge disable_hi_clk) begin
    if (!rst_n) begin
      disable_hi <= '0;
    end else begin
      disable_hi <= wdata_q;
    end
  end

  assign port_disable = {disable_hi, disable_lo};

  // select a global register
  always_comb begin
    case (offset)
      CONG_CTRL: global_rdata = {8'h00, quant_max, 5'h00, quant_shift, 5'h00, filter_shift};
      SAMPLE_STATUS: global_rdata = {31'b0, sample_busy};
      SAMPLE_LO: global_rdata = sample_value[31:0];
      SAMPLE_HI: global_rdata = sample_value[63:32];
      SAMPLE_DROPS: global_rdata = sample_drops;
      PORT_DISABLE_LO: global_rdata = disable_lo;
      PORT_DISABLE_HI: global_rdata = disable_hi;
      default: global_rdata = '0;
    endcase
  end

  // drive the configuration bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else if (cfg_start) begin
      cfg_valid <= broadcast_hit ? '1 : NUM_SLICES'(1) << slice_number;
    end else begin
      cfg_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_start) begin
      cfg_bcast <= broadcast_hit;
    end
  end

  assign cfg_write = write_q;
  assign cfg_addr = {pipe_in_slice, offset};
  assign cfg_wdata = wdata_q;

  // sample the slice's read data three cycles after cfg_valid
  always_ff @(posedge clk) begin
    if (state == S_WAIT) begin
      wait_count <= wait_count + 1'b1;
    end else begin
      wait_count <= '0;
    end
  end

  assign wait_done = (state == S_WAIT) & (wait_count == 2'd2);
  assign slice_rdata = cfg_rdata[slice_number*32 +: 32];

  // hold the response
  assign rdata_load = (global_access | wait_done) & ~write_q;

  alb_clock_gate u_rdata_gate (
    .clk    (clk),
    .en     (rdata_load),
    .scan_en(scan_en),
    .gclk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    response_rdata <= wait_done ? slice_rdata : global_rdata;
  end

  // Load the response a cycle before the acknowledge toggles. In reset the toggle
  // follows a waiting request with ERROR, so a request that is pending completes and
  // none is created when the reset ends. While the AHB side runs, the response is
  // raised only for a waiting request, because that side may be reading it after the
  // last acknowledge; with both sides in reset it is raised at once, which also gives
  // the toggles a known state from any start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      if (request_seen || !ahb_reset_sync_n) begin
        response_error <= 1'b1;
      end
      if (response_error) begin
        acknowledge_toggle <= request_sync;
      end
    end else begin
      case (state)
        S_IDLE: begin
          if (request_seen) begin
            state <= S_EXECUTE;
          end
        end
        S_EXECUTE: begin
          if (cfg_start) begin
            state <= S_WAIT;
          end else begin
            state <= S_ANSWER;
            response_error <= access_error;
          end
        end
        S_WAIT: begin
          if (wait_done) begin
            state <= S_ANSWER;
            response_error <= 1'b0;
          end
        end
        default: begin
          state <= S_IDLE;
          acknowledge_toggle <= request_sync;
        end
      endcase
    end
  end

endmodule
