# Sign-off configuration of the back-invalidate handler
include = ["signoff/bih.limits.toml", "signoff/bih.bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/bih/synth/bih.v"
def = "build/bih/flow/eco/results/6_final.def"
gds = "build/bih/flow/eco/results/6_final.gds"

# The timing ECO may add and resize cells and route their nets again, and
# nothing else.
[frozen]
start = "build/bih/flow/results/6_final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the post-route timing ECO repairs the routed block on its extracted parasitics"

[[mode]]
name = "func"
sdc = ["constraints/bih_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bih_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

# scan flops and chains come from the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after the floorplan"

# Clock-domain crossings, all at the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_level", "u_regs.ack_level"]
reason = "request and acknowledge levels of the register handshake, each through a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
reason = "asynchronous reset pins, each synchronized by two flops in both clocks"

[[crossing]]
scheme = "qualified"
from = ["u_regs.pin_write", "u_regs.pin_addr", "u_regs.pin_wdata"]
reason = "held by the handshake while the request level crosses, and captured behind a clock gate that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
reason = "held while the acknowledge level crosses, and loaded into rdata_out when the synchronized acknowledge arrives"

# Message fields that the interface reserves
[[allow]]
what = "unread_input"
names = [
  "host_req_data[78]", "host_req_data[79]", "host_req_data[80]", "host_req_data[81]",
  "host_req_data[82]", "host_req_data[83]", "host_req_data[84]", "host_req_data[85]",
  "host_req_data[86]", "host_req_data[87]", "host_req_data[88]", "host_req_data[89]",
  "host_req_data[90]", "host_req_data[91]", "host_req_data[92]", "host_req_data[93]",
  "host_req_data[94]", "host_req_data[95]",
]
reason = "reserved bits of a host request, ignored on input"

[[allow]]
what = "unread_input"
names = [
  "s2m_bisnp_data[72]", "s2m_bisnp_data[73]", "s2m_bisnp_data[74]", "s2m_bisnp_data[75]",
  "s2m_bisnp_data[76]", "s2m_bisnp_data[77]", "s2m_bisnp_data[78]", "s2m_bisnp_data[79]",
  "s2m_bisnp_data[80]", "s2m_bisnp_data[81]", "s2m_bisnp_data[82]", "s2m_bisnp_data[83]",
  "s2m_bisnp_data[84]", "s2m_bisnp_data[85]", "s2m_bisnp_data[86]", "s2m_bisnp_data[87]",
]
reason = "reserved bits of a BISnp, ignored on input"

[[allow]]
what = "unread_input"
names = [
  "s2m_ndr_data[19]", "s2m_ndr_data[20]", "s2m_ndr_data[21]", "s2m_ndr_data[22]",
  "s2m_ndr_data[23]", "s2m_ndr_data[24]", "s2m_ndr_data[25]", "s2m_ndr_data[26]",
  "s2m_ndr_data[27]", "s2m_ndr_data[28]", "s2m_ndr_data[29]", "s2m_ndr_data[30]",
  "s2m_ndr_data[31]", "s2m_ndr_data[32]", "s2m_ndr_data[33]", "s2m_ndr_data[34]",
  "s2m_ndr_data[35]", "s2m_ndr_data[36]", "s2m_ndr_data[37]", "s2m_ndr_data[38]",
  "s2m_ndr_data[39]", "s2m_ndr_data[40]", "s2m_ndr_data[41]", "s2m_ndr_data[42]",
  "s2m_ndr_data[43]", "s2m_ndr_data[44]", "s2m_ndr_data[45]", "s2m_ndr_data[46]",
  "s2m_ndr_data[47]", "s2m_ndr_data[48]", "s2m_ndr_data[49]", "s2m_ndr_data[50]",
  "s2m_ndr_data[51]", "s2m_ndr_data[52]", "s2m_ndr_data[53]", "s2m_ndr_data[54]",
  "s2m_ndr_data[55]", "s2m_ndr_data[56]", "s2m_ndr_data[57]", "s2m_ndr_data[58]",
  "s2m_ndr_data[59]", "s2m_ndr_data[60]", "s2m_ndr_data[61]", "s2m_ndr_data[62]",
  "s2m_ndr_data[63]", "s2m_ndr_data[64]", "s2m_ndr_data[65]", "s2m_ndr_data[66]",
  "s2m_ndr_data[67]", "s2m_ndr_data[68]", "s2m_ndr_data[69]", "s2m_ndr_data[70]",
  "s2m_ndr_data[71]", "s2m_ndr_data[72]", "s2m_ndr_data[73]", "s2m_ndr_data[74]",
  "s2m_ndr_data[75]", "s2m_ndr_data[76]", "s2m_ndr_data[77]", "s2m_ndr_data[78]",
  "s2m_ndr_data[79]", "s2m_ndr_data[80]", "s2m_ndr_data[81]", "s2m_ndr_data[82]",
  "s2m_ndr_data[83]", "s2m_ndr_data[84]", "s2m_ndr_data[85]", "s2m_ndr_data[86]",
  "s2m_ndr_data[87]",
]
reason = "reserved bits of an NDR message, ignored on input"

[[allow]]
what = "unread_input"
names = [
  "snp_rsp_data[10]", "snp_rsp_data[11]", "snp_rsp_data[12]", "snp_rsp_data[13]",
  "snp_rsp_data[14]", "snp_rsp_data[15]", "snp_rsp_data[16]", "snp_rsp_data[17]",
  "snp_rsp_data[18]", "snp_rsp_data[19]", "snp_rsp_data[20]", "snp_rsp_data[21]",
  "snp_rsp_data[22]", "snp_rsp_data[23]",
]
reason = "reserved bits of a snoop response, ignored on input"

[[allow]]
what = "unread_input"
names = [
  "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]",
  "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]",
  "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]",
  "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
  "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
]
reason = "no register takes a write above bit 7 (CTRL and ERR_STATUS are the only writable registers)"

[[allow]]
what = "constant_output"
names = [
  "m2s_req_data[61]", "m2s_req_data[62]", "m2s_req_data[63]",
  "m2s_req_data[64]", "m2s_req_data[65]", "m2s_req_data[66]", "m2s_req_data[67]",
  "m2s_req_data[68]", "m2s_req_data[69]", "m2s_req_data[70]", "m2s_req_data[71]",
  "m2s_req_data[72]", "m2s_req_data[73]", "m2s_req_data[74]", "m2s_req_data[75]",
  "m2s_req_data[76]", "m2s_req_data[77]", "m2s_req_data[78]", "m2s_req_data[79]",
  "m2s_req_data[80]", "m2s_req_data[81]", "m2s_req_data[82]", "m2s_req_data[83]",
  "m2s_req_data[84]", "m2s_req_data[85]", "m2s_req_data[86]", "m2s_req_data[87]",
]
reason = "an M2S Req tag uses bits 10:0 and the bits above are reserved, all driven as zero"

[[allow]]
what = "constant_output"
names = [
  "m2s_birsp_data[72]", "m2s_birsp_data[73]", "m2s_birsp_data[74]", "m2s_birsp_data[75]",
  "m2s_birsp_data[76]", "m2s_birsp_data[77]", "m2s_birsp_data[78]", "m2s_birsp_data[79]",
  "m2s_birsp_data[80]", "m2s_birsp_data[81]", "m2s_birsp_data[82]", "m2s_birsp_data[83]",
  "m2s_birsp_data[84]", "m2s_birsp_data[85]", "m2s_birsp_data[86]", "m2s_birsp_data[87]",
]
reason = "reserved bits of a BIRsp, driven as zero"

[[allow]]
what = "constant_output"
names = [
  "snp_req_data[71]", "snp_req_data[72]", "snp_req_data[73]", "snp_req_data[74]",
  "snp_req_data[75]", "snp_req_data[76]", "snp_req_data[77]", "snp_req_data[78]",
  "snp_req_data[79]",
]
reason = "reserved bits of a snoop, driven as zero"

# The run whose activity gives power: the workload, or another bench run
# for an own measurement (make power-other)
[vars]
workload = "test=workload"

[power]
mode = "func"
workload = "$workload"
# The supply sources, at the chip's assumed bump array, stand in
# signoff/bih.bumps.toml, which make bump-sources writes.

# Committed abstract, rebuilt by make views from the final database
[[rebuilt]]
committed = "views/bih.lef"
built = "build/bih/views/bih.lef"

[[rebuilt]]
committed = "views/bih_*.lib"
built = "build/bih/views/bih_*.lib"

[[rebuilt]]
committed = "views/bih_*.sdc"
built = "build/bih/views/bih_*.sdc"

# Release 1.2 recovers logic power: at least 10% below release 1.1's 19.8 mW
# on the workload at the typical corner, the memories' fixed figures aside.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 17.8

[[goal]]
figure = "power_mw"
max = 81.7

# The bench's gate assertions must catch an enable that misses an event.
[[fault]]
patch = "tests/faults/entry_gate_ndr.patch"
fails = "bench"
