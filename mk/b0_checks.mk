# Release 4.0: hand-off views and own checks of the spare-cell base, on its layout

# Only the view and check folders and the constraints move, as for the other releases: the release 1.0
# stage rules keep their own build folder.
B0_VIEW_VARS = SDC=$(B0_SDC) VIEWS=$(B0_BUILD)/views CHECKS=$(B0_BUILD)/checks \
  LOGS=$(B0_BUILD)/logs MODEL_SDC=$(B0_BUILD)/model/$(DESIGN).model.sdc \
  VIEWS_DATABASE=$(B0_BUILD)/7_eco.odb CHAIN_FILE=$(B0_BUILD)/scan_chains.txt \
  RESET_X_NETLIST=$(B0_BUILD)/7_eco.v

# Earliest and latest SRAM clock arrival from the registers' mean, in ps: release 1.0's window
# (design specification, Clocking, SRAM clock arrival)
B0_SRAM_CLOCK_WINDOW := -120 0

B0_CHECK_VARS = $(B0_VIEW_VARS) SRAM_CLOCK_WINDOW="$(B0_SRAM_CLOCK_WINDOW)"

# The utilization ceiling is the one that the base's floorplan settings hold, spare groups counted
B0_UTILIZATION_CEILING = $(shell sed -n 's/^set utilization_ceiling \([0-9.]*\).*/\1/p' $(B0_SETTINGS_FILE))

B0_FLOORPLAN_CHECK = BUILD_DIR=$(B0_BUILD) NETLIST=$(B0_BUILD)/synth.v LAYOUT_SETTINGS=$(B0_SETTINGS_FILE) \
  CHECK_UTILIZATION_CEILING=$(B0_UTILIZATION_CEILING) $(PNR) scripts/check_floorplan.tcl

.PHONY: b0-views b0-checks b0-check-floorplan b0-check-lef b0-handoff b0-signoff b0-early

b0-views:
	$(MAKE) views $(B0_VIEW_VARS)

# Every check runs even when an earlier one fails; the target fails if any did. The reset checks are
# those of the base's copy, which simulate its RTL with the revision wrapper.
b0-checks: $(B0_SRC)/.patched
	status=0; \
	$(MAKE) -k checks $(B0_CHECK_VARS) || status=1; \
	mkdir -p $(B0_BUILD)/checks; \
	cd $(B0_SRC) && python3 scripts/check_reset_x_netlist.py --netlist $(abspath $(B0_BUILD)/7_eco.v) \
	  --chains $(abspath $(B0_BUILD)/scan_chains.txt) --func-sdc $(abspath $(B0_SDC)) \
	  --shift-sdc $(abspath $(B0_SHIFT_SDC)) --output $(abspath $(B0_BUILD)/checks/reset_x_netlist) \
	  || status=1; cd $(CURDIR); \
	FUNC_SDC=$(abspath $(B0_SDC)) SHIFT_SDC=$(abspath $(B0_SHIFT_SDC)) \
	  OUT_DIR=$(abspath $(B0_BUILD)/checks/reset_x) $(B0_SRC)/scripts/check_reset_x.sh || status=1; \
	$(MAKE) b0-check-floorplan || status=1; \
	$(MAKE) b0-check-lef || status=1; \
	$(MAKE) b0-check-revision || status=1; \
	exit $$status

# Outline, utilization with the spare groups, columns, pins, layers, scan chains, spare groups and
# revision cells, on the routed layout or on another database of the base's
B0_FLOORPLAN_DATABASE ?= $(B0_BUILD)/7_eco.odb

b0-check-floorplan:
	@mkdir -p $(B0_BUILD)/checks
	@CHECK_DATABASE=$(B0_FLOORPLAN_DATABASE) $(B0_FLOORPLAN_CHECK) > $(B0_BUILD)/checks/floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|Floorplan check)' $(B0_BUILD)/checks/floorplan.log \
	  || { echo "FLOORPLAN FAIL: no verdict, see $(B0_BUILD)/checks/floorplan.log"; exit 1; }; exit $$status

