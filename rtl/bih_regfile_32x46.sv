// Two-port 32x46 register file wrapper, both ports on one clock
module bih_regfile_32x46 (
  input         clk,
  input         we,
  input  [4:0]  waddr,
  input  [45:0] wdata,
  input         re,
  input  [4:0]  raddr,
  output [45:0] rdata
);

  // Whole-word writes only
  fakeregfile_32x46 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (re),
    .wdata_in  (wdata),
    .waddr_in  (waddr),
    .wen_in    (we),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule
