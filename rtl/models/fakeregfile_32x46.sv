// Behavioural model of the fakeregfile_32x46 macro, pins as in its LEF
module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input        [4:0]  raddr_in,
  input               ren_in,
  input        [45:0] wdata_in,
  input        [4:0]  waddr_in,
  input               wen_in,
  input        [45:0] wmask_in,
  input               rclk,
  input               wclk
);

  logic [45:0] memory [0:31];

  // Write port, bit mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port, old word when both ports hit one entry at one edge
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
