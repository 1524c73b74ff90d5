// Flow hash
module alb_hash (
  input  logic [11:0] source,
  input  logic [45:0] address,
  output logic [8:0]  bucket,
  output logic [8:0]  tag
);

  localparam logic [31:0] POLYNOMIAL = 32'h1EDC_6F41;

  logic [57:0] message;
  logic [31:0] crc;

  assign message = {source, address};

  // Shift in the message from its top bit; synthesis reduces the loop to an XOR tree.
  always_comb begin
    crc = '1;
    for (int i = 57; i >= 0; i--) begin
      if (crc[31] ^ message[i]) begin
        crc = {crc[30:0], 1'b0} ^ POLYNOMIAL;
      end else begin
        crc = {crc[30:0], 1'b0};
      end
    end
  end

  assign bucket = crc[8:0];
  assign tag = crc[17:9];

endmodule
