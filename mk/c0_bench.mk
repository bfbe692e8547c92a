# Release 5.0: bench runs of the base's copy with its own SRAM models, and the same bench on release
# 4.1's RTL

# C0, C0_BUILD and C0_SRC come from mk/c0.mk, B1_SRC from mk/b1.mk
C0_CONFIG := signoff/$(C0).toml
C0_LIMITS := signoff/$(C0).limits.toml

# The copy's own script, run from a bench folder, so that its cases, model and RTL are the patched ones
C0_BENCH_SIM = python3 scripts/bench_sim.py --simulator $(abspath $(SIM_BENCH)) \
  --limits $(abspath $(C0_LIMITS)) \
  $(if $(BENCH_MAX_EXTRA_LATENCY),--max-extra-latency $(BENCH_MAX_EXTRA_LATENCY)) \
  $(if $(BENCH_MIN_PIXELS_PER_LANE_CYCLE),--min-pixels-per-lane-cycle $(BENCH_MIN_PIXELS_PER_LANE_CYCLE))

# The copy's bench script takes the SRAM models from signoff/giraffine_dms.toml under its own root, which
# names the locked models. Each bench therefore runs in a folder of its own, made from the copy, with
# release 5.0's configuration in that place and the models that it names.
# $(call c0_bench_folder,FOLDER,SOURCES,RTL_SOURCES) takes rtl/ and design.json from RTL_SOURCES.
define c0_bench_folder
@rm -rf $(1)
@mkdir -p $(1)/src
@cd $(2) && tar cf - --exclude=./.patched --exclude=./rtl --exclude=./design.json . | tar xf - -C $(abspath $(1))/src
@cd $(3) && tar cf - rtl design.json | tar xf - -C $(abspath $(1))/src
@cp $(C0_CONFIG) $(1)/src/signoff/giraffine_dms.toml
@models=$$(python3 -c 'import sys, tomllib; print(" ".join(name for macro in tomllib.load(open(sys.argv[1], "rb")).get("macro", []) for name in macro.get("model", [])))' $(C0_CONFIG)) || exit 1; \
  if [ -z "$$models" ]; then echo "C0 BENCH FAIL: $(C0_CONFIG) names no SRAM model"; exit 1; fi; \
  for model in $$models; do \
    mkdir -p $(1)/src/$$(dirname $$model) && cp $$model $(1)/src/$$model || exit 1; \
  done
endef

.PHONY: c0-bench-sim c0-bench-on-b1

# Another folder in place of the copy, for a faulted copy
C0_BENCH_FROM ?= $(C0_SRC)
C0_BENCH_DIR ?= $(C0_BUILD)/bench_sim

c0-bench-sim: c0-src
	$(call c0_bench_folder,$(C0_BENCH_DIR),$(C0_BENCH_FROM),$(C0_BENCH_FROM))
	cd $(C0_BENCH_DIR)/src && $(C0_BENCH_SIM) --lanes 2 --out $(abspath $(C0_BENCH_DIR))/two_lanes

# Release 4.1's RTL reads ID 0x0D150003, and its macros see a clock edge in every cycle without an
# access, so every run of release 5.0's bench must fail on its models' check, some run on ID, and none
# on anything else. The models report their check with $error and the simulator goes on to the end of
# the run, so one pass shows both. The bench prints its first ten errors, so a run with more than ten
# can't be judged and fails this target.
C0_ON_B1 ?= $(C0_BUILD)/bench_on_b1
C0_ON_B1_EXPECTED = register 00 reads 0d150003, expected 0d150004
C0_ON_B1_MODELS = clock edge with ce_in low while scan_en is low

# Another folder in place of release 4.1's copy (its rtl/ and design.json), to see this target fail
C0_ON_B1_FROM ?= $(B1_SRC)

c0-bench-on-b1: c0-src b1-src
	$(call c0_bench_folder,$(C0_ON_B1),$(C0_SRC),$(C0_ON_B1_FROM))
	@status=0; \
	  ( cd $(C0_ON_B1)/src && $(C0_BENCH_SIM) --lanes 2 --out $(abspath $(C0_ON_B1))/two_lanes ) \
	    > $(C0_ON_B1)/bench_sim.log 2>&1 || status=$$?; \
	  cat $(C0_ON_B1)/bench_sim.log; \
	  if [ $$status -eq 0 ]; then echo "C0 BENCH ON B1 FAIL: the bench passes on the RTL of $(C0_ON_B1_FROM)"; exit 1; fi; \
	  if grep -q ': missed$$' $(C0_ON_B1)/bench_sim.log; then \
	    echo "C0 BENCH ON B1 FAIL: the workload missed a figure's goal"; exit 1; fi; \
	  runs=$$(grep -c '"+test=' $(C0_ON_B1)/src/design.json); \
	  logs=$$(ls $(C0_ON_B1)/two_lanes/runs/*.log 2>/dev/null | wc -l); \
	  if [ "$$logs" -ne "$$runs" ]; then echo "C0 BENCH ON B1 FAIL: $$logs run logs for $$runs runs"; exit 1; fi; \
	  id_failures=0; \
	  for log in $(C0_ON_B1)/two_lanes/runs/*.log; do \
	    run=$$(basename $$log .log); \
	    if grep -qE "^$$run +PASS$$" $(C0_ON_B1)/bench_sim.log; then echo "C0 BENCH ON B1 FAIL: $$run passes"; exit 1; fi; \
	    if ! grep -qE '^BENCH (PASS|FAIL)' $$log; then echo "C0 BENCH ON B1 FAIL: $$run ends without the bench's verdict"; exit 1; fi; \
	    count=$$(sed -n 's/^BENCH FAIL: \([0-9]*\) errors.*/\1/p' $$log); \
	    if [ "$${count:-0}" -gt 10 ]; then echo "C0 BENCH ON B1 FAIL: $$run has $$count errors, more than it prints"; exit 1; fi; \
	    if ! grep -q '$(C0_ON_B1_MODELS)' $$log; then \
	      echo "C0 BENCH ON B1 FAIL: $$run does not fail on the models' check"; exit 1; fi; \
	    other=$$(grep -iE '^(%?error|assert)' $$log | grep -vE '$(C0_ON_B1_EXPECTED)|fakeram_256x(64|128)\.v:[0-9]+: .*: $(C0_ON_B1_MODELS)$$|giraffine_dms_tb\.sv:[0-9]+: bench failed$$'); \
	    if [ -n "$$other" ]; then echo "C0 BENCH ON B1 FAIL: $$run fails on more than ID and the models' check:"; echo "$$other"; exit 1; fi; \
	    macros=$$(grep -c '$(C0_ON_B1_MODELS)' $$log); \
	    if grep '^ERROR at ' $$log | grep -q '$(C0_ON_B1_EXPECTED)'; then \
	      id_failures=$$((id_failures + 1)); \
	      echo "$$run: models' check in $$macros macros, bench errors on ID: $${count:-0}"; \
	    else \
	      echo "$$run: models' check in $$macros macros, no bench error"; \
	    fi; \
	  done; \
	  if [ $$id_failures -eq 0 ]; then echo "C0 BENCH ON B1 FAIL: no run fails on ID"; exit 1; fi; \
	  echo "C0 BENCH ON B1 PASS: all $$runs runs fail on release 4.1's RTL, on the models' check ($$runs runs) and ID ($$id_failures runs) only"
