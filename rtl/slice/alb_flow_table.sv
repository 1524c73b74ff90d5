// Flow table
module alb_flow_table (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [15:0] now,

  // P2 read
  input  logic        read_valid,
  input  logic [6:0]  read_row,

  // P3 lane select
  input  logic [1:0]  read_lane,
  output logic        stored_valid,
  output logic [5:0]  stored_port,
  output logic [8:0]  stored_tag,
  output logic [15:0] stored_time,
  output logic [1:0]  stored_wraps,

  // P9 write from the decide register
  input  logic        write,
  input  logic [8:0]  write_bucket,
  input  logic [5:0]  write_state_port,
  input  logic [8:0]  write_tag,
  input  logic [15:0] write_timestamp,

  // sweep
  input  logic        sweep,
  input  logic [6:0]  sweep_row
);

  logic [63:0] entry_row;
  logic [63:0] time_row;
  logic [15:0] entry;
  logic [63:0] lane_mask;
  logic [63:0] write_mask;
  logic [6:0]  write_row;
  logic [63:0] entry_data;
  logic [63:0] time_data;
  logic        wrap;
  logic [1:0]  write_wraps;
  logic [1023:0] wraps;
  logic [7:0]  row_wraps;

  // Write the lane alone: replicate the data and mask the other lanes.
  assign lane_mask = {48'b0, 16'hFFFF} << (16 * write_bucket[1:0]);
  assign write_mask = sweep ? '1 : lane_mask;
  assign write_row = sweep ? sweep_row : write_bucket[8:2];
  assign entry_data = sweep ? '0 : {4{1'b1, write_state_port, write_tag}};
  assign time_data = sweep ? '0 : {4{write_timestamp}};

  alb_rf_128x64 u_entry (
    .clk  (clk),
    .ren  (read_valid),
    .raddr(read_row),
    .rdata(entry_row),
    .wen  (sweep | write),
    .waddr(write_row),
    .wdata(entry_data),
    .wmask(write_mask)
  );

  alb_rf_128x64 u_time (
    .clk  (clk),
    .ren  (read_valid),
    .raddr(read_row),
    .rdata(time_row),
    .wen  (sweep | write),
    .waddr(write_row),
    .wdata(time_data),
    .wmask(write_mask)
  );

  // The count wraps at the next edge.
  assign wrap = now == 16'hFFFF;

  // A timestamp of 0xFFFE or 0xFFFF is written with one wrap, at or before the write
  // edge; the write takes the place of that edge's count.
  assign write_wraps = {1'b0, write_timestamp[15:1] == 15'h7FFF};

  // Count the wraps of the cycle count since each bucket's timestamp, up to two, so that
  // a bucket idle for more than 65,535 cycles is known as such without a macro access.
  for (genvar group = 0; group < 32; group++) begin : g_wraps
    logic group_write;
    logic group_clock;

    assign group_write = write & (write_bucket[8:4] == group);

    alb_clock_gate u_gate (
      .clk    (clk),
      .en     (group_write | wrap),
      .scan_en(scan_en),
      .gclk   (group_clock)
    );

    for (genvar lane = 0; lane < 16; lane++) begin : g_bucket
      logic [1:0] count;

      always_ff @(posedge group_clock) begin
        if (group_write && write_bucket[3:0] == lane) begin
          count <= write_wraps;
        end else if (wrap) begin
          count <= {|count, ~|count};
        end
      end

      assign wraps[2*(16*group+lane) +: 2] = count;
    end
  end

  // read the row's wraps with the macros, so that both show the same writes
  always_ff @(posedge clk) begin
    if (read_valid) begin
      row_wraps <= wraps[8*read_row +: 8];
    end
  end

  // select the bucket's lane
  assign entry = entry_row[16*read_lane +: 16];
  assign stored_valid = entry[15];
  assign stored_port = entry[14:9];
  assign stored_tag = entry[8:0];
  assign stored_time = time_row[16*read_lane +: 16];
  assign stored_wraps = row_wraps[2*read_lane +: 2];

endmodule
