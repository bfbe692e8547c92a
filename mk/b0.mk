# Release 4.0: release 1.1's sources laid out again as a base with spare cells and a revision byte
# from tie cells, in release 1.0's die and pins

B0 := giraffine_dms_b0
B0_BUILD := build/$(B0)
B0_SRC := $(B0_BUILD)/src
B0_PATCHES := $(sort $(wildcard eco/b0/*.patch))
B0_SDC := constraints/$(DESIGN).func.sdc
B0_SHIFT_SDC := constraints/$(DESIGN).shift.sdc

.PHONY: b0-src b0-synth b0-check-revision

b0-src: $(B0_SRC)/.patched

# The base's sources: the committed files with release 1.1's patches and the revision wrapper, and the
# limits that the base's bench reads
B0_SOURCE_PATCHES = $(ECO_PATCHES) $(B0_PATCHES)
B0_COPIED_FILES = $(call source_files,$(SOURCE_COPIED) signoff/giraffine_dms.limits.toml)

$(B0_BUILD)/src.stamp: FORCE
	$(call source_key,$@,$(B0_SOURCE_PATCHES) $(B0_COPIED_FILES) mk/eco1.mk mk/b0.mk)

$(B0_SRC)/.patched: $(B0_BUILD)/src.stamp
	$(call source_copy,$(B0_SRC),$(B0_COPIED_FILES),$(B0_SOURCE_PATCHES),b0)
	@touch $@

# Synthesis of the base's copy at 678 ps with release 1.1's constraints. Every netlist of the base is
# held to the revision check: each revision net must reach the logic in front of its read data bit.
REVISION_CHECK = python3 scripts/check_revision_nets.py --expect 0x02

$(B0_BUILD)/synth.stamp: $(B0_SRC)/.patched FORCE
	@sha256sum $(SYNTH_SCRIPT) tools/tools.mk $(B0_SDC) $(wildcard $(B0_SRC)/rtl/*.v) \
	  | sed 's| $(B0_SRC)/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

b0-synth: $(B0_BUILD)/synth.v

$(B0_BUILD)/synth.v: $(B0_BUILD)/synth.stamp scripts/check_revision_nets.py
	@mkdir -p $(B0_BUILD)/logs
	@echo "b0: synthesis"
	@cd $(B0_SRC) && SYNTH_SDC=$(abspath $(B0_SDC)) \
	  $(SYNTH) $(abspath $(SYNTH_SCRIPT)) $(abspath $(B0_BUILD)) $(THREADS) > $(abspath $(B0_BUILD))/logs/synth.log 2>&1 \
	  || { rm -f $(abspath $@); tail -20 $(abspath $(B0_BUILD))/logs/synth.log; exit 1; }
	@$(REVISION_CHECK) $@ || { rm -f $@; exit 1; }

# The check on a given netlist of the base, the last layout netlist by default
B0_REVISION_NETLIST ?= $(B0_BUILD)/7_eco.v
b0-check-revision:
	$(REVISION_CHECK) $(B0_REVISION_NETLIST)

# The release 1.0 stage rules, run in the base's folder with its netlist and settings. The spare
# groups' script is read by global placement.
B0_SETTINGS_FILE := flow/b0.tcl
B0_LAYOUT_VARS = BUILD=$(B0_BUILD) NETLIST=$(B0_BUILD)/synth.v SDC=$(B0_SDC) \
  LAYOUT_SETTINGS=$(B0_SETTINGS_FILE) FLOW_COMMON="$(FLOW_COMMON) $(B0_SETTINGS_FILE) flow/spares.tcl"
B0_REPORT_ENV = BUILD_DIR=$(B0_BUILD) NETLIST=$(B0_BUILD)/synth.v SDC_FILE=$(B0_SDC) \
  LAYOUT_SETTINGS=$(B0_SETTINGS_FILE)

.PHONY: b0-floorplan b0-place b0-units b0-layout b0-units-routed

b0-floorplan: $(B0_BUILD)/synth.v
	$(MAKE) floorplan $(B0_LAYOUT_VARS)

b0-place: $(B0_BUILD)/synth.v
	$(MAKE) place $(B0_LAYOUT_VARS)
	$(REVISION_CHECK) $(B0_BUILD)/3_place.v

# Worst path of each unit at placement
b0-units: b0-place
	$(B0_REPORT_ENV) REPORT_DATABASE=$(B0_BUILD)/3_place.odb $(PNR) scripts/report_units.tcl \
	  > $(B0_BUILD)/logs/units_3_place.log 2>&1 || { tail -20 $(B0_BUILD)/logs/units_3_place.log; exit 1; }
	python3 scripts/path_makeup.py $(B0_BUILD)/logs/units_3_place.log

b0-layout: $(B0_BUILD)/synth.v
	$(MAKE) eco $(B0_LAYOUT_VARS)
	$(REVISION_CHECK) $(B0_BUILD)/7_eco.v

# Worst path of each unit on the routed layout, timed with the ECO stage's extraction at SS
b0-units-routed: $(B0_BUILD)/7_eco.odb
	$(B0_REPORT_ENV) REPORT_DATABASE=$(B0_BUILD)/7_eco.odb REPORT_SPEF=$(B0_BUILD)/7_eco_before.spef \
	  $(PNR) scripts/report_units.tcl > $(B0_BUILD)/logs/units_7_eco.log 2>&1 \
	  || { tail -20 $(B0_BUILD)/logs/units_7_eco.log; exit 1; }
	python3 scripts/path_makeup.py $(B0_BUILD)/logs/units_7_eco.log

# Equivalence with the base's RTL at synthesis, placement, the final stage and the ECO stage, with
# scan_en held at 0 and the spare flops in the chains. The copy's proof script reads the copy's RTL.
B0_EQUIV = SYNTH=$(SYNTH) EQUIV=$(EQUIV) $(B0_SRC)/tools/equiv.sh

.PHONY: b0-equiv b0-equiv-synth b0-equiv-place

b0-equiv-synth: $(B0_BUILD)/synth.v
	$(B0_EQUIV) synth $(abspath $<) $(abspath $(B0_BUILD))/equiv/synth $(abspath $(B0_BUILD))/stages $(THREADS)

b0-equiv-place: b0-place
	$(B0_EQUIV) layout $(abspath $(B0_BUILD))/3_place.v $(abspath $(B0_BUILD))/equiv/3_place \
	  $(abspath $(B0_BUILD))/stages $(THREADS)

b0-equiv: b0-layout
	status=0; \
	$(MAKE) b0-equiv-synth || status=1; \
	for stage in 3_place 6_final 7_eco; do \
	  $(B0_EQUIV) layout $(abspath $(B0_BUILD))/$$stage.v $(abspath $(B0_BUILD))/equiv/$$stage \
	    $(abspath $(B0_BUILD))/stages $(THREADS) || status=1; \
	done; \
	exit $$status

# The base's layout with the spare groups and the revision ties marked
doc/layout_b0_spares.png: $(B0_BUILD)/7_eco.odb flow/picture_spares.tcl $(B0_SETTINGS_FILE)
	PICTURE_DEF=$(B0_BUILD)/7_eco.def PICTURE_PNG=$(abspath $@) LAYOUT_SETTINGS=$(B0_SETTINGS_FILE) \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture_spares.tcl > $(B0_BUILD)/logs/picture_spares.log 2>&1
