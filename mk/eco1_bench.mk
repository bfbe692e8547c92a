# Release 1.1: model check and bench runs on the patched copy of the sources

ECO_CASES = $(ECO_BUILD)/cases
ECO_BENCH_OUT = $(ECO_BUILD)/bench_sim

# Runs that stand in signoff/pending as misses of the one-lane build; each must still fail
ECO_ONE_LANE_MISSES ?=

# The copy's own script, run from the copy so that its cases, model and RTL are the patched ones
ECO_BENCH_SIM = cd $(ECO_SRC) && python3 scripts/bench_sim.py --simulator $(abspath $(SIM_BENCH)) \
  $(if $(BENCH_MAX_EXTRA_LATENCY),--max-extra-latency $(BENCH_MAX_EXTRA_LATENCY)) \
  $(if $(BENCH_MIN_PIXELS_PER_LANE_CYCLE),--min-pixels-per-lane-cycle $(BENCH_MIN_PIXELS_PER_LANE_CYCLE))

.PHONY: eco1-model-check eco1-bench-sim eco1-bench-one-lane

# Case sets of other builds, each in a folder of its own under tests/cases with its own check
OTHER_CASE_SETS = $(notdir $(GRADE_CASES) $(LANE1_CASES))

# The copy's cases must be what its model generates
eco1-model-check: eco1-src
	cd $(ECO_SRC) && python3 model/dms_model.py
	rm -rf $(ECO_CASES)
	cd $(ECO_SRC) && python3 tests/gen_cases.py --out $(abspath $(ECO_CASES)) > /dev/null
	diff -r $(addprefix -x ,$(OTHER_CASE_SETS)) $(ECO_SRC)/tests/cases $(ECO_CASES)

eco1-bench-sim: eco1-src
	$(ECO_BENCH_SIM) --lanes 2 --out $(abspath $(ECO_BENCH_OUT))/two_lanes

eco1-bench-one-lane: eco1-src
	$(ECO_BENCH_SIM) --lanes 1 --out $(abspath $(ECO_BENCH_OUT))/one_lane --misses "$(ECO_ONE_LANE_MISSES)"
