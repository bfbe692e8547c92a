# Release 6.0's LEF abstract against release 3.0's: the same die and pins, so that a chip takes either part

D0_LEF ?= $(D0_BUILD)/views/$(DESIGN).lef
D0_LEF_REFERENCE = $(LANE1_BUILD)/views/$(DESIGN).lef
D0_LEF_ABSTRACT_CHECK ?= python3 scripts/check_lef_abstract.py

# The check of one abstract: size, pins, layers and offsets equal to the reference's, and the stripe bus
# paired across the die. Both parts run, and the check fails if either does.
d0_lef_check = status=0; \
  $(D0_LEF_ABSTRACT_CHECK) --reference $(D0_LEF_REFERENCE) $(1) || status=1; \
  python3 scripts/check_lef_pins.py $(1) || status=1; \
  test $$status = 0

.PHONY: d0-check-lef d0-check-lef-faults d0-check-lef-trial

d0-check-lef:
	@$(call d0_lef_check,$(D0_LEF))

# Seeded copies of release 3.0's abstract: a stripe pin one M4 track north, an RGB pin on M4 and the die
# one site narrower. The check must pass on the reference itself and fail on every copy with the fault
# that was seeded in it.
D0_LEF_FAULTS = $(D0_BUILD)/lef_faults

d0-check-lef-faults:
	@rm -rf $(D0_LEF_FAULTS)
	@mkdir -p $(D0_LEF_FAULTS)
	@python3 scripts/lef_fault_copies.py --reference $(D0_LEF_REFERENCE) \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl \
	  --cell-lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef --out $(D0_LEF_FAULTS) \
	  || { echo "LEF FAULTS FAIL: no seeded copies of $(D0_LEF_REFERENCE)"; exit 1; }
	@{ $(call d0_lef_check,$(D0_LEF_REFERENCE)); } > $(D0_LEF_FAULTS)/reference.log 2>&1 \
	  || { cat $(D0_LEF_FAULTS)/reference.log; echo "LEF FAULTS FAIL: the check fails on the reference itself"; exit 1; }
	@copies=0; missed=0; \
	while IFS='|' read -r copy item fault note; do \
	  copies=$$((copies + 1)); \
	  log=$(D0_LEF_FAULTS)/$${copy%.lef}.log; \
	  if { $(call d0_lef_check,$(D0_LEF_FAULTS)/$$copy); } > $$log 2>&1; then \
	    missed=$$((missed + 1)); \
	    echo "LEF FAULT MISSED: $$copy ($$note), the check passes on it"; \
	  elif grep -qF -- "$$fault" $$log; then \
	    echo "LEF FAULT CAUGHT: $$copy, $$item: $$fault; $$(grep -ho '^LEF PINS [A-Z]*' $$log)"; \
	  else \
	    missed=$$((missed + 1)); \
	    echo "LEF FAULT MISSED: $$copy ($$note), the check fails but not on the $$item, see $$log"; \
	  fi; \
	done < $(D0_LEF_FAULTS)/copies.txt; \
	if [ $$copies -eq 0 ] || [ $$missed -gt 0 ]; then \
	  echo "LEF FAULTS FAIL: $$missed of $$copies seeded copies of $(D0_LEF_REFERENCE) not caught"; exit 1; \
	fi; \
	echo "LEF FAULTS PASS: the check passes on $(D0_LEF_REFERENCE) and fails on all $$copies seeded copies"

# The abstract of a floorplan trial's placed database (D0_LEF_DATABASE), written as the views write it
# into a folder of its own and checked as release 6.0's
D0_LEF_DATABASE ?= $(D0_LAYOUT_BUILD)/3_place.odb
D0_LEF_TRIAL = $(D0_BUILD)/lef_trials/$(notdir $(patsubst %/,%,$(dir $(D0_LEF_DATABASE))))_$(basename $(notdir $(D0_LEF_DATABASE)))

d0-check-lef-trial:
	@test -f $(D0_LEF_DATABASE) || { echo "LEF ABSTRACT FAIL: no database $(D0_LEF_DATABASE)"; exit 1; }
	@mkdir -p $(D0_LEF_TRIAL)
	@rm -f $(D0_LEF_TRIAL)/$(DESIGN).lef $(D0_LEF_TRIAL)/$(DESIGN).v
	@VIEW_DATABASE=$(D0_LEF_DATABASE) VIEW_DIR=$(D0_LEF_TRIAL) $(PNR) scripts/write_abstract.tcl \
	  > $(D0_LEF_TRIAL)/abstract.log 2>&1 && test -f $(D0_LEF_TRIAL)/$(DESIGN).lef \
	  || { tail -20 $(D0_LEF_TRIAL)/abstract.log; \
	       echo "LEF ABSTRACT FAIL: no abstract written from $(D0_LEF_DATABASE), see $(D0_LEF_TRIAL)/abstract.log"; exit 1; }
	@$(call d0_lef_check,$(D0_LEF_TRIAL)/$(DESIGN).lef)
