# Clock tree, routing, final views and the timing ECO

BACKEND_INPUTS := flow/4_0_session.tcl $(SDC) $(wildcard $(LAYOUT_HOOKS)/*.tcl)
# A second ECO round can time with a sign-off run's parasitics of this same
# layout: make eco ECO_PARASITICS=build/signoff/$(DESIGN)/parasitics
ECO_PARASITICS ?=
export ECO_PARASITICS
SIGNOFF_PARASITICS := $(if $(ECO_PARASITICS),$(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef)
GDS_SCRIPT := flow/6_2_gds.py

.PHONY: cts route final gds eco picture-final

cts: $(BUILD)/4_cts.odb

route: $(BUILD)/5_route.odb

final: $(BUILD)/6_final.odb

gds: $(BUILD)/6_final.gds

eco: $(BUILD)/7_eco.gds

picture-final: $(BUILD)/6_final.png

$(eval $(call stage,4_1_cts,$(BUILD)/3_place.odb $(BACKEND_INPUTS),4_cts.odb))
$(eval $(call stage,5_1_grt,$(BUILD)/4_cts.odb $(BACKEND_INPUTS),5_1_grt.odb))
$(eval $(call stage,5_2_drt,$(BUILD)/5_1_grt.odb $(BACKEND_INPUTS),5_route.odb))
$(eval $(call stage,6_1_final,$(BUILD)/5_route.odb $(BACKEND_INPUTS),6_final.odb))
$(eval $(call stage,7_eco,$(BUILD)/6_final.odb $(BACKEND_INPUTS) $(SIGNOFF_PARASITICS),7_eco.odb))

# GDS of a stage's DEF, which each stage writes beside its database
$(BUILD)/%.gds: $(BUILD)/%.odb $(GDS_SCRIPT)
	@echo "$*.gds"
	@/usr/bin/time -f "$*.gds: %e s, %M KB" -o $(LOGS)/$*_gds.time \
	  klayout -zz -r $(GDS_SCRIPT) -rd def_file=$(BUILD)/$*.def -rd gds_file=$@ \
	  -rd platform_dir=$(PLATFORM_DIR) > $(LOGS)/$*_gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(LOGS)/$*_gds.log; exit 1; }
	@cat $(LOGS)/$*_gds.time

$(BUILD)/6_final.png: $(BUILD)/6_final.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/6_final.def PICTURE_PNG=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(LOGS)/picture_final.log 2>&1

# The small picture in the README, from the final layout
doc/layout.png: $(BUILD)/6_final.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/6_final.def PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.45 \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(LOGS)/picture_readme.log 2>&1
