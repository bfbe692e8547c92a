# Function checks, reset check and the CI sequence

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := build/signoff

.PHONY: model-check bench mutants check-reset-x early ci

# The committed cases must be what the model generates now
model-check:
	python3 model/dms_model.py
	rm -rf $(BUILD)/cases
	python3 tests/gen_cases.py --out $(BUILD)/cases > /dev/null
	diff -r $(addprefix -x ,$(OTHER_CASE_SETS)) tests/cases $(BUILD)/cases

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(THREADS) --out $(SIGNOFF_OUT)/mutants

check-reset-x:
	FUNC_SDC=$(call mode_sdc,func) SHIFT_SDC=$(call mode_sdc,shift) scripts/check_reset_x.sh

EARLY_CHECK = signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def --out $(SIGNOFF_OUT)/early

early: $(BUILD)/3_place.odb
	$(EARLY_CHECK)

# The README's test command. The copies of the sources and the design descriptions that several parts
# read are made first. The parts then run side by side, CI_JOBS at a time, since each runs its tools at
# THREADS on the 15-core machine. A part waits only for the layout that it builds on, every part runs
# even when another fails, and the output is grouped by target.
CI_JOBS := 2

.PHONY: ci-sources ci-parts ci-bench ci-signoff ci-place ci-early ci-route ci-eco1-layout

ci:
	$(MAKE) ci-sources
	$(MAKE) -j$(CI_JOBS) -k --output-sync=target ci-parts

ci-sources:
	$(MAKE) eco1-src lane1-src $(ECO_BUILD)/design.json $(GRADE_BUILD)/design.json
	$(MAKE) b0-src b1-src $(B0_BUILD)/design.json $(B1_BUILD)/design.json
	$(MAKE) c0-src $(C0_BUILD)/design.json
	$(MAKE) d0-src $(D0_BUILD)/design.json

# The longest chains first: release 1.0's layout and the ECO on it, and release 6.0's layout through
# detailed routing. Release 4.0's placement with its proofs and early check, its function checks
# (release 1.1's sources with the revision ties) and the 1.6 GHz grade's placement run in make signoff
# only, which lays both out in full.
ci-parts: ci-route d0-ci ci-eco1-layout ci-signoff ci-early ci-bench eco1-ci-signoff eco1-ci-bench \
  lane1-ci-layout lane1-ci-signoff grade-ci-signoff grade-ci-bench b1-ci c0-ci

# Release 1.0: its cases, sign-off's function checks, the reset check and the simulator runs
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci

ci-bench:
	$(MAKE) model-check
	$(MAKE) check-reset-x
	$(MAKE) bench-sim
	$(MAKE) bench-one-lane

# Release 1.0's layout. Only one part at a time runs make on it, since its stages' stamps are rewritten
# in place; sign-off's early check reads the placed DEF without make.
ci-place:
	$(MAKE) place
	$(MAKE) check-flow-place check-floorplan

ci-early: ci-place
	$(EARLY_CHECK)

ci-route: ci-place
	$(MAKE) final gds
	$(MAKE) check-flow-route
	$(MAKE) equiv-layout

ci-eco1-layout: ci-route
	$(MAKE) eco1-ci-layout

# Source keys
# A run of the checks must leave the source copies and their keys as it found them. source-keys-record
# makes the copies and writes the checksums of their keys, of the synthesis keys that hash their RTL and
# of every file in them. source-keys-check takes the keys again from the checkout and fails on a key
# that changed, on a file that a run wrote into a copy and on a copy that a second make makes again.
SOURCE_KEYS_RECORD := build/source_keys
SOURCE_COPY_TARGETS := eco1-src lane1-src b0-src b1-src c0-src d0-src
SOURCE_MARKERS = $(ECO_SRC)/.patched $(LANE1_SRC)/.made $(B0_SRC)/.patched $(B1_SRC)/.patched \
  $(C0_SRC)/.patched $(D0_SRC)/.patched
SOURCE_BUILDS = $(ECO_BUILD) $(LANE1_BUILD) $(B0_BUILD) $(B1_BUILD) $(C0_BUILD) $(D0_BUILD)
SOURCE_KEYS = $(addsuffix /src.stamp,$(SOURCE_BUILDS)) $(addsuffix /synth.stamp,$(SOURCE_BUILDS) $(GRADE_BUILD))
SOURCE_COPY_SUMS = find $(dir $(SOURCE_MARKERS)) -type f | LC_ALL=C sort | xargs sha256sum

.PHONY: source-keys-record source-keys-check

source-keys-record:
	$(MAKE) --no-print-directory $(SOURCE_COPY_TARGETS)
	$(MAKE) --no-print-directory $(SOURCE_KEYS)
	@sha256sum $(SOURCE_KEYS) > $(SOURCE_KEYS_RECORD).keys
	@$(SOURCE_COPY_SUMS) > $(SOURCE_KEYS_RECORD).copies
	@echo "source keys recorded: $(words $(SOURCE_KEYS)) keys in $(SOURCE_KEYS_RECORD).keys," \
	  "$$(wc -l < $(SOURCE_KEYS_RECORD).copies) files of $(words $(SOURCE_MARKERS)) copies in $(SOURCE_KEYS_RECORD).copies"

# The synthesis keys depend on the copies, so the copies' times are taken before any make
source-keys-check:
	@test -s $(SOURCE_KEYS_RECORD).keys && test -s $(SOURCE_KEYS_RECORD).copies \
	  || { echo "SOURCE KEYS FAIL: no record in $(SOURCE_KEYS_RECORD).*, make source-keys-record first"; exit 1; }
	@stat -c '%n %.9Y' $(SOURCE_MARKERS) > $(SOURCE_KEYS_RECORD).times
	@status=0; \
	  $(MAKE) --no-print-directory $(SOURCE_KEYS) || status=1; \
	  sha256sum $(SOURCE_KEYS) | diff $(SOURCE_KEYS_RECORD).keys - \
	    || { echo "SOURCE KEYS FAIL: keys differ from the record (< recorded, > now)"; status=1; }; \
	  $(SOURCE_COPY_SUMS) | diff $(SOURCE_KEYS_RECORD).copies - \
	    || { echo "SOURCE KEYS FAIL: files in the copies differ from the record (< recorded, > now)"; status=1; }; \
	  $(MAKE) --no-print-directory $(SOURCE_COPY_TARGETS) || status=1; \
	  stat -c '%n %.9Y' $(SOURCE_MARKERS) | diff $(SOURCE_KEYS_RECORD).times - \
	    || { echo "SOURCE KEYS FAIL: make made a copy again"; status=1; }; \
	  [ $$status -eq 0 ] || exit 1; \
	  echo "SOURCE KEYS PASS: $(words $(SOURCE_KEYS)) keys and $(words $(SOURCE_MARKERS)) copies as recorded, none made again"
