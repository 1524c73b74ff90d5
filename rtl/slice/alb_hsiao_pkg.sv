// Path-set code columns
package alb_hsiao_pkg;

  // Return the column of data bit index: the index-th weight-3 byte in increasing order.
  function automatic logic [7:0] column(input int index);
    logic [7:0] value;
    int weight;
    int found;
    column = 8'h00;
    found = 0;
    for (int candidate = 0; candidate < 256; candidate++) begin
      value = 8'(candidate);
      weight = 0;
      for (int b = 0; b < 8; b++) begin
        weight = weight + int'(value[b]);
      end
      if (weight == 3) begin
        if (found == index) begin
          column = value;
        end
        found = found + 1;
      end
    end
  endfunction

  // Return the check bits of 56 data bits.
  function automatic logic [7:0] check(input logic [55:0] data);
    check = 8'h00;
    for (int j = 0; j < 56; j++) begin
      if (data[j]) begin
        check = check ^ column(j);
      end
    end
  endfunction

endpackage
