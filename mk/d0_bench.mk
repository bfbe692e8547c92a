# Release 6.0: bench runs of the base's copy with release 5.0's SRAM models, and the same bench on
# release 5.0's RTL

# D0, D0_BUILD and D0_SRC come from mk/d0.mk, C0 and C0_SRC from mk/c0.mk
D0_CONFIG := signoff/$(D0).toml
D0_LIMITS := signoff/$(D0).limits.toml

D0_BENCH_SIM = python3 scripts/bench_sim.py --simulator $(abspath $(SIM_BENCH)) \
  --limits $(abspath $(D0_LIMITS)) \
  $(if $(BENCH_MAX_EXTRA_LATENCY),--max-extra-latency $(BENCH_MAX_EXTRA_LATENCY)) \
  $(if $(BENCH_MIN_PIXELS_PER_LANE_CYCLE),--min-pixels-per-lane-cycle $(BENCH_MIN_PIXELS_PER_LANE_CYCLE))

# Bench folder
# The copy's bench script reads signoff/giraffine_dms.toml under its own root for the SRAM models, so
# each bench runs in a folder of its own with release 6.0's configuration in that place and the models
# that it names. $(call d0_bench_folder,FOLDER,SOURCES,RTL_SOURCES) takes rtl/ and design.json from
# RTL_SOURCES.
define d0_bench_folder
@rm -rf $(1)
@mkdir -p $(1)/src
@cd $(2) && tar cf - --exclude=./.patched --exclude=./rtl --exclude=./design.json . | tar xf - -C $(abspath $(1))/src
@cd $(3) && tar cf - rtl design.json | tar xf - -C $(abspath $(1))/src
@cp $(D0_CONFIG) $(1)/src/signoff/giraffine_dms.toml
@models=$$(python3 -c 'import sys, tomllib; print(" ".join(name for macro in tomllib.load(open(sys.argv[1], "rb")).get("macro", []) for name in macro.get("model", [])))' $(D0_CONFIG)) || exit 1; \
  if [ -z "$$models" ]; then echo "D0 BENCH FAIL: $(D0_CONFIG) names no SRAM model"; exit 1; fi; \
  for model in $$models; do \
    mkdir -p $(1)/src/$$(dirname $$model) && cp $$model $(1)/src/$$model || exit 1; \
  done
endef

.PHONY: d0-bench-sim d0-bench-on-c0

# Another folder in place of the copy, for a faulted copy
D0_BENCH_FROM ?= $(D0_SRC)
D0_BENCH_DIR ?= $(D0_BUILD)/bench_sim

d0-bench-sim: d0-src
	$(call d0_bench_folder,$(D0_BENCH_DIR),$(D0_BENCH_FROM),$(D0_BENCH_FROM))
	cd $(D0_BENCH_DIR)/src && $(D0_BENCH_SIM) --lanes 2 --out $(abspath $(D0_BENCH_DIR))/two_lanes

# Release 5.0's RTL reads ID 0x0D150004 and has the same SRAM gates, so every run of release 6.0's bench
# must fail on ID, which each run reads after its start-up resets, and on nothing else. A run with more
# than the ten errors that the bench prints can't be judged and fails this target.
D0_ON_C0 ?= $(D0_BUILD)/bench_on_c0
D0_ON_C0_EXPECTED = register 00 reads 0d150004, expected 0d150005

# Another folder in place of release 5.0's copy (its rtl/ and design.json), to see this target fail
D0_ON_C0_FROM ?= $(C0_SRC)

d0-bench-on-c0: d0-src c0-src
	$(call d0_bench_folder,$(D0_ON_C0),$(D0_SRC),$(D0_ON_C0_FROM))
	@status=0; \
	  ( cd $(D0_ON_C0)/src && $(D0_BENCH_SIM) --lanes 2 --out $(abspath $(D0_ON_C0))/two_lanes ) \
	    > $(D0_ON_C0)/bench_sim.log 2>&1 || status=$$?; \
	  cat $(D0_ON_C0)/bench_sim.log; \
	  if [ $$status -eq 0 ]; then echo "D0 BENCH ON C0 FAIL: the bench passes on the RTL of $(D0_ON_C0_FROM)"; exit 1; fi; \
	  if grep -q ': missed$$' $(D0_ON_C0)/bench_sim.log; then \
	    echo "D0 BENCH ON C0 FAIL: the workload missed a figure's goal"; exit 1; fi; \
	  runs=$$(grep -c '"+test=' $(D0_ON_C0)/src/design.json); \
	  logs=$$(ls $(D0_ON_C0)/two_lanes/runs/*.log 2>/dev/null | wc -l); \
	  if [ "$$logs" -ne "$$runs" ]; then echo "D0 BENCH ON C0 FAIL: $$logs run logs for $$runs runs"; exit 1; fi; \
	  for log in $(D0_ON_C0)/two_lanes/runs/*.log; do \
	    run=$$(basename $$log .log); \
	    if grep -qE "^$$run +PASS$$" $(D0_ON_C0)/bench_sim.log; then echo "D0 BENCH ON C0 FAIL: $$run passes"; exit 1; fi; \
	    if ! grep -qE '^BENCH FAIL' $$log; then echo "D0 BENCH ON C0 FAIL: $$run ends without the bench's failing verdict"; exit 1; fi; \
	    count=$$(sed -n 's/^BENCH FAIL: \([0-9]*\) errors.*/\1/p' $$log); \
	    if [ "$${count:-0}" -gt 10 ]; then echo "D0 BENCH ON C0 FAIL: $$run has $$count errors, more than it prints"; exit 1; fi; \
	    other=$$(grep -iE '^(%?error|assert)' $$log | grep -vE '$(D0_ON_C0_EXPECTED)|giraffine_dms_tb\.sv:[0-9]+: bench failed$$'); \
	    if [ -n "$$other" ]; then echo "D0 BENCH ON C0 FAIL: $$run fails on more than ID:"; echo "$$other"; exit 1; fi; \
	    ids=$$(grep '^ERROR at ' $$log | grep -c '$(D0_ON_C0_EXPECTED)'); \
	    if [ "$$ids" -ne "$${count:-0}" ] || [ "$$ids" -eq 0 ]; then \
	      echo "D0 BENCH ON C0 FAIL: $$run has $${count:-0} bench errors, $$ids of them on ID"; exit 1; fi; \
	    echo "$$run: bench errors on ID: $$ids"; \
	  done; \
	  echo "D0 BENCH ON C0 PASS: all $$runs runs fail on release 5.0's RTL, on ID only"