# The base's LEF abstract must have release 1.0's size, pins, layers and offsets, so that the chip
# takes it in place of release 1.1
b0-check-lef: $(RELEASE_LEF) $(B0_BUILD)/views/$(DESIGN).lef
	@status=0; \
	python3 scripts/check_lef_abstract.py --reference $(RELEASE_LEF) $(B0_BUILD)/views/$(DESIGN).lef || status=1; \
	python3 scripts/check_lef_pins.py $(B0_BUILD)/views/$(DESIGN).lef || status=1; \
	exit $$status

# The base's layout to GDS, its hand-off set and every own check on it
b0-handoff: b0-layout
	$(MAKE) b0-views
	$(MAKE) b0-checks

# The base's whole sign-off: its layout and views, the project's own checks, the equivalence proofs
# and the sign-off command. Every part runs even when an earlier one fails; the target fails if any did.
b0-signoff: b0-layout
	$(MAKE) b0-views $(B0_BUILD)/design.json
	status=0; \
	$(MAKE) b0-checks || status=1; \
	$(MAKE) b0-equiv || status=1; \
	signoff run signoff/$(B0).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(B0) || status=1; \
	exit $$status

# Sign-off's early check on the placed layout
b0-early: b0-place
	signoff run signoff/$(B0).toml --early $(B0_BUILD)/3_place.def --out $(SIGNOFF_OUT)/$(B0)_early

# The base's part of the README's test command: synthesis with its proof, the revision check and that
# check's failure on a folded netlist, and the layout to placement with the placed netlist's proof, the
# revision check, the floorplan check and sign-off's early check. make ci runs it beside the other
# releases' parts.
.PHONY: b0-ci-layout
b0-ci-layout:
	$(MAKE) b0-equiv-synth b0-check-revision-fault
	$(MAKE) b0-equiv-place
	$(MAKE) b0-check-floorplan B0_FLOORPLAN_DATABASE=$(B0_BUILD)/3_place.odb
	$(MAKE) b0-early

# The base's layout, for the README
doc/layout_b0.png: $(B0_BUILD)/7_eco.odb flow/picture.tcl
	PICTURE_DEF=$(B0_BUILD)/7_eco.def PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.45 \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(B0_BUILD)/logs/picture.log 2>&1

# Leakage and clock power of the spare groups at SS, with the flow's default activity, against the
# design's total at the same activity
.PHONY: b0-spare-power
b0-spare-power: $(B0_BUILD)/7_eco.odb
	@mkdir -p $(B0_BUILD)/checks
	@$(B0_REPORT_ENV) REPORT_DATABASE=$< REPORT_SPEF=$(B0_BUILD)/7_eco.spef $(PNR) scripts/report_spare_power.tcl \
	  > $(B0_BUILD)/logs/spare_power.log 2>&1 || { tail -20 $(B0_BUILD)/logs/spare_power.log; exit 1; }
	@awk '/^Total/ && !total { total = $$5; leak = $$4 } \
	  /^Spare flops/ { part = "flops" } /^Spare cells/ { part = "cells" } /^End of spare cells/ { part = "" } \
	  part != "" && $$5 ~ /^spare_g/ { internal[part] += $$1; leakage[part] += $$3; sum[part] += $$4; count[part]++ } \
	  END { if (!total || !count["cells"] || !count["flops"]) { print "SPARE POWER FAIL: report incomplete"; exit 1 } \
	    printf "Design at SS, default activity: %.3f mW, leakage %.3f mW\n", 1e3 * total, 1e3 * leak; \
	    printf "Spare cells: %d, leakage %.2f uW (%.2f%% of the leakage), total %.1f uW (%.2f%%)\n", count["cells"], \
	      1e6 * leakage["cells"], 100 * leakage["cells"] / leak, 1e6 * sum["cells"], 100 * sum["cells"] / total; \
	    printf "Spare flops: %d, clock pin internal power %.1f uW\n", count["flops"], 1e6 * internal["flops"] }' \
	  $(B0_BUILD)/logs/spare_power.log | tee $(B0_BUILD)/checks/spare_power.txt
