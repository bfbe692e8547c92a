# Release 6.0: the bench on the routed netlist in four states, with release 5.0's SRAM models and their
# clock check

# The routed netlist, the copy whose bench runs and the configuration that names the models. The bench
# holds scan_en low, so the chains stay off.
D0_GATESIM_NETLIST ?= $(D0_BUILD)/7_eco.v
D0_GATESIM_FROM ?= $(D0_SRC)
D0_GATESIM_CONFIG ?= $(D0_CONFIG)
D0_GATESIM_DIR ?= $(D0_BUILD)/gatesim_models

# random_start is the bench's shortest run (about 11,400 clk_pix cycles). It starts from unknown
# registers, reads ID, and its two flushes leave every SRAM idle for thousands of cycles, where a gate
# enable held high gives a clock edge with ce_in low.
D0_GATESIM_TEST ?= random_start
D0_GATESIM_SEED ?= 12
D0_GATESIM_STUCK_GATE ?= u_raw_buf.g_row[0].g_macro[0].g_64.u_sram.u_clock_gate.u_cell

D0_GATESIM = python3 scripts/gatesim_models.py --netlist $(D0_GATESIM_NETLIST) --bench $(D0_GATESIM_FROM) \
  --config $(D0_GATESIM_CONFIG) --test $(D0_GATESIM_TEST) --seed $(D0_GATESIM_SEED)

.PHONY: d0-gatesim-models d0-gatesim-models-fault

d0-gatesim-models: d0-src
	$(D0_GATESIM) --output $(D0_GATESIM_DIR)/routed

# The same run on a copy of the netlist with one SRAM gate's enable tied high must fail on the models'
# check at that macro and on nothing else
d0-gatesim-models-fault: d0-src
	$(D0_GATESIM) --output $(D0_GATESIM_DIR)/stuck_gate --stuck-gate '$(D0_GATESIM_STUCK_GATE)'
