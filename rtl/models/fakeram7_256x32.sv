// Behavioural model of the fakeram7_256x32 macro, pins as in its LEF
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input        [7:0]  addr_in,
  input               we_in,
  input        [31:0] wd_in,
  input               clk,
  input               ce_in
);

  logic [31:0] memory [0:255];

  // Read data changes only on a read and holds through writes and idle cycles
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
