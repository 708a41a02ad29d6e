// Lowest-index request of a vector, as a one-hot grant and an index
module bih_snoop_pick #(
  parameter WIDTH = 64
) (
  input        [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,
  output logic             any,
  output       [6:0]       index
);

  // Groups of eight keep the search two short levels deep instead of one long chain.
  localparam int GROUPS = (WIDTH + 7) / 8;

  logic [GROUPS*8-1:0] padded;
  logic [GROUPS*8-1:0] group_grant;
  logic [GROUPS-1:0]   group_any;
  logic [GROUPS-1:0]   group_first;

  always_comb begin
    padded = '0;
    padded[WIDTH-1:0] = request;
  end

  // lowest request of each group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |padded[g*8 +: 8];
      for (int j = 0; j < 8; j++) begin
        group_grant[g*8+j] = padded[g*8+j] & ~|(padded[g*8 +: 8] & ((8'd1 << j) - 8'd1));
      end
    end
  end

  // lowest group with a request
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = group_any[g] & ~|(group_any & GROUPS'((16'd1 << g) - 16'd1));
    end
  end

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      grant[i] = group_grant[i] & group_first[i/8];
    end
    any = |group_any;
  end

  bih_snoop_index #(
    .WIDTH(WIDTH)
  ) u_index (
    .onehot(grant),
    .index(index)
  );

endmodule
