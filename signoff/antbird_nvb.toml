include = "signoff/antbird_nvb.limits.toml"
design = "design.json"

[files]
synth = "build/antbird_nvb/1_synth.v"
odb = "build/antbird_nvb/final.odb"
gds = "build/antbird_nvb/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/antbird_nvb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/antbird_nvb_shift.sdc"]

# the kit's models do not overwrite, or are empty stubs
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
reason = "asserted asynchronously at the pins and released through reset_sync in each domain, the core reset in both"

# apb_bridge handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_level", "u_apb_bridge.acknowledge_level", "u_apb_bridge.core_ready_level"]
reason = "four-phase handshake and the core's ready level, each level through a two-flop sync_cell in the receiving domain"

# apb_bridge hold registers
# Synthesis names the apb side's hold registers after the access outputs that they drive
# (the RTL assigns access_* = hold_*), so the entry names them so.
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.access_address", "u_apb_bridge.access_write_data", "u_apb_bridge.access_strobe", "u_apb_bridge.access_write", "u_apb_bridge.hold_read_data", "u_apb_bridge.hold_read_error"]
reason = "loaded before the level changes and held until the synchronized acknowledge, so they are stable while they are sampled"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into nine chains after placement, and scan_out is tied low in the RTL"

# registers that synthesis recodes
[[retimed]]
registers = ["u_completion_builder.source_code*"]
reason = "synthesis moves the local error status decode ahead of source_code, so the netlist holds the decoded status in registers named error_status_code instead"

# coverage
[[coverage.exclude]]
module = "zone_serializer"
text = ["default: changed = entry;"]
reason = "a zone action reaches the serializer only as 1 to 5; any other ZSA is rejected with Invalid Field in Command before the action is applied, for single zones and Select All alike"

# fields that the response capsule fixes
[[allow]]
what = "constant_output"
names = ["fab_rsp_tdata[64]", "fab_rsp_tdata[65]", "fab_rsp_tdata[66]", "fab_rsp_tdata[67]", "fab_rsp_tdata[68]", "fab_rsp_tdata[69]", "fab_rsp_tdata[70]", "fab_rsp_tdata[71]", "fab_rsp_tdata[72]", "fab_rsp_tdata[73]", "fab_rsp_tdata[74]", "fab_rsp_tdata[75]", "fab_rsp_tdata[76]", "fab_rsp_tdata[77]", "fab_rsp_tdata[78]", "fab_rsp_tdata[79]"]
reason = "SQHD of a response capsule is zero"

[[allow]]
what = "constant_output"
names = ["fab_rsp_tdata[88]", "fab_rsp_tdata[89]", "fab_rsp_tdata[90]", "fab_rsp_tdata[91]", "fab_rsp_tdata[92]", "fab_rsp_tdata[93]", "fab_rsp_tdata[94]", "fab_rsp_tdata[95]"]
reason = "SQID carries the 8-bit fabric queue, zero extended to 16 bits"

[[allow]]
what = "constant_output"
names = ["fab_rsp_tdata[112]"]
reason = "the phase bit of a response capsule is zero"

[[allow]]
what = "constant_output"
names = ["fab_rsp_tdata[128]", "fab_rsp_tdata[129]", "fab_rsp_tdata[130]", "fab_rsp_tdata[131]", "fab_rsp_tdata[132]", "fab_rsp_tdata[133]", "fab_rsp_tdata[134]", "fab_rsp_tdata[135]", "fab_rsp_tdata[136]", "fab_rsp_tdata[137]", "fab_rsp_tdata[138]", "fab_rsp_tdata[139]", "fab_rsp_tdata[140]", "fab_rsp_tdata[141]", "fab_rsp_tdata[142]", "fab_rsp_tdata[143]", "fab_rsp_tdata[144]", "fab_rsp_tdata[145]", "fab_rsp_tdata[146]", "fab_rsp_tdata[147]", "fab_rsp_tdata[148]", "fab_rsp_tdata[149]", "fab_rsp_tdata[150]", "fab_rsp_tdata[151]", "fab_rsp_tdata[152]", "fab_rsp_tdata[153]", "fab_rsp_tdata[154]", "fab_rsp_tdata[155]", "fab_rsp_tdata[156]", "fab_rsp_tdata[157]", "fab_rsp_tdata[158]", "fab_rsp_tdata[159]", "fab_rsp_tdata[160]", "fab_rsp_tdata[161]", "fab_rsp_tdata[162]", "fab_rsp_tdata[163]", "fab_rsp_tdata[164]", "fab_rsp_tdata[165]", "fab_rsp_tdata[166]", "fab_rsp_tdata[167]", "fab_rsp_tdata[168]", "fab_rsp_tdata[169]", "fab_rsp_tdata[170]", "fab_rsp_tdata[171]", "fab_rsp_tdata[172]", "fab_rsp_tdata[173]", "fab_rsp_tdata[174]", "fab_rsp_tdata[175]", "fab_rsp_tdata[176]", "fab_rsp_tdata[177]", "fab_rsp_tdata[178]", "fab_rsp_tdata[179]", "fab_rsp_tdata[180]", "fab_rsp_tdata[181]", "fab_rsp_tdata[182]", "fab_rsp_tdata[183]", "fab_rsp_tdata[184]", "fab_rsp_tdata[185]", "fab_rsp_tdata[186]", "fab_rsp_tdata[187]", "fab_rsp_tdata[188]", "fab_rsp_tdata[189]", "fab_rsp_tdata[190]", "fab_rsp_tdata[191]", "fab_rsp_tdata[192]", "fab_rsp_tdata[193]", "fab_rsp_tdata[194]", "fab_rsp_tdata[195]", "fab_rsp_tdata[196]", "fab_rsp_tdata[197]", "fab_rsp_tdata[198]", "fab_rsp_tdata[199]", "fab_rsp_tdata[200]", "fab_rsp_tdata[201]", "fab_rsp_tdata[202]", "fab_rsp_tdata[203]", "fab_rsp_tdata[204]", "fab_rsp_tdata[205]", "fab_rsp_tdata[206]", "fab_rsp_tdata[207]", "fab_rsp_tdata[208]", "fab_rsp_tdata[209]", "fab_rsp_tdata[210]", "fab_rsp_tdata[211]", "fab_rsp_tdata[212]", "fab_rsp_tdata[213]", "fab_rsp_tdata[214]", "fab_rsp_tdata[215]", "fab_rsp_tdata[216]", "fab_rsp_tdata[217]", "fab_rsp_tdata[218]", "fab_rsp_tdata[219]", "fab_rsp_tdata[220]", "fab_rsp_tdata[221]", "fab_rsp_tdata[222]", "fab_rsp_tdata[223]", "fab_rsp_tdata[224]", "fab_rsp_tdata[225]", "fab_rsp_tdata[226]", "fab_rsp_tdata[227]", "fab_rsp_tdata[228]", "fab_rsp_tdata[229]", "fab_rsp_tdata[230]", "fab_rsp_tdata[231]", "fab_rsp_tdata[232]", "fab_rsp_tdata[233]", "fab_rsp_tdata[234]", "fab_rsp_tdata[235]", "fab_rsp_tdata[236]", "fab_rsp_tdata[237]", "fab_rsp_tdata[238]", "fab_rsp_tdata[239]", "fab_rsp_tdata[240]", "fab_rsp_tdata[241]", "fab_rsp_tdata[242]", "fab_rsp_tdata[243]", "fab_rsp_tdata[244]", "fab_rsp_tdata[245]", "fab_rsp_tdata[246]", "fab_rsp_tdata[247]", "fab_rsp_tdata[248]", "fab_rsp_tdata[249]", "fab_rsp_tdata[250]", "fab_rsp_tdata[251]", "fab_rsp_tdata[252]", "fab_rsp_tdata[253]", "fab_rsp_tdata[254]", "fab_rsp_tdata[255]"]
reason = "bits 255 to 128 of a response capsule are zero"

