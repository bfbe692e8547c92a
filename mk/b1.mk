# Release 4.1: HWCONFIG and revision 3 as a metal-only ECO on release 4.0's routed database

B1 := giraffine_dms_b1
B1_BUILD := build/$(B1)
B1_SRC := $(B1_BUILD)/src
B1_PATCHES := $(sort $(wildcard eco/b1/*.patch))

.PHONY: b1-src b1-model-check b1-synth

b1-src: $(B1_SRC)/.patched

# The stepping's sources: the committed files with the patches of releases 1.1 and 4.0 and the
# stepping's own, and the limits that its bench reads. Release 4.0's copy is made with it, since the
# bench on release 4.0's RTL reads that copy.
B1_SOURCE_PATCHES = $(B0_SOURCE_PATCHES) $(B1_PATCHES)
B1_COPIED_FILES = $(call source_files,$(SOURCE_COPIED) signoff/giraffine_dms.limits.toml)

$(B1_BUILD)/src.stamp: FORCE
	$(call source_key,$@,$(B1_SOURCE_PATCHES) $(B1_COPIED_FILES) mk/eco1.mk mk/b1.mk)

$(B1_SRC)/.patched: $(B1_BUILD)/src.stamp | $(B0_SRC)/.patched
	$(call source_copy,$(B1_SRC),$(B1_COPIED_FILES),$(B1_SOURCE_PATCHES),b1)
	@touch $@

# The copy's cases must be what its model generates. Other builds' case sets are left out.
B1_CASES = $(B1_BUILD)/cases

b1-model-check: b1-src
	cd $(B1_SRC) && python3 model/dms_model.py
	rm -rf $(B1_CASES)
	cd $(B1_SRC) && python3 tests/gen_cases.py --out $(abspath $(B1_CASES)) > /dev/null
	diff -r $(addprefix -x ,$(OTHER_CASE_SETS)) $(B1_SRC)/tests/cases $(B1_CASES)

# The patched RTL synthesized as release 4.0's was, for sign-off's proof against the final netlist
$(B1_BUILD)/synth.stamp: $(B1_SRC)/.patched FORCE
	@sha256sum $(SYNTH_SCRIPT) tools/tools.mk $(B0_SDC) $(wildcard $(B1_SRC)/rtl/*.v) \
	  | sed 's| $(B1_SRC)/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

b1-synth: $(B1_BUILD)/synth.v

$(B1_BUILD)/synth.v: $(B1_BUILD)/synth.stamp
	@mkdir -p $(B1_BUILD)/logs
	@echo "b1: synthesis"
	@cd $(B1_SRC) && SYNTH_SDC=$(abspath $(B0_SDC)) \
	  $(SYNTH) $(abspath $(SYNTH_SCRIPT)) $(abspath $(B1_BUILD)) $(THREADS) > $(abspath $(B1_BUILD))/logs/synth.log 2>&1 \
	  || { rm -f $(abspath $@); tail -20 $(abspath $(B1_BUILD))/logs/synth.log; exit 1; }

$(B1_BUILD)/design.json: $(B1_SRC)/.patched scripts/eco_design_json.py
	python3 scripts/eco_design_json.py --copy $(B1_SRC) --out $@

# Release 4.0's final layout, rebuilt or kept, must be the released one: its database and DEF byte
# for byte, and its GDS but for the stream's time stamps
B1_BASE_SUMS := eco/b1/base.sha256

.PHONY: b1-base
b1-base: $(B1_BUILD)/base.ok

$(B1_BUILD)/base.ok: $(B0_BUILD)/7_eco.odb $(B0_BUILD)/7_eco.def $(B0_BUILD)/7_eco.gds $(B1_BASE_SUMS) scripts/checksums.py
	@mkdir -p $(B1_BUILD)/logs
	@python3 scripts/checksums.py --check $(B1_BASE_SUMS) > $(B1_BUILD)/logs/base.log 2>&1; \
	  status=$$?; cat $(B1_BUILD)/logs/base.log; \
	  if [ $$status -ne 0 ]; then rm -f $@; echo "b1: release 4.0's layout is not the released one"; exit 1; fi
	@cp $(B1_BUILD)/logs/base.log $@

# The edit on a copy of release 4.0's final database: spare gates and the revision ties rewired,
# nothing placed or sized. It writes the unrouted database, its netlist, the list of changed nets and
# the gates it took.
B1_START := $(B0_BUILD)/7_eco.odb
B1_EDIT_ENV = BUILD_DIR=$(B1_BUILD) NETLIST=$(B0_BUILD)/synth.v SDC_FILE=$(B0_SDC) \
  LAYOUT_SETTINGS=$(B0_SETTINGS_FILE) ECO_START=$(B1_START) ECO_DIR=$(B1_BUILD)

.PHONY: b1-edit
b1-edit: $(B1_BUILD)/1_edit.odb

$(B1_BUILD)/1_edit.stamp: $(B1_BUILD)/base.ok FORCE
	@mkdir -p $(B1_BUILD)/logs
	@sha256sum eco/b1/1_edit.tcl $(FLOW_COMMON) flow/4_0_session.tcl $(B0_SETTINGS_FILE) $(B1_START) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B1_BUILD)/1_edit.odb: $(B1_BUILD)/1_edit.stamp
	@echo "b1: 1_edit"
	@$(B1_EDIT_ENV) /usr/bin/time -f "1_edit: %e s, %M KB" -o $(B1_BUILD)/logs/1_edit.time \
	  $(PNR) eco/b1/1_edit.tcl > $(B1_BUILD)/logs/1_edit.log 2>&1 \
	  || { rm -f $@; tail -20 $(B1_BUILD)/logs/1_edit.log; exit 1; }
	@cat $(B1_BUILD)/logs/1_edit.time

$(B1_BUILD)/1_edit.v $(B1_BUILD)/changed_nets.txt $(B1_BUILD)/gates.txt: $(B1_BUILD)/1_edit.odb ;

# The stepping's netlist against the patched RTL, with scan_en held at 0 and the spare flops in the
# chains: the edited netlist by default, the routed one with B1_EQUIV_NETLIST. The hints come from
# the patched RTL's synthesis. With release 4.0's the checker found no relation between the
# registers within its budget.
B1_EQUIV_NETLIST ?= $(B1_BUILD)/1_edit.v
B1_EQUIV_DIR = $(B1_BUILD)/equiv/$(basename $(notdir $(B1_EQUIV_NETLIST)))

.PHONY: b1-equiv
b1-equiv: $(B1_BUILD)/synth.v $(B1_EQUIV_NETLIST)
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) $(B1_SRC)/tools/equiv.sh layout $(abspath $(B1_EQUIV_NETLIST)) \
	  $(abspath $(B1_EQUIV_DIR)) $(abspath $(B1_BUILD))/stages $(THREADS)

# The trial's judgement besides the proof: sign-off's logic and layout groups on the routed stepping
.PHONY: b1-signoff-trial
b1-signoff-trial: $(B1_BUILD)/design.json $(B1_BUILD)/synth.v $(B1_BUILD)/2_route.gds
	signoff run signoff/$(B1).toml --only logic,layout -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(B1)

# Routing of the edit on M1 to M4 with every other wire, M5 to M9 and the fill held, then its GDS
B1_ROUTE_ENV = BUILD_DIR=$(B1_BUILD) NETLIST=$(B0_BUILD)/synth.v SDC_FILE=$(B0_SDC) \
  LAYOUT_SETTINGS=$(B0_SETTINGS_FILE) METAL_START_DEF=$(B0_BUILD)/7_eco.def \
  METAL_EDITED_DB=$(B1_BUILD)/1_edit.odb METAL_CHANGED_NETS=$(B1_BUILD)/changed_nets.txt METAL_OUT_DIR=$(B1_BUILD)

.PHONY: b1-route b1-masks b1-trial
b1-route: $(B1_BUILD)/2_route.gds

$(B1_BUILD)/2_route.stamp: $(B1_BUILD)/1_edit.odb FORCE
	@sha256sum eco/metal/2_route.tcl eco/metal/stubs.tcl eco/metal/wire_diff.py $(FLOW_COMMON) $(B0_SETTINGS_FILE) \
	  $(B1_BUILD)/1_edit.odb $(B1_BUILD)/changed_nets.txt $(B0_BUILD)/7_eco.def > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B1_BUILD)/2_route.odb: $(B1_BUILD)/2_route.stamp
	@echo "b1: 2_route"
	@$(B1_ROUTE_ENV) /usr/bin/time -f "2_route: %e s, %M KB" -o $(B1_BUILD)/logs/2_route.time \
	  $(PNR) eco/metal/2_route.tcl > $(B1_BUILD)/logs/2_route.log 2>&1 \
	  || { rm -f $@; tail -20 $(B1_BUILD)/logs/2_route.log; exit 1; }
	@cat $(B1_BUILD)/logs/2_route.time

$(B1_BUILD)/2_route.def $(B1_BUILD)/2_route.v: $(B1_BUILD)/2_route.odb ;

$(B1_BUILD)/2_route.gds: $(B1_BUILD)/2_route.odb $(GDS_SCRIPT)
	@echo "b1: 2_route.gds"
	@klayout -zz -r $(GDS_SCRIPT) -rd def_file=$(B1_BUILD)/2_route.def -rd gds_file=$@ \
	  -rd platform_dir=$(PLATFORM_DIR) > $(B1_BUILD)/logs/2_route_gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(B1_BUILD)/logs/2_route_gds.log; exit 1; }

# Slack through the edit's gates, setup at SS and hold at FF, on wires extracted from the routed
# stepping
B1_REPORT_ENV = BUILD_DIR=$(B1_BUILD) NETLIST=$(B0_BUILD)/synth.v SDC_FILE=$(B0_SDC) \
  LAYOUT_SETTINGS=$(B0_SETTINGS_FILE)

.PHONY: b1-slack b1-slack-signoff b1-slack-base
$(B1_BUILD)/2_route.spef: $(B1_BUILD)/2_route.odb scripts/write_spef.tcl
	@$(B1_REPORT_ENV) VIEW_DATABASE=$< VIEW_SPEF=$@ $(PNR) scripts/write_spef.tcl \
	  > $(B1_BUILD)/logs/2_route_spef.log 2>&1 || { rm -f $@; tail -20 $(B1_BUILD)/logs/2_route_spef.log; exit 1; }

b1-slack: $(B1_BUILD)/2_route.spef $(B1_BUILD)/gates.txt
	$(B1_REPORT_ENV) SLACK_DATABASE=$(B1_BUILD)/2_route.odb SLACK_SPEF=$(B1_BUILD)/2_route.spef \
	  SLACK_BITS="1 4 26" SLACK_GATES=$(B1_BUILD)/gates.txt $(PNR) eco/b1/report_slack.tcl \
	  > $(B1_BUILD)/logs/slack.log 2>&1 || { tail -20 $(B1_BUILD)/logs/slack.log; exit 1; }
	@sed -n '/^Slack at the read/,/^WORST/p' $(B1_BUILD)/logs/slack.log

# The same on sign-off's extraction of each corner, after a sign-off run of the stepping
b1-slack-signoff: $(B1_BUILD)/gates.txt
	$(B1_REPORT_ENV) SLACK_DATABASE=$(B1_BUILD)/2_route.odb SLACK_SPEF=$(SIGNOFF_OUT)/$(B1)/parasitics/SS.spef \
	  SLACK_SPEF_FAST=$(SIGNOFF_OUT)/$(B1)/parasitics/FF.spef SLACK_BITS="1 4 26" SLACK_GATES=$(B1_BUILD)/gates.txt \
	  $(PNR) eco/b1/report_slack.tcl > $(B1_BUILD)/logs/slack_signoff.log 2>&1 \
	  || { tail -20 $(B1_BUILD)/logs/slack_signoff.log; exit 1; }
	@sed -n '/^Slack at the read/,/^WORST/p' $(B1_BUILD)/logs/slack_signoff.log

# The same registers on the base, with its ECO stage's extraction
b1-slack-base:
	$(B0_REPORT_ENV) SLACK_DATABASE=$(B0_BUILD)/7_eco.odb SLACK_SPEF=$(B0_BUILD)/7_eco.spef SLACK_BITS="1 4 26" \
	  $(PNR) eco/b1/report_slack.tcl > $(B1_BUILD)/logs/slack_base.log 2>&1 \
	  || { tail -20 $(B1_BUILD)/logs/slack_base.log; exit 1; }
	@sed -n '/^Slack at the read/,$$p' $(B1_BUILD)/logs/slack_base.log

# The masks that differ from the base: GDS layers compared one by one
B1_MASK_LAYERS := M1,V1,M2,V2,M3,V3,M4

b1-masks: $(B1_BUILD)/2_route.gds $(B0_BUILD)/7_eco.gds
	@python3 scripts/gds_layer_diff.py $(B0_BUILD)/7_eco.gds $(B1_BUILD)/2_route.gds \
	  --allowed $(B1_MASK_LAYERS) > $(B1_BUILD)/masks.txt; status=$$?; cat $(B1_BUILD)/masks.txt; exit $$status

# The edit list for the chip team: changed pins with their old and new nets, and the spare gates used
B1_EDIT_LIST_TITLE := Release 4.1 edit list against release 4.0's final netlist

.PHONY: b1-edit-list
b1-edit-list: $(B1_BUILD)/2_route.v $(B1_BUILD)/gates.txt
	python3 scripts/edit_list.py --base $(B0_BUILD)/7_eco.v --stepping $(B1_BUILD)/2_route.v \
	  --def $(B1_BUILD)/2_route.def --roles $(B1_BUILD)/gates.txt --title "$(B1_EDIT_LIST_TITLE)" \
	  --output $(B1_BUILD)/edit_list.txt

# A fault of the edit for sign-off's faults check: the edit and its routing run again, with no
# prerequisite, after the fault's patch of the edit script, on the base's files that the copy holds
.PHONY: b1-fault-route
b1-fault-route:
	mkdir -p $(B1_BUILD)/logs
	$(B1_EDIT_ENV) $(PNR) eco/b1/1_edit.tcl > $(B1_BUILD)/logs/1_edit_fault.log 2>&1 \
	  || { tail -20 $(B1_BUILD)/logs/1_edit_fault.log; exit 1; }
	$(B1_ROUTE_ENV) $(PNR) eco/metal/2_route.tcl > $(B1_BUILD)/logs/2_route_fault.log 2>&1 \
	  || { tail -20 $(B1_BUILD)/logs/2_route_fault.log; exit 1; }

# The whole trial on a copy of the routed base: edit, routing, masks, the proof of the routed netlist
# against the patched RTL and sign-off's logic and layout groups. It is no release.
b1-trial: b1-route $(B1_BUILD)/design.json $(B1_BUILD)/synth.v
	status=0; \
	$(MAKE) b1-masks || status=1; \
	$(MAKE) b1-equiv B1_EQUIV_NETLIST=$(B1_BUILD)/2_route.v || status=1; \
	$(MAKE) b1-check-revision || status=1; \
	$(MAKE) b1-signoff-trial || status=1; \
	exit $$status

# The proof of the routed stepping
.PHONY: b1-equiv-route
b1-equiv-route:
	$(MAKE) b1-equiv B1_EQUIV_NETLIST=$(B1_BUILD)/2_route.v

# Release 4.1's part of the README's test command: the patched model and its cases, the patched bench
# on the stepping's RTL and its failure on release 4.0's, and sign-off's design, bench and coverage
.PHONY: b1-ci b1-ci-signoff
b1-ci:
	$(MAKE) b1-model-check
	$(MAKE) b1-bench-sim
	$(MAKE) b1-bench-on-b0
	$(MAKE) b1-ci-signoff

b1-ci-signoff: $(B1_BUILD)/design.json
	signoff run signoff/$(B1).toml --only design,bench,coverage -j $(THREADS) --out $(SIGNOFF_OUT)/$(B1)_ci
