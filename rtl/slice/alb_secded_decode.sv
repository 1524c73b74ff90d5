// Path-set half-row decoder
module alb_secded_decode (
  input  logic [63:0] codeword,
  output logic [55:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [7:0]  syndrome;
  logic [55:0] data_hit;
  logic        check_hit;

  // form the syndrome
  assign syndrome = codeword[63:56] ^ alb_hsiao_pkg::check(codeword[55:0]);

  // find the data bit in error
  always_comb begin
    for (int j = 0; j < 56; j++) begin
      data_hit[j] = syndrome == alb_hsiao_pkg::COLUMN[j];
    end
  end

  // find a check bit in error
  always_comb begin
    check_hit = 1'b0;
    for (int i = 0; i < 8; i++) begin
      check_hit = check_hit | (syndrome == 8'(1 << i));
    end
  end

  assign data = codeword[55:0] ^ data_hit;
  assign corrected = check_hit | (|data_hit);
  assign uncorrectable = (syndrome != 8'h00) & ~corrected;

endmodule
