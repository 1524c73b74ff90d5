// Two-flop synchronizer
module alb_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  // Leave both stages without reset, so the first stage sees the foreign signal alone.
  always_ff @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
