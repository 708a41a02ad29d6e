// Rotating pick: the lowest request within ahead, else the lowest request, as a one-hot grant and an index
module bih_snoop_pick #(
  parameter WIDTH = 64
) (
  input        [WIDTH-1:0] request,
  input        [WIDTH-1:0] ahead,
  output logic [WIDTH-1:0] grant,
  output logic             any,
  output       [6:0]       index
);

  // Groups of eight keep each search two short levels deep instead of one long chain.
  // Both searches run side by side, so the rotation costs one mux after them.
  localparam int GROUPS = (WIDTH + 7) / 8;

  logic [1:0][GROUPS*8-1:0] padded;
  logic [1:0][GROUPS*8-1:0] group_grant;
  logic [1:0][GROUPS-1:0]   group_any;
  logic [1:0][GROUPS-1:0]   group_first;
  logic [1:0][WIDTH-1:0]    lowest;
  logic                     ahead_any;

  always_comb begin
    padded = '0;
    padded[0][WIDTH-1:0] = request;
    padded[1][WIDTH-1:0] = request & ahead;
  end

  // lowest request of each group
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_any[s][g] = |padded[s][g*8 +: 8];
        for (int j = 0; j < 8; j++) begin
          group_grant[s][g*8+j] = padded[s][g*8+j] & ~|(padded[s][g*8 +: 8] & ((8'd1 << j) - 8'd1));
        end
      end
    end
  end

  // lowest group with a request
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_first[s][g] = group_any[s][g] & ~|(group_any[s] & GROUPS'((16'd1 << g) - 16'd1));
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < WIDTH; i++) begin
        lowest[s][i] = group_grant[s][i] & group_first[s][i/8];
      end
    end
  end

  assign ahead_any = |group_any[1];
  assign any = |group_any[0];
  assign grant = ahead_any ? lowest[1] : lowest[0];

  bih_snoop_index #(
    .WIDTH(WIDTH)
  ) u_index (
    .onehot(grant),
    .index(index)
  );

endmodule
