// Conflict table: one row per snoop entry with the payloads of the four ways of its set
module bih_conflict (
  input          clk,
  input          write,
  input  [6:0]   write_row,
  input  [127:0] write_payload,
  input          read,
  input  [6:0]   read_row,
  input  [1:0]   read_way,
  output [11:0]  read_req_id
);

  // Way payload is {cmd_tag[15:0], req_id[11:0], opcode[3:0]}, way 0 in bits 31:0.
  logic [6:0]   row;
  logic [1:0]   way;
  logic [63:0]  low_data;
  logic [63:0]  high_data;
  logic [127:0] payload;

  // one port, a write goes first
  assign row = write ? write_row : read_row;

  // ways 0 and 1
  bih_sram_128x64 u_low (
    .clk(clk),
    .ce(write | read),
    .we(write),
    .addr(row),
    .wdata(write_payload[63:0]),
    .rdata(low_data)
  );

  // ways 2 and 3
  bih_sram_128x64 u_high (
    .clk(clk),
    .ce(write | read),
    .we(write),
    .addr(row),
    .wdata(write_payload[127:64]),
    .rdata(high_data)
  );

  always_ff @(posedge clk) begin
    if (read) begin
      way <= read_way;
    end
  end

  // requester ID of the selected way, valid in the cycle after the read
  assign payload = {high_data, low_data};
  assign read_req_id = payload[{way, 5'd4} +: 12];

endmodule
