# Release 6.0: release 5.0's function with revision 5, laid out again as a compact base in release
# 3.0's die and pins

D0 := giraffine_dms_d0
D0_BUILD := build/$(D0)
D0_SRC := $(D0_BUILD)/src
D0_PATCHES := $(sort $(wildcard eco/d0/*.patch))
D0_SDC := constraints/$(DESIGN).func.sdc
D0_SHIFT_SDC := constraints/$(DESIGN).shift.sdc

.PHONY: d0-src d0-synth d0-check-revision d0-model-check

d0-src: $(D0_SRC)/.patched

# The base's sources: the committed files with the patches of releases 1.1, 4.0, 4.1, 5.0 and 6.0
D0_SOURCE_PATCHES = $(C0_SOURCE_PATCHES) $(D0_PATCHES)

$(D0_BUILD)/src.stamp: FORCE
	$(call source_key,$@,$(D0_SOURCE_PATCHES) $(call source_files,$(SOURCE_COPIED)) mk/eco1.mk mk/d0.mk)

$(D0_SRC)/.patched: $(D0_BUILD)/src.stamp
	$(call source_copy,$(D0_SRC),$(call source_files,$(SOURCE_COPIED)),$(D0_SOURCE_PATCHES),d0)
	@touch $@

# The copy's cases must be what its model generates. Other builds' case sets are left out.
D0_CASES = $(D0_BUILD)/cases

d0-model-check: d0-src
	cd $(D0_SRC) && python3 model/dms_model.py
	rm -rf $(D0_CASES)
	cd $(D0_SRC) && python3 tests/gen_cases.py --out $(abspath $(D0_CASES)) > /dev/null
	diff -r $(addprefix -x ,$(OTHER_CASE_SETS)) $(D0_SRC)/tests/cases $(D0_CASES)

# Synthesis of the copy at 678 ps with release 1.1's constraints. Every netlist is held to the revision
# check at revision 5.
D0_REVISION_CHECK = python3 scripts/check_revision_nets.py --expect 0x05

$(D0_BUILD)/synth.stamp: $(D0_SRC)/.patched FORCE
	@new=$$(mktemp $@.XXXXXX) || exit 1; \
	  sha256sum $(SYNTH_SCRIPT) tools/tools.mk $(D0_SDC) $(wildcard $(D0_SRC)/rtl/*.v) \
	  | sed 's| $(D0_SRC)/| |' > $$new || { rm -f $$new; exit 1; }; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

d0-synth: $(D0_BUILD)/synth.v

$(D0_BUILD)/synth.v: $(D0_BUILD)/synth.stamp scripts/check_revision_nets.py
	@mkdir -p $(D0_BUILD)/logs
	@echo "d0: synthesis"
	@cd $(D0_SRC) && SYNTH_SDC=$(abspath $(D0_SDC)) \
	  $(SYNTH) $(abspath $(SYNTH_SCRIPT)) $(abspath $(D0_BUILD)) $(THREADS) > $(abspath $(D0_BUILD))/logs/synth.log 2>&1 \
	  || { rm -f $(abspath $@); tail -20 $(abspath $(D0_BUILD))/logs/synth.log; exit 1; }
	@$(D0_REVISION_CHECK) $@ || { rm -f $@; exit 1; }

$(D0_BUILD)/design.json: $(D0_SRC)/.patched scripts/eco_design_json.py
	python3 scripts/eco_design_json.py --copy $(D0_SRC) --out $@

# The check on a given netlist of the base, the last layout netlist by default
D0_REVISION_NETLIST ?= $(D0_BUILD)/7_eco.v
d0-check-revision:
	$(D0_REVISION_CHECK) $(D0_REVISION_NETLIST)

# The release 1.0 stage rules, run in the base's folder with its netlist and settings. A floorplan
# trial lays the same netlist out in another folder (D0_LAYOUT_BUILD) with its own settings
# (D0_SETTINGS_FILE), which read release 6.0's and change the arrangement.
D0_SETTINGS_FILE ?= flow/d0.tcl
D0_LAYOUT_BUILD ?= $(D0_BUILD)
D0_SETTINGS_INPUTS = $(sort $(D0_SETTINGS_FILE) flow/d0.tcl flow/c0.tcl flow/pins_1lane.tcl)
D0_LAYOUT_VARS = BUILD=$(D0_LAYOUT_BUILD) NETLIST=$(D0_BUILD)/synth.v SDC=$(D0_SDC) \
  LAYOUT_SETTINGS=$(D0_SETTINGS_FILE) FLOW_COMMON="$(FLOW_COMMON) $(D0_SETTINGS_INPUTS) flow/spares.tcl"
D0_REPORT_ENV = BUILD_DIR=$(D0_LAYOUT_BUILD) NETLIST=$(D0_BUILD)/synth.v SDC_FILE=$(D0_SDC) \
  LAYOUT_SETTINGS=$(D0_SETTINGS_FILE)

.PHONY: d0-floorplan d0-place d0-cts d0-grt d0-route d0-layout

d0-floorplan: $(D0_BUILD)/synth.v
	$(MAKE) floorplan $(D0_LAYOUT_VARS)

d0-place: $(D0_BUILD)/synth.v
	$(MAKE) place $(D0_LAYOUT_VARS)
	$(D0_REVISION_CHECK) $(D0_LAYOUT_BUILD)/3_place.v

d0-cts: $(D0_BUILD)/synth.v
	$(MAKE) cts $(D0_LAYOUT_VARS)

d0-grt: $(D0_BUILD)/synth.v
	$(MAKE) $(D0_LAYOUT_BUILD)/5_1_grt.odb $(D0_LAYOUT_VARS)

d0-route: $(D0_BUILD)/synth.v
	$(MAKE) route $(D0_LAYOUT_VARS)

d0-layout: $(D0_BUILD)/synth.v
	$(MAKE) eco $(D0_LAYOUT_VARS)
	$(D0_REVISION_CHECK) $(D0_LAYOUT_BUILD)/7_eco.v
