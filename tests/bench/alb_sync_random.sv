// Two-flop synchronizer with a random extra cycle

// A change of a bit reaches the first stage at the edge after it or, at random,
// one edge later, as a first stage that resolves late would. Each bit stays
// monotonic, so the delay is two or three cycles.
module alb_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] held = '0;

  // hold a changed bit for one edge at most, at random
  always_ff @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] != first_stage[i] && !held[i] && 1'($urandom)) begin
        held[i] <= 1'b1;
      end else begin
        first_stage[i] <= d[i];
        held[i] <= 1'b0;
      end
    end
    q <= first_stage;
  end

endmodule
