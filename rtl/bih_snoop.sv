// Snoop engine. Every BISnp holds one entry from its FIFO read to its BIRsp, and the
// entry keeps its record, hit entries (four ways and the spare), completion order and
// attached writes in flops, so that host addresses, completions and acks are matched
// against all entries in one cycle. A miss takes the snoop port in its decision cycle
// unless another entry already waits for it, a hit waits for its ack (and for its
// conflict table row when entries completed first), and the BIRsp leaves two cycles
// after the snoop response is sampled, once every write attached to the entry has
// completed. Entries are reserved, snooped, read from the table and answered in turn
// by index, so that none of them waits without bound.
module bih_snoop #(parameter ENTRIES = 64) (
  input clk, input rst, input scan_en,

  // allocation at the FIFO read (E2)
  output        alloc_ready,      // an entry is free this cycle (already excludes an entry allocated at the previous edge)
  output [6:0]  alloc_id,         // next free entry in turn, valid with alloc_ready
  input         alloc,            // the pipeline reserves alloc_id at the next edge (only when alloc_ready)

  // record, written when the BISnp enters stage A (E3); from then on the entry's line counts as open
  input         rec_valid,
  input         rec_head_valid,   // a BISnp waits at the FIFO output register (rec_valid needs it)
  input  [6:0]  rec_id,
  input  [45:0] rec_addr,
  input  [1:0]  rec_opcode,       // BISnp opcode
  input  [11:0] rec_bi_tag,
  input  [11:0] rec_bi_id,
  input  [7:0]  rec_set,

  // same-line compares, combinational, against every entry recorded and not yet released
  input  [45:0] host_addr,        // host request arbitrating for stage A
  output        host_line_open,
  output [6:0]  host_line_id,     // the matching entry (at most one, see the two-BISnp rule)
  input  [45:0] fifo_addr,        // BISnp at the FIFO output register
  input  [6:0]  fifo_id,          // its own entry, excluded from the compare
  output        fifo_line_open,

  // write attached to an open BISnp, when the write enters stage A
  input         attach_valid,
  input         write_head_valid, // a write waits at the write head (attach_valid needs it)
  input  [6:0]  attach_id,
  input  [2:0]  attach_way,       // way, or 4 for the spare

  // host writes accepted at the port and not yet in stage A (ingress flops)
  input  [5:0]   held_write_valid,
  input  [275:0] held_write_addr,

  // decision (registered at E5, presented in the cycle after E5)
  input         dec_valid,
  input  [6:0]  dec_id,
  input  [4:0]  dec_hit,          // ways collided, spare as way 4 (0 = miss)
  input  [4:0]  dec_first,        // hit ways whose completion arrived between the read and the decision (completion first)
  input  [4:0]  dec_write,        // hit ways holding a write whose completion has not arrived
  input  [127:0] dec_payload,     // the four ways' payloads read at E4, way 0 in [31:0]
  input  [11:0] spare_req_id,     // requester ID held by the spare entry

  // completions and acks, in the cycle after their input registers
  input         drs_clear,        // a DRS completion (of any entry)
  input         drs_cmp_valid,    // a DRS completion of a valid tracker entry
  input  [10:0] drs_cmp_index,
  input         ndr_clear,        // an NDR completion (of any entry)
  input         ndr_cmp_valid,    // an NDR completion of a valid tracker entry
  input  [10:0] ndr_cmp_index,
  input         ack_valid,        // BIConflictAck (reserved tag bits already checked: zero)
  input  [6:0]  ack_id,

  // conflict resolved: clear the open bits of these ways of this set (registered output)
  output        resolve_valid,
  output [7:0]  resolve_set,
  output [3:0]  resolve_ways,
  output        spare_close,      // the snoop of the BISnp that hit the spare has been issued

  // east edge: snoops out, responses in (ports; registered at the edge inside this module)
  output        snp_req_valid, output [79:0] snp_req_data, input snp_req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input         snp_rsp_valid, input [23:0] snp_rsp_data, output snp_rsp_ready,
  /* verilator lint_on UNUSEDSIGNAL */

  // west edge: BIRsp out with its credit counter
  output        m2s_birsp_valid, output [87:0] m2s_birsp_data, input m2s_birsp_crd,

  // status and errors
  output        quiet,            // quiet time after the core reset (1,024 cycles)
  output [7:0]  used,             // entries not free
  output        err_ack_unopen, output [6:0] err_ack_id,
  output        err_rsp_idle,   output [6:0] err_rsp_id,
  output        err_birsp_crd,
  output        cnt_drop
);

  localparam int QUIET_CYCLES = 1024;
  localparam int BIRSP_CREDITS = 32;

  // entry state, one bit per entry
  logic [ENTRIES-1:0] entry_busy;
  logic [ENTRIES-1:0] entry_open;
  logic [ENTRIES-1:0] entry_wait_ack;
  logic [ENTRIES-1:0] entry_wait_table;
  logic [ENTRIES-1:0] entry_snoop_ready;
  logic [ENTRIES-1:0] entry_wait_rsp;
  logic [ENTRIES-1:0] entry_rsp_in;

  // entry order state and record
  logic [ENTRIES-1:0][4:0]  entry_hit;
  logic [ENTRIES-1:0][4:0]  entry_first;
  logic [ENTRIES-1:0][4:0]  entry_attach;
  logic [ENTRIES-1:0][1:0]  entry_birsp_opcode;
  logic [ENTRIES-1:0][45:0] entry_line;
  logic [ENTRIES-1:0][1:0]  entry_kind;
  logic [ENTRIES-1:0][11:0] entry_bi_tag;
  logic [ENTRIES-1:0][11:0] entry_bi_id;
  logic [ENTRIES-1:0][7:0]  entry_set;

  // per-entry events of this cycle
  logic [ENTRIES-1:0] alloc_take;
  logic [ENTRIES-1:0] record_take;
  logic [ENTRIES-1:0] decide_take;
  logic [ENTRIES-1:0] decide_hit;
  logic [ENTRIES-1:0] decide_miss;
  logic [ENTRIES-1:0] ack_match;
  logic [ENTRIES-1:0] ack_take;
  logic [ENTRIES-1:0] ack_first;
  logic [ENTRIES-1:0] response_match;
  logic [ENTRIES-1:0] response_take;
  logic [ENTRIES-1:0] issue_take;
  logic [ENTRIES-1:0] table_take;
  logic [ENTRIES-1:0] built_take;
  logic [ENTRIES-1:0] built_select;
  logic [ENTRIES-1:0] released;
  logic [ENTRIES-1:0] attach_any;
  logic [ENTRIES-1:0] writeback_hold;
  logic [ENTRIES-1:0] host_match;
  logic [ENTRIES-1:0] fifo_match;
  logic [ENTRIES-1:0][4:0] attach_ways;
  logic [ENTRIES-1:0][4:0] drs_ways;
  logic [ENTRIES-1:0][4:0] ndr_ways;
  logic [ENTRIES-1:0][4:0] first_now;
  logic [ENTRIES-1:0][4:0] first_final;

  // edge input registers
  logic       response_valid;
  logic [6:0] response_id;
  logic [1:0] response_state;
  logic       response_writeback;
  logic       credit_return;

  // quiet time, snoop output, conflict table read, BIRsp
  logic [9:0]  quiet_count;
  logic        quiet_time;
  logic        response_ready;
  logic        out_full;
  logic        out_valid;
  logic [70:0] out_data;
  logic        table_request;
  logic [6:0]  table_request_id;
  logic [1:0]  table_request_way;
  logic [2:0]  table_request_count;
  logic        table_request_spare;
  logic        table_reading;
  logic [6:0]  table_read_id;
  logic [2:0]  table_read_count;
  logic        table_read_spare;
  logic        built_valid;
  logic [6:0]  built_id;
  logic [2:0]  built_count;
  logic [11:0] built_req_id;
  logic        birsp_valid;
  logic [6:0]  birsp_sent_id;
  logic [71:0] birsp_data;
  logic [5:0]  birsp_credit;
  logic        alloc_done;
  logic [7:0]  used_count;

  // registered outputs
  logic        resolve_valid_q;
  logic [7:0]  resolve_set_q;
  logic [3:0]  resolve_ways_q;
  logic        err_ack_unopen_q;
  logic [6:0]  err_ack_id_q;
  logic        err_rsp_idle_q;
  logic [6:0]  err_rsp_id_q;
  logic        err_birsp_crd_q;
  logic        cnt_drop_q;

  // response and credit pins
  always_ff @(posedge clk) begin
    response_valid <= snp_rsp_valid;
    response_id <= snp_rsp_data[6:0];
    response_state <= snp_rsp_data[8:7];
    response_writeback <= snp_rsp_data[9];
    credit_return <= m2s_birsp_crd;
  end

  // Writes owed at the response
  // Writes of the line in the write skid, hash stage and head were taken before the
  // response, and each is owed. A write of the line in the input register was taken
  // at the response's own edge and is the writeback that a set flag names, so the two
  // are ORed and owed once. The count is registered with the response, so the BIRsp
  // still leaves at R + 2 otherwise.
  logic [45:0] response_line;
  logic [5:0]  response_held;
  logic [2:0]  response_owed;

  always_comb begin
    response_line = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      response_line = response_line | (entry_line[i] & {46{response_match[i]}});
    end
  end

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      response_held[j] = held_write_valid[j] & (held_write_addr[46 * j +: 46] == response_line);
    end
  end

  always_comb begin
    response_owed = 3'(response_writeback | response_held[0]);
    for (int j = 1; j < 6; j++) begin
      response_owed = response_owed + 3'(response_held[j]);
    end
  end

  // Shared decodes; a completion of the spare (0x400) is way 4 of every set
  logic [4:0] drs_way_onehot;
  logic [4:0] ndr_way_onehot;
  logic [4:0] attach_way_onehot;
  logic [1:0] response_opcode;

  assign drs_way_onehot = drs_cmp_index[10] ? 5'b10000 : 5'b00001 << drs_cmp_index[1:0];
  assign ndr_way_onehot = ndr_cmp_index[10] ? 5'b10000 : 5'b00001 << ndr_cmp_index[1:0];
  assign attach_way_onehot = 5'b00001 << attach_way;
  assign response_opcode = {response_state[1], response_state[0] & ~response_state[1]};

  // Entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    localparam logic [6:0] ID = 7'(i);

    logic       record_clk;
    logic [4:0] order_ways;
    logic [4:0] decide_attach;

    assign record_take[i] = rec_valid & (rec_id == ID);
    assign decide_take[i] = dec_valid & (dec_id == ID);
    assign ack_match[i] = ack_valid & (ack_id == ID);
    assign response_match[i] = response_id == ID;
    assign built_take[i] = table_reading & (table_read_id == ID);
    assign built_select[i] = built_valid & (built_id == ID);
    assign released[i] = birsp_valid & (birsp_sent_id == ID);
    assign attach_ways[i] = {5{attach_valid & (attach_id == ID)}} & attach_way_onehot;

    // same-line compares
    assign host_match[i] = entry_open[i] & ~released[i] & (entry_line[i] == host_addr);
    assign fifo_match[i] = entry_open[i] & ~released[i] & (entry_line[i] == fifo_addr) & (fifo_id != ID);

    // completions of the entry's set
    assign drs_ways[i] = {5{drs_cmp_valid & (drs_cmp_index[10] | (drs_cmp_index[9:2] == entry_set[i]))}} & drs_way_onehot;
    assign ndr_ways[i] = {5{ndr_cmp_valid & (ndr_cmp_index[10] | (ndr_cmp_index[9:2] == entry_set[i]))}} & ndr_way_onehot;

    // A completion in the decision cycle is not in dec_first, so it is matched here.
    assign order_ways = decide_take[i] ? dec_hit : (entry_wait_ack[i] ? entry_hit[i] : 5'b00000);
    assign first_now[i] = (drs_ways[i] | ndr_ways[i]) & order_ways;
    assign first_final[i] = entry_first[i] | first_now[i];
    assign ack_first[i] = |first_final[i];
    assign attach_any[i] = |entry_attach[i];

    // Order state and state bits, behind one clock gate. Its enable is made of
    // early supersets of the events, such as the waiting BISnp's ID for a record
    // and the write head's line compare for an attach, so that it settles ahead
    // of the gate; the attach term relies on at most one open entry per line.
    logic       entry_clk;
    logic       entry_load;
    logic       drs_match;
    logic       ndr_match;
    logic [4:0] hit;
    logic [4:0] first;
    logic [4:0] attach;
    logic [1:0] birsp_opcode;
    logic [2:0] owed;
    logic       attach_now;
    logic [4:0] hit_next;
    logic [4:0] first_next;
    logic [4:0] attach_next;
    logic [1:0] birsp_opcode_next;
    logic [2:0] owed_next;
    logic       open;
    logic       wait_ack;
    logic       wait_table;
    logic       snoop_ready;
    logic       wait_rsp;
    logic       rsp_in;
    logic [5:0] state_next;

    assign drs_match = drs_clear & (drs_cmp_index[10] | (drs_cmp_index[9:2] == entry_set[i]));
    assign ndr_match = ndr_clear & (ndr_cmp_index[10] | (ndr_cmp_index[9:2] == entry_set[i]));

    assign entry_load = rst
                      | (rec_head_valid & (rec_id == ID))
                      | (dec_valid & (dec_id == ID))
                      | (ack_valid & (ack_id == ID))
                      | entry_wait_table[i]
                      | (table_reading & (table_read_id == ID))
                      | ready_grant[i]
                      | (response_valid & (response_id == ID))
                      | (birsp_valid & (birsp_sent_id == ID))
                      | (write_head_valid & host_match[i])
                      | (drs_match & entry_wait_ack[i])
                      | (ndr_match & (entry_wait_ack[i] | attach_any[i]));

    bih_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_comb begin
      hit_next = hit;
      if (decide_take[i]) begin
        hit_next = dec_hit;
      end
      first_next = first;
      if (record_take[i]) begin
        first_next = 5'b00000;
      end else if (decide_take[i]) begin
        first_next = (dec_first | first_now[i]) & dec_hit;
      end else if (entry_wait_ack[i]) begin
        first_next = first_final[i];
      end
      if (record_take[i]) begin
        attach_next = 5'b00000;
      end else begin
        attach_next = ((attach | decide_attach) & ~ndr_ways[i]) | attach_ways[i];
      end
      birsp_opcode_next = birsp_opcode;
      owed_next = owed;
      if (response_take[i]) begin
        birsp_opcode_next = response_opcode;
        owed_next = (response_owed == 3'd0) ? 3'd0 : response_owed - 3'(attach_now);
      end else if (attach_now & (owed != 3'd0)) begin
        owed_next = owed - 3'd1;
      end
    end

    always_ff @(posedge entry_clk) begin
      hit <= hit_next;
      first <= first_next;
      attach <= attach_next;
      birsp_opcode <= birsp_opcode_next;
      owed <= owed_next;
    end

    assign state_next[0] = (open & ~released[i]) | record_take[i];
    assign state_next[1] = (wait_ack | decide_hit[i]) & ~ack_take[i];
    assign state_next[2] = (wait_table | (ack_take[i] & ack_first[i])) & ~table_take[i];
    assign state_next[3] = (snoop_ready | decide_miss[i] | (ack_take[i] & ~ack_first[i]) | built_take[i]) & ~issue_take[i];
    assign state_next[4] = (wait_rsp | issue_take[i]) & ~response_take[i];
    assign state_next[5] = (rsp_in | response_take[i]) & ~released[i];

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        {rsp_in, wait_rsp, snoop_ready, wait_table, wait_ack, open} <= '0;
      end else begin
        {rsp_in, wait_rsp, snoop_ready, wait_table, wait_ack, open} <= state_next;
      end
    end

    assign entry_open[i] = open;
    assign entry_wait_ack[i] = wait_ack;
    assign entry_wait_table[i] = wait_table;
    assign entry_snoop_ready[i] = snoop_ready;
    assign entry_wait_rsp[i] = wait_rsp;
    assign entry_rsp_in[i] = rsp_in;

`ifndef SYNTHESIS
    logic reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk) begin
      if (rst === 1'b1) begin
        reset_seen <= 1'b1;
      end
    end

    // a closed gate must never hide an update, once the state has been reset
    assert property (@(posedge clk)
                     (reset_seen && entry_load !== 1'b1)
                     |-> ({hit_next, first_next, attach_next, birsp_opcode_next, owed_next}
                          === {hit, first, attach, birsp_opcode, owed}))
      else $error("order state of entry %0d changed behind a closed clock gate", i);
    assert property (@(posedge clk)
                     (reset_seen && entry_load !== 1'b1)
                     |-> (state_next === {rsp_in, wait_rsp, snoop_ready, wait_table, wait_ack, open}))
      else $error("state of entry %0d changed behind a closed clock gate", i);
`endif

    // A write in the tracker that the decision hits is attached at once, unless its
    // completion arrives in that cycle, so the BIRsp also waits for it.
    assign decide_attach = {5{decide_take[i]}} & dec_write & ~drs_ways[i];

    // Writes owed to the BIRsp hold it until each has been attached; attach_any then
    // holds it until every attached write has completed.
    assign attach_now = |attach_ways[i];
    assign writeback_hold[i] = owed != 3'd0;

    assign entry_hit[i] = hit;
    assign entry_first[i] = first;
    assign entry_attach[i] = attach;
    assign entry_birsp_opcode[i] = birsp_opcode;

    // record
    logic [45:0] line;
    logic [1:0]  kind;
    logic [11:0] bi_tag;
    logic [11:0] bi_id;
    logic [7:0]  set;

    bih_clock_gate u_record_gate (
      .clk(clk),
      .enable(record_take[i]),
      .scan_en(scan_en),
      .gclk(record_clk)
    );

    always_ff @(posedge record_clk) begin
      line <= rec_addr;
      kind <= {rec_opcode[1], rec_opcode[0] & ~rec_opcode[1]};
      bi_tag <= rec_bi_tag;
      bi_id <= rec_bi_id;
      set <= rec_set;
    end

    assign entry_line[i] = line;
    assign entry_kind[i] = kind;
    assign entry_bi_tag[i] = bi_tag;
    assign entry_bi_id[i] = bi_id;
    assign entry_set[i] = set;
  end

  // Allocation
  // An entry is released in the cycle after its BIRsp is sent and can be allocated in
  // that same cycle. Free entries are handed out in turn, from the one above the entry
  // reserved last, and from entry 0 after a reset. An entry reserved at the last edge is
  // taken from a copy of alloc_id registered at that edge, not from alloc, which comes
  // late, so that the search starts early.
  logic [ENTRIES-1:0] alloc_grant;
  logic [ENTRIES-1:0] alloc_ahead;
  logic [6:0]         alloc_id_q;
  logic [6:0]         alloc_last;
  logic [6:0]         alloc_from;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_last <= 7'(ENTRIES - 1);
    end else if (alloc_done) begin
      alloc_last <= alloc_id_q;
    end
    alloc_id_q <= alloc_id;
  end

  assign alloc_from = alloc_done ? alloc_id_q : alloc_last;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_alloc_ahead
    assign alloc_ahead[i] = 7'(i) > alloc_from;
  end

  bih_snoop_pick #(
    .WIDTH(ENTRIES)
  ) u_alloc_pick (
    .request(~entry_busy | released),
    .ahead(alloc_ahead),
    .grant(alloc_grant),
    .any(alloc_ready),
    .index(alloc_id)
  );

  assign alloc_take = alloc_grant & {ENTRIES{alloc}};

  // Line compares
  assign host_line_open = |host_match;
  assign fifo_line_open = |fifo_match;

  bih_snoop_index #(
    .WIDTH(ENTRIES)
  ) u_host_index (
    .onehot(host_match),
    .index(host_line_id)
  );

  // Decisions and acks
  assign decide_hit = decide_take & {ENTRIES{|dec_hit}};
  assign decide_miss = decide_take & {ENTRIES{~|dec_hit}};
  assign ack_take = ack_match & entry_wait_ack;

  // Snoop issue
  logic [ENTRIES-1:0] ready_grant;
  logic               ready_next_any;
  logic [6:0]         ready_next_index;
  logic               ready_any;
  logic [6:0]         ready_index;
  logic               miss_now;
  logic               miss_first;
  logic [ENTRIES-1:0] issue_grant;
  logic               issue_any;
  logic [6:0]         issue_index;
  logic               issue_load;
  logic               out_hold;
  logic [45:0]        issue_line;
  logic [1:0]         issue_kind;
  logic               issue_after;
  logic [2:0]         issue_count;
  logic [11:0]        issue_req_id;
  logic               snoop_clk;

  // The next entry to snoop is chosen a cycle ahead and registered, so that the output
  // mux gets its select early, and an entry that turns ready competes from the cycle
  // after. The choice is kept until its snoop is issued. The search runs without it and
  // takes the first ready entry above it, wrapping around, or the lowest ready entry
  // when there is no choice.
  logic [ENTRIES-1:0] ready_ahead;
  logic               other_any;
  logic [6:0]         other_index;
  logic               ready_taken;
  logic               ready_move;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_ready_ahead
    assign ready_ahead[i] = ready_any & (7'(i) > ready_index);
  end

  bih_snoop_pick #(
    .WIDTH(ENTRIES)
  ) u_ready_pick (
    .request(entry_snoop_ready & ~ready_grant),
    .ahead(ready_ahead),
    /* verilator lint_off PINCONNECTEMPTY */
    .grant(),
    /* verilator lint_on PINCONNECTEMPTY */
    .any(other_any),
    .index(other_index)
  );

  assign ready_move = ready_taken | ~ready_any;
  assign ready_next_any = ~ready_move | other_any;
  assign ready_next_index = ready_move ? other_index : ready_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_any <= 1'b0;
    end else begin
      ready_any <= ready_next_any;
    end
    ready_index <= ready_next_index;
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_ready
    assign ready_grant[i] = ready_any & (ready_index == 7'(i));
  end

  // A miss goes in its decision cycle when no entry is chosen, so its snoop leaves from
  // E6. Otherwise it turns ready and waits for its turn.
  assign miss_now = dec_valid & ~|dec_hit;
  assign miss_first = miss_now & ~ready_any;
  assign issue_grant = miss_first ? decide_miss : ready_grant;
  assign issue_any = ready_any | miss_now;
  assign issue_index = miss_first ? dec_id : ready_index;

  assign out_hold = out_full & ~out_valid;
  assign issue_load = issue_any & ~quiet_time & ~out_hold;
  assign issue_take = issue_grant & {ENTRIES{issue_load}};
  assign ready_taken = issue_load & ~miss_first;

  always_comb begin
    issue_line = '0;
    issue_kind = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      issue_line = issue_line | (entry_line[i] & {46{issue_grant[i]}});
      issue_kind = issue_kind | (entry_kind[i] & {2{issue_grant[i]}});
    end
  end

  // Only the entry whose conflict table row was read has completion-first ways.
  assign issue_after = |(issue_grant & built_select);
  assign issue_count = issue_after ? built_count : 3'd0;
  assign issue_req_id = issue_after ? built_req_id : 12'd0;

  bih_clock_gate u_snoop_gate (
    .clk(clk),
    .enable(issue_load),
    .scan_en(scan_en),
    .gclk(snoop_clk)
  );

  always_ff @(posedge snoop_clk) begin
    out_data <= {issue_req_id, issue_count, issue_after, issue_index, issue_kind, issue_line};
  end

  // The ready pin gates the valid flop directly. With ready latency one, a valid raised
  // from the registered ready would be a cycle late to see ready drop.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_full <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_full <= out_hold | issue_load;
      out_valid <= (out_hold | issue_load) & snp_req_ready;
    end
  end

  assign snp_req_valid = out_valid;
  assign snp_req_data = {9'd0, out_data};

  // Conflict table
  logic [ENTRIES-1:0] table_grant;
  logic               table_any;
  logic [6:0]         table_index;
  logic               table_start;
  logic               table_write;
  logic               table_read;
  logic [4:0]         table_first;
  logic [1:0]         table_way;
  logic               table_spare;
  logic [2:0]         table_count;
  logic [11:0]        table_req_id;

  // Rows are read in turn, from the entry above the one requested last.
  logic [ENTRIES-1:0] table_ahead;
  logic [6:0]         table_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_last <= 7'(ENTRIES - 1);
    end else if (table_request) begin
      table_last <= table_request_id;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_table_ahead
    assign table_ahead[i] = 7'(i) > table_last;
  end

  bih_snoop_pick #(
    .WIDTH(ENTRIES)
  ) u_table_pick (
    .request(entry_wait_table),
    .ahead(table_ahead),
    .grant(table_grant),
    .any(table_any),
    .index(table_index)
  );

  // One row read at a time: requested, read, then held until its snoop is issued.
  assign table_start = table_any & ~table_request & ~table_reading & ~built_valid;
  assign table_take = table_grant & {ENTRIES{table_start}};

  always_comb begin
    table_first = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      table_first = table_first | (entry_first[i] & {5{table_grant[i]}});
    end
  end

  // Lowest completion-first way. When only the spare completed first, the row is
  // read all the same and the requester ID is taken from the spare.
  assign table_spare = table_first[3:0] == 4'b0000;

  always_comb begin
    if (table_first[0]) begin
      table_way = 2'd0;
    end else if (table_first[1]) begin
      table_way = 2'd1;
    end else if (table_first[2]) begin
      table_way = 2'd2;
    end else begin
      table_way = 2'd3;
    end
  end

  assign table_count = 3'(table_first[0]) + 3'(table_first[1]) + 3'(table_first[2]) + 3'(table_first[3])
                     + 3'(table_first[4]);

  // The row write of a hit decision takes the port, and the read waits for a free cycle.
  assign table_write = dec_valid & (|dec_hit);
  assign table_read = table_request & ~table_write;

  bih_conflict u_conflict (
    .clk(clk),
    .write(table_write),
    .write_row(dec_id),
    .write_payload(dec_payload),
    .read(table_read),
    .read_row(table_request_id),
    .read_way(table_request_way),
    .read_req_id(table_req_id)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      table_request <= 1'b0;
      table_reading <= 1'b0;
      built_valid <= 1'b0;
    end else begin
      table_request <= table_start | (table_request & ~table_read);
      table_reading <= table_read;
      built_valid <= (built_valid & ~(issue_load & issue_after)) | table_reading;
    end
  end

  // Row request, read and built snoop fields
  logic table_request_clk;
  logic table_read_clk;
  logic built_clk;

  bih_clock_gate u_table_request_gate (
    .clk(clk),
    .enable(table_start),
    .scan_en(scan_en),
    .gclk(table_request_clk)
  );

  bih_clock_gate u_table_read_gate (
    .clk(clk),
    .enable(table_read),
    .scan_en(scan_en),
    .gclk(table_read_clk)
  );

  bih_clock_gate u_built_gate (
    .clk(clk),
    .enable(table_reading),
    .scan_en(scan_en),
    .gclk(built_clk)
  );

  always_ff @(posedge table_request_clk) begin
    table_request_id <= table_index;
    table_request_way <= table_way;
    table_request_count <= table_count;
    table_request_spare <= table_spare;
  end

  always_ff @(posedge table_read_clk) begin
    table_read_id <= table_request_id;
    table_read_count <= table_request_count;
    table_read_spare <= table_request_spare;
  end

  always_ff @(posedge built_clk) begin
    built_id <= table_read_id;
    built_count <= table_read_count;
    built_req_id <= table_read_spare ? spare_req_id : table_req_id;
  end

  // Snoop responses
  logic response_idle;
  logic response_drop;

  assign response_take = response_match & entry_wait_rsp & {ENTRIES{response_valid & ~quiet_time}};
  assign response_idle = response_valid & ~quiet_time & ~|(response_match & entry_wait_rsp);
  assign response_drop = response_valid & quiet_time;

  // BIRsp
  logic [ENTRIES-1:0] birsp_grant;
  logic               birsp_any;
  logic [6:0]         birsp_index;
  logic               birsp_load;
  logic               birsp_cancel;
  logic               birsp_send;
  logic               credit_over;
  logic               credit_add;
  logic [1:0]         birsp_opcode;
  logic [11:0]        birsp_bi_tag;
  logic [11:0]        birsp_bi_id;
  logic [45:0]        birsp_line;
  logic               birsp_clk;

  // Entries answer in turn, from the one above the entry of the last BIRsp sent: the one
  // on the pins, or else the one registered from them. Taking it from the pins rather
  // than from the load keeps a load that an attach cancels from moving the turn.
  logic [ENTRIES-1:0] birsp_ahead;
  logic [6:0]         birsp_last;
  logic [6:0]         birsp_from;

  always_ff @(posedge clk) begin
    if (rst) begin
      birsp_last <= 7'(ENTRIES - 1);
    end else if (birsp_valid) begin
      birsp_last <= birsp_sent_id;
    end
  end

  assign birsp_from = birsp_valid ? birsp_sent_id : birsp_last;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_birsp_ahead
    assign birsp_ahead[i] = 7'(i) > birsp_from;
  end

  bih_snoop_pick #(
    .WIDTH(ENTRIES)
  ) u_birsp_pick (
    .request(entry_rsp_in & ~attach_any & ~writeback_hold & ~released),
    .ahead(birsp_ahead),
    .grant(birsp_grant),
    .any(birsp_any),
    .index(birsp_index)
  );

  // A write attached in this very cycle holds the BIRsp back. The data register may
  // still load, because valid stays low.
  assign birsp_load = birsp_any & ((birsp_credit > 6'(birsp_valid)) | credit_return);
  assign birsp_cancel = attach_valid & (attach_id == birsp_index);
  assign birsp_send = birsp_load & ~birsp_cancel;

  always_comb begin
    birsp_opcode = '0;
    birsp_bi_tag = '0;
    birsp_bi_id = '0;
    birsp_line = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      birsp_opcode = birsp_opcode | (entry_birsp_opcode[i] & {2{birsp_grant[i]}});
      birsp_bi_tag = birsp_bi_tag | (entry_bi_tag[i] & {12{birsp_grant[i]}});
      birsp_bi_id = birsp_bi_id | (entry_bi_id[i] & {12{birsp_grant[i]}});
      birsp_line = birsp_line | (entry_line[i] & {46{birsp_grant[i]}});
    end
  end

  bih_clock_gate u_birsp_gate (
    .clk(clk),
    .enable(birsp_load),
    .scan_en(scan_en),
    .gclk(birsp_clk)
  );

  always_ff @(posedge birsp_clk) begin
    birsp_sent_id <= birsp_index;
    birsp_data <= {birsp_line, birsp_bi_id, birsp_bi_tag, birsp_opcode};
  end

  assign m2s_birsp_valid = birsp_valid;
  assign m2s_birsp_data = {16'd0, birsp_data};

  // BIRsp credits
  // The credit of a BIRsp is taken off in the cycle after it is sent, from the valid
  // flop, to keep the late cancel away from the counter. The count can read 33 then.
  assign credit_over = credit_return & (birsp_credit == 6'(BIRSP_CREDITS) + 6'(birsp_valid));
  assign credit_add = credit_return & ~credit_over;

  always_ff @(posedge clk) begin
    if (rst) begin
      birsp_valid <= 1'b0;
      birsp_credit <= '0;
    end else begin
      birsp_valid <= birsp_send;
      birsp_credit <= birsp_credit + 6'(credit_add) - 6'(birsp_valid);
    end
  end

  // Busy bits, on the free clock, since allocation comes late in the cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_busy <= '0;
    end else begin
      entry_busy <= (entry_busy & ~released) | alloc_take;
    end
  end

  // Quiet time after the core reset
  logic quiet_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_time <= 1'b1;
      response_ready <= 1'b0;
    end else begin
      response_ready <= 1'b1;
      if (quiet_time && quiet_count == 10'(QUIET_CYCLES - 1)) begin
        quiet_time <= 1'b0;
      end
    end
  end

  bih_clock_gate u_quiet_gate (
    .clk(clk),
    .enable(rst | quiet_time),
    .scan_en(scan_en),
    .gclk(quiet_clk)
  );

  always_ff @(posedge quiet_clk) begin
    if (rst) begin
      quiet_count <= '0;
    end else begin
      quiet_count <= quiet_count + 10'd1;
    end
  end

  assign quiet = quiet_time;
  assign snp_rsp_ready = response_ready;

  // Resolve
  // The spare's open bit is left until the colliding BISnp's snoop is issued, since
  // the snoop may carry the spare's requester ID. Holding it to the BIRsp deadlocks
  // when that BIRsp waits for a writeback that finds its set full. A miss issues in
  // its decision cycle, while its hit flops still hold the previous BISnp's.
  logic [7:0] ack_set;
  logic [3:0] ack_ways;
  logic [ENTRIES-1:0] spare_hit;

  always_comb begin
    ack_set = '0;
    ack_ways = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      ack_set = ack_set | (entry_set[i] & {8{ack_match[i]}});
      ack_ways = ack_ways | (entry_hit[i][3:0] & {4{ack_match[i]}});
      spare_hit[i] = entry_hit[i][4];
    end
  end

  assign spare_close = |(issue_take & ~decide_take & spare_hit);

  logic resolve_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      resolve_valid_q <= 1'b0;
    end else begin
      resolve_valid_q <= |ack_take;
    end
  end

  bih_clock_gate u_resolve_gate (
    .clk(clk),
    .enable(|ack_take),
    .scan_en(scan_en),
    .gclk(resolve_clk)
  );

  always_ff @(posedge resolve_clk) begin
    resolve_set_q <= ack_set;
    resolve_ways_q <= ack_ways;
  end

  assign resolve_valid = resolve_valid_q;
  assign resolve_set = resolve_set_q;
  assign resolve_ways = resolve_ways_q;

  // Occupancy, counted from registered events and so a cycle behind the entries
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_done <= 1'b0;
      used_count <= '0;
    end else begin
      alloc_done <= alloc & alloc_ready;
      used_count <= used_count + 8'(alloc_done) - 8'(birsp_valid);
    end
  end

  assign used = used_count;

  // Errors and drop count
  always_ff @(posedge clk) begin
    if (rst) begin
      err_ack_unopen_q <= 1'b0;
      err_rsp_idle_q <= 1'b0;
      err_birsp_crd_q <= 1'b0;
      cnt_drop_q <= 1'b0;
    end else begin
      err_ack_unopen_q <= ack_valid & ~|ack_take;
      err_rsp_idle_q <= response_idle;
      err_birsp_crd_q <= credit_over;
      cnt_drop_q <= response_drop;
    end
    if (ack_valid) begin
      err_ack_id_q <= ack_id;
    end
    if (response_valid) begin
      err_rsp_id_q <= response_id;
    end
  end

  assign err_ack_unopen = err_ack_unopen_q;
  assign err_ack_id = err_ack_id_q;
  assign err_rsp_idle = err_rsp_idle_q;
  assign err_rsp_id = err_rsp_id_q;
  assign err_birsp_crd = err_birsp_crd_q;
  assign cnt_drop = cnt_drop_q;

endmodule
