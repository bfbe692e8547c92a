# Release 4.1: bench runs of the stepping's copy, and the same bench on release 4.0's RTL

# B1_BUILD and B1_SRC come from mk/b1.mk, B0_SRC from mk/b0.mk
B1_BENCH_OUT = $(B1_BUILD)/bench_sim
B1_ON_B0 = $(B1_BUILD)/bench_on_b0

# The copy's own script, run from the copy, so that its cases, model and RTL are the patched ones
B1_BENCH_SIM = python3 scripts/bench_sim.py --simulator $(abspath $(SIM_BENCH)) \
  $(if $(BENCH_MAX_EXTRA_LATENCY),--max-extra-latency $(BENCH_MAX_EXTRA_LATENCY)) \
  $(if $(BENCH_MIN_PIXELS_PER_LANE_CYCLE),--min-pixels-per-lane-cycle $(BENCH_MIN_PIXELS_PER_LANE_CYCLE))

.PHONY: b1-bench-sim b1-bench-on-b0

b1-bench-sim: b1-src
	cd $(B1_SRC) && $(B1_BENCH_SIM) --lanes 2 --out $(abspath $(B1_BENCH_OUT))/two_lanes

# Release 4.0's RTL reads ID 0x0D150002 and 0 at 0x0A, so every run of the stepping's bench must fail
# there, and on nothing else. The bench prints its first ten errors, so a run with more than ten can't
# be judged and fails this target. Every run reads HWCONFIG, and some run reads ID.
B1_ON_B0_EXPECTED = register 00 reads 0d150002, expected 0d150003|register 0a reads 00000000, expected 04000012|HWCONFIG reads 00000000, expected 04000012

# Another RTL folder in place of release 4.0's, to see this target fail
B1_ON_B0_RTL ?= $(B0_SRC)/rtl

b1-bench-on-b0: b1-src
	@rm -rf $(B1_ON_B0)
	@mkdir -p $(B1_ON_B0)/src
	@cd $(B1_SRC) && tar cf - --exclude=./.patched --exclude=./rtl . | tar xf - -C $(abspath $(B1_ON_B0))/src
	@cp -r $(B1_ON_B0_RTL) $(B1_ON_B0)/src/rtl
	@status=0; \
	  ( cd $(B1_ON_B0)/src && $(B1_BENCH_SIM) --lanes 2 --out $(abspath $(B1_ON_B0))/two_lanes ) \
	    > $(B1_ON_B0)/bench_sim.log 2>&1 || status=$$?; \
	  cat $(B1_ON_B0)/bench_sim.log; \
	  if [ $$status -eq 0 ]; then echo "B1 BENCH ON B0 FAIL: the bench passes on release 4.0's RTL"; exit 1; fi; \
	  if grep -q ': missed$$' $(B1_ON_B0)/bench_sim.log; then \
	    echo "B1 BENCH ON B0 FAIL: the workload missed a figure's goal"; exit 1; fi; \
	  runs=$$(grep -c '"+test=' $(B1_ON_B0)/src/design.json); \
	  logs=$$(ls $(B1_ON_B0)/two_lanes/runs/*.log 2>/dev/null | wc -l); \
	  if [ "$$logs" -ne "$$runs" ]; then echo "B1 BENCH ON B0 FAIL: $$logs run logs for $$runs runs"; exit 1; fi; \
	  id_failures=0; \
	  for log in $(B1_ON_B0)/two_lanes/runs/*.log; do \
	    run=$$(basename $$log .log); \
	    count=$$(sed -n 's/^BENCH FAIL: \([0-9]*\) errors.*/\1/p' $$log); \
	    if [ -z "$$count" ]; then echo "B1 BENCH ON B0 FAIL: $$run ends without BENCH FAIL"; exit 1; fi; \
	    if [ "$$count" -gt 10 ]; then echo "B1 BENCH ON B0 FAIL: $$run has $$count errors, more than it prints"; exit 1; fi; \
	    other=$$(grep '^ERROR at ' $$log | grep -vE '$(B1_ON_B0_EXPECTED)'); \
	    if [ -n "$$other" ]; then echo "B1 BENCH ON B0 FAIL: $$run fails on more than ID and HWCONFIG:"; echo "$$other"; exit 1; fi; \
	    if ! grep '^ERROR at ' $$log | grep -qE 'register 0a reads|HWCONFIG reads'; then \
	      echo "B1 BENCH ON B0 FAIL: $$run does not fail on HWCONFIG"; exit 1; fi; \
	    if grep '^ERROR at ' $$log | grep -q 'register 00 reads'; then id_failures=$$((id_failures + 1)); fi; \
	    echo "$$run: $$count errors, all on ID and HWCONFIG"; \
	  done; \
	  if [ $$id_failures -eq 0 ]; then echo "B1 BENCH ON B0 FAIL: no run fails on ID"; exit 1; fi; \
	  echo "B1 BENCH ON B0 PASS: all $$runs runs fail on release 4.0's RTL, only on ID ($$id_failures runs) and HWCONFIG"
