// Pipelined count of the tracker entries in use, three register stages
module bih_usage_count (
  input           clk,
  input  [1023:0] in_use,
  input           spare_in_use,
  output [10:0]   count
);

  // Groups of 16 entries, then sums of eight groups, then the total
  logic [63:0][4:0] group_count;
  logic             spare_count;
  logic [7:0][7:0]  block_count;
  logic [10:0]      total_count;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 64; g++) begin
      group_count[g] <= 5'($countones(in_use[16*g +: 16]));
    end
    spare_count <= spare_in_use;
  end

  // The spare is added into the first block, which stays below 256.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      block_count[b] <= 8'(group_count[8*b]) + 8'(group_count[8*b+1]) + 8'(group_count[8*b+2]) + 8'(group_count[8*b+3])
                      + 8'(group_count[8*b+4]) + 8'(group_count[8*b+5]) + 8'(group_count[8*b+6]) + 8'(group_count[8*b+7])
                      + ((b == 0) ? 8'(spare_count) : 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    total_count <= 11'(block_count[0]) + 11'(block_count[1]) + 11'(block_count[2]) + 11'(block_count[3])
                 + 11'(block_count[4]) + 11'(block_count[5]) + 11'(block_count[6]) + 11'(block_count[7]);
  end

  assign count = total_count;

endmodule
