// Pipelined count of the tracker entries in use, three register stages. Each stage
// is clocked only in the cycle after its inputs changed: the tracker names the set
// groups it updates, and flops carry that one stage down each cycle. The load flops
// have no reset, because the tracker's reset opens every group and so flushes the
// pipeline to zero.
module bih_usage_count (
  input           clk,
  input           scan_en,
  input  [1023:0] in_use,
  input           spare_in_use,
  input  [15:0]   group_load,
  output [10:0]   count
);

  // Groups of 16 entries, then sums of eight groups, then the total
  logic [63:0][4:0] group_count;
  logic             spare_count;
  logic [7:0][7:0]  block_count;
  logic [10:0]      total_count;

  // loads of the coming edge, by stage
  logic [15:0] group_changed;
  logic [7:0]  block_load;
  logic [7:0]  block_changed;
  logic        total_changed;

  always_ff @(posedge clk) begin
    group_changed <= group_load;
    spare_count <= spare_in_use;
    block_changed <= block_load;
    total_changed <= |block_changed;
  end

  for (genvar k = 0; k < 16; k++) begin : g_group
    logic           group_clk;
    logic [3:0][4:0] counts;

    bih_clock_gate u_group_gate (
      .clk(clk),
      .enable(group_changed[k]),
      .scan_en(scan_en),
      .gclk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int g = 0; g < 4; g++) begin
        counts[g] <= 5'($countones(in_use[16*(4*k+g) +: 16]));
      end
    end

    assign group_count[4*k +: 4] = counts;
  end

  // The spare is added into the first block, which stays below 256.
  for (genvar b = 0; b < 8; b++) begin : g_block
    logic       block_clk;
    logic [7:0] sum;

    assign block_load[b] = (|group_changed[2*b +: 2]) | ((b == 0) & (spare_in_use ^ spare_count));

    bih_clock_gate u_block_gate (
      .clk(clk),
      .enable(block_changed[b]),
      .scan_en(scan_en),
      .gclk(block_clk)
    );

    always_ff @(posedge block_clk) begin
      sum <= 8'(group_count[8*b]) + 8'(group_count[8*b+1]) + 8'(group_count[8*b+2]) + 8'(group_count[8*b+3])
          + 8'(group_count[8*b+4]) + 8'(group_count[8*b+5]) + 8'(group_count[8*b+6]) + 8'(group_count[8*b+7])
          + ((b == 0) ? 8'(spare_count) : 8'd0);
    end

    assign block_count[b] = sum;
  end

  logic total_clk;

  bih_clock_gate u_total_gate (
    .clk(clk),
    .enable(total_changed),
    .scan_en(scan_en),
    .gclk(total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_count <= 11'(block_count[0]) + 11'(block_count[1]) + 11'(block_count[2]) + 11'(block_count[3])
                 + 11'(block_count[4]) + 11'(block_count[5]) + 11'(block_count[6]) + 11'(block_count[7]);
  end

  assign count = total_count;

`ifndef SYNTHESIS
  // A closed gate must never hide a change of the stage's inputs. Each stage is
  // checked from its first load on, since the flops start unknown.
  logic [7:0][7:0] block_sum;
  logic [10:0]     total_sum;
  logic [15:0]     group_armed;
  logic [7:0]      block_armed;
  logic            total_armed;

  initial begin
    group_armed = '0;
    block_armed = '0;
    total_armed = 1'b0;
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      block_sum[b] = 8'(group_count[8*b]) + 8'(group_count[8*b+1]) + 8'(group_count[8*b+2]) + 8'(group_count[8*b+3])
                   + 8'(group_count[8*b+4]) + 8'(group_count[8*b+5]) + 8'(group_count[8*b+6]) + 8'(group_count[8*b+7])
                   + ((b == 0) ? 8'(spare_count) : 8'd0);
    end
    total_sum = 11'(block_count[0]) + 11'(block_count[1]) + 11'(block_count[2]) + 11'(block_count[3])
              + 11'(block_count[4]) + 11'(block_count[5]) + 11'(block_count[6]) + 11'(block_count[7]);
  end

  always @(posedge clk) begin
    group_armed <= group_armed | group_changed;
    block_armed <= block_armed | (block_changed & {8{&group_armed}});
    total_armed <= total_armed | (total_changed & (&block_armed));
  end

  for (genvar g = 0; g < 64; g++) begin : g_group_check
    assert property (@(posedge clk) (group_armed[g / 4] && group_changed[g / 4] !== 1'b1)
                     |-> (5'($countones(in_use[16*g +: 16])) === group_count[g]))
      else $error("entry count of group %0d is stale behind a closed clock gate", g);
  end

  for (genvar b = 0; b < 8; b++) begin : g_block_check
    assert property (@(posedge clk) (block_armed[b] && block_changed[b] !== 1'b1) |-> (block_sum[b] === block_count[b]))
      else $error("entry count of block %0d is stale behind a closed clock gate", b);
  end

  assert property (@(posedge clk) (total_armed && total_changed !== 1'b1) |-> (total_sum === total_count))
    else $error("entry count total is stale behind a closed clock gate");
`endif

endmodule
