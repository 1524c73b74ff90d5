// Flow-table memory, 128 x 64, one read and one write port
module alb_rf_128x64 (
  input  logic        clk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  // both ports run on the core clock
  fakeregfile_128x64 u_macro (
    .rclk     (clk),
    .ren_in   (ren),
    .raddr_in (raddr),
    .rdata_out(rdata),
    .wclk     (clk),
    .wen_in   (wen),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in (wmask)
  );

endmodule
