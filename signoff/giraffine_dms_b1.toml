# Sign-off of release 4.1 of the giraffine_dms macro: HWCONFIG and revision 3 as a metal-only ECO on the release 4.0 layout
include = "signoff/giraffine_dms_b0.limits.toml"
design = "build/giraffine_dms_b1/design.json"
name = "giraffine_dms_b1"

# A run can judge a saved copy of the layout with -D layout=FOLDER
[vars]
layout = "build/giraffine_dms_b1"

[files]
synth = "$layout/synth.v"
def = "$layout/2_route.def"
gds = "$layout/2_route.gds"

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

# A metal stepping: release 4.0's cells stay where they are, and so do the wires and vias from V4 up,
# so that only M1 to M4 and the vias between them change
[frozen]
start = "build/giraffine_dms_b0/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 4.1 takes HWCONFIG and revision 3 from spare gates and the revision ties, rewired on M1 to M4"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Faults of the stepping's function, each in the stepping's copy and caught by its bench: the term
# unqualified by the read access (design review S2), a compare without one address bit, ID left at
# revision 2 and HWCONFIG without bit 4
[[fault]]
name = "rtl_term_unqualified"
build = "patch -d build/giraffine_dms_b1/src -p1 < eco/b1/faults/rtl_term_unqualified.patch"
fails = "bench"

[[fault]]
name = "rtl_compare_without_bit5"
build = "patch -d build/giraffine_dms_b1/src -p1 < eco/b1/faults/rtl_compare_without_bit5.patch"
fails = "bench"

[[fault]]
name = "rtl_revision_2"
build = "patch -d build/giraffine_dms_b1/src -p1 < eco/b1/faults/rtl_revision_2.patch"
fails = "bench"

[[fault]]
name = "rtl_hwconfig_bit4_low"
build = "patch -d build/giraffine_dms_b1/src -p1 < eco/b1/faults/rtl_hwconfig_bit4_low.patch"
fails = "bench"

# A fault of the edit itself: the term's NOR takes its group's TIELO in place of the read enable. The
# edit and its routing run again in the copy, and the routed netlist no longer matches the RTL.
[[fault]]
name = "edit_term_unqualified"
build = "patch -p1 < eco/b1/faults/edit_term_unqualified.patch && make b1-fault-route"
fails = "rtl"
needs = ["build/giraffine_dms_b0/7_eco.odb", "build/giraffine_dms_b0/7_eco.def", "build/giraffine_dms_b0/synth.v"]
