# Release 3.0: hand-off views and own checks of the one-lane derivative, on its layout

# Only the view and check folders and the constraints move, as for releases 1.1 and 2.0: the release
# 1.0 stage rules keep their own build folder.
LANE1_VIEW_VARS = SDC=$(LANE1_SDC) VIEWS=$(LANE1_BUILD)/views CHECKS=$(LANE1_BUILD)/checks \
  LOGS=$(LANE1_BUILD)/logs MODEL_SDC=$(LANE1_BUILD)/model/$(DESIGN).model.sdc \
  VIEWS_DATABASE=$(LANE1_BUILD)/7_eco.odb CHAIN_FILE=$(LANE1_BUILD)/scan_chains.txt \
  RESET_X_NETLIST=$(LANE1_BUILD)/7_eco.v

# Earliest and latest SRAM clock arrival from the registers' mean, in ps. The derivative keeps release
# 1.0's clocks and window (design specification, Clocking, SRAM clock arrival).
LANE1_SRAM_CLOCK_WINDOW := -120 0

LANE1_CHECK_VARS = $(LANE1_VIEW_VARS) SRAM_CLOCK_WINDOW="$(LANE1_SRAM_CLOCK_WINDOW)"

# The reset checks drive their frame at the one-lane pace: a beat every other cycle and a flush twice as long
LANE1_LANES := 1

# The outline is a fixed figure of the derivative's settings. Its utilization must stay within the
# floorplan check's tolerance of the target that sized it, and under the ceiling that the settings hold.
LANE1_UTILIZATION_CEILING = $(shell sed -n 's/^set utilization_ceiling \([0-9.]*\).*/\1/p' $(LANE1_SETTINGS_FILE))
LANE1_UTILIZATION_TARGET = $(shell awk '$$1 == "set" && $$2 == "target_utilization" { value = $$3 } \
  END { if (value != "") print 100 * value }' flow/settings.tcl $(LANE1_SETTINGS_FILE))

LANE1_FLOORPLAN_CHECK = BUILD_DIR=$(LANE1_BUILD) NETLIST=$(LANE1_BUILD)/synth.v LAYOUT_SETTINGS=$(LANE1_SETTINGS_FILE) \
  CHECK_UTILIZATION_CEILING=$(LANE1_UTILIZATION_CEILING) CHECK_UTILIZATION_TARGET=$(LANE1_UTILIZATION_TARGET) \
  $(PNR) scripts/check_floorplan.tcl

.PHONY: lane1-views lane1-checks lane1-check-floorplan lane1-check-lef lane1-handoff lane1-signoff

lane1-views:
	$(MAKE) views $(LANE1_VIEW_VARS)

# Every check runs even when an earlier one fails; the target fails if any did. The reset checks are
# those of the derivative's copy, which know revision 2 and SIGNATURE, and simulate its one-lane RTL.
lane1-checks: $(LANE1_SRC)/.made
	status=0; \
	$(MAKE) -k checks $(LANE1_CHECK_VARS) || status=1; \
	mkdir -p $(LANE1_BUILD)/checks; \
	cd $(LANE1_SRC) && python3 scripts/check_reset_x_netlist.py --netlist $(abspath $(LANE1_BUILD)/7_eco.v) \
	  --chains $(abspath $(LANE1_BUILD)/scan_chains.txt) --func-sdc $(abspath $(LANE1_SDC)) \
	  --shift-sdc $(abspath $(LANE1_SHIFT_SDC)) --lanes $(LANE1_LANES) \
	  --output $(abspath $(LANE1_BUILD)/checks/reset_x_netlist) || status=1; cd $(CURDIR); \
	FUNC_SDC=$(abspath $(LANE1_SDC)) SHIFT_SDC=$(abspath $(LANE1_SHIFT_SDC)) LANES=$(LANE1_LANES) \
	  OUT_DIR=$(abspath $(LANE1_BUILD)/checks/reset_x) $(LANE1_SRC)/scripts/check_reset_x.sh || status=1; \
	$(MAKE) lane1-check-floorplan || status=1; \
	$(MAKE) lane1-check-lef || status=1; \
	exit $$status

