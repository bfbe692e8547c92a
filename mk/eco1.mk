# Release 1.1: the output signature, as an ECO on the release 1.0 database

ECO := giraffine_dms_eco1
ECO_BUILD := build/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# Source copies
# Each release builds from a copy of the committed sources with its patches applied. A copy holds only
# what its stages read there: the RTL, bench, model, cases and generator, the design description, the
# bench and reset-check scripts with the simulator hook, the equivalence script and the configuration
# that names the bench's SRAM models. Other builds' case sets are read in the checkout and stay out.
# A copy's key is taken from the checkout alone, so that nothing a run writes into a copy can change it.
SOURCE_COPIED := rtl tb model tests/gen_cases.py tests/cases design.json scripts/bench_sim.py \
  scripts/check_reset_x.sh scripts/check_reset_x.sv scripts/check_reset_x_netlist.py scripts/clock_period.py \
  scripts/netlist_sim.py signoff/giraffine_dms.toml tools/equiv.sh tools/sim_four_state.sh
SOURCE_LEFT_OUT := tests/cases/grade_1600 tests/cases/one_lane

# Tracked files under the given paths, or every file there outside a git checkout
source_files = $(shell git ls-files -- $(1) $(foreach path,$(SOURCE_LEFT_OUT),':!$(path)') 2>/dev/null \
  || find $(1) -type f $(foreach path,$(SOURCE_LEFT_OUT),! -path '$(path)/*') ! -path '*/__pycache__/*' | LC_ALL=C sort)

# source_key(stamp, inputs) writes the inputs' checksums and rewrites the stamp only when they differ.
# Parts of make ci that run side by side all read the stamps, so each writes to a file of its own first.
define source_key
@mkdir -p $(dir $(1))
@new=$$(mktemp $(1).XXXXXX) || exit 1; \
  sha256sum $(2) > $$new || { rm -f $$new; exit 1; }; \
  if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); fi
endef

# source_copy(folder, files, patches, name) copies the files and applies the patches in order
define source_copy
@rm -rf $(1)
@mkdir -p $(1)
@tar cf - $(2) | tar xf - -C $(1)
@for patch in $(3); do \
  echo "$(4): applying $$patch"; \
  patch -p1 -s -d $(1) --no-backup-if-mismatch < $$patch || exit 1; \
done
endef

# Release 1.1's copy also holds the constraints that its synthesis reads, and the limits that its bench
# and the 1.6 GHz grade's bench read there
ECO_COPIED := $(SOURCE_COPIED) constraints/giraffine_dms.func.sdc signoff/giraffine_dms.limits.toml \
  signoff/giraffine_dms_1600.limits.toml
ECO_COPIED_FILES = $(call source_files,$(ECO_COPIED))

.PHONY: eco1-src

eco1-src: $(ECO_SRC)/.patched

$(ECO_BUILD)/src.stamp: FORCE
	$(call source_key,$@,$(ECO_PATCHES) $(ECO_COPIED_FILES) mk/eco1.mk)

$(ECO_SRC)/.patched: $(ECO_BUILD)/src.stamp
	$(call source_copy,$(ECO_SRC),$(ECO_COPIED_FILES),$(ECO_PATCHES),eco1)
	@touch $@

# Step 1: the patched copy, synthesized with the frozen synthesis script and settings
ECO_NETLIST := $(ECO_BUILD)/synth.v

.PHONY: eco1-synth eco1-diff

eco1-synth: $(ECO_NETLIST)

