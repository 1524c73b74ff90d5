// Occupancy filter of one egress port
module alb_cong_filter
  import alb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LEVEL_WIDTH-1:0] occupancy,
  input  logic [2:0]             filter_shift,
  input  logic [2:0]             quant_shift,
  input  logic [LEVEL_WIDTH-1:0] quant_max,
  output logic [LEVEL_WIDTH-1:0] level
);

  localparam int AVERAGE_WIDTH = 2 * LEVEL_WIDTH;

  logic        [LEVEL_WIDTH-1:0]   occupancy_q;
  logic        [AVERAGE_WIDTH-1:0] average;
  logic signed [AVERAGE_WIDTH:0]   difference;
  logic        [AVERAGE_WIDTH-1:0] step;
  logic        [LEVEL_WIDTH-1:0]   scaled;

  // register the occupancy pins
  always_ff @(posedge clk) begin
    occupancy_q <= occupancy;
  end

  // move the 8.8 average toward the sample by 2^-k
  assign difference = $signed({1'b0, occupancy_q, {LEVEL_WIDTH{1'b0}}}) - $signed({1'b0, average});
  assign step = AVERAGE_WIDTH'(difference >>> filter_shift);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      average <= '0;
    end else begin
      average <= average + step;
    end
  end

  // quantize: shift the integer part and saturate
  assign scaled = average[AVERAGE_WIDTH-1:LEVEL_WIDTH] >> quant_shift;

  always_ff @(posedge clk) begin
    level <= (scaled > quant_max) ? quant_max : scaled;
  end

endmodule
