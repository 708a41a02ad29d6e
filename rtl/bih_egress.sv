// Egress. Host requests and BIConflicts leave E5 in pipeline order, straight into the
// M2S Req output register when the queue is empty and a credit is there, else through
// a four-entry queue. NDR and DRS messages are checked against the valid bits in the
// cycle after their input registers and broadcast as completions and acks.
module bih_egress (
  input          clk,
  input          rst,
  input          scan_en,

  // M2S Req
  output         m2s_req_valid,
  output [87:0]  m2s_req_data,
  input          m2s_req_crd,

  // S2M NDR and DRS
  input          s2m_ndr_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [87:0]  s2m_ndr_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output         s2m_ndr_crd,
  input          s2m_drs_valid,
  input  [15:0]  s2m_drs_tag,
  output         s2m_drs_crd,
  output         credit_start,

  // messages leaving E5 and admission limits
  input          m5_valid,
  input  [45:0]  m5_addr,
  input  [3:0]   m5_opcode,
  input  [10:0]  m5_tag,
  input          m5_conflict,
  input          credit_take,
  input          a_busy,
  input          e4_busy,
  input          head_bisnp,
  input          a_bisnp_busy,
  input          e4_bisnp_busy,
  input  [3:0]   ctrl_reserve,
  output         read_credit_ok,
  output         write_credit_ok,
  output         slot_ok,

  // completions and acks
  output         drs_clear,
  output [10:0]  drs_index,
  output         ndr_clear,
  output [10:0]  ndr_index,
  input          drs_entry_valid,
  input          ndr_entry_valid,
  output         drs_cmp_valid,
  output         ndr_cmp_valid,
  output         ack_valid,
  output [6:0]   ack_id,

  // errors and counts
  output         err_drs_free,
  output [10:0]  err_drs_tag,
  output         err_ndr_free,
  output [10:0]  err_ndr_tag,
  output         err_ack_tag,
  output [6:0]   err_ack_value,
  output         err_req_crd,
  output         err_ndr_opcode,
  output [2:0]   err_opcode,
  output         cnt_conflict
);

  localparam int QUEUE_DEPTH = 4;
  localparam int REQ_CREDITS = 32;
  localparam int CREDIT_WAIT = 8;

  typedef struct packed {
    logic [10:0] tag;
    logic [3:0]  opcode;
    logic [45:0] addr;
  } request_t;

  //--------------------------------------------------------------------------
  // Credit counter and the free credits left for host requests
  // free = credits held - credits promised; a host request promises one as it is
  // granted stage A, a BIConflict as it leaves E5. It can go below zero, since
  // BIConflicts need only a credit at the queue head.
  logic              credit_in;
  logic [5:0]        credit_count;
  logic signed [7:0] free_count;
  logic signed [7:0] free_base;
  logic              credit_over;
  logic              credit_add;
  logic              send;

  always_ff @(posedge clk) begin
    credit_in <= m2s_req_crd;
  end

  assign credit_over = credit_in & (credit_count == 6'(REQ_CREDITS)) & ~send;
  assign credit_add = credit_in & ~credit_over;
  assign free_base = free_count + $signed({7'd0, credit_add}) - $signed({7'd0, m5_valid & m5_conflict});

  // The grant arrives late, so both results are ready before it selects.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count <= '0;
      free_count <= '0;
    end else begin
      credit_count <= credit_count + 6'(credit_add) - 6'(send);
      free_count <= credit_take ? free_base - 8'sd1 : free_base;
    end
  end

  // A BISnp between its FIFO read and its decision may still send a BIConflict, so the
  // check counts it as promised, and also a BIConflict in E5, which free_count takes
  // only as it leaves. Every term is a flop, which keeps the check clear of the grant.
  // Reads leave one credit above the reserve to writes, since a device may hold reads
  // until a BIRsp that waits for a write.
  logic [2:0] bisnp_promised;
  logic [4:0] read_floor;
  logic [4:0] write_floor;

  assign bisnp_promised = 3'(head_bisnp) + 3'(a_bisnp_busy) + 3'(e4_bisnp_busy) + 3'(m5_valid & m5_conflict);
  assign read_floor = 5'(ctrl_reserve) + 5'(bisnp_promised) + 5'd1;
  assign read_credit_ok = free_count > $signed({3'd0, read_floor});

  // Write reserve
  // Reads that a device holds keep the credits they took under an older reserve. A raised
  // reserve therefore reaches writes only in a cycle whose credits would admit a read
  // under it, so that writes keep the credit that the read check left them. A lowered
  // one applies from the next cycle.
  logic [3:0] write_reserve;
  logic [3:0] reserve_low;

  assign reserve_low = (ctrl_reserve < write_reserve) ? ctrl_reserve : write_reserve;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_reserve <= 4'd2;
    end else begin
      write_reserve <= read_credit_ok ? ctrl_reserve : reserve_low;
    end
  end

  assign write_floor = 5'(write_reserve) + 5'(bisnp_promised);
  assign write_credit_ok = free_count > $signed({3'd0, write_floor});

  //--------------------------------------------------------------------------
  // Queue and output register
  // Admission keeps room for everything from stage A on, so the queue never overflows.
  request_t   queue_data [QUEUE_DEPTH];
  logic [2:0] queue_count;
  logic [1:0] queue_write_ptr;
  logic [1:0] queue_read_ptr;
  logic       queue_empty;
  logic       enqueue;
  logic       dequeue;
  request_t   m5_request;
  request_t   send_request;
  request_t   out_request;
  logic       out_valid;
  logic       out_clk;

  assign m5_request = '{tag: m5_tag, opcode: m5_opcode, addr: m5_addr};
  assign queue_empty = queue_count == '0;
  assign send = (credit_count != '0) & (~queue_empty | m5_valid);
  assign dequeue = send & ~queue_empty;
  assign enqueue = m5_valid & ~(send & queue_empty);
  assign send_request = queue_empty ? m5_request : queue_data[queue_read_ptr];
  assign slot_ok = (queue_count + 3'(a_busy) + 3'(e4_busy) + 3'(m5_valid)) < 3'(QUEUE_DEPTH);

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic     entry_clk;
    request_t entry;

    bih_clock_gate u_gate (
      .clk(clk),
      .enable(m5_valid & (queue_write_ptr == 2'(i))),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= m5_request;
    end

    assign queue_data[i] = entry;
  end

  bih_clock_gate u_out_gate (
    .clk(clk),
    .enable(send),
    .scan_en(scan_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_request <= send_request;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
      out_valid <= 1'b0;
    end else begin
      queue_count <= queue_count + 3'(enqueue) - 3'(dequeue);
      queue_write_ptr <= queue_write_ptr + 2'(enqueue);
      queue_read_ptr <= queue_read_ptr + 2'(dequeue);
      out_valid <= send;
    end
  end

  assign m2s_req_valid = out_valid;
  assign m2s_req_data = {22'd0, 5'd0, out_request.tag, out_request.opcode, out_request.addr};

  //--------------------------------------------------------------------------
  // NDR and DRS input registers
  logic        ndr_in_valid;
  logic [2:0]  ndr_in_opcode;
  logic [15:0] ndr_in_tag;
  logic        drs_in_valid;
  logic [15:0] drs_in_tag;

  always_ff @(posedge clk) begin
    ndr_in_valid <= s2m_ndr_valid;
    ndr_in_opcode <= s2m_ndr_data[2:0];
    ndr_in_tag <= s2m_ndr_data[18:3];
    drs_in_valid <= s2m_drs_valid;
    drs_in_tag <= s2m_drs_tag;
  end

  // Checks in the cycle after the input registers
  // A tag with reserved bits set names no entry.
  logic ndr_completion;
  logic ndr_ack;
  logic ndr_bad_opcode;
  logic ack_tag_ok;

  assign ndr_completion = ndr_in_valid & (ndr_in_opcode <= 3'd2);
  assign ndr_ack = ndr_in_valid & (ndr_in_opcode == 3'd4);
  assign ndr_bad_opcode = ndr_in_valid & ~(ndr_in_opcode <= 3'd2) & ~(ndr_in_opcode == 3'd4);
  assign ack_tag_ok = ndr_in_tag[15:7] == '0;

  assign drs_clear = drs_in_valid & (drs_in_tag[15:11] == '0);
  assign drs_index = drs_in_tag[10:0];
  assign ndr_clear = ndr_completion & (ndr_in_tag[15:11] == '0);
  assign ndr_index = ndr_in_tag[10:0];
  assign drs_cmp_valid = drs_clear & drs_entry_valid;
  assign ndr_cmp_valid = ndr_clear & ndr_entry_valid;
  assign ack_valid = ndr_ack & ack_tag_ok;
  assign ack_id = ndr_in_tag[6:0];

  // Receive credits
  logic [3:0] wait_count;
  logic       wait_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
    end else if (~wait_done) begin
      wait_count <= wait_count + 4'd1;
    end
  end

  assign wait_done = wait_count == 4'(CREDIT_WAIT);
  assign credit_start = wait_count == 4'(CREDIT_WAIT - 1);

  bih_credit_return #(
    .INITIAL(8)
  ) u_ndr_credit (
    .clk(clk),
    .rst(rst),
    .start(credit_start),
    .taken(ndr_in_valid),
    .crd(s2m_ndr_crd)
  );

  bih_credit_return #(
    .INITIAL(8)
  ) u_drs_credit (
    .clk(clk),
    .rst(rst),
    .start(credit_start),
    .taken(drs_in_valid),
    .crd(s2m_drs_crd)
  );

  //--------------------------------------------------------------------------
  // Errors, one-cycle pulses with the value to capture
  logic       drs_free_q;
  logic       ndr_free_q;
  logic       ack_tag_q;
  logic       req_crd_q;
  logic       ndr_opcode_q;
  logic       conflict_q;
  logic [10:0] drs_tag_q;
  logic [10:0] ndr_tag_q;
  logic [2:0] opcode_q;
  logic       drs_tag_clk;
  logic       ndr_tag_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      drs_free_q <= 1'b0;
      ndr_free_q <= 1'b0;
      ack_tag_q <= 1'b0;
      req_crd_q <= 1'b0;
      ndr_opcode_q <= 1'b0;
      conflict_q <= 1'b0;
    end else begin
      drs_free_q <= drs_in_valid & ~drs_cmp_valid;
      ndr_free_q <= ndr_completion & ~ndr_cmp_valid;
      ack_tag_q <= ndr_ack & ~ack_tag_ok;
      req_crd_q <= credit_in & credit_over;
      ndr_opcode_q <= ndr_bad_opcode;
      conflict_q <= m5_valid & m5_conflict;
    end
  end

  // Tag and opcode of the last message, for the error capture
  bih_clock_gate u_drs_tag_gate (
    .clk(clk),
    .enable(drs_in_valid),
    .scan_en(scan_en),
    .gclk(drs_tag_clk)
  );

  bih_clock_gate u_ndr_tag_gate (
    .clk(clk),
    .enable(ndr_in_valid),
    .scan_en(scan_en),
    .gclk(ndr_tag_clk)
  );

  always_ff @(posedge drs_tag_clk) begin
    drs_tag_q <= drs_in_tag[10:0];
  end

  always_ff @(posedge ndr_tag_clk) begin
    ndr_tag_q <= ndr_in_tag[10:0];
    opcode_q <= ndr_in_opcode;
  end

  assign err_drs_free = drs_free_q;
  assign err_drs_tag = drs_tag_q;
  assign err_ndr_free = ndr_free_q;
  assign err_ndr_tag = ndr_tag_q;
  assign err_ack_tag = ack_tag_q;
  assign err_ack_value = ndr_tag_q[6:0];
  assign err_req_crd = req_crd_q;
  assign err_ndr_opcode = ndr_opcode_q;
  assign err_opcode = opcode_q;
  assign cnt_conflict = conflict_q;

endmodule
