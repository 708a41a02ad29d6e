// Ingress. Host requests pass the input register and split by kind into a read queue
// and a write queue, each a skid, a hash stage and a head. BISnps pass the input
// register and the FIFO into a two-entry FIFO head, where each takes its snoop entry.
// Every cycle the arbiter moves one head into stage A, alternating BISnps with host
// requests and reads with writes. A read waits while an earlier write to its line is
// still in the write queue, and a write to an open line is attached to that line's
// snoop entry.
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
  output              host_req_rd_ready,
  output              host_req_wr_ready,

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
  output              rec_head_valid,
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
  output              write_head_valid,
  output        [6:0] attach_id,
  output        [2:0] attach_way,
  output        [5:0] held_write_valid,
  output      [275:0] held_write_addr,

  // free-way search in the tracker, read head first
  output   [1:0][7:0] hash_set,
  output        [1:0] port_load,
  output   [1:0][7:0] port_set,
  input         [1:0] cand_free,
  input    [1:0][1:0] cand_way,
  input               spare_free,

  // admission limits from the egress
  input               read_credit_ok,
  input               write_credit_ok,
  input               slot_ok,
  output              head_bisnp,

  // stage A entry
  output              a_load,
  output              a_host,
  output              a_bisnp,
  output       [45:0] a_addr,
  output        [7:0] a_set,
  output        [2:0] a_way,
  output        [3:0] a_opcode,
  output       [11:0] a_req_id,
  output       [15:0] a_cmd_tag,
  output        [6:0] a_id,
  output              credit_take,

  output              cnt_bisnp,
  output              err_bisnp_over
);

  localparam int FIFO_DEPTH = 32;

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
  logic          host_in_write;
  logic [7:0]    host_in_set;

  always_ff @(posedge clk) begin
    host_in_valid <= host_req_valid;
    host_in <= host_req_data[77:0];
  end

  assign host_in_write = host_in.opcode[3];

  // The set is hashed once here, a cycle ahead of the hash stage that registers it.
  bih_set_hash u_host_hash (
    .line(host_in.addr),
    .set(host_in_set)
  );

  //--------------------------------------------------------------------------
  // Read and write queues
  logic          rd_leave;
  logic [45:0]   rd_hash_addr;
  logic          rd_head_load;
  logic          rd_head_valid;
  host_request_t rd_head_req;
  logic [7:0]    rd_head_set;
  logic          rd_hash_valid;
  logic [2:0]    rd_skid_held;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [137:0]  rd_skid_addr;
  logic [8:0]    rd_skid_ahead;
  logic [2:0]    rd_hash_ahead;
  logic [2:0]    rd_head_ahead;
  /* verilator lint_on UNUSEDSIGNAL */

  logic          wr_leave;
  logic [2:0]    wr_skid_held;
  logic [137:0]  wr_skid_addr;
  logic          wr_hash_valid;
  logic [45:0]   wr_hash_addr;
  logic          wr_head_load;
  logic          wr_head_valid;
  host_request_t wr_head_req;
  logic [7:0]    wr_head_set;
  logic [2:0]    reads_queued;
  logic [8:0]    wr_skid_ahead;
  logic [2:0]    wr_hash_ahead;
  logic [2:0]    wr_head_ahead;

  bih_host_queue u_read_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(host_in_valid & ~host_in_write),
    .in_req(host_in),
    .in_set(host_in_set),
    .leave(rd_leave),
    .ready(host_req_rd_ready),
    .in_ahead(3'd0),
    .ahead_leave(1'b0),
    .skid_ahead(rd_skid_ahead),
    .hash_ahead(rd_hash_ahead),
    .head_ahead(rd_head_ahead),
    .skid_held(rd_skid_held),
    .skid_addr(rd_skid_addr),
    .hash_valid(rd_hash_valid),
    .hash_addr(rd_hash_addr),
    .hash_set(hash_set[0]),
    .head_load(rd_head_load),
    .head_valid(rd_head_valid),
    .head_req(rd_head_req),
    .head_set(rd_head_set)
  );

  bih_host_queue #(
    .COUNT_AHEAD(1'b1)
  ) u_write_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(host_in_valid & host_in_write),
    .in_req(host_in),
    .in_set(host_in_set),
    .leave(wr_leave),
    .ready(host_req_wr_ready),
    .in_ahead(reads_queued),
    .ahead_leave(rd_leave),
    .skid_ahead(wr_skid_ahead),
    .hash_ahead(wr_hash_ahead),
    .head_ahead(wr_head_ahead),
    .skid_held(wr_skid_held),
    .skid_addr(wr_skid_addr),
    .hash_valid(wr_hash_valid),
    .hash_addr(wr_hash_addr),
    .hash_set(hash_set[1]),
    .head_load(wr_head_load),
    .head_valid(wr_head_valid),
    .head_req(wr_head_req),
    .head_set(wr_head_set)
  );

  assign port_load = {wr_head_load, rd_head_load};
  assign port_set = {wr_head_set, rd_head_set};

  // Writes held ahead of stage A: input register, write skid, hash stage and head.
  // A snoop response is compared with them, because the mesh no longer reports a
  // writeback that the port took before the response.
  assign held_write_valid = {wr_head_valid, wr_hash_valid, wr_skid_held, host_in_valid & host_in_write};
  assign held_write_addr = {wr_head_req.addr, wr_hash_addr, wr_skid_addr, host_in.addr};

  // Read behind a write to its line
  // Every write that came before a read is in the write queue or past it by the
  // time the read reaches the hash stage. Each queued write counts the reads that
  // were received ahead of it and are still queued, so only a write at a count of
  // zero holds the read at the head, and at most one (the head's read) the read at
  // the hash stage. Later writes of the line never hold a read. The flag is
  // registered for the read that will be at the head, from the writes queued now,
  // so a write leaving in this cycle still holds the read for one cycle.
  logic [4:0]  queued_write_valid;
  logic [45:0] queued_write_addr [5];
  logic [2:0]  queued_write_ahead [5];
  logic        rd_hash_behind;
  logic        rd_head_behind;
  logic        rd_blocked;

  assign reads_queued = 3'(rd_skid_held[0]) + 3'(rd_skid_held[1]) + 3'(rd_skid_held[2]) + 3'(rd_hash_valid) + 3'(rd_head_valid);

  assign queued_write_valid = {wr_head_valid, wr_hash_valid, wr_skid_held};
  assign queued_write_addr[0] = wr_skid_addr[45:0];
  assign queued_write_addr[1] = wr_skid_addr[91:46];
  assign queued_write_addr[2] = wr_skid_addr[137:92];
  assign queued_write_addr[3] = wr_hash_addr;
  assign queued_write_addr[4] = wr_head_req.addr;
  assign queued_write_ahead[0] = wr_skid_ahead[2:0];
  assign queued_write_ahead[1] = wr_skid_ahead[5:3];
  assign queued_write_ahead[2] = wr_skid_ahead[8:6];
  assign queued_write_ahead[3] = wr_hash_ahead;
  assign queued_write_ahead[4] = wr_head_ahead;

  always_comb begin
    rd_hash_behind = 1'b0;
    rd_head_behind = 1'b0;
    for (int i = 0; i < 5; i++) begin
      rd_hash_behind = rd_hash_behind | (queued_write_valid[i] & (queued_write_addr[i] == rd_hash_addr)
                                         & (queued_write_ahead[i] <= 3'(rd_head_valid)));
      rd_head_behind = rd_head_behind | (queued_write_valid[i] & (queued_write_addr[i] == rd_head_req.addr)
                                         & (queued_write_ahead[i] == 3'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_blocked <= 1'b0;
    end else begin
      rd_blocked <= rd_head_load ? rd_hash_behind : rd_head_behind;
    end
  end

  //--------------------------------------------------------------------------
  // Host candidates for stage A
  // A read goes whether or not its line is open and never takes the spare entry.
  // The line compare of the write head only decides whether it is attached.
  logic rd_eligible;
  logic wr_eligible;
  logic host_eligible;
  logic host_grant;
  logic bisnp_grant;

  assign rd_eligible = rd_head_valid & cand_free[0] & read_credit_ok & slot_ok & ~rd_blocked;
  assign wr_eligible = wr_head_valid & (cand_free[1] | spare_free) & write_credit_ok & slot_ok;
  assign host_eligible = rd_eligible | wr_eligible;

  assign host_addr = wr_head_req.addr;

  //--------------------------------------------------------------------------
  // BISnp input register
  typedef struct packed {
    logic [11:0] bi_id;
    logic [11:0] bi_tag;
    logic [1:0]  opcode;
    logic [45:0] addr;
  } bisnp_t;

  logic       bisnp_in_valid;
  bisnp_t     bisnp_in;
  logic [7:0] bisnp_in_set;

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
  logic [7:0]  read_set;
  logic        next_valid;
  bisnp_t      next_data;
  logic [7:0]  next_set;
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

  // Address in one macro, {set, bi_id, bi_tag, opcode} in the other. Every BISnp on
  // the input is written, and the write pointer moves only for those that do not
  // bypass. The set is hashed as the BISnp is written, which keeps it out of the
  // arbitration cycle.
  bih_set_hash u_bisnp_hash (
    .line(bisnp_in.addr),
    .set(bisnp_in_set)
  );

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
    .wdata({12'd0, bisnp_in_set, bisnp_in.bi_id, bisnp_in.bi_tag, bisnp_in.opcode}),
    .re(fifo_read),
    .raddr(fifo_read_ptr),
    .rdata(fifo_info_out)
  );

  assign read_data = {fifo_info_out[25:0], fifo_addr_out};
  assign read_set = fifo_info_out[33:26];
  assign fifo_read = (fifo_count != '0) & ~(read_valid & next_valid);

  // Moves at the coming edge; head_pop comes from the arbiter and the line compare.
  assign head_pop = bisnp_grant & ~fifo_line_open;
  assign head_free = ~head_valid | head_pop;
  assign head_load = head_free & (next_valid | read_valid) & alloc_ready;
  assign next_from_read = read_valid & fifo_read & ~(head_load & ~next_valid);
  assign bypass = bisnp_in_valid & (fifo_count == '0) & ~read_valid & (~next_valid | head_load);
  assign next_load = next_from_read | bypass;
  assign fifo_push = fifo_write & ~bypass;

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
    next_set <= next_from_read ? read_set : bisnp_in_set;
  end

  bih_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gclk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= next_valid ? next_data : read_data;
    head_set <= next_valid ? next_set : read_set;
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
  logic          bisnp_first;
  logic          write_first;
  host_request_t host_req;
  logic [7:0]    host_set;
  logic [2:0]    host_way;

  assign bisnp_grant = bisnp_eligible & (~host_eligible | bisnp_first);
  assign host_grant = host_eligible & (~bisnp_eligible | ~bisnp_first);
  assign wr_leave = host_grant & wr_eligible & (~rd_eligible | write_first);
  assign rd_leave = host_grant & rd_eligible & (~wr_eligible | ~write_first);

  always_ff @(posedge clk) begin
    if (rst) begin
      bisnp_first <= 1'b0;
    end else if (bisnp_grant) begin
      bisnp_first <= 1'b0;
    end else if (host_grant) begin
      bisnp_first <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_first <= 1'b0;
    end else if (wr_leave) begin
      write_first <= 1'b0;
    end else if (rd_leave) begin
      write_first <= 1'b1;
    end
  end

  // A write takes the spare entry (way 4) only when its set has no free way.
  assign host_req = wr_leave ? wr_head_req : rd_head_req;
  assign host_set = wr_leave ? wr_head_set : rd_head_set;
  assign host_way = wr_leave ? (cand_free[1] ? {1'b0, cand_way[1]} : 3'd4) : {1'b0, cand_way[0]};

  // Stage A entry
  assign a_load = bisnp_eligible | host_eligible;
  assign a_host = host_grant;
  assign a_bisnp = head_pop;
  assign a_addr = bisnp_grant ? head.addr : host_req.addr;
  assign a_set = bisnp_grant ? head_set : host_set;
  assign a_way = host_way;
  assign a_opcode = host_req.opcode;
  assign a_req_id = host_req.req_id;
  assign a_cmd_tag = host_req.cmd_tag;
  assign a_id = 7'(head_id);

  // A host request takes its M2S Req credit as it is granted stage A.
  assign credit_take = host_grant;

  // Snoop record and attached writes
  assign rec_valid = head_pop;
  assign rec_head_valid = head_valid;
  assign rec_id = 7'(head_id);
  assign rec_addr = head.addr;
  assign rec_opcode = head.opcode;
  assign rec_bi_tag = head.bi_tag;
  assign rec_bi_id = head.bi_id;
  assign rec_set = head_set;

  assign attach_valid = wr_leave & host_line_open;
  assign write_head_valid = wr_head_valid;
  assign attach_id = host_line_id;
  assign attach_way = host_way;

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