$(ECO_BUILD)/synth.stamp: $(ECO_SRC)/.patched FORCE
	@sha256sum $(SYNTH_SCRIPT) tools/tools.mk $(addprefix $(ECO_SRC)/,$(SYNTH_SOURCES) $(SYNTH_SDC)) \
	  $(wildcard $(ECO_SRC)/rtl/*.v) | sed 's| $(ECO_SRC)/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_NETLIST): $(ECO_BUILD)/synth.stamp
	@mkdir -p $(ECO_BUILD)/logs
	@echo "eco1: synthesis of the patched copy"
	@cd $(ECO_SRC) && $(SYNTH) $(abspath $(SYNTH_SCRIPT)) $(abspath $(ECO_BUILD)) $(THREADS) \
	  > $(abspath $(ECO_BUILD))/logs/synth.log 2>&1 \
	  || { rm -f $(abspath $@); tail -20 $(abspath $(ECO_BUILD))/logs/synth.log; exit 1; }

# The difference between the frozen and the patched netlists, and the edits that bring it into the
# release 1.0 database. Its counts are the ECO's own targets.
ECO_PREFIX := eco1_
RELEASE_BUILD := build/$(DESIGN)
ECO_START := $(RELEASE_BUILD)/7_eco.odb
ECO_EDITS := $(ECO_BUILD)/diff/eco_edits.txt
ECO_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef)
ECO_LIBERTY := $(addprefix $(PLATFORM_DIR)/lib/NLDM/,asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib)

eco1-diff: $(ECO_EDITS)

# The release 1.0 ECO stage writes its netlist after its database. With parallel jobs make must know that,
# or it looks for the netlist before the stage has run.
$(RELEASE_BUILD)/7_eco.v: $(ECO_START) ;

$(ECO_EDITS): $(ECO_NETLIST) $(RELEASE_BUILD)/synth.v $(RELEASE_BUILD)/7_eco.v scripts/eco_netlist_diff.py
	@echo "eco1: netlist difference"
	@python3 scripts/eco_netlist_diff.py --old $(RELEASE_BUILD)/synth.v --new $(ECO_NETLIST) --layout $(RELEASE_BUILD)/7_eco.v \
	  --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --prefix $(ECO_PREFIX) --out $(ECO_BUILD)/diff > $(ECO_BUILD)/logs/diff.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO_BUILD)/logs/diff.log; exit 1; }

# Layout steps on the release 1.0 database, each saving its own
# eco_stage(name, inputs, database)
ECO_COMMON := eco/eco_session.tcl $(FLOW_COMMON) flow/4_0_session.tcl

define eco_stage
$(ECO_BUILD)/$(1).stamp: $(2) FORCE
	@mkdir -p $(ECO_BUILD)/logs
	@sha256sum eco/$(1).tcl $(ECO_COMMON) $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_BUILD)/$(3): $(ECO_BUILD)/$(1).stamp
	@echo "eco1: $(1)"
	@BUILD_DIR=$(ECO_BUILD) ECO_DIR=$(ECO_BUILD) ECO_START=$(ECO_START) ECO_EDITS=$(ECO_EDITS) \
	  ECO_PREFIX=$(ECO_PREFIX) ECO_CHAINS=$(RELEASE_BUILD)/scan_chains.txt \
	  /usr/bin/time -f "$(1): %e s, %M KB" -o $(ECO_BUILD)/logs/$(1).time \
	  $(PNR) eco/$(1).tcl > $(ECO_BUILD)/logs/$(1).log 2>&1 \
	  || { rm -f $$@; tail -20 $(ECO_BUILD)/logs/$(1).log; exit 1; }
	@cat $(ECO_BUILD)/logs/$(1).time
endef

$(eval $(call eco_stage,2_cones,$(ECO_START) $(ECO_EDITS),2_cones.odb))
$(eval $(call eco_stage,3_place_cells,$(ECO_BUILD)/2_cones.odb,3_place_cells.odb))
$(eval $(call eco_stage,4_scan,$(ECO_BUILD)/3_place_cells.odb $(RELEASE_BUILD)/scan_chains.txt,4_scan.odb))
$(eval $(call eco_stage,5_clock,$(ECO_BUILD)/4_scan.odb $(SDC),5_clock.odb))
$(eval $(call eco_stage,6_route,$(ECO_BUILD)/5_clock.odb $(SDC),6_route.odb))
$(eval $(call eco_stage,7_repair,$(ECO_BUILD)/6_route.odb $(SDC),7_repair.odb))
$(eval $(call eco_stage,8_final,$(ECO_BUILD)/7_repair.odb $(SDC),8_final.odb))

# GDS of the final database, and the design description for sign-off
$(ECO_BUILD)/8_final.gds: $(ECO_BUILD)/8_final.odb $(GDS_SCRIPT)
	@echo "eco1: 8_final.gds"
	@/usr/bin/time -f "8_final.gds: %e s, %M KB" -o $(ECO_BUILD)/logs/8_final_gds.time \
	  klayout -zz -r $(GDS_SCRIPT) -rd def_file=$(ECO_BUILD)/8_final.def -rd gds_file=$@ \
	  -rd platform_dir=$(PLATFORM_DIR) > $(ECO_BUILD)/logs/8_final_gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO_BUILD)/logs/8_final_gds.log; exit 1; }
	@cat $(ECO_BUILD)/logs/8_final_gds.time

$(ECO_BUILD)/design.json: $(ECO_SRC)/.patched scripts/eco_design_json.py
	python3 scripts/eco_design_json.py --copy $(ECO_SRC) --out $@

.PHONY: eco1
eco1: $(ECO_BUILD)/8_final.gds $(ECO_BUILD)/design.json

# The sign-off configuration's [frozen] table lists the cells that the edits remove. It is committed,
# and this target writes it again from the current edit list.
ECO_FROZEN_CONFIG := signoff/$(ECO).frozen.toml

.PHONY: eco1-frozen-config eco1-check-frozen-config
eco1-frozen-config: $(ECO_EDITS) scripts/eco_frozen_config.py
	python3 scripts/eco_frozen_config.py --edits $(ECO_EDITS) --start $(ECO_START:.odb=.def) --out $(ECO_FROZEN_CONFIG)

eco1-check-frozen-config: $(ECO_EDITS) scripts/eco_frozen_config.py
	python3 scripts/eco_frozen_config.py --edits $(ECO_EDITS) --start $(ECO_START:.odb=.def) \
	  --out $(ECO_BUILD)/frozen.toml
	diff $(ECO_FROZEN_CONFIG) $(ECO_BUILD)/frozen.toml

# Hand-off views and the project's own checks, as for release 1.0, on the ECO database
# Only the view and check folders move: the release 1.0 stage rules keep their own build folder.
ECO_VIEW_VARS = VIEWS=$(ECO_BUILD)/views CHECKS=$(ECO_BUILD)/checks LOGS=$(ECO_BUILD)/logs \
  MODEL_SDC=$(ECO_BUILD)/model/$(DESIGN).model.sdc VIEWS_DATABASE=$(ECO_BUILD)/8_final.odb \
  CHAIN_FILE=$(ECO_BUILD)/scan_chains.txt RESET_X_NETLIST=$(ECO_BUILD)/8_final.v

.PHONY: eco1-views eco1-checks eco1-equiv eco1-signoff eco1-paths

eco1-views: eco1
	$(MAKE) views $(ECO_VIEW_VARS)

# Every check runs even when an earlier one fails; the target fails if any did. The reset checks
# are the copy's, which know revision 2 and SIGNATURE. The LEF abstract must be release 1.0's.
eco1-checks: eco1-views
	status=0; \
	$(MAKE) -k checks $(ECO_VIEW_VARS) || status=1; \
	cd $(ECO_SRC) && python3 scripts/check_reset_x_netlist.py --netlist $(abspath $(ECO_BUILD)/8_final.v) \
	  --chains $(abspath $(ECO_BUILD)/scan_chains.txt) --func-sdc $(abspath $(call mode_sdc,func)) \
	  --shift-sdc $(abspath $(call mode_sdc,shift)) --output $(abspath $(ECO_BUILD)/checks/reset_x_netlist) \
	  || status=1; cd $(CURDIR); \
	FUNC_SDC=$(abspath $(call mode_sdc,func)) SHIFT_SDC=$(abspath $(call mode_sdc,shift)) \
	  OUT_DIR=$(abspath $(ECO_BUILD)/checks/reset_x) $(ECO_SRC)/scripts/check_reset_x.sh || status=1; \
	BUILD_DIR=$(ECO_BUILD) CHECK_DATABASE=$(ECO_BUILD)/8_final.odb CHECK_UTILIZATION_CEILING=$(UTILIZATION_CEILING) \
	  $(PNR) scripts/check_floorplan.tcl \
	  > $(ECO_BUILD)/checks/floorplan.log 2>&1 || status=1; grep -E '^(PASS|FAIL)' $(ECO_BUILD)/checks/floorplan.log; \
	$(MAKE) eco1-check-lef || status=1; \
	$(MAKE) eco1-check-frozen-config || status=1; \
	exit $$status

# The release 1.1 LEF abstract must be release 1.0's, byte for byte
RELEASE_LEF ?= $(RELEASE_BUILD)/views/$(DESIGN).lef

.PHONY: eco1-check-lef
eco1-check-lef: $(RELEASE_LEF) $(ECO_BUILD)/views/$(DESIGN).lef
	@if cmp -s $(RELEASE_LEF) $(ECO_BUILD)/views/$(DESIGN).lef; then \
	  echo "LEF ABSTRACT PASS: equal to $(RELEASE_LEF)"; \
	else echo "LEF ABSTRACT FAIL: differs from $(RELEASE_LEF)"; exit 1; fi

# The ECO netlist against the patched RTL, with the hints of its synthesis
eco1-equiv: eco1
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) $(ECO_SRC)/tools/equiv.sh layout $(abspath $(ECO_BUILD)/8_final.v) \
	  $(abspath $(ECO_BUILD)/equiv) $(abspath $(ECO_BUILD)/stages) $(THREADS)

# The ECO's whole sign-off: its layout and views, the project's own checks, the equivalence proof and the
# sign-off command. Every part runs even when an earlier one fails; the target fails if any did.
eco1-signoff: eco1-views
	status=0; \
	$(MAKE) eco1-checks || status=1; \
	$(MAKE) eco1-equiv || status=1; \
	signoff run signoff/$(ECO).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(ECO) || status=1; \
	exit $$status

# Paths that the ECO made or touched, for the run record
eco1-paths: eco1
	@BUILD_DIR=$(ECO_BUILD) ECO_DIR=$(ECO_BUILD) $(PNR) eco/report_paths.tcl > $(ECO_BUILD)/logs/report_paths.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/report_paths.log; exit 1; }
	@sed -n '/^RGB outputs/,$$p' $(ECO_BUILD)/logs/report_paths.log

# The ECO's part of the README's test command: the patched copy's model, cases and bench runs at two
# lanes, its sign-off bench and coverage, the ECO layout with its equivalence proof, and the committed
# [frozen] table against the edit list. The copy's one-lane runs are left to make eco1-bench-one-lane,
# since the derivative's sign-off bench runs the same sources at one lane. make ci runs the three
# parts beside the other releases' parts.
.PHONY: eco1-ci eco1-ci-bench eco1-ci-signoff eco1-ci-layout
eco1-ci: eco1-ci-bench eco1-ci-signoff eco1-ci-layout

eco1-ci-bench:
	$(MAKE) eco1-model-check eco1-bench-sim

eco1-ci-signoff:
	$(MAKE) $(ECO_BUILD)/design.json
	signoff run signoff/$(ECO).toml --only design,bench,coverage -j $(THREADS) --out $(SIGNOFF_OUT)/$(ECO)_ci

eco1-ci-layout:
	$(MAKE) eco1 eco1-equiv eco1-check-frozen-config

# The ECO layout, for the README
doc/layout_eco1.png: $(ECO_BUILD)/8_final.odb flow/picture.tcl
	PICTURE_DEF=$(ECO_BUILD)/8_final.def PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.45 \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(ECO_BUILD)/logs/picture.log 2>&1
