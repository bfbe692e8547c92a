# Release 4.1: hand-off views, own checks, proof and sign-off of the metal stepping, on its routed layout

# The stepping keeps release 4.0's cells, chains, constraints and settings
B1_VIEW_VARS = SDC=$(B0_SDC) VIEWS=$(B1_BUILD)/views CHECKS=$(B1_BUILD)/checks \
  LOGS=$(B1_BUILD)/logs MODEL_SDC=$(B1_BUILD)/model/$(DESIGN).model.sdc \
  VIEWS_DATABASE=$(B1_BUILD)/2_route.odb CHAIN_FILE=$(B1_BUILD)/scan_chains.txt \
  RESET_X_NETLIST=$(B1_BUILD)/2_route.v

B1_CHECK_VARS = $(B1_VIEW_VARS) SRAM_CLOCK_WINDOW="$(B0_SRAM_CLOCK_WINDOW)"

B1_FLOORPLAN_CHECK = BUILD_DIR=$(B1_BUILD) NETLIST=$(B0_BUILD)/synth.v LAYOUT_SETTINGS=$(B0_SETTINGS_FILE) \
  CHECK_UTILIZATION_CEILING=$(B0_UTILIZATION_CEILING) CHECK_SPARES_USED=$(B1_BUILD)/gates.txt \
  $(PNR) scripts/check_floorplan.tcl

B1_REVISION_CHECK = python3 scripts/check_revision_nets.py --expect 0x03

.PHONY: b1-views b1-checks b1-check-floorplan b1-check-lef b1-check-revision b1-check-revision-fault \
  b1-handoff b1-signoff b1-release

$(B1_BUILD)/scan_chains.txt: $(B0_BUILD)/scan_chains.txt
	cp $< $@

b1-views: $(B1_BUILD)/scan_chains.txt
	$(MAKE) views $(B1_VIEW_VARS)

# Every check runs even when an earlier one fails; the target fails if any did. The reset checks are
# those of the stepping's copy, which simulate its RTL.
b1-checks: $(B1_SRC)/.patched $(B1_BUILD)/scan_chains.txt
	status=0; \
	$(MAKE) -k checks $(B1_CHECK_VARS) || status=1; \
	mkdir -p $(B1_BUILD)/checks; \
	cd $(B1_SRC) && python3 scripts/check_reset_x_netlist.py --netlist $(abspath $(B1_BUILD)/2_route.v) \
	  --chains $(abspath $(B1_BUILD)/scan_chains.txt) --func-sdc $(abspath $(B0_SDC)) \
	  --shift-sdc $(abspath $(B0_SHIFT_SDC)) --output $(abspath $(B1_BUILD)/checks/reset_x_netlist) \
	  || status=1; cd $(CURDIR); \
	FUNC_SDC=$(abspath $(B0_SDC)) SHIFT_SDC=$(abspath $(B0_SHIFT_SDC)) \
	  OUT_DIR=$(abspath $(B1_BUILD)/checks/reset_x) $(B1_SRC)/scripts/check_reset_x.sh || status=1; \
	$(MAKE) b1-check-floorplan || status=1; \
	$(MAKE) b1-check-lef || status=1; \
	$(MAKE) b1-check-revision || status=1; \
	$(MAKE) b1-masks || status=1; \
	$(MAKE) b1-edit-list || status=1; \
	exit $$status

# Outline, utilization, columns, pins, layers, scan chains, spare groups with the gates that the edit
# took read as used and every other gate unused, and the revision cells
b1-check-floorplan: $(B1_BUILD)/gates.txt
	@mkdir -p $(B1_BUILD)/checks
	@CHECK_DATABASE=$(B1_BUILD)/2_route.odb $(B1_FLOORPLAN_CHECK) > $(B1_BUILD)/checks/floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|Floorplan check)' $(B1_BUILD)/checks/floorplan.log \
	  || { echo "FLOORPLAN FAIL: no verdict, see $(B1_BUILD)/checks/floorplan.log"; exit 1; }; exit $$status

# The stepping's LEF abstract against release 4.0's, which the chip holds today
B0_LEF_VIEW = $(B0_BUILD)/views/$(DESIGN).lef

$(B0_LEF_VIEW):
	$(MAKE) $@ $(B0_VIEW_VARS)

b1-check-lef: $(B0_LEF_VIEW) $(B1_BUILD)/views/$(DESIGN).lef
	@status=0; \
	python3 scripts/check_lef_abstract.py --reference $(B0_LEF_VIEW) $(B1_BUILD)/views/$(DESIGN).lef || status=1; \
	python3 scripts/check_lef_pins.py $(B1_BUILD)/views/$(DESIGN).lef || status=1; \
	exit $$status

# Revision 3 on the routed netlist, every bit from its own tie
b1-check-revision: $(B1_BUILD)/2_route.v
	$(B1_REVISION_CHECK) $<

# The same check must fail on release 4.0's netlist, which gives revision 2
b1-check-revision-fault: $(B0_BUILD)/7_eco.v
	@status=0; $(B1_REVISION_CHECK) $< > $(B1_BUILD)/logs/revision_fault.log 2>&1 || status=$$?; \
	  tail -1 $(B1_BUILD)/logs/revision_fault.log; \
	  if [ $$status -eq 0 ] || ! grep -q 'give revision 0x02, where 0x03' $(B1_BUILD)/logs/revision_fault.log; then \
	    echo "REVISION FAULT FAIL: the check did not fail on revision 2"; exit 1; fi
	@echo "REVISION FAULT PASS: the check fails on release 4.0's netlist"

# The stepping's layout to GDS, its hand-off set and every own check on it
b1-handoff: b1-route
	$(MAKE) b1-views
	$(MAKE) b1-checks

# The stepping's whole sign-off from release 4.0's layout: the edit and its routing, the views, the
# project's own checks, the proof of the routed netlist and the sign-off command. Every part runs even
# when an earlier one fails; the target fails if any did.
b1-signoff: b1-route
	$(MAKE) b1-views $(B1_BUILD)/design.json $(B1_BUILD)/synth.v
	status=0; \
	$(MAKE) b1-checks || status=1; \
	$(MAKE) b1-equiv-route || status=1; \
	signoff run signoff/$(B1).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(B1) || status=1; \
	exit $$status

# The release bars on the signed-off layout
b1-release:
	signoff run signoff/$(B1).toml --release -j $(THREADS) --out $(SIGNOFF_OUT)/$(B1)_release

# The stepping with the used spare gates and the new wires marked, for the release notes
doc/layout_b1_edit.png: $(B1_BUILD)/2_route.def $(B1_BUILD)/gates.txt $(B1_BUILD)/changed_nets.txt flow/picture_edit.tcl
	PICTURE_DEF=$(B1_BUILD)/2_route.def PICTURE_PNG=$(abspath $@) PICTURE_GATES=$(B1_BUILD)/gates.txt \
	  PICTURE_NETS=$(B1_BUILD)/changed_nets.txt QT_QPA_PLATFORM=offscreen openroad -exit flow/picture_edit.tcl \
	  > $(B1_BUILD)/logs/picture_edit.log 2>&1 || { tail -20 $(B1_BUILD)/logs/picture_edit.log; exit 1; }
