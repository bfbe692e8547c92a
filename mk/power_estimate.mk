# Power estimate at SS on a placed database with its clock tree, before routing, with the activity of the
# bench's workload simulated on that database's own netlist. A flow report: sign-off's figure stands.

# Release 4.0's tree by default
POWER_BUILD ?= $(B0_BUILD)
POWER_SRC ?= $(POWER_BUILD)/src
POWER_DATABASE ?= $(POWER_BUILD)/4_cts.odb
POWER_LIMITS ?= signoff/$(B0).limits.toml
POWER_SETTINGS ?= $(B0_SETTINGS_FILE)
POWER_SDC ?= constraints/$(DESIGN).func.sdc
POWER_OUT ?= $(POWER_BUILD)/power_estimate
POWER_MIN_ANNOTATED_PCT ?= 95
POWER_SIMULATOR ?= tools/sim_four_state.sh

.PHONY: power-estimate c0-power-estimate

# The dump's counter keeps pace with the simulator, which writes about 1.7 GB of VCD on the workload
$(POWER_OUT)/vcd_activity: scripts/vcd_activity.c
	@mkdir -p $(@D)
	$(CC) -O2 -o $@ $<

power-estimate: $(POWER_OUT)/vcd_activity
	@THREADS=$(THREADS) python3 scripts/power_estimate.py --pnr "$(PNR)" --simulator $(POWER_SIMULATOR) \
	  --counter $(POWER_OUT)/vcd_activity --database $(POWER_DATABASE) --source $(POWER_SRC) \
	  --limits $(POWER_LIMITS) --sdc $(POWER_SDC) --settings $(POWER_SETTINGS) --out $(POWER_OUT) \
	  --min-annotated-pct $(POWER_MIN_ANNOTATED_PCT)

# Release 5.0's tree, from its trial folder when C0_LAYOUT_BUILD names one
c0-power-estimate:
	$(MAKE) power-estimate POWER_BUILD=$(C0_LAYOUT_BUILD) POWER_SRC=$(C0_SRC) \
	  POWER_LIMITS=signoff/$(C0).limits.toml POWER_SETTINGS=$(C0_SETTINGS_FILE)
