// Decision reference functions
package alb_ref_pkg;

  // Loop bounds held in variables, so the simulator keeps these loops rolled
  int message_bits = 58;
  int data_bits = 56;
  int half_candidates = 8;
  int candidate_count = 16;

  typedef struct packed {
    logic       valid;
    logic [5:0] port;
  } candidate_t;

  typedef struct packed {
    logic [55:0] data;
    logic        corrected;
    logic        uncorrectable;
  } decoded_t;

  // Path set of one group as a lookup sees it
  typedef struct packed {
    candidate_t [15:0] candidates;
    logic              corrected;
    logic              uncorrectable;
    logic [63:0]       port_mask;
  } path_set_t;

  // Bucket state of the flow table
  typedef struct packed {
    logic        valid;
    logic [5:0]  port;
    logic [8:0]  tag;
    logic [15:0] stamp;
  } bucket_t;

  // Result of one decision
  typedef struct packed {
    logic       error;
    logic [5:0] port;
    logic [8:0] group;
  } decision_t;

  // Header fields
  function automatic logic [8:0] header_group(input logic [95:0] header);
    return header[8:0];
  endfunction

  function automatic logic [11:0] header_source(input logic [95:0] header);
    return header[23:12];
  endfunction

  function automatic logic [45:0] header_address(input logic [95:0] header);
    return header[69:24];
  endfunction

  function automatic logic [3:0] header_class(input logic [95:0] header);
    return header[73:70];
  endfunction

  function automatic logic [95:0] make_header(input logic [11:0] destination, input logic [11:0] source,
                                               input logic [45:0] address, input logic [3:0] message_class,
                                               input logic [21:0] reserved);
    return {reserved, message_class, address, source, destination};
  endfunction

  // CRC-32C over {source, address}, most significant bit first
  function automatic logic [31:0] flow_crc(input logic [11:0] source, input logic [45:0] address);
    logic [57:0] message;
    logic [31:0] crc;
    logic        feedback;
    message = {source, address};
    crc = 32'hFFFF_FFFF;
    for (int i = message_bits - 1; i >= 0; i--) begin
      feedback = crc[31] ^ message[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ 32'h1EDC_6F41;
    end
    return crc;
  endfunction

  function automatic logic [8:0] header_bucket(input logic [95:0] header);
    logic [31:0] crc;
    crc = flow_crc(header_source(header), header_address(header));
    return crc[8:0];
  endfunction

  function automatic logic [8:0] header_tag(input logic [95:0] header);
    logic [31:0] crc;
    crc = flow_crc(header_source(header), header_address(header));
    return crc[17:9];
  endfunction

  // Hsiao column of data bit j: the j-th weight-3 byte in increasing order
  logic [7:0] columns [56];
  bit         columns_ready = 1'b0;

  function automatic void build_columns();
    int count;
    count = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value[7:0]) == 3) begin
        columns[count] = value[7:0];
        count++;
      end
    end
    columns_ready = 1'b1;
  endfunction

  function automatic logic [7:0] hsiao_column(input int index);
    if (!columns_ready)
      build_columns();
    return columns[index];
  endfunction

  function automatic logic [7:0] check_bits(input logic [55:0] data);
    logic [7:0] check;
    check = '0;
    for (int j = 0; j < data_bits; j++)
      if (data[j])
        check ^= hsiao_column(j);
    return check;
  endfunction

  function automatic logic [63:0] secded_encode(input logic [55:0] data);
    return {check_bits(data), data};
  endfunction

  function automatic decoded_t secded_decode(input logic [63:0] word);
    decoded_t   result;
    logic [7:0] syndrome;
    result.data = word[55:0];
    result.corrected = 1'b0;
    result.uncorrectable = 1'b0;
    syndrome = word[63:56] ^ check_bits(word[55:0]);
    if (syndrome == 8'h00) begin
      return result;
    end
    if ($countones(syndrome) == 1) begin
      result.corrected = 1'b1;
      return result;
    end
    if ($countones(syndrome) == 3) begin
      for (int j = 0; j < data_bits; j++)
        if (hsiao_column(j) == syndrome)
          result.data[j] = ~result.data[j];
      result.corrected = 1'b1;
      return result;
    end
    result.uncorrectable = 1'b1;
    return result;
  endfunction

  // Pack eight staged candidate bytes into a half-row's data bits
  function automatic logic [55:0] half_row_data(input logic [63:0] staged);
    logic [55:0] data;
    for (int i = 0; i < half_candidates; i++)
      data[7*i +: 7] = {staged[8*i + 7], staged[8*i +: 6]};
    return data;
  endfunction

  // Turn two stored codewords into the path set that a lookup uses
  function automatic path_set_t decode_path_set(input logic [63:0] word0, input logic [63:0] word1);
    path_set_t set;
    decoded_t  half0;
    decoded_t  half1;
    half0 = secded_decode(word0);
    half1 = secded_decode(word1);
    set.corrected = half0.corrected | half1.corrected;
    set.uncorrectable = half0.uncorrectable | half1.uncorrectable;
    set.port_mask = '0;
    for (int i = 0; i < half_candidates; i++) begin
      set.candidates[i] = candidate_t'(half0.data[7*i +: 7]);
      set.candidates[i + 8] = candidate_t'(half1.data[7*i +: 7]);
    end
    for (int c = 0; c < candidate_count; c++)
      if (set.candidates[c].valid)
        set.port_mask[set.candidates[c].port] = 1'b1;
    if (set.uncorrectable)
      set.port_mask = '0;
    return set;
  endfunction

  // Filter step of one port
  function automatic logic [15:0] filter_step(input logic [15:0] average, input logic [7:0] occupancy,
                                             input int shift);
    int difference;
    difference = (int'(occupancy) <<< 8) - int'(average);
    return 16'(int'(average) + (difference >>> shift));
  endfunction

  function automatic logic [7:0] quantize(input logic [15:0] average, input int shift, input logic [7:0] maximum);
    logic [7:0] level;
    level = average[15:8] >> shift;
    return (level > maximum) ? maximum : level;
  endfunction

  // Least-loaded candidate: lowest {not valid, level}, ties to lowest index XOR tag
  function automatic int least_loaded(input path_set_t set, input logic [511:0] levels, input logic [3:0] tag_low);
    logic [12:0] key;
    logic [12:0] best_key;
    int          best;
    best = 0;
    best_key = '1;
    for (int c = 0; c < candidate_count; c++) begin
      key = {~set.candidates[c].valid, levels[8*set.candidates[c].port +: 8], 4'(c) ^ tag_low};
      if (key < best_key) begin
        best_key = key;
        best = c;
      end
    end
    return best;
  endfunction

  function automatic int fallback_index(input path_set_t set, input logic [3:0] tag_low);
    int index;
    for (int step = 0; step < candidate_count; step++) begin
      index = (int'(tag_low) + step) % 16;
      if (set.candidates[index].valid)
        return index;
    end
    return -1;
  endfunction

endpackage
