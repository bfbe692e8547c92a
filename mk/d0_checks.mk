# Release 6.0: proofs, hand-off views, own checks and sign-off of the compact base, on its layout

# Equivalence with the base's RTL at synthesis, placement, the final stage and the ECO stage, with
# scan_en held at 0 and the spare flops in the chains. The copy's proof script reads the copy's RTL.
D0_EQUIV = SYNTH=$(SYNTH) EQUIV=$(EQUIV) $(D0_SRC)/tools/equiv.sh

.PHONY: d0-equiv d0-equiv-synth

d0-equiv-synth: $(D0_BUILD)/synth.v
	$(D0_EQUIV) synth $(abspath $<) $(abspath $(D0_BUILD))/equiv/synth $(abspath $(D0_BUILD))/stages $(THREADS)

d0-equiv: d0-layout
	status=0; \
	$(MAKE) d0-equiv-synth || status=1; \
	for stage in 3_place 6_final 7_eco; do \
	  $(D0_EQUIV) layout $(abspath $(D0_BUILD))/$$stage.v $(abspath $(D0_BUILD))/equiv/$$stage \
	    $(abspath $(D0_BUILD))/stages $(THREADS) || status=1; \
	done; \
	exit $$status

D0_VIEW_VARS = SDC=$(D0_SDC) VIEWS=$(D0_BUILD)/views CHECKS=$(D0_BUILD)/checks \
  LOGS=$(D0_BUILD)/logs MODEL_SDC=$(D0_BUILD)/model/$(DESIGN).model.sdc \
  VIEWS_DATABASE=$(D0_BUILD)/7_eco.odb CHAIN_FILE=$(D0_BUILD)/scan_chains.txt \
  RESET_X_NETLIST=$(D0_BUILD)/7_eco.v

# Release 1.0's SRAM clock window, behind the gates (design specification, Clocking, SRAM clock arrival)
D0_CHECK_VARS = $(D0_VIEW_VARS) SRAM_CLOCK_WINDOW="$(B0_SRAM_CLOCK_WINDOW)"

D0_UTILIZATION_CEILING = $(shell sed -n 's/^set utilization_ceiling \([0-9.]*\).*/\1/p' flow/d0.tcl)

D0_FLOORPLAN_CHECK = BUILD_DIR=$(D0_BUILD) NETLIST=$(D0_BUILD)/synth.v LAYOUT_SETTINGS=$(D0_SETTINGS_FILE) \
  CHECK_UTILIZATION_CEILING=$(D0_UTILIZATION_CEILING) $(PNR) scripts/check_floorplan.tcl

.PHONY: d0-views d0-checks d0-check-floorplan d0-check-floorplan-ceiling d0-handoff d0-signoff d0-release \
  d0-early d0-check-pin-table

d0-views:
	$(MAKE) views $(D0_VIEW_VARS)

# Every check runs even when an earlier one fails; the target fails if any did. The reset checks are
# those of the base's copy, which simulate its RTL with ID revision 5 and HWCONFIG.
d0-checks: $(D0_SRC)/.patched
	status=0; \
	$(MAKE) -k checks $(D0_CHECK_VARS) || status=1; \
	mkdir -p $(D0_BUILD)/checks; \
	cd $(D0_SRC) && python3 scripts/check_reset_x_netlist.py --netlist $(abspath $(D0_BUILD)/7_eco.v) \
	  --chains $(abspath $(D0_BUILD)/scan_chains.txt) --func-sdc $(abspath $(D0_SDC)) \
	  --shift-sdc $(abspath $(D0_SHIFT_SDC)) --output $(abspath $(D0_BUILD)/checks/reset_x_netlist) \
	  || status=1; cd $(CURDIR); \
	FUNC_SDC=$(abspath $(D0_SDC)) SHIFT_SDC=$(abspath $(D0_SHIFT_SDC)) \
	  OUT_DIR=$(abspath $(D0_BUILD)/checks/reset_x) $(D0_SRC)/scripts/check_reset_x.sh || status=1; \
	$(MAKE) d0-check-floorplan || status=1; \
	$(MAKE) d0-check-lef || status=1; \
	$(MAKE) d0-check-revision || status=1; \
	exit $$status

# Outline (release 3.0's die at two to one), utilization under the ceiling with the spare groups,
# columns, pins, layers, scan chains, spare groups with the groups near the read multiplexer, and
# revision cells, on the routed layout or another database
D0_FLOORPLAN_DATABASE ?= $(D0_BUILD)/7_eco.odb
D0_FLOORPLAN_LOG ?= $(D0_BUILD)/checks/floorplan.log

d0-check-floorplan:
	@mkdir -p $(dir $(D0_FLOORPLAN_LOG))
	@CHECK_DATABASE=$(D0_FLOORPLAN_DATABASE) $(D0_FLOORPLAN_CHECK) > $(D0_FLOORPLAN_LOG) 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|Floorplan check)' $(D0_FLOORPLAN_LOG) \
	  || { echo "FLOORPLAN FAIL: no verdict, see $(D0_FLOORPLAN_LOG)"; exit 1; }; exit $$status

