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
  input  logic                   disabled,
  output logic [LEVEL_WIDTH-1:0] level
);

  localparam int AVERAGE_WIDTH = 2 * LEVEL_WIDTH;

  logic [LEVEL_WIDTH-1:0]   occupancy_q;
  logic [2:0]               shift;
  logic [AVERAGE_WIDTH-1:0] average;
  logic [AVERAGE_WIDTH-1:0] average_shifted;
  logic [AVERAGE_WIDTH-1:0] occupancy_shifted;
  logic [AVERAGE_WIDTH-1:0] remainder_mask;
  logic                     exact;
  logic [LEVEL_WIDTH-1:0]   scaled;
  logic [LEVEL_WIDTH-1:0]   limit;

  // register the occupancy pins
  always_ff @(posedge clk) begin
    occupancy_q <= occupancy;
  end

  // Keep a copy of the gain beside each filter, so that the shared register does not
  // fan out into the one-cycle update. A new gain takes effect a cycle later.
  always_ff @(posedge clk) begin
    shift <= filter_shift;
  end

  // The update a + (((occ << 8) - a) >>> k) is summed as a - ceil(a / 2^k) + (occ << 8 >> k),
  // which is exact for k up to 8 and leaves one carry-save adder in place of two carry chains.
  assign average_shifted = average >> shift;
  assign occupancy_shifted = {occupancy_q, {LEVEL_WIDTH{1'b0}}} >> shift;
  assign remainder_mask = ~({AVERAGE_WIDTH{1'b1}} << shift);
  assign exact = ~|(average & remainder_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      average <= '0;
    end else begin
      average <= average + ~average_shifted + occupancy_shifted + AVERAGE_WIDTH'(exact);
    end
  end

  // shift the integer part and saturate
  assign scaled = average[AVERAGE_WIDTH-1:LEVEL_WIDTH] >> quant_shift;

  // Send 0xFF for a disabled port and saturate an enabled one at 0xFE, because the
  // pipes read the level 0xFF as a disabled port.
  assign limit = (quant_max == 8'hFF) ? 8'hFE : quant_max;

  always_ff @(posedge clk) begin
    if (disabled) begin
      level <= 8'hFF;
    end else begin
      level <= (scaled > limit) ? limit : scaled;
    end
  end

endmodule
