// 64-entry derivative of bih, on an outline of its own. It differs from bih
// only in the number of snoop entries and in the ID register's value.
module bih64 (
  input          clk_core,
  input          clk_reg,
  input          rst_core_n,
  input          rst_reg_n,
  input          scan_en,
  input  [16:0]  scan_in,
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

  bih #(
    .SNOOP_ENTRIES(64),
    .BLOCK_ID(32'hB1C1_0101)
  ) u_bih (
    .*
  );

endmodule
