# Giraffine-DMS build

include tools/tools.mk
include tools/equiv.mk

DESIGN := giraffine_dms
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
NETLIST := $(SYNTH_DIR)/synth.v
SDC := constraints/$(DESIGN).func.sdc

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export BUILD_DIR := $(BUILD)
export NETLIST
export SDC_FILE := $(SDC)
export THREADS

# Python writes no byte-code beside the scripts it imports, so that the checks leave the source copies
# as they were made
export PYTHONDONTWRITEBYTECODE := 1

FLOW_COMMON := flow/settings.tcl flow/libraries.tcl tools/tools.mk

.PHONY: synth floorplan place check-floorplan picture clean FORCE

synth: $(NETLIST)

floorplan: $(BUILD)/2_floorplan.odb

place: $(BUILD)/3_place.odb

# A stage runs again when the content of its script, settings or inputs
# changes. Its stamp holds their checksums and is only rewritten when they
# differ, so dates from a checkout or a touch don't count.
# stage(name, inputs, database)
define stage
$(BUILD)/$(1).stamp: $(2) FORCE
	@mkdir -p $(LOGS)
	@sha256sum flow/$(1).tcl $(FLOW_COMMON) $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(3): $(BUILD)/$(1).stamp
	@echo "$(1)"
	@/usr/bin/time -f "$(1): %e s, %M KB" -o $(LOGS)/$(1).time \
	  $(PNR) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 \
	  || { rm -f $$@; tail -20 $(LOGS)/$(1).log; exit 1; }
	@cat $(LOGS)/$(1).time
endef

$(eval $(call stage,2_1_floorplan,$(NETLIST),2_1_floorplan.odb))
$(eval $(call stage,2_2_macros,$(BUILD)/2_1_floorplan.odb,2_2_macros.odb))
$(eval $(call stage,2_3_pins,$(BUILD)/2_2_macros.odb,2_3_pins.odb))
$(eval $(call stage,2_4_taps,$(BUILD)/2_3_pins.odb,2_4_taps.odb))
$(eval $(call stage,2_5_power,$(BUILD)/2_4_taps.odb,2_floorplan.odb))
$(eval $(call stage,3_1_global,$(BUILD)/2_floorplan.odb $(SDC),3_1_global.odb))
$(eval $(call stage,3_2_scan,$(BUILD)/3_1_global.odb,3_2_scan.odb))
$(eval $(call stage,3_3_place,$(BUILD)/3_2_scan.odb $(SDC),3_place.odb))

# Utilization ceiling in percent of a build on release 1.0's fixed core. Empty holds the outline to
# the target utilization that sized it.
UTILIZATION_CEILING ?=

check-floorplan: $(BUILD)/3_place.odb
	CHECK_DATABASE=$< CHECK_UTILIZATION_CEILING=$(UTILIZATION_CEILING) $(PNR) scripts/check_floorplan.tcl

picture: $(BUILD)/3_place.odb
	PICTURE_DEF=$(BUILD)/3_place.def PICTURE_PNG=$(abspath $(BUILD))/3_place.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

# Later stages and checks
include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)

FORCE:
