# Release 2.0: hand-off views and own checks of the 1.6 GHz grade, on its layout

# Only the view and check folders and the constraints move, as for release 1.1: the release 1.0 stage
# rules keep their own build folder.
GRADE_VIEW_VARS = SDC=$(GRADE_SDC) VIEWS=$(GRADE_BUILD)/views CHECKS=$(GRADE_BUILD)/checks \
  LOGS=$(GRADE_BUILD)/logs MODEL_SDC=$(GRADE_BUILD)/model/$(DESIGN).model.sdc \
  VIEWS_DATABASE=$(GRADE_BUILD)/7_eco.odb CHAIN_FILE=$(GRADE_BUILD)/scan_chains.txt \
  RESET_X_NETLIST=$(GRADE_BUILD)/7_eco.v

# Earliest and latest SRAM clock arrival from the registers' mean, in ps, as the design specification
# derives them for the grade (1.6 GHz grade, SRAM clock window)
GRADE_SRAM_CLOCK_WINDOW := -95 0

# The utilization ceiling is the one that the grade's floorplan settings hold
GRADE_UTILIZATION_CEILING = $(shell sed -n 's/^set utilization_ceiling \([0-9.]*\).*/\1/p' $(GRADE_SETTINGS_FILE))

GRADE_CHECK_VARS = $(GRADE_VIEW_VARS) SRAM_CLOCK_WINDOW="$(GRADE_SRAM_CLOCK_WINDOW)"

.PHONY: grade-views grade-checks grade-check-lef grade-handoff

grade-views:
	$(MAKE) views $(GRADE_VIEW_VARS)

# Every check runs even when an earlier one fails; the target fails if any did. The reset checks
# are those of release 1.1's copy, which know revision 2 and SIGNATURE, run at the grade's periods.
grade-checks: $(ECO_SRC)/.patched
	status=0; \
	$(MAKE) -k checks $(GRADE_CHECK_VARS) || status=1; \
	mkdir -p $(GRADE_BUILD)/checks; \
	cd $(ECO_SRC) && python3 scripts/check_reset_x_netlist.py --netlist $(abspath $(GRADE_BUILD)/7_eco.v) \
	  --chains $(abspath $(GRADE_BUILD)/scan_chains.txt) --func-sdc $(abspath $(GRADE_SDC)) \
	  --shift-sdc $(abspath $(GRADE_SHIFT_SDC)) --output $(abspath $(GRADE_BUILD)/checks/reset_x_netlist) \
	  || status=1; cd $(CURDIR); \
	FUNC_SDC=$(abspath $(GRADE_SDC)) SHIFT_SDC=$(abspath $(GRADE_SHIFT_SDC)) \
	  OUT_DIR=$(abspath $(GRADE_BUILD)/checks/reset_x) $(ECO_SRC)/scripts/check_reset_x.sh || status=1; \
	BUILD_DIR=$(GRADE_BUILD) NETLIST=$(GRADE_BUILD)/synth.v LAYOUT_SETTINGS=$(GRADE_SETTINGS_FILE) \
	  CHECK_UTILIZATION_CEILING=$(GRADE_UTILIZATION_CEILING) CHECK_DATABASE=$(GRADE_BUILD)/7_eco.odb \
	  $(PNR) scripts/check_floorplan.tcl > $(GRADE_BUILD)/checks/floorplan.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|Floorplan check)' $(GRADE_BUILD)/checks/floorplan.log; \
	$(MAKE) grade-check-lef || status=1; \
	exit $$status

# The grade's LEF abstract must have release 1.0's size and pins, so that the chip swaps it in place
grade-check-lef: $(RELEASE_LEF) $(GRADE_BUILD)/views/$(DESIGN).lef
	@python3 scripts/check_lef_abstract.py --reference $(RELEASE_LEF) $(GRADE_BUILD)/views/$(DESIGN).lef

# The grade's layout to GDS, its hand-off set and every own check on it
grade-handoff: grade-layout
	$(MAKE) grade-views
	$(MAKE) grade-checks

# The grade's whole sign-off: its layout and views, the project's own checks, the equivalence proofs
# and the sign-off command. Every part runs even when an earlier one fails; the target fails if any did.
.PHONY: grade-signoff
grade-signoff: grade-layout
	$(MAKE) grade-views $(GRADE_BUILD)/design.json
	status=0; \
	$(MAKE) grade-checks || status=1; \
	$(MAKE) grade-equiv || status=1; \
	signoff run signoff/$(GRADE).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(GRADE) || status=1; \
	exit $$status

# The grade's layout, for the README
doc/layout_1600.png: $(GRADE_BUILD)/7_eco.odb flow/picture.tcl
	PICTURE_DEF=$(GRADE_BUILD)/7_eco.def PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.45 \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(GRADE_BUILD)/logs/picture.log 2>&1
