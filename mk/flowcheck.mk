# Flow checks that CI runs after each layout stage

FLOW_CHECK := scripts/check_flow.tcl

.PHONY: check-flow-place check-flow-cts check-flow-grt check-flow-route

check-flow-place: $(BUILD)/3_place.odb
	CHECK_DATABASE=$< CHECK_STAGE=place $(PNR) $(FLOW_CHECK)

check-flow-cts: $(BUILD)/4_cts.odb
	CHECK_DATABASE=$< CHECK_STAGE=cts $(PNR) $(FLOW_CHECK)

check-flow-grt: $(BUILD)/5_1_grt.odb
	CHECK_DATABASE=$< CHECK_STAGE=grt $(PNR) $(FLOW_CHECK)

check-flow-route: $(BUILD)/5_route.odb
	CHECK_DATABASE=$< CHECK_STAGE=route CHECK_SPEF=$(BUILD)/5_route.spef \
	  CHECK_DRC_REPORT=$(BUILD)/5_2_route_drc.rpt $(PNR) $(FLOW_CHECK)
