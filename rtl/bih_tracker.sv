// Tracker of the in-flight host requests: 256 sets of 4 ways, tag and payload in
// twelve 256x32 macros on one address, valid and open bits in flops, and one spare
// entry for writes (0x400, way 4 of every lookup) wholly in flops. A host request
// writes its entry one edge after stage A, and a BISnp reads all four ways and the
// spare there (E4) and registers its decision at E5. The read and write heads each
// keep a copy of their set's valid and open bits, updated with every change, so the
// free-way searches in the arbitration cycle start from flops.
module bih_tracker #(
  parameter int ID_WIDTH = 7
) (
  input           clk,
  input           rst,
  input           scan_en,

  // free-way search, read head first
  input  [1:0][7:0] hash_set,
  input  [1:0]      port_load,
  input  [1:0][7:0] port_set,
  output [1:0]      cand_free,
  output [1:0][1:0] cand_way,
  output            spare_free,

  // stage A entry
  input           a_load,
  input           a_host,
  input           a_bisnp,
  input  [45:0]   a_addr,
  input  [7:0]    a_set,
  input  [2:0]    a_way,
  input  [3:0]    a_opcode,
  input  [11:0]   a_req_id,
  input  [15:0]   a_cmd_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [6:0]    a_id,
  /* verilator lint_on UNUSEDSIGNAL */

  // completions and resolution
  input           drs_clear,
  input  [10:0]   drs_index,
  input           ndr_clear,
  input  [10:0]   ndr_index,
  output          drs_entry_valid,
  output          ndr_entry_valid,
  input           resolve_valid,
  input  [7:0]    resolve_set,
  input  [3:0]    resolve_ways,
  input           spare_close,

  // decision to the snoop engine
  output          dec_valid,
  output [6:0]    dec_id,
  output [4:0]    dec_hit,
  output [4:0]    dec_first,
  output [4:0]    dec_write,
  output [127:0]  dec_payload,
  output [11:0]   spare_req_id,

  // M2S Req message leaving E5
  output          m5_valid,
  output [45:0]   m5_addr,
  output [3:0]    m5_opcode,
  output [10:0]   m5_tag,
  output          m5_conflict,

  // pipeline occupancy and status
  output          a_busy,
  output          e4_busy,
  output          a_bisnp_busy,
  output          e4_bisnp_busy,
  output [10:0]   used
);

  function automatic logic [3:0] way_bit(input logic [1:0] way);
    return 4'b0001 << way;
  endfunction

  //--------------------------------------------------------------------------
  // Stage A register
  logic        a_host_q;
  logic        a_bisnp_q;
  logic [45:0] a_addr_q;
  logic [7:0]  a_set_q;
  logic [2:0]  a_way_q;
  logic [3:0]  a_opcode_q;
  logic [11:0] a_req_id_q;
  logic [15:0] a_cmd_tag_q;
  logic [ID_WIDTH-1:0] a_id_q;
  logic        a_clk;

  bih_clock_gate u_a_gate (
    .clk(clk),
    .enable(a_load),
    .scan_en(scan_en),
    .gclk(a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_addr_q <= a_addr;
    a_set_q <= a_set;
    a_way_q <= a_way;
    a_opcode_q <= a_opcode;
    a_req_id_q <= a_req_id;
    a_cmd_tag_q <= a_cmd_tag;
    a_id_q <= a_id[ID_WIDTH-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_host_q <= 1'b0;
      a_bisnp_q <= 1'b0;
    end else begin
      a_host_q <= a_host;
      a_bisnp_q <= a_bisnp;
    end
  end

  //--------------------------------------------------------------------------
  // E5 register, declared here for the update events
  logic         dec_valid_q;
  logic [ID_WIDTH-1:0] dec_id_q;
  logic [7:0]   dec_set_q;
  logic [4:0]   dec_hit_q;
  logic [4:0]   dec_first_q;
  logic [4:0]   dec_write_q;
  logic [127:0] dec_payload_q;
  logic         m5_valid_q;
  logic [45:0]  m5_addr_q;
  logic [3:0]   m5_opcode_q;
  logic [10:0]  m5_tag_q;
  logic         m5_conflict_q;

  //--------------------------------------------------------------------------
  // Valid and open bits, updated at the coming edge:
  // valid set one edge after stage A, valid cleared by completions, open set one
  // edge after the decision, open cleared by resolution.
  logic [255:0][3:0] valid_bits;
  logic [255:0][3:0] open_bits;
  logic [255:0]      a_set_hot;
  logic [255:0]      drs_set_hot;
  logic [255:0]      ndr_set_hot;
  logic [255:0]      dec_set_hot;
  logic [255:0]      resolve_set_hot;
  logic [3:0]        valid_set_ways;
  logic [3:0]        drs_clear_ways;
  logic [3:0]        ndr_clear_ways;
  logic [3:0]        open_set_ways;
  logic [3:0]        open_clear_ways;

  assign a_set_hot = 256'd1 << a_set_q;
  assign drs_set_hot = 256'd1 << drs_index[9:2];
  assign ndr_set_hot = 256'd1 << ndr_index[9:2];
  assign dec_set_hot = 256'd1 << dec_set_q;
  assign resolve_set_hot = 256'd1 << resolve_set;

  assign valid_set_ways = {4{a_host_q & ~a_way_q[2]}} & way_bit(a_way_q[1:0]);
  assign drs_clear_ways = {4{drs_clear & ~drs_index[10]}} & way_bit(drs_index[1:0]);
  assign ndr_clear_ways = {4{ndr_clear & ~ndr_index[10]}} & way_bit(ndr_index[1:0]);
  assign open_set_ways = {4{dec_valid_q}} & dec_hit_q[3:0];
  assign open_clear_ways = {4{resolve_valid}} & resolve_ways;

  logic [255:0][3:0] valid_next;
  logic [255:0][3:0] open_next;

  always_comb begin
    for (int s = 0; s < 256; s++) begin
      valid_next[s] = (valid_bits[s] & ~(drs_clear_ways & {4{drs_set_hot[s]}}) & ~(ndr_clear_ways & {4{ndr_set_hot[s]}}))
                    | (valid_set_ways & {4{a_set_hot[s]}});
      open_next[s] = (open_bits[s] & ~(open_clear_ways & {4{resolve_set_hot[s]}}))
                   | (open_set_ways & {4{dec_set_hot[s]}});
    end
  end

  // One clock gate for each group of 16 sets, opened by an update that names the
  // group. The terms are decodes of flops, not the update vectors, so that the
  // enables settle early; the open gate skips decisions that hit no way.
  logic [15:0] valid_group_load;
  logic [15:0] open_group_load;

  for (genvar g = 0; g < 16; g++) begin : g_set_group
    logic              valid_clk;
    logic              open_clk;
    logic [15:0][3:0]  valid;
    logic [15:0][3:0]  open;

    assign valid_group_load[g] = rst
                               | (a_host_q & ~a_way_q[2] & (a_set_q[7:4] == 4'(g)))
                               | (drs_clear & ~drs_index[10] & (drs_index[9:6] == 4'(g)))
                               | (ndr_clear & ~ndr_index[10] & (ndr_index[9:6] == 4'(g)));
    assign open_group_load[g] = rst
                              | (dec_valid_q & (|dec_hit_q[3:0]) & (dec_set_q[7:4] == 4'(g)))
                              | (resolve_valid & (resolve_set[7:4] == 4'(g)));

    bih_clock_gate u_valid_gate (
      .clk(clk),
      .enable(valid_group_load[g]),
      .scan_en(scan_en),
      .gclk(valid_clk)
    );

    bih_clock_gate u_open_gate (
      .clk(clk),
      .enable(open_group_load[g]),
      .scan_en(scan_en),
      .gclk(open_clk)
    );

    always_ff @(posedge valid_clk) begin
      if (rst) begin
        valid <= '0;
      end else begin
        valid <= valid_next[16*g +: 16];
      end
    end

    always_ff @(posedge open_clk) begin
      if (rst) begin
        open <= '0;
      end else begin
        open <= open_next[16*g +: 16];
      end
    end

    assign valid_bits[16*g +: 16] = valid;
    assign open_bits[16*g +: 16] = open;

`ifndef SYNTHESIS
    logic reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk) begin
      if (rst === 1'b1) begin
        reset_seen <= 1'b1;
      end
    end

    // a closed gate must never hide an update, once the bits have been reset
    assert property (@(posedge clk) (reset_seen && valid_group_load[g] !== 1'b1) |-> (valid_next[16*g +: 16] === valid))
      else $error("valid bits of set group %0d changed behind a closed clock gate", g);
    assert property (@(posedge clk) (reset_seen && open_group_load[g] !== 1'b1) |-> (open_next[16*g +: 16] === open))
      else $error("open bits of set group %0d changed behind a closed clock gate", g);
`endif
  end

  // The same updates applied to one set's copy, {open, valid}
  typedef struct packed {
    logic [7:0] drs_set;
    logic [3:0] drs_ways;
    logic [7:0] ndr_set;
    logic [3:0] ndr_ways;
    logic [7:0] alloc_set;
    logic [3:0] alloc_ways;
    logic [7:0] resolve_set;
    logic [3:0] resolve_ways;
    logic [7:0] open_set;
    logic [3:0] open_ways;
  } set_changes_t;

  set_changes_t changes;

  assign changes = '{
    drs_set: drs_index[9:2],
    drs_ways: drs_clear_ways,
    ndr_set: ndr_index[9:2],
    ndr_ways: ndr_clear_ways,
    alloc_set: a_set_q,
    alloc_ways: valid_set_ways,
    resolve_set: resolve_set,
    resolve_ways: open_clear_ways,
    open_set: dec_set_q,
    open_ways: open_set_ways
  };

  function automatic logic [7:0] updated(input logic [7:0] state, input logic [7:0] set, input set_changes_t change);
    logic [3:0] valid;
    logic [3:0] open;
    valid = state[3:0];
    open = state[7:4];
    if (change.drs_set == set) begin
      valid = valid & ~change.drs_ways;
    end
    if (change.ndr_set == set) begin
      valid = valid & ~change.ndr_ways;
    end
    if (change.alloc_set == set) begin
      valid = valid | change.alloc_ways;
    end
    if (change.resolve_set == set) begin
      open = open & ~change.resolve_ways;
    end
    if (change.open_set == set) begin
      open = open | change.open_ways;
    end
    return {open, valid};
  endfunction

  //--------------------------------------------------------------------------
  // Spare entry
  // Its open bit is set by a decision that hits it and cleared when that BISnp's
  // BIRsp leaves, not at the ack, because the snoop may still need the requester ID
  // that only the spare holds.
  logic        spare_valid;
  logic        spare_open;
  logic        spare_alloc;
  logic        spare_drs_clear;
  logic        spare_ndr_clear;
  logic [45:0] spare_addr;
  logic [11:0] spare_req_id_q;
  logic        spare_clk;

  assign spare_alloc = a_host_q & a_way_q[2];
  assign spare_drs_clear = drs_clear & (drs_index == 11'h400);
  assign spare_ndr_clear = ndr_clear & (ndr_index == 11'h400);

  bih_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_alloc),
    .scan_en(scan_en),
    .gclk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_addr <= a_addr_q;
    spare_req_id_q <= a_req_id_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
      spare_open <= 1'b0;
    end else begin
      spare_valid <= (spare_valid & ~spare_drs_clear & ~spare_ndr_clear) | spare_alloc;
      spare_open <= (spare_open & ~spare_close) | (dec_valid_q & dec_hit_q[4]);
    end
  end

  assign spare_req_id = spare_req_id_q;

  // Completion checks read the valid bit of the named entry; 0x401 and up name none.
  assign drs_entry_valid = drs_index[10] ? (drs_index[9:0] == '0) & spare_valid : valid_bits[drs_index[9:2]][drs_index[1:0]];
  assign ndr_entry_valid = ndr_index[10] ? (ndr_index[9:0] == '0) & spare_valid : valid_bits[ndr_index[9:2]][ndr_index[1:0]];

  //--------------------------------------------------------------------------
  // Free-way search of each host head, on its own copy of its set
  // Besides its copy, a way is taken when the request in stage A reserved it, when
  // the decision in E5 hit it (open not yet set), or when the BISnp in E4 may hit it.
  // The spare follows the same rules from its own flops.
  logic [7:0]  e4_set_q;
  logic        e4_bisnp_q;
  logic [4:0]  e4_hitable_q;

  for (genvar h = 0; h < 2; h++) begin : g_head
    logic [7:0] port_state;
    logic [3:0] taken;
    logic [3:0] open_ways;
    logic [1:0] way;

    always_ff @(posedge clk) begin
      if (port_load[h]) begin
        port_state <= updated({open_bits[hash_set[h]], valid_bits[hash_set[h]]}, hash_set[h], changes);
      end else begin
        port_state <= updated(port_state, port_set[h], changes);
      end
    end

    assign taken = port_state[3:0]
                 | port_state[7:4]
                 | ((a_set_q == port_set[h]) ? valid_set_ways : 4'b0000)
                 | ((dec_set_q == port_set[h]) ? open_set_ways : 4'b0000)
                 | ((e4_bisnp_q & (e4_set_q == port_set[h])) ? e4_hitable_q[3:0] : 4'b0000);
    assign open_ways = ~taken;

    always_comb begin
      if (open_ways[0]) begin
        way = 2'd0;
      end else if (open_ways[1]) begin
        way = 2'd1;
      end else if (open_ways[2]) begin
        way = 2'd2;
      end else begin
        way = 2'd3;
      end
    end

    assign cand_free[h] = |open_ways;
    assign cand_way[h] = way;
  end

  assign spare_free = ~spare_valid
                    & ~spare_open
                    & ~spare_alloc
                    & ~(dec_valid_q & dec_hit_q[4])
                    & ~(e4_bisnp_q & e4_hitable_q[4]);

  //--------------------------------------------------------------------------
  // Tag and payload macros
  // A host request writes its way's three macros, a BISnp reads all twelve.
  logic [3:0][31:0] tag_low_data;
  logic [3:0][31:0] tag_high_data;
  logic [3:0][31:0] payload_data;
  logic [31:0]      tag_low_word;
  logic [31:0]      tag_high_word;
  logic [31:0]      payload_word;

  // Tag bits 0..22 low, tag bits 23..37 and the state byte high; the state is the opcode
  assign tag_low_word = {9'd0, a_addr_q[30:8]};
  assign tag_high_word = {9'd0, 4'd0, a_opcode_q, a_addr_q[45:31]};
  assign payload_word = {a_cmd_tag_q, a_req_id_q, a_opcode_q};

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic enable;

    assign enable = a_bisnp_q | (a_host_q & (a_way_q == 3'(w)));

    bih_sram_256x32 u_tag_low (
      .clk(clk),
      .ce(enable),
      .we(a_host_q),
      .addr(a_set_q),
      .wdata(tag_low_word),
      .rdata(tag_low_data[w])
    );

    bih_sram_256x32 u_tag_high (
      .clk(clk),
      .ce(enable),
      .we(a_host_q),
      .addr(a_set_q),
      .wdata(tag_high_word),
      .rdata(tag_high_data[w])
    );

    bih_sram_256x32 u_payload (
      .clk(clk),
      .ce(enable),
      .we(a_host_q),
      .addr(a_set_q),
      .wdata(payload_word),
      .rdata(payload_data[w])
    );
  end

  //--------------------------------------------------------------------------
  // E4 register
  // The snapshot of the set is taken with this edge's completions applied, so a
  // completion matched in the cycle before the read does not collide.
  logic        e4_host_q;
  logic [45:0] e4_addr_q;
  logic [2:0]  e4_way_q;
  logic [3:0]  e4_opcode_q;
  logic [ID_WIDTH-1:0] e4_id_q;
  logic [4:0]  e4_valid_q;
  logic [3:0]  snapshot_clear;
  logic [4:0]  snapshot_valid;
  logic [4:0]  snapshot;
  logic        e4_clk;

  assign snapshot_clear = ((drs_index[9:2] == a_set_q) ? drs_clear_ways : 4'b0000)
                        | ((ndr_index[9:2] == a_set_q) ? ndr_clear_ways : 4'b0000);
  assign snapshot_valid[3:0] = valid_bits[a_set_q] & ~snapshot_clear;
  assign snapshot_valid[4] = spare_valid & ~spare_drs_clear & ~spare_ndr_clear;
  assign snapshot = snapshot_valid | {spare_open, open_bits[a_set_q]};

  bih_clock_gate u_e4_gate (
    .clk(clk),
    .enable(a_host_q | a_bisnp_q),
    .scan_en(scan_en),
    .gclk(e4_clk)
  );

  always_ff @(posedge e4_clk) begin
    e4_addr_q <= a_addr_q;
    e4_set_q <= a_set_q;
    e4_way_q <= a_way_q;
    e4_opcode_q <= a_opcode_q;
    e4_id_q <= a_id_q;
    e4_hitable_q <= snapshot;
    e4_valid_q <= snapshot_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e4_host_q <= 1'b0;
      e4_bisnp_q <= 1'b0;
    end else begin
      e4_host_q <= a_host_q;
      e4_bisnp_q <= a_bisnp_q;
    end
  end

  //--------------------------------------------------------------------------
  // Compare, each macro against its own half of the tag, and the spare's line
  // A completion of a hit way matched in this cycle is forwarded as completion first.
  // Until the decision the way's valid bit changes only by that completion, so the
  // snapshot stands in for the lookup of the valid vector.
  logic [4:0] hit;
  logic [4:0] first;
  logic [4:0] write;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      hit[w] = e4_hitable_q[w]
             & (tag_low_data[w][22:0] == e4_addr_q[30:8])
             & (tag_high_data[w][14:0] == e4_addr_q[45:31]);
      first[w] = e4_valid_q[w]
               & ((drs_clear & (drs_index == {1'b0, e4_set_q, 2'(w)})) | (ndr_clear & (ndr_index == {1'b0, e4_set_q, 2'(w)})));
      write[w] = tag_high_data[w][18];
    end
    hit[4] = e4_hitable_q[4] & (spare_addr == e4_addr_q);
    first[4] = e4_valid_q[4] & (spare_drs_clear | spare_ndr_clear);
    write[4] = 1'b1;
  end

  //--------------------------------------------------------------------------
  // E5 register
  logic e5_clk;
  logic payload_clk;

  bih_clock_gate u_e5_gate (
    .clk(clk),
    .enable(e4_host_q | e4_bisnp_q),
    .scan_en(scan_en),
    .gclk(e5_clk)
  );

  bih_clock_gate u_payload_gate (
    .clk(clk),
    .enable(e4_bisnp_q),
    .scan_en(scan_en),
    .gclk(payload_clk)
  );

  always_ff @(posedge e5_clk) begin
    dec_id_q <= e4_id_q;
    dec_set_q <= e4_set_q;
    dec_hit_q <= hit & {5{e4_bisnp_q}};
    dec_first_q <= hit & first;
    dec_write_q <= hit & e4_valid_q & write & ~first & {5{e4_bisnp_q}};
    m5_addr_q <= e4_addr_q;
    m5_opcode_q <= e4_host_q ? e4_opcode_q : 4'hF;
    m5_tag_q <= e4_host_q ? (e4_way_q[2] ? 11'h400 : {1'b0, e4_set_q, e4_way_q[1:0]}) : 11'(e4_id_q);
    m5_conflict_q <= ~e4_host_q;
  end

  always_ff @(posedge payload_clk) begin
    dec_payload_q <= payload_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid_q <= 1'b0;
      m5_valid_q <= 1'b0;
    end else begin
      dec_valid_q <= e4_bisnp_q;
      m5_valid_q <= e4_host_q | (e4_bisnp_q & |hit);
    end
  end

  assign dec_valid = dec_valid_q;
  assign dec_id = 7'(dec_id_q);
  assign dec_hit = dec_hit_q;
  assign dec_first = dec_first_q;
  assign dec_write = dec_write_q;
  assign dec_payload = dec_payload_q;
  assign m5_valid = m5_valid_q;
  assign m5_addr = m5_addr_q;
  assign m5_opcode = m5_opcode_q;
  assign m5_tag = m5_tag_q;
  assign m5_conflict = m5_conflict_q;
  assign a_busy = a_host_q | a_bisnp_q;
  assign e4_busy = e4_host_q | e4_bisnp_q;
  assign a_bisnp_busy = a_bisnp_q;
  assign e4_bisnp_busy = e4_bisnp_q;

  //--------------------------------------------------------------------------
  // Entries in use
  bih_usage_count u_usage (
    .clk(clk),
    .scan_en(scan_en),
    .in_use(valid_bits | open_bits),
    .spare_in_use(spare_valid | spare_open),
    .group_load(valid_group_load | open_group_load),
    .count(used)
  );

endmodule
