# Function checks, reset check and the CI sequence

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := build/signoff

.PHONY: model-check bench mutants check-reset-x early ci

# The committed cases must be what the model generates now
model-check:
	python3 model/dms_model.py
	rm -rf $(BUILD)/cases
	python3 tests/gen_cases.py --out $(BUILD)/cases > /dev/null
	diff -r tests/cases $(BUILD)/cases

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(THREADS) --out $(SIGNOFF_OUT)/mutants

check-reset-x:
	FUNC_SDC=$(call mode_sdc,func) SHIFT_SDC=$(call mode_sdc,shift) scripts/check_reset_x.sh

early: $(BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def --out $(SIGNOFF_OUT)/early

# The README's test command
ci:
	$(MAKE) model-check
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci
	$(MAKE) check-reset-x
	$(MAKE) bench-sim
	$(MAKE) bench-one-lane
	$(MAKE) place
	$(MAKE) check-flow-place check-floorplan early
	$(MAKE) final gds
	$(MAKE) check-flow-route
	$(MAKE) equiv-layout
	$(MAKE) eco1-ci
	$(MAKE) grade-ci
