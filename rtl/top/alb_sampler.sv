// Decision sampler and group counters
module alb_sampler
  import alb_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [NUM_PIPES-1:0]             smp_valid,
  input  logic [NUM_PIPES*GROUP_WIDTH-1:0] smp_group,
  input  logic                             command_valid,
  input  logic [GROUP_WIDTH-1:0]           command_group,
  input  logic                             command_clear,
  input  logic                             drops_clear,
  output logic                             busy,
  output logic [63:0]                      sample_value,
  output logic [31:0]                      drops
);

  localparam int POINTER_WIDTH = $clog2(NUM_PIPES);
  localparam int ROW_WIDTH = GROUP_WIDTH - 1;

  logic [NUM_PIPES-1:0]     valid_q;
  logic [GROUP_WIDTH-1:0]   group_q [NUM_PIPES];
  logic                     phase;
  logic [POINTER_WIDTH-1:0] pointer;
  logic                     command_pending;
  logic                     slot_valid;
  logic                     slot_sample;
  logic                     slot_command;
  logic                     slot_drop;
  logic [GROUP_WIDTH-1:0]   slot_group;
  logic                     write_sample;
  logic                     write_command;
  logic                     write_clear;
  logic [ROW_WIDTH-1:0]     write_row;
  logic                     write_lane;
  logic                     sweeping;
  logic [ROW_WIDTH-1:0]     sweep_row;
  logic                     memory_ce;
  logic                     memory_we;
  logic [ROW_WIDTH-1:0]     memory_addr;
  logic [63:0]              low_rdata;
  logic [63:0]              high_rdata;
  logic [63:0]              low_wdata;
  logic [63:0]              high_wdata;
  logic [63:0]              count;
  logic [63:0]              count_next;
  logic                     value_clk;
  logic                     drops_clk;

  // register the slices' samples in the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= smp_valid;
    end
  end

  for (genvar p = 0; p < NUM_PIPES; p++) begin : g_pipe
    logic                   group_clk;
    logic [GROUP_WIDTH-1:0] group_held;

    alb_clock_gate u_gate (
      .clk    (clk),
      .en     (smp_valid[p]),
      .scan_en(scan_en),
      .gclk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_held <= smp_group[p*GROUP_WIDTH +: GROUP_WIDTH];
    end

    assign group_q[p] = group_held;
  end

  // take a slot every other cycle, pipes in turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      pointer <= '0;
    end else begin
      phase <= ~phase;
      if (phase) begin
        pointer <= pointer + 1'b1;
      end
    end
  end

  // hold a counter read until the next slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
    end else if (command_valid) begin
      command_pending <= 1'b1;
    end else if (phase) begin
      command_pending <= 1'b0;
    end
  end

  // give the slot to a command or to the pipe's sample
  assign slot_valid = phase & valid_q[pointer];
  assign slot_command = phase & command_pending;
  assign slot_sample = slot_valid & ~command_pending;
  assign slot_drop = slot_valid & command_pending;
  assign slot_group = command_pending ? command_group : group_q[pointer];

  // write the row back in the cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_sample <= 1'b0;
      write_command <= 1'b0;
    end else begin
      write_sample <= slot_sample;
      write_command <= slot_command;
    end
  end

  always_ff @(posedge clk) begin
    write_row <= slot_group[GROUP_WIDTH-1:1];
    write_lane <= slot_group[0];
    write_clear <= command_clear;
  end

  // clear every row after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_row <= '0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 1'b1;
      sweeping <= (sweep_row != '1);
    end
  end

  // drive both macros
  assign memory_ce = sweeping | slot_sample | slot_command | write_sample | write_command;
  assign memory_we = sweeping | write_sample | write_command;

  always_comb begin
    if (sweeping) begin
      memory_addr = sweep_row;
    end else if (write_sample | write_command) begin
      memory_addr = write_row;
    end else begin
      memory_addr = slot_group[GROUP_WIDTH-1:1];
    end
  end

  alb_sram_256x64 u_counter_low (
    .clk  (clk),
    .ce   (memory_ce),
    .we   (memory_we),
    .addr (memory_addr),
    .wdata(low_wdata),
    .rdata(low_rdata)
  );

  alb_sram_256x64 u_counter_high (
    .clk  (clk),
    .ce   (memory_ce),
    .we   (memory_we),
    .addr (memory_addr),
    .wdata(high_wdata),
    .rdata(high_rdata)
  );

  // increment or clear the group's 64-bit count
  assign count[31:0] = write_lane ? low_rdata[63:32] : low_rdata[31:0];
  assign count[63:32] = write_lane ? high_rdata[63:32] : high_rdata[31:0];

  always_comb begin
    if (write_sample) begin
      count_next = count + 1'b1;
    end else if (write_clear) begin
      count_next = '0;
    end else begin
      count_next = count;
    end
  end

  // merge the new count into its lane
  always_comb begin
    if (sweeping) begin
      low_wdata = '0;
      high_wdata = '0;
    end else if (write_lane) begin
      low_wdata = {count_next[31:0], low_rdata[31:0]};
      high_wdata = {count_next[63:32], high_rdata[31:0]};
    end else begin
      low_wdata = {low_rdata[63:32], count_next[31:0]};
      high_wdata = {high_rdata[63:32], count_next[63:32]};
    end
  end

  // capture the value that a command read
  alb_clock_gate u_value_gate (
    .clk    (clk),
    .en     (write_command | ~rst_n),
    .scan_en(scan_en),
    .gclk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    if (!rst_n) begin
      sample_value <= '0;
    end else begin
      sample_value <= count;
    end
  end

  // count the samples that commands displaced
  alb_clock_gate u_drops_gate (
    .clk    (clk),
    .en     (slot_drop | drops_clear | ~rst_n),
    .scan_en(scan_en),
    .gclk   (drops_clk)
  );

  always_ff @(posedge drops_clk) begin
    if (!rst_n || drops_clear) begin
      drops <= '0;
    end else begin
      drops <= drops + 1'b1;
    end
  end

  assign busy = command_pending | write_command;

endmodule
