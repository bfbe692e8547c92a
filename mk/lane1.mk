# Release 3.0: the one-lane derivative, a new implementation of release 1.1's sources at one lane

LANE1 := giraffine_dms_1lane
LANE1_BUILD := build/$(LANE1)
LANE1_SRC := $(LANE1_BUILD)/src
LANE1_SDC := constraints/$(DESIGN).func.sdc
LANE1_SHIFT_SDC := constraints/$(DESIGN).shift.sdc

.PHONY: lane1-src lane1-synth

lane1-src: $(LANE1_SRC)/.made

# The derivative's sources: the committed files with release 1.1's patches and LANES set to 1 in the
# top, so that they elaborate to one lane as read. The edit must take exactly once, or the copy is
# refused.
$(LANE1_BUILD)/src.stamp: FORCE
	$(call source_key,$@,$(ECO_PATCHES) $(call source_files,$(SOURCE_COPIED)) mk/eco1.mk mk/lane1.mk)

$(LANE1_SRC)/.made: $(LANE1_BUILD)/src.stamp
	$(call source_copy,$(LANE1_SRC),$(call source_files,$(SOURCE_COPIED)),$(ECO_PATCHES),lane1)
	@sed -i 's/^  parameter LANES = 2,$$/  parameter LANES = 1,/' $(LANE1_SRC)/rtl/giraffine_dms.v
	@test "$$(grep -c '^  parameter LANES = 1,$$' $(LANE1_SRC)/rtl/giraffine_dms.v)" = 1 \
	  || { echo "lane1: the top of the copy does not set LANES to 1"; exit 1; }
	@! grep -q 'parameter LANES = 2' $(LANE1_SRC)/rtl/giraffine_dms.v \
	  || { echo "lane1: the top of the copy still sets two lanes"; exit 1; }
	@echo "lane1: sources made from the committed files with release 1.1's patches and LANES = 1"
	@touch $@

