# Release 5.0: port registers against their pins, and the worst path of each unit at placement

# Farthest that a port register may stand from its pin, along x plus y, in um (design specification,
# section Lower-power base (release 5.0), Port registers)
C0_PORT_DISTANCE := 40

# The routed layout by default, or another database such as a placed one
C0_PORT_DISTANCE_DATABASE ?= $(C0_LAYOUT_BUILD)/7_eco.odb

.PHONY: c0-check-port-distance c0-units

c0-check-port-distance:
	@mkdir -p $(C0_LAYOUT_BUILD)/checks
	@CHECK_DATABASE=$(C0_PORT_DISTANCE_DATABASE) CHECK_PORT_DISTANCE=$(C0_PORT_DISTANCE) \
	  $(PNR) scripts/check_port_distance.tcl > $(C0_LAYOUT_BUILD)/checks/port_distance.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|PORT DISTANCE)' $(C0_LAYOUT_BUILD)/checks/port_distance.log; \
	  grep -q '^PORT DISTANCE PASS' $(C0_LAYOUT_BUILD)/checks/port_distance.log || status=1; \
	  if [ $$status -ne 0 ] && ! grep -q '^PORT DISTANCE FAIL' $(C0_LAYOUT_BUILD)/checks/port_distance.log; then \
	    echo "PORT DISTANCE FAIL: no verdict, see $(C0_LAYOUT_BUILD)/checks/port_distance.log"; fi; \
	  exit $$status

# Worst path of each unit at placement
c0-units: c0-place
	@mkdir -p $(C0_LAYOUT_BUILD)/logs
	$(C0_REPORT_ENV) REPORT_DATABASE=$(C0_LAYOUT_BUILD)/3_place.odb $(PNR) scripts/report_units.tcl \
	  > $(C0_LAYOUT_BUILD)/logs/units_3_place.log 2>&1 || { tail -20 $(C0_LAYOUT_BUILD)/logs/units_3_place.log; exit 1; }
	python3 scripts/path_makeup.py $(C0_LAYOUT_BUILD)/logs/units_3_place.log
