// Scan shift through every chain
`timescale 1ns / 10ps

module alb_scan_tb;

  `include "scan_setup.svh"

  localparam real HALF_PERIOD_NS = 5.0;
  localparam int CYCLES = PATTERN_BITS + MAX_LENGTH;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_en = 1'b1;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire [SCAN_WIDTH-1:0] scan_out;

  `include "scan_dut.svh"

  // both clocks at 10 ns, hclk a quarter period behind
  always #(HALF_PERIOD_NS) clk = ~clk;

  initial begin
    #(HALF_PERIOD_NS / 2);
    forever #(HALF_PERIOD_NS) hclk = ~hclk;
  end

  bit sent[CHAINS][CYCLES];
  int checked[CHAINS];
  int mismatches[CHAINS];
  int first_mismatch[CHAINS];
  logic seen[CHAINS][CYCLES];

  // Shift one chain: drive a bit at each falling edge and, once the chain
  // is full, compare what comes out with the bit sent LENGTH edges before.
  task automatic shift_chain(int chain);
    bit expected;
    logic observed;
    first_mismatch[chain] = -1;
    for (int edge_count = 0; edge_count < CYCLES; edge_count++) begin
      sent[chain][edge_count] = $urandom;
    end
    scan_in[IN_BIT[chain]] = sent[chain][0];
    for (int edge_count = 1; edge_count <= CYCLES; edge_count++) begin
      if (ON_HCLK[chain]) begin
        @(negedge hclk);
      end else begin
        @(negedge clk);
      end
      observed = scan_out[OUT_BIT[chain]];
      seen[chain][edge_count - 1] = observed;
      if (edge_count >= LENGTH[chain] && edge_count - LENGTH[chain] < PATTERN_BITS) begin
        expected = sent[chain][edge_count - LENGTH[chain]] ^ INVERTS[chain];
        checked[chain]++;
        if (observed !== expected) begin
          mismatches[chain]++;
          if (first_mismatch[chain] < 0) begin
            first_mismatch[chain] = edge_count;
          end
        end
      end
      if (edge_count < CYCLES) begin
        scan_in[IN_BIT[chain]] = sent[chain][edge_count];
      end
    end
  endtask

  // Find the delay and polarity at which a failing chain's output does match
  function automatic string best_match(int chain);
    int best_errors = CYCLES;
    int best_delay = -1;
    bit best_inverts = 0;
    for (int delay = 0; delay <= MAX_LENGTH + 8 && delay < CYCLES; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        int errors = 0;
        for (int edge_count = delay; edge_count < delay + PATTERN_BITS && edge_count <= CYCLES; edge_count++) begin
          if (edge_count > 0 && seen[chain][edge_count - 1] !== (sent[chain][edge_count - delay] ^ polarity[0])) begin
            errors++;
          end
        end
        if (errors < best_errors) begin
          best_errors = errors;
          best_delay = delay;
          best_inverts = polarity[0];
        end
      end
    end
    return $sformatf("closest fit: %0d flops, %s, %0d bits wrong", best_delay,
                     best_inverts ? "inverting" : "true", best_errors);
  endfunction

  initial begin
    int failed;
    failed = 0;
    $display("scan shift: %0d chains, longest %0d flops, %0d pattern bits, %0d cycles at 10 ns",
             CHAINS, MAX_LENGTH, PATTERN_BITS, CYCLES);
    fork
      for (int progress = 500; progress < CYCLES; progress += 500) begin
        #(2 * HALF_PERIOD_NS * 500);
        $display("shifted %0d of %0d cycles", progress, CYCLES);
      end
    join_none
    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        shift_chain(index);
      join_none
    end
    wait fork;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && checked[chain] == PATTERN_BITS) begin
        $display("chain %0d: scan_in[%0d] -> scan_out[%0d], %0d flops, %s, %0d bits checked, all correct",
                 chain, IN_BIT[chain], OUT_BIT[chain], LENGTH[chain],
                 INVERTS[chain] ? "inverting" : "true", checked[chain]);
      end else begin
        failed++;
        $error("chain %0d: scan_in[%0d] -> scan_out[%0d], %0d flops, %s: %0d of %0d bits wrong, first at edge %0d; %s",
               chain, IN_BIT[chain], OUT_BIT[chain], LENGTH[chain], INVERTS[chain] ? "inverting" : "true",
               mismatches[chain], checked[chain], first_mismatch[chain], best_match(chain));
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d of %0d chains do not shift", failed, CHAINS);
    end
    $finish;
  end

endmodule
