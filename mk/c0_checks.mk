# Release 5.0: proofs, hand-off views, own checks and sign-off of the lower-power base, on its layout

# Equivalence with the base's RTL at synthesis, placement, the final stage and the ECO stage, with
# scan_en held at 0 and the spare flops in the chains. The copy's proof script reads the copy's RTL.
C0_EQUIV = SYNTH=$(SYNTH) EQUIV=$(EQUIV) $(C0_SRC)/tools/equiv.sh

.PHONY: c0-equiv c0-equiv-synth c0-equiv-place

c0-equiv-synth: $(C0_BUILD)/synth.v
	$(C0_EQUIV) synth $(abspath $<) $(abspath $(C0_BUILD))/equiv/synth $(abspath $(C0_BUILD))/stages $(THREADS)

c0-equiv-place: c0-place
	$(C0_EQUIV) layout $(abspath $(C0_BUILD))/3_place.v $(abspath $(C0_BUILD))/equiv/3_place \
	  $(abspath $(C0_BUILD))/stages $(THREADS)

c0-equiv: c0-layout
	status=0; \
	$(MAKE) c0-equiv-synth || status=1; \
	for stage in 3_place 6_final 7_eco; do \
	  $(C0_EQUIV) layout $(abspath $(C0_BUILD))/$$stage.v $(abspath $(C0_BUILD))/equiv/$$stage \
	    $(abspath $(C0_BUILD))/stages $(THREADS) || status=1; \
	done; \
	exit $$status

# Only the view and check folders and the constraints move, as for the other releases
C0_VIEW_VARS = SDC=$(C0_SDC) VIEWS=$(C0_BUILD)/views CHECKS=$(C0_BUILD)/checks \
  LOGS=$(C0_BUILD)/logs MODEL_SDC=$(C0_BUILD)/model/$(DESIGN).model.sdc \
  VIEWS_DATABASE=$(C0_BUILD)/7_eco.odb CHAIN_FILE=$(C0_BUILD)/scan_chains.txt \
  RESET_X_NETLIST=$(C0_BUILD)/7_eco.v

# Release 1.0's SRAM clock window, behind the gates (design specification, Clocking, SRAM clock arrival)
C0_CHECK_VARS = $(C0_VIEW_VARS) SRAM_CLOCK_WINDOW="$(B0_SRAM_CLOCK_WINDOW)"

C0_UTILIZATION_CEILING = $(shell sed -n 's/^set utilization_ceiling \([0-9.]*\).*/\1/p' $(C0_SETTINGS_FILE))

C0_FLOORPLAN_CHECK = BUILD_DIR=$(C0_BUILD) NETLIST=$(C0_BUILD)/synth.v LAYOUT_SETTINGS=$(C0_SETTINGS_FILE) \
  CHECK_UTILIZATION_CEILING=$(C0_UTILIZATION_CEILING) $(PNR) scripts/check_floorplan.tcl

.PHONY: c0-views c0-checks c0-check-floorplan c0-check-lef c0-handoff c0-signoff c0-release c0-early

c0-views:
	$(MAKE) views $(C0_VIEW_VARS)

# Every check runs even when an earlier one fails; the target fails if any did. The reset checks are
# those of the base's copy, which simulate its RTL with ID revision 4 and HWCONFIG.
c0-checks: $(C0_SRC)/.patched
	status=0; \
	$(MAKE) -k checks $(C0_CHECK_VARS) || status=1; \
	mkdir -p $(C0_BUILD)/checks; \
	cd $(C0_SRC) && python3 scripts/check_reset_x_netlist.py --netlist $(abspath $(C0_BUILD)/7_eco.v) \
	  --chains $(abspath $(C0_BUILD)/scan_chains.txt) --func-sdc $(abspath $(C0_SDC)) \
	  --shift-sdc $(abspath $(C0_SHIFT_SDC)) --output $(abspath $(C0_BUILD)/checks/reset_x_netlist) \
	  || status=1; cd $(CURDIR); \
	FUNC_SDC=$(abspath $(C0_SDC)) SHIFT_SDC=$(abspath $(C0_SHIFT_SDC)) \
	  OUT_DIR=$(abspath $(C0_BUILD)/checks/reset_x) $(C0_SRC)/scripts/check_reset_x.sh || status=1; \
	$(MAKE) c0-check-floorplan || status=1; \
	$(MAKE) c0-check-lef || status=1; \
	$(MAKE) c0-check-revision || status=1; \
	exit $$status

# Outline, utilization with the spare groups, columns, pins, layers, scan chains, spare groups with the
# groups near the read multiplexer, and revision cells, on the routed layout or another database
C0_FLOORPLAN_DATABASE ?= $(C0_BUILD)/7_eco.odb

c0-check-floorplan:
	@mkdir -p $(C0_BUILD)/checks
	@CHECK_DATABASE=$(C0_FLOORPLAN_DATABASE) $(C0_FLOORPLAN_CHECK) > $(C0_BUILD)/checks/floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|Floorplan check)' $(C0_BUILD)/checks/floorplan.log \
	  || { echo "FLOORPLAN FAIL: no verdict, see $(C0_BUILD)/checks/floorplan.log"; exit 1; }; exit $$status

