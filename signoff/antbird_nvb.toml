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
from = ["u_apb_bridge.request_level", "u_apb_bridge.acknowledge_level"]
reason = "four-phase handshake, each level through a two-flop sync_cell in the receiving domain"

# apb_bridge hold registers
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_address", "u_apb_bridge.hold_write_data", "u_apb_bridge.hold_strobe", "u_apb_bridge.hold_write", "u_apb_bridge.hold_read_data"]
reason = "loaded before the level changes and held until the synchronized acknowledge, so they are stable while they are sampled"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into nine chains after placement, and scan_out is tied low in the RTL"

# coverage
[[coverage.exclude]]
module = "zone_serializer"
text = ["default: changed = entry;"]
reason = "a zone action reaches the serializer only as 1 to 5; any other ZSA is rejected with Invalid Field in Command before the action is applied, for single zones and Select All alike"
