# Release 3.0, the one-lane derivative: its cases, design description and bench runs on its own copy

# LANE1, LANE1_BUILD, LANE1_SRC and LANE1_SDC come from mk/lane1.mk
LANE1_PERIOD_NS := 0.678
LANE1_CASES := tests/cases/one_lane
LANE1_CASES_CHECK = $(LANE1_BUILD)/cases
LANE1_BENCH_OUT = $(LANE1_BUILD)/bench_sim

# Two-lane stimulus would lose half of each row as overruns at one lane, so the derivative has its own
# cases, made by its copy's generator and model (release 1.1's, unchanged) paced for one lane. The
# committed folder keeps its own README.
LANE1_GENERATE = cd $(LANE1_SRC) && python3 tests/gen_cases.py --lanes 1 --period-ns $(LANE1_PERIOD_NS)

.PHONY: lane1-cases lane1-model-check lane1-design lane1-bench-sim

lane1-cases: lane1-src
	rm -rf $(LANE1_CASES_CHECK)
	$(LANE1_GENERATE) --out $(abspath $(LANE1_CASES_CHECK))
	rsync -a --delete --exclude README.rst $(LANE1_CASES_CHECK)/ $(LANE1_CASES)/

# The committed cases must be what the copy's model generates at one lane
lane1-model-check: lane1-src
	cd $(LANE1_SRC) && python3 model/dms_model.py
	rm -rf $(LANE1_CASES_CHECK)
	$(LANE1_GENERATE) --out $(abspath $(LANE1_CASES_CHECK)) > /dev/null
	diff -r -x README.rst $(LANE1_CASES) $(LANE1_CASES_CHECK)

# Design description for sign-off: the copy's files, which elaborate to one lane, with the derivative's
# cases and release 1.1's constraints
lane1-design: $(LANE1_BUILD)/design.json

$(LANE1_BUILD)/design.json: $(LANE1_SRC)/.made scripts/eco_design_json.py mk/lane1_bench.mk
	python3 scripts/eco_design_json.py --copy $(LANE1_SRC) --period-ns $(LANE1_PERIOD_NS) --cases $(LANE1_CASES) \
	  --sdc $(LANE1_SDC) --out $@

# The copy's own script, run from the copy, against the derivative's limits. At one lane the script
# generates its cases afresh and binds its own LANES override, which changes nothing in this copy, so
# only sign-off's bench, which reads the copy as it stands, shows that the copy is built at one lane.
LANE1_BENCH_SIM = cd $(LANE1_SRC) && python3 scripts/bench_sim.py --simulator $(abspath $(SIM_BENCH)) \
  --period-ns $(LANE1_PERIOD_NS) --limits $(abspath signoff/$(LANE1).limits.toml) \
  $(if $(BENCH_MAX_EXTRA_LATENCY),--max-extra-latency $(BENCH_MAX_EXTRA_LATENCY)) \
  $(if $(BENCH_MIN_PIXELS_PER_LANE_CYCLE),--min-pixels-per-lane-cycle $(BENCH_MIN_PIXELS_PER_LANE_CYCLE))

lane1-bench-sim: lane1-src
	$(LANE1_BENCH_SIM) --lanes 1 --out $(abspath $(LANE1_BENCH_OUT))/one_lane
