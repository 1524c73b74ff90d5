// Fallback candidate
module alb_fallback (
  input  logic [207:0] keys,
  input  logic [95:0]  ports,
  input  logic [3:0]   tag,
  output logic [5:0]   port
);

  logic [15:0] usable;
  logic [31:0] from_tag;
  logic [31:0] lowest;
  logic [15:0] first;

  // A candidate is usable when it is valid and its level is not the disabled code 0xFF.
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      usable[c] = ~keys[13*c+12] & ~&keys[13*c+4 +: 8];
    end
  end

  // Take the lowest usable candidate at or after the tag in two copies of the list,
  // so that the search wraps without a rotator.
  assign from_tag = {usable, usable} & ({32{1'b1}} << tag);
  assign lowest = from_tag & (~from_tag + 32'd1);
  assign first = lowest[15:0] | lowest[31:16];

  // select its port
  always_comb begin
    port = '0;
    for (int c = 0; c < 16; c++) begin
      port = port | (ports[6*c +: 6] & {6{first[c]}});
    end
  end

endmodule
