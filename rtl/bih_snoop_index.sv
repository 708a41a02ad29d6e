// One-hot vector to its 7-bit index
module bih_snoop_index #(
  parameter WIDTH = 64
) (
  input        [WIDTH-1:0] onehot,
  output logic [6:0]       index
);

  logic [WIDTH-1:0] bit_mask [7];

  always_comb begin
    for (int b = 0; b < 7; b++) begin
      for (int i = 0; i < WIDTH; i++) begin
        bit_mask[b][i] = ((i >> b) & 1) == 1;
      end
      index[b] = |(onehot & bit_mask[b]);
    end
  end

endmodule
