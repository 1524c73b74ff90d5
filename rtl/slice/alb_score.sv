// Candidate scoring
module alb_score (
  input  logic [111:0] candidates,
  input  logic [511:0] levels,
  input  logic [3:0]   tag,
  output logic [207:0] keys,
  output logic [63:0]  port_mask,
  output logic [3:0]   fallback_index,
  output logic         any_valid
);

  logic [15:0]  valid;
  logic [5:0]   port [16];
  logic [15:0]  rotated;
  logic [3:0]   offset;

  // split the candidates
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      valid[c] = candidates[7*c+6];
      port[c] = candidates[7*c +: 6];
    end
  end

  // Look up each candidate's level; the key {not valid, level, index XOR tag} is unique in a group.
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      keys[13*c +: 13] = {~valid[c], levels[8*port[c] +: 8], 4'(c) ^ tag};
    end
  end

  // collect the valid ports
  always_comb begin
    port_mask = '0;
    for (int c = 0; c < 16; c++) begin
      port_mask = port_mask | ({63'b0, valid[c]} << port[c]);
    end
  end

  // find the first valid candidate from the tag on
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      rotated[i] = valid[4'(i) + tag];
    end
    offset = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (rotated[i]) begin
        offset = 4'(i);
      end
    end
  end

  assign fallback_index = tag + offset;
  assign any_valid = |valid;

endmodule
