// Candidate scoring
module alb_score (
  input  logic [111:0] candidates,
  input  logic [511:0] levels,
  input  logic [63:0]  disabled,
  input  logic [3:0]   tag,
  output logic [207:0] keys,
  output logic [63:0]  port_mask,
  output logic         any_valid
);

  logic [15:0]  valid;
  logic [5:0]   port [16];
  logic [63:0]  valid_ports;

  // split the candidates
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      valid[c] = candidates[7*c+6];
      port[c] = candidates[7*c +: 6];
    end
  end

  // Look up each candidate's level; the key {not valid, level, index XOR tag} is unique in a group.
  // A disabled port's level is 0xFF and every enabled level is at most 0xFE, so a disabled
  // candidate already scores after every enabled one and its valid bit is left as read.
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      keys[13*c +: 13] = {~valid[c], levels[8*port[c] +: 8], 4'(c) ^ tag};
    end
  end

  // collect the valid ports
  always_comb begin
    valid_ports = '0;
    for (int c = 0; c < 16; c++) begin
      valid_ports = valid_ports | ({63'b0, valid[c]} << port[c]);
    end
  end

  // drop the disabled ports from the group
  assign port_mask = valid_ports & ~disabled;
  assign any_valid = |port_mask;

endmodule