[[allow]]
what = "constant_output"
names = ["fab_rsp_tlast"]
reason = "a response capsule is exactly one beat"

[[allow]]
what = "constant_output"
names = ["fab_rsp_tuser[8]", "fab_rsp_tuser[9]", "fab_rsp_tuser[10]", "fab_rsp_tuser[11]", "fab_rsp_tuser[12]", "fab_rsp_tuser[13]", "fab_rsp_tuser[14]", "fab_rsp_tuser[15]", "fab_rsp_tuser[16]", "fab_rsp_tuser[17]", "fab_rsp_tuser[18]", "fab_rsp_tuser[19]", "fab_rsp_tuser[20]", "fab_rsp_tuser[21]", "fab_rsp_tuser[22]", "fab_rsp_tuser[23]", "fab_rsp_tuser[24]", "fab_rsp_tuser[25]", "fab_rsp_tuser[26]", "fab_rsp_tuser[27]", "fab_rsp_tuser[28]", "fab_rsp_tuser[29]", "fab_rsp_tuser[30]", "fab_rsp_tuser[31]"]
reason = "the response header holds kind 2 in bits 11 to 8 and zero above"

# inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are ignored"

[[allow]]
what = "unread_input"
names = ["drv_cq_data[64]", "drv_cq_data[65]", "drv_cq_data[66]", "drv_cq_data[67]", "drv_cq_data[68]", "drv_cq_data[69]", "drv_cq_data[70]", "drv_cq_data[71]", "drv_cq_data[72]", "drv_cq_data[73]", "drv_cq_data[74]", "drv_cq_data[75]", "drv_cq_data[76]", "drv_cq_data[77]", "drv_cq_data[78]", "drv_cq_data[79]", "drv_cq_data[80]", "drv_cq_data[81]", "drv_cq_data[82]", "drv_cq_data[83]", "drv_cq_data[84]", "drv_cq_data[85]", "drv_cq_data[86]", "drv_cq_data[87]", "drv_cq_data[88]", "drv_cq_data[89]", "drv_cq_data[90]", "drv_cq_data[91]", "drv_cq_data[92]", "drv_cq_data[93]", "drv_cq_data[94]", "drv_cq_data[95]", "drv_cq_data[112]"]
reason = "the drive's SQHD, SQID and phase bit are not forwarded, since the response capsule sets its own"

[[allow]]
what = "unread_input"
names = ["fab_cap_tuser[12]", "fab_cap_tuser[13]", "fab_cap_tuser[14]", "fab_cap_tuser[15]", "fab_cap_tuser[16]", "fab_cap_tuser[17]", "fab_cap_tuser[18]", "fab_cap_tuser[19]", "fab_cap_tuser[20]", "fab_cap_tuser[21]", "fab_cap_tuser[22]", "fab_cap_tuser[23]", "fab_cap_tuser[24]", "fab_cap_tuser[25]", "fab_cap_tuser[26]", "fab_cap_tuser[27]", "fab_cap_tuser[28]", "fab_cap_tuser[29]", "fab_cap_tuser[30]", "fab_cap_tuser[31]"]
reason = "header bits 31 to 12 are reserved"