# Outline, utilization, columns, pins, layers and scan chains, on the routed layout or on another
# database of the derivative's
LANE1_FLOORPLAN_DATABASE ?= $(LANE1_BUILD)/7_eco.odb

lane1-check-floorplan:
	@mkdir -p $(LANE1_BUILD)/checks
	@CHECK_DATABASE=$(LANE1_FLOORPLAN_DATABASE) $(LANE1_FLOORPLAN_CHECK) > $(LANE1_BUILD)/checks/floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|Floorplan check)' $(LANE1_BUILD)/checks/floorplan.log \
	  || { echo "FLOORPLAN FAIL: no verdict, see $(LANE1_BUILD)/checks/floorplan.log"; exit 1; }; exit $$status

# The derivative's LEF abstract has an outline of its own, and release 1.0's pin names, order, layers
# and edges, with each west stripe bus pin at the offset of its east twin
lane1-check-lef: $(RELEASE_LEF) $(LANE1_BUILD)/views/$(DESIGN).lef
	@status=0; \
	python3 scripts/check_lef_abstract.py --own-size --reference $(RELEASE_LEF) $(LANE1_BUILD)/views/$(DESIGN).lef \
	  || status=1; \
	python3 scripts/check_lef_pins.py $(LANE1_BUILD)/views/$(DESIGN).lef || status=1; \
	exit $$status

# The derivative's layout to GDS, its hand-off set and every own check on it
lane1-handoff: lane1-layout
	$(MAKE) lane1-views
	$(MAKE) lane1-checks

# The derivative's whole sign-off: its layout and views, the project's own checks, the equivalence
# proofs and the sign-off command. Every part runs even when an earlier one fails; the target fails if
# any did.
lane1-signoff: lane1-layout
	$(MAKE) lane1-views $(LANE1_BUILD)/design.json
	status=0; \
	$(MAKE) lane1-checks || status=1; \
	$(MAKE) lane1-equiv || status=1; \
	signoff run signoff/$(LANE1).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(LANE1) || status=1; \
	exit $$status

# Sign-off's early check on the placed layout
.PHONY: lane1-early
lane1-early: lane1-place
	signoff run signoff/$(LANE1).toml --early $(LANE1_BUILD)/3_place.def --out $(SIGNOFF_OUT)/$(LANE1)_early

# The derivative's part of the README's test command: its cases, sign-off's design, bench and coverage
# checks in its configuration, synthesis with its proof, and the layout to placement with the placed
# netlist's proof and sign-off's early check. The cases come first, since every make of the derivative
# reads the stamp of its copy. make ci runs the other two parts beside each other and beside the other
# releases' parts.
.PHONY: lane1-ci lane1-ci-cases lane1-ci-signoff lane1-ci-layout
lane1-ci: lane1-ci-cases lane1-ci-signoff lane1-ci-layout

lane1-ci-cases:
	$(MAKE) lane1-model-check $(LANE1_BUILD)/design.json

lane1-ci-signoff: lane1-ci-cases
	signoff run signoff/$(LANE1).toml --only design,bench,coverage -j $(THREADS) --out $(SIGNOFF_OUT)/$(LANE1)_ci

lane1-ci-layout: lane1-ci-cases
	$(MAKE) lane1-equiv-synth lane1-equiv-place
	$(MAKE) lane1-early

# The derivative's layout, for the README
doc/layout_1lane.png: $(LANE1_BUILD)/7_eco.odb flow/picture.tcl
	PICTURE_DEF=$(LANE1_BUILD)/7_eco.def PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.45 \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(LANE1_BUILD)/logs/picture.log 2>&1