# Synthesis of the derivative's copy at 678 ps with release 1.1's constraints
$(LANE1_BUILD)/synth.stamp: $(LANE1_SRC)/.made FORCE
	@sha256sum $(SYNTH_SCRIPT) tools/tools.mk $(LANE1_SDC) $(wildcard $(LANE1_SRC)/rtl/*.v) \
	  | sed 's| $(LANE1_SRC)/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

lane1-synth: $(LANE1_BUILD)/synth.v

$(LANE1_BUILD)/synth.v: $(LANE1_BUILD)/synth.stamp
	@mkdir -p $(LANE1_BUILD)/logs
	@echo "lane1: synthesis"
	@cd $(LANE1_SRC) && SYNTH_SDC=$(abspath $(LANE1_SDC)) \
	  $(SYNTH) $(abspath $(SYNTH_SCRIPT)) $(abspath $(LANE1_BUILD)) $(THREADS) > $(abspath $(LANE1_BUILD))/logs/synth.log 2>&1 \
	  || { rm -f $(abspath $@); tail -20 $(abspath $(LANE1_BUILD))/logs/synth.log; exit 1; }

# The release 1.0 stage rules, run in the derivative's folder with its netlist and settings
LANE1_SETTINGS_FILE := flow/lane1.tcl
LANE1_LAYOUT_VARS = BUILD=$(LANE1_BUILD) NETLIST=$(LANE1_BUILD)/synth.v SDC=$(LANE1_SDC) \
  LAYOUT_SETTINGS=$(LANE1_SETTINGS_FILE) FLOW_COMMON="$(FLOW_COMMON) $(LANE1_SETTINGS_FILE)"
LANE1_REPORT_ENV = BUILD_DIR=$(LANE1_BUILD) NETLIST=$(LANE1_BUILD)/synth.v SDC_FILE=$(LANE1_SDC) \
  LAYOUT_SETTINGS=$(LANE1_SETTINGS_FILE)

.PHONY: lane1-floorplan lane1-place lane1-units lane1-layout

lane1-floorplan: $(LANE1_BUILD)/synth.v
	$(MAKE) floorplan $(LANE1_LAYOUT_VARS)

lane1-place: $(LANE1_BUILD)/synth.v
	$(MAKE) place $(LANE1_LAYOUT_VARS)

# Worst path of each unit at placement
lane1-units: lane1-place
	$(LANE1_REPORT_ENV) REPORT_DATABASE=$(LANE1_BUILD)/3_place.odb $(PNR) scripts/report_units.tcl \
	  > $(LANE1_BUILD)/logs/units_3_place.log 2>&1 || { tail -20 $(LANE1_BUILD)/logs/units_3_place.log; exit 1; }
	python3 scripts/path_makeup.py $(LANE1_BUILD)/logs/units_3_place.log

lane1-layout: $(LANE1_BUILD)/synth.v
	$(MAKE) eco $(LANE1_LAYOUT_VARS)

# Equivalence with the one-lane RTL at synthesis, placement, the final stage and the ECO stage. The
# derivative's copy of the proof script reads the derivative's RTL.
LANE1_EQUIV = SYNTH=$(SYNTH) EQUIV=$(EQUIV) $(LANE1_SRC)/tools/equiv.sh

.PHONY: lane1-equiv lane1-equiv-synth lane1-equiv-place

lane1-equiv-synth: $(LANE1_BUILD)/synth.v
	$(LANE1_EQUIV) synth $(abspath $<) $(abspath $(LANE1_BUILD))/equiv/synth $(abspath $(LANE1_BUILD))/stages $(THREADS)

lane1-equiv-place: lane1-place
	$(LANE1_EQUIV) layout $(abspath $(LANE1_BUILD))/3_place.v $(abspath $(LANE1_BUILD))/equiv/3_place \
	  $(abspath $(LANE1_BUILD))/stages $(THREADS)

lane1-equiv: lane1-layout
	status=0; \
	$(MAKE) lane1-equiv-synth || status=1; \
	for stage in 3_place 6_final 7_eco; do \
	  $(LANE1_EQUIV) layout $(abspath $(LANE1_BUILD))/$$stage.v $(abspath $(LANE1_BUILD))/equiv/$$stage \
	    $(abspath $(LANE1_BUILD))/stages $(THREADS) || status=1; \
	done; \
	exit $$status

# Global-route usage in the north band, the channels and beside the SRAM pins, with a map, and the
# placement picture: what the arrangement was chosen on
.PHONY: lane1-congestion

lane1-congestion: $(LANE1_BUILD)/5_1_grt.def
	$(LANE1_REPORT_ENV) GUIDE_FILE=$(LANE1_BUILD)/5_1_grt.guide $(PNR) scripts/write_guides.tcl \
	  > $(LANE1_BUILD)/logs/guides.log 2>&1 || { tail -20 $(LANE1_BUILD)/logs/guides.log; exit 1; }
	python3 scripts/congestion_map.py --def $< --guides $(LANE1_BUILD)/5_1_grt.guide \
	  --png $(LANE1_BUILD)/5_1_congestion.png | tee $(LANE1_BUILD)/logs/congestion.log
	PICTURE_DEF=$(LANE1_BUILD)/3_place.def PICTURE_PNG=$(abspath $(LANE1_BUILD))/3_place.png PICTURE_RESOLUTION=0.25 \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(LANE1_BUILD)/logs/picture_place.log 2>&1

$(LANE1_BUILD)/5_1_grt.def: $(LANE1_BUILD)/synth.v
	$(MAKE) $(LANE1_BUILD)/5_1_grt.odb $(LANE1_LAYOUT_VARS)

# Worst path of each unit on the routed layout, timed with the ECO stage's extraction at SS
.PHONY: lane1-units-routed
lane1-units-routed: $(LANE1_BUILD)/7_eco.odb
	$(LANE1_REPORT_ENV) REPORT_DATABASE=$(LANE1_BUILD)/7_eco.odb REPORT_SPEF=$(LANE1_BUILD)/7_eco_before.spef \
	  $(PNR) scripts/report_units.tcl > $(LANE1_BUILD)/logs/units_7_eco.log 2>&1 \
	  || { tail -20 $(LANE1_BUILD)/logs/units_7_eco.log; exit 1; }
	python3 scripts/path_makeup.py $(LANE1_BUILD)/logs/units_7_eco.log
