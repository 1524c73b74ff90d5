// Core reset and initialization
module alb_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  output logic core_rst_n,
  output logic core_busy
);

  localparam int INIT_CYCLES = 300;

  logic       rst_sync_n;
  logic [8:0] init_count;

  // synchronize the external reset
  alb_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_sync_n)
  );

  // register once more for the top and the slices
  always_ff @(posedge clk) begin
    core_rst_n <= rst_sync_n;
  end

  // count the initialization cycles after reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_count <= '0;
      core_busy <= 1'b1;
    end else if (core_busy) begin
      init_count <= init_count + 1'b1;
      core_busy <= (init_count != 9'(INIT_CYCLES - 1));
    end
  end

endmodule