# The ceiling is fixed from the first floorplan. One point under the figure of the placed layout, the
# floorplan check must fail on utilization and on nothing else.
D0_CEILING_TRIAL = $(D0_BUILD)/ceiling_trial

d0-check-floorplan-ceiling:
	@rm -rf $(D0_CEILING_TRIAL)
	@mkdir -p $(D0_CEILING_TRIAL)
	@figure=$$(sed -n 's/.*utilization \([0-9.]*\)%$$/\1/p' $(D0_BUILD)/logs/2_1_floorplan.log | tail -1); \
	  [ -n "$$figure" ] || { echo "CEILING TRIAL FAIL: no utilization in $(D0_BUILD)/logs/2_1_floorplan.log"; exit 1; }; \
	  low=$$(python3 -c "print(f'{$$figure - 1.0:.2f}')"); \
	  { echo "source $(abspath $(D0_SETTINGS_FILE))"; echo "set utilization_ceiling $$low"; } > $(D0_CEILING_TRIAL)/settings.tcl; \
	  CHECK_DATABASE=$(D0_BUILD)/3_place.odb BUILD_DIR=$(D0_BUILD) NETLIST=$(D0_BUILD)/synth.v \
	    LAYOUT_SETTINGS=$(D0_CEILING_TRIAL)/settings.tcl CHECK_UTILIZATION_CEILING=$$low \
	    $(PNR) scripts/check_floorplan.tcl > $(D0_CEILING_TRIAL)/floorplan.log 2>&1; \
	  failed=$$(grep '^FAIL' $(D0_CEILING_TRIAL)/floorplan.log); \
	  if [ -z "$$failed" ]; then echo "CEILING TRIAL FAIL: the check passes with a ceiling of $$low% under $$figure%"; exit 1; fi; \
	  if echo "$$failed" | grep -qv '^FAIL utilization'; then \
	    echo "CEILING TRIAL FAIL: the check fails on more than utilization:"; echo "$$failed"; exit 1; fi; \
	  echo "$$failed"; echo "CEILING TRIAL PASS: with a ceiling of $$low% the check fails on utilization ($$figure%) alone"

# The committed pin table must still be release 3.0's routed pins. Release 3.0's layout is made by its
# own part of make signoff, so this only reads it.
d0-check-pin-table:
	python3 scripts/pin_table.py $(LANE1_BUILD)/7_eco.def --label "release 3.0's routed DEF (make lane1-layout)" \
	  --check flow/pins_1lane.tcl

# The base's layout to GDS, its hand-off set and every own check on it
d0-handoff: d0-layout
	$(MAKE) d0-views
	$(MAKE) d0-checks

# The base's whole sign-off: its layout and views, the project's own checks, the equivalence proofs
# and the sign-off command. Every part runs even when an earlier one fails; the target fails if any did.
d0-signoff: d0-layout
	$(MAKE) d0-views $(D0_BUILD)/design.json
	status=0; \
	$(MAKE) d0-checks || status=1; \
	$(MAKE) d0-own-checks || status=1; \
	$(MAKE) d0-equiv || status=1; \
	signoff run signoff/$(D0).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(D0) || status=1; \
	exit $$status

# The release bars on the signed-off layout
d0-release: $(D0_BUILD)/design.json
	signoff run signoff/$(D0).toml --release -j $(THREADS) --out $(SIGNOFF_OUT)/$(D0)_release

# Sign-off's early check, on the placed layout: constraints and taps before routing
d0-early: d0-place $(D0_BUILD)/design.json
	signoff run signoff/$(D0).toml --early $(D0_BUILD)/3_place.def --out $(SIGNOFF_OUT)/$(D0)_early

# Release 6.0's checks beyond release 5.0's: port registers beside their pins on the placed and routed
# layouts, every macro's clock edges per frame, the power estimate with the workload's activity on the
# placed design with its tree, the SRAM models' check in the gate-level run of the routed netlist and
# its stuck-enable fault there, the LEF check's seeded faults, the ceiling trial and the pin table.
# Every part runs; the target fails if any did.
.PHONY: d0-own-checks
d0-own-checks:
	status=0; \
	$(MAKE) d0-check-port-distance D0_PORT_DISTANCE_DATABASE=$(D0_BUILD)/3_place.odb || status=1; \
	$(MAKE) d0-check-port-distance || status=1; \
	$(MAKE) d0-sram-edges || status=1; \
	$(MAKE) d0-power-estimate || status=1; \
	$(MAKE) d0-gatesim-models || status=1; \
	$(MAKE) d0-gatesim-models-fault || status=1; \
	$(MAKE) d0-check-lef-faults || status=1; \
	$(MAKE) d0-check-floorplan-ceiling || status=1; \
	$(MAKE) d0-check-pin-table || status=1; \
	exit $$status

# Port registers against their pins, with the design specification's bound (section Lower-power base
# (release 5.0), Port registers)
D0_PORT_DISTANCE_DATABASE ?= $(D0_LAYOUT_BUILD)/7_eco.odb

