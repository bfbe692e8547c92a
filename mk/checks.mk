# Hand-off views of the macro, and the checks of the targets that sign-off does not measure

VIEWS_DATABASE ?= $(BUILD)/7_eco.odb
VIEWS ?= $(BUILD)/views
CHECKS ?= $(BUILD)/checks
CHAIN_FILE ?= $(BUILD)/scan_chains.txt
RESET_X_NETLIST ?= $(BUILD)/7_eco.v

LEF_VIEW := $(VIEWS)/$(DESIGN).lef
NETLIST_VIEW := $(VIEWS)/$(DESIGN).v
SPEF_VIEW := $(VIEWS)/$(DESIGN).spef
MODEL_SDC := $(BUILD)/model/$(DESIGN).model.sdc
MODEL_CORNERS := ss tt ff
MODELS := $(foreach corner,$(MODEL_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
LAYOUT_SCRIPTS := scripts/open_layout.tcl $(FLOW_COMMON)

# The build's own constraints of a mode, named after its functional ones. The checks take their
# clock periods from them.
mode_sdc = $(or $(patsubst %.func.sdc,%.$(1).sdc,$(filter %.func.sdc,$(SDC))),$(error SDC $(SDC) is not named NAME.func.sdc))

.PHONY: views checks check-lef-pins check-clock-tree check-vt-share check-liberty-sta \
  check-abutment scan-shift check-reset-x-netlist check-pin-order check-handoff-sdc

# The hand-off constraints hold the clock arrival of the routed tree, which
# differs between corners, so there is one file a mode and corner
HANDOFF_MODES := func shift
HANDOFF_RUN ?= $(or $(shell git describe --always --dirty 2>/dev/null),unknown)
SDC_VIEWS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(MODEL_CORNERS),$(VIEWS)/$(DESIGN).$(mode).$(corner).sdc))
GDS_VIEW := $(VIEWS)/$(DESIGN).gds
CHAIN_VIEW := $(VIEWS)/$(DESIGN).scan_chains.txt

views: $(LEF_VIEW) $(NETLIST_VIEW) $(SPEF_VIEW) $(MODELS) $(SDC_VIEWS) $(GDS_VIEW) $(CHAIN_VIEW)

checks: check-lef-pins check-clock-tree check-vt-share check-liberty-sta check-abutment scan-shift \
  check-pin-order check-handoff-sdc

# Views
$(LEF_VIEW) $(NETLIST_VIEW) &: $(VIEWS_DATABASE) scripts/write_abstract.tcl doc/interface.rst $(FLOW_COMMON)
	@mkdir -p $(LOGS)
	@echo "views: LEF abstract and netlist"
	@VIEW_DATABASE=$< VIEW_DIR=$(VIEWS) $(PNR) scripts/write_abstract.tcl > $(LOGS)/views_abstract.log 2>&1 \
	  || { tail -20 $(LOGS)/views_abstract.log; exit 1; }

$(SPEF_VIEW): $(VIEWS_DATABASE) scripts/write_spef.tcl $(FLOW_COMMON)
	@mkdir -p $(LOGS)
	@echo "views: parasitics"
	@VIEW_DATABASE=$< VIEW_SPEF=$@ $(PNR) scripts/write_spef.tcl > $(LOGS)/views_spef.log 2>&1 \
	  || { tail -20 $(LOGS)/views_spef.log; exit 1; }

# write_timing_model puts the clock port's driving cell into every arc, so the
# models are written from a copy of the constraints without the drivers.
$(MODEL_SDC): $(SDC)
	@mkdir -p $(dir $@)
	@grep -v '^set_driving_cell' $< > $@

# One corner a session: with several loaded, every model gets the slow
# corner's clock to output
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS_DATABASE) $(SPEF_VIEW) $(MODEL_SDC) scripts/write_timing_model.tcl $(LAYOUT_SCRIPTS)
	@mkdir -p $(LOGS)
	@echo "views: timing model $*"
	@LAYOUT_CORNER=$$(echo $* | tr a-z A-Z) LAYOUT_DATABASE=$< LAYOUT_SPEF=$(SPEF_VIEW) LAYOUT_SDC=$(MODEL_SDC) VIEW_MODEL=$@ \
	  $(PNR) scripts/write_timing_model.tcl > $(LOGS)/views_model_$*.log 2>&1 \
	  || { tail -20 $(LOGS)/views_model_$*.log; exit 1; }

