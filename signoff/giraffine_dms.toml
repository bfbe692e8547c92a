# Sign-off of the giraffine_dms macro, hardened flat as one level
include = "signoff/giraffine_dms.limits.toml"
design = "design.json"

[files]
synth = "build/giraffine_dms/synth.v"
def = "build/giraffine_dms/6_final.def"
gds = "build/giraffine_dms/6_final.gds"

# The kit's SRAM views are abstract and its simulation model ORs a write into the stored word,
# so the benches and the gate-level runs use the project's models with a true overwrite.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/giraffine_dms.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/giraffine_dms.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after global placement; the RTL ties scan_out low and leaves scan_in unread"

# Configuration to clk_pix and status to clk_cfg, each a four-phase handshake on levels
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.c_req", "u_cfg_cdc.p_ack", "u_cfg_cdc.s_req", "u_cfg_cdc.s_ack"]
reason = "request and acknowledge levels of the two handshakes, each into a two-stage dms_sync on the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.c_hold"]
reason = "configuration holding register, loaded only on the clk_cfg edge that raises c_req and copied into the pending set only while the synchronized request is high and p_ack low"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.s_hold"]
reason = "status holding register, loaded only on the clk_pix edge that raises s_req and copied into the status copy only while the synchronized request is high and s_ack low"
