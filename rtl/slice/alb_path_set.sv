// Path-set table
module alb_path_set (
  input  logic         clk,

  // P2 requests
  input  logic         lookup_valid,
  input  logic [7:0]   lookup_row,
  input  logic         sweep,
  input  logic [7:0]   sweep_row,
  input  logic         commit_read,
  input  logic         commit_write,
  input  logic [8:0]   commit_group,
  input  logic [127:0] staged,
  input  logic [127:0] flip,

  // P3 half-row select
  input  logic         read_half,
  output logic [63:0]  codeword0,
  output logic [63:0]  codeword1
);

  logic [55:0]  staged_data [2];
  logic [63:0]  staged_code [2];
  logic [63:0]  new_half [2];
  logic [127:0] read_row [2];
  logic [127:0] write_row [2];
  logic         enable;
  logic         write;
  logic [7:0]   row;

  // Arrange the staged candidates as codeword data: PS_DATA byte {valid, -, port} becomes {valid, port}.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int i = 0; i < 8; i++) begin
        staged_data[m][7*i +: 7] = {staged[64*m + 8*i + 7], staged[64*m + 8*i +: 6]};
      end
    end
  end

  // encode and inject
  for (genvar m = 0; m < 2; m++) begin : g_half
    alb_secded_encode u_encode (
      .data    (staged_data[m]),
      .codeword(staged_code[m])
    );

    assign new_half[m] = staged_code[m] ^ flip[64*m +: 64];
  end

  // The write slot merges the row read in the slot before, straight from the macro output.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (sweep) begin
        write_row[m] = '0;
      end else if (commit_group[0]) begin
        write_row[m] = {new_half[m], read_row[m][63:0]};
      end else begin
        write_row[m] = {read_row[m][127:64], new_half[m]};
      end
    end
  end

  // arbitrate the macro port
  assign enable = lookup_valid | sweep | commit_read | commit_write;
  assign write = sweep | commit_write;

  always_comb begin
    if (sweep) begin
      row = sweep_row;
    end else if (commit_read | commit_write) begin
      row = commit_group[8:1];
    end else begin
      row = lookup_row;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    alb_sram_256x128 u_sram (
      .clk  (clk),
      .ce   (enable),
      .we   (write),
      .addr (row),
      .wdata(write_row[m]),
      .rdata(read_row[m])
    );
  end

  // select the group's half
  assign codeword0 = read_half ? read_row[0][127:64] : read_row[0][63:0];
  assign codeword1 = read_half ? read_row[1][127:64] : read_row[1][63:0];

endmodule
