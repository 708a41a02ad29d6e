// Data path pass-through, fixed latency of two cycles
module bih_passthru (
  input          clk,
  input  [575:0] d,
  output [575:0] q
);

  // Ungated and without reset because the format has no qualifier bit
  logic [575:0] entry_stage;
  logic [575:0] exit_stage;

  always_ff @(posedge clk) begin
    entry_stage <= d;
    exit_stage  <= entry_stage;
  end

  assign q = exit_stage;

endmodule
