# The bench's runs in the project's simulator, with the holding-register checks bound into the RTL

BENCH_SIM_OUT ?= build/bench_sim
BENCH_SIM_RTL ?= rtl

# Empty takes the specification's goals from the locked limits
BENCH_MAX_EXTRA_LATENCY ?=
BENCH_MIN_PIXELS_PER_LANE_CYCLE ?=

# Runs that stand in signoff/pending as misses; each must still fail
ONE_LANE_MISSES ?=

BENCH_SIM := python3 scripts/bench_sim.py --simulator $(SIM_BENCH) --rtl $(BENCH_SIM_RTL) \
  $(if $(BENCH_MAX_EXTRA_LATENCY),--max-extra-latency $(BENCH_MAX_EXTRA_LATENCY)) \
  $(if $(BENCH_MIN_PIXELS_PER_LANE_CYCLE),--min-pixels-per-lane-cycle $(BENCH_MIN_PIXELS_PER_LANE_CYCLE))

.PHONY: bench-sim bench-one-lane

bench-sim:
	$(BENCH_SIM) --lanes 2 --out $(BENCH_SIM_OUT)/two_lanes

# LANES = 1, which the specification accepts, on cases that the model generates for one lane
bench-one-lane:
	$(BENCH_SIM) --lanes 1 --out $(BENCH_SIM_OUT)/one_lane --misses "$(ONE_LANE_MISSES)"