# Constraints with the port budgets as plain numbers, one session a mode and corner
# handoff_sdc(mode, corner)
define handoff_sdc
$(VIEWS)/$(DESIGN).$(1).$(2).sdc: $(VIEWS_DATABASE) $(SPEF_VIEW) $(call mode_sdc,$(1)) \
  scripts/write_handoff_sdc.tcl $(LAYOUT_SCRIPTS)
	@mkdir -p $(LOGS)
	@echo "views: constraints $(1) $(2)"
	@LAYOUT_CORNER=$$$$(echo $(2) | tr a-z A-Z) LAYOUT_DATABASE=$$< LAYOUT_SPEF=$(SPEF_VIEW) \
	  LAYOUT_SDC=$(call mode_sdc,$(1)) VIEW_MODE=$(1) VIEW_SDC=$$@ VIEW_RUN="$(HANDOFF_RUN)" \
	  $(PNR) scripts/write_handoff_sdc.tcl > $(LOGS)/views_sdc_$(1)_$(2).log 2>&1 \
	  || { rm -f $$@; tail -20 $(LOGS)/views_sdc_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(MODEL_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

# The GDS and the scan chain order go into the hand-off set as they are
$(GDS_VIEW): $(VIEWS_DATABASE:.odb=.gds)
	@mkdir -p $(VIEWS)
	cp $< $@

$(CHAIN_VIEW): $(CHAIN_FILE)
	@mkdir -p $(VIEWS)
	cp $< $@

# Checks
check-lef-pins: $(LEF_VIEW)
	@python3 scripts/check_lef_pins.py $<

# Earliest and latest SRAM clock arrival from the registers' mean, in ps, as
# the design specification derives them (Clocking, SRAM clock arrival)
SRAM_CLOCK_WINDOW ?= -120 0

check-clock-tree: $(VIEWS_DATABASE) $(SPEF_VIEW)
	@PNR="$(PNR)" python3 scripts/check_clock_tree.py --database $< --spef $(SPEF_VIEW) \
	  $(foreach mode,func shift,--mode $(mode) $(call mode_sdc,$(mode))) \
	  --sram-window $(SRAM_CLOCK_WINDOW) --output $(CHECKS)/clock_tree

check-pin-order: $(NETLIST_VIEW) doc/interface.rst
	@python3 scripts/check_pin_order.py --spec doc/interface.rst --netlist $<

# Each hand-off SDC on the hand-off netlist against the block's own constraints on its layout
check-handoff-sdc: $(VIEWS_DATABASE) $(SPEF_VIEW) $(NETLIST_VIEW) $(SDC_VIEWS)
	@PNR="$(PNR)" python3 scripts/check_handoff_sdc.py --database $< --spef $(SPEF_VIEW) --netlist $(NETLIST_VIEW) \
	  --constraints $(call mode_sdc,MODE) $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(MODEL_CORNERS), \
	    --mode $(mode) $$(echo $(corner) | tr a-z A-Z) $(VIEWS)/$(DESIGN).$(mode).$(corner).sdc)) \
	  --output $(CHECKS)/handoff_sdc

check-vt-share: $(NETLIST_VIEW)
	@python3 scripts/check_vt_share.py $<

check-liberty-sta: $(VIEWS_DATABASE) $(SPEF_VIEW) $(MODEL_SDC) $(NETLIST_VIEW) $(MODELS)
	@PNR="$(PNR)" python3 scripts/check_liberty_sta.py --database $< --spef $(SPEF_VIEW) --sdc $(MODEL_SDC) \
	  --netlist $(NETLIST_VIEW) $(foreach corner,$(MODEL_CORNERS),--model \
	    $$(echo $(corner) | tr a-z A-Z) $(VIEWS)/$(DESIGN)_$(corner).lib) --output $(CHECKS)/liberty_sta

check-abutment: $(NETLIST_VIEW) $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_ff.lib
	@mkdir -p $(CHECKS)/abutment
	@CHECK_NETLIST=$(NETLIST_VIEW) CHECK_SDC=$(call mode_sdc,func) CHECK_OUTPUT_DIR=$(CHECKS)/abutment \
	  CHECK_MODELS="SS $(VIEWS)/$(DESIGN)_ss.lib FF $(VIEWS)/$(DESIGN)_ff.lib" \
	  $(PNR) scripts/check_abutment.tcl > $(CHECKS)/abutment/abutment.log 2>&1; \
	  status=$$?; grep -E '^(Abutment at|ABUTMENT)' $(CHECKS)/abutment/abutment.log \
	  || { echo "ABUTMENT FAIL: no verdict, see $(CHECKS)/abutment/abutment.log"; exit 1; }; exit $$status

scan-shift: $(NETLIST_VIEW) $(CHAIN_FILE)
	@python3 scripts/scan_shift.py --netlist $(NETLIST_VIEW) --chains $(CHAIN_FILE) --sdc $(call mode_sdc,shift) \
	  --output $(CHECKS)/scan_shift

# The reset check again on the stitched netlist, after a scan shift pattern
check-reset-x-netlist: $(RESET_X_NETLIST) $(CHAIN_FILE)
	@python3 scripts/check_reset_x_netlist.py --netlist $(RESET_X_NETLIST) --chains $(CHAIN_FILE) \
	  --func-sdc $(call mode_sdc,func) --shift-sdc $(call mode_sdc,shift) --output $(CHECKS)/reset_x_netlist
