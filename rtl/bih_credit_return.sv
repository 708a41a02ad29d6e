// Receive credit return: the initial credits from the start pulse on, then one per message taken
module bih_credit_return #(
  parameter int INITIAL = 8
) (
  input  clk,
  input  rst,
  input  start,
  input  taken,
  output crd
);

  localparam int WIDTH = $clog2(INITIAL + 2) + 1;

  logic [WIDTH-1:0] owed;
  logic [WIDTH-1:0] owed_added;
  logic [WIDTH-1:0] owed_returned;
  logic             crd_out;

  // A message taken in a cycle pays for that cycle's credit, so taken only selects.
  assign owed_added = owed + (start ? WIDTH'(INITIAL) : '0);
  assign owed_returned = owed_added - WIDTH'((owed != '0) | start);

  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= '0;
      crd_out <= 1'b0;
    end else begin
      owed <= taken ? owed_added : owed_returned;
      crd_out <= (owed != '0) | start | taken;
    end
  end

  assign crd = crd_out;

endmodule
