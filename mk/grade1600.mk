# Release 2.0: the 1.6 GHz grade, a new implementation of release 1.1's sources

GRADE := giraffine_dms_1600
GRADE_BUILD := build/$(GRADE)
GRADE_SDC := constraints/$(GRADE).func.sdc
GRADE_SHIFT_SDC := constraints/$(GRADE).shift.sdc
GRADE_SETTINGS_FILE := flow/grade_1600.tcl

# Synthesis of release 1.1's sources, the patched copy, at the grade's period
$(GRADE_BUILD)/synth.stamp: $(ECO_SRC)/.patched FORCE
	@mkdir -p $(GRADE_BUILD)
	@sha256sum $(SYNTH_SCRIPT) tools/tools.mk $(GRADE_SDC) $(wildcard $(ECO_SRC)/rtl/*.v) \
	  | sed 's| $(ECO_SRC)/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_BUILD)/synth.v: $(GRADE_BUILD)/synth.stamp
	@mkdir -p $(GRADE_BUILD)/logs
	@echo "grade: synthesis"
	@cd $(ECO_SRC) && SYNTH_SDC=$(abspath $(GRADE_SDC)) \
	  $(SYNTH) $(abspath $(SYNTH_SCRIPT)) $(abspath $(GRADE_BUILD)) $(THREADS) > $(abspath $(GRADE_BUILD))/logs/synth.log 2>&1 \
	  || { rm -f $(abspath $@); tail -20 $(abspath $(GRADE_BUILD))/logs/synth.log; exit 1; }

# The release 1.0 stage rules, run in the grade's folder with its netlist, constraints and settings
GRADE_LAYOUT_VARS = BUILD=$(GRADE_BUILD) NETLIST=$(GRADE_BUILD)/synth.v SDC=$(GRADE_SDC) \
  LAYOUT_SETTINGS=$(GRADE_SETTINGS_FILE) FLOW_COMMON="$(FLOW_COMMON) $(GRADE_SETTINGS_FILE)"
GRADE_REPORT_ENV = BUILD_DIR=$(GRADE_BUILD) NETLIST=$(GRADE_BUILD)/synth.v SDC_FILE=$(GRADE_SDC) \
  LAYOUT_SETTINGS=$(GRADE_SETTINGS_FILE)

.PHONY: grade-synth grade-place grade-trial grade-layout

grade-synth: $(GRADE_BUILD)/synth.v

grade-place: $(GRADE_BUILD)/synth.v
	$(MAKE) place $(GRADE_LAYOUT_VARS)

# The trial's unit report: worst path of each unit at placement, and on the routed layout
grade-trial: grade-place
	$(GRADE_REPORT_ENV) REPORT_DATABASE=$(GRADE_BUILD)/3_place.odb $(PNR) scripts/report_units.tcl \
	  > $(GRADE_BUILD)/logs/units_3_place.log 2>&1 || { tail -20 $(GRADE_BUILD)/logs/units_3_place.log; exit 1; }
	python3 scripts/path_makeup.py $(GRADE_BUILD)/logs/units_3_place.log

grade-layout: $(GRADE_BUILD)/synth.v
	$(MAKE) eco $(GRADE_LAYOUT_VARS)

# Equivalence with release 1.1's RTL at each stage that release 1.0 proves, and the final netlist,
# with the hints of the grade's synthesis. The copy's script reads the copy's RTL.
GRADE_EQUIV = SYNTH=$(SYNTH) EQUIV=$(EQUIV) $(ECO_SRC)/tools/equiv.sh

.PHONY: grade-equiv grade-equiv-synth

grade-equiv-synth: $(GRADE_BUILD)/synth.v
	$(GRADE_EQUIV) synth $(abspath $<) $(abspath $(GRADE_BUILD))/equiv/synth $(abspath $(GRADE_BUILD))/stages $(THREADS)

grade-equiv: grade-layout
	status=0; \
	$(MAKE) grade-equiv-synth || status=1; \
	for stage in 3_place 6_final 7_eco; do \
	  $(GRADE_EQUIV) layout $(abspath $(GRADE_BUILD))/$$stage.v $(abspath $(GRADE_BUILD))/equiv/$$stage \
	    $(abspath $(GRADE_BUILD))/stages $(THREADS) || status=1; \
	done; \
	exit $$status

# The grade's part of the README's test command: its cases, bench runs at two lanes and one, sign-off's
# design, bench and coverage checks in its configuration, synthesis with its proof, and the layout to
# placement with the placed netlist's proof. make ci runs the three parts beside the other releases' parts.
.PHONY: grade-ci grade-ci-bench grade-ci-signoff grade-ci-layout
grade-ci: grade-ci-bench grade-ci-signoff grade-ci-layout

grade-ci-bench:
	$(MAKE) grade-model-check grade-bench-sim grade-bench-one-lane

grade-ci-signoff:
	$(MAKE) $(GRADE_BUILD)/design.json
	signoff run signoff/$(GRADE).toml --only design,bench,coverage -j $(THREADS) --out $(SIGNOFF_OUT)/$(GRADE)_ci

grade-ci-layout:
	$(MAKE) grade-equiv-synth grade-place
	$(GRADE_EQUIV) layout $(abspath $(GRADE_BUILD))/3_place.v $(abspath $(GRADE_BUILD))/equiv/3_place \
	  $(abspath $(GRADE_BUILD))/stages $(THREADS)
