// Lower of two candidates
module alb_min_select (
  input  logic [12:0] first_key,
  input  logic [5:0]  first_port,
  input  logic [12:0] second_key,
  input  logic [5:0]  second_port,
  output logic [12:0] key,
  output logic [5:0]  port
);

  logic first_lower;

  assign first_lower = first_key < second_key;
  assign key = first_lower ? first_key : second_key;
  assign port = first_lower ? first_port : second_port;

endmodule
