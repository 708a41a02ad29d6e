// Ingress. Host requests pass the input register, a three-entry skid and the hash
// stage into the port head, and BISnps pass the input register and the FIFO into a
// two-entry FIFO head, where each takes its snoop entry. Every cycle the arbiter moves
// one of them into stage A, alternating when both wait. Host requests leave the port
// head in order, and a write to an open line is attached to that line's snoop entry.
module bih_ingress #(
  parameter int ID_WIDTH = 7
) (
  input               clk,
  input               rst,
  input               scan_en,

  // host request port
  input               host_req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input        [95:0] host_req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output              host_req_ready,

  // BISnp port
  input               s2m_bisnp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input        [87:0] s2m_bisnp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output              s2m_bisnp_crd,
  input               credit_start,

  // snoop engine
  input               alloc_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input         [6:0] alloc_id,
  /* verilator lint_on UNUSEDSIGNAL */
  output              alloc,
  output              rec_valid,
  output        [6:0] rec_id,
  output       [45:0] rec_addr,
  output        [1:0] rec_opcode,
  output       [11:0] rec_bi_tag,
  output       [11:0] rec_bi_id,
  output        [7:0] rec_set,
  output       [45:0] host_addr,
  input               host_line_open,
  input         [6:0] host_line_id,
  output       [45:0] fifo_addr,
  output        [6:0] fifo_id,
  input               fifo_line_open,
  output              attach_valid,
  output        [6:0] attach_id,
  output        [1:0] attach_way,
  output        [5:0] held_write_valid,
  output      [275:0] held_write_addr,

  // free-way search in the tracker
  output        [7:0] hash_set,
  output              port_load,
  output        [7:0] port_set,
  input               cand_free,
  input         [1:0] cand_way,

  // admission limits from the egress
  input               host_credit_ok,
  input               slot_ok,
  output              head_bisnp,

  // stage A entry
  output              a_load,
  output              a_host,
  output              a_bisnp,
  output       [45:0] a_addr,
  output        [7:0] a_set,
  output        [1:0] a_way,
  output        [3:0] a_opcode,
  output       [11:0] a_req_id,
  output       [15:0] a_cmd_tag,
  output        [6:0] a_id,
  output              credit_take,

  output              cnt_bisnp,
  output              err_bisnp_over
);

  localparam int SKID_DEPTH = 3;
  localparam int FIFO_DEPTH = 32;

  function automatic logic [7:0] set_of(input logic [31:0] addr);
    return addr[7:0] ^ addr[15:8] ^ addr[23:16] ^ addr[31:24];
  endfunction

  // Host request fields: {cmd_tag, req_id, opcode, addr}
  typedef struct packed {
    logic [15:0] cmd_tag;
    logic [11:0] req_id;
    logic [3:0]  opcode;
    logic [45:0] addr;
  } host_request_t;

  //--------------------------------------------------------------------------
  // Host input register
  logic          host_in_valid;
  host_request_t host_in;

  always_ff @(posedge clk) begin
    host_in_valid <= host_req_valid;
    host_in <= host_req_data[77:0];
  end

  //--------------------------------------------------------------------------
  // Skid, hash stage and port head
  logic          skid_empty;
  logic          skid_full;
  logic [1:0]    skid_count;
  logic [1:0]    skid_write_ptr;
  logic [1:0]    skid_read_ptr;
  logic [SKID_DEPTH-1:0] skid_held;
  logic          skid_fill;
  logic          skid_push;
  logic          skid_pop;
  host_request_t skid_data [SKID_DEPTH];
  host_request_t skid_head;

  logic          hash_valid;
  logic          hash_free;
  logic          hash_from_input;
  logic          hash_load;
  host_request_t hash_source;
  host_request_t hash_req;
  logic [7:0]    hash_set_q;

  logic          port_valid;
  logic          port_free;
  logic          port_leave;
  host_request_t port_req;
  logic [7:0]    port_set_q;
  logic          port_write;

  logic          host_grant;
  logic          bisnp_grant;

  assign skid_empty = skid_count == 2'd0;
  assign skid_full = skid_count == 2'(SKID_DEPTH);

  // The read pointer never reaches 3, but its code exists, so the read is written to
  // give zero there rather than an index past the last entry.
  always_comb begin
    skid_head = '0;
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (skid_read_ptr == 2'(i)) begin
        skid_head = skid_data[i];
      end
    end
  end

  // Host stage moves; port_leave comes from the arbiter late in the cycle
  assign port_write = port_req.opcode[3];
  assign port_leave = host_grant;
  assign port_free = ~port_valid | port_leave;
  assign port_load = hash_valid & port_free;
  assign hash_free = ~hash_valid | port_load;
  assign hash_from_input = hash_free & skid_empty & host_in_valid;
  assign hash_load = (hash_free & ~skid_empty) | hash_from_input;
  assign skid_fill = host_in_valid & ~skid_full;
  assign skid_push = skid_fill & ~hash_from_input;
  assign skid_pop = hash_free & ~skid_empty;

  // Skid entries, written ahead of the push so the gate enable stays early
  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    logic          entry_clk;
    host_request_t entry;

    bih_clock_gate u_gate (
      .clk(clk),
      .enable(skid_fill & (skid_write_ptr == 2'(i))),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= host_in;
    end

    assign skid_data[i] = entry;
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

  // Occupied skid entries, for the held-write compare
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_held <= '0;
    end else begin
      for (int i = 0; i < SKID_DEPTH; i++) begin
        if (skid_push & (skid_write_ptr == 2'(i))) begin
          skid_held[i] <= 1'b1;
        end else if (skid_pop & (skid_read_ptr == 2'(i))) begin
          skid_held[i] <= 1'b0;
        end
      end
    end
  end

  // Hash stage
  logic hash_clk;

  assign hash_source = skid_empty ? host_in : skid_head;

  bih_clock_gate u_hash_gate (
    .clk(clk),
    .enable(hash_load),
    .scan_en(scan_en),
    .gclk(hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    hash_req <= hash_source;
    hash_set_q <= set_of(hash_source.addr[31:0]);
  end

  // Port head
  logic port_clk;

  bih_clock_gate u_port_gate (
    .clk(clk),
    .enable(port_load),
    .scan_en(scan_en),
    .gclk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_req <= hash_req;
    port_set_q <= hash_set_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hash_valid <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      hash_valid <= hash_load | (hash_valid & ~port_load);
      port_valid <= port_load | (port_valid & ~port_leave);
    end
  end

  // Writes held ahead of stage A: input register, skid, hash stage, port head.
  // A snoop response is compared with them, because the mesh reports a writeback
  // only while the port has not accepted it.
  assign held_write_valid[0] = host_in_valid & host_in.opcode[3];
  assign held_write_addr[45:0] = host_in.addr;

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid_held
    assign held_write_valid[1 + i] = skid_held[i] & skid_data[i].opcode[3];
    assign held_write_addr[46 * (1 + i) +: 46] = skid_data[i].addr;
  end

  assign held_write_valid[4] = hash_valid & hash_req.opcode[3];
  assign held_write_addr[46 * 4 +: 46] = hash_req.addr;
  assign held_write_valid[5] = port_valid & port_write;
  assign held_write_addr[46 * 5 +: 46] = port_req.addr;

  //--------------------------------------------------------------------------
  // Host candidate for stage A
  // A read goes whether or not its line is open. The line compare of the port head
  // only decides whether a write is attached.
  logic host_eligible;

  assign host_eligible = port_valid & cand_free & host_credit_ok & slot_ok;

  assign host_addr = port_req.addr;
  assign hash_set = hash_set_q;
  assign port_set = port_set_q;

  // Ready accounting
  // A ready cycle can still bring a request two edges later, so the skid and the
  // hash stage must hold everything promised by the last two ready cycles.
  logic       ready_out;
  logic       ready_last;
  logic [2:0] host_held;
  logic [2:0] host_promised;
  logic       ready_if_stay;
  logic       ready_if_leave;

  assign host_held = 3'(skid_count) + 3'(hash_valid) + 3'(skid_fill);
  assign host_promised = host_held + 3'(ready_out) + 3'(ready_last);
  assign ready_if_stay = host_promised <= 3'(SKID_DEPTH);
  assign ready_if_leave = host_promised <= 3'(SKID_DEPTH + 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_out <= 1'b0;
      ready_last <= 1'b0;
    end else begin
      ready_out <= port_load ? ready_if_leave : ready_if_stay;
      ready_last <= ready_out;
    end
  end

  assign host_req_ready = ready_out;

  //--------------------------------------------------------------------------
  // BISnp input register
  typedef struct packed {
    logic [11:0] bi_id;
    logic [11:0] bi_tag;
    logic [1:0]  opcode;
    logic [45:0] addr;
  } bisnp_t;

  logic   bisnp_in_valid;
  bisnp_t bisnp_in;

  always_ff @(posedge clk) begin
    bisnp_in_valid <= s2m_bisnp_valid;
    bisnp_in <= s2m_bisnp_data[71:0];
  end

  //--------------------------------------------------------------------------
  // FIFO: the register files, their read register, the next register and the head
  // The head and the next BISnp sit in flops, so the line compare at the head starts
  // from a register. An empty FIFO passes a BISnp straight to the next register (E1),
  // and it becomes the head as it takes its snoop entry (E2). Behind them the register
  // files are read whenever the read register and the next register hold at most one
  // BISnp, which needs no look at the arbiter.
  logic [5:0]  fifo_count;
  logic [4:0]  fifo_write_ptr;
  logic [4:0]  fifo_read_ptr;
  logic        fifo_full;
  logic        fifo_write;
  logic        fifo_push;
  logic        fifo_read;
  logic [45:0] fifo_addr_out;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] fifo_info_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        read_valid;
  bisnp_t      read_data;
  logic        next_valid;
  bisnp_t      next_data;
  logic        head_valid;
  bisnp_t      head;
  logic [ID_WIDTH-1:0] head_id;
  logic        head_blocked;
  logic        head_pop;
  logic        head_free;
  logic        head_load;
  logic        bypass;
  logic        next_from_read;
  logic        next_load;
  logic        bisnp_eligible;
  logic [7:0]  head_set;

  // Held ahead of the head; a BISnp on the input with all of them taken is an overflow.
  assign fifo_full = (fifo_count + 6'(read_valid) + 6'(next_valid)) == 6'(FIFO_DEPTH);
  assign fifo_write = bisnp_in_valid & ~fifo_full;

  // Address in one macro, {bi_id, bi_tag, opcode} in the other. Every BISnp on the
  // input is written, and the write pointer moves only for those that do not bypass.
  bih_regfile_32x46 u_fifo_addr (
    .clk(clk),
    .we(fifo_write),
    .waddr(fifo_write_ptr),
    .wdata(bisnp_in.addr),
    .re(fifo_read),
    .raddr(fifo_read_ptr),
    .rdata(fifo_addr_out)
  );

  bih_regfile_32x46 u_fifo_info (
    .clk(clk),
    .we(fifo_write),
    .waddr(fifo_write_ptr),
    .wdata({20'd0, bisnp_in.bi_id, bisnp_in.bi_tag, bisnp_in.opcode}),
    .re(fifo_read),
    .raddr(fifo_read_ptr),
    .rdata(fifo_info_out)
  );

  assign read_data = {fifo_info_out[25:0], fifo_addr_out};
  assign fifo_read = (fifo_count != '0) & ~(read_valid & next_valid);

  // Moves at the coming edge; head_pop comes from the arbiter and the line compare.
  assign head_pop = bisnp_grant & ~fifo_line_open;
  assign head_free = ~head_valid | head_pop;
  assign head_load = head_free & (next_valid | read_valid) & alloc_ready;
  assign next_from_read = read_valid & fifo_read & ~(head_load & ~next_valid);
  assign bypass = bisnp_in_valid & (fifo_count == '0) & ~read_valid & (~next_valid | head_load);
  assign next_load = next_from_read | bypass;
  assign fifo_push = fifo_write & ~bypass;
  assign head_set = set_of(head.addr[31:0]);

  logic next_clk;
  logic head_clk;

  bih_clock_gate u_next_gate (
    .clk(clk),
    .enable(next_load),
    .scan_en(scan_en),
    .gclk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_data <= next_from_read ? read_data : bisnp_in;
  end

  bih_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gclk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= next_valid ? next_data : read_data;
    head_id <= alloc_id[ID_WIDTH-1:0];
  end

  // A head whose line is open stays, and a new head is tried without waiting for its compare.
  assign bisnp_eligible = head_valid & ~head_blocked & slot_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= '0;
      fifo_write_ptr <= '0;
      fifo_read_ptr <= '0;
      read_valid <= 1'b0;
      next_valid <= 1'b0;
      head_valid <= 1'b0;
      head_blocked <= 1'b0;
    end else begin
      fifo_count <= fifo_count + 6'(fifo_push) - 6'(fifo_read);
      fifo_write_ptr <= fifo_write_ptr + 5'(fifo_push);
      fifo_read_ptr <= fifo_read_ptr + 5'(fifo_read);
      read_valid <= fifo_read | (read_valid & ~(head_load & ~next_valid));
      next_valid <= next_load | (next_valid & ~head_load);
      head_valid <= head_load | (head_valid & ~head_pop);
      head_blocked <= head_valid & fifo_line_open & ~head_pop;
    end
  end

  assign alloc = head_load;
  assign head_bisnp = head_valid;
  assign fifo_addr = head.addr;
  assign fifo_id = 7'(head_id);

  bih_credit_return #(
    .INITIAL(FIFO_DEPTH)
  ) u_bisnp_credit (
    .clk(clk),
    .rst(rst),
    .start(credit_start),
    .taken(head_load),
    .crd(s2m_bisnp_crd)
  );

  //--------------------------------------------------------------------------
  // Arbiter
  logic bisnp_first;

  assign bisnp_grant = bisnp_eligible & (~host_eligible | bisnp_first);
  assign host_grant = host_eligible & (~bisnp_eligible | ~bisnp_first);

  always_ff @(posedge clk) begin
    if (rst) begin
      bisnp_first <= 1'b0;
    end else if (bisnp_grant) begin
      bisnp_first <= 1'b0;
    end else if (host_grant) begin
      bisnp_first <= 1'b1;
    end
  end

  // Stage A entry
  assign a_load = bisnp_eligible | host_eligible;
  assign a_host = host_grant;
  assign a_bisnp = head_pop;
  assign a_addr = bisnp_grant ? head.addr : port_req.addr;
  assign a_set = bisnp_grant ? head_set : port_set_q;
  assign a_way = cand_way;
  assign a_opcode = port_req.opcode;
  assign a_req_id = port_req.req_id;
  assign a_cmd_tag = port_req.cmd_tag;
  assign a_id = 7'(head_id);

  // A host request takes its M2S Req credit as it is granted stage A.
  assign credit_take = host_grant;

  // Snoop record and attached writes
  assign rec_valid = head_pop;
  assign rec_id = 7'(head_id);
  assign rec_addr = head.addr;
  assign rec_opcode = head.opcode;
  assign rec_bi_tag = head.bi_tag;
  assign rec_bi_id = head.bi_id;
  assign rec_set = head_set;

  assign attach_valid = host_grant & port_write & host_line_open;
  assign attach_id = host_line_id;
  assign attach_way = cand_way;

  //--------------------------------------------------------------------------
  // Count and overflow error
  logic bisnp_taken;
  logic bisnp_over;

  always_ff @(posedge clk) begin
    if (rst) begin
      bisnp_taken <= 1'b0;
      bisnp_over <= 1'b0;
    end else begin
      bisnp_taken <= fifo_write;
      bisnp_over <= bisnp_in_valid & fifo_full;
    end
  end

  assign cnt_bisnp = bisnp_taken;
  assign err_bisnp_over = bisnp_over;

endmodule
