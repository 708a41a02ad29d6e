// Tracker set of a line: the line address as a polynomial over GF(2), modulo
// x^8 + x^4 + x^3 + x + 1
module bih_set_hash (
  input        [45:0] line,
  output logic [7:0]  set
);

  localparam logic [8:0] POLY = 9'h11B;

  logic [45:0] rest;

  always_comb begin
    rest = line;
    for (int i = 45; i >= 8; i--) begin
      if (rest[i]) begin
        rest[i -: 9] = rest[i -: 9] ^ POLY;
      end
    end
    set = rest[7:0];
  end

endmodule
