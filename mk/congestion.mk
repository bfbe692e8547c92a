# The router's own count and the congestion map on one scale

CONGESTION_C0_ENV = BUILD_DIR=$(C0_BUILD) NETLIST=$(C0_BUILD)/synth.v SDC_FILE=$(C0_SDC) \
  LAYOUT_SETTINGS=$(C0_SETTINGS_FILE)
CONGESTION_REFERENCES = "release 5.0=$(C0_BUILD)/logs/congestion_scale.json" \
  "release 3.0=$(LANE1_BUILD)/logs/congestion_scale.json"

# congestion_read(folder, report environment): the guides of a 5_1_grt database, the router's figures
# from the stage log and from the guides' own route, and the map. The guides are written every time,
# since lane1-congestion writes the same file.
define congestion_read
	@for file in 5_1_grt.odb 5_1_grt.def logs/5_1_grt.log; do \
	  test -s $(1)/$$file || { echo "congestion: $(1)/$$file is missing"; exit 1; }; \
	done
	$(2) GUIDE_FILE=$(1)/5_1_grt.guide $(PNR) scripts/write_guides.tcl \
	  > $(1)/logs/guides.log 2>&1 || { tail -20 $(1)/logs/guides.log; exit 1; }
	python3 tools/router_congestion.py $(1)/logs/5_1_grt.log > $(1)/logs/router_stage.txt
	python3 tools/router_congestion.py $(1)/logs/guides.log > $(1)/logs/router_guides.txt
	python3 scripts/congestion_map.py --def $(1)/5_1_grt.def --guides $(1)/5_1_grt.guide \
	  --router stage=$(1)/logs/router_stage.txt --router guides=$(1)/logs/router_guides.txt \
	  --json $(1)/logs/congestion_scale.json --png $(1)/5_1_congestion.png > $(1)/logs/congestion_scale.log \
	  || { cat $(1)/logs/congestion_scale.log; exit 1; }
endef

.PHONY: congestion-scale congestion-c0 congestion-lane1 d0-congestion

congestion-c0:
	$(call congestion_read,$(C0_BUILD),$(CONGESTION_C0_ENV))

congestion-lane1:
	$(call congestion_read,$(LANE1_BUILD),$(LANE1_REPORT_ENV))

congestion-scale: congestion-c0 congestion-lane1
	@python3 scripts/congestion_scale.py $(CONGESTION_REFERENCES)

# A trial's folder is given as D0_LAYOUT_BUILD, with its settings as D0_SETTINGS_FILE. The settings
# only bear on the routing layers here, which every trial shares.
d0-congestion: congestion-c0 congestion-lane1
	$(call congestion_read,$(D0_LAYOUT_BUILD),$(D0_REPORT_ENV))
	@python3 scripts/congestion_scale.py "$(notdir $(D0_LAYOUT_BUILD))=$(D0_LAYOUT_BUILD)/logs/congestion_scale.json" \
	  $(CONGESTION_REFERENCES)
