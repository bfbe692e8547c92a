# Release 2.0, the 1.6 GHz grade: its cases, design description and bench runs on release 1.1's copy

# GRADE and GRADE_BUILD come from mk/grade1600.mk
GRADE_PERIOD_NS := 0.625
GRADE_CASES := tests/cases/grade_1600
GRADE_CASES_CHECK = $(GRADE_BUILD)/cases
GRADE_BENCH_OUT = $(GRADE_BUILD)/bench_sim

# Runs that stand in signoff/pending as misses of the grade's one-lane build; each must still fail
GRADE_ONE_LANE_MISSES ?=

# The bench derives the shortest pixel reset from the period (39 clk_pix cycles at 0.625 ns), so the
# grade has its own cases, made by release 1.1's generator and model at the grade's period. The
# committed folder keeps its own README.
GRADE_GENERATE = cd $(ECO_SRC) && python3 tests/gen_cases.py --period-ns $(GRADE_PERIOD_NS)

.PHONY: grade-cases grade-model-check grade-design grade-bench-sim grade-bench-one-lane

grade-cases: eco1-src
	rm -rf $(GRADE_CASES_CHECK)
	$(GRADE_GENERATE) --out $(abspath $(GRADE_CASES_CHECK))
	rsync -a --delete --exclude README.rst $(GRADE_CASES_CHECK)/ $(GRADE_CASES)/

# The committed cases must be what release 1.1's model generates at the grade's period
grade-model-check: eco1-src
	cd $(ECO_SRC) && python3 model/dms_model.py
	rm -rf $(GRADE_CASES_CHECK)
	$(GRADE_GENERATE) --out $(abspath $(GRADE_CASES_CHECK)) > /dev/null
	diff -r -x README.rst $(GRADE_CASES) $(GRADE_CASES_CHECK)

# Design description for sign-off: release 1.1's files at the grade's period, with its cases and constraints
grade-design: $(GRADE_BUILD)/design.json

$(GRADE_BUILD)/design.json: $(ECO_SRC)/.patched scripts/eco_design_json.py
	@mkdir -p $(GRADE_BUILD)
	python3 scripts/eco_design_json.py --copy $(ECO_SRC) --period-ns $(GRADE_PERIOD_NS) --cases $(GRADE_CASES) \
	  --sdc constraints/$(GRADE).func.sdc --out $@

# The copy's own script, run from the copy, with the grade's period, cases and limits
GRADE_BENCH_SIM = cd $(ECO_SRC) && python3 scripts/bench_sim.py --simulator $(abspath $(SIM_BENCH)) \
  --period-ns $(GRADE_PERIOD_NS) --cases $(abspath $(GRADE_CASES)) --limits signoff/$(GRADE).limits.toml \
  $(if $(BENCH_MAX_EXTRA_LATENCY),--max-extra-latency $(BENCH_MAX_EXTRA_LATENCY)) \
  $(if $(BENCH_MIN_PIXELS_PER_LANE_CYCLE),--min-pixels-per-lane-cycle $(BENCH_MIN_PIXELS_PER_LANE_CYCLE))

grade-bench-sim: eco1-src
	$(GRADE_BENCH_SIM) --lanes 2 --out $(abspath $(GRADE_BENCH_OUT))/two_lanes

grade-bench-one-lane: eco1-src
	$(GRADE_BENCH_SIM) --lanes 1 --out $(abspath $(GRADE_BENCH_OUT))/one_lane --misses "$(GRADE_ONE_LANE_MISSES)"
