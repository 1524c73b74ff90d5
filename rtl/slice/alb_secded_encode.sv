// Path-set half-row encoder
module alb_secded_encode (
  input  logic [55:0] data,
  output logic [63:0] codeword
);

  assign codeword = {alb_hsiao_pkg::check(data), data};

endmodule
