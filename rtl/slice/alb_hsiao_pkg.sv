// Path-set code columns
package alb_hsiao_pkg;

  // Give data bit j the j-th weight-3 byte in increasing order as its column.
  function automatic logic [55:0][7:0] columns();
    logic [7:0] value;
    int weight;
    int found;
    columns = '0;
    found = 0;
    for (int candidate = 0; candidate < 256; candidate++) begin
      value = 8'(candidate);
      weight = 0;
      for (int b = 0; b < 8; b++) begin
        weight = weight + int'(value[b]);
      end
      if (weight == 3) begin
        columns[found] = value;
        found = found + 1;
      end
    end
  endfunction

  localparam logic [55:0][7:0] COLUMN = columns();

  // List for each check bit the data bits that feed it.
  function automatic logic [7:0][55:0] rows();
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 56; j++) begin
        rows[i][j] = COLUMN[j][i];
      end
    end
  endfunction

  localparam logic [7:0][55:0] ROW = rows();

  // Return the check bits of 56 data bits, each as one balanced XOR tree.
  function automatic logic [7:0] check(input logic [55:0] data);
    for (int i = 0; i < 8; i++) begin
      check[i] = ^(data & ROW[i]);
    end
  endfunction

endpackage
