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
  logic [WIDTH-1:0] owed_total;
  logic             return_now;
  logic             crd_out;

  assign owed_total = owed + (start ? WIDTH'(INITIAL) : '0) + WIDTH'(taken);
  assign return_now = owed_total != '0;

  // one credit per cycle at most
  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= '0;
      crd_out <= 1'b0;
    end else begin
      owed <= owed_total - WIDTH'(return_now);
      crd_out <= return_now;
    end
  end

  assign crd = crd_out;

endmodule