.PHONY: d0-check-port-distance d0-sram-edges d0-power-estimate d0-slack-signoff
d0-check-port-distance:
	@mkdir -p $(D0_LAYOUT_BUILD)/checks
	@CHECK_DATABASE=$(D0_PORT_DISTANCE_DATABASE) CHECK_PORT_DISTANCE=$(C0_PORT_DISTANCE) \
	  $(PNR) scripts/check_port_distance.tcl > $(D0_LAYOUT_BUILD)/checks/port_distance.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|PORT DISTANCE)' $(D0_LAYOUT_BUILD)/checks/port_distance.log; \
	  grep -q '^PORT DISTANCE PASS' $(D0_LAYOUT_BUILD)/checks/port_distance.log || status=1; \
	  if [ $$status -ne 0 ] && ! grep -q '^PORT DISTANCE FAIL' $(D0_LAYOUT_BUILD)/checks/port_distance.log; then \
	    echo "PORT DISTANCE FAIL: no verdict, see $(D0_LAYOUT_BUILD)/checks/port_distance.log"; fi; \
	  exit $$status

# Clock edges at every macro per frame against the line buffers' accesses, on the copy's RTL
d0-sram-edges: d0-src
	$(C0_SRAM_EDGES) --copy $(D0_SRC) --out $(D0_BUILD)/edges --report $(D0_BUILD)/checks/sram_edges.txt

# The tree of release 6.0, from its trial folder when D0_LAYOUT_BUILD names one
d0-power-estimate:
	$(MAKE) power-estimate POWER_BUILD=$(D0_LAYOUT_BUILD) POWER_SRC=$(D0_SRC) \
	  POWER_LIMITS=signoff/$(D0).limits.toml POWER_SETTINGS=$(D0_SETTINGS_FILE)

# Worst setup at SS and hold at FF by port group and at the SRAM gates' enables, on sign-off's
# extraction of each corner
d0-slack-signoff:
	$(MAKE) c0-slack-signoff SLACK_DATABASE=$(D0_BUILD)/7_eco.odb SLACK_RUN=$(SIGNOFF_OUT)/$(D0) \
	  SLACK_SETTINGS=$(D0_SETTINGS_FILE) SLACK_LOG=$(D0_BUILD)/logs/slack_signoff.log

# Release 6.0's part of the README's test command: its model and cases, the patched bench on its RTL
# and its failure on release 5.0's, sign-off's design and bench checks in its configuration, and its
# layout through detailed routing with sign-off's early check on it
.PHONY: d0-ci d0-ci-signoff
d0-ci:
	$(MAKE) d0-model-check
	$(MAKE) d0-bench-sim
	$(MAKE) d0-bench-on-c0
	$(MAKE) d0-ci-signoff
	$(MAKE) d0-route
	$(MAKE) d0-early

d0-ci-signoff: $(D0_BUILD)/design.json
	signoff run signoff/$(D0).toml --only design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/$(D0)_ci

# Worst slack of each port group in the flow (its own extraction of the routed layout) and in sign-off's
# timing run, side by side; PORT_SLACK_DATABASE, PORT_SLACK_SETTINGS and PORT_SLACK_RUN name another
# release's layout, settings and run
PORT_SLACK_DATABASE ?= $(D0_BUILD)/7_eco.odb
PORT_SLACK_SETTINGS ?= $(D0_SETTINGS_FILE)
PORT_SLACK_RUN ?= $(SIGNOFF_OUT)/$(D0)
PORT_SLACK_LOG ?= $(dir $(PORT_SLACK_DATABASE))logs/port_groups_flow.log

.PHONY: d0-port-slack
d0-port-slack:
	@mkdir -p $(dir $(PORT_SLACK_LOG))
	@BUILD_DIR=$(dir $(PORT_SLACK_DATABASE)) NETLIST=$(D0_BUILD)/synth.v SDC_FILE=$(D0_SDC) \
	  LAYOUT_SETTINGS=$(PORT_SLACK_SETTINGS) REPORT_DATABASE=$(PORT_SLACK_DATABASE) \
	  REPORT_SPEF=$(basename $(PORT_SLACK_DATABASE)).spef REPORT_SPEF_FAST=$(basename $(PORT_SLACK_DATABASE)).spef \
	  $(PNR) scripts/report_port_groups.tcl > $(PORT_SLACK_LOG) 2>&1 || { tail -20 $(PORT_SLACK_LOG); exit 1; }
	python3 scripts/port_slack_compare.py --flow $(PORT_SLACK_LOG) --signoff $(PORT_SLACK_RUN)

# The base's layout with the SRAM clock gates and their enable flops numbered, the spare groups and the
# revision ties marked, and a legend
doc/layout_d0.png: $(D0_BUILD)/7_eco.odb flow/picture_d0.tcl $(D0_SETTINGS_FILE)
	PICTURE_DEF=$(D0_BUILD)/7_eco.def PICTURE_PNG=$(abspath $@) LAYOUT_SETTINGS=$(D0_SETTINGS_FILE) \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture_d0.tcl > $(D0_BUILD)/logs/picture_d0.log 2>&1 \
	  || { tail -20 $(D0_BUILD)/logs/picture_d0.log; exit 1; }
