// One kind of host request behind the shared input register: a three-entry skid,
// the hash stage and the head that arbitrates for stage A. The set comes with the
// request from the input register. Ready is kept for the requests that the last two
// ready cycles may still bring. With COUNT_AHEAD each entry also counts the requests
// of the other queue that were received ahead of it and are still queued.
module bih_host_queue #(
  parameter bit COUNT_AHEAD = 1'b0
) (
  input                clk,
  input                rst,
  input                scan_en,

  input                in_valid,
  input        [77:0]  in_req,
  input         [7:0]  in_set,
  input                leave,
  output               ready,

  // other queue: its requests ahead of the one coming in, and its head leaving
  /* verilator lint_off UNUSEDSIGNAL */
  input         [2:0]  in_ahead,
  input                ahead_leave,
  /* verilator lint_on UNUSEDSIGNAL */
  output         [8:0] skid_ahead,
  output         [2:0] hash_ahead,
  output         [2:0] head_ahead,

  output         [2:0] skid_held,
  output       [137:0] skid_addr,
  output               hash_valid,
  output       [45:0]  hash_addr,
  output         [7:0] hash_set,
  output               head_load,
  output               head_valid,
  output       [77:0]  head_req,
  output         [7:0] head_set
);

  localparam int SKID_DEPTH = 3;

  //--------------------------------------------------------------------------
  // Skid, hash stage and head
  logic        skid_empty;
  logic        skid_full;
  logic [1:0]  skid_count;
  logic [1:0]  skid_write_ptr;
  logic [1:0]  skid_read_ptr;
  logic [SKID_DEPTH-1:0] skid_taken;
  logic        skid_fill;
  logic        skid_push;
  logic        skid_pop;
  logic [77:0] skid_data [SKID_DEPTH];
  logic [7:0]  skid_set [SKID_DEPTH];
  logic [77:0] skid_head;
  logic [7:0]  skid_head_set;

  logic        hash_valid_q;
  logic        hash_free;
  logic        hash_from_input;
  logic        hash_load;
  logic [77:0] hash_source;
  logic [77:0] hash_req_q;
  logic [7:0]  hash_set_q;

  logic        head_valid_q;
  logic        head_free;
  logic [77:0] head_req_q;
  logic [7:0]  head_set_q;

  assign skid_empty = skid_count == 2'd0;
  assign skid_full = skid_count == 2'(SKID_DEPTH);

  // The read pointer never reaches 3, but its code exists, so the read is written to
  // give zero there rather than an index past the last entry.
  always_comb begin
    skid_head = '0;
    skid_head_set = '0;
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (skid_read_ptr == 2'(i)) begin
        skid_head = skid_data[i];
        skid_head_set = skid_set[i];
      end
    end
  end

  // Stage moves; leave comes from the arbiter late in the cycle
  assign head_free = ~head_valid_q | leave;
  assign head_load = hash_valid_q & head_free;
  assign hash_free = ~hash_valid_q | head_load;
  assign hash_from_input = hash_free & skid_empty & in_valid;
  assign hash_load = (hash_free & ~skid_empty) | hash_from_input;
  assign skid_fill = in_valid & ~skid_full;
  assign skid_push = skid_fill & ~hash_from_input;
  assign skid_pop = hash_free & ~skid_empty;

  // Skid entries, written ahead of the push so the gate enable stays early
  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    logic        entry_clk;
    logic [77:0] entry;
    logic [7:0]  entry_set;

    bih_clock_gate u_gate (
      .clk(clk),
      .enable(skid_fill & (skid_write_ptr == 2'(i))),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= in_req;
      entry_set <= in_set;
    end

    assign skid_data[i] = entry;
    assign skid_set[i] = entry_set;
    assign skid_addr[46 * i +: 46] = entry[45:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
      skid_write_ptr <= '0;
      skid_read_ptr <= '0;
    end else begin
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      if (skid_push) begin
        skid_write_ptr <= (skid_write_ptr == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_write_ptr + 2'd1;
      end
      if (skid_pop) begin
        skid_read_ptr <= (skid_read_ptr == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_read_ptr + 2'd1;
      end
    end
  end

  // Occupied skid entries
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_taken <= '0;
    end else begin
      for (int i = 0; i < SKID_DEPTH; i++) begin
        if (skid_push & (skid_write_ptr == 2'(i))) begin
          skid_taken[i] <= 1'b1;
        end else if (skid_pop & (skid_read_ptr == 2'(i))) begin
          skid_taken[i] <= 1'b0;
        end
      end
    end
  end

  assign skid_held = skid_taken;

  // Hash stage
  logic hash_clk;

  assign hash_source = skid_empty ? in_req : skid_head;

  bih_clock_gate u_hash_gate (
    .clk(clk),
    .enable(hash_load),
    .scan_en(scan_en),
    .gclk(hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    hash_req_q <= hash_source;
    hash_set_q <= skid_empty ? in_set : skid_head_set;
  end

  // Head
  logic head_clk;

  bih_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gclk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_req_q <= hash_req_q;
    head_set_q <= hash_set_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hash_valid_q <= 1'b0;
      head_valid_q <= 1'b0;
    end else begin
      hash_valid_q <= hash_load | (hash_valid_q & ~head_load);
      head_valid_q <= head_load | (head_valid_q & ~leave);
    end
  end

  // Requests of the other queue ahead of each entry. Every count drops by one
  // as the other head leaves, because that head is the oldest of its queue.
  // We take that leave from a register and apply it a cycle late, on the count
  // read out, so the late arbiter grant drives one flop here. A new entry
  // therefore starts from the other queue's count before the edge.
  if (COUNT_AHEAD) begin : g_ahead
    logic       ahead_left;
    logic [2:0] skid_ahead_count [SKID_DEPTH];
    logic [2:0] hash_ahead_count;
    logic [2:0] head_ahead_count;
    logic [2:0] skid_ahead_now [SKID_DEPTH];
    logic [2:0] skid_head_ahead_now;
    logic [2:0] hash_ahead_now;
    logic [2:0] head_ahead_now;

    function automatic logic [2:0] after_leave(logic [2:0] count, logic left);
      return count - 3'(left & (count != 3'd0));
    endfunction

    always_comb begin
      skid_head_ahead_now = '0;
      for (int i = 0; i < SKID_DEPTH; i++) begin
        skid_ahead_now[i] = after_leave(skid_ahead_count[i], ahead_left);
        if (skid_read_ptr == 2'(i)) begin
          skid_head_ahead_now = skid_ahead_now[i];
        end
      end
    end

    assign hash_ahead_now = after_leave(hash_ahead_count, ahead_left);
    assign head_ahead_now = after_leave(head_ahead_count, ahead_left);

    always_ff @(posedge clk) begin
      if (rst) begin
        ahead_left <= 1'b0;
        for (int i = 0; i < SKID_DEPTH; i++) begin
          skid_ahead_count[i] <= '0;
        end
        hash_ahead_count <= '0;
        head_ahead_count <= '0;
      end else begin
        ahead_left <= ahead_leave;
        for (int i = 0; i < SKID_DEPTH; i++) begin
          skid_ahead_count[i] <= (skid_fill & (skid_write_ptr == 2'(i))) ? in_ahead : skid_ahead_now[i];
        end
        if (hash_load) begin
          hash_ahead_count <= skid_empty ? in_ahead : skid_head_ahead_now;
        end else begin
          hash_ahead_count <= hash_ahead_now;
        end
        head_ahead_count <= head_load ? hash_ahead_now : head_ahead_now;
      end
    end

    for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid_out
      assign skid_ahead[3 * i +: 3] = skid_ahead_now[i];
    end
    assign hash_ahead = hash_ahead_now;
    assign head_ahead = head_ahead_now;
  end else begin : g_no_ahead
    assign skid_ahead = '0;
    assign hash_ahead = '0;
    assign head_ahead = '0;
  end

  assign hash_valid = hash_valid_q;
  assign hash_addr = hash_req_q[45:0];
  assign hash_set = hash_set_q;
  assign head_valid = head_valid_q;
  assign head_req = head_req_q;
  assign head_set = head_set_q;

  //--------------------------------------------------------------------------
  // Ready accounting
  // A ready cycle can still bring a request two edges later, so the skid and the
  // hash stage must hold everything promised by the last two ready cycles.
  logic       ready_out;
  logic       ready_last;
  logic [2:0] held;
  logic [2:0] promised;
  logic       ready_if_stay;
  logic       ready_if_leave;

  assign held = 3'(skid_count) + 3'(hash_valid_q) + 3'(skid_fill);
  assign promised = held + 3'(ready_out) + 3'(ready_last);
  assign ready_if_stay = promised <= 3'(SKID_DEPTH);
  assign ready_if_leave = promised <= 3'(SKID_DEPTH + 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_out <= 1'b0;
      ready_last <= 1'b0;
    end else begin
      ready_out <= head_load ? ready_if_leave : ready_if_stay;
      ready_last <= ready_out;
    end
  end

  assign ready = ready_out;

endmodule
