// Shared-bucket counter deposit

module alb_saturation_tb;

  alb_tb bench ();

  `define SHARED_COUNT(S, P) bench.dut.u_slice``S.g_pipe[P].u_pipe.u_regs.shared_count

  `define FORCE_PIPES \
    force `SHARED_COUNT(0, 0) = bench.shared_deposit_value; \
    force `SHARED_COUNT(0, 1) = bench.shared_deposit_value; \
    force `SHARED_COUNT(1, 0) = bench.shared_deposit_value; \
    force `SHARED_COUNT(1, 1) = bench.shared_deposit_value; \
    force `SHARED_COUNT(2, 0) = bench.shared_deposit_value; \
    force `SHARED_COUNT(2, 1) = bench.shared_deposit_value; \
    force `SHARED_COUNT(3, 0) = bench.shared_deposit_value; \
    force `SHARED_COUNT(3, 1) = bench.shared_deposit_value;

  `define RELEASE_PIPES \
    release `SHARED_COUNT(0, 0); \
    release `SHARED_COUNT(0, 1); \
    release `SHARED_COUNT(1, 0); \
    release `SHARED_COUNT(1, 1); \
    release `SHARED_COUNT(2, 0); \
    release `SHARED_COUNT(2, 1); \
    release `SHARED_COUNT(3, 0); \
    release `SHARED_COUNT(3, 1);

  // Deposit the bench's value into every pipe's counter register between clock edges. Force and
  // release leave the value in the register until its next clocked update.
  always @(bench.shared_deposit_request) begin
    logic [31:0] held [8];
    @(negedge bench.clk);
    `FORCE_PIPES
    #0.1;
    `RELEASE_PIPES
    #0.01;
    held = '{`SHARED_COUNT(0, 0), `SHARED_COUNT(0, 1), `SHARED_COUNT(1, 0), `SHARED_COUNT(1, 1),
             `SHARED_COUNT(2, 0), `SHARED_COUNT(2, 1), `SHARED_COUNT(3, 0), `SHARED_COUNT(3, 1)};
    foreach (held[p])
      if (held[p] !== bench.shared_deposit_value)
        bench.fail($sformatf("deposit: pipe %0d counter register holds %h after release, not %h",
                             p, held[p], bench.shared_deposit_value));
    $display("DEPOSIT shared_count of pipes 0 to 7 set to %h", bench.shared_deposit_value);
    bench.shared_deposits_done++;
  end

endmodule
