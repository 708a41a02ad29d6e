// Reset synchronizer, asserted and released on clk
module bih_reset_sync (
  input  clk,
  input  rst_n_pin,
  output rst
);

  logic stage1;
  logic stage2;

  // The pin feeds stage1 directly, so the inversion sits after the chain.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
  end

  assign rst = ~stage2;

endmodule
