# Sign-off of release 6.0 of the giraffine_dms macro: release 5.0's function with revision 5, laid out again as a compact base in release 3.0's die and pins
include = "signoff/giraffine_dms_d0.limits.toml"
design = "build/giraffine_dms_d0/design.json"
name = "giraffine_dms_d0"

# A run can judge a saved copy of the layout with -D layout=FOLDER
[vars]
layout = "build/giraffine_dms_d0"

[files]
synth = "$layout/synth.v"
def = "$layout/7_eco.def"
gds = "$layout/7_eco.gds"

# The kit's SRAM views are abstract and its simulation model ORs a write into the stored word,
# so the benches and the gate-level runs use the project's models with a true overwrite. Release
# 5.0's copies also flag a clock edge with the chip enable low outside scan shift, since each macro
# is clocked only at its accesses, and release 6.0 keeps them.
[[macro]]
name = "fakeram_256x64"
model = ["eco/c0/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["eco/c0/models/fakeram_256x128.v"]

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

# Lane 3 of the outgoing stripe bus has no source lane, and the interface drives it to zero
[[allow]]
what = "constant_output"
names = ["sbo_valid[3]", "sbo_sof[3]", "sbo_eol[3]", "sbo_pix[72]", "sbo_pix[73]", "sbo_pix[74]", "sbo_pix[75]", "sbo_pix[76]", "sbo_pix[77]", "sbo_pix[78]", "sbo_pix[79]", "sbo_pix[80]", "sbo_pix[81]", "sbo_pix[82]", "sbo_pix[83]", "sbo_pix[84]", "sbo_pix[85]", "sbo_pix[86]", "sbo_pix[87]", "sbo_pix[88]", "sbo_pix[89]", "sbo_pix[90]", "sbo_pix[91]", "sbo_pix[92]", "sbo_pix[93]", "sbo_pix[94]", "sbo_pix[95]"]
reason = "sbo lane 3 is idle by the interface specification: each instance shifts lanes 1 to 3 down one lane"

# The widest register field is the 14-bit height, so the upper write-data bits reach nothing
[[allow]]
what = "unread_input"
names = ["cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register field uses write-data bits 31:14; writes ignore them as the register map says"

# Release 1.1's faults: the kit's OR-ing SRAM model (R1), here in release 5.0's own model, a reset on
# the stripe pass-through (R4), a pixel side that copies the first request after its reset (S1) and a
# fold that lets paired bit errors cancel (E5). The bench reads release 6.0's own copy, so the RTL
# faults go into that copy.
[[fault]]
patch = "eco/c0/faults/sram_or_write.patch"
fails = "bench"

[[fault]]
name = "passthrough_reset"
build = "patch -d build/giraffine_dms_d0/src -p1 < eco/faults/passthrough_reset.patch"
fails = "bench"

[[fault]]
name = "no_skip_after_reset"
build = "patch -d build/giraffine_dms_d0/src -p1 < eco/faults/no_skip_after_reset.patch"
fails = "bench"

[[fault]]
name = "signature_fold_unrotated"
build = "patch -d build/giraffine_dms_d0/src -p1 < eco/faults/signature_fold_unrotated.patch"
fails = "bench"

# Release 5.0's faults in release 6.0's copy: a gate enable held high, which only the models' check
# sees (design review C2), a gate enable from another row's chip enable, ID at revision 3, and a
# revision bit on the wrong tie of its pair
[[fault]]
name = "gate_enable_stuck_high"
build = "patch -d build/giraffine_dms_d0/src -p1 < eco/c0/faults/gate_enable_stuck_high.patch"
fails = "bench"

[[fault]]
name = "gate_enable_other_row"
build = "patch -d build/giraffine_dms_d0/src -p1 < eco/c0/faults/gate_enable_other_row.patch"
fails = "bench"

[[fault]]
name = "rtl_revision_3"
build = "patch -d build/giraffine_dms_d0/src -p1 < eco/d0/faults/rtl_revision_3.patch"
fails = "bench"

[[fault]]
name = "revision_bit_wrong_tie"
build = "patch -d build/giraffine_dms_d0/src -p1 < eco/d0/faults/revision_bit_wrong_tie.patch"
fails = "bench"

# Release 6.0's fault: ID left at revision 4 (the ties as in release 5.0)
[[fault]]
name = "rtl_revision_4"
build = "patch -d build/giraffine_dms_d0/src -p1 < eco/d0/faults/rtl_revision_4.patch"
fails = "bench"
