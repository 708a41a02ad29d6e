// Behavioural model of the PDK's ICGx1_ASAP7_75t_R clock gate
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  logic enable_latched;

  // Transparent while CLK is low and closed at its rising edge, so a flop
  // on GCLK sees the enable that was set up before that edge.
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