# The base's LEF abstract must have release 1.0's size, pins, layers and offsets, so that the chip
# takes it in place of release 4.1
c0-check-lef: $(RELEASE_LEF) $(C0_BUILD)/views/$(DESIGN).lef
	@status=0; \
	python3 scripts/check_lef_abstract.py --reference $(RELEASE_LEF) $(C0_BUILD)/views/$(DESIGN).lef || status=1; \
	python3 scripts/check_lef_pins.py $(C0_BUILD)/views/$(DESIGN).lef || status=1; \
	exit $$status

# The base's layout to GDS, its hand-off set and every own check on it
c0-handoff: c0-layout
	$(MAKE) c0-views
	$(MAKE) c0-checks

# The base's whole sign-off: its layout and views, the project's own checks, the equivalence proofs
# and the sign-off command. Every part runs even when an earlier one fails; the target fails if any did.
c0-signoff: c0-layout
	$(MAKE) c0-views $(C0_BUILD)/design.json
	status=0; \
	$(MAKE) c0-checks || status=1; \
	$(MAKE) c0-equiv || status=1; \
	signoff run signoff/$(C0).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(C0) || status=1; \
	exit $$status

# The release bars on the signed-off layout
c0-release: $(C0_BUILD)/design.json
	signoff run signoff/$(C0).toml --release -j $(THREADS) --out $(SIGNOFF_OUT)/$(C0)_release

# Sign-off's early check on the placed layout
c0-early: c0-place
	signoff run signoff/$(C0).toml --early $(C0_BUILD)/3_place.def --out $(SIGNOFF_OUT)/$(C0)_early

# The base's layout with the SRAM clock gates, the spare groups and the revision ties marked
doc/layout_c0.png: $(C0_BUILD)/7_eco.odb flow/picture_c0.tcl $(C0_SETTINGS_FILE)
	PICTURE_DEF=$(C0_BUILD)/7_eco.def PICTURE_PNG=$(abspath $@) LAYOUT_SETTINGS=$(C0_SETTINGS_FILE) \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture_c0.tcl > $(C0_BUILD)/logs/picture_c0.log 2>&1

# Release 5.0's part of the README's test command: its model and cases, the patched bench with its
# own SRAM models on its RTL and the same bench's failure on release 4.1's, the edge count and its
# failure on release 4.1's RTL, and sign-off's design and bench checks in its configuration
.PHONY: c0-ci c0-ci-signoff
c0-ci:
	$(MAKE) c0-model-check
	$(MAKE) c0-bench-sim
	$(MAKE) c0-bench-on-b1
	$(MAKE) c0-sram-edges c0-sram-edges-on-b1
	$(MAKE) c0-ci-signoff

c0-ci-signoff: $(C0_BUILD)/design.json
	signoff run signoff/$(C0).toml --only design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/$(C0)_ci

# Worst setup at SS and hold at FF overall, at the RGB outputs and at the SRAM gates' enables, on
# sign-off's extraction of each corner. SLACK_DATABASE and SLACK_RUN name another release's routed
# database and sign-off run, for the comparison with releases 1.1 and 4.0.
SLACK_DATABASE ?= $(C0_BUILD)/7_eco.odb
SLACK_RUN ?= $(SIGNOFF_OUT)/$(C0)
SLACK_SETTINGS ?= $(C0_SETTINGS_FILE)
SLACK_LOG ?= $(C0_BUILD)/logs/slack_signoff.log

.PHONY: c0-slack-signoff
c0-slack-signoff:
	@mkdir -p $(dir $(SLACK_LOG))
	@BUILD_DIR=$(dir $(SLACK_DATABASE)) NETLIST=$(C0_BUILD)/synth.v SDC_FILE=$(C0_SDC) LAYOUT_SETTINGS=$(SLACK_SETTINGS) \
	  REPORT_DATABASE=$(SLACK_DATABASE) REPORT_SPEF=$(SLACK_RUN)/parasitics/SS.spef \
	  REPORT_SPEF_FAST=$(SLACK_RUN)/parasitics/FF.spef $(PNR) scripts/report_ports_gates.tcl > $(SLACK_LOG) 2>&1 \
	  || { tail -20 $(SLACK_LOG); exit 1; }
	@grep -q '^REPORT DONE' $(SLACK_LOG) || { echo "SLACK REPORT FAIL: no end line in $(SLACK_LOG)"; exit 1; }
	@sed -n '/^Worst slack/,/^REPORT DONE/p' $(SLACK_LOG)

# Release 5.0's checks beyond release 4.0's: port registers beside their pins on the placed and routed
# layouts, every macro's clock edges per frame against its accesses, and the power estimate with the
# workload's activity on the placed design with its tree. Every part runs; the target fails if any did.
.PHONY: c0-own-checks
c0-own-checks:
	status=0; \
	$(MAKE) c0-check-port-distance C0_PORT_DISTANCE_DATABASE=$(C0_BUILD)/3_place.odb || status=1; \
	$(MAKE) c0-check-port-distance || status=1; \
	$(MAKE) c0-sram-edges || status=1; \
	$(MAKE) c0-power-estimate || status=1; \
	exit $$status
