// AHB-Lite slave and request side of the register crossing
module alb_ahb_slave
  import alb_pkg::*;
(
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        request_toggle,
  output logic [13:0] request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  output logic        reset_sync_n,
  input  logic        acknowledge_toggle,
  input  logic        response_error,
  input  logic [31:0] response_rdata,
  input  logic        core_rst_n,
  input  logic        core_busy
);

  localparam logic [31:0] ID_VALUE = {16'h414C, 8'(NUM_PIPES), 8'h01};

  typedef enum logic [2:0] {
    S_IDLE,
    S_ERROR_FIRST,
    S_ERROR_SECOND,
    S_CORE_CAPTURE,
    S_CORE_LAUNCH,
    S_CORE_WAIT
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        acknowledge_sync;
  logic [1:0]  core_state_sync;
  logic        core_in_reset;
  logic        core_initializing;
  logic        accept;
  logic        bad_form;
  logic        local_space;
  logic        local_hit;
  logic [31:0] local_rdata;
  logic        phase_clk;
  logic [13:0] phase_address;
  logic        phase_write;
  logic        crossing_idle;
  logic        capture;
  logic        request_clk;
  logic        launch_first;
  logic        launch_second;
  logic        launch_fire;
  logic        request_clear;
  logic        read_load;
  logic        read_clk;

  // bring the core's answer and state into hclk
  alb_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(hclk),
    .d  (acknowledge_toggle),
    .q  (acknowledge_sync)
  );

  alb_sync #(
    .WIDTH(2)
  ) u_core_state_sync (
    .clk(hclk),
    .d  ({core_busy, core_rst_n}),
    .q  (core_state_sync)
  );

  // Synchronize the AHB reset for the request toggle alone, because its assertion may
  // come at any time and the toggle must not see it mid-cycle.
  alb_sync #(
    .WIDTH(1)
  ) u_reset_sync (
    .clk(hclk),
    .d  (ahb_hresetn),
    .q  (reset_sync_n)
  );

  // The two core state bits never change at the same clk edge, so a sample skewed
  // between them shows a neighbouring state, and never a ready core that is not.
  assign core_in_reset = ~core_state_sync[0];
  assign core_initializing = core_state_sync[1] & core_state_sync[0];

  // decode the address phase
  assign accept = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign bad_form = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'b00);
  assign local_space = (ahb_haddr[15:12] == 4'h0);
  assign local_hit = ~ahb_hwrite & (ahb_haddr[11:3] == '0);
  assign local_rdata = ahb_haddr[2] ? {30'b0, core_initializing, core_in_reset} : ID_VALUE;

  // hold the address of a core access
  alb_clock_gate u_phase_gate (
    .clk    (hclk),
    .en     (accept),
    .scan_en(scan_en),
    .gclk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase_address <= ahb_haddr[15:2];
    phase_write <= ahb_hwrite;
  end

  // step through the transfer
  assign crossing_idle = (request_toggle == acknowledge_sync);

  always_comb begin
    state_next = state;
    capture = 1'b0;
    read_load = 1'b0;
    if (accept) begin
      if (bad_form) begin
        state_next = S_ERROR_FIRST;
      end else if (local_space) begin
        state_next = local_hit ? S_IDLE : S_ERROR_FIRST;
        read_load = local_hit;
      end else begin
        state_next = S_CORE_CAPTURE;
      end
    end else begin
      case (state)
        S_ERROR_FIRST: begin
          state_next = S_ERROR_SECOND;
        end
        S_CORE_CAPTURE: begin
          if (crossing_idle) begin
            capture = 1'b1;
            state_next = S_CORE_LAUNCH;
          end
        end
        S_CORE_LAUNCH: begin
          if (!launch_first) begin
            state_next = launch_fire ? S_CORE_WAIT : S_CORE_CAPTURE;
          end
        end
        S_CORE_WAIT: begin
          if (crossing_idle) begin
            state_next = response_error ? S_ERROR_FIRST : S_IDLE;
            read_load = ~response_error & ~phase_write;
          end
        end
        default: begin
          state_next = S_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      state <= S_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      state <= state_next;
      ahb_hreadyout <= (state_next == S_IDLE) | (state_next == S_ERROR_SECOND);
      ahb_hresp <= (state_next == S_ERROR_FIRST) | (state_next == S_ERROR_SECOND);
    end
  end

  // present read data
  alb_clock_gate u_read_gate (
    .clk    (hclk),
    .en     (read_load),
    .scan_en(scan_en),
    .gclk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    ahb_hrdata <= accept ? local_rdata : response_rdata;
  end

  // load the held request once the crossing is idle
  alb_clock_gate u_request_gate (
    .clk    (hclk),
    .en     (capture),
    .scan_en(scan_en),
    .gclk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address <= phase_address;
    request_write <= phase_write;
    request_wdata <= ahb_hwdata;
  end

  // Toggle the request two edges after the capture, and only if the synchronized reset
  // showed none at both edges, so that a reset asserted during the capture stops it.
  assign launch_fire = launch_second & reset_sync_n & crossing_idle;

  always_ff @(posedge hclk) begin
    launch_first <= capture;
    launch_second <= launch_first & reset_sync_n;
  end

  // Keep the toggle through an AHB reset alone. Clear it only when the core is in
  // reset too, since the core side then follows it.
  assign request_clear = ~reset_sync_n & core_in_reset;

  always_ff @(posedge hclk) begin
    if (request_clear) begin
      request_toggle <= 1'b0;
    end else if (launch_fire) begin
      request_toggle <= ~request_toggle;
    end
  end

endmodule
