// Flow hash
module alb_hash (
  input  logic [11:0] source,
  input  logic [45:0] address,
  output logic [8:0]  bucket,
  output logic [8:0]  tag
);

  localparam logic [31:0] POLYNOMIAL = 32'h1EDC_6F41;

  // Run the CRC bit by bit from all ones; the message's top bit goes in first.
  function automatic logic [31:0] crc(input logic [57:0] message);
    crc = '1;
    for (int i = 57; i >= 0; i--) begin
      if (crc[31] ^ message[i]) begin
        crc = {crc[30:0], 1'b0} ^ POLYNOMIAL;
      end else begin
        crc = {crc[30:0], 1'b0};
      end
    end
  endfunction

  localparam logic [31:0] BASE = crc('0);

  // List for each used CRC bit the message bits that feed it; the CRC is affine in the message.
  function automatic logic [17:0][57:0] taps();
    logic [31:0] unit;
    for (int i = 0; i < 58; i++) begin
      unit = crc(58'(1) << i) ^ BASE;
      for (int k = 0; k < 18; k++) begin
        taps[k][i] = unit[k];
      end
    end
  endfunction

  localparam logic [17:0][57:0] TAPS = taps();

  logic [57:0] message;
  logic [17:0] hash;

  assign message = {source, address};

  // Reduce each used CRC bit as one balanced XOR tree.
  always_comb begin
    for (int k = 0; k < 18; k++) begin
      hash[k] = BASE[k] ^ (^(message & TAPS[k]));
    end
  end

  assign bucket = hash[8:0];
  assign tag = hash[17:9];

endmodule
