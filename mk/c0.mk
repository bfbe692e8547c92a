# Release 5.0: release 4.1's function with revision 4 and a clock gate for each SRAM, laid out again as a
# lower-power base with spare cells and a revision byte from tie cells, in release 1.0's die and pins

C0 := giraffine_dms_c0
C0_BUILD := build/$(C0)
C0_SRC := $(C0_BUILD)/src
C0_PATCHES := $(sort $(wildcard eco/c0/*.patch))
C0_SDC := constraints/$(DESIGN).func.sdc
C0_SHIFT_SDC := constraints/$(DESIGN).shift.sdc

.PHONY: c0-src c0-synth c0-check-revision c0-model-check

c0-src: $(C0_SRC)/.patched

# The base's sources: the committed files with the patches of releases 1.1, 4.0, 4.1 and 5.0
C0_SOURCE_PATCHES = $(B1_SOURCE_PATCHES) $(C0_PATCHES)

$(C0_BUILD)/src.stamp: FORCE
	$(call source_key,$@,$(C0_SOURCE_PATCHES) $(call source_files,$(SOURCE_COPIED)) mk/eco1.mk mk/c0.mk)

$(C0_SRC)/.patched: $(C0_BUILD)/src.stamp
	$(call source_copy,$(C0_SRC),$(call source_files,$(SOURCE_COPIED)),$(C0_SOURCE_PATCHES),c0)
	@touch $@

# The copy's cases must be what its model generates. Other builds' case sets are left out.
C0_CASES = $(C0_BUILD)/cases

c0-model-check: c0-src
	cd $(C0_SRC) && python3 model/dms_model.py
	rm -rf $(C0_CASES)
	cd $(C0_SRC) && python3 tests/gen_cases.py --out $(abspath $(C0_CASES)) > /dev/null
	diff -r $(addprefix -x ,$(OTHER_CASE_SETS)) $(C0_SRC)/tests/cases $(C0_CASES)

# Synthesis of the copy at 678 ps with release 1.1's constraints. Every netlist is held to the revision
# check at revision 4.
C0_REVISION_CHECK = python3 scripts/check_revision_nets.py --expect 0x04

$(C0_BUILD)/synth.stamp: $(C0_SRC)/.patched FORCE
	@sha256sum $(SYNTH_SCRIPT) tools/tools.mk $(C0_SDC) $(wildcard $(C0_SRC)/rtl/*.v) \
	  | sed 's| $(C0_SRC)/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

c0-synth: $(C0_BUILD)/synth.v

$(C0_BUILD)/synth.v: $(C0_BUILD)/synth.stamp scripts/check_revision_nets.py
	@mkdir -p $(C0_BUILD)/logs
	@echo "c0: synthesis"
	@cd $(C0_SRC) && SYNTH_SDC=$(abspath $(C0_SDC)) \
	  $(SYNTH) $(abspath $(SYNTH_SCRIPT)) $(abspath $(C0_BUILD)) $(THREADS) > $(abspath $(C0_BUILD))/logs/synth.log 2>&1 \
	  || { rm -f $(abspath $@); tail -20 $(abspath $(C0_BUILD))/logs/synth.log; exit 1; }
	@$(C0_REVISION_CHECK) $@ || { rm -f $@; exit 1; }

$(C0_BUILD)/design.json: $(C0_SRC)/.patched scripts/eco_design_json.py
	python3 scripts/eco_design_json.py --copy $(C0_SRC) --out $@

# The check on a given netlist of the base, the last layout netlist by default
C0_REVISION_NETLIST ?= $(C0_BUILD)/7_eco.v
c0-check-revision:
	$(C0_REVISION_CHECK) $(C0_REVISION_NETLIST)

# The release 1.0 stage rules, run in the base's folder with its netlist and settings. A trial can lay
# the same netlist out in another folder with C0_LAYOUT_BUILD.
C0_SETTINGS_FILE := flow/c0.tcl
C0_LAYOUT_BUILD ?= $(C0_BUILD)
C0_LAYOUT_VARS = BUILD=$(C0_LAYOUT_BUILD) NETLIST=$(C0_BUILD)/synth.v SDC=$(C0_SDC) \
  LAYOUT_SETTINGS=$(C0_SETTINGS_FILE) FLOW_COMMON="$(FLOW_COMMON) $(C0_SETTINGS_FILE) flow/spares.tcl"
C0_REPORT_ENV = BUILD_DIR=$(C0_LAYOUT_BUILD) NETLIST=$(C0_BUILD)/synth.v SDC_FILE=$(C0_SDC) \
  LAYOUT_SETTINGS=$(C0_SETTINGS_FILE)

.PHONY: c0-floorplan c0-place c0-cts c0-layout

c0-floorplan: $(C0_BUILD)/synth.v
	$(MAKE) floorplan $(C0_LAYOUT_VARS)

c0-place: $(C0_BUILD)/synth.v
	$(MAKE) place $(C0_LAYOUT_VARS)
	$(C0_REVISION_CHECK) $(C0_LAYOUT_BUILD)/3_place.v

c0-cts: $(C0_BUILD)/synth.v
	$(MAKE) cts $(C0_LAYOUT_VARS)

c0-layout: $(C0_BUILD)/synth.v
	$(MAKE) eco $(C0_LAYOUT_VARS)
	$(C0_REVISION_CHECK) $(C0_LAYOUT_BUILD)/7_eco.v
