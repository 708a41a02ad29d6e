// Back-invalidate handler of one CXL x8 port: reset synchronizers, data path
// pass-through, register port and the message pipeline (ingress, tracker, snoop
// engine, egress).
module bih #(
  parameter int SNOOP_ENTRIES = 48,
  parameter logic [31:0] BLOCK_ID = 32'hB1C0_0101
) (
  input          clk_core,
  input          clk_reg,
  input          rst_core_n,
  input          rst_reg_n,
  input          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [16:0]  scan_out,

  // west edge, port link layer
  input          s2m_bisnp_valid,
  input  [87:0]  s2m_bisnp_data,
  output         s2m_bisnp_crd,
  input          s2m_ndr_valid,
  input  [87:0]  s2m_ndr_data,
  output         s2m_ndr_crd,
  input          s2m_drs_valid,
  input  [15:0]  s2m_drs_tag,
  output         s2m_drs_crd,
  output         m2s_req_valid,
  output [87:0]  m2s_req_data,
  input          m2s_req_crd,
  output         m2s_birsp_valid,
  output [87:0]  m2s_birsp_data,
  input          m2s_birsp_crd,
  input  [575:0] dp_s2m_in,
  output [575:0] dp_m2s_out,

  // east edge, mesh stop
  input          host_req_valid,
  input  [95:0]  host_req_data,
  output         host_req_rd_ready,
  output         host_req_wr_ready,
  output         snp_req_valid,
  output [79:0]  snp_req_data,
  input          snp_req_ready,
  input          snp_rsp_valid,
  input  [23:0]  snp_rsp_data,
  output         snp_rsp_ready,
  output [575:0] dp_s2m_out,
  input  [575:0] dp_m2s_in,

  // north edge, register port
  input          reg_req,
  input          reg_write,
  input  [15:0]  reg_addr,
  input  [31:0]  reg_wdata,
  output         reg_ack,
  output [31:0]  reg_rdata
);

  // Snoop entry IDs are 7 bits at the ports and as wide as the entries need inside
  localparam int SNOOP_ID_WIDTH = $clog2(SNOOP_ENTRIES);

  // Chains are stitched in the layout flow
  assign scan_out = '0;

  //--------------------------------------------------------------------------
  // Resets
  logic rst_core;
  logic rst_reg;
  logic rst_reg_in_core;
  logic rst_core_in_reg;

  bih_reset_sync u_rst_core (
    .clk(clk_core),
    .rst_n_pin(rst_core_n),
    .rst(rst_core)
  );

  bih_reset_sync u_rst_reg (
    .clk(clk_reg),
    .rst_n_pin(rst_reg_n),
    .rst(rst_reg)
  );

  bih_reset_sync u_rst_reg_in_core (
    .clk(clk_core),
    .rst_n_pin(rst_reg_n),
    .rst(rst_reg_in_core)
  );

  bih_reset_sync u_rst_core_in_reg (
    .clk(clk_reg),
    .rst_n_pin(rst_core_n),
    .rst(rst_core_in_reg)
  );

  //--------------------------------------------------------------------------
  // Data path pass-through
  bih_passthru u_pass_s2m (
    .clk(clk_core),
    .d(dp_s2m_in),
    .q(dp_s2m_out)
  );

  bih_passthru u_pass_m2s (
    .clk(clk_core),
    .d(dp_m2s_in),
    .q(dp_m2s_out)
  );

  //--------------------------------------------------------------------------
  // Pipeline signals

  // snoop engine
  logic         alloc_ready;
  logic [6:0]   alloc_id;
  logic         alloc;
  logic         rec_valid;
  logic         rec_head_valid;
  logic [6:0]   rec_id;
  logic [45:0]  rec_addr;
  logic [1:0]   rec_opcode;
  logic [11:0]  rec_bi_tag;
  logic [11:0]  rec_bi_id;
  logic [7:0]   rec_set;
  logic [45:0]  host_addr;
  logic         host_line_open;
  logic [6:0]   host_line_id;
  logic [45:0]  fifo_addr;
  logic [6:0]   fifo_id;
  logic         fifo_line_open;
  logic         attach_valid;
  logic         write_head_valid;
  logic [6:0]   attach_id;
  logic [2:0]   attach_way;
  logic [5:0]   held_write_valid;
  logic [275:0] held_write_addr;
  logic         dec_valid;
  logic [6:0]   dec_id;
  logic [4:0]   dec_hit;
  logic [4:0]   dec_first;
  logic [4:0]   dec_write;
  logic [127:0] dec_payload;
  logic [11:0]  spare_req_id;
  logic         spare_close;
  logic         resolve_valid;
  logic [7:0]   resolve_set;
  logic [3:0]   resolve_ways;

  // free-way search, read head first
  logic [1:0][7:0] hash_set;
  logic [1:0]   port_load;
  logic [1:0][7:0] port_set;
  logic [1:0]   cand_free;
  logic [1:0][1:0] cand_way;
  logic         spare_free;

  // stage A
  logic         a_load;
  logic         a_host;
  logic         a_bisnp;
  logic [45:0]  a_addr;
  logic [7:0]   a_set;
  logic [2:0]   a_way;
  logic [3:0]   a_opcode;
  logic [11:0]  a_req_id;
  logic [15:0]  a_cmd_tag;
  logic [6:0]   a_id;

  // egress side
  logic         credit_start;
  logic         credit_take;
  logic         read_credit_ok;
  logic         write_credit_ok;
  logic         slot_ok;
  logic         m5_valid;
  logic [45:0]  m5_addr;
  logic [3:0]   m5_opcode;
  logic [10:0]  m5_tag;
  logic         m5_conflict;
  logic         a_busy;
  logic         e4_busy;
  logic         head_bisnp;
  logic         a_bisnp_busy;
  logic         e4_bisnp_busy;
  logic         drs_clear;
  logic [10:0]  drs_index;
  logic         ndr_clear;
  logic [10:0]  ndr_index;
  logic         drs_entry_valid;
  logic         ndr_entry_valid;
  logic         drs_cmp_valid;
  logic         ndr_cmp_valid;
  logic         ack_valid;
  logic [6:0]   ack_id;

  // status, counts and errors
  logic [3:0]   ctrl_reserve;
  logic [10:0]  tracker_used;
  logic [7:0]   snoop_used;
  logic         quiet;
  logic         cnt_bisnp;
  logic         cnt_conflict;
  logic         cnt_drop;
  logic         err_bisnp_over;
  logic         err_drs_free;
  logic [10:0]  err_drs_tag;
  logic         err_ndr_free;
  logic [10:0]  err_ndr_tag;
  logic         err_ack_tag;
  logic [6:0]   err_ack_value;
  logic         err_req_crd;
  logic         err_ndr_opcode;
  logic [2:0]   err_opcode;
  logic         err_ack_unopen;
  logic [6:0]   err_ack_id;
  logic         err_rsp_idle;
  logic [6:0]   err_rsp_id;
  logic         err_birsp_crd;

  //--------------------------------------------------------------------------
  // Units
  bih_ingress #(
    .ID_WIDTH(SNOOP_ID_WIDTH)
  ) u_ingress (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .host_req_valid(host_req_valid),
    .host_req_data(host_req_data),
    .host_req_rd_ready(host_req_rd_ready),
    .host_req_wr_ready(host_req_wr_ready),
    .s2m_bisnp_valid(s2m_bisnp_valid),
    .s2m_bisnp_data(s2m_bisnp_data),
    .s2m_bisnp_crd(s2m_bisnp_crd),
    .credit_start(credit_start),
    .alloc_ready(alloc_ready),
    .alloc_id(alloc_id),
    .alloc(alloc),
    .rec_valid(rec_valid),
    .rec_head_valid(rec_head_valid),
    .rec_id(rec_id),
    .rec_addr(rec_addr),
    .rec_opcode(rec_opcode),
    .rec_bi_tag(rec_bi_tag),
    .rec_bi_id(rec_bi_id),
    .rec_set(rec_set),
    .host_addr(host_addr),
    .host_line_open(host_line_open),
    .host_line_id(host_line_id),
    .fifo_addr(fifo_addr),
    .fifo_id(fifo_id),
    .fifo_line_open(fifo_line_open),
    .attach_valid(attach_valid),
    .write_head_valid(write_head_valid),
    .attach_id(attach_id),
    .attach_way(attach_way),
    .held_write_valid(held_write_valid),
    .held_write_addr(held_write_addr),
    .hash_set(hash_set),
    .port_load(port_load),
    .port_set(port_set),
    .cand_free(cand_free),
    .cand_way(cand_way),
    .spare_free(spare_free),
    .read_credit_ok(read_credit_ok),
    .write_credit_ok(write_credit_ok),
    .slot_ok(slot_ok),
    .head_bisnp(head_bisnp),
    .a_load(a_load),
    .a_host(a_host),
    .a_bisnp(a_bisnp),
    .a_addr(a_addr),
    .a_set(a_set),
    .a_way(a_way),
    .a_opcode(a_opcode),
    .a_req_id(a_req_id),
    .a_cmd_tag(a_cmd_tag),
    .a_id(a_id),
    .credit_take(credit_take),
    .cnt_bisnp(cnt_bisnp),
    .err_bisnp_over(err_bisnp_over)
  );

  bih_tracker #(
    .ID_WIDTH(SNOOP_ID_WIDTH)
  ) u_tracker (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .hash_set(hash_set),
    .port_load(port_load),
    .port_set(port_set),
    .cand_free(cand_free),
    .cand_way(cand_way),
    .spare_free(spare_free),
    .a_load(a_load),
    .a_host(a_host),
    .a_bisnp(a_bisnp),
    .a_addr(a_addr),
    .a_set(a_set),
    .a_way(a_way),
    .a_opcode(a_opcode),
    .a_req_id(a_req_id),
    .a_cmd_tag(a_cmd_tag),
    .a_id(a_id),
    .drs_clear(drs_clear),
    .drs_index(drs_index),
    .ndr_clear(ndr_clear),
    .ndr_index(ndr_index),
    .drs_entry_valid(drs_entry_valid),
    .ndr_entry_valid(ndr_entry_valid),
    .resolve_valid(resolve_valid),
    .resolve_set(resolve_set),
    .resolve_ways(resolve_ways),
    .spare_close(spare_close),
    .dec_valid(dec_valid),
    .dec_id(dec_id),
    .dec_hit(dec_hit),
    .dec_first(dec_first),
    .dec_write(dec_write),
    .dec_payload(dec_payload),
    .spare_req_id(spare_req_id),
    .m5_valid(m5_valid),
    .m5_addr(m5_addr),
    .m5_opcode(m5_opcode),
    .m5_tag(m5_tag),
    .m5_conflict(m5_conflict),
    .a_busy(a_busy),
    .e4_busy(e4_busy),
    .a_bisnp_busy(a_bisnp_busy),
    .e4_bisnp_busy(e4_bisnp_busy),
    .used(tracker_used)
  );

  bih_snoop #(
    .ENTRIES(SNOOP_ENTRIES)
  ) u_snoop (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .alloc_ready(alloc_ready),
    .alloc_id(alloc_id),
    .alloc(alloc),
    .rec_valid(rec_valid),
    .rec_head_valid(rec_head_valid),
    .rec_id(rec_id),
    .rec_addr(rec_addr),
    .rec_opcode(rec_opcode),
    .rec_bi_tag(rec_bi_tag),
    .rec_bi_id(rec_bi_id),
    .rec_set(rec_set),
    .host_addr(host_addr),
    .host_line_open(host_line_open),
    .host_line_id(host_line_id),
    .fifo_addr(fifo_addr),
    .fifo_id(fifo_id),
    .fifo_line_open(fifo_line_open),
    .attach_valid(attach_valid),
    .write_head_valid(write_head_valid),
    .attach_id(attach_id),
    .attach_way(attach_way),
    .held_write_valid(held_write_valid),
    .held_write_addr(held_write_addr),
    .dec_valid(dec_valid),
    .dec_id(dec_id),
    .dec_hit(dec_hit),
    .dec_first(dec_first),
    .dec_write(dec_write),
    .dec_payload(dec_payload),
    .spare_req_id(spare_req_id),
    .drs_clear(drs_clear),
    .drs_cmp_valid(drs_cmp_valid),
    .drs_cmp_index(drs_index),
    .ndr_clear(ndr_clear),
    .ndr_cmp_valid(ndr_cmp_valid),
    .ndr_cmp_index(ndr_index),
    .ack_valid(ack_valid),
    .ack_id(ack_id),
    .resolve_valid(resolve_valid),
    .resolve_set(resolve_set),
    .resolve_ways(resolve_ways),
    .spare_close(spare_close),
    .snp_req_valid(snp_req_valid),
    .snp_req_data(snp_req_data),
    .snp_req_ready(snp_req_ready),
    .snp_rsp_valid(snp_rsp_valid),
    .snp_rsp_data(snp_rsp_data),
    .snp_rsp_ready(snp_rsp_ready),
    .m2s_birsp_valid(m2s_birsp_valid),
    .m2s_birsp_data(m2s_birsp_data),
    .m2s_birsp_crd(m2s_birsp_crd),
    .quiet(quiet),
    .used(snoop_used),
    .err_ack_unopen(err_ack_unopen),
    .err_ack_id(err_ack_id),
    .err_rsp_idle(err_rsp_idle),
    .err_rsp_id(err_rsp_id),
    .err_birsp_crd(err_birsp_crd),
    .cnt_drop(cnt_drop)
  );

  bih_egress u_egress (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .m2s_req_valid(m2s_req_valid),
    .m2s_req_data(m2s_req_data),
    .m2s_req_crd(m2s_req_crd),
    .s2m_ndr_valid(s2m_ndr_valid),
    .s2m_ndr_data(s2m_ndr_data),
    .s2m_ndr_crd(s2m_ndr_crd),
    .s2m_drs_valid(s2m_drs_valid),
    .s2m_drs_tag(s2m_drs_tag),
    .s2m_drs_crd(s2m_drs_crd),
    .credit_start(credit_start),
    .m5_valid(m5_valid),
    .m5_addr(m5_addr),
    .m5_opcode(m5_opcode),
    .m5_tag(m5_tag),
    .m5_conflict(m5_conflict),
    .credit_take(credit_take),
    .a_busy(a_busy),
    .e4_busy(e4_busy),
    .head_bisnp(head_bisnp),
    .a_bisnp_busy(a_bisnp_busy),
    .e4_bisnp_busy(e4_bisnp_busy),
    .ctrl_reserve(ctrl_reserve),
    .read_credit_ok(read_credit_ok),
    .write_credit_ok(write_credit_ok),
    .slot_ok(slot_ok),
    .drs_clear(drs_clear),
    .drs_index(drs_index),
    .ndr_clear(ndr_clear),
    .ndr_index(ndr_index),
    .drs_entry_valid(drs_entry_valid),
    .ndr_entry_valid(ndr_entry_valid),
    .drs_cmp_valid(drs_cmp_valid),
    .ndr_cmp_valid(ndr_cmp_valid),
    .ack_valid(ack_valid),
    .ack_id(ack_id),
    .err_drs_free(err_drs_free),
    .err_drs_tag(err_drs_tag),
    .err_ndr_free(err_ndr_free),
    .err_ndr_tag(err_ndr_tag),
    .err_ack_tag(err_ack_tag),
    .err_ack_value(err_ack_value),
    .err_req_crd(err_req_crd),
    .err_ndr_opcode(err_ndr_opcode),
    .err_opcode(err_opcode),
    .cnt_conflict(cnt_conflict)
  );

  //--------------------------------------------------------------------------
  // Register port
  // A bad ack tag and an ack for an unopened entry come from different units but
  // never in one cycle, since NDR carries one message a cycle.
  logic [7:0]   err_pulse;
  logic [127:0] err_value;

  assign err_pulse = {err_ndr_opcode, err_bisnp_over, err_birsp_crd, err_req_crd,
                      err_rsp_idle, err_ack_tag | err_ack_unopen, err_ndr_free, err_drs_free};
  assign err_value = {13'd0, err_opcode,
                      16'd0,
                      16'd0,
                      16'd0,
                      9'd0, err_rsp_id,
                      9'd0, (err_ack_tag ? err_ack_value : err_ack_id),
                      5'd0, err_ndr_tag,
                      5'd0, err_drs_tag};

  bih_regs #(
    .BLOCK_ID(BLOCK_ID)
  ) u_regs (
    .clk_reg(clk_reg),
    .rst_reg(rst_reg),
    .rst_core_in_reg(rst_core_in_reg),
    .clk_core(clk_core),
    .rst_core(rst_core),
    .rst_reg_in_core(rst_reg_in_core),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .err_pulse(err_pulse),
    .err_value(err_value),
    .stat_tracker_used(tracker_used),
    .stat_snoop_used(snoop_used),
    .stat_quiet(quiet),
    .cnt_drop(cnt_drop),
    .cnt_bisnp(cnt_bisnp),
    .cnt_conflict(cnt_conflict),
    .ctrl_reserve(ctrl_reserve)
  );

endmodule
